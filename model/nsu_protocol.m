-- =============================================================================
-- nsu_protocol.m : message model of the cell-list protocol
-- =============================================================================

-- ---- Sizes and variants ----------------------------------------------------

const
  PARTICLES     : 3;
  CELLS         : 3;
  SLOTS         : 2;
  -- Lookup pointers are used 0: always, 1: unless an earlier entry touches
  -- the old cell, 2: unless an operation on the old cell was pending at the
  -- lookup or has written since, 3: unless the old cell was in use by an
  -- entry or a held neighbourhood between lookup and dispatch
  LOOKUP_RULE   : 3;

  -- Centres are 0: fixed when the batch is chosen, 1: fixed then and read
  -- again after the drain, 2: collected from the home cell after the drain
  CENTRE_RULE   : 2;
  CELL_ORDER    : true;
  PARTICLE_WAIT : true;
  DEPART_WAIT   : true;
  DRAIN_EARLY   : true;
  CENTRE_RETURN : true;

  -- Operations held by a batch go once its walk has run (rule H6), 0: none,
  -- 1: departures, 2: all. The walk is one step, so every cell of the
  -- neighbourhood is walked by then.
  EARLY_RELEASE : 0;

  -- A finished departure leaves the table at once and its batch waits in a
  -- queue, as in the unit, and a walk starts only with that queue empty
  DEPART_QUEUE  : false;
  DEPART_FIRST  : true;

  -- The list side applies a departure that meets an open batch at once,
  -- and a departure clears the particle's dirty mark
  DEPART_AHEAD  : false;
  DEPART_CLEAR  : true;

-- ---- Types -----------------------------------------------------------------

type
  particle  : scalarset(PARTICLES);
  cell      : 0 .. CELLS - 1;
  place     : 0 .. CELLS;
  slot      : 0 .. SLOTS - 1;
  fill      : 0 .. SLOTS;
  hops      : 0 .. PARTICLES;

  pointer   : record
                null : boolean;
                id   : particle;
              end;

  link_word : record
                present : boolean;
                cell    : cell;
                prev    : pointer;
                next    : pointer;
              end;

  op_kind   : enum { MOVE, INSERT, DEPART };

  operation : record
                kind  : op_kind;
                id    : particle;
                old   : cell;
                new   : cell;
                prev  : pointer;
                next  : pointer;
                stale : boolean;
              end;

  entry     : record
                op      : operation;
                reread  : boolean;
                early   : boolean;
                written : boolean;
              end;

  flags     : array [particle] of boolean;
  cells_of  : array [particle] of cell;

  fe_state  : enum { FE_IDLE, FE_HELD };
  bt_state  : enum { BT_IDLE, BT_DRAIN, BT_WALK };
  wk_state  : enum { WK_IDLE, WK_OPEN };
  pt_state  : enum { PT_IDLE, PT_COLLECT };
  msg_kind  : enum { MSG_BATCH, MSG_CAND, MSG_END, MSG_DEPART };

-- ---- State -----------------------------------------------------------------

var
  link      : array [particle] of link_word;
  head      : array [cell] of pointer;
  intent    : array [particle] of place;
  dirty     : flags;
  list      : array [particle] of flags;

  frontend  : record
                state  : fe_state;
                op     : operation;
              end;

  table     : array [slot] of entry;
  used      : fill;
  queued    : flags;

  batch     : record
                state  : bt_state;
                home   : cell;
                centre : flags;
              end;

  walker    : record
                state    : wk_state;
                centre   : flags;
                position : cells_of;
              end;

  patcher   : record
                state    : pt_state;
                centre   : flags;
                position : cells_of;
                found    : flags;
                cell     : cells_of;
              end;

-- ---- Helpers ---------------------------------------------------------------

function near(a : cell; b : cell) : boolean;
begin
  return a <= b + 1 & b <= a + 1;
end;

function low(c : cell) : cell;
begin
  if c = 0 then return 0; else return c - 1; end;
end;

function high(c : cell) : cell;
begin
  if c = CELLS - 1 then return c; else return c + 1; end;
end;

procedure set_null(var p : pointer);
begin
  p.null := true;
  undefine p.id;
end;

procedure set_ptr(var p : pointer; id : particle);
begin
  p.null := false;
  p.id := id;
end;

function same(a : pointer; b : pointer) : boolean;
begin
  if a.null | b.null then
    return a.null & b.null;
  end;
  return a.id = b.id;
end;

function touches(op : operation; c : cell) : boolean;
begin
  return (op.kind != INSERT & op.old = c) | (op.kind != DEPART & op.new = c);
end;

function shares(a : operation; b : operation) : boolean;
begin
  for c : cell do
    if touches(a, c) & touches(b, c) then return true; end;
  end;
  return false;
end;

function in_hold(op : operation) : boolean;
begin
  for c : cell do
    if near(c, batch.home) & touches(op, c) then return true; end;
  end;
  return false;
end;

function pending(id : particle) : boolean;
begin
  return exists j : slot do j < used & table[j].op.id = id endexists;
end;

-- P bank: the front end writes the position when it dispatches an update,
-- and a departure leaves it unchanged.
function position(id : particle) : cell;
begin
  if intent[id] = CELLS then return link[id].cell; end;
  return intent[id];
end;

-- ---- Staleness of lookups --------------------------------------------------

procedure stale_by_cells(a : cell; b : cell);
begin
  if LOOKUP_RULE != 2 then return; end;
  if frontend.state = FE_HELD & frontend.op.kind != INSERT &
     (frontend.op.old = a | frontend.op.old = b) then
    frontend.op.stale := true;
  end;
  for j : slot do
    if j < used & !table[j].written & table[j].op.kind != INSERT &
       (table[j].op.old = a | table[j].op.old = b) then
      table[j].op.stale := true;
    end;
  end;
end;

-- ---- Patcher ---------------------------------------------------------------

procedure add_neighbour(owner : particle; id : particle);
begin
  assert !list[owner][id] "neighbour added twice";
  list[owner][id] := true;
end;

procedure drop_neighbour(owner : particle; id : particle);
begin
  assert list[owner][id] "absent neighbour removed";
  list[owner][id] := false;
end;

procedure apply_batch();
var
  gained : flags;
begin
  for c : particle do
    if patcher.centre[c] then
      assert patcher.found[c] "centre missing from its own walk";
      for k : particle do
        if k = c | !patcher.found[k] then
          gained[k] := false;
        elsif patcher.centre[k] then
          gained[k] := near(patcher.position[c], patcher.position[k]);
        else
          gained[k] := near(patcher.position[c], patcher.cell[k]);
        end;
      end;
      for k : particle do
        if gained[k] & !list[c][k] then add_neighbour(k, c); end;
        if !gained[k] & list[c][k] then drop_neighbour(k, c); end;
      end;
      list[c] := gained;
    end;
  end;
end;

procedure apply_departure(d : particle);
begin
  for k : particle do
    if list[d][k] then drop_neighbour(k, d); end;
    list[d][k] := false;
  end;
end;

-- The list side takes each message in the step that sends it. The link side
-- never reads list-side state, so back-pressure could only delay it.
procedure to_patcher(kind : msg_kind; id : particle; c : cell);
begin
  switch kind
  case MSG_BATCH:
    if patcher.state != PT_IDLE then error "unexpected batch inside a batch"; end;
    patcher.centre := walker.centre;
    patcher.position := walker.position;
    for q : particle do patcher.found[q] := false; end;
    patcher.state := PT_COLLECT;
  case MSG_CAND:
    if patcher.state != PT_COLLECT then error "unexpected candidate outside a batch"; end;
    assert !patcher.found[id] "candidate sent twice";
    patcher.found[id] := true;
    patcher.cell[id] := c;
  case MSG_END:
    if patcher.state != PT_COLLECT then error "unexpected end outside a batch"; end;
    apply_batch();
    undefine patcher;
    patcher.state := PT_IDLE;
  case MSG_DEPART:
    if patcher.state != PT_IDLE & !DEPART_AHEAD then
      error "unexpected departure inside a batch";
    end;
    apply_departure(id);
  end;
end;

-- ---- Batch control and walker ----------------------------------------------

procedure release_hold();
begin
  undefine batch;
  batch.state := BT_IDLE;
  for j : slot do
    if j < used then table[j].early := false; end;
  end;
end;

-- The chase is one step and the walker writes nothing here, so no other
-- step can change what it reads. Without EARLY_RELEASE every cell of the
-- neighbourhood stays held until the walker has sent the batch's end.
procedure walk(home : cell; centre : flags);
var
  any    : particle;
  q      : particle;
  at     : pointer;
  count  : hops;
  seen   : flags;
  passed : flags;
begin
  if walker.state != WK_IDLE then error "unexpected walk start"; end;
  walker.state := WK_OPEN;
  walker.centre := centre;
  for p : particle do
    if centre[p] then
      assert link[p].present & link[p].cell = home "centre outside its home cell at walk start";
      walker.position[p] := position(p);
    end;
    seen[p] := false;
    passed[p] := false;
  end;
  undefine any;
  to_patcher(MSG_BATCH, any, 0);

  for c : cell do
    if near(c, home) then
      at := head[c];
      count := 0;
      while !at.null do
        q := at.id;
        assert count < PARTICLES & !seen[q] "walk met a particle twice";
        assert link[q].present & link[q].cell = c "walk left its cell";
        seen[q] := true;
        if c = home & centre[q] then passed[q] := true; end;
        to_patcher(MSG_CAND, q, c);
        at := link[q].next;
        count := count + 1;
      end;
    end;
  end;

  for p : particle do
    if centre[p] then
      assert passed[p] "centre not passed by the home-cell walker";
    end;
    assert seen[p] = (link[p].present & near(link[p].cell, home))
      "walk saw a different neighbourhood";
  end;
  undefine walker.centre;
  undefine walker.position;
end;

rule "walker sends end"
  walker.state = WK_OPEN
==>
var
  any : particle;
begin
  if batch.state != BT_WALK then error "unexpected walk end"; end;
  undefine any;
  to_patcher(MSG_END, any, 0);
  undefine walker;
  walker.state := WK_IDLE;
  release_hold();
end;

ruleset p : particle do
  rule "dirty set chooses batch"
    batch.state = BT_IDLE & dirty[p] & link[p].present
  ==>
  begin
    batch.home := link[p].cell;
    if CENTRE_RULE != 2 then
      for q : particle do
        batch.centre[q] := dirty[q] & link[q].present & link[q].cell = batch.home;
        if batch.centre[q] then dirty[q] := false; end;
      end;
    end;
    for j : slot do
      if j < used then table[j].early := true; end;
    end;
    if LOOKUP_RULE = 3 & frontend.state = FE_HELD & frontend.op.kind != INSERT &
       near(frontend.op.old, batch.home) then
      frontend.op.stale := true;
    end;
    batch.state := BT_DRAIN;
  end;
end;

rule "batch starts after drain"
  batch.state = BT_DRAIN &
  !(exists j : slot do j < used & (table[j].early | !DRAIN_EARLY) & in_hold(table[j].op) endexists) &
  !(DEPART_FIRST & exists q : particle do queued[q] endexists)
==>
begin
  switch CENTRE_RULE
  case 1:
    for q : particle do
      if batch.centre[q] & !(link[q].present & link[q].cell = batch.home) then
        batch.centre[q] := false;
        if link[q].present & CENTRE_RETURN then dirty[q] := true; end;
      end;
    end;
  case 2:
    for q : particle do
      batch.centre[q] := dirty[q] & link[q].present & link[q].cell = batch.home & !pending(q);
      if batch.centre[q] then dirty[q] := false; end;
    end;
  end;

  if !(exists q : particle do batch.centre[q] endexists) then
    release_hold();
  else
    batch.state := BT_WALK;
    walk(batch.home, batch.centre);
  end;
end;

-- ---- Front end -------------------------------------------------------------

procedure front_end_idle();
begin
  undefine frontend;
  frontend.state := FE_IDLE;
end;

-- An update to a particle with an operation in flight waits in front of
-- the lookup. The integrator holds it back, which gives the same orders.
ruleset p : particle; t : place do
  rule "front end looks up update"
    frontend.state = FE_IDLE & t != intent[p] & (!PARTICLE_WAIT | !pending(p))
  ==>
  var
    word : link_word;
  begin
    word := link[p];
    if word.present then
      assert t != word.cell "update classified as in-cell";
    else
      assert t != CELLS "update classified as dropped";
    end;

    frontend.op.id := p;
    frontend.op.stale := false;
    if !word.present then
      frontend.op.kind := INSERT;
      frontend.op.new := t;
    else
      if t = CELLS then
        frontend.op.kind := DEPART;
      else
        frontend.op.kind := MOVE;
        frontend.op.new := t;
      end;
      frontend.op.old := word.cell;
      frontend.op.prev := word.prev;
      frontend.op.next := word.next;
      if LOOKUP_RULE >= 2 then
        frontend.op.stale := exists j : slot do
          j < used & touches(table[j].op, word.cell) endexists;
      end;
      if LOOKUP_RULE = 3 & batch.state != BT_IDLE & near(word.cell, batch.home) then
        frontend.op.stale := true;
      end;
    end;
    frontend.state := FE_HELD;
  end;
end;

rule "front end dispatches operation"
  frontend.state = FE_HELD & used < SLOTS
==>
var
  op : operation;
begin
  op := frontend.op;
  if pending(op.id) then error "second operation in flight for one particle"; end;

  undefine table[used];
  table[used].op := op;
  table[used].early := false;
  table[used].written := false;
  table[used].reread := LOOKUP_RULE = 1 & op.kind != INSERT &
    exists j : slot do j < used & touches(table[j].op, op.old) endexists;
  used := used + 1;

  if op.kind = DEPART then
    intent[op.id] := CELLS;
  else
    intent[op.id] := op.new;
    dirty[op.id] := true;
  end;
  front_end_idle();
end;

-- ---- List manager ----------------------------------------------------------

procedure retire(i : slot);
begin
  for j : slot do
    if j >= i & j + 1 < used then table[j] := table[j + 1]; end;
  end;
  used := used - 1;
  undefine table[used];
end;

ruleset i : slot do
  rule "manager performs operation"
    i < used & !table[i].written &
    !(CELL_ORDER & exists j : slot do j < i & shares(table[j].op, table[i].op) endexists) &
    !(batch.state != BT_IDLE & !table[i].early & in_hold(table[i].op) &
      !(batch.state = BT_WALK &
        (EARLY_RELEASE = 2 | (EARLY_RELEASE = 1 & table[i].op.kind = DEPART))))
  ==>
  var
    op   : operation;
    word : link_word;
    top  : pointer;
  begin
    op := table[i].op;
    assert !(exists j : slot do j < i & shares(table[j].op, op) endexists)
      "operations on one cell performed out of arrival order";

    -- repeat a stale lookup
    if op.stale | table[i].reread then
      word := link[op.id];
      op.prev := word.prev;
      op.next := word.next;
    end;

    -- delete from old cell
    if op.kind != INSERT then
      if op.prev.null then
        head[op.old] := op.next;
      else
        link[op.prev.id].next := op.next;
      end;
      if !op.next.null then
        link[op.next.id].prev := op.prev;
      end;
    end;

    -- insert at head of new cell
    if op.kind != DEPART then
      top := head[op.new];
      if !top.null then
        set_ptr(link[top.id].prev, op.id);
      end;
      set_ptr(head[op.new], op.id);
      undefine word;
      word.present := true;
      word.cell := op.new;
      set_null(word.prev);
      word.next := top;
      link[op.id] := word;
    else
      undefine link[op.id];
      link[op.id].present := false;
      if DEPART_CLEAR then dirty[op.id] := false; end;
    end;

    if op.kind = DEPART then
      stale_by_cells(op.old, op.old);
      if DEPART_QUEUE then
        queued[op.id] := true;
        retire(i);
      elsif walker.state = WK_IDLE | !DEPART_WAIT then
        to_patcher(MSG_DEPART, op.id, 0);
        retire(i);
      else
        table[i].written := true;
      end;
    elsif op.kind = INSERT then
      stale_by_cells(op.new, op.new);
      retire(i);
    else
      stale_by_cells(op.old, op.new);
      retire(i);
    end;
  end;

  -- A departure that meets an open walk batch keeps its entry until the
  -- list side has taken its own batch, so that a new insertion of the same
  -- ID cannot overtake it.
  rule "manager sends departure batch"
    i < used & table[i].written & (walker.state = WK_IDLE | !DEPART_WAIT)
  ==>
  begin
    to_patcher(MSG_DEPART, table[i].op.id, 0);
    retire(i);
  end;
end;

-- The unit's departure queue: a departure batch is not sent between a walk
-- batch's descriptor and its end.
ruleset p : particle do
  rule "departure queue sends batch"
    queued[p] & (walker.state = WK_IDLE | !DEPART_WAIT)
  ==>
  begin
    to_patcher(MSG_DEPART, p, 0);
    queued[p] := false;
  end;
end;

-- ---- Start state -----------------------------------------------------------

startstate "all particles absent"
begin
  for p : particle do
    undefine link[p];
    link[p].present := false;
    intent[p] := CELLS;
    dirty[p] := false;
    queued[p] := false;
    for q : particle do list[p][q] := false; end;
  end;
  for c : cell do set_null(head[c]); end;

  front_end_idle();
  for j : slot do undefine table[j]; end;
  used := 0;
  undefine batch;
  batch.state := BT_IDLE;
  undefine walker;
  walker.state := WK_IDLE;
  undefine patcher;
  patcher.state := PT_IDLE;
end;

-- ---- Properties ------------------------------------------------------------

function chains_ok() : boolean;
var
  at    : pointer;
  back  : pointer;
  q     : particle;
  count : hops;
  found : flags;
begin
  for p : particle do found[p] := false; end;
  for c : cell do
    at := head[c];
    set_null(back);
    count := 0;
    while !at.null do
      if count = PARTICLES then return false; end;
      q := at.id;
      if !link[q].present then return false; end;
      if link[q].cell != c | found[q] then return false; end;
      if !same(link[q].prev, back) then return false; end;
      found[q] := true;
      back := at;
      at := link[q].next;
      count := count + 1;
    end;
  end;
  return true;
end;

function ownership_ok() : boolean;
var
  at    : pointer;
  count : hops;
  found : flags;
begin
  for p : particle do found[p] := false; end;
  for c : cell do
    at := head[c];
    count := 0;
    while !at.null & count < PARTICLES do
      found[at.id] := true;
      at := link[at.id].next;
      count := count + 1;
    end;
  end;
  for p : particle do
    if found[p] != link[p].present then return false; end;
  end;
  return true;
end;

function quiet() : boolean;
begin
  return frontend.state = FE_IDLE & used = 0 & batch.state = BT_IDLE &
         !(exists p : particle do dirty[p] | queued[p] endexists);
end;

function settled_ok() : boolean;
begin
  for p : particle do
    if link[p].present != (intent[p] != CELLS) then return false; end;
    if link[p].present then
      if link[p].cell != intent[p] then return false; end;
    end;
    for q : particle do
      if list[p][q] != (p != q & link[p].present & link[q].present &
                        near(link[p].cell, link[q].cell)) then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "cell lists chain correctly" chains_ok();
invariant "every present particle is in exactly its own cell list" ownership_ok();
invariant "neighbour lists are symmetric"
  forall p : particle do forall q : particle do
    list[p][q] = list[q][p] & !list[p][p]
  endforall endforall;
invariant "settled state matches the updates" quiet() -> settled_ok();
invariant "no absent particle is left dirty"
  forall p : particle do
    (!link[p].present & !pending(p)) -> !dirty[p]
  endforall;
liveness "every state drains to a settled state" quiet();
