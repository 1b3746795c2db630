module vqm_enqueue #(
  parameter int NUM_VOQ = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         ports_open,
  input  logic         half_tick,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  // bits 39:28 of the sideband carry nothing at the ingress
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  in_side,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0]   bank_busy_mask,
  output logic [7:0]   bank_write_valid,
  output logic [7:0]   bank_write_index,
  output logic [255:0] bank_write_data,

  output logic         link_write_enq_a_valid,
  output logic [10:0]  link_write_enq_a_cell,
  output logic [31:0]  link_write_enq_a_word,
  output logic         link_write_enq_b_valid,
  output logic [10:0]  link_write_enq_b_cell,
  output logic [31:0]  link_write_enq_b_word,
  input  logic         link_full_valid,

  input  logic         free_lane_valid,
  input  logic [10:0]  free_lane_cell,
  input  logic         free_evict_valid,
  input  logic [10:0]  free_evict_cell,

  output logic         enq_record_valid,
  output logic         enq_record_complete,
  output logic [10:0]  enq_record_complete_cell,
  output logic [4:0]   enq_record_complete_bytes,
  output logic         enq_record_complete_own,
  output logic         enq_record_admit,
  output logic [6:0]   enq_record_queue,
  output logic [13:0]  enq_record_length,
  output logic [10:0]  enq_record_first_cell,
  output logic         enq_record_no_buffer,
  output logic         enq_record_bad_frame,

  input  logic         verdict_valid,
  input  logic         verdict_drop,

  output logic         frame_error_valid,
  output logic [1:0]   frame_error_count,
  output logic [11:0]  free_cells_count
);

  localparam logic [11:0] RESET_FREE = 12'(2048 - NUM_VOQ);
  localparam logic [7:0] QUEUE_LIMIT = 8'(NUM_VOQ);

  localparam logic [1:0] MODE_TRACK = 2'd0;
  localparam logic [1:0] MODE_KEEP = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  // ingress register
  logic         ready;
  logic         ingress_valid;
  logic [255:0] ingress_data;
  logic [27:0]  ingress_side;

  assign in_ready = ready & ports_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    ingress_data <= in_data;
    ingress_side <= in_side[27:0];
  end

  // skid buffer
  logic [1:0][255:0] skid_data;
  logic [1:0][27:0]  skid_side;
  logic              skid_head;
  logic [1:0]        skid_count;
  logic              skid_push;
  logic              skid_pop;
  logic              skid_tail;
  logic              source_valid;
  logic [27:0]       source_side;
  logic              take;
  logic              cell_ready;
  logic [2:0]        ready_load;

  assign source_valid = (skid_count != 2'd0) | ingress_valid;
  assign source_side = (skid_count != 2'd0) ? skid_side[skid_head] : ingress_side;
  assign take = source_valid & cell_ready;
  assign skid_pop = take & (skid_count != 2'd0);
  assign skid_push = ingress_valid & ~(take & (skid_count == 2'd0));
  assign skid_tail = skid_head ^ skid_count[0];

  // in_ready rises only when two more cells fit, because one may already be
  // on its way when the registered ready falls
  assign ready_load = 3'(skid_count) + 3'(ingress_valid) + 3'(in_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_head <= 1'b0;
      skid_count <= 2'd0;
      ready <= 1'b1;
    end else begin
      skid_head <= skid_head ^ skid_pop;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      ready <= (ready_load <= 3'd1 + 3'(take));
    end
  end

  // An arriving cell is always written at the tail, also when it passes
  // straight to the cell register, so the skid enables do not wait for the
  // stall. The tail is free then, or it is the head being taken.
  logic [1:0] skid_write;

  assign skid_write = ingress_valid ? 2'd1 << skid_tail : 2'd0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      skid_data[k] <= ({256{skid_write[k]}} & ingress_data) | ({256{!skid_write[k]}} & skid_data[k]);
      skid_side[k] <= ({28{skid_write[k]}} & ingress_side) | ({28{!skid_write[k]}} & skid_side[k]);
    end
  end

  // framing by own count
  logic        source_first;
  logic        source_last;
  logic [4:0]  source_bytes;
  logic [13:0] source_length;
  logic [6:0]  source_queue;
  logic        synced;
  logic [9:0]  cells_left;
  logic [4:0]  packet_last_bytes;
  logic        unsynced;
  logic        is_first;
  logic        is_last;
  logic [9:0]  length_cells;
  logic [9:0]  first_cells;
  logic [4:0]  first_last_bytes;
  logic        bad_length;
  logic        bad_queue;
  logic [4:0]  own_bytes;
  logic        frame_error;
  logic        load_cell;

  assign source_queue = source_side[6:0];
  assign source_first = source_side[7];
  assign source_last = source_side[8];
  assign source_bytes = source_side[13:9];
  assign source_length = source_side[27:14];

  assign unsynced = ~synced & ~source_first;
  assign is_first = (cells_left == 10'd0);
  assign length_cells = {1'b0, source_length[13:5]} + 10'(source_length[4:0] != 5'd0);
  assign first_cells = (length_cells == 10'd0) ? 10'd1 : length_cells;
  assign first_last_bytes = source_length[4:0] - 5'd1;
  assign bad_length = (source_length < 14'd64) | (source_length > 14'd9216);
  assign bad_queue = {1'b0, source_queue} >= QUEUE_LIMIT;
  assign is_last = is_first ? (first_cells == 10'd1) : (cells_left == 10'd1);

  always_comb begin
    if (!is_last) begin
      own_bytes = 5'd31;
    end else if (is_first) begin
      own_bytes = first_last_bytes;
    end else begin
      own_bytes = packet_last_bytes;
    end
  end

  assign frame_error = (source_first != is_first)
                     | (source_last != is_last)
                     | (source_bytes != own_bytes)
                     | (is_first & (bad_length | bad_queue));

  assign load_cell = take & ~unsynced;

  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      cells_left <= 10'd0;
    end else if (load_cell) begin
      synced <= 1'b1;
      cells_left <= (is_first ? first_cells : cells_left) - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_cell && is_first) begin
      packet_last_bytes <= first_last_bytes;
    end
  end

  // cell register
  logic         cell_valid;
  logic [255:0] cell_data;
  logic         cell_first;
  logic         cell_last;
  logic [4:0]   cell_bytes;
  logic [13:0]  cell_length;
  logic [6:0]   cell_queue;
  logic         cell_bad;
  logic [9:0]   cell_cells;
  logic         advance;

  assign cell_ready = ~cell_valid | advance;

  // The cell fields load whenever the register can take a cell, so their
  // enable is the stall alone. Without a cell, cell_valid stays low and
  // the fields are not used.
  logic [255:0] source_data;

  assign source_data = (skid_count == 2'd0) ? ingress_data : skid_data[skid_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_valid <= 1'b0;
    end else if (cell_ready) begin
      cell_valid <= load_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_ready) begin
      cell_data <= source_data;
      cell_first <= is_first;
      cell_last <= is_last;
      cell_bytes <= own_bytes;
      cell_length <= source_length;
      cell_queue <= source_queue;
      cell_bad <= bad_length | bad_queue;
      cell_cells <= first_cells;
    end
  end

  // packet state
  logic [1:0]   mode;
  logic         mid_packet;
  logic [3:0]   open_tag;
  logic [3:0]   admit_seq;
  logic [3:0]   verdict_seq;
  logic [11:0]  free_count;
  logic         no_buffer;
  logic         discard_first;
  logic         write;
  logic         need_push;
  logic         verdict_event;
  logic         verdict_for_open;

  assign no_buffer = ~cell_bad & ({2'b00, cell_cells} > free_count);
  assign discard_first = cell_bad | no_buffer;
  assign write = cell_first ? ~discard_first : (mode != MODE_DISCARD);
  assign need_push = cell_first | (mode == MODE_TRACK);

  // divider phase
  logic half_first;

  always_ff @(posedge clk) begin
    half_first <= half_tick;
  end

  assign verdict_event = verdict_valid & half_first;
  assign verdict_for_open = verdict_event & mid_packet & (mode == MODE_TRACK) & (open_tag == verdict_seq);

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_DISCARD;
      mid_packet <= 1'b0;
      admit_seq <= 4'd0;
      verdict_seq <= 4'd0;
    end else begin
      if (verdict_event) begin
        verdict_seq <= verdict_seq + 4'd1;
      end
      if (advance && cell_first) begin
        mode <= discard_first ? MODE_DISCARD : MODE_TRACK;
        admit_seq <= admit_seq + 4'd1;
      end else if (verdict_for_open) begin
        mode <= verdict_drop ? MODE_DISCARD : MODE_KEEP;
      end
      if (advance) begin
        mid_packet <= ~cell_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && cell_first) begin
      open_tag <= admit_seq;
    end
  end

  // bank choice
  function automatic logic [2:0] first_of_8(input logic [7:0] bits);
    first_of_8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_8 = 3'(i);
      end
    end
  endfunction

  logic [7:0]      bank_nonempty;
  logic [7:0][7:0] bank_next_free;
  logic [2:0]      start_bank;
  logic [2:0]      last_bank;
  logic            last_recent;
  logic [7:0]      last_onehot;
  logic [7:0]      bank_ready;
  logic [7:0]      bank_preferred;
  logic [7:0]      candidates;
  logic [7:0]      upper;
  logic [2:0]      pick;
  logic            alloc;
  logic [10:0]     alloc_cell;

  assign last_onehot = 8'd1 << last_bank;
  assign bank_ready = bank_nonempty & ~bank_busy_mask & ~(last_recent ? last_onehot : 8'd0);
  // consecutive cells of a packet go to different banks when possible, so
  // that a chase rarely reads one link macro twice in a row
  assign bank_preferred = bank_ready & ~(cell_first ? 8'd0 : last_onehot);
  assign candidates = (bank_preferred != 8'd0) ? bank_preferred : bank_ready;

  // rotating priority from the start bank
  assign upper = candidates & (8'hff << start_bank);
  assign pick = first_of_8((upper != 8'd0) ? upper : candidates);

  assign alloc = advance & write;
  assign alloc_cell = {pick, bank_next_free[pick]};

  always_ff @(posedge clk) begin
    if (reset) begin
      start_bank <= 3'd0;
      last_recent <= 1'b0;
      last_bank <= 3'd0;
    end else begin
      start_bank <= start_bank + 3'd1;
      last_recent <= alloc;
      if (alloc) begin
        last_bank <= pick;
      end
    end
  end

  // the bank applies this write in the next cycle, together with the reads
  // that bank_busy_mask shows now
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write_valid <= 8'd0;
    end else begin
      bank_write_valid <= alloc ? (8'd1 << pick) : 8'd0;
    end
  end

  // the data is held inverted, so that the inverting output of the library
  // flop drives the banks without an inverter on every bit
  logic [255:0] write_data_inverted;

  always_ff @(posedge clk) begin
    bank_write_index <= bank_next_free[pick];
    write_data_inverted <= ~cell_data;
  end

  assign bank_write_data = ~write_data_inverted;

  // stalls
  logic pending_full;
  logic b_pending;
  logic held_admit;
  logic held_complete;
  logic stall;

  assign stall = (write & (bank_ready == 8'd0))
               | (write & ~cell_first & (link_full_valid | b_pending))
               | (need_push & pending_full)
               | (cell_first & held_admit)
               | (cell_last & held_complete);
  assign advance = cell_valid & ~stall;

  // link words
  logic [10:0] previous_cell;
  logic        previous_first;
  logic [13:0] packet_length;
  logic [10:0] b_cell;
  logic [4:0]  b_bytes;

  always_ff @(posedge clk) begin
    if (alloc) begin
      previous_cell <= alloc_cell;
      previous_first <= cell_first;
    end
    if (advance && cell_first) begin
      packet_length <= cell_length;
    end
  end

  assign link_write_enq_a_valid = alloc & ~cell_first;
  assign link_write_enq_a_cell = previous_cell;
  assign link_write_enq_a_word = {previous_first ? packet_length : 14'd0, 5'd31, 1'b0, previous_first, alloc_cell};

  // the last cell's own word goes out one cycle later, when the next cell is
  // a first cell and writes no link, so the link store takes one enqueue
  // write per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      b_pending <= 1'b0;
    end else if (alloc && cell_last) begin
      b_pending <= 1'b1;
    end else if (link_write_enq_b_valid) begin
      b_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc && cell_last) begin
      b_cell <= alloc_cell;
      b_bytes <= cell_bytes;
    end
  end

  assign link_write_enq_b_valid = b_pending;
  assign link_write_enq_b_cell = b_cell;
  assign link_write_enq_b_word = {14'd0, b_bytes, 1'b1, 1'b0, 11'd0};

  // cells waiting for their verdict
  logic        drop_free_valid;
  logic [10:0] drop_free_cell;

  vqm_enqueue_pending pending (
    .clk             (clk),
    .reset           (reset),
    .push            (advance & need_push),
    .push_cell       (alloc_cell),
    .push_dummy      (~write),
    .push_tag        (cell_first ? admit_seq : open_tag),
    .verdict         (verdict_event),
    .verdict_tag     (verdict_seq),
    .verdict_drop    (verdict_drop),
    .free_ready      (~free_evict_valid),
    .full            (pending_full),
    .drop_free_valid (drop_free_valid),
    .drop_free_cell  (drop_free_cell)
  );

  // free lists
  // drop frees wait for a cycle without an eviction free
  logic [1:0]       free_valid;
  logic [1:0][10:0] free_cell;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 2'd0;
    end else begin
      free_valid <= {free_evict_valid | drop_free_valid, free_lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    free_cell <= {free_evict_valid ? free_evict_cell : drop_free_cell, free_lane_cell};
  end

  // an allocation leaves its map one cycle late, from the bank write register
  vqm_enqueue_free_list #(
    .NUM_VOQ (NUM_VOQ)
  ) free_list (
    .clk         (clk),
    .reset       (reset),
    .clear_valid (bank_write_valid),
    .clear_index (bank_write_index),
    .free_valid  (free_valid),
    .free_cell   (free_cell),
    .next_free   (bank_next_free),
    .nonempty    (bank_nonempty)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= RESET_FREE;
    end else begin
      free_count <= free_count + 12'(free_valid[0]) + 12'(free_valid[1]) - 12'(alloc);
    end
  end

  // admission records, one per clk_half cycle
  // events of the first core cycle are held until the record is written
  logic        event_admit;
  logic        event_complete;
  logic        event_own;
  logic [10:0] event_cell;
  logic        event_error;
  logic        held_own;
  logic [6:0]  held_queue;
  logic [13:0] held_length;
  logic [10:0] held_first_cell;
  logic        held_no_buffer;
  logic        held_bad;
  logic [10:0] held_complete_cell;
  logic [4:0]  held_complete_bytes;
  logic [1:0]  held_errors;
  logic [1:0]  errors_total;

  assign event_admit = advance & cell_first;
  assign event_complete = advance & cell_last;
  assign event_own = event_complete & (held_admit | cell_first);
  assign event_cell = write ? alloc_cell : 11'd0;
  assign event_error = load_cell & frame_error;
  assign errors_total = (held_errors == 2'd3) ? 2'd3 : held_errors + 2'(event_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_admit <= 1'b0;
      held_complete <= 1'b0;
      held_own <= 1'b0;
      held_errors <= 2'd0;
      enq_record_valid <= 1'b0;
      enq_record_admit <= 1'b0;
      enq_record_complete <= 1'b0;
      enq_record_complete_own <= 1'b0;
      enq_record_no_buffer <= 1'b0;
      enq_record_bad_frame <= 1'b0;
      frame_error_valid <= 1'b0;
      frame_error_count <= 2'd0;
      free_cells_count <= RESET_FREE;
    end else if (half_tick) begin
      enq_record_valid <= held_admit | event_admit | held_complete | event_complete;
      enq_record_admit <= held_admit | event_admit;
      enq_record_complete <= held_complete | event_complete;
      enq_record_complete_own <= held_own | event_own;
      enq_record_no_buffer <= event_admit ? no_buffer : held_no_buffer;
      enq_record_bad_frame <= event_admit ? cell_bad : held_bad;
      frame_error_valid <= errors_total != 2'd0;
      frame_error_count <= errors_total;
      free_cells_count <= free_count;
      held_admit <= 1'b0;
      held_complete <= 1'b0;
      held_own <= 1'b0;
      held_errors <= 2'd0;
    end else begin
      held_admit <= held_admit | event_admit;
      held_complete <= held_complete | event_complete;
      held_own <= held_own | event_own;
      held_errors <= errors_total;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_no_buffer <= 1'b0;
      held_bad <= 1'b0;
    end else if (event_admit) begin
      held_no_buffer <= no_buffer;
      held_bad <= cell_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (half_tick) begin
      enq_record_queue <= event_admit ? cell_queue : held_queue;
      enq_record_length <= event_admit ? cell_length : held_length;
      enq_record_first_cell <= event_admit ? event_cell : held_first_cell;
      enq_record_complete_cell <= event_complete ? event_cell : held_complete_cell;
      enq_record_complete_bytes <= event_complete ? cell_bytes : held_complete_bytes;
    end
    if (event_admit) begin
      held_queue <= cell_queue;
      held_length <= cell_length;
      held_first_cell <= event_cell;
    end
    if (event_complete) begin
      held_complete_cell <= event_cell;
      held_complete_bytes <= cell_bytes;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      skid_overflow: assert (skid_count != 2'd2 || !skid_push || skid_pop);
      link_ports_together: assert (!(link_write_enq_a_valid && link_write_enq_b_valid));
      bank_write_on_busy_bank: assert (!alloc || !bank_busy_mask[pick]);
    end
  end

endmodule
