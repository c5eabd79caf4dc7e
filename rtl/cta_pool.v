// Waiting pool

module cta_pool #(
    parameter LATE = 8
) (
    input clk,
    input rst_n,
    input test_mode,
    output reg [5:0] pool_free,
    input insert_valid,
    input replay_done,
    input insert_kind,
    input [51:0] insert_op,
    input [11:0] insert_group,
    input insert_linked,
    input [4:0] insert_link,
    input [LATE-1:0] late_replay,
    output [LATE-1:0] late_waiting,
    input query_page_replay,
    input [4:0] query_page_slot,
    output [LATE-1:0] late_page_older,
    input query_line_replay,
    input [4:0] query_line_next_slot,
    output [LATE-1:0] late_line_older,
    output [LATE-1:0] late_reuse,
    output reuse_older_page,
    output reuse_older_line,
    output [LATE-1:0] late_reuse_older,
    output replay_valid,
    output [51:0] replay_op,
    output [4:0] replay_slot,
    input replay_take,
    output alloc_valid,
    output reg alloc_kind,
    output reg [15:0] alloc_address,
    input alloc_next,
    input alloc_link,
    input [4:0] alloc_entry,
    input [15:0] busy_page,
    input [15:0] busy_line,
    output busy_page_hit,
    output busy_line_hit,
    input [19:0] busy_access,
    output busy_access_hit,
    input relink_valid,
    input [15:0] relink_page,
    input [4:0] relink_entry,
    input handoff_valid,
    input [4:0] handoff_entry,
    input [4:0] handoff_link
);

    localparam SLOTS = 32;
    localparam LATE_BASE = 24;
    localparam KIND_INDEX = 1'b0;
    localparam KIND_LINE = 1'b1;

    // Slot control
    reg [SLOTS-1:0] slot_valid;
    reg [SLOTS-1:0] slot_flight;
    reg [SLOTS-1:0] slot_kind;
    reg [SLOTS-1:0] slot_linked;
    reg [4:0] slot_link [0:SLOTS-1];

    // Slot payload, loaded once at insert
    wire [51:0] slot_op [0:SLOTS-1];
    wire [11:0] slot_group [0:SLOTS-1];

    // Age order, kept by each slot as the set of slots older than itself
    // Bit j of row i is 1 when slot j is older than slot i. Each slot keeps
    // its own full row, so that every age comparison is made in the row of
    // the slot that it concerns, and only slot numbers and masks are
    // broadcast to the rows. The two rows of a pair hold complementary bits.
    wire [SLOTS*SLOTS-1:0] older_set;

    // Derive slot addresses
    wire [15:0] slot_address [0:SLOTS-1];
    wire [SLOTS-1:0] slot_unlinked = slot_valid & ~slot_linked & ~slot_flight;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_address
            assign slot_address[s] = slot_kind[s] ? {slot_group[s], slot_op[s][30:27]} : slot_op[s][23:8];
        end
    endgenerate

    // Keep each replay's slot until the pipeline reports it
    // A replay that misses again returns to its own slot and keeps its age, so
    // it stays ahead of the younger waiters of its line. The queue shifts
    // toward its head, and the head's slot and fill entry are held one-hot,
    // so that a completion decodes no pointer.
    reg [4:0] flight_slot [0:3];
    reg [4:0] flight_link [0:3];
    reg [3:0] flight_linked;
    reg [SLOTS-1:0] flight_older [0:3];
    reg [2:0] flight_count;
    reg [SLOTS-1:0] head_onehot;
    reg [LATE-1:0] head_late;
    wire [2:0] flight_kept = flight_count - {2'd0, replay_done};

    // Take inserts at the registered free slot
    reg [SLOTS-1:0] free_pick;
    wire [SLOTS-1:0] insert_target = replay_done ? head_onehot : free_pick;
    wire [SLOTS-1:0] insert_onehot = insert_valid ? insert_target : {SLOTS{1'b0}};
    wire [SLOTS-1:0] age_onehot = (insert_valid & ~replay_done) ? free_pick : {SLOTS{1'b0}};
    wire [SLOTS-1:0] done_onehot = replay_done ? head_onehot : {SLOTS{1'b0}};
    wire [SLOTS-1:0] free_onehot = (replay_done & ~insert_valid) ? head_onehot : {SLOTS{1'b0}};

    // Register the replay choice
    reg [SLOTS-1:0] replay_select;
    reg replay_select_valid;
    reg [4:0] replay_index;
    wire [SLOTS-1:0] replay_taken = replay_take ? replay_select : {SLOTS{1'b0}};

    // Allocation choice in two stages, a visited slot and the slot in service
    reg [SLOTS-1:0] alloc_select;
    reg [SLOTS-1:0] alloc_after;
    reg [SLOTS-1:0] alloc_slot;

    // Match the allocation address
    wire alloc_act = alloc_valid & alloc_link;
    wire [SLOTS-1:0] alloc_group;
    wire [SLOTS-1:0] relink_group;
    wire [SLOTS-1:0] handoff_group;

    // Load the payload through one clock gate per slot
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_payload
            wire slot_clock;
            reg [51:0] op_q;
            reg [11:0] group_q;

            cta_clock_gate u_gate (
                .clk(clk),
                .enable(insert_onehot[s]),
                .test_en(test_mode),
                .gclk(slot_clock)
            );

            always @(posedge slot_clock) begin
                op_q <= insert_op;
                group_q <= insert_group;
            end

            assign slot_op[s] = op_q;
            assign slot_group[s] = group_q;
        end
    endgenerate

    // Update the slot control
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_slot
            assign alloc_group[s] = slot_unlinked[s] & (slot_kind[s] == alloc_kind) & (slot_address[s] == alloc_address);

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_valid[s] <= 1'b0;
                end else if (insert_onehot[s]) begin
                    slot_valid[s] <= 1'b1;
                end else if (free_onehot[s]) begin
                    slot_valid[s] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_flight[s] <= 1'b0;
                end else if (replay_taken[s]) begin
                    slot_flight[s] <= 1'b1;
                end else if (done_onehot[s]) begin
                    slot_flight[s] <= 1'b0;
                end
            end

            // Move the waiters of a fill entry to the late slot of its install
            // Only linked slots move, and an allocation links only unlinked
            // ones, so the move comes last and stays off the allocation path.
            assign handoff_group[s] = handoff_valid & slot_linked[s] & (slot_link[s] == handoff_entry);

            // Turn a relinked line waiter into an index waiter of its page
            // The line query no longer finds it, so the access query must.
            always @(posedge clk) begin
                if (insert_onehot[s]) begin
                    slot_kind[s] <= insert_kind;
                    slot_linked[s] <= insert_linked;
                    slot_link[s] <= insert_link;
                end else if (relink_group[s]) begin
                    slot_kind[s] <= KIND_INDEX;
                    slot_linked[s] <= 1'b1;
                    slot_link[s] <= relink_entry;
                end else if (alloc_act & alloc_group[s]) begin
                    slot_linked[s] <= 1'b1;
                    slot_link[s] <= alloc_entry;
                end else if (handoff_group[s]) begin
                    slot_link[s] <= handoff_link;
                end
            end
        end
    endgenerate

    // Find the lowest free slot of the next cycle
    wire [SLOTS-1:0] valid_next = (slot_valid | insert_onehot) & ~free_onehot;
    reg [SLOTS-1:0] free_next;
    reg free_seen;
    integer f;
    always @* begin
        free_next = {SLOTS{1'b0}};
        free_seen = 1'b0;
        for (f = 0; f < SLOTS; f = f + 1) begin
            free_next[f] = ~valid_next[f] & ~free_seen;
            free_seen = free_seen | ~valid_next[f];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            free_pick <= {{(SLOTS-1){1'b0}}, 1'b1};
        end else begin
            free_pick <= free_next;
        end
    end

    // Age each new slot below every other
    // A new slot's row is set, since every other slot is older than it, and
    // its bit in every other row is cleared.
    genvar i;
    genvar j;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : gen_age_row
            for (j = 0; j < SLOTS; j = j + 1) begin : gen_age_column
                if (j == i) begin : gen_self
                    assign older_set[i * SLOTS + j] = 1'b0;
                end else begin : gen_pair
                    reg older_q;

                    always @(posedge clk) begin
                        if (age_onehot[i]) begin
                            older_q <= 1'b1;
                        end else if (age_onehot[j]) begin
                            older_q <= 1'b0;
                        end
                    end

                    assign older_set[i * SLOTS + j] = older_q;
                end
            end
        end
    endgenerate

    // Find the slots that each slot is older than, from its own row
    wire [SLOTS*SLOTS-1:0] younger_set;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : gen_younger
            wire [SLOTS-1:0] self_bit = {{(SLOTS-1){1'b0}}, 1'b1} << i;

            assign younger_set[i * SLOTS +: SLOTS] = ~older_set[i * SLOTS +: SLOTS] & ~self_bit;
        end
    endgenerate

    // Find the replay candidates
    // A slot taken in this cycle may be chosen again, and the choice is then
    // marked invalid for one cycle. The fill request port loads at most every
    // other cycle, so this costs no replay slot.
    wire [31:0] replay_state = {late_replay, {LATE_BASE{1'b0}}};
    wire [SLOTS-1:0] candidate;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_candidate
            assign candidate[s] = slot_valid[s] & ~slot_flight[s] & slot_linked[s] & replay_state[slot_link[s]];
        end
    endgenerate

    // Select the oldest candidate, the one with no older candidate in its row
    wire [SLOTS-1:0] oldest;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : gen_oldest
            assign oldest[i] = candidate[i] & ~|(candidate & older_set[i * SLOTS +: SLOTS]);
        end
    endgenerate

    reg [4:0] oldest_index;
    integer o;
    always @* begin
        oldest_index = 5'd0;
        for (o = 0; o < SLOTS; o = o + 1) begin
            if (oldest[o]) begin
                oldest_index = oldest_index | o[4:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            replay_select_valid <= 1'b0;
            replay_select <= {SLOTS{1'b0}};
            replay_index <= 5'd0;
        end else begin
            replay_select_valid <= (|oldest) & ~replay_take;
            replay_select <= oldest;
            replay_index <= oldest_index;
        end
    end

    assign replay_valid = replay_select_valid & (flight_count != 3'd4);

    // Read the link and the older slots of the chosen replay
    // A slot in flight keeps its link until its completion, so the link is
    // taken into the queue with the slot.
    reg [4:0] take_link;
    reg take_linked;
    integer t;
    always @* begin
        take_link = 5'd0;
        take_linked = 1'b0;
        for (t = 0; t < SLOTS; t = t + 1) begin
            if (replay_select[t]) begin
                take_link = take_link | slot_link[t];
                take_linked = take_linked | slot_linked[t];
            end
        end
    end

    wire [SLOTS-1:0] take_older;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : gen_take_older
            assign take_older[i] = |(replay_select & younger_set[i * SLOTS +: SLOTS]);
        end
    endgenerate

    // Track the replays in flight in pipeline order
    // A new slot is younger than every replay, so each cycle's insert leaves
    // the older masks.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_flight
            wire enter = replay_take & (flight_kept == k);

            if (k < 3) begin : gen_shift
                always @(posedge clk) begin
                    if (enter) begin
                        flight_slot[k] <= replay_index;
                        flight_link[k] <= take_link;
                        flight_linked[k] <= take_linked;
                        flight_older[k] <= take_older & ~age_onehot;
                    end else if (replay_done) begin
                        flight_slot[k] <= flight_slot[k + 1];
                        flight_link[k] <= flight_link[k + 1];
                        flight_linked[k] <= flight_linked[k + 1];
                        flight_older[k] <= flight_older[k + 1] & ~age_onehot;
                    end else begin
                        flight_older[k] <= flight_older[k] & ~age_onehot;
                    end
                end
            end else begin : gen_last
                always @(posedge clk) begin
                    if (enter) begin
                        flight_slot[k] <= replay_index;
                        flight_link[k] <= take_link;
                        flight_linked[k] <= take_linked;
                        flight_older[k] <= take_older & ~age_onehot;
                    end else begin
                        flight_older[k] <= flight_older[k] & ~age_onehot;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            flight_count <= 3'd0;
        end else begin
            flight_count <= flight_kept + {2'd0, replay_take};
        end
    end

    // Hold the head of the queue one-hot
    wire [SLOTS-1:0] second_onehot = (flight_count[2:1] != 2'd0) ? ({{(SLOTS-1){1'b0}}, 1'b1} << flight_slot[1]) : {SLOTS{1'b0}};
    // Only a late slot replays, so the link of a replay names one
    wire [LATE-1:0] second_late = ((flight_count[2:1] != 2'd0) & flight_linked[1]) ? ({{(LATE-1){1'b0}}, 1'b1} << flight_link[1][2:0]) : {LATE{1'b0}};
    wire [LATE-1:0] take_late = take_linked ? ({{(LATE-1){1'b0}}, 1'b1} << take_link[2:0]) : {LATE{1'b0}};
    wire take_to_head = replay_take & (flight_kept == 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_onehot <= {SLOTS{1'b0}};
            head_late <= {LATE{1'b0}};
        end else if (take_to_head) begin
            head_onehot <= replay_select;
            head_late <= take_late;
        end else if (replay_done) begin
            head_onehot <= second_onehot;
            head_late <= second_late;
        end
    end

    // Drive the chosen replay, its slot travels with it as a token
    reg [51:0] replay_op_mux;
    integer r;
    always @* begin
        replay_op_mux = 52'd0;
        for (r = 0; r < SLOTS; r = r + 1) begin
            if (replay_select[r]) begin
                replay_op_mux = replay_op_mux | slot_op[r];
            end
        end
    end

    assign replay_op = replay_op_mux;
    assign replay_slot = replay_index;

    // Visit the next unlinked slot in turn
    wire [SLOTS-1:0] alloc_candidate = slot_unlinked;
    wire [SLOTS-1:0] alloc_upper = alloc_candidate & alloc_after;
    wire [SLOTS-1:0] alloc_pool = (|alloc_upper) ? alloc_upper : alloc_candidate;
    reg [SLOTS-1:0] alloc_first;
    reg [SLOTS-1:0] alloc_first_after;
    reg alloc_seen;
    integer a;
    always @* begin
        alloc_first = {SLOTS{1'b0}};
        alloc_first_after = {SLOTS{1'b0}};
        alloc_seen = 1'b0;
        for (a = 0; a < SLOTS; a = a + 1) begin
            alloc_first_after[a] = alloc_seen;
            alloc_first[a] = alloc_pool[a] & ~alloc_seen;
            alloc_seen = alloc_seen | alloc_pool[a];
        end
    end

    // Serve the visited slot in the next stage
    // The slot in service is checked again when it is served, because an
    // allocation or an index install may have linked it meanwhile.
    assign alloc_valid = |(alloc_slot & slot_unlinked);
    wire alloc_move = alloc_next | ~alloc_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_select <= {SLOTS{1'b0}};
            alloc_after <= {SLOTS{1'b1}};
            alloc_slot <= {SLOTS{1'b0}};
        end else if (alloc_move) begin
            alloc_select <= alloc_first;
            alloc_after <= alloc_first_after;
            alloc_slot <= alloc_select & alloc_candidate;
        end
    end

    // Register the address of the slot entering service
    reg alloc_kind_mux;
    reg [15:0] alloc_address_mux;
    integer b;
    always @* begin
        alloc_kind_mux = 1'b0;
        alloc_address_mux = 16'd0;
        for (b = 0; b < SLOTS; b = b + 1) begin
            if (alloc_select[b]) begin
                alloc_kind_mux = alloc_kind_mux | slot_kind[b];
                alloc_address_mux = alloc_address_mux | slot_address[b];
            end
        end
    end

    always @(posedge clk) begin
        if (alloc_move) begin
            alloc_kind <= alloc_kind_mux;
            alloc_address <= alloc_address_mux;
        end
    end

    // Compare every slot's age with the querying replays
    wire [SLOTS-1:0] older_than_page;
    wire [SLOTS-1:0] older_than_next_line;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : gen_older
            wire [SLOTS-1:0] younger_row = younger_set[i * SLOTS +: SLOTS];

            assign older_than_page[i] = ~query_page_replay | younger_row[query_page_slot];
            assign older_than_next_line[i] = younger_row[query_line_next_slot];
        end
    endgenerate

    // Mask the replays already ahead of a querying replay
    // Replays enter the pipeline in flight-queue order, so a replay is behind
    // those queued before it. A new operation counts every replay in flight.
    reg [SLOTS-1:0] ahead_of_page;
    reg [SLOTS-1:0] ahead_of_next_line;
    reg page_found;
    reg line_found;
    integer q;
    always @* begin
        ahead_of_page = {SLOTS{1'b0}};
        ahead_of_next_line = {SLOTS{1'b0}};
        page_found = ~query_page_replay;
        line_found = 1'b0;
        for (q = 0; q < 4; q = q + 1) begin
            if (q < flight_count) begin
                if (flight_slot[q] == query_page_slot) begin
                    page_found = 1'b1;
                end
                if (flight_slot[q] == query_line_next_slot) begin
                    line_found = 1'b1;
                end
                if (~page_found) begin
                    ahead_of_page = ahead_of_page | ({{(SLOTS-1){1'b0}}, 1'b1} << flight_slot[q]);
                end
                if (~line_found) begin
                    ahead_of_next_line = ahead_of_next_line | ({{(SLOTS-1){1'b0}}, 1'b1} << flight_slot[q]);
                end
            end
        end
    end

    // Register the age masks of the next line query
    // The line query of a replay is known one cycle ahead, so its masks are
    // registered. A slot inserted in this cycle becomes younger than the
    // replay, and the replay completed in this cycle is no longer ahead of it.
    reg [SLOTS-1:0] line_older;
    reg [SLOTS-1:0] line_ahead;
    reg line_reuse_older;
    wire [SLOTS-1:0] next_line_older = older_than_next_line & ~age_onehot;
    wire [SLOTS-1:0] next_head_onehot = replay_done ? second_onehot : head_onehot;

    always @(posedge clk) begin
        line_older <= next_line_older;
        line_ahead <= ahead_of_next_line & ~done_onehot;
        line_reuse_older <= |(next_line_older & next_head_onehot);
    end

    wire [SLOTS-1:0] older_than_line = {SLOTS{~query_line_replay}} | line_older;
    wire [SLOTS-1:0] ahead_of_line = query_line_replay ? line_ahead : {SLOTS{1'b0}};

    // Report the waiters of each entry, replays in flight included
    wire [SLOTS-1:0] slot_waiting = slot_valid & slot_linked;
    wire [SLOTS-1:0] older_than_reuse = flight_older[0];

    genvar e;
    generate
        for (e = 0; e < LATE; e = e + 1) begin : gen_waiting
            wire [SLOTS-1:0] link_match;

            for (s = 0; s < SLOTS; s = s + 1) begin : gen_waits
                assign link_match[s] = slot_link[s] == LATE_BASE + e;
            end

            assign late_waiting[e] = |(slot_waiting & link_match);
            assign late_page_older[e] = |(slot_waiting & link_match & older_than_page & ~ahead_of_page);
            assign late_line_older[e] = |(slot_waiting & link_match & older_than_line & ~ahead_of_line);
            assign late_reuse_older[e] = |(slot_waiting & link_match & older_than_reuse);
        end
    endgenerate

    // Give the late slot that a returning replay came from
    assign late_reuse = head_late;
    assign reuse_older_page = |(older_than_page & head_onehot);
    assign reuse_older_line = ~query_line_replay | line_reuse_older;

    // Answer the busy queries for unlinked slots
    wire [SLOTS-1:0] page_hits;
    wire [SLOTS-1:0] line_hits;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_busy
            assign page_hits[s] = slot_unlinked[s] & (slot_kind[s] != KIND_LINE) & (slot_address[s] == busy_page);
            assign line_hits[s] = slot_unlinked[s] & (slot_kind[s] == KIND_LINE) & (slot_address[s] == busy_line);
        end
    endgenerate

    assign busy_page_hit = |(page_hits & older_than_page);
    assign busy_line_hit = |(line_hits & older_than_line);

    // Find older waiters of the same page and line that the line query misses
    // These wait on a line of another group or as index waiters. Replays in
    // flight count as in the line query, since a replay taken from the pool
    // can reach RQ after younger operations. The replay that completes in this
    // cycle is left out, and counts through the insert if it waits again.
    wire [SLOTS-1:0] access_hits;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_access
            wire same_line = (slot_kind[s] == KIND_LINE) & (slot_address[s] == busy_line);

            assign access_hits[s] = slot_valid[s] & ~done_onehot[s] & ~same_line & ({slot_op[s][30:27], slot_op[s][23:8]} == busy_access);
        end
    endgenerate

    // Count the insert of this cycle when it is older than the asking operation
    wire insert_same_line = (insert_kind == KIND_LINE) & (insert_group == busy_line[15:4]);
    wire insert_older = ~query_line_replay | (replay_done & line_reuse_older);
    wire insert_access_hit = insert_valid & insert_older & ~insert_same_line & ({insert_op[30:27], insert_op[23:8]} == busy_access);

    assign busy_access_hit = (|(access_hits & older_than_line & ~ahead_of_line)) | insert_access_hit;

    // Find the line waiters of a page whose index is being installed
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_relink
            assign relink_group[s] = relink_valid & slot_valid[s] & ~slot_flight[s] & (slot_kind[s] == KIND_LINE) & (slot_op[s][23:8] == relink_page);
        end
    endgenerate

    // Count the free slots
    always @(posedge clk) begin
        if (!rst_n) begin
            pool_free <= 6'd32;
        end else begin
            pool_free <= pool_free - {5'd0, insert_valid & ~replay_done} + {5'd0, replay_done & ~insert_valid};
        end
    end

endmodule
