module vqm_record_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             tick,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             backlog
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       count;
  logic                        pop;
  logic [COUNT_BITS-1:0]       write_index;

  // an event in a tick cycle waits for the next tick, as the oldest record leaves
  assign pop = tick && count != '0;
  assign write_index = count - COUNT_BITS'(pop);
  assign backlog = count > COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (tick) begin
        out_valid <= count != '0;
      end
    end
    if (tick) begin
      out_data <= entry[0];
    end
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_index == COUNT_BITS'(k)) begin
        entry[k] <= push_data;
      end else if (pop && k + 1 < DEPTH) begin
        entry[k] <= entry[(k + 1) % DEPTH];
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      record_lost: assert (!(push && count == COUNT_BITS'(DEPTH) && !pop));
    end
  end

endmodule
