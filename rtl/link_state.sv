// Link state of this end and the start exchange with the far end.
module link_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_down_request,
  input  logic [15:0] start_period,

  input  logic        header_valid,
  input  logic [31:0] header,

  output logic        link_is_up,
  output logic        link_flush,
  output logic        receive_flush,
  output logic [1:0]  acked_flush,
  output logic [1:0]  window_flush,
  output logic        link_started,

  output logic        start_request_due,
  output logic        start_reply_due,
  output logic        request_confirm,   // kind of the request to send
  output logic        reply_confirm,     // kind of the request a reply answers
  input  logic        start_request_sent,
  input  logic        start_reply_sent
);

  import shebelle_pkg::*;

  logic        hold;
  logic        waiting;          // first START_PERIOD after going down
  logic [15:0] period_count;
  logic [15:0] period_next;
  logic        period_done;
  logic        request_received;
  logic        reply_received;
  logic        received_confirm;
  logic        own_reply;
  logic        advance;          // restart reply taken: send confirm requests
  logic        restart;
  logic        flush_next;

  // RECEIVED PACKET TYPES

  assign request_received = header_valid && header[HDR_NOT_DATA] && header[30:29] == TYPE_START_REQUEST;
  assign reply_received = header_valid && header[HDR_NOT_DATA] && header[30:29] == TYPE_START_REPLY;
  assign received_confirm = header[HDR_START_CONFIRM];

  // START PHASES

  // A down end sends restart requests until a restart reply comes back, then
  // confirm requests until a confirm reply brings it up. The link keeps
  // order, so every restart request of one start reaches the far end ahead
  // of its first confirm request, and none can arrive once both ends are up.
  // An up end therefore restarts on every restart request and never on a
  // confirm request.
  assign own_reply = reply_received && !waiting && !link_is_up && (received_confirm == request_confirm);
  assign advance = own_reply && !request_confirm;
  assign restart = request_received && !received_confirm;

  // REQUEST PERIOD

  assign period_next = period_count + 16'd1;
  assign period_done = period_next >= start_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 16'd0;
    end else if (link_down_request || hold || link_is_up || period_done || advance) begin
      period_count <= 16'd0;
    end else begin
      period_count <= period_next;
    end
  end

  // STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      waiting <= 1'b1;
      request_confirm <= 1'b0;
      reply_confirm <= 1'b0;
      link_is_up <= 1'b0;
      link_started <= 1'b0;
      start_request_due <= 1'b0;
      start_reply_due <= 1'b0;
    end else begin
      hold <= link_down_request;
      link_started <= 1'b0;

      if (start_request_sent) begin
        start_request_due <= 1'b0;
      end
      if (start_reply_sent) begin
        start_reply_due <= 1'b0;
      end

      if (link_down_request) begin
        link_is_up <= 1'b0;
        waiting <= 1'b1;
        request_confirm <= 1'b0;
        start_request_due <= 1'b0;
        start_reply_due <= 1'b0;

      // Every packet is dropped while waiting, start packets too, because a
      // reply still on the wire would bring this end up against the far
      // end's old state.
      end else if (waiting) begin
        if (!hold && period_done) begin
          waiting <= 1'b0;
          start_request_due <= 1'b1;
        end

      // A reply of the other kind is dropped. A request is answered and
      // restarts nothing, since a down end holds the reset state already.
      end else if (!link_is_up) begin
        if (own_reply && request_confirm) begin
          link_is_up <= 1'b1;
          link_started <= 1'b1;
          start_request_due <= 1'b0;
        end else if (advance) begin
          request_confirm <= 1'b1;
          start_request_due <= 1'b1;
        end else if (period_done) begin
          start_request_due <= 1'b1;
        end
        if (request_received) begin
          start_reply_due <= 1'b1;
          reply_confirm <= received_confirm;
        end

      end else begin
        if (request_received) begin
          start_reply_due <= 1'b1;
          reply_confirm <= received_confirm;
          link_started <= restart;
        end
      end
    end
  end

  // FLUSH

  // A flush pulses on going down, and on a restart request received while up
  assign flush_next = link_down_request ? !hold : !waiting && link_is_up && restart;

  // The flush clears about a thousand flags and pointers, so it is registered
  // once for the transmit side, once for the receive side, and once for each
  // stream's acknowledgement flags and received flags. Every copy sits in a
  // process with a keep attribute, and each bit of acked_flush and
  // window_flush in a process of its own, because synthesis merges equal
  // registers, and equal bits of one register, back into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_flush <= 1'b0;
      receive_flush <= 1'b0;
    end else begin
      link_flush <= flush_next;
      receive_flush <= flush_next;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_acked_flush
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acked_flush[s] <= 1'b0;
      end else begin
        acked_flush[s] <= flush_next;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_window_flush
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_flush[s] <= 1'b0;
      end else begin
        window_flush[s] <= flush_next;
      end
    end
  end

endmodule
