`timescale 1ns/1ps
module link_partner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_start,

  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic        rx_err
);
  import shebelle_bench_pkg::*;

  // SETTINGS (clk cycles)
  int start_period;
  int retry_timeout;
  int credit_period;
  int idle_timeout;
  bit hold_release;                     // withhold release, so credit stalls
  bit mute_reports;                     // queue no reports; credit repeats go on
  byte unsigned pad_fill;               // padding after the first zero byte of a closed segment
  bit skip_restart;                     // answer restart requests while up without restarting, a faulty far end

  // SCOREBOARD HOOKS
  record_board rx_board[2];             // records this end must receive
  record_board tx_board[2];             // records sent through this end, checked beyond the other end
  bit answer_in;                        // return a data record for each IN token record
  bit trace;
  int in_reply_lengths[$];
  byte unsigned in_reply_data[$];
  logic [31:0] raw_headers[$];          // 4-beat packets to send as given, ahead of data and control

  // STATISTICS
  int errors;
  int packets_good;
  int packets_dropped;
  int data_received;
  int duplicates_received;
  int new_sent;
  int replays_sent;
  int controls_sent;
  int acks_sent;
  int naks_sent;
  int starts;
  int start_requests_received;
  int confirm_requests_received;
  int requests_sent;
  int confirm_requests_sent;
  int replies_sent;
  int restarts;                         // flushes on a restart request while up
  int replies_dropped;                  // start replies of the other phase
  int downs;                            // link resets, go_down and chip_reset calls
  int records_delivered[2];
  int segments_padded;
  int tokens_dropped;
  int empty_segments;
  int max_ahead;                        // furthest arrival ahead of the release count

  // LINK STATE
  bit is_up;
  bit reply_pending;
  bit waiting;                          // down and no request sent yet
  bit confirming;                       // down and past the restart reply
  bit reply_confirm;                    // phase of the request the pending reply answers
  int start_timer;
  bit in_reset = 1;
  bit down_pending;
  bit reset_pending;

  // SENDER
  byte unsigned pending_bytes[2][$];    // stream bytes not yet cut
  byte unsigned ready_segments[2][$];   // whole segments, 32 bytes each
  int idle_count[2];
  int base_seq[2];
  int next_seq[2];
  int credit_in[2];
  bit acked[2][512];
  bit replay_queued[2][512];
  byte unsigned retry_mem[2][512][32];
  int replay_queue[$];                  // stream * 512 + seq
  int retry_timer[2];
  int round_robin;

  // RECEIVER
  int release_count[2];
  bit bitmap[2][256];
  byte unsigned reorder_mem[2][256][32];
  bit nak_valid[2];
  int nak_value[2];
  int report_queue[$];                  // type << 16 | stream << 9 | seq
  int credit_age[2];

  // RECORD PARSERS
  int parse_state[2];                   // 0 header byte 0, 1 header byte 1, 2 body
  int parse_kind[2];
  int parse_length[2];
  byte unsigned parse_bytes[2][$];
  bit token_held;                       // OUT or SETUP token record waiting for its data record
  byte unsigned held_token[$];

  // BEAT STATE
  logic [15:0] rx_beats[$];
  bit rx_active;
  bit rx_bad;
  logic [15:0] tx_beats[$];
  int tx_index;

  // HOOKS AND CONTROLS
  function automatic void send_record(int stream, int kind, bytes_t bytes);
    pending_bytes[stream].push_back(byte'((kind << 4) | (bytes.size() >> 8)));
    pending_bytes[stream].push_back(byte'(bytes.size() & 8'hFF));
    foreach (bytes[i])
      pending_bytes[stream].push_back(bytes[i]);
    idle_count[stream] = 0;
    while (pending_bytes[stream].size() >= SEGMENT_BYTES)
      cut_segment(stream);
  endfunction

  function automatic void send_header(logic [31:0] h);
    raw_headers.push_back(h);
  endfunction

  function automatic void add_in_reply(bytes_t packet);
    in_reply_lengths.push_back(packet.size());
    foreach (packet[i])
      in_reply_data.push_back(packet[i]);
  endfunction

  function automatic int queued_bytes(int stream);
    return pending_bytes[stream].size() + ready_segments[stream].size();
  endfunction

  function automatic int unacked(int stream);
    return seq_diff(next_seq[stream], base_seq[stream]);
  endfunction

  // One-sided link reset at the next clk falling edge, as a link soft reset
  // of this end alone.
  function automatic void go_down();
    down_pending = 1;
  endfunction

  // Chip reset of this end alone at the next clk falling edge. Streams,
  // buffers, phase and queued raw headers all go.
  function automatic void chip_reset();
    reset_pending = 1;
  endfunction

  // SEGMENTS
  function automatic void cut_segment(int stream);
    bit padded;
    padded = 0;
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      if (pending_bytes[stream].size() > 0)
        ready_segments[stream].push_back(pending_bytes[stream].pop_front());
      else begin
        ready_segments[stream].push_back(padded ? pad_fill : 8'd0);
        padded = 1;
      end
    end
  endfunction

  // RESET AND LINK START
  function automatic void flush();
    if (trace)
      $display("far end %0d: buffers emptied", $time);
    for (int s = 0; s < 2; s++) begin
      pending_bytes[s].delete();
      ready_segments[s].delete();
      idle_count[s] = 0;
      base_seq[s] = 0;
      next_seq[s] = 0;
      credit_in[s] = 0;
      retry_timer[s] = 0;
      release_count[s] = 0;
      nak_valid[s] = 0;
      nak_value[s] = 0;
      credit_age[s] = 0;
      parse_state[s] = 0;
      parse_bytes[s].delete();
      for (int i = 0; i < 512; i++) begin
        acked[s][i] = 0;
        replay_queued[s][i] = 0;
      end
      for (int i = 0; i < WINDOW; i++)
        bitmap[s][i] = 0;
      if (tx_board[s] != null)
        tx_board[s].mark_droppable();
    end
    token_held = 0;
    held_token.delete();
    replay_queue.delete();
    report_queue.delete();
    in_reply_lengths.delete();
    in_reply_data.delete();
  endfunction

  function automatic void clear_statistics();
    errors = 0;
    packets_good = 0;
    packets_dropped = 0;
    data_received = 0;
    duplicates_received = 0;
    new_sent = 0;
    replays_sent = 0;
    controls_sent = 0;
    acks_sent = 0;
    naks_sent = 0;
    starts = 0;
    start_requests_received = 0;
    confirm_requests_received = 0;
    requests_sent = 0;
    confirm_requests_sent = 0;
    replies_sent = 0;
    records_delivered[0] = 0;
    records_delivered[1] = 0;
    restarts = 0;
    replies_dropped = 0;
    downs = 0;
    segments_padded = 0;
    tokens_dropped = 0;
    empty_segments = 0;
    max_ahead = 0;
  endfunction

  initial begin
    start_period = 100;
    retry_timeout = 1000;
    credit_period = 500;
    idle_timeout = 500;
    hold_release = 0;
    mute_reports = 0;
    pad_fill = 8'd0;
    answer_in = 0;
    skip_restart = 0;
    down_pending = 0;
    reset_pending = 0;
    confirming = 0;
    reply_confirm = 0;
    trace = $test$plusargs("trace");
    rx_board[0] = null;
    rx_board[1] = null;
    tx_board[0] = null;
    tx_board[1] = null;
    clear_statistics();
  end

  // RECORD PARSER
  // Returned IN data goes back behind the IN token record that it answers,
  // which names the endpoint.
  function automatic void accept_record(int stream, int kind, bytes_t bytes);
    bytes_t reply;
    int length;
    records_delivered[stream]++;
    if (rx_board[stream] != null)
      rx_board[stream].check(kind, bytes);
    if (stream == 1 && kind == KIND_USB_TOKEN && bytes.size() == 3 && bytes[0][3:0] == 4'(PID_IN)
        && answer_in && in_reply_lengths.size() > 0) begin
      length = in_reply_lengths.pop_front();
      for (int i = 0; i < length; i++)
        reply.push_back(in_reply_data.pop_front());
      send_record(1, KIND_USB_TOKEN, bytes);
      send_record(1, KIND_USB_DATA, reply);
    end
  endfunction

  function automatic bit out_or_setup(int kind, bytes_t bytes);
    return kind == KIND_USB_TOKEN && bytes.size() == 3
           && (bytes[0][3:0] == 4'(PID_OUT) || bytes[0][3:0] == 4'(PID_SETUP));
  endfunction

  // An OUT or SETUP token record is passed on only together with the data
  // record right behind it, because a data packet that failed its CRC16 leaves
  // the token record alone in the stream.
  function automatic void deliver(int stream, int kind, bytes_t bytes);
    bytes_t token;
    if (trace)
      $display("far end %0d: stream %0d record kind %0d length %0d (%02h %02h %02h), release count %0d", $time, stream,
               kind, bytes.size(), bytes.size() > 0 ? bytes[0] : 8'h00, bytes.size() > 1 ? bytes[1] : 8'h00,
               bytes.size() > 2 ? bytes[2] : 8'h00, release_count[stream]);
    if (stream == 1 && token_held) begin
      token = held_token;
      token_held = 0;
      held_token.delete();
      if (kind == KIND_USB_DATA) begin
        records_delivered[1] += 2;
        if (rx_board[1] != null)
          rx_board[1].check_pair(KIND_USB_TOKEN, token, KIND_USB_DATA, bytes);
        return;
      end else begin
        tokens_dropped++;
        $display("far end: dropped token record %02h %02h %02h without a data record", token[0], token[1], token[2]);
      end
    end
    if (stream == 1 && out_or_setup(kind, bytes)) begin
      token_held = 1;
      held_token = bytes;
      return;
    end
    accept_record(stream, kind, bytes);
  endfunction

  function automatic void parse_segment(int stream, int slot);
    bytes_t record;
    if (parse_state[stream] == 0 && reorder_mem[stream][slot][0] == 8'h00) begin
      empty_segments++;
      errors++;
      $display("BENCH FAIL %m: segment %0d of stream %0d starts with a zero byte where a record header is due",
               release_count[stream], stream);
    end
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      byte unsigned value;
      value = reorder_mem[stream][slot][i];
      case (parse_state[stream])
        0: begin
          if (value == 0)
            break;
          parse_kind[stream] = value >> 4;
          parse_length[stream] = (value & 8'h0F) << 8;
          parse_state[stream] = 1;
        end
        1: begin
          parse_length[stream] = parse_length[stream] | value;
          parse_bytes[stream].delete();
          parse_state[stream] = 2;
          if (parse_length[stream] == 0) begin
            deliver(stream, parse_kind[stream], parse_bytes[stream]);
            parse_state[stream] = 0;
          end
        end
        default: begin
          parse_bytes[stream].push_back(value);
          if (parse_bytes[stream].size() == parse_length[stream]) begin
            record = parse_bytes[stream];
            deliver(stream, parse_kind[stream], record);
            parse_bytes[stream].delete();
            parse_state[stream] = 0;
          end
        end
      endcase
    end
  endfunction

  function automatic void release_segments();
    for (int s = 0; s < 2; s++) begin
      while (!hold_release && bitmap[s][release_count[s] % WINDOW]) begin
        parse_segment(s, release_count[s] % WINDOW);
        bitmap[s][release_count[s] % WINDOW] = 0;
        release_count[s] = (release_count[s] + 1) % SEQ_MOD;
      end
    end
  endfunction

  // RECEIVE
  function automatic void queue_report(int report, int stream, int seq);
    if (!mute_reports)
      report_queue.push_back((report << 16) | (stream << 9) | seq);
  endfunction

  function automatic int first_missing(int stream);
    for (int d = 0; d < WINDOW; d++)
      if (!bitmap[stream][(release_count[stream] + d) % WINDOW])
        return (release_count[stream] + d) % SEQ_MOD;
    return (release_count[stream] + WINDOW) % SEQ_MOD;
  endfunction

  function automatic void advance_base(int stream);
    bit moved;
    moved = 0;
    while (base_seq[stream] != next_seq[stream] && acked[stream][base_seq[stream]]) begin
      base_seq[stream] = (base_seq[stream] + 1) % SEQ_MOD;
      moved = 1;
    end
    if (moved)
      retry_timer[stream] = 0;
  endfunction

  function automatic void apply_report(logic [31:0] h);
    int report;
    int stream;
    int seq;
    int credit;
    report = h[20:19];
    stream = h[18];
    seq = h[17:9];
    credit = h[8:0];

    if (report != REPORT_NONE && seq_diff(seq, base_seq[stream]) < unacked(stream)) begin
      if (report == REPORT_ACK)
        acked[stream][seq] = 1;
      else if (!acked[stream][seq] && !replay_queued[stream][seq]) begin
        replay_queued[stream][seq] = 1;
        replay_queue.push_back(stream * SEQ_MOD + seq);
      end
    end

    if (seq_diff(credit, base_seq[stream]) <= unacked(stream)) begin
      credit_in[stream] = credit;
      while (base_seq[stream] != credit) begin
        acked[stream][base_seq[stream]] = 1;
        base_seq[stream] = (base_seq[stream] + 1) % SEQ_MOD;
        retry_timer[stream] = 0;
      end
    end
    advance_base(stream);
  endfunction

  function automatic void receive_data(int stream, int seq, bytes_t bytes);
    int distance;
    int missing;
    distance = seq_diff(seq, release_count[stream]);
    data_received++;
    if (distance < WINDOW) begin
      if (distance > max_ahead)
        max_ahead = distance;
      if (bitmap[stream][seq % WINDOW]) begin
        duplicates_received++;
        queue_report(REPORT_ACK, stream, seq);
        return;
      end
      missing = first_missing(stream);
      for (int i = 0; i < SEGMENT_BYTES; i++)
        reorder_mem[stream][seq % WINDOW][i] = bytes[4 + i];
      bitmap[stream][seq % WINDOW] = 1;
      queue_report(REPORT_ACK, stream, seq);
      if (seq != missing && !(nak_valid[stream] && nak_value[stream] == missing)) begin
        nak_valid[stream] = 1;
        nak_value[stream] = missing;
        queue_report(REPORT_NAK, stream, missing);
      end
    end else begin
      duplicates_received++;
      queue_report(REPORT_ACK, stream, seq);
    end
  endfunction

  function automatic void receive_packet();
    bytes_t bytes;
    bytes_t body;
    logic [31:0] h;
    logic [31:0] crc;
    int length;
    int packet_type;

    foreach (rx_beats[i]) begin
      bytes.push_back(rx_beats[i][7:0]);
      bytes.push_back(rx_beats[i][15:8]);
    end
    h = {bytes[3], bytes[2], bytes[1], bytes[0]};
    length = h[31] ? CONTROL_BEATS : DATA_BEATS;
    if (rx_bad || rx_beats.size() != length) begin
      packets_dropped++;
      return;
    end

    for (int i = 0; i < bytes.size() - 4; i++)
      body.push_back(bytes[i]);
    crc = crc32(body);
    if (crc != {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]}
        || h[20:19] == 2'd3 || (h[31] && h[30:29] == 2'd3) || (h[31] && h[30:29] == 2'd0 && h[28:21] != 0)) begin
      packets_dropped++;
      return;
    end
    packets_good++;

    // Start packets are dropped too until the first request has gone out,
    // because a reply still on the wire would bring this end up against the
    // other end's old state.
    if (waiting)
      return;

    // Bit 21 gives the phase and bits 28:22 are ignored. A restart request
    // restarts an up end, a confirm request never does, and a down end
    // holds the reset state already.
    packet_type = h[31] ? int'(h[30:29]) : -1;
    if (packet_type == TYPE_START_REQUEST) begin
      start_requests_received++;
      if (h[21])
        confirm_requests_received++;
      if (is_up && !h[21] && !skip_restart) begin
        flush();
        restarts++;
        starts++;
      end
      reply_confirm = h[21];
      reply_pending = 1;
      return;
    end
    if (packet_type == TYPE_START_REPLY) begin
      if (!is_up && h[21] == confirming && confirming) begin
        is_up = 1;
        starts++;
        if (trace)
          $display("far end %0d: up", $time);
      end else if (!is_up && h[21] == confirming) begin
        confirming = 1;
        start_timer = start_period;
        if (trace)
          $display("far end %0d: restart reply, confirm requests from here", $time);
      end else if (!is_up) begin
        replies_dropped++;
        if (trace)
          $display("far end %0d: start reply of phase %0d dropped in phase %0d", $time, h[21], confirming);
      end
      return;
    end
    if (!is_up)
      return;

    apply_report(h);
    if (!h[31])
      receive_data(h[30], h[29:21], bytes);
  endfunction

  // TRANSMIT
  function automatic logic [31:0] start_header(int packet_type, bit confirm);
    logic [31:0] h;
    h = other_header(packet_type, REPORT_NONE, 0, 0, 0);
    h[21] = confirm;
    return h;
  endfunction

  function automatic void build_packet(logic [31:0] h, bit with_segment, int stream, int seq);
    bytes_t bytes;
    logic [31:0] crc;
    bytes.push_back(h[7:0]);
    bytes.push_back(h[15:8]);
    bytes.push_back(h[23:16]);
    bytes.push_back(h[31:24]);
    if (with_segment)
      for (int i = 0; i < SEGMENT_BYTES; i++)
        bytes.push_back(retry_mem[stream][seq][i]);
    crc = crc32(bytes);
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[23:16]);
    bytes.push_back(crc[31:24]);
    tx_beats.delete();
    for (int i = 0; i < bytes.size(); i += 2)
      tx_beats.push_back({bytes[i + 1], bytes[i]});
    tx_index = 0;
  endfunction

  // Report and credit fields: oldest report, else the stalest credit.
  function automatic void take_report(output int report, output int stream, output int seq);
    int entry;
    if (report_queue.size() > 0) begin
      entry = report_queue.pop_front();
      report = entry >> 16;
      stream = (entry >> 9) & 1;
      seq = entry & 9'h1FF;
      if (report == REPORT_ACK)
        acks_sent++;
      else
        naks_sent++;
    end else begin
      report = REPORT_NONE;
      stream = (credit_age[1] > credit_age[0]) ? 1 : 0;
      seq = 0;
    end
    credit_age[stream] = 0;
  endfunction

  function automatic bit pick_replay(output int stream, output int seq);
    int entry;
    while (replay_queue.size() > 0) begin
      entry = replay_queue.pop_front();
      stream = entry / SEQ_MOD;
      seq = entry % SEQ_MOD;
      replay_queued[stream][seq] = 0;
      if (!acked[stream][seq] && seq_diff(seq, base_seq[stream]) < unacked(stream))
        return 1;
    end
    return 0;
  endfunction

  function automatic bit can_send_new(int stream);
    return ready_segments[stream].size() >= SEGMENT_BYTES
           && unacked(stream) < WINDOW
           && seq_diff(next_seq[stream], credit_in[stream]) < WINDOW;
  endfunction

  function automatic void choose_packet();
    int report;
    int report_stream;
    int report_seq;
    int stream;
    int seq;

    tx_beats.delete();
    if (!is_up || reply_pending) begin
      if (reply_pending) begin
        reply_pending = 0;
        replies_sent++;
        build_packet(start_header(TYPE_START_REPLY, reply_confirm), 0, 0, 0);
      end else if (start_timer >= start_period) begin
        start_timer = 0;
        waiting = 0;
        requests_sent++;
        if (confirming)
          confirm_requests_sent++;
        build_packet(start_header(TYPE_START_REQUEST, confirming), 0, 0, 0);
      end
      return;
    end

    if (raw_headers.size() > 0) begin
      build_packet(raw_headers.pop_front(), 0, 0, 0);
      return;
    end

    if (pick_replay(stream, seq)) begin
      take_report(report, report_stream, report_seq);
      build_packet(data_header(stream, seq, report, report_stream, report_seq, release_count[report_stream]),
                   1, stream, seq);
      if (seq == base_seq[stream])
        retry_timer[stream] = 0;
      replays_sent++;
      return;
    end

    for (int k = 0; k < 2; k++) begin
      stream = (round_robin + k) % 2;
      if (can_send_new(stream)) begin
        seq = next_seq[stream];
        for (int i = 0; i < SEGMENT_BYTES; i++)
          retry_mem[stream][seq][i] = ready_segments[stream].pop_front();
        acked[stream][seq] = 0;
        if (base_seq[stream] == next_seq[stream])
          retry_timer[stream] = 0;
        next_seq[stream] = (seq + 1) % SEQ_MOD;
        round_robin = (stream + 1) % 2;
        take_report(report, report_stream, report_seq);
        build_packet(data_header(stream, seq, report, report_stream, report_seq, release_count[report_stream]),
                     1, stream, seq);
        new_sent++;
        return;
      end
    end

    if (report_queue.size() > 0 || credit_age[0] >= credit_period || credit_age[1] >= credit_period) begin
      take_report(report, report_stream, report_seq);
      build_packet(other_header(TYPE_CONTROL, report, report_stream, report_seq, release_count[report_stream]),
                   0, 0, 0);
      controls_sent++;
    end
  endfunction

  // TIMERS
  function automatic void tick();
    start_timer++;
    for (int s = 0; s < 2; s++) begin
      credit_age[s]++;
      if (pending_bytes[s].size() > 0) begin
        idle_count[s]++;
        if (idle_count[s] >= idle_timeout) begin
          idle_count[s] = 0;
          cut_segment(s);
          segments_padded++;
        end
      end
      if (is_up && base_seq[s] != next_seq[s]) begin
        retry_timer[s]++;
        if (retry_timer[s] >= retry_timeout) begin
          retry_timer[s] = 0;
          if (!replay_queued[s][base_seq[s]]) begin
            replay_queued[s][base_seq[s]] = 1;
            replay_queue.push_back(s * SEQ_MOD + base_seq[s]);
          end
        end
      end else
        retry_timer[s] = 0;
    end
  endfunction

  // CYCLE
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n || down_pending || reset_pending) begin
      if (!in_reset) begin
        downs++;
        if (trace)
          $display("far end %0d: down", $time);
      end
      if (!rst_n || reset_pending)
        raw_headers.delete();
      in_reset = !rst_n;
      down_pending = 0;
      reset_pending = 0;
      flush();
      is_up = 0;
      reply_pending = 0;
      waiting = 1;
      confirming = 0;
      reply_confirm = 0;
      start_timer = 0;
      round_robin = 0;
      rx_beats.delete();
      rx_active = 0;
      rx_bad = 0;
      tx_beats.delete();
      tx_index = 0;
      tx_valid <= 0;
      tx_start <= 0;
      tx_data <= 16'd0;
    end else begin
      in_reset = 0;

      // receive
      if (rx_active && (!rx_valid || rx_start || !link_up)) begin
        packets_dropped++;
        rx_active = 0;
        rx_beats.delete();
      end
      if (rx_valid && link_up && (rx_start || rx_active)) begin
        if (rx_start) begin
          rx_beats.delete();
          rx_bad = 0;
        end
        rx_active = 1;
        rx_beats.push_back(rx_data);
        rx_bad = rx_bad || rx_err;
        if (rx_beats.size() >= 2 && rx_beats.size() == (rx_beats[1][15] ? CONTROL_BEATS : DATA_BEATS)) begin
          receive_packet();
          rx_active = 0;
          rx_beats.delete();
        end
      end

      release_segments();
      tick();

      // transmit
      if (!link_up) begin
        tx_beats.delete();
        tx_index = 0;
      end else if (tx_index >= tx_beats.size())
        choose_packet();
      if (link_up && tx_index < tx_beats.size()) begin
        tx_valid <= 1;
        tx_start <= (tx_index == 0);
        tx_data <= tx_beats[tx_index];
        tx_index++;
      end else begin
        tx_valid <= 0;
        tx_start <= 0;
        tx_data <= 16'd0;
      end
    end
  end

endmodule
