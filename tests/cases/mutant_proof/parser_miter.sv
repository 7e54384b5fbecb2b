// The Ethernet record parser and its mutated copy on the same inputs.
module parser_miter #(
  parameter logic [31:0] HIDDEN = 32'h0000_F000    // patch bits left out of the comparison
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        stop,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_index,
  input  logic [9:0]  wr_free
);

  logic [2:0]  original_queue_free;
  logic        original_wr_en;
  logic [31:0] original_wr_data;
  logic        original_patch_en;
  logic [31:0] original_patch_data;
  logic        original_commit;
  logic        original_discard;
  logic [2:0]  mutant_queue_free;
  logic        mutant_wr_en;
  logic [31:0] mutant_wr_data;
  logic        mutant_patch_en;
  logic [31:0] mutant_patch_data;
  logic        mutant_commit;
  logic        mutant_discard;

  record_parser #(.QUEUE_DEPTH(6)) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .stop          (stop),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_index    (word_index),
    .queue_free    (original_queue_free),
    .wr_en         (original_wr_en),
    .wr_data       (original_wr_data),
    .wr_patch_en   (original_patch_en),
    .wr_patch_data (original_patch_data),
    .wr_commit     (original_commit),
    .wr_discard    (original_discard),
    .wr_free       (wr_free)
  );

  record_parser_mutant #(.QUEUE_DEPTH(6)) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .stop          (stop),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_index    (word_index),
    .queue_free    (mutant_queue_free),
    .wr_en         (mutant_wr_en),
    .wr_data       (mutant_wr_data),
    .wr_patch_en   (mutant_patch_en),
    .wr_patch_data (mutant_patch_data),
    .wr_commit     (mutant_commit),
    .wr_discard    (mutant_discard),
    .wr_free       (wr_free)
  );

  // START FROM RESET
  // Registers without reset start equal, as in one chip.

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      for (int i = 0; i < 6; i++) begin
        assume (u_mutant.queue_data[i] == u_original.queue_data[i]);
        assume (u_mutant.queue_index[i] == u_original.queue_index[i]);
      end
      assume (u_mutant.low_data == u_original.low_data);
      assume (u_mutant.low_index == u_original.low_index);
      assume (u_mutant.high_data == u_original.high_data);
      assume (u_mutant.high_index == u_original.high_index);
      assume (u_mutant.wr_data == u_original.wr_data);
      assume (u_mutant.wr_patch_data == u_original.wr_patch_data);
    end
  end

  // SAME OUTPUTS

  logic [31:0] compared;

  assign compared = ~HIDDEN;

  always_comb begin
    if (started) begin
      assert (mutant_queue_free == original_queue_free);
      assert (mutant_wr_en == original_wr_en);
      assert (mutant_wr_data == original_wr_data);
      assert (mutant_patch_en == original_patch_en);
      assert ((mutant_patch_data & compared) == (original_patch_data & compared));
      assert (mutant_commit == original_commit);
      assert (mutant_discard == original_discard);
    end
  end

  // INDUCTION INVARIANTS
  // Every register but kind is equal in the two copies, and the queue
  // pointers stay inside the queue.

  always_comb begin
    if (started) begin
      assert (u_mutant.queue_head == u_original.queue_head);
      assert (u_mutant.queue_tail == u_original.queue_tail);
      assert (u_mutant.queue_count == u_original.queue_count);
      assert (u_original.queue_head < 3'd6);
      assert (u_original.queue_tail < 3'd6);
      for (int i = 0; i < 6; i++) begin
        assert (u_mutant.queue_data[i] == u_original.queue_data[i]);
        assert (u_mutant.queue_index[i] == u_original.queue_index[i]);
      end
      assert (u_mutant.low_data == u_original.low_data);
      assert (u_mutant.low_index == u_original.low_index);
      assert (u_mutant.low_valid == u_original.low_valid);
      assert (u_mutant.high_data == u_original.high_data);
      assert (u_mutant.high_index == u_original.high_index);
      assert (u_mutant.high_valid == u_original.high_valid);
      assert (u_mutant.offset == u_original.offset);
      assert (u_mutant.state == u_original.state);
      assert (u_mutant.writing == u_original.writing);
      assert (u_mutant.length == u_original.length);
      assert (u_mutant.remaining == u_original.remaining);
      assert (u_mutant.chunk == u_original.chunk);
    end
  end

endmodule
