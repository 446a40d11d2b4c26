# Oarfish-NSU neighbor-search unit

`nsu` is the grid-hashed neighbor-search unit of a particle-simulation accelerator, one of 32 on the
chip. It owns up to 512 particles on a grid of 256 cells, keeps each particle's Verlet list of up to 27
neighbors, and rebuilds lists incrementally as integrator updates arrive. It is a flat ASAP7 block with
eleven SRAM macros, clocked at 800 MHz (SS, 0.63 V, 100 C), with an AHB-Lite configuration port on an
asynchronous 500 MHz fabric clock and staggered-shift scan.

![Run F10 routed: M4 brown, M5 blue, M6 red, M7 green, grid on M8 and M9 in outline](runs/routed.png)

The design is **not signed off**. The tree holds the frozen RTL, the testbench, the per-mode
constraints and the flow from RTL to GDS with full scan, clock tree, routing, fill and hand-off views.
The last complete `signoff run` was made on run F8's GDS (run nsu, recorded in `runs/signoff.csv`): 24
checks pass, and slack, electrical, clocks and IR stay open with their figures in `signoff/pending`.
Run F10 carries the fixes of those four classes at their causes (clock tree kept in the L, grid,
macro power, repair margins): global route with no overflow and setup met, and a detailed route of
2 h 9 min that left 2 router markers at one spot. Its finish stage and sign-off have not run yet.
Section 3 gives the state.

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
| Largest scan group, largest shift edge | at most 27% of scan flops | 25.5% (3,677 of 14,420) | run F8, `make check-final` and stagger simulation |
| SLVT share | at most 32% of cells | 4.82% of 90,034 | run F8, final netlist |
| Clock tree in the L | no clock cell off the rows, drivers within 30 um of their sinks | F8: 33 drivers over 30 um (worst 100.4 um); F10: 0 | `make check-clock-tree` on runs F8 and F10, 59ac1ab |
| Global route overflow | none | 0 | runs F8, F10 |
| Setup at SS, flow's own parasitics | no negative slack | F10 global route: +39.2 ps; routed: **-41.6 ps** on 8 endpoints (F8: -44.8 ps on 130) | runs F8, F10 |
| Hold at FF, flow's own parasitics | no negative slack | F10 global route: **-111.8 ps** on 927 endpoints (F8: -144.3 ps on 1,448); routed: **-114.7 ps** on 673 (F8: -136.8 ps on 1,069); slew over 0.32 ns on 24 pins | runs F8, F10 |
| Detailed route | no marker, no antenna violation | F8: 0 markers after 3 h 0 min at 8 threads, 0 antenna violations; F10: **2 markers** (one M5 spacing spot between `arr_data[14]`'s pin wire and the notch's routing obstruction) after 2 h 9 min at 13 threads | runs F8, 92a2e85, and F10, 59ac1ab |
| Complete `signoff run` in four modes | SIGNOFF PASS | **not signed off**: 24 checks pass; **slack, electrical, clocks and ir open** in `signoff/pending`; antenna N/A (the kit has no antenna rules) | sign-off run nsu on F8's GDS, 2af39fc |
| Setup at SS, sign-off | no negative slack | **-44.8 ps** in func, mbist and capture (113 func endpoints), **-29.8 ps** in shift | sign-off run nsu, 2af39fc |
| Hold at SS and FF, sign-off | no negative slack | **-100.7 ps** at SS (298 func endpoints), **-136.8 ps** at FF (1,027); output hold in shift **-10.0 ps** at FF on 125 outputs | sign-off run nsu, 2af39fc |
| Slew and capacitance | Liberty's limits | **349 pins** over 0.32 ns at SS, worst 0.482 ns (68 clock pins) | sign-off run nsu, 2af39fc |
| Clock-pin slew at TT, port skew | 60 ps; 5% of the period | **766 of 14,430 pins** over 60 ps; port skew **117 ps** on 1 of 618 port registers | sign-off run nsu, 2af39fc |
| Static IR drop | at most 2.4% at workload power, and in shift | **passes** on F10's GDS: rebuild 1.32% VDD (9.2 mV), 0.83% VSS; shift 0.48% VDD, 0.58% VSS (F8, run nsu: 5.91% VDD) | sign-off `--only power,ir` on F10's GDS, both workloads, eb90a28 |
| Power | reported only | F10: 40.3 mW on the rebuild run, 31.5 mW on shift (F8's run nsu counted 18.0 mW of macro power twice) | sign-off `--only power,ir` on F10's GDS |
| Project scripts on the final netlist | pass | scan shift through all 16 chains, stagger, MBIST with an injected fault, four-state reset: all pass; final database check passes | run F8, `make project-checks`, `make check-final` |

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
detailed routing, fill and GDS stages. Run F8's GDS went through the complete `signoff run` (run nsu,
`runs/f8_signoff_complete.rst`) and the shift-workload power and IR run (nsu-shift). The project's own
scripts (scan shift through every chain, stagger, MBIST with an injected macro fault, four-state
reset, SLVT share, and the floorplan and scan target check) pass on F8's final netlist and database,
and each was seen to fail once on a bad input (`runs/f4_project_scripts.rst`; the final check's wire
layers in `runs/f9_eco.rst`).

Open, each with its figure in `signoff/pending` from the complete sign-off run nsu on run F8's GDS.
Run F10, started from F8's synthesis with the fixes below, is routed (`runs/runs.rst`); its finish
stage, the ECO on its routed database and its sign-off run are the next steps, and its figures will
replace F8's then.

- Hold: 1,027 func endpoints miss at FF (worst -136.8 ps) and 298 at SS in run nsu, mostly behind
  clock nets that F8's tree left across the notch. Run F10 keeps the tree in the L: the 12 clock gates
  with registers on both arms are copied per arm, the builder avoids the notch, and tree cells far
  from their sinks are moved back (`runs/f10_tree.rst`, checked by `make check-clock-tree`). At F10's
  global route 927 endpoints still miss hold (worst -111.8 ps, F8: 1,448 at -144.3 ps); they are left
  to the ECO on the routed database. Setup missed by 44.8 ps at SS in run nsu; F10's global route
  repairs setup to a 40 ps margin (+39.2 ps).
- The ECO stage (`flow/eco.tcl`): its detailed route counted 1.6 million violations in run F9 because
  the new cells' supply pins were connected only after the route. Connected before it, the same
  repair counted 3,825 at 30% of the first pass (probe F11, `runs/f9_eco.rst`); a run to convergence
  has not been made, and the repair stays off (`NSU_ECO_REPAIR = 0`).
- Electrical: 349 pins over the 0.32 ns slew limit at SS in run nsu (68 clock pins). Repair now aims
  20% under the slew and capacitance limits. Clocks: 766 clock pins over 60 ps at TT and port skew of
  117 ps in run nsu; F10's tree stage reads 90 clock pins over 60 ps at SS with placement parasitics
  and port registers within 33 ps of their mean.
- IR is **closed at its cause**: sign-off's power and IR on F10's GDS pass on both workloads (rebuild
  1.32% VDD, 0.83% VSS; shift 0.48%, 0.58%), and its pending row is removed. Run nsu had read 5.91%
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
