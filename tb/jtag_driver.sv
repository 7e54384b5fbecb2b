`timescale 1ns/1ps
module jtag_driver (
  output logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  input  logic jtag_tdo
);
  localparam real HALF_PERIOD_NS = 50.0;

  int errors;

  initial begin
    errors = 0;
    jtag_tck = 0;
    jtag_tms = 1;
    jtag_tdi = 0;
  end

  task automatic clock(input bit tms, input bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(HALF_PERIOD_NS);
    tdo = jtag_tdo;
    jtag_tck = 1;
    #(HALF_PERIOD_NS);
    jtag_tck = 0;
  endtask

  task automatic step(input bit tms);
    bit ignored;
    clock(tms, 0, ignored);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle.
  task automatic reset_tap();
    repeat (5) step(1);
    step(0);
  endtask

  task automatic check_tdo_idle();
    if (jtag_tdo !== 1'b0) begin
      errors++;
      $display("BENCH FAIL %m: jtag_tdo is %b outside the shift states", jtag_tdo);
    end
  endtask

  // With pause_after set, the scan leaves through Exit1 after that bit, waits
  // in Pause and comes back through Exit2.
  task automatic shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                       input int pause_after);
    bit tdo;
    data_out = 64'd0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1 || i == pause_after, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_after && i < length - 1) begin
        step(0);
        step(0);
        check_tdo_idle();
        step(1);
        step(0);
      end
    end
    step(1);
    step(0);
  endtask

  // From Run-Test/Idle through Shift-IR and back.
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured, input int pause_after = -1);
    logic [63:0] data_out;
    check_tdo_idle();
    step(1);
    step(1);
    step(0);
    step(0);
    shift(4, {60'd0, instruction}, data_out, pause_after);
    captured = data_out[3:0];
    check_tdo_idle();
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                          input int pause_after = -1);
    check_tdo_idle();
    step(1);
    step(0);
    step(0);
    shift(length, data_in, data_out, pause_after);
    check_tdo_idle();
  endtask

endmodule
