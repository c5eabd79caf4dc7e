// Core side of the register bridge

module cta_reg_bridge (
    input clk,
    input rst_n,
    input req,
    input req_write,
    input [9:0] req_addr,
    input [31:0] req_wdata,
    output ack,
    output [31:0] ack_rdata,
    output ack_error,
    output access_valid,
    output access_write,
    output [9:0] access_addr,
    output [31:0] access_wdata,
    input [31:0] access_rdata,
    input access_error
);

    wire req_sync;
    reg [1:0] warmup;
    reg armed;
    reg pending;
    reg ack_q;
    reg write_q;
    reg [9:0] addr_q;
    reg [31:0] wdata_q;
    reg [31:0] rdata_q;
    reg error_q;

    // Synchronize the request
    cta_sync #(
        .WIDTH(1)
    ) u_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(req),
        .q(req_sync)
    );

    // Wait for the synchronizer to refill after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            warmup <= 2'b00;
        end else begin
            warmup <= {warmup[0], 1'b1};
        end
    end

    // Decode handshake events
    // A request that is already high when this side leaves reset was never
    // seen to rise, so it gets an error acknowledge and is not performed.
    wire idle = warmup[1] & ~ack_q & ~pending;
    wire start = idle & req_sync & armed;
    wire stale = idle & req_sync & ~armed;
    wire arm = idle & ~req_sync;
    wire release_ack = ack_q & ~req_sync;

    // Capture the held request fields
    always @(posedge clk) begin
        if (start) begin
            write_q <= req_write;
            addr_q <= req_addr;
            wdata_q <= req_wdata;
        end
    end

    // Run the four-phase handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            pending <= 1'b0;
            ack_q <= 1'b0;
        end else if (start) begin
            armed <= 1'b0;
            pending <= 1'b1;
        end else if (stale | pending) begin
            pending <= 1'b0;
            ack_q <= 1'b1;
        end else if (release_ack | arm) begin
            armed <= 1'b1;
            ack_q <= 1'b0;
        end
    end

    // Hold the response for the APB side
    always @(posedge clk) begin
        if (stale) begin
            rdata_q <= 32'd0;
            error_q <= 1'b1;
        end else if (pending) begin
            rdata_q <= access_rdata;
            error_q <= access_error;
        end
    end

    assign ack = ack_q;
    assign ack_rdata = rdata_q;
    assign ack_error = error_q;

    assign access_valid = pending;
    assign access_write = write_q;
    assign access_addr = addr_q;
    assign access_wdata = wdata_q;

endmodule
