// SRAM 256x256

module sram_256x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic clk_gated;

  // Clock the macro only in cycles that access it
  // Its view charges every clock edge, enabled or not. The gate's test
  // enable stays low, since the macro is in no scan chain.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(1'b0),
    .clk_gated  (clk_gated)
  );

  fakeram7_256x256 u_macro (
    .clk    (clk_gated),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
