// Transmit buffer

module tx_buffer
  import rseq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [WORD_W-1:0]    in_data,
  input  logic [SEQ_W-1:0]     in_seq,
  input  logic [DEST_W-1:0]    in_dest,
  input  logic [LEN_W-1:0]     in_len,
  input  logic [HANDLE_W-1:0]  in_handle,
  input  logic [GEN_W-1:0]     in_gen,
  input  logic                 in_resend,
  input  logic                 session_change,
  output logic                 cell_ready,
  output logic [SEQ_W-1:0]     cell_seq,
  output logic [DEST_W-1:0]    cell_dest,
  output logic [LEN_W-1:0]     cell_len,
  output logic [HANDLE_W-1:0]  cell_handle,
  output logic [GEN_W-1:0]     cell_gen,
  output logic                 cell_resend,
  output logic [CREDIT_W-1:0]  cell_count,
  output logic                 cell_poisoned,
  input  logic                 cell_start,
  output logic                 word_available,
  output logic [WORD_W-1:0]    word_data,
  input  logic                 word_take,
  input  logic                 gearbox_fetching,
  output logic [CREDIT_W-1:0]  framed_count,
  output logic                 space_return,
  output logic                 idle
);

  localparam int SLOT_ADDR_W = $clog2(TX_WORDS);
  localparam int STAMP_W = $clog2(COPY_LIFETIME);
  localparam int FIELDS_W = CREDIT_W + 1 + GEN_W + HANDLE_W + LEN_W + DEST_W + SEQ_W;

  // Every word and descriptor has its own gated clock and a single writer.
  // The stores are packed, because the sign-off's RTL reader leaves an
  // unpacked array that is written on several clocks as an unmapped memory.
  /* verilator lint_off MULTIDRIVEN */
  logic [TX_WORDS-1:0][WORD_W-1:0]   words;
  logic [TX_WORDS-1:0][FIELDS_W-1:0] fields;
  logic [TX_WORDS-1:0][STAMP_W-1:0]  stamps;
  /* verilator lint_on MULTIDRIVEN */

  // Word queue
  logic [TX_WORDS-1:0]    word_clk;
  logic [SLOT_ADDR_W:0]   word_write;
  logic [SLOT_ADDR_W:0]   word_read;
  logic                   word_pop;

  // Descriptor queue
  logic [TX_WORDS-1:0]    desc_clk;
  logic [TX_WORDS-1:0]    whole;
  logic [TX_WORDS-1:0]    poisoned;
  logic [TX_WORDS-1:0]    expiring;
  logic [SLOT_ADDR_W:0]   desc_write;
  logic [SLOT_ADDR_W:0]   desc_read;
  logic [SLOT_ADDR_W-1:0] receiving;
  logic [SLOT_ADDR_W-1:0] head;
  logic                   head_valid;
  logic                   drop_start;
  logic [2:0]             drop_left;

  // Ages
  logic [STAMP_W-1:0]     lifetime_clock;
  logic [STAMP_W-1:0]     current_stamp;

  logic [CREDIT_W-1:0]    received_count;
  logic [CREDIT_W-1:0]    count_next;

  // Count cells received since reset or a session change
  always_comb begin
    if (session_change) begin
      count_next = '0;
    end else begin
      count_next = received_count;
    end
    if (in_valid && in_first) begin
      count_next = count_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_count <= '0;
    end else begin
      received_count <= count_next;
    end
  end

  // Store each word through its own clock gate
  for (genvar slot = 0; slot < TX_WORDS; slot++) begin : g_word
    clock_gate u_word_gate (
      .clk        (clk),
      .enable     (in_valid && word_write[SLOT_ADDR_W-1:0] == SLOT_ADDR_W'(slot)),
      .test_enable(scan_en),
      .clk_gated  (word_clk[slot])
    );

    always_ff @(posedge word_clk[slot]) begin
      words[slot] <= in_data;
    end
  end

  // Write a descriptor on the first word of a cell
  for (genvar slot = 0; slot < TX_WORDS; slot++) begin : g_desc
    clock_gate u_desc_gate (
      .clk        (clk),
      .enable     (in_valid && in_first && desc_write[SLOT_ADDR_W-1:0] == SLOT_ADDR_W'(slot)),
      .test_enable(scan_en),
      .clk_gated  (desc_clk[slot])
    );

    always_ff @(posedge desc_clk[slot]) begin
      fields[slot] <= {count_next, in_resend, in_gen, in_handle, in_len, in_dest, in_seq};
      stamps[slot] <= lifetime_clock;
    end

    assign expiring[slot] = stamps[slot] == lifetime_clock;
  end

  // Mark cells whole and poisoned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whole <= '0;
      poisoned <= '0;
      receiving <= '0;
    end else begin
      for (int slot = 0; slot < TX_WORDS; slot++) begin
        if (in_valid && in_first && desc_write[SLOT_ADDR_W-1:0] == SLOT_ADDR_W'(slot)) begin
          whole[slot] <= in_last;
          poisoned[slot] <= 1'b0;
        end else begin
          if (in_valid && in_last && receiving == SLOT_ADDR_W'(slot)) begin
            whole[slot] <= 1'b1;
          end
          if (expiring[slot]) begin
            poisoned[slot] <= 1'b1;
          end
        end
      end
      if (in_valid && in_first) begin
        receiving <= desc_write[SLOT_ADDR_W-1:0];
      end
    end
  end

  // Offer the head cell
  assign head = desc_read[SLOT_ADDR_W-1:0];
  assign head_valid = desc_write != desc_read;
  assign {cell_count, cell_resend, cell_gen, cell_handle, cell_len, cell_dest, cell_seq} = fields[head];
  assign cell_ready = head_valid && !poisoned[head] && (whole[head] || cell_resend) && drop_left == '0;

  // Drop a poisoned head cell word by word once the gearbox has all earlier words
  assign drop_start = head_valid && poisoned[head] && whole[head] && drop_left == '0 && !gearbox_fetching;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= '0;
      desc_read <= '0;
      drop_left <= '0;
    end else begin
      if (in_valid && in_first) begin
        desc_write <= desc_write + 1'b1;
      end
      if (cell_start || drop_start) begin
        desc_read <= desc_read + 1'b1;
      end
      if (drop_start) begin
        drop_left <= {1'b0, cell_len[LEN_W-1:LEN_W-2]} + 1'b1;
      end else if (drop_left != '0) begin
        drop_left <= drop_left - 1'b1;
      end
    end
  end

  // Count the cells framed or dropped, for the sync frame
  // Cells leave in order and each carries its own count, so the count of the
  // last one out leaves out every cell that is still in the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed_count <= '0;
    end else if (session_change) begin
      framed_count <= '0;
    end else if (cell_start || drop_start) begin
      framed_count <= cell_count;
    end
  end

  // Hand words to the gearbox and return their space
  assign word_available = word_write != word_read;
  assign word_data = words[word_read[SLOT_ADDR_W-1:0]];
  assign word_pop = word_take || drop_left != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write <= '0;
      word_read <= '0;
      space_return <= 1'b0;
    end else begin
      if (in_valid) begin
        word_write <= word_write + 1'b1;
      end
      if (word_pop) begin
        word_read <= word_read + 1'b1;
      end
      space_return <= word_pop;
    end
  end

  // Age the cell in the gearbox
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lifetime_clock <= '0;
      current_stamp <= '0;
      cell_poisoned <= 1'b0;
    end else begin
      lifetime_clock <= lifetime_clock + 1'b1;
      if (cell_start) begin
        current_stamp <= stamps[head];
        cell_poisoned <= expiring[head];
      end else if (current_stamp == lifetime_clock) begin
        cell_poisoned <= 1'b1;
      end
    end
  end

  assign idle = !head_valid && !word_available;

endmodule
