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
  south-facing edge inside the L (commit 6a5b3b4 and later). F13 drew them
  half a pin length inside the notch, which gave sign-off's one router marker.
- The global route stage runs the clock round that F13's routed ECO ran
  (``flow/grt_pre.tcl``, procedures in ``flow/eco_procs.tcl``), hold repair
  with a 10 ps margin, and data-slew repair 30% under the limit.

Synthesis is F13's (inputs unchanged). The floorplan, placement, tree, global
route and detailed route ran again from the floorplan at 13 threads.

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
