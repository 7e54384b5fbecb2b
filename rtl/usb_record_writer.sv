// Writes USB records into the USB RX FIFO, one entry per cycle at most.
module usb_record_writer (
  input  logic        ulpi_clk,
  input  logic        rst_n,

  input  logic        short_request,   // record of 1 to 3 bytes, committed alone
  input  logic [3:0]  short_kind,
  input  logic [1:0]  short_length,
  input  logic [23:0] short_bytes,
  input  logic        short_close,     // the encapsulator closes its segment after it

  input  logic        byte_valid,      // data record bytes, the first opens it
  input  logic [7:0]  byte_data,
  input  logic        close_request,
  input  logic        drop_request,

  output logic        idle,
  output logic        committed,       // data record published

  output logic        wr_en,
  output logic [31:0] wr_data,
  output logic        wr_patch_en,
  output logic [31:0] wr_patch_data,
  output logic        wr_commit,
  output logic        wr_discard
);

  import shebelle_pkg::*;

  localparam int MAX_DATA_LENGTH = 515;

  // SHORT RECORD

  logic [1:0]  short_step;   // 0 none, 1 header, 2 payload
  logic [3:0]  held_kind;
  logic        held_close;
  logic [1:0]  held_length;
  logic [23:0] held_bytes;

  // DATA RECORD

  logic        open;
  logic        reserve_pending;
  logic        entry_pending;
  logic [31:0] entry_data;
  logic [23:0] assemble;
  logic [1:0]  assemble_count;
  logic [9:0]  length;
  logic        closing;

  logic take_byte;
  logic short_write;
  logic reserve_write;
  logic entry_write;
  logic flush_partial;
  logic patch_write;

  assign take_byte = byte_valid && !closing && (length != 10'(MAX_DATA_LENGTH));

  // Short records go first, so a token record always lands ahead of the data
  // record that opened in the same cycle, and the patch finds its header.
  assign short_write = (short_step != 2'd0);
  assign reserve_write = !short_write && reserve_pending && !short_request;
  assign entry_write = !short_write && !reserve_pending && entry_pending;
  assign flush_partial = closing && !entry_pending && (assemble_count != 2'd0);
  assign patch_write = closing && !short_write && !reserve_pending && !entry_pending && (assemble_count == 2'd0);

  assign idle = (short_step == 2'd0) && !open;

  // FIFO PORT

  always_comb begin
    wr_en = 1'b0;
    wr_data = 32'h0000_0000;
    wr_commit = 1'b0;
    if (short_step == 2'd1) begin
      wr_en = 1'b1;
      wr_data = {15'h0000, held_close, held_kind, 10'd0, held_length};
    end else if (short_step == 2'd2) begin
      wr_en = 1'b1;
      wr_data = {8'h00, held_bytes};
      wr_commit = 1'b1;
    end else if (reserve_write) begin
      wr_en = 1'b1;
    end else if (entry_write) begin
      wr_en = 1'b1;
      wr_data = entry_data;
    end
    if (patch_write) begin
      wr_commit = 1'b1;
    end
  end

  assign wr_patch_en = patch_write;
  assign wr_patch_data = {16'h0000, KIND_USB_DATA, 2'b00, length};

  // SEQUENCE

  always_ff @(posedge ulpi_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_step <= 2'd0;
      held_kind <= 4'h0;
      held_close <= 1'b0;
      held_length <= 2'd0;
      held_bytes <= 24'h000000;
      open <= 1'b0;
      reserve_pending <= 1'b0;
      entry_pending <= 1'b0;
      entry_data <= 32'h0000_0000;
      assemble <= 24'h000000;
      assemble_count <= 2'd0;
      length <= 10'd0;
      closing <= 1'b0;
      committed <= 1'b0;
      wr_discard <= 1'b0;
    end else begin
      committed <= 1'b0;
      wr_discard <= 1'b0;

      if (short_request) begin
        short_step <= 2'd1;
        held_kind <= short_kind;
        held_close <= short_close;
        held_length <= short_length;
        held_bytes <= short_bytes;
      end else if (short_step == 2'd1) begin
        short_step <= 2'd2;
      end else if (short_step == 2'd2) begin
        short_step <= 2'd0;
      end

      if (reserve_write) begin
        reserve_pending <= 1'b0;
      end

      if (entry_write || patch_write) begin
        entry_pending <= 1'b0;
      end

      if (drop_request) begin
        open <= 1'b0;
        reserve_pending <= 1'b0;
        entry_pending <= 1'b0;
        assemble_count <= 2'd0;
        length <= 10'd0;
        closing <= 1'b0;
        wr_discard <= open;
      end else if (patch_write) begin
        open <= 1'b0;
        closing <= 1'b0;
        length <= 10'd0;
        committed <= 1'b1;
      end else begin
        if (take_byte) begin
          length <= length + 10'd1;
          if (!open) begin
            open <= 1'b1;
            reserve_pending <= 1'b1;
          end
          if (assemble_count == 2'd3) begin
            entry_pending <= 1'b1;
            entry_data <= {byte_data, assemble};
            assemble_count <= 2'd0;
            assemble <= 24'h000000;
          end else begin
            // Lanes are picked by a case, not by a variable part-select. Yosys
            // turns that select into a negative-offset slice, which Verilator
            // reads as zero, so lanes 1 and 2 were lost in the netlist.
            case (assemble_count)
              2'd0: assemble[7:0] <= byte_data;
              2'd1: assemble[15:8] <= byte_data;
              default: assemble[23:16] <= byte_data;
            endcase
            assemble_count <= assemble_count + 2'd1;
          end
        end

        if (close_request && open) begin
          closing <= 1'b1;
        end

        if (flush_partial) begin
          entry_pending <= 1'b1;
          entry_data <= {8'h00, assemble};
          assemble_count <= 2'd0;
          assemble <= 24'h000000;
        end
      end
    end
  end

endmodule
