// Far-end link state and lane word stream

package tb_link;

  timeunit 1ns;
  timeprecision 1ps;

  import rseq_pkg::*;
  import tb_pkg::*;
  import tb_model::*;

  typedef struct {
    real due;
    logic [3:0] kind;
    logic [8:0] handle;
    logic [7:0] gen;
    logic [7:0] session;
    int marker;
    logic [127:0] raw;
    bit use_raw;
  } response_t;

  // Responses waiting for the round trip, held responses, and test flits
  response_t responses[8][$];
  response_t held[8][$];
  response_t injected[8][$];

  // Session and credit state of each far end
  bit session_valid[8] = '{default: 0};
  logic [7:0] session[8] = '{default: '0};
  logic [15:0] freed[8] = '{default: '0};
  logic [15:0] last_count[8] = '{default: '0};
  int occupancy[8] = '{default: 0};
  real releases[8][$];
  logic [15:0] credit_sent[8] = '{default: '0};
  int flits_since_credit[8] = '{default: 0};
  int storm_permille[8] = '{default: 0};
  int storm_nacks[8] = '{default: 0};
  int acks_sent[8] = '{default: 0};
  int nacks_sent[8] = '{default: 0};
  int credits_sent[8] = '{default: 0};

  // Flit stream per plane, shared by its two lanes
  logic [127:0] stream[8][$];
  int stream_marker[8][$];
  longint stream_base[8] = '{default: 0};
  longint lane_position[8][2] = '{default: '{default: 0}};
  logic [63:0] lane_edit[8][2][longint];

  int marker_next = 1;

  // Release the buffers whose round trip has passed
  function automatic void release_due(int plane);
    while (releases[plane].size() > 0 && releases[plane][0] <= $realtime && !hold_release[plane]) begin
      void'(releases[plane].pop_front());
      freed[plane]++;
      occupancy[plane]--;
    end
  endfunction

  // Adopt a new session from a sync frame, or account the sent count of one of its own
  function automatic void sync_seen(int plane, logic [7:0] frame_session, logic [15:0] count);
    logic [15:0] missing;
    if (!session_valid[plane] || frame_session != session[plane]) begin
      session_valid[plane] = 1;
      session[plane] = frame_session;
      freed[plane] = 16'd0;
      last_count[plane] = 16'd0;
      occupancy[plane] = 0;
      releases[plane].delete();
      flits_since_credit[plane] = credit_period;
      name_session(frame_session);
      note($sformatf("far end %0d adopts session %0d at sent count %0d", plane, frame_session, count));
    end
    missing = count - last_count[plane];
    if (missing > 16'd1024) begin
      fail($sformatf("far end %0d: sync sent count %0d is behind the last count %0d", plane, count,
                     last_count[plane]));
      return;
    end
    freed[plane] += missing;
    last_count[plane] = count;
  endfunction

  // Account a cell header's sent count; returns 0 if the count is not ahead of the cells seen
  function automatic bit count_seen(int plane, logic [15:0] count);
    logic [15:0] missing;
    missing = count - last_count[plane] - 16'd1;
    if (missing > 16'd1024) begin
      fail($sformatf("far end %0d: cell with sent count %0d, which an earlier header or sync frame already counted (%0d)",
                     plane, count, last_count[plane]));
      return 0;
    end
    if (missing != 0) begin
      lost_frames += int'(missing);
      lost_on_plane[plane] += int'(missing);
    end
    freed[plane] += missing;
    last_count[plane] = count;
    return 1;
  endfunction

  // Queue a response after the round trip, or hold it for the test
  function automatic void respond(int plane, logic [3:0] kind, logic [8:0] handle, logic [7:0] gen);
    response_t r;
    int target;
    target = plane;
    if (response_any_plane) begin
      target = random_range(0, 7);
      if (!session_valid[target] || session[target] != session[plane]) begin
        target = plane;
      end
    end
    r.due = $realtime + round_trip_ns;
    r.kind = kind;
    r.handle = handle;
    r.gen = gen;
    r.session = session[plane];
    r.marker = 0;
    r.use_raw = 0;
    if (kind == FLIT_NACK) begin
      r.marker = marker_next;
      marker_next++;
    end
    if (hold_responses[plane] || int'(handle) == hold_handle) begin
      held[plane].push_back(r);
    end else begin
      responses[target].push_back(r);
    end
  endfunction

  // Send a flit on a plane at its next flit slot; returns a marker for its arrival
  function automatic int inject(int plane, logic [3:0] kind, logic [8:0] handle, logic [7:0] gen);
    response_t r;
    r.due = $realtime;
    r.kind = kind;
    r.handle = handle;
    r.gen = gen;
    r.session = session[plane];
    r.marker = marker_next;
    r.use_raw = 0;
    marker_next++;
    injected[plane].push_back(r);
    return r.marker;
  endfunction

  function automatic int inject_raw(int plane, logic [127:0] flit);
    response_t r;
    r.due = $realtime;
    r.kind = flit[FLIT_TYPE_LSB +: 4];
    r.raw = flit;
    r.use_raw = 1;
    r.marker = marker_next;
    marker_next++;
    injected[plane].push_back(r);
    return r.marker;
  endfunction

  // Encode a response and tell the model it left
  function automatic logic [127:0] send_response(int plane, response_t r);
    if (r.use_raw) begin
      return r.raw;
    end
    if (r.kind == FLIT_ACK) begin
      acks_sent[plane]++;
    end else if (r.kind == FLIT_NACK) begin
      nacks_sent[plane]++;
    end
    if (r.kind == FLIT_ACK || r.kind == FLIT_NACK) begin
      response_sent(plane, r.kind, r.handle, r.gen, r.marker);
    end
    return flit_response(r.kind, r.session, r.handle, r.gen);
  endfunction

  // Build the next flit of a plane
  function automatic logic [127:0] build_flit(int plane, output int marker);
    response_t r;
    logic [8:0] handle;
    logic [7:0] gen;
    marker = 0;
    flits_since_credit[plane]++;
    release_due(plane);

    // Test flits first
    if (injected[plane].size() > 0) begin
      r = injected[plane].pop_front();
      marker = r.marker;
      return send_response(plane, r);
    end

    // Credit at least every credit period
    if (session_valid[plane] && flits_since_credit[plane] >= credit_period) begin
      flits_since_credit[plane] = 0;
      credit_sent[plane] = freed[plane];
      credits_sent[plane]++;
      return flit_credit(session[plane], freed[plane]);
    end

    // NACK storm on live cells
    if (storm_permille[plane] > 0 && session_valid[plane] && chance(storm_permille[plane])) begin
      if (random_live(handle, gen)) begin
        storm_nacks[plane]++;
        r.kind = FLIT_NACK;
        r.handle = handle;
        r.gen = gen;
        r.session = session[plane];
        r.marker = 0;
        r.use_raw = 0;
        return send_response(plane, r);
      end
    end

    // Responses whose round trip has passed
    if (responses[plane].size() > 0 && responses[plane][0].due <= $realtime) begin
      r = responses[plane].pop_front();
      return send_response(plane, r);
    end

    // Credit when the freed count moved
    if (session_valid[plane] && freed[plane] != credit_sent[plane]) begin
      flits_since_credit[plane] = 0;
      credit_sent[plane] = freed[plane];
      credits_sent[plane]++;
      return flit_credit(session[plane], freed[plane]);
    end
    return flit_idle(session_valid[plane] ? session[plane] : 8'd0);
  endfunction

  // Flit index of a stream position, or -1 for ALIGN and startup words
  function automatic longint flit_index(longint position);
    if (position < 0) begin
      return -1;
    end
    if (position % (align_interval + 1) == 0) begin
      return -1;
    end
    return position - position / (align_interval + 1) - 1;
  endfunction

  // Lane word at a stream position
  function automatic logic [63:0] lane_word(int plane, int lane, longint position, output int marker,
                                            output bit is_align);
    longint index;
    int flit_marker = 0;
    logic [127:0] flit;
    marker = 0;
    is_align = 0;
    if (position < 0) begin
      return 64'd0;
    end
    if (lane_edit[plane][lane].exists(position)) begin
      return lane_edit[plane][lane][position];
    end
    if (position % (align_interval + 1) == 0) begin
      is_align = 1;
      return LANE_ALIGN;
    end
    index = flit_index(position);
    while (index >= stream_base[plane] + longint'(stream[plane].size())) begin
      flit = build_flit(plane, flit_marker);
      stream[plane].push_back(flit);
      stream_marker[plane].push_back(flit_marker);
    end
    if (index < stream_base[plane]) begin
      fail($sformatf("lane stream %0d: flit %0d already dropped", plane, index));
      return 64'd0;
    end
    flit = stream[plane][index - stream_base[plane]];
    marker = stream_marker[plane][index - stream_base[plane]];
    return lane ? flit[127:64] : flit[63:0];
  endfunction

  // Drop flits that both lanes have sent
  function automatic void trim_stream(int plane);
    longint oldest;
    oldest = flit_index(lane_position[plane][0]);
    if (flit_index(lane_position[plane][1]) < oldest) begin
      oldest = flit_index(lane_position[plane][1]);
    end
    while (stream[plane].size() > 0 && stream_base[plane] < oldest - 1) begin
      void'(stream[plane].pop_front());
      void'(stream_marker[plane].pop_front());
      stream_base[plane]++;
    end
  endfunction

  // Release the held responses of a plane after the round trip
  function automatic void release_held(int plane);
    response_t r;
    while (held[plane].size() > 0) begin
      r = held[plane].pop_front();
      r.due = $realtime + round_trip_ns;
      responses[plane].push_back(r);
    end
  endfunction

endpackage
