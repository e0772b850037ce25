// Register block

module reg_block
  import rseq_pkg::*;
(
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    scan_mode,
  input  logic                    reg_req,
  input  logic                    reg_write,
  // Bits [1:0] of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    check_rst_n,
  input  logic                    init_busy,
  input  logic                    test_enable,

  output logic [PLANES-1:0]       plane_enable,
  output logic [15:0]             replay_timeout,
  output logic [15:0]             credit_limit,
  output logic [SESSION_W-1:0]    link_session,

  input  logic [PLANES-1:0]       link_aligned,
  input  logic [PLANES-1:0]       link_confirmed,

  input  logic                    nack_resend,
  input  logic                    nack_mismatch,
  input  logic [1:0]              timeout_resends,
  input  logic [3:0]              ack_stale,
  input  logic [PLANES-1:0][1:0]  eb_overflow,
  input  logic [PLANES-1:0][1:0]  eb_underflow,
  input  logic [PLANES-1:0]       nack_drop,
  input  logic [PLANES-1:0]       flit_error,
  input  logic [PLANES-1:0]       session_drop,
  input  logic [PLANES-1:0]       realign,
  input  logic [PLANES-1:0]       cell_sent
);

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_WAIT,
    CFG_ACKED,
    CFG_RELEASE,
    CFG_LOCAL
  } cfg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_LOOKUP,
    CORE_ACCESS,
    CORE_DONE
  } core_state_t;

  localparam int PLANE_LSB = $clog2(int'(REG_PLANE_STRIDE)) - 2;

  // Cfg side
  logic                 cfg_reset_n;
  cfg_state_t           cfg_state;
  logic                 req_q;
  logic                 request;
  logic [9:0]           held_addr;
  logic                 held_write;
  logic [31:0]          held_wdata;
  logic [SESSION_W-1:0] session;
  logic                 ack_synced;
  logic                 ack_q;
  logic                 local_access;

  // Core side
  core_state_t          core_state;
  logic                 request_synced;
  logic                 ack_core;
  logic [31:0]          rdata_core;
  logic [9:0]           access_addr;
  logic                 access_write;
  logic [31:0]          access_wdata;
  logic                 access_now;
  logic [SESSION_W-1:0] session_synced;
  logic [SESSION_W-1:0] session_last;

  logic [31:0]          read_value;
  logic [31:0]          load_value;
  logic                 clearing;
  logic                 write_ctrl;
  logic                 write_timeout;
  logic                 write_limit;
  logic                 write_timeout_resends;
  logic                 write_ack_stale;
  logic [31:0]          count_timeout_resends;
  logic [31:0]          count_ack_stale;
  logic [63:0][1:0]     bank_step;
  logic                 bank_hit;
  logic [5:0]           bank_index;
  logic                 entry_hit;
  logic [5:0]           entry_index;
  logic [31:0]          bank_value;

  // Synchronize the cfg reset
  reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cfg_reset_n)
  );

  // Register the request
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // Answer ID and SESSION on the cfg side
  assign local_access = (reg_addr[11:2] == REG_ID[11:2]) || (reg_addr[11:2] == REG_SESSION[11:2]);

  // Run the cfg side of the handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cfg_state <= CFG_IDLE;
      request <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= '0;
      session <= '0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (req_q && !ack_synced) begin
            if (local_access) begin
              ack_q <= 1'b1;
              reg_rdata <= '0;
              if (!reg_write) begin
                reg_rdata <= (reg_addr[11:2] == REG_ID[11:2]) ? ID_VALUE : {24'd0, session};
              end else if (reg_addr[11:2] == REG_SESSION[11:2]) begin
                session <= reg_wdata[SESSION_W-1:0];
              end
              cfg_state <= CFG_LOCAL;
            end else begin
              request <= 1'b1;
              cfg_state <= CFG_WAIT;
            end
          end
        end
        CFG_WAIT: begin
          if (ack_synced) begin
            ack_q <= 1'b1;
            reg_rdata <= held_write ? 32'd0 : rdata_core;
            cfg_state <= CFG_ACKED;
          end
        end
        CFG_ACKED: begin
          if (!req_q) begin
            request <= 1'b0;
            cfg_state <= CFG_RELEASE;
          end
        end
        CFG_RELEASE: begin
          if (!ack_synced) begin
            ack_q <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
        CFG_LOCAL: begin
          if (!req_q) begin
            ack_q <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  // Drop the acknowledge with the synchronized cfg reset, which asserts at
  // once, so that the host never sees it at an edge that resets the cfg side.
  assign reg_ack = ack_q && cfg_reset_n;

  // Hold the access while the request is up
  always_ff @(posedge cfg_clk) begin
    if ((cfg_state == CFG_IDLE) && req_q && !ack_synced && !local_access) begin
      held_addr <= reg_addr[11:2];
      held_write <= reg_write;
      held_wdata <= reg_wdata;
    end
  end

  // Cross the request and the acknowledge
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_synced)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_reset_n),
    .d    (ack_core),
    .q    (ack_synced)
  );

  // Cross the session, a level that changes only between accesses
  sync_2ff #(.WIDTH(SESSION_W)) u_session_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (session),
    .q    (session_synced)
  );

  // Take the session for the planes once its bits agree on two edges and every plane is off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_last <= '0;
      link_session <= '0;
    end else begin
      session_last <= session_synced;
      if ((session_synced == session_last) && (plane_enable == '0)) begin
        link_session <= session_last;
      end
    end
  end

  // Run the core side: capture, look up, access, acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      ack_core <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_synced && !init_busy) begin
            core_state <= CORE_LOOKUP;
          end
        end
        CORE_LOOKUP: begin
          core_state <= CORE_ACCESS;
        end
        CORE_ACCESS: begin
          ack_core <= 1'b1;
          core_state <= CORE_DONE;
        end
        CORE_DONE: begin
          if (!request_synced) begin
            ack_core <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && request_synced && !init_busy) begin
      access_addr <= held_addr;
      access_write <= held_write;
      access_wdata <= held_wdata;
    end
    if (core_state == CORE_ACCESS) begin
      rdata_core <= read_value;
    end
  end

  assign access_now = (core_state == CORE_ACCESS);

  // Decode the writes
  always_comb begin
    write_ctrl = access_now && access_write && (access_addr == REG_CTRL[11:2]);
    write_timeout = access_now && access_write && (access_addr == REG_REPLAY_TIMEOUT[11:2]);
    write_limit = access_now && access_write && (access_addr == REG_CREDIT_LIMIT[11:2]);
    write_timeout_resends = access_now && access_write && (access_addr == REG_TIMEOUT_RESENDS[11:2]);
    write_ack_stale = access_now && access_write && (access_addr == REG_ACK_STALE[11:2]);
  end

  // Keep the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_enable <= '0;
      replay_timeout <= REPLAY_TIMEOUT_RESET;
      credit_limit <= CREDIT_LIMIT_RESET;
    end else begin
      if (write_ctrl) begin
        plane_enable <= access_wdata[PLANES-1:0];
      end
      if (write_timeout) begin
        replay_timeout <= access_wdata[15:0];
      end
      if (write_limit) begin
        credit_limit <= access_wdata[15:0];
      end
    end
  end

  // Count the events of several a cycle in their own counters
  // A reset reaches them as a load of 0, and no event reaches a counter in
  // reset, because every source is a register of the same reset tree.
  assign clearing = !rst_n;
  assign load_value = clearing ? 32'd0 : access_wdata;

  event_counter #(.WIDTH(32), .STEP_W(2)) u_timeout_resends (
    .clk       (clk),
    .load      (write_timeout_resends || clearing),
    .load_value(load_value),
    .step      (timeout_resends),
    .value     (count_timeout_resends)
  );

  event_counter #(.WIDTH(32), .STEP_W(4)) u_ack_stale (
    .clk       (clk),
    .load      (write_ack_stale || clearing),
    .load_value(load_value),
    .step      (ack_stale),
    .value     (count_ack_stale)
  );

  // Count the single events in the bank, plane q's register k at entry {q, k}
  always_comb begin
    bank_step = '0;
    for (int q = 0; q < PLANES; q++) begin
      bank_step[8*q+int'(REG_EB_OVERFLOW[4:2])] = eb_overflow[q];
      bank_step[8*q+int'(REG_EB_UNDERFLOW[4:2])] = eb_underflow[q];
      bank_step[8*q+int'(REG_NACK_DROPS[4:2])] = {1'b0, nack_drop[q]};
      bank_step[8*q+int'(REG_FLIT_ERRORS[4:2])] = {1'b0, flit_error[q]};
      bank_step[8*q+int'(REG_SESSION_DROPS[4:2])] = {1'b0, session_drop[q]};
      bank_step[8*q+int'(REG_REALIGNS[4:2])] = {1'b0, realign[q]};
      bank_step[8*q+int'(REG_CELLS_SENT[4:2])] = {1'b0, cell_sent[q]};
    end
    bank_step[7] = {1'b0, nack_resend};
    bank_step[15] = {1'b0, nack_mismatch};
  end

  // Find the bank entry of the captured access
  always_comb begin
    entry_hit = 1'b0;
    entry_index = {access_addr[PLANE_LSB +: 3], access_addr[2:0]};
    if ((access_addr[9:6] == REG_PLANE_BASE[11:8]) && (access_addr[2:0] != 3'd7)) begin
      entry_hit = 1'b1;
    end else if (access_addr == REG_NACK_RESENDS[11:2]) begin
      entry_hit = 1'b1;
      entry_index = 6'd7;
    end else if (access_addr == REG_NACK_MISMATCH[11:2]) begin
      entry_hit = 1'b1;
      entry_index = 6'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_LOOKUP) begin
      bank_hit <= entry_hit;
      bank_index <= entry_index;
    end
  end

  counter_bank u_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .check_rst_n (check_rst_n),
    .test_enable (test_enable),
    .lookup      ((core_state == CORE_LOOKUP) && entry_hit),
    .access      (access_now && bank_hit),
    .access_index((core_state == CORE_LOOKUP) ? entry_index : bank_index),
    .write       (access_now && bank_hit && access_write),
    .wdata       (access_wdata),
    .step        (bank_step),
    .read_value  (bank_value)
  );

  // Select the read value
  always_comb begin
    read_value = '0;
    if (bank_hit) begin
      read_value = bank_value;
    end else begin
      case (access_addr)
        REG_CTRL[11:2]: read_value = {24'd0, plane_enable};
        REG_STATUS[11:2]: read_value = {8'd0, link_confirmed, link_aligned, 7'd0, !init_busy};
        REG_REPLAY_TIMEOUT[11:2]: read_value = {16'd0, replay_timeout};
        REG_CREDIT_LIMIT[11:2]: read_value = {16'd0, credit_limit};
        REG_TIMEOUT_RESENDS[11:2]: read_value = count_timeout_resends;
        REG_ACK_STALE[11:2]: read_value = count_ack_stale;
        default: read_value = '0;
      endcase
    end
  end

endmodule
