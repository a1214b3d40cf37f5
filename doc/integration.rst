Integration notes
=================

Subotica-WDB is delivered as a hard block with a notched outline. The trigger
block sits in the notch, against the ADC capture block on the west. This note
gives what the chip needs to place, clock, reset and feed the block. The
figures are those of the current floorplan script (``flow/outline.tcl``); the
outline is fixed at RTL freeze.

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
every layer. The LEF that is handed over must describe the outline as a
polygon on the OVERLAP layer and drop those obstructions, or the trigger
block cannot be placed in the notch.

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
   * - north, middle
     - Metal2
     - ``core_rst_n``, ``core_clk``
   * - north, east half
     - Metal2
     - ``rd_ready``, ``rd_valid``, ``rd_last``, ``rd_data[63:0]``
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
