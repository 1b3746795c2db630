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
  input  logic [7:0]   link_full_mask,
  input  logic         link_full_retry,
  input  logic [7:0]   link_full_retry_mask,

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

  // framing by own count, in arrival order
  logic        side_first;
  logic        side_last;
  logic [4:0]  side_bytes;
  logic [13:0] side_length;
  logic [6:0]  side_queue;
  logic        synced;
  logic [9:0]  cells_left;
  logic [4:0]  packet_last_bytes;
  logic [13:0] packet_length;
  logic        after_first;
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
  logic        framed;

  assign side_queue = ingress_side[6:0];
  assign side_first = ingress_side[7];
  assign side_last = ingress_side[8];
  assign side_bytes = ingress_side[13:9];
  assign side_length = ingress_side[27:14];

  assign unsynced = ~synced & ~side_first;
  assign is_first = (cells_left == 10'd0);
  assign length_cells = {1'b0, side_length[13:5]} + 10'(side_length[4:0] != 5'd0);
  assign first_cells = (length_cells == 10'd0) ? 10'd1 : length_cells;
  assign first_last_bytes = side_length[4:0] - 5'd1;
  assign bad_length = (side_length < 14'd64) | (side_length > 14'd9216);
  assign bad_queue = {1'b0, side_queue} >= QUEUE_LIMIT;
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

  assign frame_error = (side_first != is_first)
                     | (side_last != is_last)
                     | (side_bytes != own_bytes)
                     | (is_first & (bad_length | bad_queue));

  // cells before the first first mark after reset are dropped here
  assign framed = ingress_valid & ~unsynced;

  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      cells_left <= 10'd0;
      after_first <= 1'b0;
    end else if (framed) begin
      synced <= 1'b1;
      cells_left <= (is_first ? first_cells : cells_left) - 10'd1;
      after_first <= is_first;
    end
  end

  always_ff @(posedge clk) begin
    if (framed && is_first) begin
      packet_last_bytes <= first_last_bytes;
      packet_length <= side_length;
    end
  end

  // cell queue, three entries with one-hot pointers
  // The data stays in its entry until the bank write register takes it. The
  // head's fields are also kept in a register of their own, loaded with the
  // next head's, so that the allocation stage starts from flops.
  logic [39:0]       framed_fields;
  logic [2:0]        queue_head;
  logic [2:0]        queue_tail;
  logic [1:0]        queue_count;
  logic [2:0]        queue_write;
  logic [2:0][255:0] queue_data;
  logic [2:0][39:0]  queue_fields;
  logic [39:0]       successor_fields;
  logic [39:0]       cell_fields;
  logic              advance;
  logic [2:0]        ready_load;

  assign framed_fields = {is_first, is_last, own_bytes, is_first ? side_length : packet_length,
                          side_queue, bad_length | bad_queue, first_cells, ~is_first & after_first};
  assign queue_write = framed ? queue_tail : 3'd0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (queue_write[k]) begin
        queue_data[k] <= ingress_data;
        queue_fields[k] <= framed_fields;
      end
    end
  end

  // in_ready rises only when the cell accepted now and one more fit,
  // because one may already be on its way when the registered ready falls
  assign ready_load = 3'(queue_count) + 3'(framed) + 3'(in_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 3'b001;
      queue_tail <= 3'b001;
      queue_count <= 2'd0;
      ready <= 1'b1;
    end else begin
      queue_head <= advance ? {queue_head[1:0], queue_head[2]} : queue_head;
      queue_tail <= framed ? {queue_tail[1:0], queue_tail[2]} : queue_tail;
      queue_count <= advance ? queue_count + 2'(framed) - 2'd1 : queue_count + 2'(framed);
      ready <= advance ? (ready_load <= 3'd3) : (ready_load <= 3'd2);
    end
  end

  // the entry after the head, or the cell framed now when there is none
  always_comb begin
    successor_fields = '0;
    for (int k = 0; k < 3; k++) begin
      successor_fields |= {40{queue_head[(k + 2) % 3]}} & queue_fields[k];
    end
    if (queue_count < 2'd2) begin
      successor_fields = framed_fields;
    end
  end

  // Both candidates are registered and the take picks one after the edge,
  // so that the late take drives one flop here rather than forty.
  logic [39:0] held_head_fields;
  logic [39:0] next_head_fields;
  logic        head_moved;

  always_ff @(posedge clk) begin
    held_head_fields <= (queue_count == 2'd0) ? framed_fields : cell_fields;
    next_head_fields <= successor_fields;
    head_moved <= advance;
  end

  assign cell_fields = head_moved ? next_head_fields : held_head_fields;

  // head of the queue, the cell of the allocation stage
  logic         cell_valid;
  logic [255:0] cell_data;
  logic         cell_first;
  logic         cell_last;
  logic [4:0]   cell_bytes;
  logic [13:0]  cell_length;
  logic [6:0]   cell_queue;
  logic         cell_bad;
  logic [9:0]   cell_cells;
  logic         cell_second;

  assign cell_valid = queue_count != 2'd0;
  assign {cell_first, cell_last, cell_bytes, cell_length, cell_queue, cell_bad, cell_cells, cell_second} = cell_fields;

  always_comb begin
    cell_data = '0;
    for (int k = 0; k < 3; k++) begin
      cell_data |= {256{queue_head[k]}} & queue_data[k];
    end
  end

  // write stage registers, loaded from the head at every edge
  logic        taken_valid;
  logic        taken_first;
  logic        taken_last;
  logic [4:0]  taken_bytes;
  logic [13:0] taken_length;
  logic [6:0]  taken_queue;
  logic        taken_bad;
  logic        taken_write;
  logic        taken_push;
  logic        taken_no_buffer;
  logic        taken_discard;
  logic [2:0]  taken_bank;
  logic [10:0] taken_cell;

  // divider phase
  logic half_first;

  always_ff @(posedge clk) begin
    half_first <= half_tick;
  end

  // packet state, loaded from the write stage
  logic [1:0]  mode;
  logic        mid_packet;
  logic [3:0]  open_tag;
  logic [3:0]  admit_seq;
  logic [3:0]  verdict_seq;
  logic [11:0] free_count;

  // admission decision
  logic       write_in_flight;
  logic       no_buffer;
  logic       discard_first;
  logic [1:0] packet_mode;
  logic       write;
  logic       need_push;

  // the cell in the bank write register is still in its map
  assign write_in_flight = bank_write_valid != 8'd0;
  assign no_buffer = ~cell_bad & (write_in_flight ? ({2'b00, cell_cells} >= free_count)
                                                  : ({2'b00, cell_cells} > free_count));
  assign discard_first = cell_bad | no_buffer;

  // the mode register follows the write stage, so a first cell there is
  // forwarded to the next cell of its packet
  assign packet_mode = (taken_valid & taken_first) ? (taken_discard ? MODE_DISCARD : MODE_TRACK) : mode;
  assign write = cell_first ? ~discard_first : (packet_mode != MODE_DISCARD);
  assign need_push = cell_first | (packet_mode == MODE_TRACK);

  // bank choice
  // Eligible banks are ordered from registers: the banks other than the
  // previous cell's in rotating order from the start bank, then that bank.
  // bank_busy_mask names at most two banks, so the first three suffice and
  // the mask only picks among them.
  function automatic logic ahead_of(input logic [2:0] a, input logic [2:0] b, input logic [2:0] start);
    logic [2:0] a_place;
    logic [2:0] b_place;
    a_place = a - start;
    b_place = b - start;
    ahead_of = a_place < b_place;
  endfunction

  function automatic logic [3:0] count_of_8(input logic [7:0] bits);
    count_of_8 = ((4'(bits[0]) + 4'(bits[1])) + (4'(bits[2]) + 4'(bits[3])))
               + ((4'(bits[4]) + 4'(bits[5])) + (4'(bits[6]) + 4'(bits[7])));
  endfunction

  logic [7:0]      bank_nonempty;
  logic [7:0]      bank_nonempty_next;
  logic [7:0][7:0] bank_next_free;
  logic [2:0]      start_bank;
  logic [2:0]      start_next;
  logic [7:0]      last_onehot;
  logic [7:0][7:0] ahead;
  logic [7:0][3:0] place_next;
  logic [3:0][7:0] order_next;
  logic [3:0][7:0] order;
  logic [7:0]      removed;
  logic            removed_eligible;
  logic [2:0]      hit;
  logic [2:0][7:0] kept;
  logic [2:0][7:0] choice;
  logic [2:0][7:0] choice_index;
  logic [2:0][2:0] choice_bank;
  logic [1:0]      choice_busy;
  logic            bank_found;
  logic [7:0]      pick_onehot;
  logic [7:0]      alloc_index;
  logic [2:0]      alloc_bank;
  logic [10:0]     alloc_cell;
  logic            alloc;

  // The first four banks with a found cell, in rotating order from the next
  // cycle's start bank, are ordered a cycle ahead from the free lists' next
  // state, so that the stage only removes one bank from them. After reset
  // every bank has one and the start bank is 0.
  assign start_next = start_bank + 3'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 8; a++) begin
        ahead[b][a] = ahead_of(3'(a), 3'(b), start_next);
      end
      place_next[b] = count_of_8(bank_nonempty_next & ahead[b]);
    end
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 8; b++) begin
        order_next[j][b] = bank_nonempty_next[b] && place_next[b] == 4'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order <= {8'h08, 8'h04, 8'h02, 8'h01};
    end else begin
      order <= order_next;
    end
  end

  // The bank allocated in the previous cycle is not eligible. Otherwise the
  // previous cell's bank of a later cell moves to the end of the order.
  assign removed = write_in_flight ? bank_write_valid : (cell_first ? 8'd0 : last_onehot);
  assign removed_eligible = !write_in_flight && (removed & bank_nonempty) != 8'd0;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      hit[j] = (order[j] & removed) != 8'd0;
    end
    kept[0] = hit[0] ? order[1] : order[0];
    kept[1] = (hit[0] || hit[1]) ? order[2] : order[1];
    kept[2] = (hit[0] || hit[1] || hit[2]) ? order[3] : order[2];
    choice[0] = (kept[0] != 8'd0) ? kept[0] : (removed_eligible ? removed : 8'd0);
    choice[1] = (kept[1] != 8'd0) ? kept[1] : ((removed_eligible && kept[0] != 8'd0) ? removed : 8'd0);
    choice[2] = (kept[2] != 8'd0) ? kept[2] : ((removed_eligible && kept[1] != 8'd0) ? removed : 8'd0);
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      choice_index[k] = 8'd0;
      choice_bank[k] = 3'd0;
      for (int b = 0; b < 8; b++) begin
        choice_index[k] |= {8{choice[k][b]}} & bank_next_free[b];
        choice_bank[k] |= {3{choice[k][b]}} & 3'(b);
      end
    end
  end

  // bank_busy_mask enters here
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      choice_busy[k] = (choice[k] & bank_busy_mask) != 8'd0;
    end
  end

  // with at most two busy banks, one of the three is free exactly when an
  // eligible bank is, and this shorter form feeds the stall
  assign bank_found = (bank_nonempty & ~bank_write_valid & ~bank_busy_mask) != 8'd0;

  // the first free of the three; an empty choice only matters with a stall
  always_comb begin
    if (!choice_busy[0]) begin
      pick_onehot = choice[0];
      alloc_index = choice_index[0];
      alloc_bank = choice_bank[0];
    end else if (!choice_busy[1]) begin
      pick_onehot = choice[1];
      alloc_index = choice_index[1];
      alloc_bank = choice_bank[1];
    end else begin
      pick_onehot = choice[2];
      alloc_index = choice_index[2];
      alloc_bank = choice_bank[2];
    end
  end

  assign alloc_cell = {alloc_bank, alloc_index};

  // stalls
  logic pending_full;
  logic pending_nearly_full;
  logic held_admit;
  logic held_complete;
  logic event_admit;
  logic event_complete;
  logic event_push;
  logic stall_early;
  logic link_wait;
  logic [7:0] link_bank;
  logic link_stop;
  logic take_ready;

  // a record takes one admission and one completion, and a taken cell is
  // recorded in the next cycle
  assign stall_early = (need_push & (pending_full | (pending_nearly_full & event_push)))
                     | (cell_first & ~half_first & (held_admit | event_admit))
                     | (cell_last & ~half_first & (held_complete | event_complete));
  assign link_wait = write & ~cell_first;

  // port a writes the previous cell's macro, the bank of previous_cell
  assign link_bank = write_in_flight ? bank_write_valid : last_onehot;
  assign link_stop = ((link_full_mask & link_bank) != 8'd0)
                   | (link_full_retry & ((link_full_retry_mask & link_bank) != 8'd0));

  // link_full arrives last and enters at the final gate
  assign take_ready = cell_valid & ~stall_early & (~write | bank_found);
  assign advance = take_ready & ~(link_wait & link_stop);
  assign alloc = advance & write;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_bank <= 3'd0;
      last_onehot <= 8'd0;
    end else begin
      start_bank <= start_bank + 3'd1;
      if (write_in_flight) begin
        last_onehot <= bank_write_valid;
      end
    end
  end

  // the bank applies this write in the next cycle, together with the reads
  // that bank_busy_mask shows now
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write_valid <= 8'd0;
    end else begin
      bank_write_valid <= alloc ? pick_onehot : 8'd0;
    end
  end

  // the data is held inverted, so that the inverting output of the library
  // flop drives the banks without an inverter on every bit
  logic [255:0] write_data_inverted;

  always_ff @(posedge clk) begin
    bank_write_index <= alloc_index;
    write_data_inverted <= ~cell_data;
  end

  assign bank_write_data = ~write_data_inverted;

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    taken_first <= cell_first;
    taken_last <= cell_last;
    taken_bytes <= cell_bytes;
    taken_length <= cell_length;
    taken_queue <= cell_queue;
    taken_bad <= cell_bad;
    taken_write <= write;
    taken_push <= need_push;
    taken_no_buffer <= no_buffer;
    taken_discard <= discard_first;
    taken_bank <= alloc_bank;
  end

  assign taken_cell = {taken_bank, bank_write_index};

  logic verdict_event;
  logic verdict_for_open;

  assign verdict_event = verdict_valid & half_first;
  assign verdict_for_open = verdict_event & mid_packet & (mode == MODE_TRACK) & (open_tag == verdict_seq);

  assign event_admit = taken_valid & taken_first;
  assign event_complete = taken_valid & taken_last;
  assign event_push = taken_valid & taken_push;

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
      if (event_admit) begin
        mode <= taken_discard ? MODE_DISCARD : MODE_TRACK;
        admit_seq <= admit_seq + 4'd1;
      end else if (verdict_for_open) begin
        mode <= verdict_drop ? MODE_DISCARD : MODE_KEEP;
      end
      if (taken_valid) begin
        mid_packet <= ~taken_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_admit) begin
      open_tag <= admit_seq;
    end
  end

  // link words
  // Port a carries the previous cell's word with the new cell as its next.
  // The previous cell is a first cell when the head is the second cell.
  logic [10:0] previous_cell;
  logic [10:0] older_cell;
  logic        b_pending;

  always_ff @(posedge clk) begin
    if (write_in_flight) begin
      older_cell <= taken_cell;
    end
  end

  assign previous_cell = write_in_flight ? taken_cell : older_cell;

  assign link_write_enq_a_valid = alloc & ~cell_first;
  assign link_write_enq_a_cell = previous_cell;
  assign link_write_enq_a_word = {cell_second ? cell_length : 14'd0, 5'd31, 1'b0, cell_second, alloc_cell};

  // the last cell's own word goes out one cycle later, when the head is a
  // first cell and writes no link, so the link store takes one enqueue
  // write per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      b_pending <= 1'b0;
    end else begin
      b_pending <= alloc & cell_last;
    end
  end

  assign link_write_enq_b_valid = b_pending;
  assign link_write_enq_b_cell = taken_cell;
  assign link_write_enq_b_word = {14'd0, taken_bytes, 1'b1, 1'b0, 11'd0};

  // cells waiting for their verdict
  logic        kept_verdict;
  logic [3:0]  kept_tag;
  logic        kept_drop;
  logic        drop_free_valid;
  logic [10:0] drop_free_cell;

  always_ff @(posedge clk) begin
    if (reset) begin
      kept_verdict <= 1'b0;
    end else begin
      kept_verdict <= verdict_event;
    end
  end

  always_ff @(posedge clk) begin
    kept_tag <= verdict_seq;
    kept_drop <= verdict_drop;
  end

  vqm_enqueue_pending pending (
    .clk             (clk),
    .reset           (reset),
    .push            (event_push),
    .push_cell       (taken_cell),
    .push_dummy      (~taken_write),
    .push_tag        (taken_first ? admit_seq : open_tag),
    .verdict         (verdict_event),
    .verdict_tag     (verdict_seq),
    .verdict_drop    (verdict_drop),
    .kept_verdict    (kept_verdict),
    .kept_tag        (kept_tag),
    .kept_drop       (kept_drop),
    .free_ready      (~free_evict_valid),
    .full            (pending_full),
    .nearly_full     (pending_nearly_full),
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
    .clk           (clk),
    .reset         (reset),
    .clear_valid   (bank_write_valid),
    .clear_index   (bank_write_index),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .next_free     (bank_next_free),
    .nonempty      (bank_nonempty),
    .nonempty_next (bank_nonempty_next)
  );

  // cells in the maps
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= RESET_FREE;
    end else begin
      free_count <= free_count + 12'(free_valid[0]) + 12'(free_valid[1]) - 12'(write_in_flight);
    end
  end

  // admission records, one per clk_half cycle
  // The record is written in the cycle after the clk_half edge and sampled
  // at the next edge, so an event of the write stage reaches the descriptor
  // at the edge it reached from the allocation stage before the pipeline.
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

  assign event_own = event_complete & (held_admit | taken_first);
  assign event_cell = taken_write ? taken_cell : 11'd0;
  assign event_error = framed & frame_error;
  assign errors_total = (held_errors == 2'd3) ? 2'd3 : held_errors + 2'(event_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_admit <= 1'b0;
      held_complete <= 1'b0;
      held_own <= 1'b0;
      enq_record_valid <= 1'b0;
      enq_record_admit <= 1'b0;
      enq_record_complete <= 1'b0;
      enq_record_complete_own <= 1'b0;
      enq_record_no_buffer <= 1'b0;
      enq_record_bad_frame <= 1'b0;
    end else if (half_first) begin
      enq_record_valid <= held_admit | event_admit | held_complete | event_complete;
      enq_record_admit <= held_admit | event_admit;
      enq_record_complete <= held_complete | event_complete;
      enq_record_complete_own <= held_own | event_own;
      enq_record_no_buffer <= event_admit ? taken_no_buffer : held_no_buffer;
      enq_record_bad_frame <= event_admit ? taken_bad : held_bad;
      held_admit <= 1'b0;
      held_complete <= 1'b0;
      held_own <= 1'b0;
    end else begin
      held_admit <= held_admit | event_admit;
      held_complete <= held_complete | event_complete;
      held_own <= held_own | event_own;
    end
  end

  // frame errors and free cells
  always_ff @(posedge clk) begin
    if (reset) begin
      held_errors <= 2'd0;
      frame_error_valid <= 1'b0;
      frame_error_count <= 2'd0;
      free_cells_count <= RESET_FREE;
    end else if (half_tick) begin
      frame_error_valid <= errors_total != 2'd0;
      frame_error_count <= errors_total;
      free_cells_count <= free_count;
      held_errors <= 2'd0;
    end else begin
      held_errors <= errors_total;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_no_buffer <= 1'b0;
      held_bad <= 1'b0;
    end else if (event_admit) begin
      held_no_buffer <= taken_no_buffer;
      held_bad <= taken_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (half_first) begin
      enq_record_queue <= event_admit ? taken_queue : held_queue;
      enq_record_length <= event_admit ? taken_length : held_length;
      enq_record_first_cell <= event_admit ? event_cell : held_first_cell;
      enq_record_complete_cell <= event_complete ? event_cell : held_complete_cell;
      enq_record_complete_bytes <= event_complete ? taken_bytes : held_complete_bytes;
    end
    if (event_admit) begin
      held_queue <= taken_queue;
      held_length <= taken_length;
      held_first_cell <= event_cell;
    end
    if (event_complete) begin
      held_complete_cell <= event_cell;
      held_complete_bytes <= taken_bytes;
    end
  end

  // checks
  logic [7:0] busy_rest;

  assign busy_rest = bank_busy_mask & (bank_busy_mask - 8'd1);

  always_ff @(posedge clk) begin
    if (!reset) begin
      queue_overflow: assert (queue_count != 2'd3 || !framed || advance);
      link_ports_together: assert (!(link_write_enq_a_valid && link_write_enq_b_valid));
      link_bank_wrong: assert (!link_write_enq_a_valid || link_bank == 8'd1 << previous_cell[10:8]);
      bank_write_on_busy_bank: assert (!alloc || (pick_onehot & bank_busy_mask) == 8'd0);
      busy_banks_at_most_two: assert ((busy_rest & (busy_rest - 8'd1)) == 8'd0);
    end
  end

endmodule
