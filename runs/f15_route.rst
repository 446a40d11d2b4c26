..
   =============================================================================
   f15_route.rst : run F15, the residue of F14 fixed at global route
   =============================================================================

################################################################
Run F15: F14's residue taken to its causes before detailed route
################################################################

Run F15 starts from F14's tree-stage database (``4_cts.odb``, unchanged
inputs up to the tree) and runs the global route stage again with the fixes
below, then detailed route and the finish stage (repair off, as for F14).
F14's sign-off left four groups of misses (runs/f14_route.rst, section 5):
setup -2.2 ps on one endpoint, hold -31.2 ps at FF on 53, data slew on 5 pins
and the port skew of the departure data registers (69.1 ps against 62.5 ps).
Each was read on F14's databases, in sessions with one corner loaded (probe
scripts in ``scripts/drift_probe.tcl`` and the ones named below), before any
change was written.

1. Causes read on F14
=====================

Slew. The worst pin, ``u_test_clocks.u_gate2.u_icg/SE`` (0.358 ns at SS), is
held low by a tie cell that stood 178 um from its gate: the tree stage places
the four group clock gates where each group's tree is rooted, and their tie
cells stay where global placement left them (82 to 178 um away). A constant
net is no work for ``repair_design``. The other four pins are the loads of
``net12741``, a BUFx2 driving 10 loads: 287 ps at SS on the global routes,
over the stage's 30% margin, because the setup repair resized and removed
buffers after ``repair_design`` had run; the global route database also kept
7 pins at 347 ps that routing then brought under the limit.

Hold and setup. Over 24,415 endpoints the hold slack at FF moved by +0.2 ps
on average from F14's global routes to its extraction, but fell by over 15 ps
on 140 endpoints and by up to 32.7 ps, in clusters behind slow branches of
the tree: u_link0's write data (28 endpoints), lane 0's ``out_tag`` (28) and
the frontend's ``f2_dx``, ``f2_dy`` and ``f2_dz`` (20 each). The one setup
miss, ``u_link0.u_macro/rd_out[4]`` to ``u_list_manager.stage_stale``, fell
by 43.5 ps from +41.3 ps, behind ``clkbuf_leaf_2_u_core_link.clk_centre_regs``
(input slew 284 ps at TT on the routed database, 262 ps on the global
routes). A uniform hold margin of 25 ps would have reached 13,674 endpoints.
The scan hop ``stage_tag[40]`` to ``stage_tag[31]/SI`` read -30.4 ps on the
global routes and -31.2 ps routed: it is not drift but the endpoint where
``repair_timing`` stopped (RSZ-0064).

Port skew. Read in a session with the slow corner alone, F14's repaired global
route database had the departure data registers at +58.2 ps, and its routed
database at +69.5 ps. The stage's own reading (both corners loaded) said
+40.3 ps, so its 45 ps bound moved nothing.

2. Fixes in the global route stage
==================================

- Tie cells whose loads all lie over 10 um away move beside them
  (``nsu::eco_tie_cells``): the four group gates' ties.
- The port rule reads the arrivals in a session with the slow corner alone
  (``flow/eco_port_arrivals.tcl``, the constraints' own measure, fabric
  registers left out), traces the port registers from the data and scan ports
  (619, sign-off's count), and runs twice: in the clock round and again after
  the repair and its legalization. A register's own clock pin moves up a
  level only where the driver above stands within 15 um.
- ``flow/drift_margins.txt`` (``scripts/drift_margins.py`` on the probe's
  readings of F14) gives 164 capture clock pins extra hold uncertainty and 6
  extra setup uncertainty, by their endpoints' fall, for the repair only.
- ``repair_design`` runs again after ``repair_timing``.
- Endpoints still under the hold margin get delay cells (HB1 to HB4) in front
  of their pins, where setup keeps 40 ps.

3. Global route stage
=====================

(figures of the run follow)
