..
   =============================================================================
   f9_eco.rst : mode constraints and the ECO on run F8's routed database
   =============================================================================

############################################################
Run F9: constraints and the ECO on run F8's routed database
############################################################

Run F9 is not a new layout. It is the work of one session on run F8's routed
database (``5_route.odb``, 0 detailed-route markers): three constraint faults
that F8's partial sign-off run showed, and the ECO stage of the finish step
(``flow/eco.tcl``). The constraint fixes landed. The ECO repair met every
setup and hold endpoint at the flow's reading, but its detailed route did not
converge and was stopped twice, so the repair stays switched off and F8's
routed database goes to the final report unchanged.

1. Constraint faults
====================

Three of F8's slack failures came from the mode constraints, not from the
layout. Each was read in the sign-off command's own path reports.

Func mode, setup at SS, -228 ps from ``scan_in[0]`` to the scan input of
``u_cdc_status.staging[147]``. The first register of chains 0 to 3 is a fabric
register, so in func mode scan_in crosses to fab_clk under the one-period
bound of every crossing (``set_max_delay -ignore_clock_latency 1250``). The
bound drops the clock latency but keeps the input delay, which counts from the
core clock's mean arrival (0.644 ns) and was half the period (0.625 ns), so
0.6 ns was left for the input buffer and six hold buffers (0.19 ns).

Shift and capture modes, setup at SS, -549 ps from ``rst_n`` on 12,334
endpoints (shift) and -519 ps (capture). With the synchronizers bypassed the
resets feed every register's synchronous reset. The two modes gave the resets
an input delay of 0 at the core clock's mean arrival as well as the
functional bound from the pin, so the reset tree had 0.56 ns of the period
instead of 1.25 ns. Its paths take 1.079 ns at SS.

Fixes, in ``constraints/`` and ``signoff/nsu.toml``:

- Shift and capture: the resets are bounded from the pin as in func and mbist,
  with no input delay (``set_max_delay -ignore_clock_latency 1250``, no hold
  check).
- Func: scan_in keeps the crossing bound, and its input budget is a fifth of
  the period (0.25 ns) instead of half, with its own ``[[timing.port]]`` entry.
  The scan inputs are static in func mode.

Two earlier tries failed and are kept here. Run sdc9 timed the resets as
clocked inputs on clk in shift and capture, and cut scan_in to fab_clk by a
false path in func. Its slack run on F8's GDS gave func setup -44.8 ps (the
worst now a real path) and shift-mode reset paths -49 ps on 57 endpoints. The
early run early10 then failed ``constrained`` (the false path removes the
crossing's bound; a clocked reset with its hold cut) and ``sdc`` (no port
budget for the clocked resets). A fabric-period bound of 2 ns for scan_in
broke the specification's limit on set_max_delay (at most 1.25 ns). Run
early11 on F8's placed database, with the fixes above, passed sdc (43 of 43),
constrained (33 of 33) and exceptions (3 of 3).

2. Clock and data slew
======================

F8's partial sign-off run found 349 pins over the 0.32 ns slew limit at SS.
A scratch session on the routed database with F8's OpenRCX extraction
grouped them by net: 68 are clock pins on 10 clock nets, and the rest are
data pins on nets with long wires around the inner corner of the L. The
worst clock nets are the four leaves of one gated branch. The tree builder
set their buffers at tap points in the notch, and the legalizer moved them out
of it: ``clkbuf_3_7__f__082342_`` stands at (211.3, 90.7) um and drives
registers at (126..137, 114..130) um through 41.6 fF of wire.

The ECO stage now inserts a clock repeater halfway along the path from the
driver of each such net to its slow sinks (``nsu::eco_clock_repeaters``,
sinks over 250 ps at the slow corner), and runs ``repair_design`` with a 10%
slew and capacitance margin. On F8's database this placed 15 repeaters and
found 237 slew violations, mended with 133 buffers and 7 resized cells.

3. Repair on the routed database
================================

Tests ran in scratch sessions on F8's routed database at 4 threads, with the
extraction replaced by F8's SPEF and the detailed router stubbed:

=====================================  ===============================================
Test                                   Result
=====================================  ===============================================
setup repair, placement estimates      RSZ-0074 again, in the buffering move
for changed nets
setup repair without buffering         no step in 17 minutes (stopped)
(``-skip_buffering``)
hold repair alone, HB cells freed      1,653 endpoints; 1,422 s; 0 hold violators at
                                       the 10 ps margin, setup -61.1 ps on 21
=====================================  ===============================================

Setup is therefore repaired by threshold voltage in place
(``nsu::eco_vt_setup``): each cell on the worst path of a violating endpoint
goes one step faster (R to L, L to SL). The flavours share a footprint, so the
cell keeps its place and its wires. For the repair only, the resets are
bounded to 1.05 ns instead of 1.25 ns.

The finish stage then ran on F8's routed database at 8 threads:

.. code-block:: text

   [INFO FLW-0940] ECO routed: worst setup -44.8 ps, worst hold -136.8 ps, 130 setup and 1069 hold violators
   [INFO FLW-0948] ECO: 15 clock repeaters
   [INFO RSZ-0038] Inserted 133 buffers in 237 nets.
   [INFO FLW-0949] ECO setup round 0: 127 violating endpoints, worst 0.2 ps, 257 cells made faster
   [INFO RSZ-0046] Found 1652 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1547 hold buffers.
   [INFO FLW-0945] ECO repair took 114 s
   [INFO FLW-0940] ECO repaired: worst setup 0.2 ps, worst hold 10.0 ps, 0 setup and 0 hold violators
   [INFO FLW-0941] ECO: 1702 new, moved or resized cells on 3372 nets

These are the flow's figures, with the changed nets estimated, not extracted.

4. Detailed route after the repair
==================================

The wires of the 3,372 changed nets were destroyed and the nets routed again
globally. The detailed router then counted far more violations in its first
pass than F8's route from scratch did:

.. code-block:: text

   F8, from scratch:   Completing 30% with 9186 violations.      elapsed 00:04:55, 23,059 MB
   F9, first finish:   Completing 30% with 1622167 violations.   elapsed 00:11:05, 41,403 MB
   F9, second finish:  Completing 30% with 1622307 violations.   elapsed 00:11:42, 40,877 MB

The first finish was stopped there, with 43 of 47 GB of memory in use. For
the second, the guides of the 87,838 unchanged routed nets were cleared, so
that only the 3,372 changed nets kept theirs (the router's guide query fell
from 253,702 to 10,628 shapes on M1). The count at 30% was the same to within
140, so the guides are not the cause. The violations were not read: the
router writes its report only at the end of a pass.

A lead: the router's own check (``drt::check_drc_cmd``) on F8's unchanged
routed database, in one window of 20 x 20 um at (100..120, 20..40) um, found
27 violations (17 end-of-line keep-out, 4 metal spacing, 3 end-of-line
spacing, 2 corner spacing, 1 minimum width, on M2 and M3), although the route
ended with 0 markers. The router's reading of the routed database thus
differs from its state at the end of routing, but only slightly: the router
run on F8's unchanged routed database (fillers removed, one pass, 6 threads,
scratch session) counted 825 violations at 30% of its first pass (13 min 47 s,
31 GB), against 1.6 million after the ECO. The explosion therefore comes from
the ECO's changes. The stage calls ``global_connect`` only after the detailed
route and the fill, so the supply pins of the 1,702 new and moved cells were
unconnected when the router ran; that is the first thing to change. Not yet
tried: ``global_connect`` before the detailed route, and a pass limit of one
with its report on the changed database.

The repair is switched off again (``NSU_ECO_REPAIR = 0``), and the finish
stage reruns F8's final report from the same routed database.

5. Supplies before the route (probe F11)
========================================

``eco.tcl`` now runs ``global_connect`` right after the legalization of the
new and moved cells, before the guides are written and the router runs. The
probe repeated the repair on F8's routed database in a scratch session, with
extraction replaced by F8's ECO SPEF and the router limited to one pass at 6
threads:

.. code-block:: text

   F9, first finish:    Completing 30% with 1622167 violations.   elapsed 00:11:05, 41,403 MB
   F11, supplies first: Completing 10% with 0 violations.         elapsed 00:04:52, 17,620 MB
                        Completing 20% with 0 violations.         elapsed 00:12:15, 28,761 MB
                        Completing 30% with 3825 violations.      elapsed 00:15:04, 33,346 MB

The count at 30% fell from 1.6 million to 3,825, against 825 for the
unchanged database, so the unconnected supply pins were the cause. The probe
was stopped 17 minutes after its 30% mark, still short of 40%, to free the
memory for run F10's detailed route, so the count after the pass and the
time to converge were not measured. The repair stays off until it is.

6. Open
=======

- Hold after routing stays as in F8 (1,069 endpoints at the flow's reading).
- The ECO's detailed route with the supplies connected: a full run to
  convergence, with its markers and time, on run F10's routed database.
- The tree buffers in the notch are mended at the tree stage in run F10
  (``f10_tree.rst``).
