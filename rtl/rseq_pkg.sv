// Roraima-SEQ package

package rseq_pkg;

  // Sizes
  localparam int PLANES = 8;
  localparam int PIPES = 2;
  localparam int WORD_W = 512;
  localparam int BEAT_W = 128;
  localparam int LANE_W = 64;
  localparam int SLOT_W = 8;
  localparam int HANDLE_W = 9;
  localparam int GEN_W = 8;
  localparam int SEQ_W = 32;
  localparam int DEST_W = 9;
  localparam int LEN_W = 8;
  localparam int SESSION_W = 8;
  localparam int CREDIT_W = 16;
  localparam int EB_DEPTH = 16;

  // Flow-control constants
  localparam int NACK_CREDITS = 2;
  localparam int NACK_FIFO_DEPTH = 4;
  localparam int TX_WORDS = 8;
  localparam int COPY_LIFETIME = 1024;
  localparam int SYNC_INTERVAL = 512;

  // Scan chains
  localparam int PORT_CHAINS = 10;
  localparam int TOP_CHAINS = 18;
  localparam int SCAN_W = PLANES * PORT_CHAINS + TOP_CHAINS + 1;

  // Lane control words
  localparam logic [LANE_W-1:0] LANE_ALIGN = 64'hA5A5_0F0F_C3C3_3C3C;
  localparam logic [LANE_W-1:0] LANE_PAD = 64'hDA5A_F0F0_3C3C_C3C3;

  // Flit types
  localparam logic [3:0] FLIT_IDLE = 4'd0;
  localparam logic [3:0] FLIT_ACK = 4'd1;
  localparam logic [3:0] FLIT_NACK = 4'd2;
  localparam logic [3:0] FLIT_CREDIT = 4'd3;

  // Header beat types
  localparam logic [1:0] HEADER_CELL = 2'd0;
  localparam logic [1:0] HEADER_SYNC = 2'd1;

  // Header beat fields
  localparam int HDR_TYPE_LSB = 0;
  localparam int HDR_SESSION_LSB = 2;
  localparam int HDR_COUNT_LSB = 10;
  localparam int HDR_SEQ_LSB = 26;
  localparam int HDR_DEST_LSB = 58;
  localparam int HDR_LEN_LSB = 67;
  localparam int HDR_HANDLE_LSB = 75;
  localparam int HDR_GEN_LSB = 84;
  localparam int HDR_RESEND_BIT = 92;

  // Flit fields
  localparam int FLIT_TYPE_LSB = 124;
  localparam int FLIT_SESSION_LSB = 116;
  localparam int FLIT_HANDLE_LSB = 0;
  localparam int FLIT_GEN_LSB = 9;
  localparam int FLIT_CREDIT_LSB = 0;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SESSION = 12'h00C;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_CREDIT_LIMIT = 12'h014;
  localparam logic [11:0] REG_NACK_RESENDS = 12'h020;
  localparam logic [11:0] REG_NACK_MISMATCH = 12'h024;
  localparam logic [11:0] REG_TIMEOUT_RESENDS = 12'h028;
  localparam logic [11:0] REG_ACK_STALE = 12'h02C;
  localparam logic [11:0] REG_PLANE_BASE = 12'h100;
  localparam logic [11:0] REG_PLANE_STRIDE = 12'h020;
  localparam logic [4:0] REG_EB_OVERFLOW = 5'h00;
  localparam logic [4:0] REG_EB_UNDERFLOW = 5'h04;
  localparam logic [4:0] REG_NACK_DROPS = 5'h08;
  localparam logic [4:0] REG_FLIT_ERRORS = 5'h0C;
  localparam logic [4:0] REG_SESSION_DROPS = 5'h10;
  localparam logic [4:0] REG_REALIGNS = 5'h14;
  localparam logic [4:0] REG_CELLS_SENT = 5'h18;
  localparam logic [31:0] ID_VALUE = 32'h5E00_0001;

  // Reset values
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd64;
  localparam logic [15:0] CREDIT_LIMIT_RESET = 16'd16;

endpackage
