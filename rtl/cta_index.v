// Index cache ways and set state

module cta_index (
    input clk,
    input rst_n,
    input rq_read,
    input [15:0] rq_page,
    input rq_map,
    input [15:0] map_page,
    input [11:0] map_group,
    output map_cached,
    output [1:0] map_way,
    output ix_hit,
    output ix_mapped,
    output [11:0] ix_group,
    input ix_unmap_clear,
    input ix_install,
    input ix_value_mapped,
    input [11:0] ix_value_group,
    input dc_valid,
    input [7:0] dc_set,
    input [1:0] dc_way
);

    localparam SETS = 256;

    // Per-set state
    reg [4*SETS-1:0] valid_bits;
    reg [4*SETS-1:0] mapped_bits;
    reg [4*SETS-1:0] dirty_bits;
    reg [2*SETS-1:0] pointer_bits;

    // IX stage copy of the set
    reg ix_read;
    reg [15:0] ix_page;
    reg [3:0] ix_valid;
    reg [3:0] ix_mapped_ways;
    reg [3:0] ix_dirty;
    reg [1:0] ix_pointer;

    wire [7:0] rq_set = rq_page[7:0];
    wire [7:0] ix_set = ix_page[7:0];

    // Pick a way, first an invalid one, else a clean one from the pointer on
    function [2:0] choose_way;
        input [3:0] valid;
        input [3:0] dirty;
        input [1:0] pointer;
        reg [3:0] clean;
        reg [1:0] step;
        reg [1:0] candidate;
        integer k;
        begin
            clean = valid & ~dirty;
            choose_way = 3'b000;
            for (k = 3; k >= 0; k = k - 1) begin
                step = k[1:0];
                candidate = pointer + step;
                if (clean[candidate]) begin
                    choose_way = {1'b1, candidate};
                end
            end
            for (k = 3; k >= 0; k = k - 1) begin
                if (!valid[k]) begin
                    choose_way = {1'b1, k[1:0]};
                end
            end
        end
    endfunction

    // Read the set state in RQ
    wire [3:0] array_valid = valid_bits[4*rq_set +: 4];
    wire [3:0] array_mapped = mapped_bits[4*rq_set +: 4];
    wire [3:0] array_dirty = dirty_bits[4*rq_set +: 4];
    wire [1:0] array_pointer = pointer_bits[2*rq_set +: 2];

    // Read and compare the four ways in IX
    wire [33:0] way_data [0:3];
    wire [3:0] way_match;
    wire [11:0] way_group [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_way_compare
            assign way_match[g] = ix_read & ix_valid[g] & (way_data[g][19:12] == ix_page[15:8]);
            assign way_group[g] = way_match[g] ? way_data[g][11:0] : 12'd0;
        end
    endgenerate

    assign ix_hit = |way_match;
    assign ix_mapped = |(way_match & ix_mapped_ways);
    assign ix_group = way_group[0] | way_group[1] | way_group[2] | way_group[3];

    // Choose the install way in IX
    wire [2:0] install_choice = choose_way(ix_valid, ix_dirty, ix_pointer);
    wire install_write = ix_install & ~ix_hit & install_choice[2];
    wire [3:0] install_onehot = {3'b000, install_write} << install_choice[1:0];
    wire [3:0] unmap_onehot = ix_unmap_clear ? way_match : 4'b0000;

    // Compute the IX update of the set
    wire ix_update = install_write | ix_unmap_clear;
    wire [3:0] ix_next_valid = (ix_valid & ~unmap_onehot) | install_onehot;
    wire [3:0] ix_next_mapped = (ix_mapped_ways & ~install_onehot) | (install_onehot & {4{ix_value_mapped}});
    wire [3:0] ix_next_dirty = ix_dirty & ~install_onehot;
    wire [1:0] ix_next_pointer = install_write ? install_choice[1:0] + 2'd1 : ix_pointer;

    // Hold the IX update for the write in LA
    // The set flip-flops are written one cycle after IX, so that the way
    // compare does not reach the 256 set enables. Both the IX update and the
    // held one are forwarded to every read of the set state.
    wire [3:0] dc_onehot = {3'b000, dc_valid} << dc_way;
    wire [3:0] ix_clear = (dc_set == ix_set) ? dc_onehot : 4'b0000;
    reg la_update;
    reg [7:0] la_set;
    reg [3:0] la_valid;
    reg [3:0] la_mapped;
    reg [3:0] la_dirty;
    reg [1:0] la_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            la_update <= 1'b0;
        end else begin
            la_update <= ix_update;
        end
    end

    always @(posedge clk) begin
        la_set <= ix_set;
        la_valid <= ix_next_valid;
        la_mapped <= ix_next_mapped;
        la_dirty <= ix_next_dirty & ~ix_clear;
        la_pointer <= ix_next_pointer;
    end

    // Forward the updates and the dirty clear to the RQ read
    wire forward_ix = ix_update & (ix_set == rq_set);
    wire forward_la = la_update & (la_set == rq_set);
    wire [3:0] dc_forward = (dc_set == rq_set) ? dc_onehot : 4'b0000;
    reg [3:0] rq_valid_ways;
    reg [3:0] rq_mapped_ways;
    reg [3:0] rq_stored_dirty;
    reg [1:0] rq_pointer;

    always @* begin
        if (forward_ix) begin
            rq_valid_ways = ix_next_valid;
            rq_mapped_ways = ix_next_mapped;
            rq_stored_dirty = ix_next_dirty;
            rq_pointer = ix_next_pointer;
        end else if (forward_la) begin
            rq_valid_ways = la_valid;
            rq_mapped_ways = la_mapped;
            rq_stored_dirty = la_dirty;
            rq_pointer = la_pointer;
        end else begin
            rq_valid_ways = array_valid;
            rq_mapped_ways = array_mapped;
            rq_stored_dirty = array_dirty;
            rq_pointer = array_pointer;
        end
    end

    wire [3:0] rq_dirty = rq_stored_dirty & ~dc_forward;

    // Set state of the presented map, read one cycle ahead
    reg [7:0] map_set;
    reg [3:0] map_valid;
    reg [3:0] map_mapped;
    reg [3:0] map_dirty;
    reg [1:0] map_pointer;

    // Choose the map way from the early copy
    // A map first drops the set's unmapped entries, because one of them may
    // be its own page cached as unmapped. No IX update meets a map grant,
    // because the pipeline holds a map behind an unmap and after an install,
    // and the held update is already in the copy, so only the dirty clear of
    // this cycle is forwarded.
    wire [3:0] map_clear = (dc_set == map_set) ? dc_onehot : 4'b0000;
    wire [3:0] map_clean_dirty = map_dirty & ~map_clear;
    wire [3:0] map_kept = map_valid & map_mapped;
    wire [2:0] map_choice = choose_way(map_kept, map_clean_dirty, map_pointer);
    wire map_write = rq_map & map_choice[2];
    wire [3:0] map_onehot = {3'b000, map_write} << map_choice[1:0];
    wire [3:0] map_next_valid = map_kept | map_onehot;
    wire [3:0] map_next_mapped = map_mapped | map_onehot;
    wire [3:0] map_next_dirty = map_clean_dirty | map_onehot;
    wire [1:0] map_next_pointer = map_choice[1:0] + 2'd1;

    assign map_cached = map_choice[2];
    assign map_way = map_choice[1:0];

    // Read the set of the presented map for the next cycle
    // The pending port holds a map for a cycle before presenting it, so the
    // copy always belongs to the set of a valid map. Every write to that set
    // in this cycle or the next is forwarded into the copy.
    wire [7:0] early_set = map_page[7:0];
    wire early_ix = ix_update & (ix_set == early_set);
    wire early_la = la_update & (la_set == early_set);
    wire [3:0] early_clear = (dc_set == early_set) ? dc_onehot : 4'b0000;
    wire [3:0] early_array_valid = valid_bits[4*early_set +: 4];
    wire [3:0] early_array_mapped = mapped_bits[4*early_set +: 4];
    wire [3:0] early_array_dirty = dirty_bits[4*early_set +: 4];
    wire [1:0] early_array_pointer = pointer_bits[2*early_set +: 2];

    always @(posedge clk) begin
        if (!rst_n) begin
            map_set <= 8'd0;
            map_valid <= 4'b0000;
            map_mapped <= 4'b0000;
            map_dirty <= 4'b0000;
            map_pointer <= 2'd0;
        end else begin
            map_set <= early_set;
            if (map_write) begin
                map_valid <= map_next_valid;
                map_mapped <= map_next_mapped;
                map_dirty <= map_next_dirty;
                map_pointer <= map_next_pointer;
            end else if (early_ix) begin
                map_valid <= ix_next_valid;
                map_mapped <= ix_next_mapped;
                map_dirty <= ix_next_dirty & ~early_clear;
                map_pointer <= ix_next_pointer;
            end else if (early_la) begin
                map_valid <= la_valid;
                map_mapped <= la_mapped;
                map_dirty <= la_dirty & ~early_clear;
                map_pointer <= la_pointer;
            end else begin
                map_valid <= early_array_valid;
                map_mapped <= early_array_mapped;
                map_dirty <= early_array_dirty & ~early_clear;
                map_pointer <= early_array_pointer;
            end
        end
    end

    // Register the set state into IX
    always @(posedge clk) begin
        if (!rst_n) begin
            ix_read <= 1'b0;
        end else begin
            ix_read <= rq_read;
        end
    end

    always @(posedge clk) begin
        ix_page <= rq_page;
        ix_valid <= rq_valid_ways;
        ix_mapped_ways <= rq_mapped_ways;
        ix_dirty <= rq_dirty;
        ix_pointer <= rq_pointer;
    end

    // Write the set state
    // A map can meet the held update of an install in one set. Its copy
    // already contains that update, so the map's values take precedence.
    integer s;
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_bits <= {4*SETS{1'b0}};
            mapped_bits <= {4*SETS{1'b0}};
            dirty_bits <= {4*SETS{1'b0}};
            pointer_bits <= {2*SETS{1'b0}};
        end else begin
            for (s = 0; s < SETS; s = s + 1) begin
                if (map_write & (map_set == s[7:0])) begin
                    valid_bits[4*s +: 4] <= map_next_valid;
                    mapped_bits[4*s +: 4] <= map_next_mapped;
                    dirty_bits[4*s +: 4] <= map_next_dirty;
                    pointer_bits[2*s +: 2] <= map_next_pointer;
                end else if (la_update & (la_set == s[7:0])) begin
                    valid_bits[4*s +: 4] <= la_valid;
                    mapped_bits[4*s +: 4] <= la_mapped;
                    dirty_bits[4*s +: 4] <= la_dirty & ~((dc_set == s[7:0]) ? dc_onehot : 4'b0000);
                    pointer_bits[2*s +: 2] <= la_pointer;
                end else if (dc_valid & (dc_set == s[7:0])) begin
                    dirty_bits[4*s +: 4] <= dirty_bits[4*s +: 4] & ~dc_onehot;
                end
            end
        end
    end

    // Drive the way macros
    // The address follows the early install flag rather than the late write
    // decision, because the cycle after an install grant reads no index.
    wire [33:0] map_word = {12'd0, 1'b1, 1'b0, map_page[15:8], map_group};
    wire [33:0] install_word = {12'd0, ix_value_mapped, 1'b0, ix_page[15:8], ix_value_group};

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_way
            wire ce = rq_read | map_onehot[g] | install_onehot[g];
            wire we = map_onehot[g] | install_onehot[g];
            wire [7:0] address = ix_install ? ix_set : (rq_map ? map_set : rq_set);
            wire [33:0] wdata = ix_install ? install_word : map_word;

            cta_sram_256x34 u_sram (
                .clk(clk),
                .ce(ce),
                .we(we),
                .addr(address),
                .wdata(wdata),
                .rdata(way_data[g])
            );
        end
    endgenerate

endmodule
