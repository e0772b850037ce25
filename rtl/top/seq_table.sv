// Sequence table

module seq_table
  import rseq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       init_busy,
  input  logic [7:0]                 init_row,

  input  logic [PIPES-1:0]           request,
  input  logic [PIPES-1:0][DEST_W-1:0] request_dest,
  input  logic [PIPES-1:0][3:0]      request_age,
  input  logic [PIPES-1:0]           rest,
  input  logic [PIPES-1:0][DEST_W-1:0] rest_dest,
  input  logic [PIPES-1:0][3:0]      rest_age,
  output logic [PIPES-1:0]           grant,
  output logic [PIPES-1:0]           result_valid,
  output logic [PIPES-1:0][SEQ_W-1:0] result_seq
);

  logic [1:0]             macro_enable;
  logic [1:0]             macro_write;
  logic [1:0][7:0]        macro_addr;
  logic [1:0][SEQ_W-1:0]  macro_wdata;
  logic [1:0][SEQ_W-1:0]  macro_rdata;

  logic [1:0]             read_q;
  logic [1:0][7:0]        addr_q;
  logic [1:0]             add_two_q;
  logic [PIPES-1:0]       macro_q;
  logic                   pair_q;

  logic                   macro0;
  logic                   macro1;
  logic [PIPES-1:0]       blocked_request;
  logic [PIPES-1:0]       blocked_rest;
  logic                   pair;
  logic                   free0;
  logic                   free1;
  logic                   conflict;

  // Tell whether the other pipe's entry was accepted first, pipe 0 first in a tie
  function automatic logic older(input logic [3:0] other_age, input int other, input logic [3:0] own_age);
    older = (other_age > own_age) || ((other_age == own_age) && (other == 0));
  endfunction

  // Arbitrate the two pipes over the two macros
  // A macro read in one cycle is written in the next, so it takes no read
  // then. Because the write always follows its read directly, no later read
  // can see a stale row, and the only forwarding case left is two starts for
  // one destination in one cycle, which share one read and add two. A start
  // waits while the other pipe holds an older first word for the same
  // destination, so sequences follow the order of acceptance.
  assign macro0 = request_dest[0][0];
  assign macro1 = request_dest[1][0];

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      blocked_request[p] = request[1-p] && (request_dest[1-p] == request_dest[p])
                           && older(request_age[1-p], 1 - p, request_age[p]);
      blocked_rest[p] = rest[1-p] && (rest_dest[1-p] == request_dest[p])
                        && older(rest_age[1-p], 1 - p, request_age[p]);
    end
  end

  assign pair = request[0] && request[1] && (request_dest[0] == request_dest[1]) && !blocked_request[0]
                && !blocked_rest[0] && !blocked_rest[1];
  assign free0 = request[0] && !read_q[macro0] && !init_busy && !blocked_request[0] && !blocked_rest[0];
  assign free1 = request[1] && !read_q[macro1] && !init_busy && !blocked_request[1] && !blocked_rest[1];
  assign conflict = free0 && free1 && (macro0 == macro1) && !pair;

  always_comb begin
    grant = {free1, free0};
    if (pair) begin
      grant = {free0, free0};
    end else if (conflict) begin
      grant = (request_age[0] >= request_age[1]) ? 2'b01 : 2'b10;
    end
  end

  // Drive each macro: sweep, write-back or read
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_enable[m] = 1'b0;
      macro_write[m] = 1'b0;
      macro_addr[m] = addr_q[m];
      macro_wdata[m] = macro_rdata[m] + (add_two_q[m] ? 32'd2 : 32'd1);
      if (init_busy) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = 1'b1;
        macro_addr[m] = init_row;
        macro_wdata[m] = '0;
      end else if (read_q[m]) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = 1'b1;
      end else if (grant[0] && (macro0 == m[0])) begin
        macro_enable[m] = 1'b1;
        macro_addr[m] = request_dest[0][8:1];
      end else if (grant[1] && (macro1 == m[0])) begin
        macro_enable[m] = 1'b1;
        macro_addr[m] = request_dest[1][8:1];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x32 u_macro (
      .clk   (clk),
      .enable(macro_enable[m]),
      .write (macro_write[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata[m]),
      .rdata (macro_rdata[m])
    );
  end

  // Remember each read for its write-back and result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 2'b00;
      result_valid <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        read_q[m] <= !init_busy && !read_q[m] && macro_enable[m];
      end
      result_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      addr_q[m] <= macro_addr[m];
      add_two_q[m] <= pair && grant[0] && (macro0 == m[0]);
    end
    macro_q <= {macro1, macro0};
    pair_q <= pair && grant[0];
  end

  // Return the sequence, pipe 0 first in a pair
  assign result_seq[0] = macro_rdata[macro_q[0]];
  assign result_seq[1] = macro_rdata[macro_q[1]] + {31'd0, pair_q};

  // Check a macro never takes two accesses for one start
  assert property (@(posedge clk) disable iff (!rst_n) !(grant[0] && grant[1] && (macro0 == macro1) && !pair));

endmodule
