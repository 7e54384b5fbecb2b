// Asynchronous packet FIFO on a two-port SRAM, published a whole record at a time.
module packet_fifo #(
  parameter int   ADDR_BITS   = 9,
  parameter logic CORE_WRITES = 1'b0
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,

  input  logic                 wr_en,
  input  logic [31:0]          wr_data,
  input  logic                 wr_patch_en,
  input  logic [31:0]          wr_patch_data,
  input  logic                 wr_commit,
  input  logic                 wr_discard,
  output logic [ADDR_BITS:0]   wr_free,

  input  logic                 rd_en,
  input  logic                 rd_release,
  input  logic                 rd_rewind,
  input  logic                 rd_release_to,
  input  logic [ADDR_BITS:0]   rd_release_ptr,
  input  logic                 rd_seek,
  input  logic [ADDR_BITS:0]   rd_seek_ptr,
  output logic [ADDR_BITS:0]   rd_position,
  output logic                 rd_valid,
  output logic [31:0]          rd_data,
  output logic [ADDR_BITS:0]   rd_count,

  input  logic                 bist_en,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic                 bist_fail
);

  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam logic [PTR_BITS-1:0] DEPTH = PTR_BITS'(1 << ADDR_BITS);

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // DOMAIN CROSSINGS

  logic                 wr_side_up;    // low while the write side is in reset
  logic                 rd_side_up;    // low while the read side is in reset
  logic [PTR_BITS-1:0]  pub_gray;      // published write pointer
  logic [PTR_BITS-1:0]  rd_gray;       // published released pointer

  // WRITE SIDE

  logic                 rd_side_up_w;  // read side out of reset, seen on wr_clk
  logic [PTR_BITS-1:0]  wr_ptr;
  logic [PTR_BITS-1:0]  commit_ptr;
  logic [PTR_BITS-1:0]  pub_ptr;
  logic [PTR_BITS-1:0]  rd_gray_sync;
  logic [PTR_BITS-1:0]  rd_bin_w;
  logic                 wr_accept;
  logic [PTR_BITS-1:0]  wr_ptr_next;
  logic [PTR_BITS-1:0]  pub_ptr_next;

  logic                 wr_ram_men;
  logic [ADDR_BITS-1:0] wr_ram_addr;
  logic [31:0]          wr_ram_din;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_side_up <= 1'b0;
    end else begin
      wr_side_up <= 1'b1;
    end
  end

  sync_2ff u_sync_rd_up (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_side_up),
    .q     (rd_side_up_w)
  );

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync_rd_gray
    sync_2ff u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  // Writes are refused while wr_free is 0, which also covers the read side
  // being in reset.
  assign wr_accept = wr_en & (wr_free != '0);

  // A commit in the same cycle as a discard wins.
  always_comb begin
    if (wr_discard && !wr_commit) begin
      wr_ptr_next = commit_ptr;
    end else begin
      wr_ptr_next = wr_ptr + PTR_BITS'(wr_accept);
    end
  end

  assign pub_ptr_next = pub_ptr + PTR_BITS'(pub_ptr != commit_ptr);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      commit_ptr <= '0;
      pub_ptr <= '0;
      pub_gray <= '0;
      rd_bin_w <= '0;
      wr_free <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      if (wr_commit) begin
        commit_ptr <= wr_ptr + PTR_BITS'(wr_accept);
      end
      pub_ptr <= pub_ptr_next;
      pub_gray <= to_gray(pub_ptr_next);
      rd_bin_w <= from_gray(rd_gray_sync);
      if (rd_side_up_w) begin
        wr_free <= rd_bin_w + DEPTH - wr_ptr_next;
      end else begin
        wr_free <= '0;
      end
    end
  end

  // Write port pins come from flops. The entry reaches the array one cycle
  // after the request, no later than the published pointer passes it.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ram_men <= 1'b0;
    end else begin
      wr_ram_men <= wr_accept | wr_patch_en;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_patch_en) begin
      wr_ram_addr <= commit_ptr[ADDR_BITS-1:0];
      wr_ram_din <= wr_patch_data;
    end else if (wr_accept) begin
      wr_ram_addr <= wr_ptr[ADDR_BITS-1:0];
      wr_ram_din <= wr_data;
    end
  end

  // READ SIDE

  logic                 wr_side_up_r;  // write side out of reset, seen on rd_clk
  logic [PTR_BITS-1:0]  rd_ptr;        // local read pointer
  logic [PTR_BITS-1:0]  rd_ptr_next;
  logic [PTR_BITS-1:0]  rd_ptr_advanced;
  logic [PTR_BITS-1:0]  release_ptr;
  logic [PTR_BITS-1:0]  release_ptr_next;
  logic [PTR_BITS-1:0]  rd_pub_ptr;
  logic [PTR_BITS-1:0]  rd_pub_ptr_next;
  logic [PTR_BITS-1:0]  wr_gray_sync;
  logic [PTR_BITS-1:0]  wr_bin_r;
  logic                 rd_ram_men;
  logic                 rd_pending;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_side_up <= 1'b0;
    end else begin
      rd_side_up <= 1'b1;
    end
  end

  sync_2ff u_sync_wr_up (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_side_up),
    .q     (wr_side_up_r)
  );

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync_wr_gray
    sync_2ff u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (pub_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  // Reads are not checked against rd_count: an ingress reader finishes its
  // record while the write side is in reset and rd_count is 0.
  assign rd_ram_men = rd_en & rd_side_up;
  assign rd_ptr_advanced = rd_ptr + PTR_BITS'(rd_ram_men);

  // A release in the same cycle as a rewind wins, and a request in the
  // release cycle is part of the release. A seek never meets a request.
  always_comb begin
    if (rd_release) begin
      release_ptr_next = rd_ptr_advanced;
    end else if (rd_release_to) begin
      release_ptr_next = rd_release_ptr;
    end else begin
      release_ptr_next = release_ptr;
    end
  end

  always_comb begin
    if (rd_rewind && !rd_release) begin
      rd_ptr_next = release_ptr;
    end else if (rd_seek) begin
      rd_ptr_next = rd_seek_ptr;
    end else begin
      rd_ptr_next = rd_ptr_advanced;
    end
  end

  assign rd_position = rd_ptr;

  // The writer sees the released pointer one entry per cycle, as the reader
  // sees the committed one.
  assign rd_pub_ptr_next = rd_pub_ptr + PTR_BITS'(rd_pub_ptr != release_ptr_next);

  // The reset status takes one stage less than the pointer, so rd_count
  // drops to 0 before a pointer cleared by a write-side reset arrives.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      release_ptr <= '0;
      rd_pub_ptr <= '0;
      rd_gray <= '0;
      wr_bin_r <= '0;
      rd_count <= '0;
      rd_pending <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_ptr <= rd_ptr_next;
      release_ptr <= release_ptr_next;
      rd_pub_ptr <= rd_pub_ptr_next;
      rd_gray <= to_gray(rd_pub_ptr_next);
      wr_bin_r <= from_gray(wr_gray_sync);
      if (wr_side_up_r) begin
        rd_count <= wr_bin_r - rd_ptr_next;
      end else begin
        rd_count <= '0;
      end
      rd_pending <= rd_ram_men;
      rd_valid <= rd_pending;
    end
  end

  // SRAM

  // Port B is on clk_core, which also runs BIST.
  logic                 a_clk;
  logic                 a_men;
  logic                 a_wen;
  logic                 a_ren;
  logic [ADDR_BITS-1:0] a_addr;
  logic [31:0]          a_din;
  logic [31:0]          a_dout;
  logic                 b_clk;
  logic                 b_men;
  logic                 b_wen;
  logic                 b_ren;
  logic [ADDR_BITS-1:0] b_addr;
  logic [31:0]          b_din;
  logic [31:0]          b_dout;

  // The read port's data inputs are tied low, so no timing path runs from the
  // write clock into the read port's pins.
  if (CORE_WRITES) begin : g_core_writes
    assign a_clk = rd_clk;
    assign a_men = rd_ram_men;
    assign a_wen = 1'b0;
    assign a_ren = 1'b1;
    assign a_addr = rd_ptr[ADDR_BITS-1:0];
    assign a_din = '0;
    assign b_clk = wr_clk;
    assign b_men = wr_ram_men;
    assign b_wen = 1'b1;
    assign b_ren = 1'b0;
    assign b_addr = wr_ram_addr;
    assign b_din = wr_ram_din;
    assign rd_data = a_dout;
  end else begin : g_core_reads
    assign a_clk = wr_clk;
    assign a_men = wr_ram_men;
    assign a_wen = 1'b1;
    assign a_ren = 1'b0;
    assign a_addr = wr_ram_addr;
    assign a_din = wr_ram_din;
    assign b_clk = rd_clk;
    assign b_men = rd_ram_men;
    assign b_wen = 1'b0;
    assign b_ren = 1'b1;
    assign b_addr = rd_ptr[ADDR_BITS-1:0];
    assign b_din = '0;
    assign rd_data = b_dout;
  end

  if (ADDR_BITS == 9) begin : g_ram_512
    sram_2p_512x32 u_ram (
      .a_clk      (a_clk),
      .a_men      (a_men),
      .a_wen      (a_wen),
      .a_ren      (a_ren),
      .a_addr     (a_addr),
      .a_din      (a_din),
      .a_dout     (a_dout),
      .b_clk      (b_clk),
      .b_men      (b_men),
      .b_wen      (b_wen),
      .b_ren      (b_ren),
      .b_addr     (b_addr),
      .b_din      (b_din),
      .b_dout     (b_dout),
      .bist_en    (bist_en),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail)
    );
  end else begin : g_ram_256
    sram_2p_256x32 u_ram (
      .a_clk      (a_clk),
      .a_men      (a_men),
      .a_wen      (a_wen),
      .a_ren      (a_ren),
      .a_addr     (a_addr),
      .a_din      (a_din),
      .a_dout     (a_dout),
      .b_clk      (b_clk),
      .b_men      (b_men),
      .b_wen      (b_wen),
      .b_ren      (b_ren),
      .b_addr     (b_addr),
      .b_din      (b_din),
      .b_dout     (b_dout),
      .bist_en    (bist_en),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail)
    );
  end

endmodule
