R6: the base revision passes sign-off
=====================================

R6 reran R5 from its routed layout (``5_2_route_pre_eco.odb``, unchanged) with
the repair of commit ``bd5fa58``: three rounds on the routed layout, no
``sg13g2_buf_1`` among the repair buffers. Sign-off ran in full with
``--record`` (``build/signoff_r6``) and an empty pending list.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF PASS wdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R5
     - R6
   * - Setup slack, slow corner
     - +0.691 ns
     - +0.690 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.083 ns
   * - Data slew misses, slow corner
     - 9
     - 0
   * - Clock-pin slew at typical
     - 111.5 ps
     - 111.9 ps
   * - Capture loop arrival
     - 4.40 ns
     - 4.41 ns
   * - IR drop, VDD and VSS
     - 1.32 mV, 0.78 mV
     - 1.32 mV, 0.78 mV
   * - Placed cells, cell area
     - 24,199, 446,892 um2
     - 24,195, 446,860 um2

The first round's extraction showed the same state as R5's (hold -0.127 ns,
62 slew pins). With the smallest buffer out of the repair, the second round
found no slew pin over the limit, added 15 cells for hold, and the third
added one. The third round's last ``repair_design`` stopped on RSZ-0074 (a net
whose incremental global route it could not rebuild); the script logs this and
goes on, and sign-off found no miss behind it.

On the final layout the project's own checks passed: the scan shift
simulation (8 chains, 3,266 flops), the four-state reset simulation on the
final netlist (667 cycles, no unknown control output), the capture loop
(4.41 ns against 4.75 ns), and the failing demonstrations of the scan, clock
report and LEF checks. ``make views`` wrote the hand-off views and the LEF
check passed on them.

In a fresh clone with ``build/`` empty, ``make signoff`` at commit
``bd5fa58`` rebuilt the flow to GDS in 41 minutes on 8 cores. Its final
netlist, DEF and routed database are byte for byte those of R6 (only source
paths in the synthesized netlist differ). At commit ``7b6aa1d`` the same
command then ran the sign-off (``SIGNOFF PASS wdb: 30 passed``, the record
check with all 20 figures within their tolerance) and the project's checks,
which passed, in about 22 minutes.
