tb/models/fakeram7_256x256.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/tb_pkg.sv
tb/tb_model.sv
tb/tb_link.sv
tb/tb_clock.sv
tb/tb_lane_tx.sv
tb/tb_ingress.sv
tb/tb_far_end.sv
tb/tb_reg_host.sv
tb/tb_watchdog.sv
tb/rseq_tb.sv
