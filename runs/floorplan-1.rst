=====================================
floorplan-1: macro placement on track
=====================================

1. Run
======

The first floorplans of the RTL of synth-1 set the outline from the measured
area and placed the eleven macros with ``place_macro`` from the positions of
``flow/macros.tcl``. The outline came out as below.

.. code-block:: text

   nsu outline (from area): cells 12266.5 um2, macros 8818.1 um2
   nsu outline: core 279.396 x 185.760 um, L area 38925.5 um2, die 281.556 x 187.920 um

The die is drawn as a rectilinear polygon. OpenROAD cuts the rows to it
(``IFP-0997 Completed polygon-aware row generation using 6 vertices``), and
pdngen clips the straps to it, so no rectangular stand-in was needed.

2. Failures
===========

The macro step stopped three times, as listed below.

.. code-block:: text

   [ERROR MPL-0041] Couldn't place u_list1.u_macro. Found overlap with other macros: u_list2.u_macro.
   [ERROR ODB-0359] Attempt to change the origin of LOCKED instance u_pos1.u_macro
   [ERROR MPL-0041] Couldn't place u_pos0.u_macro. Found overlap with other macros: u_pos1.u_macro.

``place_macro`` snaps each macro so that its pins land on the routing tracks,
by up to half a track pitch either way. Banks placed back to back at their
nominal positions then overlapped, and a bank flush with the north edge or
the notch edge was pushed 24 nm past it (found by ``make check`` as
``u_link1.u_macro reaches into the notch``).

3. Fix
======

Each bank is now placed from the snapped box of its neighbour, with 1 um
between backs. A bank that still crosses the north edge or the notch is
unplaced and placed again one snap step lower. The PDN step had also stopped
on rows in the 1.4 um gap between Q3 and L0 that no M5 strap reached
(``PDN-0179 Unable to repair all channels``). The rows now keep 2 um from every
macro (``MACRO_ROWS_HALO_X`` and ``_Y``), so no row is left in such a gap.

4. Result
=========

The table below gives the placed banks of the floorplan that followed.

==========  ======  ======================  ====================================
Bank        Orient  Lower left (um)         Pins face
==========  ======  ======================  ====================================
Q0          MY      (1.08, 11.38)           east, 11 um channel with Q2
Q2          R0      (28.80, 11.38)          west
Q1          MY      (46.52, 11.38)          east, 11 um channel with Q3
Q3          R0      (74.24, 11.38)          west
P0, P1      MY      (1.08, 142.61/165.17)   east, 14 um channel with P2 and P3
P2, P3      R0      (31.80, 142.61/165.17)  west
L0          MY      (114.06, 51.98)         east, 20 um channel with L1
L1          R0      (150.78, 51.89)         west
H           MY      (122.42, 94.99)         east, upper part of the same channel
==========  ======  ======================  ====================================

``scripts/check_floorplan.tcl`` passed on it (starting utilization 54.2%,
outline 1.50:1).
