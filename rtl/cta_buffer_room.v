// Write buffer room

module cta_buffer_room #(
    parameter DEPTH = 3
) (
    input clk,
    input rst_n,
    input reserve,
    input read,
    input tg_reserved,
    input tg_push,
    input drain,
    input [1:0] entries,
    output room
);

    // Entries plus the reservations of the LA and TG operations
    reg [2:0] used;
    reg reserved_last;
    reg read_last;
    reg room_reserved;
    reg room_read;
    reg room_idle;

    // Admit against the entries still buffered when the grant reaches TG
    // Before that TG the buffer drains in the grant cycle and the next one
    // unless LA reads the macro, and never in the grant's own LA cycle. The
    // flags hold the answer for each kind of request now in IX, so that the
    // grant reaches only registers.
    assign room = reserved_last ? room_reserved : (read_last ? room_read : room_idle);

    // Work out the flags of the next cycle
    // The operation now in IX is in LA then, so read_last tells whether the
    // head entry drains in that cycle.
    function [2:0] flags;
        input [2:0] used_next;
        input [1:0] entries_next;
        input read_next;
        reg drain_next;
        reg [2:0] settled;
        reg left;
        begin
            drain_next = (entries_next != 2'd0) & ~read_next;
            settled = used_next - {2'b00, drain_next};
            left = (entries_next - {1'b0, drain_next}) != 2'd0;
            flags[2] = settled + 3'd2 <= DEPTH;
            flags[1] = settled + 3'd1 <= DEPTH;
            flags[0] = settled - {2'b00, left} + 3'd1 <= DEPTH;
        end
    endfunction

    // Count without the late TG push, which then selects one of two results
    // A TG operation holding a reservation here either pushes or releases it.
    wire [2:0] used_held = used + {2'b00, reserved_last} - {2'b00, drain} - {2'b00, tg_reserved};
    wire [1:0] entries_held = entries - {1'b0, drain};
    wire [2:0] flags_held = flags(used_held, entries_held, read_last);
    wire [2:0] flags_pushed = flags(used_held + 3'd1, entries_held + 2'd1, read_last);

    always @(posedge clk) begin
        if (!rst_n) begin
            used <= 3'd0;
            reserved_last <= 1'b0;
            read_last <= 1'b0;
            room_reserved <= 1'b1;
            room_read <= 1'b1;
            room_idle <= 1'b1;
        end else begin
            used <= tg_push ? used_held + 3'd1 : used_held;
            reserved_last <= reserve;
            read_last <= read;
            {room_reserved, room_read, room_idle} <= tg_push ? flags_pushed : flags_held;
        end
    end

endmodule
