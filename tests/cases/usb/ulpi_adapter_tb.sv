`timescale 1ns/1ps

module ulpi_adapter_tb;
  import usb_bench_pkg::*;

  localparam time WATCHDOG_TIME = 5ms;

  `include "ulpi_bench_harness.svh"

  // OUT or SETUP toward the device, whose data the device model checks
  task automatic push_out(input logic [3:0] token_pid, input logic [6:0] address, input logic [3:0] endpoint,
                          input logic [3:0] pid, input int size, input int seed);
    fifos.push_token(token_pid, address, endpoint);
    fifos.push_data(pid, size, seed);
    expected_out.push_back('{pid: pid, size: size, seed: seed});
    expected_endpoint.push_back(int'(endpoint));
  endtask

  // DEVICE MODEL

  // Answers for the device role: 0 ACK or data, 1 NAK, 2 STALL, 3 silence
  int device_answers [16];
  int device_answer_count = 0;
  int device_answer_index = 0;
  int device_in_size = 0;
  int device_in_seed = 0;
  logic [3:0] device_in_pid = PID_DATA0;
  int device_out_packets = 0;
  int device_in_tokens = 0;
  logic [7:0] device_out_copy [600];
  int device_out_length = 0;

  // Payload expected in the next OUT data packet of each endpoint, held
  // until it is ACKed or STALLed. Endpoints keep their own order only, since
  // a NAKed or unanswered OUT is set aside.
  out_data_t expected_out [$];
  int expected_endpoint [$];
  int out_silences [16];

  function automatic int expected_index(input int endpoint);
    foreach (expected_endpoint[i]) begin
      if (expected_endpoint[i] == endpoint) return i;
    end
    return -1;
  endfunction

  initial begin
    int seen_count;
    seen_count = 0;
    forever begin
      @(posedge ulpi_clk);
      if (device_active && phy.link_count != seen_count) begin
        seen_count = phy.link_count;
        case (phy.link_packet[0][3:0])
          PID_SOF: check_sof();

          PID_OUT, PID_SETUP: begin
            bit arrived;
            int endpoint;
            int index;
            endpoint = int'({phy.link_packet[2][2:0], phy.link_packet[1][7]});
            wait_link_packet(800, arrived);
            seen_count = phy.link_count;
            if (!arrived || phy.link_packet[0][1:0] != 2'b11) begin
              fail("OUT token not followed by a data packet");
            end else begin
              int answer;
              device_out_packets++;
              device_out_length = phy.link_length;
              for (int i = 0; i < phy.link_length; i++) device_out_copy[i] = phy.link_packet[i];
              index = expected_index(endpoint);
              if (index >= 0) begin
                phy.check_link_data("OUT data", expected_out[index].pid, expected_out[index].size, expected_out[index].seed);
              end
              wait_cycles(8);
              answer = 0;
              if (device_answer_index < device_answer_count) begin
                answer = device_answers[device_answer_index];
                device_answer_index++;
              end
              if (answer == 0) phy.send_handshake(PID_ACK);
              if (answer == 1) phy.send_handshake(PID_NAK);
              if (answer == 2) phy.send_handshake(PID_STALL);
              // The adapter gives up after three silent tries
              out_silences[endpoint] = (answer == 3) ? out_silences[endpoint] + 1 : 0;
              if ((answer == 0 || answer == 2 || out_silences[endpoint] == 3) && index >= 0) begin
                expected_out.delete(index);
                expected_endpoint.delete(index);
              end
              if (out_silences[endpoint] == 3) out_silences[endpoint] = 0;
            end
          end

          PID_IN: begin
            int answer;
            device_in_tokens++;
            answer = 0;
            if (device_answer_index < device_answer_count) begin
              answer = device_answers[device_answer_index];
              device_answer_index++;
            end
            wait_cycles(8);
            if (answer == 0) begin
              phy.send_data(device_in_pid, device_in_size, device_in_seed, 1'b0);
              phy.expect_handshake("device IN data", PID_ACK);
              seen_count = phy.link_count;
            end
            if (answer == 1) phy.send_handshake(PID_NAK);
            if (answer == 2) phy.send_handshake(PID_STALL);
          end

          default: begin
          end
        endcase
      end
    end
  end

  // HOST-FACING TESTS

  task automatic test_host_out();
    // Bulk OUT, ACK within the bound, then a repeated toggle
    phy.send_token(PID_OUT, 7'd5, 4'd2, 1'b0);
    phy.send_data(PID_DATA0, 512, 3, break_test != 0);
    phy.expect_handshake("bulk OUT", PID_ACK);
    fifos.expect_transfer_records("bulk OUT", PID_OUT, 7'd5, 4'd2, PID_DATA0, 512, 3);

    phy.send_token(PID_OUT, 7'd5, 4'd2, 1'b0);
    phy.send_data(PID_DATA1, 13, 40, 1'b0);
    phy.expect_handshake("second OUT", PID_ACK);
    fifos.expect_transfer_records("second OUT", PID_OUT, 7'd5, 4'd2, PID_DATA1, 13, 40);

    // Host missed the ACK and repeats DATA1: ACK again, store nothing
    phy.send_token(PID_OUT, 7'd5, 4'd2, 1'b0);
    phy.send_data(PID_DATA1, 13, 40, 1'b0);
    phy.expect_handshake("repeated toggle", PID_ACK);
    wait_cycles(20);
    fifos.expect_no_record("repeated toggle");

    // SETUP always takes DATA0, even after DATA0 on the endpoint
    phy.send_token(PID_SETUP, 7'd5, 4'd0, 1'b0);
    phy.send_data(PID_DATA0, 8, 90, 1'b0);
    phy.expect_handshake("SETUP", PID_ACK);
    fifos.expect_transfer_records("SETUP", PID_SETUP, 7'd5, 4'd0, PID_DATA0, 8, 90);

    // Zero-length packet
    phy.send_token(PID_OUT, 7'd5, 4'd2, 1'b0);
    phy.send_data(PID_DATA0, 0, 0, 1'b0);
    phy.expect_handshake("zero-length OUT", PID_ACK);
    fifos.expect_transfer_records("zero-length OUT", PID_OUT, 7'd5, 4'd2, PID_DATA0, 0, 0);

    wait_cycles(10);
    if (rx_packet_count != 8) fail($sformatf("rx_packet counted %0d, expected 8", rx_packet_count));
    if (tx_packet_count != 5) fail($sformatf("tx_packet counted %0d, expected 5", tx_packet_count));
  endtask

  task automatic test_host_full();
    // Less room than a token and a 515-byte record: NAK, nothing stored
    fifos.rx_free_limit = break_test != 0 ? 132 : 131;
    phy.send_token(PID_OUT, 7'd9, 4'd1, 1'b0);
    phy.send_data(PID_DATA0, 64, 5, 1'b0);
    phy.expect_handshake("OUT without room", PID_NAK);
    wait_cycles(10);
    fifos.expect_no_record("OUT without room");

    phy.send_token(PID_PING, 7'd9, 4'd1, 1'b0);
    phy.expect_handshake("PING without room", PID_NAK);

    // Room returns: PING and OUT succeed
    fifos.rx_free_limit = 132;
    phy.send_token(PID_PING, 7'd9, 4'd1, 1'b0);
    phy.expect_handshake("PING with room", PID_ACK);
    phy.send_token(PID_OUT, 7'd9, 4'd1, 1'b0);
    phy.send_data(PID_DATA0, 64, 5, 1'b0);
    phy.expect_handshake("OUT with room", PID_ACK);
    fifos.expect_transfer_records("OUT with room", PID_OUT, 7'd9, 4'd1, PID_DATA0, 64, 5);
  endtask

  task automatic test_host_refuse();
    // Address 7 endpoint 3 and address 5 endpoint 1 share entry 4
    phy.send_token(PID_IN, 7'd7, 4'd3, 1'b0);
    phy.expect_handshake("IN holding the entry", PID_NAK);
    fifos.expect_token_record("IN holding the entry", PID_IN, 7'd7, 4'd3);

    // A refused 512-byte OUT still gets its NAK once the packet ends
    phy.send_token(PID_OUT, 7'd5, 4'd1, 1'b0);
    phy.send_data(PID_DATA0, 512, 14, break_test != 0);
    phy.expect_handshake("OUT on a busy entry", PID_NAK);
    wait_cycles(10);
    fifos.expect_no_record("OUT on a busy entry");

    // The same for an OUT refused for lack of room
    fifos.rx_free_limit = 131;
    phy.send_token(PID_OUT, 7'd9, 4'd1, 1'b0);
    phy.send_data(PID_DATA0, 512, 15, 1'b0);
    phy.expect_handshake("long OUT without room", PID_NAK);
    wait_cycles(10);
    fifos.expect_no_record("long OUT without room");
  endtask

  task automatic test_host_in();
    bit seen;

    // Nothing returned yet: NAK and one forwarded IN token
    phy.send_token(PID_IN, 7'd3, 4'd1, 1'b0);
    phy.expect_handshake("first IN", PID_NAK);
    fifos.expect_token_record("first IN", PID_IN, 7'd3, 4'd1);
    phy.send_token(PID_IN, 7'd3, 4'd1, 1'b0);
    phy.expect_handshake("second IN", PID_NAK);
    wait_cycles(10);
    fifos.expect_no_record("second IN");

    // Data returns from the far end
    fifos.push_token(PID_IN, 7'd3, 4'd1);
    fifos.push_data(PID_DATA1, 100, break_test != 0 ? 78 : 77);
    wait_cycles(200);
    phy.send_token(PID_IN, 7'd3, 4'd1, 1'b0);
    phy.expect_packet("IN with data", PID_DATA1, phy.handshake_bound, seen);
    if (seen) phy.check_link_data("IN with data", PID_DATA1, 100, 77);

    // No ACK from the host: the same data is sent again
    wait_cycles(250);
    phy.send_token(PID_IN, 7'd3, 4'd1, 1'b0);
    phy.expect_packet("IN resent", PID_DATA1, phy.handshake_bound, seen);
    if (seen) phy.check_link_data("IN resent", PID_DATA1, 100, 77);
    wait_cycles(10);
    phy.send_handshake(PID_ACK);
    wait_cycles(20);

    // Data taken: the next IN is forwarded again
    phy.send_token(PID_IN, 7'd3, 4'd1, 1'b0);
    phy.expect_handshake("IN after ACK", PID_NAK);
    fifos.expect_token_record("IN after ACK", PID_IN, 7'd3, 4'd1);

    // STALL returned for another endpoint
    phy.send_token(PID_IN, 7'd3, 4'd4, 1'b0);
    phy.expect_handshake("IN for STALL", PID_NAK);
    fifos.expect_token_record("IN for STALL", PID_IN, 7'd3, 4'd4);
    fifos.push_token(PID_IN, 7'd3, 4'd4);
    fifos.push_handshake(PID_STALL);
    wait_cycles(100);
    phy.send_token(PID_IN, 7'd3, 4'd4, 1'b0);
    phy.expect_handshake("IN after STALL", PID_STALL);
  endtask

  task automatic test_host_crc();
    // Bad CRC5 token and bad CRC16 data: no answer, counted, nothing stored
    phy.send_token(PID_OUT, 7'd2, 4'd1, break_test == 0);
    phy.expect_silence("bad token", 150);
    phy.send_token(PID_OUT, 7'd2, 4'd1, 1'b0);
    phy.send_data(PID_DATA0, 30, 9, 1'b1);
    phy.expect_silence("bad data", 150);
    // The token record went in at the data PID, the bad data record did not
    fifos.expect_token_record("bad data", PID_OUT, 7'd2, 4'd1);
    fifos.expect_no_record("bad data");
    wait_cycles(10);
    if (rx_error_count != 2) fail($sformatf("rx_error counted %0d, expected 2", rx_error_count));

    // A good retry goes through
    phy.send_token(PID_OUT, 7'd2, 4'd1, 1'b0);
    phy.send_data(PID_DATA0, 30, 9, 1'b0);
    phy.expect_handshake("retry after bad data", PID_ACK);
    fifos.expect_transfer_records("retry after bad data", PID_OUT, 7'd2, 4'd1, PID_DATA0, 30, 9);
  endtask

  task automatic test_host_reset();
    logic [7:0] bytes [600];
    int length;

    // Reset in the middle of a 512-byte OUT packet
    phy.send_token(PID_OUT, 7'd8, 4'd1, 1'b0);
    make_data(PID_DATA0, 512, 50, bytes, length);
    phy.bus_start(bytes, length);
    wait_cycles(200);
    @(negedge ulpi_clk);
    rst_n = 1'b0;
    wait_cycles(3);
    @(negedge ulpi_clk);
    rst_n = 1'b1;
    while (phy.phy_in_request) @(posedge ulpi_clk);

    // The interrupted packet leaves its token record only, and gets no answer
    phy.expect_silence("OUT cut by reset", 120);
    fifos.expect_token_record("OUT cut by reset", PID_OUT, 7'd8, 4'd1);
    fifos.expect_no_record("OUT cut by reset");

    // Reset again and start a token in the first cycle after its release
    @(negedge ulpi_clk);
    rst_n = 1'b0;
    wait_cycles(3);
    @(negedge ulpi_clk);
    rst_n = 1'b1;
    phy.send_token(PID_OUT, 7'd8, 4'd1, break_test != 0);
    phy.send_data(PID_DATA0, 512, 50, 1'b0);
    phy.expect_handshake("OUT after reset", PID_ACK);
    fifos.expect_transfer_records("OUT after reset", PID_OUT, 7'd8, 4'd1, PID_DATA0, 512, 50);
  endtask

  // DEVICE-FACING TESTS

  task automatic wait_for(input string what, ref int counter, input int target, input int limit);
    int waited;
    waited = 0;
    while (counter < target && waited < limit) begin
      @(posedge ulpi_clk);
      waited++;
    end
    if (counter < target) fail($sformatf("%s: count %0d of %0d", what, counter, target));
  endtask

  task automatic test_device_out();
    // Device NAKs, the OUT is repeated after a SOF from the stored copy
    device_answers[0] = 1;
    device_answers[1] = 0;
    device_answer_count = 2;
    push_out(PID_OUT, 7'd6, 4'd2, PID_DATA0, 300, break_test != 0 ? 12 : 11);
    wait_for("OUT tries", device_out_packets, 2, 20000);
    wait_cycles(100);
    if (device_out_packets != 2) fail($sformatf("OUT sent %0d times, expected 2", device_out_packets));
    if (device_out_length != 303) fail("OUT repeat has the wrong length");
    for (int i = 0; i < device_out_length; i++) begin
      logic [7:0] expected [600];
      int length;
      make_data(PID_DATA0, 300, 11, expected, length);
      if (device_out_copy[i] != expected[i]) begin
        fail($sformatf("OUT repeat byte %0d is %h, expected %h", i, device_out_copy[i], expected[i]));
        break;
      end
    end
    if (device_sof_count == 0) fail("no SOF before the repeat");
    fifos.expect_no_record("device OUT");
  endtask

  task automatic test_device_in();
    // Two NAKs, then data: one token and one data record come back
    device_answers[0] = 1;
    device_answers[1] = 1;
    device_answers[2] = 0;
    device_answer_count = 3;
    device_in_pid = PID_DATA1;
    device_in_size = 200;
    device_in_seed = break_test != 0 ? 22 : 21;
    fifos.push_token(PID_IN, 7'd4, 4'd3);
    wait_for("IN tries", device_in_tokens, 3, 30000);
    wait_cycles(300);
    if (device_in_tokens != 3) fail($sformatf("IN sent %0d times, expected 3", device_in_tokens));
    fifos.expect_transfer_records("device IN", PID_IN, 7'd4, 4'd3, PID_DATA1, 200, 21);
    fifos.expect_no_record("device IN");
    if (rx_packet_count != 1) fail($sformatf("rx_packet counted %0d, expected 1", rx_packet_count));
  endtask

  task automatic test_device_stall();
    // STALL ends the IN and comes back as a handshake record
    device_answers[0] = break_test != 0 ? 1 : 2;
    device_answer_count = 1;
    fifos.push_token(PID_IN, 7'd4, 4'd5);
    wait_for("IN for STALL", device_in_tokens, 1, 20000);
    wait_cycles(200);
    begin
      int kind;
      int length;
      logic [7:0] bytes [600];
      fifos.expect_token_record("device STALL", PID_IN, 7'd4, 4'd5);
      fifos.rx_take_record(kind, length, bytes);
      if (kind != 3 || length != 1 || bytes[0] != {~PID_STALL, PID_STALL}) begin
        fail($sformatf("device STALL: record kind %0d length %0d byte %h", kind, length, bytes[0]));
      end
    end
    if (device_in_tokens != 1) fail("IN repeated after STALL");
  endtask

  task automatic test_device_silent();
    int kind;
    int length;
    logic [7:0] bytes [600];

    // Three IN tokens without an answer give one no-response record
    device_answers[0] = 3;
    device_answers[1] = 3;
    device_answers[2] = break_test != 0 ? 1 : 3;
    device_answers[3] = 3;
    device_answer_count = 4;
    fifos.push_token(PID_IN, 7'd12, 4'd7);
    wait_for("silent IN tries", device_in_tokens, 3, 30000);
    wait_cycles(300);
    fifos.rx_take_record(kind, length, bytes);
    if (kind != 4 || length != 2 || {bytes[1][2:0], bytes[0]} != {4'd7, 7'd12}) begin
      fail($sformatf("no-response record kind %0d length %0d bytes %h %h", kind, length, bytes[0], bytes[1]));
    end
    fifos.expect_no_record("no-response");
    if (device_in_tokens != 3) fail($sformatf("IN sent %0d times, expected 3", device_in_tokens));
  endtask

  task automatic test_device_rate();
    int first;
    int count;

    // Back-to-back 512-byte OUT transactions, all acknowledged, with the
    // FIFO kept as full as its 512 entries allow. The broken run NAKs one
    // OUT inside the measured microframes.
    device_answer_count = 0;
    if (break_test != 0) begin
      for (int i = 0; i < 15; i++) device_answers[i] = 0;
      device_answers[15] = 1;
      device_answer_count = 16;
    end
    first = -1;
    count = 0;
    for (int i = 0; i < 80 && device_sof_count < 3; ) begin
      if (fifos.tx_write - fifos.tx_released <= 512 - 132) begin
        push_out(PID_OUT, 7'd6, 4'd2, i % 2 == 0 ? PID_DATA0 : PID_DATA1, 512, i);
        i++;
      end
      @(posedge ulpi_clk);
      if (first < 0 && device_sof_count == 1) first = device_out_packets;
    end
    count = device_out_packets - first;
    $display("FIGURE device_out_per_microframe %0d.%0d", count / 2, 5 * (count % 2));
    if (count < 26) fail($sformatf("%0d OUT transactions in two microframes, full rate is 26", count));
  endtask

  task automatic test_device_out_silent();
    int kind;
    int length;
    logic [7:0] bytes [600];

    // Three silent tries of a SETUP give one no-response record. The SETUP is
    // set aside after its first try, so the OUT queued behind it goes out
    // and is acknowledged before the SETUP's second try.
    device_answers[0] = 3;
    device_answers[1] = 0;
    device_answers[2] = 3;
    device_answers[3] = break_test != 0 ? 0 : 3;
    device_answer_count = 4;
    push_out(PID_SETUP, 7'd10, 4'd0, PID_DATA0, 8, 31);
    push_out(PID_OUT, 7'd10, 4'd1, PID_DATA1, 64, 32);
    wait_for("silent SETUP tries", device_out_packets, 4, 40000);
    wait_cycles(300);
    if (device_out_packets != 4) fail($sformatf("OUT data sent %0d times, expected 4", device_out_packets));
    fifos.rx_take_record(kind, length, bytes);
    if (kind != 4 || length != 2 || {bytes[1][2:0], bytes[0]} != {4'd0, 7'd10}) begin
      fail($sformatf("no-response record kind %0d length %0d bytes %h %h", kind, length, bytes[0], bytes[1]));
    end
    fifos.expect_no_record("silent SETUP");
    if (expected_out.size() != 0) fail($sformatf("%0d OUT packets never acknowledged", expected_out.size()));
  endtask

  task automatic test_host_flush();
    // A forwarded IN blocks further forwards until a link start clears it
    phy.send_token(PID_IN, 7'd3, 4'd6, 1'b0);
    phy.expect_handshake("IN before link start", PID_NAK);
    fifos.expect_token_record("IN before link start", PID_IN, 7'd3, 4'd6);
    phy.send_token(PID_IN, 7'd3, 4'd6, 1'b0);
    phy.expect_handshake("IN pending", PID_NAK);
    wait_cycles(10);
    fifos.expect_no_record("IN pending");
    if (break_test == 0) pulse_link_flush();
    wait_cycles(10);
    phy.send_token(PID_IN, 7'd3, 4'd6, 1'b0);
    phy.expect_handshake("IN after link start", PID_NAK);
    fifos.expect_token_record("IN after link start", PID_IN, 7'd3, 4'd6);
  endtask

  task automatic test_device_flush();
    int tokens;

    // The device NAKs an IN, which is repeated after each SOF until a link
    // start clears it; the OUT behind it then goes out
    device_answers[0] = 1;
    device_answers[1] = 1;
    device_answers[2] = 0;
    device_answer_count = 3;
    fifos.push_token(PID_IN, 7'd4, 4'd3);
    wait_for("repeated IN", device_in_tokens, 2, 20000);
    wait_cycles(100);
    if (break_test == 0) pulse_link_flush();
    tokens = device_in_tokens;
    push_out(PID_OUT, 7'd4, 4'd1, PID_DATA0, 20, 60);
    wait_cycles(16000);
    if (device_in_tokens != tokens) fail($sformatf("IN sent %0d more times after the link start", device_in_tokens - tokens));
    if (device_out_packets != 1) fail($sformatf("OUT sent %0d times, expected 1", device_out_packets));
    fifos.expect_no_record("device link start");
  endtask

  // MAIN

  initial begin
    int bound;
    // +bound= shortens the answer bound to prove the check
    if ($value$plusargs("bound=%d", bound)) phy.handshake_bound = bound;
    start_bench("host_out");
    if (usb_role && phy.phy_registers[6'h0A] != 8'h06) fail("OTG Control not written with 0x06");
    if (!usb_role && phy.register_writes != 1) fail("OTG Control written while facing a host");
    wait_cycles(10);
    device_active = usb_role;

    case (test_name)
      "host_out": test_host_out();
      "host_full": test_host_full();
      "host_refuse": test_host_refuse();
      "host_in": test_host_in();
      "host_crc": test_host_crc();
      "host_reset": test_host_reset();
      "device_out": test_device_out();
      "device_in": test_device_in();
      "device_stall": test_device_stall();
      "device_silent": test_device_silent();
      "device_rate": test_device_rate();
      "device_out_silent": test_device_out_silent();
      "host_flush": test_host_flush();
      "device_flush": test_device_flush();
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    if (usb_role && device_sof_gap_errors != 0) fail("SOF interval outside 7500 cycles");
    if (test_name != "device_rate" && (fifos.tx_read != fifos.tx_write || fifos.tx_released != fifos.tx_write)) begin
      fail($sformatf("USB TX FIFO: %0d entries written, %0d read, %0d released", fifos.tx_write, fifos.tx_read, fifos.tx_released));
    end
    end_bench($sformatf(", slowest answer %0d cycles", phy.worst_answer));
  end

endmodule
