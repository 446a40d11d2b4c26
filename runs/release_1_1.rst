..
   =============================================================================
   release_1_1.rst : clean rebuild and release sign-off of nsu 1.1
   =============================================================================

###############################################
Release 1.1: clean rebuild and release sign-off
###############################################

Release 1.1 is the database that ``make signoff`` built from a clean
checkout of commit de7954f with an empty build folder and home (run F27),
and the ``signoff run --release`` on it. It is the full flow of the mended
RTL with release 1.0's floorplan, pin, grid and tree scripts.

1. Clean rebuild
================

The checkout was a fresh clone of commit de7954f, with ``build`` linked to an
empty folder, and the command ran at the flow's 13 threads with no other
heavy job beside it.

.. code-block:: text

   make signoff                        (clean clone of de7954f, empty build folder)
   ==== flow to GDS: passed
   ...
   SIGNOFF PASS nsu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ==== signoff: passed
   ==== SLVT share: passed
   15 passed, 0 failed

The steps and their times below are taken from the times of each stage's
results and of the sign-off report.

===============================  ============  ==============================================
Step                             Time          Result
===============================  ============  ==============================================
Synthesis                        2 min 25 s    82,537 cells, netlist equal to F25's (digest)
Floorplan and placement          5 min 30 s    placed database equal to F25's (digest)
Clock tree                       3 min 46 s    tree-stage database equal to F25's (digest)
Global route stage               38 min 46 s   0 overflow; setup +29.1 ps, hold +3.1 ps
Detailed route                   1 h 32 min    0 violations, 38.5 GB peak
Finish (Vt ECO), fill and GDS    7 min 10 s    setup +12.2 ps, hold +1.0 ps (flow's reading)
Frozen start, sources, views     27 min        release 1.0's placed digest matches
Complete ``signoff run``         27 min 34 s   SIGNOFF PASS nsu, 29 passed, recorded
Shift workload, power and IR     11 min 55 s   pass, 31.1 mW, 0.56% VDD, 0.44% VSS
IR maps and project scripts      10 min        all pass
Total                            3 h 46 min    15 of 15 steps passed
===============================  ============  ==============================================

The global route stage's log equals F25's line for line up to the end of its
hold residue (times aside): 801 hold violators at the start of the bounded
repair, 334 hold buffers, 499 residue delay cells, 0 violators left at the
stage's 10 ps margin. The detailed route went through 36,078, 5,849, 4,337,
116, 4 and 0 violations (F25: 35,714, 5,698, 4,160, 118, 2, 1, 1, 0).

2. Clock drivers within reach
=============================

On F25's final database ``make check-clock-tree`` found one of 2,425 clock
nets with its driver over 30 um from its sinks: ``delaybuf_33_clk``, a delay
buffer of the tree builder, 81.1 um from its only sink, the clock gate of the
MBIST address registers, across the notch corner. At the tree stage it had a
second sink, a delay buffer beside it that drove nothing. The chain step
removes such buffers after the tree cells are placed, which left the long
net.

The first mend removed dead buffers and placed the tree cells again after
the chains (run F26, commit 2f7e9b3). It passed the check on the tree
stage's database, but the two moved buffers came before the tree stage's
repair, and the global routes changed with its hold buffers. F26's global
route stage began its hold repair at 2,545 violators, against F25's 801,
and ended at -62.7 ps of hold and -19.4 ps of setup, so F26 was stopped.

The tree stage is F25's again. The global route stage now moves each tree
cell that stands more than 25 um from its sinks' box to the box's centre,
once its repairs have run (``grt_pre.tcl``, ``NSU_GRT_TREE_REACH``):

.. code-block:: text

   [INFO FLW-0984] hold residue: 499 delay cells, 0 hold violators at zero margin
   [INFO FLW-0936] tree reach pass 1: delaybuf_33_clk moved from (139.8, 116.2) to (194.5, 89.8) um, 81.1 um from its sinks
   [INFO FLW-0936] tree reach pass 2: delaybuf_34_clk moved from (139.8, 112.5) to (185.9, 87.1) um, 61.1 um from its sinks
   [INFO FLW-0937] tree reach: 2 tree cells moved within 25 um of their sinks
   worst slack min 3.1
   worst slack max 29.1

The two buffers clock the 40 batch registers of ``u_core_list`` and the 8
MBIST address registers. The stage's hold reading fell from +10.0 to +3.1 ps
with the move, and nothing repairs hold after it in that stage. On F27's
final database the check passes:

.. code-block:: text

   ok    all 3200 clock cells stand inside the rows of the L
   ok    every one of 2425 clock nets has its driver within 30.0 um of its sinks
   check_clock_tree: 0 failed

3. Sign-off figures
===================

The main figures of F27's complete run are compared below with those of
F25's final database (finish stage run again at d59903d), which was built
at three commits.

==============================  ===========================  ===========================
Figure                          F25 (final database)         F27 (clean rebuild)
==============================  ===========================  ===========================
Verdict                         SIGNOFF PASS, 29 passed      SIGNOFF PASS, 29 passed
Setup, SS                       +9.1 ps (shift)              +11.2 ps (shift)
Hold, FF, register to register  +0.06 ps (test modes)        +0.99 ps (test modes)
Hold, FF, register to port      not the worst                +0.53 ps (shift)
Hold, FF, func                  +1.9 ps                      +3.1 ps
Port skew, SS                   51.7 ps                      51.3 ps
Clock-pin slew, TT              49.2 ps                      47.5 ps
Router violations               0                            0
Static IR, rebuild workload     1.32% VDD, 0.76% VSS         1.32% VDD, 0.73% VSS
Power, rebuild workload         39.4 mW                      39.4 mW
Synthesized cells               82,537                       82,537
Cell area                       12,979 um2                   12,979 um2
``make check-clock-tree``       1 driver over 30 um          passes
==============================  ===========================  ===========================

The worst hold paths are those of F25: from the fabric's configuration
registers into ``u_cdc_cfg.staging`` at FF in mbist, shift and capture
(``reg_hi_y[1]`` to ``staging[86]``, +0.99 ps), and the register of
``lst_rsp_data[87]`` to its port in shift (+0.53 ps). The worst setup path
is ``lst_rsp_ready`` to ``_148970_/ENA`` at SS in shift (+11.2 ps).

4. Final-netlist checks
=======================

The project's scripts ran on F27's final netlist and database as the last
steps of ``make signoff``. Their results are listed below.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Floorplan and scan     0 failed; 16 chains hold all 14,134 scan flops, groups
                       23.8%, 25.5%, 25.2% and 25.5%, placed utilization 56.3%
Clock tree             0 failed; 0 of 2,425 clock nets over 30 um
Scan shift             16 chains, 0 mismatches in every chain
Stagger                each group on its own shift edge, largest 25.50%
MBIST                  ``mbist_done`` 2,565 cycles after the reset release,
                       MBIST_FAIL clear, and each of the four stuck-at cells
                       reported by its own macro (0x020, 0x004, 0x040, 0x400)
Four-state reset       ``upd_ready`` and ``lst_req_ready`` high 257 core edges
                       after the release of both resets
SLVT share             5.23% of 90,491 cells, limit 32%
Link bank address      +64.1 ps at SS (``make link-slack``, run after
                       ``make signoff``), 13 logic gates deep
=====================  ==========================================================

The hand-off views were written by ``make views`` in the same command: the
slow model is within 2.0 ps of the database's timing (tolerance 5 ps), and
the scan file lists 14,134 scan flops in 16 chains.

5. Release sign-off
===================

``signoff run signoff/nsu.toml --release -j 8 --out build/signoff/release``
ran on F27's database at commit d2ed17e, which adds the run records and
``runs/signoff.csv`` of F27 to de7954f, beside the last steps of ``make
signoff``. It took 43 min 14 s. The run compared the locked files (``lock``,
2 of 2 items) and held the figures to ``runs/signoff.csv`` (``record``, 20
of 20 items).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 770 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.01118 hold_slack_ns=0.000532 ...
   SIGNOFF PASS nsu: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report gives ``release: true`` and no check left unrun. The four checks
that are not applicable have nothing to judge in this design: the kit has no
antenna rules, no view is listed as rebuilt, no macro is a hardened block,
and the project lists no fault of its own.

6. Open items
=============

``signoff/pending`` is empty. The weaknesses listed in the README, section
5, stay as they are. Hold at FF has about 1 ps of margin in the test modes
and 0.5 ps on one list port output in shift, and the tree-reach move runs
after the global route stage's last hold repair.
