// The USB record reader and its mutated copy on one USB TX FIFO read port.
module reader_miter #(
  parameter logic STRICT = 1'b1,
  parameter logic HELPERS = 1'b1
) (
  input  logic        ulpi_clk,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        fetch,
  input  logic        hold_data,
  input  logic        sender_rd_en,

  input  logic        rd_release,
  input  logic        rd_rewind,
  input  logic        rd_release_to,
  input  logic [9:0]  rd_release_ptr,
  input  logic        rd_seek,
  input  logic [9:0]  rd_seek_ptr,

  input  logic        wr_en,
  input  logic [31:0] wr_data,
  input  logic        wr_patch_en,
  input  logic [31:0] wr_patch_data,
  input  logic        wr_commit,
  input  logic        wr_discard
);

  logic        original_idle;
  logic        original_valid;
  logic [3:0]  original_kind;
  logic [11:0] original_length;
  logic [23:0] original_bytes;
  logic        original_rd_en;
  logic        mutant_idle;
  logic        mutant_valid;
  logic [3:0]  mutant_kind;
  logic [11:0] mutant_length;
  logic [23:0] mutant_bytes;
  logic        mutant_rd_en;

  logic        rd_valid;
  logic [31:0] rd_data;
  logic [9:0]  rd_count;
  logic [9:0]  rd_position;
  logic [9:0]  wr_free;
  logic        bist_fail;

  usb_record_reader u_original (
    .ulpi_clk      (ulpi_clk),
    .rst_n         (rst_n),
    .fetch         (fetch),
    .hold_data     (hold_data),
    .idle          (original_idle),
    .record_valid  (original_valid),
    .record_kind   (original_kind),
    .record_length (original_length),
    .record_bytes  (original_bytes),
    .rd_en         (original_rd_en),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_count      (rd_count)
  );

  usb_record_reader_mutant u_mutant (
    .ulpi_clk      (ulpi_clk),
    .rst_n         (rst_n),
    .fetch         (fetch),
    .hold_data     (hold_data),
    .idle          (mutant_idle),
    .record_valid  (mutant_valid),
    .record_kind   (mutant_kind),
    .record_length (mutant_length),
    .record_bytes  (mutant_bytes),
    .rd_en         (mutant_rd_en),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_count      (rd_count)
  );

  // The FIFO follows the original reader, which is exact up to the first
  // cycle in which the two readers' outputs differ.
  packet_fifo #(.ADDR_BITS(9), .CORE_WRITES(1'b1)) u_fifo (
    .wr_clk         (clk_core),
    .wr_rst_n       (core_rst_n),
    .rd_clk         (ulpi_clk),
    .rd_rst_n       (rst_n),
    .wr_en          (wr_en),
    .wr_data        (wr_data),
    .wr_patch_en    (wr_patch_en),
    .wr_patch_data  (wr_patch_data),
    .wr_commit      (wr_commit),
    .wr_discard     (wr_discard),
    .wr_free        (wr_free),
    .rd_en          (original_rd_en | sender_rd_en),
    .rd_release     (rd_release),
    .rd_rewind      (rd_rewind),
    .rd_release_to  (rd_release_to),
    .rd_release_ptr (rd_release_ptr),
    .rd_seek        (rd_seek),
    .rd_seek_ptr    (rd_seek_ptr),
    .rd_position    (rd_position),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_count       (rd_count),
    .bist_en        (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (9'd0),
    .bist_data      (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (bist_fail)
  );

  // START FROM RESET

  logic started = 1'b0;

  always_ff @(posedge ulpi_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // PACKET SENDER TAKES TURNS
  // A sender read falls only while the reader is idle and not fetching, and
  // the reader does not fetch in the next cycle either. STRICT = 0 drops the
  // second half.

  logic sender_read_before;

  always_ff @(posedge ulpi_clk) begin
    sender_read_before <= sender_rd_en;
  end

  always_comb begin
    if (sender_rd_en) begin
      assume (original_idle && !fetch);
    end
    if (STRICT && started && sender_read_before) begin
      assume (!fetch);
    end
  end

  // SAME OUTPUTS

  always_comb begin
    if (started) begin
      assert (mutant_idle == original_idle);
      assert (mutant_valid == original_valid);
      assert (mutant_kind == original_kind);
      assert (mutant_length == original_length);
      assert (mutant_bytes == original_bytes);
      assert (mutant_rd_en == original_rd_en);
    end
  end

  // INDUCTION INVARIANTS
  // Each is proved along with the claim, so that the induction step starts
  // only from states that agree with them. HELPERS = 0 leaves them out.

  logic       header_first;    // first cycle of READ_HEADER
  logic [9:0] outstanding;
  logic [10:0] unread;

  always_ff @(posedge ulpi_clk) begin
    header_first <= rst_n && fetch && original_idle;
  end

  assign outstanding = u_original.requested - u_original.received;
  assign unread = (u_original.entries == u_original.received) ? 11'd1024
                  : 11'(u_original.entries - u_original.received);

  always_comb begin
    if (HELPERS && started) begin
      assert (u_mutant.read_state == u_original.read_state);
      assert (u_mutant.requested == u_original.requested);
      assert (u_mutant.entries == u_original.entries);
      assert (u_mutant.requested_last == u_original.requested_last);
      if (u_original.read_state != 2'd1) begin
        assert (u_mutant.received == u_original.received);
      end
      if (u_original.read_state == 2'd1 && !header_first) begin
        assert (u_mutant.received == 10'd0);
        assert (!u_fifo.rd_pending);
      end
      if (header_first && rst_n) begin
        assert (u_original.read_state == 2'd1);
        assert (!rd_valid);
      end
      if (u_original.read_state == 2'd0 && u_fifo.rd_pending) begin
        assert (sender_read_before);
      end
      if (u_original.read_state == 2'd2) begin
        assert (outstanding == 10'(u_fifo.rd_pending) + 10'(rd_valid));
        assert (11'(outstanding) <= unread);
      end
      assert (u_original.read_state != 2'd3);
    end
  end

endmodule
