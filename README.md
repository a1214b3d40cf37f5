# Subotica-WDB

Subotica-WDB is the event-triggered waveform database engine of an oscilloscope
acquisition ASIC. It takes 16 eight-bit samples a cycle from the ADC capture
block, checks every sample of a 4,096-sample record against the envelope mask
of its display column, keeps the records that fail in two record buffers, and
adds their samples to a density image of 256 columns by 64 rows with
per-column extrema, which the display processor reads out over a 64-bit
stream. It is one flat block in IHP SG13G2 at 115 MHz with ten SRAMs.

![Routed layout of run R1: record buffers top middle, image banks on the east, mask SRAM top west, extrema SRAM south of the accumulator, the notch at the south-west](doc/images/layout.png)

The block is **not signed off**. The trial RTL is complete and passes its
testbench, mutants and coverage. The second routed layout (run R2, RTL of
commit `fda40f4`) passes DRC, LVS, routing, antennas, equivalence, gate-level
simulation, crossings, power, IR drop and setup in every mode and corner, and
misses on hold by 106 ps, on clock-pin slew, on data slew and on the proof
against the RTL. Each miss stands in
`signoff/pending` with its cause. The functional ECO has not been started.

## Targets and results

Figures are from run R2 (sign-off's run on the routed layout of the RTL of
commit `fda40f4`, extracted parasitics) unless the row names another run; the runs
are described in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock 115 MHz, slow corner, 5% OCV, 0.26 ns uncertainty | setup slack >= 0 | +0.212 ns | R2 | met |
| Register clock 50 MHz | setup slack >= 0 | met | R2 | met |
| Scan shift 25 MHz | setup slack >= 0 | met | R2 | met |
| Hold, slow and fast corners, 0.05 ns uncertainty | slack >= 0 | -0.106 ns slow (10 endpoints), -0.010 ns fast (1) | R2 | open |
| Port budgets (4.8, 3.1, 4.3, 8 ns) | as stated | constrained and timed; no port among the misses | R2 | met |
| Capture loop arrival (plan's budget) | 4.75 ns | 4.26 ns at placement, 4.79 ns routed | P2, R2 | open |
| Utilization over the notched core | 52% | 51.6% at placement (46.9% over the bounding box after routing) | P2, R2 | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as stated | 0 signal wire above Metal5; no TopMetal2 shape in the placed database (floorplan check) | R2, P2 | met |
| Static IR drop per rail, sustained workload, slow corner | 3% (32.4 mV) | 0.13% (1.39 mV), fed at the integration notes' crossings | R2 | met |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | R2 | met |
| Clock-pin slew at typical | 150 ps | 367.8 ps on 6 pins | R2 | open |
| Slew, capacitance, fanout | Liberty's limits | 82 slew misses at the slow corner | R2 | open |
| Full scan, eight chains, no domain crossing | every chain shifts | 8 chains, 3,266 flops shift on the final netlist of R1 (`make scan_shift_sim`) | R1 | met |
| Sustained capture interval | at most 1,024 cycles | 1,024 | bench workload | met |
| Capture flag latency | at most 4 cycles | 4 | bench workload | met |
| Planned size | about 29,000 cells | 15,202 logic cells in synthesis (IMAGE_ROWS at its maximum of 64) | R1 | see doc/plan.rst |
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
| `make signoff` | Every stage to GDS, the whole sign-off run, then the scan shift simulation, the four-state simulation and the capture-loop check, each with its failing demonstration where it has one. Takes over an hour on 8 cores (the sign-off run of R1 alone took about 20 minutes). |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`) and its floorplan derivation (`floorplan.rst`), the port and register specification (`interface.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/`, `tests/` | Python reference model, its tests, generated cases (`tests/cases/`) and the port-trace recorder |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's own floorplan, pin, macro, grid, scan and clock-tree hooks |
| `scripts/` | The project's own checks (floorplan, placement, clock report, scan shift, trace comparison) |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Open items

- The misses of run R2 listed in `signoff/pending`: hold slack, clock and
  data slew, the proof against the RTL, and the capture loop's 4.75 ns
  budget.
- RTL freeze, `make signoff` from a clean checkout, and the hand-off views
  (the LEF must describe the notch as a polygon, see `doc/integration.rst`).
- The four-state reset simulation has run on the synthesized netlist, not
  yet on the final one.
- The functional ECO (fail tolerance) and its sign-off configuration.
