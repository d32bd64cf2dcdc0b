const
  ENTRIES : 2;                          -- in-flight entries
  ITAGS   : 2;
  PAGES   : 2;
  CC_MAX  : 2;                          -- largest completion count
  DRAIN_CYCLES : 16;

type
  entry_t : scalarset(ENTRIES);
  itag_t  : 0..ITAGS-1;
  page_t  : scalarset(PAGES);
  count_t : 0..CC_MAX;
  cc_t    : 1..CC_MAX;
  order_t : 0..ENTRIES-1;
  vector_t : 0..(1 << ITAGS)-1;

  stage_t : enum { EMPTY, BUILD, HELD, PARKED, READ, OUTPUT };
  action_t : enum { PLAIN, HOLD, RACE };
  itag_state_t : enum { FREE, ALLOCATED, ISSUED };
  phase_t : enum { IDLE, COMPARE, PRESENT };

  entry_r : record
    stage   : stage_t;
    page    : page_t;
    action  : action_t;
    payload : boolean;                  -- R, W or X in the formed completion
    queue   : order_t;                  -- place in the hold-buffer read order
    age     : order_t;                  -- older undelayed translations in flight
    match   : boolean;
    mark    : array[itag_t] of boolean;
    must_clear : boolean;               -- in flight and in range when ireq_valid first rose
    window  : boolean;                  -- in range between compare and ireq transfer
    exempt  : boolean;                  -- offered before its match could show
  end;

  itag_r : record
    state   : itag_state_t;
    count   : count_t;
    target  : cc_t;
    reduced : boolean;                  -- registered OR of the marks
    settled : boolean;                  -- reduced was sampled while issued
  end;

  inv_r : record
    phase  : phase_t;
    itag   : itag_t;
    page   : page_t;
    raised : boolean;                   -- ireq_valid high in the previous cycle
  end;

  race_r : record
    valid : boolean;
    itag  : itag_t;
    page  : page_t;
  end;

  command_r : record
    valid : boolean;
    page  : page_t;
  end;

  request_r : record                    -- request leaving the request queue
    valid  : boolean;
    page   : page_t;
    action : action_t;
  end;

  state_t : record
    entry   : array[entry_t] of entry_r;
    itag    : array[itag_t] of itag_r;
    last    : itag_t;
    inv     : inv_r;
    race    : race_r;                   -- race invalidation waiting for the compare register
    command : command_r;                -- head of the command queue
  end;

var
  s : state_t;

-- OUTPUTS AND HELPERS

function cleared(c : state_t; e : entry_t) : boolean;
begin
  if c.entry[e].match then
    return true;
  end;
  for t : itag_t do
    if c.entry[e].mark[t] then
      return true;
    end;
  end;
  return false;
end;

function tcpl_valid(c : state_t) : boolean;
begin
  return exists e : entry_t do c.entry[e].stage = OUTPUT end;
end;

function blocked(c : state_t) : boolean;
begin
  return exists e : entry_t do
    c.entry[e].stage = OUTPUT & c.entry[e].match & c.entry[e].payload
  end;
end;

function ireq_valid(c : state_t) : boolean;
begin
  return c.inv.phase = PRESENT & (c.inv.raised | !blocked(c));
end;

function next_free(c : state_t) : 0..ITAGS;
var t : 0..ITAGS;
begin
  for k := 1 to ITAGS do
    t := (c.last + k) % ITAGS;
    if c.itag[t].state = FREE then
      return t;
    end;
  end;
  return ITAGS;
end;

function parked(c : state_t) : 0..ENTRIES;
var k : 0..ENTRIES;
begin
  k := 0;
  for e : entry_t do
    if c.entry[e].stage = PARKED then
      k := k + 1;
    end;
  end;
  return k;
end;

function drained(c : state_t) : boolean;
begin
  return (forall e : entry_t do c.entry[e].stage = EMPTY end)
    & (forall i : itag_t do c.itag[i].state = FREE end)
    & c.inv.phase = IDLE & !c.race.valid & !c.command.valid;
end;

procedure clear_entry(var x : entry_r);
begin
  x.stage := EMPTY;
  undefine x.page;
  undefine x.action;
  undefine x.payload;
  undefine x.queue;
  undefine x.age;
  x.match := false;
  for t : itag_t do
    x.mark[t] := false;
  end;
  x.must_clear := false;
  x.window := false;
  x.exempt := false;
end;

procedure allocate(var n : state_t; t : itag_t);
begin
  n.itag[t].state := ALLOCATED;
  n.itag[t].count := 0;
  undefine n.itag[t].target;
  n.itag[t].settled := false;
  n.last := t;
end;

procedure release(var n : state_t; e : entry_t);
begin
  n.entry[e].queue := parked(n);
  n.entry[e].stage := PARKED;
end;

-- COMPLETION CHECKS

procedure leave(c : state_t; e : entry_t);
begin
  if c.entry[e].payload then
    assert !c.entry[e].must_clear
      "completion with permissions left after the Invalidate Request of its page was presented";
    -- A completion offered before its match could show leaves unchanged, and ireq_valid waits for it.
    assert !c.entry[e].window | c.entry[e].exempt
      "translation that matched an invalidation left with permissions";
  end;
  if c.entry[e].action = PLAIN then
    assert c.entry[e].age = 0 "undelayed completions left out of order";
  end;
end;

-- ONE CYCLE

-- Every register is loaded at the rising edge that ends the cycle, from the values it had during the cycle. The
-- stages from hash to result are folded into the cycle in which a request leaves the request queue, so a
-- translation is in BUILD in the next cycle.
procedure tick(c : state_t; var n : state_t; request : request_r; tcpl_ready : boolean;
               ireq_ready : boolean);
var
  tcpl_go, output_free, ireq_up, ireq_go, first, read_busy, read_go, older, race_seen, placed : boolean;
  race_page : page_t;
  t : 0..ITAGS;
  k : 0..ENTRIES;
begin
  n := c;
  tcpl_go := tcpl_valid(c) & tcpl_ready;
  output_free := !tcpl_valid(c) | tcpl_go;
  ireq_up := ireq_valid(c);
  ireq_go := ireq_up & ireq_ready;
  first := ireq_up & !c.inv.raised;

  -- TRANSLATION COMPLETION
  for e : entry_t do
    if c.entry[e].stage = OUTPUT & tcpl_go then
      leave(c, e);
      if c.entry[e].action = PLAIN then
        for f : entry_t do
          if c.entry[f].stage != EMPTY & f != e then
            if c.entry[f].action = PLAIN then
              n.entry[f].age := c.entry[f].age - 1;
            end;
          end;
        end;
      end;
      clear_entry(n.entry[e]);
    end;
  end;

  -- HOLD-BUFFER READ STAGE TO OUTPUT
  read_busy := false;
  read_go := false;
  for e : entry_t do
    if c.entry[e].stage = READ then
      read_busy := true;
      if output_free then
        n.entry[e].stage := OUTPUT;
        n.entry[e].payload := c.entry[e].payload & !cleared(c, e);
        read_go := true;
      end;
    end;
  end;

  -- HOLD-BUFFER READ
  -- in the order in which completions became ready to leave, one order of many that the specification allows
  if !read_busy | read_go then
    for e : entry_t do
      if c.entry[e].stage = PARKED then
        if c.entry[e].queue = 0 then
          n.entry[e].stage := READ;
          n.entry[e].payload := c.entry[e].payload & !cleared(c, e);
          undefine n.entry[e].queue;
        else
          n.entry[e].queue := c.entry[e].queue - 1;
        end;
      end;
    end;
  end;

  -- BUILD
  older := exists f : entry_t do
    (n.entry[f].stage = PARKED | n.entry[f].stage = READ) & n.entry[f].action = PLAIN
  end;
  for e : entry_t do
    if c.entry[e].stage = BUILD then
      n.entry[e].payload := !cleared(c, e);
      if c.entry[e].action != PLAIN then
        n.entry[e].stage := HELD;
      elsif output_free & !read_go & !older then
        n.entry[e].stage := OUTPUT;
      else
        n.entry[e].queue := parked(n);
        n.entry[e].stage := PARKED;
      end;
    end;
  end;

  -- COMPARE AND MARK
  for e : entry_t do
    if c.entry[e].stage != EMPTY & n.entry[e].stage != EMPTY then
      if c.inv.phase = COMPARE then
        n.entry[e].match := c.inv.page = c.entry[e].page;
      end;
      if ireq_up & c.entry[e].match then
        n.entry[e].mark[c.inv.itag] := true;
      end;
      if first & c.inv.page = c.entry[e].page then
        n.entry[e].must_clear := true;
      end;
      if c.inv.phase != IDLE & c.inv.page = c.entry[e].page & !c.entry[e].window then
        n.entry[e].window := true;
        n.entry[e].exempt := n.entry[e].stage = OUTPUT;
      end;
    end;
  end;

  -- ALLOCATION AND LOOKUP
  race_seen := false;
  if request.valid then
    placed := false;
    for e : entry_t do
      if !placed & c.entry[e].stage = EMPTY then
        placed := true;
        k := 0;
        for f : entry_t do
          if n.entry[f].stage != EMPTY then
            if n.entry[f].action = PLAIN then
              k := k + 1;
            end;
          end;
        end;
        n.entry[e].stage := BUILD;
        n.entry[e].page := request.page;
        n.entry[e].action := request.action;
        if request.action = PLAIN then
          n.entry[e].age := k;
        elsif request.action = RACE then
          race_seen := true;
          race_page := request.page;
        end;
        -- compared on the way into its entry
        if c.inv.phase != IDLE & c.inv.page = n.entry[e].page then
          n.entry[e].match := true;
          n.entry[e].window := true;
          if ireq_up then
            n.entry[e].mark[c.inv.itag] := true;
          end;
          if first then
            n.entry[e].must_clear := true;
          end;
        end;
      end;
    end;
  end;

  -- INVALIDATE REQUEST
  if ireq_go then
    n.itag[c.inv.itag].state := ISSUED;
    n.inv.phase := IDLE;
    undefine n.inv.itag;
    undefine n.inv.page;
    n.inv.raised := false;
    for e : entry_t do
      n.entry[e].match := false;
    end;
  elsif ireq_up then
    n.inv.raised := true;
  elsif c.inv.phase = COMPARE then
    n.inv.phase := PRESENT;
  end;

  -- ITAG ALLOCATION
  if n.inv.phase = IDLE then
    if c.race.valid then
      n.inv.phase := COMPARE;
      n.inv.itag := c.race.itag;
      n.inv.page := c.race.page;
      n.race.valid := false;
      undefine n.race.itag;
      undefine n.race.page;
    elsif c.command.valid & !race_seen then
      t := next_free(c);
      if t != ITAGS then
        allocate(n, t);
        n.inv.phase := COMPARE;
        n.inv.itag := t;
        n.inv.page := c.command.page;
        n.command.valid := false;
        undefine n.command.page;
      end;
    end;
  end;
  if race_seen then
    t := next_free(c);
    if t != ITAGS then
      assert !n.race.valid "second race invalidation waiting";
      allocate(n, t);
      n.race.valid := true;
      n.race.itag := t;
      n.race.page := race_page;
    end;
  end;

  -- ITAG FREE
  for i : itag_t do
    if c.itag[i].state = ISSUED & c.itag[i].settled & !c.itag[i].reduced then
      if c.itag[i].count >= 1 then
        if c.itag[i].count >= c.itag[i].target then
          for e : entry_t do
            assert !n.entry[e].mark[i] "ITag freed while a translation holds its mark";
          end;
          n.itag[i].state := FREE;
          undefine n.itag[i].count;
          undefine n.itag[i].target;
        end;
      end;
    end;
  end;

  -- MARK REDUCTION
  for i : itag_t do
    n.itag[i].reduced := exists e : entry_t do c.entry[e].mark[i] end;
    n.itag[i].settled := c.itag[i].state = ISSUED & n.itag[i].state = ISSUED;
  end;

  -- OFFERED TRANSFERS STAY
  for e : entry_t do
    if c.entry[e].stage = OUTPUT & !tcpl_go then
      assert n.entry[e].stage = OUTPUT & n.entry[e].payload = c.entry[e].payload
        "offered completion changed before its transfer";
    end;
  end;
  if ireq_up & !ireq_go then
    assert n.inv.phase = PRESENT & n.inv.itag = c.inv.itag & n.inv.page = c.inv.page
      "offered Invalidate Request changed before its transfer";
  end;
end;

-- INVALIDATE COMPLETION

procedure complete(var n : state_t; vector : vector_t; cc : cc_t);
begin
  for i : itag_t do
    if ((vector >> i) & 1) = 1 then
      n.itag[i].target := cc;
      if n.itag[i].count < CC_MAX then
        n.itag[i].count := n.itag[i].count + 1;
      end;
    end;
  end;
end;

-- PROGRESS

-- Readies high, every held completion released and one completion with count 1 for every issued ITag in each
-- cycle: every reachable state must drain within DRAIN_CYCLES.
function drains(c : state_t) : boolean;
var
  x, y : state_t;
  vector : vector_t;
  idle : request_r;
begin
  idle.valid := false;
  undefine idle.page;
  undefine idle.action;
  x := c;
  for k := 1 to DRAIN_CYCLES do
    if drained(x) then
      return true;
    end;
    for e : entry_t do
      if x.entry[e].stage = HELD then
        release(x, e);
      end;
    end;
    vector := 0;
    for i : itag_t do
      if x.itag[i].state = ISSUED then
        vector := vector + (1 << i);
      end;
    end;
    complete(x, vector, 1);
    tick(x, y, idle, tcpl_valid(x), ireq_valid(x));
    x := y;
  end;
  return drained(x);
end;

-- RULES

-- One clock with its inputs. The head of the command queue, the release of a held completion and an Invalidate
-- Completion change between two clocks. A completion counts at once, so it can free its ITag in the next clock,
-- the fastest count path there can be.
ruleset tcpl_ready : boolean; ireq_ready : boolean do
  rule "clock"
    (!tcpl_ready | tcpl_valid(s)) & (!ireq_ready | ireq_valid(s))
  ==>
  var
    n : state_t;
    request : request_r;
  begin
    request.valid := false;
    undefine request.page;
    undefine request.action;
    tick(s, n, request, tcpl_ready, ireq_ready);
    s := n;
  end;

  ruleset page : page_t; action : action_t do
    rule "clock with a request"
      (exists e : entry_t do s.entry[e].stage = EMPTY end)
      & (!tcpl_ready | tcpl_valid(s)) & (!ireq_ready | ireq_valid(s))
    ==>
    var
      n : state_t;
      request : request_r;
    begin
      request.valid := true;
      request.page := page;
      request.action := action;
      tick(s, n, request, tcpl_ready, ireq_ready);
      s := n;
    end;
  end;
end;

ruleset p : page_t do
  rule "command"
    !s.command.valid
  ==>
  begin
    s.command.valid := true;
    s.command.page := p;
  end;
end;

ruleset vector : vector_t; cc : cc_t do
  rule "invalidate completion"
    vector != 0 & (forall i : itag_t do ((vector >> i) & 1) = 1 -> s.itag[i].state = ISSUED end)
  ==>
  begin
    complete(s, vector, cc);
  end;
end;

ruleset e : entry_t do
  rule "release"
    s.entry[e].stage = HELD
  ==>
  begin
    release(s, e);
  end;
end;

startstate
begin
  for e : entry_t do
    clear_entry(s.entry[e]);
  end;
  for i : itag_t do
    s.itag[i].state := FREE;
    undefine s.itag[i].count;
    undefine s.itag[i].target;
    s.itag[i].reduced := false;
    s.itag[i].settled := false;
  end;
  s.last := ITAGS - 1;
  s.inv.phase := IDLE;
  undefine s.inv.itag;
  undefine s.inv.page;
  s.inv.raised := false;
  s.race.valid := false;
  undefine s.race.itag;
  undefine s.race.page;
  s.command.valid := false;
  undefine s.command.page;
end;

-- PROPERTIES

invariant "one translation in each pipeline stage"
  forall e : entry_t do forall f : entry_t do
    (e != f & s.entry[e].stage = s.entry[f].stage)
      -> (s.entry[e].stage = EMPTY | s.entry[e].stage = HELD | s.entry[e].stage = PARKED)
  end end;

invariant "marks only under ITags in use"
  forall e : entry_t do forall i : itag_t do
    s.entry[e].mark[i] -> s.itag[i].state != FREE
  end end;

invariant "pipeline drains"
  drains(s);
