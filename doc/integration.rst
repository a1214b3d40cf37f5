Integration notes
=================

Subotica-WDB is delivered as a hard block with a notched outline. The trigger
block sits in the notch, against the ADC capture block on the west. The block
is delivered in three revisions. The base revision (level ``wdb``) keeps every
record with a failing sample and carries spare cells. The ECO revision (level
``wdb_eco``) adds the fail tolerance and is built as a functional ECO on the
base's routed layout. The metal-only revision (level ``wdb_meco``) adds a
sticky drop flag in ``STATUS`` bit 11 from the base's spare cells, in metal and
via layers alone. The chip sees the same outline, pins, clocks and grid in all
three and can take any one. The figures below are those of the floorplan script (``flow/outline.tcl``), fixed at RTL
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
trigger block can be placed in the notch (see LEF below).

Pins
----

Pins sit on their edges in the order below, spread evenly over the edge
segment in bus order. The south edge east of the notch has no pin.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Edge
     - Layer
     - Ports, in order
   * - west, above the notch
     - Metal3
     - ``sample_valid``, ``sample_data[127:0]`` (bit 0 lowest)
   * - notch north edge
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

Each clock pin drives one ``sg13g2_buf_16``, and every branch of its tree,
the SRAM taps included, starts below that buffer. The ``core_clk`` buffer
stands 20 um below its pin. The ``reg_clk`` pin stands over the mask SRAM,
where no cell fits, so its buffer stands beside the SRAM's east end and the
pin's net is a 362 um wire on Metal5 along the die edge. The chip's clock
driver sees these pin capacitances, as the models give them:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pin (R11 and R14)
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 18.9 fF
     - 19.7 fF
     - 20.7 fF
   * - ``reg_clk``
     - 49.5 fF
     - 47.0 fF
     - 44.7 fF

Release 1.0 (R8) gave 260 to 316 fF on ``core_clk`` and 87 to 95 fF on
``reg_clk``, because the tree builder left each port net unbuffered.

The exact places are in ``doc/pin_order.csv``, one line per signal pin. Its
first line says which script and make target wrote it, and its columns are
below. It is written from the base's routed database, and all three revisions must
match it line for line (see Pin order check).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``pin``
     - port bit, as in the netlist (``sample_data[0]``)
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``west``, ``notch_north``, ``notch_east``, ``east`` or ``north``. The
       two notch edges are named as sides of the notch, so ``notch_north`` is
       the edge above the notch, which faces south.
   * - ``order``
     - 1 for the first pin on the edge, counted from the west on horizontal
       edges and from the south on vertical ones
   * - ``x_um``, ``y_um``
     - centre of the pin shape, in um from the die's lower left corner
   * - ``layer``
     - routing layer of the pin shape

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
The interface specification (Resets) gives what each does.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 5 um wide, one VDD and
one VSS every 100 um. The chip feeds them from horizontal TopMetal2 straps.
Feed points are needed on every TopMetal1 strap of each net, every 100 um in
x, at a TopMetal2 pitch of 200 um or less in y, and sign-off takes those
crossings as the block's power sources. The static drop budget is 3% of the
slow corner's 1.08 V per rail.

Revisions
---------

The ECO revision changes the capture control's keep rule and nothing at the
boundary. Each record counts its failing samples, and it is kept when the
count exceeds the 4-bit ``tolerance`` in bits 11:8 of ``CONTROL``. A tolerance
of 0 behaves as the base revision, cycle for cycle. The interface
specification (Fail tolerance) gives the rule in full. The change is applied
to the base's routed database, whose SRAMs, pins, clock tree and power grid
stay frozen, and the ECO's sign-off holds its ports, pins, pin order, outline
and clock tree to the base's.

The metal-only revision changes ``STATUS`` bit 11 and nothing at the boundary
(interface specification, Drop flag). It is made from the base's final
database: every cell keeps its master, place and orientation, fill and taps
included, and only the wires and vias of the nets that the change touches are
routed again. A chip built from the base can therefore take it by new metal and
via masks alone (see Masks of the metal-only revision below). The ECO revision
keeps every spare of the base as well.

These are the same in all three revisions, so a chip floorplan and power plan
made for one serves the others:

- outline, notch and LEF size
- pin names, directions, places and layers, and so the pin order file
- clocks, resets and port budgets
- power grid, supply pins and feed points
- the constraint files of both modes (``constraints/wdb_func.sdc`` and
  ``constraints/wdb_shift.sdc``)
- the spare clusters of the base (``doc/floorplan.rst``, Spare cells)

These differ:

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Item
     - Base (``wdb``)
     - ECO (``wdb_eco``)
     - Metal-only (``wdb_meco``)
   * - Keep rule
     - a record is kept when any of its samples fails
     - a record is kept when its count of failing samples exceeds the
       tolerance
     - as the base
   * - ``CONTROL`` bits 11:8
     - writes ignored, read as 0
     - ``tolerance``, read back as written, 0 after a core reset
     - as the base
   * - ``STATUS`` bit 11
     - read as 0
     - read as 0
     - sticky drop flag, cleared by writing 1, 0 after a core reset
   * - Netlist
     - base with 35 spare clusters (702 cells)
     - base plus the tolerance and allowance flops and their logic
       (243 cells added, moved or resized in E8, and 33 removed; 250 and 45
       in E7, 250 and 33 in E6, 281 and 44 in E5, 267 and 46 in E4), every
       spare kept
     - base with eleven spares reconnected; no cell added, moved, resized or
       removed (M1, M2 and M3)
   * - Scan chains
     - 8 chains, 3,338 flops with the 72 spare flops (R10, R11 and R14; 3,266 in R8 and R9)
     - the eight new flops join ``core_clk`` chain 6 next to their
       neighbours (8 chains, 3,346 flops in E6, E7 and E8)
     - as the base; the spare flop that holds the flag stays in its chain
   * - Liberty timing
     - from the base layout
     - from the ECO layout, in which the capture loop carries the new count
     - from the metal-only layout
   * - SPEF
     - base extraction
     - ECO extraction
     - metal-only extraction
   * - Written SDC
     - reference pins found on the base layout
     - reference pins found on the ECO layout
     - reference pins found on the metal-only layout

The written SDC files differ only where the port delays name the register
nearest the mean clock arrival, which each layout has of its own. Each SDC
must therefore be used with its own revision's netlist and parasitics.

Masks of the metal-only revision
--------------------------------

``make meco-masks`` compares the metal-only revision's GDS with the base's of
the same build, cell by cell and for the top cell by its own shapes and its
instances, and names the differing layers from the kit's layer table. On M1
against R10, on M2 against R11 and on M3 against R14, they are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - State
   * - Metal1, Metal2, Metal3, Metal4, Metal5
     - changed (new and rerouted wires; the grid's shapes on Metal5 are
       unchanged, which ``make meco-grid`` checks against the base)
   * - Via1, Via2, Via3, Via4
     - changed
   * - TopVia1, TopMetal1
     - unchanged (held by the comparison)
   * - Activ, GatPoly, Cont, wells, implants and every front-end layer
     - unchanged, since no cell was added, moved or resized

A chip built from the base therefore takes the metal-only revision with nine
new masks, Metal1 to Metal5 and Via1 to Via4. ``make meco-masks-fails`` shows
the comparison failing when Metal2 is held.

Views
-----

``make views`` writes the views of the three revisions, each from its flow's final
database, GDS and netlist and from its sign-off's extracted parasitics, and
runs the LEF check and the model check on each. ``make views-wdb``, ``make views-wdb_eco`` and
``make views-wdb_meco`` write one revision each.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Revision
     - Written to
     - Read from
   * - base
     - ``build/views/wdb/``
     - ``build/flow/results/ihp-sg13g2/wdb/base/`` and ``build/signoff_full/``
       (make variables ``VIEWS_FLOW_wdb`` and ``VIEWS_SIGNOFF_wdb``)
   * - ECO
     - ``build/views/wdb_eco/``
     - ``build/flow/results/ihp-sg13g2/wdb/eco/`` and ``build/signoff_eco/``
       (``VIEWS_FLOW_wdb_eco`` and ``VIEWS_SIGNOFF_wdb_eco``)
   * - metal-only
     - ``build/views/wdb_meco/``
     - ``build/flow/results/ihp-sg13g2/wdb/meco/`` and ``build/signoff_meco/``
       (``VIEWS_FLOW_wdb_meco`` and ``VIEWS_SIGNOFF_wdb_meco``)

Each folder holds the same files:

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Contents
     - Made by
   * - ``wdb.gds``
     - Final layout
     - Copy of the flow's GDS
   * - ``wdb.odb``, ``wdb.def``
     - Routed database and its DEF
     - Copies of the flow's final database and DEF
   * - ``wdb.lef``
     - Abstract of the block: pins, obstructions by layer, and the outline
       polygon
     - ``write_abstract_lef``, then the notch edits below
       (``scripts/write_views_lef.tcl``)
   * - ``wdb_func_CORNER.lib``, ``wdb_shift_CORNER.lib``, for the corners
       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - Timing model of each mode at each corner, cell ``wdb`` in library
       ``LEVEL_MODE_CORNER`` (``wdb_func_slow_1p08V_125C``)
     - ``write_timing_model`` with that corner's Liberty and parasitics
       alone, then the derate corrections below
       (``scripts/write_views_timing.tcl``)
   * - ``wdb.v``
     - Final netlist without fill, decap and antenna cells
     - ``scripts/write_views_netlist.tcl``
   * - ``wdb_slow_1p08V_125C.spef``, ``wdb_typ_1p20V_25C.spef``,
       ``wdb_fast_1p32V_m40C.spef``
     - Extracted parasitics, one extraction whose capacitance unit is scaled
       per corner (1.12, 1 and 0.88 pF)
     - Copies of sign-off's files
   * - ``wdb_func.sdc``, ``wdb_shift.sdc``
     - Constraints of each mode as plain SDC: clocks, port delays, drive and
       load, derates, case analysis and the clock crossings
     - ``write_sdc`` after the mode's constraints are read at the slow
       corner (``scripts/write_views_sdc.tcl``)

LEF
~~~

The LEF gives the bounding box (2,220 x 1,480 um) as SIZE and the six-point
die polygon as an obstruction on the OVERLAP layer, which the PDK's
technology LEF defines. The obstructions that ``initialize_floorplan`` draws
over the notch are removed before the abstract is written. The LEF then has no
shape in the notch, and none on TopVia2 or TopMetal2. A tool that reads SIZE
alone sees the full rectangle, so the chip floorplan must take the outline
from the polygon. The abstract writer merges the TopMetal1 obstruction over
the gaps between the supply straps, and the chip cannot route on TopMetal1
over the block.

``scripts/check_lef.tcl`` fails unless the LEF parses line by line, its
OVERLAP polygon has the six corners of the die polygon of the floorplan
script and SIZE is their bounding box, no obstruction or pin shape lies inside
the notch, every port of ``wdb.v`` has a pin, and no shape lies on TopVia2 or
TopMetal2. ``make views`` runs it on every revision. On the base layouts of R8
and R9 it passes with 296 ports and the two supply pins, and on the ECO
layouts of E4 and E5 with the same, as on every layout of releases 1.2,
1.3 and 1.4. ``make check_lef_fails`` shows it failing on the base's
abstract as OpenROAD writes it (no polygon, shapes in the notch, one on
TopMetal2), on a copy without the ``record_start`` pin, and on a copy with a
malformed line.

The LEF's outline and pins must stay as they were in release 1.2.
``doc/lef_frame.txt`` holds them: the macro's class, foreign cell, origin,
size, symmetry and OVERLAP polygon, and each pin's direction, use and port
shapes. ``scripts/lef_frame.py`` wrote it from the release 1.2 LEFs of the
three revisions, whose frames are equal. ``make views`` compares each
revision's LEF with it (``python3 scripts/lef_frame.py compare LEF
doc/lef_frame.txt``), and the comparison fails on any difference, on a
missing pin or file, and on a line in those parts of the LEF that it cannot
parse. The obstructions other than the outline are not compared, because
they change with every route. The release 1.2 LEFs of all three revisions
pass. ``make lef-frame-fails`` shows the comparison failing on a copy of the
base's LEF with ``core_clk`` moved east by one Metal2 track (0.48 um), on a
copy without ``record_start``, on a copy with a pin shape of three
coordinates, and on a missing file.

Timing models
~~~~~~~~~~~~~

Each revision has a timing model for each mode at each corner, written by
``write_timing_model`` in an OpenROAD session that has loaded that corner's
Liberty and parasitics, the mode's constraints and nothing else. With several
corners loaded, ``write_timing_model`` takes the slow clock-to-output for
every corner, and a fast model would then hide hold misses at the chip's top
level. The SRAM Liberty has no -40 C corner, so the fast model uses the
SRAMs' -55 C data. The shift model differs from the functional one mainly on
the reset arcs, because ``test_mode`` bypasses the reset synchronizers
(by 3.6 ns on ``core_rst_n`` and 1.8 ns on ``reg_rst_n`` at the slow corner
in R8's models).

Every arc counts from the clock edge at the block's pin, so it contains the
block's own clock tree. Setup at the pins is therefore shorter and hold longer
than at the registers, and where the chip balances its tree against the block
it should take the block's insertion delay from the min and max clock-tree
arcs (they include the SRAM clock pins, so their spread is wider than the
register spread). Three things are arranged so that the chip adds its own
share and no more:

* No driver is inside an arc. The clock pins have no driving cell, because the
  model would otherwise count the boundary's ``sg13g2_buf_4`` into every arc
  (0.40 ns on ``capture_flag`` at the slow corner in R3). Each data input is
  timed at the slew that ``sg13g2_buf_4`` gives it on the block and then loses
  the driving cell, so the chip's own driver drives the model's pin
  capacitance (removing it moved ``record_start``'s setup by 124 ps in R8's
  slow model).
* The setup, hold and clock-tree arcs carry the block's 5% early and late
  derates, because ``write_timing_model`` ignores derates and a timer applies
  none to constraint arcs. Each is corrected by the difference between the
  block's slacks or latencies with and without the derates, measured in the
  same session. The clock-to-output tables are nominal, and the chip's timer
  derates them with its own OCV, as it does any cell's delay arcs.
* The arcs assume a sharp clock edge at the pin. A slower edge clocks the
  block's registers later, through the root buffer. A chip-level tool must add
  that delay to clock-to-output and hold and take it from setup: at a 0.3 ns
  edge, up to 146 ps at the slow corner, 114 ps at the typical and 85 ps at the
  fast one (R14; 146, 115 and 85 ps on R11, 147, 115 and 85 ps on R9). ``test_mode`` and ``scan_en`` have no arcs and must be held at
  0 in the functional mode and at 1 in shift.

The table gives a few arcs of the functional models, as ``make views`` wrote
them from R9's and E5's layouts and sign-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Arc in the model
     - Base, slow
     - Base, fast
     - ECO, slow
     - ECO, fast
   * - ``core_clk`` to ``capture_flag`` rising, at 1 fF
     - 3.699 ns
     - 1.629 ns
     - 3.698 ns
     - 1.629 ns
   * - Setup of the sample bus to ``core_clk``, worst bit
     - 0.365 ns
     - -0.016 ns
     - 0.372 ns
     - -0.013 ns
   * - Hold of the sample bus after ``core_clk``, worst bit
     - 1.810 ns
     - 0.900 ns
     - 1.797 ns
     - 0.895 ns

Model check
~~~~~~~~~~~

``make views`` checks every model against its routed block
(``scripts/check_model.tcl`` and ``scripts/compare_model.tcl``). For each
corner and mode one session times the block from its routed database and
sign-off's parasitics, and another times the model as the only cell of a
wrapper netlist. Both read the mode's committed SDC with three differences
from sign-off: the port delays are 0 against the clock at its port, since the
model has no register to refer to; the clock ports have no driving cell; and
the reset and crossing bounds keep the clock latency, which the model carries
inside its arcs. Port by port the check compares input setup and hold slack,
clock-to-output at each output, and the clock-tree arcs against the block's
least and greatest register latency, once with a sharp edge at the clock pins
and once with a 0.3 ns edge. It fails on a missing port or figure, a session
that fails or times out, a line it cannot read, or a difference over its
tolerance.

The tolerances at the sharp edge are 50 ps for setup and hold (the hold
uncertainty), 10 ps for clock-to-output and 1 ps for the clock-tree arcs.
Setup and hold come no closer because the model folds a port's wire into its
pin capacitance and times it from an ideal ramp at the pin. The worst are the
long input nets (``scan_in[7]``, ``record_start``, ``reg_rst_n`` on R9, and
``scan_in[6]`` on R11, ``scan_in[7]`` on R14), where the model is optimistic
on hold by up to 25 ps on R9, 40 ps on R11 and 22 ps on R14, which the chip's
hold uncertainty must cover. Clock-to-output differs by the interpolation between the delay
tables' load points. At the 0.3 ns edge each tolerance grows by the
clock-edge allowance of its corner (165, 130 and 95 ps), and the block's own
response to the slower edge must stay within that allowance, since it is the
figure a chip-level tool must add.

.. list-table::
   :header-rows: 1
   :widths: 16 10 13 13 18 14 16

   * - Corner (R14)
     - Edge
     - Setup
     - Hold
     - Clock-to-output, max and min
     - Clock-tree arcs
     - Block's response
   * - slow
     - sharp
     - -27.1 ps
     - +22.1 ps
     - -3.1, -2.2 ps
     - 0.0 ps
     -
   * - slow
     - 0.3 ns
     - -156.8 ps
     - +168.4 ps
     - -145.7, -131.1 ps
     - -143.7 ps
     - 146.4 ps
   * - typical
     - sharp
     - -21.2 ps
     - +18.2 ps
     - -2.8, -2.2 ps
     - 0.1 ps
     -
   * - typical
     - 0.3 ns
     - -123.3 ps
     - +132.3 ps
     - -113.2, -102.3 ps
     - -110.9 ps
     - 114.1 ps
   * - fast
     - sharp
     - -17.7 ps
     - +15.9 ps
     - -2.5, -2.6 ps
     - 0.1 ps
     -
   * - fast
     - 0.3 ns
     - -92.3 ps
     - +98.7 ps
     - -85.0, -77.2 ps
     - -82.4 ps
     - 84.8 ps

Differences are model less block, the worst of each kind over the ports, in
the functional mode, from ``make views`` on R14 in release 1.4's run. The shift mode gives the same
worst figures within 0.2 ps. On R9 the slow corner's sharp edge read -30.9 ps
of setup and +25.4 ps of hold, and the block's response was 146.7, 114.5 and
85.0 ps.
``make check_model_fails`` shows the
check failing on a copy of the base's slow model without the clock-to-output
arc of ``capture_flag``, on a copy with one setup value moved by 0.1 ns, and
on a block figure file with a malformed line.

SDC
~~~

In ``wdb_func.sdc`` and ``wdb_shift.sdc`` the input and output delays name
the clock pin of the register nearest the mean clock arrival at the slow
corner (see Clocks and budgets), so they apply together with the revision's
netlist and parasitics. ``wdb_shift.sdc`` holds ``test_mode`` and ``scan_en``
at 1 and both clocks at 25 MHz.

Pin order check
---------------

``make pin-order`` writes the base's pin order into
``build/pin_order/wdb.csv`` with ``scripts/write_pin_order.tcl``, and
``doc/pin_order.csv`` is a copy of it. ``make pin-order-check`` writes the
order of each revision's final database and compares it with the committed
file, pin by pin. It fails on a missing or unreadable file, a line that is no
pin row, and any pin whose edge, order, place or layer differs, and it needs
all three revisions to be built. ``make pin-order-check-fails`` shows the
comparison failing on a copy of the committed file in which ``core_clk`` and
``core_rst_n`` are swapped, and on a missing file.
