// Unmap engine

module cta_unmap (
    input clk,
    input rst_n,
    input um_valid,
    input [11:0] um_group,
    output reg um_room,
    output drop_valid,
    output [4:0] drop_slot,
    output [11:0] drop_group,
    output [1:0] drop_pass,
    input drop_take,
    input drop_done,
    output [11:0] zero_group,
    input zero_clear,
    output zero_valid,
    output [4:0] zero_slot,
    output [3:0] zero_line,
    input zero_take,
    output [11:0] push_check_group,
    input push_clear,
    input [15:0] id_idle,
    output reg push_valid,
    input push_ready,
    output reg [11:0] push_group,
    input [11:0] match_group,
    output match_active,
    input [11:0] fill_group,
    output fill_active
);

    localparam SLOTS = 16;

    reg [SLOTS-1:0] slot_valid;
    reg [11:0] slot_group [0:SLOTS-1];

    // Queue pointers, one bit wider than the slot index
    reg [4:0] tail;
    reg [4:0] drop_pointer;
    reg [4:0] dropped_pointer;
    reg [4:0] zero_pointer;
    reg [4:0] push_pointer;
    reg [1:0] pass;
    reg [1:0] passes_done;
    reg [3:0] line;

    // Enter a new unmap
    wire [SLOTS-1:0] enter_onehot = {{(SLOTS-1){1'b0}}, um_valid} << tail[3:0];

    always @(posedge clk) begin
        if (um_valid) begin
            slot_group[tail[3:0]] <= um_group;
        end
    end

    wire push_fire = push_valid & push_ready;
    wire [SLOTS-1:0] leave_onehot = {{(SLOTS-1){1'b0}}, push_fire} << push_pointer[3:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= {SLOTS{1'b0}};
        end else begin
            slot_valid <= (slot_valid | enter_onehot) & ~leave_onehot;
        end
    end

    wire [4:0] used_next = tail + {4'd0, um_valid} - push_pointer - {4'd0, push_fire};

    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 5'd0;
            um_room <= 1'b0;
        end else begin
            tail <= tail + {4'd0, um_valid};
            um_room <= used_next < SLOTS;
        end
    end

    // Issue four drop passes for each unmap
    assign drop_valid = drop_pointer != tail;
    assign drop_slot = {1'b0, drop_pointer[3:0]};
    assign drop_group = slot_group[drop_pointer[3:0]];
    assign drop_pass = pass;

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_pointer <= 5'd0;
            pass <= 2'd0;
        end else if (drop_take) begin
            pass <= pass + 2'd1;
            if (pass == 2'd3) begin
                drop_pointer <= drop_pointer + 5'd1;
            end
        end
    end

    // Count the drop completions, which return in issue order
    always @(posedge clk) begin
        if (!rst_n) begin
            dropped_pointer <= 5'd0;
            passes_done <= 2'd0;
        end else if (drop_done) begin
            passes_done <= passes_done + 2'd1;
            if (passes_done == 2'd3) begin
                dropped_pointer <= dropped_pointer + 5'd1;
            end
        end
    end

    // Write the sixteen zero lines once the group is quiet
    assign zero_group = slot_group[zero_pointer[3:0]];
    assign zero_valid = (zero_pointer != dropped_pointer) & ((line != 4'd0) | zero_clear);
    assign zero_slot = {1'b0, zero_pointer[3:0]};
    assign zero_line = line;

    always @(posedge clk) begin
        if (!rst_n) begin
            zero_pointer <= 5'd0;
            line <= 4'd0;
        end else if (zero_take) begin
            line <= line + 4'd1;
            if (line == 4'd15) begin
                zero_pointer <= zero_pointer + 5'd1;
            end
        end
    end

    // Push the group after its zero writes are acknowledged
    assign push_check_group = slot_group[push_pointer[3:0]];
    wire push_start = ~push_valid & (push_pointer != zero_pointer) & id_idle[push_pointer[3:0]] & push_clear;

    always @(posedge clk) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
            push_pointer <= 5'd0;
        end else if (push_fire) begin
            push_valid <= 1'b0;
            push_pointer <= push_pointer + 5'd1;
        end else if (push_start) begin
            push_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (push_start) begin
            push_group <= push_check_group;
        end
    end

    // Tell whether a group is being unmapped
    wire [SLOTS-1:0] group_match;
    wire [SLOTS-1:0] fill_match;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : gen_match
            assign group_match[s] = slot_valid[s] & (slot_group[s] == match_group);
            assign fill_match[s] = slot_valid[s] & (slot_group[s] == fill_group);
        end
    endgenerate

    assign match_active = |group_match;
    assign fill_active = |fill_match;

endmodule
