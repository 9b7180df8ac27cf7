// Stimulus of the idle and partial-load power runs of Duranta-TLE
`timescale 1ns/1ps
`include "tle_defs.vh"

module tle_power_tb;

    import tle_tb_pkg::*;

    // Clocks, as in the top-level testbench
    real period_ns = 1.0;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    longint cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #0.37;
        forever #5.0 ring_clk = ~ring_clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Ports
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
    wire  [511:0]  m_axi_rdata;
    logic [511:0]  slave_rdata;
    logic [1:0]    m_axi_rresp;
    logic [3:0]    m_axi_rid;
    logic          m_axi_rlast;
    logic          replay_req = 1'b0;
    logic          replay_ready;
    logic [1:0]    replay_hint = HINT_REPLAY;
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
        .rdata   (slave_rdata),
        .rresp   (m_axi_rresp),
        .rid     (m_axi_rid),
        .rlast   (m_axi_rlast)
    );

    // The ring stays quiet: no frame is sent in either run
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

    // Run settings
    string load = "idle";
    int pattern = PATTERN_CHECKER;
    logic [63:0] genome = '0;
    bit genome_data = 0;
    int tiles = 10;
    int idle_cycles = 2000;
    int errors = 0;

    task automatic fail(string text);
        errors++;
        if (errors <= 30)
            $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    endtask

    // Descriptor port, fed from a queue
    logic [95:0] desc_queue [$];

    always @(posedge clk)
        if (desc_valid === 1'b1 && desc_ready === 1'b1 && rst_n === 1'b1 && desc_queue.size() > 0)
            void'(desc_queue.pop_front());

    always @(negedge clk) begin
        #(period_ns / 8.0);
        desc_valid = desc_queue.size() > 0;
        desc_data = desc_queue.size() > 0 ? desc_queue[0] : '0;
    end

    // Data of the search's pattern family: two words picked by the parity of chosen
    // element address bits, one of them inverted in blocks picked by block address bits
    function automatic logic [15:0] genome_element(logic [39:0] address);
        logic pick;
        logic flip;
        pick = ^(address[8:1] & genome[7:0]);
        flip = ^(address[16:9] & genome[15:8]);
        return (pick ? genome[31:16] : genome[47:32]) ^ (flip ? genome[63:48] : 16'h0000);
    endfunction

    // Beats are served in order, so the beat on offer is known from the handshakes
    logic [39:0] burst_queue [$];
    int beats_taken = 0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            burst_queue.delete();
            beats_taken = 0;
        end else begin
            if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
                burst_queue.push_back(m_axi_araddr);
            if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
                beats_taken++;
                if (beats_taken == 8) begin
                    beats_taken = 0;
                    void'(burst_queue.pop_front());
                end
            end
        end
    end

    logic [511:0] genome_rdata = '0;

    always @(negedge clk) begin
        #(period_ns / 8.0);
        if (burst_queue.size() > 0)
            for (int slot = 0; slot < 32; slot++)
                genome_rdata[16*slot +: 16] = genome_element(burst_queue[0] + 40'(64 * beats_taken + 2 * slot));
    end

    assign m_axi_rdata = genome_data ? genome_rdata : slave_rdata;

    task automatic wait_until_cycle(longint target);
        @(negedge clk);
        while (cycle < target)
            @(negedge clk);
    endtask

    task automatic request_at(longint target);
        wait_until_cycle(target);
        if (replay_ready !== 1'b1)
            fail("replay_ready low at a scheduled request");
        replay_req = 1'b1;
        @(negedge clk);
        replay_req = 1'b0;
    endtask

    // Tiles of the workload's stream, addressed as the top-level testbench does
    function automatic logic [39:0] tile_base(int index);
        logic [63:0] value;
        value = (64'(index) * 64'd7919 + 64'd104729) * 64'd4096 + 64'h3_0000_0000;
        return value[39:0];
    endfunction

    // Window of the power figure, from the first request to the last edge cycle
    task automatic report_window(longint first, longint last_cycle);
        $display("FIGURE power_start_ns %0d", longint'((real'(first) + 0.5) * period_ns));
        $display("FIGURE power_end_ns %0d", longint'((real'(last_cycle) + 0.5) * period_ns));
        $display("FIGURE cycles %0d", last_cycle - first);
    endtask

    // No traffic: the groups park and every SRAM stays disabled
    task automatic run_idle();
        longint first;
        wait_until_cycle(cycle + 300);
        first = cycle + 2;
        wait_until_cycle(first + idle_cycles);
        report_window(first, first + idle_cycles);
    endtask

    // The workload's stream: transposed tiles of the given groups, two replays each, back to back
    task automatic run_stream(logic [3:0] mask);
        longint first;
        longint last;
        longint end_cycle;
        for (int k = 0; k < tiles; k++)
            desc_queue.push_back(pack_descriptor(make_descriptor(tile_base(k), 0, mask, 1'b1, 2,
                                                                 k + 1, 16 + k % 7)));
        @(negedge clk);
        while (u_score.tile_count < 1 || u_score.tile_landed[0] < 0)
            @(negedge clk);
        wait_until_cycle(cycle + 400);
        first = cycle + 2;
        for (int k = 0; k < 2 * tiles; k++)
            request_at(first + REQUEST_SPACING * k);
        last = first + REQUEST_SPACING * (2 * tiles - 1);
        end_cycle = last + LATENCY + LANES / GROUPS * group_count(mask) - 1 + ROWS;
        wait_until_cycle(end_cycle + 1);
        $display("FIGURE edge_busy_pct %0d", u_score.edge_busy_pct(first + LATENCY, last + LATENCY + ROWS - 1));
        report_window(first, end_cycle);
        if (u_score.replays_seen != 2 * tiles)
            fail($sformatf("%0d of %0d requests replayed", u_score.replays_seen, 2 * tiles));
    endtask

    initial begin
        void'($value$plusargs("load=%s", load));
        void'($value$plusargs("pattern=%d", pattern));
        void'($value$plusargs("tiles=%d", tiles));
        void'($value$plusargs("idle_cycles=%d", idle_cycles));
        genome_data = $value$plusargs("genome=%h", genome);
        build_layout_tables();
        u_axi.pattern = pattern;
        u_score.pattern = pattern;
        u_score.layouts = `TLE_LAYOUTS;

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
        repeat (20) @(negedge clk);

        case (load)
            "idle": run_idle();
            "partial": run_stream(4'b0001);
            "full": run_stream(4'b1111);
            default: fail($sformatf("unknown load %s", load));
        endcase

        // The scoreboard knows only the package's patterns, so lane data is not judged on search data
        errors += u_score.errors + u_ring.errors - (genome_data ? u_score.lanes_wrong : 0);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("INFO %0d errors", errors);
            $display("BENCH FAIL");
            $error("%s run failed", load);
        end
        $finish;
    end

endmodule
