# Subotica-WDB

Subotica-WDB is the event-triggered waveform database engine of an oscilloscope
acquisition ASIC. It takes 16 eight-bit samples a cycle from the ADC capture
block, checks every sample of a 4,096-sample record against the envelope mask
of its display column, keeps the records that fail in two record buffers, and
adds their samples to a density image of 256 columns by 64 rows with
per-column extrema, which the display processor reads out over a 64-bit
stream. It is one flat block in IHP SG13G2 at 115 MHz with ten SRAMs, built in
three revisions: the base (level `wdb`), which carries spare cells, the ECO
revision with a per-record fail tolerance (level `wdb_eco`), made as a
functional ECO on the base's routed layout, and the metal-only revision with a
sticky drop flag in `STATUS` bit 11 (level `wdb_meco`), made from the base's
spare cells in metal and via layers alone.

<img src="doc/images/layout.png" width="480" alt="Routed layout of run R15: record buffers in the middle column, image banks on the east, mask SRAM top west, extrema SRAM on the south edge east of the notch, the notch at the south-west">

## Status

| Level | Run | Verdict | Open |
|---|---|---|---|
| `wdb`, base with spare cells and SRAM antenna diodes | R15, flow of commit `8de8682` | **SIGNOFF PASS**, and with `--release`; strict antenna check: no marker | register spread 0.528 ns against the 0.4 ns aim |
| `wdb_eco`, ECO revision | E9, ECO scripts of commit `1d69b06` with the routed-layout repair of `8de8682`, on R15's layout | **SIGNOFF PASS**, and with `--release`; strict antenna check: no marker | nothing |
| `wdb_meco`, metal-only revision | M4, spare patch of commit `8cf39a1` on R15's final database | **SIGNOFF PASS**, and with `--release`; strict antenna check: no marker | nothing |
| `wdb`, base with spare cells, release 1.4 | R14, flow of commit `8cda386` | **SIGNOFF PASS**, and with `--release` | register spread 0.512 ns against the 0.4 ns aim; two nets over the kit's antenna limit in the GDS (256 and 241 against 200), which sign-off does not see |
| `wdb_eco`, ECO revision, release 1.4 | E8, ECO scripts of commit `1d69b06` on R14's layout | **SIGNOFF PASS**, and with `--release` | the same two antenna faults |
| `wdb_meco`, metal-only revision, release 1.4 | M3, spare patch of commit `8cf39a1` on R14's final database | **SIGNOFF PASS**, and with `--release` | the same two antenna faults |
| `wdb`, base with spare cells, release 1.3 | R11, flow of commit `9486752` | **SIGNOFF PASS**, and with `--release` | worst clock-tree slew 0.253 ns over the 0.25 ns aim; register spread 1.036 ns |
| `wdb_eco`, ECO revision, release 1.3 | E7, ECO scripts of commit `1d69b06` on R11's layout | **SIGNOFF PASS**, and with `--release` | nothing |
| `wdb_meco`, metal-only revision, release 1.3 | M2, spare patch of commit `8cf39a1` on R11's final database | **SIGNOFF PASS**, and with `--release` | nothing |
| `wdb`, base with spare cells, release 1.2 | R10, flow of commit `6f9905d` | **SIGNOFF PASS** | worst clock-tree slew 0.271 ns over the 0.25 ns aim; setup margin +0.014 ns |
| `wdb_eco`, ECO revision, release 1.2 | E6, ECO scripts of commit `8cf39a1` on R10's layout | **SIGNOFF PASS** | nothing |
| `wdb_meco`, metal-only revision, release 1.2 | M1, spare patch of commit `8cf39a1` on R10's final database | **SIGNOFF PASS** | nothing |
| `wdb`, base, release 1.1 | R9, clock-tree scripts of commit `95411e8` | **SIGNOFF PASS** | nothing |
| `wdb_eco`, ECO revision, release 1.1 | E5, ECO scripts of commit `0b5d46f` on R9's layout | **SIGNOFF PASS** | nothing |
| `wdb`, base, release 1.0 | R8, flow of commit `77f2bac` | **SIGNOFF PASS** | nothing |
| `wdb_eco`, ECO revision, release 1.0 | E4, flow of commit `bcc4b99` on R8's layout | **SIGNOFF PASS** | nothing |

R15, E9 and M4 are the three levels as commit `8de8682` builds them; later
commits change documents, comments and the sign-off record only. They are not
a numbered release, since the model check tables of `doc/integration.rst`
give R14's figures. They were first built in this checkout from an empty
`build/` on 8 threads, by the targets that `make signoff` runs, one after
another, and signed off with `--record`. The machine was then replaced, and
one `make signoff NUM_CORES=8` ran in this checkout from an empty `build/` at
commit `6d22c68`, with a clean work tree and not moved, in 2 hours 17 minutes
(03:21 to 05:38 UTC on 2026-12-28): `SIGNOFF PASS wdb` (30 passed),
`SIGNOFF PASS wdb_eco` (31) and `SIGNOFF PASS wdb_meco` (31), with the record
check passing on all three, every project check passing, no marker in the
strict antenna check on any of the three GDS files, and each failing
demonstration failing as it should. `signoff run --release` on the same
databases then gave `SIGNOFF PASS wdb` (30 passed), `SIGNOFF PASS wdb_eco`
(31) and `SIGNOFF PASS wdb_meco` (31). The first build went with the old
machine, so the two are compared by the recorded figures, not byte for byte
(`runs/R15.rst`, Rebuild on a replaced machine). Their
GDS files break no antenna rule in the project's strict check, which reads
the metal and gates inside the SRAMs and counts a diffusion only from the
layer that joins it. The GDS files of release 1.4 break the kit's cumulative
antenna limit of 200 on two nets into the extrema SRAM, `A_ADDR[4]` at 256
and `A_ADDR[5]` at 241 on Metal2, as measured outside this checkout on R14,
E8 and M3; sign-off's `antenna` check, OpenROAD's `check_antennas`, passes
them, because it does not count the SRAM's own wire, up to a ratio of 70 (35%
of the limit) by the SRAMs' LEFs.
The flow now puts an antenna diode under each SRAM input pin that is not tied
and beside each gate that an SRAM output drives (`flow/sram_diodes.tcl`,
`doc/floorplan.rst`, Antenna protection), and `make antenna-strict` with its
ECO and metal-only twins runs the strict check, a run-time copy of the kit's
antenna deck (`scripts/antenna_strict.py`), on each level's GDS. The check is
the project's own and stands in where sign-off's does not look; only
`SIGNOFF PASS` is sign-off. The strict check was not run on releases 1.0 to
1.3.

R15 keeps R14's RTL, constraints, outline, pins, spares and every other flow
input. Its 1,310 diodes (7,130 um2), and the logic that they displaced before
global routing, cost 0.114 ns of setup slack (+0.602 ns against R14's
+0.716 ns, now on a path of the density accumulator), 0.013 ns of hold
(+0.073 ns) and 0.11 mW (46.88 mW). E9 (disturbance 248 against 300, every
spare kept) and M4 (nothing added, moved, resized or removed, 71 nets
rerouted) were made on R15 with their patches and scripts unchanged but for
the diode pass of the routed-layout repair, and pass sign-off
(`runs/R15.rst`). Run again without `--record` at commit `68ea2c4`, on the
same databases, sign-off gave `SIGNOFF PASS wdb` (30 passed), `SIGNOFF PASS
wdb_eco` (31 passed) and `SIGNOFF PASS wdb_meco` (31 passed), with the record
check passing on all three.

Release 1.4 is commit `92d4118`: R14, E8 and M3, the base and its two
revisions as that commit builds them. Commits after it changed documents only
up to `97f19aa`; `1015d75` and `8de8682` change the flow. Release 1.3 is commit
`cd539f7` (R11, E7 and M2).

R14 fixes the two clock-tree figures that R11 missed, at their causes
(`runs/R12.rst`). The flow judged clock wires on global-route parasitics whose
per-layer values put half the extracted capacitance on Metal5, so long clock
wires read too fast for the repeater pass and the branch balance. The flow now
uses per-layer values fitted to its own extraction (`flow/layer_rc.tcl`,
written by `scripts/fit_layer_rc.py`). One leaf of the counter tree's sample
branch hung on a net across a record buffer, and its wire went round the
buffer column. A clock buffer with an SRAM between it and its driver is now
hung on a net of the same tree on its own side. Spare taps are `buf_8` and
SRAM taps `buf_16`, the repeater bar is 0.15 ns, and the routed-layout repair
sizes up to 0.65 ns of setup margin. R14 passes sign-off with setup +0.716 ns, hold +0.086 ns,
worst clock-tree slew 0.226 ns, register spread 0.512 ns (sign-off skew
0.522 ns) and 46.76 mW, with R11's placement, spares, outline, pins, pin
order and LEF frame. Of its 1.29 mW over R9 the spares take 1.02 mW and the
rest of the tree 0.27 mW (`runs/R14.rst`). E8 (disturbance 243 against 300,
every spare kept) and M3 (nothing added, moved, resized or removed, 65 nets
rerouted) were made on R14 with their scripts unchanged and pass sign-off.

For release 1.4, a fresh clone of commit `92d4118` ran `make signoff
NUM_CORES=7` from an empty `build/`, started at that commit and not moved, in
2 hours 52 minutes (02:43 to 05:35 UTC on 2026-12-27). It gave `SIGNOFF PASS
wdb` (29 passed), `SIGNOFF PASS wdb_eco` (30 passed) and `SIGNOFF PASS
wdb_meco` (30 passed), with the record check passing on all three. Every
project check passed on the three layouts (scan shift 8 chains of 3,338
flops, 3,346 on the ECO layout), each failing demonstration failed as it
should, and the views of the three revisions passed the LEF, LEF frame,
timing model and pin order checks. Its final netlists, DEFs and routed
databases of all three levels equal R14's, E8's and M3's byte for byte, and
`scripts/gds_layers.py` finds no layer that differs between their GDS files.
R14 was built in this checkout on 7 threads from R11's placement, which had
been made on 8. The clone built every stage from the RTL on 7 threads, and
its placement equals R11's, so R14, E8 and M3 rebuild from one commit. The
lock check reports N/A in the clone, which lies outside the project's
workspace. In this checkout, where it applies, `signoff run --release` gave
`SIGNOFF PASS wdb` (30 passed) on R14, `SIGNOFF PASS wdb_eco` (31 passed) on
E8 and `SIGNOFF PASS wdb_meco` (31 passed) on M3 (signoff 1.6d, on the same
databases as the clone's).

The machine was replaced after release 1.4. `make signoff NUM_CORES=7` in
this checkout rebuilt all three levels from an empty `build/` on 2026-12-27
with release 1.4's flow (later commits change no input of a flow stage):
`SIGNOFF PASS wdb` (30 passed), `SIGNOFF PASS wdb_eco` (31) and `SIGNOFF PASS
wdb_meco` (31), every project check passing, and every figure that
`runs/signoff.csv` records for R14, E8 and M3 equal to the rebuild's to its
recorded digits. `signoff run --release` passed on the rebuilt databases
(30, 31, 31). The old builds were gone, so the comparison is by figures, not
byte for byte (`runs/R14.rst`, Rebuild on a replaced machine).

Release 1.2 is commit `a74be68`, release 1.1 commit `8d12a1e` and release 1.0
commit `b68a74d`, and each stays buildable from its own commit.

In release 1.3, R11 won back the base's setup margin at its cause (`runs/R11.rst`). In R10 the
first round of the routed-layout repair had put a 0.65 ns hold delay cell on
the `rd_ready` input's shared segment, ahead of the readout FIFO's clock-gate
enables, because its setup margin on nominal extraction allowed it; every hold
pass of the flow now first repairs under a setup floor of 0.7 ns, so hold
delay goes on the late registers' branches. The spare flops, which in R10
grew the register tree's sink clusters from 215 to 237 and so gave every
register a sixth buffer level (1.94 mW), are now held out of the tree builder
and clocked per cluster through two buffers from a trunk net. Clock nets get a
repeater from 0.15 ns on global-route parasitics, since sign-off reads them
about 1.6 times as slow. R11 passes sign-off with +0.638 ns of setup slack
(R10 +0.014 ns, R9 +0.606 ns), +0.079 ns of hold and 47.42 mW (R10 47.81 mW),
with the outline, pins, pin order and LEF frame of release 1.2. Its worst
clock-tree slew is 0.253 ns, 3 ps over the aim, at the end of a spare
cluster's tap wire, and its register spread rose to 1.036 ns, because the
counter tree's sample branch still ends as late as in R10 while the mean
arrives 0.14 ns earlier. E7 (disturbance 250 against 300, every spare kept) and M2 (nothing added, moved,
resized or removed; 72 nets rerouted; nine masks) were made on R11 and pass
sign-off. `signoff run --release` gave `SIGNOFF PASS` on all three in this
checkout (30, 31 and 31 passed).

For release 1.3, a fresh clone of commit `cd539f7` ran `make signoff` from an
empty `build/` on 8 threads, started at that commit and not moved, beside two
tree-stage trials on 7 threads (`runs/R12.rst`), in 2 hours 36 minutes
(20:06 to 22:42 UTC on 2026-12-26). It gave `SIGNOFF PASS wdb` (29 passed),
`SIGNOFF PASS wdb_eco` (30 passed) and `SIGNOFF PASS wdb_meco` (30 passed),
with the record check passing on all three; every project check passed on the
three layouts (scan shift 8 chains of 3,338 flops, 3,346 on the ECO layout),
each failing demonstration failed as it should, and the views of the three
revisions passed the LEF, LEF frame, timing model and pin order checks. Its
final netlists, DEFs and routed databases of all three levels equal R11's,
E7's and M2's byte for byte, and `scripts/gds_layers.py` finds no layer that
differs between their GDS files. Unlike R11, which this checkout built from
R10's placement, the clone built every stage from the RTL, so R11, E7 and M2
now rebuild from one commit. The lock check reports N/A in the clone, which
lies outside the project's workspace. In this checkout, where it applies,
`signoff run --release` gave `SIGNOFF PASS wdb` (30 passed) on R11,
`SIGNOFF PASS wdb_eco` (31 passed) on E7 and `SIGNOFF PASS wdb_meco`
(31 passed) on M2 (signoff 1.6d, on the same databases as the clone's).

For release 1.2, a fresh clone ran `make signoff` from an empty `build/` on 8 threads and gave
`SIGNOFF PASS wdb`, `SIGNOFF PASS wdb_eco` and `SIGNOFF PASS wdb_meco`, with
every project check passing on all three layouts, each failing demonstration
failing as it should, and the views of the three revisions passing the LEF,
timing model and pin order checks. Its final netlists, DEFs and routed
databases of all three levels equal R10's, E6's and M1's byte for byte, and
`scripts/gds_layers.py` finds no layer of their GDS files that differs. The
clone was started at commit `890e6b9` and moved forward to `a74be68` in steps
while it ran, each before the first stage that reads a changed file: the
routed-layout repair's SRAM slew rule (`6f9905d`) before the base's repair, the
spare patch's fanout rule (`8cf39a1`) before the metal-only patch, the
floorplan check's used spares (`53582c5`) before the checks on the layouts, and
the records of R10, M1 and E6 (`50af2e9`, `e87c76c`, `a74be68`) before the
sign-off runs that read them. It took 2 hours 24 minutes beside this
checkout's own sign-off runs (`runs/R10.rst`, Release 1.2). The lock check has
nothing to compare in a clone outside the project's workspace and reports N/A
there. In this checkout, where it applies, `signoff run --release` gave
`SIGNOFF PASS wdb` (30 passed) on R10, `SIGNOFF PASS wdb_eco` (31 passed) on E6
and `SIGNOFF PASS wdb_meco` (31 passed) on M1.

Release 1.2 puts 35 spare clusters into the base (702 cells, 10,489 um2, 2.78%
of the placed cell area; `doc/floorplan.rst`, Spare cells), keeps every one of
them through the functional ECO, and uses eleven of them for a third revision
whose only difference is a sticky drop flag in `STATUS` bit 11 (interface
specification, Drop flag). That revision is made from the base's final
database in wires and vias alone: sign-off's `frozen` check with `base_layers`
finds every cell of the base with its master and place, no cell was added,
moved, resized or removed, 78 nets were routed again, and the GDS differs from
the base's on Metal1 to Metal5 and Via1 to Via4 only, nine masks, with the grid
on Metal5, TopVia1 and TopMetal1 unchanged (`runs/R10.rst`, M1). The ECO
revision on the new base adds 248 cells, moves none and resizes two
(250 against the limit of 300) and leaves all 702 spares with their
masters, places and nets (`make eco-spares`).

In release 1.2 the base's sign-off passed, but two figures of release 1.1 were not kept
(`runs/R10.rst`). The worst clock-tree slew at the slow corner is 0.271 ns
against R9's 0.244 ns and the 0.25 ns aim, on a repeated branch of the counter
tree whose detailed route runs longer than its global route. The setup slack
is +0.014 ns against R9's +0.606 ns: a hold repair put a 0.65 ns delay cell
on the `rd_ready` input's shared segment, ahead of the readout FIFO's
clock-gate enables (the first round of the routed-layout repair, as R11's
diagnosis found, not the tree stage as first recorded). Both were found in sign-off after the
release run had started, and no further base run was made.

Release 1.1 puts one root buffer beside each clock pin, so that the chip's
clock driver sees one buffer input: 19 to 21 fF on `core_clk`, against 260 to
316 fF in release 1.0. `reg_clk` keeps 45 to 50 fF (87 to 95 fF in 1.0),
because its pin stands over the mask SRAM and its buffer 362 um away
(`runs/R9.rst`). Clock wires that go round the SRAM columns get repeaters, and
the worst clock-tree slew at the slow corner falls from 0.656 to 0.244 ns.
The hand-off timing models now come per mode, carry the block's derates in
their setup, hold and clock-tree arcs, hold no boundary driver, and are
checked against the routed block at every corner and mode by `make views`
(`doc/integration.rst`, Timing models). The ECO revision runs on R9's layout
with its RTL patch unchanged. Two of its layout scripts were changed for R9
(`flow/eco/apply_patch.tcl` searches the scan enable of a new register at any
distance, and `flow/eco/cone_patch.py` keeps a cell that drives a scan
input), because on R9's layout they stopped or left two scan inputs
undriven. The ECO revision adds 279 cells to the base layout, moves one and resizes
one (281 against the limit of 300).

A fresh clone ran `make signoff` from an empty `build/` on 7 threads, beside
other runs, in 2 hours 11 minutes. It was started at commit `0b5d46f` and
moved to `8d12a1e` 49 minutes in, during the base's routed-layout repair and
before any sign-off, because `8d12a1e` carries E5's renewed record (see
`runs/R9.rst`, E5); the two commits differ only in `runs/signoff.csv`, which
only sign-off reads. Its final netlists, DEFs and routed databases of both
levels equal R9's and E5's byte for byte, and KLayout's layout comparison
found its GDS files identical to theirs. It gave `SIGNOFF PASS wdb` and
`SIGNOFF PASS wdb_eco` with every recorded figure within its tolerance. Every
check of the project passed on both layouts, each failing demonstration
failed as it should, and the views of both revisions were written and passed
the LEF, timing model and pin order checks. The lock check has nothing to
compare in a clone outside the project's workspace and reports N/A there. In
this checkout, where it applies, `signoff run --release` gave `SIGNOFF PASS
wdb` (30 passed) on R9 and `SIGNOFF PASS wdb_eco` (31 passed) on E5.

Release 1.0 (commit `b68a74d`) was built the same way. Its ECO revision adds
266 cells to the base layout and resizes one (267 against the limit of 300),
because its patch is mapped for the fewest cells and takes every net that the
base already carries from the base (`doc/plan.rst`, Physical change). A fresh
clone at commit `b68a74d` ran `make signoff` from an empty `build/` on 7
threads. Its final netlists, DEFs and routed databases of both levels equal
R8's and E4's byte for byte, and KLayout's layout comparison found its GDS
files identical to theirs. It gave `SIGNOFF PASS wdb` and `SIGNOFF PASS
wdb_eco` with every recorded figure within its tolerance. Every check of the
project passed on both layouts, each failing demonstration failed as it
should, and the views of both revisions were written and passed the LEF and
pin order checks. In that clone `signoff run --release` gave `SIGNOFF PASS`
for both levels. The lock check has nothing to compare in a clone outside the
project's workspace and reports N/A there. In this checkout, where it
applies, `signoff run --release` gave `SIGNOFF PASS wdb` (30 passed) and
`SIGNOFF PASS wdb_eco` (31 passed).

## Targets and results

Figures are from sign-off's full runs (extracted parasitics, slow corner at
maximum RC) of R8 and E4 (release 1.0, `build/signoff_r8` and
`build/signoff_eco` of that release), of R9 and E5 (release 1.1), of R10,
E6 and M1 (release 1.2), of R11, E7 and M2 (release 1.3), of R14, E8 and
M3 (release 1.4, commit `92d4118`) and of R15, E9 and M4 (the flow of commit
`8de8682`; `build/signoff_full`, `build/signoff_eco` and `build/signoff_meco`
in this checkout), unless the row names another source. The state column
judges R15, E9 and M4. The recorded figures are in `runs/signoff.csv`, and the runs are
described in [runs/](runs/runs.rst).

| Target | Specification | Base, R8 (1.0) | ECO, E4 (1.0) | Base, R9 (1.1) | ECO, E5 (1.1) | Base, R10 (1.2) | ECO, E6 (1.2) | Metal-only, M1 (1.2) | Base, R11 (1.3) | ECO, E7 (1.3) | Metal-only, M2 (1.3) | Base, R14 (1.4) | ECO, E8 (1.4) | Metal-only, M3 (1.4) | Base, R15 | ECO, E9 | Metal-only, M4 | State |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Core clock 115 MHz, slow corner, 5% OCV, 0.26 ns uncertainty | setup slack >= 0 | +0.673 ns | +0.127 ns | +0.606 ns | +0.190 ns | +0.014 ns | +0.022 ns | +0.015 ns | +0.638 ns | +0.127 ns | +0.638 ns | +0.716 ns | +0.179 ns | +0.716 ns | +0.602 ns | +0.165 ns | +0.603 ns | met |
| Register clock 50 MHz | setup slack >= 0 | met | met | met | met | met | met | met | met | met | met | met | met | met | met | met | met | met |
| Scan shift 25 MHz | setup slack >= 0 | +22.90 ns | +22.81 ns | +26.30 ns | +26.29 ns | +22.00 ns | +22.00 ns | +22.00 ns | +21.46 ns | +21.46 ns | +21.46 ns | +24.18 ns | +24.18 ns | +24.18 ns | +21.99 ns | +21.99 ns | +21.98 ns | met |
| Hold, every corner, both modes, 0.05 ns uncertainty | slack >= 0 | +0.078 ns (fast corner) | +0.080 ns (fast corner) | +0.075 ns (fast corner) | +0.077 ns (fast corner) | +0.072 ns (fast corner) | +0.071 ns (fast corner) | +0.071 ns (fast corner) | +0.079 ns (fast corner) | +0.077 ns (fast corner) | +0.080 ns (fast corner) | +0.086 ns (fast corner) | +0.087 ns (fast corner) | +0.087 ns (fast corner) | +0.073 ns (fast corner) | +0.074 ns (fast corner) | +0.074 ns (fast corner) | met |
| Port budgets (4.8, 3.1, 4.3, 8 ns) | as stated | met, port registers within 0.134 ns of the mean clock arrival | met, within 0.135 ns | met, within 0.172 ns | met, within 0.172 ns | met, within 0.158 ns | met, within 0.155 ns | met, within 0.156 ns | met, within 0.238 ns | met, within 0.238 ns | met, within 0.238 ns | met, within 0.150 ns | met, within 0.150 ns | met, within 0.150 ns | met, within 0.154 ns | met, within 0.154 ns | met, within 0.154 ns | met |
| Capture loop (`make capture-loop`, `make eco-capture-loop`, `make meco-capture-loop`) | base and metal-only 4.75 ns (plan), ECO within the period | 4.40 ns | 7.89 ns against 8.10 ns (period less uncertainty and setup) | 4.46 ns | 7.83 ns against 8.10 ns | 4.56 ns | 7.92 ns against 8.10 ns | 4.57 ns | 4.53 ns | 7.86 ns against 8.10 ns | 4.58 ns | 4.61 ns | 7.79 ns against 8.10 ns | 4.63 ns | 4.53 ns | 7.83 ns against 8.10 ns | 4.53 ns | met |
| Utilization over the notched core | 52% | 51.7% at placement, 54.7% routed (46.8% over the bounding box, as sign-off counts) | 54.8% routed | 51.7% at placement (R8's placement), 54.6% routed | 54.8% routed | 52.1% at placement, spares included, 55.3% routed | 55.4% routed | 55.3% routed (the base's cells) | R10's placement (52.1%), 55.3% routed | 55.4% routed | 55.3% routed (the base's cells) | R11's placement (52.1%), 55.2% routed | 55.3% routed | 55.2% routed (the base's cells) | 52.1% at placement (`make ci` at `68ea2c4`), 55.5% routed | 55.6% routed | 55.5% routed (the base's cells) | met |
| Outline | 2,220 x 1,480 um less the 777 x 592 um notch | 3,285,600 um2 bounding box, goal met | unchanged (`frozen` outline) | goal met | unchanged | goal met | unchanged | unchanged | goal met | unchanged | unchanged | goal met | unchanged | unchanged | goal met | unchanged | unchanged | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as stated | met | met, TopMetal1 unchanged | met | met, TopMetal1 unchanged | met | met, TopMetal1 unchanged | met, TopMetal1 and TopVia1 unchanged, grid against the base's unchanged | met | met, TopMetal1 unchanged | met, TopMetal1 and TopVia1 unchanged, grid against the base's unchanged | met | met, TopMetal1 unchanged | met, TopMetal1 and TopVia1 unchanged, grid against the base's unchanged | met | met, TopMetal1 unchanged | met, TopMetal1 and TopVia1 unchanged, grid against the base's unchanged | met |
| Static IR drop per rail, sustained workload, slow corner | 3% (32.4 mV) | 0.12% (1.33 mV) VDD, 0.10% (1.07 mV) VSS | 0.12% (1.33 mV) VDD, 0.11% (1.15 mV) VSS | 0.14% (1.51 mV) VDD, 0.08% (0.89 mV) VSS | 0.14% (1.51 mV) VDD, 0.08% (0.92 mV) VSS | 0.135% (1.45 mV) VDD, 0.096% (1.04 mV) VSS | 0.135% (1.45 mV) VDD, 0.091% (0.98 mV) VSS | 0.135% (1.45 mV) VDD, 0.096% (1.04 mV) VSS | 0.124% (1.34 mV) VDD, 0.114% (1.23 mV) VSS | 0.124% (1.34 mV) VDD, 0.114% (1.23 mV) VSS | 0.124% (1.34 mV) VDD, 0.114% (1.23 mV) VSS | 0.116% (1.25 mV) VDD, 0.083% (0.89 mV) VSS | 0.116% (1.25 mV) VDD, 0.082% (0.89 mV) VSS | 0.116% (1.25 mV) VDD, 0.083% (0.90 mV) VSS | 0.117% (1.27 mV) VDD, 0.084% (0.90 mV) VSS | 0.117% (1.27 mV) VDD, 0.083% (0.90 mV) VSS | 0.117% (1.27 mV) VDD, 0.084% (0.91 mV) VSS | met |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | met |
| Antenna ratio in the GDS with the SRAMs' own wire and gates (`make antenna-strict`, the project's check) | at most 200 (technology LEF), a diffusion counting from the layer that joins it | not run | not run | not run | not run | not run | not run | not run | not run | not run | not run | 2 nets over: `A_ADDR[4]` 256 and `A_ADDR[5]` 241 on Metal2 (measured outside this checkout) | the same 2 nets | the same 2 nets | no marker | no marker | no marker | met |
| Clock-pin slew at typical | 150 ps | 73.3 ps | 73.3 ps | 56.2 ps | 56.2 ps | 79.0 ps | 79.0 ps | 79.0 ps | 67.3 ps | 67.3 ps | 67.3 ps | 91.0 ps | 91.0 ps | 91.0 ps | 78.6 ps | 78.6 ps | 78.6 ps | met |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no miss | no miss | no miss | no miss | no miss | no miss | no miss | no miss | no miss | no miss | no miss | no miss | no miss | no miss | no miss | no miss | met |
| Clock pin capacitance in the models, slow corner (`make views`) | about 25 fF (our aim, not a specification limit) | `core_clk` 316 fF, `reg_clk` 95 fF | 317 fF, 95 fF | 18.9 fF, 49.7 fF | 18.9 fF, 49.7 fF | 18.9 fF, 49.4 fF | 18.9 fF, 49.4 fF | 18.9 fF, 49.4 fF | 18.9 fF, 49.5 fF | 18.9 fF, 49.5 fF | 18.9 fF, 49.5 fF | 18.9 fF, 49.5 fF | 18.9 fF, 49.5 fF | 18.9 fF, 49.5 fF | 18.9 fF, 49.5 fF | 18.9 fF, 49.5 fF | 18.9 fF, 49.5 fF | `core_clk` met, `reg_clk` not reached |
| Worst clock-tree slew, slow corner (`scripts/clock_report.tcl` on sign-off's parasitics) | under 0.25 ns (our aim) | 0.656 ns | not measured | 0.244 ns | 0.244 ns | 0.271 ns | 0.271 ns | 0.271 ns | 0.253 ns | 0.253 ns | 0.253 ns | 0.226 ns | 0.226 ns | 0.226 ns | 0.224 ns | 0.222 ns | 0.224 ns | met |
| Register clock arrival spread, slow corner (`scripts/clock_report.tcl`, flow extraction) | about 0.4 ns (our aim, not a specification limit) | 0.862 ns (sign-off skew 0.933 ns) | 0.861 ns (sign-off skew 0.932 ns) | 0.805 ns (sign-off skew 0.867 ns) | sign-off skew 0.867 ns | 0.791 ns (sign-off skew 0.866 ns) | sign-off skew 0.861 ns | sign-off skew 0.866 ns | 1.036 ns (sign-off skew 1.122 ns) | sign-off skew 1.120 ns | sign-off skew 1.122 ns | 0.512 ns (sign-off skew 0.522 ns) | 0.511 ns (sign-off skew 0.525 ns) | 0.511 ns (sign-off skew 0.523 ns) | 0.528 ns (sign-off skew 0.545 ns) | 0.527 ns (sign-off skew 0.546 ns) | 0.526 ns (sign-off skew 0.545 ns) | not reached |
| Full scan, eight chains, no domain crossing | every chain shifts | 8 chains, 3,266 flops (`make scan_shift_sim`) | 8 chains, 3,274 flops (`make eco-scan-shift-sim`) | 8 chains, 3,266 flops | 8 chains, 3,274 flops | 8 chains, 3,338 flops with the 72 spare flops | 8 chains, 3,346 flops | 8 chains, 3,338 flops (`make meco-scan-shift-sim`) | 8 chains, 3,338 flops with the 72 spare flops | 8 chains, 3,346 flops | 8 chains, 3,338 flops | 8 chains, 3,338 flops with the 72 spare flops | 8 chains, 3,346 flops | 8 chains, 3,338 flops | 8 chains, 3,338 flops with the 72 spare flops | 8 chains, 3,346 flops | 8 chains, 3,338 flops | met |
| No unknown control output after reset | as stated | 667 cycles, none unknown (`make four-state-final`) | 667 cycles, none unknown (`make eco-four-state`) | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown (`make meco-four-state`) | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown | 667 cycles, none unknown | met |
| Sustained capture interval | at most 1,024 cycles | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 | met |
| Capture flag latency | at most 4 cycles | 4 | 4 (also 4 at a tolerance passed in column 255) | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | met |
| Power, sustained workload, slow corner | recorded | 45.32 mW | 45.39 mW | 45.48 mW | 45.55 mW | 47.81 mW | 47.87 mW | 47.81 mW | 47.42 mW | 47.48 mW | 47.42 mW | 46.76 mW | 46.82 mW | 46.77 mW | 46.88 mW | 46.94 mW | 46.88 mW |  |
| Planned size | about 29,000 cells | 15,586 logic cells in synthesis, buffers and ties aside (IMAGE_ROWS at its maximum of 64); 24,338 placed | 15,497 logic cells in synthesis; 24,559 placed | as R8 (same synthesis and placement) | as E4 in synthesis | 15,586 logic cells in synthesis (as R8); 25,231 placed, 702 of them spares | as E4 in synthesis; 25,448 placed | the base's 25,231 cells; its synthesis, sign-off's reference only, has 16,545 logic cells | 15,586 logic cells in synthesis (as R8); 25,457 placed, 702 of them spares | as E4 in synthesis; 25,662 placed | the base's 25,457 cells | 15,586 logic cells in synthesis (as R8); 25,132 placed, 702 of them spares | as E4 in synthesis; 25,340 placed | the base's 25,132 cells | 15,586 logic cells in synthesis (as R8); 26,482 placed, 702 of them spares and 1,310 SRAM antenna diodes | as E4 in synthesis; 26,700 placed, 1,320 of them SRAM antenna diodes | the base's 26,482 cells | see doc/plan.rst |
| ECO disturbance (`cells_added + cells_moved + cells_resized`) | at most 300 instances | | 267 (266 added, 0 moved, 1 resized; 46 removed) | | 281 (279 added, 1 moved, 1 resized; 44 removed) |  | 250 (248 added, 0 moved, 2 resized; 33 removed) | 0 (none added, moved, resized or removed; 78 nets rerouted) |  | 250 (247 added, 1 moved, 2 resized; 45 removed) | 0 (none added, moved, resized or removed; 72 nets rerouted) |  | 243 (239 added, 1 moved, 3 resized; 33 removed) | 0 (none added, moved, resized or removed; 65 nets rerouted) |  | 248 (241 added, 2 moved, 5 resized; 33 removed) | 0 (none added, moved, resized or removed; 71 nets rerouted) | met |
| ECO port trace at tolerance 0 against the trial RTL | equal, cycle for cycle | | equal over the base's regression (`make eco-trace-compare`) | | equal (RTL patch unchanged, `make ci` at `0b5d46f`) |  | equal (RTL patch unchanged, `make ci` at `8cf39a1`) | equal but for `STATUS` bit 11 against the base RTL (`make meco-trace-compare`) |  | equal (RTL patch unchanged, `make ci` at `aa3a910`) | equal but for `STATUS` bit 11 against the base RTL (`make ci` at `aa3a910`) |  | equal (RTL patch unchanged, `make ci` at `8cda386`) | equal but for `STATUS` bit 11 against the base RTL (`make ci` at `8cda386`) |  | equal (RTL patch unchanged, `make ci` at `68ea2c4`) | equal but for `STATUS` bit 11 against the base RTL (`make ci` at `68ea2c4`) | met |
| Spare cells (floorplan check, `make eco-spares`, `make meco-spares`) | 2 to 3% of the placed cells, none in an SRAM halo or kept channel (our plan) | | | | | 35 clusters, 702 cells, 2.78%, farthest logic cell 252.5 um from a cluster | all 702 kept with master, place and nets | 11 used, the other 691 kept | 35 clusters, 702 cells (R10's placement), each cluster clocked through two buffers from the register tree | all 702 kept with master, place and nets | 11 used, the other 691 kept | 35 clusters, 702 cells (R11's placement), each cluster clocked through two buffers from the register tree | all 702 kept with master, place and nets | 11 used, the other 691 kept | 35 clusters, 702 cells, each cluster clocked through two buffers from the register tree | all 702 kept with master, place and nets | 11 used, the other 691 kept | met |
| GDS layers that differ from the base's (`make meco-masks`) | metal and via layers only | | | | | | | Metal1 to Metal5 and Via1 to Via4 (nine masks) |  |  | Metal1 to Metal5 and Via1 to Via4 (nine masks) |  |  | Metal1 to Metal5 and Via1 to Via4 (nine masks) |  |  | Metal1 to Metal5 and Via1 to Via4 (nine masks) | met |

The register spread after routing is 0.528 ns at the slow corner in R15, 0.512 ns in R14,
1.036 ns in R11, 0.791 ns in R10, 0.805 ns in R9, 0.862 ns in R8 and 1.086 ns
with R6's tree scripts (run R7). In R11 one leaf of the counter tree's sample
branch, six registers south of the record buffer `b_high` hung on a net north
of it, arrived 0.42 ns after the rest of the branch and set the spread
(`runs/R12.rst`). R14's flow hangs such a leaf on a net on its own side of
the SRAM. The first aim of
0.4 ns was not reached in any signed-off run. The `reg_clk` pin capacitance misses the 25 fF aim because the
pin stands over the mask SRAM and its root buffer 362 um away; moving the pin
would change the pin order that the chip holds.

## RTL freeze

The base RTL is frozen at commit `493a919`. Later changes need a reason from a
report, a review finding or a failing test. At the freeze the standard cells
take 282,756 um2 after synthesis and 365,638 um2 after placement (scan
flip-flops, port and repair buffers), beside 1,050,747 um2 of SRAMs. The die
is 2,220 x 1,480 um less a south-west notch of 777 x 592 um, the core is the
die polygon less 10 um (2,740,238 um2 notched), and placement fills it to
51.7% against the 52% target. The 52% target is measured on the placed
database over the notched core, before the clock tree and repair; the routed
figure (54.7% in R8) is given beside it. The ECO revision's RTL is the frozen
RTL with `eco/rtl.patch` applied to a copy under `build/eco/src/`, and the
metal-only revision's the frozen RTL with `meco/rtl.patch` under
`build/meco/src/`. The spare cells of release 1.2 are added by the flow after
global placement and are not in the RTL; with them, placement fills the core
to 52.1% (R10).

## Using the repository

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off, which judges everything it builds), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit (`$PDK_ROOT`),
Yosys with its built-in slang front end, Verilator, Icarus Verilog, OpenSTA and KLayout.
`build/` holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, sign-off's lock, design, bench, coverage and mutant checks, the port-trace comparison with the trial RTL (and its failing demonstration), synthesis through global placement with the placement and floorplan checks and their failing demonstrations, the four-state reset simulation of the synthesized netlist, and sign-off's early run on the placed database. For the ECO revision it adds sign-off's lock, design, bench, coverage and mutant checks on the patched copy, the port-trace comparison at tolerance 0 with its failing demonstration, and sign-off's early run on the ECO's synthesized netlist. For the metal-only revision it adds sign-off's lock, design, bench, coverage and mutant checks on its patched copy, the port-trace comparison against the base RTL, equal but for `STATUS` bit 11, with its failing demonstration, and sign-off's early run on the metal-only revision's synthesized netlist (`make meco-signoff-early`). It also runs the strict antenna check's failing demonstration on its probe layout (`make antenna-strict-fails`). `.ci/run` installs what it needs and calls it. The layout checks run in a make of their own beside up to four of the other checks (`CI_JOBS`, 5 in all), and the trace comparisons keep their benches and traces in `build/trace/cache` under the digest of their inputs, so a side that one comparison has run is read back by the next. In a fresh clone with an empty HOME it passed in 5 minutes 0 seconds at commit `5ef83ca` on an idle machine, in 8 minutes 22 seconds at `d851c4a` beside a 7-thread `make signoff`, in 17 minutes 17 seconds at `68ea2c4` beside three sign-off runs and the views of two revisions, in 6 minutes 57 seconds at `dbcd256` on an idle machine, and in 4 minutes 56 seconds at `6d22c68` on the replaced machine, beside the first stages of a `make signoff NUM_CORES=8`. |
| `make bench` | Builds and runs the testbench runs of the base revision. |
| `make trace-compare` | Compares the port trace of the current RTL with the trial RTL's, cycle for cycle. |
| `make place` | Synthesis, floorplan and placement into `build/flow/`. |
| `make signoff-function` | Sign-off's function checks alone. |
| `make signoff` | The three levels to GDS and sign-off. The base: every stage to GDS (synthesis, floorplan, placement with the spare clusters, clock tree, global route, detailed route, three rounds of repair on the routed layout, fill, finish) and sign-off's whole run. Then, side by side: the base's own checks and views (scan shift simulation, four-state simulations, capture loop, floorplan check on the routed layout, the failing demonstrations of the clock report, the LEF check, the LEF frame comparison, the timing model check, the pin order comparison, and the strict antenna check with its failing demonstration); the ECO revision (`make signoff-eco`: synthesis of the patched RTL, the cone patch and its self-check, the patch on a copy of the base's routed database, two rounds of routed-layout repair, fill and GDS, sign-off's whole run of `wdb_eco`, and the project's checks on the ECO layout: scan shift, four-state reset, capture loop, floorplan and layers, power grid against the base, spares against the base, each with its failing demonstration, and the strict antenna check); and the metal-only revision (`make signoff-meco`: synthesis of its RTL, the spare patch and its self-check, the wires-only route on a copy of the base's final database, GDS, sign-off's whole run of `wdb_meco`, and scan shift, four-state reset, capture loop, floorplan, grid and spares against the base and the GDS layers against the base's, with their failing demonstrations, and the strict antenna check). Then the views of both revisions and the pin order comparison of all three. From an empty `build/` on 7 threads: 72 minutes to the base's GDS (19 of them in the tree stage), 29 for its sign-off, then 28 for the ECO to GDS and 9 for the metal-only revision side by side, 33 and 34 for their sign-offs, and the checks and views, 2 hours 52 minutes in all (release 1.4; R15, E9 and M4 took 2 hours 17 minutes on 8 threads at commit `6d22c68`, on the machine that replaced release 1.4's; release 1.3 took 2 hours 36 minutes on 8 threads, release 1.2 2 hours 24 minutes, release 1.1 2 hours 11 minutes for two levels on 7 threads, and release 1.0 1 hour 46 minutes). |
| `make eco-bench` | The ECO revision's testbench runs on the patched copy (12 runs, the tolerance runs among them). |
| `make eco-trace-compare` | The port trace of the patched RTL at tolerance 0 against the trial RTL's, over the base's runs; `make eco-trace-compare-fails` shows it failing on a copy whose tolerance resets to 1. |
| `make eco-finish` | The ECO revision to GDS from the base's routed database, in saved stages (`eco-synth`, `eco-patch`, `eco-apply`, `eco-route`, `eco-finish`). |
| `make meco-bench` | The metal-only revision's testbench runs on its patched copy (12 runs, `drop_flag` and `drop_flag_race` among them). |
| `make meco-trace-compare` | The port trace of the metal-only RTL against the base RTL's over the base's runs, equal but for bit 11 of `STATUS` reads; `make meco-trace-compare-fails` shows it failing on a copy with the flag in bit 12. |
| `make meco-finish` | The metal-only revision to GDS from the base's final database, in saved stages (`meco-synth`, `meco-patch`, `meco-route`, `meco-finish`); `make meco-masks` lists the GDS layers that differ from the base's. |
| `make views` | The hand-off views of the three revisions in `build/views/wdb/`, `build/views/wdb_eco/` and `build/views/wdb_meco/` (GDS, routed database and DEF, LEF with the outline polygon, Liberty per corner and mode, SPEF per corner, netlist, SDC per mode), the LEF check, the comparison of the LEF's outline and pins with release 1.2's (`doc/lef_frame.txt`) and the timing model check on each; `make views-wdb`, `make views-wdb_eco` or `make views-wdb_meco` makes one. See `doc/integration.rst`. |
| `make antenna-strict` | The strict antenna check of the base's GDS, with the SRAMs' own wire and gates (`scripts/antenna_strict.py`, a run-time copy of the kit's antenna deck in which a diffusion protects a net only from the layer that joins it); `make eco-antenna-strict` and `make meco-antenna-strict` check the two revisions, and `make antenna-strict-fails` shows it marking the unprotected wire of a probe layout. See `doc/floorplan.rst`, Antenna protection. |
| `make pin-order-check` | Compares the pin order of each revision's routed database with `doc/pin_order.csv`, which `make pin-order` regenerates into `build/pin_order/`. |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`) and its floorplan derivation (`floorplan.rst`), the port and register specification (`interface.rst`), the design review (`design_review.rst`), the integration notes (`integration.rst`), the pin order (`pin_order.csv`) and the LEF frame of release 1.2 (`lef_frame.txt`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/`, `tests/` | Python reference model, its tests, generated cases (`tests/cases/`) and the port-trace recorder |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's own floorplan, pin, macro, grid, spare, scan, clock-tree, SRAM antenna diode and routed-layout repair hooks; `flow/eco/` the ECO's cone patch and layout scripts; `flow/meco/` the metal-only revision's spare patch and route |
| `eco/`, `meco/` | The ECO and metal-only revisions as patches of the RTL and testbench, and their make targets |
| `scripts/` | The project's own checks (floorplan and spares, placement, clock report, scan shift, trace comparison, four-state reset, capture loop, LEF, timing model, pin order, spares after a change, GDS layers against the base, strict antenna check with its probe layout) and the view and pin order writers |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Open items

- The register arrival spread is 0.528 ns in R15 (0.512 ns in R14), within
  R10's 0.791 ns but over the first aim of about 0.4 ns. On sign-off's
  parasitics the 24 gated branches' mean arrivals lie up to 0.14 ns after the
  ungated registers' (R15). No run after R14 worked on it, and R15 changed no
  clock-tree input.
- The worst register clock-pin slew at the typical corner is 78.6 ps in R15
  (91.0 ps in R14), within the 150 ps limit but above R11's 67.3 ps. In R14
  two registers of the image banks' pin stage hung on a level-5 trunk net that
  runs 390 um along the south image banks (`runs/R14.rst`); R15's worst pin
  was not traced.
- The `reg_clk` pin capacitance of 45 to 49 fF is above the 25 fF aimed for,
  because the pin stands over the mask SRAM and its root buffer 362 um away.
  Only a pin move, which would change the pin order, would reach the aim.
- The timing models are scalar in the clock slew. A chip-level tool must add
  the block's response to a slower clock edge (up to 146 ps at the slow corner
  for a 0.3 ns edge on R15, R14 and R11, 144 ps in every revision of release
  1.2, 147 ps on R9), and its hold uncertainty must cover up to 38 ps of
  optimism on the longest input nets on R15 (`scan_in[6]`; 22 ps on R14,
  40 ps on R11, 25 ps on R9) (`doc/integration.rst`, Model check, whose
  tables give R14's figures; R15's are in `make views`' model check report).
- The hand-off timing models have been checked against the block in OpenSTA,
  but not read by a chip-level tool.
- The testbench holds `capture_flag` and the readout words to the interface
  specification's exact cycles, but the design only to wider windows at a core
  reset's fall (nothing is checked until 4 `reg_clk` plus 8 `core_clk`
  cycles after it), at the end of initialization (12 cycles), at the end of a
  frame (24 cycles either side), for an access cut by `reg_rst_n` (64 cycles)
  and for `reg_ack` (200 `reg_clk` cycles). The exact cycles that the
  specification gives there (Resets, Readout timing, Handshake) were read in
  the RTL and seen in a simulation of the RTL outside the bench, at 115 and
  50 MHz, which is not in the repository.
- One spare flop (`spare_cluster29_flop1`) took a stronger drive
  (`sg13g2_sdfrbp_2`) in the placement's repair, because it sits on a long scan
  hop. The floorplan check counts and names it.
- Sign-off's `antenna` check is OpenROAD's `check_antennas`, which does not
  count the wire inside an SRAM, so it passed release 1.4's two antenna
  faults. The project's strict check (`make antenna-strict`) stands in for it
  on the GDS; it is not part of sign-off. SRAM pins tied to a constant get no
  diode, since their tie cell's diffusion joins them on Metal1; only the
  strict check's clean result on R15, E9 and M4 supports that.
- Five pins whose diodes legalization puts over 30 um away (the mask SRAM's
  `A_ADDR[0]`, `[3]` and `[6]`, and the inputs of two wire buffers that SRAM
  outputs drive) get another diode in each round of the routed-layout repair,
  which is again legalized that far: 10 of R15's 1,310 diodes (its second and
  third rounds) and 10 of E9's 248 disturbance (its two rounds). Their nearest
  diodes stand 34 to 46 um away in R15.
