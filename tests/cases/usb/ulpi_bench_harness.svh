  // CLOCK AND DUT

  logic        ulpi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        usb_role = 1'b0;
  logic        link_flush = 1'b0;

  logic [7:0]  ulpi_data_i;
  logic [7:0]  ulpi_data_o;
  logic        ulpi_data_oe;
  logic        ulpi_dir;
  logic        ulpi_nxt;
  logic        ulpi_stp;

  logic        rx_wr_en;
  logic [31:0] rx_wr_data;
  logic        rx_wr_patch_en;
  logic [31:0] rx_wr_patch_data;
  logic        rx_wr_commit;
  logic        rx_wr_discard;
  logic [9:0]  rx_wr_free;
  logic        tx_rd_en;
  logic        tx_rd_release;
  logic        tx_rd_rewind;
  logic        tx_rd_release_to;
  logic [9:0]  tx_rd_release_ptr;
  logic        tx_rd_seek;
  logic [9:0]  tx_rd_seek_ptr;
  logic [9:0]  tx_rd_position;
  logic        tx_rd_valid;
  logic [31:0] tx_rd_data;
  logic [9:0]  tx_rd_count;
  logic        rx_packet;
  logic        rx_error;
  logic        tx_packet;

  localparam int MICROFRAME = 7500;

  always #8.333 ulpi_clk = ~ulpi_clk;

  ulpi_adapter dut (.*);

  // BOOKKEEPING

  int cycle = 0;
  int errors = 0;
  int break_test = 0;
  int stall_nxt = 0;
  int verbose = 0;
  string test_name;

  always @(posedge ulpi_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge ulpi_clk);
  endtask

  // COUNTER EVENTS

  int rx_packet_count = 0;
  int rx_error_count = 0;
  int tx_packet_count = 0;

  always @(posedge ulpi_clk) begin
    if (rx_packet) rx_packet_count <= rx_packet_count + 1;
    if (rx_error) rx_error_count <= rx_error_count + 1;
    if (tx_packet) tx_packet_count <= tx_packet_count + 1;
  end

  // MODELS

  bit phy_on = 0;

  ulpi_phy_model phy (.*);

  usb_fifo_models fifos (.*);

  // Waits up to span cycles for the link's next packet
  task automatic wait_link_packet(input int span, output bit arrived);
    int start_count;
    int waited;
    start_count = phy.link_count;
    waited = 0;
    while (phy.link_count == start_count && waited < span) begin
      @(posedge ulpi_clk);
      waited++;
    end
    arrived = phy.link_count != start_count;
  endtask

  task automatic pulse_link_flush();
    @(negedge ulpi_clk);
    link_flush = 1'b1;
    @(negedge ulpi_clk);
    link_flush = 1'b0;
  endtask

  // DEVICE SIDE

  int device_sof_count = 0;
  int device_last_sof = 0;
  int device_sof_gap_errors = 0;
  bit device_active = 0;

  // SOF sent to the device, checked for its CRC5 and its interval
  task automatic check_sof();
    logic [10:0] frame;
    frame = {phy.link_packet[2][2:0], phy.link_packet[1]};
    if (phy.link_packet[2][7:3] != crc5(frame)) fail("SOF with a bad CRC5");
    if (device_sof_count > 0 && (phy.link_start_cycle - device_last_sof < 7490 || phy.link_start_cycle - device_last_sof > 8600)) begin
      device_sof_gap_errors++;
    end
    device_last_sof = phy.link_start_cycle;
    device_sof_count++;
  endtask

  // START AND END

  // Reads the plusargs, releases reset and waits for the adapter's PHY
  // register writes, which are two in the device role
  task automatic start_bench(input string default_test);
    int timeout;
    if (!$value$plusargs("test=%s", test_name)) test_name = default_test;
    if (!$value$plusargs("break=%d", break_test)) break_test = 0;
    if (!$value$plusargs("stall=%d", stall_nxt)) stall_nxt = 0;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    usb_role = (test_name.substr(0, 5) == "device") ? 1'b1 : 1'b0;

    wait_cycles(5);
    rst_n = 1'b1;
    phy_on = 1;

    timeout = 0;
    while (phy.register_writes < (usb_role ? 2 : 1) && timeout < 200) begin
      @(posedge ulpi_clk);
      timeout++;
    end
    if (phy.phy_registers[6'h04] != 8'h40) fail("Function Control not written with 0x40");
  endtask

  task automatic end_bench(input string figures);
    errors += phy.errors + fifos.errors;
    $display("test %s: %0d errors, %0d cycles, %0d packets from the link%s", test_name, errors, cycle, phy.link_count, figures);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG

  // The including bench sets WATCHDOG_TIME as a constant. A delay known
  // only at run time changes the simulator's process order, and device-role
  // runs then move by one ulpi_clk cycle.
  initial begin
    #WATCHDOG_TIME;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end
