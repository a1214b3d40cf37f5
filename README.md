# Subotica-WDB

Subotica-WDB is the event-triggered waveform database engine of an oscilloscope
acquisition ASIC. It takes 16 eight-bit samples a cycle from the ADC capture
block, checks every sample of a 4,096-sample record against the envelope mask
of its display column, keeps the records that fail in two record buffers, and
adds their samples to a density image of 256 columns by 64 rows with
per-column extrema, which the display processor reads out over a 64-bit
stream. It is one flat block in IHP SG13G2 at 115 MHz with ten SRAMs.

![Placement on the notched floorplan](doc/images/placement.png)

The block is **not signed off**. The trial RTL is complete and passes its
testbench, mutants and coverage; the design is placed on its notched floorplan
with stitched scan chains and a first clock tree. Routing, GDS and the full
sign-off run are open, and so is the functional ECO.

## Targets and results

Figures come from commit `FIGURES_COMMIT` unless the row says otherwise; the
run names point into [runs/](runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slow corner, OCV 5% | 8.695 ns | WNS +1.10 ns at placement (ideal clocks), +0.03 ns after the first clock tree (estimated wires) | P2, C1 | open until routed and extracted |
| Register clock | 20 ns | met at placement | P2 | open |
| Capture loop arrival | 4.75 ns (plan's budget) | 4.37 ns at placement | P1 | open until routed |
| Hold, fast corner | 0 ns | -0.70 ns before the tree, -0.001 ns after it | P2, C1 | open |
| Port budgets | 4.8 / 3.1 / 4.3 / 8 ns | constrained; early sign-off passes | P1 | open until routed |
| Utilization over the notched core | 52% | 51.6% (44.5% over the bounding box) | P2 | met at placement |
| Sustained capture interval | at most 1,024 cycles | 1,024 | bench workload | met |
| Capture flag latency | at most 4 cycles | 4 | bench workload | met |
| Static IR drop per rail | 3% (32.4 mV) | not run | | open |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated | set in the flow, checked at placement | P2 | open until routed |
| DRC, LVS, antennas | clean | not run | | open |
| ECO disturbance | at most 300 instances | not started | | open |

## Using the repository

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off, which judges everything it builds), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT`),
Yosys with its built-in slang front end, Verilator, OpenSTA and KLayout.
`build/` holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, sign-off's lock, design, bench, coverage and mutant checks, the port-trace comparison with the trial RTL (and its failing demonstration), synthesis through global placement with the placement and floorplan checks, and sign-off's early run on the placed database. `.ci/run` installs what it needs and calls it. |
| `make bench` | Builds and runs the ten testbench runs. |
| `make trace-compare` | Compares the port trace of the current RTL with the trial RTL's, cycle for cycle. |
| `make place` | Synthesis, floorplan and placement into `build/flow/`. |
| `make signoff-function` | Sign-off's function checks alone. |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), the port and register specification (`interface.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/`, `tests/` | Python reference model, its tests, generated cases (`tests/cases/`) and the port-trace recorder |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's own floorplan, pin, macro, grid, scan and clock-tree hooks |
| `scripts/` | The project's own checks (floorplan, placement, clock report, scan shift, trace comparison) |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Open items

- Routing, GDS and a complete sign-off run in both modes.
- The scan shift simulation through every chain, the four-state reset
  simulation and the IR-drop figure have not been run on a final layout.
- The hand-off LEF must describe the notch as a polygon (see
  `doc/integration.rst`).
- The functional ECO (fail tolerance) has not been started.
