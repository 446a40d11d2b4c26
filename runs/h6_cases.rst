..
   =============================================================================
   h6_cases.rst : directed RTL cases of hazard rule H6, two known misses
   =============================================================================

###################################################
h6-cases: directed RTL cases of hazard rule H6
###################################################

1. Run
======

The cases of the second review of rule H6 (*Oarfish-NSU Design Review*,
section 5) run on the frozen RTL with the sign-off testbench's stimulus
tasks and reference-model list checks. Every row of that section has at
least one case. ``make h6-cases`` writes a copy of the testbench into the
build folder with ``tests/h6/h6_cases.svh`` spliced in and one more test
name (``h6``), builds it with Verilator 5.046 and runs each case as its own
simulation. The testbench, its test list and
``design.json`` are not changed, so the sign-off bench and CI run exactly
what they ran before. Every case prints one ``H6 CASE`` line with its result
and figure, and the target lists them.

.. code-block:: text

   make h6-cases H6_DIR=/var/cache/oarfish-nsu/h6v SIM_DIR=/var/cache/oarfish-nsu/h6v-sims
   - Verilator: Walltime 149.696 s (elab=0.226, cvt=32.990, bld=114.903); cpu 36.078 s on 2 threads
   build and cases 187 s from an empty build folder, cases alone 36.4 s

The run was made on commit 87ac865, with ``tests/h6/h6_cases.svh``,
``tests/h6/h6.mk`` and this record as uncommitted additions on top of it.
The C++ is compiled at -O0 because the largest generated file took about an
hour at -O1, and the cases run for seconds either way. The compile needs
about 3.8 GB, as measured on the earlier run of commit 3e60431. The peak was
not measured again.

Two cases are known misses of the frozen RTL and are expected to fail. The
target exits with an error when a case that is expected to pass fails, when
a known miss passes, or when a case gives no result line (a build failure,
crash, time-out of ``H6_TIMEOUT`` seconds, unknown case name or watchdog).

2. Cases
========

The cases and what each one drives are listed below. Unless stated, the
check is the testbench's own: every settle must see ``lst_stable`` rise, and
every list read after it must match the reference model.

The four cases of rows V3, V4, V6 and V7 trace their particles through the
front end, the hazard table and the list manager with read-only probes
sampled at the falling clock edge. They take the hold and release decisions
from the table's own ``drain`` and ``wait_batch`` registers, and they read
the cell lists, link words and position words from the macro models.

=====================  ====  ==============================================================
Case                   Row   Stimulus and added check
=====================  ====  ==============================================================
``depart-candidate``   V1    Center 40 in (3,3,1) dirtied, candidate 41 in (4,3,1) departs
                             0 to 147 cycles later in steps of 3, 40 more particles around
``depart-center``      V1    As above, with center 40 departing
``departed-dirty``     V2    Particle 51 fails its drift test and departs 0 to 11 cycles
                             later, ``lst_stable`` must rise within 4,000 cycles
``incell-offsets``     V5    Center 20 fails its drift test, an in-cell update back follows
                             0 to 47 cycles later, pair 20-21 at 8,900 LSB
``reference-prompt``   V5    Center 20 dirtied, nine departures, then the in-cell update
                             back, dispatched before the hold ends
``reference-held``     V5    As above with the departure link held without credits for
                             3,000 cycles, and the update must be looked up before the hold
                             ends and dispatched after it
``move-stream``        V8    Centers 60 and 61 dirtied, then 4,000 cell moves of 120 other
                             particles outside the neighborhood, and a walk must end while
                             the stream lasts
``bank-stream``        V8    As above with 10,000 in-cell updates, all IDs even, so every
                             lookup takes link bank 0
``overlap``            V9    Centers 80 in (3,3,1) and 81 in (5,3,1) share candidates 82
                             and 83 in (4,3,1), 81 dirtied 0 to 47 cycles after 80, and a
                             hold must start beside a running patch at least once
``same-cell-release``  V3    Center 90 in H (3,3,1) dirtied, 24 particles in layer z = 0
                             to slow the walk. After the hold 91 moves from (3,5,1) into
                             B (3,4,1), and 92 is inserted into B 12 cycles before to 12
                             after it. Both must be released in one cycle at least once,
                             the later one must start only after the earlier one retired
                             (rule H1), and every cell list in the head and link banks
                             must hold exactly its particles
``center-move``        V4    Center 93 dirtied in H (3,3,1), its move into A (4,3,1)
                             offered 0 to 10 cycles after the hold. No write but the
                             walker's may change its reference, and its link and
                             position words must be right after the settle
``hold-boundary``      V6    Center 96 in H dirtied, 97 moves from (2,3,1) to (4,3,1)
                             and is dispatched 4 cycles before to 4 after the hold. It
                             must be drained if placed in or before the hold cycle,
                             held otherwise, start only after both cells are walked,
                             and be seen once by the walk. Cell lists as in V3
``grid-edge``          V7    Centers 10 to 13 in (0,0,0) among 48 particles, moves of
                             20, 21 and 22 on the far x, y and z edges and insertion
                             and departure of 23 at (7,7,3), each alone and at 0 to 16
                             cycles into the walk. No operation may wait on the hold,
                             and each cycle over the unloaded latency must be one in
                             which a batch access held the bank it asked for
=====================  ====  ==============================================================

3. Results
==========

The results of the run above are listed below, with the run time of each
simulation.

=====================  ========  ======  ======  ============================================================
Case                   Expected  Result  Time    Figure
=====================  ========  ======  ======  ============================================================
``depart-candidate``   PASS      PASS    4.6 s   50 offsets, every list right
``depart-center``      PASS      PASS    4.3 s   50 offsets, every list right
``departed-dirty``     PASS      PASS    1.3 s   12 gaps, ``lst_stable`` rose every time
``incell-offsets``     PASS      PASS    2.1 s   48 offsets, every list right
``reference-prompt``   PASS      PASS    1.4 s   lookup at cycle 4901, dispatch 4903, hold end 5132
``reference-held``     FAIL      FAIL    2.1 s   lookup at cycle 4901, hold end 5111, dispatch 7900,
                                                 pair 20-21 missing
``move-stream``        PASS      PASS    5.2 s   3.97 cycles per move, 1,400 walker link grants, 91 walks
                                                 ended during the stream, first 43 cycles after it opened
``bank-stream``        FAIL      FAIL    4.2 s   1.00 cycle per update, no walker link grant, no walk ended
                                                 during the stream, first 10,040 cycles after it opened
``overlap``            PASS      PASS    3.2 s   48 offsets, every list right, a hold started beside a
                                                 running patch at all 48
``same-cell-release``  PASS      PASS    2.2 s   25 offsets, released in one cycle at all 25, the later
                                                 operation always started after the earlier retired,
                                                 every list and cell list right
``center-move``        PASS      PASS    1.4 s   11 arrivals, lookup between the collection and the
                                                 reference write at 8, no reference changed but by the
                                                 walker
``hold-boundary``      PASS      PASS    1.3 s   offsets -4 to 4 reached, drained up to -1 and held from
                                                 0, seen once by the walk, looked up before and
                                                 dispatched after the hold at +1
``grid-edge``          PASS      PASS    3.1 s   unloaded 7 to 10 cycles, 12 of 40 runs in the walk 1 or
                                                 2 cycles slower, every one of the 15 extra cycles a
                                                 walk head read on the head bank, no wait on the hold
=====================  ========  ======  ======  ============================================================

The figures of the nine earlier cases are the same as in the run of commit
3e60431. In ``grid-edge`` the eight operations took the unloaded latencies
listed below, from the front end's first stage to the retirement of the
table entry. Only runs at 0 and 4 cycles into the walk were slower, while
the walk was still reading the heads of its eight cells.

================================  =========  ============  =================
Operation                         Unloaded   In the walk   Slower runs
================================  =========  ============  =================
20 (7,0,0) to (7,1,0) and back    10, 10     10 to 11      4 of 10, by 1
21 (0,7,0) to (1,7,0) and back    10, 10     10 to 12      2 of 10, by 2
22 (0,0,3) to (1,0,3) and back    10, 10     10 to 11      4 of 10, by 1
23 inserted at (7,7,3)            10         10 to 12      1 of 5, by 2
23 departs                        7          7 to 8        1 of 5, by 1
================================  =========  ============  =================

The RTL puts the walk's head reads ahead of the manager's head accesses,
and every slower run traces back to that. *Oarfish-NSU Specification*,
section 8.1, gave the order of the link banks only when this case was
written, and now gives that of the head bank too, following the RTL. No
operation was held or drained by the batch.

4. Known misses
===============

In ``reference-held`` the in-cell update of center 20 is looked up at cycle
4901, during the batch, and waits behind the departures until cycle 7900,
after the hold has ended at 5111. It is drift-tested against the reference
that it read before the walker wrote the new one, stays clean, and the pair
is missing once ``lst_stable`` rises:

.. code-block:: text

   BENCH FAIL 13654.375 ns [h6] reference-held: pair 20-21 at 8900 LSB is missing (radius 9900, margin 196)

The cycle numbers differ from those in the review's row (7363, 7573, 10362)
because there the case ran after its prompt variant in one simulation. The
fix stands in the row (a flag from lookup to dispatch that forces the mark).

In ``bank-stream`` the lookups take link bank 0 in every cycle of the
stream, and the walkers, which rank below them, get no grant:

.. code-block:: text

   22258.125 ns [h6] stream of 10000 updates: taken from cycle 7808 to 17807, 0 cycles without a take
   BENCH FAIL 25620.625 ns [h6] bank-stream: no walk ended in the 10001 cycles of the stream

The specification gives no bound on a walker's wait yet, so the added check
asks only that a walk end within the stream. Once the fix of row V8 gives a
bound in section 9, the check should be tightened to it.

5. Checks seen to fail
======================

The added checks and the target's verdict were each seen to fail once. The
runs are listed below.

================================================  ==============================================================
Input                                             Outcome
================================================  ==============================================================
``H6_KNOWN=`` (no known misses)                   ``reference-held`` and ``bank-stream`` UNEXPECTED, make exits 2
``H6_KNOWN="reference-prompt reference-held"``    ``reference-prompt`` PASS against FAIL expected, UNEXPECTED,
                                                  make exits 2
``H6_CASES="departed-dirty no-such-case"``        ``no-such-case`` ERROR (no result line), make exits 2
No simulator in the run folder                    ``run_cases: no simulator``, exit 1
Scratch copy, straddle check applied to           ``reference-prompt: the update did not straddle the hold end``
``reference-prompt``
Scratch copy, 81 dirtied 3,000 cycles later       ``overlap: no hold started beside a running patch``
in ``overlap``
Frozen RTL                                        ``bank-stream: no walk ended in the 10001 cycles of the stream``
RTL copy A, no same-cell wait                     ``same-cell-release`` stopped at 25 failures, ERROR (no result
                                                  line), make exits 2
RTL copy B, held neighborhood not stale           ``center-move`` FAIL at all 11 arrivals, make exits 2
RTL copy C, hold cycle not drained                ``hold-boundary`` FAIL at offset -1, make exits 2
RTL copy D, insertion's old cell compared         ``grid-edge`` FAIL, insertion held at all 5 offsets,
                                                  make exits 2
================================================  ==============================================================

The four RTL copies were made in scratch folders under
``/var/cache/oarfish-nsu/h6v-fault-*`` from the frozen RTL, each with one
change to ``nsu_hazard_table``, and built and run with ``make -f
tests/h6/h6.mk h6-cases`` there, the case alone and ``H6_KNOWN`` empty. The
committed RTL was not changed. The changes are listed below.

====  ==========================================================================
Copy  Change in ``nsu_hazard_table``
====  ==========================================================================
A     ``wait_on`` loaded with zero at placement and ``alloc_conflict`` left out
      of the new entry's ready, so operations on one cell no longer wait
B     the held neighborhood left out of the three cell probes, so a lookup
      during a batch is not stale
C     an operation placed in the hold cycle left out of ``drain``, so it is
      neither drained nor held
D     ``stage_has_old`` left out of ``alloc_near_home``, so an insertion's old
      cell (0, from its empty link word) counts
====  ==========================================================================

In copy A the later operation on B started one or two cycles before the
earlier one retired, at every offset:

.. code-block:: text

   BENCH FAIL 6519.375 ns [h6] same-cell-release offset 0: 92 started at cycle 5103, before 91 retired at 5104
   BENCH FAIL 10010.625 ns [h6] same-cell-release offset -1: 91 started at cycle 7895, before 92 retired at 7897

The lists and the cell lists stayed right at all 25 offsets. The manager
reserves the head bank for the write that follows its head read, and at
these timings that alone kept the two head read-modify-writes of B apart,
so only the order check caught the missing wait.

In copy B the move's own-word write put the old reference back after the
walker had written the new one:

.. code-block:: text

   BENCH FAIL 5871.250 ns [h6] write of 93's link word at cycle 4697 changed its reference from 0x00c039080 to 0x00c03807f

The settled link word was right again each time, because the move made 93
dirty (rule H8) and its next batch in A wrote the reference once more. Only
the write monitor sees the fault.

In copy C the move placed in the hold cycle was neither drained nor held:

.. code-block:: text

   BENCH FAIL 6759.375 ns [h6] hold-boundary offset -1: move placed 0 cycles before the hold and not drained

At that offset the move started 3 cycles after the hold and ended before
the walk reached (2,3,1), so the walk still saw 97 once and every list was
right. The other eight offsets passed.

In copy D the insertion of 23 at (7,7,3) was held by the batch of (0,0,0)
at every offset in the walk and took 2 cycles over its unloaded latency with
no bank cycle lost:

.. code-block:: text

   BENCH FAIL 16309.375 ns [h6] grid-edge operation 6 offset 0: operation of 23 waited on the hold of (0,0,0)
   BENCH FAIL 16309.375 ns [h6] grid-edge operation 6 offset 0: 2 cycles over its unloaded latency, 0 lost to the batch

The wait was short because the walked-cell test still skips a cell that the
entry does not have, so the entry was released one cycle after placement.

The first run of copy C passed. The case then worked out the drain and hold
decisions from the table's inputs instead of reading its ``drain`` and
``wait_batch`` registers, so it could not see a fault in the registers. The
case was changed to read them, and all four copies were run again with it.
The results above are from that second round.

6. Not covered
==============

The cases run on the RTL only, with one seed, and read internal signals of
``nsu_core_link`` and ``nsu_core_list`` and the arrays of the macro models
for their monitors, so a renamed signal or model stops the build.
``overlap`` checks the lists and that a hold started beside a patch, but not
the order of the second batch's list reads against the first batch's patch
edits cycle by cycle.

``same-cell-release`` shows that rule H1 holds for a move and an insertion
released together, but copy A did not show that breaking it loses a
particle from B's list. ``grid-edge`` allows each cycle in which a walk head
read held the head bank, the order that *Oarfish-NSU Specification*,
section 8.1, now gives. The case counts those cycles but does not check
them against that order cycle by cycle. ``grid-edge`` covers four far-edge
cells and one corner home cell, not every edge cell, and ``hold-boundary`` one geometry, in which only the
offset +1 was looked up before the hold and dispatched after it.
