// Cell allocation

module cell_alloc
  import rseq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              check_rst_n,
  input  logic                              test_enable,
  output logic                              init_busy,
  output logic [7:0]                        init_row,

  input  logic [15:0]                       replay_timeout,
  output logic [21:0]                       deadline_base,
  output logic [PIPES-1:0]                  sweep_request,
  output logic [PIPES-1:0]                  sweep_urgent,
  output logic [SLOT_W-1:0]                 sweep_slot,
  output logic [PIPES-1:0]                  sweep_block,
  input  logic [PIPES-1:0]                  sweep_grant,
  input  logic [PIPES-1:0][11:0]            sweep_deadline,

  input  logic [PLANES-1:0]                 ack_valid,
  input  logic [PLANES-1:0][HANDLE_W-1:0]   ack_handle,
  input  logic [PLANES-1:0][GEN_W-1:0]      ack_gen,

  input  logic [PIPES-1:0]                  alloc_take,
  output logic [PIPES-1:0]                  alloc_valid,
  output logic [PIPES-1:0][SLOT_W-1:0]      alloc_slot,
  output logic [PIPES-1:0][GEN_W-1:0]       alloc_gen,

  input  logic [PIPES-1:0]                  complete_valid,
  input  logic [PIPES-1:0][SLOT_W-1:0]      complete_slot,

  input  logic                              lookup_valid,
  input  logic                              lookup_pipe,
  input  logic [SLOT_W-1:0]                 lookup_slot,
  input  logic                              compare_pipe,
  input  logic [SLOT_W-1:0]                 compare_slot,
  output logic [1:0]                        compare_state,
  output logic [GEN_W-1:0]                  compare_gen,
  output logic                              compare_release,
  output logic                              compare_mark,

  input  logic                              start_valid,
  input  logic                              start_retry,
  input  logic                              start_pipe,
  input  logic [SLOT_W-1:0]                 start_slot,
  input  logic                              pend_valid,
  input  logic                              pend_pipe,
  input  logic [SLOT_W-1:0]                 pend_slot,
  input  logic [PIPES-1:0]                  resend_reading,
  input  logic [PIPES-1:0][SLOT_W-1:0]      resend_slot,

  output logic [PIPES-1:0]                  ack_waiting,
  output logic [PIPES-1:0]                  retry_valid,
  output logic [PIPES-1:0][SLOT_W-1:0]      retry_slot,

  output logic [1:0]                        timeout_resends,
  output logic [3:0]                        ack_stale
);

  localparam logic [15:0] TIMEOUT_MAX = 16'd65504;

  logic [21:0]                     cycle;
  logic [15:0]                     timeout_units;
  logic                            timeout_on;
  logic [21:0]                     timeout_ahead;
  logic [PIPES-1:0]                sweep_done;
  logic [PIPES-1:0]                swept_valid;
  logic [SLOT_W-1:0]               swept_slot;
  logic [11:0]                     swept_unit;
  logic [PIPES-1:0]                timeout_valid;
  logic [SLOT_W-1:0]               timeout_slot;
  logic [PIPES-1:0]                timeout_hit;
  logic [PIPES-1:0]                sent_valid;
  logic [PIPES-1:0][SLOT_W-1:0]    sent_slot;
  logic [PIPES-1:0]                pending_valid;
  logic [PIPES-1:0][SLOT_W-1:0]    pending_slot;

  logic [PLANES-1:0]               queue_valid;
  logic [PLANES-1:0][HANDLE_W+GEN_W-1:0] queue_head;
  logic [PLANES-1:0]               queue_pop;
  logic [PLANES-1:0]               queue_drop;
  logic [PIPES-1:0][PLANES-1:0]    ack_candidate;
  logic [PIPES-1:0][2:0]           ack_pointer;
  logic [PIPES-1:0]                ack_pick;
  logic [PIPES-1:0][2:0]           ack_plane;

  logic [PIPES-1:0]                check_valid;
  logic [PIPES-1:0]                check_advance;
  logic [PIPES-1:0]                use_lookup;
  logic [PIPES-1:0]                check_room;
  logic [PIPES-1:0][SLOT_W-1:0]    check_slot;
  logic [PIPES-1:0][GEN_W-1:0]     check_gen;
  logic [PIPES-1:0]                free_valid;
  logic [PIPES-1:0][SLOT_W-1:0]    free_slot;
  logic [PIPES-1:0][GEN_W-1:0]     free_gen;
  logic [PIPES-1:0]                free_apply;
  logic [PIPES-1:0]                check_match;
  logic [PIPES-1:0][1:0]           row_next;
  logic [PIPES-1:0]                row_valid;
  logic [PIPES-1:0][1:0]           row_state;
  logic [PIPES-1:0][GEN_W-1:0]     row_gen;
  logic [PIPES-1:0][SLOT_W-1:0]    row_slot;
  logic [PIPES-1:0][GEN_W-1:0]     row_ack_gen;

  logic [PIPES-1:0][SLOT_W-1:0]    read_slot;
  logic [PIPES-1:0][1:0]           read_state;
  logic [PIPES-1:0][GEN_W-1:0]     read_gen;
  logic [PIPES-1:0]                release_valid;
  logic [PIPES-1:0][SLOT_W-1:0]    release_slot;
  logic [PIPES-1:0][GEN_W-1:0]     release_gen;
  logic [11:0]                     stale_events;
  logic [11:0]                     stale_events_q;
  logic [PIPES-1:0][1:0]           lookup_state;
  logic [PIPES-1:0][1:0]           lookup_state_q;
  logic [PIPES-1:0][GEN_W-1:0]     lookup_gen_q;
  logic [3:0]                      stale_sum;

  // Give a slot's state as it stands after the updates of this cycle
  function automatic logic [1:0] settled(input logic [1:0] state, input int p, input logic [SLOT_W-1:0] slot);
    settled = state;
    if (release_valid[p] && (release_slot[p] == slot)) begin
      settled = 2'd0;
    end else if (sent_valid[p] && (sent_slot[p] == slot) && state[0]) begin
      settled = 2'd2;
    end else if (pending_valid[p] && (pending_slot[p] == slot) && (state == 2'd2)) begin
      settled = 2'd3;
    end
  endfunction

  // Sweep the slots once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= 8'd0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Count cycles for the replay timeout
  // Values above 65,504 are taken as 65,504, because a deadline of 12 bits in
  // units of 1024 cycles must stay less than one wrap ahead of the sweep.
  always_ff @(posedge clk) begin
    timeout_units <= (replay_timeout > TIMEOUT_MAX) ? TIMEOUT_MAX : replay_timeout;
    timeout_on <= (replay_timeout != 16'd0);
    timeout_ahead <= {timeout_units, 6'd0} + 22'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      deadline_base <= '0;
    end else begin
      cycle <= cycle + 22'd1;
      deadline_base <= cycle + timeout_ahead;
    end
  end

  // Visit slot s of both pipes in cycles 4s to 4s + 3 of every 1024
  // From the third cycle of a visit the sweep read goes ahead of the
  // stamper, and in that cycle a NACK grant for the pipe is held if an
  // arbiter read took the port, so every visit happens.
  assign sweep_slot = cycle[9:2];

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      sweep_request[p] = !init_busy && timeout_on && !sweep_done[p];
      sweep_urgent[p] = cycle[1];
      sweep_block[p] = sweep_request[p] && (cycle[1:0] == 2'd2) && lookup_valid && (lookup_pipe == p[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= '0;
      swept_valid <= '0;
      timeout_valid <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        sweep_done[p] <= (cycle[1:0] != 2'd3) && (sweep_done[p] || sweep_grant[p]);
        swept_valid[p] <= sweep_grant[p];
        timeout_valid[p] <= swept_valid[p] && (sweep_deadline[p] == swept_unit);
      end
    end
  end

  always_ff @(posedge clk) begin
    swept_slot <= sweep_slot;
    swept_unit <= cycle[21:10];
    timeout_slot <= swept_slot;
  end

  // Queue the ACKs of every plane
  for (genvar q = 0; q < PLANES; q++) begin : g_ack_queue
    flit_queue #(.WIDTH(HANDLE_W + GEN_W), .DEPTH(4)) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .check_rst_n(check_rst_n),
      .test_enable(test_enable),
      .push     (ack_valid[q]),
      .push_data({ack_handle[q], ack_gen[q]}),
      .pop      (queue_pop[q]),
      .valid    (queue_valid[q]),
      .head     (queue_head[q]),
      .drop     (queue_drop[q])
    );
  end

  // Pick one ACK per pipe, round robin, while the check stage can take it
  always_comb begin
    queue_pop = '0;
    for (int p = 0; p < PIPES; p++) begin
      for (int q = 0; q < PLANES; q++) begin
        ack_candidate[p][q] = queue_valid[q] && (queue_head[q][HANDLE_W+GEN_W-1] == p[0]) && check_room[p] && !init_busy;
      end
      ack_pick[p] = 1'b0;
      ack_plane[p] = 3'd0;
      for (int i = PLANES - 1; i >= 0; i--) begin
        if (ack_candidate[p][ack_pointer[p] + i[2:0]]) begin
          ack_pick[p] = 1'b1;
          ack_plane[p] = ack_pointer[p] + i[2:0];
        end
      end
      if (ack_pick[p]) begin
        queue_pop[ack_plane[p]] = 1'b1;
      end
    end
  end

  // Share each pipe's slot port, a lookup ahead of an ACK
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      use_lookup[p] = lookup_valid && (lookup_pipe == p[0]);
      check_advance[p] = !use_lookup[p];
      check_room[p] = !check_valid[p] || check_advance[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pointer <= '0;
      check_valid <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (ack_pick[p]) begin
          ack_pointer[p] <= ack_plane[p] + 3'd1;
        end
        if (check_room[p]) begin
          check_valid[p] <= ack_pick[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (check_room[p]) begin
        check_slot[p] <= queue_head[ack_plane[p]][GEN_W +: SLOT_W];
        check_gen[p] <= queue_head[ack_plane[p]][GEN_W-1:0];
      end
    end
  end

  // Read each ACK's slot, as it will stand after this cycle's updates
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      read_slot[p] = use_lookup[p] ? lookup_slot : check_slot[p];
      row_next[p] = settled(read_state[p], p, check_slot[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      row_valid <= check_valid & check_advance;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      row_state[p] <= row_next[p];
      row_gen[p] <= read_gen[p];
      row_slot[p] <= check_slot[p];
      row_ack_gen[p] <= check_gen[p];
    end
  end

  // Tell the arbiter which pipes hold an ACK at the slot port
  assign ack_waiting = check_valid;

  // Compare the ACK with the row, after the release applied in this cycle
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      check_match[p] = row_state[p][1] && (row_gen[p] == row_ack_gen[p])
                       && !(free_valid[p] && (free_slot[p] == row_slot[p]));
      free_apply[p] = free_valid[p] && !(resend_reading[p] && (resend_slot[p] == free_slot[p]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
    end else begin
      free_valid <= row_valid & check_match;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      free_slot[p] <= row_slot[p];
      free_gen[p] <= row_ack_gen[p] + 8'd1;
    end
  end

  // Release the slot unless a resend is reading it, or clear it in the sweep
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      release_valid[p] = init_busy || free_apply[p];
      release_slot[p] = init_busy ? init_row : free_slot[p];
      release_gen[p] = init_busy ? 8'd0 : free_gen[p];
    end
  end

  // Keep the slots of each pipe
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    slot_table u_slots (
      .clk           (clk),
      .rst_n         (rst_n),
      .check_rst_n   (check_rst_n),
      .init_busy     (init_busy),
      .test_enable   (test_enable),
      .read_slot     (read_slot[p]),
      .read_state    (read_state[p]),
      .read_gen      (read_gen[p]),
      .release_valid (release_valid[p]),
      .release_slot  (release_slot[p]),
      .release_gen   (release_gen[p]),
      .complete_valid(complete_valid[p]),
      .complete_slot (complete_slot[p]),
      .start_valid   (start_valid && (start_pipe == p[0])),
      .start_retry   (start_retry),
      .start_slot    (start_slot),
      .pend_valid    (pend_valid && (pend_pipe == p[0])),
      .pend_slot     (pend_slot),
      .timeout_valid (timeout_valid[p]),
      .timeout_slot  (timeout_slot),
      .timeout_hit   (timeout_hit[p]),
      .sent_valid    (sent_valid[p]),
      .sent_slot     (sent_slot[p]),
      .pending_valid (pending_valid[p]),
      .pending_slot  (pending_slot[p]),
      .take          (alloc_take[p]),
      .alloc_valid   (alloc_valid[p]),
      .alloc_slot    (alloc_slot[p]),
      .alloc_gen     (alloc_gen[p]),
      .retry_valid   (retry_valid[p]),
      .retry_slot    (retry_slot[p])
    );
  end

  // Look up the slot of a granted request, as it will stand after this cycle's updates
  // Both pipes' rows are registered and the compare picks its own, which
  // keeps the pipe select out of the 256-way read.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      lookup_state[p] = settled(read_state[p], p, lookup_slot);
    end
  end

  always_ff @(posedge clk) begin
    lookup_state_q <= lookup_state;
    lookup_gen_q <= read_gen;
  end

  assign compare_state = lookup_state_q[compare_pipe];
  assign compare_gen = lookup_gen_q[compare_pipe];

  // Let a release in the cycle of the compare win over it
  assign compare_release = free_apply[compare_pipe] && (free_slot[compare_pipe] == compare_slot);

  // Tell the compare that this cycle's pending update names its slot
  assign compare_mark = pending_valid[compare_pipe] && (pending_slot[compare_pipe] == compare_slot);

  // Count stale ACKs and timeouts
  always_comb begin
    stale_sum = '0;
    for (int i = 0; i < 12; i++) begin
      stale_sum = stale_sum + {3'd0, stale_events_q[i]};
    end
  end

  assign stale_events = {row_valid & ~check_match, free_valid & ~free_apply, queue_drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_events_q <= '0;
      ack_stale <= '0;
      timeout_resends <= '0;
    end else begin
      stale_events_q <= stale_events;
      ack_stale <= stale_sum;
      timeout_resends <= {1'b0, timeout_hit[0]} + {1'b0, timeout_hit[1]};
    end
  end

  // Check that a picked ACK always finds the check stage free
  for (genvar p = 0; p < PIPES; p++) begin : g_check
    assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                     ack_pick[p] |-> check_room[p]);
  end

endmodule
