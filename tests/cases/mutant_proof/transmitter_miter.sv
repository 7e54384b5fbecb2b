// Two RMII transmitters, the second given other header bits while in HEADER.
module transmitter_miter #(
  parameter logic [31:0] HIDDEN = 32'h0000_F000    // header bits replaced in the second copy
) (
  input  logic        clk_ref,
  input  logic        rst_n,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic [9:0]  rd_count,
  input  logic [31:0] other_bits
);

  localparam logic [2:0] HEADER = 3'd1;

  logic [1:0]  original_txd;
  logic        original_tx_en;
  logic        original_rd_en;
  logic        original_frame;
  logic [1:0]  other_txd;
  logic        other_tx_en;
  logic        other_rd_en;
  logic        other_frame;
  logic [31:0] other_data;

  rmii_tx u_original (
    .clk_ref   (clk_ref),
    .rst_n     (rst_n),
    .eth_txd   (original_txd),
    .eth_tx_en (original_tx_en),
    .rd_en     (original_rd_en),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_count  (rd_count),
    .frame     (original_frame)
  );

  assign other_data = (u_original.state == HEADER) ? ((rd_data & ~HIDDEN) | (other_bits & HIDDEN)) : rd_data;

  rmii_tx u_other (
    .clk_ref   (clk_ref),
    .rst_n     (rst_n),
    .eth_txd   (other_txd),
    .eth_tx_en (other_tx_en),
    .rd_en     (other_rd_en),
    .rd_valid  (rd_valid),
    .rd_data   (other_data),
    .rd_count  (rd_count),
    .frame     (other_frame)
  );

  // START FROM RESET
  // Registers without reset start equal, as in one chip.

  logic started = 1'b0;

  always_ff @(posedge clk_ref) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_other.entry == u_original.entry);
      assume (u_other.entry_next == u_original.entry_next);
    end
  end

  // SAME OUTPUTS

  always_comb begin
    if (started) begin
      assert (other_txd == original_txd);
      assert (other_tx_en == original_tx_en);
      assert (other_rd_en == original_rd_en);
      assert (other_frame == original_frame);
    end
  end

  // INDUCTION INVARIANTS
  // Every register is equal in the two copies.

  always_comb begin
    if (started) begin
      assert (u_other.state == u_original.state);
      assert (u_other.length == u_original.length);
      assert (u_other.entries_left == u_original.entries_left);
      assert (u_other.byte_count == u_original.byte_count);
      assert (u_other.entry == u_original.entry);
      assert (u_other.entry_next == u_original.entry_next);
      assert (u_other.shift == u_original.shift);
      assert (u_other.dibit == u_original.dibit);
      assert (u_other.sending == u_original.sending);
      assert (u_other.gap == u_original.gap);
      assert (u_other.crc == u_original.crc);
    end
  end

endmodule
