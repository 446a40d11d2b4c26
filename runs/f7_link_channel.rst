..
   =============================================================================
   f7_link_channel.rst : run F7, clock nets detoured around the link channel
   =============================================================================

####################################################
Run F7: clock nets detoured around the link channel
####################################################

Run F7 took run F6's tree database (commit 8436e5c, placement density 0.52)
through global and detailed routing. Its global route met no overflow in the
end, but the clock nets that cross the channel between the link banks L0 and
L1 were detoured, and hold fell apart. The link channel was widened from 20 to
36 um for run F8.

1. What the tools said
======================

Global route (``5_1_grt.log``), in 24 min 53 s: 13 extra iterations before
the overflow was gone, then

.. code-block:: text

   Total          4832658       1536716           31.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1093140 um
   [INFO RSZ-0094] Found 3904 endpoints with setup violations.
        0* |  ... | -536.450 |   -16866.2 |  -912198.4 |   3904 | u_core_link.u_frontend.f1_flit\[55\]$_SDFF_PP0_/D
     final |  ... |  -91.361 |    -1627.6 |     -639.6 |    127 | scan_out[9]

A scratch session on the global-route database (global-route parasitics, both
corners) read:

.. code-block:: text

   worst slack max -82.29
   worst slack min -484.66
   setup violators 179 hold violators 1868

At the tree stage (placement parasitics) the same netlist had 18 hold
violators below the 10 ps margin, the worst at -44.0 ps.

2. Diagnosis
============

The worst hold path, ``f2_flit[40]`` to ``f3_flit[40]`` of the front end,
has a capture clock 650 ps later than its launch clock at the slow corner.
Two nets of the capture branch carry it:

============================================  ======  ================  ==================
Net                                           Loads   Wire cap, placed  Wire cap, global
                                                                        route
============================================  ======  ================  ==================
``clknet_leaf_5_u_core_link.clk_west``        4       11.3 fF           55.2 fF
``clknet_3_6_0__082332_``                     7       30.2 fF           62.3 fF
============================================  ======  ================  ==================

Their slews reach 563 and 657 ps at the slow corner. Both nets start under the
notch edge, at x = 170 to 181 um, y = 92 um, and their loads lie west of the
inner corner. The congestion report after five extra iterations listed 2,083
overflowed cells. The square at x = 140 to 180 um, y = 60 to 100 um
held 1,732 of them: the channel between L0 and L1, which faces the pins of
both banks and holds the walkers and the arbiter. Clock root nets with the
tree's double-spacing rule stood in it with usage 210 against a capacity of 21.
A global route with those rules taken off (scratch probe E1) needed 9
iterations instead of 13 and still read 1,044 hold violators (worst -160.7 ps)
before repair. The rules were therefore not the cause, and they stay.

3. Fix
======

The link channel (``link_channel`` in ``flow/setup.tcl``) is 36 um instead of
20 um, so L0 moves 8 um west and L1 8 um east. Run F8 starts from the
floorplan with it. The floorplan and scan target check passes on F8's
floorplan and placed databases.

4. Detailed route of F7
=======================

F7's detailed route was left running beside F8's first stages. It read
42,201 markers after the first pass (36 min, 30.6 GB) and 7,717 after the
second (55 min), and was at 7,066 when it was stopped in the third pass, so
that run F8's detailed route had the memory. No routed database of F7 exists.
