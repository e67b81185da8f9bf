// Model of the kit's 512x64 single-port SRAM that also records its pins for the testbench.
`timescale 1ns/1ps

// Reads and writes as the kit's own model: a write with A_REN high also drives the written word out
// (write-through). The BIST port is tied off in the design and is not modelled.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] written;
  int          role;

  initial
    role = lce_macro_pins_pkg::macro_role($sformatf("%m"));

  assign written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  // The inputs come from falling-edge registers, so they are stable at the rising edge.
  always @(posedge A_CLK) begin
    lce_macro_pins_pkg::macro_sample(role, A_MEN, A_WEN, A_REN, A_ADDR);
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= written;
      if (A_REN)
        A_DOUT <= written;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

endmodule
