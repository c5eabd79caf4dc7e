// Frame-buffer carve-out model

module cta_fb_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fb_rd_req_valid,
  output logic         fb_rd_req_ready,
  input  logic [27:0]  fb_rd_req_addr,
  input  logic [4:0]   fb_rd_req_id,
  output logic         fb_rd_rsp_valid,
  input  logic         fb_rd_rsp_ready,
  output logic [127:0] fb_rd_rsp_data,
  output logic [4:0]   fb_rd_rsp_id,
  input  logic         fb_wr_req_valid,
  output logic         fb_wr_req_ready,
  input  logic [27:0]  fb_wr_req_addr,
  input  logic [127:0] fb_wr_req_data,
  input  logic [15:0]  fb_wr_req_strb,
  input  logic [6:0]   fb_wr_req_id,
  output logic         fb_wr_rsp_valid,
  input  logic         fb_wr_rsp_ready,
  output logic [6:0]   fb_wr_rsp_id
);
  import cta_ref_pkg::*;

  localparam int WORDS = 73728;
  localparam int INDEX_WORDS = 8192;
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_OLDEST = 1;
  localparam int ORDER_YOUNGEST = 2;

  class read_entry;
    int id;
    int offset;
    logic [127:0] data;
    longint due;
    longint serial;
  endclass

  class write_entry;
    int id;
    int offset;
    logic [127:0] data;
    logic [15:0] strobe;
    longint due;
    longint serial;
  endclass

  // Carve-out contents
  logic [127:0] memory [0:WORDS-1];
  int unsigned base;

  // Behaviour settings
  int fill_entries;
  int read_delay_min;
  int read_delay_max;
  int write_delay_min;
  int write_delay_max;
  int read_ready_permille;
  int write_ready_permille;
  int order;
  bit hold_writes;
  bit hold_reads;
  bit late_read_data;
  bit zeroing;
  bit write_id_held[128];
  bit read_id_held[32];
  bit read_word_held[int];
  bit check_read_wanted;

  // Outstanding requests
  read_entry reads[$];
  write_entry writes[$];
  read_entry read_current;
  write_entry write_current;
  bit read_open[32];
  int write_open[128];
  int write_run[128];
  bit write_zero_run[128];
  int write_run_group[128];
  longint write_run_serial[128];
  int line_writes[int];
  int entry_writes[int];
  longint serial;

  // Stray responses
  int stray_read_id;
  int stray_write_id;
  bit stray_read_sent;
  bit stray_write_sent;
  int stray_read_left;
  int stray_write_left;

  // Statistics
  longint read_count;
  longint write_count;
  longint index_reads;
  longint line_reads;
  longint zero_acks;
  int index_read_log[$];
  int writes_in_flight;
  int most_writes_in_flight;
  int most_write_ids;

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
    end
    base = 0;
    fill_entries = 32;
    read_delay_min = 10;
    read_delay_max = 20;
    write_delay_min = 10;
    write_delay_max = 20;
    read_ready_permille = 1000;
    write_ready_permille = 1000;
    order = ORDER_RANDOM;
    hold_writes = 0;
    hold_reads = 0;
    late_read_data = 0;
    zeroing = 0;
    check_read_wanted = 1;
    for (int i = 0; i < 128; i++) begin
      write_id_held[i] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      read_id_held[i] = 0;
    end
    serial = 0;
    stray_read_id = -1;
    stray_write_id = -1;
    stray_read_sent = 0;
    stray_write_sent = 0;
    stray_read_left = 0;
    stray_write_left = 0;
    read_count = 0;
    write_count = 0;
    zero_acks = 0;
    most_writes_in_flight = 0;
    most_write_ids = 0;
    drop();
    fb_rd_req_ready = 0;
    fb_wr_req_ready = 0;
    fb_rd_rsp_valid = 0;
    fb_rd_rsp_data = '0;
    fb_rd_rsp_id = '0;
    fb_wr_rsp_valid = 0;
    fb_wr_rsp_id = '0;
  end

  // Forget every request, as the controller's port does in core reset
  function void drop();
    reads.delete();
    writes.delete();
    read_current = null;
    write_current = null;
    for (int i = 0; i < 32; i++) begin
      read_open[i] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      write_open[i] = 0;
      write_run[i] = 0;
      write_zero_run[i] = 0;
      write_run_group[i] = -1;
    end
    line_writes.delete();
    entry_writes.delete();
    index_read_log.delete();
    writes_in_flight = 0;
    index_reads = 0;
    line_reads = 0;
  endfunction

  function void set_delays(int read_min, int read_max, int write_min, int write_max);
    read_delay_min = read_min;
    read_delay_max = read_max;
    write_delay_min = write_min;
    write_delay_max = write_max;
  endfunction

  function void set_ready(int read_permille, int write_permille);
    read_ready_permille = read_permille;
    write_ready_permille = write_permille;
  endfunction

  function bit idle();
    return reads.size() == 0 && writes.size() == 0 && read_current == null && write_current == null;
  endfunction

  function int pending_writes();
    return writes.size() + (write_current != null ? 1 : 0);
  endfunction

  function int pending_reads();
    return reads.size() + (read_current != null ? 1 : 0);
  endfunction

  function logic [15:0] index_entry(int page);
    return memory[page >> 3][16*(page & 7) +: 16];
  endfunction

  function logic [127:0] tag_line(int group, int line);
    return memory[INDEX_WORDS + 16*group + line];
  endfunction

  function int delay_between(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + $urandom_range(high - low);
  endfunction

  function int offset_of(logic [27:0] address, string what);
    longint offset;
    offset = longint'(address) - longint'(base);
    if (offset < 0 || offset >= WORDS) begin
      bench_fail($sformatf("%s at word address 0x%07h lies outside the carve-out from 0x%07h", what, address, base));
      return 0;
    end
    return int'(offset);
  endfunction

  // Accept one read request
  function void take_read();
    read_entry entry;
    int id;
    id = fb_rd_req_id;
    entry = new();
    entry.id = id;
    entry.offset = offset_of(fb_rd_req_addr, "read");
    if (id >= fill_entries) begin
      bench_fail($sformatf("read id %0d beyond the %0d fill entries", id, fill_entries));
    end
    if (read_open[id]) begin
      bench_fail($sformatf("read id %0d reused before its response", id));
    end
    if (entry.offset >= INDEX_WORDS && line_writes.exists(entry.offset)) begin
      bench_fail($sformatf("fill of line %0d of group %0d issued while a write of that line is unacknowledged",
                           (entry.offset - INDEX_WORDS) & 15, (entry.offset - INDEX_WORDS) >> 4));
    end
    if (check_read_wanted && model != null && !zeroing) begin
      if (entry.offset >= INDEX_WORDS && !model.line_read_wanted((entry.offset - INDEX_WORDS) >> 4, (entry.offset - INDEX_WORDS) & 15)) begin
        bench_fail($sformatf("read of line %0d of group %0d, which no waiting L2 operation needs",
                             (entry.offset - INDEX_WORDS) & 15, (entry.offset - INDEX_WORDS) >> 4));
      end
      if (entry.offset < INDEX_WORDS && !model.index_read_wanted(entry.offset)) begin
        bench_fail($sformatf("read of index word %0d (pages 0x%04h to 0x%04h), which no waiting L2 operation needs",
                             entry.offset, entry.offset * 8, entry.offset * 8 + 7));
      end
    end
    read_open[id] = 1;
    entry.data = memory[entry.offset];
    entry.due = cycle + delay_between(read_delay_min, read_delay_max);
    entry.serial = serial;
    serial++;
    reads.push_back(entry);
    read_count++;
    if (entry.offset >= INDEX_WORDS) begin
      line_reads++;
    end else begin
      index_reads++;
      index_read_log.push_back(entry.offset);
    end
  endfunction

  // Accept one write request
  function void take_write();
    write_entry entry;
    int id;
    bit zero_line;
    int group;
    id = fb_wr_req_id;
    entry = new();
    entry.id = id;
    entry.offset = offset_of(fb_wr_req_addr, "write");
    entry.data = fb_wr_req_data;
    entry.strobe = fb_wr_req_strb;
    zero_line = (fb_wr_req_data == '0);
    group = entry.offset >= INDEX_WORDS ? (entry.offset - INDEX_WORDS) >> 4 : -1;

    // Check the strobes
    if (entry.offset >= INDEX_WORDS) begin
      if (entry.strobe != 16'hffff) begin
        bench_fail($sformatf("line write to group %0d with strobe %04h, lines are written whole", group, entry.strobe));
      end
    end else if (!(zeroing && entry.strobe == 16'hffff)) begin
      int pair;
      pair = -1;
      for (int k = 0; k < 8; k++) begin
        if (entry.strobe == (16'h0003 << (2*k))) begin
          pair = k;
        end
      end
      if (pair < 0) begin
        bench_fail($sformatf("index write to word %0d with strobe %04h, not one entry", entry.offset, entry.strobe));
      end else begin
        int page;
        page = entry.offset * 8 + pair;
        if (entry_writes.exists(page)) begin
          bench_fail($sformatf("second write to the index entry of page 0x%04h while one is unacknowledged", page));
        end
        entry_writes[page] = 1;
        if (entry.data[16*pair+12 +: 3] != 3'b000) begin
          bench_fail($sformatf("index entry of page 0x%04h written with reserved bits set: %04h", page, entry.data[16*pair +: 16]));
        end
      end
    end

    // Check the id
    if (write_open[id] > 0) begin
      bit shared;
      shared = zero_line && write_zero_run[id] && write_run[id] < 16;
      if (shared && !zeroing) begin
        shared = group >= 0 && group == write_run_group[id];
      end
      if (!shared) begin
        bench_fail($sformatf("write id %0d reused while outstanding (%0d writes open under it)", id, write_open[id]));
      end
    end else begin
      write_zero_run[id] = zero_line;
      write_run[id] = 0;
      write_run_group[id] = group;
      write_run_serial[id] = serial;
    end
    write_open[id]++;
    write_run[id]++;
    if (entry.offset >= INDEX_WORDS) begin
      if (line_writes.exists(entry.offset) && !zeroing) begin
        bench_fail($sformatf("write of line %0d of group %0d while an earlier write of that line is unacknowledged, so the line's final contents depend on the response order",
                             (entry.offset - INDEX_WORDS) & 15, group));
      end
      if (line_writes.exists(entry.offset)) begin
        line_writes[entry.offset]++;
      end else begin
        line_writes[entry.offset] = 1;
      end
    end
    entry.due = cycle + delay_between(write_delay_min, write_delay_max);
    entry.serial = serial;
    serial++;
    writes.push_back(entry);
    write_count++;
    writes_in_flight++;
    if (writes_in_flight > most_writes_in_flight) begin
      most_writes_in_flight = writes_in_flight;
    end
    begin
      int ids;
      ids = 0;
      for (int i = 0; i < 128; i++) begin
        if (write_open[i] > 0) ids++;
      end
      if (ids > most_write_ids) most_write_ids = ids;
    end
  endfunction

  // Apply a write when its response goes out
  function void complete_write(write_entry entry);
    for (int i = 0; i < 16; i++) begin
      if (entry.strobe[i]) begin
        memory[entry.offset][8*i +: 8] = entry.data[8*i +: 8];
      end
    end
    write_open[entry.id]--;
    writes_in_flight--;
    if (entry.offset >= INDEX_WORDS) begin
      line_writes[entry.offset]--;
      if (line_writes[entry.offset] == 0) begin
        line_writes.delete(entry.offset);
      end
      if (entry.data == '0) begin
        zero_acks++;
        if (model != null) begin
          model.line_zero_acked((entry.offset - INDEX_WORDS) >> 4, (entry.offset - INDEX_WORDS) & 15);
        end
      end
    end else if (entry.strobe != 16'hffff) begin
      for (int k = 0; k < 8; k++) begin
        if (entry.strobe == (16'h0003 << (2*k))) begin
          entry_writes.delete(entry.offset * 8 + k);
        end
      end
    end
  endfunction

  function int pick_read();
    int chosen;
    chosen = -1;
    foreach (reads[i]) begin
      if (reads[i].due <= cycle && !read_id_held[reads[i].id] && !read_word_held.exists(reads[i].offset)) begin
        if (chosen < 0) begin
          chosen = i;
        end else if (order == ORDER_YOUNGEST) begin
          chosen = i;
        end else if (order == ORDER_RANDOM && $urandom_range(1) == 1) begin
          chosen = i;
        end
      end
    end
    return chosen;
  endfunction

  function int pick_write();
    int chosen;
    chosen = -1;
    foreach (writes[i]) begin
      if (writes[i].due <= cycle && !write_id_held[writes[i].id]) begin
        if (chosen < 0) begin
          chosen = i;
        end else if (order == ORDER_YOUNGEST) begin
          chosen = i;
        end else if (order == ORDER_RANDOM && $urandom_range(2) == 0) begin
          chosen = i;
        end
      end
    end
    return chosen;
  endfunction

  // Serve both channels
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop();
      fb_rd_req_ready <= 0;
      fb_wr_req_ready <= 0;
      fb_rd_rsp_valid <= 0;
      fb_wr_rsp_valid <= 0;
    end else begin
      // Take requests
      if (fb_rd_req_valid && fb_rd_req_ready) begin
        take_read();
      end
      if (fb_wr_req_valid && fb_wr_req_ready) begin
        take_write();
      end

      // Retire responses
      if (fb_rd_rsp_valid && fb_rd_rsp_ready) begin
        if (read_current != null) begin
          read_open[read_current.id] = 0;
          read_current = null;
        end else begin
          stray_read_left--;
          if (stray_read_left <= 0) begin
            stray_read_sent = 1;
            stray_read_id = -1;
          end
        end
      end
      if (fb_wr_rsp_valid && fb_wr_rsp_ready) begin
        if (write_current != null) begin
          complete_write(write_current);
          write_current = null;
        end else begin
          stray_write_left--;
          if (stray_write_left <= 0) begin
            stray_write_sent = 1;
            stray_write_id = -1;
          end
        end
      end

      // Offer the next read response
      if (!(fb_rd_rsp_valid && !fb_rd_rsp_ready)) begin
        int chosen;
        chosen = hold_reads ? -1 : pick_read();
        if (stray_read_id >= 0) begin
          fb_rd_rsp_valid <= 1;
          fb_rd_rsp_id <= stray_read_id[4:0];
          fb_rd_rsp_data <= {4{32'h5a5a_0f0f}};
        end else if (chosen >= 0) begin
          read_current = reads[chosen];
          reads.delete(chosen);
          if (late_read_data) begin
            read_current.data = memory[read_current.offset];
          end
          fb_rd_rsp_valid <= 1;
          fb_rd_rsp_id <= read_current.id[4:0];
          fb_rd_rsp_data <= read_current.data;
        end else begin
          fb_rd_rsp_valid <= 0;
        end
      end

      // Offer the next write response
      if (!(fb_wr_rsp_valid && !fb_wr_rsp_ready)) begin
        int chosen;
        chosen = hold_writes ? -1 : pick_write();
        if (stray_write_id >= 0) begin
          fb_wr_rsp_valid <= 1;
          fb_wr_rsp_id <= stray_write_id[6:0];
        end else if (chosen >= 0) begin
          write_current = writes[chosen];
          writes.delete(chosen);
          fb_wr_rsp_valid <= 1;
          fb_wr_rsp_id <= write_current.id[6:0];
        end else begin
          fb_wr_rsp_valid <= 0;
        end
      end

      // Draw request back-pressure
      fb_rd_req_ready <= $urandom_range(999) < read_ready_permille;
      fb_wr_req_ready <= $urandom_range(999) < write_ready_permille;
    end
  end

  // Send a response for an id with nothing outstanding
  task automatic inject_stray_read(int id);
    stray_read_sent = 0;
    stray_read_left = 1;
    stray_read_id = id;
    while (!stray_read_sent) begin
      @(posedge clk);
    end
  endtask

  task automatic inject_stray_write(int id);
    stray_write_sent = 0;
    stray_write_left = 1;
    stray_write_id = id;
    while (!stray_write_sent) begin
      @(posedge clk);
    end
  endtask

  // Send a read and a write stray together in each of count cycles
  task automatic inject_stray_pairs(int read_id, int write_id, int count);
    stray_read_sent = 0;
    stray_write_sent = 0;
    stray_read_left = count;
    stray_write_left = count;
    stray_read_id = read_id;
    stray_write_id = write_id;
    while (!stray_read_sent || !stray_write_sent) begin
      @(posedge clk);
    end
  endtask

  function int free_read_id();
    for (int i = 31; i >= 0; i--) begin
      if (!read_open[i]) return i;
    end
    return 31;
  endfunction

  // Hold or release the responses of one read id
  function void hold_read_id(int id, bit hold);
    read_id_held[id] = hold;
  endfunction

  // Hold or release the responses to reads of one carve-out word
  function void hold_read_word(int offset, bit hold);
    if (hold) begin
      read_word_held[offset] = 1;
    end else if (read_word_held.exists(offset)) begin
      read_word_held.delete(offset);
    end
  endfunction

  // Count the reads of one index word since the log was last cleared
  function int index_word_reads(int word);
    int count;
    count = 0;
    foreach (index_read_log[i]) begin
      if (index_read_log[i] == word) count++;
    end
    return count;
  endfunction

  // Hold or release the responses of one write id
  function void hold_write_id(int id, bit hold);
    write_id_held[id] = hold;
  endfunction

  // List the open write ids in the order of their first write
  function int write_ids_open(output int ids[$]);
    ids.delete();
    for (int i = 0; i < 128; i++) begin
      if (write_open[i] > 0) ids.push_back(i);
    end
    ids.sort() with (write_run_serial[item]);
    return ids.size();
  endfunction

  function int free_write_id();
    for (int i = 127; i >= 0; i--) begin
      if (write_open[i] == 0) return i;
    end
    return 127;
  endfunction

endmodule
