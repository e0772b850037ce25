// Register port host

module tb_reg_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  int timeout_cycles = 20000;
  bit busy = 0;

  initial begin
    req = 1'b0;
    write = 1'b0;
    addr = '0;
    wdata = '0;
  end

  // Four-phase access; ok is 0 when a cfg reset abandoned it. Signals change a little after
  // the cfg edge, as a register with clock-to-output delay would.
  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] result, output bit ok);
    // Refuse a second access while one is under way, since both would drive the pins
    ok = 0;
    result = '0;
    if (busy) begin
      fail($sformatf("register %03h: access started while another is under way", address));
      return;
    end
    busy = 1;
    handshake(is_write, address, value, result, ok);
    busy = 0;
  endtask

  task automatic handshake(input bit is_write, input logic [11:0] address, input logic [31:0] value,
                           output logic [31:0] result, output bit ok);
    int waited;
    bit held;
    ok = 0;
    result = '0;
    @(posedge clk);
    #0.2;
    while (!rst_n || ack) begin
      @(posedge clk);
      #0.2;
    end
    req = 1'b1;
    write = is_write;
    addr = address;
    wdata = is_write ? value : 32'd0;

    // Wait for the acknowledge
    waited = 0;
    held = core_hold;
    do begin
      @(posedge clk);
      #0.2;
      waited++;
      held = held | core_hold;
      if (waited > timeout_cycles) begin
        fail($sformatf("register %03h: no reg_ack after %0d cfg cycles", address, waited));
        req = 1'b0;
        return;
      end
    end while (rst_n && !ack);
    if (!rst_n) begin
      req = 1'b0;
      return;
    end
    result = rdata;
    if (!held && (waited < ACK_CFG_MIN || waited > ACK_CFG_MAX)) begin
      fail($sformatf("register %03h: reg_ack %0d cfg cycles after reg_req", address, waited));
    end
    if (is_write && rdata !== 32'd0) begin
      fail($sformatf("register %03h: write acknowledged with reg_rdata %08h", address, rdata));
    end
    req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge clk);
      #0.2;
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("register %03h: reg_ack stuck high", address));
        return;
      end
    end while (rst_n && ack);
    ok = rst_n;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    bit ok = 0;
    access(0, address, 32'd0, value, ok);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] result;
    bit ok = 0;
    access(1, address, value, result, ok);
  endtask

  // Handshake rules seen from the host
  logic last_ack;
  logic last_req;

  always @(negedge rst_n) begin
    req = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && ack && !last_ack && !last_req) begin
      fail("reg_ack rose without reg_req");
    end
    if (!rst_n && ack) begin
      fail("reg_ack high during a cfg reset");
    end
    last_ack = ack;
    last_req = req;
  end

endmodule
