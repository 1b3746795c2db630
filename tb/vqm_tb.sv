`timescale 1ns / 1ps

module vqm_tb;

  // arrays are sized for the largest build, and num_voq comes from CONFIG
  localparam int MAX_VOQ = 128;
  localparam int GRANT_LATENCY_LIMIT = 16;
  localparam int HBM_LATENCY = 40;
  localparam int AGE_UNIT = 1152;

  // The clk_quarter domain closes on the third clk_quarter edge that samples
  // rst_n low, so within 12 cycles of the fall, and later when a div_sync
  // pulse stretches clk_quarter.
  localparam int CLOSE_CYCLES = 24;

  // clk_core cycles rst_n stays low after the last div_sync pulse
  localparam int RESET_HOLD_MIN = 13;
  localparam int POWER_ON_CYCLES = 32;

  // the ring synchronizer's two flops, close stage and logic reset stage take
  // the first four clk_ring edges after ring_rst_n rises, and the node then
  // needs one idle byte at the fifth, so a frame starts at the sixth
  int ring_release_cycles = 4;

  int num_voq = 0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic div_sync = 1'b0;
  logic [1:0] div_phase;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic [39:0] in_side = '0;

  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic [39:0] out_side;

  logic hbm_cmd_valid;
  logic hbm_cmd_ready = 1'b0;
  logic hbm_cmd_write;
  logic [31:0] hbm_cmd_addr;
  logic [1:0] hbm_cmd_tag;
  logic hbm_wr_valid;
  logic hbm_wr_ready = 1'b0;
  logic [511:0] hbm_wr_data;
  logic hbm_wr_last;
  logic hbm_rd_valid = 1'b0;
  logic hbm_rd_ready;
  logic [511:0] hbm_rd_data = '0;
  logic hbm_rd_last = 1'b0;
  logic [1:0] hbm_rd_tag = '0;

  logic sch_req_valid;
  logic [63:0] sch_req;
  logic sch_gnt_valid = 1'b0;
  logic [63:0] sch_gnt = '0;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in = '0;
  logic ring_out_valid;
  logic [7:0] ring_out;

  vqm dut (.*);

  // run settings
  real period_ns = 0.888889;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 200000;

  longint cycle = 0;
  int errors = 0;

  `include "common.sv"
  `include "clocks.sv"
  `include "ingress.sv"
  `include "egress.sv"
  `include "scheduler.sv"
  `include "hbm.sv"
  `include "ring.sv"
  `include "accounting.sv"
  `include "script.sv"
  `include "probes.sv"
  `include "tests.sv"
  `include "cases_chase.sv"
  `include "cases_units.sv"
  `include "cases_system.sv"

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_ring runs at 4 ns with its own phase, unrelated to clk_core
  initial begin
    #1.3;
    forever #2.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // port models, in a fixed order at every falling edge
  always @(negedge clk_core) begin
    clock_step();
    ingress_step();
    egress_step();
    if (half_edge_next)
      scheduler_edge();
    if (half_first)
      scheduler_step();
    if (quarter_first)
      hbm_step();
  end

  always @(negedge clk_ring) ring_step();

  // watchdog
  initial begin
    longint limit;
    if ($value$plusargs("watchdog_cycles=%d", limit))
      watchdog_cycles = limit;
    wait (cycle > 0);
    while (cycle < watchdog_cycles)
      @(posedge clk_core);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin
    clear_state();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_release_cycles=%d", ring_release_cycles));
    rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    salt = mix32(seed + 32'h51);
    $display("run %s seed %0d, clk_core period %0.6f ns", test_name, seed, period_ns);
    run_test(test_name);
    finish_run();
  end

endmodule
