..
   =============================================================================
   views.rst : hand-off views, run F8 to run F30
   =============================================================================

###############################################
Hand-off views, from run F8 to run F30
###############################################

The views of release 1.0 are those of section 9, written by ``make signoff``
from a clean checkout and equal to run F15's (section 8). Sections 1 to 5
record their first writing on run F8's final database, which set up the
target and its checks, and sections 6 and 7 the runs in between. The views
of release 1.1 were written by ``make signoff`` from a clean checkout of
commit de7954f on run F27's final database (``runs/release_1_1.rst``).
Section 10 records the last writing, by run F30's ``make signoff`` on the
RTL with the seed mend; run F30 is signed off and is not a release.

`make views` was run on run F8's final database (``6_final.odb``, its SPEF and
its GDS) with ``NSU_CORES=2``, writing into a scratch folder instead of
``build/views``, with the GDS target marked old so that make did not rebuild
the flow. The target writes the mode constraints first, then one timing model
per session at each corner, the netlists, abstract and scan file in the slow
session, copies the GDS and SPEF, and ends with the model check. The run took
10 minutes and ended with the check's pass line:

.. code-block:: text

   [INFO FLW-0941] views: slow timing model written to .../nsu_slow.lib
   [INFO FLW-0951] views: 14420 scan flops in 16 chains written to .../nsu_scan.txt
   [INFO FLW-0941] views: fast timing model written to .../nsu_fast.lib
   largest compared difference 0.7 ps, tolerance 5 ps
   [INFO FLW-0967] views: abstract read back, slow model within 5 ps on 8 ports

The IR maps were drawn by `make ir-maps` from the voltage files of sign-off
runs nsu and nsu-shift on F8's GDS.

=============
1. Views
=============

The table below lists what the target wrote and what was verified of each.

=========================  ========================================================
File                       Written and verified
=========================  ========================================================
``nsu.gds``                F8's ``6_final.gds`` with fill, the file that sign-off read
``nsu.lef``                read back by OpenROAD: 633 pins, VDD and VSS on M8 and M9
                           (18 straps each), 789 obstruction rectangles on M1 to M7,
                           none of them in the notch
``nsu_slow.lib``,          written, one corner a session, from the functional SDC
``nsu_fast.lib``           without driving cells and port delays, with the arcs of
                           section 2, the slow model compared with the database
                           (section 3)
``nsu.v``, ``nsu_lvs.v``   without and with supply pins (both keep fillers and taps)
``nsu_scan.txt``           16 chains, 14,420 scan flops, 4 lockup latches, cell order
                           identical to the flow's chain file on all 16 chains
``nsu_slow.spef``,         the final extraction (the kit's rules hold one RC corner)
``nsu_fast.spef``
``nsu_<mode>.sdc``         written for func, mbist, shift and capture by write_sdc
=========================  ========================================================

The abstract and the scan file are byte for byte those of the earlier run of
the target on the same database, whose read-back gave the pin, strap and
obstruction counts above. The group shares in the scan file are 25.44%,
25.50%, 24.28% and 24.78%, which agrees with the largest group of 3,677 flops
that the final database check reports. The mode files give every port budget
as a number against ``clk``, ``fab_clk``, ``fab_test_clk`` or the shift
clocks, with the register nearest the mean clock arrival as reference pin
(``scan_phase[0]`` for ``clk``), and need no procedure of the sign-off command.

======================
2. Clock arcs
======================

The views in ``build/views`` from the earlier form of the target have 56
setup arcs, all related to ``fab_clk``, and only two arcs on ``clk``, those of
``scan_phase[1:0]``, whose counter is not behind a gate. In the functional mode
the case analysis on ``scan_en`` and ``test_mode`` holds the enable of the
four group clock gates (``u_test_clocks.u_gate0`` to ``u_gate3``) at 1, and
OpenSTA passes no rising edge through an ICG whose enable is a constant 1. Every
register under ``clk`` was then left without a clock, both in the model
sessions and in the port session.

The flow's ``nsu::release_gate_enables`` now sets every ICG enable that a mode
holds at 1 to X after ``read_sdc``, in the model and port sessions. OpenSTA
notes each released pin:

.. code-block:: text

   [WARNING STA-1521] propagated logic value 1 differs from constraint value of X on pin u_test_clocks.u_gate0.u_icg/ENA.

The arcs of the slow model before and after the change are listed below. The
fast model has the same counts.

=============================  ===========  ==========
Arcs of ``nsu_slow.lib``       Before       After
=============================  ===========  ==========
``related_pin`` ``clk``        2            704
``related_pin`` ``fab_clk``    146          146
Setup arcs on ``clk``          0            171
Clock-to-output on ``clk``     2            363
=============================  ===========  ==========

======================
3. Timing model check
======================

3.1 Crash in the port session
-----------------------------

With the clock arcs in place, the port session crashed on the first port:

.. code-block:: text

   Signal 11 received
    2# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >)

The script ran the setup query, then the hold query, and only then read the
slack of the setup path end. The path ends that ``find_timing_paths`` returns
belong to the search and are freed by its next query, so the first read
touched freed memory. A session with a print after each step showed both
queries returning one path end and the crash at the first ``get_property``.
Both ``views_ports.tcl`` and ``views_check.tcl`` now read each slack
immediately after its query. The port session then ran through all eight
ports in 72 s.

3.2 Derates
-----------

The first comparison that ran differed by up to 54.5 ps on setup and 37.2 ps on
input hold, with the model always the more optimistic. The input figures of
the model equalled those of the database timed without the derates of the
functional constraints (``upd_valid`` setup 1,399.8 ps and hold -368.3 ps on
both), so ``write_timing_model`` leaves the 5% OCV out of the model. The port
session now runs ``unset_timing_derate`` before the port loop, and the
integration notes state that the chip applies its own OCV to the model.

3.3 Output hold
---------------

The model holds one clock-to-output arc per output, that of the longest path,
and OpenSTA takes it for hold too. Hold at an output is therefore optimistic
on the model by the spread between the longest and shortest paths to it. The
check reports output hold but leaves it out of the pass decision, and the
integration notes require hold at the block's outputs to be timed flat.

3.4 Figures
-----------

The final comparison is listed below (slack in ps, database against the slow
model, each port alone against its clock with no budget, SS, no derate). The
output hold figures are not compared.

=================  ===========  ========  =========  ======  ========  =========  ======
Port               Clock        Setup db  Setup lib  Diff.   Hold db   Hold lib   Diff.
=================  ===========  ========  =========  ======  ========  =========  ======
``upd_valid``      ``clk``      1,399.8   1,399.8    0.0     -368.3    -368.3     0.0
``upd_ready``      ``clk``      136.3     136.8      0.5     733.1     1,049.9    316.8
``arr_valid``      ``clk``      1,536.3   1,536.3    0.0     -381.2    -381.2     0.0
``dep_valid``      ``clk``      208.2     208.9      0.7     905.9     992.5      86.6
``lst_req_valid``  ``clk``      1,417.1   1,417.1    0.0     -407.7    -407.7     0.0
``lst_rsp_valid``  ``clk``      232.5     233.0      0.5     711.7     952.5      240.8
``ahb_hwrite``     ``fab_clk``  1,847.6   1,847.6    0.0     -78.4     -78.4      0.0
``ahb_hreadyout``  ``fab_clk``  1,621.8   1,622.2    0.4     319.4     334.5      15.1
=================  ===========  ========  =========  ======  ========  =========  ======

The largest compared difference is 0.7 ps (``dep_valid`` setup) against the
5 ps tolerance. With the derates kept on the database, the differences were
17.5 to 54.5 ps on setup and 13.8 to 37.2 ps on input hold, which is the OCV
that the chip must add.

3.5 Failure on bad inputs
-------------------------

The check was run on three bad inputs, and each run stopped with an error.
A copy of ``nsu_slow.lib`` with every clock-to-output value of ``upd_ready``
raised by 6 ps gave the first line below. The database slacks with the
derates kept gave the same error at 54.5 ps, and a slack file without the
line of ``ahb_hwrite`` gave the second.

.. code-block:: text

   [ERROR FLW-0966] views: the slow model differs from the database by 5.5 ps on a port path
   [ERROR FLW-0964] views: no slack on the database for port ahb_hwrite

==============
4. IR maps
==============

The four pictures are ``runs/ir_vdd_rebuild.png``, ``runs/ir_vss_rebuild.png``,
``runs/ir_vdd_shift.png`` and ``runs/ir_vss_shift.png``. Their figures, listed
below, match the sign-off logs.

=========  =================  ==========  =====  ======================================
Rail       Workload           Worst mV    %      Worst point
=========  =================  ==========  =====  ======================================
VDD        sustained rebuild  41.4        5.91   ``u_pos1.u_macro`` (9.44, 175.44)
VSS        sustained rebuild  20.5        2.93   ``u_pos0.u_macro`` (9.44, 152.50)
VDD        shift              13.2        1.89   ``FILLER_299_4963`` (269.11, 81.81)
VSS        shift              12.8        1.83   ``clkbuf_leaf_10_u_core_link.clk_west``
=========  =================  ==========  =====  ======================================

The map script was seen to fail on four bad inputs: a missing voltage file, a
coordinate that is not a number, a line with seven fields and a terminal that
lies off the die. Each stopped `make ir-maps` with the file and line.

==============
5. Open
==============

* Only the slow model was compared with the database. The fast model has the
  same arcs but was not compared.
* The models cannot represent the shortest clock-to-output path, so output
  hold on the model is optimistic by up to 316.8 ps on the compared ports.
* Of the mode SDC files only the functional one was read back, by the model
  sessions, without its driving cells and port delays. No file's slacks were
  compared with those of the mode's own constraints.
* F8's database, and so ``nsu.lef`` and ``nsu.gds``, carries the earlier mesh
  of 1.6 um straps every 25 um on M8 and M9, not the current one.
* ``make views`` writes no IR map, because the sign-off runs come after it.
  ``make signoff`` draws the maps into the views folder after those runs.

==============
6. Run F13
==============

``make views`` was run again on run F13's final database (commit c941615),
the database of sign-off run nsu, and wrote the same thirteen files into
``build/views``. Its check of the slow Liberty model against the database's
own timing on the 8 port paths read a largest difference of 0.8 ps
(tolerance 5 ps), and the abstract was read back. The design is not signed
off, so these views are not the release's.

==============
7. Run F14
==============

``make views`` was run on run F14's final database (commit 84cfa20), the
database of the complete sign-off on F14's GDS, and wrote the same thirteen
files into ``build/views``. Its check of the slow Liberty model against the
database's own timing on the 8 port paths read a largest difference of 0.6 ps
(tolerance 5 ps), and the abstract was read back. The design is not signed
off, so these views are not the release's.

==============
8. Run F15
==============

``make views`` was run on run F15's final database (commit 0d14dff; the
database is that of the complete sign-off on F15's GDS, commit 90746f1, which
printed SIGNOFF PASS) and wrote the same thirteen files into ``build/views``.
Its check of the slow Liberty model against the database's own timing on the
8 port paths read a largest difference of 0.7 ps (tolerance 5 ps), and the
abstract was read back. These are the signed-off database's views.

==================
9. Release 1.0
==================

``make signoff`` from a clean checkout (``runs/release_1_0.rst``) wrote the
thirteen views again from its rebuilt database. The check read the same
largest difference of 0.7 ps on the 8 port paths. The LEF, both Liberty
models, both netlists and the scan file equal F15's byte for byte. The mode
constraints differ only in the order of two derate lines of one SRAM, and
the SPEF only in its date line. These are the views of release 1.0.

==============
10. Run F30
==============

``make signoff`` at commit b485b7f (run F30, ``runs/f30_signoff.rst``) ran
``make views`` on F30's final database and wrote the same thirteen files
into ``build/views``, and the four IR maps after the sign-off runs. The
check of the slow Liberty model against the database's own timing on the 8
port paths read a largest compared difference of 1.8 ps (``dep_valid``
setup, tolerance 5 ps), and the abstract was read back:

.. code-block:: text

   largest compared difference 1.8 ps, tolerance 5 ps
   [INFO FLW-0967] views: abstract read back, slow model within 5 ps on 8 ports
   [INFO FLW-0951] views: 14134 scan flops in 16 chains written to .../nsu_scan.txt

The scan file holds 14,134 scan flops in chains of 837 to 901 with 4
lockup latches, and group shares of 23.71%, 25.50%, 25.29% and 25.50%. The
figures above were read from the build folder's view logs and scan file
after the run; the files were not compared with release 1.1's. These views
are those of a signed-off layout that is not a release.
