E1 to E4: the ECO revision on R8's layout
=========================================

The ECO runs start from R8's routed database, which ``make`` rebuilds
unchanged, and add the fail tolerance as scripted stages (``flow/eco.mk``).
Each run synthesizes the patched RTL, writes the cone patch, applies it to a
copy of R8's database, repairs and routes in two rounds, fills and writes the
GDS, and is then judged by sign-off's full run of ``signoff/wdb_eco.toml``.
E1 and E2 failed on the patch's function, E3 passed every check but the
disturbance goal, and E4 is the signed-off ECO revision.

E1: nets with two drivers
-------------------------

The patch script made a copied net again each time a second load reached it
through an inverter or a one-gate resubstitution, so 11 new nets had two
drivers. The patch held 451 cells and 8 flops, and repair added 42.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 18 s
           fail drivers: 11 nets with drivers that can fight not listed under [[allow]] what = "drivers": eco_net_1, eco_net_13, eco_net_163, eco_net_165, eco_net_172 and 6 more
   FAIL  equiv        5 of 6 items passed, 477 s
           fail registers: 1 of 3274 registers' next states differ from the synthesised netlist: u_capture_control.buffer_state_a[1]
   FAIL  goals        3 of 4 items passed, 0 s
           fail disturbance: 501 (at most 300)
   SIGNOFF FAIL wdb_eco (not signed off): 23 passed; failed: gatesim, equiv, rtl, structure, power, ir, goals; not applicable: rebuilt, levels, faults, record

The script now makes each new net once, and checks the patch on a copy of the
base netlist before it writes it: one driver on each net, and every compared
input equal to the new netlist's on the same random patterns
(``make eco-patch-fails`` shows the check failing on a patch without its first
rewired input).

E2: a match that random patterns did not tell apart
---------------------------------------------------

With one driver on each net and a patch of 431 cells and 8 flops, the same
register still differed. The patch script had taken a base net for a net of
the new netlist because their functions agreed on all 8,192 random patterns,
and the self-check, which used the same patterns, could not see it. The
routed ECO netlist agreed with the new netlist on those patterns too, but not
on 2**20 of them. The gate simulation showed the effect in every bench run at
the first kept record:

.. code-block:: text

   FAIL  gatesim      13 of 24 items passed, 471 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 64556.028 ns, core cycle 7425: capture_flag low in cycle 7425, expected high for the kept record whose column 255 was on the bus in cycle 7421
   FAIL  equiv        5 of 6 items passed, 577 s
           fail registers: 1 of 3274 registers' next states differ from the synthesised netlist: u_capture_control.buffer_state_a[1]
   PASS  frozen       7 of 7 items passed, 116 s
   PASS  slack        39 of 39 items passed, 397 s

The run was stopped before its drc check. The patch script now compares on
2**20 patterns and searches resubstitutions on the first 8,192, confirming
each on all of them. The patch then holds 435 cells and 8 flops.

E3: the patch as the ECO netlist maps it
----------------------------------------

The patch of 435 cells and 8 flops was applied to a copy of R8's database
with every other cell locked. The new flops joined eight clock leaves of
``core_clk`` that had free loads, 13 to 32 um away, and chains 5 and 6 next to
their neighbours. The first repair round found 22 fanout misses on the copied
cells and added or changed 36 cells, the second changed nothing. Compared on
2**20 fresh patterns (seed 7), the routed ECO netlist equals the ECO's
synthesized netlist at every compared input.

.. code-block:: text

   ECO patch: 443 cells added, 8 of them registers; 46 base cells removed; 30 inputs changed
   ECO instances added or changed by the repair: 36
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  frozen       7 of 7 items passed, 139 s
   PASS  gatesim      24 of 24 items passed, 412 s
   PASS  slack        39 of 39 items passed, 133 s
   FAIL  goals        3 of 4 items passed
           fail disturbance: 479 (at most 300)
   figures: ... cell_area_um2=4.5312e+05 ... power_mw=45.425 period_ns=8.695 setup_slack_ns=0.67197 hold_slack_ns=0.079855 ... disturbance=479
   SIGNOFF OPEN wdb_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

``frozen`` found no change to ports, pins, pin order, outline, the clock tree
(the eight new flops excepted) or TopMetal1. The project's checks on the ECO
layout passed: the patch's self-check and its failing demonstration, the scan
shift simulation (8 chains, 3,274 flops), the four-state reset simulation
(667 cycles, no unknown control output), the floorplan, pin, chain and layer
check (54.9% of the notched core routed, no TopMetal2 shape), the power grid
against the base (all 32,968 supply shapes unchanged) and its failing
demonstration, and the clock report.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base, R8
     - ECO, E3
   * - Capture loop arrival, slow corner
     - 4.40 ns (budget 4.75 ns)
     - 6.73 ns (budget 8.10 ns)
   * - Setup and hold slack (sign-off)
     - +0.673 ns, +0.078 ns
     - +0.672 ns, +0.080 ns
   * - ``core_clk`` spread, slow and fast
     - 0.862 ns, 0.694 ns
     - 0.861 ns, 0.694 ns
   * - Disturbance: added, moved, resized (removed)
     -
     - 477, 0, 2 (46)
   * - Standard-cell area, placed cells
     - 448,906 um2, 24,338
     - 453,117 um2, 24,770
   * - Power, sustained workload
     - 45.32 mW
     - 45.42 mW

The disturbance stayed open. The base netlist has no per-lane fail result, so
the patch must rebuild the lane compares (``doc/plan.rst``, Physical change).

E4: the patch mapped for instances
----------------------------------

Of E3's 435 patch cells, 71 were inverters and about 150 formed the lane count
and the allowance sum. The copied cones keep the ECO netlist's mapping, which
ABC chose for area, while the limit counts instances. ``cone_patch.py
--remap`` now writes the combinational patch as a small netlist whose inputs
are the base nets that it reads, maps it again with ABC from a Liberty copy in
which every cell costs 100 plus its area, and then takes every patch net whose
function a base net carries from that net. The first mapping gave 284 cells,
24 of its nets were found in the base (8 of them as complements), and the
second mapping left 242 cells. A full-adder form of the lane count in the RTL
was tried first and gave more cells (``doc/plan.rst``), so the RTL patch is
unchanged.

.. code-block:: text

   ECO patch mapping round 1: 284 cells in place of 435
   ECO patch mapping round 1: 24 patch nets found in the base (8 of them inverted)
   ECO patch mapping round 2: 243 cells in place of 242
   ECO cells copied: 242; registers added: 8; inputs rewired: 14; base cells removed: 46
   ECO patch self-check: the patched base netlist matches the new netlist at all 9171 compared inputs
   ECO before slew violations 0, capacitance violations 0, fanout violations 10
   ECO instances added or changed by the repair: 17
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  frozen       7 of 7 items passed, 119 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=4.5167e+05 ... power_mw=45.391 period_ns=8.695 setup_slack_ns=0.12707 hold_slack_ns=0.079727 ... disturbance=267
   SIGNOFF PASS wdb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The first repair round buffered ten base nets that the patch had taken over
the fanout limit of 8 (sample and mask register outputs among them) and
resized one base cell. The second changed nothing. The first full run gave
every check a pass but goals, which asked for the pending row of the
disturbance to be removed, and record, whose figures were still E3's. The
row was removed and the run repeated with ``--record``, which gave the
verdict above.

The patch is mapped without a delay target, so the capture loop is longer
than in E3. It now starts at a mask bit of S3, and its logic after the base's
compare cells (1.90 ns) is the patch's lane result, lane count and allowance
sum. It arrives at 7.89 ns against the budget of 8.10 ns, and it is the
design's worst setup path (+0.127 ns in sign-off).

.. code-block:: text

   capture loop arrival 7.892 ns at the register input, budget 8.10 ns, margin 0.208 ns
   LOOP PASS

The project's checks on the E4 layout passed: the patch's self-check and its
failing demonstration, the scan shift simulation (8 chains, 3,274 flops), the
four-state reset simulation (667 cycles, no unknown control output), the
floorplan, pin, chain and layer check (54.8% of the notched core routed, no
TopMetal2 shape), the power grid against the base (all 32,968 supply shapes
unchanged) and its failing demonstration, the clock report, the LEF check of
the ECO views and the pin order comparison. The eight new flops joined eight
``core_clk`` leaves with free loads, 16 to 36 um away, and all went into
chain 6 (462 flops against the base's 454).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base, R8
     - ECO, E3
     - ECO, E4
   * - Patch cells before repair
     -
     - 435 and 8 flops
     - 242 and 8 flops
   * - Disturbance: added, moved, resized (removed)
     -
     - 477, 0, 2 (46)
     - 266, 0, 1 (46)
   * - Capture loop arrival, slow corner
     - 4.40 ns (budget 4.75 ns)
     - 6.73 ns (budget 8.10 ns)
     - 7.89 ns (budget 8.10 ns)
   * - Setup and hold slack (sign-off)
     - +0.673 ns, +0.078 ns
     - +0.672 ns, +0.080 ns
     - +0.127 ns, +0.080 ns
   * - ``core_clk`` spread, slow and fast
     - 0.862 ns, 0.694 ns
     - 0.861 ns, 0.694 ns
     - 0.861 ns, 0.694 ns
   * - Standard-cell area, placed cells
     - 448,906 um2, 24,338
     - 453,117 um2, 24,770
     - 451,669 um2, 24,559
   * - Power, sustained workload
     - 45.32 mW
     - 45.42 mW
     - 45.39 mW

Release 1.0
-----------

A fresh clone at commit ``b68a74d`` ran ``make signoff`` from an empty
``build/`` on 7 threads in 1 hour 46 minutes. Both levels' final netlists,
DEFs and routed databases equal R8's and E4's byte for byte, and KLayout's
layout comparison found the GDS files identical. In that clone:

.. code-block:: text

   SIGNOFF PASS wdb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS wdb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN SHIFT PASSED: 8 chains, 3274 flops
   FOUR-STATE PASS
   LOOP PASS
   FLOORPLAN CHECK PASSED
   GRID CHECK PASSED
   LEF CHECK PASSED
   PIN ORDER CHECK PASSED

``signoff run --release`` then gave ``SIGNOFF PASS`` for ``wdb`` and for
``wdb_eco`` in the clone, where the lock check has nothing to compare. In the
project's own checkout, where the lock check applies, the same runs gave:

.. code-block:: text

   SIGNOFF PASS wdb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wdb_eco: 31 passed; not applicable: rebuilt, levels, faults
