// Fill table and fill/evict engine

module cta_fill #(
    parameter FILL_ENTRIES = 16
) (
    input clk,
    input rst_n,
    input test_mode,
    input [27:0] base,
    output reg fq_valid,
    input fq_ready,
    output reg [1:0] fq_kind,
    output reg [4:0] fq_entry,
    output reg [15:0] fq_page,
    output reg [7:0] fq_set,
    output [15:0] fq_value,
    output reg [15:0] fq_line,
    output [127:0] fq_data,
    output reg [51:0] fq_op,
    input pi_valid,
    input pi_kind,
    input [51:0] pi_op,
    input [15:0] pi_line,
    output [5:0] pool_free,
    output reg install_wait,
    input [15:0] bq_page,
    input bq_page_skip,
    input [4:0] bq_page_skip_entry,
    output bq_page_busy,
    input [15:0] bq_line,
    input bq_line_skip,
    input [4:0] bq_line_skip_entry,
    output bq_line_busy,
    input [19:0] bq_access,
    output bq_access_busy,
    input done_valid,
    input [1:0] done_kind,
    input [4:0] done_entry,
    input ev_valid,
    input [15:0] ev_line,
    input [127:0] ev_data,
    input um_valid,
    input [11:0] um_group,
    output um_room,
    input iw_valid,
    output iw_ready,
    input [15:0] iw_page,
    input [15:0] iw_value,
    input [4:0] iw_tag,
    output iw_ack_valid,
    output [4:0] iw_ack_tag,
    input np_valid,
    input [15:0] np_page,
    input [15:0] np_value,
    output push_valid,
    input push_ready,
    output [11:0] push_group,
    input zero_start,
    output zero_busy,
    output zero_done,
    output reg ev_index_miss,
    output reg ev_line_miss,
    output reg [1:0] ev_stray,
    output reg fb_rd_req_valid,
    input fb_rd_req_ready,
    output reg [27:0] fb_rd_req_addr,
    output reg [4:0] fb_rd_req_id,
    input fb_rd_rsp_valid,
    output reg fb_rd_rsp_ready,
    input [127:0] fb_rd_rsp_data,
    input [4:0] fb_rd_rsp_id,
    output fb_wr_req_valid,
    input fb_wr_req_ready,
    output [27:0] fb_wr_req_addr,
    output [127:0] fb_wr_req_data,
    output [15:0] fb_wr_req_strb,
    output [6:0] fb_wr_req_id,
    input fb_wr_rsp_valid,
    output fb_wr_rsp_ready,
    input [6:0] fb_wr_rsp_id
);

    localparam N = FILL_ENTRIES;

    // Links 0 to 23 name fill entries and 24 to 31 late slots
    localparam LINKS = 32;
    localparam LATE = 8;
    localparam [4:0] LATE_BASE = 5'd24;

    // Entry states
    localparam FREE = 3'd0;
    localparam WAIT_EVICT = 3'd1;
    localparam ISSUE = 3'd2;
    localparam READ = 3'd3;
    localparam READY = 3'd4;
    localparam SEND = 3'd5;

    // Late slot states
    localparam LATE_FREE = 2'd0;
    localparam LATE_INSTALL = 2'd1;
    localparam LATE_REPLAY = 2'd2;
    localparam LATE_DRAIN = 2'd3;

    // Request kinds
    localparam KIND_INDEX = 1'b0;
    localparam KIND_LINE = 1'b1;
    localparam FQ_INDEX_INSTALL = 2'd0;
    localparam FQ_LINE_INSTALL = 2'd1;
    localparam FQ_REPLAY = 2'd2;
    localparam FQ_DROP = 2'd3;
    localparam [16:0] LINE_OFFSET = 17'd8192;

    // Entry control
    reg [2:0] state [0:N-1];
    reg [N-1:0] kind;
    reg [15:0] address [0:N-1];
    reg [3:0] evict_wait [0:N-1];
    reg [4:0] index_wait [0:N-1];
    reg [N-1:0] override;
    reg [N-1:0] unread;
    reg [15:0] override_value [0:N-1];

    // Late slot control
    reg [1:0] late_state [0:LATE-1];
    reg [LATE-1:0] late_kind;
    reg [15:0] late_address [0:LATE-1];
    reg [1:0] drain_count [0:LATE-1];

    // Entry line buffers
    wire [127:0] data [0:N-1];

    // Decode the entry states
    wire [N-1:0] is_free;
    wire [N-1:0] is_ready;
    wire [N-1:0] is_issue;
    wire [N-1:0] unreturned;
    wire [N-1:0] uninstalled;

    genvar e;
    generate
        for (e = 0; e < N; e = e + 1) begin : gen_decode
            wire [2:0] entry_state = state[e];

            assign is_free[e] = entry_state == FREE;
            assign is_ready[e] = entry_state == READY;
            assign is_issue[e] = entry_state == ISSUE;
            assign unreturned[e] = (entry_state == WAIT_EVICT) | (entry_state == ISSUE) | (entry_state == READ);
            assign uninstalled[e] = unreturned[e] | (entry_state == READY);
        end
    endgenerate

    // Decode the link targets, fill entries and late slots
    // A fill entry is open until its install leaves. The late slot that
    // takes over its kind and address is open until the install is done,
    // and then replays and drains.
    wire [LINKS-1:0] is_open;
    wire [LINKS-1:0] is_late;
    wire [LINKS-1:0] is_replay;
    wire [LINKS-1:0] link_kind;
    wire [15:0] link_address [0:LINKS-1];
    wire [LINKS-1:0] page_busy;
    wire [LINKS-1:0] line_busy;
    wire [LINKS-1:0] entry_page_older;
    wire [LINKS-1:0] entry_line_older;
    wire [LINKS-1:0] reuse_entry;
    wire [LINKS-1:0] entry_reuse_older;
    wire [LATE-1:0] late_replay;
    wire [LATE-1:0] late_waiting;
    wire [LATE-1:0] late_page_older;
    wire [LATE-1:0] late_line_older;
    wire [LATE-1:0] late_reuse;
    wire [LATE-1:0] late_reuse_older;
    wire reuse_older_page;
    wire reuse_older_line;

    generate
        for (e = 0; e < LINKS; e = e + 1) begin : gen_link
            if (e < N) begin : gen_fill
                wire [2:0] entry_state = state[e];

                assign is_open[e] = (entry_state != FREE) & (entry_state != SEND);
                assign is_late[e] = 1'b0;
                assign is_replay[e] = 1'b0;
                assign link_kind[e] = kind[e];
                assign link_address[e] = address[e];
                assign entry_page_older[e] = 1'b0;
                assign entry_line_older[e] = 1'b0;
                assign reuse_entry[e] = 1'b0;
                assign entry_reuse_older[e] = 1'b0;
            end else if ((e >= LATE_BASE) && (e < LATE_BASE + LATE)) begin : gen_late
                wire [1:0] slot_state = late_state[e - LATE_BASE];

                assign is_open[e] = slot_state == LATE_INSTALL;
                assign is_late[e] = (slot_state == LATE_REPLAY) | (slot_state == LATE_DRAIN);
                assign is_replay[e] = slot_state == LATE_REPLAY;
                assign link_kind[e] = late_kind[e - LATE_BASE];
                assign link_address[e] = late_address[e - LATE_BASE];
                assign entry_page_older[e] = late_page_older[e - LATE_BASE];
                assign entry_line_older[e] = late_line_older[e - LATE_BASE];
                assign reuse_entry[e] = late_reuse[e - LATE_BASE];
                assign entry_reuse_older[e] = late_reuse_older[e - LATE_BASE];
                assign late_replay[e - LATE_BASE] = is_replay[e];
            end else begin : gen_none
                assign is_open[e] = 1'b0;
                assign is_late[e] = 1'b0;
                assign is_replay[e] = 1'b0;
                assign link_kind[e] = 1'b0;
                assign link_address[e] = 16'd0;
                assign entry_page_older[e] = 1'b0;
                assign entry_line_older[e] = 1'b0;
                assign reuse_entry[e] = 1'b0;
                assign entry_reuse_older[e] = 1'b0;
            end

            assign page_busy[e] = (link_kind[e] == KIND_INDEX) & (is_open[e] | (is_replay[e] & entry_page_older[e]));
            assign line_busy[e] = (link_kind[e] == KIND_LINE) & (is_open[e] | (is_replay[e] & entry_line_older[e]));
        end
    endgenerate

    // Register the replay flag of the line query
    // The pipeline gives the replay flag and slot of a line query one cycle
    // before the query itself, so that the pool registers its age masks.
    reg line_query_replay;

    always @(posedge clk) begin
        if (!rst_n) begin
            line_query_replay <= 1'b0;
        end else begin
            line_query_replay <= bq_line_skip;
        end
    end

    // Take the pool insert from the pipeline
    // The pipeline registers pi and done after TG, and a replay reports its
    // completion in the same cycle as its re-insert.
    wire insert_valid = pi_valid;
    wire insert_kind = pi_kind;
    wire [51:0] insert_op = pi_op;
    wire [15:0] insert_line = pi_line;
    wire replay_done = done_valid & (done_kind == FQ_REPLAY);

    wire [15:0] insert_page = insert_op[23:8];

    // Pool
    wire pool_alloc_valid;
    wire pool_alloc_kind;
    wire [15:0] pool_alloc_address;
    wire pool_replay_valid;
    wire [51:0] pool_replay_op;
    wire [4:0] pool_replay_entry;
    wire pool_page_hit;
    wire pool_line_hit;
    wire relink_valid;
    reg [15:0] install_address;
    reg [4:0] install_index;
    reg pool_replay_take;
    reg alloc_next;
    reg alloc_link;
    reg [4:0] alloc_entry;
    reg insert_linked;
    reg [4:0] insert_link;
    reg [LATE-1:0] late_pick;
    reg [4:0] late_link;
    reg handoff_valid;
    reg handoff_skip;
    reg [4:0] handoff_entry;
    reg [4:0] handoff_link;

    // Compare the insert with the entries
    // A returning replay does not link back to the entry that it came from.
    wire [15:0] insert_address = insert_kind ? insert_line : insert_page;
    wire [LINKS-1:0] insert_match;

    generate
        for (e = 0; e < LINKS; e = e + 1) begin : gen_compare
            wire skipped = replay_done & reuse_entry[e];

            assign insert_match[e] = (link_kind[e] == insert_kind) & (link_address[e] == insert_address) & ~skipped;
        end
    endgenerate

    wire [LINKS-1:0] open_match = insert_match & is_open;
    wire [LINKS-1:0] late_match = insert_match & is_late & (~{LINKS{replay_done}} | entry_reuse_older);

    // Take the lowest matching entries
    reg [4:0] open_index;
    reg [4:0] late_index;
    reg [LINKS-1:0] late_first;
    reg late_seen;
    integer m;
    always @* begin
        open_index = 5'd0;
        late_index = 5'd0;
        for (m = LINKS - 1; m >= 0; m = m - 1) begin
            if (open_match[m]) begin
                open_index = m[4:0];
            end
            if (late_match[m]) begin
                late_index = m[4:0];
            end
        end
    end

    always @* begin
        late_first = {LINKS{1'b0}};
        late_seen = 1'b0;
        for (m = 0; m < LINKS; m = m + 1) begin
            late_first[m] = late_match[m] & ~late_seen;
            late_seen = late_seen | late_match[m];
        end
    end

    // Link the insert to an open entry, else to one that is replaying
    // A returning replay links to a replaying entry only behind a waiter older
    // than itself. Otherwise it missed, and linking it could pass operations
    // back and forth between two replaying entries without a new fill.
    always @* begin
        insert_linked = 1'b0;
        insert_link = 5'd0;
        if (|open_match) begin
            insert_linked = 1'b1;
            insert_link = open_index;
        end else if (|late_match) begin
            insert_linked = 1'b1;
            insert_link = late_index;
        end
    end

    wire [LINKS-1:0] insert_rejoin = (insert_valid & ~(|open_match)) ? late_first : {LINKS{1'b0}};

    // Compare the allocation with the entries
    // The pool registers the slot in service, so this compare starts from
    // flip-flops and has its own comparators.
    wire [LINKS-1:0] alloc_match;

    generate
        for (e = 0; e < LINKS; e = e + 1) begin : gen_alloc_compare
            assign alloc_match[e] = is_open[e] & (link_kind[e] == pool_alloc_kind) & (link_address[e] == pool_alloc_address);
        end
    endgenerate

    reg [4:0] alloc_open_index;
    reg [4:0] free_index;
    reg [N-1:0] free_first;
    reg free_seen;
    always @* begin
        alloc_open_index = 5'd0;
        free_index = 5'd0;
        for (m = LINKS - 1; m >= 0; m = m - 1) begin
            if (alloc_match[m]) begin
                alloc_open_index = m[4:0];
            end
        end
        for (m = N - 1; m >= 0; m = m - 1) begin
            if (is_free[m]) begin
                free_index = m[4:0];
            end
        end
    end

    always @* begin
        free_first = {N{1'b0}};
        free_seen = 1'b0;
        for (m = 0; m < N; m = m + 1) begin
            free_first[m] = is_free[m] & ~free_seen;
            free_seen = free_seen | is_free[m];
        end
    end

    // Serve the allocation choice in cycles without an insert
    wire alloc_turn = pool_alloc_valid & ~insert_valid;
    wire alloc_new = alloc_turn & ~(|alloc_match) & (|is_free);
    wire [N-1:0] alloc_onehot = alloc_new ? free_first : {N{1'b0}};

    always @* begin
        alloc_next = alloc_turn;
        alloc_link = 1'b0;
        alloc_entry = 5'd0;
        if (alloc_turn) begin
            if (|alloc_match) begin
                alloc_link = 1'b1;
                alloc_entry = alloc_open_index;
            end else if (|is_free) begin
                alloc_link = 1'b1;
                alloc_entry = free_index;
            end
        end
    end

    // Check a new line entry against the evict buffer
    wire [3:0] evict_match;
    wire [3:0] evict_free;
    wire evict_same_cycle = ev_valid & (ev_line == pool_alloc_address);
    wire [3:0] evict_next_slot = evict_free & (~evict_free + 4'd1);
    wire [3:0] evict_arriving = evict_same_cycle ? evict_next_slot : 4'd0;
    wire [3:0] new_evict_wait = (pool_alloc_kind == KIND_LINE) ? (evict_match | evict_arriving) : 4'd0;
    wire index_write_match;
    wire [4:0] index_write_tag;
    wire [31:0] index_write_busy;
    wire iw_fire = iw_valid & iw_ready;
    wire new_index_wait = (pool_alloc_kind == KIND_INDEX) & index_write_match;
    wire new_waits = (|new_evict_wait) | new_index_wait;
    wire new_np = np_valid & (pool_alloc_kind == KIND_INDEX) & (np_page == pool_alloc_address);
    wire new_iw = iw_fire & (pool_alloc_kind == KIND_INDEX) & (iw_page == pool_alloc_address);
    wire new_override = new_np | new_iw;
    wire [15:0] new_override_value = new_np ? np_value : iw_value;

    cta_pool #(
        .LATE(LATE)
    ) u_pool (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .pool_free(pool_free),
        .insert_valid(insert_valid),
        .replay_done(replay_done),
        .insert_kind(insert_kind),
        .insert_op(insert_op),
        .insert_group(insert_line[15:4]),
        .insert_linked(insert_linked),
        .insert_link(insert_link),
        .late_replay(late_replay),
        .late_waiting(late_waiting),
        .query_page_replay(bq_page_skip),
        .query_page_slot(bq_page_skip_entry),
        .late_page_older(late_page_older),
        .query_line_replay(line_query_replay),
        .query_line_next_slot(bq_line_skip_entry),
        .late_line_older(late_line_older),
        .late_reuse(late_reuse),
        .reuse_older_page(reuse_older_page),
        .reuse_older_line(reuse_older_line),
        .late_reuse_older(late_reuse_older),
        .replay_valid(pool_replay_valid),
        .replay_op(pool_replay_op),
        .replay_slot(pool_replay_entry),
        .replay_take(pool_replay_take),
        .alloc_valid(pool_alloc_valid),
        .alloc_kind(pool_alloc_kind),
        .alloc_address(pool_alloc_address),
        .alloc_next(alloc_next),
        .alloc_link(alloc_link),
        .alloc_entry(alloc_entry),
        .busy_page(bq_page),
        .busy_line(bq_line),
        .busy_page_hit(pool_page_hit),
        .busy_line_hit(pool_line_hit),
        .busy_access(bq_access),
        .busy_access_hit(bq_access_busy),
        .relink_valid(relink_valid),
        .relink_page(install_address),
        .relink_entry(late_link),
        .handoff_valid(handoff_valid),
        .handoff_entry(handoff_entry),
        .handoff_link(handoff_link)
    );

    // Answer the busy queries
    // A replay carries its pool slot in place of an entry number, and a late
    // slot that is replaying holds it back only for a waiter older than itself.
    wire [LINKS-1:0] page_query;
    wire [LINKS-1:0] line_query;

    generate
        for (e = 0; e < LINKS; e = e + 1) begin : gen_query
            assign page_query[e] = page_busy[e] & (link_address[e] == bq_page);
            assign line_query[e] = line_busy[e] & (link_address[e] == bq_line);
        end
    endgenerate

    // Count the insert that is being linked in this cycle
    // A new operation always counts it. A replay counts it only when it is a
    // returning replay older than itself.
    wire insert_page_older = ~bq_page_skip | (replay_done & reuse_older_page);
    wire insert_line_older = ~line_query_replay | (replay_done & reuse_older_line);
    wire insert_page_hit = insert_valid & insert_page_older & (insert_kind == KIND_INDEX) & (insert_page == bq_page);
    wire insert_line_hit = insert_valid & insert_line_older & (insert_kind == KIND_LINE) & (insert_line == bq_line);

    assign bq_page_busy = (|page_query) | pool_page_hit | insert_page_hit;
    assign bq_line_busy = (|line_query) | pool_line_hit | insert_line_hit;

    // Evict buffer
    wire evict_room;
    wire evict_write_valid;
    wire [1:0] evict_write_slot;
    wire [15:0] evict_write_line;
    wire evict_take;
    wire evict_accept;
    wire [1:0] evict_accept_slot;
    wire evict_ack_valid;
    wire [1:0] evict_ack_slot;
    wire [1:0] evict_read_slot;
    wire [127:0] evict_read_data;
    wire [3:0] evict_sent;
    wire evict_group_busy;
    wire [11:0] zero_group;
    reg fq_load_line;
    wire line_install_done = done_valid & (done_kind == FQ_LINE_INSTALL);

    cta_evict u_evict (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .ev_valid(ev_valid),
        .ev_line(ev_line),
        .ev_data(ev_data),
        .reserve(fq_load_line),
        .release_reserve(line_install_done),
        .room(evict_room),
        .write_valid(evict_write_valid),
        .write_slot(evict_write_slot),
        .write_line(evict_write_line),
        .write_take(evict_take),
        .write_accept(evict_accept),
        .write_accept_slot(evict_accept_slot),
        .ack_valid(evict_ack_valid),
        .ack_slot(evict_ack_slot),
        .read_slot(evict_read_slot),
        .read_data(evict_read_data),
        .match_line(pool_alloc_address),
        .match_slots(evict_match),
        .match_group(zero_group),
        .group_busy(evict_group_busy),
        .slot_free(evict_free),
        .slot_sent(evict_sent)
    );

    // Unmap engine
    wire drop_valid;
    wire [4:0] drop_slot;
    wire [11:0] drop_group;
    wire [1:0] drop_pass;
    reg drop_take;
    wire drop_done = done_valid & (done_kind == FQ_DROP);
    wire zero_clear;
    wire unmap_write_valid;
    wire [4:0] unmap_write_slot;
    wire [3:0] unmap_write_line;
    wire unmap_write_take;
    wire [11:0] push_check_group;
    wire push_clear;
    wire [15:0] id_idle;
    wire [11:0] install_group;
    wire install_discard;
    wire alloc_unmapping;

    cta_unmap u_unmap (
        .clk(clk),
        .rst_n(rst_n),
        .um_valid(um_valid),
        .um_group(um_group),
        .um_room(um_room),
        .drop_valid(drop_valid),
        .drop_slot(drop_slot),
        .drop_group(drop_group),
        .drop_pass(drop_pass),
        .drop_take(drop_take),
        .drop_done(drop_done),
        .zero_group(zero_group),
        .zero_clear(zero_clear),
        .zero_valid(unmap_write_valid),
        .zero_slot(unmap_write_slot),
        .zero_line(unmap_write_line),
        .zero_take(unmap_write_take),
        .push_check_group(push_check_group),
        .push_clear(push_clear),
        .id_idle(id_idle),
        .push_valid(push_valid),
        .push_ready(push_ready),
        .push_group(push_group),
        .match_group(install_group),
        .match_active(install_discard),
        .fill_group(pool_alloc_address[15:4]),
        .fill_active(alloc_unmapping)
    );

    // Hold the zero writes and the push while a line fill of the group is out
    wire [N-1:0] zero_fill_hit;
    wire [N-1:0] push_fill_hit;

    generate
        for (e = 0; e < N; e = e + 1) begin : gen_group_check
            assign zero_fill_hit[e] = (kind[e] == KIND_LINE) & unreturned[e] & (address[e][15:4] == zero_group);
            assign push_fill_hit[e] = (kind[e] == KIND_LINE) & uninstalled[e] & (address[e][15:4] == push_check_group);
        end
    endgenerate

    // Register the quiet check of the group being zeroed
    // A victim of the group that arrives in the cycle of the check counts as
    // busy, and the check is not used in the cycle after the zero pointer
    // moves on, because it was made for the previous group.
    wire zero_victim = ev_valid & (ev_line[15:4] == zero_group);
    wire zero_next_group = unmap_write_take & (unmap_write_line == 4'd15);
    reg zero_quiet;

    always @(posedge clk) begin
        if (!rst_n) begin
            zero_quiet <= 1'b0;
        end else begin
            zero_quiet <= ~evict_group_busy & ~(|zero_fill_hit) & ~zero_victim & ~zero_next_group;
        end
    end

    assign zero_clear = zero_quiet;
    assign push_clear = ~(|push_fill_hit);

    // Write channel
    wire write_stray;

    cta_fb_write u_write (
        .clk(clk),
        .rst_n(rst_n),
        .base(base),
        .zero_start(zero_start),
        .zero_busy(zero_busy),
        .zero_done(zero_done),
        .evict_valid(evict_write_valid),
        .evict_slot(evict_write_slot),
        .evict_line(evict_write_line),
        .evict_take(evict_take),
        .evict_accept(evict_accept),
        .evict_accept_slot(evict_accept_slot),
        .evict_ack_valid(evict_ack_valid),
        .evict_ack_slot(evict_ack_slot),
        .evict_sent(evict_sent),
        .evict_read_slot(evict_read_slot),
        .evict_read_data(evict_read_data),
        .unmap_valid(unmap_write_valid),
        .unmap_slot(unmap_write_slot),
        .unmap_group(zero_group),
        .unmap_line(unmap_write_line),
        .unmap_take(unmap_write_take),
        .unmap_idle(id_idle),
        .iw_valid(iw_valid),
        .iw_ready(iw_ready),
        .iw_page(iw_page),
        .iw_value(iw_value),
        .iw_tag(iw_tag),
        .iw_ack_valid(iw_ack_valid),
        .iw_ack_tag(iw_ack_tag),
        .index_match_page(pool_alloc_address),
        .index_match(index_write_match),
        .index_match_tag(index_write_tag),
        .index_busy(index_write_busy),
        .stray(write_stray),
        .fb_wr_req_valid(fb_wr_req_valid),
        .fb_wr_req_ready(fb_wr_req_ready),
        .fb_wr_req_addr(fb_wr_req_addr),
        .fb_wr_req_data(fb_wr_req_data),
        .fb_wr_req_strb(fb_wr_req_strb),
        .fb_wr_req_id(fb_wr_req_id),
        .fb_wr_rsp_valid(fb_wr_rsp_valid),
        .fb_wr_rsp_ready(fb_wr_rsp_ready),
        .fb_wr_rsp_id(fb_wr_rsp_id)
    );

    // Register the next install in turn
    reg [N-1:0] install_select;
    reg [N-1:0] install_after;
    wire [N-1:0] install_candidate = is_ready & (~kind | {N{evict_room}});
    wire [N-1:0] install_upper = install_candidate & install_after;
    wire [N-1:0] install_pool = (|install_upper) ? install_upper : install_candidate;
    wire [N-1:0] install_first = install_pool & (~install_pool + {{(N-1){1'b0}}, 1'b1});

    // Move the pointer past each install as it leaves
    // The choice stays on a waiting install, so each READY entry waits for
    // at most N - 1 other installs.
    wire load_install;

    always @(posedge clk) begin
        if (!rst_n) begin
            install_select <= {N{1'b0}};
            install_after <= {N{1'b1}};
        end else begin
            install_select <= install_first;
            if (load_install) begin
                install_after <= ~((install_select - {{(N-1){1'b0}}, 1'b1}) | install_select);
            end
        end
    end

    reg install_kind;
    integer s;
    always @* begin
        install_index = 5'd0;
        install_address = 16'd0;
        install_kind = 1'b0;
        for (s = 0; s < N; s = s + 1) begin
            if (install_select[s]) begin
                install_index = install_index | s[4:0];
                install_address = install_address | address[s];
                install_kind = install_kind | kind[s];
            end
        end
    end

    assign install_group = install_address[15:4];
    wire install_valid = |(install_select & install_candidate);
    reg install_override;
    reg [15:0] install_override_value;
    integer v;
    always @* begin
        install_override = 1'b0;
        install_override_value = 16'd0;
        for (v = 0; v < N; v = v + 1) begin
            if (install_select[v]) begin
                install_override = install_override | override[v];
                install_override_value = install_override_value | override_value[v];
            end
        end
    end

    reg fq_override;
    reg [15:0] fq_override_value;

    // Load the fill request port, one request every other cycle
    // The port is loaded only while empty, so that fq_ready reaches nothing
    // but the valid flag.
    wire fq_load = ~fq_valid;

    // Alternate replays with drop passes and installs
    // A late slot frees only after its waiters have replayed, so a replay
    // waits behind one install or drop pass at most. Drop passes go ahead of
    // installs, since installs and replays alone can fill the port for as
    // long as misses continue. An install leaves only with a late slot free.
    reg replay_turn;
    wire late_room = |late_pick;
    wire install_go = install_valid & late_room;
    wire replay_first = replay_turn & pool_replay_valid;
    assign load_install = fq_load & ~replay_first & ~drop_valid & install_go;
    wire install_unread = |(install_select & unread);
    wire skip_install = load_install & (install_kind == KIND_LINE) & (install_discard | install_unread);
    wire load_drop = fq_load & ~replay_first & drop_valid;
    wire load_replay = fq_load & (replay_first | (~install_go & ~drop_valid)) & pool_replay_valid;

    // Flag an install that finds no late slot free
    // cta_lookup holds new operations at the L2 port on this flag, so that
    // none joins a replaying late slot and every slot drains. A returning
    // replay joins a replaying slot only behind an older waiter.
    always @(posedge clk) begin
        if (!rst_n) begin
            install_wait <= 1'b0;
        end else begin
            install_wait <= install_valid & ~late_room;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            replay_turn <= 1'b1;
        end else if (load_install | load_drop | load_replay) begin
            replay_turn <= ~load_replay;
        end
    end

    wire [N-1:0] install_onehot = load_install ? install_select : {N{1'b0}};
    wire [LATE-1:0] late_take = load_install ? late_pick : {LATE{1'b0}};

    // Register the lowest free late slot
    // A slot leaves LATE_FREE only when it is taken, so a pick made from the
    // slots free in this cycle, less the one taken, is still free next cycle.
    wire [LATE-1:0] late_free;
    wire [LATE-1:0] late_open = late_free & ~late_take;
    reg [LATE-1:0] late_lowest;
    reg [4:0] late_lowest_link;
    reg late_lowest_seen;
    integer p;
    always @* begin
        late_lowest = {LATE{1'b0}};
        late_lowest_link = 5'd0;
        late_lowest_seen = 1'b0;
        for (p = 0; p < LATE; p = p + 1) begin
            if (late_open[p] & ~late_lowest_seen) begin
                late_lowest[p] = 1'b1;
                late_lowest_link = LATE_BASE + p[4:0];
            end
            late_lowest_seen = late_lowest_seen | late_open[p];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            late_pick <= {LATE{1'b0}};
            late_link <= 5'd0;
        end else begin
            late_pick <= late_lowest;
            late_link <= late_lowest_link;
        end
    end

    // Hand the waiters of an install over to its late slot
    // The pool moves the links in the cycle after the install leaves, so it
    // also moves the inserts and allocations linked to the entry in the
    // cycle of the install. The late slot stays open until then, so that
    // it answers the busy queries for the waiters that it does not hold yet.
    always @(posedge clk) begin
        if (!rst_n) begin
            handoff_valid <= 1'b0;
        end else begin
            handoff_valid <= load_install;
        end
    end

    always @(posedge clk) begin
        if (load_install) begin
            handoff_skip <= skip_install;
            handoff_entry <= install_index;
            handoff_link <= late_link;
        end
    end

    wire [LATE-1:0] handoff_late = handoff_valid ? ({{(LATE-1){1'b0}}, 1'b1} << handoff_link[2:0]) : {LATE{1'b0}};

    // Move the line waiters of the page behind an index install
    // They were sent to a line fill under the page's earlier entry. Replayed
    // behind the install in age order, they stay ahead of the younger
    // operations of their lines even when the page was unmapped meanwhile.
    assign relink_valid = load_install & (install_kind == KIND_INDEX);

    always @* begin
        fq_load_line = load_install & ~skip_install & (install_kind == KIND_LINE);
        drop_take = load_drop;
        pool_replay_take = load_replay;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fq_valid <= 1'b0;
        end else if ((load_install & ~skip_install) | load_drop | load_replay) begin
            fq_valid <= 1'b1;
        end else if (fq_ready) begin
            fq_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_install) begin
            fq_kind <= (install_kind == KIND_LINE) ? FQ_LINE_INSTALL : FQ_INDEX_INSTALL;
            fq_entry <= late_link;
            fq_page <= install_address;
            fq_set <= (install_kind == KIND_LINE) ? fq_op[15:8] : install_address[7:0];
            fq_override <= install_override;
            fq_override_value <= install_override_value;
            fq_line <= install_address;
        end else if (load_drop) begin
            fq_kind <= FQ_DROP;
            fq_entry <= drop_slot;
            fq_set <= fq_op[15:8];
            fq_line <= {drop_group, 2'b00, drop_pass};
        end else if (load_replay) begin
            fq_kind <= FQ_REPLAY;
            fq_entry <= pool_replay_entry;
            fq_op <= pool_replay_op;
            fq_set <= pool_replay_op[15:8];
        end
    end

    // Drive the install data from its entry buffer
    reg [N-1:0] data_select;

    always @(posedge clk) begin
        if (load_install) begin
            data_select <= install_select;
        end
    end

    reg [127:0] fq_data_mux;
    integer d;
    always @* begin
        fq_data_mux = 128'd0;
        for (d = 0; d < N; d = d + 1) begin
            if (data_select[d]) begin
                fq_data_mux = fq_data_mux | data[d];
            end
        end
    end

    assign fq_data = fq_data_mux;

    // Take the index entry from the word unless a pending entry overrode it
    assign fq_value = fq_override ? fq_override_value : fq_data_mux[fq_page[2:0]*16 +: 16];

    // Issue the fill reads, one request every third cycle
    reg [N-1:0] read_select;
    wire [N-1:0] read_candidate = is_issue;
    wire [N-1:0] read_first = read_candidate & (~read_candidate + {{(N-1){1'b0}}, 1'b1});

    always @(posedge clk) begin
        if (!rst_n) begin
            read_select <= {N{1'b0}};
        end else begin
            read_select <= fb_rd_req_valid ? {N{1'b0}} : read_first;
        end
    end

    reg [4:0] read_index;
    reg [15:0] read_address;
    reg read_kind;
    integer q;
    always @* begin
        read_index = 5'd0;
        read_address = 16'd0;
        read_kind = 1'b0;
        for (q = 0; q < N; q = q + 1) begin
            if (read_select[q]) begin
                read_index = read_index | q[4:0];
                read_address = read_address | address[q];
                read_kind = read_kind | kind[q];
            end
        end
    end

    // Add the read offset to the base in three parts
    // The upper parts are formed for both carries and chosen by the carry
    // below, which keeps the carry chain behind the entry choice short.
    function [27:0] carve_address;
        input [27:0] start;
        input [16:0] offset;
        reg [8:0] low;
        reg [9:0] middle;
        reg [9:0] middle_carry;
        reg [10:0] high;
        begin
            low = {1'b0, start[7:0]} + {1'b0, offset[7:0]};
            middle = {1'b0, start[16:8]} + {1'b0, offset[16:8]};
            middle_carry = {1'b0, start[16:8]} + {1'b0, offset[16:8]} + 10'd1;
            if (low[8]) begin
                middle = middle_carry;
            end
            high = start[27:17];
            if (middle[9]) begin
                high = start[27:17] + 11'd1;
            end
            carve_address = {high, middle[8:0], low[7:0]};
        end
    endfunction

    wire read_load = ~fb_rd_req_valid & (|(read_select & is_issue));
    wire read_accept = fb_rd_req_valid & fb_rd_req_ready;
    wire [16:0] read_offset = (read_kind == KIND_LINE) ? (LINE_OFFSET + {1'b0, read_address}) : {4'd0, read_address[15:3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            fb_rd_req_valid <= 1'b0;
        end else if (read_load) begin
            fb_rd_req_valid <= 1'b1;
        end else if (fb_rd_req_ready) begin
            fb_rd_req_valid <= 1'b0;
        end
    end

    reg request_kind;

    always @(posedge clk) begin
        if (read_load) begin
            fb_rd_req_addr <= carve_address(base, read_offset);
            fb_rd_req_id <= read_index;
            request_kind <= read_kind;
        end
    end

    wire [N-1:0] read_sent = read_accept ? ({{(N-1){1'b0}}, 1'b1} << fb_rd_req_id) : {N{1'b0}};

    // Count the misses by kind
    always @(posedge clk) begin
        if (!rst_n) begin
            ev_index_miss <= 1'b0;
            ev_line_miss <= 1'b0;
        end else begin
            ev_index_miss <= read_accept & (request_kind == KIND_INDEX);
            ev_line_miss <= read_accept & (request_kind == KIND_LINE);
        end
    end

    // Take the read responses
    always @(posedge clk) begin
        if (!rst_n) begin
            fb_rd_rsp_ready <= 1'b0;
        end else begin
            fb_rd_rsp_ready <= 1'b1;
        end
    end

    wire response = fb_rd_rsp_valid & fb_rd_rsp_ready;
    wire [31:0] response_state_read;

    generate
        for (e = 0; e < 32; e = e + 1) begin : gen_response
            if (e < N) begin : gen_entry
                assign response_state_read[e] = state[e] == READ;
            end else begin : gen_none
                assign response_state_read[e] = 1'b0;
            end
        end
    endgenerate

    wire response_hit = response & response_state_read[fb_rd_rsp_id];
    wire read_stray = response & ~response_state_read[fb_rd_rsp_id];
    wire [N-1:0] response_onehot = response_hit ? ({{(N-1){1'b0}}, 1'b1} << fb_rd_rsp_id) : {N{1'b0}};

    // Count the stray responses
    // A read and a write stray can meet in one cycle, so ev_stray carries a
    // count of zero to two.
    always @(posedge clk) begin
        if (!rst_n) begin
            ev_stray <= 2'd0;
        end else begin
            ev_stray <= {read_stray & write_stray, read_stray ^ write_stray};
        end
    end

    // Update the entries
    // An index fill waits for the acknowledgement of an index write to its page,
    // and takes the value of a pending entry made or written while it is out,
    // because that write may land after its read.
    // A line fill of a group that is being unmapped reads nothing and goes
    // straight to READY, where the install check discards it and its waiters
    // replay. Its read would otherwise meet the group's zero writes.
    wire [LINKS-1:0] install_done_onehot = (done_valid & ((done_kind == FQ_INDEX_INSTALL) | (done_kind == FQ_LINE_INSTALL))) ? ({{(LINKS-1){1'b0}}, 1'b1} << done_entry) : {LINKS{1'b0}};

    generate
        for (e = 0; e < N; e = e + 1) begin : gen_entry
            wire entry_clock;
            reg [127:0] buffer_q;
            wire np_hit = np_valid & (kind[e] == KIND_INDEX) & ~is_free[e] & (address[e] == np_page);
            wire iw_hit = iw_fire & (kind[e] == KIND_INDEX) & ~is_free[e] & (address[e] == iw_page);
            wire [3:0] wait_left = evict_wait[e] & ~evict_free;
            wire wait_done = (kind[e] == KIND_INDEX) ? ~index_write_busy[index_wait[e]] : (wait_left == 4'd0);


            // Load the line buffer through one clock gate per entry
            cta_clock_gate u_gate (
                .clk(clk),
                .enable(response_onehot[e]),
                .test_en(test_mode),
                .gclk(entry_clock)
            );

            always @(posedge entry_clock) begin
                buffer_q <= fb_rd_rsp_data;
            end

            assign data[e] = buffer_q;

            always @(posedge clk) begin
                if (alloc_onehot[e]) begin
                    kind[e] <= pool_alloc_kind;
                    address[e] <= pool_alloc_address;
                    evict_wait[e] <= new_evict_wait;
                    index_wait[e] <= index_write_tag;
                end else begin
                    evict_wait[e] <= wait_left;
                end
            end

            // Mark a line fill that reads nothing
            // Its buffer still holds the data of an earlier fill, so it is
            // never installed, even when the group has left the unmap queue
            // before the install.
            always @(posedge clk) begin
                if (!rst_n) begin
                    unread[e] <= 1'b0;
                end else if (alloc_onehot[e]) begin
                    unread[e] <= (pool_alloc_kind == KIND_LINE) & alloc_unmapping;
                end
            end

            always @(posedge clk) begin
                if (alloc_onehot[e]) begin
                    override[e] <= new_override;
                    override_value[e] <= new_override_value;
                end else if (np_hit) begin
                    override[e] <= 1'b1;
                    override_value[e] <= np_value;
                end else if (iw_hit) begin
                    override[e] <= 1'b1;
                    override_value[e] <= iw_value;
                end
            end

            // Free the entry once its install has left the fill request port
            // The port holds the install with its data until the grant, and
            // is empty in the cycle after it.
            always @(posedge clk) begin
                if (!rst_n) begin
                    state[e] <= FREE;
                end else begin
                    case (state[e])
                        FREE: begin
                            if (alloc_onehot[e]) begin
                                if ((pool_alloc_kind == KIND_LINE) & alloc_unmapping) begin
                                    state[e] <= READY;
                                end else if (new_waits) begin
                                    state[e] <= WAIT_EVICT;
                                end else begin
                                    state[e] <= ISSUE;
                                end
                            end
                        end
                        WAIT_EVICT: begin
                            if (wait_done) begin
                                state[e] <= ISSUE;
                            end
                        end
                        ISSUE: begin
                            if (read_sent[e]) begin
                                state[e] <= READ;
                            end
                        end
                        READ: begin
                            if (response_onehot[e]) begin
                                state[e] <= READY;
                            end
                        end
                        READY: begin
                            if (install_onehot[e]) begin
                                state[e] <= skip_install ? FREE : SEND;
                            end
                        end
                        default: begin
                            if (~fq_valid) begin
                                state[e] <= FREE;
                            end
                        end
                    endcase
                end
            end
        end
    endgenerate

    // Update the late slots
    // A slot takes the kind and address of an install as it leaves, waits
    // for its completion and replays the waiters. The slot of a skipped
    // install replays once the waiters have moved to it.
    generate
        for (e = 0; e < LATE; e = e + 1) begin : gen_late_slot
            assign late_free[e] = late_state[e] == LATE_FREE;

            always @(posedge clk) begin
                if (late_take[e]) begin
                    late_kind[e] <= install_kind;
                    late_address[e] <= install_address;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    late_state[e] <= LATE_FREE;
                    drain_count[e] <= 2'd0;
                end else begin
                    case (late_state[e])
                        LATE_FREE: begin
                            if (late_take[e]) begin
                                late_state[e] <= LATE_INSTALL;
                            end
                        end
                        LATE_INSTALL: begin
                            if (install_done_onehot[LATE_BASE + e] | (handoff_late[e] & handoff_skip)) begin
                                late_state[e] <= LATE_REPLAY;
                            end
                        end
                        LATE_REPLAY: begin
                            if (~late_waiting[e] & ~insert_rejoin[LATE_BASE + e]) begin
                                late_state[e] <= LATE_DRAIN;
                                drain_count[e] <= 2'd3;
                            end
                        end
                        default: begin
                            if (insert_rejoin[LATE_BASE + e]) begin
                                late_state[e] <= LATE_REPLAY;
                            end else if (drain_count[e] == 2'd0) begin
                                late_state[e] <= LATE_FREE;
                            end else begin
                                drain_count[e] <= drain_count[e] - 2'd1;
                            end
                        end
                    endcase
                end
            end
        end
    endgenerate

endmodule
