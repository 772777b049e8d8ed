-- ============================================================================
-- flow_ownership.m : message model of flow ownership
-- ============================================================================

const
  LANES     : 2;
  CONTEXTS  : 2;
  FLOWS     : 3;
  CREDITS   : 2;
  VERSIONS  : 2;
  PACKETS   : 4;
  CLEARS    : 2;

type
  lane_t     : scalarset (LANES);
  context_t  : scalarset (CONTEXTS);
  flow_t     : scalarset (FLOWS);
  slot_t     : 0 .. 1;
  count_t    : 0 .. CREDITS;
  position_t : 0 .. CREDITS - 1;
  version_t  : 0 .. VERSIONS;

  -- lane side
  load_phase_t : enum { LOAD_IDLE, LOAD_DONE };
  save_phase_t : enum { SAVE_IDLE, SAVE_DRAIN, SAVE_GRANTED };

  packet_t : record
    flow  : flow_t;
    fresh : boolean;
  end;

  load_t : record
    phase   : load_phase_t;
    flow    : flow_t;
    version : version_t;
  end;

  save_t : record
    phase   : save_phase_t;
    flow    : flow_t;
    version : version_t;
  end;

  context_state_t : record
    buffer  : array [position_t] of packet_t;
    count   : count_t;
    live    : load_t;
    staged  : load_t;
    save    : save_t;
    record_pending : boolean;
    record_flow    : flow_t;
  end;

  -- dispatcher residency table
  entry_t : record
    valid   : boolean;
    flow    : flow_t;
    packets : count_t;
    clear_pending : boolean;
  end;

  stream_head_t : record
    valid : boolean;
    flow  : flow_t;
  end;

var
  lane     : array [lane_t] of array [context_t] of context_state_t;
  table    : array [lane_t] of array [context_t] of array [slot_t] of entry_t;
  head     : stream_head_t;
  store    : array [flow_t] of version_t;

  -- reference values for the data check
  expected : array [flow_t] of version_t;
  cleared  : array [flow_t] of boolean;

  -- stimulus budget, kept across a reset
  packets_left : 0 .. PACKETS;
  clears_left  : 0 .. CLEARS;
  reset_done   : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function next_version(v : version_t) : version_t;
begin
  if v = VERSIONS then
    return 1;
  end;
  return v + 1;
end;

function resident(f : flow_t) : boolean;
begin
  return exists l : lane_t do exists c : context_t do exists s : slot_t do
    table[l][c][s].valid & table[l][c][s].flow = f
  endexists endexists endexists;
end;

function newest_slot(l : lane_t; c : context_t) : slot_t;
begin
  if table[l][c][1].valid then
    return 1;
  end;
  return 0;
end;

function queued_flows(l : lane_t; c : context_t) : 0 .. 2;
var n : 0 .. 2;
begin
  n := 0;
  for s : slot_t do
    if table[l][c][s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued_beats(l : lane_t; c : context_t) : count_t;
begin
  return lane[l][c].count;
end;

procedure clear_entry(l : lane_t; c : context_t; s : slot_t);
begin
  if s = 0 then
    table[l][c][0] := table[l][c][1];
  end;
  table[l][c][1].valid := false;
  undefine table[l][c][1].flow;
  undefine table[l][c][1].packets;
  undefine table[l][c][1].clear_pending;
end;

procedure clear_context(l : lane_t; c : context_t);
begin
  lane[l][c].count := 0;
  undefine lane[l][c].buffer;
  lane[l][c].live.phase := LOAD_IDLE;
  undefine lane[l][c].live.flow;
  undefine lane[l][c].live.version;
  lane[l][c].staged.phase := LOAD_IDLE;
  undefine lane[l][c].staged.flow;
  undefine lane[l][c].staged.version;
  lane[l][c].save.phase := SAVE_IDLE;
  undefine lane[l][c].save.flow;
  undefine lane[l][c].save.version;
  lane[l][c].record_pending := false;
  undefine lane[l][c].record_flow;
  for s : slot_t do
    table[l][c][s].valid := false;
    undefine table[l][c][s].flow;
    undefine table[l][c][s].packets;
    undefine table[l][c][s].clear_pending;
  end;
end;

procedure core_reset();
begin
  for l : lane_t do
    for c : context_t do
      clear_context(l, c);
    end;
  end;
  head.valid := false;
  undefine head.flow;
  for f : flow_t do
    store[f] := 0;
    expected[f] := 0;
    cleared[f] := false;
  end;
end;

-- A restore of a flow waits until the lane has seen the grant of its save.
function save_busy(l : lane_t; c : context_t; f : flow_t) : boolean;
begin
  return lane[l][c].save.phase != SAVE_IDLE & lane[l][c].save.flow = f;
end;

function saving(l : lane_t; c : context_t; f : flow_t) : boolean;
begin
  return lane[l][c].save.phase = SAVE_DRAIN & lane[l][c].save.flow = f;
end;

function holds(l : lane_t; c : context_t; f : flow_t) : boolean;
begin
  return (lane[l][c].live.phase != LOAD_IDLE & lane[l][c].live.flow = f)
       | (lane[l][c].staged.phase != LOAD_IDLE & lane[l][c].staged.flow = f)
       | saving(l, c, f);
end;

function holders(f : flow_t) : 0 .. LANES * CONTEXTS * 3;
var n : 0 .. LANES * CONTEXTS * 3;
begin
  n := 0;
  for l : lane_t do
    for c : context_t do
      if lane[l][c].live.phase != LOAD_IDLE & lane[l][c].live.flow = f then
        n := n + 1;
      end;
      if lane[l][c].staged.phase != LOAD_IDLE & lane[l][c].staged.flow = f then
        n := n + 1;
      end;
      if saving(l, c, f) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function drained() : boolean;
begin
  return !head.valid
       & forall l : lane_t do forall c : context_t do
           lane[l][c].count = 0
           & lane[l][c].live.phase = LOAD_IDLE
           & lane[l][c].staged.phase = LOAD_IDLE
           & lane[l][c].save.phase = SAVE_IDLE
           & !table[l][c][0].valid
         endforall endforall;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
  core_reset();
  packets_left := PACKETS;
  clears_left := CLEARS;
  reset_done := false;
end;

-- ============================================================================
-- Packet stream and dispatcher
-- ============================================================================

ruleset f : flow_t do
  rule "packet arrives"
    !head.valid & packets_left > 0
  ==>
    packets_left := packets_left - 1;
    head.valid := true;
    head.flow := f;
  end;
end;

ruleset l : lane_t; c : context_t do
  rule "dispatch to resident context"
    head.valid
    & queued_beats(l, c) < CREDITS
    & table[l][c][newest_slot(l, c)].valid
    & table[l][c][newest_slot(l, c)].flow = head.flow
    & !table[l][c][newest_slot(l, c)].clear_pending
  ==>
  var s : slot_t;
  begin
    s := newest_slot(l, c);
    table[l][c][s].packets := table[l][c][s].packets + 1;

    lane[l][c].buffer[lane[l][c].count].flow := head.flow;
    lane[l][c].buffer[lane[l][c].count].fresh := cleared[head.flow];
    lane[l][c].count := lane[l][c].count + 1;
    cleared[head.flow] := false;

    head.valid := false;
    undefine head.flow;
  end;

  -- Any candidate may be chosen. The RTL picks by the credits of the cycle
  -- before, which is not always the most now, so the model leaves it open.
  rule "dispatch to new context"
    head.valid
    & !resident(head.flow)
    & queued_beats(l, c) < CREDITS
    & queued_flows(l, c) < 2
  ==>
  var s : slot_t;
  begin
    if table[l][c][0].valid then
      s := 1;
    else
      s := 0;
    end;
    table[l][c][s].valid := true;
    table[l][c][s].flow := head.flow;
    table[l][c][s].packets := 1;
    table[l][c][s].clear_pending := false;

    lane[l][c].buffer[lane[l][c].count].flow := head.flow;
    lane[l][c].buffer[lane[l][c].count].fresh := cleared[head.flow];
    lane[l][c].count := lane[l][c].count + 1;
    cleared[head.flow] := false;

    head.valid := false;
    undefine head.flow;
  end;
end;

-- ============================================================================
-- Lane contexts
-- ============================================================================

ruleset l : lane_t; c : context_t do

  ruleset hit : boolean do
    rule "scan packet"
      lane[l][c].live.phase = LOAD_DONE
      & lane[l][c].count > 0
      & lane[l][c].buffer[0].flow = lane[l][c].live.flow
      & (!hit | !lane[l][c].record_pending)
    ==>
    var f : flow_t;
    var s : slot_t;
    begin
      f := lane[l][c].live.flow;

      -- data check
      if lane[l][c].buffer[0].fresh then
        assert lane[l][c].live.version = 0 "cleared flow restored with old state";
      else
        assert lane[l][c].live.version = expected[f] "restored state is not the last saved one";
      end;
      lane[l][c].live.version := next_version(lane[l][c].live.version);
      expected[f] := lane[l][c].live.version;

      if hit then
        lane[l][c].record_pending := true;
        lane[l][c].record_flow := f;
      end;

      -- packet done to the dispatcher
      if table[l][c][0].valid & table[l][c][0].packets > 0 then
        s := 0;
      elsif table[l][c][1].valid & table[l][c][1].packets > 0 then
        s := 1;
      else
        error "packet done with no packet queued";
      end;
      if table[l][c][s].flow != f then
        error "packet done for another flow";
      end;
      table[l][c][s].packets := table[l][c][s].packets - 1;

      -- shift buffer and return credit
      lane[l][c].buffer[0] := lane[l][c].buffer[1];
      undefine lane[l][c].buffer[1];
      lane[l][c].count := lane[l][c].count - 1;
      if lane[l][c].count = 0 then
        undefine lane[l][c].buffer[0];
      end;
    end;
  endruleset;

  rule "switch away and start save"
    lane[l][c].live.phase = LOAD_DONE
    & lane[l][c].save.phase = SAVE_IDLE
    & (lane[l][c].count = 0 | lane[l][c].buffer[0].flow != lane[l][c].live.flow)
  ==>
    lane[l][c].save.phase := SAVE_DRAIN;
    lane[l][c].save.flow := lane[l][c].live.flow;
    lane[l][c].save.version := lane[l][c].live.version;
    lane[l][c].live := lane[l][c].staged;
    lane[l][c].staged.phase := LOAD_IDLE;
    undefine lane[l][c].staged.flow;
    undefine lane[l][c].staged.version;
  end;

  rule "save grant arrives"
    lane[l][c].save.phase = SAVE_GRANTED
  ==>
    lane[l][c].save.phase := SAVE_IDLE;
    undefine lane[l][c].save.flow;
    undefine lane[l][c].save.version;
  end;

  rule "record sent on match"
    lane[l][c].record_pending
  ==>
    for l2 : lane_t do
      for c2 : context_t do
        if (l2 != l | c2 != c)
           & lane[l2][c2].record_pending
           & lane[l2][c2].record_flow = lane[l][c].record_flow then
          error "records of one flow pending in two contexts";
        end;
      end;
    end;
    lane[l][c].record_pending := false;
    undefine lane[l][c].record_flow;
  end;

end;

-- ============================================================================
-- Store
-- ============================================================================

ruleset l : lane_t; c : context_t do

  -- A restore request is modelled by the read that serves it.
  rule "store serves live restore"
    lane[l][c].live.phase = LOAD_IDLE
    & lane[l][c].count > 0
    & !save_busy(l, c, lane[l][c].buffer[0].flow)
  ==>
    lane[l][c].live.phase := LOAD_DONE;
    lane[l][c].live.flow := lane[l][c].buffer[0].flow;
    lane[l][c].live.version := store[lane[l][c].buffer[0].flow];
  end;

  rule "store serves staged restore"
    lane[l][c].live.phase = LOAD_DONE
    & lane[l][c].staged.phase = LOAD_IDLE
    & lane[l][c].count = 2
    & lane[l][c].buffer[1].flow != lane[l][c].live.flow
    & !save_busy(l, c, lane[l][c].buffer[1].flow)
  ==>
    lane[l][c].staged.phase := LOAD_DONE;
    lane[l][c].staged.flow := lane[l][c].buffer[1].flow;
    lane[l][c].staged.version := store[lane[l][c].buffer[1].flow];
  end;

  -- The dispatcher sees the write in the same step, before the lane sees the grant.
  rule "store writes save"
    lane[l][c].save.phase = SAVE_DRAIN
    & !(lane[l][c].record_pending & lane[l][c].record_flow = lane[l][c].save.flow)
  ==>
  var f : flow_t;
  var s : slot_t;
  begin
    f := lane[l][c].save.flow;
    if table[l][c][0].valid & table[l][c][0].flow = f then
      s := 0;
    elsif table[l][c][1].valid & table[l][c][1].flow = f then
      s := 1;
    else
      error "save of a flow that is not resident in its context";
    end;

    if table[l][c][s].packets = 0 then
      if table[l][c][s].clear_pending then
        store[f] := 0;
      else
        store[f] := lane[l][c].save.version;
      end;
      clear_entry(l, c, s);
    else
      store[f] := lane[l][c].save.version;
    end;

    lane[l][c].save.phase := SAVE_GRANTED;
  end;

end;

-- ============================================================================
-- Registers and reset
-- ============================================================================

ruleset f : flow_t do
  rule "flow clear"
    clears_left > 0
  ==>
    clears_left := clears_left - 1;
    cleared[f] := true;
    if resident(f) then
      for l : lane_t do
        for c : context_t do
          for s : slot_t do
            if table[l][c][s].valid & table[l][c][s].flow = f then
              table[l][c][s].clear_pending := true;
            end;
          end;
        end;
      end;
    else
      store[f] := 0;
    end;
  end;
end;

rule "clear all"
  drained() & clears_left > 0
==>
  clears_left := clears_left - 1;
  for f : flow_t do
    store[f] := 0;
    cleared[f] := true;
  end;
end;

-- The end of the stimulus is the only state allowed to stand still.
rule "stimulus finished"
  packets_left = 0 & drained()
==>
end;

rule "core reset"
  !reset_done
==>
  reset_done := true;
  core_reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one owner per flow"
  forall f : flow_t do holders(f) <= 1 endforall;

invariant "one residency entry per flow"
  forall f : flow_t do
    forall l : lane_t do forall c : context_t do forall s : slot_t do
      (table[l][c][s].valid & table[l][c][s].flow = f)
      -> forall l2 : lane_t do forall c2 : context_t do forall s2 : slot_t do
           (l2 = l & c2 = c & s2 = s)
           | !table[l2][c2][s2].valid
           | table[l2][c2][s2].flow != f
         endforall endforall endforall
    endforall endforall endforall
  endforall;

invariant "held flow is resident in its context"
  forall l : lane_t do forall c : context_t do forall f : flow_t do
    holds(l, c, f)
    -> exists s : slot_t do table[l][c][s].valid & table[l][c][s].flow = f endexists
  endforall endforall endforall;

liveness "stream head is dispatched"
  !head.valid;

liveness "every context empties"
  forall l : lane_t do forall c : context_t do lane[l][c].count = 0 endforall endforall;
