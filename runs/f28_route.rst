..
   =============================================================================
   f28_route.rst : global route hold of the seed mend's layout, F28 and F29
   =============================================================================

#####################################################
F28 and F29: hold at global route after the seed mend
#####################################################

1. Run F28
==========

F28 is the clean ``make signoff`` of commit 5f50daa (the seed mend of
``nsu_dirty_set``) in a fresh clone, at 13 threads. Synthesis gave a netlist
that differs from F27's, and the stages up to the tree ran as before: the
tree stage's repair placed 5,798 hold buffers and ended at +10.9 ps of setup
and +8.7 ps of hold (F27: +11.1 and +9.3 ps). The global route stage then
began its hold repair with far more violators than F27, and F28 was stopped
at the end of its hold residue.

.. code-block:: text

   [INFO RSZ-0046] Found 2746 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -99.671 | -58093.582 | u_core_link.u_list_manager.stage_next[6]$_SDFF_PP0_/D
       final |       0 |     334 |            0 |    +0.1% | -62.582 | -54245.035 | u_core_link.u_list_manager.stage_next[6]$_SDFF_PP0_/D
   [INFO FLW-0913] hold repair stopped at its bound of 0.35% of the instances as buffers
   [INFO FLW-0984] hold residue: 1600 delay cells, 929 hold violators at zero margin

=============================  ==============  ==============
Global route stage             F27             F28
=============================  ==============  ==============
Hold repair start              801 violators,  2,746 violators,
                               -41.0 ps        -99.7 ps, -58.1 ns
After the bounded repair       not read        -62.6 ps, -54.2 ns
Residue                        499 cells,      1,600 cells (four
                               0 violators     rounds of 400),
                                               929 violators
=============================  ==============  ==============

2. Cause
========

A probe session read F28's tree-stage database at FF with the flow's
parasitics (placement, clock wires at M5's values), then after
``global_route`` with global-route parasitics, before any clock round or
repair. Placement gave +8.7 ps and no violator, as the stage had, and the
global routes gave -106.3 ps on 1,880 endpoints. The worst captures lie under
the group 0 gate ``u_test_clocks.u_gate0``, as in run F24
(``runs/f23_route.rst``).

==========================================  ===========  ============
Capture clock at FF                         Placement    Global route
==========================================  ===========  ============
``u_gate0`` output (GCLK)                   190.0 ps     236.2 ps
``clkbuf_0_u_cdc_cfg.dst_clk`` output       214.1 ps     302.5 ps
``u_list_manager.stage_next[6]`` clock pin  356.4 ps     476.6 ps
``u_cdc_status.g_hold.hold[56]`` clock pin  379.7 ps     502.4 ps
==========================================  ===========  ============

The gate stands at (149.4, 93.4) um, in the strip between the top of
``u_link1`` (93.6 um) and the notch's lower edge (94.8 um), and the first
buffer of its tree at (177.2, 91.3) um, past the macro's east side. The
tree stage put both there, because the middle of their sinks lies in the
notch. The global route of the gate's output net runs from the gate down
the macro's west side to y = 48.5 um, under the macro and up its east side,
and its load went from 11.4 to 32.2 fF. The launch clocks of the worst paths,
through ``u_gate1``, came 75 ps later with the global routes, so the
captures under ``u_gate0`` lost about 45 ps against them, and the upper
nets of the other groups grew as well.

Two probe moves on the tree database were read the same way, each followed
by ``detailed_placement`` and a new global route. Neither was kept.

===========================================  ===========  ===============
Probe                                        Violators    Worst hold
===========================================  ===========  ===============
Tree database as built                       1,880        -106.3 ps
First tree buffer of group 0 beside the      1,040        -122.1 ps, a
gate, at (146.5, 92.3) um                                 group 1 capture
Gate beside its first tree buffer, at        1,806        -98.2 ps
(178.0, 88.3) um
===========================================  ===========  ===============

The first move took the gate's net to about 38 um of route, but the new
global routes lengthened other tree nets, and the worst capture moved to
group 1 (``clkbuf_leaf_1_u_core_link.clk_west`` at 119.6 ps against about
33 ps placed). A move of the tree cells changes the global routes of the
whole tree, so no move was taken into the flow.

3. Fix and run F29
==================

The global route stage's repairs see the global routes, so the stage now
gives its hold residue the size of what the bounded repair leaves (commit
d86e449): every endpoint under the margin gets a delay cell in each of up to
eight rounds, and what setup slack holds at its endpoint goes to a second
stock hold repair bounded at 0.15% of the instances. F29 is the clean ``make
signoff`` of commit d86e449, whose stages up to the stock hold repair have
F28's inputs.

F29's global route stage ended as below. Its residue gave 3,452 delay cells
and left 73 violators, and the second repair left 8, but setup fell to
-69.1 ps. A probe of F29's global route database found the residue's own
cells on the worst setup paths, for example an HB4 of 115.9 ps and an HB3 of
86.3 ps at SS on one path into ``u_cdc_status.g_hold.hold[138]``. The
residue sized each cell by the hold missing at FF and kept
``NSU_GRT_RESIDUE_SETUP`` (40 ps) of setup slack over that figure, while
each cell costs about twice its FF delay at SS (the kit's HB1 to HB4 give
about 16, 24, 32 and 41 ps at FF and 34, 49, 65 and 83 ps at SS, at 1.44 fF
and a 5 ps input slew, from the Liberty tables). The residue now takes the largest cell, from the
one sized by the hold missing downward, whose SS delay (40, 60, 85 and 115 ps
for HB1 to HB4) leaves 40 ps of setup slack (commit a5d99f3).

.. code-block:: text

   [INFO FLW-0984] hold residue: 3452 delay cells, 73 hold violators at zero margin
   [INFO FLW-0934] hold repair of the remainder stopped at its bound of 0.15% of the instances as buffers
   [INFO FLW-0935] hold remainder: 8 hold violators at zero margin
   worst slack min -14.1
   worst slack max -69.1

F29's detailed route was then killed by the kernel (``Out of memory: Killed
process ... (openroad.bin)``, signal 9) after 1 h 29 min, in its second
optimization pass at 5,748 violations (36,864 after the first route, 6,308
after the first pass), because run G30 (3.8 GB) ran beside it and the route
needed 39.5 GB. ``make signoff`` went on to its next step, which began the
global route stage again, and was stopped. F29 has no routed database.

4. Run G30
==========

G30 is the global route stage of commit a5d99f3 alone (``do-5_1_grt`` at 13
threads) on a copy of F29's tree-stage database, so its stages up to the
bounded repair equal F28's and F29's.

=============================  ===================  ===================
Global route stage             F29 (d86e449)        G30 (a5d99f3)
=============================  ===================  ===================
Residue delay cells            3,452                3,310
Left by the residue            73 violators         191 violators
Second repair (0.15%)          149 buffers          152 buffers,
                                                    from -31.8 ps on 463
                                                    endpoints with the
                                                    drift margins
Left at zero margin            8                    96
Worst hold                     -14.1 ps             -16.8 ps
Worst setup                    -69.1 ps             +16.1 ps
Overflow                       0                    0
=============================  ===================  ===================

The setup cost of the residue is mended. The hold that is left lies mostly
on the write data pins of ``u_list0`` and ``u_list2``, which the residue
skips for their setup slack, and the second repair stops at its bound while
it still gains about 0.1 ps an iteration on the worst endpoint.
A probe that routed G30's global route database afresh (``global_route`` at
13 threads, no incremental state) read -59.1 ps of hold on 422 endpoints and
-88.7 ps of setup, against the stage's own -16.8 and +16.1 ps. The global
routes of the clock nets, and with them the skew, depend on the route state
that the stage reaches through its incremental routes. The detailed route
follows the guides that the stage writes, so the stage's own reading is the
one that counts, but figures of such probes are not those of the flow.

G31 is G30 with the second repair bounded at 0.6% of the instances
(``NSU_GRT_REMAINDER_BUFFERS=0.6`` on the command line, no commit).
G31 had not ended when this record was written, and gives no figure.

5. Not done
===========

No run of the mended RTL reached detailed route's end, the finish stage or
sign-off. Its layout is the work that follows: a clean ``make signoff`` with
the hold that G30 leaves closed at the global route stage, with no second
heavy job beside the detailed route.
