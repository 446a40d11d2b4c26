# Oarfish-NSU neighbor-search unit

`nsu` is the grid-hashed neighbor-search unit of a particle-simulation accelerator, one of 32 on the
chip. It owns up to 512 particles on a grid of 256 cells, keeps each particle's Verlet list of up to 27
neighbors, and rebuilds lists incrementally as integrator updates arrive. It is a flat ASAP7 block with
eleven SRAM macros, clocked at 800 MHz (SS, 0.63 V, 100 C), with an AHB-Lite configuration port on an
asynchronous 500 MHz fabric clock and staggered-shift scan.

![Run F10 routed (run F13 repeats it): M4 brown, M5 blue, M6 red, M7 green, grid on M8 and M9 in outline](runs/routed.png)

The design is **not signed off**. The tree holds the frozen RTL, the testbench, the per-mode
constraints and the flow from RTL to GDS with full scan, clock tree, routing, fill and hand-off views.
The last complete `signoff run` was made on run F13's GDS (run nsu, commit c941615, figures in
`runs/signoff.csv`): it prints `SIGNOFF OPEN`, 24 checks pass, power and IR among them, and
**routing** (one router marker: the arrival pins are drawn inside the notch), **slack, clocks and
electrical** stay open with their figures in `signoff/pending`. F13 is the whole flow from an empty build folder, which repeats
run F10 to the routed database. The routed ECO that mends slack, electrical, clocks and the pins at
the flow's reading did not finish its detailed route in three tries and is switched off. Section 3
gives the state.

## 1. Targets and results

The table below compares the specification's targets with what has been measured, and names the run
that gave each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| In-cell updates | at most 1.0 cycle per update | 1.0 | bench run hm, 2851cd2 |
| Cell moves | at most 4.0 cycles per update | 3.4607, with a rebuild running beside the moves | bench run mut1, d079e9f |
| Pair tests per lane per cycle under test | 1.0 except the last cycle of a batch | 0.991 | bench run hm, 2851cd2 |
| Cycles per centre, whole rebuild run | reported only | 30.03 | bench run hm, 2851cd2 |
| Coverage | 90% of lines and branches | lines 99.62%, branches 98.97% | bench run mut1, d079e9f |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; the two left are proved equivalent in the design by `make formal` | bench run mut1, d079e9f |
| Synthesized cells | at most 100,000 (about 50,000 planned) | 84,333 at `LANES` = 2 | run S2, 3ece00f |
| Die area | at most 52,600 um2 (bounding box of the L) | 52,596 um2 | sign-off run nsu, 2af39fc |
| Starting utilization | 54% | 54.1% on the frozen outline; 56.5% placed in the final database | run F8, 92a2e85 |
| Largest scan group, largest shift edge | at most 27% of scan flops | 25.5% (3,677 of 14,420) | run F13, `make check-final` and stagger simulation, c941615 |
| SLVT share | at most 32% of cells | 4.98% of 89,868 | run F13, final netlist, c941615 |
| Clock tree in the L | no clock cell off the rows, drivers within 30 um of their sinks | F8: 33 drivers over 30 um (worst 100.4 um); F10: 0 | `make check-clock-tree` on runs F8 and F10, 59ac1ab |
| Global route overflow | none | 0 | runs F8, F10, F13 |
| Detailed route | no marker, no antenna violation | F13: **2 markers** at one spot after 1 h 50 min at 13 threads (40.1 GB); sign-off's router check: **1 marker**, M5 spacing between `arr_data[14]`'s pin wire and the notch's routing obstruction | run F13, 78e2908; sign-off run nsu, c941615 |
| Complete `signoff run` in four modes | SIGNOFF PASS | **not signed off**: `SIGNOFF OPEN`, 24 checks pass; **routing, slack, clocks, electrical open** in `signoff/pending` (the first run printed FAIL, before the routing row was listed); antenna N/A (the kit has no antenna rules) | sign-off run nsu on F13's GDS, c941615 |
| Setup at SS, sign-off | no negative slack | **-41.6 ps** on 8 endpoints in func, mbist and capture (`patcher_testing` to `class_match[23]`) | sign-off run nsu, c941615 |
| Hold, sign-off | no negative slack | **-114.7 ps** at FF (598 func endpoints), **-99.8 ps** at TT (201), **-72.8 ps** at SS (63) | sign-off run nsu, c941615 |
| Slew and capacitance | Liberty's limits | **24 data pins** over 0.32 ns at SS, worst 0.348 ns; no clock pin | sign-off run nsu, c941615 |
| Clock-pin slew at TT, port skew | 60 ps; 5% of the period | **283 of 14,430 pins** over 60 ps, worst 249.8 ps; port skew **73.6 ps** at SS on 1 of 618 port registers (`u_router_rx.store[166]`) | sign-off run nsu, c941615 |
| Static IR drop | at most 2.4% at workload power, and in shift | rebuild **1.32%** (9.2 mV); shift **0.58%** (4.0 mV) | sign-off run nsu and `--only power,ir -D workload=shift` (nsu-shift) on F13's GDS, c941615 |
| Power | reported only | 40.3 mW on the rebuild run (6.9 mW clock, 25.2 mW macros), 31.5 mW on shift | sign-off runs nsu and nsu-shift, c941615 |
| Project scripts on the final netlist | pass | scan shift through all 16 chains, stagger, MBIST with an injected fault, four-state reset, SLVT share 4.98%: all pass; final database check passes | run F13, `make project-checks`, `make check-final`, c941615 |

## 2. Use

The project needs these tools on the path: `signoff` (the sign-off command, which is the project's
only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, KLayout with `$PYTHON_EXE`, SymbiYosys with ABC for `make formal`, and
Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make` | every stage of the flow to GDS (`make synth floorplan place cts route finish` one at a time) |
| `make signoff` | the flow to GDS, the supply sources and hand-off views, the complete `signoff run` on the rebuild workload, power and IR on the shift workload, and the project's own scripts |
| `make project-checks` | the project's own scripts on the final netlist: scan shift, stagger, MBIST with an injected fault, four-state reset, SLVT share |
| `make check-final` | the floorplan, scan group and chain checks on the final database |
| `make bench` | `signoff run signoff/nsu.toml --only lock,design,bench` |
| `make model` | the Murphi protocol models, with their fault runs (outside CI) |
| `make formal` | the equivalence proofs of the two surviving mutants, and their failing controls |
| `make h6-cases` | nine directed cases of the second review of rule H6 on the RTL, outside the sign-off bench; two (V5, V8) are listed misses of the frozen RTL (`runs/h6_cases.rst`) |
| `make views` | the hand-off views of the final database into `build/views`: `nsu.gds`, `nsu.lef`, `nsu_slow.lib`, `nsu_fast.lib`, `nsu.v`, `nsu_lvs.v`, `nsu_scan.txt`, `nsu_slow.spef`, `nsu_fast.spef`, and one SDC per mode (`runs/views.rst`) |
| `make check-clock-tree` | the clock tree check on a database after the tree (`CLOCK_ODB`): cells off the rows of the L, drivers far from their sinks, latency, skew, clock-pin slew and port-register spread per group |
| `make ir-maps` | pictures of each rail's drop on both workloads from the sign-off run's voltage files |

`build/` is made afresh by every command, and may be a link to a cache folder. A stage starts again
when the content of its inputs changes, not their dates.

## 3. Status

RTL freeze is declared at commit e5326dd. After it, an RTL change needs a reason from a report, a review
finding or a failing test. The outline follows from the frozen netlist's cell area (12,132 um2 with
scan flops) and macro area (8,818 um2) at the specification's 54%: a core of 278.532 by 185.220 um with
the northeast notch of 139.266 by 92.610 um cut out, a die of 280.692 by 187.380 um with its notch
corner at (141.426, 94.770) um, and a bounding-box area of 52,596 um2.

Closed in this tree: the specification and interface datasheet, the design review table, two Murphi
models of the cell-list protocol, the frozen RTL at `LANES` = 2, the ten-run testbench, which passes in
full with coverage and mutants in CI, four mode constraints and the flow constraints, and the flow from
RTL through full scan (16 chains in four groups, 4 lockup latches, chains ordered by clock leaf after
the tree), the clock tree with the SRAM clocks and the fabric test mux balanced, global routing, and the
detailed routing, fill and GDS stages. Run F13's GDS went through the complete `signoff run` (run
nsu, commit c941615) and the shift-workload power and IR run (nsu-shift). The project's own
scripts (scan shift through every chain, stagger, MBIST with an injected macro fault, four-state
reset, SLVT share, and the floorplan and scan target check) pass on F13's final netlist and database,
and each was seen to fail once on a bad input (`runs/f4_project_scripts.rst`; the final check's wire
layers in `runs/f9_eco.rst`).

Open, each with its figure in `signoff/pending` from the complete sign-off run nsu on run F13's GDS.
F13 (`runs/f13_eco.rst`) is the flow from an empty build folder; up to the routed database it repeats
run F10, which keeps the clock tree in the L (`runs/f10_tree.rst`).

- Hold and setup: 598 func endpoints miss hold at FF (worst -114.7 ps, F8: -136.8 ps on 1,027), 201
  at TT and 63 at SS; setup misses by 41.6 ps at SS on 8 endpoints (F8: -44.8 ps on 113). Setup is
  met at global route (+39.2 ps), and hold repair at global route is left to the routed ECO.
- Clocks: 283 of 14,430 register clock pins over 60 ps at TT (worst 249.8 ps, F8: 766 at 473 ps).
  Cause, read on F13's global route: leaf drivers that the legalizer left at the edges of the link
  and list banks drive registers across the macro, and the global router gives the clock's upper
  layers only to nets above the leaves, so those leaves go round the macro on M2 and M3. Port skew
  73.6 ps at SS on one register, `u_router_rx.store[166]`.
- Electrical: 24 data pins over the 0.32 ns slew limit at SS (F8: 349, 68 of them clock pins).
- Routing: one marker, the wire of `arr_data[14]` against the notch's routing obstruction.
  `flow/pins.tcl` draws the 74 arrival pins half a pin length inside the notch, outside the L.
- The ECO stage (`flow/eco.tcl`) mends all four at the flow's reading in two rounds: the clock
  (arrival pins placed inside the L, 17 leaf drivers moved to their sinks and 34 repeaters, which
  left 0 clock pins over 60 ps at TT on F13's global route) and then port registers, slew, setup by
  threshold voltage and hold. Run on F13's routed database three times, its detailed route worked the
  whole block at 25 minutes an iteration and stopped on DRT-1231 (a pin without access point) each
  time, so the repair is off (`NSU_ECO_REPAIR = 0`) and the routed database went to the final report
  unchanged. The tree and pin fixes belong in the tree stage and the floorplan, which needs a new
  run from the floorplan (about 3 h to the routed database at 13 threads).
- IR is **closed at its cause**: sign-off's power and IR on F10's GDS pass on both workloads (rebuild
  1.32% VDD, 0.83% VSS; shift 0.48%, 0.58%), and its pending row is removed; F13's complete run reads
  1.32% on the rebuild workload. Run nsu had read 5.91%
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
  section 5). Seven are not faults of the RTL, and the specification's section 9 now states what the
  RTL does. **Two are real faults, open because the RTL is frozen**: an update looked up before a
  centre's reference write and dispatched after the hold is drift-tested against the old reference,
  so a pair can be missing from the lists (V5, seen in a directed simulation), and in-cell updates
  on one link bank in every cycle starve the walkers until the stream ends (V8). Each needs an RTL
  change, then the bench, equivalence, mutants and the flow again. `make h6-cases` runs seven passing
  cases and the two failing ones as listed misses (`runs/h6_cases.rst`); V3, V4, V6 and V7 have no
  case yet.
- Walk rate 1.2 candidates per walking cycle against the near-2 aim; the link side is 37,000 cells
  against the plan's 19,700.

## 4. Documents

The specification, interface datasheet, integration notes, design review table and protocol-model
results are in `doc/` as reStructuredText. `runs/runs.rst` holds the run table, and `runs/` the record
of each run that decided something.
