// Saturating event counter

module event_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              load,
  input  logic [WIDTH-1:0]  load_value,
  input  logic [WIDTH-1:0]  load_plus,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  value
);

  logic [WIDTH:0] sum;

  // A reset reaches the counter as a load of 0 with no step, so that the
  // clearing gate is shared by every counter of the block.
  if (STEP_W == 1) begin : g_single
    // Count one event, taking the written value plus one from the block
    assign sum = {1'b0, value} + {{WIDTH{1'b0}}, 1'b1};

    always_ff @(posedge clk) begin
      if (load) begin
        value <= step[0] ? load_plus : load_value;
      end else if (step[0] && !sum[WIDTH]) begin
        value <= sum[WIDTH-1:0];
      end
    end
  end else begin : g_several
    logic [WIDTH-1:0] base;

    // Add several events to the loaded value or the count
    assign base = load ? load_value : value;
    assign sum = {1'b0, base} + {{(WIDTH + 1 - STEP_W){1'b0}}, step};

    always_ff @(posedge clk) begin
      value <= sum[WIDTH] ? {WIDTH{1'b1}} : sum[WIDTH-1:0];
    end

    // Leave the block's sum to the single-step counters
    logic unused_plus;
    assign unused_plus = ^load_plus;
  end

endmodule
