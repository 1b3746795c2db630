module vqm_clocks (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       div_sync,
  input  logic       test_mode,
  output logic       clk_half,
  output logic       clk_quarter,
  output logic       ring_clk,
  output logic       half_tick,
  output logic       quarter_tick,
  output logic [1:0] div_phase
);

  logic       div_sync_q;
  logic [1:0] phase;
  logic [1:0] phase_next;

  // phase counter, no functional reset
  always_comb begin
    if (div_sync_q) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    div_sync_q <= div_sync;
    phase <= phase_next;
  end

  // ticks follow the gate enables, which stay low while div_sync_q is high
  always_ff @(posedge clk_core) begin
    half_tick <= phase_next[0] & ~div_sync;
    quarter_tick <= (phase_next == 2'd3) & ~div_sync;
  end

  assign div_phase = phase;

  // dividing gates
  vqm_clock_gate u_half_gate (
    .clk         (clk_core),
    .enable      (half_tick),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  vqm_clock_gate u_quarter_gate (
    .clk         (clk_core),
    .enable      (quarter_tick),
    .test_enable (test_mode),
    .gated_clk   (clk_quarter)
  );

  // shift mode runs the ring registers on clk_core
  vqm_clock_mux u_ring_mux (
    .clk_0   (clk_ring),
    .clk_1   (clk_core),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

endmodule
