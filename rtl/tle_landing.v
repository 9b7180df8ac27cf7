// Landing buffer: two pairs of 64x256 SRAMs, each beat split into its low
// half in half 0 and its high half in half 1 at one address. Fetch fills one
// pair while the drain empties the other with two slots. A slot serves one
// group of the pair at a time, reading one SRAM in even cycles and the other
// in odd cycles, and the slots start a pair together. A pair that starts
// while the drain is idle has its first reads issued in the start cycle, so
// that its SRAMs never idle between the last beat and the first read.
module tle_landing (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    // Beats from fetch, which come only while land_ready is high
    input  wire          land_ready,
    input  wire          land_valid,
    input  wire          land_pair,
    input  wire [5:0]    land_address,
    input  wire [511:0]  land_data,
    input  wire          landed,

    // Block records from fetch, one per burst
    input  wire          record_valid,
    input  wire          record_pair,
    input  wire [2:0]    record_position,
    input  wire [1:0]    record_group,
    input  wire [2:0]    record_block,
    input  wire [1:0]    record_entry,
    input  wire          record_last,

    // Drain of a pair started, and its last read
    output wire [1:0]    pair_started,
    output wire [1:0]    pair_drained,

    // Tile table, bit 4e+g for entry e and group g
    input  wire [15:0]   table_set,
    input  wire [15:0]   table_layout,
    input  wire [15:0]   set_free,

    // Slots serving the last pair of a tile
    output wire [1:0]    serve_valid,
    output wire [3:0]    serve_group,
    output wire [3:0]    serve_entry,
    output wire [15:0]   serve_reads,

    // Writes of a block 0 or of a group's last block, counting down to the
    // partition's SRAM write
    output wire [1:0]    settle_fill,
    output wire [7:0]    settle_count,
    output wire [3:0]    settle_group,
    output wire [3:0]    settle_entry,
    output wire [1:0]    written_block0,
    output wire [1:0]    written_fill,

    // Landing output register, one half-beat per SRAM half
    output reg  [1:0]    out_valid,
    output wire [511:0]  out_data,
    output wire [3:0]    out_group,
    output wire [5:0]    out_block,
    output wire [7:0]    out_half,
    output wire [1:0]    out_set,
    output wire [7:0]    out_layout
);

    function [1:0] lowest4;
        input [2:0] mask;
        begin
            if (mask[0])
                lowest4 = 2'd0;
            else if (mask[1])
                lowest4 = 2'd1;
            else if (mask[2])
                lowest4 = 2'd2;
            else
                lowest4 = 2'd3;
        end
    endfunction

    function [2:0] lowest8;
        input [6:0] mask;
        begin
            if (mask[0])
                lowest8 = 3'd0;
            else if (mask[1])
                lowest8 = 3'd1;
            else if (mask[2])
                lowest8 = 3'd2;
            else if (mask[3])
                lowest8 = 3'd3;
            else if (mask[4])
                lowest8 = 3'd4;
            else if (mask[5])
                lowest8 = 3'd5;
            else if (mask[6])
                lowest8 = 3'd6;
            else
                lowest8 = 3'd7;
        end
    endfunction

    genvar g;
    integer i;

    // Pair records
    reg  [1:0]   pair_full;
    reg  [1:0]   pair_entry [0:1];
    reg  [1:0]   pair_last;
    reg  [2:0]   position_block [0:15];

    // Per pair and group: count of blocks, the first one and its position, the other positions
    reg  [3:0]   group_count [0:7];
    reg  [2:0]   group_first [0:7];
    reg  [2:0]   group_first_block [0:7];
    reg  [7:0]   group_rest [0:7];

    // Per pair, a cycle late: groups, the first two, their sets released, and table fields
    reg  [3:0]   pair_groups [0:1];
    reg  [1:0]   pair_first_group [0:1];
    reg  [1:0]   pair_second_group [0:1];
    reg  [1:0]   pair_two;
    reg  [1:0]   pair_released;
    reg  [3:0]   pair_free [0:1];
    reg  [3:0]   pair_set [0:1];
    reg  [3:0]   pair_layout [0:1];

    // Per group of the draining pair, a cycle late: what a slot loads when it
    // takes the group. A take comes at least 16 cycles after the pair starts.
    reg  [7:0]   current_rest [0:3];
    reg  [2:0]   current_position [0:3];
    reg  [2:0]   current_block [0:3];
    reg  [3:0]   current_count [0:3];

    // What each slot loads when the next pair starts: slot 0 its first group,
    // slot 1 its second. They are selected a cycle ahead, which is safe
    // because two starts are at least 16 cycles apart.
    reg  [1:0]   start_entry;
    reg          start_last;
    reg  [1:0]   start_first;
    reg  [1:0]   start_second;
    reg          start_two;
    reg  [3:0]   start_groups;
    reg  [3:0]   start_layout;
    reg  [1:0]   start_set;
    reg  [7:0]   start_rest [0:1];
    reg  [2:0]   start_position [0:1];
    reg  [2:0]   start_block [0:1];
    reg  [3:0]   start_count [0:1];

    // Drain
    reg          drain_pair;
    reg          start_pair;
    reg          draining;
    reg  [3:0]   remaining;
    reg          phase;

    reg  [1:0]   slot_busy;
    reg  [1:0]   slot_wait;
    reg  [1:0]   slot_final;
    reg  [1:0]   slot_group [0:1];
    reg  [1:0]   slot_set;
    reg  [7:0]   slot_rest [0:1];
    reg  [2:0]   slot_position [0:1];
    reg  [3:0]   slot_count [0:1];
    reg  [2:0]   slot_block [0:1];
    reg  [2:0]   slot_next_position [0:1];
    reg  [2:0]   slot_next_block [0:1];
    reg  [7:0]   slot_reads [0:1];

    // SRAM pins
    reg  [3:0]   ram_enable;
    reg  [3:0]   ram_write;
    reg  [5:0]   ram_address [0:3];
    wire [255:0] ram_read [0:3];

    // Read sideband, at the pins and at the SRAM output
    reg  [1:0]   side_valid;
    reg  [1:0]   side_pair;
    reg  [1:0]   side_group [0:1];
    reg  [2:0]   side_block [0:1];
    reg  [3:0]   side_half [0:1];
    reg  [1:0]   side_set;
    reg  [3:0]   side_layout [0:1];
    reg  [1:0]   read_valid;
    reg  [3:0]   read_pair [0:1];
    reg  [1:0]   read_group [0:1];
    reg  [2:0]   read_block [0:1];
    reg  [3:0]   read_half [0:1];
    reg  [1:0]   read_set;
    reg  [3:0]   read_layout [0:1];

    // Write settling
    reg  [3:0]   settle [0:1];
    reg  [1:0]   settle_entry_hold [0:1];
    reg  [1:0]   settle_group_hold [0:1];
    reg  [1:0]   settle_block0;
    reg  [1:0]   settle_last;

    // Tile entry of the draining pair, and whether it is the tile's last pair
    reg  [1:0]   current_entry;
    reg          current_last;

    // Pair summaries
    generate
        for (g = 0; g < 2; g = g + 1) begin : summary
            localparam PAIR = g;
            wire [3:0] groups;
            assign groups[0] = group_count[{PAIR == 1, 2'd0}] != 4'd0;
            assign groups[1] = group_count[{PAIR == 1, 2'd1}] != 4'd0;
            assign groups[2] = group_count[{PAIR == 1, 2'd2}] != 4'd0;
            assign groups[3] = group_count[{PAIR == 1, 2'd3}] != 4'd0;
            wire [1:0] first = lowest4(groups[2:0]);
            wire [3:0] others = groups & ~(4'd1 << first);
            wire [3:0] free = set_free[4*pair_entry[g] +: 4];
            wire       free_first = free[pair_first_group[g]];
            wire       free_second = free[pair_second_group[g]];

            always @(posedge clk) begin
                if (!rst_n) begin
                    pair_groups[g] <= 4'd0;
                    pair_first_group[g] <= 2'd0;
                    pair_second_group[g] <= 2'd0;
                    pair_two[g] <= 1'b0;
                    pair_released[g] <= 1'b0;
                    pair_free[g] <= 4'd0;
                    pair_set[g] <= 4'd0;
                    pair_layout[g] <= 4'd0;
                end else begin
                    pair_groups[g] <= groups;
                    pair_first_group[g] <= first;
                    pair_second_group[g] <= lowest4(others[2:0]);
                    pair_two[g] <= others != 4'd0;
                    pair_released[g] <= free_first & (!pair_two[g] | free_second);
                    pair_free[g] <= free;
                    pair_set[g] <= table_set[4*pair_entry[g] +: 4];
                    pair_layout[g] <= table_layout[4*pair_entry[g] +: 4];
                end
            end
        end
    endgenerate

    // Start values of the pair at start_pair
    wire [1:0]   next_first = pair_first_group[start_pair];
    wire [1:0]   next_second = pair_second_group[start_pair];
    wire [3:0]   next_sets = pair_set[start_pair];

    always @(posedge clk) begin
        if (!rst_n) begin
            start_entry <= 2'd0;
            start_last <= 1'b0;
            start_first <= 2'd0;
            start_second <= 2'd0;
            start_two <= 1'b0;
            start_groups <= 4'd0;
            start_layout <= 4'd0;
            start_set <= 2'd0;
            for (i = 0; i < 2; i = i + 1) begin
                start_rest[i] <= 8'd0;
                start_position[i] <= 3'd0;
                start_block[i] <= 3'd0;
                start_count[i] <= 4'd0;
            end
        end else begin
            start_entry <= pair_entry[start_pair];
            start_last <= pair_last[start_pair];
            start_first <= next_first;
            start_second <= next_second;
            start_two <= pair_two[start_pair];
            start_groups <= pair_groups[start_pair];
            start_layout <= pair_layout[start_pair];
            start_set <= {next_sets[next_second], next_sets[next_first]};
            start_rest[0] <= group_rest[{start_pair, next_first}];
            start_rest[1] <= group_rest[{start_pair, next_second}];
            start_position[0] <= group_first[{start_pair, next_first}];
            start_position[1] <= group_first[{start_pair, next_second}];
            start_block[0] <= group_first_block[{start_pair, next_first}];
            start_block[1] <= group_first_block[{start_pair, next_second}];
            start_count[0] <= group_count[{start_pair, next_first}];
            start_count[1] <= group_count[{start_pair, next_second}];
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (!rst_n) begin
                current_rest[i] <= 8'd0;
                current_position[i] <= 3'd0;
                current_block[i] <= 3'd0;
                current_count[i] <= 4'd0;
            end else begin
                current_rest[i] <= group_rest[{drain_pair, i[1:0]}];
                current_position[i] <= group_first[{drain_pair, i[1:0]}];
                current_block[i] <= group_first_block[{drain_pair, i[1:0]}];
                current_count[i] <= group_count[{drain_pair, i[1:0]}];
            end
        end
    end

    // A slot is free when idle or on the last read of its service
    wire [1:0]   slot_free = (~slot_busy & ~slot_wait) | slot_final;
    wire         pair_done = draining & (&slot_free) & (remaining == 4'd0);

    // Pair start: the slots take the first two groups together
    wire         start_now = pair_full[start_pair] & pair_released[start_pair] & (!draining | pair_done);

    // From an idle drain, each starting slot reads half-beat 0 of its first
    // block in the start cycle, and the slot then counts on from the second.
    wire         start_idle = start_now & !draining;
    wire [1:0]   first_read;
    assign first_read[0] = start_idle;
    assign first_read[1] = start_idle & start_two;

    // A free slot takes the lowest group left that the other slot does not serve
    wire [1:0]   pick_first = lowest4(remaining[2:0]);
    wire [3:0]   pick_others = remaining & ~(4'd1 << pick_first);
    wire [1:0]   take;
    wire [1:0]   take_group [0:1];
    assign take[0] = draining & slot_free[0] & (remaining != 4'd0);
    assign take[1] = draining & slot_free[1] & (slot_free[0] ? (pick_others != 4'd0) : (remaining != 4'd0));
    assign take_group[0] = pick_first;
    assign take_group[1] = slot_free[0] ? lowest4(pick_others[2:0]) : pick_first;

    // A slot loads at a pair start or when it takes a group
    wire [1:0]   load;
    wire [3:0]   current_free = pair_free[drain_pair];
    wire [3:0]   current_set = pair_set[drain_pair];
    assign load[0] = start_now | take[0];
    assign load[1] = start_now ? start_two : take[1];

    // Pair bookkeeping
    always @(posedge clk) begin
        if (!rst_n) begin
            pair_full <= 2'b00;
            drain_pair <= 1'b0;
            start_pair <= 1'b0;
            current_entry <= 2'd0;
            current_last <= 1'b0;
            draining <= 1'b0;
            remaining <= 4'd0;
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
            if (landed)
                pair_full[land_pair] <= 1'b1;
            if (pair_done)
                pair_full[drain_pair] <= 1'b0;
            if (start_now) begin
                drain_pair <= start_pair;
                start_pair <= ~start_pair;
                current_entry <= start_entry;
                current_last <= start_last;
            end
            if (start_now)
                draining <= 1'b1;
            else if (pair_done)
                draining <= 1'b0;
            if (start_now)
                remaining <= start_groups & ~(4'd1 << start_first)
                           & ~(start_two ? (4'd1 << start_second) : 4'd0);
            else begin
                if (take[0])
                    remaining[take_group[0]] <= 1'b0;
                if (take[1])
                    remaining[take_group[1]] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 0; i < 16; i = i + 1)
                position_block[i] <= 3'd0;
            pair_entry[0] <= 2'd0;
            pair_entry[1] <= 2'd0;
            pair_last <= 2'b00;
        end else if (record_valid) begin
            position_block[{record_pair, record_position}] <= record_block;
            if (record_position == 3'd0) begin
                pair_entry[record_pair] <= record_entry;
                pair_last[record_pair] <= record_last;
            end
        end
    end

    // Each cell of the group tables is written only by records of its pair
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!rst_n) begin
                group_count[i] <= 4'd0;
                group_first[i] <= 3'd0;
                group_first_block[i] <= 3'd0;
                group_rest[i] <= 8'd0;
            end else if (record_valid & (record_pair == i[2])) begin
                if (record_group == i[1:0]) begin
                    if ((record_position == 3'd0) | (group_count[i] == 4'd0)) begin
                        group_count[i] <= 4'd1;
                        group_first[i] <= record_position;
                        group_first_block[i] <= record_block;
                        group_rest[i] <= 8'd0;
                    end else begin
                        group_count[i] <= group_count[i] + 4'd1;
                        group_rest[i][record_position] <= 1'b1;
                    end
                end else if (record_position == 3'd0) begin
                    group_count[i] <= 4'd0;
                    group_rest[i] <= 8'd0;
                end
            end
        end
    end

    // Slots
    generate
        for (g = 0; g < 2; g = g + 1) begin : slots
            localparam SLOT = g;
            wire [1:0] start_group = (SLOT == 1) ? start_second : start_first;
            wire       released = start_now | current_free[take_group[g]];
            wire [2:0] next_position = lowest8(slot_rest[g][6:0]);
            wire       resume = slot_wait[g] & current_free[slot_group[g]];

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_busy[g] <= 1'b0;
                    slot_wait[g] <= 1'b0;
                    slot_final[g] <= 1'b0;
                end else begin
                    if (load[g]) begin
                        slot_busy[g] <= released;
                        slot_wait[g] <= !released;
                    end else if (slot_final[g]) begin
                        slot_busy[g] <= 1'b0;
                    end else if (resume) begin
                        slot_busy[g] <= 1'b1;
                        slot_wait[g] <= 1'b0;
                    end
                    slot_final[g] <= !load[g] & slot_busy[g] & !slot_final[g]
                                   & (slot_count[g] == 4'd14) & (slot_rest[g] == 8'd0);
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_group[g] <= 2'd0;
                    slot_set[g] <= 1'b0;
                    slot_rest[g] <= 8'd0;
                    slot_position[g] <= 3'd0;
                    slot_block[g] <= 3'd0;
                    slot_count[g] <= 4'd0;
                    slot_reads[g] <= 8'd0;
                end else if (start_now & load[g]) begin
                    slot_group[g] <= start_group;
                    slot_set[g] <= start_set[g];
                    slot_rest[g] <= start_rest[g];
                    slot_position[g] <= start_position[g];
                    slot_block[g] <= start_block[g];
                    slot_count[g] <= {3'd0, start_idle};
                    slot_reads[g] <= {start_count[g], 4'd0} - {7'd0, start_idle};
                end else if (take[g]) begin
                    slot_group[g] <= take_group[g];
                    slot_set[g] <= current_set[take_group[g]];
                    slot_rest[g] <= current_rest[take_group[g]];
                    slot_position[g] <= current_position[take_group[g]];
                    slot_block[g] <= current_block[take_group[g]];
                    slot_count[g] <= 4'd0;
                    slot_reads[g] <= {current_count[take_group[g]], 4'd0};
                end else if (slot_busy[g]) begin
                    slot_count[g] <= slot_count[g] + 4'd1;
                    slot_reads[g] <= slot_reads[g] - 8'd1;
                    if (slot_count[g] == 4'd15) begin
                        slot_rest[g] <= slot_rest[g] & ~(8'd1 << slot_next_position[g]);
                        slot_position[g] <= slot_next_position[g];
                        slot_block[g] <= slot_next_block[g];
                    end
                end
            end

            // The next block of the service, ready well before the block ends
            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_next_position[g] <= 3'd0;
                    slot_next_block[g] <= 3'd0;
                end else begin
                    slot_next_position[g] <= next_position;
                    slot_next_block[g] <= position_block[{drain_pair, next_position}];
                end
            end

            // Block 0 and last block of the group, until the partition writes them
            wire block_end = slot_busy[g] & (slot_count[g] == 4'd15);
            wire first_block = block_end & (slot_block[g] == 3'd0);
            wire last_block = slot_final[g] & current_last;

            always @(posedge clk) begin
                if (!rst_n)
                    settle[g] <= 4'd0;
                else if (first_block | last_block)
                    settle[g] <= 4'd8;
                else if (settle[g] != 4'd0)
                    settle[g] <= settle[g] - 4'd1;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    settle_entry_hold[g] <= 2'd0;
                    settle_group_hold[g] <= 2'd0;
                    settle_block0[g] <= 1'b0;
                    settle_last[g] <= 1'b0;
                end else if (first_block | last_block) begin
                    settle_entry_hold[g] <= current_entry;
                    settle_group_hold[g] <= slot_group[g];
                    settle_block0[g] <= first_block;
                    settle_last[g] <= last_block;
                end
            end

            assign serve_valid[g] = slot_busy[g] & current_last;
            assign serve_group[2*g +: 2] = slot_group[g];
            assign serve_entry[2*g +: 2] = current_entry;
            assign serve_reads[8*g +: 8] = slot_reads[g];
            assign settle_fill[g] = (settle[g] != 4'd0) & settle_last[g];
            assign settle_count[4*g +: 4] = settle[g];
            assign settle_group[2*g +: 2] = settle_group_hold[g];
            assign settle_entry[2*g +: 2] = settle_entry_hold[g];
            assign written_block0[g] = (settle[g] == 4'd1) & settle_block0[g];
            assign written_fill[g] = (settle[g] == 4'd1) & settle_last[g];
        end
    endgenerate

    // SRAM pins: half h is read by slot h^phase, landing writes both halves
    generate
        for (g = 0; g < 4; g = g + 1) begin : pins
            localparam PAIR = g / 2;
            localparam HALF = g % 2;
            wire reader = (HALF == 1) ^ phase;
            wire write_here = land_valid & (land_pair == (PAIR == 1));
            wire read_here = slot_busy[reader] & (drain_pair == (PAIR == 1));
            wire first_here = first_read[reader] & (start_pair == (PAIR == 1));

            always @(posedge clk) begin
                if (!rst_n) begin
                    ram_enable[g] <= 1'b0;
                    ram_write[g] <= 1'b0;
                end else begin
                    ram_enable[g] <= write_here | read_here | first_here;
                    ram_write[g] <= write_here;
                end
            end

            // The late beat only selects the address. The register loads while
            // a beat may come, because a pair never lands and drains at once.
            wire       ready_here = land_ready & (land_pair == (PAIR == 1));
            wire [5:0] read_address = read_here ? {slot_position[reader], slot_count[reader][3:1]}
                                                : {start_position[reader], 3'd0};

            always @(posedge clk) begin
                if (ready_here | read_here | first_here)
                    ram_address[g] <= write_here ? land_address : read_address;
            end
        end
    endgenerate

    tle_sram_64x256 u_pair0_half0 (
        .clk          (clk),
        .chip_enable  (ram_enable[0]),
        .write_enable (ram_write[0]),
        .address      (ram_address[0]),
        .write_data   (land_data[255:0]),
        .read_data    (ram_read[0])
    );

    tle_sram_64x256 u_pair0_half1 (
        .clk          (clk),
        .chip_enable  (ram_enable[1]),
        .write_enable (ram_write[1]),
        .address      (ram_address[1]),
        .write_data   (land_data[511:256]),
        .read_data    (ram_read[1])
    );

    tle_sram_64x256 u_pair1_half0 (
        .clk          (clk),
        .chip_enable  (ram_enable[2]),
        .write_enable (ram_write[2]),
        .address      (ram_address[2]),
        .write_data   (land_data[255:0]),
        .read_data    (ram_read[2])
    );

    tle_sram_64x256 u_pair1_half1 (
        .clk          (clk),
        .chip_enable  (ram_enable[3]),
        .write_enable (ram_write[3]),
        .address      (ram_address[3]),
        .write_data   (land_data[511:256]),
        .read_data    (ram_read[3])
    );

    // Read sideband, one stage at the pins and one at the SRAM output
    generate
        for (g = 0; g < 2; g = g + 1) begin : sideband
            localparam HALF = g;
            wire reader = (HALF == 1) ^ phase;
            wire hold_clk;

            // Output register
            reg  [255:0] hold_data;
            reg  [1:0]   hold_group;
            reg  [2:0]   hold_block;
            reg  [3:0]   hold_half;
            reg          hold_set;
            reg  [3:0]   hold_layout;

            always @(posedge clk) begin
                if (!rst_n) begin
                    side_valid[g] <= 1'b0;
                    read_valid[g] <= 1'b0;
                    out_valid[g] <= 1'b0;
                end else begin
                    side_valid[g] <= slot_busy[reader] | first_read[reader];
                    read_valid[g] <= side_valid[g];
                    out_valid[g] <= read_valid[g];
                end
            end

            always @(posedge clk) begin
                if (slot_busy[reader]) begin
                    side_pair[g] <= drain_pair;
                    side_group[g] <= slot_group[reader];
                    side_block[g] <= slot_block[reader];
                    side_half[g] <= {slot_count[reader][3:1], HALF == 1};
                    side_set[g] <= slot_set[reader];
                    side_layout[g] <= pair_layout[drain_pair];
                end else if (first_read[reader]) begin
                    side_pair[g] <= start_pair;
                    side_group[g] <= reader ? start_second : start_first;
                    side_block[g] <= start_block[reader];
                    side_half[g] <= {3'd0, HALF == 1};
                    side_set[g] <= start_set[reader];
                    side_layout[g] <= start_layout;
                end
            end

            always @(posedge clk) begin
                if (side_valid[g]) begin
                    read_pair[g] <= {4{side_pair[g]}};
                    read_group[g] <= side_group[g];
                    read_block[g] <= side_block[g];
                    read_half[g] <= side_half[g];
                    read_set[g] <= side_set[g];
                    read_layout[g] <= side_layout[g];
                end
            end

            // The output register is clocked only for a half-beat
            tle_clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (read_valid[g]),
                .test_enable (test_mode),
                .gated_clk   (hold_clk)
            );

            // The pair select is kept in four copies, one per 64 bits, to
            // spare a deep buffer tree behind the late SRAM data
            always @(posedge hold_clk) begin
                for (i = 0; i < 4; i = i + 1)
                    hold_data[64*i +: 64] <= read_pair[g][i] ? ram_read[2 + g][64*i +: 64] : ram_read[g][64*i +: 64];
                hold_group <= read_group[g];
                hold_block <= read_block[g];
                hold_half <= read_half[g];
                hold_set <= read_set[g];
                hold_layout <= read_layout[g];
            end

            assign out_data[256*g +: 256] = hold_data;
            assign out_group[2*g +: 2] = hold_group;
            assign out_block[3*g +: 3] = hold_block;
            assign out_half[4*g +: 4] = hold_half;
            assign out_set[g] = hold_set;
            assign out_layout[4*g +: 4] = hold_layout;
        end
    endgenerate

    assign pair_started[0] = start_now & !start_pair;
    assign pair_started[1] = start_now & start_pair;
    assign pair_drained[0] = pair_done & !drain_pair;
    assign pair_drained[1] = pair_done & drain_pair;

endmodule
