`timescale 1ns/1ps
module link_loop_tb;
  import shebelle_bench_pkg::*;

  logic clk;
  logic rst_a_n;
  logic rst_b_n;
  logic link_up;
  logic [15:0] a_tx_data, b_tx_data, a_rx_data, b_rx_data;
  logic a_tx_valid, a_tx_start, b_tx_valid, b_tx_start;
  logic a_rx_valid, a_rx_start, a_rx_err, b_rx_valid, b_rx_start, b_rx_err;
  int failures;

  initial clk = 0;
  always #10 clk = ~clk;

  link_partner u_a (.clk(clk), .rst_n(rst_a_n), .link_up(link_up),
    .tx_data(a_tx_data), .tx_valid(a_tx_valid), .tx_start(a_tx_start),
    .rx_data(a_rx_data), .rx_valid(a_rx_valid), .rx_start(a_rx_start), .rx_err(a_rx_err));
  link_partner u_b (.clk(clk), .rst_n(rst_b_n), .link_up(link_up),
    .tx_data(b_tx_data), .tx_valid(b_tx_valid), .tx_start(b_tx_start),
    .rx_data(b_rx_data), .rx_valid(b_rx_valid), .rx_start(b_rx_start), .rx_err(b_rx_err));
  link_channel u_ab (.clk(clk), .rst_n(rst_a_n), .link_up(link_up),
    .in_data(a_tx_data), .in_valid(a_tx_valid), .in_start(a_tx_start),
    .out_data(b_rx_data), .out_valid(b_rx_valid), .out_start(b_rx_start), .out_err(b_rx_err));
  link_channel u_ba (.clk(clk), .rst_n(rst_a_n), .link_up(link_up),
    .in_data(b_tx_data), .in_valid(b_tx_valid), .in_start(b_tx_start),
    .out_data(a_rx_data), .out_valid(a_rx_valid), .out_start(a_rx_start), .out_err(a_rx_err));

  // Boards: a record sent by one end is expected at the other.
  record_board to_a[2];
  record_board to_b[2];
  bit traffic_on;
  bit lossy;
  int restarts_before;
  int requests_before;
  int confirms_before;
  int restart_requests;

  task automatic offer(bit from_a, int stream, int length);
    bytes_t bytes;
    int kind;
    kind = 1 + ($urandom % 4);
    for (int i = 0; i < length; i++)
      bytes.push_back(byte'($urandom));
    if (from_a) begin
      to_b[stream].lossy = lossy;
      to_b[stream].expect_record(kind, bytes);
      u_a.send_record(stream, kind, bytes);
    end else begin
      to_a[stream].lossy = lossy;
      to_a[stream].expect_record(kind, bytes);
      u_b.send_record(stream, kind, bytes);
    end
  endtask

  // TRAFFIC
  initial begin
    traffic_on = 0;
    lossy = 0;
    wait (traffic_on);
    forever begin
      repeat (100 + $urandom % 200) @(posedge clk);
      if (!traffic_on)
        break;
      offer($urandom % 2, $urandom % 2, 1 + $urandom % 600);
    end
  end

  // CRC REFERENCE VALUES
  task automatic check_crc();
    bytes_t digits;
    bytes_t token;
    for (int i = 0; i < 9; i++)
      digits.push_back(byte'("1" + i));
    if (crc32(digits) != 32'hCBF43926) begin
      failures++;
      $display("BENCH FAIL crc32 %h", crc32(digits));
    end
    if (crc16(digits) != 16'hB4C8) begin
      failures++;
      $display("BENCH FAIL crc16 %h", crc16(digits));
    end
    token = usb_token(PID_SETUP, 0, 0);
    if (token[0] != 8'h2D || token[1] != 8'h00 || token[2] != 8'h10) begin
      failures++;
      $display("BENCH FAIL token %h %h %h", token[0], token[1], token[2]);
    end
  endtask

  task automatic drain(int limit_cycles);
    int waited;
    waited = 0;
    while (waited < limit_cycles && (to_a[0].pending_required() + to_a[1].pending_required()
                                    + to_b[0].pending_required() + to_b[1].pending_required()) > 0) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // ONE-SIDED RESETS
  // A resets alone twice, by go_down in the first two rounds and by a chip
  // reset in the last two. Between the resets nothing from A reaches B, and
  // B sends records that A delivers but cannot acknowledge. A's second
  // restart request must restart B, which drops those segments instead of
  // replaying them into A's new streams.
  task automatic reset_a_alone(int round);
    if (round < 2)
      u_a.go_down();
    else
      u_a.chip_reset();
  endtask

  task automatic one_sided_restarts();
    int delivered_before;
    int errors_before;
    int restarts_before;
    int lengths[3] = '{60, 100, 44};
    bytes_t bytes;
    for (int round = 0; round < 4; round++) begin
      reset_a_alone(round);
      repeat (2) @(posedge clk);
      wait (u_a.is_up);
      repeat (100) @(posedge clk);
      u_ab.blackout = 1;
      delivered_before = to_a[0].delivered;
      errors_before = to_a[0].errors;
      for (int i = 0; i <= (round % 2) * 2; i++) begin
        bytes.delete();
        for (int j = 0; j < lengths[i]; j++)
          bytes.push_back(byte'($urandom));
        to_a[0].expect_record(KIND_ETH_FRAME, bytes);
        u_b.send_record(0, KIND_ETH_FRAME, bytes);
      end
      drain(5000);
      restarts_before = u_b.restarts;
      u_b.skip_restart = $test$plusargs("break_restart");
      reset_a_alone(round);
      repeat (2) @(posedge clk);
      u_ab.blackout = 0;
      wait (u_a.is_up);
      repeat (3 * u_b.retry_timeout) @(posedge clk);
      u_b.skip_restart = 0;
      $display("one-sided reset round %0d: %0d of %0d records delivered once, %0d delivered again, %0d restarts at b",
               round, to_a[0].delivered - delivered_before, (round % 2) * 2 + 1, to_a[0].errors - errors_before,
               u_b.restarts - restarts_before);
      if (to_a[0].delivered - delivered_before != (round % 2) * 2 + 1 || to_a[0].errors != errors_before
          || u_b.restarts - restarts_before != 1) begin
        failures++;
        $display("BENCH FAIL one-sided reset round %0d: records from b not delivered exactly once", round);
      end
    end
  endtask

  initial begin
    failures = 0;
    for (int s = 0; s < 2; s++) begin
      to_a[s] = new($sformatf("to_a[%0d]", s));
      to_b[s] = new($sformatf("to_b[%0d]", s));
    end
    #1;
    for (int s = 0; s < 2; s++) begin
      u_a.rx_board[s] = to_a[s];
      u_a.tx_board[s] = to_b[s];
      u_b.rx_board[s] = to_b[s];
      u_b.tx_board[s] = to_a[s];
    end
    check_crc();
    rst_a_n = 0;
    rst_b_n = 0;
    link_up = 1;
    repeat (5) @(posedge clk);
    rst_a_n = 1;
    rst_b_n = 1;
    traffic_on = 1;

    // clean link
    repeat (3000) @(posedge clk);

    // impaired link
    u_ab.corrupt_rate = 3000;
    u_ab.drop_rate = 2000;
    u_ab.duplicate_rate = 2000;
    u_ba.corrupt_rate = 3000;
    u_ba.error_rate = 2000;
    u_ba.drop_rate = 2000;
    u_ba.duplicate_rate = 2000;
    repeat (20000) @(posedge clk);

    // link drop mid-packet
    link_up = 0;
    repeat (37) @(posedge clk);
    link_up = 1;
    repeat (5000) @(posedge clk);

    // credit withheld, then released
    u_b.hold_release = 1;
    repeat (8000) @(posedge clk);
    u_b.hold_release = 0;
    repeat (4000) @(posedge clk);

    // far end reset mid-record, second restart request sent before the first
    // reply is back, so A restarts on every restart request of B
    lossy = 1;
    restarts_before = u_a.restarts;
    requests_before = u_b.requests_sent;
    confirms_before = u_b.confirm_requests_sent;
    u_ab.hold = 1;
    rst_b_n = 0;
    repeat (3) @(posedge clk);
    rst_b_n = 1;
    wait (u_b.requests_sent == requests_before + 2);
    repeat (50) @(posedge clk);
    u_ab.hold = 0;
    wait (u_b.is_up && u_a.is_up);
    restart_requests = u_b.requests_sent - requests_before - (u_b.confirm_requests_sent - confirms_before);
    $display("far end reset with replies held: %0d restart requests from b, %0d restarts at a", restart_requests,
             u_a.restarts - restarts_before);
    if (restart_requests < 2 || u_a.restarts - restarts_before != restart_requests) begin
      failures++;
      $display("BENCH FAIL a restarted %0d times for %0d restart requests", u_a.restarts - restarts_before,
               restart_requests);
    end
    repeat (300) @(posedge clk);
    lossy = 0;
    for (int s = 0; s < 2; s++) begin
      to_a[s].lossy = 0;
      to_b[s].lossy = 0;
    end
    repeat (5000) @(posedge clk);

    traffic_on = 0;
    u_ab.corrupt_rate = 0;
    u_ab.drop_rate = 0;
    u_ab.duplicate_rate = 0;
    u_ba.corrupt_rate = 0;
    u_ba.error_rate = 0;
    u_ba.drop_rate = 0;
    u_ba.duplicate_rate = 0;
    drain(20000);

    for (int s = 0; s < 2; s++) begin
      to_a[s].final_check();
      to_b[s].final_check();
      failures += to_a[s].errors + to_b[s].errors;
      $display("stream %0d: a->b %0d delivered %0d dropped, b->a %0d delivered %0d dropped",
               s, to_b[s].delivered, to_b[s].dropped, to_a[s].delivered, to_a[s].dropped);
    end
    failures += u_a.errors + u_b.errors;
    $display("a: new %0d replays %0d naks %0d drops %0d padded %0d starts %0d",
             u_a.new_sent, u_a.replays_sent, u_a.naks_sent, u_a.packets_dropped, u_a.segments_padded, u_a.starts);
    $display("b: new %0d replays %0d naks %0d drops %0d padded %0d starts %0d",
             u_b.new_sent, u_b.replays_sent, u_b.naks_sent, u_b.packets_dropped, u_b.segments_padded, u_b.starts);
    $display("channel a->b: corrupted %0d dropped %0d duplicated %0d cut %0d", u_ab.corrupted, u_ab.dropped,
             u_ab.duplicated, u_ab.cut);
    if (to_b[1].delivered < 50 || u_a.replays_sent == 0 || u_a.naks_sent == 0) begin
      failures++;
      $display("BENCH FAIL too little traffic or no recovery exercised");
    end

    one_sided_restarts();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
