R1: first routed layout and the first complete sign-off run
===========================================================

The RTL of commit fda40f4 went through the whole flow: scan chains stitched,
clock trees with the SRAM branches, repair, global route without overflow,
detailed route with 0 violations, fill and GDS. ``signoff run
signoff/wdb.toml`` then ran every check in both modes at the three corners
(``build/signoff_full``), taking about 20 minutes on 8 cores.

.. code-block:: text

   PASS lock design bench coverage mutants gatesim size equiv structure
        crossings placement macros grid routing antenna power ir drc lvs
        corners parasitics sdc constrained exceptions goals
   FAIL rtl         953 of 3265 registers' next states differ from the RTL
   FAIL slack       setup -0.014 ns (func, slow), hold -0.086 ns (slow),
                    -0.039 ns (fast)
   FAIL clocks      414.57 ps clock-pin slew at typical (at most 150), 4 pins
   FAIL electrical  495 slew and 7 capacitance misses at the slow corner,
                    no port buffer on scan_out[0], [1], [3], [4]
   ERROR record     runs/signoff.csv has no row yet

Figures of the run: 23,316 placed cells, 436,701 um2 of cells, 46.5%
utilization over the bounding box, 1.90 m of signal wire, 0 router
violations, 0 DRC markers, LVS clean, clock skew 0.80 ns, 29.9 mW over the
whole workload run.

Diagnosis
---------

*rtl.* Sign-off lists nine RTL registers without a partner, the record
buffers' ``read_column``. Synthesis merged them with the accumulator's
``issue_column``, which loads the same value in the same cycle. Neither has a
reset, since they drive SRAM pins, so the random start states of the proof's
simulation give the two copies different values until the first read, and
the difference runs through the buffer macros into the counter tree and the
lanes. The bench passes on the same netlist from random starts (``gatesim``),
which points at the start state rather than the function. The fix keeps the
two registers apart in synthesis (a keep attribute on the pin register,
which also keeps it beside the macros); it has not been run yet.

*clocks and electrical.* The tree builder pushed clock buffers off the SRAMs
to the nearest free side, and a clock wire that then crossed an SRAM detoured
around it, since the SRAMs block Metal1 to Metal4. That gave four register
clock pins of the record buffers' read register 414 ps of slew. The flow now
moves such buffers to their loads' side after the tree
(``flow/post_cts.tcl``). The worst slew misses on data nets are on placement
buffers such as ``place8876`` (365.6 fF) that drive the counter tree's
registers; they have not been traced further.

*slack.* The one setup miss runs from the accumulator's phase counter, which
drives 168 loads, into a lane's sum register. The hold misses are two endpoints at
each corner: at the slow corner the record buffers' SRAM data inputs from the
S3 register, at the fast corner scan inputs of the counter tree.

*capture loop.* On this layout the loop arrives at 5.24 ns against the plan's
4.75 ns (``scripts/capture_loop.tcl``), 0.65 ns of it a hold delay gate that
repair put on ``u_capture_control.buffer_write_a``. The capture control's
registers are clocked up to 0.8 ns after the compare registers, so the hold
check on that path failed before repair. The loop needs its own bound in the
flow's constraints, and the tree must keep those two groups together.

*IR.* Re-run with the feed points of the integration notes as sources
(134 on VDD, 135 on VSS, ``build/signoff_ir``): 1.21 mV worst drop on VDD
(0.11%) and 0.73 mV on VSS, 45.6 mW over the workload's replay window.

Not run: the scan shift simulation on this netlist, and the strict antenna
deck of the kit.
