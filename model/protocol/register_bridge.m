-- Register bridge reset model

-- One rule firing is one edge of pclk or clk, or a reset event. PLAN_RULE 0
-- checks the settled rules, and PLAN_RULE 5, 12, 13 or 14 puts back the rule
-- as first specified (Protocol models, Counterexamples).
const
  PLAN_RULE : 0;
  RESET_LIMIT : 1;

  -- rst_n held low for four pclk cycles spans four pclk edges, and the
  -- synchronizer may lose the first of them to metastability.
  CORE_RESET_EDGES : 3;

  -- Rules 13 and 14 were found with a core reset of any length
  SHORT_CORE_RESET : PLAN_RULE = 13 | PLAN_RULE = 14;

type
  apb_state_t : enum { ApbIdle, ApbRequest, ApbRelease };

var
  -- pclk domain
  apb_state : apb_state_t;
  request : boolean;
  acknowledge_sync : array[0..1] of boolean;
  core_reset_sync : array[0..1] of boolean;
  apb_resets : 0..RESET_LIMIT;
  apb_settling : boolean;
  apb_refill : 0..2;

  -- clk domain
  core_in_reset : boolean;
  acknowledge : boolean;
  error_response : boolean;
  seen_low : boolean;
  request_sync : array[0..1] of boolean;
  sync_filled : 0..2;
  core_resets : 0..RESET_LIMIT;
  core_reset_edges : 0..CORE_RESET_EDGES;

  -- reference state
  performed : 0..2;
  completed : 0..3;

startstate
begin
  apb_state := ApbIdle;
  request := false;
  acknowledge_sync[0] := false;
  acknowledge_sync[1] := false;
  core_reset_sync[0] := false;
  core_reset_sync[1] := false;
  apb_resets := 0;
  apb_settling := false;
  apb_refill := 2;
  core_in_reset := false;
  acknowledge := false;
  error_response := false;
  seen_low := false;
  request_sync[0] := false;
  request_sync[1] := false;
  sync_filled := 2;
  core_resets := 0;
  core_reset_edges := 0;
  performed := 0;
  completed := 0;
end;

-- Clock the pclk side

rule "pclk edge"
  true
==>
var ack : boolean;
var core_reset : boolean;
begin
  ack := acknowledge_sync[1];
  core_reset := core_reset_sync[1];
  acknowledge_sync[1] := acknowledge_sync[0];
  acknowledge_sync[0] := acknowledge;
  core_reset_sync[1] := core_reset_sync[0];
  core_reset_sync[0] := core_in_reset;

  -- Count the pclk edges of a core reset and of the refill after an APB reset
  if core_in_reset & core_reset_edges < CORE_RESET_EDGES then
    core_reset_edges := core_reset_edges + 1;
  endif;
  if apb_refill < 2 then
    apb_refill := apb_refill + 1;
  endif;

  -- End a waiting access with PSLVERR when the core reset is seen
  if apb_state = ApbRequest & core_reset then
    assert performed <= 1 "access performed twice";
    if completed < 3 then completed := completed + 1; endif;
    request := false;
    apb_state := ApbIdle;

  -- Complete a request on the acknowledge, with PSLVERR from the held error
  elsif apb_state = ApbRequest & ack then
    if error_response then
      assert performed <= 1 "access performed twice";
    else
      assert performed = 1 "access completed without being performed once";
    endif;
    if completed < 3 then completed := completed + 1; endif;
    request := false;
    apb_state := ApbRelease;
  elsif apb_state = ApbRelease & !ack then
    apb_state := ApbIdle;
  endif;
end;

-- Start an APB access

rule "apb access"
  apb_state = ApbIdle & !acknowledge_sync[1] & !apb_settling
==>
begin
  performed := 0;

  -- Answer an access during core reset at once with PSLVERR
  if PLAN_RULE != 5 & core_reset_sync[1] then
    if completed < 3 then completed := completed + 1; endif;
  else
    request := true;
    apb_state := ApbRequest;
  endif;
end;

-- Clock the clk side

rule "clk edge"
  !core_in_reset
==>
var seen : boolean;
begin
  seen := request_sync[1];
  request_sync[1] := request_sync[0];
  request_sync[0] := request;

  -- Ignore the synchronizer until it has been refilled after reset. Its
  -- reset value would otherwise look like a low request.
  if sync_filled < 2 & PLAN_RULE != 13 then
    sync_filled := sync_filled + 1;

  -- Act on a rising request, or refuse one that was high at reset
  elsif !seen then
    seen_low := true;
    acknowledge := false;
  elsif !acknowledge then
    if seen_low then
      if performed < 2 then performed := performed + 1; endif;
      error_response := false;
      acknowledge := true;
    elsif PLAN_RULE != 5 then
      error_response := true;
      acknowledge := true;
    endif;
  endif;
end;

-- Resets

-- Hold requests for four pclk cycles after an APB reset. At the clock
-- ratio the clk side has then finished the handshake of an aborted access,
-- which the model states as both sides of the handshake being low, and the
-- core reset synchronizer has been refilled.
rule "apb reset settles"
  apb_settling & apb_refill = 2 & !request_sync[0] & !request_sync[1]
  & !acknowledge & !acknowledge_sync[0] & !acknowledge_sync[1]
==>
begin
  apb_settling := false;
end;

rule "core reset asserts"
  !core_in_reset & core_resets < RESET_LIMIT
==>
begin
  core_resets := core_resets + 1;
  core_in_reset := true;
  acknowledge := false;
  error_response := false;
  seen_low := false;
  request_sync[0] := false;
  request_sync[1] := false;
  sync_filled := 0;
end;

-- Release the core reset no earlier than the specification's minimum width
rule "core reset releases"
  core_in_reset & (SHORT_CORE_RESET | core_reset_edges = CORE_RESET_EDGES)
==>
begin
  core_in_reset := false;
  core_reset_edges := 0;
end;

rule "apb reset"
  apb_resets < RESET_LIMIT
==>
begin
  apb_resets := apb_resets + 1;
  apb_state := ApbIdle;
  request := false;

  acknowledge_sync[0] := false;
  acknowledge_sync[1] := false;

  -- Reset the core reset synchronizer to its reset value, core in reset
  core_reset_sync[0] := true;
  core_reset_sync[1] := true;
  apb_settling := PLAN_RULE != 12;
  apb_refill := 0;
end;

-- Every started access completes
liveness "the APB side returns to idle"
  apb_state = ApbIdle;
