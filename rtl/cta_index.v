// Index cache ways and set state

module cta_index (
    input clk,
    input rst_n,
    input rq_read,
    input rq_map,
    input [15:0] rq_page,
    input [11:0] rq_group,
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

    // Forward the IX update and the dirty clear to the RQ read
    wire forward_ix = ix_update & (ix_set == rq_set);
    wire [3:0] dc_onehot = {3'b000, dc_valid} << dc_way;
    wire [3:0] dc_forward = (dc_set == rq_set) ? dc_onehot : 4'b0000;
    wire [3:0] rq_valid_ways = forward_ix ? ix_next_valid : array_valid;
    wire [3:0] rq_mapped_ways = forward_ix ? ix_next_mapped : array_mapped;
    wire [3:0] rq_dirty = (forward_ix ? ix_next_dirty : array_dirty) & ~dc_forward;
    wire [1:0] rq_pointer = forward_ix ? ix_next_pointer : array_pointer;

    // Choose the map way in RQ
    // A map first drops the set's unmapped entries, because one of them may
    // be its own page cached as unmapped.
    wire [3:0] map_kept = rq_valid_ways & rq_mapped_ways;
    wire [2:0] map_choice = choose_way(map_kept, rq_dirty, rq_pointer);
    wire map_write = rq_map & map_choice[2];
    wire [3:0] map_onehot = {3'b000, map_write} << map_choice[1:0];

    assign map_cached = map_choice[2];
    assign map_way = map_choice[1:0];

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
    // A map and an IX update never meet in one set, because the pipeline
    // holds a map behind an unmap and leaves a gap after an install.
    integer s;
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_bits <= {4*SETS{1'b0}};
            mapped_bits <= {4*SETS{1'b0}};
            dirty_bits <= {4*SETS{1'b0}};
            pointer_bits <= {2*SETS{1'b0}};
        end else begin
            for (s = 0; s < SETS; s = s + 1) begin
                if (map_write & (rq_set == s[7:0])) begin
                    valid_bits[4*s +: 4] <= map_kept | map_onehot;
                    mapped_bits[4*s +: 4] <= rq_mapped_ways | map_onehot;
                    dirty_bits[4*s +: 4] <= rq_dirty | map_onehot;
                    pointer_bits[2*s +: 2] <= map_choice[1:0] + 2'd1;
                end else if (ix_update & (ix_set == s[7:0])) begin
                    valid_bits[4*s +: 4] <= ix_next_valid;
                    mapped_bits[4*s +: 4] <= ix_next_mapped;
                    dirty_bits[4*s +: 4] <= ix_next_dirty & ~((dc_set == s[7:0]) ? dc_onehot : 4'b0000);
                    pointer_bits[2*s +: 2] <= ix_next_pointer;
                end else if (dc_valid & (dc_set == s[7:0])) begin
                    dirty_bits[4*s +: 4] <= dirty_bits[4*s +: 4] & ~dc_onehot;
                end
            end
        end
    end

    // Drive the way macros
    // The address follows the early install flag rather than the late write
    // decision, because the cycle after an install grant reads no index.
    wire [33:0] map_word = {12'd0, 1'b1, 1'b0, rq_page[15:8], rq_group};
    wire [33:0] install_word = {12'd0, ix_value_mapped, 1'b0, ix_page[15:8], ix_value_group};

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_way
            wire ce = rq_read | map_onehot[g] | install_onehot[g];
            wire we = map_onehot[g] | install_onehot[g];
            wire [7:0] address = ix_install ? ix_set : rq_set;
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
