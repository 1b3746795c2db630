module vqm_resets (
  input  logic clk_core,
  input  logic clk_half,
  input  logic clk_quarter,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic half_tick,
  input  logic quarter_tick,
  output logic core_reset,
  output logic core_ports_open,
  output logic half_reset,
  output logic half_ports_open,
  output logic quarter_reset,
  output logic quarter_ports_open,
  output logic ring_reset,
  output logic ring_ports_open
);

  logic quarter_close;
  logic quarter_busy;
  logic half_close;

  // only the clk_quarter synchronizer's busy output is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic half_busy;
  logic core_busy;
  logic ring_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  logic core_close;
  logic ring_close;
  logic phase_two;

  // The clk_quarter synchronizer is the slowest, so it decides the release and every logic reset
  // then falls on the next clk_quarter edge, a phase 0 edge even after a div_sync pulse. A short
  // rst_n reaches its close stage only after rst_n has risen, so the other domains also wait while
  // its second flop holds the reset.
  vqm_reset_sync u_quarter_sync (
    .clk           (clk_quarter),
    .reset_n       (rst_n),
    .test_mode     (test_mode),
    .close_release (1'b1),
    .reset_release (1'b1),
    .close         (quarter_close),
    .reset         (quarter_reset),
    .busy          (quarter_busy)
  );

  vqm_reset_sync u_half_sync (
    .clk           (clk_half),
    .reset_n       (rst_n),
    .test_mode     (test_mode),
    .close_release (~quarter_busy),
    .reset_release (quarter_tick),
    .close         (half_close),
    .reset         (half_reset),
    .busy          (half_busy)
  );

  always_ff @(posedge clk_core) begin
    phase_two <= half_tick & ~quarter_tick;
  end

  vqm_reset_sync u_core_sync (
    .clk           (clk_core),
    .reset_n       (rst_n),
    .test_mode     (test_mode),
    .close_release (~quarter_busy & phase_two),
    .reset_release (quarter_tick),
    .close         (core_close),
    .reset         (core_reset),
    .busy          (core_busy)
  );

  vqm_reset_sync u_ring_sync (
    .clk           (ring_clk),
    .reset_n       (ring_rst_n),
    .test_mode     (test_mode),
    .close_release (1'b1),
    .reset_release (1'b1),
    .close         (ring_close),
    .reset         (ring_reset),
    .busy          (ring_busy)
  );

  // ports
  assign quarter_ports_open = ~(quarter_close | quarter_reset);
  assign half_ports_open = ~(half_close | half_reset);
  assign core_ports_open = ~(core_close | core_reset);
  assign ring_ports_open = ~(ring_close | ring_reset);

endmodule
