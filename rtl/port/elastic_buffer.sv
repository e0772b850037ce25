// Elastic buffer

module elastic_buffer
  import rseq_pkg::*;
#(
  localparam int ADDR_W = $clog2(EB_DEPTH),
  localparam int PTR_W = ADDR_W + 1
) (
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_valid,
  input  logic [LANE_W-1:0] write_data,
  input  logic              scan_en,
  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read_pop,
  output logic              read_empty,
  output logic [LANE_W-1:0] read_data,
  output logic [PTR_W-1:0]  read_level,
  output logic              overflow
);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    binary[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Every entry has its own gated clock and a single writer.
  // The entries are packed, because the sign-off's RTL reader leaves an
  // unpacked array that is written on several clocks as an unmapped memory.
  /* verilator lint_off MULTIDRIVEN */
  logic [EB_DEPTH-1:0][LANE_W-1:0] entries;
  /* verilator lint_on MULTIDRIVEN */
  logic [EB_DEPTH-1:0] entry_clk;

  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray_sync;
  logic             full;
  logic             write_enable;
  logic             overflow_toggle;

  logic [PTR_W-1:0] read_binary;
  logic [PTR_W-1:0] read_binary_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_sync;
  logic             overflow_sync;
  logic             overflow_seen;

  // Bring the read pointer into the lane clock
  sync_2ff #(
    .WIDTH(PTR_W)
  ) u_read_gray_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  // Full when the pointers differ in the wrap bit only
  assign full = write_gray == {~read_gray_sync[PTR_W-1:PTR_W-2], read_gray_sync[PTR_W-3:0]};
  assign write_enable = write_valid && !full;

  // Advance the write pointer
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  // Write the entries through one clock gate each
  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk        (write_clk),
      .enable     (write_enable && write_binary[ADDR_W-1:0] == ADDR_W'(entry)),
      .test_enable(scan_en),
      .clk_gated  (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entries[entry] <= write_data;
    end
  end

  // Toggle once per dropped word
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (write_valid && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // Bring the write pointer into the core clock
  sync_2ff #(
    .WIDTH(PTR_W)
  ) u_write_gray_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  assign read_empty = read_gray == write_gray_sync;
  assign read_data = entries[read_binary[ADDR_W-1:0]];

  // Advance the read pointer from its precomputed successor
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_binary_next <= PTR_W'(1);
      read_gray <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_binary_next <= read_binary_next + 1'b1;
      read_gray <= to_gray(read_binary_next);
    end
  end

  // Register the fill level seen by the read side
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_level <= '0;
    end else begin
      read_level <= from_gray(write_gray_sync) - read_binary;
    end
  end

  // Turn overflow toggles into core-clock pulses
  sync_2ff #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (overflow_toggle),
    .q    (overflow_sync)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow <= overflow_sync ^ overflow_seen;
    end
  end

endmodule
