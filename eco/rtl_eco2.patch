diff -ruN a/rtl/tle_top_regs.v b/rtl/tle_top_regs.v
--- a/rtl/tle_top_regs.v	2026-12-25 10:36:28.221587038 +0000
+++ b/rtl/tle_top_regs.v	2026-12-25 10:36:28.407379695 +0000
@@ -73,10 +73,13 @@
     wire [15:0] no_tile_base = clear_no_tile ? 16'd0 : no_tile_count;
     wire [15:0] replay_base = clear_replay ? 16'd0 : replay_count;
 
-    // Error tag. An event in the cycle of a clearing write is taken after
-    // the clear. Of two events in one cycle the errored beat is loaded,
-    // because its tile is the older one.
-    wire clear_error_tag = write & (reg_address == ADDRESS_ERROR_TAG);
+    // Error tag. Write one to clear, as FLAGS: a write clears the register
+    // only with its data bit 15 (the valid bit) at 1, so that writing back
+    // a value read, or a register image with 0 there, keeps a captured
+    // error. An event in the cycle of a clearing write is taken after the
+    // clear. Of two events in one cycle the errored beat is loaded, because
+    // its tile is the older one.
+    wire clear_error_tag = write & (reg_address == ADDRESS_ERROR_TAG) & reg_write_data[15];
     wire error_any = bad_event | beat_event;
     wire error_load = error_any & (clear_error_tag | !error_tag_valid);
 
@@ -146,7 +149,7 @@
 
     // Revision. Each bit comes from a tie cell of its own, which lets a
     // change of the metal layers alone set a later release number.
-    localparam [15:0] REVISION = 16'h0102;
+    localparam [15:0] REVISION = 16'h0103;
 
     wire [15:0] revision;
 
