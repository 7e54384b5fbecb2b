`timescale 1ns/1ps
package shebelle_bench_pkg;

  typedef byte unsigned bytes_t[$];

  // LINK CONSTANTS
  localparam int WINDOW = 256;
  localparam int SEQ_MOD = 512;
  localparam int SEGMENT_BYTES = 32;
  localparam int DATA_BEATS = 20;
  localparam int CONTROL_BEATS = 4;

  localparam int TYPE_CONTROL = 0;
  localparam int TYPE_START_REQUEST = 1;
  localparam int TYPE_START_REPLY = 2;
  localparam int TYPE_RESERVED = 3;

  localparam int REPORT_NONE = 0;
  localparam int REPORT_ACK = 1;
  localparam int REPORT_NAK = 2;

  // RECORD KINDS
  localparam int KIND_ETH_FRAME = 1;
  localparam int KIND_USB_TOKEN = 1;
  localparam int KIND_USB_DATA = 2;
  localparam int KIND_USB_HANDSHAKE = 3;
  localparam int KIND_USB_NO_RESPONSE = 4;

  // USB PIDS
  localparam int PID_OUT = 4'b0001;
  localparam int PID_IN = 4'b1001;
  localparam int PID_SOF = 4'b0101;
  localparam int PID_SETUP = 4'b1101;
  localparam int PID_DATA0 = 4'b0011;
  localparam int PID_DATA1 = 4'b1011;
  localparam int PID_ACK = 4'b0010;
  localparam int PID_NAK = 4'b1010;
  localparam int PID_STALL = 4'b1110;
  localparam int PID_PING = 4'b0100;

  // REGISTERS
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_IDLE_TIMEOUT = 'h03;
  localparam int REG_RETRY_TIMEOUT = 'h04;
  localparam int REG_CREDIT_PERIOD = 'h05;
  localparam int REG_START_PERIOD = 'h06;
  localparam int REG_ETH_RX_FRAMES = 'h10;
  localparam int REG_ETH_RX_ERRORS = 'h11;
  localparam int REG_ETH_TX_FRAMES = 'h12;
  localparam int REG_USB_RX_PACKETS = 'h13;
  localparam int REG_USB_RX_ERRORS = 'h14;
  localparam int REG_USB_TX_PACKETS = 'h15;
  localparam int REG_LINK_TX_PACKETS = 'h16;
  localparam int REG_LINK_REPLAYS = 'h17;
  localparam int REG_LINK_RX_PACKETS = 'h18;
  localparam int REG_LINK_RX_DROPS = 'h19;
  localparam int REG_LINK_NAKS_SENT = 'h1A;
  localparam int REG_LINK_STARTS = 'h1B;
  localparam int REG_LINK_CRC_ERRORS = 'h1C;

  localparam logic [31:0] CHIP_ID = 32'h5354_0001;
  localparam logic [31:0] IDCODE = 32'h10B5_E001;

  // CRC-32
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[i])
      crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  // USB CRC5 AND CRC16
  function automatic logic [4:0] crc5_bits(logic [10:0] value);
    logic [4:0] crc;
    crc = 5'h1F;
    for (int i = 0; i < 11; i++)
      crc = (crc[0] ^ value[i]) ? ((crc >> 1) ^ 5'h14) : (crc >> 1);
    return ~crc;
  endfunction

  function automatic logic [15:0] crc16(bytes_t data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      crc = crc ^ {8'd0, data[i]};
      for (int j = 0; j < 8; j++)
        crc = crc[0] ? ((crc >> 1) ^ 16'hA001) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic byte unsigned pid_byte(int pid);
    return byte'({~pid[3:0], pid[3:0]});
  endfunction

  // Token bytes as on the bus: PID, then address and endpoint with CRC5.
  function automatic bytes_t usb_token(int pid, int address, int endpoint);
    bytes_t token;
    logic [10:0] field;
    logic [4:0] crc;
    field = {endpoint[3:0], address[6:0]};
    crc = crc5_bits(field);
    token.push_back(pid_byte(pid));
    token.push_back(field[7:0]);
    token.push_back({crc, field[10:8]});
    return token;
  endfunction

  function automatic bytes_t usb_handshake(int pid);
    bytes_t packet;
    packet.push_back(pid_byte(pid));
    return packet;
  endfunction

  function automatic bytes_t usb_data(int pid, bytes_t payload);
    bytes_t packet;
    logic [15:0] crc;
    crc = crc16(payload);
    packet.push_back(pid_byte(pid));
    foreach (payload[i])
      packet.push_back(payload[i]);
    packet.push_back(crc[7:0]);
    packet.push_back(crc[15:8]);
    return packet;
  endfunction

  // LINK HEADER
  function automatic logic [31:0] data_header(int stream, int seq, int report, int report_stream,
                                              int report_seq, int credit);
    logic [31:0] h;
    h = 32'd0;
    h[30] = stream[0];
    h[29:21] = seq[8:0];
    h[20:19] = report[1:0];
    h[18] = report_stream[0];
    h[17:9] = report_seq[8:0];
    h[8:0] = credit[8:0];
    return h;
  endfunction

  function automatic logic [31:0] other_header(int packet_type, int report, int report_stream,
                                               int report_seq, int credit);
    logic [31:0] h;
    h = data_header(0, 0, report, report_stream, report_seq, credit);
    h[31] = 1'b1;
    h[30] = packet_type[1];
    h[29] = packet_type[0];
    return h;
  endfunction

  function automatic int seq_diff(int a, int b);
    return (a - b + SEQ_MOD) % SEQ_MOD;
  endfunction

  // Record board: the records expected at one delivery point, in order.
  // Entries marked droppable may be skipped over, others must arrive.
  class record_board;
    string name;
    int kinds[$];
    int lengths[$];
    bit droppable[$];
    longint offered_at[$];                // ns
    byte unsigned data[$];
    bit lossy;
    int offered;
    int delivered;
    int dropped;
    int errors;

    function new(string board_name);
      name = board_name;
      lossy = 0;
      offered = 0;
      delivered = 0;
      dropped = 0;
      errors = 0;
    endfunction

    function void expect_record(int kind, bytes_t bytes);
      kinds.push_back(kind);
      lengths.push_back(bytes.size());
      droppable.push_back(lossy);
      offered_at.push_back($time);
      foreach (bytes[i])
        data.push_back(bytes[i]);
      offered++;
    endfunction

    function void mark_droppable();
      foreach (droppable[i])
        droppable[i] = 1'b1;
    endfunction

    function void report_lost(int index, string how);
      $display("%s: %s record kind %0d length %0d offered at %0d ns", name, how, kinds[index], lengths[index],
               offered_at[index]);
    endfunction

    function int pending();
      return kinds.size();
    endfunction

    function int pending_required();
      int count;
      count = 0;
      foreach (droppable[i])
        if (!droppable[i])
          count++;
      return count;
    endfunction

    function bit same_record(int index, int offset, int kind, bytes_t bytes);
      if (kinds[index] != kind || lengths[index] != bytes.size())
        return 0;
      foreach (bytes[i])
        if (data[offset + i] != bytes[i])
          return 0;
      return 1;
    endfunction

    function void pop_front();
      for (int i = 0; i < lengths[0]; i++)
        void'(data.pop_front());
      void'(kinds.pop_front());
      void'(lengths.pop_front());
      void'(droppable.pop_front());
      void'(offered_at.pop_front());
    endfunction

    function void pop_back_record();
      for (int i = 0; i < lengths[lengths.size() - 1]; i++)
        void'(data.pop_back());
      void'(kinds.pop_back());
      void'(lengths.pop_back());
      void'(droppable.pop_back());
      void'(offered_at.pop_back());
      offered--;
    endfunction

    // First record that matches, past droppable ones only. With a second
    // record given, the match must be a pair in a row, because token records
    // of one endpoint are identical.
    function int find(int kind, bytes_t bytes, bit paired, int next_kind, bytes_t next_bytes);
      int offset;
      offset = 0;
      for (int index = 0; index < kinds.size(); index++) begin
        if (same_record(index, offset, kind, bytes)
            && (!paired || (index + 1 < kinds.size()
                            && same_record(index + 1, offset + lengths[index], next_kind, next_bytes))))
          return index;
        if (!droppable[index])
          return -1;
        offset += lengths[index];
      end
      return -1;
    endfunction

    function void mismatch(int kind, bytes_t bytes);
      errors++;
      if (kinds.size() == 0)
        $display("BENCH FAIL %s: unexpected record kind %0d length %0d (%02h %02h %02h)", name, kind, bytes.size(),
                 bytes.size() > 0 ? bytes[0] : 8'h00, bytes.size() > 1 ? bytes[1] : 8'h00,
                 bytes.size() > 2 ? bytes[2] : 8'h00);
      else
        $display("BENCH FAIL %s: record kind %0d length %0d (%02h %02h %02h) does not match expected kind %0d length %0d offered at %0d ns (%0d pending)",
                 name, kind, bytes.size(), bytes.size() > 0 ? bytes[0] : 8'h00, bytes.size() > 1 ? bytes[1] : 8'h00,
                 bytes.size() > 2 ? bytes[2] : 8'h00, kinds[0], lengths[0], offered_at[0], kinds.size());
    endfunction

    function void take(int found, int count);
      for (int i = 0; i < found; i++) begin
        report_lost(0, "lost");
        pop_front();
        dropped++;
      end
      for (int i = 0; i < count; i++) begin
        pop_front();
        delivered++;
      end
    endfunction

    function void check(int kind, bytes_t bytes);
      bytes_t none;
      int found;
      found = find(kind, bytes, 0, 0, none);
      if (found < 0)
        mismatch(kind, bytes);
      else
        take(found, 1);
    endfunction

    function void check_pair(int kind, bytes_t bytes, int next_kind, bytes_t next_bytes);
      int found;
      found = find(kind, bytes, 1, next_kind, next_bytes);
      if (found >= 0) begin
        take(found, 2);
        return;
      end
      found = find(next_kind, next_bytes, 0, 0, bytes);
      if (found < 0)
        mismatch(next_kind, next_bytes);
      else
        mismatch(kind, bytes);
    endfunction

    function void remove(int index, int offset);
      for (int i = 0; i < lengths[index]; i++)
        data.delete(offset);
      kinds.delete(index);
      lengths.delete(index);
      droppable.delete(index);
      offered_at.delete(index);
    endfunction

    // Facing a device, records go out in FIFO order, except that an endpoint
    // whose OUT the chip has set aside falls behind the others and keeps its
    // own order. The device model marks an endpoint when it refuses an OUT,
    // and the mark goes once no record of that endpoint is pending, because
    // its slot is free by then. A delivered record may pass only droppable
    // records and records of other marked endpoints.
    bit behind[int];                      // address and endpoint, as in a token

    function int token_field(int index, int offset);
      return {data[offset + 2][2:0], data[offset + 1]};
    endfunction

    function void fall_behind(bytes_t token);
      behind[{token[2][2:0], token[1]}] = 1'b1;
    endfunction

    function void catch_up(int field);
      int offset;
      offset = 0;
      foreach (kinds[i]) begin
        if (kinds[i] == KIND_USB_TOKEN && lengths[i] == 3 && token_field(i, offset) == field)
          return;
        offset += lengths[i];
      end
      behind.delete(field);
    endfunction

    function bit check_in_endpoint(bytes_t token, bit paired, bytes_t packet);
      int offset;
      int field;
      int record_field;
      field = {token[2][2:0], token[1]};
      record_field = -1;
      offset = 0;
      for (int index = 0; index < kinds.size(); index++) begin
        if (kinds[index] == KIND_USB_TOKEN && lengths[index] == 3)
          record_field = token_field(index, offset);
        if (same_record(index, offset, KIND_USB_TOKEN, token)
            && (!paired || (index + 1 < kinds.size()
                            && same_record(index + 1, offset + lengths[index], KIND_USB_DATA, packet)))) begin
          if (paired) begin
            remove(index + 1, offset + lengths[index]);
            delivered++;
          end
          remove(index, offset);
          delivered++;
          catch_up(field);
          return 1;
        end
        if (!droppable[index] && (record_field == field || !behind.exists(record_field)))
          break;
        offset += lengths[index];
      end
      mismatch(KIND_USB_TOKEN, token);
      return 0;
    endfunction

    function void check_pair_in_endpoint(bytes_t token, bytes_t packet);
      void'(check_in_endpoint(token, 1, packet));
    endfunction

    function void check_token_in_endpoint(bytes_t token);
      bytes_t none;
      void'(check_in_endpoint(token, 0, none));
    endfunction

    function void final_check();
      foreach (kinds[i])
        report_lost(i, droppable[i] ? "lost" : "missing");
      if (pending_required() != 0) begin
        errors++;
        $display("BENCH FAIL %s: %0d records never delivered (%0d delivered)", name, pending_required(), delivered);
      end
    endfunction
  endclass

endpackage
