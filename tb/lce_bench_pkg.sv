`timescale 1ns/1ps

package lce_bench_pkg;
  import lce_tb_pkg::*;
  import lce_macro_pins_pkg::*;


  class lce_bench;

    virtual lce_bench_if vif;
    int                  engines;

    // OUTPUTS FOR THE NEXT PIXEL CLOCK EDGE
    bit         drive_valid = 0;
    bit [191:0] drive_data = '0;
    bit         drive_sof = 0;
    bit         drive_eol = 0;
    bit         drive_ready = 1;

    // RUN SETTINGS
    string  test_name = "workload";
    int     seed = 1;
    int     minimum_width = 128;   // W_min in pixels
    real    pix_period = 7.936;
    real    apb_period = 20.0;
    real    drive_delay = 1.0;
    real    config_margin = 800.0; // a configuration set lands well within this
    real    watchdog_ns = 1.0e6;
    localparam int MINIMUM_RESET_NS = 200;
    localparam int READ_SLACK = 16;
    localparam int READ_WINDOW = 13;
    localparam int UNJUSTIFIED_LIMIT = 8;
    localparam int GAP_GRACE = 8;

    // CHECK BOOKKEEPING
    localparam int GROUP_PACKETS  = 0;
    localparam int GROUP_DECODE   = 1;
    localparam int GROUP_INPUT    = 2;
    localparam int GROUP_OUTPUT   = 3;
    localparam int GROUP_APB      = 4;
    localparam int GROUP_COUNTERS = 5;
    localparam int GROUP_RESETS   = 6;
    localparam int GROUP_CASES    = 7;
    localparam int GROUP_BENCH    = 8;
    localparam int GROUP_MACROS   = 9;
    localparam int GROUPS         = 10;

    string group_name[GROUPS] = '{"packets", "decode", "input", "output", "apb", "counters", "resets", "cases", "bench",
                                  "macros"};
    int    checks[GROUPS];
    int    errors[GROUPS];
    int    total_errors = 0;

    function void fail(int group, string message);
      errors[group]++;
      total_errors++;
      if (errors[group] <= 12)
        $display("[%0.3f ns] ERROR %s: %s", $realtime, group_name[group], message);
      else if (errors[group] == 13)
        $display("[%0.3f ns] further %s errors are counted but not printed", $realtime, group_name[group]);
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    function void finish_run();
      macro_final_checks();
      $display("SUMMARY test=%s seed=%0d engines=%0d", test_name, seed, engines);
      for (int group = 0; group < GROUPS; group++)
        if (checks[group] > 0 || errors[group] > 0)
          $display("CHECK %-8s %8d checked %6d errors", group_name[group], checks[group], errors[group]);
      if (total_errors == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL (%0d errors)", total_errors);
        $fatal(1, "bench failed");
      end
      $finish;
    endfunction

    // MODEL AND SCOREBOARD STATE
    lce_pixel_model model;
    lce_decoder     decoder;
    lce_packet      expected[$];
    lce_packet      current = null;
    beat_t          observed[$];
    bit             in_packet = 0;
    bit             mismatch_shown = 0;
    int             lines_sent = 0;
    int             packets_checked = 0;
    int             body_total[int];
    int             body_out[int];

    // REGISTER SIDE STATE
    bit [31:0] reg_ctrl = 32'h0;
    bit [31:0] reg_geometry = GEOMETRY_RESET;
    bit        reg_failed = 0;              // FAILED, from the apb_pslverr of each completed transfer

    typedef struct {
      real     time_ns;
      config_t value;
    } config_record_t;

    config_record_t config_log[$];
    real            last_config_change = 0.0;

    function void log_config();
      config_record_t record;
      record.time_ns = $realtime;
      record.value = config_from_registers(reg_ctrl, reg_geometry);
      config_log.push_back(record);
      last_config_change = $realtime;
    endfunction

    // The set pending on the pixel side at time now. Sets sent within the margin are a bench fault.
    function config_t pending_config(real now);
      config_t result = config_from_registers(32'h0, GEOMETRY_RESET);
      int      settled = -1;
      foreach (config_log[i])
        if (config_log[i].time_ns <= now - config_margin) begin
          result = config_log[i].value;
          settled = i;
        end
      foreach (config_log[i])
        if (i > settled && config_log[i].value != result)
          fail(GROUP_BENCH, $sformatf("a configuration set was sent at %0.1f ns, less than the margin before in_sof",
                                      config_log[i].time_ns));
      for (int i = 0; i < settled; i++)
        void'(config_log.pop_front());
      return result;
    endfunction

    // PIXEL SOURCE
    typedef struct {
      bit [191:0] data;
      bit         sof;
      bit         eol;
      int         gap;
    } source_beat_t;

    source_beat_t source_queue[$];
    source_beat_t source_next;
    bit           source_holding = 0;
    int           source_wait = 0;
    int           source_gap_percent = 0;
    int           source_gap_limit = 3;

    function bit source_busy();
      return source_queue.size() > 0 || source_holding || vif.in_valid;
    endfunction

    function void push_beat(bit [191:0] data, bit sof, bit eol, int gap = 0);
      source_beat_t beat;
      beat.data = data;
      beat.sof = sof;
      beat.eol = eol;
      beat.gap = gap;
      source_queue.push_back(beat);
    endfunction

    // The line being built, shared by the content generators and push_line.
    pixel_t line_pixels[$];

    function bit [191:0] beat_of(int beat);
      bit [191:0] data;
      for (int k = 0; k < 8; k++)
        data[24*k +: 24] = line_pixels[8 * beat + k];
      return data;
    endfunction

    function void push_line(bit sof, bit eol = 1);
      int beats = line_pixels.size() / 8;
      for (int beat = 0; beat < beats; beat++)
        push_beat(beat_of(beat), sof && beat == 0, eol && beat == beats - 1);
    endfunction

    // PACKET SINK
    int ready_percent = 100;
    int stall_cycles = 0;

    // PIXEL SIDE MONITOR STATE
    longint pix_cycle = 0;
    bit     pix_reset_acted = 0;
    int     edges_since_release = 0;
    bit     configured = 0;
    real    pix_fall_time = 0.0;
    real    pix_rise_time = 0.0;
    bit     accepted_previous = 0;
    int     unjustified = 0;
    bit     strict_ready = 0;
    int     strict_from_line = 0;
    int     cycles_since_ready_low = 1000;
    bit     ready_ever_low = 0;             // out_ready has been low since the test began
    bit     sample_valid = 0;
    bit     last_valid = 0;
    bit     last_ready = 0;
    beat_t  last_data = '0;
    bit     last_sop = 0;
    bit     last_eop = 0;
    longint first_accept_cycle = -1;
    longint last_accept_cycle = -1;
    longint beats_accepted = 0;
    longint beats_delivered = 0;
    longint last_progress_cycle = 0;
    int     ready_low_cycles = 0;

    // Whether the output side may still hold words that beat index of line sequence_number would overwrite.
    function bit read_pending(int sequence_number, int index);
      int older = sequence_number - 2;
      if (older < 0 || !body_total.exists(older))
        return 0;
      return body_out[older] < body_total[older] && body_out[older] <= index;
    endfunction

    // Whether beat index of line sequence_number may still wait under the in_ready rule: the line two before is not
    // wholly read, and either no more than index of its body words or fewer than READ_WINDOW left may have been read.
    function bit read_wait(int sequence_number, int index);
      int older = sequence_number - 2;
      if (older < 0 || !body_total.exists(older))
        return 0;
      return body_out[older] < body_total[older] &&
             (body_out[older] <= index || body_total[older] - body_out[older] >= READ_WINDOW);
    endfunction

    function string header_text(beat_t header);
      return $sformatf("frame %0d line %0d pixels %0d first %0d error %0d sync %h L0 %0d L1 %0d",
                       header[15:0], header[31:16], header[47:32], header[48], header[49], header[63:56],
                       header[95:64], header[127:96]);
    endfunction

    function void finish_packet();
      string fault;
      checks[GROUP_DECODE]++;
      fault = decoder.decode(observed);
      if (fault != "") begin
        fail(GROUP_DECODE, $sformatf("packet %0d does not decode: %s", packets_checked, fault));
        if (current != null)
          decoder.line.above = current.pixels;
      end else if (current != null) begin
        int first_wrong = -1;
        if (decoder.line.pixels.size() != current.pixels.size())
          first_wrong = 0;
        else
          foreach (current.pixels[i])
            if (first_wrong < 0 && decoder.line.pixels[i] != current.pixels[i])
              first_wrong = i;
        if (first_wrong >= 0)
          fail(GROUP_DECODE, $sformatf("packet %0d decodes to other pixels than its line, first at pixel %0d",
                                       packets_checked, first_wrong));
      end
      if (current != null && observed.size() < current.beats.size())
        fail(GROUP_PACKETS, $sformatf("packet %0d has %0d beats, expected %0d", packets_checked, observed.size(),
                                      current.beats.size()));
      packets_checked++;
      lines_sent++;
      current = null;
      in_packet = 0;
    endfunction

    function void output_beat(beat_t data, bit sop, bit eop);
      int index;
      beats_delivered++;
      if (!in_packet) begin
        if (!sop) begin
          fail(GROUP_OUTPUT, "beat outside a packet without out_sop");
          return;
        end
        in_packet = 1;
        mismatch_shown = 0;
        observed.delete();
        current = (expected.size() > 0) ? expected.pop_front() : null;
        if (current == null)
          fail(GROUP_PACKETS, $sformatf("packet with no line behind it: %s", header_text(data)));
      end else if (sop) begin
        fail(GROUP_OUTPUT, "out_sop inside a packet");
      end

      index = observed.size();
      observed.push_back(data);
      if (current != null) begin
        checks[GROUP_PACKETS]++;
        if (index >= current.beats.size()) begin
          if (!mismatch_shown)
            fail(GROUP_PACKETS, $sformatf("packet %0d is longer than %0d beats", packets_checked, current.beats.size()));
          mismatch_shown = 1;
        end else begin
          if (data != current.beats[index] && !mismatch_shown) begin
            mismatch_shown = 1;
            if (index == 0)
              fail(GROUP_PACKETS, $sformatf("packet %0d header: %s, expected %s", packets_checked, header_text(data),
                                            header_text(current.beats[0])));
            else if (index == current.beats.size() - 1)
              fail(GROUP_PACKETS, $sformatf("packet %0d (frame %0d line %0d) trailer %h, expected %h", packets_checked,
                                            current.frame, current.line, data[31:0], current.beats[index][31:0]));
            else
              fail(GROUP_PACKETS, $sformatf("packet %0d (frame %0d line %0d) body word %0d of %0d differs: lane 1 %h/%h lane 0 %h/%h",
                                            packets_checked, current.frame, current.line, index - 1, current.body_beats,
                                            data[255:128], current.beats[index][255:128], data[127:0],
                                            current.beats[index][127:0]));
          end
          if (eop != (index == current.beats.size() - 1))
            fail(GROUP_OUTPUT, $sformatf("out_eop %0d on beat %0d of a %0d-beat packet", eop, index,
                                         current.beats.size()));
          if (index >= 1 && index <= current.body_beats)
            body_out[current.sequence_number]++;
        end
      end
      if (eop)
        finish_packet();
    endfunction

    function void input_beat(bit [191:0] data, bit sof, bit eol);
      config_t   pending;
      int        sequence_number;
      int        index;
      bit        coded;
      lce_packet packet;

      beats_accepted++;
      if (first_accept_cycle < 0)
        first_accept_cycle = pix_cycle;
      last_accept_cycle = pix_cycle;

      pending = (sof && !model.in_line) ? pending_config($realtime) : model.active;
      model.next_position(sequence_number, index);
      packet = model.accept(data, sof, eol, pending, coded);
      checks[GROUP_INPUT]++;
      if (coded)
        expect_store_access(sequence_number);

      if (coded && read_pending(sequence_number, index)) begin
        int older = sequence_number - 2;
        if (body_out[older] + READ_SLACK <= index && body_total[older] - body_out[older] > READ_SLACK)
          fail(GROUP_INPUT, $sformatf("beat %0d of line %0d accepted while only %0d of %0d words of line %0d were out",
                                      index, sequence_number, body_out[older], body_total[older], older));
      end
      if (coded && sequence_number >= 2 && body_total.exists(sequence_number - 2)) begin
        int older = sequence_number - 2;
        if (body_out[older] < body_total[older] && body_total[older] - body_out[older] >= READ_WINDOW + READ_SLACK)
          fail(GROUP_INPUT, $sformatf("beat %0d of line %0d accepted while %0d of %0d words of line %0d were still to go out",
                                      index, sequence_number, body_total[older] - body_out[older], body_total[older], older));
      end

      if (packet != null) begin
        expected.push_back(packet);
        if (recording)
          case_record.push_back(packet);
        body_total[packet.sequence_number] = packet.body_beats;
        body_out[packet.sequence_number] = 0;
        if (body_total.exists(packet.sequence_number - 4)) begin
          body_total.delete(packet.sequence_number - 4);
          body_out.delete(packet.sequence_number - 4);
        end
      end
    endfunction

    // PIXEL SIDE RESET
    function void pix_reset_fell();
      pix_fall_time = $realtime;
      macro_reset();
      model.reset();
      expected.delete();
      observed.delete();
      current = null;
      in_packet = 0;
      decoder.forget();
      body_total.delete();
      body_out.delete();
      lines_sent = 0;
      configured = 0;
      edges_since_release = 0;
      sample_valid = 0;
      unjustified = 0;
      accepted_previous = 0;
    endfunction

    function void pix_reset_rose();
      pix_rise_time = $realtime;
    endfunction

    // PIXEL CLOCK EDGE
    // Samples the ports before the edge takes effect and sets the next values of the bench's outputs.
    function void pix_edge();
      bit accepted;
      bit delivered;

      pix_cycle++;
      accepted  = vif.pix_rst_n_port && vif.in_valid && vif.in_ready;
      delivered = vif.pix_rst_n_port && vif.out_valid && vif.out_ready;

      if (!vif.pix_rst_n_port) begin
        if (pix_reset_acted) begin
          checks[GROUP_RESETS]++;
          if (vif.in_ready !== 1'b0)
            fail(GROUP_RESETS, "in_ready is not low while pix_rst_n is asserted");
          if (vif.out_valid !== 1'b0)
            fail(GROUP_RESETS, "out_valid is not low while pix_rst_n is asserted");
        end
        pix_reset_acted = 1;
      end else if (pix_reset_acted) begin
        edges_since_release++;

        // unknown outputs
        if ($isunknown({vif.in_ready, vif.out_valid}))
          fail(GROUP_OUTPUT, "in_ready or out_valid unknown after reset");
        if (vif.out_valid === 1'b1 && $isunknown({vif.out_data, vif.out_sop, vif.out_eop}))
          fail(GROUP_OUTPUT, "out_data or flags unknown while out_valid");

        // output side
        checks[GROUP_OUTPUT]++;
        if (sample_valid && last_valid && !last_ready)
          if (!vif.out_valid || vif.out_data != last_data || vif.out_sop != last_sop || vif.out_eop != last_eop)
            fail(GROUP_OUTPUT, "out_data or flags changed while out_valid was high and out_ready low");
        // A packet may pause while a later line is written into the half it is read
        // from, which needs an earlier out_ready stall. With out_ready held high
        // every packet must leave without a gap.
        if (in_packet && !vif.out_valid && !ready_ever_low && cycles_since_ready_low > GAP_GRACE)
          fail(GROUP_OUTPUT, $sformatf("gap after beat %0d of packet %0d (frame %0d line %0d), out_ready high for %0d cycles",
                                       observed.size() - 1, packets_checked, (current != null) ? current.frame : -1,
                                       (current != null) ? current.line : -1, cycles_since_ready_low));
        if (delivered) begin
          output_beat(vif.out_data, vif.out_sop, vif.out_eop);
          last_progress_cycle = pix_cycle;
        end

        // in_ready rules
        if (edges_since_release <= 3 && vif.in_ready)
          fail(GROUP_RESETS, $sformatf("in_ready high %0d pix_clk edges after pix_rst_n rose", edges_since_release));
        if (vif.in_ready)
          configured = 1;
        if (engines == 1 && accepted_previous && vif.in_ready)
          fail(GROUP_INPUT, "in_ready high in the cycle after an accepted beat with one engine");
        if (strict_ready && model.lines_coded > strict_from_line && source_busy())
          if (!vif.in_ready && (engines == 2 || !accepted_previous))
            fail(GROUP_INPUT, $sformatf("in_ready low at cycle %0d with out_ready high and a line of at least W_min",
                                        pix_cycle));
        if (configured && !vif.in_ready) begin
          int sequence_number;
          int index;
          model.next_position(sequence_number, index);
          if ((engines == 1 && accepted_previous) || read_wait(sequence_number, index))
            unjustified = 0;
          else begin
            unjustified++;
            if (unjustified == UNJUSTIFIED_LIMIT)
              fail(GROUP_INPUT, $sformatf("in_ready low for %0d cycles with no reason (next beat %0d of line %0d)",
                                          UNJUSTIFIED_LIMIT, index, sequence_number));
          end
        end else begin
          unjustified = 0;
        end
        if (!vif.in_ready && vif.out_ready === 1'b0)
          ready_low_cycles++;

        if (accepted) begin
          input_beat(vif.in_data, vif.in_sof, vif.in_eol);
          last_progress_cycle = pix_cycle;
        end
      end

      sample_valid = vif.pix_rst_n_port;
      last_valid = vif.out_valid;
      last_ready = vif.out_ready;
      last_data = vif.out_data;
      last_sop = vif.out_sop;
      last_eop = vif.out_eop;
      accepted_previous = accepted;
      cycles_since_ready_low = vif.out_ready ? cycles_since_ready_low + 1 : 0;
      if (!vif.out_ready)
        ready_ever_low = 1;

      // source
      if (accepted || !vif.in_valid) begin
        if (!source_holding && source_queue.size() > 0) begin
          source_next = source_queue.pop_front();
          source_holding = 1;
          source_wait = source_next.gap;
          if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent)
            source_wait += $urandom_range(source_gap_limit, 1);
        end
        if (source_holding && source_wait == 0) begin
          drive_valid = 1'b1;
          drive_data = source_next.data;
          drive_sof = source_next.sof;
          drive_eol = source_next.eol;
          source_holding = 0;
        end else begin
          drive_valid = 1'b0;
          drive_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          drive_sof = 1'($urandom);
          drive_eol = 1'($urandom);
          if (source_holding)
            source_wait--;
        end
      end

      // sink
      if (stall_cycles > 0) begin
        drive_ready = 1'b0;
        stall_cycles--;
      end else if (ready_percent >= 100) begin
        drive_ready = 1'b1;
      end else begin
        drive_ready = ($urandom_range(99) < ready_percent);
      end

      if (pix_cycle - last_progress_cycle > 40000 && (source_busy() || expected.size() > 0 || in_packet)) begin
        fail(GROUP_BENCH, "no beat moved for 40000 cycles");
        finish_run();
      end
    endfunction

    // MACRO SELECTION
    typedef struct {
      int sequence_number;
      int column;
      int above_beats;
    } store_access_t;

    store_access_t store_expected[$];
    bit            rate_unread[RATE_MACROS][MACRO_WORDS];
    bit            macros_armed = 0;
    longint        macro_accesses = 0;

    // Every coded beat writes its column into bank n mod 2, where n is the sequence number of its line, and reads the
    // other bank at the same address where the line above reaches that column. The sequence restarts at pix_rst_n
    // alone, not at in_sof, and discarded beats start no line, so a frame starts in bank B when an odd number of
    // coded lines came before it.
    function void expect_store_access(int sequence_number);
      store_access_t access;
      access.sequence_number = sequence_number;
      access.column = model.beat_column;
      access.above_beats = model.above_beats;
      store_expected.push_back(access);
    endfunction

    function void macro_reset();
      store_expected.delete();
      foreach (rate_unread[macro, word])
        rate_unread[macro][word] = 0;
      for (int role = 0; role < MACROS; role++)
        macro_pins[role].clocked = 0;
      macros_armed = 1;
    endfunction

    // Called at each falling pix_clk edge, after every SRAM model has sampled its rising edge.
    function void macro_cycle();
      bit writes[MACROS];
      bit reads[MACROS];
      int address[MACROS];

      for (int role = 0; role < MACROS; role++) begin
        macro_pins_t pins = macro_pins[role];
        writes[role] = 0;
        reads[role] = 0;
        address[role] = 0;
        if (!pins.clocked)
          continue;
        macro_pins[role].clocked = 0;
        if (!macros_armed)
          continue;
        macro_accesses++;
        checks[GROUP_MACROS]++;
        if ($isunknown({pins.select, pins.write, pins.read}) || (pins.select === 1'b1 && $isunknown(pins.address))) begin
          fail(GROUP_MACROS, $sformatf("%s: unknown pins A_MEN %b A_WEN %b A_REN %b A_ADDR %h", macro_name(role),
                                       pins.select, pins.write, pins.read, pins.address));
          continue;
        end
        if (!pins.select && (pins.write || pins.read))
          fail(GROUP_MACROS, $sformatf("%s: A_WEN %0d and A_REN %0d with A_MEN low", macro_name(role), pins.write,
                                       pins.read));
        if (pins.select && pins.write == pins.read)
          fail(GROUP_MACROS, $sformatf("%s: A_MEN high with A_WEN %0d and A_REN %0d", macro_name(role), pins.write,
                                       pins.read));
        writes[role] = pins.select && pins.write;
        reads[role] = pins.select && pins.read;
        address[role] = int'(pins.address);
      end

      if (macros_armed) begin
        store_cycle(writes, reads, address);
        rate_cycle(writes, reads, address);
      end
    endfunction

    function void store_cycle(bit writes[MACROS], bit reads[MACROS], int address[MACROS]);
      store_access_t access;
      int            bank;
      bit            written = 0;

      for (int role = 0; role < STORE_MACROS; role++)
        written |= writes[role];
      if (!written) begin
        for (int role = 0; role < STORE_MACROS; role++)
          if (reads[role])
            fail(GROUP_MACROS, $sformatf("%s read at %0d with no line store write in the cycle", macro_name(role),
                                         address[role]));
        return;
      end
      if (store_expected.size() == 0) begin
        fail(GROUP_MACROS, "line store written with no accepted beat left to write");
        return;
      end

      access = store_expected.pop_front();
      bank = access.sequence_number % 2;
      for (int role = 0; role < STORE_MACROS; role++) begin
        bit own_bank = (role / 3 == bank);
        bit read_due = !own_bank && access.column < access.above_beats;
        if (writes[role] != own_bank || (own_bank && address[role] != access.column))
          fail(GROUP_MACROS, $sformatf("%s: write %0d at %0d for beat %0d of line %0d since reset, which belongs in bank %s",
                                       macro_name(role), writes[role], address[role], access.column,
                                       access.sequence_number, (bank == 0) ? "A" : "B"));
        if (reads[role] && own_bank)
          fail(GROUP_MACROS, $sformatf("%s read in the cycle that writes it", macro_name(role)));
        else if (reads[role] && !read_due && access.above_beats == 0)
          fail(GROUP_MACROS, $sformatf("%s read at %0d for beat %0d of the first line of a frame", macro_name(role),
                                       address[role], access.column));
        else if (reads[role] && !read_due)
          fail(GROUP_MACROS, $sformatf("%s read at %0d for beat %0d, where the line above has %0d beats",
                                       macro_name(role), address[role], access.column, access.above_beats));
        else if (read_due && (!reads[role] || address[role] != access.column))
          fail(GROUP_MACROS, $sformatf("%s: read %0d at %0d for beat %0d, which needs the line above",
                                       macro_name(role), reads[role], address[role], access.column));
      end
    endfunction

    function void rate_cycle(bit writes[MACROS], bit reads[MACROS], int address[MACROS]);
      for (int half = 0; half < RATE_MACROS; half += 2) begin
        int first = STORE_MACROS + half;
        if ((writes[first] || writes[first + 1]) && (reads[first] || reads[first + 1]))
          fail(GROUP_MACROS, $sformatf("rate buffer %0d half %0d read in a cycle that writes it", half / 4,
                                       (half / 2) % 2));
      end
      for (int macro = 0; macro < RATE_MACROS; macro++) begin
        int role = STORE_MACROS + macro;
        int word = address[role];
        if (writes[role]) begin
          if (rate_unread[macro][word])
            fail(GROUP_MACROS, $sformatf("%s: word %0d written again before it was read", macro_name(role), word));
          rate_unread[macro][word] = 1;
        end else if (reads[role]) begin
          if (!rate_unread[macro][word])
            fail(GROUP_MACROS, $sformatf("%s: word %0d read, but not written since its last read", macro_name(role),
                                         word));
          rate_unread[macro][word] = 0;
        end
      end
    endfunction

    // An SRAM model that is missing or has no role would leave macros unwatched.
    function void macro_final_checks();
      int unread = 0;
      checks[GROUP_MACROS]++;
      for (int role = 0; role < MACROS; role++)
        if (macro_models[role] != 1)
          fail(GROUP_MACROS, $sformatf("%0d SRAM models on %s", macro_models[role], macro_name(role)));
      foreach (macro_strays[i])
        fail(GROUP_MACROS, $sformatf("no macro role for the SRAM model at %s", macro_strays[i]));
      if (macro_accesses == 0)
        fail(GROUP_MACROS, "no macro clock edge was seen");
      if (!macros_armed)
        return;
      if (store_expected.size() > 0)
        fail(GROUP_MACROS, $sformatf("%0d accepted beats were never written to the line store",
                                     store_expected.size()));
      foreach (rate_unread[macro, word])
        unread += rate_unread[macro][word];
      if (unread > 0)
        fail(GROUP_MACROS, $sformatf("%0d rate buffer words were written and never read", unread));
    endfunction

    // APB CLOCK EDGE
    bit  apb_reset_acted = 0;
    int  apb_edges_since_release = 0;
    real apb_fall_time = 0.0;
    real apb_rise_time = 0.0;
    real apb_first_edge_time = 0.0;
    real transfer_end = 0.0;

    // Edge 1 is the first rising apb_clk edge with apb_rst_n high.
    function int apb_edge_number(real time_ns);
      return 1 + $rtoi((time_ns - apb_first_edge_time) / apb_period + 0.5);
    endfunction

    function void apb_reset_fell();
      apb_fall_time = $realtime;
      apb_edges_since_release = 0;
      reg_ctrl = 32'h0;
      reg_geometry = GEOMETRY_RESET;
      reg_failed = 0;
    endfunction

    // A transfer that ends while the reset takes hold may still flag a failure, and the reset then clears it.
    function void apb_reset_rose();
      apb_rise_time = $realtime;
      reg_failed = 0;
      log_config();
    endfunction

    function void apb_edge();
      if (!vif.apb_rst_n_port) begin
        if (apb_reset_acted) begin
          checks[GROUP_RESETS]++;
          if (vif.apb_pready !== 1'b0)
            fail(GROUP_RESETS, "apb_pready is not low while apb_rst_n is asserted");
        end
        apb_reset_acted = 1;
      end else if (apb_reset_acted) begin
        apb_edges_since_release++;
        if (apb_edges_since_release == 1)
          apb_first_edge_time = $realtime;
        if (apb_edges_since_release <= 3 && vif.apb_pready === 1'b1)
          fail(GROUP_RESETS, $sformatf("apb_pready high %0d apb_clk edges after apb_rst_n rose", apb_edges_since_release));
        if ($isunknown({vif.apb_pready, vif.apb_pslverr}))
          fail(GROUP_APB, "apb_pready or apb_pslverr unknown after reset");
        if (vif.apb_psel && vif.apb_penable && vif.apb_pready && $isunknown(vif.apb_prdata))
          fail(GROUP_APB, "apb_prdata unknown at the end of a transfer");
      end
    endfunction

    // APB MASTER
    // 1 when the pixel side is surely in reset at time now, 0 when surely out of it, -1 near either edge.
    function int pixel_side_state(real now);
      real window = 5.0 * apb_period;
      // A register-side reset also clears the register side's view of pix_rst_n, and the RTL ends reads at edges 4
      // and 5 after apb_rst_n rises with apb_pslverr. Those are let through.
      if (apb_reset_acted && now - apb_rise_time < PIXEL_VIEW_EDGE * apb_period)
        return -1;
      if (!vif.pix_rst_n_port)
        return (now - pix_fall_time > window) ? 1 : -1;
      return (now - pix_rise_time > window) ? 0 : -1;
    endfunction

    function string direction(bit write);
      if (write)
        return "write";
      return "read";
    endfunction

    // Whether a transfer whose access phase ends at time now must fail (1), must not (0) or may do either (-1).
    // rule names the case for messages.
    function int error_rule(bit write, bit [11:0] address, real now, output string rule);
      rule = "";
      if (!is_register(address)) begin
        rule = "at an unmapped word index";
        return 1;
      end
      if (write) begin
        rule = "to a read-only register";
        return is_read_only(address);
      end
      if (!is_pixel_register(address))
        return 0;
      rule = "of a pixel-side register during pix_rst_n";
      return pixel_side_state(now);
    endfunction

    // Drives the setup phase at once, so the caller places it. A call straight after another gives back-to-back
    // transfers with no idle cycle.
    task apb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                                output bit error);
      int    waits = 0;
      int    state;
      real   done;
      string rule;
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = address;
      vif.apb_pwdata = write ? data : $urandom;
      @(posedge vif.apb_clk);
      #(drive_delay);
      vif.apb_penable = 1'b1;
      forever begin
        @(posedge vif.apb_clk);
        if (vif.apb_pready === 1'b1)
          break;
        waits++;
        if (waits > 200) begin
          fail(GROUP_APB, $sformatf("transfer to %h never completed", address));
          break;
        end
      end
      done = $realtime;
      transfer_end = done;
      read_data = vif.apb_prdata;
      error = vif.apb_pslverr;
      #(drive_delay);
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'($urandom);
      vif.apb_paddr = 12'($urandom);
      vif.apb_pwdata = $urandom;

      checks[GROUP_APB]++;
      if (waits > 0 && done - apb_rise_time > 6.0 * apb_period)
        fail(GROUP_APB, $sformatf("transfer to %h took %0d wait states out of reset", address, waits));
      state = error_rule(write, address, done, rule);
      if (state == 1 && !error)
        fail(GROUP_APB, $sformatf("%s %s %h ended without apb_pslverr", direction(write), rule, address));
      if (state == 0 && error && !write && is_pixel_register(address))
        fail(GROUP_APB, $sformatf("read of %h out of pixel reset ended with apb_pslverr", address));
      else if (state == 0 && error)
        fail(GROUP_APB, $sformatf("apb_pslverr on a %s of %h", direction(write), address));
      if (error && !write && read_data != 0)
        fail(GROUP_APB, $sformatf("apb_prdata %h with apb_pslverr on a read of %h", read_data, address));
      if (!write && is_apb_error(address) && read_data != {31'b0, reg_failed})
        fail(GROUP_APB, $sformatf("read of APB_ERROR at %h gave %h, expected %h", address, read_data,
                                  {31'b0, reg_failed}));

      if (error && vif.apb_rst_n_port)
        reg_failed = 1;
      if (write) begin
        bit [11:0] word = {address[11:2], 2'b00};
        if (word == ADDR_CTRL)
          reg_ctrl = data & 32'h1;
        if (word == ADDR_GEOMETRY)
          reg_geometry = data & GEOMETRY_MASK;
        if (word == ADDR_CTRL || word == ADDR_GEOMETRY)
          log_config();
        if (word == ADDR_APB_ERROR && data[0] && !error)
          reg_failed = 0;
      end
    endtask

    task apb_write(bit [11:0] address, bit [31:0] data);
      bit [31:0] ignored;
      bit        error;
      @(posedge vif.apb_clk);
      #(drive_delay);
      apb_transfer(1'b1, address, data, ignored, error);
    endtask

    task apb_read(bit [11:0] address, output bit [31:0] data, output bit error);
      @(posedge vif.apb_clk);
      #(drive_delay);
      apb_transfer(1'b0, address, 32'h0, data, error);
    endtask

    task apb_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF,
                              int group = GROUP_APB);
      bit [31:0] data;
      bit        error;
      string     rule;
      apb_read(address, data, error);
      checks[group]++;
      if ((data & mask) != (value & mask) || error != (error_rule(1'b0, address, transfer_end, rule) == 1))
        fail(group, $sformatf("read of %h gave %h (apb_pslverr %0d), expected %h", address, data & mask, error,
                              value & mask));
    endtask

    // WAITING
    task wait_cycles(int count);
      repeat (count) @(posedge vif.pix_clk);
    endtask

    task wait_source_idle();
      while (source_busy())
        @(posedge vif.pix_clk);
    endtask

    task wait_drained(int limit = 200000);
      longint start = pix_cycle;
      wait_source_idle();
      while (expected.size() > 0 || in_packet) begin
        @(posedge vif.pix_clk);
        if (pix_cycle - start > limit) begin
          fail(GROUP_PACKETS, $sformatf("%0d packets still missing after %0d cycles", expected.size() + in_packet, limit));
          expected.delete();
          in_packet = 0;
          current = null;
          break;
        end
      end
      wait_cycles(4);
    endtask

    task wait_configured();
      int count = 0;
      while (!configured) begin
        @(posedge vif.pix_clk);
        count++;
        if (count == 2000) begin
          fail(GROUP_RESETS, "in_ready did not rise after pix_rst_n");
          break;
        end
      end
    endtask

    // Holds back a frame start until every set sent has landed.
    task wait_settled();
      #(1.0);
      while ($realtime < last_config_change + config_margin + 20.0)
        #(50.0);
    endtask

    // CONFIGURATION AND COUNTERS
    function bit [31:0] geometry_value(int width, int lines);
      return {4'b0, 12'(lines - 1), 7'b0, 9'(width / 8 - 1)};
    endfunction

    task configure(bit enable, int width, int lines);
      apb_write(ADDR_GEOMETRY, geometry_value(width, lines));
      apb_write(ADDR_CTRL, {31'b0, enable});
      wait_settled();
    endtask

    task check_counters();
      wait_drained();
      #(60.0 * apb_period);
      apb_expect(ADDR_STATUS, 32'h1, 32'h1, GROUP_COUNTERS);
      apb_expect(ADDR_FRAME_COUNT, model.frame_count, 32'hFFFF_FFFF, GROUP_COUNTERS);
      apb_expect(ADDR_LINE_COUNT, lines_sent, 32'hFFFF_FFFF, GROUP_COUNTERS);
      apb_expect(ADDR_ERROR_COUNT, model.error_count, 32'hFFFF_FFFF, GROUP_COUNTERS);
      apb_expect(ADDR_PALETTE_GROUPS, model.mode_groups[MODE_PALETTE], 32'hFFFF_FFFF, GROUP_COUNTERS);
      apb_expect(ADDR_RICE_GROUPS, model.mode_groups[MODE_RICE], 32'hFFFF_FFFF, GROUP_COUNTERS);
      apb_expect(ADDR_RAW_GROUPS, model.mode_groups[MODE_RAW], 32'hFFFF_FFFF, GROUP_COUNTERS);
      apb_expect(ADDR_APB_ERROR, {31'b0, reg_failed});
    endtask

    // STATUS comes from a snapshot that may be about 20 apb_clk cycles old.
    task expect_status(bit [31:0] value);
      #(60.0 * apb_period);
      apb_expect(ADDR_STATUS, value, 32'h3);
    endtask

    task check_register_defaults();
      apb_expect(ADDR_ID, ID_VALUE);
      apb_expect(ADDR_CTRL, 32'h0);
      apb_expect(ADDR_GEOMETRY, GEOMETRY_RESET);
    endtask

    // FIRST SNAPSHOT AFTER A REGISTER RESET
    localparam int FIRST_TRANSFER_EDGE = 4;
    localparam int PIXEL_VIEW_EDGE = 5;
    localparam int SNAPSHOT_ZERO_EDGE = 16;
    localparam int SNAPSHOT_EDGE = 19;
    localparam int STATISTICS = 7;
    localparam bit [11:0] STATISTICS_ADDRESS[STATISTICS] = '{ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_LINE_COUNT,
                                                             ADDR_ERROR_COUNT, ADDR_PALETTE_GROUPS,
                                                             ADDR_RICE_GROUPS, ADDR_RAW_GROUPS};

    function void statistics_now(bit [31:0] status, output bit [31:0] values[STATISTICS]);
      values[0] = status;
      values[1] = model.frame_count;
      values[2] = lines_sent;
      values[3] = model.error_count;
      values[4] = model.mode_groups[MODE_PALETTE];
      values[5] = model.mode_groups[MODE_RICE];
      values[6] = model.mode_groups[MODE_RAW];
    endfunction

    // The caller releases apb_rst_n just before. The reads go back to back from the first transfer, or from edge 4
    // when first is odd so that they end on odd edges, and each is judged by the edge that ends its access phase:
    // 0 up to edge 16, the snapshot from edge 19 on, either in between. The snapshot must lie between low and the
    // model's values at the read. The model counts a line's groups at its last beat, so the group counters may run
    // ahead of it by group_slack while a line is being coded.
    task check_first_snapshot(bit [31:0] status, bit [31:0] low[STATISTICS], int group_slack, int first);
      int index = first;
      int zero_reads = 0;
      int snapshot_reads = 0;
      int last_edge = 0;
      if (first % 2 == 1) begin
        repeat (FIRST_TRANSFER_EDGE - 1)
          @(posedge vif.apb_clk);
        #(drive_delay);
      end
      while (last_edge < SNAPSHOT_EDGE + 2 * STATISTICS) begin
        bit [31:0] data;
        bit        error;
        bit [31:0] high[STATISTICS];
        bit        in_range;
        string     read_text;

        apb_transfer(1'b0, STATISTICS_ADDRESS[index], 32'h0, data, error);
        last_edge = apb_edge_number(transfer_end);
        statistics_now(status, high);
        for (int i = 4; i < STATISTICS; i++)
          high[i] += group_slack;
        in_range = !error && data >= low[index] && data <= high[index];
        read_text = $sformatf("read of %h ending at edge %0d after apb_rst_n rose gave %h", STATISTICS_ADDRESS[index],
                              last_edge, data);

        checks[GROUP_COUNTERS]++;
        if (last_edge <= SNAPSHOT_ZERO_EDGE) begin
          zero_reads++;
          if (data != 0 || (error && last_edge > PIXEL_VIEW_EDGE))
            fail(GROUP_COUNTERS, {read_text, ", expected 0 before the first snapshot"});
        end else if (last_edge >= SNAPSHOT_EDGE) begin
          snapshot_reads++;
          if (!in_range && low[index] == high[index])
            fail(GROUP_COUNTERS, $sformatf("%s, expected the snapshot %h", read_text, low[index]));
          else if (!in_range)
            fail(GROUP_COUNTERS, $sformatf("%s, expected a snapshot from %h to %h", read_text, low[index], high[index]));
        end else if (!in_range && (data != 0 || error)) begin
          fail(GROUP_COUNTERS, {read_text, ", expected 0 or the snapshot"});
        end
        index = (index + 1) % STATISTICS;
      end

      checks[GROUP_BENCH]++;
      if (zero_reads == 0 || snapshot_reads < STATISTICS)
        fail(GROUP_BENCH, $sformatf("%0d reads before the first snapshot and %0d after it", zero_reads,
                                    snapshot_reads));
    endtask

    // RESETS
    // Both resets low from the start, released apart so neither clock edge lines up.
    task power_on();
      vif.pix_rst_n = 1'b1;
      vif.apb_rst_n = 1'b1;
      #0.5;
      vif.pix_rst_n = 1'b0;
      vif.apb_rst_n = 1'b0;
      #(300.0);
      vif.apb_rst_n = 1'b1;
      #(23.3);
      vif.pix_rst_n = 1'b1;
      wait_configured();
      #(config_margin);
      check_register_defaults();
      expect_status(32'h1);
      apb_expect(ADDR_FRAME_COUNT, 32'h0);
      apb_expect(ADDR_LINE_COUNT, 32'h0);
    endtask

    task pulse_pix_reset(real length);
      vif.pix_rst_n = 1'b0;
      #(length);
      vif.pix_rst_n = 1'b1;
    endtask

    task pulse_apb_reset(real length);
      vif.apb_rst_n = 1'b0;
      #(length);
      vif.apb_rst_n = 1'b1;
    endtask

    task pulse_both_resets(real length, real skew);
      vif.apb_rst_n = 1'b0;
      #(skew);
      vif.pix_rst_n = 1'b0;
      #(length);
      vif.apb_rst_n = 1'b1;
      #(skew);
      vif.pix_rst_n = 1'b1;
    endtask

    // LINE CONTENT
    localparam int CONTENT_NOISE    = 0;
    localparam int CONTENT_GRADIENT = 1;
    localparam int CONTENT_TEXT     = 2;
    localparam int CONTENT_FLAT     = 3;
    localparam int CONTENT_NATURAL  = 4;
    localparam int CONTENT_MIXED    = 5;
    localparam int CONTENT_EDGES    = 6;
    localparam int CONTENT_CHURN    = 7;
    localparam int CONTENT_KINDS    = 8;
    localparam int CONTENT_TAIL     = 8;   // outside the random mix

    function pixel_t colour(int r, int g, int b);
      return {8'(b), 8'(g), 8'(r)};
    endfunction

    function pixel_t noisy(pixel_t base, int spread);
      pixel_t result;
      for (int component = 0; component < 3; component++)
        result[8*component +: 8] = base[8*component +: 8] + 8'($urandom_range(2 * spread) - spread);
      return result;
    endfunction

    function pixel_t content_pixel(int kind, int x, int line, pixel_t ink, pixel_t paper);
      case (kind)
        CONTENT_NOISE:    return pixel_t'($urandom);
        CONTENT_GRADIENT: return colour(3 * x + 5 * line, x / 2 + 2 * line, 200 - x / 4 + line);
        CONTENT_TEXT:     return ($urandom_range(99) < 22) ? ink : paper;
        CONTENT_FLAT:     return ((x / 64 + line / 4) % 3 == 0) ? ink : paper;
        CONTENT_NATURAL:  return noisy(colour(x / 3 + line, 90 + x / 5, 160 - x / 7 + line / 2), 3);
        default:          return pixel_t'($urandom);
      endcase
    endfunction

    function void make_line(int kind, int count, int line);
      pixel_t ink = pixel_t'($urandom);
      pixel_t paper = pixel_t'($urandom);
      line_pixels.delete();
      if (kind == CONTENT_CHURN) begin
        make_churn_line(count);
        return;
      end
      if (kind == CONTENT_TAIL) begin
        make_tail_line(count);
        return;
      end
      for (int x = 0; x < count; x++)
        if (kind == CONTENT_EDGES)
          line_pixels.push_back(edge_pixel(x, line));
        else if (kind == CONTENT_MIXED)
          line_pixels.push_back(content_pixel((x / 256 + line) % 5, x, line, ink, paper));
        else
          line_pixels.push_back(content_pixel(kind, x, line, ink, paper));
    endfunction

    // Edges and steps placed on and beside group and beat boundaries, moving by one column a line.
    pixel_t edge_high = 24'hF0E0D0;
    pixel_t edge_low = 24'h102030;

    function pixel_t edge_pixel(int x, int line);
      int shift = line % 8;
      case ((line / 8 + line) % 8)
        0: return ((x / 4) % 2) ? edge_high : edge_low;
        1: return (((x + shift) / 8) % 2) ? edge_high : edge_low;
        2: return colour(37 * x + line, 91 * x, 255 - 13 * x);
        3: return colour(40 * line + x % 3, 255 - 40 * line, 128);
        4: return (x % 8 == shift) ? 24'hFFFFFF : colour(line, 2 * line, 3 * line);
        5: return (((x + line) % 16) < 8) ? edge_high : edge_low;
        6: return (x % 2) ? 24'h00FF00 : 24'hFF00FF;
        default: return noisy(((x + shift) % 4 == 0) ? edge_high : edge_low, 1);
      endcase
    endfunction

    // RICE CODES WITH LONG TAILS
    // A pair of groups that repeats the pixel on its left sets k to 0 in both lanes. In the next pair every group
    // steps down by one over three pixels and jumps by 8 or more in each component on the fourth, so it is
    // coded Rice in 86 to 92 bits, 73 or 74 of them in its last four residuals. Its four colours are new, which
    // puts the palette code at 112 bits. The steps assume line 0 of a frame, where the left pixel predicts.
    function pixel_t shifted(pixel_t base, int red, int green, int blue);
      return colour(int'(base[7:0]) + red, int'(base[15:8]) + green, int'(base[23:16]) + blue);
    endfunction

    int tail_groups = 0;   // Rice groups of the tail lines with over 69 bits in their last four residuals

    function void make_tail_line(int count);
      pixel_t left = '0;
      for (int g = 0; g < count / 4; g++) begin
        if ((g / 2) % 2 == 0) begin
          repeat (4) line_pixels.push_back(left);
        end else begin
          for (int i = 0; i < 3; i++) begin
            left = shifted(left, -1, -int'($urandom_range(1)), -int'($urandom_range(1)));
            line_pixels.push_back(left);
          end
          left = shifted(left, 8 + $urandom_range(239), 8 + $urandom_range(239), 8 + $urandom_range(239));
          line_pixels.push_back(left);
        end
      end
      tail_groups += count_tail_groups(line_pixels);
    endfunction

    function int count_tail_groups(pixel_t pixels[$]);
      lce_encoder coder = new();
      int         count = 0;
      coder.line.pixels = pixels;
      for (int g = 0; g < pixels.size() / 4; g++) begin
        int m[12];
        int tail = 0;
        int rice_before = coder.mode_groups[MODE_RICE];
        coder.line.residuals(g, m);
        for (int j = 8; j < 12; j++)
          tail += rice_length(m[j], coder.state[g % 2].k[j % 3]);
        coder.code_group(g);
        if (coder.mode_groups[MODE_RICE] > rice_before && tail > 69)
          count++;
      end
      return count;
    endfunction

    // PALETTE HISTORY CHURN
    // A shadow history per lane steers each group at fresh, surviving or just evicted colours.
    function void make_churn_line(int count);
      lane_state shadow[2];
      pixel_t    evicted[2][$];
      int        zero[12];
      shadow[0] = new();
      shadow[1] = new();
      foreach (zero[j])
        zero[j] = 0;
      for (int g = 0; g < count / 4; g++) begin
        int        lane = g % 2;
        int        step = (g / 2) % 12;
        pixel_t    chosen[$];
        pixel_t    group[4];
        pixel_t    misses[$];
        pixel_t    seen[$];
        int        pattern = $urandom_range(3);
        case (step)
          5: begin
            chosen.push_back(pick_evicted(evicted[lane]));
            chosen.push_back(pick_survivor(shadow[lane]));
          end
          6: begin
            chosen.push_back(pick_survivor(shadow[lane]));
            chosen.push_back(pick_survivor(shadow[lane]));
          end
          7:
            chosen.push_back(pixel_t'($urandom));
          8: begin
            for (int n = 0; n < 3; n++)
              chosen.push_back(pick_survivor(shadow[lane]));
            chosen.push_back(pixel_t'($urandom));
          end
          10, 11: begin
            int colours = $urandom_range(4, 1);
            for (int n = 0; n < colours; n++) begin
              int choice = $urandom_range(3);
              if (choice == 0)
                chosen.push_back(pick_evicted(evicted[lane]));
              else if (choice == 1)
                chosen.push_back(pixel_t'($urandom));
              else
                chosen.push_back(pick_survivor(shadow[lane]));
            end
          end
          default:
            for (int n = 0; n < 4; n++)
              chosen.push_back(pixel_t'($urandom));
        endcase
        for (int i = 0; i < 4; i++) begin
          int pick;
          case (pattern)
            0: pick = i;
            1: pick = i / 2;
            2: pick = i % 2;
            default: pick = 3 - i;
          endcase
          group[i] = chosen[pick % chosen.size()];
          line_pixels.push_back(group[i]);
        end

        // shadow update
        for (int i = 0; i < 4; i++) begin
          bit known = 0;
          foreach (seen[n])
            if (seen[n] == group[i])
              known = 1;
          if (!known) begin
            seen.push_back(group[i]);
            if (shadow[lane].find(group[i]) < 0)
              misses.push_back(group[i]);
          end
        end
        foreach (misses[n]) begin
          int slot = (shadow[lane].pointer + n) % 16;
          if (shadow[lane].used[slot])
            evicted[lane].push_back(shadow[lane].colour[slot]);
        end
        if (evicted[lane].size() > 24)
          void'(evicted[lane].pop_front());
        shadow[lane].update(zero, misses);
      end
    endfunction

    function pixel_t pick_evicted(pixel_t evicted[$]);
      if (evicted.size() == 0)
        return pixel_t'($urandom);
      return evicted[$urandom_range(evicted.size() - 1)];
    endfunction

    function pixel_t pick_survivor(lane_state shadow);
      int used[$];
      for (int s = 0; s < 16; s++)
        if (shadow.used[s])
          used.push_back(s);
      if (used.size() == 0)
        return pixel_t'($urandom);
      return shadow.colour[used[$urandom_range(used.size() - 1)]];
    endfunction

    // FRAMES
    task send_frame(int width, int lines, int kind);
      for (int line = 0; line < lines; line++) begin
        make_line(kind, width, line);
        push_line(line == 0);
      end
    endtask

    // Sends frames at one width with out_ready high, checking in_ready from the second line on.
    task run_steady(int width, int frames, int lines, int kind, bit strict);
      configure(1'b1, width, lines);
      ready_percent = 100;
      strict_from_line = model.lines_coded;
      strict_ready = strict;
      for (int frame = 0; frame < frames; frame++)
        send_frame(width, lines, kind);
      wait_drained();
      strict_ready = 0;
    endtask

    // TESTS
    task test_workload();
      real pixels_per_cycle;
      power_on();
      configure(1'b1, 4096, 8);
      strict_from_line = model.lines_coded;
      strict_ready = 1;
      first_accept_cycle = -1;
      beats_accepted = 0;
      for (int frame = 0; frame < 2; frame++)
        send_frame(4096, 8, CONTENT_MIXED);
      wait_drained();
      strict_ready = 0;
      pixels_per_cycle = 8.0 * real'(beats_accepted) / real'(last_accept_cycle - first_accept_cycle + 1);
      note($sformatf("%0d beats accepted in %0d cycles", beats_accepted, last_accept_cycle - first_accept_cycle + 1));
      $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
      check_counters();
    endtask

    task test_resets();
      bit [31:0] data;
      bit        error;
      bit [31:0] low[STATISTICS];
      power_on();

      // pixel reset alone in mid-frame
      configure(1'b1, 1024, 6);
      ready_percent = 70;
      send_frame(1024, 6, CONTENT_MIXED);
      send_frame(1024, 6, CONTENT_NATURAL);
      while (!(model.frame_number == 1 && model.line_number == 2 && model.beat_index >= 40))
        @(posedge vif.pix_clk);
      #(1.3);
      note("pix_rst_n alone in mid-frame");
      vif.pix_rst_n = 1'b0;
      #(150.0);
      apb_expect(ADDR_GEOMETRY, geometry_value(1024, 6));
      apb_read(ADDR_STATUS, data, error);
      apb_read(ADDR_ERROR_COUNT, data, error);
      #(150.0);
      vif.pix_rst_n = 1'b1;
      wait_source_idle();
      wait_configured();
      apb_expect(ADDR_GEOMETRY, geometry_value(1024, 6));
      expect_status(32'h1);
      send_frame(1024, 6, CONTENT_TEXT);
      send_frame(1024, 6, CONTENT_GRADIENT);
      check_counters();

      // register reset alone in mid-frame
      configure(1'b1, 512, 8);
      ready_percent = 100;
      send_frame(512, 8, CONTENT_MIXED);
      while (!(model.line_number == 2 && model.in_line))
        @(posedge vif.pix_clk);
      @(posedge vif.apb_clk);
      #(6.3);
      note("apb_rst_n alone in mid-frame, then STATUS and the counters from the first cycle");
      statistics_now(32'h3, low);
      pulse_apb_reset(300.0);
      check_first_snapshot(32'h3, low, 512 / 4, 0);
      check_register_defaults();
      wait_source_idle();
      wait_settled();
      note("frame after the register reset, discarded with the defaults");
      send_frame(512, 3, CONTENT_NOISE);
      wait_drained();
      configure(1'b1, 256, 3);
      send_frame(256, 3, CONTENT_TEXT);
      check_counters();
    endtask

    // An access in the first apb_clk cycle after each reset ends, at several phases between the clocks.
    task test_reset_access();
      bit [31:0] data;
      bit        error;
      bit [31:0] low[STATISTICS];
      power_on();
      configure(1'b1, 256, 2);
      for (int phase = 0; phase < 8; phase++) begin
        real offset = 0.4 + 2.37 * phase;
        int  width = 64 + 64 * (phase % 4);

        // pixel reset alone
        @(posedge vif.apb_clk);
        #(offset);
        vif.pix_rst_n = 1'b0;
        #(10.0 * apb_period);
        vif.pix_rst_n = 1'b1;
        #(0.1);
        if (phase % 2 == 0)
          apb_transfer(1'b1, ADDR_GEOMETRY, geometry_value(width, 2), data, error);
        else begin
          apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error);
          apb_write(ADDR_GEOMETRY, geometry_value(width, 2));
        end
        wait_configured();
        wait_settled();
        apb_expect(ADDR_GEOMETRY, geometry_value(width, 2));
        send_frame(width, 2, CONTENT_MIXED);
        wait_drained();

        // register reset alone
        @(posedge vif.apb_clk);
        #(offset);
        vif.apb_rst_n = 1'b0;
        #(10.0 * apb_period);
        vif.apb_rst_n = 1'b1;
        #(0.1);
        if (phase % 2 == 0)
          apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, error);
        else begin
          apb_transfer(1'b0, ADDR_ID, 32'h0, data, error);
          checks[GROUP_APB]++;
          if (data != ID_VALUE)
            fail(GROUP_APB, $sformatf("ID read in the first cycle after apb_rst_n gave %h", data));
          apb_write(ADDR_CTRL, 32'h1);
        end
        apb_expect(ADDR_CTRL, 32'h1);
        apb_expect(ADDR_GEOMETRY, GEOMETRY_RESET);
        apb_write(ADDR_GEOMETRY, geometry_value(width, 2));
        wait_settled();
        send_frame(width, 2, CONTENT_TEXT);
        wait_drained();

        // register reset alone, then STATUS and the counters from the first cycle
        @(posedge vif.apb_clk);
        #(offset);
        statistics_now(32'h1, low);
        pulse_apb_reset(10.0 * apb_period);
        check_first_snapshot(32'h1, low, 0, phase % STATISTICS);

        // both resets
        @(posedge vif.apb_clk);
        #(offset);
        vif.apb_rst_n = 1'b0;
        vif.pix_rst_n = 1'b0;
        #(10.0 * apb_period);
        vif.pix_rst_n = 1'b1;
        #(0.3 * phase);
        vif.apb_rst_n = 1'b1;
        #(0.1);
        apb_transfer(1'b1, ADDR_GEOMETRY, geometry_value(width, 2), data, error);
        apb_write(ADDR_CTRL, 32'h1);
        wait_configured();
        wait_settled();
        send_frame(width, 2, CONTENT_NATURAL);
        wait_drained();
      end
      check_counters();
    endtask

    // Resets at their minimum length, and asserted in each cycle of a configuration transfer.
    task recover_and_check(int kind, int width);
      wait_configured();
      wait_settled();
      if (kind != 0) begin
        // The defaults carry ENABLE low, so this frame is discarded.
        send_frame(width, 2, CONTENT_NOISE);
        wait_drained();
        apb_expect(ADDR_CTRL, 32'h0);
        apb_expect(ADDR_GEOMETRY, GEOMETRY_RESET);
        configure(1'b1, width, 2);
      end
      send_frame(width, 2, CONTENT_MIXED);
      wait_drained();
    endtask

    task reset_of_kind(int kind, real length);
      case (kind)
        0: pulse_pix_reset(length);
        1: pulse_apb_reset(length);
        default: pulse_both_resets(length, 0.0);
      endcase
    endtask

    // The set before the write (16 pixels, 1 line) and the written one (24 pixels, 8 lines) code this frame alike,
    // every line with its marker error flag, so the scoreboard holds whichever of the two was taken. A frame coded
    // with the old width and the new height has lines 1 and 2 without the flag.
    task send_cut_frame();
      make_line(CONTENT_NOISE, 8, 0);
      push_line(1'b1);
      for (int line = 1; line < 3; line++) begin
        make_line(CONTENT_NOISE, 16, line);
        push_line(1'b0);
      end
    endtask

    // A register reset asserted at steps of 3 ns after a GEOMETRY write, with a frame coded while it is held. The set
    // is either taken whole or dropped whole.
    task check_cut_sets();
      note("register resets cutting a GEOMETRY set, frame coded during the reset");
      for (int step = 0; step < 30; step++) begin
        configure(1'b1, 16, 1);
        apb_write(ADDR_GEOMETRY, geometry_value(24, 8));
        #(3.0 * step);
        vif.apb_rst_n = 1'b0;

        // reset held past the configuration margin
        wait_settled();
        send_cut_frame();
        wait_drained();
        vif.apb_rst_n = 1'b1;
      end
    endtask

    task test_reset_min();
      power_on();
      configure(1'b1, 128, 2);
      for (int kind = 0; kind < 3; kind++) begin
        note($sformatf("reset kind %0d at the minimum length", kind));
        #(1.7 * kind + 0.9);
        reset_of_kind(kind, MINIMUM_RESET_NS);
        recover_and_check(kind, 128);
      end
      note("both resets at the minimum length, overlapping by half");
      vif.apb_rst_n = 1'b0;
      #(100.0);
      vif.pix_rst_n = 1'b0;
      #(100.0);
      vif.apb_rst_n = 1'b1;
      #(100.0);
      vif.pix_rst_n = 1'b1;
      recover_and_check(2, 128);

      for (int step = 0; step < 16; step++)
        for (int kind = 0; kind < 3; kind++) begin
          int width = 64 + 8 * ((step + kind) % 8);
          apb_write(ADDR_GEOMETRY, geometry_value(width, 2));
          #(10.0 * step + 1.3 * kind);
          reset_of_kind(kind, MINIMUM_RESET_NS);
          recover_and_check(kind, width);
        end
      check_cut_sets();
      check_counters();
    endtask

    task wait_line_start();
      while (model.in_line)
        @(posedge vif.pix_clk);
      while (!model.in_line && source_busy())
        @(posedge vif.pix_clk);
    endtask

    task test_backpressure();
      power_on();
      configure(1'b1, 4096, 8);
      note("full-width lines with out_ready high 55% of cycles");
      ready_percent = 55;
      send_frame(4096, 4, CONTENT_NOISE);
      wait_source_idle();
      ready_percent = 100;

      note("long out_ready stalls right after a line starts");
      send_frame(4096, 8, CONTENT_MIXED);
      for (int stall = 0; stall < 3; stall++) begin
        int low_before;
        wait_line_start();
        checks[GROUP_BENCH]++;
        if (!model.in_line) begin
          fail(GROUP_BENCH, "the frame ended before every stall was placed");
          break;
        end
        while (model.beat_index < 2)
          @(posedge vif.pix_clk);
        low_before = ready_low_cycles;
        stall_cycles = 1200 + 300 * stall;
        while (stall_cycles != 0)
          @(posedge vif.pix_clk);
        checks[GROUP_INPUT]++;
        if (ready_low_cycles == low_before)
          fail(GROUP_INPUT, "in_ready never fell during a long out_ready stall");
      end
      wait_drained();

      // One short stall in steady incompressible traffic: with out_ready high
      // again the block must be back at full rate, in_ready high from the
      // second line after the one in progress when out_ready rises.
      note("a 300-cycle stall in full-width random lines, then in_ready high from the second line after the one in progress");
      begin
        int first_line;
        first_line = model.lines_coded;
        send_frame(4096, 8, CONTENT_NOISE);
        send_frame(4096, 8, CONTENT_NOISE);
        while (model.lines_coded < first_line + 3)
          @(posedge vif.pix_clk);
        while (model.beat_index < 200)
          @(posedge vif.pix_clk);
        stall_cycles = 300;
        while (stall_cycles != 0)
          @(posedge vif.pix_clk);
        strict_from_line = model.lines_coded + 1;
        strict_ready = 1;
        wait_drained();
        strict_ready = 0;
      end

      note("random out_ready and source gaps at 512 pixels");
      configure(1'b1, 512, 6);
      ready_percent = 35;
      source_gap_percent = 20;
      send_frame(512, 6, CONTENT_MIXED);
      send_frame(512, 6, CONTENT_NOISE);
      wait_drained();
      source_gap_percent = 0;
      ready_percent = 100;
      check_counters();
    endtask

    task test_widths();
      power_on();
      note($sformatf("width %0d", minimum_width));
      run_steady(minimum_width, 2, 16, CONTENT_NOISE, 1);
      run_steady(minimum_width, 1, 8, CONTENT_MIXED, 1);
      note($sformatf("width %0d", minimum_width + 8));
      run_steady(minimum_width + 8, 2, 16, CONTENT_NOISE, 1);
      note("width 4096");
      run_steady(4096, 1, 5, CONTENT_NOISE, 1);
      check_counters();
    endtask

    task test_back_to_back();
      power_on();
      note("full-width lines of random data");
      run_steady(4096, 1, 8, CONTENT_NOISE, 1);
      note("8-pixel lines of random data");
      run_steady(8, 2, 48, CONTENT_NOISE, 0);
      note($sformatf("%0d-pixel lines of random data", minimum_width));
      run_steady(minimum_width, 1, 32, CONTENT_NOISE, 1);
      check_counters();
    endtask

    task test_edges();
      power_on();
      edge_high = 24'hF0E0D0;
      edge_low = 24'h102030;
      run_steady(512, 2, 16, CONTENT_EDGES, 1);
      edge_high = 24'h00FF80;
      edge_low = 24'hFF0001;
      run_steady(64, 2, 16, CONTENT_EDGES, 0);
      run_steady(4096, 1, 3, CONTENT_EDGES, 1);
      note("Rice codes with long tails, one line a frame");
      tail_groups = 0;
      run_steady(1024, 3, 1, CONTENT_TAIL, 1);
      checks[GROUP_BENCH]++;
      if (tail_groups != 3 * 128)
        fail(GROUP_BENCH, $sformatf("the tail lines hold %0d Rice groups with long tails, expected 384", tail_groups));
      check_counters();
    endtask

    task test_palette();
      power_on();
      run_steady(1024, 1, 6, CONTENT_CHURN, 1);
      run_steady(64, 2, 8, CONTENT_CHURN, 0);
      run_steady(4096, 1, 2, CONTENT_CHURN, 1);
      check_counters();
    endtask

    // MARKER HELPERS
    task push_pixels_line(int width, int line, bit sof, bit eol);
      make_line(CONTENT_NATURAL, width, line);
      push_line(sof, eol);
    endtask

    // Unmapped addresses, read-only registers, unwritten bits and address bits 1:0.
    task check_register_map();
      apb_expect(12'h02C, 32'h0);
      apb_expect(12'h0FC, 32'h0);
      apb_expect(12'h800, 32'h0);
      apb_expect(12'hFFC, 32'h0);
      apb_write(12'h040, 32'hFFFF_FFFF);
      apb_expect(12'h040, 32'h0);
      apb_write(ADDR_ID, 32'h1234_5678);
      apb_expect(ADDR_ID, ID_VALUE);
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
      apb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
      apb_write(ADDR_RAW_GROUPS, 32'hFFFF_FFFF);
      apb_write(ADDR_GEOMETRY, 32'hFFFF_FFFF);
      apb_expect(ADDR_GEOMETRY, GEOMETRY_MASK);
      apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
      apb_expect(ADDR_CTRL, 32'h0);
      apb_write(ADDR_CTRL | 12'h3, 32'h1);
      apb_expect(ADDR_CTRL | 12'h2, 32'h1);
      apb_write(ADDR_GEOMETRY | 12'h1, geometry_value(256, 6));
      apb_expect(ADDR_GEOMETRY | 12'h3, geometry_value(256, 6));
      apb_expect(ADDR_ID | 12'h1, ID_VALUE);
      wait_settled();
    endtask

    task test_markers();
      power_on();
      note("register map");
      check_register_map();
      configure(1'b1, 256, 6);

      note("short, long and unterminated lines, in_sof mid-line, lines over the frame height");
      push_pixels_line(256, 0, 1, 1);
      push_pixels_line(72, 1, 0, 1);
      push_pixels_line(256, 2, 0, 1);
      push_pixels_line(256, 3, 0, 0);
      push_pixels_line(8, 4, 0, 1);
      make_line(CONTENT_TEXT, 256, 5);
      for (int beat = 0; beat < 32; beat++)
        push_beat(beat_of(beat), beat == 5, beat == 31);
      push_pixels_line(256, 6, 0, 1);
      push_pixels_line(128, 7, 0, 1);
      wait_drained();

      note("status inside a frame");
      push_pixels_line(256, 0, 1, 1);
      push_pixels_line(8, 1, 0, 1);
      push_pixels_line(256, 2, 0, 1);
      wait_drained();
      expect_status(32'h3);
      push_pixels_line(256, 3, 0, 1);
      push_beat(beat_of(0), 1, 1);
      push_pixels_line(256, 1, 0, 1);
      wait_drained();

      note("beats before the first in_sof after a pixel reset");
      #(2.1);
      pulse_pix_reset(250.0);
      push_pixels_line(256, 0, 0, 1);
      push_pixels_line(64, 1, 0, 0);
      push_pixels_line(256, 2, 0, 1);
      wait_drained();
      expect_status(32'h1);
      send_frame(256, 3, CONTENT_MIXED);
      wait_drained();

      note("coding disabled");
      configure(1'b0, 256, 6);
      send_frame(256, 3, CONTENT_NOISE);
      push_pixels_line(256, 3, 0, 1);
      wait_drained();
      configure(1'b1, 256, 6);
      send_frame(256, 2, CONTENT_TEXT);
      wait_drained();

      note("configuration written during a frame");
      send_frame(256, 6, CONTENT_NATURAL);
      while (!(model.line_number == 1 && model.in_line))
        @(posedge vif.pix_clk);
      apb_write(ADDR_GEOMETRY, geometry_value(128, 3));
      wait_source_idle();
      wait_settled();
      // in_sof in mid-line does not take the new set
      make_line(CONTENT_GRADIENT, 256, 6);
      for (int beat = 0; beat < 32; beat++)
        push_beat(beat_of(beat), beat == 9, beat == 31);
      wait_drained();
      send_frame(128, 3, CONTENT_GRADIENT);
      while (!(model.line_number == 1 && model.in_line))
        @(posedge vif.pix_clk);
      apb_write(ADDR_GEOMETRY, geometry_value(512, 2));
      apb_write(ADDR_GEOMETRY, geometry_value(192, 4));
      wait_source_idle();
      wait_settled();
      send_frame(192, 4, CONTENT_MIXED);
      check_counters();
    endtask

    // DIRECTED CASES
    int        case_count = 0;
    bit        recording = 0;
    lce_packet case_record[$];

    bit [263:0] file_values[$];

    function bit read_values(string path, int digits);
      int         file;
      string      text;
      bit [263:0] value;
      file_values.delete();
      file = $fopen(path, "r");
      if (file == 0)
        return 0;
      while ($fgets(text, file)) begin
        if (text.len() < digits || text.substr(0, 1) == "//")
          continue;
        value = '0;
        for (int i = 0; i < digits; i++) begin
          byte character = text[i];
          int  digit;
          if (character >= "0" && character <= "9")
            digit = character - "0";
          else if (character >= "a" && character <= "f")
            digit = character - "a" + 10;
          else if (character >= "A" && character <= "F")
            digit = character - "A" + 10;
          else
            break;
          value = (value << 4) | 264'(digit);
        end
        file_values.push_back(value);
      end
      $fclose(file);
      return 1;
    endfunction

    task run_case(int index);
      string      name = case_name(index);
      bit [263:0] head[$];
      bit [263:0] stimulus[$];
      bit [263:0] response[$];
      bit [263:0] statistics[$];
      beat_t      file_beats[$];
      int         packets_before;

      bit         readable = 1;
      readable &= read_values({"tests/cases/", name, "_head.hex"}, 8);
      head = file_values;
      readable &= read_values({"tests/cases/", name, "_in.hex"}, 50);
      stimulus = file_values;
      readable &= read_values({"tests/cases/", name, "_out.hex"}, 66);
      response = file_values;
      readable &= read_values({"tests/cases/", name, "_stats.hex"}, 24);
      statistics = file_values;
      if (!readable || head.size() < 11) begin
        fail(GROUP_CASES, $sformatf("case %s cannot be read", name));
        return;
      end
      note($sformatf("case %s: %0d beats in, %0d out", name, stimulus.size(), response.size()));
      case_count++;

      #(1.9);
      pulse_pix_reset(250.0);
      wait_configured();
      apb_write(ADDR_GEOMETRY, 32'(head[1]));
      apb_write(ADDR_CTRL, 32'(head[0]));
      wait_settled();

      ready_percent = 100;
      case_record.delete();
      packets_before = packets_checked;
      foreach (stimulus[i])
        push_beat(stimulus[i][191:0], stimulus[i][192], stimulus[i][193]);
      wait_drained();

      // model against the file
      foreach (response[i])
        file_beats.push_back(response[i][255:0]);
      checks[GROUP_CASES]++;
      if (int'(head[2]) != stimulus.size() || int'(head[3]) != response.size())
        fail(GROUP_CASES, $sformatf("case %s: head counts differ from its files", name));
      check_case_packets(name, file_beats, response, statistics);
      checks[GROUP_CASES]++;
      if (packets_checked - packets_before != int'(head[4]))
        fail(GROUP_CASES, $sformatf("case %s: %0d packets out, file has %0d", name, packets_checked - packets_before,
                                    int'(head[4])));

      #(60.0 * apb_period);
      apb_expect(ADDR_FRAME_COUNT, 32'(head[5]), 32'hFFFF_FFFF, GROUP_CASES);
      apb_expect(ADDR_LINE_COUNT, 32'(head[6]), 32'hFFFF_FFFF, GROUP_CASES);
      apb_expect(ADDR_ERROR_COUNT, 32'(head[7]), 32'hFFFF_FFFF, GROUP_CASES);
      apb_expect(ADDR_PALETTE_GROUPS, 32'(head[8]), 32'hFFFF_FFFF, GROUP_CASES);
      apb_expect(ADDR_RICE_GROUPS, 32'(head[9]), 32'hFFFF_FFFF, GROUP_CASES);
      apb_expect(ADDR_RAW_GROUPS, 32'(head[10]), 32'hFFFF_FFFF, GROUP_CASES);
      checks[GROUP_CASES]++;
      if (model.frame_count != int'(head[5]) || model.error_count != int'(head[7]) ||
          model.mode_groups[MODE_PALETTE] != int'(head[8]) || model.mode_groups[MODE_RICE] != int'(head[9]) ||
          model.mode_groups[MODE_RAW] != int'(head[10]))
        fail(GROUP_CASES, $sformatf("case %s: bench model counts %0d %0d %0d %0d %0d differ from the file", name,
                                    model.frame_count, model.error_count, model.mode_groups[MODE_PALETTE],
                                    model.mode_groups[MODE_RICE], model.mode_groups[MODE_RAW]));
    endtask

    // Compares the bench model's packets of this case with the file.
    function void check_case_packets(string name, beat_t file_beats[$], bit [263:0] response[$],
                                               bit [263:0] statistics[$]);
      int position = 0;
      checks[GROUP_CASES]++;
      foreach (case_record[p]) begin
        lce_packet packet = case_record[p];
        for (int i = 0; i < packet.beats.size(); i++) begin
          if (position >= file_beats.size()) begin
            fail(GROUP_CASES, $sformatf("case %s: the file ends inside packet %0d", name, p));
            return;
          end
          if (packet.beats[i] != file_beats[position] || response[position][256] != (i == 0) ||
              response[position][257] != (i == packet.beats.size() - 1)) begin
            fail(GROUP_CASES, $sformatf("case %s: packet %0d beat %0d differs between the bench model and the file (%s / %s)",
                                        name, p, i, header_text(packet.beats[0]), header_text(file_beats[position - i])));
            return;
          end
          position++;
        end
        if (p < statistics.size()) begin
          bit [95:0] counts = statistics[p][95:0];
          if (int'(counts[15:0]) + int'(counts[63:48]) != packet.mode_groups[MODE_PALETTE] ||
              int'(counts[31:16]) + int'(counts[79:64]) != packet.mode_groups[MODE_RICE] ||
              int'(counts[47:32]) + int'(counts[95:80]) != packet.mode_groups[MODE_RAW])
            fail(GROUP_CASES, $sformatf("case %s: packet %0d group modes differ from the file", name, p));
        end
      end
      if (position != file_beats.size())
        fail(GROUP_CASES, $sformatf("case %s: the bench model gives %0d beats, the file %0d", name, position,
                                    file_beats.size()));
      case_record.delete();
    endfunction

    function string case_name(int index);
      case (index)
        0: return "markers";
        1: return "edges";
        2: return "churn";
        3: return "mixed";
        default: return "noise";
      endcase
    endfunction

    task test_cases();
      power_on();
      recording = 1;
      for (int index = 0; index < 5; index++)
        run_case(index);
      recording = 0;
      checks[GROUP_CASES]++;
      if (case_count == 0)
        fail(GROUP_CASES, "no directed case was run");
    endtask

    // RANDOM MIX
    // Transfers at any word index while a frame is coded, with no write to CTRL or GEOMETRY. APB_ERROR is read
    // first, so that a reset just before shows.
    task register_traffic(int count);
      apb_expect(ADDR_APB_ERROR | 12'($urandom_range(3)), {31'b0, reg_failed});
      for (int n = 0; n < count; n++) begin
        int        pick = $urandom_range(9);
        int        index = (pick < 3) ? ADDR_APB_ERROR[11:2] : (pick < 6) ? $urandom_range(1023, REGISTERS) :
                           $urandom_range(REGISTERS - 1);
        bit        write = 1'($urandom_range(1)) && index != 1 && index != 2;
        int        gap = $urandom_range(2);
        bit [31:0] data;
        bit        error;
        if (gap > 0) begin
          repeat (gap) @(posedge vif.apb_clk);
          #(drive_delay);
        end
        apb_transfer(write, word_address(index, $urandom_range(3)), $urandom, data, error);
      end
      apb_expect(ADDR_APB_ERROR, {31'b0, reg_failed});
    endtask

    task test_random();
      int widths[8] = '{8, 16, 64, 128, 136, 512, 1024, 4096};
      power_on();
      for (int frame = 0; frame < 14; frame++) begin
        int width = widths[$urandom_range(7)];
        int lines = $urandom_range(5, 1);
        int kind = $urandom_range(CONTENT_KINDS - 1);
        bit enable = ($urandom_range(9) != 0);
        if (width == 4096)
          lines = 2;
        configure(enable, width, lines);
        ready_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(95, 30);
        source_gap_percent = $urandom_range(1) ? 0 : $urandom_range(30, 5);
        for (int line = 0; line < lines + $urandom_range(1); line++) begin
          int marker = $urandom_range(11);
          make_line(kind, width, line);
          if (marker == 0 && width > 8) begin
            int cut = 8 * $urandom_range(width / 8 - 1, 1);
            while (line_pixels.size() > cut)
              void'(line_pixels.pop_back());
            push_line(line == 0, 1);
          end else if (marker == 1) begin
            push_line(line == 0, 0);
          end else if (marker == 2 && width > 8) begin
            for (int beat = 0; beat < width / 8; beat++)
              push_beat(beat_of(beat), line == 0 || beat == 1, beat == width / 8 - 1);
          end else begin
            push_line(line == 0, 1);
          end
        end
        if (frame == 6) begin
          while (!(model.in_line || !source_busy()))
            @(posedge vif.pix_clk);
          #(5.3);
          note("pix_rst_n during the random mix");
          pulse_pix_reset(MINIMUM_RESET_NS + 40.0);
        end
        if (frame == 10) begin
          wait_source_idle();
          note("apb_rst_n during the random mix");
          pulse_apb_reset(MINIMUM_RESET_NS);
        end
        register_traffic(12);
        wait_drained();
      end
      source_gap_percent = 0;
      ready_percent = 100;
      check_counters();
    endtask

    // REGISTER INTERFACE
    localparam string TRANSFER_FILE = "eco/cases/register_transfers_rev3.hex";
    localparam int    TRANSFER_DIGITS = 14;
    localparam int    TRANSFER_MINIMUM = 200;
    localparam int    UNMAPPED_SAMPLE = 24;
    localparam int    SNAPSHOT_WAIT = 60;   // apb_clk cycles, well past the snapshot age
    localparam int    READ_ONLY[8] = '{0, 3, 4, 5, 6, 7, 8, 9};

    int register_transfers = 0;
    int register_errors = 0;

    function bit [11:0] word_address(int index, int byte_bits);
      return {10'(index), 2'(byte_bits)};
    endfunction

    function bit [11:0] unmapped_address();
      return word_address($urandom_range(1023, REGISTERS), $urandom_range(3));
    endfunction

    // STATUS is judged on CONFIGURED alone, since IN_FRAME depends on where the last frame stopped.
    function void register_value(int index, output bit [31:0] value, output bit [31:0] mask);
      bit [31:0] statistics[STATISTICS];
      statistics_now(32'h1, statistics);
      mask = (index == 3) ? 32'h1 : 32'hFFFF_FFFF;
      case (index)
        0:       value = ID_VALUE;
        1:       value = reg_ctrl;
        2:       value = reg_geometry;
        10:      value = {31'b0, reg_failed};
        default: value = statistics[index - 3];
      endcase
    endfunction

    // With gap 0 the transfer follows the previous one with no idle cycle. A write's apb_prdata is not judged.
    task register_transfer(bit write, bit [11:0] address, bit [31:0] data, bit expected_error,
                           bit [31:0] expected = 32'h0, bit [31:0] mask = 32'hFFFF_FFFF, int gap = 1);
      bit [31:0] read_data;
      bit        error;
      if (gap > 0) begin
        repeat (gap) @(posedge vif.apb_clk);
        #(drive_delay);
      end
      apb_transfer(write, address, data, read_data, error);
      register_transfers++;
      register_errors += int'(error);
      checks[GROUP_APB]++;
      if (error != expected_error)
        fail(GROUP_APB, $sformatf("%s of %h ended with apb_pslverr %0d, expected %0d", direction(write), address,
                                  error, expected_error));
      else if (!write && (read_data & mask) != (expected & mask))
        fail(GROUP_APB, $sformatf("read of %h gave %h, expected %h", address, read_data & mask, expected & mask));
    endtask

    task expect_register(int index, int byte_bits, int gap = 1);
      bit [31:0] value;
      bit [31:0] mask;
      register_value(index, value, mask);
      register_transfer(1'b0, word_address(index, byte_bits), 32'h0, 1'b0, value, mask, gap);
    endtask

    // The wait lets a set sent by a failed write land before the frame starts.
    task expect_programmed(int width, int lines);
      expect_register(1, $urandom_range(3));
      expect_register(2, $urandom_range(3));
      #(config_margin);
      send_frame(width, lines, CONTENT_MIXED);
      wait_drained(20000);
    endtask

    // Failed writes carry 0 or FFFFFFFE, which as CTRL would clear ENABLE and as GEOMETRY would change the width.
    task check_unmapped();
      int indexes[$] = '{11, 1023};

      // register indexes with one high bit added
      for (int index = 0; index < REGISTERS; index++)
        for (int position = 3; position < 10; position++)
          if ((index | (1 << position)) >= REGISTERS)
            indexes.push_back(index | (1 << position));
      repeat (UNMAPPED_SAMPLE)
        indexes.push_back($urandom_range(1022, 12));

      // read, then write at once
      configure(1'b1, 64, 2);
      foreach (indexes[i]) begin
        bit [11:0] address = word_address(indexes[i], $urandom_range(3));
        register_transfer(1'b0, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 1 + i % 2);
        register_transfer(1'b1, address, (i % 2) ? 32'hFFFF_FFFE : 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
      end
      expect_programmed(64, 2);
    endtask

    task check_read_only();
      // counters away from zero
      configure(1'b1, 128, 2);
      send_frame(128, 2, CONTENT_NATURAL);
      wait_drained();
      #(SNAPSHOT_WAIT * apb_period);

      // each write read back at once
      foreach (READ_ONLY[i])
        for (int n = 0; n < 3; n++) begin
          bit [31:0] data = (n == 0) ? 32'h0 : (n == 1) ? 32'hFFFF_FFFE : $urandom;
          register_transfer(1'b1, word_address(READ_ONLY[i], $urandom_range(3)), data, 1'b1, 32'h0, 32'hFFFF_FFFF,
                            1 - n % 2);
          expect_register(READ_ONLY[i], $urandom_range(3), 0);
        end
      expect_programmed(128, 2);
      check_counters();
    endtask

    task check_write_read();
      for (int index = 0; index < REGISTERS; index++)
        for (int n = 0; n < 4; n++) begin
          bit [11:0] address = word_address(index, $urandom_range(3));
          bit [31:0] data = (n == 0) ? 32'hFFFF_FFFF : (n == 1) ? 32'h0 : $urandom;
          register_transfer(1'b1, address, data, is_read_only(address), 32'h0, 32'hFFFF_FFFF, 1 - n % 2);
          expect_register(index, $urandom_range(3), 0);
        end
      configure(1'b1, 96, 3);
      expect_programmed(96, 3);
    endtask

    task check_back_to_back();
      // fixed patterns
      configure(1'b1, 64, 2);
      for (int n = 0; n < 8; n++) begin
        bit [11:0] bad = word_address($urandom_range(1023, REGISTERS), n % 4);
        register_transfer(1'b0, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, (n == 0) ? 1 : 0);
        register_transfer(1'b1, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        expect_register(n, $urandom_range(3), 0);
        register_transfer(1'b1, word_address(READ_ONLY[n], $urandom_range(3)), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        expect_register(READ_ONLY[n], $urandom_range(3), 0);
        register_transfer(1'b1, ADDR_CTRL | 12'(n % 4), 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        register_transfer(1'b0, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        register_transfer(1'b1, ADDR_GEOMETRY | 12'(3 - n % 4), geometry_value(64, 2), 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        expect_register(1, $urandom_range(3), 0);
        expect_register(2, $urandom_range(3), 0);
      end

      // random mix, good writes keeping the programmed set
      for (int n = 0; n < 64; n++) begin
        int        index = $urandom_range(1) ? $urandom_range(REGISTERS - 1) : $urandom_range(1023, REGISTERS);
        bit        write = 1'($urandom_range(1));
        bit [11:0] address = word_address(index, $urandom_range(3));
        bit        bad = !is_register(address) || (write && is_read_only(address));
        if (write)
          register_transfer(1'b1, address, (index == 1) ? 32'h1 : (index == 2) ? geometry_value(64, 2) : $urandom,
                            bad, 32'h0, 32'hFFFF_FFFF, 0);
        else if (bad)
          register_transfer(1'b0, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        else
          expect_register(index, address[1:0], 0);
      end
      expect_programmed(64, 2);
    endtask

    // A read of a pixel-side register ending by edge 5 must fail, although the pixel side is running.
    task check_first_cycle();
      for (int kind = 0; kind < 6; kind++) begin
        real offset = 0.4 + 3.1 * kind;
        @(posedge vif.apb_clk);
        #(offset);
        pulse_apb_reset(MINIMUM_RESET_NS);
        #(0.1);

        // first transfer, then bad and good ones back to back
        case (kind)
          0: register_transfer(1'b0, word_address(REGISTERS, 3), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
          1: register_transfer(1'b1, word_address(0, 2), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
          2: begin
            register_transfer(1'b0, word_address(3 + $urandom_range(6), 1), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
            checks[GROUP_BENCH]++;
            if (apb_edge_number(transfer_end) > PIXEL_VIEW_EDGE)
              fail(GROUP_BENCH, $sformatf("the first read ended at edge %0d", apb_edge_number(transfer_end)));
          end
          3: register_transfer(1'b1, word_address(1023, 1), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
          4: register_transfer(1'b1, word_address(1, 3), 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
          default: register_transfer(1'b1, word_address(5, 0), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        endcase
        expect_failed(kind != 4);
        register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        expect_register(0, $urandom_range(3), 0);
        expect_register(1, $urandom_range(3), 0);
        expect_register(2, $urandom_range(3), 0);
      end
      configure(1'b1, 64, 2);
      expect_programmed(64, 2);
    endtask

    // Both resets return everything to its reset state, so apb_pslverr while they are asserted must not depend on
    // the outcome of a read that they cut. The resets fall in the last cycle of its access phase, once
    // apb_pready is high, so that the read does not complete.
    task check_reset_state();
      bit [1:0] seen[2];
      for (int failed = 0; failed < 2; failed++) begin
        @(posedge vif.apb_clk);
        #(drive_delay);
        vif.apb_psel = 1'b1;
        vif.apb_penable = 1'b0;
        vif.apb_pwrite = 1'b0;
        vif.apb_paddr = failed ? unmapped_address() : word_address(0, $urandom_range(3));
        @(posedge vif.apb_clk);
        #(drive_delay);
        vif.apb_penable = 1'b1;
        while (vif.apb_pready !== 1'b1)
          #(0.5);
        checks[GROUP_APB]++;
        if (vif.apb_pslverr !== 1'(failed))
          fail(GROUP_APB, $sformatf("apb_pslverr %b with apb_pready in a read of %h", vif.apb_pslverr, vif.apb_paddr));

        // cut
        vif.apb_rst_n = 1'b0;
        vif.pix_rst_n = 1'b0;
        vif.apb_psel = 1'b0;
        vif.apb_penable = 1'b0;
        #(apb_period / 2.0);
        seen[failed][0] = vif.apb_pslverr;
        #(MINIMUM_RESET_NS);
        seen[failed][1] = vif.apb_pslverr;
        vif.apb_rst_n = 1'b1;
        #(23.3);
        vif.pix_rst_n = 1'b1;
        wait_configured();
        check_register_defaults();
        expect_failed(1'b0, 1);
      end

      checks[GROUP_RESETS]++;
      if (seen[0] != seen[1])
        fail(GROUP_RESETS, $sformatf("apb_pslverr in both resets was %b after a failing read, %b after a good one",
                                     seen[1], seen[0]));
      configure(1'b1, 64, 2);
      expect_programmed(64, 2);
    endtask

    // CTRL, GEOMETRY and APB_ERROR writes still pass, and the pixel side takes the set when the reset ends.
    task check_in_pixel_reset(int width);
      for (int index = 0; index < REGISTERS; index++) begin
        bit [11:0] address = word_address(index, $urandom_range(3));
        if (is_pixel_register(address))
          register_transfer(1'b0, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, index % 2);
        else
          expect_register(index, $urandom_range(3), index % 2);
        if (index == 2)
          register_transfer(1'b1, address, geometry_value(width, 2), 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        else if (index == 1)
          register_transfer(1'b1, address, 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        else if (is_apb_error(address))
          register_transfer(1'b1, address, $urandom, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        else
          register_transfer(1'b1, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
      end
      expect_register(2, $urandom_range(3), 0);
    endtask

    // lead runs from inside the setup phase to the edge that ends the access phase.
    task check_pixel_reset();
      configure(1'b1, 64, 2);
      for (int step = 0; step < 6; step++) begin
        real lead = 1.3 + 7.9 * step;
        int  width = 64 + 8 * step;
        bit [11:0] bad = word_address($urandom_range(1023, REGISTERS), step % 4);

        // pix_rst_n falls during a bad read
        @(posedge vif.apb_clk);
        #(drive_delay);
        fork
          begin
            #(lead);
            vif.pix_rst_n = 1'b0;
          end
        join_none
        register_transfer(1'b0, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        expect_register(0, step % 4, 0);
        register_transfer(1'b1, bad, 32'hFFFF_FFFE, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        #(MINIMUM_RESET_NS);
        check_in_pixel_reset(width);

        // pix_rst_n rises during a bad read
        @(posedge vif.apb_clk);
        #(drive_delay);
        fork
          begin
            #(lead);
            vif.pix_rst_n = 1'b1;
          end
        join_none
        register_transfer(1'b0, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        register_transfer(1'b1, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        expect_register(1, step % 4, 0);
        wait_configured();
        expect_programmed(width, 2);
      end
      check_counters();
    endtask

    // FAILED FLAG
    // The caller gives the value rather than the scoreboard, so that a wrong scoreboard shows as well.
    task expect_failed(bit value, int gap = 0);
      register_transfer(1'b0, word_address(ADDR_APB_ERROR[11:2], $urandom_range(3)), 32'h0, 1'b0, {31'b0, value},
                        32'hFFFF_FFFF, gap);
    endtask

    task clear_failed(int gap = 0);
      register_transfer(1'b1, word_address(ADDR_APB_ERROR[11:2], $urandom_range(3)), {31'($urandom), 1'b1}, 1'b0,
                        32'h0, 32'hFFFF_FFFF, gap);
    endtask

    // Clear, failing transfer and read go back to back, and good transfers after it keep FAILED. Nothing here
    // writes CTRL or GEOMETRY.
    task fail_and_expect(bit write, bit [11:0] address, int step);
      clear_failed(step % 2);
      expect_failed(1'b0);
      register_transfer(write, address, $urandom, 1'b1, 32'h0, 32'hFFFF_FFFF, step % 3 == 1);
      expect_failed(1'b1);
      expect_register(0, $urandom_range(3), 0);
      expect_register(1 + step % 2, $urandom_range(3), step % 2);
      register_transfer(1'b1, word_address(ADDR_APB_ERROR[11:2], step % 4), {$urandom} & ~32'h1, 1'b0, 32'h0,
                        32'hFFFF_FFFF, 0);
      expect_failed(1'b1, step % 3);
    endtask

    task check_failed_set();
      int        step = 0;
      int        unmapped[$] = '{11, 1023};
      bit [11:0] address;

      // good transfers of every register leave it clear
      configure(1'b1, 64, 2);
      #(SNAPSHOT_WAIT * apb_period);
      clear_failed(1);
      for (int index = 0; index < REGISTERS; index++)
        expect_register(index, $urandom_range(3), 0);
      register_transfer(1'b1, ADDR_CTRL | 12'($urandom_range(3)), 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
      register_transfer(1'b1, ADDR_GEOMETRY | 12'($urandom_range(3)), geometry_value(64, 2), 1'b0, 32'h0,
                        32'hFFFF_FFFF, 0);
      register_transfer(1'b1, ADDR_APB_ERROR | 12'($urandom_range(3)), 32'hFFFF_FFFE, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
      expect_failed(1'b0);

      // unmapped word indexes
      repeat (4)
        unmapped.push_back($urandom_range(1022, 12));
      foreach (unmapped[i])
        for (int write = 0; write < 2; write++)
          fail_and_expect(1'(write), word_address(unmapped[i], $urandom_range(3)), step++);

      // read-only registers
      foreach (READ_ONLY[i])
        fail_and_expect(1'b1, word_address(READ_ONLY[i], $urandom_range(3)), step++);

      // pixel-side registers with the pixel side in reset
      @(posedge vif.apb_clk);
      #(drive_delay);
      vif.pix_rst_n = 1'b0;
      #(10.0 * apb_period);
      for (int index = 3; index < 10; index++)
        fail_and_expect(1'b0, word_address(index, $urandom_range(3)), step++);
      address = word_address(3 + $urandom_range(6), $urandom_range(3));
      fail_and_expect(1'b0, address, step++);

      // released straight after a failed read, and read back at once
      register_transfer(1'b0, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
      @(posedge vif.apb_clk);
      #(drive_delay);
      vif.pix_rst_n = 1'b1;
      #(0.1);
      expect_failed(1'b1);
      wait_configured();
      expect_failed(1'b1, 1);
      expect_programmed(64, 2);
    endtask

    // Writes of APB_ERROR with bit 0 low keep FAILED and with bit 0 high clear it, whatever the other bits, which
    // read as 0. A failure straight after a clear sets it again.
    task check_failed_clear();
      bit [31:0] keep[4] = '{32'h0, 32'hFFFF_FFFE, 32'h8000_0000, $urandom & ~32'h1};
      bit [31:0] clear[4] = '{32'h1, 32'hFFFF_FFFF, 32'h0000_0003, $urandom | 32'h1};
      bit [11:0] apb_error = ADDR_APB_ERROR;
      configure(1'b1, 64, 2);
      for (int n = 0; n < 4; n++) begin
        // kept
        register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, n % 2);
        register_transfer(1'b1, apb_error | 12'(n), keep[n], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        expect_failed(1'b1);
        register_transfer(1'b1, apb_error | 12'(3 - n), keep[(n + 1) % 4], 1'b0, 32'h0, 32'hFFFF_FFFF, 1);
        expect_failed(1'b1, 1);

        // cleared, read at once
        register_transfer(1'b1, apb_error | 12'(n), clear[n], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        expect_failed(1'b0);
        expect_failed(1'b0, 2);

        // nothing to clear or keep
        register_transfer(1'b1, apb_error | 12'(3 - n), clear[(n + 1) % 4], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        expect_failed(1'b0);
        register_transfer(1'b1, apb_error | 12'(n), keep[n], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        expect_failed(1'b0, 1);

        // fail, clear, fail again, each in the next cycle
        register_transfer(1'b1, word_address(READ_ONLY[2 * n], n), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        register_transfer(1'b1, apb_error | 12'(n), clear[n], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
        register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
        expect_failed(1'b1);
        clear_failed(0);
        expect_failed(1'b0);
      end
      expect_register(1, $urandom_range(3), 0);
      expect_register(2, $urandom_range(3), 0);
      expect_programmed(64, 2);
    endtask

    // pix_rst_n at its minimum length in mid-frame, with transfers that cannot fail running through the reset and
    // past its end. FAILED is set for the first pass and clear for the second.
    task check_failed_pixel_reset();
      configure(1'b1, 512, 6);
      for (int pass = 0; pass < 2; pass++) begin
        bit flag = (pass == 0);
        if (flag)
          register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 1);
        else
          clear_failed(1);
        expect_failed(flag);
        send_frame(512, 6, CONTENT_MIXED);
        while (!(model.line_number == 2 && model.in_line && model.beat_index >= 20))
          @(posedge vif.pix_clk);
        fork
          begin
            #(3.7 + 6.1 * pass);
            pulse_pix_reset(MINIMUM_RESET_NS);
          end
          begin
            @(posedge vif.apb_clk);
            #(drive_delay);
            for (int n = 0; n < 24; n++)
              case (n % 4)
                0: expect_failed(flag, n % 3);
                1: expect_register(0, $urandom_range(3), 0);
                2: register_transfer(1'b1, word_address(ADDR_APB_ERROR[11:2], $urandom_range(3)),
                                     {$urandom} & ~32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, n % 2);
                default: expect_register(1 + n % 2, $urandom_range(3), 0);
              endcase
          end
        join
        checks[GROUP_BENCH]++;
        if (pix_rise_time - pix_fall_time > MINIMUM_RESET_NS + 1.0 || transfer_end < pix_rise_time + 5.0 * apb_period)
          fail(GROUP_BENCH, "the transfers did not run through the pixel reset at its minimum length");
        wait_source_idle();
        wait_configured();
        expect_failed(flag, 1);
        expect_status(32'h1);
        expect_failed(flag, 1);
        send_frame(512, 6, CONTENT_TEXT);
        wait_drained();
      end
      check_counters();
    endtask

    // apb_rst_n clears FAILED, and the first transfer, started as the reset ends, completes at edge 4. A read of a
    // pixel-side register ending at edge 4 or 5 fails with the pixel side running and sets FAILED. Kinds 6 and 7
    // assert both resets.
    task check_failed_register_reset();
      configure(1'b1, 64, 2);
      for (int kind = 0; kind < 8; kind++) begin
        real       offset = 1.1 + 2.3 * kind;
        int        first_edge = (kind == 4 || kind == 5) ? FIRST_TRANSFER_EDGE + 1 : FIRST_TRANSFER_EDGE;
        bit [11:0] pixel_address = word_address(3 + $urandom_range(6), $urandom_range(3));

        register_transfer(1'b1, word_address(READ_ONLY[kind], $urandom_range(3)), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF,
                          1);
        expect_failed(1'b1);
        @(posedge vif.apb_clk);
        #(offset);
        if (kind < 6)
          pulse_apb_reset(MINIMUM_RESET_NS);
        else
          pulse_both_resets(MINIMUM_RESET_NS, 0.0);
        #(0.1);
        if (first_edge > FIRST_TRANSFER_EDGE) begin
          repeat (first_edge - 2)
            @(posedge vif.apb_clk);
          #(drive_delay);
        end

        // first transfer, then APB_ERROR at once
        case (kind)
          0, 5, 6: expect_failed(1'b0);
          1:       clear_failed(0);
          2, 4, 7: register_transfer(1'b0, pixel_address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
          default: expect_register(0, $urandom_range(3), 0);
        endcase
        checks[GROUP_RESETS]++;
        if (apb_edge_number(transfer_end) != first_edge)
          fail(GROUP_RESETS, $sformatf("the first transfer after apb_rst_n ended at edge %0d, expected %0d",
                                       apb_edge_number(transfer_end), first_edge));
        expect_failed(kind == 2 || kind == 4 || kind == 7);
        expect_register(1, $urandom_range(3), 0);
        expect_register(2, $urandom_range(3), 0);
        if (kind >= 6)
          wait_configured();
      end
      configure(1'b1, 64, 2);
      expect_programmed(64, 2);
    endtask

    // Each line of the reference model's file holds, in hex digits: kind (0 transfer, 1 pix_rst_n asserted,
    // 2 released), idle apb_clk cycles before the transfer, flags (bit 0 write, bit 1 apb_pslverr), apb_paddr, and
    // the write data or the read data expected. The model starts from the mixed case, coded after a pixel reset,
    // with ENABLE then written low, one beat with in_sof discarded and FAILED cleared.
    task check_transfer_file();
      bit [263:0] lines[$];
      int         transfers = 0;
      int         resets = 0;

      if (!read_values(TRANSFER_FILE, TRANSFER_DIGITS)) begin
        fail(GROUP_CASES, {TRANSFER_FILE, " cannot be read"});
        return;
      end
      lines = file_values;

      // starting point
      recording = 1;
      run_case(3);
      recording = 0;
      apb_write(ADDR_CTRL, 32'h0);
      apb_write(ADDR_APB_ERROR, 32'h1);
      wait_settled();
      push_beat({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 1'b1, 1'b0);
      wait_drained();
      #(SNAPSHOT_WAIT * apb_period);
      @(posedge vif.apb_clk);
      #(drive_delay);

      // transfers
      foreach (lines[i]) begin
        bit [3:0]  kind = lines[i][55:52];
        bit [3:0]  gap = lines[i][51:48];
        bit [3:0]  flags = lines[i][47:44];
        bit [11:0] address = lines[i][43:32];
        bit [31:0] data = lines[i][31:0];
        case (kind)
          0: begin
            register_transfer(flags[0], address, data, flags[1], data, 32'hFFFF_FFFF, int'(gap));
            transfers++;
          end
          1: begin
            @(posedge vif.apb_clk);
            #(drive_delay);
            vif.pix_rst_n = 1'b0;
            #(6.0 * apb_period);
            resets++;
          end
          2: begin
            while ($realtime < pix_fall_time + MINIMUM_RESET_NS)
              @(posedge vif.apb_clk);
            @(posedge vif.apb_clk);
            #(drive_delay);
            vif.pix_rst_n = 1'b1;
            wait_configured();
            #(SNAPSHOT_WAIT * apb_period);
            @(posedge vif.apb_clk);
            #(drive_delay);
          end
          default: fail(GROUP_CASES, $sformatf("%s: line %0d has kind %0d", TRANSFER_FILE, i, kind));
        endcase
      end

      // file contents
      note($sformatf("%0d transfers and %0d pixel resets from %s", transfers, resets, TRANSFER_FILE));
      checks[GROUP_CASES]++;
      if (transfers < TRANSFER_MINIMUM || resets == 0)
        fail(GROUP_CASES, $sformatf("%s holds %0d transfers and %0d pixel resets", TRANSFER_FILE, transfers, resets));
      if (!vif.pix_rst_n)
        fail(GROUP_CASES, $sformatf("%s leaves pix_rst_n asserted", TRANSFER_FILE));

      // coding afterwards
      configure(1'b1, 128, 2);
      expect_programmed(128, 2);
      check_counters();
    endtask

    task test_registers();
      power_on();
      note("every register after reset, at each byte offset");
      for (int index = 0; index < REGISTERS; index++)
        for (int byte_bits = 0; byte_bits < 4; byte_bits++)
          expect_register(index, byte_bits, byte_bits % 2);
      expect_status(32'h1);

      note("reads and writes at unmapped word indexes");
      check_unmapped();
      note("writes to read-only registers");
      check_read_only();
      note("every register written and read back");
      check_write_read();
      note("back-to-back transfers");
      check_back_to_back();
      note("transfers from the first apb_clk cycle after apb_rst_n");
      check_first_cycle();
      note("apb_pslverr through both resets");
      check_reset_state();
      note("pix_rst_n edges during reads at unmapped word indexes");
      check_pixel_reset();
      note("FAILED set by each kind of failed transfer");
      check_failed_set();
      note("APB_ERROR writes");
      check_failed_clear();
      note("FAILED through pix_rst_n at its minimum length, with frames flowing");
      check_failed_pixel_reset();
      note("FAILED and the first transfers after apb_rst_n");
      check_failed_register_reset();
      note("random transfers against the reference model");
      check_transfer_file();

      checks[GROUP_BENCH]++;
      if (register_errors == 0 || register_errors == register_transfers)
        fail(GROUP_BENCH, $sformatf("%0d of %0d register transfers failed", register_errors, register_transfers));
    endtask

    // MAIN
    function new(virtual lce_bench_if bus, int engines);
      vif = bus;
      this.engines = engines;
      model = new();
      decoder = new();
      for (int group = 0; group < GROUPS; group++) begin
        checks[group] = 0;
        errors[group] = 0;
      end
      void'($value$plusargs("period_ns=%f", pix_period));
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("wmin=%d", minimum_width));
      void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    endfunction

    task run();
      string tests[$];
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'b0;
      vif.apb_paddr = '0;
      vif.apb_pwdata = '0;
      vif.pix_rst_n = 1'b1;
      vif.apb_rst_n = 1'b1;
      void'($urandom(seed));
      $display("RUN test=%s seed=%0d engines=%0d period %0.3f ns W_min %0d", test_name, seed, engines, pix_period,
               minimum_width);

      split_names(test_name, tests);
      if (tests.size() == 0)
        fail(GROUP_BENCH, "no test named");
      foreach (tests[i]) begin
        if (i > 0) begin
          note({"test ", tests[i]});
          clear_settings();
        end
        case (tests[i])
          "workload":     test_workload();
          "resets":       test_resets();
          "reset_access": test_reset_access();
          "reset_min":    test_reset_min();
          "backpressure": test_backpressure();
          "widths":       test_widths();
          "back_to_back": test_back_to_back();
          "edges":        test_edges();
          "palette":      test_palette();
          "markers":      test_markers();
          "cases":        test_cases();
          "random":       test_random();
          "registers":    test_registers();
          default:        fail(GROUP_BENCH, {"unknown test ", tests[i]});
        endcase

        wait_drained();
        checks[GROUP_PACKETS]++;
        if (expected.size() != 0 || in_packet)
          fail(GROUP_PACKETS, $sformatf("packets left undelivered at the end of %s", tests[i]));
      end
      finish_run();
    endtask

    // TESTS IN ONE RUN
    // +test= takes names separated by commas, run in turn. Each test starts from power_on, which resets both sides.
    function void split_names(string text, output string names[$]);
      int start = 0;
      names.delete();
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          if (i > start)
            names.push_back(text.substr(start, i - 1));
          start = i + 1;
        end
    endfunction

    // The out_ready history would otherwise excuse output gaps in the next test.
    function void clear_settings();
      ready_percent = 100;
      stall_cycles = 0;
      source_gap_percent = 0;
      strict_ready = 0;
      ready_ever_low = 0;
      cycles_since_ready_low = 1000;
    endfunction

    // WATCHDOG
    task watchdog();
      #(watchdog_ns);
      fail(GROUP_BENCH, $sformatf("watchdog after %0.0f ns", watchdog_ns));
      finish_run();
    endtask

  endclass

endpackage
