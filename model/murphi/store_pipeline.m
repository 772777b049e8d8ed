-- ============================================================================
-- store_pipeline.m : cycle model of dispatcher and store
-- ============================================================================

const
  LANES    : 2;
  FLOWS    : 3;
  BANKS    : 2;
  CREDITS  : 2;
  VERSIONS : 2;
  PACKETS  : 4;
  CLEARS   : 1;

type
  lane_t     : 0 .. LANES - 1;
  flow_t     : 0 .. FLOWS - 1;
  bank_t     : 0 .. BANKS - 1;
  slot_t     : 0 .. 1;
  count_t    : 0 .. CREDITS;
  position_t : 0 .. CREDITS - 1;
  version_t  : 0 .. VERSIONS;

  load_phase_t : enum { LOAD_IDLE, LOAD_REQUESTED, LOAD_WAITING, LOAD_DONE };
  save_phase_t : enum { SAVE_IDLE, SAVE_DRAIN, SAVE_REQUESTED };
  access_t     : enum { ACCESS_NONE, ACCESS_SAVE, ACCESS_RESTORE, ACCESS_CLEAR };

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

  -- lane context, one per lane here
  lane_state_t : record
    buffer         : array [position_t] of packet_t;
    count          : count_t;
    live           : load_t;
    staged         : load_t;
    save           : save_t;
    record_pending : boolean;
    record_flow    : flow_t;
    done_pulse     : boolean;
    save_grant_q   : boolean;
    restore_grant_q : boolean;
    record_sent_q  : boolean;
  end;

  entry_t : record
    valid         : boolean;
    flow          : flow_t;
    packets       : count_t;
    clear_pending : boolean;
  end;

  beat_t : record
    valid  : boolean;
    packet : packet_t;
  end;

  -- bank access register, loaded at the take
  access_reg_t : record
    kind    : access_t;
    lane    : lane_t;
    flow    : flow_t;
    version : version_t;
  end;

  return_t : record
    valid   : boolean;
    lane    : lane_t;
    version : version_t;
  end;

  head_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  -- save or restore request as registered at the store, without the word
  request_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  state_t : record
    head               : head_t;
    table              : array [lane_t] of array [slot_t] of entry_t;
    credits            : array [lane_t] of count_t;
    beat               : array [lane_t] of beat_t;
    lane               : array [lane_t] of lane_state_t;
    access             : array [bank_t] of access_reg_t;
    pointer            : array [bank_t] of lane_t;
    restore_turn       : bank_t;
    save_request       : array [lane_t] of request_t;
    restore_request    : array [lane_t] of request_t;
    save_grant         : array [lane_t] of boolean;
    save_grant_delayed : array [lane_t] of boolean;
    save_grant_late    : array [lane_t] of boolean;
    restore_grant      : array [lane_t] of boolean;
    restore_bus        : return_t;
    record_sent        : array [lane_t] of boolean;
    store              : array [flow_t] of version_t;
    expected           : array [flow_t] of version_t;
    cleared            : array [flow_t] of boolean;
  end;

  -- stimulus budget, kept across a reset
  budget_t : record
    packets_left : 0 .. PACKETS;
    clears_left  : 0 .. CLEARS;
    reset_done   : boolean;
  end;

var
  s      : state_t;
  budget : budget_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(f : flow_t) : bank_t;
begin
  return f % 2;
end;

function next_version(v : version_t) : version_t;
begin
  if v = VERSIONS then
    return 1;
  end;
  return v + 1;
end;

function resident(f : flow_t) : boolean;
begin
  return exists l : lane_t do exists k : slot_t do
    s.table[l][k].valid & s.table[l][k].flow = f
  endexists endexists;
end;

function newest_slot(l : lane_t) : slot_t;
begin
  if s.table[l][1].valid then
    return 1;
  end;
  return 0;
end;

function queued_flows(l : lane_t) : 0 .. 2;
begin
  if s.table[l][1].valid then
    return 2;
  elsif s.table[l][0].valid then
    return 1;
  end;
  return 0;
end;

function save_busy(l : lane_t; f : flow_t) : boolean;
begin
  return s.lane[l].save.phase != SAVE_IDLE & s.lane[l].save.flow = f;
end;

function restore_port_valid(l : lane_t) : boolean;
begin
  return s.lane[l].live.phase = LOAD_REQUESTED | s.lane[l].staged.phase = LOAD_REQUESTED;
end;

function restore_port_flow(l : lane_t) : flow_t;
begin
  if s.lane[l].live.phase = LOAD_REQUESTED then
    return s.lane[l].live.flow;
  end;
  return s.lane[l].staged.flow;
end;

-- The lane's port stays high while the grant and the lane's registered copy of it are in
-- flight, and the store's registered request follows it one cycle later.
function save_port_ready(l : lane_t; b : bank_t) : boolean;
begin
  return s.save_request[l].valid
       & bank_of(s.save_request[l].flow) = b
       & !s.save_grant[l]
       & !s.save_grant_delayed[l]
       & !s.save_grant_late[l];
end;

-- The restore request is registered at the store from its next state, which leaves the
-- port out while its grant is taken, registered and seen by the lane.
function restore_port_ready(l : lane_t; b : bank_t) : boolean;
begin
  return s.restore_request[l].valid
       & bank_of(s.restore_request[l].flow) = b;
end;

procedure clear_load(var x : load_t);
begin
  x.phase := LOAD_IDLE;
  undefine x.flow;
  undefine x.version;
end;

procedure clear_slot(var e : entry_t);
begin
  e.valid := false;
  undefine e.flow;
  undefine e.packets;
  undefine e.clear_pending;
end;

procedure core_reset();
begin
  undefine s;
  s.head.valid := false;
  for l : lane_t do
    for k : slot_t do
      clear_slot(s.table[l][k]);
    end;
    s.credits[l] := CREDITS;
    s.beat[l].valid := false;
    s.lane[l].count := 0;
    clear_load(s.lane[l].live);
    clear_load(s.lane[l].staged);
    s.lane[l].save.phase := SAVE_IDLE;
    s.lane[l].record_pending := false;
    s.lane[l].done_pulse := false;
    s.lane[l].save_grant_q := false;
    s.lane[l].restore_grant_q := false;
    s.lane[l].record_sent_q := false;
    s.save_request[l].valid := false;
    s.restore_request[l].valid := false;
    s.save_grant[l] := false;
    s.save_grant_delayed[l] := false;
    s.save_grant_late[l] := false;
    s.restore_grant[l] := false;
    s.record_sent[l] := false;
  end;
  for b : bank_t do
    s.access[b].kind := ACCESS_NONE;
    s.pointer[b] := 0;
  end;
  s.restore_bus.valid := false;
  s.restore_turn := 0;
  for f : flow_t do
    s.store[f] := 0;
    s.expected[f] := 0;
    s.cleared[f] := false;
  end;
end;

function drained() : boolean;
begin
  return !s.head.valid
       & forall l : lane_t do
           !s.beat[l].valid
           & s.lane[l].count = 0
           & s.lane[l].live.phase = LOAD_IDLE
           & s.lane[l].save.phase = SAVE_IDLE
           & !s.lane[l].record_pending
           & !s.table[l][0].valid
         endforall
       & forall b : bank_t do s.access[b].kind = ACCESS_NONE endforall;
end;

-- ============================================================================
-- One cycle of core_clk
-- ============================================================================

-- arrival 0 is no packet, arrival f+1 a packet of flow f, and flow_clear likewise
procedure cycle(arrival : 0 .. FLOWS; flow_clear : 0 .. FLOWS; ready : boolean);
var n       : state_t;
var f       : flow_t;
var k       : slot_t;
var target  : lane_t;
var found   : boolean;
var packets : 0 .. CREDITS + 1;
var value   : version_t;
var taken_restore : boolean;
var l       : lane_t;
var bank    : bank_t;
begin
  n := s;

  -- Stream head
  if !s.head.valid & arrival > 0 then
    n.head.valid := true;
    n.head.flow := arrival - 1;
  end;

  -- Context for the head packet
  found := false;
  if s.head.valid & flow_clear = 0 then
    f := s.head.flow;
    if resident(f) then
      for j : lane_t do
        k := newest_slot(j);
        if s.table[j][k].valid & s.table[j][k].flow = f
           & !s.table[j][k].clear_pending & s.credits[j] > 0 then
          found := true;
          target := j;
        end;
      end;
    else
      for j : lane_t do
        if s.credits[j] > 0 & queued_flows(j) < 2 then
          if !found then
            found := true;
            target := j;
          elsif s.credits[j] > s.credits[target] then
            target := j;
          end;
        end;
      end;
    end;
  end;

  if found then
    n.beat[target].valid := true;
    n.beat[target].packet.flow := s.head.flow;
    n.beat[target].packet.fresh := s.cleared[s.head.flow];
    n.cleared[s.head.flow] := false;
    n.head.valid := false;
    undefine n.head.flow;
  end;

  -- Credits
  for j : lane_t do
    if !found | target != j then
      n.beat[j].valid := false;
      undefine n.beat[j].packet;
    end;
    if found & target = j then
      n.credits[j] := n.credits[j] - 1;
    end;
    if s.lane[j].done_pulse then
      n.credits[j] := n.credits[j] + 1;
    end;
  end;

  -- Residency table, all events of the cycle merged
  for j : lane_t do
    for m : slot_t do
      if s.table[j][m].valid then
        packets := s.table[j][m].packets;
        if found & target = j & resident(s.head.flow)
           & s.table[j][m].flow = s.head.flow then
          packets := packets + 1;
        end;
        if s.lane[j].done_pulse then
          if m = 0 & s.table[j][0].packets > 0 then
            packets := packets - 1;
          elsif m = 1 & (s.table[j][0].packets = 0) & s.table[j][1].packets > 0 then
            packets := packets - 1;
          end;
        end;
        assert packets <= CREDITS "residency count overflow";
        n.table[j][m].packets := packets;
        if flow_clear > 0 & s.table[j][m].flow = flow_clear - 1 then
          n.table[j][m].clear_pending := true;
        end;
      end;
    end;
    if s.lane[j].done_pulse
       & !(s.table[j][0].valid & s.table[j][0].packets > 0)
       & !(s.table[j][1].valid & s.table[j][1].packets > 0) then
      error "packet done with no packet queued";
    end;
  end;

  -- new entry
  if found & !resident(s.head.flow) then
    k := queued_flows(target);
    n.table[target][k].valid := true;
    n.table[target][k].flow := s.head.flow;
    n.table[target][k].packets := 1;
    n.table[target][k].clear_pending := false;
  end;

  -- Store access of this cycle, taken in the previous one
  n.restore_bus.valid := false;
  undefine n.restore_bus.lane;
  undefine n.restore_bus.version;
  for b : bank_t do
    switch s.access[b].kind
    case ACCESS_SAVE:
      f := s.access[b].flow;
      l := s.access[b].lane;
      found := false;
      for m : slot_t do
        if s.table[l][m].valid & s.table[l][m].flow = f then
          found := true;
          k := m;
        end;
      end;
      if !found then
        error "save of a flow that is not resident in its context";
      end;
      value := s.access[b].version;
      if n.table[l][k].packets = 0 then
        if n.table[l][k].clear_pending then
          value := 0;
        end;
        if k = 0 then
          n.table[l][0] := n.table[l][1];
        end;
        clear_slot(n.table[l][1]);
      end;
      n.store[f] := value;
    case ACCESS_RESTORE:
      n.restore_bus.valid := true;
      n.restore_bus.lane := s.access[b].lane;
      n.restore_bus.version := s.store[s.access[b].flow];
    case ACCESS_CLEAR:
      n.store[s.access[b].flow] := 0;
    endswitch;
  end;

  -- Flow clear of a stored flow takes its bank in the next cycle
  for b : bank_t do
    n.access[b].kind := ACCESS_NONE;
    undefine n.access[b].lane;
    undefine n.access[b].flow;
    undefine n.access[b].version;
  end;
  if flow_clear > 0 then
    n.cleared[flow_clear - 1] := true;
    if !resident(flow_clear - 1) then
      n.access[bank_of(flow_clear - 1)].kind := ACCESS_CLEAR;
      n.access[bank_of(flow_clear - 1)].flow := flow_clear - 1;
    end;
  end;

  -- Bank arbiters
  -- The restore bus is shared, so one restore is taken per cycle and a bank refused
  -- a restore goes first in the next conflict.
  for j : lane_t do
    n.save_grant[j] := false;
    n.save_grant_delayed[j] := s.save_grant[j];
    n.save_grant_late[j] := s.save_grant_delayed[j];
    n.restore_grant[j] := false;
  end;
  taken_restore := false;
  for turn : 0 .. BANKS - 1 do
    bank := (s.restore_turn + turn) % BANKS;
    if n.access[bank].kind = ACCESS_NONE then
      for step : 1 .. LANES do
        l := (s.pointer[bank] + step) % LANES;
        if n.access[bank].kind = ACCESS_NONE then
          if save_port_ready(l, bank) then
            if s.lane[l].save.phase != SAVE_REQUESTED
               | s.lane[l].save.flow != s.save_request[l].flow then
              error "save word gone before its take";
            end;
            n.access[bank].kind := ACCESS_SAVE;
            n.access[bank].lane := l;
            n.access[bank].flow := s.save_request[l].flow;
            n.access[bank].version := s.lane[l].save.version;
            n.save_grant[l] := true;
            n.pointer[bank] := l;
          elsif restore_port_ready(l, bank) then
            if !restore_port_valid(l)
               | restore_port_flow(l) != s.restore_request[l].flow then
              error "restore request gone before its take";
            end;
            if taken_restore then
              n.restore_turn := bank;
            else
              n.access[bank].kind := ACCESS_RESTORE;
              n.access[bank].lane := l;
              n.access[bank].flow := restore_port_flow(l);
              n.restore_grant[l] := true;
              n.pointer[bank] := l;
              taken_restore := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Save request registers
  for j : lane_t do
    n.save_request[j].valid := s.lane[j].save.phase = SAVE_REQUESTED;
    if n.save_request[j].valid then
      n.save_request[j].flow := s.lane[j].save.flow;
    else
      undefine n.save_request[j].flow;
    end;
  end;

  -- Restore request registers
  for j : lane_t do
    n.restore_request[j].valid := restore_port_valid(j)
                                & !n.restore_grant[j]
                                & !s.restore_grant[j]
                                & !s.lane[j].restore_grant_q;
    if n.restore_request[j].valid then
      n.restore_request[j].flow := restore_port_flow(j);
    else
      undefine n.restore_request[j].flow;
    end;
  end;

  -- Merger, lowest lane first
  for j : lane_t do
    n.record_sent[j] := false;
  end;
  if ready then
    found := false;
    for j : lane_t do
      if !found & s.lane[j].record_pending & !s.record_sent[j] & !s.lane[j].record_sent_q then
        found := true;
        n.record_sent[j] := true;
        for i : lane_t do
          if i != j & s.lane[i].record_pending
             & !s.record_sent[i] & !s.lane[i].record_sent_q
             & s.lane[i].record_flow = s.lane[j].record_flow then
            error "records of one flow pending in two contexts";
          end;
        end;
      end;
    end;
  end;

  -- Lanes
  for j : lane_t do
    n.lane[j].save_grant_q := s.save_grant[j];
    n.lane[j].restore_grant_q := s.restore_grant[j];
    n.lane[j].record_sent_q := s.record_sent[j];
    n.lane[j].done_pulse := false;

    -- record sent
    if s.lane[j].record_sent_q then
      n.lane[j].record_pending := false;
      undefine n.lane[j].record_flow;
    end;

    -- save granted
    if s.lane[j].save_grant_q then
      assert s.lane[j].save.phase = SAVE_REQUESTED "save grant without a save";
      n.lane[j].save.phase := SAVE_IDLE;
      undefine n.lane[j].save.flow;
      undefine n.lane[j].save.version;
    end;

    -- restore granted and returned
    if s.lane[j].restore_grant_q then
      if s.lane[j].live.phase = LOAD_REQUESTED then
        n.lane[j].live.phase := LOAD_WAITING;
      elsif s.lane[j].staged.phase = LOAD_REQUESTED then
        n.lane[j].staged.phase := LOAD_WAITING;
      else
        error "restore grant without a request";
      end;
    end;
    if s.restore_bus.valid & s.restore_bus.lane = j then
      if n.lane[j].live.phase = LOAD_WAITING | n.lane[j].live.phase = LOAD_REQUESTED then
        n.lane[j].live.phase := LOAD_DONE;
        n.lane[j].live.version := s.restore_bus.version;
      elsif n.lane[j].staged.phase = LOAD_WAITING | n.lane[j].staged.phase = LOAD_REQUESTED then
        n.lane[j].staged.phase := LOAD_DONE;
        n.lane[j].staged.version := s.restore_bus.version;
      else
        error "restore data without a request";
      end;
    end;

    -- scan the head packet
    if s.lane[j].live.phase = LOAD_DONE & s.lane[j].count > 0
       & s.lane[j].buffer[0].flow = s.lane[j].live.flow
       & !s.lane[j].record_pending then
      f := s.lane[j].live.flow;
      if s.lane[j].buffer[0].fresh then
        assert s.lane[j].live.version = 0 "cleared flow restored with old state";
      else
        assert s.lane[j].live.version = s.expected[f] "restored state is not the last saved one";
      end;
      n.lane[j].live.version := next_version(s.lane[j].live.version);
      n.expected[f] := n.lane[j].live.version;
      n.lane[j].record_pending := true;
      n.lane[j].record_flow := f;
      n.lane[j].done_pulse := true;
      n.lane[j].buffer[0] := s.lane[j].buffer[1];
      undefine n.lane[j].buffer[1];
      n.lane[j].count := s.lane[j].count - 1;

    -- switch away and start the save
    elsif s.lane[j].live.phase = LOAD_DONE & s.lane[j].save.phase = SAVE_IDLE
       & (s.lane[j].count = 0 | s.lane[j].buffer[0].flow != s.lane[j].live.flow) then
      n.lane[j].save.phase := SAVE_DRAIN;
      n.lane[j].save.flow := s.lane[j].live.flow;
      n.lane[j].save.version := s.lane[j].live.version;
      n.lane[j].live := n.lane[j].staged;
      clear_load(n.lane[j].staged);
    end;

    -- request the save once the records are out
    if s.lane[j].save.phase = SAVE_DRAIN
       & !(s.lane[j].record_pending & s.lane[j].record_flow = s.lane[j].save.flow) then
      n.lane[j].save.phase := SAVE_REQUESTED;
    end;

    -- request a restore
    if s.lane[j].live.phase = LOAD_IDLE & n.lane[j].live.phase = LOAD_IDLE
       & s.lane[j].count > 0
       & !save_busy(j, s.lane[j].buffer[0].flow) then
      n.lane[j].live.phase := LOAD_REQUESTED;
      n.lane[j].live.flow := s.lane[j].buffer[0].flow;
    elsif s.lane[j].live.phase = LOAD_DONE & n.lane[j].live.phase = LOAD_DONE
       & s.lane[j].staged.phase = LOAD_IDLE & n.lane[j].staged.phase = LOAD_IDLE
       & s.lane[j].count = 2
       & s.lane[j].buffer[1].flow != s.lane[j].live.flow
       & !save_busy(j, s.lane[j].buffer[1].flow) then
      n.lane[j].staged.phase := LOAD_REQUESTED;
      n.lane[j].staged.flow := s.lane[j].buffer[1].flow;
    end;

    -- beat enters the buffer
    if s.beat[j].valid then
      n.lane[j].buffer[n.lane[j].count] := s.beat[j].packet;
      n.lane[j].count := n.lane[j].count + 1;
    end;
    if n.lane[j].count < CREDITS then
      undefine n.lane[j].buffer[CREDITS - 1];
    end;
    if n.lane[j].count = 0 then
      undefine n.lane[j].buffer;
    end;
  end;

  s := n;
end;

-- ============================================================================
-- Start and rules
-- ============================================================================

startstate "reset"
  core_reset();
  budget.packets_left := PACKETS;
  budget.clears_left := CLEARS;
  budget.reset_done := false;
end;

-- Every scanned packet gives one record, so the match path is always loaded.
ruleset arrival : 0 .. FLOWS; flow_clear : 0 .. FLOWS; ready : boolean do
  rule "cycle"
    (arrival = 0 | (!s.head.valid & budget.packets_left > 0))
    & (flow_clear = 0 | budget.clears_left > 0)
  ==>
    if arrival > 0 then
      budget.packets_left := budget.packets_left - 1;
    end;
    if flow_clear > 0 then
      budget.clears_left := budget.clears_left - 1;
    end;
    cycle(arrival, flow_clear, ready);
  end;
end;

rule "clear all"
  drained() & budget.clears_left > 0
==>
  budget.clears_left := budget.clears_left - 1;
  for f : flow_t do
    s.store[f] := 0;
    s.cleared[f] := true;
  end;
end;

rule "core reset"
  !budget.reset_done
==>
  budget.reset_done := true;
  core_reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

function holders(f : flow_t) : 0 .. 3 * LANES;
var count : 0 .. 3 * LANES;
begin
  count := 0;
  for l : lane_t do
    if s.lane[l].live.phase != LOAD_IDLE & s.lane[l].live.flow = f then
      count := count + 1;
    end;
    if s.lane[l].staged.phase != LOAD_IDLE & s.lane[l].staged.flow = f then
      count := count + 1;
    end;
    if s.lane[l].save.phase != SAVE_IDLE & s.lane[l].save.flow = f then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "one owner per flow"
  forall f : flow_t do holders(f) <= 1 endforall;

invariant "credits match buffer space"
  forall l : lane_t do
    s.credits[l] + s.lane[l].count + (s.beat[l].valid ? 1 : 0)
      + (s.lane[l].done_pulse ? 1 : 0) = CREDITS
  endforall;

liveness "stream head is dispatched"
  !s.head.valid;

liveness "every lane empties"
  forall l : lane_t do s.lane[l].count = 0 endforall;
