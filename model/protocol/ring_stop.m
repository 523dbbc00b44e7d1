-- ============================================================================
-- ring_stop.m                Ring stop pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and switches
-- ----------------------------------------------------------------------------

const
  TILES      : 3;
  DEPTH      : 2;        -- ejection queue
  CREDITS    : 3;        -- per destination engine, all sources pooled
  RSV_WAIT   : 2;
  WAIT_BOUND : 21;       -- RSV_WAIT + 6 * TILES + 1
  MASTER     : 3;

  -- 0: spill traffic, engine 1 fed from both lanes
  -- 1: every tile streams to the ring master on lane 1
  TRAFFIC    : 0;

  -- Spec-compliant defaults are 0. Each variant must produce a counterexample.
  BUG_RSV_HOLD    : 0;  -- first upstream stop holds a request until it can mark
  BUG_STEAL       : 0;  -- a stop inserts into a slot marked for another
  BUG_OVERWRITE   : 0;  -- insertion checks the mark only, not the valid bit
  BUG_STALE_FREE  : 0;  -- both lanes use the free count of the cycle start
  BUG_LOST_LEND   : 0;  -- a give-back overwrites the same cycle's lend

type
  Tile    : 0..TILES-1;
  Lane    : 0..1;
  Dest    : 0..MASTER;
  StopId  : 0..2*TILES-1;
  Wait    : 0..WAIT_BOUND;
  Small   : 0..4;
  Vector  : array [StopId] of boolean;

  Slot : record
    valid    : boolean;
    dst      : Dest;
    spilled  : boolean;
    returned : boolean;
    rsv      : boolean;
    owner    : StopId;
  end;

  Entry : record
    valid : boolean;
    dst   : Dest;
  end;

  StopState : record
    ins         : Entry;
    wait        : Wait;
    outstanding : boolean;
    held        : Vector;
  end;

  Engine : record
    queue : array [0..DEPTH-1] of boolean;    -- returned flag per entry
    used  : 0..DEPTH;
    count : Small;
    lent  : 0..DEPTH;
    rsend : 0..DEPTH;
    acc   : 0..CREDITS;
    cred  : 0..CREDITS;
    fifo  : Small;
    rc    : 0..DEPTH;
  end;

var
  inject  : Slot;
  l0      : array [Tile] of Slot;
  l1      : array [Tile] of Slot;
  stop    : array [Lane] of array [Tile] of StopState;
  cw_rsv  : array [Tile] of Vector;
  ce_rsv  : array [Tile] of Vector;
  pending : Vector;
  eng     : array [Tile] of Engine;
  lend    : array [Tile] of array [Tile] of 0..DEPTH;   -- [engine][register]
  give    : array [Tile] of array [Tile] of 0..DEPTH;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function id(l : Lane; t : Tile) : StopId;
begin
  return l * TILES + t;
end;

procedure empty_slot(var s : Slot);
begin
  s.valid := false;
  s.rsv := false;
  undefine s.dst;
  undefine s.spilled;
  undefine s.returned;
  undefine s.owner;
end;

procedure clear_vector(var v : Vector);
begin
  for i : StopId do v[i] := false; end;
end;

function receives(t : Tile) : boolean;
begin
  return t != TILES-1;
end;

-- destinations offered by each tile: idle, first, second
function choice(t : Tile; c : 0..2) : Dest;
begin
  if TRAFFIC = 1 then return MASTER; end;
  if t = 1 then
    if c = 1 then return 0; else return MASTER; end;
  else
    if c = 1 then return 1; else return MASTER; end;
  end;
end;

function route(t : Tile; d : Dest) : Lane;
begin
  if d != MASTER & d > t then return 0; end;
  return 1;
end;

function free_slots(e : Engine) : 0..DEPTH;
begin
  if e.used + e.lent >= DEPTH then return 0; end;
  return DEPTH - e.used - e.lent;
end;

function flits_for(d : Tile) : 0..16;
var n : 0..16;
begin
  n := eng[d].used + eng[d].fifo;
  if inject.valid & inject.dst = d then n := n + 1; end;
  for t : Tile do
    if l0[t].valid & l0[t].dst = d then n := n + 1; end;
    if l1[t].valid & l1[t].dst = d then n := n + 1; end;
    for l : Lane do
      if stop[l][t].ins.valid & stop[l][t].ins.dst = d then n := n + 1; end;
    end;
  end;
  return n;
end;

function returned_for(d : Tile) : 0..16;
var n : 0..16;
begin
  n := 0;
  if inject.valid & inject.dst = d & inject.returned then n := n + 1; end;
  for t : Tile do
    if l0[t].valid & l0[t].dst = d & l0[t].returned then n := n + 1; end;
  end;
  return n;
end;

function lent_in_flight(d : Tile) : 0..16;
var n : 0..16;
begin
  n := eng[d].rsend + eng[d].rc + returned_for(d);
  for k : Tile do n := n + lend[d][k] + give[d][k]; end;
  return n;
end;

startstate
begin
  empty_slot(inject);
  for t : Tile do
    empty_slot(l0[t]);
    empty_slot(l1[t]);
    clear_vector(cw_rsv[t]);
    clear_vector(ce_rsv[t]);
    for l : Lane do
      stop[l][t].ins.valid := false;
      undefine stop[l][t].ins.dst;
      stop[l][t].wait := 0;
      stop[l][t].outstanding := false;
      clear_vector(stop[l][t].held);
    end;
    for i : 0..DEPTH-1 do eng[t].queue[i] := false; end;
    eng[t].used := 0;
    eng[t].count := 0;
    eng[t].lent := 0;
    eng[t].rsend := 0;
    eng[t].acc := 0;
    eng[t].cred := CREDITS;
    eng[t].fifo := 0;
    eng[t].rc := 0;
    for k : Tile do
      lend[t][k] := 0;
      give[t][k] := 0;
    end;
  end;
  clear_vector(pending);
end;

-- ----------------------------------------------------------------------------
-- One stop: discard is out of scope, so eject, then insert or mark
-- ----------------------------------------------------------------------------

procedure eject_step(var s : Slot; t : Tile; var e : Engine; var free : 0..DEPTH);
begin
  if !s.valid | s.dst != t then return; end;

  if s.returned then
    assert e.used < DEPTH "ejection queue overflow";
    e.queue[e.used] := true;
    e.used := e.used + 1;
    e.lent := e.lent - 1;
    empty_slot(s);
  elsif !s.spilled then
    if free > 0 & e.count = 0 then
      assert e.used < DEPTH "ejection queue overflow";
      e.queue[e.used] := false;
      e.used := e.used + 1;
      if BUG_STALE_FREE = 0 then free := free - 1; end;
      empty_slot(s);
    else
      s.spilled := true;
      e.count := e.count + 1;
    end;
  end;
end;

procedure insert_step(var s : Slot; l : Lane; t : Tile; var st : StopState;
                      seen : Vector; var out : Vector);
var me : StopId;
    inserted : boolean;
    mark : StopId;
    marking : boolean;
begin
  me := id(l, t);
  inserted := false;
  out := seen;

  -- old rule: the first stop keeps every request it sees
  if BUG_RSV_HOLD = 1 then
    for i : StopId do
      if seen[i] then st.held[i] := true; out[i] := false; end;
    end;
  end;

  marking := false;
  mark := 0;
  for i := 2*TILES-1 to 0 by -1 do
    if (BUG_RSV_HOLD = 1 & st.held[i]) | (BUG_RSV_HOLD = 0 & seen[i]) then
      marking := true;
      mark := i;
    end;
  end;

  if s.rsv & s.owner = me & !s.valid then
    s.rsv := false;
    undefine s.owner;
    st.outstanding := false;
    if st.ins.valid then inserted := true; end;
  elsif s.rsv & !s.valid & BUG_STEAL = 0 then
    -- marked for another stop: passes untouched
  elsif !s.valid & marking then
    s.rsv := true;
    s.owner := mark;
    out[mark] := false;
    st.held[mark] := false;
  elsif (!s.valid | BUG_OVERWRITE = 1) & st.ins.valid then
    assert !s.valid "slot filled twice";
    assert !s.rsv | s.owner = me "marked slot filled by another stop";
    inserted := true;
  end;

  if inserted then
    s.valid := true;
    s.dst := st.ins.dst;
    s.spilled := false;
    s.returned := false;
    s.rsv := false;
    undefine s.owner;
    st.ins.valid := false;
    undefine st.ins.dst;
    st.wait := 0;
  elsif st.ins.valid then
    st.wait := st.wait + 1;
  end;

  if st.ins.valid & st.wait >= RSV_WAIT & !st.outstanding then
    out[me] := true;
    st.outstanding := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- engine 0 always takes its head
ruleset c0 : 0..1; c1 : 0..2; c2 : 0..2; p1 : boolean do
  rule "cycle"
    true
  ==>
  var in0, in1 : array [Tile] of Slot;
      n0, n1 : array [Tile] of Slot;
      ninj : Slot;
      ncw, nce : array [Tile] of Vector;
      seen : Vector;
      free : 0..DEPTH;
      choose : array [Tile] of 0..2;
      pops : array [Tile] of boolean;
      gb : 0..DEPTH;
      popped_returned : boolean;
      d : Dest;
      l : Lane;
      captured : Slot;
      served : boolean;
  begin
    choose[0] := c0; choose[1] := c1; choose[2] := c2;
    if TRAFFIC = 1 & (c1 = 2 | c2 = 2 | p1) then return; end;
    pops[0] := true; pops[1] := p1; pops[2] := false;

    -- lane inputs as registered at the start of the cycle
    for t : Tile do
      if t = 0 then in0[t] := inject; else in0[t] := l0[t - 1]; end;
      if t = TILES-1 then in1[t] := l0[TILES-1]; else in1[t] := l1[t + 1]; end;
    end;
    captured := l1[0];

    -- ejection, lane 0 before lane 1 for the same engine
    for t : Tile do
      free := free_slots(eng[t]);
      n0[t] := in0[t];
      n1[t] := in1[t];
      eject_step(n0[t], t, eng[t], free);
      eject_step(n1[t], t, eng[t], free);
    end;

    -- insertion and marking; requests travel one tile per cycle
    for t : Tile do
      if t = 0 then clear_vector(seen); else seen := ce_rsv[t - 1]; end;
      insert_step(n1[t], 1, t, stop[1][t], seen, nce[t]);
      if t = TILES-1 then seen := ce_rsv[TILES-1]; else seen := cw_rsv[t + 1]; end;
      insert_step(n0[t], 0, t, stop[0][t], seen, ncw[t]);
    end;

    -- west capture
    if captured.valid then
      if captured.dst != MASTER then
        assert captured.spilled "unexpected flit at the west end";
        eng[captured.dst].fifo := eng[captured.dst].fifo + 1;
      end;
    else
      assert !captured.rsv "marked slot reached the west end";
    end;

    -- west injector: reservations, then returned flits
    for i : StopId do
      if cw_rsv[0][i] then pending[i] := true; end;
    end;
    empty_slot(ninj);
    served := false;
    for i : StopId do
      if !served & pending[i] then
        ninj.rsv := true;
        ninj.owner := i;
        pending[i] := false;
        served := true;
      end;
    end;
    for t : Tile do
      if !served & eng[t].rc > 0 & eng[t].fifo > 0 then
        ninj.valid := true;
        ninj.dst := t;
        ninj.spilled := true;
        ninj.returned := true;
        ninj.rsv := false;
        eng[t].rc := eng[t].rc - 1;
        eng[t].fifo := eng[t].fifo - 1;
        served := true;
      end;
    end;

    -- spill_state, lend and give-back fields
    for t : Tile do
      gb := give[t][t];
      give[t][t] := 0;
      for k := TILES-1 to 1 by -1 do give[t][k] := give[t][k - 1]; end;
      give[t][0] := 0;
      if eng[t].fifo = 0 & eng[t].rc > 0 then
        give[t][0] := eng[t].rc;
        eng[t].rc := 0;
      end;

      eng[t].rc := eng[t].rc + lend[t][0];
      for k := 0 to TILES-2 do lend[t][k] := lend[t][k + 1]; end;
      lend[t][TILES-1] := 0;
      lend[t][t] := eng[t].rsend;
      eng[t].rsend := 0;

      if pops[t] & eng[t].used > 0 then
        popped_returned := eng[t].queue[0];
        for i := 0 to DEPTH-2 do eng[t].queue[i] := eng[t].queue[i + 1]; end;
        eng[t].queue[DEPTH-1] := false;
        eng[t].used := eng[t].used - 1;
        eng[t].acc := eng[t].acc + 1;
        if popped_returned then eng[t].count := eng[t].count - 1; end;
        if eng[t].count > 0 then
          eng[t].lent := eng[t].lent + 1;
          eng[t].rsend := eng[t].rsend + 1;
        end;
      end;

      if gb > 0 then
        if eng[t].count > 0 then
          if BUG_LOST_LEND = 1 then
            eng[t].rsend := gb;
          else
            eng[t].rsend := eng[t].rsend + gb;
          end;
        else
          eng[t].lent := eng[t].lent - gb;
        end;
      end;

      if eng[t].count = 0 then
        eng[t].cred := eng[t].cred + eng[t].acc;
        eng[t].acc := 0;
      end;
    end;

    -- sources push into insertion queues at the end of the cycle
    for t : Tile do
      if choose[t] != 0 then
        d := choice(t, choose[t]);
        l := route(t, d);
        if !stop[l][t].ins.valid & (d = MASTER | eng[d].cred > 0) then
          stop[l][t].ins.valid := true;
          stop[l][t].ins.dst := d;
          stop[l][t].wait := 0;
          if d != MASTER then eng[d].cred := eng[d].cred - 1; end;
        end;
      end;
    end;

    -- register update
    inject := ninj;
    for t : Tile do
      l0[t] := n0[t];
      l1[t] := n1[t];
      cw_rsv[t] := ncw[t];
      ce_rsv[t] := nce[t];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "insertion wait bounded"
  forall l : Lane do forall t : Tile do stop[l][t].wait < WAIT_BOUND end end;

invariant "lent slots conserved"
  forall t : Tile do
    eng[t].used + eng[t].lent <= DEPTH
    & eng[t].lent = lent_in_flight(t)
  end;

invariant "credits conserved"
  forall t : Tile do
    !receives(t) | eng[t].cred + eng[t].acc + flits_for(t) = CREDITS
  end;
