// Line data bank slice

module cta_bank (
    input clk,
    input rst_n,
    input test_mode,
    input reserve,
    input read,
    input tg_reserved,
    output room,
    output full,
    input la_read,
    input [7:0] la_row,
    input [2:0] tg_quad,
    input tg_update,
    input [15:0] tg_states,
    input [3:0] tg_mask,
    input tg_push,
    input tg_install,
    input [127:0] install_data,
    output [127:0] tg_line,
    output [15:0] tg_quad_data
);

    localparam DEPTH = 3;

    // Write buffer
    reg [DEPTH-1:0] entry_valid;
    wire [7:0] entry_row [0:DEPTH-1];
    wire [127:0] entry_data [0:DEPTH-1];
    reg [1:0] head;
    reg [1:0] tail;
    reg [7:0] tg_row;
    reg tg_take;
    reg [1:0] tg_take_index;

    // Step the buffer pointers
    wire [1:0] head_next = (head == DEPTH - 1) ? 2'd0 : head + 2'd1;
    wire [1:0] tail_next = (tail == DEPTH - 1) ? 2'd0 : tail + 2'd1;

    assign full = &entry_valid;

    // Drain the oldest entry while the bank is not read
    wire drain = entry_valid[head] & ~la_read;

    // Access the macro
    wire [127:0] read_data;
    wire sram_ce = la_read | drain;
    wire [7:0] sram_address = drain ? entry_row[head] : la_row;

    cta_sram_256x128 u_sram (
        .clk(clk),
        .ce(sram_ce),
        .we(drain),
        .addr(sram_address),
        .wdata(entry_data[head]),
        .rdata(read_data)
    );

    // Choose the buffered line for TG one cycle ahead, youngest first
    // The line pushed by the TG operation of this cycle becomes the newest
    // entry. No entry drains in a cycle in which LA reads the bank.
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

    assign tg_line = tg_take ? entry_data[tg_take_index] : read_data;

    // Select the quad and merge an update
    wire [15:0] old_quad = tg_line[16*tg_quad +: 16];
    wire [15:0] sector_mask = {{4{tg_mask[3]}}, {4{tg_mask[2]}}, {4{tg_mask[1]}}, {4{tg_mask[0]}}};
    wire [15:0] merged_quad = tg_update ? ((old_quad & ~sector_mask) | (tg_states & sector_mask)) : old_quad;

    assign tg_quad_data = merged_quad;

    reg [127:0] merged_line;
    integer q;
    always @* begin
        merged_line = tg_line;
        for (q = 0; q < 8; q = q + 1) begin
            if (tg_quad == q[2:0]) begin
                merged_line[16*q +: 16] = merged_quad;
            end
        end
    end

    wire [127:0] push_data = tg_install ? install_data : merged_line;

    // Load entries through their clock gates
    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : gen_entry
            wire entry_clock;
            wire load = tg_push & (tail == g);
            reg [7:0] row;
            reg [127:0] data;

            cta_clock_gate u_gate (
                .clk(clk),
                .enable(load),
                .test_en(test_mode),
                .gclk(entry_clock)
            );

            always @(posedge entry_clock) begin
                row <= tg_row;
                data <= push_data;
            end

            assign entry_row[g] = row;
            assign entry_data[g] = data;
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

    // Admit updates against the room at their TG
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
