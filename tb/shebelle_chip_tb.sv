`timescale 1ns/1ps
module shebelle_chip_tb;
  import shebelle_bench_pkg::*;

  // CLOCKS
  real core_period_ns;
  logic clk_core = 1'b0;
  logic clk_ref = 1'b0;
  logic ulpi_clk = 1'b0;
  bit ulpi_clock_on;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.695;
    ulpi_clock_on = 1;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  always #10.0 clk_ref = ~clk_ref;
  always begin
    #8.333;
    if (ulpi_clock_on)
      ulpi_clk = ~ulpi_clk;
  end

  // PINS
  logic        rst_n = 1'b1;
  logic        bench_rst_n = 1'b0;      // models, released once the chip reset has acted
  logic        far_rst_n = 1'b0;
  logic        link_up;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  wire         jtag_tck;
  wire         jtag_tms;
  wire         jtag_tdi;
  wire         jtag_tdo;
  wire  [1:0]  eth_rxd;
  wire         eth_crs_dv;
  wire         eth_rx_er;
  wire  [1:0]  eth_txd;
  wire         eth_tx_en;
  wire  [7:0]  ulpi_data;
  wire         ulpi_dir;
  wire         ulpi_nxt;
  wire         ulpi_stp;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire  [15:0] link_tx_data;
  wire         link_tx_valid;
  wire         link_tx_start;
  wire  [15:0] link_rx_data;
  wire         link_rx_valid;
  wire         link_rx_start;
  wire         link_rx_err;
  wire  [15:0] far_tx_data;
  wire         far_tx_valid;
  wire         far_tx_start;
  wire  [15:0] far_rx_data;
  wire         far_rx_valid;
  wire         far_rx_start;
  wire         far_rx_err;

  pulldown ulpi_pull[7:0] (ulpi_data);

  shebelle_chip dut (
    .clk_core(clk_core),
    .clk_ref(clk_ref),
    .ulpi_clk(ulpi_clk),
    .jtag_tck(jtag_tck),
    .rst_n(rst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .eth_rxd(eth_rxd),
    .eth_crs_dv(eth_crs_dv),
    .eth_rx_er(eth_rx_er),
    .eth_txd(eth_txd),
    .eth_tx_en(eth_tx_en),
    .ulpi_data(ulpi_data),
    .ulpi_dir(ulpi_dir),
    .ulpi_nxt(ulpi_nxt),
    .ulpi_stp(ulpi_stp),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .link_tx_data(link_tx_data),
    .link_tx_valid(link_tx_valid),
    .link_tx_start(link_tx_start),
    .link_rx_data(link_rx_data),
    .link_rx_valid(link_rx_valid),
    .link_rx_start(link_rx_start),
    .link_rx_err(link_rx_err),
    .link_up(link_up),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MODELS
  link_partner u_far (
    .clk(clk_ref), .rst_n(far_rst_n), .link_up(link_up),
    .tx_data(far_tx_data), .tx_valid(far_tx_valid), .tx_start(far_tx_start),
    .rx_data(far_rx_data), .rx_valid(far_rx_valid), .rx_start(far_rx_start), .rx_err(far_rx_err)
  );

  link_channel u_to_chip (
    .clk(clk_ref), .rst_n(bench_rst_n), .link_up(link_up),
    .in_data(far_tx_data), .in_valid(far_tx_valid), .in_start(far_tx_start),
    .out_data(link_rx_data), .out_valid(link_rx_valid), .out_start(link_rx_start), .out_err(link_rx_err)
  );

  link_channel u_to_far (
    .clk(clk_ref), .rst_n(bench_rst_n), .link_up(link_up),
    .in_data(link_tx_data), .in_valid(link_tx_valid), .in_start(link_tx_start),
    .out_data(far_rx_data), .out_valid(far_rx_valid), .out_start(far_rx_start), .out_err(far_rx_err)
  );

  rmii_phy u_rmii (
    .clk(clk_ref), .rst_n(bench_rst_n),
    .eth_rxd(eth_rxd), .eth_crs_dv(eth_crs_dv), .eth_rx_er(eth_rx_er),
    .eth_txd(eth_txd), .eth_tx_en(eth_tx_en)
  );

  ulpi_phy u_ulpi (
    .clk(ulpi_clk), .rst_n(bench_rst_n),
    .ulpi_data(ulpi_data), .ulpi_dir(ulpi_dir), .ulpi_nxt(ulpi_nxt), .ulpi_stp(ulpi_stp)
  );

  spi_master u_spi (.spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  jtag_driver u_jtag (.jtag_tck(jtag_tck), .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo));

  // BOARDS
  record_board eth_to_far;
  record_board usb_to_far;
  record_board eth_from_far;
  record_board usb_from_far;

  int errors;
  string test;
  int watchdog_us = 3000;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0t ns", message, $time / 1000);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // RESET SCOPES
  localparam int SCOPE_ETH = 0;
  localparam int SCOPE_USB = 1;
  localparam int SCOPE_ALL = 2;

  function automatic void set_lossy(int scope, bit value);
    if (scope != SCOPE_USB) begin
      eth_to_far.lossy = value;
      eth_from_far.lossy = value;
    end
    if (scope != SCOPE_ETH) begin
      usb_to_far.lossy = value;
      usb_from_far.lossy = value;
    end
  endfunction

  // Records accepted and not yet delivered when a reset or a link start hits
  // may be lost.
  function automatic void mark_lost(int scope);
    if (scope != SCOPE_USB) begin
      eth_to_far.mark_droppable();
      eth_from_far.mark_droppable();
    end
    if (scope != SCOPE_ETH) begin
      usb_to_far.mark_droppable();
      usb_from_far.mark_droppable();
    end
  endfunction

  function automatic void mark_all_lost();
    mark_lost(SCOPE_ALL);
  endfunction

  // The chip passes an OUT token record on as the token arrives, and the
  // board expects the pair only once the data packet has ended. A restart
  // in between can lose the token record alone, so a USB record offered
  // within 12 us of a restart may be lost too.
  int restart_lossy_cycles;
  bit in_reset_window;

  function automatic void begin_restart_window();
    usb_to_far.lossy = 1;
    restart_lossy_cycles = 600;
  endfunction

  always @(negedge clk_ref) begin
    if (restart_lossy_cycles > 0) begin
      restart_lossy_cycles--;
      if (restart_lossy_cycles == 0 && !in_reset_window)
        usb_to_far.lossy = 0;
    end
  end

  // LINK MONITOR AT THE CHIP PINS
  int monitor_errors;
  bit monitor_tolerate_cut;
  logic [15:0] monitor_beats[$];
  bit monitor_active;
  int link_down_cycles;
  int next_new[2];
  longint window_cycles;
  longint first_beats;
  bit window_on;
  int chip_new_packets;
  int chip_new_stream[2];
  int chip_replays;
  int chip_controls;
  int chip_credit_repeats;
  int chip_start_requests;
  int chip_start_replies;
  int chip_naks;
  bit chip_down;                        // the chip is down and has had no confirm reply since
  bit restart_pending;                  // a restart request reached the up chip
  bit reply_owed;                       // a start request reached the chip and no reply has left since
  int chip_restarts;
  int chip_restarts_done;               // start replies that followed a restart due
  int chip_ups;
  int starts_expected;                  // LINK_STARTS as the pins show it
  int chip_traffic_packets;             // data and control packets from the chip
  longint chip_reply_at;                // first confirm reply to reach the down chip

  // START PHASES AT THE PINS
  bit chip_requested;                   // a start request has left the chip since it went down
  bit chip_confirming;                  // a restart reply has reached the down chip
  bit far_request_confirm;              // phase of the last start request that reached the chip
  int chip_confirm_requests;
  int chip_confirm_replies;
  int chip_credit_shown[2];             // credit field of the chip's last packet for each stream

  // SENDER STATE AT THE PINS
  // R and B of each stream as the chip must hold them, from the credits and
  // reports that reached link_rx and the segments that left on link_tx.
  int pin_credit[2];
  int pin_base[2];
  bit pin_acked[2][512];
  int credit_log[2][$];                 // value << 32 | time in ns, last few
  int sent_log[2][$];
  logic [255:0] sent_segment[2][512];   // first transmission of each sequence number
  bit sent_known[2][512];
  bit sent_cut[2][512];                 // first transmission cut short by link_up or a reset
  bit header_due[2];                    // next new segment is the first since a start

  function automatic void log_credit(int stream, int credit);
    credit_log[stream].push_back(int'($time << 9) | credit);
    if (credit_log[stream].size() > 6)
      void'(credit_log[stream].pop_front());
  endfunction

  function automatic void log_sent(int stream, int seq);
    sent_log[stream].push_back(seq);
    if (sent_log[stream].size() > 6)
      void'(sent_log[stream].pop_front());
  endfunction

  function automatic string history_text(int history[$], bit with_time);
    string text;
    text = "";
    foreach (history[i])
      text = with_time ? {text, $sformatf(" %0d@%0dns", history[i] & 16'h1FF, history[i] >>> 9)}
                       : {text, $sformatf(" %0d", history[i])};
    return text;
  endfunction

  function automatic void reset_sender_view();
    for (int s = 0; s < 2; s++) begin
      next_new[s] = 0;
      header_due[s] = 1;
      pin_credit[s] = 0;
      pin_base[s] = 0;
      for (int i = 0; i < 512; i++) begin
        pin_acked[s][i] = 0;
        sent_known[s][i] = 0;
        sent_cut[s][i] = 0;
      end
    end
  endfunction

  // The chip went down by a soft reset or MBIST. Its streams restart with
  // its own start request, so a restart still due is dropped here.
  function automatic void note_chip_down();
    chip_down = 1;
    chip_requested = 0;
    chip_confirming = 0;
    restart_pending = 0;
  endfunction

  function automatic void advance_pin_base(int stream);
    while (pin_base[stream] != next_new[stream] && pin_acked[stream][pin_base[stream]]) begin
      pin_acked[stream][pin_base[stream]] = 0;
      pin_base[stream] = (pin_base[stream] + 1) % SEQ_MOD;
    end
  endfunction

  // ACK BALANCE
  // Data packets taken at link_rx less ACKs sent for them on link_tx. An ACK
  // with no arrival behind it drives the balance negative. The counts are
  // never cleared, because ACKs already in the link TX FIFO still leave after
  // a link start.
  int ack_balance[2][512];

  // NAK AND REPLAY WATCH
  bit nak_watch_on;
  int nak_watch_stream;
  int nak_watch_seq;
  int nak_watch_hits;
  int nak_watch_others;                 // NAKs for the watched stream naming another segment
  bit replay_watch_on[2];
  int replay_watch_seq[2];
  longint replay_seen_at[2];            // ns, 0 until the replay leaves the chip

  function automatic void check_nak_watch(logic [31:0] h);
    if (!nak_watch_on || h[20:19] != REPORT_NAK || h[18] != nak_watch_stream[0])
      return;
    if (h[17:9] == nak_watch_seq[8:0])
      nak_watch_hits++;
    else begin
      nak_watch_others++;
      $display("chip NAKs %0d in stream %0d at %0d ns, watching for %0d", h[17:9], h[18], $time, nak_watch_seq);
    end
  endfunction

  // ACK WATCH
  // A far-end replay of one sequence number that reaches link_rx after the
  // chip has shown a given credit must be acknowledged on link_tx.
  bit watch_on;
  int watch_stream;
  int watch_seq;
  int watch_credit;
  int watch_arrivals;
  int watch_acks;

  function automatic void check_replay_arrival(logic [31:0] h);
    if (watch_on && h[30] == watch_stream[0] && h[29:21] == watch_seq[8:0]
        && chip_credit_shown[watch_stream] == watch_credit) begin
      watch_arrivals++;
      $display("replay of %0d in stream %0d reaches the chip at %0d ns, credit %0d", watch_seq, watch_stream, $time,
               watch_credit);
    end
  endfunction

  function automatic void check_ack_watch(logic [31:0] h);
    if (watch_on && watch_arrivals > 0 && h[20:19] == REPORT_ACK && h[18] == watch_stream[0]
        && h[17:9] == watch_seq[8:0])
      watch_acks++;
  endfunction

  // Credit and report fields of a good packet on link_rx.
  function automatic void take_far_fields(logic [31:0] h);
    int stream;
    int seq;
    int credit;
    stream = h[18];
    seq = h[17:9];
    credit = h[8:0];
    if (h[20:19] == REPORT_ACK && seq_diff(seq, pin_base[stream]) < seq_diff(next_new[stream], pin_base[stream]))
      pin_acked[stream][seq] = 1;
    if (seq_diff(credit, pin_credit[stream]) <= seq_diff(next_new[stream], pin_credit[stream])) begin
      pin_credit[stream] = credit;
      while (pin_base[stream] != credit) begin
        pin_acked[stream][pin_base[stream]] = 0;
        pin_base[stream] = (pin_base[stream] + 1) % SEQ_MOD;
      end
    end
    log_credit(stream, credit);
    advance_pin_base(stream);
  endfunction

  // FIRST SEGMENT AFTER A START
  function automatic bit record_header_ok(int stream, logic [7:0] first, logic [7:0] second);
    int kind;
    int length;
    kind = first[7:4];
    length = {first[3:0], second};
    if (stream == 0)
      return kind == KIND_ETH_FRAME && length >= 14 && length <= 1514;
    case (kind)
      KIND_USB_TOKEN: return length == 3;
      KIND_USB_DATA: return length >= 3 && length <= 515;
      KIND_USB_HANDSHAKE: return length == 1;
      KIND_USB_NO_RESPONSE: return length == 2;
      default: return 0;
    endcase
  endfunction

  function automatic void check_first_segment(int stream, logic [255:0] segment);
    header_due[stream] = 0;
    if (!record_header_ok(stream, segment[7:0], segment[15:8])) begin
      monitor_errors++;
      fail($sformatf("segment 0 of stream %0d after a start begins with %02h %02h, not a record header",
                     stream, segment[7:0], segment[15:8]));
    end
  endfunction

  // A new segment must satisfy (N - B) mod 512 < W and (N - R) mod 512 < W.
  function automatic void check_new_segment(int stream, int seq);
    log_sent(stream, seq);
    if (seq_diff(seq, pin_credit[stream]) >= WINDOW || seq_diff(seq, pin_base[stream]) >= WINDOW) begin
      fail($sformatf("new segment %0d of stream %0d sent with credit R = %0d and oldest unacknowledged B = %0d (W = %0d); last credits received:%s; last new segments:%s",
                     seq, stream, pin_credit[stream], pin_base[stream], WINDOW,
                     history_text(credit_log[stream], 1), history_text(sent_log[stream], 0)));
    end
  endfunction

  function automatic void monitor_packet();
    bytes_t bytes;
    bytes_t body;
    logic [31:0] h;
    logic [31:0] crc;
    logic [255:0] segment;
    int stream;
    int seq;
    foreach (monitor_beats[i]) begin
      bytes.push_back(monitor_beats[i][7:0]);
      bytes.push_back(monitor_beats[i][15:8]);
    end
    h = {bytes[3], bytes[2], bytes[1], bytes[0]};
    if (monitor_beats.size() != (h[31] ? CONTROL_BEATS : DATA_BEATS)) begin
      if (!monitor_tolerate_cut && link_down_cycles == 0) begin
        monitor_errors++;
        fail($sformatf("link_tx packet of %0d beats with header %08h", monitor_beats.size(), h));
      end else if (monitor_beats.size() >= 2 && !h[31] && h[29:21] == next_new[h[30]]) begin
        sent_cut[h[30]][h[29:21]] = 1;
        header_due[h[30]] = 0;
        next_new[h[30]] = (next_new[h[30]] + 1) % SEQ_MOD;
      end
      return;
    end
    for (int i = 0; i < bytes.size() - 4; i++)
      body.push_back(bytes[i]);
    crc = crc32(body);
    if (crc != {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]}) begin
      monitor_errors++;
      fail($sformatf("link_tx packet with header %08h has a bad CRC", h));
      return;
    end
    if (h[20:19] == 2'd3 || (h[31] && h[30:29] == 2'd3) || (h[31] && h[30:29] == 2'd0 && h[28:21] != 0)) begin
      monitor_errors++;
      fail($sformatf("link_tx header %08h has a reserved field", h));
    end
    if (h[20:19] == REPORT_NAK)
      chip_naks++;
    check_nak_watch(h);
    if (h[31] && (h[30:29] == 2'b01 || h[30:29] == 2'b10)) begin
      if (h[20:19] != REPORT_NONE || h[8:0] != 0) begin
        monitor_errors++;
        fail($sformatf("start packet with header %08h carries a report or credit", h));
      end
      if (h[28:22] != 0) begin
        monitor_errors++;
        fail($sformatf("start packet with header %08h has bits 28:22 set", h));
      end
      if (h[30:29] == 2'b01) begin
        chip_start_requests++;
        if (h[21])
          chip_confirm_requests++;
        $display("chip sends a %s request at %0d ns", h[21] ? "confirm" : "restart", $time);
        // Requests leave only while down, restart requests until a restart
        // reply has reached the chip and confirm requests from then on.
        if (!chip_requested) begin
          chip_down = 1;
          restart_pending = 0;
          reset_sender_view();
        end
        if (h[21] != chip_confirming) begin
          monitor_errors++;
          fail($sformatf("chip sends a %s request, expected a %s request", h[21] ? "confirm" : "restart",
                         chip_confirming ? "confirm" : "restart"));
        end
        chip_requested = 1;
      end else begin
        chip_start_replies++;
        if (h[21])
          chip_confirm_replies++;
        if (!reply_owed) begin
          monitor_errors++;
          fail("start reply from the chip with no start request behind it");
        end else if (h[21] != far_request_confirm) begin
          monitor_errors++;
          fail($sformatf("chip's start reply has phase %0d, the request it answers %0d", h[21], far_request_confirm));
        end
        reply_owed = 0;
        if (restart_pending) begin
          chip_restarts_done++;
          starts_expected++;
          $display("chip sends a start reply at %0d ns, its streams restarted", $time);
        end else
          $display("chip sends a start reply at %0d ns", $time);
        if (restart_pending || chip_down)
          reset_sender_view();
        restart_pending = 0;
      end
      return;
    end

    // The chip goes up only on a start reply, so nothing but start packets
    // may leave it between its request and the reply reaching link_rx.
    if (chip_down) begin
      monitor_errors++;
      fail($sformatf("link_tx packet with header %08h while no start reply has reached the chip", h));
    end

    chip_traffic_packets++;
    chip_credit_shown[h[18]] = h[8:0];
    check_ack_watch(h);
    if (h[20:19] == REPORT_ACK) begin
      ack_balance[h[18]][h[17:9]]--;
      if (ack_balance[h[18]][h[17:9]] < 0) begin
        monitor_errors++;
        ack_balance[h[18]][h[17:9]] = 0;
        fail($sformatf("ACK of segment %0d of stream %0d with no arrival of it left unacknowledged", h[17:9], h[18]));
      end
    end
    if (h[31]) begin
      chip_controls++;
      if (h[20:19] == REPORT_NONE)
        chip_credit_repeats++;
      return;
    end

    // A replay must carry the bytes of the first transmission. Other bytes
    // under an old sequence number mean the stream restarted unannounced.
    stream = h[30];
    seq = h[29:21];
    for (int i = 0; i < SEGMENT_BYTES; i++)
      segment[8 * i +: 8] = bytes[4 + i];
    if (seq == next_new[stream]) begin
      if (header_due[stream])
        check_first_segment(stream, segment);
      check_new_segment(stream, seq);
      sent_segment[stream][seq] = segment;
      sent_known[stream][seq] = 1;
      next_new[stream] = (seq + 1) % SEQ_MOD;
      chip_new_packets++;
      chip_new_stream[stream]++;
      if (window_on)
        first_beats += DATA_BEATS;
    end else begin
      chip_replays++;
      if (replay_watch_on[stream] && seq == replay_watch_seq[stream] && replay_seen_at[stream] == 0)
        replay_seen_at[stream] = $time;
      if (sent_cut[stream][seq] && !sent_known[stream][seq]) begin
        sent_segment[stream][seq] = segment;
        sent_known[stream][seq] = 1;
      end else if (!sent_known[stream][seq]) begin
        monitor_errors++;
        fail($sformatf("data packet %0d of stream %0d on link_tx was never sent new since the last start (next new %0d)",
                       seq, stream, next_new[stream]));
      end else if (sent_segment[stream][seq] != segment) begin
        monitor_errors++;
        fail($sformatf("segment %0d of stream %0d sent again with other bytes, so the stream restarted without a start reply (next new %0d)",
                       seq, stream, next_new[stream]));
      end
    end
  endfunction

  always @(negedge clk_ref) begin
    if (bench_rst_n !== 1'b1) begin
      monitor_beats.delete();
      monitor_active = 0;
      link_down_cycles = 0;
    end else begin
      if (window_on)
        window_cycles++;
      link_down_cycles = link_up ? 0 : link_down_cycles + 1;
      if (link_down_cycles > 6 && link_tx_valid) begin
        monitor_errors++;
        fail("link_tx_valid while link_up has been low");
      end
      if (monitor_active && (!link_tx_valid || link_tx_start)) begin
        monitor_packet();
        monitor_active = 0;
      end
      if (link_tx_valid) begin
        if (link_tx_start) begin
          monitor_beats.delete();
          monitor_active = 1;
        end else if (!monitor_active && !monitor_tolerate_cut) begin
          monitor_errors++;
          fail("link_tx_valid without a packet start");
        end
        if (monitor_active) begin
          monitor_beats.push_back(link_tx_data);
          if (monitor_beats.size() >= 2 && monitor_beats.size() == (monitor_beats[1][15] ? CONTROL_BEATS : DATA_BEATS)) begin
            monitor_packet();
            monitor_active = 0;
          end
        end
      end
    end
  end

  // LINK_RX AT THE CHIP PINS
  logic [15:0] far_beats[$];
  bit far_active;
  bit far_bad;

  function automatic void far_packet();
    bytes_t bytes;
    bytes_t body;
    logic [31:0] h;
    foreach (far_beats[i]) begin
      bytes.push_back(far_beats[i][7:0]);
      bytes.push_back(far_beats[i][15:8]);
    end
    h = {bytes[3], bytes[2], bytes[1], bytes[0]};
    if (far_bad || far_beats.size() != (h[31] ? CONTROL_BEATS : DATA_BEATS))
      return;
    for (int i = 0; i < bytes.size() - 4; i++)
      body.push_back(bytes[i]);
    if (crc32(body) != {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]})
      return;
    if ((h[31] && h[30:29] == 2'b11) || h[20:19] == 2'd3)
      return;
    // A restart request restarts an up chip, a confirm request never does
    if (h[31] && h[30:29] == 2'b01) begin
      reply_owed = 1;
      far_request_confirm = h[21];
      $display("%s request reaches the chip at %0d ns, chip %s", h[21] ? "confirm" : "restart", $time,
               chip_down ? "down" : (h[21] ? "up" : "up, restart due"));
      if (!chip_down && !h[21]) begin
        mark_all_lost();
        begin_restart_window();
        chip_restarts++;
        restart_pending = 1;
      end
      return;
    end
    // A reply of the chip's phase moves it on, and one of the other phase or
    // one before its first request is dropped.
    if (h[31] && h[30:29] == 2'b10) begin
      if (chip_down && chip_requested && h[21] == chip_confirming) begin
        if (chip_confirming) begin
          if (chip_reply_at == 0)
            chip_reply_at = $time;
          starts_expected++;
          chip_ups++;
          chip_down = 0;
        end
        chip_confirming = 1;
      end
      return;
    end
    if (!chip_down) begin
      take_far_fields(h);
      if (!h[31])
        ack_balance[h[30]][h[29:21]]++;
    end
    if (!h[31])
      check_replay_arrival(h);
  endfunction

  always @(negedge clk_ref) begin
    if (rst_n !== 1'b1) begin
      far_beats.delete();
      far_active = 0;
      reply_owed = 0;
      note_chip_down();
      starts_expected = 0;
      reset_sender_view();
    end else begin
      if (far_active && (!link_rx_valid || link_rx_start || !link_up)) begin
        far_active = 0;
        far_beats.delete();
      end
      if (link_rx_valid && link_up && (link_rx_start || far_active)) begin
        if (link_rx_start) begin
          far_beats.delete();
          far_bad = 0;
        end
        far_active = 1;
        far_beats.push_back(link_rx_data);
        far_bad = far_bad || link_rx_err;
        if (far_beats.size() >= 2 && far_beats.size() == (far_beats[1][15] ? CONTROL_BEATS : DATA_BEATS)) begin
          far_packet();
          far_active = 0;
          far_beats.delete();
        end
      end
    end
  end

  // FAR-END ETHERNET AT LINE RATE
  bit far_eth_on;
  int far_eth_length;                   // 0 for random lengths

  function automatic void far_frame(int length);
    bytes_t frame;
    bytes_t padded;
    for (int i = 0; i < length; i++)
      frame.push_back(byte'($urandom));
    padded = frame;
    while (padded.size() < 60)
      padded.push_back(8'h00);
    eth_from_far.expect_record(KIND_ETH_FRAME, padded);
    u_far.send_record(0, KIND_ETH_FRAME, frame);
  endfunction

  initial begin : far_ethernet
    int length;
    far_eth_on = 0;
    far_eth_length = 1514;
    forever begin
      @(negedge clk_ref);
      if (!far_eth_on)
        continue;
      length = far_eth_length > 0 ? far_eth_length : 14 + $urandom % 1501;
      far_frame(length);
      repeat (((length < 60 ? 60 : length) + 24) * 4 - 1) @(negedge clk_ref);
    end
  end

  // RMII FRAMES OF RANDOM LENGTH
  bit eth_random_on;

  initial begin : rmii_random
    eth_random_on = 0;
    forever begin
      @(negedge clk_ref);
      if (eth_random_on && bench_rst_n && u_rmii.queued_frames() < 2)
        u_rmii.send_frame(u_rmii.random_frame(60 + $urandom % 1455), 0);
    end
  end

  // FAR-END USB RECORDS FOR A DEVICE-FACING CHIP
  bit far_usb_out_on;
  int far_usb_toggle;

  task automatic far_usb_out(int endpoint, int length);
    bytes_t token;
    bytes_t data;
    bytes_t payload;
    for (int i = 0; i < length; i++)
      payload.push_back(byte'($urandom));
    token = usb_token(PID_OUT, u_ulpi.device_address, endpoint);
    data = usb_data(far_usb_toggle ? PID_DATA1 : PID_DATA0, payload);
    far_usb_toggle ^= 1;
    usb_from_far.expect_record(KIND_USB_TOKEN, token);
    usb_from_far.expect_record(KIND_USB_DATA, data);
    u_far.send_record(1, KIND_USB_TOKEN, token);
    u_far.send_record(1, KIND_USB_DATA, data);
  endtask

  // IN through a device-facing chip: the data comes back behind its token.
  int far_in_toggle[16];                // the device's next toggle per endpoint

  function automatic void far_usb_in(int endpoint, int length);
    bytes_t token;
    bytes_t payload;
    int pid;
    for (int i = 0; i < length; i++)
      payload.push_back(byte'($urandom));
    pid = far_in_toggle[endpoint] ? PID_DATA1 : PID_DATA0;
    far_in_toggle[endpoint] ^= 1;
    token = usb_token(PID_IN, u_ulpi.device_address, endpoint);
    u_ulpi.queue_device_in(endpoint, pid, payload);
    usb_from_far.expect_record(KIND_USB_TOKEN, token);
    usb_to_far.expect_record(KIND_USB_TOKEN, token);
    usb_to_far.expect_record(KIND_USB_DATA, usb_data(pid, payload));
    u_far.send_record(1, KIND_USB_TOKEN, token);
  endfunction

  initial begin : far_usb
    far_usb_out_on = 0;
    far_usb_toggle = 0;
    far_in_toggle = '{default: 0};
    forever begin
      repeat (800) @(negedge clk_ref);
      // The device answers an IN from the oldest payload queued for its
      // endpoint. One whose IN token was lost in a USB reset stays queued,
      // so a new IN waits until that queue is empty.
      if (far_usb_out_on && usb_from_far.pending() < 6) begin
        far_usb_out(2, 1 + $urandom % 512);
        if ($urandom % 2 && u_ulpi.device_in_lengths[4].size() == 0)
          far_usb_in(4, 1 + $urandom % 512);
      end
    end
  end

  // REGISTER ACCESS
  task automatic spi_write(int address, logic [31:0] value);
    u_spi.write_register(address, value);
  endtask

  task automatic spi_read(int address, output logic [31:0] value);
    u_spi.read_register(address, value);
  endtask

  task automatic expect_register(int address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %02h (%s) reads %08h, expected %08h under mask %08h", address, what, value,
                     expected, mask));
  endtask

  task automatic read_counter(int address, output int value);
    logic [31:0] raw;
    spi_read(address, raw);
    value = raw;
  endtask

  // START-UP
  task automatic wait_link_up(int limit_us);
    int waited;
    waited = 0;
    while (!(u_far.is_up && !chip_down) && waited < limit_us * 50) begin
      @(negedge clk_ref);
      waited++;
    end
    check(u_far.is_up, "far end never saw a link start");
    check(!chip_down, "no start reply reached the chip");
  endtask

  // rst_n is declared high so that this gives it a falling edge. Verilator
  // applies an asynchronous reset on that edge only, and a reset made inside
  // the chip (the TAP's, through its synchronizer) that starts low at random
  // has no edge at all. TCK therefore runs while rst_n is low, so every TAP
  // flop sees its reset on a clock edge and no MBIST start is left behind.
  task automatic start_chip();
    rst_n = 0;
    bench_rst_n = 0;
    far_rst_n = 0;
    link_up = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 4'd0;
    fork
      #500;
      u_jtag.reset_tap();
    join
    bench_rst_n = 1;
    far_rst_n = 1;
    #100;
    rst_n = 1;
    wait_link_up(40);
  endtask

  task automatic wait_new_start(int requests_before);
    int waited;
    waited = 0;
    while (!(u_far.is_up && !chip_down && u_far.start_requests_received > requests_before) && waited < 50 * 50) begin
      @(negedge clk_ref);
      waited++;
    end
    check(u_far.start_requests_received > requests_before, "no start request from the chip after its reset");
    check(!chip_down, "chip still down after its start request");
  endtask

  task automatic settle_us(int us);
    #(us * 1000.0);
  endtask

  // Frames already queued at the RMII PHY still go out first, and a 1514-byte
  // frame takes 122 us on the wire.
  task automatic drain(int limit_us);
    int waited;
    waited = 0;
    while (!u_rmii.idle() && waited < 300 * 50) begin
      @(negedge clk_ref);
      waited++;
    end
    waited = 0;
    while (waited < limit_us * 50 && eth_to_far.pending_required() + usb_to_far.pending_required()
           + eth_from_far.pending_required() + usb_from_far.pending_required() > 0) begin
      @(negedge clk_ref);
      waited++;
    end
  endtask

  task automatic stop_traffic();
    u_rmii.stream_on = 0;
    eth_random_on = 0;
    far_eth_on = 0;
    u_ulpi.bulk_on = 0;
    far_usb_out_on = 0;
  endtask

  task automatic mixed_traffic();
    eth_random_on = 1;
    far_eth_length = 0;
    far_eth_on = 1;
    u_ulpi.bulk_length = 0;
    u_ulpi.bulk_on = 1;
  endtask

  // From the moment a reset takes effect until it ends, records offered at
  // the pins may be lost, and so may packets cut on the pins.
  function automatic void begin_reset_window(int scope);
    in_reset_window = 1;
    mark_lost(scope);
    set_lossy(scope, 1);
    if (scope != SCOPE_USB)
      u_rmii.tolerate_cut = 1;
    if (scope != SCOPE_ETH)
      u_ulpi.tolerate_silence = 1;
    if (scope == SCOPE_ALL)
      monitor_tolerate_cut = 1;
    case (scope)
      SCOPE_ETH: $display("Ethernet reset begins at %0d ns", $time);
      SCOPE_USB: $display("USB reset begins at %0d ns", $time);
      default: $display("chip or link reset begins at %0d ns", $time);
    endcase
  endfunction

  function automatic void end_reset_window(int scope);
    in_reset_window = 0;
    set_lossy(scope, 0);
    if (restart_lossy_cycles > 0)
      usb_to_far.lossy = 1;
    if (scope != SCOPE_USB)
      u_rmii.tolerate_cut = 0;
    if (scope != SCOPE_ETH)
      u_ulpi.tolerate_silence = 0;
    if (scope == SCOPE_ALL)
      monitor_tolerate_cut = 0;
    $display("reset ends at %0d ns", $time);
  endfunction

  // Wait for the SPI transfer in progress to sample its 40th bit.
  task automatic wait_spi_end();
    int edges;
    edges = 0;
    wait (spi_cs_n == 1'b0);
    while (edges < 40) begin
      @(posedge spi_sclk);
      edges++;
    end
  endtask

  // A CONTROL write takes effect when its 40th bit is sampled.
  task automatic write_control(logic [31:0] value, int scope, bit entering);
    fork
      spi_write(REG_CONTROL, value);
      begin
        wait_spi_end();
        if (entering)
          begin_reset_window(scope);
        else
          end_reset_window(scope);
      end
    join
  endtask

  function automatic int board_errors();
    return eth_to_far.errors + usb_to_far.errors + eth_from_far.errors + usb_from_far.errors;
  endfunction

  task automatic finish_run();
    eth_to_far.final_check();
    usb_to_far.final_check();
    eth_from_far.final_check();
    usb_from_far.final_check();
    errors += board_errors() + u_far.errors + u_rmii.errors + u_ulpi.errors + u_spi.errors + u_jtag.errors;
    $display("records: eth to far %0d (%0d dropped), usb to far %0d (%0d dropped), eth from far %0d (%0d dropped), usb from far %0d (%0d dropped)",
             eth_to_far.delivered, eth_to_far.dropped, usb_to_far.delivered, usb_to_far.dropped,
             eth_from_far.delivered, eth_from_far.dropped, usb_from_far.delivered, usb_from_far.dropped);
    $display("chip link: %0d new, %0d replays, %0d controls, %0d NAKs; far end: %0d new, %0d replays, %0d dropped",
             chip_new_packets, chip_replays, chip_controls, chip_naks, u_far.new_sent, u_far.replays_sent,
             u_far.packets_dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test);
    $finish;
  endtask

  // WORKLOAD
  task automatic run_workload();
    real window_us;
    real offered_mbps;
    real load_pct;
    longint rmii_start;
    longint usb_start;
    int acked_before;

    start_chip();
    u_to_chip.corrupt_rate = 1000;
    u_to_far.corrupt_rate = 1000;
    u_rmii.stream_length = 1514;
    u_rmii.stream_on = 1;
    far_eth_length = 1514;
    far_eth_on = 1;
    u_ulpi.bulk_length = 512;
    u_ulpi.bulk_on = 1;
    settle_us(25);

    u_rmii.measure = 1;
    u_ulpi.measure = 1;
    window_on = 1;
    acked_before = u_ulpi.out_acked;
    settle_us(250);
    window_on = 0;
    u_rmii.measure = 0;
    u_ulpi.measure = 0;

    window_us = window_cycles * 20.0 / 1000.0;
    offered_mbps = (u_rmii.measured_bytes + u_ulpi.measured_bytes) * 8.0 / window_us;
    load_pct = 100.0 * first_beats / window_cycles;
    $display("window %0.1f us: %0d Ethernet bytes, %0d USB bytes, %0d OUT acknowledged, %0d NAKed, longest answer %0d cycles",
             window_us, u_rmii.measured_bytes, u_ulpi.measured_bytes, u_ulpi.out_acked - acked_before,
             u_ulpi.out_naked, u_ulpi.longest_response);
    $display("FIGURE offered_mbps %0.1f", offered_mbps);
    $display("FIGURE link_load_pct %0.1f", load_pct);
    check(u_ulpi.out_acked - acked_before >= 25, "fewer than 13 bulk OUT transactions a microframe were accepted");
    check(u_to_far.corrupted > 0 && u_to_chip.corrupted > 0, "the channel corrupted no packet");

    stop_traffic();
    drain(160);
    check(u_far.replays_sent > 0 || u_to_chip.data_corrupted == 0, "far end never replayed");
    check(chip_replays > 0 || u_to_far.data_corrupted == 0, "chip never replayed a corrupted packet");
    finish_run();
  endtask

  // RESETS
  task automatic first_cycle_accesses();
    logic [31:0] value;
    u_rmii.send_frame(u_rmii.random_frame(64), 0);
    u_ulpi.queue_host(0, 5, 3, 100);
    spi_read(REG_ID, value);
    check(value == CHIP_ID, $sformatf("ID read in the first cycle after reset gives %08h", value));
  endtask

  task automatic run_reset_chip();
    int requests_before;
    logic [63:0] tdo;
    logic [3:0] captured;

    start_chip();
    mixed_traffic();
    settle_us(60);

    // chip reset mid-traffic
    requests_before = u_far.start_requests_received;
    u_rmii.stream_on = 0;
    rst_n = 0;
    begin_reset_window(SCOPE_ALL);
    #300;
    stop_traffic();
    repeat (2) @(negedge clk_ref);
    @(negedge clk_core);
    rst_n = 1;
    end_reset_window(SCOPE_ALL);

    // The core domain leaves reset two clk_core edges after rst_n rises.
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    first_cycle_accesses();
    wait_new_start(requests_before);
    settle_us(5);
    mixed_traffic();
    settle_us(40);

    // TAP reset mid-traffic, then IDCODE straight away
    u_jtag.reset_tap();
    u_jtag.shift_dr(32, 64'd0, tdo);
    check(tdo[31:0] == IDCODE, $sformatf("IDCODE after TAP reset reads %08h", tdo[31:0]));
    u_jtag.shift_ir(4'b1111, captured);
    u_jtag.shift_dr(8, 64'h00A5, tdo);
    check(tdo[7:0] == 8'h4A, $sformatf("BYPASS after TAP reset shifts %02h", tdo[7:0]));
    settle_us(20);

    stop_traffic();
    drain(160);
    check(u_far.start_requests_received >= 2, "no link start after the chip reset");

    // chip resets of one end with the other direction lost
    lost_ack_at_chip(RESET_CHIP);
    lost_ack_at_far(RESET_CHIP);
    finish_run();
  endtask

  // Soft reset of one function while all traffic runs; mask selects the bit.
  task automatic soft_reset(int bit_index, bit status_check);
    write_control(32'd1 << bit_index, bit_index, 1);
    if (bit_index == 2)
      note_chip_down();
    settle_us(3);
    if (status_check)
      expect_register(REG_STATUS, 32'd1 << (bit_index + 2), 32'd1 << (bit_index + 2), "function in reset");
  endtask

  task automatic run_reset_eth();
    bytes_t frame;
    start_chip();
    mixed_traffic();
    settle_us(40);

    // ingress frame and egress frame both in progress
    wait (eth_crs_dv && eth_tx_en);
    soft_reset(0, 1);
    eth_random_on = 0;
    far_eth_on = 0;
    settle_us(4);

    // release, with a frame in from each side in the first cycle after
    fork
      spi_write(REG_CONTROL, 32'd0);
      begin
        wait_spi_end();
        end_reset_window(SCOPE_ETH);
        frame = u_rmii.random_frame(64);
        u_rmii.send_frame(frame, 0);
        far_frame(200);
      end
    join
    settle_us(10);
    eth_random_on = 1;
    far_eth_on = 1;
    settle_us(60);
    stop_traffic();
    drain(160);

    // counters across an Ethernet reset
    // A reset returns the RMII side's event toggles to 0. One good and one
    // bad frame in and one frame out then leave each toggle at 1 for the next
    // reset.
    pulse_soft_reset(SCOPE_ETH);
    spi_write(REG_ETH_RX_FRAMES, 0);
    spi_write(REG_ETH_RX_ERRORS, 0);
    spi_write(REG_ETH_TX_FRAMES, 0);
    u_rmii.send_frame(u_rmii.random_frame(64), 0);
    u_rmii.send_frame(u_rmii.random_frame(64), 1);
    far_frame(64);
    drain(60);
    settle_us(2);
    expect_register(REG_ETH_RX_FRAMES, 32'hFFFF_FFFF, 1, "ETH_RX_FRAMES after one good frame");
    expect_register(REG_ETH_RX_ERRORS, 32'hFFFF_FFFF, 1, "ETH_RX_ERRORS after one bad FCS");
    expect_register(REG_ETH_TX_FRAMES, 32'hFFFF_FFFF, 1, "ETH_TX_FRAMES after one frame from the far end");
    pulse_soft_reset(SCOPE_ETH);
    expect_register(REG_ETH_RX_FRAMES, 32'hFFFF_FFFF, 1, "ETH_RX_FRAMES after an Ethernet reset with RMII quiet");
    expect_register(REG_ETH_RX_ERRORS, 32'hFFFF_FFFF, 1, "ETH_RX_ERRORS after an Ethernet reset with RMII quiet");
    expect_register(REG_ETH_TX_FRAMES, 32'hFFFF_FFFF, 1, "ETH_TX_FRAMES after an Ethernet reset with RMII quiet");
    check(usb_to_far.dropped == 0, "USB records lost by an Ethernet reset");
    finish_run();
  endtask

  // The host model takes each queued transaction in turn, and the last one
  // ends well within 2 us of being taken.
  task automatic wait_host_queue(int limit_us);
    for (int waited = 0; waited < limit_us * 50 && u_ulpi.host_queue.size() > 0; waited++)
      @(negedge clk_ref);
    settle_us(2);
  endtask

  // The host's IN must be NAKed and its token record must reach the far end.
  task automatic expect_in_forwarded(int address, int endpoint, string after);
    int naks_before;
    naks_before = u_ulpi.in_naked;
    u_ulpi.queue_host(1, address, endpoint, 0);
    wait_host_queue(20);
    check(u_ulpi.in_naked == naks_before + 1,
          $sformatf("IN on address %0d endpoint %0d not NAKed after %s", address, endpoint, after));
    for (int waited = 0; waited < 10 * 50 && usb_to_far.pending_required() > 0; waited++)
      @(negedge clk_ref);
    check(usb_to_far.pending_required() == 0,
          $sformatf("IN on address %0d endpoint %0d not forwarded after %s", address, endpoint, after));
  endtask

  // Soft reset with no traffic, released after 2 us.
  task automatic pulse_soft_reset(int scope);
    write_control(32'd1 << scope, scope, 1);
    settle_us(2);
    write_control(32'd0, scope, 0);
    settle_us(1);
  endtask

  task automatic run_reset_usb();
    start_chip();
    mixed_traffic();
    settle_us(40);

    // USB reset mid-packet on the bus
    wait (ulpi_dir && ulpi_nxt);
    soft_reset(1, 1);
    settle_us(3);
    write_control(32'd0, SCOPE_USB, 0);
    settle_us(40);

    // USB reset with ulpi_clk stopped
    // Address 1 endpoint 1 and address 7 endpoint 1 take the table entries
    // that address 0 endpoint 0 and address 4 endpoint 2 hash to before the
    // reset.
    u_ulpi.bulk_on = 0;
    u_ulpi.queue_host(0, 1, 1, 16);
    u_ulpi.queue_host(0, 7, 1, 16);
    settle_us(15);
    ulpi_clock_on = 0;
    settle_us(1);
    write_control(32'd2, SCOPE_USB, 1);
    spi_write(REG_CONTROL, 32'd0);
    settle_us(2);
    expect_register(REG_STATUS, 32'h8, 32'h8, "USB held in reset while ulpi_clk is stopped");
    ulpi_clock_on = 1;
    settle_us(3);
    expect_register(REG_STATUS, 32'h8, 32'h0, "USB out of reset once ulpi_clk runs");
    end_reset_window(SCOPE_USB);

    // STALL records after the reset
    // No IN is counted on any entry after the reset, so a STALL record behind
    // an IN token record finds the count at 0 and is dropped, and the host's
    // next IN there is NAKed and forwarded. Address 0 endpoint 0 finds its
    // own entry, address 4 endpoint 2 an entry that held address 7 endpoint 1.
    u_far.send_record(1, KIND_USB_TOKEN, usb_token(PID_IN, 0, 0));
    u_far.send_record(1, KIND_USB_HANDSHAKE, usb_handshake(PID_STALL));
    u_far.send_record(1, KIND_USB_TOKEN, usb_token(PID_IN, 4, 2));
    u_far.send_record(1, KIND_USB_HANDSHAKE, usb_handshake(PID_STALL));
    settle_us(25);
    expect_in_forwarded(0, 0, "a STALL record that found no IN forwarded since the USB reset");
    expect_in_forwarded(4, 2, "a STALL record that found its entry holding another endpoint since the USB reset");

    // counters across a USB reset
    // A reset returns the ULPI side's event toggles to 0. An OUT (token and
    // data records, ACK) and two INs on an idle endpoint (one token record
    // forwarded, two NAKs) then give three events to each counter, so both
    // toggles stand at 1 when the next reset comes.
    pulse_soft_reset(SCOPE_USB);
    spi_write(REG_USB_RX_PACKETS, 0);
    spi_write(REG_USB_TX_PACKETS, 0);
    u_ulpi.queue_host(0, 5, 1, 64);
    u_ulpi.queue_host(1, 5, 3, 0);
    u_ulpi.queue_host(1, 5, 3, 0);
    wait_host_queue(30);
    settle_us(5);
    expect_register(REG_USB_RX_PACKETS, 32'hFFFF_FFFF, 3, "USB_RX_PACKETS after an OUT and two INs");
    expect_register(REG_USB_TX_PACKETS, 32'hFFFF_FFFF, 3, "USB_TX_PACKETS after an OUT and two INs");
    pulse_soft_reset(SCOPE_USB);
    expect_register(REG_USB_RX_PACKETS, 32'hFFFF_FFFF, 3, "USB_RX_PACKETS after a USB reset with the bus quiet");
    expect_register(REG_USB_TX_PACKETS, 32'hFFFF_FFFF, 3, "USB_TX_PACKETS after a USB reset with the bus quiet");
    u_ulpi.bulk_on = 1;
    settle_us(40);

    // device-facing, reset while the chip sends a packet to the device
    u_ulpi.bulk_on = 0;
    settle_us(10);
    write_control(32'h12, SCOPE_USB, 1);
    u_ulpi.device_role = 1;
    u_ulpi.device_board = usb_from_far;
    u_ulpi.in_board = null;
    write_control(32'h10, SCOPE_USB, 0);
    settle_us(2);
    far_usb_out_on = 1;
    settle_us(30);
    while (!u_ulpi.tx_active)
      @(negedge clk_ref);
    $display("USB soft reset while the chip sends to the device, ULPI cycle %0d", u_ulpi.cycle);
    write_control(32'h12, SCOPE_USB, 1);
    $display("USB soft reset from ULPI cycle %0d", u_ulpi.cycle);
    settle_us(2);
    write_control(32'h10, SCOPE_USB, 0);
    $display("USB soft reset released from ULPI cycle %0d", u_ulpi.cycle);
    settle_us(40);
    far_usb_out_on = 0;
    stop_traffic();
    drain(160);
    check(eth_to_far.dropped == 0 && eth_from_far.dropped == 0, "Ethernet frames lost by a USB reset");
    finish_run();
  endtask

  task automatic run_reset_link();
    int starts_before;
    int requests_before;
    int replies_before;
    int restarts_before;
    int dropped_before;
    int new_before;
    int waited;
    start_chip();
    mixed_traffic();
    settle_us(40);

    // link soft reset mid-record
    starts_before = u_far.start_requests_received;
    soft_reset(2, 1);
    settle_us(2);
    write_control(32'd0, SCOPE_ALL, 0);
    wait_new_start(starts_before);
    settle_us(40);

    // far-end reset mid-record, with two restart requests in flight
    // The chip's replies are held in the channel, and the far end sends its
    // second request only once the chip has sent new data after the first
    // reply. Each request restarts the chip while the far end is down. The
    // far end takes the first reply, drops the second in its confirm phase,
    // and its confirm request restarts nothing.
    requests_before = u_far.requests_sent;
    replies_before = chip_start_replies;
    restarts_before = chip_restarts;
    dropped_before = u_far.replies_dropped;
    u_far.start_period = 150;
    u_to_far.hold = 1;
    far_rst_n = 0;
    begin_reset_window(SCOPE_ALL);
    repeat (3) @(negedge clk_ref);
    far_rst_n = 1;
    end_reset_window(SCOPE_ALL);
    for (waited = 0; waited < 20 * 50 && u_far.requests_sent == requests_before; waited++)
      @(negedge clk_ref);
    u_far.start_period = 1 << 20;
    for (waited = 0; waited < 20 * 50 && chip_start_replies == replies_before; waited++)
      @(negedge clk_ref);
    new_before = chip_new_packets;
    for (waited = 0; waited < 60 * 50 && chip_new_packets == new_before; waited++)
      @(negedge clk_ref);
    check(chip_new_packets > new_before, "chip sent no new data after its first start reply");
    u_far.start_period = 0;
    for (waited = 0; waited < 20 * 50 && u_far.requests_sent < requests_before + 2; waited++)
      @(negedge clk_ref);
    u_far.start_period = 500;
    for (waited = 0; waited < 20 * 50 && chip_start_replies < replies_before + 2; waited++)
      @(negedge clk_ref);
    check(u_far.requests_sent - requests_before == 2,
          $sformatf("far end sent %0d start requests while its replies were held, expected 2",
                    u_far.requests_sent - requests_before));
    check(chip_start_replies - replies_before == 2,
          $sformatf("chip answered %0d of the far end's two start requests", chip_start_replies - replies_before));
    check(chip_restarts - restarts_before == 2,
          $sformatf("%0d restarts due at the chip for two restart requests, expected 2",
                    chip_restarts - restarts_before));
    u_to_far.hold = 0;
    for (waited = 0; waited < 20 * 50 && !u_far.is_up; waited++)
      @(negedge clk_ref);
    check(u_far.is_up, "far end not up after the chip's replies were let through");
    check(u_far.replies_dropped - dropped_before == 1,
          $sformatf("far end dropped %0d start replies, expected the second restart reply",
                    u_far.replies_dropped - dropped_before));
    check(chip_restarts - restarts_before == 2, "the far end's confirm request restarted the chip");
    settle_us(40);
    stop_traffic();
    drain(160);
    read_counter(REG_LINK_STARTS, starts_before);
    check(starts_before == starts_expected && starts_expected >= 3,
          $sformatf("LINK_STARTS is %0d, the pins show %0d (%0d ups, %0d restarts)", starts_before,
                    starts_expected, chip_ups, chip_restarts_done));

    // LINK_RX_DROPS across a link reset
    // A reset returns the link side's drop toggle to 0, and one packet with
    // link_rx_err then leaves it at 1 for the next reset.
    quiet_link_reset();
    spi_write(REG_LINK_RX_DROPS, 0);
    u_to_chip.force_error = 1;
    far_frame(100);
    drain(60);
    expect_register(REG_LINK_RX_DROPS, 32'hFFFF_FFFF, 1, "LINK_RX_DROPS after one packet with link_rx_err");
    quiet_link_reset();
    expect_register(REG_LINK_RX_DROPS, 32'hFFFF_FFFF, 1, "LINK_RX_DROPS after a link reset with link_rx quiet");

    // link resets under back-to-back packets
    link_reset_rounds();

    // one-sided resets with the other direction lost, and confirm requests
    // while up
    lost_ack_at_chip(RESET_LINK);
    lost_ack_at_far(RESET_LINK);
    confirm_repeat();
    finish_run();
  endtask

  // Link soft reset with nothing on link_rx. The channel loses whole packets
  // from 1 us before the reset to 1 us after it, so that no packet is cut at
  // the release and counted as a drop.
  task automatic quiet_link_reset();
    int requests_before;
    requests_before = u_far.start_requests_received;
    u_to_chip.blackout = 1;
    settle_us(1);
    write_control(32'd4, SCOPE_ALL, 1);
    note_chip_down();
    settle_us(2);
    write_control(32'd0, SCOPE_ALL, 0);
    settle_us(1);
    u_to_chip.blackout = 0;
    wait_new_start(requests_before);
  endtask

  // LINK FAULTS
  task automatic run_link_faults();
    int naks_before;
    int gap_seq;
    int waited;
    longint naks_at;
    bytes_t long_record;
    start_chip();
    mixed_traffic();
    u_to_chip.corrupt_rate = 5000;
    u_to_chip.drop_rate = 3000;
    u_to_chip.duplicate_rate = 3000;
    u_to_chip.error_rate = 3000;
    u_to_far.corrupt_rate = 3000;
    u_to_far.drop_rate = 2000;
    u_to_far.duplicate_rate = 2000;

    // The random faults come on top of one forced fault of each kind every
    // 15 us, so the counts checked at the end do not rest on the seed.
    for (int round = 0; round < 8; round++) begin
      settle_us(15);
      u_to_far.force_corrupt++;
      u_to_chip.force_duplicate++;
      u_to_chip.force_error++;
    end

    // link_up drops mid-packet
    wait (link_tx_valid && !link_tx_start && far_tx_valid);
    link_up = 0;
    settle_us(3);
    link_up = 1;
    settle_us(60);

    // lone packet lost: only the time-out brings it back
    u_to_chip.corrupt_rate = 0;
    u_to_chip.drop_rate = 0;
    u_to_chip.duplicate_rate = 0;
    u_to_chip.error_rate = 0;
    u_to_far.corrupt_rate = 0;
    u_to_far.drop_rate = 0;
    u_to_far.duplicate_rate = 0;
    stop_traffic();
    drain(100);
    u_to_far.force_corrupt = 1;
    u_rmii.send_frame(u_rmii.random_frame(100), 0);
    settle_us(40);
    check(eth_to_far.pending() == 0, "a lone lost packet was not replayed after the time-out");

    // Ethernet gap at the chip: its NAK names stream 0 and the lost segment
    drain(60);
    if (u_far.next_seq[0] == u_far.next_seq[1]) begin
      far_frame(40);
      drain(60);
    end
    gap_seq = u_far.next_seq[0];
    nak_watch_stream = 0;
    nak_watch_seq = gap_seq;
    nak_watch_hits = 0;
    nak_watch_others = 0;
    nak_watch_on = 1;
    u_to_chip.force_corrupt_data = 1;
    far_frame(200);
    settle_us(20);
    nak_watch_on = 0;
    $display("Ethernet gap at %0d (USB stream at %0d): %0d NAKs for it, %0d for other segments", gap_seq,
             u_far.next_seq[1], nak_watch_hits, nak_watch_others);
    check(nak_watch_hits > 0, $sformatf("no NAK of segment %0d in stream 0 after it was lost", gap_seq));
    check(nak_watch_others == 0, "NAK for stream 0 names a segment that was not lost");
    drain(60);

    // NAKs for both streams back to back, while the far end sees nothing
    // Each NAK names the far end's release count, which is also the credit
    // the chip holds, and both replays must follow at once.
    u_to_far.blackout = 1;
    replay_watch_seq[0] = next_new[0];
    replay_watch_seq[1] = next_new[1];
    u_rmii.send_frame(u_rmii.random_frame(100), 0);
    u_ulpi.queue_host(0, 5, 1, 100);
    for (waited = 0; waited < 30 * 50 && (next_new[0] == replay_watch_seq[0] || next_new[1] == replay_watch_seq[1]);
         waited++)
      @(negedge clk_ref);
    check(next_new[0] != replay_watch_seq[0] && next_new[1] != replay_watch_seq[1],
          "chip sent no new segment in one of the streams");
    replay_seen_at[0] = 0;
    replay_seen_at[1] = 0;
    replay_watch_on[0] = 1;
    replay_watch_on[1] = 1;
    naks_at = $time;
    u_far.queue_report(REPORT_NAK, 0, replay_watch_seq[0]);
    u_far.queue_report(REPORT_NAK, 1, replay_watch_seq[1]);
    settle_us(4);
    replay_watch_on[0] = 0;
    replay_watch_on[1] = 0;
    u_to_far.blackout = 0;
    for (int stream = 0; stream < 2; stream++)
      check(replay_seen_at[stream] != 0,
            $sformatf("no replay of segment %0d of stream %0d within 4 us of its NAK at %0d ns",
                      replay_watch_seq[stream], stream, naks_at));

    // first copy of every third Ethernet segment lost, over more than 512
    // sequence numbers
    // Slots s and s + W hold sequence numbers of different residues modulo 3,
    // so every bitmap entry takes a segment ahead of a gap at least once. The
    // long records are skipped by the chip's record parser, so the release
    // count moves at link speed, and the short frames between them check
    // that it moved in order. Once the far end has sent its last segment, no
    // arrival draws a NAK, and each gap left waits for the far end's time-out,
    // which is therefore shortened.
    drain(60);
    u_far.retry_timeout = 150;
    for (int i = 0; i < 4094; i++)
      long_record.push_back(byte'($urandom));
    u_to_chip.lose_first_copies(0, 3);
    for (int round = 0; round < 4; round++) begin
      u_far.send_record(0, KIND_ETH_FRAME, long_record);
      far_frame(100);
    end
    drain(700);
    for (waited = 0; waited < 30 * 50 && u_far.credit_in[0] != u_far.next_seq[0]; waited++)
      @(negedge clk_ref);
    u_to_chip.lose_every = 0;
    u_far.retry_timeout = 1000;
    $display("every third segment lost: %0d first copies lost, far end next %0d, credit %0d at %0d ns",
             u_to_chip.first_copies_lost, u_far.next_seq[0], u_far.credit_in[0], $time);
    check(u_to_chip.first_copies_lost >= 170, $sformatf("only %0d first copies lost, fewer than a third of 512",
                                                        u_to_chip.first_copies_lost));
    check(u_far.credit_in[0] == u_far.next_seq[0],
          $sformatf("chip's release count of stream 0 stops at %0d, the far end has sent up to %0d", u_far.credit_in[0],
                    u_far.next_seq[0]));

    naks_before = chip_naks;
    drain(160);
    $display("faults: %0d corrupted, %0d dropped, %0d duplicated to the far end; %0d corrupted, %0d dropped, %0d duplicated, %0d errored to the chip; NAKs %0d from the chip, %0d from the far end",
             u_to_far.corrupted, u_to_far.dropped, u_to_far.duplicated, u_to_chip.corrupted, u_to_chip.dropped,
             u_to_chip.duplicated, u_to_chip.errored, chip_naks, u_far.naks_sent);
    check(u_to_far.corrupted >= 8 && u_to_chip.duplicated >= 8 && u_to_chip.errored >= 8, "too few faults injected");
    check(chip_naks > 0 && u_far.naks_sent > 0, "no NAK sent");
    check(chip_replays > 0, "chip never replayed");
    finish_run();
  endtask

  task automatic run_credit();
    int new_before;
    int first;
    bytes_t long_record;
    int replays_before;
    int controls_before;
    start_chip();
    u_rmii.stream_length = 1514;
    u_rmii.stream_on = 1;
    u_ulpi.bulk_on = 1;
    settle_us(10);

    // far end withholds credit: the USB stream must stop at the credit limit
    u_far.hold_release = 1;
    for (int waited = 0; waited < 300 && u_far.max_ahead < WINDOW - 1; waited++)
      settle_us(1);
    settle_us(5);
    new_before = chip_new_stream[1];
    settle_us(10);
    check(chip_new_stream[1] == new_before, "chip kept sending new USB segments without credit");
    check(u_far.max_ahead == WINDOW - 1, $sformatf("chip stopped %0d segments ahead of the credit, not %0d",
                                                   u_far.max_ahead, WINDOW - 1));
    u_far.hold_release = 0;
    settle_us(30);

    // reverse link lost: acknowledgements and credits stop, the USB window fills
    u_to_chip.blackout = 1;
    new_before = chip_new_stream[1];
    settle_us(150);
    check(chip_new_stream[1] - new_before <= WINDOW, $sformatf("chip sent %0d new USB segments without acknowledgement",
                                                               chip_new_stream[1] - new_before));
    new_before = chip_new_stream[1];
    settle_us(10);
    check(chip_new_stream[1] == new_before, "chip kept sending new USB segments with a full window");
    u_to_chip.blackout = 0;
    settle_us(30);
    stop_traffic();
    drain(100);

    // credit lost, then repeated: the far end must learn it before its own time-out
    u_far.retry_timeout = 4000;
    far_eth_length = 300;
    far_eth_on = 1;
    settle_us(10);
    u_to_far.blackout = 1;
    settle_us(8);
    far_eth_on = 0;
    settle_us(4);
    u_to_far.blackout = 0;
    replays_before = u_far.replays_sent;
    controls_before = chip_credit_repeats;
    settle_us(14);
    u_far.retry_timeout = 1000;
    check(u_far.unacked(0) == 0, "far end still has unacknowledged segments after the credit period");
    check(u_far.replays_sent == replays_before, "far end needed its time-out, the credit repeat did not come");
    check(chip_credit_repeats > controls_before, "no credit repeat seen from the chip");
    drain(100);

    // far end replays a segment exactly a window behind the release count
    // Acknowledgements and credits are lost, so the far end fills its window
    // and replays its oldest segment. The two long records are skipped by the
    // chip's record parser, so the release count moves at link speed and not
    // at RMII speed.
    for (int waited = 0; waited < 40 && !(u_far.unacked(0) == 0 && u_far.queued_bytes(0) == 0
                                          && u_far.credit_in[0] == u_far.next_seq[0]); waited++)
      settle_us(1);
    first = u_far.next_seq[0];
    new_before = u_far.new_sent;
    u_to_far.blackout = 1;
    far_frame(30);
    long_record.delete();
    for (int i = 0; i < 4094; i++)
      long_record.push_back(byte'($urandom));
    u_far.send_record(0, KIND_ETH_FRAME, long_record);
    for (int i = 0; i < 32; i++)
      void'(long_record.pop_back());
    u_far.send_record(0, KIND_ETH_FRAME, long_record);
    far_frame(100);
    watch_stream = 0;
    watch_seq = first;
    watch_credit = (first + WINDOW) % SEQ_MOD;
    watch_arrivals = 0;
    watch_acks = 0;
    watch_on = 1;
    for (int waited = 0; waited < 200 && watch_acks == 0; waited++)
      settle_us(1);
    settle_us(2);
    watch_on = 0;
    u_to_far.blackout = 0;
    $display("window replay: far end sent %0d new segments from %0d, %0d replays of %0d arrived at credit %0d, %0d ACKs for it",
             u_far.new_sent - new_before, first, watch_arrivals, first, watch_credit, watch_acks);
    check(u_far.new_sent - new_before == WINDOW,
          $sformatf("far end sent %0d new segments into a lost reverse link, expected %0d", u_far.new_sent - new_before,
                    WINDOW));
    check(watch_arrivals > 0, $sformatf("no replay of %0d reached the chip after its credit showed %0d", first,
                                        watch_credit));
    check(watch_acks > 0, $sformatf("chip did not acknowledge segment %0d of stream 0 replayed at release count %0d",
                                    first, watch_credit));
    drain(100);
    finish_run();
  endtask

  // ERROR COUNTERS
  task automatic run_errors();
    int value;
    int good_frames;
    int drops_expected;
    int quiet_counters[4] = '{REG_ETH_RX_FRAMES, REG_USB_RX_ERRORS, REG_LINK_RX_DROPS, REG_LINK_CRC_ERRORS};
    int quiet_values[4];
    start_chip();
    settle_us(5);
    for (int address = REG_ETH_RX_FRAMES; address <= REG_LINK_CRC_ERRORS; address++)
      if (address != REG_LINK_STARTS && address != REG_LINK_TX_PACKETS && address != REG_LINK_RX_PACKETS)
        spi_write(address, 0);

    // Ethernet: bad FCS, rx_er, short and long frames, each after a good one
    good_frames = 0;
    for (int kind = 1; kind <= 4; kind++) begin
      u_rmii.send_frame(u_rmii.random_frame(100 + kind), 0);
      u_rmii.send_frame(u_rmii.random_frame(kind == 3 ? 40 : (kind == 4 ? 1520 : 200)), kind);
      settle_us(kind == 4 ? 140 : 30);
      good_frames++;
      read_counter(REG_ETH_RX_ERRORS, value);
      check(value == kind, $sformatf("ETH_RX_ERRORS is %0d after error frame kind %0d", value, kind));
      read_counter(REG_ETH_RX_FRAMES, value);
      check(value == good_frames, $sformatf("ETH_RX_FRAMES is %0d after error frame kind %0d", value, kind));
    end

    // a runt and then a good frame at the minimum gap
    u_rmii.send_frame(u_rmii.random_frame(40), 3);
    u_rmii.send_frame(u_rmii.random_frame(60), 0);
    settle_us(20);
    read_counter(REG_ETH_RX_ERRORS, value);
    check(value == 5, $sformatf("ETH_RX_ERRORS is %0d after a runt", value));
    read_counter(REG_ETH_RX_FRAMES, value);
    check(value == 5, $sformatf("ETH_RX_FRAMES is %0d after a good frame behind a runt", value));

    // USB: bad CRC5 token, bad CRC16 data, then a good transaction
    u_ulpi.queue_host(5, 5, 1, 64);
    settle_us(8);
    read_counter(REG_USB_RX_ERRORS, value);
    check(value == 1, $sformatf("USB_RX_ERRORS is %0d after a bad CRC5", value));
    u_ulpi.queue_host(6, 5, 1, 64);
    settle_us(8);
    read_counter(REG_USB_RX_ERRORS, value);
    check(value == 2, $sformatf("USB_RX_ERRORS is %0d after a bad CRC16", value));
    u_ulpi.queue_host(0, 5, 1, 64);
    settle_us(8);
    read_counter(REG_USB_RX_PACKETS, value);
    check(value >= 1, $sformatf("USB_RX_PACKETS is %0d", value));

    // link: a bad CRC counts in LINK_CRC_ERRORS, link_rx_err and a short packet in LINK_RX_DROPS
    for (int kind = 0; kind < 3; kind++) begin
      u_to_chip.force_corrupt = kind == 0;
      u_to_chip.force_error = kind == 1;
      u_to_chip.force_truncate = kind == 2;
      far_frame(100);
      settle_us(30);
      read_counter(REG_LINK_CRC_ERRORS, value);
      check(value == 1, $sformatf("LINK_CRC_ERRORS is %0d after bad packet kind %0d", value, kind));
      read_counter(REG_LINK_RX_DROPS, value);
      check(value == kind, $sformatf("LINK_RX_DROPS is %0d after bad packet kind %0d", value, kind));
    end

    // a reserved packet type and a reserved report, each with a good CRC
    u_far.send_header(other_header(TYPE_RESERVED, REPORT_NONE, 0, 0, 0));
    settle_us(5);
    read_counter(REG_LINK_CRC_ERRORS, value);
    check(value == 2, $sformatf("LINK_CRC_ERRORS is %0d after a packet of the reserved type", value));
    u_far.send_header(other_header(TYPE_CONTROL, 3, 0, 0, 0));
    settle_us(5);
    read_counter(REG_LINK_CRC_ERRORS, value);
    check(value == 3, $sformatf("LINK_CRC_ERRORS is %0d after a packet with the reserved report", value));

    far_eth_length = 100;
    drain(60);
    read_counter(REG_ETH_TX_FRAMES, value);
    check(value == 3, $sformatf("ETH_TX_FRAMES is %0d, expected 3", value));

    // The chip skips the rest of a segment after a zero header byte, whatever
    // the far end put there.
    u_far.pad_fill = 8'hA5;
    far_frame(100);
    settle_us(20);
    u_far.pad_fill = 8'h00;
    far_frame(150);
    drain(60);
    read_counter(REG_ETH_TX_FRAMES, value);
    check(value == 5, $sformatf("ETH_TX_FRAMES is %0d after frames behind filled padding, expected 5", value));
    drops_expected = u_to_chip.corrupted + u_to_chip.errored + u_to_chip.cut;
    check(drops_expected == 3, "channel did not inject three bad packets");
    read_counter(REG_LINK_REPLAYS, value);
    check(value == chip_replays, $sformatf("LINK_REPLAYS is %0d, the pins show %0d", value, chip_replays));
    read_counter(REG_LINK_NAKS_SENT, value);
    check(value == chip_naks, $sformatf("LINK_NAKS_SENT is %0d, the pins show %0d", value, chip_naks));

    // counters clear on write, each alone
    foreach (quiet_counters[i])
      read_counter(quiet_counters[i], quiet_values[i]);
    spi_write(REG_ETH_RX_ERRORS, 32'h1234);
    expect_register(REG_ETH_RX_ERRORS, 32'hFFFF_FFFF, 0, "cleared ETH_RX_ERRORS");
    foreach (quiet_counters[i])
      expect_register(quiet_counters[i], 32'hFFFF_FFFF, quiet_values[i], "counter after a write to ETH_RX_ERRORS");
    spi_write(REG_LINK_RX_DROPS, 0);
    expect_register(REG_LINK_RX_DROPS, 32'hFFFF_FFFF, 0, "cleared LINK_RX_DROPS");
    spi_write(REG_LINK_CRC_ERRORS, 0);
    expect_register(REG_LINK_CRC_ERRORS, 32'hFFFF_FFFF, 0, "cleared LINK_CRC_ERRORS");

    // The OUT token with a bad CRC16 behind it reaches the far end alone.
    check(u_far.tokens_dropped == 1, $sformatf("far end dropped %0d lone token records, expected 1", u_far.tokens_dropped));
    finish_run();
  endtask

  // The counter is sampled at the 8th SPI bit, about 1 us into the read, so
  // it must lie between the packets seen before the read and after it.
  task automatic check_usb_tx_packets();
    int packets_before;
    int value;
    packets_before = u_ulpi.link_packets;
    read_counter(REG_USB_TX_PACKETS, value);
    check(value >= packets_before && value <= u_ulpi.link_packets,
          $sformatf("USB_TX_PACKETS is %0d, the bus shows %0d before the read and %0d after", value, packets_before,
                    u_ulpi.link_packets));
  endtask

  // USB, FACING A HOST

  // Records still on their way to the far end arrive within 40 us.
  task automatic wait_usb_to_far();
    int waited;
    for (waited = 0; waited < 40 * 50 && usb_to_far.pending_required() > 0; waited++)
      @(negedge clk_ref);
    $display("usb to far: %0d pending after %0d ns", usb_to_far.pending_required(), waited * 20);
  endtask

  // Address 14 endpoint 8 lies in table entry 6. SetConfiguration resets the
  // toggle of every endpoint of the address but 0 once the host acknowledges
  // the status stage, so the next DATA0 there is new data.
  task automatic host_set_configuration();
    bytes_t request;
    bytes_t empty;
    int received_before;
    u_ulpi.queue_host(0, 14, 8, 24);
    wait_host_queue(20);
    wait_usb_to_far();
    check(usb_to_far.pending_required() == 0, "OUT DATA0 on address 14 endpoint 8 not forwarded");

    // SETUP
    request = '{8'h00, 8'h09, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    u_ulpi.setup_request = request;
    u_ulpi.host_toggle[0] = 0;
    u_ulpi.queue_host(3, 14, 0, 8);
    wait_host_queue(20);

    // status stage
    u_far.add_in_reply(usb_data(PID_DATA1, empty));
    usb_from_far.expect_record(KIND_USB_DATA, usb_data(PID_DATA1, empty));
    received_before = u_ulpi.in_data_received;
    for (int i = 0; i < 30 && u_ulpi.in_data_received == received_before; i++) begin
      u_ulpi.queue_host(1, 14, 0, 0);
      wait_host_queue(20);
    end
    check(u_ulpi.in_data_received == received_before + 1, "SetConfiguration status stage on address 14 not completed");
    wait_usb_to_far();

    // OUT DATA0 again
    u_ulpi.host_toggle[8] = 0;
    u_ulpi.queue_host(0, 14, 8, 40);
    wait_host_queue(20);
    wait_usb_to_far();
    check(usb_to_far.pending_required() == 0,
          "OUT DATA0 on address 14 endpoint 8 after SetConfiguration taken as a repeat, not forwarded");
  endtask

  task automatic run_usb_host();
    bytes_t payload;
    bytes_t token;
    bytes_t no_response;
    start_chip();
    settle_us(3);
    check(u_ulpi.phy_registers[4] == 8'h40, $sformatf("Function Control written %02h", u_ulpi.phy_registers[4]));

    // OUT, SETUP, PING and a repeated toggle
    u_ulpi.queue_host(0, 5, 1, 512);
    u_ulpi.queue_host(3, 5, 0, 8);
    u_ulpi.queue_host(2, 5, 1, 0);
    u_ulpi.queue_host(0, 5, 1, 33);
    u_ulpi.queue_host(4, 5, 1, 33);
    u_ulpi.queue_host(0, 6, 2, 0);

    // IN answered from data returned by the far end, the host's ACK late
    // but inside the bus time-out. The device address has its upper bits set,
    // so the endpoint table must hold and compare all seven.
    u_ulpi.in_ack_delay = 85;
    u_far.answer_in = 1;
    for (int i = 0; i < 3; i++) begin
      payload.delete();
      for (int j = 0; j < 64 + 150 * i; j++)
        payload.push_back(byte'($urandom));
      u_far.add_in_reply(usb_data(i % 2 ? PID_DATA1 : PID_DATA0, payload));
      usb_from_far.expect_record(KIND_USB_DATA, usb_data(i % 2 ? PID_DATA1 : PID_DATA0, payload));
    end
    for (int i = 0; i < 60 && u_ulpi.in_data_received < 3; i++) begin
      u_ulpi.queue_host(1, 7'h67, 3, 0);
      settle_us(2);
    end
    u_ulpi.in_ack_delay = 6;

    // IN that the far device left unanswered: the no-response record makes
    // the next IN go unanswered, and the one after is forwarded again
    u_ulpi.queue_host(1, 5, 6, 0);
    settle_us(25);
    token = usb_token(PID_IN, 5, 6);
    no_response.push_back(token[1]);
    no_response.push_back(token[2] & 8'h07);
    u_far.send_record(1, KIND_USB_NO_RESPONSE, no_response);
    settle_us(25);
    u_ulpi.queue_host(7, 5, 6, 0);
    u_ulpi.queue_host(1, 5, 6, 0);
    settle_us(30);
    check(u_ulpi.in_unanswered == 1, "IN after a no-response record was answered");

    // full-rate bulk with IN polls in between
    u_ulpi.bulk_on = 1;
    settle_us(130);
    u_ulpi.bulk_on = 0;
    settle_us(10);
    drain(60);
    check(u_ulpi.in_data_received == 3, $sformatf("%0d IN data packets received, expected 3", u_ulpi.in_data_received));
    check(u_ulpi.in_naked > 0, "no IN was NAKed while its data was away");
    check(u_ulpi.ping_acked == 1, "PING not acknowledged");
    $display("USB host: %0d OUT acknowledged, %0d NAKed, longest answer %0d cycles", u_ulpi.out_acked,
             u_ulpi.out_naked, u_ulpi.longest_response);
    host_set_configuration();
    check_usb_tx_packets();
    finish_run();
  endtask

  // USB, FACING A DEVICE

  // The OUTs of an endpoint that is never refused go on past a refused OUT
  // in its own microframe, when that refusal leaves time for them
  function automatic void check_endpoint_went_on(int free_endpoint, int held_endpoint);
    int refused;
    int sofs;
    int phase;
    int free_acks;
    refused = -1;
    free_acks = 0;
    foreach (u_ulpi.out_try_field[i]) begin
      if (refused < 0 && (u_ulpi.out_try_field[i] >> 7) == held_endpoint && !u_ulpi.out_try_acked[i])
        refused = i;
    end
    if (refused < 0) begin
      check(0, $sformatf("no OUT on endpoint %0d refused", held_endpoint));
      return;
    end
    sofs = u_ulpi.out_try_sofs[refused];
    phase = u_ulpi.out_try_phase[refused];
    foreach (u_ulpi.out_try_field[i]) begin
      if ((u_ulpi.out_try_field[i] >> 7) == free_endpoint && u_ulpi.out_try_acked[i]
          && (u_ulpi.out_try_sofs[i] == sofs || phase > 7500 - 1200))
        free_acks++;
    end
    check(free_acks == 2, $sformatf("%0d OUTs on endpoint %0d acknowledged in the microframe of the refusal on endpoint %0d, expected 2",
                                    free_acks, free_endpoint, held_endpoint));
  endfunction

  task automatic run_usb_device();
    bytes_t payload;
    bytes_t token;
    bytes_t no_response;
    u_ulpi.device_role = 1;
    u_ulpi.device_address = 9;
    u_ulpi.device_board = usb_from_far;
    start_chip();
    spi_write(REG_CONTROL, 32'h10);
    settle_us(3);
    expect_register(REG_CONTROL, 32'h17, 32'h10, "USB_ROLE");

    // OUT: NAK twice on endpoint 2 and once on endpoints 3, 5 and 6, then
    // ACK. The chip sets each first OUT aside at its NAK, which fills its four
    // slots, and the OUTs behind them on the same endpoints must wait for
    // them. Endpoint 7 is never refused, so its OUTs must go on past the held
    // ones, and the IN on endpoint 2 must wait for the OUTs ahead of it.
    u_ulpi.device_naks[2] = 2;
    u_ulpi.device_naks[3] = 1;
    u_ulpi.device_naks[5] = 1;
    u_ulpi.device_naks[6] = 1;
    far_usb_out(2, 100);
    far_usb_out(7, 32);
    far_usb_out(3, 40);
    far_usb_out(5, 40);
    far_usb_out(6, 40);
    far_usb_out(2, 512);
    far_usb_out(3, 24);
    far_usb_out(5, 24);
    far_usb_out(6, 24);
    far_usb_out(2, 64);
    far_usb_in(2, 48);
    far_usb_out(7, 48);
    settle_us(350);
    check(u_ulpi.device_naks_given >= 5, "device NAKs not seen");
    check_endpoint_went_on(7, 2);
    check(u_ulpi.sofs_seen >= 2, "no SOF every microframe");
    check(u_ulpi.phy_registers[4] == 8'h40, $sformatf("Function Control written %02h", u_ulpi.phy_registers[4]));
    check(u_ulpi.phy_registers[10] == 8'h06, $sformatf("OTG Control written %02h", u_ulpi.phy_registers[10]));

    // IN: NAK once, then data returned to the far end
    u_ulpi.device_naks[4] = 1;
    payload.delete();
    for (int i = 0; i < 77; i++)
      payload.push_back(byte'($urandom));
    u_ulpi.queue_device_in(4, PID_DATA1, payload);
    token = usb_token(PID_IN, 9, 4);
    usb_from_far.expect_record(KIND_USB_TOKEN, token);
    usb_to_far.expect_record(KIND_USB_TOKEN, token);
    usb_to_far.expect_record(KIND_USB_DATA, usb_data(PID_DATA1, payload));
    u_far.send_record(1, KIND_USB_TOKEN, token);
    settle_us(150);
    drain(60);

    // IN to an address where no device answers: a lone no-response record
    token = usb_token(PID_IN, 10, 1);
    no_response.push_back(token[1]);
    no_response.push_back(token[2] & 8'h07);
    usb_to_far.expect_record(KIND_USB_NO_RESPONSE, no_response);
    u_far.send_record(1, KIND_USB_TOKEN, token);
    settle_us(400);

    // IN token held by the PHY across a microframe boundary: the SOF that
    // falls due meanwhile must wait until the IN transaction is over
    u_ulpi.stall_in_token = 1;
    far_usb_in(4, 64);
    settle_us(200);
    check(!u_ulpi.stall_in_token && !u_ulpi.sof_late_allowed, "no IN token held across a microframe boundary");

    // Frame numbers 0 and 1 leave steps of the SOF CRC5 division unused, so
    // the run goes on to frame 2, which comes after sixteen microframes.
    for (int waited = 0; waited < 2500 && u_ulpi.last_frame_number < 2 && u_ulpi.errors == 0; waited++)
      settle_us(1);
    check(u_ulpi.last_frame_number >= 2, $sformatf("SOF frame number reached only %0d", u_ulpi.last_frame_number));
    drain(60);

    // Transmit gaps
    check(u_ulpi.data_gaps > 0, "no data packet timed from its token");
    $display("ulpi gaps: shortest %0d cycles after an stp, token to data at most %0d in %0d packets",
             u_ulpi.shortest_gap, u_ulpi.longest_data_gap, u_ulpi.data_gaps);

    check_usb_tx_packets();
    finish_run();
  endtask

  // REGISTERS AND JTAG
  task automatic run_registers();
    logic [31:0] value;
    logic [63:0] tdo;
    logic [3:0] captured;
    int packets;
    start_chip();

    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL reset value");
    expect_register(REG_STATUS, 32'h1F, 32'h03, "STATUS after link start");
    expect_register(REG_IDLE_TIMEOUT, 32'hFFFF_FFFF, 1150, "IDLE_TIMEOUT reset value");
    expect_register(REG_RETRY_TIMEOUT, 32'hFFFF_FFFF, 2300, "RETRY_TIMEOUT reset value");
    expect_register(REG_CREDIT_PERIOD, 32'hFFFF_FFFF, 1150, "CREDIT_PERIOD reset value");
    expect_register(REG_START_PERIOD, 32'hFFFF_FFFF, 1150, "START_PERIOD reset value");
    for (int address = REG_ETH_RX_FRAMES; address <= REG_LINK_NAKS_SENT; address++)
      if (address != REG_LINK_RX_PACKETS)
        expect_register(address, 32'hFFFF_FFFF, 0, $sformatf("counter %02h reset value", address));
    expect_register(REG_LINK_CRC_ERRORS, 32'hFFFF_FFFF, 0, "LINK_CRC_ERRORS reset value");
    expect_register(REG_LINK_STARTS, 32'hFFFF_FFFF, starts_expected, "LINK_STARTS after the first start");
    check(chip_ups == 1, $sformatf("%0d start replies reached the chip while down after rst_n, expected 1", chip_ups));
    expect_register(7'h07, 32'hFFFF_FFFF, 0, "unused address");
    expect_register(7'h7F, 32'hFFFF_FFFF, 0, "unused address");

    // write and read back, with field widths
    spi_write(REG_IDLE_TIMEOUT, 32'hFFFF_0ABC);
    expect_register(REG_IDLE_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0ABC, "IDLE_TIMEOUT 16 bits");
    spi_write(REG_RETRY_TIMEOUT, 32'hFFF1_2345);
    expect_register(REG_RETRY_TIMEOUT, 32'hFFFF_FFFF, 32'h0001_2345, "RETRY_TIMEOUT 20 bits");
    spi_write(REG_CREDIT_PERIOD, 32'h0000_5A5A);
    expect_register(REG_CREDIT_PERIOD, 32'hFFFF_FFFF, 32'h0000_5A5A, "CREDIT_PERIOD");
    spi_write(REG_START_PERIOD, 32'h0000_A5A5);
    expect_register(REG_START_PERIOD, 32'hFFFF_FFFF, 32'h0000_A5A5, "START_PERIOD");
    spi_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
    spi_write(7'h07, 32'hFFFF_FFFF);
    expect_register(7'h07, 32'hFFFF_FFFF, 0, "unused address after a write");

    // a transfer cut short has no effect
    u_spi.cut_transfer(REG_IDLE_TIMEOUT, 32'h0000_1111, 39);
    expect_register(REG_IDLE_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0ABC, "IDLE_TIMEOUT after a cut transfer");
    spi_write(REG_IDLE_TIMEOUT, 1150);
    spi_write(REG_RETRY_TIMEOUT, 2300);
    spi_write(REG_CREDIT_PERIOD, 1150);
    spi_write(REG_START_PERIOD, 1150);

    // counters count traffic and clear on write
    u_rmii.send_frame(u_rmii.random_frame(80), 0);
    u_rmii.send_frame(u_rmii.random_frame(90), 0);
    far_frame(70);
    settle_us(30);
    expect_register(REG_ETH_RX_FRAMES, 32'hFFFF_FFFF, 2, "ETH_RX_FRAMES");
    expect_register(REG_ETH_TX_FRAMES, 32'hFFFF_FFFF, 1, "ETH_TX_FRAMES");
    spi_read(REG_LINK_TX_PACKETS, value);
    check(value == chip_new_packets, $sformatf("LINK_TX_PACKETS %0d, the pins show %0d", value, chip_new_packets));
    spi_read(REG_LINK_RX_PACKETS, value);
    packets = u_far.new_sent + u_far.replays_sent + u_far.controls_sent + u_far.requests_sent + u_far.replies_sent;
    check(value == packets, $sformatf("LINK_RX_PACKETS %0d, the far end sent %0d", value, packets));
    spi_write(REG_ETH_RX_FRAMES, 0);
    expect_register(REG_ETH_RX_FRAMES, 32'hFFFF_FFFF, 0, "ETH_RX_FRAMES after clear");

    // link_up pin in STATUS
    link_up = 0;
    settle_us(1);
    expect_register(REG_STATUS, 32'h2, 32'h0, "STATUS link_up pin low");
    link_up = 1;
    settle_us(1);
    expect_register(REG_STATUS, 32'h2, 32'h2, "STATUS link_up pin high");

    // JTAG
    u_jtag.reset_tap();
    u_jtag.shift_dr(32, 64'd0, tdo);
    check(tdo[31:0] == IDCODE, $sformatf("IDCODE reads %08h", tdo[31:0]));
    u_jtag.shift_ir(4'b0001, captured);
    check(captured[1:0] == 2'b01, $sformatf("IR capture %b", captured));
    u_jtag.shift_dr(32, 64'd0, tdo);
    check(tdo[31:0] == IDCODE, $sformatf("IDCODE instruction reads %08h", tdo[31:0]));
    u_jtag.shift_ir(4'b1111, captured);
    u_jtag.shift_dr(16, 64'hC3A5, tdo);
    check(tdo[15:0] == 16'h874A, $sformatf("BYPASS shifts %04h", tdo[15:0]));
    u_jtag.shift_ir(4'b0110, captured);
    u_jtag.shift_dr(4, 64'hF, tdo);
    check(tdo[3:0] == 4'hE, $sformatf("unused instruction as BYPASS shifts %h", tdo[3:0]));
    u_jtag.shift_ir(4'b0101, captured);
    u_jtag.shift_dr(16, 64'd0, tdo);
    check(tdo[15:0] == 16'h0, $sformatf("MBIST_STATUS before a run reads %04h", tdo[15:0]));

    // scans that pass through Pause-IR and Pause-DR
    u_jtag.shift_ir(4'b0001, captured, 1);
    check(captured[1:0] == 2'b01, $sformatf("IR capture through Pause-IR %b", captured));
    u_jtag.shift_dr(32, 64'd0, tdo, 12);
    check(tdo[31:0] == IDCODE, $sformatf("IDCODE through Pause-IR and Pause-DR reads %08h", tdo[31:0]));
    u_jtag.shift_ir(4'b1111, captured, 2);
    u_jtag.shift_dr(16, 64'h5A3C, tdo, 6);
    check(tdo[15:0] == 16'hB478, $sformatf("BYPASS through Pause-IR and Pause-DR shifts %04h", tdo[15:0]));

    check_idle_timeout(16'hFFFF);
    check_idle_timeout(16'd0);
    drain(20);
    finish_run();
  endtask

  // A partial segment of each stream must leave once no byte has come for
  // IDLE_TIMEOUT cycles, and not before. The time runs from the Ethernet
  // frame's last bit on RMII and from the ACK of the USB OUT.
  task automatic check_idle_timeout(logic [15:0] timeout);
    real timeout_ns;
    longint entered_ns[2];
    longint arrived_ns[2];
    int acked_before;

    spi_write(REG_IDLE_TIMEOUT, {16'd0, timeout});
    timeout_ns = timeout * core_period_ns;
    acked_before = u_ulpi.out_acked;
    u_rmii.send_frame(u_rmii.random_frame(64), 0);
    u_ulpi.queue_host(0, 5, 1, 10);
    arrived_ns[0] = 0;
    arrived_ns[1] = 0;
    entered_ns[0] = 0;
    entered_ns[1] = 0;
    while (entered_ns[0] == 0 || entered_ns[1] == 0) begin
      @(negedge clk_ref);
      if (entered_ns[0] == 0 && u_rmii.idle())
        entered_ns[0] = $time;
      if (entered_ns[1] == 0 && u_ulpi.out_acked != acked_before)
        entered_ns[1] = $time;
    end
    for (int waited = 0; waited < int'(timeout_ns / 500.0) + 100 && (arrived_ns[0] == 0 || arrived_ns[1] == 0);
         waited++) begin
      #500;
      if (arrived_ns[0] == 0 && eth_to_far.pending_required() == 0)
        arrived_ns[0] = $time;
      if (arrived_ns[1] == 0 && usb_to_far.pending_required() == 0)
        arrived_ns[1] = $time;
    end
    for (int stream = 0; stream < 2; stream++) begin
      $display("IDLE_TIMEOUT %0d: stream %0d segment in at %0d ns, at the far end at %0d ns", timeout, stream,
               entered_ns[stream], arrived_ns[stream]);
      check(arrived_ns[stream] != 0, $sformatf("partial segment of stream %0d not sent within %0.0f ns of IDLE_TIMEOUT %0d",
                                               stream, timeout_ns + 50000.0, timeout));
      check(arrived_ns[stream] == 0 || arrived_ns[stream] - entered_ns[stream] >= timeout_ns - 2000.0,
            $sformatf("partial segment of stream %0d sent %0d ns after its last byte, IDLE_TIMEOUT is %0.0f ns",
                      stream, arrived_ns[stream] - entered_ns[stream], timeout_ns));
    end
    spi_write(REG_IDLE_TIMEOUT, 1150);
  endtask

  task automatic run_mbist();
    int requests_before;
    logic [63:0] tdo;
    logic [3:0] captured;
    int polls;
    start_chip();
    mixed_traffic();
    settle_us(30);

    // The TAP comes out of rst_n in Test-Logic-Reset.
    u_jtag.reset_tap();
    requests_before = u_far.start_requests_received;
    u_jtag.shift_ir(4'b0100, captured);
    begin_reset_window(SCOPE_ALL);
    u_jtag.shift_dr(1, 64'd1, tdo);
    note_chip_down();
    stop_traffic();
    u_jtag.shift_ir(4'b0101, captured);
    polls = 0;
    tdo = 0;
    while (!tdo[0] && polls < 40) begin
      settle_us(10);
      u_jtag.shift_dr(16, 64'd0, tdo);
      $display("mbist poll %0d: status %04h, IR capture %b", polls, tdo[15:0], captured);
      polls++;
    end
    check(tdo[0] == 1'b1, "MBIST never reported done");
    check(tdo[1] == 1'b1 && tdo[15:2] == 0, $sformatf("MBIST status %04h, expected pass", tdo[15:0]));
    wait_new_start(requests_before);
    end_reset_window(SCOPE_ALL);
    settle_us(3);
    mixed_traffic();
    settle_us(40);
    u_jtag.shift_dr(16, 64'd0, tdo);
    check(tdo[1:0] == 2'b11, $sformatf("MBIST status %04h after traffic", tdo[15:0]));
    stop_traffic();
    drain(160);
    check(u_far.start_requests_received + u_far.starts >= 2, "no link start after MBIST");

    // MBIST under back-to-back packets
    mbist_rounds();
    finish_run();
  endtask

  // LINK RESETS UNDER BACK-TO-BACK DATA
  // The far end keeps stream 0 full of 4094-byte records, which the chip's
  // record parser skips at link speed, so link_rx carries 20-beat data
  // packets with no idle beat. A short frame ahead of each one is checked on
  // RMII.
  bit far_fill_on;
  int rx_beat;                          // beat of the packet on link_rx, -1 when idle

  // A sweep over the 20 beats of a packet goes in 2.5 ns steps, and point p
  // lands at beat p % 20 plus (p / 20) % 8 steps. The link resets take one
  // point per beat, with two more where a deframer running on through the
  // reset lost the framing. The MBIST runs walk points 0 to 21, and
  // +rounds=N walks points 0 to N-1 instead.
  localparam int LINK_RESET_POINTS[22] = '{0, 21, 42, 63, 84, 25, 66, 47, 68, 109, 50, 71, 92, 113, 134, 155, 16, 37,
                                           58, 79, 83, 129};
  localparam int MBIST_POINTS = 22;

  function automatic real point_offset_ns(int point);
    return (point % 20) * 20.0 + ((point / 20) % 8) * 2.5;
  endfunction

  always @(posedge clk_ref)
    rx_beat <= !link_rx_valid ? -1 : (link_rx_start ? 0 : rx_beat + 1);

  initial begin : far_fill
    bytes_t filler;
    far_fill_on = 0;
    forever begin
      @(negedge clk_ref);
      if (far_fill_on && u_far.is_up && u_far.queued_bytes(0) < 8192) begin
        far_frame(60 + $urandom % 100);
        filler.delete();
        for (int i = 0; i < 4094; i++)
          filler.push_back(byte'($urandom));
        u_far.send_record(0, KIND_ETH_FRAME, filler);
      end
    end
  end

  // A reset whose framing fault keeps the chip down is cleared by rst_n, so
  // that the next round starts clean.
  task automatic recover_by_chip_reset();
    int requests_before;
    requests_before = u_far.start_requests_received;
    pulse_chip_reset();
    wait_new_start(requests_before);
  endtask

  // rst_n low for 300 ns, released between clock edges
  task automatic pulse_chip_reset();
    rst_n = 0;
    begin_reset_window(SCOPE_ALL);
    #300;
    repeat (2) @(negedge clk_ref);
    @(negedge clk_core);
    rst_n = 1;
    end_reset_window(SCOPE_ALL);
  endtask

  // Wait for the start of a data packet on link_rx, then for the given time.
  // A write's 40th bit comes 3950 ns after it starts, and that is 350 ns
  // into a 400 ns packet.
  task automatic align_to_packet(real target_ns, int lead_ns);
    real delay_ns;
    do
      @(posedge clk_ref);
    while (!(link_rx_valid && link_rx_start));
    delay_ns = target_ns - lead_ns;
    while (delay_ns < 0.0)
      delay_ns += 400.0;
    #(delay_ns);
  endtask

  // Checks after a release: one restart request and one confirm request,
  // the chip up within START_PERIOD and two round trips, LINK_CRC_ERRORS
  // still, and a frame sent after the release delivered on RMII.
  task automatic check_release(int point, longint released_at, int requests_before, int crc_before, int asserted_beat,
                               string how, output bit failed);
    int traffic_before;
    int delivered_before;
    int crc_after;
    int requests;
    int confirms_before;
    longint up_at;
    longint reply_at;
    real limit_ns;
    failed = 0;
    traffic_before = chip_traffic_packets;
    delivered_before = eth_from_far.delivered;
    limit_ns = 1150 * core_period_ns + 5000.0;
    confirms_before = chip_confirm_requests;
    up_at = 0;
    chip_reply_at = 0;
    for (int waited = 0; waited < 40 * 50 && up_at == 0; waited++) begin
      @(negedge clk_ref);
      if (chip_traffic_packets != traffic_before && chip_start_requests > requests_before)
        up_at = $time;
    end
    reply_at = chip_reply_at;
    requests = chip_start_requests - requests_before;
    read_counter(REG_LINK_CRC_ERRORS, crc_after);
    $display("%s at point %0d: reset at beat %0d of a link_rx packet, first reply at link_rx %0d ns and first packet from the chip %0d ns after the release, %0d start requests, LINK_CRC_ERRORS %0d -> %0d",
             how, point, asserted_beat, reply_at == 0 ? -1 : reply_at - released_at, up_at == 0 ? -1 : up_at - released_at,
             requests, crc_before, crc_after);
    if (up_at == 0 || reply_at == 0 || reply_at - released_at > limit_ns) begin
      failed = 1;
      fail($sformatf("%s at point %0d: chip not up on a confirm reply within %0.0f ns of the release", how, point, limit_ns));
    end
    if (requests != 2 || chip_confirm_requests - confirms_before != 1) begin
      failed = 1;
      fail($sformatf("%s at point %0d: %0d start requests from the chip after the release, %0d of them confirm, expected 2 and 1",
                     how, point, requests, chip_confirm_requests - confirms_before));
    end
    if (crc_after != crc_before) begin
      failed = 1;
      fail($sformatf("%s at point %0d: LINK_CRC_ERRORS moved from %0d to %0d with no bad packet sent", how, point,
                     crc_before, crc_after));
    end
    for (int waited = 0; waited < 60 * 50 && !failed && eth_from_far.delivered == delivered_before; waited++)
      @(negedge clk_ref);
    if (!failed && eth_from_far.delivered == delivered_before) begin
      failed = 1;
      fail($sformatf("%s at point %0d: no frame from the far end delivered within 60 us of the chip coming up", how, point));
    end
  endtask

  task automatic link_reset_rounds();
    int rounds;
    int failed_rounds;
    int crc_before;
    int requests_before;
    int asserted_beat;
    int gap_ns;
    longint released_at;
    bit failed;
    bit sweep;
    int point;
    sweep = $value$plusargs("rounds=%d", rounds);
    if (!sweep)
      rounds = $size(LINK_RESET_POINTS);
    watchdog_us += rounds * 100;
    far_fill_on = 1;
    settle_us(20);
    failed_rounds = 0;
    for (int round = 0; round < rounds; round++) begin
      read_counter(REG_LINK_CRC_ERRORS, crc_before);
      point = sweep ? round : LINK_RESET_POINTS[round];
      gap_ns = 200 + (point * 677) % 1800;
      align_to_packet(point_offset_ns(point), 3950);
      fork
        write_control(32'd4, SCOPE_ALL, 1);
        begin
          wait_spi_end();
          asserted_beat = rx_beat;
        end
      join
      note_chip_down();
      #(gap_ns);
      requests_before = chip_start_requests;
      fork
        spi_write(REG_CONTROL, 32'd0);
        begin
          wait_spi_end();
          end_reset_window(SCOPE_ALL);
          released_at = $time;
        end
      join
      check_release(point, released_at, requests_before, crc_before, asserted_beat, "link reset", failed);
      if (failed) begin
        failed_rounds++;
        recover_by_chip_reset();
        settle_us(10);
      end
    end
    far_fill_on = 0;
    drain(200);
    $display("link reset under back-to-back packets: %0d of %0d rounds failed", failed_rounds, rounds);
  endtask

  // The same with an MBIST run, which holds the link in reset as the link
  // soft reset does. The JTAG scan's Update-DR comes at a fixed time after
  // it starts, so the points step through the beats of a packet as well.
  task automatic mbist_rounds();
    int rounds;
    int failed_rounds;
    int crc_before;
    int requests_before;
    int polls;
    logic [63:0] tdo;
    logic [3:0] captured;
    longint released_at;
    bit failed;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = MBIST_POINTS;
    watchdog_us += rounds * 300;
    far_fill_on = 1;
    settle_us(20);
    failed_rounds = 0;
    for (int point = 0; point < rounds; point++) begin
      read_counter(REG_LINK_CRC_ERRORS, crc_before);
      u_jtag.reset_tap();
      u_jtag.shift_ir(4'b0100, captured);
      align_to_packet(point_offset_ns(point), 0);
      begin_reset_window(SCOPE_ALL);
      u_jtag.shift_dr(1, 64'd1, tdo);
      note_chip_down();
      requests_before = chip_start_requests;
      u_jtag.shift_ir(4'b0101, captured);
      tdo = 0;
      polls = 0;
      while (!tdo[0] && polls < 400) begin
        u_jtag.shift_dr(16, 64'd0, tdo);
        polls++;
      end
      check(tdo[1:0] == 2'b11, $sformatf("MBIST status %04h at point %0d", tdo[15:0], point));
      end_reset_window(SCOPE_ALL);
      released_at = $time;
      check_release(point, released_at, requests_before, crc_before, point % 20, "MBIST run", failed);
      if (failed) begin
        failed_rounds++;
        recover_by_chip_reset();
        settle_us(10);
      end
    end
    far_fill_on = 0;
    drain(200);
    $display("MBIST under back-to-back packets: %0d of %0d rounds failed", failed_rounds, rounds);
  endtask

  // LOST ACKNOWLEDGEMENTS ACROSS A ONE-SIDED RESET
  // One end goes down and restarts with the other, which is up. From then
  // on every packet from the reset end is lost. The other end sends a frame
  // as segment 0 of stream 0, the reset end delivers it and its ACK and
  // credits are lost. The reset end goes down again, the wire comes back,
  // and its restart request must restart the other end, so that the
  // segment is not replayed into the new streams and delivered twice.
  localparam int RESET_CHIP = 0;        // rst_n
  localparam int RESET_LINK = 1;        // link soft reset, or go_down at the far end

  task automatic reset_chip_alone(int how);
    if (how == RESET_CHIP) begin
      pulse_chip_reset();
    end else begin
      write_control(32'd4, SCOPE_ALL, 1);
      note_chip_down();
      settle_us(2);
      write_control(32'd0, SCOPE_ALL, 0);
    end
  endtask

  task automatic wait_far_restart(int requests_before);
    for (int waited = 0; waited < 40 * 50 && !(u_far.is_up && u_far.requests_sent > requests_before); waited++)
      @(negedge clk_ref);
  endtask

  task automatic lost_ack_at_chip(int how);
    string name;
    int requests_before;
    int restarts_before;
    int frames_before;
    int replays_before;
    int starts;
    name = how == RESET_CHIP ? "chip reset" : "link soft reset";
    drain(60);

    // start against an up far end that has taken packets
    requests_before = u_far.start_requests_received;
    restarts_before = u_far.restarts;
    reset_chip_alone(how);
    wait_new_start(requests_before);
    check(u_far.restarts == restarts_before + 1,
          $sformatf("%s: far end restarted %0d times on the chip's first start, expected once", name,
                    u_far.restarts - restarts_before));

    // far end's frame, delivered, its ACK and every credit lost
    u_to_far.blackout = 1;
    check(u_far.next_seq[0] == 0 && next_new[0] == 0, $sformatf("%s: far end at segment %0d of stream 0, not 0", name,
                                                                u_far.next_seq[0]));
    frames_before = u_rmii.frames_received;
    far_frame(60);
    for (int waited = 0; waited < 40 * 50 && u_rmii.frames_received == frames_before; waited++)
      @(negedge clk_ref);
    check(u_rmii.frames_received - frames_before == 1, $sformatf("%s: far end's frame not on eth_txd", name));
    settle_us(2);

    // second start, with the wire back
    requests_before = u_far.start_requests_received;
    restarts_before = u_far.restarts;
    replays_before = u_far.replays_sent;
    reset_chip_alone(how);
    u_to_far.blackout = 0;
    wait_new_start(requests_before);
    settle_us(60);
    read_counter(REG_LINK_STARTS, starts);
    $display("%s: far end's frame on eth_txd %0d times, far end restarted %0d times, %0d replays, LINK_STARTS %0d",
             name, u_rmii.frames_received - frames_before, u_far.restarts - restarts_before,
             u_far.replays_sent - replays_before, starts);
    check(u_rmii.frames_received - frames_before == 1,
          $sformatf("%s: far end's frame sent on eth_txd %0d times, expected once", name,
                    u_rmii.frames_received - frames_before));
    check(u_far.restarts == restarts_before + 1,
          $sformatf("%s: far end restarted %0d times on the chip's second start, expected once", name,
                    u_far.restarts - restarts_before));
    check(starts == starts_expected,
          $sformatf("%s: LINK_STARTS is %0d, the pins show %0d", name, starts, starts_expected));
    if (how == RESET_CHIP)
      check(starts == 1, $sformatf("chip reset: LINK_STARTS is %0d after rst_n and one start, expected 1", starts));
  endtask

  task automatic reset_far_alone(int how);
    if (how == RESET_CHIP)
      u_far.chip_reset();
    else
      u_far.go_down();
  endtask

  task automatic lost_ack_at_far(int how);
    string name;
    int requests_before;
    int restarts_before;
    int delivered_before;
    int starts_before;
    int starts;
    name = how == RESET_CHIP ? "far-end chip reset" : "far-end link reset";
    drain(60);
    read_counter(REG_LINK_STARTS, starts_before);

    // start against the up chip, which has taken packets
    requests_before = u_far.requests_sent;
    restarts_before = chip_restarts;
    reset_far_alone(how);
    wait_far_restart(requests_before);
    check(u_far.is_up, $sformatf("%s: far end not up after its first reset", name));

    // chip's frame, delivered, its ACK and every credit lost
    u_to_chip.blackout = 1;
    check(u_far.release_count[0] == 0, $sformatf("%s: far end expects segment %0d of stream 0, not 0", name,
                                                 u_far.release_count[0]));
    delivered_before = u_far.records_delivered[0];
    u_rmii.send_frame(u_rmii.random_frame(60), 0);
    for (int waited = 0; waited < 60 * 50 && u_far.records_delivered[0] == delivered_before; waited++)
      @(negedge clk_ref);
    check(u_far.records_delivered[0] - delivered_before == 1, $sformatf("%s: chip's frame not delivered at the far end",
                                                                        name));
    settle_us(2);

    // second start, with the wire back
    requests_before = u_far.requests_sent;
    reset_far_alone(how);
    repeat (3) @(negedge clk_ref);
    u_to_chip.blackout = 0;
    wait_far_restart(requests_before);
    check(u_far.is_up, $sformatf("%s: far end not up after its second reset", name));
    settle_us(60);
    read_counter(REG_LINK_STARTS, starts);
    $display("%s: chip's frame delivered %0d times at the far end, %0d restarts at the chip, LINK_STARTS %0d -> %0d",
             name, u_far.records_delivered[0] - delivered_before, chip_restarts - restarts_before, starts_before, starts);
    check(u_far.records_delivered[0] - delivered_before == 1,
          $sformatf("%s: chip's frame delivered %0d times at the far end, expected once", name,
                    u_far.records_delivered[0] - delivered_before));
    check(chip_restarts - restarts_before == 2,
          $sformatf("%s: %0d restarts due at the chip for two far-end starts, expected 2", name,
                    chip_restarts - restarts_before));
    check(starts - starts_before == 2,
          $sformatf("%s: LINK_STARTS went from %0d to %0d over two far-end starts, expected 2 more", name, starts_before,
                    starts));
  endtask

  // DR-22: copies of a confirm request that reach the chip after both ends
  // are up only draw confirm replies, and traffic goes on with nothing lost.
  task automatic confirm_repeat();
    logic [31:0] request;
    int replies_before;
    int confirms_before;
    int restarts_before;
    int far_restarts_before;
    int starts_before;
    int starts;
    int delivered_before;
    int dropped_before;
    drain(60);
    read_counter(REG_LINK_STARTS, starts_before);
    dropped_before = eth_to_far.dropped + eth_from_far.dropped + usb_to_far.dropped + usb_from_far.dropped;
    replies_before = chip_start_replies;
    confirms_before = chip_confirm_replies;
    restarts_before = chip_restarts;
    far_restarts_before = u_far.restarts;
    delivered_before = eth_to_far.delivered + eth_from_far.delivered;
    request = other_header(TYPE_START_REQUEST, REPORT_NONE, 0, 0, 0);
    request[21] = 1'b1;
    mixed_traffic();
    settle_us(10);
    u_far.send_header(request);
    settle_us(5);
    u_far.send_header(request);
    settle_us(20);
    stop_traffic();
    drain(160);
    read_counter(REG_LINK_STARTS, starts);
    $display("repeated confirm requests: %0d start replies from the chip, %0d of them confirm, %0d restarts, LINK_STARTS %0d -> %0d",
             chip_start_replies - replies_before, chip_confirm_replies - confirms_before, chip_restarts - restarts_before,
             starts_before, starts);
    check(chip_start_replies - replies_before == 2 && chip_confirm_replies - confirms_before == 2,
          $sformatf("chip sent %0d start replies, %0d of them confirm, to two confirm requests",
                    chip_start_replies - replies_before, chip_confirm_replies - confirms_before));
    check(chip_restarts == restarts_before && u_far.restarts == far_restarts_before,
          "a confirm request while both ends were up restarted an end");
    check(starts == starts_before, $sformatf("LINK_STARTS went from %0d to %0d on confirm requests while up",
                                             starts_before, starts));
    check(eth_to_far.delivered + eth_from_far.delivered > delivered_before, "no frame delivered around the confirm requests");
    check(eth_to_far.dropped + eth_from_far.dropped + usb_to_far.dropped + usb_from_far.dropped == dropped_before,
          "records lost around the confirm requests");
  endtask

  // MAIN
  initial begin
    errors = 0;
    monitor_errors = 0;
    monitor_tolerate_cut = 0;
    next_new[0] = 0;
    next_new[1] = 0;
    window_cycles = 0;
    first_beats = 0;
    window_on = 0;
    chip_new_packets = 0;
    chip_new_stream[0] = 0;
    chip_new_stream[1] = 0;
    chip_replays = 0;
    chip_controls = 0;
    chip_credit_repeats = 0;
    chip_start_requests = 0;
    chip_start_replies = 0;
    chip_naks = 0;
    chip_down = 1;
    restart_pending = 0;
    reply_owed = 0;
    chip_restarts = 0;
    chip_restarts_done = 0;
    chip_ups = 0;
    chip_traffic_packets = 0;
    chip_requested = 0;
    chip_confirming = 0;
    far_request_confirm = 0;
    chip_confirm_requests = 0;
    chip_confirm_replies = 0;
    chip_credit_shown[0] = 0;
    chip_credit_shown[1] = 0;
    for (int stream = 0; stream < 2; stream++)
      for (int seq = 0; seq < 512; seq++)
        ack_balance[stream][seq] = 0;
    nak_watch_on = 0;
    nak_watch_stream = 0;
    nak_watch_seq = 0;
    nak_watch_hits = 0;
    nak_watch_others = 0;
    for (int stream = 0; stream < 2; stream++) begin
      replay_watch_on[stream] = 0;
      replay_watch_seq[stream] = 0;
      replay_seen_at[stream] = 0;
    end
    watch_on = 0;
    watch_stream = 0;
    watch_seq = 0;
    watch_credit = 0;
    watch_arrivals = 0;
    watch_acks = 0;
    starts_expected = 0;
    restart_lossy_cycles = 0;
    in_reset_window = 0;
    link_up = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 4'd0;

    // Models set their defaults in their own initial blocks, so settle first.
    #1;
    eth_to_far = new("Ethernet to the far end");
    usb_to_far = new("USB to the far end");
    eth_from_far = new("Ethernet from the far end");
    usb_from_far = new("USB from the far end");
    u_far.rx_board[0] = eth_to_far;
    u_far.rx_board[1] = usb_to_far;
    u_far.tx_board[0] = eth_from_far;
    u_far.tx_board[1] = usb_from_far;
    u_rmii.far_board = eth_to_far;
    u_rmii.tx_board = eth_from_far;
    u_ulpi.far_board = usb_to_far;
    u_ulpi.in_board = usb_from_far;

    // far end timers in clk_ref cycles, matching the chip's reset values
    u_far.start_period = 500;
    u_far.retry_timeout = 1000;
    u_far.credit_period = 500;
    u_far.idle_timeout = 500;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case (test)
      "workload": run_workload();
      "reset_chip": run_reset_chip();
      "reset_eth": run_reset_eth();
      "reset_usb": run_reset_usb();
      "reset_link": run_reset_link();
      "link_faults": run_link_faults();
      "credit": run_credit();
      "errors": run_errors();
      "usb_host": run_usb_host();
      "usb_device": run_usb_device();
      "registers": run_registers();
      "mbist": run_mbist();
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

  // WATCHDOG
  initial begin
    while ($time < watchdog_us * 1000.0)
      #1us;
    $display("BENCH FAIL watchdog expired in %s", test);
    $finish;
  end

endmodule
