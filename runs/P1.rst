P1: first placement of the full RTL
===================================

The full RTL, synthesized with ``ABC_AREA = 1``, was placed on the notched
floorplan with scan flops swapped in but chains not yet stitched.

.. code-block:: text

   synthesis   16,683 cells, 15,468 without buffers and ties, 3,265 flops
   placement   22,398 cells, 374,792 um2, 52.0% over the notched core
   setup       WNS +0.767 ns, TNS 0 (slow corner, ideal clocks)
   hold        -0.736 ns at SRAM data inputs (no clock tree yet)
   capture loop 4.37 ns arrival

The worst setup path ran from ``sample_valid`` through about seven gate
levels to the column counter of the capture input, which computes the next
column from the port before its first register. It met with 0.77 ns, so the
RTL was left as it is. The next two were the image bank read into its lane
register (+1.25 ns) and the mask SRAM read into the register file (+1.0 ns).

The plan's first outline (2,130 um core width) gave 55.4% once scan flops and
repair buffers were counted. The core width was re-derived from the placed
area to 2,200 um, which gives 52.0%. The hold misses are the SRAMs' own input
hold against ideal clocks; the clock tree's earlier branch for the SRAM clock
pins and hold repair address them.

Not checked in this run: the capture-loop figure rests on placement
estimates, and no routing was attempted beyond the trial in G1.
