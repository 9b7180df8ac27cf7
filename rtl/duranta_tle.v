// Duranta-TLE: tile loader on the west edge of a 64x64 BF16 systolic array.
// The top fetches tiles into the landing buffer, drains them over the spine
// into the four lane-group partitions and schedules their replays.
module duranta_tle (
    input  wire          clk,
    input  wire          ring_clk,
    input  wire          rst_n,
    input  wire          ring_rst_n,
    input  wire          test_mode,
    input  wire          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [60:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [60:0]   scan_out,

    input  wire          desc_valid,
    output wire          desc_ready,
    input  wire [95:0]   desc_data,

    output wire          m_axi_arvalid,
    input  wire          m_axi_arready,
    output wire [39:0]   m_axi_araddr,
    output wire [7:0]    m_axi_arlen,
    output wire [2:0]    m_axi_arsize,
    output wire [1:0]    m_axi_arburst,
    output wire [3:0]    m_axi_arid,
    output wire          m_axi_arlock,
    output wire [3:0]    m_axi_arcache,
    output wire [2:0]    m_axi_arprot,
    output wire [3:0]    m_axi_arqos,
    input  wire          m_axi_rvalid,
    output wire          m_axi_rready,
    input  wire [511:0]  m_axi_rdata,
    input  wire [1:0]    m_axi_rresp,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]    m_axi_rid,
    input  wire          m_axi_rlast,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire          replay_req,
    output wire          replay_ready,

    input  wire          ring_in_valid,
    input  wire [7:0]    ring_in_data,
    output wire          ring_out_valid,
    output wire [7:0]    ring_out_data,

    output wire [63:0]   edge_valid,
    output wire [1023:0] edge_data
);

    // Resets
    wire rst_sync_n;
    wire ring_rst_sync_n;
    wire ring_rst_clk_n;

    tle_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    tle_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_rst_sync_n)
    );

    tle_sync u_ring_reset_clk_sync (
        .clk (clk),
        .d   (ring_rst_sync_n),
        .q   (ring_rst_clk_n)
    );

    // Configuration ring
    wire         node_out_valid;
    wire [7:0]   node_out_data;
    wire [4:0]   chain_valid;
    wire [39:0]  chain_data;
    wire         reg_access;
    wire         reg_write;
    wire [7:0]   reg_address;
    wire [15:0]  reg_write_data;
    wire [15:0]  reg_read_data;

    tle_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_sync_n),
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (node_out_valid),
        .ring_out_data  (node_out_data),
        .reg_access     (reg_access),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .handshake_idle ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    assign chain_valid[0] = node_out_valid;
    assign chain_data[7:0] = node_out_data;

    // Return stage after group 3
    reg        return_valid;
    reg  [7:0] return_data;

    always @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            return_valid <= 1'b0;
            return_data <= 8'd0;
        end else begin
            return_valid <= chain_valid[4];
            if (chain_valid[4])
                return_data <= chain_data[39:32];
        end
    end

    assign ring_out_valid = return_valid;
    assign ring_out_data = return_data;

    // A request that leaves the top node with hop count g is for group g,
    // whose clock is held until the response has passed the return stage.
    reg  [1:0] node_byte;
    reg  [1:0] return_byte;
    reg  [3:0] ring_hold;
    wire [3:0] ring_hold_clk;

    always @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            node_byte <= 2'd0;
            return_byte <= 2'd0;
            ring_hold <= 4'd0;
        end else begin
            if (node_out_valid)
                node_byte <= node_byte + 2'd1;
            if (return_valid)
                return_byte <= return_byte + 2'd1;
            if (return_valid & (return_byte == 2'd0) & return_data[7])
                ring_hold <= 4'd0;
            else if (node_out_valid & (node_byte == 2'd0) & !node_out_data[7] & !node_out_data[2])
                ring_hold[node_out_data[1:0]] <= 1'b1;
        end
    end

    tle_sync #(
        .WIDTH (4)
    ) u_ring_hold_sync (
        .clk (clk),
        .d   (ring_hold),
        .q   (ring_hold_clk)
    );

    // Registers
    wire        count_underrun;
    wire        count_error;
    wire        count_no_tile;
    wire        count_replay;
    wire        tag_valid;
    wire [7:0]  tag;
    wire        bad_descriptor;
    wire        error_valid;
    wire [1:0]  error_entry;
    wire [3:0]  park_allow;
    wire        bad_event;
    wire [7:0]  bad_tag;
    wire        beat_event;
    wire [7:0]  beat_tag;
    wire        beat_decerr;
    wire [3:0]  axi_cache;
    wire [2:0]  axi_prot;
    wire [3:0]  axi_qos;

    tle_top_regs u_regs (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .reg_access     (reg_access),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        .count_underrun (count_underrun),
        .count_error    (count_error),
        .count_no_tile  (count_no_tile),
        .count_replay   (count_replay),
        .tag_valid      (tag_valid),
        .tag            (tag),
        .bad_descriptor (bad_descriptor),
        .read_error     (error_valid),
        .bad_event      (bad_event),
        .bad_tag        (bad_tag),
        .beat_event     (beat_event),
        .beat_tag       (beat_tag),
        .beat_decerr    (beat_decerr),
        .axi_cache      (axi_cache),
        .axi_prot       (axi_prot),
        .axi_qos        (axi_qos),
        .park_allow     (park_allow)
    );

    // Descriptors
    wire         head_valid;
    wire         head_pop;
    wire [39:9]  head_base;
    wire [3:0]   head_layout;
    wire [3:0]   head_mask;
    wire         head_transpose;
    wire [4:0]   head_replays_left;
    wire [7:0]   head_tag;
    wire [15:0]  head_stride;
    wire         head_bad;
    wire [1:0]   admit_entry;
    wire         queue_charge;
    wire         queue_found;
    wire         queue_head;
    wire [7:0]   queue_tag;
    wire         queue_bad;

    tle_desc_queue u_desc_queue (
        .clk               (clk),
        .rst_n             (rst_sync_n),
        .desc_valid        (desc_valid),
        .desc_ready        (desc_ready),
        .desc_data         (desc_data),
        .head_pop          (head_pop),
        .head_valid        (head_valid),
        .head_base         (head_base),
        .head_layout       (head_layout),
        .head_mask         (head_mask),
        .head_transpose    (head_transpose),
        .head_replays_left (head_replays_left),
        .head_tag          (head_tag),
        .head_stride       (head_stride),
        .head_bad          (head_bad),
        .charge            (queue_charge),
        .charge_found      (queue_found),
        .charge_head       (queue_head),
        .charge_tag        (queue_tag),
        .charge_bad        (queue_bad),
        .bad_event         (bad_event),
        .bad_tag           (bad_tag)
    );

    // Scheduler
    wire [15:0]  table_set;
    wire [15:0]  table_layout;
    wire [15:0]  set_free;
    wire [1:0]   serve_valid;
    wire [3:0]   serve_group;
    wire [3:0]   serve_entry;
    wire [15:0]  serve_reads;
    wire [1:0]   settle_fill;
    wire [7:0]   settle_count;
    wire [3:0]   settle_group;
    wire [3:0]   settle_entry;
    wire [1:0]   written_block0;
    wire [1:0]   written_fill;
    wire [3:0]   replay_start;
    wire [3:0]   replay_set;
    wire [3:0]   replay_transpose;
    wire [3:0]   replay_prep;
    wire [3:0]   replay_prep_set;
    wire [3:0]   replay_prep_transpose;
    wire [3:0]   stat_head_ready;
    wire [3:0]   stat_head_set;
    wire [3:0]   stat_busy;
    wire [3:0]   stat_reset_done;
    wire [3:0]   stat_ring_idle;
    wire [3:0]   control_activity;
    wire [3:0]   tile_live;
    wire         skip_valid;
    wire [1:0]   skip_entry;

    tle_scheduler u_scheduler (
        .clk                   (clk),
        .rst_n                 (rst_sync_n),
        .replay_req            (replay_req),
        .replay_ready          (replay_ready),
        .head_valid            (head_valid),
        .head_pop              (head_pop),
        .head_layout           (head_layout),
        .head_mask             (head_mask),
        .head_transpose        (head_transpose),
        .head_replays_left     (head_replays_left),
        .head_tag              (head_tag),
        .head_bad              (head_bad),
        .admit_entry           (admit_entry),
        .queue_charge          (queue_charge),
        .queue_found           (queue_found),
        .queue_head            (queue_head),
        .queue_tag             (queue_tag),
        .queue_bad             (queue_bad),
        .error_valid           (error_valid),
        .error_entry           (error_entry),
        .error_decerr          (m_axi_rresp[0]),
        .tile_live             (tile_live),
        .skip_valid            (skip_valid),
        .skip_entry            (skip_entry),
        .table_set             (table_set),
        .table_layout          (table_layout),
        .set_free              (set_free),
        .serve_valid           (serve_valid),
        .serve_group           (serve_group),
        .serve_entry           (serve_entry),
        .serve_reads           (serve_reads),
        .settle_fill           (settle_fill),
        .settle_count          (settle_count),
        .settle_group          (settle_group),
        .settle_entry          (settle_entry),
        .written_block0        (written_block0),
        .written_fill          (written_fill),
        .replay_start          (replay_start),
        .replay_set            (replay_set),
        .replay_transpose      (replay_transpose),
        .replay_prep           (replay_prep),
        .replay_prep_set       (replay_prep_set),
        .replay_prep_transpose (replay_prep_transpose),
        .stat_head_ready       (stat_head_ready),
        .stat_head_set         (stat_head_set),
        .control_activity      (control_activity),
        .count_underrun        (count_underrun),
        .count_error           (count_error),
        .count_no_tile         (count_no_tile),
        .count_replay          (count_replay),
        .tag_valid             (tag_valid),
        .tag                   (tag),
        .bad_descriptor        (bad_descriptor),
        .beat_event            (beat_event),
        .beat_tag              (beat_tag),
        .beat_decerr           (beat_decerr)
    );

    // Fetch
    wire [1:0]   pair_started;
    wire [1:0]   pair_drained;
    wire         record_valid;
    wire         record_pair;
    wire [2:0]   record_position;
    wire [1:0]   record_group;
    wire [2:0]   record_block;
    wire [1:0]   record_entry;
    wire         record_last;
    wire         land_ready;
    wire         land_valid;
    wire         land_pair;
    wire [5:0]   land_address;
    wire [511:0] land_data;
    wire         landed;

    tle_fetch u_fetch (
        .clk             (clk),
        .rst_n           (rst_sync_n),
        .test_mode       (test_mode),
        .admit           (head_pop),
        .admit_entry     (admit_entry),
        .admit_base      (head_base),
        .admit_stride    (head_stride),
        .admit_mask      (head_mask),
        .admit_transpose (head_transpose),
        .admit_bad       (head_bad),
        .tile_live       (tile_live),
        .skip_valid      (skip_valid),
        .skip_entry      (skip_entry),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (m_axi_arready),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_rvalid    (m_axi_rvalid),
        .m_axi_rready    (m_axi_rready),
        .m_axi_rdata     (m_axi_rdata),
        .m_axi_rresp     (m_axi_rresp),
        .pair_started    (pair_started),
        .pair_drained    (pair_drained),
        .record_valid    (record_valid),
        .record_pair     (record_pair),
        .record_position (record_position),
        .record_group    (record_group),
        .record_block    (record_block),
        .record_entry    (record_entry),
        .record_last     (record_last),
        .land_ready      (land_ready),
        .land_valid      (land_valid),
        .land_pair       (land_pair),
        .land_address    (land_address),
        .land_data       (land_data),
        .landed          (landed),
        .error_valid     (error_valid),
        .error_entry     (error_entry)
    );

    assign m_axi_arlen = 8'd7;
    assign m_axi_arsize = 3'd6;
    assign m_axi_arburst = 2'd1;
    assign m_axi_arid = 4'd0;
    assign m_axi_arlock = 1'b0;

    // Burst attributes from AXI_CTRL, held while ARVALID is high. The fetch
    // drops ARVALID for a cycle after every handshake, so loading only while
    // it is low keeps the late arready off these enables.
    reg  [3:0]   ar_cache;
    reg  [2:0]   ar_prot;
    reg  [3:0]   ar_qos;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            ar_cache <= 4'd3;
            ar_prot <= 3'd0;
            ar_qos <= 4'd0;
        end else if (!m_axi_arvalid) begin
            ar_cache <= axi_cache;
            ar_prot <= axi_prot;
            ar_qos <= axi_qos;
        end
    end

    assign m_axi_arcache = ar_cache;
    assign m_axi_arprot = ar_prot;
    assign m_axi_arqos = ar_qos;

    // Landing buffer and drain
    wire [1:0]   out_valid;
    wire [511:0] out_data;
    wire [3:0]   out_group;
    wire [5:0]   out_block;
    wire [7:0]   out_half;
    wire [1:0]   out_set;
    wire [7:0]   out_layout;

    tle_landing u_landing (
        .clk             (clk),
        .rst_n           (rst_sync_n),
        .test_mode       (test_mode),
        .land_ready      (land_ready),
        .land_valid      (land_valid),
        .land_pair       (land_pair),
        .land_address    (land_address),
        .land_data       (land_data),
        .landed          (landed),
        .record_valid    (record_valid),
        .record_pair     (record_pair),
        .record_position (record_position),
        .record_group    (record_group),
        .record_block    (record_block),
        .record_entry    (record_entry),
        .record_last     (record_last),
        .pair_started    (pair_started),
        .pair_drained    (pair_drained),
        .table_set       (table_set),
        .table_layout    (table_layout),
        .set_free        (set_free),
        .serve_valid     (serve_valid),
        .serve_group     (serve_group),
        .serve_entry     (serve_entry),
        .serve_reads     (serve_reads),
        .settle_fill     (settle_fill),
        .settle_count    (settle_count),
        .settle_group    (settle_group),
        .settle_entry    (settle_entry),
        .written_block0  (written_block0),
        .written_fill    (written_fill),
        .out_valid       (out_valid),
        .out_data        (out_data),
        .out_group       (out_group),
        .out_block       (out_block),
        .out_half        (out_half),
        .out_set         (out_set),
        .out_layout      (out_layout)
    );

    // Spine
    wire [3:0]    fill_valid;
    wire [1023:0] fill_data;
    wire [11:0]   fill_block;
    wire [15:0]   fill_half;
    wire [3:0]    fill_set;
    wire [15:0]   fill_layout;
    wire [3:0]    fill_activity;

    tle_spine u_spine (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .test_mode   (test_mode),
        .in_valid    (out_valid),
        .in_data     (out_data),
        .in_group    (out_group),
        .in_block    (out_block),
        .in_half     (out_half),
        .in_set      (out_set),
        .in_layout   (out_layout),
        .fill_valid  (fill_valid),
        .fill_data   (fill_data),
        .fill_block  (fill_block),
        .fill_half   (fill_half),
        .fill_set    (fill_set),
        .fill_layout (fill_layout),
        .activity    (fill_activity)
    );

    // Top chains are stitched by the flow
    assign scan_out[8:0] = 9'd0;

    // Lane groups behind their root clock gates
    wire [3:0] group_clk;
    wire       ring_reset = !ring_rst_clk_n;

    tle_group_gate u_gate0 (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .test_mode        (test_mode),
        .ring_reset       (ring_reset),
        .ring_hold        (ring_hold_clk[0]),
        .park_allow       (park_allow[0]),
        .control_activity (control_activity[0]),
        .fill_activity    (fill_activity[0]),
        .stat_busy        (stat_busy[0]),
        .stat_reset_done  (stat_reset_done[0]),
        .stat_ring_idle   (stat_ring_idle[0]),
        .gated_clk        (group_clk[0])
    );

    tle_group_gate u_gate1 (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .test_mode        (test_mode),
        .ring_reset       (ring_reset),
        .ring_hold        (ring_hold_clk[1]),
        .park_allow       (park_allow[1]),
        .control_activity (control_activity[1]),
        .fill_activity    (fill_activity[1]),
        .stat_busy        (stat_busy[1]),
        .stat_reset_done  (stat_reset_done[1]),
        .stat_ring_idle   (stat_ring_idle[1]),
        .gated_clk        (group_clk[1])
    );

    tle_group_gate u_gate2 (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .test_mode        (test_mode),
        .ring_reset       (ring_reset),
        .ring_hold        (ring_hold_clk[2]),
        .park_allow       (park_allow[2]),
        .control_activity (control_activity[2]),
        .fill_activity    (fill_activity[2]),
        .stat_busy        (stat_busy[2]),
        .stat_reset_done  (stat_reset_done[2]),
        .stat_ring_idle   (stat_ring_idle[2]),
        .gated_clk        (group_clk[2])
    );

    tle_group_gate u_gate3 (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .test_mode        (test_mode),
        .ring_reset       (ring_reset),
        .ring_hold        (ring_hold_clk[3]),
        .park_allow       (park_allow[3]),
        .control_activity (control_activity[3]),
        .fill_activity    (fill_activity[3]),
        .stat_busy        (stat_busy[3]),
        .stat_reset_done  (stat_reset_done[3]),
        .stat_ring_idle   (stat_ring_idle[3]),
        .gated_clk        (group_clk[3])
    );


    tle_lane_group u_group0 (
        .clk                   (group_clk[0]),
        .ring_clk              (ring_clk),
        .rst_n                 (rst_n),
        .ring_rst_n            (ring_rst_n),
        .test_mode             (test_mode),
        .scan_en               (scan_en),
        .scan_in               (scan_in[21:9]),
        .scan_out              (scan_out[21:9]),
        .fill_valid            (fill_valid[0]),
        .fill_data             (fill_data[255:0]),
        .fill_block            (fill_block[2:0]),
        .fill_half             (fill_half[3:0]),
        .fill_set              (fill_set[0]),
        .fill_layout           (fill_layout[3:0]),
        .replay_start          (replay_start[0]),
        .replay_set            (replay_set[0]),
        .replay_transpose      (replay_transpose[0]),
        .replay_prep           (replay_prep[0]),
        .replay_prep_set       (replay_prep_set[0]),
        .replay_prep_transpose (replay_prep_transpose[0]),
        .stat_reset_done       (stat_reset_done[0]),
        .stat_head_ready       (stat_head_ready[0]),
        .stat_head_set         (stat_head_set[0]),
        .stat_busy             (stat_busy[0]),
        .stat_ring_idle        (stat_ring_idle[0]),
        .ring_in_valid         (chain_valid[0]),
        .ring_in_data          (chain_data[7:0]),
        .ring_out_valid        (chain_valid[1]),
        .ring_out_data         (chain_data[15:8]),
        .edge_valid            (edge_valid[15:0]),
        .edge_data             (edge_data[255:0])
    );

    tle_lane_group u_group1 (
        .clk                   (group_clk[1]),
        .ring_clk              (ring_clk),
        .rst_n                 (rst_n),
        .ring_rst_n            (ring_rst_n),
        .test_mode             (test_mode),
        .scan_en               (scan_en),
        .scan_in               (scan_in[34:22]),
        .scan_out              (scan_out[34:22]),
        .fill_valid            (fill_valid[1]),
        .fill_data             (fill_data[511:256]),
        .fill_block            (fill_block[5:3]),
        .fill_half             (fill_half[7:4]),
        .fill_set              (fill_set[1]),
        .fill_layout           (fill_layout[7:4]),
        .replay_start          (replay_start[1]),
        .replay_set            (replay_set[1]),
        .replay_transpose      (replay_transpose[1]),
        .replay_prep           (replay_prep[1]),
        .replay_prep_set       (replay_prep_set[1]),
        .replay_prep_transpose (replay_prep_transpose[1]),
        .stat_reset_done       (stat_reset_done[1]),
        .stat_head_ready       (stat_head_ready[1]),
        .stat_head_set         (stat_head_set[1]),
        .stat_busy             (stat_busy[1]),
        .stat_ring_idle        (stat_ring_idle[1]),
        .ring_in_valid         (chain_valid[1]),
        .ring_in_data          (chain_data[15:8]),
        .ring_out_valid        (chain_valid[2]),
        .ring_out_data         (chain_data[23:16]),
        .edge_valid            (edge_valid[31:16]),
        .edge_data             (edge_data[511:256])
    );

    tle_lane_group u_group2 (
        .clk                   (group_clk[2]),
        .ring_clk              (ring_clk),
        .rst_n                 (rst_n),
        .ring_rst_n            (ring_rst_n),
        .test_mode             (test_mode),
        .scan_en               (scan_en),
        .scan_in               (scan_in[47:35]),
        .scan_out              (scan_out[47:35]),
        .fill_valid            (fill_valid[2]),
        .fill_data             (fill_data[767:512]),
        .fill_block            (fill_block[8:6]),
        .fill_half             (fill_half[11:8]),
        .fill_set              (fill_set[2]),
        .fill_layout           (fill_layout[11:8]),
        .replay_start          (replay_start[2]),
        .replay_set            (replay_set[2]),
        .replay_transpose      (replay_transpose[2]),
        .replay_prep           (replay_prep[2]),
        .replay_prep_set       (replay_prep_set[2]),
        .replay_prep_transpose (replay_prep_transpose[2]),
        .stat_reset_done       (stat_reset_done[2]),
        .stat_head_ready       (stat_head_ready[2]),
        .stat_head_set         (stat_head_set[2]),
        .stat_busy             (stat_busy[2]),
        .stat_ring_idle        (stat_ring_idle[2]),
        .ring_in_valid         (chain_valid[2]),
        .ring_in_data          (chain_data[23:16]),
        .ring_out_valid        (chain_valid[3]),
        .ring_out_data         (chain_data[31:24]),
        .edge_valid            (edge_valid[47:32]),
        .edge_data             (edge_data[767:512])
    );

    tle_lane_group u_group3 (
        .clk                   (group_clk[3]),
        .ring_clk              (ring_clk),
        .rst_n                 (rst_n),
        .ring_rst_n            (ring_rst_n),
        .test_mode             (test_mode),
        .scan_en               (scan_en),
        .scan_in               (scan_in[60:48]),
        .scan_out              (scan_out[60:48]),
        .fill_valid            (fill_valid[3]),
        .fill_data             (fill_data[1023:768]),
        .fill_block            (fill_block[11:9]),
        .fill_half             (fill_half[15:12]),
        .fill_set              (fill_set[3]),
        .fill_layout           (fill_layout[15:12]),
        .replay_start          (replay_start[3]),
        .replay_set            (replay_set[3]),
        .replay_transpose      (replay_transpose[3]),
        .replay_prep           (replay_prep[3]),
        .replay_prep_set       (replay_prep_set[3]),
        .replay_prep_transpose (replay_prep_transpose[3]),
        .stat_reset_done       (stat_reset_done[3]),
        .stat_head_ready       (stat_head_ready[3]),
        .stat_head_set         (stat_head_set[3]),
        .stat_busy             (stat_busy[3]),
        .stat_ring_idle        (stat_ring_idle[3]),
        .ring_in_valid         (chain_valid[3]),
        .ring_in_data          (chain_data[31:24]),
        .ring_out_valid        (chain_valid[4]),
        .ring_out_data         (chain_data[39:32]),
        .edge_valid            (edge_valid[63:48]),
        .edge_data             (edge_data[1023:768])
    );

endmodule
