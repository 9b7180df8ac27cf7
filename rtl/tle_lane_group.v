// Lane group partition: staging, replay and configuration for 16 edge lanes
module tle_lane_group (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [12:0]  scan_in,
    output wire [12:0]  scan_out,
    input  wire         fill_valid,
    input  wire [255:0] fill_data,
    input  wire [2:0]   fill_block,
    input  wire [3:0]   fill_half,
    input  wire         fill_set,
    input  wire [3:0]   fill_layout,
    input  wire         replay_start,
    input  wire         replay_set,
    input  wire         replay_transpose,
    input  wire         replay_prep,
    input  wire         replay_prep_set,
    input  wire         replay_prep_transpose,
    output reg          stat_reset_done,
    output wire         stat_head_ready,
    output wire         stat_head_set,
    output reg          stat_busy,
    output reg          stat_ring_idle,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    output wire [15:0]  edge_valid,
    output wire [255:0] edge_data
);

    // Scan chains are stitched by the flow
    assign scan_out = 13'd0;

    // Resets
    wire reset_n;
    wire ring_reset_n;

    tle_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (reset_n)
    );

    tle_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_reset_n)
    );

    // Replay input registers
    reg start;
    reg start_set;
    reg start_transpose;
    reg prep;
    reg prep_set;
    reg prep_transpose;

    always @(posedge clk) begin
        if (!reset_n) begin
            start <= 1'b0;
            start_set <= 1'b0;
            start_transpose <= 1'b0;
            prep <= 1'b0;
            prep_set <= 1'b0;
            prep_transpose <= 1'b0;
        end else begin
            start <= replay_start;
            start_set <= replay_set;
            start_transpose <= replay_transpose;
            prep <= replay_prep;
            prep_set <= replay_prep_set;
            prep_transpose <= replay_prep_transpose;
        end
    end

    // Fill path, with its own input registers
    wire         write_valid;
    wire         write_set;
    wire [27:0]  write_address;
    wire [255:0] write_data;
    wire         write_pending_set0;
    wire         write_pending_set1;
    wire         fill_busy;
    wire [15:0]  fill_count;

    tle_fill_port u_fill_port (
        .clk                (clk),
        .rst_n              (reset_n),
        .fill_valid         (fill_valid),
        .fill_data          (fill_data),
        .fill_block         (fill_block),
        .fill_half          (fill_half),
        .fill_set           (fill_set),
        .fill_layout        (fill_layout),
        .write_valid        (write_valid),
        .write_set          (write_set),
        .write_address      (write_address),
        .write_data         (write_data),
        .write_pending_set0 (write_pending_set0),
        .write_pending_set1 (write_pending_set1),
        .fill_busy          (fill_busy),
        .fill_count         (fill_count)
    );

    // Staging sets
    wire         replay_read_valid;
    wire         replay_read_set;
    wire [27:0]  replay_read_address;
    wire         head_read_valid;
    wire         head_read_set;
    wire [27:0]  head_read_address;
    wire [255:0] set0_read_data;
    wire [255:0] set1_read_data;

    tle_staging u_staging (
        .clk                 (clk),
        .rst_n               (reset_n),
        .test_mode           (test_mode),
        .write_valid         (write_valid),
        .write_set           (write_set),
        .write_address       (write_address),
        .write_data          (write_data),
        .replay_read_valid   (replay_read_valid),
        .replay_read_set     (replay_read_set),
        .replay_read_address (replay_read_address),
        .head_read_valid     (head_read_valid),
        .head_read_set       (head_read_set),
        .head_read_address   (head_read_address),
        .set0_read_data      (set0_read_data),
        .set1_read_data      (set1_read_data)
    );

    // Replay and head reads
    wire         load_valid;
    wire         load_set;
    wire         load_transpose;
    wire [3:0]   load_index;
    wire         row_active;
    wire         row_transpose;
    wire [6:0]   row_index;
    wire [255:0] head_row;
    wire         reader_busy;

    tle_reader u_reader (
        .clk                 (clk),
        .rst_n               (reset_n),
        .start               (start),
        .start_set           (start_set),
        .start_transpose     (start_transpose),
        .prep                (prep),
        .prep_set            (prep_set),
        .prep_transpose      (prep_transpose),
        .write_pending_set0  (write_pending_set0),
        .write_pending_set1  (write_pending_set1),
        .set0_read_data      (set0_read_data),
        .set1_read_data      (set1_read_data),
        .replay_read_valid   (replay_read_valid),
        .replay_read_set     (replay_read_set),
        .replay_read_address (replay_read_address),
        .head_read_valid     (head_read_valid),
        .head_read_set       (head_read_set),
        .head_read_address   (head_read_address),
        .load_valid          (load_valid),
        .load_set            (load_set),
        .load_transpose      (load_transpose),
        .load_index          (load_index),
        .row_active          (row_active),
        .row_transpose       (row_transpose),
        .row_index           (row_index),
        .head_row            (head_row),
        .head_ready          (stat_head_ready),
        .busy                (reader_busy)
    );

    assign stat_head_set = head_read_set;

    // Corner turn and edge data select
    wire         edge_row_valid;
    wire [255:0] edge_row_data;

    tle_butterfly u_butterfly (
        .clk            (clk),
        .rst_n          (reset_n),
        .load_valid     (load_valid),
        .load_set       (load_set),
        .load_transpose (load_transpose),
        .load_index     (load_index),
        .set0_read_data (set0_read_data),
        .set1_read_data (set1_read_data),
        .row_active     (row_active),
        .row_transpose  (row_transpose),
        .row_index      (row_index),
        .head_row       (head_row),
        .edge_row_valid (edge_row_valid),
        .edge_row_data  (edge_row_data)
    );

    // Skew and edge outputs
    wire skew_busy;

    tle_skew u_skew (
        .clk        (clk),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .row_next   (row_active),
        .row_valid  (edge_row_valid),
        .row_data   (edge_row_data),
        .edge_valid (edge_valid),
        .edge_data  (edge_data),
        .busy       (skew_busy)
    );

    // Configuration ring
    wire        reg_access;
    wire        reg_write;
    wire [7:0]  reg_address;
    wire [15:0] reg_write_data;
    wire [15:0] reg_read_data;
    wire        handshake_idle;

    // The ring bytes enter the node's own registers, which also drive
    // ring_out, to keep the node's delay at one ring_clk cycle.
    tle_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .clk            (clk),
        .rst_n          (reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .reg_access     (reg_access),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        .handshake_idle (handshake_idle)
    );

    tle_group_regs u_group_regs (
        .clk            (clk),
        .rst_n          (reset_n),
        .reg_access     (reg_access),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        .head_ready     (stat_head_ready),
        .head_set       (stat_head_set),
        .busy           (stat_busy),
        .replay_start   (start),
        .fill_count     (fill_count)
    );

    // Status
    always @(posedge clk) begin
        if (!reset_n) begin
            stat_reset_done <= 1'b0;
            stat_busy <= 1'b0;
            stat_ring_idle <= 1'b0;
        end else begin
            stat_reset_done <= 1'b1;
            stat_busy <= fill_busy | prep | start | reader_busy | skew_busy | !handshake_idle;
            stat_ring_idle <= handshake_idle;
        end
    end

endmodule
