// Run watchdog

module tb_watchdog (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;
  import tb_model::*;

  longint limit_cycles = 200000;
  longint stall_cycles = 15000;
  longint progress_cycle;
  int last_delivered = 0;

  // Stop a run that exceeds its length or delivers nothing while packets wait
  always @(posedge clk) begin
    if (core_cycle >= limit_cycles) begin
      fail($sformatf("watchdog: run limit of %0d core cycles reached", limit_cycles));
      stop_now = 1;
    end
    if (delivered_cells != last_delivered || undelivered == 0) begin
      last_delivered = delivered_cells;
      progress_cycle = core_cycle;
    end else if (core_cycle - progress_cycle > stall_cycles) begin
      fail($sformatf("watchdog: %0d packets waiting and none delivered for %0d cycles", undelivered, stall_cycles));
      stop_now = 1;
    end
  end

endmodule
