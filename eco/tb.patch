diff -ruN a/tb/lce_bench_pkg.sv b/tb/lce_bench_pkg.sv
--- a/tb/lce_bench_pkg.sv
+++ b/tb/lce_bench_pkg.sv
@@ -94,6 +94,7 @@
     // REGISTER SIDE STATE
     bit [31:0] reg_ctrl = 32'h0;
     bit [31:0] reg_geometry = GEOMETRY_RESET;
+    bit        reg_failed = 0;              // FAILED, from the apb_pslverr of each completed transfer
 
     typedef struct {
       real     time_ns;
@@ -671,10 +672,13 @@
       apb_edges_since_release = 0;
       reg_ctrl = 32'h0;
       reg_geometry = GEOMETRY_RESET;
+      reg_failed = 0;
     endfunction
 
+    // A transfer that ends while the reset takes hold may still flag a failure, and the reset then clears it.
     function void apb_reset_rose();
       apb_rise_time = $realtime;
+      reg_failed = 0;
       log_config();
     endfunction
 
@@ -785,7 +789,12 @@
         fail(GROUP_APB, $sformatf("apb_pslverr on a %s of %h", direction(write), address));
       if (error && !write && read_data != 0)
         fail(GROUP_APB, $sformatf("apb_prdata %h with apb_pslverr on a read of %h", read_data, address));
+      if (!write && is_apb_error(address) && read_data != {31'b0, reg_failed})
+        fail(GROUP_APB, $sformatf("read of APB_ERROR at %h gave %h, expected %h", address, read_data,
+                                  {31'b0, reg_failed}));
 
+      if (error && vif.apb_rst_n_port)
+        reg_failed = 1;
       if (write) begin
         bit [11:0] word = {address[11:2], 2'b00};
         if (word == ADDR_CTRL)
@@ -794,6 +803,8 @@
           reg_geometry = data & GEOMETRY_MASK;
         if (word == ADDR_CTRL || word == ADDR_GEOMETRY)
           log_config();
+        if (word == ADDR_APB_ERROR && data[0] && !error)
+          reg_failed = 0;
       end
     endtask
 
@@ -889,6 +900,7 @@
       apb_expect(ADDR_PALETTE_GROUPS, model.mode_groups[MODE_PALETTE], 32'hFFFF_FFFF, GROUP_COUNTERS);
       apb_expect(ADDR_RICE_GROUPS, model.mode_groups[MODE_RICE], 32'hFFFF_FFFF, GROUP_COUNTERS);
       apb_expect(ADDR_RAW_GROUPS, model.mode_groups[MODE_RAW], 32'hFFFF_FFFF, GROUP_COUNTERS);
+      apb_expect(ADDR_APB_ERROR, {31'b0, reg_failed});
     endtask
 
     // STATUS comes from a snapshot that may be about 20 apb_clk cycles old.
@@ -1603,7 +1615,7 @@
 
     // Unmapped addresses, read-only registers, unwritten bits and address bits 1:0.
     task check_register_map();
-      apb_expect(12'h028, 32'h0);
+      apb_expect(12'h02C, 32'h0);
       apb_expect(12'h0FC, 32'h0);
       apb_expect(12'h800, 32'h0);
       apb_expect(12'hFFC, 32'h0);
@@ -1860,6 +1872,27 @@
     endtask
 
     // RANDOM MIX
+    // Transfers at any word index while a frame is coded, with no write to CTRL or GEOMETRY. APB_ERROR is read
+    // first, so that a reset just before shows.
+    task register_traffic(int count);
+      apb_expect(ADDR_APB_ERROR | 12'($urandom_range(3)), {31'b0, reg_failed});
+      for (int n = 0; n < count; n++) begin
+        int        pick = $urandom_range(9);
+        int        index = (pick < 3) ? ADDR_APB_ERROR[11:2] : (pick < 6) ? $urandom_range(1023, REGISTERS) :
+                           $urandom_range(REGISTERS - 1);
+        bit        write = 1'($urandom_range(1)) && index != 1 && index != 2;
+        int        gap = $urandom_range(2);
+        bit [31:0] data;
+        bit        error;
+        if (gap > 0) begin
+          repeat (gap) @(posedge vif.apb_clk);
+          #(drive_delay);
+        end
+        apb_transfer(write, word_address(index, $urandom_range(3)), $urandom, data, error);
+      end
+      apb_expect(ADDR_APB_ERROR, {31'b0, reg_failed});
+    endtask
+
     task test_random();
       int widths[8] = '{8, 16, 64, 128, 136, 512, 1024, 4096};
       power_on();
@@ -1902,6 +1935,7 @@
           note("apb_rst_n during the random mix");
           pulse_apb_reset(MINIMUM_RESET_NS);
         end
+        register_traffic(12);
         wait_drained();
       end
       source_gap_percent = 0;
@@ -1910,7 +1944,7 @@
     endtask
 
     // REGISTER INTERFACE
-    localparam string TRANSFER_FILE = "eco/cases/register_transfers.hex";
+    localparam string TRANSFER_FILE = "eco/cases/register_transfers_rev3.hex";
     localparam int    TRANSFER_DIGITS = 14;
     localparam int    TRANSFER_MINIMUM = 200;
     localparam int    UNMAPPED_SAMPLE = 24;
@@ -1937,6 +1971,7 @@
         0:       value = ID_VALUE;
         1:       value = reg_ctrl;
         2:       value = reg_geometry;
+        10:      value = {31'b0, reg_failed};
         default: value = statistics[index - 3];
       endcase
     endfunction
@@ -1979,7 +2014,7 @@
 
     // Failed writes carry 0 or FFFFFFFE, which as CTRL would clear ENABLE and as GEOMETRY would change the width.
     task check_unmapped();
-      int indexes[$] = '{10, 11, 1023};
+      int indexes[$] = '{11, 1023};
 
       // register indexes with one high bit added
       for (int index = 0; index < REGISTERS; index++)
@@ -2087,6 +2122,7 @@
           4: register_transfer(1'b1, word_address(1, 3), 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
           default: register_transfer(1'b1, word_address(5, 0), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
         endcase
+        expect_failed(kind != 4);
         register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
         expect_register(0, $urandom_range(3), 0);
         expect_register(1, $urandom_range(3), 0);
@@ -2131,6 +2167,7 @@
         vif.pix_rst_n = 1'b1;
         wait_configured();
         check_register_defaults();
+        expect_failed(1'b0, 1);
       end
 
       checks[GROUP_RESETS]++;
@@ -2141,7 +2178,7 @@
       expect_programmed(64, 2);
     endtask
 
-    // CTRL and GEOMETRY writes still pass, and the pixel side takes the set when the reset ends.
+    // CTRL, GEOMETRY and APB_ERROR writes still pass, and the pixel side takes the set when the reset ends.
     task check_in_pixel_reset(int width);
       for (int index = 0; index < REGISTERS; index++) begin
         bit [11:0] address = word_address(index, $urandom_range(3));
@@ -2153,6 +2190,8 @@
           register_transfer(1'b1, address, geometry_value(width, 2), 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
         else if (index == 1)
           register_transfer(1'b1, address, 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        else if (is_apb_error(address))
+          register_transfer(1'b1, address, $urandom, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
         else
           register_transfer(1'b1, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
         register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
@@ -2201,10 +2240,218 @@
       check_counters();
     endtask
 
+    // FAILED FLAG
+    // The caller gives the value rather than the scoreboard, so that a wrong scoreboard shows as well.
+    task expect_failed(bit value, int gap = 0);
+      register_transfer(1'b0, word_address(ADDR_APB_ERROR[11:2], $urandom_range(3)), 32'h0, 1'b0, {31'b0, value},
+                        32'hFFFF_FFFF, gap);
+    endtask
+
+    task clear_failed(int gap = 0);
+      register_transfer(1'b1, word_address(ADDR_APB_ERROR[11:2], $urandom_range(3)), {31'($urandom), 1'b1}, 1'b0,
+                        32'h0, 32'hFFFF_FFFF, gap);
+    endtask
+
+    // Clear, failing transfer and read go back to back, and good transfers after it keep FAILED. Nothing here
+    // writes CTRL or GEOMETRY.
+    task fail_and_expect(bit write, bit [11:0] address, int step);
+      clear_failed(step % 2);
+      expect_failed(1'b0);
+      register_transfer(write, address, $urandom, 1'b1, 32'h0, 32'hFFFF_FFFF, step % 3 == 1);
+      expect_failed(1'b1);
+      expect_register(0, $urandom_range(3), 0);
+      expect_register(1 + step % 2, $urandom_range(3), step % 2);
+      register_transfer(1'b1, word_address(ADDR_APB_ERROR[11:2], step % 4), {$urandom} & ~32'h1, 1'b0, 32'h0,
+                        32'hFFFF_FFFF, 0);
+      expect_failed(1'b1, step % 3);
+    endtask
+
+    task check_failed_set();
+      int        step = 0;
+      int        unmapped[$] = '{11, 1023};
+      bit [11:0] address;
+
+      // good transfers of every register leave it clear
+      configure(1'b1, 64, 2);
+      #(SNAPSHOT_WAIT * apb_period);
+      clear_failed(1);
+      for (int index = 0; index < REGISTERS; index++)
+        expect_register(index, $urandom_range(3), 0);
+      register_transfer(1'b1, ADDR_CTRL | 12'($urandom_range(3)), 32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+      register_transfer(1'b1, ADDR_GEOMETRY | 12'($urandom_range(3)), geometry_value(64, 2), 1'b0, 32'h0,
+                        32'hFFFF_FFFF, 0);
+      register_transfer(1'b1, ADDR_APB_ERROR | 12'($urandom_range(3)), 32'hFFFF_FFFE, 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+      expect_failed(1'b0);
+
+      // unmapped word indexes
+      repeat (4)
+        unmapped.push_back($urandom_range(1022, 12));
+      foreach (unmapped[i])
+        for (int write = 0; write < 2; write++)
+          fail_and_expect(1'(write), word_address(unmapped[i], $urandom_range(3)), step++);
+
+      // read-only registers
+      foreach (READ_ONLY[i])
+        fail_and_expect(1'b1, word_address(READ_ONLY[i], $urandom_range(3)), step++);
+
+      // pixel-side registers with the pixel side in reset
+      @(posedge vif.apb_clk);
+      #(drive_delay);
+      vif.pix_rst_n = 1'b0;
+      #(10.0 * apb_period);
+      for (int index = 3; index < 10; index++)
+        fail_and_expect(1'b0, word_address(index, $urandom_range(3)), step++);
+      address = word_address(3 + $urandom_range(6), $urandom_range(3));
+      fail_and_expect(1'b0, address, step++);
+
+      // released straight after a failed read, and read back at once
+      register_transfer(1'b0, address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+      @(posedge vif.apb_clk);
+      #(drive_delay);
+      vif.pix_rst_n = 1'b1;
+      #(0.1);
+      expect_failed(1'b1);
+      wait_configured();
+      expect_failed(1'b1, 1);
+      expect_programmed(64, 2);
+    endtask
+
+    // Writes of APB_ERROR with bit 0 low keep FAILED and with bit 0 high clear it, whatever the other bits, which
+    // read as 0. A failure straight after a clear sets it again.
+    task check_failed_clear();
+      bit [31:0] keep[4] = '{32'h0, 32'hFFFF_FFFE, 32'h8000_0000, $urandom & ~32'h1};
+      bit [31:0] clear[4] = '{32'h1, 32'hFFFF_FFFF, 32'h0000_0003, $urandom | 32'h1};
+      bit [11:0] apb_error = ADDR_APB_ERROR;
+      configure(1'b1, 64, 2);
+      for (int n = 0; n < 4; n++) begin
+        // kept
+        register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, n % 2);
+        register_transfer(1'b1, apb_error | 12'(n), keep[n], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_failed(1'b1);
+        register_transfer(1'b1, apb_error | 12'(3 - n), keep[(n + 1) % 4], 1'b0, 32'h0, 32'hFFFF_FFFF, 1);
+        expect_failed(1'b1, 1);
+
+        // cleared, read at once
+        register_transfer(1'b1, apb_error | 12'(n), clear[n], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_failed(1'b0);
+        expect_failed(1'b0, 2);
+
+        // nothing to clear or keep
+        register_transfer(1'b1, apb_error | 12'(3 - n), clear[(n + 1) % 4], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_failed(1'b0);
+        register_transfer(1'b1, apb_error | 12'(n), keep[n], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_failed(1'b0, 1);
+
+        // fail, clear, fail again, each in the next cycle
+        register_transfer(1'b1, word_address(READ_ONLY[2 * n], n), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        register_transfer(1'b1, apb_error | 12'(n), clear[n], 1'b0, 32'h0, 32'hFFFF_FFFF, 0);
+        register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+        expect_failed(1'b1);
+        clear_failed(0);
+        expect_failed(1'b0);
+      end
+      expect_register(1, $urandom_range(3), 0);
+      expect_register(2, $urandom_range(3), 0);
+      expect_programmed(64, 2);
+    endtask
+
+    // pix_rst_n at its minimum length in mid-frame, with transfers that cannot fail running through the reset and
+    // past its end. FAILED is set for the first pass and clear for the second.
+    task check_failed_pixel_reset();
+      configure(1'b1, 512, 6);
+      for (int pass = 0; pass < 2; pass++) begin
+        bit flag = (pass == 0);
+        if (flag)
+          register_transfer(1'b0, unmapped_address(), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 1);
+        else
+          clear_failed(1);
+        expect_failed(flag);
+        send_frame(512, 6, CONTENT_MIXED);
+        while (!(model.line_number == 2 && model.in_line && model.beat_index >= 20))
+          @(posedge vif.pix_clk);
+        fork
+          begin
+            #(3.7 + 6.1 * pass);
+            pulse_pix_reset(MINIMUM_RESET_NS);
+          end
+          begin
+            @(posedge vif.apb_clk);
+            #(drive_delay);
+            for (int n = 0; n < 24; n++)
+              case (n % 4)
+                0: expect_failed(flag, n % 3);
+                1: expect_register(0, $urandom_range(3), 0);
+                2: register_transfer(1'b1, word_address(ADDR_APB_ERROR[11:2], $urandom_range(3)),
+                                     {$urandom} & ~32'h1, 1'b0, 32'h0, 32'hFFFF_FFFF, n % 2);
+                default: expect_register(1 + n % 2, $urandom_range(3), 0);
+              endcase
+          end
+        join
+        checks[GROUP_BENCH]++;
+        if (pix_rise_time - pix_fall_time > MINIMUM_RESET_NS + 1.0 || transfer_end < pix_rise_time + 5.0 * apb_period)
+          fail(GROUP_BENCH, "the transfers did not run through the pixel reset at its minimum length");
+        wait_source_idle();
+        wait_configured();
+        expect_failed(flag, 1);
+        expect_status(32'h1);
+        expect_failed(flag, 1);
+        send_frame(512, 6, CONTENT_TEXT);
+        wait_drained();
+      end
+      check_counters();
+    endtask
+
+    // apb_rst_n clears FAILED, and the first transfer, started as the reset ends, completes at edge 4. A read of a
+    // pixel-side register ending at edge 4 or 5 fails with the pixel side running and sets FAILED. Kinds 6 and 7
+    // assert both resets.
+    task check_failed_register_reset();
+      configure(1'b1, 64, 2);
+      for (int kind = 0; kind < 8; kind++) begin
+        real       offset = 1.1 + 2.3 * kind;
+        int        first_edge = (kind == 4 || kind == 5) ? FIRST_TRANSFER_EDGE + 1 : FIRST_TRANSFER_EDGE;
+        bit [11:0] pixel_address = word_address(3 + $urandom_range(6), $urandom_range(3));
+
+        register_transfer(1'b1, word_address(READ_ONLY[kind], $urandom_range(3)), 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF,
+                          1);
+        expect_failed(1'b1);
+        @(posedge vif.apb_clk);
+        #(offset);
+        if (kind < 6)
+          pulse_apb_reset(MINIMUM_RESET_NS);
+        else
+          pulse_both_resets(MINIMUM_RESET_NS, 0.0);
+        #(0.1);
+        if (first_edge > FIRST_TRANSFER_EDGE) begin
+          repeat (first_edge - 2)
+            @(posedge vif.apb_clk);
+          #(drive_delay);
+        end
+
+        // first transfer, then APB_ERROR at once
+        case (kind)
+          0, 5, 6: expect_failed(1'b0);
+          1:       clear_failed(0);
+          2, 4, 7: register_transfer(1'b0, pixel_address, 32'h0, 1'b1, 32'h0, 32'hFFFF_FFFF, 0);
+          default: expect_register(0, $urandom_range(3), 0);
+        endcase
+        checks[GROUP_RESETS]++;
+        if (apb_edge_number(transfer_end) != first_edge)
+          fail(GROUP_RESETS, $sformatf("the first transfer after apb_rst_n ended at edge %0d, expected %0d",
+                                       apb_edge_number(transfer_end), first_edge));
+        expect_failed(kind == 2 || kind == 4 || kind == 7);
+        expect_register(1, $urandom_range(3), 0);
+        expect_register(2, $urandom_range(3), 0);
+        if (kind >= 6)
+          wait_configured();
+      end
+      configure(1'b1, 64, 2);
+      expect_programmed(64, 2);
+    endtask
+
     // Each line of the reference model's file holds, in hex digits: kind (0 transfer, 1 pix_rst_n asserted,
     // 2 released), idle apb_clk cycles before the transfer, flags (bit 0 write, bit 1 apb_pslverr), apb_paddr, and
     // the write data or the read data expected. The model starts from the mixed case, coded after a pixel reset,
-    // with ENABLE then written low and one beat with in_sof discarded.
+    // with ENABLE then written low, one beat with in_sof discarded and FAILED cleared.
     task check_transfer_file();
       bit [263:0] lines[$];
       int         transfers = 0;
@@ -2221,6 +2468,7 @@
       run_case(3);
       recording = 0;
       apb_write(ADDR_CTRL, 32'h0);
+      apb_write(ADDR_APB_ERROR, 32'h1);
       wait_settled();
       push_beat({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 1'b1, 1'b0);
       wait_drained();
@@ -2298,6 +2546,14 @@
       check_reset_state();
       note("pix_rst_n edges during reads at unmapped word indexes");
       check_pixel_reset();
+      note("FAILED set by each kind of failed transfer");
+      check_failed_set();
+      note("APB_ERROR writes");
+      check_failed_clear();
+      note("FAILED through pix_rst_n at its minimum length, with frames flowing");
+      check_failed_pixel_reset();
+      note("FAILED and the first transfers after apb_rst_n");
+      check_failed_register_reset();
       note("random transfers against the reference model");
       check_transfer_file();
 
diff -ruN a/tb/lce_four_state_tb.sv b/tb/lce_four_state_tb.sv
--- a/tb/lce_four_state_tb.sv
+++ b/tb/lce_four_state_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
   localparam logic [11:0] ADDR_LINE_COUNT  = 12'h014;
   localparam logic [11:0] ADDR_UNUSED      = 12'h100;
-  localparam logic [31:0] ID_VALUE         = 32'h4C43_4502;
+  localparam logic [31:0] ID_VALUE         = 32'h4C43_4503;
 
   logic         pix_clk;
   logic         pix_rst_n;
diff -ruN a/tb/lce_tb_pkg.sv b/tb/lce_tb_pkg.sv
--- a/tb/lce_tb_pkg.sv
+++ b/tb/lce_tb_pkg.sv
@@ -16,9 +16,10 @@
   localparam bit [11:0] ADDR_PALETTE_GROUPS = 12'h01C;
   localparam bit [11:0] ADDR_RICE_GROUPS    = 12'h020;
   localparam bit [11:0] ADDR_RAW_GROUPS     = 12'h024;
-  localparam int        REGISTERS           = 10;   // word indexes 0 to 9, nothing from 10 to 1023
+  localparam bit [11:0] ADDR_APB_ERROR      = 12'h028;
+  localparam int        REGISTERS           = 11;   // word indexes 0 to 10, nothing from 11 to 1023
 
-  localparam bit [31:0] ID_VALUE       = 32'h4C43_4502;
+  localparam bit [31:0] ID_VALUE       = 32'h4C43_4503;
   localparam bit [31:0] GEOMETRY_RESET = 32'h0FFF_01FF;
   localparam bit [31:0] GEOMETRY_MASK  = 32'h0FFF_01FF;
 
@@ -56,6 +57,10 @@
     return address[11:2] == ADDR_ID[11:2] || is_pixel_register(address);
   endfunction
 
+  function automatic bit is_apb_error(bit [11:0] address);
+    return address[11:2] == ADDR_APB_ERROR[11:2];
+  endfunction
+
   // CRC-32
   function automatic bit [31:0] crc32_beat(bit [31:0] crc, beat_t beat);
     for (int i = 0; i < 256; i++) begin
