// Pipe bus and return repeaters

module pipe_bus
  import rseq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              check_rst_n,

  input  logic [PIPES-1:0]                  new_valid,
  input  logic [PIPES-1:0]                  new_first,
  input  logic [PIPES-1:0]                  new_last,
  input  logic [PIPES-1:0][SEQ_W-1:0]       new_seq,
  input  logic [PIPES-1:0][DEST_W-1:0]      new_dest,
  input  logic [PIPES-1:0][LEN_W-1:0]       new_len,
  input  logic [PIPES-1:0][HANDLE_W-1:0]    new_handle,
  input  logic [PIPES-1:0][GEN_W-1:0]       new_gen,
  input  logic [PIPES-1:0][2:0]             new_plane,
  input  logic [PIPES-1:0][WORD_W-1:0]      new_data,
  input  logic [PIPES-1:0]                  new_patch_valid,
  input  logic [PIPES-1:0][SEQ_W-1:0]       new_patch_seq,

  input  logic [PIPES-1:0]                  resend_valid,
  input  logic [PIPES-1:0]                  resend_first,
  input  logic [PIPES-1:0]                  resend_last,
  input  logic [PIPES-1:0][SEQ_W-1:0]       resend_seq,
  input  logic [PIPES-1:0][DEST_W-1:0]      resend_dest,
  input  logic [PIPES-1:0][LEN_W-1:0]       resend_len,
  input  logic [PIPES-1:0][HANDLE_W-1:0]    resend_handle,
  input  logic [PIPES-1:0][GEN_W-1:0]       resend_gen,
  input  logic [PIPES-1:0][2:0]             resend_plane,
  input  logic [PIPES-1:0][WORD_W-1:0]      resend_data,

  output logic [PLANES-1:0]                 pipe_valid,
  output logic [PLANES-1:0]                 pipe_first,
  output logic [PLANES-1:0]                 pipe_last,
  output logic [PLANES-1:0][WORD_W-1:0]     pipe_data,
  output logic [PLANES-1:0][SEQ_W-1:0]      pipe_seq,
  output logic [PLANES-1:0][DEST_W-1:0]     pipe_dest,
  output logic [PLANES-1:0][LEN_W-1:0]      pipe_len,
  output logic [PLANES-1:0][HANDLE_W-1:0]   pipe_handle,
  output logic [PLANES-1:0][GEN_W-1:0]      pipe_gen,
  output logic [PLANES-1:0]                 pipe_resend,

  input  logic [PLANES-1:0]                 port_ack_valid,
  input  logic [PLANES-1:0][HANDLE_W-1:0]   port_ack_handle,
  input  logic [PLANES-1:0][GEN_W-1:0]      port_ack_gen,
  input  logic [PLANES-1:0]                 port_nack_valid,
  input  logic [PLANES-1:0][HANDLE_W-1:0]   port_nack_handle,
  input  logic [PLANES-1:0][GEN_W-1:0]      port_nack_gen,
  input  logic [PLANES-1:0]                 port_credit_valid,
  input  logic [PLANES-1:0][CREDIT_W-1:0]   port_credit_count,
  input  logic [PLANES-1:0]                 port_space_return,
  input  logic [PLANES-1:0]                 port_link_aligned,
  input  logic [PLANES-1:0]                 port_link_confirmed,
  input  logic [PLANES-1:0][1:0]            port_eb_overflow,
  input  logic [PLANES-1:0][1:0]            port_eb_underflow,
  input  logic [PLANES-1:0]                 port_nack_drop,
  input  logic [PLANES-1:0]                 port_flit_error,
  input  logic [PLANES-1:0]                 port_session_drop,
  input  logic [PLANES-1:0]                 port_realign,

  output logic [PLANES-1:0]                 ack_valid,
  output logic [PLANES-1:0][HANDLE_W-1:0]   ack_handle,
  output logic [PLANES-1:0][GEN_W-1:0]      ack_gen,
  output logic [PLANES-1:0]                 nack_valid,
  output logic [PLANES-1:0][HANDLE_W-1:0]   nack_handle,
  output logic [PLANES-1:0][GEN_W-1:0]      nack_gen,
  output logic [PLANES-1:0]                 credit_valid,
  output logic [PLANES-1:0][CREDIT_W-1:0]   credit_count,
  output logic [PLANES-1:0]                 space_return,
  output logic [PLANES-1:0]                 link_aligned,
  output logic [PLANES-1:0]                 link_confirmed,
  output logic [PLANES-1:0][1:0]            eb_overflow,
  output logic [PLANES-1:0][1:0]            eb_underflow,
  output logic [PLANES-1:0]                 nack_drop,
  output logic [PLANES-1:0]                 flit_error,
  output logic [PLANES-1:0]                 session_drop,
  output logic [PLANES-1:0]                 realign,

  input  logic [PLANES-1:0]                 nack_ready,
  input  logic [PLANES-1:0]                 link_enable,
  input  logic [SESSION_W-1:0]              link_session,
  output logic [PLANES-1:0]                 port_nack_ready,
  output logic [PLANES-1:0]                 port_link_enable,
  output logic [SESSION_W-1:0]              port_link_session
);

  typedef struct packed {
    logic                first;
    logic                last;
    logic [SEQ_W-1:0]    seq;
    logic [DEST_W-1:0]   dest;
    logic [LEN_W-1:0]    len;
    logic [HANDLE_W-1:0] handle;
    logic [GEN_W-1:0]    gen;
    logic                resend;
    logic [WORD_W-1:0]   data;
  } bus_word_t;

  bus_word_t [PIPES-1:0]  source_word;
  logic [PIPES-1:0]       source_valid;
  logic [PIPES-1:0][PLANES-1:0] source_plane;
  bus_word_t [PIPES-1:0]  patched_word;
  bus_word_t [PIPES-1:0]  repeat_word_n;
  logic [PIPES-1:0]       repeat_valid;
  logic [PIPES-1:0][PLANES-1:0] repeat_plane;
  bus_word_t [PIPES-1:0]  trunk_word;
  logic [PIPES-1:0]       trunk_valid;
  logic [PIPES-1:0][PLANES-1:0] trunk_plane;
  logic [PLANES-1:0]      select0;
  logic [PLANES-1:0]      select1;

  // Load the bus source: a resend word, else a new word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
    end else begin
      source_valid <= new_valid | resend_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (resend_valid[p]) begin
        source_word[p] <= '{resend_first[p], resend_last[p], resend_seq[p], resend_dest[p], resend_len[p],
                            resend_handle[p], resend_gen[p], 1'b1, resend_data[p]};
        source_plane[p] <= PLANES'(1) << resend_plane[p];
      end else begin
        source_word[p] <= '{new_first[p], new_last[p], new_seq[p], new_dest[p], new_len[p],
                            new_handle[p], new_gen[p], 1'b0, new_data[p]};
        source_plane[p] <= PLANES'(1) << new_plane[p];
      end
    end
  end

  // Write a first word's late sequence into the first repeater
  always_comb begin
    patched_word = source_word;
    for (int p = 0; p < PIPES; p++) begin
      if (new_patch_valid[p]) begin
        patched_word[p].seq = new_patch_seq[p];
      end
    end
  end

  // Repeat twice along the trunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_valid <= '0;
      trunk_valid <= '0;
    end else begin
      repeat_valid <= source_valid;
      trunk_valid <= repeat_valid;
    end
  end

  // The first repeater holds the complement of the word, because the kit's
  // flip-flops give only an inverted output. Each stage then takes the
  // stage before it without an inverter.
  always_ff @(posedge clk) begin
    repeat_word_n <= ~patched_word;
    repeat_plane <= source_plane;
    trunk_word <= ~repeat_word_n;
    trunk_plane <= repeat_plane;
  end

  // Select one pipe above each partition, which registers the word at its input
  // A partition that no word is for sees all zeros, so the other planes'
  // words do not toggle its input pins.
  assign select0 = {PLANES{trunk_valid[0]}} & trunk_plane[0];
  assign select1 = {PLANES{trunk_valid[1]}} & trunk_plane[1];
  assign pipe_valid = select0 | select1;

  for (genvar q = 0; q < PLANES; q++) begin : g_port
    bus_word_t port_word;

    assign port_word = ({$bits(bus_word_t){select0[q]}} & trunk_word[0]) | ({$bits(bus_word_t){select1[q]}} & trunk_word[1]);
    assign pipe_first[q] = port_word.first;
    assign pipe_last[q] = port_word.last;
    assign pipe_seq[q] = port_word.seq;
    assign pipe_dest[q] = port_word.dest;
    assign pipe_len[q] = port_word.len;
    assign pipe_handle[q] = port_word.handle;
    assign pipe_gen[q] = port_word.gen;
    assign pipe_resend[q] = port_word.resend;
    assign pipe_data[q] = port_word.data;
  end

  // Repeat the flits, space and status from the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= '0;
      nack_valid <= '0;
      credit_valid <= '0;
      space_return <= '0;
      link_aligned <= '0;
      link_confirmed <= '0;
      eb_overflow <= '0;
      eb_underflow <= '0;
      nack_drop <= '0;
      flit_error <= '0;
      session_drop <= '0;
      realign <= '0;
      port_nack_ready <= '0;
      port_link_enable <= '0;
      port_link_session <= '0;
    end else begin
      ack_valid <= port_ack_valid;
      nack_valid <= port_nack_valid;
      credit_valid <= port_credit_valid;
      space_return <= port_space_return;
      link_aligned <= port_link_aligned;
      link_confirmed <= port_link_confirmed;
      eb_overflow <= port_eb_overflow;
      eb_underflow <= port_eb_underflow;
      nack_drop <= port_nack_drop;
      flit_error <= port_flit_error;
      session_drop <= port_session_drop;
      realign <= port_realign;
      port_nack_ready <= nack_ready;
      port_link_enable <= link_enable;
      port_link_session <= link_session;
    end
  end

  always_ff @(posedge clk) begin
    ack_handle <= port_ack_handle;
    ack_gen <= port_ack_gen;
    nack_handle <= port_nack_handle;
    nack_gen <= port_nack_gen;
    credit_count <= port_credit_count;
  end

  // Check that the sources and the pipes never collide
  for (genvar p = 0; p < PIPES; p++) begin : g_check
    assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                     !(new_valid[p] && resend_valid[p]));
  end
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   (select0 & select1) == '0);

endmodule
