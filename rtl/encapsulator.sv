// Reads one stream's records from its ingress FIFO and packs them into segments.
module encapsulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        record_enable,   // a new record may be started
  input  logic        stop,
  input  logic [15:0] idle_timeout,

  output logic        rd_en,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic [9:0]  rd_count,
  output logic        ingress_idle,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [1:0]  word_index,
  input  logic        word_ready
);

  localparam int BUFFER_DEPTH = 4;

  // ARRIVAL SIDE

  logic        rd_en_late;        // request of the previous cycle, still in flight
  logic [10:0] arrive_left;       // entries of the current record not yet arrived
  logic [2:0]  tail_bytes;
  logic        record_close;      // header bit 16, pad once the record is packed
  logic        dropping;
  logic [1:0]  flush_tail;        // entries requested before the flush, not yet arrived

  logic        arrive_header;
  logic [10:0] header_entries;
  logic [10:0] arrive_left_next;
  logic [31:0] arrive_data;
  logic [2:0]  arrive_count;
  logic        arrive_last;
  logic        arrive_close;
  logic        push;
  logic [1:0]  in_flight;
  logic [1:0]  flush_tail_next;

  assign arrive_header = (arrive_left == 11'd0);
  assign header_entries = 11'((13'(rd_data[11:0]) + 13'd3) >> 2);

  always_comb begin
    if (!rd_valid) begin
      arrive_left_next = arrive_left;
    end else if (arrive_header) begin
      arrive_left_next = header_entries;
    end else begin
      arrive_left_next = arrive_left - 11'd1;
    end
  end

  // The record header goes out as kind and length high first, then length low.
  always_comb begin
    if (arrive_header) begin
      arrive_data = {16'h0, rd_data[7:0], rd_data[15:8]};
      arrive_count = 3'd2;
      arrive_last = (header_entries == 11'd0);
    end else begin
      arrive_data = rd_data;
      arrive_count = (arrive_left == 11'd1) ? tail_bytes : 3'd4;
      arrive_last = (arrive_left == 11'd1);
    end
  end

  assign arrive_close = arrive_last && (arrive_header ? rd_data[16] : record_close);

  assign push = rd_valid && !dropping && !flush;

  assign in_flight = 2'(rd_en) + 2'(rd_en_late);
  assign flush_tail_next = flush_tail - 2'(rd_valid && flush_tail != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_left <= 11'd0;
      tail_bytes <= 3'd4;
      record_close <= 1'b0;
      dropping <= 1'b0;
      flush_tail <= 2'd0;
    end else begin
      arrive_left <= arrive_left_next;
      if (rd_valid && arrive_header) begin
        tail_bytes <= (rd_data[1:0] == 2'd0) ? 3'd4 : {1'b0, rd_data[1:0]};
        record_close <= rd_data[16];
      end

      // A header still in flight at the flush opens a record that was
      // requested before it, so that record is dropped too. Otherwise it is
      // packed into new segments while the link is down.
      if (flush) begin
        flush_tail <= in_flight;
        dropping <= (arrive_left_next != 11'd0) || (in_flight != 2'd0);
      end else begin
        flush_tail <= flush_tail_next;
        if (arrive_left_next == 11'd0 && flush_tail_next == 2'd0) begin
          dropping <= 1'b0;
        end
      end
    end
  end

  // ENTRY BUFFER

  logic [BUFFER_DEPTH-1:0][31:0] buffer_data;
  logic [BUFFER_DEPTH-1:0][2:0]  buffer_count;
  logic [BUFFER_DEPTH-1:0]       buffer_last;
  logic [BUFFER_DEPTH-1:0]       buffer_close;
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [2:0]                    buffer_used;
  logic                          pop;
  logic                          packer_ready;

  assign pop = (buffer_used != 3'd0) && packer_ready && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_used <= 3'd0;
    end else if (flush) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_used <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      buffer_used <= buffer_used + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[write_pointer] <= arrive_data;
      buffer_count[write_pointer] <= arrive_count;
      buffer_last[write_pointer] <= arrive_last;
      buffer_close[write_pointer] <= arrive_close;
    end
  end

  // REQUESTS

  // Requests are counted against the buffer including those in flight, so
  // the buffer never overflows when the packer stalls.
  logic [3:0]  occupancy;
  logic [11:0] record_need;
  logic        count_available;
  logic        request;

  assign occupancy = 4'(buffer_used) + 4'(rd_valid) - 4'(pop) + 4'(in_flight);
  assign record_need = 12'(arrive_left_next) - 12'(in_flight);
  assign count_available = (rd_count > 10'(rd_en));

  // A stopped stream finishes its record past rd_count, which reads 0 while
  // the write side is in reset, since a committed record is whole in the SRAM.
  always_comb begin
    request = 1'b0;
    if (!flush && occupancy < 4'(BUFFER_DEPTH)) begin
      if (!record_need[11] && record_need != 12'd0) begin
        request = stop || count_available;
      end else begin
        request = record_enable && count_available;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_en_late <= 1'b0;
      ingress_idle <= 1'b0;
    end else begin
      rd_en <= request;
      rd_en_late <= rd_en;
      ingress_idle <= stop && (arrive_left_next == 11'd0) && !request && !rd_en && !rd_en_late;
    end
  end

  // IDLE TIME-OUT

  logic        in_record;         // packer side is inside a record
  logic        close_pending;     // a closing record was packed last
  logic [15:0] idle_count;
  logic        partial;
  logic        padding;
  logic        pad_request;

  assign pad_request = (idle_count >= idle_timeout) || close_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      close_pending <= 1'b0;
      idle_count <= 16'd0;
    end else if (flush) begin
      in_record <= 1'b0;
      close_pending <= 1'b0;
      idle_count <= 16'd0;
    end else begin
      if (pop) begin
        in_record <= !buffer_last[read_pointer];
        close_pending <= buffer_close[read_pointer];
      end else if (padding) begin
        close_pending <= 1'b0;
      end
      if (!partial || padding || in_record || pop || buffer_used != 3'd0) begin
        idle_count <= 16'd0;
      end else if (idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end
    end
  end

  // PACKER

  segment_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .in_valid    (buffer_used != 3'd0),
    .in_data     (buffer_data[read_pointer]),
    .in_count    (buffer_count[read_pointer]),
    .in_ready    (packer_ready),
    .pad_request (pad_request && !in_record && buffer_used == 3'd0),
    .partial     (partial),
    .padding     (padding),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_index  (word_index),
    .word_ready  (word_ready)
  );

endmodule
