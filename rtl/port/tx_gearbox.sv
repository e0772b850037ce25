// Transmit gearbox

module tx_gearbox
  import rseq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 link_enable,
  input  logic                 enable_rise,
  input  logic [SESSION_W-1:0] session,
  input  logic                 session_change,
  input  logic                 cell_ready,
  input  logic [SEQ_W-1:0]     cell_seq,
  input  logic [DEST_W-1:0]    cell_dest,
  input  logic [LEN_W-1:0]     cell_len,
  input  logic [HANDLE_W-1:0]  cell_handle,
  input  logic [GEN_W-1:0]     cell_gen,
  input  logic                 cell_resend,
  input  logic [CREDIT_W-1:0]  cell_count,
  input  logic                 cell_poisoned,
  input  logic [CREDIT_W-1:0]  framed_count,
  output logic                 cell_start,
  input  logic                 word_available,
  input  logic [WORD_W-1:0]    word_data,
  output logic                 word_take,
  output logic                 fetching,
  output logic                 beat_valid,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic [BEAT_W-1:0]    beat_data,
  input  logic                 stage_room,
  input  logic                 port_valid,
  input  logic                 port_transfer,
  input  logic                 previous_first,
  input  logic [BEAT_W-1:0]    previous_data
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam int BEATS = WORD_W / BEAT_W;
  localparam int IDLE_W = $clog2(SYNC_INTERVAL);

  // CRC-32 of one beat, bit 0 first, run bit by bit on constants only
  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [BEAT_W-1:0] data);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < BEAT_W; i++) begin
      crc = (crc >> 1) ^ (CRC_POLY & {32{crc[0] ^ data[i]}});
    end
    return crc;
  endfunction

  // Which state bits feed each CRC bit after one beat
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = crc_serial(32'(1) << i, '0);
      for (int j = 0; j < 32; j++) begin
        state_masks[j][i] = column[j];
      end
    end
  endfunction

  // Which data bits feed each CRC bit
  function automatic logic [31:0][BEAT_W-1:0] data_masks();
    logic [31:0] column;
    for (int i = 0; i < BEAT_W; i++) begin
      column = crc_serial('0, BEAT_W'(1) << i);
      for (int j = 0; j < 32; j++) begin
        data_masks[j][i] = column[j];
      end
    end
  endfunction

  localparam logic [31:0][31:0] STATE_MASKS = state_masks();
  localparam logic [31:0][BEAT_W-1:0] DATA_MASKS = data_masks();
  localparam logic [31:0] CRC_INIT_STATE = crc_serial(CRC_INIT, '0);

  logic                  in_cell;
  logic [WORD_W-1:0]     word_reg;
  logic                  word_clk;
  logic                  word_full;
  logic [1:0]            beat;
  logic [1:0]            fetch_left;
  logic [31:0]           crc;
  logic [31:0]           crc_next;
  logic [31:0]           crc_state;
  logic [31:0]           crc_data;
  logic [IDLE_W-1:0]     idle_count;
  logic                  sync_request;

  logic                  advance;
  logic                  load_header;
  logic                  load_data;
  logic                  load_crc;
  logic                  load_sync;
  logic                  fetch_next;
  logic                  sync_due;
  logic [BEAT_W-1:0]     header_beat;
  logic [BEAT_W-1:0]     sync_beat;
  logic [BEAT_W-1:0]     data_beat;
  logic [BEAT_W-1:0]     crc_beat;
  logic                  next_valid;

  assign advance = stage_room;

  // Decode which beat loads
  // The quiet-interval sync waits for an empty output stage, because the idle
  // count clears only after the beat at the port has transferred.
  assign sync_due = link_enable && (sync_request || (&idle_count && !port_valid));
  assign load_header = advance && !in_cell && cell_ready;
  assign load_sync = advance && !in_cell && !cell_ready && sync_due;
  assign load_data = advance && in_cell && word_full;
  assign load_crc = advance && in_cell && !word_full && fetch_left == '0;

  // Refill the word register as its last beat leaves
  assign fetch_next = (!word_full || (load_data && beat == 2'(BEATS - 1))) && fetch_left != '0 && word_available;
  assign word_take = load_header || fetch_next;
  assign cell_start = load_header;
  assign fetching = fetch_left != '0;

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (word_take),
    .test_enable(scan_en),
    .clk_gated  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_reg <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cell <= 1'b0;
      word_full <= 1'b0;
      beat <= '0;
      fetch_left <= '0;
    end else begin
      if (load_header) begin
        in_cell <= 1'b1;
      end else if (load_crc) begin
        in_cell <= 1'b0;
      end

      if (word_take) begin
        word_full <= 1'b1;
      end else if (load_data && beat == 2'(BEATS - 1)) begin
        word_full <= 1'b0;
      end

      if (load_header) begin
        beat <= '0;
      end else if (load_data) begin
        beat <= beat + 1'b1;
      end

      if (load_header) begin
        fetch_left <= cell_len[LEN_W-1:LEN_W-2];
      end else if (fetch_next) begin
        fetch_left <= fetch_left - 1'b1;
      end
    end
  end

  // Build the header, sync, data and CRC beats
  always_comb begin
    header_beat = '0;
    header_beat[HDR_TYPE_LSB+:2] = HEADER_CELL;
    header_beat[HDR_SESSION_LSB+:SESSION_W] = session;
    header_beat[HDR_COUNT_LSB+:CREDIT_W] = cell_count;
    header_beat[HDR_SEQ_LSB+:SEQ_W] = cell_seq;
    header_beat[HDR_DEST_LSB+:DEST_W] = cell_dest;
    header_beat[HDR_LEN_LSB+:LEN_W] = cell_len;
    header_beat[HDR_HANDLE_LSB+:HANDLE_W] = cell_handle;
    header_beat[HDR_GEN_LSB+:GEN_W] = cell_gen;
    header_beat[HDR_RESEND_BIT] = cell_resend;
  end

  always_comb begin
    sync_beat = '0;
    sync_beat[HDR_TYPE_LSB+:2] = HEADER_SYNC;
    sync_beat[HDR_SESSION_LSB+:SESSION_W] = session;
    sync_beat[HDR_COUNT_LSB+:CREDIT_W] = framed_count;
  end

  assign data_beat = word_reg[beat*BEAT_W+:BEAT_W];

  // Each CRC bit is two parallel XOR trees, over the state and over the beat
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_crc
    assign crc_state[bit_index] = previous_first ? CRC_INIT_STATE[bit_index] : ^(crc & STATE_MASKS[bit_index]);
    assign crc_data[bit_index] = ^(previous_data & DATA_MASKS[bit_index]);
  end

  assign crc_next = crc_state ^ crc_data;

  // A poisoned cell leaves its CRC uncomplemented, so the far end discards it
  assign crc_beat = {{(BEAT_W - 32){1'b0}}, cell_poisoned ? crc_next : ~crc_next};

  // Fold the previous beat into the CRC as each beat leaves for the stage
  // The fold made as a header leaves takes the last beat of the frame before
  // and is never read, because the next fold starts again from the header.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      crc <= crc_next;
    end
  end

  // Pick the next beat from the state alone
  always_comb begin
    if (!in_cell) begin
      next_valid = cell_ready || sync_due;
      beat_first = 1'b1;
      beat_last = !cell_ready;
      beat_data = cell_ready ? header_beat : sync_beat;
    end else begin
      next_valid = word_full || fetch_left == '0;
      beat_first = 1'b0;
      beat_last = !word_full;
      beat_data = word_full ? data_beat : crc_beat;
    end
  end

  assign beat_valid = advance && next_valid;

  // Send a sync frame after enable, a session change or a quiet interval
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      sync_request <= 1'b0;
    end else begin
      if (port_transfer || !link_enable) begin
        idle_count <= '0;
      end else if (!(&idle_count)) begin
        idle_count <= idle_count + 1'b1;
      end

      // A sync loaded in the cycle of the event already carries the new session
      if (load_sync) begin
        sync_request <= 1'b0;
      end else if (enable_rise || session_change) begin
        sync_request <= 1'b1;
      end
    end
  end

endmodule
