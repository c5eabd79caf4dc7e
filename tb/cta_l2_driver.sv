// L2 port driver and scoreboard

module cta_l2_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic [63:0] l2_req_data,
  input  logic        l2_rsp_valid,
  output logic        l2_rsp_ready,
  input  logic [23:0] l2_rsp_data
);
  import cta_ref_pkg::*;

  // Offered rate, in operations per rate_period cycles
  int rate_ops;
  int rate_period;
  int credit;
  int credit_limit;

  // Response back-pressure
  int ready_permille;
  bit hold_ready_low;

  // Requests
  l2_op queue[$];
  l2_op current;
  l2_op outstanding[int];
  int free_ids[$];

  // Statistics
  longint accepted_count;
  longint response_count;
  longint last_response;
  int latency_max;
  int latency_min;
  longint latency_sum;
  longint latency_count;
  bit measure_latency;
  bit withdraw;

  initial begin
    rate_ops = 1;
    rate_period = 1;
    credit = 0;
    credit_limit = 16;
    ready_permille = 1000;
    hold_ready_low = 0;
    current = null;
    accepted_count = 0;
    response_count = 0;
    last_response = 0;
    measure_latency = 0;
    withdraw = 0;
    clear_latency();
    release_ids();
    l2_req_valid = 0;
    l2_req_data = '0;
    l2_rsp_ready = 0;
  end

  function void clear_latency();
    latency_max = 0;
    latency_min = 1 << 30;
    latency_sum = 0;
    latency_count = 0;
  endfunction

  function void release_ids();
    outstanding.delete();
    free_ids.delete();
    for (int i = 0; i < 256; i++) begin
      if (current == null || current.id != i) begin
        free_ids.push_back(i);
      end
    end
  endfunction

  function void set_rate(int ops, int period);
    rate_ops = ops;
    rate_period = period;
    credit = 0;
  endfunction

  // Queue one operation
  function void send(int page, int access, bit update, bit [15:0] states, bit [3:0] mask);
    l2_op op;
    op = new(page, access, update, states, mask);
    queue.push_back(op);
  endfunction

  function void queue_op(l2_op op);
    queue.push_back(op);
  endfunction

  function void lookup(int page, int access);
    send(page, access, 0, 16'h0000, 4'b0000);
  endfunction

  function void update(int page, int access, bit [15:0] states, bit [3:0] mask);
    send(page, access, 1, states, mask);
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

  // Lose every accepted operation, as a core reset does
  function void core_reset();
    release_ids();
  endfunction

  always @(posedge clk) begin
    // Watch responses
    if (l2_rsp_valid && rst_n) begin
      int id;
      bit known;
      id = l2_rsp_data[7:0];
      known = outstanding.exists(id);
      if (!known) begin
        bench_fail($sformatf("L2 response with id %0d, which has no operation outstanding", id));
      end else if (outstanding[id].first_valid < 0) begin
        outstanding[id].first_valid = cycle;
      end
      if (known && l2_rsp_ready) begin
        l2_op op;
        op = outstanding[id];
        outstanding.delete(id);
        free_ids.push_back(id);
        if (measure_latency) begin
          int latency;
          latency = int'(op.first_valid - op.accepted);
          latency_sum += latency;
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
        end
        response_count++;
        last_response = cycle;
        if (model != null) begin
          model.l2_response(op, l2_rsp_data[23:8]);
        end
      end
    end

    // Watch request transfers
    if (l2_req_valid && l2_req_ready && rst_n) begin
      if (current == null) begin
        bench_fail("L2 request transferred with no request presented");
      end else begin
        if (outstanding.size() == 0) begin
          last_response = cycle;
        end
        outstanding[current.id] = current;
        if (model != null) begin
          model.l2_accept(current);
        end
        current = null;
        accepted_count++;
        credit -= rate_period;
      end
    end

    // Offer the next request
    if (withdraw && current != null) begin
      free_ids.push_back(current.id);
      current = null;
    end
    withdraw = 0;
    if (credit < credit_limit * rate_period) begin
      credit += rate_ops;
    end
    if (current == null) begin
      if (queue.size() > 0 && credit >= rate_period && free_ids.size() > 0) begin
        l2_op op;
        op = queue.pop_front();
        op.id = free_ids.pop_front();
        current = op;
        l2_req_valid <= 1;
        if (op.update) begin
          l2_req_data <= {12'($urandom()), op.mask, op.states, 1'b1, op.access[6:0], op.page[15:0], op.id[7:0]};
        end else begin
          l2_req_data <= {12'($urandom()), 4'($urandom()), 16'($urandom()), 1'b0, op.access[6:0], op.page[15:0], op.id[7:0]};
        end
      end else begin
        l2_req_valid <= 0;
      end
    end

    // Draw response back-pressure
    l2_rsp_ready <= !hold_ready_low && ($urandom_range(999) < ready_permille);
  end

endmodule
