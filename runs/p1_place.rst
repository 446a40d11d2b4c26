..
   =============================================================================
   p1_place.rst : first placement of the full RTL
   =============================================================================

####################################
Run P1: first placement of the RTL
####################################

1. Result
=========

Commit 4e2d802 was taken from a clean checkout through synthesis, floorplan,
power grid and global placement on eight threads in 17 minutes, together with
``signoff run --early`` and the floorplan target check. The placed layout is
``runs/placed.png``.

.. code-block:: text

   ok    starting utilization 54.1% (cells 11109 um2, macros 8818 um2, core 36837 um2)
   ok    outline 271.51 by 180.90 um, 1.50:1
   ok    placed utilization 53.3% (cells 10820 um2, macros 8818 um2)
   mode func setup_wns_ps 110.0 setup_tns_ps 0.0 hold_wns_ps 33.6
   PASS  sdc          43 of 43 items passed

The worst setup path in func runs inside the front end, from
``u_core_link.u_frontend.relook_data`` to ``u_core_link.u_frontend.f1_flit[71]``,
with 110 ps of slack.

2. Diagnosis and fix before this run
====================================

The first early run on a placed database failed the sdc check in every mode,
because the test-status ports, the clocks and resets, and the functional ports
in test modes had no budget entry in the sign-off configuration. The entries
were added with their reasons (the same budgets on the core clock in shift,
half the period of the fabric registers' clock for AHB in test modes), and the
check then passed.

============================  =========  =========
Figure                        Before     After
============================  =========  =========
early sdc items passed        28 of 43   43 of 43
============================  =========  =========

3. Not checked
==============

The slack is read with ideal clocks and estimated parasitics. No clock tree,
routing, scan insertion or hold repair has been run, so the figures do not
predict sign-off. The outline is 271.5 um by 180.9 um, against the plan's
240 um by 160 um, because the cell area is 11,109 um2 after buffer removal.

4. Further figures
==================

The figures below come from the same placed database (``make timing``, a
query of the link banks, and the placement logs).

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Pointer loop, ``rd_out`` to           +628 ps setup slack in func
``addr_in`` of L0 and L1
Placed standard cells                 79,707, of them 4.9% SLVT
Legalization                          largest move 15.8 um, wire length +5%
Global placement routing estimate     22.69% of tiles overflowed, congestion 1.139
``make check``                        0 problems in the flow SDC and four modes
Run time of ``make place``            14 min 31 s, global placement 5 min 20 s
====================================  ==========================================

ORFS's own report gives 41% utilization, because it counts the whole bounding
box of the L as core. The routing estimate is high, so global routing may need
channel blockages or layer adjustments.
