// Four-state reset check: no control output unknown after the minimum resets
`timescale 1ns/1ps

module reset_xcheck_tb;

    // Reset lengths, shortened only to see the check fail
    int reset_cycles = 16;
    int ring_reset_cycles = 4;
    int settle_cycles = 300;
    int errors = 0;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    // A length of zero leaves that reset unasserted
    initial begin
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
        #0.1;
        if (reset_cycles > 0)
            rst_n = 1'b0;
        if (ring_reset_cycles > 0)
            ring_rst_n = 1'b0;
    end

    always #0.5 clk = ~clk;

    initial begin
        #0.37;
        forever #5.0 ring_clk = ~ring_clk;
    end

    logic [60:0]   scan_out;
    logic          desc_ready;
    logic          m_axi_arvalid;
    logic [39:0]   m_axi_araddr;
    logic [7:0]    m_axi_arlen;
    logic [2:0]    m_axi_arsize;
    logic [1:0]    m_axi_arburst;
    logic [3:0]    m_axi_arid;
    logic          m_axi_arlock;
    logic [3:0]    m_axi_arcache;
    logic [2:0]    m_axi_arprot;
    logic [3:0]    m_axi_arqos;
    logic          m_axi_rready;
    logic          replay_ready;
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
        .desc_valid     (1'b0),
        .desc_ready     (desc_ready),
        .desc_data      (96'd0),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (1'b1),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arid     (m_axi_arid),
        .m_axi_arlock   (m_axi_arlock),
        .m_axi_arcache  (m_axi_arcache),
        .m_axi_arprot   (m_axi_arprot),
        .m_axi_arqos    (m_axi_arqos),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (512'd0),
        .m_axi_rresp    (2'b00),
        .m_axi_rid      (4'd0),
        .m_axi_rlast    (1'b0),
        .replay_req     (1'b0),
        .replay_ready   (replay_ready),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .edge_valid     (edge_valid),
        .edge_data      (edge_data)
    );

    task automatic fail(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR %0.1f ns: %s", $realtime, text);
    endtask

    task automatic check_clk_outputs(string when);
        if ($isunknown({desc_ready, replay_ready, m_axi_arvalid, m_axi_rready}))
            fail($sformatf("%s: desc_ready %b replay_ready %b m_axi_arvalid %b m_axi_rready %b",
                           when, desc_ready, replay_ready, m_axi_arvalid, m_axi_rready));
        if ($isunknown(edge_valid))
            fail($sformatf("%s: edge_valid %b", when, edge_valid));
        for (int lane = 0; lane < 64; lane++)
            if (edge_valid[lane] !== 1'b1 && edge_data[16*lane +: 16] !== 16'h0000) begin
                fail($sformatf("%s: lane %0d data %h while not valid", when, lane, edge_data[16*lane +: 16]));
                break;
            end
    endtask

    // Handshake outputs are low from the first moment of rst_n
    initial begin
        #0.2;
        while (rst_n === 1'b0) begin
            if (desc_ready !== 1'b0 || replay_ready !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0)
                fail($sformatf("handshake outputs in reset: %b %b %b %b",
                               desc_ready, replay_ready, m_axi_arvalid, m_axi_rready));
            #0.5;
        end
    end

    initial begin
        #0.2;
        fork
            begin
                repeat (reset_cycles) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                for (int k = 0; k < settle_cycles; k++) begin
                    check_clk_outputs($sformatf("%0d cycles after rst_n", k));
                    @(negedge clk);
                end
            end
            begin
                repeat (ring_reset_cycles) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                for (int k = 0; k < settle_cycles / 10; k++) begin
                    if (ring_out_valid !== 1'b0)
                        fail($sformatf("ring_out_valid %b %0d ring cycles after ring_rst_n", ring_out_valid, k));
                    @(negedge ring_clk);
                end
            end
        join

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("%0d reset checks failed", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
