// Frame-buffer write channel

module cta_fb_write (
    input clk,
    input rst_n,
    input [27:0] base,
    input zero_start,
    output reg zero_busy,
    output reg zero_done,
    input evict_valid,
    input [1:0] evict_slot,
    input [15:0] evict_line,
    output evict_take,
    output evict_accept,
    output [1:0] evict_accept_slot,
    output evict_ack_valid,
    output [1:0] evict_ack_slot,
    input [3:0] evict_sent,
    output [1:0] evict_read_slot,
    input [127:0] evict_read_data,
    input unmap_valid,
    input [4:0] unmap_slot,
    input [11:0] unmap_group,
    input [3:0] unmap_line,
    output unmap_take,
    output [15:0] unmap_idle,
    input iw_valid,
    output iw_ready,
    input [15:0] iw_page,
    input [15:0] iw_value,
    input [4:0] iw_tag,
    output iw_ack_valid,
    output [4:0] iw_ack_tag,
    input [15:0] index_match_page,
    output index_match,
    output [4:0] index_match_tag,
    output [31:0] index_busy,
    output stray,
    output reg fb_wr_req_valid,
    input fb_wr_req_ready,
    output reg [27:0] fb_wr_req_addr,
    output reg [127:0] fb_wr_req_data,
    output reg [15:0] fb_wr_req_strb,
    output reg [6:0] fb_wr_req_id,
    input fb_wr_rsp_valid,
    output reg fb_wr_rsp_ready,
    input [6:0] fb_wr_rsp_id
);

    localparam KIND_ZERO = 2'd0;
    localparam KIND_EVICT = 2'd1;
    localparam KIND_INDEX = 2'd3;
    localparam [16:0] ZERO_WRITES = 17'd73728;
    localparam [16:0] LINE_OFFSET = 17'd8192;

    // Output queue, head drives the port and tail holds one more write
    reg [1:0] head_kind;
    reg [15:0] head_value;
    reg tail_valid;
    reg [1:0] tail_kind;
    reg [15:0] tail_value;
    reg [27:0] tail_addr;
    reg [15:0] tail_strb;
    reg [6:0] tail_id;

    wire accept = fb_wr_req_valid & fb_wr_req_ready;
    wire load = ~tail_valid;

    // Group ids 64 to 95 count their outstanding writes
    // Unmap slot s uses id 64 + s, the zeroing at enable uses all 32 in turn.
    reg [4:0] group_count [0:31];
    wire [31:0] id_idle;

    // Sequence the zeroing at enable
    reg [16:0] zero_index;
    wire [4:0] zero_id_slot = zero_index[8:4];
    reg zero_end;
    wire zero_pending = zero_busy & ~zero_end;
    wire zero_ready = zero_pending & ((zero_index[3:0] != 4'd0) | (group_count[zero_id_slot] == 5'd0));

    // Choose the next write
    wire take_zero = load & zero_ready;
    wire take_evict = load & ~zero_pending & evict_valid;
    wire take_unmap = load & ~zero_pending & ~evict_valid & unmap_valid;
    wire take_index = load & ~zero_pending & ~evict_valid & ~unmap_valid & iw_valid;
    wire take_any = take_zero | take_evict | take_unmap | take_index;

    assign evict_take = take_evict;
    assign unmap_take = take_unmap;
    assign iw_ready = load & ~zero_pending & ~evict_valid & ~unmap_valid;

    // Add an offset to the base in three parts
    // The upper parts are formed for both carries and chosen by the carry
    // below. Synthesis may move the source choice in front of the adder, and
    // this keeps the carry chain behind it short.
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

    // Add the base to every source's offset ahead of the choice
    wire [27:0] zero_addr = carve_address(base, zero_index);
    wire [27:0] evict_addr = carve_address(base, LINE_OFFSET + {1'b0, evict_line});
    wire [27:0] unmap_addr = carve_address(base, LINE_OFFSET + {1'b0, unmap_group, unmap_line});
    wire [27:0] index_addr = carve_address(base, {4'd0, iw_page[15:3]});

    reg [1:0] new_kind;
    reg [27:0] new_addr;
    reg [15:0] new_strb;
    reg [6:0] new_id;
    reg [15:0] new_value;

    always @* begin
        new_kind = KIND_ZERO;
        new_addr = zero_addr;
        new_strb = 16'hffff;
        new_id = {2'b10, zero_id_slot};
        new_value = 16'd0;
        if (take_evict) begin
            new_kind = KIND_EVICT;
            new_addr = evict_addr;
            new_id = {5'b01000, evict_slot};
            new_value = {14'd0, evict_slot};
        end else if (take_unmap) begin
            new_addr = unmap_addr;
            new_id = {2'b10, unmap_slot};
        end else if (take_index) begin
            new_kind = KIND_INDEX;
            new_addr = index_addr;
            new_strb = 16'h0003 << {iw_page[2:0], 1'b0};
            new_id = {2'b00, iw_tag};
            new_value = iw_value;
        end
    end

    // Advance the zeroing sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            zero_busy <= 1'b0;
            zero_done <= 1'b0;
            zero_index <= 17'd0;
            zero_end <= 1'b0;
        end else begin
            if (zero_start & ~zero_busy & ~zero_done) begin
                zero_busy <= 1'b1;
                zero_index <= 17'd0;
                zero_end <= 1'b0;
            end else if (take_zero) begin
                zero_index <= zero_index + 17'd1;
                zero_end <= zero_index == ZERO_WRITES - 17'd1;
            end
            if (zero_busy & ~zero_pending & (id_idle == 32'hffffffff)) begin
                zero_busy <= 1'b0;
                zero_done <= 1'b1;
            end
        end
    end

    // Fill the output queue
    always @(posedge clk) begin
        if (!rst_n) begin
            fb_wr_req_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            if (accept) begin
                fb_wr_req_valid <= tail_valid | take_any;
                tail_valid <= 1'b0;
            end else if (take_any) begin
                fb_wr_req_valid <= 1'b1;
                tail_valid <= fb_wr_req_valid;
            end
        end
    end

    wire head_from_tail = accept & tail_valid;
    wire head_from_new = take_any & (~fb_wr_req_valid | (accept & ~tail_valid));

    always @(posedge clk) begin
        if (head_from_tail) begin
            head_kind <= tail_kind;
            head_value <= tail_value;
            fb_wr_req_addr <= tail_addr;
            fb_wr_req_strb <= tail_strb;
            fb_wr_req_id <= tail_id;
        end else if (head_from_new) begin
            head_kind <= new_kind;
            head_value <= new_value;
            fb_wr_req_addr <= new_addr;
            fb_wr_req_strb <= new_strb;
            fb_wr_req_id <= new_id;
        end
    end

    // Load the tail with every new write
    // The tail is read only while tail_valid is set, which comes with a load,
    // so fb_wr_req_ready steers the head's registers alone.
    always @(posedge clk) begin
        if (take_any) begin
            tail_kind <= new_kind;
            tail_value <= new_value;
            tail_addr <= new_addr;
            tail_strb <= new_strb;
            tail_id <= new_id;
        end
    end

    // Register the write data with the head and the tail
    // The port is driven from a flip-flop, so an eviction's data is read from
    // its slot as the write is taken. The data stays in the slot until the
    // acknowledgement, and an index entry is repeated over the word.
    reg [127:0] tail_data;
    wire [127:0] new_data = take_evict ? evict_read_data : (take_index ? {8{iw_value}} : 128'd0);
    assign evict_read_slot = evict_slot;

    always @(posedge clk) begin
        if (head_from_tail) begin
            fb_wr_req_data <= tail_data;
        end else if (head_from_new) begin
            fb_wr_req_data <= new_data;
        end
    end

    always @(posedge clk) begin
        if (take_any) begin
            tail_data <= new_data;
        end
    end

    // Mark the accepted write outstanding
    wire accept_index = accept & (fb_wr_req_id[6:5] == 2'b00);
    wire accept_group = accept & (fb_wr_req_id[6:5] == 2'b10);
    assign evict_accept = accept & (fb_wr_req_id[6:2] == 5'b01000);
    assign evict_accept_slot = fb_wr_req_id[1:0];

    // Register the response
    reg response_valid;
    reg [6:0] response_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            fb_wr_rsp_ready <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            fb_wr_rsp_ready <= 1'b1;
            response_valid <= fb_wr_rsp_valid & fb_wr_rsp_ready;
        end
    end

    always @(posedge clk) begin
        response_id <= fb_wr_rsp_id;
    end

    // Decode the response
    reg [31:0] index_outstanding;

    wire response_index = response_valid & (response_id[6:5] == 2'b00);
    wire response_evict = response_valid & (response_id[6:2] == 5'b01000);
    wire response_group = response_valid & (response_id[6:5] == 2'b10);
    wire index_hit = response_index & index_outstanding[response_id[4:0]];
    wire evict_hit = response_evict & evict_sent[response_id[1:0]];
    wire group_hit = response_group & (group_count[response_id[4:0]] != 5'd0);

    assign iw_ack_valid = index_hit;
    assign iw_ack_tag = response_id[4:0];
    assign evict_ack_valid = evict_hit;
    assign evict_ack_slot = response_id[1:0];
    assign stray = response_valid & ~index_hit & ~evict_hit & ~group_hit;

    // Track the index write ids
    wire [31:0] index_set = {31'd0, accept_index} << fb_wr_req_id[4:0];
    wire [31:0] index_clear = {31'd0, index_hit} << response_id[4:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            index_outstanding <= 32'd0;
        end else begin
            index_outstanding <= (index_outstanding & ~index_clear) | index_set;
        end
    end

    // Keep the page of every index write from its handshake to its acknowledgement
    reg [31:0] index_taken;
    reg [15:0] index_page [0:31];
    wire [31:0] index_take = {31'd0, take_index} << iw_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            index_taken <= 32'd0;
        end else begin
            index_taken <= (index_taken & ~index_clear) | index_take;
        end
    end

    always @(posedge clk) begin
        if (take_index) begin
            index_page[iw_tag] <= iw_page;
        end
    end

    assign index_busy = index_taken;

    // Find the unacknowledged write of one page, there is at most one
    reg [4:0] match_tag;
    reg match_found;
    integer t;
    always @* begin
        match_tag = 5'd0;
        match_found = 1'b0;
        for (t = 0; t < 32; t = t + 1) begin
            if (index_taken[t] & (index_page[t] == index_match_page)) begin
                match_tag = match_tag | t[4:0];
                match_found = 1'b1;
            end
        end
    end

    assign index_match = match_found;
    assign index_match_tag = match_tag;

    // Count the group id writes
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : gen_group
            wire add = accept_group & (fb_wr_req_id[4:0] == g);
            wire remove = group_hit & (response_id[4:0] == g);
            wire queued = (fb_wr_req_valid & (fb_wr_req_id == (64 + g))) | (tail_valid & (tail_id == (64 + g)));

            always @(posedge clk) begin
                if (!rst_n) begin
                    group_count[g] <= 5'd0;
                end else begin
                    group_count[g] <= group_count[g] + {4'd0, add} - {4'd0, remove};
                end
            end

            assign id_idle[g] = (group_count[g] == 5'd0) & ~queued;
        end
    endgenerate

    assign unmap_idle = id_idle[15:0];

endmodule
