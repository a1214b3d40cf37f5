R8: the clock tree at its cause
===============================

R6 passed sign-off with 1.15 ns of clock skew at the slow corner. The latest
registers sat behind the extrema tracker's clock gates, whose branch ran round
the extrema SRAM, and the routed-layout repair added about 170 hold buffers
for them. R7 and R8 were built side by side from an empty ``build/``, both
at 7 threads and both with the routed-layout repair of commit ``77f2bac``
(below). R7 keeps R6's clock-tree scripts and is the reference. R8 adds the
tree changes of commit ``ffda6ad`` and is the signed-off base revision.

Cause
-----

The tree builder roots a gated branch at the middle of its registers' box.
One register of the extrema column gate sat south of the record buffer above
it and the other fifteen north, so the branch root fell on the SRAM, was
legalized to its south edge, and the branch crossed the SRAM twice. The
builder also puts a chain of delay buffers in front of each gate to even it
out against the free registers, on placement estimates that miss the detours
clock wires take round the SRAMs. On the routed layout those registers then
arrived up to 0.6 ns after the ungated ones.

Fix
---

``flow/clock_tree.tcl`` moves a register that lies across an SRAM from the
rest of its gate's registers to the branch's side of that SRAM (one register
in R8), before the tree is built. ``flow/post_cts.tcl`` then routes the tree
globally once, adds each register's detour (global-route latency less the
estimate) to its estimate, takes delay buffers out in front of gates whose
registers are late by that measure (7 buffers), and raises early gates and
leaves by a delay cell up to a window of 0.30 ns under the latest registers
(13 groups, 13 cells). The capture control's leaves keep at most six sinks
(34 leaves with 81 free loads, for the ECO's eight flops).

The routed-layout repair's last ``repair_design`` stopped on RSZ-0074 in R6's
third round. The net was a scan-enable fanout net whose incremental global
route the session did not hold: once every net had a wire,
``repair_timing`` had switched the parasitics source to the routed wires,
and ``repair_design`` then rebuilt buffer trees from global routes that did
not exist. ``flow/route_eco.tcl`` now sets the source to placement before
each ``repair_design``, and the catch is gone, so any error stops the stage.
Neither R7 nor R8 met RSZ-0074 in any round.

Results
-------

Spreads are the register arrival spreads of ``scripts/clock_report.tcl`` on
the final layout with extracted parasitics, mode ``func`` (SRAM clock pins
aside). R7's and R8's flow figures are from the flow's own final report;
R6's and R8's sign-off figures are from sign-off's full runs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - R6
     - R7
     - R8
   * - ``core_clk`` spread, slow corner
     - 1.15 ns (sign-off skew)
     - 1.086 ns
     - 0.862 ns
   * - ``core_clk`` spread, fast corner
     -
     - 0.682 ns
     - 0.694 ns
   * - ``core_clk`` insertion delay, slow (mean)
     -
     - 2.250 to 3.336 ns (2.458)
     - 2.304 to 3.166 ns (2.493)
   * - ``core_clk`` insertion delay, fast (mean)
     -
     - 1.048 to 1.730 ns (1.194)
     - 1.087 to 1.780 ns (1.215)
   * - Worst gated-branch offset, slow
     -
     - +0.606 ns
     - +0.254 ns
   * - ``reg_clk`` spread, slow and fast
     -
     - 0.017 ns, 0.016 ns
     - 0.026 ns, 0.017 ns
   * - Sign-off clock skew (``clocks``)
     - 1.15 ns
     - not run
     - 0.933 ns
   * - Hold buffers: tree, global route
     -
     - 621, 7
     - 604, 95
   * - Hold buffers: routed-layout rounds 1, 2, 3
     - about 290 in all
     - 153, 15, 1
     - 6, 4, 0
   * - Standard-cell area
     - 446,860 um2
     - 446,809 um2
     - 448,906 um2
   * - Setup slack, slow (sign-off)
     - +0.690 ns
     - +0.333 ns (flow)
     - +0.673 ns (flow +0.329 ns)
   * - Hold slack, fast (sign-off)
     - +0.083 ns
     - +0.084 ns (flow)
     - +0.078 ns (flow +0.077 ns)

The flow's setup figure is lower than sign-off's because the flow also holds
the capture loop to a 4.95 ns maximum delay. The hold repair now happens
before routing, where it is cheap, and the routed-layout rounds added 10
buffers in place of 169.

The spread did not reach the 0.4 ns we aimed for. The latest registers in R8
are three counter-tree row registers at 3.166 ns, and the counter tree's
sample gate (256 registers, +0.243 ns) and the register file's read gate (32
registers, +0.254 ns) remain the latest branches. The balance is worked out on
global-route latencies before detailed routing and before the hold buffers of
global route, and the detailed routes of those branches run longer than their
global routes. At the fast corner the spread stayed as it was. A second pass
after detailed routing would need a clock ECO on the routed layout, which
the base's frozen flow does not take now. The tree change improved on R6 with
sign-off passing, so R8's flow is kept.

Sign-off
--------

Sign-off ran in full with ``--record`` (``build/signoff_r8``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 405 s
   PASS  clocks       16 of 16 items passed, 438 s
   PASS  rtl          7 of 7 items passed, 634 s
   PASS  lvs          13 of 13 items passed, 796 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=3.2856e+06 core_area_um2=3.2014e+06 cell_area_um2=4.4891e+05 ... power_mw=45.322 period_ns=8.695 setup_slack_ns=0.67346 hold_slack_ns=0.07769 ...
   SIGNOFF PASS wdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The outline goal (``die_area_um2`` at most 3,285,600 um2) passes. On the
final layout the project's checks passed: the scan shift simulation (8
chains, 3,266 flops), the four-state reset simulations of the synthesized and
final netlists and their failing demonstration, the capture loop (4.401 ns
against 4.75 ns, margin 0.349 ns) and its failing demonstration, the clock
report's failing demonstration, and the floorplan check on the placed layout
(51.7% of the notched core) and on the routed layout (54.7%, given and not
judged). The floorplan check on the routed layout stopped on a method that
dbWire lacks until commit ``a32d826``; it passed after that.
