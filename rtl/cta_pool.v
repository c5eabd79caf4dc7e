// Waiting pool

module cta_pool #(
    parameter FILL_ENTRIES = 16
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
    input [FILL_ENTRIES-1:0] entry_replay,
    output [FILL_ENTRIES-1:0] entry_waiting,
    input query_page_replay,
    input [4:0] query_page_slot,
    output [FILL_ENTRIES-1:0] entry_page_older,
    input query_line_replay,
    input [4:0] query_line_next_slot,
    output [FILL_ENTRIES-1:0] entry_line_older,
    output reuse_linked,
    output [4:0] reuse_link,
    output reuse_older_page,
    output reuse_older_line,
    output [FILL_ENTRIES-1:0] entry_reuse_older,
    output replay_valid,
    output [51:0] replay_op,
    output [4:0] replay_slot,
    input replay_take,
    output reg alloc_valid,
    output alloc_kind,
    output [15:0] alloc_address,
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
    input [4:0] relink_entry
);

    localparam SLOTS = 32;
    localparam KIND_LINE = 1'b1;

    // Slot control
    reg [SLOTS-1:0] slot_valid;
    reg [SLOTS-1:0] slot_flight;
    reg [SLOTS-1:0] slot_linked;
    reg [4:0] slot_link [0:SLOTS-1];

    // Slot payload, loaded once at insert
    wire [SLOTS-1:0] slot_kind;
    wire [51:0] slot_op [0:SLOTS-1];
    wire [11:0] slot_group [0:SLOTS-1];

    // Age pairs, bit pair(i,j) is 1 when slot i is older than slot j (i < j)
    reg [SLOTS*(SLOTS-1)/2-1:0] age;

    function integer pair;
        input integer i;
        input integer j;
        begin
            pair = i * (SLOTS - 1) - (i * (i - 1)) / 2 + (j - i - 1);
        end
    endfunction

    // Derive slot addresses
    wire [15:0] slot_address [0:SLOTS-1];
    wire [SLOTS-1:0] slot_unlinked = slot_valid & ~slot_linked & ~slot_flight;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_address
            assign slot_address[s] = slot_kind[s] ? {slot_group[s], slot_op[s][30:27]} : slot_op[s][23:8];
        end
    endgenerate

    // Pick the insert slot
    reg [4:0] insert_slot;
    integer f;
    always @* begin
        insert_slot = 5'd0;
        for (f = SLOTS - 1; f >= 0; f = f - 1) begin
            if (!slot_valid[f]) begin
                insert_slot = f[4:0];
            end
        end
    end

    // Keep each replay's slot until the pipeline reports it
    // A replay that misses again returns to its own slot and keeps its age, so
    // it stays ahead of the younger waiters of its line.
    reg [4:0] flight_slot [0:3];
    reg [1:0] flight_head;
    reg [2:0] flight_count;
    wire [4:0] flight_head_slot = flight_slot[flight_head];
    wire [1:0] flight_tail = flight_head + flight_count[1:0];
    wire [4:0] reuse_slot = flight_head_slot;
    wire [4:0] insert_target = replay_done ? reuse_slot : insert_slot;
    wire [SLOTS-1:0] insert_onehot = {{(SLOTS-1){1'b0}}, insert_valid} << insert_target;
    wire [SLOTS-1:0] age_onehot = {{(SLOTS-1){1'b0}}, insert_valid & ~replay_done} << insert_slot;
    wire [SLOTS-1:0] done_onehot = {{(SLOTS-1){1'b0}}, replay_done} << flight_head_slot;
    wire [SLOTS-1:0] free_onehot = (replay_done & ~insert_valid) ? done_onehot : {SLOTS{1'b0}};

    // Register the replay choice
    reg [SLOTS-1:0] replay_select;
    reg replay_select_valid;
    reg [4:0] replay_index;
    wire [SLOTS-1:0] replay_taken = replay_take ? replay_select : {SLOTS{1'b0}};

    // Register the allocation choice
    reg [SLOTS-1:0] alloc_select;
    reg [4:0] alloc_pointer;

    // Match the allocation address
    wire alloc_act = alloc_valid & alloc_link;
    wire [SLOTS-1:0] alloc_group;

    // Load the payload through one clock gate per slot
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_payload
            wire slot_clock;
            reg kind_q;
            reg [51:0] op_q;
            reg [11:0] group_q;

            cta_clock_gate u_gate (
                .clk(clk),
                .enable(insert_onehot[s]),
                .test_en(test_mode),
                .gclk(slot_clock)
            );

            always @(posedge slot_clock) begin
                kind_q <= insert_kind;
                op_q <= insert_op;
                group_q <= insert_group;
            end

            assign slot_kind[s] = kind_q;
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

            always @(posedge clk) begin
                if (insert_onehot[s]) begin
                    slot_linked[s] <= insert_linked;
                    slot_link[s] <= insert_link;
                end else if (relink_group[s]) begin
                    slot_linked[s] <= 1'b1;
                    slot_link[s] <= relink_entry;
                end else if (alloc_act & alloc_group[s]) begin
                    slot_linked[s] <= 1'b1;
                    slot_link[s] <= alloc_entry;
                end
            end
        end
    endgenerate

    // Age each new slot below every other
    genvar i;
    genvar j;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : gen_age_row
            for (j = i + 1; j < SLOTS; j = j + 1) begin : gen_age_column
                always @(posedge clk) begin
                    if (age_onehot[j]) begin
                        age[pair(i, j)] <= 1'b1;
                    end else if (age_onehot[i]) begin
                        age[pair(i, j)] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // Find the replay candidates
    wire [31:0] replay_state = {{(32-FILL_ENTRIES){1'b0}}, entry_replay};
    wire [SLOTS-1:0] candidate;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_candidate
            assign candidate[s] = slot_valid[s] & ~slot_flight[s] & ~replay_taken[s] & slot_linked[s] & replay_state[slot_link[s]];
        end
    endgenerate

    // Select the oldest candidate
    wire [SLOTS-1:0] oldest;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : gen_oldest
            wire [SLOTS-1:0] beats;

            for (j = 0; j < SLOTS; j = j + 1) begin : gen_beats
                if (j < i) begin : gen_lower
                    assign beats[j] = ~candidate[j] | ~age[pair(j, i)];
                end else if (j > i) begin : gen_upper
                    assign beats[j] = ~candidate[j] | age[pair(i, j)];
                end else begin : gen_self
                    assign beats[j] = 1'b1;
                end
            end

            assign oldest[i] = candidate[i] & (&beats);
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
            replay_select_valid <= |oldest;
            replay_select <= oldest;
            replay_index <= oldest_index;
        end
    end

    assign replay_valid = replay_select_valid & (flight_count != 3'd4);

    // Track the replays in flight in pipeline order
    always @(posedge clk) begin
        if (replay_take) begin
            flight_slot[flight_tail] <= replay_index;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flight_head <= 2'd0;
            flight_count <= 3'd0;
        end else begin
            flight_head <= flight_head + {1'b0, replay_done};
            flight_count <= flight_count + {2'd0, replay_take} - {2'd0, replay_done};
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

    // Choose the next unlinked slot in turn
    wire [SLOTS-1:0] alloc_candidate = slot_unlinked;
    wire [SLOTS-1:0] alloc_upper = alloc_candidate & ~((32'd1 << alloc_pointer) - 32'd1);
    wire [SLOTS-1:0] alloc_pool = (|alloc_upper) ? alloc_upper : alloc_candidate;
    wire [SLOTS-1:0] alloc_first = alloc_pool & (~alloc_pool + 32'd1);

    reg [4:0] alloc_first_index;
    integer a;
    always @* begin
        alloc_first_index = 5'd0;
        for (a = 0; a < SLOTS; a = a + 1) begin
            if (alloc_first[a]) begin
                alloc_first_index = a[4:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_select <= {SLOTS{1'b0}};
            alloc_pointer <= 5'd0;
        end else if (alloc_next | ~(|(alloc_select & alloc_candidate))) begin
            alloc_select <= alloc_first;
            alloc_pointer <= alloc_first_index + 5'd1;
        end
    end

    always @* begin
        alloc_valid = |(alloc_select & alloc_candidate);
    end

    // Drive the chosen allocation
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

    assign alloc_kind = alloc_kind_mux;
    assign alloc_address = alloc_address_mux;

    // Compare every slot's age with the querying replays
    wire [SLOTS-1:0] older_than_page;
    wire [SLOTS-1:0] older_than_next_line;
    wire [SLOTS-1:0] older_than_reuse;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : gen_older
            wire [SLOTS-1:0] older_row;

            for (j = 0; j < SLOTS; j = j + 1) begin : gen_older_column
                if (i < j) begin : gen_lower
                    assign older_row[j] = age[pair(i, j)];
                end else if (i > j) begin : gen_upper
                    assign older_row[j] = ~age[pair(j, i)];
                end else begin : gen_self
                    assign older_row[j] = 1'b0;
                end
            end

            assign older_than_page[i] = ~query_page_replay | older_row[query_page_slot];
            assign older_than_next_line[i] = older_row[query_line_next_slot];
            assign older_than_reuse[i] = older_row[flight_head_slot];
        end
    endgenerate

    // Mask the replays already ahead of a querying replay
    // Replays enter the pipeline in flight-queue order, so a replay is behind
    // those queued before it. A new operation counts every replay in flight.
    reg [SLOTS-1:0] ahead_of_page;
    reg [SLOTS-1:0] ahead_of_next_line;
    reg page_found;
    reg line_found;
    integer k;
    always @* begin
        ahead_of_page = {SLOTS{1'b0}};
        ahead_of_next_line = {SLOTS{1'b0}};
        page_found = ~query_page_replay;
        line_found = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            if (k < flight_count) begin
                if (flight_slot[flight_head + k[1:0]] == query_page_slot) begin
                    page_found = 1'b1;
                end
                if (flight_slot[flight_head + k[1:0]] == query_line_next_slot) begin
                    line_found = 1'b1;
                end
                if (~page_found) begin
                    ahead_of_page = ahead_of_page | ({{(SLOTS-1){1'b0}}, 1'b1} << flight_slot[flight_head + k[1:0]]);
                end
                if (~line_found) begin
                    ahead_of_next_line = ahead_of_next_line | ({{(SLOTS-1){1'b0}}, 1'b1} << flight_slot[flight_head + k[1:0]]);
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
    wire [4:0] next_head_slot = flight_slot[flight_head + {1'b0, replay_done}];

    always @(posedge clk) begin
        line_older <= next_line_older;
        line_ahead <= ahead_of_next_line & ~done_onehot;
        line_reuse_older <= next_line_older[next_head_slot];
    end

    wire [SLOTS-1:0] older_than_line = {SLOTS{~query_line_replay}} | line_older;
    wire [SLOTS-1:0] ahead_of_line = query_line_replay ? line_ahead : {SLOTS{1'b0}};

    // Report the waiters of each entry, replays in flight included
    wire [SLOTS-1:0] slot_waiting = slot_valid & slot_linked;

    genvar e;
    generate
        for (e = 0; e < FILL_ENTRIES; e = e + 1) begin : gen_waiting
            wire [SLOTS-1:0] link_match;

            for (s = 0; s < SLOTS; s = s + 1) begin : gen_waits
                assign link_match[s] = slot_link[s] == e;
            end

            assign entry_waiting[e] = |(slot_waiting & link_match);
            assign entry_page_older[e] = |(slot_waiting & link_match & older_than_page & ~ahead_of_page);
            assign entry_line_older[e] = |(slot_waiting & link_match & older_than_line & ~ahead_of_line);
            assign entry_reuse_older[e] = |(slot_waiting & link_match & older_than_reuse);
        end
    endgenerate

    // Give the entry that a returning replay came from
    assign reuse_linked = slot_linked[flight_head_slot];
    assign reuse_link = slot_link[flight_head_slot];
    assign reuse_older_page = older_than_page[flight_head_slot];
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

    // Find older waiters of the same page and line in any group
    // An operation that waits for a line of the page's earlier group is not
    // found by the line query once the page reads unmapped or mapped again.
    wire [SLOTS-1:0] access_hits;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_access
            assign access_hits[s] = slot_valid[s] & ~slot_flight[s] & ({slot_op[s][30:27], slot_op[s][23:8]} == busy_access);
        end
    endgenerate

    assign busy_access_hit = |(access_hits & older_than_line);

    // Find the line waiters of a page whose index is being installed
    wire [SLOTS-1:0] relink_group;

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
