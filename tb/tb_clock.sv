// Clock generator

module tb_clock (
  input  logic   enable,
  input  longint period_fs,
  input  longint phase_fs,
  output logic   clk
);

  timeunit 1ns;
  timeprecision 1ps;

  longint edge_fs;
  longint now_ps;
  longint target_ps;

  // Place each edge on the nearest picosecond of its exact time, so the mean period keeps
  // the femtosecond resolution that a ppm offset needs.
  initial begin
    clk = 1'b0;
    wait (enable);
    now_ps = longint'($realtime * 1000.0);
    edge_fs = now_ps * 1000 + phase_fs;
    forever begin
      edge_fs = edge_fs + period_fs / 2;
      target_ps = (edge_fs + 500) / 1000;
      if (target_ps > now_ps) begin
        #((target_ps - now_ps) / 1000.0);
      end
      now_ps = target_ps;
      clk = ~clk;
    end
  end

endmodule
