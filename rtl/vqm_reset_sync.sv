module vqm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic close_release,
  input  logic reset_release,
  output logic close,
  output logic reset,
  output logic busy
);

  logic u_meta;
  logic u_sync;
  logic close_stage;
  logic reset_stage;

  always_ff @(posedge clk) begin
    u_meta <= ~reset_n;
    u_sync <= u_meta;
  end

  // port close stage
  always_ff @(posedge clk) begin
    if (u_sync) begin
      close_stage <= 1'b1;
    end else if (close_release) begin
      close_stage <= 1'b0;
    end
  end

  // logic reset stage
  always_ff @(posedge clk) begin
    if (close_stage) begin
      reset_stage <= 1'b1;
    end else if (reset_release) begin
      reset_stage <= 1'b0;
    end
  end

  // the stages are ordinary scan flops, so test_mode masks them while the chains shift
  assign close = close_stage & ~test_mode;
  assign reset = reset_stage & ~test_mode;

  // the reset has been seen and not yet released; the first flop is left out, as it may be metastable
  assign busy = (u_sync | close_stage) & ~test_mode;

endmodule
