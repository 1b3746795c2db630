module vqm_read_xbar (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  lane_bank_read_valid,
  input  logic [10:0]           lane_bank_read_cell,
  input  logic                  evict_bank_read_valid,
  input  logic [10:0]           evict_bank_read_cell,
  output logic                  evict_bank_read_grant,
  output logic [7:0]            bank_busy_mask,

  output logic [7:0]            bank_read_valid,
  output logic [7:0][7:0]       bank_read_index,
  input  logic [7:0][255:0]     bank_read_data,

  output logic                  lane_cell_valid,
  output logic [255:0]          lane_cell_data,
  output logic                  evict_cell_valid,
  output logic [255:0]          evict_cell_data
);

  // requests
  logic [2:0] lane_bank;
  logic [2:0] evict_bank;
  logic [7:0] lane_onehot;
  logic [7:0] evict_onehot;

  assign lane_bank = lane_bank_read_cell[10:8];
  assign evict_bank = evict_bank_read_cell[10:8];
  assign evict_bank_read_grant = evict_bank_read_valid & ~(lane_bank_read_valid & (lane_bank == evict_bank));
  assign lane_onehot = lane_bank_read_valid ? (8'd1 << lane_bank) : 8'd0;
  assign evict_onehot = evict_bank_read_grant ? (8'd1 << evict_bank) : 8'd0;

  assign bank_read_valid = lane_onehot | evict_onehot;

  // A refused eviction read wants the lane's bank, so the mask is the same
  // without the grant. It comes straight from both readers' registers.
  assign bank_busy_mask = lane_onehot | (evict_bank_read_valid ? (8'd1 << evict_bank) : 8'd0);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read_index[b] = lane_onehot[b] ? lane_bank_read_cell[7:0] : evict_bank_read_cell[7:0];
    end
  end

  // bank numbers follow the data
  // the last step holds them one-hot, so the output select is one gate level
  logic [3:1]      lane_valid;
  logic [2:1][2:0] lane_stage_bank;
  logic [7:0]      lane_select;
  logic [3:1]      evict_valid;
  logic [2:1][2:0] evict_stage_bank;
  logic [7:0]      evict_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      evict_valid <= '0;
      lane_cell_valid <= 1'b0;
      evict_cell_valid <= 1'b0;
    end else begin
      lane_valid <= {lane_valid[2:1], lane_bank_read_valid};
      evict_valid <= {evict_valid[2:1], evict_bank_read_grant};
      lane_cell_valid <= lane_valid[3];
      evict_cell_valid <= evict_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    lane_stage_bank <= {lane_stage_bank[1], lane_bank};
    evict_stage_bank <= {evict_stage_bank[1], evict_bank};
    lane_select <= 8'd1 << lane_stage_bank[2];
    evict_select <= 8'd1 << evict_stage_bank[2];
  end

  // first stage, in the channel of each bank pair
  logic [7:0][255:0] bank_data;

  always_ff @(posedge clk) begin
    bank_data <= bank_read_data;
  end

  // second stage, near the consumers
  // the cells are held inverted, so that the inverting output of the library
  // flop drives the ports without an inverter on every bit
  logic [255:0] lane_inverted;
  logic [255:0] evict_inverted;
  logic [255:0] lane_cell_inverted;
  logic [255:0] evict_cell_inverted;

  always_comb begin
    lane_inverted = '1;
    evict_inverted = '1;
    for (int b = 0; b < 8; b++) begin
      lane_inverted = lane_inverted & ~({256{lane_select[b]}} & bank_data[b]);
      evict_inverted = evict_inverted & ~({256{evict_select[b]}} & bank_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    lane_cell_inverted <= lane_inverted;
    evict_cell_inverted <= evict_inverted;
  end

  assign lane_cell_data = ~lane_cell_inverted;
  assign evict_cell_data = ~evict_cell_inverted;

endmodule
