..
   =============================================================================
   h6_cases.rst : directed RTL cases of hazard rule H6 and its fixes
   =============================================================================

###################################################
h6-cases: directed RTL cases of hazard rule H6
###################################################

1. Run
======

The cases of the second review of rule H6 (*Oarfish-NSU Design Review*,
section 5) and of the review of the V5 and V8 fixes (section 6 there) are
part of the testbench. ``tb/nsu_tb_h6.svh`` holds the twelve cases that read
the ports only, and ``+test=h6 +h6=NAME`` runs one of them, or several in
sequence when the names are separated by commas. Every case starts from a
core reset. ``make h6-cases`` builds the same testbench with
``NSU_H6_PROBES`` defined, which adds ``tests/h6/h6_probes.svh``. That file
holds the internal monitors (lookup, dispatch and hold end of a traced
particle, walker grants, holds beside a patch) and the four traced cases of
rows V3, V4, V6 and V7, which read signals of ``nsu_core_link`` and the
macro models. The target runs all twenty cases, each as its own
simulation, and each prints one ``H6 CASE`` line. The three cases of the RTL
faults found at commit 693051a (``list-rate``, ``overflow-settle``,
``overflow-room``) and the mend of ``position-stream`` are recorded in the run
record of the RTL faults (runs h6-1.1d and h6-1.1e), where ``H6_KNOWN`` is
empty.

The build of run h6-1.1b printed the line below.

.. code-block:: text

   - Verilator: Walltime 188.168 s (elab=0.237, cvt=36.966, bld=149.563); cpu 39.653 s on 2 threads; allocated 734.508 MB

Verilator 5.046 compiles the C++ at -O0, because the largest generated file
took about an hour at -O1 in this build, and the cases run for seconds
either way. ``H6_KNOWN`` holds ``position-stream``, the case of finding 3,
which stays open in release 1.1 and must fail. The target exits with an
error when any other case fails, when ``position-stream`` passes, and when a
case gives no result line (a build failure, crash, time-out of
``H6_TIMEOUT`` seconds, unknown case name or watchdog).

2. Sign-off runs
================

Two runs of the sign-off bench (``design.json``) hold the sixteen port-only
cases, as listed below. The four traced cases
reach inside the design, which the sign-off bench must not do, so they stay
in ``make h6-cases`` only.

====  ======================================================================  ==============
Run   Plusargs                                                                Rows
====  ======================================================================  ==============
11    ``+test=h6 +h6=reference-held,reference-prompt,incell-offsets,``        V2, V5,
      ``departed-dirty,list-rate,overflow-settle,overflow-room,``             finding 3,
      ``position-stream,seed-release``                                        section 7
12    ``+test=h6 +h6=bank-stream,move-stream,overlap,depart-candidate,``      V1, V8, V9,
      ``depart-center,move-stream-dense,move-stream-bank``                    finding 2
====  ======================================================================  ==============

The sign-off bench on the RTL of commit 1cf7d23, which also held the
position yield, passed with the lines below. It ran run 12 in its earlier
form, with the first five cases only. The two cases of finding 2 have passed
in ``make h6-cases`` (runs h6-1.1b and h6-1.1c) but not yet in a sign-off
bench with the run 12 above.

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 197 s
   figures: bench_rebuild_pairs_per_lane_cycle=0.991 bench_rebuild_cycles_per_center=29.12 bench_cycles=43992 bench_incell_update_interval=1 bench_move_update_interval=3.5007

3. Cases
========

The cases and what each one drives are listed below. Unless stated, the
check is the testbench's own: every settle must see ``lst_stable`` rise, and
every list read after it must match the reference model. Checks marked
*probe* run in ``make h6-cases`` only.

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
                             3,000 cycles. *Probe*: the update must be looked up before the
                             hold ends and dispatched after it
``move-stream``        V8    Center 60 moves 2,000 LSB towards 64, and 61 moves into
                             (3,3,2), then 1,500 cell moves of 120 particles outside the
                             neighborhood, 30 cycles after 60's update. 60's list must hold
                             64 before the stream ends
``bank-stream``        V8    As above with in-cell updates of even IDs only, so every
                             lookup takes L0, opened 0, 20, 40 and 60 cycles after 60's
                             update. 60's list must hold 64 before the stream ends and
                             within the bound of section 4, and the stream may take at most
                             33 cycles for every 32 updates, with 2 cycles for its ends
``overlap``            V9    Centers 80 in (3,3,1) and 81 in (5,3,1) share candidates 82
                             and 83 in (4,3,1), 81 dirtied 0 to 47 cycles after 80.
                             *Probe*: a hold must start beside a running patch at least once
``move-stream-dense``  2     Center 60 in corner cell (0,0,0) moves 2,000 LSB towards 65,
                             beside moves in sixteen pairs of cells at x = 6 and 7 and
                             z = 2 and 3. Each move leaves the middle of a list for the
                             other cell of its pair and makes all eight link accesses, four
                             on each bank. Offsets -100, 0, 10 and 20 (a negative offset
                             opens the stream before 60's update joins it). 60's list must
                             hold 65 before the stream ends and within the bound
``move-stream-bank``   2     As above with even IDs only, so all eight accesses of every
                             move take L0, partner 64
``position-stream``    3     In-cell updates of IDs 0, 8, 12 and on, so every lookup takes
                             L0 and every position write P0, beside the batch of center 4,
                             which moves 2,000 LSB towards 65 and is alone in (3,3,1) with
                             odd IDs around it. Offsets -100, 0, 20, 40 and 60. Walk and
                             interval checks as in ``bank-stream``
``same-cell-release``  V3    *Probe*. Held move of 91 and insertion of 92 into B (3,4,1)
                             12 cycles apart either way, rule H1 order and cell lists
``center-move``        V4    *Probe*. Move of center 93 offered 0 to 10 cycles after its
                             hold, no reference written but by the walker
``hold-boundary``      V6    *Probe*. Move of 97 across H dispatched 4 cycles before to 4
                             after the hold, drained or held, seen once by the walk
``grid-edge``          V7    *Probe*. Moves on the far grid edges and an insertion and
                             departure at (7,7,3) during a walk of (0,0,0), no wait on
                             the hold
=====================  ====  ==============================================================

The stream cases watch the walk at the list port. A poller asks for the
center's list every 8 cycles, and the time of the batch runs from the take
of the center's update to the first response that holds the partner. Each
streamed case first times the batch without a stream and derives its bound
from that time.

4. Bounds
=========

Each bound adds a wait for every link access that the batch makes on the
loaded bank to the time of the batch alone. The accesses are the seed read,
one collection read for each particle of the home cell, one walker read for
each particle of the neighborhood and the center's reference write. The
wait is taken from *Oarfish-NSU Specification*, section 9, rule H14, in the
in-cell column (33 cycles) for the in-cell streams and in the other-traffic
column (34 cycles) for the move streams, which the walker turn serves. The
figures are listed below.

=====================================  =================  ===================  ===================
Item                                   ``bank-stream``    ``move-stream-*``    ``position-stream``
=====================================  =================  ===================  ===================
Batch alone, measured in the run       100 cycles         76 cycles            76 cycles
Seed read and reference write          2                  2                    2
Collection reads, home cell            8                  4                    1
Walker reads, neighborhood             14                 14                   1
Center's position read on P0                                                   1
Wait for each                          33 cycles          34 cycles            33 cycles
Front-end places, lookup to write                                              3 cycles
Poll period                                               8 cycles             8 cycles
Bound                                  892 cycles         764 cycles           252 cycles
=====================================  =================  ===================  ===================

The bounds work out as 100 + 24 x 33 = 892, 76 + 20 x 34 + 8 = 764 and
76 + 5 x 33 + 3 + 8 = 252. In ``bank-stream`` and ``position-stream`` only
particles with their link word in L0 count, and in the move streams those
of both banks. The position read is charged one more wait, and the three
front-end places that an update can hold between its lookup and its
position write, because the read waits on update writes that follow
lookups. That wait is the one of the position yield as designed, which
grants the read in the 33rd refused cycle. The RTL of release 1.1 has no
such yield (*Oarfish-NSU Specification*, section 8.1), so the case is held
to the bound of the planned fix. Every stream lasts 200 cycles past its bound (``bank-stream``
takes 1,092 updates).

Rule H14 bounds the walker reads and, in an in-cell stream, every other
access below the lookup. It gives a chase refused by the early term and a
deferred reference write one cycle more than the 33 that ``bank-stream``
and ``position-stream`` charge, so both bounds are slightly stricter than
the rule.

5. Results
==========

Four runs are recorded below. Run h6-1.0 took the RTL of release 1.0
(commit 94fdf4f, exported into a scratch folder) with the testbench of
commit 1655932 and the earlier form of ``bank-stream``, whose bound of 340
cycles charged 10 cycles for each access and whose stream held 540 updates.
Run h6-1.1a took the RTL of commit 3143b17 with the testbench of commit
3374784, which lists the three new cases as known misses. Run h6-1.1b took
commit 1cf7d23, with the walker turn and the position yield, and
``H6_KNOWN`` empty. Run h6-1.1c, the current state, took the uncommitted RTL
of release 1.1, which is that of commit 3374784 with the walker turn of
commit 1cf7d23 and without its position yield, with ``H6_KNOWN`` set to
``position-stream``.

The figures in the last column are those of run h6-1.1c for the five stream
cases and those of run h6-1.1b for the other eleven, which passed in run
h6-1.1c as before.

=====================  =======  =======  =======  =======  ==============================================
Case                   h6-1.0   h6-1.1a  h6-1.1b  h6-1.1c  Figure
=====================  =======  =======  =======  =======  ==============================================
``depart-candidate``   PASS     PASS     PASS     PASS     offsets 0 to 147 in steps of 3, every list
                                                           right
``depart-center``      PASS     PASS     PASS     PASS     offsets 0 to 147 in steps of 3, every list
                                                           right
``departed-dirty``     PASS     PASS     PASS     PASS     gaps 0 to 11, ``lst_stable`` rose every time
``incell-offsets``     PASS     PASS     PASS     PASS     offsets 0 to 47, every list right
``reference-prompt``   PASS     PASS     PASS     PASS     lookup at cycle 4901, dispatch 4903, hold end
                                                           5132
``reference-held``     FAIL     PASS     PASS     PASS     lookup at cycle 4901, hold end 5111, dispatch
                                                           7900, pair 20-21 listed
``move-stream``        PASS     PASS     PASS     PASS     3.957 cycles per move
``bank-stream``        FAIL     PASS     PASS     PASS     1,092 updates at up to 1.033 cycles each,
                                                           worst 884 (bound 892)
``overlap``            PASS     PASS     PASS     PASS     offsets 0 to 47, a hold beside a running
                                                           patch at 48
``move-stream-dense``  not run  FAIL     PASS     PASS     999 moves, table below
``move-stream-bank``   not run  FAIL     PASS     PASS     531 moves, table below
``position-stream``    not run  FAIL     PASS     FAIL     2,362 updates, known miss, table below
``same-cell-release``  PASS     PASS     PASS     PASS     offsets -12 to 12, released in one cycle at 25
``center-move``        PASS     PASS     PASS     PASS     lookup before the reference write at 8 of 11
``hold-boundary``      PASS     PASS     PASS     PASS     offsets -4 to 4 reached, straddle at +1
``grid-edge``          PASS     PASS     PASS     PASS     12 of 40 runs 1 or 2 cycles slower, all on
                                                           walk head reads
=====================  =======  =======  =======  =======  ==============================================

Run h6-1.0 ended with ``h6-cases: FAIL, a case differs from its expected
result``, and run h6-1.1a with its three known misses failing as expected.
Run h6-1.1b ended with the line below.

.. code-block:: text

   h6-cases: every case as expected, known misses: none

Run h6-1.1c ended with 15 of 16 cases passing and ``position-stream``
failing as its one known miss, so every case was as expected.

The three cases of findings 2 and 3 are compared below across runs
h6-1.1a to h6-1.1c. Times are cycles from the take of the center's update
to the list that holds the partner, at each offset.

=====================  =========================  ============================  ============================
Figure                 ``move-stream-dense``      ``move-stream-bank``          ``position-stream``
=====================  =========================  ============================  ============================
Bound                  764                        764                           252
Offsets                -100/0/10/20               -100/0/10/20                  -100/0/20/40/60
h6-1.1a, times         1035/332/1052/1076         1075/1116/1140/1140           509/516/132/132/76
h6-1.1a, walk ended    1 of 4                     0 of 4                        3 of 5
in the stream
h6-1.1a, interval      3.976 cycles per move      7.489 cycles per move         1.0044 cycles per update
h6-1.1b, times         315/300/300/268            564/500/540/516               229/228/132/132/76
h6-1.1b, walk ended    4 of 4                     4 of 4                        5 of 5
in the stream
h6-1.1b, interval      4.004 cycles per move      7.831 cycles per move         1.0111 cycles per update
h6-1.1c, times         315/300/300/268            564/500/540/516               509/516/132/132/76
h6-1.1c, walk ended    4 of 4                     4 of 4                        3 of 5
in the stream
h6-1.1c, interval      4.004 cycles per move      7.831 cycles per move         1.0044 cycles per update
=====================  =========================  ============================  ============================

Run h6-1.1c gave the figures of run h6-1.1b for the two move streams and
those of run h6-1.1a for ``position-stream``. Between runs h6-1.1a and
h6-1.1b ``bank-stream`` went from 1.031 to 1.033 cycles per update with the
same worst time of 884 cycles, and ``move-stream`` from 3.941 to 3.957
cycles per move. Run h6-1.1c gave the figures of run h6-1.1b for both.

6. Failures and fixes
=====================

In run h6-1.0 the in-cell update of center 20 in ``reference-held`` is
looked up at cycle 4901, during the batch, and dispatched at cycle 7900,
after the hold has ended at 5111. It is drift-tested against the reference
that it read before the walker wrote the new one, and the pair is missing.

.. code-block:: text

   BENCH FAIL 13654.375 ns [h6] reference-held: pair 20-21 at 8900 LSB is missing (radius 9900, margin 196)

The center flag of rule H8 (commit 1655932) marks 20 at its dispatch, and
the case passes from then on with the same cycle numbers.

In run h6-1.0 the lookups of ``bank-stream`` take L0 in every cycle, and no
walk ends at any offset.

.. code-block:: text

   stream of 540 updates: taken from cycle 8149 to 8688, 0 cycles without a take
   BENCH FAIL 12695.625 ns [h6] bank-stream offset 0: no walk ended in the 541 cycles of the stream (list of 60 without 64)

The first fix tried was a walker turn after 8 cycles in which a walker had
lost the bank, on a working-tree RTL with an earlier form of the case
(offsets 0 to 60 in steps of 10, 600 updates). No walk ended in the stream
at any offset, for two causes that internal monitors showed. Up to offset
30 the stream opened while the batch was still collecting its centers, and
the collection reads on L0 were refused in every cycle. From offset 40 the
walkers got the bank every 9 or 10 cycles, but after their last read a
deferred reference write waited in the one-word hold for a cycle without a
lookup. Neither is a walker request, so no turn started for them. The turns
also cost the testbench's ``incell`` run port cycles (interval 1.0003),
because eight lookups in a row on one bank are frequent with random IDs.
That design was dropped for the lookup yield of rule H14 (commit 1655932),
which serves every requester below the lookup after 32 lookups in a row.

In run h6-1.1a the moves of ``move-stream-dense`` and ``move-stream-bank``
fill both banks, or L0, with the lookup, manager accesses and their second
halves. Every manager grant clears the yield's count, so no yield comes, and
the walk ends only after the stream.

.. code-block:: text

   BENCH FAIL 19801.875 ns [h6] move-stream-dense offset 10: no walk ended in the stream, which closed 977 cycles after the update of 60 (list after 1052 cycles)
   BENCH FAIL 19988.125 ns [h6] move-stream-bank offset 0: no walk ended in the stream, which closed 978 cycles after the update of 60 (list after 1116 cycles)

In ``position-stream`` the batch's read of 4's position ranks below the
update writes on P0, and nothing waits on L0 to start a yield, so at
offsets -100 and 0 the read waited until the stream ended.

.. code-block:: text

   BENCH FAIL 12196.875 ns [h6] position-stream offset 0: no walk ended in the stream, which closed 455 cycles after the update of 4 (list after 516 cycles)

Commit 1cf7d23 adds the walker turn (32 cycles in which a walker waits
without a grant refuse the lookup, the batch formation read and the ordinary
manager accesses on that bank until a walker is granted it) and the position
yield (32 refused cycles of the batch's position read hold the dispatch of
an update that would write its bank). All three cases pass in run h6-1.1b,
well inside their bounds.

The position yield was then taken out of the RTL of release 1.1, which is
a functional ECO on the layout of release 1.0. The yield adds a term to the
front end's dispatch condition (``f4_ok``), whose stall enables fan out to
the front end's pipeline registers, and the ECO patch grew to about five
times the patch with the walker turn alone. *Oarfish-NSU Design Review*,
section 6, gives the patch figures. Run h6-1.1c shows that the walker turn
alone keeps the two move streams as in run h6-1.1b, and that
``position-stream`` fails again as in run h6-1.1a, with the walk after the
stream at offsets -100 and 0. The case is listed in ``H6_KNOWN`` and left
out of sign-off run 12 until the position yield returns in a later release
that rebuilds the front end's placement.

7. Checks seen to fail
======================

Every added check was seen to fail once. The inputs and their outcomes are
listed below.

================================================  ==============================================================
Input                                             Outcome
================================================  ==============================================================
RTL of release 1.0, ``reference-held``            pair 20-21 missing, FAIL (run h6-1.0)
RTL of release 1.0, ``bank-stream``               no walk ended at all 4 offsets, FAIL (run h6-1.0)
RTL of commit 3143b17, ``move-stream-dense``,     walk after the stream at 3, 4 and 2 offsets, FAIL as known
``move-stream-bank`` and ``position-stream``      misses (run h6-1.1a)
RTL of release 1.1, ``position-stream``           walk after the stream at 2 of 5 offsets, FAIL as known miss
                                                  (run h6-1.1c)
``H6_KNOWN`` empty with failing cases             make exits with an error (run h6-1.0)
``H6_CASES="departed-dirty no-such-case"``        ``no-such-case`` ERROR (no result line), make exits 2
No simulator in the run folder                    ``run_cases: no simulator``, exit 1
RTL copies A to D with one fault each in          ``same-cell-release``, ``center-move``, ``hold-boundary`` and
``nsu_hazard_table``                              ``grid-edge`` each FAIL on its own copy
================================================  ==============================================================

The last three rows were run on commit 41edee4 with the spliced testbench
of that time and were not repeated. The traced cases were moved into
``tests/h6/h6_probes.svh`` without change to their checks.

8. Not covered
==============

The cases run on the RTL only, with one seed. The traced cases read
internal signals and the arrays of the macro models, so a renamed signal or
model stops the ``make h6-cases`` build but not the sign-off bench. The
port-only forms of ``reference-held`` and ``overlap`` do not show that their
timing was reached, which the probe checks show in ``make h6-cases``.

Run h6-1.0 used the earlier form of ``bank-stream``, and the three new cases
were not run on the RTL of release 1.0. The sign-off bench has not yet run
run 12 with the two cases of finding 2 (section 2), and its last pass was on
the RTL of commit 1cf7d23, with the position yield. ``position-stream`` runs
in ``make h6-cases`` only, as a known miss, so the sign-off bench does not
see finding 3. The cases that the review of the fixes proposed for findings
4 to 6 and for several of its sound cases are not written, and
*Oarfish-NSU Design Review*, section 6, lists them.
