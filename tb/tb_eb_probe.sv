// Elastic-buffer fill probe

module tb_eb_probe;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  logic [4:0] write_pointer[16];
  logic [4:0] read_pointer[16];
  logic [4:0] read_gray_seen[16];
  logic [4:0] read_level[16];

  // Pointers of both buffers of each partition
  `define TB_EB_LANE(index, port, buffer) \
    assign write_pointer[index] = rseq_tb.dut.port.buffer.write_binary; \
    assign read_pointer[index] = rseq_tb.dut.port.buffer.read_binary; \
    assign read_gray_seen[index] = rseq_tb.dut.port.buffer.read_gray_sync; \
    assign read_level[index] = rseq_tb.dut.port.buffer.read_level;

  `TB_EB_LANE(0, u_port0, u_eb0)
  `TB_EB_LANE(1, u_port0, u_eb1)
  `TB_EB_LANE(2, u_port1, u_eb0)
  `TB_EB_LANE(3, u_port1, u_eb1)
  `TB_EB_LANE(4, u_port2, u_eb0)
  `TB_EB_LANE(5, u_port2, u_eb1)
  `TB_EB_LANE(6, u_port3, u_eb0)
  `TB_EB_LANE(7, u_port3, u_eb1)
  `TB_EB_LANE(8, u_port4, u_eb0)
  `TB_EB_LANE(9, u_port4, u_eb1)
  `TB_EB_LANE(10, u_port5, u_eb0)
  `TB_EB_LANE(11, u_port5, u_eb1)
  `TB_EB_LANE(12, u_port6, u_eb0)
  `TB_EB_LANE(13, u_port6, u_eb1)
  `TB_EB_LANE(14, u_port7, u_eb0)
  `TB_EB_LANE(15, u_port7, u_eb1)

  `undef TB_EB_LANE

  function automatic logic [4:0] from_gray(logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  initial begin
    eb_levels_clear();
    eb_probe_bound = 1;
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    int level;
    int write_level;

    // Words written and not yet read, after every pointer move
    always @(write_pointer[lane], read_pointer[lane]) begin
      if (eb_probe_armed) begin
        level = int'(5'(write_pointer[lane] - read_pointer[lane]));
        if (level > eb_level_high[lane]) begin
          eb_level_high[lane] = level;
        end
        if (level < eb_level_low[lane]) begin
          eb_level_low[lane] = level;
        end
      end
    end

    // Fill as the full flag sees it, through the synchronized read pointer
    always @(write_pointer[lane], read_gray_seen[lane]) begin
      if (eb_probe_armed) begin
        write_level = int'(5'(write_pointer[lane] - from_gray(read_gray_seen[lane])));
        if (write_level > eb_write_level_high[lane]) begin
          eb_write_level_high[lane] = write_level;
        end
      end
    end

    // Fill as the deskew sees it
    always @(read_level[lane]) begin
      if (eb_probe_armed && int'(read_level[lane]) > eb_read_level_high[lane]) begin
        eb_read_level_high[lane] = int'(read_level[lane]);
      end
    end
  end

endmodule

bind rseq_tb tb_eb_probe u_eb_probe ();
