..
   =============================================================================
   clock_tree_check.rst : clock tree check on run F8's databases
   =============================================================================

#######################################
Clock tree check on run F8's databases
#######################################

The clock tree of nsu is built by the OpenROAD tree builder over the L-shaped
core (278.532 by 185.220 um, with the northeast 139.266 by 92.610 um cut out).
``make check-clock-tree`` (``scripts/check_clock_tree.tcl``) reads a database
after the tree and fails in two cases. A clock cell (buffer, inverter, clock
gate or the fabric clock mux) that does not stand fully inside a core row, or
that overlaps the notch, is the first. A clock net whose driver centre lies
more than ``CLOCK_REACH`` (30 um) from the box of its sink pins is the second.
The check also reports latency, skew, clock-pin slew and the spread of the
port registers, which it does not judge. It fails on run F8's tree and on its
final database.

1. Runs
=======

Each run below used 4 threads. The third database is the tree builder's own
output, rebuilt in a scratch session from F8's ``3_place.odb`` with the flow's
pre-tree hook and ``CTS_ARGS`` and written straight after
``clock_tree_synthesis``, before any detailed placement. It serves as the bad
input on which the row check was seen to fail.

==============================  ==================================  ==========  ======  =========
Database                        Parasitics                          Result      Time    Peak
==============================  ==================================  ==========  ======  =========
Tree builder output (scratch)   placement estimate, clock on M5     2 failed    74 s    1.8 GB
F8 ``4_cts.odb``                placement estimate, clock on M5     1 failed    68 s    1.8 GB
F8 ``6_final.odb``              ``6_final.spef``                    1 failed    99 s    2.4 GB
==============================  ==================================  ==========  ======  =========

The F8 runs were started as follows, with ``NSU_WORK`` in a scratch folder.

.. code-block:: text

   make check-clock-tree NSU_CORES=4 CLOCK_ODB=<F8 results>/4_cts.odb
   make check-clock-tree NSU_CORES=4 CLOCK_ODB=<F8 results>/6_final.odb CLOCK_SPEF=<F8 results>/6_final.spef
   make clock-tree-picture NSU_CORES=4 CLOCK_ODB=<F8 results>/4_cts.odb \
     CLOCK_PICTURE=runs/f8_clock_tree.png CLOCK_RUN="run F8, 4_cts.odb"

2. Checks
=========

The counts of both checks on the three databases are given below.

=======================================  ==============  ===========  =============
Figure                                   Builder output  ``4_cts``    ``6_final``
=======================================  ==============  ===========  =============
Clock cells (of them dummy loads)        3,268 (757)     3,247 (753)  3,247 (753)
Clock cells off the rows                 3,238           0            0
Clock cells in the notch                 96              0            0
Clock nets with a driver                 2,511           2,494        2,494
Drivers over 30 um from their sinks      34              33           33
Drivers over 50 um from their sinks      12              12           12
Worst distance (um)                      100.4           100.4        100.4
=======================================  ==============  ===========  =============

In the builder's output the notch holds 65 buffers, 11 clock gates and 20
dummy-load inverters. A few lines of each list follow, the first from the
builder's output and the second from ``4_cts``.

.. code-block:: text

   FAIL  3238 clock cells stand outside the rows of the L (96 in the notch)
         u_test_clocks.u_gate1.u_icg                  ICGx1_ASAP7_75t_R          142.843   102.337  in the notch
         _152112_                                     ICGx1_ASAP7_75t_R          180.727   117.039  in the notch

   FAIL  33 of 2494 clock nets have their driver over 30.0 um from their sinks, worst 100.4 um
         driver                               level sinks  driver um        sink box um                          um
         clkbuf_3_7__f__082339_               12       10  (212.9,  90.9)   (126.4..136.5, 114.9..129.7)    100.4
         clkbuf_3_7__f__082342_               12       10  (211.7,  90.9)   (126.5..137.2, 113.8..130.5)     97.5
         wire14133                            14        8  (155.7,  90.9)   (220.5..227.9,  66.6.. 70.1)     85.6
         clkbuf_4_10__f__082331_              13        1  (102.7, 115.7)   (155.3..155.3,  90.9.. 90.9)     77.5

The distance to the box passes a driver that stands inside a wide box, so the
report also lists the longest single reaches without judging them. On
``4_cts`` the worst is ``wire14134``, 148.9 um from its farthest register
(``u_core_link.u_frontend.f2_valid``), and the ten longest reach 116 to 149 um.

3. Cause
========

The tree builder builds an H-tree over the box of each gated net's sinks. The
registers behind some clock gates lie on both sides of the notch, so that box
covers the notch. Gate net ``_082342_`` has 72 sinks over 120.6 to 240.4 um in
x and 88.7 to 145.1 um in y, and the builder reports 132 um of average sink
wire on it.

.. code-block:: text

   [INFO CTS-0023]  Original sink region: [(120625, 88700), (240397, 145119)].
   [INFO CTS-0101]  Average sink wire length 132.20 um

The builder moves clock gates as well. It took the group gate
``u_test_clocks.u_gate1.u_icg`` from (125.4, 185.5) um after placement to
(142.8, 102.3) um inside the notch, and the RTL gate ``_152112_`` from
(239.1, 87.5) um to (180.7, 117.0) um. The detailed placement of the tree
stage then moved them to the nearest rows outside, at (139.3, 102.3) and
(180.7, 93.2) um. In F8 it moved no cell more than 23.9 um, and the
placement after repair no more than 26.3 um.

.. code-block:: text

   max displacement           23.9 u

That placement is not what left the drivers far from their sinks. The five
``clkbuf_3_7__f__`` buffers already stood at the notch's south edge
(y = 90.9 um) in the builder's output, 96.8 to 100.4 um from their ten sinks
each and within 0.3 um of where F8 has them.

The long reaches give the slowest clock pins. On ``4_cts`` the worst at SS
(``u_core_link.u_frontend.f2_flit[5]``, 175 ps) hangs on ``wire14134``, the
net with the longest reach. On ``6_final`` the worst (``pos_wdata[31]``,
482 ps) hangs on ``clkbuf_3_6_0__082335_`` at (177.2, 93.2) um on the notch's
south edge, 69 um from the register. That net passes the box test, because
other sinks of it lie near the driver.

No fix is part of this record. It belongs to the clock tree stage, and no tree
that passes the check has been built yet.

4. Latency, slew and port registers
===================================

The latencies below are the nominal rise arrivals at register clock pins,
with the derates of the mode constraints taken off, in ``func`` mode with the
gate enables released. The flow loads the slow and fast corners only, so the
specification's 60 ps clock-pin slew at TT is counted at both, and TT lies
between them.

=========  =========  ===============================  ==============================  ==========================
Tree       Registers  SS min / mean / max, skew (ps)   FF min / mean / max, skew (ps)  Worst slew SS / FF (ps)
=========  =========  ===============================  ==============================  ==========================
group 0    3,018      602 / 641 / 699, 97              322 / 344 / 392, 70             133 / 128
group 1    3,677      572 / 640 / 695, 123             315 / 361 / 408, 93             175 / 173
group 2    3,501      581 / 621 / 653, 72              322 / 347 / 372, 51             58 / 47
group 3    3,573      612 / 645 / 681, 69              335 / 357 / 383, 48             40 / 26
fab_clk    659        226 / 262 / 292, 66              119 / 139 / 156, 37             37 / 24
=========  =========  ===============================  ==============================  ==========================

These figures are for ``4_cts`` with placement parasitics. The two
``scan_phase`` registers on ``clk`` behind no group gate arrive at 692 ps (SS).
On ``6_final`` with its SPEF the skew grows to 150, 198, 209 and 125 ps in
groups 0 to 3 at SS, the worst clock-pin slew is 482 ps (SS) and 465 ps (FF),
and 881 pins (SS) and 708 pins (FF) exceed 60 ps, against 614 and 546 on
``4_cts``.

A port register takes its D or SI pin from a port with a budget
(``upd_*``, ``dep_*``, ``arr_*``, ``lst_*``, ``ahb_*``, ``scan_in*``), or
drives such a port from Q or QN, through combinational cells only. Clock,
reset and static test pins are left out because they reach every register.
The ports on ``clk`` are measured against the mean of all their registers,
as the budgets of the Oarfish-NSU Specification, section 11.4, count from it.
The AHB-Lite registers have their own mean on ``fab_clk``, and the scan
registers on ``clk`` have one of their own. The limit is 5% of the period
(62.5 ps on ``clk``, 100 ps on ``fab_clk``). The worst spread per group at SS
is given below.

===========  =========  ============================  ===========================================
Ports        Registers  ``4_cts`` (ps)                ``6_final`` with SPEF (ps)
===========  =========  ============================  ===========================================
integrator   148        +62.3, 0 over                 +43.3, 0 over
router       149        +52.2, 0 over                 +67.7, 5 over (``u_router_rx.flit_data[26]``)
list         294        +46.8, 0 over                 -31.1, 0 over
AHB-Lite     233        +7.6, 0 over                  +7.6, 0 over
scan         28         +51.7, 0 over                 +114.8, 1 over (``u_router_rx.store[166]``)
===========  =========  ============================  ===========================================

Four scan-chain end registers on ``fab_clk`` are left out of the scan row,
because the functional reading gives them the fabric clock. At FF the
``6_final`` scan row gives +100.2 ps on ``store[166]``. Sign-off run nsu
reported port skew of 117 ps on the same register.

5. Not checked
==============

No typical corner was loaded, so the slew limit was not read at TT. The check
does not judge latency, skew, slew or port spread. The builder's output was
rebuilt in a scratch session and is not a committed stage of the flow, and no
database has yet passed the check. The picture ``runs/f8_clock_tree.png``
shows F8's ``4_cts.odb`` and was drawn by ``make clock-tree-picture`` from the
check's tree dump.
