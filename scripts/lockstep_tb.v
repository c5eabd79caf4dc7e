// Lockstep testbench of the RTL and a netlist

module lockstep_tb;

  localparam PORTS = 19;
  localparam CARVE_OUT_WORDS = 73728;
  localparam READS = 64;
  localparam WRITES = 1024;
  localparam PAGES = 64;
  localparam RANDOM = 0;
  localparam TRAFFIC = 1;
  localparam SCRIPTED = 1;
  localparam BACKGROUND = 2;

  // Shared inputs
  reg clk;
  reg pclk;
  reg rst_n;
  reg presetn;
  reg [15:0] scan_in;
  reg l2_req_valid;
  reg [63:0] l2_req_data;
  reg l2_rsp_ready;
  reg mmu_req_valid;
  reg [47:0] mmu_req_data;
  reg mmu_rsp_ready;
  reg fb_rd_req_ready;
  reg fb_rd_rsp_valid;
  reg [127:0] fb_rd_rsp_data;
  reg [4:0] fb_rd_rsp_id;
  reg fb_wr_req_ready;
  reg fb_wr_rsp_valid;
  reg [6:0] fb_wr_rsp_id;
  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [11:0] apb_paddr;
  reg [31:0] apb_pwdata;

  // Outputs of the RTL
  wire rtl_l2_req_ready;
  wire rtl_l2_rsp_valid;
  wire [23:0] rtl_l2_rsp_data;
  wire rtl_mmu_req_ready;
  wire rtl_mmu_rsp_valid;
  wire [15:0] rtl_mmu_rsp_data;
  wire rtl_fb_rd_req_valid;
  wire [27:0] rtl_fb_rd_req_addr;
  wire [4:0] rtl_fb_rd_req_id;
  wire rtl_fb_rd_rsp_ready;
  wire rtl_fb_wr_req_valid;
  wire [27:0] rtl_fb_wr_req_addr;
  wire [127:0] rtl_fb_wr_req_data;
  wire [15:0] rtl_fb_wr_req_strb;
  wire [6:0] rtl_fb_wr_req_id;
  wire rtl_fb_wr_rsp_ready;
  wire [31:0] rtl_apb_prdata;
  wire rtl_apb_pready;
  wire rtl_apb_pslverr;
  wire [15:0] rtl_scan_out;

  // Outputs of the netlist
  wire net_l2_req_ready;
  wire net_l2_rsp_valid;
  wire [23:0] net_l2_rsp_data;
  wire net_mmu_req_ready;
  wire net_mmu_rsp_valid;
  wire [15:0] net_mmu_rsp_data;
  wire net_fb_rd_req_valid;
  wire [27:0] net_fb_rd_req_addr;
  wire [4:0] net_fb_rd_req_id;
  wire net_fb_rd_rsp_ready;
  wire net_fb_wr_req_valid;
  wire [27:0] net_fb_wr_req_addr;
  wire [127:0] net_fb_wr_req_data;
  wire [15:0] net_fb_wr_req_strb;
  wire [6:0] net_fb_wr_req_id;
  wire net_fb_wr_rsp_ready;
  wire [31:0] net_apb_prdata;
  wire net_apb_pready;
  wire net_apb_pslverr;
  wire [15:0] net_scan_out;

  fillet_cta rtl (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(rtl_scan_out),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(rtl_l2_req_ready),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(rtl_l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(rtl_l2_rsp_data),
    .mmu_req_valid(mmu_req_valid),
    .mmu_req_ready(rtl_mmu_req_ready),
    .mmu_req_data(mmu_req_data),
    .mmu_rsp_valid(rtl_mmu_rsp_valid),
    .mmu_rsp_ready(mmu_rsp_ready),
    .mmu_rsp_data(rtl_mmu_rsp_data),
    .fb_rd_req_valid(rtl_fb_rd_req_valid),
    .fb_rd_req_ready(fb_rd_req_ready),
    .fb_rd_req_addr(rtl_fb_rd_req_addr),
    .fb_rd_req_id(rtl_fb_rd_req_id),
    .fb_rd_rsp_valid(fb_rd_rsp_valid),
    .fb_rd_rsp_ready(rtl_fb_rd_rsp_ready),
    .fb_rd_rsp_data(fb_rd_rsp_data),
    .fb_rd_rsp_id(fb_rd_rsp_id),
    .fb_wr_req_valid(rtl_fb_wr_req_valid),
    .fb_wr_req_ready(fb_wr_req_ready),
    .fb_wr_req_addr(rtl_fb_wr_req_addr),
    .fb_wr_req_data(rtl_fb_wr_req_data),
    .fb_wr_req_strb(rtl_fb_wr_req_strb),
    .fb_wr_req_id(rtl_fb_wr_req_id),
    .fb_wr_rsp_valid(fb_wr_rsp_valid),
    .fb_wr_rsp_ready(rtl_fb_wr_rsp_ready),
    .fb_wr_rsp_id(fb_wr_rsp_id),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(rtl_apb_prdata),
    .apb_pready(rtl_apb_pready),
    .apb_pslverr(rtl_apb_pslverr)
  );

  fillet_cta_netlist netlist (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(net_scan_out),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(net_l2_req_ready),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(net_l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(net_l2_rsp_data),
    .mmu_req_valid(mmu_req_valid),
    .mmu_req_ready(net_mmu_req_ready),
    .mmu_req_data(mmu_req_data),
    .mmu_rsp_valid(net_mmu_rsp_valid),
    .mmu_rsp_ready(mmu_rsp_ready),
    .mmu_rsp_data(net_mmu_rsp_data),
    .fb_rd_req_valid(net_fb_rd_req_valid),
    .fb_rd_req_ready(fb_rd_req_ready),
    .fb_rd_req_addr(net_fb_rd_req_addr),
    .fb_rd_req_id(net_fb_rd_req_id),
    .fb_rd_rsp_valid(fb_rd_rsp_valid),
    .fb_rd_rsp_ready(net_fb_rd_rsp_ready),
    .fb_rd_rsp_data(fb_rd_rsp_data),
    .fb_rd_rsp_id(fb_rd_rsp_id),
    .fb_wr_req_valid(net_fb_wr_req_valid),
    .fb_wr_req_ready(fb_wr_req_ready),
    .fb_wr_req_addr(net_fb_wr_req_addr),
    .fb_wr_req_data(net_fb_wr_req_data),
    .fb_wr_req_strb(net_fb_wr_req_strb),
    .fb_wr_req_id(net_fb_wr_req_id),
    .fb_wr_rsp_valid(fb_wr_rsp_valid),
    .fb_wr_rsp_ready(net_fb_wr_rsp_ready),
    .fb_wr_rsp_id(fb_wr_rsp_id),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(net_apb_prdata),
    .apb_pready(net_apb_pready),
    .apb_pslverr(net_apb_pslverr)
  );

  // Run settings
  integer seed;
  integer random_cycles;
  integer traffic_cycles;
  integer known_floor;
  reg [8 * 16 - 1:0] phase;
  integer core_mode;
  integer apb_mode;
  integer clk_cycles;
  integer pclk_cycles;
  integer failures;
  integer index;
  reg write_responses;
  reg strays;

  // Comparison counters
  reg [8 * 16 - 1:0] port_name [0:PORTS - 1];
  integer port_known [0:PORTS - 1];
  integer port_netlist_unknown [0:PORTS - 1];
  integer port_rtl_unknown [0:PORTS - 1];
  integer port_first_netlist_unknown [0:PORTS - 1];
  integer samples;
  integer known;
  integer netlist_unknown;
  integer rtl_unknown;
  integer mismatches;

  // Traffic counters
  integer l2_responses;
  integer l2_nonzero;
  integer maps_ok;
  integer maps_refused;
  integer unmaps_ok;
  integer mmu_errors;
  integer fb_reads;
  integer fb_writes;
  integer apb_accesses;
  integer apb_errors;

  // Transfers at the next clk edge
  reg l2_fire;
  reg mmu_fire;
  reg mmu_rsp_fire;
  reg [15:0] mmu_rsp_value;
  reg fb_rd_req_fire;
  reg [27:0] fb_rd_req_addr_seen;
  reg [4:0] fb_rd_req_id_seen;
  reg fb_rd_rsp_fire;
  reg fb_wr_req_fire;
  reg [27:0] fb_wr_req_addr_seen;
  reg [127:0] fb_wr_req_data_seen;
  reg [15:0] fb_wr_req_strb_seen;
  reg [6:0] fb_wr_req_id_seen;
  reg fb_wr_rsp_fire;
  reg l2_rsp_fire;
  reg [23:0] l2_rsp_value;

  // Carve-out and outstanding requests
  reg [127:0] carve_out [0:CARVE_OUT_WORDS - 1];
  reg [27:0] base;
  reg [4:0] read_id [0:READS - 1];
  reg [27:0] read_addr [0:READS - 1];
  integer reads_outstanding;
  reg [6:0] write_id [0:WRITES - 1];
  integer writes_outstanding;

  // MMU pages and requests in flight
  reg [15:0] page [0:PAGES - 1];
  reg [1:0] page_state [0:PAGES - 1];
  reg [11:0] page_group [0:PAGES - 1];
  reg [5:0] mmu_queue_page [0:63];
  reg [1:0] mmu_queue_op [0:63];
  integer mmu_queue_head;
  integer mmu_queue_count;
  reg [5:0] mmu_page_sent;
  reg [1:0] mmu_op_sent;

  // APB requester
  integer apb_state;
  reg apb_request;
  reg apb_request_write;
  reg [11:0] apb_request_addr;
  reg [31:0] apb_request_data;
  reg [31:0] apb_read_data;
  reg apb_read_error;
  reg apb_done_seen;
  reg apb_scripted;

  // Run clk at 1.25 ns and pclk at 9.97 ns, in picoseconds
  // Every clk edge falls on a multiple of 5 ps and every pclk edge on 1 ps past one, so no two edges,
  // drives or samples of the two domains coincide, and the RTL and the netlist never race differently.
  initial begin
    clk = 1'b0;
    forever #625 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1701;
    forever #4985 pclk = ~pclk;
  end

  function chance;
    input [7:0] per256;
    begin
      chance = ($random(seed) & 255) < per256;
    end
  endfunction

  function [127:0] random128;
    input dummy;
    begin
      random128 = {$random(seed), $random(seed), $random(seed), $random(seed)};
    end
  endfunction

  function known_value;
    input [127:0] value;
    begin
      known_value = (value ^ value) === 128'd0;
    end
  endfunction

  // Compare one port
  task compare;
    input integer port;
    input [127:0] rtl_value;
    input [127:0] netlist_value;
    input [8 * 4 - 1:0] clock_name;
    begin
      samples = samples + 1;
      if ((|(rtl_value ^ netlist_value)) === 1'b1) begin
        mismatches = mismatches + 1;
        if (mismatches <= 10) begin
          $display("lockstep_tb: FAIL %0s differs at %0d ps before a %0s edge, %0s phase, clk cycle %0d: RTL %0h, netlist %0h",
                   port_name[port], $time, clock_name, phase, clk_cycles, rtl_value, netlist_value);
        end
      end else if (!known_value(rtl_value)) begin
        rtl_unknown = rtl_unknown + 1;
        port_rtl_unknown[port] = port_rtl_unknown[port] + 1;
      end else if (!known_value(netlist_value)) begin
        netlist_unknown = netlist_unknown + 1;
        port_netlist_unknown[port] = port_netlist_unknown[port] + 1;
        if (port_first_netlist_unknown[port] < 0) begin
          port_first_netlist_unknown[port] = $time;
        end
      end else begin
        known = known + 1;
        port_known[port] = port_known[port] + 1;
      end
    end
  endtask

  task compare_all;
    input [8 * 4 - 1:0] clock_name;
    begin
      compare(0, rtl_l2_req_ready, net_l2_req_ready, clock_name);
      compare(1, rtl_l2_rsp_valid, net_l2_rsp_valid, clock_name);
      compare(2, rtl_l2_rsp_data, net_l2_rsp_data, clock_name);
      compare(3, rtl_mmu_req_ready, net_mmu_req_ready, clock_name);
      compare(4, rtl_mmu_rsp_valid, net_mmu_rsp_valid, clock_name);
      compare(5, rtl_mmu_rsp_data, net_mmu_rsp_data, clock_name);
      compare(6, rtl_fb_rd_req_valid, net_fb_rd_req_valid, clock_name);
      compare(7, rtl_fb_rd_req_addr, net_fb_rd_req_addr, clock_name);
      compare(8, rtl_fb_rd_req_id, net_fb_rd_req_id, clock_name);
      compare(9, rtl_fb_rd_rsp_ready, net_fb_rd_rsp_ready, clock_name);
      compare(10, rtl_fb_wr_req_valid, net_fb_wr_req_valid, clock_name);
      compare(11, rtl_fb_wr_req_addr, net_fb_wr_req_addr, clock_name);
      compare(12, rtl_fb_wr_req_data, net_fb_wr_req_data, clock_name);
      compare(13, rtl_fb_wr_req_strb, net_fb_wr_req_strb, clock_name);
      compare(14, rtl_fb_wr_req_id, net_fb_wr_req_id, clock_name);
      compare(15, rtl_fb_wr_rsp_ready, net_fb_wr_rsp_ready, clock_name);
      compare(16, rtl_apb_prdata, net_apb_prdata, clock_name);
      compare(17, rtl_apb_pready, net_apb_pready, clock_name);
      compare(18, rtl_apb_pslverr, net_apb_pslverr, clock_name);
    end
  endtask

  // Drive and compare on clk
  always @(posedge clk) begin
    clk_cycles = clk_cycles + 1;
    #300;
    if (core_mode == TRAFFIC) begin
      drive_traffic;
    end else begin
      drive_random;
    end
    #900;
    compare_all("clk");
    record_transfers;
  end

  // Drive and compare on pclk
  always @(posedge pclk) begin
    pclk_cycles = pclk_cycles + 1;
    #1000;
    drive_apb;
    #8920;
    compare_all("pclk");
    apb_done_seen = apb_psel === 1'b1 && apb_penable === 1'b1 && rtl_apb_pready === 1'b1;
    if (apb_done_seen) begin
      apb_read_data = rtl_apb_prdata;
      apb_read_error = rtl_apb_pslverr;
    end
  end

  // Record the RTL's handshakes
  task record_transfers;
    begin
      l2_fire = l2_req_valid && rtl_l2_req_ready === 1'b1;
      mmu_fire = mmu_req_valid && rtl_mmu_req_ready === 1'b1;
      mmu_rsp_fire = rtl_mmu_rsp_valid === 1'b1 && mmu_rsp_ready;
      mmu_rsp_value = rtl_mmu_rsp_data;
      l2_rsp_fire = rtl_l2_rsp_valid === 1'b1 && l2_rsp_ready;
      l2_rsp_value = rtl_l2_rsp_data;
      fb_rd_req_fire = rtl_fb_rd_req_valid === 1'b1 && fb_rd_req_ready;
      fb_rd_req_addr_seen = rtl_fb_rd_req_addr;
      fb_rd_req_id_seen = rtl_fb_rd_req_id;
      fb_rd_rsp_fire = fb_rd_rsp_valid && rtl_fb_rd_rsp_ready === 1'b1;
      fb_wr_req_fire = rtl_fb_wr_req_valid === 1'b1 && fb_wr_req_ready;
      fb_wr_req_addr_seen = rtl_fb_wr_req_addr;
      fb_wr_req_data_seen = rtl_fb_wr_req_data;
      fb_wr_req_strb_seen = rtl_fb_wr_req_strb;
      fb_wr_req_id_seen = rtl_fb_wr_req_id;
      fb_wr_rsp_fire = fb_wr_rsp_valid && rtl_fb_wr_rsp_ready === 1'b1;
    end
  endtask

  // Drive every core input at random
  task drive_random;
    begin
      scan_in = $random(seed);
      l2_req_valid = chance(128);
      l2_req_data = {$random(seed), $random(seed)};
      l2_rsp_ready = chance(128);
      mmu_req_valid = chance(128);
      mmu_req_data = {$random(seed), $random(seed)};
      mmu_rsp_ready = chance(128);
      fb_rd_req_ready = chance(128);
      fb_rd_rsp_valid = chance(128);
      fb_rd_rsp_data = random128(0);
      fb_rd_rsp_id = $random(seed);
      fb_wr_req_ready = chance(128);
      fb_wr_rsp_valid = chance(128);
      fb_wr_rsp_id = $random(seed);
    end
  endtask

  // Drop everything in flight
  task clear_traffic;
    integer slot;
    begin
      l2_req_valid = 1'b0;
      mmu_req_valid = 1'b0;
      fb_rd_rsp_valid = 1'b0;
      fb_wr_rsp_valid = 1'b0;
      reads_outstanding = 0;
      writes_outstanding = 0;
      mmu_queue_head = 0;
      mmu_queue_count = 0;
      for (slot = 0; slot < PAGES; slot = slot + 1) begin
        page_state[slot] = 2'd0;
      end
    end
  endtask

  // Drive traffic by the handshake rules
  task drive_traffic;
    reg [5:0] chosen;
    integer pick;
    integer offset;
    begin
      scan_in = $random(seed);
      if (!rst_n) begin
        clear_traffic;
      end else begin
        apply_transfers;
      end

      // L2 lookups and updates, mostly on the first 16 pages and two lines of each
      if (!l2_req_valid) begin
        l2_req_data = {$random(seed), $random(seed)};
        if (rst_n && chance(160)) begin
          l2_req_valid = 1'b1;
          l2_req_data[23:8] = page[$random(seed) & (chance(192) ? 15 : PAGES - 1)];
          if (chance(192)) begin
            l2_req_data[30:24] = $random(seed) & 15;
          end
        end
      end

      // MMU maps and unmaps
      if (!mmu_req_valid) begin
        mmu_req_data = {$random(seed), $random(seed)};
        chosen = $random(seed);
        if (rst_n && mmu_queue_count < 60 && chance(20)) begin
          if (chance(6)) begin
            mmu_req_valid = 1'b1;
            mmu_req_data[33:32] = chance(128) ? 2'd0 : 2'd3;
            mmu_op_sent = 2'd0;
          end else if (page_state[chosen] == 2'd0) begin
            mmu_req_valid = 1'b1;
            mmu_req_data[15:0] = page[chosen];
            mmu_req_data[33:32] = 2'd1;
            page_state[chosen] = 2'd1;
            mmu_op_sent = 2'd1;
          end else if (page_state[chosen] == 2'd2 && chance(96)) begin
            mmu_req_valid = 1'b1;
            mmu_req_data[15:0] = page[chosen];
            mmu_req_data[27:16] = page_group[chosen];
            mmu_req_data[33:32] = 2'd2;
            page_state[chosen] = 2'd3;
            mmu_op_sent = 2'd2;
          end
          mmu_page_sent = chosen;
        end
      end

      // Read responses in any order
      if (!fb_rd_rsp_valid) begin
        fb_rd_rsp_data = random128(0);
        fb_rd_rsp_id = $random(seed);
        if (reads_outstanding > 0 && chance(160)) begin
          pick = ($random(seed) & 32'h7fffffff) % reads_outstanding;
          fb_rd_rsp_valid = 1'b1;
          fb_rd_rsp_id = read_id[pick];
          offset = read_addr[pick] - base;
          if (known_value(read_addr[pick]) && read_addr[pick] >= base && offset < CARVE_OUT_WORDS) begin
            fb_rd_rsp_data = carve_out[offset];
          end
          read_id[pick] = read_id[reads_outstanding - 1];
          read_addr[pick] = read_addr[reads_outstanding - 1];
          reads_outstanding = reads_outstanding - 1;
        end else if (rst_n && strays && chance(1)) begin
          fb_rd_rsp_valid = 1'b1;
        end
      end

      // Write responses in any order
      if (!fb_wr_rsp_valid) begin
        fb_wr_rsp_id = $random(seed);
        if (write_responses && writes_outstanding > 0 && chance(128)) begin
          pick = ($random(seed) & 32'h7fffffff) % writes_outstanding;
          fb_wr_rsp_valid = 1'b1;
          fb_wr_rsp_id = write_id[pick];
          write_id[pick] = write_id[writes_outstanding - 1];
          writes_outstanding = writes_outstanding - 1;
        end else if (rst_n && strays && chance(1)) begin
          fb_wr_rsp_valid = 1'b1;
        end
      end

      // Readies, mostly high
      l2_rsp_ready = chance(224);
      mmu_rsp_ready = chance(224);
      fb_rd_req_ready = chance(208);
      fb_wr_req_ready = chance(208);
    end
  endtask

  // Apply the last edge's transfers
  task apply_transfers;
    integer offset;
    integer byte_index;
    reg [5:0] queued;
    begin
      if (l2_fire) begin
        l2_req_valid = 1'b0;
      end
      if (l2_rsp_fire) begin
        l2_responses = l2_responses + 1;
        if (l2_rsp_value[23:8] !== 16'd0) begin
          l2_nonzero = l2_nonzero + 1;
        end
      end
      if (mmu_fire) begin
        mmu_req_valid = 1'b0;
        mmu_queue_page[(mmu_queue_head + mmu_queue_count) % 64] = mmu_page_sent;
        mmu_queue_op[(mmu_queue_head + mmu_queue_count) % 64] = mmu_op_sent;
        mmu_queue_count = mmu_queue_count + 1;
      end
      if (mmu_rsp_fire && mmu_queue_count > 0) begin
        queued = mmu_queue_page[mmu_queue_head];
        if (mmu_queue_op[mmu_queue_head] == 2'd1) begin
          if (mmu_rsp_value[15:12] === 4'd0) begin
            maps_ok = maps_ok + 1;
            page_state[queued] = 2'd2;
            page_group[queued] = mmu_rsp_value[11:0];
          end else begin
            maps_refused = maps_refused + 1;
            page_state[queued] = 2'd0;
          end
        end else if (mmu_queue_op[mmu_queue_head] == 2'd2) begin
          if (mmu_rsp_value[15:12] === 4'd0) begin
            unmaps_ok = unmaps_ok + 1;
            page_state[queued] = 2'd0;
          end else begin
            mmu_errors = mmu_errors + 1;
            page_state[queued] = 2'd2;
          end
        end else begin
          mmu_errors = mmu_errors + 1;
        end
        mmu_queue_head = (mmu_queue_head + 1) % 64;
        mmu_queue_count = mmu_queue_count - 1;
      end
      if (fb_rd_req_fire && reads_outstanding < READS) begin
        fb_reads = fb_reads + 1;
        read_id[reads_outstanding] = fb_rd_req_id_seen;
        read_addr[reads_outstanding] = fb_rd_req_addr_seen;
        reads_outstanding = reads_outstanding + 1;
      end
      if (fb_rd_rsp_fire) begin
        fb_rd_rsp_valid = 1'b0;
      end
      if (fb_wr_req_fire) begin
        fb_writes = fb_writes + 1;
        offset = fb_wr_req_addr_seen - base;
        if (known_value(fb_wr_req_addr_seen) && fb_wr_req_addr_seen >= base && offset < CARVE_OUT_WORDS) begin
          for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin
            if (fb_wr_req_strb_seen[byte_index] === 1'b1) begin
              carve_out[offset][8 * byte_index +: 8] = fb_wr_req_data_seen[8 * byte_index +: 8];
            end
          end
        end
        if (writes_outstanding < WRITES) begin
          write_id[writes_outstanding] = fb_wr_req_id_seen;
          writes_outstanding = writes_outstanding + 1;
        end
      end
      if (fb_wr_rsp_fire) begin
        fb_wr_rsp_valid = 1'b0;
      end
    end
  endtask

  // Run the APB requester
  task drive_apb;
    begin
      if (!presetn || apb_mode == RANDOM) begin
        if (apb_state != 0 && apb_scripted) begin
          apb_read_error = 1'b1;
          apb_request = 1'b0;
        end
        apb_state = 0;
        apb_psel = apb_mode == RANDOM ? chance(128) : 1'b0;
        apb_penable = apb_mode == RANDOM ? chance(128) : 1'b0;
        apb_pwrite = chance(128);
        apb_paddr = chance(128) ? register_address(0) : $random(seed);
        apb_pwdata = $random(seed);
      end else if (apb_state == 1) begin
        apb_penable = 1'b1;
        apb_state = 2;
      end else if (apb_state == 2) begin
        if (apb_done_seen) begin
          apb_accesses = apb_accesses + 1;
          apb_errors = apb_errors + apb_read_error;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = chance(128);
          apb_paddr = $random(seed);
          apb_pwdata = $random(seed);
          apb_state = 0;
          if (apb_scripted) begin
            apb_request = 1'b0;
          end
        end
      end else if (apb_request) begin
        apb_scripted = 1'b1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_addr;
        apb_pwdata = apb_request_data;
        apb_state = 1;
      end else if (apb_mode == BACKGROUND && chance(64)) begin
        apb_scripted = 1'b0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = chance(64);
        apb_paddr = chance(224) ? register_address(0) : $random(seed);
        apb_pwdata = $random(seed);
`ifdef CTA_QUOTA
        if (apb_pwrite && chance(192)) begin
          apb_paddr = 12'h100 + 4 * ($random(seed) & 15);
          apb_pwdata = chance(64) ? 4096 : $random(seed) & 7;
        end
`endif
        apb_state = 1;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = chance(128);
        apb_paddr = $random(seed);
        apb_pwdata = $random(seed);
      end
    end
  endtask

  // Pick a register offset
  function [11:0] register_address;
    input dummy;
    begin
      if (chance(160)) begin
        register_address = 4 * (($random(seed) & 32'h7fffffff) % 14);
      end else begin
        register_address = 12'h100 + 4 * ($random(seed) & 31);
      end
    end
  endfunction

  // Make one APB access
  task apb_access;
    input write;
    input [11:0] address;
    input [31:0] data;
    integer waited;
    begin
      apb_request_write = write;
      apb_request_addr = address;
      apb_request_data = data;
      apb_request = 1'b1;
      waited = 0;
      while (apb_request && waited < 1000) begin
        @(posedge pclk);
        waited = waited + 1;
      end
      if (apb_request) begin
        $display("lockstep_tb: FAIL the APB access to %h did not complete in 1000 pclk cycles", address);
        failures = failures + 1;
        apb_request = 1'b0;
      end
    end
  endtask

  // Read ID at once, then enable without ZERO on a cleared carve-out model, because zeroing takes 73,728 writes
  task enable_block;
    integer polls;
    integer word;
    begin
      for (word = 0; word < CARVE_OUT_WORDS; word = word + 1) begin
        carve_out[word] = 128'd0;
      end
      apb_access(1'b0, 12'h000, 32'd0);
      repeat (4) @(posedge pclk);
      apb_access(1'b1, 12'h00c, 28'h0100000 + ($random(seed) & 32'hffff));
      apb_access(1'b0, 12'h00c, 32'd0);
      base = apb_read_data[27:0];
      apb_access(1'b1, 12'h004, 32'd1);
      polls = 0;
      apb_read_data = 32'd0;
      while (apb_read_data[0] !== 1'b1 && polls < 200) begin
        apb_access(1'b0, 12'h008, 32'd0);
        polls = polls + 1;
      end
      if (apb_read_data[0] !== 1'b1) begin
        $display("lockstep_tb: FAIL STATUS.READY of the RTL not set after %0d reads", polls);
        failures = failures + 1;
      end
`ifdef CTA_QUOTA
      apb_access(1'b1, 12'h100 + 4 * ($random(seed) & 15), 32'd2);
      apb_access(1'b1, 12'h100 + 4 * ($random(seed) & 15), 32'd0);
`endif
      apb_access(1'b0, 12'h000, 32'd0);
      $display("lockstep_tb: enabled with base %h at %0d ps, ID %h", base, $time, apb_read_data);
    end
  endtask

  // Pulse a reset at a random point
  task reset_pulse;
    input core;
    input apb;
    input integer within;
    begin
      repeat (($random(seed) & 32'h7fffffff) % within) @(posedge clk);
      if (core) begin
        @(posedge clk);
        #305;
        rst_n = 1'b0;
      end
      if (apb) begin
        @(posedge pclk);
        #1005;
        presetn = 1'b0;
      end
      $display("lockstep_tb: %0s%0s%0s reset at %0d ps, clk cycle %0d", core ? "core" : "", core && apb ? " and " : "", apb ? "APB" : "", $time, clk_cycles);
      repeat (4 + ($random(seed) & 3)) @(posedge pclk);
      if (apb) begin
        @(posedge pclk);
        #1005;
        presetn = 1'b1;
      end
      if (core) begin
        @(posedge clk);
        #305;
        rst_n = 1'b1;
      end
    end
  endtask

  // Run clk cycles and report progress
  task run_cycles;
    input integer cycles;
    integer start;
    begin
      start = clk_cycles;
      while (clk_cycles - start < cycles) begin
        @(posedge clk);
        if ((clk_cycles - start) % 5000 == 0) begin
          report_progress;
        end
      end
    end
  endtask

  task report_progress;
    begin
      $display("lockstep_tb: %0s phase, clk cycle %0d: %0d L2 responses (%0d non-zero), %0d maps, %0d refused, %0d unmaps, %0d MMU errors, %0d reads, %0d writes, %0d APB accesses; %0d known, %0d netlist unknown, %0d RTL unknown, %0d mismatches",
               phase, clk_cycles, l2_responses, l2_nonzero, maps_ok, maps_refused, unmaps_ok, mmu_errors, fb_reads, fb_writes, apb_accesses, known, netlist_unknown, rtl_unknown, mismatches);
    end
  endtask

  // Pick 64 pages in 8 index sets, so that each set overflows its four ways
  task choose_pages;
    reg [7:0] high [0:7];
    reg [7:0] low [0:7];
    begin
      for (index = 0; index < 8; index = index + 1) begin
        high[index] = $random(seed);
        low[index] = $random(seed);
      end
      for (index = 0; index < PAGES; index = index + 1) begin
        page[index] = {high[index / 8], low[index % 8]};
      end
    end
  endtask

  integer segment;
  integer reset_kind;

  initial begin
    $display("lockstep_tb: comparing l2_req_ready l2_rsp_valid l2_rsp_data mmu_req_ready mmu_rsp_valid mmu_rsp_data fb_rd_req_valid fb_rd_req_addr fb_rd_req_id fb_rd_rsp_ready fb_wr_req_valid fb_wr_req_addr fb_wr_req_data fb_wr_req_strb fb_wr_req_id fb_wr_rsp_ready apb_prdata apb_pready apb_pslverr");
    port_name[0] = "l2_req_ready";
    port_name[1] = "l2_rsp_valid";
    port_name[2] = "l2_rsp_data";
    port_name[3] = "mmu_req_ready";
    port_name[4] = "mmu_rsp_valid";
    port_name[5] = "mmu_rsp_data";
    port_name[6] = "fb_rd_req_valid";
    port_name[7] = "fb_rd_req_addr";
    port_name[8] = "fb_rd_req_id";
    port_name[9] = "fb_rd_rsp_ready";
    port_name[10] = "fb_wr_req_valid";
    port_name[11] = "fb_wr_req_addr";
    port_name[12] = "fb_wr_req_data";
    port_name[13] = "fb_wr_req_strb";
    port_name[14] = "fb_wr_req_id";
    port_name[15] = "fb_wr_rsp_ready";
    port_name[16] = "apb_prdata";
    port_name[17] = "apb_pready";
    port_name[18] = "apb_pslverr";
    for (index = 0; index < PORTS; index = index + 1) begin
      port_known[index] = 0;
      port_netlist_unknown[index] = 0;
      port_rtl_unknown[index] = 0;
      port_first_netlist_unknown[index] = -1;
    end

    // Read the run settings
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("random_cycles=%d", random_cycles)) begin
      random_cycles = 1600;
    end
    if (!$value$plusargs("traffic_cycles=%d", traffic_cycles)) begin
      traffic_cycles = 7000;
    end
    if (!$value$plusargs("known_floor=%d", known_floor)) begin
      known_floor = 1000;
    end
    $display("lockstep_tb: seed %0d, %0d random and %0d traffic clk cycles", seed, random_cycles, traffic_cycles);
    $display("lockstep_tb: floor: each port known on both sides in %0d samples, and in at least half of those in which the RTL is known", known_floor);

    // Clear the counters and the requesters
    clk_cycles = 0;
    pclk_cycles = 0;
    failures = 0;
    samples = 0;
    known = 0;
    netlist_unknown = 0;
    rtl_unknown = 0;
    mismatches = 0;
    l2_responses = 0;
    l2_nonzero = 0;
    maps_ok = 0;
    maps_refused = 0;
    unmaps_ok = 0;
    mmu_errors = 0;
    fb_reads = 0;
    fb_writes = 0;
    apb_accesses = 0;
    apb_errors = 0;
    l2_fire = 1'b0;
    mmu_fire = 1'b0;
    mmu_rsp_fire = 1'b0;
    l2_rsp_fire = 1'b0;
    fb_rd_req_fire = 1'b0;
    fb_rd_rsp_fire = 1'b0;
    fb_wr_req_fire = 1'b0;
    fb_wr_rsp_fire = 1'b0;
    apb_state = 0;
    apb_request = 1'b0;
    apb_scripted = 1'b0;
    apb_done_seen = 1'b0;
    apb_read_data = 32'd0;
    apb_read_error = 1'b0;
    base = 28'd0;
    write_responses = 1'b1;
    strays = 1'b1;
    mmu_page_sent = 6'd0;
    mmu_op_sent = 2'd0;
    choose_pages;
    clear_traffic;

    // Hold both resets with random inputs
    phase = "reset";
    core_mode = RANDOM;
    apb_mode = RANDOM;
    rst_n = 1'b0;
    presetn = 1'b0;
    drive_random;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    $display("lockstep_tb: reset phase from 0 ps");
    repeat (8) @(posedge pclk);
    #1005;
    presetn = 1'b1;
    @(posedge clk);
    #305;
    rst_n = 1'b1;

    // Warm up with write responses held back until the first write, then reset
    // Until the block's first write, the RTL's fb_wr_req_id is X, and its one-hot shift by that id makes the
    // index-write acknowledgements X until the next core reset. The RTL's if statements then take the else
    // branch and part from the netlist, so the first write must come before traffic.
    phase = "warm-up";
    $display("lockstep_tb: warm-up phase from %0d ps, clk cycle %0d", $time, clk_cycles);
    core_mode = TRAFFIC;
    apb_mode = SCRIPTED;
    write_responses = 1'b0;
    strays = 1'b0;
    enable_block;
    segment = clk_cycles;
    while (fb_writes == 0 && clk_cycles - segment < 4000) begin
      @(posedge clk);
    end
    run_cycles(16);
    report_progress;
    reset_pulse(1'b1, 1'b1, 1);
    write_responses = 1'b1;
    strays = 1'b1;

    // Drive random pins with resets
    phase = "random";
    core_mode = RANDOM;
    apb_mode = RANDOM;
    $display("lockstep_tb: random phase from %0d ps, clk cycle %0d", $time, clk_cycles);
    for (segment = 0; segment < 3; segment = segment + 1) begin
      run_cycles(random_cycles / 4);
      reset_pulse(segment != 1, segment != 0, 64);
    end
    run_cycles(random_cycles / 4);
    report_progress;

    // Reset and enable
    phase = "enable";
    $display("lockstep_tb: enable phase from %0d ps, clk cycle %0d", $time, clk_cycles);
    core_mode = TRAFFIC;
    apb_mode = SCRIPTED;
    reset_pulse(1'b1, 1'b1, 1);
    enable_block;

    // Run traffic with resets
    phase = "traffic";
    $display("lockstep_tb: traffic phase from %0d ps, clk cycle %0d", $time, clk_cycles);
    for (segment = 0; segment < 4; segment = segment + 1) begin
      apb_mode = BACKGROUND;
      run_cycles(traffic_cycles / 8 + ($random(seed) & 32'h7fffffff) % (traffic_cycles / 4));
      reset_kind = (segment + 1) % 4;
      if (reset_kind != 0) begin
        reset_pulse(reset_kind != 2, reset_kind != 1, 16);
      end
      if (reset_kind != 2 && reset_kind != 0) begin
        apb_mode = SCRIPTED;
        enable_block;
      end
    end
    report_progress;

    // Finish with random pins
    phase = "random tail";
    core_mode = RANDOM;
    apb_mode = RANDOM;
    $display("lockstep_tb: random tail phase from %0d ps, clk cycle %0d", $time, clk_cycles);
    run_cycles(random_cycles / 4);
    report_progress;

    // Report the comparisons by port
    for (index = 0; index < PORTS; index = index + 1) begin
      $display("lockstep_tb: port %0s: %0d known, %0d netlist unknown (first at %0d ps), %0d RTL unknown", port_name[index],
               port_known[index], port_netlist_unknown[index], port_first_netlist_unknown[index], port_rtl_unknown[index]);
      if (port_known[index] < known_floor || port_known[index] < port_netlist_unknown[index]) begin
        $display("lockstep_tb: FAIL %0s was known on both sides in only %0d samples, below the floor", port_name[index], port_known[index]);
        failures = failures + 1;
      end
    end
    if (samples == 0) begin
      $display("lockstep_tb: FAIL no samples were compared");
      failures = failures + 1;
    end
    $display("lockstep_tb: %0d clk and %0d pclk cycles, %0d port samples: %0d known and equal, %0d netlist unknown, %0d RTL unknown, %0d mismatches, %0d other failures",
             clk_cycles, pclk_cycles, samples, known, netlist_unknown, rtl_unknown, mismatches, failures);
    $display("lockstep_tb: done");
    $finish;
  end

endmodule
