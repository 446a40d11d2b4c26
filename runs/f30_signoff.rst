..
   =============================================================================
   f30_signoff.rst : run F30, the seed mend's layout signed off
   =============================================================================

###############################################
F30: the seed mend's layout through sign-off
###############################################

1. What was run
===============

F30 is ``make`` from an empty build folder in the main checkout, at 13
threads: the stages up to the detailed route with the inputs of commit
38db35b, and the finish stage with the routed ECO of commit b485b7f (the
stages before it have the same inputs at both commits). ``make signoff`` was
then run at commit b485b7f in the same build folder; it found the flow's
stages up to date by their input digests and ran the rest.

=============================  ===============================================
Stage                          Result
=============================  ===============================================
Tree                           setup +10.9 ps, hold +8.7 ps (F28's figures)
Global route (1 h 9 min)       3,310 residue cells, 96 hold violators left
                               after the bounded remainder; setup +16.1 ps,
                               hold -16.8 ps, 0 overflow (G30's figures)
Detailed route (2 h 7 min)     0 violations, 38.9 GB peak
Routed ECO, main session       routed: setup +11.0 ps, hold -11.2 ps, 28
                               hold violators; 173 cells faster, 30 slower,
                               17 launching registers slower, one port
                               register's clock buffer faster
Routed ECO, alone rounds       round 0: 20 hold and 1 setup endpoints under
                               the margins, 29 cells swapped (11 capturing
                               registers among them); round 1: 4 hold
                               endpoints under 3 ps, none can change
Final report (flow)            setup +11.0 ps, hold -0.8 ps at the flow's
                               reading on 2 endpoints (``ahb_hrdata[25]``
                               and ``[27]``, timed on clk in the flow's
                               constraints)
=============================  ===============================================

2. The misses of 38db35b
========================

Sign-off of 38db35b read setup -15.2 ps at SS in func from ``scan_in[0]`` to
``u_cdc_status.staging[182]/SI`` and hold -2.7 ps at FF in func and mbist
from ``sts_centers[12]`` to ``u_cdc_status.g_hold.hold[100]/D``.

- The first register of chain 0 is a fabric register. In the functional mode
  ``scan_in`` crosses to ``fab_clk`` under the crossings' one-period bound
  with an input delay of 250 ps; the flow's constraints cut ``scan_in`` from
  ``fab_clk``, so no stage sees that bound. Read with the bound on F30's
  global route database (probe, slow corner alone, global routes), the path
  missed by 73.7 ps, after the residue had put an HB3 and an HB1 on it.
  The routed ECO's scan-crossing session read it at -0.8 ps after the main
  session's setup swaps, and its path cells went one flavour faster.
- The alone session at FF read ``g_hold.hold[100]/D`` at -2.7 ps and
  ``hold[99]/D`` at -0.1 ps, sign-off's figures, while the launching
  register and every cell of both paths were already RVT. A probe on the
  routed database read ``hold[100]/D`` at +0.4 ps with its capturing SDFHx1
  in RVT (hold time 4.4 ps in LVT), and the ECO now takes the capturing
  register's best flavour in that case.

3. Sign-off
===========

``make signoff`` at b485b7f: every step passed. ``signoff run
signoff/nsu.toml --record`` printed ``SIGNOFF PASS nsu: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`` and wrote
``runs/signoff.csv``.

.. code-block:: text

   hold/func/FF     0.000433 ns  sts_centers[12]$_SDFF_PP0_/QN to u_cdc_status.g_hold.hold[100]$_SDFF_PP0_/D
   hold/shift/FF    0.003813 ns  u_core_list.u_patcher.list_id[344]$_DFF_P_/QN to u_core_list.u_patcher.list_id[107]$_DFF_P_/SI
   setup/func/SS    0.018795 ns  u_core_list.u_patcher.write_pending$_SDFFCE_PP0P_/QN to list_wdata[126]$_SDFF_PP0_/D
   setup/mbist/SS   0.011038 ns  u_mbist.element[0]$_SDFFCE_PP0P_/QN to u_list0.u_macro/wd_in[37]
   port_skew/func/SS/clk  0.061515 ns (at most 0.0625)  u_core_link.u_list_manager.lreq_step[0]
   ir drop/VDD      1.3224 %, ir drop/VSS 0.81129 %; power 39.62 mW (rebuild workload, TT)
   routing          0 violations, 0 opens, 0 shorts; drc 258 rules, clean

The other steps of ``make signoff`` passed too (15 of 15, 1 h 19 min):
the shift workload read VDD 0.57% (3.99 mV), VSS 0.68% and 31.39 mW; scan
shift through all 16 chains gave 0 mismatches; stagger, MBIST, four-state
reset, ``make check-final`` and ``make check-clock-tree`` passed; the SLVT
share is 5.85% of 93,121 standard cells.

4. Weaknesses
=============

- Hold at FF stands at +0.43 ps (func, mbist, capture) and port skew at
  61.5 ps of the 62.5 ps allowed at SS. Both are inside the limits by less
  than a picosecond.
- The flow's constraints still cut ``scan_in`` from ``fab_clk``, so the
  global route stage's residue can put delay cells on the functional scan
  crossing; only the routed ECO reads that bound.
- A capturing register's new flavour is guarded for setup at the endpoint
  and its outputs, not for the hold of the paths that it launches; the
  alone session of the next round reads those.
- After the alone rounds the main session read a worst setup of -1377.3 ps
  with no setup violator counted, and the session after fill and extraction
  read +11.0 ps. The cause was not found.
