-- =============================================================================
-- nsu_manager.m : cycle model of the list manager pipeline
-- =============================================================================

-- ---- Sizes and variants ----------------------------------------------------

const
  PARTICLES     : 3;
  CELLS         : 3;
  SLOTS         : 1;
  NULL          : PARTICLES;

  -- Lookup pointers are used 0: always, 1: unless an earlier entry touches
  -- the old cell, 2: unless an operation on the old cell was pending at the
  -- lookup or has written since, 3: unless the old cell was in use by an
  -- entry or a held neighbourhood between lookup and dispatch
  LOOKUP_RULE   : 3;
  WALKER_STALES : true;
  DISPATCH_TEST : true;

  -- Centres are 0: fixed when the batch is chosen, 1: fixed then and read
  -- again after the drain, 2: collected from the home cell after the drain
  CENTRE_RULE   : 2;
  WALK_HOLD     : true;

  -- An operation starts only after every earlier one that shares a cell
  -- with it has retired (rule H1)
  CELL_ORDER    : true;

  -- An operation that waits on a held neighbourhood goes 0: once any one
  -- of its held cells is walked, 1: once all are, where a cell counts as
  -- walked from its last link read, before a centre's reference write in
  -- it, 2: once all are walked (rule H6)
  RELEASE_RULE  : 2;

  -- Cycles by which the release lags the walk, and any order of the walked
  -- cells instead of the order of the head reads
  RELEASE_DELAY : 0;
  WALK_ORDER    : false;

  -- Updates within the cell, with one position bit per particle and the
  -- drift test that marks particles dirty
  IN_CELL       : false;

  -- An update whose particle was a centre in any cycle between its lookup
  -- and its dispatch marks it dirty (rule H8)
  CENTRE_FLAG   : true;

  -- The lookup yields a link bank for one cycle after YIELD_AFTER grants
  -- in a row while a requester below it waits there (rule H14). The unit
  -- yields after 32, which is cut to 2 to fit the short scripts.
  YIELD_RULE    : true;
  YIELD_AFTER   : 2;

  -- After TURN_AFTER cycles in a row in which the walker asks for a link
  -- bank and is not granted it, the lookup and the operations are refused
  -- that bank until the walker is granted it (rule H14). The unit turns
  -- after 32, which is cut to 2 as for the yield.
  TURN_RULE     : true;
  TURN_AFTER    : 2;

  -- Longest walk in cycles, or 0 where no bound is checked
  WALK_BOUND    : 0;

  -- 0: any updates, otherwise the update order of one directed case
  SCRIPT        : 0;

-- ---- Types -----------------------------------------------------------------

type
  particle  : 0 .. PARTICLES - 1;
  pointer   : 0 .. PARTICLES;
  cell      : 0 .. CELLS - 1;
  place     : 0 .. CELLS;
  slot      : 0 .. SLOTS - 1;
  fill      : 0 .. SLOTS;
  hops      : 0 .. PARTICLES;
  scene     : 0 .. 31;
  group     : 0 .. (1 << PARTICLES) - 1;
  order     : 0 .. 5;
  rank      : 0 .. 2;
  age       : 0 .. RELEASE_DELAY + 1;
  entry     : 0 .. 99;
  position  : 0 .. 1;
  yields    : 0 .. YIELD_AFTER;
  turns     : 0 .. TURN_AFTER;
  span      : 0 .. WALK_BOUND + 1;
  bank      : enum { BANK_L0, BANK_L1, BANK_H, BANK_NONE };

  link_word : record
                present : boolean;
                cell    : cell;
                prev    : pointer;
                next    : pointer;
                ref     : position;
              end;

  op_kind   : enum { MOVE, INSERT, DEPART, STAY };

  op_step   : enum { ST_WAIT, ST_REREAD, ST_PREV, ST_OLD_HEAD, ST_NEXT,
                     ST_HEAD_RD, ST_TOP, ST_HEAD_WR, ST_OWN };

  operation : record
                kind   : op_kind;
                id     : particle;
                old    : cell;
                new    : cell;
                prev   : pointer;
                next   : pointer;
                stale  : boolean;
                lost   : boolean;
                reread : boolean;
                early  : boolean;
                step   : op_step;
                top    : pointer;
                ref    : position;
                flag   : boolean;
              end;

  flags     : array [particle] of boolean;

  bt_state  : enum { BT_IDLE, BT_DRAIN, BT_REREAD, BT_WALK };
  wk_step   : enum { WK_HEAD, WK_LINK, WK_REF, WK_DONE };

-- ---- State -----------------------------------------------------------------

var
  link     : array [particle] of link_word;
  head     : array [cell] of pointer;
  wanted   : array [particle] of place;
  played   : scene;

  pos      : array [particle] of position;
  built    : array [particle] of position;
  dirty    : flags;

  -- YIELD_AFTER and TURN_AFTER stand for the set flags
  yield_count : array [bank] of yields;
  turn_count  : array [bank] of turns;
  walk_length : span;

  lookup   : record
               valid : boolean;
               op    : operation;
             end;

  table    : array [slot] of operation;
  used     : fill;

  batch    : record
               state  : bt_state;
               home   : cell;
               centre : flags;
               todo   : flags;
               order  : order;
               rank   : rank;
               cell   : cell;
               step   : wk_step;
               at     : pointer;
               chase  : boolean;
               walked : array [cell] of age;
               seen   : flags;
               passed : flags;
               expect : flags;
               read   : array [particle] of position;
             end;

-- ---- Helpers ---------------------------------------------------------------

function near(a : cell; b : cell) : boolean;
begin
  return a <= b + 1 & b <= a + 1;
end;

function bank_of(p : particle) : bank;
begin
  if p % 2 = 0 then return BANK_L0; else return BANK_L1; end;
end;

function touches(op : operation; c : cell) : boolean;
begin
  if op.kind = STAY then return false; end;
  return (op.kind != INSERT & op.old = c) | (op.kind != DEPART & op.new = c);
end;

-- Only a move or a departure uses the pointers of its lookup
function uses_pointers(op : operation) : boolean;
begin
  return op.kind = MOVE | op.kind = DEPART;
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
    if batch.state != BT_IDLE & near(c, batch.home) & touches(op, c) then return true; end;
  end;
  return false;
end;

-- A cell counts as walked from the cycle after its head read found it
-- empty, or after its last link read and any centre reference write in it.
-- RELEASE_DELAY adds the cycles by which the unit's release lags that.
function walked(c : cell) : boolean;
begin
  return batch.state = BT_WALK & batch.walked[c] > RELEASE_DELAY;
end;

function blocked(op : operation) : boolean;
var
  waiting : boolean;
  some    : boolean;
begin
  if batch.state = BT_IDLE then return false; end;
  waiting := false;
  some := false;
  for c : cell do
    if near(c, batch.home) & touches(op, c) then
      if walked(c) then some := true; else waiting := true; end;
    end;
  end;
  if RELEASE_RULE = 0 then return waiting & !some; end;
  return waiting;
end;

function in_use(c : cell) : boolean;
begin
  return (batch.state != BT_IDLE & near(c, batch.home)) |
         exists j : slot do j < used & touches(table[j], c) endexists;
end;

function pending(p : particle) : boolean;
begin
  return (lookup.valid & lookup.op.id = p) |
         exists j : slot do j < used & table[j].id = p endexists;
end;

-- ---- Update scripts --------------------------------------------------------

-- Update order of each directed case, one entry per update, written as ten
-- times the particle plus the target cell (3 is outside the domain). A
-- present particle sent to its own cell is an in-cell update. The cycle of
-- every update and every batch stays free.
function script_entry(k : scene) : entry;
begin
  switch SCRIPT
  case 1:  -- move into an already walked home cell
    switch k case 0: return 1; case 1: return 12; case 2: return 11; else return 99; end;
  case 2:  -- back-to-back moves through one cell
    switch k case 0: return 11; case 1: return 0; case 2: return 1; case 3: return 12; else return 99; end;
  case 3:  -- stalled move deletes with a stale lookup
    switch k case 0: return 10; case 1: return 0; case 2: return 1; case 3: return 21; case 4: return 12; else return 99; end;
  case 4:  -- centre changes cell before its walk
    switch k case 0: return 0; case 1: return 12; case 2: return 1; else return 99; end;
  case 5:  -- centre moves during its own walk
    switch k case 0: return 0; case 1: return 1; else return 99; end;
  case 6:  -- neighbour of a centre leaves the home cell during the walk
    switch k case 0: return 10; case 1: return 0; case 2: return 12; else return 99; end;
  case 7:  -- insertion behind a centre whose reference write waits
    switch k case 0: return 10; case 1: return 0; case 2: return 11; else return 99; end;
  case 8:  -- move and insertion into the walked home cell released together
    switch k case 0: return 0; case 1: return 12; case 2: return 10; case 3: return 20; else return 99; end;
  case 9:  -- centre updated in its cell, looked up before its reference write
    if k < 3 then return 0; else return 99; end;
  case 10: -- in-cell updates on bank L0 in every cycle while the walker waits
    if k < 30 then return (k % 2) * 20; else return 99; end;
  case 11: -- move whose link write takes L0 in a yielding cycle of an in-cell stream
    switch k case 0: return 10; case 1: return 1; case 2: return 22; case 3: return 12;
    else if k < 8 then return 1 + (k % 2) * 21; else return 99; end; end;
  else
    return 99;
  end;
end;

-- Centres of the batches of each directed case, one bit per particle
function script_group() : group;
begin
  switch SCRIPT
  case 2, 3:  return 0;
  case 7, 11: return 2;
  else        return 1;
  end;
end;

function allowed(u : particle; t : place) : boolean;
var
  next : entry;
begin
  if SCRIPT = 0 then return true; end;
  next := script_entry(played);
  if next = 99 | u != next / 10 | t != next % 10 then return false; end;

  -- case 8 sends its last two updates while the home cell is held and not
  -- yet walked, so that the hold releases both in one cycle
  if SCRIPT = 8 & played >= 2 then
    return batch.state != BT_IDLE &
           !(batch.state = BT_WALK & batch.walked[batch.home] != 0);
  end;
  return true;
end;

-- ---- Batch choice ----------------------------------------------------------

function member(m : group; p : particle) : boolean;
begin
  return (m >> p) % 2 = 1;
end;

-- Centres of a batch are present particles whose link words name one
-- cell. The open run takes every particle of that cell, which keeps it
-- within five minutes, and a directed case takes its own centres.
function batch_ok(m : group) : boolean;
var
  home : place;
begin
  if SCRIPT != 0 then
    if m != script_group() then return false; end;
  end;
  home := CELLS;
  for p : particle do
    if member(m, p) then
      if !link[p].present then return false; end;
      if IN_CELL & !dirty[p] then return false; end;
      if home != CELLS & link[p].cell != home then return false; end;
      home := link[p].cell;
    end;
  end;
  if SCRIPT = 0 then
    for p : particle do
      if !member(m, p) & link[p].present & link[p].cell = home & (!IN_CELL | dirty[p]) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Walk orders of the three offsets from home - 1, one decimal digit each.
-- The unit reads the heads in order, but its walkers finish their cells in
-- any order, so WALK_ORDER lets a batch take any order.
function walk_offset(o : order; k : rank) : rank;
var
  code : 0 .. 210;
begin
  switch o
  case 0: code := 12;
  case 1: code := 21;
  case 2: code := 102;
  case 3: code := 120;
  case 4: code := 201;
  else    code := 210;
  end;
  switch k
  case 0: return code / 100;
  case 1: return (code / 10) % 10;
  else    return code % 10;
  end;
end;

function on_grid(h : cell; o : order; k : rank) : boolean;
begin
  return h + walk_offset(o, k) >= 1 & h + walk_offset(o, k) <= CELLS;
end;

function walk_cell(h : cell; o : order; k : rank) : cell;
begin
  return h + walk_offset(o, k) - 1;
end;

-- Orders that differ only in a cell off the grid walk alike, so only the
-- first of them is taken.
function order_ok(h : cell; o : order) : boolean;
var
  mine  : 0 .. 63;
  other : 0 .. 63;
begin
  if !WALK_ORDER then return o = 0; end;
  mine := 0;
  for k : rank do
    if on_grid(h, o, k) then mine := mine * 4 + walk_offset(o, k) + 1; end;
  end;
  for e : order do
    if e < o then
      other := 0;
      for k : rank do
        if on_grid(h, e, k) then other := other * 4 + walk_offset(e, k) + 1; end;
      end;
      if other = mine then return false; end;
    end;
  end;
  return true;
end;

function group_home(m : group) : cell;
begin
  for p : particle do
    if member(m, p) then return link[p].cell; end;
  end;
  return 0;
end;

function needs_reread(op : operation) : boolean;
begin
  return op.stale | op.reread | (LOOKUP_RULE = 2 & WALKER_STALES & op.lost);
end;

function can_start(i : slot) : boolean;
begin
  return i < used & table[i].step = ST_WAIT &
         !(CELL_ORDER & exists j : slot do j < i & shares(table[j], table[i]) endexists) &
         !(WALK_HOLD & !table[i].early & blocked(table[i]));
end;

-- ---- Operation steps -------------------------------------------------------

function after_delete(op : operation) : op_step;
begin
  if op.kind = DEPART then return ST_OWN; end;
  return ST_HEAD_RD;
end;

function first_step(op : operation) : op_step;
begin
  if op.kind = INSERT then return ST_HEAD_RD; end;
  if op.prev != NULL then return ST_PREV; end;
  return ST_OLD_HEAD;
end;

function after_prev(op : operation) : op_step;
begin
  if op.next != NULL then return ST_NEXT; end;
  return after_delete(op);
end;

function access(op : operation; s : op_step) : bank;
begin
  switch s
  case ST_REREAD, ST_OWN:                   return bank_of(op.id);
  case ST_PREV:                             return bank_of(op.prev);
  case ST_NEXT:                             return bank_of(op.next);
  case ST_TOP:                              return bank_of(op.top);
  case ST_OLD_HEAD, ST_HEAD_RD, ST_HEAD_WR: return BANK_H;
  else return BANK_NONE;
  end;
end;

function is_write(s : op_step) : boolean;
begin
  return s != ST_WAIT & s != ST_REREAD & s != ST_HEAD_RD;
end;

-- ---- Staleness of lookups --------------------------------------------------

procedure stale_by_cells(a : cell; b : cell);
begin
  if LOOKUP_RULE != 2 then return; end;
  if lookup.valid & uses_pointers(lookup.op) & (lookup.op.old = a | lookup.op.old = b) then
    lookup.op.stale := true;
  end;
  for j : slot do
    if j < used & table[j].step = ST_WAIT & table[j].kind != INSERT &
       (table[j].old = a | table[j].old = b) then
      table[j].stale := true;
    end;
  end;
end;

-- The reference itself is not kept. A held lookup or a waiting operation
-- whose particle gets a new reference is marked, and its own-word write
-- must not use the old word.
procedure stale_by_word(p : particle);
begin
  if lookup.valid & lookup.op.id = p & uses_pointers(lookup.op) then lookup.op.lost := true; end;
  for j : slot do
    if j < used & table[j].id = p then table[j].lost := true; end;
  end;
end;

-- ---- Manager: one granted step ---------------------------------------------

-- The macros have no write mask, so the walker's reference update is a
-- read and a whole-word write. Any other write to that word between the
-- two would be lost.
procedure link_write(p : particle);
begin
  if batch.state = BT_WALK & batch.step = WK_REF then
    assert batch.at != p "write inside the walker's reference update";
  end;
end;

-- Reads take the words as they stood at the start of the cycle and the
-- data is used from the next cycle on, as with the synchronous macros.
procedure run_step(i : slot; var op : operation; var done : boolean;
                   old_link : array [particle] of link_word; old_head : array [cell] of pointer);
var
  s    : op_step;
  word : link_word;
begin
  done := false;
  s := op.step;
  if s = ST_WAIT then
    if needs_reread(op) then s := ST_REREAD; else s := first_step(op); end;
  end;

  switch s
  case ST_REREAD:
    word := old_link[op.id];
    op.prev := word.prev;
    op.next := word.next;
    if IN_CELL then op.ref := word.ref; end;
    op.lost := false;
    op.step := first_step(op);

  case ST_PREV:
    link_write(op.prev);
    link[op.prev].next := op.next;
    op.step := after_prev(op);

  case ST_OLD_HEAD:
    head[op.old] := op.next;
    op.step := after_prev(op);

  case ST_NEXT:
    link_write(op.next);
    link[op.next].prev := op.prev;
    op.step := after_delete(op);

  case ST_HEAD_RD:
    op.top := old_head[op.new];
    if op.top != NULL then op.step := ST_TOP; else op.step := ST_HEAD_WR; end;

  case ST_TOP:
    link_write(op.top);
    link[op.top].prev := op.id;
    op.step := ST_HEAD_WR;

  case ST_HEAD_WR:
    head[op.new] := op.id;
    op.step := ST_OWN;

  case ST_OWN:
    link_write(op.id);
    undefine word;
    if op.kind = DEPART then
      word.present := false;
    else
      word.present := true;
      word.cell := op.new;
      word.prev := NULL;
      word.next := op.top;
      assert !op.lost "own-word write drops a new reference";
      if IN_CELL then
        if op.kind = INSERT then word.ref := pos[op.id]; else word.ref := op.ref; end;
      end;
    end;
    link[op.id] := word;
    done := true;
  end;

  if is_write(s) then
    if op.kind = INSERT then
      stale_by_cells(op.new, op.new);
    elsif op.kind = DEPART then
      stale_by_cells(op.old, op.old);
    else
      stale_by_cells(op.old, op.new);
    end;
  end;
end;

procedure retire(i : slot);
begin
  for j : slot do
    if j >= i & j + 1 < used then table[j] := table[j + 1]; end;
  end;
  used := used - 1;
  undefine table[used];
end;

-- ---- Walk: one granted step ------------------------------------------------

procedure release_hold();
begin
  undefine batch;
  batch.state := BT_IDLE;
  for j : slot do
    if j < used then table[j].early := false; end;
  end;
end;

procedure walk_finish();
begin
  for p : particle do
    if batch.centre[p] then
      assert batch.passed[p] "centre not passed by the home-cell walker";
      if IN_CELL & !dirty[p] then built[p] := batch.read[p]; end;
    end;
    assert batch.seen[p] = batch.expect[p] "walk saw a different neighbourhood";
  end;
  release_hold();
end;

function first_rank(from : 0 .. 3) : 0 .. 3;
begin
  for k : rank do
    if k >= from & on_grid(batch.home, batch.order, k) then return k; end;
  end;
  return 3;
end;

procedure walk_follow(next : pointer);
var
  k : 0 .. 3;
begin
  batch.at := next;
  if next != NULL then
    batch.step := WK_LINK;
    return;
  end;

  -- cell walked
  undefine batch.at;
  if batch.walked[batch.cell] = 0 then batch.walked[batch.cell] := 1; end;
  k := first_rank(batch.rank + 1);
  if k < 3 then
    batch.rank := k;
    batch.cell := walk_cell(batch.home, batch.order, k);
    batch.step := WK_HEAD;
  else
    undefine batch.rank;
    undefine batch.cell;
    batch.step := WK_DONE;
  end;
end;

function walk_access() : bank;
begin
  switch batch.state
  case BT_REREAD:
    for p : particle do
      if batch.todo[p] then return bank_of(p); end;
    end;
    return BANK_NONE;
  case BT_WALK:
    switch batch.step
    case WK_HEAD: return BANK_H;
    case WK_LINK: return bank_of(batch.at);
    case WK_REF:  return bank_of(batch.at);
    end;
  end;
  return BANK_NONE;
end;

procedure walk_step(old_link : array [particle] of link_word; old_head : array [cell] of pointer);
var
  p    : particle;
  word : link_word;
  done : boolean;
begin
  switch batch.state
  case BT_REREAD:
    done := false;
    for q : particle do
      if !done & batch.todo[q] then
        p := q;
        done := true;
      end;
    end;
    batch.todo[p] := false;
    word := old_link[p];

    -- centre left its home cell
    if !(word.present & word.cell = batch.home) then
      batch.centre[p] := false;
    end;

  case BT_WALK:
    switch batch.step
    case WK_HEAD:
      walk_follow(old_head[batch.cell]);

    case WK_LINK:
      p := batch.at;
      word := old_link[p];
      assert word.present & word.cell = batch.cell "walk left its cell";
      assert !batch.seen[p] "walk met a particle twice";
      batch.seen[p] := true;
      if batch.cell = batch.home & batch.centre[p] then
        if RELEASE_RULE = 1 & word.next = NULL then batch.walked[batch.cell] := 1; end;
        batch.step := WK_REF;
      else
        walk_follow(word.next);
        batch.chase := TURN_RULE & word.next != NULL;
      end;

    -- new reference of a centre, written back from the word just read
    case WK_REF:
      p := batch.at;
      batch.passed[p] := true;
      stale_by_word(p);
      if IN_CELL then link[p].ref := batch.read[p]; end;
      walk_follow(link[p].next);
    end;
  end;
end;

procedure walk_begin();
begin
  if !(exists p : particle do batch.centre[p] endexists) then
    release_hold();
    return;
  end;
  for p : particle do
    batch.seen[p] := false;
    batch.passed[p] := false;
    batch.expect[p] := link[p].present & near(link[p].cell, batch.home);

    -- position read of a collected centre, after any position write in
    -- this cycle, and its dirty bit cleared
    if IN_CELL & batch.centre[p] then
      batch.read[p] := pos[p];
      dirty[p] := false;
    end;
  end;
  undefine batch.todo;
  for c : cell do batch.walked[c] := 0; end;
  batch.rank := first_rank(0);
  batch.cell := walk_cell(batch.home, batch.order, batch.rank);
  batch.step := WK_HEAD;
  batch.chase := false;
  batch.state := BT_WALK;
end;

-- ---- Lookup yield ----------------------------------------------------------

function link_bank(k : bank) : boolean;
begin
  return k = BANK_L0 | k = BANK_L1;
end;

-- A yielding bank refuses only the lookup. The model splits no
-- read-modify-write and has no deferred reference write, so nothing can
-- take the bank ahead of the requesters below the lookup in that cycle.
function yielding(k : bank) : boolean;
begin
  return YIELD_RULE & yield_count[k] = YIELD_AFTER;
end;

-- ---- Walker turn -----------------------------------------------------------

-- The next read of a cell is chased from the read data in the cycle after
-- the read. A refused chase is not a request, and the walker asks from the
-- cycle after, as in the unit.
function walker_asks() : bank;
begin
  if batch.state = BT_WALK & batch.step = WK_LINK & !batch.chase then
    return bank_of(batch.at);
  end;
  return BANK_NONE;
end;

function turning(k : bank) : boolean;
begin
  return TURN_RULE & turn_count[k] = TURN_AFTER;
end;

-- ---- Clock -----------------------------------------------------------------

procedure clock(u : pointer; t : place; stall : boolean);
var
  old_link : array [particle] of link_word;
  old_head : array [cell] of pointer;
  old_used : fill;
  old_table : array [slot] of operation;
  busy     : array [bank] of boolean;
  go       : array [slot] of boolean;
  done     : array [slot] of boolean;
  b        : bank;
  op       : operation;
  word     : link_word;
  dispatch : boolean;
  late     : boolean;
  drained  : boolean;
  hit      : boolean;
  mark     : boolean;
  waits    : array [bank] of boolean;
  granted  : array [bank] of boolean;
  asked    : bank;
  walker_took : boolean;
begin
  old_link := link;
  old_head := head;
  old_used := used;
  old_table := table;
  for k : bank do
    busy[k] := false;
    waits[k] := false;
    granted[k] := false;
  end;

  -- decisions on the state at the start of the cycle
  if lookup.valid & lookup.op.kind = STAY then
    dispatch := !stall;
  else
    dispatch := lookup.valid & used < SLOTS;
  end;
  late := dispatch & DISPATCH_TEST & LOOKUP_RULE = 3 & uses_pointers(lookup.op) &
          in_use(lookup.op.old);
  drained := batch.state = BT_DRAIN &
    !(exists j : slot do j < used & table[j].early & in_hold(table[j]) endexists);
  for i : slot do
    go[i] := i < used & (table[i].step != ST_WAIT | can_start(i));
    done[i] := false;
  end;

  -- centre check of the held update
  hit := IN_CELL & lookup.valid & batch.state = BT_WALK & batch.centre[lookup.op.id];
  if CENTRE_FLAG & hit then lookup.op.flag := true; end;

  -- position write, which takes the bank ahead of a batch's read
  if IN_CELL & dispatch & (lookup.op.kind = STAY | lookup.op.kind = MOVE) then
    pos[lookup.op.id] := 1 - pos[lookup.op.id];
  end;

  -- age of walked cells
  if batch.state = BT_WALK then
    for c : cell do
      if batch.walked[c] != 0 & batch.walked[c] <= RELEASE_DELAY then
        batch.walked[c] := batch.walked[c] + 1;
      end;
    end;
  end;

  -- link arbiter: lookup first, then older operation, then walker
  if u != NULL then busy[bank_of(u)] := true; end;

  for i : slot do
    if go[i] then
      op := table[i];
      if op.step = ST_WAIT then
        if needs_reread(op) then b := access(op, ST_REREAD);
        else b := access(op, first_step(op)); end;
      else
        b := access(op, op.step);
      end;
      waits[b] := true;
      if busy[b] | turning(b) then
        go[i] := false;
      else
        busy[b] := true;
        granted[b] := true;
      end;
    end;
  end;

  for i : slot do
    if go[i] then
      op := table[i];
      run_step(i, op, done[i], old_link, old_head);
      table[i] := op;
    end;
  end;

  b := walk_access();
  asked := walker_asks();
  walker_took := false;
  if batch.state = BT_WALK then batch.chase := false; end;
  if b != BANK_NONE then waits[b] := true; end;
  if b != BANK_NONE & !busy[b] then
    busy[b] := true;
    granted[b] := true;
    walker_took := true;
    walk_step(old_link, old_head);
  elsif batch.state = BT_REREAD & b = BANK_NONE then
    walk_begin();
  end;

  -- lookup yield, counted per link bank
  if YIELD_RULE then
    for k : bank do
      if link_bank(k) then
        if granted[k] | !waits[k] then
          yield_count[k] := 0;
        elsif u != NULL & bank_of(u) = k & yield_count[k] < YIELD_AFTER then
          yield_count[k] := yield_count[k] + 1;
        end;
      end;
    end;
  end;

  -- walker turn, counted per link bank
  if TURN_RULE then
    for k : bank do
      if link_bank(k) then
        if asked != k | walker_took then
          turn_count[k] := 0;
        elsif turn_count[k] < TURN_AFTER then
          turn_count[k] := turn_count[k] + 1;
        end;
      end;
    end;
  end;

  -- end of walk
  if batch.state = BT_WALK & batch.step = WK_DONE then
    if forall c : cell do !near(c, batch.home) | walked(c) endforall then
      walk_finish();
    end;
  end;

  -- length of the walk
  if WALK_BOUND > 0 then
    if batch.state != BT_WALK then
      walk_length := 0;
    elsif walk_length <= WALK_BOUND then
      walk_length := walk_length + 1;
    end;
  end;

  if drained then
    switch CENTRE_RULE
    case 1:
      batch.todo := batch.centre;
      batch.state := BT_REREAD;
    case 2:
      for p : particle do
        batch.centre[p] := batch.centre[p] & link[p].present & link[p].cell = batch.home &
          !(exists j : slot do j < used & table[j].id = p endexists);
      end;
      walk_begin();
    else
      walk_begin();
    end;
  end;

  -- dispatch the held lookup
  if dispatch then
    op := lookup.op;

    -- drift test against the reference of the lookup, or a forced mark
    if IN_CELL then
      mark := hit | (CENTRE_FLAG & op.flag) | op.kind = INSERT |
              ((op.kind = MOVE | op.kind = STAY) & pos[op.id] != op.ref);
      if op.kind = DEPART then
        dirty[op.id] := false;
      elsif mark then
        dirty[op.id] := true;
      end;
      if dirty[op.id] | op.kind = DEPART then undefine built[op.id]; end;
    end;

    if op.kind != STAY then
      if late then op.stale := true; end;
      op.reread := LOOKUP_RULE = 1 & op.kind != INSERT &
        exists j : slot do j < old_used & touches(old_table[j], op.old) endexists;
      op.early := false;
      op.step := ST_WAIT;
      table[used] := op;
      used := used + 1;

      if op.kind = DEPART then
        wanted[op.id] := CELLS;
      else
        wanted[op.id] := op.new;
      end;
    end;
    undefine lookup;
    lookup.valid := false;
  end;

  -- retire finished operations, younger first so that slots stay in order
  for k : slot do
    if done[SLOTS - 1 - k] then retire(SLOTS - 1 - k); end;
  end;

  -- new lookup
  if u != NULL then
    if SCRIPT != 0 then played := played + 1; end;
    word := old_link[u];
    undefine lookup;
    lookup.valid := true;
    lookup.op.id := u;
    lookup.op.stale := false;
    lookup.op.lost := false;
    if IN_CELL then lookup.op.flag := false; end;
    if !word.present then
      lookup.op.kind := INSERT;
      lookup.op.new := t;
    elsif t = word.cell then
      lookup.op.kind := STAY;
      lookup.op.ref := word.ref;
    else
      if t = CELLS then
        lookup.op.kind := DEPART;
      else
        lookup.op.kind := MOVE;
        lookup.op.new := t;
      end;
      lookup.op.old := word.cell;
      lookup.op.prev := word.prev;
      lookup.op.next := word.next;
      if IN_CELL then lookup.op.ref := word.ref; end;
      if LOOKUP_RULE >= 2 then
        lookup.op.stale := (dispatch & touches(op, word.cell)) |
          exists j : slot do
            j < old_used & (old_table[j].id = u | touches(old_table[j], word.cell)) endexists;
      end;
    end;
  end;

  if LOOKUP_RULE = 3 & lookup.valid & uses_pointers(lookup.op) then
    if in_use(lookup.op.old) then lookup.op.stale := true; end;
  end;
end;

-- A stall holds an in-cell update in the front end for a cause outside
-- the model, such as a full departure queue ahead of it.
ruleset u : pointer; t : place; stall : boolean do
  rule "clock"
    (u = NULL ->
       t = 0) &
    (stall ->
       IN_CELL & u = NULL & lookup.valid & lookup.op.kind = STAY) &
    (u != NULL ->
       (t != wanted[u] | (IN_CELL & t != CELLS)) & !pending(u) &
       (!lookup.valid | lookup.op.kind = STAY | used < SLOTS) & allowed(u, t) &
       !yielding(bank_of(u)) & !turning(bank_of(u)))
  ==>
  begin
    clock(u, t, stall);
  end;
end;

-- The choice takes effect from the next cycle on, as if the dirty set had
-- read the link words in the cycle before.
ruleset choice : group; walk_order : order do
  rule "dirty set chooses batch"
    choice != 0 & batch.state = BT_IDLE & batch_ok(choice) &
    order_ok(group_home(choice), walk_order)
  ==>
  begin
    batch.order := walk_order;
    for p : particle do
      batch.centre[p] := member(choice, p);
      if batch.centre[p] then batch.home := link[p].cell; end;
    end;
    for j : slot do
      if j < used then table[j].early := true; end;
    end;
    batch.state := BT_DRAIN;
  end;
end;

-- ---- Start state -----------------------------------------------------------

startstate "all particles absent"
begin
  for p : particle do
    undefine link[p];
    link[p].present := false;
    wanted[p] := CELLS;
  end;
  for c : cell do head[c] := NULL; end;
  played := 0;
  undefine built;
  if IN_CELL then
    for p : particle do
      pos[p] := 0;
      dirty[p] := false;
    end;
  else
    undefine pos;
    undefine dirty;
  end;
  for k : bank do
    yield_count[k] := 0;
    turn_count[k] := 0;
  end;
  walk_length := 0;
  undefine lookup;
  lookup.valid := false;
  for j : slot do undefine table[j]; end;
  used := 0;
  undefine batch;
  batch.state := BT_IDLE;
end;

-- ---- Properties ------------------------------------------------------------

function lists_ok() : boolean;
var
  at    : pointer;
  back  : pointer;
  count : hops;
  found : flags;
begin
  for p : particle do found[p] := false; end;
  for c : cell do
    at := head[c];
    back := NULL;
    count := 0;
    while at != NULL do
      if count = PARTICLES | found[at] then return false; end;
      if !link[at].present then return false; end;
      if link[at].cell != c | link[at].prev != back then return false; end;
      found[at] := true;
      back := at;
      at := link[at].next;
      count := count + 1;
    end;
  end;
  for p : particle do
    if found[p] != link[p].present then return false; end;
  end;
  return true;
end;

function between_writes() : boolean;
begin
  return exists j : slot do j < used & table[j].step != ST_WAIT endexists;
end;

function quiet() : boolean;
begin
  return !lookup.valid & used = 0 & batch.state = BT_IDLE;
end;

function settled_ok() : boolean;
begin
  for p : particle do
    if link[p].present != (wanted[p] != CELLS) then return false; end;
    if link[p].present then
      if link[p].cell != wanted[p] then return false; end;
    end;
  end;
  return true;
end;

invariant "cell lists chain correctly and hold every present particle once"
  between_writes() | lists_ok();
invariant "settled state matches the updates" quiet() -> settled_ok();
invariant "every clean particle is at the position that its last batch used"
  IN_CELL & quiet() ->
    forall p : particle do link[p].present & !dirty[p] -> pos[p] = built[p] endforall;
invariant "every walk ends within WALK_BOUND cycles"
  WALK_BOUND = 0 | walk_length <= WALK_BOUND;
liveness "every state drains to a settled state" quiet();
