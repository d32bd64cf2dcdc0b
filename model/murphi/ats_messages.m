const
  ENTRIES  : 1;                         -- in-flight entries
  TAGS     : 2;                         -- Translation Requests the device can have outstanding
  ITAGS    : 2;
  PAGES    : 2;
  CC_MAX   : 2;                         -- largest completion count
  COMMANDS : 2;                         -- command queue depth
  FILLS    : 1;
  RESETS   : 1;                         -- core resets
  STRAYS   : 1;                         -- duplicate Invalidate Completions
  DRAIN_STEPS : 12;

type
  entry_t : scalarset(ENTRIES);
  page_t  : scalarset(PAGES);
  itag_t  : 0..ITAGS-1;
  gen_t   : 0..FILLS;                   -- page-table version
  count_t : 0..CC_MAX;
  cc_t    : 1..CC_MAX;
  depth_t : 0..COMMANDS;
  slot_t  : 0..COMMANDS-1;
  vector_t : 0..(1 << ITAGS)-1;

  stage_t : enum { EMPTY, HELD, READY, OUTPUT };
  action_t : enum { PLAIN, HOLD, RACE };
  itag_state_t : enum { FREE, ALLOCATED, ISSUED };
  phase_t : enum { IDLE, COMPARED, PRESENTED };

  request_r : record
    valid : boolean;
    page  : page_t;
  end;

  entry_r : record
    stage   : stage_t;
    page    : page_t;
    gen     : gen_t;                    -- page-table version read by the lookup
    payload : boolean;                  -- R, W or X in the offered completion
    match   : boolean;
    mark    : array[itag_t] of boolean;
    must_clear : boolean;               -- in flight and in range while an Invalidate Request was presented
  end;

  itag_r : record
    state   : itag_state_t;
    count   : count_t;
    target  : cc_t;
    tainted : boolean;                  -- counted a completion that its own request did not cause
  end;

  invalidation_r : record
    page : page_t;
    gen  : gen_t;                       -- version that the host wants gone
    race : boolean;
    ahead : depth_t;                    -- commands ahead of it, for commands
  end;

  inv_r : record                        -- compare and present register
    phase : phase_t;
    itag  : itag_t;
    inv   : invalidation_r;
  end;

  race_r : record                       -- race invalidation waiting for the compare register
    valid : boolean;
    itag  : itag_t;
    inv   : invalidation_r;
  end;

  fill_r : record
    valid : boolean;
    page  : page_t;
  end;

  owed_r : record                       -- completions that the device still owes under one ITag
    valid     : boolean;                -- for the use that the agent has issued
    cc        : cc_t;
    remaining : cc_t;
    old       : 0..2*CC_MAX;            -- for uses that the agent has dropped, sent first
    old_cc    : cc_t;
    old_reset : boolean;                -- dropped by a core reset
  end;

  state_t : record
    -- agent
    queue    : request_r;               -- request queue, one deep
    entry    : array[entry_t] of entry_r;
    itag     : array[itag_t] of itag_r;
    last     : itag_t;
    inv      : inv_r;
    race     : race_r;
    command  : array[slot_t] of invalidation_r;
    commands : depth_t;
    fill     : fill_r;
    -- page table, kept through a core reset
    gen      : array[page_t] of gen_t;
    -- device
    outstanding : 0..TAGS;
    owed     : array[itag_t] of owed_r;
    purged   : array[page_t] of gen_t;  -- newest version that an Invalidate Request has taken away
    -- host and faults
    fills    : 0..FILLS;
    resets   : 0..RESETS;
    strays   : 0..STRAYS;
  end;

var
  s : state_t;

-- HELPERS

function cleared(x : state_t; e : entry_t) : boolean;
begin
  if x.entry[e].match then
    return true;
  end;
  for t : itag_t do
    if x.entry[e].mark[t] then
      return true;
    end;
  end;
  return false;
end;

function blocked(x : state_t) : boolean;
begin
  return exists e : entry_t do
    x.entry[e].stage = OUTPUT & x.entry[e].match & x.entry[e].payload
  end;
end;

function offering(x : state_t) : boolean;
begin
  return exists e : entry_t do x.entry[e].stage = OUTPUT end;
end;

function next_free(x : state_t) : 0..ITAGS;
var t : 0..ITAGS;
begin
  for k := 1 to ITAGS do
    t := (x.last + k) % ITAGS;
    if x.itag[t].state = FREE then
      return t;
    end;
  end;
  return ITAGS;
end;

function held_by_agent(x : state_t) : 0..TAGS;
var k : 0..TAGS;
begin
  k := 0;
  if x.queue.valid then
    k := k + 1;
  end;
  for e : entry_t do
    if x.entry[e].stage != EMPTY then
      k := k + 1;
    end;
  end;
  return k;
end;

function freeable(x : state_t; i : itag_t) : boolean;
begin
  if x.itag[i].state != ISSUED then
    return false;
  end;
  if x.itag[i].count = 0 then
    return false;
  end;
  return x.itag[i].count >= x.itag[i].target & !exists e : entry_t do x.entry[e].mark[i] end;
end;

function owes(x : state_t; i : itag_t) : boolean;
begin
  return x.owed[i].valid | x.owed[i].old > 0;
end;

-- the host's rule after a core reset
function host_may_invalidate(x : state_t) : boolean;
begin
  return forall i : itag_t do !x.owed[i].old_reset end;
end;

function quiet(x : state_t) : boolean;
begin
  return !x.queue.valid & x.inv.phase = IDLE & !x.race.valid & x.commands = 0 & !x.fill.valid
    & x.outstanding = 0
    & (forall e : entry_t do x.entry[e].stage = EMPTY end)
    & (forall i : itag_t do x.itag[i].state = FREE & !owes(x, i) end);
end;

procedure clear_entry(var y : entry_r);
begin
  y.stage := EMPTY;
  undefine y.page;
  undefine y.gen;
  undefine y.payload;
  y.match := false;
  for t : itag_t do
    y.mark[t] := false;
  end;
  y.must_clear := false;
end;

procedure clear_owed(var y : owed_r);
begin
  y.valid := false;
  undefine y.cc;
  undefine y.remaining;
end;

-- the agent has dropped the use that the device is answering
procedure orphan(var y : owed_r; reset : boolean);
begin
  if y.valid then
    y.old := y.old + y.remaining;
    y.old_cc := y.cc;
    y.old_reset := y.old_reset | reset;
    clear_owed(y);
  end;
end;

procedure free_itag(var y : itag_r);
begin
  y.state := FREE;
  undefine y.count;
  undefine y.target;
  y.tainted := false;
end;

procedure clear_inv(var x : state_t);
begin
  x.inv.phase := IDLE;
  undefine x.inv.itag;
  undefine x.inv.inv;
end;

procedure clear_race(var x : state_t);
begin
  x.race.valid := false;
  undefine x.race.itag;
  undefine x.race.inv;
end;

procedure clear_agent(var x : state_t);
begin
  x.queue.valid := false;
  undefine x.queue.page;
  for e : entry_t do
    clear_entry(x.entry[e]);
  end;
  for i : itag_t do
    free_itag(x.itag[i]);
  end;
  x.last := ITAGS - 1;
  clear_inv(x);
  clear_race(x);
  for k : slot_t do
    undefine x.command[k];
  end;
  x.commands := 0;
  x.fill.valid := false;
  undefine x.fill.page;
end;

-- AGENT STEPS

procedure allocate(var x : state_t; i : itag_t);
begin
  x.itag[i].state := ALLOCATED;
  x.itag[i].count := 0;
  undefine x.itag[i].target;
  x.itag[i].tainted := false;
  x.last := i;
end;

procedure compare(var x : state_t; i : itag_t; inv : invalidation_r);
begin
  x.inv.phase := COMPARED;
  x.inv.itag := i;
  x.inv.inv := inv;
  for e : entry_t do
    if x.entry[e].stage != EMPTY then
      x.entry[e].match := x.entry[e].page = inv.page;
    end;
  end;
end;

procedure retire(var x : state_t; i : itag_t);
begin
  assert x.itag[i].state = ISSUED "ITag freed before its Invalidate Request was taken";
  if x.owed[i].valid then
    assert x.itag[i].tainted "ITag retired before the device answered its Invalidate Request";
    orphan(x.owed[i], false);
  end;
  free_itag(x.itag[i]);
end;

-- Steps that wait for no input are taken at once: freeing an ITag, allocation with its compare, and the first
-- cycle of ireq_valid.
procedure settle(var x : state_t);
var i : 0..ITAGS;
begin
  for j : itag_t do
    if freeable(x, j) then
      retire(x, j);
    end;
  end;
  if x.inv.phase = IDLE then
    if x.race.valid then
      compare(x, x.race.itag, x.race.inv);
      clear_race(x);
    elsif x.commands > 0 then
      i := next_free(x);
      if i != ITAGS then
        allocate(x, i);
        compare(x, i, x.command[0]);
        for k : slot_t do
          if k + 1 < COMMANDS then
            x.command[k] := x.command[k + 1];
          end;
        end;
        undefine x.command[COMMANDS - 1];
        x.commands := x.commands - 1;
      end;
    end;
  end;
  if x.inv.phase = COMPARED & !blocked(x) then
    for e : entry_t do
      if x.entry[e].stage != EMPTY & x.entry[e].match then
        x.entry[e].mark[x.inv.itag] := true;
        x.entry[e].must_clear := true;
      end;
    end;
    x.inv.phase := PRESENTED;
  end;
end;

-- a request leaves the request queue, is looked up and its schedule entry applied
procedure issue(var x : state_t; e : entry_t; action : action_t);
var i : 0..ITAGS;
begin
  x.entry[e].stage := (action = PLAIN) ? READY : HELD;
  x.entry[e].page := x.queue.page;
  x.entry[e].gen := x.gen[x.queue.page];
  x.queue.valid := false;
  undefine x.queue.page;

  -- compared on the way into its entry
  if x.inv.phase != IDLE & x.inv.inv.page = x.entry[e].page then
    x.entry[e].match := true;
    if x.inv.phase = PRESENTED then
      x.entry[e].mark[x.inv.itag] := true;
      x.entry[e].must_clear := true;
    end;
  end;

  -- race invalidation ahead of the command queue, dropped when no ITag is free
  if action = RACE then
    i := next_free(x);
    if i != ITAGS then
      assert !x.race.valid "second race invalidation waiting";
      allocate(x, i);
      x.race.valid := true;
      x.race.itag := i;
      x.race.inv.page := x.entry[e].page;
      x.race.inv.gen := x.gen[x.entry[e].page];
      x.race.inv.race := true;
      undefine x.race.inv.ahead;
    end;
  end;
end;

procedure output(var x : state_t; e : entry_t);
begin
  x.entry[e].stage := OUTPUT;
  x.entry[e].payload := !cleared(x, e);
end;

-- DEVICE STEPS

procedure take_completion(var x : state_t; e : entry_t);
begin
  assert x.outstanding > 0 "Translation Completion with no request outstanding";
  if x.entry[e].payload then
    assert !x.entry[e].must_clear
      "completion with permissions left after the Invalidate Request of its page was presented";
    assert x.entry[e].gen >= x.purged[x.entry[e].page]
      "device was given a stale translation after the Invalidate Request of its page";
  end;
  x.outstanding := x.outstanding - 1;
  clear_entry(x.entry[e]);
end;

procedure take_invalidation(var x : state_t; cc : cc_t);
var i : itag_t;
begin
  i := x.inv.itag;
  assert !x.owed[i].valid "Invalidate Request for an ITag that the device has not answered yet";
  assert !x.owed[i].old_reset
    "Invalidate Request for an ITag that the device still answers from before the core reset";
  if !x.inv.inv.race then
    assert x.inv.inv.ahead = 0 "Invalidate Requests out of command order";
    for k : slot_t do
      if k < x.commands then
        x.command[k].ahead := x.command[k].ahead - 1;
      end;
    end;
  end;
  if x.purged[x.inv.inv.page] < x.inv.inv.gen then
    x.purged[x.inv.inv.page] := x.inv.inv.gen;
  end;
  x.owed[i].valid := true;
  x.owed[i].cc := cc;
  x.owed[i].remaining := cc;
  x.itag[i].state := ISSUED;
  for e : entry_t do
    x.entry[e].match := false;
  end;
  clear_inv(x);
end;

-- one Invalidate Completion from the device, with every ITag of the vector
procedure answer(var x : state_t; vector : vector_t);
var
  cc : cc_t;
  dropped : boolean;
begin
  for i : itag_t do
    if ((vector >> i) & 1) = 1 then
      dropped := x.owed[i].old > 0;
      if dropped then
        cc := x.owed[i].old_cc;
        x.owed[i].old := x.owed[i].old - 1;
        if x.owed[i].old = 0 then
          undefine x.owed[i].old_cc;
          x.owed[i].old_reset := false;
        end;
      else
        cc := x.owed[i].cc;
        if x.owed[i].remaining = 1 then
          clear_owed(x.owed[i]);
        else
          x.owed[i].remaining := x.owed[i].remaining - 1;
        end;
      end;
      if x.itag[i].state = ISSUED then
        if x.itag[i].count < CC_MAX then
          x.itag[i].count := x.itag[i].count + 1;
        end;
        x.itag[i].target := cc;
        if dropped then
          x.itag[i].tainted := true;
        end;
      else
        assert dropped "Invalidate Completion of a current request found its ITag not issued";
      end;
    end;
  end;
end;

-- several ITags share a completion only when each answers its current use with the same count
function answerable(x : state_t; vector : vector_t) : boolean;
var
  cc : 0..CC_MAX;
  bits : 0..ITAGS;
begin
  cc := 0;
  bits := 0;
  for i : itag_t do
    if ((vector >> i) & 1) = 1 then
      bits := bits + 1;
      if !owes(x, i) then
        return false;
      end;
    end;
  end;
  if bits > 1 then
    for i : itag_t do
      if ((vector >> i) & 1) = 1 then
        if x.owed[i].old > 0 | !x.owed[i].valid then
          return false;
        end;
        if cc != 0 & cc != x.owed[i].cc then
          return false;
        end;
        cc := x.owed[i].cc;
      end;
    end;
  end;
  return bits > 0;
end;

-- PROGRESS

-- The agent, the device and the host take every step that moves work on, in a fixed order, and start nothing new:
-- every reachable state must come to rest within DRAIN_STEPS rounds.
function drains(start : state_t) : boolean;
var
  x : state_t;
  done : boolean;
begin
  x := start;
  for k := 1 to DRAIN_STEPS do
    if quiet(x) then
      return true;
    end;
    if x.fill.valid then
      x.gen[x.fill.page] := x.gen[x.fill.page] + 1;
      x.fill.valid := false;
      undefine x.fill.page;
    end;
    for e : entry_t do
      if x.entry[e].stage = OUTPUT then
        take_completion(x, e);
      end;
    end;
    for e : entry_t do
      if x.entry[e].stage = HELD then
        x.entry[e].stage := READY;
      end;
    end;
    done := false;
    for e : entry_t do
      if !done & x.entry[e].stage = READY & !offering(x) then
        output(x, e);
        done := true;
      end;
    end;
    done := false;
    for e : entry_t do
      if !done & x.queue.valid & x.entry[e].stage = EMPTY then
        issue(x, e, PLAIN);
        done := true;
      end;
    end;
    if x.inv.phase = PRESENTED then
      take_invalidation(x, 1);
    end;
    for j : itag_t do
      if owes(x, j) then
        answer(x, 1 << j);
      end;
    end;
    if x.outstanding > held_by_agent(x) then
      x.outstanding := held_by_agent(x);
    end;
    settle(x);
  end;
  return quiet(x);
end;

-- DEVICE RULES

-- Each rule is one step of the agent, the device or the host, taken whole, and a transfer on a port is one rule of
-- the side that receives it. The lookup reads the page table in the step in which a request leaves the request
-- queue. A fill that is written makes every translation of its page read before it stale, and the device keeps
-- every translation it is given until an Invalidate Request of its page.

ruleset p : page_t do
  rule "Translation Request"
    s.outstanding < TAGS & !s.queue.valid
  ==>
  begin
    s.outstanding := s.outstanding + 1;
    s.queue.valid := true;
    s.queue.page := p;
  end;
end;

ruleset e : entry_t do
  rule "Translation Completion"
    s.entry[e].stage = OUTPUT
  ==>
  begin
    take_completion(s, e);
    settle(s);
  end;
end;

ruleset cc : cc_t do
  rule "Invalidate Request"
    s.inv.phase = PRESENTED
  ==>
  begin
    take_invalidation(s, cc);
    settle(s);
  end;
end;

ruleset vector : vector_t do
  rule "Invalidate Completion"
    answerable(s, vector)
  ==>
  begin
    answer(s, vector);
    settle(s);
  end;
end;

-- requests lost with a core reset, given up after the device's completion timeout
rule "completion timeout"
  s.outstanding > held_by_agent(s)
==>
begin
  s.outstanding := s.outstanding - 1;
end;

-- AGENT RULES

-- races need inject_enable, which the host sets under the same rule as its commands
ruleset e : entry_t; action : action_t do
  rule "leave the request queue"
    s.queue.valid & s.entry[e].stage = EMPTY & (action != RACE | host_may_invalidate(s))
  ==>
  begin
    issue(s, e, action);
    settle(s);
  end;
end;

ruleset e : entry_t do
  rule "release"
    s.entry[e].stage = HELD
  ==>
  begin
    s.entry[e].stage := READY;
  end;

  rule "offer completion"
    s.entry[e].stage = READY & !offering(s)
  ==>
  begin
    output(s, e);
  end;
end;

-- HOST AND FAULT RULES

ruleset p : page_t do
  rule "fill"
    s.fills > 0 & !s.fill.valid
  ==>
  begin
    s.fills := s.fills - 1;
    s.fill.valid := true;
    s.fill.page := p;
  end;

  -- The host writes INV_COMMAND once its fill is written, and after a core reset only once the device has
  -- answered every Invalidate Request taken before the reset.
  rule "invalidation command"
    s.commands < COMMANDS & !(s.fill.valid & s.fill.page = p) & host_may_invalidate(s)
  ==>
  begin
    s.command[s.commands].page := p;
    s.command[s.commands].gen := s.gen[p];
    s.command[s.commands].race := false;
    s.command[s.commands].ahead := s.commands;
    if s.inv.phase != IDLE then
      if !s.inv.inv.race then
        s.command[s.commands].ahead := s.commands + 1;
      end;
    end;
    s.commands := s.commands + 1;
    settle(s);
  end;
end;

rule "fill written"
  s.fill.valid
==>
begin
  s.gen[s.fill.page] := s.gen[s.fill.page] + 1;
  s.fill.valid := false;
  undefine s.fill.page;
end;

rule "core reset"
  s.resets > 0
==>
begin
  clear_agent(s);
  for i : itag_t do
    orphan(s.owed[i], true);
  end;
  s.resets := s.resets - 1;
end;

-- a duplicate for an ITag that is not issued is dropped and changes nothing but UNEXPECTED_COUNT
ruleset i : itag_t; cc : cc_t do
  rule "duplicate Invalidate Completion"
    s.strays > 0 & s.itag[i].state = ISSUED
  ==>
  begin
    if s.itag[i].count < CC_MAX then
      s.itag[i].count := s.itag[i].count + 1;
    end;
    s.itag[i].target := cc;
    s.itag[i].tainted := true;
    s.strays := s.strays - 1;
    settle(s);
  end;
end;

startstate
begin
  clear_agent(s);
  for p : page_t do
    s.gen[p] := 0;
    s.purged[p] := 0;
  end;
  s.outstanding := 0;
  for i : itag_t do
    clear_owed(s.owed[i]);
    s.owed[i].old := 0;
    undefine s.owed[i].old_cc;
    s.owed[i].old_reset := false;
  end;
  s.fills := FILLS;
  s.resets := RESETS;
  s.strays := STRAYS;
end;

-- PROPERTIES

invariant "marks only under ITags in use"
  forall e : entry_t do forall i : itag_t do
    s.entry[e].mark[i] -> s.itag[i].state != FREE
  end end;

invariant "every translation comes to rest"
  drains(s);
