..
   =============================================================================
   rtl_faults.rst : four RTL faults of release 1.1 and their mends
   =============================================================================

###############################################
RTL faults of release 1.1: runs h6-1.1d and h6-1.1e
###############################################

1. Faults
=========

Four faults were found in the RTL of release 1.1 at commit 693051a, each by a
directed case from reset. Each now has a case of its own in the testbench
(``tb/nsu_tb_h6.svh``), which reads the ports only, and the four cases run in
the first ``+test=h6`` line of the sign-off bench and in ``make h6-cases``.

=====================  ==================================================  ==================================================
Case                   Fault on commit 693051a                             Mend
=====================  ==================================================  ==================================================
``list-rate``          A request stream at full rate got every fifth        A response that the consumer takes in the cycle
                       response one cycle late, because the list port's    frees its place. With every place taken the pair
                       credit did not count a response taken in the same   is granted while a response waits at the edge,
                       cycle as leaving.                                   and the request leaves its buffer only if that
                                                                           response is taken in the same cycle. Otherwise
                                                                           the read is dropped at the next stage.
                                                                           ``lst_rsp_ready`` reaches only south-edge
                                                                           registers (``nsu_list_port``).
``overflow-settle``    Two batches undid each other for ever and           Every pair test compares two bin centers, so a
                       ``lst_stable`` never rose, because the pair test    pair gets the same result in either particle's
                       took the center's position and the candidate's      batch (``nsu_pair_scheduler``).
                       bin center, so the two particles' tests of one
                       pair disagreed.
``overflow-room``      A pair was missing from two lists of 26 and 25      A new hit whose list has its last places held by
                       entries, because additions still in flight to       additions in flight waits for their results
                       neighbors counted as taken places when the hit      before it is left out (``nsu_patcher``).
                       was left out, and a refused addition gave its
                       place back too late.
``position-stream``    In-cell updates on a center's position bank held    The position yield: after 32 refused cycles of
                       the batch's position read off for as long as they   the batch's read, the dispatch of an update that
                       lasted (design review finding 3).                   writes that bank is held for one cycle
                                                                           (``nsu_update_frontend``).
=====================  ==================================================  ==================================================

The new stable-point check of the two overflow cases, run with
``DRIFT_LIMIT`` at 0 so that every reference is the bin center of its
particle, fails on a pair listed by one side only, on a listed pair that
fails the pair test, on a passing pair in neither list while both lists hold
fewer than 27 entries, and on a left-out pair whose lists lack ``overflow``.
The reference model of the testbench follows the new pair test.

2. Runs
=======

Run h6-1.1d built the testbench of this change against the RTL of commit
693051a, checked out into a scratch folder, with the verilator command of
``tests/h6/h6.mk``. Run h6-1.1e is ``make h6-cases`` on the mended RTL of
commit cbd5435. Both are -O0 builds with ``NSU_H6_PROBES`` defined.

=====================  ========  ========  ==================================================
Case                   h6-1.1d   h6-1.1e   Figure of h6-1.1e
=====================  ========  ========  ==================================================
``list-rate``          FAIL      PASS      200 requests taken over 200 edges, 0 late
``overflow-settle``    FAIL      PASS      ``lst_stable`` after 2301, 1443, 168, 181, 1507,
                                           1291 and 794 cycles (bound 20,000)
``overflow-room``      FAIL      PASS      71 and 177 list each other, 27 and 26 entries
``position-stream``    FAIL      PASS      walk ended in the stream at 5 of 5 offsets, worst
                                           229 cycles (bound 252), 1.0111 cycles per update
Other 15 cases         PASS      PASS      as in ``runs/h6_cases.rst``
=====================  ========  ========  ==================================================

Run h6-1.1d printed the lines below.

.. code-block:: text

   list-rate: lst_req_ready refused a waiting request in 49 cycles, 49 gaps between takes
   list-rate: 98 of 200 responses not answered on edge n + 5
   overflow-settle update of 201: lst_stable still low 20000 cycles after the last update was taken (BATCHES +121, CENTERS +245, OVERFLOWS +556)
   overflow-room: pair 71-177 at squared bin distance 8650752 is in neither list, which hold 26 and 25 entries
   H6 CASE position-stream FAIL 2362 in-cell updates at up to 1.0044 cycles each, ... walk ended in the stream at 3 of 5

Run h6-1.1e ended with the line below, with ``H6_KNOWN`` empty.

.. code-block:: text

   h6-cases: every case as expected, known misses: none

On commit 693051a, ``+test=lists`` of the sign-off bench also fails with the
new model, on the threshold of the bin-center test (``pair at squared
distance 48234496 with LIST_RADIUS 48234495``), as it must.

The 20,000-cycle bound of ``overflow-settle`` allows over 100 batches of
about 170 cycles, more than three rebuilds of every particle of the case.
The slowest wait on the mended RTL was 2,301 cycles.

3. Not checked
==============

The testbench keeps its generated pairs about 1000 LSB from the thresholds
at exact lattice positions only. With references off by up to one bin on an
axis the worst gap at radius 9900 is 237 LSB under both the old and the new
pair test, and several directed judgements of the bench come closer, so the
expected lists there rest on the model's exact arithmetic, not on the margin.
