`timescale 1ns/1ps

module lce_scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int  REPORTED_ERRORS = 5;   // per chain

  logic         pix_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         pix_rst_n;
  logic         apb_rst_n;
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

  // CLOCKS
  // Both clocks run in phase at the shift period, as the tester drives them.
  always #(PERIOD / 2.0) pix_clk = ~pix_clk;
  always #(PERIOD / 2.0) apb_clk = ~apb_clk;

  // SHIFT MODE
  // test_mode routes both resets around their synchronizers, so the ports are
  // held high for the whole run. A low reset would clear the chains. scan_in
  // stays unknown until the first shift cycle, so each scan_out should turn
  // known in the cycle its first bit is due.
  initial begin
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    pix_rst_n   = 1'b1;
    apb_rst_n   = 1'b1;
    in_data     = '0;
    in_valid    = 1'b0;
    in_sof      = 1'b0;
    in_eol      = 1'b0;
    out_ready   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_in     = 'x;
  end

  // PATTERN
  // Each chain gets its own xorshift sequence, so a bit that turns up on
  // another chain's output or a cycle early or late is caught.
  logic        driven [CHAINS][SHIFT_CYCLES];
  logic [31:0] state  [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes a quarter period after the rising edge and scan_out is
  // sampled a quarter period before the next one, as the shift constraints
  // budget the ports. A bit driven in cycle k is due in cycle k + latency.
  int errors [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];
  int flushed [CHAINS];   // first cycle from which scan_out stayed known

  initial begin
    int total_errors;
    int expected_bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      errors[chain] = 0;
      compared[chain] = 0;
      unknown[chain] = 0;
      flushed[chain] = 0;
    end

    @(posedge pix_clk);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        driven[chain][cycle] = state[chain][31];
        scan_in[CHAIN_IN[chain]] = state[chain][31];
      end

      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;
        seen = scan_out[CHAIN_OUT[chain]];
        if ($isunknown(seen)) flushed[chain] = cycle + 1;
        if (cycle < CHAIN_LATENCY[chain]) continue;
        expected = driven[chain][cycle - CHAIN_LATENCY[chain]];
        compared[chain]++;
        if ($isunknown(seen)) unknown[chain]++;
        if (seen !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORTED_ERRORS)
            $display("chain %0d: scan_out[%0d] is %b in cycle %0d, expected %b (driven in cycle %0d)",
                     CHAIN_NUMBER[chain], CHAIN_OUT[chain], seen, cycle, expected,
                     cycle - CHAIN_LATENCY[chain]);
        end
      end
      @(posedge pix_clk);
    end

    // VERDICT
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_bits = SHIFT_CYCLES - CHAIN_LATENCY[chain];
      if (compared[chain] != expected_bits) errors[chain]++;
      $display("chain %2d: %4d flops, due after %4d cycles, known from cycle %4d, %3d bits compared, %3d wrong, %3d unknown",
               CHAIN_NUMBER[chain], CHAIN_LENGTH[chain], CHAIN_LATENCY[chain], flushed[chain],
               compared[chain], errors[chain], unknown[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, SHIFT_CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d wrong bits", total_errors);
      $error("scan shift mismatch");
    end
    $finish;
  end

endmodule
