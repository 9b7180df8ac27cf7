// Replay and head reader of a lane group. A replay reads rows 4 to 127 of
// its set, a row or a 4x4 sub-block per cycle, and tells the butterfly where
// each read lands and which row goes out. After a prep, the head path reads
// the first four rows (or the first column strip) of the next tile into the
// head buffer, in cycles in which no fill write reaches that set, and the
// buffer serves rows 0 to 3 of every replay until the next prep.
module tle_reader (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          start,
    input  wire          start_set,
    input  wire          start_transpose,
    input  wire          prep,
    input  wire          prep_set,
    input  wire          prep_transpose,
    input  wire          write_pending_set0,
    input  wire          write_pending_set1,
    input  wire [255:0]  set0_read_data,
    input  wire [255:0]  set1_read_data,
    output wire          replay_read_valid,
    output wire          replay_read_set,
    output reg  [27:0]   replay_read_address,
    output reg           head_read_valid,
    output reg           head_read_set,
    output wire [27:0]   head_read_address,
    output reg           load_valid,
    output reg           load_set,
    output reg           load_transpose,
    output reg  [3:0]    load_index,
    output reg           row_active,
    output reg           row_transpose,
    output reg  [6:0]    row_index,
    output reg  [255:0]  head_row,
    output reg           head_ready,
    output wire          busy
);

    // Replay read requests. Read n (4 to 127) is row n of a forward replay,
    // or sub-block n % 4 of column strip n / 4 of a transposed one.
    reg        request_valid;
    reg        request_set;
    reg        request_transpose;
    reg  [6:0] request_index;

    // A transposed replay reads at the edge after the start, so its first
    // request comes from the input registers. The idle index and address
    // are already those of transposed read 4.
    wire first_transposed = start & start_transpose;
    wire request_last = request_index == 7'd127;

    assign replay_read_valid = request_valid | first_transposed;
    assign replay_read_set = start ? start_set : request_set;

    // Next request
    wire       request_step = start | request_valid;
    wire [6:0] next_index = start ? {6'd2, start_transpose} : request_last ? 7'd4 : request_index + 7'd1;
    wire       next_transpose = start ? start_transpose : request_last | request_transpose;
    wire [27:0] next_address;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            localparam [1:0] BANK = b;
            wire [1:0] sub_row = BANK - next_index[3:2];
            assign next_address[7*b +: 7] = next_transpose ? {next_index[6:4], next_index[1:0], sub_row} : next_index;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_set <= 1'b0;
            request_transpose <= 1'b0;
            request_index <= 7'd4;
            replay_read_address <= {7'd2, 7'd1, 7'd0, 7'd3};
        end else if (request_step) begin
            request_valid <= start | !request_last;
            request_set <= replay_read_set;
            request_transpose <= next_transpose;
            request_index <= next_index;
            replay_read_address <= next_address;
        end
    end

    // Read data arriving for the butterfly
    always @(posedge clk) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_set <= 1'b0;
            load_transpose <= 1'b0;
            load_index <= 4'd0;
        end else begin
            load_valid <= replay_read_valid;
            load_set <= replay_read_set;
            load_transpose <= start ? start_transpose : request_transpose;
            load_index <= request_index[3:0];
        end
    end

    // Row leaving through the edge data select
    always @(posedge clk) begin
        if (!rst_n) begin
            row_active <= 1'b0;
            row_transpose <= 1'b0;
            row_index <= 7'd0;
        end else if (start) begin
            row_active <= 1'b1;
            row_transpose <= start_transpose;
            row_index <= 7'd0;
        end else if (row_active) begin
            row_active <= row_index != 7'd127;
            row_index <= row_index + 7'd1;
        end
    end

    // Head load
    reg        head_loading;
    reg        head_transpose;
    reg  [2:0] head_issued;
    reg  [1:0] head_request_index;
    reg        head_write_valid;
    reg  [1:0] head_write_index;

    wire head_pending = head_read_set ? write_pending_set1 : write_pending_set0;

    // A prep comes at the earliest with the last start of the old tile. Its
    // first head buffer write then falls on the edge that takes row 3 of
    // that replay out of the buffer, which still sees the old row.
    wire head_issue = head_loading & !head_issued[2] & !head_pending;

    // Head rows lie in the first 16 words of every bank
    reg  [15:0] head_row_address;
    wire [15:0] next_head_row_address = head_transpose ? {head_issued[1:0], 2'd3,
                                                          head_issued[1:0], 2'd2,
                                                          head_issued[1:0], 2'd1,
                                                          head_issued[1:0], 2'd0}
                                                       : {4{2'd0, head_issued[1:0]}};

    assign head_read_address = {3'd0, head_row_address[15:12], 3'd0, head_row_address[11:8],
                                3'd0, head_row_address[7:4], 3'd0, head_row_address[3:0]};

    // A prep drops reads that are still on the way for the old one
    always @(posedge clk) begin
        if (!rst_n) begin
            head_loading <= 1'b0;
            head_ready <= 1'b0;
            head_read_set <= 1'b0;
            head_transpose <= 1'b0;
            head_issued <= 3'd0;
            head_read_valid <= 1'b0;
            head_write_valid <= 1'b0;
        end else if (prep) begin
            head_loading <= 1'b1;
            head_ready <= 1'b0;
            head_read_set <= prep_set;
            head_transpose <= prep_transpose;
            head_issued <= 3'd0;
            head_read_valid <= 1'b0;
            head_write_valid <= 1'b0;
        end else begin
            head_read_valid <= head_issue;
            head_write_valid <= head_read_valid;
            if (head_issue)
                head_issued <= head_issued + 3'd1;
            if (head_write_valid && head_write_index == 2'd3) begin
                head_loading <= 1'b0;
                head_ready <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_request_index <= 2'd0;
            head_write_index <= 2'd0;
            head_row_address <= 16'd0;
        end else begin
            head_write_index <= head_request_index;
            if (head_issue) begin
                head_request_index <= head_issued[1:0];
                head_row_address <= next_head_row_address;
            end
        end
    end

    // Head buffer: row t, lanes 4i to 4i+3. A forward read writes one row,
    // with bank (i + t) % 4 on lanes 4i to 4i+3. A transposed read writes
    // lanes 4i to 4i+3 of all rows, lane 4i+p taking element t of bank p.
    wire [255:0]  head_data = head_read_set ? set1_read_data : set0_read_data;
    wire [1023:0] head_buffer;

    genvar t;
    genvar i;
    genvar p;
    generate
        for (t = 0; t < 4; t = t + 1) begin : row
            for (i = 0; i < 4; i = i + 1) begin : quad
                localparam [1:0] ROW = t;
                localparam [1:0] QUAD = i;
                wire [63:0] forward_words = head_data[64*((i+t)%4) +: 64];
                wire [63:0] transposed_words;
                wire        write = head_write_valid && head_write_index == (head_transpose ? QUAD : ROW);
                reg  [63:0] lanes;

                for (p = 0; p < 4; p = p + 1) begin : lane
                    assign transposed_words[16*p +: 16] = head_data[64*p + 16*t +: 16];
                end

                always @(posedge clk) begin
                    if (!rst_n)
                        lanes <= 64'd0;
                    else if (write)
                        lanes <= head_transpose ? transposed_words : forward_words;
                end

                assign head_buffer[256*t + 64*i +: 64] = lanes;
            end
        end
    endgenerate

    // Head buffer read, one row per cycle from the start on
    reg [1:0] head_row_select;

    always @(posedge clk) begin
        if (!rst_n)
            head_row_select <= 2'd0;
        else if (start || head_row_select != 2'd0)
            head_row_select <= head_row_select + 2'd1;
    end

    always @(posedge clk) begin
        head_row <= head_buffer[256*head_row_select +: 256];
    end

    assign busy = request_valid | load_valid | row_active | head_loading;

endmodule
