// Fillet-CTA reference model

package cta_ref_pkg;

  localparam int GROUPS = 4096;
  localparam int CONTEXTS = 16;
  localparam int UNMAPPED = -1;
  localparam int CANDIDATE_LIMIT = 16;

  // A group freed this close to a map's transfer may still miss that map.
  localparam int POOL_MARGIN = 64;

  localparam int GROUP_FREE = 0;
  localparam int GROUP_OWNED = 1;
  localparam int GROUP_ZEROING = 2;

  localparam int STATUS_OK = 0;
  localparam int STATUS_UNCOMPRESSED = 1;
  localparam int STATUS_ERROR = 2;

  localparam int OP_MAP = 1;
  localparam int OP_UNMAP = 2;

  // Bench time and verdict
  longint cycle;
  bit failed;

  function automatic void bench_fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (core cycle %0d, %0t)", reason, cycle, $time);
    end
    $finish(0);
  endfunction

  // Line arithmetic
  function automatic bit [15:0] quad_of(bit [127:0] line, int quad);
    return line[16*quad +: 16];
  endfunction

  function automatic bit [127:0] merge_quad(bit [127:0] line, int quad, bit [15:0] states, bit [3:0] mask);
    bit [127:0] result;
    result = line;
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        result[16*quad+4*k +: 4] = states[4*k +: 4];
      end
    end
    return result;
  endfunction

  // One map or unmap of a page, in request order
  class page_event;
    bit is_map;
    int mapping_id;
    longint accepted;
    longint responded;
    bit resolved;
    int state_after;

    function new(bit is_map, int mapping_id, longint accepted);
      this.is_map = is_map;
      this.mapping_id = mapping_id;
      this.accepted = accepted;
      this.responded = -1;
      this.resolved = 0;
      this.state_after = UNMAPPED;
    endfunction
  endclass

  class page_record;
    page_event events[$];
    int answered;

    function new();
      answered = 0;
    endfunction

    function int state();
      if (answered == 0) begin
        return UNMAPPED;
      end
      return events[answered-1].state_after;
    endfunction

    function bit busy();
      return answered != events.size();
    endfunction
  endclass

  // A page's life from one map to its unmap
  class mapping_record;
    int page;
    int group;
    int context_id;
    bit live;
  endclass

  // Possible contents of one line of one mapping
  class line_value;
    bit [127:0] candidates[$];
    bit unknown;

    function new();
      candidates.push_back('0);
      unknown = 0;
    endfunction
  endclass

  class l2_op;
    int id;
    int page;
    int access;
    bit update;
    bit [15:0] states;
    bit [3:0] mask;
    longint accepted;
    longint responded;
    longint first_valid;
    int first_event;
    bit [15:0] result;

    function new(int page, int access, bit update, bit [15:0] states, bit [3:0] mask);
      this.page = page;
      this.access = access;
      this.update = update;
      this.states = states;
      this.mask = mask;
      this.id = -1;
      this.accepted = -1;
      this.responded = -1;
      this.first_valid = -1;
    endfunction

    function int line();
      return access >> 3;
    endfunction

    function int quad();
      return access & 7;
    endfunction

    function int line_key();
      return page * 16 + (access >> 3);
    endfunction

    function string describe();
      return $sformatf("%s id %0d page 0x%04h access %0d states %04h mask %b accepted at %0d",
                       update ? "update" : "lookup", id, page, access, states, mask, accepted);
    endfunction
  endclass

  class line_queue;
    l2_op ops[$];
    bit listed;
  endclass

  class mmu_op;
    int op;
    int page;
    int group;
    int context_id;
    bit expect_error;
    longint accepted;
    longint responded;
    int mapping_id;
    page_event event_ref;
    bit [15:0] response;

    function new(int op, int page, int group, int context_id);
      this.op = op;
      this.page = page;
      this.group = group;
      this.context_id = context_id;
      this.expect_error = 0;
      this.accepted = -1;
      this.responded = -1;
      this.mapping_id = -1;
      this.event_ref = null;
    endfunction

    function bit [47:0] data();
      bit [47:0] word;
      word = '0;
      word[15:0] = page[15:0];
      word[27:16] = op == OP_MAP ? 12'($urandom()) : group[11:0];
      word[31:28] = context_id[3:0];
      word[33:32] = op[1:0];
      word[47:34] = 14'($urandom());
      return word;
    endfunction

    function string describe();
      string name;
      case (op)
        OP_MAP: name = "map";
        OP_UNMAP: name = "unmap";
        default: name = $sformatf("op %0d", op);
      endcase
      return $sformatf("%s page 0x%04h group %0d context %0d", name, page, group, context_id);
    endfunction
  endclass

  // One set of the index cache, with its documented way search and pointer.
  // The predictions hold only while every step runs alone and all writes are acknowledged.
  class index_set_model;
    bit valid[4];
    bit mapped[4];
    bit dirty[4];
    int page[4];
    int pointer;

    function new();
      for (int w = 0; w < 4; w++) begin
        valid[w] = 0;
        mapped[w] = 0;
        dirty[w] = 0;
        page[w] = -1;
      end
      pointer = 0;
    endfunction

    function int find(int p);
      for (int w = 0; w < 4; w++) begin
        if (valid[w] && page[w] == p) return w;
      end
      return -1;
    endfunction

    // Take the lowest invalid way, else the first clean way from the pointer on
    function int choose();
      for (int w = 0; w < 4; w++) begin
        if (!valid[w]) return w;
      end
      for (int k = 0; k < 4; k++) begin
        if (!dirty[(pointer + k) % 4]) return (pointer + k) % 4;
      end
      return -1;
    endfunction

    function void write_way(int w, int p, bit is_mapped, bit is_dirty);
      valid[w] = 1;
      mapped[w] = is_mapped;
      dirty[w] = is_dirty;
      page[w] = p;
      pointer = (w + 1) % 4;
    endfunction

    // Map written through; the way stays dirty until acknowledge() clears it
    function void map(int p);
      int w;
      for (int k = 0; k < 4; k++) begin
        if (valid[k] && !mapped[k]) valid[k] = 0;
      end
      w = choose();
      if (w >= 0) write_way(w, p, 1, 1);
    endfunction

    function void acknowledge();
      for (int w = 0; w < 4; w++) begin
        dirty[w] = 0;
      end
    endfunction

    // Lookup of page p that is mapped (is_mapped) or not; returns 1 when it reads the index word
    function bit lookup(int p, bit is_mapped);
      int w;
      if (find(p) >= 0) return 0;
      w = choose();
      if (w >= 0) write_way(w, p, is_mapped, 0);
      return 1;
    endfunction

    function void unmap(int p);
      int w;
      w = find(p);
      if (w >= 0) valid[w] = 0;
    endfunction

    function string describe();
      string text;
      text = $sformatf("pointer %0d", pointer);
      for (int w = 0; w < 4; w++) begin
        text = {text, valid[w] ? $sformatf(", way %0d page 0x%04h%s%s", w, page[w], mapped[w] ? "" : " unmapped", dirty[w] ? " dirty" : "")
                               : $sformatf(", way %0d invalid", w)};
      end
      return text;
    endfunction
  endclass

  class cta_ref;
    bit quota;

    // Mapping state
    page_record pages[int];
    mapping_record mappings[int];
    line_value contents[longint];
    int next_mapping;

    // Pool
    int group_state[GROUPS];
    longint free_since[GROUPS];
    longint zero_done[GROUPS];
    longint unmap_accepted[GROUPS];
    bit [15:0] zero_mask[GROUPS];
    bit sequential;
    int popped;

    // Quotas
    int share[CONTEXTS];
    int share_before[CONTEXTS];
    longint share_changed[CONTEXTS];
    int usage[CONTEXTS];

    // Pages that each group has served since reset
    int group_pages[int][$];

    // Ports
    line_queue awaiting[int];
    line_queue to_check[int];
    int check_lines[$];
    mmu_op mmu_open[$];

    // Expected counters
    longint l2_responses;
    longint maps_ok;
    longint maps_refused;
    longint unmaps_ok;
    int unmaps_refused;
    int stray_responses;
    longint checked_ops;
    longint uncertain_ops;
    longint unmap_passes;

    function new(bit quota);
      this.quota = quota;
      next_mapping = 0;
      reset();
    endfunction

    // Drop everything, as a core reset does
    function void reset();
      pages.delete();
      mappings.delete();
      group_pages.delete();
      contents.delete();
      awaiting.delete();
      to_check.delete();
      check_lines.delete();
      mmu_open.delete();
      for (int g = 0; g < GROUPS; g++) begin
        group_state[g] = GROUP_FREE;
        free_since[g] = 0;
        zero_done[g] = -1;
        unmap_accepted[g] = -1;
        zero_mask[g] = '0;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        share[c] = 4096;
        share_before[c] = 4096;
        share_changed[c] = -1;
        usage[c] = 0;
      end
      sequential = 1;
      popped = 0;
      l2_responses = 0;
      maps_ok = 0;
      maps_refused = 0;
      unmaps_ok = 0;
      unmaps_refused = 0;
      stray_responses = 0;
    endfunction

    // Start the pool at enable
    function void enabled();
      for (int g = 0; g < GROUPS; g++) begin
        free_since[g] = cycle;
      end
    endfunction

    function page_record page_of(int page);
      if (!pages.exists(page)) begin
        pages[page] = new();
      end
      return pages[page];
    endfunction

    // Queries for the tests
    function int page_state(int page);
      if (!pages.exists(page)) begin
        return UNMAPPED;
      end
      return pages[page].state();
    endfunction

    function int page_group(int page);
      int mapping_id;
      mapping_id = page_state(page);
      if (mapping_id == UNMAPPED) begin
        return -1;
      end
      return mappings[mapping_id].group;
    endfunction

    function int page_context(int page);
      int mapping_id;
      mapping_id = page_state(page);
      if (mapping_id == UNMAPPED) begin
        return 0;
      end
      return mappings[mapping_id].context_id;
    endfunction

    function bit page_busy(int page);
      if (!pages.exists(page)) begin
        return 0;
      end
      return pages[page].busy();
    endfunction

    function int free_groups();
      int count;
      count = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_state[g] == GROUP_FREE) begin
          count++;
        end
      end
      return count;
    endfunction

    function int zeroing_groups();
      int count;
      count = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_state[g] == GROUP_ZEROING) begin
          count++;
        end
      end
      return count;
    endfunction

    function line_value content_of(int mapping_id, int line);
      longint key;
      key = longint'(mapping_id) * 16 + line;
      if (!contents.exists(key)) begin
        contents[key] = new();
      end
      return contents[key];
    endfunction

    // Return the single possible value of a mapped line, if there is one
    function bit line_known(int page, int line, output bit [127:0] value);
      int mapping_id;
      line_value content;
      value = '0;
      if (page_busy(page)) begin
        return 0;
      end
      mapping_id = page_state(page);
      if (mapping_id == UNMAPPED) begin
        return 1;
      end
      content = content_of(mapping_id, line);
      if (content.unknown || content.candidates.size() != 1) begin
        return 0;
      end
      value = content.candidates[0];
      return 1;
    endfunction

    // L2 request transfer
    function void l2_accept(l2_op op);
      page_record record;
      int key;
      op.accepted = cycle;
      op.first_event = 0;
      if (pages.exists(op.page)) begin
        record = pages[op.page];
        op.first_event = record.answered;
        while (op.first_event > 0 && record.events[op.first_event-1].responded >= cycle) begin
          op.first_event--;
        end
      end
      key = op.line_key();
      if (!awaiting.exists(key)) begin
        awaiting[key] = new();
      end
      awaiting[key].ops.push_back(op);
    endfunction

    // L2 response transfer
    function void l2_response(l2_op op, bit [15:0] states);
      int key;
      int position;
      key = op.line_key();
      if (!awaiting.exists(key) || awaiting[key].ops.size() == 0) begin
        bench_fail($sformatf("L2 response for %s with no operation awaited on its line", op.describe()));
        return;
      end
      position = -1;
      foreach (awaiting[key].ops[i]) begin
        if (position < 0 && awaiting[key].ops[i] == op) begin
          position = i;
        end
      end
      if (position < 0) begin
        bench_fail($sformatf("L2 response for %s, which is not awaited on its line", op.describe()));
        return;
      end

      // Let an operation pass an earlier one on its line only across an unmap response of the page
      for (int i = 0; i < position; i++) begin
        l2_op earlier;
        int unmap;
        earlier = awaiting[key].ops[i];
        unmap = unmap_between(earlier, op);
        if (unmap < 0) begin
          bench_fail($sformatf("L2 response %04h for %s overtakes %s accepted earlier on the same line, with no unmap of the page answered between their transfers; maps and unmaps of the page:%s",
                               states, op.describe(), earlier.describe(), history(op.page)));
          return;
        end
        $display("[%0d] model: L2 %s passes %s across the unmap of page 0x%04h answered at %0d",
                 cycle, op.describe(), earlier.describe(), op.page, pages[op.page].events[unmap].responded);
      end
      if (position > 0) begin
        unmap_passes++;
      end
      awaiting[key].ops.delete(position);
      op.result = states;
      op.responded = cycle;
      l2_responses++;
      if (!to_check.exists(key)) begin
        to_check[key] = new();
      end
      to_check[key].ops.push_back(op);
      if (!to_check[key].listed) begin
        to_check[key].listed = 1;
        check_lines.push_back(key);
      end
      check_line(key);
    endfunction

    // Find an unmap of the page answered at or after the earlier operation's transfer and
    // before the later one's. Operations on either side of such a response are not ordered,
    // and each is judged by the mappings it may have seen, mapped or not.
    function int unmap_between(l2_op earlier, l2_op later);
      page_record record;
      if (!pages.exists(later.page)) begin
        return -1;
      end
      record = pages[later.page];
      for (int u = 1; u < record.events.size(); u++) begin
        page_event unmap;
        unmap = record.events[u];
        if (unmap.is_map || !unmap.resolved || unmap.state_after != UNMAPPED ||
            record.events[u-1].state_after == UNMAPPED) begin
          continue;
        end
        if (earlier.accepted <= unmap.responded && later.accepted > unmap.responded) begin
          return u;
        end
      end
      return -1;
    endfunction

    function bit line_waiting(int page, int line);
      int key;
      key = page * 16 + line;
      return awaiting.exists(key) && awaiting[key].ops.size() > 0;
    endfunction

    // A line fill must serve an accepted, unanswered operation on a page that the group has served
    function bit line_read_wanted(int group, int line);
      if (!group_pages.exists(group)) begin
        return 0;
      end
      foreach (group_pages[group][i]) begin
        if (line_waiting(group_pages[group][i], line)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // An index fill must serve an accepted, unanswered operation on one of the word's eight pages
    function bit index_read_wanted(int word);
      for (int page = word * 8; page < word * 8 + 8; page++) begin
        for (int line = 0; line < 16; line++) begin
          if (line_waiting(page, line)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function int outstanding_l2();
      int count;
      count = 0;
      foreach (awaiting[key]) begin
        count += awaiting[key].ops.size();
      end
      return count;
    endfunction

    function int unchecked_l2();
      int count;
      count = 0;
      foreach (to_check[key]) begin
        count += to_check[key].ops.size();
      end
      return count;
    endfunction

    // Check the answered operations that can be judged now
    function void process();
      int keep[$];
      foreach (check_lines[i]) begin
        int key;
        key = check_lines[i];
        check_line(key);
        if (to_check[key].ops.size() > 0) begin
          keep.push_back(key);
        end else begin
          to_check[key].listed = 0;
        end
      end
      check_lines = keep;
    endfunction

    function void check_line(int key);
      while (to_check[key].ops.size() > 0) begin
        if (!check_op(to_check[key].ops[0])) begin
          return;
        end
        void'(to_check[key].ops.pop_front());
      end
    endfunction

    // Judge one answered operation against every mapping it may have seen
    function bit check_op(l2_op op);
      page_record record;
      int hypotheses[$];
      int last;
      bit consistent[$];
      bit any_consistent;
      string expected;

      hypotheses.push_back(UNMAPPED);
      if (pages.exists(op.page)) begin
        record = pages[op.page];
        last = record.events.size();
        while (last > op.first_event && record.events[last-1].accepted > op.responded) begin
          last--;
        end
        if (op.first_event > 0 && !record.events[op.first_event-1].resolved) begin
          return 0;
        end
        for (int k = op.first_event; k < last; k++) begin
          if (!record.events[k].resolved) begin
            return 0;
          end
        end
        hypotheses.delete();
        if (op.first_event == 0) begin
          hypotheses.push_back(UNMAPPED);
        end else begin
          hypotheses.push_back(record.events[op.first_event-1].state_after);
        end
        for (int k = op.first_event; k < last; k++) begin
          int state;
          bit seen;
          state = record.events[k].state_after;
          seen = 0;
          foreach (hypotheses[h]) begin
            if (hypotheses[h] == state) begin
              seen = 1;
            end
          end
          if (!seen) begin
            hypotheses.push_back(state);
          end
        end
      end

      // Find the hypotheses that explain the response
      any_consistent = 0;
      expected = "";
      foreach (hypotheses[h]) begin
        bit match;
        match = 0;
        if (hypotheses[h] == UNMAPPED) begin
          match = (op.result == 16'h0000);
          expected = {expected, " unmapped:0000"};
        end else begin
          line_value content;
          content = content_of(hypotheses[h], op.line());
          if (content.unknown) begin
            match = 1;
          end
          foreach (content.candidates[c]) begin
            bit [127:0] value;
            value = content.candidates[c];
            if (op.update) begin
              value = merge_quad(value, op.quad(), op.states, op.mask);
            end
            expected = {expected, $sformatf(" %04h", quad_of(value, op.quad()))};
            if (quad_of(value, op.quad()) == op.result) begin
              match = 1;
            end
          end
        end
        consistent.push_back(match);
        any_consistent |= match;
      end
      if (!any_consistent) begin
        bench_fail($sformatf("L2 %s answered %04h at %0d, expected one of:%s; maps and unmaps of the page:%s",
                             op.describe(), op.result, op.responded, expected, history(op.page)));
        return 1;
      end
      if (hypotheses.size() > 1) begin
        uncertain_ops++;
      end
      checked_ops++;

      // Narrow the contents to what the response allows
      foreach (hypotheses[h]) begin
        line_value content;
        bit [127:0] next[$];
        bit other;
        if (hypotheses[h] == UNMAPPED) begin
          continue;
        end
        content = content_of(hypotheses[h], op.line());
        if (content.unknown) begin
          continue;
        end
        other = 0;
        foreach (hypotheses[o]) begin
          if (o != h && consistent[o]) begin
            other = 1;
          end
        end
        if (other) begin
          next = content.candidates;
        end
        foreach (content.candidates[c]) begin
          bit [127:0] value;
          value = content.candidates[c];
          if (op.update) begin
            value = merge_quad(value, op.quad(), op.states, op.mask);
          end
          if (quad_of(value, op.quad()) == op.result) begin
            bit seen;
            seen = 0;
            foreach (next[n]) begin
              if (next[n] == value) begin
                seen = 1;
              end
            end
            if (!seen) begin
              next.push_back(value);
            end
          end
        end
        if (next.size() > CANDIDATE_LIMIT) begin
          content.unknown = 1;
          content.candidates.delete();
        end else begin
          content.candidates = next;
        end
      end
      return 1;
    endfunction

    // MMU request transfer
    function void mmu_accept(mmu_op op);
      page_record record;
      op.accepted = cycle;
      if (op.op == OP_MAP) begin
        op.mapping_id = next_mapping;
        next_mapping++;
        record = page_of(op.page);
        op.event_ref = new(1, op.mapping_id, cycle);
        record.events.push_back(op.event_ref);
      end else if (op.op == OP_UNMAP) begin
        record = page_of(op.page);
        op.event_ref = new(0, -1, cycle);
        record.events.push_back(op.event_ref);
        if (op.group >= 0 && op.group < GROUPS) begin
          unmap_accepted[op.group] = cycle;
          zero_mask[op.group] = '0;
        end
      end
      mmu_open.push_back(op);
    endfunction

    function bit pool_certainly_empty(longint accepted);
      for (int g = 0; g < GROUPS; g++) begin
        if (group_state[g] == GROUP_FREE && free_since[g] + POOL_MARGIN <= accepted) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // MMU response transfer, in request order
    function void mmu_response(bit [15:0] data);
      mmu_op op;
      page_record record;
      int status;
      int group;
      int state_before;
      if (mmu_open.size() == 0) begin
        bench_fail($sformatf("MMU response %04h with no request outstanding", data));
        return;
      end
      op = mmu_open.pop_front();
      op.responded = cycle;
      op.response = data;
      status = data[15:12];
      group = data[11:0];
      if (op.event_ref != null) begin
        record = pages[op.page];
        state_before = record.state();
        op.event_ref.responded = cycle;
        op.event_ref.resolved = 1;
        op.event_ref.state_after = state_before;
        record.answered++;
      end

      if (op.op == OP_MAP) begin
        bit quota_must;
        bit quota_may;
        quota_must = 0;
        quota_may = 0;
        if (quota) begin
          int low;
          int high;
          low = share[op.context_id];
          high = share[op.context_id];
          if (share_changed[op.context_id] >= op.accepted) begin
            if (share_before[op.context_id] < low) low = share_before[op.context_id];
            if (share_before[op.context_id] > high) high = share_before[op.context_id];
          end
          quota_must = usage[op.context_id] >= high;
          quota_may = usage[op.context_id] >= low;
        end
        if (state_before != UNMAPPED) begin
          bench_fail($sformatf("bench error: %s sent for a mapped page:%s", op.describe(), history(op.page)));
          return;
        end
        if (status == STATUS_UNCOMPRESSED) begin
          if (group != 0) begin
            bench_fail($sformatf("%s refused with group %0d, expected 0", op.describe(), group));
          end
          if (!quota_may && !pool_certainly_empty(op.accepted)) begin
            bench_fail($sformatf("%s refused with UNCOMPRESSED while the pool holds %0d groups%s",
                                 op.describe(), free_groups(),
                                 quota ? $sformatf(" and usage %0d is below share %0d", usage[op.context_id], share[op.context_id]) : ""));
          end
          maps_refused++;
        end else if (status == STATUS_OK) begin
          mapping_record mapping;
          if (quota_must) begin
            bench_fail($sformatf("%s granted group %0d beyond its share: usage %0d share %0d",
                                 op.describe(), group, usage[op.context_id], share[op.context_id]));
          end
          if (group_state[group] == GROUP_OWNED) begin
            bench_fail($sformatf("%s granted group %0d, which page 0x%04h owns",
                                 op.describe(), group, find_owner(group)));
          end
          if (group_state[group] == GROUP_ZEROING) begin
            bench_fail($sformatf("%s granted group %0d before its zero lines were acknowledged",
                                 op.describe(), group));
          end
          if (sequential && group != popped) begin
            bench_fail($sformatf("%s granted group %0d, expected %0d (groups are given in order until the first unmap)",
                                 op.describe(), group, popped));
          end
          popped++;
          group_state[group] = GROUP_OWNED;
          mapping = new();
          mapping.page = op.page;
          mapping.group = group;
          mapping.context_id = op.context_id;
          mapping.live = 1;
          mappings[op.mapping_id] = mapping;
          group_pages[group].push_back(op.page);
          op.event_ref.state_after = op.mapping_id;
          if (quota) begin
            usage[op.context_id]++;
          end
          maps_ok++;
        end else begin
          bench_fail($sformatf("%s answered with status %0d", op.describe(), status));
        end
      end else if (op.op == OP_UNMAP) begin
        if (group != op.group) begin
          bench_fail($sformatf("%s answered with group %0d", op.describe(), group));
        end
        if (op.expect_error) begin
          if (status != STATUS_ERROR) begin
            bench_fail($sformatf("%s with a wrong group answered with status %0d, expected ERROR",
                                 op.describe(), status));
          end
          if (unmaps_refused < 65535) begin
            unmaps_refused++;
          end
        end else begin
          if (state_before == UNMAPPED || mappings[state_before].group != op.group) begin
            bench_fail($sformatf("bench error: %s does not match the page's mapping", op.describe()));
            return;
          end
          if (status != STATUS_OK) begin
            bench_fail($sformatf("%s answered with status %0d, expected OK", op.describe(), status));
          end
          mappings[state_before].live = 0;
          op.event_ref.state_after = UNMAPPED;
          sequential = 0;
          group_state[op.group] = GROUP_ZEROING;
          if (zero_done[op.group] >= unmap_accepted[op.group] && zero_mask[op.group] == 16'hffff) begin
            group_state[op.group] = GROUP_FREE;
            free_since[op.group] = cycle;
          end
          if (quota && usage[op.context_id] > 0) begin
            usage[op.context_id]--;
          end
          unmaps_ok++;
        end
      end else begin
        if (status != STATUS_ERROR || group != 0) begin
          bench_fail($sformatf("reserved %s answered %04h, expected ERROR with group 0", op.describe(), data));
        end
      end
    endfunction

    function string history(int page);
      string text;
      text = "";
      if (pages.exists(page)) begin
        foreach (pages[page].events[k]) begin
          page_event e;
          e = pages[page].events[k];
          text = {text, $sformatf(" [%s at %0d answered %0d state %0d%s]", e.is_map ? "map" : "unmap",
                                  e.accepted, e.responded, e.state_after,
                                  e.is_map && mappings.exists(e.state_after) ? $sformatf(" group %0d", mappings[e.state_after].group) : "")};
        end
      end
      return text;
    endfunction

    function int find_owner(int group);
      foreach (mappings[m]) begin
        if (mappings[m].live && mappings[m].group == group) begin
          return mappings[m].page;
        end
      end
      return -1;
    endfunction

    // Zero-line write acknowledged by the carve-out
    function void line_zero_acked(int group, int line);
      zero_mask[group][line] = 1'b1;
      if (zero_mask[group] == 16'hffff) begin
        zero_done[group] = cycle;
        if (group_state[group] == GROUP_ZEROING) begin
          group_state[group] = GROUP_FREE;
          free_since[group] = cycle;
        end
      end
    endfunction

    // Share register write completed over APB
    function void share_written(int context_id, int value, longint completed);
      share_before[context_id] = share[context_id];
      share[context_id] = value;
      share_changed[context_id] = completed;
    endfunction
  endclass

  cta_ref model;

endpackage
