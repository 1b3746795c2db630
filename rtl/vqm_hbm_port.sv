module vqm_hbm_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         ports_open,

  output logic         hbm_cmd_valid,
  input  logic         hbm_cmd_ready,
  output logic         hbm_cmd_write,
  output logic [31:0]  hbm_cmd_addr,
  output logic [1:0]   hbm_cmd_tag,
  output logic         hbm_wr_valid,
  input  logic         hbm_wr_ready,
  output logic [511:0] hbm_wr_data,
  output logic         hbm_wr_last,
  input  logic         hbm_rd_valid,
  output logic         hbm_rd_ready,
  input  logic [511:0] hbm_rd_data,
  input  logic         hbm_rd_last,
  input  logic [1:0]   hbm_rd_tag,

  input  logic         write_bundle_valid,
  input  logic         write_bundle_slot,
  input  logic [31:11] write_bundle_addr,
  input  logic [4:0]   write_bundle_beats,
  output logic         write_done_valid,
  output logic         write_done_slot,
  output logic         out_beat_read_valid,
  output logic         out_beat_read_slot,
  output logic [6:0]   out_beat_read_addr,
  input  logic [511:0] out_beat_data,

  input  logic         fetch_valid,
  input  logic [1:0]   fetch_slot,
  input  logic [31:11] fetch_addr,
  input  logic [4:0]   fetch_beats,
  output logic         ret_beat_valid,
  output logic [1:0]   ret_beat_slot,
  output logic [4:0]   ret_beat_beat,
  output logic [511:0] ret_beat_data,
  output logic         ret_beat_last
);

  // The port closes in the cycle before the logic enters reset, so the
  // handshake outputs are gated after their registers.
  logic command_valid;
  logic data_valid;

  // every read goes into a reserved slot, so returns are taken whenever the port is open
  assign hbm_cmd_valid = command_valid && ports_open;
  assign hbm_wr_valid = data_valid && ports_open;
  assign hbm_rd_ready = ports_open;

  // outgoing bundles, handed over in slot order
  logic [1:0]         write_waiting;
  logic [1:0][31:11]  write_addr;
  logic [1:0][4:0]    write_beats;
  logic [1:0]         beats_due;
  logic [1:0]         write_taken;
  logic               command_slot;
  logic               beat_slot;

  // read commands in fetch order
  logic [2:0]         fetch_count;
  logic [3:0][27:0]   fetch_entry;
  logic               fetch_pop;
  logic [1:0]         head_slot;
  logic [31:11]       head_addr;
  logic [4:0]         head_beats;

  assign {head_slot, head_addr, head_beats} = fetch_entry[0];

  // command arbitration, alternating while both kinds wait
  logic command_load;
  logic bundle_arriving;
  logic write_pending;
  logic read_pending;
  logic choose_write;
  logic prefer_write;
  logic write_load;
  logic command_taken;

  // a bundle handed over in this cycle goes straight into the command register
  assign bundle_arriving = write_bundle_valid && write_bundle_slot == command_slot;
  assign command_load = !command_valid || hbm_cmd_ready;
  assign command_taken = command_valid && hbm_cmd_ready && ports_open;
  assign write_pending = write_waiting[command_slot] || bundle_arriving;
  assign read_pending = fetch_count != 3'd0;
  assign choose_write = write_pending && (!read_pending || prefer_write);
  assign write_load = command_load && ports_open && choose_write;
  assign fetch_pop = command_load && ports_open && read_pending && !choose_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      command_slot <= 1'b0;
      prefer_write <= 1'b0;
    end else if (!ports_open) begin
      command_valid <= 1'b0;
    end else if (command_load) begin
      command_valid <= write_pending || read_pending;
      if (choose_write) begin
        command_slot <= !command_slot;
      end
      if (write_pending && read_pending) begin
        prefer_write <= !choose_write;
      end
    end
    if (command_load) begin
      hbm_cmd_write <= choose_write;
      if (choose_write && !write_waiting[command_slot]) begin
        hbm_cmd_addr <= {write_bundle_addr, write_bundle_beats, 6'd0};
        hbm_cmd_tag <= {1'b0, command_slot};
      end else if (choose_write) begin
        hbm_cmd_addr <= {write_addr[command_slot], write_beats[command_slot], 6'd0};
        hbm_cmd_tag <= {1'b0, command_slot};
      end else begin
        hbm_cmd_addr <= {head_addr, head_beats, 6'd0};
        hbm_cmd_tag <= head_slot;
      end
    end
  end

  // fetch queue
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_count <= 3'd0;
    end else begin
      fetch_count <= fetch_count + 3'(fetch_valid) - 3'(fetch_pop);
    end
    for (int k = 0; k < 4; k++) begin
      logic [2:0] place;
      place = fetch_count - 3'(fetch_pop);
      if (fetch_valid && place == 3'(k)) begin
        fetch_entry[k] <= {fetch_slot, fetch_addr, fetch_beats};
      end else if (fetch_pop) begin
        fetch_entry[k] <= k < 3 ? fetch_entry[k + 1] : fetch_entry[k];
      end
    end
  end

  // write beats
  // The outgoing macros are read in the phase 2 cycle and hold their output
  // through phase 3, so out_beat_data is registered straight into
  // hbm_wr_data. A beat that finds the data register still waiting for
  // hbm_wr_ready is read again in the next clk_quarter cycle.
  // The first beat is read while its command is still on hbm_cmd_valid and is
  // registered only at the edge that takes the command, so the beat follows
  // the command by one cycle and never leads it.
  logic       beat_take;
  logic       beat_last;
  logic       beat_allowed;
  logic [1:0] due_next;
  logic       data_slot;
  logic [4:0] out_beat_read_beat;

  assign beat_allowed = write_taken[out_beat_read_slot]
                     || (command_taken && hbm_cmd_write && hbm_cmd_tag[0] == out_beat_read_slot);
  assign beat_take = out_beat_read_valid && beat_allowed && (!data_valid || hbm_wr_ready) && ports_open;
  assign beat_last = out_beat_read_beat == write_beats[out_beat_read_slot];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      due_next[s] = beats_due[s] || (write_load && command_slot == 1'(s));
    end
  end

  // Bundles lie one after another in the staging ring, so the beats are
  // read at a running address that counts every beat taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_beat_read_addr <= 7'd0;
    end else if (beat_take) begin
      out_beat_read_addr <= out_beat_read_addr + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_beat_read_valid <= 1'b0;
      beat_slot <= 1'b0;
    end else if (out_beat_read_valid) begin
      if (beat_take && beat_last) begin
        beat_slot <= !beat_slot;
        out_beat_read_valid <= due_next[!beat_slot];
        out_beat_read_slot <= !beat_slot;
        out_beat_read_beat <= 5'd0;
      end else if (beat_take) begin
        out_beat_read_beat <= out_beat_read_beat + 5'd1;
      end
    end else begin
      out_beat_read_valid <= due_next[beat_slot];
      out_beat_read_slot <= beat_slot;
      out_beat_read_beat <= 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      write_done_valid <= 1'b0;
    end else begin
      if (!ports_open) begin
        data_valid <= 1'b0;
      end else if (beat_take) begin
        data_valid <= 1'b1;
      end else if (hbm_wr_ready) begin
        data_valid <= 1'b0;
      end
      write_done_valid <= hbm_wr_valid && hbm_wr_ready && hbm_wr_last;
    end
    if (beat_take) begin
      hbm_wr_data <= out_beat_data;
      hbm_wr_last <= beat_last;
      data_slot <= out_beat_read_slot;
    end
    write_done_slot <= data_slot;
  end

  // slot bookkeeping
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic finished;
      finished = beat_take && beat_last && out_beat_read_slot == 1'(s);
      if (reset) begin
        write_waiting[s] <= 1'b0;
        beats_due[s] <= 1'b0;
        write_taken[s] <= 1'b0;
      end else begin
        if (write_load && command_slot == 1'(s)) begin
          write_waiting[s] <= 1'b0;
        end else if (write_bundle_valid && write_bundle_slot == 1'(s)) begin
          write_waiting[s] <= 1'b1;
        end
        if (write_load && command_slot == 1'(s)) begin
          beats_due[s] <= 1'b1;
        end else if (finished) begin
          beats_due[s] <= 1'b0;
        end
        if (command_taken && hbm_cmd_write && hbm_cmd_tag[0] == 1'(s)) begin
          write_taken[s] <= 1'b1;
        end else if (finished) begin
          write_taken[s] <= 1'b0;
        end
      end
      if (write_bundle_valid && write_bundle_slot == 1'(s)) begin
        write_addr[s] <= write_bundle_addr;
        write_beats[s] <= write_bundle_beats;
      end
    end
  end

  // read beats
  logic       read_take;
  logic [4:0] read_beat;

  assign read_take = hbm_rd_valid && hbm_rd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_beat_valid <= 1'b0;
      read_beat <= 5'd0;
    end else begin
      ret_beat_valid <= read_take;
      if (read_take) begin
        read_beat <= hbm_rd_last ? 5'd0 : read_beat + 5'd1;
      end
    end
    if (read_take) begin
      ret_beat_slot <= hbm_rd_tag;
      ret_beat_beat <= read_beat;
      ret_beat_data <= hbm_rd_data;
      ret_beat_last <= hbm_rd_last;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      fetch_queue_overflow: assert (!(fetch_valid && fetch_count == 3'd4 && !fetch_pop));
      write_slot_reused: assert (!(write_bundle_valid && (write_waiting[write_bundle_slot] || beats_due[write_bundle_slot])));
      beat_read_without_command: assert (!(out_beat_read_valid && !beats_due[out_beat_read_slot]));
    end
  end

endmodule
