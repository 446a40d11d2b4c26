..
   =============================================================================
   router_probe.rst : detailed route of a small patch on release 1.0
   =============================================================================

##########################################################
Router probe: a small buffer patch on release 1.0's block
##########################################################

Release 1.0's final database holds 94,101 placed cells, 11 macros, 5,710 tap
cells and 122,791 fill and decap cells, and 754 clock nets that carry the
tree builder's non-default rules (``CTS_NDR_0`` to ``CTS_NDR_350``, one rule
per tree, with the default width and twice the default spacing: 36 nm on M1
to M3, 48 nm on M4 and M5, 64 nm on M6 and M7). The structural routed ECO of
runs F13 and F14 sent the detailed router over the whole block for a change
of a few hundred cells: 25 to 29 minutes an iteration at 13 threads, 41 GB,
and 4,318 (F13) and 3,162 (F14) violations after the first iteration. The
probe routes a patch of the same kind in one window of a copy of the
released database, at 4 threads, and reads the router's markers after its
first iterations. ``scripts/route_probe.sh`` repeats it.

1. Patch
========

Every try makes the same patch, listed below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Database                   ``6_final.odb`` of the release rebuild, copied
Window                     x 60 to 90 um, y 110 to 140 um (standard cells only)
New cells                  30 BUFx2_ASAP7_75t_R, one on each of the first 30
                           signal nets with 2 to 6 pins, all in the window
Routed nets                60 (30 cut, 30 new), 619 guides
Room                       the window's 4,075 fill and decap cells removed
Legalization               the other cells locked, 30 cells moved, at most
                           0.9 um
Global route               ``-start_incremental`` before the edits,
                           ``-end_incremental`` after the wires of the 60 nets
                           were destroyed
Guides                     cleared on the other 94,823 nets
Threads                    4
=========================  ====================================================

2. The router's check before any change
=======================================

``drt::check_drc`` on the window of the untouched released database reports
24 markers in 29 s: 12 EOL keep-out and 4 metal spacing on M2, 5 corner
spacing on M2 to M4, and one each of EOL keep-out, EOL spacing and minimum
width. The routed database before fill (``5_2_route.odb``) reads the same
24, so fill adds none. None of them names a supply net or a clock net with
a non-default rule.

3. Tries
========

Each try starts from the copy and differs from the patch above as the table
gives. Each iteration is given by its time and the violations that the
router counted after it. Times are the router's own lines (``DRT-0267``),
the peak is the resident peak of ``/usr/bin/time -v``, and the last column
counts untouched nets whose wire geometry differs from the released
database.

===  ==============================  ==========  =================  =================  ========  ===============
Try  Route area and options          Pin access  Iteration 0        Iteration 1        Peak      Untouched nets
                                                                                                 moved
===  ==============================  ==========  =================  =================  ========  ===============
A    whole die, rules kept           7 min 11 s  10% after 7 min    not reached        17.7 GB,  not read
                                                 05 s, 16.3 GB                         stopped
B    window, ``-no_pin_access``      crash       none               none               none      none
C    window, rules kept              7 min 21 s  5 min 56 s, 164    6 min 06 s, 108    6.2 GB    0 (688 written
                                                                                                 back)
D    as C, other wires FIXED         7 min 55 s  5 min 56 s, 164    stopped            5.7 GB    not read
E    window, rules taken off         7 min 30 s  1 min 25 s, 71     1 min 15 s, 9      5.9 GB    0
F    as E, no iteration limit        7 min 48 s  1 min 16 s, 71     1 min 21 s, 9      6.7 GB    not read
===  ==============================  ==========  =================  =================  ========  ===============

The window of tries C to F is the patch window with a 5 um margin, cut to
the global-route cells: 40.47 by 40.47 um, 71 by 71 cells of 0.57 um. Try A
was stopped before it passed 18 GB; at its rate iteration 0 takes about
70 minutes at 4 threads, which matches F13's 25 minutes at 13 threads and
the route stage's own iteration 0 (24 minutes in F13). Try F ran
``scripts/route_probe.sh``: iterations 2 to 4 took 7 to 8 s each and left
5 markers, which no later iteration cleared (the stubborn-tile iterations
took 1 min 48 s each), so it was stopped in iteration 16. Try B stopped in
``drt::io::GuideProcessor::coverPins`` on a failed assertion of the pin
access index (signal 6). Try D marked the wires of every untouched net FIXED;
the router's counts were those of C to the last marker, so it reads no such
mark.

4. Markers
==========

Try C's counts after iteration 0, and lines of its report after
iteration 1 (108 markers), read as follows:

.. code-block:: text

   Viol/Layer   M1   M2   V2   M3   V3   M4   V4   M5
   Metal Spacing 34   67    0    0    0    3    0    1   (after iteration 0)
   Short          0   17    1    6    0    6    0    2

   Metal Spacing M1 net:clknet_0__082185_ net:VSS  54.774 104.769
   Metal Spacing M1 net:clknet_0__082181_ net:VDD  54.450 112.599
   Metal Spacing M2 net:clknet_0__082181_ net:VDD  54.391 112.599
   Metal Spacing M1 net:clknet_0__082361_ net:VDD  62.226 119.079
   Metal Spacing M2 net:clknet_0__082346_ net:VSS  85.459 122.049

Of the 108, 85 lie between VDD or VSS and one of 42 clock nets, every one
of them with a non-default rule, on M1 (33) and M2 (52), each where the
net's wire meets a clock buffer's pin beside a followpin rail. They cluster wherever tree nets end, not at the
patch, at fill, at macro pins or at the die edge. Five M2 shorts lie between
new nets (``probe_net_*``) and neighbours. With the rules taken off (try E),
iteration 0 left 71 markers and iteration 1 left 9, all at the new nets
(5 M2 shorts, 1 M2 spacing, 3 EOL keep-out around ``probe_net_11``).
Each short lies on the output pin of a new buffer (``probe_buf_3``, 7, 8, 11
and 15), against the M2 wire of an untouched net that runs over the buffer,
where fill stood before (for example ``clknet_3_3__leaf__082361_`` over
``probe_buf_11`` at 71.24, 121.54 um). The router does not move that wire,
since its net has no guides, and the 5 markers stayed from try F's
iteration 3 to its end.

The released database writes the pin segments of those nets as TAPER, that is
with the default spacing, which is how the route stage met the rule. Try C's
database has the same segments without the mark (DEF of
``clknet_0__082378_``):

.. code-block:: text

   released   + ROUTED M3 ( 78813 175149 ) ( * 175356 )
              NEW M2 TAPER ( 78813 174069 ) ( 78921 * )
   try C      + ROUTED M3 ( 78813 175149 ) ( * 175356 )
              NEW M2 ( 78813 174069 ) ( 78921 * )

The geometry of every untouched net was compared in DEF with the TAPER marks
left out: in tries C and E only the 30 cut nets differ from the released
database. Try C wrote 688 rule-carrying clock nets back without their TAPER
marks, and try E wrote 747 of them with every segment marked TAPER.

5. Cause
========

Two faults add up. First, ``detailed_route`` lays its workers over the whole
die and global-route grid in every iteration, whatever nets carry guides:
clearing the guides of the other nets confines what is routed, not where the
router works, so the time and memory of an ECO route follow the block (try A).
Second, the router reads the released wires of the 754 rule-carrying clock
nets without their TAPER marks, holds every pin segment to twice the default
spacing against the M1 and M2 rails, and counts a marker at nearly every
such pin. No route can clear them, because the pins stand beside the rails.
They are F13's 748 M1 and 1,272 M2 metal-spacing markers, which did not
change from the first iteration to the second (F14: 765 and 1,333), and
working them took three quarters of each window iteration (5 min 56 s
against 1 min 25 s with the rules off). What stays once both are removed is
an ordinary ECO fault: a new cell placed under another net's M2 wire, which
the router leaves in place. The DRT-1231 stops of runs F12 to F14 were not
reproduced here.

6. Procedure for the ECO
========================

The routed ECO must keep the steps of ``nsu::eco_round`` and add four:

#. Make room by removing fill and decap cells only where new cells go.
   ``remove_fillers`` removes all 122,791 of them, decaps included.
#. Before the detailed route, take the non-default rule off every untouched
   net that carries one, and put it back after the route.
#. Cut the die area and the global-route grid to the changed nets' guides and
   a margin of at least 5 um, aligned to the 0.57 um grid, route, and put
   both back. No router command (``drt::check_drc``, ``pin_access``) may run
   earlier in the same session, because the router then keeps the whole die:
   a first try of the probe script did so and reached 10% of iteration 0
   after 4 min 27 s with 20.1 GB.
#. Destroy the wires of, and route again with guides, every untouched net
   whose M1 or M2 wire crosses a new or moved cell. This step was not run,
   and until it is, the procedure leaves markers of the kind of try F.

The router must run with pin access (``-no_pin_access`` crashes) and without
``-droute_end_iter``, which stops after the iteration after the one named
(``-droute_end_iter 1`` ran iterations 0 and 1). Fill goes back with
``filler_placement``, and extraction stays in a session of its own.

7. What was not run
===================

- No try reached 0 violations. The step that routes again the nets over
  new cells is the next run of this script.
- The whole die with the rules taken off was not measured cleanly, so the
  time of an ECO whose cells spread over the block is not known; it needs a
  window per group of cells or one window over them all.
- Keeping the guides of every net, and ``global_route`` without the
  incremental mode, were not tried: F9 had already shown the former, and the
  latter leaves the new nets without guides.
- Fill removed from the whole block was not tried in the window.
- Pin access runs over every instance whatever the window: 7 min at 4
  threads, about 2 min at 13 (F13).
- Cutting the die is not a documented mode of the router. Nets that cross
  the window's edge keep their wires outside it, and a changed net whose
  guides leave the window would be routed only inside it.
- After the route, every segment of the 754 untouched rule-carrying clock
  nets is marked TAPER. Their geometry is unchanged, so extraction and the
  layout checks are not affected, but a later router run reads them as
  default-rule wires.
- The probe ran on release 1.0's database only, with BUFx2 cells in one
  window of standard cells. A patch at macro pins or on clock nets was not
  tried.
