module vqm_dequeue_dram #(
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        half_tick,
  input  logic        half_first,
  input  logic        quarter_first,

  input  logic        dram_grant_valid,
  input  logic [6:0]  dram_grant_queue,
  input  logic        dram_grant_next_valid,
  input  logic [6:0]  dram_grant_next_queue,
  output logic        dram_pop_valid,
  output logic        depart_dram_valid,
  output logic [6:0]  depart_dram_queue,
  output logic [13:0] depart_dram_bytes,

  output logic        slot_query_valid,
  output logic [6:0]  slot_query_queue,
  input  logic        slot_query_staged,
  input  logic [1:0]  slot_query_slot,
  input  logic [5:0]  slot_query_start_cell,
  input  logic [13:0] slot_query_length,
  input  logic [13:0] slot_query_next_length,
  input  logic [5:0]  slot_query_count,
  input  logic [3:0]  slot_state_live,
  input  logic [3:0][5:0] slot_state_ready_cells,
  output logic        slot_hold_grant_valid,
  output logic [6:0]  slot_hold_grant_queue,
  output logic        slot_hold_packet_valid,
  output logic [6:0]  slot_hold_packet_queue,
  output logic [6:0]  slot_hold_take_queue,
  output logic        slot_hold_grant_loaded,
  output logic        slot_hold_packet_loaded,
  output logic        slot_cell_read_valid,
  output logic [1:0]  slot_cell_read_slot,
  output logic [5:0]  slot_cell_read_cell,
  input  logic        slot_cell_valid,
  output logic        slot_done_valid,
  output logic [1:0]  slot_done_slot,
  output logic [5:0]  slot_done_next_cell,
  output logic        slot_done_started,
  output logic        slot_continue_valid,
  output logic [1:0]  slot_continue_slot,
  output logic        slot_wait_valid,
  output logic [6:0]  slot_wait_queue,

  output logic        side_valid,
  output logic [27:0] side,
  input  logic        credit_return
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic phase_two;

  assign phase_two = half_first && !quarter_first;

  // held grant
  logic       grant_valid;
  logic [6:0] grant_queue;
  logic       pop_in_flight;
  logic       effective_valid;
  logic [6:0] effective_queue;
  logic       take;

  assign pop_in_flight = dram_pop_valid;
  assign effective_valid = pop_in_flight ? dram_grant_next_valid : dram_grant_valid;
  assign effective_queue = pop_in_flight ? dram_grant_next_queue : dram_grant_queue;

  // packet being read
  logic        active;
  logic        waiting;
  logic [6:0]  queue;
  logic [1:0]  slot;
  logic [5:0]  position;
  logic [5:0]  count;
  logic [8:0]  left;
  logic [13:0] length;
  logic        first;
  logic        started_here;
  logic [CREDIT_BITS-1:0] credits;

  // The answer to slot_query is registered in the DRAM read engine, so it
  // is for the queue named in the previous cycle: the packet's queue if the
  // lane was waiting to resume, else the grant's. The query's source is
  // decoded a cycle ahead, so the queue passes one AND-OR on its way to the
  // engine's compare.
  logic asked_waiting;
  logic query_grant;
  logic query_second;
  logic query_first;

  assign slot_query_valid = waiting || query_grant || (query_second && dram_grant_next_valid)
    || (query_first && dram_grant_valid);
  assign slot_query_queue = ({7{waiting}} & queue) | ({7{query_grant}} & grant_queue)
    | ({7{query_second}} & dram_grant_next_queue) | ({7{query_first}} & dram_grant_queue);

  // A slot_done reaches the answer in the third cycle after the read that
  // ended the segment. Until then a grant for the same queue starts from the
  // lane's own registers when the packet ended inside its bundle, and
  // otherwise waits for the answer.
  logic [1:0] ended;
  logic       ended_inside;
  logic       recent;
  logic       same_queue;
  logic       answered;
  logic       forward;
  logic       start;
  logic       resume;
  logic       segment;
  logic [1:0] start_slot;
  logic [5:0] start_position;
  logic [5:0] start_count;
  logic [13:0] start_length;
  logic [8:0] start_cells;

  assign recent = ended != 2'b00;
  assign same_queue = grant_queue == queue;
  assign answered = slot_query_staged && slot_state_live[slot_query_slot];
  assign forward = !active && grant_valid && recent && same_queue && ended_inside;
  assign start = forward || (!active && grant_valid && !asked_waiting && !(recent && same_queue) && answered);
  assign resume = active && waiting && asked_waiting && !recent && answered;
  assign segment = start || resume;
  assign take = half_first && effective_valid && (!grant_valid || start);

  // A forward follows the ended segment. Its packet is the answer's next one
  // when that segment began its packet in this slot, since the slot_done on
  // the way advances the slot past it.
  assign start_slot = forward ? slot : slot_query_slot;
  assign start_position = forward ? position : slot_query_start_cell;
  assign start_count = forward ? count : slot_query_count;
  assign start_length = forward && started_here ? slot_query_next_length : slot_query_length;

  logic [8:0] answer_cells;
  logic [8:0] next_cells;

  assign answer_cells = 9'((15'(slot_query_length) + 15'd31) >> 5);
  assign next_cells = 9'((15'(slot_query_next_length) + 15'd31) >> 5);
  assign start_cells = forward && started_here ? next_cells : answer_cells;

  logic       read;
  logic       read_last;
  logic       bundle_end;

  // the first read of a segment goes out in the cycle that finds its slot
  logic [1:0] read_slot;
  logic [5:0] read_position;
  logic [5:0] read_count;
  logic [6:0] read_queue;
  logic       read_first;
  logic       read_started;

  // The cell checks of the held segment and of the answered slot are made
  // side by side, and start selects between them late.
  logic held_ready;
  logic held_end;
  logic answer_ready;
  logic answer_end;
  logic segment_ready;
  logic segment_end;

  assign held_ready = position < slot_state_ready_cells[slot];
  assign held_end = position + 6'd1 == count;
  assign answer_ready = slot_query_start_cell < slot_state_ready_cells[slot_query_slot];
  assign answer_end = slot_query_start_cell + 6'd1 == slot_query_count;
  assign segment_ready = forward ? held_ready : answer_ready;
  assign segment_end = forward ? held_end : answer_end;

  assign read_slot = segment ? start_slot : slot;
  assign read_position = segment ? start_position : position;
  assign read_count = segment ? start_count : count;
  assign read_queue = start ? grant_queue : queue;
  assign read_first = start || first;
  assign read_started = start || started_here;
  assign read = credits != '0 && !phase_two && (segment ? segment_ready : active && !waiting && held_ready);
  assign read_last = read && !start && left == 9'd1;
  assign bundle_end = read && !read_last && (segment ? segment_end : held_end);

  logic waiting_next;
  logic grant_valid_next;
  logic pop_pending;
  logic pop_next;

  assign waiting_next = bundle_end || (waiting && !resume);
  assign grant_valid_next = take || (grant_valid && !start);
  assign pop_next = half_tick ? pop_pending : dram_pop_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end else if (take) begin
      grant_valid <= 1'b1;
    end else if (start) begin
      grant_valid <= 1'b0;
    end
    if (take) begin
      grant_queue <= effective_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      waiting <= 1'b0;
      ended <= 2'b00;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (read_last) begin
        active <= 1'b0;
      end
      if (bundle_end) begin
        waiting <= 1'b1;
      end else if (resume) begin
        waiting <= 1'b0;
      end
      ended <= {ended[0], read_last || bundle_end};
      credits <= credits - CREDIT_BITS'(read) + CREDIT_BITS'(credit_return);
    end
    asked_waiting <= waiting;
    if (reset) begin
      query_grant <= 1'b0;
      query_second <= 1'b0;
      query_first <= 1'b1;
    end else begin
      query_grant <= !waiting_next && grant_valid_next;
      query_second <= !waiting_next && !grant_valid_next && pop_next;
      query_first <= !waiting_next && !grant_valid_next && !pop_next;
    end
    if (read_last || bundle_end) begin
      ended_inside <= read_last && read_position + 6'd1 != read_count;
    end
    if (start) begin
      queue <= grant_queue;
      length <= start_length;
      left <= start_cells - 9'(read);
      first <= !read;
      started_here <= 1'b1;
    end else if (read) begin
      left <= left - 9'd1;
      first <= 1'b0;
    end
    if (bundle_end) begin
      started_here <= 1'b0;
    end
    if (segment) begin
      slot <= start_slot;
      count <= start_count;
    end
    position <= read_position + 6'(read);
  end

  // the engine keeps the slots of the held grant and of the packet until its last slot_done
  assign slot_hold_grant_valid = grant_valid;
  assign slot_hold_grant_queue = grant_queue;
  assign slot_hold_packet_valid = active || slot_done_valid;
  assign slot_hold_packet_queue = queue;
  assign slot_hold_take_queue = effective_queue;

  // which held queue was loaded at the last edge, for the engine's registered compare
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_hold_grant_loaded <= 1'b0;
      slot_hold_packet_loaded <= 1'b0;
    end else begin
      slot_hold_grant_loaded <= take;
      slot_hold_packet_loaded <= start;
    end
  end

  // cell reads and slot notices
  logic [4:0] last_bytes;
  logic       runs_over;
  logic       continue_due;
  logic       continues;

  assign last_bytes = 5'(length - 14'd1);

  // The next bundle of a packet that runs past this one is fetched early,
  // but only once the packet has begun to leave, so a start held back by the
  // egress credits never claims a slot ahead of other queues.
  assign runs_over = start && 9'(start_position) + start_cells > 9'(start_count);
  assign continues = (continue_due && !first) || (resume && left > 9'(slot_query_count));

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_cell_read_valid <= 1'b0;
      slot_done_valid <= 1'b0;
      slot_continue_valid <= 1'b0;
      slot_wait_valid <= 1'b0;
      continue_due <= 1'b0;
    end else begin
      continue_due <= runs_over || (continue_due && first);
      slot_cell_read_valid <= read;
      slot_done_valid <= read_last || bundle_end;
      slot_continue_valid <= continues;
      slot_wait_valid <= !active && grant_valid && !asked_waiting && !(recent && same_queue) && !slot_query_staged;
    end
    // loaded with their events only, so they stay registers apart from slot
    if (read) begin
      slot_cell_read_slot <= read_slot;
      slot_cell_read_cell <= read_position;
    end
    if (read_last || bundle_end) begin
      slot_done_slot <= read_slot;
      slot_done_next_cell <= read_position + 6'd1;
      slot_done_started <= read_started;
    end
    slot_continue_slot <= resume ? slot_query_slot : slot;
    slot_wait_queue <= grant_queue;
  end

  // sideband, three cycles behind the read
  logic [3:1]       side_stage_valid;
  logic [3:1][27:0] side_stage;
  logic [27:0]      read_side;
  logic [13:0]      read_length;

  assign read_length = start ? start_length : length;
  assign read_side = {read_first ? read_length : 14'd0, read_last ? last_bytes : 5'd31, read_last, read_first, read_queue};

  always_ff @(posedge clk) begin
    if (reset) begin
      side_stage_valid <= '0;
    end else begin
      side_stage_valid <= {side_stage_valid[2:1], read};
    end
    side_stage <= {side_stage[2:1], read_side};
  end

  assign side_valid = side_stage_valid[3];
  assign side = side_stage[3];

  // records to the clk_half side
  // Departures wait in a queue, because a period that div_sync stretches can
  // hold the last reads of the packet in progress and of the held grant.
  always_ff @(posedge clk) begin
    if (reset) begin
      pop_pending <= 1'b0;
      dram_pop_valid <= 1'b0;
    end else begin
      if (take) begin
        pop_pending <= 1'b1;
      end else if (half_tick) begin
        pop_pending <= 1'b0;
      end
      if (half_tick) begin
        dram_pop_valid <= pop_pending;
      end
    end
  end

  vqm_record_queue #(.WIDTH(21), .DEPTH(3)) u_depart_records (
    .clk       (clk),
    .reset     (reset),
    .tick      (half_tick),
    .push      (read_last),
    .push_data ({queue, length}),
    .out_valid (depart_dram_valid),
    .out_data  ({depart_dram_queue, depart_dram_bytes}),
    .backlog   ()
  );

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      cell_misaligned: assert (slot_cell_valid == side_stage_valid[3]);
      forward_off_slot: assert (!(forward && !(slot_query_staged && slot_query_slot == slot)));
      continuation_not_at_start: assert (!(resume && slot_query_start_cell != 6'd0));
    end
  end

endmodule
