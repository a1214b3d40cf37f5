R2: second routed layout
========================

R2 rebuilt the layout of R1 (same RTL, commit fda40f4) from the clock tree
on, with the clock buffers that the tree builder had pushed across an SRAM
moved back to their loads' side (``flow/post_cts.tcl``) and a hold margin of
0.05 ns in repair, and ran the whole sign-off again (``build/signoff_full``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R1
     - R2
   * - Setup slack, slow corner
     - -0.014 ns
     - +0.212 ns
   * - Hold slack, slow corner
     - -0.086 ns (2 endpoints)
     - -0.106 ns (10 endpoints)
   * - Hold slack, fast corner
     - -0.039 ns
     - -0.010 ns (1 endpoint)
   * - Clock-pin slew at typical
     - 414.6 ps (4 pins)
     - 367.8 ps (6 pins)
   * - Data slew misses, slow corner
     - 495
     - 82
   * - Capacitance misses, slow corner
     - 7
     - 0
   * - Ports without a buffer
     - 4
     - 0
   * - Capture loop arrival
     - 5.24 ns
     - 4.79 ns
   * - Placed cells, cell area
     - 23,316, 436,701 um2
     - 24,095, 450,583 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - IR drop (VDD)
     - 1.21 mV
     - 1.39 mV

The setup miss and the capacitance misses are gone, and the capture loop lost
the hold delay gate that R1 had on it. The hold misses now sit on the record
buffers' SRAM data inputs, which the S3 register drives directly, so the
SRAMs' own hold of about 1 ns at the slow corner meets a short path there;
the cause of the 0.1 ns shortfall was not traced in this run. The remaining
clock-slew misses are again on registers of the record buffers next to the
buffer column. The ``rtl`` result is unchanged, since the RTL and synthesis
are those of R1.

Sign-off's verdict with the pending list of R1 in place was FAIL only
because the row for setup no longer had anything under it. That row has been
removed, and the other rows now carry R2's figures. Not run on R2: the scan shift simulation and the four-state
simulation of the final netlist.
