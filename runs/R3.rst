R3: third routed layout, with repair on the routed layout
=========================================================

R3 ran the flow from synthesis on the RTL of commit ``c7297d4`` (record
buffers addressed from the accumulator's column register) with the flow of
commit ``88d79ed``: the capture-loop bound in the flow's SDC, a buffer for each
register clock pin that lies across an SRAM from its driver, global-route
capacities of 0.5, 0.25 and 0.05, and one round of repair on the routed layout
(``flow/route_eco.tcl``, 0.1 ns hold margin, no setup margin). Sign-off ran in
full (``build/signoff_r3``, verdict FAIL).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R2
     - R3
   * - Setup slack, slow corner (sign-off)
     - +0.212 ns
     - -0.118 ns (3 endpoints)
   * - Hold slack, worst corner (sign-off)
     - -0.106 ns (10 endpoints)
     - +0.090 ns
   * - Clock-pin slew at typical
     - 367.8 ps (6 pins)
     - 155.6 ps (1 pin)
   * - Data slew misses, slow corner
     - 82, worst 1.623 ns
     - 24, worst 1.476 ns
   * - Ports without a buffer
     - 0
     - 2 (``scan_in[1]``, ``scan_in[3]``)
   * - Capture loop arrival (``make capture-loop``)
     - 4.79 ns
     - 4.62 ns
   * - Register skew, slow corner, routed
     - 0.70 ns
     - 0.91 ns
   * - Placed cells, cell area
     - 24,095, 450,583 um2
     - 25,503, 472,600 um2
   * - IR drop (VDD, VSS)
     - 1.39 mV
     - 1.60 mV, 0.88 mV
   * - DRC, LVS, routing
     - clean
     - clean

What the repair on the routed layout did, from its log: the extraction of the
routed layout showed hold at -0.162 ns on 255 endpoints (the record-buffer
SRAM data inputs first) and setup at -0.008 ns; 249 hold buffers and one
resized cell brought both to their margins, 306 cells were added or changed, 967
nets were routed again with no router violation, and sign-off then read
+0.090 ns of hold. Three things it left or caused:

* Setup: sign-off times the slow corner at maximum RC, 12% over the nominal
  extraction that the repair used, and read -0.118 ns where the repair read
  +0.063 ns. The repair now keeps a setup margin of 0.2 ns.
* Slew: the hold buffers are weak delay cells, and some of them now drive long
  wires. The repair now mends slew again after hold, and runs a second round
  on a fresh extraction.
* Ports: the setup repair's unbuffering took the buffers of two scan inputs.
  The repair now holds every cell on a port net.

Clock tree
----------

The register skew after routing grew to 0.91 ns. The cause is the first clock
wire: the ``core_clk`` pin sat on the north edge above the record-buffer
column, and the global route of its net went round the column's west end
(2.3 mm against 0.9 mm by Manhattan distance), so the branch to the clock gates
and SRAMs started 0.6 ns later than the tree builder, which times on
placement estimates, had balanced for. Global-route parasitics of the tree's
database showed 274 hold misses down to -0.89 ns that placement estimates had
not. Two changes answer it (tried on the R4 database after the tree, under
global-route parasitics): the pin now stands over the vertical channel
between the buffer and bank columns, and clock nets route on Metal4 and
Metal5, which carry 8% and 12% of the signal wire; with both, 117 misses down
to -0.19 ns remained for the repair.

The rtl check
-------------

The check still failed with 953 registers differing, and this run showed the
cause that R1 had not: the one RTL register without a partner is now
``image_clear``, the readout's ``clear_valid[1]``, which synthesis merged with
the equal ``tag_image[1]``. R1's record put the miss on the record buffers'
``read_column`` alone; that merge was real too (the check's ``macros`` item
failed on the buffers' address pins in R1 and R2, and passes in R3), but the
953 registers lie downstream of the clear. Commit ``493a919`` removes the
duplicate register.

Figures come from ``build/signoff_r3/report.json`` and the flow's logs of this
run. Not run on R3: the scan shift simulation and the four-state simulation
of the final netlist.
