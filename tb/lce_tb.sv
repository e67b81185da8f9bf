`timescale 1ns/1ps

module lce_tb;

  logic         pix_clk;
  logic         pix_rst_n;
  logic [191:0] in_data;
  logic         in_valid;
  logic         in_ready;
  logic         in_sof;
  logic         in_eol;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_ready;
  logic         out_sop;
  logic         out_eop;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lce_top dut (.*);

  lce_harness harness (.*);

endmodule
