// AXI4 read slave serving the global buffer pattern, in order, one ID
`timescale 1ns/1ps

module tle_tb_axi_slave (
    input  logic         clk,
    input  logic         rst_n,
    input  longint       cycle,
    input  logic         arvalid,
    output logic         arready,
    input  logic [39:0]  araddr,
    output logic         rvalid,
    input  logic         rready,
    output logic [511:0] rdata,
    output logic [1:0]   rresp,
    output logic [3:0]   rid,
    output logic         rlast
);

    import tle_tb_pkg::*;

    // Settings, changed by the test sequences
    int latency = 10;
    int arready_stall_pct = 0;
    bit arready_hold = 0;
    int rvalid_gap_pct = 0;
    longint hold_until = 0;
    int pattern = PATTERN_RANDOM;

    // R stall: the next beats due are held back for this many cycles
    int stall_left = 0;

    // Error beats: block address, beat and response
    logic [39:0] error_address [16];
    int error_beat [16];
    logic [1:0] error_response [16];
    int error_entries = 0;

    // Accepted bursts in order
    logic [39:0] burst_address [$];
    longint burst_due [$];
    int beat = 0;

    logic next_arready = 1'b0;
    logic next_rvalid = 1'b0;
    logic [511:0] next_rdata = '0;
    logic [1:0] next_rresp = 2'b00;
    logic next_rlast = 1'b0;

    function automatic logic [1:0] response_of(logic [39:0] address, int index);
        for (int k = 0; k < error_entries; k++)
            if (error_address[k] == address && error_beat[k] == index)
                return error_response[k];
        return 2'b00;
    endfunction

    task automatic add_error(logic [39:0] address, int index, logic [1:0] response);
        error_address[error_entries] = address;
        error_beat[error_entries] = index;
        error_response[error_entries] = response;
        error_entries++;
    endtask

    function automatic int outstanding();
        return burst_address.size();
    endfunction

    initial begin
        arready = 1'b0;
        rvalid = 1'b0;
        rdata = '0;
        rresp = 2'b00;
        rid = 4'd0;
        rlast = 1'b0;
    end

    // Handshakes of this edge, then the values for the next one
    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            burst_address.delete();
            burst_due.delete();
            beat = 0;
            next_rvalid = 1'b0;
            next_arready = ($urandom % 2) == 0;
        end else begin
            if (arvalid === 1'b1 && arready) begin
                burst_address.push_back(araddr);
                burst_due.push_back(cycle + longint'(latency) - 1);
            end

            if (rvalid && rready === 1'b1) begin
                beat++;
                if (beat == 8) begin
                    beat = 0;
                    void'(burst_address.pop_front());
                    void'(burst_due.pop_front());
                end
            end

            // A beat that is offered stays until it is taken
            if (rvalid && rready !== 1'b1) begin
                next_rvalid = 1'b1;
            end else if (stall_left > 0 && burst_address.size() > 0 && burst_due[0] <= cycle && cycle >= hold_until) begin
                stall_left--;
                next_rvalid = 1'b0;
            end else if (burst_address.size() > 0 && burst_due[0] <= cycle && cycle >= hold_until &&
                         !(rvalid_gap_pct > 0 && int'($urandom % 100) < rvalid_gap_pct)) begin
                next_rvalid = 1'b1;
                next_rdata = beat_data(burst_address[0] + 40'(beat * 64), pattern);
                next_rresp = response_of(burst_address[0], beat);
                next_rlast = beat == 7;
            end else begin
                next_rvalid = 1'b0;
            end

            next_arready = !arready_hold && !(arready_stall_pct > 0 && int'($urandom % 100) < arready_stall_pct);
        end
    end

    always @(negedge clk) begin
        arready <= next_arready;
        rvalid <= next_rvalid;
        if (next_rvalid) begin
            rdata <= next_rdata;
            rresp <= next_rresp;
            rlast <= next_rlast;
        end else begin
            rdata <= {16{32'hDEAD_BEEF}};
            rresp <= 2'b00;
            rlast <= 1'b0;
        end
    end

endmodule
