`timescale 1ns/1ps

module lce_four_state_tb #(
  parameter int NUM_ENGINES = 2
);

  localparam real PIX_PERIOD = 7.936;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE  = 3.71;    // keeps apb_clk edges off pix_clk edges
  localparam real DRIVE      = 1.0;     // input change after a rising edge
  localparam real RESET_LOW  = 200.0;   // shortest reset of the interface
  localparam real RESET_AT   = 53.0;

  localparam int LINE_BEATS  = 16;
  localparam int LINES       = 4;
  localparam int REPORTED    = 10;
  localparam int STOP_AFTER  = 200;     // unknown samples before the run is cut short
  localparam real WATCHDOG   = 40000.0;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_GEOMETRY    = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDR_LINE_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_UNUSED      = 12'h100;
  localparam logic [31:0] ID_VALUE         = 32'h4C43_4503;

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

  lce_top #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (.*);

  // CLOCKS
  initial begin
    pix_clk = 1'b0;
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // RESETS
  // Every input but the clocks starts unknown and the clocks run before the
  // resets are asserted, so no register starts from a known value. Both
  // resets are then held low for the shortest time the interface allows.
  bit  released = 0;
  real released_at;

  // The assertions in the design are held off until the resets are asserted,
  // since with the resets unknown the registers take their functional branch
  // and the assertions read unknown state.
  initial begin
    $assertoff(0, dut);
    {pix_rst_n, apb_rst_n, test_mode, scan_en} = 'x;
    {in_valid, in_sof, in_eol, in_data, out_ready} = 'x;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 'x;
    scan_in = 'x;

    #(RESET_AT);
    pix_rst_n   = 1'b0;
    apb_rst_n   = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    in_valid    = 1'b0;
    out_ready   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    $asserton(0, dut);

    #(RESET_LOW);
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released = 1;
    released_at = $realtime;
  end

  // CONTROL OUTPUTS
  // Each domain's control outputs are sampled at each of its rising edges
  // from the end of the resets on.
  int unknown_samples = 0;
  int pix_samples = 0;
  int apb_samples = 0;

  task automatic unknown_output(string name, string value);
    unknown_samples++;
    if (unknown_samples <= REPORTED)
      $display("%t: %s is %s, %0.1f ns after the resets ended", $realtime, name, value,
               $realtime - released_at);
    if (unknown_samples == STOP_AFTER)
      finish_run($sformatf("stopped after %0d unknown samples", STOP_AFTER));
  endtask

  always @(posedge pix_clk) begin
    if (released) begin
      pix_samples++;
      if ($isunknown(in_ready))  unknown_output("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid)) unknown_output("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_sop))   unknown_output("out_sop", $sformatf("%b", out_sop));
      if ($isunknown(out_eop))   unknown_output("out_eop", $sformatf("%b", out_eop));
      if ($isunknown(scan_out))  unknown_output("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge apb_clk) begin
    if (released) begin
      apb_samples++;
      if ($isunknown(apb_pready))  unknown_output("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) unknown_output("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // PACKETS
  int packets = 0;
  int headers = 0;

  always @(posedge pix_clk) begin
    if (released && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_sop === 1'b1) headers++;
      if (out_eop === 1'b1) packets++;
    end
  end

  // Back-pressure on the output, three cycles in four
  always @(posedge pix_clk) begin
    if (released) out_ready <= #(DRIVE) ($urandom_range(3) != 0);
  end

  // VERDICT
  int failures = 0;

  function automatic void finish_run(string reason);
    if (reason != "") begin
      $display("%t: %s", $realtime, reason);
      failures++;
    end
    if (headers != LINES || packets != LINES) begin
      $display("%0d headers and %0d trailers, expected %0d of each", headers, packets, LINES);
      failures++;
    end
    $display("%0d pix_clk and %0d apb_clk samples, %0d unknown control outputs, %0d packets",
             pix_samples, apb_samples, unknown_samples, packets);
    if (unknown_samples == 0 && failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d unknown control outputs, %0d other failures", unknown_samples, failures);
      $error("four-state check failed");
    end
    $finish;
  endfunction

  initial begin
    #(WATCHDOG);
    finish_run($sformatf("the run did not end within %0.0f ns", WATCHDOG));
  end

  // APB
  // Address, direction and write data are unknown outside a transfer.
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge apb_clk);
    #(DRIVE);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 'x;
    @(posedge apb_clk);
    #(DRIVE);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      if (++waits > 100) begin
        $display("%t: APB transfer to %h never completed", $realtime, address);
        failures++;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #(DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    {apb_pwrite, apb_paddr, apb_pwdata} = 'x;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_transfer(1'b1, address, data, ignored, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    $display("%t: read %h gives %h, apb_pslverr %b", $realtime, address, data, error);
  endtask

  // PIXEL INPUT
  // Data and markers are unknown whenever in_valid is low.
  task automatic send_frame();
    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        @(posedge pix_clk);
        #(DRIVE);
        while ($urandom_range(7) == 0) begin
          {in_valid, in_sof, in_eol, in_data} = {1'b0, 194'bx};
          @(posedge pix_clk);
          #(DRIVE);
        end
        in_valid = 1'b1;
        in_sof   = line == 0 && beat == 0;
        in_eol   = beat == LINE_BEATS - 1;
        for (int word = 0; word < 6; word++) in_data[32*word +: 32] = $urandom;
        do @(posedge pix_clk); while (in_ready !== 1'b1);
        #(DRIVE);
        {in_valid, in_sof, in_eol, in_data} = {1'b0, 194'bx};
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;

    wait (released);
    #(DRIVE);
    {in_sof, in_eol, in_data} = 'x;
    {apb_pwrite, apb_paddr, apb_pwdata} = 'x;

    apb_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      $display("ID reads %h, expected %h", value, ID_VALUE);
      failures++;
    end
    apb_write(ADDR_GEOMETRY, {4'd0, 12'(LINES - 1), 7'd0, 9'(LINE_BEATS - 1)});
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_GEOMETRY, value);
    apb_read(ADDR_UNUSED, value);

    wait (in_ready === 1'b1);

    // The new set lands within about ten apb_clk cycles of the write.
    #(20.0 * APB_PERIOD);
    fork
      send_frame();
      begin
        apb_read(ADDR_STATUS, value);
        apb_read(ADDR_FRAME_COUNT, value);
        apb_write(ADDR_CTRL, 32'h1);
        apb_read(ADDR_LINE_COUNT, value);
      end
    join

    wait (packets >= LINES);

    // Statistics reach the register side as snapshots about 20 apb_clk cycles old.
    #(60.0 * APB_PERIOD);
    apb_read(ADDR_LINE_COUNT, value);
    if (value !== 32'(LINES)) begin
      $display("LINE_COUNT reads %h, expected %0d", value, LINES);
      failures++;
    end
    apb_read(ADDR_STATUS, value);
    repeat (10) @(posedge apb_clk);

    finish_run("");
  end

endmodule
