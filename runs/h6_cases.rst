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
tasks and reference-model list checks. ``make h6-cases`` writes a copy of
the testbench into the build folder with ``tests/h6/h6_cases.svh`` spliced
in and one more test name (``h6``), builds it with Verilator 5.046 and runs
each case as its own simulation. The testbench, its test list and
``design.json`` are not changed, so the sign-off bench and CI run exactly
what they ran before. Every case prints one ``H6 CASE`` line with its result
and figure, and the target lists them.

.. code-block:: text

   make h6-cases H6_DIR=... SIM_DIR=...     (commit 3e60431 with the files of this record added)
   - Verilator: Walltime 140.281 s (elab=0.214, cvt=27.591, bld=110.966); cpu 30.372 s on 2 threads
   build and cases 176 s, cases alone 32 s, peak memory 3.8 GB (C++ compile)

The C++ is compiled at -O0 because the largest generated file took about an
hour at -O1, and the cases run for seconds either way.

Two cases are known misses of the frozen RTL and are expected to fail. The
target exits with an error when a case that is expected to pass fails, when
a known miss passes, or when a case gives no result line (a build failure,
crash, time-out of ``H6_TIMEOUT`` seconds, unknown case name or watchdog).

2. Cases
========

The cases and what each one drives are listed below. Unless stated, the
check is the testbench's own: every settle must see ``lst_stable`` rise, and
every list read after it must match the reference model.

====================  ====  ==============================================================
Case                  Row   Stimulus and added check
====================  ====  ==============================================================
``depart-candidate``  V1    Center 40 in (3,3,1) dirtied, candidate 41 in (4,3,1) departs
                            0 to 147 cycles later in steps of 3, 40 more particles around
``depart-center``     V1    As above, with center 40 departing
``departed-dirty``    V2    Particle 51 fails its drift test and departs 0 to 11 cycles
                            later, ``lst_stable`` must rise within 4,000 cycles
``incell-offsets``    V5    Center 20 fails its drift test, an in-cell update back follows
                            0 to 47 cycles later, pair 20-21 at 8,900 LSB
``reference-prompt``  V5    Center 20 dirtied, nine departures, then the in-cell update
                            back, dispatched before the hold ends
``reference-held``    V5    As above with the departure link held without credits for
                            3,000 cycles, and the update must be looked up before the hold
                            ends and dispatched after it
``move-stream``       V8    Centers 60 and 61 dirtied, then 4,000 cell moves of 120 other
                            particles outside the neighborhood, and a walk must end while
                            the stream lasts
``bank-stream``       V8    As above with 10,000 in-cell updates, all IDs even, so every
                            lookup takes link bank 0
``overlap``           V9    Centers 80 in (3,3,1) and 81 in (5,3,1) share candidates 82
                            and 83 in (4,3,1), 81 dirtied 0 to 47 cycles after 80, and a
                            hold must start beside a running patch at least once
====================  ====  ==============================================================

3. Results
==========

The results of the run above are listed below, with the run time of each
simulation.

====================  ========  ======  ======  ============================================================
Case                  Expected  Result  Time    Figure
====================  ========  ======  ======  ============================================================
``depart-candidate``  PASS      PASS    5.8 s   50 offsets, every list right
``depart-center``     PASS      PASS    4.9 s   50 offsets, every list right
``departed-dirty``    PASS      PASS    1.3 s   12 gaps, ``lst_stable`` rose every time
``incell-offsets``    PASS      PASS    2.5 s   48 offsets, every list right
``reference-prompt``  PASS      PASS    1.1 s   lookup at cycle 4901, dispatch 4903, hold end 5132
``reference-held``    FAIL      FAIL    2.3 s   lookup at cycle 4901, hold end 5111, dispatch 7900,
                                                pair 20-21 missing
``move-stream``       PASS      PASS    5.9 s   3.97 cycles per move, 1,400 walker link grants, 91 walks
                                                ended during the stream, first 43 cycles after it opened
``bank-stream``       FAIL      FAIL    4.1 s   1.00 cycle per update, no walker link grant, no walk ended
                                                during the stream, first 10,040 cycles after it opened
``overlap``           PASS      PASS    3.5 s   48 offsets, every list right, a hold started beside a
                                                running patch at all 48
====================  ========  ======  ======  ============================================================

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
================================================  ==============================================================

6. Not covered
==============

Rows V3, V4, V6 and V7 have no case here. The cases run on the RTL only,
with one seed, and read internal signals of ``nsu_core_link`` and
``nsu_core_list`` for their monitors, so a renamed signal stops the build.
``overlap`` checks the lists and that a hold started beside a patch, but not
the order of the second batch's list reads against the first batch's patch
edits cycle by cycle.
