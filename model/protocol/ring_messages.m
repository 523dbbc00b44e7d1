-- ============================================================================
-- ring_messages.m            Message protocol: credits, spill and flush
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and switches
-- ----------------------------------------------------------------------------

const
  ENGINES     : 2;       -- engine e sits in tile e
  MASTER      : 2;       -- agent number of the ring master
  QMAX        : 4;

  -- Power cycling hides a stuck spill mode from the drain property, so the
  -- drain is checked with POWER = 0 and the flush with POWER = 1.
  POWER       : 0;

  -- Bug switches are 0 by default, and each must produce a counterexample.
  BUG_NO_RELEND      : 0;  -- tile frees a given-back slot while in spill mode
  BUG_GIVEBACK_EDGE  : 0;  -- agent gives back only when a return empties it
  BUG_AGENT_TAIL     : 0;  -- agent returns its newest entry instead of the head
  BUG_CREDIT_AT_SPILL: 0;  -- credit of a spilled flit returned at the spill
  BUG_FREE_IGNORES_LENT : 0;  -- free slots counted without the lent ones
  BUG_LEND_ONE       : 0;  -- a lend field carries one slot and clears the rest
  BUG_END_AT_EJECT   : 0;  -- spill mode ends when the returned flit is ejected
  BUG_AGENT_SHORT    : 0;  -- agent FIFO one row below the credits less depth
  BUG_PWRUP_ORDER    : 0;  -- VDD_ME reset released before isolation
  BUG_RESET_KEEPS_AGENT : 0;  -- VDD_ME reset leaves the agent's return credits
  SPEC_MAILBOX_RESET : 1;  -- reset restores engine credits for the ring master
  STALE_HOLD         : 1;  -- power-up waits until flits kept across the reset are popped

type
  Agent   : 0..2;
  Engine  : 0..1;
  Seq     : 0..3;
  Count   : 0..QMAX;
  SlotIdx : 0..4;
  Stop    : 1..4;
  Power   : enum { ON, FLUSH, HELD, UP_ISO, UP_BUG };

  Flit : record
    src      : Agent;
    dst      : Agent;
    seq      : Seq;
    spilled  : boolean;
    returned : boolean;
  end;

  Slot : record
    valid : boolean;
    flit  : Flit;
  end;

  Queue : record
    count : Count;
    entry : array [0..QMAX-1] of Flit;
  end;

  SpillState : record
    count : 0..QMAX;
    lent  : 0..QMAX;
    rsend : 0..QMAX;
    acc   : array [Agent] of 0..2;
  end;

var
  pwr      : Power;
  quiet    : boolean;
  lane     : array [SlotIdx] of Slot;
  ins      : array [Stop] of Slot;
  eject    : array [Engine] of Queue;
  spill    : array [Engine] of SpillState;
  fifo     : array [Engine] of Queue;
  rc       : array [Engine] of 0..QMAX;
  mailbox  : Queue;
  stale    : Count;

  cred     : array [Agent] of array [Agent] of 0..2;
  credfly  : array [Agent] of array [Agent] of 0..2;
  lendfly  : array [Engine] of 0..QMAX;
  givefly  : array [Engine] of 0..QMAX;

  sent     : array [Agent] of array [Agent] of Seq;
  expect   : array [Agent] of array [Agent] of Seq;

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

-- engine 1 is the hot destination; engine 0 sends to it and to the master
function credits(s : Agent; d : Agent) : 0..2;
begin
  if s = 0 & d = 1 then return 2; end;
  if s = MASTER & d = 1 then return 1; end;
  if s = 0 & d = MASTER then return 1; end;
  return 0;
end;

function depth(e : Engine) : Count;
begin
  if e = 1 then return 2; end;
  return 1;
end;

function spill_rows(e : Engine) : Count;
var total : Count;
begin
  total := credits(0, e) + credits(1, e) + credits(MASTER, e);
  if BUG_AGENT_SHORT = 1 then return total - depth(e) - 1; end;
  return total;
end;

function mailbox_rows() : Count;
begin
  return credits(0, MASTER) + credits(1, MASTER);
end;

function modulus(s : Agent; d : Agent) : Seq;
begin
  if credits(s, d) = 0 then return 0; end;
  return 2 * credits(s, d) - 1;
end;

-- stop that produces lane register k, and its tile
function tile_of(k : Stop) : Engine;
begin
  if k = 1 | k = 4 then return 0; end;
  return 1;
end;

-- insertion stop for a flit of source s to destination d
function route(s : Engine; d : Agent) : Stop;
begin
  if s = 0 & d = 1 then return 1; end;
  if s = 0 then return 4; end;
  return 3;
end;

function discarding() : boolean;
begin
  return pwr = FLUSH | pwr = HELD | pwr = UP_ISO;
end;

function engine_bound(f : Flit) : boolean;
begin
  return f.dst != MASTER;
end;

function free_slots(e : Engine) : Count;
begin
  if BUG_FREE_IGNORES_LENT = 1 then
    return depth(e) - eject[e].count;
  end;
  if eject[e].count + spill[e].lent >= depth(e) then return 0; end;
  return depth(e) - eject[e].count - spill[e].lent;
end;

function next_seq(s : Agent; d : Agent; q : Seq) : Seq;
begin
  if q = modulus(s, d) then return 0; end;
  return q + 1;
end;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

procedure push(var q : Queue; f : Flit);
begin
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  for i : 0..QMAX-2 do
    q.entry[i] := q.entry[i + 1];
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure clear_slot(var s : Slot);
begin
  s.valid := false;
  undefine s.flit;
end;

-- ----------------------------------------------------------------------------
-- Accounting for the invariants
-- ----------------------------------------------------------------------------

function pair_in_flight(s : Agent; d : Agent) : 0..16;
var n : 0..16;
begin
  n := 0;
  for k : SlotIdx do
    if lane[k].valid & lane[k].flit.src = s & lane[k].flit.dst = d then n := n + 1; end;
  end;
  for k : Stop do
    if ins[k].valid & ins[k].flit.src = s & ins[k].flit.dst = d then n := n + 1; end;
  end;
  for e : Engine do
    for i : 0..QMAX-1 do
      if i < eject[e].count then
        if eject[e].entry[i].src = s & eject[e].entry[i].dst = d then n := n + 1; end;
      end;
      if i < fifo[e].count then
        if fifo[e].entry[i].src = s & fifo[e].entry[i].dst = d then n := n + 1; end;
      end;
    end;
  end;
  for i : 0..QMAX-1 do
    if i >= stale & i < mailbox.count then
      if mailbox.entry[i].src = s & mailbox.entry[i].dst = d then n := n + 1; end;
    end;
  end;
  return n;
end;

function pair_total(s : Agent; d : Agent) : 0..32;
var n : 0..32;
begin
  n := cred[s][d] + credfly[s][d] + pair_in_flight(s, d);
  if d != MASTER then n := n + spill[d].acc[s]; end;
  return n;
end;

function returned_in_flight(e : Engine) : Count;
var n : Count;
begin
  n := 0;
  for k : SlotIdx do
    if lane[k].valid & lane[k].flit.dst = e & lane[k].flit.returned then n := n + 1; end;
  end;
  return n;
end;

function outstanding(e : Engine) : 0..8;
var n : 0..8;
begin
  n := fifo[e].count;
  for k : SlotIdx do
    if lane[k].valid & lane[k].flit.dst = e & lane[k].flit.spilled then n := n + 1; end;
  end;
  for i : 0..QMAX-1 do
    if i < eject[e].count then
      if eject[e].entry[i].returned then n := n + 1; end;
    end;
  end;
  return n;
end;

function engine_idle(e : Engine) : boolean;
begin
  return eject[e].count = 0 & fifo[e].count = 0 & rc[e] = 0
       & spill[e].count = 0 & spill[e].lent = 0 & spill[e].rsend = 0
       & lendfly[e] = 0 & givefly[e] = 0
       & (forall s : Agent do spill[e].acc[s] = 0 end);
end;

function engine_at_reset(e : Engine) : boolean;
begin
  return engine_idle(e)
       & (forall s : Agent do cred[s][e] = credits(s, e) & credfly[s][e] = 0 end)
       & (forall k : SlotIdx do !(lane[k].valid & lane[k].flit.dst = e) end)
       & (forall k : Stop do !(ins[k].valid & ins[k].flit.dst = e) end);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure reset_engine_state();
begin
  for e : Engine do
    eject[e].count := 0;
    undefine eject[e].entry;
    fifo[e].count := 0;
    undefine fifo[e].entry;
    if BUG_RESET_KEEPS_AGENT = 0 then rc[e] := 0; end;
    spill[e].count := 0;
    spill[e].lent := 0;
    spill[e].rsend := 0;
    for s : Agent do spill[e].acc[s] := 0; end;
    lendfly[e] := 0;
    givefly[e] := 0;
  end;

  for s : Agent do
    for d : Agent do
      if d != MASTER | SPEC_MAILBOX_RESET = 1 then
        cred[s][d] := credits(s, d);
        credfly[s][d] := 0;
      end;
    end;
  end;
end;

startstate
begin
  pwr := ON;
  quiet := false;
  for k : SlotIdx do clear_slot(lane[k]); end;
  for k : Stop do clear_slot(ins[k]); end;
  for e : Engine do rc[e] := 0; end;
  mailbox.count := 0;
  undefine mailbox.entry;
  stale := 0;
  for s : Agent do
    for d : Agent do
      cred[s][d] := credits(s, d);
      credfly[s][d] := 0;
      sent[s][d] := 0;
      expect[s][d] := 0;
    end;
  end;
  reset_engine_state();
end;

-- ----------------------------------------------------------------------------
-- Sources
-- ----------------------------------------------------------------------------

ruleset s : Engine; d : Agent do
  rule "engine sends"
    pwr = ON & !quiet & s != d & cred[s][d] > 0 & !ins[route(s, d)].valid
  ==>
  var f : Flit;
  begin
    f.src := s;
    f.dst := d;
    f.seq := sent[s][d];
    f.spilled := false;
    f.returned := false;
    ins[route(s, d)].valid := true;
    ins[route(s, d)].flit := f;
    cred[s][d] := cred[s][d] - 1;
    sent[s][d] := next_seq(s, d, sent[s][d]);
  end;

  -- VDD_ME runs out of reset behind the clamps: the push never reaches the stop
  rule "engine sends into the clamp"
    pwr = UP_BUG & !quiet & s != d & cred[s][d] > 0
  ==>
  begin
    sent[s][d] := next_seq(s, d, sent[s][d]);
  end;
end;

ruleset d : Engine do
  rule "ring master sends"
    pwr = ON & !quiet & cred[MASTER][d] > 0 & !lane[0].valid
  ==>
  begin
    lane[0].valid := true;
    lane[0].flit.src := MASTER;
    lane[0].flit.dst := d;
    lane[0].flit.seq := sent[MASTER][d];
    lane[0].flit.spilled := false;
    lane[0].flit.returned := false;
    cred[MASTER][d] := cred[MASTER][d] - 1;
    sent[MASTER][d] := next_seq(MASTER, d, sent[MASTER][d]);
  end;
end;

-- The drain property needs a point after which no source sends again
rule "sources stop"
  !quiet
==>
begin
  quiet := true;
end;

-- ----------------------------------------------------------------------------
-- Stops
-- ----------------------------------------------------------------------------

ruleset k : Stop do
  rule "insert"
    ins[k].valid & !lane[k].valid & !(discarding() & engine_bound(ins[k].flit))
  ==>
  begin
    lane[k] := ins[k];
    clear_slot(ins[k]);
  end;

  rule "insertion queue discards"
    ins[k].valid & discarding() & engine_bound(ins[k].flit)
  ==>
  begin
    clear_slot(ins[k]);
  end;
end;

ruleset k : SlotIdx do
  rule "lane discards"
    lane[k].valid & discarding() & engine_bound(lane[k].flit)
  ==>
  begin
    clear_slot(lane[k]);
  end;
end;

function ejects(k : Stop; f : Flit) : boolean;
var e : Engine;
begin
  e := tile_of(k);
  if f.dst != e | f.spilled & !f.returned then return false; end;
  if f.returned then return true; end;
  return free_slots(e) > 0 & spill[e].count = 0;
end;

ruleset k : 0..3 do
  rule "hop"
    lane[k].valid & !(discarding() & engine_bound(lane[k].flit))
    & (ejects(k + 1, lane[k].flit) | !lane[k + 1].valid)
  ==>
  var f : Flit;
      e : Engine;
  begin
    f := lane[k].flit;
    e := tile_of(k + 1);
    clear_slot(lane[k]);

    if ejects(k + 1, f) then
      if f.returned then
        assert eject[e].count < depth(e) "ejection queue overflow";
        spill[e].lent := spill[e].lent - 1;
        if BUG_END_AT_EJECT = 1 then spill[e].count := spill[e].count - 1; end;
      end;
      push(eject[e], f);
    else
      if f.dst = e & !f.spilled then
        f.spilled := true;
        spill[e].count := spill[e].count + 1;
        if BUG_CREDIT_AT_SPILL = 1 then
          spill[e].acc[f.src] := spill[e].acc[f.src] + 1;
        end;
      end;
      lane[k + 1].valid := true;
      lane[k + 1].flit := f;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- West capture: mailbox and spill agent
-- ----------------------------------------------------------------------------

rule "west capture"
  lane[4].valid
==>
var f : Flit;
begin
  f := lane[4].flit;
  clear_slot(lane[4]);
  if f.dst = MASTER then
    assert mailbox.count < mailbox_rows() "mailbox overflow";
    assert f.seq = expect[f.src][f.dst] "per-source order";
    expect[f.src][f.dst] := next_seq(f.src, f.dst, f.seq);
    push(mailbox, f);
  else
    assert f.spilled & !f.returned "unexpected flit at the west end";
    if !discarding() then
      assert fifo[f.dst].count < spill_rows(f.dst) "spill agent overflow";
      push(fifo[f.dst], f);
    end;
  end;
end;

rule "ring master pops the mailbox"
  mailbox.count > 0
==>
begin
  if stale > 0 then
    stale := stale - 1;
  else
    credfly[mailbox.entry[0].src][MASTER] := credfly[mailbox.entry[0].src][MASTER] + 1;
  end;
  pop(mailbox);
end;

ruleset e : Engine do
  rule "agent returns a flit"
    !discarding() & rc[e] > 0 & fifo[e].count > 0 & !lane[0].valid
  ==>
  begin
    lane[0].valid := true;
    if BUG_AGENT_TAIL = 1 then
      lane[0].flit := fifo[e].entry[fifo[e].count - 1];
      fifo[e].count := fifo[e].count - 1;
      undefine fifo[e].entry[fifo[e].count];
    else
      lane[0].flit := fifo[e].entry[0];
      pop(fifo[e]);
    end;
    lane[0].flit.returned := true;
    rc[e] := rc[e] - 1;
    if BUG_GIVEBACK_EDGE = 1 & fifo[e].count = 0 then
      givefly[e] := givefly[e] + rc[e];
      rc[e] := 0;
    end;
  end;

  rule "agent gives back return credits"
    BUG_GIVEBACK_EDGE = 0 & fifo[e].count = 0 & rc[e] > 0
  ==>
  begin
    givefly[e] := givefly[e] + rc[e];
    rc[e] := 0;
  end;

  rule "agent discards"
    discarding() & fifo[e].count > 0
  ==>
  begin
    pop(fifo[e]);
  end;

  rule "lent slot reaches the agent"
    lendfly[e] > 0
  ==>
  begin
    lendfly[e] := lendfly[e] - 1;
    rc[e] := rc[e] + 1;
  end;

  rule "given-back slot reaches the tile"
    givefly[e] > 0
  ==>
  begin
    givefly[e] := givefly[e] - 1;
    if spill[e].count > 0 & BUG_NO_RELEND = 0 then
      spill[e].rsend := spill[e].rsend + 1;
    else
      spill[e].lent := spill[e].lent - 1;
    end;
  end;

-- ----------------------------------------------------------------------------
-- Engine side of the ejection queue and spill_state
-- ----------------------------------------------------------------------------

  rule "engine takes the ejection head"
    pwr = ON & eject[e].count > 0
  ==>
  var f : Flit;
  begin
    f := eject[e].entry[0];
    pop(eject[e]);
    assert f.seq = expect[f.src][e] "per-source order";
    expect[f.src][e] := next_seq(f.src, e, f.seq);
    if !(BUG_CREDIT_AT_SPILL = 1 & f.spilled) then
      spill[e].acc[f.src] := spill[e].acc[f.src] + 1;
    end;
    if f.returned & BUG_END_AT_EJECT = 0 then
      spill[e].count := spill[e].count - 1;
    end;
    if spill[e].count > 0 then
      spill[e].lent := spill[e].lent + 1;
      spill[e].rsend := spill[e].rsend + 1;
    end;
  end;

  rule "ejection queue discards"
    discarding() & eject[e].count > 0
  ==>
  begin
    pop(eject[e]);
  end;

  rule "tile lends slots"
    spill[e].rsend > 0
  ==>
  begin
    if BUG_LEND_ONE = 1 then
      lendfly[e] := lendfly[e] + 1;
    else
      lendfly[e] := lendfly[e] + spill[e].rsend;
    end;
    spill[e].rsend := 0;
  end;
end;

ruleset e : Engine; s : Agent do
  rule "tile returns held credits"
    spill[e].count = 0 & spill[e].acc[s] > 0
  ==>
  begin
    credfly[s][e] := credfly[s][e] + spill[e].acc[s];
    spill[e].acc[s] := 0;
  end;
end;

ruleset s : Agent; d : Agent do
  rule "credit reaches its source"
    credfly[s][d] > 0
  ==>
  begin
    credfly[s][d] := credfly[s][d] - 1;
    cred[s][d] := cred[s][d] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- VDD_ME power sequence
-- ----------------------------------------------------------------------------

rule "power-down: isolate"
  POWER = 1 & pwr = ON
==>
begin
  pwr := FLUSH;
end;

-- The guard stands for the drained report plus 32 cycles: lanes, insertion
-- queues, ejection queues and agent FIFOs hold nothing, while credit fields
-- may still be in flight and are cleared by the held reset.
rule "power-down: VDD_ME reset"
  pwr = FLUSH
  & (forall k : SlotIdx do !lane[k].valid end)
  & (forall k : Stop do !ins[k].valid end)
  & (forall e : Engine do eject[e].count = 0 & fifo[e].count = 0 end)
==>
begin
  reset_engine_state();
  if SPEC_MAILBOX_RESET = 1 then stale := mailbox.count; end;
  for s : Agent do
    for d : Engine do expect[s][d] := sent[s][d]; end;
  end;
  pwr := HELD;
end;

rule "power-up: isolation off"
  pwr = HELD & BUG_PWRUP_ORDER = 0 & (STALE_HOLD = 0 | stale = 0)
==>
begin
  pwr := UP_ISO;
end;

rule "power-up: reset released under isolation"
  pwr = HELD & BUG_PWRUP_ORDER = 1 & (STALE_HOLD = 0 | stale = 0)
==>
begin
  pwr := UP_BUG;
end;

rule "power-up: link ready"
  pwr = UP_ISO | pwr = UP_BUG
==>
begin
  pwr := ON;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "flush leaves the reset state"
  (pwr = HELD | pwr = UP_ISO | pwr = UP_BUG)
  -> forall e : Engine do engine_at_reset(e) end;

invariant "credit conservation"
  pwr != ON |
  forall s : Agent do forall d : Agent do
    pair_total(s, d) = credits(s, d)
  end end;

invariant "lent slots conserved"
  forall e : Engine do
    eject[e].count + spill[e].lent <= depth(e)
    & (pwr != ON |
       spill[e].lent = spill[e].rsend + lendfly[e] + rc[e] + givefly[e]
                       + returned_in_flight(e))
  end;

invariant "spill count matches outstanding flits"
  pwr != ON | forall e : Engine do spill[e].count = outstanding(e) end;

invariant "no free slot in spill mode"
  pwr != ON | forall e : Engine do spill[e].count > 0 -> free_slots(e) = 0 end;

liveness "spill mode ends and the ring drains"
  pwr = ON & mailbox.count = 0
  & (forall k : SlotIdx do !lane[k].valid end)
  & (forall k : Stop do !ins[k].valid end)
  & (forall e : Engine do engine_at_reset(e) end)
  & (forall s : Agent do cred[s][MASTER] = credits(s, MASTER) end);
