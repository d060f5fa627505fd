--- a/rtl/top/pixel_broadcast.sv
+++ b/rtl/top/pixel_broadcast.sv
@@ -122,7 +122,8 @@
       event_truncated     <= 1'b0;
     end else begin
       event_checksum      <= is_status & item_data[0];
-      event_truncated     <= is_status & item_data[1];
+      // only an accepted line counts as cut short, and in_line still holds in the cycle of its closing status item
+      event_truncated     <= is_status & item_data[1] & in_line;
       event_ecc_corrected <= is_status & item_data[2];
       event_ecc_error     <= is_status & item_data[3];
       event_length        <= is_long & type_match & ~item_length_ok;
--- a/rtl/top/register_pkg.sv
+++ b/rtl/top/register_pkg.sv
@@ -10,7 +10,8 @@
   localparam logic [9:0] WORD_DSI_CONFIG  = 10'h006;
   localparam logic [9:0] WORD_FRAME_LINES = 10'h007;
 
-  localparam logic [31:0] ID_VALUE = 32'h5459_4E01;
+  // fixed code in bits 31:8, release revision in bits 7:0
+  localparam logic [31:0] ID_VALUE = 32'h5459_4E02;
 
   localparam logic [1:0] DSI_VC_RESET         = 2'd0;
   localparam logic [5:0] DSI_PIXEL_TYPE_RESET = 6'h3E;
