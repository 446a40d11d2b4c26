# Oarfish-NSU neighbor-search unit

`nsu` is the grid-hashed neighbor-search unit of a particle-simulation accelerator, one of 32 on the
chip. It owns up to 512 particles on a grid of 256 cells, keeps each particle's Verlet list of up to 27
neighbors, and rebuilds lists incrementally as integrator updates arrive. It is a flat ASAP7 block with
eleven SRAM macros, clocked at 800 MHz (SS, 0.63 V, 100 C), with an AHB-Lite configuration port on an
asynchronous 500 MHz fabric clock and staggered-shift scan.

![Run F8 after placement](runs/f8_placed.png)

The routed GDS of run F8 (`make picture`) is in `runs/routed.png`.

The design is **not signed off**. The tree holds the frozen RTL, the testbench, the per-mode
constraints and the flow from RTL to GDS with full scan, clock tree, routing and fill. Run F8 routed
the block with no detailed-route marker and no antenna violation, but with 1,069 hold misses (worst
-136.8 ps) and 130 setup misses (worst -44.8 ps) by the flow's own extraction, and the complete
`signoff run` has not run on it (section 3).

## 1. Targets and results

The table below compares the specification's targets with what has been measured, and names the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| In-cell updates | at most 1.0 cycle per update | 1.0 | bench run hm, commit 2851cd2 |
| Cell moves | at most 4.0 cycles per update | 3.452 | bench run hm |
| Pair tests per lane per cycle under test | 1.0 except the last cycle of a batch | 0.991 | bench run hm |
| Cycles per centre, whole rebuild run | reported only | 30.03 | bench run hm |
| Coverage | 90% of lines and branches | lines 99.62%, branches 98.97% | bench run hm |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 (the two left argued equivalent from the RTL) | bench run hm |
| Synthesized cells | at most 100,000 (about 50,000 planned) | 84,333 at `LANES` = 2; 90,274 after global route | runs S2, F4 |
| Starting utilization | 54% | 54.1% on the frozen outline; 56.6% placed after global route | run F4 |
| Largest scan group, largest shift edge | at most 27% of scan flops | 25.5% (3,677 of 14,420) | run F4, `make check-final` and stagger simulation on the global-route netlist |
| SLVT share | at most 32% of cells | 4.88% of 90,274 | run F4, global-route netlist |
| Setup at SS, flow's own parasitics | no negative slack | +8.4 ps after repair at global route; **-44.8 ps** on 130 endpoints after detailed routing (OpenRCX extraction) | run F8 |
| Hold at FF, flow's own parasitics | no negative slack | 0 violators after the tree; **-144.3 ps** on 1,448 endpoints after global route; **-136.8 ps** on 1,069 after detailed routing | run F8 |
| Global route overflow | none | 0 (31.0% of resources) | run F8 |
| Detailed route | no marker, no antenna violation | 0 markers after 3 h 0 min at 8 threads, 0 antenna violations | run F8 |
| GDS, complete `signoff run` in four modes | SIGNOFF PASS | **not reached**: the complete run has not run on F8's GDS. A partial run on it (`--only` layout and timing checks, run f8-layout): placement, grid, macros, parasitics, corners and routing pass; **slack fails** (hold -136.8 ps at FF on 1,027 func endpoints, setup -228 ps at SS in func, shift-mode reset paths -549 ps); **electrical fails** (clock-pin slew 0.482 ns against 0.32 on 349 pins); antenna N/A (the kit has no antenna rules). Both failures stand in `signoff/pending` | run F8, sign-off run f8-layout |
| Static IR drop | at most 2.4% at workload power, and in shift | **not run** (needs the routed GDS) | |

## 2. Use

The project needs these tools on the path: `signoff` (the sign-off command, which is the project's
only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, KLayout with `$PYTHON_EXE`, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make` | every stage of the flow to GDS (`make synth floorplan place cts route finish` one at a time) |
| `make signoff` | the flow to GDS, the supply sources and hand-off views, the complete `signoff run` on the rebuild workload, power and IR on the shift workload, and the project's own scripts |
| `make project-checks` | the project's own scripts on the final netlist: scan shift, stagger, MBIST with an injected fault, four-state reset, SLVT share |
| `make check-final` | the floorplan, scan group and chain checks on the final database |
| `make bench` | `signoff run signoff/nsu.toml --only lock,design,bench` |
| `make model` | the Murphi protocol models (outside CI) |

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
detailed routing, fill and GDS stages. The project's own scripts (scan shift through every chain,
stagger, MBIST with an injected macro fault, four-state reset and SLVT share) pass on the global-route
netlist of run F4, and each was seen to fail once on a bad input (`runs/f4_project_scripts.rst`).

Open:

- Run F8 (36 um link channel, density 0.52) is routed: 0 detailed-route markers after 3 h 0 min at
  8 threads, 0 antenna violations. The complete `signoff run`, the shift-workload IR run, the
  hand-off views, the supply sources from the final grid and the project's scripts on the final
  netlist have not run on it: the session ended first. A partial sign-off run on the routed GDS
  (f8-layout) passed placement, grid, macros, parasitics, corners and routing (6 of 6), and failed slack
  and electrical, which stand in `signoff/pending` with their figures. Clocks had not finished when the
  session's records were written; drc, lvs, power, IR, equivalence and the function checks on the final netlist have not run on it.
- Hold and setup after routing (OpenRCX extraction in the ECO stage of F8, both corners): 1,069 hold
  misses, worst -136.8 ps (`u_core_link.u_walk_control.store[111]` scan input), and 130 setup
  misses, worst -44.8 ps. The clock nets around the inner corner of the L are detoured by the global
  router (`runs/f7_link_channel.rst`); a 36 um link channel cut the worst hold after global route
  from -484.7 to -144.3 ps but did not remove it.
- The ECO stage (`flow/eco.tcl`) mended every hold miss of F8's global-route database in 191 s in a
  scratch test (HB delay cells freed, worst hold +9.2 ps, setup +6.9 ps), but on the routed database
  its setup repair stopped with RSZ-0074 (no tree from the global routes of a routed net). Its repair
  is switched off (`NSU_ECO_REPAIR = 0`) until that is mended, and the stage only reports.
- Two mutants survive (the router's start delay and the initialization term of `chase_allowed`). Both
  were argued equivalent from the RTL, not proved by a tool.
- Walk rate 1.2 candidates per walking cycle against the near-2 aim; the link side is 37,000 cells
  against the plan's 19,700.

## 4. Documents

The specification, interface datasheet, integration notes, design review table and protocol-model
results are in `doc/` as reStructuredText. `runs/runs.rst` holds the run table, and `runs/` the record
of each run that decided something.
