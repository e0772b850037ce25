// Port partition

module rseq_port
  import rseq_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   rx0_clk,
  input  logic                   rx0_rst_n,
  input  logic                   rx0_valid,
  input  logic [LANE_W-1:0]      rx0_data,
  input  logic                   rx1_clk,
  input  logic                   rx1_rst_n,
  input  logic                   rx1_valid,
  input  logic [LANE_W-1:0]      rx1_data,

  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic                   tx_first,
  output logic                   tx_last,
  output logic [BEAT_W-1:0]      tx_data,

  input  logic                   pipe_valid,
  input  logic                   pipe_first,
  input  logic                   pipe_last,
  input  logic [WORD_W-1:0]      pipe_data,
  input  logic [SEQ_W-1:0]       pipe_seq,
  input  logic [DEST_W-1:0]      pipe_dest,
  input  logic [LEN_W-1:0]       pipe_len,
  input  logic [HANDLE_W-1:0]    pipe_handle,
  input  logic [GEN_W-1:0]       pipe_gen,
  input  logic                   pipe_resend,

  output logic                   ack_valid,
  output logic [HANDLE_W-1:0]    ack_handle,
  output logic [GEN_W-1:0]       ack_gen,
  output logic                   nack_valid,
  output logic [HANDLE_W-1:0]    nack_handle,
  output logic [GEN_W-1:0]       nack_gen,
  input  logic                   nack_ready,
  output logic                   credit_valid,
  output logic [CREDIT_W-1:0]    credit_count,
  output logic                   space_return,
  output logic                   link_aligned,
  output logic                   link_confirmed,
  input  logic                   link_enable,
  input  logic [SESSION_W-1:0]   link_session,
  output logic [1:0]             stat_eb_overflow,
  output logic [1:0]             stat_eb_underflow,
  output logic                   stat_nack_drop,
  output logic                   stat_flit_error,
  output logic                   stat_session_drop,
  output logic                   stat_realign,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  // The flow stitches the chains after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORT_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_CHAINS-1:0] scan_out
);

  localparam int LEVEL_W = $clog2(EB_DEPTH) + 1;

  logic                 lane0_clk;
  logic                 lane1_clk;
  logic                 lane0_rst_n;
  logic                 lane1_rst_n;
  logic                 lane0_core_rst_n;
  logic                 lane1_core_rst_n;
  logic                 plane_rst_n;
  logic                 read_rst_n;

  logic                 write0_valid;
  logic [LANE_W-1:0]    write0_data;
  logic                 write1_valid;
  logic [LANE_W-1:0]    write1_data;
  logic [1:0]           lane_empty;
  logic [1:0]           lane_pop;
  logic [LANE_W-1:0]    lane0_head;
  logic [LANE_W-1:0]    lane1_head;
  logic [LEVEL_W-1:0]   lane0_level;
  logic [LEVEL_W-1:0]   lane1_level;
  logic                 flit_valid;
  logic [BEAT_W-1:0]    flit_data;

  logic                 enable_q;
  logic                 enable_rise;
  logic [SESSION_W-1:0] session_q;
  logic                 session_change;
  logic                 nack_ready_q;

  logic                 word_valid;
  logic                 word_clk;
  logic                 word_first;
  logic                 word_last;
  logic [WORD_W-1:0]    word_data;
  logic [SEQ_W-1:0]     word_seq;
  logic [DEST_W-1:0]    word_dest;
  logic [LEN_W-1:0]     word_len;
  logic [HANDLE_W-1:0]  word_handle;
  logic [GEN_W-1:0]     word_gen;
  logic                 word_resend;

  logic                 cell_ready;
  logic [SEQ_W-1:0]     cell_seq;
  logic [DEST_W-1:0]    cell_dest;
  logic [LEN_W-1:0]     cell_len;
  logic [HANDLE_W-1:0]  cell_handle;
  logic [GEN_W-1:0]     cell_gen;
  logic                 cell_resend;
  logic [CREDIT_W-1:0]  cell_count;
  logic                 cell_poisoned;
  logic                 cell_start;
  logic                 buffer_word_available;
  logic [WORD_W-1:0]    buffer_word;
  logic                 word_take;
  logic                 gearbox_fetching;
  logic [CREDIT_W-1:0]  framed_count;
  logic                 buffer_idle;
  logic                 beat_valid;
  logic                 beat_first;
  logic                 beat_last;
  logic [BEAT_W-1:0]    beat_data;
  logic                 stage_room;
  logic                 spare_first;
  logic [BEAT_W-1:0]    spare_data;
  logic                 tx_transfer;

  assign scan_out = '0;

  // Lane clocks
  clock_mux u_rx0_clock_mux (
    .clk0   (rx0_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(lane0_clk)
  );

  clock_mux u_rx1_clock_mux (
    .clk0   (rx1_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(lane1_clk)
  );

  // Lane resets
  // Either lane reset clears both lanes, because words that one lane takes
  // while the other is in reset have no partner and could pair with the reset
  // lane's first words. A core reset also clears the write side, so that both
  // pointers of each elastic buffer restart from zero together.
  assign plane_rst_n = rx0_rst_n && rx1_rst_n;

  reset_sync u_rx0_lane_reset (
    .clk      (lane0_clk),
    .rst_n_in (plane_rst_n && core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane0_rst_n)
  );

  reset_sync u_rx1_lane_reset (
    .clk      (lane1_clk),
    .rst_n_in (plane_rst_n && core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane1_rst_n)
  );

  reset_sync u_rx0_core_reset (
    .clk      (core_clk),
    .rst_n_in (rx0_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane0_core_rst_n)
  );

  reset_sync u_rx1_core_reset (
    .clk      (core_clk),
    .rst_n_in (rx1_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane1_core_rst_n)
  );

  assign read_rst_n = core_rst_n && lane0_core_rst_n && lane1_core_rst_n;

  // Receive lanes
  lane_rx u_lane_rx0 (
    .clk        (lane0_clk),
    .rst_n      (lane0_rst_n),
    .rx_valid   (rx0_valid),
    .rx_data    (rx0_data),
    .write_valid(write0_valid),
    .write_data (write0_data)
  );

  lane_rx u_lane_rx1 (
    .clk        (lane1_clk),
    .rst_n      (lane1_rst_n),
    .rx_valid   (rx1_valid),
    .rx_data    (rx1_data),
    .write_valid(write1_valid),
    .write_data (write1_data)
  );

  elastic_buffer u_eb0 (
    .write_clk  (lane0_clk),
    .write_rst_n(lane0_rst_n),
    .write_valid(write0_valid),
    .write_data (write0_data),
    .scan_en    (scan_en),
    .read_clk   (core_clk),
    .read_rst_n (read_rst_n),
    .read_pop   (lane_pop[0]),
    .read_empty (lane_empty[0]),
    .read_data  (lane0_head),
    .read_level (lane0_level),
    .overflow   (stat_eb_overflow[0])
  );

  elastic_buffer u_eb1 (
    .write_clk  (lane1_clk),
    .write_rst_n(lane1_rst_n),
    .write_valid(write1_valid),
    .write_data (write1_data),
    .scan_en    (scan_en),
    .read_clk   (core_clk),
    .read_rst_n (read_rst_n),
    .read_pop   (lane_pop[1]),
    .read_empty (lane_empty[1]),
    .read_data  (lane1_head),
    .read_level (lane1_level),
    .overflow   (stat_eb_overflow[1])
  );

  deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (read_rst_n),
    .lane_empty    (lane_empty),
    .lane0_data    (lane0_head),
    .lane1_data    (lane1_head),
    .lane0_level   (lane0_level),
    .lane1_level   (lane1_level),
    .lane_pop      (lane_pop),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .link_aligned  (link_aligned),
    .stat_realign  (stat_realign),
    .stat_underflow(stat_eb_underflow)
  );

  // Register the controls from the top
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      enable_rise <= 1'b0;
      session_q <= '0;
      session_change <= 1'b0;
      nack_ready_q <= 1'b0;
    end else begin
      enable_q <= link_enable;
      enable_rise <= link_enable && !enable_q;
      session_q <= link_session;
      session_change <= link_session != session_q;
      nack_ready_q <= nack_ready;
    end
  end

  flit_parser u_flit_parser (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .session          (session_q),
    .session_change   (session_change),
    .link_enable      (enable_q),
    .nack_ready       (nack_ready_q),
    .ack_valid        (ack_valid),
    .ack_handle       (ack_handle),
    .ack_gen          (ack_gen),
    .nack_valid       (nack_valid),
    .nack_handle      (nack_handle),
    .nack_gen         (nack_gen),
    .credit_valid     (credit_valid),
    .credit_count     (credit_count),
    .link_confirmed   (link_confirmed),
    .stat_nack_drop   (stat_nack_drop),
    .stat_flit_error  (stat_flit_error),
    .stat_session_drop(stat_session_drop)
  );

  // Register the pipe word
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pipe_valid;
    end
  end

  // Load the word only in cycles that bring one
  // The top sends every word past every partition, so an ungated register
  // would pass the other planes' words on to the transmit buffer's inputs.
  clock_gate u_word_gate (
    .clk        (core_clk),
    .enable     (pipe_valid),
    .test_enable(scan_en),
    .clk_gated  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_first <= pipe_first;
    word_last <= pipe_last;
    word_data <= pipe_data;
    word_seq <= pipe_seq;
    word_dest <= pipe_dest;
    word_len <= pipe_len;
    word_handle <= pipe_handle;
    word_gen <= pipe_gen;
    word_resend <= pipe_resend;
  end

  // Transmit path
  tx_buffer u_tx_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (word_valid),
    .in_first        (word_first),
    .in_last         (word_last),
    .in_data         (word_data),
    .in_seq          (word_seq),
    .in_dest         (word_dest),
    .in_len          (word_len),
    .in_handle       (word_handle),
    .in_gen          (word_gen),
    .in_resend       (word_resend),
    .session_change  (session_change),
    .cell_ready      (cell_ready),
    .cell_seq        (cell_seq),
    .cell_dest       (cell_dest),
    .cell_len        (cell_len),
    .cell_handle     (cell_handle),
    .cell_gen        (cell_gen),
    .cell_resend     (cell_resend),
    .cell_count      (cell_count),
    .cell_poisoned   (cell_poisoned),
    .cell_start      (cell_start),
    .word_available  (buffer_word_available),
    .word_data       (buffer_word),
    .word_take       (word_take),
    .gearbox_fetching(gearbox_fetching),
    .framed_count    (framed_count),
    .space_return    (space_return),
    .idle            (buffer_idle)
  );

  tx_gearbox u_tx_gearbox (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .link_enable   (enable_q),
    .enable_rise   (enable_rise),
    .session       (session_q),
    .session_change(session_change),
    .cell_ready    (cell_ready),
    .cell_seq      (cell_seq),
    .cell_dest     (cell_dest),
    .cell_len      (cell_len),
    .cell_handle   (cell_handle),
    .cell_gen      (cell_gen),
    .cell_resend   (cell_resend),
    .cell_count    (cell_count),
    .cell_poisoned (cell_poisoned),
    .framed_count  (framed_count),
    .cell_start    (cell_start),
    .word_available(buffer_word_available),
    .word_data     (buffer_word),
    .word_take     (word_take),
    .fetching      (gearbox_fetching),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .stage_room    (stage_room),
    .port_valid    (tx_valid),
    .port_transfer (tx_transfer),
    .previous_first(spare_first),
    .previous_data (spare_data)
  );

  tx_output_stage u_tx_output_stage (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .room       (stage_room),
    .spare_first(spare_first),
    .spare_data (spare_data),
    .transfer   (tx_transfer),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_first   (tx_first),
    .tx_last    (tx_last),
    .tx_data    (tx_data)
  );

  // Resend cut-through: a resent first word in the pipe input register, met
  // by an idle transmit buffer, an empty output stage and a ready MAC, is in
  // a header beat at the port two cycles later.
  property resend_header_latency;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      $past(word_valid && word_first && word_resend && buffer_idle && !tx_valid, 2) && $past(tx_ready)
      |-> tx_valid && tx_first && !tx_last && tx_data[HDR_RESEND_BIT];
  endproperty

  assert_resend_header_latency : assert property (resend_header_latency)
    else $error("resent cell header later than two cycles after its first word");

endmodule
