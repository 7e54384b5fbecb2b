`timescale 1ns/1ps

module usb_fifo_models
  import usb_bench_pkg::*;
(
  input  logic        ulpi_clk,
  input  logic        rst_n,
  input  bit          phy_on,
  input  logic        usb_role,
  input  int          cycle,
  input  logic        ulpi_data_oe,
  input  logic        rx_wr_en,
  input  logic [31:0] rx_wr_data,
  input  logic        rx_wr_patch_en,
  input  logic [31:0] rx_wr_patch_data,
  input  logic        rx_wr_commit,
  input  logic        rx_wr_discard,
  output logic [9:0]  rx_wr_free,
  input  logic        tx_rd_en,
  input  logic        tx_rd_release,
  input  logic        tx_rd_rewind,
  input  logic        tx_rd_release_to,
  input  logic [9:0]  tx_rd_release_ptr,
  input  logic        tx_rd_seek,
  input  logic [9:0]  tx_rd_seek_ptr,
  output logic [9:0]  tx_rd_position,
  output logic        tx_rd_valid,
  output logic [31:0] tx_rd_data,
  output logic [9:0]  tx_rd_count
);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
  endtask

  // USB RX FIFO MODEL (write side)

  logic [31:0] rx_mem [512];
  int rx_write = 0;
  int rx_committed = 0;
  int rx_read = 0;
  int rx_free_limit = 512;

  always_comb begin
    int space;
    space = 512 - (rx_write - rx_read);
    if (space > rx_free_limit) space = rx_free_limit;
    if (space < 0) space = 0;
    rx_wr_free = 10'(space);
  end

  // A reset of the write side drops what was not committed
  always @(negedge rst_n) begin
    rx_write = rx_committed;
  end

  always @(posedge ulpi_clk) begin
    if (!rst_n && phy_on && (rx_wr_en || rx_wr_patch_en || rx_wr_commit || tx_rd_en || ulpi_data_oe)) begin
      fail("FIFO port or ULPI bus active during reset");
    end
    if (rst_n) begin
      if (rx_wr_en && rx_wr_patch_en) fail("wr_en and wr_patch_en in one cycle");
      if (rx_wr_en && rx_wr_free == 0) fail("write into a full USB RX FIFO");
      if (rx_wr_en) begin
        rx_mem[rx_write % 512] = rx_wr_data;
      end
      if (rx_wr_patch_en) begin
        rx_mem[rx_committed % 512] = rx_wr_patch_data;
      end
      if (rx_wr_en) rx_write = rx_write + 1;
      if (rx_wr_discard) begin
        rx_write = rx_committed;
      end else if (rx_wr_commit) begin
        rx_committed = rx_write;
      end
    end
  end

  // Takes the next committed record, or returns kind 0 when none waits
  task automatic rx_take_record(output int kind, output int length, output logic [7:0] bytes [600]);
    logic [31:0] header;
    int entries;
    kind = 0;
    length = 0;
    if (rx_read == rx_committed) return;
    header = rx_mem[rx_read % 512];
    kind = int'(header[15:12]);
    length = int'(header[11:0]);
    if (header[31:17] != 15'h0000) fail("record header bits 31:17 not zero");
    entries = (length + 3) / 4;
    for (int i = 0; i < entries; i++) begin
      logic [31:0] entry;
      entry = rx_mem[(rx_read + 1 + i) % 512];
      for (int j = 0; j < 4; j++) begin
        if (4 * i + j < 600) bytes[4 * i + j] = entry[8 * j +: 8];
        if (4 * i + j >= length && entry[8 * j +: 8] != 8'h00) fail("unused record bytes not zero");
      end
    end
    rx_read = rx_read + 1 + entries;

    // Facing a host, a forwarded IN token record closes its segment, and no
    // other record does.
    if (header[16] != (!usb_role && kind == 1 && length == 3 && bytes[0][3:0] == PID_IN)) begin
      fail($sformatf("record kind %0d length %0d with header bit 16 %0d", kind, length, header[16]));
    end
  endtask

  // USB TX FIFO MODEL (read side)

  // rd_count counts from the local read pointer, the writer's room from the
  // released one. A release wins over a rewind in the same cycle, and a read
  // in that cycle is part of either. A release to a position and a seek give
  // 10-bit pointers, taken here within half the pointer range of the read
  // count. Released entries are overwritten at once, so a read of one shows.
  logic [31:0] tx_mem [512];
  int tx_write = 0;
  int tx_read = 0;
  int tx_released = 0;
  int tx_rewinds = 0;
  int tx_seeks = 0;
  logic [1:0]  tx_valid_pipe = 2'b00;
  logic [31:0] tx_data_pipe [2];

  assign tx_rd_count = 10'(tx_write - tx_read);
  assign tx_rd_position = 10'(tx_read);

  function automatic int pointer_count(input logic [9:0] pointer);
    logic [9:0] offset;
    offset = pointer - 10'(tx_read);
    return tx_read + (offset[9] ? int'(offset) - 1024 : int'(offset));
  endfunction
  assign tx_rd_valid = tx_valid_pipe[1];
  assign tx_rd_data = tx_data_pipe[1];

  always @(posedge ulpi_clk) begin
    int next_read;
    tx_valid_pipe[1] <= tx_valid_pipe[0];
    tx_data_pipe[1] <= tx_data_pipe[0];
    tx_valid_pipe[0] <= 1'b0;
    next_read = tx_read;
    if (rst_n && tx_rd_en) begin
      if (tx_rd_count == 0) fail("read from an empty USB TX FIFO");
      tx_valid_pipe[0] <= 1'b1;
      tx_data_pipe[0] <= tx_mem[tx_read % 512];
      next_read = tx_read + 1;
    end
    if (rst_n && tx_rd_release) begin
      tx_released <= next_read;
    end else if (rst_n && tx_rd_release_to) begin
      int target;
      target = pointer_count(tx_rd_release_ptr);
      if (target < tx_released || target > next_read) begin
        fail($sformatf("release to entry %0d, released %0d, read %0d", target, tx_released, next_read));
      end else begin
        for (int i = tx_released; i < target; i++) tx_mem[i % 512] = 32'hDEAD_0000 | 32'(i);
        tx_released <= target;
      end
    end else if (rst_n && tx_rd_rewind) begin
      if (next_read != tx_released) tx_rewinds <= tx_rewinds + 1;
      next_read = tx_released;
    end
    if (rst_n && tx_rd_seek) begin
      int target;
      target = pointer_count(tx_rd_seek_ptr);
      if (tx_rd_en) fail("seek in the cycle of a read request");
      if (target < tx_released || target > tx_write) begin
        fail($sformatf("seek to entry %0d, released %0d, written %0d", target, tx_released, tx_write));
      end else begin
        next_read = target;
        tx_seeks <= tx_seeks + 1;
      end
    end
    tx_read <= next_read;
  end

  task automatic tx_push_record(input int kind, input int length, input logic [7:0] bytes [600]);
    int entries;
    entries = (length + 3) / 4;
    if (tx_write + 1 + entries - tx_released > 512) fail("record pushed over unreleased USB TX FIFO entries");
    tx_mem[tx_write % 512] = {16'h0000, 4'(kind), 12'(length)};
    for (int i = 0; i < entries; i++) begin
      logic [31:0] entry;
      for (int j = 0; j < 4; j++) begin
        entry[8 * j +: 8] = (4 * i + j < length) ? bytes[4 * i + j] : 8'h00;
      end
      tx_mem[(tx_write + 1 + i) % 512] = entry;
    end
    tx_write = tx_write + 1 + entries;
  endtask

  // RECORD CHECKS AND PUSHES

  task automatic expect_no_record(input string what);
    if (rx_committed != rx_read) fail({what, ": unexpected record in the USB RX FIFO"});
    if (rx_write != rx_committed) fail({what, ": uncommitted entries left behind"});
  endtask

  task automatic expect_token_record(input string what, input logic [3:0] pid, input logic [6:0] address, input logic [3:0] endpoint);
    int kind;
    int length;
    logic [7:0] bytes [600];
    rx_take_record(kind, length, bytes);
    if (kind != 1 || length != 3) begin
      fail($sformatf("%s: record kind %0d length %0d, expected a token record", what, kind, length));
      return;
    end
    if (bytes[0] != {~pid, pid} || bytes[1] != {endpoint[0], address} || bytes[2] != {crc5({endpoint, address}), endpoint[3:1]}) begin
      fail($sformatf("%s: token record bytes %h %h %h", what, bytes[0], bytes[1], bytes[2]));
    end
  endtask

  task automatic expect_data_record(input string what, input logic [3:0] pid, input int size, input int seed);
    int kind;
    int length;
    logic [7:0] bytes [600];
    logic [7:0] expected [600];
    int expected_length;
    rx_take_record(kind, length, bytes);
    make_data(pid, size, seed, expected, expected_length);
    if (kind != 2 || length != expected_length) begin
      fail($sformatf("%s: record kind %0d length %0d, expected data of %0d", what, kind, length, expected_length));
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (bytes[i] != expected[i]) begin
        fail($sformatf("%s: data record byte %0d is %h, expected %h", what, i, bytes[i], expected[i]));
        return;
      end
    end
  endtask

  // Token record and the data record behind it
  task automatic expect_transfer_records(input string what, input logic [3:0] token_pid, input logic [6:0] address,
                                         input logic [3:0] endpoint, input logic [3:0] pid, input int size, input int seed);
    expect_token_record(what, token_pid, address, endpoint);
    expect_data_record(what, pid, size, seed);
  endtask

  task automatic push_token(input logic [3:0] pid, input logic [6:0] address, input logic [3:0] endpoint);
    logic [7:0] bytes [600];
    bytes[0] = {~pid, pid};
    bytes[1] = {endpoint[0], address};
    bytes[2] = {crc5({endpoint, address}), endpoint[3:1]};
    tx_push_record(1, 3, bytes);
  endtask

  task automatic push_data(input logic [3:0] pid, input int size, input int seed);
    logic [7:0] bytes [600];
    int length;
    make_data(pid, size, seed, bytes, length);
    tx_push_record(2, length, bytes);
  endtask

  task automatic push_handshake(input logic [3:0] pid);
    logic [7:0] bytes [600];
    bytes[0] = {~pid, pid};
    tx_push_record(3, 1, bytes);
  endtask

endmodule
