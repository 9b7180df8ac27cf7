// Configuration ring master on ring_clk, one frame in flight
`timescale 1ns/1ps

module tle_tb_ring_master (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    output logic       in_valid,
    output logic [7:0] in_data,
    input  logic       out_valid,
    input  logic [7:0] out_data
);

    import tle_tb_pkg::*;

    // Ring cycles from the first request byte to the last response byte
    int bound = 40;
    int longest = 0;
    int errors = 0;
    int accesses = 0;
    longint ring_cycle = 0;

    logic [7:0] received [$];
    bit waiting = 0;
    bit aborted = 0;
    longint reset_cycle = -100;
    longint reset_start_cycle = 0;

    always @(negedge ring_rst_n)
        reset_start_cycle = ring_cycle;

    // Each access as it starts and ends, for the bench's register models. Notes are queued because
    // one access may end and the next start in the same time step.
    access_note_t notes [$];
    event noted;

    function automatic void note(bit finished, int node, bit write, logic [7:0] address,
                                 logic [15:0] write_data, logic [15:0] read_data, bit ok);
        notes.push_back('{finished, node, write, address, write_data, read_data, ok});
        -> noted;
    endfunction

    initial begin
        in_valid = 1'b0;
        in_data = 8'h00;
    end

    task automatic report(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR %0.1f ns ring: %s", $realtime, text);
    endtask

    // Response bytes and reset rules, judged at each ring edge
    int trace = 0;

    always @(posedge ring_clk) begin
        ring_cycle++;
        if (trace > 0 && (in_valid || out_valid === 1'b1 || ring_rst_n !== 1'b1))
            $display("RING %0.1f ns rst_n %b in %b %02h out %b %02h", $realtime, ring_rst_n, in_valid, in_data,
                     out_valid, out_data);
        if (ring_rst_n !== 1'b1) begin
            if (waiting)
                aborted = 1;
            received.delete();
            reset_cycle = ring_cycle;
            if (out_valid !== 1'b0 && ring_cycle > reset_start_cycle + 1)
                report("ring_out_valid high during ring_rst_n");
        end else if (out_valid === 1'b1) begin
            if (!waiting)
                report($sformatf("byte 0x%02h on ring_out with no request in flight", out_data));
            else
                received.push_back(out_data);
        end else if (out_valid !== 1'b0 && ring_cycle > reset_cycle + 2) begin
            report("ring_out_valid unknown");
        end
    end

    // ring_out_valid comes from a register, so it may change only at a rising ring_clk edge, also where
    // ring_rst_n asserts between two edges. Judged once a ring reset has acted on a ring_clk edge.
    realtime ring_edge_time = -1.0;
    bit out_valid_judged = 0;
    bit out_valid_in_reset = 0;
    int out_valid_changes = 0;
    int out_valid_resets = 0;

    always @(posedge ring_clk) begin
        ring_edge_time = $realtime;
        if (ring_rst_n === 1'b0) begin
            out_valid_judged = 1;
            if (!out_valid_in_reset)
                out_valid_resets++;
            out_valid_in_reset = 1;
        end else begin
            out_valid_in_reset = 0;
        end
    end

    always @(out_valid) begin
        if (out_valid_judged) begin
            out_valid_changes++;
            if ($realtime != ring_edge_time)
                report($sformatf("ring_out_valid changed to %b %0.3f ns after a ring_clk edge, ring_rst_n %b",
                                 out_valid, $realtime - ring_edge_time, ring_rst_n));
        end
    end

    // A master in ring reset drives nothing of its own
    task automatic send_byte(logic [7:0] value);
        @(negedge ring_clk);
        if (ring_rst_n === 1'b1 && !aborted) begin
            in_valid = 1'b1;
            in_data = value;
        end
    endtask

    // One request frame and its response; ok is 0 when a ring reset cut it
    task automatic access(input int node, input bit write, input logic [7:0] address,
                          input logic [15:0] data, output logic [15:0] read_data, output bit ok,
                          input int limit = 0);
        longint start;
        int allowed;
        logic [7:0] header;

        allowed = limit > 0 ? limit : bound;
        ok = 0;
        read_data = 16'h0000;
        received.delete();
        aborted = 0;
        waiting = 1;
        note(0, node, write, address, data, 16'h0000, 0);
        send_byte({1'b0, write, 3'b000, 3'(node)});
        start = ring_cycle + 1;
        send_byte(address);
        send_byte(data[15:8]);
        send_byte(data[7:0]);
        @(negedge ring_clk);
        if (ring_rst_n === 1'b1 && !aborted) begin
            in_valid = 1'b0;
            in_data = 8'h00;
        end

        while (received.size() < 4 && !aborted && ring_cycle - start < longint'(allowed))
            @(negedge ring_clk);
        waiting = 0;
        accesses++;

        if (aborted) begin
            received.delete();
            note(1, node, write, address, data, 16'h0000, 0);
            return;
        end
        if (received.size() < 4) begin
            report($sformatf("no response from node %0d address 0x%02h within %0d ring cycles",
                             node, address, allowed));
            // A lost frame would stall the ring, so stop judging further accesses
            received.delete();
            note(1, node, write, address, data, 16'h0000, 0);
            return;
        end

        if (int'(ring_cycle - start) > longest)
            longest = int'(ring_cycle - start);
        header = received[0];
        if (header[7] !== 1'b1 || header[5:3] !== 3'b000)
            report($sformatf("response header 0x%02h from node %0d", header, node));
        if (received[1] !== address)
            report($sformatf("response address 0x%02h for request 0x%02h at node %0d",
                             received[1], address, node));
        read_data = {received[2], received[3]};
        if ($isunknown(read_data))
            report($sformatf("unknown response data from node %0d address 0x%02h", node, address));
        received.delete();
        ok = 1;
        note(1, node, write, address, data, read_data, 1);
    endtask

    // A write frame on ring_in while the ring is held in reset, which must be ignored
    bit garbage = 0;
    int garbage_node = 1;
    logic [7:0] garbage_address = 8'h01;
    int garbage_byte = 0;

    always @(negedge ring_clk) begin
        if (ring_rst_n === 1'b0 && garbage) begin
            case (garbage_byte % 4)
                0: in_data = {2'b01, 3'b000, 3'(garbage_node)};
                1: in_data = garbage_address;
                2: in_data = 8'h55;
                default: in_data = 8'hAA;
            endcase
            in_valid = 1'b1;
            garbage_byte++;
        end else begin
            garbage_byte = 0;
        end
    end

    // Called at the release of ring_rst_n, so no partial frame follows it
    function automatic void release_input();
        in_valid = 1'b0;
        in_data = 8'h00;
    endfunction

endmodule
