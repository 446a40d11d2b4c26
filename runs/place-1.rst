=====================================
place-1: cells in the notch
=====================================

1. Run
======

The first placement ran through global placement and ``repair_design``
(``3_4_place_resized.odb``) on the floorplan of floorplan-1, with a hard
placement blockage and routing obstructions over the notch. ``make check``
passed, but the floorplan target check failed.

.. code-block:: text

   ok    no row in the notch
   FAIL  59 instances stand in the notch
   check_floorplan: 1 failed

2. Diagnosis
============

The global placer spreads cells over the bounding box of the die and keeps
no cell out of the notch, although the notch has no rows and carries a
placement blockage. The 59 cells were port and repair buffers and inverters
near the notch edges, some up to 60 um inside it (for example ``_111178_`` at
(204.3, 101.5) um). Global placement also reported heavy routing demand.

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 466.9801
   [INFO GPL-0042] Number of overflowed tiles: 36988 (22.80%)
   [INFO GPL-1005] Routability final weighted congestion: 1.1440

3. Fix
======

The ``place`` target now ends with detailed placement (``3_place.odb``), which
legalizes every cell into the rows and so out of the notch. The largest move
was 41.6 um and the wire length grew by 4%.

4. Before and after
===================

The table below compares the two databases.

==============================  ==================  ==================
Figure                          place-1 (3_4)       after (3_place)
==============================  ==================  ==================
Instances in the notch          59                  0
Placement legal                 no                  yes (DPL: 0 failures)
Setup WNS, func, SS (ps)        -36.3               -36.6
Setup TNS, func, SS (ps)        -151.2              -161.0
==============================  ==================  ==================

The routing demand of section 2 is unchanged and is not checked before
routing. It is the first thing to watch at global routing.
