// Port-level reference model and checks of Duranta-TLE on clk
`timescale 1ns/1ps

module tle_tb_scoreboard (
    input logic          clk,
    input logic          rst_n,
    input longint        cycle,
    input logic          desc_valid,
    input logic          desc_ready,
    input logic [95:0]   desc_data,
    input logic          arvalid,
    input logic          arready,
    input logic [39:0]   araddr,
    input logic [7:0]    arlen,
    input logic [2:0]    arsize,
    input logic [1:0]    arburst,
    input logic [3:0]    arid,
    input logic          arlock,
    input logic [3:0]    arcache,
    input logic [2:0]    arprot,
    input logic [3:0]    arqos,
    input logic          rvalid,
    input logic          rready,
    input logic [1:0]    rresp,
    input logic          replay_req,
    input logic          replay_ready,
    input logic [1:0]    replay_hint,
    input logic [63:0]   edge_valid,
    input logic [1023:0] edge_data
);

    import tle_tb_pkg::*;

    localparam int MAX_TILES = 1024;
    localparam int MAX_REQUESTS = 2048;
    localparam int HISTORY = 1 << 20;

    int layouts = 8;
    int pattern = PATTERN_RANDOM;
    int errors = 0;
    int verbose = 0;

    // Tiles in acceptance order; a reset starts a new live range
    descriptor_t tile_descriptor [MAX_TILES];
    bit tile_bad [MAX_TILES];
    bit tile_errored [MAX_TILES];
    longint tile_error_cycle [MAX_TILES];
    int tile_left [MAX_TILES];
    longint tile_accepted [MAX_TILES];
    longint tile_landed [MAX_TILES];
    int tile_bursts_left [MAX_TILES];
    longint tile_last_request [MAX_TILES];
    int tile_replayed [MAX_TILES];
    bit tile_issued [MAX_TILES];
    longint tile_spent [MAX_TILES];
    int tile_bursts_issued [MAX_TILES];
    int tile_count = 0;
    int first_live = 0;

    // Accepted requests
    longint request_cycle [MAX_REQUESTS];
    int request_tile [MAX_REQUESTS];
    int request_outcome [MAX_REQUESTS];
    int request_first_group [MAX_REQUESTS];
    logic [3:0] request_mask [MAX_REQUESTS];
    longint request_cut [MAX_REQUESTS];
    int request_latency [MAX_REQUESTS];
    logic [15:0] request_row0 [MAX_REQUESTS];
    int request_count = 0;
    longint last_accept = -1000;

    // Full-load stream after an R stall: the fetch is behind by the R cycles lost before a tile
    // landed, less the cycles by which the requests paused since the model was started
    bit stall_model = 0;
    longint stall_cycles = 0;
    longint pause_cycles = 0;
    longint tile_stall [MAX_TILES];

    // Expected register contents since the last reset or clear
    int count_replay = 0;
    int count_underrun = 0;
    int count_error = 0;
    int count_error_or_underrun = 0;
    int decided_by_edge = 0;
    int count_no_tile = 0;
    logic [4:0] flags = 5'd0;
    logic [7:0] last_tag = 8'd0;
    bit last_tag_known = 1;
    int group_replays [GROUPS];
    int group_tiles_landed [GROUPS];
    int group_tiles_replayed [GROUPS];
    logic [15:0] axi_ctrl = 16'h0003;

    // AXI_CTRL while a ring write to it is open, or was cut and may still be performed
    bit axi_ctrl_open = 0;
    logic [15:0] axi_ctrl_next = 16'h0000;

    // ERROR_TAG as the set of values it may hold. Only a write with data bit 15 at 1 clears it, and it
    // may be performed in any cycle of its ring access, so while one is open every state not yet
    // cleared forks a cleared copy at each edge. A read keeps the states that held its value in some
    // cycle of the read.
    localparam int TAG_STATES = 16;
    localparam int TAG_SEEN = 16;
    localparam int TAG_CUT_WRITE_CYCLES = 200;
    logic [15:0] tag_state [TAG_STATES];
    bit tag_cleared [TAG_STATES];
    logic [15:0] tag_seen [TAG_STATES][TAG_SEEN];
    int tag_seen_count [TAG_STATES];
    int tag_states = 1;
    bit tag_write_open = 0;
    longint tag_write_until = -1;
    bit tag_read_open = 0;
    int tag_reads = 0;
    int tag_clearing_writes = 0;
    int tag_other_writes = 0;
    int revision_reads = 0;

    // Events taken at the last edge, which reach the register at this one
    bit tag_bad = 0;
    logic [7:0] tag_bad_tag = 8'd0;
    bit tag_beat = 0;
    logic [1:0] tag_beat_cause = 2'd0;
    logic [7:0] tag_beat_tag = 8'd0;
    longint last_bad_event = -1;
    longint last_beat_event = -1;

    initial begin
        tag_state[0] = 16'h0000;
        tag_cleared[0] = 0;
        tag_seen_count[0] = 0;
    end

    // Fetch order and bursts in flight
    logic [39:0] fetch_address_queue [$];
    int fetch_tile_queue [$];
    int burst_tile_queue [$];
    int burst_beats = 0;
    int ar_count = 0;
    int most_outstanding = 0;

    // Address channel held from the last edge
    bit ar_waiting = 0;
    logic [39:0] ar_held_address;
    logic [28:0] ar_held_controls;
    int ar_presented = 0;

    // With no burst presented the attributes follow AXI_CTRL one edge behind, so they are judged from the
    // second edge with m_axi_arvalid low
    bit ar_idle = 0;

    // Tiles given up before their first burst, and their blocks. A tile whose last replay is charged up
    // to GIVE_UP_CYCLES before its first ARVALID may still be issued, because the charge reaches the fetch
    // through the scheduler's decision register.
    localparam int GIVE_UP_CYCLES = 4;
    int tiles_given_up = 0;
    int given_up_block [logic [39:0]];

    // Reset tracking
    bit in_reset = 0;
    bit reset_seen = 0;
    int reset_length = 0;
    longint release_cycle = -1000;
    bit judge_edges = 0;
    bit desc_ready_up = 0;
    bit replay_ready_up = 0;
    bit rready_up = 0;
    int rready_low_cycles = 0;
    int rready_stall = 0;
    int rready_stall_limit = 1000;

    // Figures
    int max_latency = 0;
    int underruns_seen = 0;
    int replays_seen = 0;
    bit lane0_history [HISTORY];

    int lane_errors = 0;
    int lanes_missing = 0;
    int lanes_extra = 0;
    int lanes_wrong = 0;
    int lanes_dirty = 0;

    // Lane mismatches come in floods, so they are printed apart from the rest
    task automatic fail(string text, bit lane_error = 0);
        errors++;
        if (lane_error)
            lane_errors++;
        if (lane_error ? lane_errors <= 20 : errors - lane_errors <= 40)
            $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    endtask

    function automatic int lowest_group(logic [3:0] mask);
        for (int g = 0; g < GROUPS; g++)
            if (mask[g])
                return g;
        return 0;
    endfunction

    // ERROR_TAG states
    function automatic void tag_add_seen(int s, logic [15:0] value);
        for (int k = 0; k < tag_seen_count[s]; k++)
            if (tag_seen[s][k] === value)
                return;
        if (tag_seen_count[s] < TAG_SEEN) begin
            tag_seen[s][tag_seen_count[s]] = value;
            tag_seen_count[s]++;
        end
    endfunction

    function automatic void tag_copy(int to, int from);
        tag_state[to] = tag_state[from];
        tag_cleared[to] = tag_cleared[from];
        tag_seen_count[to] = tag_seen_count[from];
        for (int k = 0; k < tag_seen_count[from]; k++)
            tag_seen[to][k] = tag_seen[from][k];
    endfunction

    // States of one value and one clear merge, with the values that either was seen with
    function automatic void tag_merge();
        int kept;
        int same;
        kept = 0;
        for (int s = 0; s < tag_states; s++) begin
            same = -1;
            for (int k = 0; k < kept; k++)
                if (tag_state[k] === tag_state[s] && tag_cleared[k] == tag_cleared[s])
                    same = k;
            if (same < 0) begin
                if (kept != s)
                    tag_copy(kept, s);
                kept++;
            end else begin
                for (int k = 0; k < tag_seen_count[s]; k++)
                    tag_add_seen(same, tag_seen[s][k]);
            end
        end
        tag_states = kept;
    endfunction

    // One edge: a clear that may fall on it, then the events of the edge before
    task automatic error_tag_edge();
        int count;
        count = tag_states;
        if (tag_write_open || cycle < tag_write_until) begin
            for (int s = 0; s < count; s++)
                if (!tag_cleared[s]) begin
                    if (tag_states == TAG_STATES) begin
                        fail("bench: too many ERROR_TAG states");
                        break;
                    end
                    tag_copy(tag_states, s);
                    tag_state[tag_states] = 16'h0000;
                    tag_cleared[tag_states] = 1;
                    tag_states++;
                end
        end
        for (int s = 0; s < tag_states; s++) begin
            tag_state[s] = error_tag_after(tag_state[s], tag_bad, tag_bad_tag, tag_beat, tag_beat_cause, tag_beat_tag);
            if (tag_read_open)
                tag_add_seen(s, tag_state[s]);
        end
        tag_bad = 0;
        tag_beat = 0;
        tag_merge();
    endtask

    function automatic void error_tag_reset();
        for (int s = 1; s < tag_states; s++)
            for (int k = 0; k < tag_seen_count[s]; k++)
                tag_add_seen(0, tag_seen[s][k]);
        tag_states = 1;
        tag_state[0] = 16'h0000;
        tag_cleared[0] = 0;
        if (tag_read_open)
            tag_add_seen(0, 16'h0000);
        tag_bad = 0;
        tag_beat = 0;
    endfunction

    function automatic string tag_values();
        string text;
        text = "";
        for (int s = 0; s < tag_states; s++)
            for (int k = 0; k < tag_seen_count[s]; k++)
                text = {text, $sformatf(" %h", tag_seen[s][k])};
        return text;
    endfunction

    // Ring accesses to node 0, as the ring master starts and ends them
    function automatic void top_access_started(bit write, logic [7:0] address, logic [15:0] data);
        if (write && address == TOP_AXI_CTRL) begin
            axi_ctrl_open = 1;
            axi_ctrl_next = data;
        end
        if (address != TOP_ERROR_TAG)
            return;
        if (write && data[TAG_VALID] !== 1'b1) begin
            tag_other_writes++;
        end else if (write) begin
            tag_clearing_writes++;
            tag_write_open = 1;
            for (int s = 0; s < tag_states; s++)
                tag_cleared[s] = 0;
            tag_merge();
        end else begin
            tag_read_open = 1;
            for (int s = 0; s < tag_states; s++) begin
                tag_seen_count[s] = 0;
                tag_add_seen(s, tag_state[s]);
            end
        end
    endfunction

    task automatic top_access_finished(bit write, logic [7:0] address, logic [15:0] data, logic [15:0] value,
                                       bit ok);
        int kept;
        bit held;
        if (address == TOP_REVISION && !write && ok) begin
            revision_reads++;
            if (value !== REVISION)
                fail($sformatf("REVISION reads %h, expected %h", value, REVISION));
        end
        if (address == TOP_AXI_CTRL && write && ok) begin
            axi_ctrl = data;
            axi_ctrl_open = 0;
        end
        if (address != TOP_ERROR_TAG)
            return;
        if (write && data[TAG_VALID] !== 1'b1)
            return;
        if (write) begin
            // A write cut by a ring reset is performed at most once, and may still be on its way
            tag_write_open = 0;
            if (!ok) begin
                tag_write_until = cycle + TAG_CUT_WRITE_CYCLES;
                return;
            end
            kept = 0;
            for (int s = 0; s < tag_states; s++)
                if (tag_cleared[s]) begin
                    if (kept != s)
                        tag_copy(kept, s);
                    kept++;
                end
            tag_states = kept;
            if (tag_states == 0)
                error_tag_reset();
            for (int s = 0; s < tag_states; s++)
                tag_cleared[s] = 0;
            tag_merge();
            return;
        end

        tag_read_open = 0;
        if (!ok)
            return;
        tag_reads++;
        kept = 0;
        for (int s = 0; s < tag_states; s++) begin
            held = 0;
            for (int k = 0; k < tag_seen_count[s]; k++)
                if (tag_seen[s][k] === value)
                    held = 1;
            if (held) begin
                if (kept != s)
                    tag_copy(kept, s);
                kept++;
            end
        end
        if (kept == 0) begin
            fail($sformatf("ERROR_TAG reads %h, expected%s", value, tag_values()));
            return;
        end
        tag_states = kept;
        if (verbose > 0)
            $display("INFO cycle %0d ERROR_TAG reads %h, %0d states", cycle, value, tag_states);
    endtask

    // Model of a reset of the clk domain
    task automatic clear_state();
        first_live = tile_count;
        fetch_address_queue.delete();
        fetch_tile_queue.delete();
        burst_tile_queue.delete();
        given_up_block.delete();
        burst_beats = 0;
        ar_waiting = 0;
        ar_idle = 1;
        count_replay = 0;
        count_underrun = 0;
        count_error = 0;
        count_error_or_underrun = 0;
        count_no_tile = 0;
        flags = 5'd0;
        last_tag = 8'd0;
        last_tag_known = 1;
        axi_ctrl = 16'h0003;
        error_tag_reset();
        for (int g = 0; g < GROUPS; g++) begin
            group_replays[g] = 0;
            group_tiles_landed[g] = 0;
            group_tiles_replayed[g] = 0;
        end
        for (int r = 0; r < request_count; r++)
            if (request_cut[r] < 0)
                request_cut[r] = cycle;
        last_accept = -1000;
    endtask

    task automatic count_outcome(int r, int outcome);
        int tile;
        tile = request_tile[r];
        request_outcome[r] = outcome;
        case (outcome)
            OUTCOME_REPLAY: begin
                count_replay++;
                replays_seen++;
                for (int g = 0; g < GROUPS; g++)
                    if (request_mask[r][g]) begin
                        group_replays[g]++;
                        if (tile_replayed[tile] == 0)
                            group_tiles_replayed[g]++;
                    end
                tile_replayed[tile]++;
            end
            OUTCOME_UNDERRUN: begin
                count_underrun++;
                underruns_seen++;
                flags[FLAG_UNDERRUN] = 1'b1;
            end
            OUTCOME_ERROR: begin
                count_error++;
                flags[FLAG_ERROR] = 1'b1;
            end
            OUTCOME_NO_TILE: begin
                count_no_tile++;
                flags[FLAG_NO_TILE] = 1'b1;
            end
            OUTCOME_ERROR_OR_UNDERRUN: begin
                count_error_or_underrun++;
            end
            default: ;
        endcase
        if (verbose > 0)
            $display("INFO cycle %0d request %0d tile %0d outcome %0d", cycle, r, tile, outcome);
    endtask

    // Sufficient condition for a staged tile, far from any budget edge
    function automatic bit surely_staged(int tile, longint now);
        int seen;
        if (tile_landed[tile] < 0 || tile_landed[tile] > now - 400)
            return 0;
        for (int g = 0; g < GROUPS; g++) begin
            if (!tile_descriptor[tile].mask[g])
                continue;
            seen = 0;
            for (int older = tile - 1; older >= first_live; older--) begin
                if (tile_bad[older] || !tile_descriptor[older].mask[g])
                    continue;
                seen++;
                if (seen >= 2 && tile_last_request[older] > now - 700)
                    return 0;
            end
        end
        return 1;
    endfunction

    task automatic accept_descriptor();
        descriptor_t d;
        int index;
        d = unpack_descriptor(desc_data);
        index = tile_count;
        if (index >= MAX_TILES) begin
            fail("bench tile table full");
            return;
        end
        tile_descriptor[index] = d;
        tile_bad[index] = descriptor_is_bad(d, layouts);
        tile_errored[index] = 0;
        tile_error_cycle[index] = -1;
        tile_left[index] = int'(d.replays_minus_one) + 1;
        tile_accepted[index] = cycle;
        tile_landed[index] = -1;
        tile_last_request[index] = -1000000;
        tile_replayed[index] = 0;
        tile_issued[index] = 0;
        tile_spent[index] = -1;
        tile_bursts_issued[index] = 0;
        tile_bursts_left[index] = 0;
        tile_stall[index] = 0;
        tile_count++;
        if (tile_bad[index]) begin
            flags[FLAG_BAD_DESC] = 1'b1;
            tag_bad = 1;
            tag_bad_tag = d.tag;
            last_bad_event = cycle;
        end else begin
            for (int k = 0; k < 8; k++)
                for (int g = 0; g < GROUPS; g++)
                    if (d.mask[g]) begin
                        fetch_address_queue.push_back(fetch_address(d, k, g));
                        fetch_tile_queue.push_back(index);
                        tile_bursts_left[index]++;
                    end
        end
        if (verbose > 0)
            $display("INFO cycle %0d descriptor %0d base %h layout %0d mask %b transpose %0d replays %0d bad %0d",
                     cycle, index, d.base, d.layout, d.mask, d.transpose, tile_left[index], tile_bad[index]);
    endtask

    // Replay n of a tile (from 0) is on time while the lag is at most the slack plus n spacings
    task automatic predict_after_stall(int r, int tile);
        longint lag;
        int replay;
        bit landed;
        landed = tile_landed[tile] >= 0 && tile_landed[tile] < cycle;
        lag = (landed ? tile_stall[tile] : stall_cycles) - pause_cycles;
        replay = int'(tile_descriptor[tile].replays_minus_one) - tile_left[tile];
        if (lag < 0)
            fail($sformatf("bench: requests paused %0d cycles more than the R stalls lost", -lag));
        if (lag <= R_STALL_SLACK + REQUEST_SPACING * replay) begin
            if (!landed)
                fail($sformatf("bench: request %0d predicted on time for tile %0d, which has not landed", r, tile));
            count_outcome(r, OUTCOME_REPLAY);
        end else begin
            count_outcome(r, OUTCOME_UNDERRUN);
        end
        if (verbose > 0)
            $display("INFO cycle %0d request %0d replay %0d of tile %0d, lag %0d", cycle, r, replay, tile, lag);
    endtask

    task automatic accept_request();
        int r;
        int tile;
        int hint;
        r = request_count;
        if (r >= MAX_REQUESTS) begin
            fail("bench request table full");
            return;
        end
        request_count++;
        hint = int'(replay_hint);
        request_cycle[r] = cycle;
        request_cut[r] = -1;
        request_latency[r] = -1;
        request_outcome[r] = OUTCOME_OPEN;
        request_mask[r] = 4'd0;
        request_first_group[r] = 0;
        request_row0[r] = 16'h0000;
        if (stall_model && cycle - last_accept > REQUEST_SPACING)
            pause_cycles += cycle - last_accept - REQUEST_SPACING;
        last_accept = cycle;

        // Charged to the oldest descriptor with replays left, whether its tile is in the table or it
        // still waits in the queue, and seen from the cycle after its handshake
        tile = -1;
        for (int k = first_live; k < tile_count; k++)
            if (tile_left[k] > 0 && tile_accepted[k] < cycle) begin
                tile = k;
                break;
            end
        request_tile[r] = tile;

        if (tile < 0) begin
            count_outcome(r, OUTCOME_NO_TILE);
            return;
        end
        tile_left[tile]--;
        tile_last_request[tile] = cycle;
        if (tile_left[tile] == 0)
            tile_spent[tile] = cycle;
        last_tag = tile_descriptor[tile].tag;
        last_tag_known = 1;
        request_mask[r] = tile_descriptor[tile].mask;
        request_first_group[r] = lowest_group(tile_descriptor[tile].mask);

        // The error mark may take a few cycles to reach the scheduler
        if (tile_bad[tile] || (tile_errored[tile] && tile_error_cycle[tile] < cycle - ERROR_MARK_CYCLES)) begin
            count_outcome(r, OUTCOME_ERROR);
            return;
        end
        if (tile_errored[tile]) begin
            count_outcome(r, OUTCOME_ERROR_OR_UNDERRUN);
            return;
        end

        request_row0[r] = edge_element(tile_descriptor[tile], 16 * request_first_group[r], 0, pattern);
        if (stall_model) begin
            predict_after_stall(r, tile);
            return;
        end
        if (tile_landed[tile] < 0 || tile_landed[tile] >= cycle) begin
            if (hint == HINT_REPLAY)
                fail($sformatf("request %0d at full rate finds tile %0d not fetched (%0d bursts left)",
                               r, tile, tile_bursts_left[tile]));
            count_outcome(r, OUTCOME_UNDERRUN);
            return;
        end
        case (hint)
            HINT_REPLAY: count_outcome(r, OUTCOME_REPLAY);
            HINT_UNDERRUN: count_outcome(r, OUTCOME_UNDERRUN);
            HINT_EITHER: ;
            default: if (surely_staged(tile, cycle)) count_outcome(r, OUTCOME_REPLAY);
        endcase
    endtask

    // Names of the AR signals that differ from the values held at the last edge
    function automatic string ar_changes(logic [28:0] controls);
        string names [9] = '{"ARLEN", "ARSIZE", "ARBURST", "ARID", "ARLOCK", "ARCACHE", "ARPROT", "ARQOS", "ARADDR"};
        int widths [8] = '{8, 3, 2, 4, 1, 4, 3, 4};
        string text;
        int low;
        text = "";
        low = 29;
        for (int k = 0; k < 8; k++) begin
            low -= widths[k];
            if (((controls ^ ar_held_controls) >> low) & ((29'd1 << widths[k]) - 29'd1))
                text = {text, " ", names[k]};
        end
        if (araddr !== ar_held_address)
            text = {text, " ", names[8]};
        return text;
    endfunction

    function automatic bit ar_attributes_are(logic [15:0] value);
        return arcache === value[3:0] && arprot === value[6:4] && arqos === value[11:8];
    endfunction

    // Tiles whose replays were all charged before their first burst are not fetched. The fetch gives
    // each up when it reaches it, so the model drops them from the head of the fetch order whenever a
    // new burst is presented.
    function automatic void give_up_spent_tiles();
        int t;
        while (fetch_tile_queue.size() > 0) begin
            t = fetch_tile_queue[0];
            if (tile_issued[t] || tile_left[t] > 0)
                return;
            if (araddr === fetch_address_queue[0] && cycle <= tile_spent[t] + GIVE_UP_CYCLES)
                return;
            tiles_given_up++;
            while (fetch_tile_queue.size() > 0 && fetch_tile_queue[0] == t) begin
                given_up_block[fetch_address_queue[0]] = t;
                void'(fetch_address_queue.pop_front());
                void'(fetch_tile_queue.pop_front());
            end
            if (verbose > 0)
                $display("INFO cycle %0d tile %0d given up before its first burst", cycle, t);
        end
    endfunction

    // Address channel rules and fetch order
    task automatic check_address();
        logic [28:0] controls;
        bit presented;
        controls = {arlen, arsize, arburst, arid, arlock, arcache, arprot, arqos};
        presented = 0;
        if (ar_waiting) begin
            if (arvalid !== 1'b1)
                fail("m_axi_arvalid dropped before m_axi_arready");
            else if (araddr !== ar_held_address || controls !== ar_held_controls)
                fail($sformatf("AR payload changed while m_axi_arvalid waited:%s", ar_changes(controls)));
        end else if (arvalid === 1'b1) begin
            presented = 1;
        end
        ar_waiting = 0;
        if (arvalid === 1'b1) begin
            if (arlen !== 8'd7 || arsize !== 3'd6 || arburst !== 2'd1 || arid !== 4'd0 || arlock !== 1'b0)
                fail($sformatf("AR controls len %0d size %0d burst %0d id %0d lock %0d",
                               arlen, arsize, arburst, arid, arlock));

            // A burst carries AXI_CTRL as it stood when its ARVALID rose, and holds it until taken
            if (presented) begin
                ar_presented++;
                if (!ar_attributes_are(axi_ctrl) && !(axi_ctrl_open && ar_attributes_are(axi_ctrl_next)))
                    fail($sformatf("AR cache %h prot %h qos %h against AXI_CTRL %h%s", arcache, arprot, arqos,
                                   axi_ctrl, axi_ctrl_open ? $sformatf(" or %h", axi_ctrl_next) : ""));
                give_up_spent_tiles();
                if (fetch_tile_queue.size() > 0 && araddr === fetch_address_queue[0])
                    tile_issued[fetch_tile_queue[0]] = 1;
            end
            if (araddr[8:0] !== 9'd0)
                fail($sformatf("ARADDR %h is not block aligned", araddr));
            if ({1'b0, araddr[11:0]} + 13'd512 > 13'd4096)
                fail($sformatf("burst at %h crosses a 4 KB boundary", araddr));
            if ($isunknown(araddr))
                fail("ARADDR unknown");
            if (arready !== 1'b1) begin
                ar_waiting = 1;
                ar_held_address = araddr;
                ar_held_controls = controls;
            end else begin
                ar_count++;
                if (given_up_block.exists(araddr) &&
                    (fetch_address_queue.size() == 0 || araddr !== fetch_address_queue[0])) begin
                    tile_bursts_issued[given_up_block[araddr]]++;
                    burst_tile_queue.push_back(given_up_block[araddr]);
                    fail($sformatf("burst at %h of tile %0d, whose replays were all charged before its first burst",
                                   araddr, given_up_block[araddr]));
                end else if (fetch_address_queue.size() == 0) begin
                    fail($sformatf("burst at %h with no block left to fetch", araddr));
                end else begin
                    if (araddr !== fetch_address_queue[0])
                        fail($sformatf("burst at %h, expected block at %h of tile %0d", araddr,
                                       fetch_address_queue[0], fetch_tile_queue[0]));
                    if (verbose > 1)
                        $display("INFO cycle %0d burst %h of tile %0d", cycle, araddr, fetch_tile_queue[0]);
                    if (araddr === fetch_address_queue[0])
                        tile_bursts_issued[fetch_tile_queue[0]]++;
                    burst_tile_queue.push_back(fetch_tile_queue[0]);
                    void'(fetch_address_queue.pop_front());
                    void'(fetch_tile_queue.pop_front());
                end
                if (burst_tile_queue.size() > most_outstanding)
                    most_outstanding = burst_tile_queue.size();
                if (burst_tile_queue.size() > 8)
                    fail($sformatf("%0d bursts outstanding", burst_tile_queue.size()));
            end
        end else if (arvalid !== 1'b0) begin
            fail("m_axi_arvalid unknown");
        end else if (ar_idle && !axi_ctrl_open && !ar_attributes_are(axi_ctrl)) begin
            fail($sformatf("AR cache %h prot %h qos %h with m_axi_arvalid low, AXI_CTRL %h", arcache, arprot, arqos,
                           axi_ctrl));
        end
        ar_idle = arvalid === 1'b0;
    endtask

    task automatic check_read_beat();
        int tile;
        if (stall_model && rvalid !== 1'b1 && burst_tile_queue.size() > 0)
            stall_cycles++;
        if (rvalid !== 1'b1 || rready !== 1'b1)
            return;
        if (burst_tile_queue.size() == 0)
            return;
        tile = burst_tile_queue[0];
        if (rresp[1] === 1'b1) begin
            if (!tile_errored[tile]) begin
                tile_errored[tile] = 1;
                tile_error_cycle[tile] = cycle;
            end
            flags[FLAG_RRESP] = 1'b1;
            tag_beat = 1;
            tag_beat_cause = rresp;
            tag_beat_tag = tile_descriptor[tile].tag;
            last_beat_event = cycle;
        end
        burst_beats++;
        if (burst_beats == 8) begin
            burst_beats = 0;
            void'(burst_tile_queue.pop_front());
            tile_bursts_left[tile]--;
            if (tile_bursts_left[tile] == 0) begin
                tile_landed[tile] = cycle;
                tile_stall[tile] = stall_cycles;
                if (verbose > 0)
                    $display("INFO cycle %0d tile %0d landed", cycle, tile);
                for (int g = 0; g < GROUPS; g++)
                    if (tile_descriptor[tile].mask[g])
                        group_tiles_landed[g]++;
            end
        end
    endtask

    // Edge lanes seen at this edge carry the state after the previous one
    task automatic check_edge();
        longint seen_at;
        int r;
        int row;
        int group;
        bit valid;
        logic [15:0] data;
        logic [15:0] expected;
        bit must_valid;
        bit may_valid;

        seen_at = cycle;
        if (seen_at < HISTORY)
            lane0_history[seen_at] = edge_valid[0] === 1'b1;
        if (!judge_edges)
            return;
        if ($isunknown(edge_valid)) begin
            fail($sformatf("edge_valid unknown: %b", edge_valid));
            return;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            valid = edge_valid[lane];
            data = edge_data[16*lane +: 16];
            group = lane / 16;
            if (!valid && data !== 16'h0000) begin
                lanes_dirty++;
                fail($sformatf("lane %0d invalid with data %h", lane, data), 1);
            end

            // The request whose window covers this lane now
            r = -1;
            row = 0;
            for (int k = request_count - 1; k >= 0 && k >= request_count - 3; k--)
                if (request_cycle[k] <= seen_at - LATENCY - lane) begin
                    if (seen_at - LATENCY - lane - request_cycle[k] < ROWS) begin
                        r = k;
                        row = int'(seen_at - LATENCY - lane - request_cycle[k]);
                    end
                    break;
                end

            // Latency of row 0 on the first lane of the request
            for (int k = request_count - 1; k >= 0 && k >= request_count - 2; k--) begin
                if (lane == 16 * request_first_group[k] && request_latency[k] < 0 && valid &&
                    request_tile[k] >= 0 && data === request_row0[k] &&
                    seen_at - request_cycle[k] - lane > 0 && seen_at - request_cycle[k] - lane <= 40) begin
                    request_latency[k] = int'(seen_at - request_cycle[k]) - lane;
                    if (request_latency[k] > max_latency && request_cut[k] < 0)
                        max_latency = request_latency[k];
                end
            end

            must_valid = 0;
            may_valid = 0;
            expected = 16'h0000;
            if (r >= 0 && request_mask[r][group] && request_tile[r] >= 0) begin
                if (request_outcome[r] == OUTCOME_OPEN && request_cut[r] < 0 &&
                    lane == 16 * request_first_group[r] && row == 0) begin
                    count_outcome(r, valid ? OUTCOME_REPLAY : OUTCOME_UNDERRUN);
                    decided_by_edge++;
                end
                if (request_outcome[r] == OUTCOME_REPLAY) begin
                    expected = edge_element(tile_descriptor[request_tile[r]], lane, row, pattern);
                    if (request_cut[r] < 0) begin
                        must_valid = 1;
                    end else if (seen_at < request_cut[r] + RESET_CYCLES) begin
                        may_valid = 1;
                    end
                end else if (request_outcome[r] == OUTCOME_OPEN && request_cut[r] >= 0 &&
                             seen_at < request_cut[r] + RESET_CYCLES) begin
                    expected = edge_element(tile_descriptor[request_tile[r]], lane, row, pattern);
                    may_valid = 1;
                end
            end

            if (must_valid && !valid)
                lanes_missing++;
            else if (valid && !must_valid && !may_valid)
                lanes_extra++;
            else if (valid && data !== expected)
                lanes_wrong++;

            if (must_valid && !valid)
                fail($sformatf("lane %0d row %0d of request %0d (tile %0d) missing", lane, row, r, request_tile[r]), 1);
            else if (valid && !must_valid && !may_valid)
                fail($sformatf("lane %0d valid with no replay on it (request %0d row %0d)", lane, r, row), 1);
            else if (valid && data !== expected)
                fail($sformatf("lane %0d row %0d of request %0d (tile %0d): %h, expected %h",
                               lane, row, r, request_tile[r], data, expected), 1);
        end
    endtask

    // Handshake outputs in and out of reset
    task automatic check_handshakes();
        if (in_reset) begin
            if (desc_ready !== 1'b0 || replay_ready !== 1'b0 || arvalid !== 1'b0 || rready !== 1'b0)
                fail($sformatf("handshake outputs during reset: desc_ready %b replay_ready %b arvalid %b rready %b",
                               desc_ready, replay_ready, arvalid, rready));
            return;
        end
        if (!reset_seen)
            return;

        if (desc_ready === 1'b1)
            desc_ready_up = 1;
        if (replay_ready === 1'b1)
            replay_ready_up = 1;
        if (rready === 1'b1)
            rready_up = 1;
        if (cycle > release_cycle + RESET_CYCLES) begin
            if (!desc_ready_up)
                fail("desc_ready still low 16 cycles after reset");
            if (!replay_ready_up)
                fail("replay_ready still low 16 cycles after reset");
            if (!rready_up)
                fail("m_axi_rready still low 16 cycles after reset");
            desc_ready_up = 1;
            replay_ready_up = 1;
            rready_up = 1;
        end
        // R back-pressure is allowed while a landing pair drains, but a
        // beat may not wait forever
        if (rready_up && rready !== 1'b1) begin
            if (rready !== 1'b0)
                fail("m_axi_rready unknown outside reset");
            rready_low_cycles++;
            if (rvalid === 1'b1)
                rready_stall++;
            else
                rready_stall = 0;
            if (rready_stall == rready_stall_limit)
                fail($sformatf("m_axi_rready held a beat for %0d cycles", rready_stall_limit));
        end else begin
            rready_stall = 0;
        end
        if ($isunknown(desc_ready) && cycle > release_cycle + 2)
            fail("desc_ready unknown");
        if (replay_ready_up) begin
            if (cycle - last_accept < REQUEST_SPACING) begin
                if (replay_ready !== 1'b0)
                    fail($sformatf("replay_ready high %0d cycles after a request", cycle - last_accept));
            end else if (replay_ready !== 1'b1) begin
                fail($sformatf("replay_ready low %0d cycles after the last request", cycle - last_accept));
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            if (!in_reset) begin
                in_reset = 1;
                reset_length = 0;
                clear_state();
            end
            reset_length++;
            if (reset_length >= RESET_CYCLES)
                reset_seen = 1;
            desc_ready_up = 0;
            replay_ready_up = 0;
            rready_up = 0;
            check_handshakes();
            check_edge();
        end else begin
            // Edge lanes are judged once a full-length reset has acted
            if (in_reset) begin
                in_reset = 0;
                release_cycle = cycle;
                if (reset_seen)
                    judge_edges = 1;
            end
            check_handshakes();
            error_tag_edge();
            check_address();
            check_read_beat();
            if (desc_valid === 1'b1 && desc_ready === 1'b1)
                accept_descriptor();
            if (replay_req === 1'b1 && replay_ready === 1'b1)
                accept_request();
            check_edge();
        end
    end

    // Edge lanes after a cut replay must be quiet by the end of the minimum reset
    function automatic int edge_busy_pct(longint from, longint to);
        longint busy = 0;
        for (longint c = from; c <= to && c < HISTORY; c++)
            if (lane0_history[c])
                busy++;
        return int'((busy * 100) / (to - from + 1));
    endfunction

    function automatic int open_requests();
        int open = 0;
        for (int r = 0; r < request_count; r++)
            if (request_outcome[r] == OUTCOME_OPEN && request_cut[r] < 0)
                open++;
        return open;
    endfunction

endmodule
