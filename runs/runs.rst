..
   =============================================================================
   runs.rst : table of implementation runs of nsu
   =============================================================================

########
Run log
########

1. Runs
=======

Each run below started from a clean build folder at the commit named, except
where its record says that it reused the placement of the run before. Up to
global placement, slack is at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks and placement parasitics, read by ``make timing``, and hold is the
unrepaired worst hold slack. From the clock tree on, the figures are the
flow's own at the stage named, with both corners loaded, and the last row
gives sign-off's. Area is the standard-cell area, or its growth over the
placed netlist where a percentage is given.

===  =======  ================  ========  ======  ========  ========  =======  ==========  ==========
Run  Commit   Stage             WNS (ps)  TNS     Hold      Overflow  DRC      Cells       Cell area
===  =======  ================  ========  ======  ========  ========  =======  ==========  ==========
S1   3ece00f  synthesis         n/a       n/a     n/a       n/a       n/a      93,425 (4)  20,755 um2
S2   3ece00f  synthesis         n/a       n/a     n/a       n/a       n/a      84,333 (2)  19,602 um2
P1   4e2d802  global placement  +110.0    0       +33.6     not run   not run  83,944 (2)  10,820 um2
C1   eea4213  clock tree        -945      n/a     n/a       not run   not run  n/a         n/a
C3   eea4213  clock tree        +12.7     n/a     -103.3    not run   not run  n/a         +4.6%
F1   46614b8  global route      -304      n/a     -113.8    0         not run  n/a         +4.7%
F3   b3236fb  clock tree        -66.2     n/a     -63.1     not run   not run  96,792      +4.6%
F3   b3236fb  global route      -96.5     -102    -477.8    0         not run  97,765      n/a
F4   598e1d9  clock tree        -133.8    n/a     +8.0      not run   not run  89,497      +2.2%
F4   598e1d9  global route      +10.2     0       -145.9    0         not run  90,274      n/a
F4   598e1d9  detailed route    not read  n/a     not read  n/a       10,218   n/a         n/a
F5   3760a45  placement         +43.2     0       +8.9      not run   not run  n/a         n/a
F6   3760a45  clock tree        +10.2     n/a     -44.0     not run   not run  90,531      +2.4%
F7   8436e5c  global route      -82.3     n/a     -484.7    0         not run  n/a         n/a
F7   8436e5c  detailed route    not read  n/a     not read  n/a       7,717    n/a         n/a
F8   92a2e85  clock tree        +12.0     n/a     +7.5      not run   not run  n/a         n/a
F8   92a2e85  global route      +8.4      0       -144.3    0         not run  n/a         n/a
F8   92a2e85  detailed route    -44.8     -1634   -136.8    n/a       0        n/a         n/a
F8   2af39fc  sign-off (nsu)    -44.8     n/a     -136.8    n/a       0        90,034      13,053 um2
F9   0104399  ECO, not routed   +0.2      0       +10.0     n/a       stopped  n/a         n/a
F10  59ac1ab  clock tree        +10.6     n/a     +4.8      not run   not run  n/a         n/a
F10  59ac1ab  global route      +39.2     0       -111.8    0         not run  n/a         n/a
F10  59ac1ab  detailed route    -41.6     n/a     -114.7    n/a       2        n/a         n/a
F13  78e2908  clock tree        +10.6     n/a     +4.8      not run   not run  n/a         n/a
F13  78e2908  detailed route    -41.6     n/a     -114.7    n/a       2        n/a         n/a
F13  75f4452  ECO, not routed   n/a       n/a     n/a       n/a       stopped  n/a         n/a
F13  c941615  sign-off (nsu)    -41.6     n/a     -114.7    n/a       1        89,868      13,077 um2
F14  4008a36  clock tree        +12.1     n/a     +9.0      not run   not run  n/a         n/a
F14  10de9a0  global route      +32.7     0       -30.4     0         not run  n/a         n/a
F14  10de9a0  detailed route    -2.2      n/a     -31.2     n/a       0        n/a         n/a
F14  10661b3  ECO, not routed   +19.1     0       +10.1     n/a       stopped  n/a         n/a
F14  84cfa20  sign-off          -2.2      n/a     -31.2     n/a       0        93,725      13,417 um2
F15  264ed2a  global route      -64.2     n/a     +10.0     0         not run  94,445      n/a
F15  264ed2a  detailed route    -59.1     n/a     +3.9      n/a       0        n/a         n/a
F15  af3b8c5  ECO, Vt only      +12.0     0       +5.7      n/a       0        n/a         n/a
F15  90746f1  sign-off          +12.0     n/a     +5.9      n/a       0        94,445      13,471 um2
1.0  aa20b8e  global route      -64.2     n/a     +10.0     0         not run  94,445      n/a
1.0  aa20b8e  detailed route    -59.1     n/a     +3.9      n/a       0        n/a         n/a
1.0  aa20b8e  ECO, Vt only      +12.0     0       +5.7      n/a       0        n/a         n/a
1.0  aa20b8e  sign-off          +12.0     n/a     +5.9      n/a       0        94,445      13,471 um2
1.0  94fdf4f  release sign-off  +12.0     n/a     +5.9      n/a       0        94,445      13,471 um2
E1   93b6eb9  ECO patch         -91.9     n/a     -21.5     n/a       not run  94,733      n/a
E1   93b6eb9  ECO timing        -32.7     n/a     -10.5     n/a       not run  94,763      n/a
E1   93b6eb9  ECO route         not read  n/a     not read  n/a       2,180    n/a         n/a
E1   7dfa700  ECO route pass 1  not read  n/a     not read  n/a       3,385    n/a         n/a
E1   7dfa700  ECO route pass 2  not read  n/a     not read  n/a       487      n/a         n/a
E1   1158383  ECO route pass 1  not read  n/a     not read  n/a       2,912    n/a         n/a
E1   bac2e16  ECO route try A   not read  n/a     not read  n/a       10,460   n/a         n/a
E1   bac2e16  ECO route pass 2  not read  n/a     not read  n/a       10,977   n/a         n/a
E1   697e4a3  ECO route try C   not read  n/a     not read  n/a       stopped  n/a         n/a
E1   697e4a3  ECO route try E   not read  n/a     not read  n/a       stopped  n/a         n/a
E1   697e4a3  ECO route try F   not read  n/a     not read  n/a       2,357    n/a         n/a
F16  74a500f  clock tree        +11.9     n/a     +7.9      not run   not run  n/a         n/a
F16  74a500f  global route      +3.1      n/a     -14.9     0         not run  94,405      n/a
F16  74a500f  detailed route    -1.3      n/a     -12.5     n/a       0        n/a         n/a
F16  74a500f  ECO, Vt only      +19.2     0       -12.5     n/a       0        n/a         n/a
F16  20f685c  sign-off          +19.2     n/a     -38.8     n/a       0        n/a         13,412 um2
F18  9ab53c2  global route      +191.4    n/a     -85.9     0         not run  n/a         n/a
F20  33f296e  global route      +20.9     n/a     +10.0     0         not run  n/a         n/a
F20  33f296e  detailed route    not read  n/a     not read  n/a       73       n/a         n/a
F21  5d24c22  global route      +24.5     n/a     +10.0     0         not run  n/a         n/a
F22  693051a  stopped           not read  n/a     not read  not run   not run  n/a         n/a
F23  cbd5435  clock tree        +11.3     n/a     +9.5      not run   not run  n/a         n/a
F23  cbd5435  global route      stopped   n/a     -64.2     not read  not run  n/a         n/a
F24  d50a82d  clock tree        +11.3     n/a     +9.5      not run   not run  n/a         n/a
F24  d50a82d  global route      not read  n/a     -64.4     not read  not run  n/a         n/a
G2   fd73e47  global route      not read  n/a     -18.0     not read  not run  n/a         n/a
F25  fd73e47  clock tree        +11.1     n/a     +9.3      not run   not run  n/a         n/a
F25  8b446bc  global route      stopped   n/a     -18.0     not read  not run  n/a         n/a
F25  d4351e7  global route      +29.1     n/a     +10.0     0         not run  n/a         n/a
F25  d4351e7  detailed route    not read  n/a     not read  n/a       0        n/a         n/a
F25  d4351e7  ECO, Vt only      +16.0     0       -1.6      n/a       0        n/a         n/a
F25  d4351e7  sign-off          not read  n/a     -1.6      n/a       stopped  n/a         n/a
F25  d59903d  ECO, Vt only      +16.0     0       +0.1      n/a       0        n/a         n/a
F25  d59903d  sign-off          +9.1      n/a     +0.06     n/a       0        82,537      12,979 um2
F26  2f7e9b3  clock tree        +11.1     n/a     +9.9      not run   not run  n/a         n/a
F26  2f7e9b3  global route      -19.4     n/a     -62.7     0         not run  n/a         n/a
F27  de7954f  clock tree        +11.1     n/a     +9.3      not run   not run  n/a         n/a
F27  de7954f  global route      +29.1     n/a     +3.1      0         not run  n/a         n/a
F27  de7954f  detailed route    not read  n/a     not read  n/a       0        n/a         n/a
F27  de7954f  ECO, Vt only      +12.2     0       +1.0      n/a       0        n/a         n/a
F27  de7954f  sign-off          +11.2     n/a     +0.53     n/a       0        82,537      12,979 um2
F28  5f50daa  clock tree        +10.9     n/a     +8.7      not run   not run  n/a         n/a
F28  5f50daa  global route      not read  n/a     -62.6     0         not run  n/a         n/a
F29  d86e449  clock tree        +10.9     n/a     +8.7      not run   not run  n/a         n/a
F29  d86e449  global route      -69.1     n/a     -14.1     0         not run  n/a         n/a
F29  d86e449  detailed route    not read  n/a     not read  n/a       killed   n/a         n/a
G30  a5d99f3  global route      +16.1     n/a     -16.8     0         not run  n/a         n/a
G31  a5d99f3  global route      not read  n/a     not read  not read  not run  n/a         n/a
F30  38db35b  clock tree        +10.9     n/a     +8.7      not run   not run  n/a         n/a
F30  38db35b  global route      +16.1     n/a     -16.8     0         not run  n/a         n/a
F30  38db35b  detailed route    not read  n/a     not read  n/a       0        n/a         n/a
F30  b485b7f  ECO, Vt only      +11.0     0       -0.8      n/a       0        n/a         n/a
F30  b485b7f  sign-off          +11.0     n/a     +0.43     n/a       0        82,410      13,213 um2
===  =======  ================  ========  ======  ========  ========  =======  ==========  ==========

The clock tree rows give the worst slack at the end of the stage, after the
last legalization; repair itself ended at +10.4 ps (F3) and +10.1 ps (F4) of
setup, and the setup misses after legalization were repaired at global route.
F4's detailed route row gives the router's markers after its second pass,
when the run was stopped. F5 is a placement probe of F4's floorplan at a
placement density of 0.52, and its row gives the func mode at placement. F6
is the flow at that density through the clock tree stage, started at the end
of the session: 12,582 of 14,400 shift hops on one leaf, 1,100 hold buffers,
and 18 hold violators left below the 10 ps margin (worst -44.0 ps on the scan
input of ``drift_force[2]``), with the largest legalization move 32.3 um.

F7 is F6 taken on through routing. Its global route detoured the clock nets
through the 20 um channel between the link banks, and 1,868 endpoints missed
hold, the worst by 484.7 ps (``f7_link_channel.rst``); its detailed route was
stopped in the third pass, at 7,717 markers after the second. F8 starts from
the floorplan with a 36 um link channel. Its tree stage inserted 5,900 hold
buffers and left no violator below the 10 ps margin; its global route ended
with 1,448 hold misses (worst -144.3 ps), left to the ECO stage on the routed
database. F8's detailed route took 3 h 0 min at 8 threads (40,838 markers
after the first pass, 7,399 after the second, 0 at the end, 0 antenna
violations, 854,171 um of wire, 35.9 GB peak). Its row gives the ECO stage's
figures from OpenRCX extraction with both corners loaded: 130 setup and 1,069
hold misses. The ECO's repair stopped with RSZ-0074 and is switched off, so
the routed database went to the final report unchanged. A partial sign-off
run on F8's GDS (``f8_signoff_layout.rst``) failed slack (hold -136.8 ps at
FF, setup -228 ps at SS) and electrical (clock-pin slew), and passed
placement, grid, macros, parasitics, corners and routing.

The sign-off row is the complete ``signoff run`` on F8's GDS at commit
2af39fc, with the mode constraints mended (``f9_eco.rst``, section 1): 24
checks pass, and slack, electrical, clocks and ir stay open with their figures
in ``signoff/pending`` (``f8_signoff_complete.rst``). Its slack is the worst
at SS for setup and at FF for hold, over the four modes. F9 is the ECO stage's
repair on F8's routed database (``f9_eco.rst``): its row gives the flow's
reading after the repair, with the changed nets estimated; the detailed route
after it was stopped at 1.6 million violations, 30% into its first pass, and
the repair is switched off. The F7 and F8 global route rows are read in a scratch session with
global-route parasitics and both corners loaded, after the stage's setup
repair.

F10 starts from F8's synthesis with the new grid (M8 and M9 straps of 1.9 um
every 6 um for each net), the repair margins of 20% under the slew and
capacitance limits, and the tree kept in the L (``f10_tree.rst``). Its tree
stage was run four times on one placement (F10a to F10d in that record), and
the row gives F10d, the committed flow: 5,339 hold buffers, 0 violators left.
Its global route needed 9 extra congestion iterations and ended with no
overflow (29.95% of resources). The global route row is read in a scratch
session with global-route parasitics after the stage's setup repair to a
40 ps margin: 927 hold misses, 635 of them on data inputs and 91 on scan
inputs, led by the router's input FIFO (237), ``ref_pos`` of the list manager
(188) and the position banks' write data (173). F8 had 1,448 at -144.3 ps at
the same point. They are left to the ECO on the routed database.
F10's first detailed route (10 threads) was killed by the kernel for want of
memory at 60% of its second pass (1 h 16 min, 38.1 GB peak), while a
clean-checkout CI run and a helper's testbench build ran beside it; its first
pass had ended with 40,113 violations (F8: 40,838). It was started again at 13
threads with nothing heavy beside it, and ended after 2 h 9 min (39.7 GB
peak) with 824,589 um of wire and 1,123,884 vias. Its passes left 40,113,
7,200, 5,615, 184 and 14 violations, and 2 markers stayed to the end: one
metal spacing spot on M5 at (193.49, 94.70) um, reported twice, where the wire
of the arrival pin ``arr_data[14]`` on the notch's south-facing edge meets the
routing obstruction that covers the notch. The obstruction is not drawn in
the GDS, so the spot is a router marker rather than a layout shape; it was not
read by sign-off, and the pin or the obstruction's edge must move by a track.
The finish stage's ECO step read the routed database with OpenRCX
extraction at both corners (repair off): setup -41.6 ps on 8 endpoints (F8:
-44.8 ps on 130), hold -114.7 ps on 673 (F8: -136.8 ps on 1,069), the worst
again the scan input of ``u_walk_control.store[111]``, then the router's input
FIFO; 24 pins over the 0.32 ns slew limit (worst 348.2 ps) and no
capacitance violation. Sign-off's power and IR on F10's GDS (``--only
power,ir``) pass on both workloads: 40.3 mW and 1.32% on VDD, 0.83% on VSS on
the rebuild run; 31.5 mW, 0.48% and 0.58% on shift. The complete sign-off on
F10 had not run at the stop.

F13 is the whole flow from an empty build folder on a replaced machine (F10's
build was lost with the old one), at 13 threads. Its tree stage and routed
database repeat F10's figures: 5,339 hold buffers, +10.6 and +4.8 ps after the
tree, and a detailed route of 1 h 50 min (40.1 GB peak) that left the same 2
markers. At the typical corner, with OpenRCX extraction, 283 register clock
pins are over 60 ps (worst 249.8 ps). The ECO's two rounds (``f13_eco.rst``)
were run three times on the routed database and stopped each time in the
detailed router, which worked the whole block at 25 minutes an iteration and
stopped on DRT-1231; its row gives that. The repair is off again, and F13's
routed database went through the final report unchanged to the complete
sign-off run nsu, whose row gives its figures: 24 checks pass, routing fails
on one marker at ``arr_data[14]``, and slack, clocks and electrical stay open
(``signoff/pending``).

F14 (``f14_route.rst``) runs from the floorplan with the arrival pins drawn
inside the L and F13's routed clock round moved to the global route stage,
followed there by hold repair at a 10 ps margin and data-slew repair 30% under
the limit. The round took the typical-corner clock pins over 54 ps on the
first global routes from 136 (worst 219.4 ps) to 2 (worst 55.2 ps). The
global route row is a probe with global-route parasitics and both corners
loaded: 10 hold misses, worst -30.4 ps, no setup miss. The detailed route
took 2 h 2 min and ended with 0 violations. Its row is the finish stage's
reading with OpenRCX extraction: 56 hold misses, 1 setup miss, 0 clock pins
over 54 ps at the typical corner (worst 50.5 ps). The routed ECO's data round
met every endpoint at the flow's reading (its row), but its detailed route
stopped on DRT-1231 once and then worked the whole block (3,162 violations
after its first iteration) and was stopped; the repair is off, and the routed
database went to the final report unchanged. The sign-off row is the complete
``signoff run`` on F14's GDS: routing passes (0 violations), clock-pin slew at
TT passes (worst 50.5 ps), and slack (setup -2.2 ps on 1 endpoint, hold
-31.2 ps at FF on 53), electrical (5 data pins at SS) and clocks (port skew
69.1 ps on the departure data registers) stay open.

F15 (``f15_route.rst``) reruns the global route stage from F14's tree-stage
database with F14's residue taken to its causes: tie cells moved beside their
gates, the port rule read at the slow corner alone and traced from the scan
ports, margins on 170 capture clock pins from F14's measured drift, slew
repaired again after timing repair, and delay cells for the hold residue. Its
global route row is the stage's own report (hold +10.0 ps; setup -64.2 ps on
20 endpoints behind hold buffers on u_link0's address). The detailed route
took 1 h 52 min and ended with 0 violations; its row is the finish stage's
first reading (0 hold misses, 20 setup misses). The routed ECO in
threshold-voltage mode (no cell added, moved or resized) took setup to
+12.0 ps with 269 faster cells and gave the late port register a faster clock
buffer. The sign-off row is the complete ``signoff run`` on F15's GDS:
SIGNOFF PASS, 28 checks passed.

Run 1.0 (``release_1_0.rst``) is ``make signoff`` from a clean clone of
commit aa20b8e with an empty build folder: 3 h 59 min, 13 of 13 steps
passed. Its stage logs equal F15's line for line, and every figure of its
complete ``signoff run`` equals F15's. The last row is ``signoff run
--release`` on that database at commit 94fdf4f, the release commit: SIGNOFF
PASS, 29 checks passed.

Run E1 (``eco_1_1.rst``) is release 1.1's functional ECO on release 1.0's
final database, with the stages of ``make eco``. Its patch and timing rows
read the start's extraction for the start's nets and the placement estimate
for the patch's nets; their cell counts are the placed cells of the start
with the patch (release 1.0's 94,445, with 302 gates, 27 flops and 3 clock gates added and 44 gates
removed; 30 hold buffers at the timing stage). The route row gives the
router's markers after iteration 0 of the first pass, in a window of 397 by
315 global-route cells (6 min 48 s at 13 threads, 31.2 GB); that try routed
only the 236 changed start nets, since the incremental global route gave the
362 new nets no guides. With the new nets made again inside the global
route (7dfa700), pass 1 routed all 598 nets and left 3,385 markers, and
pass 2 routed the 1,525 nets that they name and left 487, but 1,001 of its
nets had no guides and stayed unrouted, so the stage stopped; every net to
route is now made again (1158383). Run again from there, pass 1 left 2,912
markers with every net routed; pass 2 was running at the stop. The rows of
tries A to F are the route tries of ``eco_1_1.rst`` (section 3, route tries
after commit bac2e16): A and the second pass ran with uncommitted changes on
bac2e16; A's figure is after iteration 0, before its stop on DRT-1231 in
iteration 1; the second pass's figure shows passes of iteration 0 alone
diverging from pass 1's 2,912; C and E stopped on DRT-1231 in iteration 0; F's figure is after its
window's iteration 1, before its stop on DRT-1231 in iteration 2.
The finish and sign-off of E1 were not reached.

Run F16 (``eco_1_1.rst``, section on the fallback) is the issue's fallback
for release 1.1, kept in reserve: the full flow of the new RTL in
``build/nsu`` with release 1.0's floorplan, pin, grid and tree scripts,
from synthesis at commit 60e51bc's RTL. Its floorplan, placement and tree
stages ran at commit f6c4c4f, whose inputs to them equal 74a500f's; its
global route first stopped on a drift-margin pin that the new netlist
lacks, and ran again at 74a500f. Its tree-stage figures compare with F14's
and F15's (+12.1 and +9.0 ps). At global route it ends with setup at +3.1
ps and hold at -14.9 ps after 3,376 hold buffers (F15: -64.2 and +10.0 ps
after 245), and after its port round its port registers reach 66.9 ps off the mean
clock arrival at the slow corner alone (F15: 47.4 ps). Its detailed route ended
with 0 violations in 1 h 36 min (40.9 GB), and the finish stage's
threshold-voltage rounds took setup to +19.2 ps but left hold at -12.5 ps
on 33 endpoints. Its complete sign-off run, in a scratch folder, failed
slack (hold -38.8 ps at FF on ``scan_in[10]`` to ``store[296]/SI``), clocks
(port skew 71.6 ps on ``store[296]``), electrical (322 ps of slew at FF on
one tree net) and record; 26 checks passed.

Runs F18 to F20 are ``make signoff`` in one fresh clone with an empty build
folder (``eco_1_1.rst``, section 8). F18 started at 2aa6648 and read the
route stage's inputs at 9ab53c2; it was stopped after its global route with
hold at -85.9 ps. F19, at 0866cf7, was stopped after its clock round, and
F20 restarted at 33f296e. All three reused the stages up to the tree, whose
inputs did not change. F20's global route put 47 residue delay cells in and
left 0 hold violators at zero margin. Its detailed route was stopped in
iteration 7 with 73 markers, most of them Rect Only on the two tree nets
that its clock round had given wires of double width. F21 is the global
route stage alone in ``build/nsu``, on F16's tree-stage database, with the
slow tree net's driver moved to its sinks instead (working tree of
5d24c22).

F22 was a clean ``make signoff`` of commit 693051a, started on a new machine
whose cache had been lost, and stopped in its tree stage once the RTL mends
of the four faults of that commit were ready. F23 is the clean ``make
signoff`` of the mended RTL (cbd5435) in a fresh clone with an empty build
folder and home. Its tree stage ended at +11.3 ps of setup and +9.5 ps of
hold. In the global route stage's clock round, three port registers under the
main trees that no move could help (``turn_count[9]`` +100.7 ps,
``u_rst_sync_core.stage2`` +132.5 ps, ``op_old[7]`` +49.9 ps at the slow
corner alone) took faster cells on their clock paths up to level-1 and level-2
buffers of those trees, 3 to 10 buffers each. The hold repair then found 1,616
violators at -107.2 ps, and after 680 iterations and 1,868 buffers it stood at
-64.2 ps with a total of -5.9 ns, each iteration taking about 30 s, so the run
was stopped. F24 is the same rebuild with the chain rule stopping below the
first buffer that clocks over 400 registers and macros (commit d50a82d). The
change of the bench's plusargs in ``design.json`` made its synthesis run
again, because that file is an input of the synthesis stamp. F24's global
route stage had the same hold gap (1,730 violators at -107.3 ps), and a probe
on its tree-stage database found the cause in the global routes of group 0's
upper clock nets (``f23_route.rst``). F24 was still in its hold repair when
the session's work was landed, and its row gives the repair's reading after
1,160 iterations.

Try G2 is the tree and global route stages of commit fd73e47 (the four group
gates swapped for ICGx4) on F24's placed database at 6 threads, stopped in
its hold repair at iteration 380. F25 is the clean ``make signoff`` of
commit fd73e47 in a fresh clone with an empty build folder and home. Its
synthesis, floorplan, placement and tree stages ran at fd73e47, its global
route stage first at 8b446bc, stopped in the hold repair at iteration 380
like G2's, and then again at d4351e7 with the hold repair bounded by its
buffer count; the stages before it have the same inputs at the three
commits (``f23_route.rst``, section 4).
F25's detailed route reached 0 violations in 1 h 43 min (39.2 GB at its
peak, 13 threads), and its finish stage's threshold-voltage ECO left setup at
+16.0 ps and hold at -1.6 ps on 5 endpoints at FF. A complete sign-off run on
that database (run record, in the clone's build) was stopped after 33 minutes,
once its slack check had failed on those 5 endpoints (-1.63 ps at FF in
mbist, shift and capture); the 19 other checks that had ended by then had
passed, clocks among them. The clean ``make signoff`` of the clone was stopped
in its sign-off step at the same point; its steps flow to GDS, frozen start,
frozen start digest, supply sources and hand-off views had passed. The
finish stage's ECO now makes the launching register of such a miss one step
slower (commit d59903d), and F25's finish stage ran again at d59903d on a
copy of the clone's build, from its routed database: the 5 launching
registers went from LVT to RVT, and the stage ended at +16.0 ps of setup and
+0.1 ps of hold at its own reading.

F26 is the clean ``make signoff`` of commit 2f7e9b3 in a fresh clone, whose
tree stage removed dead buffers and placed the tree cells again after the
chains, so that no clock driver stood over 30 um from its sinks. That moved
two delay buffers of group 0, ahead of the tree stage's own repair, which
then placed 6,533 hold buffers (F25: 6,511). The global routes changed with
them: before the clock round, the port registers ``u_rst_sync_core.stage2``
and ``turn_count[9]`` stood 132.2 and 101.5 ps late (F25: 86.9 and 46.6 ps),
the hold repair began at 2,545 violators (F25: 801), and the stage ended at
-62.7 ps of hold, -19.4 ps of setup and a worst port register 93.1 ps off
the mean. F26 was stopped in its detailed route. F27 is the clean ``make
signoff`` of commit de7954f, whose tree stage is F25's again, and whose
global route stage moves the two delay buffers after its hold residue
(``grt_pre.tcl``). Its stages up to the hold residue equal F25's line for
line, and the move took the stage's hold reading from +10.0 to +3.1 ps.
F27's detailed route reached 0 violations in 1 h 32 min (38.5 GB), its
finish stage's ECO made 74 cells faster and none slower, and every step of
its ``make signoff`` passed, the complete sign-off among them (release 1.1,
``release_1_1.rst``).

F28 is the clean ``make signoff`` of commit 5f50daa, the seed mend of the
dirty set, whose netlist differs from F27's. Its global route stage's hold
repair began at 2,746 violators, and its row gives the worst hold after the
bounded repair. F28 was stopped when its residue had left 929 violators.
F29 is the clean ``make signoff`` of commit d86e449, whose residue takes
every endpoint in each round; its stages up to the bounded repair equal
F28's. F29's detailed route was killed by the kernel for memory in its
second pass (5,748 violations), because G30 ran beside it. G30 is the global
route stage alone of commit a5d99f3 on a copy of F29's tree-stage database,
at 13 threads, and G31 the same with the second hold repair bounded at 0.6%
of the instances (``runs/f28_route.rst``).

F30 is ``make`` from an empty build folder with the inputs of 38db35b up to
the detailed route and the routed ECO of b485b7f, whose alone rounds read
each corner alone and the functional scan crossing; its ``make signoff``
passed every step (``runs/f30_signoff.rst``). The ECO row's hold is the
flow's reading on two AHB read data registers, which the flow's constraints
time on clk; sign-off's row reads every mode.

The cell counts are the synthesized netlist's, buffers included, with the value
of ``LANES`` in parentheses. The cell area of P1 is the placed standard-cell
area after the floorplan stage removed the synthesis buffers (13,000 cells).

2. P1 per mode
==============

The worst slack of each mode at global placement of run P1 is given below.

=========  ================  ================  ===============
Mode       Setup WNS (ps)    Setup TNS (ps)    Hold WNS (ps)
=========  ================  ================  ===============
func       +110.0            0                 +33.6
mbist      +113.8            0                 +33.6
shift      +188.3            0                 +33.6
capture    +110.0            0                 +33.6
=========  ================  ================  ===============

Records of the runs that decided something are in ``runs/``, one file each.
The flow's own development runs are listed below. They used the working tree
after commit fc79330 with ``LANES`` = 4, and fixed the flow before run P1.

===============  ======================  ========  =======  =======  ========  =====  ===========
Record           Stage                   WNS (ps)  TNS      Hold     Overflow  DRC    Cell area
===============  ======================  ========  =======  =======  ========  =====  ===========
synth-1          synthesis (S1)          n/a       n/a      n/a      n/a       n/a    12,135 um2
floorplan-1      floorplan               n/a       n/a      n/a      n/a       n/a    12,266 um2
place-1          global placement        -36.3     -151.2   +32.6    22.80%    n/a    12,031 um2
constraints-1    checks on place-1       n/a       n/a      n/a      n/a       n/a    n/a
checks-1         checks on bad input     n/a       n/a      n/a      n/a       n/a    n/a
===============  ======================  ========  =======  =======  ========  =====  ===========

