..
   =============================================================================
   interface.rst : ports, registers and ordering of the neighbor-search unit
   =============================================================================

##########################################
Oarfish-NSU Interface
##########################################

==========
1. Ports
==========

Every port of ``nsu`` is listed below. The budget is the specification's input
or output delay outside the block, counted from the mean clock arrival at the
port registers. Every output is driven from a register, and every valid/ready
input goes into a two-entry skid buffer, so no port has a combinational path
to another.

=====================  =====  =====  =================  ========  =====================================================
Port                   Width  Dir.   Clock              Budget    Meaning
=====================  =====  =====  =================  ========  =====================================================
``clk``                1      in                                  core clock, 800 MHz
``rst_n``              1      in     async                        core reset, active low
``fab_clk``            1      in                                  fabric clock, 500 MHz, asynchronous to ``clk``
``fab_rst_n``          1      in     async                        fabric reset, active low
``upd_valid``          1      in     ``clk``            500 ps    integrator update valid
``upd_ready``          1      out    ``clk``            500 ps    update taken on this edge if valid
``upd_data``           72     in     ``clk``            500 ps    update flit (section 2.1)
``dep_valid``          1      out    ``clk``            560 ps    one departure flit in this cycle
``dep_data``           72     out    ``clk``            560 ps    departure flit
``dep_credit``         1      in     ``clk``            560 ps    one credit returned by the router
``arr_valid``          1      in     ``clk``            560 ps    one arrival flit in this cycle
``arr_data``           72     in     ``clk``            560 ps    arrival flit
``arr_credit``         1      out    ``clk``            560 ps    one credit granted to the router
``lst_req_valid``      1      in     ``clk``            625 ps    list request valid
``lst_req_ready``      1      out    ``clk``            625 ps    request taken on this edge if valid
``lst_req_id``         9      in     ``clk``            625 ps    particle whose list is requested
``lst_rsp_valid``      1      out    ``clk``            625 ps    list response valid
``lst_rsp_ready``      1      in     ``clk``            625 ps    response taken on this edge if valid
``lst_rsp_id``         9      out    ``clk``            625 ps    particle of the response
``lst_rsp_data``       256    out    ``clk``            625 ps    list word (section 2.4)
``lst_stable``         1      out    ``clk``            625 ps    every list is up to date
``ahb_hsel``           1      in     ``fab_clk``        1.0 ns    AHB-Lite slave select
``ahb_haddr``          12     in     ``fab_clk``        1.0 ns    byte address
``ahb_htrans``         2      in     ``fab_clk``        1.0 ns    transfer type
``ahb_hwrite``         1      in     ``fab_clk``        1.0 ns    write when high
``ahb_hsize``          3      in     ``fab_clk``        1.0 ns    transfer size, word only
``ahb_hwdata``         32     in     ``fab_clk``        1.0 ns    write data
``ahb_hready``         1      in     ``fab_clk``        1.0 ns    previous transfer complete on the bus
``ahb_hreadyout``      1      out    ``fab_clk``        1.0 ns    this slave's transfer complete
``ahb_hrdata``         32     out    ``fab_clk``        1.0 ns    read data
``ahb_hresp``          1      out    ``fab_clk``        1.0 ns    ERROR when high
``irq``                1      out    ``fab_clk``        1.0 ns    interrupt, active high level
``scan_in``            16     in     ``shift_clkG``     2.0 ns    scan data in, bits 4G+3 to 4G for group G
``scan_out``           16     out    ``shift_clkG``     2.0 ns    scan data out, bits 4G+3 to 4G for group G
``scan_phase``         2      out    ``clk``                      shift phase, group G shifts on the edge after
                                                                  ``scan_phase`` = G
``test_mode``          1      in     static                       1 in every test mode
``scan_en``            1      in     static                       1 in ``shift`` only
``mbist_run``          1      in     static                       1 in ``mbist`` only
``mbist_done``         1      out    ``clk``                      MBIST has finished
``mbist_fail``         1      out    ``clk``                      MBIST found a fault in some macro
=====================  =====  =====  =================  ========  =====================================================

``scan_out`` is tied low in the RTL and joined to the chains at scan
insertion. The test inputs are static within a mode and change only as
*Oarfish-NSU Integration Notes*, section 4, describes.

====================
2. Transfers
====================

2.1 Flit format
---------------

An update, a departure and an arrival share the 72-bit format below. The
coordinates are unsigned 20-bit fixed point, in LSBs.

=========  =======  ==================================
Field      Bits     Meaning
=========  =======  ==================================
``id``     8:0      particle ID, 0 to 511
``x``      28:9     x coordinate
``y``      48:29    y coordinate
``z``      68:49    z coordinate
``type``   71:69    particle type, stored and returned
=========  =======  ==================================

2.2 Integrator port
-------------------

An update is taken on a rising ``clk`` edge at which ``upd_valid`` and
``upd_ready`` are both high. Once ``upd_valid`` is high, it must stay high with
``upd_data`` unchanged until the update is taken. ``upd_ready`` comes from a
register and does not depend on ``upd_valid`` in the same cycle. When
``upd_ready`` is high, one update per cycle is taken. The port's skid buffer
holds two updates, and ``upd_ready`` falls once both places are taken while
the front end stalls. The front end stalls on a full hazard table, a wait
under rule H2, a full departure queue, a rehash or a lookup refused by one
of the flags below. Updates are applied in the order in which they are
taken. Their classes and effects are given in *Oarfish-NSU Specification*,
section 2.1.

Three flags of *Oarfish-NSU Specification*, rule H14, stall the front end
while a stream takes one link bank or one position bank in every cycle and a
requester of the batch waits behind it. The conditions and the stalls are listed below.

==============  ==========================================================  ==============================================
Flag            Condition                                                   Stall
==============  ==========================================================  ==============================================
Lookup yield    32 lookups in a row have been granted one link bank (L0 or  The lookup on that bank is refused for one
                L1, chosen by ID bit 0) while the deferred reference        cycle, or for two when the yielding cycle
                write, the batch formation read, a manager access or a      grants the first half of a manager
                walker waited for it and none of them was granted.          read-modify-write. Two yields on one bank are
                                                                            at least 33 cycles apart.
Walker turn     A walker has asked for one link bank in 32 cycles and       The lookup on that bank is refused in at most
                no walker has been granted it.                              two cycles, the first of the turn and the
                                                                            second when the first goes to the deferred
                                                                            write or a second half. Two turns on one bank
                                                                            are at least 33 cycles apart.
Position yield  The batch's read of a center's position has been refused    The dispatch of an update that writes that
                on one position bank (P0 to P3, chosen by ID bits 1:0) in   bank is held for one cycle. Two yields on one
                32 cycles in a row.                                         bank are at least 33 cycles apart.
==============  ==========================================================  ==============================================

A stall reaches ``upd_ready`` only through the skid buffer. When the buffer
already holds an update and another is taken into it in a stalled cycle, both
places are full, and ``upd_ready`` is low in the next cycle, and in the one
after it when the stall lasts two cycles. With random IDs a run of 32
lookups on one bank starts with a probability of about 2^-31 per update, and
in the testbench's sustained in-cell run neither flag fired and no port cycle
in 3,000 was lost (sign-off bench, commit 1cf7d23). Streams built to hold one
bank were slower. In-cell updates of even IDs only, beside a batch on L0,
were taken at 1.033 cycles each (case ``bank-stream``, run h6-1.1c). In
``bank-stream`` a monitor build of commit 1cf7d23 counted 129 lookups
refused by yields and 9 by turns.

The batch's read of a center's position ranks below the position writes of
updates (*Oarfish-NSU Specification*, section 8.1), so the position yield
serves it. In case ``position-stream``, in-cell updates that write the
position bank of a center in every cycle were taken at 1.0111 cycles each,
and the center's list held its new partner at most 229 cycles after the
center's update, against 76 cycles without the stream (run h6-1.1e).

2.3 Router links
----------------

Departures and arrivals use the same credit protocol with the flit format
above. A credit pulse is ``dep_credit`` or ``arr_credit`` high for one cycle and
stands for one flit of buffer space at the receiver. A flit is
``dep_valid`` or ``arr_valid`` high for one cycle, so flits may follow each
other in consecutive cycles. There is no ready signal.

====================  ==================================  ======================================
Rule                  Departures (unit sends)             Arrivals (router sends)
====================  ==================================  ======================================
Credits after reset   zero at the unit                    zero at the router
Grant                 router pulses ``dep_credit``,       unit pulses ``arr_credit``
                      at most 4 outstanding
First grants          by the router's own rule            4 pulses, one per cycle, once 8 cycles
                                                          have passed since the core release and
                                                          the sweep and configuration load have
                                                          ended
Later grants          one per flit that the router frees  one per flit taken from the four-flit
                                                          arrival buffer
Send                  only with a credit held             only with a credit held
Input timing          a ``dep_credit`` pulse can be used  ``arr_valid`` and ``arr_data`` are
                      one cycle after it is sampled       registered before the buffer
====================  ==================================  ======================================

The unit sends departures in the order in which the particles departed. A
departure flit carries the ID, position and type of the update or arrival that
leaves the domain, and a rehash departure the stored position and type. The
router must never send an arrival without a credit. The unit does not check
this, and an arrival that finds the buffer full is lost. Arrivals are handled
in the order received, each as an update (section 5).

Arrivals pass through the same front end and lookup as updates, so the
flags of section 2.2 stall them under the same conditions. A refused lookup
keeps an arrival in the four-flit buffer for one more cycle, or two when the
stall lasts two, and its ``arr_credit`` pulse comes that much later. No
arrival is lost, because the router sends only against credits.

2.4 List port
-------------

A request is taken on a rising edge at which ``lst_req_valid`` and
``lst_req_ready`` are both high, and a response is taken on a rising edge at
which ``lst_rsp_valid`` and ``lst_rsp_ready`` are both high. Valid must stay
high with its data unchanged until taken, on both channels, and neither ready
depends on the valid of the same cycle.

The response to a request taken on edge *n* is presented (``lst_rsp_valid``
high) after edge *n* + 4 when every earlier response was taken on the edge
after it was presented and the patcher does not hold the list bank pair. This
holds for a request in every cycle. While the patcher contends for the
pair, the response is presented after edge *n* + 12 at the latest, provided
``lst_rsp_ready`` is high from edge *n* on. The bound is reached when the
request waits behind an earlier request on the other pair and each of the two
meets one patcher access and three patcher write-backs on its own pair.
Responses are returned in request order, each with ``lst_rsp_id`` equal to the
request's ``lst_req_id``. While ``lst_rsp_ready`` is low the queue fills, and
``lst_req_ready`` falls before any request could be lost. A request for an
absent particle returns an empty list.

The list word has the layout below. Bits at or above 6 + 9 * ``count`` are
zero. The order of neighbors within a list is free, and a list never holds a
duplicate or the particle itself.

================  ==================  ============================================
Field             Bits                Meaning
================  ==================  ============================================
``count``         4:0                 number of neighbors, 0 to 27
``overflow``      5                   a pair was left out of this list
neighbor *k*      6 + 9k +: 9         ID of neighbor *k*, *k* = 0 to ``count`` - 1
unused            255:249             zero
================  ==================  ============================================

``lst_stable`` is high when no update, move, insertion, departure, rehash,
batch or patch is pending and no particle is dirty. A list read while
``lst_stable`` is high is the list that the specification's rule gives for the
positions held (*Oarfish-NSU Specification*, section 2.2). Lists read while it
is low are each whole and consistent but may be out of date. ``lst_stable`` is
a register. It falls within 2 cycles of the edge that takes an update, within 3
cycles of the edge that takes an arrival, and within 3 cycles of the edge on
which the core loads a configuration.

2.5 AHB-Lite slave
------------------

The slave decodes ``ahb_haddr[11:0]`` as word registers and answers as listed
below. A transfer is sampled in its address phase when ``ahb_hsel`` and
``ahb_hready`` are high. Every response except ERROR is zero-wait.

=====================================================  =========================================================
Transfer                                               Response
=====================================================  =========================================================
IDLE or BUSY                                           OKAY, no effect
NONSEQ or SEQ, word size, aligned, mapped              OKAY, zero wait. A read returns the register. A write
                                                       takes effect at the end of its data phase
Word read of an unmapped address                       OKAY, reads zero
Word write to an unmapped or read-only address         OKAY, ignored (``IRQ_STATUS`` is write-one-to-clear)
``ahb_hsize`` other than word, or address not aligned  two-cycle ERROR, no effect
=====================================================  =========================================================

The unmapped word addresses are 0x038, 0x03C and 0x060 and above. A read
that follows a write to the same register on the next transfer returns the
written value. ``irq`` is high while any bit of ``IRQ_STATUS`` with its
``IRQ_ENABLE`` bit set is high, and it comes from a register.

2.6 Test ports
--------------

``scan_phase`` is 0 from the first ``clk`` edge at which ``scan_en`` is low,
and counts 0, 1, 2, 3 on successive ``clk`` edges while it is high. Group G
shifts on the edge at which the counter leaves G. ``mbist_done`` rises three
cycles after the last read of the March C- sequence and stays high until the
next core reset. ``mbist_fail`` is the OR of the per-macro fail bits in
``MBIST_FAIL``. It may rise during the run, and it is final once ``mbist_done``
is high.

=============
3. Registers
=============

The registers are 32-bit words in the fabric domain, listed below. Bits not
named read zero, and writes to them are ignored.

=========  ================  ======  ============  ===========================================================
Address    Name              Access  Reset         Fields
=========  ================  ======  ============  ===========================================================
0x000      ``ID``            RO      0x4E535501    unit identifier
0x004      ``STATUS``        RO                    [0] ``lst_stable``, [1] ``core_ready``, [2] ``cfg_pending``,
                                                   [3] ``mbist_done``, [4] ``mbist_fail``
0x008      ``IRQ_STATUS``    RW1C    0             [0] overflow, [1] collision
0x00C      ``IRQ_ENABLE``    RW      0             [1:0] enables of the bits of ``IRQ_STATUS``
0x010      ``CELL_SHIFT``    RW      14            [4:0] cell edge is 2^``CELL_SHIFT`` LSBs
0x014      ``LO_X``          RW      0             [19:0] lower bound, inclusive
0x018      ``LO_Y``          RW      0             [19:0] lower bound, inclusive
0x01C      ``LO_Z``          RW      0             [19:0] lower bound, inclusive
0x020      ``HI_X``          RW      0xFFFFF       [19:0] upper bound, exclusive
0x024      ``HI_Y``          RW      0xFFFFF       [19:0] upper bound, exclusive
0x028      ``HI_Z``          RW      0xFFFFF       [19:0] upper bound, exclusive
0x02C      ``DRIFT_LIMIT``   RW      0             [31:0] squared drift limit
0x030      ``LIST_RADIUS``   RW      0             [31:0] squared list radius
0x034      ``CAPS``          RO      LANES         [2:0] number of distance lanes
0x040      ``PARTICLES``     RO      0             [9:0] present particles
0x044      ``OVERFLOWS``     RO      0             [15:0] list overflow events, saturating
0x048      ``COLLISIONS``    RO      0             [15:0] arrivals to a present ID, saturating
0x04C      ``BATCHES``       RO      0             [31:0] batches completed, departures included, a
                                                   batch without a center not counted
0x050      ``CENTERS``       RO      0             [31:0] centers rebuilt, departures not counted
0x054      ``PAIR_TESTS``    RO      0             [31:0] pair tests by all lanes
0x058      ``TEST_CYCLES``   RO      0             [31:0] cycles in which at least one lane tests a pair
0x05C      ``MBIST_FAIL``    RO      0             [10:0] fail bit per macro
=========  ================  ======  ============  ===========================================================

3.1 Status
----------

The bits of ``STATUS`` are listed below. Bits 0, 1, 3 and 4 come from the
last snapshot of the core (section 3.3), and bit 2 is the fabric's own.

=====  ================  ==============================================================
Bit    Name              Meaning
=====  ================  ==============================================================
0      ``lst_stable``    the port signal of the same name
1      ``core_ready``    the core has been idle once since its reset, after the
                         initialization sweep, the configuration load and its rehash
2      ``cfg_pending``   a configuration write has not yet been loaded by the core
3      ``mbist_done``    the pin of the same name
4      ``mbist_fail``    the pin of the same name
=====  ================  ==============================================================

The bits of ``MBIST_FAIL`` name the macros as listed below.

========  ============================
Bits      Macros
========  ============================
3:0       P0 to P3
5:4       L0, L1
6         H
10:7      Q0 to Q3
========  ============================

3.2 Configuration transfer
--------------------------

A write to any register from ``CELL_SHIFT`` to ``LIST_RADIUS`` sets
``cfg_pending``. The fabric then sends the whole configuration, all nine
registers, to the core in one four-phase handshake (request, commit, release,
idle), each phase Gray-coded so that one wire changes at a time. Release is the
all-zero code, so a synchronizer just out of reset reads release, and each side
starts a transfer only after it has seen the other side idle. The core captures
the bundle when it sees the request and loads its shadow copies only when it
sees the commit, which the fabric sends after the core has acknowledged the
capture. A write that lands while a request is outstanding aborts that
transfer, and the bundle is sent again with the new value. Writes in quick
succession may share one transfer, but each write can be loaded on its own.
Software that changes several registers orders the writes so that every
intermediate bundle keeps the particles that must stay. A load follows the
write's data phase by at most about 17 core cycles. A fabric reset before the
commit leaves the captured data unused, so the core loads a whole bundle or
nothing. ``cfg_pending`` reads one from the write until the bundle that holds
it has been loaded, and also while the core holds no configuration.

The fabric also sends the bundle, without a write, whenever the core reports
that it holds no configuration, which is the case after power-up and after
every core reset.

Every load starts the sequence of *Oarfish-NSU Specification*, section 8.6, so
``lst_stable`` falls (section 2.4) and stays low until every list has been
rebuilt under the new values.

3.3 Counters and snapshots
--------------------------

The counters live in the core and are cleared by the core reset only. The core
copies them to the fabric through a continuous snapshot handshake, and every
counter read returns the last snapshot. A new snapshot starts as soon as the
previous one has ended. The core takes the counts on a ``clk`` edge. The fabric
captures them two to three ``fab_clk`` cycles later and loads its copies four
cycles after the capture. Each phase of the handshake comes back to the fabric
exactly four ``fab_clk`` cycles after the fabric sends it, because the core
answers 2.5 to 3.75 ns later, between the first and second fabric edges that
follow. At the specified clock periods a snapshot is therefore loaded every 16
``fab_clk`` cycles. A counter read returns the count that the core held at most
23 ``fab_clk`` cycles (46 ns) before the edge that samples the read's address
phase. A read 64 ``fab_clk`` cycles after ``lst_stable`` has risen therefore
returns the final counts. After a fabric reset the copies read zero until the
first snapshot after the release. ``OVERFLOWS`` and ``COLLISIONS`` stop at
0xFFFF. ``PAIR_TESTS`` and ``TEST_CYCLES`` give
``rebuild_pairs_per_lane_cycle`` as ``PAIR_TESTS / (TEST_CYCLES * CAPS)``.

3.4 Interrupt
-------------

``IRQ_STATUS`` bit 0 is set when a snapshot shows an ``OVERFLOWS`` value
above the previous snapshot's, and bit 1 likewise for ``COLLISIONS``. Only a
rise counts, so a core reset that returns the counters to zero sets no bit.
The first snapshot after a fabric reset only sets the values compared
against. Writing one to a bit clears it, and a set in the same cycle wins over
the clear.

==================
4. Reset at ports
==================

The state of each port during and after each reset is listed below. A transfer
whose handshake edge falls while the logic behind the port is in reset is not
taken. A sender must treat every transfer that it had not seen taken before a
reset as lost.

========================  ====================================  =====================================  ==========================
Port                      During core reset                     After core release                     During fabric reset
========================  ====================================  =====================================  ==========================
``upd_ready``             low                                   low until sweep and load end           unchanged
``dep_valid``             low, queued departures dropped        credits zero until the router grants   unchanged
``arr_credit``            low, buffered arrivals dropped        first pulses as in section 2.3         unchanged
``lst_req_ready``         low                                   low until sweep and load end           unchanged
``lst_rsp_valid``         low, queued responses dropped         low until a request is served          unchanged
``lst_stable``            low                                   low until sweep, load and rebuild      unchanged
``ahb_hreadyout``         high, slave unchanged                 unchanged                              high
``ahb_hresp``             OKAY                                  unchanged                              OKAY
AHB writes                completed in the fabric, loaded       loaded by the resend                   not completed
                          after the release
``irq``                   unchanged                             unchanged                              low
``mbist_done``            low                                   low until MBIST runs                   unchanged
``scan_phase``            unchanged (driven by ``scan_en``)     unchanged                              unchanged
========================  ====================================  =====================================  ==========================

``fab_rst_n`` is the slave's HRESETn. The AHB-Lite master drives IDLE while it
is low and starts no transfer whose address phase falls before the 4th
``fab_clk`` edge after it rises. The slave answers such transfers OKAY and
may ignore them.

The minimum reset lengths and what each reset clears are given in
*Oarfish-NSU Specification*, section 4. Both ends of a router link are reset
with ``rst_n`` (*Oarfish-NSU Integration Notes*, section 1).

=====================
5. Order and outcome
=====================

Wherever two requests can meet on one particle, cell, list, bank or register,
the outcome is listed below. Where the table says that the order is free, the
testbench must accept either order.

=================================  ================================================================================
Requests that meet                 Outcome
=================================  ================================================================================
Two updates of one particle        Applied in the order taken. The second waits before its lookup until the first
                                   has left the front end and the hazard table (rule H2), so the last position
                                   taken is the one held.
Update and arrival of one ID       Order free. When both wait, the front end takes the two ports in turn. Each is
                                   applied whole, and the arrival counts a collision if the ID is present when it
                                   is applied.
Arrival to a present ID            Handled as an update of that particle and marks it dirty. ``COLLISIONS`` counts
                                   one.
Departure, then a new ID           A later update or arrival with the departed ID inserts a new particle. Its batch
                                   follows the departure batch, so the old lists are cleaned before the new list is
                                   built.
Operations on one cell             Complete in the order taken (rule H1).
Update of a batch center           The center is dirty again (rule H8). An in-cell update is applied at once, and a
                                   move or departure once the home cell has been walked. An update whose particle
                                   was a center in any cycle between its lookup and its dispatch marks it dirty,
                                   also when it is dispatched after the hold has ended.
Move into a held neighborhood      Waits until each of its cells inside the neighborhood has been walked (rule H6).
                                   A move out of it waits likewise.
Departure of a neighbor            The departure batch removes the particle from every list that holds it. A
                                   neighbor whose list has ``overflow`` set is then dirty.
Pair that overflows a list         Left out of both lists. Both ``overflow`` bits are set and ``OVERFLOWS`` counts
                                   one (*Oarfish-NSU Specification*, section 8.5).
Two list requests, one list        Answered in request order. Both return the same word unless a patch of that list
                                   falls between them.
List request and patch             Order free. The response is the whole list before or after the edit of that
                                   list, never a mix (rule H9).
List port and patcher, one pair    A patcher write-back wins, otherwise the two take turns. Only the latency
                                   changes.
Lookup and walker, one link bank   The lookup wins and the walker takes the other bank, except in a yield or a
                                   walker turn on that bank, in which the lookup waits and the bank goes to the
                                   waiting requesters below it (rule H14). Only the timing changes.
Manager and walker, one link bank  The manager wins, except in a walker turn on that bank, in which the manager's
                                   ordinary access waits and the walker takes the bank (rule H14). Only the timing
                                   changes.
Position write and batch read      The write wins. A batch that read the older position leaves the center dirty
                                   (rule H8). A read refused for 32 cycles in a row is granted in the next, by the
                                   position yield of rule H14.
Configuration write, rebuild       The new bundle is loaded when it arrives. Pairs tested around the load may use
                                   either value, but every present particle is then hashed again and rebuilt under
                                   the new values.
Configuration write, rehash        The later bundle is loaded when it arrives and the rehash starts again from its
                                   drain step, so the lists end under the last values written.
Two writes of one register         The later value wins. A bundle in flight when the second write lands is aborted
                                   and sent again with the later value.
Counter read during a rebuild      Returns the last snapshot (section 3.3).
Core reset, core transfer          A transfer not taken before the reset is lost (section 4), and nothing of an
                                   update that had not reached the hazard table reaches the lists.
Core reset, configuration          The bundle is sent again after the release with the fabric's current values.
Fabric reset, configuration        The core loads the whole bundle in flight, if the commit had been sent, or
                                   nothing, and never a mix (section 3.2).
Reset, router flit                 Both ends are reset together. Flits and credits in flight are dropped.
=================================  ================================================================================

