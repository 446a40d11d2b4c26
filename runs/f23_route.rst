..
   =============================================================================
   f23_route.rst : global route hold of the mended RTL's layout, F23 to F25
   =============================================================================

####################################################
F23 and F24: hold at global route on the mended RTL
####################################################

1. Runs
=======

F23 (commit cbd5435) and F24 (commit d50a82d) are clean ``make signoff`` runs
of the mended RTL, each in a fresh clone with an empty build folder and home,
at 13 threads. Both tree stages ended with the flow's hold repair at 0
violators (+9.5 ps of hold, +11.3 ps of setup, both corners loaded). Both
global route stages then began their hold repair with about 1,700 violators,
and in both the repair slowed to about 10 to 30 s an iteration.

=====  ========  =====================  ==========  ============  ===================================
Run    Commit    Clock round            Violators   Start         Repair
=====  ========  =====================  ==========  ============  ===================================
F23    cbd5435   as in F20 and F21      1,616       -107.2 ps,    -64.2 ps and -5.9 ns after 680
                                                    -29.4 ns      iterations and 1,868 buffers;
                                                                  stopped
F24    d50a82d   chain rule bounded     1,730       -107.3 ps,    -64.4 ps and -5.2 ns after 1,160
                 at 400 sinks                       -33.1 ns      iterations and 1 h 47 min;
                                                                  the total fell by 94 ps over the
                                                                  last 140 iterations
C      d50a82d   no port edits          1,715       -92.7 ps,     stopped at iteration 10 to free
                 (NSU_GRT_PORT_SKEW                 -28.8 ns      the machine
                 = 1000)
B      d50a82d   no slew edits          not read    not read      stopped on EST-0104 in the stock
                                                                  repair_design after the round
=====  ========  =====================  ==========  ============  ===================================

C and B are the global route stage alone (``do-grt``, 4 threads) on F24's
tree-stage database. C shows that the violators do not come from the clock
round's port edits. The round's chain rule on F23 had made three port
registers' clock paths faster up to level-1 and level-2 buffers of their
trees, and F24 bounds it at 400 sinks, which left ``u_rst_sync_core.stage2``
at +86.2 ps off the mean after the round (59.1 ps in F23).

2. Cause
========

A probe session on F24's tree-stage database read hold at FF with the flow's
constraints, first with placement parasitics (clock wires at M5's values,
``set_wire_rc -clock -layer M5``), then after ``global_route`` with
global-route parasitics, and no clock round. The capture clocks of the worst
endpoints, all under the group-0 clock gate ``u_test_clocks.u_gate0``, came
115 and 148 ps later with the global routes, and their launch clocks through
``u_gate1`` 11 and 36 ps later.

====================================  ===========  ===========  ==============  ==============
Endpoint (hold at FF)                 Placement    Global       Capture clock   Capture clock
                                      slack        route slack  (placement)     (global route)
====================================  ===========  ===========  ==============  ==============
``u_cdc_status.g_hold.hold[23]/D``    +11.9 ps     -92.8 ps     374.3 ps        489.3 ps
``u_core_list.batch_count[0]/D``      +44.1 ps     -32.0 ps     368.3 ps        516.6 ps
====================================  ===========  ===========  ==============  ==============

Most of the growth sits on the upper nets of the group-0 branch, whose cells
are placed back and forth over about 50 um just south of the notch's lower
edge. Their loads
and their delays at FF are listed below.

====================================  =======================  ============  ============
Driver                                Pins (um)                Load (fF)     Delay (ps)
====================================  =======================  ============  ============
``clkbuf_0_clk``                      (155.4, 75.9) to         9.4 to 20.6   30.2 to 31.2
                                      (189.9, 75.9)
``clkbuf_1_1__f_clk``                 (189.9, 75.9) to         15.3 to 23.7  22.9 to 41.6
                                      (149.4, 93.4)
``u_test_clocks.u_gate0.u_icg``       (149.4, 93.4) to         14.7 to 25.6  58.7 to 95.8
                                      (177.2, 73.7)
``clkbuf_0_u_cdc_cfg.dst_clk``        (177.2, 73.7) to         10.4 to 20.1  34.5 to 63.5
                                      (141.3, 73.4)
====================================  =======================  ============  ============

The gate ``u_gate1`` of group 1 stands 6.5 um from the first buffer of its
tree, and its net kept its load (14.3 to 15.0 fF). A second probe read the
global routes' wire lengths (``report_wire_length -global_route``), listed
below with the box of each net's pins (cell origins). The gate's own output
net, whose pins lie on both sides of the notch corner at (141.4, 94.8) um, is
routed over twice the half perimeter of its box, and its load follows that
length at the 0.15 to 0.19 fF/um of M4 to M7. The load of ``clknet_0_clk``
doubled on a route only 12% over the half perimeter of its box, which the
lengths do not explain.

=====================================  ==============  =================
Net                                    Pin box (um)    Global route (um)
=====================================  ==============  =================
``clknet_0_clk``                       35.6 by 3.2     43.3
``clknet_1_1__leaf_clk``               45.5 by 22.4    74.7
``u_cdc_cfg.dst_clk`` (``u_gate0``)    39.6 by 30.0    145.4
``clknet_0_u_cdc_cfg.dst_clk``         43.9 by 0.3     60.4
``u_core_link.clk_west``               0.7 by 6.5      9.7
=====================================  ==============  =================

The global route of run F24
had no overflow (27.7% of resources). The tree stage's hold repair sees the
placement estimate only, so about 1,700 cross-group paths into group 0 reach
the global route stage short by up to about 100 ps, and its repair works them
one endpoint at a time. Runs F20 and F21, on the RTL before the mends, met
hold at this stage, and their tree databases were not kept, so the group-0
branch of those runs was not compared.

3. Open
=======

The fix is not made. The notch corner lies between ``u_gate0`` and one of its
loads, and what there lengthens the route was not read. A first try of the
second way, run X, called
``pin_access``, ``global_route`` and ``estimate_parasitics -global_routing``
in the tree stage ahead of its repair (a scratch copy of the flow on F24's
placed database). Its ``repair_timing`` stopped at once with EST-0104
(inconsistent parasitics state), twice, so the stage gave no figure. Try Y
kept the tree cells that the flow moves out of the notch 10 um from its edges
instead of 1 um. It moved none of group 0's upper cells, which are not placed
by that rule, and its tree stage and clock round gave F24's figures (37 tree
cells moved, port registers at worst 86.2 ps after the round), so it was
stopped before its hold repair and is not kept. Two
ways are open: to place ``u_gate0`` beside the buffer
that feeds it and its tree's first buffer beside the gate, so that the upper
nets of group 0 are as short as those of group 1, or to run the tree stage's
hold repair on global-route parasitics. Either needs the tree stage again. Why
the four nets above carry about twice their estimated load was read from the
parasitics only, and the routes themselves were not drawn.

4. Fix: stronger group gates
============================

The four group gates ``u_test_clocks.u_gate0`` to ``u_gate3`` are ICGx1 in
the RTL. Before the tree stage they all stand beside the clock port at the
top edge (about (126, 184) um), and the tree stage's cell rule later moves
each to the middle of its loads, which for group 0 lies next to the notch
corner. The tree stage now swaps the four for ICGx4_ASAP7_75t_R, a clock
gate of the kit with the same function and pins (``NSU_GROUP_GATE``,
``cts_pre.tcl``, commit fd73e47), so that each gate's delay follows the load
of its root net less. A second rule, which would have moved a tree cell whose
sinks lie round the notch corner into the square where the arms meet, moved no
cell in its try and was not kept.

Try G2 (called E2 in commit fd73e47's message; not the ECO run E1) ran the
tree stage and the global route stage with that swap on F24's placed
database, at 6 threads. Try G1, the same without the second rule, was stopped
by mistake in its tree stage. Run F25 is the clean ``make signoff`` of commit
fd73e47 (section 5). Its tree and global route figures below equal G2's to
the last digit, at 13 threads.

=====================================  ======================  ======================
Global route stage                     F24 (ICGx1)             G2 and F25 (ICGx4)
=====================================  ======================  ======================
Port registers off the mean, slow      132.5 ps before the     86.9 ps before,
corner alone, around the clock round   round, 86.2 ps after    55.6 ps after
Clock pins over 54 ps at TT, before    68                      62
the round
Setup repair                           2,806 endpoints under   337 endpoints under
                                       the 40 ps margin        the margin
Hold repair start                      1,730 violators,        801 violators,
                                       -107.3 ps, -33.1 ns     -41.0 ps, -1.34 ns
Hold repair after 70 iterations        -93.2 ps, -28.4 ns      -18.0 ps, -0.19 ns
=====================================  ======================  ======================

The hold repair of G2 and of F25's first global route (commit 8b446bc) then
went on past its useful end. Its worst slack stayed at -18.0 ps on one scan
hop, ``u_core_link.op_new[7]/SI``, from iteration 30, and its total at
-78.5 ps from iteration 150 (275 buffers), while it added about one buffer an
iteration for endpoints between zero and the 10 ps margin. Commit 8b446bc
bounded that call at ``-max_passes 200``, which did not stop it: F25's first
global route was stopped at iteration 380 (496 buffers), and G2 at the same
point. A probe on G2's tree database with placement parasitics showed that
``-max_iterations 15`` does not stop the hold repair either (it ran past
iteration 9,500), and that ``-max_buffer_percent`` does, with RSZ-0060 at
the end of the call. The stage now repairs setup first and then hold in a
call of its own bounded at 0.35% of the instances as buffers (about 315;
commit d4351e7), and the hold residue gives what is left its delay cells.
F25 was restarted at the global route stage at d4351e7; its stages up to the
tree have the same inputs and were kept.

F25's global route at d4351e7 stopped its hold repair at 334 buffers
(RSZ-0060). The residue then gave 499 delay cells in its rounds, among them
an HB2 on ``op_new[7]/SI`` at -7.8 ps, and the stage ended with 0 hold
violators at zero margin, worst hold slack +10.0 ps and worst setup slack
+29.1 ps (both corners loaded), 0 overflow (27.7% of the resources), and the
worst port register 55.9 ps off the mean at the slow corner alone.

5. Sign-off of F25's final database
===================================

The complete ``signoff run signoff/nsu.toml --record -j 10`` on the final
database of F25's finish stage at d59903d (a clone at that commit, build from
the clean clone's routed database) ended with these lines (excerpt):

::

   FAIL  slack   (first final database, run record, before d59903d)
           fail hold/mbist/FF: -0.00163 ns, reg_lo_y[11]$_SDFF_PP0_/QN to
           u_cdc_cfg.staging[36]$_SDFF_PP0_/D; 5 of 29548 endpoints miss
   PASS  slack        84 of 84 items passed, 530 s
   PASS  clocks       44 of 44 items passed
   PASS  ir           2 of 2 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  equiv        6 of 6 items passed, 1672 s
   figures: ... synth_cells=82537 die_area_um2=52596 core_area_um2=51590
   cell_area_um2=12979 wire_length_um=7.6819e+05 power_mw=39.419
   period_ns=1.25 setup_slack_ns=0.009117 hold_slack_ns=6.2e-05
   SIGNOFF PASS nsu: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

The worst hold path is ``reg_list_radius[9]`` to ``u_cdc_cfg.staging[166]``
at FF in mbist, shift and capture (+0.06 ps), and the worst setup path
``lst_rsp_ready`` to ``_148970_/ENA`` at SS in shift (+9.1 ps). The shift
workload's run (``-D workload=shift --only power,ir``) passed at 31.1 mW,
0.56% on VDD and 0.44% on VSS.
