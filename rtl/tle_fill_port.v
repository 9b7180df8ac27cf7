// Fill link registers and the three-stage write into the staging set
`include "tle_defs.vh"

module tle_fill_port #(
    parameter LAYOUTS = `TLE_LAYOUTS
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         fill_valid,
    input  wire [255:0] fill_data,
    input  wire [2:0]   fill_block,
    input  wire [3:0]   fill_half,
    input  wire         fill_set,
    // Layouts from LAYOUTS up are refused at the top, so their bits stay unread
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]   fill_layout,
    // verilator lint_on UNUSEDSIGNAL
    output wire         write_valid,
    output wire         write_set,
    output wire [27:0]  write_address,
    output wire [255:0] write_data,
    output reg          write_pending_set0,
    output reg          write_pending_set1,
    output wire         fill_busy,
    output reg  [15:0]  fill_count
);

    localparam LAYOUT_BITS = (LAYOUTS > 8) ? 4 : (LAYOUTS > 4) ? 3 : 2;

    // Input registers
    reg                   half_valid;
    reg                   half_set;
    reg [255:0]           half_data;
    reg [2:0]             half_block;
    reg [3:0]             half_index;
    reg [LAYOUT_BITS-1:0] half_layout;

    always @(posedge clk) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
            half_set <= 1'b0;
        end else begin
            half_valid <= fill_valid;
            half_set <= fill_set;
        end
    end

    always @(posedge clk) begin
        half_data <= fill_data;
        half_block <= fill_block;
        half_index <= fill_half;
        half_layout <= fill_layout[LAYOUT_BITS-1:0];
    end

    // Valid and set through the swizzle
    reg select_valid;
    reg select_set;
    reg bank_valid;
    reg bank_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_set <= 1'b0;
            bank_valid <= 1'b0;
            bank_set <= 1'b0;
        end else begin
            select_valid <= half_valid;
            select_set <= half_set;
            bank_valid <= select_valid;
            bank_set <= select_set;
        end
    end

    assign write_valid = bank_valid;
    assign write_set = bank_set;

    tle_swizzle u_swizzle (
        .clk          (clk),
        .half_valid   (half_valid),
        .half_layout  (half_layout),
        .half_index   (half_index),
        .half_block   (half_block),
        .half_data    (half_data),
        .select_valid (select_valid),
        .bank_address (write_address),
        .bank_data    (write_data)
    );

    // Writes at the next edge or the one after, for the head reader
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pending_set0 <= 1'b0;
            write_pending_set1 <= 1'b0;
        end else begin
            write_pending_set0 <= (half_valid & ~half_set) | (select_valid & ~select_set);
            write_pending_set1 <= (half_valid & half_set) | (select_valid & select_set);
        end
    end

    // Half-beats written
    always @(posedge clk) begin
        if (!rst_n)
            fill_count <= 16'd0;
        else if (bank_valid)
            fill_count <= fill_count + 16'd1;
    end

    assign fill_busy = half_valid | select_valid | bank_valid;

endmodule
