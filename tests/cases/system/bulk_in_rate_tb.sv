`timescale 1ns/1ps
module bulk_in_rate_tb;
  import shebelle_bench_pkg::*;

  // CLOCKS

  logic clk_core = 1'b0;
  logic clk_ref = 1'b0;
  logic ulpi_clk = 1'b0;

  always #4.3475 clk_core = ~clk_core;
  always #10.0 clk_ref = ~clk_ref;
  always #8.333 ulpi_clk = ~ulpi_clk;

  // PINS

  logic        rst_n = 1'b0;
  logic        bench_rst_n = 1'b0;
  logic        link_up = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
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

  shebelle_chip dut (.*);

  // MODELS

  link_partner u_far (
    .clk(clk_ref), .rst_n(bench_rst_n), .link_up(link_up),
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

  // SETTINGS

  localparam int PAYLOAD = 512;
  localparam int ADDRESS = 5;
  localparam int ENDPOINT = 1;

  real window_us;
  real target_mbps;
  int  break_test;
  int  errors = 0;

  record_board usb_to_far;
  record_board usb_from_far;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0d ns", message, $time);
  endfunction

  // FAR CHIP ANSWERS

  // Every IN token record that reaches the far end is answered at once with
  // the token record and a 512-byte data record. A broken run returns a
  // payload that differs from the one the host is told to expect.
  bit feed_on = 0;
  int reply_toggle = 0;

  initial begin : far_replies
    bytes_t payload;
    bytes_t packet;
    int pid;
    forever begin
      @(negedge clk_ref);
      if (!feed_on || u_far.in_reply_lengths.size() >= 2) continue;
      payload.delete();
      for (int i = 0; i < PAYLOAD; i++) payload.push_back(byte'($urandom));
      pid = reply_toggle ? PID_DATA1 : PID_DATA0;
      reply_toggle ^= 1;
      usb_from_far.expect_record(KIND_USB_DATA, usb_data(pid, payload));
      if (break_test != 0) payload[7] = payload[7] ^ 8'h01;
      u_far.add_in_reply(usb_data(pid, payload));
    end
  end

  // HOST POLLS

  bit poll_on = 0;

  initial begin : host_polls
    forever begin
      @(negedge ulpi_clk);
      if (poll_on && u_ulpi.host_queue.size() == 0) u_ulpi.queue_host(1, ADDRESS, ENDPOINT, 0);
    end
  end

  // ROUND TRIP

  // Splits each IN period into the forward leg (data taken by the host to
  // IN token record at the far end) and the return leg (token record to data
  // taken by the host)
  bit  split_on = 0;
  real forward_ns = 0.0;
  real return_ns = 0.0;
  int  split_count = 0;

  initial begin : round_trip
    int tokens_seen;
    int packets_seen;
    realtime data_at;
    realtime token_at;
    tokens_seen = 0;
    packets_seen = 0;
    data_at = -1.0;
    token_at = -1.0;
    forever begin
      @(negedge clk_ref);
      if (usb_to_far == null) continue;
      if (usb_to_far.delivered != tokens_seen) begin
        tokens_seen = usb_to_far.delivered;
        token_at = $realtime;
        if (split_on && data_at >= 0.0) forward_ns += token_at - data_at;
      end
      if (u_ulpi.in_data_received != packets_seen) begin
        packets_seen = u_ulpi.in_data_received;
        data_at = $realtime;
        if (split_on && token_at >= 0.0) begin
          return_ns += data_at - token_at;
          split_count++;
        end
      end
    end
  end

  // RUN

  initial begin
    int packets_before;
    int naks_before;
    int packets;
    int waited;
    real mbps;
    logic [31:0] control;

    if (!$value$plusargs("window_us=%f", window_us)) window_us = 1000.0;
    // The bar is full rate exactly, 13 x 512 bytes per 125 us, or 425.984
    // Mb/s. The specification's 426 Mb/s is this figure rounded, and 426.0
    // would ask for a 105th packet in 1 ms, more than the bus carries.
    if (!$value$plusargs("target_mbps=%f", target_mbps)) target_mbps = 13.0 * PAYLOAD * 8.0 / 125.0;
    if (!$value$plusargs("break=%d", break_test)) break_test = 0;

    // Models set their defaults in their own initial blocks
    #1;
    usb_to_far = new("USB to the far end");
    usb_from_far = new("USB from the far end");
    u_far.rx_board[1] = usb_to_far;
    u_far.tx_board[1] = usb_from_far;
    u_ulpi.far_board = usb_to_far;
    u_ulpi.in_board = usb_from_far;
    u_far.start_period = 100;
    u_far.retry_timeout = 1000;
    u_far.credit_period = 500;
    u_far.idle_timeout = 500;
    u_far.answer_in = 1;

    // Reset and link start
    #500;
    bench_rst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    waited = 0;
    while (!u_far.is_up && waited < 40 * 50) begin
      @(negedge clk_ref);
      waited++;
    end
    if (!u_far.is_up) fail("no link start");
    u_spi.read_register(REG_CONTROL, control);
    if (control[4] != 1'b0) fail("USB_ROLE is not 0");

    // Warm up, then measure
    feed_on = 1;
    poll_on = 1;
    #(50us);
    packets_before = u_ulpi.in_data_received;
    naks_before = u_ulpi.in_naked;
    split_on = 1;
    #(window_us * 1us);
    split_on = 0;
    packets = u_ulpi.in_data_received - packets_before;
    mbps = packets * PAYLOAD * 8.0 / window_us;
    $display("window %0.1f us: %0d IN data packets of %0d bytes, one every %0.1f us, %0d IN answered with NAK",
             window_us, packets, PAYLOAD, packets > 0 ? window_us / packets : 0.0, u_ulpi.in_naked - naks_before);
    if (split_count > 0) begin
      $display("round trip: IN token record at the far end %0.1f us after the host took data, data taken %0.1f us after that",
               forward_ns / split_count / 1000.0, return_ns / split_count / 1000.0);
    end
    $display("FIGURE bulk_in_mbps %0.3f", mbps);
    if (mbps < target_mbps) fail($sformatf("bulk IN at %0.3f Mb/s, the bar is %0.3f Mb/s", mbps, target_mbps));

    // Drain what is in flight
    feed_on = 0;
    waited = 0;
    while (usb_from_far.pending() > 0 && waited < 200 * 60) begin
      @(negedge ulpi_clk);
      waited++;
    end
    poll_on = 0;
    #(20us);

    usb_to_far.final_check();
    usb_from_far.final_check();
    errors += usb_to_far.errors + usb_from_far.errors + u_far.errors + u_ulpi.errors;
    $display("records: %0d IN tokens at the far end, %0d IN data packets at the host", usb_to_far.delivered,
             usb_from_far.delivered);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(20ms);
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

endmodule
