R4 and R5: the clock pin over the channel and the frozen RTL
============================================================

R4 was a trial of commit ``fc2141e``'s flow on the RTL of ``c7297d4``, run
in its own flow variant through global routing, detailed routing and the
first two rounds of repair on the routed layout, with no sign-off run. R5 ran
the same flow on the frozen RTL (``493a919``) from synthesis to GDS in
``build/flow``, with two rounds of repair on the routed layout and the fix of
``453cf04``, and sign-off ran in full (``build/signoff_r5``, with
``--record``).

Global routing
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global-route stage
     - R3
     - R4
     - R5
   * - Hold endpoints repaired
     - 1,130 (worst -0.98 ns)
     - 174
     - 211
   * - Setup slack after repair (flow's estimate)
     - -0.14 ns
     - -0.04 ns
     - -0.01 ns
   * - Stage time, 8 threads (6 for R4)
     - log not kept
     - 4.5 min
     - 4.6 min

Repair on the routed layout
---------------------------

From the flow's logs of R5 (nominal extraction, worst over the slow and fast
corners):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Round
     - Hold before
     - Slew pins over
     - Cells added or changed
   * - 1
     - -0.127 ns (296 endpoints)
     - 62
     - 336 (290 hold buffers, 19 drivers strengthened, one port buffer)
   * - 2
     - +0.087 ns
     - 20
     - 21

Each round's detailed routing ended with no violation.

Sign-off of R5
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R3
     - R5
   * - Setup slack, slow corner
     - -0.118 ns
     - +0.691 ns
   * - Hold slack, worst corner
     - +0.090 ns
     - +0.082 ns (fast)
   * - Clock-pin slew at typical
     - 155.6 ps (1 pin over)
     - 111.5 ps
   * - Data slew misses, slow corner
     - 24
     - 9, worst 1.490 ns, all on one net
   * - rtl check
     - 953 registers differ
     - pass (one compare point rests on random runs)
   * - Capture loop arrival (``make capture-loop``)
     - 4.62 ns
     - 4.40 ns
   * - Register skew, slow corner (sign-off)
     - 0.91 ns
     - 1.16 ns
   * - Placed cells, cell area
     - 25,503, 472,600 um2
     - 24,199, 446,892 um2
   * - IR drop, VDD and VSS
     - 1.60 mV, 0.88 mV
     - 1.32 mV, 0.78 mV

Every other check passed, DRC and LVS included. The verdict was FAIL only
through the nine slew pins and through pending rows whose misses were gone
(hold, clock-pin slew, rtl, record). The nine pins are on one net: a
``sg13g2_buf_1`` that the second round's ``repair_design`` added drove a wire
round buffer B high. Commit ``bd5fa58`` adds a third round and keeps the
smallest buffer out of the repair.

The register skew grew although the first clock wire is now short: the
latest registers (3.5 ns at the slow corner) are the extrema tracker's
column registers, behind the column clock gate, whose branch runs round the
extrema SRAM. The repair on the routed layout holds setup and hold over it,
so it is recorded here and not changed.
