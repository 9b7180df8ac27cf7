// Fill swizzle: turns each half-beat into the four bank words that it writes.
// The first stage works out, from the layout and the half-beat index, which
// slot every bank element takes and which row every bank writes. The second
// stage runs the crossbar and holds words and addresses on the SRAM pins.
// Only the feature bits that LAYOUTS admits get logic, so with eight layouts
// every element is an 8:1 multiplexer and with four a 4:1.
`include "tle_defs.vh"

module tle_swizzle #(
    parameter LAYOUTS = `TLE_LAYOUTS,
    // Derived, never set at an instance
    parameter LAYOUT_BITS = (LAYOUTS > 8) ? 4 : (LAYOUTS > 4) ? 3 : 2
) (
    input  wire                   clk,
    input  wire                   half_valid,
    input  wire [LAYOUT_BITS-1:0] half_layout,
    input  wire [3:0]             half_index,
    input  wire [2:0]             half_block,
    input  wire [255:0]           half_data,
    input  wire                   select_valid,
    output wire [27:0]            bank_address,
    output reg  [255:0]           bank_data
);

    localparam SELECT_BITS = LAYOUT_BITS;
    localparam CODES = 1 << SELECT_BITS;

    // One select per element with slot rotation, else one per bank
    localparam SELECTS = (LAYOUTS > 8) ? 16 : 4;

    // Slot that select code `code` picks for element `element` of a word.
    // Up to eight layouts the code is {m[2], quarter}, above it the slot itself.
    function integer slot_of;
        input integer element;
        input integer code;
        begin
            if (LAYOUTS > 8)
                slot_of = code;
            else if (code >= 4)
                slot_of = 4 * element + code - 4;
            else
                slot_of = 4 * code + element;
        end
    endfunction

    // Row or sub-block of the half-beat
    wire [3:0] order = half_layout[1] ? {half_index[1:0], half_index[3:2]} : half_index;

    reg  [255:0]                   stage_data;
    reg  [4:0]                     row_upper;
    reg  [7:0]                     row_lower;
    reg  [SELECTS*SELECT_BITS-1:0] element_select;
    wire [7:0]                     next_row_lower;
    wire [SELECTS*SELECT_BITS-1:0] next_select;
    wire [255:0]                   crossbar;

    genvar b;
    genvar p;
    genvar n;
    genvar c;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            localparam integer BANK = b;

            // Quarter of the half-beat that lands in this bank
            wire [1:0] quarter = BANK[1:0] - order[1:0];

            assign next_row_lower[2*b +: 2] = half_layout[0] ? quarter : order[1:0];

            if (LAYOUTS > 8) begin : rotated
                for (p = 0; p < 4; p = p + 1) begin : position
                    localparam integer POSITION = p;
                    wire [3:0] slot = half_layout[2] ? {POSITION[1:0], quarter} : {quarter, POSITION[1:0]};
                    assign next_select[SELECT_BITS*(4*b+p) +: SELECT_BITS] = half_layout[3] ? slot - half_index : slot;
                end
            end else if (LAYOUTS > 4) begin : ordered
                assign next_select[SELECT_BITS*b +: SELECT_BITS] = {half_layout[2], quarter};
            end else begin : plain
                assign next_select[SELECT_BITS*b +: SELECT_BITS] = quarter;
            end
        end

        // Crossbar
        for (n = 0; n < 16; n = n + 1) begin : element
            localparam integer SELECT = (LAYOUTS > 8) ? n : n / 4;
            wire [16*CODES-1:0] candidates;

            for (c = 0; c < CODES; c = c + 1) begin : code
                assign candidates[16*c +: 16] = stage_data[16*slot_of(n % 4, c) +: 16];
            end
            assign crossbar[16*n +: 16] = candidates[16*element_select[SELECT_BITS*SELECT +: SELECT_BITS] +: 16];
        end
    endgenerate

    // Selects and rows
    always @(posedge clk) begin
        if (half_valid) begin
            stage_data <= half_data;
            row_upper <= {half_block, order[3:2]};
            row_lower <= next_row_lower;
            element_select <= next_select;
        end
    end

    // Crossbar and addresses on the SRAM pins
    reg [4:0] address_upper;
    reg [7:0] address_lower;

    always @(posedge clk) begin
        if (select_valid) begin
            bank_data <= crossbar;
            address_upper <= row_upper;
            address_lower <= row_lower;
        end
    end

    assign bank_address = {address_upper, address_lower[7:6],
                           address_upper, address_lower[5:4],
                           address_upper, address_lower[3:2],
                           address_upper, address_lower[1:0]};

endmodule
