..
   =============================================================================
   s1_lanes.rst : first synthesis and the choice of LANES
   =============================================================================

#####################################
Run S1 and S2: first synthesis, LANES
#####################################

1. Result
=========

The first synthesis of the full RTL (flat, ASAP7, the flow's clock-gating
script with an empty adder map and no ABC) gave the counts below. Yosys' own
report lines:

.. code-block:: text

   S1, LANES = 4:   93425  20755.4 cells
   S2, LANES = 2:   84333  1.96E+04 cells

The table compares the two runs with the plan's estimate.

============  ==========  ==========  ===========
Figure        Plan        LANES = 4   LANES = 2
============  ==========  ==========  ===========
Cells         50,000      93,425      84,333
Buffers       n/a         9,292       8,960
Flip-flops    n/a         14,976      about 14,400
Cell area     6,800 um2   20,755 um2  19,602 um2
============  ==========  ==========  ===========

2. Decision
===========

``LANES`` is set to 2, the value whose count lies nearest the 50,000-cell
estimate. Both counts lie under the specification's ceiling of 100,000 cells.
The count is nearly twice the estimate because the design holds about 14,400
flip-flops. The largest holders are the candidate buffer (2,688), the patcher
(2,109), the list manager (951), the front end (872) and the list port (864).
The list side was reworked after S1 (about 48,000 cells at four lanes, was
60,000, in the list side's own synthesis).

3. Not checked
==============

The per-unit cell counts were not measured by a hierarchical synthesis. The
flip-flop counts above are taken from register names in the flat netlist.
