  // paused queues of ports 1 to 15 take all but about room cells, so that
  // the cells of the queues on port 0 fall in few banks and their link
  // writes crowd a few macros
  task automatic crowd_buffer(int room);
    pause_mask = 16'hFFFE;
    for (int i = 0, offered = 0; offered < free_at_reset() - room - 300; i++) begin
      int length = 4096 + 512 * (i % 9);
      void'(send_packet(8 + i % (num_voq - 8), length, 0, O_ANY));
      offered += cells_of(length);
    end
    fill_to(room);
  endtask

  task automatic chase_cases();
    watchdog_cycles = 2000000;
    link_hold_one_bank();
    link_replay();
    retire_behind_claim();
    three_on_one_macro();
    early_read_back_pressure();
    replay_before_last();
    reread_take();
    cross_without_credit();
    reset_mid_chase();
    retained_before_link();
    owned_grant_after_idle();
  endtask

  // 1, second part: with free cells in bank 1 alone, a long packet of queue
  // 0 and the retained cells of queues 1 to 6 are all in bank 1. While the
  // lane chases that packet and reads link macro 1 in every cycle, packets
  // of queues 1 to 6 complete in other banks, so their inter-packet links
  // fill macro 1's queue and the last goes to the hold. A grant for that
  // queue after queue 0's packet makes the lane read its retained cell while
  // the link is still held. The buffer must be empty, as after reset.
  task automatic link_hold_one_bank();
    int filler = 0;
    int held = -1;
    logic [31:0] value;
    note("case lane read of a retained cell whose link waits in the link store's hold");
    event_reset();
    reg_write(R_CONTROL, 0);
    pause_mask = 16'hFFFE;
    wait_cycles(8);

    // fill banks 0 and 2 to 7 with packets placed by the bank rotation:
    // 2-cell packets in banks 2 and 3 (queues 8 to 15), 4 and 5 (16 to 23),
    // 6 and 7 (32 to 39), and 3-cell packets in banks 6, 7 and 0 (24 to 31)
    for (int i = 0; i < 256; i++)
      void'(send_packet(8 + i % 8, 64, 0, O_DELIVER, 0, -1, 2));
    for (int i = 0; i < 256; i++)
      void'(send_packet(16 + i % 8, 64, 0, O_DELIVER, 0, -1, 4));
    for (int i = 0; i < free_at_reset() - 7 * 256; i++)
      void'(send_packet(24 + i % 8, 96, 0, O_DELIVER, 0, -1, 6));
    for (int i = 0; i < 256 - (free_at_reset() - 7 * 256); i++)
      void'(send_packet(32 + i % 8, 64, 0, O_DELIVER, 0, -1, 6));
    wait_ingress_done();
    wait_cycles(100);
    reg_read(R_FREE_CELLS, value);
    note($sformatf("hold in the link store: FREE_CELLS %0d after the fill, banks with free cells %b", value,
                   banks_with_free()));

    // queue 0's long packet and one short packet each of queues 1 to 6, in bank 1
    for (int q = 0; q <= 6; q++)
      hold_onchip[q] = 1'b1;
    for (int q = 1; q <= 6; q++)
      void'(send_packet(q, 64, 0, O_DELIVER));
    void'(send_packet(0, 3072, 0, O_DELIVER));
    wait_ingress_done();
    wait_for("queue 0 on-chip", 3000, 1, 0, 1);
    set_mark();
    for (int q = 1; q <= 6; q++)
      hold_onchip[q] = 1'b0;
    for (int q = 1; q <= 6; q++)
      wait_for($sformatf("the first packet of queue %0d", q), 3000, 3, q, 1);
    for (int q = 1; q <= 6; q++)
      hold_onchip[q] = 1'b1;

    // free banks 2 and 3 for the next packets of queues 1 to 6
    pause_mask = 16'hFFFC;
    wait_for("the packets of queue 15", 20000, 3, 15, 32);
    wait_cycles(200);

    // queue 0's packet, and the next packets of queues 1 to 6 as it is read
    set_mark();
    hold_onchip[0] = 1'b0;
    wait_for("a cell of queue 0", 3000, 6, 0, 0);
    for (int q = 1; q <= 6; q++)
      void'(send_packet(q, 64, 0, O_DELIVER));
    wait_cycles(40);
    for (int q = 6; q >= 1 && held < 0; q--)
      if (record_onchip[q] > 0)
        held = q;
    if (held >= 0)
      grant_once(held, 0);
    else
      fail("hold in the link store: no packet of queues 1 to 6 became eligible while queue 0's packet was read");
    wait_cycles(200);
    clear_holds();
    pause_mask = '0;
    drain("hold in the link store");
    reg_write(R_CONTROL, 1);
    expect_event(E_HOLD_HIT, "hold in the link store");
  endtask

  // 1: a follow read from a word whose link write still waits in its macro's
  // queue or in the link store's hold is dropped and made again from the
  // delivered word
  task automatic link_replay();
    note("case follow reads of words whose link write is queued or held, in a crowded buffer");
    wait_quiet("link replay");
    event_reset();
    reg_write(R_CONTROL, 0);
    for (int round = 0; round < 4; round++) begin
      int room = 4 + 6 * round;
      crowd_buffer(room);

      // packets of queues 0 and 1 in turn at line rate, granted as soon as
      // they are eligible, whose cells fall in the few banks with free cells
      for (int i = 0; i < 200; i++)
        void'(send_packet(i % 2, 64 + 32 * ((i / 2) % (room / 2)), 0, O_ANY));
      wait_ingress_done();
      wait_cycles(400);
      pause_mask = '0;
      drain("link replay");
    end
    reg_write(R_CONTROL, 1);
    eviction_defaults();
    expect_event(E_DROP, "link replay");
    expect_event(E_HOLD_HIT, "link replay");
  endtask

  // 1: the replay of the interface's table. After a core reset the retained
  // cell of queue q is cell q in bank 0, and its link macro still holds the
  // word of the cell's last use before the reset. Cells 1 to 6 are freed and
  // then taken by 64-cell packets, so that those words are ones the chase
  // does not stop at. After the reset a long packet of queue 0 fills bank 0,
  // and while the lane reads it the first packets of queues 1 to 6 complete
  // in banks 1 and 2. Their inter-packet links to cells 1 to 6 wait in macro
  // 0's queue and the hold, because the lane claims macro 0 in every cycle.
  // A grant after queue 0's packet reads such a cell with a fresh read, and
  // the follow read made from its old word must be dropped.
  task automatic stale_retained_after_reset();
    int granted = 0;
    logic [31:0] value;
    note("case follow read from a retained cell's word left from before a core reset");
    wait_quiet("stale retained cell");
    event_reset();
    reg_write(R_CONTROL, 0);

    // cells 1 to 6 leave their queues for the free list
    for (int q = 1; q <= 6; q++)
      void'(send_packet(q, 64, 0, O_DELIVER));
    drain("stale retained cell, first packets");

    // 64-cell packets over half the buffer, then the reset
    pause_mask = 16'hFFFF;
    for (int i = 0; i < 16; i++)
      void'(send_packet(8 + i % 8, 2048, 0, O_ANY));
    wait_ingress_done();
    wait_cycles(100);
    core_reset(0.0);
    wait_sweep();
    clear_holds();
    reg_write(R_CONTROL, 0);

    // banks 1 to 7 filled by the rotation: 3-cell packets at bank 5 (queues
    // 24 to 31), 2-cell packets at banks 1 (8 to 15) and 3 (16 to 23)
    pause_mask = 16'hFFFE;
    wait_cycles(8);
    for (int i = 0; i < 256; i++)
      void'(send_packet(24 + i % 8, 96, 0, O_DELIVER, 0, -1, 5));
    for (int i = 0; i < 256; i++)
      void'(send_packet(8 + i % 8, 64, 0, O_DELIVER, 0, -1, 1));
    for (int i = 0; i < 256; i++)
      void'(send_packet(16 + i % 8, 64, 0, O_DELIVER, 0, -1, 3));
    wait_ingress_done();
    wait_cycles(100);
    reg_read(R_FREE_CELLS, value);
    if (value != 192)
      fail($sformatf("stale retained cell: FREE_CELLS %0d after the fill (banks with free cells %b), 192 expected",
                     value, banks_with_free()));

    // queue 0's packet in bank 0, then banks 1 and 2 freed
    hold_onchip[0] = 1'b1;
    void'(send_packet(0, 5120, 0, O_DELIVER));
    wait_ingress_done();
    wait_for("queue 0 on-chip", 3000, 1, 0, 1);
    set_mark();
    pause_mask = 16'hFFFC;
    for (int q = 8; q < 16; q++)
      wait_for($sformatf("the packets of queue %0d", q), 20000, 3, q, 32);
    wait_cycles(200);

    // queue 0's packet, and the first packets of queues 1 to 6 as it is read
    set_mark();
    for (int q = 1; q <= 6; q++)
      hold_onchip[q] = 1'b1;
    hold_onchip[0] = 1'b0;
    wait_for("a cell of queue 0", 3000, 6, 0, 0);
    for (int q = 1; q <= 6; q++)
      void'(send_packet(q, 64, 0, O_DELIVER));
    wait_cycles(40);
    for (int q = 6; q >= 1 && granted < 2; q--)
      if (record_onchip[q] > 0) begin
        grant_once(q, 0);
        granted++;
      end
    if (granted == 0)
      fail("stale retained cell: no packet of queues 1 to 6 became eligible while queue 0's packet was read");
    wait_cycles(200);
    clear_holds();
    pause_mask = '0;
    drain("stale retained cell");
    reg_write(R_CONTROL, 1);
    expect_event(E_DROP, "stale retained cell");
  endtask

  // A core reset empties every queue (the specification, "Resets"), the link
  // store's hold among them. The hold is filled as in the case above: after
  // a reset the retained cell of every queue q is cell q in link macro 0, a
  // long packet of queue 0 in bank 0 keeps the lane's claims on macro 0
  // while it is read, and the inter-packet links of the first packets of
  // sixteen other queues wait in macro 0's write queue and then in the hold,
  // which stops port a for every macro, so in_ready stays low while cells
  // of queue 0 leave. rst_n falls in that state, and the packets not yet
  // taken are withdrawn. After the release the write queues and the hold are
  // empty and no bank is read, so a 64-cell packet offered from the first
  // open cycle meets none of the allocation stage's stall conditions before
  // the pending list, which holds 16 entries, can fill: its first 16 cells
  // are taken in 16 consecutive cycles. A write kept in the hold through the
  // reset stops port a after the release and holds a cell.
  task automatic hold_at_reset();
    int low = 0;
    int waited = 0;
    int taken = 0;
    int stalled = 0;
    int key = -1;
    longint open_at;
    logic [31:0] value;
    int fill_queues[$] = '{1, 2, 3, 4, 5, 6, 7, 32, 33, 34, 35, 36, 37, 38, 39, 40};
    note("case core reset while the link store's hold keeps link writes");
    wait_quiet("hold at reset");
    core_reset(0.0);
    wait_sweep();
    clear_holds();
    reg_write(R_CONTROL, 0);

    // banks 1 to 7 filled as in the case above
    pause_mask = 16'hFFFE;
    wait_cycles(8);
    for (int i = 0; i < 256; i++)
      void'(send_packet(24 + i % 8, 96, 0, O_DELIVER, 0, -1, 5));
    for (int i = 0; i < 256; i++)
      void'(send_packet(8 + i % 8, 64, 0, O_DELIVER, 0, -1, 1));
    for (int i = 0; i < 256; i++)
      void'(send_packet(16 + i % 8, 64, 0, O_DELIVER, 0, -1, 3));
    wait_ingress_done();
    wait_cycles(100);
    reg_read(R_FREE_CELLS, value);
    if (value != 192)
      fail($sformatf("hold at reset: FREE_CELLS %0d after the fill (banks with free cells %b), 192 expected",
                     value, banks_with_free()));

    // queue 0's packet in bank 0, then banks 1 and 2 freed
    hold_onchip[0] = 1'b1;
    void'(send_packet(0, 5120, 0, O_ANY));
    wait_ingress_done();
    wait_for("queue 0 on-chip", 3000, 1, 0, 1);
    set_mark();
    pause_mask = 16'hFFFC;
    for (int q = 8; q < 16; q++)
      wait_for($sformatf("the packets of queue %0d", q), 20000, 3, q, 32);
    wait_cycles(200);

    // first packets of queues whose retained cells sit in macro 0, sent as
    // queue 0's packet is read
    pause_mask = 16'hFFFE;
    set_mark();
    hold_onchip[0] = 1'b0;
    wait_for("a cell of queue 0", 3000, 6, 0, 0);
    foreach (fill_queues[i]) begin
      hold_onchip[fill_queues[i]] = 1'b1;
      void'(send_packet(fill_queues[i], 64, 0, O_ANY));
    end
    while (low < 24 && waited < 400) begin
      @(negedge clk_core);
      waited++;
      low = in_valid === 1'b1 && in_ready === 1'b0 ? low + 1 : 0;
    end
    if (low < 24)
      fail("hold at reset: in_ready did not stay low for 24 cycles while queue 0's packet was read");

    // the reset, with the untaken packets withdrawn and one of 64 cells
    // waiting for the first open cycle
    ingress_queue.delete();
    if (ingress_active && ingress_cell == 0)
      ingress_active = 1'b0;
    ingress_resume = 1'b0;
    fork
      core_reset(0.1, RESET_HOLD_MIN);
      begin
        wait (rst_n === 1'b0);
        wait_cycles(2);
        key = send_packet(41, 2048, 0, O_DELIVER);
      end
    join
    while (!ports_open)
      @(negedge clk_core);
    open_at = cycle;
    while (taken < 16 && cycle - open_at < 100) begin
      if (!ingress_active || ingress_packet.key != key)
        stalled++;
      else if (in_valid === 1'b1 && in_ready === 1'b1)
        taken++;
      else
        stalled++;
      @(negedge clk_core);
    end
    if (taken < 16 || stalled > 0)
      fail($sformatf("hold at reset: %0d of the first 16 cells offered from the first open cycle were taken, with %0d cycles lost",
                     taken, stalled));
    else
      note("hold at reset: the first 16 cells after the release were taken in 16 consecutive cycles");
    ingress_resume = 1'b1;
    clear_holds();
    pause_mask = '0;
    drain("hold at reset");
    reg_write(R_CONTROL, 1);
  endtask

  // a write queued for a macro that the lane claims without reading it
  // stays queued in that cycle. The macro takes the lane's address, so a
  // retire there would write the queue's head word into the cell that the
  // lane's word names. Short packets of two queues in a crowded buffer keep
  // the link writes on few macros, and the egress stalls make the lane wait
  // for credits at arriving words.
  task automatic retire_behind_claim();
    note("case write retire held back by a claim of the lane without a read, in a crowded buffer");
    wait_quiet("retire behind a claim");
    event_reset();
    reg_write(R_CONTROL, 0);
    for (int round = 0; round < 4; round++) begin
      int room = 8 + 8 * round;
      crowd_buffer(room);

      // ready 3 cycles in 4, then 1 in 3
      out_ready_mode = 1 + round % 2;
      for (int i = 0; i < 200; i++)
        void'(send_packet(i % 2, 64 + 32 * ((i / 2 + round) % (room / 2)), 0, O_ANY));
      wait_ingress_done();
      wait_cycles(400);
      out_ready_mode = 0;
      pause_mask = '0;
      drain("retire behind a claim");
    end
    reg_write(R_CONTROL, 1);
    eviction_defaults();
    expect_event(E_RETIRE_AT_STOP, "retire behind a claim");
    expect_event(E_RETIRE_AT_FRESH, "retire behind a claim");
    expect_event(E_RETIRE_AT_CREDIT, "retire behind a claim");
  endtask

  // 2: the lane, the eviction engine and a registered enqueue write on one
  // macro in one cycle; the engine's read is not made and is made later.
  // The sustained workload's traffic keeps all three busy.
  task automatic three_on_one_macro();
    int slow[4] = '{0, 8, 16, 24};
    note("case lane, eviction engine and enqueue on one link macro");
    wait_quiet("three on one macro");
    event_reset();
    reg_write(R_EVICT_PKTS, 8);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    traffic_slow_queues.delete();
    traffic_fast_queues.delete();
    foreach (slow[i]) begin
      traffic_slow_queues.push_back(slow[i]);
      hold_onchip[slow[i]] = 1'b1;
    end
    for (int q = 32; q < 64; q++)
      traffic_fast_queues.push_back(q);
    hold_soft = 1'b1;
    traffic_pattern = 1;
    traffic_backlog = 8;
    traffic_on = 1'b1;
    wait_cycles(6000);
    traffic_on = 1'b0;
    wait_ingress_done();
    hold_soft = 1'b0;
    traffic_pattern = 0;
    traffic_backlog = 6;
    traffic_slow_queues.delete();
    traffic_fast_queues.delete();
    clear_holds();
    drain("three on one macro");
    eviction_defaults();
    expect_event(E_EVICT_DENIED, "three on one macro");
    expect_event(E_EVICT_BUSY, "three on one macro");
    expect_event(E_THREE_WAY, "three on one macro");
  endtask

  // 3: with the egress stopped, the early read of queue B's retained cell
  // waits until A's last cell has been read, and A's cells all leave first
  task automatic early_read_back_pressure();
    int a_queue = 5;
    int b_queue = 6;
    note("case early read of the next queue's retained cell with the egress stopped");
    wait_quiet("early read under back-pressure");
    event_reset();
    hold_onchip[a_queue] = 1'b1;
    hold_onchip[b_queue] = 1'b1;
    for (int lead = 1; lead <= 10; lead++)
      for (int stop = 0; stop < 3; stop++) begin
        set_mark();
        void'(send_packet(a_queue, 32 + 32 * lead, 0, O_DELIVER));
        void'(send_packet(a_queue, 96, 0, O_DELIVER));
        void'(send_packet(b_queue, 96, 0, O_DELIVER));
        wait_ingress_done();
        wait_for($sformatf("queue %0d on-chip", a_queue), 3000, 1, a_queue, 2);
        wait_for($sformatf("queue %0d on-chip", b_queue), 3000, 1, b_queue, 1);
        if (stop == 0)
          out_ready_mode = 4;
        grant_once(a_queue, 0);
        grant_once(a_queue, 0);
        if (stop == 1)
          out_ready_mode = 4;
        grant_once(b_queue, 0);
        if (stop == 2)
          out_ready_mode = 4;
        wait_cycles(120);
        out_ready_mode = 0;
        wait_for($sformatf("the packet of queue %0d", b_queue), 3000, 3, b_queue, 1);
        wait_for($sformatf("the packets of queue %0d", a_queue), 3000, 3, a_queue, 2);
        if (first_cell_since_mark[b_queue] < last_cell_since_mark[a_queue])
          fail($sformatf("queue %0d's first cell left at cycle %0d, before queue %0d's last at cycle %0d",
                         b_queue, first_cell_since_mark[b_queue], a_queue, last_cell_since_mark[a_queue]));
      end
    clear_holds();
    drain("early read under back-pressure");
    expect_event(E_AHEAD_OPEN, "early read under back-pressure");
  endtask

  // 4: a stale word before the last cell while the next grant is for another
  // queue whose head the lane holds
  task automatic replay_before_last();
    note("case replay on the word before a last cell, next grant for another queue");
    wait_quiet("replay before the last cell");
    event_reset();
    reg_write(R_CONTROL, 0);
    for (int round = 0; round < 3; round++) begin
      int room = 6 + 4 * round;
      crowd_buffer(room);

      // short packets of four queues in turn, so that most grants switch queue
      for (int i = 0; i < 300; i++)
        void'(send_packet(i % 4, 64 + 32 * ((i / 4 + round) % (room / 2)), 0, O_ANY));
      wait_ingress_done();
      wait_cycles(400);
      pause_mask = '0;
      drain("replay before the last cell");
    end
    reg_write(R_CONTROL, 1);
    eviction_defaults();
    expect_event(E_DROP_BEFORE_LAST, "replay before the last cell");
  endtask

  // 5: an evicted queue's packet completes while the previous packet's last
  // word waits in the engine's word queue for tokens
  task automatic reread_take();
    int queue = 30;
    note("case take of a last word read ahead, EVICT_RATE 1 and EVICT_BURST 1");
    wait_quiet("take of a last word read ahead");
    event_reset();
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_PKTS, 0);
    hold_onchip[queue] = 1'b1;
    hold_dram[queue] = 1'b1;
    reg_write(R_EVICT_RATE, 1);
    reg_write(R_EVICT_BURST, 1);
    reg_write(R_EVICT_PKTS, 1);

    // Each packet's last word is read ahead, unlinked, and waits about
    // 1,024 cycles for a token, while the next packet completes.
    for (int i = 0; i < 6; i++)
      void'(send_packet(queue, 64 + 32 * (i % 3), i == 0 ? 0 : 300, O_DELIVER));
    wait_ingress_done();
    wait_cycles(3000);

    // at one token in 1,024 cycles the bundles would take minutes to write
    reg_write(R_EVICT_RATE, 32'h100);
    reg_write(R_EVICT_BURST, 32'h20);
    clear_holds();
    drain("take of a last word read ahead");
    eviction_defaults();
    expect_event(E_TAKE_REREAD, "take of a last word read ahead");
  endtask

  // 6: the next grant for the same queue while the lane decides a linked
  // last cell without a credit
  task automatic cross_without_credit();
    int queue = 2;
    note("case lane crossing at a last cell without credit");
    wait_quiet("crossing without credit");
    event_reset();
    hold_onchip[queue] = 1'b1;
    for (int cells = 2; cells <= 9; cells++)
      for (int offset = 0; offset < 12; offset += 2) begin
        longint first_edge;
        set_mark();
        void'(send_packet(queue, 32 * cells, 0, O_DELIVER));
        void'(send_packet(queue, 64, 0, O_DELIVER));
        wait_ingress_done();
        wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 2);
        out_ready_mode = 4;
        grant_once(queue, 0);
        wait_cycles(3);
        first_edge = last_grant_edge;
        grant_once(queue, 0, 1'b0, first_edge + offset);
        wait_cycles(40);
        out_ready_mode = offset % 4 == 0 ? 0 : 2;
        wait_for($sformatf("two packets of queue %0d", queue), 3000, 3, queue, 2);
        out_ready_mode = 0;
        if (delivered_since_mark[queue] < 2)
          break;
      end
    clear_holds();
    drain("crossing without credit");
    expect_event(E_CROSS_NO_CREDIT, "crossing without credit");
  endtask

  // 7: rst_n while both ports chase and words are on their way; the first
  // grant after the release is timed by the scheduler's latency probe
  task automatic reset_mid_chase();
    int evicted = 44;
    int queue = 1;
    note("case rst_n in mid-chase of both ports");
    for (int round = 0; round < 6; round++) begin
      int probes;
      wait_quiet("reset in mid-chase");
      reg_write(R_EVICT_PKTS, 0);
      reg_write(R_EVICT_BYTES, 0);
      hold_onchip[evicted] = 1'b1;
      hold_dram[evicted] = 1'b1;
      for (int i = 0; i < 4; i++)
        void'(send_packet(evicted, 1024, 0, O_ANY));
      void'(send_packet(queue, 4096, 0, O_ANY));
      wait_ingress_done();
      wait_for($sformatf("queue %0d on-chip", evicted), 5000, 1, evicted, 4);
      reg_write(R_EVICT_PKTS, 1);
      set_mark();
      void'(send_packet(evicted, 1024, 0, O_ANY));
      wait_for($sformatf("a cell of queue %0d", queue), 5000, 6, queue, 0);
      wait_cycles(round * 3);
      core_reset(0.1 * round);
      wait_sweep();
      clear_holds();

      probes = probe_count;
      set_mark();
      void'(send_packet(queue, 128, 0, O_DELIVER));
      wait_for($sformatf("queue %0d after the reset", queue), 3000, 3, queue, 1);
      if (probe_count == probes)
        fail("reset in mid-chase: the first grant after the release was not timed");
      drain("reset in mid-chase");
    end
    eviction_defaults();
  endtask

  // 8: the lane reads a retained cell before the link to the next packet is
  // written, holds it and reads it again
  task automatic retained_before_link();
    int queue = 3;
    note("case retained cell read before its link, in a crowded buffer");
    wait_quiet("retained cell before its link");
    event_reset();
    reg_write(R_CONTROL, 0);
    for (int round = 0; round < 2; round++) begin
      crowd_buffer(30 + 20 * round);
      hold_onchip[queue] = 1'b1;
      for (int a = 0; a <= 6; a++)
        for (int b = 1; b <= 8; b++) begin
          longint start;
          set_mark();
          void'(send_packet(queue, 64, 0, O_DELIVER));
          wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 1);
          grant_once(queue, 0);
          start = cycle;
          wait_cycles(a);

          // other queues keep the same macros written
          void'(send_packet(queue, 64 + 32 * (b % 3), 0, O_DELIVER));
          void'(send_packet(1 + b % 2, 128, 0, O_DELIVER));
          while (ingress_last_first_cycle < start)
            @(posedge clk_core);
          grant_once(queue, 0, 1'b0, ingress_last_first_cycle + b);
          wait_cycles(60);
          if (delivered_since_mark[queue] < 2) begin
            wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 1);
            grant_once(queue, 0);
          end
          wait_for($sformatf("two packets of queue %0d", queue), 3000, 3, queue, 2);
        end
      clear_holds();
      pause_mask = '0;
      drain("retained cell before its link");
    end
    reg_write(R_CONTROL, 1);
    eviction_defaults();
    expect_event(E_RETAINED_HOLD, "retained cell before its link");
    expect_event(E_LAST_HOLD, "retained cell before its link");
  endtask

  // 9: back-to-back grants of one queue with the lane idle between them,
  // with the retained cell linked or not and with no credit
  task automatic owned_grant_after_idle();
    int queue = 7;
    note("case second grant to an owned queue after the lane went idle");
    wait_quiet("owned grant after idle");
    event_reset();
    hold_onchip[queue] = 1'b1;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 24; offset++) begin
        longint first_edge;
        set_mark();
        void'(send_packet(queue, 64, 0, O_DELIVER));
        if (kind == 0)
          void'(send_packet(queue, 96, 0, O_DELIVER));
        wait_ingress_done();
        wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, kind == 0 ? 2 : 1);
        grant_once(queue, 0);
        wait_cycles(3);
        first_edge = last_grant_edge;

        // unlinked: the second packet comes after the first has left
        if (kind == 1) begin
          wait_for($sformatf("the first packet of queue %0d", queue), 3000, 3, queue, 1);
          void'(send_packet(queue, 96, offset, O_DELIVER));
          wait_ingress_done();
          wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 1);
          grant_once(queue, 0);
        end else begin
          grant_once(queue, 0, 1'b0, first_edge + 8 + offset);
        end
        wait_for($sformatf("two packets of queue %0d", queue), 3000, 3, queue, 2);
        if (delivered_since_mark[queue] < 2)
          break;
      end

    // no credit: all cells but the last are read with the egress stopped,
    // one more credit comes back at a known cycle, and the next grant meets
    // the last cell's decision at every offset
    for (int cells = 7; cells <= 10; cells++)
    for (int offset = 0; offset < 16; offset++) begin
      longint opened;
      set_mark();
      void'(send_packet(queue, 32 * cells, 0, O_DELIVER));
      void'(send_packet(queue, 96, 0, O_DELIVER));
      wait_ingress_done();
      wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 2);
      out_ready_mode = 4;
      grant_once(queue, 0);
      wait_cycles(60);
      opened = cycle;
      out_ready_mode = 0;
      wait_cycles(1);
      out_ready_mode = 4;
      grant_once(queue, 0, 1'b0, opened + offset - 6);
      wait_cycles(60);
      out_ready_mode = 0;
      wait_for($sformatf("two packets of queue %0d", queue), 3000, 3, queue, 2);
      if (delivered_since_mark[queue] < 2)
        break;
    end
    clear_holds();
    drain("owned grant after idle");
    expect_event(E_OWNED_UNLINKED, "owned grant after idle");
    expect_event(E_OWNED_CREDIT, "owned grant after idle");
  endtask
