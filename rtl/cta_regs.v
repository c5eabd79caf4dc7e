// Control and status registers

module cta_regs #(
    parameter FILL_ENTRIES = 16,
    parameter REVISION = 1
) (
    input clk,
    input rst_n,
    input pclk,
    input prst_n,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    output ctrl_enable,
    output ctrl_zero,
    output [27:0] base,
`ifdef CTA_QUOTA
    output [16*13-1:0] share_flat,
    input [16*13-1:0] usage_flat,
`endif
    input status_ready,
    input status_init_busy,
    input status_zero_busy,
    input [12:0] free_count,
    input [1:0] ev_stray,
    input ev_unmap_error,
    input ev_op,
    input ev_index_miss,
    input ev_line_miss,
    input ev_map_ok,
    input ev_map_refused,
    input ev_unmap_ok
);

    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_CTRL = 10'h001;
    localparam [9:0] ADDR_STATUS = 10'h002;
    localparam [9:0] ADDR_BASE = 10'h003;
    localparam [9:0] ADDR_FREE = 10'h004;
    localparam [9:0] ADDR_ERR_STRAY = 10'h005;
    localparam [9:0] ADDR_ERR_UNMAP = 10'h006;
    localparam [9:0] ADDR_OPS = 10'h008;
    localparam [9:0] ADDR_INDEX_MISSES = 10'h009;
    localparam [9:0] ADDR_LINE_MISSES = 10'h00a;
    localparam [9:0] ADDR_MAPS = 10'h00b;
    localparam [9:0] ADDR_REFUSED = 10'h00c;
    localparam [9:0] ADDR_UNMAPS = 10'h00d;
    localparam [31:0] ID_VALUE = {16'h4354, FILL_ENTRIES[7:0], REVISION[7:0]};

    wire req;
    wire req_write;
    wire [9:0] req_addr;
    wire [31:0] req_wdata;
    wire ack;
    wire [31:0] ack_rdata;
    wire ack_error;
    wire access_valid;
    wire access_write;
    wire [9:0] access_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] access_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [31:0] read_data;
    reg read_error;

    reg enable_q;
    reg zero_q;
    reg [27:0] base_q;
    reg [15:0] err_stray_q;
    reg [15:0] err_unmap_q;
    reg [31:0] ops_q;
    reg [31:0] index_misses_q;
    reg [31:0] line_misses_q;
    reg [31:0] maps_q;
    reg [31:0] refused_q;
    reg [31:0] unmaps_q;

    // APB side on pclk
    cta_apb_slave u_apb_slave (
        .pclk(pclk),
        .prst_n(prst_n),
        .core_rst_n(rst_n),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .req(req),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_error(ack_error)
    );

    // Core side on clk
    cta_reg_bridge u_bridge (
        .clk(clk),
        .rst_n(rst_n),
        .req(req),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_error(ack_error),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_rdata(read_data),
        .access_error(read_error)
    );

    // Decode writes
    wire write = access_valid & access_write;
    wire write_ctrl = write & (access_addr == ADDR_CTRL) & ~enable_q;
    wire write_base = write & (access_addr == ADDR_BASE) & ~enable_q;

    // Control and base
    // ENABLE stays set until core reset, and the enabling write also fixes
    // ZERO and BASE for the rest of the session.
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            zero_q <= 1'b0;
        end else if (write_ctrl) begin
            enable_q <= access_wdata[0];
            zero_q <= access_wdata[1];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            base_q <= 28'd0;
        end else if (write_base) begin
            base_q <= access_wdata[27:0];
        end
    end

    // Count errors, saturating
    wire [16:0] err_stray_sum = {1'b0, err_stray_q} + {15'd0, ev_stray};

    always @(posedge clk) begin
        if (!rst_n) begin
            err_stray_q <= 16'd0;
        end else if (ev_stray != 2'd0) begin
            err_stray_q <= err_stray_sum[16] ? 16'hffff : err_stray_sum[15:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            err_unmap_q <= 16'd0;
        end else if (ev_unmap_error & (err_unmap_q != 16'hffff)) begin
            err_unmap_q <= err_unmap_q + 16'd1;
        end
    end

    // Count operations, wrapping
    always @(posedge clk) begin
        if (!rst_n) begin
            ops_q <= 32'd0;
        end else if (ev_op) begin
            ops_q <= ops_q + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            index_misses_q <= 32'd0;
        end else if (ev_index_miss) begin
            index_misses_q <= index_misses_q + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            line_misses_q <= 32'd0;
        end else if (ev_line_miss) begin
            line_misses_q <= line_misses_q + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            maps_q <= 32'd0;
        end else if (ev_map_ok) begin
            maps_q <= maps_q + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            refused_q <= 32'd0;
        end else if (ev_map_refused) begin
            refused_q <= refused_q + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            unmaps_q <= 32'd0;
        end else if (ev_unmap_ok) begin
            unmaps_q <= unmaps_q + 32'd1;
        end
    end

`ifdef CTA_QUOTA
    localparam [5:0] BLOCK_SHARE = 6'h04;
    localparam [5:0] BLOCK_USAGE = 6'h05;

    reg [16*13-1:0] share_q;
    wire [3:0] quota_context = access_addr[3:0];
    wire write_share = write & (access_addr[9:4] == BLOCK_SHARE);
    integer index;

    // Context shares, reset to the whole pool
    // Each context's share is written under its own decoded enable: a variable part-select on the left-hand side is
    // written out by Yosys as a wide select at a negative offset, which Verilator simulates wrongly.
    always @(posedge clk) begin
        for (index = 0; index < 16; index = index + 1) begin
            if (!rst_n) begin
                share_q[index*13 +: 13] <= 13'd4096;
            end else if (write_share & (quota_context == index)) begin
                share_q[index*13 +: 13] <= access_wdata[12:0];
            end
        end
    end

    assign share_flat = share_q;
`endif

    // Select read data and flag unmapped addresses
    always @(*) begin
        read_data = 32'd0;
        read_error = 1'b0;
        case (access_addr)
            ADDR_ID: read_data = ID_VALUE;
            ADDR_CTRL: read_data = {30'd0, zero_q, enable_q};
            ADDR_STATUS: read_data = {29'd0, status_zero_busy, status_init_busy, status_ready};
            ADDR_BASE: read_data = {4'd0, base_q};
            ADDR_FREE: read_data = {19'd0, free_count};
            ADDR_ERR_STRAY: read_data = {16'd0, err_stray_q};
            ADDR_ERR_UNMAP: read_data = {16'd0, err_unmap_q};
            ADDR_OPS: read_data = ops_q;
            ADDR_INDEX_MISSES: read_data = index_misses_q;
            ADDR_LINE_MISSES: read_data = line_misses_q;
            ADDR_MAPS: read_data = maps_q;
            ADDR_REFUSED: read_data = refused_q;
            ADDR_UNMAPS: read_data = unmaps_q;
`ifdef CTA_QUOTA
            default: begin
                if (access_addr[9:4] == BLOCK_SHARE) begin
                    read_data = {19'd0, share_q[quota_context*13 +: 13]};
                end else if (access_addr[9:4] == BLOCK_USAGE) begin
                    read_data = {19'd0, usage_flat[quota_context*13 +: 13]};
                end else begin
                    read_error = 1'b1;
                end
            end
`else
            default: read_error = 1'b1;
`endif
        endcase
    end

    assign ctrl_enable = enable_q;
    assign ctrl_zero = zero_q;
    assign base = base_q;

endmodule
