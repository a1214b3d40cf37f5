R9: one root buffer at each clock pin
=====================================

R8's hand-off views gave ``core_clk`` a pin capacitance of 0.26 to 0.32 pF
(fast to slow corner) and ``reg_clk`` 0.087 to 0.095 pF. The tree builder
roots each tree in the middle of its sinks and leaves the port net without a
buffer, so in R8 the ``core_clk`` pin drove two roots, ``delaybuf_22_core_clk``
beside the pin and ``clkbuf_0_core_clk`` about 1 mm away, over about 2.3 mm
of routed wire. On sign-off's parasitics that net had 0.656 ns of slew at
``clkbuf_0_core_clk/A`` at the slow corner, the worst of the tree, and the
models, which assume a sharp edge at the pin, could not show it.

R9 is built with the clock-tree scripts of commit ``95411e8`` from R8's
placement (synthesis, floorplan and placement are unchanged), on 7 threads in
a checkout of its own. The views, the model check and the ECO revision E5 come
from the same run.

Cause
-----

Besides the port net, the worst slews were on trunk nets between the channels
of the buffer column. Such a net cannot cross an SRAM, and the router takes it
round the column's west end. In R8 the net ``clknet_1_1_0`` of the counter
tree's sample branch ran 1,934 um for 200 um between its driver and its one
load, and ``clknet_5_19_0_core_clk_regs`` 1,834 um, with 0.50 ns and 0.51 ns
of slew on the routed layout:

.. code-block:: text

   Net clknet_1_1_0_u_density_accumulator.u_counter_tree.sample_clock
    Wire capacitance: 0.3913-0.3913
   clknet_1_1_0_...sample_clock {'Metal5': 1727, 'Metal4': 207} total 1934 bbox 402.24 821.1 1294.56 994.98

Fix
---

``flow/post_cts.tcl`` now does four things that R8's did not:

* It puts an ``sg13g2_buf_16`` beside each clock pin and hangs every branch on
  it. The ``core_clk`` buffer stands at (1,334.9, 1,459.1) um, 20 um below its
  pin. The ``reg_clk`` pin stands over the mask SRAM, which leaves 3.4 um to
  the core edge, so its buffer stands beside the SRAM's east end at
  (433.9, 1,459.1) um, 362 um from the pin.
* It routes the tree globally and gives each clock net whose slew on
  global-route parasitics is over 0.18 ns a repeater halfway along the routed
  path to its farthest slow pin, read from the net's global-route guides,
  until no net is over. In R9 that took three rounds and 12 repeaters:

  .. code-block:: text

     round 1: worst clock-tree slew 0.631 ns on global-route parasitics, 9 nets over 0.18 ns
     round 2: worst clock-tree slew 0.236 ns on global-route parasitics, 2 nets over 0.18 ns
     round 3: worst clock-tree slew 0.199 ns on global-route parasitics, 1 nets over 0.18 ns
     round 4: worst clock-tree slew 0.164 ns on global-route parasitics, 0 nets over 0.18 ns

* It estimates clock wires with the resistance of Metal4 and Metal5, on which
  they are routed, and not with the platform's clock wire value, which is about
  four times higher. With the platform's value, the repeated branches read
  1.4 ns later on placement estimates than on global routes, and the timing
  repair at the end of the stage would have mended hold against that.
* Before gates and leaves are balanced, it balances large trunk branches
  (100 registers or more) against each other with delay cells in front of the
  earlier ones, deepest nets first. The root buffer takes the port net's slow
  edge off the register tree, which then arrived about 0.2 ns before the
  gated tree, and one repeater put half the gated tree 0.23 ns after the other
  half.

The first run of these changes had no branch balance (C2). Its leaf pass
raised every leaf of the register tree one at a time, 84 groups in its first
20 minutes, and was stopped. With the branch balance the stage raised three
branches and then 13 groups with 18 cells:

.. code-block:: text

   branch clkbuf_leaf_3_core_clk    384 registers, median 2.302 ns against 2.364 ns, raised 0.141 of 0.062 ns by buf_4
   branch clkbuf_leaf_4_core_clk    384 registers, median 2.283 ns against 2.436 ns, raised 0.185 of 0.154 ns by buf_1
   branch delaybuf_22_core_clk      960 registers, median 2.160 ns against 2.440 ns, raised 0.238 of 0.249 ns by buf_1 buf_4
   after: 13 groups raised by 18 cells, latency with detours 2.311 to 2.893 ns

The clock report (``scripts/clock_report.tcl``) estimates clock wires the same
way on a placed or clock-tree database.

Results
-------

Clock figures are from ``scripts/clock_report.tcl`` on the final layout with
sign-off's extracted parasitics (slow corner at maximum RC), mode ``func``,
for both runs. The register spread there equals sign-off's clock skew. The
flow's own extraction gives a lower slow-corner spread (0.862 ns in R8,
0.805 ns in R9). Pin capacitances are those of the functional models that
``make views`` wrote.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R8
     - R9
   * - ``core_clk`` pin capacitance, slow / typ / fast
     - 0.3160 / 0.2879 / 0.2601 pF
     - 0.0189 / 0.0197 / 0.0207 pF
   * - ``reg_clk`` pin capacitance, slow / typ / fast
     - 0.0952 / 0.0907 / 0.0866 pF
     - 0.0497 / 0.0472 / 0.0450 pF
   * - ``core_clk`` worst clock-tree slew, slow / typ / fast
     - 0.656 / 0.486 / 0.429 ns
     - 0.244 / 0.193 / 0.179 ns
   * - ``reg_clk`` worst clock-tree slew, slow / typ / fast
     - 0.174 / 0.119 / 0.084 ns
     - 0.140 / 0.094 / 0.064 ns
   * - ``core_clk`` insertion delay, slow (mean)
     - 2.408 to 3.340 ns (2.588)
     - 2.382 to 3.249 ns (2.554)
   * - ``core_clk`` insertion delay, typ (mean)
     - 1.543 to 2.295 ns (1.673)
     - 1.559 to 2.189 ns (1.669)
   * - ``core_clk`` insertion delay, fast (mean)
     - 1.055 to 1.674 ns (1.165)
     - 1.087 to 1.569 ns (1.173)
   * - ``reg_clk`` insertion delay, slow / typ / fast
     - 0.998 to 1.023, 0.642 to 0.655, 0.437 to 0.453 ns
     - 1.040 to 1.056, 0.670 to 0.680, 0.456 to 0.480 ns
   * - ``core_clk`` spread and sign-off skew, slow / typ / fast
     - 0.933 / 0.752 / 0.618 ns
     - 0.867 / 0.630 / 0.482 ns
   * - ``reg_clk`` spread and sign-off skew, slow / typ / fast
     - 0.024 / 0.013 / 0.016 ns
     - 0.016 / 0.010 / 0.024 ns
   * - Worst gated-branch offset, slow
     - +0.293 ns
     - +0.226 ns
   * - SRAM lead after routing, slow (flow extraction)
     - 0.42 to 0.77 ns
     - 0.54 to 0.67 ns
   * - Hold buffers: tree, global route
     - 604, 95
     - 729, 25
   * - Hold buffers: routed-layout rounds 1, 2, 3
     - 6, 4, 0
     - 19, 2, 0
   * - Sign-off port skew (``clocks``)
     - 0.134 ns
     - 0.172 ns
   * - Clock-pin slew at typical (sign-off)
     - 73.3 ps
     - 56.2 ps
   * - Setup slack, slow (sign-off)
     - +0.673 ns
     - +0.606 ns
   * - Hold slack, fast (sign-off)
     - +0.078 ns
     - +0.075 ns
   * - Standard-cell area (sign-off)
     - 448,906 um2
     - 446,691 um2

The worst clock-tree slew at the slow corner is under the 0.25 ns we aimed
for, at the input of a branch-balance cell (``clock_balance_210577/A``). The
register spread at the slow corner fell from 0.933 to 0.867 ns and did not
reach 0.4 ns, for the reason given in R8: the latest registers are still the
counter tree's rows behind the sample gate, whose detailed routes run longer
than their global routes. The tree stage mended more hold (729 buffers against
604) because its estimates now carry the repeated clock wires at their real
length, and global routing and the routed layout then needed fewer (25 and
21 against 95 and 10).

``reg_clk`` misses the 25 fF aim, with 0.050 pF at the slow corner and
0.045 pF at the fast one. Its pin net is the 362 um wire on Metal5 along the
die edge from the pin to the root buffer, about 0.03 pF of wire beside the
buffer's 0.016 pF, and no cell can stand nearer while the pin stands over the
mask SRAM. A smaller root cell (``sg13g2_buf_4``, 3.5 fF) would leave about
0.035 pF; this was worked out from the Liberty and the extracted wire, not
run. Moving the pin would change the pin order that the chip holds, which
this release keeps.

Sign-off
--------

Sign-off ran in full in R9's checkout (``build/signoff_full``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 120 s
   PASS  clocks       16 of 16 items passed, 267 s
   PASS  lvs          13 of 13 items passed, 756 s
   PASS  drc          3 of 3 items passed, 1462 s
   figures: ... cell_area_um2=4.4669e+05 wire_length_um=1.8839e+06 power_mw=45.477 period_ns=8.695 setup_slack_ns=0.60587 hold_slack_ns=0.075197 ...
   SIGNOFF PASS wdb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in that checkout. In the project's
own checkout, where it applies, ``signoff run signoff/wdb.toml --release`` on
R9's layout gave ``SIGNOFF PASS wdb: 30 passed``, the record check included. Static IR drop is
0.14% on VDD (1.51 mV) and 0.08% on VSS (0.89 mV). On the final layout the
project's checks passed: the scan shift simulation (8 chains, 3,266 flops),
the four-state reset simulations, the capture loop, the floorplan check on
the routed layout, the LEF check, the model check and their failing
demonstrations.

E5: the ECO revision on R9
--------------------------

E5 runs the ECO revision's flow on R9's routed database with the RTL patch of
release 1.0 unchanged. Two of the layout scripts stopped or went wrong on R9
and were changed, each for a cause that R8's layout did not have:

* ``flow/eco/apply_patch.tcl`` stopped on the fourth tolerance register:

  .. code-block:: text

     Error: apply_patch.tcl, 408 ECO: no scan enable with a free load near u_register_file.tolerance\[3\]$_DFFE_PN0P_.

  It took the scan enable of the nearest register within 300 um whose enable
  net had a free load, and the nets near the register file had three free
  loads for four new registers. The enable is now searched at any distance
  (306 um for ``tolerance[3]``); the chain position is still taken within
  300 um.
* ``flow/eco/cone_patch.py`` swept two hold buffers that drove both a rewired
  gate and a scan input, because its sweep ignored scan-input loads, which
  only a removed register may do (the layout script bridges its chain). The
  first sign-off of E5 failed on them:

  .. code-block:: text

     FAIL  structure    5 of 6 items passed, 16 s
             fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": eco_remap1_146.A, u_register_file.access_read_data[11]$_SDFF_PP0_.SCD
     FAIL  constrained  17 of 19 items passed, 281 s

  The sweep now keeps any other cell that drives a scan input, and the patch
  removes 44 base cells in place of 46.

The eight new flops joined the same eight ``core_clk`` leaves as in E4
(``clknet_leaf_67``, ``69``, ``77``, ``81``, ``82``, ``85``, ``86`` and ``90``
of the register tree, 16 to 36 um away), but not in the same pairs: the four
``fail_allowance`` flops and ``tolerance[2]`` and ``tolerance[3]`` each took
another of those leaves than in E4, because the patch places them a little
differently. Both trees are built from the same placement, and the root
buffers and repeaters sit above the leaves.

The second full sign-off passed every check but ``record``: the disturbance
was 281 against E4's recorded 267, beyond the 2% that the check allows. It is
within the limit of 300, so the figure was renewed with ``signoff run
signoff/wdb_eco.toml --only frozen,goals --record`` and committed
(``runs/signoff.csv``); every other recorded figure lies within its tolerance.
With the renewed record, ``signoff run signoff/wdb_eco.toml --release`` on
E5's layout, in the project's own checkout, gave ``SIGNOFF PASS wdb_eco: 31
passed; not applicable: rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - E4 (on R8)
     - E5 (on R9)
   * - Disturbance (added, moved, resized)
     - 267 (266, 0, 1)
     - 281 (279, 1, 1)
   * - Base cells removed
     - 46
     - 44
   * - Setup slack, slow (sign-off)
     - +0.127 ns
     - +0.190 ns
   * - Hold slack, fast (sign-off)
     - +0.080 ns
     - +0.077 ns
   * - Capture loop against 8.10 ns
     - 7.89 ns
     - 7.83 ns
   * - ``core_clk`` skew, slow / typ / fast (sign-off)
     - 0.932 ns at slow
     - 0.867 / 0.630 / 0.481 ns
   * - Standard-cell area
     - 451,669 um2
     - 449,690 um2
   * - Power, sustained workload, slow corner
     - 45.39 mW
     - 45.55 mW
   * - Static IR drop, VDD and VSS
     - 0.12% and 0.11%
     - 0.14% and 0.08%

The project's checks on the E5 layout passed: the patch's self-check and its
failing demonstration, the scan shift simulation (8 chains, 3,274 flops; the
eight new flops all went into chain 6, as in E4), the four-state reset
simulation, the capture loop (7.830 ns, 0.270 ns of margin), the floorplan,
pin, chain and layer check, and the power grid against the base (all 32,968
supply shapes unchanged) with its failing demonstration.

Release 1.1
-----------

Release 1.1 is commit ``8d12a1e``. A fresh clone ran ``make signoff`` from an
empty ``build/`` on 7 threads beside other runs, from 06:22 to 08:33: 64
minutes to the base's GDS, 21 for its sign-off, 3 for its checks and views,
18 for the ECO to GDS, 20 for its sign-off and 5 for its checks and views.
It was started at ``0b5d46f`` and moved to ``8d12a1e`` 49 minutes in, during
the base's routed-layout repair and before any sign-off; the two commits
differ only in ``runs/signoff.csv``. Three earlier clean runs were stopped
when R9's own checkout found a fault that they would have met: the model
check's first clock-edge allowance, and the two ECO script faults.

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN SHIFT PASSED: 8 chains, 3266 flops
   capture loop arrival 4.459 ns at the register input, budget 4.75 ns, margin 0.291 ns
   MODEL CHECK PASSED
   SIGNOFF PASS wdb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN SHIFT PASSED: 8 chains, 3274 flops
   capture loop arrival 7.830 ns at the register input, budget 8.10 ns, margin 0.270 ns
   MODEL CHECK PASSED
   PIN ORDER CHECK PASSED

Its final netlists, DEFs and routed databases of both levels equal R9's and
E5's byte for byte, and KLayout's layout comparison found the GDS files
identical. CI (``.ci/run`` with an empty HOME, in a fresh clone at
``0b5d46f``) passed in 18.5 minutes.
