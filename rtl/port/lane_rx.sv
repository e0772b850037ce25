// Lane capture

module lane_rx
  import rseq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rx_valid,
  input  logic [LANE_W-1:0] rx_data,
  output logic              write_valid,
  output logic [LANE_W-1:0] write_data
);

  // Bits 63 and 62 both set mark a control word that is neither ALIGN nor
  // PAD. ALIGN has bit 62 clear, so the read side tells ALIGN from an error
  // by two bits instead of a second 64-bit compare in the core clock.
  localparam logic [LANE_W-1:0] LANE_ERROR = {2'b11, {(LANE_W - 2){1'b0}}};

  logic              capture_valid;
  logic [LANE_W-1:0] capture_data;
  logic              is_pad;
  logic              is_align;
  logic              is_error;

  // Capture the lane word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= rx_data;
  end

  // Classify control words
  assign is_pad = capture_data == LANE_PAD;
  assign is_align = capture_data == LANE_ALIGN;
  assign is_error = capture_data[LANE_W-1] && !is_align && !is_pad;

  // Drop PAD and mark errors
  assign write_valid = capture_valid && !is_pad;
  assign write_data = is_error ? LANE_ERROR : capture_data;

endmodule
