// Writes link packets with header, segment and CRC-32 into the link TX FIFO.
module link_tx_framer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             link_is_up,
  input  logic [15:0]      credit_period,

  input  logic             start_request_due,
  input  logic             start_reply_due,
  input  logic             request_confirm,    // kind of the request to send
  input  logic             reply_confirm,      // kind of the request a reply answers
  output logic             start_request_sent,
  output logic             start_reply_sent,

  input  logic             cut_in_valid,
  input  logic             cut_in_stream,
  input  logic [8:0]       cut_in_seq,
  output logic             cut_in_take,
  input  logic             replay_valid,
  input  logic             replay_stream,
  input  logic [8:0]       replay_seq,
  output logic             replay_take,
  output logic             requeue_valid,
  output logic             requeue_stream,
  output logic [8:0]       requeue_seq,
  input  logic [1:0]       new_ready,
  input  logic [1:0][8:0]  next_seq,

  output logic             first_commit,
  output logic             first_commit_stream,
  output logic             replay_commit,
  output logic             replay_commit_stream,
  output logic [8:0]       replay_commit_seq,
  output logic             active_replay,
  output logic             active_stream,
  output logic [8:0]       active_seq,

  output logic [1:0]       read_valid,
  output logic [8:0]       read_seq,
  output logic [1:0]       read_word,
  input  logic [3:0][63:0] retry_dout,

  input  logic             report_valid,
  input  logic [1:0]       report_type,
  input  logic             report_stream,
  input  logic [8:0]       report_seq,
  output logic             report_ready,
  input  logic [1:0][8:0]  release_count,

  output logic             tx_wr_en,
  output logic [31:0]      tx_wr_data,
  output logic             tx_wr_patch_en,
  output logic [31:0]      tx_wr_patch_data,
  output logic             tx_wr_commit,
  output logic             tx_wr_discard,
  input  logic [8:0]       tx_wr_free,

  output logic             first_sent,
  output logic             replay_sent,
  output logic             nak_sent
);

  import shebelle_pkg::*;

  typedef enum logic [2:0] {
    PACKET_NEW,
    PACKET_REPLAY,
    PACKET_CONTROL,
    PACKET_START_REQUEST,
    PACKET_START_REPLY
  } packet_kind_t;

  // New segments leave room in the FIFO for four packets ahead of them and
  // one replay, so that a replay is not queued behind a long backlog.
  localparam logic [9:0] NEW_DATA_FREE = 10'(LINK_FIFO_DEPTH - 4 * DATA_PACKET_ENTRIES);
  localparam logic [9:0] DATA_FREE = 10'(DATA_PACKET_ENTRIES);
  localparam logic [9:0] CONTROL_FREE = 10'(CONTROL_PACKET_ENTRIES);
  localparam logic [3:0] DATA_LAST_STEP = 4'd12;
  localparam logic [3:0] CONTROL_LAST_STEP = 4'd2;

  assign tx_wr_patch_en = 1'b0;
  assign tx_wr_patch_data = 32'h0;

  // PACKET STATE

  logic         busy;
  packet_kind_t packet_kind;
  logic         packet_stream;
  logic [8:0]   packet_seq;
  logic [3:0]   step;
  logic [3:0]   written;          // entries of this packet already in the FIFO
  logic         packet_data;
  logic         last_step;

  assign packet_data = (packet_kind == PACKET_NEW) || (packet_kind == PACKET_REPLAY);
  assign last_step = busy && (step == (packet_data ? DATA_LAST_STEP : CONTROL_LAST_STEP));

  assign active_replay = busy && packet_kind == PACKET_REPLAY;
  assign active_stream = packet_stream;
  assign active_seq = packet_seq;

  // HELD REPORT

  // One report is taken from the queue and held until a packet carrying it
  // commits, so an abandoned packet leaves it for the next one.
  logic       held_valid;
  logic [1:0] held_type;
  logic       held_stream;
  logic [8:0] held_seq;

  assign report_ready = report_valid && !held_valid && !flush;

  // CREDIT REPEAT

  logic             credit_sent;      // a committed packet that carried a credit
  logic [1:0][15:0] credit_age;
  logic             last_credit_stream;
  logic [1:0]       credit_due;
  logic             due_stream;

  for (genvar s = 0; s < 2; s++) begin : g_credit_due
    assign credit_due[s] = (credit_age[s] >= credit_period);
  end

  assign due_stream = (credit_due == 2'b11) ? !last_credit_stream : credit_due[1];

  // PACKET SELECTION

  logic [9:0] room;
  logic       data_room;
  logic       control_room;
  logic       pick_cut_in;
  logic       pick_replay;
  logic       pick_new;
  logic       pick_stream;
  logic       abandon;
  logic       start;
  packet_kind_t start_kind;
  logic       start_stream;
  logic [8:0] start_seq;

  assign room = busy ? (10'(tx_wr_free) + 10'(written)) : 10'(tx_wr_free);
  assign data_room = link_is_up && (room >= DATA_FREE);
  assign control_room = (room >= CONTROL_FREE);

  credit_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .cut_in_valid      (cut_in_valid),
    .replay_valid      (replay_valid),
    .new_ready         (new_ready),
    .replay_room       (data_room),
    .new_room          (room >= NEW_DATA_FREE),
    .pick_cut_in       (pick_cut_in),
    .pick_replay       (pick_replay),
    .pick_new          (pick_new),
    .pick_stream       (pick_stream),
    .new_commit        (first_commit),
    .new_commit_stream (first_commit_stream)
  );

  // A NAK replay cuts in ahead of any packet not yet committed. The words
  // already written are discarded and the packet is chosen again later. A
  // due start reply holds the cut-in back, since the reply must be the next
  // packet to start.
  assign abandon = !flush && busy && !last_step && pick_cut_in && !start_reply_due;

  always_comb begin
    start = 1'b0;
    start_kind = PACKET_CONTROL;
    start_stream = 1'b0;
    start_seq = 9'd0;
    cut_in_take = 1'b0;
    replay_take = 1'b0;
    if (abandon) begin
      start = 1'b1;
      start_kind = PACKET_REPLAY;
      start_stream = cut_in_stream;
      start_seq = cut_in_seq;
      cut_in_take = 1'b1;
    end else if (!flush && !busy) begin
      if (start_reply_due && control_room) begin
        start = 1'b1;
        start_kind = PACKET_START_REPLY;
      end else if (!link_is_up) begin
        if (start_request_due && control_room) begin
          start = 1'b1;
          start_kind = PACKET_START_REQUEST;
        end
      end else if (pick_cut_in) begin
        start = 1'b1;
        start_kind = PACKET_REPLAY;
        start_stream = cut_in_stream;
        start_seq = cut_in_seq;
        cut_in_take = 1'b1;
      end else if (pick_replay) begin
        start = 1'b1;
        start_kind = PACKET_REPLAY;
        start_stream = replay_stream;
        start_seq = replay_seq;
        replay_take = 1'b1;
      end else if (pick_new) begin
        start = 1'b1;
        start_kind = PACKET_NEW;
        start_stream = pick_stream;
        start_seq = next_seq[pick_stream];
      end else if ((held_valid || credit_due != 2'b00) && control_room) begin
        start = 1'b1;
        start_kind = PACKET_CONTROL;
      end
    end
  end

  assign requeue_valid = abandon && packet_kind == PACKET_REPLAY;
  assign requeue_stream = packet_stream;
  assign requeue_seq = packet_seq;

  // HEADER

  logic        start_packet;
  logic        use_report;
  logic        credit_stream;
  logic [31:0] header;
  logic        header_use_report;
  logic        header_credit_stream;

  assign start_packet = (packet_kind == PACKET_START_REQUEST) || (packet_kind == PACKET_START_REPLY);
  assign header_use_report = held_valid && !start_packet && (credit_due == 2'b00 || held_stream == due_stream);

  always_comb begin
    if (header_use_report) begin
      header_credit_stream = held_stream;
    end else if (credit_due != 2'b00) begin
      header_credit_stream = due_stream;
    end else begin
      header_credit_stream = !last_credit_stream;
    end
  end

  always_comb begin
    header = 32'h0;
    if (packet_data) begin
      header[HDR_STREAM] = packet_stream;
      header[HDR_SEQ_MSB:HDR_SEQ_LSB] = packet_seq;
    end else begin
      header[HDR_NOT_DATA] = 1'b1;
      case (packet_kind)
        PACKET_START_REQUEST: begin
          header[30:29] = TYPE_START_REQUEST;
          header[HDR_START_CONFIRM] = request_confirm;
        end
        PACKET_START_REPLY: begin
          header[30:29] = TYPE_START_REPLY;
          header[HDR_START_CONFIRM] = reply_confirm;
        end
        default: begin
          header[30:29] = TYPE_CONTROL;
        end
      endcase
    end
    if (header_use_report) begin
      header[HDR_REPORT_MSB:HDR_REPORT_LSB] = held_type;
      header[HDR_REPORT_SEQ_MSB:HDR_REPORT_SEQ_LSB] = held_seq;
    end
    if (!start_packet) begin
      header[HDR_REPORT_STREAM] = header_credit_stream;
      header[HDR_CREDIT_MSB:HDR_CREDIT_LSB] = release_count[header_credit_stream];
    end
  end

  // RETRY BUFFER READS

  // Word k is requested at step 2k. Its data is on retry_dout two cycles after
  // the macro enable, and holds there for the two entries taken from it.
  logic [2:0]  entry_index;
  logic [63:0] entry_source;
  logic [31:0] entry;

  always_comb begin
    read_valid = 2'b00;
    if (busy && packet_data && step <= 4'd6 && !step[0]) begin
      read_valid[packet_stream] = 1'b1;
    end
  end

  assign read_seq = packet_seq;
  assign read_word = step[2:1];

  assign entry_index = 3'(step - 4'd3);
  assign entry_source = retry_dout[{packet_stream, entry_index[2]}];
  assign entry = entry_index[0] ? entry_source[63:32] : entry_source[31:0];

  // CRC

  logic [31:0] crc;
  logic [31:0] crc_next;

  crc32_word u_crc (
    .crc_in  (crc),
    .data    (tx_wr_data),
    .crc_out (crc_next)
  );

  // FIFO WRITES

  logic crc_step;
  logic entry_step;

  assign crc_step = busy && (step == (packet_data ? 4'd11 : 4'd1));
  assign entry_step = busy && packet_data && step >= 4'd3 && step <= 4'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_wr_en <= 1'b0;
      tx_wr_commit <= 1'b0;
      tx_wr_discard <= 1'b0;
    end else begin
      tx_wr_en <= 1'b0;
      tx_wr_commit <= 1'b0;
      tx_wr_discard <= 1'b0;
      if (flush) begin
        tx_wr_discard <= busy;
      end else if (abandon) begin
        tx_wr_discard <= 1'b1;
      end else if (busy && step == 4'd0) begin
        tx_wr_en <= 1'b1;
      end else if (entry_step) begin
        tx_wr_en <= 1'b1;
      end else if (crc_step) begin
        tx_wr_en <= 1'b1;
        tx_wr_commit <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == 4'd0) begin
      tx_wr_data <= header;
    end else if (entry_step) begin
      tx_wr_data <= entry;
    end else if (crc_step) begin
      tx_wr_data <= ~crc_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= CRC32_INIT;
    end else if (busy && step == 4'd0) begin
      crc <= CRC32_INIT;
    end else if (tx_wr_en && !tx_wr_commit) begin
      crc <= crc_next;
    end
  end

  // SEQUENCING

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      packet_kind <= PACKET_CONTROL;
      packet_stream <= 1'b0;
      packet_seq <= 9'd0;
      step <= 4'd0;
      written <= 4'd0;
      use_report <= 1'b0;
      credit_stream <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      packet_kind <= start_kind;
      packet_stream <= start_stream;
      packet_seq <= start_seq;
      step <= 4'd0;
      written <= 4'd0;
    end else if (busy) begin
      if (last_step) begin
        busy <= 1'b0;
      end
      step <= step + 4'd1;
      written <= written + 4'(tx_wr_en);
      if (step == 4'd0) begin
        use_report <= header_use_report;
        credit_stream <= header_credit_stream;
      end
    end
  end

  // COMMIT

  assign first_commit = last_step && packet_kind == PACKET_NEW;
  assign first_commit_stream = packet_stream;
  assign replay_commit = last_step && packet_kind == PACKET_REPLAY;
  assign replay_commit_stream = packet_stream;
  assign replay_commit_seq = packet_seq;
  assign start_request_sent = last_step && packet_kind == PACKET_START_REQUEST;
  assign start_reply_sent = last_step && packet_kind == PACKET_START_REPLY;
  assign credit_sent = last_step && !start_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_type <= REPORT_NONE;
      held_stream <= 1'b0;
      held_seq <= 9'd0;
    end else if (flush) begin
      held_valid <= 1'b0;
    end else if (report_ready) begin
      held_valid <= 1'b1;
      held_type <= report_type;
      held_stream <= report_stream;
      held_seq <= report_seq;
    end else if (last_step && use_report) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_age <= '0;
      last_credit_stream <= 1'b1;
    end else if (flush) begin
      credit_age <= '0;
      last_credit_stream <= 1'b1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (credit_sent && credit_stream == s[0]) begin
          credit_age[s] <= 16'd0;
        end else if (link_is_up && credit_age[s] != 16'hFFFF) begin
          credit_age[s] <= credit_age[s] + 16'd1;
        end
      end
      if (credit_sent) begin
        last_credit_stream <= credit_stream;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sent <= 1'b0;
      replay_sent <= 1'b0;
      nak_sent <= 1'b0;
    end else begin
      first_sent <= first_commit;
      replay_sent <= replay_commit;
      nak_sent <= last_step && use_report && held_type == REPORT_NAK;
    end
  end

endmodule
