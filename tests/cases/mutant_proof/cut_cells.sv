// SRAM and synchronizer stand-ins whose free_ wires the proof script leaves free.
module sram_2p_512x32 (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] free_data;

  assign a_dout = free_data;
  assign b_dout = free_data;
  assign bist_fail = 1'b0;

endmodule

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic free_level;

  assign q = free_level;

endmodule
