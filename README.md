# Oarfish-NSU neighbor-search unit

`nsu` is the grid-hashed neighbor-search unit of a particle-simulation accelerator, one of 32 on the
chip. It owns up to 512 particles on a grid of 256 cells, keeps each particle's Verlet list of up to 27
neighbors, and rebuilds lists incrementally as integrator updates arrive. It is a flat ASAP7 block with
eleven SRAM macros, clocked at 800 MHz (SS, 0.63 V, 100 C), with an AHB-Lite configuration port on an
asynchronous 500 MHz fabric clock and staggered-shift scan.

![Placed layout](runs/placed.png)

The design is **not signed off**. This tree holds the trial netlist: specification, review table,
protocol models, full RTL and testbench, per-mode constraints and the flow through global placement.
Scan insertion, clock tree, routing, GDS and the complete `signoff run` are the next work.

## 1. Targets and results

The table below compares the specification's targets with what has been measured, and names the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| In-cell updates | at most 1.0 cycle per update | 1.0003, **missed** (pending) | bench `test=incell`, commit 4e2d802 |
| Cell moves | at most 4.0 cycles per update | 3.38 | bench `test=moves`, commit 4e2d802 |
| Pair tests per lane per cycle under test | 1.0 except the last cycle of a batch | 0.991 | bench `test=workload`, commit 4e2d802 |
| Cycles per centre, whole rebuild run | reported only | 28.7 | bench `test=workload`, commit 4e2d802 |
| Synthesized cells | at most 100,000 (about 50,000 planned) | 83,944 at `LANES` = 2 | run P1 |
| Starting utilization | 54% | 54.1% (outline 271.5 by 180.9 um) | run P1 |
| Setup slack after placement, SS | within about 62 ps of zero | func +110.0, mbist +113.8, shift +188.3, capture +110.0 ps | run P1 (ideal clocks) |
| Early constraint checks, four modes | pass | pass (sdc 43 of 43, constrained, exceptions, taps) | run P1 |
| Setup and hold at SS and FF, every mode | no negative slack | not run (no clock tree or routing yet) | |
| SLVT share | at most 32% of cells | 4.9% of the 79,707 placed cells (read in the flow; no project script yet) | run P1 |
| Largest scan group | at most 27% of scan flops | not built (no scan insertion yet) | |
| Static IR drop | at most 2.4% at workload power | not run | |

The bench figures come from `signoff run signoff/nsu.toml --only lock,design,bench`. Runs P1 and S1
are recorded in `runs/`.

## 2. Use

The project needs these tools on the path: `signoff` (the sign-off command, which is the project's
only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator 5, KLayout, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan target check |
| `make bench` | `signoff run signoff/nsu.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and global placement (ORFS, results in `build/nsu`) |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make model` | the Murphi protocol models (outside CI) |

`build/` is made afresh by every command. It may be a link to a cache folder.

## 3. Status

The figures above come from commit 4e2d802. `runs/runs.rst` holds the run table and `runs/` the
records of the runs that decided something. `signoff/pending` lists every open item with its figure.

Closed in this tree: the specification and interface datasheet, the design review table with the
plan's twelve findings and six second-review cases, two Murphi models of the cell-list protocol
(`make model`), the full RTL at `LANES` = 2, a ten-run testbench with a reference model (nine runs
pass), four mode constraints, and the flow through global placement on the L-shaped outline with the
M1 to M9 grid.

Open: the in-cell stream misses its goal by one stall in about 3,000 updates; mutants and coverage
are not yet in CI; scan insertion, the clock tree, routing, GDS, the complete `signoff run`, the
project's shift, stagger, MBIST and four-state simulation scripts and the SLVT script are not built.
The RTL is not frozen.

## 4. Documents

The specification, interface, integration notes, design review table and protocol-model results are in
`doc/` as reStructuredText.
