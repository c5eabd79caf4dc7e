// Fillet-CTA compression-tag allocator

module fillet_cta #(
    parameter FILL_ENTRIES = 16
) (
    input clk,
    input rst_n,
    input pclk,
    input presetn,
    input l2_req_valid,
    output l2_req_ready,
    input [63:0] l2_req_data,
    output l2_rsp_valid,
    input l2_rsp_ready,
    output [23:0] l2_rsp_data,
    input mmu_req_valid,
    output mmu_req_ready,
    input [47:0] mmu_req_data,
    output mmu_rsp_valid,
    input mmu_rsp_ready,
    output [15:0] mmu_rsp_data,
    output fb_rd_req_valid,
    input fb_rd_req_ready,
    output [27:0] fb_rd_req_addr,
    output [4:0] fb_rd_req_id,
    input fb_rd_rsp_valid,
    output fb_rd_rsp_ready,
    input [127:0] fb_rd_rsp_data,
    input [4:0] fb_rd_rsp_id,
    output fb_wr_req_valid,
    input fb_wr_req_ready,
    output [27:0] fb_wr_req_addr,
    output [127:0] fb_wr_req_data,
    output [15:0] fb_wr_req_strb,
    output [6:0] fb_wr_req_id,
    input fb_wr_rsp_valid,
    output fb_wr_rsp_ready,
    input [6:0] fb_wr_rsp_id,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    /* verilator lint_off UNUSEDSIGNAL */
    input scan_en,
    input test_mode,
    input [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0] scan_out
);

`ifdef CTA_QUOTA
    localparam REVISION = 2;
`else
    localparam REVISION = 1;
`endif

    // Chains are stitched after synthesis
    assign scan_out = 16'd0;

    // Release each reset in its own domain
    wire core_rst_n;
    wire apb_rst_n;

    cta_reset_sync u_core_reset (
        .clk(clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    cta_reset_sync u_apb_reset (
        .clk(pclk),
        .rst_in_n(presetn),
        .test_mode(test_mode),
        .rst_out_n(apb_rst_n)
    );

    // Gate every ready and valid output with a copy of the core reset
    // The registers behind them clear only at a clk edge. The gate takes them
    // low as soon as rst_n falls, and at power-up before the first edge. The
    // copy is a register of its own, loaded from the core reset, so that the
    // core reset's fan-out stays off the output paths. It releases the
    // outputs one edge after the core leaves reset.
    reg port_stage;
    wire port_rst_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port_stage <= 1'b0;
        else
            port_stage <= core_rst_n;
    end

    assign port_rst_n = test_mode ? rst_n : port_stage;

    wire l2_req_ready_ungated;
    wire l2_rsp_valid_ungated;
    wire mmu_req_ready_ungated;
    wire mmu_rsp_valid_ungated;
    wire fb_rd_req_valid_ungated;
    wire fb_rd_rsp_ready_ungated;
    wire fb_wr_req_valid_ungated;
    wire fb_wr_rsp_ready_ungated;

    assign l2_req_ready = l2_req_ready_ungated & port_rst_n;
    assign l2_rsp_valid = l2_rsp_valid_ungated & port_rst_n;
    assign mmu_req_ready = mmu_req_ready_ungated & port_rst_n;
    assign mmu_rsp_valid = mmu_rsp_valid_ungated & port_rst_n;
    assign fb_rd_req_valid = fb_rd_req_valid_ungated & port_rst_n;
    assign fb_rd_rsp_ready = fb_rd_rsp_ready_ungated & port_rst_n;
    assign fb_wr_req_valid = fb_wr_req_valid_ungated & port_rst_n;
    assign fb_wr_rsp_ready = fb_wr_rsp_ready_ungated & port_rst_n;

    // Registers
    wire ctrl_enable;
    wire ctrl_zero;
    wire [27:0] base;
    wire [12:0] free_count;
    wire [1:0] ev_stray;
    wire ev_unmap_error;
    wire ev_op;
    wire ev_index_miss;
    wire ev_line_miss;
    wire ev_map_ok;
    wire ev_map_refused;
    wire ev_unmap_ok;
`ifdef CTA_QUOTA
    wire [16*13-1:0] share_flat;
    wire [16*13-1:0] usage_flat;
`endif

    reg ready;
    reg init_busy;
    reg zero_busy;
    wire fill_zero_busy;

    cta_regs #(
        .FILL_ENTRIES(FILL_ENTRIES),
        .REVISION(REVISION)
    ) u_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .pclk(pclk),
        .prst_n(apb_rst_n),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .ctrl_enable(ctrl_enable),
        .ctrl_zero(ctrl_zero),
        .base(base),
`ifdef CTA_QUOTA
        .share_flat(share_flat),
        .usage_flat(usage_flat),
`endif
        .status_ready(ready),
        .status_init_busy(init_busy),
        .status_zero_busy(zero_busy | fill_zero_busy),
        .free_count(free_count),
        .ev_stray(ev_stray),
        .ev_unmap_error(ev_unmap_error),
        .ev_op(ev_op),
        .ev_index_miss(ev_index_miss),
        .ev_line_miss(ev_line_miss),
        .ev_map_ok(ev_map_ok),
        .ev_map_refused(ev_map_refused),
        .ev_unmap_ok(ev_unmap_ok)
    );

    // Sequence enable, initialization and zeroing
    reg enable_seen;
    reg alloc_done_seen;
    reg lookup_done_seen;
    reg zero_start;
    wire alloc_init_done;
    wire lookup_init_done;
    wire zero_done;
    wire init_start = ctrl_enable & ~enable_seen;
    wire init_finished = init_busy & alloc_done_seen & lookup_done_seen;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            enable_seen <= 1'b0;
            alloc_done_seen <= 1'b0;
            lookup_done_seen <= 1'b0;
            init_busy <= 1'b0;
            zero_busy <= 1'b0;
            zero_start <= 1'b0;
            ready <= 1'b0;
        end else begin
            enable_seen <= ctrl_enable;
            zero_start <= init_finished & ctrl_zero;
            if (init_start) begin
                init_busy <= 1'b1;
            end else if (init_finished) begin
                init_busy <= 1'b0;
            end
            if (init_busy & alloc_init_done) begin
                alloc_done_seen <= 1'b1;
            end
            if (init_busy & lookup_init_done) begin
                lookup_done_seen <= 1'b1;
            end
            if (init_finished & ctrl_zero) begin
                zero_busy <= 1'b1;
            end else if (zero_busy & zero_done) begin
                zero_busy <= 1'b0;
            end
            if ((init_finished & ~ctrl_zero) | (zero_busy & zero_done)) begin
                ready <= 1'b1;
            end
        end
    end

    // Allocator and MMU port
    wire map_valid;
    wire [15:0] map_page;
    wire [11:0] map_group;
    wire pending_room;
    wire ur_valid;
    wire ur_ready;
    wire [15:0] ur_page;
    wire [11:0] ur_group;
    wire ures_valid;
    wire ures_error;
    wire um_room;
    wire push_valid;
    wire push_ready;
    wire [11:0] push_group;

    cta_alloc u_alloc (
        .clk(clk),
        .rst_n(core_rst_n),
        .ready(ready),
        .init_start(init_start),
        .alloc_init_done(alloc_init_done),
        .mmu_req_valid(mmu_req_valid),
        .mmu_req_ready(mmu_req_ready_ungated),
        .mmu_req_data(mmu_req_data),
        .mmu_rsp_valid(mmu_rsp_valid_ungated),
        .mmu_rsp_ready(mmu_rsp_ready),
        .mmu_rsp_data(mmu_rsp_data),
        .map_valid(map_valid),
        .map_page(map_page),
        .map_group(map_group),
        .pending_room(pending_room),
        .ur_valid(ur_valid),
        .ur_ready(ur_ready),
        .ur_page(ur_page),
        .ur_group(ur_group),
        .ures_valid(ures_valid),
        .ures_error(ures_error),
        .um_room(um_room),
        .push_valid(push_valid),
        .push_ready(push_ready),
        .push_group(push_group),
`ifdef CTA_QUOTA
        .share_flat(share_flat),
        .usage_flat(usage_flat),
`endif
        .free_count(free_count),
        .ev_map_ok(ev_map_ok),
        .ev_map_refused(ev_map_refused),
        .ev_unmap_ok(ev_unmap_ok),
        .ev_unmap_error(ev_unmap_error)
    );

    // Pending-write buffer
    wire uc_valid;
    wire [15:0] uc_page;
    wire [11:0] uc_group;
    wire [15:0] q_page;
    wire qr_hit;
    wire qr_mapped;
    wire [11:0] qr_group;
    wire pp_valid;
    wire [15:0] pp_page;
    wire [11:0] pp_group;
    wire pp_grant;
    wire pw_cached;
    wire [1:0] pw_way;
    wire iw_valid;
    wire iw_ready;
    wire [15:0] iw_page;
    wire [15:0] iw_value;
    wire [4:0] iw_tag;
    wire iw_ack_valid;
    wire [4:0] iw_ack_tag;
    wire dc_valid;
    wire [7:0] dc_set;
    wire [1:0] dc_way;
    wire np_valid;
    wire [15:0] np_page;
    wire [15:0] np_value;

    cta_pending u_pending (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .map_valid(map_valid),
        .map_page(map_page),
        .map_group(map_group),
        .pending_room(pending_room),
        .uc_valid(uc_valid),
        .uc_page(uc_page),
        .uc_group(uc_group),
        .q_page(q_page),
        .qr_hit(qr_hit),
        .qr_mapped(qr_mapped),
        .qr_group(qr_group),
        .pp_valid(pp_valid),
        .pp_page(pp_page),
        .pp_group(pp_group),
        .pp_grant(pp_grant),
        .pw_cached(pw_cached),
        .pw_way(pw_way),
        .iw_valid(iw_valid),
        .iw_ready(iw_ready),
        .iw_page(iw_page),
        .iw_value(iw_value),
        .iw_tag(iw_tag),
        .iw_ack_valid(iw_ack_valid),
        .iw_ack_tag(iw_ack_tag),
        .dc_valid(dc_valid),
        .dc_set(dc_set),
        .dc_way(dc_way),
        .np_valid(np_valid),
        .np_page(np_page),
        .np_value(np_value)
    );

    // Lookup pipeline
    wire fq_valid;
    wire fq_ready;
    wire [1:0] fq_kind;
    wire [4:0] fq_entry;
    wire [15:0] fq_page;
    wire [7:0] fq_set;
    wire [15:0] fq_value;
    wire [15:0] fq_line;
    wire [127:0] fq_data;
    wire [51:0] fq_op;
    wire pi_valid;
    wire pi_kind;
    wire [51:0] pi_op;
    wire [15:0] pi_line;
    wire [5:0] pool_free;
    wire install_wait;
    wire [15:0] bq_page;
    wire bq_page_skip;
    wire [4:0] bq_page_skip_entry;
    wire bq_page_busy;
    wire [15:0] bq_line;
    wire bq_line_skip;
    wire [4:0] bq_line_skip_entry;
    wire bq_line_busy;
    wire [19:0] bq_access;
    wire bq_access_busy;
    wire done_valid;
    wire [1:0] done_kind;
    wire [4:0] done_entry;
    wire ev_valid;
    wire [15:0] ev_line;
    wire [127:0] ev_data;
    wire um_valid;
    wire [11:0] um_group;

    cta_lookup u_lookup (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .ready(ready),
        .init_start(init_start),
        .lookup_init_done(lookup_init_done),
        .l2_req_valid(l2_req_valid),
        .l2_req_ready(l2_req_ready_ungated),
        .l2_req_data(l2_req_data),
        .l2_rsp_valid(l2_rsp_valid_ungated),
        .l2_rsp_ready(l2_rsp_ready),
        .l2_rsp_data(l2_rsp_data),
        .fq_valid(fq_valid),
        .fq_ready(fq_ready),
        .fq_kind(fq_kind),
        .fq_entry(fq_entry),
        .fq_page(fq_page),
        .fq_set(fq_set),
        .fq_value(fq_value),
        .fq_line(fq_line),
        .fq_data(fq_data),
        .fq_op(fq_op),
        .pi_valid(pi_valid),
        .pi_kind(pi_kind),
        .pi_op(pi_op),
        .pi_line(pi_line),
        .pool_free(pool_free),
        .install_wait(install_wait),
        .bq_page(bq_page),
        .bq_page_skip(bq_page_skip),
        .bq_page_skip_entry(bq_page_skip_entry),
        .bq_page_busy(bq_page_busy),
        .bq_line(bq_line),
        .bq_line_skip(bq_line_skip),
        .bq_line_skip_entry(bq_line_skip_entry),
        .bq_line_busy(bq_line_busy),
        .bq_access(bq_access),
        .bq_access_busy(bq_access_busy),
        .done_valid(done_valid),
        .done_kind(done_kind),
        .done_entry(done_entry),
        .ev_valid(ev_valid),
        .ev_line(ev_line),
        .ev_data(ev_data),
        .ur_valid(ur_valid),
        .ur_ready(ur_ready),
        .ur_page(ur_page),
        .ur_group(ur_group),
        .ures_valid(ures_valid),
        .ures_error(ures_error),
        .um_valid(um_valid),
        .um_group(um_group),
        .q_page(q_page),
        .qr_hit(qr_hit),
        .qr_mapped(qr_mapped),
        .qr_group(qr_group),
        .pp_valid(pp_valid),
        .pp_page(pp_page),
        .pp_group(pp_group),
        .pp_grant(pp_grant),
        .pw_cached(pw_cached),
        .pw_way(pw_way),
        .uc_valid(uc_valid),
        .uc_page(uc_page),
        .uc_group(uc_group),
        .dc_valid(dc_valid),
        .dc_set(dc_set),
        .dc_way(dc_way),
        .ev_op(ev_op)
    );

    // Fill table, evictions, unmaps and frame-buffer channels
    cta_fill #(
        .FILL_ENTRIES(FILL_ENTRIES)
    ) u_fill (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .base(base),
        .zero_start(zero_start),
        .zero_busy(fill_zero_busy),
        .zero_done(zero_done),
        .fq_valid(fq_valid),
        .fq_ready(fq_ready),
        .fq_kind(fq_kind),
        .fq_entry(fq_entry),
        .fq_page(fq_page),
        .fq_set(fq_set),
        .fq_value(fq_value),
        .fq_line(fq_line),
        .fq_data(fq_data),
        .fq_op(fq_op),
        .pi_valid(pi_valid),
        .pi_kind(pi_kind),
        .pi_op(pi_op),
        .pi_line(pi_line),
        .pool_free(pool_free),
        .install_wait(install_wait),
        .bq_page(bq_page),
        .bq_page_skip(bq_page_skip),
        .bq_page_skip_entry(bq_page_skip_entry),
        .bq_page_busy(bq_page_busy),
        .bq_line(bq_line),
        .bq_line_skip(bq_line_skip),
        .bq_line_skip_entry(bq_line_skip_entry),
        .bq_line_busy(bq_line_busy),
        .bq_access(bq_access),
        .bq_access_busy(bq_access_busy),
        .done_valid(done_valid),
        .done_kind(done_kind),
        .done_entry(done_entry),
        .ev_valid(ev_valid),
        .ev_line(ev_line),
        .ev_data(ev_data),
        .um_valid(um_valid),
        .um_group(um_group),
        .um_room(um_room),
        .iw_valid(iw_valid),
        .iw_ready(iw_ready),
        .iw_page(iw_page),
        .iw_value(iw_value),
        .iw_tag(iw_tag),
        .iw_ack_valid(iw_ack_valid),
        .iw_ack_tag(iw_ack_tag),
        .np_valid(np_valid),
        .np_page(np_page),
        .np_value(np_value),
        .push_valid(push_valid),
        .push_ready(push_ready),
        .push_group(push_group),
        .fb_rd_req_valid(fb_rd_req_valid_ungated),
        .fb_rd_req_ready(fb_rd_req_ready),
        .fb_rd_req_addr(fb_rd_req_addr),
        .fb_rd_req_id(fb_rd_req_id),
        .fb_rd_rsp_valid(fb_rd_rsp_valid),
        .fb_rd_rsp_ready(fb_rd_rsp_ready_ungated),
        .fb_rd_rsp_data(fb_rd_rsp_data),
        .fb_rd_rsp_id(fb_rd_rsp_id),
        .fb_wr_req_valid(fb_wr_req_valid_ungated),
        .fb_wr_req_ready(fb_wr_req_ready),
        .fb_wr_req_addr(fb_wr_req_addr),
        .fb_wr_req_data(fb_wr_req_data),
        .fb_wr_req_strb(fb_wr_req_strb),
        .fb_wr_req_id(fb_wr_req_id),
        .fb_wr_rsp_valid(fb_wr_rsp_valid),
        .fb_wr_rsp_ready(fb_wr_rsp_ready_ungated),
        .fb_wr_rsp_id(fb_wr_rsp_id),
        .ev_index_miss(ev_index_miss),
        .ev_line_miss(ev_line_miss),
        .ev_stray(ev_stray)
    );

endmodule
