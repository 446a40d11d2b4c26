..
   =============================================================================
   design_review.rst : faults found in the plan and their cover
   =============================================================================

##########################################
Oarfish-NSU Design Review
##########################################

The plan of the unit was reviewed before any design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it, in
ordinary operation, at its limits, across errors and mode changes, and against
its budgets, and reported only faults that they could show with a failing
case. A second review of the corrected plan found six more cases. Every fault
below was fixed in the plan before the RTL was written, and
*Oarfish-NSU Specification* states each fix as a rule.

Each row names the test or run that fails if the fault comes back. A testbench
run is named as the testbench selects it (``+test=NAME``), followed by the
case within it. The message model is the protocol model of the cell lists
(``make model``), whose variants with a fix turned off must find a
counterexample. Section 3 gives the runs that cover the rows and lists the
cover that is not built.

===================
1. First review
===================

The faults of the first review are listed below.

====  ==============================================  ========  ============================================  ============================================
No.   Failing case                                    Severity  Fix                                           Test or run
====  ==============================================  ========  ============================================  ============================================
R1    A neighbor of a center moves from a cell that   serious   The batch's 27-cell neighborhood is held in   ``hazards``, ``case_walk_moves``: moves into
      is not yet walked into the home cell, which is            the hazard table. The walk starts after       and out of a held neighborhood in every
      already walked. The walk never sees it, the               earlier operations on those cells drain, and  cycle of a walk. Message model.
      patcher drops the pair, and neither particle              new ones that touch it wait until their
      is dirty. The reverse order lists it twice.               cells have been walked (H4, H6).
R2    Cell c2 holds only q. A move of p into c2 is    serious   The manager uses a lookup's pointers only     ``hazards``, ``case_cell_order`` and
      taken, then a move of q out. q's lookup                   when no earlier operation in the table        ``case_move_chains``. Message model.
      returns prev null before p's insert rewrites              touched the old cell, and reads the entry
      it, so q's delete nulls the head of c2 and p              again otherwise (H3).
      is lost.
R3    A center's reference is written by a read and   serious   The home-cell walker writes the reference     ``hazards``, ``case_neighbour_leaves``: the
      a whole-word write, since the macros have no              with the word that it has just read, while    center's previous or next entry leaves the
      write mask. A move out of the home cell                   the neighborhood is held (H7).                home cell around the batch start.
      rewrites the center's next between them and is
      undone, which joins two cell lists.
R4    The head word held a count, so a move took      serious   The head word holds only the head pointer. A  ``moves``: ``move_update_interval`` at most
      four head-bank accesses. One move every four              move reads and writes the new head, and       4.0 beside a rebuild of every particle. The
      cycles filled the single head bank and starved            writes the old head without a read only when  run fails when no batch runs beside the
      the walkers' 27 head reads.                               the particle was that head (about 2.4         stream.
                                                                accesses).
R5    With two buffer read ports, four lanes tested   serious   The candidate buffer has ``LANES`` read       ``workload``:
      two pairs per cycle for one center (0.5 per               ports, so every lane tests one pair per       ``rebuild_pairs_per_lane_cycle`` and
      lane), and a rebuild reached about 0.88.                  cycle under test. The walk-limited rate is    ``rebuild_cycles_per_center``.
                                                                reported beside it, and lookups and walkers
                                                                take different link banks.
R6    A 256x128 bank is 84 um tall and the strip      moderate  All four list banks stand under the west      Floorplan target check in CI (every macro
      under the notch is 80 um, so the list row                 arm, and the position banks sit in two        inside the outline, none in the notch). Not
      could not extend east of the inner corner, and            columns of two.                               built yet.
      four position banks in one column no longer
      fit the west edge.
R7    With each rail's bumps 50 um apart and one      moderate  The sources are the strap points under each   Sign-off ``ir`` on the sustained rebuild and
      source point per bump, 2.7% drop was seen at              bump's pad, with VDD and VSS alternating on   shift workloads. Needs a routed database.
      1.6 W/mm2, above the 2.4% limit. L0 and L1 put            the 50 um grid. The link and head banks are
      4 mW in about 48 um by 42 um.                             checked first.
R8    The shift clocks exist only inside the block,   moderate  The phase counter is driven out on            Shift and stagger simulations on the final
      and the phase counter's start depends on when             ``scan_phase``, so that the test controller   netlist, data aligned to ``scan_phase``. Not
      ``scan_en`` rises, so each group's sample                 aligns each group's data to its edge.         built yet.
      could move by 1.25 ns.
R9    The sweep did not clear the list banks. A       serious   The sweep also writes every list word empty   ``resets``, ``case_core_reset_traffic``: a
      request in the first cycle after reset                    with ``overflow`` clear, and                  list request waits from the first cycle
      returned a random list with ``lst_stable``                ``lst_req_ready`` and ``lst_stable`` stay     after the reset. ``mbist``: functional start
      high, and a reset of the core alone left stale            low until it ends.                            from the patterns left in the macros. Four-
      lists.                                                                                                  state reset simulation.
R10   The router released two cycles before the unit  serious   Each receiver starts its credits 8 cycles     ``router``, ``router_round``: releases
      and pulsed its credits into a counter still in            after its own release, and both ends of a     skewed from -3 to +3 cycles, then full-rate
      reset. The unit kept three or fewer credits               link must release within 3 cycles of each     departures and arrivals.
      for good.                                                 other.
R11   As a scan flop, the phase counter loads scan    serious   The phase counter and the reset synchronizer  Shift and stagger simulations on the final
      data from the first shift edge, so some groups            stages are non-scan. The fabric clock mux is  netlist from an unknown start, every chain
      never shift. A glitch-free mux's select flop              a static mux selected by ``test_mode``,       flushed. Not built yet. ``mbist`` checks
      never sees a clock in test mode.                          which changes only while both resets are      ``scan_phase`` in RTL.
                                                                held.
R12   The host raises the list radius while every     moderate  A write to the cell size, bounds, drift       ``lists``, ``case_radius_change``.
      list is clean. No batch runs, and                         limit or list radius marks every particle     ``resets``, ``case_fabric_reset_batch``.
      ``lst_stable`` stays high over lists that miss            dirty. The core uses shadow copies loaded
      pairs. A fabric reset alone also changed the              only by a completed handshake.
      limits under a batch.
====  ==============================================  ========  ============================================  ============================================

===================
2. Second review
===================

The cases of the second review are listed below. All six held against the
corrected plan.

====  ==============================================  ========  ============================================  ============================================
No.   Failing case                                    Severity  Fix                                           Test or run
====  ==============================================  ========  ============================================  ============================================
S1    Cell C holds P then X, and P's move from C to   serious   A lookup is stale when an operation on the    ``hazards``, ``case_stale_lookup``. Message
      D is in a full table. X's lookup for a move to            same particle or the old cell was pending at  model run
      E reads prev P and stalls. P's move completes             the lookup or has written since, and a stale  ``fault-message-lookup`` must fail.
      and leaves the table, so the old rule lets X              lookup is repeated before use (H3).
      use its stale prev. Q and all behind it vanish
      from the list of D.
S2    Center X's move from cell 5 to 6 is in the      serious   After the drain each center's link entry is   ``hazards``, ``case_centre_moves``. Message
      table when its batch for home cell 5 is                   read again. A center that changed cell        run ``fault-message-centre`` must fail.  
      chosen. The walk waits, then covers cells 4 to            returns to the dirty set, and the walk
      6 and misses Y in cell 7, and X's reference is            serves the rest (H5).
      never rewritten.
S3    The cell size is doubled with the list radius   serious   Every configuration load drains the table,    ``lists``, ``case_cell_size``. ``crossing``,
      raised. Every particle is dirty but stays in              hashes every present particle again and       ``crossing_round``: a bound change moves a
      its old cell, so a pair two old cells apart is            completes the moves and departures before     particle outside, which must depart.
      never walked. Particles outside new bounds                any batch (H13).
      never depart.
S4    ``rst_n`` alone clears the core's shadows and   serious   The fabric sends the configuration again      ``crossing``, ``crossing_round``: resets cut
      nothing reloads them. The core runs on reset              whenever the core holds none, and no port     a configuration write at each offset, and
      values while AHB reads back the programmed                accepts until it is loaded (H10).             lists are checked against the programmed
      ones.                                                                                                   radius.
S5    In ``mbist`` the bypassed synchronizers let     serious   The synchronizers are bypassed only in        ``mbist`` run. Sign-off timing of the
      the ``rst_n`` pin release the sequencer's                 ``shift`` and ``capture``. In ``mbist`` the   synchronizer outputs in ``mbist``, since a
      flops on different edges at 800 MHz, so MBIST             release is synchronized on the running core   zero-delay simulation cannot show the
      can skip operations or fail falsely.                      clock (H11).                                  spread.
S6    I has 27 neighbors and J gains I, so only J     moderate  An overflowing pair is left out of both       ``lists``, ``case_overflow``: a 29th
      lists I. I departs and the patcher cleans only            lists and both set ``overflow``. A list with  particle overflows 28 full lists and
      the lists that I names, so J keeps a departed             ``overflow`` set that loses a neighbor marks  departs, then every list is checked.
      ID, which a reused ID turns into a false                  its particle dirty (H12).
      neighbor.
====  ==============================================  ========  ============================================  ============================================

=====================
3. Cover still open
=====================

The rows below needed more than the testbench runs named above. Each says
what covers it and, for R7 and S5, the signed-off run that closed it.

============  ================================================================
Rows          State
============  ================================================================
Every row     the testbench runs named above pass at commit 2851cd2 (bench
              run hm), and the model runs pass in one run of ``make -C model
              model`` over commit 51bc98b with the additions for rule H6
              (17 min 59 s, see *Oarfish-NSU Protocol Models*, section 6)
R4            the ``moves`` run reloads the drift limit before its stream, so
              that all 448 particles are rebuilt beside the moves. Bench run
              mut1 gives ``move_update_interval`` 3.4607 with 16 batches (44
              centres) beside the 5,191-cycle stream. A probe in a scratch
              build of that run counted 1,499 moves and 313 cycles with a
              walker head read granted in the stream, 51 cycles in which one
              was refused and 78 in which one was granted as a move was taken.
              Walkers are held back by the link banks, whose cycles go 86% to
              the manager and front end, not by the head bank, and a centre
              takes about 118 cycles beside the stream. The specification sets
              no rebuild rate during moves, so the row's cover is in place
              (record mutants-1, section 6)
R7            the grid over M8 and M9 is strengthened and the macro power is
              no longer counted twice (*Oarfish-NSU Specification*, sections
              13.1 and 13.3); probe runs on F8's routed database with the new
              grid give 1.64% on VDD and 1.24% on VSS; sign-off's power and IR
              on run F10's GDS, built with the new grid, pass: 1.32% on VDD
              and 0.83% on VSS on the rebuild run, 0.48% and 0.58% on shift.
              On the signed-off GDS of run F15 (commit 90746f1) the complete
              sign-off reads 1.32% on VDD and 0.72% on VSS at 40.3 mW, and
              the shift run 0.55% and 0.61% at 32.1 mW; the row is closed
S5            the complete sign-off run nsu on run F8's GDS timed ``mbist``,
              and its path records were read for the synchronizer outputs.
              The core synchronizer's output reaches 7,091 registers within
              one core cycle, worst -9.0 ps at SS (``skid_data[32]`` of the
              list port's response buffer) and +14.2 ps of hold at FF; the
              fabric synchronizer's reaches 420 endpoints with +505.7 ps at
              SS. The release is timed as a single-cycle path in ``mbist``.
              On the signed-off GDS of run F15 (commit 90746f1) every
              ``mbist`` endpoint meets setup at SS (worst +12.0 ps, not on
              the release). In that run's path records at SS, the 6,395
              endpoints whose worst path starts at the core synchronizer's
              output have +106.0 ps at worst (a clock gate's enable), and
              those of the fabric synchronizer +602.7 ps; at FF the 246
              endpoints whose worst hold path starts at the core
              synchronizer have +30.8 ps at worst. The row is closed
============  ================================================================

=============================
4. Changes after the review
=============================

The rule below was changed after both reviews, for throughput, and section 5
gives its own review.

=====  ==========================================================================
Rule   Change
=====  ==========================================================================
H6     An operation that waits on a held neighborhood is released once each of
       its cells inside the neighborhood has been walked, not at the end of the
       walk. The argument that every particle is still seen once or not at all
       is given with the rule. ``hazards``, ``case_walk_moves`` covers it. The
       cycle model keeps a walked flag per cell as the RTL does. In one run of
       ``make -C model model`` its runs ``manager-order`` (any walk order, open
       run, 2,927,959 states in 171 s), ``manager-lagged`` (the RTL's release
       lag of four cycles, open run, 1,412,756 states in 68 s),
       ``manager-walked-order`` and ``manager-deferred`` pass. Its fault runs
       stop on the model's own checks as they must: ``fault-release-some``
       (walk misses a particle) and ``fault-release-twice`` (walk meets a
       particle twice) release once any one cell is walked, and
       ``fault-release-early`` (write inside the reference update) counts the
       home cell as walked a cycle early, before a centre reference write that
       waits for its bank. *Oarfish-NSU Protocol Models*, section 6, gives the
       figures. The testbench cases of the three counterexamples (that
       document, sections 7.11 to 7.13) are not written yet.
=====  ==========================================================================

=============================
5. Review of rule H6
=============================

A second review of rule H6 was made from the requirements and the
specification alone, and its cases are listed below with the resolution that
the RTL gives them.

====  ==============================================  ========  ============================================  ============================================
No.   Failing case                                    Severity  Fix                                           Test or run
====  ==============================================  ========  ============================================  ============================================
V1    Batch n walks candidate j in H+(1,0,0) for      serious   None needed. The manager's finished           Message model ``protocol-depart-queue`` (the
      center i, and then j, or i once H is walked,              departure waits in the departure queue,       unit's queue, departures released after the
      departs before batch n's patch. If the                    which sends nothing while a walk runs (state  walk, 2,558,012 states, 76 s) passes.
      departure batch read its old list first, i                ``Walk`` of the dirty set), and no batch is   ``fault-message-ahead`` (departure applied
      would keep the departed j and j would list i.             described while the queue holds an entry.     inside the open batch) and
                                                                The patcher starts a batch only when it is    ``fault-message-queue`` (walk does not wait
                                                                idle, so the departure reads its old list     for the queue) stop on wrong settled lists.
                                                                after batch n's patch. Rule H9 now states     The first passes with the hold kept to the
                                                                this order, which follows the RTL.            walk's end (1,863,580 states), so the order
                                                                                                              matters only since H6 releases early. Cases
                                                                                                              ``depart-candidate`` and ``depart-center``
                                                                                                              of ``make h6-cases`` depart j, or i, every
                                                                                                              third cycle from 0 to 147 after i is
                                                                                                              dirtied, with 40 more particles around, and
                                                                                                              both pass with every list right.
V2    k fails its drift test and departs before any   serious   None needed. A departure clears the dirty     Every message model run checks that no
      batch takes it, or a center departs after its             bit when it is dispatched. A later mark       absent particle without an operation is
      home cell is walked. If nothing cleared its               (drift test in flight, rule H12) is cleared   dirty, and ``fault-message-clean``
      dirty bit, ``lst_stable`` would never rise.               when the seed pick finds the link entry not   (departure keeps its mark) stops on it. The
                                                                present and no operation in the table. Rule   late mark is not in the model. Case
                                                                H5 now states both, following the RTL.        ``departed-dirty`` of ``make h6-cases``
                                                                                                              departs k 0 to 11 cycles after its drift
                                                                                                              fails and passes, with ``lst_stable`` rising
                                                                                                              each time.
V3    A held move of p into B = H+(0,1,0) and a held  moderate  None needed. Each table entry waits for       Cycle model ``manager-same-cell`` (script 8:
      insertion of q into B are released in one                 every older live entry that shares a cell     both sent while the home cell is held and
      cycle. If q read B's head before p's head                 with it (``wait_on``), so q starts after p    not walked) passes. ``fault-same-cell`` (no
      write, p would be lost from B's list.                     has retired. Rule H1 now says so, following   same-cell wait) stops on broken cell lists.
                                                                the RTL.                                      Case ``same-cell-release`` of
                                                                                                              ``make h6-cases`` sends the insertion 12
                                                                                                              cycles before to 12 after the move, both
                                                                                                              after the hold, and passes with every list
                                                                                                              and cell list right. Both were released in
                                                                                                              one cycle at all 25 offsets, and the later
                                                                                                              one always started after the earlier one
                                                                                                              retired.
V4    Center c's move H to A is looked up during its  minor     None needed. The lookup is stale because the  Cycle model ``manager-own`` passes, and
      batch. A re-read before the walker's                      held neighborhood contains H. The re-read is  ``fault-walker-stales`` and
      reference write would let the move's own-word             the entry's first step and waits for its      ``fault-dispatch-cycle`` stop on an own-word
      write put the old reference back.                         release, which comes after the reference      write that drops the new reference. Case
                                                                write, and it takes the reference field.      ``center-move`` of ``make h6-cases`` offers
                                                                Rule H3 now says so, following the RTL.       the move 0 to 10 cycles after the hold and
                                                                                                              passes. No write but the walker's changed
                                                                                                              c's reference, and its link and position
                                                                                                              words were right after every settle. At 8
                                                                                                              arrivals the lookup fell between the
                                                                                                              collection of c and its reference write.
V5    Center i, dirty only from a load or an          moderate  The center check, the drift test's entry and  Cases ``incell-offsets`` (update 0 to 47
      overflow, gets an in-cell update around the               the position write fall in the cycle of       cycles after i's drift fails),
      batch's read of its position. If the center               dispatch, the write takes the bank before     ``reference-prompt`` and ``reference-held``,
      check came before the position write, i would             the batch's read, and a mark wins over a      in sign-off bench run 11 and
      stay clean at a position the batch never used.            clear (rule H8). In release 1.0 an update     ``make h6-cases``. In ``reference-held`` a
                                                                looked up before the walker wrote i's         departure waits 3,000 cycles for a credit,
                                                                reference and dispatched after the hold       so the update is looked up at cycle 4901,
                                                                ended was tested against the old reference    the hold ends at 5111 and the update is
                                                                (``f4_ref``) and left i clean. Closed in      dispatched at 7900. On the RTL of release
                                                                release 1.1 (commit 1655932). Each update     1.0 pair i-k at 8,900 LSB is missing (run
                                                                carries a flag from the cycle after its       h6-1.0), and from commit 1655932 it is
                                                                first link read to its dispatch, set in any   listed (runs h6-1.1a to h6-1.1c) . Cycle
                                                                cycle in which its particle is a center of    model ``manager-flag`` passes, and
                                                                the batch under way, and a set flag forces    ``fault-centre-flag`` and
                                                                the mark (rule H8).                           ``fault-centre-open``, with the flag off as
                                                                                                              in release 1.0, stop on a particle clean at
                                                                                                              an unused position.
V6    A move from H+(-1,0,0) to H+(1,0,0) is looked   minor     None needed. An operation placed in the       Cycle model open runs ``manager`` and
      up before the hold and dispatched after it.               table in or before the hold cycle is          ``manager-order`` choose the batch in every
      If it were neither drained nor held, the walk             drained, and one placed later waits           cycle against every dispatch. Case
      could see p twice or not at all.                          (``wait_batch``). Rule H4 now states the      ``hold-boundary`` of ``make h6-cases``
                                                                boundary, following the RTL.                  dispatches the move 4 cycles before to 4
                                                                                                              after the hold and passes. The move was
                                                                                                              drained up to -1 and held from 0, the walk
                                                                                                              saw p once, and every list was right. At +1
                                                                                                              it was looked up before the hold and
                                                                                                              dispatched after it.
V7    At a grid edge a linear cell index could alias  minor     None needed. Cells are compared per axis      The models have one axis and no cell index,
      H+(-1,0,0) onto a far cell, and an insertion's            with no wrap, the walk clips at the edges,    and they check no delay. Case ``grid-edge``
      old cell or a departure's new cell could make             and an insertion has no old cell and a        of ``make h6-cases`` (home cell (0,0,0),
      a false wait.                                             departure no new cell in the table. Section   moves on the far x, y and z edges, an
                                                                9 now gives the grid (8 by 8 by 4), the       insertion and a departure at (7,7,3), 40
                                                                index and these rules, following the RTL.     runs during the walk) passes, with no wait
                                                                                                              on the hold. 12 runs took 1 or 2 cycles over
                                                                                                              the unloaded latency, each a cycle in which
                                                                                                              a walk head read held the head bank. The
                                                                                                              *Oarfish-NSU Specification*, section 8.1,
                                                                                                              now gives the head bank's order, following
                                                                                                              the RTL.
V8    A move into H+(0,0,1) waits on the hold while   moderate  The walkers take a link bank only when no     Case ``bank-stream``, in sign-off bench run
      the integrator offers other updates in every              lookup, manager or batch-control access       12 and ``make h6-cases``, sends in-cell
      cycle. Lookups and the manager outrank the                wants it. In release 1.0 in-cell updates      updates of even IDs only beside a batch with
      walkers on the link banks, so the walk and                whose IDs all lie in one link bank kept a     24 accesses on L0, each charged 33 cycles
      every operation that it holds might never                 walker read, a center collection read or a    (bound 892). On the RTL of release 1.0 no
      finish.                                                   held reference write off that bank for as     walk ended in the stream at any of 4 offsets
                                                                long as they lasted. Closed in release 1.1    (run h6-1.0, earlier form of the case with
                                                                (commit 1655932) by the lookup yield of rule  bound 340). On the RTL of release 1.1 the
                                                                H14. After 32 lookup grants in a row while a  walk ended in the stream at all 4, worst 884
                                                                requester below the lookup waits, the lookup  cycles, at 1.033 cycles per update (run
                                                                is refused the bank for one cycle. A walker   h6-1.1c, as in h6-1.1b). ``move-stream``
                                                                turn after 8 cycles was tried first. It       passes on both. Cycle model
                                                                failed ``bank-stream`` and cost the           ``manager-yield`` passes, and
                                                                ``incell`` run port cycles (1.0003). The      ``fault-no-yield`` stops on a walk longer
                                                                walker turn after 32 cycles of section 6      than its bound.
                                                                extends the fix to manager traffic.
V9    The end of the hold is not stated, and the      minor     None needed. The hold ends when the list      The message model releases the hold at the
      drain of section 8.6 depends on it.                       side takes the end of the walk, or at once    walk's end message in every run. Case
                                                                with no center, while the patch may still     ``overlap`` of ``make h6-cases`` dirties
                                                                run. Rule H6 now says so, and rule H9 keeps   centers on H and H+(2,0,0) with shared
                                                                the next batch's list reads behind the        candidates, the second 0 to 47 cycles after
                                                                patch. This follows the RTL.                  the first, and passes with every list right.
                                                                                                              A hold started beside a running patch at all
                                                                                                              48 offsets.
====  ==============================================  ========  ============================================  ============================================

=====================================
6. Review of the V5 and V8 fixes
=====================================

The center flag of rule H8 and the lookup yield of rule H14 were reviewed
from the requirements and the specification alone. The review worked
concrete cases through the rules cycle by cycle and reported a fault only
with a failing case. Its findings are listed below, numbered as in the
review, with the fix and the test or run that covers each.

====  ==============================================  ========  ============================================  ============================================
No.   Failing case                                    Severity  Fix                                           Test or run
====  ==============================================  ========  ============================================  ============================================
2     Batch b holds the neighborhood of cell          moderate  Walker turn of rule H14 (``WalkerTurnAfter``  Cases ``move-stream-dense`` (four accesses
      (0,0,0), and a cell move every four cycles                = 32, commit 1cf7d23, in release 1.1). After  of each move on each bank) and
      runs in sixteen pairs of cells far from it.               32 cycles in which a walker waits for a bank  ``move-stream-bank`` (all eight on L0), in
      Each move leaves the middle of a list for a               and is not granted, a registered flag         sign-off bench run 12 and ``make h6-cases``,
      cell that is not empty and makes all eight                refuses the lookup, the batch formation read  bound 764 cycles. On commit 3143b17 the walk
      link accesses, four on each bank. Every                   and the ordinary manager accesses on that     ended in the stream at 1 of 4 and at 0 of 4
      manager grant clears the yield's count, so no             bank until a walker is granted it. A walker   offsets (run h6-1.1a). With the walker turn
      yield comes, and the walk does not end while              then waits at most 33 refused cycles under    it ended at 4 of 4 in both, worst 315 and
      the moves last.                                           any traffic and is granted by the 34th.       564 cycles (runs h6-1.1b and h6-1.1c).
                                                                Section 8.2 states that such moves fill both
                                                                banks.
3     In-cell updates of IDs 0, 8, 12 and on look up  moderate  Position yield of rule H14                    Case ``position-stream``, bound 252 cycles,
      L0 and write P0 in every cycle, beside a batch            (``PositionYieldAfter`` = 32, one flag per    in sign-off bench run 11 and ``make
      whose only center, ID 4, is alone in its home             position bank). After 32 refused cycles of    h6-cases``. The walk ended in the stream at
      cell. The center's position read ranks below              the batch's position read, the dispatch of    3 of 5 offsets on commit 693051a, worst 516
      the update writes on P0, and no requester                 an update whose position write would take     cycles (run h6-1.1d), and at 5 of 5, worst
      waits on L0 to start a yield, so the read                 that bank is held for one cycle, so the read  229 cycles, at 1.0111 cycles per update on
      waits for as long as the stream lasts.                    is granted in the 33rd. Section 8.1 of the    commit cbd5435 (run h6-1.1e).
                                                                specification gives the order of the
                                                                position banks.
4     In an in-cell stream on L0 a chase whose        minor     Specification text. Rule H14 now states that  No directed case. The review's cases with
      pointer names L0 is refused by the early term,            both ask from the next cycle and so wait one  exact grant cycles (a refused chase, a
      and a center reference write meets the lookup             cycle more, counted from the refusal or the   deferred write) are not written.
      and goes to the hold. Rule H14 did not say                meeting, and that a wait counts only the      ``bank-stream`` meets both but charges every
      whether either waits in that cycle. If not,               cycles in which the requester asks. The RTL   access 33 cycles.
      the walker is granted after 33 cycles and the             already behaved so and was not changed.
      write 34 cycles after the walker's read,
      against the 32 and 33 that the rule gave.
5     In an in-cell stream on L0, walker W1 asks for  minor     Specification text. The row is now the first  No directed case. The review's case with two
      the first entry of a cell in cycle 1, and W2's            grant below the lookup, rule H14 says that    walkers on one bank is not written.
      chase into L0 waits from cycle 10. The yield              the yield goes to the highest order that
      of cycle 33 goes to W2, which ranks higher,               waits, and a single request is bounded only
      and so does the next, so W1 is not granted by             by the row with *k* grants ahead.
      cycle 33 as the row for the first requester
      said.
6     Rule H8 carried the flag across a repeated      minor     Specification text. Rule H8 now says that     ``center-move`` (``make h6-cases`` only)
      read under rule H2, which does not exist. A               the flag is set from the cycle after the      offers a center's move 0 to 10 cycles after
      move of a center looked up before its                     update's first link read, and that the        its hold. The review's case with the move
      reference write and dispatched after the hold             repeated read of rule H3 comes after          dispatched after the hold ends is not
      has its rule H3 read after dispatch, and a                dispatch and needs no flag, because a lookup  written.
      verifier could not tell whether the flag must             whose cell lies in a held neighborhood is
      reach it.                                                 stale.
7     Twelve cases held without fault (review cases   none      None needed.                                  Covered by ``reference-held`` and the cycle
      7.1 to 7.12): an update looked up before the                                                            model's ``manager-flag`` (7.1),
      reference write and dispatched after the hold,                                                          ``center-move`` (7.2), ``incell-offsets``,
      a center that also moves, dispatch around the                                                           which does not record the cycle of the read
      position read, two batches back to back, a                                                              (7.3), ``bank-stream`` for a deferred write
      center collected while its update waits in a                                                            under the stream (7.8) and for the update
      front-end place, departure and arrival,                                                                 interval (7.11), and the ``incell`` and
      rehash, a deferred write during a yield,                                                                ``moves`` runs of the sign-off bench (7.12).
      resets, the pointer loop, the bounds of rule                                                            No test yet: the lookup of 7.1 while the
      H14 and the throughput targets.                                                                         write waits in the hold, 7.4, 7.5 (one run
                                                                                                              per front-end place), 7.6 (departure and
                                                                                                              arrival of a flagged center), 7.7 (a load
                                                                                                              during a deferred write), 7.9 (resets in a
                                                                                                              yield cycle and with a flag set), 7.10 (loop
                                                                                                              timing on this RTL and a check that
                                                                                                              ``nsu_link_select`` has no flag input) and
                                                                                                              the count of ``upd_ready`` low cycles of
                                                                                                              7.11.
====  ==============================================  ========  ============================================  ============================================

=====================================
7. Faults found in the RTL of 1.1
=====================================

Four faults were found in the RTL at commit 693051a by directed cases from
reset. Each is listed below with its case, the mend and the test that covers
it. The runs are in the run record of the RTL faults.

====  ==============================================  ========  ============================================  ============================================
No.   Failing case                                    Severity  Fix                                           Test or run
====  ==============================================  ========  ============================================  ============================================
1     With ``lst_rsp_ready`` high and a list request  moderate  A response taken in the cycle frees its       Case ``list-rate``: 200 requests, each
      in every cycle, every fifth response came one             place. With every place taken the pair is     answered on the edge after edge *n* + 4.
      cycle late (0.8 responses per cycle), because             granted while a response waits at the edge,   98 of 200 late on commit 693051a (run
      the credit counted a response taken in the                and the request leaves its buffer only if     h6-1.1d), 0 on commit cbd5435 (run
      same cycle as still in flight.                            that response is taken in the same cycle      h6-1.1e).
                                                                (specification, sections 8.7 and 11.3).
2     Two overflowed lists undid each other's         severe    The pair test compares two bin centers, so    Case ``overflow-settle``: ``lst_stable``
      batches for ever after six updates of 34                  a pair gets the same result in either         must rise within 20,000 cycles of each
      particles, and ``lst_stable`` never rose. The             particle's batch, and rule H12 states why     update, and the lists obey the rule of
      pair test took the center's position and the              rebuilds then settle (specification,          section 2.2 at the stable point. Low after
      candidate's bin center, so the two tests of               section 10.1).                                20,000 cycles on commit 693051a, slowest
      one pair disagreed.                                                                                     wait 2,301 cycles on commit cbd5435.
3     A pair 2,941 LSB apart was missing from two     moderate  A new hit that finds its list full while      Case ``overflow-room``: 71 and 177 must list
      lists of 26 and 25 entries, because additions             additions of the batch are unanswered waits   each other, and the stable-point check holds.
      still in flight held places when the hit was              for their answers (specification, section     Missing on commit 693051a, listed with 27
      left out and a refused addition gave its place            8.5).                                         and 26 entries on commit cbd5435.
      back later.
4     Finding 3 of section 6.                         moderate  Position yield of rule H14.                   Case ``position-stream``, row 3 of section 6.
====  ==============================================  ========  ============================================  ============================================
