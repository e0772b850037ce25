// Roraima-SEQ top-level testbench

module rseq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rseq_pkg::*;
  import tb_pkg::*;
  import tb_model::*;
  import tb_link::*;

  // Clocks
  bit clocks_on = 0;
  longint core_period_fs = 0;
  longint lane_period_fs[16] = '{default: 0};
  longint lane_phase_fs[16] = '{default: 0};
  logic core_clk;
  logic cfg_clk;
  logic scan_clk;
  logic lane_clk[16];

  tb_clock u_core_clock (
    .enable   (clocks_on),
    .period_fs(core_period_fs),
    .phase_fs (64'd100000),
    .clk      (core_clk)
  );

  tb_clock u_cfg_clock (
    .enable   (clocks_on),
    .period_fs(64'd4000000),
    .phase_fs (64'd1300000),
    .clk      (cfg_clk)
  );

  tb_clock u_scan_clock (
    .enable   (clocks_on),
    .period_fs(64'd10000000),
    .phase_fs (64'd2500000),
    .clk      (scan_clk)
  );

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic lane_rst_n[16];

  // Lanes
  logic lane_valid[16];
  logic [63:0] lane_data[16];
  logic lane_mute[16];

  for (genvar i = 0; i < 16; i++) begin : gen_lane
    tb_clock u_clock (
      .enable   (clocks_on),
      .period_fs(lane_period_fs[i]),
      .phase_fs (lane_phase_fs[i]),
      .clk      (lane_clk[i])
    );

    tb_lane_tx u_lane (
      .clk  (lane_clk[i]),
      .plane(i / 2),
      .lane (i % 2),
      .mute (lane_mute[i]),
      .valid(lane_valid[i]),
      .data (lane_data[i])
    );
  end

  // Ingress pipes
  logic in_valid[2];
  logic in_ready[2];
  logic in_first[2];
  logic [511:0] in_data[2];
  logic [8:0] in_dest[2];
  logic [7:0] in_len[2];

  for (genvar p = 0; p < 2; p++) begin : gen_pipe
    tb_ingress u_ingress (
      .clk  (core_clk),
      .pipe (p),
      .ready(in_ready[p]),
      .valid(in_valid[p]),
      .first(in_first[p]),
      .data (in_data[p]),
      .dest (in_dest[p]),
      .len  (in_len[p])
    );
  end

  // MAC ports and far ends
  logic tx_valid[8];
  logic tx_ready[8];
  logic tx_first[8];
  logic tx_last[8];
  logic [127:0] tx_data[8];

  for (genvar p = 0; p < 8; p++) begin : gen_plane
    tb_far_end u_far_end (
      .clk     (core_clk),
      .plane   (p),
      .tx_valid(tx_valid[p]),
      .tx_first(tx_first[p]),
      .tx_last (tx_last[p]),
      .tx_data (tx_data[p]),
      .tx_ready(tx_ready[p])
    );
  end

  // Register port
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  tb_reg_host u_host (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .req  (reg_req),
    .write(reg_write),
    .addr (reg_addr),
    .wdata(reg_wdata),
    .ack  (reg_ack),
    .rdata(reg_rdata)
  );

  // Scan held in functional mode
  logic scan_mode;
  logic scan_en;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  rseq_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .in0_valid    (in_valid[0]),
    .in0_ready    (in_ready[0]),
    .in0_first    (in_first[0]),
    .in0_data     (in_data[0]),
    .in0_dest     (in_dest[0]),
    .in0_len      (in_len[0]),
    .in1_valid    (in_valid[1]),
    .in1_ready    (in_ready[1]),
    .in1_first    (in_first[1]),
    .in1_data     (in_data[1]),
    .in1_dest     (in_dest[1]),
    .in1_len      (in_len[1]),
    .p0_tx_valid   (tx_valid[0]),
    .p0_tx_ready   (tx_ready[0]),
    .p0_tx_first   (tx_first[0]),
    .p0_tx_last    (tx_last[0]),
    .p0_tx_data    (tx_data[0]),
    .p0_rx0_clk   (lane_clk[0]),
    .p0_rx0_rst_n (lane_rst_n[0]),
    .p0_rx0_valid (lane_valid[0]),
    .p0_rx0_data  (lane_data[0]),
    .p0_rx1_clk   (lane_clk[1]),
    .p0_rx1_rst_n (lane_rst_n[1]),
    .p0_rx1_valid (lane_valid[1]),
    .p0_rx1_data  (lane_data[1]),
    .p1_tx_valid   (tx_valid[1]),
    .p1_tx_ready   (tx_ready[1]),
    .p1_tx_first   (tx_first[1]),
    .p1_tx_last    (tx_last[1]),
    .p1_tx_data    (tx_data[1]),
    .p1_rx0_clk   (lane_clk[2]),
    .p1_rx0_rst_n (lane_rst_n[2]),
    .p1_rx0_valid (lane_valid[2]),
    .p1_rx0_data  (lane_data[2]),
    .p1_rx1_clk   (lane_clk[3]),
    .p1_rx1_rst_n (lane_rst_n[3]),
    .p1_rx1_valid (lane_valid[3]),
    .p1_rx1_data  (lane_data[3]),
    .p2_tx_valid   (tx_valid[2]),
    .p2_tx_ready   (tx_ready[2]),
    .p2_tx_first   (tx_first[2]),
    .p2_tx_last    (tx_last[2]),
    .p2_tx_data    (tx_data[2]),
    .p2_rx0_clk   (lane_clk[4]),
    .p2_rx0_rst_n (lane_rst_n[4]),
    .p2_rx0_valid (lane_valid[4]),
    .p2_rx0_data  (lane_data[4]),
    .p2_rx1_clk   (lane_clk[5]),
    .p2_rx1_rst_n (lane_rst_n[5]),
    .p2_rx1_valid (lane_valid[5]),
    .p2_rx1_data  (lane_data[5]),
    .p3_tx_valid   (tx_valid[3]),
    .p3_tx_ready   (tx_ready[3]),
    .p3_tx_first   (tx_first[3]),
    .p3_tx_last    (tx_last[3]),
    .p3_tx_data    (tx_data[3]),
    .p3_rx0_clk   (lane_clk[6]),
    .p3_rx0_rst_n (lane_rst_n[6]),
    .p3_rx0_valid (lane_valid[6]),
    .p3_rx0_data  (lane_data[6]),
    .p3_rx1_clk   (lane_clk[7]),
    .p3_rx1_rst_n (lane_rst_n[7]),
    .p3_rx1_valid (lane_valid[7]),
    .p3_rx1_data  (lane_data[7]),
    .p4_tx_valid   (tx_valid[4]),
    .p4_tx_ready   (tx_ready[4]),
    .p4_tx_first   (tx_first[4]),
    .p4_tx_last    (tx_last[4]),
    .p4_tx_data    (tx_data[4]),
    .p4_rx0_clk   (lane_clk[8]),
    .p4_rx0_rst_n (lane_rst_n[8]),
    .p4_rx0_valid (lane_valid[8]),
    .p4_rx0_data  (lane_data[8]),
    .p4_rx1_clk   (lane_clk[9]),
    .p4_rx1_rst_n (lane_rst_n[9]),
    .p4_rx1_valid (lane_valid[9]),
    .p4_rx1_data  (lane_data[9]),
    .p5_tx_valid   (tx_valid[5]),
    .p5_tx_ready   (tx_ready[5]),
    .p5_tx_first   (tx_first[5]),
    .p5_tx_last    (tx_last[5]),
    .p5_tx_data    (tx_data[5]),
    .p5_rx0_clk   (lane_clk[10]),
    .p5_rx0_rst_n (lane_rst_n[10]),
    .p5_rx0_valid (lane_valid[10]),
    .p5_rx0_data  (lane_data[10]),
    .p5_rx1_clk   (lane_clk[11]),
    .p5_rx1_rst_n (lane_rst_n[11]),
    .p5_rx1_valid (lane_valid[11]),
    .p5_rx1_data  (lane_data[11]),
    .p6_tx_valid   (tx_valid[6]),
    .p6_tx_ready   (tx_ready[6]),
    .p6_tx_first   (tx_first[6]),
    .p6_tx_last    (tx_last[6]),
    .p6_tx_data    (tx_data[6]),
    .p6_rx0_clk   (lane_clk[12]),
    .p6_rx0_rst_n (lane_rst_n[12]),
    .p6_rx0_valid (lane_valid[12]),
    .p6_rx0_data  (lane_data[12]),
    .p6_rx1_clk   (lane_clk[13]),
    .p6_rx1_rst_n (lane_rst_n[13]),
    .p6_rx1_valid (lane_valid[13]),
    .p6_rx1_data  (lane_data[13]),
    .p7_tx_valid   (tx_valid[7]),
    .p7_tx_ready   (tx_ready[7]),
    .p7_tx_first   (tx_first[7]),
    .p7_tx_last    (tx_last[7]),
    .p7_tx_data    (tx_data[7]),
    .p7_rx0_clk   (lane_clk[14]),
    .p7_rx0_rst_n (lane_rst_n[14]),
    .p7_rx0_valid (lane_valid[14]),
    .p7_rx0_data  (lane_data[14]),
    .p7_rx1_clk   (lane_clk[15]),
    .p7_rx1_rst_n (lane_rst_n[15]),
    .p7_rx1_valid (lane_valid[15]),
    .p7_rx1_data  (lane_data[15]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  tb_watchdog u_watchdog (
    .clk(core_clk)
  );

  // Time of the last cfg edge
  real cfg_edge_ns = 0.0;

  always @(posedge cfg_clk) begin
    cfg_edge_ns = $realtime;
  end

  // Time of the last core edge
  real core_edge_ns = 0.0;

  always @(posedge core_clk) begin
    core_edge_ns = $realtime;
  end

  // Core cycle count and ingress monitor
  longint release_cycle = 0;
  bit ready_seen = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (window_open) begin
      window_cycles++;
    end

    // Pipe 0 is taken first, so two packets to one destination in one cycle line up
    // The driver reports a word taken during a core reset.
    for (int p = 0; p < 2; p++) begin
      if (in_valid[p] && in_ready[p] && !core_reset_pin) begin
        word_accepted(p, in_first[p], in_data[p], in_dest[p], in_len[p]);
      end
    end
    if (core_quiet && (in_ready[0] || in_ready[1])) begin
      fail("in_ready high during core reset");
    end
    core_hold = core_reset_pin || core_cycle <= release_cycle + READY_AFTER_RESET + 4;
    if (!ready_seen && !core_reset_pin && (in_ready[0] || in_ready[1])) begin
      ready_seen = 1;
      note($sformatf("ingress ready %0d cycles after the core reset ended", core_cycle - release_cycle));
      if (core_cycle - release_cycle < SWEEP_CYCLES) begin
        fail("ingress ready before the initialization sweep could have ended");
      end
    end
    if (!ready_seen && !core_reset_pin && core_cycle == release_cycle + READY_AFTER_RESET + 2) begin
      fail($sformatf("ingress not ready %0d cycles after the core reset ended", READY_AFTER_RESET + 2));
    end
    if (stop_now) begin
      finish_run();
    end
  end

  // Count transfers at core edges while core_rst_n is low
  int reset_edge = 0;
  int reset_words = 0;
  int reset_beats = 0;
  int reset_last_edge = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      reset_edge++;
      for (int p = 0; p < 2; p++) begin
        if (in_valid[p] && in_ready[p]) begin
          reset_words++;
          reset_last_edge = reset_edge;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (tx_valid[p] && tx_ready[p]) begin
          reset_beats++;
          reset_last_edge = reset_edge;
        end
      end
    end else begin
      reset_edge = 0;
    end
  end

  // Run control

  int session_next = 1;
  int old_credit_session = -1;
  int lane_clock_groups = 2;
  logic [7:0] session_value;
  bit session_changed = 0;
  bit expect_eb_errors = 0;
  int eb_error_limit = -1;
  bit expect_flit_errors = 0;
  bit expect_session_drops = 0;
  bit expect_realigns = 0;

  bit finished = 0;

  task automatic finish_run();
    int accepted;
    if (finished) begin
      return;
    end
    finished = 1;
    accepted = packet_count;
    note($sformatf("packets accepted %0d, delivered %0d, duplicates %0d, resent frames %0d",
                   accepted, delivered_cells, duplicate_cells, resent_frames));
    note($sformatf("far end: lost %0d, poisoned %0d, session drops %0d, stale ACKs %0d, stale NACKs %0d",
                   lost_frames, poisoned_frames, session_dropped_frames, stale_acks_sent, stale_nacks_sent));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    u_host.read(address, value);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    u_host.write_register(address, value);
    case (address & 12'hFFC)
      REG_CTRL: plane_enable = value[7:0];
      REG_REPLAY_TIMEOUT: set_replay_timeout(int'(value[15:0]));
      REG_CREDIT_LIMIT: credit_limit = int'(value[15:0]);
      default: ;
    endcase
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // Register values that the core reset restores
  function automatic void core_defaults();
    plane_enable = 8'd0;
    set_replay_timeout(int'(REPLAY_TIMEOUT_RESET));
    credit_limit = int'(CREDIT_LIMIT_RESET);
  endfunction

  // Assert the core reset for a number of core cycles, at a phase of the core clock
  // The ports must be quiet from the first core edge after the pin falls.
  task automatic core_reset(int length, real phase = 0.3);
    @(posedge core_clk);
    #(core_period_ns * phase);
    core_rst_n = 1'b0;
    core_reset_pin = 1;
    core_quiet = 1;
    new_epoch();
    core_defaults();
    repeat (length) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    ready_seen = 0;
    repeat (2) @(posedge core_clk);
    core_quiet = 0;
    repeat (RESET_TREE_DEPTH) @(posedge core_clk);
    core_reset_pin = 0;
  endtask

  task automatic cfg_reset(int length);
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    repeat (length) @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic lane_reset(int index, int length);
    lane_rst_n[index] = 1'b0;
    #(real'(length) * 1.28 + 0.37);
    lane_rst_n[index] = 1'b1;
  endtask

  // Assert every reset at once, each for its minimum length
  task automatic all_resets();
    fork
      core_reset(CORE_RESET_MIN);
      cfg_reset(CFG_RESET_MIN);
      for (int i = 0; i < 16; i++) begin
        automatic int lane = i;
        fork
          lane_reset(lane, LANE_RESET_MIN);
        join_none
      end
    join
    #(real'(LANE_RESET_MIN) * 1.3 + 1.0);
  endtask

  // Judge no output before the resets have acted
  task automatic power_on();
    core_rst_n = 1'b0;
    core_reset_pin = 1;
    core_hold = 1;
    cfg_rst_n = 1'b0;
    for (int i = 0; i < 16; i++) begin
      lane_rst_n[i] = 1'b0;
      lane_mute[i] = 1'b0;
    end
    clocks_on = 1;
    all_resets();
    note("power-on reset done");
  endtask

  // Write a session value that no far end has seen
  task automatic new_session();
    session_value = 8'(session_next);
    session_next = (session_next % 255) + 1;
    register_write(REG_SESSION, 32'(session_value));
  endtask

  task automatic wait_links(logic [7:0] mask, int limit);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      register_read(REG_STATUS, status);
      if (status[0] && (status[15:8] & mask) == mask && (status[23:16] & mask) == mask) begin
        break;
      end
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("links %02h not up after %0d cycles (STATUS %08h)", mask, limit, status));
        break;
      end
      cycles(40);
    end
    note($sformatf("links %02h aligned and confirmed (STATUS %08h)", mask, status));
  endtask

  task automatic bring_up(logic [7:0] mask, int timeout_units, int limit);
    new_session();
    register_write(REG_REPLAY_TIMEOUT, 32'(timeout_units));
    register_write(REG_CREDIT_LIMIT, 32'(limit));
    register_write(REG_CTRL, 32'(mask));
    wait_links(mask, 20000);
  endtask

  task automatic offer(int pipe, int mode, int low, int high, int pattern);
    offer_mode[pipe] = mode;
    min_words[pipe] = low;
    max_words[pipe] = high;
    dest_mode[pipe] = pattern;
  endtask

  // Stop new packets and wait until every accepted one is delivered
  task automatic drain(int limit);
    longint start;
    offer_mode[0] = OFFER_OFF;
    offer_mode[1] = OFFER_OFF;
    start = core_cycle;
    while (undelivered > 0 || open_packet[0] >= 0 || open_packet[1] >= 0) begin
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("%0d packets not delivered %0d cycles after the ingress stopped", undelivered, limit));
        void'(missing_report(8));
        break;
      end
      cycles(64);
    end
    note($sformatf("drained in %0d cycles, %0d packets delivered so far", core_cycle - start, delivered_cells));
    check_sequences();
  endtask

  // Hold every far-end buffer; each plane must fill exactly to the credit limit
  task automatic credit_check(int limit);
    longint start;
    bit full;
    int marker;
    for (int p = 0; p < 8; p++) begin
      hold_release[p] = 1;
    end
    offer(0, OFFER_SATURATED, 1, 2, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 2, DEST_RANDOM);
    start = core_cycle;
    full = 0;
    while (!full && core_cycle - start < longint'(limit)) begin
      cycles(100);
      full = 1;
      for (int p = 0; p < 8; p++) begin
        if (plane_enable[p] && occupancy[p] < credit_limit) begin
          full = 0;
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (plane_enable[p] && occupancy[p] != credit_limit) begin
        fail($sformatf("plane %0d holds %0d far-end buffers at zero credit, limit %0d", p, occupancy[p], credit_limit));
      end
    end
    note($sformatf("credit check: every enabled plane filled to %0d buffers", credit_limit));
    if (old_credit_session >= 0) begin
      for (int p = 0; p < 8; p++) begin
        marker = inject_raw(p, flit_credit(8'(old_credit_session), freed[p] + 16'd200));
      end
      cycles(400);
      note("credit flits of the old session sent at zero credit");
    end
    for (int p = 0; p < 8; p++) begin
      hold_release[p] = 0;
    end
  endtask

  // Plane counters
  task automatic plane_counters(int plane, output logic [31:0] values[7]);
    for (int r = 0; r < 7; r++) begin
      register_read(plane_register(plane, 5'(4 * r)), values[r]);
    end
  endtask

  // Counters that must stay zero unless the run provokes them, and the cells sent
  task automatic check_plane_counters();
    logic [31:0] overflow;
    logic [31:0] underflow;
    logic [31:0] errors;
    logic [31:0] drops;
    logic [31:0] realigns;
    logic [31:0] sent;
    int eb = 0;
    for (int p = 0; p < 8; p++) begin
      register_read(plane_register(p, REG_EB_OVERFLOW), overflow);
      register_read(plane_register(p, REG_EB_UNDERFLOW), underflow);
      register_read(plane_register(p, REG_CELLS_SENT), sent);
      errors = 0;
      drops = 0;
      realigns = 0;
      if (!expect_flit_errors) begin
        register_read(plane_register(p, REG_FLIT_ERRORS), errors);
      end
      if (!expect_session_drops) begin
        register_read(plane_register(p, REG_SESSION_DROPS), drops);
      end
      if (!expect_realigns) begin
        register_read(plane_register(p, REG_REALIGNS), realigns);
      end
      eb += int'(overflow[15:0]) + int'(overflow[31:16]) + int'(underflow[15:0]) + int'(underflow[31:16]);
      if (!expect_eb_errors && (overflow != 0 || underflow != 0)) begin
        fail($sformatf("plane %0d: EB_OVERFLOW %08h EB_UNDERFLOW %08h", p, overflow, underflow));
      end
      if (!expect_flit_errors && errors != 0) begin
        fail($sformatf("plane %0d: FLIT_ERRORS %0d", p, errors));
      end
      if (!expect_session_drops && drops != 0) begin
        fail($sformatf("plane %0d: SESSION_DROPS %0d", p, drops));
      end
      if (!expect_realigns && realigns != 0) begin
        fail($sformatf("plane %0d: REALIGNS %0d", p, realigns));
      end
      if (!session_changed && plane_enable[p] && sent[15:0] != last_count[p]) begin
        fail($sformatf("plane %0d: CELLS_SENT %0d, last sent count at the far end %0d", p, sent, last_count[p]));
      end
    end
    note($sformatf("plane counters read, %0d elastic-buffer errors", eb));
    if (eb_error_limit >= 0 && eb > eb_error_limit) begin
      fail($sformatf("%0d elastic-buffer errors, at most %0d expected", eb, eb_error_limit));
    end
  endtask

  // A dropped copy shows in the sent count only at the next sync frame
  task automatic end_run(int drain_limit);
    bit dropped_copies;
    drain(drain_limit);
    dropped_copies = 0;
    for (int p = 0; p < 8; p++) begin
      dropped_copies |= poison_allowed[p];
    end
    cycles(dropped_copies ? SYNC_INTERVAL + 200 : 150);
    check_plane_counters();
    finish_run();
  endtask

  // Configuration common to every run
  function automatic void defaults();
    for (int i = 0; i < 16; i++) begin
      lane_ppm[i] = real'(random_range(-100, 100));
      lane_phase_ns[i] = real'(random_range(0, 1279)) / 1000.0;
    end
    for (int p = 0; p < 8; p++) begin
      lane_skew[p] = random_range(-3, 3);
      ready_mode[p] = READY_FIVE_OF_SEVEN;
      ready_permille[p] = 700;
    end
    align_interval = 256;
    round_trip_ns = 60.0;
  endfunction

  function automatic void apply_clocks();
    int groups;
    // Lanes share a few clocks, because every distinct lane edge costs a simulator step
    groups = lane_clock_groups;
    if ($value$plusargs("lane_groups=%d", groups)) begin
    end
    if (groups > 0) begin
      for (int i = 0; i < 16; i++) begin
        lane_ppm[i] = lane_ppm[i % groups];
        lane_phase_ns[i] = lane_phase_ns[i % groups];
      end
    end
    core_period_fs = longint'(core_period_ns * 1.0e6 + 0.5);
    for (int i = 0; i < 16; i++) begin
      lane_period_fs[i] = longint'(1.28e6 / (1.0 + lane_ppm[i] * 1.0e-6) + 0.5);
      lane_phase_fs[i] = longint'(lane_phase_ns[i] * 1.0e6);
    end
  endfunction

  // Utilization window over every plane
  task automatic measure_window(int length);
    for (int p = 0; p < 8; p++) begin
      window_ready[p] = 0;
      window_beats[p] = 0;
    end
    window_words[0] = 0;
    window_words[1] = 0;
    window_packets[0] = 0;
    window_packets[1] = 0;
    window_cycles = 0;
    window_open = 1;
    cycles(length);
    window_open = 0;
  endtask

  // Wait until a packet has been framed a number of times
  task automatic wait_frames(int id, int count, int limit, string what);
    longint start;
    start = core_cycle;
    while (packets[id].frames < count) begin
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("%s: packet %0d has %0d frames after %0d cycles, expected %0d", what, id,
                       packets[id].frames, limit, count));
        return;
      end
      cycles(4);
    end
  endtask

  // Send packets of one length on one pipe and wait until they are framed
  task automatic send_packets(int count, int words, output int first_id, input int pipe = 0);
    longint start;
    first_id = packet_count;
    offer(pipe, OFFER_SATURATED, words, words, DEST_RANDOM);
    packet_budget[pipe] = count;
    start = core_cycle;
    while (packet_count < first_id + count && core_cycle - start < 4000) begin
      cycles(4);
    end
    for (int i = 0; i < count; i++) begin
      wait_frames(first_id + i, 1, 4000, "send");
    end
    offer_mode[pipe] = OFFER_OFF;
    packet_budget[pipe] = -1;
  endtask

  // Send packets of one word on pipe 0 and wait only until they are accepted
  task automatic send_packets_unframed(int count, output int first_id);
    longint start;
    first_id = packet_count;
    offer(0, OFFER_SATURATED, 1, 1, DEST_RANDOM);
    packet_budget[0] = count;
    start = core_cycle;
    while (packet_count < first_id + count && core_cycle - start < 4000) begin
      cycles(4);
    end
    offer_mode[0] = OFFER_OFF;
    packet_budget[0] = -1;
  endtask

  // Sustained workload
  task automatic run_workload();
    longint ready_total = 0;
    longint beat_total = 0;
    int permille;
    u_watchdog.limit_cycles = 40000;
    nack_permille = 20;
    apply_clocks();
    power_on();
    bring_up(8'hFF, 64, 16);
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    note("both pipes saturated, every MAC ready on 5 of 7 cycles");
    cycles(1500);
    note("steady-state window opens");
    measure_window(5000);
    for (int p = 0; p < 8; p++) begin
      ready_total += window_ready[p];
      beat_total += window_beats[p];
      note($sformatf("plane %0d: %0d beats in %0d ready cycles", p, window_beats[p], window_ready[p]));
    end
    permille = int'((beat_total * 1000) / (ready_total > 0 ? ready_total : 1));
    note($sformatf("ingress took %0d and %0d words in %0d cycles", window_words[0], window_words[1], window_cycles));
    $display("FIGURE tx_util_permille %0d", permille);
    if (permille < 990) begin
      note($sformatf("MAC utilization %0d per mille is below the target of 990", permille));
    end
    end_run(8000);
  endtask

  // Lanes at +100 and -100 ppm with 8 words of skew
  task automatic run_ppm();
    logic [31:0] values[7];
    int eb_errors = 0;
    int pads;
    int realigns = 0;
    u_watchdog.limit_cycles = 40000;
    // Lane 0 runs fast and lane 1 slow, with the early lane alternating; the drift sweeps their phase
    lane_clock_groups = 2;
    lane_ppm[0] = 100.0;
    lane_ppm[1] = -100.0;
    lane_phase_ns[0] = 0.05;
    lane_phase_ns[1] = 0.69;
    for (int p = 0; p < 8; p++) begin
      lane_skew[p] = (p % 2 == 0) ? 8 : -8;
    end
    align_interval = 1024;
    nack_permille = 10;
    apply_clocks();
    power_on();
    bring_up(8'hFF, 64, 16);
    clear_plane_counters();
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    // Run until the lanes have drifted by more than 20 words in all
    pads = 0;
    for (int step = 0; step < 12 && (step < 4 || pads <= 20); step++) begin
      cycles(2500);
      pads = 0;
      for (int i = 0; i < 16; i++) begin
        pads += pad_words[i];
      end
      note($sformatf("%0d PAD words sent so far", pads));
    end
    if (pads <= 20) begin
      fail($sformatf("only %0d drift words in the run", pads));
    end
    for (int p = 0; p < 8; p++) begin
      plane_counters(p, values);
      eb_errors += int'(values[0][15:0]) + int'(values[0][31:16]) + int'(values[1][15:0]) + int'(values[1][31:16]);
      realigns += int'(values[5]);
    end
    $display("FIGURE eb_errors %0d", eb_errors);
    if (eb_errors != 0) begin
      fail($sformatf("%0d elastic-buffer errors at +-100 ppm and 8 words of skew", eb_errors));
    end
    if (realigns != 0) begin
      fail($sformatf("%0d realignments after the links came up", realigns));
    end
    end_run(8000);
  endtask

  // Highest and lowest of a lane figure
  function automatic int lanes_highest(const ref int values[16]);
    int highest = values[0];
    for (int i = 1; i < 16; i++) begin
      highest = values[i] > highest ? values[i] : highest;
    end
    return highest;
  endfunction

  function automatic int lanes_lowest(const ref int values[16]);
    int lowest = values[0];
    for (int i = 1; i < 16; i++) begin
      lowest = values[i] < lowest ? values[i] : lowest;
    end
    return lowest;
  endfunction

  // Sum the elastic-buffer error counters of every plane
  task automatic eb_error_count(output int total);
    logic [31:0] overflow;
    logic [31:0] underflow;
    total = 0;
    for (int p = 0; p < 8; p++) begin
      register_read(plane_register(p, REG_EB_OVERFLOW), overflow);
      register_read(plane_register(p, REG_EB_UNDERFLOW), underflow);
      total += int'(overflow[15:0]) + int'(overflow[31:16]) + int'(underflow[15:0]) + int'(underflow[31:16]);
    end
  endtask

  // Elastic-buffer fill at +100 and -100 ppm, 8 words of skew and ALIGN at its widest spacing
  task automatic run_eb_measure();
    logic [31:0] values[7];
    int pattern = 0;
    int spacing = ALIGN_SPACING_MAX;
    int phase_limit = 400000;
    int drift_target = 21;
    int phase_start_pads[16];
    int lane_errors[16];
    int fewest;
    int eb_errors = 0;
    int realigns = 0;
    int read_level_max;
    int step_errors = 0;
    int level_high[16] = '{default: -1};
    int level_low[16] = '{default: 99};
    int read_level_high[16] = '{default: -1};
    int write_level_high[16] = '{default: -1};
    longint phase_start;
    if ($value$plusargs("skew_pattern=%d", pattern)) begin
    end
    if ($value$plusargs("align_interval=%d", spacing)) begin
    end
    if ($value$plusargs("phase_limit=%d", phase_limit)) begin
    end
    u_watchdog.limit_cycles = 2 * longint'(phase_limit) + 40000;

    // Give every lane its own clock, with lane 0 fast first
    lane_clock_groups = 0;
    for (int i = 0; i < 16; i++) begin
      lane_ppm[i] = (i % 2 == 0) ? 100.0 : -100.0;
    end
    for (int p = 0; p < 8; p++) begin
      lane_skew[p] = ((p + pattern) % 2 == 0) ? 8 : -8;
    end
    align_interval = spacing;
    nack_permille = 10;
    note($sformatf("skew pattern %0d: lane 0 ahead by 8 words on planes %s, lane 1 on the others", pattern,
                   pattern == 0 ? "0, 2, 4 and 6" : "1, 3, 5 and 7"));
    note($sformatf("ALIGN and PAD every %0d flits, %0d drift words wanted on every lane", spacing,
                   drift_target));
    apply_clocks();
    power_on();
    if (!eb_probe_bound) begin
      fail("tb_eb_probe is not bound, so no fill level can be measured");
      finish_run();
    end
    bring_up(8'hFF, 64, 16);
    clear_plane_counters();
    eb_levels_clear();
    eb_probe_armed = 1;
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);

    // Run each phase until every fast lane has dropped its share of PAD words
    for (int phase = 0; phase < 2 && step_errors == 0; phase++) begin
      if (phase == 1) begin
        for (int i = 0; i < 16; i++) begin
          lane_ppm[i] = -lane_ppm[i];
        end
        apply_clocks();
      end
      note($sformatf("phase %0d: lane %0d of every plane at +100 ppm, lane %0d at -100 ppm", phase + 1, phase,
                     1 - phase));
      phase_start_pads = pad_words;
      phase_start = core_cycle;
      fewest = 0;
      while (fewest < drift_target && core_cycle - phase_start < longint'(phase_limit) && !stop_now) begin
        cycles(10000);
        fewest = phase_limit;
        for (int i = phase; i < 16; i += 2) begin
          fewest = pad_words[i] - phase_start_pads[i] < fewest ? pad_words[i] - phase_start_pads[i] : fewest;
        end
        eb_error_count(step_errors);
        note($sformatf("phase %0d, %0d cycles: fewest PAD words on a fast lane %0d, fill %0d to %0d, %0d errors",
                       phase + 1, core_cycle - phase_start, fewest, lanes_lowest(eb_level_low),
                       lanes_highest(eb_level_high), step_errors));
        if (step_errors != 0) begin
          note("elastic-buffer errors counted, measurement stopped");
          break;
        end
      end
      if (step_errors == 0 && fewest < drift_target) begin
        fail($sformatf("phase %0d: a fast lane dropped only %0d PAD words in %0d cycles", phase + 1, fewest,
                       core_cycle - phase_start));
      end

      // Show the phase's fill levels and add them to those of the run
      for (int i = 0; i < 16; i++) begin
        note($sformatf("phase %0d, lane %2d at %s ppm, %s: fill %0d to %0d, read side up to %0d, write side up to %0d",
                       phase + 1, i, lane_ppm[i] > 0.0 ? "+100" : "-100",
                       (lane_skew[i / 2] > 0) == (i % 2 == 0) ? "leading" : "trailing", eb_level_low[i],
                       eb_level_high[i], eb_read_level_high[i], eb_write_level_high[i]));
        level_high[i] = eb_level_high[i] > level_high[i] ? eb_level_high[i] : level_high[i];
        level_low[i] = eb_level_low[i] < level_low[i] ? eb_level_low[i] : level_low[i];
        read_level_high[i] = eb_read_level_high[i] > read_level_high[i] ? eb_read_level_high[i] : read_level_high[i];
        write_level_high[i] = eb_write_level_high[i] > write_level_high[i] ? eb_write_level_high[i] :
                              write_level_high[i];
      end
      eb_levels_clear();
    end
    eb_probe_armed = 0;

    // Read the error counters through the register port
    for (int p = 0; p < 8; p++) begin
      plane_counters(p, values);
      lane_errors[2 * p] = int'(values[0][15:0]) + int'(values[1][15:0]);
      lane_errors[2 * p + 1] = int'(values[0][31:16]) + int'(values[1][31:16]);
      eb_errors += lane_errors[2 * p] + lane_errors[2 * p + 1];
      realigns += int'(values[5]);
      note($sformatf("plane %0d: EB_OVERFLOW %08h EB_UNDERFLOW %08h REALIGNS %0d", p, values[0], values[1],
                     values[5]));
    end
    for (int i = 0; i < 16; i++) begin
      note($sformatf("lane %2d: %0d drift words, fill %0d to %0d, read side up to %0d, write side up to %0d, %0d errors",
                     i, pad_words[i], level_low[i], level_high[i], read_level_high[i], write_level_high[i],
                     lane_errors[i]));
    end

    // Figures
    read_level_max = lanes_highest(read_level_high);
    $display("FIGURE eb_errors %0d", eb_errors);
    $display("FIGURE eb_level_max %0d", lanes_highest(level_high));
    $display("FIGURE eb_level_min %0d", lanes_lowest(level_low));
    $display("FIGURE eb_read_level_max %0d", read_level_max);
    $display("FIGURE eb_write_level_max %0d", lanes_highest(write_level_high));
    $display("FIGURE eb_drift_words_min %0d", lanes_lowest(pad_words));
    if (eb_errors != 0) begin
      fail($sformatf("%0d elastic-buffer errors at +-100 ppm and 8 words of skew", eb_errors));
    end
    if (realigns != 0) begin
      fail($sformatf("%0d realignments after the links came up", realigns));
    end
    if (read_level_max > EB_READ_LEVEL_MAX) begin
      fail($sformatf("the read side saw %0d words, more than the %0d that the skew and drift allow",
                     read_level_max, EB_READ_LEVEL_MAX));
    end
    end_run(8000);
  endtask

  // Zero the error counters of every plane after the links come up
  task automatic clear_plane_counters();
    logic [31:0] values[7];
    for (int p = 0; p < 8; p++) begin
      plane_counters(p, values);
      for (int r = 0; r < 6; r++) begin
        if (values[r] != 0) begin
          note($sformatf("plane %0d counter %03h was %08h at link up", p, plane_register(p, 5'(4 * r)), values[r]));
          register_write(plane_register(p, 5'(4 * r)), 32'd0);
        end
      end
    end
  endtask

  // NACK to header beat without contention
  task automatic run_latency();
    int ids[2] = '{default: 0};
    int id = 0;
    int source;
    int target;
    int marker;
    int bound;
    int worst = 0;
    int measured;
    u_watchdog.limit_cycles = 45000;
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = READY_ALWAYS;
      lane_skew[p] = 0;
    end
    bound = NACK_HEADER_BOUND + NACK_CROSSING_MAX;
    apply_clocks();
    power_on();
    bring_up(8'hFF, 0, 16);
    hold_responses[6] = 1;
    hold_responses[7] = 1;

    // Two cells of each length on plane 6 and two on plane 7
    register_write(REG_CTRL, 32'h40);
    cycles(50);
    for (int words = 1; words <= 4; words++) begin
      send_packets(2, words, id);
    end
    ids[0] = id - 6;
    register_write(REG_CTRL, 32'h80);
    wait_links(8'h80, 4000);
    for (int words = 1; words <= 4; words++) begin
      send_packets(2, words, id);
    end
    ids[1] = id - 6;
    register_write(REG_CTRL, 32'hFF);
    wait_links(8'hFF, 4000);
    cycles(100);

    // NACK each from plane 0 or plane 7; the resend goes to the plane after its own
    for (int k = 0; k < 16; k++) begin
      id = ids[k / 8] + k % 8;
      source = (k % 2 == 0) ? 0 : 7;
      target = (k < 8) ? 7 : 0;
      marker = inject(source, FLIT_NACK, packets[id].handle, packets[id].gen);
      wait_frames(id, 2, 1000, "latency");
      measured = last_resend_latency;
      if (last_resend_plane != target) begin
        fail($sformatf("cell sent on plane %0d was resent on plane %0d, expected %0d", (k < 8) ? 6 : 7,
                       last_resend_plane, target));
      end
      note($sformatf("%0d-word cell, NACK on plane %0d, header on plane %0d: %0d core cycles after the flit, %0d to %0d after nack_valid",
                     packets[id].words, source, last_resend_plane, measured, measured - NACK_CROSSING_MAX,
                     measured - NACK_CROSSING_MIN));
      if (measured > bound) begin
        fail($sformatf("NACK to header beat took %0d core cycles, bound %0d (%0d plus lane crossing %0d)",
                       measured, bound, NACK_HEADER_BOUND, NACK_CROSSING_MAX));
      end
      if (measured > worst) begin
        worst = measured;
      end
      cycles(60);
    end
    hold_responses[6] = 0;
    hold_responses[7] = 0;
    release_held(6);
    release_held(7);
    note($sformatf("worst NACK to header beat %0d core cycles from the flit at the lanes", worst));
    cycles(200);
    slot_fill_case();
    long_timeout_case();
    timeout_chain_case();
    sweep_flood_case();
    timeout_burst_case();
    end_run(4000);
  endtask

  // Every slot of both pipes taken at once while the far ends hold their ACKs
  task automatic slot_fill_case();
    int in_use[2] = '{default: 0};
    int last_count;
    int stale_model;
    logic [31:0] stale[2];
    longint start;
    longint last_change;
    note("every slot of both pipes taken while the far ends hold their ACKs");
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    offer(0, OFFER_SATURATED, 1, 1, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 1, DEST_RANDOM);

    // Run until neither pipe has taken a packet for 200 cycles
    start = core_cycle;
    last_count = packet_count;
    last_change = core_cycle;
    while (core_cycle - last_change < 200 && core_cycle - start < 2500) begin
      cycles(20);
      if (packet_count != last_count) begin
        last_count = packet_count;
        last_change = core_cycle;
      end
    end
    offer_mode[0] = OFFER_OFF;
    offer_mode[1] = OFFER_OFF;

    // Count the slots that hold a cell without an ACK
    for (int h = 0; h < 512; h++) begin
      if (slot_live[h] && !slot_acked[h]) begin
        in_use[h / 256]++;
      end
    end
    note($sformatf("pipes stopped with %0d and %0d unacknowledged cells after %0d cycles", in_use[0], in_use[1],
                   last_change - start));
    for (int p = 0; p < 2; p++) begin
      if (in_use[p] != 256) begin
        fail($sformatf("pipe %0d stopped taking packets with %0d of its 256 slots in use", p, in_use[p]));
      end
    end

    // Return the ACKs one plane at a time, slower than the top releases them, so every one frees its slot
    register_read(REG_ACK_STALE, stale[0]);
    stale_model = stale_acks_sent;
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 0;
      release_held(p);
      start = core_cycle;
      while (responses[p].size() > 0 && core_cycle - start < 1000) begin
        cycles(10);
      end
    end
    drain(4000);
    register_read(REG_ACK_STALE, stale[1]);
    expect_delta("ACK_STALE after the ACKs of every slot", stale[0], stale[1], stale_acks_sent - stale_model);
  endtask

  // A NACK resend under a timeout of 16384 units, whose deadline sum reaches bit 20
  task automatic long_timeout_case();
    int id = 0;
    int marker;
    note("NACK resend under a replay timeout of 16384 units");
    register_write(REG_REPLAY_TIMEOUT, 32'd16384);
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    send_packets(1, 2, id);
    marker = inject(3, FLIT_NACK, packets[id].handle, packets[id].gen);
    wait_frames(id, 2, 1000, "NACK resend under a long timeout");

    // The sweep visits the slot once in this wait
    cycles(1200);
    if (packets[id].frames != 2) begin
      fail($sformatf("cell sent %0d times within 1200 cycles of a NACK resend, under a timeout of 16384 units",
                     packets[id].frames));
    end
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
      hold_responses[p] = 0;
    end
    marker = inject(4, FLIT_ACK, packets[id].handle, packets[id].gen);
    cycles(100);
    register_write(REG_REPLAY_TIMEOUT, 32'd0);
  endtask

  // Timeout resends of unanswered cells, each restarting the timeout
  task automatic timeout_chain_case();
    int ids = 0;
    int marker;
    note("two timeout resends of an unanswered cell of each pipe under a timeout of 1 unit");
    register_write(REG_REPLAY_TIMEOUT, 32'd1);
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    check_timeout_bounds = 1;
    send_packets(1, 1, ids, 0);
    send_packets(1, 1, marker, 1);
    for (int i = 0; i < 2; i++) begin
      wait_frames(ids + i, 3, 2 * (64 + 1040) + 400, "second timeout resend");
    end
    check_timeout_bounds = 0;
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
      hold_responses[p] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      marker = inject(i, FLIT_ACK, packets[ids + i].handle, packets[ids + i].gen);
    end
    cycles(100);
    register_write(REG_REPLAY_TIMEOUT, 32'd0);
  endtask

  // Timeout resends of pipe 0 while NACKs of other pipe 0 slots take a grant every cycle
  // The flood holds the descriptor row of the first resend past the cell's next
  // deadline, and the other cells' resends wait behind that row.
  task automatic sweep_flood_case();
    logic [31:0] timeouts[2];
    int ids = 0;
    int marker;
    int slot;
    int resent;
    bit own;
    longint start;
    longint resent_at;
    note("timeouts of pipe 0 cells during a flood of NACKs for other pipe 0 slots");
    register_write(REG_REPLAY_TIMEOUT, 32'd4);
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    send_packets(4, 1, ids);
    register_read(REG_TIMEOUT_RESENDS, timeouts[0]);

    // Keep every plane's flits full of NACKs that match no cell until a cell is resent, then past its next deadline
    start = core_cycle;
    resent = -1;
    resent_at = 0;
    while ((resent < 0 && core_cycle - start < 1600) || (resent >= 0 && core_cycle - resent_at < 1400)) begin
      for (int p = 0; p < 8; p++) begin
        while (injected[p].size() < 48) begin
          do begin
            slot = random_range(0, 255);
            own = 0;
            for (int i = 0; i < 4; i++) begin
              own |= int'(packets[ids + i].handle) == slot;
            end
          end while (own);
          marker = inject(p, FLIT_NACK, 9'(slot), 8'(random32()));
        end
      end
      cycles(32);
      for (int i = 0; i < 4; i++) begin
        if (resent < 0 && packets[ids + i].frames >= 2) begin
          resent = ids + i;
          resent_at = core_cycle;
          note($sformatf("packet %0d resent by its timeout %0d cycles into the flood", resent, resent_at - start));
        end
      end
    end
    register_read(REG_TIMEOUT_RESENDS, timeouts[1]);
    note($sformatf("flood stopped after %0d cycles, TIMEOUT_RESENDS up by %0d", core_cycle - start,
                   timeouts[1] - timeouts[0]));
    if (resent < 0) begin
      fail("no cell resent by its timeout within 1600 cycles of the NACK flood");
    end else if (int'(timeouts[1] - timeouts[0]) < 5) begin
      fail($sformatf("TIMEOUT_RESENDS rose by %0d in the flood, expected one timeout of each of 4 cells and a second of packet %0d",
                     timeouts[1] - timeouts[0], resent));
    end

    // Resend the cells that waited behind the flood, and the one resent in it a second time
    for (int i = 0; i < 4; i++) begin
      wait_frames(ids + i, 2, 600, "timeout resend after the NACK flood");
    end
    if (resent >= 0) begin
      wait_frames(resent, 3, 64 * 4 + 1040, "timeout resend after a timeout resend in the NACK flood");
    end
    note("every cell resent by its timeout through the flood");
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
      hold_responses[p] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      marker = inject(i, FLIT_ACK, packets[ids + i].handle, packets[ids + i].gen);
    end
    cycles(100);
    register_write(REG_REPLAY_TIMEOUT, 32'd0);
  endtask

  // Timeouts of more cells than a pipe can resend in one sweep
  // Every cell stays unanswered, so each times out again about 1024 cycles
  // after its last resend and the pending resends never run out.
  task automatic timeout_burst_case();
    int first = 0;
    int total;
    int frames[400];
    int idle[2];
    int fewest[2];
    int most[2];
    int count;
    longint start;
    note("case pending_resend_order: 200 unanswered cells on each pipe under a replay timeout of 1 unit");
    register_write(REG_REPLAY_TIMEOUT, 32'd1);
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    first = packet_count;
    for (int pipe = 0; pipe < 2; pipe++) begin
      offer(pipe, OFFER_SATURATED, 1, 4, DEST_RANDOM);
      packet_budget[pipe] = 200;
    end
    start = core_cycle;
    while (packet_count < first + 400 && core_cycle - start < 4000) begin
      cycles(20);
    end
    offer_mode[0] = OFFER_OFF;
    offer_mode[1] = OFFER_OFF;
    packet_budget[0] = -1;
    packet_budget[1] = -1;
    total = packet_count - first;
    for (int i = 0; i < total; i++) begin
      wait_frames(first + i, 1, 4000, "first frame in the burst");
    end
    for (int i = 0; i < total; i++) begin
      frames[i] = packets[first + i].frames;
    end
    note($sformatf("%0d cells framed after %0d cycles", total, core_cycle - start));

    // Count each pipe's resends every 1000 cycles
    for (int step = 1; step <= 3; step++) begin
      cycles(1000);
      for (int pipe = 0; pipe < 2; pipe++) begin
        idle[pipe] = 0;
        fewest[pipe] = 1 << 30;
        most[pipe] = 0;
      end
      for (int i = 0; i < total; i++) begin
        count = packets[first + i].frames - frames[i];
        if (count == 0) begin
          idle[packets[first + i].pipe]++;
        end
        if (count < fewest[packets[first + i].pipe]) begin
          fewest[packets[first + i].pipe] = count;
        end
        if (count > most[packets[first + i].pipe]) begin
          most[packets[first + i].pipe] = count;
        end
      end
      note($sformatf("after %0d cycles: pipe 0 resent each cell %0d to %0d times, %0d not at all; pipe 1 %0d to %0d, %0d",
                     1000 * step, fewest[0], most[0], idle[0], fewest[1], most[1], idle[1]));
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (idle[pipe] > 0) begin
        fail($sformatf("pipe %0d: %0d cells with their resend pending not resent in 3000 cycles, others up to %0d times",
                       pipe, idle[pipe], most[pipe]));
      end
    end

    // Answer every copy, a plane at a time
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 0;
      release_held(p);
      start = core_cycle;
      while (responses[p].size() > 0 && core_cycle - start < 1000) begin
        cycles(10);
      end
    end
    drain(4000);
    cycles(1200);
    register_write(REG_REPLAY_TIMEOUT, 32'd0);
  endtask

  // An ACK and a NACK for one slot in one flit slot, on two planes
  task automatic ack_nack_case();
    logic [31:0] resends[2];
    logic [31:0] mismatches[2];
    logic [31:0] timeouts[2];
    logic [31:0] stale[2];
    int ids = 0;
    int marker;
    note("ACK and NACK of one slot in one flit slot");
    nack_permille = 0;
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    send_packets(16, 1, ids);
    cycles(100);
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
      hold_responses[p] = 0;
    end
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);
    for (int i = 0; i < 16; i++) begin
      marker = inject(i % 8, FLIT_ACK, packets[ids + i].handle, packets[ids + i].gen);
      marker = inject((i + 1 + i / 8) % 8, FLIT_NACK, packets[ids + i].handle, packets[ids + i].gen);
      cycles(20);
    end
    cycles(400);
    global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
    expect_delta("NACK_RESENDS plus NACK_MISMATCH", resends[0] + mismatches[0], resends[1] + mismatches[1], 16);
    note($sformatf("%0d of 16 cells resent", resends[1] - resends[0]));
    nack_permille = 250;
  endtask

  // Both pipes and resends aimed at one plane
  task automatic run_contention();
    u_watchdog.limit_cycles = 40000;
    nack_permille = 250;
    expect_session_drops = 1;
    response_any_plane = 1;
    for (int p = 0; p < 8; p += 2) begin
      ready_mode[p] = READY_RANDOM;
    end
    apply_clocks();
    power_on();
    bring_up(8'hFF, 64, 16);
    register_write(REG_CTRL, 32'h08);
    offer(0, OFFER_SATURATED, 1, 4, DEST_FEW);
    offer(1, OFFER_SATURATED, 1, 4, DEST_FEW);
    note("case resend_into_open_cell: plane 3 alone takes both pipes and every resend");
    cycles(1500);
    register_write(REG_CTRL, 32'h0C);
    offer(1, OFFER_GAPS, 1, 4, DEST_FEW);
    gap_permille[1] = 300;
    note("planes 2 and 3 take both pipes, pipe 1 with idle cycles, resends of plane 2 go to plane 3");
    cycles(1500);
    drain(20000);
    register_write(REG_CTRL, 32'hFF);
    wait_links(8'hFF, 20000);
    ack_nack_case();

    // Both stampers start in the first cycle after the sweep
    note("core reset with both pipes waiting, then every plane");
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    core_reset(CORE_RESET_MIN);
    bring_up(8'hFF, 64, 16);
    cycles(1500);
    end_run(20000);
  endtask

  // Resends under saturated ingress
  task automatic run_saturate();
    logic [31:0] resends;
    logic [31:0] values[7];
    int nacks = 0;
    int drops = 0;
    u_watchdog.limit_cycles = 40000;
    nack_permille = 50;
    resend_latency_limit = LOADED_RESEND_BOUND + NACK_CROSSING_MAX;
    apply_clocks();
    power_on();
    bring_up(8'hFF, 0, 16);
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    note("case nack_read_against_descriptor_write, resend_slot_insertion: both pipes saturated, 5% NACKed");
    for (int step = 0; step < 3; step++) begin
      cycles(1500);
      note($sformatf("%0d resends measured, worst %0d core cycles from the NACK flit", resend_latency_count,
                     resend_latency_max));
    end
    drain(20000);
    if (nack_waiting.size() != 0) begin
      fail($sformatf("%0d NACKed cells were never resent", nack_waiting.size()));
    end
    for (int p = 0; p < 8; p++) begin
      nacks += nacks_sent[p];
      plane_counters(p, values);
      drops += int'(values[2]);
    end
    register_read(REG_NACK_RESENDS, resends);
    if (drops != 0) begin
      fail($sformatf("%0d NACKs dropped at 5%% NACK load", drops));
    end
    if (int'(resends) != nacks) begin
      fail($sformatf("NACK_RESENDS %0d after %0d NACKs", resends, nacks));
    end
    note($sformatf("%0d NACKs, worst resend %0d core cycles (bound %0d)", nacks, resend_latency_max,
                   resend_latency_limit));
    end_run(8000);
  endtask

  // NACK storm at zero credit
  task automatic run_nack_storm();
    logic [31:0] values[7];
    int acks_before[8] = '{default: 0};
    int credits_before[8] = '{default: 0};
    int frames_before[8] = '{default: 0};
    int drops = 0;
    int storm = 0;
    longint start;
    bit zero;
    u_watchdog.limit_cycles = 60000;
    check_ack_loss = 1;
    apply_clocks();
    power_on();
    bring_up(8'hFF, 0, 16);
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    cycles(1200);

    // Hold every far-end buffer until no plane has credit
    for (int p = 0; p < 8; p++) begin
      hold_release[p] = 1;
    end
    start = core_cycle;
    zero = 0;
    while (!zero && core_cycle - start < 6000) begin
      cycles(50);
      zero = 1;
      for (int p = 0; p < 8; p++) begin
        if (occupancy[p] < credit_limit) begin
          zero = 0;
        end
      end
    end
    if (!zero) begin
      fail("planes did not reach zero credit");
    end
    note("every plane at zero credit, NACK storm starts");
    for (int p = 0; p < 8; p++) begin
      storm_permille[p] = 800;
      acks_before[p] = acks_sent[p];
      credits_before[p] = credits_sent[p];
    end
    cycles(1500);
    for (int p = 0; p < 8; p++) begin
      if (acks_sent[p] == acks_before[p] && cells_received[p] > 0) begin
        note($sformatf("plane %0d had no ACK to send during the storm", p));
      end
      if (credits_sent[p] == credits_before[p]) begin
        fail($sformatf("plane %0d sent no credit flit during the storm", p));
      end
      frames_before[p] = frames_received[p];
    end

    // Return credit while the storm goes on
    note("credit returns during the storm");
    for (int p = 0; p < 8; p++) begin
      hold_release[p] = 0;
    end
    cycles(1500);
    for (int p = 0; p < 8; p++) begin
      if (frames_received[p] == frames_before[p]) begin
        fail($sformatf("plane %0d sent nothing after its credit returned in the storm", p));
      end
      storm_permille[p] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      plane_counters(p, values);
      drops += int'(values[2]);
    end
    storm = 0;
    for (int p = 0; p < 8; p++) begin
      storm += storm_nacks[p];
    end
    note($sformatf("storm over: %0d NACK flits, %0d dropped by the partitions", storm, drops));
    if (drops == 0) begin
      fail("the NACK storm filled no partition FIFO");
    end
    end_run(30000);
  endtask

  // Global counters used by the stale and register runs
  task automatic global_counters(output logic [31:0] resends, output logic [31:0] mismatches,
                                 output logic [31:0] timeouts, output logic [31:0] stale);
    register_read(REG_NACK_RESENDS, resends);
    register_read(REG_NACK_MISMATCH, mismatches);
    register_read(REG_TIMEOUT_RESENDS, timeouts);
    register_read(REG_ACK_STALE, stale);
  endtask

  task automatic expect_delta(string what, logic [31:0] first_value, logic [31:0] last_value, int delta);
    if (int'(last_value - first_value) != delta) begin
      fail($sformatf("%s went from %0d to %0d, expected a change of %0d", what, first_value, last_value, delta));
    end
  endtask

  // ACKs for empty slots back to back on every plane, so that the ACK queues fill
  task automatic full_ack_queue_case();
    logic [31:0] resends[2];
    logic [31:0] mismatches[2];
    logic [31:0] timeouts[2];
    logic [31:0] stale[2];
    int last_marker[8];
    int count;
    int sent = 0;
    longint start;
    note("case full_ack_queues");
    cycles(300);
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);

    // Queue 20 to 60 ACKs on each plane, for slots 100 to 199 of either pipe
    for (int p = 0; p < 8; p++) begin
      count = random_range(20, 60);
      for (int i = 0; i < count; i++) begin
        last_marker[p] = inject(p, FLIT_ACK, {1'(random_range(0, 1)), 8'(random_range(100, 199))},
                                8'(random32()));
      end
      sent += count;
    end
    note($sformatf("%0d ACKs for empty slots queued on eight planes", sent));

    // Wait for the last flit of every plane, then for the counter
    start = core_cycle;
    for (int p = 0; p < 8; p++) begin
      while (!marker_arrived(last_marker[p]) && core_cycle - start < 2000) begin
        cycles(4);
      end
    end
    cycles(100);
    global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
    note($sformatf("ACK_STALE rose by %0d", int'(stale[1] - stale[0])));
    expect_delta("ACK_STALE after full ACK queues", stale[0], stale[1], sent);
  endtask

  // Held ACKs of 120 cells back to back on one plane while pipe 0 allocates
  task automatic ack_burst_case();
    logic [31:0] resends[2];
    logic [31:0] mismatches[2];
    logic [31:0] timeouts[2];
    logic [31:0] stale[2];
    int first_id;
    int plane;
    int last_marker;
    real saved_round_trip;
    longint start;
    note("case ack_burst_while_allocating");

    // Send the cells with their answers held back
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    send_packets(120, 1, first_id);
    cycles(40);
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
      hold_responses[p] = 0;
    end
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);

    // Send their ACKs on one plane while pipe 0 takes one-word packets
    // The new cells are answered 400 ns late, after the burst, because one
    // plane's burst and the answers of a pipe's own traffic together can
    // exceed the pipe's one release a cycle.
    saved_round_trip = round_trip_ns;
    round_trip_ns = 400.0;
    plane = random_range(0, 7);
    for (int i = 0; i < 120; i++) begin
      last_marker = inject(plane, FLIT_ACK, packets[first_id + i].handle, packets[first_id + i].gen);
    end
    offer(0, OFFER_SATURATED, 1, 1, DEST_RANDOM);
    note($sformatf("120 ACKs queued on plane %0d, pipe 0 offered a packet every cycle", plane));
    start = core_cycle;
    while (!marker_arrived(last_marker) && core_cycle - start < 2000) begin
      cycles(4);
    end
    cycles(20);
    offer_mode[0] = OFFER_OFF;
    note($sformatf("ACK burst took %0d cycles, %0d cells of pipe 0 started meanwhile", core_cycle - start,
                   packet_count - first_id - 120));

    // Let the new cells' answers return before the next case
    drain(4000);
    cycles(600);
    round_trip_ns = saved_round_trip;
    global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
    note($sformatf("ACK_STALE rose by %0d", int'(stale[1] - stale[0])));
    expect_delta("ACK_STALE after an ACK burst on one plane", stale[0], stale[1], 0);
  endtask

  // Duplicate ACKs and late NACKs for a reallocated slot
  task automatic run_stale();
    logic [31:0] resends[2];
    logic [31:0] mismatches[2];
    logic [31:0] timeouts[2];
    logic [31:0] stale[2];
    int id_a = 0;
    int id_b = 0;
    int id_c = 0;
    logic [8:0] handle;
    logic [7:0] gen_a;
    logic [7:0] gen_b;
    int marker;
    longint start;
    int acks_model = 0;
    int nacks_model = 0;
    u_watchdog.limit_cycles = 60000;
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = READY_ALWAYS;
    end
    apply_clocks();
    power_on();
    bring_up(8'hFF, 0, 16);

    // Cell A, with its own answer held back
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    send_packets(1, 1, id_a);
    handle = packets[id_a].handle;
    gen_a = packets[id_a].gen;
    hold_handle = int'(handle);
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
      hold_responses[p] = 0;
    end
    note("case stale_ack_reallocated_slot");
    note($sformatf("cell A in slot %03h generation %0d", handle, gen_a));
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);

    // NACK A, then ACK its first copy
    marker = inject(1, FLIT_NACK, handle, gen_a);
    wait_frames(id_a, 2, 2000, "resend of A");
    cycles(100);
    marker = inject(2, FLIT_ACK, handle, gen_a);
    cycles(200);

    // Run one-word packets until the slot is given to cell B
    offer(0, OFFER_SATURATED, 1, 1, DEST_RANDOM);
    start = core_cycle;
    while (slot_packet[handle] == id_a && core_cycle - start < 20000) begin
      cycles(8);
    end
    offer_mode[0] = OFFER_OFF;
    id_b = slot_packet[handle];
    if (id_b == id_a) begin
      fail($sformatf("slot %03h was not reused", handle));
      finish_run();
    end
    gen_b = packets[id_b].gen;
    note($sformatf("slot %03h reused by cell B with generation %0d after %0d cycles", handle, gen_b,
                   core_cycle - start));
    cycles(400);

    // Duplicate ACK and late NACK of A must leave B alone
    marker = inject(3, FLIT_ACK, handle, gen_a);
    cycles(200);
    marker = inject(4, FLIT_NACK, handle, gen_a);
    cycles(300);
    if (packets[id_b].frames != 1) begin
      fail("a late NACK of A resent cell B");
    end

    // NACK B, then ACK it on every plane in one flit slot
    marker = inject(5, FLIT_NACK, handle, gen_b);
    wait_frames(id_b, 2, 2000, "resend of B");
    cycles(200);
    note("case double_ack_same_cycle");
    for (int p = 0; p < 8; p++) begin
      marker = inject(p, FLIT_ACK, handle, gen_b);
    end
    cycles(300);

    // A second reallocation, then the ACK of A's resent copy once more
    note("case stale_ack_wrapped_generation");
    offer(0, OFFER_SATURATED, 1, 1, DEST_RANDOM);
    start = core_cycle;
    while (slot_packet[handle] == id_b && core_cycle - start < 20000) begin
      cycles(8);
    end
    offer_mode[0] = OFFER_OFF;
    id_c = slot_packet[handle];
    cycles(300);
    marker = inject(6, FLIT_ACK, handle, gen_a);
    cycles(200);
    note($sformatf("slot %03h holds cell C with generation %0d", handle, packets[id_c].gen));
    hold_handle = -1;
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
    end
    global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
    marker = inject(7, FLIT_ACK, handle, packets[id_c].gen);
    expect_delta("NACK_RESENDS", resends[0], resends[1], 2);
    expect_delta("NACK_MISMATCH", mismatches[0], mismatches[1], 1);
    expect_delta("ACK_STALE", stale[0], stale[1], 9);
    expect_delta("TIMEOUT_RESENDS", timeouts[0], timeouts[1], 0);

    // Random duplicates and late answers under traffic
    note("duplicate ACKs and late NACKs under traffic");
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);
    acks_model = stale_acks_sent;
    nacks_model = stale_nacks_sent;
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    for (int step = 0; step < 60; step++) begin
      int h;
      cycles(30);
      h = random_range(0, 511);
      for (int i = 0; i < 512; i++) begin
        if (slot_live[(h + i) % 512] && slot_acked[(h + i) % 512] &&
            $realtime - slot_ack_ns[(h + i) % 512] > 300.0) begin
          h = (h + i) % 512;
          if (chance(500)) begin
            marker = inject(random_range(0, 7), FLIT_ACK, 9'(h), slot_gen[h]);
          end else begin
            marker = inject(random_range(0, 7), FLIT_NACK, 9'(h), slot_gen[h]);
          end
          break;
        end
      end
    end
    drain(10000);
    global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
    expect_delta("ACK_STALE under traffic", stale[0], stale[1], stale_acks_sent - acks_model);
    expect_delta("NACK_MISMATCH under traffic", mismatches[0], mismatches[1], stale_nacks_sent - nacks_model);
    expect_delta("NACK_RESENDS under traffic", resends[0], resends[1], 0);
    note($sformatf("%0d stale ACKs and %0d stale NACKs sent under traffic", stale_acks_sent - acks_model,
                   stale_nacks_sent - nacks_model));
    full_ack_queue_case();
    ack_burst_case();
    pending_nack_case();
    read_window_case();
    late_ack_case();
    nack_at_timeout_case();
    slow_packet_case();
    lifetime_case();
    end_run(20000);
  endtask

  // Send one cell whose answer the test gives itself
  task automatic unanswered_cell(int words, output int id);
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    send_packets(1, words, id);
    cycles(40);
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
      hold_responses[p] = 0;
    end
  endtask

  // Resends that wait for credit: a second NACK, and an ACK that cancels one
  task automatic pending_nack_case();
    logic [31:0] resends[2];
    logic [31:0] mismatches[2];
    logic [31:0] timeouts[2];
    logic [31:0] stale[2];
    int ids = 0;
    int x;
    int y;
    int z = 0;
    int marker;
    logic [8:0] slot_y;
    note("case ack_cancels_pending_resend, ack_clears_resend_pending, queued_resend_after_reallocation");
    cycles(400);
    for (int p = 0; p < 8; p++) begin
      if (occupancy[p] != 0) begin
        fail($sformatf("far end %0d still holds %0d buffers", p, occupancy[p]));
      end
    end
    register_write(REG_CREDIT_LIMIT, 32'd1);
    for (int p = 0; p < 8; p++) begin
      hold_release[p] = 1;
      hold_responses[p] = 1;
    end
    send_packets(8, 1, ids);
    cycles(100);
    x = ids + 3;
    y = ids + 5;
    slot_y = packets[y].handle;
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);

    // X is NACKed twice while no plane has credit
    marker = inject(0, FLIT_NACK, packets[x].handle, packets[x].gen);
    cycles(100);
    marker = inject(1, FLIT_NACK, packets[x].handle, packets[x].gen);

    // Y is NACKed, then ACKed before its resend can start
    marker = inject(2, FLIT_NACK, packets[y].handle, packets[y].gen);
    cycles(100);
    marker = inject(3, FLIT_ACK, packets[y].handle, packets[y].gen);
    cycles(200);
    if (packets[x].frames != 1 || packets[y].frames != 1) begin
      fail("a cell was resent with no plane holding credit");
    end
    global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
    expect_delta("NACK_RESENDS after NACKs of X, X and Y", resends[0], resends[1], 2);
    expect_delta("NACK_MISMATCH after NACKs of X, X and Y", mismatches[0], mismatches[1], 0);
    expect_delta("ACK_STALE after the ACK of a pending Y", stale[0], stale[1], 0);

    // A new cell may take Y's slot before the credit returns
    check_ack_loss = 1;
    send_packets_unframed(1, z);
    cycles(100);
    for (int p = 0; p < 8; p++) begin
      hold_release[p] = 0;
    end
    wait_frames(x, 2, 3000, "resend of X after credit returned");
    wait_frames(z, 1, 3000, "the cell after Y");
    cycles(300);
    note($sformatf("cell after Y took slot %03h, Y had %03h", packets[z].handle, slot_y));
    if (packets[x].frames != 2) begin
      fail($sformatf("a cell NACKed twice while pending was sent %0d times", packets[x].frames));
    end
    if (packets[y].frames != 1) begin
      fail($sformatf("a pending resend cancelled by its ACK went out (%0d frames)", packets[y].frames));
    end

    // The cell now in a slot whose resend was cancelled must still answer a NACK
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 0;
      release_held(p);
    end
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
    end
    marker = inject(4, FLIT_NACK, packets[z].handle, packets[z].gen);
    wait_frames(z, 2, 2000, "NACK of the cell after Y");
    check_ack_loss = 0;
    register_write(REG_CREDIT_LIMIT, 32'd16);
    cycles(400);
  endtask

  // An ACK at every offset around the resend's read of the replay store
  task automatic read_window_case();
    logic [31:0] resends[2];
    logic [31:0] mismatches[2];
    logic [31:0] timeouts[2];
    logic [31:0] stale[2];
    int id = 0;
    int marker;
    note("case ack_between_grant_and_compare, ack_in_compare_cycle: ACK at each lane cycle around a resend");
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);
    for (int k = 0; k < 8; k++) begin
      unanswered_cell(1 + k % 4, id);
      marker = inject(0, FLIT_NACK, packets[id].handle, packets[id].gen);
      #(real'(k) * 1.28);
      marker = inject(1, FLIT_ACK, packets[id].handle, packets[id].gen);
      cycles(250);
      note($sformatf("ACK %0d lane cycles after the NACK: cell sent %0d times", k, packets[id].frames));
    end
    global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
    expect_delta("NACK_RESENDS plus NACK_MISMATCH", resends[0] + mismatches[0], resends[1] + mismatches[1], 8);
  endtask

  // The replay timeout against a late ACK
  task automatic late_ack_case();
    int id = 0;
    int marker;
    note("late ACKs around the replay timeout");
    register_write(REG_REPLAY_TIMEOUT, 32'd1);
    for (int k = 0; k < 3; k++) begin
      unanswered_cell(1, id);
      cycles(40 + 560 * k);
      marker = inject(k, FLIT_ACK, packets[id].handle, packets[id].gen);
      cycles(1300 - 560 * k);
      note($sformatf("ACK %0d cycles after the cell: sent %0d times", 40 + 560 * k, packets[id].frames));
    end
    register_write(REG_REPLAY_TIMEOUT, 32'd0);
  endtask

  // A NACK at each quarter core cycle around the replay timeout's mark of its cell
  // The cell's timeout resends come every 1024 cycles, so each NACK goes out one
  // period after the last and a quarter cycle nearer the mark.
  task automatic nack_at_timeout_case();
    logic [31:0] resends[2];
    logic [31:0] mismatches[2];
    logic [31:0] timeouts[2];
    logic [31:0] stale[2];
    int id = 0;
    int marker;
    int frames;
    int nack_resent = 0;
    int nack_quiet = 0;
    real period_ns;
    real header_ns;
    real latency_ns;
    real target_ns;
    real lead;
    note("case nack_in_timeout_mark_cycle: NACKs of a cell around the cycle of its replay timeout");
    register_write(REG_REPLAY_TIMEOUT, 32'd1);
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    send_packets(1, 1, id);
    wait_frames(id, 3, 2 * (64 + 1040) + 400, "timeout resends of the cell");
    period_ns = 1024.0 * core_period_ns;
    header_ns = packets[id].last_header_ns;

    // Measure the NACK's resend latency between two timeouts
    #(header_ns + 0.2 * period_ns - $realtime);
    marker = inject(0, FLIT_NACK, packets[id].handle, packets[id].gen);
    wait_frames(id, 4, 300, "NACK resend between two timeouts");
    latency_ns = packets[id].last_header_ns - marker_arrival[marker];
    note($sformatf("NACK resend %0.1f cycles after the flit, timeout resends every 1024 cycles",
                   latency_ns / core_period_ns));
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);
    frames = packets[id].frames;

    // Aim the flits from 2 cycles before to 2 after the one whose compare meets the mark
    // The timeout's own resend is compared 5 cycles after the mark. A flit
    // reaches the lanes about two lane cycles after its inject.
    for (int k = 0; k < 17; k++) begin
      do begin
        header_ns += period_ns;
        target_ns = header_ns - latency_ns - (5.0 + 2.0 - 0.25 * real'(k)) * core_period_ns;
      end while (target_ns - 2.56 < $realtime + 1.0);
      #(target_ns - 2.56 - $realtime);
      marker = inject(0, FLIT_NACK, packets[id].handle, packets[id].gen);
      cycles(300);
      global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
      lead = (header_ns - marker_arrival[marker]) / core_period_ns;
      note($sformatf("NACK flit %0.1f cycles before the timeout resend: NACK_RESENDS +%0d, TIMEOUT_RESENDS +%0d, sent %0d times",
                     lead, resends[1] - resends[0], timeouts[1] - timeouts[0], packets[id].frames - frames));
      if (int'(resends[1] - resends[0]) + int'(timeouts[1] - timeouts[0]) != packets[id].frames - frames) begin
        fail($sformatf("NACK flit %0.1f cycles before the timeout resend: %0d resends counted, cell sent %0d times",
                       lead, resends[1] - resends[0] + timeouts[1] - timeouts[0], packets[id].frames - frames));
      end
      if (resends[1] == resends[0]) begin
        nack_quiet++;
      end else begin
        nack_resent++;
      end
      resends[0] = resends[1];
      timeouts[0] = timeouts[1];
      frames = packets[id].frames;
    end
    if (nack_resent == 0 || nack_quiet == 0) begin
      fail($sformatf("the NACKs missed the timeout's mark: %0d resent the cell, %0d found its resend pending",
                     nack_resent, nack_quiet));
    end
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
      hold_responses[p] = 0;
    end
    marker = inject(0, FLIT_ACK, packets[id].handle, packets[id].gen);
    cycles(100);
    register_write(REG_REPLAY_TIMEOUT, 32'd0);
  endtask

  // A packet whose words arrive slower than a short replay timeout
  task automatic slow_packet_case();
    int id;
    note("case timeout_during_cell_write: a packet arriving slower than the replay timeout");
    register_write(REG_REPLAY_TIMEOUT, 32'd1);
    check_timeout_bounds = 1;
    for (int p = 0; p < 8; p++) begin
      hold_responses[p] = 1;
    end
    id = packet_count;
    word_gap[0] = 64 + 1024 + 20;
    packet_budget[0] = 1;
    offer(0, OFFER_SATURATED, 4, 4, DEST_RANDOM);
    cycles(3 * word_gap[0] + 100);
    wait_frames(id, 1, 2000, "slow packet");
    note($sformatf("slow packet complete after %0.0f ns and framed", packets[id].complete_ns - packets[id].first_ns));
    for (int p = 0; p < 8; p++) begin
      held[p].delete();
      hold_responses[p] = 0;
    end
    wait_frames(id, 2, 2000, "timeout resend of the slow packet");
    word_gap[0] = 0;
    packet_budget[0] = -1;
    offer_mode[0] = OFFER_OFF;
    cycles(500);
    check_timeout_bounds = 0;
  endtask

  // A plane stalled past the copy lifetime with a started and an unstarted copy
  task automatic lifetime_case();
    int lost;
    note("plane 5 stalls after a header for longer than the copy lifetime");
    register_write(REG_REPLAY_TIMEOUT, 32'd2);
    poison_allowed[5] = 1;
    lost = lost_on_plane[5];
    offer(0, OFFER_SATURATED, 2, 3, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 2, 3, DEST_RANDOM);
    cycles(500);
    stall_after_header[5] = COPY_LIFETIME + 300;
    cycles(COPY_LIFETIME + 1000);
    if (poisoned_frames == 0) begin
      fail("the copy stalled past its lifetime was not sent with a complemented CRC");
    end
    drain(20000);
    cycles(SYNC_INTERVAL + 100);
    if (lost_on_plane[5] == lost) begin
      fail("no unstarted copy of plane 5 was dropped, by the sent counts");
    end
    note($sformatf("plane 5: %0d poisoned frames, %0d copies dropped", poisoned_frames, lost_on_plane[5] - lost));
    credit_check(10000);
  endtask

  // Each lane reset in mid-traffic
  // Release a lane reset of plane 0 so that the lane's second edge after it takes an ALIGN pair's word
  // The lane drops the words of its first 2 edges, so the pair must not align the
  // plane, which then waits for the next regular ALIGN.
  task automatic release_edge_case(int lane);
    logic [31:0] status;
    longint target;
    longint released;
    int period;
    period = align_interval + 1;

    // Pair two ALIGN words 20 words after the lane's next regular ALIGN
    target = (lane_position[0][lane] / period + 1) * period + 20;
    lane_edit[0][0][target] = LANE_ALIGN;
    lane_edit[0][1][target] = LANE_ALIGN;

    // Assert the reset 8 lane edges ahead, and release it right after the edge that sends word target - 1
    do begin
      @(posedge lane_clk[lane]);
      #0.2;
    end while (lane_position[0][lane] < target - 8);
    lane_rst_n[lane] = 1'b0;
    do begin
      @(posedge lane_clk[lane]);
      #0.2;
    end while (lane_position[0][lane] < target);
    lane_rst_n[lane] = 1'b1;
    released = core_cycle;

    // Expect the plane unaligned until the next regular ALIGN, about 330 core cycles on
    cycles(120);
    register_read(REG_STATUS, status);
    if (status[8]) begin
      fail($sformatf("plane 0 aligned on the ALIGN pair whose lane %0d word came at the second lane edge after the reset", lane));
    end
    wait_links(8'hFF, 4000);
    note($sformatf("lane %0d of plane 0 released before an ALIGN pair at its second edge, aligned again after %0d cycles",
                   lane, core_cycle - released));
  endtask

  // Reset one lane of plane 3 while the far end sends an ALIGN pair and the ACK of cell A
  // The other lane must keep none of the words it saw during the reset. Eight flits after
  // the release an ALIGN pair and the NACK of cell B follow, so B must be resent at once,
  // A must wait for its timeout, and the plane must neither realign nor overflow.
  task automatic stale_partner_case(int lane, int length);
    localparam int PLANE = 3;
    int id_a;
    int id_b;
    int period;
    int index;
    longint first;
    longint fresh;
    longint released;
    longint resent;
    logic [127:0] flit;
    logic [31:0] realigns[2];
    logic [31:0] overflow[2];
    logic [31:0] status;
    index = 2 * PLANE + lane;
    period = align_interval + 1;

    // Leave cells A and B unanswered
    unanswered_cell(1, id_a);
    unanswered_cell(1, id_b);
    register_read(plane_register(PLANE, REG_REALIGNS), realigns[0]);
    register_read(plane_register(PLANE, REG_EB_OVERFLOW), overflow[0]);

    // Keep the edited words clear of the regular ALIGN pairs
    first = lane_position[PLANE][0] > lane_position[PLANE][1] ? lane_position[PLANE][0] : lane_position[PLANE][1];
    first += 24;
    if ((first - 12) / period != (first + length + 20) / period) begin
      first = ((first + length + 20) / period) * period + 13;
    end
    fresh = first + length + 6;

    // Send the ALIGN pair and A's ACK in the reset, the next pair and B's NACK after it
    lane_edit[PLANE][0][first] = LANE_ALIGN;
    lane_edit[PLANE][1][first] = LANE_ALIGN;
    flit = flit_response(FLIT_ACK, session[PLANE], packets[id_a].handle, packets[id_a].gen);
    lane_edit[PLANE][0][first + 1] = flit[63:0];
    lane_edit[PLANE][1][first + 1] = flit[127:64];
    lane_edit[PLANE][0][fresh] = LANE_ALIGN;
    lane_edit[PLANE][1][fresh] = LANE_ALIGN;
    flit = flit_response(FLIT_NACK, session[PLANE], packets[id_b].handle, packets[id_b].gen);
    lane_edit[PLANE][0][fresh + 1] = flit[63:0];
    lane_edit[PLANE][1][fresh + 1] = flit[127:64];

    // Hold the lane in reset from two words ahead of the first pair for the given lane cycles
    do begin
      @(posedge lane_clk[index]);
      #0.2;
    end while (lane_position[PLANE][lane] < first - 2);
    lane_rst_n[index] = 1'b0;
    do begin
      @(posedge lane_clk[index]);
      #0.2;
    end while (lane_position[PLANE][lane] < first - 2 + length);
    lane_rst_n[index] = 1'b1;
    released = core_cycle;

    // Tell the model of B's NACK once both lanes have sent it
    while (lane_position[PLANE][0] <= fresh + 1 || lane_position[PLANE][1] <= fresh + 1) begin
      @(posedge core_clk);
    end
    response_sent(PLANE, FLIT_NACK, packets[id_b].handle, packets[id_b].gen, 0);

    // Expect B resent on its NACK and A still waiting for its timeout
    while (packets[id_b].frames < 2 && core_cycle - released < 300) begin
      cycles(1);
    end
    resent = core_cycle - released;
    if (packets[id_b].frames < 2) begin
      fail($sformatf("plane %0d: cell B not resent %0d cycles after a %0d-cycle reset of lane %0d and the NACK after the next ALIGN pair",
                     PLANE, resent, length, lane));
    end
    if (packets[id_a].frames != 1) begin
      fail($sformatf("plane %0d: cell A sent %0d times after a reset of lane %0d, with no NACK and before its timeout",
                     PLANE, packets[id_a].frames, lane));
    end
    register_read(plane_register(PLANE, REG_REALIGNS), realigns[1]);
    register_read(plane_register(PLANE, REG_EB_OVERFLOW), overflow[1]);
    register_read(REG_STATUS, status);
    if (realigns[1] != realigns[0]) begin
      fail($sformatf("plane %0d: REALIGNS rose by %0d after a reset of lane %0d", PLANE, realigns[1] - realigns[0], lane));
    end
    if (overflow[1] != overflow[0]) begin
      fail($sformatf("plane %0d: EB_OVERFLOW went from %08h to %08h during a %0d-cycle reset of lane %0d",
                     PLANE, overflow[0], overflow[1], length, lane));
    end
    if (!status[8 + PLANE]) begin
      fail($sformatf("plane %0d not aligned after the ALIGN pair that followed the reset of lane %0d", PLANE, lane));
    end
    note($sformatf("lane %0d of plane %0d reset for %0d lane cycles: B sent %0d times by %0d cycles after the release, A %0d times in %0.0f ns",
                   lane, PLANE, length, packets[id_b].frames, resent, packets[id_a].frames,
                   $realtime - packets[id_a].last_header_ns));

    // Answer A, whose ACK the reset took
    void'(inject(PLANE, FLIT_ACK, packets[id_a].handle, packets[id_a].gen));
    cycles(200);
  endtask

  task automatic run_lane_reset();
    logic [31:0] status;
    longint start;
    int plane;
    u_watchdog.limit_cycles = 80000;
    nack_permille = 20;
    expect_eb_errors = 1;
    expect_realigns = 1;

    // Allow one elastic-buffer error for each of the 18 lane resets
    // Both sides of a buffer leave a lane reset together, so a buffer whose
    // read side missed the reset shows as thousands of errors.
    eb_error_limit = 18;
    apply_clocks();
    power_on();
    bring_up(8'hFF, 4, 16);
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    cycles(1000);
    note("case lost_ack_duplicate_reack: each lane reset in mid-traffic");
    for (int i = 0; i < 16; i++) begin
      plane = i / 2;
      lane_reset(i, LANE_RESET_MIN);
      start = core_cycle;
      do begin
        cycles(40);
        register_read(REG_STATUS, status);
      end while (!(status[8 + plane] && status[16 + plane]) && core_cycle - start < 4000);
      if (!status[8 + plane]) begin
        fail($sformatf("plane %0d not aligned again after the reset of lane %0d", plane, i % 2));
      end
      note($sformatf("lane %0d of plane %0d reset, link back after %0d cycles", i % 2, plane, core_cycle - start));
      cycles(150);
    end
    release_edge_case(0);
    release_edge_case(1);
    drain(30000);
    credit_check(10000);

    // Stale words of the other lane after a lane reset
    // The credit check leaves both pipes offering, and the case needs a quiet link. The far
    // end must take A and B without a NACK of its own, because the case answers A itself.
    note("case stale_partner_after_lane_reset: ALIGN pair and an ACK during a lane reset of plane 3");
    drain(20000);
    nack_permille = 0;
    register_write(REG_REPLAY_TIMEOUT, 32'd20);
    stale_partner_case(0, 30);
    stale_partner_case(1, 30);
    stale_partner_case(0, 135);
    stale_partner_case(1, 135);
    register_write(REG_REPLAY_TIMEOUT, 32'd4);
    nack_permille = 20;

    // Frames lost on the transmit link
    note("case lost_cell_credit_repair: 3% of frames lost on the transmit link");
    drop_permille = 30;
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    cycles(1500);
    drop_permille = 0;
    drain(20000);
    cycles(SYNC_INTERVAL + 100);
    note($sformatf("%0d frames lost and found missing by their sent counts", lost_frames));
    if (lost_frames == 0) begin
      fail("no lost frame was counted from the sent counts");
    end
    credit_check(10000);
    end_run(10000);
  endtask

  // Packet start rate of the sequence table
  task automatic start_rate_case(string name, int words, int pattern, int expected_permille,
                                 bit per_word, int pipes = 2);
    int measured;
    longint beats;
    offer(0, OFFER_SATURATED, words, words, pattern);
    if (pipes == 2) begin
      offer(1, OFFER_SATURATED, words, words, pattern);
    end else begin
      offer_mode[1] = OFFER_OFF;
    end
    cycles(500);
    measure_window(1500);
    if (per_word) begin
      measured = int'(((window_words[0] + window_words[1]) * 500) / window_cycles);
    end else begin
      measured = int'(((window_packets[0] + window_packets[1]) * 1000) / window_cycles);
    end
    beats = 0;
    for (int p = 0; p < 8; p++) begin
      beats += window_beats[p];
    end
    note($sformatf("%s: %0d and %0d packets, %0d and %0d words, %0d MAC beats in %0d cycles", name,
                   window_packets[0], window_packets[1], window_words[0], window_words[1], beats, window_cycles));
    $display("FIGURE start_rate_%s_permille %0d", name, measured);
    if (measured * 100 < expected_permille * 97) begin
      fail($sformatf("%s: %0d per mille, expected at least 97%% of %0d (%s)", name, measured, expected_permille,
                     per_word ? "words a cycle per pipe that always-ready MACs take" : "packet starts a cycle"));
    end
  endtask

  task automatic run_start_rate();
    int plane_bound;
    u_watchdog.limit_cycles = 40000;
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = READY_ALWAYS;
    end
    round_trip_ns = 40.0;
    apply_clocks();
    power_on();
    bring_up(8'hFF, 0, 64);
    start_rate_case("one_word_alternate", 1, DEST_ALTERNATE_MACRO, 1000, 0);
    start_rate_case("one_word_one_macro", 1, DEST_ONE_MACRO, 500, 0);

    // Four-word packets are held by the MACs as well: 8 beats a cycle over 18-beat frames
    plane_bound = (8 * 1000 * 4) / (18 * 2);
    start_rate_case("four_word", 4, DEST_RANDOM, plane_bound < 1000 ? plane_bound : 1000, 1);

    // Pipe 0 alone, with every ACK back within 8 cycles
    round_trip_ns = 8.0 * core_period_ns;
    start_rate_case("one_word_alternate_alone", 1, DEST_ALTERNATE_MACRO, 667, 0, 1);
    end_run(8000);
  endtask

  // Access that a reset may cut; returns the cfg cycle of the acknowledge
  task automatic timed_access(input bit is_write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] result, output bit ok, output longint ack_cycle);
    u_host.access(is_write, address, value, result, ok);
    ack_cycle = core_cycle;
    if (ok && is_write) begin
      case (address & 12'hFFC)
        REG_CTRL: plane_enable = value[7:0];
        REG_REPLAY_TIMEOUT: set_replay_timeout(int'(value[15:0]));
        REG_CREDIT_LIMIT: credit_limit = int'(value[15:0]);
        default: ;
      endcase
    end
  endtask

  // One register access with a reset of the given kind at cfg cycle k of it
  task automatic reset_in_transfer(int kind, int k);
    logic [31:0] result;
    logic [31:0] value;
    bit ok = 0;
    longint ack_cycle = 0;
    logic [15:0] written;
    written = 16'(100 + k);
    fork
      timed_access(1, REG_REPLAY_TIMEOUT, 32'(written), result, ok, ack_cycle);
      begin
        repeat (k) @(posedge cfg_clk);
        if (kind == 0) begin
          cfg_reset(CFG_RESET_MIN);
        end else if (kind == 1) begin
          core_reset(CORE_RESET_MIN);
        end else begin
          fork
            cfg_reset(CFG_RESET_MIN);
            core_reset(CORE_RESET_MIN);
          join
        end
      end
    join

    // The next access must get its own answer
    register_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("reset kind %0d at cfg cycle %0d: ID reads %08h after the reset", kind, k, value));
    end
    register_read(REG_REPLAY_TIMEOUT, value);
    if (value[15:0] !== written && value[15:0] !== 16'(replay_timeout) && value[15:0] !== REPLAY_TIMEOUT_RESET) begin
      fail($sformatf("reset kind %0d at cfg cycle %0d: REPLAY_TIMEOUT reads %0d, wrote %0d", kind, k,
                     value[15:0], written));
    end
    set_replay_timeout(int'(value[15:0]));
    register_read(REG_CREDIT_LIMIT, value);
    if (value[15:0] !== 16'(credit_limit)) begin
      fail($sformatf("reset kind %0d at cfg cycle %0d: CREDIT_LIMIT reads %0d, expected %0d", kind, k,
                     value[15:0], credit_limit));
    end
  endtask

  // A cfg reset that abandons an access held by the sweep, one or two core cycles before the sweep ends
  // The core side may still take the abandoned access when the sweep ends, but
  // never the address and data that the host drives once reg_req is low.
  task automatic sweep_end_cfg_reset_case();
    logic [31:0] value;
    logic [31:0] result;
    bit ok = 0;
    longint ack_cycle = 0;
    real start_ns;
    real ready_ns;
    real edge_ns;
    real offset_ns;
    note("cfg reset just before the sweep ends, with an access held and the bus moved");

    // Time the sweep from the edge before a core reset to the rise of in_ready
    @(posedge core_clk);
    start_ns = $realtime;
    fork
      core_reset(CORE_RESET_MIN);
      begin
        @(negedge core_rst_n);
        @(posedge in_ready[0]);
        ready_ns = $realtime - start_ns;
      end
    join

    // Start the next core reset on the edge that ends its sweep 0.3 to 1.5 ns after a cfg edge
    cycles(20);
    do begin
      @(posedge core_clk);
      start_ns = $realtime;
      offset_ns = (start_ns + ready_ns - cfg_edge_ns) - 4.0 * $floor((start_ns + ready_ns - cfg_edge_ns) / 4.0);
    end while (offset_ns < 0.3 || offset_ns > 1.5);
    edge_ns = start_ns + ready_ns - offset_ns;
    fork
      core_reset(CORE_RESET_MIN);
      begin
        @(negedge core_rst_n);
        timed_access(1, REG_REPLAY_TIMEOUT, 32'd77, result, ok, ack_cycle);
      end
      begin
        // Abandon the access at that cfg edge and drive another write's address and data
        #(edge_ns - 1.5 - $realtime);
        cfg_rst_n = 1'b0;
        u_host.write = 1'b1;
        u_host.addr = REG_CREDIT_LIMIT;
        u_host.wdata = 32'h0000_05A5;
        repeat (CFG_RESET_MIN) @(posedge cfg_clk);
        #1.1;
        cfg_rst_n = 1'b1;
      end
    join
    cycles(50);

    // Expect the held write done or not, and no write from the bus
    register_read(REG_CREDIT_LIMIT, value);
    if (value[15:0] !== CREDIT_LIMIT_RESET) begin
      fail($sformatf("CREDIT_LIMIT reads %0d after a cfg reset at the sweep's end, with its address on the bus and reg_req low",
                     value[15:0]));
    end
    register_read(REG_REPLAY_TIMEOUT, value);
    if (value[15:0] !== 16'd77 && value[15:0] !== REPLAY_TIMEOUT_RESET) begin
      fail($sformatf("REPLAY_TIMEOUT reads %0d after its write was abandoned at the sweep's end", value[15:0]));
    end
    set_replay_timeout(int'(value[15:0]));
    note($sformatf("sweep ended %0.2f ns after the cfg edge of the reset, abandoned write %s", offset_ns,
                   value[15:0] == 16'd77 ? "done" : "dropped"));
  endtask

  // Send flits of another session on a plane and reset one lane just before or after one crosses
  // A flit's pair enters the deskew's output register at c3, the third core edge
  // after the write edge of its later word. An early reset asserts 0.3 ns before c3,
  // so the synchronizer's output is already low at c3 and the flit must be lost. A
  // late reset asserts after the longest crossing of 4 core cycles, and the flit must
  // be counted. A flit whose write edge falls within 50 ps of a core edge is left
  // uncut and counted in flits_uncut, because a tie of the two clocks leaves c1 open.
  int flits_uncut[8] = '{default: 0};

  task automatic lane_reset_flit_trial(int plane, int lane, bit early);
    int marker;
    longint period_fs;
    real write_ns;
    real edge_ns;
    real reset_ns;
    period_fs = lane_period_fs[2 * plane];
    if (lane_period_fs[2 * plane + 1] < period_fs) begin
      period_fs = lane_period_fs[2 * plane + 1];
    end
    forever begin
      marker = inject_raw(plane, flit_response(FLIT_ACK, session_value + 8'd128, 9'd0, 8'd0));
      while (!marker_arrived(marker)) begin
        #0.1;
      end

      // Place the reset from the write edge of the later word
      write_ns = marker_arrival[marker] + real'(period_fs) / 1.0e6;
      if (!early) begin
        reset_ns = write_ns + 4.0 * core_period_ns + 0.3;
        break;
      end
      edge_ns = core_edge_ns;
      while (edge_ns < write_ns - 0.05) begin
        edge_ns += core_period_ns;
      end
      if (edge_ns > write_ns + 0.05) begin
        reset_ns = edge_ns + 2.0 * core_period_ns - 0.3;
        break;
      end
      flits_uncut[plane]++;
    end
    #(reset_ns - $realtime);
    lane_reset(2 * plane + lane, LANE_RESET_MIN);
  endtask

  task automatic session_drops(output logic [31:0] values[8]);
    for (int p = 0; p < 8; p++) begin
      register_read(plane_register(p, REG_SESSION_DROPS), values[p]);
    end
  endtask

  // Lane resets on every plane just after and just before a flit crosses into the core clock
  task automatic lane_reset_crossing_case();
    logic [31:0] drops[3][8];
    int uncut;
    for (int lane = 1; lane >= 0; lane--) begin
      note($sformatf("lane %0d of every plane reset after and before a flit crosses", lane));
      session_drops(drops[0]);
      for (int p = 0; p < 8; p++) begin
        flits_uncut[p] = 0;
      end
      for (int pass = 0; pass < 2; pass++) begin
        fork
          begin
            for (int p = 0; p < 8; p++) begin
              automatic int plane = p;
              automatic int reset_lane = lane;
              automatic bit early = pass == 1;
              fork
                lane_reset_flit_trial(plane, reset_lane, early);
              join_none
            end
            wait fork;
          end
        join
        wait_links(8'hFF, 4000);
        session_drops(drops[pass + 1]);
      end

      // Expect the flit of the late reset counted and that of the early one lost
      uncut = 0;
      for (int p = 0; p < 8; p++) begin
        uncut += flits_uncut[p];
        if (drops[1][p] - drops[0][p] != 32'd1) begin
          fail($sformatf("plane %0d: SESSION_DROPS rose by %0d for one flit that crossed before lane %0d was reset",
                         p, drops[1][p] - drops[0][p], lane));
        end
        if (drops[2][p] - drops[1][p] != 32'(flits_uncut[p])) begin
          fail($sformatf("plane %0d: a flit reached the parser after lane %0d reset asserted before its crossing's last core edge (SESSION_DROPS rose by %0d, %0d flits left uncut)",
                         p, lane, drops[2][p] - drops[1][p], flits_uncut[p]));
        end
      end
      note($sformatf("lane %0d: %0d flits left uncut where a core edge met the write edge", lane, uncut));
    end
    note("flits lost from the first core edge of each lane reset on every plane");
  endtask

  // Six core resets at random phases in mid-traffic, both pipes offering and every MAC ready
  // No word or beat may transfer at a core edge while core_rst_n is low.
  task automatic reset_traffic_case();
    int words;
    int beats;
    real phase;
    note("six core resets at random phases in mid-traffic, every MAC ready");
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = READY_ALWAYS;
    end
    reset_words = 0;
    reset_beats = 0;
    reset_last_edge = 0;
    for (int r = 0; r < 6; r++) begin
      offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
      offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
      cycles(random_range(150, 300));
      words = reset_words;
      beats = reset_beats;
      phase = real'(random_range(20, 980)) / 1000.0;
      core_reset(CORE_RESET_MIN, phase);
      note($sformatf("core reset %0d at %0.3f of the period: %0d words and %0d beats taken while core_rst_n was low",
                     r + 1, phase, reset_words - words, reset_beats - beats));
      bring_up(8'hFF, 4, 16);
    end

    // Check the counts over all six resets
    if (reset_words != 0 || reset_beats != 0) begin
      fail($sformatf("%0d ingress words and %0d MAC beats transferred at core edges while core_rst_n was low, the last at edge %0d after it fell",
                     reset_words, reset_beats, reset_last_edge));
    end else begin
      note("no ingress word or MAC beat transferred during six core resets");
    end
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = READY_FIVE_OF_SEVEN;
    end
  endtask

  // Resets alone, together, and inside register transfers
  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] result;
    bit ok = 0;
    longint ack_cycle = 0;
    int lane = 0;
    u_watchdog.limit_cycles = 120000;
    nack_permille = 10;
    expect_eb_errors = 1;
    expect_session_drops = 1;
    expect_realigns = 1;
    session_changed = 1;
    apply_clocks();
    power_on();
    bring_up(8'hFF, 4, 16);
    reset_traffic_case();
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    cycles(800);

    // Core reset alone, SESSION answered during it and the sweep after it
    note("core reset alone in mid-traffic, SESSION read during it");
    fork
      core_reset(CORE_RESET_MIN);
      begin
        repeat (2) @(posedge cfg_clk);
        timed_access(0, REG_SESSION, 32'd0, result, ok, ack_cycle);
        if (result[7:0] !== session_value) begin
          fail($sformatf("SESSION reads %02h during a core reset, expected %02h", result[7:0], session_value));
        end
        if (ack_cycle > release_cycle && ack_cycle - release_cycle >= SWEEP_CYCLES) begin
          fail($sformatf("SESSION read during a core reset answered %0d cycles after it, after the sweep",
                         ack_cycle - release_cycle));
        end
      end
    join
    bring_up(8'hFF, 4, 16);
    cycles(800);

    // Core reset alone again, CTRL held from the first cycle after it
    note("core reset alone in mid-traffic, CTRL read from the first cycle after it");
    fork
      core_reset(CORE_RESET_MIN);
      begin
        @(posedge core_rst_n);
        timed_access(0, REG_CTRL, 32'd0, result, ok, ack_cycle);
        if (ack_cycle - release_cycle < SWEEP_CYCLES) begin
          fail($sformatf("CTRL read answered %0d cycles after the core reset, before the sweep ended",
                         ack_cycle - release_cycle));
        end
        if (result !== 32'd0) begin
          fail($sformatf("CTRL reads %08h after a core reset", result));
        end
        note($sformatf("access from the first cycle after the core reset answered after %0d cycles",
                       ack_cycle - release_cycle));
      end
    join
    bring_up(8'hFF, 4, 16);
    cycles(800);

    // Cfg reset alone with an access in flight
    note("cfg reset alone in mid-traffic, access in flight");
    fork
      timed_access(0, REG_STATUS, 32'd0, result, ok, ack_cycle);
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_reset(CFG_RESET_MIN);
      end
    join
    timed_access(0, REG_SESSION, 32'd0, result, ok, ack_cycle);
    if (result !== 32'd0) begin
      fail($sformatf("SESSION reads %08h after a cfg reset", result));
    end
    register_expect(REG_CTRL, 32'h0000_00FF, "CTRL after a cfg reset");
    cycles(800);
    for (int p = 0; p < 8; p++) begin
      if (session[p] != session_value) begin
        fail($sformatf("plane %0d changed its session after a cfg reset", p));
      end
    end
    wait_links(8'hFF, 1000);

    // One lane reset per plane
    for (int p = 0; p < 8; p++) begin
      lane = 2 * p + (p % 2);
      note($sformatf("lane %0d of plane %0d reset alone", p % 2, p));
      lane_reset(lane, LANE_RESET_MIN);
      cycles(200);
    end
    drain(30000);
    lane_reset_crossing_case();

    // Every reset together from a running state
    for (int k = 0; k < 2; k++) begin
      offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
      offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
      cycles(random_range(200, 900));
      note("every reset together at its minimum length");
      all_resets();
      bring_up(8'hFF, 4, 16);
      cycles(400);
    end
    drain(30000);

    // Resets in each cfg cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s reset in each cycle of a register transfer",
                     kind == 0 ? "cfg" : (kind == 1 ? "core" : "cfg and core")));
      for (int k = 0; k < 14; k += (kind == 2) ? 2 : 1) begin
        reset_in_transfer(kind, k);
      end
    end
    sweep_end_cfg_reset_case();
    bring_up(8'hFF, 4, 16);
    offer(0, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    offer(1, OFFER_SATURATED, 1, 4, DEST_RANDOM);
    cycles(800);
    end_run(30000);
  endtask

  // Error flit of an unused type on a plane; returns its marker
  function automatic int error_flit(int plane);
    logic [127:0] flit;
    flit = flit_idle(session[plane]);
    flit[FLIT_TYPE_LSB +: 4] = 4'(random_range(4, 7));
    return inject_raw(plane, flit);
  endfunction

  // Every register: reset values, access, counters
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] result;
    logic [31:0] values[7];
    logic [31:0] resends[2];
    logic [31:0] mismatches[2];
    logic [31:0] timeouts[2];
    logic [31:0] stale[2];
    logic [11:0] unmapped[8];
    int markers[$];
    int marker = 0;
    int drops = 0;
    int timeout_frames = 0;
    int low = 0;
    int high = 0;
    bit ok = 0;
    longint ack_cycle = 0;
    real request_ns = 0.0;
    real ack_ns = 0.0;
    longint position = 0;
    u_watchdog.limit_cycles = 60000;
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = READY_ALWAYS;
    end
    expect_flit_errors = 1;
    expect_session_drops = 1;
    expect_eb_errors = 1;
    expect_realigns = 1;
    apply_clocks();
    power_on();

    // Reset values
    note("reset values");
    cycles(SWEEP_CYCLES + 100);
    register_expect(REG_ID, ID_VALUE, "ID");
    register_expect(REG_CTRL, 32'd0, "CTRL at reset");
    register_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[23:16] !== 8'd0 || value[31:24] !== 8'd0 || value[7:1] !== 7'd0) begin
      fail($sformatf("STATUS reads %08h after the sweep with every plane disabled", value));
    end
    register_expect(REG_SESSION, 32'd0, "SESSION at reset");
    register_expect(REG_REPLAY_TIMEOUT, 32'(REPLAY_TIMEOUT_RESET), "REPLAY_TIMEOUT at reset");
    register_expect(REG_CREDIT_LIMIT, 32'(CREDIT_LIMIT_RESET), "CREDIT_LIMIT at reset");
    register_expect(REG_NACK_RESENDS, 32'd0, "NACK_RESENDS at reset");
    register_expect(REG_NACK_MISMATCH, 32'd0, "NACK_MISMATCH at reset");
    register_expect(REG_TIMEOUT_RESENDS, 32'd0, "TIMEOUT_RESENDS at reset");
    register_expect(REG_ACK_STALE, 32'd0, "ACK_STALE at reset");
    for (int p = 0; p < 8; p++) begin
      for (int r = 0; r < 7; r++) begin
        register_expect(plane_register(p, 5'(4 * r)), 32'd0, $sformatf("plane %0d counter at reset", p));
      end
    end

    // Counters load the written value
    note("counter writes");
    register_write(REG_NACK_RESENDS, 32'h0000_1234);
    register_expect(REG_NACK_RESENDS, 32'h0000_1234, "NACK_RESENDS");
    register_write(REG_NACK_MISMATCH, 32'h0000_2345);
    register_expect(REG_NACK_MISMATCH, 32'h0000_2345, "NACK_MISMATCH");
    register_write(REG_TIMEOUT_RESENDS, 32'h0000_3456);
    register_expect(REG_TIMEOUT_RESENDS, 32'h0000_3456, "TIMEOUT_RESENDS");
    register_write(REG_ACK_STALE, 32'h0000_4567);
    register_expect(REG_ACK_STALE, 32'h0000_4567, "ACK_STALE");
    for (int p = 0; p < 8; p++) begin
      register_write(plane_register(p, REG_EB_OVERFLOW), {16'(p + 1), 16'(p + 17)});
      register_expect(plane_register(p, REG_EB_OVERFLOW), {16'(p + 1), 16'(p + 17)}, "EB_OVERFLOW");
      register_write(plane_register(p, REG_EB_UNDERFLOW), {16'(p + 33), 16'(p + 49)});
      register_expect(plane_register(p, REG_EB_UNDERFLOW), {16'(p + 33), 16'(p + 49)}, "EB_UNDERFLOW");
      for (int r = 2; r < 7; r++) begin
        register_write(plane_register(p, 5'(4 * r)), 32'(16'h0100 * p + r));
        register_expect(plane_register(p, 5'(4 * r)), 32'(16'h0100 * p + r), $sformatf("plane %0d counter %0d", p, r));
      end
    end

    // An access right after a core reset waits for the sweep
    note("access held during the sweep");
    core_reset(CORE_RESET_MIN);
    timed_access(0, REG_CREDIT_LIMIT, 32'd0, result, ok, ack_cycle);
    if (ack_cycle - release_cycle < SWEEP_CYCLES || result !== 32'(CREDIT_LIMIT_RESET)) begin
      fail($sformatf("CREDIT_LIMIT read %08h %0d cycles after the core reset", result, ack_cycle - release_cycle));
    end
    timed_access(0, REG_ID, 32'd0, result, ok, ack_cycle);

    // Read and write
    note("read and write");
    register_write(REG_CTRL, 32'hFFFF_FF5A);
    register_expect(REG_CTRL, 32'h0000_005A, "CTRL");
    register_write(REG_CTRL, 32'd0);
    register_write(REG_SESSION, 32'hFFFF_FFA7);
    register_expect(REG_SESSION, 32'h0000_00A7, "SESSION");
    register_write(REG_REPLAY_TIMEOUT, 32'hABCD_1234);
    register_expect(REG_REPLAY_TIMEOUT, 32'h0000_1234, "REPLAY_TIMEOUT");
    register_write(REG_CREDIT_LIMIT, 32'h5555_0011);
    register_expect(REG_CREDIT_LIMIT, 32'h0000_0011, "CREDIT_LIMIT");
    register_write(REG_ID, 32'h0);
    register_expect(REG_ID, ID_VALUE, "ID after a write");
    register_read(REG_STATUS, result);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_read(REG_STATUS, value);
    if (value !== result) begin
      fail($sformatf("STATUS reads %08h after a write, %08h before", value, result));
    end
    register_expect(12'h00E, 32'h0000_00A7, "SESSION at a byte address");
    register_write(12'h017, 32'h0000_0013);
    register_expect(REG_CREDIT_LIMIT, 32'h0000_0013, "CREDIT_LIMIT written at a byte address");

    // Unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h030, 12'h0FC, 12'h11C, 12'h200, 12'h7F0, 12'hFFC};
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      register_expect(unmapped[i], 32'd0, "unmapped address");
    end
    register_expect(REG_CTRL, 32'd0, "CTRL after unmapped writes");
    register_expect(REG_CREDIT_LIMIT, 32'h0000_0013, "CREDIT_LIMIT after unmapped writes");

    // Bring the links up and count events
    bring_up(8'hFF, 64, 16);
    clear_plane_counters();
    note("flit errors, session drops and a realignment");
    for (int i = 0; i < 5; i++) begin
      marker = error_flit(2);
    end
    marker = inject_raw(3, flit_response(FLIT_ACK, session[3] + 8'd1, 9'd7, 8'd1));
    marker = inject_raw(3, flit_response(FLIT_NACK, session[3] + 8'd2, 9'd7, 8'd1));
    marker = inject_raw(3, flit_credit(session[3] + 8'd3, 16'd0));
    position = lane_position[4][0] + 40;
    if (flit_index(position) < 0) begin
      position++;
    end
    lane_edit[4][0][position] = LANE_ALIGN;
    position = lane_position[0][0] + 40;
    if (flit_index(position) < 0) begin
      position++;
    end
    lane_edit[0][0][position] = LANE_ALIGN;
    position = lane_position[2][1] + 60;
    if (flit_index(position) < 0) begin
      position++;
    end
    lane_edit[2][1][position] = 64'h8000_0000_0000_1234;
    cycles(600);
    plane_counters(2, values);
    if (values[3] != 6) begin
      fail($sformatf("plane 2 FLIT_ERRORS %0d after 5 bad flit types and one bad lane word", values[3]));
    end
    plane_counters(3, values);
    if (values[4] != 3) begin
      fail($sformatf("plane 3 SESSION_DROPS %0d after 3 flits of other sessions", values[4]));
    end
    plane_counters(4, values);
    if (values[5] == 0) begin
      fail("plane 4 REALIGNS did not count a misplaced ALIGN");
    end

    // The lane that holds the misplaced ALIGN gives it up after 8 words, so the plane realigns once
    plane_counters(0, values);
    if (values[5] != 1) begin
      fail($sformatf("plane 0 REALIGNS %0d after one misplaced ALIGN, expected 1", values[5]));
    end
    wait_links(8'hFF, 10000);

    // Saturation at all ones
    note("counter saturation");
    register_write(plane_register(2, REG_FLIT_ERRORS), 32'hFFFF_FFFE);
    for (int i = 0; i < 3; i++) begin
      marker = error_flit(2);
    end
    cycles(300);
    plane_counters(2, values);
    if (values[3] != 32'hFFFF_FFFF) begin
      fail($sformatf("FLIT_ERRORS %08h after 0xFFFFFFFE and three events, expected all ones", values[3]));
    end

    // A write against a stream of counted events
    note("counter write during a stream of events");
    register_write(plane_register(2, REG_FLIT_ERRORS), 32'd0);
    for (int i = 0; i < 300; i++) begin
      markers.push_back(error_flit(2));
    end
    cycles(150);
    request_ns = $realtime;
    timed_access(1, plane_register(2, REG_FLIT_ERRORS), 32'h0000_0100, result, ok, ack_cycle);
    ack_ns = $realtime;
    cycles(600);
    plane_counters(2, values);
    low = 0;
    high = 0;
    foreach (markers[i]) begin
      if (marker_arrival[markers[i]] >= ack_ns) begin
        low++;
      end
      if (marker_arrival[markers[i]] >= request_ns - real'(NACK_CROSSING_MAX + 8) * core_period_ns) begin
        high++;
      end
    end
    if (int'(values[3]) < 256 + low || int'(values[3]) > 256 + high) begin
      fail($sformatf("FLIT_ERRORS %0d after a write of 256 during events, expected %0d to %0d",
                     values[3], 256 + low, 256 + high));
    end
    note($sformatf("FLIT_ERRORS %0d after the write, within %0d to %0d", values[3], 256 + low, 256 + high));

    // NACK FIFO overflow on every plane at once
    note("NACK FIFO overflow");
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 30; i++) begin
        marker = inject(p, FLIT_NACK, 9'(random_range(0, 511)), 8'(random32()) ^ 8'h80);
      end
    end
    cycles(500);
    global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
    drops = 0;
    for (int p = 0; p < 8; p++) begin
      plane_counters(p, values);
      drops += int'(values[2]);
    end
    if (drops == 0) begin
      fail("240 NACKs in 30 flits on every plane dropped none");
    end
    expect_delta("NACK_MISMATCH after the NACK burst", mismatches[0], mismatches[1], 240 - drops);
    note($sformatf("%0d NACKs dropped, %0d mismatched", drops, mismatches[1] - mismatches[0]));

    // Elastic-buffer overflow from a silent lane
    note("lane 1 of plane 6 and lane 0 of plane 0 silent for 64 words, their 16-bit fields near saturation");
    register_write(plane_register(6, REG_EB_OVERFLOW), 32'h1234_FFF0);
    register_write(plane_register(6, REG_EB_UNDERFLOW), 32'hFFFE_0055);
    register_write(plane_register(0, REG_EB_OVERFLOW), 32'hFFF0_1234);
    register_write(plane_register(0, REG_EB_UNDERFLOW), 32'h0055_FFFE);
    lane_mute[13] = 1'b1;
    lane_mute[0] = 1'b1;
    #(64.0 * 1.28);
    lane_mute[13] = 1'b0;
    lane_mute[0] = 1'b0;
    cycles(600);
    plane_counters(6, values);
    if (values[0] !== 32'h1234_FFFF || values[1] !== 32'hFFFF_0055) begin
      fail($sformatf("EB_OVERFLOW %08h and EB_UNDERFLOW %08h after lane 1 fell silent, expected 1234FFFF and FFFF0055",
                     values[0], values[1]));
    end
    plane_counters(0, values);
    if (values[0] !== 32'hFFFF_1234 || values[1] !== 32'h0055_FFFF) begin
      fail($sformatf("plane 0 EB_OVERFLOW %08h and EB_UNDERFLOW %08h after lane 0 fell silent, expected FFFF1234 and 0055FFFF",
                     values[0], values[1]));
    end
    wait_links(8'hFF, 10000);

    // Resend counters and stale ACKs under traffic
    note("resend counters");
    global_counters(resends[0], mismatches[0], timeouts[0], stale[0]);
    timeout_frames = resent_frames;
    register_write(REG_REPLAY_TIMEOUT, 32'd1);
    hold_responses[1] = 1;
    offer(0, OFFER_SATURATED, 1, 2, DEST_RANDOM);
    cycles(400);
    offer_mode[0] = OFFER_OFF;
    cycles(2000);
    hold_responses[1] = 0;
    held[1].delete();
    drain(10000);
    register_write(REG_REPLAY_TIMEOUT, 32'd64);
    cycles(500);
    global_counters(resends[1], mismatches[1], timeouts[1], stale[1]);
    timeout_frames = resent_frames - timeout_frames;
    if (int'(timeouts[1] - timeouts[0]) < timeout_frames || timeout_frames == 0) begin
      fail($sformatf("TIMEOUT_RESENDS rose by %0d with %0d timeout resends framed", timeouts[1] - timeouts[0],
                     timeout_frames));
    end
    note($sformatf("%0d timeout resends framed, TIMEOUT_RESENDS rose by %0d", timeout_frames,
                   timeouts[1] - timeouts[0]));
    end_run(8000);
  endtask

  // Session rules: SESSION while enabled, old-session flits, core reset with a new session, idle sync
  task automatic run_sessions();
    logic [31:0] values[7];
    logic [31:0] drops;
    logic [7:0] old_session;
    int syncs[8] = '{default: 0};
    int dropped_frames = 0;
    int marker;
    u_watchdog.limit_cycles = 60000;
    nack_permille = 10;
    expect_session_drops = 1;
    apply_clocks();
    power_on();
    bring_up(8'hFF, 4, 16);
    offer(0, OFFER_SATURATED, 1, 4, DEST_FEW);
    offer(1, OFFER_SATURATED, 1, 4, DEST_FEW);
    cycles(800);

    // A SESSION write while planes are enabled does not reach them
    note("SESSION written while every plane is enabled");
    old_session = session_value;
    new_session();
    cycles(800);
    for (int p = 0; p < 8; p++) begin
      if (session[p] != old_session) begin
        fail($sformatf("far end %0d moved to session %0d while its plane was enabled", p, session[p]));
      end
    end
    wait_links(8'hFF, 1000);

    // Flits of other sessions are dropped and counted
    note("ACK, NACK and credit flits of another session on plane 2");
    plane_counters(2, values);
    drops = values[4];
    marker = inject_raw(2, flit_response(FLIT_ACK, old_session + 8'd100, 9'd1, 8'd1));
    marker = inject_raw(2, flit_response(FLIT_NACK, old_session + 8'd101, 9'd1, 8'd1));
    marker = inject_raw(2, flit_credit(old_session + 8'd102, 16'd0));
    marker = inject_raw(2, flit_idle(old_session + 8'd103));
    cycles(200);
    plane_counters(2, values);
    expect_delta("SESSION_DROPS of plane 2", drops, values[4], 3);
    drain(20000);

    // Core reset alone: the planes take the SESSION written earlier
    note("case core_reset_new_session, core_reset_stale_flits: core reset in mid-traffic");
    offer(0, OFFER_SATURATED, 1, 4, DEST_FEW);
    offer(1, OFFER_SATURATED, 1, 4, DEST_FEW);
    cycles(800);
    core_reset(CORE_RESET_MIN);

    // Credit flits of the old session right after the reset
    for (int p = 0; p < 8; p++) begin
      marker = inject_raw(p, flit_credit(old_session, 16'd200));
    end
    dropped_frames = session_dropped_frames;
    for (int p = 0; p < 8; p++) begin
      syncs[p] = sync_frames[p];
    end
    register_write(REG_REPLAY_TIMEOUT, 32'd4);
    register_write(REG_CTRL, 32'hFF);
    wait_links(8'hFF, 20000);
    for (int p = 0; p < 8; p++) begin
      if (!session_valid[p] || session[p] != session_value) begin
        fail($sformatf("far end %0d did not take session %0d", p, session_value));
      end
      if (sync_frames[p] == syncs[p]) begin
        fail($sformatf("plane %0d confirmed without a sync frame", p));
      end
    end
    cycles(1200);
    if (session_dropped_frames != dropped_frames) begin
      fail($sformatf("%0d frames of another session reached the far ends after the core reset",
                     session_dropped_frames - dropped_frames));
    end

    // At zero credit, old-session credit flits must not let a cell through
    old_credit_session = old_session;
    credit_check(10000);
    old_credit_session = -1;
    drain(20000);

    // A plane without transfers sends a sync frame every interval
    note("sync frames on idle planes");
    for (int p = 0; p < 8; p++) begin
      syncs[p] = sync_frames[p];
    end
    cycles(2 * SYNC_INTERVAL + 200);
    for (int p = 0; p < 8; p++) begin
      if (sync_frames[p] - syncs[p] < 1) begin
        fail($sformatf("plane %0d sent %0d sync frames in %0d idle cycles", p, sync_frames[p] - syncs[p],
                       2 * SYNC_INTERVAL + 200));
      end
      if (last_sync_gap[p] < SYNC_INTERVAL || last_sync_gap[p] > SYNC_GAP_MAX) begin
        fail($sformatf("plane %0d sent a sync frame %0d cycles after its last transfer, not after %0d idle cycles",
                       p, last_sync_gap[p], SYNC_INTERVAL));
      end
    end
    end_run(10000);
  endtask

  initial begin
    string name;
    int seed;
    real period = 0.0;
    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_seed(seed);
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    if ($value$plusargs("trace=%d", trace_plane)) begin
    end
    if ($value$plusargs("error_limit=%d", error_limit)) begin
    end
    defaults();
    note($sformatf("seed %0d, core clock period %0.5f ns", seed, core_period_ns));
    case (test_name)
      "workload": run_workload();
      "ppm": run_ppm();
      "eb_measure": run_eb_measure();
      "latency": run_latency();
      "contention": run_contention();
      "saturate": run_saturate();
      "nack_storm": run_nack_storm();
      "stale": run_stale();
      "lane_reset": run_lane_reset();
      "start_rate": run_start_rate();
      "resets": run_resets();
      "registers": run_registers();
      "sessions": run_sessions();
      default: begin
        fail($sformatf("no run named %s", test_name));
        finish_run();
      end
    endcase
    finish_run();
  end

endmodule
