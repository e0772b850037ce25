// Spray

module spray
  import rseq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            check_rst_n,

  input  logic [PLANES-1:0]               plane_enable,
  input  logic [PLANES-1:0]               link_aligned,
  input  logic [PLANES-1:0]               link_confirmed,
  input  logic [PLANES-1:0]               credit_valid,
  input  logic [PLANES-1:0][CREDIT_W-1:0] credit_count,
  input  logic [PLANES-1:0]               space_return,
  input  logic [15:0]                     credit_limit,

  input  logic [PIPES-1:0]                start_request,
  input  logic [PIPES-1:0]                start_waiting,
  input  logic [PIPES-1:0][1:0]           start_words,
  output logic [PIPES-1:0]                start_grant,
  output logic [PIPES-1:0][2:0]           start_plane,
  input  logic [PIPES-1:0]                cell_done,
  input  logic [PIPES-1:0][2:0]           cell_done_plane,

  output logic [3:0][PLANES-1:0]          resend_health,
  input  logic                            resend_take_valid,
  input  logic [2:0]                      resend_take_plane,
  input  logic [1:0]                      resend_take_words,
  input  logic [PIPES-1:0]                resend_done,
  input  logic [PIPES-1:0][2:0]           resend_done_plane
);

  logic [PLANES-1:0]                open;
  logic [PLANES-1:0][3:0]           space;
  logic [PLANES-1:0][CREDIT_W-1:0]  sent;
  logic [PLANES-1:0][CREDIT_W-1:0]  freed;
  logic [PLANES-1:0]                credit_ok;
  logic [PLANES-1:0]                pop_take;
  logic [PLANES-1:0][2:0]           pop_words;
  logic [PLANES-1:0]                pop_done;
  logic [PLANES-1:0]                pop_take_q;
  logic [PLANES-1:0][2:0]           pop_words_q;
  logic [PLANES-1:0]                pop_done_q;
  logic [PLANES-1:0]                recent;
  logic                             priority_pipe;

  logic [PLANES-1:0]                resend_mask;
  logic [PLANES-1:0]                usable;
  logic [3:0][PLANES-1:0]           health;
  logic [PIPES-1:0][3:0]            offer_valid;
  logic [PIPES-1:0][3:0][2:0]       offer_plane;
  logic [PIPES-1:0]                 candidate;
  logic                             collision;
  logic [PLANES-1:0]                asked;
  logic [PLANES-1:0]                take;
  logic [PLANES-1:0][2:0]           take_words;
  logic [PLANES-1:0]                done;

  // Find the first set bit from a start, upwards or downwards
  function automatic logic [3:0] first_up(input logic [PLANES-1:0] mask, input logic [2:0] start);
    first_up = 4'd0;
    for (int i = PLANES - 1; i >= 0; i--) begin
      if (mask[start + i[2:0]]) begin
        first_up = {1'b1, start + i[2:0]};
      end
    end
  endfunction

  function automatic logic [3:0] first_down(input logic [PLANES-1:0] mask, input logic [2:0] start);
    first_down = 4'd0;
    for (int i = PLANES - 1; i >= 0; i--) begin
      if (mask[start - i[2:0]]) begin
        first_down = {1'b1, start - i[2:0]};
      end
    end
  endfunction

  // Judge each plane for a cell of 1 to 4 words
  // Every take reaches the plane's state one cycle after its decision, and
  // its credit one cycle later still, so a plane is kept out for the two
  // cycles after any take.
  assign resend_mask = {PLANES{resend_take_valid}} & (PLANES'(1) << resend_take_plane);
  assign usable = plane_enable & link_aligned & link_confirmed & credit_ok & ~open & ~pop_take_q & ~resend_mask & ~recent;


  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int q = 0; q < PLANES; q++) begin
        health[w][q] = usable[q] && (space[q] > w[3:0]);
      end
    end
  end

  // Grant the offered planes to the new cells
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      start_plane[p] = offer_plane[p][start_words[p]];
      candidate[p] = start_request[p] && offer_valid[p][start_words[p]] && !resend_mask[start_plane[p]] && !pop_take_q[start_plane[p]];
    end
    collision = candidate[0] && candidate[1] && (start_plane[0] == start_plane[1]);
    start_grant[0] = candidate[0] && !(collision && priority_pipe);
    start_grant[1] = candidate[1] && !(collision && !priority_pipe);
  end

  // Offer a resend every plane that no waiting first word is offered now
  // The mask is taken from the pipes' heads rather than the grants, which
  // come too late for the resend's compare cycle.
  always_comb begin
    asked = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (start_waiting[p]) begin
        asked[start_plane[p]] = 1'b1;
      end
    end
    for (int w = 0; w < 4; w++) begin
      resend_health[w] = health[w] & ~asked;
    end
  end

  // Move each offer to the next healthy plane, pipe 0 upwards and pipe 1 downwards
  // An offer moves on whether it is taken or not, so a cell that starts in
  // this cycle never finds its plane offered again in the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_plane <= '0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        {offer_valid[0][w], offer_plane[0][w]} <= first_up(health[w], offer_plane[0][w] + 3'd1);
        {offer_valid[1][w], offer_plane[1][w]} <= first_down(health[w], offer_plane[1][w] - 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_pipe <= 1'b0;
    end else if (collision) begin
      priority_pipe <= !priority_pipe;
    end
  end

  // Register the takes and cell ends of the new cells
  always_comb begin
    pop_take = '0;
    pop_words = '0;
    pop_done = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (start_grant[p]) begin
        pop_take[start_plane[p]] = 1'b1;
        pop_words[start_plane[p]] = {1'b0, start_words[p]} + 3'd1;
      end
      if (cell_done[p]) begin
        pop_done[cell_done_plane[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_take_q <= '0;
      pop_done_q <= '0;
    end else begin
      pop_take_q <= pop_take;
      pop_done_q <= pop_done;
    end
  end

  always_ff @(posedge clk) begin
    pop_words_q <= pop_words;
  end

  // Apply the takes and cell ends of new cells and resends
  always_comb begin
    take = pop_take_q;
    take_words = pop_words_q;
    done = pop_done_q;
    for (int p = 0; p < PIPES; p++) begin
      if (resend_done[p]) begin
        done[resend_done_plane[p]] = 1'b1;
      end
    end
    if (resend_take_valid) begin
      take[resend_take_plane] = 1'b1;
      take_words[resend_take_plane] = {1'b0, resend_take_words} + 3'd1;
    end
  end

  // Keep the lock, space and credit of every plane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      recent <= '0;
      credit_ok <= '0;
      for (int q = 0; q < PLANES; q++) begin
        space[q] <= 4'(TX_WORDS);
        sent[q] <= '0;
        freed[q] <= '0;
      end
    end else begin
      open <= (open | take) & ~done;
      recent <= take;
      for (int q = 0; q < PLANES; q++) begin
        space[q] <= space[q] - {1'b0, take_words[q]} + {3'd0, space_return[q]};
        sent[q] <= sent[q] + {15'd0, take[q]};
        if (credit_valid[q]) begin
          freed[q] <= credit_count[q];
        end
        credit_ok[q] <= (sent[q] - freed[q]) < credit_limit;
      end
    end
  end

  // Check that two cells never open one plane and space never runs out
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   (take & open) == '0);
  for (genvar q = 0; q < PLANES; q++) begin : g_check
    assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                     space[q] >= {1'b0, take_words[q]});
  end

endmodule
