diff -ruN a/tb/duranta_tle_tb.f b/tb/duranta_tle_tb.f
--- a/tb/duranta_tle_tb.f	2026-12-24 23:32:21.965376833 +0000
+++ b/tb/duranta_tle_tb.f	2026-12-24 23:32:21.969826011 +0000
@@ -5,6 +5,7 @@
 -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
 -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
 tb/tle_tb_pkg.sv
 tb/tle_tb_axi_slave.sv
 tb/tle_tb_ring_master.sv
diff -ruN a/tb/duranta_tle_tb.sv b/tb/duranta_tle_tb.sv
--- a/tb/duranta_tle_tb.sv	2026-12-24 23:32:21.965485076 +0000
+++ b/tb/duranta_tle_tb.sv	2026-12-24 23:32:21.969724340 +0000
@@ -159,6 +159,17 @@
         .edge_data    (edge_data)
     );
 
+    // Every access to node 0 reaches the ERROR_TAG and REVISION checks
+    always @(u_ring.noted)
+        while (u_ring.notes.size() > 0) begin
+            access_note_t note;
+            note = u_ring.notes.pop_front();
+            if (note.node == 0 && !note.finished)
+                u_score.top_access_started(note.write, note.address);
+            else if (note.node == 0)
+                u_score.top_access_finished(note.write, note.address, note.read_data, note.ok);
+        end
+
     // Run settings
     string test_name = "workload";
     int seed = 1;
@@ -341,6 +352,8 @@
             fail($sformatf("%s FLAGS reads %h, expected %h", when, flags, u_score.flags));
         if (u_score.last_tag_known)
             ring_expect(0, TOP_LAST_TAG, {8'd0, u_score.last_tag}, {when, " LAST_TAG"});
+        ring_read(0, TOP_ERROR_TAG, value);
+        ring_read(0, TOP_REVISION, value);
         for (int g = 0; g < GROUPS; g++) begin
             ring_expect(g + 1, GROUP_REPLAY_COUNT, 16'(u_score.group_replays[g]),
                         $sformatf("%s group %0d REPLAY_COUNT", when, g));
@@ -357,6 +370,7 @@
 
     // Every register at its reset value
     task automatic check_reset_values(string when);
+        logic [15:0] value;
         ring_expect(0, TOP_ID, 16'h7E10, {when, " ID"});
         ring_expect(0, TOP_AXI_CTRL, 16'h0003, {when, " AXI_CTRL"});
         ring_expect(0, TOP_FLAGS, 16'h0000, {when, " FLAGS"});
@@ -366,6 +380,8 @@
         ring_expect(0, TOP_REPLAY_COUNT, 16'h0000, {when, " REPLAY_COUNT"});
         ring_expect(0, TOP_LAST_TAG, 16'h0000, {when, " LAST_TAG"});
         ring_expect(0, TOP_PARK_CTRL, 16'h000F, {when, " PARK_CTRL"});
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, {when, " ERROR_TAG"});
+        ring_read(0, TOP_REVISION, value);
         for (int g = 0; g < GROUPS; g++) begin
             ring_expect(g + 1, GROUP_ID, 16'h7E11, $sformatf("%s group %0d ID", when, g));
             ring_expect(g + 1, GROUP_SCRATCH, 16'h0000, $sformatf("%s group %0d SCRATCH", when, g));
@@ -814,6 +830,7 @@
             fail("bench: the fetch never had two bursts outstanding");
 
         r_stalls_at_full_load();
+        error_tag_cases();
     endtask
 
     // R stalls of 16, 17, 60 and 150 cycles in one full-load stream, each started at a request so that
@@ -882,6 +899,229 @@
         check_registers("after the R stalls at full load");
     endtask
 
+    // ERROR_TAG cases use tiles of group 0 with one replay each, fetched without a request
+    function automatic descriptor_t tag_tile(int index);
+        return tile(index, index % `TLE_LAYOUTS, 4'b0001, index % 2, 1);
+    endfunction
+
+    // A bad descriptor of each kind in turn
+    function automatic descriptor_t bad_tile(int index);
+        descriptor_t d;
+        d = tag_tile(index);
+        case (index % 5)
+            0: d.base[8:0] = 9'h040;
+            1: d.reserved_low = 3'b001;
+            2: d.mask = 4'h0;
+            3: d.reserved_high = 16'h8000;
+            default: if (`TLE_LAYOUTS < 16) d.layout = 4'(`TLE_LAYOUTS); else d.mask = 4'h0;
+        endcase
+        return d;
+    endfunction
+
+    // Each cause, two errored beats of one tile, clearing writes with any data, and the resets
+    task automatic error_tag_causes();
+        descriptor_t d;
+        logic [15:0] held;
+        int index;
+
+        restart();
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after rst_n");
+        d = bad_tile(600);
+        void'(push_descriptor(d));
+        wait_cycles(20);
+        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, d.tag, 1'b0), "ERROR_TAG after a bad descriptor");
+        ring_write(0, TOP_ERROR_TAG, 16'h0000);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 0000");
+
+        d = tag_tile(601);
+        u_axi.add_error(fetch_address(d, 3, 0), 6, 2'b10);
+        index = push_descriptor(d);
+        wait_landed(index);
+        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_SLVERR, d.tag, 1'b0), "ERROR_TAG after an SLVERR beat");
+        ring_write(0, TOP_ERROR_TAG, 16'hFFFF);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of FFFF");
+
+        d = tag_tile(602);
+        u_axi.add_error(fetch_address(d, 7, 0), 1, 2'b11);
+        index = push_descriptor(d);
+        wait_landed(index);
+        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_DECERR, d.tag, 1'b0), "ERROR_TAG after a DECERR beat");
+        ring_write(0, TOP_ERROR_TAG, 16'hC3A5);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of C3A5");
+
+        d = tag_tile(603);
+        u_axi.add_error(fetch_address(d, 2, 0), 4, 2'b11);
+        u_axi.add_error(fetch_address(d, 5, 0), 0, 2'b10);
+        index = push_descriptor(d);
+        wait_landed(index);
+        held = error_tag_value(CAUSE_DECERR, d.tag, 1'b1);
+        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG after two errored beats of one tile");
+
+        // Writes to other registers and ring_rst_n leave it, rst_n clears it
+        ring_write(0, TOP_REVISION, 16'h0000);
+        ring_expect(0, TOP_REVISION, REVISION, "REVISION after a write");
+        ring_write(0, TOP_FLAGS, 16'h001F);
+        u_score.flags = 5'd0;
+        ring_write(0, TOP_ERROR_COUNT, 16'h0000);
+        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG after writes to REVISION, FLAGS and ERROR_COUNT");
+        reset_ring(1'b0);
+        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG after ring_rst_n");
+        restart();
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after rst_n");
+    endtask
+
+    // A bad descriptor behind a full tile table waits in the queue, but it is captured at its handshake,
+    // ahead of an errored beat of an older tile whose data R holds back for 200 cycles
+    task automatic error_tag_behind_full_table();
+        descriptor_t d;
+        descriptor_t bad;
+        int first;
+        longint accepted;
+        restart();
+        u_axi.hold_until = cycle + 200;
+        first = u_score.tile_count;
+        for (int k = 0; k < 4; k++) begin
+            d = tag_tile(610 + k);
+            if (k == 1)
+                u_axi.add_error(fetch_address(d, 4, 0), 2, 2'b10);
+            void'(push_descriptor(d));
+        end
+        bad = bad_tile(614);
+        void'(push_descriptor(bad));
+        wait_landed(first + 1);
+        if (u_score.tile_count != first + 5 || u_score.last_bad_event >= u_score.last_beat_event)
+            fail("bench: the bad descriptor was not taken ahead of the errored beat");
+        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b1),
+                    "ERROR_TAG with a bad descriptor behind a full table");
+
+        // The table then drains in order
+        wait_cycles(400);
+        request_held(HINT_AUTO, accepted);
+        for (int k = 1; k < 5; k++)
+            request_at(accepted + REQUEST_SPACING * k, HINT_AUTO);
+        wait_quiet();
+        check_registers("after a bad descriptor behind a full table");
+    endtask
+
+    // A bad descriptor and an errored beat at one edge or one edge apart (beat_after: edges from the
+    // descriptor's handshake to the beat's). R is held until all eight bursts of a one-group tile are out,
+    // and then the first beat, which carries the error, is taken at the second rising edge after the
+    // release. A descriptor pushed at a falling edge is taken at the next rising one.
+    task automatic error_tag_meeting(int beat_after, bit loaded, logic [1:0] response, int base_index);
+        descriptor_t d;
+        descriptor_t bad;
+        descriptor_t older;
+        logic [15:0] expected;
+        restart();
+        older = bad_tile(base_index + 2);
+        if (loaded) begin
+            void'(push_descriptor(older));
+            wait_cycles(10);
+        end
+        d = tag_tile(base_index);
+        bad = bad_tile(base_index + 1);
+        u_axi.add_error(fetch_address(d, 0, 0), 0, response);
+        u_axi.hold_until = cycle + 1000000;
+        void'(push_descriptor(d));
+        wait_cycles(100);
+        if (m_axi_rready !== 1'b1 || desc_ready !== 1'b1 || u_axi.outstanding() != 8)
+            fail("bench: R or the descriptor port not ready for the meeting events");
+
+        u_axi.hold_until = 0;
+        repeat (1 - beat_after) @(negedge clk);
+        desc_queue.push_back(pack_descriptor(bad));
+        wait_cycles(20);
+        if (u_score.last_beat_event - u_score.last_bad_event != longint'(beat_after))
+            fail($sformatf("bench: errored beat %0d edges after the bad descriptor, expected %0d",
+                           u_score.last_beat_event - u_score.last_bad_event, beat_after));
+        if (loaded)
+            expected = error_tag_value(CAUSE_BAD_DESC, older.tag, 1'b1);
+        else if (beat_after > 0)
+            expected = error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b1);
+        else
+            expected = error_tag_value(response, d.tag, 1'b1);
+        ring_expect(0, TOP_ERROR_TAG, expected, $sformatf("ERROR_TAG with the beat %0d edges after the bad descriptor%s",
+                                                        beat_after, loaded ? ", register loaded before" : ""));
+    endtask
+
+    // Edges from a falling clk edge just after a ring_clk edge to the edge at which a write to node 0 sent
+    // from there is performed, found from ARCACHE, which shows AXI_CTRL[3:0] at the port. The ring handshake
+    // does not depend on the address, so a write to ERROR_TAG sent at the same phase is performed at the
+    // same edge.
+    task automatic node0_write_edge(output int write_edge);
+        logic [3:0] old_cache;
+        old_cache = m_axi_arcache;
+        u_score.axi_ctrl = {12'd0, ~old_cache};
+        @(posedge ring_clk);
+        @(negedge clk);
+        write_edge = 0;
+        fork
+            ring_write(0, TOP_AXI_CTRL, {12'd0, ~old_cache});
+            while (m_axi_arcache === old_cache && write_edge < 1000) begin
+                @(negedge clk);
+                write_edge++;
+            end
+        join
+    endtask
+
+    // A clearing write racing two bad descriptors taken one edge apart, the first lead edges after the
+    // edge of the clear. Before the write the register holds an older event and its overrun bit. An event
+    // reaches the register one edge after its handshake and is taken after a clear of that edge, so a lead
+    // of -3 or less leaves the register cleared, -2 loads the second descriptor alone, and -1 or more loads
+    // the first with the overrun bit.
+    task automatic error_tag_race(int lead);
+        descriptor_t first;
+        descriptor_t second;
+        logic [15:0] expected;
+        int write_edge;
+        restart();
+        void'(push_descriptor(bad_tile(640)));
+        void'(push_descriptor(bad_tile(641)));
+        first = bad_tile(642);
+        second = bad_tile(643);
+        wait_cycles(10);
+        node0_write_edge(write_edge);
+        if (write_edge + lead < 1 || write_edge >= 1000) begin
+            fail($sformatf("bench: a node 0 write performed %0d edges after it was sent", write_edge));
+            return;
+        end
+        if (lead == 1)
+            $display("INFO node 0 writes performed %0d edges after the ring phase", write_edge);
+
+        wait_cycles(10);
+        @(posedge ring_clk);
+        @(negedge clk);
+        fork
+            ring_write(0, TOP_ERROR_TAG, 16'h5A5A);
+            begin
+                repeat (write_edge + lead - 1) @(negedge clk);
+                desc_queue.push_back(pack_descriptor(first));
+                desc_queue.push_back(pack_descriptor(second));
+            end
+        join
+        wait_cycles(10);
+        if (lead <= -3)
+            expected = 16'h0000;
+        else if (lead == -2)
+            expected = error_tag_value(CAUSE_BAD_DESC, second.tag, 1'b0);
+        else
+            expected = error_tag_value(CAUSE_BAD_DESC, first.tag, 1'b1);
+        ring_expect(0, TOP_ERROR_TAG, expected, $sformatf("ERROR_TAG with descriptors %0d and %0d edges from a clear",
+                                                          lead, lead + 1));
+    endtask
+
+    task automatic error_tag_cases();
+        error_tag_causes();
+        error_tag_behind_full_table();
+        error_tag_meeting(0, 1'b0, 2'b10, 620);
+        error_tag_meeting(0, 1'b1, 2'b11, 624);
+        error_tag_meeting(1, 1'b0, 2'b11, 628);
+        error_tag_meeting(-1, 1'b0, 2'b10, 632);
+        for (int lead = -4; lead <= 1; lead++)
+            error_tag_race(lead);
+        check_registers("after the ERROR_TAG cases");
+    endtask
+
     task automatic write_read(int node, logic [7:0] address, logic [15:0] data, string name);
         ring_write(node, address, data);
         ring_expect(node, address, data, name);
@@ -890,8 +1130,10 @@
     // Ring access to parked groups and to one while another streams (R3)
     task automatic test_ring();
         descriptor_t tiles [$];
+        descriptor_t bad;
         longint first;
         longint last;
+        longint accepted;
         logic [15:0] value;
 
         // Parked since reset
@@ -912,6 +1154,21 @@
         write_read(0, TOP_PARK_CTRL, 16'h000F, "PARK_CTRL");
         write_read(0, TOP_AXI_CTRL, 16'h0A5C, "AXI_CTRL");
         u_score.axi_ctrl = 16'h0A5C;
+
+        // REVISION ignores writes, ERROR_TAG keeps a bad descriptor through a ring reset
+        ring_write(0, TOP_REVISION, 16'hA5A5);
+        ring_expect(0, TOP_REVISION, REVISION, "REVISION after a write");
+        ring_write(0, TOP_ERROR_TAG, 16'hFFFF);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write while clear");
+        bad = tile(20, 0, 4'h0, 1'b0, 1);
+        void'(push_descriptor(bad));
+        wait_cycles(20);
+        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0), "ERROR_TAG after a bad descriptor");
+        reset_ring(1'b1);
+        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0), "ERROR_TAG after ring_rst_n");
+        request_held(HINT_AUTO, accepted);
+        ring_write(0, TOP_ERROR_TAG, 16'h0001);
+        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a clearing write");
         $display("INFO parked ring accesses took at most %0d ring cycles", u_ring.longest);
 
         // Group 1 streams while every node is accessed
@@ -921,13 +1178,16 @@
             full_rate_stream(tiles, first, last, HINT_REPLAY);
             begin
                 wait_cycles(700);
-                for (int round = 0; round < 6; round++)
+                for (int round = 0; round < 6; round++) begin
                     for (int g = 0; g < GROUPS; g++) begin
                         write_read(g + 1, GROUP_SCRATCH, 16'hC000 + 16'(16 * round + g),
                                    $sformatf("group %0d SCRATCH with group 1 streaming", g));
                         ring_read(g + 1, GROUP_STATUS, value);
                         ring_read(0, TOP_REPLAY_COUNT, value);
                     end
+                    ring_read(0, TOP_ERROR_TAG, value);
+                    ring_read(0, TOP_REVISION, value);
+                end
             end
         join
         wait_quiet();
@@ -1665,6 +1925,7 @@
                  u_score.underruns_seen, u_score.decided_by_edge, u_score.ar_count);
         if (u_score.rready_low_cycles > 0)
             $display("INFO m_axi_rready low in %0d cycles outside reset", u_score.rready_low_cycles);
+        $display("INFO %0d reads of ERROR_TAG and %0d of REVISION checked", u_score.tag_reads, u_score.revision_reads);
         if (u_score.lane_errors > 0)
             $display("INFO lane cycles missing %0d, without a replay %0d, wrong data %0d, data while invalid %0d",
                      u_score.lanes_missing, u_score.lanes_extra, u_score.lanes_wrong, u_score.lanes_dirty);
diff -ruN a/tb/reset_xcheck.f b/tb/reset_xcheck.f
--- a/tb/reset_xcheck.f	2026-12-24 23:32:21.965785256 +0000
+++ b/tb/reset_xcheck.f	2026-12-24 23:32:21.969156233 +0000
@@ -5,4 +5,5 @@
 -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
 -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
 tb/reset_xcheck_tb.sv
diff -ruN a/tb/tle_tb_pkg.sv b/tb/tle_tb_pkg.sv
--- a/tb/tle_tb_pkg.sv	2026-12-24 23:32:21.965924373 +0000
+++ b/tb/tle_tb_pkg.sv	2026-12-24 23:32:21.969547401 +0000
@@ -49,6 +49,8 @@
     localparam logic [7:0] TOP_REPLAY_COUNT = 8'h06;
     localparam logic [7:0] TOP_LAST_TAG = 8'h07;
     localparam logic [7:0] TOP_PARK_CTRL = 8'h08;
+    localparam logic [7:0] TOP_ERROR_TAG = 8'h09;
+    localparam logic [7:0] TOP_REVISION = 8'h0A;
     localparam logic [7:0] GROUP_ID = 8'h00;
     localparam logic [7:0] GROUP_SCRATCH = 8'h01;
     localparam logic [7:0] GROUP_STATUS = 8'h02;
@@ -61,6 +63,43 @@
     localparam int FLAG_BAD_DESC = 3;
     localparam int FLAG_RRESP = 4;
 
+    localparam logic [15:0] REVISION = 16'h0102;
+
+    // ERROR_TAG causes and bits
+    localparam logic [1:0] CAUSE_BAD_DESC = 2'd1;
+    localparam logic [1:0] CAUSE_SLVERR = 2'd2;
+    localparam logic [1:0] CAUSE_DECERR = 2'd3;
+    localparam int TAG_OVERRUN = 14;
+    localparam int TAG_VALID = 15;
+
+    function automatic logic [15:0] error_tag_value(logic [1:0] cause, logic [7:0] tag, bit overrun);
+        return {1'b1, overrun, 4'd0, cause, tag};
+    endfunction
+
+    // ERROR_TAG after the events that reach it at one edge: the first event since a clear loads
+    // the register, an errored beat ahead of a bad descriptor of the same edge, and every other
+    // event sets the overrun bit
+    function automatic logic [15:0] error_tag_after(logic [15:0] value, bit bad, logic [7:0] bad_tag,
+                                                    bit beat, logic [1:0] beat_cause, logic [7:0] beat_tag);
+        if (!bad && !beat)
+            return value;
+        if (value[TAG_VALID])
+            return value | (16'd1 << TAG_OVERRUN);
+        if (beat)
+            return error_tag_value(beat_cause, beat_tag, bad);
+        return error_tag_value(CAUSE_BAD_DESC, bad_tag, 1'b0);
+    endfunction
+
+    // A ring access as the ring master starts or ends it
+    typedef struct {
+        bit finished;
+        int node;
+        bit write;
+        logic [7:0] address;
+        logic [15:0] read_data;
+        bit ok;
+    } access_note_t;
+
     typedef struct {
         logic [39:0] base;
         logic [3:0]  layout;
diff -ruN a/tb/tle_tb_ring_master.sv b/tb/tle_tb_ring_master.sv
--- a/tb/tle_tb_ring_master.sv	2026-12-24 23:32:21.965979826 +0000
+++ b/tb/tle_tb_ring_master.sv	2026-12-24 23:32:21.969600682 +0000
@@ -10,6 +10,8 @@
     input  logic [7:0] out_data
 );
 
+    import tle_tb_pkg::*;
+
     // Ring cycles from the first request byte to the last response byte
     int bound = 40;
     int longest = 0;
@@ -26,6 +28,17 @@
     always @(negedge ring_rst_n)
         reset_start_cycle = ring_cycle;
 
+    // Each access as it starts and ends, for the bench's register models. Notes are queued because
+    // one access may end and the next start in the same time step.
+    access_note_t notes [$];
+    event noted;
+
+    function automatic void note(bit finished, int node, bit write, logic [7:0] address,
+                                 logic [15:0] read_data, bit ok);
+        notes.push_back('{finished, node, write, address, read_data, ok});
+        -> noted;
+    endfunction
+
     initial begin
         in_valid = 1'b0;
         in_data = 8'h00;
@@ -85,6 +98,7 @@
         received.delete();
         aborted = 0;
         waiting = 1;
+        note(0, node, write, address, 16'h0000, 0);
         send_byte({1'b0, write, 3'b000, 3'(node)});
         start = ring_cycle + 1;
         send_byte(address);
@@ -103,6 +117,7 @@
 
         if (aborted) begin
             received.delete();
+            note(1, node, write, address, 16'h0000, 0);
             return;
         end
         if (received.size() < 4) begin
@@ -110,6 +125,7 @@
                              node, address, allowed));
             // A lost frame would stall the ring, so stop judging further accesses
             received.delete();
+            note(1, node, write, address, 16'h0000, 0);
             return;
         end
 
@@ -126,6 +142,7 @@
             report($sformatf("unknown response data from node %0d address 0x%02h", node, address));
         received.delete();
         ok = 1;
+        note(1, node, write, address, read_data, 1);
     endtask
 
     // A write frame on ring_in while the ring is held in reset, which must be ignored
diff -ruN a/tb/tle_tb_scoreboard.sv b/tb/tle_tb_scoreboard.sv
--- a/tb/tle_tb_scoreboard.sv	2026-12-24 23:32:21.966035938 +0000
+++ b/tb/tle_tb_scoreboard.sv	2026-12-24 23:32:21.969652447 +0000
@@ -88,6 +88,38 @@
     int group_tiles_replayed [GROUPS];
     logic [15:0] axi_ctrl = 16'h0003;
 
+    // ERROR_TAG as the set of values it may hold. A clearing write may be performed in any cycle of
+    // its ring access, so while one is open every state not yet cleared forks a cleared copy at each
+    // edge. A read keeps the states that held its value in some cycle of the read.
+    localparam int TAG_STATES = 16;
+    localparam int TAG_SEEN = 16;
+    localparam int TAG_CUT_WRITE_CYCLES = 200;
+    logic [15:0] tag_state [TAG_STATES];
+    bit tag_cleared [TAG_STATES];
+    logic [15:0] tag_seen [TAG_STATES][TAG_SEEN];
+    int tag_seen_count [TAG_STATES];
+    int tag_states = 1;
+    bit tag_write_open = 0;
+    longint tag_write_until = -1;
+    bit tag_read_open = 0;
+    int tag_reads = 0;
+    int revision_reads = 0;
+
+    // Events taken at the last edge, which reach the register at this one
+    bit tag_bad = 0;
+    logic [7:0] tag_bad_tag = 8'd0;
+    bit tag_beat = 0;
+    logic [1:0] tag_beat_cause = 2'd0;
+    logic [7:0] tag_beat_tag = 8'd0;
+    longint last_bad_event = -1;
+    longint last_beat_event = -1;
+
+    initial begin
+        tag_state[0] = 16'h0000;
+        tag_cleared[0] = 0;
+        tag_seen_count[0] = 0;
+    end
+
     // Fetch order and bursts in flight
     logic [39:0] fetch_address_queue [$];
     int fetch_tile_queue [$];
@@ -142,6 +174,172 @@
         return 0;
     endfunction
 
+    // ERROR_TAG states
+    function automatic void tag_add_seen(int s, logic [15:0] value);
+        for (int k = 0; k < tag_seen_count[s]; k++)
+            if (tag_seen[s][k] === value)
+                return;
+        if (tag_seen_count[s] < TAG_SEEN) begin
+            tag_seen[s][tag_seen_count[s]] = value;
+            tag_seen_count[s]++;
+        end
+    endfunction
+
+    function automatic void tag_copy(int to, int from);
+        tag_state[to] = tag_state[from];
+        tag_cleared[to] = tag_cleared[from];
+        tag_seen_count[to] = tag_seen_count[from];
+        for (int k = 0; k < tag_seen_count[from]; k++)
+            tag_seen[to][k] = tag_seen[from][k];
+    endfunction
+
+    // States of one value and one clear merge, with the values that either was seen with
+    function automatic void tag_merge();
+        int kept;
+        int same;
+        kept = 0;
+        for (int s = 0; s < tag_states; s++) begin
+            same = -1;
+            for (int k = 0; k < kept; k++)
+                if (tag_state[k] === tag_state[s] && tag_cleared[k] == tag_cleared[s])
+                    same = k;
+            if (same < 0) begin
+                if (kept != s)
+                    tag_copy(kept, s);
+                kept++;
+            end else begin
+                for (int k = 0; k < tag_seen_count[s]; k++)
+                    tag_add_seen(same, tag_seen[s][k]);
+            end
+        end
+        tag_states = kept;
+    endfunction
+
+    // One edge: a clear that may fall on it, then the events of the edge before
+    task automatic error_tag_edge();
+        int count;
+        count = tag_states;
+        if (tag_write_open || cycle < tag_write_until) begin
+            for (int s = 0; s < count; s++)
+                if (!tag_cleared[s]) begin
+                    if (tag_states == TAG_STATES) begin
+                        fail("bench: too many ERROR_TAG states");
+                        break;
+                    end
+                    tag_copy(tag_states, s);
+                    tag_state[tag_states] = 16'h0000;
+                    tag_cleared[tag_states] = 1;
+                    tag_states++;
+                end
+        end
+        for (int s = 0; s < tag_states; s++) begin
+            tag_state[s] = error_tag_after(tag_state[s], tag_bad, tag_bad_tag, tag_beat, tag_beat_cause, tag_beat_tag);
+            if (tag_read_open)
+                tag_add_seen(s, tag_state[s]);
+        end
+        tag_bad = 0;
+        tag_beat = 0;
+        tag_merge();
+    endtask
+
+    function automatic void error_tag_reset();
+        for (int s = 1; s < tag_states; s++)
+            for (int k = 0; k < tag_seen_count[s]; k++)
+                tag_add_seen(0, tag_seen[s][k]);
+        tag_states = 1;
+        tag_state[0] = 16'h0000;
+        tag_cleared[0] = 0;
+        if (tag_read_open)
+            tag_add_seen(0, 16'h0000);
+        tag_bad = 0;
+        tag_beat = 0;
+    endfunction
+
+    function automatic string tag_values();
+        string text;
+        text = "";
+        for (int s = 0; s < tag_states; s++)
+            for (int k = 0; k < tag_seen_count[s]; k++)
+                text = {text, $sformatf(" %h", tag_seen[s][k])};
+        return text;
+    endfunction
+
+    // Ring accesses to node 0, as the ring master starts and ends them
+    function automatic void top_access_started(bit write, logic [7:0] address);
+        if (address != TOP_ERROR_TAG)
+            return;
+        if (write) begin
+            tag_write_open = 1;
+            for (int s = 0; s < tag_states; s++)
+                tag_cleared[s] = 0;
+            tag_merge();
+        end else begin
+            tag_read_open = 1;
+            for (int s = 0; s < tag_states; s++) begin
+                tag_seen_count[s] = 0;
+                tag_add_seen(s, tag_state[s]);
+            end
+        end
+    endfunction
+
+    task automatic top_access_finished(bit write, logic [7:0] address, logic [15:0] value, bit ok);
+        int kept;
+        bit held;
+        if (address == TOP_REVISION && !write && ok) begin
+            revision_reads++;
+            if (value !== REVISION)
+                fail($sformatf("REVISION reads %h, expected %h", value, REVISION));
+        end
+        if (address != TOP_ERROR_TAG)
+            return;
+        if (write) begin
+            // A write cut by a ring reset is performed at most once, and may still be on its way
+            tag_write_open = 0;
+            if (!ok) begin
+                tag_write_until = cycle + TAG_CUT_WRITE_CYCLES;
+                return;
+            end
+            kept = 0;
+            for (int s = 0; s < tag_states; s++)
+                if (tag_cleared[s]) begin
+                    if (kept != s)
+                        tag_copy(kept, s);
+                    kept++;
+                end
+            tag_states = kept;
+            if (tag_states == 0)
+                error_tag_reset();
+            for (int s = 0; s < tag_states; s++)
+                tag_cleared[s] = 0;
+            tag_merge();
+            return;
+        end
+
+        tag_read_open = 0;
+        if (!ok)
+            return;
+        tag_reads++;
+        kept = 0;
+        for (int s = 0; s < tag_states; s++) begin
+            held = 0;
+            for (int k = 0; k < tag_seen_count[s]; k++)
+                if (tag_seen[s][k] === value)
+                    held = 1;
+            if (held) begin
+                if (kept != s)
+                    tag_copy(kept, s);
+                kept++;
+            end
+        end
+        if (kept == 0) begin
+            fail($sformatf("ERROR_TAG reads %h, expected%s", value, tag_values()));
+            return;
+        end
+        tag_states = kept;
+        if (verbose > 0)
+            $display("INFO cycle %0d ERROR_TAG reads %h, %0d states", cycle, value, tag_states);
+    endtask
+
     // Model of a reset of the clk domain
     task automatic clear_state();
         first_live = tile_count;
@@ -159,6 +357,7 @@
         last_tag = 8'd0;
         last_tag_known = 1;
         axi_ctrl = 16'h0003;
+        error_tag_reset();
         for (int g = 0; g < GROUPS; g++) begin
             group_replays[g] = 0;
             group_tiles_landed[g] = 0;
@@ -251,6 +450,9 @@
         tile_count++;
         if (tile_bad[index]) begin
             flags[FLAG_BAD_DESC] = 1'b1;
+            tag_bad = 1;
+            tag_bad_tag = d.tag;
+            last_bad_event = cycle;
         end else begin
             for (int k = 0; k < 8; k++)
                 for (int g = 0; g < GROUPS; g++)
@@ -424,6 +626,10 @@
                 tile_error_cycle[tile] = cycle;
             end
             flags[FLAG_RRESP] = 1'b1;
+            tag_beat = 1;
+            tag_beat_cause = rresp;
+            tag_beat_tag = tile_descriptor[tile].tag;
+            last_beat_event = cycle;
         end
         burst_beats++;
         if (burst_beats == 8) begin
@@ -615,6 +821,7 @@
                     judge_edges = 1;
             end
             check_handshakes();
+            error_tag_edge();
             check_address();
             check_read_beat();
             if (desc_valid === 1'b1 && desc_ready === 1'b1)
