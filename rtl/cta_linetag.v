// Line tag slice

module cta_linetag (
    input clk,
    input rst_n,
    input test_mode,
    input reserve,
    input read,
    output room,
    input init_write,
    input [7:0] init_row,
    input la_read,
    input [7:0] la_row,
    input tg_reserved,
    input [1:0] tg_mode,
    input [5:0] tg_tag,
    output tg_hit,
    output tg_hit_way,
    output tg_victim_way,
    output tg_evict,
    output [5:0] tg_victim_tag
);

    localparam DEPTH = 3;
    localparam MODE_DIRTY = 2'd1;
    localparam MODE_INSTALL = 2'd2;
    localparam MODE_DROP = 2'd3;

    // Write buffer
    reg [DEPTH-1:0] entry_valid;
    wire [7:0] entry_row [0:DEPTH-1];
    wire [16:0] entry_word [0:DEPTH-1];
    reg [1:0] head;
    reg [1:0] tail;
    reg [7:0] tg_row;
    reg tg_take;
    reg [1:0] tg_take_index;
    wire tg_push;

    // Step the buffer pointers
    wire [1:0] head_next = (head == DEPTH - 1) ? 2'd0 : head + 2'd1;
    wire [1:0] tail_next = (tail == DEPTH - 1) ? 2'd0 : tail + 2'd1;

    // Drain the oldest entry while the macro is not read
    wire drain = entry_valid[head] & ~la_read & ~init_write;

    // Access the macro
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire sram_ce = la_read | drain | init_write;
    wire sram_we = drain | init_write;
    wire [7:0] sram_address = init_write ? init_row : (drain ? entry_row[head] : la_row);
    wire [31:0] sram_wdata = init_write ? 32'd0 : {15'd0, entry_word[head]};

    cta_sram_256x32 u_sram (
        .clk(clk),
        .ce(sram_ce),
        .we(sram_we),
        .addr(sram_address),
        .wdata(sram_wdata),
        .rdata(read_data)
    );

    // Choose the buffered word for TG one cycle ahead, youngest first
    // The word pushed by the TG operation of this cycle becomes the newest
    // entry. No entry drains in a cycle in which LA reads the macro.
    reg buffer_take;
    reg [1:0] buffer_take_index;
    reg [1:0] slot;
    integer k;
    always @* begin
        buffer_take = 1'b0;
        buffer_take_index = 2'd0;
        slot = head;
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (entry_valid[slot] & (entry_row[slot] == la_row)) begin
                buffer_take = 1'b1;
                buffer_take_index = slot;
            end
            slot = (slot == DEPTH - 1) ? 2'd0 : slot + 2'd1;
        end
    end

    wire push_match = tg_push & (tg_row == la_row);
    wire next_take = push_match | buffer_take;
    wire [1:0] next_take_index = push_match ? tail : buffer_take_index;

    always @(posedge clk) begin
        if (la_read)
            tg_row <= la_row;
    end

    // Clear the bypass select in reset
    // Until the slice's first LA read the select is not loaded, and an unknown
    // select reached l2_rsp_valid in a four-state netlist simulation.
    always @(posedge clk) begin
        if (!rst_n) begin
            tg_take <= 1'b0;
            tg_take_index <= 2'd0;
        end else if (la_read) begin
            tg_take <= next_take;
            tg_take_index <= next_take_index;
        end
    end

    wire [16:0] word = tg_take ? entry_word[tg_take_index] : read_data[16:0];

    // Compare both ways
    wire valid0 = word[7];
    wire dirty0 = word[6];
    wire [5:0] tag0 = word[5:0];
    wire valid1 = word[15];
    wire dirty1 = word[14];
    wire [5:0] tag1 = word[13:8];
    wire lru = word[16];
    wire hit0 = valid0 & (tag0 == tg_tag);
    wire hit1 = valid1 & (tag1 == tg_tag);

    assign tg_hit = hit0 | hit1;
    assign tg_hit_way = hit1;

    // Choose the victim, an invalid way first, else the LRU way
    wire victim = ~valid0 ? 1'b0 : (~valid1 ? 1'b1 : lru);

    assign tg_victim_way = victim;
    assign tg_evict = victim ? (valid1 & dirty1) : (valid0 & dirty0);
    assign tg_victim_tag = victim ? tag1 : tag0;

    // Build the new word
    wire hit_clean = hit1 ? ~dirty1 : (hit0 & ~dirty0);
    wire [7:0] new_way = {2'b10, tg_tag};
    wire [16:0] dirty_word = hit1 ? {word[16], word[15], 1'b1, word[13:0]} : {word[16:7], 1'b1, word[5:0]};
    wire [16:0] install_word = victim ? {1'b0, new_way, word[7:0]} : {1'b1, word[15:8], new_way};
    wire [16:0] drop_word = {word[16], word[15:8] & {8{~hit1}}, word[7:0] & {8{~hit0}}};

    reg push;
    reg [16:0] push_word;
    always @* begin
        push = 1'b0;
        push_word = word;
        case (tg_mode)
            MODE_DIRTY: begin
                push = hit_clean;
                push_word = dirty_word;
            end
            MODE_INSTALL: begin
                push = ~tg_hit;
                push_word = install_word;
            end
            MODE_DROP: begin
                push = tg_hit;
                push_word = drop_word;
            end
            default: begin
                push = 1'b0;
                push_word = word;
            end
        endcase
    end

    assign tg_push = tg_reserved & push;

    // Load entries through their clock gates
    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : gen_entry
            wire entry_clock;
            wire load = tg_push & (tail == g);
            reg [7:0] row;
            reg [16:0] stored_word;

            cta_clock_gate u_gate (
                .clk(clk),
                .enable(load),
                .test_en(test_mode),
                .gclk(entry_clock)
            );

            always @(posedge entry_clock) begin
                row <= tg_row;
                stored_word <= push_word;
            end

            assign entry_row[g] = row;
            assign entry_word[g] = stored_word;
        end
    endgenerate

    // Track entries
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= {DEPTH{1'b0}};
            head <= 2'd0;
            tail <= 2'd0;
        end else begin
            if (tg_push) begin
                entry_valid[tail] <= 1'b1;
                tail <= tail_next;
            end
            if (drain) begin
                entry_valid[head] <= 1'b0;
                head <= head_next;
            end
        end
    end

    // Admit writers against the room at their TG
    // The tag clearing also holds drains back but is not counted, because it
    // runs only before the block is ready, with nothing in flight.
    reg [1:0] entries;
    integer e;
    always @* begin
        entries = 2'd0;
        for (e = 0; e < DEPTH; e = e + 1) begin
            entries = entries + {1'b0, entry_valid[e]};
        end
    end

    cta_buffer_room #(
        .DEPTH(DEPTH)
    ) u_room (
        .clk(clk),
        .rst_n(rst_n),
        .reserve(reserve),
        .read(read),
        .tg_reserved(tg_reserved),
        .tg_push(tg_push),
        .drain(drain),
        .entries(entries),
        .room(room)
    );

endmodule
