Floorplan
=========

The floorplan places the ten SRAMs and the pins along the data flow of the
plan, inside a notched outline. The outline is set by four numbers at the top
of ``flow/outline.tcl`` (core width, aspect, notch fractions) and a core
margin, and everything else follows from them and from the macros' sizes.

Outline
-------

The die is a 1.5:1 rectangle less a south-west notch of 35% of its width and
40% of its height. The plan's first estimate, a core width of 2,130 um, gave
55.4% at placement, so the core width was raised to 2,200 um. With a core
margin of 10 um:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die, bounding box
     - 2,220 x 1,480 um (2,220 / 1.5)
   * - Notch
     - 777 x 592 um (0.35 x 2,220 by 0.40 x 1,480)
   * - Core
     - the die polygon shrunk by 10 um, snapped by the rows to
       (10.08, 11.34) to (2,209.92, 1,466.64) um
   * - Notched core area
     - 2,740,238 um2, measured over the core polygon by the floorplan check
   * - Utilization after placement
     - 51.6% over the notched core (cells 362,784 um2, macros 1,050,747 um2),
       44.2% over its bounding box, with the SRAM constant pins sharing tie
       cells (see Routing)

The notched core is about 0.86 of its bounding box, so a figure that divides by
the bounding box (as sign-off's does) reads lower than the one over the notched
core. The 52% target is counted as standard cells plus macros over the notched
core. Because the cell area grows with every netlist change, the outline is
re-derived from the measured area by changing the core width alone: the area
scales with its square, so a width of 2,130 x (55.4 / 52) ^ 0.5 = 2,199 um
brings the first placement to the target.

The outline is a real polygon. OpenROAD's ``initialize_floorplan`` takes a
polygon for the die and the core, builds rows only inside the core polygon and
writes a six-point DIEAREA, so no placement blockage or cut row is needed for
the notch, and no cell, strap or pin can land in it. Two consequences follow:

* ``place_pin -force_to_die_boundary`` moves a pin to the bounding box, which
  puts a notch pin outside the die. The pin script therefore places every pin
  at its edge coordinate, drawn 0.6 um into the die, without that option.
* ``write_abstract_lef`` gives the bounding box as SIZE and covers the notch
  with an obstruction on every layer, because ``initialize_floorplan`` itself
  covers the notch with obstructions on every layer up to TopMetal2. A trial
  abstract of the first outline showed ``RECT 0 0 752.5 573.33`` on each
  layer. The LEF handed to chip integration must drop those rectangles and
  state the outline as a polygon on the OVERLAP layer, or the trigger block
  cannot be placed in the notch.
  ``record_start`` and ``capture_flag`` lie inside the SIZE box, on the
  notch's top and east edges.

SRAM placement
--------------

Every SRAM has its signal pins on the long edge that is at the bottom in R0.
The pairs face each other across an 80 um pin channel (upper R0, lower MX),
pinless backs abut, and a vertical routing channel runs beside each macro
column, because the SRAMs block Metal1 to Metal4 and Metal5 runs east-west. The
channel along the east edge is 40 um. The one between the buffer and bank
columns is 100 um, because the buffer read data and the bank data cross it
vertically (see Routing). The macro script finds each SRAM by its master and
the unit and role words of its instance path, and
computes every position from the core edges:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - SRAM
     - Orient
     - Position
   * - bank 2
     - MX
     - south edge, x = core east edge - 40 um - 784.48 um
   * - bank 3
     - R0
     - above bank 2 across an 80 um lane channel
   * - bank 0
     - MX
     - on bank 3, back to back
   * - bank 1
     - R0
     - above bank 0 across an 80 um lane channel
   * - buffer A low
     - R0
     - north edge, 100 um west of the bank column
   * - buffer B low
     - MX
     - below A low across an 80 um pin channel
   * - buffer A high
     - R0
     - under B low, back to back
   * - buffer B high
     - MX
     - below A high across an 80 um pin channel
   * - mask table
     - R0
     - north-west corner, pins down to the capture logic
   * - extrema
     - MX
     - south edge, 40 um east of the notch, pins up

With the outline above, the bank column spans x = 1,384.3 to 2,168.7 um and
y = 11.3 to 936.7 um, which leaves a band of about 530 um above it for the
readout and frame control. The buffer column spans x = 499.1 to 1,283.6 um and
y = 831.5 to 1,466.6 um, so it overhangs the notch and starts about 230 um
above the notch's top edge. Under it, east of the notch, lies the accumulator.
The channel between the columns is 100.6 um and the one along the east edge
41.2 um. The capture column holds the mask table (416.64 um wide) with 72 um
left to the buffer column, more than the 40 um that it needs. Rows are cut with a keep-out of 5 um around every SRAM.

The script places columns on whole microns because ``place_macro`` snaps a
macro up to 0.5 um east, which would otherwise narrow the east routing channel
below 40 um.

Routing
-------

A global route of the placed design (Metal2 to Metal5, layer adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above, no clock tree yet) was first run
on both column channels:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Column channel
     - Overflow
     - Wire length
   * - 40 um
     - 4,274
     - 2.55 m
   * - 100 um
     - 110
     - 2.21 m

At 40 um, 94% of the overflow lay in gcells over the buffer and bank SRAMs,
where the vertical capacity is zero: the nets between the buffer pin channels
and the accumulator, and between the bank lanes and the readout, could not
all pass through the channels, so the column channel is 100 um.

With the clock tree and hold repair in, the same settings no longer converged.
The congestion reports put most of the overflow in the SRAM pin channels and at
their mouths. Synthesis had given each byte-mask and BIST pin of the SRAMs a
tie cell of its own, about 1,600 cells in the pin channels, each with its own
Metal2 access. A script after macro placement now lets up to 8 neighbouring
pins of one value share a tie cell, within the fanout limit. The capacity
settings were then moved to the global-route step, so that placement keeps its
own:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Metal2 / Metal3 / Metal4 and Metal5
     - Ties shared
     - Overflow after the clock tree
   * - 0.65 / 0.5 / 0.15
     - no
     - not converged, stopped
   * - 0.5 / 0.4 / 0.1
     - no
     - 28
   * - 0.5 / 0.4 / 0.1
     - yes
     - 13, at pin-channel mouths
   * - 0.5 / 0.3 / 0.1
     - yes
     - 0

The last setting routed with no overflow (Metal2 29% and Metal3 30% used), and
detailed routing finished with no violation after 13 minutes at 8 threads.

Nets that cross an SRAM column still detour around it through the channels,
since the SRAMs block Metal1 to Metal4 and Metal5 runs east-west. Two effects
were seen after routing. Buffers that placement put in a pin channel to drive
registers under the SRAM (for example the counter-tree row registers under
buffer B high) met about 350 fF, over the 300 fF limit, so repair now works
with 30% margin on slew and 20% on capacitance. Clock nets of the register tree
that cross buffer B high took the same detour, and the clock skew grew from
0.43 ns after the tree to 0.75 ns after routing at the slow corner.

Most hold buffers go to the SRAM data inputs in the pin channels. A hold margin
of 0.1 ns put about 900 endpoints into hold repair at global route, and the
incremental route stopped on congestion (GRT-0232), so the margin stays at
0.05 ns.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Edge
     - Layer
     - Ports
   * - west, above the notch
     - Metal3
     - ``sample_valid``, ``sample_data[127:0]`` (bit 0 lowest)
   * - notch top
     - Metal2
     - ``record_start``
   * - notch east
     - Metal3
     - ``capture_flag``
   * - north, west half
     - Metal2
     - ``reg_clk``, ``reg_rst_n``, register port
   * - north, over the column channel
     - Metal2
     - ``core_rst_n``, ``core_clk``
   * - north, east half
     - Metal2
     - ``rd_ready``, ``rd_valid``, ``rd_last``, ``rd_data[63:0]``
   * - east
     - Metal3
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

Pins are spread evenly over their edge segment in bus order, each centred on a
routing track of its layer (0.48 um in x on Metal2, 0.42 um in y on Metal3), which
also keeps its shape on the 5 nm manufacturing grid that the detailed router
requires. Signal pins and wires stay on Metal2 to Metal5.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Shapes
   * - Metal1
     - 0.44 um rails on every row
   * - Metal5
     - 2 um horizontal straps at a 40 um pitch for each net, over each SRAM,
       joined to its Metal4 supply pins (VDD!, VDDARRAY! to VDD, VSS! to VSS)
   * - TopMetal1
     - 5 um vertical straps, one VDD and one VSS every 100 um (VSS at
       x = 35.1 um + 100 k, VDD 50 um east of it), joined to the rails by via
       stacks and to the Metal5 straps; these are the block's supply pins
   * - TopMetal2
     - none

Metal5 straps run over the SRAMs only. Across the rows they would lie parallel
to the Metal1 rails with no vertical layer between them, and pdngen then
reports rail channels it cannot repair (PDN-0179).

The chip feeds the TopMetal1 straps from horizontal TopMetal2 straps. The
integration notes should state feed points on every TopMetal1 strap of each
net, that is every 100 um in x, at a TopMetal2 pitch of 200 um or less in y.
A first estimate puts the drop along a strap between feed points below 0.1 mV
and along a Metal1 rail between straps below 0.1 mV at an assumed 60 mW; the
limit is 32.4 mV. This estimate rests on the sheet resistances of the
technology LEF and an assumed power, and is not a sign-off figure until the IR
check has run with these feed points as sources.

Scan chains
-----------

Every flop is replaced by its scan twin after floorplanning, and the chains are
stitched after global placement, when the flops have their places. The core_clk
flops are cut into seven groups of equal size by repeatedly halving their box
across its longer side, and the groups are numbered from south to north. Each
chain runs from its ``scan_in`` pin to its ``scan_out`` pin on the east edge,
ordered by nearest neighbour and then shortened by 2-opt. The reg_clk flops
form chain 7. The last flop of a chain must take its D from its own clock
domain alone, so a synchronizer's first stage or a flop loaded from an input
port never ends a chain, and a buffer of its own drives each scan output.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Estimated wire
   * - 0 to 6
     - ``core_clk``
     - 464 or 465
     - 5 to 12 mm each
   * - 7
     - ``reg_clk``
     - 85
     - 6 mm

The counts are R10's, spare flops included (454 or 455 and 83 before the
spares). The scan wire was estimated at 73 mm in all, about 4% of the routed
wire. The floorplan check traces every chain in the placed database, and the
scan shift simulation shifts a random pattern through each chain of the final
netlist.

Spare cells
-----------

Spare clusters stand over the standard-cell area at about one for each 210 by
210 um of free rows: in the capture column, in the accumulator area, in the
buffer pin channels and in the bank lanes (``doc/plan.rst``, Spare cells and
the metal-only revision, gives their cells and connections). The first stands
beside the register bridge and holds the two ``reg_clk`` spare flops, and each
next one takes the free place nearest the logic cell farthest from every
cluster so far. No cluster lies in an SRAM halo or within 10 um of the vertical
channels beside the SRAM columns, which are kept free for routing. The picture
shows R10's placement, each cluster drawn as a red square larger than its
cells.

.. image:: images/spares.png
   :width: 100%

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item (R10's placement)
     - Figure
     - Plan
   * - Clusters
     - 35
     - one for each 210 um square of free rows
   * - Cells
     - 702 (70 core flops, 2 ``reg_clk`` flops)
     -
   * - Area
     - 10,489 um2, 2.78% of the placed cells
     - 2 to 3%
   * - Farthest logic cell from a cluster's centre
     - 252.5 um
     - at most 300 um
   * - Utilization over the notched core, spares included
     - 52.1%
     - 52% +- 2

The gates, ties and diodes are FIRM, so the later stages leave them in place.
The flops are left free for the tree builder and repair, which gave one of
them (``spare_cluster29_flop1``, on a scan hop of several hundred um) a
stronger drive in the placement's repair. The floorplan check counts it as
planned and names it. Since R11 the tree builder does not see the flops; each
cluster is clocked after the tree through two buffers of its own (see Clock
trees).

Clock trees
-----------

Both trees start at one root buffer beside their pins and are built by the
tree builder with leaves of at most 6 sinks, under the library's fanout limit
of 8, so that the functional change can add flops to existing leaves. Level
balancing keeps the 24 gated branches of core_clk within 0.2 ns of the
ungated registers after routing. The SRAM clock pins are held out of the tree
while it is built. Each SRAM is then hung on the trunk net nearest its clock
pin that is early enough, through a buffer at the tap, a buffer at the SRAM
and delay cells between them, until it leads the register mean by 0.5 ns at
the slow corner. Leaf nets are never tapped. The tap buffer is a ``buf_16``
since R14, because with a ``buf_8`` four of these wires had the tree's worst
slew on global-route parasitics (0.22 ns in trial T7).

The tree builder roots each tree in the middle of its sinks and leaves the
port net unbuffered. In R8 the ``core_clk`` port net ran about 2 mm to two
roots (0.29 pF at the pin, 0.59 ns of slew at the slow corner), and the chip's
clock driver would have had to drive it. ``flow/post_cts.tcl`` therefore puts
an ``sg13g2_buf_16`` beside each clock pin and hangs every branch on it, the
SRAM taps included. The ``core_clk`` buffer stands 20 um below its pin. The
``reg_clk`` pin stands over the mask SRAM, whose top edge is 3.4 um from the
core edge, so no cell fits under it, and its buffer stands beside the SRAM's
east end, 362 um away. Its pin net is that wire on Metal5 along the die edge.

The SRAMs block Metal1 to Metal4, so a clock wire that crosses one goes round
it, and the tree builder, which times on placement estimates, does not see the
detour. These rules keep such detours off the tree or buffer them:

* Clock nets are routed on Metal4 and Metal5, which carry little signal wire,
  so that a congested Metal2 does not push them round an SRAM. The placement
  estimates of the flow and of the clock report take the clock wires'
  resistance from those layers too, about a quarter of the platform's
  default, which otherwise put 1.4 ns more latency on the repeated branches
  than global routing. From the tree stage on, the flow's per-layer values
  are fitted to its own extraction of R11 (``flow/layer_rc.tcl``, written by
  ``scripts/fit_layer_rc.py``), because the platform's values put half the
  extracted capacitance on Metal5, where the long clock wires run (0.096 pF
  on global-route parasitics for a net extracted at 0.186 pF).
* A clock buffer whose loads all lie across an SRAM from it is moved to their
  side, and a register or clock-gate pin that lies across an SRAM from its
  driver gets a buffer of its own on its side (R2 had six register clock pins
  at 368 ps of slew at the typical corner). Since R14 a clock buffer with an
  SRAM, or the 100 um channel beside it, between itself and its driver is
  hung on the nearest net of the same tree on its own side that has room. In
  R11 one leaf of the counter tree's sample branch hung on a net across the
  record buffer ``b_high``, its wire went round the buffer column's west end,
  and its six registers arrived 0.42 ns after the rest of the branch.
* Trunk nets between the channels of the buffer column still go round the
  column's ends. In R8 one such net ran 1.9 mm for 0.2 mm between its pins,
  with 0.5 ns of slew. The tree is routed globally, and every clock net whose
  slew on global-route parasitics is over 0.15 ns gets a repeater halfway
  along its routed path to its farthest slow pin, found on the net's
  global-route guides. This repeats until no net is over, at most eight
  times (three rounds and 16 repeaters in R14, with one net left at
  0.164 ns that the pass could not divide). The bar was 0.18 ns up to R10 and
  0.15 ns on the platform's layer values in R11. With the fitted values the
  trials showed that 0.20 and 0.17 ns were not enough (R12 and R13 had 0.270
  and 0.255 ns at sign-off), so the bar stays at 0.15 ns. A net routed
  shorter than 300 um is slow because of its driver, a clock gate's output,
  and gets no repeater.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 14 18

   * - core_clk, slow corner
     - R8
     - R9
     - R11
     - R14
     - Note
   * - Pin capacitance in the models
     - 0.26 to 0.32 pF
     - 19 to 21 fF
     - 19 to 21 fF
     - 19 to 21 fF
     - ``reg_clk`` 87 to 95, 45 to 50, 45 to 50 and 45 to 50 fF
   * - Worst clock-tree slew after routing
     - 0.594 ns at ``clkbuf_0_core_clk/A``
     - 0.219 ns
     - 0.234 ns
     - 0.204 ns
     - flow extraction; 0.656, 0.244, 0.253 and 0.226 ns on sign-off's
   * - Register insertion delay after routing
     - 2.30 to 3.17 ns
     - 2.32 to 3.13 ns
     - 2.36 to 3.40 ns
     - 2.71 to 3.23 ns
     - mean 2.49, 2.49, 2.58 and 2.92 ns
   * - Register spread after routing
     - 0.862 ns
     - 0.805 ns
     - 1.036 ns
     - 0.512 ns
     - fast corner 0.694, 0.524, 0.683 and 0.385 ns
   * - Gated branches, worst mean offset
     - +0.254 ns
     - +0.199 ns
     - +0.270 ns
     - +0.136 ns
     - from the ungated registers
   * - SRAM lead after routing
     - 0.42 to 0.77 ns
     - 0.54 to 0.67 ns
     - 0.53 to 0.67 ns
     - 0.42 to 0.62 ns
     - planned about 0.5 ns
   * - Free space around the capture control
     - 32%
     - 34%
     - 29%
     - 33%
     - planned about 40%

The root buffer and the repeaters shift whole subtrees. With them the free
registers arrived about 0.2 ns before the gated ones, and the half of the
gated tree behind one repeater 0.23 ns after the other half. Before the gates
and leaves are balanced, each trunk net with two or more branches of 100
registers or more therefore gets delay cells in front of its earlier
branches, deepest nets first, up to the median of its latest branch (three
branches in R9). Before the tree is built, a register that lies across an
SRAM from the rest of its gate's registers is moved to their side, because
the builder roots the branch at the middle of the registers' box and that
root would fall on the SRAM. After the tree, the clock nets are routed
globally, and each register's detour round the SRAMs is added to its
estimate. Delay buffers in front of late gates are taken out, and early gates
and leaves get a delay cell, up to a window of 0.3 ns under the latest
registers (13 groups and 18 cells in R9). The spread after routing stays
above the 0.4 ns we aimed for, because the detailed routes of the counter
tree's sample branch run longer than their global routes
(``runs/R9.rst``). Timing closes over it in the repair on the routed layout
(see Timing closure).

In R10 the 70 core spare flops joined the ungated tree like any other
register. They sit at the far ends of the free rows, so they grew the register
tree's sink region and its sink clusters from 215 to 237. The tree builder
divides the region until each part holds fewer than 8 clusters, and 237 over 32
parts took a sixth level of 64 buffers for every register: 0.23 ns more mean
latency and 1.94 mW at sign-off (``runs/R11.rst``). Since R11 the spare flops
are disconnected before the tree is built, so the register tree has R9's
five levels (221 clusters). Afterwards each cluster's flops get a ``buf_2``
beside them, fed by a ``buf_8`` (a ``buf_4`` in R11, whose tap wire to
cluster 12 reached 0.253 ns) placed at the nearest pin of a trunk net of
the ungated register tree with fewer than 8 loads, where the distance counts
the detour round an SRAM between them. The tap keeps the wire to a
remote cluster off the tree, and the spare flops are balanced with the other
registers. Hung straight on the tree, the long spare wires slowed the leaves
behind them and drew repeaters, and balancing then raised more than 180 groups
of registers (trial T3).

After the tree the constraints are read again with the tree built, so that the
port budgets count from the mean clock arrival, and setup and hold are repaired
at the slow and fast corners. reg_clk has 83 registers (85 with the two
spare flops of R10) and a skew of 0.02 ns at the slow corner. The free space is measured over the box of the middle 80%
of the capture control's registers, widened by 20 um, and placement runs at a
target density of 0.55 to leave it. The figures after routing rest on the
flow's own extraction.

This is the tree of release 1.4 (R14, ``runs/R12.rst`` and
``runs/R14.rst``). It keeps R11's five levels and spare clusters, and its
sign-off figures meet the 0.25 ns clock-tree slew aim and R10's spread. The
spread of 0.512 ns stays above the first aim of 0.4 ns.

Timing closure
--------------

The flow repairs setup and hold after the tree on placement estimates and
again after global routing on global-route parasitics, with margins of
0.05 ns. Hold is repaired in two passes there and on the routed layout. The
first keeps a setup floor of 0.7 ns on every path that it delays, so that a
hold-failing path gets its delay on the branch of its late register rather
than on a segment that a setup-critical load shares. The second, at the
stage's own setup margin, mends only what the first could not. Neither sees the detailed router's detours round the SRAMs, and in R3
the extracted layout showed hold at -0.16 ns on the record buffers' data
inputs. ``flow/route_eco.tcl`` therefore repairs the routed layout in three
rounds. Each round extracts the layout in one session and, in a second,
strengthens the driver of every net whose extracted slew is over 0.9 of the
limit (an SRAM input pin over 0.9 of its own limit of 0.5952 ns since R10),
puts a buffer on any port left without one, repairs slew, setup (0.2 ns
margin, for sign-off's maximum RC) and hold (0.1 ns), legalizes only the
changed cells and routes their nets again. A repair buffer of the smallest
size is not used, because its wire is estimated without its detour.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Hold before, R8 and R9
     - Slew pins over before, R8 and R9
     - Cells added or changed, R8 and R9
   * - 1
     - -0.137 and -0.106 ns
     - 51 and 79
     - 281 and 285
   * - 2
     - +0.074 and +0.033 ns
     - 0 and 0
     - 28 and 21
   * - 3
     - +0.076 and +0.085 ns
     - 0 and 0
     - 0 and 0

The flow also holds the capture loop to about 4.5 ns with a maximum delay in
its own SDC (``flow/wdb_flow.sdc``), against the plan's budget of 4.75 ns. On
the routed layout of R8 the loop arrives at 4.40 ns, and on R10's at 4.56 ns.

In R10 the first round of the routed-layout repair put a 0.65 ns delay cell on
the segment of ``rd_ready`` that also feeds the readout FIFO's clock-gate
enables, which are clocked 1.1 ns before the mean, and the sign-off setup
slack of that path fell to +0.014 ns, the block's worst, against +0.768 ns in
R9. The repair's setup margin of 0.2 ns on nominal extraction had allowed it.
The setup floor of the first hold pass keeps such delay off shared segments
(``runs/R11.rst``).

Antenna protection
------------------

OpenROAD's view of an SRAM gives each input pin its gate area, but the wire
inside the macro does not enter ``check_antennas``: on the kit's SRAMs it
takes up to 35% of the cumulative limit of 200 (a ratio of 70.2 by the
SRAMs' LEFs, ANTENNAMAXAREACAR; an address pin of the
256x16 memory carries 12.2 um2 of its own Metal2 on 0.2 um2 of gate, a ratio
of 61). Sign-off's ``antenna`` check is ``check_antennas``, so it does not see
it either, and the kit's ``antenna.drc`` counts a net as protected on every
layer once any diffusion joins it, even one that only a higher metal joins.

The flow therefore puts an ``sg13g2_antennanp`` beside each SRAM input pin and
beside each gate input that an SRAM output drives, before global routing
(``flow/sram_diodes.tcl``, called from ``flow/pre_global_route.tcl``). A diode
joins a wire on the layer where the router connects it, and a diode beside the
pin but off its track can be reached by a Metal3 jog while the pin's own
Metal2 runs on (``runs/R15.rst``). The diode of an input pin therefore stands
on the first row beyond the SRAM's keep-out, FIRM, with its input under the
pin's Metal2 track, or on the next row out where a neighbouring pin's diode or
a fixed cell is already there; detailed placement then moves the logic out of
its sites. The diode of a gate goes onto the gate's place and is legalized. A
pin counts as protected when a diode on its net lies within 30 um of it; a
second pass adds one where legalization pushed a gate's diode further. The
script runs again in each round of the routed-layout repair
(``flow/route_eco.tcl``), whose buffers can put a pin on a new net; there only
new cells move, so such a diode is legalized near the pin rather than under
it. Pins tied to a constant are driven by the diffusion of the tie cell beside
them (see Routing) and get no diode. The diodes are not set dont_touch,
because a repair could then buffer no net that they are on; Liberty marks the
cell dont_use and dont_touch, so no repair resizes or removes one.

``make antenna-strict`` (and ``eco-antenna-strict``, ``meco-antenna-strict``)
judges a level's GDS with the SRAMs' own wire and gates by a copy of the kit's
deck, written at run time, in which each layer's share of the cumulative
ratio counts unless a diffusion of over 0.16 um2 already joins the net up to
that layer (``scripts/antenna_strict.py``). The check fails on any marker.
``make antenna-strict-fails`` runs it on a probe layout of one 256x16 SRAM
(``scripts/antenna_probe.py``) with 300 um of Metal2 on ``A_ADDR[4]``, 20 um on
``A_ADDR[5]`` and 300 um on ``A_ADDR[6]`` that end on a diode through a Via1,
where it must mark the two gates of ``A_ADDR[4]`` at a ratio of 450.3 and
nothing else.
