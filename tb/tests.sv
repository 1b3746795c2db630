  // background traffic
  bit traffic_on = 1'b0;
  int traffic_pattern = 0;
  int traffic_queues[$];
  int traffic_slow_queues[$];
  int traffic_fast_queues[$];
  int traffic_backlog = 6;
  int traffic_gap_percent = 0;
  int traffic_gap_max = 20;
  int traffic_gap = -1;
  int traffic_length = 0;
  int traffic_big_percent = 0;
  int traffic_mid_percent = 0;
  int traffic_bad_percent = 0;
  int traffic_flaw_percent = 0;
  byte traffic_outcome = O_ANY;
  longint traffic_count = 0;
  int slow_count = 0;
  int fast_count = 0;

  // bench copy of the read-write registers
  logic [31:0] register_model[int];
  bit limit_written[MAX_VOQ];

  function automatic int random_length();
    int r = random_below(1000);
    if (r < traffic_big_percent * 10)
      return 2049 + random_below(9216 - 2049 + 1);
    if (r < (traffic_big_percent + traffic_mid_percent) * 10)
      return 257 + random_below(2048 - 257 + 1);
    return 64 + random_below(256 - 64 + 1);
  endfunction

  function automatic void traffic_fill();
    while (ingress_queue.size() < traffic_backlog) begin
      int q;
      int length;
      int gap = traffic_gap >= 0 ? traffic_gap : chance(traffic_gap_percent) ? 1 + random_below(traffic_gap_max) : 0;
      if (traffic_pattern == 2) begin
        // as pattern 1, with each queue drawn at random from its list
        if ((traffic_count + 1) * 31 / 64 != traffic_count * 31 / 64)
          q = traffic_slow_queues[random_below(traffic_slow_queues.size())];
        else
          q = traffic_fast_queues[random_below(traffic_fast_queues.size())];
        void'(send_packet(q, 64, gap, traffic_outcome));
      end else if (traffic_pattern == 1) begin
        // 64-byte packets back to back, 31 in 64 to the held queues, which
        // fills the HBM write channel with headers counted and leaves the
        // rest of the egress to the on-chip lane
        if ((traffic_count + 1) * 31 / 64 != traffic_count * 31 / 64)
          q = traffic_slow_queues[slow_count++ % traffic_slow_queues.size()];
        else
          q = traffic_fast_queues[fast_count++ % traffic_fast_queues.size()];
        void'(send_packet(q, 64, 0, traffic_outcome));
      end else begin
        int flaw = chance(traffic_flaw_percent) ? 1 + random_below(FLAWS) : 0;
        q = traffic_queues[random_below(traffic_queues.size())];
        length = traffic_length > 0 ? traffic_length : random_length();
        if (chance(traffic_bad_percent)) begin
          case (random_below(4))
            0: length = 48;
            1: length = 9248;
            2: length = 1 + random_below(32);
            default: if (num_voq < MAX_VOQ)
              q = num_voq + random_below(MAX_VOQ - num_voq);
          endcase
        end
        void'(send_packet(q, length, gap, traffic_outcome, flaw));
      end
      traffic_count++;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      if (traffic_on)
        traffic_fill();
    end
  end

  function automatic void register_written_model(logic [15:0] address, logic [31:0] value);
    logic [31:0] mask = register_mask(address);
    if (register_writable(address))
      register_model[int'(address)] = value & mask;
    if (address >= R_VOQ_LIMIT && address < R_VOQ_LIMIT + 4 * num_voq)
      limit_written[(address - R_VOQ_LIMIT) / 4] = 1'b1;
  endfunction

  function automatic bit register_writable(logic [15:0] address);
    if (address inside {R_CONTROL, R_EVICT_PKTS, R_EVICT_BYTES, R_EVICT_AGE, R_EVICT_RATE, R_EVICT_BURST,
                        R_RELEASE_TIME, R_DRAM_BASE})
      return 1'b1;
    return address >= R_VOQ_LIMIT && address < R_VOQ_LIMIT + 4 * num_voq && address[1:0] == 2'd0;
  endfunction

  function automatic logic [31:0] register_mask(logic [15:0] address);
    case (address)
      R_ID: return 32'hFFFF_FFFF;
      R_CONTROL: return 32'h1;
      R_EVICT_PKTS: return 32'hFFF;
      R_EVICT_BYTES: return 32'h1_FFFF;
      R_EVICT_AGE: return 32'h3FFF;
      R_EVICT_RATE: return 32'h1FF;
      R_EVICT_BURST: return 32'h3F;
      R_RELEASE_TIME: return 32'hFFFF;
      R_DRAM_BASE: return 32'hFF80_0000;
      R_FREE_CELLS: return 32'hFFF;
      default: begin
        if (address >= R_VOQ_LIMIT && address < R_VOQ_LIMIT + 4 * num_voq)
          return 32'hF_FFFF;
        if (address >= R_VOQ_STATUS && address < R_VOQ_STATUS + 4 * num_voq)
          return 32'h3_FFFF;
        return 32'hFFFF_FFFF;
      end
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [15:0] address);
    case (address)
      R_ID: return 32'h5651_4D01;
      R_CONTROL: return 32'h1;
      R_EVICT_BYTES: return 32'h4000;
      R_EVICT_RATE: return 32'h100;
      R_EVICT_BURST: return 32'h20;
      R_RELEASE_TIME: return 32'h400;
      R_CONFIG: return num_voq;
      R_FREE_CELLS: return free_at_reset();
      default: begin
        if (address >= R_VOQ_LIMIT && address < R_VOQ_LIMIT + 4 * num_voq)
          return 32'h1_8000;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic void register_model_reset();
    register_model.delete();
    foreach (GLOBAL_REGISTERS[i])
      if (register_writable(GLOBAL_REGISTERS[i]))
        register_model[int'(GLOBAL_REGISTERS[i])] = register_reset(GLOBAL_REGISTERS[i]);
    for (int q = 0; q < num_voq; q++)
      register_model[int'(R_VOQ_LIMIT) + 4 * q] = 32'h1_8000;
  endfunction

  localparam logic [15:0] GLOBAL_REGISTERS[17] = '{R_ID, R_CONTROL, R_CONFIG, R_EVICT_PKTS, R_EVICT_BYTES,
      R_EVICT_AGE, R_EVICT_RATE, R_EVICT_BURST, R_RELEASE_TIME, R_DRAM_BASE, R_DROP_LIMIT, R_DROP_BUFFER,
      R_DROP_REGION, R_FRAME_ERRORS, R_GRANT_ERRORS, R_REFUSALS, R_FREE_CELLS};
  localparam logic [15:0] UNUSED_ADDRESSES[11] = '{16'h000C, 16'h002C, 16'h003C, 16'h0058, 16'h005C,
      16'h0064, 16'h0FFC, 16'h1200, 16'h2200, 16'h3000, 16'hFFFC};
  localparam logic [15:0] UNALIGNED_ADDRESSES[6] = '{16'h0001, 16'h0006, 16'h0013, 16'h1002, 16'h1005, 16'h2003};

  // every read-write register, or the global ones and the limits written since reset
  task automatic expect_registers(bit every);
    foreach (register_model[address])
      if (every || address < int'(R_VOQ_LIMIT) || limit_written[(address - int'(R_VOQ_LIMIT)) / 4])
        reg_expect(16'(address), register_model[address]);
    reg_expect(R_ID, 32'h5651_4D01);
  endtask

  task automatic wait_sweep();
    longint start = cycle;
    while (sweep_pending && cycle - start < 3000)
      @(posedge clk_core);
    if (sweep_pending)
      fail($sformatf("the status sweep after reset reached queue %0d in 3000 cycles", sweep_next));
  endtask

  task automatic wait_quiet(string label);
    longint start = cycle;
    while (!quiet()) begin
      if (cycle - start > drain_timeout) begin
        fail($sformatf("%s: the block did not go idle", label));
        report_stuck();
        return;
      end
      wait_cycles(4);
    end
  endtask

  // CONFIG gives the queue count, which every later step uses
  task automatic read_config();
    logic [31:0] value;
    longint start = cycle;
    while (!ports_open && cycle - start < 200)
      @(posedge clk_core);
    // the ring node sees the core leave reset through its own synchronizer
    wait_cycles(24);
    ring_call(1'b0, R_CONFIG, '0, 0, '1);
    value = ring_call_value;
    if (ring_call_status == 0 && value[31:8] == 0 && value[7:0] >= 64 && value[7:0] <= 128) begin
      config_read(int'(value[7:0]));
      note($sformatf("CONFIG gives %0d queues", num_voq));
      return;
    end

    // the run goes on with the queue count of the status sweep, and fails
    fail($sformatf("CONFIG read answered status %0d and %h, not a queue count of 64 to 128", ring_call_status, value));
    while (sweep_pending && cycle - last_record_cycle < 300)
      @(posedge clk_core);
    if (sweep_pending)
      sweep_done(sweep_next);
    if (sweep_end < 64 || sweep_end > 128) begin
      fail($sformatf("the status sweep gives no queue count either (%0d records)", sweep_end));
      finish_run();
    end
    note($sformatf("the status sweep gives %0d queues", sweep_end));
    config_read(sweep_end);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(4);
    div_sync_request = 1'b1;
    wait_cycles(2);
    div_sync_request = 1'b0;
    wait_cycles(POWER_ON_CYCLES + 4);
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_reset_released();
    @(negedge clk_ring);
    #0.5;
    ring_rst_n = 1'b1;
    read_config();
    register_model_reset();
    wait_sweep();
  endtask

  // rst_n with div_sync pulsed sync_delay cycles into it, released hold
  // cycles after div_sync falls and rise_ns after a falling clk_core edge,
  // and with release_sync >= 0 div_sync pulses again that long after the rise
  task automatic core_reset(real offset_ns, int hold = 26, int sync_delay = 4, int release_sync = -1,
                            real rise_ns = -1.0);
    @(negedge clk_core);
    #(offset_ns);
    rst_n = 1'b0;
    core_reset_asserted();
    wait_cycles(sync_delay);
    div_sync_request = 1'b1;
    wait_cycles(2);
    div_sync_request = 1'b0;
    wait_cycles(hold);
    @(negedge clk_core);
    #(rise_ns >= 0.0 ? rise_ns : period_ns / 4.0);
    rst_n = 1'b1;
    core_reset_released();
    register_model_reset();
    dram_base = '0;
    if (release_sync >= 0) begin
      wait_cycles(release_sync);
      div_sync_request = 1'b1;
      wait_cycles(1 + release_sync % 2);
      div_sync_request = 1'b0;
    end
  endtask

  task automatic run_test(string name);
    string cases[$];
    power_on();
    case (name)
      "workload": test_workload();
      "random": test_random();
      "core_reset": begin
        test_core_reset();
        stale_retained_after_reset();
        hold_at_reset();
      end
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "directed_1": begin
        bundle_boundaries();
        wait_without_slot();
        age_after_departure();
        cases = '{"dr01_mixed_lengths", "dr02_stranded_packet", "dr11_small_backlog", "dr13_evict_and_grant"};
      end
      "directed_2": begin
        retained_race();
        follow_grant_timing();
        cases = '{"dr03_line_rate", "dr04_enqueue_dequeue", "dr05_grant_race", "grant_fifo_full"};
      end
      "directed_3": begin
        dr7_reset_with_reads();
        dr8_reset_phases();
        shortest_resets();
        test_mode_ports();
        crowded_buffer();
        drops_then_full_buffer();
        onchip_bytes_peak();
      end
      "directed_4": begin
        dr9_ring_reset_steps();
        dr12_div_sync_phases();
        bad_cells_stretched();
        access_while_stretched();
        eviction_toggled();
        pending_list_full();
      end
      "directed_5": begin
        fetch_round_robin();
        release_race();
        release_after_kept();
        staged_packets_peak();
        cases = '{"dr10_paused_ports", "tail_drop", "full_buffer", "full_region", "second_review"};
      end
      "murphi": cases = '{"murphi"};
      "chase_cases": chase_cases();
      "dram_cases": dram_cases();
      "enqueue_cases": enqueue_cases();
      "descriptor_cases": descriptor_cases();
      "release_time_zero": release_time_zero();
      "release_time_low": release_time_low();
      "grant_after_last_read": grant_after_last_read();
      "hbm_write_rate": hbm_write_rate();
      "line_rate": line_rate();
      "reset_at_departure": reset_at_departure();
      "div_sync_departure": div_sync_departure();
      "div_sync_eviction": div_sync_eviction();
      "div_sync_bundle_write": div_sync_bundle_write();
      "byte_count_limit": onchip_bytes_peak();
      "staged_count_limit": staged_packets_peak();
      default: fail($sformatf("no test named %s", name));
    endcase
    foreach (cases[i])
      play({"tests/cases/", cases[i], ".hex"});
  endtask

  task automatic test_workload();
    longint start;
    longint half;
    longint window = 8192;
    longint ingress_start;
    longint egress_start;
    longint write_start;
    longint read_start;
    longint grant_start[2];
    longint ingress_half;
    longint egress_half;
    longint write_half;
    longint read_half;
    logic [31:0] free_before;
    logic [31:0] free_after;
    real previous[4];

    reg_write(R_DRAM_BASE, 32'h2A80_0000);
    reg_write(R_EVICT_PKTS, 8);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);

    // held queues go to DRAM and served queues stay on-chip, and a hold yields
    // when no other grant is allowed, so the scheduler never idles with work
    traffic_slow_queues = '{0, 8, 16, 24};
    for (int q = 32; q < 64; q++)
      traffic_fast_queues.push_back(q);
    foreach (traffic_slow_queues[i])
      hold_onchip[traffic_slow_queues[i]] = 1'b1;
    hold_soft = 1'b1;
    traffic_pattern = 1;
    traffic_backlog = 8;
    traffic_on = 1'b1;

    // steady state is taken when the four rates of two 4096-cycle spans in a
    // row agree within 2%, and a DRAM path slower than the held queues' share
    // then shows as an on-chip backlog that grows at a constant rate
    for (int span = 0; span < 12; span++) begin
      real now[4];
      rates_over(4096, now);
      if (span > 0 && close_rates(now, previous))
        break;
      previous = now;
      if (span == 11)
        note("the rates did not settle within 12 spans of 4096 cycles");
    end

    // figures from the window's counts at 1.125 GHz, with every HBM beat counted
    reg_read(R_FREE_CELLS, free_before);
    // reg_read returns on a clk_ring edge; the window must open on a
    // clk_core edge, as it closes, or it reads one cycle short
    @(posedge clk_core);
    start = cycle;
    ingress_stalls = 0;
    ingress_start = ingress_accepted;
    egress_start = egress_cells;
    write_start = wr_beats_total;
    read_start = rd_beats_total;
    grant_start = lane_grants;
    idle_steps = '{0, 0, 0, 0};
    missed_steps = 0;
    wait_cycles(int'(window / 2));
    half = cycle;
    ingress_half = ingress_accepted;
    egress_half = egress_cells;
    write_half = wr_beats_total;
    read_half = rd_beats_total;
    wait_cycles(int'(window / 2));
    window = cycle - start;
    $display("FIGURE ingress_gbps %0.1f", gbps(ingress_accepted - ingress_start, 256, window));
    $display("FIGURE egress_gbps %0.1f", gbps(egress_cells - egress_start, 256, window));
    $display("FIGURE dram_write_gbps %0.1f", gbps(wr_beats_total - write_start, 512, window));
    $display("FIGURE dram_read_gbps %0.1f", gbps(rd_beats_total - read_start, 512, window));
    note($sformatf("window of %0d cycles: %0d cells in, %0d cells out, %0d beats written, %0d beats read, %0d and %0d grants",
                   window, ingress_accepted - ingress_start, egress_cells - egress_start, wr_beats_total - write_start,
                   rd_beats_total - read_start, lane_grants[0] - grant_start[0], lane_grants[1] - grant_start[1]));
    note($sformatf("halves of the window: ingress %0.1f %0.1f, egress %0.1f %0.1f, write %0.1f %0.1f, read %0.1f %0.1f Gb/s",
                   gbps(ingress_half - ingress_start, 256, half - start), gbps(ingress_accepted - ingress_half, 256, cycle - half),
                   gbps(egress_half - egress_start, 256, half - start), gbps(egress_cells - egress_half, 256, cycle - half),
                   gbps(write_half - write_start, 512, half - start), gbps(wr_beats_total - write_half, 512, cycle - half),
                   gbps(read_half - read_start, 512, half - start), gbps(rd_beats_total - read_half, 512, cycle - half)));
    note($sformatf("clk_half cycles without a grant: %0d with no credit, %0d and %0d with credits of one lane, %0d with both; %0d of them with a grant allowed",
                   idle_steps[0], idle_steps[1], idle_steps[2], idle_steps[3], missed_steps));
    reg_read(R_FREE_CELLS, free_after);
    note($sformatf("in_ready low in %0d cycles of the window; FREE_CELLS %0d before it and %0d after it",
                   ingress_stalls, free_before, free_after));
    if (missed_steps != 0)
      fail($sformatf("the scheduler model sent no grant in %0d clk_half cycles although the status allowed one", missed_steps));

    // grant latency: single grants to an idle on-chip lane, with eviction still set up
    traffic_on = 1'b0;
    hold_soft = 1'b0;
    drain("workload");
    for (int i = 0; i < 8; i++) begin
      int q = 32 + i;
      longint since = cycle;
      grant_percent = 0;
      void'(send_packet(q, 64 * (1 + i % 4), 0, O_DELIVER));
      wait_ingress_done();
      while ((!probe_ready() || eligible(0, q) == 0) && cycle - since < 5000)
        @(posedge clk_core);
      if (cycle - since >= 5000) begin
        fail($sformatf("no idle on-chip lane for a latency probe of queue %0d (credits %0d %0d, idle %0d cycles, queue on-chip %0d evicted %b)",
                       q, credits[0], credits[1], cycle - last_egress_cycle, record_onchip[q], record_evicted[q]));
        break;
      end
      grant_once(q, 0);
      wait_for("latency probe", 2000, 4, 0, 0);
    end
    grant_percent = 100;
    drain("latency probes");
    if (probe_count == 0)
      fail("no grant latency was measured");
    $display("FIGURE grant_latency_cycles %0d", probe_worst);
  endtask

  // ingress, egress, HBM write and HBM read over the next span of cycles
  task automatic rates_over(int span, output real rates[4]);
    longint start = cycle;
    longint counts[4] = '{ingress_accepted, egress_cells, wr_beats_total, rd_beats_total};
    wait_cycles(span);
    rates[0] = gbps(ingress_accepted - counts[0], 256, cycle - start);
    rates[1] = gbps(egress_cells - counts[1], 256, cycle - start);
    rates[2] = gbps(wr_beats_total - counts[2], 512, cycle - start);
    rates[3] = gbps(rd_beats_total - counts[3], 512, cycle - start);
  endtask

  function automatic bit close_rates(real a[4], real b[4]);
    for (int i = 0; i < 4; i++)
      if (a[i] > 1.02 * b[i] || b[i] > 1.02 * a[i] || a[i] == 0.0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic real gbps(longint units, int bits, longint cycles);
    return real'(units) * real'(bits) * 1.125 / real'(cycles);
  endfunction

  task automatic test_random();
    logic [31:0] value;
    int region_queue;
    int ports = num_voq / 8;

    // mixed traffic with eviction, return, tail drop, bad frames and flawed sidebands
    reg_write(R_DRAM_BASE, {9'(random32()), 23'd0});
    reg_write(R_EVICT_PKTS, 6 + random_below(12));
    reg_write(R_EVICT_BYTES, 4096 + random_below(12288));
    reg_write(R_EVICT_AGE, random_below(2));
    reg_write(R_RELEASE_TIME, 64 + random_below(512));
    reg_write(R_EVICT_RATE, 128 + random_below(129));
    for (int i = 0; i < 24; i++)
      traffic_queues.push_back(random_below(num_voq));
    for (int i = 0; i < 4; i++)
      reg_write(R_VOQ_LIMIT + 16'(4 * traffic_queues[i]), 2000 + random_below(6000));
    traffic_mid_percent = 25;
    traffic_big_percent = 5;
    traffic_gap_percent = 20;
    traffic_bad_percent = 2;
    traffic_flaw_percent = 2;

    // three rounds, the last two with long stalls on the hbm and east ports
    for (int round = 0; round < 3; round++) begin
      out_ready_mode = round == 0 ? random_below(4) : 1 + 2 * (round - 1);
      cmd_ready_mode = round == 0 ? random_below(4) : 3 - 2 * (round - 1);
      wr_ready_mode = round == 0 ? random_below(4) : 3;
      grant_percent = 60 + random_below(41);
      note($sformatf("round %0d: out_ready mode %0d, hbm ready modes %0d %0d, grants %0d%%",
                     round, out_ready_mode, cmd_ready_mode, wr_ready_mode, grant_percent));
      traffic_on = 1'b1;
      for (int step = 0; step < 4; step++) begin
        pause_mask = 16'(random32()) & 16'(random32());
        for (int i = 0; i < 4; i++)
          hold_onchip[traffic_queues[random_below(traffic_queues.size())]] = chance(50);
        wait_cycles(700);
      end
      traffic_on = 1'b0;
      drain("random traffic");
    end

    // back-to-back one-cell packets with a bad length put two admissions in
    // one clk_half cycle, so the ingress must stall and lose none
    for (int i = 0; i < 24; i++) begin
      int q = traffic_queues[i];
      void'(send_packet(q, 1 + random_below(32), 0, O_FRAME));
      if (i % 4 == 3)
        void'(send_packet(q, 64 + 32 * random_below(4), 0, O_DELIVER));
    end
    drain("one-cell bad frames");

    // full buffer: no eviction and no grants
    reg_write(R_CONTROL, 0);
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    pause_mask = 16'hFFFF;
    for (int i = 0, offered = 0; offered < free_at_reset() + 700; i++) begin
      int length = 2048 + random_below(7169);
      void'(send_packet(ports * (i % 8) + i / 8 % ports, length, 0, O_ANY));
      offered += cells_of(length);
    end
    wait_ingress_done();
    wait_cycles(200);
    reg_read(R_DROP_BUFFER, value);
    if (value == counter_base[1])
      fail($sformatf("%0d cells were offered to a buffer of %0d with no grants, and DROP_BUFFER did not rise",
                     free_at_reset() + 700, free_at_reset()));
    drain("full buffer");
    reg_write(R_CONTROL, 1);

    // full DRAM region: 62-cell packets make one full bundle each
    region_queue = random_below(num_voq);
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_VOQ_LIMIT + 16'(4 * region_queue), 32'hF_FFFF);
    pause_mask = 16'(1) << (region_queue / 8);
    set_mark();
    for (int i = 0; i < 32; i++)
      void'(send_packet(region_queue, 1984, random_below(30), O_DELIVER));
    wait_for("32 bundles", 100000, 0, region_queue, 32);
    wait_cycles(100);
    for (int i = 0; i < 3; i++)
      void'(send_packet(region_queue, 64 + random_below(2000), 0, O_REGION));
    wait_ingress_done();
    wait_cycles(100);
    reg_expect(R_VOQ_STATUS + 16'(4 * region_queue), 32'd1 | (32'd32 << 12));
    drain("full region");
  endtask

  // the driver shows a first cell from the release on, so the first open cycle takes it
  task automatic first_open_check(int round);
    longint release_at = cycle;
    longint open_at = -1;
    while (cycle - release_at < 40) begin
      @(negedge clk_core);
      if (in_ready === 1'b1) begin
        open_at = cycle;
        break;
      end
    end
    wait_cycles(2);
    if (open_at < 0)
      fail("in_ready did not rise within 40 cycles of the rst_n release");
    else if (ingress_last_first_cycle != open_at + 1)
      fail($sformatf("the first cell offered after the reset was not taken in the first open cycle (open %0d, taken %0d)",
                     open_at, ingress_last_first_cycle));
    else
      note($sformatf("reset %0d: in_ready rose %0d cycles after rst_n, and took a first cell at once", round, open_at - release_at));
  endtask

  // a register write whose request reaches the ring node near a core reset
  // edge, where status 1 leaves the register at its reset value and a write
  // done just before the assertion is cleared by the reset
  task automatic timed_write(int round, int status, logic [31:0] value, bit at_assertion);
    logic [31:0] now;
    reg_read(R_EVICT_PKTS, now);
    if (status != 0 && status != 1)
      fail($sformatf("reset %0d: a write near the reset answered with status %0d", round, status));
    else if (at_assertion && status == 0 && now != 32'd0)
      fail($sformatf("reset %0d: a write done as rst_n fell survived the reset (EVICT_PKTS %h)", round, now));
    else if (status == 0 && !at_assertion && now != value)
      fail($sformatf("reset %0d: a write answered with status 0 near the release left EVICT_PKTS at %h, not %h",
                     round, now, value));
    else if (status == 1 && now != 32'd0)
      fail($sformatf("reset %0d: a write answered with status 1 was applied (EVICT_PKTS %h)", round, now));
    else
      note($sformatf("reset %0d: the write near the reset answered with status %0d", round, status));
    register_model[int'(R_EVICT_PKTS)] = now;
  endtask

  task automatic test_core_reset();
    int status;
    int timed_status;

    reg_write(R_EVICT_PKTS, 6);
    reg_write(R_EVICT_BYTES, 0);
    for (int q = 0; q < 16; q++)
      traffic_queues.push_back(q * (num_voq / 16) + q % (num_voq / 16));
    hold_onchip[0] = 1'b1;
    hold_onchip[9] = 1'b1;
    traffic_mid_percent = 20;
    traffic_on = 1'b1;

    // round 0 makes accesses during a long rst_n, round 1 sends a write just
    // as rst_n falls, round 2 holds rst_n for the minimum and raises it just
    // before a clk_core edge, round 3 pulses div_sync during the release
    for (int round = 0; round < 4; round++) begin
      int starts = ring_own_starts;
      wait_cycles(2500);
      ingress_resume = 1'b0;
      stray_grant = 1'b1;
      timed_status = -1;
      fork
        begin
          case (round)
            0: core_reset(0.1, 400);
            1: begin
              while (ring_own_starts == starts)
                @(posedge clk_ring);
              repeat (5) @(posedge clk_ring);
              core_reset(0.3, 300);
            end
            2: core_reset(0.4, RESET_HOLD_MIN, 0, -1, period_ns / 2.0 - 0.02);
            default: core_reset(0.7, RESET_HOLD_MIN, 3, 3);
          endcase
          first_open_check(round);
          stray_grant = 1'b0;
        end
        begin
          case (round)
            0: begin
              wait (rst_n === 1'b0);
              wait_cycles(30);
              ring_call(1'b0, R_ID, '0, 0, '1);
              status = ring_call_status;
              if (status != 1)
                fail($sformatf("register read during rst_n answered with status %0d", status));
              ring_call(1'b1, R_EVICT_PKTS, 32'h7, 0, '1);
              status = ring_call_status;
              if (status != 1)
                fail($sformatf("register write during rst_n answered with status %0d", status));
            end
            1: begin
              ring_call(1'b1, R_EVICT_PKTS, 32'h155 + round, 0, '1);
              timed_status = ring_call_status;
            end
            default: begin
              wait (rst_n === 1'b0);
              wait (rst_n === 1'b1);
              repeat (3 * (round - 2)) @(posedge clk_ring);
              ring_call(1'b1, R_EVICT_PKTS, 32'h155 + round, 0, '1);
              timed_status = ring_call_status;
            end
          endcase
        end
      join
      wait_sweep();
      if (round > 0)
        timed_write(round, timed_status, 32'h155 + round, round == 1);
      expect_registers(1'b0);
      reg_write(R_EVICT_PKTS, 6);
      reg_write(R_EVICT_BYTES, 0);
    end
    traffic_on = 1'b0;
    drain("core resets");
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    int status;

    reg_write(R_EVICT_PKTS, 10);
    reg_write(R_EVICT_BYTES, 32'h2000);
    reg_write(R_RELEASE_TIME, 32'h155);
    reg_write(R_EVICT_RATE, 32'hC0);
    reg_write(R_VOQ_LIMIT + 16'(4 * 5), 32'h2_3456);
    for (int q = 0; q < 32; q++)
      traffic_queues.push_back(q);
    hold_onchip[2] = 1'b1;
    traffic_gap_percent = 100;
    traffic_gap_max = 30;
    traffic_outcome = O_DELIVER;
    traffic_on = 1'b1;
    wait_cycles(2000);

    for (int round = 0; round < 3; round++) begin
      int starts = ring_own_starts;
      ring_pass(2'd3, 2'd0, 4'd2, 16'hE000 + 16'(round), random32());
      ring_pass(2'd1, 2'd0, 4'd3, 16'hE100 + 16'(round), random32());
      fork
        begin
          ring_call(round == 1, round == 1 ? R_EVICT_BURST : R_ID, 32'h11, 0, '1);
          status = ring_call_status;
          value = ring_call_value;
        end
        begin
          while (ring_own_starts == starts)
            @(posedge clk_ring);
          repeat (4 + 5 * round) @(posedge clk_ring);
          ring_reset(4, 0.7 * round);
        end
      join
      if (round != 1 && status == 0 && value != 32'h5651_4D01)
        fail($sformatf("ID read across a ring reset answered %h", value));

      // queued at the release, so its first byte comes in the first cycle allowed
      reg_expect(R_EVICT_PKTS, 32'd10);
      if (round == 1) begin
        reg_read(R_EVICT_BURST, value);
        if (value != 32'h20 && value != 32'h11)
          fail($sformatf("EVICT_BURST reads %h after a write cut by ring_rst_n", value));
        register_model[int'(R_EVICT_BURST)] = value;
      end
      wait_cycles(1500);
    end

    // input runs on across the release with no idle byte, so two whole
    // write requests in it must be ignored
    ring_cut_address = R_EVICT_PKTS;
    ring_cut_marker = 32'h0000_0ABC;
    ring_cut_armed = 1'b1;
    ring_reset(5, 0.3);
    reg_expect(R_EVICT_PKTS, 32'd10);

    expect_registers(1'b0);
    traffic_on = 1'b0;
    drain("ring resets");
  endtask

  task automatic expect_status(bit write, logic [15:0] address, int expected, string what);
    string kind = "read";
    if (write)
      kind = "write";
    ring_call(write, address, write ? 32'hFFFF_FFFF : 32'h0, 0, '1);
    if (ring_call_status != expected)
      fail($sformatf("%s of %s 0x%04h answered with status %0d, expected %0d", kind, what, address, ring_call_status,
                     expected));
  endtask

  task automatic test_registers();
    logic [31:0] value;

    // reset values with the block idle
    foreach (GLOBAL_REGISTERS[i])
      reg_expect(GLOBAL_REGISTERS[i], register_reset(GLOBAL_REGISTERS[i]));
    for (int q = 0; q < num_voq; q++) begin
      reg_expect(R_VOQ_LIMIT + 16'(4 * q), 32'h1_8000);
      reg_expect(R_VOQ_STATUS + 16'(4 * q), 32'h0);
    end

    // no register: unused, unaligned, and queues of CONFIG or more
    foreach (UNUSED_ADDRESSES[i]) begin
      expect_status(1'b0, UNUSED_ADDRESSES[i], 2, "unused address");
      expect_status(1'b1, UNUSED_ADDRESSES[i], 2, "unused address");
    end
    foreach (UNALIGNED_ADDRESSES[i]) begin
      expect_status(1'b0, UNALIGNED_ADDRESSES[i], 2, "unaligned address");
      expect_status(1'b1, UNALIGNED_ADDRESSES[i], 2, "unaligned address");
    end
    for (int q = num_voq; q < MAX_VOQ; q = (q < MAX_VOQ - 1) ? MAX_VOQ - 1 : MAX_VOQ) begin
      expect_status(1'b0, R_VOQ_LIMIT + 16'(4 * q), 2, "queue limit beyond CONFIG at");
      expect_status(1'b1, R_VOQ_LIMIT + 16'(4 * q), 2, "queue limit beyond CONFIG at");
      expect_status(1'b0, R_VOQ_STATUS + 16'(4 * q), 2, "queue status beyond CONFIG at");
    end
    expect_registers(1'b0);
    reg_expect(R_VOQ_LIMIT, 32'h1_8000);
    reg_expect(R_VOQ_LIMIT + 16'd4, 32'h1_8000);

    // read-back under traffic, with other nodes' frames passing
    for (int q = 40; q < 56; q++)
      traffic_queues.push_back(q);
    traffic_gap_percent = 100;
    traffic_gap_max = 30;
    traffic_outcome = O_DELIVER;
    traffic_on = 1'b1;
    foreach (GLOBAL_REGISTERS[i]) begin
      logic [15:0] address = GLOBAL_REGISTERS[i];
      if (!register_writable(address))
        continue;
      ring_pass(2'd2, 2'd0, 4'd1, 16'hE200 + 16'(i), random32());
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, register_mask(address));
      reg_write(address, 32'hA5A5_A5A5 | 32'h0000_0800);
      reg_expect(address, (32'hA5A5_A5A5 | 32'h0000_0800) & register_mask(address));
      reg_write(address, register_reset(address));
    end
    for (int q = 0; q < num_voq; q++) begin
      logic [31:0] pattern = (q % 2 == 1) ? 32'hFFFF_FFFF : 32'h0005_A5A5 + 32'(q);
      if (q % 16 == 0)
        ring_pass(2'd3, 2'd2, 4'd0, 16'hE300 + 16'(q), random32());
      reg_write(R_VOQ_LIMIT + 16'(4 * q), pattern);
      reg_expect(R_VOQ_LIMIT + 16'(4 * q), pattern & 32'hF_FFFF);
    end

    // a dense run of passing frames delays the response but never meets it
    ring_gap = 0;
    fork
      reg_expect(R_ID, 32'h5651_4D01);
      begin
        repeat (2) @(posedge clk_ring);
        for (int i = 0; i < 6; i++)
          ring_pass(2'd1, 2'd0, 4'd2 + 4'(i), 16'hE400 + 16'(i), random32());
      end
    join
    ring_gap = 2;

    // a second request while the first is open is dropped without a response
    fork
      reg_expect(R_EVICT_AGE, register_model[int'(R_EVICT_AGE)]);
      begin
        repeat (2) @(posedge clk_ring);
        ring_extra_request(1'b1, R_EVICT_AGE, 32'h0000_1234);
      end
    join
    wait_cycles(200);
    reg_expect(R_EVICT_AGE, register_model[int'(R_EVICT_AGE)]);
    traffic_on = 1'b0;
    drain("register traffic");

    // writes to read-only registers answer status 0 and change nothing
    reg_write(R_ID, 32'h0);
    reg_write(R_CONFIG, 32'hFF);
    reg_write(R_FREE_CELLS, 32'h0);
    reg_write(R_DROP_LIMIT, 32'h1234);
    reg_write(R_VOQ_STATUS + 16'(4 * 3), 32'hFFFF_FFFF);
    reg_expect(R_CONFIG, num_voq);
    reg_expect(R_FREE_CELLS, free_at_reset());
    reg_expect(R_DROP_LIMIT, counter_base[0]);
    reg_expect(R_VOQ_STATUS + 16'(4 * 3), 32'h0);
    expect_registers(1'b1);
    if (ring_passed == 0)
      fail("no frame of another node passed the ring node");
  endtask

  // DR-7: rst_n with reads outstanding and a write burst in progress
  task automatic dr7_reset_with_reads();
    longint start;
    int reads;
    note("case DR-7 reset with reads outstanding and a write burst in progress");
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_EVICT_BYTES, 0);
    for (int q = 20; q < 25; q++) begin
      hold_onchip[q] = 1'b1;
      hold_dram[q] = 1'b1;
    end
    // long bundles of one queue with short ones of four others between
    // them, so that the short ones' reads are out while a long one is written
    for (int i = 0; i < 3; i++)
      void'(send_packet(24, 1984, 0, O_ANY));
    for (int q = 20; q < 24; q++)
      void'(send_packet(q, 64, 0, O_ANY));
    start = cycle;
    reads = 0;
    while (cycle - start < 20000) begin
      reads = read_commands.size() + read_active;
      if (write_beat >= 12 && (reads >= 2 || (reads >= 1 && cycle - start > 3000)))
        break;
      @(posedge clk_core);
    end
    note($sformatf("reset with %0d reads outstanding and %0d beats of a write burst taken", reads, write_beat));
    if (reads == 0 || write_beat < 12)
      fail("DR-7 did not reach reads outstanding during a write burst");
    core_reset(0.3);
    wait_sweep();
    clear_holds();

    // the same queues after the reset: no old beat lands in them
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_EVICT_BYTES, 0);
    set_mark();
    for (int q = 20; q < 25; q++) begin
      hold_onchip[q] = 1'b1;
      void'(send_packet(q, 64 + 500 * (q - 20), 0, O_DELIVER));
      void'(send_packet(q, 1984, 0, O_DELIVER));
    end
    for (int q = 20; q < 25; q++) begin
      wait_for($sformatf("queue %0d after the reset", q), 10000, 3, q, 2);
      if (delivered_since_mark[q] < 2)
        break;
    end
    drain("DR-7");
  endtask

  // DR-8: rst_n at every phase of an ingress packet and of an HBM burst
  task automatic dr8_reset_phases();
    int key;
    longint start;
    note("case DR-8 reset at every phase of an ingress packet");
    ingress_resume = 1'b1;
    stray_grant = 1'b1;
    for (int k = 0; k <= 5; k++) begin
      for (int o = 0; o < 2; o++) begin
        key = send_packet(3, 160, 0, O_ANY);
        void'(send_packet(4, 64, 0, O_ANY));
        start = cycle;
        while (cycle - start < 5000) begin
          if (k < 5 && ingress_active && ingress_packet.key == key && ingress_cell >= k)
            break;
          if (k == 5 && packet_state[key] == P_COMPLETE)
            break;
          @(posedge clk_core);
        end
        // o = 0 falls 300 ps before a clk_core edge, as in the review's case,
        // and every other reset holds rst_n for the minimum
        core_reset(o == 0 ? period_ns / 2.0 - 0.3 : 0.05, k % 2 == 1 ? RESET_HOLD_MIN : 26);
        wait_sweep();
        set_mark();
        void'(send_packet(3, 96, 0, O_DELIVER));
        void'(send_packet(4, 64, 0, O_DELIVER));
        wait_for("packets after the reset", 5000, 3, 3, 1);
        wait_for("packets after the reset", 5000, 3, 4, 1);
      end
    end

    note("case DR-8 reset at every phase of an HBM write and read burst");
    for (int k = 0; k < 9; k++) begin
      int beats[9] = '{0, 1, 2, 12, 31, 32, 1, 5, 31};
      bit on_read = k >= 6;
      longint base;
      reg_write(R_EVICT_PKTS, 1);
      reg_write(R_EVICT_BYTES, 0);
      hold_onchip[10] = 1'b1;
      hold_dram[10] = !on_read;
      base = on_read ? rd_beats_total : wr_beats_total;
      void'(send_packet(10, 1984, 0, O_ANY));
      start = cycle;
      while ((on_read ? rd_beats_total : wr_beats_total) - base < beats[k] && cycle - start < 20000)
        @(posedge clk_core);
      if (beats[k] == 0)
        while (!hbm_cmd_valid && cycle - start < 20000)
          @(posedge clk_core);
      core_reset(0.1 + 0.05 * k);
      wait_sweep();
      clear_holds();
      set_mark();
      void'(send_packet(10, 1984, 0, O_DELIVER));
      void'(send_packet(11, 64, 0, O_DELIVER));
      wait_for("queue 10 after the reset", 10000, 3, 10, 1);
      wait_for("queue 11 after the reset", 10000, 3, 11, 1);
    end
    stray_grant = 1'b0;
    drain("DR-8");
  endtask

  // DR-9: ring_rst_n at each step of a register write
  task automatic dr9_ring_reset_steps();
    logic [15:0] target[2] = '{R_RELEASE_TIME, R_VOQ_LIMIT + 16'(4 * 50)};
    logic [31:0] old_value[2] = '{32'h5A5A, 32'h5_5555};
    logic [31:0] new_value[2] = '{32'hA5A5, 32'hA_AAAA};
    note("case DR-9 ring reset at each step of a register write");
    for (int q = 40; q < 48; q++)
      traffic_queues.push_back(q);
    traffic_gap_percent = 50;
    traffic_on = 1'b1;
    for (int step = 0; step < 32; step++) begin
      int t = step % 2;
      int starts;
      int status = 0;
      logic [31:0] value;
      reg_write(target[t], old_value[t]);
      starts = ring_own_starts;
      fork
        begin
          ring_call(1'b1, target[t], new_value[t], 0, '1);
          status = ring_call_status;
        end
        begin
          while (ring_own_starts == starts)
            @(posedge clk_ring);
          repeat (step) @(posedge clk_ring);
          ring_reset(3, 0.65 * (step % 3));
        end
      join
      ring_call(1'b0, target[t], '0, 1, '1);
      value = ring_call_value;
      if (ring_call_status == 0) begin
        if (value != old_value[t] && value != new_value[t])
          fail($sformatf("ring reset %0d cycles into a write left %h in 0x%04h (old %h, new %h)",
                         step, value, target[t], old_value[t], new_value[t]));
        if (status == 0 && value != new_value[t])
          fail($sformatf("write acknowledged before ring reset at step %0d was not applied", step));
        register_model[int'(target[t])] = value;
      end else begin
        reg_write(target[t], old_value[t]);
      end
    end
    expect_registers(1'b1);
    traffic_on = 1'b0;
    drain("DR-9");
  endtask

  // DR-12: div_sync at each phase with the north and south ports idle
  task automatic dr12_div_sync_phases();
    note("case DR-12 div_sync at each phase between bursts of traffic");
    reg_write(R_EVICT_PKTS, 4);
    reg_write(R_EVICT_BYTES, 0);
    traffic_queues.delete();
    for (int q = 48; q < 56; q++)
      traffic_queues.push_back(q);
    hold_onchip[48] = 1'b1;
    traffic_gap_percent = 10;
    for (int p = 0; p < 8; p++) begin
      traffic_on = 1'b1;
      wait_cycles(500);
      traffic_on = 1'b0;
      wait_ingress_done();
      hold_onchip[48] = 1'b0;
      wait_quiet("DR-12");
      while (phase_now != 2'(p))
        @(posedge clk_core);
      div_sync_request = 1'b1;
      wait_cycles(1 + p / 4);
      div_sync_request = 1'b0;
      hold_onchip[48] = 1'b1;
    end
    traffic_on = 1'b0;
    drain("DR-12");
  endtask


  // div_sync is held over a run of three or four bad cells, so that they fall
  // in one clk_half period. The enqueue's count saturates at 3 in such a
  // period, so four bad cells add 3 to FRAME_ERRORS.
  task automatic bad_cells_stretched();
    note("case three and four bad cells in one clk_half period stretched by div_sync");
    for (int i = 0; i < 4; i++) begin
      int queue = 56 + i;
      int flaw = 7 + i % 2;
      int key;
      wait_quiet("bad cells under div_sync");
      set_mark();
      key = send_packet(queue, 32 * 12 + 8 * i, 0, O_DELIVER, flaw);
      while (!(ingress_active && ingress_packet.key == key))
        @(posedge clk_core);
      div_sync_request = 1'b1;
      wait_cycles(20 + i);
      if (ingress_active && ingress_packet.key == key && ingress_cell <= 6)
        fail($sformatf("in_ready held back cell %0d while div_sync was high, so the bad cells missed the stretched period",
                       ingress_cell));
      div_sync_request = 1'b0;
      if (flaw == 8)
        packet_flaw[key] = 3;
      wait_for("a packet with bad cells", 2000, 3, queue, 1);
    end
    drain("bad cells under div_sync");
  endtask

  // rst_n held for the minimum after a div_sync pulse in its first cycle, at
  // every divider phase and with the rise far from and close to an edge
  task automatic shortest_resets();
    note("case shortest rst_n at every divider phase");
    ingress_resume = 1'b1;
    for (int p = 0; p < 8; p++) begin
      while (phase_now != 2'(p % 4))
        @(posedge clk_core);
      if (p < 4)
        note($sformatf("rst_n falls in a phase %0d cycle and rises a quarter cycle after a falling edge", p));
      else
        note($sformatf("rst_n falls in a phase %0d cycle and rises 20 ps before a rising edge", p - 4));
      core_reset(0.1, RESET_HOLD_MIN, 0, -1, p < 4 ? period_ns / 4.0 : period_ns / 2.0 - 0.02);
      wait_sweep();
      set_mark();
      void'(send_packet(6, 100 + 32 * p, 0, O_DELIVER));
      void'(send_packet(7, 64, 0, O_DELIVER));
      wait_for("queue 6 after the reset", 5000, 3, 6, 1);
      wait_for("queue 7 after the reset", 5000, 3, 7, 1);
    end
    drain("shortest resets");
  endtask

  // test_mode holds every domain out of reset with its ports open, also
  // while rst_n is low
  task automatic test_mode_ports();
    note("case test_mode high during rst_n");
    wait_quiet("test_mode");
    ingress_hold = 1'b1;
    @(negedge clk_core);
    rst_n = 1'b0;
    core_reset_asserted();
    wait_cycles(CLOSE_CYCLES + 4);
    test_mode_request = 1'b1;
    wait_cycles(12);
    if (in_ready !== 1'b1 || hbm_rd_ready !== 1'b1)
      fail($sformatf("test_mode is high during rst_n but in_ready is %b and hbm_rd_ready %b", in_ready, hbm_rd_ready));
    test_mode_request = 1'b0;
    wait_cycles(4);
    div_sync_request = 1'b1;
    wait_cycles(2);
    div_sync_request = 1'b0;
    wait_cycles(20);
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_reset_released();
    register_model_reset();
    dram_base = '0;
    ingress_hold = 1'b0;
    wait_sweep();
    set_mark();
    void'(send_packet(12, 200, 0, O_DELIVER));
    void'(send_packet(13, 64, 0, O_DELIVER));
    wait_for("queue 12 after test_mode", 5000, 3, 12, 1);
    wait_for("queue 13 after test_mode", 5000, 3, 13, 1);
    drain("test_mode");
  endtask


  // Paused queues fill the buffer to its last few cells, so the packets of
  // the open port get their cells from one or two banks. Their link writes
  // then crowd one link macro, and last-cell words and descriptor links go
  // through the link store's hold. The buffer is then filled to its last
  // cell and emptied by the eviction engine, whose frees land in banks with
  // no free cell.
  task automatic crowded_buffer();
    note("case link writes crowded into one macro by a nearly full buffer, then a full buffer evicted");
    wait_quiet("crowded buffer");
    reg_write(R_CONTROL, 0);
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    pause_mask = 16'hFFFE;
    for (int i = 0, offered = 0; offered < free_at_reset() - 300; i++) begin
      int length = 4096 + 512 * (i % 9);
      void'(send_packet(8 + i % (num_voq - 8), length, 0, O_ANY));
      offered += cells_of(length);
    end
    fill_to(18);

    // packets of two, three and four cells to one or two queues
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 300; i++)
        void'(send_packet(i % (1 + round % 2), 64 + 32 * (round / 2), 0, O_ANY));
      wait_ingress_done();
      wait_cycles(300);
    end

    pause_mask = 16'hFFFF;
    fill_to(1);
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_CONTROL, 1);
    wait_cycles(600);

    // the rest leaves on-chip
    reg_write(R_CONTROL, 0);
    drain("crowded buffer");
    reg_write(R_CONTROL, 1);
    eviction_defaults();
  endtask

  // Cells written before a drop verdict return to the free maps, so after
  // tail drops the buffer still takes exactly FREE_CELLS cells.
  task automatic drops_then_full_buffer();
    int dropped = 44;
    int kept = 45;
    int left;
    longint start;
    logic [31:0] value;
    note("case tail drops with cells written before the verdict, then the buffer filled to its last cell");
    wait_quiet("drops then full buffer");
    reg_write(R_VOQ_LIMIT + 16'(4 * dropped), 32'd0);
    for (int i = 0; i < 48; i++) begin
      void'(send_packet(dropped, 32 * (3 + i % 6), i % 3, O_LIMIT));
      if (i % 4 == 0)
        void'(send_packet(kept, 64, 0, O_DELIVER));
    end
    drain("tail drops before a full buffer");
    reg_write(R_VOQ_LIMIT + 16'(4 * dropped), 32'h1_8000);

    // no eviction and no grants
    reg_write(R_CONTROL, 0);
    pause_mask = 16'hFFFF;
    left = free_at_reset();
    for (int i = 0; left > 0; i++) begin
      int cells = left > 65 ? 64 : (left > 64 ? 33 : left);
      void'(send_packet(8 + i % (num_voq - 8), 32 * cells, 0, O_DELIVER));
      left -= cells;
    end
    start = cycle;
    while (!ingress_idle() && cycle - start < 3 * free_at_reset())
      @(posedge clk_core);
    wait_cycles(50);
    reg_read(R_FREE_CELLS, value);
    if (!ingress_idle() || value != 0)
      fail($sformatf("%0d free cells offered to paused queues after tail drops, but FREE_CELLS is %0d and the ingress is %s",
                     free_at_reset(), value, ingress_idle() ? "idle" : "stalled"));

    // the drain waits for the ingress, so a stalled packet needs the grants first
    pause_mask = '0;
    reg_write(R_CONTROL, 1);
    drain("buffer filled to its last cell");
  endtask

  // 64-byte packets to paused queues until FREE_CELLS is at most the target
  task automatic fill_to(int target);
    logic [31:0] value;
    wait_ingress_done();
    wait_cycles(100);
    reg_read(R_FREE_CELLS, value);
    for (int round = 0; value > target; round++) begin
      if (round == 20) begin
        fail($sformatf("FREE_CELLS stays at %0d while 64-byte packets are offered", value));
        break;
      end
      for (int k = 0; k < (value - target + 1) / 2; k++)
        void'(send_packet(8 + (7 * round + k) % (num_voq - 8), 64, 0, O_ANY));
      wait_ingress_done();
      wait_cycles(60);
      reg_read(R_FREE_CELLS, value);
    end
  endtask

  // CONTROL falls and rises while the eviction engine keeps asking for
  // heads, so some requests are answered after eviction was turned off
  task automatic eviction_toggled();
    note("case eviction turned off and on while queues are being evicted");
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_EVICT_BYTES, 0);
    traffic_queues.delete();
    for (int q = 0; q < 32; q++)
      traffic_queues.push_back(2 * q + 1);
    traffic_gap_percent = 100;
    traffic_gap_max = 12;
    traffic_on = 1'b1;
    wait_cycles(400);
    for (int i = 0; i < 16; i++) begin
      reg_write(R_CONTROL, 0);
      reg_write(R_CONTROL, 1);
      wait_cycles(7 * i);
    end
    traffic_on = 1'b0;
    drain("eviction toggled");
    eviction_defaults();
  endtask

  // div_sync stops clk_half just after the register file has acknowledged a
  // read, so the acknowledge is still high when the next request arrives
  task automatic access_while_stretched();
    note("case register requests while div_sync holds the register file's clock");
    wait_quiet("access while stretched");
    for (int k = 0; k < 8; k++) begin
      int starts = ring_own_starts;
      fork
        begin
          reg_expect(R_ID, 32'h5651_4D01);
          reg_expect(R_CONFIG, num_voq);
        end
        begin
          while (ring_own_starts == starts)
            @(posedge clk_ring);
          repeat (7) @(posedge clk_ring);
          wait_cycles(12 + 4 * k);
          div_sync_request = 1'b1;
          wait_cycles(300);
          div_sync_request = 1'b0;
        end
      join
    end
  endtask

  // A departure reloads the head age from the arrival time that the last
  // cell's link word carries for the next packet. Each queue's first packet
  // leaves more than two age units after its second arrived, so an age
  // restarted at the departure would evict at least a unit late. Each grant
  // after the first is followed by a one-cycle div_sync pulse, one cycle
  // later than for the queue before and while the south port is idle, so
  // that one pulse stretches the clk_half period that carries the departure
  // to three clk_core cycles.
  task automatic age_after_departure();
    int queues[7] = '{50, 51, 52, 53, 54, 55, 56};
    longint start;
    note("case head age of the next packet after an on-chip departure");
    wait_quiet("age after departure");
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 4);
    set_mark();
    start = cycle;
    foreach (queues[i]) begin
      hold_onchip[queues[i]] = 1'b1;
      hold_dram[queues[i]] = 1'b1;
      void'(send_packet(queues[i], 64, 0, O_DELIVER));
      void'(send_packet(queues[i], 64, 0, O_DELIVER));
    end
    foreach (queues[i])
      wait_for($sformatf("queue %0d on-chip", queues[i]), 3000, 1, queues[i], 2);
    while (cycle < start + 2600)
      @(posedge clk_core);

    foreach (queues[i]) begin
      grant_once(queues[i], 0);
      if (i > 0) begin
        wait_cycles(2);
        while (cycle < last_grant_edge + 9 + i)
          @(posedge clk_core);
        div_sync_request = 1'b1;
        @(negedge clk_core);
        if (sch_req_valid !== 1'b0)
          fail($sformatf("the div_sync pulse after the grant to queue %0d met a status record", queues[i]));
        @(posedge clk_core);
        div_sync_request = 1'b0;
      end
      wait_for($sformatf("the first packet of queue %0d", queues[i]), 3000, 3, queues[i], 1);
    end

    // the second packets are four units old between three and four units after they arrived
    while (cycle < start + 3 * AGE_UNIT)
      @(posedge clk_core);
    foreach (queues[i])
      if (record_evicted[queues[i]])
        fail($sformatf("queue %0d was evicted %0d cycles after its packets arrived, before its head was four age units old",
                       queues[i], cycle - start));
    while (cycle < start + 4 * AGE_UNIT + 400)
      @(posedge clk_core);
    foreach (queues[i]) begin
      if (!record_evicted[queues[i]])
        fail($sformatf("queue %0d is still on-chip %0d cycles after its packets arrived, more than four age units",
                       queues[i], cycle - start));
    end
    clear_holds();
    eviction_defaults();
    drain("age after departure");
  endtask

  task automatic eviction_defaults();
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 32'h4000);
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_RELEASE_TIME, 32'h400);
  endtask

  function automatic bit [15:0] port_bit(int queue);
    return 16'(1) << (queue / 8);
  endfunction

  // packets of one evicted queue that end at, one cell short of and just past
  // a bundle end, and packets over two and three bundles, while two paused
  // queues hold slots and other queues keep asking for one
  task automatic bundle_boundaries();
    int queue = 4;
    int paused[2] = '{25, 26};
    int passing[4] = '{33, 42, 51, 60};
    int cells[10] = '{120, 4, 61, 3, 60, 186, 63, 62, 124, 2};
    int total = 0;
    note("case DRAM-tier packets ending at and around bundle boundaries");

    // no release, so the paused queues keep their slots
    reg_write(R_RELEASE_TIME, 32'hFFFF);
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_EVICT_BYTES, 0);
    pause_mask = port_bit(queue) | port_bit(paused[0]);
    hold_onchip[queue] = 1'b1;
    set_mark();
    foreach (paused[i])
      void'(send_packet(paused[i], 64, 0, O_DELIVER));
    foreach (paused[i])
      wait_for("a bundle of a paused queue", 5000, 0, paused[i], 1);
    wait_cycles(400);

    // every packet is on-chip before the eviction, which fixes the boundaries
    reg_write(R_EVICT_PKTS, 0);
    foreach (cells[i]) begin
      void'(send_packet(queue, 32 * cells[i], 0, O_DELIVER));
      total += cells[i];
    end
    wait_ingress_done();
    wait_for($sformatf("queue %0d on-chip", queue), 5000, 1, queue, $size(cells));
    reg_write(R_EVICT_PKTS, 1);
    wait_for($sformatf("bundles of queue %0d", queue), 20000, 0, queue, (total + 61) / 62);

    // other queues ask for a slot while the queue drains
    fork
      for (int i = 0; i < 24; i++) begin
        void'(send_packet(passing[i % 4], 64, 0, O_DELIVER));
        wait_cycles(150);
      end
      begin
        wait_cycles(300);
        pause_mask = port_bit(paused[0]);
        wait_for($sformatf("packets of queue %0d", queue), 30000, 3, queue, $size(cells));
      end
    join
    eviction_defaults();
    drain("bundle boundaries");
  endtask

  // queues that need a returning slot are served round robin over queue
  // numbers. Paused queues rotate through the four slots in queue order, and
  // a queue that waits alone below the last queue served is picked after the
  // wrap.
  task automatic fetch_round_robin();
    int queues[$];
    int order[$];
    note("case returning slots served round robin");
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_RELEASE_TIME, 8);
    for (int g = 0; g < 4; g++) begin
      queues.push_back(17 * g);
      queues.push_back(17 * g + 2);
    end
    pause_mask = 16'hFFFF;
    set_mark();
    foreach (queues[i])
      void'(send_packet(queues[i], 64, 0, O_DELIVER));
    foreach (queues[i])
      wait_for("a bundle of a paused queue", 5000, 0, queues[i], 1);
    wait_cycles(600);
    fetch_queues.delete();
    fetch_watch = 1'b1;
    wait_cycles(2000);
    fetch_watch = 1'b0;
    if (fetch_queues.size() < 2 * queues.size())
      fail($sformatf("%0d paused queues took only %0d fetches in 2000 cycles with RELEASE_TIME 8",
                     queues.size(), fetch_queues.size()));
    for (int i = 1; i < fetch_queues.size(); i++) begin
      int next = queues[0];
      foreach (queues[k])
        if (queues[k] > fetch_queues[i - 1]) begin
          next = queues[k];
          break;
        end
      if (fetch_queues[i] != next) begin
        fail($sformatf("queue %0d was fetched after queue %0d, while queue %0d waited for a slot",
                       fetch_queues[i], fetch_queues[i - 1], next));
        break;
      end
    end
    reg_write(R_RELEASE_TIME, 32'h400);
    drain("round robin rotation");

    // one queue at a time from the top, and the queue below the top twice,
    // since only its second fetch follows a pick above it
    for (int q = num_voq - 1; q >= 0; q--) begin
      order.push_back(q);
      if (q == num_voq - 2)
        order.push_back(q);
    end
    set_mark();
    fetch_queues.delete();
    fetch_watch = 1'b1;
    foreach (order[i]) begin
      int q = order[i];
      int seen = fetch_queues.size();
      longint start = cycle;
      if (i > 0 && order[i - 1] == q)
        wait_for($sformatf("the first packet of queue %0d", q), 3000, 3, q, 1);
      hold_onchip[q] = 1'b1;
      void'(send_packet(q, 64, 0, O_DELIVER));
      while (fetch_queues.size() == seen && cycle - start < 2000)
        @(posedge clk_core);
      hold_onchip[q] = 1'b0;
      if (fetch_queues.size() == seen) begin
        fail($sformatf("queue %0d, the only queue waiting for a slot, was not fetched within 2000 cycles", q));
        break;
      end
      if (fetch_queues[seen] != q) begin
        fail($sformatf("queue %0d was fetched while queue %0d was the only queue waiting for a slot", fetch_queues[seen], q));
        break;
      end
    end
    fetch_watch = 1'b0;
    eviction_defaults();
    drain("round robin wrap");
  endtask

  // a short DRAM-tier packet granted behind a long one loses its bundle to
  // paused queues that rotate through the slots, so the DRAM lane waits on it
  // and forces a release while other slots are still being filled
  task automatic release_race();
    int paused[4] = '{9, 10, 11, 12};
    int long_queue = 20;
    int short_queue = 28;
    note("case release forced by a waiting DRAM grant while slots are being fetched");
    reg_write(R_EVICT_PKTS, 1);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_RELEASE_TIME, 16);
    for (int round = 0; round < 2; round++) begin
      pause_mask = port_bit(paused[0]);
      hold_onchip[long_queue] = 1'b1;
      hold_onchip[short_queue] = 1'b1;
      set_mark();
      foreach (paused[i])
        void'(send_packet(paused[i], 1984, 0, O_DELIVER));
      wait_cycles(600);
      out_ready_mode = 2;
      void'(send_packet(long_queue, 9216, 0, O_DELIVER));
      wait_for($sformatf("a cell of queue %0d", long_queue), 20000, 6, long_queue, 0);
      wait_cycles(200 * round);
      void'(send_packet(short_queue, 64, 0, O_DELIVER));
      wait_for($sformatf("the packet of queue %0d", short_queue), 30000, 3, short_queue, 1);
      wait_for($sformatf("the packet of queue %0d", long_queue), 30000, 3, long_queue, 1);
      out_ready_mode = 0;
      drain("release race");
    end
    eviction_defaults();
  endtask

  // DRAM grants whose bundles were released while the lane was stuck in an
  // earlier packet find every slot busy. No packet spans a bundle, so no
  // spare slot is kept. The long queue's second packet keeps its slot busy,
  // full or still filling, when the lane moves on to the short queue.
  task automatic wait_without_slot();
    int paused[12] = '{8, 9, 10, 11, 12, 13, 40, 41, 42, 43, 44, 45};
    int stall_queue = 17;
    int long_queue = 20;
    int short_queue = 28;
    int granted[3] = '{stall_queue, long_queue, short_queue};
    note("case DRAM grants waiting for a bundle while every returning slot is busy");
    reg_write(R_EVICT_BYTES, 0);
    for (int round = 0; round < 3; round++) begin
      reg_write(R_RELEASE_TIME, 32'hFFFF);
      reg_write(R_EVICT_PKTS, 0);
      pause_mask = port_bit(paused[0]) | port_bit(paused[6]);
      foreach (granted[i]) begin
        hold_onchip[granted[i]] = 1'b1;
        hold_dram[granted[i]] = 1'b1;
      end
      set_mark();

      // the long queue's two packets share one bundle
      void'(send_packet(stall_queue, 1984, 0, O_DELIVER));
      void'(send_packet(long_queue, 960, 0, O_DELIVER));
      void'(send_packet(long_queue, 960, 0, O_DELIVER));
      void'(send_packet(short_queue, 64, 0, O_DELIVER));
      wait_for($sformatf("queue %0d on-chip", long_queue), 5000, 1, long_queue, 2);
      reg_write(R_EVICT_PKTS, 1);

      // the lane stops inside the first packet, with one grant of each other queue behind it
      out_ready_mode = 4;
      foreach (granted[i]) begin
        wait_for($sformatf("a DRAM-tier packet of queue %0d", granted[i]), 20000, 5, granted[i], 0);
        grant_once(granted[i], 1);
      end

      // paused queues take the slots in turn
      foreach (paused[i])
        void'(send_packet(paused[i], 64 * (1 + i % 4), 0, O_DELIVER));
      reg_write(R_RELEASE_TIME, 8);
      wait_cycles(600 + 150 * round);
      out_ready_mode = 0;
      wait_for($sformatf("the packet of queue %0d", short_queue), 30000, 3, short_queue, 1);
      clear_holds();
      pause_mask = '0;
      wait_for($sformatf("the packets of queue %0d", long_queue), 30000, 3, long_queue, 2);
      drain("wait without a slot");
    end
    eviction_defaults();
  endtask

  // SR-1: the next packet of a queue completes in the cycles around the
  // lane's read of the previous packet's last cell, and its grant is sent at
  // every offset from its first cell, refused ones included
  task automatic retained_race();
    int queue = 21;
    note("case packet completing as the on-chip lane reads its queue's last cell");
    hold_onchip[queue] = 1'b1;
    for (int a = 0; a <= 10; a++)
      for (int b = 2; b <= 10; b++) begin
        longint start;
        set_mark();
        void'(send_packet(queue, 128, 0, O_DELIVER));
        wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 1);
        grant_once(queue, 0);
        start = cycle;
        wait_cycles(a);
        void'(send_packet(queue, 64, 0, O_DELIVER));
        while (ingress_last_first_cycle < start)
          @(posedge clk_core);
        grant_once(queue, 0, 1'b0, ingress_last_first_cycle + b);

        // a grant ahead of the packet's completion is refused, so grant again
        wait_cycles(60);
        if (delivered_since_mark[queue] < 2) begin
          wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 1);
          grant_once(queue, 0);
        end
        wait_for($sformatf("two packets of queue %0d", queue), 3000, 3, queue, 2);
        wait_cycles(20);
      end
    hold_onchip[queue] = 1'b0;
    drain("retained cell race");
  endtask

  // A second grant that reaches the lane while it still owns the queue skips
  // the head request, and a retained cell whose link word was read linked is
  // not read again. The first cell then shows right behind the first packet,
  // or at least four cycles (regfile read 2, handover 1, link word 1) sooner
  // than for a grant sent after the head was written back.
  task automatic follow_grant_timing();
    int queue = 37;
    int reference = 0;
    note("case second grant to one queue at every offset from the first");
    hold_onchip[queue] = 1'b1;
    for (int cells = 2; cells <= 4; cells++)
      for (int offset = -1; offset < 14; offset++) begin
        int first;
        int second;
        int latency;
        bit behind;
        longint first_edge;
        longint grant_edge;
        wait_quiet("follow grant timing");
        set_mark();
        first = send_packet(queue, 32 * cells, 0, O_DELIVER);
        second = send_packet(queue, 64, 0, O_DELIVER);
        wait_ingress_done();
        wait_for($sformatf("queue %0d on-chip", queue), 3000, 1, queue, 2);
        grant_once(queue, 0);
        wait_cycles(3);
        first_edge = last_grant_edge;

        // offset -1 grants long after the first packet has left
        if (offset < 0) begin
          wait_for($sformatf("the first packet of queue %0d", queue), 3000, 3, queue, 1);
          wait_cycles(100);
          grant_once(queue, 0);
        end else begin
          grant_once(queue, 0, 1'b0, first_edge + offset);
        end
        wait_cycles(3);
        grant_edge = last_grant_edge;
        wait_for($sformatf("two packets of queue %0d", queue), 3000, 3, queue, 2);
        if (delivered_since_mark[queue] < 2)
          break;

        latency = int'(packet_start_at[second] - grant_edge);
        behind = packet_start_at[second] == packet_end_at[first] + 1;
        if (offset < 0)
          reference = latency;
        else if (!behind && latency != reference && latency > reference - 4)
          fail($sformatf("second grant to queue %0d, %0d cycles after the first: first cell %0d cycles after its grant, expected %0d or at most %0d",
                         queue, grant_edge - first_edge, latency, reference, reference - 4));
      end
    hold_onchip[queue] = 1'b0;
    drain("follow grant timing");
  endtask

  // A jumbo packet and 53 packets of 1 KB fill every free cell of one queue
  // (63,488 bytes). While the jumbo leaves, its freed cells take 64-byte
  // packets of the same queue, and the jumbo counts until its departure, so
  // the queue's on-chip bytes pass 2^16 on their way to about 71 KB. The
  // byte threshold between the two must evict the queue, and no other
  // threshold is set.
  task automatic onchip_bytes_peak();
    int queue = 40;
    int threshold = 32'h1_0800;
    int fill = (free_at_reset() - 288) / 32;
    int refill = 125;
    int keys[$];
    int complete;
    longint start;
    bit seen = 1'b0;
    logic [31:0] value;
    note("case on-chip bytes of one queue above 2^16 while a jumbo packet leaves");
    wait_quiet("on-chip byte peak");
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_EVICT_BYTES, threshold);
    pause_mask = port_bit(queue);
    set_mark();
    void'(send_packet(queue, 9216, 0, O_DELIVER));
    for (int i = 0; i < fill; i++)
      void'(send_packet(queue, 1024, 0, O_DELIVER));
    wait_ingress_done();
    wait_for($sformatf("queue %0d on-chip with %0d packets", queue, fill + 1), 3000, 1, queue, fill + 1);
    reg_read(R_FREE_CELLS, value);
    if (value != 0)
      fail($sformatf("queue %0d holds %0d bytes, but FREE_CELLS is %0d and not 0", queue, 9216 + 1024 * fill, value));
    if (record_evicted[queue])
      fail($sformatf("queue %0d was evicted at %0d bytes, below EVICT_BYTES %0d", queue, 9216 + 1024 * fill, threshold));

    // refill behind the leaving jumbo, a few cells behind its frees
    grant_once(queue, 0);
    wait_for($sformatf("a cell of queue %0d", queue), 3000, 6, queue, 0);
    wait_cycles(16);
    for (int i = 0; i < refill; i++)
      keys.push_back(send_packet(queue, 64, 0, O_DELIVER));
    start = cycle;
    while (cycle - start < 1000 && !seen) begin
      seen = record_evicted[queue];
      @(posedge clk_core);
    end

    // 64 refill packets take the count from 63,488 to the threshold
    complete = 0;
    foreach (keys[i])
      if (packet_state[keys[i]] inside {P_COMPLETE, P_DELIVERED})
        complete++;
    if (!seen)
      fail($sformatf("queue %0d held up to %0d bytes on-chip while its jumbo packet left, but was not evicted at EVICT_BYTES %0d",
                     queue, 9216 + 1024 * fill + 64 * refill, threshold));
    else if (complete < (threshold - 9216 - 1024 * fill) / 64)
      fail($sformatf("queue %0d was evicted with %0d refill packets complete, %0d bytes on-chip, below EVICT_BYTES %0d",
                     queue, complete, 9216 + 1024 * fill + 64 * complete, threshold));
    else
      note($sformatf("queue %0d evicted %0d cycles after the refill began, with %0d refill packets complete",
                     queue, cycle - start, complete));
    wait_ingress_done();
    pause_mask = '0;
    reg_write(R_EVICT_BYTES, 0);
    drain("on-chip byte peak");
    eviction_defaults();
  endtask

  // 124 two-cell packets of one queue fill four bundles of 31 packets. With
  // no grant and no other queue waiting, the queue's oldest bundle and one
  // more are staged, the most that the fetch rules allow, so its
  // staged-minus-granted count reaches 62. Records show 62, and every packet
  // then leaves on DRAM grants that the records allow, none refused.
  task automatic staged_packets_peak();
    int queue = 12;
    int packets = 124;
    int fetched;
    note("case 62 staged DRAM-tier packets of one queue");
    wait_quiet("staged packet peak");
    reg_write(R_EVICT_PKTS, 0);
    reg_write(R_EVICT_BYTES, 0);
    reg_write(R_EVICT_AGE, 0);
    reg_write(R_RELEASE_TIME, 32'hFFFF);
    hold_onchip[queue] = 1'b1;
    hold_dram[queue] = 1'b1;
    set_mark();
    for (int i = 0; i < packets; i++)
      void'(send_packet(queue, 64, 0, O_DELIVER));
    wait_ingress_done();
    wait_for($sformatf("queue %0d on-chip with %0d packets", queue, packets), 3000, 1, queue, packets);

    fetch_queues.delete();
    fetch_watch = 1'b1;
    reg_write(R_EVICT_PKTS, 1);
    wait_for($sformatf("4 bundles of queue %0d", queue), 10000, 0, queue, 4);

    // both reads return one after the other, 32 beats each
    wait_cycles(2 * (HBM_LATENCY + 4 * 32) + 400);
    fetch_watch = 1'b0;
    fetched = 0;
    foreach (fetch_queues[i])
      if (fetch_queues[i] == queue)
        fetched++;
    if (bundles_since_mark[queue] != 4)
      fail($sformatf("queue %0d wrote %0d bundles for %0d two-cell packets, 4 expected", queue, bundles_since_mark[queue], packets));
    if (fetched != 2)
      fail($sformatf("queue %0d had %0d bundles fetched with no grant and no other queue waiting, 2 expected", queue, fetched));
    if (record_dram[queue] != 31 * fetched)
      fail($sformatf("queue %0d has %0d packets staged, but its last record gives %0d", queue, 31 * fetched, record_dram[queue]));

    segment_no_refusal = 1'b1;
    hold_dram[queue] = 1'b0;
    wait_for($sformatf("%0d packets of queue %0d", packets, queue), 20000, 3, queue, packets);
    if (refetches_since_mark[queue] != 0)
      fail($sformatf("queue %0d had %0d bundles fetched again with no other queue waiting", queue, refetches_since_mark[queue]));
    clear_holds();
    eviction_defaults();
    drain("staged packet peak");
  endtask
