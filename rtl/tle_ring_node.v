// Configuration ring node. Frames pass through with one ring_clk cycle per
// byte, and a request whose hop count is zero is held instead and performed
// on the clk side through a four-phase request and acknowledge. The response
// frame leaves once the acknowledge has fallen again, and bytes that arrive
// while the node holds a frame are dropped.
module tle_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output reg  [7:0]  ring_out_data,
    output wire        reg_access,
    output wire        reg_write,
    output wire [7:0]  reg_address,
    output wire [15:0] reg_write_data,
    input  wire [15:0] reg_read_data,
    output wire        handshake_idle
);

    localparam PASS     = 3'd0;
    localparam CAPTURE  = 3'd1;
    localparam REQUEST  = 3'd2;
    localparam ACCESS   = 3'd3;
    localparam RELEASE  = 3'd4;
    localparam RESPOND  = 3'd5;

    reg  [2:0]  state;
    reg  [1:0]  byte_count;
    reg         out_valid;
    reg         request;
    reg         write_hold;
    reg  [7:0]  address_hold;
    reg  [15:0] data_hold;
    reg         acknowledge;
    reg  [15:0] read_hold;
    wire        request_sync;
    wire        acknowledge_sync;

    wire header = ring_in_valid && byte_count == 2'd0;
    wire own_header = header && !ring_in_data[7] && ring_in_data[2:0] == 3'd0;
    wire forward_header = header && !ring_in_data[7] && ring_in_data[2:0] != 3'd0;

    // Ring side
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            state <= PASS;
            byte_count <= 2'd0;
            out_valid <= 1'b0;
            ring_out_data <= 8'd0;
            request <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            case (state)
                PASS: begin
                    if (own_header) begin
                        state <= CAPTURE;
                        byte_count <= 2'd1;
                    end else if (ring_in_valid) begin
                        out_valid <= 1'b1;
                        ring_out_data <= forward_header ? ring_in_data - 8'd1 : ring_in_data;
                        byte_count <= byte_count + 2'd1;
                    end
                end
                CAPTURE: begin
                    if (ring_in_valid) begin
                        byte_count <= byte_count + 2'd1;
                        if (byte_count == 2'd3)
                            state <= REQUEST;
                    end
                end
                // The request rises a cycle after the last byte is held, so
                // that address and data are settled before it crosses.
                REQUEST: begin
                    if (!acknowledge_sync) begin
                        request <= 1'b1;
                        state <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (acknowledge_sync) begin
                        request <= 1'b0;
                        state <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!acknowledge_sync)
                        state <= RESPOND;
                end
                RESPOND: begin
                    out_valid <= 1'b1;
                    byte_count <= byte_count + 2'd1;
                    if (byte_count == 2'd3)
                        state <= PASS;
                    case (byte_count)
                        2'd0: ring_out_data <= {1'b1, write_hold, 6'd0};
                        2'd1: ring_out_data <= address_hold;
                        2'd2: ring_out_data <= data_hold[15:8];
                        default: ring_out_data <= data_hold[7:0];
                    endcase
                end
                default: state <= PASS;
            endcase
        end
    end

    assign ring_out_valid = out_valid;

    // Held request. A ring reset freezes these rather than clearing them,
    // because the clk side may still be performing the access they describe.
    always @(posedge ring_clk) begin
        if (ring_rst_n) begin
            if (state == PASS && own_header)
                write_hold <= ring_in_data[6];
            if (state == CAPTURE && ring_in_valid && byte_count == 2'd1)
                address_hold <= ring_in_data;
            if (state == CAPTURE && ring_in_valid && byte_count == 2'd2)
                data_hold[15:8] <= ring_in_data;
            if (state == CAPTURE && ring_in_valid && byte_count == 2'd3)
                data_hold[7:0] <= ring_in_data;
            if (state == ACCESS && acknowledge_sync && !write_hold)
                data_hold <= read_hold;
        end
    end

    tle_sync u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // Clock side
    tle_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    always @(posedge clk) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_sync;
    end

    assign reg_access = rst_n & request_sync & ~acknowledge;
    assign reg_write = write_hold;
    assign reg_address = address_hold;
    assign reg_write_data = data_hold;
    assign handshake_idle = ~request_sync & ~acknowledge;

    // Read data, held for the ring side while the acknowledge is high
    always @(posedge clk) begin
        if (reg_access)
            read_hold <= reg_read_data;
    end

endmodule
