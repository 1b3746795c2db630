(* blackbox *)
module vqm_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
endmodule

(* blackbox *)
module vqm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule

(* blackbox *)
module vqm_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);
endmodule
