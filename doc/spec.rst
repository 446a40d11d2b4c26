..
   =============================================================================
   spec.rst : specification of the neighbor-search unit
   =============================================================================

##########################################
Oarfish-NSU Neighbor-Search Unit
##########################################

=========
1. Design
=========

The neighbor-search unit (``nsu``) keeps the Verlet neighbor lists of the
particles that one spatial subdomain of the particle-simulation accelerator
owns. The chip holds 32 units. Each unit owns up to 512 SPH or DEM particles
on a grid of 256 cells and keeps a list of up to 27 neighbors for every
particle. The unit is built flat in the ASAP7 PDK as one level, ``nsu``, with
11 SRAM macros. It was planned at about 50,000 standard cells, and the first
synthesis gave 84,333 at two distance lanes (section 7).

Integrator updates enter on the west edge. The update front end hashes each
new position to its grid cell, looks up the particle's link entry and sorts
the update into one of the classes of section 2.1. The cell-list manager keeps
one doubly linked list of particles per cell in the link banks. A particle
whose drift from its reference position exceeds the drift limit is marked
dirty. The rebuild engine takes dirty particles in batches that share a home
cell, walks the 27 cells around the home cell once per batch, and tests every
candidate pair in the distance lanes. The patcher writes each center's new
list and adds or removes the center in its neighbors' lists in place. Force
pipelines read the lists on the south edge. Particles that leave the
subdomain depart over a credit link to the halo-exchange router in the notch
of the outline, and particles that enter arrive over a second link.
Configuration and status are on a 32-bit AHB-Lite slave in the fabric clock
domain.

The port-level behaviour that verification needs is given in *Oarfish-NSU
Interface*. Chip-level rules are in *Oarfish-NSU Integration Notes*.

===========
2. Function
===========

2.1 Update classes
------------------

An update and an arrival carry a particle ID, three 20-bit unsigned
fixed-point coordinates and a 3-bit type. The front end classifies each one as
shown below. Coordinates are in LSBs throughout this document.

================  ===========================  ===================================================
Class             Condition                    Action
================  ===========================  ===================================================
In-cell update    present, inside, same cell   position written, drift test
Cell move         present, inside, new cell    deleted from the old list, inserted at the head of
                                               the new list, position written, drift test
Insertion         absent, inside               inserted at the head of its cell's list, reference
                                               taken from the position, marked dirty
Departure         present, outside             deleted, marked not present, departure flit sent,
                                               departure batch removes it from every list
Dropped           absent, outside              no effect
================  ===========================  ===================================================

An arrival is handled exactly like an update. An arrival to a present ID is
handled as an update of that particle and also counts one collision
(``COLLISIONS``). A position is inside the domain when ``LO_a <= c_a < HI_a``
holds on all three axes. The type field is stored with the position and is
sent with a departure.

2.2 Lists
---------

The list of particle *i* holds the IDs of the particles that passed the pair
test of section 10 against *i* at the later of the two particles' most recent
rebuilds. A list holds only particles of the 27 cells around the cell of the
particle rebuilt then, because the walk reads no other cells. A list never
holds a duplicate or the particle itself, and the order of IDs within a list
is free. A pair that would give either list a 28th entry
is left out of both lists, and both lists set their ``overflow`` bit (section
8.5).

``lst_stable`` is high when no update, move, insertion, departure, rehash,
batch or patch is pending and the dirty set is empty. While it is high, every
list obeys the rule above for the positions that the unit holds.

2.3 Configuration
-----------------

The cell size (``CELL_SHIFT``), the domain bounds (``LO_*``, ``HI_*``), the
drift limit and the list radius are held in the fabric domain and copied into
core shadow registers by a handshake. Every load of them hashes every present
particle again and then marks it dirty (section 8.6). The values that software must program
are derived in section 10.

=========
3. Clocks
=========

The clocks are listed below. SDC clock names equal the names in the first
column.

================  ===============================  ===========  ==========================================
Clock             Source                           Period       Use
================  ===============================  ===========  ==========================================
``clk``           port                             1.25 ns      core domain in every mode
``fab_clk``       port, asynchronous to ``clk``    2.0 ns       AHB-Lite slave and configuration registers
                                                                in ``func``
``shift_clk0-3``  generated on group clock gate G  5.0 ns       scan shift of group G, rising on core edge
                                                                G of each four-cycle frame
``fab_test_clk``  generated on the fabric clock    as source    fabric registers in every test mode, where
                  mux                                           an SDC needs it
================  ===============================  ===========  ==========================================

The core domain is split into four group clocks (``gclk[3:0]``), one per
regional scan group, each behind its own clock gate in ``nsu_test_clocks``.
Outside ``shift`` every gate is enabled on every edge, so the four group
clocks are one domain. The RTL connects each macro to the group clock of the
unit that owns it. The clock tree stage moves each macro's clock pin to its
own buffer on the nearest leaf of the four group trees that drives registers
directly, so that the macro is clocked with the registers around it. The
group a macro hangs on matters only in ``shift``, where the macros hold no
scan state. The fabric registers are clocked by ``fab_clk`` in ``func`` and
by ``gclk[0]`` in every test mode, through a static mux selected by
``test_mode``.

3.1 Clock tree
--------------

The tree is built from LVT ``BUFx12`` buffers, in clusters of at most 20 sinks
within 40 um, with clock wires estimated on M5. The settings and the reasons
for them are listed below.

===================================  ==================================================================
Setting                              Reason
===================================  ==================================================================
One buffer type, ``BUFx12``          strong enough for the 60 ps clock slew of sign-off on every leaf
Clusters of 20 sinks within 40 um    keeps leaf wires short at the slew limit
Clock wires estimated on M5          the platform's estimate (51 ohm/um) is nearly three times M5's
Macro clock pins off the tree        the tree builder would put the macros on a tree of their own,
                                     clocked well before the registers
Fabric mux arc cut while building    otherwise every core register is balanced against the test-mode
                                     path through two trees in a row
Repair after the tree                port budgets count from the mean arrival at the port registers,
                                     which only the built tree gives
===================================  ==================================================================

In test mode the fabric tree hangs on the net of group gate 0 itself, so that
it starts where group 0's own tree starts.

The clock enters on the north edge near the inner corner. Its trunk runs to
the four group gates, and each group's tree below its gate is built over that
group's registers and functional clock gates. The builder sets each branch
point at the middle of its sinks' box, and for a gated net whose registers
lie on both arms of the L that point falls in the notch, where the legalizer
then moved buffers up to 100 um from their sinks (run F8). Three steps keep
the tree in the L:

=====================================  ==================================================
Step                                   Reason
=====================================  ==================================================
Functional gates with sinks on both    each gated tree is built over one arm, so no leaf
arms copied before the tree; the copy  wire turns the inner corner (12 gates in run F10)
drives the sinks east of the notch
Builder run with ``-obstruction_``     keeps most branch points off the notch's placement
``aware``                              blockage (119 cells in the notch without, 2 with
                                       both steps, on F10's placed database)
Tree cells over 10 um from their       mends what the builder still leaves outside its
sinks' box moved to the box's middle,  sinks, lowest level first, before hold repair
kept out of the notch
=====================================  ==================================================

The group gates stay single, because the shift constraints define each
group's clock on its gate, and buffers for each arm behind them left the
builder unable to balance the arms (run F10c, up to 223 ps of skew in a
group). A Manhattan route between the two arms passes the inner corner at no
extra length, so no branch needs to cross the notch. The tree stage is judged
by ``make check-clock-tree``, which fails when a clock cell stands outside the
rows of the L or a clock net's driver stands over 30 um from its sinks' box.

The tree's leaf nets are routed only at the global route stage, and there
some went round a macro on M2 and M3: the legalizer had left their drivers at
a link or list bank's edge with the registers across the macro, and the
global router gives the clock layers (M4 to M7) only to the nets above the
leaves. The global route stage therefore reads every register and macro
clock pin at the typical corner on the first global routes, in a session of
its own with the typical Liberty, and mends each pin over 54 ps (10% under
the 60 ps limit) before any repair: a leaf driver over 15 um from the centre
of its sinks moves there, or else a ``BUFx12`` repeater at the centre of the
slow sinks drives them. Only the new and moved cells are legalized, and only
their nets are routed again. On run F14's first global routes 136 pins were
over 54 ps (worst 219.4 ps); 2 drivers moved and 21 repeaters were added, and
the same reading then gave 2 pins over 54 ps and none over 60 ps (worst
55.2 ps).

The registers on port paths must stay within 5% of the period (62.5 ps) of
the mean clock arrival. The global route stage reads them in a session with
the slow corner alone (with both corners loaded the slow arrivals read up to
18 ps early, run F14), traces them from the data and the scan ports (619
registers), and runs the rule twice, in the clock round and again after the
repair: a port register over 45 ps late takes its clock one buffer level
higher, at its nearest clock gate, or at its own pin where the driver above
stands within 15 um. A register that the rule cannot move and that the
routed database reads over 55 ps late gets a faster clock buffer in place in
the routed ECO. On run F15 the worst port register read +52.9 ps at sign-off.

Hold and setup are repaired at the global route stage with extra margins on
the capture clock pins whose endpoints lost slack from the global routes to
the extraction on run F14 (``flow/drift_margins.txt``, generated by
``scripts/drift_margins.py``); endpoints that the repair leaves under the
hold margin get delay cells. The routed ECO changes threshold voltages only,
in place, so no net is routed again (run F15, ``runs/f15_route.rst``).

The core and fabric domains exchange data only through the crossings of
``nsu_cdc_handshake`` and ``nsu_sync``. Every crossing is bounded to one core
period (1.25 ns) by the specification.

=========
4. Resets
=========

Both resets are active low, asserted asynchronously and released
synchronously through a two-stage synchronizer in their own domain
(``u_rst_sync_core``, ``u_rst_sync_fab``). Every other register has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
resets may be asserted in any order and may overlap. While a domain is in
reset, no port behind it accepts a transfer, as given per port in
*Oarfish-NSU Interface*, section 4.

4.1 Minimum lengths
-------------------

The minimum reset lengths are given below.

=============  ======================  ==============================================
Reset          Minimum low time        Release of the internal reset
=============  ======================  ==============================================
``rst_n``      4 ``clk`` cycles        2nd or 3rd ``clk`` edge after the rise
``fab_rst_n``  4 ``fab_clk`` cycles    2nd or 3rd ``fab_clk`` edge after the rise
=============  ======================  ==============================================

The length follows from what each reset must clear. The synchronizer's output
rises as soon as the pin falls, but the synchronous resets act only on a clock
edge. The first edge after the fall can meet the reset tree while it is still
switching, because the asynchronous assertion is bounded only to one period,
so that edge is not counted. The second edge clears every register of the
domain at once, the skid buffers, pipelines, credit counters and the domain's
own side of each crossing included. After the rise, the synchronizer holds the
internal reset for two or three more edges, which clear again.

The crossings set the length. After a reset of its source side, a handshake's
destination must see the source idle for at least three of its own clock edges
before the source starts again. Otherwise a capture taken from a request still
held in the destination's synchronizer could be loaded by the next transfer.
The source is idle from its first clearing edge until its release, two or
three edges after the rise, and then for the two edges that its own reply
synchronizer needs before it reads a real reply. A low time of *L* cycles of
period *T* therefore keeps the source idle for at least (*L* + 3) *T*. The
cases are listed below.

====================  ===========  =====================  ==================  =============
Reset (source side)   Period *T*   Destination needs      Idle at *L* = 4     Least *L*
====================  ===========  =====================  ==================  =============
``rst_n``             1.25 ns      3 x 2.0 ns = 6.0 ns    8.75 ns             2
``fab_rst_n``         2.0 ns       3 x 1.25 ns = 3.75 ns  14.0 ns             1
====================  ===========  =====================  ==================  =============

A destination reset needs no extra length, because the destination leaves
reset in the release state and captures only a request that starts from idle
again. The specification sets four cycles for both pins, which leaves at least
2.75 ns of margin. In every test mode both sides run on ``clk``, and the need
falls to 3.75 ns. The figures hold for the specified clocks. A slower
``fab_clk`` (period *F*) needs ``rst_n`` low for at least 3 *F* / 1.25 ns - 3
core cycles.

In ``shift`` and ``capture`` the synchronizers are bypassed and the pins drive
the synchronous resets directly. The test controller must then hold a reset
low for at least four ``clk`` cycles, of which the second and later edges
clear. In ``mbist`` the synchronizers stay in the path (section 9, rule H11).

4.2 Core reset alone
--------------------

A core reset clears every core register. This covers the skid buffers, the
hazard table, the dirty set, the candidate buffers, the lanes and patcher, the
list port queue, the router link credit counters and arrival buffer, the
performance counters, the configuration shadows and ``cfg_loaded``, and the
core side of both crossings. The macros keep their contents, and the
initialization sweep of section 6.2 then clears them.

The fabric keeps running. Within three ``fab_clk`` cycles it sees that the
core holds no configuration, ``STATUS.cfg_pending`` rises, and the fabric
sends the whole configuration bundle again as soon as the core is out of reset,
without a write from software. The core therefore resumes with the values that
AHB reads back (rule H10). A configuration transfer that the reset cuts off is
never loaded in part. The snapshot copies of ``STATUS`` bits 0, 1, 3 and 4
and of the counters keep their values from before the reset until the first
snapshot after the release, which shows ``core_ready`` low and the counters
at zero.

After the core reset is released, the unit accepts no update, arrival or list
request, grants no arrival credit and holds ``lst_stable`` low until the
initialization sweep has ended and the configuration has been loaded. The
sweep takes 256 cycles. The reload runs beside it and takes at most about 17
core cycles once the fabric is out of reset. With the fabric out of reset,
``upd_ready`` and ``lst_req_ready`` therefore rise on the 260th ``clk`` edge
after the rise of ``rst_n``, or on the 261st when the synchronizer's first
stage resolves late. The first arrival credit follows on the same edge, since
its own 8-cycle delay has long passed (*Oarfish-NSU Interface*, section 2.3).
Like every load, the reload starts a rehash (section 8.6), which passes all
512 IDs through the front end before the first update is applied.
``STATUS.core_ready`` rises when the core is first idle after the reset, that
is after sweep, reload and rehash.

4.3 Fabric reset alone
----------------------

A fabric reset clears every fabric register. The configuration registers,
``IRQ_STATUS``, ``IRQ_ENABLE``, the snapshot copies and the fabric side of
both crossings return to their reset values, and ``irq`` falls.

The core keeps running on its shadow copies, which are loaded only by a
completed write handshake. A fabric reset alone therefore does not change the
configuration that the core uses, and no particle is marked dirty. AHB then
reads the reset values of the configuration registers, not the values in use.
Software must write every configuration register again after a fabric reset
alone, because the next write sends the whole bundle, reset values included.
The core's snapshot sender sees its acknowledge fall and starts a new snapshot
after the release.

4.4 Both resets
---------------

When both resets are asserted, in any order, the unit returns to its power-up
state. The configuration registers hold their reset values, and the fabric
sends them to the core once both domains are out of reset, because
``cfg_loaded`` is low.

========
5. Modes
========

The four sign-off modes and the values of the test inputs in each are listed
below. ``test_mode`` changes only while both resets are held, so the fabric
clock mux needs no glitch protection, and every mode's SDC sets the inputs by
case analysis.

===========  =============  ===========  =============  ================  ==============  ======================
Mode         ``test_mode``  ``scan_en``  ``mbist_run``  Synchronizers     Fabric clock    Group clock gates
===========  =============  ===========  =============  ================  ==============  ======================
``func``     0              0            0              in path           ``fab_clk``     every edge
``mbist``    1              0            1              in path           ``gclk[0]``     every edge
``shift``    1              1            0              bypassed          ``gclk[0]``     gate G on edge G of 4
``capture``  1              0            0              bypassed          ``gclk[0]``     every edge
===========  =============  ===========  =============  ================  ==============  ======================

The sequence in which the test controller moves between modes is given in
*Oarfish-NSU Integration Notes*, section 4.

===========
6. Memories
===========

6.1 Banks
---------

The eleven macros are listed below with their kit sizes. Each stands behind a
wrapper (``nsu_sram_128x64``, ``nsu_sram_256x64``, ``nsu_sram_256x32``,
``nsu_sram_256x128``) that holds the MBIST input mux and the macro and nothing
else.

==================  ===================  =====  ==============  ===============================  ============================
Bank                Macro                Count  Size (um)       Word                             Mapping
==================  ===================  =====  ==============  ===============================  ============================
Position P0 to P3   ``fakeram7_128x64``  4      16.72 x 21.60   type, x, y, z                    bank id[1:0], addr id[8:2]
Link L0, L1         ``fakeram_256x64``   2      16.72 x 42.00   present, cell, next, prev,       bank id[0], addr id[8:1]
                                                                coarse reference
Cell head H         ``fakeram7_256x32``  1      8.36 x 42.00    head pointer                     address = cell
List Q0 to Q3       ``fakeram_256x128``  4      16.72 x 84.00   half of a list word              pair id[8], addr id[7:0]
==================  ===================  =====  ==============  ===============================  ============================

The link bank's address mux for MBIST is one more leg of the link arbiter's
AND-OR mux, selected by the static ``mbist_run`` input, so the link wrapper is built
without its own BIST address mux and the pointer loop keeps its gate count.
The kit ships no behavioral model for ``fakeram7_128x64``, so the project
provides its own models for all four macro types.

The internal word layouts are listed below. Unused bits are written as zero.

=============  ==========================================================================
Word           Fields (bit ranges)
=============  ==========================================================================
Position       x [19:0], y [39:20], z [59:40], type [62:60]
Link           present [0], cell [8:1], next [18:9], prev [28:19], rx [39:29], ry [50:40],
               rz [61:51]
Head           head pointer [9:0]
List           256 bits as seen on ``lst_rsp_data``, Q0 or Q2 holding [127:0] and Q1 or Q3
               holding [255:128] (*Oarfish-NSU Interface*, section 2.4)
=============  ==========================================================================

A pointer is 10 bits wide. Bit 9 is the null flag and bits 8 to 0 are a
particle ID, so the null pointer is ``10'h200``. A list word is always read
and written on both macros of its pair in the same cycle, so no reader sees
half of an update.

6.2 Initialization sweep
------------------------

After every core reset the unit writes every head entry to null, every link
entry to not present and every list word to an empty list with ``overflow``
clear. The three sweeps run in parallel on their own counters and take 256
cycles. ``upd_ready``, ``lst_req_ready``, the arrival credits and
``lst_stable`` stay low until all three have ended. A list request in the
first cycle after the sweep returns an empty list.

========
7. Units
========

The units and their modules are listed below. The cell counts are the first
estimates at four lanes, used only to size the floorplan, and the first
synthesis replaces them (section 16).

=======================  ======================================  ====================================================  ============
Unit                     Module                                  Function                                              Cells (est.)
=======================  ======================================  ====================================================  ============
Update front end         ``nsu_update_frontend``                 skid buffer, cell hash, link lookup, drift and        4,500
                                                                 domain check, position write, dispatch
Cell-list manager        ``nsu_list_manager``                    delete and insert, read-modify-write of link and      4,000
                                                                 head entries
Hazard table             ``nsu_hazard_table``                    eight operations in flight, held neighborhood         1,800
Link arbiter             ``nsu_link_arbiter``                    grants L0, L1 and H among walkers, manager, MBIST     800
Dirty set                ``nsu_dirty_set``                       512-bit dirty vector, batch choice by home cell       3,500
Walkers                  ``nsu_walker`` (4)                      chase one cell list each                              4 x 900
Candidate buffer         ``nsu_candidate_buffer``                two 32-entry buffers, ``LANES`` read ports            6,000
Distance lanes           ``nsu_distance_lane`` (``LANES``)       saturating difference, squares, sum, compare          4 x 2,000
Patcher                  ``nsu_patcher``                         center list, list difference, neighbor edits          6,000
List port                ``nsu_list_port``                       request queue, arbitration with the patcher,          2,500
                                                                 response skid buffer
Router links             ``nsu_router_tx``, ``nsu_router_rx``    credit counters, four-flit arrival buffer             1,500
AHB slave, registers     ``nsu_ahb_regs``                        fabric registers, snapshot copies, interrupt          3,000
Crossings                ``nsu_cdc_handshake``, ``nsu_sync``     request and acknowledge handshakes, synchronizers     600
MBIST                    ``nsu_mbist``                           one March C- sequencer for all eleven macros          3,500
Test clocking            ``nsu_test_clocks``                     phase counter, group clock gates, fabric clock mux    150
Wrappers                 ``nsu_clock_gate``, ``nsu_sram_*``      clock gate and macro wrappers
=======================  ======================================  ====================================================  ============

The link side of the core (front end, manager, hazard table, arbiter, walkers,
dirty set, router links) is collected in ``nsu_core_link`` and the list side
(candidate buffer, lanes, patcher, list port) in ``nsu_core_list``. ``LANES``
is the sizing parameter, from 2 to 4, set to the value whose cell count comes
nearest 50,000, and ``CAPS`` reports it.

The first synthesis (flat, ASAP7) gave the counts below, well above the
estimate. Two lanes come nearest 50,000, so ``LANES`` is 2. Both counts stay
under the specification's ceiling of 100,000 cells.

========  ==========  ===============  ==========  ================
LANES     Cells       Cell area um2    Flops       BUFx2 buffers
========  ==========  ===============  ==========  ================
4         93,425      20,755           14,976      9,292
2         84,333      19,602                       8,960
========  ==========  ===============  ==========  ================


=============================
8. Operation and throughput
=============================

8.1 In-cell update
------------------

An in-cell update costs one link-bank read (the lookup) and one position-bank
write, both pipelined, so one is accepted every cycle. Each link bank is
granted in the order below.

=====  ===============================================================
Order  Requester
=====  ===============================================================
1      initialization sweep
2      center reference write of the home-cell walker
3      second half of a manager read-modify-write
4      front-end lookup
5      deferred center reference write (one-word hold)
6      batch formation read
7      other manager accesses
8      walker chasing a fetched next pointer (two walkers take turns)
9      walker reading the first entry of a cell
=====  ===============================================================

A center reference write that meets the lookup on its bank is kept in the
one-word hold and written in the next cycle that the lookup leaves free. In
a cycle in which a bank yields (rule H14), the lookup is refused on that bank
and the others keep the order above. A bank in a walker turn (rule H14)
refuses the lookup, the batch formation read and the other manager accesses.
Orders 1, 2, 3 and 5 keep their place, and the walkers take the bank next.

The head bank is granted in the order below. A walker's head read goes ahead
of the manager's head accesses, so a move, insertion or departure can take one
or two cycles longer while a walk reads its 27 heads. This is arbitration and
not a wait on the hold.

=====  ===============================================================
Order  Requester
=====  ===============================================================
1      initialization sweep
2      manager's reserved head write (second half of its read-modify-write)
3      batch formation read of the home cell's head
4      walker reading a cell's head
5      other manager head accesses
=====  ===============================================================

Each position bank is granted in the order below.

=====  ===============================================================
Order  Requester
=====  ===============================================================
1      position write of an update in its cycle of dispatch
2      rehash read (section 8.6)
3      batch's read of a center's position
=====  ===============================================================

The batch reads each center's position while it collects the centers, so
every position is read before the walk starts. In-cell updates whose IDs all
lie in one position bank write it in every cycle. The position yield of rule
H14 therefore holds the dispatch of an update that would write the bank of a
read refused for 32 cycles, so each center's read is granted within 33
cycles of asking.

The front end tests the drift against the stored reference (section 10) and
marks the particle dirty when the test fails. A lookup takes only the bank of
its own particle, so the walkers keep the other link bank in that cycle. The
lookup loses a cycle to a yield only after 32 lookups in a row have taken one
bank while a requester of orders 5 to 9 waited for it, and to a walker turn
only after a walker has waited 32 cycles for one bank (rule H14). With random
IDs a lookup starts a run of 32 on one bank with a probability of about
2^-31, so a sustained in-cell stream keeps one update every cycle.

8.2 Cell move
-------------

A move deletes the particle from its old cell's list and inserts it at the
head of the new cell's list. The link-bank accesses are listed below.

======================================  ==============  ================================
Access                                  Link accesses   Skipped when
======================================  ==============  ================================
Front-end lookup of the particle        1               never
Old previous entry, next rewritten      2               the particle was the old head
Old next entry, prev rewritten          2               the particle was the old tail
New cell's head entry, prev rewritten   2               the new cell was empty
Particle's own entry written            1               never
======================================  ==============  ================================

A move takes at most eight link accesses and about six at two particles per
cell. It also reads and writes the new cell's head entry, and writes the old
cell's head without a read only when the particle was that head, which is about
2.4 head accesses per move. The manager overlaps the accesses of the up to
eight moves in the hazard table. At one move every four cycles the two link
banks are then about 75% busy (six of eight slots) and the head bank about 60%
(2.4 of four slots), which leaves slots for the walkers.

A move from the middle of a list into a cell that is not empty makes all
eight link accesses. When four of them fall on each bank, such moves at one
every four cycles fill every slot of both link banks, and only the walker
turn of rule H14 lets a walk go on beside them. A turn comes after 32 cycles
in which a walker has waited for the bank, and turns are at least 33 cycles
apart. It gives the walkers one slot, so it costs the manager at most one
slot in 33 while a walker waits. Beside a held walk such moves were taken at
4.004 cycles each with both banks loaded evenly, and at 7.831 cycles each with
all eight accesses on L0 (cases ``move-stream-dense`` and
``move-stream-bank``, run h6-1.1c).

8.3 Insertion, departure and arrival
------------------------------------

An insertion writes the particle's link entry as present, with its cell and
a coarse reference taken from its position, and inserts it at the head of its
cell's list. The particle is marked dirty. A departure deletes the particle
from its cell's list, marks its entry not present, sends a departure flit once
a departure credit is held, and hands a departure batch to the patcher, which
removes the particle from every list named in its old list and empties its own
list. A departure flit carries the ID, position and type of the update or
arrival that leaves the domain, and a rehash departure the stored position and
type. An arrival from the router enters the four-flit arrival buffer and is
then handled as an update.

8.4 Rebuild
-----------

A particle is dirty when its drift test fails, after an insertion or an
arrival, after a configuration change, and when its list has ``overflow`` set
and loses a neighbor. The dirty set chooses up to four dirty particles with the
same home cell as one batch. The centers are collected from the home cell's
list once the batch's neighborhood is held and its earlier operations have
drained (section 9), and their current positions are then read from the
position banks. A center's dirty bit is cleared when its position is read.

Four walkers read the 27 head entries around the home cell from the head bank
and chase the cell lists through the link banks, at most two link reads per
cycle. Cells outside the grid are skipped. Each candidate's ID and coarse
reference go into one of two 32-entry candidate buffers. The walker of the
home cell writes each center's new coarse reference as it passes the center,
reusing the link word that it has just read, in the next cycle on the same
bank. The lanes test every center
against every buffered candidate while the walkers fill the other buffer. A
neighborhood of more than 32 candidates is walked in several chunks, and the
walk pauses while both buffers are full.

The buffer has ``LANES`` read ports, so every lane tests one pair per cycle
while a batch is under test, whatever the number of centers. The walk
delivers at most two candidates per cycle, because of the two link banks and
the 27 head reads, so the rate over a whole rebuild is lower. A candidate is
tested by its coarse reference and a center by its new bin center, not by
their current positions (section 10.1). Two centers of
one batch are tested once, and the result applies to both. A candidate equal
to the center itself is skipped. An update that reaches a center during its
batch marks it dirty again (rule H8).

8.5 Patch
---------

For each center, the patcher compares the new list with the old one. It
writes the center's new list and, for every neighbor gained or lost, reads
that neighbor's list, adds or removes the center and writes it back. The
patch of one batch completes before the next batch's list reads, so a patch is
atomic per batch. A departure is a batch with one center and an empty new
list.

A hit that is already in the center's old list keeps its place. A new hit
takes a place only while the center's list, counting every old entry that may
still be lost in this batch, holds fewer than 27. An addition that waits for
the neighbor's answer holds a place as well. A new hit that finds the list full
while such additions are still unanswered waits for their answers, because a
neighbor that refuses an addition gives its place back. The neighbor's list
then takes the center if it has room. A pair that finds either list full is
left out of both lists, both set their ``overflow`` bit, and ``OVERFLOWS`` counts
one. The count is per pair left out in each batch, so a pair left out again in
a later batch counts again. A center's own ``overflow`` bit is worked out
afresh in each of its batches.

A neighbor whose list has ``overflow`` set and loses the center is marked
dirty, and so is a center whose list overflowed in this batch and lost a
neighbor, so that the pairs left out are tested again with the room that the
loss freed. Because the pair test is symmetric, these marks end once the
input stops, and ``lst_stable`` rises (rule H12). Because no list holds a pair
that the other list lacks, a departure removes the particle from every list
that holds it.

8.6 Configuration change
------------------------

When the core loads a new configuration (``cfg_changed``), it stops accepting
updates and arrivals, waits until the front end, the hazard table and the
batch in progress are empty, and then passes the stored position of every ID
through the front end again as a rehash update. A rehash update of a present
particle moves it or makes it depart as its new cell requires and writes no
position, and one of an absent ID has no effect. The moves and departures
complete before any batch starts. A load during a rehash starts the rehash
again from its drain step. Every present particle is then marked dirty,
so ``lst_stable`` stays low until every list has been rebuilt under the new
values.

8.7 List port
-------------

A list request is served in five register stages, shown below, and the
response leaves four cycles after the request is taken.

=======  =========================================================
Cycle    Stage
=======  =========================================================
0        request registered at the south edge
1        request registered beside its list pair, pair addressed
2        both macros of the pair read
3        256-bit word registered beside the macros
4        word and ID in the south-edge output registers
=======  =========================================================

The patcher and the list port share the list banks. A patcher write-back
always takes the pair. Otherwise the patcher and the port take turns on a pair
that both want in the same cycle. At most four responses are in flight, the
places of the two response skid buffers, because a word read from the banks
cannot wait. With all four places taken and a response presented at the
edge, the pair is still granted to the next request, which leaves the request
buffer only if the consumer takes that response in the same cycle. Otherwise
the read is dropped at the next stage and the request is granted again. A
request in every cycle is therefore answered in every cycle while
``lst_rsp_ready`` stays high. A patch edit of a list completes before or after
a request's read of it, never between (rule H9). Responses leave in request
order. The handshake and ordering rules are in *Oarfish-NSU Interface*,
section 2.4.

8.8 Throughput
--------------

The throughput figures are listed below. The testbench reports them as
``FIGURE`` lines. The estimates in the last column come from the access counts
above and are replaced by the testbench's measured figures.

================================  ===============  ===========================================  ==========
Figure                            Target           Measured as                                  Estimate
================================  ===============  ===========================================  ==========
``incell_update_interval``        at most 1.0      cycles per accepted update, sustained        1.0
                                                   in-cell stream, random IDs
``move_update_interval``          at most 4.0      cycles per accepted update, sustained        4.0
                                                   cell-move stream, random IDs, walks running
``rebuild_pairs_per_lane_cycle``  1.0              pair tests per lane per cycle while a batch  1.0
                                                   is under test
``rebuild_cycles_per_center``     reported         cycles per center over the sustained         27 to 30
                                                   rebuild run
================================  ===============  ===========================================  ==========

The first two are goals in the specification's limits. Both count every
cycle in which a flag of rule H14 refuses the lookup or holds a dispatch. In
the sign-off bench on commit cbd5435 no flag cost the ``incell`` run, whose
IDs are random, a cycle (``incell_update_interval`` 1), and the bench gave
``move_update_interval`` 3.5507 and ``rebuild_cycles_per_center`` 29.26.

In ``rebuild_pairs_per_lane_cycle`` only the last cycle of each batch may hold
fewer than ``LANES`` pairs. The estimate for ``rebuild_cycles_per_center``
assumes 54 candidates per neighborhood (two particles per cell) and the two
lanes of section 7. A batch of four centers is then test-limited at 216 pairs
over two lanes, 108 cycles or 27 per center, and a batch of one center tests
54 pairs in 27 cycles beside a walk of the 27 head reads and about 27
candidate cycles, or about 30 per center.

================
9. Hazard rules
================

The rules below order concurrent operations. The hazard table holds eight
operations in flight, each with its particle and its old and new cell, and
beside them the home cell of the batch whose 27-cell neighborhood is held. The
front end stalls when the table is full.

The grid has 8 cells in x, 8 in y and 4 in z. A particle's cell on each axis
is ``(c_a - LO_a) >> CELL_SHIFT``, limited to the last cell of the axis, and
its cell index is ``z * 64 + y * 8 + x``. A neighborhood holds the cells of the
grid within one cell of the home cell on every axis, compared axis by axis
with no wrap, so a home cell on a face of the grid holds 18 cells and one at
a corner 8. A cell off the grid is neither walked nor waited for. An
insertion has no old cell and a departure no new cell in the table, and the
rules below use only the cells that an operation has.

H1
   Operations that touch one cell complete in arrival order. An operation
   starts only after every earlier operation in the table that shares its old
   or new cell has made its last write, so two operations that rule H6
   releases in the same cycle onto one cell still run one after the other.
H2
   An update waits before its lookup while an earlier update of the same
   particle is still in the front-end pipeline or has an operation in the
   table.
H3
   A front-end lookup is stale when, in any cycle from its link read to its
   dispatch, an operation whose old or new cell is the particle's old cell is
   in the table, or a held neighborhood contains that cell. The manager uses
   the prev, next and reference fields of a lookup only when it is not stale.
   Otherwise it reads the particle's link entry again once the earlier
   operations on that cell have written back. The repeated read is the
   operation's first access, so it also waits for the operation's release
   under rule H6 and comes after any center reference write in the old cell.
   The class of the update cannot
   change in between, because rule H2 keeps the particle's own present and
   cell fields fixed, so only the prev, next and reference fields are taken
   from the new read.
H4
   A batch starts from a dirty seed particle, whose link entry gives the home
   cell. The home cell's 27-cell neighborhood is then held in the hazard
   table, and the batch waits until every earlier operation whose old or new
   cell lies in the neighborhood has drained. An operation is earlier when it
   is placed in the table in or before the cycle in which the neighborhood is
   held, and new in the sense of rule H6 when it is placed later.
H5
   Only after that drain are the centers collected, by walking the home
   cell's own list and taking up to four particles that are dirty and have no
   operation in the table. Every center is therefore in the home cell when its
   walk starts. A seed that left the home cell before the drain is not found
   and stays dirty for a later batch, and a batch that finds no center is
   released without a walk. A departure clears its particle's dirty bit when
   the front end dispatches it. A mark that reaches the particle after that,
   from a drift test already under way or from a patch under rule H12, is
   cleared when the particle is next picked as a seed, because its link entry
   is then not present and it has no operation in the table.
H6
   While a neighborhood is held, a new operation whose old or new cell lies in
   it waits until every one of its cells inside the neighborhood has been
   walked. A cell counts as walked when its head read finds it empty, or when
   its walker has finished it, which is after any center reference write in
   it. A particle that moves after that has been seen once in a walked cell or
   not at all, so the walk still sees every list as it stood before all the
   operations that waited. The hold ends when the list side has taken the end
   of the batch's walk, or at once when the batch finds no center. The patch
   of the batch can still be running then, and the next batch can be held
   and walked, because rule H9 keeps its list reads behind that patch. For
   the drain of section 8.6 a batch is in progress from its hold until its
   hold ends and the link side holds no batch descriptor.
H7
   The home-cell walker writes each center's new reference with the link word
   that it has just read, in the next cycle. Rule H6 keeps every operation on
   the home cell waiting until then, so no pointer of that word can change in
   between, which matters because the macros have no write mask.
H8
   An update that reaches a center while its batch is under way marks the
   center dirty again. An in-cell update writes its position at once, because
   the batch has already read the center's position, and a move or departure
   waits under rule H6. An update reaches a center when the front end
   dispatches it, which is also the cycle of its position write, from the
   cycle after the center is collected until the hold ends. A position write
   takes the bank before the batch's read of the same word. The center's
   dirty bit is cleared in the cycle after its position is read, and a mark
   in the same cycle as a clear of the same particle wins.

   An update also reaches a center when its particle is a center of the
   batch under way in any cycle from the cycle after its lookup to its
   dispatch, because its lookup may hold the reference from before the
   center reference write (rule H7). Each update in the front end carries a
   flag to its dispatch. The flag is set from the cycle after the update's
   first link read. The repeated read of rule H3 comes after dispatch and
   needs no flag, because a lookup whose cell lies in a held neighborhood is
   stale. It is set in any cycle from then to dispatch in which the particle
   is a center of the batch under way, and at dispatch a set flag marks the
   particle dirty, whatever its drift test gives. A center
   is valid from its collection until the hold ends, and its reference write,
   immediate or deferred, falls in that time, so an update that read the old
   reference and is dispatched after the write always has its flag set. An
   update that read the new reference can be marked too, which costs one more
   rebuild of its particle and loses no pair. A second read of the link word
   before dispatch would also close the case, but it takes a link-bank cycle
   for each such update and lengthens the dispatch path, whereas the flag
   costs a few comparators and one flip-flop for each of the three front-end
   places and takes no bank cycle.
H9
   The patch of batch n completes before the list reads of batch n+1. A list
   request and a patch edit of the same list are ordered by the list bank
   arbiter, and each request returns the list either before or after the
   edit, never a mix. A departure batch takes its place in this order when
   the link side sends it. A departure whose manager operation ends while a
   batch's walk is under way is sent after the end of that walk, and no
   batch is described while a departure waits to be sent. The patcher starts
   a batch only when the patch before it has completed, so a departure reads
   its old list after every edit of the batches sent before it, including the
   patch of a batch whose walk saw the particle before it departed.
H10
   After every core reset the configuration is sent to the core again, and
   no update, arrival or list request is accepted until the core has loaded
   it and the initialization sweep has ended.
H11
   The reset synchronizers are bypassed only in ``shift`` and ``capture``.
   In ``mbist`` the sequencer leaves reset through the synchronizer on the
   running core clock, so every sequencer flop leaves reset on one edge.
H12
   A pair that would overflow either list is left out of both lists, and
   both set ``overflow``. A list with ``overflow`` set that loses a neighbor
   marks its particle dirty, and so does a center whose list overflowed in its
   batch and lost a neighbor.

   Rebuilds settle once the input stops. A reference is taken only at
   insertion, at arrival and when the particle is a center, and each time it
   is the bin center of the particle's position. With no input, a particle's
   reference therefore changes at most once more, at its next rebuild. Both
   operands of the pair test are references (section 10.1), so after that
   every batch gives a pair the same result. A listed pair that passes is
   never lost, and one that fails is lost once and not listed again. The
   losses, and with them the marks of this rule, therefore end, and the dirty
   set empties.
H13
   Every configuration load drains the table, hashes every present particle
   again and completes the resulting moves and departures before any batch
   starts (section 8.6).
H14
   Two flags on each link bank keep a stream that takes the bank in every
   cycle from holding off the requesters below the lookup for as long as the
   stream lasts. Each flag is a register with a 5-bit count, and the 32nd
   counted cycle sets it for the next cycle. The flags are listed below.

   ==============  =========================  ======================================  =====================================
   Flag            Threshold                  Cycle counted                           Refused while the flag is set
   ==============  =========================  ======================================  =====================================
   Lookup yield    32 (``YieldAfter``),       the lookup is granted the bank while a  the lookup
                   L0 and L1 each             requester below it waits
   Walker turn     32 (``WalkerTurnAfter``),  a walker asks for the bank and no       the lookup, the batch formation read
                   L0 and L1 each             walker is granted it                    and the other manager accesses
   ==============  =========================  ======================================  =====================================

   The requesters below the lookup are the deferred center reference write,
   the batch formation read, the other manager accesses and the walkers (a
   read request or a walk start, and a chase into the bank counts as a
   walker grant). The count and flag of the lookup yield are updated in every
   cycle as listed below, the first matching row taking effect.

   ==========================  ==================================================
   Count and flag              Cycle
   ==========================  ==================================================
   both cleared                a requester below the lookup is granted the bank,
                               or none of them requests it
   count increased by one      the lookup is granted the bank
   both kept                   the initialization sweep, a center reference
                               write or a reserved second half takes the bank
   ==========================  ==================================================

   The 32nd grant counted sets the flag for the next cycle and returns the
   count to zero. While the flag is set, the lookup is refused on that bank,
   and the bank goes to the waiting requesters below the lookup in their
   usual order. The lookup is also left out of the early, registered term
   that tells a walker whether it may chase into the bank, so a chase finds
   the bank open. A center reference write and the second half of a
   read-modify-write each need a grant below the lookup in the cycle before,
   which clears the flag. Nothing can therefore take a yielding bank ahead of
   the requesters below the lookup, and a yield lasts exactly one cycle. The
   hold is chosen only against a lookup that is not refused, so a center
   reference write would go to a yielding bank at once, but for the same
   reason it never meets one.

   Each grant to the manager is a grant below the lookup and clears the
   yield's count, so moves that make every link access (section 8.2) never
   reach a yield and could keep the walkers off both banks. The walker turn
   serves the walkers alone against this traffic. Its count increases in
   every cycle in which a walker asks for the bank (a read request or a walk
   start) and none is granted it. The count and the turn are both cleared in
   a cycle in which a walker is granted the bank, by a read, a walk start or
   a chase, and in a cycle in which no walker asks for it. While the turn is
   set, the lookup, the batch formation read and the other manager accesses
   are refused on that bank, and the early term opens the bank to a chase.
   The initialization sweep, a center reference write, a reserved second half
   and the deferred reference write keep their place. A walker is therefore
   granted the bank in the first cycle of the turn, or in the second when the
   first goes to the hold or to a second half.

   The waits are listed below. A wait is counted from the first cycle in
   which the requester asks for the bank, and it counts only the cycles in
   which the requester asks. A walker that pauses because both candidate
   buffers are full does not ask, and its wait starts again when it resumes.
   A chase that the early term refuses asks from the next cycle, as the
   walker's registered request, and a center reference write that meets the
   lookup asks from the next cycle, from the hold. Counted from the refused
   chase or from the meeting, each of them therefore waits one cycle more
   than the table gives. The yield goes to the highest order that waits, so
   a requester that asked first can be passed by a higher order that asked
   later, and *k* is the number of grants below the lookup that go ahead of
   the request. A single request is bounded only by the row with *k* grants
   ahead. The in-cell column applies while the lookup asks for the bank in
   every cycle and the manager has no access on it. The other column applies
   under any mix of lookups and manager accesses, in which the cycle after a
   grant below the lookup can go to a center reference write or a reserved
   second half that the counts do not see. For a walker in that column *k*
   counts the grants to walkers, because the walker turn bounds its wait.

   ==================================================  ==============  ==============
   Wait                                                In-cell stream  Other traffic
   ==================================================  ==============  ==============
   Refused cycles of a walker alone on the bank        32              33
   First grant below the lookup                        cycle 33        cycle 34
   Grant below the lookup after an earlier one         33 cycles       34 cycles
   Grant of a request with *k* grants ahead            33 x (*k* + 1)  34 x (*k* + 1)
   ==================================================  ==============  ==============

   The accesses of a batch to the link banks are listed below. Each goes to
   the bank of the particle that it reads or writes (ID bit 0).

   ======================  ==================================================
   Access                  Count
   ======================  ==================================================
   Batch formation read    one for each seed that the batch picks, and one
                           for each particle of the home cell's list up to
                           the fourth center or the end of the list
   Walker read             one for each particle in the lists of the walked
                           cells, centers included
   Reference write         one for each center, in the cycle after the
                           home-cell walker reads it or later from the
                           one-word hold
   ======================  ==================================================

   In an in-cell stream on one bank, every access of a batch to that bank,
   its batch formation reads and deferred reference write included, is
   therefore granted within 33 cycles of the grant before it, or 34 for a
   refused chase and a deferred reference write, and the walk ends within
   that much for each such access beyond the cycles that it needs without the
   stream. A yield refuses the lookup in one cycle, or in two when the
   yielding cycle grants the first half of a manager read-modify-write,
   whose second half takes the next cycle by the order of section 8.1. A
   walker turn refuses the lookup in at most two cycles. Two yields on one
   bank are at least 33 cycles apart, and so are two turns. The flags are
   built from flip-flops only and enter only terms off the pointer loop
   (section 11.2).

   A third flag on each position bank, the position yield, keeps an in-cell
   stream on that bank from holding off the batch's read of a center's
   position, which ranks below the update's position write (section 8.1).
   Its 5-bit count increases in every cycle in which the read asks for the
   bank and is refused, and count and flag are both cleared in a cycle in
   which the read is granted or does not ask. The 32nd refused cycle
   (``PositionYieldAfter``) sets the flag for the next cycle. While it is set,
   the front end holds the dispatch of an update whose position write would
   take that bank, so the read is granted in its 33rd cycle of asking. The
   hold lasts one cycle, because the read's grant clears the flag. The
   accesses of a batch to the position banks are the reads of its up to four
   centers, one after the other, so in a one-bank stream they end within
   4 x 33 cycles, and the stream loses one cycle in 33 while a read waits.

   The thresholds of 32 keep the flags out of random traffic. With random
   IDs, runs of eight lookups on one bank are frequent, and a walker turn
   after 8 cycles cost a sustained in-cell stream port cycles
   (``incell_update_interval`` of 1.0003 in the testbench's ``test=incell``
   run), whereas a run of 32 comes with a probability of about 2^-31.

Rules H3, H5, H10, H11, H12 and H13 close cases found in a second review of
the plan. The review of rule H6 led to the statements of rules H1, H3 to H6,
H8 and H9 and of the grid above, and the two faults of release 1.0 that it
found (rows V5 and V8) are closed by the flag of rule H8 and by the lookup
yield of rule H14 from release 1.1. The review of those fixes found that a
move stream could keep the walkers off both link banks and that a one-bank
in-cell stream could keep the batch's position read off its bank. The walker
turn of rule H14 closes the first, and the position yield of rule H14 the
second. The review's three corrections are in rules H8 and H14.
*Oarfish-NSU Design Review* lists each case with the test that covers it.

=========================
10. Distance arithmetic
=========================

10.1 Arithmetic
---------------

The drift test and the pair test use the same arithmetic. For each axis *a*
the unit forms the absolute difference of two 20-bit operands, saturates it to
16 bits and squares it, and sums the three squares into a 34-bit unsigned
value *D*.

.. math::

   s_a = \min(|p_a - q_a|,\ 65535), \qquad D = s_x^2 + s_y^2 + s_z^2

The coarse reference of a particle is ``r_a = c_a[19:9]`` (11 bits per axis),
taken at insertion, at arrival and when the particle is a center of a batch.
Its point is the bin center ``R_a = r_a * 512 + 256``, so the truncation
error is at most 256 per axis and at most 256 * sqrt(3) = 443.4 as a vector.
The operands of each test are listed below. The registers are 32 bits wide
and zero-extended for the compare.

==================  ==============================  ==============================  =========================
Test                *p*                             *q*                             Result
==================  ==============================  ==============================  =========================
Drift               new position                    bin center of the stored        dirty if
                                                    reference                       D > ``DRIFT_LIMIT``
Pair                center's new bin center         candidate's bin center          listed if
                                                                                    D <= ``LIST_RADIUS``
Two centers         lower ID's new bin center       higher ID's new bin center      listed in both if
                                                                                    D <= ``LIST_RADIUS``
==================  ==============================  ==============================  =========================

The drift test runs in the front end on every update of a present particle,
and the pair test runs in the lanes. A center's new bin center is that of
the reference taken from its current position in the batch. Both operands of
the pair test are bin centers, so the test gives a pair the same result
whichever of the two particles is the center, which rule H12 needs. Below
saturation every *D* of the pair test is a multiple of 512^2, so only the bits
of ``LIST_RADIUS`` from bit 18 up decide a pair in the range that software
may program.

Saturation only makes *D* smaller. It never hides a drift or a pair as long
as both registers stay below 65535^2 = 4,294,836,225, and software must keep
them there.

10.2 Register values
--------------------

The simulation gives a cutoff *c* and a skin *s* in LSBs. Software programs
the values below, with *t* = 256 * sqrt(3) for the truncation.

.. math::

   \mathtt{DRIFT\_LIMIT} = \lfloor (s/2 - t)^2 \rfloor, \qquad
   \mathtt{LIST\_RADIUS} = \lceil (c + s + t)^2 \rceil, \qquad
   2^{\mathtt{CELL\_SHIFT}} \ge \sqrt{\mathtt{LIST\_RADIUS}} + \max(\sqrt{\mathtt{DRIFT\_LIMIT}},\ 256) + 256

With these values and *s/2 - t* of at least 256, the last condition is
``2^CELL_SHIFT >= c + 1.5 s + 256``. The three derivations follow. Let *d* =
sqrt(``DRIFT_LIMIT``) and *rho* = sqrt(``LIST_RADIUS``).

*Drift limit.* A particle stays clean while ``|p(t) - R| <= d``, where *R* is
its bin center. *R* lies within *t* of the position *p(b)* at which the
reference was taken, so a clean particle has moved at most *d + t = s/2* from
where its list was built. The truncation is therefore taken off the half skin.

*List radius.* Take a pair *i*, *j* that is within the cutoff at time *T*
while both are clean, and let the last rebuild of *i* at time *b* be the later
of the two particles' rebuilds, so that *j*'s reference *R_j* has not changed
since. At *b*, *i* took the reference *R_i*, the operand of its pair test.
Then

.. math::

   |R_i - R_j| \le |R_i - p_i(T)| + |p_i(T) - p_j(T)| + |p_j(T) - R_j| \le d + c + d

so the pair test finds the pair when *rho* >= *c + 2d* = *c + s - 2t*. The
programmed radius *c + s + t* meets this with a margin of 3 *t* (1,330 LSB).
The margin only adds pairs that lie beyond the cutoff, and the force pipelines
discard those.

*Cell size.* The walk finds *j* only when *j*'s cell is within one cell of
*i*'s home cell on every axis. Two positions whose cells differ by two along an
axis are at least one cell edge plus one LSB apart. At the deciding rebuild
*b*, *i*'s position lies within 256 of *R_i* on every axis. *j* lies within
*d* of *R_j* if it has been updated since its own rebuild and within 256 on
every axis if it has not, whatever the drift limit. Any pair that passes the
test therefore has ``|p_i(b) - p_j(b)| <= rho + max(d, 256) + 256`` on every
axis. A cell edge of at least that puts every pair that passes the test inside
the walked neighborhood, and the list of section 2.2 does not depend on where
the cell boundaries fall. Clamping the last cell of an axis to ``dim - 1``
only merges cells and keeps the rule.

10.3 Example
------------

A cutoff of 8192 and a skin of 4096 give the values below.

=================  ==============  =====================================
Value              Result          Note
=================  ==============  =====================================
``DRIFT_LIMIT``    2,574,725       d = 1604.6, half skin less 443.4
``LIST_RADIUS``    162,088,674     rho = 12,731.4
Cell edge bound    14,592          rho + d + 256 = c + 1.5 s + 256
``CELL_SHIFT``     14              cell edge 16,384
=================  ==============  =====================================

The reference model of the testbench judges each pair from the true
positions, the pair test's radius and each particle's reference error, and
leaves unchecked a pair whose result the reference errors could change.

===================
11. Timing budget
===================

11.1 Corner and derates
-----------------------

Setup is timed at SS, 0.63 V, 100 C, in every mode, and hold at SS and FF in
``func``, ``capture`` and ``shift``. The figures below apply to every path.

=============================  ===========================================
Item                           Value
=============================  ===========================================
Core period                    1,250 ps
Setup uncertainty              35 ps
Hold uncertainty               8 ps
OCV on cells and nets          5%, early and late
Derate on macros               10% (their Liberty is typical only)
Macro clock to ``rd_out``      218 ps typical, 240 ps derated
Macro setup at ``addr_in``     50 ps typical, 55 ps derated
=============================  ===========================================

11.2 Pointer loop
-----------------

A next pointer read from a link bank must reach a link bank's ``addr_in`` in
the same cycle. The budget for the loop is derived below.

==============================================  ==========
Item                                            ps
==============================================  ==========
Period                                          1,250
Setup uncertainty                               -35
Macro clock to output, derated                  -240
Macro address setup, derated                    -55
OCV on the uncommon launch and capture clocks   about -30
Left for logic and wire (derated)               about 890
Left at nominal delay (890 / 1.05)              about 848
==============================================  ==========

The clock term assumes about 300 ps of insertion delay with 5% early and late
derates on the branches below the common point. The 848 ps hold at most six
gate levels of bank select and arbitration among the four walkers and the list
manager, and the wire between L0 and L1. The select of the arbitration mux may
depend on the fetched pointer's bank bit and null flag and on registered state
only, so that no decision is computed from the pointer's address bits in the
loop. Every registered requester and the BIST address meet in one AND-OR
mux off the loop (``nsu_link_arbiter``), and the last stage
(``nsu_link_select``) adds the two fetched pointers as two more legs. The
lookup yield and the walker turn of rule H14 are one flip-flop per bank each.
They enter only the registered terms, the AND-OR mux and the early term that
opens a bank to a chase, so the loop gains no gate and neither flag reaches
``nsu_link_select``. A chase grant, which follows from the fetched pointer's
bank bit and null flag, clears their counts, but only through the counts' own
flip-flops. L0, L1 and H face one shared channel, which holds the walkers
and the arbiter, to keep the wire short.

11.3 List port latency
----------------------

The four-cycle latency of section 8.7 comes from two skid buffers on each
side of the banks. On the request side, the south-edge skid buffer (cycle 0)
keeps ``lst_req_ready`` a register output, and the pair registers beside the
banks (cycle 1) keep the arbitration with the patcher local to the banks. On
the response side, the word must be taken in the cycle after the read, because
a word read from the banks cannot wait, so a skid buffer stands beside the
banks (cycle 3). A second one at the south edge (cycle 4) drives every output
from a register. ``lst_rsp_ready`` reaches the enables of that skid buffer,
the response count, the request skid buffer and the valid bit of the stage
after the pair registers, and none of the pair registers. The credit term
that the pair registers use is built from registers (section 8.7), so the
590 ps inside
share of the port budget (section 11.4) holds only a few gates and the short
route below the banks.

11.4 Port budgets
-----------------

The port budgets are the specification's input and output delays, counted from
the mean clock arrival at the port registers. The share left inside the block
is the period less the outside delay and the setup uncertainty, as listed
below.

======================  =============  ==========  =============  ==========
Ports                   Clock          Period ps   Outside ps     Inside ps
======================  =============  ==========  =============  ==========
``upd_*``               ``clk``        1,250       500            715
``dep_*``, ``arr_*``    ``clk``        1,250       560            655
``lst_*``               ``clk``        1,250       625            590
``ahb_*``               ``fab_clk``    2,000       1,000          965
``scan_in*``            shift clock    5,000       2,000          2,965
``scan_out*``           shift clock    5,000       2,000          2,965
======================  =============  ==========  =============  ==========

Every output comes straight from a register and every valid/ready input goes
into a two-entry skid buffer, so the inside share holds only a register, the
port buffer and the wire to the pin. The registers on each port group are held
within 5% of the period or 30 ps of the mean clock arrival, so they are placed
near their edge and clocked from one branch of the tree. ``scan_in`` and
``scan_out`` are timed against the shift clock of their chain's group.

=============
12. Floorplan
=============

12.1 Outline
------------

The outline is an L, with the northeast quarter cut out for the
halo-exchange router. Its size is set by the cell and macro area at a starting
utilization of 54%, counted as cells and macros over the core area. Each
register counts at the area of the scan flop that replaces it, so the
utilization is that of the scan netlist. The areas of the frozen netlist
(section 16) and the outline they give are listed below.

=================================  ==================  ==================
Item                               Plan estimate um2   Frozen netlist um2
=================================  ==================  ==================
Standard cells, scan flops         6,800               12,132
Four ``fakeram7_128x64``           1,445               1,445
Two ``fakeram_256x64``             1,404               1,404
One ``fakeram7_256x32``            351                 351
Four ``fakeram_256x128``           5,618               5,618
Total                              15,618              20,950
Core at 54%                        28,922              38,796
=================================  ==================  ==================

An L of width W and height H with a quarter notch has an area of 0.75 W H. At
the aspect of 1.5:1, 1.125 H^2 = 38,796 gives H = 185.7 um and W = 278.5 um.
Snapped to the row and site grid, the core is 278.532 um by 185.220 um with a
notch of 139.266 um by 92.610 um, and its L area is 38,692 um2 (54.1%). The die
adds a margin of 1.08 um on every side, the notch included, so it is
280.692 um by 187.380 um, with its notch corner at (141.426, 94.770) um and a
bounding-box area of 52,596 um2. The die is drawn as a rectilinear polygon.
Where a tool cannot handle one, a rectangular die with placement and routing
blockages over the notch stands in, and the run record says so.

12.2 Pins
---------

The pins are placed by edge, as listed below. The edge lengths are those of the
core of section 12.1, and each group is spread over the part of its edge that
faces the logic it serves.

===========================  =========================================  =====  ==========
Group                        Edge                                       Pins   Edge um
===========================  =========================================  =====  ==========
Integrator ``upd_*``         west                                       74     185
Departures ``dep_*``         notch, west-facing side (x = 141.4 um)     74     93
Arrivals ``arr_*``           notch, south-facing side (y = 94.8 um)     74     139
List port ``lst_*``          south                                      279    279
AHB-Lite ``ahb_*``, ``irq``  north of the west arm                      87     139
Scan, test, ``scan_phase``   north of the west arm                      39
Clocks and resets            north, near the inner corner               4
===========================  =========================================  =====  ==========

The integrator pins lie on the west edge between the list banks and the
position banks. The list port pins lie under the list banks, bits 127:0 under
the first channel and bits 255:128 under the second, with the request and
control pins between them. The departure pins lie on the notch's west-facing
side near the inner corner and the arrival pins on its south-facing side east
of L1. The north pins lie east of the position banks, with the clocks and
resets nearest the inner corner. Pins alternate between two layers on each
edge (M4 and M6 on vertical edges, M5 and M7 on horizontal ones), so the
densest group, 279 list port pins in about 90 um, still has a track to spare.

12.3 Macro placement
--------------------

The macros are placed from the data flow, which runs from the west edge to the
south edge, as listed below. Every ``fakeram`` macro has its signal pins on its
west side in R0, so a macro placed MY faces east. Each macro is either flush
with the core edge or at least 10 um from it, so that no row too short for a
tap cell is left beside it.

==========  ===========  ==================================================================
Macros      Orientation  Place
==========  ===========  ==================================================================
Q0, Q2      MY, R0       under the west arm, 10.26 um above the south edge, facing one
                         11 um channel that carries bits 127:0 of both pairs
Q1, Q3      MY, R0       east of Q2, facing a second 11 um channel for bits 255:128
P0 to P3    MY, R0       northwest corner, flush with the west and north edges, two
                         columns of two facing a 14 um channel that holds the front end
L0, L1      MY, R0       facing a 36 um channel centred on the inner corner's x, tops
                         flush with the notch edge, L1 under the notch
H           MY           on top of L0 in the west arm, facing the same channel
==========  ===========  ==================================================================

A 256x128 list bank is 84 um tall, more than the 80 um strip under the notch,
so all four list banks stand under the west arm. The list port logic sits in
the 10 um strip between them and the south pins. The walkers, the arbiter, the
candidate buffer and the lanes sit in the channel between L0 and L1 and around
it. The router links sit at the notch edges, and the AHB registers, crossings,
MBIST and test clocking at the north edge.

12.4 Routing layers
-------------------

Signals and clocks are routed on M1 to M7. M8 and M9 carry only the power
mesh.

===========================
13. Power grid and IR drop
===========================

13.1 Grid
---------

The power grid is built from the layers listed below.

=========  ==============================================================
Layer      Use
=========  ==============================================================
M1, M2     standard-cell rails
M5         0.12 um straps every 5.4 um, also over each macro's M4 pins
M6         0.288 um straps every 5.4 um
M7         0.544 um straps every 10.8 um
M8, M9     1.9 um straps every 6 um for each net, fed from the bumps
=========  ==============================================================

VDD and VSS bumps stand on a 50 um grid, alternating, so each rail's bumps are
about 71 um apart on the diagonal. This is the more severe of the two readings
of a 50 um pitch. The power sources for sign-off are the M9 strap points under
each bump's 16 um pad, not the whole top straps. The bump assumption is stated
for the chip in *Oarfish-NSU Integration Notes*, section 2.

M8 and M9 carry no signals, so they are as dense as their rules allow: straps
of 1.9 um, under the 2 um width limit, 1.1 um from the other net's. Every pad
then covers two or three straps of its own net. On run F8's routed database
with 1.6 um straps every 25 um, the position banks in the northwest corner,
53 to 69 um from the nearest VDD bumps, dropped 27.7 mV. With the resistance of
M8, M9 and their vias set to nearly zero the same point dropped 8.0 mV, so the
two top layers held 20 of the 28 mV. The same database with the grid above,
rebuilt in place of the old one, dropped 11.5 mV on VDD (1.64%) and 8.7 mV on
VSS (1.24%). These are probe runs with the macro power of section 13.3.

13.2 Limit
----------

The specification limits the static drop to 3% per rail at 1.25 times each
workload's power. Static drop scales with current, and so with power at a
fixed supply, so the limit at the power that sign-off computes is 3% / 1.25 =
2.4%. The limit applies to the two workloads below.

=========================  ==========================================  ============================
Workload                   Activity                                    Macro power
=========================  ==========================================  ============================
Sustained rebuild          testbench's sustained rebuild run           full
Shift                      50% flop toggle                             one tenth
=========================  ==========================================  ============================

The 3% is the drop of this level alone, from the bump pads down. The chip's
package and bump drop come on top of it.

13.3 Macro power
----------------

The macro powers below are the figures for an access in every cycle, and a
tenth of them is taken in shift. Each is the macro's whole power.

====================  =====  ============  ===========  ==========
Macro                 Count  mW each       Total mW     Shift mW
====================  =====  ============  ===========  ==========
``fakeram_256x128``   4      2.0           8.0          0.8
``fakeram_256x64``    2      2.0           4.0          0.4
``fakeram7_128x64``   4      1.2           4.8          0.48
``fakeram7_256x32``   1      1.2           1.2          0.12
Total                 11                   18.0         1.8
====================  =====  ============  ===========  ==========

Sign-off computes each macro's power from its Liberty view and adds the
figure that the configuration gives for it (``power.macro_mw``). That figure is
therefore the stated power less the Liberty part, and never below zero. The
Liberty part, as the power run of the complete sign-off run nsu reported it
for each instance, is listed below. It is mostly the clock pin's internal
energy on both edges, and it exceeds the stated power of every macro in both
workloads, so nothing is added. Sign-off takes only figures above zero in
``power.macro_mw``, so the configuration gives none. Run nsu had added the
whole stated power on top, which counted 18.0 mW twice and gave 43.2 mW for
the macros.

====================  =========================  =========================  =====================
Macro                 Liberty part, rebuild mW   Liberty part, shift mW     Added mW
====================  =========================  =========================  =====================
``fakeram_256x128``   2.28                       0.68                       none
``fakeram_256x64``    2.33                       0.68                       none
``fakeram7_128x64``   2.28                       0.68                       none
``fakeram7_256x32``   2.30                       0.68                       none
====================  =========================  =========================  =====================

L0 and L1 run in every cycle of a walk and face one 36 um channel, which puts
4.7 mW in about 69 um by 42 um. With the head bank beside them, this is the
first place to check in the IR map. The position banks in the northwest
corner lie farthest from the bumps of VDD, and the drop is largest there
(section 13.1).

========
14. Test
========

14.1 Scan chains
----------------

Every flop is a scan flop except the ones listed below.

======================================  =====  ===================================================
Flop                                    Count  Reason
======================================  =====  ===================================================
Phase counter in ``nsu_test_clocks``    2      must keep counting while the chains shift
Reset synchronizer stages               4      need an asynchronous reset, which no ASAP7 scan
                                               flop has
======================================  =====  ===================================================

There are 16 chains in four regional groups of four chains, with
``scan_in[4G+3:4G]`` and ``scan_out[4G+3:4G]`` belonging to group G. The first
cut of the groups follows the RTL: group 0 north (AHB, fabric registers, the
core side of the crossings, MBIST and test), group 1 west (front end, dirty
set, router links), group 2 center (list manager, hazard table, arbiter,
walkers, candidate buffer, lanes) and group 3 south (patcher, list port). A
chain stays inside its group and is ordered by placement. The group
boundaries are moved after placement so that no group holds more than 27% of
the scan flops. No chain ends on a synchronizer's first stage.

14.2 Staggered shift
--------------------

The chip's test controller supplies only ``clk``, so the block makes its own
shift clocks. While ``scan_en`` is low the 2-bit phase counter is held at 0.
While it is high the counter advances on every core edge, and the clock gate of
group G is enabled only on the edge where the counter equals G. Each group
therefore shifts at 200 MHz, and the groups are staggered by 1.25 ns, so that
no core edge clocks more than 27% of the scan flops. The counter is driven out
on ``scan_phase[1:0]`` so that the test controller can align each group's data
to its edge. In ``capture`` every gate is enabled on every core edge.

14.3 Lockup latches
-------------------

The fabric registers belong to group 0. In test mode they are clocked from
``gclk[0]`` through the fabric clock mux, which gives them a different
insertion delay from the rest of the group. A lockup latch is placed wherever a
chain passes between a core-clocked and a fabric-clocked register. Short hops
between neighboring flops and hops near the group clock boundaries are the
hold-critical paths in shift at FF.

14.4 MBIST
----------

``nsu_mbist`` runs March C- on all eleven macros in parallel at 800 MHz, as
listed below, once per core reset, starting in the first cycle with
``mbist_run`` high. The 128-word position banks skip the upper half of the
256-word sweep. Every word is written with all zeros or all ones, and the read
data is compared in 16-bit slices beside each macro, so that one mismatch bit
per slice travels to the fail registers.

=========  ============  ==============
Element    Direction     Operations
=========  ============  ==============
M0         either        w0
M1         up            r0, w1
M2         up            r1, w0
M3         down          r0, w1
M4         down          r1, w0
M5         either        r0
=========  ============  ==============

March C- takes 10 operations per word, one per cycle, or 2,560 cycles for a
256-word sweep and about 3.2 us at 800 MHz. ``mbist_done`` follows the last
read by three cycles and stays high until the next core reset. Each macro has its own fail bit in ``MBIST_FAIL``. The
sequence that starts and reads MBIST is in *Oarfish-NSU Integration Notes*,
section 4.

==================
15. Verification
==================

The self-checking testbench is written from this specification and from
*Oarfish-NSU Interface* by an engineer other than the RTL's author, and its
scoreboard uses a reference model of the lists, cell lists, dirty set,
overflow, departures and arrivals. Its sustained rebuild run gives the
activity for power. The cases that cover the design review are listed in
*Oarfish-NSU Design Review*.

The project's own scripts cover the scan shift, stagger and MBIST simulations
on the final netlist, the four-state reset simulation, the SLVT share (at most
32% of cells), the largest group share (at most 27% of scan flops),
utilization, and the floorplan and scan targets.

==========================
16. Figures to be replaced
==========================

The figures below are estimates that later runs replace, with the state of
each.

==============================  ================  ===========================================================
Figure                          Estimate          State
==============================  ================  ===========================================================
Cell count (section 7)          50,000            84,333 synthesized at ``LANES`` = 2, 90,274 after global route (run F4)
``LANES``                       4                 first synthesis, set to 2
Cell area                       6,800 um2         12,132 um2 for the frozen netlist with scan flops (section 12.1)
Outline (section 12.1)          240 um x 160 um   278.532 um x 185.220 um core from the frozen netlist at 54%
Clock insertion delay (11.2)    about 300 ps      median 644 ps at SS (run F4), 552 to 761 ps (run C3)
``rebuild_cycles_per_center``   27 to 30          30.03 (bench run hm)
Static drop                     none yet          5.91% VDD, 2.93% VSS on the rebuild run; 1.89% on shift (run F8's GDS)
==============================  ================  ===========================================================
