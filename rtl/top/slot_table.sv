// Slot table of one pipe

module slot_table
  import rseq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_rst_n,
  input  logic                 init_busy,
  input  logic                 test_enable,

  input  logic [SLOT_W-1:0]    read_slot,
  output logic [1:0]           read_state,
  output logic [GEN_W-1:0]     read_gen,

  input  logic                 release_valid,
  input  logic [SLOT_W-1:0]    release_slot,
  input  logic [GEN_W-1:0]     release_gen,
  input  logic                 complete_valid,
  input  logic [SLOT_W-1:0]    complete_slot,
  input  logic                 start_valid,
  input  logic                 start_retry,
  input  logic [SLOT_W-1:0]    start_slot,
  input  logic                 pend_valid,
  input  logic [SLOT_W-1:0]    pend_slot,
  input  logic                 timeout_valid,
  input  logic [SLOT_W-1:0]    timeout_slot,
  output logic                 timeout_hit,
  output logic                 sent_valid,
  output logic [SLOT_W-1:0]    sent_slot,
  output logic                 pending_valid,
  output logic [SLOT_W-1:0]    pending_slot,

  input  logic                 take,
  output logic                 alloc_valid,
  output logic [SLOT_W-1:0]    alloc_slot,
  output logic [GEN_W-1:0]     alloc_gen,

  output logic                 retry_valid,
  output logic [SLOT_W-1:0]    retry_slot
);

  localparam int SLOTS = 256;
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_SENT = 2'd2;
  localparam logic [1:0] SLOT_PENDING = 2'd3;

  logic [SLOTS-1:0][1:0]       state;
  logic [SLOTS-1:0][GEN_W-1:0] gen;
  logic [SLOTS-1:0]            gen_clock;

  logic [SLOTS-1:0]            release_hit;
  logic [SLOTS-1:0]            reserve_hit;
  logic [SLOTS-1:0]            sent_hit;
  logic [SLOTS-1:0]            pend_hit;
  logic                        complete_now;
  logic [SLOT_W-1:0]           complete_now_slot;
  logic                        complete_wait;
  logic [SLOT_W-1:0]           complete_wait_slot;
  logic                        timeout_now;
  logic [SLOT_W-1:0]           timeout_now_slot;
  logic                        timeout_wait;
  logic [SLOT_W-1:0]           timeout_wait_slot;
  logic [SLOTS-1:0]            sent;
  logic [SLOTS-1:0]            pending;

  logic                        phase;
  logic                        search_valid;
  logic                        search_half;
  logic [7:0]                  search_any;
  logic [7:0][3:0]             search_first;
  logic [2:0]                  search_group;
  logic                        reserve;
  logic [SLOT_W-1:0]           reserve_slot;
  logic                        gen_stage_valid;
  logic [SLOT_W-1:0]           gen_stage_slot;
  logic [GEN_W-1:0]            gen_stage_value;
  logic [3:0][SLOT_W+GEN_W-1:0] ready;
  logic [1:0]                  ready_read;
  logic [1:0]                  ready_write;
  logic [2:0]                  ready_count;

  logic [15:0]                 scan_any;
  logic [15:0][3:0]            scan_first;
  logic [3:0]                  scan_group;
  logic [SLOT_W-1:0]           scan_last;
  logic [SLOT_W-1:0]           scan_from;
  logic [3:0]                  scan_from_group;
  logic                        scan_after_any;
  logic [3:0]                  scan_after_first;
  logic [15:0]                 scan_later;

  // Find the lowest set bit of a 16-bit group
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    lowest16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest16 = i[3:0];
      end
    end
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    lowest8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest8 = i[2:0];
      end
    end
  endfunction

  // Merge the events that lead to one state, holding the later one a cycle when two meet
  // A start and a completion meet at most once per resend, because the
  // stamper's pipe is held while the resend reads, and sweep visits of a pipe
  // are four cycles apart, so one held event never meets a second.
  assign complete_now = complete_wait || complete_valid;
  assign complete_now_slot = complete_wait ? complete_wait_slot : complete_slot;
  assign timeout_now = timeout_wait || timeout_valid;
  assign timeout_now_slot = timeout_wait ? timeout_wait_slot : timeout_slot;

  assign sent_valid = start_valid || complete_now;
  assign sent_slot = start_valid ? start_slot : complete_now_slot;
  assign pending_valid = pend_valid || timeout_now;
  assign pending_slot = pend_valid ? pend_slot : timeout_now_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_wait <= 1'b0;
      timeout_wait <= 1'b0;
    end else begin
      complete_wait <= (start_valid && complete_now) || (complete_wait && complete_valid);
      timeout_wait <= (pend_valid && timeout_now) || (timeout_wait && timeout_valid);
    end
  end

  always_ff @(posedge clk) begin
    complete_wait_slot <= (complete_wait && !start_valid) ? complete_slot : complete_now_slot;
    timeout_wait_slot <= (timeout_wait && !pend_valid) ? timeout_slot : timeout_now_slot;
  end

  // Decode the events
  assign release_hit = release_valid ? (SLOTS'(1) << release_slot) : '0;
  assign reserve_hit = reserve ? (SLOTS'(1) << reserve_slot) : '0;
  assign sent_hit = sent_valid ? (SLOTS'(1) << sent_slot) : '0;
  assign pend_hit = pending_valid ? (SLOTS'(1) << pending_slot) : '0;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      sent[i] = (state[i] == SLOT_SENT);
      pending[i] = (state[i] == SLOT_PENDING);
    end
  end

  // Step every slot
  // State and generation have no reset, because the initialization sweep
  // releases every slot with generation 0 before anything reads them. A
  // completion finds its slot filling and a start finds it pending, so one
  // event turns either into sent.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (release_hit[i]) begin
        state[i] <= SLOT_FREE;
      end else if (reserve_hit[i]) begin
        state[i] <= SLOT_FILLING;
      end else if (sent_hit[i] && (state[i][0] == 1'b1)) begin
        state[i] <= SLOT_SENT;
      end else if (pend_hit[i] && sent[i]) begin
        state[i] <= SLOT_PENDING;
      end
    end
  end

  // Write a slot's generation only when it is released
  for (genvar i = 0; i < SLOTS; i++) begin : g_gen
    clock_gate u_gen_gate (
      .clk        (clk),
      .enable     (release_hit[i]),
      .test_enable(test_enable),
      .clk_gated  (gen_clock[i])
    );

    logic [GEN_W-1:0] value;

    always_ff @(posedge gen_clock[i]) begin
      value <= release_gen;
    end

    assign gen[i] = value;
  end

  // Read one slot for an ACK or a compare
  assign read_state = state[read_slot];
  assign read_gen = gen[read_slot];

  // Read the reserved slot's generation on a second port
  // Allocation stays off the port of ACKs and lookups, so that a pipe can
  // release one ACK a cycle while it allocates.
  assign gen_stage_value = gen[gen_stage_slot];

  // Report a timeout that marks a sent cell, unless an ACK frees it now
  assign timeout_hit = timeout_now && !pend_valid && |(pend_hit & sent)
                       && !(release_valid && (release_slot == timeout_now_slot));

  // Search the two halves for a free slot on alternate cycles
  // A half is searched every second cycle, so its last reservation is always
  // in the state that the next search reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      search_valid <= 1'b0;
    end else begin
      phase <= !phase;
      search_valid <= !init_busy;
    end
  end

  always_ff @(posedge clk) begin
    search_half <= phase;
    for (int g = 0; g < 8; g++) begin
      logic [15:0] free_bits;
      for (int j = 0; j < 16; j++) begin
        free_bits[j] = (state[128 * phase + 16 * g + j] == SLOT_FREE);
      end
      search_any[g] <= |free_bits;
      search_first[g] <= lowest16(free_bits);
    end
  end

  // Reserve the slot found while the ready queue has room
  assign search_group = lowest8(search_any);
  assign reserve_slot = {search_half, search_group, search_first[search_group]};
  assign reserve = search_valid && !init_busy && (search_any != '0)
                   && ({2'b00, gen_stage_valid} + ready_count < 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_stage_valid <= 1'b0;
    end else begin
      gen_stage_valid <= reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      gen_stage_slot <= reserve_slot;
    end
  end

  // Queue the reserved slots with their generations
  assign ready_write = ready_read + ready_count[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_read <= 2'd0;
      ready_count <= 3'd0;
    end else begin
      if (take) begin
        ready_read <= ready_read + 2'd1;
      end
      ready_count <= ready_count + {2'b00, gen_stage_valid} - {2'b00, take};
    end
  end

  always_ff @(posedge clk) begin
    if (gen_stage_valid) begin
      ready[ready_write] <= {gen_stage_slot, gen_stage_value};
    end
  end

  assign alloc_valid = (ready_count != 3'd0);
  assign {alloc_slot, alloc_gen} = ready[ready_read];

  // Scan for pending resends in cyclic order, from the slot after the last scan start
  // NACK starts leave the order alone, so that NACKs cannot hold a pending
  // cell back. The order moves in the cycle in which a start reaches the
  // table, and the next cycle's offer, scanned in the old order, is withheld.
  assign scan_from = (start_valid && start_retry) ? start_slot : scan_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_last <= '1;
    end else begin
      scan_last <= scan_from;
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] after_bits;
    for (int g = 0; g < 16; g++) begin
      scan_any[g] <= |pending[16 * g +: 16];
      scan_first[g] <= lowest16(pending[16 * g +: 16]);
    end
    after_bits = pending[16 * scan_from[7:4] +: 16] & (16'hFFFE << scan_from[3:0]);
    scan_from_group <= scan_from[7:4];
    scan_after_any <= |after_bits;
    scan_after_first <= lowest16(after_bits);
  end

  // Pick the rest of the start's group, then the groups above it, then wrap around
  assign scan_later = scan_any & (16'hFFFE << scan_from_group);
  assign scan_group = (scan_later != '0) ? lowest16(scan_later) : lowest16(scan_any);

  // Take the scan from the cycle after the sweep's end, because the sweep
  // clears the last slot in the edge that ends it and the scan of that
  // cycle still holds the slot's state from before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= search_valid && (scan_any != '0) && !(start_valid && start_retry);
    end
  end

  always_ff @(posedge clk) begin
    retry_slot <= scan_after_any ? {scan_from_group, scan_after_first} : {scan_group, scan_first[scan_group]};
  end

  // Check the allocation queue
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   take |-> alloc_valid);
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   !(complete_wait && complete_valid && start_valid));
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   !(timeout_wait && timeout_valid && pend_valid));
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   ready_count <= 3'd3);

endmodule
