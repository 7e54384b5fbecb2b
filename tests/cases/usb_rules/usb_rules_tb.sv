`timescale 1ns/1ps

module usb_rules_tb;
  import usb_bench_pkg::*;

  localparam time WATCHDOG_TIME = 10ms;

  `include "ulpi_bench_harness.svh"

  // STANDARD REQUESTS

  typedef logic [7:0] request_t [8];

  localparam request_t CLEAR_HALT_OUT1 = '{8'h02, 8'h01, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
  localparam request_t CLEAR_HALT_OUT2 = '{8'h02, 8'h01, 8'h00, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00};
  localparam request_t CLEAR_HALT_IN2 = '{8'h02, 8'h01, 8'h00, 8'h00, 8'h82, 8'h00, 8'h00, 8'h00};
  localparam request_t CLEAR_REMOTE_WAKEUP = '{8'h00, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
  localparam request_t SET_REMOTE_WAKEUP = '{8'h00, 8'h03, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
  localparam request_t SET_CONFIGURATION = '{8'h00, 8'h09, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
  // Class request with the bRequest of SetConfiguration
  localparam request_t CLASS_REQUEST_9 = '{8'h21, 8'h09, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};

  task automatic make_request(input request_t request, output logic [7:0] bytes [600], output int length);
    logic [15:0] crc;
    crc = 16'hFFFF;
    bytes[0] = {~PID_DATA0, PID_DATA0};
    for (int i = 0; i < 8; i++) begin
      bytes[1 + i] = request[i];
      crc = crc16_update(crc, request[i]);
    end
    crc = ~crc;
    bytes[9] = crc[7:0];
    bytes[10] = crc[15:8];
    length = 11;
  endtask

  task automatic expect_request_record(input string what, input request_t request);
    int kind;
    int length;
    logic [7:0] bytes [600];
    logic [7:0] expected [600];
    int expected_length;
    fifos.rx_take_record(kind, length, bytes);
    make_request(request, expected, expected_length);
    if (kind != 2 || length != expected_length) begin
      fail($sformatf("%s: record kind %0d length %0d, expected the 8-byte request", what, kind, length));
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (bytes[i] != expected[i]) begin
        fail($sformatf("%s: request record byte %0d is %h, expected %h", what, i, bytes[i], expected[i]));
        return;
      end
    end
  endtask

  // Waits up to span cycles for a committed record
  task automatic wait_record(input int span);
    repeat (span) if (fifos.rx_read == fifos.rx_committed) @(posedge ulpi_clk);
  endtask

  // BUS GAPS

  // Every packet TX CMD is timed from the stp of the link's previous packet
  // when nothing was received in between, and otherwise from the end of the
  // received packet: the first RX CMD with RxActive low, or dir falling.
  typedef struct {
    bit         after_receive;
    logic [3:0] previous_pid;
    logic [3:0] pid;
    int         gap;
    int         at;
  } gap_t;

  gap_t gaps [$];

  logic       dir_sampled = 1'b0;
  bit         transmitting = 0;
  logic [3:0] transmit_pid = 4'h0;
  logic [3:0] last_pid = 4'h0;
  int         last_stp = -1;
  bit         received = 0;
  bit         receive_ended = 0;
  int         receive_end = -1;

  always @(posedge ulpi_clk) begin
    if (rst_n && phy_on) begin
      if (ulpi_dir && !dir_sampled) begin
        received = 1;
        receive_ended = 0;
      end
      if (ulpi_dir && dir_sampled && !ulpi_nxt && ulpi_data_i[5:4] == 2'b00 && !receive_ended) begin
        receive_ended = 1;
        receive_end = cycle;
      end
      if (!ulpi_dir && dir_sampled && !receive_ended) begin
        receive_ended = 1;
        receive_end = cycle;
      end

      if (!ulpi_dir && ulpi_data_oe && ulpi_data_o[7:6] == 2'b01 && !transmitting) begin
        gap_t entry;
        transmitting = 1;
        transmit_pid = ulpi_data_o[3:0];
        entry.after_receive = received;
        entry.previous_pid = last_pid;
        entry.pid = transmit_pid;
        entry.gap = received ? cycle - receive_end : cycle - last_stp;
        entry.at = cycle;
        if (last_stp >= 0 || received) gaps.push_back(entry);
        if (verbose != 0) $display("%0d: TX CMD %h, %0d cycles after %s", cycle, transmit_pid, entry.gap,
                                   received ? "the received packet" : "stp");
      end else if (transmitting && ulpi_stp) begin
        transmitting = 0;
        last_stp = cycle;
        last_pid = transmit_pid;
        received = 0;
      end
    end
    dir_sampled = ulpi_dir;
  end

  function automatic string pid_name(input logic [3:0] pid);
    case (pid)
      PID_OUT: return "OUT";
      PID_IN: return "IN";
      PID_SOF: return "SOF";
      PID_SETUP: return "SETUP";
      PID_DATA0: return "DATA0";
      PID_DATA1: return "DATA1";
      PID_ACK: return "ACK";
      PID_NAK: return "NAK";
      PID_STALL: return "STALL";
      default: return $sformatf("PID %h", pid);
    endcase
  endfunction

  function automatic string join_gaps(input int values [$]);
    string text;
    text = values.size() == 0 ? "none" : "";
    foreach (values[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  function automatic bit is_token(input logic [3:0] pid);
    return pid == PID_OUT || pid == PID_IN || pid == PID_SETUP;
  endfunction

  // DEVICE MODEL

  localparam int ANSWER_DATA = 0;
  localparam int ANSWER_NAK = 1;
  localparam int ANSWER_STALL = 2;

  typedef struct {
    int         kind;
    logic [3:0] pid;
    int         size;
    int         seed;
  } answer_t;

  // IN answers by address and endpoint, in order; NAK once a queue is empty
  answer_t in_answers [2048][$];
  int in_tokens [2048];
  int device_setups = 0;
  int device_outs = 0;

  initial begin
    for (int i = 0; i < 2048; i++) in_tokens[i] = 0;
  end

  task automatic answer(input int key, input int kind, input logic [3:0] pid, input int size, input int seed);
    in_answers[key].push_back('{kind: kind, pid: pid, size: size, seed: seed});
  endtask

  initial begin
    int seen_count;
    seen_count = 0;
    forever begin
      @(posedge ulpi_clk);
      if (device_active && phy.link_count != seen_count) begin
        int key;
        logic [3:0] token_pid;
        seen_count = phy.link_count;
        key = int'(phy.link_packet[1][6:0]) * 16 + int'({phy.link_packet[2][2:0], phy.link_packet[1][7]});
        token_pid = phy.link_packet[0][3:0];
        case (token_pid)
          PID_OUT, PID_SETUP: begin
            bit arrived;
            wait_link_packet(800, arrived);
            seen_count = phy.link_count;
            if (!arrived || phy.link_packet[0][1:0] != 2'b11) begin
              fail({pid_name(token_pid), " token not followed by a data packet"});
            end else begin
              if (token_pid == PID_SETUP) device_setups++;
              else device_outs++;
              wait_cycles(8);
              phy.send_handshake(PID_ACK);
            end
          end

          PID_IN: begin
            answer_t next;
            in_tokens[key]++;
            next = '{kind: ANSWER_NAK, pid: PID_NAK, size: 0, seed: 0};
            if (in_answers[key].size() != 0) next = in_answers[key].pop_front();
            wait_cycles(8);
            case (next.kind)
              ANSWER_DATA: begin
                phy.send_data(next.pid, next.size, next.seed, 1'b0);
                phy.expect_handshake("device IN data", PID_ACK);
                seen_count = phy.link_count;
              end
              ANSWER_STALL: phy.send_handshake(PID_STALL);
              default: phy.send_handshake(PID_NAK);
            endcase
          end

          default: begin
          end
        endcase
      end
    end
  end

  task automatic push_request(input logic [6:0] address, input request_t request);
    logic [7:0] bytes [600];
    int length;
    fifos.push_token(PID_SETUP, address, 4'd0);
    make_request(request, bytes, length);
    fifos.tx_push_record(2, length, bytes);
  endtask

  // HOST MODEL

  task automatic host_request(input logic [6:0] address, input request_t request);
    logic [7:0] bytes [600];
    int length;
    phy.send_token(PID_SETUP, address, 4'd0, 1'b0);
    make_request(request, bytes, length);
    phy.bus_send(bytes, length, 1'b0);
  endtask

  // Status stage of a control transfer without data: the IN is forwarded,
  // the far end returns the zero-length DATA1, and the next IN takes it
  task automatic host_status_in(input string what, input logic [6:0] address);
    bit seen;
    phy.send_token(PID_IN, address, 4'd0, 1'b0);
    phy.expect_handshake({what, " status IN"}, PID_NAK);
    wait_record(100);
    fifos.expect_token_record({what, " status IN"}, PID_IN, address, 4'd0);
    fifos.push_token(PID_IN, address, 4'd0);
    fifos.push_data(PID_DATA1, 0, 0);
    wait_cycles(200);
    phy.send_token(PID_IN, address, 4'd0, 1'b0);
    phy.expect_packet({what, " status IN again"}, PID_DATA1, phy.handshake_bound, seen);
    if (seen) phy.check_link_data({what, " status IN again"}, PID_DATA1, 0, 0);
    wait_cycles(8);
    phy.send_handshake(PID_ACK);
    wait_cycles(100);
  endtask

  task automatic host_out(input string what, input logic [6:0] address, input logic [3:0] endpoint,
                          input logic [3:0] pid, input int size, input int seed, input logic [3:0] handshake);
    phy.send_token(PID_OUT, address, endpoint, 1'b0);
    phy.send_data(pid, size, seed, 1'b0);
    phy.expect_handshake(what, handshake);
    wait_cycles(20);
  endtask

  // ITEM 3: TRANSMIT TO TRANSMIT FACING A DEVICE

  task automatic test_device_gaps();
    int gap_min;
    int gap_max;
    int out_data [$];
    int setup_data [$];
    int sof_token [$];
    int ack_token [$];

    if (!$value$plusargs("gap_min=%d", gap_min)) gap_min = 15;
    if (!$value$plusargs("gap_max=%d", gap_max)) gap_max = 24;

    // OUT and SETUP with data, two INs answered with data back to back, and
    // an IN NAKed once and so sent again just after the next SOF
    answer(4 * 16 + 2, ANSWER_DATA, PID_DATA0, 32, 11);
    answer(4 * 16 + 2, ANSWER_DATA, PID_DATA1, 32, 12);
    answer(4 * 16 + 3, ANSWER_NAK, PID_NAK, 0, 0);
    answer(4 * 16 + 3, ANSWER_DATA, PID_DATA0, 16, 13);
    fifos.push_token(PID_OUT, 7'd4, 4'd1);
    fifos.push_data(PID_DATA0, 64, 10);
    push_request(7'd4, SET_REMOTE_WAKEUP);
    fifos.push_token(PID_IN, 7'd4, 4'd2);
    fifos.push_token(PID_IN, 7'd4, 4'd2);
    fifos.push_token(PID_IN, 7'd4, 4'd3);

    repeat (3 * MICROFRAME) if (in_tokens[4 * 16 + 3] < 2) @(posedge ulpi_clk);
    wait_cycles(300);

    // A record that arrives in the last 800 cycles of a microframe waits
    // for the SOF
    while (dut.u_device_side.microframe_timer != 13'd6900) @(posedge ulpi_clk);
    answer(4 * 16 + 5, ANSWER_DATA, PID_DATA0, 8, 14);
    fifos.push_token(PID_IN, 7'd4, 4'd5);
    repeat (MICROFRAME) if (in_tokens[4 * 16 + 5] < 1) @(posedge ulpi_clk);
    wait_cycles(300);

    foreach (gaps[i]) begin
      if (gaps[i].after_receive) continue;
      if (gaps[i].gap < gap_min) begin
        fail($sformatf("%s TX CMD %0d cycles after the stp of %s, at least %0d", pid_name(gaps[i].pid), gaps[i].gap,
                       pid_name(gaps[i].previous_pid), gap_min));
      end
      if ((gaps[i].previous_pid == PID_OUT || gaps[i].previous_pid == PID_SETUP) && gaps[i].pid[1:0] == 2'b11) begin
        if (gaps[i].previous_pid == PID_OUT) out_data.push_back(gaps[i].gap);
        else setup_data.push_back(gaps[i].gap);
        if (gaps[i].gap > gap_max) begin
          fail($sformatf("%s TX CMD %0d cycles after the stp of %s, at most %0d", pid_name(gaps[i].pid), gaps[i].gap,
                         pid_name(gaps[i].previous_pid), gap_max));
        end
      end
      if (gaps[i].previous_pid == PID_SOF && is_token(gaps[i].pid)) sof_token.push_back(gaps[i].gap);
      if (gaps[i].previous_pid == PID_ACK && is_token(gaps[i].pid)) ack_token.push_back(gaps[i].gap);
    end
    $display("device_gaps: OUT to data %s, SETUP to data %s, SOF to token %s, ACK to token %s",
             join_gaps(out_data), join_gaps(setup_data), join_gaps(sof_token), join_gaps(ack_token));
    if (out_data.size() == 0) fail("no OUT token followed by its data");
    if (setup_data.size() == 0) fail("no SETUP token followed by its data");
    if (sof_token.size() == 0) fail("no token right after a SOF");
    if (ack_token.size() == 0) fail("no token right after the chip's ACK");

    if (device_outs != 1 || device_setups != 1) fail($sformatf("device saw %0d OUT and %0d SETUP", device_outs, device_setups));
    fifos.expect_transfer_records("first IN", PID_IN, 7'd4, 4'd2, PID_DATA0, 32, 11);
    fifos.expect_transfer_records("second IN", PID_IN, 7'd4, 4'd2, PID_DATA1, 32, 12);
    fifos.expect_transfer_records("IN sent again", PID_IN, 7'd4, 4'd3, PID_DATA0, 16, 13);
    fifos.expect_transfer_records("IN behind the SOF", PID_IN, 7'd4, 4'd5, PID_DATA0, 8, 14);
    fifos.expect_no_record("device gaps");
  endtask

  // ITEM 4: BULK IN ANSWERS FACING A HOST

  task automatic test_host_in_rate(input bit meet);
    localparam int PACKETS = 30;
    int answer_bound;
    int in_gap;
    int latency;
    int returned;
    int delivered;
    int tokens;
    int naks;
    int late;
    int worst;
    int first_data;
    int last_data;
    int due [$];
    bit done;
    int in_start;

    if (!$value$plusargs("answer_bound=%d", answer_bound)) answer_bound = 14;
    if (!$value$plusargs("in_gap=%d", in_gap)) in_gap = 10;
    if (!$value$plusargs("latency=%d", latency)) latency = 300;
    if (break_test == 2) latency = 900;
    returned = 0;
    delivered = 0;
    tokens = 0;
    naks = 0;
    late = 0;
    worst = 0;
    first_data = -1;
    last_data = -1;
    done = 0;
    in_start = -1;

    // Far end: every forwarded IN is answered with the next 512-byte record
    // after a round trip. With meet set every fourth record comes late, once
    // the others are taken, 0 to 7 cycles after the host starts an IN, so
    // that the IN ends while the adapter reads it. A broken run loses the
    // sixth record.
    fork
      begin
        while (!done) begin
          int kind;
          int length;
          logic [7:0] bytes [600];
          fifos.rx_take_record(kind, length, bytes);
          if (kind == 1 && bytes[0][3:0] == PID_IN) due.push_back(cycle + latency);
          else if (kind != 0) fail($sformatf("far end: record kind %0d length %0d", kind, length));
          if (due.size() != 0 && cycle >= due[0]
              && (!meet || returned % 4 != 3 || (fifos.tx_write == fifos.tx_released && in_start >= due[0] && cycle == in_start + returned / 4 % 8))) begin
            void'(due.pop_front());
            if (break_test == 1 && returned == 5) returned++;
            fifos.push_token(PID_IN, 7'd5, 4'd1);
            fifos.push_data(returned % 2 == 0 ? PID_DATA0 : PID_DATA1, 512, 3 * returned + 1);
            returned++;
          end
          @(posedge ulpi_clk);
        end
      end
    join_none

    // Host: the next IN about ten cycles after each ACK or NAK
    while (delivered < PACKETS && tokens < 4 * PACKETS + 20) begin
      bit arrived;
      int gap;
      in_start = cycle;
      phy.send_token(PID_IN, 7'd5, 4'd1, 1'b0);
      tokens++;
      wait_link_packet(1000, arrived);
      if (!arrived || gaps.size() == 0) begin
        fail($sformatf("IN %0d not answered", tokens));
        break;
      end
      gap = gaps[$].gap;
      if (gap > worst) worst = gap;
      if (verbose != 0) $display("%0d: IN %0d answered %s after %0d cycles, %0d entries waiting", cycle, tokens,
                                 pid_name(gaps[$].pid), gap, fifos.tx_write - fifos.tx_released);
      if (!gaps[$].after_receive || gap > answer_bound) begin
        late++;
        if (late <= 5) begin
          fail($sformatf("IN %0d: %s TX CMD %0d cycles after the end of the IN, at most %0d", tokens,
                         pid_name(gaps[$].pid), gap, answer_bound));
        end
      end
      if (phy.link_packet[0][3:0] == PID_NAK) begin
        naks++;
      end else if (phy.link_packet[0][1:0] == 2'b11) begin
        logic [3:0] pid;
        pid = delivered % 2 == 0 ? PID_DATA0 : PID_DATA1;
        phy.check_link_data($sformatf("IN %0d, record %0d", tokens, delivered), pid, 512, 3 * delivered + 1);
        if (first_data < 0) first_data = phy.link_start_cycle;
        last_data = phy.link_start_cycle;
        delivered++;
        wait_cycles(8);
        phy.send_handshake(PID_ACK);
      end else begin
        fail($sformatf("IN %0d answered with %s", tokens, pid_name(phy.link_packet[0][3:0])));
      end
      wait_cycles(in_gap);
    end
    done = 1;
    wait_cycles(5);

    $display("%s: %0d INs, %0d NAKs, %0d of %0d records delivered, %0d answers late, worst %0d cycles", test_name,
             tokens, naks, delivered, PACKETS, late, worst);
    if (late > 5) fail($sformatf("%0d more answers late", late - 5));
    if (delivered != PACKETS) fail($sformatf("%0d of %0d returned records delivered after %0d INs", delivered, PACKETS, tokens));
    if (delivered > 10) begin
      int per_microframe_10;
      per_microframe_10 = (delivered - 1) * MICROFRAME * 10 / (last_data - first_data);
      $display("FIGURE host_in_per_microframe %0d.%0d", per_microframe_10 / 10, per_microframe_10 % 10);
      if (!meet && per_microframe_10 < 130) fail("bulk IN below 13 packets per microframe");
    end
  endtask

  // ITEM 5: REPEATED IN DATA FACING A DEVICE

  task automatic test_device_in_repeat();
    int key;

    // The device misses the chip's ACK of its DATA0 and sends it again. A
    // broken run never sends DATA1.
    key = 14 * 16 + 1;
    answer(key, ANSWER_DATA, PID_DATA0, 40, 30);
    answer(key, ANSWER_DATA, PID_DATA0, 40, 30);
    if (break_test != 0) begin
      for (int i = 0; i < 20; i++) answer(key, ANSWER_DATA, PID_DATA0, 40, 30);
    end
    answer(key, ANSWER_DATA, PID_DATA1, 40, 31);
    fifos.push_token(PID_IN, 7'd14, 4'd1);
    fifos.push_token(PID_IN, 7'd14, 4'd1);

    repeat (4 * MICROFRAME) if (fifos.rx_committed - fifos.rx_read < 2 * (2 + 12)) @(posedge ulpi_clk);
    wait_cycles(300);
    $display("device_in_repeat: %0d INs sent to the device", in_tokens[key]);
    if (in_tokens[key] != 3) fail($sformatf("%0d INs sent to the device, expected 3", in_tokens[key]));
    fifos.expect_transfer_records("first IN", PID_IN, 7'd14, 4'd1, PID_DATA0, 40, 30);
    fifos.expect_transfer_records("second IN", PID_IN, 7'd14, 4'd1, PID_DATA1, 40, 31);
    fifos.expect_no_record("repeated IN data");
  endtask

  // ITEM 6: TOGGLE RESETS

  task automatic host_toggle_reset(input request_t request, input request_t broken);
    // OUT DATA0, a request that resets the endpoint's toggle, and OUT DATA0
    // again, which is new data
    host_out("OUT before the request", 7'd6, 4'd1, PID_DATA0, 31, 40, PID_ACK);
    wait_record(100);
    fifos.expect_transfer_records("OUT before the request", PID_OUT, 7'd6, 4'd1, PID_DATA0, 31, 40);

    host_request(7'd6, break_test != 0 ? broken : request);
    phy.expect_handshake("SETUP", PID_ACK);
    wait_record(100);
    fifos.expect_token_record("SETUP", PID_SETUP, 7'd6, 4'd0);
    expect_request_record("SETUP", break_test != 0 ? broken : request);
    host_status_in("request", 7'd6);
    fifos.expect_no_record("status IN");

    host_out("OUT DATA0 after the request", 7'd6, 4'd1, PID_DATA0, 47, 41, PID_ACK);
    host_out("OUT DATA1 after the request", 7'd6, 4'd1, PID_DATA1, 20, 42, PID_ACK);
    wait_record(100);
    fifos.expect_transfer_records("OUT DATA0 after the request", PID_OUT, 7'd6, 4'd1, PID_DATA0, 47, 41);
    fifos.expect_transfer_records("OUT DATA1 after the request", PID_OUT, 7'd6, 4'd1, PID_DATA1, 20, 42);
    fifos.expect_no_record("OUTs after the request");
  endtask

  task automatic device_toggle_reset(input request_t request, input request_t broken);
    int key;

    // IN DATA0, a request that resets the endpoint's toggle, and IN DATA0
    // again, which is new data
    key = 15 * 16 + 2;
    answer(key, ANSWER_DATA, PID_DATA0, 20, 50);
    answer(key, ANSWER_DATA, PID_DATA0, 30, 51);
    answer(15 * 16, ANSWER_DATA, PID_DATA1, 0, 0);
    fifos.push_token(PID_IN, 7'd15, 4'd2);
    push_request(7'd15, break_test != 0 ? broken : request);
    fifos.push_token(PID_IN, 7'd15, 4'd0);
    fifos.push_token(PID_IN, 7'd15, 4'd2);

    repeat (3 * MICROFRAME) if (fifos.rx_committed - fifos.rx_read < 3 * 2 + 7 + 2 + 10) @(posedge ulpi_clk);
    wait_cycles(300);
    $display("device toggle reset: %0d INs to endpoint 2, %0d to endpoint 0, %0d SETUP", in_tokens[key],
             in_tokens[15 * 16], device_setups);
    if (device_setups != 1) fail($sformatf("device saw %0d SETUP", device_setups));
    fifos.expect_transfer_records("IN before the request", PID_IN, 7'd15, 4'd2, PID_DATA0, 20, 50);
    fifos.expect_transfer_records("status IN", PID_IN, 7'd15, 4'd0, PID_DATA1, 0, 0);
    fifos.expect_transfer_records("IN after the request", PID_IN, 7'd15, 4'd2, PID_DATA0, 30, 51);
    fifos.expect_no_record("IN after the request");
  endtask

  // ITEM 7: A STALL RETURNED FOR AN OUT

  task automatic test_host_out_stall();
    bit seen;

    host_out("first OUT", 7'd9, 4'd2, PID_DATA0, 24, 60, PID_ACK);
    wait_record(100);
    fifos.expect_transfer_records("first OUT", PID_OUT, 7'd9, 4'd2, PID_DATA0, 24, 60);

    // The device stalled the OUT. A broken run returns NAK.
    fifos.push_token(PID_OUT, 7'd9, 4'd2);
    fifos.push_handshake(break_test == 2 ? PID_NAK : PID_STALL);
    wait_cycles(2400);

    host_out("OUT after the STALL", 7'd9, 4'd2, PID_DATA1, 24, 61, PID_STALL);
    phy.send_token(PID_IN, 7'd9, 4'd2, 1'b0);
    phy.expect_handshake("IN on the same endpoint number", PID_NAK);
    wait_cycles(20);
    host_out("second OUT after the STALL", 7'd9, 4'd2, PID_DATA1, 24, 61, PID_STALL);

    // Clear the halt. A broken run clears IN endpoint 2 instead.
    wait_cycles(100);
    while (fifos.rx_read != fifos.rx_committed) begin
      int kind;
      int length;
      logic [7:0] bytes [600];
      fifos.rx_take_record(kind, length, bytes);
    end
    host_request(7'd9, break_test == 1 ? CLEAR_HALT_IN2 : CLEAR_HALT_OUT2);
    phy.expect_handshake("ClearFeature SETUP", PID_ACK);
    wait_record(100);
    fifos.expect_token_record("ClearFeature SETUP", PID_SETUP, 7'd9, 4'd0);
    expect_request_record("ClearFeature SETUP", break_test == 1 ? CLEAR_HALT_IN2 : CLEAR_HALT_OUT2);
    host_status_in("ClearFeature", 7'd9);

    host_out("OUT after the halt cleared", 7'd9, 4'd2, PID_DATA0, 24, 62, PID_ACK);
    wait_record(100);
    fifos.expect_transfer_records("OUT after the halt cleared", PID_OUT, 7'd9, 4'd2, PID_DATA0, 24, 62);
    fifos.expect_no_record("OUT after the halt cleared");
  endtask

  // MAIN

  initial begin
    start_bench("device_gaps");
    wait_cycles(10);
    device_active = usb_role;

    case (test_name)
      "device_gaps": test_device_gaps();
      "host_in_rate": test_host_in_rate(1'b0);
      "host_in_meet": test_host_in_rate(1'b1);
      "device_in_repeat": test_device_in_repeat();
      "host_clear_halt": host_toggle_reset(CLEAR_HALT_OUT1, CLEAR_REMOTE_WAKEUP);
      "host_set_configuration": host_toggle_reset(SET_CONFIGURATION, CLASS_REQUEST_9);
      "device_clear_halt": device_toggle_reset(CLEAR_HALT_IN2, CLEAR_REMOTE_WAKEUP);
      "device_set_configuration": device_toggle_reset(SET_CONFIGURATION, CLASS_REQUEST_9);
      "host_out_stall": test_host_out_stall();
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    end_bench("");
  end

endmodule
