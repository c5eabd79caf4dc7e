// APB slave, request side of the register bridge

module cta_apb_slave (
    input pclk,
    input prst_n,
    input core_rst_n,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    output req,
    output req_write,
    output [9:0] req_addr,
    output [31:0] req_wdata,
    input ack,
    input [31:0] ack_rdata,
    input ack_error
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_WAIT = 2'd1;
    localparam STATE_DONE = 2'd2;

    wire core_running;
    wire ack_sync;
    reg [3:0] warmup;
    reg [1:0] state;
    reg req_q;
    reg write_q;
    reg [9:0] addr_q;
    reg [31:0] wdata_q;
    reg pready_q;
    reg pslverr_q;
    reg [31:0] prdata_q;

    // Synchronize core reset state and acknowledge
    cta_sync #(
        .WIDTH(1)
    ) u_core_reset_sync (
        .clk(pclk),
        .rst_n(prst_n),
        .d(core_rst_n),
        .q(core_running)
    );

    cta_sync #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(pclk),
        .rst_n(prst_n),
        .d(ack),
        .q(ack_sync)
    );

    // Wait four cycles after reset before a new request
    // A request cut by the reset may still be taken by the core side, and its
    // acknowledge must reach the synchronizer before the next request rises.
    always @(posedge pclk) begin
        if (!prst_n) begin
            warmup <= 4'b0000;
        end else begin
            warmup <= {warmup[2:0], 1'b1};
        end
    end

    // Decode access events
    wire settled = warmup[3];
    wire start = (state == STATE_IDLE) & settled & apb_psel;
    wire start_refused = start & ~core_running;
    wire start_request = start & core_running & ~ack_sync;
    wire cut = (state == STATE_WAIT) & ~core_running;
    wire answered = (state == STATE_WAIT) & core_running & ack_sync;
    wire finished = (state == STATE_DONE) & (~apb_psel | apb_penable);

    // Hold request fields while the request is up
    always @(posedge pclk) begin
        if (start_request) begin
            write_q <= apb_pwrite;
            addr_q <= apb_paddr[11:2];
            wdata_q <= apb_pwdata;
        end
    end

    // Sequence the access
    always @(posedge pclk) begin
        if (!prst_n) begin
            state <= STATE_IDLE;
            req_q <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
        end else if (start_refused | cut) begin
            state <= STATE_DONE;
            req_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
        end else if (start_request) begin
            state <= STATE_WAIT;
            req_q <= 1'b1;
        end else if (answered) begin
            state <= STATE_DONE;
            req_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= ack_error;
            prdata_q <= ack_rdata;
        end else if (finished) begin
            state <= STATE_IDLE;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
        end
    end

    // Drive the bus
    // The reset gates pready directly, because the synchronous reset of
    // pready_q would leave it high until the next pclk edge.
    assign apb_pready = pready_q & prst_n;
    assign apb_pslverr = pslverr_q;
    assign apb_prdata = prdata_q;

    assign req = req_q;
    assign req_write = write_q;
    assign req_addr = addr_q;
    assign req_wdata = wdata_q;

endmodule
