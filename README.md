# Oarfish-NSU neighbor-search unit

`nsu` is the grid-hashed neighbor-search unit of a particle-simulation accelerator, one of 32 on the
chip. It owns up to 512 particles on a grid of 256 cells, keeps each particle's Verlet list of up to 27
neighbors, and rebuilds lists incrementally as integrator updates arrive. It is a flat ASAP7 block with
eleven SRAM macros, clocked at 800 MHz (SS, 0.63 V, 100 C), with an AHB-Lite configuration port on an
asynchronous 500 MHz fabric clock and staggered-shift scan.

![Run F30 routed (make signoff of b485b7f, the seed mend): M4 brown, M5 blue, M6 red, M7 green, grid on M8 and M9 in outline](runs/routed.png)

Release **1.1** is the block's signed-off release, and the figures of the release 1.1 column
below come from it: `make signoff` from a clean checkout of commit de7954f rebuilt its database
(run F27) and printed `SIGNOFF PASS nsu: 29 passed` with every other step passing, and `signoff run
signoff/nsu.toml --release` on that database printed `SIGNOFF PASS nsu: 30 passed; not applicable: antenna, rebuilt, levels, faults` (section 5,
`runs/release_1_1.rst`). Release **1.0** (commit 94fdf4f) stays buildable from its commit, and the
first results column comes from it (section 4).

**This tree's layout is signed off, and it is not a release.** The RTL of releases 1.0 and 1.1
has a fault that this tree mends: a seed link read granted in the last cycle of a walk was taken
a cycle late, so a dirty particle could be cleared without a rebuild and a pair left out of both
lists. The mend (commit 5f50daa) and its directed case `seed-release`, which fails on release
1.1's RTL and passes now, are in this tree (section 6, `runs/rtl_fault_seed.rst`). `make signoff`
of this tree's flow (run F30, commit b485b7f) passed every step, and its complete sign-off printed
`SIGNOFF PASS nsu: 29 passed`; section 6 gives its figures. `signoff run --release` has not been
run on it, so release 1.1 (commit de7954f, run F27) stays the last release, with the seed fault.

Release 1.1's RTL fixes the two hazard faults of release 1.0 (design review rows V5 and V8, a pair
missing from the lists and walkers starved by a one-bank update stream), the move stream of review
finding 2, and four faults found in the RTL at commit 693051a: every fifth response of a full-rate
list request stream came a cycle late, two overflowed lists could undo each other's rebuilds for
ever, a pair could be left out of two lists that had room, and in-cell updates on one position bank
held a batch off (review finding 3). Each of the four has a directed case that fails on commit
693051a and passes now (`runs/rtl_faults.rst`), and `make h6-cases` has no known miss. The
functional ECO on release 1.0's routed layout did not route, so release 1.1 is the full flow of the
mended RTL with release 1.0's floorplan, pin, grid and tree scripts (`make`), and its `[frozen]`
keeps release 1.0's ports, pins, pin order and outline.

## 1. Targets and results

The table below compares the specification's targets with what has been measured, and names the run
that gave each figure.

| Target | Limit | Release 1.0 | Release 1.1, run F27 | Run of the 1.0 figure |
|---|---|---|---|---|
| In-cell updates | at most 1.0 cycle per update | 1.0 | 1 (sign-off bench, function26b, 07a3522) | bench run hm, 2851cd2 |
| Cell moves | at most 4.0 cycles per update | 3.4607, with a rebuild running beside the moves | 3.5507 (function26b) | bench run mut1, d079e9f |
| Pair tests per lane per cycle under test | 1.0 except the last cycle of a batch | 0.991 | 0.991 (function26b) | bench run hm, 2851cd2 |
| Cycles per centre, whole rebuild run | reported only | 30.03 | 29.26 (function26b) | bench run hm, 2851cd2 |
| Coverage | 90% of lines and branches | lines 99.62%, branches 98.97% | lines 99.80%, branches 99.11% (function26b) | bench run mut1, d079e9f |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; the two left are proved equivalent in the design by `make formal` | 30 of 30, 18 of 20, the same two survivors (function26b), both proved equivalent by `make formal` at d50a82d | bench run mut1, d079e9f |
| Directed H6 cases (`make h6-cases`) | every case passes | 11 of 13; V5 (`reference-held`) and V8 (`bank-stream`) fail as listed misses | 19 of 19, no known miss (run h6-1.1e, cbd5435) | `runs/h6_cases.rst`, run h6-1.0 |
| Synthesized cells | at most 100,000 (about 50,000 planned) | 84,333 at `LANES` = 2 | 82,537 at `LANES` = 2 on run F27 (sign-off's figure, buffers and ties included; 73,738 without them) | run S2, 3ece00f |
| Die area | at most 52,600 um2 (bounding box of the L) | 52,596 um2 | 52,596 um2 (sign-off on F27) | sign-off run nsu, 2af39fc |
| Starting utilization | 54% | 54.1% on the frozen outline; 56.5% placed in the final database | 56.3% placed in F27's final database (`make check-final`), on release 1.0's outline | run F8, 92a2e85 |
| Largest scan group, largest shift edge | at most 27% of scan flops | 25.5% (3,677 of 14,420) | 23.8% in group 0 (3,363 scan flops), largest group 25.5% of 14,134 (F27, `make check-final` and stagger simulation) | run F15, `make check-final` and stagger simulation, 90746f1 |
| SLVT share | at most 32% of cells | 4.76% of 94,445 | 5.23% of 90,491 cells (F27, final netlist) | run F15, final netlist, 90746f1 |
| Clock tree in the L | no clock cell off the rows, drivers within 30 um of their sinks | F8: 33 drivers over 30 um (worst 100.4 um); F10: 0; F14 final database: 0 of 2,504 clock nets, all 3,259 clock cells on the rows | F27 final database: 0 of 2,425 clock nets over 30 um, all 3,200 clock cells on the rows (two delay buffers moved at the global route stage, `runs/release_1_1.rst`, section 2) | `make check-clock-tree` on runs F8, F10 and F14 (fed8079) |
| Global route overflow | none | 0 | 0 in runs F16, F20, F25 and F27 | runs F8, F10, F13, F14, F15 |
| Detailed route | no marker, no antenna violation | F15: **0 violations** after 1 h 52 min at 13 threads (41.6 GB); sign-off's router check: 0 violations, 0 opens, 0 shorts | F27: 0 violations after 1 h 32 min at 13 threads (38.5 GB); sign-off's router check 0 violations, 0 opens, 0 shorts | run F15, 264ed2a; sign-off on F15's GDS, 90746f1 |
| `make signoff` from a clean checkout | every step passes, figures as signed off | 13 of 13 steps pass in 3 h 59 min; all 139 figures of sign-off's report equal F15's but the RTL simulation time | F27: 15 of 15 steps pass in 3 h 46 min, 38.5 GB peak (detailed route) | release rebuild, clean clone of aa20b8e (`runs/release_1_0.rst`) |
| `signoff run --release` | SIGNOFF PASS | **`SIGNOFF PASS nsu`**, 29 checks pass with lock and record; nothing open | F27's database, commit d2ed17e: **`SIGNOFF PASS nsu: 30 passed; not applicable: antenna, rebuilt, levels, faults`** (record compared) | release sign-off on the rebuilt database, 94fdf4f |
| Complete `signoff run` in four modes | SIGNOFF PASS | **`SIGNOFF PASS nsu`**, 28 checks pass; antenna N/A (the kit has no antenna rules); `signoff/pending` empty | F27: **`SIGNOFF PASS nsu`**, 29 checks pass with `--record`; antenna N/A | sign-off on F15's GDS, 90746f1 |
| Setup at SS, sign-off | no negative slack | **+12.0 ps** in func, mbist and capture (`patcher_testing` to `close_lost_id[2]`), +31.1 ps in shift | F27: +12.2 ps in func and capture (`f4_valid` to `u_link0` write data), +11.2 ps in shift (`lst_rsp_ready` to a clock gate enable) | sign-off on F15's GDS, 90746f1 |
| Hold, sign-off | no negative slack | **+5.9 ps** at FF (func and shift, a scan hop in `u_patcher`), +11.1 ps at TT, +9.9 ps at SS | F27: **+0.53 ps** at FF in shift (`lst_rsp_data[87]` register to its port), +0.99 ps at FF between registers in mbist, shift and capture (`reg_hi_y[1]` to `u_cdc_cfg.staging[86]`), +3.1 ps at FF in func, +6.2 ps at TT, +12.2 ps at SS | sign-off on F15's GDS, 90746f1 |
| Slew and capacitance | Liberty's limits | 0 pins over 0.32 ns; worst 0.293 ns at SS, 0.283 ns at FF | F27: 0 pins over; worst 0.274 ns at SS, 0.251 ns at FF | sign-off on F15's GDS, 90746f1 |
| Clock-pin slew at TT, port skew | 60 ps; 5% of the period | clock pins: worst 52.0 ps, 0 of 14,430 over; port skew **52.9 ps** at SS and 49.9 ps at TT, 0 of 619 port registers over (worst `prev_ptr[77]`) | F27: clock pins worst 47.5 ps, 0 of 14,144 over; port skew 51.3 ps at SS and 39.2 ps at TT, 0 of 621 port registers over | sign-off on F15's GDS, 90746f1 |
| Static IR drop | at most 2.4% at workload power, and in shift | rebuild **1.32%** VDD (9.2 mV), 0.72% VSS; shift **0.55%** VDD, 0.61% VSS (4.3 mV) | F27: rebuild 1.32% VDD (9.3 mV), 0.73% VSS; shift 0.56% VDD (3.9 mV), 0.44% VSS | sign-off on F15's GDS (90746f1) and `--only power,ir -D workload=shift` (nsu-shift, 0d14dff) |
| Power | reported only | 40.3 mW on the rebuild run, 32.1 mW on shift | F27: 39.4 mW on the rebuild run, 31.1 mW on shift | sign-off runs nsu and nsu-shift on F15's GDS |
| Project scripts on the final netlist | pass | scan shift through all 16 chains, stagger, MBIST clean and with a stuck-at cell in one macro of each of the four kinds (each reported by its own macro), four-state reset, SLVT share 4.76%: all pass; final database check passes | F27: scan shift through all 16 chains (0 mismatches), stagger, MBIST clean and with one stuck-at cell in a macro of each of the four kinds, four-state reset, SLVT share, `make check-final` and `make check-clock-tree`: all pass | run F15, 90746f1; release rebuild (`runs/release_1_0.rst`) |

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
| `make` | the database of this tree's RTL, signed off by run F30 but not released: the full flow to GDS in `build/nsu` (`make finish`; `make synth floorplan place cts route finish` run it one stage at a time). Release 1.1's database is built from commit de7954f |
| `make signoff` | the full flow to GDS; release 1.0's placed database from its commit with its digest, for `[frozen]` (`make start-place`, `make check-start-place`); the supply sources and hand-off views; the complete `signoff run --record` on the rebuild workload, which writes its figures to `runs/signoff.csv`; power and IR on the shift workload; and the project's own scripts on the final netlist. Release 1.0's own `make signoff` is run from its commit |
| `make project-checks` | the project's own scripts on the final netlist: scan shift, stagger, MBIST clean and with one stuck-at cell in a macro of each kind, four-state reset, SLVT share |
| `make check-final` | the floorplan, scan group and chain checks on the final database |
| `make bench` | `signoff run signoff/nsu.toml --only lock,design,bench` |
| `make model` | the Murphi protocol models, with their fault runs (outside CI) |
| `make formal` | the equivalence proofs of the two surviving mutants, and their failing controls |
| `make h6-cases` | the twenty directed cases of the hazard rules and lists on the RTL, with the internal probes, and no known miss (`runs/h6_cases.rst`, `runs/rtl_faults.rst`, `runs/rtl_fault_seed.rst`). Sixteen of them also run in the sign-off bench (runs 11 and 12) |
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

This section describes release 1.0; section 5 gives release 1.1's work, and section 6 the seed mend after it and its signed-off layout (run F30). RTL freeze was declared at
commit e5326dd. After it, an RTL change needs a reason from a report, a review finding or a failing
test; release 1.1's RTL changes have the failing cases `reference-held`, `bank-stream`, `move-stream-dense`, `move-stream-bank`, `position-stream`, `list-rate`, `overflow-settle` and `overflow-room`, and the seed mend after it has `seed-release`. The outline follows from the frozen netlist's cell area (12,132 um2 with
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
- The views in `build/views` come from the final database of `make signoff`. Release 1.0's equal
  F15's byte for byte but for dates and the order of two lines (`runs/views.rst`, sections 8 and 9).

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
- Hazard rule H6 is in the cycle model with three fault runs (*Oarfish-NSU Protocol Models*). A second
  review of H6 from the requirements and the specification alone found nine items (design review,
  section 5). Seven are not faults of the RTL, and the specification's section 9 states what the
  RTL does. **Two are real faults of release 1.0**: an update looked up before a centre's reference
  write and dispatched after the hold is drift-tested against the old reference, so a pair can be
  missing from the lists (V5), and in-cell updates on one link bank in every cycle starve the
  walkers until the stream ends (V8). Both are fixed in release 1.1 (section 5), and release 1.0
  ships with them.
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

## 5. Release 1.1

Release 1.1 changes the RTL after freeze for failing directed cases. It is laid out once, by the
full flow of the mended RTL with release 1.0's floorplan, pin, grid and tree scripts, because the
functional ECO on release 1.0's routed layout did not route. Its database is run F27, the clean
`make signoff` of commit de7954f, and its release sign-off ran at commit d2ed17e
(`runs/release_1_1.rst`). The commits after de7954f change records and documents only, which no
flow stage reads.

| Item | Result |
|---|---|
| `make signoff`, clean clone of de7954f, empty build folder and home | 15 of 15 steps pass in 3 h 46 min, 38.5 GB peak (detailed route) |
| Complete `signoff run --record` in that command | `SIGNOFF PASS nsu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, 27 min 34 s; `runs/signoff.csv` holds its figures |
| `signoff run signoff/nsu.toml --release`, commit d2ed17e | `SIGNOFF PASS nsu: 30 passed; not applicable: antenna, rebuilt, levels, faults` |
| `make check-clock-tree` on the final database | passes: 0 of 2,425 clock nets with a driver over 30 um, 3,200 clock cells on the rows |
| Link bank address path (`make link-slack` on the final database) | +64.1 ps at SS (`u_dirty_set.state[0]` to `u_link1` address), 13 logic gates deep |
| Pending sign-off items | none (`signoff/pending` is empty) |

- **Hazard rules.** Rule H8 carries a centre flag from an update's lookup to its dispatch, which
  forces the drift mark when the particle was a centre in between (V5). Rule H14 gives each link
  bank a lookup yield after 32 grants to the lookup while a lower requester waits (V8) and a walker
  turn after 32 cycles in which walkers ask for the bank and none is granted it (review finding 2),
  and each position bank a position yield after 32 refused cycles of the batch's position read
  (review finding 3). *Oarfish-NSU Interface* states when `upd_ready` may fall for each flag.
- **Faults of the RTL at 693051a** (*Oarfish-NSU Design Review*, section 7; `runs/rtl_faults.rst`).
  The list port now counts a response taken in the same cycle as leaving without bringing
  `lst_rsp_ready` to the pair registers, so a full-rate request stream is answered after edge n + 4
  in every cycle (`list-rate`). The pair test compares two bin centres, so it is symmetric, and
  rule H12 states why rebuilds then settle (`overflow-settle`); the register values of section 10.2
  of the specification are derived again for it and keep their formulas, with a cell edge bound of
  rho + max(d, 256) + 256. A new hit waits for the answers of additions still in flight before it is
  left out for a full list (`overflow-room`). The position yield closes finding 3
  (`position-stream`). Each case fails on commit 693051a (run h6-1.1d) and passes on commit
  cbd5435 (run h6-1.1e).
- **Bench.** The fifteen port-only directed cases run in the two `+test=h6` lines of the sign-off
  bench, which keeps its twelve runs. `signoff run --only lock,design,bench,coverage,mutants`
  (function26b, commit 07a3522, 4 cores): bench 16 of 16, coverage 99.80% of lines and 99.11% of
  branches, mutants 30 of 30 and 18 of 20 with the two survivors of release 1.0, which `make formal`
  proves equivalent again (exit status 0 at commit d50a82d). A survivor that appeared with the
  bin-centre test, bit 5 of the core's `LIST_RADIUS` copy, is caught by a new check of the pair test
  at saturation in `+test=lists`.
- **Documents.** The corrections of the datasheets (reset window of the AHB-Lite slave, departure
  flits, counter definitions and age, the ready edge after reset, the fall of `lst_stable`, the list
  response bound under contention, `scan_phase`, the link-bank accesses of a batch and the order of
  configuration writes) are in the specification, *Oarfish-NSU Interface* and *Oarfish-NSU
  Integration Notes*. Each figure was read from the RTL, and the timing figures were also measured
  in RTL simulation.
- **Protocol model.** The cycle model holds the centre flag, the lookup yield and the walker turn,
  each with a fault run that catches release 1.0's behaviour (`make model`, commit f424abd). It does
  not hold the position yield, the bin-centre pair test or the reservation wait.
- **Fallback flow.** `make` runs the full flow in `build/nsu`, and `signoff/nsu.toml` reads its
  database. `[frozen]` (`signoff/frozen_fallback.toml`) keeps ports, pins, pin order and outline.
  Its start is release 1.0's placed database, rebuilt from its commit and checked against release
  1.0's digest.
- **ECO, not used.** `make eco` builds release 1.0's final database from its commit and patches,
  times and routes the new netlist on it (run E1, `runs/eco_1_1.rst`). Its detailed route did not
  converge. Its scripts stay in the tree, outside CI, and were written for the RTL of commit
  693051a, at which they run; the mended RTL was not patched.

Layout runs of release 1.1 (`runs/runs.rst`; `runs/eco_1_1.rst`, section 8):

| Run | Result |
|---|---|
| F16 (74a500f), RTL before the mends | complete `signoff run`: `SIGNOFF FAIL`, 26 checks pass; hold -38.8 ps at FF on `scan_in[10]` to `store[296]/SI`, port skew 71.6 ps on `store[296]`, 0.322 ns on one tree buffer input; each has a fix at the global route stage since |
| F20 (33f296e), clean rebuild | global route: 0 overflow, setup +20.9 ps, hold +10.0 ps; detailed route stopped at 73 markers on two tree nets with wires of double width, which were then taken out |
| F23 (cbd5435), clean rebuild of the mended RTL | stopped in the hold repair of global route: the clock round had made three late port registers' clock paths faster up to level-1 and level-2 buffers of the main trees, and the repair began at 1,616 violators (-107 ps) and stood at -64.2 ps after 680 iterations. The rule now stops below a buffer that clocks over 400 sinks (d50a82d) |
| F24 (d50a82d), clean rebuild of the mended RTL | global route's hold repair began at 1,730 violators (-107.3 ps) and stood at -64.4 ps and -5.2 ns after 1,160 iterations (1 h 47 min), still in the repair at landing. A probe with no clock round read the same: the upper nets of group 0's clock branch carry about twice their estimated load on the global routes, so captures under `u_gate0` come 115 to 148 ps later than the tree stage's repair saw them (`runs/f23_route.rst`) |
| G2 (fd73e47), tree and global route on F24's placed database | the four group gates swapped for ICGx4 at the tree stage: the global route's hold repair began at 801 violators (-41.0 ps, -1.34 ns), and the worst port register stood 55.6 ps off the mean after the clock round (86.2 ps in F24). The repair's total stopped improving at -78.5 ps at iteration 150 while it went on adding buffers; stopped at iteration 380 |
| F25 (fd73e47; global route at d4351e7), clean rebuild | tree stage +11.1 ps setup, +9.3 ps hold. Global route with the hold repair bounded at 0.35% of the instances as buffers (334) and 499 residue delay cells: 0 hold violators, hold +10.0 ps, setup +29.1 ps, 0 overflow, worst port register 55.9 ps off the mean |
| F25, finish stage at d59903d | detailed route 0 violations (1 h 43 min, 39.2 GB). Its first final database failed sign-off's hold at FF by 1.63 ps on 5 endpoints in mbist, shift and capture (run record, stopped); the finish stage's ECO now makes the launching register of such a miss one step slower, and on the new final database the complete `signoff run --record` printed **`SIGNOFF PASS nsu: 29 passed`**, the shift workload's power and IR pass, and the project's scripts pass but `make check-clock-tree` (one delay buffer 81.1 um from its only sink) |
| F26 (2f7e9b3), clean rebuild | the tree stage placed the tree cells again after removing dead buffers, and passed the clock tree check there; the two moved buffers came before the tree stage's repair, and the global route's hold repair began at 2,545 violators and ended at -62.7 ps (setup -19.4 ps). Stopped in detailed route |
| **F27 (de7954f), clean `make signoff`** | tree stage as F25's; the global route stage moves the two delay buffers after its hold residue (setup +29.1 ps, hold +3.1 ps, 0 overflow); detailed route 0 violations; **`SIGNOFF PASS nsu: 29 passed`**, every step of `make signoff` passes. Release 1.1 |

What stays open after release 1.1, each with its reason:

- Hold at FF has about 1 ps of margin: +0.99 ps between registers in mbist, shift and capture
  (`reg_hi_y[1]` to `u_cdc_cfg.staging[86]`, from the fabric's configuration registers into group
  0, whose clock arrives about 80 ps after the launch) and +0.53 ps from the register of
  `lst_rsp_data[87]` to its port in shift. The global route stage moves the two delay buffers after
  its last hold repair, which took its own hold reading from +10.0 to +3.1 ps.
- Port skew is 51.3 ps at SS against 62.5 ps. Three port registers (`turn_count[9]`, `op_old[7]`
  and `u_rst_sync_core.stage2`) stand 47 to 87 ps late before the global route stage's clock
  round, which makes their clock paths faster.
- `flow/drift_margins.txt` and `flow/port_hold_margins.txt` were measured on earlier runs; 27 of
  the 171 clock pins they list are not in F27's netlist, and the margins were not measured again
  on the new tree.
- The protocol model lacks the three mends of the RTL faults (listed above).
- A probe run of `+test=crossing` (seed 4) with the core period at 1.2507 ns fails, and so does
  seed 2: the test's fabric-only reset round reads the ID register on the 2nd `fab_clk` edge after
  `fab_rst_n` rises, before the master's rule allows a transfer, and the slave, still in reset on
  that edge, answers OKAY with zero as *Oarfish-NSU Interface*, section 4, allows. It is a fault of
  the testbench. A wait of three fabric edges before the round's register checks made seeds 1 to 5
  and 7 pass at 1.2507 ns and seed 4 at 1.25 ns in a scratch copy (the crossing test alone). The
  bench of release 1.1 is unchanged; the sign-off bench runs at 1.25 ns.
- The ECO's route (run E1), which does not converge and is not used.

## 6. Seed mend after release 1.1, signed off by run F30

The dirty set finds the next seed while a batch walks. Its `SeedData` step and dirty-bit clear run
in the cycle after the seed's link grant, whatever the state (commit 5f50daa). No other memory
read of the RTL captures its data later than the cycle after its grant (`runs/rtl_fault_seed.rst`,
section 4).

| Item | Result |
|---|---|
| Case `seed-release`, RTL of 80f9df3 (run h6-1.2a) | FAIL: pair 100-101 in neither list at the stable point, 100's dirty bit cleared from the late word |
| `make h6-cases`, commit b78b2ac (run h6-1.2b) | 20 of 20 as expected, no known miss |
| `signoff run --only lock,design,bench,coverage,mutants`, commit b78b2ac (run func38) | bench 16 of 16; in-cell updates 1 cycle, cell moves 3.5507 cycles, pair tests 0.991 per lane per cycle; lines 99.80%, branches 99.11%; mutants 30 of 30 and 18 of 20 |
| `make formal`, commit b78b2ac | both surviving mutants proved equivalent, both controls fail (exit status 0) |
| `make signoff`, run F30 (commit b485b7f) | every step passed; `SIGNOFF PASS nsu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` |
| Setup, sign-off (F30) | +11.0 ps at SS in mbist (`u_mbist.element[0]` to `u_list0` write data), +18.8 ps in func and capture, +36.2 ps in shift |
| Hold, sign-off (F30) | **+0.43 ps** at FF in func, mbist and capture (`sts_centers[12]` to `u_cdc_status.g_hold.hold[100]`), +3.8 ps in shift, +14.3 ps at TT, +15.4 ps at SS |
| Port skew, clock-pin slew (F30) | port skew **61.5 ps** at SS (limit 62.5 ps, `lreq_step[0]`), 0 of 621 port registers over; clock-pin slew worst 52.3 ps at TT |
| Routing, DRC (F30) | detailed route 0 violations (2 h 7 min, 38.9 GB at 13 threads); sign-off 0 violations, opens and shorts; DRC deck clean |
| IR and power, rebuild workload (F30) | VDD 1.32% (9.26 mV), VSS 0.81%; 39.62 mW |
| Cells and area (F30) | 82,410 synthesized cells; standard-cell area 13,213 um2 |
| Shift workload (F30, `--only power,ir -D workload=shift`) | VDD 0.57% (3.99 mV), VSS 0.68%; 31.39 mW |
| Project scripts on F30's final netlist and database | `make check-final`, `make check-clock-tree`, scan shift through all 16 chains (0 mismatches), stagger, MBIST, four-state reset: all pass; SLVT share 5.85% of 93,121 cells |
| Views (F30) | `make signoff` wrote the thirteen views and four IR maps from F30's final database into `build/views`; slow model within 1.8 ps of the database on 8 port paths (tolerance 5 ps), abstract read back; 14,134 scan flops in 16 chains (`runs/views.rst`, section 10). These are not release views: the integration notes give release 1.1's (run F27) |
| `make signoff` (F30) | 15 of 15 steps passed in 1 h 19 min in the build folder whose flow stages were up to date; 11.0 GB peak |

The routed ECO of the finish stage ends with rounds that read each corner alone, as sign-off does,
and the functional scan crossing, which the flow's constraints cut (`flow/eco_alone.tcl`,
`runs/f30_signoff.rst`). They mended the two misses that sign-off read on commit 38db35b: setup
-15.2 ps from `scan_in[0]` to `u_cdc_status.staging[182]` and hold -2.7 ps into
`u_cdc_status.g_hold.hold[100]`.

What stays open, with its reason:

- No release has been made of the mended RTL: `signoff run --release` has not been run on F30's
  database.
- Hold at FF (+0.43 ps) and port skew (61.5 of 62.5 ps) pass by less than a picosecond.
- The flow's constraints cut `scan_in` from `fab_clk`, so the global route stage can put delay cells
  on the functional scan crossing; only the routed ECO reads that bound.
- Everything listed as open after release 1.1 (section 5) stays open.
- Case `seed-release` hits a window one cycle wide. A change of the walk's timing can move it out
  of the window, and the port-only case would then pass without the coincidence; only the probe
  build of `make h6-cases` reports a miss of the window.

## 7. Documents

The specification, interface datasheet, integration notes, design review table and protocol-model
results are in `doc/` as reStructuredText. `runs/runs.rst` holds the run table, and `runs/` the record
of each run that decided something.
