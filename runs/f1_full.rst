..
   =============================================================================
   f1_full.rst : first full flow run with scan
   =============================================================================

##########################################
Run F1: first full flow run to global route
##########################################

1. Setting
==========

Run F1 took the frozen outline (278.532 by 185.220 um) from synthesis through
global routing on eight threads, at commit 46614b8 with the chain order of
3189afb. It was stopped in the repair after global routing. Its logs were on
the machine that was replaced before the next session, so only the figures
that were copied out during the run remain, and no report lines are quoted.

2. Results
==========

The table below gives the figures of each stage as the flow reported them, at
the slow corner for setup and both corners for hold, with placement or global
route parasitics.

=================================  ===========================================
Figure                             F1
=================================  ===========================================
Scan lockup latches                4
Clock tree stage                   587 s
Hold violators before repair       10,657
Hold buffers                       13,807 (+4.7% cell area)
Worst hold after the tree          -113.8 ps
Worst setup after the tree         -94 ps, on scan input to fabric paths
Global route overflow              0
Global route usage                 30%
Signal wire length                 1.03 m
Repair after global route          stopped at -304 ps and then -734 ps
=================================  ===========================================

3. Cause and fix
================

The setup miss after the tree and the first stop after global routing were
both on paths from the scan inputs into fabric registers (the scan input of
``snap_test_cycles``). The flow's constraints timed the scan ports against
both clocks, although the scan ports are clocked only by ``clk`` and the fabric
registers then take the core clock through the test mux. The second stop
(-734 ps on the scan input of ``f3s_cell``) came from the fabric test clock,
whose mux input hung on the group gate output with a slew of 365 ps, so the
fabric registers were clocked long after the core registers that shift into
them.

Commit d3cdd89 times the scan ports only against ``clk`` in the flow, with a
written reason for each false path, and gives the test mux input a buffer of
its own on the group 0 tree net whose arrival brings the fabric registers to
the median core latency (10.8 ps off in a scratch session).

4. Not checked
==============

F1 reached neither detailed routing nor sign-off. Its hold repair was judged
only by the flow's own figures.
