// Fillet-CTA top-level testbench

`timescale 1ns/1ps

module fillet_cta_tb;
  import cta_ref_pkg::*;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BASE = 12'h00C;
  localparam logic [11:0] REG_FREE = 12'h010;
  localparam logic [11:0] REG_ERR_STRAY = 12'h014;
  localparam logic [11:0] REG_ERR_UNMAP = 12'h018;
  localparam logic [11:0] REG_OPS = 12'h020;
  localparam logic [11:0] REG_INDEX_MISSES = 12'h024;
  localparam logic [11:0] REG_LINE_MISSES = 12'h028;
  localparam logic [11:0] REG_MAPS = 12'h02C;
  localparam logic [11:0] REG_REFUSED = 12'h030;
  localparam logic [11:0] REG_UNMAPS = 12'h034;
  localparam logic [11:0] REG_SHARE = 12'h100;
  localparam logic [11:0] REG_USAGE = 12'h140;

`ifdef CTA_QUOTA
  localparam bit QUOTA = 1;
  localparam int REVISION = 2;
`else
  localparam bit QUOTA = 0;
  localparam int REVISION = 1;
`endif

  localparam int CARVE_OUT_WORDS = 73728;
  localparam int WORKLOAD_WINDOW = 48000;
  localparam int MIX_WINDOW = 4000;
  localparam int ROUND_TRIP = 400;
  localparam int TURN_PAGES = 512;
  localparam int TURN_OUTSTANDING = 200;
  localparam int TURN_WARM_UP = 2000;
  localparam int TURN_WINDOW = 20000;

  // Clocks and resets
  real period_ns;
  real pclk_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // Block ports
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [63:0]  l2_req_data;
  logic         l2_rsp_valid;
  logic         l2_rsp_ready;
  logic [23:0]  l2_rsp_data;
  logic         mmu_req_valid;
  logic         mmu_req_ready;
  logic [47:0]  mmu_req_data;
  logic         mmu_rsp_valid;
  logic         mmu_rsp_ready;
  logic [15:0]  mmu_rsp_data;
  logic         fb_rd_req_valid;
  logic         fb_rd_req_ready;
  logic [27:0]  fb_rd_req_addr;
  logic [4:0]   fb_rd_req_id;
  logic         fb_rd_rsp_valid;
  logic         fb_rd_rsp_ready;
  logic [127:0] fb_rd_rsp_data;
  logic [4:0]   fb_rd_rsp_id;
  logic         fb_wr_req_valid;
  logic         fb_wr_req_ready;
  logic [27:0]  fb_wr_req_addr;
  logic [127:0] fb_wr_req_data;
  logic [15:0]  fb_wr_req_strb;
  logic [6:0]   fb_wr_req_id;
  logic         fb_wr_rsp_valid;
  logic         fb_wr_rsp_ready;
  logic [6:0]   fb_wr_rsp_id;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  fillet_cta dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_data     (l2_req_data),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_ready    (l2_rsp_ready),
    .l2_rsp_data     (l2_rsp_data),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_data    (mmu_req_data),
    .mmu_rsp_valid   (mmu_rsp_valid),
    .mmu_rsp_ready   (mmu_rsp_ready),
    .mmu_rsp_data    (mmu_rsp_data),
    .fb_rd_req_valid (fb_rd_req_valid),
    .fb_rd_req_ready (fb_rd_req_ready),
    .fb_rd_req_addr  (fb_rd_req_addr),
    .fb_rd_req_id    (fb_rd_req_id),
    .fb_rd_rsp_valid (fb_rd_rsp_valid),
    .fb_rd_rsp_ready (fb_rd_rsp_ready),
    .fb_rd_rsp_data  (fb_rd_rsp_data),
    .fb_rd_rsp_id    (fb_rd_rsp_id),
    .fb_wr_req_valid (fb_wr_req_valid),
    .fb_wr_req_ready (fb_wr_req_ready),
    .fb_wr_req_addr  (fb_wr_req_addr),
    .fb_wr_req_data  (fb_wr_req_data),
    .fb_wr_req_strb  (fb_wr_req_strb),
    .fb_wr_req_id    (fb_wr_req_id),
    .fb_wr_rsp_valid (fb_wr_rsp_valid),
    .fb_wr_rsp_ready (fb_wr_rsp_ready),
    .fb_wr_rsp_id    (fb_wr_rsp_id),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  cta_l2_driver u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_data  (l2_req_data),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_data  (l2_rsp_data)
  );

  cta_mmu_driver u_mmu (
    .clk           (clk),
    .rst_n         (rst_n),
    .mmu_req_valid (mmu_req_valid),
    .mmu_req_ready (mmu_req_ready),
    .mmu_req_data  (mmu_req_data),
    .mmu_rsp_valid (mmu_rsp_valid),
    .mmu_rsp_ready (mmu_rsp_ready),
    .mmu_rsp_data  (mmu_rsp_data)
  );

  cta_fb_model u_fb (
    .clk             (clk),
    .rst_n           (rst_n),
    .fb_rd_req_valid (fb_rd_req_valid),
    .fb_rd_req_ready (fb_rd_req_ready),
    .fb_rd_req_addr  (fb_rd_req_addr),
    .fb_rd_req_id    (fb_rd_req_id),
    .fb_rd_rsp_valid (fb_rd_rsp_valid),
    .fb_rd_rsp_ready (fb_rd_rsp_ready),
    .fb_rd_rsp_data  (fb_rd_rsp_data),
    .fb_rd_rsp_id    (fb_rd_rsp_id),
    .fb_wr_req_valid (fb_wr_req_valid),
    .fb_wr_req_ready (fb_wr_req_ready),
    .fb_wr_req_addr  (fb_wr_req_addr),
    .fb_wr_req_data  (fb_wr_req_data),
    .fb_wr_req_strb  (fb_wr_req_strb),
    .fb_wr_req_id    (fb_wr_req_id),
    .fb_wr_rsp_valid (fb_wr_rsp_valid),
    .fb_wr_rsp_ready (fb_wr_rsp_ready),
    .fb_wr_rsp_id    (fb_wr_rsp_id)
  );

  cta_apb_driver u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Run settings
  string test_name;
  int seed;
  longint cycle_limit;
  int fill_entries;
  bit ports_may_open;
  longint ports_closed_until;

  // Background traffic
  bit l2_traffic_on;
  int l2_pages[$];
  int l2_first_line;
  int l2_line_count;
  int l2_update_permille;
  int l2_queue_depth;
  bit mmu_traffic_on;
  int mmu_pages[$];
  int mmu_gap;
  int mmu_reserved_permille;

  // Port monitor state
  int reset_low_edges;
  int reset_high_edges;
  int reset_high_edges_before;
  bit l2_rsp_waiting;
  logic [23:0] l2_rsp_last;
  bit mmu_rsp_waiting;
  logic [15:0] mmu_rsp_last;
  bit fb_rd_waiting;
  logic [32:0] fb_rd_last;
  bit fb_wr_waiting;
  logic [178:0] fb_wr_last;

  // Progress messages
  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic string state_summary();
    return $sformatf("%0d L2 operations open (last answer at %0d), %0d MMU requests open and %0d queued (last answer at %0d), %0d reads and %0d writes at the carve-out, l2_req_ready %0d, mmu_req_ready %0d",
                     u_l2.in_flight(), u_l2.last_response, u_mmu.in_flight(), u_mmu.queue_size(), u_mmu.last_response,
                     u_fb.pending_reads(), u_fb.pending_writes(), l2_req_ready, mmu_req_ready);
  endfunction

  // Clocks
  initial begin
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core clock period %0.3f ns", period_ns);
    end
    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Run pclk slightly off 10 ns so that its edges drift against clk
  initial begin
    pclk_ns = 10.0173;
    pclk = 0;
    #(3.1);
    forever begin
      #(pclk_ns / 2.0) pclk = ~pclk;
    end
  end

  // Core cycle count and per-cycle checks
  always @(negedge clk) begin
    cycle++;
    if (model != null) begin
      model.process();
    end
    if (cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: %s did not finish within %0d core cycles; %s", test_name, cycle_limit, state_summary()));
    end
    if (u_l2.in_flight() > 0 && cycle - u_l2.last_response > 20000 && rst_n) begin
      bench_fail($sformatf("watchdog: no L2 response for 20000 cycles; %s", state_summary()));
    end
    if (u_mmu.in_flight() > 0 && cycle - u_mmu.last_response > 20000 && rst_n) begin
      bench_fail($sformatf("watchdog: no MMU response for 20000 cycles; %s", state_summary()));
    end
  end

  // List the ready and valid outputs that are not low
  function automatic string outputs_not_low();
    string high;
    high = "";
    if (l2_req_ready !== 1'b0) high = {high, $sformatf(" l2_req_ready %b", l2_req_ready)};
    if (l2_rsp_valid !== 1'b0) high = {high, $sformatf(" l2_rsp_valid %b", l2_rsp_valid)};
    if (mmu_req_ready !== 1'b0) high = {high, $sformatf(" mmu_req_ready %b", mmu_req_ready)};
    if (mmu_rsp_valid !== 1'b0) high = {high, $sformatf(" mmu_rsp_valid %b", mmu_rsp_valid)};
    if (fb_rd_req_valid !== 1'b0) high = {high, $sformatf(" fb_rd_req_valid %b", fb_rd_req_valid)};
    if (fb_wr_req_valid !== 1'b0) high = {high, $sformatf(" fb_wr_req_valid %b", fb_wr_req_valid)};
    if (fb_rd_rsp_ready !== 1'b0) high = {high, $sformatf(" fb_rd_rsp_ready %b", fb_rd_rsp_ready)};
    if (fb_wr_rsp_ready !== 1'b0) high = {high, $sformatf(" fb_wr_rsp_ready %b", fb_wr_rsp_ready)};
    return high.len() > 0 ? high.substr(1, high.len() - 1) : high;
  endfunction

  // Keep apb_pready low while the APB interface is in reset
  always @(posedge pclk) begin
    if (!presetn && apb_pready !== 1'b0) begin
      bench_fail($sformatf("apb_pready is %b while presetn is low", apb_pready));
    end
  end

  // Check resets, readiness and held outputs
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_low_edges == 0) begin
        reset_high_edges_before = reset_high_edges;
      end
      reset_high_edges = 0;
      reset_low_edges++;
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
    end
    if (reset_low_edges >= 1) begin
      string high;
      high = outputs_not_low();
      if (high != "") begin
        if (reset_low_edges > 1) begin
          bench_fail($sformatf("%s not low during core reset", high));
        end else if (reset_high_edges_before == 0) begin
          bench_fail($sformatf("%s not low at the first clk edge after power-up, with rst_n low since before that edge", high));
        end else begin
          bench_fail($sformatf("%s not low at the first clk edge after rst_n fell", high));
        end
      end
    end
    if (reset_high_edges >= 5 && (!fb_rd_rsp_ready || !fb_wr_rsp_ready)) begin
      bench_fail("fb_rd_rsp_ready or fb_wr_rsp_ready is low out of core reset");
    end
    if ((!ports_may_open || cycle < ports_closed_until) && (l2_req_ready || mmu_req_ready) &&
        (reset_low_edges >= 2 || reset_high_edges >= 1)) begin
      bench_fail("l2_req_ready or mmu_req_ready is high before the block can be ready");
    end
    if (rst_n && reset_high_edges > 1) begin
      if (l2_rsp_waiting && (!l2_rsp_valid || l2_rsp_data != l2_rsp_last)) begin
        bench_fail("l2_rsp_valid or l2_rsp_data changed before the transfer");
      end
      if (mmu_rsp_waiting && (!mmu_rsp_valid || mmu_rsp_data != mmu_rsp_last)) begin
        bench_fail("mmu_rsp_valid or mmu_rsp_data changed before the transfer");
      end
      if (fb_rd_waiting && (!fb_rd_req_valid || {fb_rd_req_addr, fb_rd_req_id} != fb_rd_last)) begin
        bench_fail("fb_rd_req_valid or its address changed before the transfer");
      end
      if (fb_wr_waiting && (!fb_wr_req_valid ||
                            {fb_wr_req_addr, fb_wr_req_data, fb_wr_req_strb, fb_wr_req_id} != fb_wr_last)) begin
        bench_fail("fb_wr_req_valid or its fields changed before the transfer");
      end
    end
    l2_rsp_waiting = rst_n && l2_rsp_valid && !l2_rsp_ready;
    l2_rsp_last = l2_rsp_data;
    mmu_rsp_waiting = rst_n && mmu_rsp_valid && !mmu_rsp_ready;
    mmu_rsp_last = mmu_rsp_data;
    fb_rd_waiting = rst_n && fb_rd_req_valid && !fb_rd_req_ready;
    fb_rd_last = {fb_rd_req_addr, fb_rd_req_id};
    fb_wr_waiting = rst_n && fb_wr_req_valid && !fb_wr_req_ready;
    fb_wr_last = {fb_wr_req_addr, fb_wr_req_data, fb_wr_req_strb, fb_wr_req_id};
  end

  // Feed the L2 port from the page list, between edges so that the drivers see whole requests
  always @(negedge clk) begin
    if (l2_traffic_on && l2_pages.size() > 0 && u_l2.queue_size() < l2_queue_depth) begin
      int page;
      int access;
      page = l2_pages[$urandom_range(l2_pages.size() - 1)];
      access = ((l2_first_line + $urandom_range(l2_line_count - 1)) % 16) * 8 + $urandom_range(7);
      if ($urandom_range(999) < l2_update_permille) begin
        u_l2.update(page, access, 16'($urandom()), 4'($urandom_range(15)));
      end else begin
        u_l2.lookup(page, access);
      end
    end
  end

  // Feed the MMU port with maps and unmaps of idle pages
  always @(negedge clk) begin
    if (mmu_traffic_on && mmu_pages.size() > 0 && u_mmu.port_free() &&
        $urandom_range(mmu_gap - 1) == 0) begin
      int page;
      page = mmu_pages[$urandom_range(mmu_pages.size() - 1)];
      if (!model.page_busy(page)) begin
        if ($urandom_range(999) < mmu_reserved_permille) begin
          void'(u_mmu.send($urandom_range(1) ? 3 : 0, page, $urandom_range(4095), $urandom_range(15)));
        end else if (model.page_state(page) == UNMAPPED) begin
          void'(u_mmu.map(page, $urandom_range(15)));
        end else begin
          void'(u_mmu.unmap(page, model.page_group(page), model.page_context(page)));
        end
      end
    end
  end

  // Feed the fill-turn run with untouched lines, at most TURN_OUTSTANDING unanswered
  bit turn_feed_on;
  bit turn_across_pages;
  int turn_next;

  always @(negedge clk) begin
    while (turn_feed_on && u_l2.in_flight() + u_l2.queue_size() + (u_l2.current != null ? 1 : 0) < TURN_OUTSTANDING) begin
      int page;
      int line;
      page = turn_across_pages ? turn_next % TURN_PAGES : turn_next / 16;
      line = turn_across_pages ? turn_next / TURN_PAGES : turn_next % 16;
      if (page >= TURN_PAGES || line >= 16) begin
        bench_fail($sformatf("bench error: the fill-turn run used all %0d lines of its pages", 16 * TURN_PAGES));
      end
      u_l2.lookup(page, line * 8 + $urandom_range(7));
      turn_next++;
    end
  end

  // Record each read id's requests over the fill-turn window
  bit turn_window_on;
  int turn_requests[32];
  longint turn_first[32];
  longint turn_last[32];
  longint turn_reads;
  int turn_most_reads;

  always @(posedge clk) begin
    if (turn_window_on && rst_n) begin
      if (fb_rd_req_valid && fb_rd_req_ready) begin
        if (turn_requests[fb_rd_req_id] == 0) turn_first[fb_rd_req_id] = cycle;
        turn_last[fb_rd_req_id] = cycle;
        turn_requests[fb_rd_req_id]++;
        turn_reads++;
      end
      if (u_fb.pending_reads() > turn_most_reads) turn_most_reads = u_fb.pending_reads();
    end
  end

  // Wait tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_l2_idle(int limit);
    longint start;
    start = cycle;
    while (!u_l2.idle() || model.unchecked_l2() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%0d L2 operations unanswered and %0d unchecked after %0d cycles",
                             u_l2.in_flight(), model.unchecked_l2(), limit));
      end
    end
  endtask

  task automatic wait_mmu_idle(int limit);
    longint start;
    start = cycle;
    while (!u_mmu.idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%0d MMU requests unanswered after %0d cycles", u_mmu.in_flight(), limit));
      end
    end
  endtask

  task automatic wait_quiet(int limit, int settle = 16);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    wait_l2_idle(limit);
    wait_mmu_idle(limit);
    while (calm < settle) begin
      @(negedge clk);
      if (u_fb.idle() && model.zeroing_groups() == 0 && !fb_rd_req_valid && !fb_wr_req_valid) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (cycle - start > limit) begin
        bench_fail($sformatf("carve-out traffic did not settle within %0d cycles: %0d reads, %0d writes, %0d groups zeroing",
                             limit, u_fb.pending_reads(), u_fb.pending_writes(), model.zeroing_groups()));
      end
    end
  endtask

  // APB tasks
  task automatic apb_write_ok(logic [11:0] address, logic [31:0] data);
    u_apb.write(address, data);
    if (u_apb.cut || u_apb.error) begin
      bench_fail($sformatf("APB write of %08h to 0x%03h ended with PSLVERR", data, address));
    end
  endtask

  task automatic apb_read_ok(logic [11:0] address, output logic [31:0] data);
    u_apb.read(address);
    if (u_apb.cut || u_apb.error) begin
      bench_fail($sformatf("APB read of 0x%03h ended with PSLVERR", address));
    end
    data = u_apb.read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    apb_read_ok(address, value);
    if (value !== expected) begin
      bench_fail($sformatf("%s reads %0d (0x%08h), expected %0d (0x%08h)", name, value, value, expected, expected));
    end
  endtask

  // Core reset, asserted between edges
  task automatic assert_core_reset();
    #(period_ns * 0.37);
    drop_core_reset();
  endtask

  task automatic drop_core_reset();
    rst_n = 0;
    model.reset();
    u_l2.core_reset();
    u_mmu.core_reset();
    ports_may_open = 0;
    l2_rsp_waiting = 0;
    mmu_rsp_waiting = 0;
    fb_rd_waiting = 0;
    fb_wr_waiting = 0;
  endtask

  // Hold rst_n for five pclk cycles, above the specification's four
  task automatic wait_core_reset_width();
    repeat (5) @(posedge pclk);
    wait_cycles(2);
  endtask

  task automatic release_core_reset();
    #(period_ns * 0.21);
    rst_n = 1;
  endtask

  // Start from both resets and read the identity
  task automatic power_on();
    logic [31:0] value;
    rst_n = 0;
    presetn = 0;
    ports_may_open = 0;
    wait_core_reset_width();
    presetn = 1;
    release_core_reset();
    wait_cycles(8);
    apb_read_ok(REG_ID, value);
    if (value[31:16] != 16'h4354 || value[7:0] != REVISION[7:0]) begin
      bench_fail($sformatf("ID reads %08h, expected 4354xx%02h", value, REVISION));
    end
    fill_entries = value[15:8];
    if (fill_entries < 8 || fill_entries > 24) begin
      bench_fail($sformatf("ID gives %0d fill entries, outside 8 to 24", fill_entries));
    end
    u_fb.fill_entries = fill_entries;
    note($sformatf("revision %0d, %0d fill entries", value[7:0], fill_entries));
  endtask

  // Enable the block and wait for READY
  task automatic enable_block(bit zero, int base);
    logic [31:0] value;
    longint start;
    longint write_start;
    bit init_seen;
    bit zero_seen;
    bit first_read;
    apb_write_ok(REG_BASE, base);
    expect_register(REG_BASE, base, "BASE");
    u_fb.base = base;
    u_fb.zeroing = zero;
    write_start = cycle;
    apb_write_ok(REG_CTRL, zero ? 32'h3 : 32'h1);
    ports_closed_until = cycle + 200;
    ports_may_open = 1;
    model.enabled();
    start = cycle;
    init_seen = 0;
    zero_seen = 0;
    first_read = 1;
    forever begin
      apb_read_ok(REG_STATUS, value);

      // Expect INIT_BUSY in the first read, well inside the 256 initialization cycles
      if (first_read && value[2:0] != 3'b010) begin
        bench_fail($sformatf("STATUS reads %08h %0d cycles after the enable write completed, expected INIT_BUSY alone",
                             value, cycle - start));
      end
      first_read = 0;
      if (value[0] && value[2:1] != 2'b00) begin
        bench_fail($sformatf("STATUS reads %08h, READY with a busy flag", value));
      end
      if (value[0] && cycle - write_start < 256) begin
        bench_fail($sformatf("STATUS.READY read %0d cycles after the enable write began, before the 256 initialization cycles",
                             cycle - write_start));
      end
      if (!value[0] && !zero && cycle - start > 256 + 200) begin
        bench_fail($sformatf("STATUS reads %08h %0d cycles after enable without CTRL.ZERO", value, cycle - start));
      end
      if (value[1]) init_seen = 1;
      if (value[2]) zero_seen = 1;
      if (value[0]) break;
      if ((cycle - start) / 16384 != (cycle - start - 80) / 16384) begin
        note($sformatf("STATUS %08h, %0d carve-out writes", value, u_fb.write_count));
      end
      if (cycle - start > 200000) begin
        bench_fail($sformatf("STATUS.READY not set %0d cycles after enable, STATUS %08h", cycle - start, value));
      end
    end
    ports_may_open = 1;
    u_fb.zeroing = 0;
    if (zero && !zero_seen) begin
      bench_fail("STATUS.ZERO_BUSY never seen while the carve-out was zeroed");
    end
    expect_register(REG_CTRL, zero ? 32'h3 : 32'h1, "CTRL");
    if (u_mmu.idle()) begin
      expect_register(REG_FREE, model.free_groups(), "FREE");
    end
    note($sformatf("ready %0d cycles after enable%s", cycle - start, init_seen ? ", INIT_BUSY seen" : ""));
  endtask

  // Map pages and wait for the answers
  task automatic map_pages(int pages[$], int limit);
    foreach (pages[i]) begin
      void'(u_mmu.map(pages[i], pages[i] % 16));
    end
    wait_mmu_idle(limit);
  endtask

  // Check the carve-out after the block has been idle
  task automatic check_carve_out();
    int wrong;
    wrong = 0;
    for (int page = 0; page < 65536; page++) begin
      logic [15:0] entry;
      int group;
      entry = u_fb.index_entry(page);
      group = model.page_group(page);
      if (group >= 0) begin
        if (entry !== {1'b1, 3'b000, 12'(group)}) begin
          if (wrong < 4) note($sformatf("index entry of page 0x%04h is %04h, expected group %0d", page, entry, group));
          wrong++;
        end
      end else if (entry[15] !== 1'b0 || entry[14:12] !== 3'b000) begin
        if (wrong < 4) note($sformatf("index entry of page 0x%04h is %04h, expected unmapped", page, entry));
        wrong++;
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (model.group_state[group] == GROUP_FREE) begin
        for (int line = 0; line < 16; line++) begin
          if (u_fb.tag_line(group, line) !== '0) begin
            if (wrong < 8) note($sformatf("free group %0d line %0d is not zero in the carve-out", group, line));
            wrong++;
          end
        end
      end
    end
    if (wrong > 0) begin
      bench_fail($sformatf("carve-out differs from the model in %0d places", wrong));
    end
  endtask

  // Drain, then compare the carve-out and the counters
  task automatic finish_checks();
    logic [31:0] value;
    logic [31:0] misses;
    l2_traffic_on = 0;
    mmu_traffic_on = 0;
    u_l2.ready_permille = 1000;
    u_l2.hold_ready_low = 0;
    u_mmu.ready_permille = 1000;
    u_fb.hold_writes = 0;
    u_fb.hold_reads = 0;
    note("draining");
    wait_quiet(60000, 1000);
    check_carve_out();
    expect_register(REG_OPS, 32'(model.l2_responses), "OPS");
    expect_register(REG_MAPS, 32'(model.maps_ok), "MAPS");
    expect_register(REG_REFUSED, 32'(model.maps_refused), "REFUSED");
    expect_register(REG_UNMAPS, 32'(model.unmaps_ok), "UNMAPS");
    expect_register(REG_ERR_UNMAP, model.unmaps_refused, "ERR_UNMAP");
    expect_register(REG_ERR_STRAY, model.stray_responses, "ERR_STRAY");
    expect_register(REG_FREE, model.free_groups(), "FREE");
    if (QUOTA) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        expect_register(REG_USAGE + 12'(4 * c), model.usage[c], $sformatf("USAGE[%0d]", c));
      end
    end
    expect_register(REG_LINE_MISSES, 32'(u_fb.line_reads), "LINE_MISSES (line reads at the carve-out)");
    expect_register(REG_INDEX_MISSES, 32'(u_fb.index_reads), "INDEX_MISSES (index reads at the carve-out)");
    apb_read_ok(REG_LINE_MISSES, value);
    apb_read_ok(REG_INDEX_MISSES, misses);
    note($sformatf("%0d L2 operations checked (%0d with more than one allowed answer, %0d passed an earlier one across an unmap), %0d maps, %0d unmaps, %0d index fills, %0d line fills",
                   model.checked_ops, model.uncertain_ops, model.unmap_passes, model.maps_ok, model.unmaps_ok, misses, value));
    note($sformatf("carve-out: %0d reads, %0d writes, at most %0d writes and %0d write ids in flight",
                   u_fb.read_count, u_fb.write_count, u_fb.most_writes_in_flight, u_fb.most_write_ids));
  endtask

  // Set the background traffic
  task automatic traffic(int pages[$], int first_line, int lines, int update_permille);
    l2_pages = pages;
    l2_first_line = first_line;
    l2_line_count = lines;
    l2_update_permille = update_permille;
    l2_traffic_on = 1;
  endtask

  function automatic void clear_carve_out();
    for (int i = 0; i < CARVE_OUT_WORDS; i++) begin
      u_fb.memory[i] = '0;
    end
  endfunction

  // Count hits offered back to back over MIX_WINDOW cycles, with no fill allowed
  int mix_rates[$];

  task automatic measure_mix(string name, int pages[$], int update_permille, inout int next_page, output int rate);
    logic [31:0] index_before;
    logic [31:0] line_before;
    logic [31:0] index_after;
    logic [31:0] line_after;
    longint ops_start;
    longint maps_start;
    longint ops;
    longint maps;
    apb_read_ok(REG_INDEX_MISSES, index_before);
    apb_read_ok(REG_LINE_MISSES, line_before);
    note($sformatf("hits with %s, back to back, a map every 16 cycles", name));
    u_l2.set_rate(1, 1);
    u_mmu.set_rate(1, 16);
    for (int i = 0; i < (MIX_WINDOW + 400) / 16; i++) begin
      void'(u_mmu.map(next_page, next_page % 16));
      next_page++;
    end
    l2_queue_depth = 8;
    traffic(pages, 0, 16, update_permille);
    wait_cycles(200);

    // Measure
    ops_start = u_l2.response_count;
    maps_start = model.maps_ok;
    wait_cycles(MIX_WINDOW);
    ops = u_l2.response_count - ops_start;
    maps = model.maps_ok - maps_start;
    rate = int'((ops * 1000 + MIX_WINDOW / 2) / MIX_WINDOW);
    mix_rates.push_back(rate);
    note($sformatf("%s: %0d operations and %0d maps in %0d cycles", name, ops, maps, MIX_WINDOW));

    // Stop and check that the window had no fill
    l2_traffic_on = 0;
    u_mmu.flush();
    wait_l2_idle(4000);
    wait_mmu_idle(4000);
    apb_read_ok(REG_INDEX_MISSES, index_after);
    apb_read_ok(REG_LINE_MISSES, line_after);
    if (index_after != index_before || line_after != line_before) begin
      bench_fail($sformatf("the working set missed with %s: %0d index fills, %0d line fills",
                           name, index_after - index_before, line_after - line_before));
    end
  endtask

  // workload: hits at 0.9 a cycle and a map every 16 cycles
  task automatic run_workload();
    int pages[$];
    longint ops_start;
    longint maps_start;
    longint window_start;
    longint ops_window;
    longint maps_window;
    logic [31:0] index_before;
    logic [31:0] line_before;
    logic [31:0] index_after;
    logic [31:0] line_after;
    int hit_rate;
    int map_rate;
    int next_page;
    int lowest;
    string mix_names[3];
    string mix_figures[3];
    int mix_permille[3];
    cycle_limit = 110000;
    u_fb.set_delays(30, 50, 30, 50);
    enable_block(0, 28'h0100000);

    // Map the working set
    note("mapping 128 pages");
    for (int page = 0; page < 128; page++) pages.push_back(page);
    map_pages(pages, 4000);

    // Warm both caches
    note("warming 2048 lines");
    for (int page = 0; page < 128; page++) begin
      for (int line = 0; line < 16; line++) begin
        if (line % 4 == page % 4) begin
          u_l2.update(page, line * 8 + $urandom_range(7), 16'($urandom()), 4'hf);
        end else begin
          u_l2.lookup(page, line * 8 + $urandom_range(7));
        end
      end
    end
    wait_l2_idle(40000);

    // Measure back-to-back hits in three mixes, with a map of a new page every 16 cycles
    u_fb.set_delays(390, 410, 390, 410);
    u_mmu.check_bound = 1;
    next_page = 128;
    mix_names = '{"lookups only", "half updates", "updates only"};
    mix_figures = '{"lookups", "half_updates", "updates"};
    mix_permille = '{0, 500, 1000};
    lowest = 1 << 30;
    foreach (mix_names[m]) begin
      int rate;
      measure_mix(mix_names[m], pages, mix_permille[m], next_page, rate);
      $display("FIGURE hit_ops_per_kcycle_%s %0d", mix_figures[m], rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE hit_ops_per_kcycle %0d", lowest);
    if (lowest < 900) begin
      string slow;
      slow = "";
      foreach (mix_names[m]) begin
        if (mix_rates[m] < 900) slow = {slow, slow == "" ? "" : ", ", $sformatf("%0d with %s", mix_rates[m], mix_names[m])};
      end
      bench_fail($sformatf("hit throughput below 900 operations per 1,000 cycles: %s", slow));
    end

    // Run hits and maps with a 400-cycle carve-out, the power workload
    note("hits at 0.9 a cycle, a map every 16 cycles, carve-out round trip 400 cycles");
    u_l2.set_rate(9, 10);
    u_mmu.set_rate(1, 16);
    for (int i = 0; i < 3200; i++) begin
      void'(u_mmu.map(128 + (i % 128) + 256 * (4 + i / 128), i % 16));
    end
    l2_queue_depth = 8;
    traffic(pages, 0, 16, 250);
    wait_cycles(1500);
    apb_read_ok(REG_INDEX_MISSES, index_before);
    apb_read_ok(REG_LINE_MISSES, line_before);
    wait_cycles(100);

    // Measure
    window_start = cycle;
    ops_start = u_l2.response_count;
    maps_start = model.maps_ok;
    note($sformatf("measuring over %0d cycles", WORKLOAD_WINDOW));
    for (int step = 0; step < 8; step++) begin
      wait_cycles(WORKLOAD_WINDOW / 8);
      note($sformatf("%0d operations and %0d maps so far", u_l2.response_count - ops_start, model.maps_ok - maps_start));
    end
    ops_window = u_l2.response_count - ops_start;
    maps_window = model.maps_ok - maps_start;
    wait_cycles(100);
    apb_read_ok(REG_INDEX_MISSES, index_after);
    apb_read_ok(REG_LINE_MISSES, line_after);
    hit_rate = int'((ops_window * 1000 + WORKLOAD_WINDOW / 2) / WORKLOAD_WINDOW);
    map_rate = int'((maps_window * 1000 + WORKLOAD_WINDOW / 2) / WORKLOAD_WINDOW);
    note($sformatf("%0d operations per 1,000 cycles offered at 0.9 a cycle", hit_rate));
    $display("FIGURE map_ops_per_kcycle %0d", map_rate);
    note($sformatf("%0d operations and %0d maps in %0d cycles", ops_window, maps_window, WORKLOAD_WINDOW));
    if (index_after != index_before || line_after != line_before) begin
      bench_fail($sformatf("the working set missed during the window: %0d index fills, %0d line fills",
                           index_after - index_before, line_after - line_before));
    end

    // Stop and check
    l2_traffic_on = 0;
    u_mmu.flush();
    u_l2.set_rate(1, 1);
    u_mmu.set_rate(1, 1);
    u_fb.set_delays(20, 40, 20, 40);
    finish_checks();
  endtask

  // latency: single uncontended hits
  task automatic check_register_map();
    logic [31:0] value;
    note("register reset values and map");
    expect_register(REG_CTRL, 0, "CTRL");
    expect_register(REG_STATUS, 0, "STATUS");
    expect_register(REG_BASE, 0, "BASE");
    expect_register(REG_FREE, 0, "FREE");
    expect_register(REG_ERR_STRAY, 0, "ERR_STRAY");
    expect_register(REG_ERR_UNMAP, 0, "ERR_UNMAP");
    expect_register(REG_OPS, 0, "OPS");
    expect_register(REG_INDEX_MISSES, 0, "INDEX_MISSES");
    expect_register(REG_LINE_MISSES, 0, "LINE_MISSES");
    expect_register(REG_MAPS, 0, "MAPS");
    expect_register(REG_REFUSED, 0, "REFUSED");
    expect_register(REG_UNMAPS, 0, "UNMAPS");

    // Ignore the low address bits
    apb_read_ok(REG_ID | 12'h003, value);
    if (value[31:16] != 16'h4354) begin
      bench_fail($sformatf("ID at offset 0x003 reads %08h", value));
    end

    // Refuse addresses outside the map
    u_apb.read(12'h01C);
    if (!u_apb.error || u_apb.read_data != 0) begin
      bench_fail($sformatf("read of unmapped offset 0x01C: PSLVERR %0d, data %08h", u_apb.error, u_apb.read_data));
    end
    u_apb.write(12'h7F0, 32'hffff_ffff);
    if (!u_apb.error) begin
      bench_fail("write to unmapped offset 0x7F0 ended without PSLVERR");
    end
    if (!QUOTA) begin
      u_apb.read(REG_SHARE);
      if (!u_apb.error || u_apb.read_data != 0) begin
        bench_fail("SHARE[0] answers in revision A");
      end
      u_apb.write(REG_USAGE, 32'h1);
      if (!u_apb.error) begin
        bench_fail("write to USAGE[0] ended without PSLVERR in revision A");
      end
    end

    // Run accesses back to back with apb_psel held between them
    note("back-to-back APB accesses");
    u_apb.keep_select = 1;
    u_apb.write(REG_BASE, 28'h0000770);
    u_apb.read(REG_BASE);
    if (u_apb.error || u_apb.read_data != 28'h0000770) begin
      bench_fail($sformatf("back-to-back read of BASE after its write: PSLVERR %0d, data %08h", u_apb.error, u_apb.read_data));
    end
    u_apb.read(REG_ID);
    if (u_apb.error || u_apb.read_data[31:16] != 16'h4354) begin
      bench_fail($sformatf("back-to-back read of ID: PSLVERR %0d, data %08h", u_apb.error, u_apb.read_data));
    end
    u_apb.read(12'h01C);
    if (!u_apb.error || u_apb.read_data != 0) begin
      bench_fail($sformatf("back-to-back read of unmapped offset 0x01C: PSLVERR %0d, data %08h", u_apb.error, u_apb.read_data));
    end
    u_apb.keep_select = 0;
    u_apb.write(REG_BASE, 28'h0000000);
    expect_register(REG_BASE, 0, "BASE");

    // Leave read-only registers alone
    apb_write_ok(REG_ID, 32'h0);
    apb_write_ok(REG_FREE, 32'h5);
    apb_write_ok(REG_OPS, 32'h7);
    apb_read_ok(REG_ID, value);
    if (value[31:16] != 16'h4354) begin
      bench_fail($sformatf("ID reads %08h after a write", value));
    end
    expect_register(REG_FREE, 0, "FREE after a write");
    expect_register(REG_OPS, 0, "OPS after a write");
    if (QUOTA) begin
      apb_write_ok(REG_USAGE, 32'h9);
      expect_register(REG_USAGE, 0, "USAGE[0] after a write");
    end
  endtask

  task automatic run_latency();
    int pages[$];
    longint start;
    cycle_limit = 40000;
    u_fb.set_delays(20, 30, 20, 30);
    check_register_map();
    enable_block(0, 28'h0000000);

    // Ignore BASE and a cleared ENABLE after enable
    apb_write_ok(REG_BASE, 28'h0123450);
    apb_write_ok(REG_CTRL, 32'h0);
    expect_register(REG_BASE, 0, "BASE written after enable");
    expect_register(REG_CTRL, 1, "CTRL written with 0 after enable");
    for (int i = 0; i < 16; i++) pages.push_back(i * 17);
    map_pages(pages, 2000);

    // Warm four lines of each page
    foreach (pages[i]) begin
      for (int line = 0; line < 4; line++) begin
        u_l2.lookup(pages[i], line * 8);
      end
    end
    wait_l2_idle(10000);
    wait_quiet(10000);

    // Send single hits
    note("single hits");
    u_l2.clear_latency();
    u_l2.measure_latency = 1;
    for (int i = 0; i < 48; i++) begin
      int page;
      int access;
      page = pages[$urandom_range(15)];
      access = $urandom_range(3) * 8 + $urandom_range(7);
      if (i % 3 == 2) begin
        u_l2.update(page, access, 16'($urandom()), 4'($urandom_range(15)));
      end else begin
        u_l2.lookup(page, access);
      end
      wait_l2_idle(200);
      wait_cycles(6);
    end
    u_l2.measure_latency = 0;
    $display("FIGURE hit_latency_cycles %0d", u_l2.latency_max);
    note($sformatf("hit latency %0d to %0d cycles over %0d hits", u_l2.latency_min, u_l2.latency_max, u_l2.latency_count));
    if (u_l2.latency_min != 5 || u_l2.latency_max != 5) begin
      bench_fail($sformatf("uncontended hit latency %0d to %0d cycles, the specification gives 5",
                           u_l2.latency_min, u_l2.latency_max));
    end

    // Send back-to-back lookups
    start = cycle;
    for (int i = 0; i < 64; i++) begin
      u_l2.lookup(pages[i % 16], (i % 4) * 8 + (i / 16));
    end
    wait_l2_idle(2000);
    note($sformatf("64 back-to-back hits answered in %0d cycles", cycle - start));
    finish_checks();
  endtask

  // random: mixed traffic, misses and back-pressure everywhere
  task automatic run_random();
    int active[$];
    int fillers[$];
    int batch[$];
    int base;
    cycle_limit = 70000;
    base = $urandom_range(28'h0fff000) & 28'hffffff0;
    u_fb.set_delays($urandom_range(5, 40), $urandom_range(60, 400), $urandom_range(5, 40), $urandom_range(60, 400));
    u_fb.set_ready($urandom_range(600, 1000), $urandom_range(600, 1000));
    u_fb.late_read_data = $urandom_range(1);
    u_l2.ready_permille = $urandom_range(600, 950);
    u_mmu.ready_permille = $urandom_range(500, 1000);
    if (seed % 3 == 0) begin
      u_fb.set_delays(2, $urandom_range(8, 40), 2, $urandom_range(8, 40));
      u_l2.ready_permille = 1000;
    end
    note($sformatf("base 0x%07h, read delay %0d-%0d, write delay %0d-%0d, l2_rsp_ready %0d permille",
                   base, u_fb.read_delay_min, u_fb.read_delay_max, u_fb.write_delay_min, u_fb.write_delay_max,
                   u_l2.ready_permille));
    enable_block(0, base);

    // Give active pages groups that meet in line sets
    for (int k = 0; k < 40; k++) active.push_back((k % 5) | ((k / 5) << 8) | ((seed & 15) << 12));
    for (int k = 0; k < 100; k++) fillers.push_back(16'h0080 + k);
    note("mapping pages whose groups share line sets");
    batch = active[0:13];
    map_pages(batch, 4000);
    batch = fillers[0:49];
    map_pages(batch, 4000);
    batch = active[14:27];
    map_pages(batch, 4000);
    batch = fillers[50:99];
    map_pages(batch, 4000);
    batch = active[28:39];
    map_pages(batch, 4000);

    // Mixed traffic with maps and unmaps
    note("mixed traffic");
    u_l2.set_rate(7, 10);
    l2_queue_depth = 4;
    traffic(active, $urandom_range(15), 4, 500);
    if (seed % 3 == 0) begin
      u_l2.set_rate(1, 1);
      l2_line_count = 2;
      l2_update_permille = 700;
    end
    mmu_pages = active;
    mmu_gap = 24;
    mmu_reserved_permille = 30;
    mmu_traffic_on = 1;
    for (int step = 0; step < 16; step++) begin
      wait_cycles(1000);
      if (step % 4 == 3) begin
        u_l2.hold_ready_low = 1;
        wait_cycles($urandom_range(20, 200));
        u_l2.hold_ready_low = 0;
      end
      if (step == 8) begin
        l2_first_line = $urandom_range(15);
        l2_line_count = 16;
      end
      note($sformatf("%0d operations answered, %0d maps, %0d unmaps", u_l2.response_count, model.maps_ok, model.unmaps_ok));
    end
    finish_checks();
  endtask

  // pool: exhaustion, refusal, quotas and reuse of a zeroed group
  task automatic fill_pool(int first_page);
    int count;
    mmu_op last;
    count = model.free_groups() + model.zeroing_groups();
    note($sformatf("mapping %0d pages until the pool is empty", count + 1));
    for (int i = 0; i <= count; i++) begin
      last = u_mmu.map(first_page + i, i % 16);
    end
    wait_mmu_idle(40000);
    if (last.response[15:12] != STATUS_UNCOMPRESSED) begin
      bench_fail($sformatf("map beyond the pool answered %04h, expected UNCOMPRESSED", last.response));
    end
  endtask

  task automatic run_pool();
    int pages[$];
    logic [31:0] value;
    mmu_op op;
    int victim;
    int victim_group;
    int newcomer;
    cycle_limit = 120000;
    u_fb.set_delays(10, 30, 10, 30);
    enable_block(0, 28'h0040000);
    u_mmu.check_bound = 1;

    // Quota refusal
    if (QUOTA) begin
      note("quotas");
      for (int c = 0; c < CONTEXTS; c++) begin
        expect_register(REG_SHARE + 12'(4 * c), 4096, $sformatf("SHARE[%0d]", c));
        expect_register(REG_USAGE + 12'(4 * c), 0, $sformatf("USAGE[%0d]", c));
      end
      apb_write_ok(REG_SHARE + 12'(4 * 3), 5);
      model.share_written(3, 5, cycle);
      for (int i = 0; i < 6; i++) op = u_mmu.map(16'hf000 + i, 3);
      wait_mmu_idle(2000);
      if (op.response[15:12] != STATUS_UNCOMPRESSED) begin
        bench_fail("sixth map of context 3 with share 5 was not refused");
      end
      expect_register(REG_USAGE + 12'(4 * 3), 5, "USAGE[3]");
      void'(u_mmu.unmap(16'hf000, model.page_group(16'hf000), 3));
      wait_mmu_idle(2000);
      expect_register(REG_USAGE + 12'(4 * 3), 4, "USAGE[3]");
      op = u_mmu.map(16'hf006, 3);
      void'(u_mmu.map(16'hf007, 3));
      wait_mmu_idle(2000);
      expect_register(REG_USAGE + 12'(4 * 3), 5, "USAGE[3]");
      apb_write_ok(REG_SHARE + 12'(4 * 3), 2);
      model.share_written(3, 2, cycle);
      expect_register(REG_SHARE + 12'(4 * 3), 2, "SHARE[3]");
      void'(u_mmu.map(16'hf008, 3));
      void'(u_mmu.unmap(16'hf001, model.page_group(16'hf001), 7));
      void'(u_mmu.map(16'hf009, 4));
      wait_mmu_idle(2000);
      expect_register(REG_USAGE + 12'(4 * 3), 5, "USAGE[3]");
      expect_register(REG_USAGE + 12'(4 * 7), 0, "USAGE[7]");
      apb_write_ok(REG_SHARE + 12'(4 * 3), 4096);
      model.share_written(3, 4096, cycle);

      // Refuse every map of a context whose share is 0, and keep the share field to 13 bits
      apb_write_ok(REG_SHARE + 12'(4 * 9), 0);
      model.share_written(9, 0, cycle);
      expect_register(REG_SHARE + 12'(4 * 9), 0, "SHARE[9]");
      op = u_mmu.map(16'hf010, 9);
      wait_mmu_idle(2000);
      if (op.response[15:12] != STATUS_UNCOMPRESSED) begin
        bench_fail($sformatf("map of context 9 with share 0 answered %04h", op.response));
      end
      expect_register(REG_USAGE + 12'(4 * 9), 0, "USAGE[9] with share 0");
      apb_write_ok(REG_SHARE + 12'(4 * 9), 32'hffff_ffff);
      model.share_written(9, 8191, cycle);
      apb_read_ok(REG_SHARE + 12'(4 * 9), value);
      if (value[12:0] != 13'h1fff) begin
        bench_fail($sformatf("SHARE[9] reads %08h after a write of all ones", value));
      end

      // Count usage of several contexts exactly
      for (int i = 0; i < 7; i++) void'(u_mmu.map(16'hf020 + i, 10 + (i % 3)));
      wait_mmu_idle(2000);
      expect_register(REG_USAGE + 12'(4 * 10), 3, "USAGE[10]");
      expect_register(REG_USAGE + 12'(4 * 11), 2, "USAGE[11]");
      expect_register(REG_USAGE + 12'(4 * 12), 2, "USAGE[12]");
      expect_register(REG_USAGE + 12'(4 * 9), 0, "USAGE[9]");
      apb_write_ok(REG_SHARE + 12'(4 * 9), 4096);
      model.share_written(9, 4096, cycle);
      wait_quiet(4000);
    end

    // Exhaust the pool
    fill_pool(16'h1000);
    expect_register(REG_FREE, 0, "FREE");

    // Unmap uncached pages mixed with maps while the pool is full
    note("unmaps of uncached pages mixed with maps, responses within 64 cycles");
    for (int i = 0; i < 48; i++) begin
      int page;
      page = 16'h1000 + i * 3;
      if (model.page_group(page) >= 0) begin
        void'(u_mmu.unmap(page, model.page_group(page), model.page_context(page)));
      end
      void'(u_mmu.map(16'h2000 + i, i % 16));
    end
    wait_mmu_idle(10000);
    wait_quiet(10000);
    note($sformatf("longest MMU response %0d cycles", u_mmu.latency_max));

    // Refuse an unmap that names the wrong group
    note("unmap with a wrong group");
    fill_pool(16'h2100);
    void'(u_mmu.unmap(16'h1000 + 4, model.page_group(16'h1000 + 4), model.page_context(16'h1000 + 4)));
    wait_quiet(4000);
    newcomer = 16'h2200;
    void'(u_mmu.map(newcomer, 2));
    wait_mmu_idle(2000);
    if (model.page_group(newcomer) < 0) begin
      bench_fail("map after a completed unmap was refused with a group back in the pool");
    end
    op = u_mmu.unmap(newcomer, (model.page_group(newcomer) + 1) % GROUPS, 2);
    op.expect_error = 1;
    wait_mmu_idle(2000);
    expect_register(REG_ERR_UNMAP, 1, "ERR_UNMAP");

    // Reuse one group after states, evictions and an unmap
    victim = 16'h1000 + 10;
    victim_group = model.page_group(victim);
    note($sformatf("states written to group %0d, evicted and unmapped, then mapped again", victim_group));
    for (int line = 0; line < 16; line++) begin
      for (int quad = 0; quad < 8; quad += 3) begin
        u_l2.update(victim, line * 8 + quad, 16'h9abc ^ 16'(line * 8 + quad), 4'hf);
      end
    end
    wait_l2_idle(20000);
    u_fb.hold_writes = 1;
    for (int other = 1; other <= 2; other++) begin
      int owner;
      owner = model.find_owner((victim_group + 64 * other) % GROUPS);
      for (int line = 0; line < 8; line++) begin
        u_l2.lookup(owner, line * 8);
      end
    end
    wait_cycles(300);
    void'(u_mmu.unmap(victim, victim_group, model.page_context(victim)));
    wait_mmu_idle(2000);
    op = u_mmu.map(16'h2280, 5);
    wait_mmu_idle(2000);
    if (op.response[15:12] != STATUS_UNCOMPRESSED) begin
      bench_fail("map answered OK while the only unmapped group still had unacknowledged zero lines");
    end
    expect_register(REG_FREE, 0, "FREE while the zero lines are unacknowledged");
    note($sformatf("%0d writes held, releasing youngest first", u_fb.pending_writes()));
    u_fb.order = u_fb.ORDER_YOUNGEST;
    u_fb.hold_writes = 0;
    wait_quiet(20000);
    u_fb.order = u_fb.ORDER_RANDOM;
    expect_register(REG_FREE, 1, "FREE");
    newcomer = 16'h2300;
    void'(u_mmu.map(newcomer, 5));
    wait_mmu_idle(2000);
    if (model.page_group(newcomer) != victim_group) begin
      bench_fail($sformatf("the only free group is %0d, but the map got %0d", victim_group, model.page_group(newcomer)));
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int access = 0; access < 128; access++) begin
        u_l2.lookup(newcomer, access);
      end
      wait_l2_idle(20000);
    end

    // Free some groups and take them again
    note("unmap 64 pages and map them again");
    for (int i = 0; i < 64; i++) begin
      int page;
      page = 16'h1400 + i;
      void'(u_mmu.unmap(page, model.page_group(page), model.page_context(page)));
    end
    wait_quiet(20000);
    expect_register(REG_FREE, 64, "FREE");
    fill_pool(16'h2400);
    expect_register(REG_FREE, 0, "FREE");
    finish_checks();
  endtask

  // resets: each reset alone in mid-traffic
  task automatic run_resets();
    int pages[$];
    logic [31:0] value;
    longint responses;
    longint start;
    cycle_limit = 60000;
    u_fb.set_delays(60, 200, 60, 200);

    // APB reset in the middle of a write, before enable
    note("APB reset in the middle of a BASE write");
    fork
      u_apb.write(REG_BASE, 28'h0abcde0);
    join_none
    @(posedge pclk);
    @(posedge pclk);
    @(posedge pclk);
    #(2.3);
    presetn = 0;
    wait (!u_apb.busy);
    repeat (3) @(posedge pclk);
    #(4.1);
    presetn = 1;
    u_apb.read(REG_BASE);
    if (u_apb.error || u_apb.cut) begin
      bench_fail("APB access in the first pclk cycle after the APB reset failed");
    end
    if (u_apb.read_data != 0 && u_apb.read_data != 28'h0abcde0) begin
      bench_fail($sformatf("BASE reads %07h after the cut write", u_apb.read_data));
    end
    apb_write_ok(REG_BASE, 28'h0012340);
    wait_cycles(300);
    expect_register(REG_BASE, 28'h0012340, "BASE after a cut write and a later one");

    // Traffic
    enable_block(0, 28'h0012340);
    for (int i = 0; i < 24; i++) pages.push_back(i * 5);
    map_pages(pages, 4000);
    u_l2.ready_permille = 800;
    u_l2.set_rate(6, 10);
    l2_queue_depth = 4;
    traffic(pages, 0, 8, 400);
    mmu_pages = pages;
    mmu_gap = 40;
    mmu_reserved_permille = 0;
    mmu_traffic_on = 1;
    wait_cycles(3000);

    // APB reset in mid-traffic
    note("APB reset in the middle of a write during traffic");
    responses = u_l2.response_count;
    fork
      if (QUOTA) u_apb.write(REG_SHARE + 12'(4 * 5), 4000);
      else u_apb.write(REG_CTRL, 32'h0);
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #(1.7);
    presetn = 0;
    wait (!u_apb.busy);
    repeat (4) @(posedge pclk);
    #(6.3);
    presetn = 1;
    u_apb.read(REG_STATUS);
    if (u_apb.error || u_apb.cut || u_apb.read_data[0] != 1'b1) begin
      bench_fail($sformatf("STATUS access in the first pclk cycle after the APB reset: error %0d, data %08h",
                           u_apb.error, u_apb.read_data));
    end
    if (u_l2.response_count == responses) begin
      bench_fail("L2 traffic stopped during the APB reset");
    end
    if (QUOTA) begin
      apb_read_ok(REG_SHARE + 12'(4 * 5), value);
      if (value != 4096 && value != 4000) begin
        bench_fail($sformatf("SHARE[5] reads %0d after the cut write", value));
      end
      apb_write_ok(REG_SHARE + 12'(4 * 5), 4096);
      wait_cycles(300);
      expect_register(REG_SHARE + 12'(4 * 5), 4096, "SHARE[5] after a cut write and a later one");
    end else begin
      expect_register(REG_CTRL, 1, "CTRL");
    end
    wait_cycles(1000);

    // Core reset in mid-traffic, part way through a cycle in which a map and an L2 request are presented
    note("core reset in mid-traffic while a map and an L2 request are presented");
    mmu_traffic_on = 0;
    start = cycle;
    forever begin
      if (u_mmu.port_free()) void'(u_mmu.map(16'h4400 + int'(cycle - start), 2));
      @(posedge clk);
      #(period_ns * 0.37);
      if (mmu_req_valid && mmu_req_ready && l2_req_valid && l2_req_ready) break;
      if (cycle - start > 2000) begin
        bench_fail("bench error: no cycle with a map and an L2 request presented and both ports ready");
      end
    end
    note($sformatf("rst_n falls with the map of page 0x%04h and L2 request id %0d presented", mmu_req_data[15:0], l2_req_data[7:0]));
    drop_core_reset();
    l2_traffic_on = 0;
    u_l2.flush();
    u_mmu.flush();
    wait_core_reset_width();
    clear_carve_out();
    u_l2.lookup(pages[3], 17);
    void'(u_mmu.map(16'h4321, 1));
    wait_cycles(5);
    release_core_reset();
    u_apb.read(REG_STATUS);
    if (!u_apb.error && u_apb.read_data != 0) begin
      bench_fail($sformatf("STATUS reads %08h right after core reset", u_apb.read_data));
    end
    wait_cycles(40);
    expect_register(REG_CTRL, 0, "CTRL after core reset");
    expect_register(REG_STATUS, 0, "STATUS after core reset");
    expect_register(REG_BASE, 0, "BASE after core reset");
    expect_register(REG_FREE, 0, "FREE after core reset");
    expect_register(REG_OPS, 0, "OPS after core reset");
    expect_register(REG_MAPS, 0, "MAPS after core reset");
    expect_register(REG_ERR_STRAY, 0, "ERR_STRAY after core reset");

    // Core reset just after an APB write has entered its access phase
    note("core reset at the start of a BASE write");
    fork
      u_apb.write(REG_BASE, 28'h0055550);
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #(1.1);
    if (!u_apb.busy || !apb_penable) begin
      bench_fail("bench error: the BASE write was not in its access phase at the core reset");
    end
    assert_core_reset();
    wait_core_reset_width();
    release_core_reset();
    wait (!u_apb.busy);
    if (!u_apb.error) begin
      bench_fail($sformatf("APB write whose access phase began 1 ns before rst_n fell ended %0d pclk cycles later without PSLVERR",
                           u_apb.wait_cycles));
    end
    repeat (4) @(posedge pclk);
    expect_register(REG_BASE, 0, "BASE after a write cut by core reset");
    wait_cycles(300);
    expect_register(REG_BASE, 0, "BASE after a write cut by core reset");

    // Core reset later in an APB write, where either ending is allowed
    note("core reset in the middle of a BASE write");
    fork
      u_apb.write(REG_BASE, 28'h0066660);
    join_none
    @(posedge pclk);
    @(posedge pclk);
    @(posedge pclk);
    #(1.1);
    if (!u_apb.busy || !apb_penable) begin
      bench_fail("bench error: the BASE write was not in its access phase at the core reset");
    end
    assert_core_reset();
    wait_core_reset_width();
    release_core_reset();
    wait (!u_apb.busy);
    note($sformatf("the cut write ended %0d pclk cycles into its access phase, %s", u_apb.wait_cycles,
                   u_apb.error ? "with PSLVERR" : "normally"));
    repeat (4) @(posedge pclk);
    expect_register(REG_BASE, 0, "BASE after a write cut by core reset");
    wait_cycles(300);
    expect_register(REG_BASE, 0, "BASE after a write cut by core reset");

    // Core reset at each point of a BASE read
    note("core reset at 33 points of a BASE read");
    for (int step = 0; step < 33; step++) begin
      logic [27:0] written;
      written = 28'h0077700 + 28'(step * 16);
      apb_write_ok(REG_BASE, written);
      fork
        u_apb.read(REG_BASE);
      join_none
      @(posedge pclk);
      #(1.0 + 2.5 * step);
      assert_core_reset();
      wait_core_reset_width();
      release_core_reset();
      wait (!u_apb.busy);
      if (u_apb.error && u_apb.read_data != 0) begin
        bench_fail($sformatf("BASE read cut by a core reset %0.1f ns into it ended with PSLVERR and data %08h, expected 0",
                             1.0 + 2.5 * step, u_apb.read_data));
      end
      if (!u_apb.error && u_apb.read_data != 32'(written)) begin
        bench_fail($sformatf("BASE read cut by a core reset %0.1f ns into it ended normally with %08h, expected %08h",
                             1.0 + 2.5 * step, u_apb.read_data, written));
      end
      repeat (5) @(posedge pclk);
    end

    // Re-enable; the waiting requests transfer in the first ready cycle
    note("enable again; requests wait at the ports");
    enable_block(0, 0);
    wait_l2_idle(2000);
    wait_mmu_idle(2000);
    if (model.page_group(16'h4321) != 0) begin
      bench_fail($sformatf("first map after core reset got group %0d, expected 0", model.page_group(16'h4321)));
    end
    map_pages(pages, 4000);
    traffic(pages, 0, 8, 400);
    mmu_traffic_on = 1;
    wait_cycles(3000);
    finish_checks();
  endtask

  // Index replacement: every step runs alone and the index reads must match the set model
  index_set_model index_sets[int];

  function automatic index_set_model index_set_of(int page);
    if (!index_sets.exists(page & 255)) begin
      index_sets[page & 255] = new();
    end
    return index_sets[page & 255];
  endfunction

  task automatic expect_index_reads(string step, int expected[$]);
    string seen;
    string wanted;
    bit same;
    seen = "";
    wanted = "";
    foreach (u_fb.index_read_log[i]) seen = {seen, $sformatf(" %0d", u_fb.index_read_log[i])};
    foreach (expected[i]) wanted = {wanted, $sformatf(" %0d", expected[i])};
    same = u_fb.index_read_log.size() == expected.size();
    foreach (expected[i]) begin
      if (same && u_fb.index_read_log[i] != expected[i]) same = 0;
    end
    if (!same) begin
      bench_fail($sformatf("%s read index words {%s } from the carve-out, expected {%s }",
                           step, seen, wanted));
    end
    u_fb.index_read_log.delete();
  endtask

  task automatic index_lookup(int page);
    index_set_model set;
    int expected[$];
    set = index_set_of(page);
    u_fb.index_read_log.delete();
    if (set.lookup(page, model.page_group(page) >= 0)) expected.push_back(page >> 3);
    u_l2.lookup(page, (page >> 8) & 127);
    wait_quiet(4000);
    expect_index_reads($sformatf("lookup of page 0x%04h, set now %s", page, set.describe()), expected);
  endtask

  task automatic index_map(int page);
    index_set_model set;
    int expected[$];
    set = index_set_of(page);
    u_fb.index_read_log.delete();
    set.map(page);
    void'(u_mmu.map(page, 6));
    wait_mmu_idle(2000);
    if (!u_fb.hold_writes) begin
      wait_quiet(4000);
      set.acknowledge();
    end
    expect_index_reads($sformatf("map of page 0x%04h", page), expected);
  endtask

  task automatic index_unmap(int page, bit wrong_group);
    mmu_op op;
    index_set_model set;
    int expected[$];
    set = index_set_of(page);
    u_fb.index_read_log.delete();
    if (wrong_group) begin
      if (set.find(page) < 0) begin
        bench_fail($sformatf("bench error: page 0x%04h is not cached for the wrong-group unmap", page));
      end
      op = u_mmu.unmap(page, (model.page_group(page) + 2048) % GROUPS, 6);
      op.expect_error = 1;
    end else begin
      set.unmap(page);
      op = u_mmu.unmap(page, model.page_group(page), 6);
    end
    wait_quiet(4000);
    expect_index_reads($sformatf("%s unmap of page 0x%04h", wrong_group ? "wrong-group" : "", page), expected);
  endtask

  task automatic run_index_replacement();
    int set;
    int m[10];
    int u[3];
    set = 16'h00e7;
    for (int k = 0; k < 10; k++) m[k] = ((16'h41 + k) << 8) | set;
    for (int k = 0; k < 3; k++) u[k] = ((16'h51 + k) << 8) | set;
    note("index replacement in one set, every step alone");
    wait_quiet(4000);

    // Fill ways from the lowest invalid one, then replace clean ways from the pointer
    for (int k = 0; k < 3; k++) index_map(m[k]);
    for (int k = 0; k < 3; k++) index_lookup(m[k]);
    index_lookup(u[0]);
    index_lookup(u[0]);
    index_lookup(u[1]);
    index_lookup(m[0]);
    index_lookup(m[1]);
    index_lookup(u[0]);
    index_lookup(m[2]);

    // Unmap a cached page, refuse cached pages with a wrong group
    index_unmap(m[2], 0);
    index_lookup(m[2]);
    index_unmap(m[1], 1);
    index_unmap(m[0], 1);
    index_lookup(m[1]);
    index_lookup(m[0]);

    // Maps drop unmapped entries first
    index_map(m[3]);
    index_map(m[4]);
    for (int k = 0; k < 5; k++) begin
      if (k != 2) index_lookup(m[k]);
    end
    index_lookup(u[2]);
    index_lookup(m[3]);

    // Dirty ways are never replaced; a map finding four dirty ways is not cached
    note("maps into one set with write responses held");
    u_fb.hold_writes = 1;
    for (int k = 5; k < 10; k++) index_map(m[k]);
    wait_cycles(40);
    u_fb.hold_writes = 0;
    wait_quiet(4000);
    index_set_of(set).acknowledge();
    index_lookup(m[9]);
    index_lookup(m[0]);
    for (int k = 5; k < 10; k++) index_lookup(m[k]);
  endtask

  // Let a map's acknowledgement meet an index install of the same set at every offset
  task automatic run_dirty_clear_sweep();
    note("map acknowledgements meeting index installs in one set");
    u_fb.set_delays(1, 1, 1, 1);
    for (int offset = -4; offset < 12; offset++) begin
      int set;
      int first;
      int held;
      int probe[4];
      int expected[$];
      set = 16'h00c0 + offset + 4;
      first = (16'h41 << 8) | set;
      held = (16'h42 << 8) | set;
      for (int k = 0; k < 4; k++) probe[k] = ((16'h51 + k) << 8) | set;
      index_map(first);
      u_fb.hold_writes = 1;
      u_fb.hold_reads = 1;
      index_map(held);
      wait_cycles(30);
      u_l2.lookup(probe[0], 0);
      while (u_fb.pending_reads() == 0) @(posedge clk);
      wait_cycles(4);
      if (offset < 0) begin
        u_fb.hold_writes = 0;
        wait_cycles(-offset);
        u_fb.hold_reads = 0;
      end else begin
        u_fb.hold_reads = 0;
        wait_cycles(offset);
        u_fb.hold_writes = 0;
      end
      wait_quiet(4000);
      index_set_of(set).acknowledge();
      void'(index_set_of(set).lookup(probe[0], 0));
      expected.delete();
      expected.push_back(probe[0] >> 3);
      expect_index_reads($sformatf("lookup of page 0x%04h", probe[0]), expected);
      for (int k = 1; k < 4; k++) index_lookup(probe[k]);
      index_lookup(held);
    end
    u_fb.set_delays(30, 60, 30, 60);
  endtask

  // Release each unmap's zero lines alone and in unmap order, so that FREE follows each group
  task automatic run_zero_release_by_id();
    int pages[$];
    int ids[$];
    logic [31:0] value;
    note("16 unmaps with zero-line writes held, released one write id at a time");
    wait_quiet(10000);
    for (int i = 0; i < 16; i++) pages.push_back(16'h6100 + i);
    map_pages(pages, 4000);
    wait_quiet(10000);
    for (int i = 0; i < 128; i++) u_fb.hold_write_id(i, 1);
    foreach (pages[i]) void'(u_mmu.unmap(pages[i], model.page_group(pages[i]), model.page_context(pages[i])));
    wait_mmu_idle(4000);
    wait_cycles(400);
    expect_register(REG_FREE, model.free_groups(), "FREE with every zero line held");

    // Release the index writes first, then the zero lines by id
    void'(u_fb.write_ids_open(ids));
    foreach (ids[i]) begin
      if (!u_fb.write_zero_run[ids[i]] || u_fb.write_run_group[ids[i]] < 0) u_fb.hold_write_id(ids[i], 0);
    end
    wait_cycles(100);
    foreach (ids[i]) begin
      if (u_fb.write_zero_run[ids[i]] && u_fb.write_run_group[ids[i]] >= 0) begin
        u_fb.hold_write_id(ids[i], 0);
        while (u_fb.write_open[ids[i]] > 0) @(posedge clk);
        wait_cycles(100);
        expect_register(REG_FREE, model.free_groups(), $sformatf("FREE after the zero lines of write id %0d", ids[i]));
      end
    end
    for (int i = 0; i < 128; i++) u_fb.hold_write_id(i, 0);
    wait_quiet(10000);
  endtask

  // Evict a dirty line of a page through two fills of the same line set
  task automatic evict_line(int page, int line);
    int group;
    group = model.page_group(page);
    u_l2.update(page, line * 8 + 3, 16'h2468, 4'hf);
    wait_l2_idle(4000);
    for (int other = 1; other <= 2; other++) begin
      int owner;
      owner = model.find_owner((group + 64 * other) % GROUPS);
      if (owner < 0) begin
        bench_fail($sformatf("bench error: no page owns group %0d", (group + 64 * other) % GROUPS));
      end
      u_l2.lookup(owner, line * 8 + 3);
      wait_l2_idle(4000);
    end
  endtask

  // Two evictions unacknowledged, a fill behind one of them and an unmap of the other's group
  task automatic run_held_evictions();
    int first;
    int second;
    int line;
    note("two unacknowledged evictions, a fill of one line in the last free entries and an unmap of the other group");
    wait_quiet(10000);
    first = 10;
    second = 11;
    line = 6;
    u_fb.hold_writes = 1;
    evict_line(first, line);
    evict_line(second, line);

    // Fill the table with reads held, then fill the first evicted line
    u_fb.hold_reads = 1;
    for (int k = 0; k < 13; k++) u_l2.lookup(20 + k, 9 * 8 + 1);
    while (u_fb.pending_reads() < 13) @(posedge clk);
    wait_cycles(20);
    u_l2.lookup(first, line * 8 + 3);
    wait_cycles(20);

    // Unmap the second group; its zero lines must wait for the eviction
    void'(u_mmu.unmap(second, model.page_group(second), model.page_context(second)));
    wait_mmu_idle(2000);
    wait_cycles(200);
    u_fb.hold_writes = 0;
    wait_cycles(200);
    u_fb.hold_reads = 0;
    wait_l2_idle(4000);
    wait_quiet(10000);
  endtask

  // Look up a page while writes are held and check its index reads against the set model
  task automatic index_lookup_held(int page);
    index_set_model set;
    int expected[$];
    set = index_set_of(page);
    u_fb.index_read_log.delete();
    if (set.lookup(page, model.page_group(page) >= 0)) expected.push_back(page >> 3);
    u_l2.lookup(page, 5);
    wait_l2_idle(4000);
    wait_cycles(100);
    expect_index_reads($sformatf("lookup of page 0x%04h with index writes held, set now %s", page, set.describe()), expected);
  endtask

  // A map acknowledged in one set must leave the dirty ways of another set alone
  task automatic run_dirty_clear_other_set();
    int pages[6];
    int probes[3];
    int other;
    int ids[$];
    int expected[$];
    note("map acknowledgement in one index set while another set holds two dirty ways");
    wait_quiet(10000);
    for (int k = 0; k < 6; k++) pages[k] = ((16'h71 + k) << 8) | 16'h00e0;
    for (int k = 0; k < 3; k++) probes[k] = ((16'h78 + k) << 8) | 16'h00e0;
    other = (16'h71 << 8) | 16'h00e1;
    for (int k = 0; k < 4; k++) index_map(pages[k]);

    // Replace ways 0 and 1 by maps whose writes stay held
    u_fb.hold_writes = 1;
    index_map(pages[4]);
    index_map(pages[5]);
    wait_cycles(100);
    void'(u_fb.write_ids_open(ids));
    foreach (ids[i]) u_fb.hold_write_id(ids[i], 1);
    u_fb.hold_writes = 0;

    // Install unmapped pages in ways 2 and 3, which brings the pointer back to way 0
    index_lookup_held(probes[0]);
    index_lookup_held(probes[1]);

    // Acknowledge a map in way 0 of another set
    index_set_of(other).map(other);
    void'(u_mmu.map(other, 6));
    wait_mmu_idle(2000);
    wait_cycles(200);
    index_set_of(other).acknowledge();
    expect_index_reads($sformatf("map of page 0x%04h", other), expected);

    // The next install must pass over the dirty ways 0 and 1
    index_lookup_held(probes[2]);
    index_lookup_held(probes[0]);
    foreach (ids[i]) u_fb.hold_write_id(ids[i], 0);
    wait_quiet(4000);
    index_set_of(other).acknowledge();
    index_set_of(pages[0]).acknowledge();
    index_lookup(pages[4]);
    index_lookup(pages[5]);
    index_lookup(other);
  endtask

  // Look up an unmapped page twice, the second time around the first one's answer, in each fill entry
  task automatic run_fill_join_sweep();
    int latency;
    note("two lookups of an unmapped page at offsets around the first one's answer, with the index fill in each fill entry in turn");
    wait_quiet(10000);
    u_fb.set_delays(20, 20, 20, 20);

    // Measure the answer of a lookup that fills the index
    u_l2.clear_latency();
    u_l2.measure_latency = 1;
    u_l2.lookup(16'hbfff, 3);
    wait_quiet(4000);
    u_l2.measure_latency = 0;
    latency = u_l2.latency_max;
    note($sformatf("a lookup that fills the index answers %0d cycles after its transfer", latency));

    for (int entry = 0; entry < fill_entries; entry++) begin

      // Occupy the lower entries with held index fills
      for (int k = 0; k < entry; k++) u_fb.hold_read_id(k, 1);
      for (int k = 0; k < entry; k++) u_l2.lookup(((16'hc0 + entry) << 8) | (16'ha0 + k), 0);
      while (u_fb.pending_reads() < entry) @(posedge clk);

      // Send the second lookup from 16 cycles before the answer to 4 after it
      for (int offset = latency - 16; offset <= latency + 4; offset++) begin
        int page;
        longint index_before;
        longint line_before;
        page = ((16'hc0 + entry) << 8) | (offset - latency + 16);
        index_before = u_fb.index_reads;
        line_before = u_fb.line_reads;
        u_l2.lookup(page, 3);
        wait_cycles(offset);
        u_l2.lookup(page, 77);
        while (u_l2.queue_size() > 0 || u_l2.current != null || u_l2.in_flight() > entry || u_fb.pending_reads() > entry) begin
          @(posedge clk);
        end
        wait_cycles(20);

        // Expect a single index read
        if (u_fb.index_reads - index_before != 1 || u_fb.line_reads - line_before != 0) begin
          bench_fail($sformatf("two lookups of unmapped page 0x%04h %0d cycles apart, index fill in entry %0d, read %0d index words and %0d lines, expected one index word",
                               page, offset, entry, u_fb.index_reads - index_before, u_fb.line_reads - line_before));
        end
      end
      for (int k = 0; k < entry; k++) u_fb.hold_read_id(k, 0);
      wait_quiet(4000);
    end
    u_fb.set_delays(30, 60, 30, 60);
  endtask

  // Unmap a page while its index fill is held in each fill entry, then map another page
  task automatic run_unmap_during_index_fill();
    note("index fill of a page held in each fill entry in turn while the page is unmapped and another page is mapped");
    wait_quiet(10000);
    u_fb.set_delays(10, 20, 10, 20);
    for (int entry = 0; entry < fill_entries; entry++) begin
      int set;
      int page;
      int other;
      set = 16'h00e8 + entry;
      page = (16'h81 << 8) | set;
      other = (16'h82 << 8) | set;

      // Map the page, then push it out of the index cache with four installs
      void'(u_mmu.map(page, 3));
      wait_quiet(4000);
      for (int k = 0; k < 4; k++) begin
        u_l2.lookup(((16'h83 + k) << 8) | set, 0);
        wait_quiet(4000);
      end

      // Hold the reads, fill the lower entries, then miss on the page
      u_fb.hold_reads = 1;
      for (int k = 0; k < entry; k++) u_l2.lookup(((16'ha0 + entry) << 8) | (16'h90 + k), 0);
      while (u_fb.pending_reads() < entry) @(posedge clk);
      u_l2.lookup(page, 5 * 8);
      while (u_fb.pending_reads() < entry + 1) @(posedge clk);

      // Unmap the page and map another one, both written back before the fill returns
      void'(u_mmu.unmap(page, model.page_group(page), 3));
      wait_mmu_idle(2000);
      while (u_fb.pending_writes() > 0) @(posedge clk);
      void'(u_mmu.map(other, 3));
      wait_mmu_idle(2000);
      while (u_fb.pending_writes() > 0) @(posedge clk);
      wait_cycles(20);
      u_fb.hold_reads = 0;
      wait_l2_idle(4000);

      // Update the unmapped page, which must change nothing
      u_l2.update(page, 5 * 8 + 1, 16'h5a5a, 4'hf);
      u_l2.lookup(page, 5 * 8 + 1);
      wait_quiet(4000);
    end
    u_fb.set_delays(30, 60, 30, 60);
  endtask

  // Compare the index words read in one step with a list, in any order
  task automatic expect_index_words(string step, int expected[$]);
    int seen[$];
    string seen_text;
    string wanted_text;
    seen = u_fb.index_read_log;
    seen.sort();
    expected.sort();
    if (seen != expected) begin
      seen_text = "";
      wanted_text = "";
      foreach (seen[i]) seen_text = {seen_text, $sformatf(" %0d", seen[i])};
      foreach (expected[i]) wanted_text = {wanted_text, $sformatf(" %0d", expected[i])};
      bench_fail($sformatf("%s read index words {%s } from the carve-out, expected {%s }", step, seen_text, wanted_text));
    end
    u_fb.index_read_log.delete();
  endtask

  // Acknowledge a map in one set while 16 other sets hold a dirty way 0, over all 256 sets
  task automatic run_dirty_clear_all_sets();
    int mapped[$];
    note("a map acknowledged in one index set while 16 others hold an unacknowledged map in way 0, every set in turn");
    wait_quiet(10000);
    u_fb.set_delays(10, 20, 10, 20);

    // Unmap every page, which leaves only unmapped or invalid ways in each set
    for (int page = 0; page < 65536; page++) begin
      if (model.page_group(page) >= 0) mapped.push_back(page);
    end
    note($sformatf("unmapping all %0d mapped pages", mapped.size()));
    foreach (mapped[i]) void'(u_mmu.unmap(mapped[i], model.page_group(mapped[i]), model.page_context(mapped[i])));
    wait_quiet(40000);

    for (int round = 0; round < 16; round++) begin
      index_set_model sets[16];
      int clearing;
      int ids[$];
      int expected[$];
      clearing = (16 * round + 23) % 256;

      // Map one page into way 0 of each set with its write held
      u_fb.hold_writes = 1;
      for (int k = 0; k < 16; k++) begin
        sets[k] = new();
        sets[k].map((16'h90 << 8) | (16 * round + k));
        void'(u_mmu.map((16'h90 << 8) | (16 * round + k), 4));
      end
      wait_mmu_idle(4000);
      while (u_fb.pending_writes() < 16) @(posedge clk);
      wait_cycles(20);
      void'(u_fb.write_ids_open(ids));
      foreach (ids[i]) u_fb.hold_write_id(ids[i], 1);
      u_fb.hold_writes = 0;

      // Map a page in another set and let its write be acknowledged
      void'(u_mmu.map((16'h98 << 8) | clearing, 4));
      wait_mmu_idle(2000);
      while (u_fb.pending_writes() > 16) @(posedge clk);
      wait_cycles(20);
      u_fb.index_read_log.delete();

      // Fill ways 1 to 3, install past way 0, look up the replaced page
      for (int step = 1; step <= 5; step++) begin
        expected.delete();
        for (int k = 0; k < 16; k++) begin
          int page;
          page = ((16'h90 + (step == 5 ? 1 : step)) << 8) | (16 * round + k);
          if (sets[k].lookup(page, 0)) expected.push_back(page >> 3);
          u_l2.lookup(page, 9);
        end
        wait_l2_idle(4000);
        while (u_fb.pending_reads() > 0) @(posedge clk);
        expect_index_words($sformatf("sets %0d to %0d, step %0d, after the acknowledged map in set %0d",
                                     16 * round, 16 * round + 15, step, clearing), expected);
      end

      // Release the held maps, then unmap them
      foreach (ids[i]) u_fb.hold_write_id(ids[i], 0);
      wait_quiet(4000);
      for (int k = 0; k < 16; k++) begin
        int page;
        page = (16'h90 << 8) | (16 * round + k);
        void'(u_mmu.unmap(page, model.page_group(page), model.page_context(page)));
      end
      void'(u_mmu.unmap((16'h98 << 8) | clearing, model.page_group((16'h98 << 8) | clearing), 4));
      wait_quiet(10000);
    end
  endtask

  // Reset the core and enable again, so that maps start from group 0
  task automatic restart_block(int base);
    wait_quiet(10000);
    note("core reset and enable again");
    assert_core_reset();
    u_l2.flush();
    u_mmu.flush();
    wait_core_reset_width();
    clear_carve_out();
    release_core_reset();
    repeat (5) @(posedge pclk);
    enable_block(0, base);
  endtask

  // Wait until every L2 operation is answered, failing fast on a hang or a repeated index read
  task automatic drain_case(string name, int page, int limit, int index_limit);
    longint start;
    start = cycle;
    while (!u_l2.idle() || model.unchecked_l2() > 0) begin
      @(negedge clk);
      if (u_fb.index_word_reads(page >> 3) > index_limit) begin
        bench_fail($sformatf("%s: index word %0d of page 0x%04h read %0d times while %0d operations wait, expected at most %0d because lookups of one page share one index read",
                             name, page >> 3, page, u_fb.index_word_reads(page >> 3), u_l2.in_flight(), index_limit));
      end
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: %0d accepted operations unanswered and %0d queued %0d cycles after the first was sent (last answer at %0d)",
                             name, u_l2.in_flight(), u_l2.queue_size(), limit, u_l2.last_response));
      end
    end
  endtask

  // Sixty lookups of one line of a freshly mapped page, which was held in the index cache by its map
  task automatic hang_case_lookups();
    mmu_op map;
    int page;
    page = 16'h4242;
    note("60 lookups of page 0x4242 access 17 from 104 cycles after its map, carve-out latency 10 cycles");
    u_fb.set_delays(10, 10, 10, 10);
    map = u_mmu.map(page, 0);
    wait_mmu_idle(200);
    if (model.page_group(page) != 0) begin
      bench_fail($sformatf("first map after enable got group %0d, expected 0", model.page_group(page)));
    end
    while (cycle < map.accepted + 103) @(negedge clk);
    u_fb.index_read_log.delete();
    u_l2.set_rate(1, 1);
    for (int i = 0; i < 60; i++) u_l2.lookup(page, 17);
    drain_case("60 lookups of one line", page, 2000, 1);
    note($sformatf("60 lookups answered, index word read %0d times", u_fb.index_word_reads(page >> 3)));
  endtask

  // Updates of a line, then an unmap met by 20 lookups and updates of that line, carve-out latency 1 cycle
  task automatic hang_case_unmap();
    mmu_op map;
    int page;
    page = 16'h06b6;
    note("page 0x06b6: three updates of line 4, then an unmap met by 20 lookups and updates of the line, carve-out latency 1 cycle");
    u_fb.set_delays(1, 1, 1, 1);
    map = u_mmu.map(page, 0);
    wait_mmu_idle(200);
    if (model.page_group(page) != 0) begin
      bench_fail($sformatf("first map after enable got group %0d, expected 0", model.page_group(page)));
    end
    for (int k = 0; k < 3; k++) begin
      u_l2.update(page, 32 + 3 * k, 16'h3c5a ^ 16'(k * 16'h1111), 4'hf);
      wait_cycles(10);
    end
    wait_l2_idle(200);
    while (cycle < map.accepted + 38) @(negedge clk);
    u_fb.index_read_log.delete();
    void'(u_mmu.unmap(page, 0, 0));
    u_l2.set_rate(2, 5);
    for (int i = 0; i < 20; i++) begin
      if (i % 2 == 0) begin
        u_l2.lookup(page, 32 + i % 8);
      end else begin
        u_l2.update(page, 32 + i % 8, 16'(16'h9e71 * (i + 1)), 4'(i));
      end
    end
    drain_case("20 operations of one line around its page's unmap", page, 2000, 1);
    u_l2.set_rate(1, 1);
    note($sformatf("20 operations answered, index word read %0d times", u_fb.index_word_reads(page >> 3)));
  endtask

  // A miss of a ninth line while back-to-back hits keep eight other lines busy, carve-out latency 100 cycles
  task automatic hang_case_hot_lines();
    int pages[$];
    l2_op late;
    longint start;
    longint answered;
    note("lookups of access 0 of pages 0 to 7 in turn with 40 queued, then a lookup of page 8 access 0, carve-out latency 100 cycles");
    u_fb.set_delays(100, 100, 20, 40);
    for (int page = 0; page < 9; page++) pages.push_back(page);
    map_pages(pages, 2000);
    wait_quiet(4000);

    // Start the hot stream, then queue the page-8 lookup behind it
    u_l2.set_rate(1, 1);
    for (int k = 0; k < 400; k++) u_l2.lookup(k % 8, 0);
    while (u_l2.queue_size() > 40) @(negedge clk);
    late = new_lookup(8, 0);
    u_l2.queue_op(late);
    start = cycle;
    answered = -1;

    // Keep the queue topped up until the page-8 lookup is answered
    while (late.first_valid < 0) begin
      @(negedge clk);
      if (u_l2.queue_size() < 40) begin
        for (int k = 0; k < 8; k++) u_l2.lookup(k, 0);
      end
      if (late.accepted >= 0 && answered < 0) answered = u_l2.response_count;
      if (late.accepted < 0 && cycle - start > 2000) begin
        bench_fail("hot lines: lookup of page 8 not accepted within 2000 cycles of being queued behind 40 lookups");
      end
      if (late.accepted >= 0 && cycle - late.accepted > 2000) begin
        bench_fail($sformatf("hot lines: lookup of page 8 accepted at %0d and unanswered 2000 cycles later, while %0d lookups of pages 0 to 7 were answered",
                             late.accepted, u_l2.response_count - answered));
      end
      if ((cycle - start) % 500 == 0) begin
        note($sformatf("page-8 lookup %s, %0d L2 operations answered", late.accepted < 0 ? "queued" : $sformatf("accepted at %0d", late.accepted), u_l2.response_count));
      end
    end
    note($sformatf("page-8 lookup answered %0d cycles after acceptance", late.first_valid - late.accepted));

    // Stop the stream and drain
    u_l2.flush();
    wait_l2_idle(4000);
  endtask

  function automatic l2_op new_update(int page, int access, bit [15:0] states, bit [3:0] mask);
    l2_op op;
    op = new(page, access, 1, states, mask);
    return op;
  endfunction

  function automatic l2_op new_lookup(int page, int access);
    l2_op op;
    op = new(page, access, 0, 16'h0000, 4'b0000);
    return op;
  endfunction

  function automatic int line_word(int group, int line);
    return 8192 + 16 * group + line;
  endfunction

  // Push a page's entry out of the index cache with four lookups of unmapped pages in its set
  task automatic evict_index_entry(int page, int first);
    for (int k = 0; k < 4; k++) begin
      longint answered;
      longint start;
      answered = u_l2.response_count;
      start = cycle;
      u_l2.lookup(((first + k) << 8) | (page & 255), 0);
      while (u_l2.response_count == answered) begin
        @(negedge clk);
        if (cycle - start > 400) begin
          bench_fail($sformatf("lookup of unmapped page 0x%04h not answered within 400 cycles", ((first + k) << 8) | (page & 255)));
        end
      end
    end
  endtask

  // Release a held carve-out word lead cycles before an operation is queued, or after it when lead is negative
  task automatic release_around(int word, int lead, l2_op op);
    if (lead > 0) begin
      u_fb.hold_read_word(word, 0);
      wait_cycles(lead);
      u_l2.queue_op(op);
    end else begin
      u_l2.queue_op(op);
      wait_cycles(-lead);
      u_fb.hold_read_word(word, 0);
    end
  endtask

  // Lookup L waits for the old group's line while update U waits for the page's index across an unmap and a remap
  task automatic order_case_index_waiter(int lead);
    int page;
    int first;
    int second;
    page = 16'hcea6;
    void'(u_mmu.map(page, 1));
    wait_mmu_idle(200);
    first = model.page_group(page);
    evict_index_entry(page, 16'h10);
    u_fb.hold_read_word(line_word(first, 15), 1);
    u_l2.lookup(page, 123);
    wait_cycles(60);
    evict_index_entry(page, 16'h14);
    u_fb.hold_read_word(page >> 3, 1);
    u_l2.update(page, 123, 16'hb6f9, 4'b0001);
    wait_cycles(73);
    void'(u_mmu.unmap(page, first, 1));
    wait_mmu_idle(200);
    wait_cycles(7);
    void'(u_mmu.map(page, 1));
    wait_mmu_idle(200);
    second = model.page_group(page);
    wait_cycles(lead);
    u_fb.hold_read_word(page >> 3, 0);
    wait_cycles(100);
    u_fb.hold_read_word(line_word(first, 15), 0);
    wait_l2_idle(2000);
    void'(u_mmu.unmap(page, second, 1));
    wait_quiet(4000);
  endtask

  // Lookup X of an unmapped page waits for the old group's fill while update Y arrives after the remap
  task automatic order_case_unmapped_lookup(int lead);
    int page;
    int first;
    int second;
    page = 16'ha631;
    void'(u_mmu.map(page, 1));
    wait_mmu_idle(200);
    first = model.page_group(page);
    u_fb.hold_read_word(line_word(first, 7), 1);
    u_l2.update(page, 62, 16'h2d4b, 4'hf);
    wait_cycles(11);
    u_l2.lookup(page, 62);
    void'(u_mmu.unmap(page, first, 1));
    wait_mmu_idle(200);
    wait_cycles(30);
    u_l2.lookup(page, 62);
    wait_cycles(12);
    void'(u_mmu.map(page, 1));
    wait_mmu_idle(200);
    second = model.page_group(page);
    wait_cycles(20);
    release_around(line_word(first, 7), lead, new_update(page, 62, 16'h0778, 4'hf));
    wait_l2_idle(2000);
    void'(u_mmu.unmap(page, second, 1));
    wait_quiet(4000);
  endtask

  // Update X of an unmapped page waits for the page's index, and lookup Y arrives after the remap
  task automatic order_case_unmapped_update(int lead);
    int page;
    int first;
    int second;
    page = 16'h01ae;
    void'(u_mmu.map(page, 1));
    wait_mmu_idle(200);
    first = model.page_group(page);
    u_l2.update(page, 96, 16'h468e, 4'hf);
    wait_l2_idle(400);
    evict_index_entry(page, 16'h20);
    void'(u_mmu.unmap(page, first, 1));
    wait_mmu_idle(200);
    wait_quiet(400);
    u_fb.hold_read_word(page >> 3, 1);
    u_l2.update(page, 96, 16'h6630, 4'b0101);
    wait_cycles(15);
    void'(u_mmu.map(page, 1));
    wait_mmu_idle(200);
    second = model.page_group(page);
    wait_cycles(40);
    release_around(page >> 3, lead, new_lookup(page, 96));
    wait_l2_idle(2000);
    void'(u_mmu.unmap(page, second, 1));
    wait_quiet(4000);
  endtask

  // Lookup X of the unmapped page waits on the old group's line behind older waiters of another page,
  // and update Y arrives after the remap while X is still waiting
  task automatic order_case_crowded_replay(int lead);
    int page;
    int other;
    int first;
    int second;
    int other_group;
    page = 16'h5a00 + lead;
    other = 16'h0b17;
    void'(u_mmu.map(page, 1));
    void'(u_mmu.map(other, 2));
    wait_mmu_idle(200);
    wait_quiet(400);
    first = model.page_group(page);
    other_group = model.page_group(other);

    // Hold the old group's line under update A, then under 12 lookups of another page
    u_fb.hold_read_word(line_word(first, 7), 1);
    u_fb.hold_read_word(line_word(other_group, 3), 1);
    u_l2.update(page, 62, 16'h2d4b, 4'hf);
    wait_cycles(10);
    for (int k = 0; k < 12; k++) u_l2.lookup(other, 3 * 8 + k % 8);
    wait_cycles(32);

    // Keep the unmap's index write unacknowledged, so that X waits on the old group's line
    u_fb.hold_writes = 1;
    void'(u_mmu.unmap(page, first, 1));
    wait_mmu_idle(200);
    wait_cycles(5);
    u_l2.lookup(page, 60);
    wait_cycles(15);
    u_fb.hold_writes = 0;
    wait_cycles(30);
    void'(u_mmu.map(page, 1));
    wait_mmu_idle(200);
    second = model.page_group(page);
    wait_cycles(20);

    // Release the other page's line first, so that its lookups replay between A and X
    u_fb.hold_read_word(line_word(other_group, 3), 0);
    wait_cycles(6);
    u_fb.hold_read_word(line_word(first, 7), 0);
    wait_cycles(lead);
    u_l2.update(page, 62, 16'h0778, 4'hf);
    wait_l2_idle(2000);
    void'(u_mmu.unmap(page, second, 1));
    void'(u_mmu.unmap(other, other_group, 2));
    wait_quiet(4000);
  endtask

  // Sweep each release across the younger operation's arrival, one cycle at a time
  task automatic run_order_cases();
    u_fb.set_delays(10, 10, 10, 10);
    note("update U waits for the index across an unmap and a remap while lookup L waits for the old group's line");
    for (int lead = 0; lead <= 100; lead += 20) order_case_index_waiter(lead);
    note("lookup X of the unmapped page waits for the old group's line while update Y arrives after the remap");
    for (int lead = 28; lead <= 46; lead++) order_case_unmapped_lookup(lead);
    note("update X of the unmapped page waits for the index while lookup Y arrives after the remap");
    for (int lead = 38; lead <= 52; lead++) order_case_unmapped_update(lead);
    note("lookup X of the unmapped page waits for the old group's line behind 12 older waiters while update Y arrives after the remap");
    for (int lead = 20; lead <= 56; lead++) order_case_crowded_replay(lead);
  endtask

  // Paired read and write strays in consecutive cycles
  task automatic run_stray_pairs();
    note("64 cycles each with a stray read response and a stray write response");
    wait_quiet(4000);
    u_fb.inject_stray_pairs(fill_entries < 32 ? 31 : u_fb.free_read_id(), u_fb.free_write_id(), 64);
    model.stray_responses += 128;
    wait_cycles(30);
    expect_register(REG_ERR_STRAY, model.stray_responses, "ERR_STRAY after 64 cycles of paired strays");
  endtask

  // review: remaps with held writes, stray responses, evictions and bank pressure
  task automatic run_review();
    int pages[$];
    int page;
    int group;
    int owner;
    longint start;
    cycle_limit = 200000;
    u_mmu.check_bound = 1;

    // Order and hang cases, each from a fresh enable
    enable_block(0, 28'h0200000);
    run_order_cases();
    restart_block(28'h0200000);
    hang_case_lookups();
    restart_block(28'h0200000);
    hang_case_unmap();
    restart_block(28'h0200000);
    hang_case_hot_lines();
    restart_block(28'h0200000);

    u_fb.set_delays(30, 60, 30, 60);
    for (int i = 0; i < 140; i++) pages.push_back(i);
    map_pages(pages, 6000);

    // Stray responses
    note("stray read and write responses");
    wait_quiet(4000);
    u_fb.inject_stray_read(fill_entries < 32 ? 31 : u_fb.free_read_id());
    u_fb.inject_stray_write(u_fb.free_write_id());
    model.stray_responses += 2;
    wait_cycles(50);
    expect_register(REG_ERR_STRAY, 2, "ERR_STRAY");
    run_stray_pairs();

    // Map, unmap and map one page with writes held and reordered
    note("map, unmap and map again with write responses held");
    page = 16'h3000;
    void'(u_mmu.map(page, 1));
    wait_mmu_idle(2000);
    for (int line = 0; line < 16; line++) u_l2.update(page, line * 8 + 2, 16'h7531, 4'hf);
    wait_l2_idle(4000);
    u_fb.hold_writes = 1;
    void'(u_mmu.unmap(page, model.page_group(page), 1));
    for (int i = 0; i < 20; i++) begin
      u_l2.lookup(page, (i % 16) * 8 + 2);
      wait_cycles(7);
      if (i == 8) void'(u_mmu.map(page, 1));
    end
    wait_mmu_idle(2000);
    for (int i = 0; i < 20; i++) begin
      u_l2.update(page, (i % 16) * 8 + 2, 16'(i * 16'h1111), 4'(i));
      wait_cycles(5);
    end
    wait_cycles(300);
    u_fb.order = u_fb.ORDER_YOUNGEST;
    u_fb.hold_writes = 0;
    wait_quiet(10000, 1000);
    u_fb.order = u_fb.ORDER_RANDOM;
    for (int line = 0; line < 16; line++) u_l2.lookup(page, line * 8 + 2);
    wait_l2_idle(4000);
    if (u_fb.index_entry(page) !== {4'b1000, 12'(model.page_group(page))}) begin
      bench_fail($sformatf("index entry of page 0x%04h is %04h after the remap, expected group %0d",
                           page, u_fb.index_entry(page), model.page_group(page)));
    end

    // Lookups just after an unmap whose write is unacknowledged
    note("lookups of a page while its unmap write is unacknowledged");
    page = 16'h3100;
    void'(u_mmu.map(page, 2));
    wait_mmu_idle(2000);
    wait_quiet(4000);
    for (int line = 0; line < 4; line++) u_l2.update(page, line * 8, 16'h4444, 4'hf);
    wait_l2_idle(4000);
    u_fb.hold_writes = 1;
    start = cycle;
    void'(u_mmu.unmap(page, model.page_group(page), 2));
    wait_cycles(10);
    u_l2.lookup(page, 0);
    wait_mmu_idle(2000);
    for (int i = 0; i < 12; i++) begin
      wait_cycles(10 + 40 * i);
      u_l2.lookup(page, (i % 4) * 8);
    end
    wait_cycles(100);
    u_fb.hold_writes = 0;
    wait_quiet(10000);

    // Update a line whose eviction is unacknowledged
    note("update and lookup of a line whose eviction is unacknowledged");
    page = 5;
    group = model.page_group(page);
    u_l2.update(page, 2 * 8 + 1, 16'h1234, 4'hf);
    wait_l2_idle(4000);
    u_fb.hold_writes = 1;
    for (int other = 1; other <= 2; other++) begin
      owner = model.find_owner((group + 64 * other) % GROUPS);
      u_l2.lookup(owner, 2 * 8 + 1);
      wait_cycles(200);
    end
    u_l2.update(page, 2 * 8 + 1, 16'h5670, 4'b1011);
    u_l2.lookup(page, 2 * 8 + 1);
    wait_cycles(400);
    u_fb.hold_writes = 0;
    wait_l2_idle(4000);
    u_l2.lookup(page, 2 * 8 + 1);
    wait_l2_idle(4000);

    run_held_evictions();
    run_dirty_clear_other_set();

    // Hitting updates at 0.9 a cycle into one bank
    note("updates at 0.9 a cycle into one bank");
    for (int i = 0; i < 64; i++) begin
      for (int line = 0; line < 16; line += 4) u_l2.lookup(i + 64, line * 8);
    end
    wait_l2_idle(20000);
    u_l2.set_rate(9, 10);
    for (int i = 0; i < 3000; i++) begin
      u_l2.update(64 + $urandom_range(63), $urandom_range(3) * 32 + $urandom_range(7), 16'($urandom()), 4'($urandom_range(15)));
    end
    wait_l2_idle(20000);
    for (int i = 0; i < 64; i++) begin
      for (int access = 0; access < 128; access += 32) begin
        for (int quad = 0; quad < 8; quad++) u_l2.lookup(i + 64, access + quad);
      end
    end
    wait_l2_idle(20000);

    run_index_replacement();
    run_dirty_clear_sweep();

    // Hold the response port with hits in flight
    note("l2_rsp_ready low with hits in flight");
    u_l2.set_rate(1, 1);
    for (int i = 0; i < 48; i++) u_l2.lookup(64 + i, (i % 4) * 32);
    wait_cycles(2);
    u_l2.hold_ready_low = 1;
    wait_cycles(300);
    u_l2.hold_ready_low = 0;
    wait_l2_idle(4000);

    run_fill_join_sweep();
    run_unmap_during_index_fill();
    run_dirty_clear_all_sets();
    finish_checks();
  endtask

  // Look up a range of pages, one access each, and count the carve-out reads
  task automatic zero_index_pass(string what, int first, int last, int index_expected, int line_expected);
    longint index_before;
    longint line_before;
    wait_quiet(20000);
    index_before = u_fb.index_reads;
    line_before = u_fb.line_reads;
    for (int page = first; page < last; page++) begin
      int group;
      group = model.page_group(page);
      u_l2.lookup(page, group >= 0 ? ((group >> 6) & 15) * 8 + (page & 7) : page & 127);
    end
    wait_quiet(40000);
    note($sformatf("%s: %0d index reads, %0d line reads", what, u_fb.index_reads - index_before, u_fb.line_reads - line_before));
    if (u_fb.index_reads - index_before != index_expected ||
        (line_expected >= 0 && u_fb.line_reads - line_before != line_expected)) begin
      bench_fail($sformatf("%s read %0d index words and %0d lines, expected %0d index words%s", what,
                           u_fb.index_reads - index_before, u_fb.line_reads - line_before, index_expected,
                           line_expected >= 0 ? $sformatf(" and %0d lines", line_expected) : ""));
    end
  endtask

  // Hold half of the zeroing write ids, then release them in turn, so that
  // every id is reached while it is outstanding and its partner ids (bit 3
  // apart) are free
  task automatic hold_zero_ids();
    int order[32];
    for (int i = 0; i < 8; i++) begin
      order[i] = i;
      order[8 + i] = 16 + i;
      order[16 + i] = 24 + i;
      order[24 + i] = 8 + i;
    end
    for (int half = 0; half < 2; half++) begin
      for (int i = 16 * half; i < 16 * half + 16; i++) u_fb.hold_write_id(64 + order[i], 1);
      wait_cycles(1500);
      note($sformatf("releasing held zeroing write ids from %0d one at a time", 64 + order[16 * half]));
      for (int i = 16 * half; i < 16 * half + 16; i++) begin
        u_fb.hold_write_id(64 + order[i], 0);
        wait_cycles(80);
      end
    end
  endtask

  // Hold the last run of the same ids over the end of the zeroing and release
  // them one at a time, so that READY must wait for the last id released
  task automatic hold_final_zero_ids();
    int order[16];
    for (int i = 0; i < 8; i++) begin
      order[i] = i;
      order[8 + i] = 16 + i;
    end

    // Hold each id between its last two runs
    foreach (order[i]) begin
      while (u_fb.write_count < CARVE_OUT_WORDS - 1024 + 16 * (order[i] + 1) || u_fb.write_open[64 + order[i]] > 0) begin
        @(posedge clk);
      end
      u_fb.hold_write_id(64 + order[i], 1);
    end

    // Release them once every other zeroing write is acknowledged
    while (u_fb.write_count < CARVE_OUT_WORDS || u_fb.pending_writes() > 16 * 16) @(posedge clk);
    note($sformatf("releasing the last runs of zeroing write ids from %0d one at a time", 64 + order[0]));
    foreach (order[i]) begin
      wait_cycles(80);
      u_fb.hold_write_id(64 + order[i], 0);
    end
  endtask

  // zero: enable with CTRL.ZERO over a carve-out full of old data
  task automatic run_zero();
    int pages[$];
    bit scanned;
    cycle_limit = 110000;
    for (int i = 0; i < CARVE_OUT_WORDS; i++) begin
      u_fb.memory[i] = {4{32'(i) ^ 32'hc3a5_0000}} | 128'h1;
    end
    u_fb.set_delays(2, 6, 2, 10);
    scanned = 0;
    fork
      begin
        wait (l2_req_ready || mmu_req_ready);
        for (int i = 0; i < CARVE_OUT_WORDS; i++) begin
          if (u_fb.memory[i] !== '0) begin
            bench_fail($sformatf("port ready while carve-out word %0d still holds %032h", i, u_fb.memory[i]));
          end
        end
        scanned = 1;
      end
    join_none
    note("enable with CTRL.ZERO");
    fork
      hold_zero_ids();
      hold_final_zero_ids();
    join_none
    enable_block(1, 28'h0200000);
    wait (scanned);
    note($sformatf("carve-out zeroed with %0d writes", u_fb.write_count));

    // Give every index set three maps, unmap the middle one and refill the set with lookups
    note("every index set: three maps, an unmap, then lookups until the set holds four entries");
    for (int i = 0; i < 768; i++) pages.push_back(i);
    map_pages(pages, 20000);
    for (int i = 256; i < 512; i++) void'(u_mmu.unmap(i, model.page_group(i), model.page_context(i)));
    zero_index_pass("lookups of 256 unmapped pages into the freed ways", 768, 1024, 256, -1);
    zero_index_pass("lookups of the 256 unmapped pages", 256, 512, 256, -1);
    zero_index_pass("lookups of all four entries of every set", 0, 1024, 0, -1);
    zero_index_pass("the same lookups again", 0, 1024, 0, 0);
    pages.delete();
    for (int i = 0; i < 32; i++) pages.push_back(i * 2049 % 65536 + 1024);
    map_pages(pages, 4000);
    for (int i = 0; i < 32; i++) begin
      u_l2.lookup(pages[i], $urandom_range(127));
      u_l2.update(pages[i], $urandom_range(127), 16'($urandom()), 4'hf);
    end
    wait_l2_idle(4000);
    finish_checks();
  endtask

  // stream: eight accesses to each of more lines than the fill table holds
  task automatic run_stream();
    int pages[$];
    int lines;
    cycle_limit = 160000;
    u_fb.set_delays(20, 40, 20, 40);
    enable_block(0, 28'h0300000);
    for (int k = 0; k < 8; k++) pages.push_back(16'h0011 + 256 * k);
    for (int k = 0; k < 8; k++) pages.push_back(16'h0040 + k);
    map_pages(pages, 4000);
    wait_quiet(4000);

    // Stream with a 400-cycle carve-out and back-pressure
    lines = 0;
    u_fb.set_delays(390, 410, 390, 410);
    u_fb.set_ready(700, 700);
    u_l2.ready_permille = 600;
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("streaming pass %0d", pass));
      foreach (pages[i]) begin
        for (int line = 0; line < 16; line++) begin
          for (int quad = 0; quad < 8; quad++) begin
            if (quad == 5) begin
              u_l2.update(pages[i], line * 8 + quad, 16'(pages[i] ^ line), 4'b0101);
            end else begin
              u_l2.lookup(pages[i], line * 8 + quad);
            end
          end
          lines++;
        end
      end
      wait_l2_idle(40000);
    end
    note($sformatf("%0d lines streamed past %0d fill entries", lines, fill_entries));
    u_fb.set_delays(20, 40, 20, 40);
    u_fb.set_ready(1000, 1000);
    u_l2.ready_permille = 1000;
    wait_l2_idle(8000);
    measure_fill_orders(1);
    finish_checks();
  endtask

  // Measure each fill entry's turns, from one request of its read id to the next
  task automatic measure_fill_turns(string order, bit across_pages, output real rate, output real turn);
    longint turns;
    longint spans;
    longint accepted_start;
    int idle_entries;
    note($sformatf("lookups of untouched lines %s, read latency %0d cycles, at most %0d unanswered",
                   across_pages ? "across pages (line 0 of every page, then line 1 and so on)" : "within a page (its 16 lines, then the next page)",
                   ROUND_TRIP, TURN_OUTSTANDING));
    u_fb.set_delays(ROUND_TRIP, ROUND_TRIP, 20, 40);
    u_l2.set_rate(1, 1);
    turn_across_pages = across_pages;
    turn_next = 0;
    turn_feed_on = 1;
    wait_cycles(TURN_WARM_UP);

    // Record every read request over the window
    for (int id = 0; id < 32; id++) turn_requests[id] = 0;
    turn_reads = 0;
    turn_most_reads = 0;
    accepted_start = u_l2.accepted_count;
    turn_window_on = 1;
    for (int step = 1; step <= 5; step++) begin
      wait_cycles(TURN_WINDOW / 5);
      note($sformatf("%0d of %0d cycles, %0d reads, %0d lookups accepted, %0d accepted and unanswered",
                     step * TURN_WINDOW / 5, TURN_WINDOW, turn_reads, u_l2.accepted_count - accepted_start, u_l2.in_flight()));
    end
    turn_window_on = 0;
    turn_feed_on = 0;

    // Add up the entries' rates
    rate = 0.0;
    turns = 0;
    spans = 0;
    idle_entries = 0;
    for (int id = 0; id < fill_entries; id++) begin
      if (turn_requests[id] < 2) begin
        idle_entries++;
      end else begin
        rate += real'(turn_requests[id] - 1) / real'(turn_last[id] - turn_first[id]);
        turns += turn_requests[id] - 1;
        spans += turn_last[id] - turn_first[id];
      end
    end
    turn = turns > 0 ? real'(spans) / real'(turns) : 0.0;
    note($sformatf("%s: %0d entry turns of %0.1f cycles on average, %0d entries with fewer than two requests, at most %0d reads outstanding",
                   order, turns, turn, idle_entries, turn_most_reads));
    note($sformatf("%s: the entries complete %0.2f fills per 1,000 cycles, %0.1f%% of %0d per %0d cycles (%0d reads in the %0d-cycle window)",
                   order, rate * 1000.0, rate * ROUND_TRIP * 100.0 / fill_entries, fill_entries, ROUND_TRIP,
                   turn_reads, TURN_WINDOW));

    // Drain with a short carve-out round trip
    u_fb.set_delays(20, 40, 20, 40);
    wait_quiet(20000);
  endtask

  // Measure the fill rate in both line orders, each from a fresh enable, and hold each to 95% of one fill per round trip
  task automatic measure_fill_orders(bit restart_first);
    int pages[$];
    string orders[2];
    string suffixes[2];
    real rates[2];
    real turns[2];
    string short_orders;
    orders = '{"across pages", "within a page"};
    suffixes = '{"across_pages", "within_page"};
    for (int i = 0; i < TURN_PAGES; i++) pages.push_back(i);
    foreach (orders[k]) begin
      if (k > 0 || restart_first) restart_block(28'h0500000);
      note($sformatf("mapping pages 0 to %0d", TURN_PAGES - 1));
      map_pages(pages, 8000);
      wait_quiet(4000);
      measure_fill_turns(orders[k], k == 0, rates[k], turns[k]);
      $display("FIGURE fill_turn_cycles_%s %0.1f", suffixes[k], turns[k]);
      $display("FIGURE fills_per_kcycle_%s %0.2f", suffixes[k], rates[k] * 1000.0);
    end
    short_orders = "";
    foreach (orders[k]) begin
      if (rates[k] * ROUND_TRIP * 100.0 < 95.0 * fill_entries) begin
        short_orders = {short_orders, short_orders == "" ? "" : ", ",
                        $sformatf("%0.2f %s", rates[k] * 1000.0, orders[k])};
      end
    end
    if (short_orders != "") begin
      bench_fail($sformatf("fill rate below %0.2f fills per 1,000 cycles (95%% of %0d fills per %0d cycles) at a %0d-cycle read latency: %s",
                           0.95 * 1000.0 * fill_entries / ROUND_TRIP, fill_entries, ROUND_TRIP, ROUND_TRIP, short_orders));
    end
  endtask

  // fill: the fill table's completion rate over many entry turns, in two line orders
  task automatic run_fill();
    cycle_limit = 120000;
    u_fb.set_delays(20, 40, 20, 40);
    enable_block(0, 28'h0500000);
    measure_fill_orders(0);
    finish_checks();
  endtask

  // Unmap a page while l2_rsp_ready is held low with accepted misses outstanding
  task automatic unmap_under_stall();
    int pages[$];
    mmu_op op;
    longint start;
    note("unmap while l2_rsp_ready is held low with lookups and updates outstanding");
    u_fb.set_delays(20, 40, 20, 40);
    for (int i = 0; i < 8; i++) pages.push_back(16'h0100 + i);
    map_pages(pages, 2000);
    u_l2.hold_ready_low = 1;
    u_l2.set_rate(1, 1);
    for (int i = 0; i < 60; i++) begin
      if (i % 2 == 0) begin
        u_l2.lookup(pages[i % 8], (i * 37) % 128);
      end else begin
        u_l2.update(pages[i % 8], (i * 37) % 128, 16'(16'h5a17 * i), 4'hf);
      end
    end
    wait_cycles(300);
    note($sformatf("%0d of 60 operations accepted and unanswered", u_l2.in_flight()));
    op = u_mmu.unmap(16'h0100, model.page_group(16'h0100), model.page_context(16'h0100));
    start = cycle;
    while (op.accepted < 0) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        bench_fail("unmap of page 0x0100 not accepted within 1000 cycles while l2_rsp_ready is low");
      end
    end
    while (op.responded < 0) begin
      @(negedge clk);
      if (cycle - op.accepted > 64) begin
        bench_fail($sformatf("unmap of page 0x0100 accepted at %0d not answered within 64 cycles with mmu_rsp_ready high, while l2_rsp_ready is low with %0d operations outstanding",
                             op.accepted, u_l2.in_flight()));
      end
    end
    note($sformatf("unmap answered %0d cycles after its transfer", op.responded - op.accepted));
    u_l2.hold_ready_low = 0;
    wait_quiet(4000);
  endtask

  // rates: maps and unmaps as fast as the block takes them, writes answered after 400 cycles
  task automatic run_rates();
    int mapped[$];
    int next_page;
    int issued;
    cycle_limit = 60000;
    enable_block(0, 28'h0400000);
    u_mmu.check_bound = 1;
    unmap_under_stall();
    u_fb.set_delays(20, 40, 395, 405);
    note("maps and unmaps back to back, write round trip 400 cycles");
    next_page = 16'h5000;
    issued = 0;
    l2_queue_depth = 2;
    u_l2.set_rate(3, 10);
    while (issued < 2400) begin
      @(negedge clk);
      if (u_mmu.queue_size() < 2) begin
        if (mapped.size() > 24 || (mapped.size() > 0 && $urandom_range(2) == 0)) begin
          int page;
          page = mapped[0];
          if (!model.page_busy(page) && !u_mmu.page_queued(page) && model.page_group(page) >= 0) begin
            void'(mapped.pop_front());
            void'(u_mmu.unmap(page, model.page_group(page), model.page_context(page)));
            issued++;
          end else if (!model.page_busy(page) && !u_mmu.page_queued(page)) begin
            void'(mapped.pop_front());
          end
        end else begin
          void'(u_mmu.map(next_page, next_page % 16));
          mapped.push_back(next_page);
          next_page++;
          issued++;
        end
      end
      if (u_l2.queue_size() < 2 && mapped.size() > 0) begin
        u_l2.update(mapped[$urandom_range(mapped.size() - 1)], $urandom_range(127), 16'($urandom()), 4'hf);
      end
      if (issued % 400 == 0 && u_mmu.queue_size() == 0) begin
        note($sformatf("%0d maps, %0d unmaps, %0d write ids in flight at most",
                       model.maps_ok, model.unmaps_ok, u_fb.most_write_ids));
      end
    end
    note($sformatf("%0d maps and %0d unmaps answered, at most %0d writes and %0d write ids in flight",
                   model.maps_ok, model.unmaps_ok, u_fb.most_writes_in_flight, u_fb.most_write_ids));
    u_fb.set_delays(20, 40, 20, 40);
    run_zero_release_by_id();
    finish_checks();
  endtask

  initial begin
    cycle = 0;
    failed = 0;
    cycle_limit = 1000;
    fill_entries = 16;
    ports_may_open = 0;
    ports_closed_until = 0;
    l2_traffic_on = 0;
    l2_first_line = 0;
    l2_line_count = 16;
    l2_update_permille = 0;
    l2_queue_depth = 4;
    mmu_traffic_on = 0;
    mmu_gap = 32;
    mmu_reserved_permille = 0;
    turn_feed_on = 0;
    turn_window_on = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    reset_high_edges_before = 0;
    l2_rsp_waiting = 0;
    mmu_rsp_waiting = 0;
    fb_rd_waiting = 0;
    fb_wr_waiting = 0;
    l2_rsp_last = '0;
    mmu_rsp_last = '0;
    fb_rd_last = '0;
    fb_wr_last = '0;
    rst_n = 1;
    presetn = 1;
    model = new(QUOTA);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s, seed %0d, revision %0d", test_name, seed, REVISION);
    cycle_limit = 200000;

    // Lower both resets shortly after time 0, so that an asynchronous reset sees an edge
    #(0.2);
    power_on();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "pool": run_pool();
      "resets": run_resets();
      "review": run_review();
      "zero": run_zero();
      "stream": run_stream();
      "rates": run_rates();
      "fill": run_fill();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
