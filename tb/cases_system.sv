  // DRAM tier drain at a short RELEASE_TIME
  // Eight queues of 100 two-cell packets go to DRAM with no grant, and are
  // then granted while on-chip traffic to the other queues, one packet every
  // four cycles, keeps the status records in their usual round robin. The
  // DRAM lane gets every second grant, one each 4 cycles, so the 800 packets
  // need 3,200 cycles at the least.
  localparam int TIER_QUEUES = 8;
  localparam int TIER_PACKETS = 100;
  localparam longint TIER_DRAIN_LIMIT = 8000;
  localparam int TIER_FETCH_LIMIT = 3;

  task automatic release_time_low();
    int setting = 0;
    int keys[$];
    int left;
    int bundles;
    int reads = 0;
    int refetched = 0;
    int most = 0;
    logic [31:0] worst_bundle = '0;
    longint start;
    longint quiet_since;
    longint beats;
    longint drained;
    logic [31:0] refusals_before;
    logic [31:0] refusals_after;

    void'($value$plusargs("release_time=%d", setting));
    note($sformatf("case %0d queues of %0d packets drained from DRAM with RELEASE_TIME %0d",
                   TIER_QUEUES, TIER_PACKETS, setting));
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_RELEASE_TIME, setting);

    // written out with no grant, until the write channel is idle
    grant_percent = 0;
    for (int i = 0; i < TIER_QUEUES * TIER_PACKETS; i++)
      keys.push_back(send_packet(i % TIER_QUEUES, 64, 0, O_DELIVER));
    wait_ingress_done();
    beats = wr_beats_total;
    quiet_since = cycle;
    while (cycle - quiet_since < 256) begin
      if (wr_beats_total != beats || write_commands.size() > 0) begin
        beats = wr_beats_total;
        quiet_since = cycle;
      end
      @(posedge clk_core);
    end
    reg_write(R_EVICT_PKTS, 0);
    bundles = bundles_unfinished();
    foreach (keys[i])
      if (!cell_bundle.exists(longint'(keys[i]) * 512))
        fail($sformatf("%s was not written to DRAM", key_text(keys[i])));

    // grants on both lanes, with on-chip traffic
    reg_read(R_REFUSALS, refusals_before);
    fetch_count.delete();
    cells_since_fetch.delete();
    fetches_without_cell = 0;
    fetch_count_on = 1'b1;
    traffic_queues.delete();
    for (int q = TIER_QUEUES; q < num_voq; q++)
      traffic_queues.push_back(q);
    traffic_length = 64;
    traffic_gap = 2;
    traffic_outcome = O_DELIVER;
    grant_percent = 100;
    start = cycle;
    traffic_on = 1'b1;
    left = keys.size();
    while (left > 0 && cycle - start < TIER_DRAIN_LIMIT) begin
      wait_cycles(16);
      left = 0;
      foreach (keys[i])
        if (packet_state[keys[i]] != P_DELIVERED)
          left++;
    end
    drained = cycle - start;
    traffic_on = 1'b0;
    fetch_count_on = 1'b0;
    reg_read(R_REFUSALS, refusals_after);

    foreach (fetch_count[b]) begin
      reads += fetch_count[b];
      if (fetch_count[b] > 1)
        refetched++;
      if (fetch_count[b] > most) begin
        most = fetch_count[b];
        worst_bundle = b;
      end
    end
    note($sformatf("RELEASE_TIME %0d: %0d of %0d DRAM packets left in %0d cycles; %0d bundles, %0d reads, %0d bundles fetched more than once, at most %0d times (queue %0d bundle %0d); %0d fetches found no cell gone since the one before; %0d refusals",
                   setting, keys.size() - left, keys.size(), drained, bundles, reads, refetched, most,
                   bundle_queue.exists(worst_bundle) ? bundle_queue[worst_bundle] : -1, worst_bundle[15:11],
                   fetches_without_cell, refusals_after - refusals_before));
    $display("FIGURE dram_drain_cycles %0d", drained);
    $display("FIGURE dram_reads %0d", reads);
    if (left > 0)
      fail($sformatf("RELEASE_TIME %0d: %0d of %0d DRAM packets still had not left %0d cycles after the grants began",
                     setting, left, keys.size(), TIER_DRAIN_LIMIT));
    if (most > TIER_FETCH_LIMIT)
      fail($sformatf("RELEASE_TIME %0d: queue %0d bundle %0d was fetched %0d times while granted, at most %0d allowed",
                     setting, bundle_queue.exists(worst_bundle) ? bundle_queue[worst_bundle] : -1, worst_bundle[15:11],
                     most, TIER_FETCH_LIMIT));

    // the tier is stuck, so nothing more can be judged
    if (left > 0)
      finish_run();
    traffic_length = 0;
    traffic_gap = -1;
    drain($sformatf("RELEASE_TIME %0d", setting));
    eviction_defaults();
  endtask

  // HBM write rate with every queue evicted at its first packet
  // Two-cell packets at line rate to 4 and then 8 queues fill the buffer
  // faster than the write channel empties it, so a beat is due in every
  // clk_quarter cycle of the window.
  localparam int WRITE_SETTLE = 3000;
  localparam int WRITE_WINDOW = 2000;

  task automatic hbm_write_rate();
    int sizes[2] = '{4, 8};
    note("case HBM write rate with 4 and 8 evicted queues, 64-byte packets at line rate");
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_EVICT_BYTES, 0);
    dram_first = 1'b1;
    foreach (sizes[i]) begin
      longint start_steps;
      longint last_steps;
      longint start_beats;
      longint last_beats;
      int beats;
      int idle = 0;
      int idle_waiting = 0;
      int longest = 0;
      int run = 0;

      // queues drawn at random, each with the largest limit
      wait_quiet("HBM write rate");
      traffic_queues.delete();
      while (traffic_queues.size() < sizes[i]) begin
        int q = random_below(num_voq);
        bit taken = 1'b0;
        foreach (traffic_queues[k])
          taken |= traffic_queues[k] == q;
        if (!taken) begin
          traffic_queues.push_back(q);
          reg_write(R_VOQ_LIMIT + 16'(4 * q), 32'hF_FFFF);
        end
      end
      traffic_length = 64;
      traffic_gap = 0;
      traffic_on = 1'b1;
      wait_cycles(WRITE_SETTLE);

      // one count per clk_quarter cycle, taken after the port model's step
      start_steps = hbm_steps;
      start_beats = wr_beats_total;
      last_steps = hbm_steps;
      last_beats = wr_beats_total;
      while (hbm_steps - start_steps < WRITE_WINDOW) begin
        @(posedge clk_core);
        if (hbm_steps != last_steps) begin
          if (wr_beats_total == last_beats) begin
            idle++;
            run++;
            if (run > longest)
              longest = run;
            if (write_commands.size() > 0 || (hbm_cmd_valid === 1'b1 && hbm_cmd_write === 1'b1))
              idle_waiting++;
          end else begin
            run = 0;
          end
          last_steps = hbm_steps;
          last_beats = wr_beats_total;
        end
      end
      beats = int'(wr_beats_total - start_beats);
      traffic_on = 1'b0;
      $display("FIGURE hbm_write_gbps_%0d_queues %0.1f", sizes[i], 144.0 * real'(beats) / real'(WRITE_WINDOW));
      note($sformatf("%0d queues: %0d write beats in %0d clk_quarter cycles, %0d cycles without a beat (%0d with a write command waiting), longest gap %0d",
                     sizes[i], beats, WRITE_WINDOW, idle, idle_waiting, longest));
      if (beats < WRITE_WINDOW)
        fail($sformatf("%0d evicted queues: HBM write %0.1f Gb/s, %0d of %0d clk_quarter cycles without a write beat, 144.0 required",
                       sizes[i], 144.0 * real'(beats) / real'(WRITE_WINDOW), WRITE_WINDOW - beats, WRITE_WINDOW));
      drain($sformatf("HBM write rate, %0d queues", sizes[i]));
      foreach (traffic_queues[k])
        reg_write(R_VOQ_LIMIT + 16'(4 * traffic_queues[k]), 32'h1_8000);
    end
    dram_first = 1'b0;
    traffic_length = 0;
    traffic_gap = -1;
    eviction_defaults();
  endtask

  // sustained line rate: 31 of 64 packets to four queues backed up in DRAM,
  // the rest to 32 on-chip queues, all 64 bytes and back to back
  localparam int LINE_SETTLE = 6000;
  localparam int LINE_WINDOW = 8192;

  task automatic line_rate();
    longint start;
    longint ingress_start;
    longint egress_start;
    longint write_start;
    longint read_start;
    longint cells_in;
    longint cells_out;
    int lost_out = 0;
    int stalls;
    note("case sustained line rate, 31 in 64 packets to four queues held in DRAM");
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_PKTS, 8);
    traffic_slow_queues = '{0, 8, 16, 24};
    traffic_fast_queues.delete();
    for (int q = 32; q < 64; q++)
      traffic_fast_queues.push_back(q);
    foreach (traffic_slow_queues[i])
      reg_write(R_VOQ_LIMIT + 16'(4 * traffic_slow_queues[i]), 32'hF_FFFF);
    foreach (traffic_fast_queues[i])
      reg_write(R_VOQ_LIMIT + 16'(4 * traffic_fast_queues[i]), 32'hF_FFFF);

    // a DRAM backlog of 500 packets a queue, sent with no grant
    grant_percent = 0;
    for (int i = 0; i < 2000; i++)
      void'(send_packet(traffic_slow_queues[i % 4], 64, 0, O_ANY));
    wait_ingress_done();
    foreach (traffic_slow_queues[i])
      wait_for($sformatf("queue %0d evicted", traffic_slow_queues[i]), 5000, 2, traffic_slow_queues[i], 1);

    grant_percent = 100;
    dram_first = 1'b1;
    traffic_pattern = 2;
    traffic_backlog = 8;
    traffic_on = 1'b1;
    wait_cycles(LINE_SETTLE);

    @(posedge clk_core);
    start = cycle;
    ingress_stalls = 0;
    ingress_start = ingress_accepted;
    egress_start = egress_cells;
    write_start = wr_beats_total;
    read_start = rd_beats_total;
    while (cycle - start < LINE_WINDOW) begin
      @(posedge clk_core);
      if (out_valid !== 1'b1)
        lost_out++;
    end
    stalls = int'(ingress_stalls);
    cells_in = ingress_accepted - ingress_start;
    cells_out = egress_cells - egress_start;
    traffic_on = 1'b0;
    $display("FIGURE line_ingress_gbps %0.2f", gbps(cells_in, 256, LINE_WINDOW));
    $display("FIGURE line_egress_gbps %0.2f", gbps(cells_out, 256, LINE_WINDOW));
    note($sformatf("window of %0d cycles: %0d cells in, %0d out, in_ready low with a cell waiting in %0d cycles, out_valid low in %0d; HBM write %0.1f and read %0.1f Gb/s",
                   LINE_WINDOW, cells_in, cells_out, stalls, lost_out, gbps(wr_beats_total - write_start, 512, LINE_WINDOW),
                   gbps(rd_beats_total - read_start, 512, LINE_WINDOW)));
    if (stalls > 0 || cells_in < LINE_WINDOW)
      fail($sformatf("ingress %0.2f Gb/s: in_ready was low with a cell waiting in %0d of %0d cycles, 288.0 required",
                     gbps(cells_in, 256, LINE_WINDOW), stalls, LINE_WINDOW));
    if (cells_out < LINE_WINDOW)
      fail($sformatf("egress %0.2f Gb/s: %0d of %0d cycles without a cell out, 288.0 required",
                     gbps(cells_out, 256, LINE_WINDOW), LINE_WINDOW - cells_out, LINE_WINDOW));
    dram_first = 1'b0;
    traffic_pattern = 0;
    drain("line rate");
    eviction_defaults();
  endtask

  // rst_n falls while the on-chip lane ends a long packet with grants of two
  // 64-byte packets behind it, and div_sync rises one cycle later for two
  // cycles. Departures of the lane then come closer together than the
  // stretched clk_half period. The fall moves over 16 cycles around the long
  // packet's last cell, which takes it through every divider phase.
  task automatic reset_at_departure();
    int long_queue = 38;
    int short_queues[2] = '{34, 12};
    int after_queue = 45;
    int long_length = 1024;
    note("case rst_n and div_sync as the on-chip lane ends a long packet with two grants held");
    ingress_resume = 1'b0;
    stray_grant = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      longint last_out;
      reg_write(R_EVICT_PKTS, 4);
      reg_write(R_EVICT_BYTES, 0);
      hold_onchip[long_queue] = 1'b1;
      foreach (short_queues[i])
        hold_onchip[short_queues[i]] = 1'b1;
      set_mark();
      void'(send_packet(long_queue, long_length, 0, O_ANY));
      foreach (short_queues[i])
        void'(send_packet(short_queues[i], 64, 0, O_ANY));
      wait_ingress_done();
      wait_for($sformatf("queue %0d on-chip", long_queue), 3000, 1, long_queue, 1);
      foreach (short_queues[i])
        wait_for($sformatf("queue %0d on-chip", short_queues[i]), 3000, 1, short_queues[i], 1);
      grant_once(long_queue, 0);
      foreach (short_queues[i])
        grant_once(short_queues[i], 0);

      // out_ready stays high, so the long packet's last cell shows a fixed time after its first
      wait_for($sformatf("a cell of queue %0d", long_queue), 3000, 6, long_queue, 0);
      last_out = first_cell_since_mark[long_queue] + cells_of(long_length) - 1;
      while (cycle < last_out - 12 + offset)
        @(posedge clk_core);
      fork
        begin
          core_reset(0.1, 26, 1);
          first_open_check(offset);
        end
        begin
          wait (rst_n === 1'b0);
          while (in_ready !== 1'b0)
            @(posedge clk_core);
          void'(send_packet(after_queue, 64, 0, O_DELIVER));
        end
      join
      wait_sweep();
      expect_registers(1'b0);
      clear_holds();

      // the same queues after the reset
      set_mark();
      void'(send_packet(long_queue, long_length, 0, O_DELIVER));
      foreach (short_queues[i])
        void'(send_packet(short_queues[i], 64, 0, O_DELIVER));
      wait_for($sformatf("queue %0d after the reset", long_queue), 5000, 3, long_queue, 1);
      foreach (short_queues[i])
        wait_for($sformatf("queue %0d after the reset", short_queues[i]), 5000, 3, short_queues[i], 1);
    end
    stray_grant = 1'b0;
    ingress_resume = 1'b1;
    drain("reset at a departure");
  endtask
