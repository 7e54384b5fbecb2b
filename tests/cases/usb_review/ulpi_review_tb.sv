`timescale 1ns/1ps

module ulpi_review_tb;
  import usb_bench_pkg::*;

  localparam time WATCHDOG_TIME = 10ms;

  `include "ulpi_bench_harness.svh"

  // OUT or SETUP toward the device, whose data the device model checks
  task automatic push_out(input logic [3:0] token_pid, input logic [6:0] address, input logic [3:0] endpoint,
                          input logic [3:0] pid, input int size, input int seed);
    fifos.push_token(token_pid, address, endpoint);
    fifos.push_data(pid, size, seed);
    expected_out.push_back('{pid: pid, size: size, seed: seed});
    expected_endpoint.push_back(int'(address) * 16 + int'(endpoint));
  endtask

  task automatic push_no_response(input logic [6:0] address, input logic [3:0] endpoint);
    logic [7:0] bytes [600];
    bytes[0] = {endpoint[0], address};
    bytes[1] = {5'd0, endpoint[3:1]};
    fifos.tx_push_record(4, 2, bytes);
  endtask

  task automatic expect_handshake_record(input string what, input logic [3:0] pid);
    int kind;
    int length;
    logic [7:0] bytes [600];
    fifos.rx_take_record(kind, length, bytes);
    if (kind != 3 || length != 1 || bytes[0] != {~pid, pid}) begin
      fail($sformatf("%s: record kind %0d length %0d byte %h, expected handshake %h", what, kind, length, bytes[0], pid));
    end
  endtask

  // DEVICE MODEL

  localparam int NEVER = 32'h7FFF_FFFF;

  localparam int ANSWER_DATA = 0;
  localparam int ANSWER_NAK = 1;
  localparam int ANSWER_STALL = 2;
  localparam int ANSWER_SILENT = 3;

  // OUT payloads in the order each endpoint must send them, by address and
  // endpoint
  out_data_t expected_out [$];
  int expected_endpoint [$];

  function automatic int expected_index(input int key);
    foreach (expected_endpoint[i]) begin
      if (expected_endpoint[i] == key) return i;
    end
    return -1;
  endfunction

  // Behaviour per endpoint
  int in_answer [16];
  int in_ready_cycle [16];              // ANSWER_DATA endpoints NAK until this cycle
  logic [3:0] in_pid [16];
  int in_size [16];
  int in_seed [16];
  int out_gate [16];                    // OUT NAKed until an IN on this endpoint was seen, -1 for none
  int out_ready_cycle [16];             // OUT NAKed until this cycle
  int out_address_ready [128];          // OUT to this address NAKed until this cycle

  // What the device saw
  int in_tokens [16];
  int in_naks [16];
  int in_first_cycle [16];
  int in_data_cycle [16];
  int in_sof_mark [16];
  int out_tries [16];
  int out_naks [16];
  int out_first_cycle [16];
  int out_ack_cycle [16];
  int in_repeat_errors = 0;
  int out_sof_mark [2048];              // by address and endpoint
  int out_repeat_errors = 0;
  int out_try_key [$];                  // every OUT try in order, by address and endpoint
  int out_try_cycle [$];
  bit out_try_acked [$];

  initial begin
    for (int i = 0; i < 16; i++) begin
      in_answer[i] = ANSWER_NAK;
      in_ready_cycle[i] = 0;
      in_pid[i] = PID_DATA0;
      in_size[i] = 0;
      in_seed[i] = 0;
      out_gate[i] = -1;
      out_ready_cycle[i] = 0;
      in_tokens[i] = 0;
      in_naks[i] = 0;
      in_first_cycle[i] = -1;
      in_data_cycle[i] = -1;
      in_sof_mark[i] = -1;
      out_tries[i] = 0;
      out_naks[i] = 0;
      out_first_cycle[i] = -1;
      out_ack_cycle[i] = -1;
    end
  end

  initial begin
    for (int i = 0; i < 128; i++) out_address_ready[i] = 0;
    for (int i = 0; i < 2048; i++) out_sof_mark[i] = -1;
  end

  initial begin
    int seen_count;
    seen_count = 0;
    forever begin
      @(posedge ulpi_clk);
      if (device_active && phy.link_count != seen_count) begin
        int endpoint;
        int address;
        seen_count = phy.link_count;
        endpoint = int'({phy.link_packet[2][2:0], phy.link_packet[1][7]});
        address = int'(phy.link_packet[1][6:0]);
        case (phy.link_packet[0][3:0])
          PID_SOF: check_sof();

          PID_OUT, PID_SETUP: begin
            bit arrived;
            int index;
            // A refused OUT may come again only after the next SOF
            if (out_sof_mark[address * 16 + endpoint] == device_sof_count) out_repeat_errors++;
            out_sof_mark[address * 16 + endpoint] = -1;
            wait_link_packet(800, arrived);
            seen_count = phy.link_count;
            if (!arrived || phy.link_packet[0][1:0] != 2'b11) begin
              fail("OUT token not followed by a data packet");
            end else begin
              if (out_first_cycle[endpoint] < 0) out_first_cycle[endpoint] = cycle;
              out_tries[endpoint]++;
              index = expected_index(address * 16 + endpoint);
              if (index >= 0) begin
                phy.check_link_data("OUT data", expected_out[index].pid, expected_out[index].size, expected_out[index].seed);
              end
              wait_cycles(8);
              out_try_key.push_back(address * 16 + endpoint);
              out_try_cycle.push_back(cycle);
              if ((out_gate[endpoint] >= 0 && in_tokens[out_gate[endpoint]] == 0) || cycle < out_ready_cycle[endpoint]
                  || cycle < out_address_ready[address]) begin
                out_naks[endpoint]++;
                out_sof_mark[address * 16 + endpoint] = device_sof_count;
                out_try_acked.push_back(1'b0);
                phy.send_handshake(PID_NAK);
              end else begin
                out_ack_cycle[endpoint] = cycle;
                out_try_acked.push_back(1'b1);
                phy.send_handshake(PID_ACK);
                if (index >= 0) begin
                  expected_out.delete(index);
                  expected_endpoint.delete(index);
                end
              end
            end
          end

          PID_IN: begin
            int answer;
            // A NAKed IN may come again only after the next SOF
            if (in_sof_mark[endpoint] >= 0 && in_sof_mark[endpoint] == device_sof_count) in_repeat_errors++;
            if (in_first_cycle[endpoint] < 0) in_first_cycle[endpoint] = cycle;
            in_tokens[endpoint]++;
            answer = in_answer[endpoint];
            if (answer == ANSWER_DATA && cycle < in_ready_cycle[endpoint]) answer = ANSWER_NAK;
            in_sof_mark[endpoint] = (answer == ANSWER_NAK) ? device_sof_count : -1;
            wait_cycles(8);
            case (answer)
              ANSWER_DATA: begin
                phy.send_data(in_pid[endpoint], in_size[endpoint], in_seed[endpoint], 1'b0);
                phy.expect_handshake("device IN data", PID_ACK);
                seen_count = phy.link_count;
                in_data_cycle[endpoint] = cycle;
              end
              ANSWER_NAK: begin
                in_naks[endpoint]++;
                phy.send_handshake(PID_NAK);
              end
              ANSWER_STALL: phy.send_handshake(PID_STALL);
              default: begin
              end
            endcase
          end

          default: begin
          end
        endcase
      end
    end
  end

  // HOST-FACING TESTS

  task automatic test_host_stall();
    // STALL returned for a forwarded IN answers one IN, then the endpoint
    // forwards again
    phy.send_token(PID_IN, 7'd3, 4'd4, 1'b0);
    phy.expect_handshake("first IN", PID_NAK);
    fifos.expect_token_record("first IN", PID_IN, 7'd3, 4'd4);

    fifos.push_token(PID_IN, 7'd3, 4'd4);
    fifos.push_handshake(break_test != 0 ? PID_NAK : PID_STALL);
    wait_cycles(100);
    phy.send_token(PID_IN, 7'd3, 4'd4, 1'b0);
    phy.expect_handshake("IN after STALL returned", PID_STALL);
    wait_cycles(10);
    fifos.expect_no_record("IN after STALL returned");

    phy.send_token(PID_IN, 7'd3, 4'd4, 1'b0);
    phy.expect_handshake("IN after STALL sent", PID_NAK);
    fifos.expect_token_record("IN after STALL sent", PID_IN, 7'd3, 4'd4);
  endtask

  task automatic test_host_nak_record();
    // A NAK record from the far end frees the endpoint for a new forward
    phy.send_token(PID_IN, 7'd3, 4'd5, 1'b0);
    phy.expect_handshake("first IN", PID_NAK);
    fifos.expect_token_record("first IN", PID_IN, 7'd3, 4'd5);

    if (break_test == 0) begin
      fifos.push_token(PID_IN, 7'd3, 4'd5);
      fifos.push_handshake(PID_NAK);
    end
    wait_cycles(100);
    phy.send_token(PID_IN, 7'd3, 4'd5, 1'b0);
    phy.expect_handshake("IN after NAK record", PID_NAK);
    fifos.expect_token_record("IN after NAK record", PID_IN, 7'd3, 4'd5);
  endtask

  task automatic test_host_no_response();
    // A no-response record leaves one IN unanswered, then the endpoint
    // forwards again
    phy.send_token(PID_IN, 7'd3, 4'd6, 1'b0);
    phy.expect_handshake("first IN", PID_NAK);
    fifos.expect_token_record("first IN", PID_IN, 7'd3, 4'd6);

    if (break_test == 0) push_no_response(7'd3, 4'd6);
    wait_cycles(100);
    phy.send_token(PID_IN, 7'd3, 4'd6, 1'b0);
    phy.expect_silence("IN after no-response", 150);
    fifos.expect_no_record("IN after no-response");

    phy.send_token(PID_IN, 7'd3, 4'd6, 1'b0);
    phy.expect_handshake("IN after the silent one", PID_NAK);
    fifos.expect_token_record("IN after the silent one", PID_IN, 7'd3, 4'd6);
  endtask

  task automatic test_host_flush();
    // A forwarded IN with no answer yet is cleared by a link start
    phy.send_token(PID_IN, 7'd3, 4'd7, 1'b0);
    phy.expect_handshake("IN before link start", PID_NAK);
    fifos.expect_token_record("IN before link start", PID_IN, 7'd3, 4'd7);
    phy.send_token(PID_IN, 7'd3, 4'd7, 1'b0);
    phy.expect_handshake("IN pending", PID_NAK);
    wait_cycles(10);
    fifos.expect_no_record("IN pending");

    if (break_test == 0) pulse_link_flush();
    wait_cycles(10);
    phy.send_token(PID_IN, 7'd3, 4'd7, 1'b0);
    phy.expect_handshake("IN after link start", PID_NAK);
    fifos.expect_token_record("IN after link start", PID_IN, 7'd3, 4'd7);
  endtask

  task automatic test_host_in_flight();
    bit seen;

    // One IN is forwarded until the host has taken data from the endpoint,
    // then up to three. A NAK record stops the streaming, a STALL clears the
    // count, and a STALL for an IN that it already ended is dropped. A broken
    // run never ACKs the data, so the endpoint never streams.
    phy.send_token(PID_IN, 7'd3, 4'd2, 1'b0);
    phy.expect_handshake("first IN", PID_NAK);
    fifos.expect_token_record("first IN", PID_IN, 7'd3, 4'd2);
    fifos.push_token(PID_IN, 7'd3, 4'd2);
    fifos.push_data(PID_DATA0, 64, 90);
    wait_cycles(200);
    phy.send_token(PID_IN, 7'd3, 4'd2, 1'b0);
    phy.expect_packet("IN with data", PID_DATA0, phy.handshake_bound, seen);
    if (seen) phy.check_link_data("IN with data", PID_DATA0, 64, 90);
    wait_cycles(10);
    if (break_test == 0) phy.send_handshake(PID_ACK);
    wait_cycles(250);
    fifos.expect_no_record("IN with data");

    for (int i = 0; i < 4; i++) begin
      phy.send_token(PID_IN, 7'd3, 4'd2, 1'b0);
      phy.expect_handshake("IN while streaming", PID_NAK);
      wait_cycles(10);
      if (i < 3) fifos.expect_token_record("IN while streaming", PID_IN, 7'd3, 4'd2);
      else fifos.expect_no_record("IN with three in flight");
    end

    fifos.push_token(PID_IN, 7'd3, 4'd2);
    fifos.push_handshake(PID_NAK);
    wait_cycles(100);
    phy.send_token(PID_IN, 7'd3, 4'd2, 1'b0);
    phy.expect_handshake("IN after a NAK record", PID_NAK);
    wait_cycles(10);
    fifos.expect_no_record("IN after a NAK record");

    fifos.push_token(PID_IN, 7'd3, 4'd2);
    fifos.push_handshake(PID_STALL);
    wait_cycles(100);
    phy.send_token(PID_IN, 7'd3, 4'd2, 1'b0);
    phy.expect_handshake("IN after STALL", PID_STALL);
    wait_cycles(10);
    fifos.expect_no_record("IN after STALL");
    fifos.push_token(PID_IN, 7'd3, 4'd2);
    fifos.push_handshake(PID_STALL);
    wait_cycles(100);
    phy.send_token(PID_IN, 7'd3, 4'd2, 1'b0);
    phy.expect_handshake("IN after a late STALL", PID_NAK);
    wait_cycles(10);
    fifos.expect_token_record("IN after a late STALL", PID_IN, 7'd3, 4'd2);
  endtask

  // DEVICE-FACING TESTS

  task automatic test_device_in_late();
    int ready;

    // Endpoint 3 NAKs for 1 ms (eight microframes), then has 200 bytes
    ready = cycle + 8 * MICROFRAME;
    in_answer[3] = ANSWER_DATA;
    in_ready_cycle[3] = break_test != 0 ? NEVER : ready;
    in_pid[3] = PID_DATA1;
    in_size[3] = 200;
    in_seed[3] = 21;
    fifos.push_token(PID_IN, 7'd4, 4'd3);

    while (cycle < ready - 50) @(posedge ulpi_clk);
    fifos.expect_no_record("while the device NAKs");

    repeat (3 * MICROFRAME) if (in_data_cycle[3] < 0) @(posedge ulpi_clk);
    wait_cycles(300);
    $display("device_in_late: %0d NAKs, data taken %0d cycles after the device had it", in_naks[3],
             in_data_cycle[3] < 0 ? -1 : in_data_cycle[3] - ready);
    if (in_naks[3] < 5) fail($sformatf("IN NAKed %0d times, expected at least 5", in_naks[3]));
    if (in_data_cycle[3] < 0) fail("IN data never taken from the device");
    else if (in_data_cycle[3] - ready > 2 * MICROFRAME) fail("IN data taken more than two microframes late");
    if (in_repeat_errors != 0) fail($sformatf("%0d IN repeats without a SOF in between", in_repeat_errors));
    fifos.expect_transfer_records("device IN", PID_IN, 7'd4, 4'd3, PID_DATA1, 200, 21);
    fifos.expect_no_record("device IN");
  endtask

  task automatic test_device_stall();
    // STALL ends the IN and returns as the token and a handshake record
    in_answer[5] = break_test != 0 ? ANSWER_NAK : ANSWER_STALL;
    fifos.push_token(PID_IN, 7'd4, 4'd5);
    wait_cycles(3 * MICROFRAME);
    if (in_tokens[5] != 1) fail($sformatf("IN sent %0d times, expected once", in_tokens[5]));
    fifos.expect_token_record("device STALL", PID_IN, 7'd4, 4'd5);
    expect_handshake_record("device STALL", PID_STALL);
    fifos.expect_no_record("device STALL");
  endtask

  task automatic test_device_nak_behind();
    // A NAKed IN with an OUT queued behind it ends with a NAK record, and
    // the OUT goes out next
    in_answer[3] = ANSWER_NAK;
    fifos.push_token(PID_IN, 7'd4, 4'd3);
    if (break_test == 0) push_out(PID_OUT, 7'd4, 4'd1, PID_DATA0, 64, 40);
    wait_cycles(3 * MICROFRAME);
    if (in_tokens[3] != 1) fail($sformatf("IN sent %0d times, expected once", in_tokens[3]));
    if (out_ack_cycle[1] < 0) fail("OUT behind the NAKed IN never acknowledged");
    fifos.expect_token_record("IN ended by NAK", PID_IN, 7'd4, 4'd3);
    expect_handshake_record("IN ended by NAK", PID_NAK);
    fifos.expect_no_record("IN ended by NAK");
  endtask

  task automatic test_device_flush();
    int tokens;

    // An IN repeated after NAKs stops at a link start, and a later IN on
    // another endpoint goes through
    in_answer[3] = ANSWER_NAK;
    fifos.push_token(PID_IN, 7'd4, 4'd3);
    while (in_tokens[3] < 2 && cycle < 4 * MICROFRAME) @(posedge ulpi_clk);
    wait_cycles(100);
    if (break_test == 0) pulse_link_flush();
    tokens = in_tokens[3];
    wait_cycles(3 * MICROFRAME);
    if (in_tokens[3] != tokens) fail($sformatf("IN sent %0d more times after the link start", in_tokens[3] - tokens));
    fifos.expect_no_record("IN cleared by link start");

    in_answer[6] = ANSWER_DATA;
    in_size[6] = 30;
    in_seed[6] = 8;
    fifos.push_token(PID_IN, 7'd4, 4'd6);
    repeat (2 * MICROFRAME) if (in_data_cycle[6] < 0) @(posedge ulpi_clk);
    wait_cycles(300);
    fifos.expect_transfer_records("IN after link start", PID_IN, 7'd4, 4'd6, PID_DATA0, 30, 8);
    fifos.expect_no_record("IN after link start");
  endtask

  task automatic test_device_blocked_out();
    int relax;
    int first;

    // The device NAKs OUT on endpoint 1 until it has seen an IN on endpoint
    // 2. +relax=1 takes the condition away.
    if (!$value$plusargs("relax=%d", relax)) relax = 0;
    out_gate[1] = relax != 0 ? -1 : 2;
    in_answer[2] = ANSWER_DATA;
    in_size[2] = 64;
    in_seed[2] = 50;
    push_out(PID_OUT, 7'd4, 4'd1, PID_DATA0, 64, 70);
    fifos.push_token(PID_IN, 7'd4, 4'd2);

    repeat (2 * MICROFRAME) if (out_first_cycle[1] < 0) @(posedge ulpi_clk);
    first = out_first_cycle[1];
    repeat (3 * MICROFRAME) if (in_first_cycle[2] < 0) @(posedge ulpi_clk);
    repeat (3 * MICROFRAME) if (out_ack_cycle[1] < 0) @(posedge ulpi_clk);
    wait_cycles(300);
    $display("device_blocked_out: OUT ep1 tried %0d times (%0d NAKed), IN ep2 seen %0d times, first at %0d cycles after the first OUT",
             out_tries[1], out_naks[1], in_tokens[2], in_first_cycle[2] < 0 ? -1 : in_first_cycle[2] - first);
    if (first < 0) begin
      fail("OUT on endpoint 1 never sent");
    end else if (in_first_cycle[2] < 0 || in_first_cycle[2] - first > 3 * MICROFRAME) begin
      fail("IN on endpoint 2 did not reach the device within three microframes of the OUT");
    end
    if (out_ack_cycle[1] < 0) fail("OUT on endpoint 1 never acknowledged");
    fifos.expect_transfer_records("IN on endpoint 2", PID_IN, 7'd4, 4'd2, PID_DATA0, 64, break_test != 0 ? 51 : 50);
    fifos.expect_no_record("IN on endpoint 2");
  endtask

  task automatic test_device_blocked_stream();
    int first;

    // Two OUTs on endpoint 1 wait behind the first, which the device NAKs
    // until it has seen an IN on endpoint 2. The second OUT must be passed
    // over with the first, and both must follow the IN in their own order. A
    // broken run expects them the other way round.
    out_gate[1] = 2;
    in_answer[2] = ANSWER_DATA;
    in_size[2] = 40;
    in_seed[2] = 60;
    if (break_test != 0) begin
      fifos.push_token(PID_OUT, 7'd4, 4'd1);
      fifos.push_data(PID_DATA0, 96, 80);
      push_out(PID_OUT, 7'd4, 4'd1, PID_DATA1, 200, 81);
      expected_out.push_back('{pid: PID_DATA0, size: 96, seed: 80});
      expected_endpoint.push_back(4 * 16 + 1);
    end else begin
      push_out(PID_OUT, 7'd4, 4'd1, PID_DATA0, 96, 80);
      push_out(PID_OUT, 7'd4, 4'd1, PID_DATA1, 200, 81);
    end
    fifos.push_token(PID_IN, 7'd4, 4'd2);

    repeat (2 * MICROFRAME) if (out_first_cycle[1] < 0) @(posedge ulpi_clk);
    first = out_first_cycle[1];
    repeat (3 * MICROFRAME) if (in_first_cycle[2] < 0) @(posedge ulpi_clk);
    repeat (3 * MICROFRAME) if (expected_out.size() != 0) @(posedge ulpi_clk);
    wait_cycles(300);
    $display("device_blocked_stream: OUT ep1 tried %0d times (%0d NAKed), IN ep2 first at %0d cycles after the first OUT",
             out_tries[1], out_naks[1], in_first_cycle[2] < 0 ? -1 : in_first_cycle[2] - first);
    if (in_first_cycle[2] < 0 || in_first_cycle[2] - first > 3 * MICROFRAME) begin
      fail("IN on endpoint 2 did not reach the device within three microframes of the first OUT");
    end
    if (out_tries[1] != 3 || out_naks[1] != 1) fail($sformatf("OUT ep1 tried %0d times, NAKed %0d, expected 3 and 1", out_tries[1], out_naks[1]));
    fifos.expect_transfer_records("IN on endpoint 2", PID_IN, 7'd4, 4'd2, PID_DATA0, 40, 60);
    fifos.expect_no_record("IN on endpoint 2");
  endtask

  task automatic test_device_slots_full();
    int ready;

    // Five endpoints NAK their OUTs for two microframes. Four OUTs are set
    // aside, the fifth waits at the frontier and holds up the IN behind it
    // until the device takes it. A broken run never takes the fifth.
    ready = cycle + 2 * MICROFRAME;
    for (int endpoint = 1; endpoint <= 5; endpoint++) begin
      out_ready_cycle[endpoint] = (endpoint == 5 && break_test != 0) ? NEVER : ready;
      push_out(PID_OUT, 7'd4, 4'(endpoint), PID_DATA0, 16 * endpoint, 100 + endpoint);
    end
    in_answer[6] = ANSWER_DATA;
    in_size[6] = 24;
    in_seed[6] = 110;
    fifos.push_token(PID_IN, 7'd4, 4'd6);

    repeat (6 * MICROFRAME) if (expected_out.size() != 0 || in_data_cycle[6] < 0) @(posedge ulpi_clk);
    wait_cycles(300);
    $display("device_slots_full: OUT tries %0d %0d %0d %0d %0d, IN ep6 first at %0d cycles after the OUTs were ready",
             out_tries[1], out_tries[2], out_tries[3], out_tries[4], out_tries[5],
             in_first_cycle[6] < 0 ? -1 : in_first_cycle[6] - ready);
    if (in_first_cycle[6] < 0) fail("IN on endpoint 6 never reached the device");
    else if (in_first_cycle[6] < out_ack_cycle[5]) fail("IN on endpoint 6 went ahead of the OUT waiting at the frontier");
    for (int endpoint = 1; endpoint <= 5; endpoint++) begin
      if (out_tries[endpoint] < 2) fail($sformatf("OUT on endpoint %0d tried %0d times", endpoint, out_tries[endpoint]));
    end
    fifos.expect_transfer_records("IN on endpoint 6", PID_IN, 7'd4, 4'd6, PID_DATA0, 24, 110);
    fifos.expect_no_record("IN on endpoint 6");
  endtask

  task automatic test_device_slot_address();
    int first_retry;
    int other_ack;

    // Address 4 refuses OUTs to endpoint 1 for a microframe. A slot holds
    // the address with the endpoint, so the OUT to endpoint 1 of address 5
    // goes on at once, and the second OUT to address 4 waits for the first.
    // A broken run has address 5 refuse as well.
    out_address_ready[4] = cycle + MICROFRAME;
    if (break_test != 0) out_address_ready[5] = cycle + MICROFRAME;
    push_out(PID_OUT, 7'd4, 4'd1, PID_DATA0, 48, 120);
    push_out(PID_OUT, 7'd5, 4'd1, PID_DATA1, 56, 121);
    push_out(PID_OUT, 7'd4, 4'd1, PID_DATA1, 64, 122);

    repeat (4 * MICROFRAME) if (expected_out.size() != 0) @(posedge ulpi_clk);
    wait_cycles(300);
    first_retry = -1;
    other_ack = -1;
    foreach (out_try_key[i]) begin
      if (out_try_key[i] == 4 * 16 + 1 && i > 0 && first_retry < 0) first_retry = out_try_cycle[i];
      if (out_try_key[i] == 5 * 16 + 1 && out_try_acked[i] && other_ack < 0) other_ack = out_try_cycle[i];
    end
    $display("device_slot_address: %0d OUT tries, address 5 acknowledged at %0d, address 4 tried again at %0d",
             out_try_key.size(), other_ack, first_retry);
    if (out_try_key.size() == 0 || out_try_key[0] != 4 * 16 + 1) fail("first OUT was not the one to address 4");
    if (other_ack < 0) fail("OUT to address 5 never acknowledged");
    else if (first_retry < 0 || other_ack > first_retry) fail("OUT to address 5 waited for the refused OUT to address 4");
    fifos.expect_no_record("OUTs to two addresses");
  endtask

  // MAIN

  initial begin
    start_bench("host_stall");
    wait_cycles(10);
    device_active = usb_role;

    case (test_name)
      "host_stall": test_host_stall();
      "host_nak_record": test_host_nak_record();
      "host_no_response": test_host_no_response();
      "host_flush": test_host_flush();
      "device_in_late": test_device_in_late();
      "device_stall": test_device_stall();
      "device_nak_behind": test_device_nak_behind();
      "device_flush": test_device_flush();
      "device_blocked_out": test_device_blocked_out();
      "device_blocked_stream": test_device_blocked_stream();
      "device_slots_full": test_device_slots_full();
      "device_slot_address": test_device_slot_address();
      "host_in_flight": test_host_in_flight();
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    if (usb_role && device_sof_gap_errors != 0) fail("SOF interval outside 7500 cycles");
    if (in_repeat_errors != 0) fail($sformatf("%0d IN repeats without a SOF in between", in_repeat_errors));
    if (out_repeat_errors != 0) fail($sformatf("%0d OUT repeats without a SOF in between", out_repeat_errors));
    if (expected_out.size() != 0) fail($sformatf("%0d OUT packets never acknowledged", expected_out.size()));
    if (fifos.tx_read != fifos.tx_write || fifos.tx_released != fifos.tx_write) begin
      fail($sformatf("USB TX FIFO: %0d entries written, %0d read, %0d released", fifos.tx_write, fifos.tx_read, fifos.tx_released));
    end
    end_bench("");
  end

endmodule
