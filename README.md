# Oarfish-NSU neighbor-search unit

`nsu` is the grid-hashed neighbor-search unit of a particle-simulation accelerator, one of 32 on the
chip. It owns up to 512 particles on a grid of 256 cells, keeps each particle's Verlet list of up to 27
neighbors, and rebuilds lists incrementally as integrator updates arrive. It is a flat ASAP7 block with
eleven SRAM macros, clocked at 800 MHz (SS, 0.63 V, 100 C), with an AHB-Lite configuration port on an
asynchronous 500 MHz fabric clock and staggered-shift scan.

![Run F14 routed: M4 brown, M5 blue, M6 red, M7 green, grid on M8 and M9 in outline](runs/routed.png)

The design is **not signed off**. The tree holds the frozen RTL, the testbench, the per-mode
constraints and the flow from RTL to GDS with full scan, clock tree, routing, fill and hand-off views.
The last complete `signoff run` was made on run F14's GDS (commit 84cfa20, figures in
`runs/signoff.csv`): it prints `SIGNOFF OPEN nsu (not signed off): 25 passed; open: slack, clocks,
electrical`, with **slack, clocks and electrical** open and
their figures in `signoff/pending`; routing, power and IR pass. F14 (`runs/f14_route.rst`) is the
flow from the floorplan with the arrival pins drawn inside the L and the clock round at the global
route stage: its detailed route ends clean, and every clock pin is within 60 ps at TT. What is left
is small: setup -2.2 ps on 1 endpoint, hold -31.2 ps at FF on 53, 5 data pins over the slew limit
at SS, and the departure data registers 69.1 ps after the mean clock arrival (limit 62.5 ps). The
routed ECO that mends them at the flow's reading did not finish its detailed route and is switched
off. Section 3 gives the state.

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
| Largest scan group, largest shift edge | at most 27% of scan flops | 25.5% (3,677 of 14,420) | run F14, `make check-final` and stagger simulation, fed8079 |
| SLVT share | at most 32% of cells | 4.71% of 93,725 | run F14, final netlist, fed8079 |
| Clock tree in the L | no clock cell off the rows, drivers within 30 um of their sinks | F8: 33 drivers over 30 um (worst 100.4 um); F10: 0; F14 final database: 0 of 2,504 clock nets, all 3,259 clock cells on the rows | `make check-clock-tree` on runs F8, F10 and F14 (fed8079) |
| Global route overflow | none | 0 | runs F8, F10, F13, F14 |
| Detailed route | no marker, no antenna violation | F14: **0 violations** after 2 h 2 min at 13 threads (41.7 GB); sign-off's router check: 0 violations, 0 opens, 0 shorts | run F14, 10de9a0; sign-off on F14's GDS, 84cfa20 |
| Complete `signoff run` in four modes | SIGNOFF PASS | **not signed off**: `SIGNOFF OPEN`, 25 checks pass; **slack, clocks, electrical open** in `signoff/pending`; antenna N/A (the kit has no antenna rules). The first run on F14 printed FAIL on a stale routing row of `signoff/pending`, which was then removed | sign-off on F14's GDS, 84cfa20 |
| Setup at SS, sign-off | no negative slack | **-2.2 ps** on 1 endpoint in func, mbist and capture (`u_link0` read data to `stage_stale`); shift met | sign-off on F14's GDS, 84cfa20 |
| Hold, sign-off | no negative slack | **-31.2 ps** at FF (53 func endpoints), **-16.5 ps** at TT (1), met at SS (+11.0 ps); worst the scan hop `stage_tag[40]` to `stage_tag[31]/SI` | sign-off on F14's GDS, 84cfa20 |
| Slew and capacitance | Liberty's limits | **5 data pins** over 0.32 ns at SS, 1 at TT, 9 at FF, worst 0.358 ns at `u_test_clocks.u_gate2.u_icg/SE`; no clock pin | sign-off on F14's GDS, 84cfa20 |
| Clock-pin slew at TT, port skew | 60 ps; 5% of the period | clock pins: worst 50.5 ps, 0 of 14,430 over (F13: 283 over, worst 249.8 ps); port skew **69.1 ps** at SS on 64 of 619 port registers (the departure data registers), 57.8 ps at TT | sign-off on F14's GDS, 84cfa20 |
| Static IR drop | at most 2.4% at workload power, and in shift | rebuild **1.32%** VDD (9.2 mV), 0.72% VSS; shift **0.54%** VDD, 0.60% VSS (4.2 mV) | sign-off on F14's GDS and `--only power,ir -D workload=shift` (nsu-shift), 84cfa20 |
| Power | reported only | 40.3 mW on the rebuild run (6.8 mW clock, 25.2 mW macros), 32.0 mW on shift | sign-off runs nsu and nsu-shift on F14's GDS, 84cfa20 |
| Project scripts on the final netlist | pass | scan shift through all 16 chains, stagger, MBIST with an injected fault, four-state reset, SLVT share 4.71%: all pass; final database check passes (its notch rule mended, section 3) | run F14, `make project-checks`, `make check-final`, fed8079 |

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
detailed routing, fill and GDS stages. Run F14's GDS went through the complete `signoff run`
(commit 84cfa20) and the shift-workload power and IR run (nsu-shift). The project's own
scripts (scan shift through every chain, stagger, MBIST with an injected macro fault, four-state
reset, SLVT share, and the floorplan and scan target check) pass on F14's final netlist and database,
and each was seen to fail once on a bad input (`runs/f4_project_scripts.rst`; the final check's wire
layers in `runs/f9_eco.rst`, its notch pin rule in `runs/f14_route.rst`).

Open, each with its figure in `signoff/pending` from the complete sign-off on run F14's GDS
(commit 84cfa20). F14 (`runs/f14_route.rst`) runs from the floorplan with two causes of F13's misses
fixed before routing:

- Routing is **closed**: `flow/pins.tcl` now draws the arrival pins inside the L (F13 drew them half
  a pin length inside the notch, which left one router marker). F14's detailed route ends with 0
  violations, and sign-off's routing check passes. The project's final database check had the same
  fault (it asked for the pin's bottom on the notch's south-facing edge); it now asks for the top,
  fails on F13's final database and passes on F14's.
- Clock-pin slew at TT is **met**: the global route stage reads every register and macro clock pin at
  the typical corner on the first global routes and moves leaf drivers to their sinks or adds
  repeaters where a pin is over 54 ps (specification, section 3.1). On F14: 136 pins over 54 ps
  (worst 219.4 ps) before, 2 after (worst 55.2 ps); sign-off reads 50.5 ps at worst (F13: 283 pins
  over 60 ps, worst 249.8 ps).
- Hold is repaired again at global route (10 ps margin, 232 buffers): sign-off reads -31.2 ps at
  FF on 53 endpoints (F13: -114.7 ps on 598). The worst is a scan hop whose capture clock runs
  138 ps after its launch; hold repair stopped on it at global route with 1,064 ps of setup slack,
  for a reason not found. Setup misses by 2.2 ps on one endpoint (F13: -41.6 ps on 8).
- Electrical: 5 data pins over 0.32 ns at SS (F13: 24), worst 0.358 ns at the scan enable of group
  gate 2. Data slew is now repaired 30% under the limit at global route, after F13's worst net read
  0.244 ns there and 0.348 ns routed.
- Clocks, port skew: the departure data registers are 69.1 ps after the mean arrival of `clk` at SS
  (limit 62.5 ps, 64 of 619 port registers). They read +58.4 ps on F14's global routes, where the
  flow's port rule read them at +40.3 ps with both corners loaded and moved nothing. The rule also
  traces only the data ports, not the scan ports; both are listed in `runs/f14_route.rst`.
- The routed ECO (`flow/eco.tcl`, data round) mended all of these at the flow's reading on F14's
  routed database (204 hold buffers, 10 slew buffers, 8 faster cells, one clock gate a level up), but
  its detailed route stopped on DRT-1231 in the first try and worked the whole block in the second
  (3,162 violations after one 29-minute iteration), and was stopped to keep time for sign-off. The
  repair is off (`NSU_ECO_REPAIR = 0`), and `make` rebuilds the database that was signed off.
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
