-- Register bridge reset model

-- One rule firing is one edge of pclk or clk, or a reset event. PLAN_RULE 0
-- checks the settled rules, and PLAN_RULE 5, 12 or 13 puts back the rule as
-- first specified (Protocol models, Counterexamples).
const
  PLAN_RULE : 0;
  RESET_LIMIT : 1;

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

  -- clk domain
  core_in_reset : boolean;
  acknowledge : boolean;
  error_response : boolean;
  seen_low : boolean;
  request_sync : array[0..1] of boolean;
  sync_filled : 0..2;
  core_resets : 0..RESET_LIMIT;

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
  core_in_reset := false;
  acknowledge := false;
  error_response := false;
  seen_low := false;
  request_sync[0] := false;
  request_sync[1] := false;
  sync_filled := 2;
  core_resets := 0;
  performed := 0;
  completed := 0;
end;

-- Clock the pclk side

rule "pclk edge"
  true
==>
var ack : boolean;
begin
  ack := acknowledge_sync[1];
  acknowledge_sync[1] := acknowledge_sync[0];
  acknowledge_sync[0] := acknowledge;
  core_reset_sync[1] := core_reset_sync[0];
  core_reset_sync[0] := core_in_reset;

  -- Complete a request on the acknowledge, with PSLVERR from the held error
  if apb_state = ApbRequest & ack then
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
-- which the model states as both sides of the handshake being low.
rule "apb reset settles"
  apb_settling & !request_sync[0] & !request_sync[1] & !acknowledge
  & !acknowledge_sync[0] & !acknowledge_sync[1]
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

rule "core reset releases"
  core_in_reset
==>
begin
  core_in_reset := false;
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
  core_reset_sync[0] := false;
  apb_settling := PLAN_RULE != 12;
  core_reset_sync[1] := false;
end;

-- Every started access completes
liveness "the APB side returns to idle"
  apb_state = ApbIdle;
