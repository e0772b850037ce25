// NACK arbiter and resend scheduler

module nack_arb
  import rseq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              check_rst_n,
  input  logic                              test_enable,
  input  logic                              init_busy,

  input  logic [PLANES-1:0]                 nack_valid,
  input  logic [PLANES-1:0][HANDLE_W-1:0]   nack_handle,
  input  logic [PLANES-1:0][GEN_W-1:0]      nack_gen,
  output logic [PLANES-1:0]                 nack_ready,

  input  logic [PIPES-1:0]                  retry_valid,
  input  logic [PIPES-1:0][SLOT_W-1:0]      retry_slot,
  input  logic [PIPES-1:0]                  sweep_block,
  input  logic [PIPES-1:0]                  ack_waiting,

  output logic                              arb_valid,
  output logic                              arb_pipe,
  output logic [SLOT_W-1:0]                 arb_slot,
  input  logic [PIPES-1:0][SEQ_W-1:0]       desc_seq,
  input  logic [PIPES-1:0][DEST_W-1:0]      desc_dest,
  input  logic [PIPES-1:0][LEN_W-1:0]       desc_len,
  input  logic [PIPES-1:0][2:0]             desc_plane,
  input  logic [PIPES-1:0]                  resend_room,
  output logic                              resend_write_valid,
  output logic                              resend_write_pipe,

  output logic                              compare_pipe,
  output logic [SLOT_W-1:0]                 compare_slot,
  input  logic [1:0]                        compare_state,
  input  logic [GEN_W-1:0]                  compare_gen,
  input  logic                              compare_release,
  input  logic                              compare_mark,
  output logic                              start_valid,
  output logic                              start_retry,
  output logic                              start_pipe,
  output logic [SLOT_W-1:0]                 start_slot,
  output logic                              pend_valid,
  output logic                              pend_pipe,
  output logic [SLOT_W-1:0]                 pend_slot,

  input  logic [3:0][PLANES-1:0]            resend_health,
  output logic                              resend_take_valid,
  output logic [2:0]                        resend_take_plane,
  output logic [1:0]                        resend_take_words,
  output logic [PIPES-1:0]                  resend_done,
  output logic [PIPES-1:0][2:0]             resend_done_plane,

  output logic [PIPES-1:0]                  replay_read_valid,
  output logic [PIPES-1:0][1:0]             replay_read_word,
  output logic [PIPES-1:0][SLOT_W-1:0]      replay_read_slot,

  output logic [PIPES-1:0]                  bus_valid,
  output logic [PIPES-1:0]                  bus_first,
  output logic [PIPES-1:0]                  bus_last,
  output logic [PIPES-1:0][SEQ_W-1:0]       bus_seq,
  output logic [PIPES-1:0][DEST_W-1:0]      bus_dest,
  output logic [PIPES-1:0][LEN_W-1:0]       bus_len,
  output logic [PIPES-1:0][HANDLE_W-1:0]    bus_handle,
  output logic [PIPES-1:0][GEN_W-1:0]       bus_gen,
  output logic [PIPES-1:0][2:0]             bus_plane,
  output logic [PIPES-1:0]                  hold,
  output logic [PIPES-1:0]                  hold_next,
  output logic [PIPES-1:0]                  resend_reading,
  output logic [PIPES-1:0][SLOT_W-1:0]      resend_slot,

  output logic                              nack_resend,
  output logic                              nack_mismatch,
  output logic                              lone_resend,
  output logic [HANDLE_W-1:0]               lone_handle
);

  localparam logic [1:0] SLOT_SENT = 2'd2;
  localparam logic [1:0] SLOT_PENDING = 2'd3;

  // NACK queues
  logic [PLANES-1:0]                 queue_valid;
  logic [PLANES-1:0][HANDLE_W+GEN_W-1:0] queue_head;
  logic [PLANES-1:0]                 queue_drop;
  logic [PLANES-1:0]                 queue_pop;

  // Grant
  logic [PLANES-1:0]                 nack_candidate;
  logic [PIPES-1:0]                  retry_candidate;
  logic [2:0]                        nack_pointer;
  logic                              nack_pick;
  logic [2:0]                        nack_plane;
  logic                              retry_pick;
  logic                              retry_pipe;
  logic                              retry_turn;
  logic                              retry_first;
  logic                              grant;
  logic [PIPES-1:0]                  retry_busy;
  logic [PIPES-1:0]                  pipe_closed;

  // Read stage
  logic                              read_nack;
  logic [GEN_W-1:0]                  read_gen;
  logic                              read_lone;

  // Compare stage
  logic                              compare_valid;
  logic                              compare_nack;
  logic [GEN_W-1:0]                  compare_expect;
  logic                              compare_lone;
  logic                              last_valid;
  logic                              last_pend;
  logic                              last_pipe;
  logic [SLOT_W-1:0]                 last_slot;
  logic [1:0]                        state_now;
  logic                              nack_match;
  logic                              nack_already;
  logic                              retry_match;
  logic [1:0]                        words;
  logic [2:0]                        recorded_plane;
  logic [3:0]                        plane_choice;
  logic                              can_start;
  logic                              start_now;
  logic                              pend_now;

  // Resend contexts
  logic [PIPES-1:0]                  context_idle;
  logic [PIPES-1:0]                  context_free;
  logic [PIPES-1:0][1:0]             bus_index;
  logic [PIPES-1:0][2:0]             reads_left;
  logic [PIPES-1:0][1:0]             read_index;
  logic [PIPES-1:0][1:0]             cell_words;
  logic [PIPES-1:0][SLOT_W-1:0]      cell_slot;
  logic [PIPES-1:0][GEN_W-1:0]       cell_gen;
  logic [PIPES-1:0][SEQ_W-1:0]       cell_seq;
  logic [PIPES-1:0][DEST_W-1:0]      cell_dest;
  logic [PIPES-1:0][LEN_W-1:0]       cell_len;
  logic [PIPES-1:0][2:0]             cell_plane;

  // Assertion support
  logic                              lone_arrival;
  logic                              lone_queued;
  logic [2:0]                        lone_plane;

  // Find the first set bit from a start, upwards
  function automatic logic [3:0] first_up(input logic [PLANES-1:0] mask, input logic [2:0] start);
    first_up = 4'd0;
    for (int i = PLANES - 1; i >= 0; i--) begin
      if (mask[start + i[2:0]]) begin
        first_up = {1'b1, start + i[2:0]};
      end
    end
  endfunction

  // Queue two NACKs per plane, which the partition's credits never exceed
  for (genvar q = 0; q < PLANES; q++) begin : g_queue
    flit_queue #(.WIDTH(HANDLE_W + GEN_W), .DEPTH(NACK_CREDITS)) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .check_rst_n(check_rst_n),
      .test_enable(test_enable),
      .push     (nack_valid[q]),
      .push_data({nack_handle[q], nack_gen[q]}),
      .pop      (queue_pop[q]),
      .valid    (queue_valid[q]),
      .head     (queue_head[q]),
      .drop     (queue_drop[q])
    );

    assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                     !queue_drop[q]);
  end

  // Grant one request a cycle, NACKs and pending resends taking turns
  // A pipe whose ACK check waits behind this cycle's lookup is passed over
  // once, so that a NACK storm cannot starve its ACKs.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pipe_closed[p] = sweep_block[p] || (ack_waiting[p] && arb_valid && (arb_pipe == p[0])) || init_busy;
    end
    for (int q = 0; q < PLANES; q++) begin
      nack_candidate[q] = queue_valid[q] && !pipe_closed[queue_head[q][HANDLE_W+GEN_W-1]];
    end
    for (int p = 0; p < PIPES; p++) begin
      retry_candidate[p] = retry_valid[p] && !retry_busy[p] && resend_room[p] && (reads_left[p] == 3'd0)
                           && !pipe_closed[p];
    end
    nack_pick = 1'b0;
    nack_plane = 3'd0;
    for (int i = PLANES - 1; i >= 0; i--) begin
      if (nack_candidate[nack_pointer + i[2:0]]) begin
        nack_pick = 1'b1;
        nack_plane = nack_pointer + i[2:0];
      end
    end
    retry_pick = (retry_candidate != '0) && (!nack_pick || retry_turn);
    retry_pipe = retry_candidate[0] ? (retry_candidate[1] && retry_first) : 1'b1;
    grant = nack_pick || retry_pick;
    queue_pop = '0;
    if (nack_pick && !retry_pick) begin
      queue_pop[nack_plane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_pointer <= 3'd0;
      retry_turn <= 1'b0;
      retry_first <= 1'b0;
      nack_ready <= '0;
      arb_valid <= 1'b0;
    end else begin
      if (nack_pick && !retry_pick) begin
        nack_pointer <= nack_plane + 3'd1;
      end
      if (nack_pick && (retry_candidate != '0)) begin
        retry_turn <= !retry_pick;
      end
      if (retry_pick) begin
        retry_first <= !retry_pipe;
      end
      nack_ready <= queue_pop;
      arb_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_pick) begin
      read_nack <= 1'b0;
      arb_pipe <= retry_pipe;
      arb_slot <= retry_slot[retry_pipe];
    end else begin
      read_nack <= 1'b1;
      {arb_pipe, arb_slot, read_gen} <= queue_head[nack_plane];
    end
    read_lone <= lone_queued && nack_pick && !retry_pick && (nack_plane == lone_plane);
  end

  // Keep a pipe's retries apart while one of them is in the pipeline
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      retry_busy[p] = (arb_valid && !read_nack && (arb_pipe == p[0]))
                      || (compare_valid && !compare_nack && (compare_pipe == p[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= arb_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_nack <= read_nack;
    compare_pipe <= arb_pipe;
    compare_slot <= arb_slot;
    compare_expect <= read_gen;
    compare_lone <= read_lone && arb_valid;
  end

  // Compare with the slot as it stands, after the updates of this cycle
  // A timeout that marks the slot in this cycle counts as pending already,
  // because a start decided now reaches the table a cycle later and would
  // clear the mark. The mark also wins over the last compare's start, which
  // finds the slot sent and leaves it so.
  always_comb begin
    state_now = compare_state;
    if (last_valid && (last_pipe == compare_pipe) && (last_slot == compare_slot)) begin
      state_now = last_pend ? SLOT_PENDING : SLOT_SENT;
    end
    if (compare_mark && (compare_state == SLOT_SENT)) begin
      state_now = SLOT_PENDING;
    end
    nack_match = compare_valid && compare_nack && (state_now == SLOT_SENT) && (compare_gen == compare_expect) && !compare_release;
    nack_already = compare_valid && compare_nack && (state_now == SLOT_PENDING) && (compare_gen == compare_expect) && !compare_release;
    retry_match = compare_valid && !compare_nack && (state_now == SLOT_PENDING) && !compare_release;
  end

  // Choose the next healthy plane after the one that last carried the cell
  assign words = desc_len[compare_pipe][7:6];
  assign recorded_plane = desc_plane[compare_pipe];
  assign plane_choice = first_up(resend_health[words], recorded_plane + 3'd1);
  assign can_start = plane_choice[3] && context_idle[compare_pipe] && !init_busy;
  assign start_now = (nack_match || retry_match) && can_start;
  assign pend_now = nack_match && !can_start;

  // Register the outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      start_valid <= 1'b0;
      pend_valid <= 1'b0;
      resend_take_valid <= 1'b0;
      resend_write_valid <= 1'b0;
      nack_resend <= 1'b0;
      nack_mismatch <= 1'b0;
      lone_resend <= 1'b0;
    end else begin
      last_valid <= start_now || pend_now;
      start_valid <= start_now;
      pend_valid <= pend_now;
      resend_take_valid <= start_now;
      resend_write_valid <= start_now;
      nack_resend <= nack_match;
      nack_mismatch <= compare_valid && compare_nack && !nack_match && !nack_already;
      lone_resend <= start_now && compare_lone;
    end
  end

  always_ff @(posedge clk) begin
    last_pend <= pend_now;
    last_pipe <= compare_pipe;
    last_slot <= compare_slot;
    start_retry <= !compare_nack;
    start_pipe <= compare_pipe;
    start_slot <= compare_slot;
    pend_pipe <= compare_pipe;
    pend_slot <= compare_slot;
    resend_take_plane <= plane_choice[2:0];
    resend_take_words <= words;
    resend_write_pipe <= compare_pipe;
    lone_handle <= {compare_pipe, compare_slot};
  end

  // Load an idle context from every compare of its pipe
  // The load does not wait for the start decision, which arrives late in the
  // cycle, and a context that no resend takes is never used. A context is idle
  // once its last word is on the bus and its descriptor row is written, since
  // both are taken from it.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      context_idle[p] = (reads_left[p] == 3'd0) && !bus_valid[p] && resend_room[p];
      context_free[p] = compare_valid && (compare_pipe == p[0]) && context_idle[p];
    end
  end

  // Read the cell from the replay banks, one word a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
      bus_valid <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (start_now && (compare_pipe == p[0])) begin
          reads_left[p] <= {1'b0, words} + 3'd1;
        end else if (reads_left[p] != 3'd0) begin
          reads_left[p] <= reads_left[p] - 3'd1;
        end
        bus_valid[p] <= (reads_left[p] != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (context_free[p]) begin
        read_index[p] <= 2'd0;
        cell_words[p] <= words;
        cell_slot[p] <= compare_slot;
        cell_gen[p] <= compare_gen;
        cell_seq[p] <= desc_seq[p];
        cell_dest[p] <= desc_dest[p];
        cell_len[p] <= desc_len[p];
        cell_plane[p] <= plane_choice[2:0];
      end else begin
        read_index[p] <= read_index[p] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      replay_read_valid[p] = (reads_left[p] != 3'd0);
      replay_read_word[p] = read_index[p];
      replay_read_slot[p] = cell_slot[p];
      resend_reading[p] = (reads_left[p] != 3'd0);
      resend_slot[p] = cell_slot[p];
      hold[p] = (reads_left[p] != 3'd0) || bus_valid[p];
      hold_next[p] = (start_now && (compare_pipe == p[0])) || (reads_left[p] != 3'd0);
    end
  end

  // Stamp the words as the bank data reaches the bus source
  always_ff @(posedge clk) begin
    bus_index <= read_index;
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      bus_first[p] = (bus_index[p] == 2'd0);
      bus_last[p] = (bus_index[p] == cell_words[p]);
      bus_seq[p] = cell_seq[p];
      bus_dest[p] = cell_dest[p];
      bus_len[p] = cell_len[p];
      bus_handle[p] = {p[0], cell_slot[p]};
      bus_gen[p] = cell_gen[p];
      bus_plane[p] = cell_plane[p];
    end
  end

  assign resend_done = bus_valid & bus_last;
  assign resend_done_plane = bus_plane;

  // Track a NACK that arrives with nothing else queued, granted or resending
  assign lone_arrival = (nack_valid != '0) && ((nack_valid & (nack_valid - 1'b1)) == '0) && (queue_valid == '0)
                        && !arb_valid && !compare_valid
                        && (retry_valid == '0) && (hold == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lone_queued <= 1'b0;
    end else begin
      lone_queued <= lone_arrival;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PLANES; q++) begin
      if (nack_valid[q]) begin
        lone_plane <= q[2:0];
      end
    end
  end

  // Check the lone NACK: granted at once, and resent from its compare when it matches
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   lone_queued && !init_busy && (retry_candidate == 0) |-> queue_pop[lone_plane]);
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   compare_lone && nack_match && plane_choice[3] && resend_room[compare_pipe] |-> start_now);

endmodule
