// Transmit output stage

module tx_output_stage
  import rseq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic              beat_last,
  input  logic [BEAT_W-1:0] beat_data,
  output logic              room,
  output logic              spare_first,
  output logic [BEAT_W-1:0] spare_data,
  output logic              transfer,
  output logic              tx_valid,
  input  logic              tx_ready,
  output logic              tx_first,
  output logic              tx_last,
  output logic [BEAT_W-1:0] tx_data
);

  logic spare_valid;
  logic spare_last;
  logic port_free;

  assign port_free = !tx_valid || tx_ready;
  assign transfer = tx_valid && tx_ready;
  assign room = !spare_valid;

  // Copy every beat into the spare entry
  // The spare entry then always holds the latest beat, which the gearbox's CRC
  // reads, and it only counts as occupied when the port could not take it.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      spare_first <= beat_first;
      spare_last <= beat_last;
      spare_data <= beat_data;
    end
  end

  // Track the beat held back for the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (port_free) begin
      spare_valid <= 1'b0;
    end else if (beat_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // Load the port entry, the held beat first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
      tx_last <= 1'b0;
    end else if (port_free) begin
      tx_valid <= spare_valid || beat_valid;
      tx_first <= spare_valid ? spare_first : beat_first;
      tx_last <= spare_valid ? spare_last : beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      tx_data <= spare_valid ? spare_data : beat_data;
    end
  end

  // The gearbox offers a beat only while the spare entry is free
  assert_beat_with_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) beat_valid |-> room)
    else $error("transmit beat offered to a full output stage");

endmodule
