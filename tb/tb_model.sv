// Reference model and scoreboard

package tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  import rseq_pkg::*;
  import tb_pkg::*;

  typedef struct {
    int pipe;
    int epoch;
    logic [8:0] dest;
    logic [7:0] len;
    int words;
    int seq;
    logic [511:0] data[4];
    int accepted;
    bit complete;
    real first_ns;
    longint first_cycle;
    real complete_ns;
    int frames;
    int deliveries;
    int nacks;
    bit handle_known;
    logic [8:0] handle;
    logic [7:0] gen;
    real last_header_ns;
    bit nacked_since_frame;
    real last_nack_ns;
  } packet_t;

  // Accepted packets by id
  packet_t packets[int];
  int packet_count = 0;
  int open_packet[2] = '{-1, -1};
  int seq_index[longint];
  int next_seq[512] = '{default: 0};

  // Packets of the current epoch not yet delivered
  int undelivered = 0;

  // Sessions named by the host, mapped to the epoch that used them
  int session_epoch[256] = '{default: 0};
  bit session_named[256] = '{default: 0};

  // Slot model of the current epoch
  bit slot_live[512] = '{default: 0};
  int slot_packet[512] = '{default: 0};
  logic [7:0] slot_gen[512] = '{default: '0};
  bit slot_acked[512] = '{default: 0};
  real slot_ack_ns[512] = '{default: 0.0};
  bit slot_nacked[512] = '{default: 0};
  real slot_nack_ns[512] = '{default: 0.0};
  real slot_reuse_ns[512] = '{default: 0.0};

  // Counters for the run summary
  int delivered_cells = 0;
  int duplicate_cells = 0;
  int resent_frames = 0;
  int stale_acks_sent = 0;
  int stale_nacks_sent = 0;

  // NACKs waiting for their resend, for the latency bounds
  typedef struct {
    logic [8:0] handle;
    logic [7:0] gen;
    int marker;
    int source;
    bit alone;
  } nack_record_t;
  nack_record_t nack_waiting[$];
  int resend_latency_max = 0;
  int resend_latency_count = 0;
  int resend_latency_limit = 0;
  int last_resend_latency = 0;
  int last_resend_plane = 0;

  function automatic longint seq_key(int ep, logic [8:0] dest, int seq);
    return (longint'(ep) << 42) | (longint'(dest) << 32) | longint'(unsigned'(seq));
  endfunction

  // Start a new epoch after a core reset
  function automatic void new_epoch();
    epoch++;
    prune();
    open_packet[0] = -1;
    open_packet[1] = -1;
    undelivered = 0;
    for (int d = 0; d < 512; d++) begin
      next_seq[d] = 0;
    end
    for (int h = 0; h < 512; h++) begin
      slot_live[h] = 0;
      slot_acked[h] = 0;
      slot_nacked[h] = 0;
    end
    nack_waiting.delete();
  endfunction

  // Name the session that the current epoch uses
  function automatic void name_session(logic [7:0] session);
    session_epoch[session] = epoch;
    session_named[session] = 1;
  endfunction

  // Take an accepted ingress word
  function automatic void word_accepted(int pipe, logic first, logic [511:0] data,
                                        logic [8:0] dest, logic [7:0] len);
    int id;
    if (first) begin
      if (open_packet[pipe] >= 0) begin
        fail($sformatf("pipe %0d: first word accepted while packet %0d is open", pipe, open_packet[pipe]));
      end
      id = packet_count;
      packet_count++;
      packets[id].pipe = pipe;
      packets[id].epoch = epoch;
      packets[id].dest = dest;
      packets[id].len = len;
      packets[id].words = cell_words(len);
      packets[id].seq = next_seq[dest];
      packets[id].accepted = 0;
      packets[id].complete = 0;
      packets[id].first_ns = $realtime;
      packets[id].first_cycle = core_cycle;
      packets[id].frames = 0;
      packets[id].deliveries = 0;
      packets[id].nacks = 0;
      packets[id].handle_known = 0;
      packets[id].last_nack_ns = -1.0e9;
      seq_index[seq_key(epoch, dest, next_seq[dest])] = id;
      next_seq[dest]++;
      undelivered++;
      open_packet[pipe] = id;
    end
    id = open_packet[pipe];
    if (id < 0) begin
      fail($sformatf("pipe %0d: word accepted outside a packet", pipe));
      return;
    end
    packets[id].data[packets[id].accepted] = data;
    packets[id].accepted++;
    if (packets[id].accepted == packets[id].words) begin
      packets[id].complete = 1;
      packets[id].complete_ns = $realtime;
      open_packet[pipe] = -1;
    end
  endfunction

  // Check one received cell frame with a good CRC; returns the packet id or -1
  function automatic int frame_checked(int plane, header_t h, logic [127:0] beats[18],
                                       bit deliver, real header_ns);
    int id;
    int ep;
    longint key;
    int words = 0;
    logic [511:0] word;
    logic [511:0] mask;
    if (!session_named[h.session]) begin
      fail($sformatf("plane %0d: cell with session %0d that the host never set", plane, h.session));
      return -1;
    end
    ep = session_epoch[h.session];
    key = seq_key(ep, h.dest, int'(h.seq));
    if (!seq_index.exists(key)) begin
      fail($sformatf("plane %0d: cell dest %0d seq %0d matches no accepted packet (epoch %0d)",
                     plane, h.dest, h.seq, ep));
      return -1;
    end
    id = seq_index[key];

    // Compare the sideband with the packet
    if (h.len !== packets[id].len) begin
      fail($sformatf("plane %0d: dest %0d seq %0d len %0d, packet has %0d (pipe %0d, first word in cycle %0d)",
                     plane, h.dest, h.seq, h.len, packets[id].len, packets[id].pipe, packets[id].first_cycle));
      for (int s = int'(h.seq) - 2; s <= int'(h.seq) + 2; s++) begin
        if (s >= 0 && seq_index.exists(seq_key(ep, h.dest, s))) begin
          $display("  dest %0d seq %0d: pipe %0d len %0d first word in cycle %0d", h.dest, s,
                   packets[seq_index[seq_key(ep, h.dest, s)]].pipe, packets[seq_index[seq_key(ep, h.dest, s)]].len,
                   packets[seq_index[seq_key(ep, h.dest, s)]].first_cycle);
        end
      end
    end
    if (h.handle[8] !== 1'(packets[id].pipe)) begin
      fail($sformatf("plane %0d: dest %0d seq %0d handle %03h names pipe %0d, packet came on pipe %0d",
                     plane, h.dest, h.seq, h.handle, h.handle[8], packets[id].pipe));
    end
    if (!packets[id].complete) begin
      fail($sformatf("plane %0d: dest %0d seq %0d framed before its last word was accepted", plane,
                     h.dest, h.seq));
    end

    // Compare the data words
    // Bytes beyond len in the last word carry no meaning
    words = cell_words(h.len);
    for (int k = 0; k < words && k < packets[id].accepted; k++) begin
      word = {beats[1 + 4*k + 3], beats[1 + 4*k + 2], beats[1 + 4*k + 1], beats[1 + 4*k]};
      mask = '1;
      if (k == words - 1) begin
        mask = mask >> (8 * (63 - int'(h.len[5:0])));
      end
      if ((word & mask) !== (packets[id].data[k] & mask)) begin
        fail($sformatf("plane %0d: dest %0d seq %0d word %0d differs from the accepted data",
                       plane, h.dest, h.seq, k));
        break;
      end
    end

    // Follow the slot and its generation
    if (ep == epoch) begin
      slot_frame(plane, h, id);
      if (h.resend) begin
        resend_timing(plane, h, id, header_ns);
      end
    end
    packets[id].frames++;
    packets[id].last_header_ns = header_ns;
    packets[id].nacked_since_frame = 0;
    if (h.resend) begin
      resent_frames++;
    end
    if (deliver) begin
      if (packets[id].deliveries == 0) begin
        delivered_cells++;
        if (ep == epoch) begin
          undelivered--;
        end
      end else begin
        duplicate_cells++;
      end
      packets[id].deliveries++;
    end
    return id;
  endfunction

  // Slot and generation rules at each frame
  function automatic void slot_frame(int plane, header_t h, int id);
    int previous;
    logic [7:0] expected_gen;
    if (packets[id].handle_known) begin
      if (h.handle !== packets[id].handle || h.gen !== packets[id].gen) begin
        fail($sformatf("plane %0d: dest %0d seq %0d sent as %03h/%0d, first sent as %03h/%0d",
                       plane, h.dest, h.seq, h.handle, h.gen, packets[id].handle, packets[id].gen));
      end
      if (!h.resend) begin
        fail($sformatf("plane %0d: dest %0d seq %0d sent again without the resend bit", plane,
                       h.dest, h.seq));
      end
      // A copy read before the slot was freed may still leave after the reuse, within its lifetime
      if (!slot_live[h.handle] || slot_packet[h.handle] != id) begin
        if ($realtime - slot_reuse_ns[h.handle] > real'(COPY_LIFETIME + 256) * core_period_ns) begin
          fail($sformatf("plane %0d: copy of %03h/%0d (dest %0d seq %0d) %0.1f ns after its slot was reused",
                         plane, h.handle, h.gen, h.dest, h.seq, $realtime - slot_reuse_ns[h.handle]));
        end
      end else if (check_ack_loss && slot_acked[h.handle] &&
                   (!slot_nacked[h.handle] || slot_nack_ns[h.handle] < slot_ack_ns[h.handle]) &&
                   $realtime - slot_ack_ns[h.handle] > 400.0) begin
        fail($sformatf("plane %0d: %03h/%0d resent %0.1f ns after its ACK", plane, h.handle, h.gen,
                       $realtime - slot_ack_ns[h.handle]));
      end
      return;
    end

    // First frame of this packet takes the slot
    if (slot_live[h.handle]) begin
      previous = slot_packet[h.handle];
      if (!slot_acked[h.handle]) begin
        fail($sformatf("plane %0d: slot %03h reused by dest %0d seq %0d while dest %0d seq %0d was never acknowledged",
                       plane, h.handle, h.dest, h.seq, packets[previous].dest, packets[previous].seq));
      end
      if (h.gen === slot_gen[h.handle]) begin
        fail($sformatf("plane %0d: slot %03h reused with the same generation %0d", plane, h.handle, h.gen));
      end
    end

    // Generations restart at 0 with the core reset and step by one at every allocation
    expected_gen = slot_live[h.handle] ? slot_gen[h.handle] + 8'd1 : 8'd0;
    if (h.gen !== expected_gen) begin
      fail($sformatf("plane %0d: dest %0d seq %0d allocated slot %03h with generation %0d, expected %0d",
                     plane, h.dest, h.seq, h.handle, h.gen, expected_gen));
    end
    packets[id].handle_known = 1;
    packets[id].handle = h.handle;
    packets[id].gen = h.gen;
    slot_live[h.handle] = 1;
    slot_packet[h.handle] = id;
    slot_reuse_ns[h.handle] = $realtime;
    slot_gen[h.handle] = h.gen;
    slot_acked[h.handle] = 0;
    slot_nacked[h.handle] = 0;
  endfunction

  // Resend latency after a NACK, and the replay timeout window
  function automatic void resend_timing(int plane, header_t h, int id, real header_ns);
    int latency;
    int gap;
    int low;
    int high;
    int units;
    for (int i = 0; i < nack_waiting.size(); i++) begin
      if (nack_waiting[i].handle == h.handle && nack_waiting[i].gen == h.gen) begin
        if (marker_arrived(nack_waiting[i].marker)) begin
          latency = int'($floor((header_ns - marker_arrival[nack_waiting[i].marker]) / core_period_ns));
          resend_latency_count++;
          last_resend_latency = latency;
          last_resend_plane = plane;
          if (latency > resend_latency_max) begin
            resend_latency_max = latency;
          end
          if (resend_latency_limit > 0 && nack_waiting[i].alone && latency > resend_latency_limit) begin
            fail($sformatf("plane %0d: resend of %03h/%0d %0d core cycles after its NACK from plane %0d (bound %0d)",
                           plane, h.handle, h.gen, latency, nack_waiting[i].source, resend_latency_limit));
          end
        end
        nack_waiting.delete(i);
        return;
      end
    end
    // A NACK counts for this copy if it may have reached the top after the last copy's read
    if (replay_timeout == 0 && packets[id].frames > 0 &&
        packets[id].last_nack_ns < packets[id].last_header_ns - 300.0) begin
      fail($sformatf("plane %0d: resend of dest %0d seq %0d that no NACK asked for, with the timeout off",
                     plane, h.dest, h.seq));
    end

    // No timeout resend before the timeout that was in force for the last copy
    // The last copy's header follows its replay write or read by at most the
    // copy lifetime, which the lower bound gives away.
    if (packets[id].frames > 0 && packets[id].last_nack_ns < packets[id].last_header_ns - 300.0) begin
      gap = int'($floor((header_ns - packets[id].last_header_ns) / core_period_ns));
      units = timeout_floor(packets[id].last_header_ns - real'(COPY_LIFETIME + 128) * core_period_ns,
                            packets[id].last_header_ns);
      low = units * 64 - 64 - (COPY_LIFETIME + 128);
      if (units > 0 && gap < low) begin
        fail($sformatf("plane %0d: timeout resend of dest %0d seq %0d %0d cycles after its last copy, REPLAY_TIMEOUT %0d allows no resend before %0d",
                       plane, h.dest, h.seq, gap, units, low));
      end
    end
    if (check_timeout_bounds && !packets[id].nacked_since_frame && packets[id].frames > 0) begin
      gap = int'($floor((header_ns - packets[id].last_header_ns) / core_period_ns));
      low = replay_timeout * 64 - 64;
      high = replay_timeout * 64 + 1024 + 128;
      if (gap < low || gap > high) begin
        fail($sformatf("plane %0d: timeout resend of dest %0d seq %0d %0d cycles after its last copy (window %0d to %0d)",
                       plane, h.dest, h.seq, gap, low, high));
      end
    end
  endfunction

  // Response flits as they leave the far end
  function automatic void response_sent(int plane, logic [3:0] kind, logic [8:0] handle,
                                        logic [7:0] gen, int marker);
    nack_record_t record;
    // An answer within 300 ns of the cell's ACK may still reach the top before it
    if (!slot_live[handle] || slot_gen[handle] !== gen ||
        (slot_acked[handle] && $realtime - slot_ack_ns[handle] > 300.0)) begin
      if (kind == FLIT_ACK) begin
        stale_acks_sent++;
      end else begin
        stale_nacks_sent++;
      end
      return;
    end
    if (kind == FLIT_ACK) begin
      if (!slot_acked[handle]) begin
        slot_ack_ns[handle] = $realtime;
      end
      slot_acked[handle] = 1;
    end else begin
      slot_nacked[handle] = 1;
      slot_nack_ns[handle] = $realtime;
      packets[slot_packet[handle]].nacks++;
      packets[slot_packet[handle]].nacked_since_frame = 1;
      packets[slot_packet[handle]].last_nack_ns = $realtime;
      record.handle = handle;
      record.gen = gen;
      record.marker = marker;
      record.source = plane;
      record.alone = nack_waiting.size() == 0;
      if (marker != 0) begin
        nack_waiting.push_back(record);
      end
    end
  endfunction

  // Live cell for the NACK storm
  function automatic bit random_live(output logic [8:0] handle, output logic [7:0] gen);
    int start;
    start = random_range(0, 511);
    for (int i = 0; i < 512; i++) begin
      if (slot_live[(start + i) % 512]) begin
        handle = 9'((start + i) % 512);
        gen = slot_gen[handle];
        return 1;
      end
    end
    return 0;
  endfunction

  // Undelivered packets of the current epoch
  function automatic int missing_report(int limit);
    int shown = 0;
    int missing = 0;
    foreach (packets[id]) begin
      if (packets[id].epoch == epoch && packets[id].deliveries == 0) begin
        missing++;
        if (shown < limit) begin
          shown++;
          $display("  missing: packet %0d pipe %0d dest %0d seq %0d len %0d words %0d/%0d frames %0d nacks %0d handle %03h/%0d",
                   id, packets[id].pipe, packets[id].dest, packets[id].seq, packets[id].len,
                   packets[id].accepted, packets[id].words, packets[id].frames, packets[id].nacks,
                   packets[id].handle, packets[id].gen);
        end
      end
    end
    return missing;
  endfunction

  // Delivered sequences per destination must be consecutive from zero
  function automatic void check_sequences();
    int gaps = 0;
    longint key;
    for (int d = 0; d < 512; d++) begin
      for (int s = 0; s < next_seq[d]; s++) begin
        key = seq_key(epoch, 9'(d), s);
        if (!seq_index.exists(key) || packets[seq_index[key]].deliveries == 0) begin
          gaps++;
        end
      end
    end
    if (gaps != 0) begin
      fail($sformatf("%0d sequences of this epoch were not delivered", gaps));
    end
  endfunction

  // Forget delivered packets of old epochs to keep the run small
  function automatic void prune();
    int ids[$];
    foreach (packets[id]) begin
      if (packets[id].epoch < epoch - 1) begin
        ids.push_back(id);
      end
    end
    foreach (ids[i]) begin
      seq_index.delete(seq_key(packets[ids[i]].epoch, packets[ids[i]].dest, packets[ids[i]].seq));
      packets.delete(ids[i]);
    end
  endfunction

endpackage
