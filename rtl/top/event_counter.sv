// Saturating event counter

module event_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              load,
  input  logic [WIDTH-1:0]  load_value,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  value
);

  logic [WIDTH-1:0] base;
  logic [WIDTH:0]   sum;

  // Add the events to the loaded value or the count
  // A reset reaches the counter as a load of 0 with no step, so that the
  // clearing gate is shared by the counters of the block.
  assign base = load ? load_value : value;
  assign sum = {1'b0, base} + {{(WIDTH + 1 - STEP_W){1'b0}}, step};

  always_ff @(posedge clk) begin
    value <= sum[WIDTH] ? {WIDTH{1'b1}} : sum[WIDTH-1:0];
  end

endmodule
