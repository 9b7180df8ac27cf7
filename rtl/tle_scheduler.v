// Tile table and replay scheduler. Tiles enter the four-entry table in order
// and each enabled group assigns them its two staging sets in turn, passing
// over tiles that fetch gives up before their first burst. A replay request
// is charged to the oldest descriptor with replays left, in the table or else
// in the queue, and decided once for all its groups; group g then starts 16g
// cycles after group 0. A set passes to the next tile of its group once its
// tile has no replays left, its fill is written and the last replay has
// stopped reading it.
module tle_scheduler (
    input  wire        clk,
    input  wire        rst_n,

    // Replay requests
    input  wire        replay_req,
    output wire        replay_ready,

    // Descriptor queue head
    input  wire        head_valid,
    output wire        head_pop,
    input  wire [3:0]  head_layout,
    input  wire [3:0]  head_mask,
    input  wire        head_transpose,
    input  wire [4:0]  head_replays_left,
    input  wire [7:0]  head_tag,
    input  wire        head_bad,
    output wire [1:0]  admit_entry,

    // Descriptor queue: a request that finds no tile in the table
    output wire        queue_charge,
    input  wire        queue_found,
    input  wire        queue_head,
    input  wire [7:0]  queue_tag,
    input  wire        queue_bad,

    // Fetch: read errors, tiles with replays left, tiles given up
    input  wire        error_valid,
    input  wire [1:0]  error_entry,
    input  wire        error_decerr,
    output wire [3:0]  tile_live,
    input  wire        skip_valid,
    input  wire [1:0]  skip_entry,

    // Landing buffer, bit 4e+g for entry e and group g
    output wire [15:0] table_set,
    output wire [15:0] table_layout,
    output reg  [15:0] set_free,
    input  wire [1:0]  serve_valid,
    input  wire [3:0]  serve_group,
    input  wire [3:0]  serve_entry,
    input  wire [15:0] serve_reads,
    input  wire [1:0]  settle_fill,
    input  wire [7:0]  settle_count,
    input  wire [3:0]  settle_group,
    input  wire [3:0]  settle_entry,
    input  wire [1:0]  written_block0,
    input  wire [1:0]  written_fill,

    // Partitions
    output reg  [3:0]  replay_start,
    output reg  [3:0]  replay_set,
    output reg  [3:0]  replay_transpose,
    output reg  [3:0]  replay_prep,
    output reg  [3:0]  replay_prep_set,
    output reg  [3:0]  replay_prep_transpose,
    input  wire [3:0]  stat_head_ready,
    input  wire [3:0]  stat_head_set,
    output wire [3:0]  control_activity,

    // Events for the registers
    output reg         count_underrun,
    output reg         count_error,
    output reg         count_no_tile,
    output reg         count_replay,
    output reg         tag_valid,
    output reg  [7:0]  tag,
    output reg         bad_descriptor,

    // Errored beat, with its tile's tag and DECERR rather than SLVERR
    output reg         beat_event,
    output reg  [7:0]  beat_tag,
    output reg         beat_decerr
);

    // A set is read until partition edge S + 126, and the drain may read
    // for the next tile from S + 120 on. The timer starts with the start
    // register (S - 1); at least five more register stages lie between its
    // expiry and the first landing SRAM read for the next tile.
    localparam [6:0] READ_HOLD = 7'd116;

    // Head status is fresh three cycles after a prep leaves
    localparam [1:0] STATUS_DELAY = 2'd3;

    genvar e;
    genvar g;
    integer i;
    integer j;

    // Tile table
    reg  [3:0]  valid;
    reg  [1:0]  oldest;
    reg  [1:0]  tail;
    reg  [2:0]  used;
    reg  [7:0]  tile_tag [0:3];
    reg  [4:0]  replays_left [0:3];
    reg  [15:0] mask;
    reg  [15:0] layout;
    reg  [3:0]  transpose;
    reg  [3:0]  bad;
    reg  [3:0]  errored;
    reg  [15:0] set;
    reg  [15:0] holds;
    reg  [15:0] prep_sent;
    reg  [15:0] block0_written;
    reg  [15:0] fill_done;
    reg  [3:0]  next_set;
    reg  [3:0]  staged;

    // Requests and starts
    reg         ready;
    reg  [6:0]  ready_count;
    reg         request;
    reg         stagger;
    reg  [5:0]  stagger_count;
    reg  [3:0]  start_mask;
    reg  [3:0]  start_set;
    reg         start_transpose;
    reg  [6:0]  read_timer [0:3];
    reg  [3:0]  read_set;

    // Head buffer loads
    reg  [3:0]  prep_request;
    reg  [3:0]  prep_request_set;
    reg  [3:0]  prep_request_transpose;
    reg  [1:0]  prep_wait [0:3];
    reg  [3:0]  head_ready;
    reg  [3:0]  head_set;

    assign table_set = set;
    assign table_layout = layout;

    // Age: entry a is older than entry b
    wire [15:0] older;
    generate
        for (e = 0; e < 4; e = e + 1) begin : age_row
            for (g = 0; g < 4; g = g + 1) begin : age_column
                localparam [1:0] A = e;
                localparam [1:0] B = g;
                wire [1:0] rank_a = A - oldest;
                wire [1:0] rank_b = B - oldest;
                assign older[4*e + g] = valid[e] & (rank_a < rank_b);
            end
        end
    endgenerate

    wire [3:0] live;
    generate
        for (e = 0; e < 4; e = e + 1) begin : liveness
            assign live[e] = valid[e] & (replays_left[e] != 5'd0);
        end
    endgenerate

    assign tile_live = live;

    // A skipped tile drops its sets, and every younger tile of its groups
    // moves to the other set, as if the tile had never taken one.
    wire [3:0]  skip_groups = skip_valid ? mask[4*skip_entry +: 4] : 4'd0;
    wire [15:0] skip_cells = skip_valid ? (16'h000F << {skip_entry, 2'b00}) : 16'd0;
    wire [3:0]  skip_younger = skip_valid ? {older[4*skip_entry + 3], older[4*skip_entry + 2],
                                             older[4*skip_entry + 1], older[4*skip_entry]} : 4'd0;

    // Per group: starts not yet issued, and starts of the last few cycles
    wire [3:0] start_load;
    wire [3:0] start_pending;
    wire [3:0] start_recent;
    generate
        for (g = 0; g < 4; g = g + 1) begin : starts
            localparam [5:0] OFFSET = 16 * g;
            assign start_load[g] = stagger & start_mask[g] & (stagger_count == OFFSET);
            assign start_pending[g] = stagger & start_mask[g] & (stagger_count <= OFFSET);
            assign start_recent[g] = stagger & (stagger_count <= OFFSET + 6'd8);
        end
    endgenerate

    // Charged entry: the oldest with replays left
    wire [3:0] charged;
    generate
        for (e = 0; e < 4; e = e + 1) begin : charge
            wire [3:0] older_live = {older[12 + e], older[8 + e], older[4 + e], older[e]} & live;
            assign charged[e] = live[e] & (older_live == 4'd0);
        end
    endgenerate

    reg  [3:0]  charged_mask;
    reg  [3:0]  charged_set;
    reg         charged_transpose;
    reg  [7:0]  charged_tag;
    reg         charged_fault;
    reg         charged_staged;
    always @(*) begin
        charged_mask = 4'd0;
        charged_set = 4'd0;
        charged_transpose = 1'b0;
        charged_tag = 8'd0;
        charged_fault = 1'b0;
        charged_staged = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            if (charged[i]) begin
                charged_mask = charged_mask | mask[4*i +: 4];
                charged_set = charged_set | set[4*i +: 4];
                charged_transpose = charged_transpose | transpose[i];
                charged_tag = charged_tag | tile_tag[i];
                charged_fault = charged_fault | bad[i] | errored[i];
                charged_staged = charged_staged | staged[i];
            end
        end
    end

    wire       found = charged != 4'd0;
    wire       decide_replay = request & found & !charged_fault & charged_staged;

    // Without a tile in the table the request goes to the queue, where its
    // descriptor is not fetched yet, so it can only underrun or fail
    assign queue_charge = request & !found;
    wire       queued = queue_charge & queue_found;
    wire       head_charged = queued & queue_head;

    // Admission
    wire       admit = head_valid & (used != 3'd4);
    wire       retire = valid[oldest] & (replays_left[oldest] == 5'd0)
                      & (holds[4*oldest +: 4] == 4'd0);
    wire [15:0] admit_cells = admit ? (16'h000F << {tail, 2'b00}) : 16'd0;
    wire [15:0] admit_holds = {4{head_bad ? 4'd0 : head_mask}};
    assign head_pop = admit;

    // Next sets and fill progress of the table cells. Each cell is written
    // by a constant index, because one synthesis front end dropped the
    // earlier of two variable-index writes to one vector in a clock edge.
    wire [15:0] set_next;
    wire [15:0] block0_next;
    wire [15:0] fill_next;
    generate
        for (e = 0; e < 4; e = e + 1) begin : table_entry
            for (g = 0; g < 4; g = g + 1) begin : table_cell
                localparam [1:0] ENTRY = e;
                localparam [1:0] GROUP = g;
                wire admitted = admit & (tail == ENTRY);
                wire settle0 = (settle_entry[1:0] == ENTRY) & (settle_group[1:0] == GROUP);
                wire settle1 = (settle_entry[3:2] == ENTRY) & (settle_group[3:2] == GROUP);
                wire block0_hit = (written_block0[0] & settle0) | (written_block0[1] & settle1);
                wire fill_hit = (written_fill[0] & settle0) | (written_fill[1] & settle1);
                wire skipped = skip_younger[e] & skip_groups[g];

                assign set_next[4*e + g] = admitted ? (next_set[g] ^ skip_groups[g]) : (set[4*e + g] ^ skipped);
                assign block0_next[4*e + g] = block0_hit | (block0_written[4*e + g] & ~admitted);
                assign fill_next[4*e + g] = fill_hit | (fill_done[4*e + g] & ~admitted);
            end
        end
    endgenerate

    assign admit_entry = tail;

    // Replay requests
    wire       accept = replay_req & replay_ready;
    assign replay_ready = ready & rst_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b1;
            ready_count <= 7'd0;
            request <= 1'b0;
        end else begin
            request <= accept;
            if (accept) begin
                ready <= 1'b0;
                ready_count <= 7'd127;
            end else if (ready_count != 7'd0) begin
                ready_count <= ready_count - 7'd1;
                if (ready_count == 7'd1)
                    ready <= 1'b1;
            end
        end
    end

    // Decision
    always @(posedge clk) begin
        if (!rst_n) begin
            count_underrun <= 1'b0;
            count_error <= 1'b0;
            count_no_tile <= 1'b0;
            count_replay <= 1'b0;
            tag_valid <= 1'b0;
            tag <= 8'd0;
            bad_descriptor <= 1'b0;
        end else begin
            count_underrun <= (request & found & !charged_fault & !charged_staged) | (queued & !queue_bad);
            count_error <= (request & found & charged_fault) | (queued & queue_bad);
            count_no_tile <= queue_charge & !queue_found;
            count_replay <= decide_replay;
            tag_valid <= (request & found) | queued;
            tag <= found ? charged_tag : queue_tag;
            bad_descriptor <= admit & head_bad;
        end
    end

    // Errored beat event. Tag and response load in every cycle, which keeps
    // the late rvalid off their enables.
    always @(posedge clk) begin
        if (!rst_n)
            beat_event <= 1'b0;
        else
            beat_event <= error_valid;
    end

    always @(posedge clk) begin
        beat_tag <= tile_tag[error_entry];
        beat_decerr <= error_decerr;
    end

    // Group starts, 16 cycles apart
    always @(posedge clk) begin
        if (!rst_n) begin
            stagger <= 1'b0;
            stagger_count <= 6'd0;
            start_mask <= 4'd0;
            start_set <= 4'd0;
            start_transpose <= 1'b0;
        end else begin
            if (decide_replay) begin
                stagger <= 1'b1;
                stagger_count <= 6'd0;
                start_mask <= charged_mask;
                start_set <= charged_set;
                start_transpose <= charged_transpose;
            end else if (stagger) begin
                stagger_count <= stagger_count + 6'd1;
                if (stagger_count == 6'd63)
                    stagger <= 1'b0;
            end
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : group_start
            always @(posedge clk) begin
                if (!rst_n) begin
                    replay_start[g] <= 1'b0;
                    replay_set[g] <= 1'b0;
                    replay_transpose[g] <= 1'b0;
                    read_timer[g] <= 7'd0;
                    read_set[g] <= 1'b0;
                end else begin
                    replay_start[g] <= start_load[g];
                    if (start_load[g]) begin
                        replay_set[g] <= start_set[g];
                        replay_transpose[g] <= start_transpose;
                        read_timer[g] <= READ_HOLD;
                        read_set[g] <= start_set[g];
                    end else if (read_timer[g] != 7'd0)
                        read_timer[g] <= read_timer[g] - 7'd1;
                end
            end
        end
    endgenerate

    // Set release and ownership
    wire [15:0] release_set;
    wire [15:0] owner;
    generate
        for (e = 0; e < 4; e = e + 1) begin : entry_group
            for (g = 0; g < 4; g = g + 1) begin : owner_cell
                wire same_set = set[4*e + g];
                wire reading = ((read_timer[g] != 7'd0) & (read_set[g] == same_set))
                             | (start_pending[g] & (start_set[g] == same_set));
                assign release_set[4*e + g] = holds[4*e + g] & (replays_left[e] == 5'd0)
                                            & fill_done[4*e + g] & !reading;

                // No older tile still holds the same set of the group
                wire [3:0] older_holder;
                assign older_holder[0] = older[e] & holds[g] & (set[g] == same_set);
                assign older_holder[1] = older[4 + e] & holds[4 + g] & (set[4 + g] == same_set);
                assign older_holder[2] = older[8 + e] & holds[8 + g] & (set[8 + g] == same_set);
                assign older_holder[3] = older[12 + e] & holds[12 + g] & (set[12 + g] == same_set);
                assign owner[4*e + g] = holds[4*e + g] & (older_holder == 4'd0);
            end
        end
    endgenerate

    // Prep: block 0 written, and no older tile of the group has replays left
    wire [15:0] prep_ready;
    generate
        for (e = 0; e < 4; e = e + 1) begin : prep_entry
            for (g = 0; g < 4; g = g + 1) begin : prep_group
                wire [3:0] older_live;
                assign older_live[0] = older[e] & live[0] & !bad[0] & mask[g];
                assign older_live[1] = older[4 + e] & live[1] & !bad[1] & mask[4 + g];
                assign older_live[2] = older[8 + e] & live[2] & !bad[2] & mask[8 + g];
                assign older_live[3] = older[12 + e] & live[3] & !bad[3] & mask[12 + g];
                assign prep_ready[4*e + g] = live[e] & !bad[e] & mask[4*e + g]
                                           & !prep_sent[4*e + g] & block0_written[4*e + g]
                                           & (older_live == 4'd0)
                                           & !start_recent[g] & !prep_request[g];
            end
        end
    endgenerate

    reg  [3:0]  prep_take;
    reg  [3:0]  prep_take_set;
    reg  [3:0]  prep_take_transpose;
    always @(*) begin
        prep_take = 4'd0;
        prep_take_set = 4'd0;
        prep_take_transpose = 4'd0;
        for (j = 0; j < 4; j = j + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                if (prep_ready[4*i + j]) begin
                    prep_take[j] = 1'b1;
                    prep_take_set[j] = prep_take_set[j] | set[4*i + j];
                    prep_take_transpose[j] = prep_take_transpose[j] | transpose[i];
                end
            end
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : group_prep
            always @(posedge clk) begin
                if (!rst_n) begin
                    prep_request[g] <= 1'b0;
                    prep_request_set[g] <= 1'b0;
                    prep_request_transpose[g] <= 1'b0;
                    replay_prep[g] <= 1'b0;
                    replay_prep_set[g] <= 1'b0;
                    replay_prep_transpose[g] <= 1'b0;
                    prep_wait[g] <= 2'd0;
                    head_ready[g] <= 1'b0;
                    head_set[g] <= 1'b0;
                end else begin
                    prep_request[g] <= prep_take[g];
                    if (prep_take[g]) begin
                        prep_request_set[g] <= prep_take_set[g];
                        prep_request_transpose[g] <= prep_take_transpose[g];
                    end
                    replay_prep[g] <= prep_request[g];
                    if (prep_request[g]) begin
                        replay_prep_set[g] <= prep_request_set[g];
                        replay_prep_transpose[g] <= prep_request_transpose[g];
                        prep_wait[g] <= STATUS_DELAY;
                    end else if (prep_wait[g] != 2'd0)
                        prep_wait[g] <= prep_wait[g] - 2'd1;
                    head_ready[g] <= stat_head_ready[g];
                    head_set[g] <= stat_head_set[g];
                end
            end
        end
    endgenerate

    // Staged: for every enabled group the head is loaded from the tile's set,
    // and the fill is written or will be before the group's start. The flag
    // is one cycle old when the request is decided, which the limits allow for.
    wire [15:0] group_staged;
    generate
        for (e = 0; e < 4; e = e + 1) begin : stage_entry
            for (g = 0; g < 4; g = g + 1) begin : stage_group
                localparam [1:0] ENTRY = e;
                localparam [1:0] GROUP = g;
                localparam [8:0] SERVE_LIMIT = 16 * g;

                wire head_loaded = head_ready[g] & (head_set[g] == set[4*e + g])
                                 & prep_sent[4*e + g] & (prep_wait[g] == 2'd0)
                                 & !prep_request[g];

                wire [1:0] settling;
                wire [1:0] serving;
                assign settling[0] = settle_fill[0] & (settle_entry[1:0] == ENTRY)
                                   & (settle_group[1:0] == GROUP) & ((g != 0) | (settle_count[3:0] <= 4'd3));
                assign settling[1] = settle_fill[1] & (settle_entry[3:2] == ENTRY)
                                   & (settle_group[3:2] == GROUP) & ((g != 0) | (settle_count[7:4] <= 4'd3));
                assign serving[0] = serve_valid[0] & (serve_entry[1:0] == ENTRY)
                                  & (serve_group[1:0] == GROUP)
                                  & ({1'b0, serve_reads[7:0]} + 9'd5 <= SERVE_LIMIT);
                assign serving[1] = serve_valid[1] & (serve_entry[3:2] == ENTRY)
                                  & (serve_group[3:2] == GROUP)
                                  & ({1'b0, serve_reads[15:8]} + 9'd5 <= SERVE_LIMIT);

                wire written = fill_done[4*e + g] | (settling != 2'd0) | (serving != 2'd0);
                assign group_staged[4*e + g] = !mask[4*e + g] | (head_loaded & written);
            end
        end
    endgenerate

    // Table
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 4'd0;
            oldest <= 2'd0;
            tail <= 2'd0;
            used <= 3'd0;
            mask <= 16'd0;
            layout <= 16'd0;
            transpose <= 4'd0;
            bad <= 4'd0;
            errored <= 4'd0;
            set <= 16'd0;
            holds <= 16'd0;
            prep_sent <= 16'd0;
            block0_written <= 16'd0;
            fill_done <= 16'd0;
            next_set <= 4'd0;
            staged <= 4'd0;
            set_free <= 16'd0;
            for (i = 0; i < 4; i = i + 1) begin
                tile_tag[i] <= 8'd0;
                replays_left[i] <= 5'd0;
            end
        end else begin
            // Retire the oldest entry
            if (retire)
                oldest <= oldest + 2'd1;
            if (admit & !retire)
                used <= used + 3'd1;
            else if (!admit & retire)
                used <= used - 3'd1;

            set <= set_next;
            block0_written <= block0_next;
            fill_done <= fill_next;
            if (!(admit & !head_bad))
                next_set <= next_set ^ skip_groups;

            // Admit the queue head
            if (admit) begin
                tail <= tail + 2'd1;
                if (!head_bad)
                    next_set <= next_set ^ head_mask ^ skip_groups;
            end

            // Entry by entry: retire, admit, charge the request, mark errors.
            // Each entry is written by a constant index (see the table cells).
            for (i = 0; i < 4; i = i + 1) begin
                if (retire && oldest == i[1:0])
                    valid[i] <= 1'b0;
                if (admit && tail == i[1:0]) begin
                    valid[i] <= 1'b1;
                    tile_tag[i] <= head_tag;
                    replays_left[i] <= head_replays_left - {4'd0, head_charged};
                    mask[4*i +: 4] <= head_mask;
                    layout[4*i +: 4] <= head_layout;
                    transpose[i] <= head_transpose;
                    bad[i] <= head_bad;
                    errored[i] <= 1'b0;
                end
                if (request && charged[i])
                    replays_left[i] <= replays_left[i] - 5'd1;
                if (error_valid && error_entry == i[1:0])
                    errored[i] <= 1'b1;
            end

            prep_sent <= (prep_sent | prep_ready) & ~admit_cells;
            holds <= (holds & ~release_set & ~admit_cells & ~skip_cells) | (admit_cells & admit_holds);
            set_free <= owner & ~release_set;

            // A free entry holds the fields of its last tile, so only a valid
            // entry can be staged; one admitted at this edge is not yet.
            for (i = 0; i < 4; i = i + 1)
                staged[i] <= valid[i] & (&group_staged[4*i +: 4]);
        end
    end

    assign control_activity = start_pending | prep_request;

endmodule
