// Descriptor queue ahead of the tile table, with the descriptor checks. A
// request that finds no tile with replays left in the table is charged to the
// oldest descriptor here that still has one, and that descriptor enters the
// table with the replays that are left.
`include "tle_defs.vh"

module tle_desc_queue #(
    parameter LAYOUTS = `TLE_LAYOUTS
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        desc_valid,
    output wire        desc_ready,
    input  wire [95:0] desc_data,
    input  wire        head_pop,
    output wire        head_valid,
    output wire [39:9] head_base,
    output wire [3:0]  head_layout,
    output wire [3:0]  head_mask,
    output wire        head_transpose,
    output wire [4:0]  head_replays_left,
    output wire [7:0]  head_tag,
    output wire [15:0] head_stride,
    output wire        head_bad,

    // Charge of a request that found no tile in the table
    input  wire        charge,
    output wire        charge_found,
    output wire        charge_head,
    output wire [7:0]  charge_tag,
    output wire        charge_bad,

    // Bad descriptor taken at the handshake
    output reg         bad_event,
    output reg  [7:0]  bad_tag
);

    reg  [64:0] entry [0:3];
    reg  [3:0]  replays [0:3];
    reg  [3:0]  spent;
    reg  [1:0]  write_index;
    reg  [1:0]  read_index;
    reg  [2:0]  count;
    reg         room;
    reg         fresh;

    wire push = desc_valid & desc_ready;
    wire pop = head_pop & head_valid;

    // Checks
    wire base_bad = |desc_data[8:0];
    wire layout_bad = {28'd0, desc_data[43:40]} >= LAYOUTS;
    wire reserved_bad = (|desc_data[63:61]) | (|desc_data[95:80]);
    wire mask_bad = desc_data[47:44] == 4'd0;
    wire bad = base_bad | layout_bad | reserved_bad | mask_bad;

    // The free entry at the write index takes the input in every cycle with
    // room, so the late desc_valid steers only the pointers.
    always @(posedge clk) begin
        if (room) begin
            entry[write_index] <= {bad, desc_data[79:64], desc_data[60:53], desc_data[48],
                                   desc_data[47:44], desc_data[43:40], desc_data[39:9]};
        end
    end

    // Oldest entry with replays left, by position from the head. Charges go
    // in queue order, so the spent entries are the oldest. The entry taken at
    // the last edge is not yet visible to a request.
    wire [3:0] chargeable;
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : position
            localparam [2:0] POSITION = p;
            wire [1:0] slot = read_index + POSITION[1:0];
            assign chargeable[p] = (POSITION < count) & !spent[slot]
                                 & !(fresh & (POSITION == count - 3'd1));
        end
    endgenerate

    wire [1:0] charge_position = chargeable[0] ? 2'd0 : chargeable[1] ? 2'd1 : chargeable[2] ? 2'd2 : 2'd3;
    wire [1:0] charge_slot = read_index + charge_position;
    wire       take = charge & (chargeable != 4'd0);

    // Replays of each entry. Each is written by a constant index, because one
    // synthesis front end dropped the earlier of two variable-index writes to
    // one vector in a clock edge.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : slot_replays
            localparam [1:0] SLOT = e;
            always @(posedge clk) begin
                if (!rst_n) begin
                    replays[e] <= 4'd0;
                    spent[e] <= 1'b0;
                end else if (room & (write_index == SLOT)) begin
                    replays[e] <= desc_data[52:49];
                    spent[e] <= 1'b0;
                end else if (take & (charge_slot == SLOT)) begin
                    if (replays[e] == 4'd0)
                        spent[e] <= 1'b1;
                    else
                        replays[e] <= replays[e] - 4'd1;
                end
            end
        end
    endgenerate

    // Pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_index <= 2'd0;
            read_index <= 2'd0;
            count <= 3'd0;
            room <= 1'b1;
            fresh <= 1'b0;
        end else begin
            fresh <= push;
            if (push)
                write_index <= write_index + 2'd1;
            if (pop)
                read_index <= read_index + 2'd1;
            if (push & !pop) begin
                count <= count + 3'd1;
                room <= count != 3'd3;
            end else if (pop & !push) begin
                count <= count - 3'd1;
                room <= 1'b1;
            end
        end
    end

    // Bad descriptor event. The tag loads in every cycle, which keeps the
    // late desc_valid off its enables.
    always @(posedge clk) begin
        if (!rst_n)
            bad_event <= 1'b0;
        else
            bad_event <= push & bad;
    end

    always @(posedge clk) begin
        bad_tag <= desc_data[60:53];
    end

    assign desc_ready = room & rst_n;
    assign head_valid = count != 3'd0;

    assign head_base = entry[read_index][30:0];
    assign head_layout = entry[read_index][34:31];
    assign head_mask = entry[read_index][38:35];
    assign head_transpose = entry[read_index][39];
    assign head_tag = entry[read_index][47:40];
    assign head_stride = entry[read_index][63:48];
    assign head_bad = entry[read_index][64];
    assign head_replays_left = spent[read_index] ? 5'd0 : {1'b0, replays[read_index]} + 5'd1;

    assign charge_found = chargeable != 4'd0;
    assign charge_head = charge_position == 2'd0;
    assign charge_tag = entry[charge_slot][47:40];
    assign charge_bad = entry[charge_slot][64];

endmodule
