// Measures how fast the block gets back to the offered input rate after one out_ready stall.
`timescale 1ns/1ps

module lce_recovery_tb;

  parameter int ENGINES = 2;

  logic         pix_clk = 1'b0;
  logic         pix_rst_n;
  logic [191:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_sof = 1'b0;
  logic         in_eol = 1'b0;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_sop;
  logic         out_eop;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lce_top #(.NUM_ENGINES(ENGINES)) dut (.*);

  always #3.968 pix_clk = ~pix_clk;
  always #10 apb_clk = ~apb_clk;

  // SETTINGS
  int beats = 512;          // beats per line
  int lines = 50;           // lines per frame
  int frames = 1;
  int stall_at = 3000;      // cycles from the first beat to the stall
  int stall = 300;          // cycles of out_ready low
  int valid_of_16 = 15;     // in_valid high in this many cycles of 16
  int window_start = 8300;  // rate window, cycles after the stall
  int window = 8000;
  int max_recovery = -1;    // bound on the last in_ready low after the stall, in cycles
  int max_lines = -1;       // bound on its line, counted from the line in progress when out_ready rises
  int seed = 1;
  int narrow_beats = 0;     // a frame of narrower lines after the others
  int narrow_lines = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (!apb_pready);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // MEASUREMENT
  longint cycle = 0;
  longint first_beat = -1;
  longint stall_end = -1;
  longint last_low = -1;
  int     last_low_line = -1;
  int     stall_line = -1;
  int     rise_line = -1;              // line in progress when out_ready rises
  int     fall_line = -1;              // line in progress when out_ready falls
  int     first_low_line = -1;         // first in_ready low while out_ready is low
  int     first_low_beat = -1;
  int     stall_beats = 0;             // beats taken while out_ready is low
  int     line_index = 0;          // lines accepted since the first beat
  int     beat_index = 0;
  int     packets = 0;
  int     gaps = 0;
  int     window_beats = 0;
  int     window_lows = 0;
  int     steady_lows = 0;         // before the stall
  int     steady_gaps = 0;
  bit     in_packet = 0;
  bit     accepted_previous = 0;
  bit     low;                     // in_ready low with no beat taken in the cycle before

  always @(posedge pix_clk) begin
    cycle++;
    if (first_beat >= 0 && stall_end < 0 && cycle == first_beat + stall_at) begin
      stall_line = line_index;
      fall_line = line_index;
    end
    if (fall_line >= 0 && stall_end < 0 && !out_ready) begin
      if (low && first_low_line < 0) begin
        first_low_line = line_index;
        first_low_beat = beat_index;
      end
      stall_beats += int'(in_valid && in_ready);
    end
    low = in_valid && !in_ready && !(ENGINES == 1 && accepted_previous);
    accepted_previous = in_valid && in_ready;
    if (first_beat >= 0 && out_ready && stall_end < 0) begin
      steady_lows += int'(low);
      steady_gaps += int'(in_packet && !out_valid);
    end
    if (stall_end >= 0 && cycle > stall_end) begin
      if (low) begin
        last_low = cycle;
        last_low_line = line_index;
      end
      if (cycle > stall_end + window_start && cycle <= stall_end + window_start + window) begin
        window_beats += int'(in_valid && in_ready);
        window_lows += int'(low);
      end
      if (in_packet && !out_valid)
        gaps++;
    end
    if (out_valid && out_ready) begin
      if (out_sop)
        in_packet = 1;
      if (out_eop) begin
        in_packet = 0;
        packets++;
      end
    end
    if (in_valid && in_ready) begin
      if (first_beat < 0)
        first_beat = cycle;
      if (in_eol) begin
        line_index++;
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end
  end

  // SOURCE
  task automatic next_beat(input int beat, input int width, input bit first);
    for (int word = 0; word < 6; word++)
      in_data[32 * word +: 32] <= $urandom();
    in_sof <= first && beat == 0;
    in_eol <= beat == width - 1;
  endtask

  initial begin
    void'($value$plusargs("beats=%d", beats));
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("stall_at=%d", stall_at));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("valid=%d", valid_of_16));
    void'($value$plusargs("window_start=%d", window_start));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("max_recovery=%d", max_recovery));
    void'($value$plusargs("max_lines=%d", max_lines));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("narrow_beats=%d", narrow_beats));
    void'($value$plusargs("narrow_lines=%d", narrow_lines));
    void'($urandom(seed));

    // resets and configuration
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #1;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    pix_rst_n <= 1'b1;
    repeat (10) @(posedge apb_clk);
    apb_write(12'h008, ((lines - 1) << 16) | (beats - 1));
    apb_write(12'h004, 32'd1);
    repeat (100) @(posedge apb_clk);

    // frames, with in_valid high in valid_of_16 cycles of 16
    @(posedge pix_clk);
    for (int line = 0; line < lines * frames + narrow_lines; line++) begin
      int width;
      bit first;
      width = line < lines * frames ? beats : narrow_beats;
      first = line < lines * frames ? line % lines == 0 : line == lines * frames;
      for (int beat = 0; beat < width; beat++) begin
        next_beat(beat, width, first);
        in_valid <= 1'b0;
        while ($urandom_range(15) >= valid_of_16)
          @(posedge pix_clk);
        in_valid <= 1'b1;
        do @(posedge pix_clk); while (!in_ready);
      end
    end
    in_valid <= 1'b0;
  end

  // STALL
  initial begin
    wait (first_beat >= 0 && stall > 0);
    wait (cycle == first_beat + stall_at);
    out_ready <= 1'b0;
    repeat (stall) @(posedge pix_clk);
    out_ready <= 1'b1;
    stall_end = cycle + 1;
    rise_line = line_index;
  end

  // REPORT
  initial begin
    longint limit;
    wait (first_beat >= 0);
    limit = first_beat + 64'(stall_at + stall) + 64'(lines * frames * beats + narrow_lines * narrow_beats) * 3 + 10000;
    while (packets < lines * frames + narrow_lines && cycle < limit)
      @(posedge pix_clk);
    repeat (2) @(posedge pix_clk);
    $display("RECOVERY engines=%0d beats=%0d then %0d lines of %0d, valid=%0d/16 stall=%0d at line %0d", ENGINES,
             beats, narrow_lines, narrow_beats, valid_of_16, stall, stall_line);
    $display("STEADY in_ready low in %0d cycles and out_valid low inside packets in %0d before the stall",
             steady_lows, steady_gaps);
    $display("RATE %0.3f beats a cycle from %0d to %0d cycles after the stall, in_ready low in %0d cycles",
             real'(window_beats) / real'(window), window_start, window_start + window, window_lows);
    if (last_low < 0)
      $display("LAST LOW none after out_ready rises");
    else
      $display("LAST LOW %0d cycles after out_ready rises, %0d lines after the line in progress then",
               last_low - stall_end, last_low_line - rise_line);
    if (first_low_line >= 0)
      $display("FALL in_ready first low at beat %0d of line %0d after the one in progress when out_ready fell, %0d beats taken",
               first_low_beat, first_low_line - fall_line, stall_beats);
    $display("GAPS %0d cycles inside packets after the stall", gaps);
    if (steady_gaps > 0)
      $display("RECOVERY FAIL: out_valid low inside packets in %0d cycles before the stall", steady_gaps);
    else if (steady_lows > 0 && narrow_lines == 0)
      $display("RECOVERY FAIL: in_ready low in %0d cycles before the stall", steady_lows);
    else if (first_low_line - fall_line > 2 || (first_low_line - fall_line == 2 && first_low_beat > 0))
      $display("RECOVERY FAIL: in_ready fell first at beat %0d of line %0d after the one in progress", first_low_beat,
               first_low_line - fall_line);
    else if (packets < lines * frames + narrow_lines)
      $display("RECOVERY FAIL: %0d of %0d packets by cycle %0d", packets, lines * frames + narrow_lines, cycle);
    else if (max_recovery >= 0 && last_low >= 0 && last_low - stall_end > max_recovery)
      $display("RECOVERY FAIL: in_ready low %0d cycles after out_ready rises, bound %0d", last_low - stall_end,
               max_recovery);
    else if (max_lines >= 0 && last_low >= 0 && last_low_line - rise_line > max_lines)
      $display("RECOVERY FAIL: in_ready low %0d lines after the line in progress when out_ready rises, bound %0d",
               last_low_line - rise_line, max_lines);
    else
      $display("RECOVERY PASS");
    $finish;
  end

endmodule
