# Subotica-WDB

Subotica-WDB is the event-triggered waveform database engine of an oscilloscope
acquisition ASIC. It takes 16 eight-bit samples a cycle from the ADC capture
block, checks every sample of a 4,096-sample record against the envelope mask
of its display column, keeps the records that fail in two record buffers, and
adds their samples to a density image of 256 columns by 64 rows with
per-column extrema, which the display processor reads out over a 64-bit
stream. It is one flat block in IHP SG13G2 at 115 MHz with ten SRAMs.

![Routed layout of run R6 (make route_image): record buffers in the middle column, image banks on the east, mask SRAM top west, extrema SRAM on the south edge east of the notch, the notch at the south-west](doc/images/layout.png)

The base revision is **signed off** at the specification's targets: run R6
gave `SIGNOFF PASS wdb` in both modes (`func`, `shift`) at every corner, with
an empty pending list. The design as a whole is not yet signed off, because
the ECO revision (level `wdb_eco`) has not been started. R6 is the flow of
commit `bd5fa58` on the frozen RTL of commit `493a919`; its sign-off run
(`build/signoff_r6`) wrote `runs/signoff.csv`. In a fresh clone, `make
signoff` built every stage from an empty `build/` at commit `bd5fa58`, to the
same layout as R6 (identical final netlist, DEF and routed database), and,
once the clone was at `7b6aa1d` (pending list, record and one more check
target, no flow input), ran the sign-off and the project's checks: `SIGNOFF
PASS wdb`, every figure of the record within its tolerance, and every own
check passed.

## Targets and results

Figures are from sign-off's run on R6 (extracted parasitics, slow corner at
maximum RC) unless the row names another source. The runs are described in
[runs/](runs/runs.rst).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock 115 MHz, slow corner, 5% OCV, 0.26 ns uncertainty | setup slack >= 0 | +0.690 ns | R6 | met |
| Register clock 50 MHz | setup slack >= 0 | met | R6 | met |
| Scan shift 25 MHz | setup slack >= 0 | +22.96 ns | R6 | met |
| Hold, every corner, both modes, 0.05 ns uncertainty | slack >= 0 | +0.083 ns (fast corner), +0.202 ns (slow) | R6 | met |
| Port budgets (4.8, 3.1, 4.3, 8 ns) | as stated | met; port registers within 0.185 ns of the mean clock arrival | R6 | met |
| Capture loop arrival (plan's budget) | 4.75 ns | 4.41 ns (`make capture-loop`) | R6 | met |
| Utilization over the notched core | 52% | 51.7% at placement; 54.7% after routing (46.8% over the bounding box, as sign-off counts) | R6 | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as stated | no net above Metal5, no supply above TopMetal1, no TopMetal2 shape | R6 | met |
| Static IR drop per rail, sustained workload, slow corner | 3% (32.4 mV) | 0.12% (1.32 mV) on VDD, 0.07% (0.78 mV) on VSS, fed at the integration notes' crossings | R6 | met |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | R6 | met |
| Clock-pin slew at typical | 150 ps | 111.9 ps | R6 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no miss | R6 | met |
| Full scan, eight chains, no domain crossing | every chain shifts | 8 chains, 3,266 flops shift on the final netlist (`make scan_shift_sim`) | R6 | met |
| No unknown control output after reset | as stated | 667 cycles checked, none unknown, on the final netlist (`make four-state-final`) | R6 | met |
| Sustained capture interval | at most 1,024 cycles | 1,024 | bench workload | met |
| Capture flag latency | at most 4 cycles | 4 | bench workload | met |
| Planned size | about 29,000 cells | 15,586 logic cells in synthesis, buffers and ties aside (IMAGE_ROWS at its maximum of 64) | R6 | see doc/plan.rst |
| ECO disturbance | at most 300 instances | not started | | open |

The register skew after routing is 1.15 ns at the slow corner. The latest
registers sit behind the extrema tracker's column clock gate, whose branch runs
round the extrema SRAM (`runs/R5.rst`). Timing closes over it through three
rounds of repair on the routed layout (`flow/route_eco.tcl`).

## RTL freeze

The RTL is frozen at commit `493a919`. Later changes need a reason from a
report, a review finding or a failing test. At the freeze the standard cells
take 282,756 um2 after synthesis and 365,638 um2 after placement (scan
flip-flops, port and repair buffers), beside 1,050,747 um2 of SRAMs. The die
is 2,220 x 1,480 um less a south-west notch of 777 x 592 um, the core is the
die polygon less 10 um (2,740,238 um2 notched), and placement fills it to
51.7% against the 52% target. Details are in `runs/runs.rst`.

## Using the repository

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off, which judges everything it builds), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT`),
Yosys with its built-in slang front end, Verilator, Icarus Verilog, OpenSTA and KLayout.
`build/` holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, sign-off's lock, design, bench, coverage and mutant checks, the port-trace comparison with the trial RTL (and its failing demonstration), synthesis through global placement with the placement and floorplan checks and their failing demonstrations, the four-state reset simulation of the synthesized netlist, and sign-off's early run on the placed database. `.ci/run` installs what it needs and calls it. |
| `make bench` | Builds and runs the ten testbench runs. |
| `make trace-compare` | Compares the port trace of the current RTL with the trial RTL's, cycle for cycle. |
| `make place` | Synthesis, floorplan and placement into `build/flow/`. |
| `make signoff-function` | Sign-off's function checks alone. |
| `make signoff` | Every stage to GDS (synthesis, floorplan, placement, clock tree, global route, detailed route, three rounds of repair on the routed layout, fill, finish), the whole sign-off run, then the scan shift simulation, the four-state simulations, the capture-loop check, the failing demonstrations of the clock report, the LEF check and the pin order comparison, and the base revision's hand-off views. About 65 minutes on 8 cores from an empty `build/`: 41 minutes to GDS, about 20 for the sign-off run. |
| `make views` | The hand-off views of both revisions in `build/views/wdb/` and `build/views/wdb_eco/` (GDS, routed database and DEF, LEF with the outline polygon, Liberty and SPEF per corner, netlist, SDC per mode) and the LEF check on each; `make views-wdb` or `make views-wdb_eco` makes one. See `doc/integration.rst`. |
| `make pin-order-check` | Compares the pin order of each revision's routed database with `doc/pin_order.csv`, which `make pin-order` regenerates into `build/pin_order/`. |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`) and its floorplan derivation (`floorplan.rst`), the port and register specification (`interface.rst`), the design review (`design_review.rst`), the integration notes (`integration.rst`) and the pin order (`pin_order.csv`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/`, `tests/` | Python reference model, its tests, generated cases (`tests/cases/`) and the port-trace recorder |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's own floorplan, pin, macro, grid, scan, clock-tree and routed-layout repair hooks |
| `scripts/` | The project's own checks (floorplan, placement, clock report, scan shift, trace comparison, four-state reset, capture loop, LEF, pin order) and the view and pin order writers |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Open items

- The functional ECO (fail tolerance), its patch under `eco/` and its
  sign-off configuration for the level `wdb_eco`.
- The register skew of 1.15 ns after routing (see above) is closed by repair
  and not by the tree. A tree that keeps the extrema column branch off the
  SRAM would give the ECO more room.
