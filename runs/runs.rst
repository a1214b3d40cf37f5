Runs
====

Every run that decided something. Slack is at the slow corner in ``func``
(setup) and at the fast corner (hold), from the flow's own reports with
placement or global-route parasitics unless the row says otherwise. Area is
standard-cell area without the SRAMs (1,050,747 um2).

.. list-table::
   :header-rows: 1
   :widths: 7 18 12 9 8 9 10 8 19

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - full RTL before the readout fix (f36e4db less one edit)
     - placement
     - +0.767
     - 0
     - -0.736
     -
     -
     - 374,792
   * - G1
     - as P1
     - global route, 40 um channel
     -
     -
     -
     - 4,274
     -
     -
   * - G2
     - as P1
     - global route, 100 um channel
     -
     -
     -
     - 110
     -
     -
   * - P2
     - fda40f4
     - placement, chains stitched
     - +1.103
     - 0
     - -0.699
     -
     -
     - 362,784
   * - C1
     - fda40f4
     - clock tree and repair
     - +0.94
     - 0
     - -0.001
     -
     -
     -
   * - R1
     - fda40f4
     - GDS, full sign-off (extracted)
     - -0.014
     - -0.014
     - -0.086
     - 0
     - 0
     - 436,701
   * - R2
     - fda40f4
     - GDS, full sign-off (extracted)
     - +0.212
     - 0
     - -0.106
     - 0
     - 0
     - 450,583
   * - R3
     - c7297d4
     - GDS, full sign-off (extracted)
     - -0.118
     - -0.179
     - +0.090
     - 0
     - 0
     - 472,600
   * - R4
     - c7297d4
     - routed, repair rounds (trial)
     -
     -
     -
     - 0
     - 0
     -
   * - R5
     - 493a919
     - GDS, full sign-off (extracted)
     - +0.691
     - 0
     - +0.082
     - 0
     - 0
     - 446,892
   * - R6
     - 493a919
     - GDS, full sign-off (extracted), SIGNOFF PASS
     - +0.690
     - 0
     - +0.083
     - 0
     - 0
     - 446,860
   * - R7
     - 493a919
     - GDS, R6's tree with the repair of 77f2bac, reference
     - +0.333
     - 0
     - +0.084
     - 0
     - 0
     - 446,809
   * - R8
     - 493a919
     - GDS, tree of ffda6ad, full sign-off (extracted), SIGNOFF PASS
     - +0.673
     - 0
     - +0.078
     - 0
     - 0
     - 448,906
   * - E1
     - 493a919 with eco/rtl.patch
     - ECO on R8, full sign-off, FAIL (two drivers on 11 nets)
     - +0.671
     - 0
     - +0.079
     - 0
     - 0
     - 453,260
   * - E2
     - as E1
     - ECO on R8, sign-off stopped (equivalence fails on one register)
     -
     -
     -
     - 0
     -
     -
   * - E3
     - as E1
     - ECO on R8, full sign-off, SIGNOFF OPEN (disturbance 479)
     - +0.672
     - 0
     - +0.080
     - 0
     - 0
     - 453,117
   * - E4
     - as E1
     - ECO on R8, patch mapped for instances, full sign-off, SIGNOFF PASS (disturbance 267)
     - +0.127
     - 0
     - +0.080
     - 0
     - 0
     - 451,669
   * - C2
     - 493a919
     - clock tree on R8's placement, root buffers and repeaters without the branch balance, stopped
     -
     -
     -
     -
     -
     -
   * - R9
     - 493a919
     - GDS, root buffer at each clock pin (95411e8), full sign-off (extracted), SIGNOFF PASS
     - +0.606
     - 0
     - +0.075
     - 0
     - 0
     - 446,691
   * - E5
     - 493a919 with eco/rtl.patch
     - ECO on R9 with the scripts of 0b5d46f, full sign-off, SIGNOFF PASS (disturbance 281)
     - +0.190
     - 0
     - +0.077
     - 0
     - 0
     - 449,690
   * - S1
     - 493a919
     - GDS, first spare clusters, full sign-off (failed the record only); floorplan check found two resized spare flops and spares in kept channels
     - +0.093
     - 0
     - +0.070
     - 0
     - 0
     - 463,131
   * - R10
     - 493a919
     - GDS, spare clusters (6f9905d), full sign-off (extracted), SIGNOFF PASS
     - +0.014
     - 0
     - +0.072
     - 0
     - 0
     - 464,637
   * - E6
     - 493a919 with eco/rtl.patch
     - ECO on R10 with the scripts of 8cf39a1, full sign-off, SIGNOFF PASS (disturbance 250, every spare kept)
     - +0.022
     - 0
     - +0.071
     - 0
     - 0
     - 467,469
   * - M1
     - 493a919 with meco/rtl.patch
     - metal-only change on R10's final database (8cf39a1), full sign-off, SIGNOFF PASS (no cell added, moved or resized, 78 nets rerouted)
     - +0.015
     - 0
     - +0.071
     - 0
     - 0
     - 464,637
   * - T1
     - 493a919
     - tree stage, stopped: spare flops hung straight on leaves; 41 to 45 repeaters in five rounds, worst 0.426 and 1.367 ns on global-route parasitics
     -
     -
     -
     -
     -
     -
   * - T2
     - 493a919
     - tree builder, stopped: spares in the tree without ``-balance_levels``; the same six-level register tree
     -
     -
     -
     -
     -
     -
   * - B
     - 493a919
     - detailed route, stopped: spares in the tree, hold floor, repeater bar 0.15 ns; 16 repeaters, 32 groups and 42 cells balanced; its routed-layout repair stopped twice on RSZ-0074, mended in 9486752, and then ran its three rounds
     - -0.23 (global route)
     -
     - +0.009 (tree)
     - 0
     -
     -
   * - T3
     - 493a919
     - tree stage, stopped: spare clusters on the trunk without a tap buffer; 37 repeaters, more than 180 groups raised
     -
     -
     -
     -
     -
     -
   * - T4
     - 493a919
     - tree stage: tap buffers, spares out of the balance; clock report failed leaf fanout (14 loads)
     - +0.054 (tree)
     -
     - -0.057 (tree)
     -
     -
     -
   * - R11
     - 493a919
     - GDS, flow of 9486752 from R10's placement, full sign-off (extracted), SIGNOFF PASS
     - +0.638
     - 0
     - +0.079
     - 0
     - 0
     - 465,731
   * - E7
     - 493a919 with eco/rtl.patch
     - ECO on R11: first run failed sign-off's slack (-0.015 ns, capture loop); with the ECO repair's setup margin of 0.45 ns (1d69b06) full sign-off, SIGNOFF PASS (disturbance 250, every spare kept)
     - +0.127
     - 0
     - +0.077
     - 0
     - 0
     - 468,373
   * - M2
     - 493a919 with meco/rtl.patch
     - metal-only change on R11's final database (8cf39a1's spare patch), full sign-off, SIGNOFF PASS (no cell added, moved, resized or removed, 72 nets rerouted)
     - +0.638
     - 0
     - +0.080
     - 0
     - 0
     - 465,731
   * - T5
     - 493a919
     - global route, from R11's placement: fitted layer values from the tree stage on, repeater bar 0.20 ns; stopped (spread 0.935 ns and slew 0.249 ns on global-route parasitics with the fitted values)
     - +0.08 (global route)
     - 0
     - 
     - 
     - 
     - 
   * - T6a
     - 493a919
     - tree stage, stopped while balancing: clock buffers moved off detoured wires, first version (26 moves, Steiner trees taken for detours)
     - 
     - 
     - 
     - 
     - 
     - 
   * - T6
     - 493a919
     - global route: buffers moved off detoured wires across an SRAM (14), buf_8 spare taps; leaf 43 not moved (spread 0.682 ns on global-route parasitics)
     - +0.07 (global route)
     - 0
     - 
     - 
     - 
     - 
   * - T7
     - 493a919
     - global route: buffers moved off wires across an SRAM by place alone (16, leaf 43 among them); spread 0.353 ns, slew 0.220 ns at SRAM taps on global-route parasitics
     - +0.06 (global route)
     - 0
     - 
     - 
     - 
     - 
   * - R12
     - 493a919
     - GDS, T7 with buf_16 SRAM taps (trial T8), full sign-off with --record, SIGNOFF PASS; slew 0.270 ns and setup +0.475 ns miss their aims
     - +0.475 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 0
     - 0
     - 461,510
   * - R13
     - 493a919
     - GDS, R12 with repeater bar 0.17 ns and routed-layout repair margin 0.65 ns (trial T9), full sign-off with --record, SIGNOFF PASS; slew 0.255 ns misses
     - +0.685 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 0
     - 0
     - 463,800
   * - R14
     - 493a919
     - GDS, R13 with repeater bar 0.15 ns (trial T10; runs/R12/flow.patch), full sign-off with --record, SIGNOFF PASS; every aim of the base met, not a release
     - +0.716 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0
     - 461,040
   * - E8
     - 493a919 with eco/rtl.patch
     - ECO on R14 (flow of 8cda386, ECO scripts unchanged since 1d69b06), 7 threads, full sign-off with --record, SIGNOFF PASS (disturbance 243, every spare kept)
     - +0.179 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0
     - 463,733
   * - M3
     - 493a919 with meco/rtl.patch
     - metal-only change on R14's final database (spare patch unchanged since 8cf39a1), 7 threads, full sign-off with --record, SIGNOFF PASS (no cell added, moved, resized or removed, 65 nets rerouted)
     - +0.716 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0
     - 461,035
   * - A1
     - 493a919
     - GDS, R14's flow with SRAM diodes legalized beside their pins (a first version of flow/sram_diodes.tcl, before 1015d75 and not committed), 8 threads; strict antenna check: 1 net over (extrema A_ADDR[0], 242.0), sign-off not completed
     -
     -
     -
     - 0
     - 0
     -
   * - A2
     - 493a919
     - GDS stage stopped at the final report (PSM-0069): FIRM SRAM diodes in the wrong orientation (1015d75), 8 threads
     -
     -
     -
     - 0
     -
     -
   * - R15
     - 493a919
     - GDS, flow of 8de8682 (SRAM diodes FIRM under their pins), 8 threads, full sign-off with --record, SIGNOFF PASS; strict antenna check: no marker; rebuilt on a replaced machine by one make signoff at 6d22c68 with equal recorded figures, SIGNOFF PASS and with --release
     - +0.602 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0
     - 469,933
   * - E9
     - 493a919 with eco/rtl.patch
     - ECO on R15 (ECO scripts unchanged since 1d69b06, routed-layout repair of 8de8682), 8 threads, full sign-off with --record, SIGNOFF PASS (disturbance 248, every spare kept); strict antenna check: no marker; rebuilt on a replaced machine by one make signoff at 6d22c68 with equal recorded figures, SIGNOFF PASS and with --release
     - +0.165 (sign-off)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0
     - 472,731
   * - M4
     - 493a919 with meco/rtl.patch
     - metal-only change on R15's final database (spare patch unchanged since 8cf39a1), 8 threads, full sign-off with --record, SIGNOFF PASS (no cell added, moved, resized or removed, 71 nets rerouted); strict antenna check: no marker; rebuilt on a replaced machine by one make signoff at 6d22c68 with equal recorded figures, SIGNOFF PASS and with --release
     - +0.603 (sign-off)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0
     - 469,933

RTL freeze
----------

The RTL is frozen at commit ``493a919``. Later changes to ``rtl/`` need a
reason from a report, a review finding or a failing test, and each keeps the
port trace against the trial RTL (``make trace-compare``). The two changes
after the trial RTL (``c7297d4``, ``493a919``) each removed a register that
duplicated another, because synthesis merged the pair and sign-off's rtl check
could not pair the RTL register (runs R1 to R3).

Measured at the freeze, in run R5 (RTL of ``493a919``):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Standard-cell area after synthesis
     - 282,756 um2 (16,824 cells, 3,266 flip-flops)
   * - Standard-cell area after placement
     - 365,638 um2 (21,244 cells, scan flip-flops, port and repair buffers)
   * - SRAM area
     - 1,050,747 um2 (ten macros)
   * - Die
     - 2,220 x 1,480 um less a south-west notch of 777 x 592 um
   * - Core
     - the die polygon less a 10 um margin, from (10.08, 11.34) to
       (2,209.92, 1,466.64) um, notched core area 2,740,238 um2
   * - Utilization after placement
     - 51.7% over the notched core (target 52%)

The outline is the one of ``flow/outline.tcl`` (core width 2,200 um), which
the first placement of the full RTL set for 52% (``doc/floorplan.rst``).

Bench, mutants and coverage
---------------------------

Sign-off's function checks on commit fda40f4 (``make signoff-function``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed      (lines 100 %, branches 98.6 %)
   PASS  mutants      2 of 2 items passed      (all 29 of 30 caught; control 20 of 20)
           note: survivor 30 (all): rtl/wdb_readout.sv:140: bit 2 of a constant
           inverted in 'credit <= 4'(CREDITS - 1)'

The survivor issues the first extrema words later after a stall, but stayed
inside the readout gap limits that the specification then gave, so no test
written from it could fail on it. The port-trace comparison with the trial
RTL did see it.

The specification now gives the readout word timing exactly (Readout timing
in the interface document), and the bench checks every frame start and every
word's first valid cycle against it. The same function checks, rerun with
that bench (``signoff run signoff/wdb.toml --only lock,design,bench,coverage,mutants -j 4``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 140 s

   30,all,caught,"test=run_clear,seed=3","rtl/wdb_readout.sv:139: bit 2 of a constant inverted in 'credit <= 4'(CREDITS - 1)', ..."

Every drawn mutant is caught now (all 30 of 30, control 20 of 20), with lines
at 100% and branches at 98.6%. The lock check was not compared in that run.
Applied by hand to a copy of the RTL, the same mutation fails all ten bench
runs, and in each the first error is the step into the extrema. In
``keep_all``, for example:

.. code-block:: text

   ERROR at 164035.523 ns, core cycle 18866: rd_valid low in cycle 18866, frame word 2048 was due in cycle 18866 (2070 cycles after the frame start)

The testbench's first build took 19 minutes, because Verilator copies a
task's body into every caller and the register master was called from many
places. The master now runs in one process that the tests hand requests to,
and the bench builds in about half a minute.

Records
-------

- ``P1.rst``, ``G1.rst``: the first placement and the column channel.
- ``R1.rst``: the first routed layout and the first complete sign-off run.
- ``R2.rst``: the second routed layout, with the clock buffers moved back across the SRAMs.
- ``R3.rst``: repair on the routed layout, and the cause of the rtl miss.
- ``R5.rst``: the clock pin over the column channel, clock nets on Metal4 and Metal5, and the
  frozen RTL.
- ``R6.rst``: three repair rounds, and the first sign-off pass of the base revision.
- ``R8.rst``: the clock tree at its cause, against R7 on R6's tree scripts; the signed-off base revision.
- ``E1.rst``: the ECO runs E1 to E4 on R8's layout, and the ECO revision's sign-off.
- ``R9.rst``: one root buffer at each clock pin and repeaters on long clock wires (C2 and R9),
  and the ECO revision E5 on R9's layout; release 1.1.
- ``R10.rst``: spare cells in the base (S1 and R10), the ECO revision E6 and the metal-only
  revision M1 on R10; release 1.2.
- ``R11.rst``: diagnosis of R10's setup margin, clock tree and power, the tree-stage trials T1
  to T4 and B, the base R11, and the revisions E7 and M2 on it; release 1.3.
- ``R12.rst``: the causes of R11's clock-tree slew and register spread (global-route parasitics
  against extraction, a clock leaf hung across an SRAM), fitted layer values, and the tree-stage
  trials T5 to T8 with their flow in ``R12/flow.patch``.
- ``R14.rst``: R14's flow in the repository, its power by group and typical clock-pin slew,
  the revisions E8 and M3 on it; release 1.4.
- ``R15.rst``: antenna diodes at the SRAM pins and the strict antenna check, the trial
  layouts A1 and A2, the base R15 and the revisions E9 and M4 on it.
