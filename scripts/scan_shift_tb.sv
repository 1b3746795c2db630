`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int BOUND = 4096,
  parameter int SCAN_FLOPS = 0
);

  localparam int CHAINS = 16;
  localparam int CYCLES = 4 * BOUND + 2;

  logic clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk_core = !clk_core;

  // shift mode, other inputs idle
  vqm dut (
    .clk_core       (clk_core),
    .clk_ring       (1'b0),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .div_sync       (1'b0),
    .div_phase      (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_data        (256'd0),
    .in_side        (40'd0),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_data       (),
    .out_side       (),
    .hbm_cmd_valid  (),
    .hbm_cmd_ready  (1'b0),
    .hbm_cmd_write  (),
    .hbm_cmd_addr   (),
    .hbm_cmd_tag    (),
    .hbm_wr_valid   (),
    .hbm_wr_ready   (1'b0),
    .hbm_wr_data    (),
    .hbm_wr_last    (),
    .hbm_rd_valid   (1'b0),
    .hbm_rd_ready   (),
    .hbm_rd_data    (512'd0),
    .hbm_rd_last    (1'b0),
    .hbm_rd_tag     (2'd0),
    .sch_req_valid  (),
    .sch_req        (),
    .sch_gnt_valid  (1'b0),
    .sch_gnt        (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in        (8'd0),
    .ring_out_valid (),
    .ring_out       ()
  );

  // walking pattern
  // Zeros fill every chain, then a single one walks through it. Ones fill
  // it again, then a single zero walks through.
  function automatic logic pattern(int t);
    if (t < BOUND) return 1'b0;
    if (t == BOUND) return 1'b1;
    if (t <= 2 * BOUND) return 1'b0;
    if (t <= 3 * BOUND) return 1'b1;
    if (t == 3 * BOUND + 1) return 1'b0;
    return 1'b1;
  endfunction

  // scan_in changes and scan_out is sampled on the falling edge
  logic [CHAINS-1:0] seen [CYCLES];

  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk_core);
      seen[t] = scan_out;
      scan_in = {CHAINS{pattern(t)}};
    end
    judge();
    $finish;
  end

  // lengths and polarity
  // A chain of L flops shows the bit shifted in at cycle t at cycle t + L,
  // inverted when L is odd, since every scan flop of the kit drives QN.
  task automatic judge();
    int total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      logic steady = seen[BOUND][c];
      string polarity = steady ? "inverted" : "not inverted";
      int length = 0;
      int mismatches = 0;
      int first = -1;
      for (int t = BOUND + 1; t <= 2 * BOUND && length == 0; t++) begin
        if (seen[t][c] != steady) length = t - BOUND;
      end
      if (length == 0) begin
        $display("FAIL chain %0d: the marker shifted in at cycle %0d did not reach scan_out[%0d] within %0d cycles",
                 c, BOUND, c, BOUND);
        continue;
      end
      for (int t = length; t < CYCLES; t++) begin
        if (seen[t][c] != (pattern(t - length) ^ steady)) begin
          if (first < 0) first = t;
          mismatches++;
        end
      end
      total += length;
      if (mismatches != 0) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d cycles differ from scan_in, first at cycle %0d",
                 c, length, mismatches, CYCLES - length, first);
      end else if (steady != length[0]) begin
        $display("FAIL chain %0d: %0d flops, output %s against %0d inverting stages",
                 c, length, polarity, length);
      end else begin
        $display("PASS chain %0d: %0d flops, output %s as %0d inverting stages give, %0d cycles match",
                 c, length, polarity, length, CYCLES - length);
      end
    end
    if (total == SCAN_FLOPS) begin
      $display("PASS scan_flops: the chains hold %0d flops, as many as the netlist has", total);
    end else begin
      $display("FAIL scan_flops: the chains that shift hold %0d flops, the netlist has %0d", total, SCAN_FLOPS);
    end
    $display("scan shift simulation done: %0d chains, %0d cycles", CHAINS, CYCLES);
  endtask

endmodule
