..
   =============================================================================
   integration.rst : chip integration notes for the neighbor-search unit
   =============================================================================

##########################################
Oarfish-NSU Integration Notes
##########################################

The unit is placed 32 times on the chip, each copy with a halo-exchange router
in the notch of its L-shaped outline. The block is flat and is delivered as
the views of section 5. Its ports, registers and transfer rules are in
*Oarfish-NSU Interface*, and its floorplan, budgets and test structure in
*Oarfish-NSU Specification*.

=================
1. Router links
=================

The departure and arrival links run on ``clk`` and connect to the router
across the two notch edges, departures on the west-facing side and arrivals on
the south-facing side. Each link starts with zero credits at its sender, and
each receiver grants its own buffer depth as credit pulses after its reset
(*Oarfish-NSU Interface*, section 2.3). A pulse that reaches a sender while its
credit counter is still in reset is lost for good, so the two ends must leave
reset close together.

The router must follow the rules below.

* Both ends of each link are reset by ``rst_n``. The router's internal release
  must fall within 3 ``clk`` cycles of the unit's, in either order.
* The router's departure buffer holds four flits, and the router never has
  more than 4 departure credits outstanding.
* The router's first credit pulse comes no earlier than 8 cycles after its own
  release.
* The router sends an arrival only with a credit held, and never more than
  one flit per cycle.

The 8-cycle start covers the release window. The two internal releases differ
by at most 3 cycles between the pins and one more for the metastable cycle of
either synchronizer. A pulse sent 8 cycles after the earlier release therefore
reaches the later end at least 4 cycles after that end's release, which leaves
room for up to 3 register stages in its reset distribution and one input
register. The unit itself waits longer in practice, because it grants no
arrival credit before its 256-cycle initialization sweep and the configuration
load have ended.

A core reset of the unit alone, or a router reset alone, breaks the links.
Departures and arrivals in flight are dropped at the end in reset, and the
other end keeps credits that no longer exist. The chip must therefore never
reset one end of a link without the other.

=====================
2. Power and bumps
=====================

The block's grid runs from M1 up to an M8 and M9 mesh, which the chip feeds
from VDD and VSS bumps. The block's IR sign-off assumes the bump plan below.

* The bumps stand on a 50 um grid whose first point is 25 um from the die's
  lower-left corner in both directions. VDD and VSS alternate in both
  directions, so each rail's nearest bumps are about 71 um apart on the
  diagonal.
* The M8 and M9 mesh has a VDD and a VSS strap 4 um either side of every bump
  line, so that each pad covers straps of its own net. Each bump's pad joins
  the mesh at every strap point under the pad, and those points are the only
  sources of the block's IR analysis.
* On the 240 um by 160 um outline this gives 12 bumps over the block, six per
  rail. The three grid points over the notch belong to the router and feed
  none of the block's grid.

The block's static drop is held to 3% per rail at 1.25 times each workload's
power, or 2.4% at the power that sign-off computes. That is the drop from the
pads down. The package, the bumps and the chip's own grid take their drop
above it, and the chip's budget must leave the block its 3%. A chip bump plan
with the same rail sharing at a finer pitch is no worse for the block. A
coarser one, or one with a whole row of one rail, needs the IR analysis
repeated.

The two workloads and the macro powers taken for them are given in
*Oarfish-NSU Specification*, section 13. The link and head banks, near the
inner corner of the L, are the block's densest power.

===============
3. Clocks
===============

``clk`` and ``fab_clk`` enter on the north edge near the inner corner, beside
``rst_n`` and ``fab_rst_n``. ``fab_clk`` is asynchronous to ``clk``, and no path
between them needs the chip's timing. Every port budget is counted from the
mean clock arrival at the block's own port registers, and the timing model
carries the block's insertion delay, so the chip's tree balances against the
model's clock pin and not against an internal leaf. The test controller
supplies only ``clk``. The block makes its own shift clocks and clocks the
fabric registers from ``clk`` in every test mode.

=================================
4. Test modes and their sequence
=================================

4.1 Inputs
----------

The test controller drives ``test_mode``, ``scan_en``, ``mbist_run``, both
resets and ``clk``. The values of the test inputs in each mode are given in
*Oarfish-NSU Specification*, section 5. ``test_mode`` selects the fabric clock
mux, which has no glitch protection. It may therefore change only while both
resets are held low, so that a glitch at the switch reaches only registers in
reset.

4.2 Functional mode
-------------------

Hold both resets low for at least four cycles of their own clocks with
``test_mode``, ``scan_en`` and ``mbist_run`` low, then release them in either
order. The unit loads its configuration from the fabric registers and runs its
initialization sweep, and ``STATUS.core_ready`` rises when both have ended.

4.3 MBIST
---------

The sequence below runs MBIST.

1. Hold ``rst_n`` and ``fab_rst_n`` low with ``clk`` running.
2. Set ``test_mode`` and ``mbist_run`` high, with ``scan_en`` low.
3. After at least four ``clk`` cycles, release both resets. The reset
   synchronizers stay in the path in this mode, so the sequencer leaves reset
   on one core edge.
4. Wait for ``mbist_done``, about 2,570 ``clk`` cycles after the core
   release, then read ``mbist_fail``.
5. To find the failing macro, read ``MBIST_FAIL`` over AHB while still in
   ``mbist``. The fabric registers then run on ``clk``, so the AHB transfers
   must be driven from ``clk``. The result is lost at the next core reset,
   which the change of mode requires.
6. Hold both resets low again before changing ``test_mode`` or
   ``mbist_run``.

4.4 Scan shift and capture
--------------------------

The sequence below loads, captures and unloads the chains.

1. Hold both resets low with ``clk`` running, and set ``test_mode`` high with
   ``scan_en`` and ``mbist_run`` low.
2. The synchronizers are now bypassed, and the reset pins drive the
   synchronous resets directly, as any other input of a pattern. Shifting is
   not affected by them, because the scan path bypasses the reset logic.
3. Raise ``scan_en``. ``scan_phase`` starts at 0 and advances on every core
   edge, and group G shifts only on the edge at which ``scan_phase`` leaves G.
   Drive each group's ``scan_in`` bits and sample its ``scan_out`` bits around
   that group's own edge, 5 ns apart for one group, within the 2.0 ns input
   and output budgets. The fabric registers shift with group 0.
4. Keep ``scan_en`` high for a whole number of four-cycle frames, so that
   every group shifts the same number of bits.
5. Lower ``scan_en`` for capture. Every group then clocks on every core edge,
   and the capture clocks may run at 800 MHz.
6. Raise ``scan_en`` again to unload. The phase counter restarts at 0, so the
   groups' order is the same in every shift window.

The groups shift on four different core edges so that no edge clocks more than
27% of the scan flops.

4.5 Chain definitions
---------------------

The chains are stitched after placement and ordered again once the clock tree
is built, so that consecutive flops of a chain share a clock leaf wherever
they can. The final order is delivered with the netlist as ``nsu_scan.json``.
Its fields are listed below.

===========  ===================================================================
Field        Contents
===========  ===================================================================
``groups``   each group's clock gate instance, its scan flop count and share
``chains``   for each of the 16 chains its group, ``scan_in`` and ``scan_out``
             bit, and its cells in shift order, the first taking ``scan_in``
``nonscan``  the flops left out of the chains, each with its reason
===========  ===================================================================

Every scan flop is an ``SDFHx`` cell with an inverting output, so a bit is
inverted at every flop it passes. A lockup latch (``DLLx1``, open while its
clock is low) does not invert. Each chain of group 0 starts with a quarter of
the fabric registers, followed by one lockup latch clocked by the fabric test
clock and then by core registers, so that no chain ends on a fabric register.
Instance names are those of the netlist.

=================
5. Hand-off views
=================

The views below are delivered for each release, each from the final routed
database.

===========================  ==========================================================
View                         Contents
===========================  ==========================================================
GDS                          full layout with every cell layer
Abstract LEF                 outline polygon, pins, obstructions, M8 and M9 grid
Liberty timing model         one file per corner (SS and FF), each written alone
Netlist                      scan netlist with chain and group definitions
SPEF                         parasitics of the final database
SDC                          one file per mode (``func``, ``mbist``, ``shift``,
                             ``capture``)
IR maps                      sustained rebuild and shift workloads
===========================  ==========================================================

Each Liberty view is written with one corner loaded and from an SDC without a
driving cell on the clock port, so that the chip reads the block's own
clock-to-output and hold at every corner.
