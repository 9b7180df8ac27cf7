// Lane group registers on the configuration ring
module tle_group_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_access,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [15:0] reg_write_data,
    output reg  [15:0] reg_read_data,
    input  wire        head_ready,
    input  wire        head_set,
    input  wire        busy,
    input  wire        replay_start,
    input  wire [15:0] fill_count
);

    localparam [7:0] ID_ADDRESS = 8'h00;
    localparam [7:0] SCRATCH_ADDRESS = 8'h01;
    localparam [7:0] STATUS_ADDRESS = 8'h02;
    localparam [7:0] REPLAY_COUNT_ADDRESS = 8'h03;
    localparam [7:0] FILL_COUNT_ADDRESS = 8'h04;

    reg [15:0] scratch;
    reg [15:0] replay_count;

    always @(posedge clk) begin
        if (!rst_n)
            scratch <= 16'd0;
        else if (reg_access && reg_write && reg_address == SCRATCH_ADDRESS)
            scratch <= reg_write_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            replay_count <= 16'd0;
        else if (replay_start)
            replay_count <= replay_count + 16'd1;
    end

    always @(*) begin
        case (reg_address)
            ID_ADDRESS:           reg_read_data = 16'h7E11;
            SCRATCH_ADDRESS:      reg_read_data = scratch;
            STATUS_ADDRESS:       reg_read_data = {13'd0, busy, head_set, head_ready};
            REPLAY_COUNT_ADDRESS: reg_read_data = replay_count;
            FILL_COUNT_ADDRESS:   reg_read_data = fill_count;
            default:              reg_read_data = 16'd0;
        endcase
    end

endmodule
