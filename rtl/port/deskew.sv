// Lane deskew

module deskew
  import rseq_pkg::*;
#(
  localparam int LEVEL_W = $clog2(EB_DEPTH) + 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          lane_empty,
  input  logic [LANE_W-1:0]   lane0_data,
  input  logic [LANE_W-1:0]   lane1_data,
  input  logic [LEVEL_W-1:0]  lane0_level,
  input  logic [LEVEL_W-1:0]  lane1_level,
  output logic [1:0]          lane_pop,
  output logic                flit_valid,
  output logic [BEAT_W-1:0]   flit_data,
  output logic                link_aligned,
  output logic                stat_realign,
  output logic [1:0]          stat_underflow
);

  localparam int SKEW_WORDS = 8;

  // A lane that is empty while its partner holds this many words has fallen
  // behind by more than the skew allowance, the drift and the two pointer
  // crossings for which the depth is sized.
  localparam int UNDERFLOW_LEVEL = EB_DEPTH - 3;

  logic [1:0] head_align;
  logic [1:0] head_word;
  logic       aligned;
  logic [3:0] skew_count;

  logic       pair_ready;
  logic       pair_data;
  logic       pair_align;
  logic       mismatch;
  logic [1:0] discard;
  logic       holding;
  logic       skew_exceeded;
  logic       match;

  // Classify the lane heads
  assign head_align[0] = !lane_empty[0] && lane0_data[LANE_W-1] && !lane0_data[LANE_W-2];
  assign head_align[1] = !lane_empty[1] && lane1_data[LANE_W-1] && !lane1_data[LANE_W-2];
  assign head_word = ~lane_empty & ~head_align;

  // Pop pairs while aligned
  assign pair_ready = !lane_empty[0] && !lane_empty[1];
  assign pair_data = &head_word;
  assign pair_align = &head_align;
  assign mismatch = aligned && pair_ready && (head_align[0] ^ head_align[1]);

  // Discard up to the ALIGN of each lane while searching
  assign holding = head_align[0] ^ head_align[1];
  assign skew_exceeded = holding && (|head_word) && skew_count == 4'(SKEW_WORDS);
  assign match = !aligned && pair_align;
  assign discard = head_word | (skew_exceeded ? head_align : 2'b00);

  always_comb begin
    if (aligned) begin
      lane_pop = (pair_data || pair_align) ? 2'b11 : 2'b00;
    end else begin
      lane_pop = match ? 2'b11 : discard;
    end
  end

  // Track alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      skew_count <= '0;
    end else begin
      if (match) begin
        aligned <= 1'b1;
      end else if (mismatch) begin
        aligned <= 1'b0;
      end

      if (aligned || !holding || skew_exceeded) begin
        skew_count <= '0;
      end else if (|head_word) begin
        skew_count <= skew_count + 1'b1;
      end
    end
  end

  assign link_aligned = aligned;

  // Register the flit and the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      stat_realign <= 1'b0;
      stat_underflow <= '0;
    end else begin
      flit_valid <= aligned && pair_data;
      stat_realign <= mismatch;
      stat_underflow[0] <= aligned && lane0_level == '0 && lane1_level >= LEVEL_W'(UNDERFLOW_LEVEL);
      stat_underflow[1] <= aligned && lane1_level == '0 && lane0_level >= LEVEL_W'(UNDERFLOW_LEVEL);
    end
  end

  always_ff @(posedge clk) begin
    if (aligned && pair_data) begin
      flit_data <= {lane1_data, lane0_data};
    end
  end

endmodule
