`timescale 1ps / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 40;
  localparam int SYNC_AT = 8;
  localparam int AFTER_RELEASE = 120;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic div_sync = 1'b0;

  always #444 clk_core = !clk_core;
  always #2000 clk_ring = !clk_ring;

  logic [1:0]  div_phase;
  logic        in_ready;
  logic        out_valid;
  logic        hbm_cmd_valid;
  logic        hbm_cmd_write;
  logic        hbm_wr_valid;
  logic        hbm_rd_ready;
  logic        sch_req_valid;
  logic [63:0] sch_req;
  logic        ring_out_valid;

  // idle inputs, sinks ready
  vqm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .div_sync       (div_sync),
    .div_phase      (div_phase),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (256'd0),
    .in_side        (40'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (),
    .out_side       (),
    .hbm_cmd_valid  (hbm_cmd_valid),
    .hbm_cmd_ready  (1'b1),
    .hbm_cmd_write  (hbm_cmd_write),
    .hbm_cmd_addr   (),
    .hbm_cmd_tag    (),
    .hbm_wr_valid   (hbm_wr_valid),
    .hbm_wr_ready   (1'b1),
    .hbm_wr_data    (),
    .hbm_wr_last    (),
    .hbm_rd_valid   (1'b0),
    .hbm_rd_ready   (hbm_rd_ready),
    .hbm_rd_data    (512'd0),
    .hbm_rd_last    (1'b0),
    .hbm_rd_tag     (2'd0),
    .sch_req_valid  (sch_req_valid),
    .sch_req        (sch_req),
    .sch_gnt_valid  (1'b0),
    .sch_gnt        (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in        (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out       ()
  );

  // control outputs
  // Cell data, the command address and tag, the last beat flag and the
  // ring byte are qualified by a valid and may stay unknown without it.
  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"div_phase", "in_ready", "out_valid", "hbm_cmd_valid", "hbm_cmd_write",
                             "hbm_wr_valid", "hbm_rd_ready", "sch_req_valid", "sch_req", "ring_out_valid"};
  logic [OUTPUTS-1:0] unknown;
  int misses [OUTPUTS];
  int first_miss [OUTPUTS];

  always_comb begin
    unknown[0] = $isunknown(div_phase);
    unknown[1] = $isunknown(in_ready);
    unknown[2] = $isunknown(out_valid);
    unknown[3] = $isunknown(hbm_cmd_valid);
    unknown[4] = $isunknown(hbm_cmd_write);
    unknown[5] = $isunknown(hbm_wr_valid);
    unknown[6] = $isunknown(hbm_rd_ready);
    unknown[7] = $isunknown(sch_req_valid);
    unknown[8] = $isunknown(sch_req);
    unknown[9] = $isunknown(ring_out_valid);
  end

  // Outputs change on rising edges of clk_core and clk_ring. The falling
  // edge of clk_core never meets a clk_ring edge at these periods.
  logic released = 1'b0;
  int cycle = 0;

  always @(negedge clk_core) begin
    if (released) begin
      cycle <= cycle + 1;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (misses[i] == 0) begin
            first_miss[i] = cycle;
          end
          misses[i] = misses[i] + 1;
        end
      end
    end
  end

  // reset sequence
  // div_sync pulses inside the reset, as the chip does, because the phase
  // counter has no reset of its own.
  initial begin
    repeat (SYNC_AT) @(negedge clk_core);
    div_sync = 1'b1;
    repeat (2) @(negedge clk_core);
    div_sync = 1'b0;
    repeat (RESET_CYCLES - SYNC_AT - 2) @(negedge clk_core);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    repeat (AFTER_RELEASE) @(negedge clk_core);
    #1;

    for (int i = 0; i < OUTPUTS; i++) begin
      if (misses[i] == 0) begin
        $display("PASS %s: known in all %0d clk_core cycles after the release", names[i], cycle);
      end else begin
        $display("FAIL %s: X or Z in %0d of %0d clk_core cycles after the release, first in cycle %0d",
                 names[i], misses[i], cycle, first_miss[i]);
      end
    end
    $display("four-state simulation done: %0d outputs, %0d cycles", OUTPUTS, cycle);
    $finish;
  end

endmodule
