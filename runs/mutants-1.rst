..
   =============================================================================
   mutants-1.rst : proofs of the two surviving mutants, moves run with walks
   =============================================================================

##########################################################
mutants-1: the two surviving mutants and the moves run
##########################################################

1. Run
======

Sign-off's ``mutants`` check leaves two control mutants alive in run nsu and
in bench run hm. Both were taken to a formal comparison of the mutated module
against the original, made by ``make formal`` on commit d846c34 with the
files of this record added. The mutated copies are written by the sed
scripts in ``formal/`` into the build folder, and each script must change
exactly the module name and one line, or the target stops. The RTL is not
changed.

.. code-block:: text

   make formal        (1 min 56 s and 1 min 17 s in two runs, one proof at a time)

The proofs are listed below.

=======  =========================================  ==========================  ========  ==========
Mutant   Change                                     Proof                       Verdict   Time
=======  =========================================  ==========================  ========  ==========
95       ``delay_count == 4'(StartDelay - 1)``      sby, abc pdr, pair inside   PASS      29, 32 s
         inverted (``nsu_router_rx.sv:84``)         ``nsu_core_link``
95       same                                       sby, abc pdr, pair alone    FAIL      1 s
                                                    with ``port_open`` free     (step 3)
102      ``init_active`` stuck at 0 in              yosys ``equiv_make``,       PASS      2 s
         ``chase_allowed`` (``nsu_link_arbiter``    ``equiv_simple -seq 1``,
         ``.sv:204``)                               ``equiv_induct``
=======  =========================================  ==========================  ========  ==========

Both mutants are equivalent to the original at the unit's outputs, so no
testbench case can kill them, and none was written.

2. Mutant 95
============

The mutant sets ``started`` in the first cycle after reset instead of when
the delay counter reaches 7, so the receiver would grant arrival credits
seven cycles early. Credits also need ``port_open``, which
``nsu_core_link`` sets only once the initialization sweep is done
(``init_done``, 256 cycles after the reset) and a configuration is loaded.
Both registers clear on the same core reset, so ``port_open`` is low for at
least 257 cycles after every reset, and the two versions of ``started``
differ only in the first eight.

``formal/nsu_router_rx_pair.sv`` stands in for ``nsu_router_rx``. The
original drives the outputs, the mutant sees the same inputs, and all three
outputs must agree in every cycle after the first reset. Since the outputs
agree, the rest of the design cannot tell the two apart. In the ``context``
task the pair sits in the unchanged ``nsu_core_link``, with the reset, the
configuration inputs and the router and integrator ports free in every
cycle, so resets of any length and at any point are covered. The flops that
remain in the cone of the assertions (389, among them ``port_open``,
``init_active`` and ``init_addr``) start from any value, and PDR proved the
assertions:

.. code-block:: text

   Proved output 2 in frame 10.
   Property proved.  Time =    15.46 sec
   summary: engine_0 (abc pdr) returned PASS

The ``module`` task leaves ``port_open`` free, and its counterexample is
the mutant's real change. Reset is high in step 0 and ``port_open`` high
from step 1, and the mutant pulses ``arr_credit`` in step 3 while the
original's delay counter is still counting:

.. code-block:: text

   failed assertion nsu_router_rx._witness_.check_108 at nsu_router_rx_pair.sv:59.7-59.44 step 3
   DONE (FAIL, rc=2)

The counterexample needs ``port_open`` within eight cycles of a reset, which
the unit never gives, so it could not be turned into a testbench case.

3. Mutant 102
=============

``chase_allowed`` is used only in ``chase_open``, which also carries
``~high_early``, and ``high_early`` includes ``init_active``. The mutant
therefore changes only ``chase_allowed``, and only in a cycle where the
sweep runs while a walker read is in flight. No read can be in flight in the
cycle after a sweep cycle or a reset, so even that net agrees once one cycle
has passed. ``formal/link_arbiter_equiv.tcl`` matches
the two modules' registers and nets by name and proves every match, with one
cycle of history:

.. code-block:: text

   Found 938 $equiv cells in equiv:
     Of those cells 938 are proven and 0 are unproven.
     Equivalence successfully proven!

4. Controls
===========

Each proof was also run on a mutant of the same expression that does change
the outputs, and ``make formal`` requires both to fail.

=======  ========================================================  ================================
Control  Change                                                    Result
=======  ========================================================  ================================
c95      ``port_open`` stuck at 1 in ``grant`` (line 72)           FAIL at step 10 inside
                                                                   ``nsu_core_link``, in 78 s
                                                                   and 36 s
c102     ``owner_valid[b]`` stuck at 1 in ``chase_allowed``        FAIL, 2 of 938 ``$equiv`` cells
         (line 204)                                                unproven
=======  ========================================================  ================================

.. code-block:: text

   Output 0 of miter "model/design_aiger" was asserted in frame 10.  Time =    62.08 sec
   failed assertion nsu_core_link._witness_.check_162 at nsu_router_rx_pair.sv:59.7-59.44 step 10

   ERROR: Found 2 unproven $equiv cells in 'equiv_status -assert'.

In the c95 trace reset is high in step 0 only, both copies set ``started``
in step 9, and the control's credit leaves in step 10 with ``port_open``
still low.

5. Moves run with walks
=======================

The ``moves`` run now writes the drift limit again after its start
checkpoint. The load marks every particle dirty, so all 448 are rebuilt
while the move stream runs. The stream starts once ``CENTERS`` has risen,
after the rehash, and the run fails when no batch runs beside the stream.
Both new checks were seen to fail on a copy of the bench spoiled for the
purpose and not kept. With the load replaced by a write to ``IRQ_ENABLE``,
it printed ``no centre counted after the drift limit was loaded again``.
With the load left out and the movers limited to one movable axis, so that
no move fails the drift test, it printed ``beside the stream: 0 batches, 0
centres`` and ``no batch ran beside the move stream``.

The bench, coverage and mutants were run on the changed testbench (bench run
mut1):

.. code-block:: text

   signoff run signoff/nsu.toml --only lock,design,bench,coverage,mutants -j 4

   PASS  bench        14 of 14 items passed, 391 s
   PASS  coverage     3 of 3 items passed, 403 s
   PASS  mutants      2 of 2 items passed, 830 s
           note: survivor 95 (control): rtl/nsu_router_rx.sv:84: ...
           note: survivor 102 (control): rtl/nsu_link_arbiter.sv:204: ...
   figures: ... bench_move_update_interval=3.4607

Lines were 99.624% covered and branches 98.974%. The mutants were 30 of 30
(one more proved equivalent by the check) and 18 of 20 in control, the two
survivors being those of sections 2 and 3, which the check's own proof does
not decide. The whole run took 13 min 53 s at four threads, the ``moves``
run 39,683 cycles against 31,032 before.

6. Head and link banks beside the moves
=======================================

The same ``moves`` run was repeated in a scratch build with a probe bound to
``nsu_link_arbiter`` and ``nsu_dirty_set``, which is not part of the bench,
and counted over the cycles between the first and last update taken by the
stream. The table compares it with the bench before the change, at commit
d846c34.

==========================================================  ================  ================
Count over the stream                                       Before            After
==========================================================  ================  ================
Stream cycles, first to last update taken                   5,178             5,191
``move_update_interval``                                    3.4520            3.4607
Moves taken                                                 1,500             1,499
Cycles with a walker head read granted                      281               313
Cycles with a walker head read refused (bank taken)         50                51
Cycles with a walker head read and a move taken             71                78
Manager head accesses granted, and reserved writes          2,203 and 1,490   2,226 and 1,489
Cycles with the dirty set in its walk state                 4,559             4,726
Link-bank cycles to the manager and front end (two banks)   9,096 of 10,356   8,962 of 10,382
Link-bank cycles to walkers                                 519               573
Batches and centres counted by the bench                    not read          16 and 44
==========================================================  ================  ================

The run before the change already walked through most of its stream. Moves
that step two axes, and one move in 16, fail the drift test, so the review's
note that the run had no walks was out of date. The load makes the walks
certain and gives them every particle to rebuild. Walker head reads were
granted in 313 of the 364 cycles that asked for one, so the head bank does
not starve the walkers. The link banks hold them back instead. At one move
every 3.46 cycles the manager and front end take 86% of the link-bank
cycles (88% before), walkers have the lowest priority there, and a centre took about 118
cycles beside the stream against 30.03 over the ``workload`` run.

7. Not checked
==============

Both proofs step every flop on one clock, as ``clk_west`` and
``clk_centre`` run outside scan shift. In shift each group is clocked in its
own phase, and the proofs say nothing there. Sign-off's ``mutants`` check
still lists both survivors, because its own proof does not decide them and it
reads no proof of the project's. The probe counts of section 6 come from one
seed.
