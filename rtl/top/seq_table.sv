// Sequence table

module seq_table
  import rseq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         check_rst_n,
  input  logic                         init_busy,
  input  logic [7:0]                   init_row,

  input  logic [PIPES-1:0]             request,
  input  logic [PIPES-1:0][DEST_W-1:0] request_dest,
  input  logic [PIPES-1:0][3:0]        request_age,
  input  logic [PIPES-1:0]             rest,
  input  logic [PIPES-1:0][DEST_W-1:0] rest_dest,
  input  logic [PIPES-1:0][3:0]        rest_age,
  output logic [PIPES-1:0]             grant,
  output logic [PIPES-1:0]             result_valid,
  output logic [PIPES-1:0][SEQ_W-1:0]  result_seq
);

  logic [1:0]             macro_enable;
  logic [1:0]             macro_write;
  logic [1:0][7:0]        macro_addr;
  logic [1:0][SEQ_W-1:0]  macro_wdata;
  logic [1:0][SEQ_W-1:0]  macro_rdata;

  // Reads in flight per macro: stage 1 has its data on the macro's output,
  // stage 2 writes the row back
  logic [1:0]             first_valid;
  logic [1:0][7:0]        first_addr;
  logic [1:0]             first_pair;
  logic [1:0][PIPES-1:0]  first_pipes;
  logic [1:0]             first_forward;
  logic [1:0]             second_valid;
  logic [1:0][7:0]        second_addr;
  logic [1:0]             second_pair;
  logic [1:0][SEQ_W-1:0]  base;
  logic [1:0][SEQ_W-1:0]  base_q;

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
  // A macro writes a row back two cycles after reading it, from a register,
  // and takes no read in that cycle. A start waits while the other pipe holds an older first
  // word for the same destination, so sequences follow the order of
  // acceptance, and two starts for one destination in one cycle share one
  // read and add two.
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
  assign free0 = request[0] && !second_valid[macro0] && !init_busy && !blocked_request[0] && !blocked_rest[0];
  assign free1 = request[1] && !second_valid[macro1] && !init_busy && !blocked_request[1] && !blocked_rest[1];
  assign conflict = free0 && free1 && (macro0 == macro1) && !pair;

  always_comb begin
    grant = {free1, free0};
    if (pair) begin
      grant = {free0, free0};
    end else if (conflict) begin
      grant = (request_age[0] >= request_age[1]) ? 2'b01 : 2'b10;
    end
  end

  // Forward the row that the read before writes back now, since this read saw the old one
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      first_forward[m] = second_valid[m] && (second_addr[m] == first_addr[m]);
      base[m] = first_forward[m] ? macro_wdata[m] : macro_rdata[m];
    end
  end

  // Drive each macro: sweep, write-back or read
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_enable[m] = 1'b0;
      macro_write[m] = 1'b0;
      macro_addr[m] = second_addr[m];
      macro_wdata[m] = base_q[m] + (second_pair[m] ? 32'd2 : 32'd1);
      if (init_busy) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = 1'b1;
        macro_addr[m] = init_row;
        macro_wdata[m] = '0;
      end else if (second_valid[m]) begin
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

  // Move each read through its two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 2'b00;
      second_valid <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        first_valid[m] <= !init_busy && !second_valid[m] && macro_enable[m];
        second_valid[m] <= first_valid[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      first_addr[m] <= macro_addr[m];
      first_pair[m] <= pair && grant[0] && (macro0 == m[0]);
      first_pipes[m] <= {grant[1] && (macro1 == m[0]), grant[0] && (macro0 == m[0])};
      second_addr[m] <= first_addr[m];
      second_pair[m] <= first_pair[m];
      base_q[m] <= base[m];
    end
  end

  // Return each sequence in the cycle after its read, pipe 0 first in a pair
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      result_valid[p] = 1'b0;
      result_seq[p] = base[0];
      for (int m = 0; m < 2; m++) begin
        if (first_valid[m] && first_pipes[m][p]) begin
          result_valid[p] = 1'b1;
          result_seq[p] = base[m] + {31'd0, (p == 1) && first_pair[m]};
        end
      end
    end
  end

  // Check a macro never takes two accesses for one start
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   !(grant[0] && grant[1] && (macro0 == macro1) && !pair));

endmodule
