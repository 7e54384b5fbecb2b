// Local answers to a USB host on behalf of the far device.
module usb_host_side (
  input  logic        ulpi_clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        pid_valid,
  input  logic [3:0]  pid,
  input  logic        packet_end,
  input  logic        packet_good,
  input  logic [6:0]  token_address,
  input  logic [3:0]  token_endpoint,
  input  logic [15:0] token_bytes,

  input  logic [9:0]  rx_wr_free,
  input  logic [9:0]  tx_rd_count,

  output logic        short_request,
  output logic [3:0]  short_kind,
  output logic [1:0]  short_length,
  output logic [23:0] short_bytes,
  output logic        short_close,     // forwarded IN, its segment leaves at once
  output logic        store_valid,
  output logic [7:0]  store_data,
  output logic        close_request,
  output logic        drop_request,
  input  logic        writer_committed,

  output logic        fetch,
  input  logic        reader_idle,
  input  logic        record_valid,
  input  logic [3:0]  record_kind,
  input  logic [11:0] record_length,
  input  logic [23:0] record_bytes,

  output logic        send_short,
  output logic [1:0]  send_length,
  output logic [23:0] send_bytes,
  output logic        send_data,
  output logic [9:0]  data_length,
  input  logic        sender_done,
  input  logic        sender_sent,
  output logic        rd_release,      // returned packet taken by the host
  output logic        rd_rewind,       // returned packet kept for the next IN

  output logic [6:0]  lookup_address,
  output logic [3:0]  lookup_endpoint,
  input  logic [3:0]  lookup_index,
  input  logic        lookup_hit,
  input  logic [2:0]  lookup_state,
  input  logic [1:0]  lookup_in_flight,
  input  logic        lookup_streaming,
  input  logic        lookup_toggle,
  input  logic        lookup_toggle_valid,
  output logic        table_write,
  output logic [3:0]  table_index,
  output logic [6:0]  table_address,
  output logic [3:0]  table_endpoint,
  output logic [2:0]  table_state,
  output logic [1:0]  table_in_flight,
  output logic        table_streaming,
  output logic        table_toggle,
  output logic        table_toggle_valid,

  output logic        rx_packet
);

  import shebelle_pkg::*;

  // PIDS AND ENTRY STATES

  localparam logic [3:0] PID_OUT = 4'b0001;
  localparam logic [3:0] PID_IN = 4'b1001;
  localparam logic [3:0] PID_SETUP = 4'b1101;
  localparam logic [3:0] PID_PING = 4'b0100;
  localparam logic [3:0] PID_ACK = 4'b0010;
  localparam logic [3:0] PID_NAK = 4'b1010;
  localparam logic [3:0] PID_STALL = 4'b1110;

  localparam logic [2:0] ENTRY_IDLE = 3'd0;
  localparam logic [2:0] ENTRY_DATA_READY = 3'd2;
  localparam logic [2:0] ENTRY_STALL = 3'd3;
  localparam logic [2:0] ENTRY_NO_RESPONSE = 3'd4;

  // Token record (2 entries) plus a 515-byte data record (130 entries)
  localparam logic [9:0] RECORD_ROOM = 10'd132;
  localparam logic [9:0] TOKEN_ROOM = 10'd2;
  localparam logic [7:0] WAIT_CYCLES = 8'd200;
  // Three returned 515-byte packets fill 396 of the 512 entries of the USB
  // TX FIFO, and a fourth would not fit.
  localparam logic [2:0] IN_FLIGHT_LIMIT = 3'd3;
  // An IN waits this long at most for a returned record being read, well
  // inside the 102-cycle handshake limit
  localparam logic [7:0] IN_WAIT_CYCLES = 8'd32;

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_LOOKUP,
    HOST_WAIT_DATA,
    HOST_COMMIT,
    HOST_HANDSHAKE,
    HOST_SEND_DATA,
    HOST_WAIT_ACK,
    HOST_IN_WAIT
  } host_state_t;

  host_state_t host_state;

  // PACKET CLASSES

  logic token_end;
  logic data_end;
  logic handshake_end;
  logic data_pid;

  assign token_end = packet_end && packet_good && ((pid[1:0] == 2'b01) || (pid == PID_PING));
  assign data_end = packet_end && packet_good && (pid[1:0] == 2'b11);
  assign handshake_end = packet_end && packet_good && (pid[1:0] == 2'b10);
  assign data_pid = pid_valid && (pid[2:0] == 3'b011);

  // CURRENT TOKEN

  logic [3:0]  token_pid;
  logic [6:0]  token_key_address;
  logic [3:0]  token_key_endpoint;
  logic [15:0] token_record_bytes;
  logic        accept;
  logic        storing;
  logic        data_seen;       // data PID of the OUT or SETUP received
  logic        in_waited;       // this IN has waited for the return path once
  logic [7:0]  wait_count;

  logic       entry_usable;
  logic       room_record;
  logic       room_token;
  logic       repeated_toggle;
  logic [1:0] entry_in_flight;
  logic [2:0] entry_packets;     // forwarded INs, the held answer included
  logic       entry_refused;
  logic       forward_in;

  assign entry_usable = lookup_hit || (lookup_state == ENTRY_IDLE && lookup_in_flight == 2'd0);
  assign room_record = (rx_wr_free >= RECORD_ROOM);
  assign room_token = (rx_wr_free >= TOKEN_ROOM);
  assign repeated_toggle = (token_pid != PID_SETUP) && lookup_toggle_valid && (lookup_toggle == pid[3]);

  // One IN is forwarded at a time until the host has taken data from the
  // endpoint, and then up to three, so that bulk IN runs at full rate.
  assign entry_in_flight = lookup_hit ? lookup_in_flight : 2'd0;
  assign entry_packets = 3'(entry_in_flight) + 3'(lookup_hit && lookup_state == ENTRY_DATA_READY);
  assign entry_refused = lookup_hit && (lookup_state == ENTRY_STALL || lookup_state == ENTRY_NO_RESPONSE);
  assign forward_in = (token_pid == PID_IN) && entry_usable && room_token && !entry_refused
                      && ((entry_packets == 3'd0) || (lookup_streaming && lookup_hit && entry_packets < IN_FLIGHT_LIMIT));

  // RETURNED RECORDS

  typedef enum logic [1:0] {
    RETURN_IDLE,
    RETURN_FETCH,
    RETURN_UPDATE
  } return_state_t;

  return_state_t return_state;
  logic [6:0]    return_address;
  logic [3:0]    return_endpoint;
  logic [2:0]    return_entry_state;
  logic          return_in;        // the answer's token record is an IN
  logic          packet_held;
  logic          return_grant;
  logic          return_busy;
  logic          in_defer;

  // A returned record updates the table only while the main sequence is idle.
  // A returned data packet stays in the USB TX FIFO, unreleased, with its
  // first entry at the read pointer until the host takes it.
  assign return_grant = (return_state == RETURN_UPDATE) && (host_state == HOST_IDLE || host_state == HOST_IN_WAIT)
                        && !token_end;

  assign lookup_address = return_grant ? return_address : token_key_address;
  assign lookup_endpoint = return_grant ? return_endpoint : token_key_endpoint;

  assign fetch = enable && (return_state == RETURN_IDLE) && !packet_held && reader_idle && (tx_rd_count != 10'd0);

  // The host's next IN comes about ten cycles after its ACK, before the next
  // returned packet has been read. It waits for that, rather than taking a
  // NAK and costing a whole IN at full rate.
  assign return_busy = (return_state != RETURN_IDLE) || (!packet_held && tx_rd_count != 10'd0);
  assign in_defer = (token_pid == PID_IN) && return_busy && !in_waited;

  // MAIN SEQUENCE

  logic start_store;

  assign start_store = (host_state == HOST_WAIT_DATA) && data_pid && accept && !repeated_toggle;

  assign store_valid = byte_valid && (start_store || storing);
  assign store_data = byte_data;
  assign short_kind = KIND_USB_TOKEN;
  assign short_length = 2'd3;
  assign short_bytes = {token_record_bytes, ~token_pid, token_pid};

  always_comb begin
    short_request = 1'b0;
    short_close = 1'b0;
    if (start_store) begin
      short_request = 1'b1;
    end else if (host_state == HOST_LOOKUP && forward_in && !in_defer) begin
      short_request = 1'b1;
      short_close = 1'b1;
    end
  end

  always_ff @(posedge ulpi_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      token_pid <= 4'h0;
      token_key_address <= 7'd0;
      token_key_endpoint <= 4'd0;
      token_record_bytes <= 16'h0000;
      accept <= 1'b0;
      storing <= 1'b0;
      data_seen <= 1'b0;
      in_waited <= 1'b0;
      wait_count <= 8'd0;
      close_request <= 1'b0;
      drop_request <= 1'b0;
      send_short <= 1'b0;
      send_length <= 2'd1;
      send_bytes <= 24'h000000;
      send_data <= 1'b0;
      rx_packet <= 1'b0;
    end else begin
      close_request <= 1'b0;
      drop_request <= 1'b0;
      send_short <= 1'b0;
      send_data <= 1'b0;
      rx_packet <= short_request || writer_committed;

      if (wait_count != 8'hFF) begin
        wait_count <= wait_count + 8'd1;
      end

      // A new token always restarts the sequence, whatever it waited for
      if (token_end && host_state != HOST_LOOKUP && host_state != HOST_COMMIT
          && host_state != HOST_HANDSHAKE && host_state != HOST_SEND_DATA) begin
        token_pid <= pid;
        token_key_address <= token_address;
        token_key_endpoint <= token_endpoint;
        token_record_bytes <= token_bytes;
        in_waited <= 1'b0;
        host_state <= HOST_LOOKUP;
        if (storing) begin
          storing <= 1'b0;
          drop_request <= 1'b1;
        end
      end else begin
        case (host_state)
          HOST_IDLE: begin
            storing <= 1'b0;
          end

          HOST_LOOKUP: begin
            wait_count <= 8'd0;
            accept <= 1'b0;
            data_seen <= 1'b0;
            host_state <= HOST_IDLE;
            if (in_defer) begin
              in_waited <= 1'b1;
              host_state <= HOST_IN_WAIT;
            end else if (token_pid == PID_OUT || token_pid == PID_SETUP) begin
              accept <= entry_usable && room_record;
              host_state <= HOST_WAIT_DATA;
            end else if (token_pid == PID_PING) begin
              send_short <= 1'b1;
              send_length <= 2'd1;
              send_bytes <= room_record ? {16'h0000, ~PID_ACK, PID_ACK} : {16'h0000, ~PID_NAK, PID_NAK};
              host_state <= HOST_HANDSHAKE;
            end else if (token_pid == PID_IN) begin
              if (lookup_hit && lookup_state == ENTRY_DATA_READY) begin
                send_data <= 1'b1;
                host_state <= HOST_SEND_DATA;
              end else if (lookup_hit && lookup_state == ENTRY_STALL) begin
                send_short <= 1'b1;
                send_length <= 2'd1;
                send_bytes <= {16'h0000, ~PID_STALL, PID_STALL};
                host_state <= HOST_HANDSHAKE;
              end else if (lookup_hit && lookup_state == ENTRY_NO_RESPONSE) begin
                host_state <= HOST_IDLE;
              end else begin
                send_short <= 1'b1;
                send_length <= 2'd1;
                send_bytes <= {16'h0000, ~PID_NAK, PID_NAK};
                host_state <= HOST_HANDSHAKE;
              end
            end
          end

          HOST_WAIT_DATA: begin
            if (start_store) begin
              storing <= 1'b1;
            end
            if (data_pid) begin
              data_seen <= 1'b1;
            end
            if (packet_end) begin
              storing <= 1'b0;
              host_state <= HOST_IDLE;
              if (storing) begin
                if (packet_good) begin
                  close_request <= 1'b1;
                  host_state <= HOST_COMMIT;
                end else begin
                  drop_request <= 1'b1;
                end
              end else if (data_end) begin
                // Not stored: a repeated toggle is acknowledged again, a refused packet gets NAK
                send_short <= 1'b1;
                send_length <= 2'd1;
                send_bytes <= accept ? {16'h0000, ~PID_ACK, PID_ACK} : {16'h0000, ~PID_NAK, PID_NAK};
                host_state <= HOST_HANDSHAKE;
              end
            end else if (!data_seen && !data_pid && wait_count == WAIT_CYCLES) begin
              // Give up only on a data PID that never came. A refused packet
              // is not stored, but its NAK is still due when it ends.
              host_state <= HOST_IDLE;
            end
          end

          HOST_COMMIT: begin
            if (writer_committed) begin
              send_short <= 1'b1;
              send_length <= 2'd1;
              send_bytes <= {16'h0000, ~PID_ACK, PID_ACK};
              host_state <= HOST_HANDSHAKE;
            end
          end

          HOST_HANDSHAKE: begin
            if (sender_done) begin
              host_state <= HOST_IDLE;
            end
          end

          HOST_SEND_DATA: begin
            wait_count <= 8'd0;
            if (sender_done) begin
              if (sender_sent) begin
                host_state <= HOST_WAIT_ACK;
              end else begin
                host_state <= HOST_IDLE;
              end
            end
          end

          HOST_WAIT_ACK: begin
            if (packet_end || wait_count == WAIT_CYCLES) begin
              host_state <= HOST_IDLE;
            end
          end

          HOST_IN_WAIT: begin
            if (!return_busy || wait_count == IN_WAIT_CYCLES) begin
              host_state <= HOST_LOOKUP;
            end
          end

          default: begin
            host_state <= HOST_IDLE;
          end
        endcase
      end

      if (!enable) begin
        host_state <= HOST_IDLE;
        storing <= 1'b0;
      end
    end
  end

  // TABLE UPDATES

  logic store_toggle;

  always_ff @(posedge ulpi_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_toggle <= 1'b0;
    end else if (start_store) begin
      store_toggle <= pid[3];
    end
  end

  logic host_ack_seen;
  logic setup_commit;

  assign host_ack_seen = (host_state == HOST_WAIT_ACK) && handshake_end && (pid == PID_ACK);

  // FIFO READ POINTER

  // The packet is read again for the next IN unless the host acknowledged it.
  always_ff @(posedge ulpi_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_release <= 1'b0;
      rd_rewind <= 1'b0;
    end else begin
      rd_release <= host_ack_seen;
      rd_rewind <= ((host_state == HOST_WAIT_ACK) && !host_ack_seen && (packet_end || wait_count == WAIT_CYCLES))
                   || ((host_state == HOST_SEND_DATA) && sender_done && !sender_sent);
    end
  end
  assign setup_commit = (host_state == HOST_COMMIT) && writer_committed;

  // A STALL that answers an IN with none in flight belongs to an IN that an
  // earlier STALL, a USB reset or a link start already ended, and is dropped
  // so that it cannot stall the host's next transfer after it has cleared the
  // halt. An entry that holds another endpoint counts no IN for this one.
  always_comb begin
    table_write = 1'b0;
    table_index = lookup_index;
    table_address = lookup_address;
    table_endpoint = lookup_endpoint;
    table_state = lookup_hit ? lookup_state : ENTRY_IDLE;
    table_in_flight = entry_in_flight;
    table_streaming = lookup_hit && lookup_streaming;
    table_toggle = lookup_hit && lookup_toggle;
    table_toggle_valid = lookup_hit && lookup_toggle_valid;

    if (return_grant) begin
      table_write = 1'b1;
      table_state = return_entry_state;
      table_streaming = 1'b0;
      case (return_entry_state)
        ENTRY_DATA_READY: begin
          table_in_flight = entry_in_flight - 2'(entry_in_flight != 2'd0);
          table_streaming = lookup_hit && lookup_streaming;
        end
        ENTRY_IDLE: begin
          table_in_flight = entry_in_flight - 2'(entry_in_flight != 2'd0);
        end
        default: begin
          table_in_flight = 2'd0;
          if (return_entry_state == ENTRY_STALL && return_in && entry_in_flight == 2'd0) begin
            table_write = 1'b0;
          end
        end
      endcase
    end else if (host_state == HOST_LOOKUP && !in_defer) begin
      if ((token_pid == PID_OUT || token_pid == PID_SETUP) && entry_usable) begin
        table_write = 1'b1;
      end else if (token_pid == PID_IN && entry_refused) begin
        table_write = 1'b1;
        table_state = ENTRY_IDLE;
      end else if (forward_in) begin
        table_write = 1'b1;
        table_in_flight = entry_in_flight + 2'd1;
      end
    end else if (setup_commit) begin
      table_write = 1'b1;
      table_toggle = store_toggle;
      table_toggle_valid = 1'b1;
    end else if (host_ack_seen) begin
      table_write = 1'b1;
      table_state = ENTRY_IDLE;
      table_streaming = 1'b1;
    end
  end

  // RETURN PATH

  always_ff @(posedge ulpi_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_state <= RETURN_IDLE;
      return_address <= 7'd0;
      return_endpoint <= 4'd0;
      return_entry_state <= ENTRY_IDLE;
      return_in <= 1'b0;
      packet_held <= 1'b0;
      data_length <= 10'd0;
    end else begin
      if (host_ack_seen) begin
        packet_held <= 1'b0;
      end

      case (return_state)
        RETURN_IDLE: begin
          if (fetch) begin
            return_state <= RETURN_FETCH;
          end
        end

        RETURN_FETCH: begin
          if (record_valid) begin
            return_state <= RETURN_IDLE;
            case (record_kind)
              KIND_USB_TOKEN: begin
                return_address <= record_bytes[14:8];
                return_endpoint <= record_bytes[18:15];
                return_in <= (record_bytes[3:0] == PID_IN);
              end

              KIND_USB_DATA: begin
                packet_held <= 1'b1;
                data_length <= record_length[9:0];
                return_entry_state <= ENTRY_DATA_READY;
                return_state <= RETURN_UPDATE;
              end

              KIND_USB_HANDSHAKE: begin
                return_entry_state <= (record_bytes[3:0] == PID_STALL) ? ENTRY_STALL : ENTRY_IDLE;
                return_state <= RETURN_UPDATE;
              end

              KIND_USB_NO_RESPONSE: begin
                return_address <= record_bytes[6:0];
                return_endpoint <= record_bytes[10:7];
                return_entry_state <= ENTRY_NO_RESPONSE;
                return_state <= RETURN_UPDATE;
              end

              default: begin
                return_state <= RETURN_IDLE;
              end
            endcase
          end
        end

        RETURN_UPDATE: begin
          if (return_grant) begin
            return_state <= RETURN_IDLE;
          end
        end

        default: begin
          return_state <= RETURN_IDLE;
        end
      endcase

      if (!enable) begin
        return_state <= RETURN_IDLE;
        packet_held <= 1'b0;
      end
    end
  end

endmodule
