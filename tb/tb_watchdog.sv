// Run watchdog

module tb_watchdog (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  longint limit_cycles = 200000;
  longint progress_cycle;
  int last_delivered;

  always @(posedge clk) begin
    if (core_cycle >= limit_cycles) begin
      fail($sformatf("watchdog: run limit of %0d core cycles reached", limit_cycles));
      stop_now = 1;
    end
  end

endmodule
