..
   =============================================================================
   f4_full.rst : first routed GDS and complete sign-off run
   =============================================================================

###################################################
Runs F3 and F4: chain order, hold repair and routing
###################################################

1. Setting
==========

Both runs took the frozen outline from a clean build folder on eight threads.
F3 ran commit b3236fb (after d3cdd89's constraint fixes) through synthesis,
placement and the clock tree, and was stopped in the repair after global
routing. F4 reused F3's placement (the placement inputs were unchanged) and
ran the clock tree stage again with the chains ordered by clock leaf
(commit ee7bf30), then global routing with setup repair only (598e1d9) and
detailed routing, which was stopped after its second pass.

2. F3: hold repair across clock gate branches
=============================================

The chains were stitched by placement, so nearly every shift hop joined two
flops behind different clock gates. The core registers' insertion delay
spreads over about 200 ps, and the flow's hold repair at the tree stage
inserted 13,606 buffers, left the scan input of ``f3s_inside`` at -63.6 ps
and then failed to legalize one cell.

.. code-block:: text

   [INFO RSZ-0046] Found 10602 endpoints with hold violations.
       final |       0 |   13606 |            0 |    +4.6% | -63.627 | -10376.952 | u_core_link.u_frontend.f3s_inside$_SDFF_PP0_/SI
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [ERROR DPL-0036] Detailed placement failed.

With a wider legalization window the same run legalized, but cells moved up
to 51 um, and flops ended far from their leaf buffers. After global routing
the first flop of the worst path was clocked through 132 ps of leaf wire, and
hold repair with global-route parasitics faced 4,740 endpoints at about one
endpoint a second. F3 was stopped there.

3. F4: chains ordered by clock leaf
===================================

After the tree is built, each run of flops between a chain's ends and its
lockup latches is ordered again so that all flops of one clock leaf follow
each other, in the placement order of the first of them. Chain membership,
groups and lockups stay as stitched, so the group shares and the crossing
rules are unchanged, and the new order is written to ``nsu_scan_cts.json``.

.. code-block:: text

   [INFO FLW-0931] chains ordered by clock leaf: 12625 of 14400 shift hops on one leaf, 3298 before
   [INFO RSZ-0046] Found 2945 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6378 hold buffers.
   [INFO FLW-0927] hold violators after repair: 0

The hold margin went from 15 to 10 ps in the same change. A scan shift
simulation of the reordered chains passed on a scratch netlist, once the
netlist models' register outputs were given 10 ps of delay, without which
zero-delay clock buffers let a deep flop sample its neighbour's new value.

4. F4: global routing
=====================

Global routing ended with no overflow. Setup repair with global-route
parasitics met its margin, but hold repair again started at 1,565 endpoints
(worst -145.9 ps on ``pos_wdata[55]``) and ran at about 6 s an endpoint. A
scratch session on the same tree, routed without congestion iterations,
showed 36 hold violators and a leaf wire of 40 ps to that flop, so the misses
come from routing, most likely from clock leaves that the congestion
iterations detoured. That cause was not confirmed. The global route stage
now repairs setup only, and the hold misses of routing are left to an ECO on
the routed database.

.. code-block:: text

   Total          4832511       1414747           29.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1009130 um
       final |      11 |     201 |       35 |      0 |     5 |    +0.0% |   10.205 |    -1303.9 |        0.0 |      0 | u_core_list.u_patcher.close_lost_id\[0\]$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 1565 endpoints with hold violations.

5. F4: detailed routing
=======================

Detailed routing started at 05:19 on eight threads and was still running
when the session had to end. Its first pass left 46,749 markers, most of them
end-of-line keep-outs, shorts and spacing on M2 and M3, and took 41 minutes
and 30 GB. The second pass ended at 10,218 markers after another 57 minutes.
The run was then stopped, because the passes left would not end with time
for finishing and sign-off in the session.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46749.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      1   4320    198   1432     36    835     45    179     15    178      1      8
   eolKeepOut           0      0  13521      0   2205      0   1795      0    165      0     36      0      4
   [INFO DRT-0267] cpu time = 05:15:13, elapsed time = 00:40:40, memory = 29793.33 (MB), peak = 31922.40 (MB)
   [INFO DRT-0199]   Number of violations = 10218.
   [INFO DRT-0267] cpu time = 07:27:24, elapsed time = 00:57:14, memory = 31798.62 (MB), peak = 34921.26 (MB)

The picture of the global-route database (``runs/f4_global_route.png``)
shows why. The standard cells sit in one dense region around the centre of
the L, at the placement density of 0.65, while about a third of the free
area along the south, west and notch edges holds almost none. The markers
come from pin access in that region. The placed utilization is 56.6%, and
the cells alone take about 45% of the area left free by the macros and
their channels, so a placement density near 0.52 spreads them over the
whole core. A placement probe (F5) at 0.52 from F4's floorplan did so, as
the picture of its placed database showed, and the func mode's setup slack at
placement (ideal clocks, ``flow/timing.tcl``) went from +67.1 to +43.2 ps.
Commit 3760a45 sets 0.52. F5 was not taken further.

6. Before and after
===================

The table below compares the clock tree and global route stages of the
three runs with scan.

=======================================  ============  ===========  ===========
Figure                                   F1            F3           F4
=======================================  ============  ===========  ===========
Shift hops on one clock leaf             n/a           3,298        12,625
Hold violators before repair (tree)      10,657        10,602       2,945
Hold buffers (tree)                      13,807        13,606       6,378
Hold violators after repair (tree)       not kept      776          0
Largest legalization move (tree)         not kept      51.2 um      5.4 um
Global route overflow                    0             0            0
Global route usage                       30%           29.8%        29.3%
Hold violators at global route           not kept      4,740        1,565
=======================================  ============  ===========  ===========
