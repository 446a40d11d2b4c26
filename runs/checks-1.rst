=====================================
checks-1: the flow's checks on bad input
=====================================

1. Run
======

Both of the project's own checks were run on inputs spoiled on purpose, to
see each fail. The spoiled files were made in the build folder and are not
kept.

2. Floorplan target check
=========================

The placed database of place-1's fix was copied with three faults: L1 moved 20 um
up into the notch, Q0 turned from MY to R0, and ``upd_valid`` moved to the
south edge. ``scripts/check_floorplan.tcl`` failed on each.

.. code-block:: text

   FAIL  u_link1.u_macro lies outside the L-shaped core
   FAIL  u_list0.u_macro is R0, target MY
   FAIL  pin upd_valid at (59.99, 0.00) is not on the west edge
   check_floorplan: 3 failed

A copy of ``flow/config.mk`` with ``MAX_ROUTING_LAYER = M8`` failed as well.

.. code-block:: text

   FAIL  setting MAX_ROUTING_LAYER is M8, target M7
   check_floorplan: 1 failed

On real input it failed once too, on the cells in the notch of place-1.

3. Constraint, macro and supply check
=====================================

``flow/check.tcl`` was run with ``nsu_func.sdc`` plus one line that names a
cell that does not exist, and with the spoiled database of section 2.

.. code-block:: text

   nsu check: nsu_bad.sdc matches nothing: get_cells u_test_clocks.u_fab_mux.u_nomux
   nsu check nsu_bad.sdc: 1 problems

.. code-block:: text

   nsu check: u_link1.u_macro is PLACED, not fixed
   nsu check: u_link1.u_macro reaches into the notch
   nsu check: u_list0.u_macro is PLACED, not fixed
   nsu check: u_list0.u_macro overlaps u_list2.u_macro

A third copy, with the VDD pin of one cell taken off its net, failed too.

.. code-block:: text

   nsu check: _092286_/VDD is not on a POWER net
   nsu check nsu_flow.sdc: 1 problems

4. Not checked
==============

The scan chains and the 27% group share are not checked yet, because the
database holds no scan flops. The check says so in a note.
