// Activity dump for power

module power_dump;

  string file;

  // Dump the nets of one level's own cells over the whole run
  // Level 1 of the scope holds the flat netlist's nets and no lower level,
  // so the partition copies stay out of the top's dump.
  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) begin
      $fatal(1, "power_dump: no +power_vcd=FILE given");
    end
    $dumpfile(file);
    if ($test$plusargs("power_port")) begin
      $dumpvars(1, rseq_tb.dut.u_port0);
    end else begin
      $dumpvars(1, rseq_tb.dut);
    end
  end

endmodule
