..
   =============================================================================
   release_1_0.rst : clean rebuild and release sign-off of nsu 1.0
   =============================================================================

###############################################
Release 1.0: clean rebuild and release sign-off
###############################################

Release 1.0 is the database that ``make signoff`` built from a clean
checkout with an empty build folder, and the ``signoff run --release`` on it.
The rebuild reproduced run F15's signed-off database figure for figure.

1. Clean rebuild
================

The checkout was a fresh clone of commit aa20b8e, with ``build`` linked to
an empty folder, and the command ran on this machine at the flow's 13
threads with no other heavy job beside it.

.. code-block:: text

   make signoff                        (clean clone of aa20b8e, empty build folder)
   ...
   13 passed, 0 failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:59:25
   Maximum resident set size (kbytes): 41785412
   Exit status: 0

The steps of ``make signoff`` and their times are listed below, taken from
the times of each step's first and last log files.

===============================  ============  ==========================================
Step                             Time          Result
===============================  ============  ==========================================
Synthesis                        3 min 3 s     84,259 cells
Floorplan and placement          7 min 34 s    placed database equal to F15's (digest)
Clock tree                       5 min 33 s    tree-stage database equal to F15's (digest)
Global route stage               48 min 44 s   0 overflow, log equal to F15's
Detailed route                   1 h 53 min    0 violations, 41.8 GB peak
Finish (routed ECO) and GDS      9 min 9 s     logs equal to F15's
Supply sources, hand-off views   7 min 59 s    13 views, slow model within 0.7 ps
Complete ``signoff run``         27 min 13 s   SIGNOFF PASS nsu, 28 passed
Shift workload, power and IR     9 min 13 s    pass, 0.55% VDD, 0.61% VSS
IR maps and project scripts      7 min 48 s    all pass
Total                            3 h 59 min    13 of 13 steps passed
===============================  ============  ==========================================

The global route stage's database carries a different digest from F15's
while its log is the same line for line, and the detailed route's log shows
the same violation count at every iteration (40,925, 7,680, 6,040, 340, 15,
3, 0). The figures below show that the two databases time, route and draw
alike.

2. Comparison with run F15
==========================

Sign-off's report of the rebuild holds 139 figures. Every one equals the
figure of F15's complete run at commit 90746f1 (``runs/signoff.csv``), except
the RTL simulation time (16.7 s against 12.7 s). The main ones are listed
below.

==============================  =========================  =========================
Figure                          F15 (commit 90746f1)       Clean rebuild (aa20b8e)
==============================  =========================  =========================
Verdict                         SIGNOFF PASS, 28 passed    SIGNOFF PASS, 28 passed
Setup, SS                       +12.0 ps                   +12.0 ps
Hold, FF                        +5.9 ps                    +5.9 ps
Port skew, SS                   52.9 ps                    52.9 ps
Router violations               0                          0
Static IR, rebuild workload     1.32% VDD, 0.72% VSS       1.32% VDD, 0.72% VSS
Static IR, shift workload       0.55% VDD, 0.61% VSS       0.55% VDD, 0.61% VSS
Power, rebuild workload         40.3 mW                    40.3 mW
Placed cells                    94,445                     94,445
Largest scan group              25.50%                     25.50%
==============================  =========================  =========================

The clean run's lock check was not applicable, because the clone stood
where the locked files are not. The release run in section 4 compares them.

The hand-off views equal F15's byte for byte (LEF, both Liberty models, both
netlists, scan file). The four mode constraints differ only in the order of
two derate lines of one SRAM, and the SPEF only in its date line.

3. Final-netlist simulations
============================

The project's scripts ran on the rebuilt final netlist as the last steps of
``make signoff``. Their results are listed below.

=====================  ==========================================================
Simulation             Result
=====================  ==========================================================
Scan shift             16 chains, 14,420 scan flops, 0 mismatches in every chain
Stagger                each group on its own shift edge, largest 25.50% of scan
                       flops (group 2, 3,677), limit 27%
MBIST                  March C- on all eleven macros at speed, ``mbist_done``
                       2,565 cycles after the reset release, MBIST_FAIL clear
Four-state reset       no control output unknown, ``upd_ready`` and
                       ``lst_req_ready`` high 257 core edges after the release
SLVT share             4.76% of 94,445 cells, limit 32%
=====================  ==========================================================

``make signoff`` at aa20b8e ran the MBIST fault run with one stuck-at cell,
in ``u_link1``. The issue asks for one fault in each macro kind, so the fault
list (``tests/cases/mbist_fault.args``) now holds one cell in a macro of each
of the four kinds, each run in its own simulation. ``make mbist-sim`` on the
rebuilt netlist then gave the results below (2 min 18 s in all).

===========================  =================  ==========  ============  =========
Fault                        Macro kind         Expected    MBIST_FAIL    Result
===========================  =================  ==========  ============  =========
``u_link1`` 200, bit 33=0    fakeram_256x64     0x020       0x020         pass
``u_pos2`` 101, bit 50=1     fakeram7_128x64    0x004       0x004         pass
``u_head`` 77, bit 20=1      fakeram7_256x32    0x040       0x040         pass
``u_list3`` 250, bit 120=0   fakeram_256x128    0x400       0x400         pass
===========================  =================  ==========  ============  =========

The target failed, as it must, on a fault list that expects ``u_list2`` for
a cell stuck in ``u_list3`` (MBIST_FAIL 0x400 against 0x200, exit 2), and on
an empty fault list.

4. Release sign-off
===================

``signoff run signoff/nsu.toml --release -j 8 --out build/signoff/release``
ran twice on the rebuilt database, beside other jobs, and printed the same
verdict both times: at commit 41edee4 (44 min 26 s) and at commit 94fdf4f
(45 min 35 s), the release commit, after the MBIST fault list of section 3.
The commits after aa20b8e change the documents, the directed H6 cases
(``tests/h6``) and the MBIST fault list, which no flow stage and no sign-off
check reads. The run compared the locked files (``lock``, 2 of 2 items) and
held the figures to ``runs/signoff.csv`` (``record``, 20 of 20 items). The
lines below are from the run at 94fdf4f.

.. code-block:: text

   signoff 1.6d: nsu (block, asap7); logs in .../rel-build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 793 s
   PASS  clocks       44 of 44 items passed, 1970 s
   figures: ... setup_slack_ns=0.012003 hold_slack_ns=0.005948 ...
   SIGNOFF PASS nsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives ``release: true`` and no check left unrun. The five checks
that are not applicable have nothing to judge in this design: nothing is
frozen, the kit has no antenna rules, no view is listed as rebuilt, no macro
is a hardened block, and the project lists no fault of its own.

5. Open items
=============

``signoff/pending`` is empty. The weaknesses listed in the README stay as
they are: the drift margins of the global route stage come from one run
(F14), hold at FF has 5.9 ps of margin, the structural routed ECO is unused,
and rows V5 and V8 of the H6 review are RTL faults of the frozen design
(*Oarfish-NSU Design Review*, section 5).
