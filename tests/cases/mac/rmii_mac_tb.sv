// Self-checking loopback testbench of rmii_mac and its two Ethernet FIFOs.
`timescale 1ns/1ps

module rmii_mac_tb;

  localparam real REF_PERIOD = 20.0;
  localparam real CORE_PERIOD = 8.695;
  localparam int  FRAMES = 90;

  logic clk_ref = 1'b0;
  logic clk_core = 1'b0;
  logic ref_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // FIFOS AND DUT

  logic [1:0]  eth_rxd = 2'b00;
  logic        eth_crs_dv = 1'b0;
  logic        eth_rx_er = 1'b0;
  logic [1:0]  eth_txd;
  logic        eth_tx_en;

  logic        rx_wr_en;
  logic [31:0] rx_wr_data;
  logic        rx_wr_patch_en;
  logic [31:0] rx_wr_patch_data;
  logic        rx_wr_commit;
  logic        rx_wr_discard;
  logic [9:0]  rx_wr_free;
  logic        rx_rd_en = 1'b0;
  logic        rx_rd_valid;
  logic [31:0] rx_rd_data;
  logic [9:0]  rx_rd_count;

  logic        tx_wr_en = 1'b0;
  logic [31:0] tx_wr_data = '0;
  logic        tx_wr_patch_en = 1'b0;
  logic [31:0] tx_wr_patch_data = '0;
  logic        tx_wr_commit = 1'b0;
  logic [9:0]  tx_wr_free;
  logic        tx_rd_en;
  logic        tx_rd_valid;
  logic [31:0] tx_rd_data;
  logic [9:0]  tx_rd_count;

  logic        rx_frame;
  logic        rx_error;
  logic        tx_frame;
  logic [1:0]  bist_fail;

  packet_fifo #(.ADDR_BITS(9), .CORE_WRITES(1'b0)) u_rx_fifo (
    .wr_clk (clk_ref),  .wr_rst_n (ref_rst_n),
    .rd_clk (clk_core), .rd_rst_n (core_rst_n),
    .wr_en (rx_wr_en), .wr_data (rx_wr_data),
    .wr_patch_en (rx_wr_patch_en), .wr_patch_data (rx_wr_patch_data),
    .wr_commit (rx_wr_commit), .wr_discard (rx_wr_discard), .wr_free (rx_wr_free),
    .rd_en (rx_rd_en), .rd_release (1'b1), .rd_rewind (1'b0),
    .rd_release_to (1'b0), .rd_release_ptr ('0), .rd_seek (1'b0), .rd_seek_ptr ('0), .rd_position (),
    .rd_valid (rx_rd_valid), .rd_data (rx_rd_data), .rd_count (rx_rd_count),
    .bist_en (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (9'd0),
    .bist_data (1'b0), .bist_clear (1'b0), .bist_fail (bist_fail[0])
  );

  packet_fifo #(.ADDR_BITS(9), .CORE_WRITES(1'b1)) u_tx_fifo (
    .wr_clk (clk_core), .wr_rst_n (core_rst_n),
    .rd_clk (clk_ref),  .rd_rst_n (ref_rst_n),
    .wr_en (tx_wr_en), .wr_data (tx_wr_data),
    .wr_patch_en (tx_wr_patch_en), .wr_patch_data (tx_wr_patch_data),
    .wr_commit (tx_wr_commit), .wr_discard (1'b0), .wr_free (tx_wr_free),
    .rd_en (tx_rd_en), .rd_release (1'b1), .rd_rewind (1'b0),
    .rd_release_to (1'b0), .rd_release_ptr ('0), .rd_seek (1'b0), .rd_seek_ptr ('0), .rd_position (),
    .rd_valid (tx_rd_valid), .rd_data (tx_rd_data), .rd_count (tx_rd_count),
    .bist_en (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr (9'd0),
    .bist_data (1'b0), .bist_clear (1'b0), .bist_fail (bist_fail[1])
  );

  rmii_mac dut (
    .clk_ref          (clk_ref),
    .rst_n            (ref_rst_n),
    .eth_rxd          (eth_rxd),
    .eth_crs_dv       (eth_crs_dv),
    .eth_rx_er        (eth_rx_er),
    .eth_txd          (eth_txd),
    .eth_tx_en        (eth_tx_en),
    .rx_wr_en         (rx_wr_en),
    .rx_wr_data       (rx_wr_data),
    .rx_wr_patch_en   (rx_wr_patch_en),
    .rx_wr_patch_data (rx_wr_patch_data),
    .rx_wr_commit     (rx_wr_commit),
    .rx_wr_discard    (rx_wr_discard),
    .rx_wr_free       (rx_wr_free),
    .tx_rd_en         (tx_rd_en),
    .tx_rd_valid      (tx_rd_valid),
    .tx_rd_data       (tx_rd_data),
    .tx_rd_count      (tx_rd_count),
    .rx_frame         (rx_frame),
    .rx_error         (rx_error),
    .tx_frame         (tx_frame)
  );

  // BOOKKEEPING

  typedef logic [7:0] frame_t[$];

  int errors = 0;
  int corrupt_at = -1;     // +corrupt=N spoils the expected copy of frame N

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic logic [31:0] crc32(input frame_t bytes);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      crc = crc ^ {24'b0, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic frame_t random_frame(input int length, input int id);
    frame_t bytes;
    for (int i = 0; i < length; i++) begin
      bytes.push_back(i < 2 ? 8'(id >> (8 * i)) : 8'($urandom));
    end
    return bytes;
  endfunction

  int rx_frames = 0;
  int rx_errors = 0;
  int tx_frames = 0;

  always @(posedge clk_ref) begin
    rx_frames += int'(rx_frame);
    rx_errors += int'(rx_error);
    tx_frames += int'(tx_frame);
  end

  // RMII DRIVER

  frame_t rx_expect[$];
  int     expected_good = 0;
  int     expected_bad = 0;
  bit     driver_done = 1'b0;
  int     case_count[7];

  task automatic dibit(input logic [1:0] value, input logic crs, input logic er);
    eth_rxd = value;
    eth_crs_dv = crs;
    eth_rx_er = er;
    @(negedge clk_ref);
  endtask

  // Sends preamble, SFD, bytes and FCS. error_dibit >= 0 raises rx_er there.
  task automatic send_frame(input frame_t bytes, input logic [31:0] fcs, input int error_dibit);
    frame_t line_bytes;
    int     preamble_bytes;
    int     index = 0;
    int     toggle_from;
    preamble_bytes = 1 + $urandom % 7;
    repeat ($urandom % 3) dibit(2'b00, 1'b1, 1'b0);
    for (int i = 0; i < preamble_bytes; i++) begin
      line_bytes.push_back(8'h55);
    end
    line_bytes.push_back(8'hD5);
    foreach (bytes[i]) begin
      line_bytes.push_back(bytes[i]);
    end
    for (int i = 0; i < 4; i++) begin
      line_bytes.push_back(fcs[8 * i +: 8]);
    end
    // carrier drops early on some frames and CRS_DV toggles over the rest
    toggle_from = ($urandom % 2 == 0) ? 4 * line_bytes.size() - 2 * (1 + $urandom % 6) : 4 * line_bytes.size();
    foreach (line_bytes[i]) begin
      for (int pair = 0; pair < 4; pair++) begin
        dibit(line_bytes[i][2 * pair +: 2], index < toggle_from || index[0], index == error_dibit);
        index++;
      end
    end
    dibit(2'b00, 1'b0, 1'b0);
    repeat (48 + $urandom % 20) dibit(2'b00, 1'b0, 1'b0);
  endtask

  task automatic expect_stored(input frame_t bytes);
    frame_t copy;
    copy = bytes;
    if (expected_good == corrupt_at) begin
      copy[5] = ~copy[5];
    end
    rx_expect.push_back(copy);
    expected_good++;
  endtask

  task automatic drive_case(input int kind, input int id);
    frame_t      bytes;
    int          length;
    logic [31:0] fcs;
    length = 60 + $urandom % 300;
    if ($urandom % 8 == 0) begin
      length = 1514;
    end
    case (kind)
      3: length = 1 + $urandom % 59;            // runt
      4: length = 1515 + $urandom % 20;         // oversize
      5: length = 60;                           // 64 bytes with FCS
      6: length = 1514;                         // 1518 bytes with FCS
      default: begin
      end
    endcase
    bytes = random_frame(length, id);
    fcs = crc32(bytes);
    case_count[kind]++;
    case (kind)
      1: begin
        fcs = fcs ^ (32'd1 << ($urandom % 32));
        send_frame(bytes, fcs, -1);
        expected_bad++;
      end
      2: begin
        send_frame(bytes, fcs, 32 + $urandom % (4 * length));
        expected_bad++;
      end
      3, 4: begin
        send_frame(bytes, fcs, -1);
        expected_bad++;
      end
      default: begin
        expect_stored(bytes);
        send_frame(bytes, fcs, -1);
      end
    endcase
  endtask

  bit core_hold = 1'b0;

  initial begin : rmii_driver
    @(posedge ref_rst_n);
    repeat (20) @(negedge clk_ref);
    for (int id = 0; id < FRAMES; id++) begin
      int kind;
      kind = (id < 7) ? id : (($urandom % 3 == 0) ? 1 + $urandom % 4 : 0);
      drive_case(kind, id);
    end

    // With the core side stopped only the first of three long frames fits.
    wait (rx_expect.size() == 0);
    core_hold = 1'b1;
    repeat (200) @(negedge clk_ref);
    for (int id = 0; id < 3; id++) begin
      frame_t bytes;
      bytes = random_frame(1514, 500 + id);
      if (id == 0) begin
        expect_stored(bytes);
      end else begin
        expected_bad++;
      end
      send_frame(bytes, crc32(bytes), -1);
    end
    core_hold = 1'b0;
    driver_done = 1'b1;
  end

  // CORE SIDE: RX RECORDS CHECKED AND LOOPED BACK, SHORT RECORDS ADDED

  frame_t tx_expect[$];
  int     looped = 0;
  int     short_records = 0;
  int     rx_pending = 0;    // reads issued, data not yet returned
  logic [31:0] rx_entry;

  task automatic core_cycle();
    @(negedge clk_core);
    rx_rd_en = 1'b0;
    tx_wr_en = 1'b0;
    tx_wr_patch_en = 1'b0;
    tx_wr_commit = 1'b0;
  endtask

  // Reads one entry of the RX FIFO, waiting for it to be published.
  task automatic read_entry(output logic [31:0] value);
    while (rx_rd_count == '0) begin
      core_cycle();
    end
    rx_rd_en = 1'b1;
    core_cycle();
    core_cycle();
    if (!rx_rd_valid) begin
      fail("rx_rd_valid not two cycles after its request");
    end
    value = rx_rd_data;
  endtask

  task automatic write_record(input frame_t bytes);
    int entries;
    entries = (bytes.size() + 3) / 4;
    for (int i = -1; i < entries; i++) begin
      logic [31:0] value = '0;
      if (i >= 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (4 * i + lane < bytes.size()) begin
            value[8 * lane +: 8] = bytes[4 * i + lane];
          end
        end
      end
      while (tx_wr_free == '0) begin
        core_cycle();
      end
      tx_wr_en = 1'b1;
      tx_wr_data = value;
      core_cycle();
    end
    tx_wr_patch_en = 1'b1;
    tx_wr_patch_data = {16'b0, 4'd1, 12'(bytes.size())};
    tx_wr_commit = 1'b1;
    core_cycle();
  endtask

  function automatic frame_t padded(input frame_t bytes);
    frame_t copy;
    copy = bytes;
    while (copy.size() < 60) begin
      copy.push_back(8'h00);
    end
    return copy;
  endfunction

  initial begin : core_side
    @(posedge core_rst_n);
    core_cycle();
    forever begin
      if (rx_rd_count != '0 && !core_hold) begin
        logic [31:0] header;
        frame_t      bytes;
        frame_t      expected;
        int          length;
        bytes.delete();
        read_entry(header);
        length = header[11:0];
        if (header[31:12] != 20'h00001) begin
          fail($sformatf("record header %h is not an Ethernet frame", header));
        end
        for (int i = 0; i < (length + 3) / 4; i++) begin
          logic [31:0] value;
          read_entry(value);
          for (int lane = 0; lane < 4; lane++) begin
            if (4 * i + lane < length) begin
              bytes.push_back(value[8 * lane +: 8]);
            end else if (value[8 * lane +: 8] != 8'h00) begin
              fail($sformatf("unused byte %0d of the last entry is %h", lane, value[8 * lane +: 8]));
            end
          end
        end
        if (rx_expect.size() == 0) begin
          fail("record stored that was never sent good");
        end else begin
          expected = rx_expect.pop_front();
          if (bytes != expected) begin
            fail($sformatf("stored frame of %0d bytes differs from the %0d sent", bytes.size(), expected.size()));
          end
        end
        write_record(bytes);
        tx_expect.push_back(padded(bytes));
        looped++;
        if ($urandom % 3 == 0) begin
          frame_t short_frame;
          short_frame = random_frame($urandom % 3 == 0 ? 14 : 1 + $urandom % 59, 900 + short_records);
          write_record(short_frame);
          tx_expect.push_back(padded(short_frame));
          short_records++;
        end
      end else begin
        core_cycle();
      end
    end
  end

  // RMII CHECKER

  int     sent_checked = 0;
  int     shortest_gap = 1000;
  int     gap_cycles = 1000;
  frame_t wire_bytes;
  logic [7:0] assembling;
  int     dibit_index = 0;

  always @(posedge clk_ref) begin
    #0.01;
    if (eth_tx_en) begin
      if (dibit_index == 0 && wire_bytes.size() == 0 && gap_cycles < shortest_gap) begin
        shortest_gap = gap_cycles;
      end
      gap_cycles = 0;
      assembling = {eth_txd, assembling[7:2]};
      dibit_index++;
      if (dibit_index == 4) begin
        wire_bytes.push_back(assembling);
        dibit_index = 0;
      end
    end else begin
      gap_cycles++;
      if (wire_bytes.size() != 0 || dibit_index != 0) begin
        check_wire_frame();
        wire_bytes.delete();
        dibit_index = 0;
      end
    end
  end

  task automatic check_wire_frame();
    frame_t data;
    frame_t expected;
    data.delete();
    if (dibit_index != 0) begin
      fail("frame ended inside a byte");
    end
    if (wire_bytes.size() < 8 + 64) begin
      fail($sformatf("frame of %0d bytes on the wire", wire_bytes.size()));
      return;
    end
    for (int i = 0; i < 7; i++) begin
      if (wire_bytes[i] != 8'h55) begin
        fail($sformatf("preamble byte %0d is %h", i, wire_bytes[i]));
      end
    end
    if (wire_bytes[7] != 8'hD5) begin
      fail($sformatf("SFD is %h", wire_bytes[7]));
    end
    for (int i = 8; i < wire_bytes.size() - 4; i++) begin
      data.push_back(wire_bytes[i]);
    end
    if ({wire_bytes[wire_bytes.size() - 1], wire_bytes[wire_bytes.size() - 2],
         wire_bytes[wire_bytes.size() - 3], wire_bytes[wire_bytes.size() - 4]} != crc32(data)) begin
      fail("bad FCS on a sent frame");
    end
    if (tx_expect.size() == 0) begin
      fail("frame sent that was never written");
    end else begin
      expected = tx_expect.pop_front();
      if (data != expected) begin
        fail($sformatf("sent frame of %0d bytes differs from the %0d expected", data.size(), expected.size()));
      end
    end
    sent_checked++;
  endtask

  // SEQUENCE

  initial begin : sequence_control
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("corrupt=%d", corrupt_at)) begin
      $display("corrupting the expected copy of frame %0d", corrupt_at);
    end
    #(5 * REF_PERIOD);
    ref_rst_n = 1'b1;
    core_rst_n = 1'b1;

    wait (driver_done);
    wait (rx_expect.size() == 0);
    wait (tx_expect.size() == 0);
    repeat (100) @(negedge clk_ref);

    if (rx_frames != expected_good || rx_errors != expected_bad) begin
      fail($sformatf("rx_frame %0d, rx_error %0d; expected %0d and %0d",
                     rx_frames, rx_errors, expected_good, expected_bad));
    end
    if (tx_frames != sent_checked || sent_checked != looped + short_records) begin
      fail($sformatf("tx_frame %0d, frames checked %0d, records written %0d",
                     tx_frames, sent_checked, looped + short_records));
    end
    if (shortest_gap < 48) begin
      fail($sformatf("gap of %0d cycles between sent frames", shortest_gap));
    end
    for (int kind = 0; kind < 7; kind++) begin
      if (case_count[kind] == 0) begin
        fail($sformatf("frame case %0d never ran", kind));
      end
    end

    $display("rx: %0d stored, %0d dropped; tx: %0d sent (%0d short records), shortest gap %0d cycles",
             rx_frames, rx_errors, tx_frames, short_records, shortest_gap);
    if (errors == 0) begin
      $display("PASS rmii_mac");
      $finish;
    end else begin
      $display("FAIL rmii_mac: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin : watchdog
    #(30ms);
    $display("FAIL rmii_mac: watchdog, %0d checked, %0d expected, %0d to send",
             sent_checked, rx_expect.size(), tx_expect.size());
    $fatal(1);
  end

endmodule
