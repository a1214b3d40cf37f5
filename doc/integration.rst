Integration notes
=================

Subotica-WDB is delivered as a hard block with a notched outline. The trigger
block sits in the notch, against the ADC capture block on the west. This note
gives what the chip needs to place, clock, reset and feed the block. The
figures are those of the floorplan script (``flow/outline.tcl``), fixed at RTL
freeze, and of the signed-off base layout.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die, bounding box
     - 2,220 x 1,480 um
   * - Notch, south-west corner
     - 777 x 592 um (35% of the width by 40% of the height)
   * - Core
     - the die polygon less a 10 um margin
   * - Routing layers used by signals
     - Metal1 to Metal5
   * - Layers of the supply pins
     - TopMetal1
   * - TopMetal2
     - not used by the block, free for the chip

The outline is a six-sided polygon in the block's DEF. OpenROAD's abstract
writer gives the bounding box as the LEF size and obstructs the notch on
every layer. The LEF that ``make views`` hands over describes the outline as a
polygon on the OVERLAP layer and drops those obstructions, so that the
trigger block can be placed in the notch (see Views).

Pins
----

Pins sit on their edges in the order below, spread evenly over the edge
segment in bus order. ``flow/floorplan.tcl`` places them and is the reference
for exact coordinates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Edge
     - Layer
     - Ports, in order
   * - west, above the notch
     - Metal3
     - ``sample_valid``, ``sample_data[127:0]`` (bit 0 lowest)
   * - notch top edge
     - Metal2
     - ``record_start``
   * - notch east edge
     - Metal3
     - ``capture_flag``
   * - north, west half
     - Metal2
     - ``reg_clk``, ``reg_rst_n``, then the register port
   * - north, over the channel between the buffer and bank columns
     - Metal2
     - ``core_rst_n`` (x = 1,320.0 um), ``core_clk`` (x = 1,334.9 um)
   * - north, east of that channel
     - Metal2
     - ``rd_ready``, ``rd_valid``, ``rd_last``, ``rd_data[63:0]``, from
       x = 1,416.0 to 2,149.0 um
   * - east
     - Metal3
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

Clocks and budgets
------------------

The block times its ports against the mean clock arrival at its registers,
so the chip's budgets are the outside share of each period.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Ports
     - Clock
     - Outside budget, in and out
   * - ``sample_valid``, ``sample_data``
     - core_clk
     - 4.8 ns input
   * - ``record_start``, ``capture_flag``
     - core_clk
     - 3.1 ns
   * - ``rd_*``
     - core_clk
     - 4.3 ns
   * - ``reg_*``
     - reg_clk
     - 8 ns
   * - test ports, and every port in scan shift
     - both
     - 25% of the period

``core_clk`` (115 MHz) and ``reg_clk`` (50 MHz) are asynchronous, and the
chip must not time paths between them. In scan shift both run at 25 MHz with
``test_mode`` and ``scan_en`` at 1. Each port is driven by the equivalent of
``sg13g2_buf_4`` and loaded with 10 fF in sign-off.

Resets
------

Both resets are active low and asynchronous to their clocks. Each must be
held low for at least 8 ``reg_clk`` cycles (160 ns) with both clocks running.
``interface.rst`` gives what each does.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 5 um wide, one VDD and
one VSS every 100 um. The chip feeds them from horizontal TopMetal2 straps.
Feed points are needed on every TopMetal1 strap of each net, every 100 um in
x, at a TopMetal2 pitch of 200 um or less in y, and sign-off takes those
crossings as the block's power sources. The static drop budget is 3% of the
slow corner's 1.08 V per rail.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the flow's
final database, GDS and netlist and from sign-off's extracted parasitics, and
then runs the LEF check. They were first built from the R3 layout.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Contents
     - Made by
   * - ``wdb.lef``
     - Abstract of the block: pins, obstructions by layer, and the outline
       polygon
     - ``write_abstract_lef``, then the notch edits below
       (``scripts/write_views_lef.tcl``)
   * - ``wdb_slow_1p08V_125C.lib``, ``wdb_typ_1p20V_25C.lib``,
       ``wdb_fast_1p32V_m40C.lib``
     - Timing model of the functional mode at each corner
     - ``write_timing_model`` with that corner's Liberty and parasitics
       alone (``scripts/write_views_timing.tcl``)
   * - ``wdb.v``
     - Final netlist without fill, decap and antenna cells
     - ``scripts/write_views_netlist.tcl``
   * - ``wdb.gds``
     - Final layout
     - Copy of the flow's GDS
   * - ``wdb_slow_1p08V_125C.spef``, ``wdb_typ_1p20V_25C.spef``,
       ``wdb_fast_1p32V_m40C.spef``
     - Extracted parasitics, one extraction whose capacitance unit is scaled
       per corner (1.12, 1 and 0.88 pF)
     - Copies of sign-off's files
   * - ``wdb.sdc``
     - Functional constraints as plain SDC: clocks, port delays, drive and
       load, derates and the clock crossings
     - ``write_sdc`` after the functional constraints are read at the slow
       corner (``scripts/write_views_sdc.tcl``)

The LEF gives the bounding box (2,220 x 1,480 um) as SIZE and the six-point
die polygon as an obstruction on the OVERLAP layer, which the PDK's
technology LEF defines. The obstructions that ``initialize_floorplan`` draws
over the notch are removed before the abstract is written. The LEF then has no
shape in the notch, and none on TopVia2 or TopMetal2. A tool that reads SIZE
alone sees the full rectangle, so the chip floorplan must take the outline
from the polygon. The abstract writer merges the TopMetal1 obstruction over
the gaps between the supply straps, and the chip cannot route on TopMetal1
over the block.

The timing models are written with no driving cell on ``core_clk`` and
``reg_clk``, because the model would otherwise count the boundary's
``sg13g2_buf_4`` into every arc (0.40 ns on ``capture_flag`` at the slow
corner). The chip's own clock drive applies instead. The SRAM Liberty has no
-40 C corner, so the fast model uses the SRAMs' -55 C data. In ``wdb.sdc`` the
input and output delays name the clock pin of the register nearest the mean
clock arrival at the slow corner (see Clocks and budgets), so they apply
together with the block's netlist and parasitics.

``scripts/check_lef.tcl`` fails unless the LEF parses line by line, its
OVERLAP polygon has the six corners of the die polygon of the floorplan
script and SIZE is their bounding box, no obstruction or pin shape lies inside
the notch, every port of ``wdb.v`` has a pin, and no shape lies on TopVia2 or
TopMetal2. On the R3 layout it passes with 296 ports and the two supply pins.
``make check_lef_fails`` shows it failing on the abstract as OpenROAD writes
it (no polygon, shapes in the notch, one on TopMetal2), on a copy without
the ``record_start`` pin, and on a copy with a malformed line.
