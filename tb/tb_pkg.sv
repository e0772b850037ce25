// Testbench common definitions

package tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rseq_pkg::*;

  // Ready patterns of the MAC model
  localparam int READY_ALWAYS = 0;
  localparam int READY_FIVE_OF_SEVEN = 1;
  localparam int READY_RANDOM = 2;

  // Ingress offer modes
  localparam int OFFER_OFF = 0;
  localparam int OFFER_SATURATED = 1;
  localparam int OFFER_GAPS = 2;

  // Destination patterns
  localparam int DEST_RANDOM = 0;
  localparam int DEST_ALTERNATE_MACRO = 1;
  localparam int DEST_ONE_MACRO = 2;
  localparam int DEST_FEW = 3;

  // Figures the specification states
  localparam int NACK_CROSSING_MIN = 5;
  localparam int NACK_CROSSING_MAX = 8;
  localparam int NACK_HEADER_BOUND = 14;
  localparam int LOADED_RESEND_BOUND = 64;
  localparam int RESET_TREE_DEPTH = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_AFTER_RESET = 280;
  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN = 4;
  localparam int LANE_RESET_MIN = 4;
  localparam int ACK_CFG_MIN = 2;
  localparam int ACK_CFG_MAX = 8;
  localparam int SYNC_GAP_MAX = SYNC_INTERVAL + 8;
  localparam int EB_READ_LEVEL_MAX = 12;
  localparam int ALIGN_SPACING_MAX = 4096;

  // Run state
  string test_name = "workload";
  real core_period_ns = 0.91428;
  longint core_cycle = 0;
  int error_count = 0;
  int error_limit = 30;
  int trace_plane = -1;
  bit stop_now = 0;

  // Reset state as driven by the bench
  int epoch = 0;
  bit core_reset_pin = 0;
  bit core_quiet = 0;
  bit core_hold = 0;

  // Register shadows used by the far end and the checkers
  logic [7:0] plane_enable = '0;
  int credit_limit = 16;
  int replay_timeout = 64;

  // Replay timeout values with the time each was set
  real timeout_set_ns[$] = '{0.0};
  int timeout_set_value[$] = '{64};

  // Change the replay timeout shadow
  function automatic void set_replay_timeout(int value);
    replay_timeout = value;
    timeout_set_ns.push_back($realtime);
    timeout_set_value.push_back(value);
  endfunction

  // Lowest replay timeout in force at any time of a window, as the block applies it
  // The shadow moves when reg_ack returns, a few cycles after the block took the
  // value, so the window is widened by 50 ns on each side.
  function automatic int timeout_floor(real from_ns, real to_ns);
    int lowest;
    int units;
    lowest = 65504;
    for (int i = 0; i < timeout_set_ns.size(); i++) begin
      if (timeout_set_ns[i] <= to_ns + 50.0 &&
          (i + 1 == timeout_set_ns.size() || timeout_set_ns[i + 1] >= from_ns - 50.0)) begin
        units = timeout_set_value[i] > 65504 ? 65504 : timeout_set_value[i];
        if (units < lowest) begin
          lowest = units;
        end
      end
    end
    return lowest;
  endfunction

  // Clock settings
  real lane_ppm[16] = '{default: 0.0};
  real lane_phase_ns[16] = '{default: 0.0};

  // Lane stream settings
  int align_interval = 256;
  int lane_skew[8] = '{default: 0};
  int credit_period = 8;

  // MAC settings
  int ready_mode[8] = '{default: 0};
  int ready_permille[8] = '{default: 0};
  longint stall_until[8] = '{default: 0};
  int stall_after_header[8] = '{default: 0};
  bit poison_allowed[8] = '{default: 0};

  // Far-end settings
  real round_trip_ns = 60.0;
  int nack_permille = 0;
  int drop_permille = 0;
  bit hold_release[8] = '{default: 0};
  bit hold_responses[8] = '{default: 0};
  bit response_any_plane = 0;
  bit check_ack_loss = 0;
  bit check_timeout_bounds = 0;
  int hold_handle = -1;

  // Ingress settings
  int offer_mode[2] = '{default: 0};
  int min_words[2] = '{1, 1};
  int max_words[2] = '{4, 4};
  int dest_mode[2] = '{default: 0};
  int gap_permille[2] = '{default: 0};
  int word_gap[2] = '{default: 0};
  // Packets still to start, -1 for no limit
  int packet_budget[2] = '{-1, -1};
  logic [8:0] few_dests[4] = '{9'd3, 9'd4, 9'd257, 9'd510};

  // Measurement window
  bit window_open = 0;
  longint window_ready[8] = '{default: 0};
  longint window_beats[8] = '{default: 0};
  longint window_words[2] = '{default: 0};
  longint window_packets[2] = '{default: 0};
  longint window_cycles = 0;

  // Counters of the far end and the lanes
  int pad_words[16] = '{default: 0};
  int poisoned_frames = 0;
  int lost_frames = 0;
  int lost_on_plane[8] = '{default: 0};
  int last_sync_gap[8] = '{default: 0};
  longint last_beat_cycle[8] = '{default: 0};
  int session_dropped_frames = 0;
  int frames_received[8] = '{default: 0};
  int cells_received[8] = '{default: 0};
  int sync_frames[8] = '{default: 0};

  // Elastic-buffer fill levels, kept by tb_eb_probe where it is bound
  bit eb_probe_bound = 0;
  bit eb_probe_armed = 0;
  int eb_level_high[16];
  int eb_level_low[16];
  int eb_read_level_high[16];
  int eb_write_level_high[16];

  function automatic void eb_levels_clear();
    for (int i = 0; i < 16; i++) begin
      eb_level_high[i] = -1;
      eb_level_low[i] = 99;
      eb_read_level_high[i] = -1;
      eb_write_level_high[i] = -1;
    end
  endfunction

  // Arrival of marked flits, at the lane edge that samples their later half
  real marker_arrival[int];
  int marker_halves[int];

  function automatic void marker_seen(int marker);
    marker_halves[marker] = marker_halves.exists(marker) ? marker_halves[marker] + 1 : 1;
    marker_arrival[marker] = $realtime;
  endfunction

  function automatic bit marker_arrived(int marker);
    return marker_halves.exists(marker) && marker_halves[marker] >= 2;
  endfunction

  // Print a progress line
  function automatic void note(string message);
    $display("[%0d] %s: %s", core_cycle, test_name, message);
  endfunction

  // Record a failed check
  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%0d] %0t: %s", core_cycle, $realtime, message);
    if (error_count >= error_limit) begin
      stop_now = 1;
    end
  endfunction

  // Random numbers (xorshift64*)
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    longint unsigned x;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return x[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32*i +: 32] = random32();
    end
    return word;
  endfunction

  // CRC-32 (IEEE 802.3, reflected)
  logic [31:0] crc_table[256] = '{default: '0};
  bit crc_table_ready;

  function automatic void crc_init();
    logic [31:0] value;
    for (int b = 0; b < 256; b++) begin
      value = 32'(b);
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
      crc_table[b] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] state, logic [127:0] beat);
    logic [31:0] value;
    if (!crc_table_ready) begin
      crc_init();
    end
    value = state;
    for (int i = 0; i < 16; i++) begin
      value = (value >> 8) ^ crc_table[(value[7:0] ^ beat[8*i +: 8])];
    end
    return value;
  endfunction

  // Header beat fields
  typedef struct {
    logic [1:0] kind;
    logic [7:0] session;
    logic [15:0] count;
    logic [31:0] seq;
    logic [8:0] dest;
    logic [7:0] len;
    logic [8:0] handle;
    logic [7:0] gen;
    logic resend;
    logic [34:0] spare;
  } header_t;

  function automatic header_t decode_header(logic [127:0] beat);
    header_t h;
    h.kind = beat[HDR_TYPE_LSB +: 2];
    h.session = beat[HDR_SESSION_LSB +: SESSION_W];
    h.count = beat[HDR_COUNT_LSB +: 16];
    h.seq = beat[HDR_SEQ_LSB +: SEQ_W];
    h.dest = beat[HDR_DEST_LSB +: DEST_W];
    h.len = beat[HDR_LEN_LSB +: LEN_W];
    h.handle = beat[HDR_HANDLE_LSB +: HANDLE_W];
    h.gen = beat[HDR_GEN_LSB +: GEN_W];
    h.resend = beat[HDR_RESEND_BIT];
    h.spare = beat[127:93];
    return h;
  endfunction

  // Flit encodings
  function automatic logic [127:0] flit_response(logic [3:0] kind, logic [7:0] session,
                                                 logic [8:0] handle, logic [7:0] gen);
    logic [127:0] flit;
    flit = '0;
    flit[FLIT_TYPE_LSB +: 4] = kind;
    flit[FLIT_SESSION_LSB +: SESSION_W] = session;
    flit[FLIT_HANDLE_LSB +: HANDLE_W] = handle;
    flit[FLIT_GEN_LSB +: GEN_W] = gen;
    return flit;
  endfunction

  function automatic logic [127:0] flit_credit(logic [7:0] session, logic [15:0] freed);
    logic [127:0] flit;
    flit = '0;
    flit[FLIT_TYPE_LSB +: 4] = FLIT_CREDIT;
    flit[FLIT_SESSION_LSB +: SESSION_W] = session;
    flit[FLIT_CREDIT_LSB +: CREDIT_W] = freed;
    return flit;
  endfunction

  function automatic logic [127:0] flit_idle(logic [7:0] session);
    logic [127:0] flit;
    flit = '0;
    flit[FLIT_SESSION_LSB +: SESSION_W] = session;
    return flit;
  endfunction

  // Register addresses
  function automatic logic [11:0] plane_register(int plane, logic [4:0] offset);
    return REG_PLANE_BASE + 12'(plane) * REG_PLANE_STRIDE + 12'(offset);
  endfunction

  // Words of a cell
  function automatic int cell_words(logic [7:0] len);
    return int'(len[7:6]) + 1;
  endfunction

endpackage
