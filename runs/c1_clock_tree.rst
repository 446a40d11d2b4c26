..
   =============================================================================
   c1_clock_tree.rst : first clock trees of the scan netlist
   =============================================================================

############################################
Runs C1 to C3: first clock trees with scan
############################################

1. Setting
==========

The runs took the scan netlist after placement (commit eea4213 with the
working tree of that hour, outline from the pre-scan area, 271.4 by 180.9 um)
through the clock tree stage on eight threads. C1 and C3 are flow runs, C2 a
scratch session of the same tree without repair. The figures are the flow's own,
at the slow corner with placement parasitics, and none of them is sign-off's.

2. C1: the tree balanced every core register against the test mux
==================================================================

The first tree put the core registers between 303 and 1,798 ps of insertion
delay, and repair then faced 22,426 failing setup endpoints. It was stopped.

.. code-block:: text

   Clock clk
    303.61         network latency u_core_link.u_router_tx.store[6]$_SDFF_PP0_/CLK
           1797.76 network latency u_cdc_status.staging[102]$_SDFF_PP0_/CLK
   worst slack max -945.15
   [INFO RSZ-0094] Found 22426 endpoints with setup violations.

With ``test_mode`` free in the flow's constraints, ``clk`` also reaches the
fabric registers through the static test mux, behind two trees in a row. The
tree builder balanced every core register against that path and inserted 151
delay buffers. The fix cuts the mux arc from ``gclk[0]`` while the trees are
built, and places the mux input afterwards (section 4).

The same run showed that the flow's constraints gave the static test pins the
port budget of half a period from the mean register arrival, so that the long
``mbist_run`` and ``scan_en`` trees failed setup by 884 ps, and that the AHB
budget against ``clk`` also applied to the crossing bound. The test pins now
change at the clock source with no hold check, and each AHB budget holds only
against its own clock.

3. C2 and C3: macro clock pins on far leaves
============================================

With the mux arc cut, the core registers lay between 552 and 761 ps (median
639 ps). Each SRAM was then hung on the nearest leaf of its own group's tree,
which was up to 70 um away, because the group balance had moved the flops
around the position banks into another group. C3 repaired setup to +12.7 ps
and then needed 13,564 hold buffers (4.6% of the cell area) without closing
hold.

.. code-block:: text

   [INFO FLW-0923] u_pos1.u_macro/clk on clknet_leaf_0_u_core_link.clk_west_regs, 70.2 um from its buffer
   [INFO RSZ-0046] Found 10202 endpoints with hold violations.
       final |       0 |   13564 |            0 |    +4.6% | -103.339 | -14090.951 | pos_wdata[36]$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Each SRAM now hangs on the nearest leaf of any group that drives registers
directly, behind a clock buffer of its own beside its clock pin. The mux input
of the fabric test clock moves to the net of group 0's tree whose arrival
brings the fabric registers of the test modes to the median core latency.

4. Before and after
===================

The figures below compare the runs before hold repair.

=====================================  =============  ============  ==================
Figure                                 C1             C3            C2 after the fixes
=====================================  =============  ============  ==================
Core register latency (ps)             303 to 1,798   552 to 761    552 to 761
Worst setup before repair (ps)         -945           -376          -335
Failing hold endpoints before repair   not reached    10,202        4,083
Worst hold before repair (ps)          not reached    -149          -156
Hold buffers                           not reached    13,564        see run F1
=====================================  =============  ============  ==================

5. Not checked
==============

Neither run was routed. The remaining setup misses of C2 are on the clock
gate enables behind ``mbist_run``, a static pin that sign-off holds constant.
The spread of 200 ps between core registers comes from branches behind
clock gates of unequal load and from the tree builder's delay buffers, and was
not reduced in these runs.
