// Top scan and reset bench

module top_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gate_pkg::*;

  localparam int CHAINS = 99;

  string mode = "reset";
  bit shift;
  bit clocks_on = 0;
  longint run_cycles = 1000;
  longint core_cycle = 0;
  bit checking = 0;

  // Clocks
  logic core_clk;
  logic cfg_clk;
  logic scan_clk;
  logic lane_clk[16];

  tb_clock u_core_clock (
    .enable   (clocks_on),
    .period_fs(CORE_PERIOD_FS),
    .phase_fs (64'd100000),
    .clk      (core_clk)
  );

  tb_clock u_cfg_clock (
    .enable   (clocks_on),
    .period_fs(CFG_PERIOD_FS),
    .phase_fs (64'd1300000),
    .clk      (cfg_clk)
  );

  tb_clock u_scan_clock (
    .enable   (clocks_on),
    .period_fs(SCAN_PERIOD_FS),
    .phase_fs (64'd2500000),
    .clk      (scan_clk)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    tb_clock u_clock (
      .enable   (clocks_on),
      .period_fs(LANE_PERIOD_FS),
      .phase_fs (64'(lane * 70000)),
      .clk      (lane_clk[lane])
    );
  end

  // Inputs, idle
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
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
  logic in_ready[2];
  logic tx_valid[8];
  logic tx_first[8];
  logic tx_last[8];
  logic [127:0] tx_data[8];
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [CHAINS-1:0] scan_out;

  rseq_top u_dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .in0_valid    (1'b0),
    .in0_ready    (in_ready[0]),
    .in0_first    (1'b0),
    .in0_data     (512'd0),
    .in0_dest     (9'd0),
    .in0_len      (8'd0),
    .in1_valid    (1'b0),
    .in1_ready    (in_ready[1]),
    .in1_first    (1'b0),
    .in1_data     (512'd0),
    .in1_dest     (9'd0),
    .in1_len      (8'd0),
    .p0_tx_valid  (tx_valid[0]),
    .p0_tx_ready  (1'b1),
    .p0_tx_first  (tx_first[0]),
    .p0_tx_last   (tx_last[0]),
    .p0_tx_data   (tx_data[0]),
    .p0_rx0_clk   (lane_clk[0]),
    .p0_rx0_rst_n (lane_rst_n),
    .p0_rx0_valid (1'b0),
    .p0_rx0_data  (64'd0),
    .p0_rx1_clk   (lane_clk[1]),
    .p0_rx1_rst_n (lane_rst_n),
    .p0_rx1_valid (1'b0),
    .p0_rx1_data  (64'd0),
    .p1_tx_valid  (tx_valid[1]),
    .p1_tx_ready  (1'b1),
    .p1_tx_first  (tx_first[1]),
    .p1_tx_last   (tx_last[1]),
    .p1_tx_data   (tx_data[1]),
    .p1_rx0_clk   (lane_clk[2]),
    .p1_rx0_rst_n (lane_rst_n),
    .p1_rx0_valid (1'b0),
    .p1_rx0_data  (64'd0),
    .p1_rx1_clk   (lane_clk[3]),
    .p1_rx1_rst_n (lane_rst_n),
    .p1_rx1_valid (1'b0),
    .p1_rx1_data  (64'd0),
    .p2_tx_valid  (tx_valid[2]),
    .p2_tx_ready  (1'b1),
    .p2_tx_first  (tx_first[2]),
    .p2_tx_last   (tx_last[2]),
    .p2_tx_data   (tx_data[2]),
    .p2_rx0_clk   (lane_clk[4]),
    .p2_rx0_rst_n (lane_rst_n),
    .p2_rx0_valid (1'b0),
    .p2_rx0_data  (64'd0),
    .p2_rx1_clk   (lane_clk[5]),
    .p2_rx1_rst_n (lane_rst_n),
    .p2_rx1_valid (1'b0),
    .p2_rx1_data  (64'd0),
    .p3_tx_valid  (tx_valid[3]),
    .p3_tx_ready  (1'b1),
    .p3_tx_first  (tx_first[3]),
    .p3_tx_last   (tx_last[3]),
    .p3_tx_data   (tx_data[3]),
    .p3_rx0_clk   (lane_clk[6]),
    .p3_rx0_rst_n (lane_rst_n),
    .p3_rx0_valid (1'b0),
    .p3_rx0_data  (64'd0),
    .p3_rx1_clk   (lane_clk[7]),
    .p3_rx1_rst_n (lane_rst_n),
    .p3_rx1_valid (1'b0),
    .p3_rx1_data  (64'd0),
    .p4_tx_valid  (tx_valid[4]),
    .p4_tx_ready  (1'b1),
    .p4_tx_first  (tx_first[4]),
    .p4_tx_last   (tx_last[4]),
    .p4_tx_data   (tx_data[4]),
    .p4_rx0_clk   (lane_clk[8]),
    .p4_rx0_rst_n (lane_rst_n),
    .p4_rx0_valid (1'b0),
    .p4_rx0_data  (64'd0),
    .p4_rx1_clk   (lane_clk[9]),
    .p4_rx1_rst_n (lane_rst_n),
    .p4_rx1_valid (1'b0),
    .p4_rx1_data  (64'd0),
    .p5_tx_valid  (tx_valid[5]),
    .p5_tx_ready  (1'b1),
    .p5_tx_first  (tx_first[5]),
    .p5_tx_last   (tx_last[5]),
    .p5_tx_data   (tx_data[5]),
    .p5_rx0_clk   (lane_clk[10]),
    .p5_rx0_rst_n (lane_rst_n),
    .p5_rx0_valid (1'b0),
    .p5_rx0_data  (64'd0),
    .p5_rx1_clk   (lane_clk[11]),
    .p5_rx1_rst_n (lane_rst_n),
    .p5_rx1_valid (1'b0),
    .p5_rx1_data  (64'd0),
    .p6_tx_valid  (tx_valid[6]),
    .p6_tx_ready  (1'b1),
    .p6_tx_first  (tx_first[6]),
    .p6_tx_last   (tx_last[6]),
    .p6_tx_data   (tx_data[6]),
    .p6_rx0_clk   (lane_clk[12]),
    .p6_rx0_rst_n (lane_rst_n),
    .p6_rx0_valid (1'b0),
    .p6_rx0_data  (64'd0),
    .p6_rx1_clk   (lane_clk[13]),
    .p6_rx1_rst_n (lane_rst_n),
    .p6_rx1_valid (1'b0),
    .p6_rx1_data  (64'd0),
    .p7_tx_valid  (tx_valid[7]),
    .p7_tx_ready  (1'b1),
    .p7_tx_first  (tx_first[7]),
    .p7_tx_last   (tx_last[7]),
    .p7_tx_data   (tx_data[7]),
    .p7_rx0_clk   (lane_clk[14]),
    .p7_rx0_rst_n (lane_rst_n),
    .p7_rx0_valid (1'b0),
    .p7_rx0_data  (64'd0),
    .p7_rx1_clk   (lane_clk[15]),
    .p7_rx1_rst_n (lane_rst_n),
    .p7_rx1_valid (1'b0),
    .p7_rx1_data  (64'd0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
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
  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        sample($sformatf("in%0d_ready", pipe), $isunknown(in_ready[pipe]), 1, core_cycle);
      end
      for (int plane = 0; plane < 8; plane++) begin
        sample($sformatf("p%0d_tx_valid", plane), $isunknown(tx_valid[plane]), 1, core_cycle);
        sample($sformatf("p%0d_tx_first", plane), $isunknown(tx_first[plane]), 1, core_cycle);
        sample($sformatf("p%0d_tx_last", plane), $isunknown(tx_last[plane]), 1, core_cycle);
        sample($sformatf("p%0d_tx_data", plane), $isunknown(tx_data[plane]), tx_valid[plane] === 1'b1,
               core_cycle);
      end
      sample("reg_ack", $isunknown(reg_ack), 1, core_cycle);
      sample("reg_rdata", $isunknown(reg_rdata), reg_ack === 1'b1, core_cycle);
      sample("scan_out", $isunknown(scan_out), scan_en === 1'b1, core_cycle);
    end
  end

  // Release the resets as the main bench does
  task automatic reset_sequence();
    fork
      begin
        @(posedge core_clk);
        #(CORE_PERIOD_FS * 0.3e-6);
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD_FS * 0.3e-6);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        #1.1;
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #1.1;
        cfg_rst_n = 1'b1;
      end
      begin
        #(LANE_RESET_CYCLES * LANE_PERIOD_FS * 1.0e-6 + 0.37);
        lane_rst_n = 1'b1;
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
        $error("SCAN FAIL %0d of %0d chains of rseq_top", shift_failures, CHAINS);
      end else begin
        $display("SCAN PASS %0d chains of rseq_top", CHAINS);
      end
      $finish;
    end

    reset_sequence();
    $display("resets released at core cycle %0d, watching every output for %0d cycles", core_cycle,
             run_cycles);
    // Watch every output, data with the valid that qualifies it and scan_out only in shift mode
    add("in0_ready", "");
    add("in1_ready", "");
    for (int plane = 0; plane < 8; plane++) begin
      add($sformatf("p%0d_tx_valid", plane), "");
      add($sformatf("p%0d_tx_first", plane), "");
      add($sformatf("p%0d_tx_last", plane), "");
      add($sformatf("p%0d_tx_data", plane), $sformatf("p%0d_tx_valid", plane));
    end
    add("reg_ack", "");
    add("reg_rdata", "reg_ack");
    add("scan_out", "scan_en");
    checking = 1;
    repeat (run_cycles) @(posedge core_clk);
    checking = 0;
    failed = report();
    if (failed > 0) begin
      $error("RESET FAIL %0d of %0d outputs of rseq_top unknown after reset", failed, watched.num());
    end else begin
      $display("RESET PASS %0d outputs of rseq_top known after reset", watched.num());
    end
    $finish;
  end

endmodule
