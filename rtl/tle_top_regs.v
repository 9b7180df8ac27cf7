// Registers of ring node 0
module tle_top_regs (
    input  wire        clk,
    input  wire        rst_n,

    // Access from the ring node, one-cycle pulse
    input  wire        reg_access,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] reg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [15:0] reg_read_data,

    // Events, one-cycle pulses
    input  wire        count_underrun,
    input  wire        count_error,
    input  wire        count_no_tile,
    input  wire        count_replay,
    input  wire        tag_valid,
    input  wire [7:0]  tag,
    input  wire        bad_descriptor,
    input  wire        read_error,

    // Settings
    output reg  [3:0]  axi_cache,
    output reg  [2:0]  axi_prot,
    output reg  [3:0]  axi_qos,
    output reg  [3:0]  park_allow
);

    localparam ADDRESS_ID       = 8'h00;
    localparam ADDRESS_AXI_CTRL = 8'h01;
    localparam ADDRESS_FLAGS    = 8'h02;
    localparam ADDRESS_UNDERRUN = 8'h03;
    localparam ADDRESS_ERROR    = 8'h04;
    localparam ADDRESS_NO_TILE  = 8'h05;
    localparam ADDRESS_REPLAY   = 8'h06;
    localparam ADDRESS_LAST_TAG = 8'h07;
    localparam ADDRESS_PARK     = 8'h08;

    reg  [4:0]  flags;
    reg  [15:0] underrun_count;
    reg  [15:0] error_count;
    reg  [15:0] no_tile_count;
    reg  [15:0] replay_count;
    reg  [7:0]  last_tag;

    wire write = reg_access & reg_write;
    wire write_flags = write & (reg_address == ADDRESS_FLAGS);

    // Counters clear on a write; an event in the same cycle counts after it
    wire clear_underrun = write & (reg_address == ADDRESS_UNDERRUN);
    wire clear_error = write & (reg_address == ADDRESS_ERROR);
    wire clear_no_tile = write & (reg_address == ADDRESS_NO_TILE);
    wire clear_replay = write & (reg_address == ADDRESS_REPLAY);

    wire [15:0] underrun_base = clear_underrun ? 16'd0 : underrun_count;
    wire [15:0] error_base = clear_error ? 16'd0 : error_count;
    wire [15:0] no_tile_base = clear_no_tile ? 16'd0 : no_tile_count;
    wire [15:0] replay_base = clear_replay ? 16'd0 : replay_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_cache <= 4'd3;
            axi_prot <= 3'd0;
            axi_qos <= 4'd0;
            park_allow <= 4'hF;
            flags <= 5'd0;
            underrun_count <= 16'd0;
            error_count <= 16'd0;
            no_tile_count <= 16'd0;
            replay_count <= 16'd0;
            last_tag <= 8'd0;
        end else begin
            if (write & (reg_address == ADDRESS_AXI_CTRL)) begin
                axi_cache <= reg_write_data[3:0];
                axi_prot <= reg_write_data[6:4];
                axi_qos <= reg_write_data[11:8];
            end
            if (write & (reg_address == ADDRESS_PARK))
                park_allow <= reg_write_data[3:0];

            // Write one to clear, then this cycle's events
            flags <= (flags & ~(write_flags ? reg_write_data[4:0] : 5'd0))
                   | {read_error, bad_descriptor, count_no_tile, count_error, count_underrun};

            if (count_underrun & (underrun_base != 16'hFFFF))
                underrun_count <= underrun_base + 16'd1;
            else
                underrun_count <= underrun_base;
            if (count_error & (error_base != 16'hFFFF))
                error_count <= error_base + 16'd1;
            else
                error_count <= error_base;
            if (count_no_tile & (no_tile_base != 16'hFFFF))
                no_tile_count <= no_tile_base + 16'd1;
            else
                no_tile_count <= no_tile_base;
            if (count_replay)
                replay_count <= replay_base + 16'd1;
            else
                replay_count <= replay_base;

            if (tag_valid)
                last_tag <= tag;
        end
    end

    // Read data, from the address alone
    always @(*) begin
        case (reg_address)
            ADDRESS_ID:       reg_read_data = 16'h7E10;
            ADDRESS_AXI_CTRL: reg_read_data = {4'd0, axi_qos, 1'b0, axi_prot, axi_cache};
            ADDRESS_FLAGS:    reg_read_data = {11'd0, flags};
            ADDRESS_UNDERRUN: reg_read_data = underrun_count;
            ADDRESS_ERROR:    reg_read_data = error_count;
            ADDRESS_NO_TILE:  reg_read_data = no_tile_count;
            ADDRESS_REPLAY:   reg_read_data = replay_count;
            ADDRESS_LAST_TAG: reg_read_data = {8'd0, last_tag};
            ADDRESS_PARK:     reg_read_data = {12'd0, park_allow};
            default:          reg_read_data = 16'd0;
        endcase
    end

endmodule
