R15, E9 and M4: antenna diodes at the SRAM pins
===============================================

R14, E8 and M3 pass sign-off's ``antenna`` check, which is OpenROAD's
``check_antennas``, but their GDS files break the kit's cumulative antenna rule
on two nets into the extrema SRAM: ``A_ADDR[4]`` (``net9692``) at 256 and
``A_ADDR[5]`` (``net9691``) at 241 on Metal2, against the technology LEF's
limit of 200, measured with the metal and gates inside the SRAM and with a
diffusion counted only from the layer that joins it. That measurement was
made on those GDS files outside this checkout and could not be repeated here,
since their builds were gone from this machine. The kit's SRAM input pins
carry up to a ratio of 70 in their own wire (ANTENNAMAXAREACAR in their LEFs,
35% of the limit), which ``check_antennas`` does
not count (``doc/floorplan.rst``, Antenna protection).

This record covers the flow change that puts an antenna diode at each SRAM
signal pin (``flow/sram_diodes.tcl``), the project's strict antenna check of
the GDS (``scripts/antenna_strict.py``), two layouts that did not pass (A1 and A2), and
R15, E9 and M4. Every layout here was built in this checkout from an empty
``build/`` on a replaced machine, on 8 threads, with the RTL, constraints and
every other flow input of release 1.4.

The strict check
----------------

``scripts/antenna_strict.py`` writes a copy of the kit's ``antenna.drc`` at
run time, with three edits: the diode flag is always 0, so the limit of 200
applies to every net, and each layer's share of the cumulative ratio counts
only where no diffusion of over 0.16 um2 joins the net up to that layer. It
runs the copy with KLayout on the GDS, reads every marker of the report, and
prints each gate over the limit with its first layer and ratio. A missing GDS,
a KLayout error, a report without the rule ``Ant.b_Metal2`` or a marker
without a readable shape fails it.

On the probe layout of ``make antenna-strict-fails`` (one 256x16 SRAM, 300 um
of Metal2 on ``A_ADDR[4]``, 20 um on ``A_ADDR[5]``, 300 um on ``A_ADDR[6]``
ending on a diode through a Via1) it marks the two gates of ``A_ADDR[4]`` at
450.3 and nothing else:

.. code-block:: text

   GATE at (123.435, 38.890) um: Ant.b_Metal2 ratio 450.3 against 200; marked by Ant.b_Metal2, Ant.b_Metal3, ...
   GATE at (123.435, 40.490) um: Ant.b_Metal2 ratio 450.3 against 200; marked by Ant.b_Metal2, Ant.b_Metal3, ...
   FAIL antenna_strict: 2 gates over the limit, 12 markers

The same probe without the Via1 under the diode, run once by hand and not
kept in the repository, marks the two gates of ``A_ADDR[6]`` too, at 444.1,
so the diode counts only where it is joined.

A1: diodes legalized beside the pins
------------------------------------

The first version of ``flow/sram_diodes.tcl`` put each diode of an SRAM pin
on the row beyond the keep-out under the pin and let detailed placement
legalize it, and counted a pin as protected with a diode of its net within
30 um. Before global routing it added 1,261 diodes and 54 more in a second
pass; the three rounds of the routed-layout repair added 109, 68 and 68, for
1,560 in the final database, where 68 pins still had their nearest diode 30
to 56 um away in crowded pin rows. The diodes were first set dont_touch,
which stopped the global-route stage's ``repair_design`` (RSZ-3006, a buffer
before a dont_touch load); they are no longer.

``check_antennas`` found no violation on the routed layout. The strict check
marked one net (6 minutes on 4 threads):

.. code-block:: text

   GATE at (940.635, 97.045) um: Ant.b_Metal2 ratio 242.0 against 200; marked by Ant.b_Metal2, ...
   GATE at (940.635, 99.070) um: Ant.b_Metal2 ratio 242.0 against 200; marked by Ant.b_Metal2, ...
   FAIL antenna_strict: 2 gates over the limit, 12 markers

A KLayout net probe of a window of that GDS (Cont to Metal2) puts the two
gates on one net with 48.43 um2 of Metal2 that runs from the extrema SRAM's
``A_ADDR[0]`` pin at (943.2, 130.0) um north to y = 324 um. In the routed
database that net's diode stood at x = 933.6 um, 10 um west of the pin's
track, and the router reached it by a Metal3 jog from the Metal2 trunk, so
the diode joined the net on Metal3 only. Its driver, ``place9697``, lies at
(980, 327) um.

A2: diodes under the pins, in the wrong orientation
---------------------------------------------------

``flow/sram_diodes.tcl`` now puts the diode of an SRAM pin FIRM on the first
free row beyond the keep-out with its input under the pin's Metal2 track,
and detailed placement moves the logic out of its sites. On the tree stage's
database all 684 pin diodes found such a spot, and legalization moved 1,824
other cells by up to 33 um. The first layout built so stopped at the final
report with PSM-0069: 418 of the FIRM diodes stood in the orientation R0 on
rows of orientation MX, so their supply pins lay on the wrong rails. The
diode now takes its row's orientation.

R15
---

R15 is the base as commit ``8de8682`` builds it, on 8 threads. Before global
routing the flow added 1,261 diodes, 684 of them FIRM under their SRAM pins,
and one more in the second pass; the three rounds of the routed-layout repair
added 38, 5 and 5. The final database holds 1,310 (7,130 um2). Every SRAM
input pin that is not tied, and every gate input that an SRAM output drives,
has a diode of its net within 30 um, except five whose nearest diodes stand 34
to 46 um away: the mask SRAM's ``A_ADDR[0]``, ``[3]`` and ``[6]`` and two
wire buffers on SRAM outputs. Those five got a diode in the second and third
rounds each, since a diode of the routed-layout repair is legalized among
locked cells and lands that far again. Global routing had no overflow
(Metal2 28.9%, Metal3 27.7% used), and detailed routing ended with no
violation.

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C: 0.60167 ns, u_density_accumulator.phase[0]$_DFF_PN0_/Q
        to u_density_accumulator.lanes[1].sum_register[24]$_SDFF_PP1_/D
   Strict antenna check of build/flow/results/ihp-sg13g2/wdb/base/6_final.gds (top wdb): 31 rules, 0 markers, limit 200
   PASS antenna_strict: no marker

   CLOCK core_clk wdb_func slow: 3253 registers, insertion delay 2.813 to 3.358 ns (mean 3.002), skew 0.545 ns
   CLOCK core_clk wdb_func slow: worst clock-tree slew 0.224 ns at clkbuf_1_1_1_u_density_accumulator.u_counter_tree.sample_clock/A

The clock report lines are ``scripts/clock_report.tcl`` on sign-off's layout
and slow-corner parasitics. The project's checks on R15 (``make
signoff-base-checks``: scan shift, four-state reset, capture loop, clock
report demonstration, floorplan check on the routed layout, views with the
LEF, LEF frame, timing model and pin order checks and their failing
demonstrations, the strict antenna check and its demonstration) all passed.

.. list-table:: R15 against R14 (sign-off's full runs)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R14
     - R15
   * - Setup slack, ``func``
     - +0.716 ns
     - +0.602 ns
   * - Hold slack (fast corner)
     - +0.086 ns
     - +0.073 ns
   * - Worst clock-tree slew, sign-off's parasitics
     - 0.226 ns
     - 0.224 ns
   * - Register spread, flow extraction (sign-off skew)
     - 0.512 ns (0.522 ns)
     - 0.528 ns (0.545 ns)
   * - Worst register clock-pin slew, typical corner
     - 91.0 ps
     - 78.6 ps
   * - Capture loop, against 4.75 ns
     - 4.61 ns
     - 4.53 ns
   * - Standard-cell area
     - 461,035 um2
     - 469,933 um2
   * - Placed cells
     - 25,132
     - 26,482
   * - Wire length
     - 1,942,500 um
     - 1,998,106 um
   * - Power
     - 46.76 mW
     - 46.88 mW
   * - Strict antenna check
     - 2 nets over (256, 241), measured outside this checkout
     - no marker

R15's worst setup path is a path of the density accumulator. The diodes
and the logic that they pushed aside cost 0.114 ns of the block's setup
slack, which stays 0.6 ns above 0; no path of R15 was compared with R14's.
Of the 8,898 um2 of added cell area the diodes take 7,130 um2.

E9 and M4
---------

E9 is the ECO revision's patch of ``eco/rtl.patch``, unchanged, on R15's
routed database. The cone patch copied 219 cells and 8 registers, rewired 14
inputs and removed 33 base cells, as on R14. Its two rounds of routed-layout
repair added 5 diodes each, on the five pins named above. M4 is the
metal-only revision of ``meco/rtl.patch`` on R15's final database: the same
eleven spares as on R14, 26 nets touched, no antenna round with spare
diodes.

.. code-block:: text

   SIGNOFF PASS wdb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C: 0.165 ns, u_envelope_compare.compare_mask[18]$_DFF_P_/Q
        to u_capture_control.prefer_b$_DFFE_PN0P_/D
   figures: cells_added=241 cells_moved=2 cells_resized=5 cells_removed=33 disturbance=248

   SIGNOFF PASS wdb_meco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: cells_added=0 cells_moved=0 cells_resized=0 cells_removed=0 nets_rerouted=71

   Strict antenna check of .../wdb/eco/6_final.gds (top wdb): 31 rules, 0 markers, limit 200
   Strict antenna check of .../wdb/meco/6_final.gds (top wdb): 31 rules, 0 markers, limit 200

The ECO revision's capture loop arrives at 7.831 ns against 8.10 ns, the
metal-only revision's at 4.534 ns against 4.75 ns. The project's checks on
both layouts (``make eco-checks meco-checks``: the patch self-checks, scan
shift with 3,346 and 3,338 flops, four-state reset, capture loop, floorplan,
grid and spares against the base, the GDS layers of M4 against R15's, nine
masks, with their failing demonstrations, and the strict antenna check)
passed.

The three sign-off runs above were made with ``--record`` and wrote the new
figures to ``runs/signoff.csv``. Run again without it at commit ``68ea2c4``,
on the same databases (own ``--out`` folders, 4 jobs each, side by side):

.. code-block:: text

   SIGNOFF PASS wdb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wdb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wdb_meco: 31 passed; not applicable: rebuilt, levels, faults

Rebuild on a replaced machine
-----------------------------

The machine was replaced after these runs, so ``build/`` started empty. One
``make signoff NUM_CORES=8`` ran in this checkout on 2026-12-28 at commit
``6d22c68``, with a clean work tree, started at that commit and not moved.
Commits after ``8de8682`` change documents, comments and the sign-off record
only, so it builds R15, E9 and M4 with their flow. Placement ended at 03:25,
the tree at 03:37, global route at 03:46 and the base's GDS at 04:21 UTC; the
metal-only revision's GDS at 04:45 and the ECO revision's at 04:57; the make
ended at 05:38 (2 hours 17 minutes on 8 threads, beside one ``make ci``
at the start):

.. code-block:: text

   SIGNOFF PASS wdb: 30 passed; not applicable: frozen, rebuilt, levels, faults          04:39
   SIGNOFF PASS wdb_meco: 31 passed; not applicable: rebuilt, levels, faults             05:10
   SIGNOFF PASS wdb_eco: 31 passed; not applicable: rebuilt, levels, faults              05:21
   PASS  record       20 of 20 items passed (each level)
   setup +0.60167 / +0.165 / +0.6029 ns, hold +0.073425 / +0.074118 / +0.073533 ns (base / ECO / metal-only)
   disturbance 248 (ECO), 0 (metal-only)
   SCAN SHIFT PASSED: 8 chains, 3338 flops (ECO layout 3346); FOUR-STATE PASS on each
   capture loop 4.527 ns (base), 4.534 ns (metal-only), budget 4.75 ns; 7.831 ns (ECO), budget 8.10 ns
   PASS antenna_strict: no marker (base, ECO and metal-only GDS)
   FAIL antenna_strict: 2 gates over the limit, 12 markers (probe layout, as it should)
   MASKS 9: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 (metal-only against base)

Every figure that ``runs/signoff.csv`` records for R15, E9 and M4 equals the
rebuild's to its recorded digits (the record check), every project check
passed and each failing demonstration failed as it should; the views of the
three levels passed the LEF, LEF frame, timing model and pin order checks.
The earlier builds went with the old machine, so the rebuild is compared by
figures, not byte for byte.

``signoff run --release`` then ran on the rebuilt databases, in this
checkout at the same commit (own ``--out`` folders, 4 jobs each, side by
side, 05:40 to 06:10 UTC):

.. code-block:: text

   SIGNOFF PASS wdb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wdb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wdb_meco: 31 passed; not applicable: rebuilt, levels, faults
