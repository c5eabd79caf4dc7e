// MMU port driver

module cta_mmu_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        mmu_req_valid,
  input  logic        mmu_req_ready,
  output logic [47:0] mmu_req_data,
  input  logic        mmu_rsp_valid,
  output logic        mmu_rsp_ready,
  input  logic [15:0] mmu_rsp_data
);
  import cta_ref_pkg::*;

  localparam int RESPONSE_BOUND = 64;

  // Offered rate, in requests per rate_period cycles
  int rate_ops;
  int rate_period;
  int credit;
  int credit_limit;

  // Response back-pressure
  int ready_permille;
  bit check_bound;
  longint ready_low_last;

  // Requests
  mmu_op queue[$];
  mmu_op current;
  mmu_op outstanding[$];
  mmu_op answered[$];
  bit keep_answers;
  bit withdraw;

  // Statistics
  longint accepted_count;
  longint response_count;
  longint maps_answered;
  longint last_response;
  int latency_max;

  initial begin
    rate_ops = 1;
    rate_period = 1;
    credit = 0;
    credit_limit = 4;
    ready_permille = 1000;
    check_bound = 0;
    ready_low_last = -1;
    current = null;
    keep_answers = 0;
    withdraw = 0;
    accepted_count = 0;
    response_count = 0;
    maps_answered = 0;
    last_response = 0;
    latency_max = 0;
    mmu_req_valid = 0;
    mmu_req_data = '0;
    mmu_rsp_ready = 0;
  end

  function void set_rate(int ops, int period);
    rate_ops = ops;
    rate_period = period;
    credit = 0;
  endfunction

  // Queue one request
  function mmu_op send(int op_code, int page, int group, int context_id);
    mmu_op op;
    op = new(op_code, page, group, context_id);
    queue.push_back(op);
    return op;
  endfunction

  function mmu_op map(int page, int context_id);
    return send(OP_MAP, page, 0, context_id);
  endfunction

  function mmu_op unmap(int page, int group, int context_id);
    return send(OP_UNMAP, page, group, context_id);
  endfunction

  // Withdraw every queued request, and in core reset the presented one too
  function void flush();
    queue.delete();
    withdraw = !rst_n;
  endfunction

  function bit idle();
    return queue.size() == 0 && current == null && outstanding.size() == 0;
  endfunction

  function int queue_size();
    return queue.size();
  endfunction

  function int in_flight();
    return outstanding.size();
  endfunction

  function bit port_free();
    return queue.size() == 0 && current == null;
  endfunction

  function bit page_queued(int page);
    if (current != null && current.page == page) return 1;
    foreach (queue[i]) begin
      if (queue[i].page == page) return 1;
    end
    return 0;
  endfunction

  function void core_reset();
    outstanding.delete();
  endfunction

  always @(posedge clk) begin
    // Watch responses
    if (mmu_rsp_valid && mmu_rsp_ready && rst_n) begin
      if (outstanding.size() == 0) begin
        bench_fail($sformatf("MMU response %04h with no request outstanding", mmu_rsp_data));
      end else begin
        mmu_op op;
        int latency;
        op = outstanding.pop_front();
        latency = int'(cycle - op.accepted);
        if (latency > latency_max) latency_max = latency;
        if (check_bound && ready_low_last < op.accepted && latency > RESPONSE_BOUND) begin
          bench_fail($sformatf("MMU response to %s came %0d cycles after its request, beyond %0d",
                               op.describe(), latency, RESPONSE_BOUND));
        end
        response_count++;
        last_response = cycle;
        if (op.op == OP_MAP) maps_answered++;
        if (model != null) begin
          model.mmu_response(mmu_rsp_data);
        end
        if (keep_answers) begin
          answered.push_back(op);
        end
      end
    end
    if (!mmu_rsp_ready) begin
      ready_low_last = cycle;
    end

    // Watch request transfers
    if (mmu_req_valid && mmu_req_ready && rst_n) begin
      if (current == null) begin
        bench_fail("MMU request transferred with no request presented");
      end else begin
        if (outstanding.size() == 0) begin
          last_response = cycle;
        end
        outstanding.push_back(current);
        if (model != null) begin
          model.mmu_accept(current);
        end
        current = null;
        accepted_count++;
        credit -= rate_period;
      end
    end

    // Offer the next request
    if (withdraw) begin
      current = null;
    end
    withdraw = 0;
    if (credit < credit_limit * rate_period) begin
      credit += rate_ops;
    end
    if (current == null) begin
      if (queue.size() > 0 && credit >= rate_period) begin
        current = queue.pop_front();
        mmu_req_valid <= 1;
        mmu_req_data <= current.data();
      end else begin
        mmu_req_valid <= 0;
      end
    end

    // Draw response back-pressure
    mmu_rsp_ready <= $urandom_range(999) < ready_permille;
  end

endmodule
