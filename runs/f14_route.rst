..
   =============================================================================
   f14_route.rst : run F14, the pin and clock fixes before routing
   =============================================================================

###################################################
Run F14: the pin and clock fixes before any routing
###################################################

Run F14 takes run F13's causes into the stages where they start, so that the
detailed router routes the fixes once instead of in a routed ECO:

- ``flow/pins.tcl`` draws the arrival pins (``arr_*``) on the notch's
  south-facing edge inside the L (commit 4008a36). F13 drew them
  half a pin length inside the notch, which gave sign-off's one router marker.
- The global route stage runs the clock round that F13's routed ECO ran
  (``flow/grt_pre.tcl``, procedures in ``flow/eco_procs.tcl``), hold repair
  with a 10 ps margin, and data-slew repair 30% under the limit.

Synthesis is F13's (inputs unchanged). The floorplan, placement and tree ran
at commit 4008a36, global and detailed route at commit 10de9a0, all at 13
threads.

1. Tree stage
=============

From ``4_1_cts.log``: 0 hold violators after repair, worst setup +12.07 ps
and worst hold +8.96 ps at the flow's reading (placement parasitics), against
+10.6 and +4.8 ps in F13.

2. Global route stage
=====================

Clock round, from ``5_1_grt.log`` and the typical-corner sessions
(``clock_slew_grt_before.log``, ``clock_slew_grt_after.log``,
``clock_slew_grt_limit.log``):

.. code-block:: text

   typical corner: 14441 register and macro clock pins, 136 over 54 ps, worst 219.4 ps
   ECO: 2 clock drivers moved to their sinks, 21 clock repeaters
   ECO: 23 new, moved or resized cells on 46 nets
   typical corner: 14441 register and macro clock pins, 2 over 54 ps, worst 55.2 ps
   typical corner: 14441 register and macro clock pins, 0 over 60 ps, worst 55.2 ps
   global route clock round took 121 s

Repair after the round:

.. code-block:: text

   repair_design -cap_margin 20 -slew_margin 30: 773 slew and 9 capacitance
     violations, 70 instances resized, 1,506 buffers in 738 nets (488 s)
   repair_timing -setup_margin 40 -hold_margin 10: 823 setup endpoints
     repaired (52 buffers, 239 resized); 1,467 hold endpoints, 232 hold
     buffers, RSZ-0064 (not all within the margin) (1,458 s)

The stage took 41 min 36 s (F13: 15 min 14 s without hold repair), and the
global route has no overflow (30.2% of the resources used, M2 48.6%).

A probe on ``5_1_grt.odb`` with the slow and the fast Liberty and the global
routes' parasitics read setup +32.7 ps with 0 violators and hold -30.4 ps
with 10 violators:

.. code-block:: text

   u_core_list.g_lane[1].u_lane.stage_tag[31]/SI   -30.4
   u_core_link.u_link_arbiter.hold_word[58]/SI     -16.7
   u_link0.u_macro/wd_in[29]                       -14.3
   u_core_list.u_candidates.store[2162]/SI          -9.6
   u_core_list.u_candidates.store[2171]/SI          -7.0
   u_core_link.u_frontend.f3s_word[50]/SI           -6.0
   u_core_link.u_link_arbiter.hold_word[32]/SI      -5.9
   u_core_list.u_candidates.store[2180]/SI          -5.1
   u_core_list.u_candidates.store[2148]/SI          -3.1
   u_link0.u_macro/wd_in[31]                        -0.8

The worst is a scan hop whose capture clock runs 138 ps after its launch
clock at FF: the capture register sits behind a leaf net of 66.6 ps, a clock
gate of 58.6 ps and one of the round's repeaters (23.8 ps). Its setup slack
is 1,064 ps, so the repair did not stop for setup; why it stopped there was
not found.

Port registers against the mean arrival of ``clk`` at SS, read in a session
with the slow corner alone (probe, the constraints' own measure): the worst is
``dep_data[49]`` at +58.4 ps, with the departure data registers between +57.6
and +58.4 ps; the 32 registers at the scan ports read at most +57.2 ps. The
stage's own reading, with both corners loaded, gave +40.3 ps, so its 45 ps
bound moved nothing. Two weaknesses of the round's port rule were found here
and are listed:

- With the slow and the fast corner loaded, the arrival read for the slow
  corner is 18 ps early on the departure registers; the rule should read in
  a session with one corner, as the clock-pin slew does.
- The rule traces port registers from the data ports only (589). Sign-off
  counts 618, the registers at the scan ports among them: F13's
  ``u_router_rx.store[166]``, over the limit at sign-off, is a chain's last
  register before ``scan_out``, and no rule of the flow looked at it.

3. Detailed route
=================

From ``5_2_route.log``: 2 h 2 min at 13 threads, 41.7 GB peak (F13: 1 h 50
min, 40.1 GB). The passes left 40,912, 7,466, 5,961, 273, 12, 1, 1 and 0
violations: the route ends clean, where F10 and F13 kept 2 markers at the
arrival pin ``arr_data[14]`` to the end.

The finish stage's first reading of the routed database (OpenRCX extraction
in a session of its own, read at both corners; the typical corner in a
session of its own), from ``6_1_fill.log`` of the first finish:

.. code-block:: text

   routed: 0 clock pins over 54 ps at the typical corner   (worst 50.5 ps)
   ECO routed: worst setup -2.2 ps, worst hold -31.2 ps, 1 setup and 56 hold violators
   max slew: 13 data pins over 0.32 ns at SS, worst u_test_clocks.u_gate2.u_icg/SE 358.4 ps
   ECO: 589 port registers, worst 69.5 ps off the mean at slow, 63 over 45.0 ps

F13's routed database read 283 clock pins over 60 ps at the typical corner
(worst 249.8 ps), hold -114.7 ps on 673 endpoints and setup -41.6 ps on 8.
The worst hold miss is the scan hop of section 2 again
(``stage_tag[40]`` to ``stage_tag[31]/SI``).

Port registers, read on the routed database and its extraction in a session
with the slow corner alone (probe): the departure data registers are +69.4 to
+69.5 ps against the mean arrival of ``clk`` (596.4 ps), over the
specification's 62.5 ps; at global route they were +58.4 ps against a mean of
659.2 ps. The mean fell by 63 ps from the global routes to the extraction, and
the departure registers' arrival by 52 ps. The registers at the scan ports
read at most +68.3 ps (``dep_data[24]``, a chain's last register).

4. Routed ECO
=============

The data round of ``flow/eco.tcl`` (clock round off) was run twice on the
routed database:

.. code-block:: text

   ECO: _152001_/CLK (port register dep_data[9] +67.8 ps late at slow) moved
     from clknet_leaf_5_u_core_link.clk_west to delaynet_8_clk
   RSZ-0034 Found 12 slew violations; RSZ-0038 Inserted 10 buffers in 12 nets
   ECO setup round 0: 1 violating endpoints, worst 19.1 ps, 8 cells made faster
   RSZ-0046 Found 155 endpoints with hold violations; RSZ-0032 Inserted 204 hold buffers
   ECO repaired: worst setup 19.1 ps, worst hold 10.1 ps, 0 setup and 0 hold violators
   ECO: 214 new, moved or resized cells on 426 nets

- First try (commit ae9d546): the detailed route stopped 13 minutes into its
  first iteration with DRT-1231 on ``u_candidates.store[1745]/SE`` and
  ``cfg_lo_y[9]/SI``, pins of nets that the repair had not named.
- Second try, with those two pins listed (commit 10661b3): no DRT-1231, but
  the router worked the whole block again, as in F13: 3,162 violations after
  the first iteration (28 min 48 s, 41.6 GB peak). It was stopped 2 minutes
  into the second iteration, since two or three more such iterations would
  have left no time for the sign-off run in the session.

The repair is off again (commit fed8079), and the routed database went to the
final report unchanged. Why 214 cells on 432 nets give thousands of
violations spread over the block was not found; the router's report after
one iteration was not read.

5. Sign-off
===========

``signoff run signoff/nsu.toml --record`` on F14's GDS (the finish stage with
the repair off, commit fed8079). The first run (commit fed8079's pending rows)
ended ``SIGNOFF FAIL nsu (not signed off): 24 passed; failed: routing; open:
slack, clocks, electrical``. Routing failed only on its stale pending row
(``nothing fails under the pending row nsu:routing: remove the row``); its
other six items pass:

.. code-block:: text

   routing pass opens 0 of 94131 signal nets open
   routing pass rules 0 violations
   routing pass shorts 0 shorts
   clocks pass slew/func/TT 50.521 ps (at most 60), ...stage_tag[34]/CLK; 0 of 14430 pins over
   clocks fail port_skew/func/SS/clk: 0.069104 ns (at most 0.0625), dep_data[58]/CLK at 0.6659,
               mean 0.5968; 64 of 619 port registers over
   clocks pass port_skew/func/TT/clk 0.057801 ns (at most 0.0625)
   slack fail setup/func/SS: -0.002196 ns, u_link0.u_macro/rd_out[4] to
              u_list_manager.stage_stale/D; 1 of 30176 endpoints miss
   slack fail hold/func/TT: -0.016522 ns, stage_tag[40]/QN to stage_tag[31]/SI; 1 of 30166
   slack fail hold/func/FF: -0.0312 ns, the same path; 53 of 30166 endpoints miss, by 0.42 ns in all
   electrical fail slew/func/SS: 5 pins over; worst u_test_clocks.u_gate2.u_icg/SE 0.3575 ns
   ir pass drop/VDD 1.3173 % (at most 2.4), 9.22 mV at u_pos1.u_macro
   ir pass drop/VSS 0.71957 % (at most 2.4), 5.04 mV
   power pass total 40.26 mW on the run test=workload, mode func, corner TT

The shift workload (``-D workload=shift --only power,ir``, commit 84cfa20):
31.99 mW, drop/VDD 0.54457 % and drop/VSS 0.60286 % (4.22 mV), both at
``clkbuf_1_1__f_clk``; power and IR pass.

The routing row was removed, the other rows were given F14's figures (commit
84cfa20), and the complete run was repeated at that commit (37 min at 12
jobs). Its figures equal the first run's, and it ends:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1837 s
   SIGNOFF OPEN nsu (not signed off): 25 passed; open: slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

6. Open, and what comes next
============================

- Port skew: the port rule must read the arrival in a session with one
  corner loaded and take the registers at the scan ports as well; then run
  again from global route (about 2 h 45 min to the routed database).
- Hold: the scan hop ``stage_tag[40]`` to ``stage_tag[31]/SI``, which the
  global-route repair left at -30.4 ps with 1,064 ps of setup slack, and 52
  more endpoints at FF after routing.
- Electrical: the scan enable net of group gate 2 (0.358 ns at its ICG's SE).
- The routed ECO: why 214 changed cells give thousands of violations over the
  whole block in its detailed route was not found.


The project's checks on F14's final netlist and database all pass: scan shift
through the 16 chains, stagger (largest group 25.50% of 14,420 scan flops),
MBIST with an injected fault, four-state reset, SLVT share 4.71% of 93,725
cells, ``make check-final`` and ``make check-clock-tree`` (0 of 2,504 clock
nets with a driver over 30 um from its sinks, all 3,259 clock cells on the
rows). ``make check-final`` first failed on F14, since its rule for the
notch's south-facing edge asked for the pin's bottom on the edge, the very
fault of F13's pins; the rule now asks for the top, and fails on F13's final
database (``pin arr_credit at (187.06, 94.77) is not on the notch_south
edge``) and passes on F14's.
