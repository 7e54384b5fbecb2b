// Shared constants of the link tunnel bridge.
package shebelle_pkg;

  // STREAMS
  localparam int STREAM_ETH = 0;
  localparam int STREAM_USB = 1;

  // RECORD KINDS
  localparam logic [3:0] KIND_ETH_FRAME = 4'd1;
  localparam logic [3:0] KIND_USB_TOKEN = 4'd1;
  localparam logic [3:0] KIND_USB_DATA = 4'd2;
  localparam logic [3:0] KIND_USB_HANDSHAKE = 4'd3;
  localparam logic [3:0] KIND_USB_NO_RESPONSE = 4'd4;

  // LINK PACKET HEADER
  localparam int HDR_NOT_DATA = 31;
  localparam int HDR_STREAM = 30;
  localparam int HDR_SEQ_MSB = 29;
  localparam int HDR_SEQ_LSB = 21;
  localparam int HDR_START_CONFIRM = 21;
  localparam int HDR_REPORT_MSB = 20;
  localparam int HDR_REPORT_LSB = 19;
  localparam int HDR_REPORT_STREAM = 18;
  localparam int HDR_REPORT_SEQ_MSB = 17;
  localparam int HDR_REPORT_SEQ_LSB = 9;
  localparam int HDR_CREDIT_MSB = 8;
  localparam int HDR_CREDIT_LSB = 0;

  localparam logic [1:0] TYPE_CONTROL = 2'b00;
  localparam logic [1:0] TYPE_START_REQUEST = 2'b01;
  localparam logic [1:0] TYPE_START_REPLY = 2'b10;

  localparam logic [1:0] REPORT_NONE = 2'd0;
  localparam logic [1:0] REPORT_ACK = 2'd1;
  localparam logic [1:0] REPORT_NAK = 2'd2;

  localparam int LINK_FIFO_DEPTH = 256;
  localparam int DATA_PACKET_ENTRIES = 10;
  localparam int CONTROL_PACKET_ENTRIES = 2;

  // CRC-32, reflected form of 0x04C11DB7
  localparam logic [31:0] CRC32_POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;

  // MEMORY INDEX ON THE BIST BUS
  localparam int RAM_RETRY0 = 0;
  localparam int RAM_REORDER0 = 4;
  localparam int RAM_ETH_RX = 8;
  localparam int RAM_ETH_TX = 9;
  localparam int RAM_USB_RX = 10;
  localparam int RAM_USB_TX = 11;
  localparam int RAM_LINK_TX = 12;
  localparam int RAM_LINK_RX = 13;
  localparam int RAM_COUNT = 14;

  // REGISTER ADDRESSES
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IDLE_TIMEOUT = 7'h03;
  localparam logic [6:0] REG_RETRY_TIMEOUT = 7'h04;
  localparam logic [6:0] REG_CREDIT_PERIOD = 7'h05;
  localparam logic [6:0] REG_START_PERIOD = 7'h06;
  localparam logic [6:0] REG_COUNTER_BASE = 7'h10;

  localparam logic [31:0] CHIP_ID = 32'h5354_0001;
  localparam logic [31:0] JTAG_IDCODE = 32'h10B5_E001;

  // COUNTERS, in register order from REG_COUNTER_BASE
  localparam int COUNT_ETH_RX_FRAMES = 0;
  localparam int COUNT_ETH_RX_ERRORS = 1;
  localparam int COUNT_ETH_TX_FRAMES = 2;
  localparam int COUNT_USB_RX_PACKETS = 3;
  localparam int COUNT_USB_RX_ERRORS = 4;
  localparam int COUNT_USB_TX_PACKETS = 5;
  localparam int COUNT_LINK_TX_PACKETS = 6;
  localparam int COUNT_LINK_REPLAYS = 7;
  localparam int COUNT_LINK_RX_PACKETS = 8;
  localparam int COUNT_LINK_RX_DROPS = 9;
  localparam int COUNT_LINK_NAKS_SENT = 10;
  localparam int COUNT_LINK_STARTS = 11;
  localparam int COUNT_LINK_CRC_ERRORS = 12;
  localparam int COUNTER_COUNT = 13;

endpackage
