// Ingress stage

module ingress_stage
  import rseq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_reset_n,
  input  logic                     check_rst_n,
  input  logic                     init_done,
  input  logic                     hold_next,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_first,
  input  logic [WORD_W-1:0]        in_data,
  input  logic [DEST_W-1:0]        in_dest,
  input  logic [LEN_W-1:0]         in_len,

  output logic [1:0]               entry_valid,
  output logic [1:0]               entry_start,
  output logic [1:0]               entry_last,
  output logic [1:0][1:0]          entry_word,
  output logic [1:0][DEST_W-1:0]   entry_dest,
  output logic [1:0][LEN_W-1:0]    entry_len,
  output logic                     head,
  output logic [WORD_W-1:0]        head_data,
  output logic                     write_valid,
  output logic                     write_entry,
  input  logic                     pop
);

  logic [1:0][WORD_W-1:0] entry_data;
  logic                   tail;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   ready_q;
  logic                   in_packet;
  logic [1:0]             words_after;
  logic [1:0]             word_index;
  logic                   accept;
  logic                   word_start;
  logic                   word_last;
  logic [1:0]             word_number;

  // Take a word while the stage has room and no resend holds the pipe
  // The ready register is decided from the compare of a starting resend, so
  // that inN_ready leaves a register and falls in the cycle the resend
  // registers its first bank address. The synchronized core reset clears the
  // ready at once, because rst_n reaches this stage two edges after it.
  assign in_ready = ready_q && core_reset_n;
  assign accept = in_valid && in_ready;

  // Tag packet boundaries by count and drop a word outside a packet without first
  assign word_start = !in_packet;
  assign word_last = in_packet ? (words_after == 2'd1) : (in_len[7:6] == 2'd0);
  assign word_number = in_packet ? word_index + 2'd1 : 2'd0;
  assign write_valid = accept && (in_packet || in_first);
  assign write_entry = tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      words_after <= 2'd0;
      word_index <= 2'd0;
    end else if (write_valid) begin
      in_packet <= !word_last;
      words_after <= in_packet ? words_after - 2'd1 : in_len[7:6];
      word_index <= word_number;
    end
  end

  // Store the word in the tail entry
  // The entries take a register enable, not a clock gate. A gate over the
  // 534 registers of an entry sits far ahead of them in the clock tree, and
  // its enable, which follows the inN_ ports in the same cycle, then misses
  // the gate's setup.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [WORD_W-1:0] data;
    logic [DEST_W-1:0] dest;
    logic [LEN_W-1:0]  len;
    logic              start;
    logic              last;
    logic [1:0]        word;

    always_ff @(posedge clk) begin
      if (write_valid && (tail == e[0])) begin
        data <= in_data;
        dest <= in_dest;
        len <= in_len;
        start <= word_start;
        last <= word_last;
        word <= word_number;
      end
    end

    assign entry_data[e] = data;
    assign entry_dest[e] = dest;
    assign entry_len[e] = len;
    assign entry_start[e] = start;
    assign entry_last[e] = last;
    assign entry_word[e] = word;
  end

  // Track occupancy
  always_comb begin
    count_next = count;
    if (write_valid && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !write_valid) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      tail <= 1'b0;
      head <= 1'b0;
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
      end
      if (write_valid) begin
        entry_valid[tail] <= 1'b1;
        tail <= !tail;
      end
      count <= count_next;
      ready_q <= init_done && (count_next != 2'd2) && !hold_next;
    end
  end

  assign head_data = entry_data[head];

  // Check the stage never overflows or pops empty
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   !(write_valid && (count == 2'd2) && !pop));
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   !(pop && !entry_valid[head]));

endmodule
