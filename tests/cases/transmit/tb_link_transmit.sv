module tb_link_transmit;

  import shebelle_pkg::*;

  parameter int WINDOW = 256;

  localparam int NAK_BOUND = 8;
  localparam logic PHASE_RESTART = 1'b0;
  localparam logic PHASE_CONFIRM = 1'b1;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  // CONFIGURATION

  logic [15:0] idle_timeout = 16'd1150;
  logic [19:0] retry_timeout = 20'hFFFFF;
  logic [15:0] credit_period = 16'hFFFF;
  logic [15:0] start_period = 16'd230;
  logic        link_down_request = 1'b0;
  logic        eth_stop = 1'b0;
  logic        usb_stop = 1'b0;

  // DUT PORTS

  logic             link_is_up;
  logic             link_flush;
  logic             eth_ingress_idle;
  logic             usb_ingress_idle;
  logic             eth_rd_en;
  logic             eth_rd_valid;
  logic [31:0]      eth_rd_data;
  logic [9:0]       eth_rd_count;
  logic             usb_rd_en;
  logic             usb_rd_valid;
  logic [31:0]      usb_rd_data;
  logic [9:0]       usb_rd_count;
  logic [3:0]       retry_men;
  logic [3:0]       retry_wen;
  logic [3:0]       retry_ren;
  logic [3:0][8:0]  retry_addr;
  logic [3:0][63:0] retry_din;
  logic [3:0][63:0] retry_dout;
  logic             tx_wr_en;
  logic [31:0]      tx_wr_data;
  logic             tx_wr_patch_en;
  logic [31:0]      tx_wr_patch_data;
  logic             tx_wr_commit;
  logic             tx_wr_discard;
  logic [8:0]       tx_wr_free;
  logic             rx_header_valid = 1'b0;
  logic [31:0]      rx_header = 32'h0;
  logic             report_valid = 1'b0;
  logic [1:0]       report_type = 2'd0;
  logic             report_stream = 1'b0;
  logic [8:0]       report_seq = 9'd0;
  logic             report_ready;
  logic [1:0][8:0]  release_count = {9'd7, 9'd3};
  logic             first_sent;
  logic             replay_sent;
  logic             nak_sent;
  logic             link_started;

  link_transmit #(.WINDOW(WINDOW)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .idle_timeout      (idle_timeout),
    .retry_timeout     (retry_timeout),
    .credit_period     (credit_period),
    .start_period      (start_period),
    .link_down_request (link_down_request),
    .link_is_up        (link_is_up),
    .link_flush        (link_flush),
    .eth_stop          (eth_stop),
    .usb_stop          (usb_stop),
    .eth_ingress_idle  (eth_ingress_idle),
    .usb_ingress_idle  (usb_ingress_idle),
    .eth_rd_en         (eth_rd_en),
    .eth_rd_valid      (eth_rd_valid),
    .eth_rd_data       (eth_rd_data),
    .eth_rd_count      (eth_rd_count),
    .usb_rd_en         (usb_rd_en),
    .usb_rd_valid      (usb_rd_valid),
    .usb_rd_data       (usb_rd_data),
    .usb_rd_count      (usb_rd_count),
    .retry_men         (retry_men),
    .retry_wen         (retry_wen),
    .retry_ren         (retry_ren),
    .retry_addr        (retry_addr),
    .retry_din         (retry_din),
    .retry_dout        (retry_dout),
    .tx_wr_en          (tx_wr_en),
    .tx_wr_data        (tx_wr_data),
    .tx_wr_patch_en    (tx_wr_patch_en),
    .tx_wr_patch_data  (tx_wr_patch_data),
    .tx_wr_commit      (tx_wr_commit),
    .tx_wr_discard     (tx_wr_discard),
    .tx_wr_free        (tx_wr_free),
    .rx_header_valid   (rx_header_valid),
    .rx_header         (rx_header),
    .report_valid      (report_valid),
    .report_type       (report_type),
    .report_stream     (report_stream),
    .report_seq        (report_seq),
    .report_ready      (report_ready),
    .release_count     (release_count),
    .first_sent        (first_sent),
    .replay_sent       (replay_sent),
    .nak_sent          (nak_sent),
    .link_started      (link_started)
  );

  // MODELS

  ingress_fifo_model u_eth_fifo (.clk(clk), .rd_en(eth_rd_en), .rd_valid(eth_rd_valid), .rd_data(eth_rd_data), .rd_count(eth_rd_count));
  ingress_fifo_model u_usb_fifo (.clk(clk), .rd_en(usb_rd_en), .rd_valid(usb_rd_valid), .rd_data(usb_rd_data), .rd_count(usb_rd_count));

  for (genvar i = 0; i < 4; i++) begin : g_ram
    retry_ram_model u_ram (
      .clk  (clk),
      .men  (retry_men[i]),
      .wen  (retry_wen[i]),
      .ren  (retry_ren[i]),
      .addr (retry_addr[i]),
      .din  (retry_din[i]),
      .dout (retry_dout[i])
    );
  end

  link_fifo_model u_link_fifo (
    .clk        (clk),
    .wr_en      (tx_wr_en),
    .wr_data    (tx_wr_data),
    .wr_commit  (tx_wr_commit),
    .wr_discard (tx_wr_discard),
    .wr_free    (tx_wr_free)
  );

  // SCOREBOARD

  typedef struct packed {
    logic [4:0]        length;
    logic [15:0][31:0] entry;
  } packet_t;

  int          errors = 0;
  string       test_name;
  logic        broken;             // deliberately bad stimulus

  byte unsigned stream_bytes_eth[$];
  byte unsigned stream_bytes_usb[$];

  int          sent_next[2];       // next first transmission expected
  int          first_log[$];       // stream of every first transmission
  int          replay_seq_log[$];  // stream * 512 + seq of every replay
  int          replay_cycle_log[$];
  int          start_requests = 0;
  int          start_replies = 0;
  int          confirm_requests = 0;
  int          confirm_replies = 0;
  int          control_packets = 0;
  int          nak_reports_seen = 0;
  int          started_pulses = 0;
  int          flush_pulses = 0;
  int          counted_first = 0;
  int          first_before_start = 0;   // first transmissions before a restart at sequence 0
  int          counted_replay = 0;
  int          counted_nak = 0;
  int          last_credit_streams[$];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
  endtask

  function automatic byte unsigned stream_byte(input int stream, input int position);
    if (stream == 0) begin
      return (position < stream_bytes_eth.size()) ? stream_bytes_eth[position] : 8'h00;
    end
    return (position < stream_bytes_usb.size()) ? stream_bytes_usb[position] : 8'h00;
  endfunction

  task automatic pad_stream(input int stream);
    if (stream == 0) begin
      while (stream_bytes_eth.size() % 32 != 0) stream_bytes_eth.push_back(8'h00);
    end else begin
      while (stream_bytes_usb.size() % 32 != 0) stream_bytes_usb.push_back(8'h00);
    end
  endtask

  function automatic logic [31:0] crc_of(input packet_t packet);
    logic [31:0] crc;
    crc = CRC32_INIT;
    for (int index = 0; index < int'(packet.length) - 1; index++) begin
      crc = crc ^ packet.entry[index];
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ CRC32_POLY_REFLECTED) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  task automatic check_packet(input packet_t packet);
    logic [31:0] header;
    int          stream;
    int          seq;
    int          expected_length;
    int          distance;
    int          segment;
    header = packet.entry[0];
    expected_length = header[HDR_NOT_DATA] ? CONTROL_PACKET_ENTRIES : DATA_PACKET_ENTRIES;
    if (int'(packet.length) != expected_length) begin
      fail($sformatf("packet %08x has %0d entries", header, packet.length));
      return;
    end
    if (packet.entry[expected_length - 1] != crc_of(packet)) begin
      fail($sformatf("packet %08x has a bad CRC", header));
    end
    if (header[HDR_NOT_DATA] && header[30:29] != TYPE_CONTROL) begin
      if (header[HDR_REPORT_MSB:HDR_CREDIT_LSB] != '0) fail($sformatf("start packet %08x carries a report or credit", header));
      if (header[28:22] != '0) fail($sformatf("start packet %08x has bits 28:22 set", header));
      if (header[30:29] == TYPE_START_REQUEST) start_requests++;
      if (header[30:29] == TYPE_START_REPLY) start_replies++;
      if (header[30:29] == TYPE_START_REQUEST && header[HDR_START_CONFIRM]) confirm_requests++;
      if (header[30:29] == TYPE_START_REPLY && header[HDR_START_CONFIRM]) confirm_replies++;
      return;
    end
    if (header[HDR_CREDIT_MSB:HDR_CREDIT_LSB] != release_count[header[HDR_REPORT_STREAM]]) begin
      fail($sformatf("packet %08x carries a wrong credit", header));
    end
    if (header[HDR_REPORT_MSB:HDR_REPORT_LSB] == REPORT_NAK) begin
      nak_reports_seen++;
    end
    if (header[HDR_REPORT_MSB:HDR_REPORT_LSB] != REPORT_NONE) begin
      if (reports_expected.size() == 0) begin
        fail($sformatf("packet %08x carries a report that was never queued", header));
      end else if (header[HDR_REPORT_MSB:HDR_REPORT_SEQ_LSB] != reports_expected[0]) begin
        fail($sformatf("packet %08x carries report %03x, expected %03x", header, header[HDR_REPORT_MSB:HDR_REPORT_SEQ_LSB], reports_expected[0]));
        void'(reports_expected.pop_front());
      end else begin
        void'(reports_expected.pop_front());
      end
    end else begin
      last_credit_streams.push_back(int'(header[HDR_REPORT_STREAM]));
    end

    if (header[HDR_NOT_DATA]) begin
      case (header[30:29])
        TYPE_CONTROL:       control_packets++;
        default:            fail($sformatf("reserved type in %08x", header));
      endcase
      return;
    end

    stream = int'(header[HDR_STREAM]);
    seq = int'(header[HDR_SEQ_MSB:HDR_SEQ_LSB]);
    distance = (sent_next[stream] - seq) & 511;
    if (distance == 0) begin
      segment = sent_next[stream];
      sent_next[stream]++;
      first_log.push_back(stream);
    end else if (distance <= WINDOW) begin
      segment = sent_next[stream] - distance;
      replay_seq_log.push_back(stream * 512 + seq);
      replay_cycle_log.push_back(cycle);
    end else begin
      fail($sformatf("stream %0d sent seq %0d, expected %0d", stream, seq, sent_next[stream]));
      return;
    end

    for (int index = 0; index < 8; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        byte unsigned expected;
        expected = stream_byte(stream, 32 * segment + 4 * index + lane);
        if (packet.entry[1 + index][8*lane +: 8] != expected) begin
          fail($sformatf("stream %0d seq %0d byte %0d is %02x, expected %02x", stream, segment, 4 * index + lane,
                         packet.entry[1 + index][8*lane +: 8], expected));
          return;
        end
      end
    end
  endtask

  // FAR END

  // A receiver with the window rules of the far end, used by the lossy link
  // test. Reports return after a fixed delay, one header every third cycle.
  logic        far_end_on = 1'b0;
  int          loss_percent = 0;
  int          far_release[2];
  logic        far_stored[2][512];
  int          far_naked[2];
  logic [31:0] far_headers[$];
  int          far_header_due[$];
  int          packets_lost = 0;

  task automatic far_report(input logic [1:0] report, input int stream, input int seq);
    far_headers.push_back({report, 1'(stream), 9'(seq)});
    far_header_due.push_back(cycle + 30);
  endtask

  task automatic far_receive(input packet_t packet);
    logic [31:0] header;
    int          stream;
    int          seq;
    int          offset;
    header = packet.entry[0];
    if (header[HDR_NOT_DATA]) return;
    stream = int'(header[HDR_STREAM]);
    seq = int'(header[HDR_SEQ_MSB:HDR_SEQ_LSB]);
    offset = (seq - far_release[stream]) & 511;
    if (offset < WINDOW && !far_stored[stream][seq]) begin
      far_stored[stream][seq] = 1'b1;
      far_report(REPORT_ACK, stream, seq);
      if (offset > 0 && far_naked[stream] != far_release[stream]) begin
        far_naked[stream] = far_release[stream];
        far_report(REPORT_NAK, stream, far_release[stream]);
      end
      while (far_stored[stream][far_release[stream] & 511]) begin
        far_stored[stream][far_release[stream] & 511] = 1'b0;
        far_release[stream]++;
      end
    end else begin
      far_report(REPORT_ACK, stream, seq);
    end
  endtask

  initial begin
    int presented;
    far_release = '{0, 0};
    far_naked = '{-1, -1};
    foreach (far_stored[stream, seq]) far_stored[stream][seq] = 1'b0;
    forever begin
      @(posedge clk);
      if (far_end_on && far_headers.size() > 0 && far_header_due[0] <= cycle) begin
        logic [11:0] report;
        report = far_headers.pop_front()[11:0];
        void'(far_header_due.pop_front());
        if ($urandom_range(99) < loss_percent) begin
          packets_lost++;
        end else begin
          present_header(control_header(report[11:10], int'(report[9]), int'(report[8:0]),
                                        far_release[report[9]] & 511), presented);
          wait_cycles(1);
        end
      end
    end
  end

  always @(negedge clk) begin
    while (u_link_fifo.packets.size() > 0) begin
      packet_t packet;
      packet = u_link_fifo.packets.pop_front();
      check_packet(packet);
      if (far_end_on) begin
        if ($urandom_range(99) < loss_percent) begin
          packets_lost++;
        end else begin
          far_receive(packet);
        end
      end
    end
  end

  // REPORT QUEUE

  logic [11:0] reports_offered[$];   // type, stream, seq
  logic [11:0] reports_expected[$];

  always @(posedge clk) begin
    if (report_valid && report_ready) void'(reports_offered.pop_front());
  end

  always @(negedge clk) begin
    report_valid = (reports_offered.size() > 0);
    if (reports_offered.size() > 0) begin
      {report_type, report_stream, report_seq} = reports_offered[0];
    end
  end

  // WRITE MONITOR

  int          open_entries = 0;
  int          header_cycle[$];
  logic [31:0] header_value[$];

  always @(posedge clk) begin
    if (tx_wr_en) begin
      if (open_entries == 0) begin
        header_cycle.push_back(cycle);
        header_value.push_back(tx_wr_data);
      end
      open_entries++;
    end
    if (tx_wr_commit || tx_wr_discard) begin
      open_entries = 0;
    end
    if (first_sent) counted_first++;
    if (replay_sent) counted_replay++;
    if (nak_sent) counted_nak++;
    if (link_started) started_pulses++;
    if (link_flush) flush_pulses++;
    cycle++;
  end

  // STIMULUS HELPERS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Drives one received header during the cycle after the current edge and
  // returns that cycle's number.
  task automatic present_header(input logic [31:0] header, output int presented);
    #1;
    rx_header_valid = 1'b1;
    rx_header = header;
    presented = cycle;
    @(posedge clk);
    #1;
    rx_header_valid = 1'b0;
    @(posedge clk);
  endtask

  function automatic logic [31:0] control_header(input logic [1:0] report, input int stream, input int seq, input int credit);
    logic [31:0] header;
    header = 32'h0;
    header[HDR_NOT_DATA] = 1'b1;
    header[30:29] = TYPE_CONTROL;
    header[HDR_REPORT_MSB:HDR_REPORT_LSB] = report;
    header[HDR_REPORT_STREAM] = 1'(stream);
    header[HDR_REPORT_SEQ_MSB:HDR_REPORT_SEQ_LSB] = 9'(seq);
    header[HDR_CREDIT_MSB:HDR_CREDIT_LSB] = 9'(credit);
    return header;
  endfunction

  function automatic logic [31:0] start_header(input logic [1:0] packet_type, input logic confirm = PHASE_RESTART);
    logic [31:0] header;
    header = 32'h0;
    header[HDR_NOT_DATA] = 1'b1;
    header[30:29] = packet_type;
    header[HDR_START_CONFIRM] = confirm;
    return header;
  endfunction

  task automatic push_record(input int stream, input int length, input bit close = 1'b0);
    byte unsigned payload[];
    logic [3:0]   kind;
    payload = new[length];
    kind = (stream == 0) ? KIND_ETH_FRAME : KIND_USB_DATA;
    foreach (payload[index]) payload[index] = 8'($urandom);
    if (stream == 0) begin
      stream_bytes_eth.push_back({kind, 4'(length >> 8)});
      stream_bytes_eth.push_back(8'(length));
      foreach (payload[index]) stream_bytes_eth.push_back(payload[index]);
      u_eth_fifo.push_record(kind, payload);
    end else begin
      stream_bytes_usb.push_back({kind, 4'(length >> 8)});
      stream_bytes_usb.push_back(8'(length));
      foreach (payload[index]) stream_bytes_usb.push_back(payload[index]);
      u_usb_fifo.push_record(kind, payload, close);
    end
  endtask

  task automatic bring_up();
    int presented;
    rst_n = 1'b0;
    wait_cycles(5);
    #1;
    rst_n = 1'b1;
    for (int waited = 0; waited < int'(start_period) + 100 && start_requests == 0; waited++) begin
      @(posedge clk);
    end
    if (start_requests == 0) fail("no start request after reset");

    // The requests cross, so this end answers a restart request while down.
    // Replies are counted from here on.
    present_header(start_header(TYPE_START_REQUEST, PHASE_RESTART), presented);
    for (int waited = 0; waited < 40 && start_replies == 0; waited++) begin
      @(posedge clk);
    end
    if (start_replies == 0) fail("no start reply to the far request while down");
    start_replies = 0;
    confirm_replies = 0;
    finish_start();
  endtask

  // A crossed start: the far restart request is answered while down
  task automatic bring_up_answered();
    int presented;
    int written;
    rst_n = 1'b0;
    wait_cycles(5);
    #1;
    rst_n = 1'b1;
    wait_header(start_mask(), start_value(TYPE_START_REQUEST), int'(start_period) + 100, written);
    if (written < 0) fail("no start request after reset");
    present_header(start_header(TYPE_START_REQUEST, PHASE_RESTART), presented);
    wait_header(start_mask(), start_value(TYPE_START_REPLY), 40, written);
    if (written < 0) fail("no start reply to the far request while down");
    finish_start();
  endtask

  // First header of the given kind written at or after a cycle, -1 if none
  function automatic int header_since(input int from_cycle, input logic [31:0] mask, input logic [31:0] value);
    for (int index = 0; index < header_cycle.size(); index++) begin
      if (header_cycle[index] >= from_cycle && (header_value[index] & mask) == value) return header_cycle[index];
    end
    return -1;
  endfunction

  // A restart reply, the confirm request it draws at once, and the confirm
  // reply that brings this end up
  task automatic finish_start();
    int presented;
    int written;
    present_header(start_header(TYPE_START_REPLY, PHASE_RESTART), presented);
    wait_cycles(10);
    written = header_since(presented, phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_CONFIRM));
    if (written < 0 || written - presented > 8) fail("no confirm request at once after the restart reply");
    present_header(start_header(TYPE_START_REPLY, PHASE_CONFIRM), presented);
    wait_cycles(2);
    if (!link_is_up) fail("link not up after the confirm reply");
  endtask

  task automatic wait_first(input int stream, input int count, input int limit);
    for (int waited = 0; waited < limit && sent_next[stream] < count; waited++) begin
      @(posedge clk);
    end
  endtask

  // Waits for the next header entry written that matches, and returns the
  // cycle in which it was written.
  task automatic wait_header(input logic [31:0] mask, input logic [31:0] value, input int limit, output int written);
    int seen;
    seen = header_cycle.size();
    written = -1;
    for (int waited = 0; waited < limit && written < 0; waited++) begin
      @(posedge clk);
      #1;
      while (seen < header_cycle.size()) begin
        if (written < 0 && (header_value[seen] & mask) == value) begin
          written = header_cycle[seen];
        end
        seen++;
      end
    end
  endtask

  function automatic logic [31:0] data_mask();
    logic [31:0] mask;
    mask = 32'h0;
    mask[HDR_NOT_DATA] = 1'b1;
    mask[HDR_STREAM] = 1'b1;
    mask[HDR_SEQ_MSB:HDR_SEQ_LSB] = 9'h1FF;
    return mask;
  endfunction

  function automatic logic [31:0] data_value(input int stream, input int seq);
    logic [31:0] value;
    value = 32'h0;
    value[HDR_STREAM] = 1'(stream);
    value[HDR_SEQ_MSB:HDR_SEQ_LSB] = 9'(seq);
    return value;
  endfunction

  // A NAK one cycle after a packet's header entry, then the replay's header
  // must follow within the bound.
  task automatic nak_after(input int header_written, input int stream, input int seq, input string label);
    int presented;
    int replayed;
    int nak_stream;
    while (cycle < header_written + 1) @(posedge clk);
    nak_stream = broken ? 1 - stream : stream;
    present_header(control_header(REPORT_NAK, nak_stream, seq, 0), presented);
    if (presented != header_written + 1) fail($sformatf("%s: NAK presented at %0d, header at %0d", label, presented, header_written));
    wait_header(data_mask(), data_value(stream, seq), 40, replayed);
    if (replayed < 0) begin
      fail($sformatf("%s: no replay of seq %0d", label, seq));
    end else if (replayed - presented > NAK_BOUND) begin
      fail($sformatf("%s: replay header %0d cycles after the NAK", label, replayed - presented));
    end else begin
      $display("NOTE %s: NAK at %0d, replay header of seq %0d at %0d (%0d cycles)", label, presented, seq, replayed, replayed - presented);
    end
  endtask

  function automatic int count_replays(input int stream, input int seq);
    int found;
    found = 0;
    foreach (replay_seq_log[index]) begin
      if (replay_seq_log[index] == stream * 512 + seq) found++;
    end
    return found;
  endfunction

  // TESTS

  task automatic test_nak_bound();
    int written;
    retry_timeout = 20'd1500;
    bring_up();
    for (int index = 0; index < 12; index++) push_record(0, 100);

    // during a first transmission
    wait_header(data_mask(), data_value(0, 3), 3000, written);
    if (written < 0) fail("seq 3 never started");
    nak_after(written, 0, 1, "first transmission");

    // during a time-out replay of B
    wait_header(data_mask(), data_value(0, 0), 4000, written);
    if (written < 0) fail("no time-out replay of seq 0");
    nak_after(written, 0, 2, "time-out replay");

    // during a NAK replay
    begin
      int presented;
      present_header(control_header(REPORT_NAK, 0, 4, 0), presented);
      wait_header(data_mask(), data_value(0, 4), 40, written);
      if (written < 0) fail("no NAK replay of seq 4");
      nak_after(written, 0, 5, "NAK replay");
    end

    // abandoned packets are written again in order, and every segment arrives
    present_header(control_header(REPORT_NONE, 0, 0, 0), written);
    wait_cycles(3000);
    if (sent_next[0] < 12 * 102 / 32) fail($sformatf("only %0d segments sent", sent_next[0]));
    if (u_link_fifo.discards == 0) fail("no packet was abandoned");
  endtask

  task automatic test_credit_limit();
    int acked;
    int presented;
    bring_up();
    for (int index = 0; index < (WINDOW + 40) / 3; index++) push_record(0, 94);

    // acknowledge every segment by bitmap while the credit stays at 0
    acked = 0;
    for (int waited = 0; waited < 70 * WINDOW; waited += 2) begin
      if (acked < sent_next[0]) begin
        present_header(control_header(REPORT_ACK, 0, acked, 0), presented);
        acked++;
      end else begin
        wait_cycles(2);
      end
    end
    if (sent_next[0] != WINDOW) fail($sformatf("%0d segments sent on credit 0, expected %0d", sent_next[0], WINDOW));

    present_header(control_header(REPORT_NONE, 0, 0, broken ? 11 : 10), presented);
    wait_cycles(2000);
    if (sent_next[0] != WINDOW + 10) fail($sformatf("%0d segments sent on credit 10, expected %0d", sent_next[0], WINDOW + 10));
    if (replay_seq_log.size() != 0) fail("replays without a time-out or NAK");
  endtask

  task automatic test_window_full();
    int presented;
    int unread_before;
    bring_up();
    for (int index = 0; index < (WINDOW + 80) / 3; index++) push_record(0, 94);
    wait_cycles(60 * WINDOW);
    if (sent_next[0] != WINDOW) fail($sformatf("%0d segments sent with no acknowledgement, expected %0d", sent_next[0], WINDOW));
    unread_before = u_eth_fifo.unread();
    if (unread_before == 0) fail("ingress FIFO drained although the window is full");
    wait_cycles(500);
    if (u_eth_fifo.unread() != unread_before) fail("ingress reads went on with a full window");

    // a replay still goes out with the window full
    present_header(control_header(REPORT_NAK, 0, broken ? WINDOW + 3 : 5, 0), presented);
    wait_cycles(200);
    if (count_replays(0, 5) != 1) fail($sformatf("%0d replays of seq 5 with a full window", count_replays(0, 5)));

    // a cumulative credit frees every slot and the stream goes on in reused slots
    present_header(control_header(REPORT_NONE, 0, 0, WINDOW), presented);
    wait_first(0, WINDOW + 40, 5000);
    if (sent_next[0] < WINDOW + 40) fail($sformatf("stream stuck at %0d after the credit", sent_next[0]));
  endtask

  task automatic test_ack_via_credit();
    int presented;
    retry_timeout = 20'd1500;
    bring_up();
    for (int index = 0; index < 5; index++) push_record(0, 62);
    wait_first(0, 10, 2000);
    if (sent_next[0] != 10) fail($sformatf("%0d of 10 segments sent", sent_next[0]));
    present_header(control_header(REPORT_NONE, 0, 0, broken ? 9 : 10), presented);

    // acknowledged segments are neither timed out nor replayed on NAK
    present_header(control_header(REPORT_NAK, 0, 3, broken ? 9 : 10), presented);
    wait_cycles(4000);
    if (replay_seq_log.size() != 0) fail($sformatf("%0d replays after a credit of 10", replay_seq_log.size()));
    if (dut.u_retry.base_seq[0] != 9'd10) fail($sformatf("B is %0d after a credit of 10", dut.u_retry.base_seq[0]));
  endtask

  task automatic test_timeout();
    int presented;
    retry_timeout = 20'd500;
    bring_up();
    for (int index = 0; index < 2; index++) push_record(0, 62);
    wait_first(0, 4, 1000);
    if (broken) present_header(control_header(REPORT_NONE, 0, 0, 1), presented);
    wait_cycles(2000);
    if (replay_seq_log.size() < 3) fail($sformatf("%0d time-out replays in 2000 cycles", replay_seq_log.size()));
    foreach (replay_seq_log[index]) begin
      if (replay_seq_log[index] != 0) fail($sformatf("time-out replayed seq %0d instead of B = 0", replay_seq_log[index]));
      if (index > 0 && replay_cycle_log[index] - replay_cycle_log[index - 1] < 500) begin
        fail($sformatf("replays %0d cycles apart", replay_cycle_log[index] - replay_cycle_log[index - 1]));
      end
    end

    // B moves with the credit and the timer follows it
    if (!broken) begin
      replay_seq_log.delete();
      present_header(control_header(REPORT_NONE, 0, 0, 1), presented);
      wait_cycles(1200);
      if (replay_seq_log.size() == 0 || replay_seq_log[0] != 1) fail("no time-out replay of seq 1 after a credit of 1");
    end
  endtask

  task automatic test_round_robin();
    bring_up();
    for (int index = 0; index < 6; index++) push_record(0, 1500);
    if (!broken) begin
      for (int index = 0; index < 16; index++) push_record(1, 515);
    end
    wait_cycles(4000);
    if (first_log.size() < 40) fail($sformatf("only %0d first transmissions", first_log.size()));
    for (int index = 1; index < 40 && index < first_log.size(); index++) begin
      if (first_log[index] == first_log[index - 1]) begin
        fail($sformatf("first transmissions %0d and %0d both from stream %0d", index - 1, index, first_log[index]));
        break;
      end
    end
  endtask

  task automatic test_idle_pad();
    idle_timeout = broken ? 16'd60000 : 16'd100;
    bring_up();
    push_record(0, 10);
    wait_cycles(1000);
    if (sent_next[0] != 1) fail($sformatf("%0d segments after the idle time-out, expected 1 padded", sent_next[0]));
    pad_stream(0);
    push_record(0, 40);
    wait_cycles(1000);
    if (sent_next[0] != 3) fail($sformatf("%0d segments after the second record, expected 3", sent_next[0]));
  endtask

  // A record with header bit 16 closes its segment at once, and the next
  // record without it waits for the idle time-out again
  task automatic test_close_pad();
    int sent_at;
    idle_timeout = 16'd2000;
    bring_up();
    push_record(1, 3, !broken);
    sent_at = -1;
    for (int waited = 0; waited < 200 && sent_at < 0; waited++) begin
      @(posedge clk);
      if (sent_next[1] == 1) sent_at = waited;
    end
    if (sent_at < 0) fail("closing record not sent within 200 cycles");
    pad_stream(1);
    push_record(1, 3);
    wait_cycles(1500);
    if (sent_next[1] != 1) fail($sformatf("%0d segments before the idle time-out, expected 1", sent_next[1]));
    wait_cycles(800);
    if (sent_next[1] != 2) fail($sformatf("%0d segments after the idle time-out, expected 2", sent_next[1]));
    pad_stream(1);
    push_record(1, 25);
    push_record(1, 3, 1'b1);
    wait_cycles(200);
    if (sent_next[1] != 3) fail($sformatf("%0d segments after a closing record that ends one, expected 3", sent_next[1]));
    push_record(1, 3, 1'b1);
    wait_cycles(200);
    if (sent_next[1] != 4) fail($sformatf("%0d segments after the last closing record, expected 4", sent_next[1]));
    pad_stream(1);
  endtask

  // START EXCHANGE

  function automatic logic [31:0] start_mask();
    return 32'hE000_0000;
  endfunction

  function automatic logic [31:0] start_value(input logic [1:0] packet_type);
    return {1'b1, packet_type, 29'd0};
  endfunction

  function automatic logic [31:0] phase_mask();
    return 32'hE020_0000;
  endfunction

  function automatic logic [31:0] phase_value(input logic [1:0] packet_type, input logic confirm);
    logic [31:0] value;
    value = start_value(packet_type);
    value[HDR_START_CONFIRM] = confirm;
    return value;
  endfunction

  task automatic reset_pulse(output int released);
    rst_n = 1'b0;
    wait_cycles(5);
    #1;
    rst_n = 1'b1;
    released = cycle;
  endtask

  // Index of the first header entry written at or after the given cycle
  function automatic int header_after(input int from_cycle);
    for (int index = 0; index < header_cycle.size(); index++) begin
      if (header_cycle[index] >= from_cycle) return index;
    end
    return header_cycle.size();
  endfunction

  // Both ends come out of reset together, so their restart requests cross.
  // The far request is answered while down, and the far replies bring this
  // end up.
  task automatic test_link_start();
    int presented;
    int released;
    int written;
    int requests_before;
    start_period = 16'd230;
    reset_pulse(released);
    wait_header(phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_RESTART), 400, written);
    if (written < 0) fail("no restart request after reset");
    present_header(broken ? start_header(TYPE_START_REPLY) : start_header(TYPE_START_REQUEST), presented);
    wait_cycles(20);
    if (link_is_up) fail("link up on a start request");
    if (start_replies != 1) fail($sformatf("%0d start replies to the far request", start_replies));
    finish_start();
    if (started_pulses != 1 || flush_pulses != 0) fail($sformatf("%0d link_started and %0d link_flush pulses, expected 1 and 0", started_pulses, flush_pulses));

    // a forced down holds the link, flushes once and waits again
    requests_before = start_requests;
    link_down_request = 1'b1;
    wait_cycles(300);
    if (link_is_up || flush_pulses != 1) fail("link_down_request did not take the link down");
    if (start_requests != requests_before) fail("start request sent while link_down_request was held");
    link_down_request = 1'b0;
    wait_header(phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_RESTART), 400, written);
    if (written < 0) fail("no restart request after the hold");
  endtask

  // Restart requests, then confirm requests, each every START_PERIOD
  task automatic test_start_wait();
    int presented;
    int released;
    int written[3];
    int replies_before;
    start_period = 16'd300;
    reset_pulse(released);
    if (broken) start_period = 16'd30;
    for (int index = 0; index < 3; index++) begin
      wait_header(phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_RESTART), 1000, written[index]);
    end
    $display("NOTE restart requests written %0d, %0d and %0d cycles after reset", written[0] - released, written[1] - released, written[2] - released);
    if (written[0] - released < 300 || written[0] - released > 310) fail($sformatf("first request %0d cycles after reset, expected 300", written[0] - released));
    for (int index = 1; index < 3; index++) begin
      if (written[index] - written[index - 1] != 300) fail($sformatf("restart requests %0d cycles apart, expected 300", written[index] - written[index - 1]));
    end

    present_header(start_header(TYPE_START_REPLY, PHASE_RESTART), presented);
    for (int index = 0; index < 3; index++) begin
      wait_header(phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_CONFIRM), 1000, written[index]);
    end
    $display("NOTE confirm requests written %0d, %0d and %0d cycles after the restart reply", written[0] - presented, written[1] - presented, written[2] - presented);
    if (written[0] < 0 || written[0] - presented > 8) fail($sformatf("first confirm request %0d cycles after the restart reply", written[0] - presented));
    for (int index = 1; index < 3; index++) begin
      if (written[index] - written[index - 1] != 300) fail($sformatf("confirm requests %0d cycles apart, expected 300", written[index] - written[index - 1]));
    end
    wait_cycles(20);
    if (start_requests != 6) fail($sformatf("%0d start requests, expected 3 restart and 3 confirm", start_requests));
    present_header(start_header(TYPE_START_REPLY, PHASE_CONFIRM), presented);
    wait_cycles(3);
    if (!link_is_up) fail("link not up after the confirm reply");

    // After a forced down every packet is dropped for one START_PERIOD, far
    // replies and requests included.
    link_down_request = 1'b1;
    wait_cycles(50);
    #1;
    link_down_request = 1'b0;
    released = cycle;
    replies_before = start_replies;
    wait_cycles(60);
    present_header(start_header(TYPE_START_REPLY, PHASE_RESTART), presented);
    wait_cycles(40);
    present_header(start_header(TYPE_START_REPLY, PHASE_CONFIRM), presented);
    wait_cycles(40);
    present_header(start_header(TYPE_START_REQUEST, PHASE_RESTART), presented);
    wait_cycles(40);
    if (link_is_up) fail("a start reply during the wait brought the link up");
    if (start_replies != replies_before) fail("a start request during the wait was answered");
    wait_header(start_mask(), start_value(TYPE_START_REQUEST), 1000, written[0]);
    $display("NOTE first request %0d cycles after link_down_request fell", written[0] - released);
    if (written[0] - released < 300 || written[0] - released > 310) fail($sformatf("first request %0d cycles after the hold, expected 300", written[0] - released));
    if (header_since(written[0], phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_RESTART)) != written[0]) fail("first request after the hold is not a restart request");
  endtask

  // A down end answers each request with a reply of its phase, in either of
  // its own phases, and restarts nothing.
  task automatic test_request_down();
    int presented;
    int released;
    int written;
    logic phases[4] = '{PHASE_RESTART, PHASE_CONFIRM, PHASE_RESTART, PHASE_CONFIRM};
    start_period = 16'd200;
    reset_pulse(released);
    wait_header(start_mask(), start_value(TYPE_START_REQUEST), 400, written);
    if (written < 0) fail("no start request after reset");
    foreach (phases[index]) begin
      if (index == 2) present_header(start_header(TYPE_START_REPLY, PHASE_RESTART), presented);
      present_header(broken ? control_header(REPORT_NONE, 0, 0, 0) : start_header(TYPE_START_REQUEST, phases[index]), presented);
      wait_header(start_mask(), start_value(TYPE_START_REPLY), 20, written);
      if (written < 0) begin
        fail($sformatf("no start reply to request %0d while down", index));
      end else if (header_since(written, phase_mask(), phase_value(TYPE_START_REPLY, phases[index])) != written) begin
        fail($sformatf("reply to request %0d while down is not of the request's phase %0d", index, phases[index]));
      end
      if (link_is_up) fail("link up on a start request");
    end
    wait_cycles(20);
    if (start_replies != 4 || confirm_replies != 2) fail($sformatf("%0d start replies, %0d of them confirm, expected 4 and 2", start_replies, confirm_replies));
    if (started_pulses != 0 || flush_pulses != 0) fail("link_started or link_flush on a start request while down");

    // requests go on while down, in the confirm phase the restart reply began
    wait_header(start_mask(), start_value(TYPE_START_REQUEST), 400, written);
    if (written < 0) fail("requests stopped after answering a request");
    else if (header_since(written, phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_CONFIRM)) != written) fail("a request while down changed the phase");
  endtask

  // Replies before the first request and replies while up change nothing.
  task automatic test_reply_down();
    int presented;
    int released;
    int written;
    start_period = 16'd200;
    reset_pulse(released);

    // before the first request
    wait_cycles(50);
    present_header(start_header(TYPE_START_REPLY, PHASE_RESTART), presented);
    wait_cycles(20);
    present_header(start_header(TYPE_START_REPLY, PHASE_CONFIRM), presented);
    wait_cycles(5);
    if (link_is_up) fail("link up on a start reply before the first request");

    wait_header(start_mask(), start_value(TYPE_START_REQUEST), 400, written);
    if (written < 0) fail("no start request after reset");
    if (header_since(written, phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_RESTART)) != written) fail("a reply before the first request changed the phase");
    if (broken) present_header(start_header(TYPE_START_REPLY, PHASE_CONFIRM), presented);
    else finish_start();
    wait_cycles(3);
    if (!link_is_up) fail("link not up after the start replies");
    if (started_pulses != 1 || flush_pulses != 0) fail($sformatf("%0d link_started and %0d link_flush pulses, expected 1 and 0", started_pulses, flush_pulses));

    // a reply of either phase while up changes nothing
    present_header(start_header(TYPE_START_REPLY, PHASE_RESTART), presented);
    wait_cycles(20);
    present_header(start_header(TYPE_START_REPLY, PHASE_CONFIRM), presented);
    wait_cycles(20);
    if (!link_is_up || started_pulses != 1 || flush_pulses != 0 || start_replies != 0) fail("a start reply while up was not ignored");
    if (start_requests != 2) fail($sformatf("%0d start requests, expected 2", start_requests));
  endtask

  // A down end moves to its confirm phase only on a restart reply and goes
  // up only on a confirm reply. Replies of the other phase are dropped.
  task automatic test_reply_phase();
    int presented;
    int released;
    int written;
    start_period = 16'd200;
    reset_pulse(released);
    wait_header(start_mask(), start_value(TYPE_START_REQUEST), 400, written);
    if (written < 0) fail("no start request after reset");
    if (header_since(written, phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_RESTART)) != written) fail("first request is not a restart request");

    // a confirm reply in the restart phase
    present_header(start_header(TYPE_START_REPLY, PHASE_CONFIRM), presented);
    wait_cycles(20);
    if (link_is_up) fail("link up on a confirm reply in the restart phase");
    if (confirm_requests != 0) fail("confirm request after a confirm reply in the restart phase");
    wait_header(start_mask(), start_value(TYPE_START_REQUEST), 400, written);
    if (header_since(written, phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_RESTART)) != written) fail("no restart request after a dropped confirm reply");

    // a restart reply draws a confirm request at once
    present_header(start_header(TYPE_START_REPLY, broken ? PHASE_CONFIRM : PHASE_RESTART), presented);
    wait_cycles(10);
    written = header_since(presented, phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_CONFIRM));
    if (written < 0 || written - presented > 8) fail("no confirm request at once after the restart reply");
    else $display("NOTE restart reply at %0d, confirm request written at %0d", presented, written);
    if (link_is_up) fail("link up on a restart reply");

    // a restart reply in the confirm phase
    present_header(start_header(TYPE_START_REPLY, PHASE_RESTART), presented);
    wait_cycles(20);
    if (link_is_up) fail("link up on a restart reply in the confirm phase");
    wait_header(start_mask(), start_value(TYPE_START_REQUEST), 400, written);
    if (written < 0 || header_since(written, phase_mask(), phase_value(TYPE_START_REQUEST, PHASE_CONFIRM)) != written) fail("no confirm request after a dropped restart reply");

    present_header(start_header(TYPE_START_REPLY, PHASE_CONFIRM), presented);
    wait_cycles(3);
    if (!link_is_up) fail("link not up on a confirm reply in the confirm phase");
    if (started_pulses != 1 || flush_pulses != 0) fail($sformatf("%0d link_started and %0d link_flush pulses, expected 1 and 0", started_pulses, flush_pulses));
  endtask

  // While up, every restart request restarts both streams and every confirm
  // request restarts nothing. Each reply carries the phase of its request.
  task automatic test_request_phase();
    int presented;
    int written;
    logic phases[5] = '{PHASE_RESTART, PHASE_CONFIRM, PHASE_RESTART, PHASE_CONFIRM, PHASE_CONFIRM};
    int flushes[5] = '{1, 1, 2, 2, 2};
    bring_up();
    push_record(0, 62);
    push_record(1, 62);
    wait_first(0, 2, 2000);
    wait_first(1, 2, 2000);
    if (broken) phases[1] = PHASE_RESTART;
    foreach (phases[index]) begin
      present_header(start_header(TYPE_START_REQUEST, phases[index]), presented);
      wait_header(start_mask(), start_value(TYPE_START_REPLY), 40, written);
      if (written < 0) fail($sformatf("no start reply to request %0d", index));
      else if (header_since(written, phase_mask(), phase_value(TYPE_START_REPLY, phases[index])) != written) fail($sformatf("reply to request %0d is not of phase %0d", index, phases[index]));
      wait_cycles(20);
      if (flush_pulses != flushes[index] || started_pulses != 1 + flushes[index]) fail($sformatf("request %0d of phase %0d: %0d link_flush and %0d link_started pulses in all, expected %0d and %0d", index, phases[index], flush_pulses, started_pulses, flushes[index], 1 + flushes[index]));
      if (!link_is_up) fail("link down after a start request");
    end
    if (dut.u_retry.base_seq[0] != 9'd0 || dut.u_retry.base_seq[1] != 9'd0) fail("streams not back at sequence 0");
    first_before_start = sent_next[0] + sent_next[1];
    sent_next = '{0, 0};
    stream_bytes_eth.delete();
    stream_bytes_usb.delete();
  endtask

  // Segments are sent but nothing is taken from the far end, so confirm
  // requests only draw replies and the streams go on where they were.
  task automatic test_request_repeat();
    int presented;
    int written;
    bring_up_answered();
    for (int index = 0; index < 6; index++) push_record(0, 62);
    wait_first(0, 4, 2000);
    if (broken) present_header(start_header(TYPE_START_REQUEST, PHASE_RESTART), presented);
    for (int index = 0; index < 2; index++) begin
      present_header(start_header(TYPE_START_REQUEST, PHASE_CONFIRM), presented);
      wait_header(phase_mask(), phase_value(TYPE_START_REPLY, PHASE_CONFIRM), 40, written);
      if (written < 0) fail($sformatf("no confirm reply to confirm request %0d while up", index));
      wait_cycles(100);
    end
    wait_first(0, 12, 2000);
    if (start_replies != 3) fail($sformatf("%0d start replies, expected 3", start_replies));
    if (flush_pulses != 0 || started_pulses != 1) fail($sformatf("%0d link_flush and %0d link_started pulses, expected 0 and 1", flush_pulses, started_pulses));
    if (!link_is_up) fail("link down after a start request");
    if (sent_next[0] != 12 || replay_seq_log.size() != 0) fail($sformatf("stream 0 at %0d with %0d replays, expected 12 and none", sent_next[0], replay_seq_log.size()));
  endtask

  // A data packet taken since going up does not make a confirm request
  // restart anything. A restart request restarts both streams, with or
  // without a packet taken before it.
  task automatic test_request_taken();
    int presented;
    int written;
    bring_up_answered();
    push_record(0, 62);
    push_record(1, 62);
    wait_first(0, 2, 2000);
    wait_first(1, 2, 2000);
    present_header(32'h0, presented);
    present_header(start_header(TYPE_START_REQUEST, broken ? PHASE_RESTART : PHASE_CONFIRM), presented);
    wait_header(start_mask(), start_value(TYPE_START_REPLY), 40, written);
    if (written < 0) fail("no start reply to the confirm request");
    wait_cycles(20);
    if (flush_pulses != 0 || started_pulses != 1) fail($sformatf("confirm request after a packet taken: %0d link_flush and %0d link_started pulses, expected 0 and 1", flush_pulses, started_pulses));

    present_header(32'h0, presented);
    present_header(start_header(TYPE_START_REQUEST, PHASE_RESTART), presented);
    wait_header(phase_mask(), phase_value(TYPE_START_REPLY, PHASE_RESTART), 40, written);
    if (written < 0) fail("no restart reply to the restart request");
    else if (header_cycle[header_after(presented)] != written) fail("a packet went ahead of the start reply");
    if (flush_pulses != 1 || started_pulses != 2) fail($sformatf("%0d link_flush and %0d link_started pulses, expected 1 and 2", flush_pulses, started_pulses));
    if (!link_is_up) fail("link down after a start request");
    if (dut.u_retry.base_seq[0] != 9'd0 || dut.u_retry.base_seq[1] != 9'd0) fail("streams not back at sequence 0");

    // both streams restart at sequence 0
    first_before_start = sent_next[0] + sent_next[1];
    sent_next = '{0, 0};
    stream_bytes_eth.delete();
    stream_bytes_usb.delete();
    push_record(0, 62);
    push_record(1, 62);
    wait_first(0, 2, 2000);
    wait_first(1, 2, 2000);
    if (sent_next[0] != 2 || sent_next[1] != 2) fail($sformatf("%0d and %0d segments after the restart, expected 2 and 2", sent_next[0], sent_next[1]));

    // with nothing taken since
    present_header(start_header(TYPE_START_REQUEST, PHASE_RESTART), presented);
    wait_header(phase_mask(), phase_value(TYPE_START_REPLY, PHASE_RESTART), 40, written);
    if (written < 0) fail("no restart reply to the second restart request");
    wait_cycles(20);
    if (flush_pulses != 2 || started_pulses != 3) fail($sformatf("second restart request: %0d link_flush and %0d link_started pulses, expected 2 and 3", flush_pulses, started_pulses));
    first_before_start += sent_next[0] + sent_next[1];
    sent_next = '{0, 0};
    stream_bytes_eth.delete();
    stream_bytes_usb.delete();
  endtask

  // The request comes while a data packet is being written and more are
  // ready. Headers written within 3 cycles of the request belong to packets
  // started before the request reached the link state.
  task automatic test_reply_first();
    int presented;
    int written;
    int first;
    bring_up_answered();
    for (int index = 0; index < 2; index++) push_record(0, 1500);
    for (int index = 0; index < 2; index++) push_record(1, 515);
    wait_first(0, 10, 4000);
    wait_header(data_mask() & 32'h8000_0000, 32'h0, 400, written);
    if (written < 0) fail("no data packet to interrupt");
    if (broken) present_header(control_header(REPORT_NONE, 0, 0, 0), presented);
    else present_header(start_header(TYPE_START_REQUEST, PHASE_CONFIRM), presented);
    wait_cycles(40);
    first = header_after(presented + 4);
    if (first >= header_cycle.size()) begin
      fail("no packet after the request");
    end else if ((header_value[first] & start_mask()) != start_value(TYPE_START_REPLY)) begin
      fail($sformatf("header %08x at %0d went ahead of the start reply", header_value[first], header_cycle[first]));
    end else begin
      $display("NOTE data header at %0d, request at %0d, start reply header at %0d", written, presented, header_cycle[first]);
    end
    wait_first(0, 20, 4000);
    if (flush_pulses != 0) fail($sformatf("%0d link_flush pulses, expected none", flush_pulses));
  endtask

  task automatic test_stop();
    int reads_at_stop;
    bring_up();
    for (int index = 0; index < 3; index++) push_record(0, 1500);

    // stop in the middle of the second record, whose end is entry 752
    while (u_eth_fifo.read_index < 376 + 100) @(posedge clk);
    #1;
    eth_stop = 1'b1;
    u_eth_fifo.published = 1'b0;
    while (stream_bytes_eth.size() > (broken ? 3 : 2) * 1502) void'(stream_bytes_eth.pop_back());
    pad_stream(0);
    wait_cycles(6000);
    reads_at_stop = u_eth_fifo.read_index;
    if (!eth_ingress_idle) fail("eth_ingress_idle low after the stop");
    if (reads_at_stop != 752) fail($sformatf("stopped after %0d entries, not at the record end 752", reads_at_stop));
    if (sent_next[0] != (2 * 1502 + 31) / 32) fail($sformatf("%0d segments sent, expected %0d", sent_next[0], (2 * 1502 + 31) / 32));
  endtask

  task automatic test_reports();
    logic [11:0] reports[3];
    reports[0] = {REPORT_ACK, 1'b0, 9'd5};
    reports[1] = {REPORT_NAK, 1'b1, 9'd9};
    reports[2] = {REPORT_ACK, 1'b1, 9'd10};
    credit_period = 16'd400;
    bring_up();
    foreach (reports[index]) reports_expected.push_back(reports[index]);
    if (broken) begin
      reports_offered.push_back(reports[1]);
      reports_offered.push_back(reports[0]);
    end else begin
      reports_offered.push_back(reports[0]);
      reports_offered.push_back(reports[1]);
    end
    reports_offered.push_back(reports[2]);
    wait_cycles(100);
    if (reports_expected.size() != 0) fail($sformatf("%0d reports not sent", reports_expected.size()));
    if (counted_nak != 1 || nak_reports_seen != 1) fail($sformatf("nak_sent counted %0d", counted_nak));

    // with nothing queued, the credit of each stream is repeated in turn
    last_credit_streams.delete();
    wait_cycles(1000);
    if (last_credit_streams.size() < 4) fail($sformatf("%0d credit repeats in 1000 cycles", last_credit_streams.size()));
    for (int index = 1; index < last_credit_streams.size(); index++) begin
      if (last_credit_streams[index] == last_credit_streams[index - 1]) fail("credit repeats not alternating");
    end
  endtask

  task automatic test_scrub();
    int presented;
    bring_up();
    for (int index = 0; index < 5; index++) push_record(0, 62);
    wait_first(0, 10, 2000);
    wait_cycles(20);

    // hold the FIFO short of room for a data packet and queue three NAKs
    u_link_fifo.drain_period = 0;
    u_link_fifo.capacity = u_link_fifo.stored + 5;
    for (int seq = 2; seq <= 4; seq++) present_header(control_header(REPORT_NAK, 0, seq, 0), presented);
    wait_cycles(10);
    if (dut.u_retry.queue_used != 3'd2) fail($sformatf("%0d replays queued, expected 2", dut.u_retry.queue_used));

    // a credit acknowledges them before they go out
    present_header(control_header(REPORT_NONE, 0, 0, broken ? 4 : 5), presented);
    wait_cycles(10);
    u_link_fifo.capacity = 256;
    u_link_fifo.drain_period = 5;
    wait_cycles(500);
    if (count_replays(0, 3) != 0 || count_replays(0, 4) != 0) fail("acknowledged segments replayed from the queue");
  endtask

  // Both encapsulators run from full ingress FIFOs with nothing sent, so
  // only the build path sets the rate.
  task automatic test_build_rate();
    int first_done[2];
    int last_done[2];
    int built[2];
    bring_up();
    u_link_fifo.capacity = 0;
    for (int index = 0; index < 3; index++) push_record(0, 1500);
    for (int index = 0; index < 8; index++) push_record(1, broken ? 3 : 515);
    built = '{0, 0};
    for (int waited = 0; waited < 3000; waited++) begin
      @(posedge clk);
      for (int stream = 0; stream < 2; stream++) begin
        if (dut.segment_done[stream]) begin
          if (built[stream] == 0) first_done[stream] = cycle;
          built[stream]++;
          if (built[stream] == 121) last_done[stream] = cycle;
        end
      end
    end
    for (int stream = 0; stream < 2; stream++) begin
      if (built[stream] < 121) begin
        fail($sformatf("stream %0d built only %0d segments", stream, built[stream]));
      end else begin
        $display("NOTE stream %0d: 120 segments in %0d cycles", stream, last_done[stream] - first_done[stream]);
        if (last_done[stream] - first_done[stream] > 120 * 81 / 10) fail($sformatf("stream %0d builds slower than 8.1 cycles a segment", stream));
      end
    end
  endtask

  // Both streams over a link that loses packets both ways. Every segment
  // must reach the far end in order, by NAK and time-out replays.
  task automatic test_lossy_link();
    int total[2];
    int eth_bytes;
    int usb_bytes;
    retry_timeout = 20'd1500;
    if (!$value$plusargs("loss=%d", loss_percent)) loss_percent = 5;
    if (broken) loss_percent = 100;
    bring_up();
    far_end_on = 1'b1;
    for (int index = 0; index < 24; index++) push_record(0, $urandom_range(1514, 60));
    for (int index = 0; index < 60; index++) push_record(1, $urandom_range(515, 3));
    eth_bytes = stream_bytes_eth.size();
    usb_bytes = stream_bytes_usb.size();
    total[0] = (eth_bytes + 31) / 32;
    total[1] = (usb_bytes + 31) / 32;
    for (int waited = 0; waited < 400000; waited += 100) begin
      if (far_release[0] >= total[0] && far_release[1] >= total[1]) break;
      wait_cycles(100);
    end
    $display("NOTE lossy link: %0d and %0d segments delivered of %0d and %0d, %0d packets lost, %0d replays, %0d abandoned, %0d cycles",
             far_release[0], far_release[1], total[0], total[1], packets_lost, counted_replay, u_link_fifo.discards, cycle);
    for (int stream = 0; stream < 2; stream++) begin
      if (far_release[stream] != total[stream]) fail($sformatf("stream %0d delivered %0d of %0d segments", stream, far_release[stream], total[stream]));
    end
  endtask

  // The link goes down and the USB side stops, as at an MBIST start, in the
  // cycle that requests a record header. That record must be read out and
  // dropped, since segments built while down would be sent after the start.
  task automatic test_flush_in_flight();
    int presented;
    int written;
    int built_while_down;
    int header_entry;
    int stored_bytes;
    bring_up();
    push_record(1, 62);
    wait_first(1, 2, 2000);
    if (sent_next[1] != 2) fail($sformatf("%0d of 2 segments before the stop", sent_next[1]));

    // down with the header request in flight
    stored_bytes = stream_bytes_usb.size();
    header_entry = u_usb_fifo.entries.size();
    push_record(1, 494);
    for (int waited = 0; waited < 100 && !usb_rd_en; waited++) begin
      @(posedge clk);
      #1;
    end
    if (!usb_rd_en || u_usb_fifo.read_index != header_entry) fail("no header request to stop on");
    link_down_request = 1'b1;
    usb_stop = 1'b1;
    u_usb_fifo.published = 1'b0;
    if (!broken) begin
      while (stream_bytes_usb.size() > stored_bytes) void'(stream_bytes_usb.pop_back());
    end

    built_while_down = 0;
    repeat (3000) begin
      @(posedge clk);
      if (dut.segment_done[1]) built_while_down++;
    end
    if (built_while_down != 0) fail($sformatf("%0d USB segments built while the link was down", built_while_down));
    if (u_usb_fifo.unread() != 0) fail($sformatf("stopped with %0d entries of the record unread", u_usb_fifo.unread()));
    if (!usb_ingress_idle) fail("usb_ingress_idle low after the stop");
    if (flush_pulses != 1) fail($sformatf("%0d link_flush pulses, expected 1", flush_pulses));

    // start again and send one more record
    #1;
    usb_stop = 1'b0;
    link_down_request = 1'b0;
    u_usb_fifo.published = 1'b1;
    wait_header(start_mask(), start_value(TYPE_START_REQUEST), int'(start_period) + 100, written);
    if (written < 0) fail("no start request after the hold");
    finish_start();
    first_before_start = sent_next[0] + sent_next[1];
    sent_next = '{0, 0};
    repeat (stored_bytes) void'(stream_bytes_usb.pop_front());
    push_record(1, 62);
    wait_first(1, 2, 2000);
    if (sent_next[1] != 2) fail($sformatf("%0d of 2 segments after the start", sent_next[1]));
  endtask

  // MAIN

  initial begin
    broken = $test$plusargs("break");
    if (!$value$plusargs("test=%s", test_name)) test_name = "nak_bound";
    sent_next[0] = 0;
    sent_next[1] = 0;

    case (test_name)
      "nak_bound":    test_nak_bound();
      "credit_limit": test_credit_limit();
      "window_full":  test_window_full();
      "ack_via_credit": test_ack_via_credit();
      "timeout":      test_timeout();
      "round_robin":  test_round_robin();
      "idle_pad":     test_idle_pad();
      "close_pad":    test_close_pad();
      "link_start":   test_link_start();
      "start_wait":   test_start_wait();
      "request_down": test_request_down();
      "reply_down":   test_reply_down();
      "request_repeat": test_request_repeat();
      "request_taken": test_request_taken();
      "reply_first":  test_reply_first();
      "request_phase": test_request_phase();
      "reply_phase":  test_reply_phase();
      "stop":         test_stop();
      "reports":      test_reports();
      "scrub":        test_scrub();
      "build_rate":   test_build_rate();
      "lossy_link":   test_lossy_link();
      "flush_in_flight": test_flush_in_flight();
      default:        fail({"unknown test ", test_name});
    endcase

    // common checks
    wait_cycles(20);
    if (u_link_fifo.errors != 0) fail("link TX FIFO written without room");
    if (u_eth_fifo.overreads != 0 || u_usb_fifo.overreads != 0) fail("ingress FIFO read past its records");
    for (int i = 0; i < 4; i++) begin
      if (g_ram[0].u_ram.errors != 0) fail("SRAM enabled without a single read or write");
    end
    if (counted_first != first_before_start + sent_next[0] + sent_next[1]) begin
      fail($sformatf("first_sent counted %0d, seen %0d", counted_first, first_before_start + sent_next[0] + sent_next[1]));
    end
    if (counted_replay != replay_seq_log.size() && test_name != "timeout") fail($sformatf("replay_sent counted %0d, seen %0d", counted_replay, replay_seq_log.size()));

    if (errors == 0) begin
      $display("PASS %s (window %0d, %0d first, %0d replays, %0d cycles)", test_name, WINDOW, first_log.size(), counted_replay, cycle);
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL %s (simulation time limit)", test_name);
    $finish;
  end

endmodule
