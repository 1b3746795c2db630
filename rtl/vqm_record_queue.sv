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

  // The event is registered as it comes, so that its source drives one
  // flop. It leaves from this register at a tick that finds the queue empty.
  logic             staged;
  logic [WIDTH-1:0] staged_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
    end else begin
      staged <= push;
    end
    staged_data <= push_data;
  end

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       count;
  logic                        queued;
  logic                        pop;
  logic                        enqueue;
  logic [COUNT_BITS-1:0]       write_index;

  assign queued = count != '0;
  assign pop = tick && queued;
  assign enqueue = staged && !(tick && !queued);
  assign write_index = count - COUNT_BITS'(pop);
  assign backlog = count > COUNT_BITS'(1) || (queued && staged);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      count <= count + COUNT_BITS'(enqueue) - COUNT_BITS'(pop);
      if (tick) begin
        out_valid <= queued || staged;
      end
    end
    if (tick) begin
      out_data <= queued ? entry[0] : staged_data;
    end
    for (int k = 0; k < DEPTH; k++) begin
      if (enqueue && write_index == COUNT_BITS'(k)) begin
        entry[k] <= staged_data;
      end else if (pop) begin
        entry[k] <= entry[(k + 1) % DEPTH];
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      record_lost: assert (!(enqueue && count == COUNT_BITS'(DEPTH) && !pop));
    end
  end

endmodule
