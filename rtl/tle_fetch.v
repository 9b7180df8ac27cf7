// AXI4 read master of the landing buffer. Tiles are fetched in table order as
// one 8-beat burst per block, block k of every enabled group before block k+1,
// with at most eight bursts outstanding. A pair's bursts go out once the drain
// of its previous contents has started, and each beat waits with rready low
// until its pair has been drained. Bad tiles, and tiles whose replays were all
// charged before their first burst, are skipped.
module tle_fetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Tile admission
    input  wire         admit,
    input  wire [1:0]   admit_entry,
    input  wire [39:9]  admit_base,
    input  wire [15:0]  admit_stride,
    input  wire [3:0]   admit_mask,
    input  wire         admit_transpose,
    input  wire         admit_bad,

    // Replays left, and tiles given up before their first burst
    input  wire [3:0]   tile_live,
    output reg          skip_valid,
    output reg  [1:0]   skip_entry,

    // AXI4 read
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [39:0]  m_axi_araddr,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [511:0] m_axi_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   m_axi_rresp,
    /* verilator lint_on UNUSEDSIGNAL */

    // Landing buffer
    input  wire [1:0]   pair_started,
    input  wire [1:0]   pair_drained,
    output wire         record_valid,
    output wire         record_pair,
    output wire [2:0]   record_position,
    output wire [1:0]   record_group,
    output wire [2:0]   record_block,
    output wire [1:0]   record_entry,
    output wire         record_last,
    output wire         land_ready,
    output wire         land_valid,
    output wire         land_pair,
    output wire [5:0]   land_address,
    output reg  [511:0] land_data,
    output wire         landed,

    // Error response on a beat
    output wire         error_valid,
    output wire [1:0]   error_entry
);

    // Lowest group of a mask
    function [1:0] lowest_group;
        input [2:0] mask;
        begin
            if (mask[0])
                lowest_group = 2'd0;
            else if (mask[1])
                lowest_group = 2'd1;
            else if (mask[2])
                lowest_group = 2'd2;
            else
                lowest_group = 2'd3;
        end
    endfunction

    // Tile store, written at admission
    reg  [39:9]  tile_base [0:3];
    reg  [15:0]  tile_stride [0:3];
    reg  [3:0]   tile_mask [0:3];
    reg  [3:0]   tile_transpose;
    reg  [3:0]   tile_bad;

    always @(posedge clk) begin
        if (admit) begin
            tile_base[admit_entry] <= admit_base;
            tile_stride[admit_entry] <= admit_stride;
            tile_mask[admit_entry] <= admit_mask;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_transpose <= 4'd0;
            tile_bad <= 4'd0;
        end else if (admit) begin
            tile_transpose[admit_entry] <= admit_transpose;
            tile_bad[admit_entry] <= admit_bad;
        end
    end

    // Tiles waiting for the generator, and the one it loads next
    reg  [2:0]   pending;
    reg  [1:0]   fetch_entry;
    reg          load_start;
    reg          load_data;
    reg  [1:0]   load_entry;

    // Block generator
    reg          generate_active;
    reg  [3:0]   generate_fresh;
    reg  [1:0]   generate_recent;
    reg  [1:0]   generate_entry;
    reg  [3:0]   generate_mask;
    reg          generate_transpose;
    reg  [15:0]  generate_stride;
    reg  [17:0]  generate_stride3;
    reg  [30:0]  generate_outer;
    reg  [15:0]  generate_step;
    reg  [18:0]  generate_low;
    reg  [12:0]  generate_high;
    reg  [30:0]  generate_address;
    reg  [17:0]  generate_offset;
    reg  [1:0]   generate_group;
    reg  [2:0]   generate_k;
    reg  [4:0]   generate_index;
    reg  [1:0]   generate_last_pair;

    // Address stage, the block offered on AR
    reg          offer_valid;
    reg  [30:0]  offer_address;
    reg  [1:0]   offer_group;
    reg  [2:0]   offer_k;
    reg  [2:0]   offer_position;
    reg  [1:0]   offer_entry;
    reg          offer_last;
    reg          offer_first;

    // AR channel
    reg          ar_valid;
    reg          issue_pair;
    reg  [1:0]   issue_open;
    reg  [3:0]   in_flight;

    // Bursts on their way, oldest at the read index
    reg  [1:0]   burst_group [0:7];
    reg  [2:0]   burst_block [0:7];
    reg  [1:0]   burst_entry [0:7];
    reg  [7:0]   burst_last;
    reg  [2:0]   burst_write;
    reg  [2:0]   burst_read;

    // R channel
    reg          r_ready;
    reg  [1:0]   land_open;
    reg          receive_pair;
    reg  [5:0]   beat_count;

    reg          record_hold;
    reg          record_pair_hold;
    reg  [2:0]   record_position_hold;
    reg  [1:0]   record_group_hold;
    reg  [2:0]   record_block_hold;
    reg  [1:0]   record_entry_hold;
    reg          record_last_hold;

    wire         handshake = ar_valid & m_axi_arready;
    wire         beat = m_axi_rvalid & m_axi_rready;
    wire         burst_done = beat & (beat_count[2:0] == 3'd7);
    wire         pair_end = beat & (beat_count == 6'd63);

    // Tile load a cycle after it is taken; bad tiles are skipped
    wire [3:0]   load_mask = tile_mask[load_entry];
    wire [15:0]  load_stride = tile_stride[load_entry];
    wire         load_transpose = tile_transpose[load_entry];
    wire [1:0]   load_group = lowest_group(load_mask[2:0]);
    wire         load_take = !generate_active & !load_start & (pending != 3'd0);
    // Enabled groups, four wrapping to zero
    wire [1:0]   load_groups = {1'd0, load_mask[0]} + {1'd0, load_mask[1]}
                             + {1'd0, load_mask[2]} + {1'd0, load_mask[3]};

    // Next enabled group after the current one
    wire [3:0]   higher_groups = generate_mask & ~((4'd2 << generate_group) - 4'd1);
    wire         group_wrap = higher_groups == 4'd0;
    wire [1:0]   group_next = group_wrap ? lowest_group(generate_mask[2:0]) : lowest_group(higher_groups[2:0]);

    // Block address: forward tiles step the row by stride and the group by one,
    // transposed tiles step the row by one and the group by stride.
    function [17:0] group_offset;
        input        transpose;
        input [1:0]  group;
        input [15:0] stride;
        input [17:0] stride3;
        begin
            if (!transpose)
                group_offset = {16'd0, group};
            else begin
                case (group)
                    2'd0: group_offset = 18'd0;
                    2'd1: group_offset = {2'd0, stride};
                    2'd2: group_offset = {1'd0, stride, 1'b0};
                    default: group_offset = stride3;
                endcase
            end
        end
    endfunction

    wire         tile_end = generate_index == {generate_last_pair, 3'b111};

    // Row step, with the upper bits selected by the carry of the lower sum
    wire [16:0]  outer_low = {1'b0, generate_outer[15:0]} + {1'b0, generate_step};
    wire [14:0]  outer_high_carry = generate_outer[30:16] + 15'd1;
    wire [30:0]  outer_next = {outer_low[16] ? outer_high_carry : generate_outer[30:16], outer_low[15:0]};

    // The address stage reloads only when empty, so the late arready reaches
    // no wide enable. The block address is summed over two cycles behind the
    // generator, so blocks leave it at most every third cycle, and a new tile
    // waits four cycles for its stride times three, first offset and address.
    wire         produce = generate_active & (generate_fresh == 4'd0) & !generate_recent[1] & !offer_valid;

    // A waiting block goes out when a burst may be added, its pair's
    // previous contents are draining, and its tile still has replays left.
    // A tile that has none at its first burst is dropped instead.
    wire         offer_live = tile_live[offer_entry];
    wire         offer_waiting = offer_valid & !ar_valid;
    wire         burst_room = (in_flight != 4'd8) | burst_done;
    wire         pair_open = (offer_position != 3'd0) | issue_open[issue_pair];
    wire         present = offer_waiting & burst_room & pair_open & (!offer_first | offer_live);
    wire         drop = offer_waiting & offer_first & !offer_live;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 3'd0;
            fetch_entry <= 2'd0;
        end else begin
            if (admit & !load_take)
                pending <= pending + 3'd1;
            else if (!admit & load_take)
                pending <= pending - 3'd1;
            if (load_take)
                fetch_entry <= fetch_entry + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            load_start <= 1'b0;
            load_data <= 1'b0;
            load_entry <= 2'd0;
        end else begin
            load_start <= load_take & !tile_bad[fetch_entry];
            load_data <= load_take & !tile_bad[fetch_entry];
            load_entry <= fetch_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            generate_active <= 1'b0;
            generate_fresh <= 4'd0;
            generate_recent <= 2'd0;
        end else begin
            if (load_start)
                generate_active <= 1'b1;
            else if ((produce & tile_end) | drop)
                generate_active <= 1'b0;
            generate_fresh <= {generate_fresh[2:0], load_start};
            generate_recent <= {generate_recent[0], produce};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            generate_entry <= 2'd0;
            generate_mask <= 4'd0;
            generate_transpose <= 1'b0;
            generate_group <= 2'd0;
            generate_k <= 3'd0;
            generate_index <= 5'd0;
            generate_last_pair <= 2'd0;
        end else if (load_start) begin
            generate_entry <= load_entry;
            generate_mask <= load_mask;
            generate_transpose <= load_transpose;
            generate_group <= load_group;
            generate_k <= 3'd0;
            generate_index <= 5'd0;
            generate_last_pair <= load_groups - 2'd1;
        end else if (produce) begin
            generate_group <= group_next;
            generate_index <= generate_index + 5'd1;
            if (group_wrap)
                generate_k <= generate_k + 3'd1;
        end
    end

    // The address registers load on a copy of load_start, which halves its
    // fanout. The load, the two set-up cycles and produce never meet, so each
    // register has only its own enables.
    always @(posedge clk) begin
        if (load_data) begin
            generate_stride <= load_stride;
            generate_step <= load_transpose ? 16'd1 : load_stride;
        end
    end

    always @(posedge clk) begin
        if (load_data)
            generate_outer <= tile_base[load_entry];
        else if (produce & group_wrap)
            generate_outer <= outer_next;
    end

    always @(posedge clk) begin
        if (generate_fresh[0])
            generate_stride3 <= {2'd0, generate_stride} + {1'd0, generate_stride, 1'b0};
    end

    always @(posedge clk) begin
        if (generate_fresh[1])
            generate_offset <= group_offset(generate_transpose, generate_group, generate_stride, generate_stride3);
        else if (produce)
            generate_offset <= group_offset(generate_transpose, group_next, generate_stride, generate_stride3);
    end

    always @(posedge clk) begin
        generate_low <= {1'b0, generate_outer[17:0]} + {1'b0, generate_offset};
        generate_high <= generate_outer[30:18];
        generate_address <= {generate_high + {12'd0, generate_low[18]}, generate_low[17:0]};
    end

    // Address stage
    always @(posedge clk) begin
        if (!rst_n)
            offer_valid <= 1'b0;
        else if (produce)
            offer_valid <= 1'b1;
        else if (handshake | drop)
            offer_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            offer_address <= 31'd0;
        else if (produce)
            offer_address <= generate_address;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            offer_group <= 2'd0;
            offer_k <= 3'd0;
            offer_position <= 3'd0;
            offer_entry <= 2'd0;
            offer_last <= 1'b0;
            offer_first <= 1'b0;
        end else if (produce) begin
            offer_group <= generate_group;
            offer_k <= generate_k;
            offer_position <= generate_index[2:0];
            offer_entry <= generate_entry;
            offer_last <= generate_index[4:3] == generate_last_pair;
            offer_first <= generate_index == 5'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skip_valid <= 1'b0;
            skip_entry <= 2'd0;
        end else begin
            skip_valid <= drop;
            if (drop)
                skip_entry <= offer_entry;
        end
    end

    // AR channel. A burst counts from the cycle its arvalid rises until its
    // last beat has been taken.
    always @(posedge clk) begin
        if (!rst_n) begin
            ar_valid <= 1'b0;
            issue_pair <= 1'b0;
            issue_open <= 2'b11;
            in_flight <= 4'd0;
        end else begin
            ar_valid <= present | (ar_valid & !handshake);
            if (handshake & (offer_position == 3'd7))
                issue_pair <= ~issue_pair;
            if (present & (offer_position == 3'd0))
                issue_open[issue_pair] <= 1'b0;
            if (pair_started[0])
                issue_open[0] <= 1'b1;
            if (pair_started[1])
                issue_open[1] <= 1'b1;
            if (present & !burst_done)
                in_flight <= in_flight + 4'd1;
            else if (!present & burst_done)
                in_flight <= in_flight - 4'd1;
        end
    end

    assign m_axi_arvalid = ar_valid & rst_n;
    assign m_axi_araddr = {offer_address, 9'd0};

    // Burst queue, from the handshake to the last beat
    always @(posedge clk) begin
        if (handshake) begin
            burst_group[burst_write] <= offer_group;
            burst_block[burst_write] <= offer_k;
            burst_entry[burst_write] <= offer_entry;
            burst_last[burst_write] <= offer_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            burst_write <= 3'd0;
            burst_read <= 3'd0;
        end else begin
            if (handshake)
                burst_write <= burst_write + 3'd1;
            if (burst_done)
                burst_read <= burst_read + 3'd1;
        end
    end

    // Block records for the landing buffer, a cycle after the first beat of
    // each burst, so that a pair's records change only once it is drained.
    // The fields follow the head of the queue while a first beat is awaited,
    // which keeps the late rvalid off their enables.
    always @(posedge clk) begin
        if (!rst_n) begin
            record_hold <= 1'b0;
            record_pair_hold <= 1'b0;
            record_position_hold <= 3'd0;
            record_group_hold <= 2'd0;
            record_block_hold <= 3'd0;
            record_entry_hold <= 2'd0;
            record_last_hold <= 1'b0;
        end else begin
            record_hold <= beat & (beat_count[2:0] == 3'd0);
            if (beat_count[2:0] == 3'd0) begin
                record_pair_hold <= receive_pair;
                record_position_hold <= beat_count[5:3];
                record_group_hold <= burst_group[burst_read];
                record_block_hold <= burst_block[burst_read];
                record_entry_hold <= burst_entry[burst_read];
                record_last_hold <= burst_last[burst_read];
            end
        end
    end

    assign record_valid = record_hold;
    assign record_pair = record_pair_hold;
    assign record_position = record_position_hold;
    assign record_group = record_group_hold;
    assign record_block = record_block_hold;
    assign record_entry = record_entry_hold;
    assign record_last = record_last_hold;

    // Beats fill the pairs in turn. A pair closes with its last beat and
    // opens again in the cycle of its last drain read, since a beat taken in
    // the next cycle reaches the SRAM after that read.
    wire [1:0]   open_next;
    assign open_next[0] = (land_open[0] & !(pair_end & !receive_pair)) | pair_drained[0];
    assign open_next[1] = (land_open[1] & !(pair_end & receive_pair)) | pair_drained[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            r_ready <= 1'b0;
            land_open <= 2'b11;
            receive_pair <= 1'b0;
            beat_count <= 6'd0;
        end else begin
            r_ready <= open_next[receive_pair ^ pair_end];
            land_open <= open_next;
            if (pair_end)
                receive_pair <= ~receive_pair;
            if (beat)
                beat_count <= beat_count + 6'd1;
        end
    end

    // The read data register is clocked only for a beat
    wire data_clk;

    tle_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (beat),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        land_data <= m_axi_rdata;
    end

    assign m_axi_rready = r_ready & rst_n;
    assign land_ready = r_ready;
    assign land_valid = beat;
    assign land_pair = receive_pair;
    assign land_address = beat_count;
    assign landed = pair_end;

    // SLVERR and DECERR
    assign error_valid = beat & m_axi_rresp[1];
    assign error_entry = burst_entry[burst_read];

endmodule
