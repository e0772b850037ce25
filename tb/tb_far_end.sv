// Far-end MAC receiver

module tb_far_end (
  input  logic         clk,
  input  int           plane,
  input  logic         tx_valid,
  input  logic         tx_first,
  input  logic         tx_last,
  input  logic [127:0] tx_data,
  output logic         tx_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import rseq_pkg::*;
  import tb_pkg::*;
  import tb_model::*;
  import tb_link::*;

  logic [127:0] beats[18];
  int beat_count = 0;
  int frame_beats = 0;
  bit in_frame = 0;
  bit waiting = 0;
  logic [129:0] waiting_beat;
  longint previous_beat_cycle = 0;
  int local_epoch = 0;
  real header_ns = 0.0;
  real present_ns = 0.0;
  longint header_cycle = 0;
  longint stalled_header_cycle = -1;

  initial begin
    tx_ready = 1'b0;
  end

  // Ready for the next cycle
  function automatic logic next_ready();
    if (core_cycle + 1 < stall_until[plane]) begin
      return 1'b0;
    end
    case (ready_mode[plane])
      READY_ALWAYS: return 1'b1;
      READY_FIVE_OF_SEVEN: return ((core_cycle + 1 + longint'(3 * plane)) % 7) < 5;
      READY_RANDOM: return chance(ready_permille[plane]);
      default: return 1'b0;
    endcase
  endfunction

  // Check a whole frame and answer it
  function automatic void frame_done();
    header_t h;
    logic [31:0] crc;
    logic [127:0] crc_word;
    bit good;
    bit poisoned;
    bit nack = 0;
    bit counted = 0;
    int id = 0;
    string answer;

    h = decode_header(beats[0]);
    frames_received[plane]++;
    if (h.spare != 0) begin
      fail($sformatf("plane %0d: header bits [127:93] not zero (%09h)", plane, h.spare));
    end

    // Sync frame
    if (h.kind == HEADER_SYNC) begin
      sync_frames[plane]++;
      if (h.seq != 0 || h.dest != 0 || h.len != 0 || h.handle != 0 || h.gen != 0 || h.resend != 0) begin
        fail($sformatf("plane %0d: sync frame with cell fields set", plane));
      end
      last_sync_gap[plane] = int'(header_cycle - previous_beat_cycle);
      if (plane == trace_plane) begin
        note($sformatf("plane %0d sync session %0d count %0d, %0d cycles after the last beat", plane,
                       h.session, h.count, last_sync_gap[plane]));
      end
      sync_seen(plane, h.session, h.count);
      return;
    end

    // CRC over the header and data beats
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < frame_beats - 1; b++) begin
      crc = crc_beat(crc, beats[b]);
    end
    crc = ~crc;
    crc_word = beats[frame_beats - 1];
    if (crc_word[127:32] != 0) begin
      fail($sformatf("plane %0d: CRC beat bits [127:32] not zero", plane));
    end
    good = crc_word[31:0] == crc;
    poisoned = crc_word[31:0] == ~crc;

    // Lose a frame on the link
    if (drop_permille > 0 && chance(drop_permille)) begin
      return;
    end

    if (!good && !poisoned) begin
      fail($sformatf("plane %0d: dest %0d seq %0d CRC %08h, expected %08h", plane, h.dest, h.seq,
                     crc_word[31:0], crc));
      return;
    end
    if (good && header_cycle == stalled_header_cycle && core_cycle - header_cycle > COPY_LIFETIME + 64) begin
      fail($sformatf("plane %0d: dest %0d seq %0d finished %0d cycles after its header with a good CRC",
                     plane, h.dest, h.seq, core_cycle - header_cycle));
    end
    if (poisoned) begin
      poisoned_frames++;
      if (!poison_allowed[plane]) begin
        fail($sformatf("plane %0d: dest %0d seq %0d has a complemented CRC", plane, h.dest, h.seq));
      end
      return;
    end

    if (!session_valid[plane] || h.session != session[plane]) begin
      session_dropped_frames++;
      return;
    end

    // A cell that an earlier count already declared missing is freed with that count
    counted = count_seen(plane, h.count);

    // Take a buffer
    occupancy[plane]++;
    if (occupancy[plane] > credit_limit) begin
      fail($sformatf("plane %0d: cell arrived with all %0d far-end buffers full", plane, credit_limit));
    end
    cells_received[plane]++;

    // Check against the model and answer
    nack = nack_permille > 0 && chance(nack_permille);
    id = frame_checked(plane, h, beats, !nack, header_ns);
    if (plane == trace_plane) begin
      answer = nack ? "NACK" : "ACK";
      note($sformatf("plane %0d cell count %0d dest %0d seq %0d handle %03h/%0d resend %0d, %s", plane, h.count,
                     h.dest, h.seq, h.handle, h.gen, h.resend, answer));
    end
    respond(plane, nack ? FLIT_NACK : FLIT_ACK, h.handle, h.gen);
    if (counted) begin
      releases[plane].push_back($realtime + round_trip_ns);
    end else begin
      occupancy[plane]--;
    end
  endfunction

  // Take one beat of a frame
  function automatic void take_beat();
    header_t h;
    if (tx_first) begin
      if (in_frame) begin
        fail($sformatf("plane %0d: header beat after %0d beats of an unfinished frame", plane, beat_count));
      end
      in_frame = 1;
      beat_count = 0;
      h = decode_header(tx_data);
      if (h.kind == HEADER_SYNC) begin
        frame_beats = 1;
      end else if (h.kind == HEADER_CELL) begin
        frame_beats = 4 * cell_words(h.len) + 2;
      end else begin
        fail($sformatf("plane %0d: header type %0d", plane, h.kind));
        frame_beats = 1;
      end
      header_ns = present_ns;
      header_cycle = core_cycle;
      previous_beat_cycle = last_beat_cycle[plane];
      if (stall_after_header[plane] > 0) begin
        stall_until[plane] = core_cycle + 1 + longint'(stall_after_header[plane]);
        stall_after_header[plane] = 0;
        stalled_header_cycle = core_cycle;
      end
    end else if (!in_frame) begin
      fail($sformatf("plane %0d: beat outside a frame", plane));
      return;
    end
    beats[beat_count] = tx_data;
    beat_count++;
    if (tx_last) begin
      if (beat_count != frame_beats) begin
        fail($sformatf("plane %0d: tx_last on beat %0d of a %0d-beat frame", plane, beat_count, frame_beats));
      end else begin
        frame_done();
      end
      in_frame = 0;
    end else if (beat_count >= frame_beats) begin
      fail($sformatf("plane %0d: no tx_last on beat %0d", plane, beat_count));
      in_frame = 0;
    end
  endfunction

  always @(posedge clk) begin
    // Forget a frame cut by a core reset
    if (local_epoch != epoch) begin
      local_epoch = epoch;
      in_frame = 0;
      waiting = 0;
    end

    // A beat waiting for ready must stay as it is
    if (waiting && !core_reset_pin) begin
      if (!tx_valid) begin
        fail($sformatf("plane %0d: tx_valid dropped before the transfer", plane));
      end else if ({tx_first, tx_last, tx_data} !== waiting_beat) begin
        fail($sformatf("plane %0d: transmit beat changed while waiting for ready", plane));
      end
    end
    if (tx_valid && !waiting) begin
      present_ns = $realtime;
    end
    waiting = tx_valid && !tx_ready;
    waiting_beat = {tx_first, tx_last, tx_data};

    if (core_quiet && tx_valid) begin
      fail($sformatf("plane %0d: tx_valid high during core reset", plane));
    end

    // Utilization window
    if (window_open) begin
      window_ready[plane] += longint'(tx_ready);
      window_beats[plane] += longint'(tx_valid && tx_ready);
    end

    // No idle beats of the block's own inside a frame
    if (in_frame && !tx_valid && !core_reset_pin) begin
      fail($sformatf("plane %0d: tx_valid low inside a frame after %0d beats", plane, beat_count));
    end

    if (tx_valid && tx_ready && !core_reset_pin) begin
      take_beat();
      last_beat_cycle[plane] = core_cycle;
    end
    release_due(plane);
    tx_ready <= next_ready();
  end

endmodule
