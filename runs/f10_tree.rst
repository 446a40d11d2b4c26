..
   =============================================================================
   f10_tree.rst : run F10, a clock tree that stays in the L
   =============================================================================

#########################################
Run F10: a clock tree that stays in the L
#########################################

1. Cause
========

Run F8's tree put upper-level buffers of gated branches into the notch. The
gated nets whose registers lie on both arms of the L have a sink box that
covers the notch, and the tree builder sets its branch points and leaf
clusters at the middle of that box. A scratch run of the builder on F10's
placed database counted 119 clock cells in the notch before legalization.
Legalization then moved them to the nearest free row, and 33 clock drivers of
F8's tree stage stood more than 30 um from their sinks, the five
``clkbuf_3_7__f__0823xx_`` buffers about 100 um away at (212, 91) um
(``make check-clock-tree``, ``clock_tree_check.rst``). The same nets gave
F8's worst clock-pin slew, most of its hold misses at global route and the
port skew on ``u_core_link.u_router_rx.store[166]``.

2. Fix
======

Three steps, all at the tree stage:

- The 12 functional clock gates whose registers lie on both arms are copied
  before the tree is built (``cts_pre.tcl``). The copy takes the registers
  east of the notch, and registers in the corner square south-west of the
  notch go with the nearer side. Each gated tree is then built over one arm.
- The builder runs with ``-obstruction_aware``, which keeps its cells off the
  notch's placement blockage where it can.
- After the builder, every buffer or clock gate of the tree that lies more
  than 10 um from its sinks' box moves to the middle of the box, or to the
  point just outside the notch on the cheaper side, lowest level first, and
  the cells are legalized again (``cts_post.tcl``).

The group gates stay single, because the shift constraints define each
group's clock on its gate.

Clock cells in the notch straight after the builder, on F10's placed
database, were counted by a scratch script for each setting:

=====================================================  =============
Builder setting                                        Cells in notch
=====================================================  =============
Stock (as run F8)                                      119 of 3,258
``-obstruction_aware``                                 86 of 3,253
``-obstruction_aware`` and gates copied per arm        2 of 3,563
=====================================================  =============

3. Runs at the tree stage
=========================

All four runs start from F10's placed database. The figures come from
``make check-clock-tree`` at the slow corner with placement parasitics, and
from the tree stage's log.

======  =================================================  =======  ===============  ==========  =========  ==========
Run     Tree                                               Far      Group skew ps    Pins over   Port off   Hold
                                                           drivers  (0 / 1 / 2 / 3)  60 ps       mean ps    buffers
======  =================================================  =======  ===============  ==========  =========  ==========
F10a    stock, buffers moved back, hold margin 20 ps       8        108/188/77/76    365         52         14,128
F10b    stock, buffers moved back, hold margin 10 ps       8        108/188/77/76    365         52         5,658
F10c    gates copied, buffers for each arm behind the      1        177/208/132/223  49          116        10,516
        group gates
F10d    gates copied, group gates single                   0        113/129/66/98    90          33         5,339
======  =================================================  =======  ===============  ==========  =========  ==========

"Far drivers" counts clock nets whose driver stands over 30 um from its
sinks' box. "Port off" is the largest distance of a port register's clock
arrival from the mean, against the specification's 62.5 ps. F10a repaired
hold to a 20 ps margin and brought 12,043 endpoints into repair, nearly every
scan hop, with 107 left unrepaired; the margin is back at 10 ps. F10c gave
each group gate a buffer for each arm, which the builder then could not
balance, so its skew and its hold buffers rose. F10d is the flow as
committed, and run F10 goes on from it.

The check's report on F10d reads::

    ok    all 3267 clock cells stand inside the rows of the L
    ok    every one of 2501 clock nets has its driver within 30.0 um of its sinks

The worst clock-pin slew left at the slow corner is 134.8 ps in group 0, on
``mbist_fail_bits[10]``, behind ``clkbuf_3_4_0_u_cdc_cfg.dst_clk_regs``,
whose 14 sinks spread over 116 um. Its 88 pins over 60 ps are the largest
group of the 90. The picture of the tree is ``f10_clock_tree.png``.

4. Routed
=========

The same check on F10's final database with its extraction (``make
check-clock-tree`` with the final SPEF) passes: every clock cell stands in
the rows of the L, and every driver within 30 um of its sinks. Against F8's
final database read the same way:

=============================================  ===============  ===============
Figure, slow corner                            F8 final         F10 final
=============================================  ===============  ===============
Clock drivers over 30 um from their sinks      33               0
Worst clock-pin slew                           482 ps           253 ps
Clock pins over 60 ps                          881              340
Group skew (0 / 1 / 2 / 3)                     150/198/209/125  126/159/180/130
Router port registers over 62.5 ps off mean    5                46
=============================================  ===============  ===============

The worst slews are on leaves that still span wide boxes inside one arm
(``hold_word[31]`` in group 2, ``mbist_fail_bits[7]`` in group 0), and the
router's port registers sit up to 65 ps after the mean, so the clocks class is
not closed by the tree alone.

5. Not checked here
===================

The tree was not read at TT, which the flow does not load. Skew at the tree
stage is read with placement parasitics only.
