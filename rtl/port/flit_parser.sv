// Flit parser

module flit_parser
  import rseq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flit_valid,
  input  logic [BEAT_W-1:0]    flit_data,
  input  logic [SESSION_W-1:0] session,
  input  logic                 session_change,
  input  logic                 link_enable,
  input  logic                 nack_ready,
  output logic                 ack_valid,
  output logic [HANDLE_W-1:0]  ack_handle,
  output logic [GEN_W-1:0]     ack_gen,
  output logic                 nack_valid,
  output logic [HANDLE_W-1:0]  nack_handle,
  output logic [GEN_W-1:0]     nack_gen,
  output logic                 credit_valid,
  output logic [CREDIT_W-1:0]  credit_count,
  output logic                 link_confirmed,
  output logic                 stat_nack_drop,
  output logic                 stat_flit_error,
  output logic                 stat_session_drop
);

  localparam int TAG_W = HANDLE_W + GEN_W;
  localparam int FIFO_ADDR_W = $clog2(NACK_FIFO_DEPTH);
  localparam int CREDIT_COUNT_W = $clog2(NACK_CREDITS + 1);

  logic [3:0]           flit_type;
  logic                 flit_error;
  logic                 session_match;
  logic                 is_ack;
  logic                 is_nack;
  logic                 is_credit;
  logic [TAG_W-1:0]     flit_tag;

  logic [TAG_W-1:0]     fifo_entries [NACK_FIFO_DEPTH];
  logic [FIFO_ADDR_W:0] fifo_write;
  logic [FIFO_ADDR_W:0] fifo_read;
  logic                 fifo_empty;
  logic                 fifo_full;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic [CREDIT_COUNT_W-1:0] nack_credits;

  // Decode the flit
  assign flit_type = flit_data[FLIT_TYPE_LSB+:4];
  assign flit_error = flit_data[LANE_W-1] || flit_type[3] || flit_type[2];
  assign session_match = flit_data[FLIT_SESSION_LSB+:SESSION_W] == session;
  assign is_ack = flit_valid && !flit_error && session_match && flit_type == FLIT_ACK;
  assign is_nack = flit_valid && !flit_error && session_match && flit_type == FLIT_NACK;
  assign is_credit = flit_valid && !flit_error && session_match && flit_type == FLIT_CREDIT;
  assign flit_tag = {flit_data[FLIT_GEN_LSB+:GEN_W], flit_data[FLIT_HANDLE_LSB+:HANDLE_W]};

  // Pass ACKs and credits straight through
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      credit_valid <= 1'b0;
      stat_flit_error <= 1'b0;
      stat_session_drop <= 1'b0;
    end else begin
      ack_valid <= is_ack;
      credit_valid <= is_credit;
      stat_flit_error <= flit_valid && flit_error;
      stat_session_drop <= flit_valid && !flit_error && !session_match && flit_type != FLIT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (is_ack) begin
      {ack_gen, ack_handle} <= flit_tag;
    end
    if (is_credit) begin
      credit_count <= flit_data[FLIT_CREDIT_LSB+:CREDIT_W];
    end
  end

  // Confirm the session on its first credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_confirmed <= 1'b0;
    end else if (session_change || !link_enable) begin
      link_confirmed <= 1'b0;
    end else if (is_credit) begin
      link_confirmed <= 1'b1;
    end
  end

  // Queue NACKs, dropping one that finds the queue full
  assign fifo_empty = fifo_write == fifo_read;
  assign fifo_full = fifo_write == {~fifo_read[FIFO_ADDR_W], fifo_read[FIFO_ADDR_W-1:0]};
  assign fifo_pop = !fifo_empty && nack_credits != '0;
  assign fifo_push = is_nack && (!fifo_full || fifo_pop);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entries[fifo_write[FIFO_ADDR_W-1:0]] <= flit_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      stat_nack_drop <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      stat_nack_drop <= is_nack && !fifo_push;
    end
  end

  // Present one NACK per credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_valid <= 1'b0;
      nack_credits <= CREDIT_COUNT_W'(NACK_CREDITS);
    end else begin
      nack_valid <= fifo_pop;
      nack_credits <= nack_credits - CREDIT_COUNT_W'(fifo_pop) + CREDIT_COUNT_W'(nack_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {nack_gen, nack_handle} <= fifo_entries[fifo_read[FIFO_ADDR_W-1:0]];
    end
  end

endmodule
