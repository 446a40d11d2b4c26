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

The stage was started three times. The first start (commit a3e447f) was
stopped in its clock round: the round read the departure data registers
under 45 ps, while F14's repaired database had them at +58.2 ps, so a second
port reading after the repair was added (commit b5e8b51). The second
start was stopped in its clock round too: the rule had hung the register
``u_list_manager.prev_ptr[77]`` on an upper tree net driven from 53.8 um
away, and its clock pin read 87.4 ps at the typical corner (limit 60 ps); a
register's own pin now moves only where the driver above stands within 15 um.
The third start (commit 264ed2a; the commits after it up to the finish
touch the finish stage only) ran to the end. From ``5_1_grt.log``:

.. code-block:: text

   clock round: 2 clock drivers moved to their sinks, 21 clock repeaters
   ECO: 619 port registers, worst 55.8 ps off the mean at the slow corner alone, 5 over 45.0 ps
     (3 clock gates moved up a level; list_mismatch[27] and prev_ptr[77] left, driver 27.0 and 53.8 um away)
   ECO: 4 tie cells moved beside their loads (u_gate2's from (128.0, 184.5) to (178.2, 56.3) um)
   typical corner: 2 clock pins over 54 ps, 0 over 60 ps
   repair_design: 773 slew and 9 capacitance violations, 1,508 buffers in 738 nets
   drift margins set on 170 clock pins
   repair_timing: 826 setup endpoints (103 buffers, 285 resized, 2 cloned);
     1,566 hold endpoints, 245 hold buffers, RSZ-0064 (1,566 s)
   drift margins removed on 170 clock pins
   repair_design again: 7 slew violations, 9 buffers in 7 nets
   port round: 619 port registers, worst 47.4 ps off the mean (prev_ptr[77], left)
   hold residue: 21 delay cells in 2 rounds (the scan hop stage_tag[31]/SI from -30.3 ps);
     0 hold violators at zero margin
   worst slack min +10.0 ps, max -64.2 ps
   3 clock-net pins over 0.32 ns at SS (clkbuf_0_u_cdc_cfg.dst_clk/A 334.5 ps)

The stage took 47 min 18 s, with no overflow (30.2% of the resources).

Setup, read on ``5_1_grt.odb`` with the slow corner alone (probe): -64.2 ps on
20 endpoints. The worst is ``u_link0.u_macro/addr_in[7]``, at the end of a
chain of seven hold buffers (``hold24772`` to ``hold24778``, 150 ps on the
last, a BUFx2 driving the wire to the macro's pin) that the hold repair put
there for the drift margin of u_link0's clock (27 ps); the others are two more
address bits of u_link0 and eight ``u_walk_control.store`` registers. F14's
global route read +32.7 ps. The drift margin on the macro's clock pin
therefore cost setup where its address paths have little of it. The detailed
route was let run on this database, since the finish stage's routed ECO can
mend setup by threshold voltage with no new wire (section 5), and a new
global route stage would have left no time for sign-off in the session.

4. Detailed route
=================

From ``5_2_route.log``: 1 h 52 min at 13 threads, 41.6 GB peak. The passes
left 40,925, 7,680 and 6,040 violations, then fewer, and the route ends with
0 violations (F14: 40,912, 7,466, 5,961, ..., 0).

5. Finish stage: routed ECO by threshold voltage
================================================

The finish stage's first reading of the routed database (extraction in a
session of its own, both corners), from ``6_1_fill.log``:

.. code-block:: text

   routed: 0 clock pins over 54 ps at the typical corner
   ECO routed: worst setup -59.1 ps, worst hold 3.9 ps, 20 setup and 0 hold violators

The drift margins did their part: no hold miss at either corner on the
extraction (F14: 56, worst -31.2 ps). Setup kept the global route's misses
behind the hold buffers of u_link0's address.

The routed ECO ran in threshold-voltage mode (``NSU_ECO_STRUCTURAL = 0``): no
cell added, moved or resized, no net routed again.

- First finish (commit 58e8aaa): 269 cells made faster took setup to +12.0 ps
  and one cell made slower kept hold at +5.7 ps, but the stage's routing check
  stopped it: the incremental global route that the round opens had taken the
  wires of the 455 nets of the swapped cells. The swaps now run without it
  (commit d7cf99c).
- Second finish: passed, with setup +12.0 ps and hold +5.7 ps at the flow's
  reading on the final extraction, 0 violators, 0 clock pins over 54 ps at the
  typical corner, no slew or capacitance violator. A probe of the port
  registers on its final database (the slow corner alone) read
  ``u_list_manager.prev_ptr[77]`` at +65.5 ps (limit 62.5 ps), the register
  that the global route stage had left at +47.4 ps; the next were +48.1 ps.
- Third finish: the mode also makes the clock driver of a port register over
  55 ps one step faster in place.

The third finish (commit af3b8c5), from ``6_1_fill.log``:

.. code-block:: text

   ECO: port register u_list_manager.prev_ptr[77] +65.5 ps late at the slow corner alone,
     clock driver clkbuf_leaf_54_u_core_link.clk_centre_regs made BUFx12_ASAP7_75t_SL
   ECO setup round 0: 29 violating endpoints, worst 12.0 ps, 269 cells made faster
   ECO hold round 0: 1 endpoints under 5 ps, worst 5.7 ps, 1 cells made slower
   ECO repaired: worst setup 12.0 ps, worst hold 5.7 ps, 0 setup and 0 hold violators
   eco (final extraction): 0 clock pins over 54 ps at the typical corner;
     worst setup 12.0 ps, worst hold 5.7 ps, 0 setup and 0 hold violators

A probe of the port registers on the final database (slow corner alone) read
``prev_ptr[77]`` at +52.9 ps and the next at +48.1 ps.

6. Sign-off
===========

The three pending rows were removed (commit 90746f1), since the flow's
readings met each class, and ``signoff run signoff/nsu.toml --record -j 12``
ran on F15's GDS (29 min). It ends:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  electrical   25 of 25 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS nsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack  setup/func/SS   +0.012003 ns, patcher_testing/QN to u_patcher.close_lost_id[2]/D
          setup/shift/SS  +0.031054 ns, lst_rsp_ready to _152012_/ENA
          hold/func/FF    +0.005949 ns, u_patcher.list_id[457]/QN to list_id[684]/SI
          hold/func/TT    +0.011112 ns; hold/func/SS +0.009873 ns
   clocks port_skew/func/SS/clk 0.052857 ns (at most 0.0625), prev_ptr[77]/CLK; 0 of 619 over
          port_skew/func/TT/clk 0.049866 ns; slew/func/TT 51.959 ps (at most 60), 0 of 14430 over
   electrical slew/func/SS 0 pins over, worst _114064_/A2 0.2927 ns (at most 0.32)
   routing 0 violations, 0 of 94851 signal nets open, 0 shorts
   ir     drop/VDD 1.3173 % (at most 2.4), drop/VSS 0.72157 %
   power  40.3 mW on the run test=workload, mode func, corner TT

Against F14's sign-off:

==========================  ====================  ====================
Item                        F14 (84cfa20)         F15 (90746f1)
==========================  ====================  ====================
Setup, SS                   -2.2 ps (1)           +12.0 ps
Hold, FF                    -31.2 ps (53)         +5.9 ps
Hold, TT                    -16.5 ps (1)          +11.1 ps
Data slew, SS               5 pins, 0.358 ns      0 pins, 0.293 ns
Port skew, SS               69.1 ps (64 of 619)   52.9 ps (0 of 619)
Clock-pin slew, TT          50.5 ps               52.0 ps
Router violations           0                     0
IR drop, VDD / VSS          1.32% / 0.72%         1.32% / 0.72%
==========================  ====================  ====================

The project's checks on F15's final netlist and database (``make check-final
project-checks``) pass: floorplan and scan target check, scan shift through
all 16 chains, stagger (largest edge 25.50% of 14,420 scan flops), MBIST
with and without an injected fault, four-state reset, SLVT share 4.76% of
94,445 cells.

The shift workload (``signoff run signoff/nsu.toml -D workload=shift --only
power,ir``, commit 0d14dff): 32.11 mW, drop/VDD 0.54843 % and drop/VSS
0.60829 % (4.26 mV), both at ``clkbuf_1_1__f_clk``; power and IR pass. The IR
maps under runs/ were redrawn from both runs (``make ir-maps``).

7. Weaknesses and what was not done
===================================

- The drift margins are measured on one run (F14) and hold for this
  floorplan and tree; a new floorplan, tree or global-route setting needs
  them measured again with ``scripts/drift_probe.tcl``.
- The hold margin on u_link0's clock put hold buffers on its address paths
  that the global route stage then read at -64.2 ps of setup; the routed ECO
  recovered it by threshold voltage. A setup pass after the hold residue at
  global route would have kept it there; it was not written.
- The routed ECO's structural mode (new buffers, moved clock pins) is not
  used: its detailed route worked the whole block in F13 and F14, for a
  reason not found.
- Hold at FF has 5.9 ps at sign-off; a top-level flat timing of the chip may
  read a few ps worse than the block alone.
- The threshold-voltage swaps in the routed ECO were judged by the flow's
  reading and sign-off's; no separate LVS or DRC beyond sign-off's own was
  run for them.
