// Self-checking top-level testbench of Duranta-TLE
`timescale 1ns/1ps
`include "tle_defs.vh"

module duranta_tle_tb;

    import tle_tb_pkg::*;

    // Clocks
    real period_ns = 1.0;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    longint cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The ring clock is asynchronous, so it is kept off the clk edges
    initial begin
        #0.37;
        forever #5.0 ring_clk = ~ring_clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Ports
    // Both resets fall just after time zero, so their asynchronous paths see an edge
    logic          rst_n = 1'b1;
    logic          ring_rst_n = 1'b1;

    initial begin
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
    end
    logic [60:0]   scan_out;
    logic          desc_valid = 1'b0;
    logic          desc_ready;
    logic [95:0]   desc_data = '0;
    logic          m_axi_arvalid;
    logic          m_axi_arready;
    logic [39:0]   m_axi_araddr;
    logic [7:0]    m_axi_arlen;
    logic [2:0]    m_axi_arsize;
    logic [1:0]    m_axi_arburst;
    logic [3:0]    m_axi_arid;
    logic          m_axi_arlock;
    logic [3:0]    m_axi_arcache;
    logic [2:0]    m_axi_arprot;
    logic [3:0]    m_axi_arqos;
    logic          m_axi_rvalid;
    logic          m_axi_rready;
    logic [511:0]  m_axi_rdata;
    logic [1:0]    m_axi_rresp;
    logic [3:0]    m_axi_rid;
    logic          m_axi_rlast;
    logic          replay_req = 1'b0;
    logic          replay_ready;
    logic [1:0]    replay_hint = 2'd0;
    logic          ring_in_valid;
    logic [7:0]    ring_in_data;
    logic          ring_out_valid;
    logic [7:0]    ring_out_data;
    logic [63:0]   edge_valid;
    logic [1023:0] edge_data;

    duranta_tle dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (61'd0),
        .scan_out       (scan_out),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_data      (desc_data),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arid     (m_axi_arid),
        .m_axi_arlock   (m_axi_arlock),
        .m_axi_arcache  (m_axi_arcache),
        .m_axi_arprot   (m_axi_arprot),
        .m_axi_arqos    (m_axi_arqos),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rlast    (m_axi_rlast),
        .replay_req     (replay_req),
        .replay_ready   (replay_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .edge_valid     (edge_valid),
        .edge_data      (edge_data)
    );

    tle_tb_axi_slave u_axi (
        .clk     (clk),
        .rst_n   (rst_n),
        .cycle   (cycle),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .araddr  (m_axi_araddr),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready),
        .rdata   (m_axi_rdata),
        .rresp   (m_axi_rresp),
        .rid     (m_axi_rid),
        .rlast   (m_axi_rlast)
    );

    tle_tb_ring_master u_ring (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .in_valid   (ring_in_valid),
        .in_data    (ring_in_data),
        .out_valid  (ring_out_valid),
        .out_data   (ring_out_data)
    );

    tle_tb_scoreboard u_score (
        .clk          (clk),
        .rst_n        (rst_n),
        .cycle        (cycle),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_data    (desc_data),
        .arvalid      (m_axi_arvalid),
        .arready      (m_axi_arready),
        .araddr       (m_axi_araddr),
        .arlen        (m_axi_arlen),
        .arsize       (m_axi_arsize),
        .arburst      (m_axi_arburst),
        .arid         (m_axi_arid),
        .arlock       (m_axi_arlock),
        .arcache      (m_axi_arcache),
        .arprot       (m_axi_arprot),
        .arqos        (m_axi_arqos),
        .rvalid       (m_axi_rvalid),
        .rready       (m_axi_rready),
        .rresp        (m_axi_rresp),
        .replay_req   (replay_req),
        .replay_ready (replay_ready),
        .replay_hint  (replay_hint),
        .edge_valid   (edge_valid),
        .edge_data    (edge_data)
    );

    // Group clocks at the partitions' clk pins. Parking shows at no port, and sign-off's bench may not
    // look inside the design, so the probe is built only with TLE_TB_PARK_PROBE (the simulator's file
    // list defines it). A run without it reports the parking checks that it skipped. The partitions are
    // macros of the top, so u_group0 to u_group3 and their clk pins keep these names in the netlists.
`ifdef TLE_TB_PARK_PROBE
    localparam bit PARK_PROBE = 1;
    wire [3:0] group_clk = {dut.u_group3.clk, dut.u_group2.clk, dut.u_group1.clk, dut.u_group0.clk};
`else
    localparam bit PARK_PROBE = 0;
    wire [3:0] group_clk = 4'd0;
`endif
    int group_clk_edges [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group_clk
        initial group_clk_edges[g] = 0;
        always @(posedge group_clk[g])
            group_clk_edges[g]++;
    end

    // Every access to node 0 reaches the ERROR_TAG and REVISION checks
    always @(u_ring.noted)
        while (u_ring.notes.size() > 0) begin
            access_note_t note;
            note = u_ring.notes.pop_front();
            if (note.node == 0 && !note.finished)
                u_score.top_access_started(note.write, note.address, note.write_data);
            else if (note.node == 0)
                u_score.top_access_finished(note.write, note.address, note.write_data, note.read_data, note.ok);
        end

    // Run settings
    string test_name = "workload";
    int seed = 1;
    int pattern = PATTERN_RANDOM;
    int errors = 0;
    longint watchdog_cycles = 500000;

    task automatic fail(string text);
        errors++;
        if (errors <= 30)
            $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    endtask

    // Descriptor port, fed from a queue
    logic [95:0] desc_queue [$];
    logic replay_fire = 1'b0;

    always @(posedge clk) begin
        if (desc_valid === 1'b1 && desc_ready === 1'b1 && rst_n === 1'b1 && desc_queue.size() > 0)
            void'(desc_queue.pop_front());
        replay_fire <= replay_req === 1'b1 && replay_ready === 1'b1 && rst_n === 1'b1;
    end

    // Driven after the sequences have had their turn at the falling edge
    always @(negedge clk) begin
        #(period_ns / 8.0);
        if (desc_queue.size() > 0) begin
            desc_valid = 1'b1;
            desc_data = desc_queue[0];
        end else begin
            desc_valid = 1'b0;
            desc_data = {$urandom, $urandom, $urandom};
        end
    end

    // Handshake outputs drop as soon as rst_n is asserted
    always @(negedge rst_n) begin
        #0.01;
        if (cycle > 2 && (desc_ready !== 1'b0 || replay_ready !== 1'b0 ||
                          m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0))
            fail("handshake outputs not low right after rst_n asserted");
    end

    // Sequencer and reset helpers
    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // At a falling edge, cycle is the number of the next rising edge
    task automatic wait_until_cycle(longint target);
        @(negedge clk);
        while (cycle < target)
            @(negedge clk);
    endtask

    function automatic int push_descriptor(descriptor_t d);
        int index;
        index = u_score.tile_count + desc_queue.size();
        desc_queue.push_back(pack_descriptor(d));
        return index;
    endfunction

    task automatic wait_landed(int index);
        @(negedge clk);
        while (u_score.tile_count <= index || u_score.tile_landed[index] < 0)
            @(negedge clk);
    endtask

    bit stream_stop = 0;

    task automatic request_at(longint target, int hint);
        if (stream_stop)
            return;
        if (target < cycle)
            fail($sformatf("bench: request for cycle %0d is late", target));
        wait_until_cycle(target);
        if (stream_stop)
            return;
        if (replay_ready !== 1'b1)
            fail("replay_ready low at a scheduled request");
        replay_req = 1'b1;
        replay_hint = 2'(hint);
        @(negedge clk);
        replay_req = 1'b0;
    endtask

    // Holds replay_req until it is taken; returns the accepting edge
    task automatic request_held(int hint, output longint accepted);
        @(negedge clk);
        replay_req = 1'b1;
        replay_hint = 2'(hint);
        @(negedge clk);
        while (!replay_fire)
            @(negedge clk);
        accepted = cycle - 1;
        replay_req = 1'b0;
    endtask

    task automatic request_stream(longint first, int count, int hint, output longint last);
        for (int k = 0; k < count; k++)
            request_at(first + REQUEST_SPACING * k, hint);
        last = first + REQUEST_SPACING * (count - 1);
    endtask

    task automatic reset_main(int length);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Ring cycles left idle after a ring reset: the nodes take bytes from the
    // third ring_clk edge after release
    int ring_release_wait = 2;

    // Asserted at any phase, held for the minimum of four ring cycles
    task automatic reset_ring(bit garbage);
        ring_rst_n = 1'b0;
        u_ring.garbage = garbage;
        #(RING_RESET_CYCLES * 10.0);
        ring_rst_n = 1'b1;
        u_ring.garbage = 0;
        u_ring.release_input();
        repeat (ring_release_wait) @(posedge ring_clk);
    endtask

    // Ring accesses
    task automatic ring_read(int node, logic [7:0] address, output logic [15:0] value);
        bit ok;
        u_ring.access(node, 1'b0, address, 16'h0000, value, ok, 0);
        if (!ok)
            fail($sformatf("ring read of node %0d address 0x%02h cut", node, address));
    endtask

    task automatic ring_write(int node, logic [7:0] address, logic [15:0] data);
        bit ok;
        logic [15:0] value;
        u_ring.access(node, 1'b1, address, data, value, ok, 0);
        if (!ok)
            fail($sformatf("ring write of node %0d address 0x%02h cut", node, address));
        else if (value !== data && (node == 0 ? address == TOP_AXI_CTRL || address == TOP_PARK_CTRL
                                              : address == GROUP_SCRATCH))
            fail($sformatf("ring write of node %0d address 0x%02h answered %h for %h", node, address, value, data));
    endtask

    task automatic ring_expect(int node, logic [7:0] address, logic [15:0] expected, string name);
        logic [15:0] value;
        ring_read(node, address, value);
        if (value !== expected)
            fail($sformatf("%s (node %0d address 0x%02h) reads %h, expected %h", name, node, address, value, expected));
    endtask

    // Registers against the model, read while the block is quiet
    task automatic check_registers(string when);
        logic [15:0] value;
        logic [15:0] underruns;
        logic [15:0] flags;
        int shared;
        int extra;

        // Requests that met a fresh error response count as either
        shared = u_score.count_error_or_underrun;
        ring_read(0, TOP_UNDERRUN_COUNT, underruns);
        extra = int'(underruns) - u_score.count_underrun;
        if (extra < 0 || extra > shared) begin
            fail($sformatf("%s UNDERRUN_COUNT reads %h, expected %h (%0d more allowed)", when, underruns,
                           16'(u_score.count_underrun), shared));
            extra = extra < 0 ? 0 : shared;
        end
        ring_expect(0, TOP_ERROR_COUNT, 16'(u_score.count_error + shared - extra), {when, " ERROR_COUNT"});
        ring_expect(0, TOP_NO_TILE_COUNT, 16'(u_score.count_no_tile), {when, " NO_TILE_COUNT"});
        ring_expect(0, TOP_REPLAY_COUNT, 16'(u_score.count_replay), {when, " REPLAY_COUNT"});
        ring_read(0, TOP_FLAGS, flags);
        if (extra > 0)
            u_score.flags[FLAG_UNDERRUN] = 1'b1;
        if (extra < shared)
            u_score.flags[FLAG_ERROR] = 1'b1;
        if (flags !== {11'd0, u_score.flags})
            fail($sformatf("%s FLAGS reads %h, expected %h", when, flags, u_score.flags));
        if (u_score.last_tag_known)
            ring_expect(0, TOP_LAST_TAG, {8'd0, u_score.last_tag}, {when, " LAST_TAG"});
        ring_read(0, TOP_ERROR_TAG, value);
        ring_read(0, TOP_REVISION, value);
        for (int g = 0; g < GROUPS; g++) begin
            ring_expect(g + 1, GROUP_REPLAY_COUNT, 16'(u_score.group_replays[g]),
                        $sformatf("%s group %0d REPLAY_COUNT", when, g));
            ring_read(g + 1, GROUP_FILL_COUNT, value);
            if (int'(value) < 128 * u_score.group_tiles_replayed[g] ||
                int'(value) > 128 * u_score.group_tiles_landed[g])
                fail($sformatf("%s group %0d FILL_COUNT %0d, expected %0d to %0d", when, g, value,
                               128 * u_score.group_tiles_replayed[g], 128 * u_score.group_tiles_landed[g]));
            ring_read(g + 1, GROUP_STATUS, value);
            if (value[2] !== 1'b0 || value[15:3] !== 13'd0)
                fail($sformatf("%s group %0d STATUS %h while idle", when, g, value));
        end
    endtask

    // Every register at its reset value
    task automatic check_reset_values(string when);
        logic [15:0] value;
        ring_expect(0, TOP_ID, 16'h7E10, {when, " ID"});
        ring_expect(0, TOP_AXI_CTRL, 16'h0003, {when, " AXI_CTRL"});
        ring_expect(0, TOP_FLAGS, 16'h0000, {when, " FLAGS"});
        ring_expect(0, TOP_UNDERRUN_COUNT, 16'h0000, {when, " UNDERRUN_COUNT"});
        ring_expect(0, TOP_ERROR_COUNT, 16'h0000, {when, " ERROR_COUNT"});
        ring_expect(0, TOP_NO_TILE_COUNT, 16'h0000, {when, " NO_TILE_COUNT"});
        ring_expect(0, TOP_REPLAY_COUNT, 16'h0000, {when, " REPLAY_COUNT"});
        ring_expect(0, TOP_LAST_TAG, 16'h0000, {when, " LAST_TAG"});
        ring_expect(0, TOP_PARK_CTRL, 16'h000F, {when, " PARK_CTRL"});
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, {when, " ERROR_TAG"});
        ring_read(0, TOP_REVISION, value);
        for (int g = 0; g < GROUPS; g++) begin
            ring_expect(g + 1, GROUP_ID, 16'h7E11, $sformatf("%s group %0d ID", when, g));
            ring_expect(g + 1, GROUP_SCRATCH, 16'h0000, $sformatf("%s group %0d SCRATCH", when, g));
            ring_expect(g + 1, GROUP_STATUS, 16'h0000, $sformatf("%s group %0d STATUS", when, g));
            ring_expect(g + 1, GROUP_REPLAY_COUNT, 16'h0000, $sformatf("%s group %0d REPLAY_COUNT", when, g));
            ring_expect(g + 1, GROUP_FILL_COUNT, 16'h0000, $sformatf("%s group %0d FILL_COUNT", when, g));
        end
    endtask

    // Parking: with the block idle and no ring access in flight, every group that PARK_CTRL allows to
    // park must have its clock stopped, and every other group must have it running. No time is given
    // for the gate to close, so the bench allows PARK_SETTLE_CYCLES from the last access.
    localparam int PARK_SETTLE_CYCLES = 200;
    localparam int PARK_WINDOW_CYCLES = 100;
    int park_checks = 0;
    int park_checks_skipped = 0;

    task automatic check_parking(string when);
        logic [15:0] allowed;
        int counted [GROUPS];
        int edges;
        if (!PARK_PROBE) begin
            park_checks_skipped++;
            return;
        end
        ring_read(0, TOP_PARK_CTRL, allowed);
        wait_cycles(PARK_SETTLE_CYCLES);
        counted = group_clk_edges;
        wait_cycles(PARK_WINDOW_CYCLES);
        for (int g = 0; g < GROUPS; g++) begin
            edges = group_clk_edges[g] - counted[g];
            if (allowed[g] && edges != 0)
                fail($sformatf("group %0d not parked %s: %0d clock edges in %0d idle cycles, PARK_CTRL %h",
                               g, when, edges, PARK_WINDOW_CYCLES, allowed));
            else if (!allowed[g] && edges < PARK_WINDOW_CYCLES - 1)
                fail($sformatf("group %0d parked %s although PARK_CTRL %h does not allow it: %0d clock edges in %0d cycles",
                               g, when, allowed, edges, PARK_WINDOW_CYCLES));
        end
        park_checks++;
    endtask

    // Edge quiet and every fill drained
    task automatic wait_quiet();
        longint deadline;
        deadline = u_score.last_accept + LATENCY + LANES + ROWS + 600;
        if (deadline < cycle + 600)
            deadline = cycle + 600;
        wait_until_cycle(deadline);
    endtask

    // Tile descriptors
    function automatic logic [39:0] tile_base(int index);
        logic [63:0] value;
        value = (64'(index) * 64'd7919 + 64'd104729) * 64'd4096 + 64'h3_0000_0000;
        return value[39:0];
    endfunction

    function automatic descriptor_t tile(int index, int layout, int mask, bit transpose, int replays);
        return make_descriptor(tile_base(index), layout, mask, transpose, replays, index + 1, 16 + index % 7);
    endfunction

    // Full-rate stream: tiles pushed at once, requests on a fixed 128-cycle schedule
    task automatic full_rate_stream(descriptor_t tiles [$], output longint first, output longint last,
                                    input int hint);
        int first_index;
        int total;
        total = 0;
        first_index = -1;
        foreach (tiles[k]) begin
            int index;
            index = push_descriptor(tiles[k]);
            if (first_index < 0)
                first_index = index;
            total += int'(tiles[k].replays_minus_one) + 1;
        end
        wait_landed(first_index);
        wait_cycles(400);
        first = cycle + 2;
        request_stream(first, total, hint, last);
    endtask

    // Each tile requested only once it is surely staged, so data is judged apart from throughput
    task automatic relaxed_stream(descriptor_t tiles [$]);
        int indices [$];
        longint last_requests [$];
        longint accepted;
        foreach (tiles[k])
            indices.push_back(push_descriptor(tiles[k]));
        foreach (tiles[k]) begin
            if (!descriptor_is_bad(tiles[k], `TLE_LAYOUTS))
                wait_landed(indices[k]);
            wait_cycles(400);
            if (k >= 2)
                wait_until_cycle(last_requests[k - 2] + 700);
            request_held(HINT_AUTO, accepted);
            for (int replay = 1; replay <= int'(tiles[k].replays_minus_one); replay++)
                request_at(accepted + REQUEST_SPACING * replay, HINT_AUTO);
            last_requests.push_back(accepted + REQUEST_SPACING * int'(tiles[k].replays_minus_one));
        end
    endtask

    task automatic check_busy(longint first, longint last, string name);
        int busy;
        wait_until_cycle(last + LATENCY + ROWS + 1);
        busy = u_score.edge_busy_pct(first + LATENCY, last + LATENCY + ROWS - 1);
        if (busy != 100)
            fail($sformatf("%s: lane 0 busy %0d%% of the stream", name, busy));
    endtask

    // Pushes the tiles of one case and returns the edge that took the first of them
    task automatic push_tiles(descriptor_t tiles [$], output int first_index, output longint origin);
        first_index = u_score.tile_count + desc_queue.size();
        foreach (tiles[k])
            void'(push_descriptor(tiles[k]));
        @(negedge clk);
        while (u_score.tile_count <= first_index)
            @(negedge clk);
        origin = u_score.tile_accepted[first_index];
    endtask

    function automatic int total_replays(descriptor_t tiles [$]);
        int total = 0;
        foreach (tiles[k])
            total += int'(tiles[k].replays_minus_one) + 1;
        return total;
    endfunction

    // Outcome of the latest request, once its first lane has shown it
    task automatic last_outcome(output int outcome);
        int r;
        r = u_score.request_count - 1;
        wait_cycles(LATENCY + 16 * u_score.request_first_group[r] + 4);
        outcome = u_score.request_outcome[r];
    endtask

    task automatic restart();
        desc_queue.delete();
        reset_main(RESET_CYCLES);
        wait_cycles(20);
    endtask

    // From reset, the first edge after the first descriptor at which a request replays the first tile.
    // The search steps by 16 edges and then by one, and every trial starts from a reset so that the
    // fetch runs exactly as it will for the stream.
    task automatic find_staged_edge(descriptor_t tiles [$], int earliest, output int offset);
        int step;
        int index;
        int outcome;
        longint origin;
        offset = earliest;
        step = 16;
        for (int trial = 0; trial < 200; trial++) begin
            restart();
            push_tiles(tiles, index, origin);
            request_at(origin + offset, HINT_AUTO);
            last_outcome(outcome);
            if (outcome == OUTCOME_REPLAY) begin
                if (offset == earliest) begin
                    fail($sformatf("bench: first tile already staged at edge %0d of the search", offset));
                    return;
                end
                if (step == 1) begin
                    $display("INFO first tile of mask %b staged from edge %0d after its descriptor",
                             tiles[0].mask, offset);
                    return;
                end
                offset -= step - 1;
                step = 1;
            end else begin
                offset += step;
            end
        end
        fail("bench: the first tile never became staged in the search");
    endtask

    // Requests every 128 cycles from origin + offset; those from index replay_from on must replay
    task automatic stream_at(longint start, int count, int replay_from, output longint last);
        for (int k = 0; k < count; k++)
            request_at(start + REQUEST_SPACING * k, k >= replay_from ? HINT_REPLAY : HINT_AUTO);
        last = start + REQUEST_SPACING * (count - 1);
    endtask

    // A stream from reset whose first request comes at the first staged edge
    task automatic staged_stream(descriptor_t tiles [$], int offset, int replay_from, string name);
        int index;
        longint origin;
        longint last;
        int underruns;
        restart();
        underruns = u_score.underruns_seen;
        push_tiles(tiles, index, origin);
        stream_at(origin + offset, total_replays(tiles), replay_from, last);
        if (tiles[0].mask[0] && replay_from < total_replays(tiles))
            check_busy(origin + offset, last, name);
        wait_quiet();
        $display("INFO %s: %0d requests underran", name, u_score.underruns_seen - underruns);
    endtask

    // Sustained workload (R1): four groups, transposed, two replays, R at full rate
    task automatic test_workload();
        descriptor_t tiles [$];
        int count;
        int layout;
        longint first;
        longint last;
        longint end_cycle;
        if (!$value$plusargs("tiles=%d", count))
            count = 10;
        if (!$value$plusargs("layout=%d", layout))
            layout = 0;
        $display("INFO workload of %0d tiles, layout %0d, data pattern %0d, AXI latency %0d",
                 count, layout, pattern, u_axi.latency);
        for (int k = 0; k < count; k++)
            tiles.push_back(tile(k, layout, 4'hF, 1'b1, 2));
        full_rate_stream(tiles, first, last, HINT_REPLAY);
        end_cycle = last + LATENCY + LANES - 1 + ROWS;
        wait_until_cycle(end_cycle + 1);
        $display("FIGURE edge_busy_pct %0d", u_score.edge_busy_pct(first + LATENCY, last + LATENCY + ROWS - 1));
        $display("FIGURE workload_start_ns %0d", longint'((real'(first) + 0.5) * period_ns));
        $display("FIGURE workload_end_ns %0d", longint'((real'(end_cycle) + 0.5) * period_ns));
        $display("FIGURE cycles %0d", end_cycle - first);
        wait_quiet();
        check_registers("after the workload");
    endtask

    // Forward and transposed tiles back to back (R2)
    task automatic test_mixed();
        descriptor_t tiles [$];
        bit order [10] = '{0, 1, 1, 0, 0, 1, 0, 1, 1, 0};
        int latencies [2] = '{16, 50};
        longint first;
        longint last;
        for (int k = 0; k < 10; k++)
            tiles.push_back(tile(k, k % `TLE_LAYOUTS, 4'hF, order[k], 2));
        full_rate_stream(tiles, first, last, HINT_REPLAY);
        check_busy(first, last, "forward and transposed mix");
        wait_quiet();
        check_registers("after the mix");

        // Read latency at four groups: from the first staging edge, at read latencies of 16 and 50, no
        // request after the first tile may underrun
        foreach (latencies[n]) begin
            int offset;
            tiles.delete();
            for (int k = 0; k < 10; k++)
                tiles.push_back(tile(300 + 10 * n + k, (k + n) % `TLE_LAYOUTS, 4'hF, order[k], 2));
            u_axi.latency = latencies[n];
            find_staged_edge(tiles, 120, offset);
            staged_stream(tiles, offset, 2, $sformatf("four groups at read latency %0d", latencies[n]));
        end
        u_axi.latency = 10;
        check_registers("after the read latency streams");
    endtask

    // Prep on top of the last replay's head rows: A and B of group 1, B's block 0 written long before A's
    // last request, so B's prep waits only for that replay. Rows 0 to 3 of A's last replay must be A's.
    task automatic prep_after_last_replay(int base_index);
        int offsets [6] = '{330, 338, 346, 350, 354, 370};
        descriptor_t tiles [$];
        int index;
        longint origin;
        for (int trial = 0; trial < 6; trial++) begin
            tiles.delete();
            for (int k = 0; k < 2; k++)
                tiles.push_back(tile(base_index + 2 * trial + k, (trial + 3 * k) % `TLE_LAYOUTS, 4'b0010,
                                     (trial + k) % 2, 2));
            push_tiles(tiles, index, origin);
            request_at(origin + offsets[trial], HINT_AUTO);
            request_at(origin + offsets[trial] + REQUEST_SPACING, HINT_REPLAY);
            request_at(origin + offsets[trial] + REQUEST_SPACING * 2, HINT_AUTO);
            request_at(origin + offsets[trial] + REQUEST_SPACING * 3, HINT_AUTO);
            wait_quiet();
        end
    endtask

    // Prep waiting for a replay that never starts: A (0011, one replay) underruns while fetching, B (0011,
    // two replays) underruns twice, and C (0001) lies in A's set of group 0. C and a later tile D of both
    // groups must still get their preps, so once they are surely staged they replay their own rows.
    task automatic prep_after_underruns(int base_index);
        descriptor_t tiles [$];
        int index;
        int late_index;
        longint origin;
        longint first;
        longint accepted;
        for (int trial = 0; trial < 5; trial++) begin
            tiles.delete();
            tiles.push_back(tile(base_index + 4 * trial, trial % `TLE_LAYOUTS, 4'b0011, trial % 2, 1));
            tiles.push_back(tile(base_index + 4 * trial + 1, (trial + 1) % `TLE_LAYOUTS, 4'b0011, 1'b1, 2));
            tiles.push_back(tile(base_index + 4 * trial + 2, (trial + 2) % `TLE_LAYOUTS, 4'b0001, 1'b0, 2));
            push_tiles(tiles, index, origin);
            first = origin + 24 + 24 * trial;
            request_at(first, HINT_UNDERRUN);
            request_at(first + REQUEST_SPACING, HINT_AUTO);
            request_at(first + REQUEST_SPACING * 2, HINT_AUTO);
            if (trial < 4) begin
                request_at(first + REQUEST_SPACING * (3 + trial), HINT_AUTO);
                request_at(first + REQUEST_SPACING * (4 + trial), HINT_AUTO);
            end else begin
                request_at(first + REQUEST_SPACING * 8, HINT_REPLAY);
                request_at(first + REQUEST_SPACING * 9, HINT_REPLAY);
            end
            late_index = push_descriptor(tile(base_index + 4 * trial + 3, (trial + 3) % `TLE_LAYOUTS, 4'b0011,
                                              trial % 2, 2));
            wait_landed(late_index);
            wait_cycles(700);
            request_held(HINT_REPLAY, accepted);
            request_at(accepted + REQUEST_SPACING, HINT_REPLAY);
            wait_quiet();
        end
    endtask

    // One-, two- and three-group masks, each run at full rate
    task automatic test_masks();
        int masks [9] = '{4'b0001, 4'b0111, 4'b0010, 4'b0011, 4'b1100, 4'b0101, 4'b1000, 4'b1011, 4'b1110};
        int counts [9] = '{3, 4, 2, 3, 2, 2, 2, 2, 2};
        int index;
        longint first;
        longint last;
        index = 0;
        for (int block = 0; block < 9; block++) begin
            descriptor_t tiles [$];
            for (int k = 0; k < counts[block]; k++) begin
                tiles.push_back(tile(index, index % `TLE_LAYOUTS, masks[block], (index % 3) != 1, 2));
                index++;
            end
            full_rate_stream(tiles, first, last, HINT_REPLAY);
            if (masks[block][0])
                check_busy(first, last, $sformatf("mask %b", 4'(masks[block])));
            wait_until_cycle(last + LATENCY + LANES + ROWS);
        end
        wait_quiet();
        check_registers("after the masks");

        // Prep timing cases at a read latency of 16
        u_axi.latency = 16;
        prep_after_last_replay(60);
        check_registers("after the preps behind a last replay");
        prep_after_underruns(80);
        check_registers("after the preps behind underruns");
        u_axi.latency = 10;
    endtask

    // Every supported layout, an unsupported one, and a tile that wraps at 2^40
    task automatic test_layouts();
        descriptor_t tiles [$];
        descriptor_t wrapped;
        for (int m = 0; m < `TLE_LAYOUTS; m++) begin
            tiles.push_back(tile(m, m, 4'hF, m % 2, 2));
            if (m == 2 && `TLE_LAYOUTS < 16)
                tiles.push_back(tile(40, `TLE_LAYOUTS, 4'hF, 1'b0, 2));
        end
        wrapped = make_descriptor(40'hFF_FFFF_F000, 5 % `TLE_LAYOUTS, 4'hF, 1'b0, 2, 8'hEE, 3);
        tiles.push_back(wrapped);
        wrapped = make_descriptor(40'hFF_FFFF_FE00, 1, 4'hF, 1'b1, 2, 8'hED, 16'hFFFF);
        tiles.push_back(wrapped);
        relaxed_stream(tiles);
        wait_quiet();
        check_registers("after the layouts");
        if (u_score.replays_seen != 2 * (tiles.size() - (`TLE_LAYOUTS < 16 ? 1 : 0)))
            fail($sformatf("%0d of the layout tiles' requests replayed", u_score.replays_seen));
    endtask

    // Bad descriptors, error responses, held-off data, no tile and underrun (R5, R6)
    task automatic test_errors();
        descriptor_t d;
        longint accepted;
        logic [15:0] value;
        int good_first;
        int slverr_tile;
        int decerr_tile;
        int good_last;
        int held_tile;
        int accepted_before;

        // A request before any descriptor finds no tile
        wait_cycles(40);
        request_held(HINT_AUTO, accepted);

        // Queue and table take eight descriptors without a request
        accepted_before = u_score.tile_count;
        good_first = push_descriptor(tile(0, 0, 4'hF, 1'b1, 2));
        d = tile(1, 0, 4'h0, 1'b0, 1);
        void'(push_descriptor(d));
        d = tile(2, `TLE_LAYOUTS < 16 ? `TLE_LAYOUTS : 0, 4'hF, 1'b0, 2);
        if (`TLE_LAYOUTS == 16)
            d.mask = 4'h0;
        void'(push_descriptor(d));
        d = tile(3, 1, 4'hF, 1'b0, 1);
        d.reserved_low = 3'b100;
        void'(push_descriptor(d));
        d = tile(4, 1, 4'hF, 1'b1, 1);
        d.reserved_high = 16'h0100;
        void'(push_descriptor(d));

        // R6: misaligned base of a transposed tile must never be fetched
        d = tile(5, 0, 4'hF, 1'b1, 2);
        d.base = (tile_base(5) & ~40'h1FF) | 40'h1C0;
        void'(push_descriptor(d));

        slverr_tile = push_descriptor(tile(6, 2, 4'hF, 1'b0, 2));
        u_axi.add_error(fetch_address(tile(6, 2, 4'hF, 1'b0, 2), 3, 2), 5, 2'b10);
        decerr_tile = push_descriptor(tile(7, 3, 4'b0110, 1'b1, 1));
        u_axi.add_error(fetch_address(tile(7, 3, 4'b0110, 1'b1, 1), 7, 2), 7, 2'b11);
        good_last = push_descriptor(tile(8, 4 % `TLE_LAYOUTS, 4'hF, 1'b1, 2));

        wait_cycles(300);
        if (u_score.tile_count - accepted_before != 8)
            fail($sformatf("%0d descriptors taken without a request, expected 8", u_score.tile_count - accepted_before));

        // Requests walk the table in order whatever each tile holds
        wait_landed(good_first);
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        for (int k = 0; k < 8; k++)
            request_at(accepted + REQUEST_SPACING * (k + 1), HINT_AUTO);
        wait_landed(slverr_tile);
        wait_cycles(50);
        request_held(HINT_AUTO, accepted);
        request_at(accepted + REQUEST_SPACING, HINT_AUTO);
        wait_landed(decerr_tile);
        wait_cycles(50);
        request_held(HINT_AUTO, accepted);
        wait_landed(good_last);
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        request_at(accepted + REQUEST_SPACING, HINT_AUTO);

        // R5: data held off for 300 cycles, the first request underruns and takes a replay
        u_axi.hold_until = cycle + 300;
        held_tile = push_descriptor(tile(9, 1, 4'hF, 1'b0, 2));
        void'(push_descriptor(tile(10, 6 % `TLE_LAYOUTS, 4'b1001, 1'b1, 2)));
        wait_cycles(150);
        request_held(HINT_UNDERRUN, accepted);
        wait_landed(held_tile);
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        wait_landed(held_tile + 1);
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        request_at(accepted + REQUEST_SPACING, HINT_AUTO);

        // A descriptor taken in the cycle of a request is not seen by it
        wait_cycles(300);
        @(negedge clk);
        held_tile = u_score.tile_count;
        desc_queue.push_back(pack_descriptor(tile(11, 0, 4'b0100, 1'b0, 1)));
        replay_req = 1'b1;
        replay_hint = HINT_AUTO;
        @(negedge clk);
        replay_req = 1'b0;
        if (u_score.request_outcome[u_score.request_count - 1] != OUTCOME_NO_TILE ||
            u_score.tile_accepted[held_tile] != u_score.request_cycle[u_score.request_count - 1])
            fail("bench: descriptor and request did not meet in one cycle");
        wait_landed(held_tile);
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        wait_quiet();
        check_registers("after the errors");

        // FLAGS clear by writing ones, counters by any write
        ring_write(0, TOP_FLAGS, 16'h0002);
        ring_read(0, TOP_FLAGS, value);
        u_score.flags[FLAG_ERROR] = 1'b0;
        if (value !== {11'd0, u_score.flags})
            fail($sformatf("FLAGS %h after clearing ERROR, expected %h", value, u_score.flags));
        ring_write(0, TOP_FLAGS, 16'h001F);
        u_score.flags = 5'd0;
        ring_expect(0, TOP_FLAGS, 16'h0000, "FLAGS after clearing all");
        ring_write(0, TOP_UNDERRUN_COUNT, 16'h1234);
        u_score.count_underrun = 0;
        ring_write(0, TOP_ERROR_COUNT, 16'h0000);
        u_score.count_error = 0;
        ring_write(0, TOP_NO_TILE_COUNT, 16'h0001);
        u_score.count_no_tile = 0;
        check_registers("after clearing");
        if (u_score.most_outstanding < 2)
            fail("bench: the fetch never had two bursts outstanding");

        r_stalls_at_full_load();
        error_tag_cases();
        queue_charges();
    endtask

    // A descriptor taken exactly at an edge, pushed at the falling edge before it
    task automatic accept_at(descriptor_t d, longint taken_at, output int index);
        wait_until_cycle(taken_at);
        index = push_descriptor(d);
        @(negedge clk);
        if (u_score.tile_count <= index || u_score.tile_accepted[index] != taken_at)
            fail($sformatf("bench: descriptor %0d not taken at edge %0d", index, taken_at));
    endtask

    // Counters and LAST_TAG against given values, and the model against the same values
    task automatic expect_counts(string when, int underruns, int errors, int no_tiles, int replays, logic [7:0] tag);
        if (u_score.count_underrun != underruns || u_score.count_error != errors ||
            u_score.count_no_tile != no_tiles || u_score.count_replay != replays || u_score.last_tag !== tag)
            fail($sformatf("bench: model counts %0d underruns, %0d errors, %0d without a tile, %0d replays, tag %h %s",
                           u_score.count_underrun, u_score.count_error, u_score.count_no_tile, u_score.count_replay,
                           u_score.last_tag, when));
        ring_expect(0, TOP_UNDERRUN_COUNT, 16'(underruns), {when, " UNDERRUN_COUNT"});
        ring_expect(0, TOP_ERROR_COUNT, 16'(errors), {when, " ERROR_COUNT"});
        ring_expect(0, TOP_NO_TILE_COUNT, 16'(no_tiles), {when, " NO_TILE_COUNT"});
        ring_expect(0, TOP_REPLAY_COUNT, 16'(replays), {when, " REPLAY_COUNT"});
        ring_expect(0, TOP_LAST_TAG, {8'd0, tag}, {when, " LAST_TAG"});
    endtask

    // Bursts of a case: the first tile of the list and next fetched whole, the other tiles of the list
    // none, and late whole or none
    task automatic expect_bursts(string when, int tiles [$], int late, bit late_fetched, int next);
        int expected;
        int index;
        for (int k = 0; k < tiles.size() + (next == late ? 1 : 2); k++) begin
            index = k < tiles.size() ? tiles[k] : k == tiles.size() ? late : next;
            expected = 0;
            if (k == 0 || k == tiles.size() + 1 || (k == tiles.size() && late_fetched))
                expected = 8 * group_count(u_score.tile_descriptor[index].mask);
            if (u_score.tile_bursts_issued[index] != expected)
                fail($sformatf("%s: %0d bursts of tile %0d, expected %0d", when, u_score.tile_bursts_issued[index],
                               index, expected));
        end
    endtask

    // A table of four tiles without replays left. A (one replay) is requested while its first bursts wait
    // for R, which comes latency cycles after each AR handshake. B, C and D (one replay each) are taken
    // while A still fetches and requested at once, so the fetch gives them up, but they keep their entries
    // behind A. Edges count from A's handshake, and the next request is due at origin + 524.
    task automatic spent_table(int mask, int latency, int base_index, output int tiles [$], output longint origin);
        descriptor_t first [$];
        int index;
        longint taken [3] = '{114, 242, 370};
        restart();
        u_axi.latency = latency;
        tiles.delete();
        first.push_back(tile(base_index, 0, mask, 1'b0, 1));
        push_tiles(first, index, origin);
        tiles.push_back(index);
        request_at(origin + 12, HINT_UNDERRUN);
        if (!u_score.tile_issued[index])
            fail("bench: the first tile of a full table had no burst out at its request");
        for (int k = 0; k < 3; k++) begin
            accept_at(tile(base_index + 1 + k, (k + 1) % `TLE_LAYOUTS, mask, k % 2, 1), origin + taken[k], index);
            tiles.push_back(index);
            request_at(origin + taken[k] + 26, HINT_UNDERRUN);
        end
    endtask

    // A request while A has not landed, so that A to D still hold the table and later descriptors wait
    // in the queue
    task automatic queued_request(int first, longint at);
        request_at(at, HINT_AUTO);
        if (u_score.tile_landed[first] >= 0)
            fail($sformatf("bench: tile %0d landed before the request at %0d", first, at));
    endtask

    // The tile after a case, requested once surely staged, must replay its own rows
    task automatic replay_after(int index, string when);
        longint accepted;
        int r;
        u_axi.latency = 10;
        for (int k = 0; k < 5000 && u_score.tile_landed[index] < 0; k++)
            @(negedge clk);
        if (u_score.tile_landed[index] < 0) begin
            fail($sformatf("tile %0d not landed within 5000 cycles (%s)", index, when));
            return;
        end
        wait_cycles(700);
        request_held(HINT_AUTO, accepted);
        r = u_score.request_count - 1;
        if (u_score.request_tile[r] != index || u_score.request_outcome[r] != OUTCOME_REPLAY)
            fail($sformatf("bench: request %0d %s predicted for tile %0d with outcome %0d, expected a replay of tile %0d",
                           r, when, u_score.request_tile[r], u_score.request_outcome[r], index));
    endtask

    // Requests charged to descriptors that wait in the queue behind a table of tiles without replays.
    // Where late and next differ, all replays of late are charged in the queue, so it is never fetched,
    // and next replays once it is staged. Where they are one descriptor, it enters the table with one
    // replay left and a request after that replay finds no tile.
    task automatic queue_charges();
        string names [5] = '{"four-group tiles queued behind a full table", "one-group tiles queued behind a full table",
                             "three charges of a queued descriptor", "a bad descriptor queued behind a full table",
                             "a descriptor taken in the cycle of a request"};
        int underruns [5] = '{6, 6, 7, 5, 8};
        int error_counts [5] = '{0, 0, 0, 1, 0};
        int no_tiles [5] = '{0, 0, 0, 0, 1};
        int tiles [$];
        longint origin;
        longint accepted;
        int late;
        int next;
        descriptor_t d;
        for (int c = 0; c < 5; c++) begin
            spent_table(c == 1 ? 4'h1 : 4'hF, c == 1 ? 700 : 300, 700 + 10 * c, tiles, origin);
            case (c)
                // E (one replay) and F wait in the queue, E takes the request at 524 and F the next one
                0: begin
                    accept_at(tile(704, 0, 4'hF, 1'b0, 1), origin + 458, late);
                    accept_at(tile(705, 3 % `TLE_LAYOUTS, 4'hF, 1'b1, 2), origin + 490, next);
                    queued_request(tiles[0], origin + 524);
                    ring_expect(0, TOP_LAST_TAG, {8'd0, 8'(704 + 1)}, {"LAST_TAG after a request with ", names[c]});
                    queued_request(tiles[0], origin + 908);
                end

                // One-group tiles and R 700 cycles after each handshake: B, C and D are given up at their
                // requests but stay behind A, whose beats have not come, and E waits in the queue
                1: begin
                    accept_at(tile(714, 2 % `TLE_LAYOUTS, 4'h1, 1'b0, 1), origin + 438, late);
                    queued_request(tiles[0], origin + 524);
                    accept_at(tile(715, 1, 4'h1, 1'b1, 2), origin + 540, next);
                    queued_request(tiles[0], origin + 652);
                end

                // E of four replays is charged three times in the queue, enters the table with the last
                // one and replays it
                2: begin
                    accept_at(tile(724, 5 % `TLE_LAYOUTS, 4'hF, 1'b1, 4), origin + 458, late);
                    next = late;
                    for (int k = 0; k < 3; k++)
                        queued_request(tiles[0], origin + 524 + REQUEST_SPACING * k);
                end

                // A bad E counts an error in the queue, and F takes the request after
                3: begin
                    d = tile(734, 0, 4'hF, 1'b0, 1);
                    d.base[8:0] = 9'h100;
                    accept_at(d, origin + 458, late);
                    queued_request(tiles[0], origin + 524);
                    accept_at(tile(735, 6 % `TLE_LAYOUTS, 4'hF, 1'b0, 2), origin + 540, next);
                    queued_request(tiles[0], origin + 652);
                end

                // X, Y and Z are charged in the queue, then E (two replays) is taken in the cycle of a
                // request, which finds no tile, and the next request is charged to E in the queue
                default: begin
                    wait_until_cycle(origin + 458);
                    for (int k = 0; k < 3; k++)
                        tiles.push_back(push_descriptor(tile(744 + k, k % `TLE_LAYOUTS, 4'hF, k % 2, 1)));
                    wait_cycles(4);
                    if (u_score.tile_count != tiles[6] + 1)
                        fail("bench: three descriptors behind a full table not taken");
                    for (int k = 0; k < 3; k++)
                        queued_request(tiles[0], origin + 524 + REQUEST_SPACING * k);
                    fork
                        accept_at(tile(747, 1, 4'hF, 1'b1, 2), origin + 908, late);
                        queued_request(tiles[0], origin + 908);
                    join
                    if (u_score.request_cycle[u_score.request_count - 1] != u_score.tile_accepted[late])
                        fail("bench: descriptor and request did not meet in one cycle behind a full table");
                    next = late;
                    queued_request(tiles[0], origin + 1036);
                end
            endcase
            expect_counts({"with ", names[c]}, underruns[c], error_counts[c], no_tiles[c], 0,
                          u_score.tile_descriptor[next].tag);

            // The next tile replays once staged, and where it is late a request after that finds nothing
            replay_after(next, {"after ", names[c]});
            if (next == late) begin
                wait_cycles(REQUEST_SPACING);
                request_held(HINT_AUTO, accepted);
            end
            wait_quiet();
            expect_counts({"after ", names[c]}, underruns[c], error_counts[c], no_tiles[c] + (next == late ? 1 : 0), 1,
                          u_score.tile_descriptor[next].tag);
            expect_bursts(names[c], tiles, late, next == late, next);
            check_registers({"after ", names[c]});
        end
        u_axi.latency = 10;
        queue_head_race();
        $display("INFO requests charged in the queue: %0d tiles given up by the fetch", u_score.tiles_given_up);
    endtask

    // Table of four one-group tiles whose single replays are charged while R is held, and E of two replays
    // behind them in the queue. A's late beats set the edge at which the table frees an entry for E.
    task automatic full_table_for_race(int base_index, output int late, output longint origin);
        descriptor_t tiles [$];
        int index;
        restart();
        u_axi.hold_until = cycle + 450;
        for (int k = 0; k < 5; k++)
            tiles.push_back(tile(base_index + k, k % `TLE_LAYOUTS, 4'h1, k % 2, k < 4 ? 1 : 2));
        push_tiles(tiles, index, origin);
        late = index + 4;
        for (int k = 0; k < 4; k++)
            request_at(origin + 12 + REQUEST_SPACING * k, HINT_UNDERRUN);
    endtask

    // A request swept over the edges before E's first burst, one of which meets E as it moves from the
    // queue into the table. E loses one replay wherever it is, so its second request replays and the third
    // finds no tile.
    task automatic queue_head_race();
        int late;
        longint origin;
        longint first_burst;
        longint accepted;
        full_table_for_race(760, late, origin);
        for (int k = 0; k < 2000 && !u_score.tile_issued[late]; k++)
            @(negedge clk);
        first_burst = cycle - origin;
        if (!u_score.tile_issued[late] || first_burst < 524 + 20) begin
            fail($sformatf("bench: first burst of the queued tile %0d edges after the first descriptor", first_burst));
            return;
        end
        for (int lead = 1; lead <= 16; lead++) begin
            full_table_for_race(760, late, origin);
            request_at(origin + first_burst - lead, HINT_AUTO);
            if (u_score.request_tile[u_score.request_count - 1] != late)
                fail($sformatf("bench: request %0d edges before the first burst not charged to the queued tile", lead));
            replay_after(late, "for the second replay of a tile met by a request on its way into the table");
            wait_cycles(REQUEST_SPACING);
            request_held(HINT_AUTO, accepted);
            if (u_score.request_outcome[u_score.request_count - 1] != OUTCOME_NO_TILE)
                fail("bench: a third request for a tile of two replays found a tile");
            wait_cycles(LATENCY + LANES + 20);
        end
        wait_quiet();
        check_registers("after requests that met a tile on its way into the table");
    endtask

    // R stalls of 16, 17, 60 and 150 cycles in one full-load stream, each started at a request so that
    // it holds back the tile requested next. The scoreboard predicts every request from the cycles lost
    // and the pauses; the pauses after 16 and 17 cycles and the last after 60 and 150 leave the lag at
    // exactly the slack, and the pause of 43 one short of it.
    task automatic r_stalls_at_full_load();
        int stall_at [int] = '{5: 16, 9: 17, 17: 60, 27: 150};
        int pause_before [int] = '{8: 16, 14: 1, 16: 16, 22: 43, 24: 1, 26: 16, 32: 134};
        int count = 17;
        descriptor_t tiles [$];
        longint schedule [$];
        longint first;
        int index;
        int underruns;

        ring_write(0, TOP_FLAGS, 16'h001F);
        u_score.flags = 5'd0;
        ring_write(0, TOP_UNDERRUN_COUNT, 16'h0000);
        u_score.count_underrun = 0;
        underruns = u_score.underruns_seen;

        for (int k = 0; k < count; k++)
            tiles.push_back(tile(400 + k, k % `TLE_LAYOUTS, 4'hF, 1'b1, 2));
        index = u_score.tile_count;
        foreach (tiles[k])
            void'(push_descriptor(tiles[k]));
        wait_landed(index);
        wait_cycles(400);
        first = cycle + 2;
        schedule.push_back(first);
        for (int k = 1; k < 2 * count; k++)
            schedule.push_back(schedule[k - 1] + REQUEST_SPACING + (pause_before.exists(k) ? pause_before[k] : 0));

        fork
            foreach (schedule[k])
                request_at(schedule[k], HINT_AUTO);

            // The model starts once the fetch runs without gaps
            begin
                wait_until_cycle(schedule[3] + 1);
                u_score.stall_cycles = 0;
                u_score.pause_cycles = 0;
                u_score.stall_model = 1;
                foreach (stall_at[k]) begin
                    wait_until_cycle(schedule[k]);
                    u_axi.stall_left = stall_at[k];
                end
            end

            // Counter and flag between the phases, while no request is being decided
            begin
                wait_until_cycle(schedule[7] + 20);
                ring_expect(0, TOP_UNDERRUN_COUNT, 16'h0000, "UNDERRUN_COUNT after an R stall of 16 cycles");
                ring_expect(0, TOP_FLAGS, 16'h0000, "FLAGS after an R stall of 16 cycles");
                wait_until_cycle(schedule[14] + 20);
                ring_expect(0, TOP_UNDERRUN_COUNT, 16'(u_score.count_underrun), "UNDERRUN_COUNT after an R stall of 17 cycles");
                ring_expect(0, TOP_FLAGS, 16'h0001, "FLAGS after an R stall of 17 cycles");
            end
        join
        wait_quiet();
        u_score.stall_model = 0;
        $display("INFO R stalls at full load: %0d requests underran", u_score.underruns_seen - underruns);
        if (u_score.underruns_seen - underruns != 9)
            fail($sformatf("bench: the R stalls cost %0d requests, expected 9", u_score.underruns_seen - underruns));
        check_registers("after the R stalls at full load");
    endtask

    // ERROR_TAG cases use tiles of group 0 with one replay each, fetched without a request
    function automatic descriptor_t tag_tile(int index);
        return tile(index, index % `TLE_LAYOUTS, 4'b0001, index % 2, 1);
    endfunction

    // A bad descriptor of each kind in turn
    function automatic descriptor_t bad_tile(int index);
        descriptor_t d;
        d = tag_tile(index);
        case (index % 5)
            0: d.base[8:0] = 9'h040;
            1: d.reserved_low = 3'b001;
            2: d.mask = 4'h0;
            3: d.reserved_high = 16'h8000;
            default: if (`TLE_LAYOUTS < 16) d.layout = 4'(`TLE_LAYOUTS); else d.mask = 4'h0;
        endcase
        return d;
    endfunction

    // Each cause, two errored beats of one tile, writes with and without bit 15, and the resets. Every
    // tag here has bit 7 clear, so a write-back of a value read has bit 15 set and bit 7 clear. Each
    // write meets a fresh capture, so that a wrong clear shows at that write.
    task automatic error_tag_causes();
        logic [15:0] writes [4] = '{16'h0000, 16'h7FFF, 16'h0080, 16'h8000};
        descriptor_t d;
        logic [15:0] held;
        logic [15:0] value;
        int index;

        restart();
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after rst_n");
        ring_write(0, TOP_ERROR_TAG, 16'h7FFF);
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 7FFF while clear");
        ring_write(0, TOP_ERROR_TAG, 16'h0080);
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 0080 while clear");

        // Bit 15 at 0 keeps a captured bad descriptor, bit 15 alone clears it
        foreach (writes[k]) begin
            if (k > 0)
                restart();
            d = bad_tile(600 + k);
            void'(push_descriptor(d));
            wait_cycles(20);
            held = error_tag_value(CAUSE_BAD_DESC, d.tag, 1'b0);
            ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG after a bad descriptor");
            ring_write(0, TOP_ERROR_TAG, writes[k]);
            ring_expect(0, TOP_ERROR_TAG, writes[k][TAG_VALID] ? 16'h0000 : held,
                        $sformatf("ERROR_TAG after a write of %h", writes[k]));
        end

        // A driver's write-back of the value that it read
        restart();
        d = tag_tile(604);
        u_axi.add_error(fetch_address(d, 3, 0), 6, 2'b10);
        index = push_descriptor(d);
        wait_landed(index);
        ring_read(0, TOP_ERROR_TAG, value);
        if (value !== error_tag_value(CAUSE_SLVERR, d.tag, 1'b0))
            fail($sformatf("ERROR_TAG after an SLVERR beat reads %h, expected %h", value,
                           error_tag_value(CAUSE_SLVERR, d.tag, 1'b0)));
        if (value[7] !== 1'b0)
            fail($sformatf("bench: ERROR_TAG %h to write back has tag bit 7 set", value));
        ring_write(0, TOP_ERROR_TAG, value);
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, $sformatf("ERROR_TAG after writing back %h", value));

        d = tag_tile(602);
        u_axi.add_error(fetch_address(d, 7, 0), 1, 2'b11);
        index = push_descriptor(d);
        wait_landed(index);
        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_DECERR, d.tag, 1'b0), "ERROR_TAG after a DECERR beat");
        ring_write(0, TOP_ERROR_TAG, 16'hC3A5);
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of C3A5");

        d = tag_tile(603);
        u_axi.add_error(fetch_address(d, 2, 0), 4, 2'b11);
        u_axi.add_error(fetch_address(d, 5, 0), 0, 2'b10);
        index = push_descriptor(d);
        wait_landed(index);
        held = error_tag_value(CAUSE_DECERR, d.tag, 1'b1);
        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG after two errored beats of one tile");
        ring_write(0, TOP_ERROR_TAG, 16'h7FFF);
        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG with [14] after a write of 7FFF");

        // Writes to other registers and ring_rst_n leave it, rst_n clears it
        ring_write(0, TOP_REVISION, 16'h0000);
        ring_expect(0, TOP_REVISION, REVISION, "REVISION after a write");
        ring_write(0, TOP_FLAGS, 16'h001F);
        u_score.flags = 5'd0;
        ring_write(0, TOP_ERROR_COUNT, 16'h0000);
        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG after writes to REVISION, FLAGS and ERROR_COUNT");
        reset_ring(1'b0);
        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG after ring_rst_n");
        restart();
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after rst_n");
    endtask

    // A bad descriptor behind a full tile table waits in the queue, but it is captured at its handshake,
    // ahead of an errored beat of an older tile whose data R holds back for 200 cycles
    task automatic error_tag_behind_full_table();
        descriptor_t d;
        descriptor_t bad;
        int first;
        longint accepted;
        restart();
        u_axi.hold_until = cycle + 200;
        first = u_score.tile_count;
        for (int k = 0; k < 4; k++) begin
            d = tag_tile(610 + k);
            if (k == 1)
                u_axi.add_error(fetch_address(d, 4, 0), 2, 2'b10);
            void'(push_descriptor(d));
        end
        bad = bad_tile(614);
        void'(push_descriptor(bad));
        wait_landed(first + 1);
        if (u_score.tile_count != first + 5 || u_score.last_bad_event >= u_score.last_beat_event)
            fail("bench: the bad descriptor was not taken ahead of the errored beat");
        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b1),
                    "ERROR_TAG with a bad descriptor behind a full table");

        // The table then drains in order
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        for (int k = 1; k < 5; k++)
            request_at(accepted + REQUEST_SPACING * k, HINT_AUTO);
        wait_quiet();
        check_registers("after a bad descriptor behind a full table");
    endtask

    // A bad descriptor and an errored beat at one edge or one edge apart (beat_after: edges from the
    // descriptor's handshake to the beat's). R is held until all eight bursts of a one-group tile are out,
    // and then the first beat, which carries the error, is taken at the second rising edge after the
    // release. A descriptor pushed at a falling edge is taken at the next rising one.
    task automatic error_tag_meeting(int beat_after, bit loaded, logic [1:0] response, int base_index);
        descriptor_t d;
        descriptor_t bad;
        descriptor_t older;
        logic [15:0] expected;
        restart();
        older = bad_tile(base_index + 2);
        if (loaded) begin
            void'(push_descriptor(older));
            wait_cycles(10);
        end
        d = tag_tile(base_index);
        bad = bad_tile(base_index + 1);
        u_axi.add_error(fetch_address(d, 0, 0), 0, response);
        u_axi.hold_until = cycle + 1000000;
        void'(push_descriptor(d));
        wait_cycles(100);
        if (m_axi_rready !== 1'b1 || desc_ready !== 1'b1 || u_axi.outstanding() != 8)
            fail("bench: R or the descriptor port not ready for the meeting events");

        u_axi.hold_until = 0;
        repeat (1 - beat_after) @(negedge clk);
        desc_queue.push_back(pack_descriptor(bad));
        wait_cycles(20);
        if (u_score.last_beat_event - u_score.last_bad_event != longint'(beat_after))
            fail($sformatf("bench: errored beat %0d edges after the bad descriptor, expected %0d",
                           u_score.last_beat_event - u_score.last_bad_event, beat_after));
        if (loaded)
            expected = error_tag_value(CAUSE_BAD_DESC, older.tag, 1'b1);
        else if (beat_after > 0)
            expected = error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b1);
        else
            expected = error_tag_value(response, d.tag, 1'b1);
        ring_expect(0, TOP_ERROR_TAG, expected, $sformatf("ERROR_TAG with the beat %0d edges after the bad descriptor%s",
                                                        beat_after, loaded ? ", register loaded before" : ""));
    endtask

    // Time of the last rising clk edge, which gives the phase of the two clocks at a ring_clk edge
    realtime clk_rise_time = 0;

    always @(posedge clk)
        clk_rise_time = $realtime;

    // Waits for a rising ring_clk edge at which clk has the given phase. Where the clk period does not
    // divide the ring period (0.909 ns) the phase drifts by some picoseconds a ring cycle, and the clk
    // edge at which an access is performed may then move by one between two accesses sent from ring
    // edges a few hundred nanoseconds apart.
    task automatic wait_ring_phase(realtime phase);
        realtime now;
        for (int k = 0; k < 2000; k++) begin
            @(posedge ring_clk);
            now = $realtime - clk_rise_time;
            if (now - phase < 0.0005 && phase - now < 0.0005)
                return;
        end
        fail($sformatf("bench: no ring_clk edge with clk %0.3f ns after its rising edge", phase));
    endtask

    // Edges from a falling clk edge just after a ring_clk edge to the edge at which a write to node 0 sent
    // from there is performed, and the phase of the clocks at that ring_clk edge. The edge is found from
    // ARCACHE, which takes AXI_CTRL[3:0] one edge after the write while ARVALID is low, so no burst may be
    // presented during the probe. The ring handshake does not depend on the address, so a write to
    // ERROR_TAG sent at the same phase is performed at the same edge.
    task automatic node0_write_edge(output int write_edge, output realtime phase);
        logic [3:0] old_cache;
        bit presented;
        old_cache = m_axi_arcache;
        @(posedge ring_clk);
        phase = $realtime - clk_rise_time;
        @(negedge clk);
        write_edge = 0;
        presented = m_axi_arvalid !== 1'b0;
        fork
            ring_write(0, TOP_AXI_CTRL, {12'd0, ~old_cache});
            while (m_axi_arcache === old_cache && write_edge < 1000) begin
                @(negedge clk);
                write_edge++;
                if (m_axi_arvalid !== 1'b0)
                    presented = 1;
            end
        join
        write_edge--;
        if (presented)
            fail("bench: ARVALID high while the edge of a node 0 write was probed");
    endtask

    // A write of data racing two bad descriptors taken one edge apart, the first lead edges after the
    // edge of the write, with older bad descriptors already captured (two leave [14] set). An event
    // reaches the register one edge after its handshake and is taken after a clear of that edge, so with
    // bit 15 at 1 a lead of -3 or less leaves the register cleared, -2 loads the second descriptor alone,
    // and -1 or more loads the first with [14]. With bit 15 at 0 every lead ends as if no write came.
    task automatic error_tag_race(int lead, logic [15:0] data, int older);
        descriptor_t first;
        descriptor_t second;
        descriptor_t oldest;
        logic [15:0] expected;
        int write_edge;
        realtime phase;
        restart();
        oldest = bad_tile(640);
        for (int k = 0; k < older; k++)
            void'(push_descriptor(bad_tile(640 + k)));
        first = bad_tile(642);
        second = bad_tile(643);
        wait_cycles(10);
        node0_write_edge(write_edge, phase);
        if (write_edge + lead < 1 || write_edge >= 1000) begin
            fail($sformatf("bench: a node 0 write performed %0d edges after it was sent", write_edge));
            return;
        end
        if (lead == 1 && data == 16'h8000)
            $display("INFO node 0 writes performed %0d edges after the ring phase", write_edge);

        wait_cycles(10);
        wait_ring_phase(phase);
        @(negedge clk);
        fork
            ring_write(0, TOP_ERROR_TAG, data);
            begin
                repeat (write_edge + lead - 1) @(negedge clk);
                desc_queue.push_back(pack_descriptor(first));
                desc_queue.push_back(pack_descriptor(second));
            end
        join
        wait_cycles(10);
        if (data[TAG_VALID] !== 1'b1 && older == 0)
            expected = error_tag_value(CAUSE_BAD_DESC, first.tag, 1'b1);
        else if (data[TAG_VALID] !== 1'b1)
            expected = error_tag_value(CAUSE_BAD_DESC, oldest.tag, 1'b1);
        else if (lead <= -3)
            expected = 16'h0000;
        else if (lead == -2)
            expected = error_tag_value(CAUSE_BAD_DESC, second.tag, 1'b0);
        else
            expected = error_tag_value(CAUSE_BAD_DESC, first.tag, 1'b1);
        ring_expect(0, TOP_ERROR_TAG, expected,
                    $sformatf("ERROR_TAG with descriptors %0d and %0d edges from a write of %h, %0d older",
                              lead, lead + 1, data, older));
    endtask

    // Writes cut by a ring reset at offset ns into the access. Each is performed at most once and with
    // its own data, so 7FFF leaves a captured descriptor and 8000 may clear it. Once the cut write can
    // no longer arrive, a later descriptor must find the register as the read after the cut left it.
    int tag_cut_cleared = 0;
    int tag_cut_kept = 0;
    int tag_cut_whole = 0;

    task automatic error_tag_cut_write(logic [15:0] data, real offset, int base_index);
        descriptor_t bad;
        descriptor_t later;
        logic [15:0] held;
        logic [15:0] value;
        bit ok;
        restart();
        bad = bad_tile(base_index);
        later = bad_tile(base_index + 1);
        void'(push_descriptor(bad));
        wait_cycles(20);
        held = error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0);
        ring_expect(0, TOP_ERROR_TAG, held, "ERROR_TAG before a cut write");
        ok = 0;
        fork
            u_ring.access(0, 1'b1, TOP_ERROR_TAG, data, value, ok, 0);
            begin
                #(offset);
                reset_ring(1'b0);
            end
        join
        ring_read(0, TOP_ERROR_TAG, value);
        if (data[TAG_VALID] !== 1'b1 && value !== held)
            fail($sformatf("ERROR_TAG reads %h after a write of %h cut %0.1f ns in, expected %h", value, data,
                           offset, held));
        if (!ok && data[TAG_VALID] === 1'b1 && value === 16'h0000)
            tag_cut_cleared++;
        else if (!ok && data[TAG_VALID] === 1'b1)
            tag_cut_kept++;
        else if (ok)
            tag_cut_whole++;

        wait_cycles(u_score.TAG_CUT_WRITE_CYCLES + 50);
        void'(push_descriptor(later));
        wait_cycles(20);
        ring_expect(0, TOP_ERROR_TAG, value === 16'h0000 ? error_tag_value(CAUSE_BAD_DESC, later.tag, 1'b0)
                                                         : held | 16'h4000,
                    $sformatf("ERROR_TAG after a write of %h cut %0.1f ns in and a later descriptor", data, offset));
    endtask

    task automatic error_tag_cases();
        error_tag_causes();
        error_tag_behind_full_table();
        error_tag_meeting(0, 1'b0, 2'b10, 620);
        error_tag_meeting(0, 1'b1, 2'b11, 624);
        error_tag_meeting(1, 1'b0, 2'b11, 628);
        error_tag_meeting(-1, 1'b0, 2'b10, 632);
        for (int lead = -4; lead <= 1; lead++) begin
            error_tag_race(lead, 16'h8000, 2);
            error_tag_race(lead, 16'h7FFF, 1);
            error_tag_race(lead, 16'h7FFF, 0);
        end
        for (int k = 0; k < 12; k++) begin
            error_tag_cut_write(16'h8000, 3.7 + 17.0 * k, 650 + 2 * k);
            error_tag_cut_write(16'h7FFF, 3.7 + 17.0 * k, 650 + 2 * k);
        end
        $display("INFO writes of 8000 cut by ring_rst_n: %0d cleared ERROR_TAG, %0d left it; %0d writes ended before the reset",
                 tag_cut_cleared, tag_cut_kept, tag_cut_whole);
        check_registers("after the ERROR_TAG cases");
    endtask

    task automatic write_read(int node, logic [7:0] address, logic [15:0] data, string name);
        ring_write(node, address, data);
        ring_expect(node, address, data, name);
    endtask

    // Ring access to parked groups and to one while another streams (R3)
    task automatic test_ring();
        descriptor_t tiles [$];
        descriptor_t bad;
        longint first;
        longint last;
        longint accepted;
        logic [15:0] value;

        // Parked since reset
        wait_cycles(300);
        check_reset_values("after reset");
        for (int g = 0; g < GROUPS; g++) begin
            write_read(g + 1, GROUP_SCRATCH, 16'h5A00 + 16'(g), $sformatf("parked group %0d SCRATCH", g));
            ring_write(g + 1, 8'h1F, 16'hFFFF);
            ring_expect(g + 1, 8'h1F, 16'h0000, $sformatf("group %0d unknown address", g));
            ring_write(g + 1, GROUP_REPLAY_COUNT, 16'h0042);
            ring_expect(g + 1, GROUP_REPLAY_COUNT, 16'h0000, $sformatf("group %0d REPLAY_COUNT after a write", g));
        end
        ring_write(0, 8'h40, 16'hFFFF);
        ring_expect(0, 8'h40, 16'h0000, "top unknown address");
        ring_write(0, TOP_ID, 16'h1234);
        ring_expect(0, TOP_ID, 16'h7E10, "top ID after a write");
        check_parking("after reset");
        write_read(0, TOP_PARK_CTRL, 16'h0005, "PARK_CTRL");
        check_parking("with PARK_CTRL 0005");
        write_read(0, TOP_PARK_CTRL, 16'h000F, "PARK_CTRL");
        write_read(0, TOP_AXI_CTRL, 16'h0A5C, "AXI_CTRL");
        u_score.axi_ctrl = 16'h0A5C;

        // REVISION ignores writes, ERROR_TAG keeps a bad descriptor through a ring reset
        ring_write(0, TOP_REVISION, 16'hA5A5);
        ring_expect(0, TOP_REVISION, REVISION, "REVISION after a write");
        ring_write(0, TOP_ERROR_TAG, 16'hFFFF);
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of FFFF while clear");
        ring_write(0, TOP_ERROR_TAG, 16'h7FFF);
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 7FFF while clear");
        bad = tile(20, 0, 4'h0, 1'b0, 1);
        void'(push_descriptor(bad));
        wait_cycles(20);
        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0), "ERROR_TAG after a bad descriptor");
        reset_ring(1'b1);
        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0), "ERROR_TAG after ring_rst_n");
        check_parking("after a ring reset");
        request_held(HINT_AUTO, accepted);
        ring_write(0, TOP_ERROR_TAG, 16'h0001);
        ring_expect(0, TOP_ERROR_TAG, error_tag_value(CAUSE_BAD_DESC, bad.tag, 1'b0), "ERROR_TAG after a write of 0001");
        ring_write(0, TOP_ERROR_TAG, 16'h8000);
        ring_expect(0, TOP_ERROR_TAG, 16'h0000, "ERROR_TAG after a write of 8000");
        $display("INFO parked ring accesses took at most %0d ring cycles", u_ring.longest);

        // Group 1 streams while every node is accessed
        for (int k = 0; k < 6; k++)
            tiles.push_back(tile(k, k % `TLE_LAYOUTS, 4'b0010, k % 2, 2));
        fork
            full_rate_stream(tiles, first, last, HINT_REPLAY);
            begin
                wait_cycles(700);
                for (int round = 0; round < 6; round++) begin
                    for (int g = 0; g < GROUPS; g++) begin
                        write_read(g + 1, GROUP_SCRATCH, 16'hC000 + 16'(16 * round + g),
                                   $sformatf("group %0d SCRATCH with group 1 streaming", g));
                        ring_read(g + 1, GROUP_STATUS, value);
                        ring_read(0, TOP_REPLAY_COUNT, value);
                    end
                    ring_read(0, TOP_ERROR_TAG, value);
                    ring_read(0, TOP_REVISION, value);
                end
            end
        join
        wait_quiet();
        check_registers("after streaming on group 1");
        $display("INFO ring accesses took at most %0d ring cycles", u_ring.longest);

        // Ring reset between two ring_clk edges while a response leaves
        for (int offset = 1; offset <= 8; offset++)
            ring_reset_in_response(real'(offset));

        axi_ctrl_while_waiting();
    endtask

    // Ring across a main reset: a read and then a write of a node whose register holds a known value, each
    // with rst_n asserted at the same offset into the access. An access that the reset delayed was performed
    // again after the release, so the read returns the reset value and the write stays in the register. One
    // answered on time may also have been performed just after the release, which the read tells, and the
    // write at that offset must then stay too. Where the read was performed before the reset the write may
    // land on either side of it, because the specification does not tie a write's edge to a read's.
    int redo_ring_cycles [5][2];
    int redo_count [5];
    int redo_boundary [5];

    task automatic ring_timed(int node, bit write, logic [7:0] address, logic [15:0] data, real offset,
                              output logic [15:0] value, output bit ok, output bit delayed);
        longint start;
        int took;
        if (redo_ring_cycles[node][write] == 0) begin
            start = u_ring.ring_cycle;
            u_ring.access(node, write, address, data, value, ok, 0);
            redo_ring_cycles[node][write] = int'(u_ring.ring_cycle - start);
        end
        fork
            begin
                start = u_ring.ring_cycle;
                u_ring.access(node, write, address, data, value, ok, u_ring.bound + 4);
                took = int'(u_ring.ring_cycle - start);
            end
            begin
                #(offset);
                rst_n = 1'b0;
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
        join
        delayed = took > redo_ring_cycles[node][write];
    endtask

    task automatic main_reset_redo(int node, real offset);
        logic [7:0] address;
        logic [15:0] reset_value;
        logic [15:0] held;
        logic [15:0] written;
        logic [15:0] value;
        logic [15:0] after;
        bit ok;
        bit read_delayed;
        bit write_delayed;
        bit read_before;
        address = node == 0 ? TOP_PARK_CTRL : GROUP_SCRATCH;
        reset_value = node == 0 ? 16'h000F : 16'h0000;
        held = node == 0 ? 16'h0006 : 16'h6C00 | 16'($urandom % 256);
        written = node == 0 ? 16'h0009 : 16'h0093 | {8'($urandom), 8'd0};

        // Read
        ring_write(node, address, held);
        ring_timed(node, 1'b0, address, 16'h0000, offset, value, ok, read_delayed);
        if (!ok) begin
            fail($sformatf("read of node %0d lost across rst_n %0.1f ns in", node, offset));
            return;
        end
        if (read_delayed && value !== reset_value)
            fail($sformatf("read of node %0d delayed by rst_n %0.1f ns in answered %h, reset value %h",
                           node, offset, value, reset_value));
        else if (value !== held && value !== reset_value)
            fail($sformatf("read of node %0d across rst_n %0.1f ns in answered %h for %h", node, offset, value, held));
        read_before = !read_delayed && value === held;

        // Write
        ring_write(node, address, held);
        ring_timed(node, 1'b1, address, written, offset, value, ok, write_delayed);
        ring_read(node, address, after);
        if (!ok) begin
            fail($sformatf("write of node %0d lost across rst_n %0.1f ns in", node, offset));
            return;
        end
        if (value !== written)
            fail($sformatf("write of %h to node %0d across rst_n %0.1f ns in answered %h", written, node, offset, value));
        if (write_delayed) begin
            redo_count[node]++;
            if (after !== written)
                fail($sformatf("write of %h to node %0d delayed by rst_n %0.1f ns in, then reads %h",
                               written, node, offset, after));
        end else if (after !== written && after !== reset_value) begin
            fail($sformatf("write of %h to node %0d across rst_n %0.1f ns in, then reads %h",
                           written, node, offset, after));
        end else if (read_before && after === written) begin
            redo_boundary[node]++;
        end else if (!read_delayed && !read_before && after !== written) begin
            fail($sformatf("write of %h to node %0d answered on time, rst_n %0.1f ns in, reads %h, where a read was performed after the release",
                           written, node, offset, after));
        end
    endtask

    // rst_n alone: a parked group holding a staged tile (R4), then mid-traffic
    task automatic test_reset_main();
        descriptor_t tiles [$];
        longint accepted;
        longint first;
        longint last;
        logic [15:0] value;
        int index;

        // R4: group 2 parks with a staged tile, then rst_n at its minimum length
        index = push_descriptor(tile(0, 1, 4'b0100, 1'b1, 1));
        wait_landed(index);
        wait_cycles(600);
        ring_write(3, GROUP_SCRATCH, 16'hBEEF);
        ring_read(3, GROUP_STATUS, value);
        if (value[0] !== 1'b1)
            fail($sformatf("group 2 STATUS %h with a staged tile, head ready expected", value));
        wait_cycles(300);
        reset_main(RESET_CYCLES);
        check_reset_values("after a reset with group 2 parked");
        request_held(HINT_AUTO, accepted);
        index = push_descriptor(tile(1, 2, 4'b0100, 1'b1, 2));
        wait_landed(index);
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        request_at(accepted + REQUEST_SPACING, HINT_AUTO);
        wait_quiet();
        check_registers("after the tile that followed the reset");

        // Mid-traffic, with a ring access waiting through the reset
        for (int k = 0; k < 6; k++)
            tiles.push_back(tile(10 + k, k % `TLE_LAYOUTS, 4'hF, k % 2, 2));
        index = u_score.tile_count;
        foreach (tiles[k])
            void'(push_descriptor(tiles[k]));
        wait_landed(index);
        wait_cycles(400);
        first = cycle + 2;
        fork
            begin
                for (int k = 0; k < 12; k++)
                    request_at(first + REQUEST_SPACING * k, HINT_AUTO);
            end
            begin
                wait_until_cycle(first + REQUEST_SPACING * 4 + 37);
                stream_stop = 1;
                desc_queue.delete();
                fork
                    reset_main(RESET_CYCLES);
                    begin
                        wait_cycles(3);
                        ring_expect(0, TOP_REPLAY_COUNT, 16'h0000, "REPLAY_COUNT read across a reset");
                    end
                join
            end
        join
        stream_stop = 0;
        wait_cycles(300);
        check_reset_values("after a reset in traffic");

        // Again, with a descriptor, a request and a frame waiting for the release
        tiles.delete();
        for (int k = 0; k < 3; k++)
            tiles.push_back(tile(20 + k, (k + 5) % `TLE_LAYOUTS, 4'hF, k % 2, 2));
        index = u_score.tile_count;
        foreach (tiles[k])
            void'(push_descriptor(tiles[k]));
        wait_landed(index);
        wait_cycles(400);
        first = cycle + 2;
        request_stream(first, 3, HINT_AUTO, last);
        wait_until_cycle(first + REQUEST_SPACING * 2 + 70);
        desc_queue.delete();
        desc_queue.push_back(pack_descriptor(tile(25, 3, 4'hF, 1'b0, 2)));
        @(negedge clk);
        rst_n = 1'b0;
        replay_req = 1'b1;
        replay_hint = HINT_AUTO;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        fork
            ring_expect(0, TOP_PARK_CTRL, 16'h000F, "PARK_CTRL right after a reset");
            begin
                @(negedge clk);
                while (!replay_fire)
                    @(negedge clk);
                replay_req = 1'b0;
            end
        join
        index = u_score.tile_count - 1;
        void'(push_descriptor(tile(26, 1, 4'b1010, 1'b1, 2)));
        wait_landed(index + 1);
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        for (int k = 1; k < 4; k++)
            request_at(accepted + REQUEST_SPACING * k, HINT_AUTO);
        wait_quiet();
        check_registers("after the resets");

        // rst_n swept over ring writes to a parked group and to the top
        for (real offset = 0.3; offset < 230.0; offset += 1.3)
            main_reset_step(4, offset);
        for (real offset = 0.9; offset < 230.0; offset += 4.3)
            main_reset_step(0, offset);

        // Performed again after the release, or exactly once
        for (real offset = 0.3; offset < 230.0; offset += 1.3)
            main_reset_redo(4, offset);
        for (real offset = 0.9; offset < 230.0; offset += 4.3)
            main_reset_redo(0, offset);
        for (int node = 0; node < 5; node += 4) begin
            $display("INFO node %0d: %0d writes delayed by rst_n and performed after it, %0d kept where a read had been performed before it",
                     node, redo_count[node], redo_boundary[node]);
            if (redo_count[node] == 0)
                fail($sformatf("bench: rst_n never delayed a write of node %0d", node));
        end
        reset_main(RESET_CYCLES);
        check_reset_values("after the rst_n sweep");
    endtask

    // Register values the ring sweeps expect, by node
    logic [15:0] ring_held [5];

    // A write cut by ring_rst_n is done once or not at all, and nothing of it comes later
    task automatic ring_reset_step(int node, real offset);
        logic [7:0] address;
        logic [15:0] cut_value;
        logic [15:0] value;
        bit ok;
        address = node == 0 ? TOP_PARK_CTRL : GROUP_SCRATCH;
        cut_value = node == 0 ? 16'($urandom % 16) : 16'($urandom);
        u_ring.garbage_node = node;
        u_ring.garbage_address = address;
        ok = 0;
        fork
            u_ring.access(node, 1'b1, address, cut_value, value, ok, 0);
            begin
                #(offset);
                reset_ring(1'b1);
            end
        join
        if (ok)
            ring_held[node] = cut_value;

        // First access right after the release
        ring_read(node, address, value);
        if (value !== ring_held[node] && value !== cut_value)
            fail($sformatf("node %0d reads %h after a write of %h cut %0.1f ns in (held %h)",
                           node, value, cut_value, offset, ring_held[node]));
        ring_held[node] = node == 0 ? 16'($urandom % 16) : 16'($urandom);
        ring_write(node, address, ring_held[node]);
        wait_cycles(60);
        ring_expect(node, address, ring_held[node], $sformatf("node %0d after a ring reset %0.1f ns into a write", node, offset));
    endtask

    // A write to a clk register with rst_n asserted somewhere in its handshake
    task automatic main_reset_step(int node, real offset);
        logic [7:0] address;
        logic [15:0] written;
        logic [15:0] reset_value;
        logic [15:0] value;
        bit ok;
        address = node == 0 ? TOP_PARK_CTRL : GROUP_SCRATCH;
        reset_value = node == 0 ? 16'h000F : 16'h0000;
        written = node == 0 ? 16'($urandom % 15) : 16'($urandom);
        fork
            u_ring.access(node, 1'b1, address, written, value, ok, u_ring.bound + 4);
            begin
                #(offset);
                rst_n = 1'b0;
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
        join
        if (!ok)
            fail($sformatf("write to node %0d lost across rst_n %0.1f ns in", node, offset));
        else if (value !== written)
            fail($sformatf("write of %h to node %0d answered %h across rst_n %0.1f ns in", written, node, value, offset));
        ring_read(node, address, value);
        if (value !== written && value !== reset_value)
            fail($sformatf("node %0d reads %h after a write of %h met rst_n %0.1f ns in", node, value, written, offset));
    endtask

    // Ring after a ring reset: a read of ID or a write cut in any stage of its handshake, then an access
    // to the other register of the node. A node that started the next access on a stale acknowledge would
    // answer it with the cut access's data, and a stale request would perform the cut write late.
    task automatic ring_reset_handoff(int node, bit cut_write, real offset);
        logic [7:0] address;
        logic [7:0] id_address;
        logic [15:0] id_value;
        logic [15:0] cut_value;
        logic [15:0] value;
        bit ok;
        address = node == 0 ? TOP_PARK_CTRL : GROUP_SCRATCH;
        id_address = node == 0 ? TOP_ID : GROUP_ID;
        id_value = node == 0 ? 16'h7E10 : 16'h7E11;
        cut_value = ring_held[node] ^ (node == 0 ? 16'h0005 : 16'h5A5A);
        ok = 0;
        fork
            if (cut_write)
                u_ring.access(node, 1'b1, address, cut_value, value, ok, 0);
            else
                u_ring.access(node, 1'b0, id_address, 16'h0000, value, ok, 0);
            begin
                #(offset);
                reset_ring(1'b0);
            end
        join
        if (ok && !cut_write && value !== id_value)
            fail($sformatf("node %0d ID read %h before a ring reset %0.1f ns in", node, value, offset));
        if (ok && cut_write)
            ring_held[node] = cut_value;

        if (cut_write) begin
            ring_read(node, id_address, value);
            if (value !== id_value)
                fail($sformatf("node %0d ID reads %h after a write of %h cut %0.1f ns in", node, value,
                               cut_value, offset));
            ring_read(node, address, value);
            if (value !== ring_held[node] && value !== cut_value)
                fail($sformatf("node %0d reads %h after a write of %h cut %0.1f ns in (held %h)", node, value,
                               cut_value, offset, ring_held[node]));
            ring_held[node] = value;
        end else begin
            ring_read(node, address, value);
            if (value !== ring_held[node])
                fail($sformatf("node %0d reads %h after an ID read cut %0.1f ns in, expected %h", node, value,
                               offset, ring_held[node]));
        end

        // A write after it stays, so nothing of the cut access is performed later
        ring_held[node] = node == 0 ? 16'($urandom % 16) : 16'($urandom);
        ring_write(node, address, ring_held[node]);
        wait_cycles(30);
        ring_expect(node, address, ring_held[node], $sformatf("node %0d after an access cut %0.1f ns in", node, offset));
    endtask

    // ring_rst_n asserted offset ns after the ring_clk edge that sent the first byte of a response, held
    // 45 ns. ring_out_valid must stay high up to the next ring_clk edge and be low from it.
    task automatic ring_reset_in_response(real offset);
        logic [15:0] value;
        bit ok;
        realtime sent;
        realtime asserted;
        ok = 0;
        fork
            u_ring.access(0, 1'b0, TOP_ID, 16'h0000, value, ok, 0);
            begin
                do begin
                    @(posedge ring_clk);
                    sent = $realtime;
                    #0.01;
                end while (ring_out_valid !== 1'b1);
                #(offset - 0.01);
                ring_rst_n = 1'b0;
                asserted = $realtime;
                #0.01;
                if (ring_out_valid !== 1'b1)
                    fail($sformatf("ring_out_valid fell with ring_rst_n, %0.1f ns after the ring_clk edge", offset));
                #(sent + 9.95 - $realtime);
                if (ring_out_valid !== 1'b1)
                    fail($sformatf("ring_out_valid low before the first ring_clk edge of a ring reset %0.1f ns after an edge",
                                   offset));
                @(posedge ring_clk);
                #0.01;
                if (ring_out_valid !== 1'b0)
                    fail($sformatf("ring_out_valid high after the first ring_clk edge of a ring reset %0.1f ns after an edge",
                                   offset));
                #(asserted + 45.0 - $realtime);
                ring_rst_n = 1'b1;
                u_ring.release_input();
                repeat (ring_release_wait) @(posedge ring_clk);
            end
        join
        if (ok)
            fail($sformatf("bench: the ID read ended before the ring reset %0.1f ns after an edge", offset));
        ring_expect(0, TOP_ID, 16'h7E10, $sformatf("top ID after a ring reset %0.1f ns into a response", offset));
    endtask

    // AXI_CTRL written while a burst waits for ARREADY: the burst keeps the attributes that it was presented
    // with, and the first burst presented after the write carries the new ones
    task automatic axi_ctrl_while_waiting();
        logic [10:0] attributes [$];
        logic [10:0] expected;
        bit written;
        int index;
        longint accepted;
        restart();
        u_axi.arready_hold = 1;
        index = push_descriptor(tile(50, 0, 4'hF, 1'b0, 1));
        for (int k = 0; k < 200 && m_axi_arvalid !== 1'b1; k++)
            @(negedge clk);
        if (m_axi_arvalid !== 1'b1) begin
            fail("bench: no burst presented for the AXI_CTRL case");
            u_axi.arready_hold = 0;
            return;
        end
        expected = {4'h3, 3'h0, 4'h0};
        if ({m_axi_arcache, m_axi_arprot, m_axi_arqos} !== expected)
            fail($sformatf("first burst presented with cache %h prot %h qos %h, AXI_CTRL 0003", m_axi_arcache,
                           m_axi_arprot, m_axi_arqos));

        written = 0;
        fork
            begin
                ring_write(0, TOP_AXI_CTRL, 16'h0A5C);
                wait_cycles(20);
                written = 1;
            end
            while (!written) begin
                @(negedge clk);
                if (m_axi_arvalid !== 1'b1 || {m_axi_arcache, m_axi_arprot, m_axi_arqos} !== expected) begin
                    fail($sformatf("waiting burst shows arvalid %b cache %h prot %h qos %h after AXI_CTRL 0A5C was written",
                                   m_axi_arvalid, m_axi_arcache, m_axi_arprot, m_axi_arqos));
                    break;
                end
            end
        join
        u_axi.arready_hold = 0;

        // The waiting burst is taken, then the next one is presented with the new value. Handshakes are
        // seen at the rising edge that takes them.
        for (int k = 0; k < 400 && attributes.size() < 2; k++) begin
            @(posedge clk);
            if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
                attributes.push_back({m_axi_arcache, m_axi_arprot, m_axi_arqos});
        end
        if (attributes.size() < 2)
            fail("bench: fewer than two bursts taken after ARREADY rose");
        else if (attributes[0] !== expected || attributes[1] !== {4'hC, 3'h5, 4'hA})
            fail($sformatf("bursts around an AXI_CTRL write taken with cache %h prot %h qos %h, then %h %h %h; expected 3 0 0, then c 5 a",
                           attributes[0][10:7], attributes[0][6:4], attributes[0][3:0],
                           attributes[1][10:7], attributes[1][6:4], attributes[1][3:0]));
        wait_landed(index);
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        wait_quiet();
        check_registers("after an AXI_CTRL write with a burst waiting");
    endtask

    // ring_rst_n alone, mid-traffic and swept over a ring access
    task automatic test_reset_ring();
        descriptor_t tiles [$];
        longint first;
        longint last;
        logic [15:0] value;
        bit ok;

        // Mid-traffic: the clk side must not notice
        for (int k = 0; k < 8; k++)
            tiles.push_back(tile(k, k % `TLE_LAYOUTS, 4'hF, k % 2, 3));
        fork
            full_rate_stream(tiles, first, last, HINT_REPLAY);
            begin
                wait_cycles(900);
                for (int round = 0; round < 3; round++) begin
                    fork
                        u_ring.access(round + 1, 1'b1, GROUP_SCRATCH, 16'h7700, value, ok, 0);
                        begin
                            #(37.0 + 61.0 * round);
                            reset_ring(1'b0);
                        end
                    join
                    ring_read(round + 1, GROUP_SCRATCH, value);
                    if (value !== 16'h0000 && value !== 16'h7700)
                        fail($sformatf("group %0d SCRATCH %h after a cut write", round, value));
                    write_read(round + 1, GROUP_SCRATCH, 16'h1100 + 16'(round), "SCRATCH after a ring reset");
                end
            end
        join
        wait_quiet();
        check_registers("after ring resets in traffic");

        // Sweep the assertion over a write, groups parked; the frame sent in reset is ignored
        for (int n = 0; n < 5; n++) begin
            ring_read(n, n == 0 ? TOP_PARK_CTRL : GROUP_SCRATCH, value);
            ring_held[n] = value;
        end
        for (real offset = 0.3; offset < 230.0; offset += 1.3)
            ring_reset_step(4, offset);
        for (int node = 0; node < 4; node++)
            for (real offset = 1.1 + node; offset < 230.0; offset += 6.1)
                ring_reset_step(node, offset);

        // Each stage of the handshake, group 1 finely as in the ring model, the other nodes coarsely
        if (watchdog_cycles < 1500000)
            watchdog_cycles = 1500000;
        for (int cut_write = 0; cut_write < 2; cut_write++) begin
            for (real offset = 0.7; offset < 230.0; offset += 2.3)
                ring_reset_handoff(2, cut_write, offset);
            for (int node = 0; node < 5; node++)
                if (node != 2)
                    for (real offset = 2.3 + node; offset < 230.0; offset += 13.1)
                        ring_reset_handoff(node, cut_write, offset);
        end
        ring_write(0, TOP_PARK_CTRL, 16'h000F);
        check_registers("after the ring reset sweep");
        check_parking("after the ring reset sweep");
    endtask

    // Both resets together at their minimum lengths, mid-traffic
    task automatic test_reset_both();
        descriptor_t tiles [$];
        longint first;
        longint last;
        longint accepted;
        logic [15:0] value;
        bit ok;
        int index;

        for (int k = 0; k < 6; k++)
            tiles.push_back(tile(k, k % `TLE_LAYOUTS, 4'hF, 1'b1, 2));
        ring_write(0, TOP_AXI_CTRL, 16'h0321);
        u_score.axi_ctrl = 16'h0321;
        index = u_score.tile_count;
        foreach (tiles[k])
            void'(push_descriptor(tiles[k]));
        wait_landed(index);
        wait_cycles(400);
        first = cycle + 2;
        fork
            request_stream(first, 3, HINT_AUTO, last);
            begin
                wait_until_cycle(first + REQUEST_SPACING * 2 + 90);
                fork
                    u_ring.access(2, 1'b1, GROUP_SCRATCH, 16'h3333, value, ok, 0);
                    begin
                        wait_cycles(60);
                        desc_queue.delete();
                        desc_queue.push_back(pack_descriptor(tile(30, 2, 4'hF, 1'b0, 2)));
                        @(negedge clk);
                        rst_n = 1'b0;
                        ring_rst_n = 1'b0;
                        fork
                            begin
                                repeat (RESET_CYCLES) @(posedge clk);
                                @(negedge clk);
                                rst_n = 1'b1;
                            end
                            begin
                                #(RING_RESET_CYCLES * 10.0);
                                ring_rst_n = 1'b1;
                                u_ring.release_input();
                                repeat (ring_release_wait) @(posedge ring_clk);
                                ring_expect(3, GROUP_SCRATCH, 16'h0000, "SCRATCH right after both resets");
                            end
                        join
                    end
                join
            end
        join
        u_score.axi_ctrl = 16'h0003;
        check_reset_values("after both resets");
        index = u_score.tile_count - 1;
        void'(push_descriptor(tile(31, 0, 4'hF, 1'b1, 2)));
        wait_landed(index + 1);
        wait_cycles(400);
        request_held(HINT_AUTO, accepted);
        request_stream(accepted + REQUEST_SPACING, 3, HINT_AUTO, last);
        wait_quiet();
        check_registers("after both resets");
        check_parking("after both resets and a stream");
    endtask

    // Release before the start: A, B and C of one group, C landed and waiting for A's set while A's last
    // replay is decided but not yet started. The first request lands on either side of A's staging point,
    // and the second must replay A with A's data on every row.
    task automatic release_before_start(int mask, int base_index);
        int offsets [6] = '{210, 216, 222, 228, 236, 252};
        descriptor_t tiles [$];
        int index;
        longint origin;
        for (int trial = 0; trial < 6; trial++) begin
            tiles.delete();
            for (int k = 0; k < 3; k++)
                tiles.push_back(tile(base_index + 3 * trial + k, (trial + k) % `TLE_LAYOUTS, mask, (trial + k) % 2, 2));
            push_tiles(tiles, index, origin);
            request_at(origin + offsets[trial], HINT_AUTO);
            request_at(origin + offsets[trial] + REQUEST_SPACING, HINT_REPLAY);
            for (int k = 2; k < 6; k++)
                request_at(origin + offsets[trial] + REQUEST_SPACING * k, HINT_AUTO);
            wait_quiet();
        end
    endtask

    // Head loaded for an older tile: W, X, Y and Z of one replay each, requested from early in the fetch,
    // so that X is used up while its own fill still holds off its head load and Z then takes X's set.
    // A request for Z replays Z's rows or underruns, never rows loaded under X's prep.
    task automatic head_for_older_tile(int base_index);
        int masks [3] = '{4'b0001, 4'b1001, 4'b0100};
        descriptor_t tiles [$];
        int index;
        longint origin;
        for (int trial = 0; trial < 12; trial++) begin
            tiles.delete();
            for (int k = 0; k < 4; k++)
                tiles.push_back(tile(base_index + 4 * trial + k, (trial + 2 * k) % `TLE_LAYOUTS,
                                     masks[trial % 3], (trial + k) % 2, 1));
            push_tiles(tiles, index, origin);
            for (int k = 0; k < 4; k++)
                request_at(origin + 40 + 36 * trial + REQUEST_SPACING * k, HINT_AUTO);
            wait_quiet();
        end
    endtask

    // Three replays a tile: tile n+2 waits in the landing buffer
    task automatic test_three_replays();
        descriptor_t tiles [$];
        longint first;
        longint last;
        for (int k = 0; k < 8; k++)
            tiles.push_back(tile(k, (k + 3) % `TLE_LAYOUTS, 4'hF, k != 2 && k != 5, 3));
        full_rate_stream(tiles, first, last, HINT_REPLAY);
        check_busy(first, last, "three replays a tile");
        wait_quiet();
        check_registers("after three replays a tile");

        // Scheduling cases at a read latency of 16
        u_axi.latency = 16;
        release_before_start(4'b0001, 100);
        release_before_start(4'b1000, 120);
        check_registers("after the releases before a start");
        head_for_older_tile(140);
        check_registers("after the heads loaded for older tiles");
        u_axi.latency = 10;
    endtask

    // Tiles landing around their first request: all groups replay or none
    task automatic test_late();
        int masks [3] = '{4'hF, 4'b0111, 4'b0001};
        longint request;
        int index;
        int before_underruns;
        int before_replays;
        before_underruns = u_score.underruns_seen;
        before_replays = u_score.replays_seen;
        for (int trial = 0; trial < 16; trial++) begin
            wait_cycles(100);
            request = cycle + 600;
            u_axi.hold_until = request - 64 * group_count(4'(masks[trial % 3])) - 160 + 20 * trial;
            index = push_descriptor(tile(trial, trial % `TLE_LAYOUTS, masks[trial % 3], trial % 2, 2));
            request_at(request, trial == 15 ? HINT_UNDERRUN : HINT_AUTO);
            request_at(request + REQUEST_SPACING, HINT_AUTO);
            wait_landed(index);
            wait_cycles(700);
        end
        $display("INFO late tiles: %0d requests replayed, %0d underran",
                 u_score.replays_seen - before_replays, u_score.underruns_seen - before_underruns);
        if (u_score.underruns_seen == before_underruns || u_score.replays_seen == before_replays)
            fail("bench: the late-tile sweep did not cross the staging point");
        wait_quiet();
        check_registers("after the late tiles");

        u_axi.latency = 16;
        last_half_beats();
        stream_start();
        u_axi.latency = 10;
        check_registers("after the stream starts");
    endtask

    // Last half-beats on the fill link: a stream of mask 1101 from the first edge at which its first tile
    // is staged. At the third request group 3's last half-beat of tile 2 is still on its way to the
    // staging SRAM, which counts as staged, so no request after the first tile may underrun.
    task automatic last_half_beats();
        descriptor_t tiles [$];
        int offset;
        for (int k = 0; k < 8; k++)
            tiles.push_back(tile(200 + k, (k + 1) % `TLE_LAYOUTS, 4'b1101, k % 2, 2));
        find_staged_edge(tiles, 200, offset);
        staged_stream(tiles, offset, 2, "mask 1101 stream from its staging edge");
    endtask

    // Stream start: a tile of mask 1101, then tiles of 1111. Started at the first tile's staging edge the
    // second tile may underrun, and the bench then checks only all or none, charging and data. Started
    // once the second tile is written as well, no request may underrun.
    task automatic stream_start();
        descriptor_t tiles [$];
        int offset;
        int index;
        longint origin;
        longint start;
        longint last;
        tiles.push_back(tile(220, 2, 4'b1101, 1'b1, 2));
        for (int k = 1; k < 6; k++)
            tiles.push_back(tile(220 + k, (k + 4) % `TLE_LAYOUTS, 4'hF, k % 2, 2));
        find_staged_edge(tiles, 200, offset);
        staged_stream(tiles, offset, 12, "mask 1101 then 1111 from the first staging edge");

        // The last pair of a four-group tile is written at most two pair drains after its last beat lands
        restart();
        push_tiles(tiles, index, origin);
        wait_landed(index + 1);
        start = u_score.tile_landed[index + 1] + 200;
        if (start < origin + offset)
            start = origin + offset;
        stream_at(start, total_replays(tiles), 0, last);
        check_busy(start, last, "mask 1101 then 1111 once the second tile is written");
        wait_quiet();
    endtask

    // Random mix from a seed
    task automatic test_random();
        int tiles;
        int total;
        longint accepted;
        logic [15:0] value;
        tiles = 24;
        total = 0;

        // Requests pause for up to 300 cycles and a tile takes up to four, so a landing pair can wait for
        // a set release far longer than at full rate
        u_score.rready_stall_limit = 4 * 300 * 4;
        u_axi.latency = 2 + $urandom % 40;
        u_axi.arready_stall_pct = $urandom % 30;
        u_axi.rvalid_gap_pct = $urandom % 15;
        value = {4'd0, 4'($urandom), 1'b0, 3'($urandom), 4'($urandom)};
        ring_write(0, TOP_AXI_CTRL, value);
        u_score.axi_ctrl = value;
        ring_write(0, TOP_PARK_CTRL, 16'($urandom % 16));
        $display("INFO latency %0d arready stalls %0d%% R gaps %0d%% AXI_CTRL %h",
                 u_axi.latency, u_axi.arready_stall_pct, u_axi.rvalid_gap_pct, value);
        for (int k = 0; k < tiles; k++) begin
            descriptor_t d;
            int pick;
            pick = $urandom % 100;
            d = make_descriptor({$urandom, $urandom} & 40'hFF_FFFF_FE00,
                                $urandom % `TLE_LAYOUTS, 1 + $urandom % 15, $urandom % 2,
                                1 + $urandom % 4, $urandom, $urandom % 65536);
            if (pick < 4)
                d.layout = 4'($urandom);
            else if (pick < 7)
                d.base[8:0] = 9'($urandom);
            else if (pick < 9)
                d.mask = 4'd0;
            void'(push_descriptor(d));
            total += int'(d.replays_minus_one) + 1;
            if ($urandom % 100 < 8)
                u_axi.add_error(fetch_address(d, $urandom % 8, 0), $urandom % 8, 2'b10 | 2'($urandom % 2));
        end
        wait_cycles(200 + $urandom % 400);
        fork
            begin
                for (int k = 0; k < total + 2; k++) begin
                    if ($urandom % 4 == 0) begin
                        request_held(HINT_AUTO, accepted);
                    end else begin
                        wait_cycles($urandom % 300);
                        request_held(HINT_AUTO, accepted);
                    end
                end
            end
            begin
                for (int k = 0; k < 30; k++) begin
                    int node;
                    node = $urandom % 5;
                    ring_read(node, 8'($urandom % 6), value);
                    wait_cycles($urandom % 500);
                end
            end
        join
        wait_quiet();
        ring_write(0, TOP_PARK_CTRL, 16'h000F);
        check_registers("after the random mix");
    endtask

    // Watchdog
    initial begin
        @(posedge clk);
        forever begin
            @(posedge clk);
            if (cycle > watchdog_cycles) begin
                $display("ERROR watchdog: test %s still running at cycle %0d", test_name, cycle);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // Main sequence
    initial begin
        int verbose;
        int latency;
        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        if (!$value$plusargs("pattern=%d", pattern))
            pattern = test_name == "workload" ? PATTERN_CHECKER : PATTERN_RANDOM;
        if ($value$plusargs("axi_latency=%d", latency))
            u_axi.latency = latency;
        if ($value$plusargs("verbose=%d", verbose))
            u_score.verbose = verbose;
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        void'($value$plusargs("ring_release_wait=%d", ring_release_wait));
        void'($value$plusargs("ring_trace=%d", u_ring.trace));
        build_layout_tables();
        if (layout_holes() != 0)
            fail("bench: a layout does not map every element");
        u_axi.pattern = pattern;
        u_score.pattern = pattern;
        u_score.layouts = `TLE_LAYOUTS;

        // Both resets at their minimum lengths from the start
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (RING_RESET_CYCLES) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        wait_cycles(20);

        case (test_name)
            "workload": test_workload();
            "mixed": test_mixed();
            "masks": test_masks();
            "layouts": test_layouts();
            "errors": test_errors();
            "ring": test_ring();
            "reset_main": test_reset_main();
            "reset_ring": test_reset_ring();
            "reset_both": test_reset_both();
            "three_replays": test_three_replays();
            "late": test_late();
            "random": test_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        if (u_score.open_requests() != 0)
            fail($sformatf("%0d requests never decided", u_score.open_requests()));
        if (u_score.max_latency > 0)
            $display("FIGURE replay_latency_cycles %0d", u_score.max_latency);
        $display("INFO %0d descriptors, %0d requests, %0d replayed, %0d underran, %0d decided from the edge, %0d bursts",
                 u_score.tile_count, u_score.request_count, u_score.replays_seen,
                 u_score.underruns_seen, u_score.decided_by_edge, u_score.ar_count);
        if (u_score.rready_low_cycles > 0)
            $display("INFO m_axi_rready low in %0d cycles outside reset", u_score.rready_low_cycles);
        $display("INFO %0d bursts presented, %0d tiles given up before their first burst", u_score.ar_presented,
                 u_score.tiles_given_up);
        $display("INFO %0d changes of ring_out_valid checked against ring_clk edges, over %0d ring resets",
                 u_ring.out_valid_changes, u_ring.out_valid_resets);
        $display("INFO %0d reads of ERROR_TAG and %0d of REVISION checked, %0d writes to ERROR_TAG with bit 15 and %0d without",
                 u_score.tag_reads, u_score.revision_reads, u_score.tag_clearing_writes, u_score.tag_other_writes);
        if (park_checks > 0)
            $display("INFO parking checked %0d times", park_checks);
        if (park_checks_skipped > 0)
            $display("INFO parking NOT CHECKED: %0d checks skipped, the bench was built without TLE_TB_PARK_PROBE",
                     park_checks_skipped);
        if (u_score.lane_errors > 0)
            $display("INFO lane cycles missing %0d, without a replay %0d, wrong data %0d, data while invalid %0d",
                     u_score.lanes_missing, u_score.lanes_extra, u_score.lanes_wrong, u_score.lanes_dirty);
        errors += u_score.errors + u_ring.errors;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("INFO %0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
