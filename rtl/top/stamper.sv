// Stamper

module stamper
  import rseq_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     check_rst_n,
  input  logic                     init_done,
  input  logic                     hold,

  input  logic [1:0]               entry_valid,
  input  logic [1:0]               entry_start,
  input  logic [1:0]               entry_last,
  input  logic [1:0][1:0]          entry_word,
  input  logic [1:0][DEST_W-1:0]   entry_dest,
  input  logic [1:0][LEN_W-1:0]    entry_len,
  input  logic                     head,
  input  logic                     write_valid,
  input  logic                     write_entry,
  output logic                     pop,

  output logic                     seq_request,
  output logic [DEST_W-1:0]        seq_dest,
  output logic [3:0]               seq_age,
  output logic                     seq_rest,
  output logic [DEST_W-1:0]        seq_rest_dest,
  output logic [3:0]               seq_rest_age,
  input  logic                     seq_grant,
  input  logic                     seq_result_valid,
  input  logic [SEQ_W-1:0]         seq_result,

  input  logic                     alloc_valid,
  input  logic [SLOT_W-1:0]        alloc_slot,
  input  logic [GEN_W-1:0]         alloc_gen,
  output logic                     alloc_take,

  output logic                     start_request,
  output logic                     start_waiting,
  output logic [1:0]               start_words,
  input  logic                     start_grant,
  input  logic [2:0]               start_plane,
  output logic                     cell_done,
  output logic [2:0]               cell_done_plane,

  input  logic                     port_free,
  output logic                     desc_valid,
  output logic [SLOT_W-1:0]        desc_slot,
  output logic [SEQ_W-1:0]         desc_seq,
  output logic [DEST_W-1:0]        desc_dest,
  output logic [LEN_W-1:0]         desc_len,
  output logic [2:0]               desc_plane,

  output logic                     replay_valid,
  output logic [1:0]               replay_word,
  output logic [SLOT_W-1:0]        replay_slot,

  output logic                     bus_valid,
  output logic                     bus_first,
  output logic                     bus_last,
  output logic [SEQ_W-1:0]         bus_seq,
  output logic [DEST_W-1:0]        bus_dest,
  output logic [LEN_W-1:0]         bus_len,
  output logic [HANDLE_W-1:0]      bus_handle,
  output logic [GEN_W-1:0]         bus_gen,
  output logic [2:0]               bus_plane,
  output logic                     patch_valid,
  output logic [SEQ_W-1:0]         patch_seq
);

  logic                     next;
  logic [1:0]               seq_valid;
  logic [1:0][SEQ_W-1:0]    seq_value;
  logic [1:0]               inflight;
  logic                     result_entry;
  logic                     seq_late;
  logic                     head_seq_known;
  logic [SEQ_W-1:0]         cell_seq_now;
  logic                     pending_valid;
  logic [SLOT_W-1:0]        pending_slot;
  logic [SEQ_W-1:0]         pending_seq;
  logic                     pending_seq_late;
  logic [DEST_W-1:0]        pending_dest;
  logic [LEN_W-1:0]         pending_len;
  logic [2:0]               pending_plane;
  logic [1:0]               need;
  logic                     request_entry;
  logic [1:0][3:0]          age;

  logic                     head_valid;
  logic                     head_start;
  logic                     head_last;
  logic                     head_seq_ready;
  logic [SEQ_W-1:0]         head_seq;
  logic                     word_ok;
  logic                     pop_start;
  logic                     pop_more;

  logic                     cell_open;
  logic [SLOT_W-1:0]        cell_slot;
  logic [GEN_W-1:0]         cell_gen;
  logic [SEQ_W-1:0]         cell_seq;
  logic [DEST_W-1:0]        cell_dest;
  logic [LEN_W-1:0]         cell_len;
  logic [2:0]               cell_plane;

  logic [SLOT_W-1:0]        word_slot;
  logic [GEN_W-1:0]         word_gen;
  logic [SEQ_W-1:0]         word_seq;
  logic [DEST_W-1:0]        word_dest;
  logic [LEN_W-1:0]         word_len;
  logic [2:0]               word_plane;

  assign next = !head;
  assign head_valid = entry_valid[head];
  assign head_start = entry_start[head];
  assign head_last = entry_last[head];

  // Look up the sequence of the oldest first word without one
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      need[e] = entry_valid[e] && entry_start[e] && !seq_valid[e] && !inflight[e];
    end
  end

  assign request_entry = need[head] ? head : next;
  assign seq_request = init_done && (need[head] || need[next]);
  assign seq_dest = entry_dest[request_entry];
  assign seq_age = age[request_entry];
  assign seq_rest = init_done && need[head] && need[next];
  assign seq_rest_dest = entry_dest[next];
  assign seq_rest_age = age[next];

  // Age every entry so the table keeps the acceptance order of the pipes
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (write_valid && (write_entry == e[0])) begin
        age[e] <= 4'd0;
      end else if (age[e] != 4'd15) begin
        age[e] <= age[e] + 4'd1;
      end
    end
  end

  // Follow each granted read to its result in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (seq_grant && (request_entry == e[0])) begin
          inflight[e] <= 1'b1;
        end else if (seq_result_valid && (result_entry == e[0])) begin
          inflight[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    result_entry <= request_entry;
  end

  // Keep each entry's sequence until its word leaves
  // A result whose first word has already left belongs to the open cell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 2'b00;
    end else begin
      if (seq_result_valid && !seq_late) begin
        seq_valid[result_entry] <= 1'b1;
      end
      if (pop) begin
        seq_valid[head] <= 1'b0;
      end
      if (write_valid) begin
        seq_valid[write_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_result_valid) begin
      seq_value[result_entry] <= seq_result;
    end
  end

  // Let a first word leave in the cycle its lookup is granted
  // Its sequence comes from the table one cycle later and is written into
  // the pipe bus's first repeater, so the ingress never waits for the lookup.
  assign head_seq_known = seq_valid[head] || (seq_result_valid && !seq_late && (result_entry == head));
  assign head_seq_ready = head_seq_known || (seq_grant && (request_entry == head));
  assign head_seq = seq_valid[head] ? seq_value[head] : seq_result;

  // Pop the head word
  // A last word leaves its descriptor row in the pending register, so it
  // waits while that register holds a row that the port cannot take now.
  assign word_ok = init_done && head_valid && !hold && (!head_last || !pending_valid || port_free);
  assign start_request = word_ok && head_start && !cell_open && head_seq_ready && alloc_valid;
  assign start_words = entry_len[head][7:6];
  assign start_waiting = init_done && head_valid && head_start && !cell_open;
  assign pop_start = start_request && start_grant;
  assign pop_more = word_ok && !head_start && cell_open;
  assign pop = pop_start || pop_more;
  assign alloc_take = pop_start;

  // Keep the open cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      seq_late <= 1'b0;
    end else begin
      if (pop) begin
        cell_open <= !head_last;
      end
      seq_late <= pop_start && !head_seq_known;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_start) begin
      cell_slot <= alloc_slot;
      cell_gen <= alloc_gen;
      cell_seq <= head_seq;
      cell_dest <= entry_dest[head];
      cell_len <= entry_len[head];
      cell_plane <= start_plane;
    end else if (seq_late) begin
      cell_seq <= seq_result;
    end
  end

  assign cell_seq_now = seq_late ? seq_result : cell_seq;
  assign patch_valid = seq_late;
  assign patch_seq = seq_result;

  // Stamp the word
  assign word_slot = head_start ? alloc_slot : cell_slot;
  assign word_gen = head_start ? alloc_gen : cell_gen;
  assign word_seq = head_start ? head_seq : cell_seq_now;
  assign word_dest = head_start ? entry_dest[head] : cell_dest;
  assign word_len = head_start ? entry_len[head] : cell_len;
  assign word_plane = head_start ? start_plane : cell_plane;

  assign bus_valid = pop;
  assign bus_first = head_start;
  assign bus_last = head_last;
  assign bus_seq = word_seq;
  assign bus_dest = word_dest;
  assign bus_len = word_len;
  assign bus_handle = {PIPE[0], word_slot};
  assign bus_gen = word_gen;
  assign bus_plane = word_plane;

  assign replay_valid = pop;
  assign replay_word = entry_word[head];
  assign replay_slot = word_slot;

  // Hold the descriptor row of a finished cell until the port takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pop && head_last) begin
      pending_valid <= 1'b1;
    end else if (port_free) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_last) begin
      pending_slot <= word_slot;
      pending_seq <= word_seq;
      pending_seq_late <= head_start && !head_seq_known;
      pending_dest <= word_dest;
      pending_len <= word_len;
      pending_plane <= word_plane;
    end else if (pending_seq_late) begin
      pending_seq <= seq_result;
      pending_seq_late <= 1'b0;
    end
  end

  assign desc_valid = pending_valid;
  assign desc_slot = pending_slot;
  assign desc_seq = pending_seq_late ? seq_result : pending_seq;
  assign desc_dest = pending_dest;
  assign desc_len = pending_len;
  assign desc_plane = pending_plane;

  assign cell_done = pop && head_last;
  assign cell_done_plane = word_plane;

  // Check that cells never interleave on the pipe
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   pop |-> (head_start != cell_open));
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   seq_late |-> seq_result_valid);

endmodule
