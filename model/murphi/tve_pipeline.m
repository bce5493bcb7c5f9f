-- ============================================================================
-- tve_pipeline.m
-- TVE slice ring and top replay path, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switches
-- ----------------------------------------------------------------------------

const
  STAGES        : 2;
  SLOTS         : 2 * STAGES;
  KEY_ROUNDS    : 2 * STAGES;
  DOMAINS       : 2;
  HOLD          : 3;
  INJECT_DEPTH  : 2;
  CREDITS       : 2;
  LINKS         : 2;
  QUEUE         : LINKS * CREDITS + 1;
  PARK_LIMIT    : QUEUE - LINKS * CREDITS;
  CONFIG        : 2;
  VERDICT_FIFO  : 4;
  REKEYS        : 2;
  BEATS         : 4;

  -- Deliberate faults, 0 in the delivered model.  The first applies a commit
  -- as soon as it enters the config queue.  The second gives each return
  -- link a single staging register.  The third lets the top accept a
  -- round-key write of the window's own domain after its commit.
  FAULT_COMMIT_UNORDERED     : 0;
  FAULT_SINGLE_STAGING       : 0;
  FAULT_WRITE_BEHIND_COMMIT  : 0;

  STAGING       : (FAULT_SINGLE_STAGING = 1) ? 1 : 2;

type
  Position  : 0..SLOTS-1;
  DomainId  : 0..DOMAINS-1;
  HoldId    : 0..HOLD-1;
  LinkId    : 0..LINKS-1;
  RoundId   : 0..KEY_ROUNDS-1;
  Gen       : 0..REKEYS;
  TopWindow : enum { CLOSED, OPEN, PENDING };

  -- ring registers and side-table entry of one slot
  Slot : record
    full   : boolean;
    index  : HoldId;
    domain : DomainId;
    pass   : 1..4;
    stale  : boolean;
    keyGen : Gen;
  end;

  Token : record
    index  : HoldId;
    domain : DomainId;
    stale  : boolean;
  end;

  ConfigMessage : record
    commit : boolean;
    domain : DomainId;
    round  : RoundId;
    gen    : Gen;
  end;

  Staging : record
    beats  : 0..BEATS;
    index  : HoldId;
    domain : DomainId;
  end;

  ReplayEntry : record
    index    : HoldId;
    domain   : DomainId;
    returned : boolean;
    source   : LinkId;
  end;

  Status : record
    valid  : boolean;
    done   : boolean;
    domain : DomainId;
  end;

var
  -- slice 0, modelled slot by slot
  ring         : array [Position] of Slot;
  inject       : array [0..INJECT_DEPTH-1] of Token;
  injectCount  : 0..INJECT_DEPTH;
  config       : array [0..CONFIG-1] of ConfigMessage;
  configCount  : 0..CONFIG;
  sliceOpen    : boolean;
  sliceDomain  : DomainId;
  keyMemory    : array [DomainId] of array [RoundId] of Gen;
  committed    : array [DomainId] of Gen;
  verdicts     : array [0..VERDICT_FIFO-1] of HoldId;
  verdictCount : 0..VERDICT_FIFO;
  sending      : 0..BEATS;
  sendIndex    : HoldId;
  sendDomain   : DomainId;

  -- slice 1, modelled at its ports
  other        : array [0..INJECT_DEPTH-1] of Token;
  otherCount   : 0..INJECT_DEPTH;
  otherOpen    : boolean;
  otherDomain  : DomainId;
  otherCommit  : boolean;
  otherSending : 0..BEATS;
  otherIndex   : HoldId;
  otherDom     : DomainId;

  -- per-link state at the top
  replayCredit : array [LinkId] of 0..CREDITS;
  injectCredit : array [LinkId] of 0..INJECT_DEPTH;
  dispatchBusy : array [LinkId] of 0..BEATS-1;
  staging      : array [LinkId] of array [0..STAGING-1] of Staging;
  closed       : array [LinkId] of boolean;

  -- top
  status       : array [HoldId] of Status;
  head         : HoldId;
  tail         : HoldId;
  held         : 0..HOLD;
  dispatchNext : HoldId;
  waiting      : 0..HOLD;
  replayQueue  : array [0..QUEUE-1] of ReplayEntry;
  replayCount  : 0..QUEUE;
  writeTurn    : LinkId;
  dispatchTurn : LinkId;
  window       : TopWindow;
  windowDomain : DomainId;

  -- firmware
  writing      : boolean;
  fwDomain     : DomainId;
  fwRound      : 0..KEY_ROUNDS;
  fwGen        : Gen;
  rekeys       : 0..REKEYS;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

function next_hold(i : HoldId) : HoldId;
begin
  if i = HOLD - 1 then return 0; else return i + 1; end;
end;

function next_link(l : LinkId) : LinkId;
begin
  if l = LINKS - 1 then return 0; else return l + 1; end;
end;

function under_window(d : DomainId) : boolean;
begin
  return window != CLOSED & windowDomain = d;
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

function staging_complete(l : LinkId) : boolean;
begin
  return exists e : 0..STAGING-1 do staging[l][e].beats = BEATS end;
end;

function idle_slots(except : Position) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for p : Position do
    if p != except then
      if !ring[p].full then
        n := n + 1;
      elsif ring[p].stale then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function copies(i : HoldId) : 0..16;
var n : 0..16;
begin
  n := 0;
  if waiting > 0 then
    for k : 0..HOLD-1 do
      if k < waiting then
        if (dispatchNext + k) % HOLD = i then n := n + 1; end;
      end;
    end;
  end;
  for p : Position do
    if ring[p].full then
      if ring[p].index = i then n := n + 1; end;
    end;
  end;
  for k : 0..INJECT_DEPTH-1 do
    if k < injectCount then
      if inject[k].index = i then n := n + 1; end;
    end;
    if k < otherCount then
      if other[k].index = i then n := n + 1; end;
    end;
  end;
  for k : 0..VERDICT_FIFO-1 do
    if k < verdictCount then
      if verdicts[k] = i then n := n + 1; end;
    end;
  end;
  -- a replay token counts at its staging register from beat 0 on
  if sending = BEATS then
    if sendIndex = i then n := n + 1; end;
  end;
  for l : LinkId do
    for e : 0..STAGING-1 do
      if staging[l][e].beats > 0 then
        if staging[l][e].index = i then n := n + 1; end;
      end;
    end;
  end;
  for q : 0..QUEUE-1 do
    if q < replayCount then
      if replayQueue[q].index = i then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure clear_slot(p : Position);
begin
  ring[p].full := false;
  undefine ring[p].index;
  undefine ring[p].domain;
  undefine ring[p].pass;
  undefine ring[p].stale;
  undefine ring[p].keyGen;
end;

procedure push_replay(entry : ReplayEntry);
begin
  if replayCount = QUEUE then
    error "replay queue overflow";
  end;
  replayQueue[replayCount] := entry;
  replayCount := replayCount + 1;
end;

-- A return beat from link l: beat 0 takes a free staging register, the
-- other beats fill the register that beat 0 took.
procedure replay_beat(l : LinkId; beat : 0..BEATS-1; i : HoldId; d : DomainId);
var found : boolean;
begin
  found := false;
  if beat = 0 then
    for e : 0..STAGING-1 do
      if !found & staging[l][e].beats = 0 then
        staging[l][e].beats := 1;
        staging[l][e].index := i;
        staging[l][e].domain := d;
        found := true;
      end;
    end;
    if !found then
      error "replay beat 0 overwrites a staged token";
    end;
  else
    for e : 0..STAGING-1 do
      if !found & staging[l][e].beats = beat then
        if staging[l][e].index != i then
          error "replay beat joins another token";
        end;
        staging[l][e].beats := beat + 1;
        found := true;
      end;
    end;
    if !found then
      error "replay beat without its beat 0";
    end;
  end;
end;

procedure verdict_beat(i : HoldId);
begin
  if !status[i].valid | status[i].done then
    error "verdict for a hold index that is not in flight";
  end;
  status[i].done := true;
end;

-- Slice window close at slice 0.  Marks in the inject buffer are cleared;
-- tokens in the ring keep their mark and restart at their next wrap.
procedure slice_close(d : DomainId; g : Gen);
begin
  if !sliceOpen | sliceDomain != d then
    error "commit reaches slice 0 without its window";
  end;
  committed[d] := g;
  sliceOpen := false;
  undefine sliceDomain;
  for k : 0..INJECT_DEPTH-1 do
    if k < injectCount then
      inject[k].stale := false;
    end;
  end;
  if closed[0] then
    error "second close report from slice 0";
  end;
  closed[0] := true;
end;

procedure config_enter(message : ConfigMessage);
begin
  if !message.commit then
    if !sliceOpen then
      sliceOpen := true;
      sliceDomain := message.domain;
      for p : Position do
        if ring[p].full then
          if ring[p].domain = message.domain & !ring[p].stale then
            ring[p].stale := true;
            undefine ring[p].pass;
            undefine ring[p].keyGen;
          end;
        end;
      end;
      for k : 0..INJECT_DEPTH-1 do
        if k < injectCount then
          if inject[k].domain = message.domain then
            inject[k].stale := true;
          end;
        end;
      end;
    elsif sliceDomain != message.domain then
      error "round-key write for a second domain reaches slice 0";
    end;
    if !otherOpen then
      otherOpen := true;
      otherDomain := message.domain;
      for k : 0..INJECT_DEPTH-1 do
        if k < otherCount then
          if other[k].domain = message.domain then
            other[k].stale := true;
          end;
        end;
      end;
    elsif otherDomain != message.domain then
      error "round-key write for a second domain reaches slice 1";
    end;
  else
    if otherCommit | !otherOpen then
      error "commit reaches slice 1 without its window";
    end;
    otherCommit := true;
  end;
  if message.commit & FAULT_COMMIT_UNORDERED = 1 then
    slice_close(message.domain, message.gen);
  else
    if configCount = CONFIG then
      error "config queue overflow";
    end;
    config[configCount] := message;
    configCount := configCount + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for p : Position do
    clear_slot(p);
  end;
  undefine inject;
  injectCount := 0;
  undefine config;
  configCount := 0;
  sliceOpen := false;
  undefine sliceDomain;
  for d : DomainId do
    committed[d] := 0;
    for r : RoundId do
      keyMemory[d][r] := 0;
    end;
  end;
  undefine verdicts;
  verdictCount := 0;
  sending := 0;
  undefine sendIndex;
  undefine sendDomain;

  undefine other;
  otherCount := 0;
  otherOpen := false;
  undefine otherDomain;
  otherCommit := false;
  otherSending := 0;
  undefine otherIndex;
  undefine otherDom;

  for l : LinkId do
    replayCredit[l] := CREDITS;
    injectCredit[l] := INJECT_DEPTH;
    dispatchBusy[l] := 0;
    closed[l] := false;
    for e : 0..STAGING-1 do
      staging[l][e].beats := 0;
      undefine staging[l][e].index;
      undefine staging[l][e].domain;
    end;
  end;

  for i : HoldId do
    status[i].valid := false;
    status[i].done := false;
    undefine status[i].domain;
  end;
  head := 0;
  tail := 0;
  held := 0;
  dispatchNext := 0;
  waiting := 0;
  undefine replayQueue;
  replayCount := 0;
  writeTurn := 0;
  dispatchTurn := 0;
  window := CLOSED;
  undefine windowDomain;

  writing := false;
  undefine fwDomain;
  undefine fwRound;
  undefine fwGen;
  rekeys := 0;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- request: DOMAINS means no request this cycle.
-- command: 0 nothing, 1 next key command, 2 start a rekey of domain 0.
-- Domain 1 is never rekeyed here; its tokens keep stage memories busy.
-- action:  what slice 1 does at its return port (0 nothing, 1 verdict,
--          2 replay, 3 close report).
ruleset request : 0..DOMAINS; command : 0..2; action : 0..3 do
  rule "cycle"
    (request = DOMAINS | held < HOLD)
    & (command != 1 | writing)
    & (command < 2 | (!writing & rekeys < REKEYS))
    & (action != 1 | (otherSending = 0 & otherCount > 0 & !other[0].stale))
    & (action != 2 | (otherSending = 0 & otherCount > 0 & other[0].stale
                      & otherOpen & replayCredit[1] > 0))
    & (action != 3 | (otherCommit & !closed[1] & otherSending = 0))
  ==>
  var wrapping    : Slot;
      landed      : boolean;
      message     : ConfigMessage;
      round       : RoundId;
      entry       : ReplayEntry;
      token       : Token;
      l           : LinkId;
      chosen      : boolean;
      wantPark    : boolean;
      accepted    : boolean;
      d           : DomainId;
  begin
    -- stage memories: a computing slot reads its round key, an idle cycle
    -- lets the head write of that stage land
    landed := false;
    for k : 0..STAGES-1 do
      if ring[2*k].full & !ring[2*k].stale then
        round := k + STAGES * ((ring[2*k].pass - 1) % 2);
        d := ring[2*k].domain;
        if k = 0 & (ring[0].pass = 1 | ring[0].pass = 3) then
          if ring[0].pass = 1 then
            ring[0].keyGen := keyMemory[d][round];
          elsif ring[0].keyGen != keyMemory[d][round] then
            error "token computed with round keys of two generations";
          end;
        elsif ring[2*k].keyGen != keyMemory[d][round] then
          error "token computed with round keys of two generations";
        end;
      elsif configCount > 0 & !landed then
        if !config[0].commit & config[0].round % STAGES = k then
          if !sliceOpen | sliceDomain != config[0].domain then
            error "key write lands outside its window";
          end;
          keyMemory[config[0].domain][config[0].round] := config[0].gen;
          landed := true;
        end;
      end;
    end;

    -- config queue head: a landed write leaves, a commit closes the window
    if landed then
      for q : 0..CONFIG-2 do
        config[q] := config[q+1];
      end;
      undefine config[CONFIG-1];
      configCount := configCount - 1;
    elsif configCount > 0 then
      if config[0].commit then
        message := config[0];
        for q : 0..CONFIG-2 do
          config[q] := config[q+1];
        end;
        undefine config[CONFIG-1];
        configCount := configCount - 1;
        slice_close(message.domain, message.gen);
      end;
    end;

    -- replay queue write port: one token a cycle, round robin over links
    -- whose staging register was complete at the start of the cycle, returned
    -- tokens ahead of a parked request.  A register written out in this cycle
    -- can take a new beat 0 in the same cycle.
    wantPark := waiting > 0 & under_window(status[dispatchNext].domain);
    chosen := false;
    l := writeTurn;
    for n : 0..LINKS-1 do
      if !chosen & staging_complete(l) then
        for e : 0..STAGING-1 do
          if !chosen & staging[l][e].beats = BEATS then
            entry.index := staging[l][e].index;
            entry.domain := staging[l][e].domain;
            entry.returned := true;
            entry.source := l;
            push_replay(entry);
            staging[l][e].beats := 0;
            undefine staging[l][e].index;
            undefine staging[l][e].domain;
            chosen := true;
          end;
        end;
        writeTurn := next_link(l);
      end;
      l := next_link(l);
    end;
    if !chosen & wantPark & parked_count() < PARK_LIMIT then
      entry.index := dispatchNext;
      entry.domain := status[dispatchNext].domain;
      entry.returned := false;
      undefine entry.source;
      push_replay(entry);
      dispatchNext := next_hold(dispatchNext);
      waiting := waiting - 1;
    end;

    -- return link of slice 0: replay beats, then queued verdicts
    if sending > 0 then
      replay_beat(0, BEATS - sending, sendIndex, sendDomain);
      sending := sending - 1;
      if sending = 0 then
        undefine sendIndex;
        undefine sendDomain;
      end;
    elsif verdictCount > 0 then
      verdict_beat(verdicts[0]);
      for q : 0..VERDICT_FIFO-2 do
        if q + 1 < verdictCount then
          verdicts[q] := verdicts[q+1];
        else
          undefine verdicts[q];
        end;
      end;
      undefine verdicts[VERDICT_FIFO-1];
      verdictCount := verdictCount - 1;
    end;

    -- wrap from the last stage to stage 0
    wrapping := ring[SLOTS-1];
    if wrapping.full then
      if wrapping.stale then
        if sliceOpen & sliceDomain = wrapping.domain then
          if replayCredit[0] > 0 & sending = 0 & verdictCount = 0 then
            replayCredit[0] := replayCredit[0] - 1;
            sending := BEATS;
            sendIndex := wrapping.index;
            sendDomain := wrapping.domain;
            clear_slot(SLOTS-1);
          end;
        else
          ring[SLOTS-1].stale := false;
          ring[SLOTS-1].pass := 1;
          undefine ring[SLOTS-1].keyGen;
        end;
      elsif wrapping.pass = 4 then
        if wrapping.keyGen != committed[wrapping.domain] then
          error "verdict computed with a key set that is not committed";
        end;
        if verdictCount = VERDICT_FIFO then
          error "verdict queue overflow";
        end;
        verdicts[verdictCount] := wrapping.index;
        verdictCount := verdictCount + 1;
        clear_slot(SLOTS-1);
      else
        ring[SLOTS-1].pass := wrapping.pass + 1;
      end;
    end;

    -- advance the ring
    wrapping := ring[SLOTS-1];
    for p : 1..SLOTS-1 do
      ring[SLOTS-p] := ring[SLOTS-p-1];
    end;
    ring[0] := wrapping;

    -- inject into an empty slot at stage 0, unless a pending key write
    -- would then find no idle memory cycle
    if !ring[0].full & injectCount > 0 then
      if !(configCount > 0 & !config[0].commit & idle_slots(0) = 0) then
        token := inject[0];
        for q : 0..INJECT_DEPTH-2 do
          inject[q] := inject[q+1];
        end;
        undefine inject[INJECT_DEPTH-1];
        injectCount := injectCount - 1;
        injectCredit[0] := injectCredit[0] + 1;
        ring[0].full := true;
        ring[0].index := token.index;
        ring[0].domain := token.domain;
        ring[0].stale := token.stale;
        if token.stale then
          undefine ring[0].pass;
        else
          ring[0].pass := 1;
        end;
        undefine ring[0].keyGen;
      end;
    end;

    -- slice 1 at its ports
    if otherSending > 0 then
      replay_beat(1, BEATS - otherSending, otherIndex, otherDom);
      otherSending := otherSending - 1;
      if otherSending = 0 then
        undefine otherIndex;
        undefine otherDom;
      end;
    end;
    if action = 1 | action = 2 then
      token := other[0];
      for q : 0..INJECT_DEPTH-2 do
        other[q] := other[q+1];
      end;
      undefine other[INJECT_DEPTH-1];
      otherCount := otherCount - 1;
      injectCredit[1] := injectCredit[1] + 1;
      if action = 1 then
        verdict_beat(token.index);
      else
        replayCredit[1] := replayCredit[1] - 1;
        replay_beat(1, 0, token.index, token.domain);
        otherSending := BEATS - 1;
        otherIndex := token.index;
        otherDom := token.domain;
      end;
    elsif action = 3 then
      closed[1] := true;
      otherOpen := false;
      undefine otherDomain;
      otherCommit := false;
      for k : 0..INJECT_DEPTH-1 do
        if k < otherCount then
          other[k].stale := false;
        end;
      end;
    end;

    -- top close when both slices have reported
    if window = PENDING & closed[0] & closed[1] then
      window := CLOSED;
      undefine windowDomain;
      closed[0] := false;
      closed[1] := false;
    elsif window != PENDING & (closed[0] | closed[1]) then
      error "close report that the top does not expect";
    end;

    -- distributor: replay head first, new requests otherwise, round robin
    -- over links with a credit and an idle dispatch link
    for k : LinkId do
      if dispatchBusy[k] > 0 then
        dispatchBusy[k] := dispatchBusy[k] - 1;
      end;
    end;
    chosen := false;
    l := dispatchTurn;
    for n : 0..LINKS-1 do
      if !chosen & injectCredit[l] > 0 & dispatchBusy[l] = 0 then
        if replayCount > 0 & !under_window(replayQueue[0].domain) then
          entry := replayQueue[0];
          for q : 0..QUEUE-2 do
            replayQueue[q] := replayQueue[q+1];
          end;
          undefine replayQueue[QUEUE-1];
          replayCount := replayCount - 1;
          if entry.returned then
            if replayCredit[entry.source] = CREDITS then
              error "replay credit returned twice";
            end;
            replayCredit[entry.source] := replayCredit[entry.source] + 1;
          end;
          token.index := entry.index;
          token.domain := entry.domain;
          chosen := true;
        elsif waiting > 0 & !wantPark
              & (replayCount = 0 | under_window(replayQueue[0].domain)) then
          token.index := dispatchNext;
          token.domain := status[dispatchNext].domain;
          dispatchNext := next_hold(dispatchNext);
          waiting := waiting - 1;
          chosen := true;
        end;
        if chosen then
          injectCredit[l] := injectCredit[l] - 1;
          dispatchBusy[l] := BEATS - 1;
          dispatchTurn := next_link(l);
          if l = 0 then
            token.stale := sliceOpen & sliceDomain = token.domain;
            if injectCount = INJECT_DEPTH then
              error "inject buffer overflow";
            end;
            inject[injectCount] := token;
            injectCount := injectCount + 1;
          else
            token.stale := otherOpen & otherDomain = token.domain;
            if otherCount = INJECT_DEPTH then
              error "inject buffer overflow";
            end;
            other[otherCount] := token;
            otherCount := otherCount + 1;
          end;
        end;
      end;
      l := next_link(l);
    end;

    -- release of the head verdict, verdict port always ready
    if held > 0 then
      if status[head].valid & status[head].done then
        if copies(head) != 0 then
          error "hold index released while its token is in flight";
        end;
        status[head].valid := false;
        status[head].done := false;
        undefine status[head].domain;
        head := next_hold(head);
        held := held - 1;
      end;
    end;

    -- ingress
    if request < DOMAINS then
      if status[tail].valid | copies(tail) != 0 then
        error "hold index allocated while still owned";
      end;
      status[tail].valid := true;
      status[tail].done := false;
      status[tail].domain := request;
      tail := next_hold(tail);
      held := held + 1;
      waiting := waiting + 1;
    end;

    -- firmware and the top's window rules; a refused command is retried
    if command >= 2 then
      writing := true;
      rekeys := rekeys + 1;
      fwDomain := 0;
      fwRound := 0;
      fwGen := rekeys;
    elsif command = 1 & configCount < CONFIG then
      message.domain := fwDomain;
      message.gen := fwGen;
      if fwRound < KEY_ROUNDS then
        accepted := window = CLOSED
                    | (window = OPEN & windowDomain = fwDomain)
                    | (window = PENDING & windowDomain = fwDomain
                       & FAULT_WRITE_BEHIND_COMMIT = 1);
        if accepted then
          if window = CLOSED then
            window := OPEN;
            windowDomain := fwDomain;
          end;
          message.commit := false;
          message.round := fwRound;
          config_enter(message);
          fwRound := fwRound + 1;
        end;
      elsif window = OPEN & windowDomain = fwDomain then
        window := PENDING;
        message.commit := true;
        undefine message.round;
        config_enter(message);
        writing := false;
        undefine fwDomain;
        undefine fwRound;
        undefine fwGen;
      end;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every held token has exactly one copy"
  forall i : HoldId do
    copies(i) = ((status[i].valid & !status[i].done) ? 1 : 0)
  end;

invariant "no computing token of the domain under the slice window"
  forall p : Position do
    (ring[p].full & sliceOpen) -> (ring[p].domain != sliceDomain | ring[p].stale)
  end;

liveness "every held request can be released and the window closed"
  held = 0 & window = CLOSED & !writing;
