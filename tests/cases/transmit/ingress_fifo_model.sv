module ingress_fifo_model (
  input  logic        clk,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic [9:0]  rd_count
);

  // Entries past the 512 that the FIFO holds stand for records still waiting
  // on the write side, so rd_count never shows more than 512.
  logic [31:0] entries[$];
  int          read_index = 0;
  int          overreads = 0;
  logic        stage_valid = 1'b0;
  logic [31:0] stage_data;
  logic        published = 1'b1;   // low models a write side in reset

  initial begin
    rd_valid = 1'b0;
    rd_count = 10'd0;
  end

  task automatic push_record(input logic [3:0] kind, input byte unsigned payload[], input bit close = 1'b0);
    int length;
    logic [31:0] entry;
    length = payload.size();
    entries.push_back({15'h0, close, kind, 12'(length)});
    for (int offset = 0; offset < length; offset += 4) begin
      entry = 32'h0;
      for (int lane = 0; lane < 4; lane++) begin
        if (offset + lane < length) begin
          entry[8*lane +: 8] = payload[offset + lane];
        end
      end
      entries.push_back(entry);
    end
  endtask

  function automatic int unread();
    return entries.size() - read_index;
  endfunction

  always @(posedge clk) begin
    rd_valid <= stage_valid;
    rd_data <= stage_data;
    stage_valid <= 1'b0;
    if (rd_en) begin
      if (read_index >= entries.size()) begin
        overreads++;
        $display("ERROR ingress read past the last record, entry %0d", read_index);
        stage_data <= 32'hDEAD_BEEF;
      end else begin
        stage_data <= entries[read_index];
      end
      read_index++;
      stage_valid <= 1'b1;
    end
    rd_count <= published ? 10'((entries.size() - read_index > 512) ? 512 : entries.size() - read_index) : 10'd0;
  end

endmodule
