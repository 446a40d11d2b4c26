..
   =============================================================================
   eco_1_1.rst : functional ECO of release 1.1 on release 1.0
   =============================================================================

####################################################
Run E1: functional ECO of release 1.1 on release 1.0
####################################################

Release 1.1 fixes review rows V5 and V8 and finding 2 of the review of those
fixes (*Oarfish-NSU Design Review*, sections 5 and 6) in the RTL, and carries
the change into release 1.0's signed-off layout as a functional ECO. The
stages are scripted in ``flow/eco.mk`` and run by ``make eco``. This record
gives each stage's figures from run E1, made on the working tree of the
commits named, at the flow's 13 threads.

1. Stages
=========

The stages and their inputs are listed below.

==========================  ====================================  ==============================================
Stage                       Script                                Input and output
==========================  ====================================  ==============================================
Start                       release 1.0's own Makefile            ``git archive`` of commit 94fdf4f, built to
                                                                  ``build/release-1.0``; ``make check-start``
                                                                  compares the placed, tree-stage and final
                                                                  databases and the GDS with release 1.0's
                                                                  digests
Synthesis                   ``flow/synth.tcl``                    the new RTL, ``build/nsu``
Patch                       ``scripts/eco_diff.py``,              the new netlist against the start's final
                            ``flow/eco_patch.tcl``,               netlist; ``5_0_patch.odb``
                            ``scripts/eco_check.py``
Timing of the patch         ``flow/eco_timing.tcl``               the patch's own cells sized with every start
                                                                  cell held; ``5_0_timed.odb``
Route                       ``flow/eco_route.tcl``                the patch's nets, in a window; ``5_route.odb``
Finish                      the flow's finish stage               fill, extraction, the routed threshold-voltage
                            (``flow/eco.tcl``)                    ECO, final report and GDS; ``6_final.*``
==========================  ====================================  ==============================================

2. Patch
========

No tool computes a functional patch, and flat synthesis renames and
restructures every gate when the RTL changes: a patch taken gate by gate from
the new netlist's structure held 54,102 gates on a one-register test change.
The patch is therefore found by function. Both netlists are simulated on the
same patterns (24,576 bits a net, in blocks that are uniform, mostly 0 or
mostly 1 for every bit of a register at once), with registers, macro outputs
and input ports as shared leaves, and a new net is taken from the start
where a start net shows the same pattern and depends on the same leaves.
Where a new net changes function (it depends on a new register), its old
counterpart in the start takes the new logic on its loads (rectification),
by one two-input gate where the new function is the old one ANDed or ORed
with a new signal. A rectification that would close a combinational loop is
dropped and the patch found again. The link select of the pointer loop, a
kept module, is taken from the start by name and never changed inside, so
the loop gains no gate and the fetched pointer's nets gain no load.

Every patch is screened by simulating the patched database's netlist against
the new netlist on three fresh sets of patterns (``scripts/eco_check.py``),
and proved by sign-off's equivalence check against the new netlist. The
screen was seen to fail on a bad patch: a match that held only on the
patterns of the search left 11 registers different (three seeds of 12,288
patterns), and a later one left ``relook_data`` different on two of three
seeds; sign-off's equivalence check failed both.

The patch of run E1 is given below. The new netlist is ``1_2_yosys.v`` of
the flow's synthesis at commit 60e51bc's RTL (84,230 cells); the start is
release 1.0's final netlist and database.

=========================================  ==========================================
Item                                       Run E1
=========================================  ==========================================
Gates added                                302
Registers added                            27 (``turn_count``, ``yield_count``,
                                           ``walker_turn``, ``lookup_yield``,
                                           ``f3_centre``, ``f3s_centre``,
                                           ``f4_centre``), as SDFH scan flops
Clock gates added                          3
Start nets rectified                       47 in 3 rounds, 20 of them by one gate;
                                           151 loads moved to the new logic
Sink pins and ports rewired                0 and 0
Start registers reclocked or removed       0 and 0
Start gates removed                        44, without loads after the
                                           rectification (``signoff/frozen.toml``)
Cells placed                               332, largest legalization move 4.6 um
Clock of the new registers                 nearest leaf of the start's tree,
                                           1.4 to 16.5 um from its driver, or the
                                           new clock gate's output
Scan                                       the 27 new flops join chains 7, 9 and
                                           10 of their region's group; groups
                                           3,669, 3,504, 3,701 and 3,573 of 14,447
                                           scan flops (largest 25.62%, limit 27%)
Nets to route after the patch              568
Simulation screen (``eco_check.py``)       14,453 registers, macro inputs and
                                           output ports on 3 sets of 24,576 fresh
                                           patterns: 0 differ
=========================================  ==========================================

The patch stage runs in about 8 minutes: 3 for the search, 2 for the edits
and 3 for the screen.

The link bank address path, the requirements' known risk, was counted by
``scripts/link_depth.py`` in three netlists. From the fetched pointer (a link
macro's read data) to a link macro's address or enable it holds 5 logic
gates in release 1.0's synthesized netlist, in the new RTL's and in the
patched netlist (``patched.v``), where the patch's AO21 ``eco_151656``
takes the place of the old gate after the kept select's enable output. The
deepest control path into those pins has 12 logic gates in release 1.0's
netlist and 13 in the new RTL's and the patched one. Release 1.0's final
database reads +108.1 ps of setup into those pins at SS (``make
link-slack``, worst from ``dep_push_flit[0]`` to ``u_link0``).

3. Router
=========

The router probe (``runs/router_probe.rst``) found why the structural ECO of
runs F13 and F14 routed the whole block, and the route stage follows its
procedure: only the patch's nets keep guides, the untouched clock nets lose
their non-default rule for the route, the router works in a window around
the patch's guides, and nets named in the markers of one pass are routed
again in the next.

Run E1's first pass took 598 nets: the patch stage's 568, those of the
patch cells and the nets without wires (the hold buffers'). Guides were
cleared on the other 94,573 nets and the rule taken off 754 untouched clock
nets. The window came to (54.1, 7.4) to (280.4, 187.0) um, 397 by 315
global-route cells, which is most of the die, not the patch's region.

================================  ==========================================
Item                              Run E1, first pass, first try
================================  ==========================================
Pin access and setup              about 4 minutes
Iteration 0                       6 min 48 s at 13 threads, 31.2 GB peak,
                                  2,180 markers: 1,109 shorts (581 on M2,
                                  323 on M3, 142 on M4), 535 EOL keep-out,
                                  169 recheck, 134 metal spacing, 126 cut
                                  spacing, 107 EOL
Iteration 1                       20% after 1 min 15 s; in the first run
                                  the route was stopped there by hand, and
                                  in the second (same figures to this point)
                                  the router stopped with DRT-1231 on three
                                  pins of untouched nets
                                  (``f3_flit[52]/D``, ``sum_xy[13]/SE`` and
                                  ``drift_id[38]/SI`` in the front end),
                                  whose nets join the next try; the second
                                  try (2,187 markers after iteration 0)
                                  stopped the same way on two other pins
                                  (``total_q[31]/SE`` of a list lane,
                                  ``ahb_hrdata[23]/D``)
================================  ==========================================

Those first tries routed only part of the patch. The pass that ended
after iteration 0 stopped at the stage's own check: ``design_is_routed``
found 362 nets unrouted, every one a new net of the patch (the 332 patch
cells' and the 30 hold buffers' outputs). A probe of the stage up to the
guides read guides on all 236 changed start nets and on none of the 362
new nets: the incremental global route takes only the nets that change
inside its window, and a net without a wire does not change when it is
named. The 2,180 and 2,187 markers above therefore come from the changed
start nets alone. The stage now makes each net without a wire again inside
the window, under its own name, and the same probe then read guides on all
598 nets.

With the new nets routed, the passes read as below (each pass ends after
iteration 0; the next routes every net that the markers name).

=====  ==========  ======================  ===========  ==============  ==========
Pass   Nets        Window (cells)          Route time   Markers         Peak
=====  ==========  ======================  ===========  ==============  ==========
1      598         397 by 315              540 s        3,385           31.8 GB
2      1,525       397 by 315              519 s        487             30.7 GB
=====  ==========  ======================  ===========  ==============  ==========

Pass 1's 3,385 markers were 1,577 shorts (788 on M2, 413 on M3, 261 on M4),
938 EOL keep-out, 226 metal spacing, 239 recheck, 210 EOL, 194 cut spacing
and one corner spacing. They name 1,527 nets, which pass 2 routes
(1,525 found, 17 of them clock nets that keep their rule).

Pass 2 cut the markers from 3,385 to 487 (137 shorts, 96 EOL keep-out,
184 recheck, 30 metal spacing, 21 EOL and 19 cut spacing), but the stage's own check then found 1,001 nets unrouted,
and the stage stopped. A probe of pass 2 up to the guides, on pass 1's
database and its marker list, read guides on 451 of the 1,525 nets and on
none of the other 1,074, among them the unrouted ones: the incremental
global route had left them out although their wires were destroyed inside
its window. The stage now makes every net to route again inside the
window, with its pins, ports, type and rule, as it did for the new nets.
The probe's reading after that change is given below. The route was then
run again from pass 1 at commit 1158383: pass 1 routed its 598 nets in a
window of 397 by 317 cells in 628 s, passed the stage's check that every
net is routed, and left 2,912 markers; pass 2 was running at the stop.

.. code-block:: text

   before: PROBE touched nets with guides 451, without 1074
   [INFO FLW-1048] ECO route: 1525 nets made again for the global route
   after:  PROBE touched nets with guides 1525, without 0

The window is wide because a few touched nets span the die. The pins of the
581 nets that the patch stage names (read on ``5_0_timed.odb``) span more
than 50 um (half perimeter) on 23 nets and more than 20 um on 148. The
widest are the core reset's inverted net ``_024207_`` (18 pins, 146.7 by
50.8 um, driven by an INVx8 at its root), ``_024206_`` (7 pins, 69.4 by
101.0 um) and ``_024203_`` (22 pins, 55.9 by 90.2 um). The new registers'
resets and enables joined those nets at their roots: the patch takes, of
several start nets with one function, the one behind the fewest buffers,
which mended the setup of ``f1_flit`` (section 4) but joins a load far from
its leaf buffer to a net that spans the block, and the router then routes
the whole net again.

The picture below (``make eco-picture``, ``scripts/eco_dump.tcl`` and
``scripts/eco_picture.py`` on ``5_0_timed.odb``) shows every patch cell in
the core link logic east of the position macros, between x 180 and 235 um
and y 40 and 95 um, and the pin boxes of the ten widest patch nets reaching
to x 59 and y 183 um. The box of all the patch nets' pins, (59.4, 13.1) to
(277.5, 183.2) um, is the route window with its margin.

.. image:: eco_1_1_patch.png
   :alt: Run E1's patch cells and its ten widest nets over the L

In iteration 1 the router rips up untouched nets named in iteration 0's
markers (shorts against the new wires) and then finds that their pins have
no access points. The reading here is that the router prepares pin access
only for the nets with guides; the router's source was not read to confirm
it. The route stage therefore ends each pass after iteration 0 and
routes the nets that its markers name, with guides, in the next pass, up to
six passes. This bounds a pass to about 11 minutes in this window but does
not make the window small. What
would: among start nets of one function, the nearest after placement where
timing allows (a leaf buffer of the reset tree, not its root); nets that only
lost a pin keeping their wires; and windows per cluster of the patch rather
than one over all of its guides. None of these was run.

Route tries after commit bac2e16
--------------------------------

The tries below ran on run E1's timed database (``5_0_timed.odb``) at 13
threads. Tries A and B ran ``make eco-route`` with changes to the route
stage that were not committed and were then replaced. Tries C and D ran the
stage's script of commit 697e4a3 by hand, as its second pass, on try B's
pass-1 database, and so did try F; try E ran a scratch copy of that script that keeps every
net's guides and cuts no window. None of them converged, so the route stage
still does not end.

The router's own check (``flow/eco_check_drc.tcl``, with the clock nets'
rules taken off as in the route) reads 1,343 markers on release 1.0's final
database (165 s) and 1,847 on the timed database (153 s, 42.6 GB peak); the
504 more are the new cells' pins under start wires. No marker of any pass
below matched one of the start's by type, layer and box: the router reports
markers only where it routes.

===  =============================================  ===================  ==================================================
Try  Nets routed and how                            Window (cells)       Result
===  =============================================  ===================  ==================================================
A    598 patch nets and 1,125 untouched nets whose  die, 397 by 325      iteration 0: 10,460 to 10,481 markers (about 9 min,
                                                                         31 GB);
     M1 to M3 wires cross a new cell (1,706 made                         each try then stopped in iteration 1 on DRT-1231
     again), router iterations up to 20                                  at untouched scan-flop pins far from the patch:
                                                                         ``total_q[31]/SE`` (x 72.7, y 146.3 um) and
                                                                         ``ahb_hrdata[23]/D`` at 20%; ``f3_flit[52]/D``,
                                                                         ``sum_xy[13]/SE``, ``drift_id[38]/SI`` at 40%;
                                                                         ``c_word[96]/D``, ``f2_flit[36]/SE``,
                                                                         ``f3s_cell[5]/SI`` at 70%; the fourth try was
                                                                         stopped by hand
B    pass 1: the 598 patch nets; pass 2: the 1,320  die, 397 by 317 and  pass 1: 2,912 markers (551 s); pass 2: 10,977
     nets of pass 1's markers; each pass ends       430 by 327           markers on 3,797 nets (606 s); stopped, since
     after iteration 0                                                   the passes diverge
C    a repair pass on try B's pass 1: the window    (179.6, 0) to        iteration 0 stopped at 70% (1,393 markers) on
     with the most markers left; the 598 nets keep  (280.4, 100.3) um,   DRT-1231 at ``prev_ptr[67]/SE`` (``net14097``,
     their guides, router iterations up to 30       177 by 176           a scan-enable net of 42 pins inside the window,
                                                                         no new cell within 3 um)
D    as C, with release 1.0's guides given back to  as C                 the same counts to the same stop, although
                                                                         ``net14097`` now had its 141 start guides
     28,801 nets that lie inside the window
     (283,812 guides)
E    the 598 patch nets made again; every other     die, 492 by 328,     iteration 0 stopped at 50% (811 markers, 35.9 GB)
     net keeps release 1.0's guides, router         no cut               on DRT-1231 at the same pin
     iterations up to 30
F    as D, with ``net14097`` made again (the        as C                 iteration 0: 2,368 markers; iteration 1: 2,357;
     stage's retry after C's stop)                                       iteration 2 stopped on DRT-1231 at
                                                                         ``drift_id[38]/SI`` (``_005364_``)
===  =============================================  ===================  ==================================================

What the tries show:

- The pins that lose their access points all belong to untouched scan
  flops (``SDFHx1_ASAP7_75t_L``: ``SE``, ``SI`` and ``D``) on nets that
  keep their wires, and most lie far from any new cell. Try E shows that
  guides do not prevent it: ``net14097`` had release 1.0's guides and
  still stopped the router. The reading that the router prepares pin
  access only for nets with guides (section above) is therefore wrong. A
  probe ran the router's pin access alone on the timed database and found
  a preferred access point on each of ``total_q[31]/SE``, ``f3_flit[52]/D``
  and ``c_word[96]/D``; so the stop is not a pin without any access point
  in the database, and its cause is not known. The router's source was not
  read.
- Nets that joined a later try after such a stop, with their wires
  destroyed and made again, did not stop the router again in the tries
  that followed. That matches the closing notes of the sign-off command
  ("destroy those nets' wires too and run it again"), but in try A each
  try met new pins further into iteration 1, three tries took about 17 to 30
  minutes each, and the number of such pins is not known.
- In the window of try F the repair iterations barely moved the markers
  (2,368 to 2,357 in iteration 1). Why was not read: the markers were not
  classified by the nets that they name, nor by their distance from the
  window's edge.
- The router's repair iterations rip up the nets of every tile with a
  marker, and the start's own markers lie all over the die, so a window
  over the die lets those iterations reach untouched nets anywhere (try A).
  Ending each pass after iteration 0 avoids that, but iteration 0 cannot
  repair its own markers, and passes over the markers' nets diverged
  (try B).

What was not run: a window repair in which every net with a pin in the
window, crossing nets included, has its wires destroyed and is made again
before the route; a first pass that also destroys the nets of the new
cells' neighbours; and the fallback rebuild from the new RTL. The issue's
time check is also open: a clean ``make signoff`` of release 1.1 needs
``make start`` (release 1.0's flow to its final database: about 3 h 10 min of
stage time in release 1.0's own logs, 49 min of it global route and 1 h
53 min detailed route) before the ECO, and a route stage whose passes
take 10 to 25 minutes each does not fit beside it in six hours.

4. Timing
=========

The timing stage reads the start's extraction for every net that keeps its
wires and the placement estimate for the patch's nets, at SS for setup and
FF for hold, on the start's final constraints (``func``). Every start cell
and net is held (100,122 cells and 94,571 nets), so only the patch's cells
change. Its figures in run E1 are given below.

===========================================  ==============  ==============
Step                                         Worst setup     Worst hold
===========================================  ==============  ==============
Patched, first walker-turn patch (taps far   -507.7 ps       not read
down buffer trees)
Patched, run E1 (start net nearest its       -91.9 ps, 59    -21.5 ps, 14
source)                                      endpoints       endpoints
Patch cells sized (repair_timing's sizing    -35.0 ps, 40    -16.5 ps, 10
moves only, 11 cells resized)
Hold buffers, 30 in 3 rounds                 -35.0 ps, 40    +5.7 ps, 0
Legalized, estimate of the moved cells       -32.7 ps, 35    -10.5 ps, 4
===========================================  ==============  ==============

The first patch of the walker-turn RTL took ``f3s_valid`` from a leaf six
buffers down its start tree (``place13674``), 480 ps after the register,
and read -507.7 ps at ``f1_flit[51]``. The patch now takes, of several start
nets with one function, the one behind the fewest buffers. A trial that also
offered register outputs as counterparts left 19 macro pins and a register
different in the screen and was refused there.

The setup that is left lies on the front end's path from ``relook_data``
through four new gates to ``f1_flit``. Seventeen of its 21
cells are start cells, among them a BUFx5 with 40 loads and an OR3x1 of
163 ps, which the stage holds. The finish stage's threshold-voltage rounds
swap cells of every violating path in place, as they did for release 1.0
(269 cells, -59.1 ps to +12.0 ps).

``repair_timing -hold`` cannot be held to the patch: among the start's 1,091
endpoints under the 15 ps margin it chose a start net and stopped
(RSZ-3009). The stage therefore puts a BUFx2 before each data pin under the
margin whose register or driver belongs to the patch, one per endpoint a
round, when that endpoint keeps 60 ps of setup. Its first two versions
crashed in STA (``Path::vertex``) because the path ends were read after a
query or an edit. The endpoints were the new ``turn_count`` and
``yield_count`` registers, on late leaves of the centre clock, behind the
core reset synchronizer.

5. Frozen check and sign-off
============================

Sign-off's frozen and equivalence checks were run on the timed database
before its route, with a copy of ``signoff/nsu.toml`` whose ``files.odb``
names ``5_0_timed.odb`` (``signoff run --only equiv,frozen -j 2``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 184 s
           note: placement: frozen.except allows 44 changes
   PASS  equiv        6 of 6 items passed, 246 s
           note: compared only with scan_en = 0

The frozen check found 0 changes of ports, pins, pin order, outline and
placement outside the 44 listed cells, and no listed name without a change.
Its figures on that database are 362 cells added (the patch's 332 and the
30 hold buffers), 44 removed, 0 resized, 0 moved and 44 nets rerouted.
The equivalence check compares the database's netlist with the new RTL's
synthesized netlist (``files.synth``).

The complete ``signoff run --record`` on the ECO's final database, the
shift workload's power and IR, ``make check-final``, ``make
project-checks`` and the views were not run, because the route did not end
in this session.

6. Not run or open
==================

* The route of run E1 does not converge (section 3, tries A to F): the
  router's repair iterations stop on DRT-1231 at untouched scan-flop pins
  whose nets keep their wires, and passes of iteration 0 alone diverge. The
  finish stage, with its threshold-voltage rounds for the -32.7 ps setup
  and -10.5 ps hold left on the estimate, was not reached.
* The complete sign-off of the ECO's database, the shift workload's IR, the
  project's checks on its netlist, its views, the clean rebuild and
  ``signoff run --release`` were not run.
* The patch joins new loads to the start net nearest its source, which for
  the resets and enables of the new registers is a die-wide net; the route
  window follows from that (section 3). Of the 15 widest touched nets, only
  a few have a buffer tree whose nearer leaf could take the new loads, so a
  nearer choice alone would not make the window small.
* Design review finding 3 is open; ``position-stream`` is a listed miss.
* The slack of the link bank address path on the ECO's database was not
  read; release 1.0's final database reads +108.1 ps there
  (``make link-slack``).

7. Fallback in reserve: run F16
===============================

The issue keeps a fallback in reserve: a rebuild from the new RTL with
release 1.0's floorplan, pins, grid and tree scripts, whose ``[frozen]``
keeps ports, pins, pin order and outline. Two findings argue for it. The
ECO's route does not converge (section 3). A clean ``make signoff`` of the
ECO must also run ``make start`` first, which is release 1.0's flow to its
final database: about 3 h 10 min of stage time in release 1.0's logs,
before any ECO stage. The fallback's clean run needs no start database to
route, and release 1.0's clean rebuilds took 3 h 59 min to 4 h 52 min.

Run F16 is that rebuild. It is ``make route`` and ``make finish`` in
``build/nsu`` on the new RTL's synthesized netlist (84,230 cells). Its
floorplan, placement and tree stages ran at commit f6c4c4f. Their inputs
equal those of 74a500f. The global route first stopped on FLW-0978: the
drift-margin list of run F14 names ``_152152_/CLK``, which the new netlist
lacks. Since 74a500f the stage skips such pins and counts them: 165 set, 5
not in the netlist. The route then ran at 74a500f. Figures so far, beside
release 1.0's run F15:

==================================  ======================  ======================
Item                                F16 (new RTL)           F15 (release 1.0)
==================================  ======================  ======================
Tree stage, setup / hold            +11.9 / +7.9 ps         +12.1 / +9.0 ps
Global route stage, setup / hold    +3.1 / -14.9 ps         -64.2 / +10.0 ps
Hold buffers at global route        3,376                   245
Global route overflow               0                       0
Port registers' worst distance      66.9 ps                 47.4 ps
from the mean clock arrival at SS,
after the stage's port round
Global route stage time             43 min 56 s             48 min 37 s
==================================  ======================  ======================

F16's port round at global route moved one register's clock pin
(``store[325]`` of the candidate buffer) and left two registers of the walk
control over 45 ps, whose nearest drivers stand 23.8 and 44.1 um away.

The detailed route ended with 0 violations after 1 h 36 min 36 s at 13
threads (40.9 GB peak; F15: 1 h 49 min, 40.8 GB). The finish stage ran in
6 min 18 s, and its database and GDS were written. The flow read the
routed database at -1.3 ps of setup and -12.5 ps of hold, with 1 setup and
35 hold violators. Its threshold-voltage rounds took setup to +19.2 ps
with 43 faster cells, and left hold at -12.5 ps on 33 endpoints. Two faults
stand in the way of sign-off:

- **Hold residue at global route.** The global route stage's last step
  puts delay cells before the endpoints that repair_timing leaves under
  zero. In F16 it stopped on its first insert_buffer with EST-0104
  (inconsistent parasitics state), so it inserted no cell and left 25
  hold violators. In F15 the same step inserted its cells. The step just
  before it, the port round, had moved one register's clock pin in F16
  (``store[325]``) and none in F15's second reading; that this move
  spoils the parasitics state is a reading, not a proven cause. The
  worst routed endpoints are ``u_list_manager.stage_next`` and
  ``stage_prev`` D pins. They were already at -11.5 to -14.9 ps at
  global route, so they are the residue's misses and not drift between
  the global routes and the extraction. A probe in a fresh session read F16's global
  route database, routed it globally again and estimated its
  parasitics. It then ran the residue's steps on the worst endpoint:
  incremental global route, detailed placement, and insert_buffer of an
  HB2 cell before ``stage_next[5]/D``. The insertion passed (that
  session read -5.0 ps there before and +17.0 ps after), so the stop
  depends on the stage session's state before the step. The probe wrote
  no database. Since the commit after 20f685c, the step tries a round once
  more after EST-0104 on a full global route with a new estimate, as the
  probe did. That change has not run in a stage yet.
- **Port skew.** Two port registers of the walk control,
  ``store[296]`` and ``store[304]``, read +79.5 and +77.1 ps late at
  the slow corner on the routed database. The specification allows
  62.5 ps. The finish stage's round made their clock drivers SLVT. The
  global route's port round had left them, since their nearest drivers
  stand 23.8 and 44.1 um away. A probe on F16's final database with its
  extraction, SS alone, read their clock pins at 691.6 and 686.2 ps, with
  the SLVT leaf drivers. The whole subtree of u_gate2's
  ``clk_centre_regs`` branch arrives there, at +71 to +80 ps, behind five
  LVT delay buffers and three LVT levels of the tree, and no leaf of the
  same gated clock arrives earlier within 25 um. Since commit 2aa6648 a
  late port register that no move helps makes every buffer on its clock
  path up to the first clock gate one flavour faster
  (``nsu::eco_port_chain_vt``) in the global route stage's clock round,
  where the repair that follows sees the moved subtree. On the same probe
  the nine buffers took the two pins to 654.6 and 639.7 ps (-37.0 and
  -46.5 ps). The finish stage's VT round still makes only the leaf driver
  faster, since nothing after it repairs hold but threshold-voltage swaps.

Sign-off's ``frozen`` check passed on F16's final database (4 of 4:
ports, pins, pin order and outline, 0 changes; 76 s). Its figures against
release 1.0's placed database are 21,675 cells added, 8,044 removed,
51,004 resized, 72,728 moved and 94,481 nets rerouted. The placed database
holds no tree, repair or fill cells, so these figures count those too.

A drift-margin list was drawn from F16 with ``scripts/drift_probe.tcl`` on
its global route database and on its routed database. The routed reading
used the flow's own extraction, since F16 had no sign-off run. The list
holds 162 hold and 6 setup margins and 321 output-port endpoints as
comments. It was not committed, because F16's hold misses are the
residue's and not drift.

F16's complete sign-off run was not made. ``make``, ``make signoff`` and ``signoff/nsu.toml`` follow the fallback
since the commit after 622af7e. ``[frozen]`` (``signoff/frozen_fallback.toml``)
takes release 1.0's placed database as its start, rebuilt from its commit
and checked against release 1.0's digest (``make start-place``, ``make
check-start-place``). That database's 633 ports, pin shapes, die and core
equal those of release 1.0's final database, as read on both databases in
``build/release-1.0``.


8. Clean rebuild of release 1.1
===============================

F16's final database went through a complete ``signoff run`` in a scratch
folder, at commit 20f685c's configuration. The verdict was ``SIGNOFF FAIL``
with 26 checks passed. The four that failed are listed below.

=============  ==========================================================================
Check          F16's failing items
=============  ==========================================================================
slack          hold in func, mbist and capture at every corner, worst -38.8 ps at FF on
               ``scan_in[10]`` to ``u_walk_control.store[296]/SI`` (35 endpoints at FF, among
               them the ``stage_next`` and ``stage_prev`` inputs at -12.5 ps); hold in shift
               -9.6 ps at FF on a scan hop of the candidate buffer (11 endpoints)
clocks         port skew 71.6 ps at SS on ``store[296]``, 3 of 617 port registers over 62.5 ps
electrical     slew 322 ps at FF on ``clkbuf_leaf_4_u_core_list.clk_south_regs/A``, limit 320 ps
record         the figures of release 1.0: bench, wire length, hold slack, excepted endpoints
=============  ==========================================================================

Setup passed at +19.2 ps. Power read 40.1 mW, and frozen, equiv, lvs, drc,
ir and the bench passed. The record was renewed for the bench's figures
of the new RTL (``--only bench --record``). Its layout figures are renewed
from the clean rebuild's database.

Each failure was read on F16's final database with one corner a session.

- ``store[296]`` and ``store[304]`` sit under u_gate2's
  ``clk_centre_regs`` branch, which arrives 71 to 80 ps after the mean at
  SS. Their clock paths run through five LVT delay buffers, three LVT
  levels and an RVT ICGx1. With those cells made SLVT, ``store[296]`` read
  -3.6 ps from the mean at SS and +31.1 ps at FF (from +73.4 and +54.0 ps).
  The global route stage's clock round now does that for a port register
  that it cannot move (commits 2aa6648 and 9ab53c2).
- The hold miss on ``store[296]/SI`` comes from the input delay's
  reference. Sign-off takes the register nearest the mean at FF. The flow,
  with SS and FF loaded together, takes the register nearest the mean at
  both, so the repair did not see the miss. ``flow/port_hold_margins.txt``
  gives that clock pin 30 ps of extra hold margin for the repair.
- One tree net, ``clknet_1_0_0_u_core_list.clk_south_regs``, drives 13
  leaf buffers spread over 60 by 70 um from its north end. Its leaf inputs
  read 233 to 322 ps at FF, and the next tree net 193 ps. The flow's
  slew reading took register and macro clock pins only. It now lists tree
  cell inputs over 200 ps at the typical corner too (commit 4512ed1).

The clean rebuild runs in a fresh clone with an empty build folder and an
empty home, by ``make signoff``. Its first try, run F18, started at commit
2aa6648 and took commits 4512ed1 and 9ab53c2 during its tree stage, before
the route stage read its inputs. Those commits change no input of the
stages before the route. It was stopped after its global route:

- The clock round put a repeater among the 14 slow leaf inputs of
  ``clk_south_regs``. That made the subtree 47 ps later, and after the
  round the worst port register read +83.9 ps (``stable_q`` of the list
  port).
- The port round after the repair found 139 port registers over 45 ps and
  made their clock paths faster. Hold then read -85.9 ps with 1,386
  violators.
- The hold residue stopped on EST-0104 on its first insertion, and again
  after a full global route and a new estimate. It inserted no cell.

==================================  ========================
Item                                F18 global route
==================================  ========================
Clock pins over 54 ps at TT         266 (before the round)
Tree cell inputs over 200 ps at TT  15 (worst 341.1 ps)
Drivers moved, repeaters            9, 26
Port registers over 45 ps           139 (after the repair)
Hold at the end of the stage        -85.9 ps, 1,386 violators
Residue cells                       0 (EST-0104 twice)
Stage time                          45 min 10 s
==================================  ========================

Since commit 0866cf7 a slow tree net gets wires of twice the width and
spacing (rule ``NSU_CLOCK_WIDE``) instead of a repeater, so no cell or
latency is added. The port round after the repair only reads
(``NSU_GRT_PORT_ROUND`` = 0). In F16 and in F18 this round changed the
database, and both times the residue's insert_buffer then stopped with
EST-0104. Release 1.0's round changed nothing, and its residue inserted its
cells. After an EST-0104 the residue now makes its delay cells in the
database, as the clock round does its edits, and routes their nets in the
incremental route. Both procedures were run on F16's final database: the
rule went onto ``clknet_1_0_0_u_core_list.clk_south_regs``, and an HB2
before ``store[296]/SI`` read +42.6 ps of hold.

The second try, run F19, restarted ``make signoff`` in the same clone at
0866cf7. It reused the stages up to the tree, whose input digests were
unchanged. Its clock round put the wide rule on the two nets of
``clk_south_regs`` and left 0 tree cell inputs over 200 ps (worst 199.8 ps
on the global routes) and 0 clock pins over 54 ps. The clock path rule had
also made u_gate2's ICGx1 SLVT for ``store[296]``. That gate drives the
``clk_centre`` branch too, and 3,768 registers moved by over 20 ps against
the mean. Lane 0's port registers went from -38 to -71 ps, so F19 was
stopped after its clock round. Since commit 33f296e the rule swaps the
buffers only, and the hold margin on ``store[296]`` is 40 ps. The third
try, run F20, restarted at 33f296e in the same clone.

F20's global route ended as listed below, beside F16's.

==================================  ======================  ======================
Item                                F20 (33f296e)           F16 (74a500f)
==================================  ======================  ======================
Clock round: tree nets widened      2 (``clk_south_regs``)  none
Port registers after the round      worst 57.5 ps           66.1 ps
``store[296]``, ``store[304]``      +12.7, +9.2 ps          +66.1, +61.9 ps
Hold buffers at global route        2,927                   3,376
Residue delay cells                 47 (insert_buffer)      0 (EST-0104)
Setup / hold at the end             +20.9 / +10.0 ps        +3.1 / -14.9 ps
Overflow                            0                       0
Stage time                          43 min 11 s             43 min 56 s
==================================  ======================  ======================

With the port round reading only, the residue's insert_buffer ran without
EST-0104 and left 0 hold violators at zero margin. This supports the
reading that the edits of the port round caused the stop, but does not
prove it. The database fallback of the residue was not needed.

F20's detailed route did not converge. Its markers went 37,022, 6,003,
4,493, 306, 115, 82 and 73 over iterations 0 to 6, each of the late
iterations taking 5 to 10 minutes. The report after iteration 5 puts 75 of
its 82 markers on the two widened nets (39 on
``clknet_1_0_0_u_core_list.clk_south_regs`` and 36 on
``clknet_1_1_0``). By the log after iteration 6, 69 of the 73 markers are
Rect Only on M4 to M6. Those layers allow only rectangles, and wires of the
rule's double width meeting vias and pins make other shapes. The run was
stopped in iteration 7, about 2 h 10 min into the route, when the
release could no longer finish in this session.

What stays open for the clean rebuild:

- The slow tree net needs a fix that keeps the wires at their default
  width on M4 to M6. The options are a repeater with the tree's delay
  buffers above it taken out, which keeps the subtree's latency (F18 showed
  a repeater alone adds 47 ps), the wide rule on M7 alone, or moving the
  branch driver towards its sinks with a repeater ahead of it. None of them
  was run.
- The residue's database fallback and the hand-set hold margin of
  ``store[296]`` have not been read at sign-off.
- ``make start-place`` ran in the clone beside the detailed route and
  matched release 1.0's digest (``3_place.odb: OK``).

Since commit 5d24c22 the clock round moves the driver of a slow tree net
to the centre of its sinks at any spread, and gives it no repeater. The
wide rule is gone. Run F21 is the global route stage alone, in
``build/nsu`` on F16's tree-stage database (whose inputs equal the clean
clone's), with that rule. It moved ``clkbuf_1_0_0_u_core_list.clk_south_regs``
from (155.4, 78.7) to (189.0, 22.9) um. The other slow net's driver,
``clkbuf_1_1_0``, already stood at its sinks' centre and was left. After
the round, 1 tree cell input read over 200 ps at TT (205.1 ps, from 15 and
341.1 ps), and the subtree's registers read about 13 ps later against the
mean. The worst port register stood at 57.5 ps, as in F20. The stage
ended with 0 overflow, setup +24.5 ps and hold +10.0 ps, after 2,816 hold
buffers and 7 residue delay cells (insert_buffer, no EST-0104), 0 hold
violators at zero margin, and the port registers at worst 57.4 ps, in
45 min 48 s. F21 was not routed, so its slews after extraction are not
known.
