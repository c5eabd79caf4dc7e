-- Carve-out message model

-- PLAN_RULE 0 checks the settled rules. PLAN_RULE 1, 2, 3 or 6 puts back
-- the rule as first specified (Protocol models, Counterexamples).
const
  PLAN_RULE : 0;
  CHECK_DRAIN : false;
  PAGE_COUNT : 2;
  GROUP_COUNT : 2;
  LINE_COUNT : 1;
  OPERATION_SLOTS : 2;
  PENDING_ENTRIES : 1;
  FILL_ENTRIES : 2;
  WRITE_IDS : 2;
  STATE_MAX : 1;

type
  page_t : scalarset(PAGE_COUNT);
  group_t : scalarset(GROUP_COUNT);
  line_t : 0..LINE_COUNT-1;
  value_t : 0..STATE_MAX;
  operation_t : 0..OPERATION_SLOTS-1;
  pending_t : 0..PENDING_ENTRIES-1;
  fill_t : 0..FILL_ENTRIES-1;
  write_id_t : 0..WRITE_IDS-1;

  mapping_t : record
    valid : boolean;
    group : group_t;
  end;

  operation_state_t : enum { OpFree, OpReady, OpWaitIndex, OpWaitLine };
  operation_entry_t : record
    state : operation_state_t;
    is_update : boolean;
    replayed : boolean;
    dropped : boolean;
    page : page_t;
    line : line_t;
    value : value_t;
    fill : fill_t;
  end;

  write_state_t : enum { WriteUnissued, WriteIssued, WriteAcked };
  pending_entry_t : record
    busy : boolean;
    is_map : boolean;
    page : page_t;
    group : group_t;
    cache_written : boolean;
    write : write_state_t;
  end;

  index_way_t : record
    valid : boolean;
    page : page_t;
    entry : mapping_t;
  end;

  line_slot_t : record
    valid : boolean;
    dirty : boolean;
    group : group_t;
    line : line_t;
    value : value_t;
  end;

  fill_state_t : enum { FillFree, FillWaitEvict, FillIssued };
  fill_entry_t : record
    state : fill_state_t;
    is_index : boolean;
    page : page_t;
    group : group_t;
    line : line_t;
    performed : boolean;
    data_entry : mapping_t;
    data_value : value_t;
    override : boolean;
    override_entry : mapping_t;
    discard : boolean;
  end;

  write_kind_t : enum { IndexWrite, EvictWrite, ZeroWrite };
  write_slot_t : record
    busy : boolean;
    kind : write_kind_t;
    page : page_t;
    entry : mapping_t;
    group : group_t;
    line : line_t;
    value : value_t;
  end;

  freeing_t : enum { FreeIdle, FreeDraining, FreeZeroing };

var
  -- carve-out contents
  memory_index : array[page_t] of mapping_t;
  memory_line : array[group_t] of array[line_t] of value_t;

  -- frame-buffer channels
  writes : array[write_id_t] of write_slot_t;
  fills : array[fill_t] of fill_entry_t;

  -- block state
  operations : array[operation_t] of operation_entry_t;
  pending : array[pending_t] of pending_entry_t;
  index_way : index_way_t;
  line_slot : line_slot_t;
  freeing : array[group_t] of freeing_t;
  pool : array[group_t] of boolean;

  -- reference state of the MMU and L2
  mapped : array[page_t] of mapping_t;
  latest : array[group_t] of array[line_t] of value_t;

-- Look up tables

function youngest_pending(p : page_t) : 0..PENDING_ENTRIES;
var found : 0..PENDING_ENTRIES;
begin
  found := PENDING_ENTRIES;
  for i : pending_t do
    if pending[i].busy & pending[i].page = p then
      found := i;
    endif;
  endfor;
  return found;
end;

function index_write_busy(p : page_t) : boolean;
begin
  return exists i : write_id_t do
    writes[i].busy & writes[i].kind = IndexWrite & writes[i].page = p
  endexists;
end;

function page_dirty(p : page_t) : boolean;
begin
  return index_write_busy(p) | youngest_pending(p) < PENDING_ENTRIES;
end;

function evict_busy(g : group_t; l : line_t) : boolean;
begin
  return exists i : write_id_t do
    writes[i].busy & writes[i].kind = EvictWrite & writes[i].group = g & writes[i].line = l
  endexists;
end;

function evict_group_busy(g : group_t) : boolean;
begin
  return exists i : write_id_t do
    writes[i].busy & writes[i].kind = EvictWrite & writes[i].group = g
  endexists;
end;

function free_write_id() : 0..WRITE_IDS;
begin
  for i : write_id_t do
    if !writes[i].busy then
      return i;
    endif;
  endfor;
  return WRITE_IDS;
end;

function free_fill() : 0..FILL_ENTRIES;
begin
  for i : fill_t do
    if fills[i].state = FillFree then
      return i;
    endif;
  endfor;
  return FILL_ENTRIES;
end;

function index_fill_of(p : page_t) : 0..FILL_ENTRIES;
begin
  for i : fill_t do
    if fills[i].state != FillFree & fills[i].is_index & fills[i].page = p then
      return i;
    endif;
  endfor;
  return FILL_ENTRIES;
end;

function line_fill_of(g : group_t; l : line_t) : 0..FILL_ENTRIES;
begin
  for i : fill_t do
    if fills[i].state != FillFree & !fills[i].is_index & fills[i].group = g & fills[i].line = l then
      return i;
    endif;
  endfor;
  return FILL_ENTRIES;
end;

function group_fill_busy(g : group_t) : boolean;
begin
  return exists i : fill_t do
    fills[i].state != FillFree & !fills[i].is_index & fills[i].group = g
  endexists;
end;

-- A way or line is locked while a replayed operation still has to use it.
function index_locked() : boolean;
begin
  return index_way.valid & exists i : operation_t do
    operations[i].state = OpReady & operations[i].replayed & operations[i].page = index_way.page
  endexists;
end;

function line_locked() : boolean;
begin
  return exists i : operation_t do
    operations[i].state = OpReady & operations[i].replayed
  endexists;
end;

-- Free entries

procedure clear_operation(i : operation_t);
begin
  undefine operations[i];
  operations[i].state := OpFree;
end;

procedure clear_fill(i : fill_t);
begin
  undefine fills[i];
  fills[i].state := FillFree;
end;

procedure clear_write(i : write_id_t);
begin
  undefine writes[i];
  writes[i].busy := false;
end;

procedure remove_operation(i : operation_t);
begin
  for j : operation_t do
    if j >= i & j < OPERATION_SLOTS - 1 then
      operations[j] := operations[j + 1];
    endif;
  endfor;
  clear_operation(OPERATION_SLOTS - 1);
end;

procedure remove_pending(i : pending_t);
begin
  for j : pending_t do
    if j >= i & j < PENDING_ENTRIES - 1 then
      pending[j] := pending[j + 1];
    endif;
  endfor;
  undefine pending[PENDING_ENTRIES - 1];
  pending[PENDING_ENTRIES - 1].busy := false;
end;

procedure replay_waiters(f : fill_t);
begin
  for i : operation_t do
    if (operations[i].state = OpWaitIndex | operations[i].state = OpWaitLine) & operations[i].fill = f then
      operations[i].state := OpReady;
      operations[i].replayed := true;
      operations[i].dropped := fills[f].discard;
      undefine operations[i].fill;
    endif;
  endfor;
end;

-- Check the order of one line: every older operation on it has completed.
-- Operations on an unmapped page or a freed group are not ordered.
procedure complete_operation(i : operation_t; on_line : boolean);
begin
  for j : operation_t do
    if on_line & j < i & operations[j].state != OpFree
       & !(operations[j].state = OpWaitLine & fills[operations[j].fill].discard)
       & !(operations[j].state = OpReady & operations[j].dropped) then
      assert !(operations[j].page = operations[i].page & operations[j].line = operations[i].line) "order per line";
    endif;
  endfor;
  remove_operation(i);
end;

-- Mark index fills of a page with the value of a new map or unmap.
procedure override_index_fill(p : page_t; valid : boolean; g : group_t);
var f : 0..FILL_ENTRIES;
begin
  f := index_fill_of(p);
  if PLAN_RULE != 6 & f < FILL_ENTRIES then
    fills[f].override := true;
    fills[f].override_entry.valid := valid;
    if valid then
      fills[f].override_entry.group := g;
    else
      undefine fills[f].override_entry.group;
    endif;
  endif;
end;

startstate
begin
  for p : page_t do
    memory_index[p].valid := false;
    undefine memory_index[p].group;
    mapped[p].valid := false;
    undefine mapped[p].group;
  endfor;
  for g : group_t do
    for l : line_t do
      memory_line[g][l] := 0;
      latest[g][l] := 0;
    endfor;
    freeing[g] := FreeIdle;
    pool[g] := true;
  endfor;
  for i : write_id_t do
    clear_write(i);
  endfor;
  for i : fill_t do
    clear_fill(i);
  endfor;
  for i : operation_t do
    clear_operation(i);
  endfor;
  for i : pending_t do
    undefine pending[i];
    pending[i].busy := false;
  endfor;
  undefine index_way;
  index_way.valid := false;
  undefine line_slot;
  line_slot.valid := false;
end;

-- MMU map

ruleset p : page_t; g : group_t do
  rule "map"
    !mapped[p].valid & pool[g] & !pending[PENDING_ENTRIES - 1].busy
  ==>
  var slot : pending_t;
  begin
    for i : page_t do
      assert !(mapped[i].valid & mapped[i].group = g) "group popped while owned";
    endfor;
    assert freeing[g] = FreeIdle "group popped while freed";
    pool[g] := false;
    mapped[p].valid := true;
    mapped[p].group := g;

    slot := 0;
    while pending[slot].busy do
      slot := slot + 1;
    endwhile;
    pending[slot].busy := true;
    pending[slot].is_map := true;
    pending[slot].page := p;
    pending[slot].group := g;
    pending[slot].cache_written := false;
    pending[slot].write := WriteUnissued;

    override_index_fill(p, true, g);
  end;
endruleset;

-- MMU unmap

ruleset p : page_t do
  rule "unmap"
    mapped[p].valid & !pending[PENDING_ENTRIES - 1].busy
    & (PLAN_RULE = 2 -> free_write_id() < WRITE_IDS)
  ==>
  var g : group_t;
  var n : 0..PENDING_ENTRIES;
  var slot : pending_t;
  var w : write_id_t;
  begin
    g := mapped[p].group;
    mapped[p].valid := false;
    undefine mapped[p].group;
    for l : line_t do
      latest[g][l] := 0;
    endfor;

    -- Check the group that the MMU brings, then clear the cached way
    n := youngest_pending(p);
    if n < PENDING_ENTRIES then
      assert pending[n].is_map & pending[n].group = g "unmap group differs from pending entry";
    elsif index_way.valid & index_way.page = p then
      assert index_way.entry.valid & index_way.entry.group = g "unmap group differs from cached entry";
    endif;
    if index_way.valid & index_way.page = p then
      undefine index_way;
      index_way.valid := false;
    endif;

    slot := 0;
    while pending[slot].busy do
      slot := slot + 1;
    endwhile;
    pending[slot].busy := true;
    pending[slot].is_map := false;
    pending[slot].page := p;
    pending[slot].group := g;
    pending[slot].cache_written := true;
    pending[slot].write := WriteUnissued;

    override_index_fill(p, false, g);

    -- Drop cached lines without write-back
    if line_slot.valid & line_slot.group = g then
      undefine line_slot;
      line_slot.valid := false;
    endif;

    if PLAN_RULE = 2 then
      w := free_write_id();
      writes[w].busy := true;
      writes[w].kind := ZeroWrite;
      writes[w].group := g;
      freeing[g] := FreeZeroing;
    else
      for f : fill_t do
        if fills[f].state != FillFree & !fills[f].is_index & fills[f].group = g then
          fills[f].discard := true;
        endif;
      endfor;
      freeing[g] := FreeDraining;
    endif;
  end;
endruleset;

-- Zero the freed group once its evictions and fills are done

ruleset g : group_t do
  rule "issue zero-line writes"
    freeing[g] = FreeDraining & free_write_id() < WRITE_IDS
    & !evict_group_busy(g) & !group_fill_busy(g)
  ==>
  var w : write_id_t;
  begin
    w := free_write_id();
    writes[w].busy := true;
    writes[w].kind := ZeroWrite;
    writes[w].group := g;
    freeing[g] := FreeZeroing;
  end;
endruleset;

-- Issue index entry writes, oldest first for a page

ruleset i : pending_t do
  rule "issue index write"
    pending[i].busy & pending[i].write = WriteUnissued
    & youngest_pending(pending[i].page) >= i
    & !index_write_busy(pending[i].page) & free_write_id() < WRITE_IDS
    & !exists j : pending_t do j < i & pending[j].busy & pending[j].page = pending[i].page endexists
  ==>
  var w : write_id_t;
  begin
    w := free_write_id();
    writes[w].busy := true;
    writes[w].kind := IndexWrite;
    writes[w].page := pending[i].page;
    writes[w].entry.valid := pending[i].is_map;
    if pending[i].is_map then
      writes[w].entry.group := pending[i].group;
    endif;
    pending[i].write := WriteIssued;

    -- Retire an entry that no longer needs to answer lookups
    if pending[i].is_map & pending[i].cache_written then
      remove_pending(i);
    elsif PLAN_RULE = 1 & !pending[i].is_map & pending[i].cache_written then
      remove_pending(i);
    endif;
  end;
endruleset;

-- Write a map into the index cache

ruleset i : pending_t do
  rule "write map into index cache"
    pending[i].busy & pending[i].is_map & !pending[i].cache_written
    & (youngest_pending(pending[i].page) != i
       | !index_way.valid
       | index_way.page = pending[i].page
       | (!page_dirty(index_way.page) & !index_locked()))
  ==>
  begin
    -- A younger entry of the same page supersedes this one
    if youngest_pending(pending[i].page) = i then
      index_way.valid := true;
      index_way.page := pending[i].page;
      index_way.entry.valid := true;
      index_way.entry.group := pending[i].group;
    endif;
    pending[i].cache_written := true;
    if pending[i].write != WriteUnissued then
      remove_pending(i);
    endif;
  end;
endruleset;

-- L2 sends an operation

ruleset p : page_t; l : line_t; u : boolean; v : value_t do
  rule "l2 operation"
    operations[OPERATION_SLOTS - 1].state = OpFree & (u -> v != 0) & (!u -> v = 0)
  ==>
  var slot : operation_t;
  begin
    slot := 0;
    while operations[slot].state != OpFree do
      slot := slot + 1;
    endwhile;
    operations[slot].state := OpReady;
    operations[slot].is_update := u;
    operations[slot].replayed := false;
    operations[slot].dropped := false;
    operations[slot].page := p;
    operations[slot].line := l;
    if u then
      operations[slot].value := v;
    endif;
  end;
endruleset;

-- Replays go first, then new operations in order.
function next_operation() : 0..OPERATION_SLOTS;
begin
  for i : operation_t do
    if operations[i].state = OpReady & operations[i].replayed then
      return i;
    endif;
  endfor;
  for i : operation_t do
    if operations[i].state = OpReady then
      return i;
    endif;
  endfor;
  return OPERATION_SLOTS;
end;

-- Pass one operation through the pipeline

rule "pipeline pass"
  next_operation() < OPERATION_SLOTS
==>
var i : operation_t;
var p : page_t;
var l : line_t;
var g : group_t;
var n : 0..PENDING_ENTRIES;
var f : 0..FILL_ENTRIES;
var entry : mapping_t;
var found : boolean;
var result : value_t;
begin
  i := next_operation();
  p := operations[i].page;
  l := operations[i].line;

  -- Complete an operation whose group was freed while it waited
  if operations[i].dropped then
    complete_operation(i, false);
    return;
  endif;

  -- Resolve the page: index fill, youngest pending entry, index cache
  n := youngest_pending(p);
  found := true;
  if index_fill_of(p) < FILL_ENTRIES then
    found := false;
  elsif n < PENDING_ENTRIES then
    entry.valid := pending[n].is_map;
    if entry.valid then
      entry.group := pending[n].group;
    else
      undefine entry.group;
    endif;
  elsif index_way.valid & index_way.page = p then
    entry := index_way.entry;
  else
    found := false;
  endif;

  if !found then
    f := index_fill_of(p);
    if f = FILL_ENTRIES then
      f := free_fill();
      if f < FILL_ENTRIES then
        fills[f].state := FillIssued;
        fills[f].is_index := true;
        fills[f].page := p;
        fills[f].performed := false;
        fills[f].override := false;
        fills[f].discard := false;
      endif;
    endif;
    if f < FILL_ENTRIES then
      operations[i].state := OpWaitIndex;
      operations[i].fill := f;
    endif;
    return;
  endif;

  assert entry.valid = mapped[p].valid "lookup sees a stale mapping";
  if entry.valid then
    assert entry.group = mapped[p].group "lookup sees a stale group";
  endif;

  -- Unmapped pages read as uncompressed and ignore updates
  if !entry.valid then
    complete_operation(i, false);
    return;
  endif;
  g := entry.group;

  -- Answer a lookup from the evict buffer (rule 3 as first specified)
  if PLAN_RULE = 3 & !operations[i].is_update & evict_busy(g, l) then
    for w : write_id_t do
      if writes[w].busy & writes[w].kind = EvictWrite & writes[w].group = g & writes[w].line = l then
        result := writes[w].value;
      endif;
    endfor;
    assert result = latest[g][l] "lookup returns old states";
    complete_operation(i, true);
    return;
  endif;

  f := line_fill_of(g, l);
  if f < FILL_ENTRIES then
    operations[i].state := OpWaitLine;
    operations[i].fill := f;
    return;
  endif;

  -- Hit
  if line_slot.valid & line_slot.group = g & line_slot.line = l then
    if operations[i].is_update then
      line_slot.value := operations[i].value;
      line_slot.dirty := true;
      latest[g][l] := operations[i].value;
    else
      assert line_slot.value = latest[g][l] "lookup returns old states";
    endif;
    complete_operation(i, true);
    return;
  endif;

  -- Miss: allocate a fill, which waits for an eviction of the same line
  f := free_fill();
  if f < FILL_ENTRIES then
    if evict_busy(g, l) then
      fills[f].state := FillWaitEvict;
    else
      fills[f].state := FillIssued;
    endif;
    fills[f].is_index := false;
    fills[f].group := g;
    fills[f].line := l;
    fills[f].performed := false;
    fills[f].discard := false;
    operations[i].state := OpWaitLine;
    operations[i].fill := f;
  endif;
end;

-- Frame-buffer controller performs a read

ruleset f : fill_t do
  rule "controller reads"
    fills[f].state = FillIssued & !fills[f].performed
  ==>
  begin
    fills[f].performed := true;
    if fills[f].is_index then
      fills[f].data_entry := memory_index[fills[f].page];
    else
      fills[f].data_value := memory_line[fills[f].group][fills[f].line];
    endif;
  end;
endruleset;

-- Index fill returns

ruleset f : fill_t do
  rule "index fill returns"
    fills[f].state = FillIssued & fills[f].performed & fills[f].is_index
    & (index_way.valid & index_way.page = fills[f].page
       | youngest_pending(fills[f].page) < PENDING_ENTRIES
       | !index_way.valid
       | (!page_dirty(index_way.page) & !index_locked()))
  ==>
  var p : page_t;
  begin
    p := fills[f].page;

    -- Take the newest value: cached way, pending entry, override, carve-out
    if index_way.valid & index_way.page = p then
    elsif youngest_pending(p) < PENDING_ENTRIES then
    else
      index_way.valid := true;
      index_way.page := p;
      if fills[f].override then
        index_way.entry := fills[f].override_entry;
      else
        index_way.entry := fills[f].data_entry;
      endif;
    endif;

    replay_waiters(f);
    clear_fill(f);
  end;
endruleset;

-- Line fill returns

ruleset f : fill_t do
  rule "line fill returns"
    fills[f].state = FillIssued & fills[f].performed & !fills[f].is_index
    & (fills[f].discard
       | !line_slot.valid
       | (!line_locked() & (!line_slot.dirty | (free_write_id() < WRITE_IDS & !evict_busy(line_slot.group, line_slot.line)))))
  ==>
  var w : write_id_t;
  begin
    assert !(line_slot.valid & line_slot.group = fills[f].group & line_slot.line = fills[f].line) "fill of a cached line";
    if !fills[f].discard then

      -- Move a dirty victim to the evict buffer
      if line_slot.valid & line_slot.dirty then
        w := free_write_id();
        writes[w].busy := true;
            writes[w].kind := EvictWrite;
        writes[w].group := line_slot.group;
        writes[w].line := line_slot.line;
        writes[w].value := line_slot.value;
      endif;
      line_slot.valid := true;
      line_slot.dirty := false;
      line_slot.group := fills[f].group;
      line_slot.line := fills[f].line;
      line_slot.value := fills[f].data_value;
    endif;

    replay_waiters(f);
    clear_fill(f);
  end;
endruleset;

-- Frame-buffer controller performs a write and responds

ruleset w : write_id_t do
  rule "write response"
    writes[w].busy
  ==>
  var p : page_t;
  var g : group_t;
  var n : 0..PENDING_ENTRIES;
  begin
    switch writes[w].kind
    case IndexWrite:
      memory_index[writes[w].page] := writes[w].entry;
    case EvictWrite:
      memory_line[writes[w].group][writes[w].line] := writes[w].value;
    case ZeroWrite:
      for l : line_t do
        memory_line[writes[w].group][l] := 0;
      endfor;
    endswitch;

    switch writes[w].kind
    case IndexWrite:
      p := writes[w].page;
      n := PENDING_ENTRIES;
      for i : pending_t do
        if n = PENDING_ENTRIES & pending[i].busy & pending[i].page = p & pending[i].write = WriteIssued then
          n := i;
        endif;
      endfor;
      if n < PENDING_ENTRIES then
        assert !pending[n].is_map | !pending[n].cache_written "map entry kept after its cache write";
        pending[n].write := WriteAcked;
        if !pending[n].is_map then
          remove_pending(n);
        endif;
      endif;
    case EvictWrite:
      for f : fill_t do
        if fills[f].state = FillWaitEvict & fills[f].group = writes[w].group & fills[f].line = writes[w].line then
          if fills[f].discard then
            replay_waiters(f);
            clear_fill(f);
          else
            fills[f].state := FillIssued;
          endif;
        endif;
      endfor;
    case ZeroWrite:
      g := writes[w].group;
      assert freeing[g] = FreeZeroing "zero-line response for a group not being freed";
      freeing[g] := FreeIdle;
      pool[g] := true;
    endswitch;
    clear_write(w);
  end;
endruleset;

-- A fill waiting for an eviction of a freed group is dropped at once.
ruleset f : fill_t do
  rule "drop waiting fill of a freed group"
    fills[f].state = FillWaitEvict & fills[f].discard
  ==>
  begin
    replay_waiters(f);
    clear_fill(f);
  end;
endruleset;

-- Ownership

invariant "every group is free, owned or being freed exactly once"
  forall g : group_t do
    (pool[g] ? 1 : 0) + (freeing[g] != FreeIdle ? 1 : 0)
    + (exists p : page_t do mapped[p].valid & mapped[p].group = g endexists ? 1 : 0) = 1
  endforall;

invariant "no group owned by two pages"
  forall p : page_t do forall q : page_t do
    (p != q & mapped[p].valid & mapped[q].valid) -> mapped[p].group != mapped[q].group
  endforall endforall;

-- Data

invariant "a free group reads as uncompressed"
  forall g : group_t do
    pool[g] ->
      ((forall l : line_t do memory_line[g][l] = 0 endforall)
       & !(line_slot.valid & line_slot.group = g))
  endforall;

-- Rule 2 as first specified is checked by its effect on the data only.
invariant "nothing is in flight for a free group"
  PLAN_RULE != 2 -> forall g : group_t do
    pool[g] ->
      (!evict_group_busy(g) & !group_fill_busy(g)
       & !exists w : write_id_t do writes[w].busy & writes[w].kind = ZeroWrite & writes[w].group = g endexists)
  endforall;

invariant "the carve-out index is current once its writes are done"
  forall p : page_t do
    !page_dirty(p) ->
      (memory_index[p].valid = mapped[p].valid
       & (mapped[p].valid -> memory_index[p].group = mapped[p].group))
  endforall;

invariant "an index way holds the current entry"
  index_way.valid ->
    (index_way.entry.valid = mapped[index_way.page].valid
     & (mapped[index_way.page].valid -> index_way.entry.group = mapped[index_way.page].group))
    | youngest_pending(index_way.page) < PENDING_ENTRIES;

-- Deadlock

liveness "the block can drain"
  !CHECK_DRAIN | forall i : operation_t do operations[i].state = OpFree endforall
  & forall i : pending_t do !pending[i].busy endforall
  & forall g : group_t do freeing[g] = FreeIdle endforall;
