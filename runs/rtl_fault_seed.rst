..
   =============================================================================
   rtl_fault_seed.rst : seed read in the last cycle of a walk, runs h6-1.2
   =============================================================================

###############################################################
RTL fault of release 1.1: seed read in the last cycle of a walk
###############################################################

1. Fault
========

``nsu_dirty_set`` finds the next seed while a batch walks. Its ``SeedData``
step (the seed's home cell, the next seed state and the clear of a seed whose
link entry is not present) ran only in ``Idle`` and ``Walk``. When the seed's
link read was granted in the cycle of ``walk_done``, the state passed through
``Release`` in the next cycle and the step took the link bank's output one
cycle late. The bank is free to other units in ``Release``, and any access
replaces the macro's output (a write returns the old word of its address), so
a present seed could be read as not present and its dirty bit cleared while
its insertion had left the table, or a wrong home cell could be held. Rules H4
and H5 of the specification require that a seed is cleared only when its
link entry is not present and it has no operation in the table. The fault is
in release 1.0 (94fdf4f) and release 1.1 (80f9df3).

The mend (commit 5f50daa) runs the ``SeedData`` step and its clear in the
cycle after the grant whatever the state. ``SeedData`` outside ``Idle`` and
``Walk`` can only fall in ``Release``, where no position read is made and the
clear's ID is the seed's, so nothing else in the unit changes.

2. Case
=======

Case ``seed-release`` (``tb/nsu_tb_h6.svh``) reads the ports only. Center 20
walks 16 lattice particles and particle 231, alone in its cell, whose list
ends the walk five cycles after the last head read. Particle 100 is inserted
42 cycles after 20's update is taken, so that it is the prefetched seed while
its insertion is in the table, and particle 300, of the same link bank, five
cycles later, so that its link write falls in the cycle after ``walk_done``.
At the stable point 100 and 101 (5,632 LSB apart, radius 8,000) must list
each other. The two gaps were found by a sweep of 414 runs with the internal
probes (seed gap 0 to 45, bank gap 0 to 8), which hit the window only at seed
gap 42. With ``NSU_H6_PROBES`` a probe records the seed read granted in the
``walk_done`` cycle and fails the case when it is missed.

3. Runs
=======

Run h6-1.2a built the new testbench against the RTL of commit 80f9df3 in a
scratch clone, once as the sign-off bench builds it (ports only) and once
with ``NSU_H6_PROBES`` (the verilator command of ``tests/h6/h6.mk``). Run
h6-1.2b is ``make h6-cases`` on the mended RTL of commit b78b2ac.

======================  ========  ========  ==================================================
Case                    h6-1.2a   h6-1.2b   Figure of h6-1.2b
======================  ========  ========  ==================================================
``seed-release``        FAIL      PASS      seed read granted with ``walk_done`` at cycle
                                            6787, insertion in the table, late word not
                                            present; 100 and 101 hold 1 and 1 entries
Other 19 cases          not run   PASS      as in ``runs/h6_cases.rst``
======================  ========  ========  ==================================================

The port-only build of run h6-1.2a printed the lines below.

.. code-block:: text

   BENCH FAIL 8624.375 ns [h6] seed-release: pair 100-101 at squared bin distance 31719424 is in neither list, which hold 0 and 0 entries
   BENCH FAIL 8624.375 ns [h6] seed-release: 100 (0 entries) and 101 (0 entries) do not list each other
   H6 CASE seed-release FAIL lists of 100 and 101 hold 0 and 0 entries, 1 pairs left out at the stable point, failures 3

Its probe build gave ``seed read granted with walk_done at cycle 6787,
insertion in the table 1, word present 1, late word present 0, differs 1``.
The port-only build fails at testbench seeds 2 to 9 as well and passes on
the mended RTL at the same seeds, and the probe build hits the window at
seeds 1 to 16. Run h6-1.2b ended with ``h6-cases: every case as
expected, known misses: none``.

``signoff run signoff/nsu.toml --only lock,design,bench,coverage,mutants``
(run func38, commit b78b2ac, with the case in the first ``+test=h6`` line)
gave the figures below.

======================================  ===================  ===================
Figure                                  function26b (1.1)    func38
======================================  ===================  ===================
Bench runs                              16 of 16             16 of 16
In-cell updates, cycles each            1                    1
Cell moves, cycles each                 3.5507               3.5507
Pair tests per lane per cycle           0.991                0.991
Coverage, lines and branches            99.80%, 99.11%       99.80%, 99.11%
Mutants                                 30 of 30, 18 of 20   30 of 30, 18 of 20
======================================  ===================  ===================

The two surviving control mutants are those of release 1.0 (the router's
start delay and the initialization term of ``chase_allowed``), and ``make
formal`` at commit b78b2ac proved both equivalent again and failed on both
controls (exit status 0).

4. Other late reads
===================

Every other read of a link, head, position, list or candidate memory in the
RTL was read for data taken later than the cycle after its grant: the
dirty set's head and collection reads and its position capture, the front
end's lookup, relook and rehash reads, the manager's read-modify-writes and
head reads, the walkers' reads and the arbiter's owner registers, the list
port and the patcher's list reads, the candidate buffer and the MBIST reads.
Each is taken in a state that lasts one cycle and is entered only from the
granted state, or in a register loaded from the grant, and none is held by a
stall. A scratch monitor of the front end's live F3 entries, relook data, the
dirty set's ``SeedData``, ``LinkData`` and ``HeadData`` and each walker's
``LinkData`` found every capture in the cycle after its grant over 38 runs
(workload seeds 1 to 13, six other bench tests and the 19 earlier directed
cases) on both the unmended and the mended RTL. The same runs held the old
``SeedData`` step across ``Release`` 9 times, and none of them read a changed
word. The rehash read, the list port, the patcher and the candidate buffer
rest on the reading of the RTL only.

5. Weakness
===========

The case hits a window one cycle wide. A change of the walk's or of the
head reads' timing can move it out of the window, and the port-only case
would then pass without the coincidence. Only the probe build of
``make h6-cases`` reports a miss of the window.
