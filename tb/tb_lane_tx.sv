// Far-end lane transmitter

module tb_lane_tx (
  input  logic        clk,
  input  int          plane,
  input  int          lane,
  input  logic        mute,
  output logic        valid,
  output logic [63:0] data
);

  timeunit 1ns;
  timeprecision 1ps;

  import rseq_pkg::*;
  import tb_pkg::*;
  import tb_link::*;

  bit pad_pending = 0;
  bit started = 0;
  int marker = 0;
  int sampled_marker = 0;
  bit is_align = 0;
  longint lead = 0;
  logic [63:0] word;

  localparam int LEAD_IN = 96;

  // Position offset that holds the late lane within the skew
  function automatic int skew_words();
    if (lane_skew[plane] > 0) begin
      return lane_skew[plane] - 1;
    end
    if (lane_skew[plane] < 0) begin
      return lane_skew[plane] + 1;
    end
    return 0;
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
  end

  always @(posedge clk) begin
    // Start both lanes shortly before an ALIGN, the late lane at most the skew behind
    if (!started) begin
      started = 1;
      lane_position[plane][lane] = -longint'(LEAD_IN);
      if (lane == 0 && lane_skew[plane] < 0) begin
        lane_position[plane][lane] = -longint'(LEAD_IN) + longint'(lane_skew[plane]) + 1;
      end
      if (lane == 1 && lane_skew[plane] > 0) begin
        lane_position[plane][lane] = -longint'(LEAD_IN) - longint'(lane_skew[plane]) + 1;
      end
    end

    // The word driven at the last edge is sampled at this one
    if (sampled_marker != 0) begin
      marker_seen(sampled_marker);
      sampled_marker = 0;
    end

    // Send the PAD that follows an ALIGN on a lane running ahead
    if (pad_pending) begin
      pad_pending = 0;
      word = LANE_PAD;
      pad_words[2*plane + lane]++;
      marker = 0;
    end else begin
      word = lane_word(plane, lane, lane_position[plane][lane], marker, is_align);
      if (is_align) begin
        lead = lane ? (lane_position[plane][1] - lane_position[plane][0]) + longint'(skew_words())
                    : (lane_position[plane][0] - lane_position[plane][1]) - longint'(skew_words());
        if (lead >= 1) begin
          pad_pending = 1;
        end
      end
      lane_position[plane][lane]++;
      trim_stream(plane);
    end

    // A muted lane loses its words
    if (mute) begin
      valid <= 1'b0;
      data <= word;
    end else begin
      valid <= 1'b1;
      data <= word;
      sampled_marker = marker;
    end
  end

endmodule
