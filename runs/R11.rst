R11: the base's setup margin, clock tree and power brought back
================================================================

Release 1.2 shipped R10, the base with 35 spare clusters, which lost three
things that R9 had with the same RTL: setup margin (+0.606 ns in R9, +0.014 ns
in R10), the clock-tree slew aim (0.244 ns in R9, 0.271 ns in R10) and 2.33 mW
of power. Before any run we read R10's and R9's sign-off databases and
parasitics with two scripts of our own. ``scripts/timing_diagnosis.tcl`` lists
the worst setup endpoints with the hold cells on their paths, and every hold
cell by the stage that inserted it. ``scripts/clock_diagnosis.tcl`` splits the
mean register clock arrival by the kind of cell on the path and lists the
slowest register clock pins. The power split is done by
``scripts/power_groups.tcl``. Each reads sign-off's ``layout/final.odb`` and
``parasitics/*.spef`` with the constraints of ``func`` and sign-off's analysis
settings (propagated clocks, on-chip variation, clock-gating and recovery
checks), and each reproduces sign-off's worst slack (R10 +0.014 ns, R9
+0.606 ns).

Diagnosis of R10
----------------

Setup. Five of the 20 worst endpoints at the slow corner are the readout
FIFO's clock-gate enables, all behind one hold cell on ``rd_ready``:

.. code-block:: text

   rank endpoint                                          startpoint     slack  hold cells on the path
   1    u_readout.fifo_entry[0].u_entry_gate.u_cell/GATE  rd_ready       0.014  hold12168 0.615 on net4748 from input4749, 2 loads
   2    u_readout.fifo_entry[4].u_entry_gate.u_cell/GATE  rd_ready       0.079  hold12168 0.615 on net4748 from input4749, 2 loads
   3    u_readout.fifo_entry[1].u_entry_gate.u_cell/GATE  rd_ready       0.086  hold12168 0.615 on net4748 from input4749, 2 loads
   4    u_readout.fifo_entry[3].u_entry_gate.u_cell/GATE  rd_ready       0.207  hold12168 0.615 on net4748 from input4749, 2 loads
   5    u_readout.fifo_entry[2].u_entry_gate.u_cell/GATE  rd_ready       0.229  hold12168 0.615 on net4748 from input4749, 2 loads
   6    u_capture_input.u_s1_clock_gate.u_cell/GATE       sample_valid   0.664  none
   7    u_readout.credit[3]$_DFF_PN0_/D                   rd_ready       0.779  hold11902 0.620 on net4748 from input4749, 2 loads
   8    u_density_accumulator.lanes[1].sum_register[25]$_SDFF_PP1_/D     0.821  none

The other endpoints down to rank 20 have no hold cell and at least 0.82 ns.
``hold12168`` was not put in by the tree stage, as release 1.2's records
said, but by the first round of the routed-layout repair
(``flow/route_eco.tcl``): it is absent from ``5_2_route_pre_eco.odb`` and
present in ``5_2_route_eco1.odb``. That repair found 532 hold misses after
routing, almost all in the counter tree's ``row_offset`` and ``row_group``
registers, whose sample branch arrives later on the routed wires than on the
tree stage's estimates. Its hold pass walks each failing path from the start
and delays the first driver whose failing loads still have setup slack above
its margin, here 0.2 ns on nominal extraction. The first such driver was
``rd_ready``'s input buffer, whose branch into ``_21757_`` feeds both the late
registers and the FIFO's clock-gate enables, which are clocked 1.1 ns before
the mean. Sign-off reads the slow corner at maximum RC, so 0.2 ns there became
0.014 ns.

.. code-block:: text

   hold cells (name hold*), setup floor 0.5 ns at the slow corner
   stage          count   delay ns   area um2  setup through < floor of them shared
   tree             567     375.23     9258.9                      0            0
   global_route      95      63.13     1544.1                      0            0
   routed           447     309.76     7299.3                      1            1
   all             1109     748.13    18102.3                      1            1

   R9:
   tree             729     478.73    11897.0                      0            0
   global_route      25      17.29      408.2                      0            0
   routed           246     168.73     4017.1                      0            0
   all             1000     664.75    16322.3                      0            0

The delay column sums each cell's slower arc at the slow corner. One hold cell
of R10 has setup slack under 0.5 ns through it, and it sits on a segment that
17 endpoints share. R10 has 109 more hold cells than R9 (1,780 um2 more),
and the routed-layout repair inserted 447 of them against R9's 246.

Clock arrival. The register tree's sink region grew when the spare flops
joined it as sinks, since they sit at the far ends of the free rows:

.. code-block:: text

                                    R9                    R10
   core_clk_regs sinks              960                   1030
   sinks after clustering           215                   237
   normalized sink region           89.9 x 61.5           113.8 x 69.5   (units of 18.9 um)

The tree builder then added a buffer level for every register. Split by the
cells on each register's clock path (sign-off's parasitics, slow corner,
rising edge; clock gates included as clocked cells):

.. code-block:: text

   part        R9 cells  R9 ns    R10 cells  R10 ns   difference ns
   root          1.00    0.127      1.00     0.129      +0.002
   repeater      1.86    0.260      1.43     0.244      -0.016
   balance       3.14    0.424      2.63     0.490      +0.066
   gate          0.69    0.148      0.68     0.144      -0.004
   trunk         9.53    1.150     10.50     1.294      +0.144
   leaf          1.17    0.162      1.17     0.155      -0.007
   wire                  0.274               0.317      +0.043
   mean arrival          2.548               2.773      +0.225

One more trunk level (+0.144 ns), more balancing delay (+0.066 ns) and longer
trunk wires (+0.043 ns) make up the 0.23 ns. In R10 the gated branches also
arrive 0.21 ns before the ungated registers (R9: 0.20 ns after), which is
what made the FIFO's clock-gate enables setup-critical.

Clock-pin slew. Sign-off's clock slew figure (at most 150 ps at the typical
corner) is the worst register clock pin. In R9 it was a counter-tree register
on a leaf (56.1 ps). In R10 it is ``u_density_accumulator.pin_address[4]``,
one of four registers that the tree builder hung straight on the new sixth
trunk level, ``clknet_6_45_0_core_clk_regs``, 551 um of routed wire (79.0 ps).
The mean over all register clock pins is unchanged (22.9 ps against 23.0 ps).

The 0.271 ns net. ``clkbuf_repeat_1110620`` was inserted in the second round
of the repeater pass on the counter tree's ``clknet_3_6_0`` sample net. It was
placed at (378, 936) um, next to its only load, so its input net kept the
whole run from the driver at (1,290, 958) um. On the global route the pass then
read 0.172 ns there, under its bar of 0.18 ns. The global route is a straight
Metal5 run of 893 um plus short branches to the other leaves; the detailed
route is 1,193 um (1,035 um on Metal5, 147 um on Metal4), so the detour adds
little. The difference is the estimate: global-route parasitics read 0.172 ns
where sign-off's extraction at maximum RC reads 0.271 ns on the same net,
1.58 times as much.

Power. ``scripts/power_groups.py`` regroups sign-off's per-instance power of
the sustained workload and reproduces its totals. It finds the clock-pin part
of the registers' internal power by a second power run in the same session
with every register pin other than ``CLK`` held at zero toggles:

.. code-block:: text

   group                      R9 mW    R10 mW     diff   R9 count  R10 count
   clock root buffers         0.044     0.047   +0.003          2          2
   clock tree buffers        12.121    14.128   +2.007       1464       1549
   clock repeaters            0.291     0.248   -0.043         12         11
   clock gates                0.073     0.074   +0.000         25         25
   register clock pins        6.064     6.064   +0.000       3266       3266
   spare flop clock pins      0.000     0.282   +0.282          0         72
   registers, data part       3.115     3.085   -0.030       3266       3266
   spare flops, data part     0.000     0.004   +0.004          0         72
   spare logic                0.000     0.000   +0.000          0        630
   hold cells                 0.384     0.496   +0.112       1000       1109
   other logic                2.355     2.348   -0.008      18402      18567
   SRAMs                     21.030    21.034   +0.004         10         10
   total                     45.477    47.810   +2.333

   clock wire capacitance, pF                25.24     30.16     +4.92

The spares' own cost is 0.29 mW, almost all of it the clock pins of the 72
spare flops. Nearly all the rest is the ungated register tree, which grew from
277 to 361 cells and from 5.38 to 7.26 mW: the sixth level of 64 ``buf_16``
costs 1.94 mW on its own, and 20 new leaf buffers drive spare flops alone. The
tree cells that serve only spare flops cost 0.445 mW; shared by clock-pin
capacitance the tree's share of the spares is 0.904 mW. So the spares cost
between 0.73 and 1.19 mW, and the other 1.1 to 1.6 mW is the rest of the
extra level that every register pays for. The SRAM clock delay chains grew
from 28 to 42 cells (+0.154 mW) because the registers arrive later, and the
109 extra hold cells take 0.112 mW. OpenSTA adds the clock pin's unconditional
internal-power table to the matching conditional one, so its clock-pin figures
are about twice the Liberty table's (3.52 mW for the registers); both runs are
read the same way.

The fix
-------

Three changes follow from the diagnosis, and R11 carries all of them.

Hold repair under a setup floor. Every hold pass of the flow, after the tree
(``flow/post_cts.tcl``), at global route (``flow/pre_global_route.tcl``, which
replaces the stage's stock repair by setup repair and the same two hold
passes) and on the routed layout (``flow/route_eco.tcl``), first repairs hold
with a setup margin of 0.7 ns, 0.2 ns above the 0.5 ns aim at sign-off. A
hold-failing path then gets its delay on the first driver whose failing loads
keep 0.7 ns of setup, which is the branch of the late registers and not a
segment that a clock-gate enable shares. A second pass at the old margins
mends only what the first could not.

Clock repeaters judged against sign-off. The repeater pass inserts a repeater
on each clock net whose slew on global-route parasitics exceeds 0.15 ns
(formerly 0.18 ns), because sign-off's extraction reads such nets about 1.58
times as slow, and it runs up to eight rounds. A net routed shorter than 300 um
is slow because of its driver, a clock gate's output, and gets no repeater.

Spare flops off the tree builder. ``flow/clock_tree.tcl`` disconnects the 72
spare flops before the tree is built, so the register tree has R9's 960 sinks
and five levels. After the tree, ``flow/post_cts.tcl`` gives each cluster's
flops one ``buf_2`` beside them, fed through a ``buf_4`` placed at the nearest
pin of a trunk net of the register tree (one that drives only buffers) with
fewer than eight loads. The distance counts the detour round any SRAM between them. The
``buf_4`` keeps the wire to a remote cluster off the register tree, and the
balance step treats the spare flops as any other group. The flops stay on the
ungated ``core_clk`` (``reg_clk`` in cluster 00), as R14 requires.

Trials judged at the tree stage
-------------------------------

Each trial ran from R10's placement, which the spare step leaves unchanged,
on 8 threads, and was stopped or kept on the repeater pass's own report
(``4_clock_repeaters.rpt``) and the tree builder's log.

T1 hung each spare flop straight on the nearest leaf of its clock with fewer
than six loads. Remote clusters then had leaf wires of up to 1.15 mm, and
across the SRAM columns the global router took up to 3.2 mm for them. The
repeater pass added 41 to 45 repeaters in five rounds without converging
(worst 0.426 ns and 1.367 ns in two versions), and the balance step of the
first was still running 13 minutes later, where R10's whole tree stage took 9.
Both were stopped at the tree stage.

T2 kept the spares in the tree and only dropped ``-balance_levels``. The tree
builder made the same register tree (361 buffers, 13 to 14 on each path), so the
extra level does not come from level balancing but from the sink count; it was
stopped after the tree builder.

B kept the spares in the tree, with the hold floor and the repeater bar of
0.15 ns. Its repeater pass converged in five rounds at 0.144 ns with 16
repeaters, but balancing then raised 32 groups with 42 cells (R10: 3 groups,
10 cells), on top of R10's sixth level. It was stopped during detailed routing
once T3 showed the five-level tree, because its power could only be above
R10's. Its routed layout then served to try the repair changes: its
routed-layout repair stopped on ``RSZ-0074`` in the first hold pass and, with
the parasitics source reset, in the second round's setup repair, and ran its
three rounds once setup repair no longer rebuffered (``9486752``).

T3 clocked each cluster's buf_2 straight from the nearest register-tree net
that drives leaf buffers. The register tree had 277 buffers and 10 to 11 on
each path, as in R9, but the wires to remote clusters now hung on those nets:
the repeater pass put 37 repeaters on them in five rounds and still ended at
0.166 ns, and the leaves behind the repeaters arrived late enough to lift the
balance step's 99th percentile, so that it raised more than 180 groups of
registers by about 0.3 ns with three cells each. It was stopped during the
balance step.

T4 added the ``buf_4`` at the tap and left the spare flops out of the balance.
The repeater pass converged in seven rounds at 0.148 ns with 35 repeaters, and
balancing raised 78 groups with 171 cells. The clock report then failed the
leaf fanout on ``clknet_5_29_0_core_clk_regs`` with 14 loads, because several
clusters had chosen the same tap net, and the spare flops, not raised, arrived
up to 0.34 ns before the mean (core clock spread 0.814 ns on the estimates).
R11 takes T4 with both mended: a tap net takes taps only while it has fewer
than eight loads, and the spare flops are balanced with the rest. Limited to
the nets that drive leaves, with fewer than seven loads, the tap search first
found no net for cluster 16, so every trunk net of the register tree is a
candidate.

R11
---

R11 is the base built with the flow of commit ``9486752`` from R10's
placement, which none of the changes touches (its stamps are content hashes
and did not move), on 8 threads. The tree stage took six rounds and 32
repeaters to reach 0.147 ns on global-route parasitics, and balancing raised
81 groups with 181 cells. The hold passes inserted 665 cells after the tree,
50 at global route and 401 on the routed layout. In every stage the first
pass, under the setup floor, mended every hold miss, and the fallback pass
found none left (``RSZ-0033``). Sign-off
(``signoff run signoff/wdb.toml --record``) gave:

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4.6573e+05 wire_length_um=1.9966e+06 power_mw=47.419 period_ns=8.695
            setup_slack_ns=0.63766 hold_slack_ns=0.078968 ...

The worst setup endpoints no longer pass a hold cell (``scripts/timing_diagnosis.tcl``
on R11's sign-off database):

.. code-block:: text

   rank endpoint                                          startpoint     slack  hold cells on the path
   1    u_capture_input.u_s1_clock_gate.u_cell/GATE       sample_valid   0.638  none
   2    u_readout.fifo_entry[0].u_entry_gate.u_cell/GATE  rd_ready       0.757  none
   3    u_readout.fifo_entry[4].u_entry_gate.u_cell/GATE  rd_ready       0.785  none

   stage          count   delay ns   area um2  setup through < floor of them shared
   tree             665     436.37    10851.9                      0            0
   global_route      50      34.99      816.5                      0            0
   routed           401     270.41     6548.2                      0            0
   all             1116     741.77    18216.6                      0            0

.. list-table:: R11 against R9 and R10 (sign-off's full runs, slow corner at maximum RC, hold at the fast corner)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R9
     - R10
     - R11
   * - Setup slack, ``func``
     - +0.606 ns
     - +0.014 ns
     - +0.638 ns
   * - Hold slack
     - +0.075 ns
     - +0.072 ns
     - +0.079 ns
   * - Worst clock-tree slew, sign-off's parasitics
     - 0.244 ns
     - 0.271 ns
     - 0.253 ns
   * - Register clock-pin slew, typical corner (sign-off)
     - 56.2 ps
     - 79.0 ps
     - 67.3 ps
   * - Mean register clock arrival, sign-off
     - 2.554 ns
     - 2.779 ns
     - 2.641 ns
   * - Register spread, flow extraction (sign-off skew)
     - 0.805 ns (0.867 ns)
     - 0.791 ns (0.866 ns)
     - 1.036 ns (1.122 ns)
   * - Register-tree buffers from the tree builder, buffers on a path
     - 277, 10 to 11
     - 361, 13 to 14
     - 277, 10 to 11
   * - Clock repeaters, balance groups and cells
     - 12; 13 and 18
     - 11; 3 and 10
     - 32; 81 and 181
   * - Hold cells (tree, global route, routed layout)
     - 1,000 (729, 25, 246)
     - 1,109 (567, 95, 447)
     - 1,116 (665, 50, 401)
   * - Power, sustained workload
     - 45.48 mW
     - 47.81 mW
     - 47.42 mW
   * - Standard-cell area
     - 446,691 um2
     - 464,637 um2
     - 465,731 um2
   * - Utilization over the notched core, placed (routed)
     - 51.7% (54.6%)
     - 52.1% (55.3%)
     - R10's placement (55.3%)
   * - Static IR drop, worst rail
     - 0.14%
     - 0.135% (1.45 mV)
     - 0.124% (1.34 mV)
   * - Capture loop against 4.75 ns
     - 4.46 ns
     - 4.56 ns
     - 4.53 ns
   * - ``core_clk`` and ``reg_clk`` pin capacitance, slow model
     - 18.9 fF, 49.7 fF
     - 18.9 fF, 49.4 fF
     - 18.9 fF, 49.5 fF

Power by group (``scripts/power_groups.py``):

.. code-block:: text

   group                      R9 mW    R10 mW    R11 mW   R11 count
   clock tree buffers        12.121    14.128    13.249        1710
   clock repeaters            0.291     0.248     0.731          32
   spare flop clock pins      0.000     0.282     0.280          72
   hold cells                 0.384     0.496     0.419        1116
   other logic                2.355     2.348     2.420
   total                     45.477    47.810    47.419
   tree cells for spares only 0.000     0.445     0.758         132

R11 takes 0.39 mW less than R10 and 1.94 mW more than R9. Of the difference
from R9 the spares cost 1.04 mW: their flops' clock pins (0.28 mW) and the 132
tree cells that clock only spare flops (0.76 mW, the taps, the cluster buffers
and their balance cells and repeaters, on 2.0 pF of wire). The other 0.90 mW
is the 20 more repeaters of the lower bar (+0.44 mW) and the balance cells
that the five-level tree needed against the sample branch. The sixth level
of R10 (1.94 mW) is gone.

Two figures were not reached. The worst clock-tree slew is 0.253 ns, 3 ps over
the 0.25 ns aim, on the input of ``clkbuf_spare_cluster12_core_clk10641``, the
``buf_2`` of spare cluster 12 at the end of its tap wire (0.234 ns on the
flow's extraction, where the worst was a repeater input). The repeater pass
read that wire under its bar of 0.15 ns on global-route parasitics, so a
``buf_8`` tap, or a repeater bar for spare wires of their own, would take it
under the aim. The register spread rose to 1.036 ns (1.122 ns sign-off skew)
from R10's 0.791 ns: with the five-level tree the mean arrival is 0.14 ns
earlier, but the counter tree's sample branch, whose detailed routes run
longer than their global routes, still ends at 3.40 ns (3.33 ns in R10), and
the balance step, which judges on global-route estimates, cannot see that.
Timing closes over both, and sign-off passes. No fourth base run was made.

M2: the metal-only revision on R11
----------------------------------

M2 is the metal-only revision of ``meco/rtl.patch``, unchanged, on R11's final
database, with ``flow/meco/spare_patch.py`` and ``flow/meco/route.tcl``
unchanged since M1. The patch took the same eleven spares as on R10, ten in
cluster 00 and the NOR2, AOI21 and inverter of the read path in cluster 33.
R11 forced no change to its scripts. The flag flop ``spare_cluster00_flop0`` is
now clocked through its cluster's two buffers, and the patch again puts the
cluster's delay cell on its D input, as on M1.

.. code-block:: text

   MECO patch self-check: the flag's next state and read data bit 11 equal the new netlist
   MECO flag register: spare_cluster00_flop0, 49 um from u_register_file.access_read_data[11]$_SDFF_PP0_
   MECO spares used: 11
   MECO nets to route: 26
   MECO antenna rounds with spare diodes: 0
   SIGNOFF PASS wdb_meco: 30 passed; not applicable: rebuilt, levels, faults, record
   MASKS 9: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

.. list-table:: M2 against M1
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - M1 (on R10)
     - M2 (on R11)
   * - Cells added, moved, resized, removed (sign-off's ``frozen``)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's figure; 26 nets touched by the patch)
     - 78
     - 72
   * - Flag flop D, setup and hold (sign-off's parasitics, ``func``)
     - +4.655 ns, +0.347 ns
     - +4.721 ns, +0.426 ns
   * - Read data bit 11 flop D, setup and hold
     - +1.437 ns, +0.250 ns
     - +1.191 ns, +0.227 ns
   * - Setup, hold slack of the block
     - +0.015 ns, +0.071 ns
     - +0.638 ns, +0.080 ns
   * - Capture loop against 4.75 ns
     - 4.567 ns
     - 4.577 ns
   * - GDS layers that differ from the base's GDS
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4; TopVia1 and TopMetal1 held

The setup slack of each new path is read at the slow corner and its hold at
the fast corner, with sign-off's extracted parasitics and the ``func``
constraints. Every check of the metal-only revision passed on M2: the patch
self-check and its failing demonstration, scan shift (8 chains, 3,338 flops),
four-state reset, capture loop, floorplan, grid against the base, GDS layers
with their failing demonstration, and the spares against the base (11 used,
none missing, moved or with another master).

E7: the functional ECO on R11
-----------------------------

E7 is the ECO revision's patch of ``eco/rtl.patch``, unchanged, on R11's
routed database. The cone patch copied 219 cells and 8 registers, rewired 14
inputs and removed 45 base cells (33 on R10), all outside the spares. Its first
layout run, with the routed-layout repair's base settings, failed sign-off's
``slack`` by 15 ps:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.014674 ns (at least 0), u_envelope_compare.compare_mask[10]$_DFF_P_/Q
        to u_capture_control.buffer_state_a[1]$_DFFE_PN0P_/D; 2 of 7321 endpoints miss, by 0.02275 ns in all

That is the ECO's capture loop, which the repair's second round had read at
+0.292 ns on its nominal extraction, over the 0.2 ns setup margin, so it left
it alone. Its long wires read about 0.3 ns slower at sign-off's maximum RC,
and the repair no longer rebuffers (9486752). ``flow/eco.mk`` now gives the ECO
revision's repair a setup margin of 0.45 ns and counts itself among the
repair's inputs (``1d69b06``). The second run resized 4 cells in the first
round and left the worst path at +0.415 ns on nominal extraction, and sign-off
(``signoff run signoff/wdb_eco.toml --record``) passed:

.. code-block:: text

   SIGNOFF PASS wdb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   capture loop arrival 7.857 ns at the register input, budget 8.10 ns, margin 0.243 ns
   SPARE CHECK PASSED   (702 spares with master, place, orientation, status and nets)

.. list-table:: E7 against E6
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - E6 (on R10)
     - E7 (on R11)
   * - Disturbance (added, moved, resized; removed)
     - 250 (248, 0, 2; 33)
     - 250 (247, 1, 2; 45)
   * - Setup slack, ``func``
     - +0.022 ns
     - +0.127 ns
   * - Hold slack
     - +0.071 ns
     - +0.077 ns
   * - Capture loop against 8.10 ns
     - 7.924 ns
     - 7.857 ns
   * - Standard-cell area
     - 467,469 um2
     - 468,373 um2
   * - Power
     - 47.87 mW
     - 47.48 mW
   * - Scan chains
     - 8, 3,346 flops
     - 8, 3,346 flops
   * - Spares of the base kept
     - 702 of 702
     - 702 of 702

E7's worst setup path is its capture loop into ``buffer_state_a``. Every ECO
check passed on E7's layout: the patch self-check's failing demonstration, scan
shift, four-state reset, capture loop, floorplan, grid against the base with
its failing demonstration, and the spares against the base with theirs.

Views and release bars
----------------------

``make views`` wrote the views of R11, E7 and M2, and each passed the LEF
check, the comparison of its LEF frame with release 1.2's
(``doc/lef_frame.txt``: 298 pins, 345 pin shapes and the outline), the model
check at every corner and mode, and the pin order comparison. After the
records were written, ``signoff run --release`` gave ``SIGNOFF PASS wdb`` (30
passed) on R11, ``SIGNOFF PASS wdb_eco`` (31 passed) on E7 and
``SIGNOFF PASS wdb_meco`` (31 passed) on M2.

Release 1.3
-----------

Release 1.3 is commit ``cd539f7``, which holds R11's flow, E7's ECO scripts,
M2's spare patch and the three levels' records in ``runs/signoff.csv``. A
fresh clone of that commit ran ``make signoff NUM_CORES=8`` from an empty
``build/``, started at the commit and not moved, beside the tree-stage trials
of ``runs/R12.rst`` on 7 threads:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step (UTC, 2026-12-26)
     - Done at
   * - start
     - 20:06
   * - placement
     - 20:10
   * - tree stage
     - 20:35
   * - base to GDS, and its sign-off
     - 21:17 and 21:44
   * - metal-only revision to GDS, and its sign-off
     - 21:51 and 22:19
   * - ECO revision to GDS, and its sign-off
     - 22:07 and 22:33
   * - checks and views of the three revisions
     - 22:42, 2 hours 36 minutes in all

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS wdb_meco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS wdb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN SHIFT PASSED: 8 chains, 3338 flops          (base and metal-only; 3346 flops on the ECO layout)
   LEF FRAME CHECK PASSED                           (each of the three views)
   MODEL CHECK PASSED                               (each of the three views)
   PIN ORDER CHECK PASSED                           (each of the three views)

The record check passed in each of the three runs. Every project check passed
on the three layouts and each failing demonstration failed as it should. The
clone's final netlists, DEFs and routed databases of the three levels equal
R11's, E7's and M2's byte for byte (``cmp``), and ``scripts/gds_layers.py``
finds no layer that differs between their GDS files (``LAYERS 0``, for each
level). The clone built every stage from the RTL, where R11 in this checkout
had started from R10's placement, so its equal databases also show that R11's
placement is the one that the flow makes from an empty ``build/``. The lock
check reports N/A in the clone, which lies outside the project's workspace.
The ``--release`` runs above were made in this checkout on the same databases
with the same version of ``signoff`` (1.6d).

The two clock-tree figures that R11 missed are worked on in ``runs/R12.rst``;
release 1.3 carries them as open items.
