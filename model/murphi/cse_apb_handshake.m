-- APB request handshake between the pclk and clk domains, with either reset

const
  RESET_BUDGET: 6;

type
  Access: 0..1;
  ApbPhase: enum { APB_IDLE, APB_REQUEST, APB_RETURN };
  CorePhase: enum { CORE_IDLE, CORE_BUSY, CORE_ACK };

  -- two flops, each taking its input after any delay
  Synchroniser: record
    first: boolean;
    out: boolean;
  end;

var
  masterActive: boolean;
  masterAccess: Access;

  apbInReset: boolean;
  apbPhase: ApbPhase;
  request: boolean;
  heldAccess: Access;

  coreInReset: boolean;
  corePhase: CorePhase;
  acknowledge: boolean;
  captured: Access;
  reply: Access;
  served: boolean;

  requestSeen: Synchroniser;
  apbResetSeen: Synchroniser;
  acknowledgeSeen: Synchroniser;
  coreResetSeen: Synchroniser;

  resetsLeft: 0..RESET_BUDGET;

function settled(sync: Synchroniser; level: boolean): boolean;
begin
  return sync.first = level & sync.out = level;
end;

-- Each reset lasts until the other side has seen it and until the request
-- and acknowledge crossings hold nothing older than their present levels.
function handshakeSettled(): boolean;
begin
  return settled(requestSeen, request) & settled(acknowledgeSeen, acknowledge);
end;

procedure coreDropsRequest();
begin
  corePhase := CORE_IDLE;
  acknowledge := false;
  undefine captured;
end;

procedure apbReleasesRequest();
begin
  request := false;
  apbPhase := APB_RETURN;
end;

procedure masterDone();
begin
  masterActive := false;
  undefine masterAccess;
end;

startstate
begin
  masterActive := false;
  undefine masterAccess;
  apbInReset := false;
  apbPhase := APB_IDLE;
  request := false;
  undefine heldAccess;
  coreInReset := false;
  corePhase := CORE_IDLE;
  acknowledge := false;
  undefine captured;
  undefine reply;
  served := false;
  requestSeen.first := false;
  requestSeen.out := false;
  apbResetSeen.first := false;
  apbResetSeen.out := false;
  acknowledgeSeen.first := false;
  acknowledgeSeen.out := false;
  coreResetSeen.first := false;
  coreResetSeen.out := false;
  resetsLeft := RESET_BUDGET;
end;

-- APB master

ruleset access: Access do
  rule "master starts access"
    !masterActive & !apbInReset
  ==>
  begin
    masterActive := true;
    masterAccess := access;
  end;
end;

-- APB side

rule "APB raises request"
  !apbInReset & apbPhase = APB_IDLE & masterActive & !coreResetSeen.out
==>
begin
  request := true;
  heldAccess := masterAccess;
  served := false;
  apbPhase := APB_REQUEST;
end;

rule "APB fails access while core is in reset"
  !apbInReset & apbPhase != APB_REQUEST & masterActive & coreResetSeen.out
==>
begin
  masterDone();
end;

rule "APB completes access"
  !apbInReset & apbPhase = APB_REQUEST & acknowledgeSeen.out
==>
begin
  assert !isundefined(reply) & reply = masterAccess "reply belongs to another access";
  masterDone();
  apbReleasesRequest();
end;

-- An acknowledge seen while the core is in reset may be older than the
-- reset, so the APB side leaves its return phase only after the core reset.
rule "APB sees acknowledge low"
  !apbInReset & apbPhase = APB_RETURN & !acknowledgeSeen.out & !coreResetSeen.out
==>
begin
  apbPhase := APB_IDLE;
end;

rule "presetn asserted"
  !apbInReset & resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  apbInReset := true;
  masterDone();
  apbReleasesRequest();
end;

rule "presetn released"
  apbInReset & apbResetSeen.out & handshakeSettled()
==>
begin
  apbInReset := false;
end;

-- core side

rule "core takes request"
  !coreInReset & corePhase = CORE_IDLE & requestSeen.out & !apbResetSeen.out
==>
begin
  assert apbInReset | apbPhase = APB_REQUEST "core takes a request that the APB side does not hold";
  assert !served "core serves one request twice";
  served := true;
  captured := heldAccess;
  corePhase := CORE_BUSY;
end;

rule "core answers"
  !coreInReset & corePhase = CORE_BUSY & !apbResetSeen.out
==>
begin
  acknowledge := true;
  reply := captured;
  corePhase := CORE_ACK;
end;

rule "core sees request low"
  !coreInReset & corePhase = CORE_ACK & !requestSeen.out
==>
begin
  coreDropsRequest();
end;

rule "rst_n asserted"
  !coreInReset & resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  coreInReset := true;
  coreDropsRequest();
end;

rule "rst_n released"
  coreInReset & coreResetSeen.out & handshakeSettled()
==>
begin
  coreInReset := false;
end;

-- crossings into clk

rule "request first flop"
  requestSeen.first != request
==>
begin
  requestSeen.first := request;
end;

rule "request second flop"
  requestSeen.out != requestSeen.first
==>
begin
  requestSeen.out := requestSeen.first;
end;

rule "APB reset first flop"
  apbResetSeen.first != apbInReset
==>
begin
  apbResetSeen.first := apbInReset;
end;

-- The core acts in the cycle it sees the APB reset, so the reaction is part
-- of the flop update and no core step can fall between them.
rule "APB reset second flop"
  apbResetSeen.out != apbResetSeen.first
==>
begin
  apbResetSeen.out := apbResetSeen.first;
  if apbResetSeen.out & !coreInReset then
    coreDropsRequest();
  endif;
end;

-- crossings into pclk

rule "acknowledge first flop"
  acknowledgeSeen.first != acknowledge
==>
begin
  acknowledgeSeen.first := acknowledge;
end;

rule "acknowledge second flop"
  acknowledgeSeen.out != acknowledgeSeen.first
==>
begin
  acknowledgeSeen.out := acknowledgeSeen.first;
end;

rule "core reset first flop"
  coreResetSeen.first != coreInReset
==>
begin
  coreResetSeen.first := coreInReset;
end;

-- The APB side fails a raised request in the cycle it sees the core reset.
rule "core reset second flop"
  coreResetSeen.out != coreResetSeen.first
==>
begin
  coreResetSeen.out := coreResetSeen.first;
  if coreResetSeen.out & !apbInReset & apbPhase = APB_REQUEST then
    masterDone();
    apbReleasesRequest();
  endif;
end;

-- properties

invariant "idle APB side sees no acknowledge"
  apbInReset | apbPhase != APB_IDLE | !acknowledgeSeen.out;

liveness "every APB access ends"
  !masterActive;
