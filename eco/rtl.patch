--- a/rtl/lce_apb_regs.sv
+++ b/rtl/lce_apb_regs.sv
@@ -22,7 +22,7 @@
   input  logic         pixel_in_reset
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C43_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h4C43_4502;
 
   localparam logic [9:0] INDEX_ID          = 10'd0;
   localparam logic [9:0] INDEX_CTRL        = 10'd1;
@@ -79,8 +79,12 @@
   // READ
   logic [31:0] read_value;
   logic        pixel_register;
+  logic        read_error;
+  logic        write_error;
 
   assign pixel_register = index >= INDEX_STATUS && index <= INDEX_RAW;
+  assign read_error = index > INDEX_RAW || pixel_register && pixel_in_reset;
+  assign write_error = index != INDEX_CTRL && index != INDEX_GEOMETRY;
 
   always_comb begin
     case (index)
@@ -98,17 +102,19 @@
     endcase
   end
 
-  // A pixel-side register read while the pixel side is in reset fails
+  // An offset without a register, a write to a read-only register and a read
+  // of a pixel-side register while the pixel side is in reset fail. Unmapped
+  // offsets already read as zero through the default arm.
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       apb_prdata <= '0;
       apb_pslverr <= 1'b0;
     end else if (start && !apb_pwrite) begin
       apb_prdata <= pixel_register && pixel_in_reset ? 32'd0 : read_value;
-      apb_pslverr <= pixel_register && pixel_in_reset;
+      apb_pslverr <= read_error;
     end else begin
       apb_prdata <= '0;
-      apb_pslverr <= 1'b0;
+      apb_pslverr <= start && write_error;
     end
   end
 
