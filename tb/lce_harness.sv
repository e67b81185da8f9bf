`timescale 1ns/1ps

module lce_harness
  import lce_bench_pkg::*;
#(
  parameter int ENGINES = 2
) (
  output logic         pix_clk,
  output logic         pix_rst_n,
  output logic [191:0] in_data,
  output logic         in_valid,
  input  logic         in_ready,
  output logic         in_sof,
  output logic         in_eol,
  input  logic [255:0] out_data,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic         out_sop,
  input  logic         out_eop,
  output logic         apb_clk,
  output logic         apb_rst_n,
  output logic         apb_psel,
  output logic         apb_penable,
  output logic         apb_pwrite,
  output logic [11:0]  apb_paddr,
  output logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  output logic         test_mode,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);

  lce_bench_if bus ();
  lce_bench    bench;

  // CLOCKS
  real pix_period = 7.936;
  real apb_period = 20.0;
  real apb_phase = 3.71;   // keeps apb_clk edges off pix_clk edges

  initial begin
    pix_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", pix_period));
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(apb_phase);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // BENCH CONNECTIONS
  assign bus.pix_clk = pix_clk;
  assign bus.apb_clk = apb_clk;
  assign bus.in_data = in_data;
  assign bus.in_valid = in_valid;
  assign bus.in_ready = in_ready;
  assign bus.in_sof = in_sof;
  assign bus.in_eol = in_eol;
  assign bus.out_data = out_data;
  assign bus.out_valid = out_valid;
  assign bus.out_ready = out_ready;
  assign bus.out_sop = out_sop;
  assign bus.out_eop = out_eop;
  assign bus.pix_rst_n_port = pix_rst_n;
  assign bus.apb_rst_n_port = apb_rst_n;
  assign bus.apb_prdata = apb_prdata;
  assign bus.apb_pready = apb_pready;
  assign bus.apb_pslverr = apb_pslverr;

  // The bench class writes resets and APB requests into the interface, and this process copies them to the
  // ports. It polls because Verilator did not wake processes sensitive to those writes.
  initial
    forever begin
      #(0.25);
      if (pix_rst_n !== bus.pix_rst_n)
        pix_rst_n = bus.pix_rst_n;
      if (apb_rst_n !== bus.apb_rst_n)
        apb_rst_n = bus.apb_rst_n;
      apb_psel = bus.apb_psel;
      apb_penable = bus.apb_penable;
      apb_pwrite = bus.apb_pwrite;
      apb_paddr = bus.apb_paddr;
      apb_pwdata = bus.apb_pwdata;
    end

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // EDGES
  // The pixel port drives go out as nonblocking assignments so that the design samples them at the next edge.
  always @(posedge pix_clk)
    if (bench != null) begin
      bench.pix_edge();
      in_valid <= bench.drive_valid;
      in_data <= bench.drive_data;
      in_sof <= bench.drive_sof;
      in_eol <= bench.drive_eol;
      out_ready <= bench.drive_ready;
    end

  always @(negedge pix_clk)
    if (bench != null)
      bench.macro_cycle();

  always @(posedge apb_clk)
    if (bench != null)
      bench.apb_edge();

  always @(negedge pix_rst_n)
    if (bench != null)
      bench.pix_reset_fell();

  always @(posedge pix_rst_n)
    if (bench != null)
      bench.pix_reset_rose();

  always @(negedge apb_rst_n)
    if (bench != null)
      bench.apb_reset_fell();

  always @(posedge apb_rst_n)
    if (bench != null)
      bench.apb_reset_rose();

  // RUN
  initial begin
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    bus.pix_rst_n = 1'b1;
    bus.apb_rst_n = 1'b1;
    bus.apb_psel = 1'b0;
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = 1'b0;
    bus.apb_paddr = '0;
    bus.apb_pwdata = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    out_ready = 1'b1;
    bench = new(bus, ENGINES);
    fork
      bench.run();
      bench.watchdog();
    join_none
  end

endmodule
