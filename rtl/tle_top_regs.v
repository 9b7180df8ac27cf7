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

    // Error events, registered where they are taken
    input  wire        bad_event,
    input  wire [7:0]  bad_tag,
    input  wire        beat_event,
    input  wire [7:0]  beat_tag,
    input  wire        beat_decerr,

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
    localparam ADDRESS_ERROR_TAG = 8'h09;
    localparam ADDRESS_REVISION = 8'h0A;

    reg  [4:0]  flags;
    reg  [15:0] underrun_count;
    reg  [15:0] error_count;
    reg  [15:0] no_tile_count;
    reg  [15:0] replay_count;
    reg  [7:0]  last_tag;
    reg         error_tag_valid;
    reg         error_tag_overrun;
    reg  [1:0]  error_cause;
    reg  [7:0]  error_tag;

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

    // Error tag. Write one to clear, as FLAGS: a write clears the register
    // only with its data bit 15 (the valid bit) at 1, so that writing back
    // a value read, or a register image with 0 there, keeps a captured
    // error. An event in the cycle of a clearing write is taken after the
    // clear. Of two events in one cycle the errored beat is loaded, because
    // its tile is the older one.
    wire clear_error_tag = write & (reg_address == ADDRESS_ERROR_TAG) & reg_write_data[15];
    wire error_any = bad_event | beat_event;
    wire error_load = error_any & (clear_error_tag | !error_tag_valid);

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
            error_tag_valid <= 1'b0;
            error_tag_overrun <= 1'b0;
            error_cause <= 2'd0;
            error_tag <= 8'd0;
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

            if (error_load) begin
                error_tag_valid <= 1'b1;
                error_tag_overrun <= bad_event & beat_event;
                error_cause <= beat_event ? {1'b1, beat_decerr} : 2'd1;
                error_tag <= beat_event ? beat_tag : bad_tag;
            end else if (clear_error_tag) begin
                error_tag_valid <= 1'b0;
                error_tag_overrun <= 1'b0;
                error_cause <= 2'd0;
                error_tag <= 8'd0;
            end else if (error_any)
                error_tag_overrun <= 1'b1;
        end
    end

    // Revision. Each bit comes from a tie cell of its own, which lets a
    // change of the metal layers alone set a later release number.
    localparam [15:0] REVISION = 16'h0103;

    wire [15:0] revision;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : revision_bit
            tle_tie #(
                .VALUE (REVISION[b])
            ) u_tie (
                .value (revision[b])
            );
        end
    endgenerate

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
            ADDRESS_ERROR_TAG: reg_read_data = {error_tag_valid, error_tag_overrun, 4'd0, error_cause, error_tag};
            ADDRESS_REVISION: reg_read_data = revision;
            default:          reg_read_data = 16'd0;
        endcase
    end

endmodule
