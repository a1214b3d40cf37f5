R10: spare cells in the base, E6 and the metal-only revision M1
================================================================

Release 1.2 puts spare clusters into the base, keeps them through the
functional ECO and uses them for a metal-only change. R10 is the base built
with ``flow/spares.tcl`` from synthesis on, on 8 threads, in the project's
checkout. E6 is the ECO revision on R10's final database and M1 the
metal-only revision on the same database. S1 was the first run with spares.

S1: the first spares
--------------------

S1 placed 35 clusters (703 cells, 10,496 um2) with the first version of
``flow/spares.tcl``, which checked a box of two rows for each cluster and left
every spare ``PLACED``. It reached GDS and a full sign-off that failed only
the record, but the floorplan check, whose spare items were written beside it,
failed two of them on its placement and on its routed layout. ``spare_count``
found two flops as ``sg13g2_sdfrbp_2`` (``spare_cluster14_flop0`` and
``spare_cluster30_flop1``), and ``spare_keepout`` found three spares in a kept
channel on the placement and twelve on the routed layout.

The placement's repair had given two spare flops a stronger drive, because
scan stitching had put each on a scan hop of 750 to 800 um. Cluster 00, the
one with the third row of ``reg_clk`` flops, had been checked for two rows
only, so its third row ran into buffer A low's keep-out and the legalizer
pushed three of its cells into the channel beside the mask SRAM. The later
stages then moved 305 of the 703 spares by a few sites, and two clusters at the
end of a channel slid into it. The spare step also took the core's bounding
box as its edge and so missed the channel between the extrema SRAM and the
notch.

S1's sign-off had a setup slack of +0.093 ns against R9's +0.606 ns. Its worst
path ran from ``sample_valid`` through a 0.67 ns hold delay cell, which the
tree stage's hold repair had put on the input's shared segment, to the
enable of ``u_capture_input.u_s1_clock_gate``, and the mean register clock
arrival, to which the port budgets count, was 0.30 ns later than in R9.

Fix
---

``flow/spares.tcl`` now checks three rows for cluster 00, keeps every cluster
10 um away from a kept channel, takes the channels' edges from the core
polygon (the notch's edge included), and makes the gates, ties and diodes
``FIRM`` with the orientation of their row. Cluster 00's 27 tied inputs fill
its four ties, so its fifth tie went. The flops stay ``PLACED`` and free of
dont_touch for the tree builder, and the floorplan check counts a flop whose
drive a repair raised as planned and names it.

R10
---

R10 was built with those scripts. Its first sign-off failed ``electrical`` on
two pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_record_buffers.u_buffer_b_high.u_macro/A_DIN[54] 0.6177 ns (at most 0.5952), u_record_buffers.u_buffer_a_high.u_macro/A_DIN[54] 0.6175 ns (at most 0.5952)

A ``buf_2`` left by placement drove bit 54 of both high record buffers across
the SRAM stack, at 0.557 ns on the flow's extraction. The routed-layout repair
took nets from 0.9 of the design's slew limit, which leaves the SRAM pins at
their own limit of 0.5952 ns, so this net was never taken. The repair now holds
every SRAM input pin to 0.9 of that limit (commit ``6f9905d``), and R10's
repair stage and finish were run again from the same routed database. Its
first repair round strengthened 26 drivers (none in the second and third).

.. list-table:: R10 against R9 (sign-off's full runs, slow corner at maximum RC, hold at the fast corner)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R9
     - R10
   * - Spare clusters, cells, area
     - none
     - 35, 702, 10,489 um2
   * - Spare share of the placed cells (floorplan check)
     -
     - 2.78% (2.26% of the routed cells)
   * - Farthest logic cell from a cluster's centre, placed
     -
     - 252.5 um (at most 300)
   * - Utilization over the notched core, placed (routed)
     - 51.7% (54.6%)
     - 52.1% (55.3%)
   * - Setup slack, ``func``
     - +0.606 ns
     - +0.014 ns
   * - Hold slack
     - +0.075 ns
     - +0.072 ns
   * - Standard-cell area
     - 446,691 um2
     - 464,637 um2
   * - Power, sustained workload
     - 45.48 mW
     - 47.81 mW
   * - Static IR drop, VDD and VSS
     - 0.14%, 0.08%
     - 0.135% (1.45 mV), 0.096% (1.04 mV)
   * - Register clock spread, flow extraction (sign-off skew)
     - 0.805 ns (0.867 ns)
     - 0.791 ns (0.866 ns)
   * - Mean register clock arrival, sign-off
     - 2.554 ns
     - 2.779 ns
   * - Worst clock-tree slew, sign-off's parasitics, slow corner
     - 0.244 ns
     - 0.271 ns
   * - ``core_clk`` and ``reg_clk`` root buffers
     - beside the pin, and 362 um away beside the mask SRAM
     - the same places

Two figures of R9 were not kept. The worst clock-tree slew is 0.271 ns, over
the 0.25 ns aim, on the input of ``clkbuf_repeat_1110620``: the counter tree's
sample branch drives it from (1,290, 958) um across the buffer column to
(389, 940) um, and its detailed route runs longer than the global route on
which the repeater pass judged it (0.18 ns). The setup slack fell from +0.606
to +0.014 ns. The worst path runs from ``rd_ready`` through a 0.65 ns hold
delay cell (``hold12168``), which the tree stage's hold repair put on the
segment right after the input buffer (R11's diagnosis found that the first
round of the routed-layout repair put it there, ``runs/R11.rst``), to the enable of
``u_readout.fifo_entry[0].u_entry_gate``; in R9 that path had no delay cell
and 0.768 ns of slack. The mean register clock arrival, to which the port
budgets count, is also 0.23 ns later. Both were seen only at sign-off, after
the release run had started, and no further base run was made. They are in
the README's open items.

E6: the functional ECO on R10
-----------------------------

E6 is the ECO revision's patch of ``eco/rtl.patch``, unchanged, on R10's final
database, with the ECO scripts of commit ``8cf39a1``: the cone patch leaves
spares out of its removed registers, its sweep and its patch nets, and
``apply_patch.tcl`` hangs no new register on a leaf that clocks a spare and
stitches none next to a spare. On S1's layout, where the old cone patch was
also run, it would have removed 63 spare flops and 149 cells in all. On R10
the patch copies 219 cells and 8 registers, rewires 14 inputs and removes 33
base cells, all outside the spares; the two repair rounds add or change 22
and 2 cells.

.. code-block:: text

   ECO cells copied: 219; registers added: 8; inputs rewired: 14; base cells removed: 33
   SIGNOFF PASS wdb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SPARE CHECK PASSED   (702 spares with master, place, orientation, status and nets)

.. list-table:: E6 against E5
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - E5 (on R9)
     - E6 (on R10)
   * - Disturbance (added, moved, resized; removed)
     - 281 (279, 1, 1; 44)
     - 250 (248, 0, 2; 33)
   * - Setup slack, ``func``
     - +0.190 ns
     - +0.022 ns
   * - Hold slack
     - +0.077 ns
     - +0.071 ns
   * - Capture loop against 8.10 ns
     - 7.830 ns
     - 7.924 ns
   * - Standard-cell area
     - 449,690 um2
     - 467,469 um2
   * - Power
     - 45.55 mW
     - 47.87 mW
   * - Scan chains
     - 8, 3,274 flops
     - 8, 3,346 flops
   * - Spares of the base kept
     -
     - 702 of 702

E6's worst setup path is the base's ``rd_ready`` path (above), not the capture
loop, which keeps 0.18 ns of its budget. Every ECO check passed on E6's
layout: scan shift, four-state reset (667 cycles), capture loop, floorplan,
grid against the base, spares against the base, and the failing
demonstrations of the patch self-check, the grid check and the spare check.

M1: the metal-only revision
---------------------------

M1 maps the change (``doc/plan.rst``, The metal-only change) onto R10's spares
with ``flow/meco/spare_patch.py`` of commit ``8cf39a1`` and routes it with
``flow/meco/route.tcl``. Two trials on S1's layout shaped the patch. The first
route left 5 ps of hold at the flow's fast corner on the path from write data
bit 11 into the flag flop, which is clocked about 0.25 ns after the register
file's gated field registers, so the flag's D now passes the cluster's delay
cell (0.23 ns of hold there after the change). The first sign-off of M1 then
failed ``electrical`` on a fanout of 9: the decode of the ``STATUS`` address
already drove eight loads. The patch now takes each input from a base net with
room for its loads, and makes a literal whose nets are all full with a spare
inverter from its complement.

.. code-block:: text

   MECO status_address: every base net is at the fanout limit; a spare inverter makes it from _05888_
   MECO patch self-check: the flag's next state and read data bit 11 equal the new netlist
   MECO flag register: spare_cluster00_flop0, 49 um from u_register_file.access_read_data[11]$_SDFF_PP0_
   MECO spares used: 11
   MECO nets to route: 26
   MECO antenna rounds with spare diodes: 0

Ten of the eleven spares are in cluster 00 beside the register file; the NOR2
and AOI21 of the read path come from cluster 33, about 200 um away. No antenna
diode was needed.

.. list-table:: M1
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - M1
   * - Cells added, moved, resized, removed (sign-off's ``frozen``)
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's figure; 26 nets touched by the patch)
     - 78
   * - Spares used
     - 11 (1 flop, 2 NOR2, NAND2, AND2, 2 AOI21, 3 inverters, delay cell)
   * - Flag flop D, setup and hold (sign-off's parasitics, ``func``)
     - +4.655 ns (slow), +0.347 ns (fast)
   * - Read data bit 11 flop D, setup and hold
     - +1.437 ns (slow), +0.250 ns (fast)
   * - Setup, hold slack of the block
     - +0.015 ns, +0.071 ns
   * - Capture loop against 4.75 ns
     - 4.567 ns
   * - GDS layers that differ from R10's GDS
     - Metal1 to Metal5, Via1 to Via4
   * - Held layers
     - TopVia1 and TopMetal1 unchanged; the grid check finds the base's grid
       shapes on Metal5 and TopMetal1 unchanged

The new paths' slacks were read on sign-off's extracted parasitics with the
functional SDC in OpenSTA, at the slow and fast corners. ``SIGNOFF PASS
wdb_meco``: 30 checks passed, ``frozen`` with ``base_layers`` among them, and
``equiv`` and ``rtl`` proved the spare flop as ``drop_flag``. Every project
check passed on M1's layout: scan shift (8 chains, 3,338 flops), four-state
reset (667 cycles), capture loop, floorplan (the eleven used spares left out of
the tie and data items), grid against the base, spares against the base, the
GDS layers, and the failing demonstrations of the patch self-check and the
layer comparison.

Release 1.2
-----------

A fresh clone of the project ran ``make signoff NUM_CORES=8`` from an empty
``build/``. It was started at commit ``890e6b9`` at 11:22 and moved forward to
``a74be68`` in steps while it ran, each before the first stage that reads a
changed file:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Commit
     - Change
     - Pulled before
   * - ``6f9905d``
     - SRAM input pins held to 0.9 of their slew limit in the routed-layout
       repair
     - the base's repair stage
   * - ``8cf39a1``
     - the spare patch's fanout rule
     - the metal-only patch
   * - ``50af2e9``
     - R10's record
     - the base's sign-off record check
   * - ``53582c5``
     - used spares left out of the floorplan check's tie and data items
     - the project's checks on the layouts
   * - ``e87c76c``, ``a74be68``
     - M1's and E6's records
     - the revisions' sign-off runs

Stage times, beside this checkout's own sign-off runs and CI:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Finished
   * - base to GDS (synthesis to finish)
     - 12:26, 64 minutes
   * - base sign-off
     - 12:50, 24 minutes
   * - metal-only revision to GDS, and its sign-off
     - 12:58 and 13:25
   * - ECO revision to GDS, and its sign-off
     - 13:15 and 13:37
   * - checks and views of the three revisions
     - 13:46, 2 hours 24 minutes in all

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS wdb_meco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS wdb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN SHIFT PASSED: 8 chains, 3338 flops          (base and metal-only; 3346 flops on the ECO layout)
   MASKS 9: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

Every project check passed on the three layouts and each failing
demonstration failed as it should; the views of the three revisions passed
the LEF check, the model check (block response to a 0.3 ns clock edge 144,
113 and 84 ps at the slow, typical and fast corners, within the allowances of
165, 130 and 95 ps) and the pin order comparison. The clone's final netlists,
DEFs and routed databases of the three levels equal R10's, E6's and M1's byte
for byte, and ``scripts/gds_layers.py`` finds no layer that differs between
their GDS files. The lock check reports N/A in the clone, which lies outside
the project's workspace. In the project's checkout ``signoff run --release``
gave ``SIGNOFF PASS wdb`` (30 passed), ``SIGNOFF PASS wdb_eco`` (31 passed) and
``SIGNOFF PASS wdb_meco`` (31 passed).

Not done: no base run after R10 to win back R9's setup margin and clock-tree
slew; the views were not read by a chip-level tool.
