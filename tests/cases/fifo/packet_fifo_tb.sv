// Self-checking testbench of packet_fifo at one clock ratio.
`timescale 1ns/1ps

module packet_fifo_tb;

  parameter int  ADDR_BITS = 9;
  parameter bit  CORE_WRITES = 1'b0;
  parameter real WR_PERIOD = 16.666;
  parameter real RD_PERIOD = 8.695;
  parameter int  PACKETS = 400;

  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int MAX_PAYLOAD = (DEPTH > 256) ? 200 : 140;

  // DUT

  logic                wr_clk = 1'b0;
  logic                rd_clk = 1'b0;
  logic                wr_rst_n = 1'b0;
  logic                rd_rst_n = 1'b0;
  logic                wr_en = 1'b0;
  logic [31:0]         wr_data = '0;
  logic                wr_patch_en = 1'b0;
  logic [31:0]         wr_patch_data = '0;
  logic                wr_commit = 1'b0;
  logic                wr_discard = 1'b0;
  logic [ADDR_BITS:0]  wr_free;
  logic                rd_en = 1'b0;
  logic                rd_release = 1'b1;
  logic                rd_rewind = 1'b0;
  logic                rd_release_to = 1'b0;
  logic [ADDR_BITS:0]  rd_release_ptr = '0;
  logic                rd_seek = 1'b0;
  logic [ADDR_BITS:0]  rd_seek_ptr = '0;
  logic [ADDR_BITS:0]  rd_position;
  logic                rd_valid;
  logic [31:0]         rd_data;
  logic [ADDR_BITS:0]  rd_count;
  logic                bist_fail;

  packet_fifo #(.ADDR_BITS(ADDR_BITS), .CORE_WRITES(CORE_WRITES)) dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_patch_en   (wr_patch_en),
    .wr_patch_data (wr_patch_data),
    .wr_commit     (wr_commit),
    .wr_discard    (wr_discard),
    .wr_free       (wr_free),
    .rd_en         (rd_en),
    .rd_release    (rd_release),
    .rd_rewind     (rd_rewind),
    .rd_release_to (rd_release_to),
    .rd_release_ptr(rd_release_ptr),
    .rd_seek       (rd_seek),
    .rd_seek_ptr   (rd_seek_ptr),
    .rd_position   (rd_position),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_count      (rd_count),
    .bist_en       (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_data     (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  always #(WR_PERIOD / 2.0) wr_clk = ~wr_clk;
  always #(RD_PERIOD / 2.0) rd_clk = ~rd_clk;

  // CHECK BOOKKEEPING

  int errors = 0;
  int corrupt_at = -1;     // +corrupt=N spoils the model copy of entry N
  bit rewind_mode = 1'b0;  // +rewind: the reader releases and rewinds at random
  int entries_written = 0;
  int entries_read = 0;
  int packets_committed = 0;
  int packets_discarded = 0;
  int largest_commit = 0;
  int gray_steps = 0;
  int refused_after_reset = 0;
  int release_count = 0;
  int rewind_count = 0;
  int seek_count = 0;
  int release_to_count = 0;
  int seek_offset = 0;     // entries past the released pointer
  int release_offset = 0;
  int furthest_offset = 0; // furthest entry requested past the released pointer
  bit seek_off = 1'b0;     // +seek_off: the seek given to the FIFO is one entry off
  int partial_rewinds = 0;
  int entries_reread = 0;
  int release_steps = 0;
  bit traffic_done = 1'b0;

  typedef struct packed {
    logic [31:0] data;
    logic        last;
  } entry_t;

  // Committed entries not yet released, oldest first. The reader has
  // requested the first read_offset of them since its last release.
  entry_t stream[$];
  int     read_offset = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic logic [PTR_BITS-1:0] gray_to_bin(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // PUBLISHED POINTER MONITOR

  // Every change of the published Gray pointer must be one bit and one entry
  // forward, and the read side may only see values that were published.
  logic [PTR_BITS-1:0] last_pub_gray = '0;
  logic [PTR_BITS-1:0] last_seen_gray = '0;

  always @(posedge wr_clk) begin
    #0.01;
    if (!wr_rst_n) begin
      last_pub_gray = '0;
    end else if (dut.pub_gray != last_pub_gray) begin
      if ($countones(dut.pub_gray ^ last_pub_gray) != 1) begin
        fail($sformatf("published pointer changed %0d bits: %h to %h",
                       $countones(dut.pub_gray ^ last_pub_gray), last_pub_gray, dut.pub_gray));
      end
      if (gray_to_bin(dut.pub_gray) != gray_to_bin(last_pub_gray) + 1'b1) begin
        fail($sformatf("published pointer did not step by one entry: %h to %h",
                       last_pub_gray, dut.pub_gray));
      end
      gray_steps++;
      last_pub_gray = dut.pub_gray;
    end
  end

  always @(posedge rd_clk) begin
    logic [PTR_BITS-1:0] advance;
    logic [PTR_BITS-1:0] limit;
    #0.01;
    if (!rd_rst_n || !wr_rst_n || !dut.wr_side_up_r) begin
      last_seen_gray = '0;
    end else begin
      advance = gray_to_bin(dut.wr_gray_sync) - gray_to_bin(last_seen_gray);
      limit = gray_to_bin(last_pub_gray) - gray_to_bin(last_seen_gray);
      if (advance > limit) begin
        fail($sformatf("read side saw pointer %h, not published since %h (now %h)",
                       dut.wr_gray_sync, last_seen_gray, last_pub_gray));
      end
      last_seen_gray = dut.wr_gray_sync;
    end
  end

  // +jump makes the published pointer skip an entry once, which the monitor
  // must report.
  initial begin : pointer_jump
    logic [PTR_BITS-1:0] jumped;
    if ($test$plusargs("jump")) begin
      wait (packets_committed > 20);
      @(posedge wr_clk);
      #0.02;
      jumped = gray_to_bin(dut.pub_gray) + 2'd2;
      force dut.pub_gray = jumped ^ (jumped >> 1);
      @(posedge wr_clk);
      #0.02;
      release dut.pub_gray;
    end
  end

  // RELEASED POINTER MONITOR

  // The read side publishes its released pointer under the same rule.
  logic [PTR_BITS-1:0] last_release_gray = '0;

  always @(posedge rd_clk) begin
    #0.01;
    if (!rd_rst_n) begin
      last_release_gray = '0;
    end else if (dut.rd_gray != last_release_gray) begin
      if ($countones(dut.rd_gray ^ last_release_gray) != 1
          || gray_to_bin(dut.rd_gray) != gray_to_bin(last_release_gray) + 1'b1) begin
        fail($sformatf("released pointer did not step by one entry: %h to %h",
                       last_release_gray, dut.rd_gray));
      end
      release_steps++;
      last_release_gray = dut.rd_gray;
    end
  end

  // +rd_jump makes the released pointer on its way to the writer skip an
  // entry once, and +publish_read publishes the local read pointer instead of
  // the released one. The monitors must report both. The first fault is put
  // in ahead of the Gray register because a value forced onto that register
  // is not seen by the monitor in Verilator.
  initial begin : release_faults
    if ($test$plusargs("rd_jump")) begin
      wait (packets_committed > 20);
      @(posedge rd_clk);
      #0.02;
      force dut.rd_pub_ptr = dut.rd_pub_ptr + 2'd2;
      @(posedge rd_clk);
      #0.02;
      release dut.rd_pub_ptr;
    end
    if ($test$plusargs("publish_read")) begin
      wait (packets_committed > 20);
      forever begin
        @(posedge rd_clk);
        #0.02;
        force dut.rd_gray = dut.rd_ptr ^ (dut.rd_ptr >> 1);
      end
    end
  end

  // FREE SPACE BOUND

  // Unwrapped models of the local write pointer and the released pointer.
  // wr_free must never count an entry that the reader has not released.
  int model_wr_ptr = 0;
  int model_commit_ptr = 0;
  int model_rd_ptr = 0;
  int model_release_ptr = 0;
  int both_up_cycles = 0;

  always @(posedge wr_clk) begin
    bit accept;
    accept = wr_en && (wr_free != '0);
    if (!wr_rst_n) begin
      model_wr_ptr = 0;
      model_commit_ptr = 0;
    end else begin
      if (wr_commit) begin
        model_commit_ptr = model_wr_ptr + int'(accept);
        model_wr_ptr = model_commit_ptr;
      end else if (wr_discard) begin
        model_wr_ptr = model_commit_ptr;
      end else begin
        model_wr_ptr = model_wr_ptr + int'(accept);
      end
    end
    both_up_cycles = (wr_rst_n && rd_rst_n) ? both_up_cycles + 1 : 0;
    #0.01;
    if (both_up_cycles > 8 && wr_free != '0
        && int'(wr_free) > DEPTH - (model_wr_ptr - model_release_ptr)) begin
      fail($sformatf("wr_free %0d counts past the released pointer (written %0d, released %0d)",
                     wr_free, model_wr_ptr, model_release_ptr));
    end
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      model_rd_ptr = 0;
      model_release_ptr = 0;
    end else begin
      model_rd_ptr = model_rd_ptr + int'(rd_en);
      if (rd_seek) begin
        model_rd_ptr = model_release_ptr + seek_offset;
      end
      if (rd_release) begin
        model_release_ptr = model_rd_ptr;
      end else if (rd_release_to) begin
        model_release_ptr = model_release_ptr + release_offset;
      end else if (rd_rewind) begin
        model_rd_ptr = model_release_ptr;
      end
      #0.01;
      if (rd_position != (ADDR_BITS + 1)'(model_rd_ptr)) begin
        fail($sformatf("rd_position %0d, expected %0d", rd_position, (ADDR_BITS + 1)'(model_rd_ptr)));
      end
    end
  end

  // WRITER

  int  reset_phase = 0;      // 1: write side reset first, 2: read side first

  task automatic wr_idle();
    wr_en = 1'b0;
    wr_patch_en = 1'b0;
    wr_commit = 1'b0;
    wr_discard = 1'b0;
  endtask

  task automatic write_packet(input int packet_id);
    int          payload;
    int          discard_at;
    bit          patch_early;
    logic [31:0] header;
    logic [31:0] entry;
    entry_t      pending[$];
    int          i;

    payload = ($urandom % 4 == 0) ? 1 + $urandom % 4 : 1 + $urandom % MAX_PAYLOAD;
    discard_at = ($urandom % 7 == 0) ? $urandom % (payload + 2) : -1;
    patch_early = $urandom % 3 == 0;
    header = {8'hA5, packet_id[7:0], 16'(payload)};

    i = 0;
    while (i <= payload) begin
      if (!wr_rst_n) begin
        return;
      end
      wr_idle();
      if (wr_free != '0 && $urandom % 8 != 0) begin
        entry = (i == 0) ? 32'hFFFF_0000 : $urandom;
        wr_en = 1'b1;
        wr_data = entry;
        if (i == discard_at) begin
          wr_discard = 1'b1;
        end
        pending.push_back('{data: (i == 0) ? header : entry, last: i == payload});
        i++;
      end
      @(negedge wr_clk);
      if (wr_discard && wr_rst_n) begin
        wr_idle();
        packets_discarded++;
        return;
      end
    end
    wr_idle();
    if (discard_at == payload + 1) begin
      wr_discard = 1'b1;
      @(negedge wr_clk);
      wr_idle();
      packets_discarded++;
      return;
    end

    if (patch_early) begin
      wr_patch_en = 1'b1;
      wr_patch_data = header;
      @(negedge wr_clk);
      wr_idle();
      repeat ($urandom % 3) @(negedge wr_clk);
      wr_commit = 1'b1;
    end else begin
      wr_patch_en = 1'b1;
      wr_patch_data = header;
      wr_commit = 1'b1;
    end
    @(negedge wr_clk);
    wr_idle();
    if (!wr_rst_n) begin
      return;
    end

    foreach (pending[k]) begin
      entry_t item;
      item = pending[k];
      if (entries_written == corrupt_at) begin
        item.data[5] = ~item.data[5];
      end
      stream.push_back(item);
      entries_written++;
    end
    packets_committed++;
    if (pending.size() > largest_commit) begin
      largest_commit = pending.size();
    end
  endtask

  initial begin : writer
    int packet_id = 0;
    @(posedge wr_rst_n);
    @(negedge wr_clk);
    while (packet_id < PACKETS) begin
      if (!wr_rst_n) begin
        wr_idle();
        @(posedge wr_rst_n);
        // A write in the first cycle after release must be refused.
        @(negedge wr_clk);
        if (wr_free != '0) begin
          fail("wr_free not 0 in the first cycle after write-side reset");
        end
        wr_en = 1'b1;
        wr_data = 32'hBAD0_0001;
        wr_commit = 1'b1;
        @(negedge wr_clk);
        wr_idle();
        refused_after_reset++;
        continue;
      end
      write_packet(packet_id);
      packet_id++;

      // An idle gap ends at a reset, so the first cycle after it is tried
      if ($urandom % 4 == 0) begin
        repeat ($urandom % 20) begin
          if (!wr_rst_n) begin
            break;
          end
          @(negedge wr_clk);
        end
      end
    end
    wr_idle();
    traffic_done = 1'b1;
  end

  // READER

  logic [1:0] request_pipe = '0;
  entry_t     request_item [2];
  bit         finish_record = 1'b0;  // ingress rule: read on while the writer is reset
  bit         inside_record = 1'b0;
  bit         released_inside = 1'b0;
  int         throttle = 0;

  initial begin : reader
    bit was_in_reset = 1'b0;
    @(posedge rd_rst_n);
    forever begin
      @(negedge rd_clk);
      rd_en = 1'b0;
      rd_release = 1'b1;
      rd_rewind = 1'b0;
      rd_release_to = 1'b0;
      rd_seek = 1'b0;

      if (!rd_rst_n) begin
        request_pipe = '0;
        read_offset = 0;
        inside_record = 1'b0;
        released_inside = 1'b0;
        was_in_reset = 1'b1;
        continue;
      end

      // first cycle after the read side leaves reset
      if (was_in_reset && rd_count != '0) begin
        fail($sformatf("rd_count %0d in the first cycle after read-side reset", rd_count));
      end
      was_in_reset = 1'b0;

      // data return, exactly two cycles after the request, also for a
      // request that has since been rewound
      if (rd_valid != request_pipe[1]) begin
        fail($sformatf("rd_valid %0b, request two cycles earlier %0b", rd_valid, request_pipe[1]));
      end
      if (rd_valid && request_pipe[1]) begin
        if (rd_data !== request_item[1].data) begin
          fail($sformatf("read %h, expected %h", rd_data, request_item[1].data));
        end
        entries_read++;
      end
      request_pipe = {request_pipe[0], 1'b0};
      request_item[1] = request_item[0];

      // rd_count counts from the local read pointer
      if (int'(rd_count) > stream.size() - read_offset) begin
        fail($sformatf("rd_count %0d with %0d committed entries not requested",
                       rd_count, stream.size() - read_offset));
      end

      if (throttle > 0) begin
        throttle--;
      end else if (!traffic_done && $urandom % 64 == 0) begin
        throttle = $urandom % 300;
      end

      if (finish_record) begin
        if (inside_record && read_offset < stream.size()) begin
          rd_en = 1'b1;
        end
      end else if (rd_count != '0 && throttle == 0 && $urandom % 4 != 0) begin
        rd_en = 1'b1;
      end

      if (rd_en) begin
        entry_t item;
        item = stream[read_offset];
        read_offset++;
        inside_record = !item.last;
        request_item[0] = item;
        request_pipe[0] = 1'b1;
      end

      // Release and rewind at random points, inside records too. A request
      // in the same cycle belongs to the release or is rewound with the rest.
      if (rewind_mode && !finish_record) begin
        rd_release = $urandom % 12 == 0;
        rd_rewind = $urandom % 40 == 0;
      end
      if (rd_release) begin
        if (read_offset != 0) begin
          release_count++;
        end
        repeat (read_offset) void'(stream.pop_front());
        read_offset = 0;
        released_inside = inside_record;
      end else if (rd_rewind) begin
        if (read_offset != 0) begin
          rewind_count++;
          entries_reread += read_offset;
          if (inside_record) begin
            partial_rewinds++;
          end
        end
        read_offset = 0;
        inside_record = released_inside;
      end

      // Seek back over requested entries, or ahead again as far as entries
      // were requested, so that every entry is read at least once. Or release
      // part of what was requested. Both in cycles without a request.
      if (read_offset > furthest_offset) furthest_offset = read_offset;
      if (rd_release || rd_rewind) furthest_offset = read_offset;
      if (rewind_mode && !finish_record && !rd_en && !rd_release && !rd_rewind) begin
        if ($urandom % 30 == 0) begin
          seek_offset = $urandom % (furthest_offset + 1);
          rd_seek = 1'b1;
          rd_seek_ptr = (ADDR_BITS + 1)'(model_release_ptr + seek_offset + int'(seek_off));
          if (seek_offset != read_offset) seek_count++;
          read_offset = seek_offset;
          inside_record = (seek_offset == 0) ? released_inside : !stream[seek_offset - 1].last;
        end else if ($urandom % 30 == 0 && read_offset != 0) begin
          release_offset = 1 + $urandom % read_offset;
          rd_release_to = 1'b1;
          rd_release_ptr = (ADDR_BITS + 1)'(model_release_ptr + release_offset);
          release_to_count++;
          released_inside = !stream[release_offset - 1].last;
          repeat (release_offset) void'(stream.pop_front());
          read_offset = read_offset - release_offset;
          furthest_offset = furthest_offset - release_offset;
        end
      end
    end
  end

  // RESET CHECKS

  // Once the other side's reset has had time to cross, the FIFO must report
  // full to the writer and empty to the reader.
  int wr_reset_age = 0;
  int rd_reset_age = 0;

  always @(negedge rd_clk) begin
    wr_reset_age = wr_rst_n ? 0 : wr_reset_age + 1;
    if (wr_reset_age > 3 && rd_count != '0) begin
      fail($sformatf("rd_count %0d while the write side is in reset", rd_count));
    end
  end

  always @(negedge wr_clk) begin
    rd_reset_age = rd_rst_n ? 0 : rd_reset_age + 1;
    if (rd_reset_age > 3 && wr_free != '0) begin
      fail($sformatf("wr_free %0d while the read side is in reset", wr_free));
    end
  end

  task automatic clear_model();
    stream.delete();
    read_offset = 0;
  endtask

  // SEQUENCE

  initial begin : sequence_control
    real release_gap;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("corrupt=%d", corrupt_at)) begin
      $display("corrupting the model copy of entry %0d", corrupt_at);
    end
    rewind_mode = $test$plusargs("rewind");
    seek_off = $test$plusargs("seek_off");

    #(3 * WR_PERIOD + 3 * RD_PERIOD);
    wr_rst_n = 1'b1;
    #(RD_PERIOD * 1.3);
    rd_rst_n = 1'b1;

    // write side alone, in mid-traffic, as for an ingress FIFO
    wait (packets_committed > PACKETS / 4);
    #(WR_PERIOD * ($urandom % 50) + 0.37);
    finish_record = 1'b1;
    wr_rst_n = 1'b0;
    $display("%0t: write side reset alone", $time);
    #(RD_PERIOD * 20);
    wait (!inside_record);
    #(RD_PERIOD * 4);
    rd_rst_n = 1'b0;
    finish_record = 1'b0;
    #(RD_PERIOD * 3);
    clear_model();
    wr_rst_n = 1'b1;
    #(RD_PERIOD * 7 + 0.21);
    rd_rst_n = 1'b1;

    // read side alone, as for an egress FIFO
    wait (packets_committed > PACKETS / 2);
    #(RD_PERIOD * ($urandom % 50) + 0.53);
    rd_rst_n = 1'b0;
    $display("%0t: read side reset alone", $time);
    #(WR_PERIOD * 30);
    wr_rst_n = 1'b0;
    #(WR_PERIOD * 3);
    clear_model();
    release_gap = RD_PERIOD * 5 + 0.11;
    rd_rst_n = 1'b1;
    #(release_gap);
    wr_rst_n = 1'b1;

    // drain
    wait (traffic_done);
    for (int cycle = 0; cycle < 20 * DEPTH && stream.size() != 0; cycle++) begin
      @(negedge rd_clk);
    end
    #(RD_PERIOD * 20);

    // A last release of many entries reaches the writer one entry per cycle
    for (int cycle = 0; cycle < DEPTH && wr_free != DEPTH; cycle++) begin
      @(negedge rd_clk);
    end
    if (stream.size() != 0) begin
      fail($sformatf("%0d committed entries never read and released", stream.size()));
    end
    if (rd_count != '0) begin
      fail($sformatf("rd_count %0d after draining", rd_count));
    end
    if (wr_free != DEPTH) begin
      fail($sformatf("wr_free %0d after draining, expected %0d", wr_free, DEPTH));
    end
    if (largest_commit < 100) begin
      fail($sformatf("largest commit only %0d entries", largest_commit));
    end
    if (packets_discarded == 0 || refused_after_reset != 2) begin
      fail($sformatf("discards %0d, refused first-cycle writes %0d", packets_discarded, refused_after_reset));
    end
    if (rewind_mode && (rewind_count < 50 || partial_rewinds < 20)) begin
      fail($sformatf("only %0d rewinds, %0d of them inside a record", rewind_count, partial_rewinds));
    end
    if (rewind_mode && (seek_count < 50 || release_to_count < 50)) begin
      fail($sformatf("only %0d seeks and %0d releases to a position", seek_count, release_to_count));
    end

    $display("entries written %0d read %0d, packets committed %0d discarded %0d, largest commit %0d, pointer steps %0d",
             entries_written, entries_read, packets_committed, packets_discarded, largest_commit, gray_steps);
    if (rewind_mode) begin
      $display("releases %0d, rewinds %0d (%0d inside a record, %0d entries read again), released pointer steps %0d",
               release_count, rewind_count, partial_rewinds, entries_reread, release_steps);
      $display("seeks %0d, releases to a position %0d", seek_count, release_to_count);
    end
    if (errors == 0) begin
      $display("PASS packet_fifo ADDR_BITS=%0d CORE_WRITES=%0d wr %.3f ns rd %.3f ns%s",
               ADDR_BITS, CORE_WRITES, WR_PERIOD, RD_PERIOD, rewind_mode ? " rewind" : "");
      $finish;
    end else begin
      $display("FAIL packet_fifo: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin : watchdog
    #(PACKETS * MAX_PAYLOAD * (WR_PERIOD + RD_PERIOD) * 4);
    $display("FAIL packet_fifo: watchdog, %0d packets committed", packets_committed);
    $fatal(1);
  end

endmodule
