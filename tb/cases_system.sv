  // the write channel idle for 256 cycles
  task automatic wait_write_idle();
    longint beats = wr_beats_total;
    longint since = cycle;
    while (cycle - since < 256) begin
      if (wr_beats_total != beats || write_commands.size() > 0) begin
        beats = wr_beats_total;
        since = cycle;
      end
      @(posedge clk_core);
    end
  endtask

  // DRAM tier drain at a short RELEASE_TIME
  // Eight queues of 100 two-cell packets go to DRAM with no grant, and are
  // then granted while on-chip traffic to the other queues, one packet every
  // four cycles, keeps the status records in their usual round robin. The
  // DRAM lane gets every second grant, one each 4 cycles, so the 800 packets
  // need 3,200 cycles at the least. A fetch of a bundle must let one of its
  // packets leave before the bundle is fetched again, so a bundle of n
  // packets is fetched at most n times once grants flow.
  localparam int TIER_QUEUES = 8;
  localparam int TIER_PACKETS = 100;
  localparam longint TIER_DRAIN_LIMIT = 8000;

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
    wait_write_idle();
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
    if (fetches_without_cell > 0)
      fail($sformatf("RELEASE_TIME %0d: %0d fetches of a bundle came with no cell of it gone since its fetch before, the most for one bundle %0d fetches (queue %0d bundle %0d)",
                     setting, fetches_without_cell, most, bundle_queue.exists(worst_bundle) ? bundle_queue[worst_bundle] : -1,
                     worst_bundle[15:11]));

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
    longint beats_written;
    longint beats_read;
    longint cells_in;
    longint cells_out;
    int lost_out = 0;
    int lost_backed = 0;
    int stalls;
    logic [31:0] refusals_before;
    logic [31:0] refusals_after;
    logic [31:0] free_before;
    logic [31:0] free_after;
    int evicted_before = 0;
    int evicted_after = 0;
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
    wait_write_idle();
    foreach (traffic_slow_queues[i])
      wait_for($sformatf("queue %0d evicted", traffic_slow_queues[i]), 5000, 2, traffic_slow_queues[i], 1);

    grant_percent = 100;
    dram_first = 1'b1;
    traffic_pattern = 2;
    traffic_backlog = 8;
    traffic_on = 1'b1;
    wait_cycles(LINE_SETTLE);

    reg_read(R_REFUSALS, refusals_before);
    reg_read(R_FREE_CELLS, free_before);
    foreach (traffic_fast_queues[i])
      evicted_before += record_evicted[traffic_fast_queues[i]];
    @(posedge clk_core);
    start = cycle;
    ingress_stalls = 0;
    ingress_start = ingress_accepted;
    egress_start = egress_cells;
    write_start = wr_beats_total;
    read_start = rd_beats_total;
    idle_steps = '{0, 0, 0, 0};
    missed_steps = 0;
    while (cycle - start < LINE_WINDOW) begin
      @(posedge clk_core);
      // a refused grant counts as not started, so refusals are reported beside
      if (out_valid !== 1'b1) begin
        lost_out++;
        if (lane_grants[0] - lane_started[0] >= 2 && lane_grants[1] - lane_started[1] >= 2)
          lost_backed++;
      end
    end
    stalls = int'(ingress_stalls);
    cells_in = ingress_accepted - ingress_start;
    cells_out = egress_cells - egress_start;
    beats_written = wr_beats_total - write_start;
    beats_read = rd_beats_total - read_start;
    foreach (traffic_fast_queues[i])
      evicted_after += record_evicted[traffic_fast_queues[i]];
    traffic_on = 1'b0;
    reg_read(R_REFUSALS, refusals_after);
    reg_read(R_FREE_CELLS, free_after);
    $display("FIGURE line_ingress_gbps %0.2f", gbps(cells_in, 256, LINE_WINDOW));
    $display("FIGURE line_egress_gbps %0.2f", gbps(cells_out, 256, LINE_WINDOW));
    note($sformatf("window of %0d cycles: %0d cells in, %0d out, in_ready low with a cell waiting in %0d cycles, out_valid low in %0d; HBM write %0.1f and read %0.1f Gb/s",
                   LINE_WINDOW, cells_in, cells_out, stalls, lost_out, gbps(beats_written, 512, LINE_WINDOW),
                   gbps(beats_read, 512, LINE_WINDOW)));
    note($sformatf("cycles without a cell out in which each lane had two or more grants sent and not started: %0d of %0d; clk_half cycles without a grant: %0d with no credit, %0d and %0d with credits of one lane, %0d with both, %0d of them with a grant allowed; %0d refusals",
                   lost_backed, lost_out, idle_steps[0], idle_steps[1], idle_steps[2], idle_steps[3], missed_steps,
                   refusals_after - refusals_before));
    note($sformatf("on-chip queues reported evicted: %0d of 32 as the window opened, %0d as it closed; FREE_CELLS %0d before it and %0d after it",
                   evicted_before, evicted_after, free_before, free_after));
    if (missed_steps != 0)
      fail($sformatf("the scheduler model sent no grant in %0d clk_half cycles although the status allowed one", missed_steps));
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

  // div_sync high for a number of cycles from the one whose closing edge takes
  // the given cell of a packet. The pulse is timed from out_data a quarter
  // period into each cycle, and the ports are judged after the falling edge,
  // where the bench has driven what the next edge samples.
  task automatic pulse_at_cell(string what, int key, int index, int length);
    int queue;
    int seq;
    int cell_index;
    bit reached = 1'b0;
    longint start = cycle;
    while (!reached && cycle - start < 5000) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      reached = out_valid === 1'b1 && cell_name(out_data, queue, seq, cell_index) &&
                queue * KEY_QUEUE + seq == key && cell_index == index;
    end
    if (!reached) begin
      fail($sformatf("%s: cell %0d of %s never showed on out_data", what, index, key_text(key)));
      return;
    end

    pulse_div_sync(what, length);
  endtask

  // div_sync high for a number of cycles from the current one, entered a
  // quarter period after its opening edge
  task automatic pulse_div_sync(string what, int length);
    div_sync_request = 1'b1;
    for (int i = 0; i < length; i++) begin
      #(period_ns / 2.0);
      if (sch_req_valid !== 1'b0 || sch_gnt_valid !== 1'b0 || hbm_cmd_valid !== 1'b0 || hbm_wr_valid !== 1'b0 ||
          hbm_rd_valid !== 1'b0)
        fail($sformatf("%s: the north or south port is busy in cycle %0d of the pulse, sch_req_valid %b sch_gnt_valid %b hbm_cmd_valid %b hbm_wr_valid %b hbm_rd_valid %b",
                       what, i + 1, sch_req_valid, sch_gnt_valid, hbm_cmd_valid, hbm_wr_valid, hbm_rd_valid));
      @(posedge clk_core);
      #(period_ns / 4.0);
    end
    div_sync_request = 1'b0;
  endtask

  // quiet() without its count of busy queues, which a lost departure leaves high
  task automatic wait_settled(string what);
    longint start = cycle;
    while (!(ingress_idle() && credits[0] == 8 && credits[1] == 8 && !egress_open && !force_pending && !probe_pending &&
             hbm_idle() && cycle - last_egress_cycle >= 64 && cycle - last_record_cycle >= 64 &&
             cycle - hbm_last_activity >= 64)) begin
      if (cycle - start > 5000) begin
        fail($sformatf("%s: the block did not settle in 5000 cycles", what));
        report_stuck();
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // A 56-cell packet and two 64-byte packets of other queues are granted on
  // one lane in successive clk_half cycles, with the north and south ports
  // idle behind the grants' credit records. div_sync pulses for 1 to 3
  // cycles from each of the long packet's last 8 cells. Every packet must
  // leave whole and every queue's VOQ_STATUS read 0 once it has emptied.
  // The first round is the on-chip input with queues 24, 44 and 50 and a
  // one-cycle pulse at the last cell. A queue left with a count is not used
  // again.
  task automatic div_sync_departure();
    int pool[$] = '{24, 44, 50};
    int stale[$];
    int failed_rounds[2] = '{0, 0};
    int rounds[2] = '{0, 0};
    int long_length = 1792;
    int lane_first = 0;
    int lane_last = 1;
    int lane_only;
    watchdog_cycles = 1000000;
    if ($value$plusargs("departure_lane=%d", lane_only)) begin
      lane_first = lane_only;
      lane_last = lane_only;
    end
    for (int q = 0; q < num_voq; q++)
      if (!(q inside {24, 44, 50}))
        pool.push_back(q);
    note("case div_sync pulses at the last cells of a long packet with two short packets granted behind it");
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_RELEASE_TIME, 32'hFFFF);

    for (int lane = lane_first; lane <= lane_last; lane++) begin
      reg_write(R_CONTROL, lane);
      for (int index = cells_of(long_length) - 1; index >= cells_of(long_length) - 8; index--)
        for (int length = 1; length <= 3; length++) begin
          string what;
          int queues[3];
          int keys[3];
          int errors_before = errors;
          longint start;
          logic [31:0] status;

          foreach (queues[i])
            queues[i] = pool.pop_front();
          what = $sformatf("%s lane, queues %0d, %0d and %0d, %0d-cycle div_sync pulse from cell %0d",
                           lane == 0 ? "on-chip" : "DRAM", queues[0], queues[1], queues[2], length, index);
          wait_settled(what);
          set_mark();
          foreach (queues[i]) begin
            hold_onchip[queues[i]] = 1'b1;
            hold_dram[queues[i]] = 1'b1;
            keys[i] = send_packet(queues[i], i == 0 ? long_length : 64, 0, O_DELIVER);
          end
          wait_ingress_done();
          foreach (queues[i])
            wait_for($sformatf("%s: queue %0d on-chip", what, queues[i]), 3000, 1, queues[i], 1);

          // DRAM rounds stage all three bundles before the grants
          if (lane == 1) begin
            reg_write(R_EVICT_PKTS, 1);
            foreach (queues[i])
              wait_for($sformatf("%s: queue %0d evicted", what, queues[i]), 5000, 2, queues[i], 1);
            reg_write(R_EVICT_PKTS, 0);
            foreach (queues[i])
              wait_for($sformatf("%s: queue %0d staged", what, queues[i]), 5000, 5, queues[i], 0);
            wait_settled(what);
          end

          // three grants in successive clk_half cycles
          foreach (queues[i])
            grant_once(queues[i], lane);
          wait_cycles(2);
          for (int i = 1; i < 3; i++)
            if (recent_grant_edge[queues[i]][lane][0] != recent_grant_edge[queues[0]][lane][0] + 2 * i)
              fail($sformatf("%s: the grants were registered at cycles %0d, %0d and %0d, not in successive clk_half cycles",
                             what, recent_grant_edge[queues[0]][lane][0], recent_grant_edge[queues[1]][lane][0],
                             recent_grant_edge[queues[2]][lane][0]));

          pulse_at_cell(what, keys[0], index, length);
          foreach (queues[i])
            wait_for($sformatf("%s: the packet of queue %0d", what, queues[i]), 3000, 3, queues[i], 1);

          // the status of each queue once its records have caught up
          start = cycle;
          while (cycle - start < 1000 && (queue_busy(queues[0]) || queue_busy(queues[1]) || queue_busy(queues[2])))
            @(posedge clk_core);
          wait_settled(what);
          foreach (queues[i]) begin
            reg_read(R_VOQ_STATUS + 16'(4 * queues[i]), status);
            if (status != 0) begin
              fail($sformatf("%s: VOQ_STATUS of queue %0d reads %h once the queue has emptied, 0 expected",
                             what, queues[i], status));
              stale.push_back(queues[i]);
            end else begin
              pool.push_back(queues[i]);
            end
            hold_onchip[queues[i]] = 1'b0;
            hold_dram[queues[i]] = 1'b0;
          end
          rounds[lane]++;
          if (errors != errors_before)
            failed_rounds[lane]++;
        end
    end

    note($sformatf("div_sync at a departure: %0d of %0d on-chip rounds and %0d of %0d DRAM rounds failed, %0d queues left with a status",
                   failed_rounds[0], rounds[0], failed_rounds[1], rounds[1], stale.size()));
    $display("FIGURE failed_rounds onchip %0d dram %0d", failed_rounds[0], failed_rounds[1]);
    reg_write(R_CONTROL, 1);
    eviction_defaults();

    // the drain cannot empty a queue whose status keeps a packet
    if (stale.size() > 0)
      finish_run();
    drain("div_sync at a departure");
  endtask

  // takes and bundle opens of the eviction engine in each clk_half period
  // A take or an open in a half_tick cycle waits for the next edge, so it
  // counts in the period after that cycle.
  int evict_period_takes = 0;
  int evict_period_opens = 0;
  bit evict_stretched = 1'b0;
  longint evict_double_takes = 0;
  longint evict_double_opens = 0;
  longint evict_stretched_opens = 0;
  longint evict_held_cells = 0;
  longint evict_open_cycles[$];
  longint evict_write_cycles[$];
  longint evict_request_cycle = -1;
  int evict_request_queue = -1;
  bit evict_request_before = 1'b0;

  // The pulses are timed from the engine's head request and bundle opens,
  // which only tb/run.sh's build can see. Sign-off's bench has no probes.
  bit evict_probe_rtl = 1'b0;

`ifdef VQM_EVICT_PROBE
  initial evict_probe_rtl = 1'b1;

  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && dut.u_evict.reset === 1'b0) begin
      if (dut.u_evict.half_tick === 1'b1) begin
        evict_period_takes = 0;
        evict_period_opens = 0;
        evict_stretched = 1'b0;
      end
      if (div_sync === 1'b1)
        evict_stretched = 1'b1;
      if (dut.u_evict.take_now === 1'b1) begin
        evict_period_takes++;
        if (evict_period_takes == 2)
          evict_double_takes++;
      end
      if (dut.u_evict.bundle_open_valid === 1'b1) begin
        evict_open_cycles.push_back(cycle);
        evict_period_opens++;
        if (evict_stretched)
          evict_stretched_opens++;
        if (evict_period_opens == 2)
          evict_double_opens++;
      end
      if (dut.u_evict.head_req_evict_valid === 1'b1 && !evict_request_before) begin
        evict_request_cycle = cycle;
        evict_request_queue = int'(dut.u_evict.head_req_evict_queue);
      end
      evict_request_before = dut.u_evict.head_req_evict_valid === 1'b1;
      if (dut.u_evict.write_bundle_valid === 1'b1 && dut.u_evict.quarter_tick === 1'b1)
        evict_write_cycles.push_back(cycle);
`ifdef VQM_TAKE_HOLD
      // a last cell, or the second read of a last word, held for the take before it
      if (dut.u_evict.take_hold &&
          ((dut.u_evict.cell_ready && !dut.u_evict.src_first && dut.u_evict.packet_covered >= dut.u_evict.packet_length) ||
           (dut.u_evict.take_due && dut.u_evict.src_valid && dut.u_evict.src_kind == 1'b0)))
        evict_held_cells++;
`endif
    end
  end
`endif

  // One queue's packets wait on-chip with no grant, and EVICT_PKTS 1 then
  // moves them into DRAM. The engine reads their cells from the banks into
  // the outgoing bundle while the north and south ports are idle, and
  // div_sync pulses at a time given from the engine's head request. Once the
  // bundles are staged the queue is granted, every packet must leave whole,
  // and VOQ_STATUS must read 0. A queue left with a status is not used again.
  bit trace_eviction = 1'b0;
  int evict_pool[$];
  int evict_stale[$];
  longint evict_round_request;
  longint evict_round_opens[2];

  task automatic eviction_round(string what, int queue, int packets, int bytes, bit from_open, int pulse_from,
                                int pulse_length);
    int keys[$];
    longint start;
    longint base;
    longint pulse_start = -1;
    int opens_before;
    int writes_before;
    logic [31:0] status;

    wait_settled(what);
    set_mark();
    hold_onchip[queue] = 1'b1;
    hold_dram[queue] = 1'b1;
    for (int i = 0; i < packets; i++)
      keys.push_back(send_packet(queue, bytes, 0, O_DELIVER));
    wait_ingress_done();
    wait_for($sformatf("%s: queue %0d on-chip", what, queue), 3000, 1, queue, packets);
    wait_settled(what);

    // The head request times the round. The write is left to finish on its
    // own, since the engine can ask for the head before the ring returns.
    opens_before = evict_open_cycles.size();
    writes_before = evict_write_cycles.size();
    start = cycle;
    fork
      reg_write(R_EVICT_PKTS, 1);
    join_none
    while (!(evict_request_cycle >= start && evict_request_queue == queue) && cycle - start < 3000)
      @(posedge clk_core);
    if (cycle - start >= 3000) begin
      fail($sformatf("%s: the eviction engine never asked for the head", what));
      finish_run();
    end
    evict_round_request = evict_request_cycle;
    base = evict_round_request;
    if (from_open) begin
      while (evict_open_cycles.size() <= opens_before && cycle - start < 3000)
        @(posedge clk_core);
      base = evict_open_cycles.size() > opens_before ? evict_open_cycles[opens_before] : cycle;
    end
    if (pulse_length > 0) begin
      while (cycle < base + pulse_from)
        @(posedge clk_core);
      pulse_start = cycle;
      #(period_ns / 4.0);
      pulse_div_sync(what, pulse_length);
    end

    // staged, then granted
    wait_for($sformatf("%s: queue %0d staged", what, queue), 5000, 5, queue, 0);
    evict_round_opens = '{-1, -1};
    for (int i = 0; i < 2; i++)
      if (evict_open_cycles.size() > opens_before + i)
        evict_round_opens[i] = evict_open_cycles[opens_before + i] - evict_round_request;
    if (trace_eviction)
      note($sformatf("%s: head request at cycle %0d, pulse from %0d, openings at %0d and %0d, first write handed over at %0d, cycles from the request",
                     what, evict_round_request, pulse_start < 0 ? -1 : pulse_start - evict_round_request,
                     evict_round_opens[0], evict_round_opens[1],
                     evict_write_cycles.size() > writes_before ? evict_write_cycles[writes_before] - evict_round_request : -1));
    foreach (keys[i])
      if (!cell_bundle.exists(longint'(keys[i]) * 512))
        fail($sformatf("%s: %s was not written to DRAM", what, key_text(keys[i])));
    reg_write(R_EVICT_PKTS, 0);
    hold_onchip[queue] = 1'b0;
    hold_dram[queue] = 1'b0;
    wait_for($sformatf("%s: the packets of queue %0d", what, queue), 5000, 3, queue, packets);

    // the status once the queue's records have caught up
    start = cycle;
    while (cycle - start < 1000 && queue_busy(queue))
      @(posedge clk_core);
    wait_settled(what);
    reg_read(R_VOQ_STATUS + 16'(4 * queue), status);
    if (status != 0) begin
      fail($sformatf("%s: VOQ_STATUS of queue %0d reads %h once the queue has emptied, 0 expected", what, queue, status));
      evict_stale.push_back(queue);
    end else begin
      evict_pool.push_back(queue);
    end
  endtask

  // Eight 64-byte packets go into one bundle, and a pulse of 1 to 3
  // cycles comes at an offset from the bundle's opening, found in a first
  // round without a pulse. A 2,048-byte packet fills one bundle and opens a
  // second, and with EVICT_BURST 63 a pulse that spans both openings keeps
  // them in one clk_half period. Its length is found in the same way.
  localparam int EVICT_ROUND_PACKETS = 8;

  task automatic div_sync_eviction();
    int failed_rounds = 0;
    int rounds = 0;
    int first_offset = -4;
    int last_offset = 6;
    int first_length = 1;
    int last_length = 3;
    int open_delay;
    int long_open;
    int long_gap;
    int double_rounds = 0;
    int held_rounds = 0;
    int open_rounds = 0;
    int from[$];
    int lengths[$];
    int long_round[$];
    watchdog_cycles = 1000000;
    void'($value$plusargs("evict_offset_first=%d", first_offset));
    void'($value$plusargs("evict_offset_last=%d", last_offset));
    if ($value$plusargs("evict_length=%d", first_length))
      last_length = first_length;
    trace_eviction = $test$plusargs("trace_eviction");
    evict_pool.delete();
    evict_stale.delete();
    for (int q = 0; q < num_voq; q++)
      evict_pool.push_back(q);
    note("case div_sync pulses while the eviction engine packs a queue's packets into bundles");
    if (!evict_probe_rtl) begin
      fail("div_sync during eviction: this bench was built without the eviction probes of tb/run.sh, so its pulses cannot be timed");
      return;
    end
    reg_write(R_CONTROL, 1);
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_RELEASE_TIME, 32'hFFFF);

    // openings without a pulse
    eviction_round($sformatf("eviction of %0d packets, no pulse", EVICT_ROUND_PACKETS), evict_pool.pop_front(),
                   EVICT_ROUND_PACKETS, 64, 1'b0, 0, 0);
    open_delay = int'(evict_round_opens[0]);
    reg_write(R_EVICT_BURST, 32'h3F);
    wait_cycles(256);
    eviction_round("eviction of a 2048-byte packet, no pulse", evict_pool.pop_front(), 1, 2048, 1'b0, 0, 0);
    long_open = int'(evict_round_opens[0]);
    long_gap = int'(evict_round_opens[1] - evict_round_opens[0]);
    note($sformatf("without a pulse the bundle of %0d packets opens %0d cycles after the head request, and the two bundles of the long packet %0d and %0d cycles after it",
                   EVICT_ROUND_PACKETS, open_delay, long_open, long_open + long_gap));
    if (open_delay <= 0 || long_open <= 0 || long_gap <= 0) begin
      fail("the openings of the rounds without a pulse were not seen");
      finish_run();
    end
    reg_write(R_EVICT_BURST, 32'h20);

    for (int offset = first_offset; offset <= last_offset; offset++)
      for (int length = first_length; length <= last_length; length++) begin
        from.push_back(open_delay + offset);
        lengths.push_back(length);
        long_round.push_back(0);
      end
    // long pulses, the first timed from the head request and the second
    // from the first opening
    from.push_back(long_open - 2);
    lengths.push_back(long_gap + 6);
    long_round.push_back(1);
    from.push_back(long_gap / 2);
    lengths.push_back(long_gap);
    long_round.push_back(2);

    foreach (from[r]) begin
      string what;
      int queue = evict_pool.pop_front();
      int errors_before = errors;
      longint doubles_before = evict_double_takes;
      longint held_before = evict_held_cells;
      longint opens_before = evict_stretched_opens;
      longint double_opens_before = evict_double_opens;

      if (long_round[r] != 0) begin
        what = $sformatf("eviction of a 2048-byte packet to queue %0d, %0d-cycle div_sync pulse from %0d cycles after the first opening",
                         queue, lengths[r], long_round[r] == 1 ? from[r] - long_open : from[r]);
        reg_write(R_EVICT_BURST, 32'h3F);
        wait_cycles(256);
        eviction_round(what, queue, 1, 2048, long_round[r] == 2, from[r], lengths[r]);
        reg_write(R_EVICT_BURST, 32'h20);
        if (evict_double_opens == double_opens_before)
          note($sformatf("%s: the two openings fell in different clk_half periods", what));
      end else begin
        what = $sformatf("eviction of %0d packets to queue %0d, %0d-cycle div_sync pulse %0d cycles from the bundle's opening",
                         EVICT_ROUND_PACKETS, queue, lengths[r], from[r] - open_delay);
        eviction_round(what, queue, EVICT_ROUND_PACKETS, 64, 1'b0, from[r], lengths[r]);
      end
      rounds++;
      if (errors != errors_before)
        failed_rounds++;
      if (evict_double_takes != doubles_before)
        double_rounds++;
      if (evict_held_cells != held_before)
        held_rounds++;
      if (evict_stretched_opens != opens_before)
        open_rounds++;
    end

    note($sformatf("div_sync during eviction: %0d of %0d rounds failed, %0d queues left with a status; rounds with two takes in a clk_half period %0d, with a cell held for a take %0d, with an opening in a stretched period %0d; periods with two openings %0d",
                   failed_rounds, rounds, evict_stale.size(), double_rounds, held_rounds, open_rounds, evict_double_opens));
    $display("FIGURE failed_rounds eviction %0d", failed_rounds);
    eviction_defaults();

    // the drain cannot empty a queue whose status keeps a packet
    if (evict_stale.size() > 0)
      finish_run();
    drain("div_sync during eviction");
  endtask

  // One 6,400-byte packet goes to a queue that EVICT_PKTS 1 evicts, and
  // div_sync pulses with the north and south ports idle, either just before
  // the first bundle's write command or while the engine packs that bundle.
  // The command's delay from the packet's last cell is taken from a first
  // round without a pulse. Every cell written to DRAM is compared with the
  // cell sent, and the packet must then leave whole through the DRAM lane.
  // Each round uses a queue of its own.
  localparam int BUNDLE_WRITE_BYTES = 6400;

  int bundle_write_queue = -1;
  longint bundle_write_first = -1;
  longint bundle_write_last = -1;
  longint bundle_write_command = -1;
  int bundle_pulse_cycles = 0;
  longint bundle_pulse_at = -1;
  logic [1:0] bundle_pulse_phase = '0;

  // cycles of the packet's first and last cell and of its first write command
  always @(posedge clk_core) begin
    if (in_valid === 1'b1 && in_ready === 1'b1 && bundle_write_queue >= 0 && int'(in_side[6:0]) == bundle_write_queue) begin
      if (in_side[7] === 1'b1)
        bundle_write_first = cycle;
      if (in_side[8] === 1'b1)
        bundle_write_last = cycle;
    end
    if (hbm_cmd_valid === 1'b1 && hbm_cmd_write === 1'b1 && bundle_write_last >= 0 && bundle_write_command < 0)
      bundle_write_command = cycle;
  end

  function automatic bit bundle_ports_idle();
    return sch_req_valid === 1'b0 && sch_gnt_valid === 1'b0 && hbm_cmd_valid === 1'b0 && hbm_wr_valid === 1'b0 &&
           hbm_rd_valid === 1'b0 && !read_active && read_commands.size() == 0 && !force_pending;
  endfunction

  function automatic string bundle_ports_text();
    return $sformatf("sch_req_valid %b sch_gnt_valid %b hbm_cmd_valid %b hbm_wr_valid %b hbm_rd_valid %b, %0d reads outstanding",
                     sch_req_valid, sch_gnt_valid, hbm_cmd_valid, hbm_wr_valid, hbm_rd_valid,
                     read_commands.size() + read_active);
  endfunction

  // div_sync for up to length cycles from the current one, entered a quarter
  // period into it. A cycle whose ports are busy is not pulsed: the pulse
  // waits up to slack cycles for its first idle cycle and ends early at a
  // busy one.
  task automatic bundle_pulse(string what, int length, int slack);
    bundle_pulse_cycles = 0;
    bundle_pulse_at = -1;
    for (int i = 0; i < slack && !bundle_ports_idle(); i++) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
    end
    if (!bundle_ports_idle()) begin
      note($sformatf("%s: no pulse, the ports are busy in cycle %0d: %s", what, cycle, bundle_ports_text()));
      return;
    end
    bundle_pulse_at = cycle;
    bundle_pulse_phase = div_phase;
    while (bundle_pulse_cycles < length && bundle_ports_idle()) begin
      div_sync_request = 1'b1;
      bundle_pulse_cycles++;
      #(period_ns / 2.0);
      if (sch_gnt_valid !== 1'b0 || hbm_rd_valid !== 1'b0)
        fail($sformatf("%s: the bench drove a grant or a read beat in cycle %0d of the pulse", what, bundle_pulse_cycles));
      @(posedge clk_core);
      #(period_ns / 4.0);
    end
    div_sync_request = 1'b0;
    if (bundle_pulse_cycles < length)
      note($sformatf("%s: pulse ended after %0d of %0d cycles, the ports are busy in cycle %0d: %s", what,
                     bundle_pulse_cycles, length, cycle, bundle_ports_text()));
  endtask

  // The queue's bundles, from index 0, hold the packet's cells in order.
  function automatic int bundle_compare(string what, int queue, int key);
    int cells = cells_of(packet_length[key]);
    int index = 0;
    int wrong = 0;
    for (int b = 0; b < 32 && index < cells; b++) begin
      logic [31:0] bundle = dram_base + (32'(queue) << 16) + (32'(b) << 11);
      int count;
      if (!dram.exists(bundle)) begin
        fail($sformatf("%s: queue %0d wrote %0d of the packet's %0d cells to DRAM and has no bundle %0d", what, queue,
                       index, cells, b));
        return wrong + 1;
      end
      count = int'(dram[bundle][69:64]);
      if (count < 1 || count > 62 || index + count > cells) begin
        fail($sformatf("%s: queue %0d bundle %0d counts %0d cells, %0d of the packet's %0d cells are in the bundles before it",
                       what, queue, b, count, index, cells));
        return wrong + 1;
      end
      for (int c = 0; c < count; c++) begin
        logic [31:0] beat = bundle + 32'((1 + c / 2) * 64);
        logic [255:0] data = dram.exists(beat) ? dram[beat][256 * (c % 2) +: 256] : 'x;
        if (data !== cell_data(queue, seq_of(key), index)) begin
          wrong++;
          fail($sformatf("%s: queue %0d bundle %0d cell %0d, the packet's cell %0d, was written with other data: %s",
                         what, queue, b, c, index, cell_story(data)));
        end
        index++;
      end
    end
    return wrong;
  endfunction

  // kind 0 has no pulse, kind 1 pulses offset cycles before the write
  // command that delay gives, kind 2 offset cycles after the edge that takes
  // the last cell
  task automatic bundle_write_round(string what, int queue, int kind, int offset, int length, int delay,
                                    output int wrong, output bit stale);
    int key;
    longint start;
    longint target;
    string pulse = "no pulse";
    int cells = cells_of(BUNDLE_WRITE_BYTES);

    // quiet for a full token bucket, one beat a clk_quarter cycle
    wait_settled(what);
    wait_cycles(256);

    // The dividers restart in an idle cycle at one allocation bank, so that
    // every round's packet starts at one divider phase and bank and the
    // calibrated delay holds.
    do begin
      @(posedge clk_core);
      #(period_ns / 4.0);
    end while (!(bank_phase_offset >= 0 && (cycle + bank_phase_offset) % 8 == 0 && bundle_ports_idle()));
    bundle_pulse({what, ", alignment"}, 1, 0);
    repeat (16) @(posedge clk_core);
    #(period_ns / 4.0);

    set_mark();
    hold_onchip[queue] = 1'b1;
    hold_dram[queue] = 1'b1;
    bundle_write_first = -1;
    bundle_write_last = -1;
    bundle_write_command = -1;
    bundle_write_queue = queue;
    key = send_packet(queue, BUNDLE_WRITE_BYTES, 0, O_DELIVER);
    start = cycle;
    while (bundle_write_first < 0 && cycle - start < 2000)
      @(posedge clk_core);

    // the pulse is timed from the last cell that the first one gives, so
    // that it can come in the last cell's own cycle
    bundle_pulse_cycles = 0;
    bundle_pulse_at = -1;
    if (kind != 0 && bundle_write_first >= 0) begin
      target = bundle_write_first + cells - 1 + (kind == 1 ? delay - offset : offset);
      @(posedge clk_core);
      #(period_ns / 4.0);
      while (cycle < target) begin
        @(posedge clk_core);
        #(period_ns / 4.0);
      end
      if (cycle > target)
        note($sformatf("%s: the pulse was due in cycle %0d and came in cycle %0d", what, target, cycle));
      bundle_pulse(what, length, kind == 2 ? 3 : 0);
    end
    while (bundle_write_last < 0 && cycle - start < 2000)
      @(posedge clk_core);
    if (bundle_write_last < 0)
      fail($sformatf("%s: the west port did not take the packet in 2000 cycles", what));
    else if (bundle_write_last - bundle_write_first != cells - 1)
      fail($sformatf("%s: the west port took the packet's %0d cells in %0d cycles, not back to back", what,
                     cells, bundle_write_last - bundle_write_first + 1));
    if (bundle_pulse_cycles > 0)
      pulse = $sformatf("%0d-cycle pulse in cycle %0d, %0d cycles after the last cell, div_phase %0d", bundle_pulse_cycles,
                        bundle_pulse_at, bundle_pulse_at - bundle_write_last, bundle_pulse_phase);

    // the whole packet in DRAM
    wait_for($sformatf("%s: bundles of queue %0d", what, queue), 5000, 0, queue, (cells + 61) / 62);
    wait_write_idle();
    wrong = bundle_compare(what, queue, key);
    note($sformatf("%s: %s, first write command %0d cycles after the last cell, %0d bundles, %0d cells written wrong",
                   what, pulse, bundle_write_command < 0 ? -1 : bundle_write_command - bundle_write_last,
                   bundles_since_mark[queue], wrong));

    // granted through the DRAM lane
    bundle_write_queue = -1;
    hold_onchip[queue] = 1'b0;
    hold_dram[queue] = 1'b0;
    wait_for($sformatf("%s: the packet of queue %0d", what, queue), 5000, 3, queue, 1);
    if (cells_since_mark[queue] != cells)
      fail($sformatf("%s: %0d cells of queue %0d left on out_data, the packet has %0d", what, cells_since_mark[queue],
                     queue, cells));
    start = cycle;
    while (cycle - start < 1000 && queue_busy(queue))
      @(posedge clk_core);
    stale = queue_busy(queue);
    if (stale)
      fail($sformatf("%s: queue %0d still has a status 1000 cycles after the packet left", what, queue));
  endtask

  task automatic div_sync_bundle_write();
    int pool[$];
    int lead = 8;
    int step = 10;
    int first_round = 0;
    int last_round = 1000;
    int delay;
    int wrong;
    bit stale;
    int stale_count = 0;
    int kinds[$];
    int offsets[$];
    int lengths[$];
    string names[$];
    int rounds[2] = '{0, 0};
    int failed[2] = '{0, 0};
    int corrupted[2] = '{0, 0};
    string failed_names[2] = '{"", ""};
    watchdog_cycles = 2000000;
    void'($value$plusargs("bundle_before=%d", lead));
    void'($value$plusargs("bundle_step=%d", step));
    void'($value$plusargs("bundle_round_first=%d", first_round));
    void'($value$plusargs("bundle_round_last=%d", last_round));
    for (int q = 0; q < num_voq; q++)
      pool.push_back(q);
    note($sformatf("case div_sync pulses around the first bundle of a %0d-byte packet moved to DRAM", BUNDLE_WRITE_BYTES));
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);

    bundle_write_round("round 0, no pulse", pool.pop_front(), 0, 0, 0, 0, wrong, stale);
    delay = int'(bundle_write_command - bundle_write_last);
    note($sformatf("without a pulse the first write command comes %0d cycles after the last cell", delay));
    if (bundle_write_command < 0 || delay <= lead) begin
      fail($sformatf("the write command of the round without a pulse came %0d cycles after the last cell, so no pulse can go %0d cycles ahead of it",
                     delay, lead));
      finish_run();
    end

    // set A before the command, set B while the first bundle is packed
    for (int k = 1; k <= lead; k++) begin
      kinds.push_back(1);
      offsets.push_back(k);
      lengths.push_back(1);
      names.push_back($sformatf("A%0d", k));
    end
    for (int i = 0; i * step <= 130; i++)
      for (int length = 1; length <= 3; length++) begin
        int offset = i * step + length - 1;
        kinds.push_back(2);
        offsets.push_back(offset > 130 ? 130 : offset);
        lengths.push_back(length);
        names.push_back($sformatf("B%0d", names.size() - lead + 1));
      end

    foreach (kinds[r]) begin
      string what;
      int queue;
      int group = kinds[r] - 1;
      int errors_before = errors;
      if (r + 1 < first_round || r + 1 > last_round)
        continue;
      if (pool.size() == 0) begin
        fail($sformatf("no queue left for round %s and the rounds after it", names[r]));
        break;
      end
      queue = pool.pop_front();
      if (kinds[r] == 1)
        what = $sformatf("round %s, queue %0d, 1-cycle pulse %0d cycles before the write command", names[r], queue,
                         offsets[r]);
      else
        what = $sformatf("round %s, queue %0d, %0d-cycle pulse %0d cycles after the last cell", names[r], queue,
                         lengths[r], offsets[r]);
      note($sformatf("%s begins", what));
      bundle_write_round(what, queue, kinds[r], offsets[r], lengths[r], delay, wrong, stale);
      rounds[group]++;
      if (wrong > 0)
        corrupted[group]++;
      if (stale)
        stale_count++;
      if (errors != errors_before) begin
        failed[group]++;
        failed_names[group] = {failed_names[group], " ", names[r]};
      end
    end

    note($sformatf("div_sync at the first bundle: set A %0d of %0d rounds failed (%0d with cells written wrong)%s, set B %0d of %0d (%0d)%s, %0d queues left with a status",
                   failed[0], rounds[0], corrupted[0], failed_names[0], failed[1], rounds[1], corrupted[1], failed_names[1],
                   stale_count));
    $display("FIGURE failed_rounds bundle_write_a %0d bundle_write_b %0d", failed[0], failed[1]);
    eviction_defaults();

    // the drain cannot empty a queue whose status keeps a packet
    if (stale_count > 0)
      finish_run();
    drain("div_sync at the first bundle");
  endtask
