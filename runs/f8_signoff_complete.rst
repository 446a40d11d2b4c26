..
   =============================================================================
   f8_signoff_complete.rst : complete sign-off run on run F8's routed GDS
   =============================================================================

##################################################
Run F8: complete sign-off run on the routed GDS
##################################################

Run F8's routed database (0 detailed-route markers) went to the final report
with the ECO stage's repair switched off (``runs/f9_eco.rst``). The complete
sign-off run was made on its ``6_final.odb`` and ``6_final.gds`` at commit
2af39fc, with the mode constraints that ``runs/f9_eco.rst`` describes and the
four open checks listed in ``signoff/pending``:

.. code-block:: text

   signoff run signoff/nsu.toml --record -j 12 --out build/signoff/nsu

The tool's own lines follow, without the per-item failure lines, which the
sections below give:

.. code-block:: text

   signoff 1.6d: nsu (block, asap7); logs in build/signoff/nsu
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 57 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 1
   PASS  grid         7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  crossings    16 of 16 items passed, 168 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        14 of 14 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 415 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 814 s
   OPEN  electrical   13 of 25 items passed, 814 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      17 of 17 items passed, 818 s
           note: one set of RC rules serves the slow and the fast corner
   OPEN  slack        66 of 84 items passed, 818 s
           note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x128 and 1 more are estimates: the timing views are typical only
           note: the worst paths are in build/signoff/nsu/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  macros       19 of 19 items passed, 1017 s
   PASS  power        4 of 4 items passed, 1131 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x64, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   OPEN  ir           0 of 2 items passed, 1657 s
           note: static, with ideal supplies: VDD at the 24 points of power.sources; VSS at the 24 points of power.sources
   PASS  gatesim      20 of 20 items passed, 1805 s
   PASS  exceptions   3 of 3 items passed, 1838 s
           note: paths through the arcs disabled at constraints/nsu_func.sdc:31 are not timed
   OPEN  clocks       31 of 44 items passed, 1839 s
   PASS  constrained  33 of 33 items passed, 1840 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, rst_n
   PASS  sdc          43 of 43 items passed, 1841 s
   PASS  drc          3 of 3 items passed, 1902 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128, fakeram_256x64
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
           note: 59448 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  equiv        6 of 6 items passed, 1978 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  routing      6 of 6 items passed, 2021 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 2102 s
           note: survivor 95 (control): rtl/nsu_router_rx.sv:84: 'delay_count == 4'(StartDelay - 1)' inverted, in the logic of u_core_link.u_router_rx.started
           note: survivor 102 (control): rtl/nsu_link_arbiter.sv:204: u_core_link.u_link_arbiter.init_active stuck at 0 in '~init_active', in the logic of u_core_link.u_link_arbiter.chase_allowed
   PASS  rtl          6 of 6 items passed, 2399 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_rebuild_pairs_per_lane_cycle=0.991 bench_rebuild_cycles_per_center=30.03 bench_cycles=44056 bench_incell_update_interval=1 bench_move_update_interval=3.452 synth_cells=84259 die_area_um2=52596 core_area_um
   SIGNOFF OPEN nsu (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. An earlier complete run at
commit 0104399, with the reset constraints of shift and capture one step
older, gave the same figures and failed ir and clocks before their pending
rows were written.

1. Open checks
==============

Slack (66 of 84 items). The worst items, from the run's ``report.json``:

.. code-block:: text

   setup/func/SS    -0.044822 ns  close_index[1] to _152011_/ENA; 113 of 30165 endpoints miss
   setup/shift/SS   -0.02977 ns   lst_rsp_ready to _152012_/ENA; 1 of 30169 endpoints miss
   hold/func/SS     -0.10073 ns   hold_word[120] to u_walk_control.store[111]/SI; 298 of 30155 endpoints miss
   hold/func/FF     -0.13683 ns   same path; 1027 of 30155 endpoints miss
   hold/capture/FF  -0.13683 ns   same path; 1054 of 30161 endpoints miss
   output_hold/shift/FF  -0.009976 ns  lst_rsp_data[111]; 125 of 398 endpoints miss

Electrical (13 of 25 items): 349 pins over 0.32 ns of slew at SS, 137 at TT
and 157 at FF, worst 0.482 ns at ``pos_wdata[31]$_SDFF_PP0_/CLK``. A scratch
session on the routed database put 68 of the 349 on 10 clock nets and the
rest on data nets with long wires around the inner corner.

Clocks (31 of 44 items): clock-pin slew at TT over 60 ps on 766 of 14,430
pins, worst 473 ps at ``pos_wdata[31]$_SDFF_PP0_/CLK``; port skew at SS
0.117 ns against 0.0625 on 1 of 618 port registers,
``u_core_link.u_router_rx.store[166]`` (0.718 ns against the mean 0.601).

IR (0 of 2 items): 5.91% on VDD (41.4 mV at ``u_pos1.u_macro``, (9.44,
175.44) um) and 2.93% on VSS (20.5 mV at ``u_pos0.u_macro``), against 2.4%.
The drop map of the VDD voltage file, in 20 um bins, is 20 to 35 mV over the
northwest corner (x below 60 um, y above 120 um), where the four position
macros stand, and about 10 mV elsewhere. The nearest VDD bumps to
``u_pos1`` are at (28.2, 125) and (78.2, 175) um.

2. Shift workload
=================

.. code-block:: text

   signoff run signoff/nsu.toml -D workload=shift --only power,ir -j 3 --out build/signoff/nsu-shift

   PASS  power        4 of 4 items passed, 530 s
   PASS  ir           2 of 2 items passed, 745 s
   figures: power_mw=33.602

The drop on the shift workload is 1.89% (13.2 mV), under 2.4%. Power is
58.7 mW on the rebuild run (43.2 mW of it in the macros) and 33.6 mW on shift.

3. Project scripts on the final netlist and database
====================================================

``make project-checks`` on F8's ``6_final.v`` (all passed):

.. code-block:: text

   netsim: scan_shift_tb passed in 271s
   netsim: stagger_tb passed in 44s
   netsim: mbist_tb passed in 42s
   MBIST expected MBIST_FAIL 0x020
   MBIST STATUS 0x00000018 MBIST_FAIL 0x00000020
   netsim: mbist_tb passed in 37s
   netsim: reset_tb passed in 88s
   SLVT PASS: SLVT share 4.82% of 90034 standard cells, limit 32%

``make check-final`` on F8's ``6_final.odb`` passed (0 failed), among its
lines:

.. code-block:: text

   ok    placed utilization 56.5% (cells 13053 um2, macros 8818 um2)
   ok    no instance in the notch
   ok    signal pins and wires on M7 and below
   ok    16 chains hold all 14420 scan flops, each within its group, with 4 lockup latches
   ok    group 1 holds 25.5% of the scan flops

Its first run on the final database stopped at the wire-layer check
(``dbWire`` has no shape list in Tcl) and then counted filler cells into
utilization (93.6%); both were mended in ``scripts/check_floorplan.tcl``, and
the wire-layer check was seen to fail on a copy of the database with one M8
signal wire (``runs/f9_eco.rst``). ``make sources`` left
``signoff/bumps.toml`` unchanged, and ``make views`` wrote the hand-off views.
