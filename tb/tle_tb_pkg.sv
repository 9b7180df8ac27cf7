// Reference model of Duranta-TLE tiles, descriptors and global-buffer contents
`timescale 1ns/1ps

package tle_tb_pkg;

    localparam int LANES = 64;
    localparam int GROUPS = 4;
    localparam int ROWS = 128;
    localparam int LATENCY = 8;
    localparam int REQUEST_SPACING = 128;
    localparam int RESET_CYCLES = 16;
    localparam int RING_RESET_CYCLES = 4;

    // Outcome of a replay request
    localparam int OUTCOME_OPEN = 0;
    localparam int OUTCOME_REPLAY = 1;
    localparam int OUTCOME_UNDERRUN = 2;
    localparam int OUTCOME_ERROR = 3;
    localparam int OUTCOME_NO_TILE = 4;
    localparam int OUTCOME_ERROR_OR_UNDERRUN = 5;

    // R cycles that a full-load stream absorbs: groups 0 and 2 write their last
    // half-beat of a tile 17 edges before they start, and staged needs one
    localparam int R_STALL_SLACK = 16;

    // Cycles an error response may take to mark its tile
    localparam int ERROR_MARK_CYCLES = 16;

    // What the sequencer knows about a request in advance
    localparam int HINT_AUTO = 0;
    localparam int HINT_REPLAY = 1;
    localparam int HINT_UNDERRUN = 2;
    localparam int HINT_EITHER = 3;

    // Data patterns of the global buffer
    localparam int PATTERN_RANDOM = 0;
    localparam int PATTERN_CHECKER = 1;
    localparam int PATTERN_ALTERNATE = 2;
    localparam int PATTERN_ADDRESS = 3;
    localparam int PATTERN_ZERO = 4;

    // Register addresses
    localparam logic [7:0] TOP_ID = 8'h00;
    localparam logic [7:0] TOP_AXI_CTRL = 8'h01;
    localparam logic [7:0] TOP_FLAGS = 8'h02;
    localparam logic [7:0] TOP_UNDERRUN_COUNT = 8'h03;
    localparam logic [7:0] TOP_ERROR_COUNT = 8'h04;
    localparam logic [7:0] TOP_NO_TILE_COUNT = 8'h05;
    localparam logic [7:0] TOP_REPLAY_COUNT = 8'h06;
    localparam logic [7:0] TOP_LAST_TAG = 8'h07;
    localparam logic [7:0] TOP_PARK_CTRL = 8'h08;
    localparam logic [7:0] TOP_ERROR_TAG = 8'h09;
    localparam logic [7:0] TOP_REVISION = 8'h0A;
    localparam logic [7:0] GROUP_ID = 8'h00;
    localparam logic [7:0] GROUP_SCRATCH = 8'h01;
    localparam logic [7:0] GROUP_STATUS = 8'h02;
    localparam logic [7:0] GROUP_REPLAY_COUNT = 8'h03;
    localparam logic [7:0] GROUP_FILL_COUNT = 8'h04;

    localparam int FLAG_UNDERRUN = 0;
    localparam int FLAG_ERROR = 1;
    localparam int FLAG_NO_TILE = 2;
    localparam int FLAG_BAD_DESC = 3;
    localparam int FLAG_RRESP = 4;

    localparam logic [15:0] REVISION = 16'h0103;

    // ERROR_TAG causes and bits
    localparam logic [1:0] CAUSE_BAD_DESC = 2'd1;
    localparam logic [1:0] CAUSE_SLVERR = 2'd2;
    localparam logic [1:0] CAUSE_DECERR = 2'd3;
    localparam int TAG_OVERRUN = 14;
    localparam int TAG_VALID = 15;

    function automatic logic [15:0] error_tag_value(logic [1:0] cause, logic [7:0] tag, bit overrun);
        return {1'b1, overrun, 4'd0, cause, tag};
    endfunction

    // ERROR_TAG after the events that reach it at one edge: the first event since a clear loads
    // the register, an errored beat ahead of a bad descriptor of the same edge, and every other
    // event sets the overrun bit
    function automatic logic [15:0] error_tag_after(logic [15:0] value, bit bad, logic [7:0] bad_tag,
                                                    bit beat, logic [1:0] beat_cause, logic [7:0] beat_tag);
        if (!bad && !beat)
            return value;
        if (value[TAG_VALID])
            return value | (16'd1 << TAG_OVERRUN);
        if (beat)
            return error_tag_value(beat_cause, beat_tag, bad);
        return error_tag_value(CAUSE_BAD_DESC, bad_tag, 1'b0);
    endfunction

    // A ring access as the ring master starts or ends it
    typedef struct {
        bit finished;
        int node;
        bit write;
        logic [7:0] address;
        logic [15:0] write_data;
        logic [15:0] read_data;
        bit ok;
    } access_note_t;

    typedef struct {
        logic [39:0] base;
        logic [3:0]  layout;
        logic [3:0]  mask;
        logic        transpose;
        logic [3:0]  replays_minus_one;
        logic [7:0]  tag;
        logic [2:0]  reserved_low;
        logic [15:0] stride;
        logic [15:0] reserved_high;
    } descriptor_t;

    function automatic logic [95:0] pack_descriptor(descriptor_t d);
        logic [95:0] word;
        word[39:0] = d.base;
        word[43:40] = d.layout;
        word[47:44] = d.mask;
        word[48] = d.transpose;
        word[52:49] = d.replays_minus_one;
        word[60:53] = d.tag;
        word[63:61] = d.reserved_low;
        word[79:64] = d.stride;
        word[95:80] = d.reserved_high;
        return word;
    endfunction

    function automatic descriptor_t unpack_descriptor(logic [95:0] word);
        descriptor_t d;
        d.base = word[39:0];
        d.layout = word[43:40];
        d.mask = word[47:44];
        d.transpose = word[48];
        d.replays_minus_one = word[52:49];
        d.tag = word[60:53];
        d.reserved_low = word[63:61];
        d.stride = word[79:64];
        d.reserved_high = word[95:80];
        return d;
    endfunction

    function automatic descriptor_t make_descriptor(logic [39:0] base, int layout, int mask,
                                                    bit transpose, int replays, int tag, int stride);
        descriptor_t d;
        d.base = base;
        d.layout = 4'(layout);
        d.mask = 4'(mask);
        d.transpose = transpose;
        d.replays_minus_one = 4'(replays - 1);
        d.tag = 8'(tag);
        d.reserved_low = 3'd0;
        d.stride = 16'(stride);
        d.reserved_high = 16'd0;
        return d;
    endfunction

    function automatic bit descriptor_is_bad(descriptor_t d, int layouts);
        return d.base[8:0] != 9'd0 || int'(d.layout) >= layouts || d.reserved_low != 3'd0 ||
               d.reserved_high != 16'd0 || d.mask == 4'd0;
    endfunction

    function automatic int group_count(logic [3:0] mask);
        return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
    endfunction

    // Global buffer contents
    function automatic logic [15:0] mix16(logic [63:0] value);
        logic [63:0] x;
        x = value * 64'h9E37_79B9_7F4A_7C15;
        x = x ^ (x >> 29);
        x = x * 64'hBF58_476D_1CE4_E5B9;
        x = x ^ (x >> 32);
        return x[31:16];
    endfunction

    // The 16-bit element stored little-endian at an even byte address
    function automatic logic [15:0] element_at(logic [39:0] address, int pattern);
        logic parity;
        parity = address[1] ^ address[5];
        case (pattern)
            PATTERN_RANDOM: return mix16({24'd0, address[39:1], 1'b0} ^ 64'h5A5A_0000_0000_0000);
            PATTERN_CHECKER: return mix16({24'd0, address[39:9], 9'd0}) ^ {16{parity}};
            PATTERN_ALTERNATE: return parity ? 16'hAAAA : 16'h5555;
            PATTERN_ADDRESS: return address[16:1];
            default: return 16'h0000;
        endcase
    endfunction

    function automatic logic [511:0] beat_data(logic [39:0] address, int pattern);
        logic [511:0] data;
        for (int slot = 0; slot < 32; slot++)
            data[16*slot +: 16] = element_at(address + 40'(2 * slot), pattern);
        return data;
    endfunction

    // Block layouts, slot (h, e) to element (row, column)
    function automatic void layout_map(input int m, input int h, input int e,
                                       output int row, output int column);
        int q;
        int f;
        int f2;
        q = ((m >> 1) & 1) != 0 ? (((h & 3) << 2) | ((h >> 2) & 3)) : h;
        f = ((m >> 3) & 1) != 0 ? (e + h) % 16 : e;
        f2 = ((m >> 2) & 1) != 0 ? (((f & 3) << 2) | ((f >> 2) & 3)) : f;
        if ((m & 1) == 0) begin
            row = q;
            column = f2;
        end else begin
            row = 4 * (q >> 2) + (f2 >> 2);
            column = 4 * (q & 3) + (f2 & 3);
        end
    endfunction

    // Inverse layout table: element row*16+column to slot h*16+e
    int slot_of_element [16][256];

    function automatic void build_layout_tables();
        int row;
        int column;
        for (int m = 0; m < 16; m++) begin
            for (int k = 0; k < 256; k++)
                slot_of_element[m][k] = -1;
            for (int h = 0; h < 16; h++)
                for (int e = 0; e < 16; e++) begin
                    layout_map(m, h, e, row, column);
                    slot_of_element[m][row * 16 + column] = h * 16 + e;
                end
        end
    endfunction

    // Every layout must map the 256 slots one to one
    function automatic int layout_holes();
        int holes = 0;
        for (int m = 0; m < 16; m++)
            for (int k = 0; k < 256; k++)
                if (slot_of_element[m][k] < 0)
                    holes++;
        return holes;
    endfunction

    function automatic logic [39:0] block_address(descriptor_t d, int block_row, int block_column);
        logic [63:0] offset;
        offset = (64'(block_row) * 64'(d.stride) + 64'(block_column)) * 64'd512;
        return d.base + offset[39:0];
    endfunction

    // Edge element of lane i, replay row t
    function automatic logic [15:0] edge_element(descriptor_t d, int lane, int row, int pattern);
        int block_row;
        int block_column;
        int element_row;
        int element_column;
        int slot;
        int h;
        int e;
        logic [39:0] address;
        if (d.transpose) begin
            block_row = lane / 16;
            block_column = row / 16;
            element_row = lane % 16;
            element_column = row % 16;
        end else begin
            block_row = row / 16;
            block_column = lane / 16;
            element_row = row % 16;
            element_column = lane % 16;
        end
        slot = slot_of_element[d.layout][element_row * 16 + element_column];
        h = slot / 16;
        e = slot % 16;
        address = block_address(d, block_row, block_column) + 40'((h / 2) * 64 + (h % 2) * 32 + e * 2);
        return element_at(address, pattern);
    endfunction

    // Block k of group g in fetch order
    function automatic logic [39:0] fetch_address(descriptor_t d, int k, int group);
        if (d.transpose)
            return block_address(d, group, k);
        return block_address(d, k, group);
    endfunction

endpackage
