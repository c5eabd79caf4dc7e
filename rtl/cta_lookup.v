// Lookup pipeline

module cta_lookup (
    input clk,
    input rst_n,
    input test_mode,
    input ready,
    input init_start,
    output reg lookup_init_done,
    input l2_req_valid,
    output reg l2_req_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input [63:0] l2_req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg l2_rsp_valid,
    input l2_rsp_ready,
    output reg [23:0] l2_rsp_data,
    input fq_valid,
    output fq_ready,
    input [1:0] fq_kind,
    input [4:0] fq_entry,
    input [15:0] fq_page,
    input [7:0] fq_set,
    input [15:0] fq_value,
    input [15:0] fq_line,
    input [127:0] fq_data,
    input [51:0] fq_op,
    output reg pi_valid,
    output reg pi_kind,
    output reg [51:0] pi_op,
    output reg [15:0] pi_line,
    input [5:0] pool_free,
    input install_wait,
    output [15:0] bq_page,
    output bq_page_skip,
    output [4:0] bq_page_skip_entry,
    input bq_page_busy,
    output [15:0] bq_line,
    output bq_line_skip,
    output [4:0] bq_line_skip_entry,
    input bq_line_busy,
    output [19:0] bq_access,
    input bq_access_busy,
    output reg done_valid,
    output reg [1:0] done_kind,
    output reg [4:0] done_entry,
    output reg ev_valid,
    output reg [15:0] ev_line,
    output reg [127:0] ev_data,
    input ur_valid,
    output ur_ready,
    input [15:0] ur_page,
    input [11:0] ur_group,
    output reg ures_valid,
    output reg ures_error,
    output reg um_valid,
    output reg [11:0] um_group,
    output [15:0] q_page,
    input qr_hit,
    input qr_mapped,
    input [11:0] qr_group,
    input pp_valid,
    input [15:0] pp_page,
    input [11:0] pp_group,
    output pp_grant,
    output pw_cached,
    output [1:0] pw_way,
    output uc_valid,
    output [15:0] uc_page,
    output [11:0] uc_group,
    input dc_valid,
    input [7:0] dc_set,
    input [1:0] dc_way,
    output reg ev_op
);

    localparam RSP_DEPTH = 8;
    localparam [3:0] RSP_SLOTS = 4'd9;

    localparam [1:0] FILL_INDEX = 2'd0;
    localparam [1:0] FILL_LINE = 2'd1;
    localparam [1:0] FILL_REPLAY = 2'd2;
    localparam [1:0] FILL_DROP = 2'd3;

    localparam [2:0] KIND_OP = 3'd0;
    localparam [2:0] KIND_INDEX_INSTALL = 3'd1;
    localparam [2:0] KIND_LINE_INSTALL = 3'd2;
    localparam [2:0] KIND_DROP = 3'd3;
    localparam [2:0] KIND_UNMAP = 3'd4;

    localparam [1:0] STATE_GO = 2'd0;
    localparam [1:0] STATE_WAIT_INDEX = 2'd1;
    localparam [1:0] STATE_ZERO = 2'd2;

    localparam [1:0] MODE_NONE = 2'd0;
    localparam [1:0] MODE_DIRTY = 2'd1;
    localparam [1:0] MODE_INSTALL = 2'd2;
    localparam [1:0] MODE_DROP = 2'd3;

    // Initialization of the line tags
    reg init_busy;
    reg [7:0] init_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_busy <= 1'b0;
            init_row <= 8'd0;
            lookup_init_done <= 1'b0;
        end else if (init_start) begin
            init_busy <= 1'b1;
            init_row <= 8'd0;
        end else if (init_busy) begin
            init_row <= init_row + 8'd1;
            if (init_row == 8'd255) begin
                init_busy <= 1'b0;
                lookup_init_done <= 1'b1;
            end
        end
    end

    // L2 request buffer
    // New operations are held at the port while an install waits for a late
    // slot. Otherwise a stream of them can keep every late slot replaying.
    reg [1:0] l2_count;
    reg l2_head;
    reg l2_tail;
    reg [51:0] l2_entry [0:1];
    wire l2_push = l2_req_valid & l2_req_ready;
    wire l2_grant;

    always @(posedge clk) begin
        if (l2_push) begin
            l2_entry[l2_tail] <= l2_req_data[51:0];
        end
    end

    wire [1:0] l2_count_next = l2_count + {1'b0, l2_push} - {1'b0, l2_grant};

    always @(posedge clk) begin
        if (!rst_n) begin
            l2_count <= 2'd0;
            l2_head <= 1'b0;
            l2_tail <= 1'b0;
            l2_req_ready <= 1'b0;
        end else begin
            l2_count <= l2_count_next;
            if (l2_push) begin
                l2_tail <= ~l2_tail;
            end
            if (l2_grant) begin
                l2_head <= ~l2_head;
            end
            l2_req_ready <= ready & ~install_wait & (l2_count_next != 2'd2);
        end
    end

    wire l2_valid = l2_count != 2'd0;
    wire [51:0] l2_op = l2_entry[l2_head];

    // Stage registers
    reg ix_valid;
    reg [2:0] ix_kind;
    reg ix_replay;
    reg [4:0] ix_entry;
    reg [51:0] ix_op;
    reg [15:0] ix_aux;
    reg ix_page_busy;
    reg ix_reserved;
    reg ix_behind_unmap;

    reg la_valid;
    reg [2:0] la_kind;
    reg la_replay;
    reg [4:0] la_entry;
    reg [51:0] la_op;
    reg [1:0] la_state;
    reg [15:0] la_line;
    reg la_reserved;
    reg la_unmapped_pending;

    reg tg_valid;
    reg [2:0] tg_kind;
    reg tg_replay;
    reg [4:0] tg_entry;
    reg [51:0] tg_op;
    reg [1:0] tg_state;
    reg [15:0] tg_line;
    reg tg_line_busy;
    reg tg_reserved;
    reg tg_unmapped_pending;
    reg tg_behind_next;
    reg tg_next_same_line;
    reg tg_access_busy;

    reg index_gap;
    reg early_for_map;
    reg early_for_fill;
    reg unmap_turn;
    reg install_busy;
    reg [127:0] install_data;
    reg pi_valid_last;
    reg [3:0] rsp_credit;

    // Buffer room per bank and tag slice
    wire [7:0] bank_room;
    wire [7:0] bank_full;
    wire [3:0] tag_room;

    // Admit an L2 operation or a replay
    function pair_ready;
        input [1:0] pair;
        input update;
        input [7:0] room;
        input [7:0] full;
        input [3:0] troom;
        begin
            if (update) begin
                pair_ready = room[{1'b0, pair}] & room[{1'b1, pair}] & troom[pair];
            end else begin
                pair_ready = ~full[{1'b0, pair}] & ~full[{1'b1, pair}];
            end
        end
    endfunction

    wire ix_op_insertable = ix_valid & (ix_kind == KIND_OP) & ~ix_replay;
    wire la_op_insertable = la_valid & (la_kind == KIND_OP) & ~la_replay;
    wire tg_op_insertable = tg_valid & (tg_kind == KIND_OP) & ~tg_replay;
    wire [2:0] pool_need = {2'd0, ix_op_insertable} + {2'd0, la_op_insertable} + {2'd0, tg_op_insertable} + {2'd0, pi_valid} + {2'd0, pi_valid_last};

    // Admit new operations against the free pool slots
    // A replay keeps its pool slot until its completion at TG and re-inserts
    // into it, so only new operations are counted and a replay needs no free
    // slot. Counting replays here would deadlock a full pool.
    wire pool_ok = pool_free > {3'd0, pool_need};
    wire response_ok = rsp_credit != 4'd0;

    // Hold map cache writes and index installs behind an unmap
    // The unmap's pending entry exists only from the end of its LA cycle, so
    // an install queried earlier would cache the old entry after the unmap.
    wire unmap_ahead = (ix_valid & (ix_kind == KIND_UNMAP)) | (la_valid & (la_kind == KIND_UNMAP));

    // Arbitrate, map cache writes first, then fill requests, unmaps and L2
    // Map cache writes come first because their way choice sits on the RQ
    // path to the index macros. They are rare and never starve a fill.
    wire idle_pipeline = init_busy | ~ready;
    assign pp_grant = pp_valid & early_for_map & ~idle_pipeline & ~index_gap & ~unmap_ahead;

    // Grant maps and fill requests only from their early copy
    // The set state of such a request is read in the cycle before its grant
    // from its held page, so a request is granted from its second cycle on.
    reg fq_admit;
    always @* begin
        case (fq_kind)
            FILL_INDEX: fq_admit = early_for_fill & ~index_gap & ~unmap_ahead;
            FILL_LINE: fq_admit = ~install_busy & bank_room[{1'b0, fq_line[1:0]}] & bank_room[{1'b1, fq_line[1:0]}] & tag_room[fq_line[1:0]];
            FILL_REPLAY: fq_admit = early_for_fill & ~index_gap & response_ok & pair_ready(fq_op[28:27], fq_op[31], bank_room, bank_full, tag_room);
            default: fq_admit = &tag_room;
        endcase
    end

    wire fq_grant = fq_valid & fq_admit & ~idle_pipeline & ~pp_grant & ~unmap_turn;
    wire ur_grant = ur_valid & ~idle_pipeline & ~index_gap & ~pp_grant & (~fq_valid | unmap_turn);
    assign l2_grant = l2_valid & ~idle_pipeline & ~index_gap & ~pp_grant & ~fq_valid & ~ur_valid & pool_ok & response_ok & pair_ready(l2_op[28:27], l2_op[31], bank_room, bank_full, tag_room);

    assign fq_ready = fq_grant;
    assign ur_ready = ur_grant;

    // Select the granted request
    reg rq_valid;
    reg [2:0] rq_kind;
    reg rq_replay;
    reg [51:0] rq_op;
    reg [15:0] rq_aux;
    always @* begin
        rq_valid = 1'b0;
        rq_kind = KIND_OP;
        rq_replay = 1'b0;
        rq_op = l2_op;
        rq_aux = fq_line;
        if (fq_grant) begin
            rq_valid = 1'b1;
            rq_op = fq_op;
            case (fq_kind)
                FILL_INDEX: begin
                    rq_kind = KIND_INDEX_INSTALL;
                    rq_op = {28'd0, fq_page, 8'd0};
                    rq_aux = fq_value;
                end
                FILL_LINE: rq_kind = KIND_LINE_INSTALL;
                FILL_REPLAY: rq_replay = 1'b1;
                default: rq_kind = KIND_DROP;
            endcase
        end else if (ur_grant) begin
            rq_valid = 1'b1;
            rq_kind = KIND_UNMAP;
            rq_op = {28'd0, ur_page, 8'd0};
            rq_aux = {4'd0, ur_group};
        end else if (l2_grant) begin
            rq_valid = 1'b1;
        end
    end

    wire rq_is_op = rq_valid & (rq_kind == KIND_OP);
    wire rq_reads_index = rq_is_op | (rq_valid & ((rq_kind == KIND_INDEX_INSTALL) | (rq_kind == KIND_UNMAP)));
    wire rq_takes_banks = (rq_is_op & rq_op[31]) | (rq_valid & (rq_kind == KIND_LINE_INSTALL));
    wire rq_reads_banks = rq_is_op | (rq_valid & (rq_kind == KIND_LINE_INSTALL));
    wire [1:0] rq_pair = (rq_kind == KIND_LINE_INSTALL) ? rq_aux[1:0] : rq_op[28:27];

    // Choose the page of the next map or fill request
    // The fill queue registers the set of its page, which selects one of the
    // index's 256 sets, so that the set select passes one choice only.
    wire [15:0] fill_page = (fq_kind == FILL_INDEX) ? fq_page : fq_op[23:8];
    wire [15:0] early_page = pp_valid ? pp_page : {fill_page[15:8], fq_set};

    always @(posedge clk) begin
        if (!rst_n) begin
            early_for_map <= 1'b0;
            early_for_fill <= 1'b0;
        end else begin
            early_for_map <= pp_valid & ~pp_grant;
            early_for_fill <= fq_valid & ~fq_grant & ~pp_valid;
        end
    end

    // Give a waiting unmap every other cycle ahead of a waiting fill request
    // A replay can wait in the fill request port for a response slot for as
    // long as the L2 holds l2_rsp_ready low, and the unmap must not wait
    // with it.
    always @(posedge clk) begin
        if (!rst_n) begin
            unmap_turn <= 1'b0;
        end else begin
            unmap_turn <= ur_valid & fq_valid & ~fq_grant & ~unmap_turn;
        end
    end

    // Take the RQ page from registers
    // A granted map or fill request always has its early copy. An unmap is
    // read directly, because no L2 request is granted while it is valid and
    // no fill request in its turn. So the page and the set state need no
    // grant decision.
    wire rq_early = pp_grant | (fq_valid & ~unmap_turn);
    wire [15:0] direct_page = ur_valid ? ur_page : l2_op[23:8];
    wire [15:0] rq_page;

    // Query the pending buffer and the fill table in RQ
    assign q_page = rq_page;
    assign bq_page = rq_page;
    assign bq_page_skip = fq_valid & (fq_kind == FILL_REPLAY);
    assign bq_page_skip_entry = fq_entry;

    // Index ways, compare in IX
    wire map_cached;
    wire [1:0] map_way;
    wire index_hit;
    wire index_mapped;
    wire [11:0] index_group;
    wire ix_is_unmap = ix_valid & (ix_kind == KIND_UNMAP);
    wire ix_is_index_install = ix_valid & (ix_kind == KIND_INDEX_INSTALL);

    // Decide an unmap against the pending entry, else the cached way
    wire unmap_pending_ok = qr_mapped & (qr_group == ix_aux[11:0]);
    wire index_group_equal;
    wire unmap_cache_ok = ~index_hit | index_group_equal;
    wire unmap_ok = qr_hit ? unmap_pending_ok : unmap_cache_ok;

    cta_index u_index (
        .clk(clk),
        .rst_n(rst_n),
        .direct_page(direct_page),
        .early_page(early_page),
        .rq_early(rq_early),
        .rq_read(rq_reads_index),
        .rq_page(rq_page),
        .rq_map(pp_grant),
        .map_group(pp_group),
        .map_cached(map_cached),
        .map_way(map_way),
        .ix_hit(index_hit),
        .ix_mapped(index_mapped),
        .ix_group(index_group),
        .ix_check_group(ix_aux[11:0]),
        .ix_group_equal(index_group_equal),
        .ix_unmap_clear(ix_is_unmap & unmap_ok),
        .ix_install(ix_is_index_install & ~qr_hit),
        .ix_value_mapped(ix_aux[15]),
        .ix_value_group(ix_aux[11:0]),
        .dc_valid(dc_valid),
        .dc_set(dc_set),
        .dc_way(dc_way)
    );

    assign pw_cached = map_cached;
    assign pw_way = map_way;

    // Resolve the entry of an operation
    wire unmap_forward = ix_behind_unmap & um_valid;
    wire pending_hit = qr_hit | unmap_forward;
    wire pending_mapped = qr_mapped & ~unmap_forward;
    wire [11:0] pending_group = unmap_forward ? um_group : qr_group;
    wire entry_known = pending_hit | index_hit;
    wire entry_mapped = pending_hit ? pending_mapped : index_mapped;
    wire [11:0] entry_group = pending_hit ? pending_group : index_group;
    reg [1:0] ix_state;
    always @* begin
        if (ix_page_busy | ~entry_known) begin
            ix_state = STATE_WAIT_INDEX;
        end else if (entry_mapped) begin
            ix_state = STATE_GO;
        end else begin
            ix_state = STATE_ZERO;
        end
    end

    // Advance RQ to IX
    always @(posedge clk) begin
        if (!rst_n) begin
            ix_valid <= 1'b0;
            index_gap <= 1'b0;
        end else begin
            ix_valid <= rq_valid;
            index_gap <= fq_grant & (fq_kind == FILL_INDEX);
        end
    end

    // Note an operation that follows an unmap of its page
    // The unmap's pending entry exists only from the end of its LA cycle, and
    // its way is already cleared, so the next operation takes the unmap's
    // result from LA instead.
    wire rq_behind_unmap = ix_valid & (ix_kind == KIND_UNMAP) & (rq_page == ix_op[23:8]);

    always @(posedge clk) begin
        ix_behind_unmap <= rq_behind_unmap;
        ix_kind <= rq_kind;
        ix_replay <= rq_replay;
        ix_entry <= fq_entry;
        ix_op <= rq_op;
        ix_aux <= rq_aux;
        ix_page_busy <= bq_page_busy;
        ix_reserved <= rq_takes_banks;
    end

    // Hold the data of the one line install in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            install_busy <= 1'b0;
        end else if (fq_grant & (fq_kind == FILL_LINE)) begin
            install_busy <= 1'b1;
        end else if (tg_valid & (tg_kind == KIND_LINE_INSTALL)) begin
            install_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fq_grant & (fq_kind == FILL_LINE)) begin
            install_data <= fq_data;
        end
    end

    // Report an unmap from IX
    always @(posedge clk) begin
        if (!rst_n) begin
            ures_valid <= 1'b0;
            ures_error <= 1'b0;
            um_valid <= 1'b0;
        end else begin
            ures_valid <= ix_is_unmap;
            ures_error <= ix_is_unmap & ~unmap_ok;
            um_valid <= ix_is_unmap & unmap_ok;
        end
    end

    always @(posedge clk) begin
        um_group <= ix_aux[11:0];
    end

    assign uc_valid = um_valid;
    assign uc_page = la_op[23:8];
    assign uc_group = um_group;

    // Advance IX to LA
    // The line address is formed at the end of IX, so that the busy query in
    // LA starts from a register.
    wire ix_is_op = ix_valid & (ix_kind == KIND_OP);

    always @(posedge clk) begin
        if (!rst_n) begin
            la_valid <= 1'b0;
        end else begin
            la_valid <= ix_valid;
        end
    end

    always @(posedge clk) begin
        la_kind <= ix_kind;
        la_replay <= ix_replay;
        la_entry <= ix_entry;
        la_op <= ix_op;
        la_state <= ix_state;
        la_line <= ix_is_op ? {entry_group, ix_op[30:27]} : ix_aux;
        la_reserved <= ix_reserved;
        la_unmapped_pending <= pending_hit & ~pending_mapped;
    end

    // Key the accesses of LA and TG
    wire [19:0] la_key = {la_op[30:27], la_op[23:8]};
    wire [19:0] tg_key = {tg_op[30:27], tg_op[23:8]};

    // Address the line in LA
    wire la_is_op = la_valid & (la_kind == KIND_OP);
    wire la_go = la_is_op & (la_state == STATE_GO);
    wire la_is_line_install = la_valid & (la_kind == KIND_LINE_INSTALL);
    wire la_is_drop = la_valid & (la_kind == KIND_DROP);
    wire [1:0] la_pair = la_line[1:0];
    wire [7:0] la_row = la_is_drop ? {la_line[9:4], la_line[1:0]} : la_line[9:2];
    wire la_reads_pair = la_go | la_is_line_install;

    assign bq_line = la_line;
    assign bq_access = la_key;

    // Give the replay slot of the line query one cycle ahead
    // The fill unit registers its age masks from it, so the replay flag and
    // slot come from IX while the line address comes from LA.
    assign bq_line_skip = ix_replay;
    assign bq_line_skip_entry = ix_entry;

    // Advance LA to TG
    always @(posedge clk) begin
        if (!rst_n) begin
            tg_valid <= 1'b0;
        end else begin
            tg_valid <= la_valid;
        end
    end

    always @(posedge clk) begin
        tg_kind <= la_kind;
        tg_replay <= la_replay;
        tg_entry <= la_entry;
        tg_op <= la_op;
        tg_state <= la_state;
        tg_line <= la_line;
        tg_line_busy <= bq_line_busy;
        tg_reserved <= la_reserved;
        tg_unmapped_pending <= la_unmapped_pending;
    end

    // Classify the TG operation
    wire [1:0] tg_pair = tg_line[1:0];
    wire tg_is_op = tg_valid & (tg_kind == KIND_OP);
    wire tg_is_line_install = tg_valid & (tg_kind == KIND_LINE_INSTALL);
    wire tg_is_drop = tg_valid & (tg_kind == KIND_DROP);
    wire tg_update = tg_op[31];

    // Note an older operation of the same access one stage ahead
    // The access query of LA sees the pool and its insert, so only the TG
    // operation is missed, in case it waits. An operation ahead of a replay
    // is older only when it is a replay too, since every new operation in the
    // pipeline was accepted after the replay's slot was taken.
    always @(posedge clk) begin
        if (!rst_n) begin
            tg_behind_next <= 1'b0;
            tg_access_busy <= 1'b0;
        end else begin
            tg_behind_next <= tg_is_op & (~la_replay | tg_replay) & (la_key == tg_key);
            tg_access_busy <= bq_access_busy;
        end
    end

    always @(posedge clk) begin
        tg_next_same_line <= la_line == tg_line;
    end

    // Line tag slices
    wire [3:0] slice_hit;
    wire [3:0] slice_hit_way;
    wire [3:0] slice_victim_way;
    wire [3:0] slice_evict;
    wire [5:0] slice_victim_tag [0:3];

    wire line_hit = slice_hit[tg_pair];
    wire hit_way = slice_hit_way[tg_pair];
    wire victim_way = slice_victim_way[tg_pair];

    // Sort the older waiters of the same access
    // A waiter of this line address is also found by the line query and
    // joining its line keeps the order. Any other waiter, on a line of another
    // group or of the page's index, can only be followed through the page.
    wire next_waiting = tg_behind_next & pi_valid;
    wire behind = tg_access_busy | next_waiting;
    wire behind_other = tg_access_busy | (next_waiting & ~(pi_kind & tg_next_same_line));
    wire tg_go = tg_is_op & (tg_state == STATE_GO);
    wire tg_zero = tg_is_op & (tg_state == STATE_ZERO);
    wire line_go = tg_go & ~tg_line_busy & ~behind & line_hit;
    wire zero_wait = tg_zero & tg_unmapped_pending & tg_line_busy & ~behind_other;
    wire line_wait = (tg_go & ~behind_other & (tg_line_busy | ~line_hit)) | zero_wait;

    // Hold an answer behind an older waiter of its page and line
    // The held operation waits as an index waiter of its page. A line wait
    // would start a fill of a line that may be cached and dirty. A zero answer
    // from an unmapped index entry also holds on a busy line, because its
    // line address comes from that entry and the access query leaves out an
    // older waiter on it.
    wire go_hold = tg_go & (behind_other | (~tg_line_busy & line_hit & behind));
    wire zero_hold = tg_zero & ~zero_wait & (behind | (tg_line_busy & ~tg_unmapped_pending));
    wire index_wait = (tg_is_op & (tg_state == STATE_WAIT_INDEX)) | go_hold | zero_hold;
    wire answer_zero = tg_zero & ~zero_wait & ~zero_hold;
    wire install_write = tg_is_line_install & ~line_hit;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_tag
            localparam [1:0] PAIR = s;
            wire selected = tg_pair == PAIR;
            wire reserved = (tg_reserved & selected) | tg_is_drop;
            reg [1:0] mode;

            always @* begin
                mode = MODE_NONE;
                if (tg_is_drop) begin
                    mode = MODE_DROP;
                end else if (tg_is_line_install & selected) begin
                    mode = MODE_INSTALL;
                end else if (line_go & tg_update & selected) begin
                    mode = MODE_DIRTY;
                end
            end

            cta_linetag u_linetag (
                .clk(clk),
                .rst_n(rst_n),
                .test_mode(test_mode),
                .reserve((rq_takes_banks & (rq_pair == PAIR)) | (rq_valid & (rq_kind == KIND_DROP))),
                .read((rq_reads_banks & (rq_pair == PAIR)) | (rq_valid & (rq_kind == KIND_DROP))),
                .room(tag_room[s]),
                .init_write(init_busy),
                .init_row(init_row),
                .la_read((la_reads_pair & (la_pair == PAIR)) | la_is_drop),
                .la_row(la_row),
                .tg_reserved(reserved),
                .tg_mode(mode),
                .tg_tag(tg_line[15:10]),
                .tg_hit(slice_hit[s]),
                .tg_hit_way(slice_hit_way[s]),
                .tg_victim_way(slice_victim_way[s]),
                .tg_evict(slice_evict[s]),
                .tg_victim_tag(slice_victim_tag[s])
            );
        end
    endgenerate

    // Data bank slices, bank {way, pair}
    wire [127:0] bank_line [0:7];
    wire [15:0] bank_quad [0:7];

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_bank
            localparam [2:0] BANK = b;
            localparam [1:0] PAIR = BANK[1:0];
            localparam WAY = BANK[2];
            wire selected = tg_pair == PAIR;
            wire this_way = WAY == 1;
            wire update_push = line_go & tg_update & selected & (hit_way == this_way);
            wire install_push = install_write & selected & (victim_way == this_way);
            wire push = update_push | install_push;

            // Each bank reads the TG operation's quad, states and mask from a
            // copy of its own, loaded with tg_op, so that no one register
            // drives all eight banks' entries (grt-a-9's worst path ran from
            // tg_op[24] through four levels of buffers). Keep stops synthesis
            // from merging the copies back into one.
            (* keep *) reg [27:0] tg_op_local;
            (* keep *) always @(posedge clk) begin
                tg_op_local <= la_op[51:24];
            end

            cta_bank u_bank (
                .clk(clk),
                .rst_n(rst_n),
                .test_mode(test_mode),
                .reserve(rq_takes_banks & (rq_pair == PAIR)),
                .read(rq_reads_banks & (rq_pair == PAIR)),
                .tg_reserved(tg_reserved & selected),
                .room(bank_room[b]),
                .full(bank_full[b]),
                .la_read(la_reads_pair & (la_pair == PAIR)),
                .la_row(la_row),
                .tg_quad(tg_op_local[2:0]),
                .tg_update(tg_update & tg_is_op),
                .tg_states(tg_op_local[23:8]),
                .tg_mask(tg_op_local[27:24]),
                .tg_push(push),
                .tg_install(tg_is_line_install),
                .install_data(install_data),
                .tg_line(bank_line[b]),
                .tg_quad_data(bank_quad[b])
            );
        end
    endgenerate

    // Gather the quad of the hit way
    wire [2:0] hit_bank = {hit_way, tg_pair};
    wire [15:0] hit_quad = bank_quad[hit_bank];
    wire response_valid = line_go | answer_zero;
    wire [23:0] response_data = {answer_zero ? 16'd0 : hit_quad, tg_op[7:0]};

    // Send waiting operations to the pool
    always @(posedge clk) begin
        if (!rst_n) begin
            pi_valid <= 1'b0;
            pi_valid_last <= 1'b0;
        end else begin
            pi_valid <= line_wait | index_wait;
            pi_valid_last <= pi_valid;
        end
    end

    always @(posedge clk) begin
        pi_kind <= line_wait;
        pi_op <= tg_op;
        pi_line <= tg_line;
    end

    // Report installs, replays and drops
    // A replay reports its completion in the same cycle as its re-insert, if
    // any, so that the fill unit moves its pool slot in one step.
    wire tg_is_replay = tg_is_op & tg_replay;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= tg_is_replay | (tg_valid & ((tg_kind == KIND_INDEX_INSTALL) | (tg_kind == KIND_LINE_INSTALL) | (tg_kind == KIND_DROP)));
        end
    end

    always @(posedge clk) begin
        done_entry <= tg_entry;
        case (tg_kind)
            KIND_OP: done_kind <= FILL_REPLAY;
            KIND_INDEX_INSTALL: done_kind <= FILL_INDEX;
            KIND_LINE_INSTALL: done_kind <= FILL_LINE;
            default: done_kind <= FILL_DROP;
        endcase
    end

    // Pass a dirty victim to the evict buffer
    wire [2:0] victim_bank = {victim_way, tg_pair};

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_valid <= 1'b0;
        end else begin
            ev_valid <= install_write & slice_evict[tg_pair];
        end
    end

    always @(posedge clk) begin
        if (install_write) begin
            ev_line <= {slice_victim_tag[tg_pair], tg_line[9:0]};
            ev_data <= bank_line[victim_bank];
        end
    end

    // Response queue behind the response register
    reg [23:0] queue_data [0:RSP_DEPTH-1];
    reg [2:0] queue_head;
    reg [2:0] queue_tail;
    reg [3:0] queue_count;

    wire response_sent = l2_rsp_valid & l2_rsp_ready;
    wire output_free = ~l2_rsp_valid | l2_rsp_ready;
    wire queue_pop = output_free & (queue_count != 4'd0);
    wire queue_push = response_valid & ~(output_free & (queue_count == 4'd0));

    always @(posedge clk) begin
        if (!rst_n) begin
            l2_rsp_valid <= 1'b0;
        end else if (output_free) begin
            l2_rsp_valid <= (queue_count != 4'd0) | response_valid;
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            l2_rsp_data <= queue_data[queue_head];
        end else if (output_free) begin
            l2_rsp_data <= response_data;
        end
    end

    // Load the tail entry in every cycle while the queue has room
    // The tail entry is free, so only the pointer follows the late push.
    always @(posedge clk) begin
        if (queue_count != RSP_DEPTH) begin
            queue_data[queue_tail] <= response_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            if (queue_push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    // Count response slots
    // A slot is taken when an operation enters IX and given back when its
    // response leaves the port or the operation goes to the pool.
    wire response_taken = l2_grant | (fq_grant & (fq_kind == FILL_REPLAY));
    wire response_returned = line_wait | index_wait;
    wire [3:0] credit_kept = rsp_credit + {3'd0, response_sent};

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_credit <= RSP_SLOTS;
            ev_op <= 1'b0;
        end else begin
            if (response_returned == response_taken) begin
                rsp_credit <= credit_kept;
            end else if (response_returned) begin
                rsp_credit <= credit_kept + 4'd1;
            end else begin
                rsp_credit <= credit_kept - 4'd1;
            end
            ev_op <= response_sent;
        end
    end

endmodule
