diff -ruN a/tb/duranta_tle_tb.f b/tb/duranta_tle_tb.f
--- a/tb/duranta_tle_tb.f	2026-12-25 14:27:49.890441554 +0000
+++ b/tb/duranta_tle_tb.f	2026-12-25 14:27:49.894112347 +0000
@@ -2,6 +2,7 @@
 -y rtl
 -y models
 +libext+.v
++define+TLE_TB_PARK_PROBE
 -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
 -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
diff -ruN a/tb/duranta_tle_tb.sv b/tb/duranta_tle_tb.sv
--- a/tb/duranta_tle_tb.sv	2026-12-25 14:27:49.890512403 +0000
+++ b/tb/duranta_tle_tb.sv	2026-12-25 14:27:49.894971063 +0000
@@ -159,15 +159,34 @@
         .edge_data    (edge_data)
     );
 
+    // Group clocks at the partitions' clk pins. Parking shows at no port, and sign-off's bench may not
+    // look inside the design, so the probe is built only with TLE_TB_PARK_PROBE (the simulator's file
+    // list defines it). A run without it reports the parking checks that it skipped. The partitions are
+    // macros of the top, so u_group0 to u_group3 and their clk pins keep these names in the netlists.
+`ifdef TLE_TB_PARK_PROBE
+    localparam bit PARK_PROBE = 1;
+    wire [3:0] group_clk = {dut.u_group3.clk, dut.u_group2.clk, dut.u_group1.clk, dut.u_group0.clk};
+`else
+    localparam bit PARK_PROBE = 0;
+    wire [3:0] group_clk = 4'd0;
+`endif
+    int group_clk_edges [GROUPS];
+
+    for (genvar g = 0; g < GROUPS; g++) begin : g_group_clk
+        initial group_clk_edges[g] = 0;
+        always @(posedge group_clk[g])
+            group_clk_edges[g]++;
+    end
+
     // Every access to node 0 reaches the ERROR_TAG and REVISION checks
     always @(u_ring.noted)
         while (u_ring.notes.size() > 0) begin
             access_note_t note;
             note = u_ring.notes.pop_front();
             if (note.node == 0 && !note.finished)
-                u_score.top_access_started(note.write, note.address);
+                u_score.top_access_started(note.write, note.address, note.write_data);
             else if (note.node == 0)
-                u_score.top_access_finished(note.write, note.address, note.read_data, note.ok);
+                u_score.top_access_finished(note.write, note.address, note.write_data, note.read_data, note.ok);
         end
 
     // Run settings
@@ -391,6 +410,38 @@
         end
     endtask
 
+    // Parking: with the block idle and no ring access in flight, every group that PARK_CTRL allows to
+    // park must have its clock stopped, and every other group must have it running. No time is given
+    // for the gate to close, so the bench allows PARK_SETTLE_CYCLES from the last access.
+    localparam int PARK_SETTLE_CYCLES = 200;
+    localparam int PARK_WINDOW_CYCLES = 100;
+    int park_checks = 0;
+    int park_checks_skipped = 0;
+
+    task automatic check_parking(string when);
+        logic [15:0] allowed;
+        int counted [GROUPS];
+        int edges;
+        if (!PARK_PROBE) begin
+            park_checks_skipped++;
+            return;
+        end
+        ring_read(0, TOP_PARK_CTRL, allowed);
+        wait_cycles(PARK_SETTLE_CYCLES);
+        counted = group_clk_edges;
+        wait_cycles(PARK_WINDOW_CYCLES);
+        for (int g = 0; g < GROUPS; g++) begin
+            edges = group_clk_edges[g] - counted[g];
+            if (allowed[g] && edges != 0)
+                fail($sformatf("group %0d not parked %s: %0d clock edges in %0d idle cycles, PARK_CTRL %h",
+                               g, when, edges, PARK_WINDOW_CYCLES, allowed));
+            else if (!allowed[g] && edges < PARK_WINDOW_CYCLES - 1)
+                fail($sformatf("group %0d parked %s although PARK_CTRL %h does not allow it: %0d clock edges in %0d cycles",
+                               g, when, allowed, edges, PARK_WINDOW_CYCLES));
+        end
+        park_checks++;
+    endtask
+
     // Edge quiet and every fill drained
     task automatic wait_quiet();
         longint deadline;
@@ -918,28 +969,51 @@
         return d;
     endfunction
 
-    // Each cause, two errored beats of one tile, clearing writes with any data, and the resets
+    // Each cause, two errored beats of one tile, writes with and without bit 15, and the resets. Every
+    // tag here has bit 7 clear, so a write-back of a value read has bit 15 set and bit 7 clear. Each
+    // write meets a fresh capture, so that a wrong clear shows at that write.
     task automatic error_tag_causes();
+        logic [15:0] writes [4] = '{16'h0000, 16'h7FFF, 16'h0080, 16'h8000};
         descriptor_t d;
         logic [15:0] held;
+        logic [15:0] value;
         int index;
 
         restart();
         ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after rst_n");
-        d = bad_tile(600);
-        void'(push_descriptor(d));
-        wait_cycles(20);
-        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, d.tag, 1'b0), "ERROR_TAG after a bad descriptor");
-        ring_write(0, TOP_ERROR_TAG, 16'h0000);
-        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 0000");
+        ring_write(0, TOP_ERROR_TAG, 16'h7FFF);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 7FFF while clear");
+        ring_write(0, TOP_ERROR_TAG, 16'h0080);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 0080 while clear");
+
+        // Bit 15 at 0 keeps a captured bad descriptor, bit 15 alone clears it
+        foreach (writes[k]) begin
+            if (k > 0)
+                restart();
+            d = bad_tile(600 + k);
+            void'(push_descriptor(d));
+            wait_cycles(20);
+            held = error_tag_value(CAUSE_BAD_DESC, d.tag, 1'b0);
+            ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG after a bad descriptor");
+            ring_write(0, TOP_ERROR_TAG, writes[k]);
+            ring_expect(0, TOP_ERROR_TAG, writes[k][TAG_VALID] ? 16'h0000 : held,
+                        $sformatf("ERROR_TAG after a write of %h", writes[k]));
+        end
 
-        d = tag_tile(601);
+        // A driver's write-back of the value that it read
+        restart();
+        d = tag_tile(604);
         u_axi.add_error(fetch_address(d, 3, 0), 6, 2'b10);
         index = push_descriptor(d);
         wait_landed(index);
-        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_SLVERR, d.tag, 1'b0), "ERROR_TAG after an SLVERR beat");
-        ring_write(0, TOP_ERROR_TAG, 16'hFFFF);
-        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of FFFF");
+        ring_read(0, TOP_ERROR_TAG, value);
+        if (value !== error_tag_value(CAUSE_SLVERR, d.tag, 1'b0))
+            fail($sformatf("ERROR_TAG after an SLVERR beat reads %h, expected %h", value,
+                           error_tag_value(CAUSE_SLVERR, d.tag, 1'b0)));
+        if (value[7] !== 1'b0)
+            fail($sformatf("bench: ERROR_TAG %h to write back has tag bit 7 set", value));
+        ring_write(0, TOP_ERROR_TAG, value);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, $sformatf("ERROR_TAG after writing back %h", value));
 
         d = tag_tile(602);
         u_axi.add_error(fetch_address(d, 7, 0), 1, 2'b11);
@@ -956,6 +1030,8 @@
         wait_landed(index);
         held = error_tag_value(CAUSE_DECERR, d.tag, 1'b1);
         ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG after two errored beats of one tile");
+        ring_write(0, TOP_ERROR_TAG, 16'h7FFF);
+        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG with [14] after a write of 7FFF");
 
         // Writes to other registers and ring_rst_n leave it, rst_n clears it
         ring_write(0, TOP_REVISION, 16'h0000);
@@ -1044,15 +1120,37 @@
                                                         beat_after, loaded ? ", register loaded before" : ""));
     endtask
 
+    // Time of the last rising clk edge, which gives the phase of the two clocks at a ring_clk edge
+    realtime clk_rise_time = 0;
+
+    always @(posedge clk)
+        clk_rise_time = $realtime;
+
+    // Waits for a rising ring_clk edge at which clk has the given phase. Where the clk period does not
+    // divide the ring period (0.909 ns) the phase drifts by some picoseconds a ring cycle, and the clk
+    // edge at which an access is performed may then move by one between two accesses sent from ring
+    // edges a few hundred nanoseconds apart.
+    task automatic wait_ring_phase(realtime phase);
+        realtime now;
+        for (int k = 0; k < 2000; k++) begin
+            @(posedge ring_clk);
+            now = $realtime - clk_rise_time;
+            if (now - phase < 0.0005 && phase - now < 0.0005)
+                return;
+        end
+        fail($sformatf("bench: no ring_clk edge with clk %0.3f ns after its rising edge", phase));
+    endtask
+
     // Edges from a falling clk edge just after a ring_clk edge to the edge at which a write to node 0 sent
-    // from there is performed, found from ARCACHE, which shows AXI_CTRL[3:0] at the port. The ring handshake
-    // does not depend on the address, so a write to ERROR_TAG sent at the same phase is performed at the
-    // same edge.
-    task automatic node0_write_edge(output int write_edge);
+    // from there is performed, found from ARCACHE, which shows AXI_CTRL[3:0] at the port, and the phase of
+    // the clocks at that ring_clk edge. The ring handshake does not depend on the address, so a write to
+    // ERROR_TAG sent at the same phase is performed at the same edge.
+    task automatic node0_write_edge(output int write_edge, output realtime phase);
         logic [3:0] old_cache;
         old_cache = m_axi_arcache;
         u_score.axi_ctrl = {12'd0, ~old_cache};
         @(posedge ring_clk);
+        phase = $realtime - clk_rise_time;
         @(negedge clk);
         write_edge = 0;
         fork
@@ -1064,35 +1162,38 @@
         join
     endtask
 
-    // A clearing write racing two bad descriptors taken one edge apart, the first lead edges after the
-    // edge of the clear. Before the write the register holds an older event and its overrun bit. An event
-    // reaches the register one edge after its handshake and is taken after a clear of that edge, so a lead
-    // of -3 or less leaves the register cleared, -2 loads the second descriptor alone, and -1 or more loads
-    // the first with the overrun bit.
-    task automatic error_tag_race(int lead);
+    // A write of data racing two bad descriptors taken one edge apart, the first lead edges after the
+    // edge of the write, with older bad descriptors already captured (two leave [14] set). An event
+    // reaches the register one edge after its handshake and is taken after a clear of that edge, so with
+    // bit 15 at 1 a lead of -3 or less leaves the register cleared, -2 loads the second descriptor alone,
+    // and -1 or more loads the first with [14]. With bit 15 at 0 every lead ends as if no write came.
+    task automatic error_tag_race(int lead, logic [15:0] data, int older);
         descriptor_t first;
         descriptor_t second;
+        descriptor_t oldest;
         logic [15:0] expected;
         int write_edge;
+        realtime phase;
         restart();
-        void'(push_descriptor(bad_tile(640)));
-        void'(push_descriptor(bad_tile(641)));
+        oldest = bad_tile(640);
+        for (int k = 0; k < older; k++)
+            void'(push_descriptor(bad_tile(640 + k)));
         first = bad_tile(642);
         second = bad_tile(643);
         wait_cycles(10);
-        node0_write_edge(write_edge);
+        node0_write_edge(write_edge, phase);
         if (write_edge + lead < 1 || write_edge >= 1000) begin
             fail($sformatf("bench: a node 0 write performed %0d edges after it was sent", write_edge));
             return;
         end
-        if (lead == 1)
+        if (lead == 1 && data == 16'h8000)
             $display("INFO node 0 writes performed %0d edges after the ring phase", write_edge);
 
         wait_cycles(10);
-        @(posedge ring_clk);
+        wait_ring_phase(phase);
         @(negedge clk);
         fork
-            ring_write(0, TOP_ERROR_TAG, 16'h5A5A);
+            ring_write(0, TOP_ERROR_TAG, data);
             begin
                 repeat (write_edge + lead - 1) @(negedge clk);
                 desc_queue.push_back(pack_descriptor(first));
@@ -1100,14 +1201,66 @@
             end
         join
         wait_cycles(10);
-        if (lead <= -3)
+        if (data[TAG_VALID] !== 1'b1 && older == 0)
+            expected = error_tag_value(CAUSE_BAD_DESC, first.tag, 1'b1);
+        else if (data[TAG_VALID] !== 1'b1)
+            expected = error_tag_value(CAUSE_BAD_DESC, oldest.tag, 1'b1);
+        else if (lead <= -3)
             expected = 16'h0000;
         else if (lead == -2)
             expected = error_tag_value(CAUSE_BAD_DESC, second.tag, 1'b0);
         else
             expected = error_tag_value(CAUSE_BAD_DESC, first.tag, 1'b1);
-        ring_expect(0, TOP_ERROR_TAG, expected, $sformatf("ERROR_TAG with descriptors %0d and %0d edges from a clear",
-                                                          lead, lead + 1));
+        ring_expect(0, TOP_ERROR_TAG, expected,
+                    $sformatf("ERROR_TAG with descriptors %0d and %0d edges from a write of %h, %0d older",
+                              lead, lead + 1, data, older));
+    endtask
+
+    // Writes cut by a ring reset at offset ns into the access. Each is performed at most once and with
+    // its own data, so 7FFF leaves a captured descriptor and 8000 may clear it. Once the cut write can
+    // no longer arrive, a later descriptor must find the register as the read after the cut left it.
+    int tag_cut_cleared = 0;
+    int tag_cut_kept = 0;
+    int tag_cut_whole = 0;
+
+    task automatic error_tag_cut_write(logic [15:0] data, real offset, int base_index);
+        descriptor_t bad;
+        descriptor_t later;
+        logic [15:0] held;
+        logic [15:0] value;
+        bit ok;
+        restart();
+        bad = bad_tile(base_index);
+        later = bad_tile(base_index + 1);
+        void'(push_descriptor(bad));
+        wait_cycles(20);
+        held = error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0);
+        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG before a cut write");
+        ok = 0;
+        fork
+            u_ring.access(0, 1'b1, TOP_ERROR_TAG, data, value, ok, 0);
+            begin
+                #(offset);
+                reset_ring(1'b0);
+            end
+        join
+        ring_read(0, TOP_ERROR_TAG, value);
+        if (data[TAG_VALID] !== 1'b1 && value !== held)
+            fail($sformatf("ERROR_TAG reads %h after a write of %h cut %0.1f ns in, expected %h", value, data,
+                           offset, held));
+        if (!ok && data[TAG_VALID] === 1'b1 && value === 16'h0000)
+            tag_cut_cleared++;
+        else if (!ok && data[TAG_VALID] === 1'b1)
+            tag_cut_kept++;
+        else if (ok)
+            tag_cut_whole++;
+
+        wait_cycles(u_score.TAG_CUT_WRITE_CYCLES + 50);
+        void'(push_descriptor(later));
+        wait_cycles(20);
+        ring_expect(0, TOP_ERROR_TAG, value === 16'h0000 ? error_tag_value(CAUSE_BAD_DESC, later.tag, 1'b0)
+                                                         : held | 16'h4000,
+                    $sformatf("ERROR_TAG after a write of %h cut %0.1f ns in and a later descriptor", data, offset));
     endtask
 
     task automatic error_tag_cases();
@@ -1117,8 +1270,17 @@
         error_tag_meeting(0, 1'b1, 2'b11, 624);
         error_tag_meeting(1, 1'b0, 2'b11, 628);
         error_tag_meeting(-1, 1'b0, 2'b10, 632);
-        for (int lead = -4; lead <= 1; lead++)
-            error_tag_race(lead);
+        for (int lead = -4; lead <= 1; lead++) begin
+            error_tag_race(lead, 16'h8000, 2);
+            error_tag_race(lead, 16'h7FFF, 1);
+            error_tag_race(lead, 16'h7FFF, 0);
+        end
+        for (int k = 0; k < 12; k++) begin
+            error_tag_cut_write(16'h8000, 3.7 + 17.0 * k, 650 + 2 * k);
+            error_tag_cut_write(16'h7FFF, 3.7 + 17.0 * k, 650 + 2 * k);
+        end
+        $display("INFO writes of 8000 cut by ring_rst_n: %0d cleared ERROR_TAG, %0d left it; %0d writes ended before the reset",
+                 tag_cut_cleared, tag_cut_kept, tag_cut_whole);
         check_registers("after the ERROR_TAG cases");
     endtask
 
@@ -1150,7 +1312,9 @@
         ring_expect(0, 8'h40, 16'h0000, "top unknown address");
         ring_write(0, TOP_ID, 16'h1234);
         ring_expect(0, TOP_ID, 16'h7E10, "top ID after a write");
+        check_parking("after reset");
         write_read(0, TOP_PARK_CTRL, 16'h0005, "PARK_CTRL");
+        check_parking("with PARK_CTRL 0005");
         write_read(0, TOP_PARK_CTRL, 16'h000F, "PARK_CTRL");
         write_read(0, TOP_AXI_CTRL, 16'h0A5C, "AXI_CTRL");
         u_score.axi_ctrl = 16'h0A5C;
@@ -1159,16 +1323,21 @@
         ring_write(0, TOP_REVISION, 16'hA5A5);
         ring_expect(0, TOP_REVISION, REVISION, "REVISION after a write");
         ring_write(0, TOP_ERROR_TAG, 16'hFFFF);
-        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write while clear");
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of FFFF while clear");
+        ring_write(0, TOP_ERROR_TAG, 16'h7FFF);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 7FFF while clear");
         bad = tile(20, 0, 4'h0, 1'b0, 1);
         void'(push_descriptor(bad));
         wait_cycles(20);
         ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0), "ERROR_TAG after a bad descriptor");
         reset_ring(1'b1);
         ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0), "ERROR_TAG after ring_rst_n");
+        check_parking("after a ring reset");
         request_held(HINT_AUTO, accepted);
         ring_write(0, TOP_ERROR_TAG, 16'h0001);
-        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a clearing write");
+        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0), "ERROR_TAG after a write of 0001");
+        ring_write(0, TOP_ERROR_TAG, 16'h8000);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 8000");
         $display("INFO parked ring accesses took at most %0d ring cycles", u_ring.longest);
 
         // Group 1 streams while every node is accessed
@@ -1583,6 +1752,7 @@
         end
         ring_write(0, TOP_PARK_CTRL, 16'h000F);
         check_registers("after the ring reset sweep");
+        check_parking("after the ring reset sweep");
     endtask
 
     // Both resets together at their minimum lengths, mid-traffic
@@ -1646,6 +1816,7 @@
         request_stream(accepted + REQUEST_SPACING, 3, HINT_AUTO, last);
         wait_quiet();
         check_registers("after both resets");
+        check_parking("after both resets and a stream");
     endtask
 
     // Release before the start: A, B and C of one group, C landed and waiting for A's set while A's last
@@ -1925,7 +2096,13 @@
                  u_score.underruns_seen, u_score.decided_by_edge, u_score.ar_count);
         if (u_score.rready_low_cycles > 0)
             $display("INFO m_axi_rready low in %0d cycles outside reset", u_score.rready_low_cycles);
-        $display("INFO %0d reads of ERROR_TAG and %0d of REVISION checked", u_score.tag_reads, u_score.revision_reads);
+        $display("INFO %0d reads of ERROR_TAG and %0d of REVISION checked, %0d writes to ERROR_TAG with bit 15 and %0d without",
+                 u_score.tag_reads, u_score.revision_reads, u_score.tag_clearing_writes, u_score.tag_other_writes);
+        if (park_checks > 0)
+            $display("INFO parking checked %0d times", park_checks);
+        if (park_checks_skipped > 0)
+            $display("INFO parking NOT CHECKED: %0d checks skipped, the bench was built without TLE_TB_PARK_PROBE",
+                     park_checks_skipped);
         if (u_score.lane_errors > 0)
             $display("INFO lane cycles missing %0d, without a replay %0d, wrong data %0d, data while invalid %0d",
                      u_score.lanes_missing, u_score.lanes_extra, u_score.lanes_wrong, u_score.lanes_dirty);
diff -ruN a/tb/tle_tb_pkg.sv b/tb/tle_tb_pkg.sv
--- a/tb/tle_tb_pkg.sv	2026-12-25 14:27:49.890804432 +0000
+++ b/tb/tle_tb_pkg.sv	2026-12-25 14:27:49.894627489 +0000
@@ -63,7 +63,7 @@
     localparam int FLAG_BAD_DESC = 3;
     localparam int FLAG_RRESP = 4;
 
-    localparam logic [15:0] REVISION = 16'h0102;
+    localparam logic [15:0] REVISION = 16'h0103;
 
     // ERROR_TAG causes and bits
     localparam logic [1:0] CAUSE_BAD_DESC = 2'd1;
@@ -96,6 +96,7 @@
         int node;
         bit write;
         logic [7:0] address;
+        logic [15:0] write_data;
         logic [15:0] read_data;
         bit ok;
     } access_note_t;
diff -ruN a/tb/tle_tb_ring_master.sv b/tb/tle_tb_ring_master.sv
--- a/tb/tle_tb_ring_master.sv	2026-12-25 14:27:49.890919622 +0000
+++ b/tb/tle_tb_ring_master.sv	2026-12-25 14:27:49.894843758 +0000
@@ -34,8 +34,8 @@
     event noted;
 
     function automatic void note(bit finished, int node, bit write, logic [7:0] address,
-                                 logic [15:0] read_data, bit ok);
-        notes.push_back('{finished, node, write, address, read_data, ok});
+                                 logic [15:0] write_data, logic [15:0] read_data, bit ok);
+        notes.push_back('{finished, node, write, address, write_data, read_data, ok});
         -> noted;
     endfunction
 
@@ -98,7 +98,7 @@
         received.delete();
         aborted = 0;
         waiting = 1;
-        note(0, node, write, address, 16'h0000, 0);
+        note(0, node, write, address, data, 16'h0000, 0);
         send_byte({1'b0, write, 3'b000, 3'(node)});
         start = ring_cycle + 1;
         send_byte(address);
@@ -117,7 +117,7 @@
 
         if (aborted) begin
             received.delete();
-            note(1, node, write, address, 16'h0000, 0);
+            note(1, node, write, address, data, 16'h0000, 0);
             return;
         end
         if (received.size() < 4) begin
@@ -125,7 +125,7 @@
                              node, address, allowed));
             // A lost frame would stall the ring, so stop judging further accesses
             received.delete();
-            note(1, node, write, address, 16'h0000, 0);
+            note(1, node, write, address, data, 16'h0000, 0);
             return;
         end
 
@@ -142,7 +142,7 @@
             report($sformatf("unknown response data from node %0d address 0x%02h", node, address));
         received.delete();
         ok = 1;
-        note(1, node, write, address, read_data, 1);
+        note(1, node, write, address, data, read_data, 1);
     endtask
 
     // A write frame on ring_in while the ring is held in reset, which must be ignored
diff -ruN a/tb/tle_tb_scoreboard.sv b/tb/tle_tb_scoreboard.sv
--- a/tb/tle_tb_scoreboard.sv	2026-12-25 14:27:49.890960091 +0000
+++ b/tb/tle_tb_scoreboard.sv	2026-12-25 14:27:49.894892390 +0000
@@ -88,9 +88,10 @@
     int group_tiles_replayed [GROUPS];
     logic [15:0] axi_ctrl = 16'h0003;
 
-    // ERROR_TAG as the set of values it may hold. A clearing write may be performed in any cycle of
-    // its ring access, so while one is open every state not yet cleared forks a cleared copy at each
-    // edge. A read keeps the states that held its value in some cycle of the read.
+    // ERROR_TAG as the set of values it may hold. Only a write with data bit 15 at 1 clears it, and it
+    // may be performed in any cycle of its ring access, so while one is open every state not yet
+    // cleared forks a cleared copy at each edge. A read keeps the states that held its value in some
+    // cycle of the read.
     localparam int TAG_STATES = 16;
     localparam int TAG_SEEN = 16;
     localparam int TAG_CUT_WRITE_CYCLES = 200;
@@ -103,6 +104,8 @@
     longint tag_write_until = -1;
     bit tag_read_open = 0;
     int tag_reads = 0;
+    int tag_clearing_writes = 0;
+    int tag_other_writes = 0;
     int revision_reads = 0;
 
     // Events taken at the last edge, which reach the register at this one
@@ -265,10 +268,13 @@
     endfunction
 
     // Ring accesses to node 0, as the ring master starts and ends them
-    function automatic void top_access_started(bit write, logic [7:0] address);
+    function automatic void top_access_started(bit write, logic [7:0] address, logic [15:0] data);
         if (address != TOP_ERROR_TAG)
             return;
-        if (write) begin
+        if (write && data[TAG_VALID] !== 1'b1) begin
+            tag_other_writes++;
+        end else if (write) begin
+            tag_clearing_writes++;
             tag_write_open = 1;
             for (int s = 0; s < tag_states; s++)
                 tag_cleared[s] = 0;
@@ -282,7 +288,8 @@
         end
     endfunction
 
-    task automatic top_access_finished(bit write, logic [7:0] address, logic [15:0] value, bit ok);
+    task automatic top_access_finished(bit write, logic [7:0] address, logic [15:0] data, logic [15:0] value,
+                                       bit ok);
         int kept;
         bit held;
         if (address == TOP_REVISION && !write && ok) begin
@@ -292,6 +299,8 @@
         end
         if (address != TOP_ERROR_TAG)
             return;
+        if (write && data[TAG_VALID] !== 1'b1)
+            return;
         if (write) begin
             // A write cut by a ring reset is performed at most once, and may still be on its way
             tag_write_open = 0;
