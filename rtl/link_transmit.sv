// Transmit half of the link layer: encapsulation, retry and link packet framing.
module link_transmit #(
  parameter int WINDOW = 256
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [15:0]      idle_timeout,
  input  logic [19:0]      retry_timeout,
  input  logic [15:0]      credit_period,
  input  logic [15:0]      start_period,

  input  logic             link_down_request,
  output logic             link_is_up,
  output logic             link_flush,
  output logic             receive_flush,
  output logic [1:0]       window_flush,

  input  logic             eth_stop,
  input  logic             usb_stop,
  output logic             eth_ingress_idle,
  output logic             usb_ingress_idle,

  output logic             eth_rd_en,
  input  logic             eth_rd_valid,
  input  logic [31:0]      eth_rd_data,
  input  logic [9:0]       eth_rd_count,
  output logic             usb_rd_en,
  input  logic             usb_rd_valid,
  input  logic [31:0]      usb_rd_data,
  input  logic [9:0]       usb_rd_count,

  output logic [3:0]       retry_men,
  output logic [3:0]       retry_wen,
  output logic [3:0]       retry_ren,
  output logic [3:0][8:0]  retry_addr,
  output logic [3:0][63:0] retry_din,
  input  logic [3:0][63:0] retry_dout,

  output logic             tx_wr_en,
  output logic [31:0]      tx_wr_data,
  output logic             tx_wr_patch_en,
  output logic [31:0]      tx_wr_patch_data,
  output logic             tx_wr_commit,
  output logic             tx_wr_discard,
  input  logic [8:0]       tx_wr_free,

  input  logic             rx_header_valid,
  input  logic [31:0]      rx_header,

  input  logic             report_valid,
  input  logic [1:0]       report_type,
  input  logic             report_stream,
  input  logic [8:0]       report_seq,
  output logic             report_ready,
  input  logic [1:0][8:0]  release_count,

  output logic             first_sent,
  output logic             replay_sent,
  output logic             nak_sent,
  output logic             link_started
);

  localparam int SLOT_BITS = $clog2(WINDOW);

  // RECEIVED HEADER

  logic        header_valid;
  logic [31:0] header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= rx_header_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_header_valid) begin
      header <= rx_header;
    end
  end

  // LINK STATE

  logic       start_request_due;
  logic       start_reply_due;
  logic       start_request_sent;
  logic       start_reply_sent;
  logic       request_confirm;
  logic       reply_confirm;
  logic [1:0] acked_flush;

  link_state u_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_down_request  (link_down_request),
    .start_period       (start_period),
    .header_valid       (header_valid),
    .header             (header),
    .link_is_up         (link_is_up),
    .link_flush         (link_flush),
    .receive_flush      (receive_flush),
    .acked_flush        (acked_flush),
    .window_flush       (window_flush),
    .link_started       (link_started),
    .start_request_due  (start_request_due),
    .start_reply_due    (start_reply_due),
    .request_confirm    (request_confirm),
    .reply_confirm      (reply_confirm),
    .start_request_sent (start_request_sent),
    .start_reply_sent   (start_reply_sent)
  );

  // ENCAPSULATORS

  logic [1:0]        stop;
  logic [1:0]        ingress_idle;
  logic [1:0]        rd_en;
  logic [1:0]        rd_valid;
  logic [1:0][31:0]  rd_data;
  logic [1:0][9:0]   rd_count;
  logic [1:0]        word_valid;
  logic [1:0][63:0]  word_data;
  logic [1:0][1:0]   word_index;
  logic [1:0]        word_accept;

  assign stop = {usb_stop, eth_stop};
  assign eth_ingress_idle = ingress_idle[0];
  assign usb_ingress_idle = ingress_idle[1];
  assign eth_rd_en = rd_en[0];
  assign usb_rd_en = rd_en[1];
  assign rd_valid = {usb_rd_valid, eth_rd_valid};
  assign rd_data = {usb_rd_data, eth_rd_data};
  assign rd_count = {usb_rd_count, eth_rd_count};

  for (genvar s = 0; s < 2; s++) begin : g_encapsulator
    encapsulator u_encapsulator (
      .clk           (clk),
      .rst_n         (rst_n),
      .flush         (link_flush),
      .record_enable (link_is_up && !stop[s]),
      .stop          (stop[s]),
      .idle_timeout  (idle_timeout),
      .rd_en         (rd_en[s]),
      .rd_valid      (rd_valid[s]),
      .rd_data       (rd_data[s]),
      .rd_count      (rd_count[s]),
      .ingress_idle  (ingress_idle[s]),
      .word_valid    (word_valid[s]),
      .word_data     (word_data[s]),
      .word_index    (word_index[s]),
      .word_ready    (word_accept[s])
    );
  end

  // RETRY MANAGER

  logic [1:0]      segment_done;
  logic [1:0][8:0] build_seq;
  logic [1:0]      build_ready;
  logic [1:0][8:0] next_seq;
  logic [1:0]      new_ready;
  logic            first_commit;
  logic            first_commit_stream;
  logic            replay_commit;
  logic            replay_commit_stream;
  logic [8:0]      replay_commit_seq;
  logic            active_replay;
  logic            active_stream;
  logic [8:0]      active_seq;
  logic            cut_in_valid;
  logic            cut_in_stream;
  logic [8:0]      cut_in_seq;
  logic            cut_in_take;
  logic            replay_valid;
  logic            replay_stream;
  logic [8:0]      replay_seq;
  logic            replay_take;
  logic            requeue_valid;
  logic            requeue_stream;
  logic [8:0]      requeue_seq;

  retry_manager #(.WINDOW(WINDOW)) u_retry (
    .clk                  (clk),
    .rst_n                (rst_n),
    .flush                (link_flush),
    .acked_flush          (acked_flush),
    .link_is_up           (link_is_up),
    .retry_timeout        (retry_timeout),
    .header_valid         (header_valid),
    .header               (header),
    .segment_done         (segment_done),
    .build_seq            (build_seq),
    .build_ready          (build_ready),
    .next_seq             (next_seq),
    .new_ready            (new_ready),
    .first_commit         (first_commit),
    .first_commit_stream  (first_commit_stream),
    .replay_commit        (replay_commit),
    .replay_commit_stream (replay_commit_stream),
    .replay_commit_seq    (replay_commit_seq),
    .active_replay        (active_replay),
    .active_stream        (active_stream),
    .active_seq           (active_seq),
    .cut_in_valid         (cut_in_valid),
    .cut_in_stream        (cut_in_stream),
    .cut_in_seq           (cut_in_seq),
    .cut_in_take          (cut_in_take),
    .replay_valid         (replay_valid),
    .replay_stream        (replay_stream),
    .replay_seq           (replay_seq),
    .replay_take          (replay_take),
    .requeue_valid        (requeue_valid),
    .requeue_stream       (requeue_stream),
    .requeue_seq          (requeue_seq)
  );

  // RETRY BUFFER PORTS

  logic [1:0] read_valid;
  logic [8:0] read_seq;
  logic [1:0] read_word;

  for (genvar s = 0; s < 2; s++) begin : g_port
    retry_buffer_port #(.WINDOW(WINDOW)) u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .read_valid   (read_valid[s]),
      .read_slot    (read_seq[SLOT_BITS-1:0]),
      .read_word    (read_word),
      .write_valid  (word_valid[s]),
      .write_slot   (build_seq[s][SLOT_BITS-1:0]),
      .write_word   (word_index[s]),
      .write_data   (word_data[s]),
      .build_ready  (build_ready[s]),
      .write_accept (word_accept[s]),
      .segment_done (segment_done[s]),
      .men          (retry_men[2*s +: 2]),
      .wen          (retry_wen[2*s +: 2]),
      .ren          (retry_ren[2*s +: 2]),
      .addr         (retry_addr[2*s +: 2]),
      .din          (retry_din[2*s +: 2])
    );
  end

  // FRAMER

  link_tx_framer u_framer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .flush                (link_flush),
    .link_is_up           (link_is_up),
    .credit_period        (credit_period),
    .start_request_due    (start_request_due),
    .start_reply_due      (start_reply_due),
    .request_confirm      (request_confirm),
    .reply_confirm        (reply_confirm),
    .start_request_sent   (start_request_sent),
    .start_reply_sent     (start_reply_sent),
    .cut_in_valid         (cut_in_valid),
    .cut_in_stream        (cut_in_stream),
    .cut_in_seq           (cut_in_seq),
    .cut_in_take          (cut_in_take),
    .replay_valid         (replay_valid),
    .replay_stream        (replay_stream),
    .replay_seq           (replay_seq),
    .replay_take          (replay_take),
    .requeue_valid        (requeue_valid),
    .requeue_stream       (requeue_stream),
    .requeue_seq          (requeue_seq),
    .new_ready            (new_ready),
    .next_seq             (next_seq),
    .first_commit         (first_commit),
    .first_commit_stream  (first_commit_stream),
    .replay_commit        (replay_commit),
    .replay_commit_stream (replay_commit_stream),
    .replay_commit_seq    (replay_commit_seq),
    .active_replay        (active_replay),
    .active_stream        (active_stream),
    .active_seq           (active_seq),
    .read_valid           (read_valid),
    .read_seq             (read_seq),
    .read_word            (read_word),
    .retry_dout           (retry_dout),
    .report_valid         (report_valid),
    .report_type          (report_type),
    .report_stream        (report_stream),
    .report_seq           (report_seq),
    .report_ready         (report_ready),
    .release_count        (release_count),
    .tx_wr_en             (tx_wr_en),
    .tx_wr_data           (tx_wr_data),
    .tx_wr_patch_en       (tx_wr_patch_en),
    .tx_wr_patch_data     (tx_wr_patch_data),
    .tx_wr_commit         (tx_wr_commit),
    .tx_wr_discard        (tx_wr_discard),
    .tx_wr_free           (tx_wr_free),
    .first_sent           (first_sent),
    .replay_sent          (replay_sent),
    .nak_sent             (nak_sent)
  );

endmodule
