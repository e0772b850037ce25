// Flit queue

module flit_queue #(
  parameter int WIDTH = 17,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic             drop
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_W-1:0]          read_index;
  logic [INDEX_W-1:0]          write_index;
  logic [INDEX_W:0]            count;
  logic                        full;
  logic                        accept;
  logic [DEPTH-1:0]            entry_clock;

  // Drop and report a push that finds the queue full
  // A full queue refuses the push also when its head leaves in the same cycle,
  // to keep the pop, which comes late from the arbiter, out of the entry
  // clock-gate enables.
  assign accept = push && !full;
  assign drop = push && full;
  assign valid = (count != '0);
  assign full = (count == DEPTH[INDEX_W:0]);
  assign head = entries[read_index];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (accept && (write_index == e[INDEX_W-1:0])),
      .test_enable(test_enable),
      .clk_gated  (entry_clock[e])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock[e]) begin
      value <= push_data;
    end

    assign entries[e] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (accept && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !accept) begin
        count <= count - 1'b1;
      end
    end
  end

  // Check that the queue is never popped empty
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1)) pop |-> valid);

endmodule
