-- Bank pipeline and hazard interlock of one state bank, cycle by cycle

const
  SLOT_COUNT: 2;
  VALUE_COUNT: 4;
  TEMPLATE_VALUE: 0;
  DEPTH: 6;
  READ_AGE: 2;
  WRITE_AGE: 5;
  LOOKAHEAD: 6;
  HOLD_WINDOW: 3;
  BUFFER_SIZE: 2;
  TAG_COUNT: 2;
  CONFIG_WAIT_LIMIT: 9;
  STATUS_WAIT_LIMIT: 18;

type
  Slot: 0..SLOT_COUNT-1;
  Value: 0..VALUE_COUNT-1;
  Age: 0..DEPTH-1;
  Tag: 0..TAG_COUNT-1;
  Fill: 0..BUFFER_SIZE;
  Wait: 0..STATUS_WAIT_LIMIT;
  Arrival: 0..3;

  Kind: enum { CONFIG_READ, CONFIG_WRITE, FLR_WRITE, STATUS_SET, SWEEP_WRITE, MERGED };

  -- value holds the expected old word until the read, then the merged word
  Operation: record
    kind: Kind;
    slot: Slot;
    value: Value;
    tag: Tag;
  end;

  Word: record
    slot: Slot;
    value: Value;
  end;

  Request: record
    kind: Kind;
    slot: Slot;
  end;

  SweepState: enum { SWEEP_IDLE, SWEEP_DRAIN, SWEEP_RUN };

var
  pipe: array [Age] of Operation;
  buffer: array [0..BUFFER_SIZE-1] of Word;
  fill: Fill;
  macro: array [Slot] of Value;
  ghost: array [Slot] of Value;
  configRequest: Request;
  statusRequest: Request;
  issueTag: Tag;
  returnTag: Tag;
  sweep: SweepState;
  sweepSlot: Slot;
  quiet: boolean;
  configWait: Wait;
  statusWait: Wait;
  configGo: boolean;
  statusGo: boolean;

-- pipeline queries

function isRmw(kind: Kind): boolean;
begin
  return kind = CONFIG_WRITE | kind = FLR_WRITE | kind = STATUS_SET | kind = MERGED;
end;

function isConfig(kind: Kind): boolean;
begin
  return kind = CONFIG_READ | kind = CONFIG_WRITE | kind = FLR_WRITE;
end;

function occupied(a: Age): boolean;
begin
  return !isundefined(pipe[a].kind);
end;

function rmwAt(a: Age): boolean;
begin
  return occupied(a) & isRmw(pipe[a].kind);
end;

function drained(): boolean;
begin
  if fill > 0 then
    return false;
  endif;
  for a: Age do
    if rmwAt(a) then
      return false;
    endif;
  endfor;
  return true;
end;

-- issue holds

function slotHeld(s: Slot): boolean;
begin
  for a: Age do
    if a < HOLD_WINDOW & rmwAt(a) & pipe[a].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

-- Replays the bank port for the next LOOKAHEAD edges from what has been
-- issued, with the candidate's read at issue + 3 and no later reads.
function bufferWouldOverflow(candidateRmw: boolean): boolean;
var
  level: 0..BUFFER_SIZE+1;
  portBusy: boolean;
begin
  level := fill;
  for t := 0 to LOOKAHEAD do
    portBusy := (t <= READ_AGE & occupied(READ_AGE - t)) | t = READ_AGE + 1;
    if (t <= WRITE_AGE & rmwAt(WRITE_AGE - t)) | (t = LOOKAHEAD & candidateRmw) then
      level := level + 1;
    endif;
    if portBusy then
      if level > BUFFER_SIZE then
        return true;
      endif;
    elsif level > 0 then
      level := level - 1;
    endif;
  endfor;
  return false;
end;

function configIssues(): boolean;
begin
  if isundefined(configRequest.kind) | sweep != SWEEP_IDLE then
    return false;
  endif;
  return !slotHeld(configRequest.slot) & !bufferWouldOverflow(isRmw(configRequest.kind));
end;

function statusIssues(): boolean;
begin
  if isundefined(statusRequest.kind) | sweep != SWEEP_IDLE | configIssues() then
    return false;
  endif;
  return !slotHeld(statusRequest.slot) & !bufferWouldOverflow(true);
end;

-- one clock edge

procedure clockEdge(configArrival: Arrival; configSlot: Slot; statusArrival: boolean; statusSlot: Slot);
var
  issueConfig: boolean;
  issueStatus: boolean;
  startSweep: boolean;
  hasWriteBack: boolean;
  arriving: Word;
  s: Slot;
  readValue: Value;
begin
  issueConfig := configGo;
  issueStatus := statusGo;
  startSweep := sweep = SWEEP_DRAIN & drained();

  -- bank port
  hasWriteBack := rmwAt(WRITE_AGE);
  if hasWriteBack then
    arriving.slot := pipe[WRITE_AGE].slot;
    arriving.value := pipe[WRITE_AGE].value;
  else
    undefine arriving;
  endif;

  if occupied(READ_AGE) & pipe[READ_AGE].kind = SWEEP_WRITE then
    assert !hasWriteBack & fill = 0 "sweep write meets a write-back";
    macro[pipe[READ_AGE].slot] := TEMPLATE_VALUE;
    undefine pipe[READ_AGE];

  elsif occupied(READ_AGE) then
    s := pipe[READ_AGE].slot;
    readValue := macro[s];
    for i := 0 to BUFFER_SIZE-1 do
      if i < fill & buffer[i].slot = s then
        readValue := buffer[i].value;
      endif;
    endfor;
    if hasWriteBack & arriving.slot = s then
      readValue := arriving.value;
    endif;
    assert readValue = pipe[READ_AGE].value "read returns a stale word";

    -- Every return word leaves two edges after its read, so the order of the
    -- reads is the order of the completions.
    if isConfig(pipe[READ_AGE].kind) then
      assert pipe[READ_AGE].tag = returnTag "completion out of order";
      returnTag := (returnTag + 1) % TAG_COUNT;
    endif;
    -- An increment stands in for the masked merge, because it always changes
    -- the word and depends on the old one.
    if isRmw(pipe[READ_AGE].kind) then
      pipe[READ_AGE].kind := MERGED;
      pipe[READ_AGE].value := (readValue + 1) % VALUE_COUNT;
      undefine pipe[READ_AGE].tag;
    else
      undefine pipe[READ_AGE];
    endif;

    if hasWriteBack then
      assert fill < BUFFER_SIZE "write buffer overflow";
      buffer[fill] := arriving;
      fill := fill + 1;
    endif;

  elsif fill > 0 then
    macro[buffer[0].slot] := buffer[0].value;
    for i := 0 to BUFFER_SIZE-2 do
      buffer[i] := buffer[i+1];
    endfor;
    fill := fill - 1;
    undefine buffer[fill];
    if hasWriteBack then
      buffer[fill] := arriving;
      fill := fill + 1;
    endif;

  elsif hasWriteBack then
    macro[arriving.slot] := arriving.value;
  endif;

  -- advance
  for a := DEPTH-1 to 1 by -1 do
    pipe[a] := pipe[a-1];
  endfor;
  undefine pipe[0];

  -- issue
  if sweep = SWEEP_RUN | startSweep then
    if startSweep then
      sweepSlot := 0;
    endif;
    pipe[0].kind := SWEEP_WRITE;
    pipe[0].slot := sweepSlot;
    ghost[sweepSlot] := TEMPLATE_VALUE;
    if sweepSlot = SLOT_COUNT-1 then
      sweep := SWEEP_IDLE;
      undefine sweepSlot;
    else
      sweep := SWEEP_RUN;
      sweepSlot := sweepSlot + 1;
    endif;

  elsif issueConfig then
    s := configRequest.slot;
    pipe[0].kind := configRequest.kind;
    pipe[0].slot := s;
    pipe[0].value := ghost[s];
    pipe[0].tag := issueTag;
    issueTag := (issueTag + 1) % TAG_COUNT;
    if isRmw(configRequest.kind) then
      ghost[s] := (ghost[s] + 1) % VALUE_COUNT;
    endif;
    if configRequest.kind = FLR_WRITE then
      sweep := SWEEP_DRAIN;
    endif;

  elsif issueStatus then
    s := statusRequest.slot;
    pipe[0].kind := STATUS_SET;
    pipe[0].slot := s;
    pipe[0].value := ghost[s];
    ghost[s] := (ghost[s] + 1) % VALUE_COUNT;
  endif;

  -- bounded wait at issue
  if !isundefined(configRequest.kind) & !issueConfig then
    assert configWait < CONFIG_WAIT_LIMIT "config request starved at issue";
    configWait := configWait + 1;
  else
    configWait := 0;
  endif;
  if quiet & !isundefined(statusRequest.kind) & !issueStatus then
    assert statusWait < STATUS_WAIT_LIMIT "status-set starved at issue";
    statusWait := statusWait + 1;
  else
    statusWait := 0;
  endif;

  -- requests behind issue
  if issueConfig then
    undefine configRequest;
  endif;
  if issueStatus then
    undefine statusRequest;
  endif;
  if configArrival = 1 then
    configRequest.kind := CONFIG_READ;
  elsif configArrival = 2 then
    configRequest.kind := CONFIG_WRITE;
  elsif configArrival = 3 then
    configRequest.kind := FLR_WRITE;
  endif;
  if configArrival != 0 then
    configRequest.slot := configSlot;
  endif;
  if statusArrival then
    statusRequest.kind := STATUS_SET;
    statusRequest.slot := statusSlot;
  endif;

  configGo := configIssues();
  statusGo := statusIssues();
end;

startstate
begin
  undefine pipe;
  undefine buffer;
  fill := 0;
  for s: Slot do
    macro[s] := TEMPLATE_VALUE;
    ghost[s] := TEMPLATE_VALUE;
  endfor;
  undefine configRequest;
  undefine statusRequest;
  issueTag := 0;
  returnTag := 0;
  sweep := SWEEP_IDLE;
  undefine sweepSlot;
  quiet := false;
  configWait := 0;
  statusWait := 0;
  configGo := false;
  statusGo := false;
end;

ruleset configArrival: Arrival; configSlot: Slot; statusArrival: boolean; statusSlot: Slot do
  rule "clock"
    (configArrival != 0 | configSlot = 0) &
    (statusArrival | statusSlot = 0) &
    (configArrival = 0 | isundefined(configRequest.kind) | configGo) &
    (!statusArrival | isundefined(statusRequest.kind) | statusGo) &
    (!quiet | (configArrival = 0 & !statusArrival))
  ==>
  begin
    clockEdge(configArrival, configSlot, statusArrival, statusSlot);
  end;
end;

rule "arrivals stop"
  !quiet
==>
begin
  quiet := true;
end;

-- properties

invariant "bank words match the architectural state when idle"
  (exists a: Age do occupied(a) endexists) | fill > 0 |
  (forall s: Slot do macro[s] = ghost[s] endforall);

cover "write buffer full"
  fill = BUFFER_SIZE;

cover "look-ahead holds a config operation"
  !isundefined(configRequest.kind) & sweep = SWEEP_IDLE &
  !slotHeld(configRequest.slot) & !configGo;

cover "sweep running"
  sweep = SWEEP_RUN;
