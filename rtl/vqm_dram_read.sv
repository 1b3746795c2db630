module vqm_dram_read #(
  parameter int NUM_VOQ = 64
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               half_tick,
  input  logic               quarter_tick,
  input  logic               scan_enable,

  input  logic [15:0]        release_time,
  input  logic [8:0]         dram_base,

  input  logic [6:0]         region_query_queue,
  output logic [5:0]         region_query_free_bundles,
  output logic [5:0]         region_query_index,
  input  logic               bundle_open_valid,
  input  logic [6:0]         bundle_open_queue,
  input  logic               bundle_close_valid,
  input  logic [6:0]         bundle_close_queue,
  input  logic [5:0]         bundle_close_index,
  input  logic [5:0]         bundle_close_cells,
  input  logic               bundle_written_valid,
  input  logic [6:0]         bundle_written_queue,

  output logic               fetch_valid,
  output logic [1:0]         fetch_slot,
  output logic [31:11]       fetch_addr,
  output logic [4:0]         fetch_beats,
  input  logic               ret_beat_valid,
  input  logic [1:0]         ret_beat_slot,
  input  logic [4:0]         ret_beat_beat,
  input  logic [511:0]       ret_beat_data,
  input  logic               ret_beat_last,

  input  logic               slot_query_valid,
  input  logic [6:0]         slot_query_queue,
  output logic               slot_query_staged,
  output logic [1:0]         slot_query_slot,
  output logic [5:0]         slot_query_start_cell,
  output logic [13:0]        slot_query_length,
  output logic [13:0]        slot_query_next_length,
  output logic [5:0]         slot_query_count,
  output logic [3:0]         slot_state_live,
  output logic [3:0][5:0]    slot_state_ready_cells,
  input  logic               slot_hold_grant_valid,
  input  logic [6:0]         slot_hold_grant_queue,
  input  logic               slot_hold_packet_valid,
  input  logic [6:0]         slot_hold_packet_queue,
  input  logic [6:0]         slot_hold_take_queue,
  input  logic               slot_hold_grant_loaded,
  input  logic               slot_hold_packet_loaded,
  input  logic [7:0]         dram_fifo_used,
  input  logic [7:0][6:0]    dram_fifo_queue,
  input  logic               dram_check_valid,
  input  logic [6:0]         dram_check_queue,
  input  logic               record_valid,
  input  logic [6:0]         record_queue,
  input  logic               refusal_valid,
  input  logic               refusal_dram,
  input  logic [6:0]         refusal_queue,
  input  logic               slot_cell_read_valid,
  input  logic [1:0]         slot_cell_read_slot,
  input  logic [5:0]         slot_cell_read_cell,
  output logic               slot_cell_valid,
  output logic [255:0]       slot_cell_data,
  input  logic               slot_done_valid,
  input  logic [1:0]         slot_done_slot,
  input  logic [5:0]         slot_done_next_cell,
  input  logic               slot_done_started,
  input  logic               slot_continue_valid,
  input  logic [1:0]         slot_continue_slot,
  input  logic               slot_wait_valid,
  input  logic [6:0]         slot_wait_queue,

  output logic               dram_eligible_valid,
  output logic [6:0]         dram_eligible_queue,
  output logic [5:0]         dram_eligible_add,
  output logic [5:0]         dram_eligible_remove,
  output logic               region_step_valid,
  output logic               region_step_write,
  output logic [6:0]         region_step_write_queue,
  output logic               region_step_read,
  output logic [6:0]         region_step_read_queue,
  output logic [NUM_VOQ-1:0] dram_idle_mask
);

  localparam int SHORT_ENTRIES = 64;
  localparam int ENTRY_BITS = $clog2(SHORT_ENTRIES);
  // four staged queues served in turn with the lanes alternating, twice over
  localparam int ANSWER_TIME = 16;
  localparam int QUEUE_BITS = $clog2(NUM_VOQ);

  function automatic logic [3:0] popcount_8(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int k = 0; k < 8; k++) begin
      total = total + 4'(bits[k]);
    end
    return total;
  endfunction

  function automatic logic [NUM_VOQ-1:0] one_hot(input logic [6:0] queue);
    logic [NUM_VOQ-1:0] bits;
    for (int q = 0; q < NUM_VOQ; q++) begin
      bits[q] = queue == 7'(q);
    end
    return bits;
  endfunction

  // Per-queue ring. The write index is read_index + stored + unwritten and
  // is worked out only where it is looked up, so the flags below need no
  // compare of two indices.
  logic [5:0] read_index[NUM_VOQ];
  logic [5:0] stored    [NUM_VOQ];
  logic [1:0] unwritten [NUM_VOQ];
  logic [5:0] read_cell [NUM_VOQ];
  logic [1:0] staged    [NUM_VOQ];
  logic       wanted    [NUM_VOQ];

  // Ring update events are registered as predecoded queue numbers (eight
  // groups of sixteen) and applied in the next cycle, so each entry's enable
  // is one gate on registers.
  logic [7:0]  step_close_group;
  logic [15:0] step_close_member;
  logic        step_close;
  logic [6:0]  step_close_queue;
  logic [5:0]  step_close_index;
  logic [5:0]  step_close_cells;
  logic [7:0]  step_written_group;
  logic [15:0] step_written_member;
  logic [7:0]  step_assign_group;
  logic [15:0] step_assign_member;
  logic [7:0]  step_release_group;
  logic [15:0] step_release_member;
  logic        step_release_oldest;
  logic [5:0]  step_release_start;
  logic [7:0]  step_empty_group;
  logic [15:0] step_empty_member;
  logic        step_empty;
  logic [6:0]  step_empty_queue;

  function automatic logic [7:0] group_of(input logic valid, input logic [2:0] group);
    return valid ? 8'd1 << group : 8'd0;
  endfunction

  function automatic logic [15:0] member_of(input logic [3:0] member);
    return 16'd1 << member;
  endfunction

  logic               open_valid;
  logic [6:0]         open_queue;
  logic [NUM_VOQ-1:0] need;
  logic [NUM_VOQ-1:0] prefetch;
  logic               need_any;

  // the queue vectors are registered, and a fetch waits long enough for them to follow it
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_VOQ; q++) begin
      need[q] <= staged[q] == 2'd0 && stored[q] != 6'd0;
      prefetch[q] <= staged[q] == 2'd1 && stored[q][5:1] != 5'd0;
      dram_idle_mask[q] <= stored[q] == 6'd0 && unwritten[q] == 2'd0 && !(open_valid && open_queue == 7'(q));
    end
  end

  assign need_any = need != '0;

  // Lookups by queue number select with a registered one-hot copy of the
  // queue, so no queue bit fans out to every entry.
  logic [NUM_VOQ-1:0] region_select;
  logic [5:0]         region_read;
  logic [5:0]         region_stored;
  logic [1:0]         region_unwritten;
  logic [5:0]         region_used;

  always_comb begin
    region_read = 6'd0;
    region_stored = 6'd0;
    region_unwritten = 2'd0;
    for (int q = 0; q < NUM_VOQ; q++) begin
      region_read = region_read | (read_index[q] & {6{region_select[q]}});
      region_stored = region_stored | (stored[q] & {6{region_select[q]}});
      region_unwritten = region_unwritten | (unwritten[q] & {2{region_select[q]}});
    end
  end

  assign region_used = region_stored + 6'(region_unwritten);

  // region query, answered two cycles after the queue is presented
  always_ff @(posedge clk) begin
    region_select <= one_hot(region_query_queue);
    region_query_free_bundles <= 6'd32 - region_used;
    region_query_index <= region_read + region_used;
  end

  // the open mark falls on the edge that counts the bundle closed, so the queue never looks idle between
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
    end else if (bundle_open_valid) begin
      open_valid <= 1'b1;
    end else if (step_close) begin
      open_valid <= 1'b0;
    end
    if (bundle_open_valid) begin
      open_queue <= bundle_open_queue;
    end
  end

  // returning slots
  logic [3:0]            busy;
  logic [3:0]            flushing;
  logic [3:0]            emptied;
  logic [3:0]            header;
  logic [3:0]            full;
  logic [3:0][6:0]       slot_queue;
  logic [3:0][5:0]       slot_index;
  logic [3:0][5:0]       base_cell;
  logic [3:0][5:0]       start_cell;
  logic [3:0][4:0]       packet_index;
  logic [3:0][61:0]      first_mask;
  logic [3:0][5:0]       cell_count;
  logic [3:0][30:0][13:0] lengths;
  logic [3:0][15:0]      idle_time;
  logic [3:0][13:0]      current_length;
  logic [3:0][13:0]      next_length;
  logic [3:0][5:0]       ready_cells;

  logic [3:0][5:0]       pending_add;
  logic [3:0][5:0]       eligible;
  logic [3:0]            announced;
  logic [3:0][1:0]       announce_count;
  logic [3:0]            kept;
  logic [3:0][4:0]       answer_wait;

  logic       withdraw_sent;
  logic [1:0] withdraw_count;
  logic [1:0] withdraw_slot;
  logic       withdraw_forced;
  logic [5:0] withdraw_removed;
  logic       release_settled;
  logic       release_kept;
  logic       release_free;
  logic       release_restore;

  // Sibling order for release: at most two bundles of a queue are staged, the
  // older one first.
  logic [3:0] older_present;
  logic [3:0] younger_present;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      older_present[s] <= 1'b0;
      younger_present[s] <= 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (t != s && busy[t] && !emptied[t] && !flushing[t] && slot_queue[t] == slot_queue[s]) begin
          if (slot_index[t] == slot_index[s] - 6'd1) begin
            older_present[s] <= 1'b1;
          end
          if (slot_index[t] == slot_index[s] + 6'd1) begin
            younger_present[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Slot query, answered at the next edge. The oldest bundle is found from
  // the live bits, so a slot whose older sibling has just emptied answers at
  // once. A live bit is busy, not flushing and not emptied, kept as a
  // register of its own because the lane starts on it.
  logic [3:0] live;
  logic [3:0] query_match;
  logic [1:0] query_slot;

  always_comb begin
    query_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      logic older;
      older = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (t != s && live[t] && slot_queue[t] == slot_queue[s] && slot_index[t] == slot_index[s] - 6'd1) begin
          older = 1'b1;
        end
      end
      query_match[s] = live[s] && header[s] && !older && slot_queue[s] == slot_query_queue;
      if (query_match[s]) begin
        query_slot = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_query_staged <= 1'b0;
    end else begin
      slot_query_staged <= slot_query_valid && query_match != 4'd0;
    end
    slot_query_slot <= query_slot;
    slot_query_start_cell <= start_cell[query_slot];
    slot_query_length <= current_length[query_slot];
    slot_query_next_length <= next_length[query_slot];
    slot_query_count <= cell_count[query_slot];
  end

  assign slot_state_live = live;
  assign slot_state_ready_cells = ready_cells;

  // A returning beat is taken in the first cycle of the clk_quarter period
  // and written, and counted, in the phase 3 cycle at its end.
  logic        beat_valid;
  logic        beat_last;
  logic        beat_event;
  logic        header_event;
  logic [1:0]  beat_slot;
  logic [4:0]  beat_number;
  logic [5:0]  even_cell;
  logic [5:0]  odd_cell;
  logic [1:0]  beat_add;
  logic        quarter_first;

  // divider phase
  always_ff @(posedge clk) begin
    quarter_first <= quarter_tick;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (quarter_first) begin
      beat_valid <= ret_beat_valid;
    end
    if (quarter_first) begin
      beat_slot <= ret_beat_slot;
      beat_number <= ret_beat_beat;
      beat_last <= ret_beat_last;
    end
  end

  // per-slot hits are registered from the held beat, ready well before phase 3
  logic [3:0] header_hit;
  logic [3:0] data_hit;
  logic [1:0] beat_add_held;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      header_hit[s] <= beat_valid && beat_number == 5'd0 && beat_slot == 2'(s);
      data_hit[s] <= beat_valid && beat_number != 5'd0 && beat_slot == 2'(s);
    end
    beat_add_held <= beat_add;
  end

  assign beat_event = quarter_tick && beat_valid;
  assign header_event = beat_event && beat_number == 5'd0;
  assign even_cell = {beat_number - 5'd1, 1'b0};
  assign odd_cell = {beat_number - 5'd1, 1'b1};

  always_comb begin
    beat_add = 2'd0;
    if (beat_valid && beat_number != 5'd0) begin
      if (first_mask[beat_slot][even_cell] && even_cell >= base_cell[beat_slot] && even_cell < cell_count[beat_slot]) begin
        beat_add = beat_add + 2'd1;
      end
      if (first_mask[beat_slot][odd_cell] && odd_cell >= base_cell[beat_slot] && odd_cell < cell_count[beat_slot]) begin
        beat_add = beat_add + 2'd1;
      end
    end
  end

  // Packets before the first unsent cell of a refetched bundle are counted
  // from the registered mask in two stages. The next length is loaded in the
  // third and moved to the current length in the fourth, and the slot answers
  // queries from then on, with the first data beat. The mask and the start
  // cell are registered from the header beat itself, so the count selects no
  // slot.
  logic             count_valid;
  logic [1:0]       count_slot;
  logic [61:0]      count_mask;
  logic [5:0]       count_base;
  logic [7:0][3:0]  count_groups;
  logic             index_valid;
  logic [1:0]       index_slot;
  logic             length_valid;
  logic [1:0]       length_slot;
  logic             mark_valid;
  logic [1:0]       mark_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
      index_valid <= 1'b0;
      length_valid <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      count_valid <= header_event;
      index_valid <= count_valid;
      length_valid <= index_valid;
      mark_valid <= length_valid;
    end
    count_slot <= beat_slot;
    count_mask <= ret_beat_data[61:0];
    count_base <= base_cell[beat_slot];
    index_slot <= count_slot;
    length_slot <= index_slot;
    mark_slot <= length_slot;
    for (int g = 0; g < 8; g++) begin
      logic [7:0] below;
      for (int k = 0; k < 8; k++) begin
        below[k] = g * 8 + k < 62 && count_mask[(g * 8 + k) % 62] && 6'(g * 8 + k) < count_base;
      end
      count_groups[g] <= popcount_8(below);
    end
  end

  // The spare slot is kept only once a packet has been seen to run past the
  // end of its bundle, until every DRAM tier is empty again. Traffic whose
  // packets never span bundles can then stage four queues at a time.
  logic crossing;

  always_ff @(posedge clk) begin
    if (reset) begin
      crossing <= 1'b0;
    end else if (slot_continue_valid) begin
      crossing <= 1'b1;
    end else if (dram_idle_mask == '1) begin
      crossing <= 1'b0;
    end
  end

  // eligibility records, one slot per clk_half cycle
  logic [1:0] flush_rotate;
  logic [3:0] flush_want;
  logic [3:0] flush_pick;
  logic       flush_found;
  logic [1:0] flush_slot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      flush_want[s] = (flushing[s] && !withdraw_sent) || pending_add[s] != 6'd0;
    end
  end

  // The pick is one-hot per slot, so each slot's count update decodes no
  // slot number.
  always_comb begin
    flush_found = 1'b0;
    flush_slot = 2'd0;
    for (int s = 0; s < 4; s++) begin
      logic ahead;
      ahead = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (t != s && 2'(t - flush_rotate) < 2'(s - flush_rotate) && flush_want[t]) begin
          ahead = 1'b1;
        end
      end
      flush_pick[s] = flush_want[s] && !ahead;
      if (flush_pick[s]) begin
        flush_found = 1'b1;
        flush_slot = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dram_eligible_valid <= 1'b0;
      flush_rotate <= 2'd0;
    end else if (half_tick) begin
      dram_eligible_valid <= flush_found;
      flush_rotate <= flush_rotate + 2'd1;
    end
    if (half_tick) begin
      dram_eligible_queue <= slot_queue[flush_slot];
      dram_eligible_add <= flushing[flush_slot] ? 6'd0 : pending_add[flush_slot];
      dram_eligible_remove <= flushing[flush_slot] ? eligible[flush_slot] : 6'd0;
    end
  end

  // fetch choice
  logic       pick_valid;
  logic [6:0] pick_queue;
  logic [6:0] pick_pointer;

  vqm_evict_pick #(.NUM_VOQ(NUM_VOQ)) u_pick (
    .clk        (clk),
    .reset      (reset),
    .request    (need_any ? need : prefetch),
    .pointer    (pick_pointer),
    .pick_valid (pick_valid),
    .pick_queue (pick_queue)
  );

  logic       continue_pending;
  logic [6:0] continue_queue;
  logic [5:0] continue_index;
  logic       rerun_valid;
  logic [6:0] rerun_queue;
  logic       fetch_pending;
  logic [1:0] fetch_pending_slot;
  logic [31:11] fetch_pending_addr;
  logic [4:0] fetch_pending_beats;

  // The lane's held queues are compared with the slot queues a cycle ahead,
  // with both values a held queue can take at the edge, and the lane's loaded
  // bits pick the result. Compared in the release cycle, the held grant's
  // queue came from the lane's register through the compare, the release
  // choice and the ring step decode, which left no room for the timing margin.
  logic [3:0] grant_kept_match;
  logic [3:0] grant_taken_match;
  logic [3:0] packet_kept_match;
  logic [3:0] grant_held;
  logic [3:0] packet_held;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant_held[s] = slot_hold_grant_loaded ? grant_taken_match[s] : grant_kept_match[s];
      packet_held[s] = slot_hold_packet_loaded ? grant_kept_match[s] : packet_kept_match[s];
    end
  end

  logic [3:0] grant_queued;
  logic [3:0] floor_met;

  logic [3:0] free;
  logic [2:0] free_count;
  logic [1:0] free_slot;
  logic [3:0] candidate;
  logic [3:0] releasable;
  logic [3:0] expired;
  logic       candidate_found;
  logic [1:0] candidate_slot;
  logic       release_clear_found;
  logic [1:0] release_clear_slot;
  logic       release_any_found;
  logic [1:0] release_any_slot;
  logic       release_old_found;
  logic [1:0] release_old_slot;

  always_comb begin
    free_count = 3'd0;
    free_slot = 2'd0;
    candidate_found = 1'b0;
    candidate_slot = 2'd0;
    release_clear_found = 1'b0;
    release_clear_slot = 2'd0;
    release_old_found = 1'b0;
    release_old_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      free[s] = !busy[s];
      free_count = free_count + 3'(free[s]);
      if (free[s]) begin
        free_slot = 2'(s);
      end
      // Slots of the lane's held grant and packet stay, and a slot answered to
      // a grant taken in the query cycle is checked by the lane on slot_state.
      candidate[s] = busy[s] && full[s] && !flushing[s] && !emptied[s] && !younger_present[s]
        && pending_add[s] == 6'd0
        && !(slot_hold_grant_valid && grant_held[s])
        && !(slot_hold_packet_valid && packet_held[s]);
      releasable[s] = candidate[s] && !grant_queued[s] && announced[s] && floor_met[s];
      if (candidate[s]) begin
        candidate_found = 1'b1;
        candidate_slot = 2'(s);
      end
      if (releasable[s]) begin
        release_clear_found = 1'b1;
        release_clear_slot = 2'(s);
      end
      if (releasable[s] && expired[s]) begin
        release_old_found = 1'b1;
        release_old_slot = 2'(s);
      end
    end
  end

  // A grant that waits for its released bundle stops the lane, so the
  // release it needs takes a releasable slot when there is one and any other
  // idle slot otherwise.
  assign release_any_found = candidate_found;
  assign release_any_slot = release_clear_found ? release_clear_slot : candidate_slot;

  // A release first withdraws the bundle's packets from the descriptor and
  // frees the slot only once that count is applied and any grant accepted
  // before it is in the FIFO. The slot is not live meanwhile. A grant of its
  // queue found then keeps the bundle, and its packets are reported again.
  // Releases the lane waits for are made in any case.

  assign release_settled = half_tick && withdraw_sent && withdraw_count == 2'd0;
  assign release_kept = !withdraw_forced && (grant_queued[withdraw_slot]
    || (slot_hold_grant_valid && grant_held[withdraw_slot])
    || (slot_hold_packet_valid && packet_held[withdraw_slot]));
  assign release_free = release_settled && !release_kept;
  assign release_restore = release_settled && release_kept;

  // A fetch is chosen in one cycle and committed in the next, and no other
  // choice is made until it has gone to the port.
  logic       commit_valid;
  logic [6:0] commit_queue;
  logic [1:0] commit_slot;
  logic       do_assign;
  logic [6:0] assign_queue;
  logic [5:0] assign_index;
  logic [5:0] assign_base;
  logic       assign_wanted;
  logic [1:0] assign_slot;
  logic       decide;
  logic       flush_busy;
  logic [5:0] continue_next;
  logic       continue_ready;
  logic       continue_stale;
  logic       wait_need;
  logic       rerun_need;
  logic       pick_need;
  logic       pick_prefetch;
  logic       spare_free;
  logic       last_free;
  logic       do_choose;
  logic [6:0] choose_queue;
  logic       do_release;
  logic [1:0] release_slot;
  logic       release_for_pick;
  logic       release_forced;
  logic       advance_pointer;

  logic [2:0] settle;

  // Lookups by queue number are registered a cycle ahead of the choice. The
  // settle count keeps the choice off until they reflect the last fetch.
  logic       continue_match;
  logic       continue_written;
  logic       wait_lookup;
  logic [6:0] wait_queue;
  logic       rerun_lookup;
  logic       pick_lookup_need;
  logic       pick_lookup_prefetch;
  logic [6:0] pick_chosen;

  // The commit and the continuation have a lookup each, so the continuation
  // compare selects no lookup on commit_valid.
  logic [NUM_VOQ-1:0] continue_select;
  logic [NUM_VOQ-1:0] commit_select;
  logic [5:0]         lookup_read;
  logic [1:0]         lookup_staged;
  logic [5:0]         lookup_cell;
  logic               lookup_wanted;
  logic [5:0]         continue_read;
  logic [5:0]         continue_stored;
  logic [1:0]         continue_staged;

  // commit lookup
  always_comb begin
    lookup_read = 6'd0;
    lookup_staged = 2'd0;
    lookup_cell = 6'd0;
    lookup_wanted = 1'b0;
    for (int q = 0; q < NUM_VOQ; q++) begin
      lookup_read = lookup_read | (read_index[q] & {6{commit_select[q]}});
      lookup_staged = lookup_staged | (staged[q] & {2{commit_select[q]}});
      lookup_cell = lookup_cell | (read_cell[q] & {6{commit_select[q]}});
      lookup_wanted = lookup_wanted | (wanted[q] && commit_select[q]);
    end
  end

  // continuation lookup
  always_comb begin
    continue_read = 6'd0;
    continue_stored = 6'd0;
    continue_staged = 2'd0;
    for (int q = 0; q < NUM_VOQ; q++) begin
      continue_read = continue_read | (read_index[q] & {6{continue_select[q]}});
      continue_stored = continue_stored | (stored[q] & {6{continue_select[q]}});
      continue_staged = continue_staged | (staged[q] & {2{continue_select[q]}});
    end
  end

  assign continue_next = continue_read + 6'(continue_staged);

  always_ff @(posedge clk) begin
    continue_match <= continue_next == continue_index;
    continue_written <= continue_index - continue_read != continue_stored;
    wait_lookup <= slot_wait_valid && need[slot_wait_queue[QUEUE_BITS-1:0]];
    wait_queue <= slot_wait_queue;
    rerun_lookup <= need[rerun_queue[QUEUE_BITS-1:0]];
    pick_lookup_need <= pick_valid && need[pick_queue[QUEUE_BITS-1:0]];
    pick_lookup_prefetch <= pick_valid && !need_any && prefetch[pick_queue[QUEUE_BITS-1:0]];
    pick_chosen <= pick_queue;
  end

  assign flush_busy = flushing != 4'd0;
  assign decide = !fetch_pending && !commit_valid && !do_assign && !slot_done_valid && settle == 3'd0;
  assign continue_ready = continue_pending && continue_match && continue_written;
  assign continue_stale = continue_pending && !continue_match && settle == 3'd0 && !do_assign;
  assign wait_need = slot_wait_valid && wait_lookup;
  assign rerun_need = rerun_valid && rerun_lookup;
  assign pick_need = pick_lookup_need;
  assign pick_prefetch = pick_lookup_prefetch;
  // One slot is kept free for the next bundle of a leaving packet. The last
  // slot goes only to a queue with nothing staged, never to a prefetch,
  // because the need vector lags a slot that has just emptied.
  assign spare_free = free_count >= 3'd2;
  assign last_free = free_count == 3'd1 && !crossing;

  always_comb begin
    do_choose = 1'b0;
    choose_queue = continue_queue;
    do_release = 1'b0;
    release_slot = release_old_slot;
    release_for_pick = 1'b0;
    release_forced = 1'b0;
    advance_pointer = 1'b0;
    if (decide) begin
      if (continue_ready) begin
        if (free_count != 3'd0) begin
          do_choose = 1'b1;
        end else if (!flush_busy && release_clear_found) begin
          // Without a spare the continuation takes a slot whose queue has no
          // grant waiting. With none, it gets its own slot when that empties.
          do_release = 1'b1;
          release_slot = release_clear_slot;
        end
      end else if (wait_need) begin
        choose_queue = wait_queue;
        if (free_count != 3'd0) begin
          do_choose = 1'b1;
        end else if (!flush_busy && release_any_found) begin
          // the lane holds a grant for this queue, so any idle slot gives way
          do_release = 1'b1;
          release_slot = release_any_slot;
          release_forced = 1'b1;
        end
      end else if (rerun_need) begin
        choose_queue = rerun_queue;
        do_choose = spare_free || last_free;
      end else if (pick_need || pick_prefetch) begin
        choose_queue = pick_chosen;
        if (spare_free || (pick_need && last_free)) begin
          do_choose = 1'b1;
          advance_pointer = 1'b1;
        end else if (pick_need && !flush_busy && release_old_found && (free_count != 3'd0 || !crossing)) begin
          // a release that would only refill the spare slot frees nothing for the pick
          do_release = 1'b1;
          release_for_pick = 1'b1;
          advance_pointer = 1'b1;
        end
      end
    end
  end

  // commit of the next bundle, from the first unsent cell when it is the oldest
  always_ff @(posedge clk) begin
    if (reset) begin
      do_assign <= 1'b0;
    end else begin
      do_assign <= commit_valid;
    end
    assign_queue <= commit_queue;
    assign_slot <= commit_slot;
    assign_index <= lookup_read + 6'(lookup_staged);
    assign_base <= lookup_staged == 2'd0 ? lookup_cell : 6'd0;
    assign_wanted <= lookup_wanted;
  end

  // hold compares, from the slot queues as they will be after this edge
  logic [3:0][6:0] slot_queue_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_queue_next[s] = do_assign && assign_slot == 2'(s) ? assign_queue : slot_queue[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      grant_kept_match[s] <= slot_queue_next[s] == slot_hold_grant_queue;
      grant_taken_match[s] <= slot_queue_next[s] == slot_hold_take_queue;
      packet_kept_match[s] <= slot_queue_next[s] == slot_hold_packet_queue;
    end
  end

  // DRAM grants of each slot's queue in the grant FIFO or in its check,
  // registered from the slot queues as the next edge leaves them
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic found;
      found = dram_check_valid && dram_check_queue == slot_queue_next[s];
      for (int k = 0; k < 8; k++) begin
        if (dram_fifo_used[k] && dram_fifo_queue[k] == slot_queue_next[s]) begin
          found = 1'b1;
        end
      end
      grant_queued[s] <= found;
    end
  end

  // short bundle cell counts
  logic [SHORT_ENTRIES-1:0]      short_valid;
  logic [SHORT_ENTRIES-1:0][6:0] short_queue;
  logic [SHORT_ENTRIES-1:0][5:0] short_index;
  logic [SHORT_ENTRIES-1:0][5:0] short_cells;
  logic [SHORT_ENTRIES-1:0]      short_match;
  logic                          short_found;
  logic [5:0]                    short_match_cells;
  logic [ENTRY_BITS-1:0]         short_match_entry;
  logic [ENTRY_BITS-1:0]         short_free;
  logic                          short_room;

  // A bundle has at most one entry, so the match is one-hot and the count
  // and entry number are or-ed from it.
  always_comb begin
    short_match_cells = 6'd0;
    short_match_entry = '0;
    short_room = 1'b0;
    short_free = '0;
    for (int e = SHORT_ENTRIES - 1; e >= 0; e--) begin
      short_match[e] = short_valid[e] && short_queue[e] == assign_queue && short_index[e] == assign_index;
      short_match_cells = short_match_cells | (short_cells[e] & {6{short_match[e]}});
      short_match_entry = short_match_entry | (ENTRY_BITS'(e) & {ENTRY_BITS{short_match[e]}});
      if (!short_valid[e]) begin
        short_room = 1'b1;
        short_free = ENTRY_BITS'(e);
      end
    end
  end

  assign short_found = short_match != '0;

  // A short bundle that found the table full is read as a whole bundle, and
  // its header still gives the cell count.
  logic [4:0] assign_beats;

  assign assign_beats = short_found ? 5'((short_match_cells + 6'd1) >> 1) : 5'd31;

  // emptied slots
  logic       done_empty;
  logic [6:0] done_queue;
  logic       short_insert;

  assign short_insert = step_close && step_close_cells != 6'd62 && short_room;
  assign done_empty = slot_done_valid && slot_done_next_cell == cell_count[slot_done_slot];
  assign done_queue = slot_queue[slot_done_slot];

  // each slot keeps the entry its bundle was found in, which is freed when the slot empties
  logic [3:0]                 slot_short;
  logic [3:0][ENTRY_BITS-1:0] slot_short_entry;
  logic                       empty_short;
  logic [ENTRY_BITS-1:0]      empty_short_entry;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset) begin
        slot_short[s] <= 1'b0;
      end else if (do_assign && assign_slot == 2'(s)) begin
        slot_short[s] <= short_found;
      end
      if (do_assign && assign_slot == 2'(s)) begin
        slot_short_entry[s] <= short_match_entry;
      end
    end
    if (reset) begin
      empty_short <= 1'b0;
    end else begin
      empty_short <= done_empty && slot_short[slot_done_slot];
    end
    empty_short_entry <= slot_short_entry[slot_done_slot];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SHORT_ENTRIES; e++) begin
      if (reset) begin
        short_valid[e] <= 1'b0;
      end else if (short_insert && short_free == ENTRY_BITS'(e)) begin
        short_valid[e] <= 1'b1;
      end else if (empty_short && empty_short_entry == ENTRY_BITS'(e)) begin
        short_valid[e] <= 1'b0;
      end
      if (short_insert && short_free == ENTRY_BITS'(e)) begin
        short_queue[e] <= step_close_queue;
        short_index[e] <= step_close_index;
        short_cells[e] <= step_close_cells;
      end
    end
  end

  // decision state
  always_ff @(posedge clk) begin
    if (reset) begin
      continue_pending <= 1'b0;
      rerun_valid <= 1'b0;
      commit_valid <= 1'b0;
      settle <= 3'd0;
      fetch_pending <= 1'b0;
      pick_pointer <= 7'd0;
    end else begin
      if (slot_continue_valid) begin
        continue_pending <= 1'b1;
      end else if ((do_choose && continue_ready) || continue_stale) begin
        continue_pending <= 1'b0;
      end
      if (do_release && release_for_pick) begin
        rerun_valid <= 1'b1;
      end else if (release_restore || (decide && !continue_ready && !wait_need && (do_choose || !rerun_need))) begin
        rerun_valid <= 1'b0;
      end
      commit_valid <= do_choose;
      if (do_assign || do_release || release_settled || slot_continue_valid) begin
        settle <= 3'd5;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (do_assign) begin
        fetch_pending <= 1'b1;
      end else if (quarter_tick) begin
        fetch_pending <= 1'b0;
      end
      if (advance_pointer) begin
        pick_pointer <= pick_chosen == 7'(NUM_VOQ - 1) ? 7'd0 : pick_chosen + 7'd1;
      end
    end
    if (slot_continue_valid) begin
      continue_queue <= slot_queue[slot_continue_slot];
      continue_select <= one_hot(slot_queue[slot_continue_slot]);
      continue_index <= slot_index[slot_continue_slot] + 6'd1;
    end
    if (do_release && release_for_pick) begin
      rerun_queue <= pick_chosen;
    end
    if (do_choose) begin
      commit_queue <= choose_queue;
      commit_select <= one_hot(choose_queue);
      commit_slot <= free_slot;
    end
    if (do_assign) begin
      fetch_pending_slot <= assign_slot;
      fetch_pending_addr <= {dram_base, assign_queue, assign_index[4:0]};
      fetch_pending_beats <= assign_beats;
    end
  end

  // The withdrawn count reaches the grant check at the second clk_half edge
  // after the record, so a grant accepted before it is in the FIFO by then,
  // and the registered compare shows it in the last cycle of the third.
  always_ff @(posedge clk) begin
    if (reset) begin
      withdraw_sent <= 1'b0;
      withdraw_count <= 2'd0;
    end else if (half_tick && flush_found && flushing[flush_slot]) begin
      withdraw_sent <= 1'b1;
      withdraw_count <= 2'd2;
    end else if (release_settled) begin
      withdraw_sent <= 1'b0;
    end else if (half_tick && withdraw_count != 2'd0) begin
      withdraw_count <= withdraw_count - 2'd1;
    end
    if (half_tick && flush_found && flushing[flush_slot]) begin
      withdraw_removed <= eligible[flush_slot];
    end
    if (do_release) begin
      withdraw_slot <= release_slot;
      withdraw_forced <= release_forced;
    end
  end

  // fetch command to the port, held for one clk_quarter cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else if (quarter_tick) begin
      fetch_valid <= fetch_pending;
    end
    if (quarter_tick) begin
      fetch_slot <= fetch_pending_slot;
      fetch_addr <= fetch_pending_addr;
      fetch_beats <= fetch_pending_beats;
    end
  end

  // ring steps
  always_ff @(posedge clk) begin
    if (reset) begin
      step_close <= 1'b0;
      step_empty <= 1'b0;
      step_close_group <= 8'd0;
      step_written_group <= 8'd0;
      step_assign_group <= 8'd0;
      step_release_group <= 8'd0;
      step_empty_group <= 8'd0;
    end else begin
      step_close <= bundle_close_valid;
      step_empty <= done_empty;
      step_close_group <= group_of(bundle_close_valid, bundle_close_queue[6:4]);
      step_written_group <= group_of(bundle_written_valid, bundle_written_queue[6:4]);
      step_assign_group <= group_of(do_assign, assign_queue[6:4]);
      step_release_group <= group_of(release_free, slot_queue[withdraw_slot][6:4]);
      step_empty_group <= group_of(done_empty, done_queue[6:4]);
    end
    step_close_member <= member_of(bundle_close_queue[3:0]);
    step_written_member <= member_of(bundle_written_queue[3:0]);
    step_assign_member <= member_of(assign_queue[3:0]);
    step_release_member <= member_of(slot_queue[withdraw_slot][3:0]);
    step_empty_member <= member_of(done_queue[3:0]);
    step_close_queue <= bundle_close_queue;
    step_close_index <= bundle_close_index;
    step_close_cells <= bundle_close_cells;
    step_release_oldest <= !older_present[withdraw_slot];
    step_release_start <= start_cell[withdraw_slot];
    step_empty_queue <= done_queue;
  end

  // The ring takes a registered copy of reset, since no ring step can be
  // registered in the first cycle after reset.
  logic ring_reset;

  always_ff @(posedge clk) begin
    ring_reset <= reset;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_VOQ; q++) begin
      logic close_here;
      logic written_here;
      logic assign_here;
      logic release_here;
      logic empty_here;
      logic refused_here;
      close_here = step_close_group[q / 16] && step_close_member[q % 16];
      written_here = step_written_group[q / 16] && step_written_member[q % 16];
      assign_here = step_assign_group[q / 16] && step_assign_member[q % 16];
      release_here = step_release_group[q / 16] && step_release_member[q % 16];
      empty_here = step_empty_group[q / 16] && step_empty_member[q % 16];
      refused_here = refusal_valid && refusal_dram && refusal_queue == 7'(q);
      if (ring_reset) begin
        read_index[q] <= 6'd0;
        stored[q] <= 6'd0;
        unwritten[q] <= 2'd0;
        staged[q] <= 2'd0;
        read_cell[q] <= 6'd0;
        wanted[q] <= 1'b0;
      end else begin
        unwritten[q] <= unwritten[q] + 2'(close_here) - 2'(written_here);
        stored[q] <= stored[q] + 6'(written_here) - 6'(empty_here);
        staged[q] <= staged[q] + 2'(assign_here) - 2'(release_here) - 2'(empty_here);
        if (empty_here) begin
          read_index[q] <= read_index[q] + 6'd1;
          read_cell[q] <= 6'd0;
        end else if (release_here && step_release_oldest) begin
          read_cell[q] <= step_release_start;
        end
        if (refused_here) begin
          wanted[q] <= 1'b1;
        end else if (assign_here) begin
          wanted[q] <= 1'b0;
        end
      end
    end
  end

  // slot updates
  logic [3:0] lane_touch;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lane_touch[s] = slot_cell_read_valid && busy[s] && slot_queue[s] == slot_queue[slot_cell_read_slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic assigned;
      logic released;
      logic freed;
      logic restored;
      logic flushed;
      logic done_here;
      logic beat_here;
      logic marked;
      logic packet_step;
      logic restart;
      logic [5:0] count_held;
      logic [5:0] count_added;
      assigned = do_assign && assign_slot == 2'(s);
      released = do_release && release_slot == 2'(s);
      freed = release_free && withdraw_slot == 2'(s);
      restored = release_restore && withdraw_slot == 2'(s);
      flushed = half_tick && flush_pick[s];
      done_here = slot_done_valid && slot_done_slot == 2'(s);
      beat_here = quarter_tick && (header_hit[s] || data_hit[s]);
      marked = mark_valid && mark_slot == 2'(s);
      packet_step = (length_valid && length_slot == 2'(s)) || marked || (done_here && slot_done_started);
      restart = assigned || lane_touch[s] || !full[s] || !announced[s];
      count_held = eligible[s] - (done_here ? 6'(slot_done_started) : 6'd0);
      count_added = eligible[s] + pending_add[s] - (done_here ? 6'(slot_done_started) : 6'd0);

      if (reset) begin
        live[s] <= 1'b0;
      end else if (assigned) begin
        live[s] <= 1'b1;
      end else if (released || (done_empty && done_here)) begin
        live[s] <= 1'b0;
      end else if (restored) begin
        live[s] <= 1'b1;
      end

      if (reset) begin
        busy[s] <= 1'b0;
        flushing[s] <= 1'b0;
        emptied[s] <= 1'b0;
        header[s] <= 1'b0;
        full[s] <= 1'b0;
        pending_add[s] <= 6'd0;
        eligible[s] <= 6'd0;
      end else if (assigned) begin
        busy[s] <= 1'b1;
        flushing[s] <= 1'b0;
        emptied[s] <= 1'b0;
        header[s] <= 1'b0;
        full[s] <= 1'b0;
        pending_add[s] <= 6'd0;
        eligible[s] <= 6'd0;
      end else begin
        // An emptied slot stays busy until its read has fully returned and its
        // packets have been announced. A grant accepted before a release can
        // start a packet of the refetched bundle ahead of that announcement.
        if (freed || (emptied[s] && full[s] && pending_add[s] == 6'd0)) begin
          busy[s] <= 1'b0;
        end
        if (released) begin
          flushing[s] <= 1'b1;
        end else if (freed || restored) begin
          flushing[s] <= 1'b0;
        end
        if (done_empty && done_here) begin
          emptied[s] <= 1'b1;
        end
        if (marked) begin
          header[s] <= 1'b1;
        end
        if (beat_here && beat_last) begin
          full[s] <= 1'b1;
        end
        if (released) begin
          pending_add[s] <= 6'd0;
        end else if (restored) begin
          pending_add[s] <= withdraw_removed;
        end else begin
          pending_add[s] <= (flushed ? 6'd0 : pending_add[s]) + (beat_here ? 6'(beat_add_held) : 6'd0);
        end
        // both counts are formed before the flush pick selects one
        if (flushed && flushing[s]) begin
          eligible[s] <= 6'd0;
        end else if (flushed) begin
          eligible[s] <= count_added;
        end else begin
          eligible[s] <= count_held;
        end
      end

      if (assigned) begin
        slot_queue[s] <= assign_queue;
        slot_index[s] <= assign_index;
        base_cell[s] <= assign_base;
        start_cell[s] <= assign_base;
      end else if (done_here) begin
        start_cell[s] <= slot_done_next_cell;
      end

      // Lengths of the packet at the first unsent cell and of the one after it.
      // The packet index starts two below the first unsent packet, so the two
      // header steps and a departure step it the same way.
      if (marked || (done_here && slot_done_started)) begin
        current_length[s] <= next_length[s];
      end
      if (packet_step) begin
        next_length[s] <= lengths[s][packet_index[s] + 5'd2];
      end
      if (assigned) begin
        ready_cells[s] <= 6'd0;
      end else if (quarter_tick && data_hit[s]) begin
        ready_cells[s] <= {beat_number, 1'b0} < cell_count[s] ? {beat_number, 1'b0} : cell_count[s];
      end

      if (quarter_tick && header_hit[s]) begin
        first_mask[s] <= ret_beat_data[61:0];
        cell_count[s] <= ret_beat_data[69:64];
        for (int i = 0; i < 31; i++) begin
          lengths[s][i] <= ret_beat_data[70 + 14 * i +: 14];
        end
      end
      if (index_valid && index_slot == 2'(s)) begin
        packet_index[s] <= 5'(count_groups[0] + count_groups[1] + count_groups[2] + count_groups[3]
                              + count_groups[4] + count_groups[5] + count_groups[6] + count_groups[7]) - 5'd2;
      end else if (packet_step) begin
        packet_index[s] <= packet_index[s] + 5'd1;
      end

      // A bundle's packets count as reported once a status record of its
      // queue has been built from the count that includes them. The record
      // of the third clk_half edge after the count left is the first for
      // which that holds.
      if (reset || assigned) begin
        announced[s] <= 1'b1;
        announce_count[s] <= 2'd0;
      end else if (flushed && !flushing[s] && pending_add[s] != 6'd0) begin
        announced[s] <= 1'b0;
        announce_count[s] <= 2'd3;
      end else if (half_tick && !announced[s]) begin
        if (announce_count[s] != 2'd0) begin
          announce_count[s] <= announce_count[s] - 2'd1;
        end else if (record_valid && record_queue == slot_queue[s]) begin
          announced[s] <= 1'b1;
        end
      end

      // A bundle fetched for a queue whose DRAM grant was refused since its
      // last fetch is kept until it has waited 4096 clk_half cycles, whatever
      // RELEASE_TIME is. The refusal shows that the scheduler serves the queue
      // but answered after the last release.
      if (reset) begin
        kept[s] <= 1'b0;
      end else if (assigned) begin
        kept[s] <= assign_wanted;
      end

      // The release time runs once the scheduler has had ANSWER_TIME to
      // grant, from the record that reports the whole bundle or from the
      // lane's last read of its queue. The floor is registered from the old
      // count, so it is cleared in the cycle that restarts the count.
      if (restart) begin
        floor_met[s] <= 1'b0;
        answer_wait[s] <= 5'(ANSWER_TIME);
        idle_time[s] <= 16'd0;
      end else begin
        floor_met[s] <= answer_wait[s] == 5'd0 && (!kept[s] || idle_time[s][15:12] != 4'd0);
        if (half_tick && answer_wait[s] != 5'd0) begin
          answer_wait[s] <= answer_wait[s] - 5'd1;
        end else if (half_tick && idle_time[s] != 16'hFFFF) begin
          idle_time[s] <= idle_time[s] + 16'd1;
        end
      end

      // The expiry compare is registered from the idle time this edge
      // leaves, because RELEASE_TIME comes from a clk_half register and the
      // compare in the release cycle left no room for the timing margin. A
      // write of RELEASE_TIME shows one core cycle later.
      if (restart) begin
        expired[s] <= release_time == 16'd0;
      end else if (half_tick && answer_wait[s] == 5'd0 && idle_time[s] != 16'hFFFF) begin
        expired[s] <= 17'(idle_time[s]) + 17'd1 >= 17'(release_time);
      end else begin
        expired[s] <= idle_time[s] >= release_time;
      end
    end
  end

  // region steps, a write when a bundle opens and a read when one has left
  logic [3:0][6:0] read_steps;
  logic [1:0]      read_steps_head;
  logic [1:0]      read_steps_tail;
  logic [2:0]      read_steps_count;
  logic            read_step_send;

  // Write steps wait in a queue, because a clk_half period that div_sync
  // stretches can hold the opens of both outgoing bundles.
  vqm_record_queue #(.WIDTH(7), .DEPTH(3)) u_write_steps (
    .clk       (clk),
    .reset     (reset),
    .tick      (half_tick),
    .push      (bundle_open_valid),
    .push_data (bundle_open_queue),
    .out_valid (region_step_write),
    .out_data  (region_step_write_queue),
    .backlog   ()
  );

  // Slots can empty in consecutive cycles, so read steps wait in a queue and
  // leave one per record. No read is sent in the record after a write,
  // because the descriptor applies a write first and holds the read of the
  // same record for a cycle.
  assign read_step_send = half_tick && read_steps_count != 3'd0 && !region_step_write;
  assign region_step_valid = region_step_write || region_step_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_steps_head <= 2'd0;
      read_steps_tail <= 2'd0;
      read_steps_count <= 3'd0;
      region_step_read <= 1'b0;
    end else begin
      if (step_empty) begin
        read_steps_tail <= read_steps_tail + 2'd1;
      end
      if (read_step_send) begin
        read_steps_head <= read_steps_head + 2'd1;
      end
      read_steps_count <= read_steps_count + 3'(step_empty) - 3'(read_step_send);
      if (half_tick) begin
        region_step_read <= read_step_send;
      end
    end
    if (step_empty) begin
      read_steps[read_steps_tail] <= step_empty_queue;
    end
    if (half_tick) begin
      region_step_read_queue <= read_steps[read_steps_head];
    end
  end

  // staging macros: west pair holds the low beat half, east pair the high half
  logic [3:0]            macro_ce;
  logic [3:0]            macro_we;
  logic [3:0][5:0]       macro_addr;
  logic [3:0][255:0]     macro_wdata;
  logic [3:0][255:0]     macro_rdata;
  logic [1:0]            read_macro;
  logic [1:0]            read_macro_q;
  logic                  read_valid_q;

  assign read_macro = {slot_cell_read_cell[0], slot_cell_read_slot[1]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic beat_here;
      logic read_here;
      beat_here = quarter_tick && (m % 2 == 0 ? data_hit[0] || data_hit[1] : data_hit[2] || data_hit[3]);
      read_here = slot_cell_read_valid && read_macro == 2'(m);
      macro_ce[m] = beat_here || read_here;
      macro_we[m] = beat_here;
      macro_addr[m] = beat_here ? {beat_slot[0], beat_number} : {slot_cell_read_slot[0], slot_cell_read_cell[5:1] + 5'd1};
      macro_wdata[m] = m < 2 ? ret_beat_data[255:0] : ret_beat_data[511:256];
    end
  end

  for (genvar S = 0; S < 4; S++) begin : g_ret
    logic gated_clk;

    vqm_clock_gate u_ret_gate (
      .clk         (clk),
      .enable      (macro_ce[S]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    vqm_sram_64x256 u_ret_stage (
      .clk   (gated_clk),
      .ce    (macro_ce[S]),
      .we    (macro_we[S]),
      .addr  (macro_addr[S]),
      .wdata (macro_wdata[S]),
      .rdata (macro_rdata[S])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      slot_cell_valid <= 1'b0;
    end else begin
      read_valid_q <= slot_cell_read_valid;
      slot_cell_valid <= read_valid_q;
    end
    read_macro_q <= read_macro;
    if (read_valid_q) begin
      slot_cell_data <= macro_rdata[read_macro_q];
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      cell_read_in_beat_cycle: assert (!(slot_cell_read_valid && quarter_tick));
      cell_read_of_idle_slot: assert (!(slot_cell_read_valid && (!busy[slot_cell_read_slot] || flushing[slot_cell_read_slot])));
      done_of_idle_slot: assert (!(slot_done_valid && (!busy[slot_done_slot] || flushing[slot_done_slot])));
      emptied_with_packets_left: assert (!(done_empty && eligible[slot_done_slot] + pending_add[slot_done_slot]
                                            != 6'(slot_done_started)));
      beat_into_free_slot: assert (!(beat_event && !busy[beat_slot]));
      header_queue_mismatch: assert (!(header_event && ret_beat_data[510:504] != slot_queue[beat_slot]));
      staged_beyond_two: assert (!(do_assign && staged[assign_queue[QUEUE_BITS-1:0]] == 2'd2));
      ring_step_pending: assert (!(do_assign && step_assign_group != 8'd0));
      release_past_grant: assert (!(do_release && release_forced));
      for (int s = 0; s < 4; s++) begin
        grant_hold_stale: assert (!(slot_hold_grant_valid && grant_held[s] != (slot_queue[s] == slot_hold_grant_queue)));
        packet_hold_stale: assert (!(slot_hold_packet_valid && packet_held[s] != (slot_queue[s] == slot_hold_packet_queue)));
      end
      read_step_lost: assert (!(step_empty && read_steps_count == 3'd4 && !read_step_send));
    end
  end

endmodule
