R14, E8 and M3: release 1.4
===========================

Release 1.4 takes the trial base R14 of ``runs/R12.rst`` into the flow and
makes the two revisions on it. The flow change (``8cda386``) is the one that
``runs/R12/flow.patch`` recorded against release 1.3, applied unchanged:
per-layer wire values fitted to the flow's extraction, clock buffers moved
off wires across an SRAM, ``buf_8`` spare taps and ``buf_16`` SRAM taps, a
repeater bar of 0.15 ns and a routed-layout repair that sizes up to 0.65 ns of
setup margin. R14's figures and their causes are in ``runs/R12.rst``; this
record adds the split of its power, the trace of its typical clock-pin slew,
the ECO revision E8, the metal-only revision M3 and the release run.

R14 was built on 7 threads from R11's placement, which this checkout had made
on 8. Placement does not depend on the thread count here: synthesis,
floorplan and placement of commit ``8cda386`` on 7 threads gave a
``3_place.odb`` equal to R11's byte for byte (``cmp``). E8 and M3 were
therefore made on 7 threads too, and the release clone runs on 7, so that
every stage after placement repeats at the thread count that made R14.

Power of R14 by group
---------------------

``scripts/power_groups.py`` was run on the sign-off folders of R9, R10, R11
and R14 and reproduces each total:

.. code-block:: text

   group                      R9 mW    R10 mW    R11 mW    R14 mW   R14 count
   clock root buffers         0.044     0.047     0.047     0.042           2
   clock tree buffers        12.121    14.128    13.249    13.086        1607
   clock repeaters            0.291     0.248     0.731     0.392          16
   clock gates                0.073     0.074     0.073     0.073          25
   register clock pins        6.064     6.064     6.057     6.062        3266
   spare flop clock pins      0.000     0.282     0.280     0.280          72
   registers, data part       3.115     3.085     3.105     3.113        3266
   spare flops, data part     0.000     0.004     0.004     0.004          72
   hold cells                 0.384     0.496     0.419     0.321         957
   other logic                2.355     2.348     2.420     2.359
   SRAMs                     21.030    21.034    21.033    21.033          10
   total                     45.477    47.810    47.419    46.764
   tree cells for spares only 0.000     0.445     0.758     0.737          97
   clock wire capacitance, pF 25.24     30.16     29.62     27.33

R14 takes 1.05 mW less than R10 and 1.29 mW more than R9. Of the difference
from R9 the spares cost 1.02 mW: their flops' clock pins (0.28 mW), the 97
tree cells that clock only spare flops (0.74 mW) and their data part. The
other 0.27 mW is the rest of the tree, which with its repeaters takes
0.33 mW more than R9's, less 0.06 mW of hold cells. Against R11 the 16
repeaters that the lower bar no longer needs give back 0.34 mW, and the tree
carries 2.3 pF less wire, since the buffers that drove wires across an SRAM
now stand beside their loads.

Register clock-pin slew at the typical corner
---------------------------------------------

Sign-off's worst register clock-pin slew at the typical corner rose from
67.3 ps in R11 to 91.0 ps in R14 (limit 150 ps), at
``u_density_accumulator.pin_address[18]``. The net was first read on R14's
slow-corner SPEF with the typical Liberty files, since that sign-off folder
kept no typical SPEF, which gives 96.2 ps at that pin:

.. code-block:: text

   clknet_5_21_0_core_clk_regs, driven by clkbuf_5_21_0_core_clk_regs (buf_16) at (1373, 293) um
     load  clkbuf_leaf_186_core_clk_regs   buf_16         (1372, 331)   63.4 ps
     load  pin_write[3]                    sdfrbpq_1      (1472, 270)   83.4 ps
     load  pin_address[18]                 sdfrbpq_1      (1543, 232)   96.2 ps
     load  clkbuf_leaf_182_core_clk_regs   buf_16         (1600, 266)  105.7 ps
     load  clkbuf_leaf_179_core_clk_regs   buf_16         (1763, 236)  121.1 ps

   R11: pin_address[18] and pin_write[3] on net10789, driven by clock_balance_7810790 (buf_4)
     at (1462, 270) um behind a second balance cell, 48.5 ps

Two registers of the image banks' pin stage hang directly on a level-5 net of
the register tree, whose wire runs 390 um east along the south image banks to
four leaf buffers. In R11 the balance step found them early and put them
behind two ``buf_4`` balance cells of their own, which drove a short net. With
the fitted layer values the same trunk reads slower on global-route
parasitics, the two registers are no longer early enough to be balanced, and
so they see the trunk wire's slew. The same holds for ``pin_address[5]`` on
``clknet_5_23_0`` (80.0 ps). The mean over all 3,363 clock pins is 24.3 ps
in R14 against 24.6 ps in R11, and every pin stays within the limit, so the
flow was not changed for it. On the typical SPEF of the rebuild below, whose
figures equal R14's, the same net gives 90.96 ps at ``pin_address[18]``,
sign-off's figure, and 78.9 ps at ``pin_write[3]``, and its four leaf buffers
to the east see 100 to 115 ps (OpenROAD, the rebuild's sign-off layout and
parasitics with the typical Liberty files).

E8: the functional ECO on R14
-----------------------------

E8 is the ECO revision's patch of ``eco/rtl.patch``, unchanged, on R14's
routed database, with the ECO scripts unchanged since E7 (``1d69b06``). R14
forced no change to them. The cone patch copied 219 cells and 8 registers,
rewired 14 inputs and removed 33 base cells, all outside the spares. The
routed-layout repair's second round read the worst path at +0.469 ns on
nominal extraction, over the ECO revision's setup margin of 0.45 ns, and
changed nothing. Sign-off (``signoff run signoff/wdb_eco.toml --record``):

.. code-block:: text

   SIGNOFF PASS wdb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C: 0.17867 ns, u_envelope_compare.compare_mask[10]$_DFF_P_/Q
        to u_capture_control.buffer_state_a[1]$_DFFE_PN0P_/D
   figures: cells_added=239 cells_moved=1 cells_resized=3 cells_removed=33 disturbance=243

.. list-table:: E8 against E7 (sign-off's full runs)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - E7 (on R11)
     - E8 (on R14)
   * - Disturbance (added, moved, resized; removed)
     - 250 (247, 1, 2; 45)
     - 243 (239, 1, 3; 33)
   * - Setup slack, ``func``
     - +0.127 ns
     - +0.179 ns
   * - Hold slack (fast corner)
     - +0.077 ns
     - +0.087 ns
   * - Worst clock-tree slew, sign-off's parasitics
     - 0.253 ns
     - 0.226 ns
   * - Sign-off skew, ``core_clk``
     - 1.120 ns
     - 0.525 ns
   * - Standard-cell area
     - 468,373 um2
     - 463,733 um2
   * - Power
     - 47.48 mW
     - 46.82 mW

E8's worst setup path is again the ECO's capture loop into
``buffer_state_a``, as in E7. The capture loop against 8.10 ns, scan shift,
four-state reset, floorplan, grid and spare checks ran in the release run
below.

M3: the metal-only revision on R14
----------------------------------

M3 is the metal-only revision of ``meco/rtl.patch``, unchanged, on R14's
final database, with ``flow/meco/spare_patch.py`` and ``flow/meco/route.tcl``
unchanged since M1. The patch took the same eleven spares as on R10 and R11,
ten in cluster 00 and the NOR2, AOI21 and inverter of the read path in
cluster 33, and routed 26 nets:

.. code-block:: text

   MECO flag register: spare_cluster00_flop0, 49 um from u_register_file.access_read_data[11]$_SDFF_PP0_
   MECO spares used: 11
   MECO nets to route: 26
   MECO antenna rounds with spare diodes: 0
   SIGNOFF PASS wdb_meco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: cells_added=0 cells_moved=0 cells_resized=0 cells_removed=0 nets_rerouted=65

.. list-table:: M3 against M2
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - M2 (on R11)
     - M3 (on R14)
   * - Cells added, moved, resized, removed (sign-off's ``frozen``)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's figure; 26 nets touched by the patch)
     - 72
     - 65
   * - Flag flop D, setup and hold (sign-off's parasitics, ``func``)
     - +4.721 ns, +0.426 ns
     - +4.698 ns, +0.498 ns
   * - Read data bit 11 flop D, setup and hold
     - +1.191 ns, +0.227 ns
     - +1.028 ns, +0.403 ns
   * - Setup, hold slack of the block
     - +0.638 ns, +0.080 ns
     - +0.716 ns, +0.087 ns

The new paths' setup slack is read at the slow corner and their hold at the
fast corner, on M3's sign-off parasitics with the ``func`` constraints and
on-chip variation. The GDS layers against R14's, the capture loop, scan
shift, four-state reset, floorplan, grid and spare checks ran in the release
run below.

Release 1.4
-----------

Release 1.4 is commit ``92d4118``, which holds R14's flow (``8cda386``), the
ECO scripts and spare patch of release 1.3, and the three levels' records in
``runs/signoff.csv``. A fresh clone of that commit ran ``make signoff
NUM_CORES=7`` from an empty ``build/``, started at the commit and not moved.
Three ``signoff run --release`` runs in this checkout went beside it for
about its first 25 minutes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step (UTC, 2026-12-27)
     - Done at
   * - start
     - 02:43
   * - placement
     - 02:48
   * - tree stage
     - 03:07
   * - base to GDS, and its sign-off
     - 03:55 and 04:24
   * - metal-only revision to GDS, and its sign-off
     - 04:33 and 05:07
   * - ECO revision to GDS, and its sign-off
     - 04:52 and 05:25
   * - checks and views of the three revisions
     - 05:35, 2 hours 52 minutes in all

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS wdb_meco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS wdb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN SHIFT PASSED: 8 chains, 3338 flops          (base and metal-only; 3346 flops on the ECO layout)
   capture loop arrival 4.614 ns at the register input, budget 4.75 ns, margin 0.136 ns      (base)
   capture loop arrival 4.630 ns at the register input, budget 4.75 ns, margin 0.120 ns      (metal-only)
   capture loop arrival 7.793 ns at the register input, budget 8.10 ns, margin 0.307 ns      (ECO)
   MASKS 9: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   SPARE CHECK PASSED                               (ECO: 702 of 702 kept; metal-only: 11 used, 691 kept)
   LEF FRAME CHECK PASSED                           (each of the three views)
   MODEL CHECK PASSED                               (each of the three views)
   PIN ORDER CHECK PASSED                           (each of the three views)

The record check passed in each of the three runs. Every project check passed
on the three layouts, among them the four-state reset (667 cycles, none with
an unknown control output) and the floorplan check (55.2% of the notched core
routed on the base and metal-only layouts, 55.3% on the ECO layout), and each
failing demonstration failed as it should. The clone's placement equals
R11's, its tree-stage database R14's, and its final netlists, DEFs and routed
databases of the three levels equal R14's, E8's and M3's byte for byte
(``cmp``). ``scripts/gds_layers.py`` finds no layer that differs between their
GDS files (``LAYERS 0``, for each level). The lock check reports N/A in the
clone, which lies outside the project's workspace. In this checkout,
``signoff run --release`` gave ``SIGNOFF PASS wdb`` (30 passed) on R14,
``SIGNOFF PASS wdb_eco`` (31 passed) on E8 and ``SIGNOFF PASS wdb_meco`` (31
passed) on M3, with signoff 1.6d.

The model check of the base's views gives at most 22 ps of hold optimism at
the sharp edge (``scan_in[7]``, slow corner), against 40 ps on R11, and a
block response to a 0.3 ns clock edge of 146, 114 and 85 ps at the slow,
typical and fast corners (``doc/integration.rst``, Model check). The pin
capacitances of the models are those of R11 (``core_clk`` 18.9 fF and
``reg_clk`` 49.5 fF at the slow corner).

Rebuild on a replaced machine
-----------------------------

The machine was replaced after release 1.4, so ``build/`` started empty.
``make signoff NUM_CORES=7`` ran in this checkout on 2026-12-27 with release
1.4's flow: later commits change documents, the CI targets and the metal-only
early run's target, and no input of a flow stage. Placement ended at 12:04,
the tree at 12:22 and the base's GDS at 13:15 UTC. The first base sign-off
failed the lock check alone, on a comment of the locked testbench that had
been edited and was then restored (``5ef83ca``). The make, started again at
that commit, took up every stage from its content stamps and ran the three
sign-offs and all project checks:

.. code-block:: text

   SIGNOFF PASS wdb: 30 passed; not applicable: frozen, rebuilt, levels, faults          14:14
   SIGNOFF PASS wdb_meco: 31 passed; not applicable: rebuilt, levels, faults             14:45
   SIGNOFF PASS wdb_eco: 31 passed; not applicable: rebuilt, levels, faults              14:57
   setup +0.71614 / +0.17867 / +0.71611 ns, hold +0.086221 / +0.086798 / +0.086922 ns
   SCAN SHIFT PASSED: 8 chains, 3338 flops (ECO layout 3346); FOUR-STATE PASS on each
   capture loop 4.614 ns (base), 4.630 ns (metal-only), budget 4.75 ns; 7.793 ns (ECO), budget 8.10 ns

Every figure that ``runs/signoff.csv`` records for R14, E8 and M3 is equal to
the rebuild's to its recorded digits, the record check passed in each run,
and each failing demonstration failed as it should. ``signoff run --release``
on the rebuilt databases gave ``SIGNOFF PASS wdb`` (30 passed), ``SIGNOFF PASS
wdb_eco`` (31) and ``SIGNOFF PASS wdb_meco`` (31), signoff 1.6d. The earlier
builds were gone with the old machine, so the databases were compared by
their sign-off figures, not byte for byte.

Not run
-------

No attempt was made on the register spread's first aim of 0.4 ns. ``make ci``
ran at ``8cda386`` in a fresh clone with an empty HOME (8 minutes 7 seconds
beside the E8 and M3 layout runs), not at the release commit, which adds only
records to it.
