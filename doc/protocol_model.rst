..
   =============================================================================
   protocol_model.rst : model checks of the cell-list protocol
   =============================================================================

##########################################
Oarfish-NSU Protocol Models
##########################################

=========
1. Design
=========

The ordering rules of the cell-list protocol (*Oarfish-NSU Specification*,
section 9) are checked with two Murphi models in ``model/``, run by Rumur.
Both models are built at the smallest size at which requests collide: three
particles, three cells on one axis and one batch walk at a time. A particle's
neighbourhood is its own cell and the cells on either side, so a walk around
an end cell leaves the third cell out, and a walk around the middle cell
covers all three.

The message model (``nsu_protocol.m``) holds the front end, the list manager
with its hazard table, the batch control with the dirty set, the walker and
the patcher. Each unit acts in steps of its own, in any interleaving, and
passes messages to the next. A lookup of a particle's link word is one step,
its dispatch into the table is another, and the manager performs a whole
operation in one step with the pointers that its rule allows. The patcher
keeps a neighbour list for every particle. A message that reaches a unit in
a state that does not expect it stops the check with an error.

The cycle model (``nsu_manager.m``) holds the manager pipeline as a
synchronous machine that advances one clock per step. It contains the front
end's lookup register, the hazard table, the link banks L0 and L1 with the
particle-to-bank mapping of the unit (bank = ID bit 0), the head bank, the
link arbiter and one walker with its drain, centre collection, cell-by-cell
hold and reference write. A read returns the word as it stood at the start
of the cycle, and its data is used from the next cycle on. Each bank takes one
access per cycle. The model contains no bypass, and it stalls only where the
specification stalls: on a full table, on an earlier operation of the same
cell, on a held cell, on the drain of a new batch and on a lost arbitration.

The walker keeps a walked flag for each cell of the held neighbourhood, as
the unit does. A cell is flagged when its head read finds it empty, or after
its last link read and any centre reference write in it. An operation that
waits on the hold starts once each of its old and new cells inside the
neighbourhood is flagged (rule H6), in the cycle after the last of them. The
walker takes one cell at a time. By default it follows the order of the
unit's head reads, and with ``WALK_ORDER`` each batch may walk its cells in
any order, because the unit's walkers finish their cells in any order.

With ``IN_CELL`` the cycle model also takes in-cell updates and keeps one
position bit for each particle and one reference bit in each link word. An
in-cell update or a move changes the position bit, and the drift test at
dispatch marks the particle dirty when the new position differs from the
reference of its lookup. An insertion marks its particle dirty and a
departure clears the mark. A batch takes only dirty particles, reads the
centres' positions when it collects them and clears their marks, and the
home-cell walker writes the position read as the new reference. Each update
in the front end carries the centre flag of rule H8. The front end may hold an
in-cell update for any number of cycles, which stands for the stalls of the
unit that the model leaves out, such as a full departure queue ahead of it.

The link arbiter keeps the lookup yield of rule H14 for each link bank. It
counts the lookups granted the bank while an operation of the table or the
walker waits for it and none of them is granted, and after ``YIELD_AFTER``
such grants the lookup is refused that bank for one cycle.

The arbiter also keeps the walker turn of rule H14 for each link bank. Its
count rises in every cycle in which the walker asks for the bank and is not
granted it, and it is cleared in a cycle in which the walker is granted the
bank or does not ask for it. After ``TURN_AFTER`` such cycles the lookup and
the operations of the table are refused that bank, and the walker takes it
in the next cycle. The walker asks with the read of a cell's first entry and
with a read that waits. The read of a next pointer in the cycle after the
read that fetched it is a chase and not a request, as in the unit, so a
refused chase asks from the following cycle. With ``WALK_BOUND`` set, the
model also counts the cycles of each walk.

The sizes of the two models are listed below.

=========================  ====================  =======================================
Item                       Message model         Cycle model
=========================  ====================  =======================================
Particles                  3                     3 (IDs 0 and 2 in L0, ID 1 in L1)
Cells                      3                     3
Hazard table entries       2, or 1 in five runs  1 in the open run and in script 11,
                                                 2 in the other scripts
Lookups held               1                     1
Batch walks at a time      1                     1
Centres per batch          up to 3               up to 3
Neighbour lists            yes                   no
Departure queue            optional              no
Link bank timing           no                    yes
Walk order of the cells    one step              head-read order, or any order
In-cell updates, position  no                    with ``IN_CELL``, 2 particles in the
                                                 open run
=========================  ====================  =======================================

The front end and the table together hold two operations in flight in both
models. The cycle model's open run lets the integrator send any update in any
cycle. Its scripts fix the order of the updates of one directed case and
leave the cycle of every update and of every batch free.

===============
2. Properties
===============

The properties below are checked in every reachable state or at the event
named. A settled state is one with no update held, an empty table, no batch
and, in the message model, no dirty particle and no waiting departure.

=============================================  =======  =====  ==============================================
Property                                       Message  Cycle  Form
=============================================  =======  =====  ==============================================
Every present particle is in the list of its   yes      yes    invariant, in the cycle model whenever no
own cell once, and in no other list                            operation has started its writes
Prev, next and head agree, no list has a       yes      yes    invariant, as above
cycle, every member's cell field names its
list
Operations on one cell are performed in        yes      no     assertion when an operation is performed
arrival order
No second operation of one particle enters     yes      no     error at dispatch
the table
Every centre is in its home cell when its      yes      no     assertion at the walk start
walk starts
The home-cell walker passes every centre       yes      yes    assertion at the walk end
The walk sees its neighbourhood as it stood    yes      yes    assertion at the walk end
when the walk started, each particle once
No write reaches a link word between the       no       yes    assertion at every link write
walker's read and its reference write
No own-word write of a move puts back a        no       yes    assertion at the own-word write
reference that the walker has replaced
Neighbour lists are symmetric and never hold   yes      no     invariant, and assertions at each list edit
the particle itself
An absent particle with no operation in the    yes      no     invariant
table is not dirty
A settled state matches the updates: cells,    yes      yes    invariant in settled states
and in the message model every neighbour list
A clean present particle is at the position    no       yes    invariant in settled states, with
that its last batch used                                       ``IN_CELL``
Every walk ends within ``WALK_BOUND`` cycles   no       yes    invariant, where ``WALK_BOUND`` is set
Every state can reach a settled state          yes      yes    liveness, and no state without a successor
No unexpected message                          yes      no     error in the receiving unit
=============================================  =======  =====  ==============================================

In the message model two particles are neighbours when their cells are at
most one apart, and every move and insertion marks the particle dirty. A
settled state therefore requires every list to name exactly the particles in
adjacent cells.

=======================================
3. Protocol rules settled by the models
=======================================

The rules below were needed for the checks to pass, or were found to be
needed by a model variant that breaks them. They refine rules H1 to H8 and
H14 of *Oarfish-NSU Specification*, section 9, and can be cited as M1 to
M15.

M1
   A lookup is stale when, in any cycle from its link read to its dispatch,
   the table holds an operation whose old or new cell is the particle's old
   cell, or a held neighbourhood contains that cell (rule H3). The test must
   include the dispatch cycle itself. A batch chosen in the cycle before the
   dispatch otherwise escapes it, and the move's own-word write then puts back
   the reference that the walker has just written (run
   ``fault-dispatch-cycle``).
M2
   A stale lookup is repeated when its operation starts. The operation starts
   only after every earlier entry that shares its old or new cell has retired,
   which is in the cycle of that entry's last write. Only prev, next and the
   reference are taken from the repeated read.
M3
   The plan's rule, which kept the lookup's pointers when no earlier entry in
   the table touched the old cell, fails at the cycle level on the stalled
   move of section 7.1. The repeated lookup is required whenever an operation
   on the old cell was in the table at any time since the lookup, not only
   when one is there at dispatch.
M4
   Where the stale test is written as "an operation on the same particle or
   the old cell was pending at the lookup or has written since", the
   home-cell walker's reference write must count as a write to the particle's
   word. Without it a centre's own move, looked up before the walker passed
   the centre and performed after the walk, puts back the old reference. The
   held-neighbourhood term of M1 covers this case.
M5
   A later operation on a cell starts only after every earlier operation that
   shares one of its cells has retired, so operations on one cell are
   performed in arrival order (rule H1). Without this wait the message model
   performs a later operation on a cell before an earlier one. In the cycle
   model a move and an insertion into one cell that rule H6 releases in the
   same cycle then overlap. The insertion reads the old head while the move
   writes the prev of that head's particle, and the moved particle is lost
   (run ``fault-same-cell``).
M6
   The drain of a new batch waits only for the entries that were in the table
   when the batch was chosen. An entry that arrived later and touches the
   neighbourhood waits for the walk, so a drain that also waits for it never
   ends.
M7
   Every centre must be in the home cell when its walk starts. Either form
   below passes both models. In the form of rule H5 the centres are collected
   from the home cell after the drain, and a seed that left the cell stays
   dirty. In the form of the second review the chosen centres are read again
   after the drain, and a centre found in another cell must be returned to the
   dirty set. A centre that is dropped without being made dirty again leaves
   its new neighbours out of both lists.
M8
   A departure batch is not sent between a walk batch's descriptor and its
   ``cand_end``. By default the departure keeps its table entry until the
   list side has taken its batch, so that a new insertion of the same ID
   cannot overtake it. With ``DEPART_QUEUE`` a finished departure leaves the
   table at once and waits in a queue, as in the unit, and a walk starts only
   while that queue is empty (``DEPART_FIRST``). Both forms pass. Without the
   second condition a particle inserted again while its old departure waits
   is rebuilt, and the late departure batch then removes it from the lists of
   its new neighbours (run ``fault-message-queue``). A list side that applies
   a departure inside an open batch at once (``DEPART_AHEAD``) gives correct
   lists while the hold lasts to the walk's end (section 6), and wrong ones
   once rule H6 releases departures after the walk (run
   ``fault-message-ahead``), because the walk may already have sent the
   departed particle as a candidate.
M9
   An update waits before its lookup while an operation of its particle is
   held in the front end or the table (rule H2). Without the wait, a
   departure that follows an insertion at once finds the particle absent and
   is dropped.
M10
   The home-cell walker writes a centre's reference as one whole-word write of
   the word that it read in the previous cycle. The home cell stays held until
   the walker has finished it (rules H6 and H7), so no pointer write can fall
   between the read and the write. A move out of the home cell in that cycle
   otherwise writes the centre's next and has it undone.
M11
   An operation that waits on a held neighbourhood starts only when every
   one of its cells inside the neighbourhood has been walked (rule H6). If
   it starts once any one of them has been walked, a move from a cell that is
   not yet walked into the walked home cell empties its old cell before the
   walker reads that cell's head, and the walk misses the particle (run
   ``fault-release-some``). The case needs the home cell walked before the
   old cell. In the order of the head reads alone the move of that script
   cannot overtake the walker, so the fault run uses ``WALK_ORDER``. The
   same broken rule lets a centre that moves out of its walked home cell
   into a cell not yet walked be met twice (run ``fault-release-twice``).
M12
   A cell whose last word is a centre counts as walked only after the
   centre's reference write. The write can wait for its bank behind a lookup.
   If the cell counts as walked from the read of the centre's word, an
   insertion into the home cell starts while the write waits and writes the
   centre's prev, which the whole-word reference write then puts back (run
   ``fault-release-early``). The unit keeps such a write in a one-word hold
   and counts no chased cell as walked while the hold is full.
M13
   An update looked up before a centre's reference write and dispatched
   after the hold has ended is drift-tested against the old reference. If
   the centre is checked only at dispatch, the centre stays clean at a
   position that its batch never used (runs ``fault-centre-flag`` and
   ``fault-centre-open``). The flag of rule H8, set in every cycle from the
   lookup to the dispatch in which the particle is a centre, marks it.
M14
   The walker and the operations of the table come after the lookup on a
   link bank, so they wait as long as the lookups hold the bank. In-cell
   updates of two particles of bank L0 in turn hold it in every cycle, and
   the walk does not end within its bound (run ``fault-no-yield``). The
   yield of rule H14 hands the bank to them after each run of
   ``YIELD_AFTER`` lookups, and the walk ends within the bound (run
   ``manager-yield``).
M15
   A link access of an operation in a yielding cycle is a grant below the
   lookup and clears the yield count. A move whose link write takes the
   yielding cycle of an in-cell stream on L0 therefore starts a new run of
   lookups, and the walker waits on L0 past the yield. Without the walker
   turn of rule H14 the walk does not end within its bound (run
   ``fault-no-turn``). With the turn the walker is granted the bank after
   ``TURN_AFTER`` refused cycles, and the walk ends within the bound (run
   ``manager-turn``). The turn serves only the walker's reads. With the
   turn and without the yield, the centre reference write still waits for
   as long as the lookups hold its bank (run ``fault-no-yield``), so both
   flags are needed.

=====================
4. Modelling choices
=====================

The choices below were made in writing the models. They are part of what the
results mean.

* A cell's particles are interchangeable in the message model, which uses a
  symmetry reduction over the particles. The cycle model keeps the IDs apart,
  because the bank of a word depends on the ID.
* The cycle model performs each read-modify-write of a neighbour's word as
  one access. Only the particle's own operation can write that word while the
  operation runs (rule M5), and a lookup that reads it in between is stale by
  M1, so the split into a read and a write changes only bank timing. The
  walker's reference update keeps its read and its write in separate cycles.
* The link arbiter grants the lookup first, then the older entry, then the
  younger entry, then the walker. No other priority was checked.
* The dirty set reads the seed's link word without a bank access, in the
  cycle before the batch is chosen. The word may belong to an operation still
  in the table, which is what the centre rule M7 must handle.
* The cycle model has no dirty set. Any present particle can seed a batch in
  any cycle, so it covers more batch timings than the unit produces. In the
  open run a batch takes every particle of its home cell as a candidate
  centre, which keeps the run within five minutes, and a script names its own
  centres.
* In the message model the list side takes each message in the step that
  sends it, because the link side never reads list-side state. The walk is
  one step, and the neighbourhood stays held until the walker sends the
  batch's end. By default every held operation waits for that end, which is
  stricter than rule H6. ``EARLY_RELEASE`` lets held operations go once the
  walk step has run (1: departures, 2: all), which is when rule H6 releases
  them, because every cell of the neighbourhood has been walked by then. The
  release of each walked cell in turn is checked only in the cycle model.
* The message runs with early release or the departure queue have one table
  entry (``SLOTS=1``). Open runs with two entries and ``EARLY_RELEASE=2``, or
  with the departure queue, reached 16 to 39 million states in 300 to 600 s
  without ending, so they are not part of ``make model``.
* The departure queue holds one flag per particle, so two departures of one
  ID that wait together are sent as one. With ``DEPART_FIRST`` no batch can
  fall between them, and the lists come out the same.
* An update to a particle with an operation in flight is held back by the
  integrator rather than by a waiting front end. Both give the same orders of
  lookups.
* The cycle model releases a waiting operation in the cycle after its last
  cell is walked, the earliest that rule H6 allows. The unit's release lags
  that by at least four cycles, counted from the RTL: the walked flag, the
  entry's walk-passed flag, its registered ready and the manager's request
  register each add one. Run ``manager-lagged`` sets ``RELEASE_DELAY=4``,
  which holds every walked cell four more cycles before it releases, and the
  walk ends only when the last cell has released.
* The position is one bit, and the drift test compares it with the
  reference bit. Every in-cell update and move therefore crosses the drift
  limit or comes back within it, which is the smallest form in which a
  particle can be clean at a position that its batch did not use. In the
  in-cell runs a batch takes only dirty particles, as the dirty set does,
  and the open run takes every dirty particle of the home cell.
* The unit yields after 32 lookup grants. The model yields after
  ``YIELD_AFTER`` = 2 to keep its scripts short, which leaves the rule the
  same and only shortens the runs of lookups. The model splits no
  read-modify-write and has no deferred reference write, so nothing takes a
  yielding bank ahead of the operations and the walker, and each grant to
  them follows the one before within ``YIELD_AFTER`` + 1 = 3 cycles, the
  in-cell column of rule H14 at the model's size.
* The walk of script 10 has two head reads and three accesses to L0: the
  reads of both entries of the home cell and the centre's reference write.
  The walk count leaves out the cycle in which the walk starts and the one
  in which it ends, so it reaches at most 1 + 3 x 3 = 10, and the script
  runs with ``WALK_BOUND=10``. With ``WALK_BOUND=9`` the same run stops on
  the bound, in a run of ``check.sh`` outside ``make``, so the bound is
  reached. Script 10 sends two insertions and then 28 in-cell updates, which
  is long enough for a walk without the yield to pass the bound.
* The unit's one-word hold for a centre reference write that meets a lookup
  is modelled by the walker's reference step, which loses its bank to the
  lookup and to every operation and which the walker leaves only after the
  write. The model therefore delays the write in more cycles than the unit.
* The unit turns after 32 refused cycles. The model turns after
  ``TURN_AFTER`` = 2, equal to ``YIELD_AFTER`` as in the unit, to keep
  script 11 short. The turn counts only the walker's reads. The reference
  step stands for both the immediate and the deferred centre reference
  write, neither of which is a walker request in the unit, so it is not
  counted either. In the unit the deferred write ranks above the manager
  accesses, and a stream of moves cannot hold it. In the model the
  reference step ranks below the operations and could be held by them with
  no turn to help, so script 11 keeps its centre in bank L1, away from the
  stream.
* In the unit a turn also refuses the batch formation read. The model reads
  link words for a batch only in the re-read of the centres with
  ``CENTRE_RULE=1``, which ends before the walk starts and so never meets a
  turn. That refusal is therefore not modelled.
* Script 11 inserts particle 1 into cell 0, particle 0 into cell 1 and
  particle 2 into cell 2, sends the move of particle 1 to cell 2, and then
  four in-cell updates of particles 0 and 2 in turn. A batch with particle 1
  as its only centre walks cells 0 and 1 with two head reads, the read of
  particle 1 and its reference write on L1, and the read of particle 0 on
  L0. The move waits on the hold until cell 0 is walked, and its write of
  particle 2's prev is on L0. The longest walk with the turn is 9 cycles. In
  the trace that reaches it, the head read of cell 0 waits two cycles behind
  the insertion into cell 2, the read of particle 1 waits one cycle behind
  the lookup of the move, and the read of particle 0 is refused twice by the
  in-cell updates before the turn. The model grants the head bank to the
  operations before the walker, while the unit ranks a walker's head read
  above every manager head access except the reserved write, so part of
  this bound belongs to the model alone. ``manager-turn`` runs with
  ``WALK_BOUND=9``. With ``WALK_BOUND=8`` the same run stops on the bound,
  and without the turn the longest walk is 12 cycles (``WALK_BOUND=11``
  stops on the bound and ``WALK_BOUND=12`` passes), in runs of ``check.sh``
  outside ``make``.

==============================
5. What the models leave out
==============================

The models do not cover the items below. The testbench and the reference
model of the unit carry them.

* Positions within a cell, the list radius and the coarse reference as
  values. The in-cell runs keep one position bit, which checks the marks of
  rule H8 but no pair test. Updates that are dropped are not modelled.
* Three particles with in-cell updates in the open run. The open in-cell run
  has two particles, one in each link bank. Rule H2 lets a particle be
  looked up at most every second cycle, so no run of lookups holds one bank
  and no yield occurs. The yield and the turn are checked beside in-cell
  updates only along scripts 10 and 11. With three
  particles, and before batches were limited to dirty particles, the run
  reached 19.8 million states in 300 s without ending, so it is not part of
  ``make model``.
* The cycle model's open run has one table entry. Two entries are checked at
  the cycle level only along scripts 1 to 10, and in general only by the
  message model. The message model checks early release and the departure
  queue with one entry only.
* More than three particles or cells, the eight-entry table and batches of
  four centres. The full form of the stalled move of section 7.1, with a
  particle lost behind P, needs a fourth particle.
* Four walkers in parallel, the candidate buffers and their chunks, the lanes
  and the list-port arbitration with the patcher (rule H9). The model never
  walks two cells at once, and ``WALK_ORDER`` covers only the order in which
  the cells finish.
* The lagged release together with any walk order. An open run with both
  settings reached 4,606,473 states in 257 s at two threads, beside another
  checker. That is close to the time limit, so the run is not part of
  ``make model``. The lagged release is
  checked on the open run in the order of the head reads.
* List overflow and the dirty marks that it causes (rule H12), arrivals and
  credits, configuration changes and the rehash (rule H13), resets and
  MBIST.

The cycle model cannot build by itself the stream of moves of *Oarfish-NSU
Design Review*, section 6, finding 2. Each read-modify-write is one access,
operations on one cell run one after the other, and with two of the three
particles holding the in-cell stream only one is left to move beside the
walk. Script 11 therefore puts the link write of one move into the yielding
cycle of an in-cell stream, and without the turn its walk ends 3 cycles past
the bound rather than never. Whether a turn is set in an open run was not
measured. The RTL cases ``move-stream-dense`` and ``move-stream-bank`` cover
the stream of moves.

===========
6. Results
===========

The figures below come from one run of ``make -C model model`` on the model
files that add the walked flags of rule H6 (working tree over commit
2fdd2f0), with Rumur v2025.02.02 at two verifier threads and ``cc -O2
-mcx16`` (GCC 12.4). The run took 13 min 26 s and ended with exit status 0.
Each checker has a limit of 300 s. A run of the fixed design passes only
when the checker reports no error, and a fault run passes only when the
checker stops on the error named.

The runs of the specified rules and of the review's fixes are listed below.
In the settings column ``review`` stands for ``LOOKUP_RULE=2 CENTRE_RULE=1``.

========================  ========  ===========================  ===========  ======  ======
Run                       Model     Settings                     States       Time    Result
========================  ========  ===========================  ===========  ======  ======
protocol                  message   rules M1 and H5              4,278,233    117 s   pass
protocol-review           message   review                       6,019,779    160 s   pass
manager                   cycle     rules M1 and H5, open run    902,061      53 s    pass
manager-review            cycle     review, open run             1,390,442    69 s    pass
manager-walked            cycle     script 1                     87           0 s     pass
manager-through           cycle     script 2                     44           0 s     pass
manager-stalled           cycle     script 3                     69           0 s     pass
manager-stalled-review    cycle     script 3, LOOKUP_RULE=2      69           0 s     pass
manager-centre            cycle     script 4                     114          0 s     pass
manager-centre-review     cycle     script 4, CENTRE_RULE=1      136          0 s     pass
manager-own               cycle     script 5                     46           0 s     pass
manager-own-review        cycle     script 5, LOOKUP_RULE=2      40           0 s     pass
manager-leaving           cycle     script 6                     68           0 s     pass
manager-order             cycle     WALK_ORDER=true, open run    2,927,959    171 s   pass
manager-lagged            cycle     RELEASE_DELAY=4, open run    1,412,756    68 s    pass
manager-walked-order      cycle     script 1, WALK_ORDER=true    403          0 s     pass
manager-deferred          cycle     script 7                     117          0 s     pass
========================  ========  ===========================  ===========  ======  ======

The walked flags left the state counts of the earlier runs unchanged. Their
times rose, because every state now carries the walk order and the flags and
the batch rule is tried for six orders. The runs of the model files of commit
2fdd2f0 and of this change, both by ``make`` on the same machine, compare as
follows.

==============  ================  ================
Run             Commit 2fdd2f0    Walked flags
==============  ================  ================
manager         34 s              53 s
manager-review  46 s              69 s
==============  ================  ================

The runs with one rule broken are listed below. Each must stop on the error
that ``model/Makefile`` names for it, shown here in short form. The state
count of a failing run varies from run to run with the thread timing.

======================  ========  ============================================  ==========================  =======
Run                     Model     Settings                                      Error                       States
======================  ========  ============================================  ==========================  =======
fault-walk-hold         cycle     script 1, WALK_HOLD=false                     different neighbourhood     91
fault-lookup-always     cycle     script 2, LOOKUP_RULE=0                       cell lists broken           40
fault-lookup-plan       cycle     script 3, LOOKUP_RULE=1                       cell lists broken           65
fault-centre-plan       cycle     script 4, CENTRE_RULE=0                       centre not passed           75
fault-walker-stales     cycle     script 5, LOOKUP_RULE=2 WALKER_STALES=false   reference put back          41
fault-dispatch-cycle    cycle     script 5, DISPATCH_TEST=false                 reference put back          54
fault-reference-race    cycle     script 6, WALK_HOLD=false                     write inside update         61
fault-release-some      cycle     script 1, WALK_ORDER=true RELEASE_RULE=0      different neighbourhood     371
fault-release-twice     cycle     script 4, RELEASE_RULE=0                      particle met twice          105
fault-release-early     cycle     script 7, RELEASE_RULE=1                      write inside update         77
fault-message-lookup    message   LOOKUP_RULE=1                                 particle outside its list   2,233
fault-message-centre    message   CENTRE_RULE=0                                 centre outside home cell    215
fault-message-return    message   CENTRE_RULE=1 CENTRE_RETURN=false             settled state wrong         10,568
fault-message-order     message   CELL_ORDER=false                              out of arrival order        228
fault-message-wait      message   PARTICLE_WAIT=false                           update dropped              9
fault-message-depart    message   DEPART_WAIT=false                             departure inside a batch    14,355
fault-message-drain     message   DRAIN_EARLY=false                             deadlock                    6,699
======================  ========  ============================================  ==========================  =======

Each fault run of rule H6 has a pass run with the same settings apart from
the broken rule: ``manager-walked-order``, ``manager-centre`` and
``manager-deferred``. The first error found depends on the settings. With
``WALK_ORDER=true`` script 7 under ``RELEASE_RULE=1`` stops either on the
write inside the reference update or on an own-word write that drops the new
reference, so ``fault-release-early`` keeps the order of the head reads, in
which it stopped on the first of these in each of six repeated runs. Script 1
under ``RELEASE_RULE=0`` finds no error in the order of the head reads (see
rule M11).

A later run of ``make -C model model`` added the runs below (working tree
over commit 51bc98b, holding the model files of commit 321b8bb), with the
same tools at two verifier threads. It took 17 min 59 s and ended with exit
status 0. Every passing run listed above kept its state count, and its time
changed by at most 17 s. The fault runs found their errors again. The
passing runs that it added are listed below. In the settings column
``queue`` stands for ``SLOTS=1 EARLY_RELEASE=1 DEPART_QUEUE=true``.

========================  ========  ===========================  ===========  ======  ======
Run                       Model     Settings                     States       Time    Result
========================  ========  ===========================  ===========  ======  ======
manager-same-cell         cycle     script 8                     115          0 s     pass
protocol-released         message   SLOTS=1 EARLY_RELEASE=2      4,392,242    118 s   pass
protocol-depart-queue     message   queue                        2,558,012    76 s    pass
========================  ========  ===========================  ===========  ======  ======

The fault runs that it added are listed below, in the form of the fault table
above.

======================  ========  ============================================  ==========================  =======
Run                     Model     Settings                                      Error                       States
======================  ========  ============================================  ==========================  =======
fault-same-cell         cycle     script 8, CELL_ORDER=false                    cell lists broken           83
fault-message-ahead     message   queue, DEPART_WAIT=false DEPART_AHEAD=true    settled state wrong         4,068
fault-message-queue     message   queue, DEPART_FIRST=false                     settled state wrong         39,252
fault-message-clean     message   SLOTS=1 DEPART_CLEAR=false                    absent particle dirty       190
======================  ========  ============================================  ==========================  =======

Run ``fault-same-cell`` has the pass run ``manager-same-cell``, and
``fault-message-ahead`` and ``fault-message-queue`` have
``protocol-depart-queue``. With ``EARLY_RELEASE=0`` the settings of
``fault-message-ahead`` pass (1,863,580 states in 62 s at two threads) in a
single run of ``check.sh`` outside ``make``. In these settings the order of
rule M8 therefore matters only once rule H6 releases departures early.

A run of ``make model`` added the in-cell updates, the flag of rule H8 and
the lookup yield of rule H14 (working tree over commit 1655932, build folder
outside the tree), with the same tools at two verifier threads. It took
22 min 5 s and ended with exit status 0. The yield counts are part of every
state of the cycle model, so the counts of the cycle runs rose, by 24% at
most. The runs of the specified rules are listed below with the counts above
for comparison. The message model is unchanged.

========================  ===========  ===========  ======  ======
Run                       Before       States       Time    Result
========================  ===========  ===========  ======  ======
protocol                  4,278,233    4,278,233    121 s   pass
protocol-review           6,019,779    6,019,779    159 s   pass
manager                   902,061      1,092,270    68 s    pass
manager-review            1,390,442    1,726,550    97 s    pass
manager-walked            87           88           0 s     pass
manager-through           44           45           0 s     pass
manager-stalled           69           71           0 s     pass
manager-stalled-review    69           71           0 s     pass
manager-centre            114          116          0 s     pass
manager-centre-review     136          141          0 s     pass
manager-own               46           47           0 s     pass
manager-own-review        40           41           0 s     pass
manager-leaving           68           70           0 s     pass
manager-order             2,927,959    3,551,365    229 s   pass
manager-lagged            1,412,756    1,573,196    98 s    pass
manager-walked-order      403          409          0 s     pass
manager-deferred          117          121          0 s     pass
manager-same-cell         115          118          0 s     pass
protocol-released         4,392,242    4,392,242    109 s   pass
protocol-depart-queue     2,558,012    2,558,012    72 s    pass
========================  ===========  ===========  ======  ======

``manager-order`` now takes 229 s of the 300 s limit, and it is the first
run to cut down if the limit is reached on a busier machine. The runs that
this change added are listed below.

=================  ========  ==========================================  ==========  ======  ======
Run                Model     Settings                                    States      Time    Result
=================  ========  ==========================================  ==========  ======  ======
manager-in-cell    cycle     IN_CELL=true PARTICLES=2, open run          2,505,428   119 s   pass
manager-flag       cycle     script 9, IN_CELL=true                      104         0 s     pass
manager-yield      cycle     script 10, IN_CELL=true WALK_BOUND=10       6,194       0 s     pass
=================  ========  ==========================================  ==========  ======  ======

Its fault runs are listed below in the form of the fault tables above. All
of the earlier fault runs found their errors again.

==================  ========  ============================================  ==========================  =======
Run                 Model     Settings                                      Error                       States
==================  ========  ============================================  ==========================  =======
fault-centre-flag   cycle     script 9, IN_CELL=true CENTRE_FLAG=false      clean at an unused place    74
fault-centre-open   cycle     IN_CELL=true PARTICLES=2 CENTRE_FLAG=false    clean at an unused place    37,929
fault-no-yield      cycle     script 10, IN_CELL=true WALK_BOUND=10         walk too long               493
                              YIELD_RULE=false
==================  ========  ============================================  ==========================  =======

Run ``fault-centre-flag`` has the pass run ``manager-flag``,
``fault-centre-open`` has ``manager-in-cell``, and ``fault-no-yield`` has
``manager-yield``. In the trace of ``fault-centre-flag`` the second in-cell
update is looked up while the centre is collected, is held until after the
hold has ended, and is dispatched with the old reference. In the trace of
``fault-no-yield`` the walk starts after the two insertions and reads the
head of the home cell and its first entry in two cycles without an update.
The in-cell updates then take L0 in every cycle, and the walker is refused
it until the count passes 10. The same script with the yield and
``WALK_BOUND=9`` stops on the bound in a walk in which the walker is
granted L0 in every third cycle.

A run of ``make -C model model`` added the walker turn of rule H14 (working
tree over commit c5b9c38, build folder outside the tree), with the same
tools at two verifier threads, on a machine shared with other jobs. It took
24 min 11 s and ended with exit status 0. The turn counts and the chase flag
are part of every state of the cycle model. The counts of the four open
cycle runs without in-cell updates rose by 0.5% at most, and every other run
kept its count. The runs of the specified rules are listed below with the
counts of the run before.

========================  ===========  ===========  ======  ======
Run                       Before       States       Time    Result
========================  ===========  ===========  ======  ======
protocol                  4,278,233    4,278,233    130 s   pass
protocol-review           6,019,779    6,019,779    182 s   pass
manager                   1,092,270    1,097,304    78 s    pass
manager-review            1,726,550    1,731,882    106 s   pass
manager-walked            88           88           0 s     pass
manager-through           45           45           0 s     pass
manager-stalled           71           71           0 s     pass
manager-stalled-review    71           71           0 s     pass
manager-centre            116          116          0 s     pass
manager-centre-review     141          141          0 s     pass
manager-own               47           47           0 s     pass
manager-own-review        41           41           0 s     pass
manager-leaving           70           70           0 s     pass
manager-order             3,551,365    3,566,485    256 s   pass
manager-lagged            1,573,196    1,574,934    100 s   pass
manager-walked-order      409          409          1 s     pass
manager-deferred          121          121          0 s     pass
manager-same-cell         118          118          0 s     pass
protocol-released         4,392,242    4,392,242    117 s   pass
protocol-depart-queue     2,558,012    2,558,012    74 s    pass
manager-in-cell           2,505,428    2,505,428    127 s   pass
manager-flag              104          104          0 s     pass
manager-yield             6,194        6,194        1 s     pass
========================  ===========  ===========  ======  ======

``manager-order`` took 256 s of the 300 s limit, against 229 s in the run
before, and it is still the first run to cut down. The run that this change
added is listed below.

=================  ========  ==========================================  ==========  ======  ======
Run                Model     Settings                                    States      Time    Result
=================  ========  ==========================================  ==========  ======  ======
manager-turn       cycle     script 11, IN_CELL=true WALK_BOUND=9        857         0 s     pass
=================  ========  ==========================================  ==========  ======  ======

Its fault run is listed below in the form of the fault tables above. All of
the earlier fault runs found their errors again.

==================  ========  ============================================  ==========================  =======
Run                 Model     Settings                                      Error                       States
==================  ========  ============================================  ==========================  =======
fault-no-turn       cycle     script 11, IN_CELL=true WALK_BOUND=9          walk too long               539
                              TURN_RULE=false
==================  ========  ============================================  ==========================  =======

Run ``fault-no-turn`` has the pass run ``manager-turn``. In its trace the
batch is chosen once the three insertions are looked up, and the insertion
into cell 2 runs during the walk. The move of particle 1 is looked up while
the walker waits for L1 to read particle 1, and it starts once cell 0 is
walked. The walker then asks for L0 to read particle 0. The in-cell
updates of particles 0 and 2 take L0 in two cycles, and in the third, in
which L0 yields, the move's write of particle 2's prev takes it and clears
the yield count. The walk passes the bound in that cycle, which the turn
would have given to the walker.

With the turn in the model, ``fault-no-yield`` stopped after 360 states in a
different trace. The reads of both entries of the home cell each get L0
from a turn, and the refused chase to the second entry is not counted. The
centre reference write, which is not a walker request, is then refused
until the count passes 10. Script 10 with both flags and ``WALK_BOUND=9``
still stops on the bound, in a run of ``check.sh`` outside ``make``, so the
bound of ``manager-yield`` is still reached.

The checks that were seen to fail are those named in the fault tables
above. The other checks were not seen to fail on a bad input: the symmetry
and edit checks of the neighbour lists, the unexpected messages other than a
departure inside a batch, a walk that leaves its cell, a second operation of
one particle in the table, and the liveness property in its own form (the
broken drain stops the checker as a deadlock first).

The targets themselves were seen to fail once. In a copy of the model from
which the any-cell release of ``RELEASE_RULE=0`` had been removed, so that
the fault no longer broke anything, ``make -C model model-counterexamples``
stopped at ``fault-release-some`` with exit status 2 and the lines below::

   fault-release-some: FAIL, expected "walk saw a different neighbourhood", exit status 0, see .../fault-release-some.log
   make: *** [Makefile:49: model-counterexamples] Error 1

================================
7. Counterexamples as test cases
================================

Each fault run gives a trace, written below as a testbench case. Model
particles 0, 1 and 2 are IDs 4, 5 and 6, which keeps their link banks, and
model cells 0, 1 and 2 are grid cells 5, 6 and 7 (``cx`` = 5, 6, 7 with
``cy`` = ``cz`` = 0). Pairs are placed at least 1000 LSB inside or outside
the list radius. After ``lst_stable`` every list read on the list port must
match the reference model, and the cell lists must hold the particles
named.

7.1 Stalled move with a stale lookup
------------------------------------

This is the second review's case 1 (run ``fault-lookup-plan``). ID 5 (X) and
then ID 4 (P) are inserted into cell 5, so P is the head and X follows it.
P's move to cell 6 is sent, then the insertion of ID 6 (Q) into cell 6, which
fills the table, then X's move to cell 7. X's lookup is taken in the cycle
in which P's move writes head(5) = X, before it writes X's prev, so it reads
prev = P. X's move enters the table when P's move retires. Under the
plan's rule it sees only Q's insertion, which touches cell 6, and deletes with
prev = P. It writes P's next and leaves head(5) = X, so the list of cell 5
runs into cell 7. Afterwards cell 5 must be empty, cell 6 must hold Q and P,
and cell 7 must hold X. In the unit the table holds eight entries, so six more
operations must be kept waiting on another cell, and X's update is sent in
every cycle from 0 to 12 after P's. The review's full case, with Q inserted
into cell 6 before P's move and another particle filling the table, must
leave cell 6 holding P and Q.

7.2 Back-to-back moves through one cell
---------------------------------------

This is the first review's finding 2 (run ``fault-lookup-always``). ID 5 (q)
is inserted into cell 6 and ID 4 (p) into cell 5. p moves to cell 6 and q
moves to cell 7 on consecutive updates. If q's delete uses its lookup, taken
before p's insertion wrote q's prev, it writes head(6) = null and p is lost.
Afterwards cell 6 must hold p, cell 7 must hold q, and cell 5 must be empty.

7.3 Centre that changes cell before its walk
--------------------------------------------

This is the second review's case 2 (runs ``fault-centre-plan``,
``fault-message-centre`` and ``fault-message-return``). ID 4 (X) is inserted
into cell 5 and ID 5 (Y) into cell 7, and Y's batch completes. X moves to
cell 6 within the list radius of Y. The batch that takes X as its seed is
chosen from X's link word while the move is in the table, after its head
writes and before its own-word write. The walk of cells 4 to 6 finds X in
cell 6, so the walker never passes X, and Y in cell 7 is never walked.
Afterwards X must list Y, Y must list X, and X's reference must be the
position at which it was rebuilt in cell 6. The test cannot set the cycle of
the batch choice, so it repeats the case with X's move sent at each cycle
offset from 0 to 16 after X becomes dirty.

7.4 Move into the walked part of a neighbourhood
------------------------------------------------

This is the first review's finding 1 (run ``fault-walk-hold``). ID 4 (A) is
inserted into cell 6 and its batch is chosen. After the walk has started, ID
5 (J) is inserted into cell 7 before the walker reads that cell, and the walk
sees J, which was not present when the walk started. In the reverse order, J is present in cell 7 before the
walk and moves into cell 6 after the walker has finished cell 6 and before it
reads cell 7, and the walk misses J. Afterwards J must list A and A must list
J when they are within the radius, with J in cell 6. Both orders are sent in
every cycle of the walk.

7.5 Centre that moves during its own walk
-----------------------------------------

This case gives rule M4 (run ``fault-walker-stales``). ID 4 (X) is inserted
into cell 5 and its batch is chosen. X's move to cell 6 is looked up in the
cycle in which the walk starts and waits for the hold. The walker passes X and
writes its reference, and after the walk the move writes X's own word. If the
lookup is not repeated, the word carries the reference from before the walk.
Afterwards X must be in cell 6 and dirty again, its batch must run again, and
its reference must be the position of that later batch.

7.6 Neighbour of a centre that leaves the home cell
---------------------------------------------------

This is the first review's finding 3 (run ``fault-reference-race``). ID 5 (J)
and then ID 4 (A) are inserted into cell 5, so A is the head and J follows it.
A batch with A as its only centre is chosen, and J's move to cell 7 is sent in
the cycle in which the walk starts. The walker reads A's word, and J's delete
writes A's next before the walker writes A's reference with the word it read.
Afterwards cell 5 must hold A alone with next = null, and cell 7 must hold J.
The case is repeated with J's move sent at each cycle offset from 0 to 16
after A becomes dirty.

7.7 Two operations on one cell out of order
-------------------------------------------

Run ``fault-message-order`` performs a later insertion into cell 5 before an
earlier insertion into the same cell. The test sends insertions,
moves and departures on one cell in consecutive cycles in both orders, and
chains of moves through cells 5, 6 and 7. Afterwards every cell list must
match the reference model.

7.8 Update that follows an insertion at once
--------------------------------------------

Run ``fault-message-wait`` looks up a particle for a departure while its
insertion into cell 5 is still in the table, finds it absent and drops the
update. The
test inserts ID 5 into cell 5 and sends a position outside the domain for ID
5 in the next cycle. Afterwards one departure flit for ID 5 must have been
sent, ID 5 must be absent, and no list may hold 5.

7.9 Departure during an open walk batch
---------------------------------------

Run ``fault-message-depart`` walks the batch of a particle in cell 7 while
another particle is inserted into cell 5, outside that neighbourhood, and
departs. Its departure
batch must wait for the walk's ``cand_end``. The test departs a particle of a
cell far from the walked neighbourhood in every cycle of a walk. Afterwards no
list may hold the departed ID, and the batch of the walk must be complete.

7.10 Operation that arrives while a batch drains
------------------------------------------------

Run ``fault-message-drain`` shows that a drain must not wait for an operation
that arrived after the batch was chosen (rule M6). The test chooses a batch
while a move out of the home cell is in the table, and sends a move into the
neighbourhood in the next cycle. The watchdog must not fire, and afterwards
both moves and the batch must be complete.

7.11 Move into a walked home cell from a cell still to be walked
----------------------------------------------------------------

Run ``fault-release-some`` gives rule M11. ID 4 (A) is inserted into cell 6
and ID 5 (J) into cell 7, and a batch with A as its only centre is chosen.
The home cell is walked first. J's move to cell 6 enters the table during
the walk and, under the broken rule, starts once cell 6 is walked. It
empties cell 7 before the walker reads that head, so the walk never sees J.
In the unit the heads are read long before the cells are walked, so the
case needs J behind other particles of cell 7, where its walker reaches J
only after cell 6 is walked. The test puts J at the tail of eight particles in cell 7 and sends
J's move in every cycle of the walk. Afterwards J must be in cell 6, and J
and A must list each other when they are within the radius.

7.12 Insertion behind a centre whose reference write waits
----------------------------------------------------------

Run ``fault-release-early`` gives rule M12. ID 5 (C) is inserted into cell
5, the insertion of ID 4 (N) into cell 5 is looked up, and a batch with C as
its only centre is chosen. N's insertion enters the table after the choice
and waits on the hold. The walker reads C's word, the last of cell 5, and in
the next cycle the lookup of C's move to cell 6 takes bank L1, so C's
reference write waits. Under the broken rule N's insertion starts and writes
C's prev before the reference write, which then puts the old prev back.
The test keeps the lookup on bank L1 busy with in-cell updates of odd IDs in
every cycle of the walk, and sends N's insertion at each cycle offset from 0
to 16 after C becomes dirty. Afterwards cell 5 must hold N and C, and the
cell lists must chain correctly.

7.13 Centre that moves into a cell still to be walked
-----------------------------------------------------

Run ``fault-release-twice`` also gives rule M11. ID 4 (X) is inserted into
cell 5 and its batch is chosen. X's move to cell 6 enters the table during
the walk and, under the broken rule, starts once cell 5 is walked. X is
inserted at the head of cell 6 before the walker reads that head, so the
walk meets X in both cells. In the unit the heads are read long before the
cells are walked, so the test moves X one cell up in z instead, a cell
whose head is among the last nine read, and sends the move in every cycle
of the walk. Afterwards X must be in its new cell and dirty again, and no
list may hold X twice.

7.14 Move and insertion released together into one cell
-------------------------------------------------------

Run ``fault-same-cell`` gives the cycle-level form of rule M5 (script 8).
ID 4 (r) is inserted into cell 5 and ID 5 (p) into cell 7, and a batch with
r as its only centre is chosen and holds cell 5. The move of p to cell 5 and
the insertion of ID 6 (q) into cell 5 are both dispatched before cell 5 is
walked, so the hold releases them in one cycle. Without the same-cell wait
q reads head(5) = r while p writes r's prev, and p is lost. The test sends
both updates in every cycle from the batch choice until cell 5 is walked.
Afterwards cell 5 must hold q, p and r in that order.

7.15 Departure applied inside an open batch
-------------------------------------------

Run ``fault-message-ahead`` gives the first part of rule M8 under early
release. ID 4 (A) and ID 5 (B) are inserted into cell 5, and a batch with
both as centres is chosen. A's departure is dispatched after the choice,
waits on the hold and is released once cell 5 is walked. If its departure
batch is applied before the batch's patch, the patch puts A back into B's
list. The test sends A's departure in every cycle from the batch choice to
the end of the patch. Afterwards no list may hold 4, and B's list must match
the reference model.

7.16 Insertion again while the old departure waits
--------------------------------------------------

Run ``fault-message-queue`` gives the second part of rule M8. ID 4 (A) and
ID 5 (B) are inserted into cell 5 and their batch completes. A departs, and
its insertion into cell 5 is performed while the departure batch still
waits. The batch that rebuilds A and B is then described before that
departure batch, which removes A from B's list afterwards. In the unit a
departure waits while a walk is under way, so the test runs a walk far from
cell 5 and sends A's departure and its new insertion in every cycle of it.
Afterwards A and B must list each other, and one departure flit for ID 4
must have been sent.

7.17 Departure before any batch
-------------------------------

Run ``fault-message-clean`` keeps the dirty mark of a departed particle. ID
4 and ID 5 are inserted into cell 5, and ID 4 departs before any batch takes
it, so it stays dirty while absent. The test sends the departure at each
cycle offset from 0 to 16 after ID 4 becomes dirty. Afterwards
``lst_stable`` must rise, and no list may hold 4.

7.18 Centre updated in its cell across the end of its hold
-----------------------------------------------------------

Run ``fault-centre-flag`` gives the flag of rule H8 (script 9). ID 4 (C) is
inserted into cell 5, and an in-cell update takes it past the drift limit, so
it is dirty. A batch collects C and reads that position. A second in-cell
update, back to C's first position, is looked up before the walker writes C's
new reference and is held in the front end until the hold has ended. Its
drift test against the old reference passes, and C stays clean at a position
that its batch never used. Case ``reference-held`` of ``make h6-cases`` holds
the update behind a departure that waits for a credit. Afterwards C must be
dirty again and rebuilt at its last position, and every list must match the
reference model.

7.19 Walker behind a one-bank stream
------------------------------------

Run ``fault-no-yield`` gives rule H14 (script 10). ID 4 and ID 6, both in
bank L0, are inserted into cell 5, and a batch with ID 4 as its only centre
is chosen. In-cell updates of ID 4 and ID 6 in turn take L0 in every cycle.
The walker needs L0 for both entries of cell 5 and for the centre reference
write. The walker turn gives it the two reads, but the write is not a walker
request and is refused until the stream ends. Case ``bank-stream`` of
``make h6-cases`` sends in-cell updates of even IDs in every cycle while a
batch with its accesses on link bank 0 is under way. Each of those accesses
(the seed read, the collection reads, the walker reads and the reference
write) may wait 33 cycles, so the centre's list must show its new neighbour
at most 33 cycles per access later than without the stream, and the walk
must end while the stream lasts. The stream must take at most 33 cycles for
every 32 updates, and every list must be right once it has ended.

7.20 Walker behind a move on a streamed bank
--------------------------------------------

Run ``fault-no-turn`` gives the walker turn of rule H14 (script 11). ID 5
(C) is inserted into cell 5, ID 4 into cell 6 and ID 6 into cell 7, and a
batch with C as its only centre is chosen. C's move to cell 7 waits on the
hold until cell 5 is walked, and its write of ID 6's prev is on bank L0.
In-cell updates of ID 4 and ID 6 in turn take L0 while the walker asks for
it to read ID 4, and the move's write takes the cycle in which L0 yields,
which clears the yield count. A single move cannot hold the walker for long
in the unit, so the test is the stream of moves of cases
``move-stream-dense`` and ``move-stream-bank`` of ``make h6-cases``. Moves
in sixteen pairs of cells far from a held corner cell each make all eight
link accesses, and the centre's list must show its new neighbour before the
moves end.

=====================
8. Running the models
=====================

``make model`` in the repository, or ``make -C model model``, builds and runs
every pass run of section 6 and then every fault run, and fails if a check
of the specified rules fails, or if a fault is not found or is found with a
different error. ``make -C model model-checks`` and ``make -C model
model-counterexamples`` run either part alone. None of these targets is part
of CI. Each run generates its
verifier with Rumur, compiles it with ``-O2 -mcx16`` and runs it under the
time limit. A variant is made from the model file by setting its constants,
and a constant that does not occur exactly once stops the run. The build
folder is ``build/model``, and ``BUILD``, ``THREADS`` and ``LIMIT`` may be set
on the command line.
