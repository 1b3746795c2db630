  // DRAM lane: packets of one staged bundle, granted together

  // one evicted queue's packets in one bundle, staged before any grant
  task automatic stage_packets(int queue, int lengths[$]);
    hold_onchip[queue] = 1'b1;
    hold_dram[queue] = 1'b1;
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_RELEASE_TIME, 32'hFFFF);
    foreach (lengths[i])
      void'(send_packet(queue, lengths[i], 0, O_DELIVER));
    wait_ingress_done();
    wait_for($sformatf("queue %0d on-chip", queue), 5000, 1, queue, lengths.size());
    reg_write(R_EVICT_PKTS, 1);
    wait_for($sformatf("a DRAM-tier packet of queue %0d", queue), 20000, 5, queue, 0);
    wait_cycles(600);
  endtask

  // packets after the first start at most one idle cycle after the previous one's last cell
  task automatic check_back_to_back(int queue, int count, string what);
    int keys[$];
    foreach (packet_start_at[key])
      if (queue_of(key) == queue && packet_start_at[key] >= mark_cycle)
        keys.push_back(key);
    keys.sort();
    if (keys.size() != count)
      fail($sformatf("%s: %0d packets of queue %0d left, %0d expected", what, keys.size(), queue, count));
    for (int i = 1; i < keys.size(); i++)
      if (packet_start_at[keys[i]] > packet_end_at[keys[i - 1]] + 2)
        fail($sformatf("%s: %s started %0d cycles after %s ended, at most one idle cycle expected",
                       what, key_text(keys[i]), packet_start_at[keys[i]] - packet_end_at[keys[i - 1]],
                       key_text(keys[i - 1])));
  endtask

  task automatic dram_cases();
    int queue = 33;
    int mixed[$] = '{64, 1500, 96, 64};
    int exact[$];
    int continued[$];
    watchdog_cycles = 400000;
    note("case DRAM lane forwarding between packets of lengths 64, 1500, 96 and 64 in one bundle");
    wait_quiet("DRAM forward");
    set_mark();
    stage_packets(queue, mixed);
    hold_dram[queue] = 1'b0;
    wait_for($sformatf("the packets of queue %0d", queue), 20000, 3, queue, mixed.size());
    check_back_to_back(queue, mixed.size(), "DRAM forward");
    clear_holds();
    drain("DRAM forward");

    // a 1500-byte packet from cell 40 runs into the next bundle, where a
    // 64 and a 128-byte packet follow it
    note("case DRAM lane forwarding after a packet continued in its next bundle");
    for (int i = 0; i < 20; i++)
      continued.push_back(64);
    continued.push_back(1500);
    continued.push_back(64);
    continued.push_back(128);
    wait_quiet("forward after a continuation");
    set_mark();
    stage_packets(queue, continued);
    hold_dram[queue] = 1'b0;
    wait_for($sformatf("the packets of queue %0d", queue), 20000, 3, queue, continued.size());
    check_back_to_back(queue, continued.size(), "forward after a continuation");
    clear_holds();
    drain("forward after a continuation");

    // 31 packets of two cells fill the first bundle to its end
    note("case packet ending at its bundle's end, the next in the next bundle");
    for (int i = 0; i < 35; i++)
      exact.push_back(64);
    wait_quiet("bundle end");
    set_mark();
    stage_packets(queue, exact);
    hold_dram[queue] = 1'b0;
    wait_for($sformatf("the packets of queue %0d", queue), 20000, 3, queue, exact.size());
    clear_holds();
    drain("bundle end");
    eviction_defaults();
    grant_at_release();
    release_for_continuation();
    refetch_inside_bundle();
    grant_during_service();
  endtask

  // enqueue: bank order of one jumbo packet into an empty buffer, then a
  // limit drop verdict meeting a take, at both clk_half phases
  task automatic enqueue_cases();
    int queue = 14;
    logic [31:0] value;
    note("case bank order of a 9216-byte packet at line rate into an empty buffer");
    wait_quiet("bank order");
    event_reset();
    reg_write(R_CONTROL, 0);
    hold_onchip[queue] = 1'b1;
    bank_check_on = 1'b1;
    void'(send_packet(queue, 9216, 0, O_DELIVER));
    wait_ingress_done();
    wait_cycles(20);
    bank_check_on = 1'b0;
    expect_event(E_BANK_WRITE, "bank order");
    if (bank_write_rtl && event_count[E_BANK_WRITE] != 288)
      fail($sformatf("bank order: %0d bank writes for a 288-cell packet", event_count[E_BANK_WRITE]));
    hold_onchip[queue] = 1'b0;
    drain("bank order");
    reg_write(R_CONTROL, 1);
    note("case drop verdicts of a queue at its VOQ_LIMIT, packets back to back at both phases");
    wait_quiet("limit verdicts");
    hold_onchip[queue] = 1'b1;
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_VOQ_LIMIT + 16'(4 * queue), 128);
    for (int parity = 0; parity < 2; parity++) begin
      void'(send_packet(queue, 128, 0, O_DELIVER, 0, parity));
      for (int i = 0; i < 12; i++)
        void'(send_packet(queue, 64 + 32 * (i % 4), 0, O_LIMIT, 0, (parity + i) % 2));
      wait_ingress_done();
      wait_cycles(200);
      hold_onchip[queue] = 1'b0;
      drain("limit verdicts");
      reg_read(R_FREE_CELLS, value);
      if (value != free_at_reset())
        fail($sformatf("limit verdicts: FREE_CELLS %0d after the drain, %0d expected", value, free_at_reset()));
      hold_onchip[queue] = 1'b1;
    end
    clear_holds();
    reg_write(R_VOQ_LIMIT + 16'(4 * queue), 32'h1_8000);
    eviction_defaults();
    free_into_empty_bank();
    pending_list_full();
    records_under_div_sync();
  endtask

  // descriptor: admissions after the first completion since reset, tail drop
  // below one packet length, a packet arriving as its queue empties, grants
  // meeting a departure, and refused grants
  task automatic descriptor_cases();
    int queue = 22;
    int limits[3] = '{0, 63, 4000};
    logic [31:0] value;

    // queues 56 to 63 have had no packet since reset
    note("case second packet admitted right after the first completion of a queue since reset");
    for (int gap = 0; gap < 8; gap++) begin
      set_mark();
      void'(send_packet(56 + gap, 64, 0, O_DELIVER));
      void'(send_packet(56 + gap, 64, gap, O_DELIVER));
      wait_for($sformatf("two packets of queue %0d", 56 + gap), 3000, 3, 56 + gap, 2);
    end
    drain("admission after the first completion");

    note("case VOQ_LIMIT of 0, 63 and 4000 against 64 and 9216-byte packets");
    foreach (limits[i]) begin
      reg_write(R_VOQ_LIMIT + 16'(4 * queue), limits[i]);
      void'(send_packet(queue, 64, 0, limits[i] >= 64 ? O_DELIVER : O_LIMIT));
      void'(send_packet(queue, 9216, 0, O_LIMIT));
      drain("limit below a packet");
    end
    reg_write(R_VOQ_LIMIT + 16'(4 * queue), 32'h1_8000);

    // the departure of the only packet meets the step of the next, then the
    // same with the eviction engine's take in place of the departure
    note("case packet arriving as its queue empties, EVICT_PKTS 1");
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_EVICT_PKTS, 1);
    for (int gap = 0; gap < 24; gap++) begin
      reg_write(R_CONTROL, 0);
      hold_onchip[queue] = 1'b1;
      hold_dram[queue] = 1'b1;
      set_mark();
      void'(send_packet(queue, 64, 0, O_DELIVER));
      wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 1);
      grant_once(queue, 0);
      void'(send_packet(queue, 64, gap, O_DELIVER));
      wait_for($sformatf("the first packet of queue %0d", queue), 3000, 3, queue, 1);
      wait_ingress_done();
      wait_cycles(100);
      reg_read(R_VOQ_STATUS + 16'(4 * queue), value);
      if (value[11:1] != 1 || value[0])
        fail($sformatf("queue %0d emptied as a packet arrived %0d cycles after the grant: VOQ_STATUS %h, one on-chip packet expected",
                       queue, gap, value));
      reg_write(R_CONTROL, 1);
      wait_for($sformatf("queue %0d evicted", queue), 3000, 2, queue, 1);
      clear_holds();
      wait_for($sformatf("two packets of queue %0d", queue), 20000, 3, queue, 2);
      drain("queue emptied as a packet arrives");
    end
    for (int gap = 0; gap < 24; gap++) begin
      hold_onchip[queue] = 1'b1;
      hold_dram[queue] = 1'b1;
      set_mark();
      void'(send_packet(queue, 64, 0, O_DELIVER));
      void'(send_packet(queue, 64, 4 + gap, O_DELIVER));
      wait_ingress_done();
      wait_for($sformatf("queue %0d evicted", queue), 3000, 2, queue, 1);
      clear_holds();
      wait_for($sformatf("two packets of queue %0d", queue), 20000, 3, queue, 2);
      drain("queue taken as a packet arrives");
    end
    eviction_defaults();

    // two packets and three grants: the second grant meets the first
    // packet's departure, and the third finds nothing left
    note("case on-chip grant checked in the cycle of a departure of its queue");
    hold_onchip[queue] = 1'b1;
    for (int offset = 0; offset < 28; offset += 2) begin
      int earlier = refused_records;
      longint first_edge;
      set_mark();
      void'(send_packet(queue, 64, 0, O_DELIVER));
      void'(send_packet(queue, 64, 0, O_DELIVER));
      wait_ingress_done();
      wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 2);
      grant_once(queue, 0);
      wait_cycles(3);
      first_edge = last_grant_edge;
      grant_once(queue, 0, 1'b0, first_edge + offset);
      grant_once(queue, 0);
      wait_for($sformatf("two packets of queue %0d", queue), 3000, 3, queue, 2);
      wait_cycles(60);
      if (refused_records != earlier + 1)
        fail($sformatf("three grants for two packets of queue %0d, the second %0d cycles after the first: %0d refused, 1 expected",
                       queue, offset, refused_records - earlier));
    end
    clear_holds();
    drain("grant meeting a departure");

    note("case grant to a queue with no eligible packet");
    wait_quiet("refused grant");
    for (int lane = 0; lane < 2; lane++)
      for (int i = 0; i < 3; i++) begin
        int earlier = refused_records;
        grant_once(queue + i, lane);
        wait_cycles(100);
        if (refused_records != earlier + 1)
          fail($sformatf("refused grant: %0d records with refused set after a grant to empty queue %0d in lane %0d, 1 expected",
                         refused_records - earlier, queue + i, lane));
      end
    drain("refused grant");
    grant_at_eligibility();
  endtask

  // enqueue 4: cells of dropped packets wait at the head of the pending list
  // for a cycle without an eviction free, while the eviction engine frees a
  // cell in most cycles, so the list fills up behind them
  task automatic pending_list_full();
    int evicted = 44;
    int dropped = 45;
    note("case pending list filled by dropped cells behind the eviction engine's frees");
    wait_quiet("pending list full");
    event_reset();
    reg_write(R_CONTROL, 0);
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_EVICT_RATE, 32'h1FF);
    reg_write(R_EVICT_BURST, 32'h3F);
    reg_write(R_VOQ_LIMIT + 16'(4 * dropped), 0);
    hold_onchip[evicted] = 1'b1;
    hold_dram[evicted] = 1'b1;
    for (int i = 0; i < 8; i++)
      void'(send_packet(evicted, 2048, 0, O_DELIVER));
    wait_ingress_done();
    wait_for($sformatf("queue %0d on-chip", evicted), 3000, 1, evicted, 8);

    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_CONTROL, 1);
    for (int i = 0; i < 60; i++)
      void'(send_packet(dropped, 64 + 32 * (i % 3), 0, O_LIMIT));
    for (int t = 0; t < 5000 && !ingress_idle(); t++)
      @(posedge clk_core);
    if (!ingress_idle()) begin
      fail("pending list full: the ingress stalled for 5000 cycles with 60 dropped packets to send");
      finish_run();
    end
    clear_holds();
    drain("pending list full");
    reg_write(R_VOQ_LIMIT + 16'(4 * dropped), 32'h1_8000);
    reg_write(R_EVICT_RATE, 32'h100);
    reg_write(R_EVICT_BURST, 32'h20);
    eviction_defaults();
    expect_event(E_PENDING_NEARLY_FULL, "pending list full");
  endtask

  // enqueue 5: the ingress runs at line rate while div_sync stretches
  // clk_half. The packets are dropped at their limit, so no status record
  // and no DRAM access is due while div_sync is high.
  task automatic records_under_div_sync();
    int count = 160;
    note("case admission records while div_sync stretches clk_half, 64-byte packets at line rate");
    wait_quiet("records under div_sync");
    event_reset();
    for (int q = 48; q < 52; q++)
      reg_write(R_VOQ_LIMIT + 16'(4 * q), 0);
    record_check_start();
    for (int i = 0; i < count; i++)
      void'(send_packet(48 + i % 4, 64, 0, O_LIMIT));
    for (int p = 0; p < 16; p++) begin
      while (phase_now != 2'(p % 4))
        @(posedge clk_core);
      div_sync_request = 1'b1;
      wait_cycles(1 + p / 4);
      div_sync_request = 1'b0;
      wait_cycles(5 + p % 3);
    end
    wait_ingress_done();
    wait_cycles(40);
    record_check_on = 1'b0;
    if (bank_write_rtl) begin
      note($sformatf("records under div_sync: %0d admissions and %0d completions recorded", record_admissions,
                     record_completions));
      if (record_admissions != count || record_completions != count || record_expected.size() != 0)
        fail($sformatf("records under div_sync: %0d admissions and %0d completions for %0d packets, %0d first cells not recorded",
                       record_admissions, record_completions, count, record_expected.size()));
    end
    drain("records under div_sync");
    for (int q = 48; q < 52; q++)
      reg_write(R_VOQ_LIMIT + 16'(4 * q), 32'h1_8000);
    expect_event(E_RECORD_STRETCHED, "records under div_sync");
  endtask

  // enqueue 3: with the buffer nearly full, the few free cells lie in few
  // banks, and the cells that a departure frees land in banks without a
  // found cell while the ingress keeps sending
  task automatic free_into_empty_bank();
    int granted = 3;
    int stream = 4;
    logic [31:0] value;
    note("case frees into banks with no found cell, buffer nearly full");
    wait_quiet("free into an empty bank");
    event_reset();
    reg_write(R_CONTROL, 0);
    for (int room = 2; room <= 6; room += 2) begin
      hold_onchip[granted] = 1'b1;
      void'(send_packet(granted, 640, 0, O_DELIVER));
      pause_mask = 16'hFFFE;
      fill_to(room);
      set_mark();
      hold_onchip[granted] = 1'b0;
      for (int i = 0; i < 40; i++)
        void'(send_packet(stream, 64 + 32 * (i % 3), 0, O_ANY));
      wait_for($sformatf("the packet of queue %0d", granted), 3000, 3, granted, 1);
      wait_ingress_done();
      wait_cycles(100);
      reg_read(R_FREE_CELLS, value);
      if (value > room + 20 + 4)
        fail($sformatf("free into an empty bank: FREE_CELLS %0d with %0d cells left free and 20 freed", value, room));
      pause_mask = '0;
      drain("free into an empty bank");
    end
    reg_write(R_CONTROL, 1);
    expect_event(E_FREE_TO_EMPTY_BANK, "free into an empty bank");
  endtask

  // evicted queues, each with its packets in one bundle, no grant yet
  task automatic evict_queues(int queues[$], int lengths[$]);
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    foreach (queues[k]) begin
      hold_onchip[queues[k]] = 1'b1;
      hold_dram[queues[k]] = 1'b1;
      foreach (lengths[i])
        void'(send_packet(queues[k], lengths[i], 0, O_DELIVER));
    end
    wait_ingress_done();
    foreach (queues[k])
      wait_for($sformatf("queue %0d on-chip", queues[k]), 5000, 1, queues[k], lengths.size());
    reg_write(R_EVICT_PKTS, 1);
    foreach (queues[k])
      wait_for($sformatf("queue %0d evicted", queues[k]), 5000, 2, queues[k], 1);
  endtask

  // Five evicted queues share four returning slots with a short
  // RELEASE_TIME, so fetches for the queue that waits release the bundles of
  // others while the scheduler grants every DRAM-tier packet it sees.
  // RELEASE_TIME 0 can keep every bundle from being granted (release_time_zero).
  task automatic slot_churn(string what, int queues[$], int lengths[$], int rounds);
    for (int round = 0; round < rounds; round++) begin
      wait_quiet(what);
      reg_write(R_RELEASE_TIME, 32'hFFFF);
      evict_queues(queues, lengths);
      wait_cycles(200 + 37 * round);
      reg_write(R_RELEASE_TIME, 4 << (round % 4));
      foreach (queues[k])
        hold_dram[queues[k]] = 1'b0;
      drain(what);
    end
    clear_holds();
    eviction_defaults();
  endtask

  // RELEASE_TIME 0 with five evicted queues on four slots, granted freely
  task automatic release_time_zero();
    int queues[$] = '{33, 34, 35, 36, 37};
    int lengths[$] = '{64, 96, 64, 128, 64, 64};
    note("case five evicted queues on four returning slots with RELEASE_TIME 0");
    for (int round = 0; round < 4; round++) begin
      wait_quiet("RELEASE_TIME 0");
      set_mark();
      reg_write(R_RELEASE_TIME, 32'hFFFF);
      evict_queues(queues, lengths);
      wait_cycles(200 + 37 * round);
      reg_write(R_RELEASE_TIME, 0);
      foreach (queues[k])
        hold_dram[queues[k]] = 1'b0;
      for (int t = 0; t < 8000; t += 8) begin
        int left = 0;
        foreach (queues[k])
          left += delivered_since_mark[queues[k]] < lengths.size();
        if (left == 0)
          break;
        wait_cycles(8);
      end
      foreach (queues[k])
        if (delivered_since_mark[queues[k]] < lengths.size())
          fail($sformatf("RELEASE_TIME 0, round %0d: queue %0d delivered %0d of its %0d packets in 8000 cycles, %0d bundles fetched again",
                         round, queues[k], delivered_since_mark[queues[k]], lengths.size(), refetches_since_mark[queues[k]]));
      reg_write(R_RELEASE_TIME, 32'h400);
      drain("RELEASE_TIME 0");
    end
    clear_holds();
    eviction_defaults();
  endtask

  // DRAM 4 and 7: grants meeting the release of their queue's bundle under
  // churn, then a grant swept over one release
  task automatic grant_at_release();
    int queues[$] = '{33, 34, 35, 36, 37};
    int lengths[$] = '{64, 96, 64, 128, 64, 64};
    note("case DRAM grants meeting the release of their queue's only staged bundle, short RELEASE_TIME");
    event_reset();
    slot_churn("grant at release", queues, lengths, 8);
    grant_at_withdrawal();
    expect_event(E_GRANT_AT_WITHDRAWAL, "grant at release");
    expect_event(E_HELD_AT_WITHDRAWAL, "grant at release");
    expect_event(E_RELEASE_AT_FLOOR, "grant at release");
  endtask

  // A grant can no longer be taken in the cycle its bundle is released, nor
  // held while its bundle is fetched again, because a release first withdraws
  // the bundle and keeps it for a grant that turns up. Queues 33 to 36 each
  // send one of their two packets, then queue 37 waits for a slot, so queue
  // 33's bundle is released 16 + RELEASE_TIME clk_half cycles after the lane's
  // last read of it. A second grant of queue 33 is swept over that release.
  task automatic grant_at_withdrawal();
    int staged[$] = '{33, 34, 35, 36};
    int waiting[$] = '{37};
    int lengths[$] = '{64, 64};
    int release_time = 1024;
    note("case DRAM grant swept over the release of its queue's bundle, RELEASE_TIME 1024");
    for (int offset = -16; offset <= 14; offset += 2) begin
      longint ended;
      wait_quiet("grant at withdrawal");
      set_mark();
      reg_write(R_RELEASE_TIME, release_time);
      evict_queues(staged, lengths);
      foreach (staged[k])
        wait_for($sformatf("a DRAM-tier packet of queue %0d", staged[k]), 20000, 5, staged[k], 0);
      wait_cycles(100);
      foreach (staged[k])
        grant_once(staged[k], 1);
      wait_for("the first packet of queue 33", 3000, 3, 33, 1);
      ended = cycle;
      evict_queues(waiting, lengths);
      if (cycle - ended > 2 * release_time)
        fail($sformatf("grant at withdrawal: queue 37 evicted %0d cycles after queue 33's read, after its release was due",
                       cycle - ended));
      grant_once(33, 1, 1'b0, ended + 2 * (16 + release_time) + offset);
      wait_cycles(200);
      clear_holds();
      drain("grant at withdrawal");
    end
    eviction_defaults();
  endtask

  // A withdrawal met by a grant keeps its bundle, which must then report its
  // packets once. Queue 37 waits for a slot with RELEASE_TIME 64, so the
  // queues churn through the slots until the kept bundle, still staged with
  // one packet, is withdrawn again and freed. The refetched bundle must then
  // report that packet, since a second withdrawal that takes more packets than
  // the slot reported leaves the queue's count below zero.
  // The release of queue 33's bundle comes 11 cycles after the HBM model
  // takes the last beat of queue 37's bundle, and a grant sent 10 to 14
  // cycles after that beat meets the withdrawal (16 misses it). The grant is
  // timed from the pins because sign-off builds the bench without the slot
  // probes, which only add checks here.
  // Each slot keeps its own count and the lowest releasable slot goes first,
  // so the case runs with queue 33 in slot 0 and then in slot 1 (the tag of
  // its read command). For the second round queue 34 is fetched first, after
  // a refused DRAM grant that keeps its bundle in slot 0 for 4096 clk_half
  // cycles.
  localparam int KEPT_GRANT_DELAY = 12;

  task automatic release_after_kept();
    int waiting[$] = '{37};
    int lengths[$] = '{64, 64, 64};
    int kept = 33;
    int delay = KEPT_GRANT_DELAY;
    note("case bundle kept for a grant at its withdrawal, then withdrawn again and freed");
    void'($value$plusargs("kept_grant_delay=%d", delay));
    event_reset();
    for (int round = 0; round < 2; round++) begin
      int staged[$] = '{33, 34, 35, 36};
      int blocker[$] = '{34};
      longint written = -1;
      longint granted = -1;
      longint second = -1;
      string what = $sformatf("release after a kept bundle, slot %0d", round);
      wait_quiet(what);
      set_mark();
      reg_write(R_RELEASE_TIME, 32'hFFFF);

      // queue 34 staged first and held in slot 0
      if (round == 1) begin
        grant_once(blocker[0], 1);
        wait_cycles(100);
        evict_queues(blocker, lengths);
        wait_for("a DRAM-tier packet of queue 34", 20000, 5, blocker[0], 0);
        staged = '{33, 35, 36};
      end
      evict_queues(staged, lengths);
      if (round == 1)
        staged.push_front(blocker[0]);
      foreach (staged[k])
        wait_for($sformatf("a DRAM-tier packet of queue %0d", staged[k]), 20000, 5, staged[k], 0);
      wait_cycles(100);
      foreach (staged[k])
        grant_once(staged[k], 1);
      foreach (staged[k])
        wait_for($sformatf("the first packet of queue %0d", staged[k]), 3000, 3, staged[k], 1);
      if (read_command_tag[kept] != round)
        fail($sformatf("%s: queue %0d was fetched with tag %0d, so the round misses its slot",
                       what, kept, read_command_tag[kept]));

      // first withdrawal, met by a grant
      reg_write(R_RELEASE_TIME, 64);
      released_queue = -1;
      released_cycle = -1;
      freed_after_kept_queue = -1;
      fork
        evict_queues(waiting, lengths);
        begin
          for (int t = 0; t < 20000 && bundles_since_mark[37] == 0; t++)
            @(posedge clk_core);
          if (bundles_since_mark[37] != 0) begin
            written = cycle;
            grant_once(kept, 1, 1'b0, written + delay);
            granted = cycle;
          end
        end
      join
      if (written < 0) begin
        fail($sformatf("%s: the bundle of queue 37 was not written", what));
      end else begin
        if (slot_query_rtl)
          note($sformatf("%s: release of queue %0d %0d cycles after the write of queue 37, grant %0d cycles after it",
                         what, released_queue, released_cycle - written, granted - written));
        if (slot_query_rtl && released_queue != kept)
          fail($sformatf("%s: first release for queue %0d, expected queue %0d", what, released_queue, kept));
        wait_for($sformatf("the second packet of queue %0d", kept), 3000, 3, kept, 2);
        second = cycle;

        // the kept bundle was not fetched again for its second packet
        if (read_command_at[kept] >= granted)
          fail($sformatf("%s: queue %0d was fetched again at cycle %0d, after its grant at %0d",
                         what, kept, read_command_at[kept], granted));

        // second withdrawal of the same bundle, freed and fetched again
        for (int t = 0; t < 20000 && read_command_at[kept] < second; t += 4)
          wait_cycles(4);
        if (read_command_at[kept] < second)
          fail($sformatf("%s: the kept bundle of queue %0d was not fetched again within 20000 cycles", what, kept));
        if (slot_query_rtl && freed_after_kept_queue != kept)
          fail($sformatf("%s: the kept bundle of queue %0d was not freed at a withdrawal", what, kept));

        // the refetch reports the last packet, still held from the scheduler
        for (int t = 0; t < 2000 && record_dram[kept] == 0; t += 4)
          wait_cycles(4);
        if (record_dram[kept] != lengths.size() - 2)
          fail($sformatf("%s: queue %0d reports %0d DRAM-tier packets after its refetch, %0d left",
                         what, kept, record_dram[kept], lengths.size() - 2));
      end
      reg_write(R_RELEASE_TIME, 32'hFFFF);

      // every packet leaves on its own grants, the kept queue's last one after a refetch
      clear_holds();
      foreach (staged[k])
        wait_for($sformatf("the packets of queue %0d", staged[k]), 8000, 3, staged[k], lengths.size());
      wait_for("the packets of queue 37", 8000, 3, 37, lengths.size());
      drain(what);
    end
    expect_event(E_GRANT_AT_WITHDRAWAL, "release after a kept bundle");
    expect_event(E_FREED_AFTER_KEPT, "release after a kept bundle");
    eviction_defaults();
  endtask

  // DRAM 5: packets run into their next bundle while seven queues churn
  // through the slots, which gives releases next to a last slot_done. The
  // continuation that finds no free slot is then arranged on its own.
  task automatic release_for_continuation();
    int queues[$] = '{33, 34, 35, 36, 37, 38, 39};
    int lengths[$] = '{1500, 64, 4096, 96};
    note("case continuations and last slot_done while releases are made, short RELEASE_TIME");
    event_reset();
    slot_churn("release for a continuation", queues, lengths, 10);
    continuation_without_slot();
    expect_event(E_CONTINUE_RELEASE, "release for a continuation");
    expect_event(E_RELEASE_AT_FLOOR, "release for a continuation");
  endtask

  // No spare slot is kept until a packet is seen to run past the end of its
  // bundle. Three queues of short packets and queue 33 with a 4096-byte
  // packet fill the four slots, and none is granted. The grant for queue 33
  // then starts a packet whose next bundle finds no free slot, so the engine
  // must release another queue's bundle although RELEASE_TIME has not
  // passed. In the second round queues 34 to 36 each send one of two packets
  // just before queue 33's, so the release waits 16 clk_half cycles after the
  // lane's read of queue 34.
  task automatic continuation_without_slot();
    int others[$] = '{34, 35, 36};
    int single[$] = '{33};
    int long_packet[$] = '{4096};
    for (int round = 0; round < 2; round++) begin
      int short_packets[$] = '{64};
      int refetched = 0;
      if (round == 1)
        short_packets.push_back(64);
      note($sformatf("case first continuation with the four slots staged and RELEASE_TIME 0xFFFF, %0s",
                     round == 0 ? "no grant before" : "one packet of each other queue just before"));
      wait_quiet("continuation without a slot");
      set_mark();
      reg_write(R_RELEASE_TIME, 32'hFFFF);
      evict_queues(others, short_packets);
      foreach (others[k])
        wait_for($sformatf("a DRAM-tier packet of queue %0d", others[k]), 20000, 5, others[k], 0);
      evict_queues(single, long_packet);
      wait_for("a DRAM-tier packet of queue 33", 20000, 5, 33, 0);
      wait_cycles(200);
      if (round == 1)
        foreach (others[k])
          grant_once(others[k], 1);
      grant_once(33, 1);
      wait_for("the packet of queue 33", 20000, 3, 33, 1);
      clear_holds();
      drain("continuation without a slot");

      // the released bundle is fetched again
      foreach (others[k])
        refetched += refetches_since_mark[others[k]];
      if (refetched != 1)
        fail($sformatf("continuation without a slot, round %0d: %0d bundles of queues 34 to 36 fetched again, 1 expected",
                       round, refetched));
    end
    eviction_defaults();
  endtask

  // DRAM 6: a queue's only staged bundle is released after 0, 1 and 30 of its
  // packets have left, fetched again from its first unsent cell, and the
  // rest of its packets are granted
  task automatic refetch_inside_bundle();
    int queue = 40;
    int others[$] = '{41, 42, 43, 44};
    int sent[3] = '{0, 1, 30};
    int other_lengths[$] = '{64, 64};
    note("case refetch of a bundle after 0, 1 and 30 of its packets left");
    foreach (sent[n]) begin
      int lengths[$];
      int single[$] = '{queue};
      for (int i = 0; i < 31; i++)
        lengths.push_back(sent[n] == 30 || i % 5 != 3 ? 64 : 96);
      if (sent[n] != 30)
        while (lengths.size() > 20)
          void'(lengths.pop_back());
      wait_quiet("refetch inside a bundle");
      set_mark();
      reg_write(R_RELEASE_TIME, 32'hFFFF);
      evict_queues(single, lengths);
      for (int t = 0; t < 20000 && record_dram[queue] < lengths.size(); t++)
        @(posedge clk_core);
      if (record_dram[queue] != lengths.size())
        fail($sformatf("refetch after %0d packets: VOQ_STATUS of queue %0d shows %0d DRAM-tier packets, %0d staged",
                       sent[n], queue, record_dram[queue], lengths.size()));
      for (int i = 0; i < sent[n]; i++)
        grant_once(queue, 1);
      wait_for($sformatf("%0d packets of queue %0d", sent[n], queue), 20000, 3, queue, sent[n]);

      // four more queues need the slots, and with RELEASE_TIME 0 the picks release
      reg_write(R_RELEASE_TIME, 0);
      evict_queues(others, other_lengths);
      for (int t = 0; t < 20000 && refetches_since_mark[queue] == 0; t += 8)
        wait_cycles(8);
      if (refetches_since_mark[queue] == 0)
        fail($sformatf("refetch after %0d packets: queue %0d's bundle was never fetched again", sent[n], queue));
      reg_write(R_RELEASE_TIME, 32'hFFFF);
      clear_holds();
      wait_for($sformatf("the packets of queue %0d", queue), 20000, 3, queue, lengths.size());
      drain("refetch inside a bundle");
    end
    eviction_defaults();
  endtask

  // tier model counterexample: the DRAM lane reads a queue's only staged
  // packet, and a second grant of the queue must find no packet to count
  task automatic grant_during_service();
    int queue = 47;
    int single[$] = '{queue};
    int long_packet[$] = '{1500};
    int delays[3] = '{0, 16, 36};
    note("case second DRAM grant while the lane reads its queue's only staged packet");
    foreach (delays[i]) begin
      logic [31:0] refusals_before;
      logic [31:0] refusals_after;
      int records_before;
      wait_quiet("grant during service");
      set_mark();
      reg_write(R_RELEASE_TIME, 32'hFFFF);
      evict_queues(single, long_packet);
      wait_for($sformatf("a DRAM-tier packet of queue %0d", queue), 20000, 5, queue, 0);
      wait_cycles(200);
      reg_read(R_REFUSALS, refusals_before);
      records_before = refused_of[queue];
      grant_once(queue, 1);
      wait_for($sformatf("the first cell of queue %0d", queue), 3000, 6, queue, 0);
      wait_cycles(delays[i]);
      if (delivered_since_mark[queue] != 0)
        fail($sformatf("grant during service: the packet of queue %0d ended before the second grant", queue));
      grant_once(queue, 1);
      wait_for($sformatf("the packet of queue %0d", queue), 3000, 3, queue, 1);
      wait_cycles(100);
      reg_read(R_REFUSALS, refusals_after);
      if (refusals_after - refusals_before != 1 || refused_of[queue] != records_before + 1)
        fail($sformatf("grant during service, %0d cycles into the packet: REFUSALS rose by %0d and %0d records of queue %0d had refused set, 1 expected",
                       delays[i], refusals_after - refusals_before, refused_of[queue] - records_before, queue));
      clear_holds();
      drain("grant during service");
    end
    eviction_defaults();
  endtask

  // descriptor 4: a DRAM grant checked in the cycle its queue's next bundle
  // adds eligible packets. The first bundle holds one packet and the second
  // two, and the grant is swept over the return of the second.
  task automatic grant_at_eligibility();
    int queue = 46;
    int first[$] = '{64};
    int single[$] = '{queue};
    note("case DRAM grant checked with an eligibility update of its queue");
    event_reset();
    for (int offset = 0; offset < 48; offset += 2) begin
      int earlier;
      int fetches;
      longint due;
      wait_quiet("grant at eligibility");
      set_mark();
      reg_write(R_RELEASE_TIME, 32'hFFFF);
      fetches = 0;
      evict_queues(single, first);
      wait_for($sformatf("a DRAM-tier packet of queue %0d", queue), 20000, 5, queue, 0);

      // Two packets wait on-chip until both are complete and go into the
      // second bundle together, which is prefetched while the first is staged.
      reg_write(R_EVICT_PKTS, 2);
      void'(send_packet(queue, 64, 0, O_DELIVER));
      void'(send_packet(queue, 96, 0, O_DELIVER));
      wait_for($sformatf("two bundles of queue %0d", queue), 5000, 0, queue, 2);
      for (int t = 0; t < 5000 && !(read_command_at[queue] >= mark_cycle &&
                                    read_command_index[queue] == (write_index_next[queue] + 31) % 32); t++)
        @(posedge clk_core);
      if (read_command_at[queue] < mark_cycle || read_command_index[queue] != (write_index_next[queue] + 31) % 32) begin
        fail($sformatf("grant at eligibility: the second bundle of queue %0d was not fetched while the first was staged", queue));
        break;
      end
      due = read_command_at[queue] + 4 * HBM_LATENCY + offset;
      earlier = refused_records;
      grant_once(queue, 1, 1'b0, due);
      wait_cycles(200);
      if (refused_records != earlier)
        fail($sformatf("grant at eligibility, offset %0d: the first DRAM grant to queue %0d was refused", offset, queue));
      if (record_dram[queue] != 2)
        fail($sformatf("grant at eligibility, offset %0d: VOQ_STATUS dram field %0d after one grant for three staged packets, 2 expected",
                       offset, record_dram[queue]));
      grant_once(queue, 1);
      grant_once(queue, 1);
      wait_cycles(100);
      if (refused_records != earlier)
        fail($sformatf("grant at eligibility, offset %0d: %0d of three DRAM grants to queue %0d refused",
                       offset, refused_records - earlier, queue));
      grant_once(queue, 1);
      wait_cycles(100);
      if (refused_records != earlier + 1)
        fail($sformatf("grant at eligibility, offset %0d: a fourth DRAM grant for three packets gave %0d refused records, 1 expected",
                       offset, refused_records - earlier));
      wait_for($sformatf("the packets of queue %0d", queue), 5000, 3, queue, 3);
      clear_holds();
      drain("grant at eligibility");
    end
    eviction_defaults();
    expect_event(E_GRANT_AT_ELIGIBLE, "grant at eligibility");
  endtask

  // The DRAM lane reads four cells of a queue's five-cell packet and waits
  // behind a long on-chip packet, so the bundle's answer time has run out
  // when the fifth cell is read. The bundle still holds the queue's second
  // packet, and a grant of it sent within 16 clk_half cycles of that read
  // must find the bundle staged. The other three slots hold granted bundles
  // while another queue needs a slot: queue 37 waits for one at RELEASE_TIME
  // 0, or queue 34's 4096-byte packet runs past its bundle. The second grant
  // is swept over the window, and the on-chip packet's length moves the last
  // read by one cycle at a time.
  localparam int LAST_READ_WINDOW = 16;

  task automatic grant_after_last_read();
    int queue;
    int long_queue = 40;
    int waiting = 37;
    int pair[$] = '{160, 64};
    int short_packet[$] = '{64};
    int jumbo[$] = '{4096};
    int single[$];
    int fresh[$];
    int jumbo_queue[$] = '{34};
    int waiting_queue[$] = '{waiting};
    int granted[$] = '{34, 35, 36};
    int rounds = 0;
    int refused_rounds = 0;
    int refetched_rounds = 0;
    int nearest = 1000;
    int farthest = -1000;
    watchdog_cycles = 1000000;

    // A refusal makes the queue's next fetch wait 4096 clk_half cycles, so
    // each round at RELEASE_TIME 0 takes a queue of its own. Otherwise a
    // round that failed would keep the next one from reaching the case.
    for (int q = 0; q < 64; q++)
      if (!(q inside {[33:37], long_queue}))
        fresh.push_back(q);
    note("case DRAM grant of a queue's next packet within 16 clk_half cycles of the lane's last read after a stall");
    for (int variant = 0; variant < 2; variant++)
      for (int length_step = 0; length_step < 4; length_step++)
        for (int offset = 0; offset <= 24; offset += variant == 0 ? 2 : 8) begin
          string what;
          int shorts[$];
          longint written;
          longint first_out;
          longint grant_edge;
          logic [31:0] refusals_before;
          logic [31:0] refusals_after;
          int refused_before;
          int since_read = 0;

          queue = variant == 0 ? fresh[rounds % fresh.size()] : 33;
          single = '{queue};
          what = $sformatf("%s, queue %0d, on-chip packet of %0d cells, grant %0d cycles after the first cell",
                           variant == 0 ? "RELEASE_TIME 0 with queue 37 waiting" : "continuation of queue 34",
                           queue, 288 - length_step, offset);
          wait_quiet("grant after the last read");
          set_mark();
          reg_write(R_RELEASE_TIME, 32'hFFFF);

          // In the continuation rounds queue 34's packet goes to DRAM last,
          // so its second bundle finds no free slot to be fetched into ahead
          // of the others.
          for (int q = variant == 0 ? 34 : 35; q <= 36; q++)
            shorts.push_back(q);
          evict_queues(single, pair);
          for (int t = 0; t < 20000 && record_dram[queue] < 2; t++)
            @(posedge clk_core);
          if (record_dram[queue] != 2)
            fail($sformatf("grant after the last read: queue %0d reports %0d DRAM-tier packets, its two packets in one bundle expected",
                           queue, record_dram[queue]));
          evict_queues(shorts, short_packet);
          if (variant == 1)
            evict_queues(jumbo_queue, jumbo);
          foreach (granted[k])
            wait_for($sformatf("a DRAM-tier packet of queue %0d", granted[k]), 20000, 5, granted[k], 0);
          if (variant == 0) begin
            evict_queues(waiting_queue, short_packet);
            wait_for($sformatf("the bundle of queue %0d", waiting), 20000, 0, waiting, 1);
          end
          reg_write(R_EVICT_PKTS, 0);
          hold_onchip[long_queue] = 1'b1;
          void'(send_packet(long_queue, 9216 - 32 * length_step, 0, O_DELIVER));
          wait_ingress_done();
          wait_for($sformatf("queue %0d on-chip", long_queue), 5000, 1, long_queue, 1);
          reg_read(R_REFUSALS, refusals_before);
          refused_before = refused_of[queue];

          // the lane fills its four egress credits while the on-chip packet holds the east port
          grant_once(long_queue, 0);
          wait_for($sformatf("a cell of queue %0d", long_queue), 3000, 6, long_queue, 0);
          grant_once(queue, 1);
          foreach (granted[k])
            grant_once(granted[k], 1);
          if (variant == 0)
            reg_write(R_RELEASE_TIME, 0);
          written = cycle;
          wait_for($sformatf("the first cell of queue %0d", queue), 3000, 6, queue, 0);
          first_out = first_cell_since_mark[queue];
          if (written >= first_out)
            fail($sformatf("grant after the last read, %s: the grants and register write ended at cycle %0d, after the first cell at %0d",
                           what, written, first_out));
          grant_once(queue, 1, 1'b0, first_out + offset);
          wait_cycles(4);
          grant_edge = last_grant_edge;

          // The window is judged against the cycle in which the lane's read
          // of the fifth cell shows, where the RTL lets a probe see it.
          if (slot_query_rtl) begin
            since_read = int'((grant_edge - last_read_cycle[queue]) / 2);
            if (since_read < nearest)
              nearest = since_read;
            if (since_read > farthest)
              farthest = since_read;
            if (since_read >= LAST_READ_WINDOW)
              fail($sformatf("grant after the last read, %s: the grant was registered %0d cycles after the lane's last read of queue %0d, outside the case's window",
                             what, grant_edge - last_read_cycle[queue], queue));
          end
          wait_cycles(400);
          reg_read(R_REFUSALS, refusals_after);
          clear_holds();
          wait_for($sformatf("the packets of queue %0d", queue), 20000, 3, queue, 2);
          foreach (granted[k])
            wait_for($sformatf("the packet of queue %0d", granted[k]), 20000, 3, granted[k], 1);
          if (variant == 0)
            wait_for($sformatf("the packet of queue %0d", waiting), 20000, 3, waiting, 1);
          rounds++;
          if (refusals_after != refusals_before || refused_of[queue] != refused_before) begin
            refused_rounds++;
            fail($sformatf("grant after the last read, %s: REFUSALS rose by %0d and %0d records of queue %0d had refused set, for a grant %0d clk_half cycles after the lane's last read",
                           what, refusals_after - refusals_before, refused_of[queue] - refused_before, queue, since_read));
          end
          if (refetches_since_mark[queue] != 0) begin
            refetched_rounds++;
            fail($sformatf("grant after the last read, %s: the bundle of queue %0d was fetched again %0d times before its second packet left",
                           what, queue, refetches_since_mark[queue]));
          end
          reg_write(R_RELEASE_TIME, 32'hFFFF);
          drain("grant after the last read");
        end
    note($sformatf("grant after the last read: %0d rounds, %0d with a refusal, %0d with the bundle fetched again",
                   rounds, refused_rounds, refetched_rounds));
    if (slot_query_rtl)
      note($sformatf("grant after the last read: grants registered %0d to %0d clk_half cycles after the lane's last read",
                     nearest, farthest));
    eviction_defaults();
  endtask
