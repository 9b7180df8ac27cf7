// Staging store: two sets of four 128x64 banks, a clock gate for each set
module tle_staging (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         write_valid,
    input  wire         write_set,
    input  wire [27:0]  write_address,
    input  wire [255:0] write_data,
    input  wire         replay_read_valid,
    input  wire         replay_read_set,
    input  wire [27:0]  replay_read_address,
    input  wire         head_read_valid,
    input  wire         head_read_set,
    input  wire [27:0]  head_read_address,
    output wire [255:0] set0_read_data,
    output wire [255:0] set1_read_data
);

    // Requester per set
    wire [1:0] write_hit = {write_valid & write_set, write_valid & ~write_set};
    wire [1:0] replay_hit = {replay_read_valid & replay_read_set, replay_read_valid & ~replay_read_set};
    wire [1:0] head_hit = {head_read_valid & head_read_set, head_read_valid & ~head_read_set};
    wire [1:0] set_enable = write_hit | replay_hit | head_hit;

    // The callers never meet on a set, so a plain AND-OR picks the address
    wire [27:0] set0_address = ({28{write_hit[0]}} & write_address)
                             | ({28{replay_hit[0]}} & replay_read_address)
                             | ({28{head_hit[0]}} & head_read_address);
    wire [27:0] set1_address = ({28{write_hit[1]}} & write_address)
                             | ({28{replay_hit[1]}} & replay_read_address)
                             | ({28{head_hit[1]}} & head_read_address);

    // Set clocks, open through reset
    wire set0_clk;
    wire set1_clk;

    tle_clock_gate u_set0_clock_gate (
        .clk         (clk),
        .enable      (set_enable[0] | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (set0_clk)
    );

    tle_clock_gate u_set1_clock_gate (
        .clk         (clk),
        .enable      (set_enable[1] | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (set1_clk)
    );

    // Set 0 banks
    tle_sram_128x64 u_set0_bank0 (
        .clk          (set0_clk),
        .chip_enable  (set_enable[0]),
        .write_enable (write_hit[0]),
        .address      (set0_address[6:0]),
        .write_data   (write_data[63:0]),
        .read_data    (set0_read_data[63:0])
    );

    tle_sram_128x64 u_set0_bank1 (
        .clk          (set0_clk),
        .chip_enable  (set_enable[0]),
        .write_enable (write_hit[0]),
        .address      (set0_address[13:7]),
        .write_data   (write_data[127:64]),
        .read_data    (set0_read_data[127:64])
    );

    tle_sram_128x64 u_set0_bank2 (
        .clk          (set0_clk),
        .chip_enable  (set_enable[0]),
        .write_enable (write_hit[0]),
        .address      (set0_address[20:14]),
        .write_data   (write_data[191:128]),
        .read_data    (set0_read_data[191:128])
    );

    tle_sram_128x64 u_set0_bank3 (
        .clk          (set0_clk),
        .chip_enable  (set_enable[0]),
        .write_enable (write_hit[0]),
        .address      (set0_address[27:21]),
        .write_data   (write_data[255:192]),
        .read_data    (set0_read_data[255:192])
    );

    // Set 1 banks
    tle_sram_128x64 u_set1_bank0 (
        .clk          (set1_clk),
        .chip_enable  (set_enable[1]),
        .write_enable (write_hit[1]),
        .address      (set1_address[6:0]),
        .write_data   (write_data[63:0]),
        .read_data    (set1_read_data[63:0])
    );

    tle_sram_128x64 u_set1_bank1 (
        .clk          (set1_clk),
        .chip_enable  (set_enable[1]),
        .write_enable (write_hit[1]),
        .address      (set1_address[13:7]),
        .write_data   (write_data[127:64]),
        .read_data    (set1_read_data[127:64])
    );

    tle_sram_128x64 u_set1_bank2 (
        .clk          (set1_clk),
        .chip_enable  (set_enable[1]),
        .write_enable (write_hit[1]),
        .address      (set1_address[20:14]),
        .write_data   (write_data[191:128]),
        .read_data    (set1_read_data[191:128])
    );

    tle_sram_128x64 u_set1_bank3 (
        .clk          (set1_clk),
        .chip_enable  (set_enable[1]),
        .write_enable (write_hit[1]),
        .address      (set1_address[27:21]),
        .write_data   (write_data[255:192]),
        .read_data    (set1_read_data[255:192])
    );

endmodule
