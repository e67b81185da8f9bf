--- a/rtl/lce_apb_regs.sv
+++ b/rtl/lce_apb_regs.sv
@@ -22,7 +22,7 @@
   input  logic         pixel_in_reset
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C43_4502;
+  localparam logic [31:0] BLOCK_ID = 32'h4C43_4503;
 
   localparam logic [9:0] INDEX_ID          = 10'd0;
   localparam logic [9:0] INDEX_CTRL        = 10'd1;
@@ -34,6 +34,7 @@
   localparam logic [9:0] INDEX_PALETTE     = 10'd7;
   localparam logic [9:0] INDEX_RICE        = 10'd8;
   localparam logic [9:0] INDEX_RAW         = 10'd9;
+  localparam logic [9:0] INDEX_APB_ERROR   = 10'd10;
 
   logic [9:0] index;
 
@@ -76,6 +77,21 @@
 
   assign register_send = write_strobe && (index == INDEX_CTRL || index == INDEX_GEOMETRY);
 
+  // FAILED FLAG
+  // Set from apb_pslverr's own register, so it agrees with what the bus saw.
+  // A clear can't meet a set, since a transfer at APB_ERROR never fails.
+  logic failed;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      failed <= 1'b0;
+    end else if (apb_psel && apb_penable && apb_pslverr) begin
+      failed <= 1'b1;
+    end else if (write_strobe && index == INDEX_APB_ERROR && apb_pwdata[0]) begin
+      failed <= 1'b0;
+    end
+  end
+
   // READ
   logic [31:0] read_value;
   logic        pixel_register;
@@ -83,8 +99,8 @@
   logic        write_error;
 
   assign pixel_register = index >= INDEX_STATUS && index <= INDEX_RAW;
-  assign read_error = index > INDEX_RAW || pixel_register && pixel_in_reset;
-  assign write_error = index != INDEX_CTRL && index != INDEX_GEOMETRY;
+  assign read_error = index > INDEX_APB_ERROR || pixel_register && pixel_in_reset;
+  assign write_error = index != INDEX_CTRL && index != INDEX_GEOMETRY && index != INDEX_APB_ERROR;
 
   always_comb begin
     case (index)
@@ -98,6 +114,7 @@
       INDEX_PALETTE:  read_value = statistics_copy[129:98];
       INDEX_RICE:     read_value = statistics_copy[161:130];
       INDEX_RAW:      read_value = statistics_copy[193:162];
+      INDEX_APB_ERROR: read_value = {31'd0, failed};
       default:        read_value = 32'd0;
     endcase
   end
