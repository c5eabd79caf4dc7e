// Group allocator

module cta_alloc (
    input clk,
    input rst_n,
    input ready,
    input init_start,
    output reg alloc_init_done,
    input mmu_req_valid,
    output mmu_req_ready,
    input [47:0] mmu_req_data,
    output reg mmu_rsp_valid,
    input mmu_rsp_ready,
    output reg [15:0] mmu_rsp_data,
    output map_valid,
    output [15:0] map_page,
    output [11:0] map_group,
    input pending_room,
    output reg ur_valid,
    input ur_ready,
    output [15:0] ur_page,
    output [11:0] ur_group,
    input ures_valid,
    input ures_error,
    input um_room,
    input push_valid,
    output push_ready,
    input [11:0] push_group,
`ifdef CTA_QUOTA
    input [16*13-1:0] share_flat,
    output [16*13-1:0] usage_flat,
`endif
    output [12:0] free_count,
    output reg ev_map_ok,
    output reg ev_map_refused,
    output reg ev_unmap_ok,
    output reg ev_unmap_error
);

    localparam OP_MAP = 2'd1;
    localparam OP_UNMAP = 2'd2;
    localparam STATUS_OK = 4'd0;
    localparam STATUS_UNCOMPRESSED = 4'd1;
    localparam STATUS_ERROR = 4'd2;

    // Request register
    reg request_busy;
    reg [1:0] request_op;
    reg [15:0] request_page;
    reg [11:0] request_group;

    wire request_accept = mmu_req_valid & mmu_req_ready;

    always @(posedge clk) begin
        if (request_accept) begin
            request_op <= mmu_req_data[33:32];
            request_page <= mmu_req_data[15:0];
            request_group <= mmu_req_data[27:16];
        end
    end

`ifdef CTA_QUOTA
    reg [3:0] request_context;

    always @(posedge clk) begin
        if (request_accept) begin
            request_context <= mmu_req_data[31:28];
        end
    end
`endif

    // Stack state
    // The stack holds sp groups. The lower 4*mem_words of them live in the
    // free-list macros as whole words of four slots, and the top head_count
    // of them live in sixteen head registers indexed by stack position mod 16.
    reg [12:0] sp;
    reg [10:0] mem_words;
    reg [4:0] head_count;
    reg [11:0] head [0:15];

    wire [3:0] top_position = sp[3:0] - 4'd1;
    wire pool_empty = (mem_words == 11'd0) & (head_count == 5'd0);

    // Check the context quota
`ifdef CTA_QUOTA
    wire [12:0] context_usage = usage_flat[request_context*13 +: 13];
    wire [12:0] context_share = share_flat[request_context*13 +: 13];
    wire quota_ok = context_usage < context_share;
`else
    wire quota_ok = 1'b1;
`endif

    // Decide the request
    wire is_map = request_busy & (request_op == OP_MAP);
    wire is_unmap = request_busy & (request_op == OP_UNMAP);
    wire is_reserved = request_busy & (request_op != OP_MAP) & (request_op != OP_UNMAP);
    wire refuse = is_map & (pool_empty | ~quota_ok);
    wire pop = is_map & ~pool_empty & quota_ok & (head_count != 5'd0);
    wire unmap_result = is_unmap & ures_valid;
    wire respond = refuse | pop | unmap_result | is_reserved;

    assign mmu_req_ready = ready & ~request_busy & ~mmu_rsp_valid & pending_room & um_room;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_busy <= 1'b0;
        end else if (request_accept) begin
            request_busy <= 1'b1;
        end else if (respond) begin
            request_busy <= 1'b0;
        end
    end

    // Create the pending entry at the pop
    assign map_valid = pop;
    assign map_page = request_page;
    assign map_group = head[top_position];

    // Send an unmap to the pipeline
    assign ur_page = request_page;
    assign ur_group = request_group;

    always @(posedge clk) begin
        if (!rst_n) begin
            ur_valid <= 1'b0;
        end else if (request_accept & (mmu_req_data[33:32] == OP_UNMAP)) begin
            ur_valid <= 1'b1;
        end else if (ur_ready) begin
            ur_valid <= 1'b0;
        end
    end

    // Load the response
    always @(posedge clk) begin
        if (!rst_n) begin
            mmu_rsp_valid <= 1'b0;
        end else if (respond) begin
            mmu_rsp_valid <= 1'b1;
        end else if (mmu_rsp_ready) begin
            mmu_rsp_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            mmu_rsp_data <= {STATUS_OK, head[top_position]};
        end else if (refuse) begin
            mmu_rsp_data <= {STATUS_UNCOMPRESSED, 12'd0};
        end else if (unmap_result) begin
            mmu_rsp_data <= {(ures_error ? STATUS_ERROR : STATUS_OK), request_group};
        end else if (is_reserved) begin
            mmu_rsp_data <= {STATUS_ERROR, 12'd0};
        end
    end

    // Count the outcomes
    always @(posedge clk) begin
        if (!rst_n) begin
            ev_map_ok <= 1'b0;
            ev_map_refused <= 1'b0;
            ev_unmap_ok <= 1'b0;
            ev_unmap_error <= 1'b0;
        end else begin
            ev_map_ok <= pop;
            ev_map_refused <= refuse;
            ev_unmap_ok <= unmap_result & ~ures_error;
            ev_unmap_error <= unmap_result & ures_error;
        end
    end

    // Track the context usage
`ifdef CTA_QUOTA
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : gen_usage
            reg [12:0] usage;

            always @(posedge clk) begin
                if (!rst_n) begin
                    usage <= 13'd0;
                end else if (pop & (request_context == c)) begin
                    usage <= usage + 13'd1;
                end else if (unmap_result & ~ures_error & (request_context == c) & (usage != 13'd0)) begin
                    usage <= usage - 13'd1;
                end
            end

            assign usage_flat[c*13 +: 13] = usage;
        end
    endgenerate
`endif

    // Initialize the free list
    reg init_busy;
    reg [7:0] init_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_busy <= 1'b0;
            init_row <= 8'd0;
            alloc_init_done <= 1'b0;
        end else if (init_start & ~init_busy & ~alloc_init_done) begin
            init_busy <= 1'b1;
            init_row <= 8'd0;
        end else if (init_busy) begin
            init_row <= init_row + 8'd1;
            if (init_row == 8'd255) begin
                init_busy <= 1'b0;
                alloc_init_done <= 1'b1;
            end
        end
    end

    wire init_last = init_busy & (init_row == 8'd255);

    // Accept pushes while no map decision is open
    wire map_open = request_busy & (request_op == OP_MAP);
    assign push_ready = alloc_init_done & (head_count < 5'd12) & ~map_open;
    wire push_fire = push_valid & push_ready;

    // Refill the head from the macros
    reg refill_wait;
    reg [1:0] refill_block;
    wire refill_start = alloc_init_done & ~refill_wait & (mem_words != 11'd0) & (head_count < 5'd8);
    wire [9:0] refill_source = mem_words[9:0] - 10'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            refill_wait <= 1'b0;
        end else begin
            refill_wait <= refill_start;
        end
    end

    always @(posedge clk) begin
        if (refill_start) begin
            refill_block <= refill_source[1:0];
        end
    end

    // Spill the lowest head word to the macros
    wire spill = alloc_init_done & ~refill_wait & (head_count >= 5'd12);
    wire [1:0] spill_block = mem_words[1:0];
    wire [63:0] spill_data = {4'd0, head[{spill_block, 2'd3}], 4'd0, head[{spill_block, 2'd2}], 4'd0, head[{spill_block, 2'd1}], 4'd0, head[{spill_block, 2'd0}]};

    // Drive the free-list macros
    wire [63:0] refill_data [0:3];
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : gen_macro
            wire macro_init = init_busy;
            wire macro_refill = refill_start & (refill_source[1:0] == MACRO_INDEX);
            wire macro_spill = spill & (mem_words[1:0] == MACRO_INDEX);
            wire macro_ce = macro_init | macro_refill | macro_spill;
            wire macro_we = macro_init | macro_spill;
            wire [7:0] macro_addr = init_busy ? init_row : (macro_spill ? mem_words[9:2] : refill_source[9:2]);
            localparam [1:0] MACRO_INDEX = m;
            wire [63:0] init_data = {4'd0, ~{init_row, MACRO_INDEX, 2'd3}, 4'd0, ~{init_row, MACRO_INDEX, 2'd2}, 4'd0, ~{init_row, MACRO_INDEX, 2'd1}, 4'd0, ~{init_row, MACRO_INDEX, 2'd0}};
            wire [63:0] macro_wdata = init_busy ? init_data : spill_data;

            cta_sram_256x64 u_free_list (
                .clk(clk),
                .ce(macro_ce),
                .we(macro_we),
                .addr(macro_addr),
                .wdata(macro_wdata),
                .rdata(refill_data[m])
            );
        end
    endgenerate

    wire [63:0] refill_word_data = refill_data[refill_block];

    // Update the stack counts
    always @(posedge clk) begin
        if (!rst_n) begin
            sp <= 13'd0;
            mem_words <= 11'd0;
            head_count <= 5'd0;
        end else if (init_last) begin
            sp <= 13'd4096;
            mem_words <= 11'd1024;
            head_count <= 5'd0;
        end else begin
            sp <= sp + {12'd0, push_fire} - {12'd0, pop};
            mem_words <= mem_words + {10'd0, spill} - {10'd0, refill_wait};
            head_count <= head_count + {4'd0, push_fire} - {4'd0, pop} + (refill_wait ? 5'd4 : 5'd0) - (spill ? 5'd4 : 5'd0);
        end
    end

    // Write the head registers
    genvar h;
    generate
        for (h = 0; h < 16; h = h + 1) begin : gen_head
            localparam [3:0] HEAD_POSITION = h;
            localparam [1:0] HEAD_BLOCK = HEAD_POSITION[3:2];
            localparam [1:0] HEAD_SLOT = HEAD_POSITION[1:0];

            always @(posedge clk) begin
                if (push_fire & (sp[3:0] == HEAD_POSITION)) begin
                    head[h] <= push_group;
                end else if (refill_wait & (refill_block == HEAD_BLOCK)) begin
                    head[h] <= refill_word_data[HEAD_SLOT*16 +: 12];
                end
            end
        end
    endgenerate

    assign free_count = sp;

endmodule
