=====================================
synth-1: first synthesis of the RTL
=====================================

1. Run
======

The first complete RTL was synthesized with the flow's own Yosys script
(``flow/synth.tcl``): ``read_slang``, flat synthesis with ``-noabc`` and no
adder map, LVT, RVT and SLVT cells at the WC corner, DFFHQx4 excluded, and
clock gates inferred as ICGx1_ASAP7_75t_R. The RTL was the working tree after
commit fc79330, with ``LANES`` at its default of 4. Two more syntheses of the
same tree set ``LANES`` to 3 and 2 (``make synth NSU_LANES=N``).

2. Results
==========

The lines below are Yosys's own statistics for ``LANES`` = 4.

.. code-block:: text

       93425 2.08E+04 cells
           4    1.516   DFFASRHQNx1_ASAP7_75t_L
       14972 4.37E+03   DFFHQNx1_ASAP7_75t_L
         344   90.279   ICGx1_ASAP7_75t_R

The table below gives the cell count for each lane count.

=======  ===========  ==============================
LANES    Cells        Note
=======  ===========  ==============================
4        93,425       9,292 of them BUFx2, SLVT 12.3%
3        87,599
2        81,813
=======  ===========  ==============================

Every count is far above the plan's estimate of 50,000 and below the
specification's ceiling of 100,000. ``LANES`` = 2 comes nearest 50,000. A
sixth of the cells are flip-flops (about 15,000), most of them in wide
registers of the list and candidate paths, so the lane count moves the total
by only about 6,000 cells a lane.

3. Clock gating
===============

Yosys's ``clockgate`` takes only registers whose enable wins over their
synchronous reset. The RTL's registers reset first, so at first no gate was
inferred on them. The script now folds such a reset into the data and the
enable (``dfflegalize`` to a clock-enable flop whose enable is the OR of the
two), merges the equal enable gates and cleans the aliases, and then 340
gates are inferred, besides the four group gates of the RTL. Their test
enable is tied low until scan insertion.
