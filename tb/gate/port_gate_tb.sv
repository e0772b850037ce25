// Partition scan and reset bench

module port_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gate_pkg::*;

  localparam int CHAINS = 10;

  string mode = "reset";
  bit shift;
  bit clocks_on = 0;
  longint run_cycles = 1000;
  longint core_cycle = 0;
  bit checking = 0;

  // Clocks
  logic core_clk;
  logic functional_clk;
  logic scan_clk;
  logic rx0_clk;
  logic rx1_clk;

  tb_clock u_core_clock (
    .enable   (clocks_on),
    .period_fs(CORE_PERIOD_FS),
    .phase_fs (64'd100000),
    .clk      (functional_clk)
  );

  tb_clock u_scan_clock (
    .enable   (clocks_on),
    .period_fs(SCAN_PERIOD_FS),
    .phase_fs (64'd2500000),
    .clk      (scan_clk)
  );

  tb_clock u_rx0_clock (
    .enable   (clocks_on),
    .period_fs(LANE_PERIOD_FS),
    .phase_fs (64'd300000),
    .clk      (rx0_clk)
  );

  tb_clock u_rx1_clock (
    .enable   (clocks_on),
    .period_fs(LANE_PERIOD_FS),
    .phase_fs (64'd700000),
    .clk      (rx1_clk)
  );

  // In shift mode the top's clock mux gives the partition scan_clk as its core clock.
  assign core_clk = shift ? scan_clk : functional_clk;

  // Inputs, idle
  logic core_rst_n = 1'b0;
  logic rx0_rst_n = 1'b0;
  logic rx1_rst_n = 1'b0;
  logic scan_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] shift_in;
  logic shift_start = 0;
  logic shift_done;
  int shift_failures;

  assign scan_mode = shift;
  assign scan_en = shift;
  assign scan_in = shift ? shift_in : '0;

  // Outputs
  logic         tx_valid;
  logic         tx_first;
  logic         tx_last;
  logic [127:0] tx_data;
  logic         ack_valid;
  logic [8:0]   ack_handle;
  logic [7:0]   ack_gen;
  logic         nack_valid;
  logic [8:0]   nack_handle;
  logic [7:0]   nack_gen;
  logic         credit_valid;
  logic [15:0]  credit_count;
  logic         space_return;
  logic         link_aligned;
  logic         link_confirmed;
  logic [1:0]   stat_eb_overflow;
  logic [1:0]   stat_eb_underflow;
  logic         stat_nack_drop;
  logic         stat_flit_error;
  logic         stat_session_drop;
  logic         stat_realign;
  logic [CHAINS-1:0] scan_out;

  rseq_port u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx0_clk          (rx0_clk),
    .rx0_rst_n        (rx0_rst_n),
    .rx0_valid        (1'b0),
    .rx0_data         (64'd0),
    .rx1_clk          (rx1_clk),
    .rx1_rst_n        (rx1_rst_n),
    .rx1_valid        (1'b0),
    .rx1_data         (64'd0),
    .tx_valid         (tx_valid),
    .tx_ready         (1'b1),
    .tx_first         (tx_first),
    .tx_last          (tx_last),
    .tx_data          (tx_data),
    .pipe_valid       (1'b0),
    .pipe_first       (1'b0),
    .pipe_last        (1'b0),
    .pipe_data        (512'd0),
    .pipe_seq         (32'd0),
    .pipe_dest        (9'd0),
    .pipe_len         (8'd0),
    .pipe_handle      (9'd0),
    .pipe_gen         (8'd0),
    .pipe_resend      (1'b0),
    .ack_valid        (ack_valid),
    .ack_handle       (ack_handle),
    .ack_gen          (ack_gen),
    .nack_valid       (nack_valid),
    .nack_handle      (nack_handle),
    .nack_gen         (nack_gen),
    .nack_ready       (1'b0),
    .credit_valid     (credit_valid),
    .credit_count     (credit_count),
    .space_return     (space_return),
    .link_aligned     (link_aligned),
    .link_confirmed   (link_confirmed),
    .link_enable      (1'b0),
    .link_session     (8'd0),
    .stat_eb_overflow (stat_eb_overflow),
    .stat_eb_underflow(stat_eb_underflow),
    .stat_nack_drop   (stat_nack_drop),
    .stat_flit_error  (stat_flit_error),
    .stat_session_drop(stat_session_drop),
    .stat_realign     (stat_realign),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_shifter #(
    .CHAINS(CHAINS)
  ) u_shifter (
    .clk     (scan_clk),
    .start   (shift_start),
    .scan_in (shift_in),
    .scan_out(scan_out),
    .done    (shift_done),
    .failures(shift_failures)
  );

  // Sample every output once a core cycle
  always @(negedge functional_clk) begin
    core_cycle++;
    if (checking) begin
      sample("tx_valid", $isunknown(tx_valid), 1, core_cycle);
      sample("tx_first", $isunknown(tx_first), 1, core_cycle);
      sample("tx_last", $isunknown(tx_last), 1, core_cycle);
      sample("tx_data", $isunknown(tx_data), tx_valid === 1'b1, core_cycle);
      sample("ack_valid", $isunknown(ack_valid), 1, core_cycle);
      sample("ack_handle", $isunknown(ack_handle), ack_valid === 1'b1, core_cycle);
      sample("ack_gen", $isunknown(ack_gen), ack_valid === 1'b1, core_cycle);
      sample("nack_valid", $isunknown(nack_valid), 1, core_cycle);
      sample("nack_handle", $isunknown(nack_handle), nack_valid === 1'b1, core_cycle);
      sample("nack_gen", $isunknown(nack_gen), nack_valid === 1'b1, core_cycle);
      sample("credit_valid", $isunknown(credit_valid), 1, core_cycle);
      sample("credit_count", $isunknown(credit_count), credit_valid === 1'b1, core_cycle);
      sample("space_return", $isunknown(space_return), 1, core_cycle);
      sample("link_aligned", $isunknown(link_aligned), 1, core_cycle);
      sample("link_confirmed", $isunknown(link_confirmed), 1, core_cycle);
      sample("stat_eb_overflow", $isunknown(stat_eb_overflow), 1, core_cycle);
      sample("stat_eb_underflow", $isunknown(stat_eb_underflow), 1, core_cycle);
      sample("stat_nack_drop", $isunknown(stat_nack_drop), 1, core_cycle);
      sample("stat_flit_error", $isunknown(stat_flit_error), 1, core_cycle);
      sample("stat_session_drop", $isunknown(stat_session_drop), 1, core_cycle);
      sample("stat_realign", $isunknown(stat_realign), 1, core_cycle);
      sample("scan_out", $isunknown(scan_out), scan_en === 1'b1, core_cycle);
    end
  end

  // Release the resets as the main bench does
  task automatic reset_sequence();
    fork
      begin
        @(posedge functional_clk);
        #(CORE_PERIOD_FS * 0.3e-6);
        repeat (CORE_RESET_CYCLES) @(posedge functional_clk);
        #(CORE_PERIOD_FS * 0.3e-6);
        core_rst_n = 1'b1;
      end
      begin
        #(LANE_RESET_CYCLES * LANE_PERIOD_FS * 1.0e-6 + 0.37);
        rx0_rst_n = 1'b1;
        rx1_rst_n = 1'b1;
      end
    join
  endtask

  initial begin
    int failed;
    if ($value$plusargs("mode=%s", mode)) begin
    end
    if ($value$plusargs("cycles=%d", run_cycles)) begin
    end
    shift = mode == "shift";
    if (mode != "shift" && mode != "reset") begin
      $fatal(1, "no mode named %s", mode);
    end
    clocks_on = 1;

    if (shift) begin
      // Every reset stays asserted during the shift, which the reset bypass of shift mode must override.
      repeat (4) @(posedge scan_clk);
      shift_start = 1;
      wait (shift_done);
      if (shift_failures > 0) begin
        $error("SCAN FAIL %0d of %0d chains of rseq_port", shift_failures, CHAINS);
      end else begin
        $display("SCAN PASS %0d chains of rseq_port", CHAINS);
      end
      $finish;
    end

    reset_sequence();
    $display("resets released at core cycle %0d, watching every output for %0d cycles", core_cycle,
             run_cycles);
    // Watch every output, data with the valid that qualifies it and scan_out only in shift mode
    add("tx_valid", "");
    add("tx_first", "");
    add("tx_last", "");
    add("tx_data", "tx_valid");
    add("ack_valid", "");
    add("ack_handle", "ack_valid");
    add("ack_gen", "ack_valid");
    add("nack_valid", "");
    add("nack_handle", "nack_valid");
    add("nack_gen", "nack_valid");
    add("credit_valid", "");
    add("credit_count", "credit_valid");
    add("space_return", "");
    add("link_aligned", "");
    add("link_confirmed", "");
    add("stat_eb_overflow", "");
    add("stat_eb_underflow", "");
    add("stat_nack_drop", "");
    add("stat_flit_error", "");
    add("stat_session_drop", "");
    add("stat_realign", "");
    add("scan_out", "scan_en");
    checking = 1;
    repeat (run_cycles) @(posedge functional_clk);
    checking = 0;
    failed = report();
    if (failed > 0) begin
      $error("RESET FAIL %0d of %0d outputs of rseq_port unknown after reset", failed, watched.num());
    end else begin
      $display("RESET PASS %0d outputs of rseq_port known after reset", watched.num());
    end
    $finish;
  end

endmodule
