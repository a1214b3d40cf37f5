R12: the clock tree's slew and spread at their cause
====================================================

R11 (release 1.3) missed two of the base's clock-tree figures: the worst
clock-tree slew was 0.253 ns on sign-off's parasitics at the slow corner,
against the 0.25 ns aim, and the register arrival spread was 1.036 ns on the
flow's extraction (1.122 ns sign-off skew), against R10's 0.791 ns. This
record reads both from R11's sign-off database and parasitics, traces them to
two causes, and tries the fixes in tree-stage trials T5 to T10 from R11's
placement, three of which were routed and signed off as R12, R13 and R14. The flow changes are not part of release 1.3: they stand in
``runs/R12/flow.patch`` against the release commit, and a later release
applies them.

Diagnosis of R11
----------------

Register arrival by clock leaf. ``scripts/clock_report.tcl`` gives the
extremes; a copy that also prints each gated branch's spread was run on
sign-off's ``layout/final.odb`` and ``parasitics/slow_1p08V_125C.spef``
(``func``, slow corner):

.. code-block:: text

   CLOCK core_clk wdb_func slow: 3253 registers, insertion delay 2.405 to 3.527 ns (mean 2.641), skew 1.122 ns
     ungated 1030 min 2.405 p10 2.477 p90 2.821 max 3.194
     gated u_counter_tree.u_sample_gate 256 registers, mean 2.907 ns, min 2.556 p10 2.562 p90 3.095 max 3.527

   sample branch by leaf (registers, latest arrival)
     clknet_leaf_33 ... sample_clock   6   3.110
     clknet_leaf_43 ... sample_clock   6   3.527    row_group[21,22,36,52,53,54], at (1224-1272, 646-658) um

One leaf of the counter tree's sample branch sets the spread: its six
registers arrive 0.42 ns after the next leaf of the branch. Without them the
spread would be 0.705 ns. Leaf 43 lies south of the record buffer
``u_buffer_b_high`` (499 to 1284 um in x, 832 to 950 um in y), but the tree
builder hung it on the level-3 net ``clknet_3_6_0`` of the sample branch,
whose driver stands north of that SRAM at (1285, 956) um. The SRAMs block
Metal1 to Metal4 and Metal5 runs east-west, so the wire must go down the
column channel east of the SRAM (1284 to 1384 um), which the signal routes
fill. The global route took it round the buffer column's west end instead,
and the repeater pass then put its two repeaters at the far end of that detour
(``clkbuf_repeat_2810708`` at (421, 900) um and ``clkbuf_repeat_2510705`` at
(472, 809) um). The trunk from the sample gate's south side to its north half
(``clknet_1_1_0`` to ``clkbuf_1_1_1``) crosses the same SRAM the same way, but
there every net of the branch above it lies south, so it has no other way.

Global-route parasitics against extraction. The flow judges the clock tree on
global-route parasitics (the repeater pass and the branch balance in
``flow/post_cts.tcl``) with the platform's per-layer values, and those put
half the extracted capacitance on Metal5, where the long clock wires run:

.. code-block:: text

   net                                  guides (um)          wire capacitance (pF)
                                        Metal4   Metal5      global route  flow extraction  sign-off slow
   clknet_1_1_0 ... sample_clock          158      886           0.096         0.186          0.209
   clkbuf_repeat_310683 output             72      835           0.075         0.181          0.203
   clknet_3_6_0 ... sample_clock          324     1051           0.121         0.248          0.277
   clknet_1_0_2_core_clk                  223      554           0.066         0.126          0.141
   clknet_5_17_0_core_clk_regs (short)    295      281           0.057         0.036          0.040

The sample branch's path to leaf 43 took 2.874 ns on global-route parasitics
and 3.351 ns at sign-off, and the 0.48 ns sat on the long wires; a register
path of the same depth took 0.055 ns more. The balance step therefore saw the
sample branch as on time, and even delayed the branch above its gate
(``clock_balance_310715``, 0.22 ns at sign-off). Sign-off's slow parasitics
carry 1.12 times the extracted capacitance (``*C_UNIT 1.12 PF``).

``scripts/fit_layer_rc.py`` fits each routing layer's resistance and
capacitance per um to the flow's extraction of R11's routed layout
(``6_final.def`` and ``6_final.spef``), by least squares over the 7,454 nets
with at least 50 um of wire, and writes ``flow/layer_rc.tcl``:

.. code-block:: text

   layer    capacitance pF/um          resistance kohm/um
            platform    fitted         platform    fitted
   Metal2   1.691e-4    1.154e-4       2.535e-3    4.341e-4
   Metal3   1.828e-4    1.861e-4       1.543e-3    4.407e-4
   Metal4   1.665e-4    1.618e-4       6.314e-4    4.374e-4
   Metal5   0.857e-4    1.888e-4       6.840e-4    4.398e-4

   clock nets   1042  extracted / platform estimate: median 0.990, summed 1.146
   clock nets   1042  extracted / fitted   estimate: median 0.996, summed 0.893
   all nets     7454  extracted / platform estimate: median 0.989, summed 1.127
   all nets     7454  extracted / fitted   estimate: median 1.058, summed 1.014

The fitted resistance is the same on Metal2 to Metal5 (0.44 ohm/um), as the
four layers share one thickness. Read with the fitted values, R11's own
global-route database gives a spread of 0.893 ns and a worst clock slew of
0.216 ns; with the platform's it gave 0.677 ns to the balance step.

Trials at the tree stage
------------------------

Each trial ran the tree stage and global route from R11's placement on 7
threads, in a build of its own, T5 to T8 beside the release 1.3 run. Figures marked
"fitted" were read from the trial's ``5_1_grt.odb`` on global-route
parasitics with the fitted layer values at the slow corner in ``func``, by the
same copy of the clock report as above; R11's own global-route database read
the same way gives a spread of 0.893 ns (2.472 to 3.365 ns) and a worst clock
slew of 0.216 ns.

T5 puts ``flow/layer_rc.tcl`` into the tree stage (``flow/post_cts.tcl``) and
the global-route stage (``flow/pre_global_route.tcl``), and raises the
repeater bar from 0.15 to 0.20 ns, since the estimate now follows the
extraction and sign-off's maximum RC adds 12% of capacitance. The tree builder
itself and placement keep the platform's values. The repeater pass started at
0.454 ns (R11 0.905 ns on the platform's values) and ended at 0.198 ns after
seven rounds with 25 repeaters (R11 32). Balancing raised 74 groups with 107
cells and now saw the sample branch late: latency with detours 2.599 to
3.601 ns. The hold pass after the tree put in 803 cells (R11 665), global
route's 30 (R11 50). Setup before global route's repair read -0.165 ns
(R11 -0.421 ns), which is closer to what extraction later reads. Fitted: spread
0.935 ns, leaf 43 still the latest at 3.614 ns, and the worst clock slew
0.249 ns at the end of spare cluster 24's tap wire (``buf_4``, 878 um of
guides through the channel between the image banks). Stopped after global
route.

T6 adds, ahead of the repeater pass, a step that moves a clock buffer which
its net reaches only by a detour on the global route (more than twice the
straight distance and 300 um longer) to a nearer net of the same tree, and
feeds the spare clusters' tap wires from a ``buf_8``. Its first version
(T6a) also moved leaves that a Steiner tree reaches by way of other loads
(26 moves, some to nets farther than their own driver) and was stopped while
balancing. With an SRAM required between driver and buffer and the new net
nearer than the old driver, T6 moved 14 buffers, needed 6 repeaters in two
rounds and raised 35 groups with 70 cells. Leaf 43 was not among the moves:
the step's own global route took ``clknet_3_6_0`` down the column channel,
and the repeater pass's next one round the column's west end, where it put a
repeater at (414, 752) um. Fitted: spread 0.682 ns, with leaf 43 still the
latest (3.391 ns); worst clock slew 0.212 ns.

T7 chooses the buffers by the SRAM alone: a clock buffer with an SRAM
between it and its driver, counting the 100 um channels beside each SRAM,
moves to the nearest net of the same tree below the same clock gate (or the
same ungated tree) with fewer than 8 loads, not below the buffer itself,
driven at the same depth or one level above, nearer than its own driver and
with no SRAM between (``4_clock_detours.rpt``). It moved 16 buffers, leaf 43
to ``clknet_3_3_0`` 254 um away on its own side, and left 22 that have no
nearer net on their side, among them the sample branch's trunk across
``u_buffer_b_high``. The repeater pass needed 5 repeaters in three rounds;
balancing raised 51 groups with 90 cells, latency with detours 2.735 to
3.098 ns. Hold cells: 650 after the tree, 125 at global route. Fitted: spread
0.353 ns (2.793 to 3.146 ns), and the worst clock slew 0.220 ns, now at the
far end of four SRAM clock tap wires (0.195 to 0.220 ns), which the repeater
pass does not see because the SRAMs are hung on the tree after it, from a
``buf_8``.

T8 is T7 with a ``buf_16`` at each SRAM clock tap. The tree stage was the
same up to the SRAM taps (16 moves, 5 repeaters, 51 groups with 90 cells),
hold cells 649 after the tree and 113 at global route, and global route's
repair ended at +0.047 ns. Fitted: spread 0.381 ns (2.789 to 3.170 ns), mean
2.969 ns, and the worst clock slew 0.200 ns at the inputs of five leaves on
``clknet_5_30_0_core_clk_regs``, which lie across an SRAM from their driver
with no nearer net on their side. T8 went on to detailed routing as R12.

R12
---

R12 is T8 routed and finished on 7 threads (``make finish`` in T8's build),
and signed off with ``signoff run signoff/wdb.toml --record`` in a checkout of
its own flow, so that the record check compared nothing and release 1.3's
record in ``runs/signoff.csv`` stayed as it is:

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: cell_area_um2=4.6151e+05 wire_length_um=1.9567e+06 power_mw=46.657 period_ns=8.695
            setup_slack_ns=0.47475 hold_slack_ns=0.081738 ...

.. list-table:: R12 against R10 and R11 (sign-off's full runs, slow corner at maximum RC, hold at the fast corner)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R10
     - R11
     - R12
   * - Setup slack, ``func`` (aim at least +0.50 ns)
     - +0.014 ns
     - +0.638 ns
     - +0.475 ns
   * - Hold slack
     - +0.072 ns
     - +0.079 ns
     - +0.082 ns
   * - Worst clock-tree slew, sign-off's parasitics (aim under 0.25 ns)
     - 0.271 ns
     - 0.253 ns
     - 0.270 ns
   * - Register spread, flow extraction (sign-off skew; aim no worse than R10)
     - 0.791 ns (0.866 ns)
     - 1.036 ns (1.122 ns)
     - 0.479 ns (0.534 ns)
   * - Mean register clock arrival, sign-off
     - 2.779 ns
     - 2.641 ns
     - 2.906 ns
   * - Register clock-pin slew, typical corner
     - 79.0 ps
     - 67.3 ps
     - 68.0 ps
   * - Power, sustained workload (aim no higher than R10)
     - 47.81 mW
     - 47.42 mW
     - 46.66 mW
   * - Standard-cell area
     - 464,637 um2
     - 465,731 um2
     - 461,510 um2
   * - Static IR drop, worst rail
     - 0.135% (1.45 mV)
     - 0.124% (1.34 mV)
     - 0.287% (3.10 mV), at spare cluster 24's tap
   * - ``core_clk`` port skew, slow corner
     - 0.158 ns
     - 0.238 ns
     - 0.173 ns

The spread came down to 0.479 ns (0.534 ns sign-off skew), below R10's and
near the 0.4 ns first aimed for, and power fell 0.76 mW below R11's. Two
figures were missed. The worst clock-tree slew is 0.270 ns, at the inputs of
the five leaves on ``clknet_5_30_0_core_clk_regs``, which lie north of the
record buffers ``a_high`` and ``b_low`` while their driver stands in the gap
below them, with no net of that tree on their side; global-route parasitics
had read them at 0.200 ns, just under the bar, and the flow's extraction at
0.252 ns. The next are the sample branch's trunk round the buffer column
(0.243 and 0.239 ns at the two ends of its repeater, read at 0.166 ns on
global-route parasitics) and an SRAM clock tap (0.226 ns). Setup is +0.475 ns
on the path from ``sample_valid`` to the S1 clock gate's enable: its last
driver, a ``buf_1``, drives seven loads with 0.41 ns of slew, which costs
0.08 ns of library setup time at the gate against R11, and the routed-layout
repair, whose setup margin is 0.2 ns on nominal extraction, did not size it.

R13 and R14
-----------

Two further runs took R12's flow with the changes that its sign-off
justified, each from R11's placement on 7 threads, through sign-off with
``--record`` in a checkout of its own flow:

- T9 and its run R13: the repeater bar at 0.17 ns, since the five leaves of
  ``clknet_5_30_0`` went from 0.200 ns on global-route parasitics to
  0.270 ns at sign-off; and the routed-layout repair (``flow/route_eco.tcl``)
  sizing up to a setup margin of 0.65 ns on nominal extraction instead of
  0.2 ns, since the base aims at +0.50 ns at sign-off, which reads about
  0.15 ns lower at maximum RC. The repeater pass took four rounds and 8
  repeaters; balancing raised 35 groups with 103 cells; hold cells 635 after
  the tree and 96 at global route.
- T10 and its run R14: the repeater bar at 0.15 ns, since R12's sample trunk
  went from 0.166 ns on global-route parasitics to 0.243 ns at sign-off (1.46
  times), so that 0.17 ns leaves no margin for such a wire. The pass took
  three rounds and 16 repeaters and left one net at 0.164 ns that it could
  not divide; balancing raised 34 groups with 64 cells; hold cells 606 after
  the tree and 129 at global route.

R13's sign-off:

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: cell_area_um2=4.638e+05 wire_length_um=1.9389e+06 power_mw=46.639 period_ns=8.695
            setup_slack_ns=0.68503 hold_slack_ns=0.067861 ...

   CLOCK core_clk wdb_func slow: 3253 registers, insertion delay 2.785 to 3.344 ns (mean 3.007), skew 0.559 ns
   CLOCK core_clk wdb_func slow: worst clock-tree slew 0.255 ns at clkbuf_repeat_810688/A
   next: clkbuf_repeat_610686/A 0.222 ns, sram_clock_delay_1_1665610845/A 0.214 ns, clkbuf_spare_cluster34/A 0.212 ns

R13 meets the setup aim (+0.685 ns, on an input path from ``sample_valid`` to
the S1 clock gate as in R11), the spread (0.548 ns on the flow's extraction,
0.559 ns sign-off skew) and power (46.64 mW), but the worst clock-tree slew
is 0.255 ns, 5 ps over the aim, on the second half of the sample branch's
trunk round the buffer column: that net ran 2,567 um on its global route to
the first repeater at (425, 1292) um, and the second repeater's input read
under the bar on global-route parasitics (the worst there was 0.166 ns). Its IR drop is 0.131% (1.42 mV) on VDD, its worst
register clock-pin slew at the typical corner 86.8 ps (limit 150 ps), and its
``core_clk`` port skew 0.137 ns.

R14's sign-off:

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: cell_area_um2=4.6104e+05 wire_length_um=1.9425e+06 power_mw=46.764 period_ns=8.695
            setup_slack_ns=0.71614 hold_slack_ns=0.086221 ...

   CLOCK core_clk wdb_func slow: 3253 registers, insertion delay 2.784 to 3.306 ns (mean 2.982), skew 0.522 ns
   CLOCK core_clk wdb_func slow: worst clock-tree slew 0.226 ns at clkbuf_1_1_1_u_density_accumulator.u_counter_tree.sample_clock/A
   next: sram_clock_delay_1_1665610824/A 0.223 ns, sram_clock_delay_1_1665410813/A 0.179 ns

.. list-table:: The trial bases against R10 and R11 (sign-off's full runs, slow corner at maximum RC, hold at the fast corner)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure (aim)
     - R10
     - R11
     - R12
     - R13
     - R14
     - R14 against the aim
   * - Setup slack, ``func`` (at least +0.50 ns)
     - +0.014 ns
     - +0.638 ns
     - +0.475 ns
     - +0.685 ns
     - +0.716 ns
     - met
   * - Hold slack (at least 0)
     - +0.072 ns
     - +0.079 ns
     - +0.082 ns
     - +0.068 ns
     - +0.086 ns
     - met
   * - Worst clock-tree slew, sign-off's parasitics (under 0.25 ns)
     - 0.271 ns
     - 0.253 ns
     - 0.270 ns
     - 0.255 ns
     - 0.226 ns
     - met
   * - Register spread, flow extraction (no worse than R10's 0.791 ns)
     - 0.791 ns
     - 1.036 ns
     - 0.479 ns
     - 0.548 ns
     - 0.512 ns
     - met
   * - Sign-off skew, ``core_clk``
     - 0.866 ns
     - 1.122 ns
     - 0.534 ns
     - 0.559 ns
     - 0.522 ns
     -
   * - Power, sustained workload (no higher than R10's 47.81 mW)
     - 47.81 mW
     - 47.42 mW
     - 46.66 mW
     - 46.64 mW
     - 46.76 mW
     - met
   * - Standard-cell area
     - 464,637 um2
     - 465,731 um2
     - 461,510 um2
     - 463,800 um2
     - 461,040 um2
     -
   * - Static IR drop, worst rail
     - 0.135%
     - 0.124%
     - 0.287%
     - 0.131%
     - 0.116%
     - met (3%)
   * - Register clock-pin slew, typical corner (150 ps)
     - 79.0 ps
     - 67.3 ps
     - 68.0 ps
     - 86.8 ps
     - 91.0 ps
     - within the limit, worse than R10
   * - ``core_clk`` port skew, slow corner (0.5 ns)
     - 0.158 ns
     - 0.238 ns
     - 0.173 ns
     - 0.137 ns
     - 0.150 ns
     - met

R14 meets every aim of the base that R11 missed, with R11's RTL,
placement, spares, outline and pins: the worst clock-tree slew is 0.226 ns,
the spread 0.512 ns, setup +0.716 ns and power 46.76 mW, 1.05 mW below R10.
Its worst register clock-pin slew at the typical corner rose to 91.0 ps, at
``u_density_accumulator.pin_address[18]``, within the 150 ps limit but above
R10's 79.0 ps; it was not traced. R14 is not a release: its ECO and metal-only
revisions were not run, and a release needs R14's records in
``runs/signoff.csv`` before one ``make signoff`` of one commit, which did not
fit in this session after release 1.3's run.

Against R9 (45.48 mW), R14 takes 1.28 mW more. The spare clusters' own clock
cost of R11 (1.04 mW: their flops' clock pins and the tree cells that clock
only them) is not split out for R14; ``scripts/power_groups.py`` was not run
on it.

The flow of the trials
----------------------

``runs/R12/flow.patch`` holds R14's flow against release 1.3's commit
``cd539f7`` and applies to it with ``git apply``: ``scripts/fit_layer_rc.py``
and the file it wrote, ``flow/layer_rc.tcl`` (``python3
scripts/fit_layer_rc.py --def 6_final.def --spef 6_final.spef --out
flow/layer_rc.tcl --run R11`` on R11's flow results), the layer values
sourced in ``flow/post_cts.tcl`` and ``flow/pre_global_route.tcl``, the step
that moves clock buffers off wires across an SRAM, the ``buf_8`` spare taps
and ``buf_16`` SRAM taps, the repeater bar of 0.15 ns, the routed-layout
repair's setup margin of 0.65 ns, and the two new inputs of the stage stamps
in the ``Makefile``. R12 had the bar at 0.20 ns and the margin at 0.2 ns, R13
the bar at 0.17 ns and the margin at 0.65 ns; the patch's comments record
why each changed. The patch is kept as a record and not committed into the
flow, because commits after release 1.3's change documents only. The ECO and
metal-only revisions were not run on R12, R13 or R14.

After this record, commit ``8cda386`` applied the patch to the flow
unchanged, and R14 became the base of release 1.4. Its power by group, the
trace of its typical clock-pin slew and its two revisions, E8 and M3, are in
``runs/R14.rst``.
