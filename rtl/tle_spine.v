// Fill links from the landing buffer to the four partitions, two stages each
module tle_spine (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    // Landing output register, one half-beat per SRAM half
    input  wire [1:0]    in_valid,
    input  wire [511:0]  in_data,
    input  wire [3:0]    in_group,
    input  wire [5:0]    in_block,
    input  wire [7:0]    in_half,
    input  wire [1:0]    in_set,
    input  wire [7:0]    in_layout,

    // Partition fill ports
    output wire [3:0]    fill_valid,
    output wire [1023:0] fill_data,
    output wire [11:0]   fill_block,
    output wire [15:0]   fill_half,
    output wire [3:0]    fill_set,
    output wire [15:0]   fill_layout,

    // A half-beat is on its way to the group
    output wire [3:0]    activity
);

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : link
            localparam [1:0] GROUP = g;

            reg          first_valid;
            reg  [255:0] first_data;
            reg  [2:0]   first_block;
            reg  [3:0]   first_half;
            reg          first_set;
            reg  [3:0]   first_layout;
            reg          second_valid;
            reg  [255:0] second_data;
            reg  [2:0]   second_block;
            reg  [3:0]   second_half;
            reg          second_set;
            reg  [3:0]   second_layout;

            // The two slots never serve one group in the same cycle
            wire from_low = in_valid[0] & (in_group[1:0] == GROUP);
            wire from_high = in_valid[1] & (in_group[3:2] == GROUP);

            always @(posedge clk) begin
                if (!rst_n) begin
                    first_valid <= 1'b0;
                    second_valid <= 1'b0;
                end else begin
                    first_valid <= from_low | from_high;
                    second_valid <= first_valid;
                end
            end

            // Both stages are clocked only when they take a half-beat. The
            // second drives the partition pins and is reset, so its gate
            // also opens in reset.
            wire first_clk;
            wire second_clk;

            tle_clock_gate u_first_gate (
                .clk         (clk),
                .enable      (from_low | from_high),
                .test_enable (test_mode),
                .gated_clk   (first_clk)
            );

            tle_clock_gate u_second_gate (
                .clk         (clk),
                .enable      (first_valid | !rst_n),
                .test_enable (test_mode),
                .gated_clk   (second_clk)
            );

            always @(posedge first_clk) begin
                first_data <= from_high ? in_data[511:256] : in_data[255:0];
                first_block <= from_high ? in_block[5:3] : in_block[2:0];
                first_half <= from_high ? in_half[7:4] : in_half[3:0];
                first_set <= from_high ? in_set[1] : in_set[0];
                first_layout <= from_high ? in_layout[7:4] : in_layout[3:0];
            end

            always @(posedge second_clk) begin
                if (!rst_n) begin
                    second_data <= 256'd0;
                    second_block <= 3'd0;
                    second_half <= 4'd0;
                    second_set <= 1'b0;
                    second_layout <= 4'd0;
                end else begin
                    second_data <= first_data;
                    second_block <= first_block;
                    second_half <= first_half;
                    second_set <= first_set;
                    second_layout <= first_layout;
                end
            end

            assign fill_valid[g] = second_valid;
            assign fill_data[256*g +: 256] = second_data;
            assign fill_block[3*g +: 3] = second_block;
            assign fill_half[4*g +: 4] = second_half;
            assign fill_set[g] = second_set;
            assign fill_layout[4*g +: 4] = second_layout;
            assign activity[g] = first_valid | second_valid;
        end
    endgenerate

endmodule
