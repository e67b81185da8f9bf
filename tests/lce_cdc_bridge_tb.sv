`timescale 1ns/1fs

module lce_cdc_bridge_tb;

  localparam real PIX_PERIOD     = 7.936;
  localparam real APB_PERIOD     = 20.0;
  localparam int  APB_JITTER_PS  = 300;     // largest shift of an apb_clk edge
  localparam real RESET_LOW      = 200.0;   // shortest reset of the interface
  localparam real OFF_GRID       = 0.0005;  // half a picosecond, keeps reset edges off clock edges
  localparam int  ROUNDS         = 400;
  localparam real QUIET          = 1200.0;  // idle time that ends each round
  localparam real WATCHDOG       = 2.0e6;
  localparam int  REPORTED       = 10;      // error lines printed for each check

  localparam real LANDING_WAIT   = 1000.0;  // a send or reset is followed by a commit within this
  localparam int  STALE_EDGES    = 20;      // oldest snapshot a read may return, in apb_clk cycles
  localparam int  SETTLE_EDGES   = 20;      // apb_clk edges after the resets before snapshots are judged
  localparam int  PIXEL_FIRST    = 12;      // last edge for the first snapshot after a pixel-side reset
  localparam int  REGISTER_FIRST = 16;      // edges for the first snapshot after a register-side reset
  localparam int  REGISTER_LAST  = 17;
  localparam int  SYNC_EDGES     = 3;       // edges for a reset to be seen across the crossing

  localparam logic [21:0] REGISTER_DEFAULTS = {1'b0, 9'h1FF, 12'hFFF};
  localparam int          STATISTICS_DEPTH  = 1 << 18;

  logic         pix_clk;
  logic         apb_clk;
  logic         pix_rst_n;
  logic         apb_rst_n;
  logic         pix_reset_n;
  logic         apb_reset_n;
  logic         register_send;
  logic         register_enable;
  logic [8:0]   register_line_beats;
  logic [11:0]  register_frame_lines;
  logic [193:0] statistics_copy;
  logic         pixel_in_reset;
  logic         configured;
  logic         config_commit;
  logic         config_enable;
  logic [8:0]   config_line_beats;
  logic [11:0]  config_frame_lines;
  logic [193:0] statistics;

  lce_cdc_bridge dut (
    .pix_clock            (pix_clk),
    .apb_clock            (apb_clk),
    .pix_rst_n            (pix_rst_n),
    .apb_rst_n            (apb_rst_n),
    .test_mode            (1'b0),
    .pix_reset_n          (pix_reset_n),
    .apb_reset_n          (apb_reset_n),
    .register_send        (register_send),
    .register_enable      (register_enable),
    .register_line_beats  (register_line_beats),
    .register_frame_lines (register_frame_lines),
    .statistics_copy      (statistics_copy),
    .pixel_in_reset       (pixel_in_reset),
    .configured           (configured),
    .config_commit        (config_commit),
    .config_enable        (config_enable),
    .config_line_beats    (config_line_beats),
    .config_frame_lines   (config_frame_lines),
    .statistics           (statistics)
  );

  // ERRORS
  int error_count[string];
  int errors = 0;

  function automatic void fail(string check, string message);
    errors++;
    if (!error_count.exists(check)) error_count[check] = 0;
    error_count[check]++;
    if (error_count[check] <= REPORTED)
      $display("%0.3f ns ERROR %s: %s", $realtime, check, message);
  endfunction

  // CLOCKS
  // apb_clk starts at a random offset against pix_clk, and each of its rising
  // edges moves by up to 0.3 ns.
  initial begin
    pix_clk = 1'b0;
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    int shift;
    apb_clk = 1'b0;
    #($urandom_range(19999) * 0.001);
    forever begin
      shift = int'($urandom_range(2 * APB_JITTER_PS)) - APB_JITTER_PS;
      #(APB_PERIOD / 2.0 + shift * 0.001) apb_clk = 1'b1;
      #(APB_PERIOD / 2.0 - shift * 0.001) apb_clk = 1'b0;
    end
  end

  // OWN RESETS OF EACH SIDE
  logic [1:0] pix_reset_stages;
  logic [1:0] apb_reset_stages;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) pix_reset_stages <= 2'b00;
    else            pix_reset_stages <= {pix_reset_stages[0], 1'b1};
  end

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) apb_reset_stages <= 2'b00;
    else            apb_reset_stages <= {apb_reset_stages[0], 1'b1};
  end

  assign pix_reset_n = pix_reset_stages[1];
  assign apb_reset_n = apb_reset_stages[1];

  // RESET HISTORY
  real pix_rise_time = 0.0;
  real apb_fall_time = 0.0;
  real apb_rise_time = 0.0;
  real last_event_time = 0.0;
  int  pix_resets = 0;
  int  apb_resets = 0;

  always @(negedge pix_rst_n) begin
    last_event_time = $realtime;
    pix_resets++;
  end

  always @(posedge pix_rst_n) begin
    pix_rise_time = $realtime;
    last_event_time = $realtime;
  end

  always @(negedge apb_rst_n) begin
    apb_fall_time = $realtime;
    last_event_time = $realtime;
    apb_resets++;
  end

  always @(posedge apb_rst_n) begin
    apb_rise_time = $realtime;
    last_event_time = $realtime;
  end

  // REGISTER SIDE
  // Written like the register file: register_send is high for one cycle of
  // a write, the fields take the new set at the edge that samples it, and
  // apb_reset_n returns them to their defaults.
  logic [21:0] version_value[$];
  real         version_time[$];
  int          defaults_version = 0;
  int          traffic = 0;          // 0 idle, 1 sparse writes, 2 dense writes
  int          write_gap = 0;
  int          writes = 0;
  logic [21:0] next_set;

  function automatic void add_version(logic [21:0] value);
    version_value.push_back(value);
    version_time.push_back($realtime);
  endfunction

  function automatic logic [21:0] register_set();
    return {register_enable, register_line_beats, register_frame_lines};
  endfunction

  initial add_version(REGISTER_DEFAULTS);

  always @(negedge apb_reset_n) begin
    defaults_version = version_value.size();
    add_version(REGISTER_DEFAULTS);
  end

  always @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      register_send <= 1'b0;
      {register_enable, register_line_beats, register_frame_lines} <= REGISTER_DEFAULTS;
      write_gap = 2;
    end else begin
      if (register_send) begin
        {register_enable, register_line_beats, register_frame_lines} <= next_set;
        add_version(next_set);
        last_event_time = $realtime;
        writes++;
      end
      if (write_gap > 0) write_gap--;
      if (traffic != 0 && write_gap == 0 && !register_send) begin
        register_send <= 1'b1;
        next_set = 22'($urandom);
        write_gap = traffic == 2 ? int'($urandom_range(3, 1)) : int'($urandom_range(40, 4));
      end else begin
        register_send <= 1'b0;
      end
    end
  end

  // PIXEL SIDE
  // configured follows the input stage, low from the pixel-side reset until
  // the first commit. The statistics word changes every cycle and is made of
  // its cycle number, so each snapshot tells when it was taken and a torn one
  // matches nothing.
  int unsigned pix_cycles = 0;
  real         statistics_time[STATISTICS_DEPTH];

  function automatic logic [193:0] statistics_pattern(logic [31:0] count);
    return {count[1:0], count * 32'h9E37_79B1, ~count, count ^ 32'hA5A5_5A5A,
            {count[15:0], count[31:16]}, count + 32'h0001_2345, count};
  endfunction

  initial statistics = statistics_pattern(32'd1);

  always @(posedge pix_clk) begin
    pix_cycles++;
    if (pix_cycles < STATISTICS_DEPTH) statistics_time[pix_cycles] = $realtime;
    statistics <= statistics_pattern(pix_cycles);
  end

  always @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) configured <= 1'b0;
    else if (config_commit) configured <= 1'b1;
  end

  // CONFIGURATION CHECKS
  // Sampled in the middle of each pix_clk cycle.
  bit          commit_before = 0;
  int          committed_version = 0;
  logic [21:0] committed_set = REGISTER_DEFAULTS;
  real         committed_time = 0.0;
  int          commits = 0;
  real         checked_event_time = -1.0;
  int          landings_checked = 0;

  always @(negedge pix_clk) if (pix_cycles > 0) begin
    logic [21:0] set;
    int          oldest;
    int          found;
    int          replaced;

    if (config_commit === 1'b1) begin
      set = {config_enable, config_line_beats, config_frame_lines};

      if (commit_before)
        fail("commit pulse", "config_commit high for a second cycle");
      if (!pix_rst_n)
        fail("commit in pixel reset", "config_commit high while pix_rst_n is low");
      if (!apb_rst_n && $realtime - apb_fall_time >= 3.0 * PIX_PERIOD)
        fail("commit in register reset",
             $sformatf("config_commit high %0.3f ns into a register-side reset", $realtime - apb_fall_time));

      // Sets land in the order written and never from before a register-side
      // reset that has had three pix_clk cycles to be seen. The next set is
      // read from the registers only after the last one committed, so a set
      // replaced before that commit never lands.
      oldest = committed_version;
      if ($realtime - apb_fall_time >= 3.0 * PIX_PERIOD && defaults_version > oldest)
        oldest = defaults_version;
      found = -1;
      replaced = -1;
      for (int index = oldest; index < version_value.size(); index++) begin
        if (version_value[index] == set) begin
          if (index + 1 == version_value.size() || version_time[index + 1] >= committed_time) begin
            found = index;
            break;
          end
          replaced = index;
        end
      end
      if ($isunknown(set)) begin
        fail("set whole", $sformatf("config set %h has unknown bits", set));
      end else if (found >= 0) begin
        committed_version = found;
      end else if (replaced >= 0) begin
        fail("set taken after commit",
             $sformatf("config set %h was replaced at %0.3f ns, before the last commit at %0.3f ns",
                       set, version_time[replaced + 1], committed_time));
        committed_version = replaced;
      end else begin
        fail("set whole and in order",
             $sformatf("config set %h matches no register set written since version %0d of %0d",
                       set, oldest, version_value.size()));
      end
      committed_set = set;
      committed_time = $realtime;
      commits++;
    end
    commit_before = config_commit === 1'b1;

    // Every write and every reset release is followed by a commit of the
    // registers as they then stand.
    if (pix_rst_n && apb_rst_n && $realtime - last_event_time >= LANDING_WAIT
        && checked_event_time != last_event_time) begin
      checked_event_time = last_event_time;
      landings_checked++;
      if (committed_time < last_event_time)
        fail("set lands", $sformatf("no commit in %0.0f ns after the write or reset at %0.3f ns",
                                    LANDING_WAIT, last_event_time));
      else if (committed_set != register_set())
        fail("last set lands", $sformatf("last commit carried %h, the registers hold %h",
                                         committed_set, register_set()));
    end
  end

  // STATISTICS CHECKS
  // Sampled in the middle of each apb_clk cycle. Edges are counted as in the
  // interface description, edge 1 being the first rising edge of apb_clk
  // after the later release.
  int         apb_edges = 0;
  logic [2:0] pix_rst_samples = '0;    // pix_rst_n at the last three rising edges
  int         apb_high_edges = 0;      // edges since apb_reset_n rose
  int         released_edges = 0;      // edges since the later release of either reset
  bit         in_reset_before = 1'b1;
  logic [31:0] copy_count = '0;
  int         landings = 0;
  int         stale_checks = 0;
  real        oldest_age = 0.0;

  // First snapshot after a reset episode
  bit         episode_open = 0;
  bit         episode_pixel = 0;
  bit         episode_register = 0;
  bit         first_pending = 0;
  int         pixel_firsts = 0;
  int         register_firsts = 0;
  int         pixel_first_latest = 0;
  int         register_first_earliest = 1000;
  int         register_first_latest = 0;

  always @(negedge pix_rst_n or negedge apb_rst_n) begin
    if (!episode_open) begin
      episode_open = 1;
      episode_pixel = 0;
      episode_register = 0;
      first_pending = 0;
    end
    if (!pix_rst_n) episode_pixel = 1;
    if (!apb_rst_n) episode_register = 1;
  end

  always @(posedge pix_rst_n or posedge apb_rst_n) begin
    if (pix_rst_n && apb_rst_n && episode_open) begin
      episode_open = 0;
      first_pending = 1;
      released_edges = 0;
    end
  end

  always @(posedge apb_clk) begin
    apb_edges++;
    pix_rst_samples = {pix_rst_samples[1:0], pix_rst_n};
    if (apb_reset_n) apb_high_edges++;
    else apb_high_edges = 0;
    if (pix_rst_n && apb_rst_n) released_edges++;
  end

  function automatic bit statistics_whole(logic [193:0] value, output logic [31:0] count);
    count = value[31:0];
    return count != 0 && count < STATISTICS_DEPTH && count <= pix_cycles
           && value == statistics_pattern(count);
  endfunction

  always @(negedge apb_clk) if (apb_edges > 0) begin
    logic [31:0] count;
    real         taken;
    real         age;
    real         release_time;

    release_time = pix_rise_time > apb_rise_time ? pix_rise_time : apb_rise_time;

    // pixel_in_reset follows pix_rst_n within three edges, and starts high
    // after a register-side reset.
    if (!apb_reset_n && pixel_in_reset !== 1'b1)
      fail("pixel_in_reset", "pixel_in_reset low while the register side is in reset");
    if (pix_rst_samples == 3'b000 && pixel_in_reset !== 1'b1)
      fail("pixel_in_reset", "pixel_in_reset low three edges into a pixel-side reset");
    if (pix_rst_samples == 3'b111 && apb_reset_n && apb_high_edges >= SYNC_EDGES && pixel_in_reset !== 1'b0)
      fail("pixel_in_reset", "pixel_in_reset high three edges after the pixel side left reset");

    // The copy reads zero in either reset.
    if (!apb_reset_n && statistics_copy !== '0)
      fail("copy cleared", "statistics_copy not zero while the register side is in reset");
    if (pixel_in_reset === 1'b1 && in_reset_before && statistics_copy !== '0)
      fail("copy cleared", "statistics_copy not zero while pixel_in_reset is high");
    in_reset_before = pixel_in_reset === 1'b1;

    if ($isunknown(statistics_copy)) begin
      fail("snapshot whole", "statistics_copy has unknown bits");
    end else if (statistics_copy != '0) begin
      if (!statistics_whole(statistics_copy, count)) begin
        fail("snapshot whole", $sformatf("statistics_copy %h is no value of the statistics input",
                                         statistics_copy));
      end else begin
        taken = statistics_time[count];

        // Each snapshot was taken after the latest reset release and is
        // newer than the one before.
        if (taken + PIX_PERIOD <= release_time)
          fail("snapshot after reset",
               $sformatf("snapshot of cycle %0d held at %0.3f ns, before the release at %0.3f ns",
                         count, taken, release_time));
        if (count != copy_count) begin
          if (copy_count != 0 && count < copy_count)
            fail("snapshot order", $sformatf("snapshot of cycle %0d lands after cycle %0d", count, copy_count));
          landings++;
        end

        if (released_edges >= SETTLE_EDGES) begin
          stale_checks++;
          age = $realtime - (taken + PIX_PERIOD);
          if (age > oldest_age) oldest_age = age;
          if (age > (STALE_EDGES + 0.5) * APB_PERIOD)
            fail("snapshot age", $sformatf("snapshot of cycle %0d is %0.3f ns old", count, age));
        end

        // First snapshot after a reset, counted from the later release.
        if (first_pending) begin
          first_pending = 0;
          if (episode_pixel && !episode_register) begin
            pixel_firsts++;
            if (released_edges > pixel_first_latest) pixel_first_latest = released_edges;
            if (released_edges > PIXEL_FIRST)
              fail("first snapshot after pixel reset",
                   $sformatf("first snapshot lands at edge %0d, edge %0d at the latest",
                             released_edges, PIXEL_FIRST));
          end else if (episode_register && !episode_pixel) begin
            register_firsts++;
            if (released_edges < register_first_earliest) register_first_earliest = released_edges;
            if (released_edges > register_first_latest) register_first_latest = released_edges;
            if (released_edges < REGISTER_FIRST || released_edges > REGISTER_LAST)
              fail("first snapshot after register reset",
                   $sformatf("first snapshot lands at edge %0d, not %0d or %0d",
                             released_edges, REGISTER_FIRST, REGISTER_LAST));
          end else if (released_edges > REGISTER_LAST) begin
            fail("first snapshot after both resets",
                 $sformatf("first snapshot lands at edge %0d, edge %0d at the latest",
                           released_edges, REGISTER_LAST));
          end
        end
      end
      copy_count = count;
    end else begin
      if (released_edges >= SETTLE_EDGES && pix_rst_n && apb_rst_n)
        fail("snapshot age", $sformatf("statistics_copy still zero %0d edges after the release", released_edges));
    end
    if (!pix_rst_n || !apb_rst_n) copy_count = '0;
  end

  // STIMULUS
  task automatic wait_off_grid(real delay);
    #(delay);
    @(posedge pix_clk);
    #(($urandom_range(7000, 500) * 0.001) + OFF_GRID);
  endtask

  task automatic pulse_reset(bit pixel, bit register);
    real low_time;
    low_time = RESET_LOW + $urandom_range(300);
    if (pixel) pix_rst_n = 1'b0;
    if (register) apb_rst_n = 1'b0;
    #(low_time);
    if (pixel) pix_rst_n = 1'b1;
    if (register) apb_rst_n = 1'b1;
  endtask

  // Resets of both sides, asserted and released in either order.
  task automatic overlap_resets();
    bit pixel_first;
    bit pixel_last;
    pixel_first = $urandom_range(1);
    pixel_last = $urandom_range(1);
    if (pixel_first) pix_rst_n = 1'b0;
    else apb_rst_n = 1'b0;
    #($urandom_range(150) * 1.0);
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_LOW + $urandom_range(200));
    if (pixel_last) apb_rst_n = 1'b1;
    else pix_rst_n = 1'b1;
    #($urandom_range(300) * 1.0);
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // A reset lands a random time after a write, so it meets a set anywhere
  // along its way. Snapshots are always in flight.
  task automatic after_write();
    traffic = $urandom_range(2, 1);
    @(posedge apb_clk iff register_send);
    wait_off_grid($urandom_range(250) * 1.0);
  endtask

  initial begin
    int kind;

    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_LOW + 13.0 + OFF_GRID);
    apb_rst_n = 1'b1;
    #($urandom_range(100) * 1.0);
    pix_rst_n = 1'b1;
    #(QUIET);

    for (int round = 0; round < ROUNDS; round++) begin
      kind = $urandom_range(5);
      case (kind)
        0: begin
          traffic = 2;
          #($urandom_range(600, 100) * 1.0);
        end
        1, 2: begin
          after_write();
          pulse_reset(1'b1, 1'b0);
        end
        3: begin
          after_write();
          pulse_reset(1'b0, 1'b1);
        end
        4: begin
          after_write();
          overlap_resets();
        end
        default: begin
          traffic = 0;
          wait_off_grid($urandom_range(200) * 1.0);
          pulse_reset(1'b1, 1'b0);
        end
      endcase
      traffic = $urandom_range(1) ? 1 : 0;
      #($urandom_range(400) * 1.0);
      traffic = 0;
      #(QUIET + $urandom_range(300));
    end
    finish_run("");
  end

  initial begin
    #(WATCHDOG);
    finish_run("watchdog: the run did not end");
  end

  // VERDICT
  function automatic void finish_run(string reason);
    if (reason != "") fail("run", reason);

    // A run that exercised too little proves nothing.
    if (pixel_firsts < 20)
      fail("coverage", $sformatf("only %0d pixel-side resets reached a first snapshot", pixel_firsts));
    if (register_firsts < 10)
      fail("coverage", $sformatf("only %0d register-side resets reached a first snapshot", register_firsts));
    if (landings_checked < ROUNDS)
      fail("coverage", $sformatf("only %0d quiet times checked for a landed set", landings_checked));
    if (commits < 2 * ROUNDS || writes < 4 * ROUNDS)
      fail("coverage", $sformatf("only %0d commits of %0d writes", commits, writes));

    $display("%0d writes, %0d commits, %0d snapshots landed", writes, commits, landings);
    $display("%0d snapshot ages checked, the oldest %0.1f apb_clk cycles", stale_checks, oldest_age / APB_PERIOD);
    $display("%0d pixel-side and %0d register-side resets", pix_resets, apb_resets);
    $display("first snapshot after a pixel-side reset alone: %0d times, edge %0d at the latest",
             pixel_firsts, pixel_first_latest);
    $display("first snapshot after a register-side reset alone: %0d times, edges %0d to %0d",
             register_firsts, register_first_earliest, register_first_latest);
    foreach (error_count[check])
      $display("%0d errors: %s", error_count[check], check);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("unit check of the bridge failed");
      $display("UNIT FAIL");
    end
    $finish;
  endfunction

endmodule
