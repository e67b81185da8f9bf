--- a/tb/lce_bench_pkg.sv
+++ b/tb/lce_bench_pkg.sv
@@ -189,7 +189,7 @@
     bit     strict_ready = 0;
     int     strict_from_line = 0;
     int     cycles_since_ready_low = 1000;
-    bit     ready_ever_low = 0;             // out_ready has been low since the run began
+    bit     ready_ever_low = 0;             // out_ready has been low since the test began
     bit     sample_valid = 0;
     bit     last_valid = 0;
     bit     last_ready = 0;
@@ -712,12 +712,38 @@
       return (now - pix_rise_time > window) ? 0 : -1;
     endfunction
 
-    // Drives the setup phase at once, so the caller places it.
+    function string direction(bit write);
+      if (write)
+        return "write";
+      return "read";
+    endfunction
+
+    // Whether a transfer whose access phase ends at time now must fail (1), must not (0) or may do either (-1).
+    // rule names the case for messages.
+    function int error_rule(bit write, bit [11:0] address, real now, output string rule);
+      rule = "";
+      if (!is_register(address)) begin
+        rule = "at an unmapped word index";
+        return 1;
+      end
+      if (write) begin
+        rule = "to a read-only register";
+        return is_read_only(address);
+      end
+      if (!is_pixel_register(address))
+        return 0;
+      rule = "of a pixel-side register during pix_rst_n";
+      return pixel_side_state(now);
+    endfunction
+
+    // Drives the setup phase at once, so the caller places it. A call straight after another gives back-to-back
+    // transfers with no idle cycle.
     task apb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                                 output bit error);
-      int  waits = 0;
-      int  state;
-      real done;
+      int    waits = 0;
+      int    state;
+      real   done;
+      string rule;
       vif.apb_psel = 1'b1;
       vif.apb_penable = 1'b0;
       vif.apb_pwrite = write;
@@ -750,18 +776,15 @@
       checks[GROUP_APB]++;
       if (waits > 0 && done - apb_rise_time > 6.0 * apb_period)
         fail(GROUP_APB, $sformatf("transfer to %h took %0d wait states out of reset", address, waits));
-      state = pixel_side_state(done);
-      if (write || !is_pixel_register(address)) begin
-        if (error)
-          fail(GROUP_APB, $sformatf("apb_pslverr on a %s of %h", write ? "write" : "read", address));
-      end else begin
-        if (error && read_data != 0)
-          fail(GROUP_APB, $sformatf("apb_prdata %h with apb_pslverr on a read of %h", read_data, address));
-        if (state == 1 && !error)
-          fail(GROUP_APB, $sformatf("read of %h during pix_rst_n ended without apb_pslverr", address));
-        if (state == 0 && error)
-          fail(GROUP_APB, $sformatf("read of %h out of pixel reset ended with apb_pslverr", address));
-      end
+      state = error_rule(write, address, done, rule);
+      if (state == 1 && !error)
+        fail(GROUP_APB, $sformatf("%s %s %h ended without apb_pslverr", direction(write), rule, address));
+      if (state == 0 && error && !write && is_pixel_register(address))
+        fail(GROUP_APB, $sformatf("read of %h out of pixel reset ended with apb_pslverr", address));
+      else if (state == 0 && error)
+        fail(GROUP_APB, $sformatf("apb_pslverr on a %s of %h", direction(write), address));
+      if (error && !write && read_data != 0)
+        fail(GROUP_APB, $sformatf("apb_prdata %h with apb_pslverr on a read of %h", read_data, address));
 
       if (write) begin
         bit [11:0] word = {address[11:2], 2'b00};
@@ -792,9 +815,10 @@
                               int group = GROUP_APB);
       bit [31:0] data;
       bit        error;
+      string     rule;
       apb_read(address, data, error);
       checks[group]++;
-      if ((data & mask) != (value & mask) || error)
+      if ((data & mask) != (value & mask) || error != (error_rule(1'b0, address, transfer_end, rule) == 1))
         fail(group, $sformatf("read of %h gave %h (apb_pslverr %0d), expected %h", address, data & mask, error,
                               value & mask));
     endtask
@@ -1411,6 +1435,36 @@
       endcase
     endtask
 
+    // The set before the write (16 pixels, 1 line) and the written one (24 pixels, 8 lines) code this frame alike,
+    // every line with its marker error flag, so the scoreboard holds whichever of the two was taken. A frame coded
+    // with the old width and the new height has lines 1 and 2 without the flag.
+    task send_cut_frame();
+      make_line(CONTENT_NOISE, 8, 0);
+      push_line(1'b1);
+      for (int line = 1; line < 3; line++) begin
+        make_line(CONTENT_NOISE, 16, line);
+        push_line(1'b0);
+      end
+    endtask
+
+    // A register reset asserted at steps of 3 ns after a GEOMETRY write, with a frame coded while it is held. The set
+    // is either taken whole or dropped whole.
+    task check_cut_sets();
+      note("register resets cutting a GEOMETRY set, frame coded during the reset");
+      for (int step = 0; step < 30; step++) begin
+        configure(1'b1, 16, 1);
+        apb_write(ADDR_GEOMETRY, geometry_value(24, 8));
+        #(3.0 * step);
+        vif.apb_rst_n = 1'b0;
+
+        // reset held past the configuration margin
+        wait_settled();
+        send_cut_frame();
+        wait_drained();
+        vif.apb_rst_n = 1'b1;
+      end
+    endtask
+
     task test_reset_min();
       power_on();
       configure(1'b1, 128, 2);
@@ -1438,6 +1492,7 @@
           reset_of_kind(kind, MINIMUM_RESET_NS);
           recover_and_check(kind, width);
         end
+      check_cut_sets();
       check_counters();
     endtask
 
@@ -1854,6 +1909,403 @@
       check_counters();
     endtask
 
+    // REGISTER INTERFACE
+    localparam string TRANSFER_FILE = "eco/cases/register_transfers.hex";
+    localparam int    TRANSFER_DIGITS = 14;
+    localparam int    TRANSFER_MINIMUM = 200;
+    localparam int    UNMAPPED_SAMPLE = 24;
+    localparam int    SNAPSHOT_WAIT = 60;   // apb_clk cycles, well past the snapshot age
+    localparam int    READ_ONLY[8] = '{0, 3, 4, 5, 6, 7, 8, 9};
+
+    int register_transfers = 0;
+    int register_errors = 0;
+
+    function bit [11:0] word_address(int index, int byte_bits);
+      return {10'(index), 2'(byte_bits)};
+    endfunction
+
+    function bit [11:0] unmapped_address();
+      return word_address($urandom_range(1023, REGISTERS), $urandom_range(3));
+    endfunction
+
+    // STATUS is judged on CONFIGURED alone, since IN_FRAME depends on where the last frame stopped.
+    function void register_value(int index, output bit [31:0] value, output bit [31:0] mask);
+      bit [31:0] statistics[STATISTICS];
+      statistics_now(32'h1, statistics);
+      mask = (index == 3) ? 32'h1 : 32'hFFFF_FFFF;
+      case (index)
+        0:       value = ID_VALUE;
+        1:       value = reg_ctrl;
+        2:       value = reg_geometry;
+        default: value = statistics[index - 3];
+      endcase
+    endfunction
+
+    // With gap 0 the transfer follows the previous one with no idle cycle. A write's apb_prdata is not judged.
+    task register_transfer(bit write, bit [11:0] address, bit [31:0] data, bit expected_error,
+                           bit [31:0] expected = 32'h0, bit [31:0] mask = 32'hFFFF_FFFF, int gap = 1);
+      bit [31:0] read_data;
+      bit        error;
+      if (gap > 0) begin
+        repeat (gap) @(posedge vif.apb_clk);
+        #(drive_delay);
+      end
+      apb_transfer(write, address, data, read_data, error);
+      register_transfers++;
+      register_errors += int'(error);
+      checks[GROUP_APB]++;
+      if (error != expected_error)
+        fail(GROUP_APB, $sformatf("%s of %h ended with apb_pslverr %0d, expected %0d", direction(write), address,
+                                  error, expected_error));
+      else if (!write && (read_data & mask) != (expected & mask))
+        fail(GROUP_APB, $sformatf("read of %h gave %h, expected %h", address, read_data & mask, expected & mask));
+    endtask
+
+    task expect_register(int index, int byte_bits, int gap = 1);
+      bit [31:0] value;
+      bit [31:0] mask;
+      register_value(index, value, mask);
+      register_transfer(1'b0, word_address(index, byte_bits), 32'h0, 1'b0, value, mask, gap);
+    endtask
+
+    // The wait lets a set sent by a failed write land before the frame starts.
+    task expect_programmed(int width, int lines);
+      expect_register(1, $urandom_range(3));
+      expect_register(2, $urandom_range(3));
+      #(config_margin);
+      send_frame(width, lines, CONTENT_MIXED);
+      wait_drained(20000);
+    endtask
+
+    // Failed writes carry 0 or FFFFFFFE, which as CTRL would clear ENABLE and as GEOMETRY would change the width.
+    task check_unmapped();
+      int indexes[$] = '{10, 11, 1023};
+
+      // register indexes with one high bit added
+      for (int index = 0; index < REGISTERS; index++)
+        for (int position = 3; position < 10; position++)
+          if ((index | (1 << position)) >= REGISTERS)
+            indexes.push_back(index | (1 << position));
+      repeat (UNMAPPED_SAMPLE)
+        indexes.push_back($urandom_range(1022, 12));
+
+      // read, then write at once
+      configure(1'b1, 64, 2);
+      foreach (indexes[i]) begin
+        bit [11:0] address = word_address(indexes[i], $urandom_range(3));
+        register_transfer(1'b0, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 1 + i % 2);
+        register_transfer(1'b1, address, (i % 2) ? 32'hFFFF_FFFE : 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+      end
+      expect_programmed(64, 2);
+    endtask
+
+    task check_read_only();
+      // counters away from zero
+      configure(1'b1, 128, 2);
+      send_frame(128, 2, CONTENT_NATURAL);
+      wait_drained();
+      #(SNAPSHOT_WAIT * apb_period);
+
+      // each write read back at once
+      foreach (READ_ONLY[i])
+        for (int n = 0; n < 3; n++) begin
+          bit [31:0] data = (n == 0) ? 32'h0 : (n == 1) ? 32'hFFFF_FFFE : $urandom;
+          register_transfer(1'b1, word_address(READ_ONLY[i], $urandom_range(3)), data, 1'b1, 32'h0, 32'hFFFF_FFFF,
+                            1 - n % 2);
+          expect_register(READ_ONLY[i], $urandom_range(3), 0);
+        end
+      expect_programmed(128, 2);
+      check_counters();
+    endtask
+
+    task check_write_read();
+      for (int index = 0; index < REGISTERS; index++)
+        for (int n = 0; n < 4; n++) begin
+          bit [11:0] address = word_address(index, $urandom_range(3));
+          bit [31:0] data = (n == 0) ? 32'hFFFF_FFFF : (n == 1) ? 32'h0 : $urandom;
+          register_transfer(1'b1, address, data, is_read_only(address), 32'h0, 32'hFFFF_FFFF, 1 - n % 2);
+          expect_register(index, $urandom_range(3), 0);
+        end
+      configure(1'b1, 96, 3);
+      expect_programmed(96, 3);
+    endtask
+
+    task check_back_to_back();
+      // fixed patterns
+      configure(1'b1, 64, 2);
+      for (int n = 0; n < 8; n++) begin
+        bit [11:0] bad = word_address($urandom_range(1023, REGISTERS), n % 4);
+        register_transfer(1'b0, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, (n == 0) ? 1 : 0);
+        register_transfer(1'b1, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_register(n, $urandom_range(3), 0);
+        register_transfer(1'b1, word_address(READ_ONLY[n], $urandom_range(3)), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_register(READ_ONLY[n], $urandom_range(3), 0);
+        register_transfer(1'b1, ADDR_CTRL | 12'(n % 4), 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        register_transfer(1'b0, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        register_transfer(1'b1, ADDR_GEOMETRY | 12'(3 - n % 4), geometry_value(64, 2), 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_register(1, $urandom_range(3), 0);
+        expect_register(2, $urandom_range(3), 0);
+      end
+
+      // random mix, good writes keeping the programmed set
+      for (int n = 0; n < 64; n++) begin
+        int        index = $urandom_range(1) ? $urandom_range(REGISTERS - 1) : $urandom_range(1023, REGISTERS);
+        bit        write = 1'($urandom_range(1));
+        bit [11:0] address = word_address(index, $urandom_range(3));
+        bit        bad = !is_register(address) || (write && is_read_only(address));
+        if (write)
+          register_transfer(1'b1, address, (index == 1) ? 32'h1 : (index == 2) ? geometry_value(64, 2) : $urandom,
+                            bad, 32'h0, 32'hFFFF_FFFF, 0);
+        else if (bad)
+          register_transfer(1'b0, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        else
+          expect_register(index, address[1:0], 0);
+      end
+      expect_programmed(64, 2);
+    endtask
+
+    // A read of a pixel-side register ending by edge 5 must fail, although the pixel side is running.
+    task check_first_cycle();
+      for (int kind = 0; kind < 6; kind++) begin
+        real offset = 0.4 + 3.1 * kind;
+        @(posedge vif.apb_clk);
+        #(offset);
+        pulse_apb_reset(MINIMUM_RESET_NS);
+        #(0.1);
+
+        // first transfer, then bad and good ones back to back
+        case (kind)
+          0: register_transfer(1'b0, word_address(REGISTERS, 3), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+          1: register_transfer(1'b1, word_address(0, 2), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+          2: begin
+            register_transfer(1'b0, word_address(3 + $urandom_range(6), 1), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+            checks[GROUP_BENCH]++;
+            if (apb_edge_number(transfer_end) > PIXEL_VIEW_EDGE)
+              fail(GROUP_BENCH, $sformatf("the first read ended at edge %0d", apb_edge_number(transfer_end)));
+          end
+          3: register_transfer(1'b1, word_address(1023, 1), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+          4: register_transfer(1'b1, word_address(1, 3), 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+          default: register_transfer(1'b1, word_address(5, 0), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        endcase
+        register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_register(0, $urandom_range(3), 0);
+        expect_register(1, $urandom_range(3), 0);
+        expect_register(2, $urandom_range(3), 0);
+      end
+      configure(1'b1, 64, 2);
+      expect_programmed(64, 2);
+    endtask
+
+    // Both resets return everything to its reset state, so apb_pslverr while they are asserted must not depend on
+    // the outcome of a read that they cut. The resets fall in the last cycle of its access phase, once
+    // apb_pready is high, so that the read does not complete.
+    task check_reset_state();
+      bit [1:0] seen[2];
+      for (int failed = 0; failed < 2; failed++) begin
+        @(posedge vif.apb_clk);
+        #(drive_delay);
+        vif.apb_psel = 1'b1;
+        vif.apb_penable = 1'b0;
+        vif.apb_pwrite = 1'b0;
+        vif.apb_paddr = failed ? unmapped_address() : word_address(0, $urandom_range(3));
+        @(posedge vif.apb_clk);
+        #(drive_delay);
+        vif.apb_penable = 1'b1;
+        while (vif.apb_pready !== 1'b1)
+          #(0.5);
+        checks[GROUP_APB]++;
+        if (vif.apb_pslverr !== 1'(failed))
+          fail(GROUP_APB, $sformatf("apb_pslverr %b with apb_pready in a read of %h", vif.apb_pslverr, vif.apb_paddr));
+
+        // cut
+        vif.apb_rst_n = 1'b0;
+        vif.pix_rst_n = 1'b0;
+        vif.apb_psel = 1'b0;
+        vif.apb_penable = 1'b0;
+        #(apb_period / 2.0);
+        seen[failed][0] = vif.apb_pslverr;
+        #(MINIMUM_RESET_NS);
+        seen[failed][1] = vif.apb_pslverr;
+        vif.apb_rst_n = 1'b1;
+        #(23.3);
+        vif.pix_rst_n = 1'b1;
+        wait_configured();
+        check_register_defaults();
+      end
+
+      checks[GROUP_RESETS]++;
+      if (seen[0] != seen[1])
+        fail(GROUP_RESETS, $sformatf("apb_pslverr in both resets was %b after a failing read, %b after a good one",
+                                     seen[1], seen[0]));
+      configure(1'b1, 64, 2);
+      expect_programmed(64, 2);
+    endtask
+
+    // CTRL and GEOMETRY writes still pass, and the pixel side takes the set when the reset ends.
+    task check_in_pixel_reset(int width);
+      for (int index = 0; index < REGISTERS; index++) begin
+        bit [11:0] address = word_address(index, $urandom_range(3));
+        if (is_pixel_register(address))
+          register_transfer(1'b0, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, index % 2);
+        else
+          expect_register(index, $urandom_range(3), index % 2);
+        if (index == 2)
+          register_transfer(1'b1, address, geometry_value(width, 2), 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        else if (index == 1)
+          register_transfer(1'b1, address, 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        else
+          register_transfer(1'b1, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+      end
+      expect_register(2, $urandom_range(3), 0);
+    endtask
+
+    // lead runs from inside the setup phase to the edge that ends the access phase.
+    task check_pixel_reset();
+      configure(1'b1, 64, 2);
+      for (int step = 0; step < 6; step++) begin
+        real lead = 1.3 + 7.9 * step;
+        int  width = 64 + 8 * step;
+        bit [11:0] bad = word_address($urandom_range(1023, REGISTERS), step % 4);
+
+        // pix_rst_n falls during a bad read
+        @(posedge vif.apb_clk);
+        #(drive_delay);
+        fork
+          begin
+            #(lead);
+            vif.pix_rst_n = 1'b0;
+          end
+        join_none
+        register_transfer(1'b0, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_register(0, step % 4, 0);
+        register_transfer(1'b1, bad, 32'hFFFF_FFFE, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        #(MINIMUM_RESET_NS);
+        check_in_pixel_reset(width);
+
+        // pix_rst_n rises during a bad read
+        @(posedge vif.apb_clk);
+        #(drive_delay);
+        fork
+          begin
+            #(lead);
+            vif.pix_rst_n = 1'b1;
+          end
+        join_none
+        register_transfer(1'b0, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        register_transfer(1'b1, bad, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_register(1, step % 4, 0);
+        wait_configured();
+        expect_programmed(width, 2);
+      end
+      check_counters();
+    endtask
+
+    // Each line of the reference model's file holds, in hex digits: kind (0 transfer, 1 pix_rst_n asserted,
+    // 2 released), idle apb_clk cycles before the transfer, flags (bit 0 write, bit 1 apb_pslverr), apb_paddr, and
+    // the write data or the read data expected. The model starts from the mixed case, coded after a pixel reset,
+    // with ENABLE then written low and one beat with in_sof discarded.
+    task check_transfer_file();
+      bit [263:0] lines[$];
+      int         transfers = 0;
+      int         resets = 0;
+
+      if (!read_values(TRANSFER_FILE, TRANSFER_DIGITS)) begin
+        fail(GROUP_CASES, {TRANSFER_FILE, " cannot be read"});
+        return;
+      end
+      lines = file_values;
+
+      // starting point
+      recording = 1;
+      run_case(3);
+      recording = 0;
+      apb_write(ADDR_CTRL, 32'h0);
+      wait_settled();
+      push_beat({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 1'b1, 1'b0);
+      wait_drained();
+      #(SNAPSHOT_WAIT * apb_period);
+      @(posedge vif.apb_clk);
+      #(drive_delay);
+
+      // transfers
+      foreach (lines[i]) begin
+        bit [3:0]  kind = lines[i][55:52];
+        bit [3:0]  gap = lines[i][51:48];
+        bit [3:0]  flags = lines[i][47:44];
+        bit [11:0] address = lines[i][43:32];
+        bit [31:0] data = lines[i][31:0];
+        case (kind)
+          0: begin
+            register_transfer(flags[0], address, data, flags[1], data, 32'hFFFF_FFFF, int'(gap));
+            transfers++;
+          end
+          1: begin
+            @(posedge vif.apb_clk);
+            #(drive_delay);
+            vif.pix_rst_n = 1'b0;
+            #(6.0 * apb_period);
+            resets++;
+          end
+          2: begin
+            while ($realtime < pix_fall_time + MINIMUM_RESET_NS)
+              @(posedge vif.apb_clk);
+            @(posedge vif.apb_clk);
+            #(drive_delay);
+            vif.pix_rst_n = 1'b1;
+            wait_configured();
+            #(SNAPSHOT_WAIT * apb_period);
+            @(posedge vif.apb_clk);
+            #(drive_delay);
+          end
+          default: fail(GROUP_CASES, $sformatf("%s: line %0d has kind %0d", TRANSFER_FILE, i, kind));
+        endcase
+      end
+
+      // file contents
+      note($sformatf("%0d transfers and %0d pixel resets from %s", transfers, resets, TRANSFER_FILE));
+      checks[GROUP_CASES]++;
+      if (transfers < TRANSFER_MINIMUM || resets == 0)
+        fail(GROUP_CASES, $sformatf("%s holds %0d transfers and %0d pixel resets", TRANSFER_FILE, transfers, resets));
+      if (!vif.pix_rst_n)
+        fail(GROUP_CASES, $sformatf("%s leaves pix_rst_n asserted", TRANSFER_FILE));
+
+      // coding afterwards
+      configure(1'b1, 128, 2);
+      expect_programmed(128, 2);
+      check_counters();
+    endtask
+
+    task test_registers();
+      power_on();
+      note("every register after reset, at each byte offset");
+      for (int index = 0; index < REGISTERS; index++)
+        for (int byte_bits = 0; byte_bits < 4; byte_bits++)
+          expect_register(index, byte_bits, byte_bits % 2);
+      expect_status(32'h1);
+
+      note("reads and writes at unmapped word indexes");
+      check_unmapped();
+      note("writes to read-only registers");
+      check_read_only();
+      note("every register written and read back");
+      check_write_read();
+      note("back-to-back transfers");
+      check_back_to_back();
+      note("transfers from the first apb_clk cycle after apb_rst_n");
+      check_first_cycle();
+      note("apb_pslverr through both resets");
+      check_reset_state();
+      note("pix_rst_n edges during reads at unmapped word indexes");
+      check_pixel_reset();
+      note("random transfers against the reference model");
+      check_transfer_file();
+
+      checks[GROUP_BENCH]++;
+      if (register_errors == 0 || register_errors == register_transfers)
+        fail(GROUP_BENCH, $sformatf("%0d of %0d register transfers failed", register_errors, register_transfers));
+    endtask
+
     // MAIN
     function new(virtual lce_bench_if bus, int engines);
       vif = bus;
@@ -1872,6 +2324,7 @@
     endfunction
 
     task run();
+      string tests[$];
       vif.apb_psel = 1'b0;
       vif.apb_penable = 1'b0;
       vif.apb_pwrite = 1'b0;
@@ -1883,29 +2336,62 @@
       $display("RUN test=%s seed=%0d engines=%0d period %0.3f ns W_min %0d", test_name, seed, engines, pix_period,
                minimum_width);
 
-      case (test_name)
-        "workload":     test_workload();
-        "resets":       test_resets();
-        "reset_access": test_reset_access();
-        "reset_min":    test_reset_min();
-        "backpressure": test_backpressure();
-        "widths":       test_widths();
-        "back_to_back": test_back_to_back();
-        "edges":        test_edges();
-        "palette":      test_palette();
-        "markers":      test_markers();
-        "cases":        test_cases();
-        "random":       test_random();
-        default:        fail(GROUP_BENCH, {"unknown test ", test_name});
-      endcase
+      split_names(test_name, tests);
+      if (tests.size() == 0)
+        fail(GROUP_BENCH, "no test named");
+      foreach (tests[i]) begin
+        if (i > 0) begin
+          note({"test ", tests[i]});
+          clear_settings();
+        end
+        case (tests[i])
+          "workload":     test_workload();
+          "resets":       test_resets();
+          "reset_access": test_reset_access();
+          "reset_min":    test_reset_min();
+          "backpressure": test_backpressure();
+          "widths":       test_widths();
+          "back_to_back": test_back_to_back();
+          "edges":        test_edges();
+          "palette":      test_palette();
+          "markers":      test_markers();
+          "cases":        test_cases();
+          "random":       test_random();
+          "registers":    test_registers();
+          default:        fail(GROUP_BENCH, {"unknown test ", tests[i]});
+        endcase
 
-      wait_drained();
-      checks[GROUP_PACKETS]++;
-      if (expected.size() != 0 || in_packet)
-        fail(GROUP_PACKETS, "packets left undelivered at the end");
+        wait_drained();
+        checks[GROUP_PACKETS]++;
+        if (expected.size() != 0 || in_packet)
+          fail(GROUP_PACKETS, $sformatf("packets left undelivered at the end of %s", tests[i]));
+      end
       finish_run();
     endtask
 
+    // TESTS IN ONE RUN
+    // +test= takes names separated by commas, run in turn. Each test starts from power_on, which resets both sides.
+    function void split_names(string text, output string names[$]);
+      int start = 0;
+      names.delete();
+      for (int i = 0; i <= text.len(); i++)
+        if (i == text.len() || text[i] == ",") begin
+          if (i > start)
+            names.push_back(text.substr(start, i - 1));
+          start = i + 1;
+        end
+    endfunction
+
+    // The out_ready history would otherwise excuse output gaps in the next test.
+    function void clear_settings();
+      ready_percent = 100;
+      stall_cycles = 0;
+      source_gap_percent = 0;
+      strict_ready = 0;
+      ready_ever_low = 0;
+      cycles_since_ready_low = 1000;
+    endfunction
+
     // WATCHDOG
     task watchdog();
       #(watchdog_ns);
--- a/tb/lce_four_state_tb.sv
+++ b/tb/lce_four_state_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
   localparam logic [11:0] ADDR_LINE_COUNT  = 12'h014;
   localparam logic [11:0] ADDR_UNUSED      = 12'h100;
-  localparam logic [31:0] ID_VALUE         = 32'h4C43_4501;
+  localparam logic [31:0] ID_VALUE         = 32'h4C43_4502;
 
   logic         pix_clk;
   logic         pix_rst_n;
--- a/tb/lce_tb_pkg.sv
+++ b/tb/lce_tb_pkg.sv
@@ -16,8 +16,9 @@
   localparam bit [11:0] ADDR_PALETTE_GROUPS = 12'h01C;
   localparam bit [11:0] ADDR_RICE_GROUPS    = 12'h020;
   localparam bit [11:0] ADDR_RAW_GROUPS     = 12'h024;
+  localparam int        REGISTERS           = 10;   // word indexes 0 to 9, nothing from 10 to 1023
 
-  localparam bit [31:0] ID_VALUE       = 32'h4C43_4501;
+  localparam bit [31:0] ID_VALUE       = 32'h4C43_4502;
   localparam bit [31:0] GEOMETRY_RESET = 32'h0FFF_01FF;
   localparam bit [31:0] GEOMETRY_MASK  = 32'h0FFF_01FF;
 
@@ -47,6 +48,14 @@
     return word >= ADDR_STATUS && word <= ADDR_RAW_GROUPS;
   endfunction
 
+  function automatic bit is_register(bit [11:0] address);
+    return int'(address[11:2]) < REGISTERS;
+  endfunction
+
+  function automatic bit is_read_only(bit [11:0] address);
+    return address[11:2] == ADDR_ID[11:2] || is_pixel_register(address);
+  endfunction
+
   // CRC-32
   function automatic bit [31:0] crc32_beat(bit [31:0] crc, beat_t beat);
     for (int i = 0; i < 256; i++) begin
