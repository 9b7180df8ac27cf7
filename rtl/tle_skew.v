// Diagonal skew and edge outputs. Lane j passes through j + 1 skew stages
// and its output register, so row t reaches lane j j cycles after lane 0.
// Each group of four lanes has its own clock gate, open from the cycle
// before valid data arrives until its last lane has shifted out zeros.
// Data is zero outside valid rows, so lanes read zero whenever they are invalid.
module tle_skew (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         row_next,
    input  wire         row_valid,
    input  wire [255:0] row_data,
    output reg  [15:0]  edge_valid,
    output wire [255:0] edge_data,
    output wire         busy
);

    // Valid chain, one cycle per lane
    reg stage_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            edge_valid <= 16'd0;
        end else begin
            stage_valid <= row_valid;
            edge_valid <= {edge_valid[14:0], stage_valid};
        end
    end

    assign busy = row_valid | stage_valid | (|edge_valid);

    // A group clocks while a valid row is within 4q + 6 cycles of its
    // input; row_next looks one cycle ahead so the enable comes from a flop.
    genvar q;
    genvar i;
    generate
        for (q = 0; q < 4; q = q + 1) begin : group
            reg  gate_open;
            wire group_clk;

            always @(posedge clk) begin
                if (!rst_n)
                    gate_open <= 1'b0;
                else
                    gate_open <= row_next | row_valid | stage_valid | (|edge_valid[4*q+2:0]);
            end

            tle_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (gate_open | !rst_n),
                .test_enable (test_mode),
                .gated_clk   (group_clk)
            );

            for (i = 0; i < 4; i = i + 1) begin : lane
                localparam LANE = 4 * q + i;

                reg  [16*LANE+15:0] stages;
                reg  [15:0]         data;
                wire [16*LANE+15:0] shifted;

                if (LANE == 0) begin : first
                    assign shifted = row_data[15:0];
                end else begin : later
                    assign shifted = {stages[16*LANE-1:0], row_data[16*LANE +: 16]};
                end

                always @(posedge group_clk) begin
                    if (!rst_n) begin
                        stages <= {16*LANE+16{1'b0}};
                        data <= 16'd0;
                    end else begin
                        stages <= shifted;
                        data <= stages[16*LANE +: 16];
                    end
                end

                assign edge_data[16*LANE +: 16] = data;
            end
        end
    endgenerate

endmodule
