  // events inside the DUT that the change cases aim at
  // Each is counted only on RTL that has the unit's signals, which tb/run.sh
  // finds in rtl/ and passes as a define; elsewhere a case's reach is not judged.
  localparam int E_DROP = 0;
  localparam int E_HOLD_HIT = 1;
  localparam int E_EVICT_DENIED = 2;
  localparam int E_EVICT_BUSY = 3;
  localparam int E_THREE_WAY = 4;
  localparam int E_RETAINED_HOLD = 5;
  localparam int E_LAST_HOLD = 6;
  localparam int E_OWNED_UNLINKED = 7;
  localparam int E_OWNED_CREDIT = 8;
  localparam int E_AHEAD_OPEN = 9;
  localparam int E_CROSS_WAIT = 10;
  localparam int E_CROSS_NO_CREDIT = 11;
  localparam int E_TAKE_REREAD = 12;
  localparam int E_DROP_BEFORE_LAST = 13;
  localparam int E_BANK_WRITE = 14;
  localparam int E_PENDING_NEARLY_FULL = 15;
  localparam int E_FREE_TO_EMPTY_BANK = 16;
  localparam int E_RECORD_STRETCHED = 17;
  localparam int E_GRANT_AT_ELIGIBLE = 18;
  localparam int E_GRANT_AT_WITHDRAWAL = 19;
  localparam int E_CONTINUE_RELEASE = 20;
  localparam int E_RELEASE_AT_FLOOR = 21;
  localparam int E_HELD_AT_WITHDRAWAL = 22;
  localparam int E_RETIRE_AT_STOP = 23;
  localparam int E_RETIRE_AT_FRESH = 24;
  localparam int E_RETIRE_AT_CREDIT = 25;
  localparam int E_EVICT_CLAIM_ONLY = 26;
  localparam int E_FREED_AFTER_KEPT = 27;
  localparam int EVENTS = 28;

  string event_name[EVENTS] = '{
    "lane follow read dropped as stale", "lane read found in the link store's hold",
    "eviction read denied by the lane", "eviction read denied by a queued write",
    "lane, eviction and enqueue on one macro", "lane held an unlinked retained word",
    "lane held an unlinked last cell", "owned queue started from an unlinked retained cell",
    "owned queue waited for a credit", "early read waited on an open word",
    "lane crossing at a last cell", "lane crossing without a credit",
    "take of a re-read last word", "stale word before the last cell, other queue next",
    "enqueue bank write", "pending list at 15 entries while the write stage pushes",
    "free into a bank with no found cell", "admission record across a div_sync stretch",
    "DRAM grant checked with an eligibility update of its queue", "DRAM grant met a withdrawal, bundle kept",
    "release for a continuation with no free slot",
    "release within three clk_half cycles of its earliest time after the lane's last read",
    "DRAM lane holds a grant while its queue's bundle is withdrawn",
    "retire held back by a claim at a chase stop", "retire held back by a claim beside a fresh read",
    "retire held back by a claim while the lane waits for a credit", "eviction read denied by a claim without a read",
    "bundle kept for a grant at one withdrawal and freed at a later one"};
  longint event_count[EVENTS];
  bit link_follow_rtl = 1'b0;
  bit bank_write_rtl = 1'b0;
  bit grant_rows_rtl = 1'b0;
  bit slot_query_rtl = 1'b0;
  longint last_read_cycle[MAX_VOQ];
  int probe_errors = 0;

  // queue and cycle of the latest release, and queue of the latest bundle freed after it was kept once
  int released_queue = -1;
  longint released_cycle = -1;
  int freed_after_kept_queue = -1;

  function automatic void event_reset();
    for (int i = 0; i < EVENTS; i++)
      event_count[i] = 0;
  endfunction

  function automatic void probe_fail(string message);
    probe_errors++;
    if (probe_errors <= 20)
      fail(message);
  endfunction

  function automatic bit event_judged(int kind);
    if (kind inside {E_BANK_WRITE, E_PENDING_NEARLY_FULL, E_FREE_TO_EMPTY_BANK, E_RECORD_STRETCHED})
      return bank_write_rtl;
    if (kind == E_GRANT_AT_ELIGIBLE)
      return grant_rows_rtl;
    if (kind inside {E_GRANT_AT_WITHDRAWAL, E_CONTINUE_RELEASE, E_RELEASE_AT_FLOOR, E_HELD_AT_WITHDRAWAL, E_FREED_AFTER_KEPT})
      return slot_query_rtl;
    return link_follow_rtl;
  endfunction

  // a case that aims at an event fails when the event was not seen
  function automatic void expect_event(int kind, string what);
    if (!event_judged(kind)) begin
      note($sformatf("%s: '%s' not judged, this RTL has no such signal", what, event_name[kind]));
      return;
    end
    note($sformatf("%s: '%s' seen %0d times", what, event_name[kind], event_count[kind]));
    if (event_count[kind] == 0)
      fail($sformatf("%s did not reach its target: '%s' never seen", what, event_name[kind]));
  endfunction

  final
    if (link_follow_rtl && $test$plusargs("events"))
      for (int i = 0; i < EVENTS; i++)
        $display("event '%s' seen %0d times", event_name[i], event_count[i]);

`ifdef VQM_LINK_FOLLOW
  initial link_follow_rtl = 1'b1;

  bit evict_denied_last = 1'b0;
  bit reread_take_due = 1'b0;
  bit reread_take_check = 1'b0;

  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && !dut.u_link_store.reset) begin
      // link store
      if (dut.u_link_store.lane_link_drop)
        event_count[E_DROP]++;
      if (dut.u_link_store.stage_valid[0] && dut.u_link_store.held_hit[0])
        event_count[E_HOLD_HIT]++;
      if (dut.u_link_store.want[1] && (dut.u_link_store.want_macro[1] & dut.u_link_store.lane_claim) != 8'd0)
        event_count[E_EVICT_DENIED]++;
      if (dut.u_link_store.want[1] &&
          (dut.u_link_store.want_macro[1] & dut.u_link_store.lane_claim & ~dut.u_link_store.lane_read &
           ~dut.u_link_store.queue_busy) != 8'd0)
        event_count[E_EVICT_CLAIM_ONLY]++;

      // a queued write held back by a macro that the lane claims and does not read
      if ((dut.u_link_store.lane_claim & ~dut.u_link_store.lane_read & dut.u_link_store.queue_busy) != 8'd0) begin
        if (dut.u_link_store.lane_link_read_valid)
          event_count[E_RETIRE_AT_FRESH]++;
        else if (dut.u_link_store.newest_stop[0])
          event_count[E_RETIRE_AT_STOP]++;
        else if (!dut.u_dequeue.u_onchip.credit_free)
          event_count[E_RETIRE_AT_CREDIT]++;
      end
      if (dut.u_link_store.want[1] && (dut.u_link_store.want_macro[1] & dut.u_link_store.queue_busy) != 8'd0)
        event_count[E_EVICT_BUSY]++;
      for (int m = 0; m < 8; m++)
        if (dut.u_link_store.lane_read[m] && dut.u_link_store.want[1] && dut.u_link_store.want_macro[1][m] &&
            ((dut.u_link_store.a_valid && dut.u_link_store.a_macro == 3'(m)) ||
             (dut.u_link_store.b_valid && dut.u_link_store.b_macro == 3'(m))))
          event_count[E_THREE_WAY]++;

      // an eviction read that the lane or a queued write denied is not reported made
      if (evict_denied_last && dut.evict_link_made)
        probe_fail("evict_link_made is high in the cycle after the eviction engine's read was denied");
      evict_denied_last = dut.u_link_store.want[1] && !dut.u_link_store.made[1];

      // on-chip lane
      if (dut.u_dequeue.u_onchip.hold_now && dut.u_dequeue.u_onchip.word_retained)
        event_count[E_RETAINED_HOLD]++;
      if (dut.u_dequeue.u_onchip.hold_now && dut.u_dequeue.u_onchip.word_cell)
        event_count[E_LAST_HOLD]++;
      if (dut.u_dequeue.u_onchip.idle && dut.u_dequeue.u_onchip.grant_owned &&
          !dut.u_dequeue.u_onchip.hold_valid && !dut.u_dequeue.u_onchip.word_cell &&
          !dut.u_dequeue.u_onchip.word_retained) begin
        if (!dut.u_dequeue.u_onchip.retained_linked)
          event_count[E_OWNED_UNLINKED]++;
        else if (!dut.u_dequeue.u_onchip.credit_free)
          event_count[E_OWNED_CREDIT]++;
      end
      if (dut.u_dequeue.u_onchip.next_last && dut.u_dequeue.u_onchip.grant_headed &&
          !dut.u_dequeue.u_onchip.grant_owned && !dut.u_dequeue.u_onchip.switch_ahead &&
          dut.u_dequeue.u_onchip.lane_link_open)
        event_count[E_AHEAD_OPEN]++;
      if (dut.u_dequeue.u_onchip.word_cell && dut.u_dequeue.u_onchip.cell_last &&
          dut.u_dequeue.u_onchip.grant_owned && dut.u_dequeue.u_onchip.word_linked) begin
        event_count[E_CROSS_WAIT]++;
        if (!dut.u_dequeue.u_onchip.credit_free)
          event_count[E_CROSS_NO_CREDIT]++;
      end
      if (dut.u_link_store.lane_link_drop && dut.u_dequeue.u_onchip.grant_headed &&
          !dut.u_dequeue.u_onchip.grant_owned)
        event_count[E_DROP_BEFORE_LAST]++;

      // eviction engine
      // the take after a second read of a linked last word carries its time
      if (dut.u_evict.take_due && dut.u_evict.is_retained && dut.u_evict.src_linked) begin
        event_count[E_TAKE_REREAD]++;
        reread_take_due = 1'b1;
      end else if (reread_take_check) begin
        if (!dut.evict_take_valid || !dut.evict_take_time_valid)
          probe_fail($sformatf("evict_take for queue %0d after a second read of its linked last word: valid %b, time_valid %b",
                               dut.evict_take_queue, dut.evict_take_valid, dut.evict_take_time_valid));
        reread_take_due = 1'b0;
        reread_take_check = 1'b0;
      end else if (reread_take_due && dut.u_evict.half_tick && dut.u_evict.take_pending) begin
        reread_take_check = 1'b1;
      end
    end
  end
`endif

  // With every bank holding free cells and no bank read, a cell goes to the
  // first bank from the allocation cycle's start_bank that was not written in
  // the previous cycle.
  bit bank_check_on = 1'b0;

`ifdef VQM_BANK_WRITE
  initial bank_write_rtl = 1'b1;

  logic [7:0] write_before = '0;
  logic [2:0] start_before = '0;
  int bank_errors = 0;

  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && bank_check_on && dut.bank_write_valid != 8'd0) begin
      logic [7:0] expected;
      expected = '0;
      for (int k = 0; k < 8 && expected == '0; k++)
        if (!write_before[(int'(start_before) + k) % 8])
          expected[(int'(start_before) + k) % 8] = 1'b1;
      event_count[E_BANK_WRITE]++;
      if (dut.bank_write_valid !== expected) begin
        bank_errors++;
        if (bank_errors <= 10)
          probe_fail($sformatf("bank_write_valid %b, expected %b from start_bank %0d with %b written in the previous cycle",
                               dut.bank_write_valid, expected, start_before, write_before));
      end
    end
    write_before = dut.bank_write_valid;
    start_before = dut.u_enqueue.start_bank;
  end
`endif

  // Admission records against the first cells taken at the ingress, each
  // sampled by exactly one clk_half edge, in order.
  bit record_check_on = 1'b0;
  int record_expected[$];
  int record_admissions = 0;
  int record_completions = 0;
  int record_errors = 0;
  longint half_edge_cycle = 0;

  function automatic void record_check_start();
    record_check_on = 1'b1;
    record_expected.delete();
    record_admissions = 0;
    record_completions = 0;
  endfunction

  // banks that hold a found free cell, where a probe can see them
  function automatic logic [7:0] banks_with_free();
`ifdef VQM_BANK_WRITE
    return dut.u_enqueue.free_list.first_valid;
`else
    return 8'hFF;
`endif
  endfunction

`ifdef VQM_BANK_WRITE
  bit bank_debug = 1'b0;
  initial bank_debug = $test$plusargs("bank_debug");

  // pending list
  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && !dut.u_enqueue.reset) begin
      if (ports_open && bank_phase_offset >= 0 &&
          int'((longint'(dut.u_enqueue.start_bank) + 8 - cycle % 8) % 8) != bank_phase_offset)
        probe_fail($sformatf("start_bank %0d in cycle %0d, %0d cycles after the ports opened, the bench's placement assumes %0d",
                             dut.u_enqueue.start_bank, cycle, cycle - open_cycle, (cycle + bank_phase_offset) % 8));
      if (bank_debug && dut.bank_write_valid != 8'd0)
        note($sformatf("bank: write %b, start_bank %0d, free banks %b", dut.bank_write_valid,
                       dut.u_enqueue.start_bank, dut.u_enqueue.free_list.first_valid));
      if (dut.u_enqueue.pending.count == 5'd15 && dut.u_enqueue.event_push && dut.u_enqueue.cell_valid &&
          dut.u_enqueue.need_push) begin
        event_count[E_PENDING_NEARLY_FULL]++;
        if (dut.u_enqueue.advance)
          probe_fail("a cell for the pending list was taken with 15 entries while the write stage pushed");
      end
      if (dut.u_enqueue.pending.push && dut.u_enqueue.pending.full)
        probe_fail("the pending list was pushed with 16 entries");
      for (int b = 0; b < 8; b++)
        if (!dut.u_enqueue.free_list.first_valid[b] &&
            (dut.u_enqueue.free_list.lane_freed[b] || dut.u_enqueue.free_list.other_bank[b]))
          event_count[E_FREE_TO_EMPTY_BANK]++;
    end
  end

  always @(posedge clk_core)
    if (record_check_on && rst_n === 1'b1 && in_valid === 1'b1 && in_ready === 1'b1 && in_side[7] === 1'b1)
      record_expected.push_back(int'(in_side[6:0]) * 16384 + int'(in_side[27:14]));

  always @(posedge dut.clk_half) begin
    if (record_check_on && rst_n === 1'b1 && dut.enq_record_valid) begin
      if (dut.enq_record_admit) begin
        int seen;
        seen = int'(dut.enq_record_queue) * 16384 + int'(dut.enq_record_length);
        record_admissions++;
        if (cycle - half_edge_cycle > 2)
          event_count[E_RECORD_STRETCHED]++;
        if (record_expected.size() == 0 || record_expected[0] != seen) begin
          record_errors++;
          if (record_errors <= 10)
            probe_fail($sformatf("admission record for queue %0d length %0d, the ingress gives %s",
                                 seen / 16384, seen % 16384,
                                 record_expected.size() == 0 ? "none" :
                                 $sformatf("queue %0d length %0d", record_expected[0] / 16384, record_expected[0] % 16384)));
        end
        if (record_expected.size() > 0)
          void'(record_expected.pop_front());
      end
      if (dut.enq_record_complete)
        record_completions++;
    end
    half_edge_cycle = cycle;
  end
`endif

`ifdef VQM_GRANT_ROWS
  initial grant_rows_rtl = 1'b1;

  // a DRAM grant checked in the clk_half cycle of an eligibility add for its queue
  int grant_meet_queue = -1;

  always @(posedge dut.clk_half) begin
    if (rst_n === 1'b1 && !dut.u_descriptor.reset && dut.u_descriptor.grant_dram_valid &&
        (dut.u_descriptor.eligible_row & dut.u_descriptor.grant_row) != '0 &&
        dut.u_descriptor.eligible_add > dut.u_descriptor.eligible_remove) begin
      event_count[E_GRANT_AT_ELIGIBLE]++;
      grant_meet_queue = int'(dut.u_descriptor.grant_in_queue);
      if (!dut.u_descriptor.grant_accept_accepted && dut.u_descriptor.dram_grantable[dut.u_descriptor.grant_in_queue])
        probe_fail($sformatf("DRAM grant to queue %0d refused in the cycle of its eligibility update", grant_meet_queue));
    end
  end
`endif

`ifdef VQM_SLOT_QUERY
  initial slot_query_rtl = 1'b1;

  int held_wait_queue = -1;
  bit slot_kept[4];
  longint half_ticks = 0;
  longint read_tick[MAX_VOQ];
  bit read_seen[MAX_VOQ];
  bit slot_debug = 1'b0;
  initial slot_debug = $test$plusargs("slot_debug");

  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && !dut.u_dram_read.reset) begin
      // releases against the lane's own queues
      if (dut.u_dram_read.do_release) begin
        int queue;
        longint floor;
        queue = int'(dut.u_dram_read.slot_queue[dut.u_dram_read.release_slot]);
        released_queue = queue;
        released_cycle = cycle;
        floor = 16 + (dut.u_dram_read.release_for_pick ? longint'(dut.u_dram_read.release_time) : 0);
        if (dut.u_dram_read.continue_ready && dut.u_dram_read.free_count == 3'd0)
          event_count[E_CONTINUE_RELEASE]++;
        if (dut.u_dequeue.u_dram.slot_hold_packet_valid &&
            queue == int'(dut.u_dequeue.u_dram.slot_hold_packet_queue))
          probe_fail($sformatf("slot %0d of queue %0d released while the DRAM lane is in a packet of that queue",
                               dut.u_dram_read.release_slot, queue));
        if (dut.u_dequeue.u_dram.slot_hold_grant_valid &&
            queue == int'(dut.u_dequeue.u_dram.slot_hold_grant_queue))
          probe_fail($sformatf("slot %0d of queue %0d released while the DRAM lane holds a grant for that queue",
                               dut.u_dram_read.release_slot, queue));
        if (read_seen[queue]) begin
          if (half_ticks - read_tick[queue] < floor)
            probe_fail($sformatf("slot %0d of queue %0d released %0d clk_half cycles after the lane's last read of the queue, at least %0d expected",
                                 dut.u_dram_read.release_slot, queue, half_ticks - read_tick[queue], floor));
          else if (half_ticks - read_tick[queue] <= floor + 3)
            event_count[E_RELEASE_AT_FLOOR]++;
        end
        if (slot_debug)
          note($sformatf("slot: release of slot %0d, queue %0d, %0d clk_half cycles after its last read, floor %0d",
                         dut.u_dram_read.release_slot, queue, read_seen[queue] ? half_ticks - read_tick[queue] : -1, floor));
      end

      // a withdrawn bundle is freed only with no grant of its queue held or in service
      if (dut.u_dram_read.release_free) begin
        int queue;
        queue = int'(dut.u_dram_read.slot_queue[dut.u_dram_read.withdraw_slot]);
        if ((dut.u_dequeue.u_dram.slot_hold_grant_valid && queue == int'(dut.u_dequeue.u_dram.slot_hold_grant_queue)) ||
            (dut.u_dequeue.u_dram.slot_hold_packet_valid && queue == int'(dut.u_dequeue.u_dram.slot_hold_packet_queue)))
          probe_fail($sformatf("slot %0d of queue %0d freed after its withdrawal while the DRAM lane holds a grant or packet of that queue",
                               dut.u_dram_read.withdraw_slot, queue));
        if (slot_kept[dut.u_dram_read.withdraw_slot]) begin
          event_count[E_FREED_AFTER_KEPT]++;
          freed_after_kept_queue = queue;
        end
        slot_kept[dut.u_dram_read.withdraw_slot] = 1'b0;
      end
      if (dut.u_dram_read.do_assign)
        slot_kept[dut.u_dram_read.assign_slot] = 1'b0;
      if (dut.u_dram_read.release_restore) begin
        slot_kept[dut.u_dram_read.withdraw_slot] = 1'b1;
        event_count[E_GRANT_AT_WITHDRAWAL]++;
        if (slot_debug)
          note($sformatf("slot: withdrawal of slot %0d, queue %0d, kept for a grant", dut.u_dram_read.withdraw_slot,
                         dut.u_dram_read.slot_queue[dut.u_dram_read.withdraw_slot]));
      end

      // A grant that the lane holds while its bundle is withdrawn waits until
      // the bundle is live again. Its queue is not fetched again meanwhile.
      if (dut.u_dram_read.withdraw_sent && dut.u_dequeue.u_dram.grant_valid && !dut.u_dequeue.u_dram.active &&
          dut.u_dram_read.slot_queue[dut.u_dram_read.withdraw_slot] == dut.u_dequeue.u_dram.grant_queue) begin
        if (held_wait_queue < 0)
          event_count[E_HELD_AT_WITHDRAWAL]++;
        held_wait_queue = int'(dut.u_dequeue.u_dram.grant_queue);
      end else if (held_wait_queue >= 0) begin
        if (dut.u_dram_read.do_assign && int'(dut.u_dram_read.assign_queue) == held_wait_queue)
          probe_fail($sformatf("queue %0d fetched again while the DRAM lane held its grant through a withdrawal", held_wait_queue));
        if (dut.u_dequeue.u_dram.active || !dut.u_dequeue.u_dram.grant_valid)
          held_wait_queue = -1;
      end

      // clk_half cycles are counted after the cycle of a read
      if (dut.u_dram_read.half_tick)
        half_ticks++;
      if (dut.u_dram_read.slot_cell_read_valid) begin
        int queue;
        queue = int'(dut.u_dram_read.slot_queue[dut.u_dram_read.slot_cell_read_slot]);
        read_tick[queue] = half_ticks;
        read_seen[queue] = 1'b1;
        last_read_cycle[queue] = cycle;
      end
    end
  end
`endif
