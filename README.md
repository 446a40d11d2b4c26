# Oarfish-NSU neighbor-search unit

`nsu` is the grid-hashed neighbor-search unit of a particle-simulation accelerator, one of 32 on the
chip. It owns up to 512 particles on a grid of 256 cells, keeps each particle's Verlet list of up to 27
neighbors, and rebuilds lists incrementally as integrator updates arrive. It is a flat ASAP7 block with
eleven SRAM macros, clocked at 800 MHz (SS, 0.63 V, 100 C), with an AHB-Lite configuration port on an
asynchronous 500 MHz fabric clock and staggered-shift scan.

![Run F15 routed: M4 brown, M5 blue, M6 red, M7 green, grid on M8 and M9 in outline](runs/routed.png)

Release **1.0** (commit 94fdf4f) is the block's signed-off release, and every figure of the first
results column below comes from it: `make signoff` from a clean checkout rebuilt its database in
3 h 59 min, and `signoff run signoff/nsu.toml --release` printed `SIGNOFF PASS nsu: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults` (section 4).

Release **1.1** is **in progress and not signed off** (section 5). It fixes the two hazard faults
of release 1.0's RTL (design review rows V5 and V8, a pair missing from the lists and walkers
starved by a one-bank update stream) and a third one found by the review of those fixes (finding
2). The functional ECO that would carry the change into release 1.0's routed layout, keeping every
start cell in place, is in this tree as `make eco`, but its detailed route does not converge.
Release 1.1 therefore follows the issue's fallback. It is the full flow of the new RTL with release
1.0's floorplan, pin, grid and tree scripts (`make`), and its `[frozen]` keeps release 1.0's
ports, pins, pin order and outline. Run F16 of that flow reached GDS, and its complete sign-off
failed on hold at FF (-38.8 ps), port skew (71.6 ps at SS) and one tree pin's slew (0.322 ns at
FF). The global route stage now carries fixes for all three, not yet read at sign-off. The
clean rebuild (run F20) closed hold at global route, but the wide wires it gave the slow tree net
broke the Rect Only rule in the detailed route, which was stopped. That net's driver now moves
to its sinks instead, read at global route only (run F21). The clean rebuild, `signoff run
--release` and design review finding 3, with its failing directed case, are open (section 5).

## 1. Targets and results

The table below compares the specification's targets with what has been measured, and names the run
that gave each figure.

| Target | Limit | Release 1.0 | Release 1.1, in progress (not signed off) | Run of the 1.0 figure |
|---|---|---|---|---|
| In-cell updates | at most 1.0 cycle per update | 1.0 | 1 (bench, 60e51bc) | bench run hm, 2851cd2 |
| Cell moves | at most 4.0 cycles per update | 3.4607, with a rebuild running beside the moves | 3.5007 (bench, 60e51bc) | bench run mut1, d079e9f |
| Pair tests per lane per cycle under test | 1.0 except the last cycle of a batch | 0.991 | 0.991 (bench, 60e51bc) | bench run hm, 2851cd2 |
| Cycles per centre, whole rebuild run | reported only | 30.03 | 29.12 (bench, 60e51bc) | bench run hm, 2851cd2 |
| Coverage | 90% of lines and branches | lines 99.62%, branches 98.97% | lines 99.63%, branches 98.99% (60e51bc) | bench run mut1, d079e9f |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; the two left are proved equivalent in the design by `make formal` | 30 of 30, 18 of 20, the same two survivors, both proved by `make formal` (60e51bc) | bench run mut1, d079e9f |
| Directed H6 cases (`make h6-cases`) | every case passes | 11 of 13; V5 (`reference-held`) and V8 (`bank-stream`) fail as listed misses | 15 of 16; `position-stream` (review finding 3) fails as a listed miss (run h6-1.1c, 60e51bc) | `runs/h6_cases.rst`, run h6-1.0 |
| Synthesized cells | at most 100,000 (about 50,000 planned) | 84,333 at `LANES` = 2 | 84,219 at `LANES` = 2 (sign-off on run F16's database) | run S2, 3ece00f |
| Die area | at most 52,600 um2 (bounding box of the L) | 52,596 um2 | 52,596 um2 (sign-off on F16) | sign-off run nsu, 2af39fc |
| Starting utilization | 54% | 54.1% on the frozen outline; 56.5% placed in the final database | not run on a 1.1 database | run F8, 92a2e85 |
| Largest scan group, largest shift edge | at most 27% of scan flops | 25.5% (3,677 of 14,420) | not run on a 1.1 database | run F15, `make check-final` and stagger simulation, 90746f1 |
| SLVT share | at most 32% of cells | 4.76% of 94,445 | not run on a 1.1 database | run F15, final netlist, 90746f1 |
| Clock tree in the L | no clock cell off the rows, drivers within 30 um of their sinks | F8: 33 drivers over 30 um (worst 100.4 um); F10: 0; F14 final database: 0 of 2,504 clock nets, all 3,259 clock cells on the rows | not run on a 1.1 database | `make check-clock-tree` on runs F8, F10 and F14 (fed8079) |
| Global route overflow | none | 0 | 0 in runs F16 and F20 | runs F8, F10, F13, F14, F15 |
| Detailed route | no marker, no antenna violation | F15: **0 violations** after 1 h 52 min at 13 threads (41.6 GB); sign-off's router check: 0 violations, 0 opens, 0 shorts | F16: 0 violations after 1 h 36 min (40.9 GB); sign-off's router check 0 violations. F20 (clean rebuild): 73 markers left after 7 of its iterations (section 5) | run F15, 264ed2a; sign-off on F15's GDS, 90746f1 |
| `make signoff` from a clean checkout | every step passes, figures as signed off | 13 of 13 steps pass in 3 h 59 min; all 139 figures of sign-off's report equal F15's but the RTL simulation time | F20 reached the detailed route (section 5) | release rebuild, clean clone of aa20b8e (`runs/release_1_0.rst`) |
| `signoff run --release` | SIGNOFF PASS | **`SIGNOFF PASS nsu`**, 29 checks pass with lock and record; nothing open | not run | release sign-off on the rebuilt database, 94fdf4f |
| Complete `signoff run` in four modes | SIGNOFF PASS | **`SIGNOFF PASS nsu`**, 28 checks pass; antenna N/A (the kit has no antenna rules); `signoff/pending` empty | F16: `SIGNOFF FAIL`, 26 checks pass; slack, clocks, electrical and record fail (section 5) | sign-off on F15's GDS, 90746f1 |
| Setup at SS, sign-off | no negative slack | **+12.0 ps** in func, mbist and capture (`patcher_testing` to `close_lost_id[2]`), +31.1 ps in shift | F16: +19.2 ps (`u_link0` read data to `f3s_stale`), +45.8 ps in shift | sign-off on F15's GDS, 90746f1 |
| Hold, sign-off | no negative slack | **+5.9 ps** at FF (func and shift, a scan hop in `u_patcher`), +11.1 ps at TT, +9.9 ps at SS | F16: **-38.8 ps** at FF (`scan_in[10]` to `store[296]/SI`), -9.6 ps in shift | sign-off on F15's GDS, 90746f1 |
| Slew and capacitance | Liberty's limits | 0 pins over 0.32 ns; worst 0.293 ns at SS, 0.283 ns at FF | F16: **1 pin over**, 0.322 ns at FF on a tree buffer's input | sign-off on F15's GDS, 90746f1 |
| Clock-pin slew at TT, port skew | 60 ps; 5% of the period | clock pins: worst 52.0 ps, 0 of 14,430 over; port skew **52.9 ps** at SS and 49.9 ps at TT, 0 of 619 port registers over (worst `prev_ptr[77]`) | F16: clock pins worst 55.9 ps; port skew **71.6 ps** at SS (`store[296]`), 3 of 617 over | sign-off on F15's GDS, 90746f1 |
| Static IR drop | at most 2.4% at workload power, and in shift | rebuild **1.32%** VDD (9.2 mV), 0.72% VSS; shift **0.55%** VDD, 0.61% VSS (4.3 mV) | F16, rebuild workload: 1.32% VDD, 0.71% VSS; shift workload not run | sign-off on F15's GDS (90746f1) and `--only power,ir -D workload=shift` (nsu-shift, 0d14dff) |
| Power | reported only | 40.3 mW on the rebuild run, 32.1 mW on shift | F16: 40.1 mW on the rebuild run | sign-off runs nsu and nsu-shift on F15's GDS |
| Project scripts on the final netlist | pass | scan shift through all 16 chains, stagger, MBIST clean and with a stuck-at cell in one macro of each of the four kinds (each reported by its own macro), four-state reset, SLVT share 4.76%: all pass; final database check passes | not run on a 1.1 database | run F15, 90746f1; release rebuild (`runs/release_1_0.rst`) |

Timing through an SRAM macro, power and IR drop rest on the macros' typical-only Liberty views
(derated by 10% for timing), so those figures are estimates.

## 2. Use

The project needs these tools on the path: `signoff` (the sign-off command, which is the project's
only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, KLayout with `$PYTHON_EXE`, SymbiYosys with ABC for `make formal`, and
Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make` | the release 1.1 database: the full flow of the new RTL to GDS in `build/nsu` (`make finish`; `make synth floorplan place cts route finish` run it one stage at a time) |
| `make signoff` | the full flow to GDS; release 1.0's placed database from its commit with its digest, for `[frozen]` (`make start-place`, `make check-start-place`); the supply sources and hand-off views; the complete `signoff run` on the rebuild workload; power and IR on the shift workload; and the project's own scripts on the final netlist. Release 1.0's own `make signoff` is run from its commit |
| `make project-checks` | the project's own scripts on the final netlist: scan shift, stagger, MBIST clean and with one stuck-at cell in a macro of each kind, four-state reset, SLVT share |
| `make check-final` | the floorplan, scan group and chain checks on the final database |
| `make bench` | `signoff run signoff/nsu.toml --only lock,design,bench` |
| `make model` | the Murphi protocol models, with their fault runs (outside CI) |
| `make formal` | the equivalence proofs of the two surviving mutants, and their failing controls |
| `make h6-cases` | the sixteen directed cases of the reviews of rule H6 and of its fixes on the RTL, with the internal probes; `position-stream` (review finding 3) is a listed miss (`runs/h6_cases.rst`). Eleven of them also run in the sign-off bench (runs 11 and 12) |
| `make start-place`, `make check-start-place` | release 1.0's placed database from its commit (release 1.0's own Makefile, stage `place`), and the check of its digest: the start of the fallback's `[frozen]` (`signoff/frozen_fallback.toml`) |
| `make start` | release 1.0's final database, built by release 1.0's own Makefile from `git archive` of commit 94fdf4f into `build/release-1.0`; `make check-start` compares its placed, tree-stage and final databases and its GDS with release 1.0's digests (`flow/release_1_0.sha1`) |
| `make eco` | the functional ECO from an empty build folder: `make start`, then `eco-finish` (its route does not converge; `signoff/nsu.toml` names how to read its database) |
| `make eco-patch`, `eco-timing`, `eco-route`, `eco-finish` | the ECO's stages one at a time into `build/eco`: the patch of the new netlist on the start database with its simulation screen, the timing of the patch's own cells, the route of its nets (a first pass over the die, then repair windows; it does not converge yet), and the flow's finish stage (`runs/eco_1_1.rst`) |
| `make frozen-table` | writes the start cells that the patch removes into `signoff/frozen.toml` and fails when the committed table differs |
| `make eco-picture` | the patch's cells and its widest nets drawn over the L from the timed database (`runs/eco_1_1_patch.png`) |
| `make link-slack` | worst setup into the link macros' address pins on a database (`LINK_ODB`, release 1.0's final by default) and the logic depth of that path in the synthesized netlist |
| `make views` | the hand-off views of the final database into `build/views`: `nsu.gds`, `nsu.lef`, `nsu_slow.lib`, `nsu_fast.lib`, `nsu.v`, `nsu_lvs.v`, `nsu_scan.txt`, `nsu_slow.spef`, `nsu_fast.spef`, and one SDC per mode (`runs/views.rst`) |
| `make check-clock-tree` | the clock tree check on a database after the tree (`CLOCK_ODB`): cells off the rows of the L, drivers far from their sinks, latency, skew, clock-pin slew and port-register spread per group |
| `make ir-maps` | pictures of each rail's drop on both workloads from the sign-off run's voltage files |

`build/` is made afresh by every command, and may be a link to a cache folder. A stage starts again
when the content of its inputs changes, not their dates.

## 3. Status

This section describes release 1.0; section 5 gives release 1.1's work. RTL freeze was declared at
commit e5326dd. After it, an RTL change needs a reason from a report, a review finding or a failing
test; release 1.1's RTL change has the failing cases `reference-held` and `bank-stream`. The outline follows from the frozen netlist's cell area (12,132 um2 with
scan flops) and macro area (8,818 um2) at the specification's 54%: a core of 278.532 by 185.220 um with
the northeast notch of 139.266 by 92.610 um cut out, a die of 280.692 by 187.380 um with its notch
corner at (141.426, 94.770) um, and a bounding-box area of 52,596 um2.

Closed in this tree: the specification and interface datasheet, the design review table, two Murphi
models of the cell-list protocol, the frozen RTL at `LANES` = 2, the ten-run testbench, which passes in
full with coverage and mutants in CI, four mode constraints and the flow constraints, and the flow from
RTL through full scan (16 chains in four groups, 4 lockup latches, chains ordered by clock leaf after
the tree), the clock tree with the SRAM clocks and the fabric test mux balanced, global routing, and the
detailed routing, fill and GDS stages. Run F15's GDS went through the complete `signoff run`
(commit 90746f1, SIGNOFF PASS) and the shift-workload power and IR run (nsu-shift). The project's own
scripts (scan shift through every chain, stagger, MBIST with an injected macro fault, four-state
reset, SLVT share, and the floorplan and scan target check) pass on F15's final netlist and database,
and each was seen to fail once on a bad input (`runs/f4_project_scripts.rst`; the final check's wire
layers in `runs/f9_eco.rst`, its notch pin rule in `runs/f14_route.rst`).

Signed off on run F15's GDS (commit 90746f1, `runs/f15_route.rst`). F14 (`runs/f14_route.rst`)
had left setup -2.2 ps on 1 endpoint, hold -31.2 ps at FF on 53, 5 data pins over the slew limit and
the departure data registers 69.1 ps after the mean clock arrival. Each was read on F14's databases
with one corner loaded before F15 was run:

- Electrical: the worst pin was held low by a tie cell 178 um from its clock gate; tie cells now move
  beside their loads at the global route stage, and slew is repaired again after timing repair.
- Slack: hold fell by up to 32.7 ps from the global routes to the extraction on a few clusters behind
  slow tree branches. `flow/drift_margins.txt`, generated by `scripts/drift_margins.py` from F14's
  readings (`scripts/drift_probe.tcl`), gives those capture clock pins that fall as extra margin
  during the repair, and the endpoints that `repair_timing` leaves get delay cells. F15's routed
  database read 0 hold misses at the flow's reading. The margin on u_link0's clock cost setup on its
  address paths (-59.1 ps routed), which the routed ECO mended by faster threshold voltages in place
  (269 cells), with a guard for hold; no cell was added, moved or resized and no net routed again.
- Clocks: the port rule reads the arrivals in a session with the slow corner alone, traces the 619
  port registers from the data and scan ports, and runs again after the repair; one register that it
  could not move (`prev_ptr[77]`, +65.5 ps routed) got a faster clock buffer in the routed ECO.
- Weaknesses: the drift margins come from one run (F14) and fit this floorplan and tree; a new
  floorplan or tree needs them measured again. The routed ECO's structural mode (new buffers) still
  leads the detailed router to work the whole block (F13, F14) and stays unused.
- The views in `build/views` come from the final database of `make signoff` (`runs/views.rst` gives
  their check on F15's, which they equal byte for byte but for dates and the order of two lines).

- IR is **closed at its cause**: sign-off's power and IR on F10's GDS pass on both workloads (rebuild
  1.32% VDD, 0.83% VSS; shift 0.48%, 0.58%), and its pending row is removed; F14's complete run reads
  1.32% on VDD and 0.72% on VSS on the rebuild workload, and its shift run 0.54% and 0.60%. Run nsu had read 5.91%
  on VDD and 2.93% on VSS. Two causes were found. Sign-off added the
  specification's whole macro power to the Liberty part, which already exceeds it (`power.macro_mw` is
  now zero, specification section 13.3), and M8/M9 straps of 1.6 um every 25 um held 20 of the 28 mV
  at the northwest position macros. The grid now has 1.9 um straps every 6 um on both layers; the
  same routed database with that grid reads 1.64% on VDD and 1.24% on VSS (probe runs, specification
  section 13.1). The shift workload passed at 1.89%.
- Two mutants survive sign-off's mutation run (the router's start delay and the initialization term
  of `chase_allowed`). `make formal` proves both equivalent in the design (the first only inside
  `nsu_core_link`, whose port stays closed for 257 cycles after reset; the second at the arbiter's
  outputs), and fails on a non-equivalent control of each (`runs/mutants-1.rst`). Sign-off cannot
  read these proofs, so its mutant figure stays at 18 of 20.
- Hazard rule H6 is in the cycle model with three fault runs (`doc/protocol_model.rst`). A second
  review of H6 from the requirements and the specification alone found nine items (design review,
  section 5). Seven are not faults of the RTL, and the specification's section 9 states what the
  RTL does. **Two are real faults of release 1.0**: an update looked up before a centre's reference
  write and dispatched after the hold is drift-tested against the old reference, so a pair can be
  missing from the lists (V5), and in-cell updates on one link bank in every cycle starve the
  walkers until the stream ends (V8). Both are fixed in the RTL of release 1.1 (section 5), which
  is not signed off yet; release 1.0 ships with them.
- Walk rate 1.2 candidates per walking cycle against the near-2 aim; the link side is 37,000 cells
  against the plan's 19,700.

## 4. Release 1.0

Release 1.0 is commit **94fdf4f**. It contains the frozen RTL, the testbench and its directed cases,
the four mode constraints and the flow constraints, the flow from RTL to GDS with its routed ECO,
the sign-off configuration, the project's own scripts and the records in `runs/`. `make signoff`
rebuilds from it the final database, the thirteen hand-off views in `build/views` (listed under
`make views` above) and the IR maps, and runs the complete sign-off on both workloads and the
project's own scripts (`runs/release_1_0.rst`).

| Item | Result |
|---|---|
| `make signoff`, clean clone of aa20b8e, empty build folder | 13 of 13 steps pass, 3 h 59 min 25 s, 41.8 GB peak (detailed route); every sign-off figure equal to F15's |
| MBIST fault runs, one stuck-at cell in a macro of each of the four kinds, 94fdf4f | 4 of 4 reported by their own macro, on the rebuilt final netlist |
| `signoff run signoff/nsu.toml --release`, commit 94fdf4f | `SIGNOFF PASS nsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, 45 min 35 s at 8 cores |
| Pending sign-off items | none (`signoff/pending` is empty) |

The commits between aa20b8e and 94fdf4f change documents, the directed H6 cases and the MBIST fault
list, which no flow stage and no sign-off check reads. `make signoff` at aa20b8e ran the MBIST fault
run with one macro only, and `make mbist-sim` was run again at 94fdf4f on the same database with
the four. What stays open is listed in section 3: rows V5 and V8 of the H6 review are faults of the
frozen RTL with failing directed cases, hold at FF has 5.9 ps of margin, the drift margins were
measured on one run, and the structural routed ECO is unused.

## 5. Release 1.1 (in progress, not signed off)

Release 1.1 changes the RTL after freeze for the two failing directed cases of release 1.0,
`reference-held` (V5) and `bank-stream` (V8). The functional ECO on release 1.0's routed layout
did not route, so the release follows the issue's fallback: the full flow of the new RTL with
release 1.0's floorplan, pin, grid and tree scripts.
It is not signed off: run F16's sign-off failed four checks, and the clean rebuild (runs F18 to
F20) has not yet produced a database that routes clean with them mended.

- **Rules.** The specification states both fixes before the RTL (section 9). Rule H8 gains a centre
  flag carried from an update's lookup to its dispatch, which forces the drift mark when the
  particle was a centre in between (V5). New rule H14 gives each link bank a lookup yield after 32
  grants to the lookup while a lower requester waits (V8), and a walker turn after 32 cycles in which
  walkers ask for the bank and none is granted it (review finding 2: cell moves that make every link
  access kept the walkers off both banks). A walker alone on a bank waits at most 32 refused cycles
  in an in-cell stream and 33 under other traffic. When a yield or turn stalls the front end while
  the skid buffer holds an update, `upd_ready` falls for one cycle, or two when the stall lasts two,
  and the flags of one bank come at least 33 cycles apart (*Oarfish-NSU Interface*, integrator port).
- **Review.** A review of the fixes from the requirements and the specification alone worked
  concrete cases through both rules (*Oarfish-NSU Design Review*, section 6, findings 2 to 7).
  Finding 2 is fixed by the walker turn and findings 4 to 6 by the specification's text. **Finding 3
  is open**: in-cell updates on one link bank can keep the batch's position read off that bank
  (`position-stream`, a listed miss of `make h6-cases`). Its fix, a position yield in the front
  end's dispatch condition, passed the bench at commit 1cf7d23 but was withdrawn (commit 60e51bc),
  because it grew the ECO patch fivefold. The fallback removes that reason. The fix was not put back,
  because the release's rebuild had started on the RTL without it, and it needs the bench, the
  mutants, the model and a full flow again.
- **Protocol model.** The cycle model holds the centre flag, the lookup yield and the walker turn,
  each with a fault run that catches release 1.0's behaviour (`make model`: 24 checks pass and 25
  fault runs fail as expected, 24 min, commit f424abd; `doc/protocol_model.rst`).
- **Bench.** Eleven port-only H6 cases, `reference-held` and `bank-stream` among them, are runs 11
  and 12 of the sign-off bench, which passes 16 of 16 with coverage and mutants. `make formal`
  proves both surviving mutants again.
- **Link bank address path.** The path from the fetched pointer to a link macro's address holds 5
  logic gates in the new netlist as in release 1.0; the deepest control path into the address has
  13 gates (12 in 1.0). Setup into those pins at SS (`make link-slack`): +108.1 ps on release 1.0's
  final database, +173.9 ps on run F16's. The clean rebuild has not reached a final database to read.
- **ECO, not used.** `make eco` builds release 1.0's final database from its commit and patches,
  times and routes the new netlist on it (run E1, `runs/eco_1_1.rst`, sections 1 to 6). Its detailed
  route does not converge: the router's repair iterations stopped on DRT-1231 at untouched
  scan-flop pins in six tries, and passes of iteration 0 alone diverged.
- **Fallback.** `make` runs the full flow of the new RTL in `build/nsu`, and `signoff/nsu.toml` reads
  its database. `[frozen]` (`signoff/frozen_fallback.toml`) keeps ports, pins, pin order and
  outline. Its start is release 1.0's placed database, rebuilt from its commit and checked against
  release 1.0's digest; its 633 ports, pin shapes, die and core equal those of release 1.0's final
  database. Placement is not kept, because the ECO's route did not converge.

Sign-off of run F16 (the new RTL's full flow, built in `build/nsu`; complete `signoff run` in a
scratch folder, `runs/eco_1_1.rst`, section 8) and the clean rebuild so far:

| Item | Result |
|---|---|
| F16, complete `signoff run` | `SIGNOFF FAIL`, 26 checks pass, frozen 4 of 4 among them; failed: slack, clocks, electrical, record |
| F16, slack | setup +19.2 ps; hold **-38.8 ps** at FF on `scan_in[10]` to `u_walk_control.store[296]/SI` (its capture clock 99.4 ps after the input's reference register); the `stage_next` and `stage_prev` inputs at -12.5 ps; -9.6 ps in shift on a scan hop |
| F16, clocks | port skew **71.6 ps** at SS on `store[296]` (limit 62.5 ps), 3 of 617 port registers over |
| F16, electrical | **0.322 ns** at FF on `clkbuf_leaf_4_u_core_list.clk_south_regs/A` (limit 0.32 ns): one tree net drives 13 leaf buffers over 60 by 70 um from its north end |
| F16, record | the figures of release 1.0; the bench's figures are now recorded for the new RTL, the layout figures wait for the rebuild |
| Clean rebuild, F18 (2aa6648, route inputs at 9ab53c2) | stopped after global route: a repeater for the slow tree net made its subtree 47 ps later, the port round then moved 139 port registers' clocks after the repair, hold -85.9 ps with 1,386 violators, residue stopped on EST-0104 |
| Clean rebuild, F19 (0866cf7) | stopped after its clock round: making u_gate2's clock gate SLVT also moved its other branch, lane 0's port registers to -71 ps |
| Clean rebuild, F20 (33f296e) | global route: 0 overflow, setup +20.9 ps, hold +10.0 ps, 47 residue cells, 0 hold violators, `store[296]` at +12.7 ps; detailed route **stopped** at 73 markers in iteration 7, 69 of them Rect Only on the two tree nets that the clock round had given double width |

The fixes made in this work, each at the global route stage ahead of the repair:

- A late port register that no move helps gets faster flavours on every buffer of its clock path
  up to its clock gate (`nsu::eco_port_chain_vt`). On F16's final database this took `store[296]`
  from +73.4 to +29.1 ps at SS. The gate itself stays, since it drives other branches too.
- The flow's two-corner sessions read the FF hold of port paths against another reference register
  than sign-off's one-corner session. `flow/port_hold_margins.txt` gives `store[296]` 40 ps of
  extra hold margin for the repair, with that reason.
- The port round after the repair only reads (`NSU_GRT_PORT_ROUND = 0`). In F16 and F18 its edits
  were followed by EST-0104 on every insert_buffer of the residue, and in F20, without them, the
  residue inserted its 47 cells. If EST-0104 comes again, the residue makes its cells in the
  database.
- Tree cell inputs over 200 ps at the typical corner are now read. A repeater among them added
  47 ps of latency (F18), and wires of double width broke the Rect Only rule (F20). Since commit
  5d24c22 such a net's driver moves to the centre of its sinks instead. Run F21, a global route
  alone on F16's tree-stage database, left 1 tree input over 200 ps (205.1 ps, from 15 and 341.1
  ps) and the subtree 13 ps later. The stage ended
  at setup +24.5 ps and hold +10.0 ps with 0 overflow. It has not been routed.

What is open for release 1.1, each with its reason:

- The slow tree net of `clk_south_regs`. Its driver move (5d24c22) was read at global route only
  (run F21). Its routed slew, and whether the detailed route converges with it, are not known.
- A clean `make signoff` to GDS with the fixes, its complete sign-off with `--record`, the shift
  workload's IR, `make check-final`, `make project-checks` and the views on its netlist, then
  `signoff run --release`. A clean rebuild took about 4 h for release 1.0. `make start-place` and
  `make check-start-place` passed in the clean clone.
- The link bank address path's slack on the release database (+173.9 ps on F16's).
- Design review finding 3 (`position-stream`), a listed miss of `make h6-cases`, so the issue's
  "no known miss" is not met.
- The ECO's route (run E1), which does not converge and is not used.

## 6. Documents

The specification, interface datasheet, integration notes, design review table and protocol-model
results are in `doc/` as reStructuredText. `runs/runs.rst` holds the run table, and `runs/` the record
of each run that decided something.
