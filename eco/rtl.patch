diff -ruN a/rtl/duranta_tle.v b/rtl/duranta_tle.v
--- a/rtl/duranta_tle.v	2026-12-24 22:27:41.467672129 +0000
+++ b/rtl/duranta_tle.v	2026-12-24 22:28:11.840868557 +0000
@@ -168,6 +168,11 @@
     wire        error_valid;
     wire [1:0]  error_entry;
     wire [3:0]  park_allow;
+    wire        bad_event;
+    wire [7:0]  bad_tag;
+    wire        beat_event;
+    wire [7:0]  beat_tag;
+    wire        beat_decerr;
 
     tle_top_regs u_regs (
         .clk            (clk),
@@ -185,6 +190,11 @@
         .tag            (tag),
         .bad_descriptor (bad_descriptor),
         .read_error     (error_valid),
+        .bad_event      (bad_event),
+        .bad_tag        (bad_tag),
+        .beat_event     (beat_event),
+        .beat_tag       (beat_tag),
+        .beat_decerr    (beat_decerr),
         .axi_cache      (m_axi_arcache),
         .axi_prot       (m_axi_arprot),
         .axi_qos        (m_axi_arqos),
@@ -219,7 +229,9 @@
         .head_replays   (head_replays),
         .head_tag       (head_tag),
         .head_stride    (head_stride),
-        .head_bad       (head_bad)
+        .head_bad       (head_bad),
+        .bad_event      (bad_event),
+        .bad_tag        (bad_tag)
     );
 
     // Scheduler
@@ -268,6 +280,7 @@
         .admit_entry           (admit_entry),
         .error_valid           (error_valid),
         .error_entry           (error_entry),
+        .error_decerr          (m_axi_rresp[0]),
         .tile_live             (tile_live),
         .skip_valid            (skip_valid),
         .skip_entry            (skip_entry),
@@ -299,7 +312,10 @@
         .count_replay          (count_replay),
         .tag_valid             (tag_valid),
         .tag                   (tag),
-        .bad_descriptor        (bad_descriptor)
+        .bad_descriptor        (bad_descriptor),
+        .beat_event            (beat_event),
+        .beat_tag              (beat_tag),
+        .beat_decerr           (beat_decerr)
     );
 
     // Fetch
diff -ruN a/rtl/tle_desc_queue.v b/rtl/tle_desc_queue.v
--- a/rtl/tle_desc_queue.v	2026-12-24 22:27:41.467934568 +0000
+++ b/rtl/tle_desc_queue.v	2026-12-24 22:50:01.013301311 +0000
@@ -18,7 +18,11 @@
     output wire [3:0]  head_replays,
     output wire [7:0]  head_tag,
     output wire [15:0] head_stride,
-    output wire        head_bad
+    output wire        head_bad,
+
+    // Bad descriptor taken at the handshake
+    output reg         bad_event,
+    output reg  [7:0]  bad_tag
 );
 
     reg  [68:0] entry [0:3];
@@ -68,6 +72,19 @@
         end
     end
 
+    // Bad descriptor event. The tag loads in every cycle, which keeps the
+    // late desc_valid off its enables.
+    always @(posedge clk) begin
+        if (!rst_n)
+            bad_event <= 1'b0;
+        else
+            bad_event <= push & bad;
+    end
+
+    always @(posedge clk) begin
+        bad_tag <= desc_data[60:53];
+    end
+
     assign desc_ready = room & rst_n;
     assign head_valid = count != 3'd0;
 
diff -ruN a/rtl/tle_scheduler.v b/rtl/tle_scheduler.v
--- a/rtl/tle_scheduler.v	2026-12-24 22:27:41.469000176 +0000
+++ b/rtl/tle_scheduler.v	2026-12-24 22:50:01.014104570 +0000
@@ -27,6 +27,7 @@
     // Fetch: read errors, tiles with replays left, tiles given up
     input  wire        error_valid,
     input  wire [1:0]  error_entry,
+    input  wire        error_decerr,
     output wire [3:0]  tile_live,
     input  wire        skip_valid,
     input  wire [1:0]  skip_entry,
@@ -64,7 +65,12 @@
     output reg         count_replay,
     output reg         tag_valid,
     output reg  [7:0]  tag,
-    output reg         bad_descriptor
+    output reg         bad_descriptor,
+
+    // Errored beat, with its tile's tag and DECERR rather than SLVERR
+    output reg         beat_event,
+    output reg  [7:0]  beat_tag,
+    output reg         beat_decerr
 );
 
     // A set is read until partition edge S + 126, and the drain may read
@@ -282,6 +288,20 @@
         end
     end
 
+    // Errored beat event. Tag and response load in every cycle, which keeps
+    // the late rvalid off their enables.
+    always @(posedge clk) begin
+        if (!rst_n)
+            beat_event <= 1'b0;
+        else
+            beat_event <= error_valid;
+    end
+
+    always @(posedge clk) begin
+        beat_tag <= tile_tag[error_entry];
+        beat_decerr <= error_decerr;
+    end
+
     // Group starts, 16 cycles apart
     always @(posedge clk) begin
         if (!rst_n) begin
diff -ruN a/rtl/tle_tie.v b/rtl/tle_tie.v
--- a/rtl/tle_tie.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tle_tie.v	2026-12-24 22:29:18.558393564 +0000
@@ -0,0 +1,24 @@
+// Tie cell from the kit, kept as a cell so that a metal change can flip it
+module tle_tie #(
+    parameter VALUE = 0
+) (
+    output wire value
+);
+
+    // Synthesis that rebuilds library cells folds a tie into its readers,
+    // unless the instance carries the keep attribute.
+    generate
+        if (VALUE != 0) begin : high
+            (* keep *)
+            TIEHIx1_ASAP7_75t_R u_tie (
+                .H (value)
+            );
+        end else begin : low
+            (* keep *)
+            TIELOx1_ASAP7_75t_R u_tie (
+                .L (value)
+            );
+        end
+    endgenerate
+
+endmodule
diff -ruN a/rtl/tle_top_regs.v b/rtl/tle_top_regs.v
--- a/rtl/tle_top_regs.v	2026-12-24 22:27:41.469414269 +0000
+++ b/rtl/tle_top_regs.v	2026-12-24 22:28:06.289934773 +0000
@@ -22,6 +22,13 @@
     input  wire        bad_descriptor,
     input  wire        read_error,
 
+    // Error events, registered where they are taken
+    input  wire        bad_event,
+    input  wire [7:0]  bad_tag,
+    input  wire        beat_event,
+    input  wire [7:0]  beat_tag,
+    input  wire        beat_decerr,
+
     // Settings
     output reg  [3:0]  axi_cache,
     output reg  [2:0]  axi_prot,
@@ -38,6 +45,8 @@
     localparam ADDRESS_REPLAY   = 8'h06;
     localparam ADDRESS_LAST_TAG = 8'h07;
     localparam ADDRESS_PARK     = 8'h08;
+    localparam ADDRESS_ERROR_TAG = 8'h09;
+    localparam ADDRESS_REVISION = 8'h0A;
 
     reg  [4:0]  flags;
     reg  [15:0] underrun_count;
@@ -45,6 +54,10 @@
     reg  [15:0] no_tile_count;
     reg  [15:0] replay_count;
     reg  [7:0]  last_tag;
+    reg         error_tag_valid;
+    reg         error_tag_overrun;
+    reg  [1:0]  error_cause;
+    reg  [7:0]  error_tag;
 
     wire write = reg_access & reg_write;
     wire write_flags = write & (reg_address == ADDRESS_FLAGS);
@@ -60,6 +73,13 @@
     wire [15:0] no_tile_base = clear_no_tile ? 16'd0 : no_tile_count;
     wire [15:0] replay_base = clear_replay ? 16'd0 : replay_count;
 
+    // Error tag. An event in the cycle of a clearing write is taken after
+    // the clear. Of two events in one cycle the errored beat is loaded,
+    // because its tile is the older one.
+    wire clear_error_tag = write & (reg_address == ADDRESS_ERROR_TAG);
+    wire error_any = bad_event | beat_event;
+    wire error_load = error_any & (clear_error_tag | !error_tag_valid);
+
     always @(posedge clk) begin
         if (!rst_n) begin
             axi_cache <= 4'd3;
@@ -72,6 +92,10 @@
             no_tile_count <= 16'd0;
             replay_count <= 16'd0;
             last_tag <= 8'd0;
+            error_tag_valid <= 1'b0;
+            error_tag_overrun <= 1'b0;
+            error_cause <= 2'd0;
+            error_tag <= 8'd0;
         end else begin
             if (write & (reg_address == ADDRESS_AXI_CTRL)) begin
                 axi_cache <= reg_write_data[3:0];
@@ -104,9 +128,39 @@
 
             if (tag_valid)
                 last_tag <= tag;
+
+            if (error_load) begin
+                error_tag_valid <= 1'b1;
+                error_tag_overrun <= bad_event & beat_event;
+                error_cause <= beat_event ? {1'b1, beat_decerr} : 2'd1;
+                error_tag <= beat_event ? beat_tag : bad_tag;
+            end else if (clear_error_tag) begin
+                error_tag_valid <= 1'b0;
+                error_tag_overrun <= 1'b0;
+                error_cause <= 2'd0;
+                error_tag <= 8'd0;
+            end else if (error_any)
+                error_tag_overrun <= 1'b1;
         end
     end
 
+    // Revision. Each bit comes from a tie cell of its own, which lets a
+    // change of the metal layers alone set a later release number.
+    localparam [15:0] REVISION = 16'h0102;
+
+    wire [15:0] revision;
+
+    genvar b;
+    generate
+        for (b = 0; b < 16; b = b + 1) begin : revision_bit
+            tle_tie #(
+                .VALUE (REVISION[b])
+            ) u_tie (
+                .value (revision[b])
+            );
+        end
+    endgenerate
+
     // Read data, from the address alone
     always @(*) begin
         case (reg_address)
@@ -119,6 +173,8 @@
             ADDRESS_REPLAY:   reg_read_data = replay_count;
             ADDRESS_LAST_TAG: reg_read_data = {8'd0, last_tag};
             ADDRESS_PARK:     reg_read_data = {12'd0, park_allow};
+            ADDRESS_ERROR_TAG: reg_read_data = {error_tag_valid, error_tag_overrun, 4'd0, error_cause, error_tag};
+            ADDRESS_REVISION: reg_read_data = revision;
             default:          reg_read_data = 16'd0;
         endcase
     end
