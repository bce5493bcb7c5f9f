-- ============================================================================
-- tve_messages.m
-- TVE ordering, rekey and replay message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switches
-- ----------------------------------------------------------------------------

const
  SLICES      : 2;
  DOMAINS     : 2;
  HOLD        : 2;
  ROUNDS      : 2;
  REKEYS      : 2;
  BUMPS       : 1;
  RING_SLOTS  : 2;
  INJECT      : 1;
  CREDITS     : 1;
  QUEUE       : 3;
  CONFIG      : 2;
  RETURN_DEPTH : 2;

  -- Deliberate faults, 0 in the delivered model.  The first lets a slice
  -- apply a commit as it enters the config queue, ahead of key writes still
  -- waiting there.  The second lets the top accept a round-key write for the
  -- window's own domain after the commit has been accepted.
  FAULT_COMMIT_UNORDERED     : 0;
  FAULT_WRITE_BEHIND_COMMIT  : 0;

  PARK_LIMIT  : QUEUE - SLICES * CREDITS;

type
  SliceId   : 0..SLICES-1;
  DomainId  : 0..DOMAINS-1;
  HoldId    : 0..HOLD-1;
  RoundId   : 0..ROUNDS-1;
  Gen       : 0..REKEYS;
  Code      : enum { PASS, REVOKED };
  TopWindow : enum { CLOSED, OPEN, PENDING };
  Firmware  : enum { IDLE, WRITING };

  Token : record
    index  : HoldId;
    domain : DomainId;
    stale  : boolean;
  end;

  Slot : record
    full     : boolean;
    index    : HoldId;
    domain   : DomainId;
    stale    : boolean;
    progress : 0..ROUNDS;
    keyGen   : Gen;
  end;

  ReturnMessage : record
    replay : boolean;
    index  : HoldId;
    domain : DomainId;
    code   : Code;
  end;

  ConfigMessage : record
    commit : boolean;
    domain : DomainId;
    round  : RoundId;
    gen    : Gen;
  end;

  ReplayEntry : record
    index    : HoldId;
    domain   : DomainId;
    returned : boolean;
    source   : SliceId;
  end;

  Status : record
    valid  : boolean;
    done   : boolean;
    killed : boolean;
    domain : DomainId;
    code   : Code;
  end;

var
  -- top: hold buffer, status array, ingress and release
  status       : array [HoldId] of Status;
  head         : HoldId;
  tail         : HoldId;
  held         : 0..HOLD;
  dispatchNext : HoldId;
  waiting      : 0..HOLD;
  stageValid   : boolean;
  stageIndex   : HoldId;
  stageDomain  : DomainId;
  stageCode    : Code;
  outValid     : boolean;
  outIndex     : HoldId;
  outCode      : Code;

  -- top: distributor credits and replay queue
  injectCredit : array [SliceId] of 0..INJECT;
  replayQueue  : array [0..QUEUE-1] of ReplayEntry;
  replayCount  : 0..QUEUE;

  -- top: rekey window
  window       : TopWindow;
  windowDomain : DomainId;
  sliceClosed  : array [SliceId] of boolean;

  -- links between top and slices
  link         : array [SliceId] of array [0..INJECT-1] of Token;
  linkCount    : array [SliceId] of 0..INJECT;
  returns      : array [SliceId] of array [0..RETURN_DEPTH-1] of ReturnMessage;
  returnCount  : array [SliceId] of 0..RETURN_DEPTH;
  config       : array [SliceId] of array [0..CONFIG-1] of ConfigMessage;
  configCount  : array [SliceId] of 0..CONFIG;
  closePulse   : array [SliceId] of boolean;

  -- slices
  ring         : array [SliceId] of array [0..RING_SLOTS-1] of Slot;
  replayCredit : array [SliceId] of 0..CREDITS;
  sliceOpen    : array [SliceId] of boolean;
  sliceDomain  : array [SliceId] of DomainId;
  keyMemory    : array [SliceId] of array [DomainId] of array [RoundId] of Gen;
  committed    : array [SliceId] of array [DomainId] of Gen;

  -- firmware on the register ring
  firmware     : Firmware;
  fwDomain     : DomainId;
  fwRound      : 0..ROUNDS;
  fwGen        : Gen;
  rekeys       : 0..REKEYS;
  bumps        : 0..BUMPS;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

function next_hold(i : HoldId) : HoldId;
begin
  if i = HOLD - 1 then return 0; else return i + 1; end;
end;

function under_window(d : DomainId) : boolean;
begin
  return window != CLOSED & windowDomain = d;
end;

function in_ingress(i : HoldId) : boolean;
var p : HoldId;
begin
  p := dispatchNext;
  for n : 1..HOLD do
    if n <= waiting & p = i then return true; end;
    p := next_hold(p);
  end;
  return false;
end;

function parked_count() : 0..QUEUE;
var n : 0..QUEUE;
begin
  n := 0;
  for q : 0..QUEUE-1 do
    if q < replayCount then
      if !replayQueue[q].returned then n := n + 1; end;
    end;
  end;
  return n;
end;

-- copies of the token of hold index i anywhere between dispatch and return
function copies(i : HoldId) : 0..HOLD*8;
var n : 0..HOLD*8;
begin
  n := 0;
  if in_ingress(i) then n := n + 1; end;
  for q : 0..QUEUE-1 do
    if q < replayCount then
      if replayQueue[q].index = i then n := n + 1; end;
    end;
  end;
  for s : SliceId do
    for k : 0..INJECT-1 do
      if k < linkCount[s] then
        if link[s][k].index = i then n := n + 1; end;
      end;
    end;
    for k : 0..RING_SLOTS-1 do
      if ring[s][k].full then
        if ring[s][k].index = i then n := n + 1; end;
      end;
    end;
    for k : 0..RETURN_DEPTH-1 do
      if k < returnCount[s] then
        if returns[s][k].index = i then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- replay credits of slice s held by tokens on its return link or in the queue
function replay_credits_out(s : SliceId) : 0..QUEUE+RETURN_DEPTH;
var n : 0..QUEUE+RETURN_DEPTH;
begin
  n := 0;
  for q : 0..QUEUE-1 do
    if q < replayCount then
      if replayQueue[q].returned then
        if replayQueue[q].source = s then n := n + 1; end;
      end;
    end;
  end;
  for k : 0..RETURN_DEPTH-1 do
    if k < returnCount[s] then
      if returns[s][k].replay then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure clear_slot(s : SliceId; k : 0..RING_SLOTS-1);
begin
  ring[s][k].full := false;
  undefine ring[s][k].index;
  undefine ring[s][k].domain;
  undefine ring[s][k].stale;
  undefine ring[s][k].progress;
  undefine ring[s][k].keyGen;
end;

procedure send_return(s : SliceId; message : ReturnMessage);
begin
  if returnCount[s] = RETURN_DEPTH then
    error "return link overflow";
  end;
  returns[s][returnCount[s]] := message;
  returnCount[s] := returnCount[s] + 1;
end;

procedure pop_return(s : SliceId);
begin
  for k : 0..RETURN_DEPTH-2 do
    returns[s][k] := returns[s][k+1];
  end;
  undefine returns[s][RETURN_DEPTH-1];
  returnCount[s] := returnCount[s] - 1;
end;

procedure pop_config(s : SliceId);
begin
  for k : 0..CONFIG-2 do
    config[s][k] := config[s][k+1];
  end;
  undefine config[s][CONFIG-1];
  configCount[s] := configCount[s] - 1;
end;

procedure pop_replay();
begin
  for q : 0..QUEUE-2 do
    replayQueue[q] := replayQueue[q+1];
  end;
  undefine replayQueue[QUEUE-1];
  replayCount := replayCount - 1;
end;

procedure push_replay(entry : ReplayEntry);
begin
  if replayCount = QUEUE then
    error "replay queue overflow";
  end;
  replayQueue[replayCount] := entry;
  replayCount := replayCount + 1;
end;

procedure push_link(s : SliceId; i : HoldId; d : DomainId);
begin
  if injectCredit[s] = 0 | linkCount[s] = INJECT then
    error "dispatch without an inject credit";
  end;
  injectCredit[s] := injectCredit[s] - 1;
  link[s][linkCount[s]].index := i;
  link[s][linkCount[s]].domain := d;
  link[s][linkCount[s]].stale := sliceOpen[s] & sliceDomain[s] = d;
  linkCount[s] := linkCount[s] + 1;
end;

-- Slice window close: every stale mark of the domain is cleared and stale
-- tokens restart from B0 in their own slots.
procedure slice_close(s : SliceId; d : DomainId; g : Gen);
begin
  if !sliceOpen[s] | sliceDomain[s] != d then
    error "commit reaches a slice whose window is not open for its domain";
  end;
  committed[s][d] := g;
  sliceOpen[s] := false;
  undefine sliceDomain[s];
  for k : 0..RING_SLOTS-1 do
    if ring[s][k].full then
      if ring[s][k].stale then
        ring[s][k].stale := false;
        ring[s][k].progress := 0;
        undefine ring[s][k].keyGen;
      end;
    end;
  end;
  for k : 0..INJECT-1 do
    if k < linkCount[s] then
      link[s][k].stale := false;
    end;
  end;
  if closePulse[s] then
    error "second close report before the first was taken";
  end;
  closePulse[s] := true;
end;

-- A config message enters a slice's ordered queue.  A round-key write opens
-- the slice window and marks every token of its domain before it can land.
procedure config_enter(s : SliceId; message : ConfigMessage);
begin
  if !message.commit then
    if !sliceOpen[s] then
      sliceOpen[s] := true;
      sliceDomain[s] := message.domain;
      for k : 0..RING_SLOTS-1 do
        if ring[s][k].full then
          if ring[s][k].domain = message.domain then
            ring[s][k].stale := true;
            undefine ring[s][k].progress;
            undefine ring[s][k].keyGen;
          end;
        end;
      end;
      for k : 0..INJECT-1 do
        if k < linkCount[s] then
          if link[s][k].domain = message.domain then
            link[s][k].stale := true;
          end;
        end;
      end;
    elsif sliceDomain[s] != message.domain then
      error "round-key write for a second domain reaches a slice";
    end;
  end;
  if message.commit & FAULT_COMMIT_UNORDERED = 1 then
    slice_close(s, message.domain, message.gen);
  else
    if configCount[s] = CONFIG then
      error "config queue overflow";
    end;
    config[s][configCount[s]] := message;
    configCount[s] := configCount[s] + 1;
  end;
end;

function config_room() : boolean;
begin
  return forall s : SliceId do configCount[s] < CONFIG end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for i : HoldId do
    status[i].valid := false;
    status[i].done := false;
    status[i].killed := false;
    undefine status[i].domain;
    undefine status[i].code;
  end;
  head := 0;
  tail := 0;
  held := 0;
  dispatchNext := 0;
  waiting := 0;
  stageValid := false;
  undefine stageIndex;
  undefine stageDomain;
  undefine stageCode;
  outValid := false;
  undefine outIndex;
  undefine outCode;

  undefine replayQueue;
  replayCount := 0;
  window := CLOSED;
  undefine windowDomain;

  for s : SliceId do
    injectCredit[s] := INJECT;
    undefine link[s];
    linkCount[s] := 0;
    undefine returns[s];
    returnCount[s] := 0;
    undefine config[s];
    configCount[s] := 0;
    closePulse[s] := false;
    sliceClosed[s] := false;
    for k : 0..RING_SLOTS-1 do
      clear_slot(s, k);
    end;
    replayCredit[s] := CREDITS;
    sliceOpen[s] := false;
    undefine sliceDomain[s];
    for d : DomainId do
      committed[s][d] := 0;
      for r : RoundId do
        keyMemory[s][d][r] := 0;
      end;
    end;
  end;

  firmware := IDLE;
  undefine fwDomain;
  undefine fwRound;
  undefine fwGen;
  for d : DomainId do
  end;
  rekeys := 0;
  bumps := 0;
end;

-- ----------------------------------------------------------------------------
-- Ingress and hold-index allocation
-- ----------------------------------------------------------------------------

ruleset d : DomainId do
  rule "request arrives"
    held < HOLD
  ==>
  begin
    if status[tail].valid | copies(tail) != 0 then
      error "hold index allocated while still owned";
    end;
    status[tail].valid := true;
    status[tail].done := false;
    status[tail].killed := false;
    status[tail].domain := d;
    undefine status[tail].code;
    tail := next_hold(tail);
    held := held + 1;
    waiting := waiting + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Distributor
-- ----------------------------------------------------------------------------

ruleset s : SliceId do
  rule "dispatch replay head"
    replayCount > 0 & injectCredit[s] > 0 & !under_window(replayQueue[0].domain)
  ==>
  var entry : ReplayEntry;
  begin
    entry := replayQueue[0];
    pop_replay();
    if entry.returned then
      if replayCredit[entry.source] = CREDITS then
        error "replay credit returned to a slice that holds all of its credits";
      end;
      replayCredit[entry.source] := replayCredit[entry.source] + 1;
    end;
    push_link(s, entry.index, entry.domain);
  end;

  rule "dispatch new request"
    waiting > 0 & injectCredit[s] > 0 & !under_window(status[dispatchNext].domain)
    & (replayCount = 0 | under_window(replayQueue[0].domain))
  ==>
  begin
    push_link(s, dispatchNext, status[dispatchNext].domain);
    dispatchNext := next_hold(dispatchNext);
    waiting := waiting - 1;
  end;
endruleset;

rule "park new request"
  waiting > 0 & under_window(status[dispatchNext].domain) & parked_count() < PARK_LIMIT
==>
var entry : ReplayEntry;
begin
  entry.index := dispatchNext;
  entry.domain := status[dispatchNext].domain;
  entry.returned := false;
  undefine entry.source;
  push_replay(entry);
  dispatchNext := next_hold(dispatchNext);
  waiting := waiting - 1;
end;

-- ----------------------------------------------------------------------------
-- Slice: inject, rounds, verdict, wrap
-- ----------------------------------------------------------------------------

ruleset s : SliceId; k : 0..RING_SLOTS-1 do
  rule "inject"
    linkCount[s] > 0 & !ring[s][k].full
    & forall j : 0..RING_SLOTS-1 do j < k -> ring[s][j].full end
  ==>
  begin
    ring[s][k].full := true;
    ring[s][k].index := link[s][0].index;
    ring[s][k].domain := link[s][0].domain;
    ring[s][k].stale := link[s][0].stale;
    if link[s][0].stale then
      undefine ring[s][k].progress;
    else
      ring[s][k].progress := 0;
    end;
    undefine ring[s][k].keyGen;
    for j : 0..INJECT-1 do
      if j < INJECT - 1 then link[s][j] := link[s][j+1]; end;
    end;
    undefine link[s][INJECT-1];
    linkCount[s] := linkCount[s] - 1;
    injectCredit[s] := injectCredit[s] + 1;
  end;

  rule "round key read"
    ring[s][k].full & !ring[s][k].stale & ring[s][k].progress < ROUNDS
  ==>
  var g : Gen;
  begin
    g := keyMemory[s][ring[s][k].domain][ring[s][k].progress];
    if ring[s][k].progress = 0 then
      ring[s][k].keyGen := g;
    elsif ring[s][k].keyGen != g then
      error "token computed with round keys of two generations";
    end;
    ring[s][k].progress := ring[s][k].progress + 1;
  end;

  rule "verdict"
    ring[s][k].full & !ring[s][k].stale & ring[s][k].progress = ROUNDS
  ==>
  var message : ReturnMessage;
      d : DomainId;
      i : HoldId;
  begin
    d := ring[s][k].domain;
    i := ring[s][k].index;
    if ring[s][k].keyGen != committed[s][d] then
      error "verdict computed with a key set that is not committed";
    end;
    message.replay := false;
    message.index := i;
    message.domain := d;
    message.code := PASS;
    send_return(s, message);
    clear_slot(s, k);
  end;

  rule "stale token returns at the wrap"
    ring[s][k].full & ring[s][k].stale
    & sliceOpen[s] & sliceDomain[s] = ring[s][k].domain & replayCredit[s] > 0
  ==>
  var message : ReturnMessage;
  begin
    message.replay := true;
    message.index := ring[s][k].index;
    message.domain := ring[s][k].domain;
    undefine message.code;
    send_return(s, message);
    replayCredit[s] := replayCredit[s] - 1;
    clear_slot(s, k);
  end;

  rule "stale token restarts at the wrap"
    ring[s][k].full & ring[s][k].stale
    & !(sliceOpen[s] & sliceDomain[s] = ring[s][k].domain)
  ==>
  begin
    ring[s][k].stale := false;
    ring[s][k].progress := 0;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Slice: ordered config queue
-- ----------------------------------------------------------------------------

ruleset s : SliceId do
  rule "key write lands"
    configCount[s] > 0 & !config[s][0].commit
  ==>
  var message : ConfigMessage;
  begin
    message := config[s][0];
    if !sliceOpen[s] | sliceDomain[s] != message.domain then
      error "key write lands outside its window";
    end;
    keyMemory[s][message.domain][message.round] := message.gen;
    pop_config(s);
  end;

  rule "commit reaches the head"
    configCount[s] > 0 & config[s][0].commit
  ==>
  var message : ConfigMessage;
  begin
    message := config[s][0];
    pop_config(s);
    slice_close(s, message.domain, message.gen);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Top: return links and close reports
-- ----------------------------------------------------------------------------

ruleset s : SliceId do
  rule "return message reaches the top"
    returnCount[s] > 0
  ==>
  var message : ReturnMessage;
      entry : ReplayEntry;
      i : HoldId;
  begin
    message := returns[s][0];
    pop_return(s);
    i := message.index;
    if !status[i].valid | status[i].done then
      error "return for a hold index that is not in flight";
    end;
    if status[i].domain != message.domain then
      error "return carries another request's domain";
    end;
    if message.replay then
      entry.index := i;
      entry.domain := message.domain;
      entry.returned := true;
      entry.source := s;
      push_replay(entry);
    else
      status[i].done := true;
      status[i].code := message.code;
    end;
  end;

  rule "close report reaches the top"
    closePulse[s]
  ==>
  begin
    closePulse[s] := false;
    if window != PENDING | sliceClosed[s] then
      error "close report that the top does not expect";
    end;
    sliceClosed[s] := true;
    if forall j : SliceId do sliceClosed[j] end then
      window := CLOSED;
      undefine windowDomain;
      for j : SliceId do
        sliceClosed[j] := false;
      end;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Firmware: rekey and epoch writes
-- ----------------------------------------------------------------------------

ruleset d : DomainId do
  rule "firmware starts a rekey"
    firmware = IDLE & rekeys < REKEYS
  ==>
  begin
    rekeys := rekeys + 1;
    firmware := WRITING;
    fwDomain := d;
    fwRound := 0;
    fwGen := rekeys;
  end;
endruleset;

-- A refused write leaves the top unchanged, so firmware simply retries and
-- the refusal is modelled by the guard.
rule "round-key write accepted"
  firmware = WRITING & fwRound < ROUNDS & config_room()
  & (window = CLOSED
     | (window = OPEN & windowDomain = fwDomain)
     | (window = PENDING & windowDomain = fwDomain & FAULT_WRITE_BEHIND_COMMIT = 1))
==>
var message : ConfigMessage;
begin
  if window = CLOSED then
    window := OPEN;
    windowDomain := fwDomain;
  end;
  message.commit := false;
  message.domain := fwDomain;
  message.round := fwRound;
  message.gen := fwGen;
  for s : SliceId do
    config_enter(s, message);
  end;
  fwRound := fwRound + 1;
end;

rule "commit accepted"
  firmware = WRITING & fwRound = ROUNDS & config_room()
  & window = OPEN & windowDomain = fwDomain
==>
var message : ConfigMessage;
begin
  window := PENDING;
  message.commit := true;
  message.domain := fwDomain;
  undefine message.round;
  message.gen := fwGen;
  for s : SliceId do
    config_enter(s, message);
  end;
  firmware := IDLE;
  undefine fwDomain;
  undefine fwRound;
  undefine fwGen;
end;

ruleset d : DomainId do
  rule "epoch write kills held requests"
    bumps < BUMPS
  ==>
  begin
    bumps := bumps + 1;
    if stageValid then
      if stageDomain = d then
        stageCode := REVOKED;
      end;
    end;
    for i : HoldId do
      if status[i].valid then
        if status[i].domain = d then
          status[i].killed := true;
        end;
      end;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Release in request order
-- ----------------------------------------------------------------------------

-- The head entry passes one release stage before the output register.  An
-- epoch write compares its domain with that stage as well as the status array.
rule "read head verdict"
  !stageValid & status[head].valid & status[head].done
==>
begin
  stageValid := true;
  stageIndex := head;
  stageDomain := status[head].domain;
  if status[head].killed then
    stageCode := REVOKED;
  else
    stageCode := status[head].code;
  end;
  head := next_hold(head);
end;

rule "present verdict"
  stageValid & !outValid
==>
begin
  if status[stageIndex].killed & stageCode != REVOKED then
    error "killed request presented without the revoked code";
  end;
  outValid := true;
  outIndex := stageIndex;
  outCode := stageCode;
  stageValid := false;
  undefine stageIndex;
  undefine stageDomain;
  undefine stageCode;
end;

rule "verdict accepted"
  outValid
==>
begin
  if copies(outIndex) != 0 then
    error "hold index released while its token is in flight";
  end;
  status[outIndex].valid := false;
  status[outIndex].done := false;
  status[outIndex].killed := false;
  undefine status[outIndex].domain;
  undefine status[outIndex].code;
  held := held - 1;
  outValid := false;
  undefine outIndex;
  undefine outCode;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every held token has exactly one copy"
  forall i : HoldId do
    copies(i) = ((status[i].valid & !status[i].done) ? 1 : 0)
  end;

invariant "returned tokens fit their reserved replay entries"
  forall s : SliceId do
    replay_credits_out(s) + replayCredit[s] = CREDITS
  end;

invariant "no computing token of a domain under its slice window"
  forall s : SliceId do
    forall k : 0..RING_SLOTS-1 do
      (ring[s][k].full & sliceOpen[s]) ->
        (ring[s][k].domain != sliceDomain[s] | ring[s][k].stale)
    end
  end;

liveness "every held request can be released and the window closed"
  held = 0 & window = CLOSED & firmware = IDLE;
