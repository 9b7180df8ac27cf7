// Corner turn and edge data select. Read data from the staging set lands in
// a 4x4 grid of cells, each holding four elements. A transposed strip is
// written one sub-block per cycle and leaves one column per cycle while the
// next strip takes the cells just read, so strips alternate between grid
// rows and grid columns. A forward row fills one grid row with its bank words
// already in lane order and leaves three cycles later. The select register
// then takes the head buffer row or the grid for the edge.
module tle_butterfly (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load_valid,
    input  wire         load_set,
    input  wire         load_transpose,
    input  wire [3:0]   load_index,
    input  wire [255:0] set0_read_data,
    input  wire [255:0] set1_read_data,
    input  wire         row_active,
    input  wire         row_transpose,
    input  wire [6:0]   row_index,
    input  wire [255:0] head_row,
    output reg          edge_row_valid,
    output reg  [255:0] edge_row_data
);

    wire [255:0] bank_data = load_set ? set1_read_data : set0_read_data;

    // Sub-block rows in order: row r of the sub-block lies in bank (r + w) % 4
    wire [1:0]   strip_word = load_index[3:2];
    wire [255:0] sub_rows;

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : sub_row
            localparam [1:0] ROW = r;
            wire [1:0] bank = ROW + strip_word;
            assign sub_rows[64*r +: 64] = bank_data[64*bank +: 64];
        end
    endgenerate

    // Write pattern: even strips and forward rows by grid row, odd strips by grid column
    wire       by_column = load_transpose & load_index[2];
    wire [3:0] grid_row_write;
    wire [3:0] grid_column_write;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : write_select
            localparam [1:0] LINE = k;
            assign grid_row_write[k] = load_valid && !by_column && load_index[1:0] == LINE;
            assign grid_column_write[k] = load_valid && by_column && load_index[1:0] == LINE;
        end
    endgenerate

    // Cell (a, b), element e. A forward row writes bank (a + b) % 4 into cell
    // (a, b), since its row number modulo 4 is a. A sub-block written into grid
    // row a puts its column b into cell (a, b), and one written into grid
    // column b puts its column a there.
    wire [1023:0] grid;

    genvar a;
    genvar b;
    genvar e;
    generate
        for (a = 0; a < 4; a = a + 1) begin : grid_row
            for (b = 0; b < 4; b = b + 1) begin : column
                wire [63:0] forward_words = bank_data[64*((a+b)%4) +: 64];
                wire [63:0] row_words;
                wire [63:0] column_words;
                reg  [63:0] elements;

                for (e = 0; e < 4; e = e + 1) begin : element
                    assign row_words[16*e +: 16] = sub_rows[64*e + 16*b +: 16];
                    assign column_words[16*e +: 16] = sub_rows[64*e + 16*a +: 16];
                end

                always @(posedge clk) begin
                    if (grid_column_write[b])
                        elements <= column_words;
                    else if (grid_row_write[a])
                        elements <= load_transpose ? row_words : forward_words;
                end

                assign grid[256*a + 64*b +: 64] = elements;
            end
        end
    endgenerate

    // Grid read: forward rows and odd strips by grid row, even strips by grid column
    wire         read_by_row = !row_transpose | row_index[2];
    wire [1:0]   read_select = row_index[1:0];
    wire [255:0] grid_lanes;

    genvar g;
    genvar c;
    generate
        for (g = 0; g < 4; g = g + 1) begin : lane_quad
            wire [255:0] row_cells = grid[256*g +: 256];
            wire [255:0] column_cells;

            for (c = 0; c < 4; c = c + 1) begin : column
                assign column_cells[64*c +: 64] = grid[256*c + 64*g +: 64];
            end

            // Quad g takes cell (select, g) by grid row, cell (g, select) by grid column
            assign grid_lanes[64*g +: 64] = read_by_row ? column_cells[64*read_select +: 64] : row_cells[64*read_select +: 64];
        end
    endgenerate

    // Edge data select
    wire head_phase = row_index[6:2] == 5'd0;

    always @(posedge clk) begin
        if (!rst_n)
            edge_row_valid <= 1'b0;
        else
            edge_row_valid <= row_active;
    end

    always @(posedge clk) begin
        if (!row_active)
            edge_row_data <= 256'd0;
        else if (head_phase)
            edge_row_data <= head_row;
        else
            edge_row_data <= grid_lanes;
    end

endmodule
