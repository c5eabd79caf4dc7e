-- Lookup pipeline model

-- One rule firing is one clock cycle. PLAN_RULE 0 checks the settled
-- rules, and PLAN_RULE 4, 7, 8, 9 or 11 puts back the rule as first
-- specified (Protocol models, Counterexamples).
const
  PLAN_RULE : 0;
  CHECK_DRAIN : false;
  LINE_COUNT : 2;
  SECTOR_COUNT : 2;
  POOL_SLOTS : 2;
  RESPONSE_DEPTH : 2;

type
  line_t : 0..LINE_COUNT-1;
  sector_t : 0..SECTOR_COUNT-1;
  bit_t : 0..1;
  data_t : array[sector_t] of bit_t;
  pool_t : 0..POOL_SLOTS-1;
  response_t : 0..RESPONSE_DEPTH-1;

  kind_t : enum { Lookup, Update, MapWrite, FillWrite };
  stage_t : record
    valid : boolean;
    kind : kind_t;
    replay : boolean;
    line : line_t;
    sector : sector_t;
    value : bit_t;
    expected : data_t;
    pending_match : boolean;
    expected_mapped : boolean;
    mapped : boolean;
    hit : boolean;
    data : data_t;
  end;

  waiter_t : record
    valid : boolean;
    kind : kind_t;
    line : line_t;
    sector : sector_t;
    value : bit_t;
    expected : data_t;
    on_fill : boolean;
  end;

  fill_state_t : enum { FillFree, FillIssued, FillArrived };

var
  -- pipeline stages
  rq : stage_t;
  ix : stage_t;
  la : stage_t;
  tg : stage_t;
  xb : stage_t;
  rs : stage_t;

  -- pending-write buffer and index set state
  pending_valid : boolean;
  pending_cache_written : boolean;
  index_mapped : boolean;
  index_dirty : boolean;
  write_outstanding : boolean;

  -- line cache, one way, and its bank
  line_valid : boolean;
  line_dirty : boolean;
  line_tag : line_t;
  bank : data_t;
  write_buffer_valid : boolean;
  write_buffer_line : line_t;
  write_buffer_data : data_t;

  -- fill table entry, late slot and waiting pool
  fill_state : fill_state_t;
  fill_line : line_t;
  late_valid : boolean;
  late_line : line_t;
  pool : array[pool_t] of waiter_t;

  -- response queue
  responses : array[response_t] of stage_t;

  -- carve-out
  memory : array[line_t] of data_t;

  -- reference state
  map_done : boolean;
  latest : array[line_t] of data_t;

function zero_data() : data_t;
var d : data_t;
begin
  for s : sector_t do
    d[s] := 0;
  endfor;
  return d;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

function in_flight_count() : 0..6;
var n : 0..6;
begin
  n := 0;
  if ix.valid & (ix.kind = Lookup | ix.kind = Update) then n := n + 1; endif;
  if la.valid & (la.kind = Lookup | la.kind = Update) then n := n + 1; endif;
  if tg.valid & (tg.kind = Lookup | tg.kind = Update) then n := n + 1; endif;
  return n;
end;

function response_count() : 0..RESPONSE_DEPTH + 6;
var n : 0..RESPONSE_DEPTH + 6;
begin
  n := 0;
  for r : response_t do
    if responses[r].valid then n := n + 1; endif;
  endfor;
  if ix.valid & (ix.kind = Lookup | ix.kind = Update) then n := n + 1; endif;
  if la.valid & (la.kind = Lookup | la.kind = Update) then n := n + 1; endif;
  if tg.valid & (tg.kind = Lookup | tg.kind = Update) then n := n + 1; endif;
  if xb.valid then n := n + 1; endif;
  if rs.valid then n := n + 1; endif;
  return n;
end;

function update_count() : 0..4;
var n : 0..4;
begin
  n := 0;
  if write_buffer_valid then n := n + 1; endif;
  if ix.valid & ix.kind = Update then n := n + 1; endif;
  if la.valid & la.kind = Update then n := n + 1; endif;
  if tg.valid & tg.kind = Update then n := n + 1; endif;
  return n;
end;

-- An entry drains before an update admitted now reaches TG, in this cycle
-- unless LA reads the bank, else in the next unless IX does.
function drain_credit() : 0..1;
begin
  if write_buffer_valid & (!la.valid | !ix.valid) then
    return 1;
  endif;
  return 0;
end;

function pool_free() : 0..POOL_SLOTS;
var n : 0..POOL_SLOTS;
begin
  n := 0;
  for i : pool_t do
    if !pool[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- Admission at RQ for a new request or a replay. A replay leaves its own
-- pool slot, so it counts that slot as free.
function room_for(kind : kind_t; replay : boolean) : boolean;
var free : 0..POOL_SLOTS + 1;
begin
  free := pool_free();
  if replay & PLAN_RULE != 11 then
    free := free + 1;
  endif;
  if PLAN_RULE = 7 then
    if free < 1 then return false; endif;
  elsif free < in_flight_count() + 1 then
    return false;
  endif;
  if PLAN_RULE = 4 then
    return true;
  endif;
  if response_count() >= RESPONSE_DEPTH then
    return false;
  endif;
  return kind != Update | update_count() - drain_credit() < 1;
end;

function first_replay() : 0..POOL_SLOTS;
begin
  for i : pool_t do
    if pool[i].valid & !pool[i].on_fill then
      return i;
    endif;
  endfor;
  return POOL_SLOTS;
end;

startstate
begin
  clear_stage(rq);
  clear_stage(ix);
  clear_stage(la);
  clear_stage(tg);
  clear_stage(xb);
  clear_stage(rs);
  pending_valid := false;
  pending_cache_written := false;
  index_mapped := false;
  index_dirty := false;
  write_outstanding := false;
  line_valid := false;
  line_dirty := false;
  undefine line_tag;
  bank := zero_data();
  write_buffer_valid := false;
  undefine write_buffer_line;
  undefine write_buffer_data;
  fill_state := FillFree;
  undefine fill_line;
  late_valid := false;
  undefine late_line;
  for i : pool_t do
    undefine pool[i];
    pool[i].valid := false;
  endfor;
  for r : response_t do
    clear_stage(responses[r]);
  endfor;
  for l : line_t do
    memory[l] := zero_data();
    latest[l] := zero_data();
  endfor;
  map_done := false;
end;

ruleset request : boolean; update : boolean; l : line_t; s : sector_t; v : 1..1;
        ready : boolean; pop : boolean; arrive : boolean; ack : boolean do
  rule "cycle"
    (request | (!update & l = 0))
    & (update | s = 0)
    & (!pop | !map_done)
    & (!arrive | fill_state = FillIssued)
    & (!ack | write_outstanding)
    & (!ready | responses[0].valid)
  ==>
  var merged : data_t;
  var merged_valid : boolean;
  var slot : 0..POOL_SLOTS;
  var queued : 0..RESPONSE_DEPTH;
  var next_la : stage_t;
  var next_tg : stage_t;
  var next_xb : stage_t;
  var pending_before : boolean;
  var buffer_valid_before : boolean;
  var buffer_line_before : line_t;
  var buffer_data_before : data_t;
  var bank_before : data_t;
  begin
    pending_before := pending_valid;
    buffer_valid_before := write_buffer_valid;
    if write_buffer_valid then
      buffer_line_before := write_buffer_line;
      buffer_data_before := write_buffer_data;
    endif;
    bank_before := bank;

    -- Send a response to the L2
    if ready then
      for r : response_t do
        if r < RESPONSE_DEPTH - 1 then
          responses[r] := responses[r + 1];
        endif;
      endfor;
      clear_stage(responses[RESPONSE_DEPTH - 1]);
    endif;

    -- Queue the response in RS; nothing may stall here
    if rs.valid then
      if rs.kind = Lookup then
        assert rs.data = rs.expected "lookup returns the latest states";
      endif;
      assert !responses[RESPONSE_DEPTH - 1].valid "response queue full after RQ";
      queued := 0;
      for r : response_t do
        if responses[r].valid then queued := r + 1; endif;
      endfor;
      responses[queued] := rs;
    endif;
    rs := xb;

    -- Drain the write buffer in a cycle without a bank read
    if !la.valid & write_buffer_valid then
      assert line_valid & line_tag = write_buffer_line "write buffer drains to a replaced line";
      bank := write_buffer_data;
      write_buffer_valid := false;
      undefine write_buffer_line;
      undefine write_buffer_data;
    endif;

    -- Resolve TG: hit, miss into the pool, merge into the write buffer
    merged_valid := false;
    clear_stage(next_xb);
    if tg.valid & (tg.kind = Lookup | tg.kind = Update) then
      if !tg.mapped then
        next_xb := tg;
        next_xb.data := zero_data();
      elsif !tg.hit | (!tg.replay & ((fill_state != FillFree & fill_line = tg.line) | (late_valid & late_line = tg.line))) then
        slot := POOL_SLOTS;
        for i : pool_t do
          if slot = POOL_SLOTS & !pool[i].valid then slot := i; endif;
        endfor;
        assert slot < POOL_SLOTS "waiting pool full after RQ";
        pool[slot].valid := true;
        pool[slot].kind := tg.kind;
        pool[slot].line := tg.line;
        if tg.kind = Update then
          pool[slot].sector := tg.sector;
          pool[slot].value := tg.value;
        else
          pool[slot].expected := tg.expected;
        endif;
        -- Replay behind the waiters of an installed line, or wait for its fill
        pool[slot].on_fill := !late_valid | late_line != tg.line;
        if pool[slot].on_fill & fill_state = FillFree then
          fill_state := FillIssued;
          fill_line := tg.line;
        endif;
      else
        next_xb := tg;
        if tg.kind = Update then
          merged := tg.data;
          merged[tg.sector] := tg.value;
          merged_valid := true;
          assert !write_buffer_valid "write buffer full after RQ";
          write_buffer_valid := true;
          write_buffer_line := tg.line;
          write_buffer_data := merged;
          line_dirty := true;
          next_xb.data := merged;
        endif;
      endif;
    endif;
    xb := next_xb;

    -- Sample tag and data in LA: merge in TG, write buffer, then bank
    next_tg := la;
    if la.valid & (la.kind = Lookup | la.kind = Update) & la.mapped then
      next_tg.hit := line_valid & line_tag = la.line;
      if PLAN_RULE != 9 & merged_valid & tg.line = la.line then
        next_tg.data := merged;
      elsif buffer_valid_before & buffer_line_before = la.line then
        next_tg.data := buffer_data_before;
      else
        next_tg.data := bank_before;
      endif;
    elsif la.valid & la.kind = FillWrite then

      -- Install the fill, writing back the victim from the write buffer first
      if line_valid & line_dirty then
        if write_buffer_valid & write_buffer_line = line_tag then
          memory[line_tag] := write_buffer_data;
          write_buffer_valid := false;
          undefine write_buffer_line;
          undefine write_buffer_data;
        else
          memory[line_tag] := bank;
        endif;
      endif;
      line_valid := true;
      line_dirty := false;
      line_tag := la.line;
      bank := la.data;
    endif;
    tg := next_tg;

    -- Resolve the mapping in IX: pending override, else the index entry
    next_la := ix;
    if ix.valid & (ix.kind = Lookup | ix.kind = Update) then
      next_la.mapped := ix.pending_match | index_mapped;
      assert next_la.mapped = ix.expected_mapped "lookup sees the latest mapping";
    elsif ix.valid & ix.kind = MapWrite then
      index_mapped := true;
      index_dirty := write_outstanding;
      pending_valid := false;
    endif;
    la := next_la;

    -- Pop a map, writing its pending entry and carve-out write
    if pop then
      map_done := true;
      pending_valid := true;
      pending_cache_written := false;
      write_outstanding := true;
    endif;

    -- Match the pending buffer, with an entry made this cycle bypassed
    ix := rq;
    if rq.valid & (rq.kind = Lookup | rq.kind = Update) then
      ix.pending_match := pending_before | (pop & PLAN_RULE != 8);
    endif;

    -- Order new operations at their RQ cycle in the reference state
    if rq.valid & !rq.replay & (rq.kind = Lookup | rq.kind = Update) then
      ix.expected_mapped := map_done;
      if rq.kind = Update then
        if map_done then
          latest[rq.line][rq.sector] := rq.value;
        endif;
      elsif map_done then
        ix.expected := latest[rq.line];
      else
        ix.expected := zero_data();
      endif;
    endif;

    if ack then
      write_outstanding := false;
      if index_mapped then index_dirty := false; endif;
    endif;
    if arrive then
      fill_state := FillArrived;
    endif;

    -- Arbitrate RQ: fill return, replay, map, then the L2
    -- The install hands its line to the free late slot and frees the fill
    -- entry, which takes the next waiting miss at once.
    clear_stage(rq);
    slot := first_replay();
    if fill_state = FillArrived & !late_valid then
      rq.valid := true;
      rq.kind := FillWrite;
      rq.replay := false;
      rq.line := fill_line;
      rq.data := memory[fill_line];
      late_valid := true;
      late_line := fill_line;
      fill_state := FillFree;
      undefine fill_line;
      for i : pool_t do
        if pool[i].valid & pool[i].on_fill & pool[i].line = late_line then
          pool[i].on_fill := false;
        endif;
      endfor;
      for i : pool_t do
        if fill_state = FillFree & pool[i].valid & pool[i].on_fill then
          fill_state := FillIssued;
          fill_line := pool[i].line;
        endif;
      endfor;
    elsif slot < POOL_SLOTS & room_for(pool[slot].kind, true) then
      rq.valid := true;
      rq.kind := pool[slot].kind;
      rq.replay := true;
      rq.line := pool[slot].line;
      rq.expected_mapped := true;
      if pool[slot].kind = Update then
        rq.sector := pool[slot].sector;
        rq.value := pool[slot].value;
      else
        rq.expected := pool[slot].expected;
      endif;
      for i : pool_t do
        if i >= slot & i < POOL_SLOTS - 1 then
          pool[i] := pool[i + 1];
        endif;
      endfor;
      undefine pool[POOL_SLOTS - 1];
      pool[POOL_SLOTS - 1].valid := false;
    elsif pending_valid & !pending_cache_written then
      rq.valid := true;
      rq.kind := MapWrite;
      rq.replay := false;
      pending_cache_written := true;
    elsif request & room_for(update ? Update : Lookup, false) then
      rq.valid := true;
      rq.kind := update ? Update : Lookup;
      rq.replay := false;
      rq.line := l;
      if update then
        rq.sector := s;
        rq.value := v;
      endif;
    endif;

    -- Free the late slot once the waiters of its line have replayed
    if late_valid
       & !exists i : pool_t do pool[i].valid & !pool[i].on_fill & pool[i].line = late_line endexists
       & !(rq.valid & (rq.replay | rq.kind = FillWrite) & rq.line = late_line)
       & !(ix.valid & (ix.replay | ix.kind = FillWrite) & ix.line = late_line)
       & !(la.valid & (la.replay | la.kind = FillWrite) & la.line = late_line)
       & !(tg.valid & tg.replay & tg.line = late_line) then
      late_valid := false;
      undefine late_line;
    endif;
  end;
endruleset;

-- Ownership of the one mapped group is not modelled here; order and data are.

invariant "the carve-out and cache hold the latest states when idle"
  (!rq.valid & !ix.valid & !la.valid & !tg.valid & !write_buffer_valid & map_done
   & forall i : pool_t do !pool[i].valid endforall)
  -> forall l : line_t do
       (line_valid & line_tag = l) ? bank = latest[l] : memory[l] = latest[l]
     endforall;

liveness "every waiting operation can complete"
  !CHECK_DRAIN | forall i : pool_t do !pool[i].valid endforall
  & !rq.valid & !ix.valid & !la.valid & !tg.valid & !xb.valid & !rs.valid;
