..
   =============================================================================
   integration.rst : chip integration notes for the neighbor-search unit
   =============================================================================

##########################################
Oarfish-NSU Integration Notes
##########################################

The neighbor-search unit (``nsu``) is a flat ASAP7 block that the chip places
32 times, each copy with a halo-exchange router in the notch of its L-shaped
outline. It runs on an 800 MHz core clock and a 500 MHz fabric clock, holds 11
SRAM macros and is fully scanned in four staggered shift groups. Its ports,
registers and transfer rules are given in *Oarfish-NSU Interface*, and its
floorplan, budgets and test structure in *Oarfish-NSU Specification*.

The block is signed off as release 1.1: run F27, the clean ``make signoff``
of commit de7954f, and its ``signoff run --release`` print SIGNOFF PASS.
Release 1.1's views are F27's, and the figures of these notes are those of
release 1.1's views (run F27), except the figures that the frozen outline and
pins keep, which come from run F8's final database; each figure names its
run. ``make signoff`` at this commit builds the RTL with the seed mend of
section 8 and writes run F30's views; run F30 is signed off and is not a
release, and its figures are in the README, section 6.

==================================
1. Outline, ports and router links
==================================

1.1 Outline
-----------

The die is a rectilinear polygon of six vertices, listed below in um. The
notch from (141.426, 94.770) to the northeast corner belongs to the router and
is free on every layer of the block.

======  ===========  ===========
Vertex  x (um)       y (um)
======  ===========  ===========
1       0.000        0.000
2       280.692      0.000
3       280.692      94.770
4       141.426      94.770
5       141.426      187.380
6       0.000        187.380
======  ===========  ===========

The core is inset by 1.08 um on every edge, the notch edges included. Signals
and clocks use M1 to M7, and M8 and M9 carry only the power grid of section 2.
The abstract obstructs M1 to M7 over the whole L, except a clearance of one
track pitch around every signal pin, and leaves M8 and M9 to the supply pins.

1.2 Ports
---------

The pins are placed by edge, as listed below with their positions in run F8's
abstract and the budgets of the functional constraints. The outside budget is
the specification's input or output delay, counted from the mean clock arrival
at the block's port registers, and every minimum delay is 0. Pins alternate
between the two layers named.

===========================  =============================  ====  ======  ===================  ===========  ==========
Group                        Edge                           Pins  Layers  Span (um)            Clock        Outside
===========================  =============================  ====  ======  ===================  ===========  ==========
Integrator ``upd_*``         west                           74    M4, M6  y 97.4 to 141.1      ``clk``      500 ps
Departures ``dep_*``         notch, west-facing side        74    M4, M6  y 98.7 to 138.8      ``clk``      560 ps
Arrivals ``arr_*``           notch, south-facing side       74    M5, M7  x 187.1 to 237.1     ``clk``      560 ps
List port ``lst_*``          south                          279   M5, M7  x 3.1 to 90.0        ``clk``      625 ps
AHB-Lite ``ahb_*``, ``irq``  north                          87    M5, M7  x 52.5 to 103.1      ``fab_clk``  1.0 ns
``scan_in``, ``scan_out``    north                          32    M5, M7  x 103.6 to 121.9     shift clock  2.0 ns
Test ports                   north                          7     M5, M7  x 122.4 to 126.0     see below
Clocks and resets            north, near the inner corner   4     M5, M7  x 126.6 to 128.3     see 3.1
===========================  =============================  ====  ======  ===================  ===========  ==========

The test ports are ``test_mode``, ``scan_en``, ``mbist_run``,
``mbist_done``, ``mbist_fail`` and ``scan_phase[1:0]``. The three test inputs
are static in every mode. The specification gives the test outputs no budget,
and the constraints allow them 625 ps outside, half the core period, against
``clk``. ``scan_in`` and ``scan_out`` take 2.0 ns against the shift clock of
their chain's group in ``shift``. In the other modes ``scan_out`` takes 625 ps
against ``clk``, and ``scan_in`` takes 250 ps in ``func`` and 625 ps in
``mbist`` and ``capture``.

The constraints take a ``BUFx2_ASAP7_75t_R`` driver on every input and a
10 fF load on every output. A chip net with a weaker driver or a larger load
eats into the block's inside share of the period (*Oarfish-NSU
Specification*, section 11.4).

1.3 Router links
----------------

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

The block's grid runs from the M1 and M2 rails up to an M8 and M9 mesh, which
the chip feeds from VDD and VSS bumps. The block's IR sign-off assumes the
bump plan and grid below.

* The bumps stand on a 50 um grid whose first point is 25 um from the die's
  lower-left corner in both directions, with VDD at that point. VDD and VSS
  alternate in both directions, so each rail's nearest bumps are about 71 um
  apart on the diagonal.
* Each pad is 16 um square, and only pads that lie wholly over the L feed the
  block. This gives 16 pads, 8 per rail. The four grid points over the notch
  belong to the router, and the pads of the column at x = 275 um overhang the
  east edge.
* M8 and M9 carry a 1.9 um strap every 6 um for each net, so every pad covers
  two or three straps of its own net. The sources of the block's IR analysis
  are the M9 strap points under each pad, three per strap 6 um apart, and no
  other point of the mesh.

Run F8's database had the earlier mesh of 1.6 um straps every 25 um for each
net (7 on M8 and 11 on M9). Runs F10 and later, and so the views of run F27,
have the denser mesh.

The block's static drop is held to 3% per rail at 1.25 times each workload's
power, or 2.4% at the power that sign-off computes. That is the drop of this
level alone, from the pads down. The package, the bumps and the chip's own
grid take their drop above it, so the chip's budget must leave the block its
3%. A chip bump plan with the same rail sharing at a finer pitch is no worse
for the block. A coarser one, or one with a whole row of one rail, needs the
IR analysis repeated. The chip must place each copy so that its bump grid
falls on these points.

The drops measured so far are listed below. They rest on the macros' typical
Liberty power, so they are estimates.

=========================  =====  ===========  ================================
Workload                   Rail   Drop         Run
=========================  =====  ===========  ================================
Sustained rebuild          VDD    1.32%        sign-off on F27's GDS, de7954f
Sustained rebuild          VSS    0.73%        sign-off on F27's GDS, de7954f
Shift, 50% flop toggle     VDD    0.56%        shift run on F27's GDS, de7954f
Shift, 50% flop toggle     VSS    0.44%        shift run on F27's GDS, de7954f
=========================  =====  ===========  ================================

All four are within the 2.4% limit. On F8's earlier mesh the rebuild run
read 5.91% on VDD, at the northwest position banks. The two
workloads and the macro powers are given in *Oarfish-NSU Specification*,
section 13.

====================
3. Clocks and resets
====================

3.1 Clocks
----------

The block takes the two clocks below. Both pins are on the north edge near the
inner corner.

=============  ===========  ============================  ============================================
Clock          Period       Source                        Use
=============  ===========  ============================  ============================================
``clk``        1.25 ns      chip core clock, and the      core domain in every mode, the fabric
                            test controller in test       registers in every test mode, and the shift
                            modes                         clocks
``fab_clk``    2.0 ns       chip fabric clock,            AHB-Lite slave and configuration registers
                            asynchronous to ``clk``       in ``func`` only
=============  ===========  ============================  ============================================

No path between ``clk`` and ``fab_clk`` needs the chip's timing, because every
crossing is inside the block. The block makes its own shift clocks
(``shift_clk0`` to ``shift_clk3``) and the fabric test clock (``fab_test_clk``)
from ``clk``. These clocks appear in the test-mode constraints but have no
pin. Every port budget is counted from the mean clock arrival at the block's
own port registers, and the timing model carries the block's insertion delay,
so the chip's tree balances against the model's clock pin and not against an
internal leaf. On run F27's final database the mean clock arrival over the
13,485 core registers of ``clk`` is 548.8 ps at SS.

3.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The chip may drive them from any
clock. Their minimum lengths are listed below.

=============  ======================  ==============================================
Reset          Minimum low time        Release of the internal reset
=============  ======================  ==============================================
``rst_n``      4 ``clk`` cycles        2nd or 3rd ``clk`` edge after the rise
``fab_rst_n``  4 ``fab_clk`` cycles    2nd or 3rd ``fab_clk`` edge after the rise
=============  ======================  ==============================================

``fab_rst_n`` is the slave's HRESETn. The AHB-Lite master drives IDLE while it
is low and starts no transfer whose address phase falls before the 4th
``fab_clk`` edge after it rises. The slave answers such transfers OKAY and
may ignore them.

Both clocks must run while a reset is low, because every register other than
the synchronizers has a synchronous reset. The lengths are derived in
*Oarfish-NSU Specification*, section 4.1, for the specified clock periods. A
slower ``fab_clk`` of period *F* needs ``rst_n`` low for at least
3 *F* / 1.25 ns - 3 core cycles. The constraints bound each reset pin to one
core period and give it no hold check. In ``shift`` and ``capture`` the
synchronizers are bypassed and the pins drive the synchronous resets directly,
and both resets are then timed as inputs on ``clk``.

=================================
4. Test modes and their sequence
=================================

4.1 Inputs
----------

The test controller drives ``test_mode``, ``scan_en``, ``mbist_run``, both
resets and ``clk``. The four modes and the values of the test inputs are
listed below.

===========  =============  ===========  =============  ================  ==============  ======================
Mode         ``test_mode``  ``scan_en``  ``mbist_run``  Synchronizers     Fabric clock    Group clock gates
===========  =============  ===========  =============  ================  ==============  ======================
``func``     0              0            0              in path           ``fab_clk``     every edge
``mbist``    1              0            1              in path           ``gclk[0]``     every edge
``shift``    1              1            0              bypassed          ``gclk[0]``     gate G on edge G of 4
``capture``  1              0            0              bypassed          ``gclk[0]``     every edge
===========  =============  ===========  =============  ================  ==============  ======================

``test_mode`` selects the fabric clock mux, which has no glitch protection. It
may therefore change only while both resets are held low, so that a glitch at
the switch reaches only registers in reset. ``mbist_run`` changes under the
same rule. Every mode's constraints hold the three test inputs constant, so
their transitions are not timed in the block. ``scan_en`` reaches every scan
flop and the four group clock gates, so the chip must either time it from the
test controller to within one core cycle or change it with ``clk`` stopped.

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

The four groups shift at 200 MHz on four different core edges, 1.25 ns apart,
so that no edge clocks more than 27% of the scan flops. A 2-bit phase counter
selects the group, and the block drives it out on ``scan_phase[1:0]``. Group G
shifts on the rising edge of ``clk`` that ends the cycle in which
``scan_phase`` equals G. The sequence below loads, captures and unloads the
chains.

1. Hold both resets low with ``clk`` running, and set ``test_mode`` high with
   ``scan_en`` and ``mbist_run`` low. The synchronizers are now bypassed, and
   the reset pins drive the synchronous resets directly, as any other input
   of a pattern. Shifting is not affected by them, because the scan path
   bypasses the reset logic.
2. Raise ``scan_en``. The counter leaves 0 and advances on every core edge,
   so group 0 shifts first. Drive each group's ``scan_in`` bits and sample its
   ``scan_out`` bits around that group's own edge, 5 ns apart for one group,
   within the 2.0 ns budgets of section 1.2. The fabric registers shift with
   group 0.
3. Keep ``scan_en`` high for a whole number of four-cycle frames, so that
   every group shifts the same number of bits.
4. Lower ``scan_en`` for capture. The counter returns to 0, and every group
   clocks on every core edge, at up to 800 MHz.
5. Raise ``scan_en`` again to unload. The counter starts from 0 again, so the
   groups' order is the same in every shift window.

4.5 Chain definitions
---------------------

The 16 chains are stitched after placement and ordered again once the clock
tree is built, so that consecutive flops of a chain share a clock leaf
wherever they can. Chains 4G to 4G + 3 belong to group G, and chain *c* runs
from ``scan_in[c]`` to ``scan_out[c]``. The final order is delivered as
``nsu_scan.txt``, a text file of one record a line, written from the final
database by tracing every chain from its ``scan_in`` port. Its records are
listed below.

=============  ===================================================================
Record         Contents
=============  ===================================================================
``design``     the scan enable and test mode ports and the number of scan flops
``group``      each group's clock gate instance, its scan flop count, share and
               shift edge
``chain``      each chain's group, ``scan_in`` and ``scan_out`` bit, length,
               lockup latch count, shift edge, and whether ``scan_out`` gives the
               complement of the bit shifted in
``cell``       one line per cell in shift order, the first taking ``scan_in``,
               with its kind (flop or lockup), instance and clock domain
``nonscan``    each flop left out of the chains, with its cell
=============  ===================================================================

Every scan flop is an ``SDFHx`` cell with an inverting output, so a bit is
inverted at every flop it passes. A lockup latch (``DLLx1``, open while its
clock is low) does not invert. Each chain of group 0 starts with a quarter of
the fabric registers, followed by one lockup latch on the fabric test clock and
then by core registers, so that no chain ends on a fabric register. Instance
names are those of the netlist, without the escape of Verilog. On run F27 the
file holds 14,134 scan flops with chain lengths of 840 to 901, 4 lockup
latches, and group shares of 23.79%, 25.50%, 25.21% and 25.50%. The six
non-scan flops are the four reset synchronizer stages and the two phase
counter bits.

=================
5. Hand-off views
=================

The views are written by ``make views`` from the final routed database into
``build/views``, and the IR maps by ``make ir-maps`` into ``runs/`` from the
voltage files of the two sign-off IR runs. The files are listed below.

==============================  ============================================================
File                            Contents
==============================  ============================================================
``nsu.gds``                     full layout with fill, the file that sign-off reads
``nsu.lef``                     abstract with the L outline, signal pins, VDD and VSS on
                                M8 and M9, and obstructions on M1 to M7 over the L only
``nsu_slow.lib``                timing model at SS, 0.63 V, 100 C (section 6)
``nsu_fast.lib``                timing model at FF, 0.77 V, 0 C (section 6)
``nsu.v``                       scan netlist with fillers and taps, without supply pins
``nsu_lvs.v``                   the same netlist with supply pins
``nsu_scan.txt``                chains and groups (section 4.5)
``nsu_slow.spef``               parasitics of the final extraction
``nsu_fast.spef``               the same extraction, because the kit holds one RC corner
``nsu_func.sdc``                functional constraints
``nsu_mbist.sdc``               MBIST constraints
``nsu_shift.sdc``               scan shift constraints with the four shift clocks
``nsu_capture.sdc``             at-speed capture constraints
``ir_<rail>_<workload>.png``    IR map of VDD or VSS for the sustained rebuild or shift
                                workload, with the supply sources marked (four files)
==============================  ============================================================

Each mode's SDC is written by the timing tool from the block's own
constraints. Every port budget in it is a plain number against ``clk``,
``fab_clk``, ``fab_test_clk`` or a shift clock, with the register nearest the
mean clock arrival as its reference pin, so the file needs no procedure beyond
standard SDC. The reset pins in ``shift`` and ``capture`` take a delay of 0 at
the ``clk`` port instead. The files are meant for timing the block flat in the
chip with ``nsu.v`` and the SPEF, and the chip replaces the port delays with
its own.

=================
6. Timing model
=================

``nsu_slow.lib`` and ``nsu_fast.lib`` are extracted timing models of the cell
``nsu``, written from the final database and its SPEF with one corner loaded a
session. ``nsu_slow.lib`` is for setup and ``nsu_fast.lib`` for hold at the
chip's fast corner. Each model is written from the functional constraints
without driving cells and port delays, so it times every port from the port
itself, and the chip applies its own drivers, loads and port delays. The
block's clock tree is propagated, so each arc holds the insertion delay.

The model holds one clock-to-output arc per output, that of the longest path,
and one setup and one hold constraint per input. It carries no OCV derate, so
the chip must apply its own. It covers ``func`` only, and the test modes must
be timed flat with ``nsu.v``, the SPEF and the mode's SDC.

The slow model was compared with the database on one input and one output of
each port group, each port alone against its clock with no budget, with ideal
inputs, a 10 fF output load and no derate. The slacks below, in ps, come from
``make views`` on run F27's final database.

=================  ===========  ==========  ==========  ==========  ==========
Port               Clock        Setup db    Setup lib   Hold db     Hold lib
=================  ===========  ==========  ==========  ==========  ==========
``upd_valid``      ``clk``      1,354.2     1,354.2     -321.1      -321.1
``upd_ready``      ``clk``      342.9       344.9       642.7       858.4
``arr_valid``      ``clk``      1,481.8     1,481.8     -320.8      -320.8
``dep_valid``      ``clk``      396.1       396.6       703.1       805.3
``lst_req_valid``  ``clk``      1,341.4     1,341.4     -328.7      -328.7
``lst_rsp_valid``  ``clk``      361.1       361.5       641.6       840.9
``ahb_hwrite``     ``fab_clk``  1,907.9     1,907.9     -72.3       -72.3
``ahb_hreadyout``  ``fab_clk``  1,660.8     1,661.3     275.6       291.4
=================  ===========  ==========  ==========  ==========  ==========

Setup at every port and hold at the inputs agree within 2.0 ps, and ``make
views`` fails when any of them differs by more than 5 ps. Hold at the outputs
differs by up to 215.7 ps, because the model has only the longest
clock-to-output path. With the 5% OCV of the functional constraints, run F8's
database showed 17.5 to 54.5 ps less setup slack and 13.8 to 37.2 ps less
input hold slack than the model, which is the margin that the chip's derate
must supply.

=========================
7. Known limitations
=========================

The limitations below hold for release 1.1's views.

* The block's own margins at sign-off on run F27's GDS (commit de7954f) are
  small: setup +11.2 ps at SS, hold +0.53 ps at FF (+0.99 ps between
  registers), and the port registers within 51.3 ps of the mean clock arrival
  at SS (limit 62.5 ps). Flat timing of the chip may read hold a few ps worse
  than the block alone.
* The views in the build are written from the final database that
  ``make views`` was last run on. runs/views.rst records each writing of
  the views, the last of them by run F30's ``make signoff``.
* The timing models give the longest clock-to-output path for hold as well,
  which is optimistic. On run F27 at SS the model overstated the output hold
  slack by up to 215.7 ps (``upd_ready``). Hold at the block's outputs must be
  timed flat with ``nsu.v`` and the SPEF.
* The timing models carry no OCV and cover ``func`` only.
* The SRAM macros have typical Liberty views only, derated by 10%, so every
  path through a macro is an estimate, in the views and in sign-off alike.
* The slow and fast SPEF files are one extraction, because the kit's rules
  hold one RC corner.
* Transitions of ``test_mode``, ``scan_en`` and ``mbist_run`` are not timed
  (section 4.1).
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and the macros are taken as their LEF
  pins.

=========================================
8. Release 1.1
=========================================

Release 1.1 changes the block's behaviour inside only (*Oarfish-NSU
Specification*, rules H8 and H14). The functional ECO on release 1.0's layout
did not route, so release 1.1 is a full rebuild of the new RTL with release
1.0's floorplan, pin, grid and tree scripts (run F27). What changes for the
chip is listed below.

* **Ports.** No port is added, removed or renamed, and the pins keep their
  layers, places and order: sign-off's frozen check compares the ports, pins,
  pin order and outline with release 1.0's placed database, whose ports,
  pins, die and core equal those of its final database. The cells inside are
  placed and routed anew.
* **Integrator port.** ``upd_ready`` may now also fall when a lookup yield,
  walker turn or position yield of rule H14 stalls the front end while the
  skid buffer holds an update: for one cycle, or two when the stall lasts
  two, and the flags of one bank come at least 33 cycles apart
  (*Oarfish-NSU Interface*, integrator port). With random IDs this is rare; a stream built to hold one
  bank was taken at 1.033 cycles an update.
* **Extent of the change.** Every cell inside is placed and routed again.
  The functional ECO, which would have added 302 gates, 27 scan flops and 3
  clock gates and removed 44 gates inside the core link logic with every
  other cell kept in place, is in the tree but was not used (its record
  gives why).
* **Views.** ``make signoff`` wrote the views of release 1.1 on run F27's
  final database. Its scan file lists 14,134 scan flops in 16 chains
  (release 1.0: 14,420).
* **Known fault.** In releases 1.0 and 1.1 a seed link read granted in the
  last cycle of a walk is taken a cycle late, so a dirty particle can be
  cleared without a rebuild and a pair can be missing from both lists while
  ``lst_stable`` is high. The RTL after release 1.1 mends it, and its
  layout (run F30, commit b485b7f) is signed off but not released; release
  1.1's views do not contain the mend.
