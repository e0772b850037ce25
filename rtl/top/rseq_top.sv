// Roraima-SEQ top level

module rseq_top
  import rseq_pkg::*;
(
  input  logic                   core_clk,
  // The reset pin also disables the units' checks, which sample it on the clock
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  input  logic                   in0_valid,
  output logic                   in0_ready,
  input  logic                   in0_first,
  input  logic [WORD_W-1:0]      in0_data,
  input  logic [DEST_W-1:0]      in0_dest,
  input  logic [LEN_W-1:0]       in0_len,
  input  logic                   in1_valid,
  output logic                   in1_ready,
  input  logic                   in1_first,
  input  logic [WORD_W-1:0]      in1_data,
  input  logic [DEST_W-1:0]      in1_dest,
  input  logic [LEN_W-1:0]       in1_len,

  output logic                   p0_tx_valid,
  input  logic                   p0_tx_ready,
  output logic                   p0_tx_first,
  output logic                   p0_tx_last,
  output logic [BEAT_W-1:0]      p0_tx_data,
  input  logic                   p0_rx0_clk,
  input  logic                   p0_rx0_rst_n,
  input  logic                   p0_rx0_valid,
  input  logic [LANE_W-1:0]      p0_rx0_data,
  input  logic                   p0_rx1_clk,
  input  logic                   p0_rx1_rst_n,
  input  logic                   p0_rx1_valid,
  input  logic [LANE_W-1:0]      p0_rx1_data,

  output logic                   p1_tx_valid,
  input  logic                   p1_tx_ready,
  output logic                   p1_tx_first,
  output logic                   p1_tx_last,
  output logic [BEAT_W-1:0]      p1_tx_data,
  input  logic                   p1_rx0_clk,
  input  logic                   p1_rx0_rst_n,
  input  logic                   p1_rx0_valid,
  input  logic [LANE_W-1:0]      p1_rx0_data,
  input  logic                   p1_rx1_clk,
  input  logic                   p1_rx1_rst_n,
  input  logic                   p1_rx1_valid,
  input  logic [LANE_W-1:0]      p1_rx1_data,

  output logic                   p2_tx_valid,
  input  logic                   p2_tx_ready,
  output logic                   p2_tx_first,
  output logic                   p2_tx_last,
  output logic [BEAT_W-1:0]      p2_tx_data,
  input  logic                   p2_rx0_clk,
  input  logic                   p2_rx0_rst_n,
  input  logic                   p2_rx0_valid,
  input  logic [LANE_W-1:0]      p2_rx0_data,
  input  logic                   p2_rx1_clk,
  input  logic                   p2_rx1_rst_n,
  input  logic                   p2_rx1_valid,
  input  logic [LANE_W-1:0]      p2_rx1_data,

  output logic                   p3_tx_valid,
  input  logic                   p3_tx_ready,
  output logic                   p3_tx_first,
  output logic                   p3_tx_last,
  output logic [BEAT_W-1:0]      p3_tx_data,
  input  logic                   p3_rx0_clk,
  input  logic                   p3_rx0_rst_n,
  input  logic                   p3_rx0_valid,
  input  logic [LANE_W-1:0]      p3_rx0_data,
  input  logic                   p3_rx1_clk,
  input  logic                   p3_rx1_rst_n,
  input  logic                   p3_rx1_valid,
  input  logic [LANE_W-1:0]      p3_rx1_data,

  output logic                   p4_tx_valid,
  input  logic                   p4_tx_ready,
  output logic                   p4_tx_first,
  output logic                   p4_tx_last,
  output logic [BEAT_W-1:0]      p4_tx_data,
  input  logic                   p4_rx0_clk,
  input  logic                   p4_rx0_rst_n,
  input  logic                   p4_rx0_valid,
  input  logic [LANE_W-1:0]      p4_rx0_data,
  input  logic                   p4_rx1_clk,
  input  logic                   p4_rx1_rst_n,
  input  logic                   p4_rx1_valid,
  input  logic [LANE_W-1:0]      p4_rx1_data,

  output logic                   p5_tx_valid,
  input  logic                   p5_tx_ready,
  output logic                   p5_tx_first,
  output logic                   p5_tx_last,
  output logic [BEAT_W-1:0]      p5_tx_data,
  input  logic                   p5_rx0_clk,
  input  logic                   p5_rx0_rst_n,
  input  logic                   p5_rx0_valid,
  input  logic [LANE_W-1:0]      p5_rx0_data,
  input  logic                   p5_rx1_clk,
  input  logic                   p5_rx1_rst_n,
  input  logic                   p5_rx1_valid,
  input  logic [LANE_W-1:0]      p5_rx1_data,

  output logic                   p6_tx_valid,
  input  logic                   p6_tx_ready,
  output logic                   p6_tx_first,
  output logic                   p6_tx_last,
  output logic [BEAT_W-1:0]      p6_tx_data,
  input  logic                   p6_rx0_clk,
  input  logic                   p6_rx0_rst_n,
  input  logic                   p6_rx0_valid,
  input  logic [LANE_W-1:0]      p6_rx0_data,
  input  logic                   p6_rx1_clk,
  input  logic                   p6_rx1_rst_n,
  input  logic                   p6_rx1_valid,
  input  logic [LANE_W-1:0]      p6_rx1_data,

  output logic                   p7_tx_valid,
  input  logic                   p7_tx_ready,
  output logic                   p7_tx_first,
  output logic                   p7_tx_last,
  output logic [BEAT_W-1:0]      p7_tx_data,
  input  logic                   p7_rx0_clk,
  input  logic                   p7_rx0_rst_n,
  input  logic                   p7_rx0_valid,
  input  logic [LANE_W-1:0]      p7_rx0_data,
  input  logic                   p7_rx1_clk,
  input  logic                   p7_rx1_rst_n,
  input  logic                   p7_rx1_valid,
  input  logic [LANE_W-1:0]      p7_rx1_data,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  // The flow stitches the top chains after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]      scan_out
);

  // Clocks and resets
  logic                          core_clock;
  logic                          cfg_clock;
  logic                          core_reset_n;
  logic [PLANES-1:0]             tx_reset_n;
  logic                          ingress_port_reset_n;
  logic                          reset_root_n;
  logic [PLANES-1:0]             port_reset_n;
  logic [PIPES-1:0]              ingress_reset_n;
  logic [PIPES-1:0]              stamper_reset_n;
  logic                          seq_reset_n;
  logic                          alloc_reset_n;
  logic                          replay_reset_n;
  logic                          desc_reset_n;
  logic                          spray_reset_n;
  logic                          nack_reset_n;
  logic                          bus_reset_n;
  logic                          reg_reset_n;

  // Plane ports
  logic [PLANES-1:0]             tx_valid;
  logic [PLANES-1:0]             tx_ready;
  logic [PLANES-1:0]             tx_first;
  logic [PLANES-1:0]             tx_last;
  logic [PLANES-1:0][BEAT_W-1:0] tx_data;
  logic [PLANES-1:0]             rx0_clk;
  logic [PLANES-1:0]             rx0_rst_n;
  logic [PLANES-1:0]             rx0_valid;
  logic [PLANES-1:0][LANE_W-1:0] rx0_data;
  logic [PLANES-1:0]             rx1_clk;
  logic [PLANES-1:0]             rx1_rst_n;
  logic [PLANES-1:0]             rx1_valid;
  logic [PLANES-1:0][LANE_W-1:0] rx1_data;

  // Ingress pipes
  logic [PIPES-1:0]              in_valid;
  logic [PIPES-1:0]              in_ready;
  logic [PIPES-1:0]              in_first;
  logic [PIPES-1:0][WORD_W-1:0]  in_data;
  logic [PIPES-1:0][DEST_W-1:0]  in_dest;
  logic [PIPES-1:0][LEN_W-1:0]   in_len;
  logic [PIPES-1:0][1:0]         entry_valid;
  logic [PIPES-1:0][1:0]         entry_start;
  logic [PIPES-1:0][1:0]         entry_last;
  logic [PIPES-1:0][1:0][1:0]    entry_word;
  logic [PIPES-1:0][1:0][DEST_W-1:0] entry_dest;
  logic [PIPES-1:0][1:0][LEN_W-1:0]  entry_len;
  logic [PIPES-1:0]              entry_head;
  logic [PIPES-1:0][WORD_W-1:0]  head_data;
  logic [PIPES-1:0]              entry_write;
  logic [PIPES-1:0]              entry_write_index;
  logic [PIPES-1:0]              pop;

  // Stampers
  logic [PIPES-1:0]              seq_request;
  logic [PIPES-1:0][DEST_W-1:0]  seq_dest;
  logic [PIPES-1:0][3:0]         seq_age;
  logic [PIPES-1:0]              seq_rest;
  logic [PIPES-1:0][DEST_W-1:0]  seq_rest_dest;
  logic [PIPES-1:0][3:0]         seq_rest_age;
  logic [PIPES-1:0]              seq_grant;
  logic [PIPES-1:0]              seq_result_valid;
  logic [PIPES-1:0][SEQ_W-1:0]   seq_result;
  logic [PIPES-1:0]              alloc_valid;
  logic [PIPES-1:0][SLOT_W-1:0]  alloc_slot;
  logic [PIPES-1:0][GEN_W-1:0]   alloc_gen;
  logic [PIPES-1:0]              alloc_take;
  logic [PIPES-1:0]              start_request;
  logic [PIPES-1:0]              start_waiting;
  logic [PIPES-1:0][1:0]         start_words;
  logic [PIPES-1:0]              start_grant;
  logic [PIPES-1:0][2:0]         start_plane;
  logic [PIPES-1:0]              cell_done;
  logic [PIPES-1:0][2:0]         cell_done_plane;
  logic [PIPES-1:0]              port_free;
  logic [PIPES-1:0]              desc_valid;
  logic [PIPES-1:0][SLOT_W-1:0]  desc_slot;
  logic [PIPES-1:0][SEQ_W-1:0]   desc_seq;
  logic [PIPES-1:0][DEST_W-1:0]  desc_dest;
  logic [PIPES-1:0][LEN_W-1:0]   desc_len;
  logic [PIPES-1:0][2:0]         desc_plane;
  logic [PIPES-1:0]              replay_write_valid;
  logic [PIPES-1:0][1:0]         replay_write_word;
  logic [PIPES-1:0][SLOT_W-1:0]  replay_write_slot;
  logic [PIPES-1:0]              new_valid;
  logic [PIPES-1:0]              new_first;
  logic [PIPES-1:0]              new_last;
  logic [PIPES-1:0][SEQ_W-1:0]   new_seq;
  logic [PIPES-1:0][DEST_W-1:0]  new_dest;
  logic [PIPES-1:0][LEN_W-1:0]   new_len;
  logic [PIPES-1:0][HANDLE_W-1:0] new_handle;
  logic [PIPES-1:0][GEN_W-1:0]   new_gen;
  logic [PIPES-1:0][2:0]         new_plane;
  logic [PIPES-1:0]              new_patch_valid;
  logic [PIPES-1:0][SEQ_W-1:0]   new_patch_seq;

  // Slots, descriptors and timeout sweep
  logic                          init_busy;
  logic [7:0]                    init_row;
  logic [21:0]                   deadline_base;
  logic [PIPES-1:0]              sweep_request;
  logic [PIPES-1:0]              sweep_urgent;
  logic [SLOT_W-1:0]             sweep_slot;
  logic [PIPES-1:0]              sweep_block;
  logic [PIPES-1:0]              sweep_grant;
  logic [PIPES-1:0][SEQ_W-1:0]   read_seq;
  logic [PIPES-1:0][DEST_W-1:0]  read_dest;
  logic [PIPES-1:0][LEN_W-1:0]   read_len;
  logic [PIPES-1:0][2:0]         read_plane;
  logic [PIPES-1:0][11:0]        read_deadline;
  logic [PIPES-1:0]              complete_valid;
  logic [PIPES-1:0][SLOT_W-1:0]  complete_slot;
  logic [PIPES-1:0]              resend_room;
  logic [PIPES-1:0]              ack_waiting;
  logic [PIPES-1:0]              retry_valid;
  logic [PIPES-1:0][SLOT_W-1:0]  retry_slot;

  // NACK arbiter and resends
  logic                          arb_valid;
  logic                          arb_pipe;
  logic [SLOT_W-1:0]             arb_slot;
  logic                          resend_write_valid;
  logic                          resend_write_pipe;
  logic                          compare_pipe;
  logic [SLOT_W-1:0]             compare_slot;
  logic [1:0]                    compare_state;
  logic [GEN_W-1:0]              compare_gen;
  logic                          compare_release;
  logic                          compare_mark;
  logic                          start_valid;
  logic                          start_retry;
  logic                          start_pipe;
  logic [SLOT_W-1:0]             start_slot;
  logic                          pend_valid;
  logic                          pend_pipe;
  logic [SLOT_W-1:0]             pend_slot;
  logic [3:0][PLANES-1:0]        resend_health;
  logic                          resend_take_valid;
  logic [2:0]                    resend_take_plane;
  logic [1:0]                    resend_take_words;
  logic [PIPES-1:0]              resend_done;
  logic [PIPES-1:0][2:0]         resend_done_plane;
  logic [PIPES-1:0]              replay_read_valid;
  logic [PIPES-1:0][1:0]         replay_read_word;
  logic [PIPES-1:0][SLOT_W-1:0]  replay_read_slot;
  logic [PIPES-1:0][WORD_W-1:0]  replay_read_data;
  logic [PIPES-1:0]              resend_valid;
  logic [PIPES-1:0]              resend_first;
  logic [PIPES-1:0]              resend_last;
  logic [PIPES-1:0][SEQ_W-1:0]   resend_seq;
  logic [PIPES-1:0][DEST_W-1:0]  resend_dest;
  logic [PIPES-1:0][LEN_W-1:0]   resend_len;
  logic [PIPES-1:0][HANDLE_W-1:0] resend_handle;
  logic [PIPES-1:0][GEN_W-1:0]   resend_gen;
  logic [PIPES-1:0][2:0]         resend_plane;
  logic [PIPES-1:0]              hold;
  logic [PIPES-1:0]              hold_next;
  logic [PIPES-1:0]              resend_reading;
  logic [PIPES-1:0][SLOT_W-1:0]  resend_slot;
  logic                          nack_resend;
  logic                          nack_mismatch;
  logic                          lone_resend;
  logic [HANDLE_W-1:0]           lone_handle;

  // Partition side of the bus
  logic [PLANES-1:0]             pipe_valid;
  logic [PLANES-1:0]             pipe_first;
  logic [PLANES-1:0]             pipe_last;
  logic [PLANES-1:0][WORD_W-1:0] pipe_data;
  logic [PLANES-1:0][SEQ_W-1:0]  pipe_seq;
  logic [PLANES-1:0][DEST_W-1:0] pipe_dest;
  logic [PLANES-1:0][LEN_W-1:0]  pipe_len;
  logic [PLANES-1:0][HANDLE_W-1:0] pipe_handle;
  logic [PLANES-1:0][GEN_W-1:0]  pipe_gen;
  logic [PLANES-1:0]             pipe_resend;
  logic [PLANES-1:0]             port_ack_valid;
  logic [PLANES-1:0][HANDLE_W-1:0] port_ack_handle;
  logic [PLANES-1:0][GEN_W-1:0]  port_ack_gen;
  logic [PLANES-1:0]             port_nack_valid;
  logic [PLANES-1:0][HANDLE_W-1:0] port_nack_handle;
  logic [PLANES-1:0][GEN_W-1:0]  port_nack_gen;
  logic [PLANES-1:0]             port_credit_valid;
  logic [PLANES-1:0][CREDIT_W-1:0] port_credit_count;
  logic [PLANES-1:0]             port_space_return;
  logic [PLANES-1:0]             port_link_aligned;
  logic [PLANES-1:0]             port_link_confirmed;
  logic [PLANES-1:0][1:0]        port_eb_overflow;
  logic [PLANES-1:0][1:0]        port_eb_underflow;
  logic [PLANES-1:0]             port_nack_drop;
  logic [PLANES-1:0]             port_flit_error;
  logic [PLANES-1:0]             port_session_drop;
  logic [PLANES-1:0]             port_realign;
  logic [PLANES-1:0]             port_nack_ready;
  logic [PLANES-1:0]             port_link_enable;
  logic [SESSION_W-1:0]          port_link_session;

  // Repeated returns
  logic [PLANES-1:0]             ack_valid;
  logic [PLANES-1:0][HANDLE_W-1:0] ack_handle;
  logic [PLANES-1:0][GEN_W-1:0]  ack_gen;
  logic [PLANES-1:0]             nack_valid;
  logic [PLANES-1:0][HANDLE_W-1:0] nack_handle;
  logic [PLANES-1:0][GEN_W-1:0]  nack_gen;
  logic [PLANES-1:0]             nack_ready;
  logic [PLANES-1:0]             credit_valid;
  logic [PLANES-1:0][CREDIT_W-1:0] credit_count;
  logic [PLANES-1:0]             space_return;
  logic [PLANES-1:0]             link_aligned;
  logic [PLANES-1:0]             link_confirmed;
  logic [PLANES-1:0][1:0]        eb_overflow;
  logic [PLANES-1:0][1:0]        eb_underflow;
  logic [PLANES-1:0]             nack_drop;
  logic [PLANES-1:0]             flit_error;
  logic [PLANES-1:0]             session_drop;
  logic [PLANES-1:0]             realign;

  // Registers
  logic [PLANES-1:0]             plane_enable;
  logic [15:0]                   replay_timeout;
  logic [15:0]                   credit_limit;
  logic [SESSION_W-1:0]          link_session;
  logic [1:0]                    timeout_resends;
  logic [3:0]                    ack_stale;

  // Map the plane ports
  // Every tx_valid is cleared by a core reset synchronizer beside its port,
  // which asserts at once, because a partition enters its own reset two edges
  // later. tx_ready stays ungated, so a partition may retire a beat at those
  // two edges that the MAC never saw, and its reset then discards the whole
  // transmit path.
  assign p0_tx_valid = tx_valid[0] && tx_reset_n[0];
  assign p0_tx_first = tx_first[0];
  assign p0_tx_last = tx_last[0];
  assign p0_tx_data = tx_data[0];
  assign tx_ready[0] = p0_tx_ready;
  assign rx0_clk[0] = p0_rx0_clk;
  assign rx0_rst_n[0] = p0_rx0_rst_n;
  assign rx0_valid[0] = p0_rx0_valid;
  assign rx0_data[0] = p0_rx0_data;
  assign rx1_clk[0] = p0_rx1_clk;
  assign rx1_rst_n[0] = p0_rx1_rst_n;
  assign rx1_valid[0] = p0_rx1_valid;
  assign rx1_data[0] = p0_rx1_data;

  assign p1_tx_valid = tx_valid[1] && tx_reset_n[1];
  assign p1_tx_first = tx_first[1];
  assign p1_tx_last = tx_last[1];
  assign p1_tx_data = tx_data[1];
  assign tx_ready[1] = p1_tx_ready;
  assign rx0_clk[1] = p1_rx0_clk;
  assign rx0_rst_n[1] = p1_rx0_rst_n;
  assign rx0_valid[1] = p1_rx0_valid;
  assign rx0_data[1] = p1_rx0_data;
  assign rx1_clk[1] = p1_rx1_clk;
  assign rx1_rst_n[1] = p1_rx1_rst_n;
  assign rx1_valid[1] = p1_rx1_valid;
  assign rx1_data[1] = p1_rx1_data;

  assign p2_tx_valid = tx_valid[2] && tx_reset_n[2];
  assign p2_tx_first = tx_first[2];
  assign p2_tx_last = tx_last[2];
  assign p2_tx_data = tx_data[2];
  assign tx_ready[2] = p2_tx_ready;
  assign rx0_clk[2] = p2_rx0_clk;
  assign rx0_rst_n[2] = p2_rx0_rst_n;
  assign rx0_valid[2] = p2_rx0_valid;
  assign rx0_data[2] = p2_rx0_data;
  assign rx1_clk[2] = p2_rx1_clk;
  assign rx1_rst_n[2] = p2_rx1_rst_n;
  assign rx1_valid[2] = p2_rx1_valid;
  assign rx1_data[2] = p2_rx1_data;

  assign p3_tx_valid = tx_valid[3] && tx_reset_n[3];
  assign p3_tx_first = tx_first[3];
  assign p3_tx_last = tx_last[3];
  assign p3_tx_data = tx_data[3];
  assign tx_ready[3] = p3_tx_ready;
  assign rx0_clk[3] = p3_rx0_clk;
  assign rx0_rst_n[3] = p3_rx0_rst_n;
  assign rx0_valid[3] = p3_rx0_valid;
  assign rx0_data[3] = p3_rx0_data;
  assign rx1_clk[3] = p3_rx1_clk;
  assign rx1_rst_n[3] = p3_rx1_rst_n;
  assign rx1_valid[3] = p3_rx1_valid;
  assign rx1_data[3] = p3_rx1_data;

  assign p4_tx_valid = tx_valid[4] && tx_reset_n[4];
  assign p4_tx_first = tx_first[4];
  assign p4_tx_last = tx_last[4];
  assign p4_tx_data = tx_data[4];
  assign tx_ready[4] = p4_tx_ready;
  assign rx0_clk[4] = p4_rx0_clk;
  assign rx0_rst_n[4] = p4_rx0_rst_n;
  assign rx0_valid[4] = p4_rx0_valid;
  assign rx0_data[4] = p4_rx0_data;
  assign rx1_clk[4] = p4_rx1_clk;
  assign rx1_rst_n[4] = p4_rx1_rst_n;
  assign rx1_valid[4] = p4_rx1_valid;
  assign rx1_data[4] = p4_rx1_data;

  assign p5_tx_valid = tx_valid[5] && tx_reset_n[5];
  assign p5_tx_first = tx_first[5];
  assign p5_tx_last = tx_last[5];
  assign p5_tx_data = tx_data[5];
  assign tx_ready[5] = p5_tx_ready;
  assign rx0_clk[5] = p5_rx0_clk;
  assign rx0_rst_n[5] = p5_rx0_rst_n;
  assign rx0_valid[5] = p5_rx0_valid;
  assign rx0_data[5] = p5_rx0_data;
  assign rx1_clk[5] = p5_rx1_clk;
  assign rx1_rst_n[5] = p5_rx1_rst_n;
  assign rx1_valid[5] = p5_rx1_valid;
  assign rx1_data[5] = p5_rx1_data;

  assign p6_tx_valid = tx_valid[6] && tx_reset_n[6];
  assign p6_tx_first = tx_first[6];
  assign p6_tx_last = tx_last[6];
  assign p6_tx_data = tx_data[6];
  assign tx_ready[6] = p6_tx_ready;
  assign rx0_clk[6] = p6_rx0_clk;
  assign rx0_rst_n[6] = p6_rx0_rst_n;
  assign rx0_valid[6] = p6_rx0_valid;
  assign rx0_data[6] = p6_rx0_data;
  assign rx1_clk[6] = p6_rx1_clk;
  assign rx1_rst_n[6] = p6_rx1_rst_n;
  assign rx1_valid[6] = p6_rx1_valid;
  assign rx1_data[6] = p6_rx1_data;

  assign p7_tx_valid = tx_valid[7] && tx_reset_n[7];
  assign p7_tx_first = tx_first[7];
  assign p7_tx_last = tx_last[7];
  assign p7_tx_data = tx_data[7];
  assign tx_ready[7] = p7_tx_ready;
  assign rx0_clk[7] = p7_rx0_clk;
  assign rx0_rst_n[7] = p7_rx0_rst_n;
  assign rx0_valid[7] = p7_rx0_valid;
  assign rx0_data[7] = p7_rx0_data;
  assign rx1_clk[7] = p7_rx1_clk;
  assign rx1_rst_n[7] = p7_rx1_rst_n;
  assign rx1_valid[7] = p7_rx1_valid;
  assign rx1_data[7] = p7_rx1_data;
  // Map the ingress ports
  assign in_valid = {in1_valid, in0_valid};
  assign in_first = {in1_first, in0_first};
  assign in_data = {in1_data, in0_data};
  assign in_dest = {in1_dest, in0_dest};
  assign in_len = {in1_len, in0_len};
  assign in0_ready = in_ready[0];
  assign in1_ready = in_ready[1];

  // Select the shift clock in scan mode
  // The partitions take their lane muxes' shift clock from core_clock too,
  // which carries scan_clk in shift, so that every register of a partition
  // shifts on the one tree that also clocks its core side and the top.
  clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk0   (cfg_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(cfg_clock)
  );

  // Synchronize the core reset
  reset_sync u_core_reset (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  // Synchronize it again beside the transmit and ingress ports
  // Their ready and valid gates need the assertion at once, and the one
  // synchronizer above stands up to 420 um from them.
  for (genvar p = 0; p < PLANES; p++) begin : g_tx_reset
    reset_sync u_sync (
      .clk      (core_clock),
      .rst_n_in (core_rst_n),
      .scan_mode(scan_mode),
      .rst_n_out(tx_reset_n[p])
    );
  end

  reset_sync u_ingress_port_reset (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ingress_port_reset_n)
  );


  // Send the core reset two registers deep to every unit and partition
  // The units' checks are also disabled on the reset pin, which is driven
  // from time 0, because this tree keeps its start state for two edges.
  always_ff @(posedge core_clock) begin
    reset_root_n <= core_reset_n;
    port_reset_n <= {PLANES{reset_root_n}};
    ingress_reset_n <= {PIPES{reset_root_n}};
    stamper_reset_n <= {PIPES{reset_root_n}};
    seq_reset_n <= reset_root_n;
    alloc_reset_n <= reset_root_n;
    replay_reset_n <= reset_root_n;
    desc_reset_n <= reset_root_n;
    spray_reset_n <= reset_root_n;
    nack_reset_n <= reset_root_n;
    bus_reset_n <= reset_root_n;
    reg_reset_n <= reset_root_n;
  end

  // Ingress stages and stampers
  ingress_stage u_ingress0 (
    .clk         (core_clock),
    .rst_n       (ingress_reset_n[0]),
    .core_reset_n(ingress_port_reset_n),
    .check_rst_n (core_rst_n),
    .init_done   (!init_busy),
    .hold_next   (hold_next[0]),
    .in_valid    (in_valid[0]),
    .in_ready    (in_ready[0]),
    .in_first    (in_first[0]),
    .in_data     (in_data[0]),
    .in_dest     (in_dest[0]),
    .in_len      (in_len[0]),
    .entry_valid (entry_valid[0]),
    .entry_start (entry_start[0]),
    .entry_last  (entry_last[0]),
    .entry_word  (entry_word[0]),
    .entry_dest  (entry_dest[0]),
    .entry_len   (entry_len[0]),
    .head        (entry_head[0]),
    .head_data   (head_data[0]),
    .write_valid (entry_write[0]),
    .write_entry (entry_write_index[0]),
    .pop         (pop[0])
  );

  stamper #(.PIPE(0)) u_stamper0 (
    .clk             (core_clock),
    .rst_n           (stamper_reset_n[0]),
    .check_rst_n     (core_rst_n),
    .init_done       (!init_busy),
    .hold            (hold[0]),
    .entry_valid     (entry_valid[0]),
    .entry_start     (entry_start[0]),
    .entry_last      (entry_last[0]),
    .entry_word      (entry_word[0]),
    .entry_dest      (entry_dest[0]),
    .entry_len       (entry_len[0]),
    .head            (entry_head[0]),
    .write_valid     (entry_write[0]),
    .write_entry     (entry_write_index[0]),
    .pop             (pop[0]),
    .seq_request     (seq_request[0]),
    .seq_dest        (seq_dest[0]),
    .seq_age         (seq_age[0]),
    .seq_rest        (seq_rest[0]),
    .seq_rest_dest   (seq_rest_dest[0]),
    .seq_rest_age    (seq_rest_age[0]),
    .seq_grant       (seq_grant[0]),
    .seq_result_valid(seq_result_valid[0]),
    .seq_result      (seq_result[0]),
    .alloc_valid     (alloc_valid[0]),
    .alloc_slot      (alloc_slot[0]),
    .alloc_gen       (alloc_gen[0]),
    .alloc_take      (alloc_take[0]),
    .start_request   (start_request[0]),
    .start_waiting   (start_waiting[0]),
    .start_words     (start_words[0]),
    .start_grant     (start_grant[0]),
    .start_plane     (start_plane[0]),
    .cell_done       (cell_done[0]),
    .cell_done_plane (cell_done_plane[0]),
    .port_free       (port_free[0]),
    .desc_valid      (desc_valid[0]),
    .desc_slot       (desc_slot[0]),
    .desc_seq        (desc_seq[0]),
    .desc_dest       (desc_dest[0]),
    .desc_len        (desc_len[0]),
    .desc_plane      (desc_plane[0]),
    .replay_valid    (replay_write_valid[0]),
    .replay_word     (replay_write_word[0]),
    .replay_slot     (replay_write_slot[0]),
    .bus_valid       (new_valid[0]),
    .bus_first       (new_first[0]),
    .bus_last        (new_last[0]),
    .bus_seq         (new_seq[0]),
    .bus_dest        (new_dest[0]),
    .bus_len         (new_len[0]),
    .bus_handle      (new_handle[0]),
    .bus_gen         (new_gen[0]),
    .bus_plane       (new_plane[0]),
    .patch_valid     (new_patch_valid[0]),
    .patch_seq       (new_patch_seq[0])
  );
  ingress_stage u_ingress1 (
    .clk         (core_clock),
    .rst_n       (ingress_reset_n[1]),
    .core_reset_n(ingress_port_reset_n),
    .check_rst_n (core_rst_n),
    .init_done   (!init_busy),
    .hold_next   (hold_next[1]),
    .in_valid    (in_valid[1]),
    .in_ready    (in_ready[1]),
    .in_first    (in_first[1]),
    .in_data     (in_data[1]),
    .in_dest     (in_dest[1]),
    .in_len      (in_len[1]),
    .entry_valid (entry_valid[1]),
    .entry_start (entry_start[1]),
    .entry_last  (entry_last[1]),
    .entry_word  (entry_word[1]),
    .entry_dest  (entry_dest[1]),
    .entry_len   (entry_len[1]),
    .head        (entry_head[1]),
    .head_data   (head_data[1]),
    .write_valid (entry_write[1]),
    .write_entry (entry_write_index[1]),
    .pop         (pop[1])
  );

  stamper #(.PIPE(1)) u_stamper1 (
    .clk             (core_clock),
    .rst_n           (stamper_reset_n[1]),
    .check_rst_n     (core_rst_n),
    .init_done       (!init_busy),
    .hold            (hold[1]),
    .entry_valid     (entry_valid[1]),
    .entry_start     (entry_start[1]),
    .entry_last      (entry_last[1]),
    .entry_word      (entry_word[1]),
    .entry_dest      (entry_dest[1]),
    .entry_len       (entry_len[1]),
    .head            (entry_head[1]),
    .write_valid     (entry_write[1]),
    .write_entry     (entry_write_index[1]),
    .pop             (pop[1]),
    .seq_request     (seq_request[1]),
    .seq_dest        (seq_dest[1]),
    .seq_age         (seq_age[1]),
    .seq_rest        (seq_rest[1]),
    .seq_rest_dest   (seq_rest_dest[1]),
    .seq_rest_age    (seq_rest_age[1]),
    .seq_grant       (seq_grant[1]),
    .seq_result_valid(seq_result_valid[1]),
    .seq_result      (seq_result[1]),
    .alloc_valid     (alloc_valid[1]),
    .alloc_slot      (alloc_slot[1]),
    .alloc_gen       (alloc_gen[1]),
    .alloc_take      (alloc_take[1]),
    .start_request   (start_request[1]),
    .start_waiting   (start_waiting[1]),
    .start_words     (start_words[1]),
    .start_grant     (start_grant[1]),
    .start_plane     (start_plane[1]),
    .cell_done       (cell_done[1]),
    .cell_done_plane (cell_done_plane[1]),
    .port_free       (port_free[1]),
    .desc_valid      (desc_valid[1]),
    .desc_slot       (desc_slot[1]),
    .desc_seq        (desc_seq[1]),
    .desc_dest       (desc_dest[1]),
    .desc_len        (desc_len[1]),
    .desc_plane      (desc_plane[1]),
    .replay_valid    (replay_write_valid[1]),
    .replay_word     (replay_write_word[1]),
    .replay_slot     (replay_write_slot[1]),
    .bus_valid       (new_valid[1]),
    .bus_first       (new_first[1]),
    .bus_last        (new_last[1]),
    .bus_seq         (new_seq[1]),
    .bus_dest        (new_dest[1]),
    .bus_len         (new_len[1]),
    .bus_handle      (new_handle[1]),
    .bus_gen         (new_gen[1]),
    .bus_plane       (new_plane[1]),
    .patch_valid     (new_patch_valid[1]),
    .patch_seq       (new_patch_seq[1])
  );
  seq_table u_seq_table (
    .clk         (core_clock),
    .rst_n       (seq_reset_n),
    .check_rst_n (core_rst_n),
    .init_busy   (init_busy),
    .init_row    (init_row),
    .request     (seq_request),
    .request_dest(seq_dest),
    .request_age (seq_age),
    .rest        (seq_rest),
    .rest_dest   (seq_rest_dest),
    .rest_age    (seq_rest_age),
    .grant       (seq_grant),
    .result_valid(seq_result_valid),
    .result_seq  (seq_result)
  );

  cell_alloc u_cell_alloc (
    .clk            (core_clock),
    .rst_n          (alloc_reset_n),
    .check_rst_n    (core_rst_n),
    .test_enable    (scan_en),
    .init_busy      (init_busy),
    .init_row       (init_row),
    .replay_timeout (replay_timeout),
    .deadline_base  (deadline_base),
    .sweep_request  (sweep_request),
    .sweep_urgent   (sweep_urgent),
    .sweep_slot     (sweep_slot),
    .sweep_block    (sweep_block),
    .sweep_grant    (sweep_grant),
    .sweep_deadline (read_deadline),
    .ack_valid      (ack_valid),
    .ack_handle     (ack_handle),
    .ack_gen        (ack_gen),
    .alloc_take     (alloc_take),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_gen      (alloc_gen),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .lookup_valid   (arb_valid),
    .lookup_pipe    (arb_pipe),
    .lookup_slot    (arb_slot),
    .compare_pipe   (compare_pipe),
    .compare_slot   (compare_slot),
    .compare_state  (compare_state),
    .compare_gen    (compare_gen),
    .compare_release(compare_release),
    .compare_mark   (compare_mark),
    .start_valid    (start_valid),
    .start_retry    (start_retry),
    .start_pipe     (start_pipe),
    .start_slot     (start_slot),
    .pend_valid     (pend_valid),
    .pend_pipe      (pend_pipe),
    .pend_slot      (pend_slot),
    .resend_reading (resend_reading),
    .resend_slot    (resend_slot),
    .ack_waiting    (ack_waiting),
    .retry_valid    (retry_valid),
    .retry_slot     (retry_slot),
    .timeout_resends(timeout_resends),
    .ack_stale      (ack_stale)
  );

  replay_store u_replay_store (
    .clk        (core_clock),
    .rst_n      (replay_reset_n),
    .check_rst_n(core_rst_n),
    .write_valid(replay_write_valid),
    .write_word (replay_write_word),
    .write_slot (replay_write_slot),
    .write_data (head_data),
    .read_valid (replay_read_valid),
    .read_word  (replay_read_word),
    .read_slot  (replay_read_slot),
    .read_data  (replay_read_data)
  );

  desc_store u_desc_store (
    .clk           (core_clock),
    .rst_n         (desc_reset_n),
    .check_rst_n   (core_rst_n),
    .init_busy     (init_busy),
    .init_row      (init_row),
    .deadline_base (deadline_base),
    .arb_valid     (arb_valid),
    .arb_pipe      (arb_pipe),
    .arb_slot      (arb_slot),
    .sweep_request (sweep_request),
    .sweep_urgent  (sweep_urgent),
    .sweep_slot    (sweep_slot),
    .sweep_grant   (sweep_grant),
    .port_free     (port_free),
    .new_valid     (desc_valid),
    .new_slot      (desc_slot),
    .new_seq       (desc_seq),
    .new_dest      (desc_dest),
    .new_len       (desc_len),
    .new_plane     (desc_plane),
    .resend_room   (resend_room),
    .resend_valid  (resend_write_valid),
    .resend_pipe   (resend_write_pipe),
    .resend_slot   (resend_slot),
    .resend_seq    (resend_seq),
    .resend_dest   (resend_dest),
    .resend_len    (resend_len),
    .resend_plane  (resend_plane),
    .complete_valid(complete_valid),
    .complete_slot (complete_slot),
    .read_seq      (read_seq),
    .read_dest     (read_dest),
    .read_len      (read_len),
    .read_plane    (read_plane),
    .read_deadline (read_deadline)
  );

  spray u_spray (
    .clk              (core_clock),
    .rst_n            (spray_reset_n),
    .check_rst_n      (core_rst_n),
    .plane_enable     (plane_enable),
    .link_aligned     (link_aligned),
    .link_confirmed   (link_confirmed),
    .credit_valid     (credit_valid),
    .credit_count     (credit_count),
    .space_return     (space_return),
    .credit_limit     (credit_limit),
    .start_request    (start_request),
    .start_waiting    (start_waiting),
    .start_words      (start_words),
    .start_grant      (start_grant),
    .start_plane      (start_plane),
    .cell_done        (cell_done),
    .cell_done_plane  (cell_done_plane),
    .resend_health    (resend_health),
    .resend_take_valid(resend_take_valid),
    .resend_take_plane(resend_take_plane),
    .resend_take_words(resend_take_words),
    .resend_done      (resend_done),
    .resend_done_plane(resend_done_plane)
  );

  nack_arb u_nack_arb (
    .clk               (core_clock),
    .rst_n             (nack_reset_n),
    .check_rst_n       (core_rst_n),
    .test_enable       (scan_en),
    .init_busy         (init_busy),
    .nack_valid        (nack_valid),
    .nack_handle       (nack_handle),
    .nack_gen          (nack_gen),
    .nack_ready        (nack_ready),
    .retry_valid       (retry_valid),
    .retry_slot        (retry_slot),
    .sweep_block       (sweep_block),
    .ack_waiting       (ack_waiting),
    .arb_valid         (arb_valid),
    .arb_pipe          (arb_pipe),
    .arb_slot          (arb_slot),
    .desc_seq          (read_seq),
    .desc_dest         (read_dest),
    .desc_len          (read_len),
    .desc_plane        (read_plane),
    .resend_room       (resend_room),
    .resend_write_valid(resend_write_valid),
    .resend_write_pipe (resend_write_pipe),
    .compare_pipe      (compare_pipe),
    .compare_slot      (compare_slot),
    .compare_state     (compare_state),
    .compare_gen       (compare_gen),
    .compare_release   (compare_release),
    .compare_mark      (compare_mark),
    .start_valid       (start_valid),
    .start_retry       (start_retry),
    .start_pipe        (start_pipe),
    .start_slot        (start_slot),
    .pend_valid        (pend_valid),
    .pend_pipe         (pend_pipe),
    .pend_slot         (pend_slot),
    .resend_health     (resend_health),
    .resend_take_valid (resend_take_valid),
    .resend_take_plane (resend_take_plane),
    .resend_take_words (resend_take_words),
    .resend_done       (resend_done),
    .resend_done_plane (resend_done_plane),
    .replay_read_valid (replay_read_valid),
    .replay_read_word  (replay_read_word),
    .replay_read_slot  (replay_read_slot),
    .bus_valid         (resend_valid),
    .bus_first         (resend_first),
    .bus_last          (resend_last),
    .bus_seq           (resend_seq),
    .bus_dest          (resend_dest),
    .bus_len           (resend_len),
    .bus_handle        (resend_handle),
    .bus_gen           (resend_gen),
    .bus_plane         (resend_plane),
    .hold              (hold),
    .hold_next         (hold_next),
    .resend_reading    (resend_reading),
    .resend_slot       (resend_slot),
    .nack_resend       (nack_resend),
    .nack_mismatch     (nack_mismatch),
    .lone_resend       (lone_resend),
    .lone_handle       (lone_handle)
  );

  pipe_bus u_pipe_bus (
    .clk                (core_clock),
    .rst_n              (bus_reset_n),
    .check_rst_n        (core_rst_n),
    .new_valid          (new_valid),
    .new_first          (new_first),
    .new_last           (new_last),
    .new_seq            (new_seq),
    .new_dest           (new_dest),
    .new_len            (new_len),
    .new_handle         (new_handle),
    .new_gen            (new_gen),
    .new_plane          (new_plane),
    .new_data           (head_data),
    .new_patch_valid    (new_patch_valid),
    .new_patch_seq      (new_patch_seq),
    .resend_valid       (resend_valid),
    .resend_first       (resend_first),
    .resend_last        (resend_last),
    .resend_seq         (resend_seq),
    .resend_dest        (resend_dest),
    .resend_len         (resend_len),
    .resend_handle      (resend_handle),
    .resend_gen         (resend_gen),
    .resend_plane       (resend_plane),
    .resend_data        (replay_read_data),
    .pipe_valid         (pipe_valid),
    .pipe_first         (pipe_first),
    .pipe_last          (pipe_last),
    .pipe_data          (pipe_data),
    .pipe_seq           (pipe_seq),
    .pipe_dest          (pipe_dest),
    .pipe_len           (pipe_len),
    .pipe_handle        (pipe_handle),
    .pipe_gen           (pipe_gen),
    .pipe_resend        (pipe_resend),
    .port_ack_valid     (port_ack_valid),
    .port_ack_handle    (port_ack_handle),
    .port_ack_gen       (port_ack_gen),
    .port_nack_valid    (port_nack_valid),
    .port_nack_handle   (port_nack_handle),
    .port_nack_gen      (port_nack_gen),
    .port_credit_valid  (port_credit_valid),
    .port_credit_count  (port_credit_count),
    .port_space_return  (port_space_return),
    .port_link_aligned  (port_link_aligned),
    .port_link_confirmed(port_link_confirmed),
    .port_eb_overflow   (port_eb_overflow),
    .port_eb_underflow  (port_eb_underflow),
    .port_nack_drop     (port_nack_drop),
    .port_flit_error    (port_flit_error),
    .port_session_drop  (port_session_drop),
    .port_realign       (port_realign),
    .ack_valid          (ack_valid),
    .ack_handle         (ack_handle),
    .ack_gen            (ack_gen),
    .nack_valid         (nack_valid),
    .nack_handle        (nack_handle),
    .nack_gen           (nack_gen),
    .credit_valid       (credit_valid),
    .credit_count       (credit_count),
    .space_return       (space_return),
    .link_aligned       (link_aligned),
    .link_confirmed     (link_confirmed),
    .eb_overflow        (eb_overflow),
    .eb_underflow       (eb_underflow),
    .nack_drop          (nack_drop),
    .flit_error         (flit_error),
    .session_drop       (session_drop),
    .realign            (realign),
    .nack_ready         (nack_ready),
    .link_enable        (plane_enable),
    .link_session       (link_session),
    .port_nack_ready    (port_nack_ready),
    .port_link_enable   (port_link_enable),
    .port_link_session  (port_link_session)
  );

  reg_block u_reg_block (
    .cfg_clk        (cfg_clock),
    .cfg_rst_n      (cfg_rst_n),
    .scan_mode      (scan_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (core_clock),
    .rst_n          (reg_reset_n),
    .check_rst_n    (core_rst_n),
    .init_busy      (init_busy),
    .test_enable    (scan_en),
    .plane_enable   (plane_enable),
    .replay_timeout (replay_timeout),
    .credit_limit   (credit_limit),
    .link_session   (link_session),
    .link_aligned   (link_aligned),
    .link_confirmed (link_confirmed),
    .nack_resend    (nack_resend),
    .nack_mismatch  (nack_mismatch),
    .timeout_resends(timeout_resends),
    .ack_stale      (ack_stale),
    .eb_overflow    (eb_overflow),
    .eb_underflow   (eb_underflow),
    .nack_drop      (nack_drop),
    .flit_error     (flit_error),
    .session_drop   (session_drop),
    .realign        (realign),
    .cell_sent      (pipe_valid & pipe_first)
  );

  // Port partitions
  rseq_port u_port0 (
    .core_clk         (core_clock),
    .core_rst_n       (port_reset_n[0]),
    .rx0_clk          (rx0_clk[0]),
    .rx0_rst_n        (rx0_rst_n[0]),
    .rx0_valid        (rx0_valid[0]),
    .rx0_data         (rx0_data[0]),
    .rx1_clk          (rx1_clk[0]),
    .rx1_rst_n        (rx1_rst_n[0]),
    .rx1_valid        (rx1_valid[0]),
    .rx1_data         (rx1_data[0]),
    .tx_valid         (tx_valid[0]),
    .tx_ready         (tx_ready[0]),
    .tx_first         (tx_first[0]),
    .tx_last          (tx_last[0]),
    .tx_data          (tx_data[0]),
    .pipe_valid       (pipe_valid[0]),
    .pipe_first       (pipe_first[0]),
    .pipe_last        (pipe_last[0]),
    .pipe_data        (pipe_data[0]),
    .pipe_seq         (pipe_seq[0]),
    .pipe_dest        (pipe_dest[0]),
    .pipe_len         (pipe_len[0]),
    .pipe_handle      (pipe_handle[0]),
    .pipe_gen         (pipe_gen[0]),
    .pipe_resend      (pipe_resend[0]),
    .ack_valid        (port_ack_valid[0]),
    .ack_handle       (port_ack_handle[0]),
    .ack_gen          (port_ack_gen[0]),
    .nack_valid       (port_nack_valid[0]),
    .nack_handle      (port_nack_handle[0]),
    .nack_gen         (port_nack_gen[0]),
    .nack_ready       (port_nack_ready[0]),
    .credit_valid     (port_credit_valid[0]),
    .credit_count     (port_credit_count[0]),
    .space_return     (port_space_return[0]),
    .link_aligned     (port_link_aligned[0]),
    .link_confirmed   (port_link_confirmed[0]),
    .link_enable      (port_link_enable[0]),
    .link_session     (port_link_session),
    .stat_eb_overflow (port_eb_overflow[0]),
    .stat_eb_underflow(port_eb_underflow[0]),
    .stat_nack_drop   (port_nack_drop[0]),
    .stat_flit_error  (port_flit_error[0]),
    .stat_session_drop(port_session_drop[0]),
    .stat_realign     (port_realign[0]),
    .scan_clk         (core_clock),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[PORT_CHAINS*0 +: PORT_CHAINS]),
    .scan_out         (scan_out[PORT_CHAINS*0 +: PORT_CHAINS])
  );
  rseq_port u_port1 (
    .core_clk         (core_clock),
    .core_rst_n       (port_reset_n[1]),
    .rx0_clk          (rx0_clk[1]),
    .rx0_rst_n        (rx0_rst_n[1]),
    .rx0_valid        (rx0_valid[1]),
    .rx0_data         (rx0_data[1]),
    .rx1_clk          (rx1_clk[1]),
    .rx1_rst_n        (rx1_rst_n[1]),
    .rx1_valid        (rx1_valid[1]),
    .rx1_data         (rx1_data[1]),
    .tx_valid         (tx_valid[1]),
    .tx_ready         (tx_ready[1]),
    .tx_first         (tx_first[1]),
    .tx_last          (tx_last[1]),
    .tx_data          (tx_data[1]),
    .pipe_valid       (pipe_valid[1]),
    .pipe_first       (pipe_first[1]),
    .pipe_last        (pipe_last[1]),
    .pipe_data        (pipe_data[1]),
    .pipe_seq         (pipe_seq[1]),
    .pipe_dest        (pipe_dest[1]),
    .pipe_len         (pipe_len[1]),
    .pipe_handle      (pipe_handle[1]),
    .pipe_gen         (pipe_gen[1]),
    .pipe_resend      (pipe_resend[1]),
    .ack_valid        (port_ack_valid[1]),
    .ack_handle       (port_ack_handle[1]),
    .ack_gen          (port_ack_gen[1]),
    .nack_valid       (port_nack_valid[1]),
    .nack_handle      (port_nack_handle[1]),
    .nack_gen         (port_nack_gen[1]),
    .nack_ready       (port_nack_ready[1]),
    .credit_valid     (port_credit_valid[1]),
    .credit_count     (port_credit_count[1]),
    .space_return     (port_space_return[1]),
    .link_aligned     (port_link_aligned[1]),
    .link_confirmed   (port_link_confirmed[1]),
    .link_enable      (port_link_enable[1]),
    .link_session     (port_link_session),
    .stat_eb_overflow (port_eb_overflow[1]),
    .stat_eb_underflow(port_eb_underflow[1]),
    .stat_nack_drop   (port_nack_drop[1]),
    .stat_flit_error  (port_flit_error[1]),
    .stat_session_drop(port_session_drop[1]),
    .stat_realign     (port_realign[1]),
    .scan_clk         (core_clock),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[PORT_CHAINS*1 +: PORT_CHAINS]),
    .scan_out         (scan_out[PORT_CHAINS*1 +: PORT_CHAINS])
  );
  rseq_port u_port2 (
    .core_clk         (core_clock),
    .core_rst_n       (port_reset_n[2]),
    .rx0_clk          (rx0_clk[2]),
    .rx0_rst_n        (rx0_rst_n[2]),
    .rx0_valid        (rx0_valid[2]),
    .rx0_data         (rx0_data[2]),
    .rx1_clk          (rx1_clk[2]),
    .rx1_rst_n        (rx1_rst_n[2]),
    .rx1_valid        (rx1_valid[2]),
    .rx1_data         (rx1_data[2]),
    .tx_valid         (tx_valid[2]),
    .tx_ready         (tx_ready[2]),
    .tx_first         (tx_first[2]),
    .tx_last          (tx_last[2]),
    .tx_data          (tx_data[2]),
    .pipe_valid       (pipe_valid[2]),
    .pipe_first       (pipe_first[2]),
    .pipe_last        (pipe_last[2]),
    .pipe_data        (pipe_data[2]),
    .pipe_seq         (pipe_seq[2]),
    .pipe_dest        (pipe_dest[2]),
    .pipe_len         (pipe_len[2]),
    .pipe_handle      (pipe_handle[2]),
    .pipe_gen         (pipe_gen[2]),
    .pipe_resend      (pipe_resend[2]),
    .ack_valid        (port_ack_valid[2]),
    .ack_handle       (port_ack_handle[2]),
    .ack_gen          (port_ack_gen[2]),
    .nack_valid       (port_nack_valid[2]),
    .nack_handle      (port_nack_handle[2]),
    .nack_gen         (port_nack_gen[2]),
    .nack_ready       (port_nack_ready[2]),
    .credit_valid     (port_credit_valid[2]),
    .credit_count     (port_credit_count[2]),
    .space_return     (port_space_return[2]),
    .link_aligned     (port_link_aligned[2]),
    .link_confirmed   (port_link_confirmed[2]),
    .link_enable      (port_link_enable[2]),
    .link_session     (port_link_session),
    .stat_eb_overflow (port_eb_overflow[2]),
    .stat_eb_underflow(port_eb_underflow[2]),
    .stat_nack_drop   (port_nack_drop[2]),
    .stat_flit_error  (port_flit_error[2]),
    .stat_session_drop(port_session_drop[2]),
    .stat_realign     (port_realign[2]),
    .scan_clk         (core_clock),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[PORT_CHAINS*2 +: PORT_CHAINS]),
    .scan_out         (scan_out[PORT_CHAINS*2 +: PORT_CHAINS])
  );
  rseq_port u_port3 (
    .core_clk         (core_clock),
    .core_rst_n       (port_reset_n[3]),
    .rx0_clk          (rx0_clk[3]),
    .rx0_rst_n        (rx0_rst_n[3]),
    .rx0_valid        (rx0_valid[3]),
    .rx0_data         (rx0_data[3]),
    .rx1_clk          (rx1_clk[3]),
    .rx1_rst_n        (rx1_rst_n[3]),
    .rx1_valid        (rx1_valid[3]),
    .rx1_data         (rx1_data[3]),
    .tx_valid         (tx_valid[3]),
    .tx_ready         (tx_ready[3]),
    .tx_first         (tx_first[3]),
    .tx_last          (tx_last[3]),
    .tx_data          (tx_data[3]),
    .pipe_valid       (pipe_valid[3]),
    .pipe_first       (pipe_first[3]),
    .pipe_last        (pipe_last[3]),
    .pipe_data        (pipe_data[3]),
    .pipe_seq         (pipe_seq[3]),
    .pipe_dest        (pipe_dest[3]),
    .pipe_len         (pipe_len[3]),
    .pipe_handle      (pipe_handle[3]),
    .pipe_gen         (pipe_gen[3]),
    .pipe_resend      (pipe_resend[3]),
    .ack_valid        (port_ack_valid[3]),
    .ack_handle       (port_ack_handle[3]),
    .ack_gen          (port_ack_gen[3]),
    .nack_valid       (port_nack_valid[3]),
    .nack_handle      (port_nack_handle[3]),
    .nack_gen         (port_nack_gen[3]),
    .nack_ready       (port_nack_ready[3]),
    .credit_valid     (port_credit_valid[3]),
    .credit_count     (port_credit_count[3]),
    .space_return     (port_space_return[3]),
    .link_aligned     (port_link_aligned[3]),
    .link_confirmed   (port_link_confirmed[3]),
    .link_enable      (port_link_enable[3]),
    .link_session     (port_link_session),
    .stat_eb_overflow (port_eb_overflow[3]),
    .stat_eb_underflow(port_eb_underflow[3]),
    .stat_nack_drop   (port_nack_drop[3]),
    .stat_flit_error  (port_flit_error[3]),
    .stat_session_drop(port_session_drop[3]),
    .stat_realign     (port_realign[3]),
    .scan_clk         (core_clock),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[PORT_CHAINS*3 +: PORT_CHAINS]),
    .scan_out         (scan_out[PORT_CHAINS*3 +: PORT_CHAINS])
  );
  rseq_port u_port4 (
    .core_clk         (core_clock),
    .core_rst_n       (port_reset_n[4]),
    .rx0_clk          (rx0_clk[4]),
    .rx0_rst_n        (rx0_rst_n[4]),
    .rx0_valid        (rx0_valid[4]),
    .rx0_data         (rx0_data[4]),
    .rx1_clk          (rx1_clk[4]),
    .rx1_rst_n        (rx1_rst_n[4]),
    .rx1_valid        (rx1_valid[4]),
    .rx1_data         (rx1_data[4]),
    .tx_valid         (tx_valid[4]),
    .tx_ready         (tx_ready[4]),
    .tx_first         (tx_first[4]),
    .tx_last          (tx_last[4]),
    .tx_data          (tx_data[4]),
    .pipe_valid       (pipe_valid[4]),
    .pipe_first       (pipe_first[4]),
    .pipe_last        (pipe_last[4]),
    .pipe_data        (pipe_data[4]),
    .pipe_seq         (pipe_seq[4]),
    .pipe_dest        (pipe_dest[4]),
    .pipe_len         (pipe_len[4]),
    .pipe_handle      (pipe_handle[4]),
    .pipe_gen         (pipe_gen[4]),
    .pipe_resend      (pipe_resend[4]),
    .ack_valid        (port_ack_valid[4]),
    .ack_handle       (port_ack_handle[4]),
    .ack_gen          (port_ack_gen[4]),
    .nack_valid       (port_nack_valid[4]),
    .nack_handle      (port_nack_handle[4]),
    .nack_gen         (port_nack_gen[4]),
    .nack_ready       (port_nack_ready[4]),
    .credit_valid     (port_credit_valid[4]),
    .credit_count     (port_credit_count[4]),
    .space_return     (port_space_return[4]),
    .link_aligned     (port_link_aligned[4]),
    .link_confirmed   (port_link_confirmed[4]),
    .link_enable      (port_link_enable[4]),
    .link_session     (port_link_session),
    .stat_eb_overflow (port_eb_overflow[4]),
    .stat_eb_underflow(port_eb_underflow[4]),
    .stat_nack_drop   (port_nack_drop[4]),
    .stat_flit_error  (port_flit_error[4]),
    .stat_session_drop(port_session_drop[4]),
    .stat_realign     (port_realign[4]),
    .scan_clk         (core_clock),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[PORT_CHAINS*4 +: PORT_CHAINS]),
    .scan_out         (scan_out[PORT_CHAINS*4 +: PORT_CHAINS])
  );
  rseq_port u_port5 (
    .core_clk         (core_clock),
    .core_rst_n       (port_reset_n[5]),
    .rx0_clk          (rx0_clk[5]),
    .rx0_rst_n        (rx0_rst_n[5]),
    .rx0_valid        (rx0_valid[5]),
    .rx0_data         (rx0_data[5]),
    .rx1_clk          (rx1_clk[5]),
    .rx1_rst_n        (rx1_rst_n[5]),
    .rx1_valid        (rx1_valid[5]),
    .rx1_data         (rx1_data[5]),
    .tx_valid         (tx_valid[5]),
    .tx_ready         (tx_ready[5]),
    .tx_first         (tx_first[5]),
    .tx_last          (tx_last[5]),
    .tx_data          (tx_data[5]),
    .pipe_valid       (pipe_valid[5]),
    .pipe_first       (pipe_first[5]),
    .pipe_last        (pipe_last[5]),
    .pipe_data        (pipe_data[5]),
    .pipe_seq         (pipe_seq[5]),
    .pipe_dest        (pipe_dest[5]),
    .pipe_len         (pipe_len[5]),
    .pipe_handle      (pipe_handle[5]),
    .pipe_gen         (pipe_gen[5]),
    .pipe_resend      (pipe_resend[5]),
    .ack_valid        (port_ack_valid[5]),
    .ack_handle       (port_ack_handle[5]),
    .ack_gen          (port_ack_gen[5]),
    .nack_valid       (port_nack_valid[5]),
    .nack_handle      (port_nack_handle[5]),
    .nack_gen         (port_nack_gen[5]),
    .nack_ready       (port_nack_ready[5]),
    .credit_valid     (port_credit_valid[5]),
    .credit_count     (port_credit_count[5]),
    .space_return     (port_space_return[5]),
    .link_aligned     (port_link_aligned[5]),
    .link_confirmed   (port_link_confirmed[5]),
    .link_enable      (port_link_enable[5]),
    .link_session     (port_link_session),
    .stat_eb_overflow (port_eb_overflow[5]),
    .stat_eb_underflow(port_eb_underflow[5]),
    .stat_nack_drop   (port_nack_drop[5]),
    .stat_flit_error  (port_flit_error[5]),
    .stat_session_drop(port_session_drop[5]),
    .stat_realign     (port_realign[5]),
    .scan_clk         (core_clock),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[PORT_CHAINS*5 +: PORT_CHAINS]),
    .scan_out         (scan_out[PORT_CHAINS*5 +: PORT_CHAINS])
  );
  rseq_port u_port6 (
    .core_clk         (core_clock),
    .core_rst_n       (port_reset_n[6]),
    .rx0_clk          (rx0_clk[6]),
    .rx0_rst_n        (rx0_rst_n[6]),
    .rx0_valid        (rx0_valid[6]),
    .rx0_data         (rx0_data[6]),
    .rx1_clk          (rx1_clk[6]),
    .rx1_rst_n        (rx1_rst_n[6]),
    .rx1_valid        (rx1_valid[6]),
    .rx1_data         (rx1_data[6]),
    .tx_valid         (tx_valid[6]),
    .tx_ready         (tx_ready[6]),
    .tx_first         (tx_first[6]),
    .tx_last          (tx_last[6]),
    .tx_data          (tx_data[6]),
    .pipe_valid       (pipe_valid[6]),
    .pipe_first       (pipe_first[6]),
    .pipe_last        (pipe_last[6]),
    .pipe_data        (pipe_data[6]),
    .pipe_seq         (pipe_seq[6]),
    .pipe_dest        (pipe_dest[6]),
    .pipe_len         (pipe_len[6]),
    .pipe_handle      (pipe_handle[6]),
    .pipe_gen         (pipe_gen[6]),
    .pipe_resend      (pipe_resend[6]),
    .ack_valid        (port_ack_valid[6]),
    .ack_handle       (port_ack_handle[6]),
    .ack_gen          (port_ack_gen[6]),
    .nack_valid       (port_nack_valid[6]),
    .nack_handle      (port_nack_handle[6]),
    .nack_gen         (port_nack_gen[6]),
    .nack_ready       (port_nack_ready[6]),
    .credit_valid     (port_credit_valid[6]),
    .credit_count     (port_credit_count[6]),
    .space_return     (port_space_return[6]),
    .link_aligned     (port_link_aligned[6]),
    .link_confirmed   (port_link_confirmed[6]),
    .link_enable      (port_link_enable[6]),
    .link_session     (port_link_session),
    .stat_eb_overflow (port_eb_overflow[6]),
    .stat_eb_underflow(port_eb_underflow[6]),
    .stat_nack_drop   (port_nack_drop[6]),
    .stat_flit_error  (port_flit_error[6]),
    .stat_session_drop(port_session_drop[6]),
    .stat_realign     (port_realign[6]),
    .scan_clk         (core_clock),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[PORT_CHAINS*6 +: PORT_CHAINS]),
    .scan_out         (scan_out[PORT_CHAINS*6 +: PORT_CHAINS])
  );
  rseq_port u_port7 (
    .core_clk         (core_clock),
    .core_rst_n       (port_reset_n[7]),
    .rx0_clk          (rx0_clk[7]),
    .rx0_rst_n        (rx0_rst_n[7]),
    .rx0_valid        (rx0_valid[7]),
    .rx0_data         (rx0_data[7]),
    .rx1_clk          (rx1_clk[7]),
    .rx1_rst_n        (rx1_rst_n[7]),
    .rx1_valid        (rx1_valid[7]),
    .rx1_data         (rx1_data[7]),
    .tx_valid         (tx_valid[7]),
    .tx_ready         (tx_ready[7]),
    .tx_first         (tx_first[7]),
    .tx_last          (tx_last[7]),
    .tx_data          (tx_data[7]),
    .pipe_valid       (pipe_valid[7]),
    .pipe_first       (pipe_first[7]),
    .pipe_last        (pipe_last[7]),
    .pipe_data        (pipe_data[7]),
    .pipe_seq         (pipe_seq[7]),
    .pipe_dest        (pipe_dest[7]),
    .pipe_len         (pipe_len[7]),
    .pipe_handle      (pipe_handle[7]),
    .pipe_gen         (pipe_gen[7]),
    .pipe_resend      (pipe_resend[7]),
    .ack_valid        (port_ack_valid[7]),
    .ack_handle       (port_ack_handle[7]),
    .ack_gen          (port_ack_gen[7]),
    .nack_valid       (port_nack_valid[7]),
    .nack_handle      (port_nack_handle[7]),
    .nack_gen         (port_nack_gen[7]),
    .nack_ready       (port_nack_ready[7]),
    .credit_valid     (port_credit_valid[7]),
    .credit_count     (port_credit_count[7]),
    .space_return     (port_space_return[7]),
    .link_aligned     (port_link_aligned[7]),
    .link_confirmed   (port_link_confirmed[7]),
    .link_enable      (port_link_enable[7]),
    .link_session     (port_link_session),
    .stat_eb_overflow (port_eb_overflow[7]),
    .stat_eb_underflow(port_eb_underflow[7]),
    .stat_nack_drop   (port_nack_drop[7]),
    .stat_flit_error  (port_flit_error[7]),
    .stat_session_drop(port_session_drop[7]),
    .stat_realign     (port_realign[7]),
    .scan_clk         (core_clock),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[PORT_CHAINS*7 +: PORT_CHAINS]),
    .scan_out         (scan_out[PORT_CHAINS*7 +: PORT_CHAINS])
  );
  // Leave the top chains to the flow, which stitches them
  assign scan_out[SCAN_W-1:PLANES*PORT_CHAINS] = '0;

  // Check the NACK-to-resend bound at the partition boundary
  // A lone NACK at the source partition's pins in cycle 0 is granted in
  // cycle 2 and compared in cycle 4 (the arbiter checks both), and the resend
  // that the compare starts must put its first word at a partition's pipe
  // input in cycle 9.
  property lone_nack_resend;
    @(posedge core_clock) disable iff ((bus_reset_n !== 1'b1) || (core_rst_n !== 1'b1))
      $past(lone_resend, 4) |-> pipe_valid[$past(resend_take_plane, 4)] && pipe_first[$past(resend_take_plane, 4)]
                                && pipe_resend[$past(resend_take_plane, 4)]
                                && (pipe_handle[$past(resend_take_plane, 4)] == $past(lone_handle, 4));
  endproperty

  assert property (lone_nack_resend);

endmodule
