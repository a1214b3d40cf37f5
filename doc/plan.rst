Subotica-WDB plan
=================

Subotica-WDB is the waveform database engine of the acquisition ASIC. It
receives 16 samples a cycle from the ADC capture block, checks every sample of
a 4,096-sample record against the mask of its display column, stores the
records that fail in one of two record buffers, and adds their samples to a
density image of 256 columns by 64 rows that the display processor reads out.
It is one flat block in IHP SG13G2, closed at 115 MHz with ten SRAMs. The
behaviour at the ports and registers is specified in ``interface.rst``. This
document gives the structure behind it, the clocks and resets, the floorplan,
the power grid and the budgets, and derives the main sizes.

Data flow
---------

A word travels through three capture stages and is written into a record
buffer in the third. The accumulator later reads the buffer back one column
every four cycles and adds the column's samples to the image banks.

.. code-block:: text

   sample bus -> S1 (port registers, mask read) -> S2 (mask returns)
              -> S3 (compare, fail flag, buffer choice, buffer write)
   record buffer -> column read -> counter tree -> bank lanes (R, R, W, W)
                                -> min/max trees -> extrema SRAM
   banks, extrema SRAM -> frame sequencer -> skid buffer -> readout stream

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Unit
     - Instance
     - Contents
   * - Capture input
     - ``u_capture_input``
     - S1 and S2 registers, column counter, record open and abandon logic,
       mask SRAM (256x32) and its pin registers, shared with mask accesses
   * - Envelope compare
     - ``u_envelope_compare``
     - S3 registers, 16 lanes of 4 comparators, lane OR
   * - Capture control
     - ``u_capture_control``
     - Running fail flag, buffer states and choice, buffer write controls,
       ``capture_flag``, record counters
   * - Record buffers
     - ``u_record_buffers``
     - Buffers A and B, each two 256x64 SRAMs (sample bits [63:0] in the low
       one), read port of the accumulator
   * - Density accumulator
     - ``u_density_accumulator``
     - Column sequencer, counter tree, 32 saturating lanes, four 512x64
       banks, initialization sweep
   * - Extrema tracker
     - ``u_extrema_tracker``
     - 16-sample min and max trees, 256x16 SRAM
   * - Readout
     - ``u_readout``
     - Frame request, drain, frame sequencer, clear writes, skid buffer
   * - Register file
     - ``u_register_file``
     - Core-side registers, mask access, frame tag
   * - Register bridge
     - ``u_register_bridge``
     - ``reg_clk`` front end, held fields, handshake synchronizers
   * - Reset control
     - ``u_reset_control``
     - Core reset sequencing, quiet cycle of the SRAM enables

SRAMs, clock gates and synchronizers sit behind the wrappers
``wdb_sram_*``, ``wdb_clock_gate`` (``sg13g2_slgcp_1``) and ``wdb_sync``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Use
     - Macro
     - Count
     - Size (um)
     - Read at slow corner
   * - Mask table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 416.64 x 118.78
     - 5.02 to 5.26 ns
   * - Record buffers
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - 784.48 x 118.78
     - 5.04 to 5.29 ns
   * - Image banks
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.48 x 191.34
     - 6.31 to 6.56 ns
   * - Extrema
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - 236.8 x 118.78
     - 4.88 to 5.13 ns

The read times are the clock-to-output range of the kit's slow-corner Liberty
over its load and slew table. The ten macros cover 1,050,747 um2. Byte masks
are tied high, BIST inputs low and ``A_DLY`` high, as the macro datasheet asks.

Capture loop
------------

A word on the bus in cycle T is taken into the S1 registers at the end of T,
and in the same edge the column and enable are loaded into the mask SRAM's pin
registers. The SRAM reads at the end of T+1 and its data, about 5.1 ns later,
is registered with the word into S3 at the end of T+2. In T+3 the 64
comparators, the lane OR, the running fail flag and the buffer choice produce
the write controls of the next word, which is then in S2, together with the
buffer states and ``capture_flag``. The word in S3 is written into its buffer
in its own cycle, with data straight from the S3 register and the write
controls registered one cycle earlier.

Records follow with no dead time, so the buffer choice for a record whose
first word is in S2 depends on whether the record whose last word is in S3 is
kept. That dependence is the design's critical loop. Its budget is 4.75 ns of
arrival at the slow corner in this revision, so that about 3 ns remain for the
fail tolerance that a later revision adds to it (see Budgets).

In the signed-off base layout (run R8, slow corner, maximum RC) the longest
path into the capture control starts at ``s3_last`` and passes the record
counters' increment to ``count_records``. It arrives at 4.40 ns, measured
from the launching clock pin with setup not counted, against the 4.75 ns
budget (``make capture-loop``). The fail path from a mask bit of S3 through
the compare, the lane OR and the running fail flag to buffer B's state
register arrived at 4.22 ns in R6 and is shorter than the counters' path in
R8. Within the clock period every path of the design keeps at least 0.67 ns
of setup slack.

In the ECO revision (run E4) the loop is longer and no longer has its own
bound. Its longest path starts at a mask bit of S3, passes the base's compare
cells to 1.90 ns, then the patch's lane result, the lane count and the
allowance sum, whose bit 4 selects the outcome, to buffer A's state register
at 7.89 ns (``make eco-capture-loop``). That is 0.21 ns inside its budget of
8.10 ns, the period less the setup uncertainty and a flop's setup. Sign-off's
setup slack is +0.67 ns in the base and +0.13 ns in the ECO revision, whose
worst path is this one. The patch's logic is mapped for the fewest cells
rather than for delay (see Physical change), which made the loop 1.16 ns
longer than with the ECO netlist's own mapping (run E3, 6.73 ns).

Accumulation schedule
---------------------

The accumulator reads one column (16 samples) of the buffer every four
cycles. A counter tree turns the column into 64 row counts of 0 to 16. Image
word (c, g) holds rows 8g to 8g + 7 of column c and sits in bank g >> 1 at
address 2c + (g & 1), so every bank holds two words of every column. In each
four-cycle slot a bank reads the two words of the current column and writes
back the two words of the previous one, each through eight 8-bit saturating
lanes. The column addresses of a slot's reads and writes always differ, so no
word is read before its update is written. A buffer of 256 columns takes
exactly 1,024 cycles, and a waiting full buffer is taken in the cycle the
previous one is released. Under sustained failures two buffers alternate:
while one is accumulated the other fills with the next kept record, and the
three records in between find no buffer. One record in four is kept.

Readout schedule
----------------

A frame request holds the accumulator once its current buffer is done. After
a drain of 16 cycles, which covers the last column's bank and extrema writes,
the frame sequencer reads the image words in column order, two words a bank
in turn, and writes zero to each word two cycles after reading it, so the
stream can run at one word a cycle. The 64 extrema words follow, each built
from four SRAM words, which are written back as empty columns. A small skid
buffer absorbs ``rd_ready`` stalls, and reads are issued only against free
entries of it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - func
     - shift
     - Reaches
   * - ``core_clk``
     - 8.695 ns
     - 40 ns
     - Capture, buffers, accumulator, extrema, readout, register file, nine
       SRAMs of the image and capture paths, the mask SRAM
   * - ``reg_clk``
     - 20 ns
     - 40 ns
     - Register bridge front end only

The clocks are asynchronous. Only the register bridge crosses between them,
with a four-phase handshake whose request and acknowledge pass two-flop
synchronizers, while address, direction and data cross as held fields that
do not change while the other side may read them. The crossing paths are
bounded in the constraints by a maximum delay of one ``core_clk`` period.

Both trees start at one root buffer beside their pins, so that the chip's
clock driver sees one buffer input and a short wire (about 20 fF on
``core_clk``). The library's fanout limit of 8 binds the leaves. The SRAM clock pins hang on a branch of their own and lead the
registers by about 0.5 ns at the slow corner, which helps the SRAM read paths
and the SRAMs' own input hold (about 1 ns at the slow corner and 0.4 ns at
the fast one). ``flow/clock_tree.tcl`` holds the SRAM clock pins out of
the tree builder, so that it balances the registers alone. After the tree,
``flow/post_cts.tcl`` hangs each SRAM on the trunk net nearest its clock pin,
through a buffer at the tap and one at the pin, with delay cells in front of
the second until the SRAM leads the registers' mean by about 0.5 ns. In the
first tree the registers' mean insertion delay was 2.09 ns and the ten SRAMs
arrived 0.49 to 0.55 ns earlier. Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) gate the
sample pipeline, the accumulator datapath, the readout and the register file.

Resets
------

Both resets are active low. ``reg_rst_n`` is asserted asynchronously on the
``reg_clk`` side and released through a synchronizer. ``core_rst_n`` is
sequenced, because an asynchronous reset of the core could otherwise let a
glitching acknowledge out or corrupt a mask word:

1. ``core_quiet`` rises at the third ``core_clk`` edge after the fall, and at
   the fourth every SRAM pin register loads a disabled enable, so the last
   SRAM access is at that edge. These registers have no reset.
2. Within three ``reg_clk`` edges of the fall, the bridge stops raising
   ``reg_ack`` and reports this back through a synchronizer.
3. Once both have happened, the internal ``core_reset_n`` is asserted at a
   ``core_clk`` edge and resets the core logic asynchronously.
4. After ``core_rst_n`` rises, ``core_reset_n`` is released through a
   synchronizer and the 512-cycle initialization sweep clears the image and
   the extrema.

The worst case of steps 1 to 3 is about 3 ``reg_clk`` plus 4 ``core_clk``
cycles (95 ns). The acknowledge block must then hold until the core's ready
flag has fallen and crossed back, another 3 ``reg_clk`` cycles, which gives
the specified minimum of 8 ``reg_clk`` cycles (160 ns) for either reset.
``test_mode`` bypasses the synchronizers so that scan controls every flop.

Scan
----

Every flop is a scan flop. Eight chains are stitched by location after
placement: chains 0 to 6 on ``core_clk`` and chain 7 on ``reg_clk``, so no
chain crosses a domain, and no chain ends on a synchronizer's first stage.

Floorplan
---------

The block is a 1.5:1 rectangle less a south-west notch of 35% of its width by
40% of its height, which holds the trigger block against the ADC capture
block. Utilization is counted as standard cells plus macros over the notched
core, and the target is 52%. With the macros at 1.05 mm2 and an estimated
0.30 to 0.45 mm2 of cells, the notched core is 2.6 to 2.9 mm2. The notched
area is 1 - 0.35 x 0.40 = 0.86 of the bounding box, so a core of height H and
width 1.5 H gives 0.86 x 1.5 x H^2 = 2.6 mm2 and H = 1,420 um, W = 2,130 um,
with a notch of 745 by 570 um. The first placement of the full RTL held
374,792 um2 of cells (scan flops and repair buffers included), and 52% of the
notched core then asks for a core width of 2,190 um. The floorplan script
takes a core width of 2,200 um, which gives a die of 2,220 by 1,480 um, a notch
of 777 by 592 um, a notched core of 2,740,238 um2 and 52.0% utilization
(44.5% over the bounding box, as sign-off counts it). The outline is fixed at
RTL freeze.

.. code-block:: text

    north: register port ......... core_clk ............ readout
   +-------------+----------------------+---+---------------------+
   | mask SRAM   | buffer A low     R0  |   | readout, extrema    |
   | reg bridge  | ---- channel ------- | v | bank 1        R0    |
   | capture     | buffer B low     MX  | e | ---- lanes -------  |
   | control     | buffer A high    R0  | r | bank 0        MX    |
   | compare S3  | ---- channel ------- | t | bank 3        R0    |
   | S1, S2      | buffer B high    MX  |   | ---- lanes -------  |
   | west: samples+--+-------------------+ c | bank 2        MX    |
   +-------------+  | accumulator: counter|                     |
   | notch          | tree, sequencer,    |                     |
   | (trigger block)| extrema SRAM        |                     |
   +----------------+---------------------+---------------------+

The 64-bit macros are 784 um wide with their pins on one long edge, and only
about 1,455 um lie east of the notch, which holds one 784 um column with its
channels but not two. The buffer column therefore overhangs the notch and
starts above it, and the accumulator takes the space under it. The macros are
placed in facing pairs (R0 and MX) around a channel of about 80 um that holds
the registers and lanes next to their pins, and banks 0 and 3 abut back to
back. A vertical routing channel runs beside each macro column, because the SRAMs
block Metal1 to Metal4 and Metal5 runs east-west. Between the buffer and bank
columns it is 100 um: a global route of the placed design overflowed by 4,274
at 40 um, 94% of it over the SRAMs, and by 110 at 100 um. Elsewhere 40 um
suffice.
The capture column must be at least the mask SRAM's width plus 40 um, or the
mask SRAM moves under the buffer column, above the notch.

``floorplan.rst`` gives the positions, channels, pins and grid as the flow
builds them. Pins follow the data flow: samples on the west edge above the notch, record
start on the notch's top edge and the capture flag on its east edge, readout
on the north edge's east half, the register port and its clock on the north
edge's west half, ``core_clk`` and ``core_rst_n`` in the north middle, and the
test ports on the east edge.

Power grid
----------

Metal1 rails feed the rows. Horizontal Metal5 straps, 2 um wide at a 40 um
pitch, cross the SRAMs and join their Metal4 supply pins. Across the rows
they would run parallel to the rails with no vertical layer between, so there
the rails join the vertical TopMetal1 straps (5 um, one VDD and one VSS every
100 um) directly by via stacks. The TopMetal1 straps are the block's supply
pins. The chip feeds the TopMetal1 straps from its TopMetal2
grid at crossings whose pitch ``integration.rst`` states, and sign-off takes
those crossings as the power sources. The block draws no TopMetal2 shape. The
static drop limit is 3% of the slow corner's 1.08 V, 32.4 mV on each rail,
under the sustained workload.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Budget at the slow corner
   * - ``core_clk`` period less 0.26 ns uncertainty, 5% OCV and setup
     - 8.695 ns, about 7.75 ns usable
   * - Capture loop, S3 to write controls and buffer state
     - 4.75 ns arrival, leaving about 3 ns for the tolerance count
   * - 512x64 read into its register
     - 6.3 to 6.6 ns clock-to-output, register within 50 um of the pins
   * - Other SRAM reads
     - 4.9 to 5.3 ns clock-to-output
   * - Sample bus
     - 4.8 ns outside, so the S1 registers sit at the west edge
   * - Record start in, capture flag out
     - 3.1 ns outside each
   * - Readout stream and ``rd_ready``
     - 4.3 ns outside each
   * - Register port (``reg_clk``)
     - 8 ns outside each
   * - IR drop per rail
     - 32.4 mV under the sustained workload
   * - Functional change
     - at most 300 instances added, moved or resized, with about 40% free
       space kept around the capture control and room on its clock leaves

The usable time counts 0.26 ns of setup uncertainty, 0.17 to 0.32 ns of
endpoint setup for the scan flop ``sg13g2_sdfrbp_1``, and 5% derate on the
launch path. A 4.75 ns loop then leaves about 3 ns, against the 2.2 to 2.8 ns
estimated for a 4-bit tolerance compare and a saturating count.

Size
----

IMAGE_ROWS sets the size most. It stays at 64, the top of its accepted range
of 32 to 64, because the estimated 29,000 cells lie above what the design
needs even at 64 rows. The first synthesis of the full RTL gave 16,683 cells,
of which 15,468 are logic cells without buffers and ties (3,265 flops, 25
clock gates), and 281,600 um2 of standard-cell area. At RTL freeze
synthesis gave 16,824 cells, of which 15,586 are logic cells, and 282,756 um2.
The planned size is therefore about 15,600 logic cells, and the counter tree
and the 32 lanes of the accumulator take about half of it. Placement with scan flops and repair
buffers holds 22,398 cells.

ECO revision
------------

The ECO revision adds the fail tolerance (``interface.rst``, Fail tolerance)
and nothing else. Its RTL is the base RTL with ``eco/rtl.patch`` applied, so
the base stays as it was signed off. Three modules change:

- The envelope compare hands its 16 lane results (``lane_fail``) to the capture
  control in place of their OR.
- The register file holds the 4-bit ``tolerance`` in ``CONTROL`` bits 11:8,
  beside ``run`` and ``keep_all``, with the same core reset.
- The capture control keeps a 4-bit ``fail_allowance`` next to the running
  fail flag, which now means "over the tolerance".

The specification describes a count of failing samples that saturates at 16.
We do not store that count. The allowance is the number of failing samples the
record may still take, that is the tolerance less the count, and the running
fail flag covers every count above the tolerance. Since the tolerance is at
most 15, a saturated count and this form give the same outcome for every
record. The record's first word (``s3_start``) compares against the tolerance
register, and every later word against the allowance, so a record reads the
tolerance only in cycle S + 3 and a write in mid-record reaches only the next
record.

On the capture loop the word's lane count is added to 15 less the allowance.
Bit 4 of that 5-bit sum is set when the word takes the record over its
tolerance, and it replaces ``s3_fail`` as the late select of the existing
outcome choice, so the choice itself is unchanged. The low four bits, inverted,
are the allowance left for the next word. One adder tree thus gives both the
decision and the new allowance, with no compare after the count. At a
tolerance of 0 the sum's bit 4 is the OR of the lanes, so the ECO revision
behaves as the base.

The figures below are from ``make eco-estimate``, which synthesizes each
changed module alone against the slow-corner Liberty and times it with no
wires. They are estimates: the physical ECO's own timing is the measure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Module
     - Base cells
     - ECO cells
     - Change
   * - Envelope compare
     - 1,553
     - 1,523
     - -30 (lane OR)
   * - Capture control
     - 484
     - 574
     - +90, 4 flops
   * - Register file
     - 276
     - 293
     - +17, 4 flops

About 107 cells are added and 30 removed in this estimate, inside the limit
of 300 instances added, moved or resized. The estimate takes the lane results
as given, and on the routed base they are not (see Physical change). The loop from the compare registers through
the capture control to its flops grows from 2.98 ns to 5.01 ns in this
estimate. Added to the 4.22 ns that the loop reaches in the signed-off base
layout, the 2.03 ns give about 6.3 ns, against the budget of 4.75 ns plus the
3 ns kept for this change.

The eight new flops are ``core_clk`` flops with the core reset and no clock
gate, as are their neighbours ``run``, ``keep_all`` and ``running_fail``. They
are placed in the free space beside those neighbours and hang on the same
clock leaves. Their scan twins join the ``core_clk`` chain that holds the
neighbours, next to them in its order, so chain 7 and the chain ends stay as
they are.

The ECO bench is the base bench with ``eco/tb.patch``. Its base runs keep the
tolerance at 0, so ``make eco-trace-compare`` holds the patched RTL to the
trial RTL's port trace over them. Two runs are added: a case file at a
tolerance of 5 from the reference model, and a directed run through every
tolerance, 16 failing samples in one word, failures in column 255 alone,
writes in mid-record, ``keep_all`` with a tolerance, random traffic with
random tolerance writes, and a core reset.

Physical change
~~~~~~~~~~~~~~~

The ECO starts from the base's routed database, which stays as make builds
it. The patched RTL is synthesized with the base's settings, and
``flow/eco/cone_patch.py`` simulates that netlist and the base's final
netlist from the same random register, port and SRAM values. Every register
input, clock-gate enable, SRAM input and output whose function differs gets
the fan-in cone of the new netlist, copied until it reaches a net whose
function the base already has (or its complement, through one inverter, or a
two-input gate of two such nets). The patch is checked on a copy of the base
netlist before it is written. ``flow/eco/apply_patch.tcl`` then adds the
cells to a copy of the base database, places them beside the logic that they
join with every other cell locked, hangs each new flop on the nearest clock
leaf of its clock that has a free load, stitches it into the chain of its
nearest neighbour, and routes the new nets incrementally. Two rounds of the
base's routed-layout repair follow, then fill and GDS.

The cones are larger than the estimate above, because the base netlist has
no lane results. Synthesis of the base kept the in-band term of every lane
and the upper compare of 12, and merged the lower compares into the OR that
fed ``s3_fail``. The patch rebuilds 16 lane compares, the lane count and the
allowance, and review finding E2 expected this. Copied as the ECO netlist maps
them, they take 435 cells. That mapping was chosen by ABC for area, while the
limit counts instances, so ``cone_patch.py`` maps the patch's combinational
logic again with every cell costing 100 plus its area. After that mapping, a
patch net whose function a base net already carries is taken from the base
(or from its complement through one inverter), and the patch is mapped again
while that makes it smaller. We measured these forms of the patch, each as
the cells that it adds before repair:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Patch
     - Cells
     - Flops
   * - Cones of the ECO netlist, base synthesis settings
     - 443 (459)
     - 8
   * - The same with ``lane_fail`` kept as nets in the ECO synthesis
     - (517)
     - 8
   * - The ECO netlist mapped with ABC's default script (``ABC_AREA = 0``)
     - (1,180)
     - 8
   * - Cones with one-gate resubstitution, on 2**20 patterns
     - 435
     - 8
   * - The same with ``lane_fail`` kept as nets
     - 513
     - 8
   * - The lane count written as 15 full adders in the RTL, cones as in the fourth row
     - 546
     - 8
   * - The fourth row's cones mapped again for instances
     - 284
     - 8
   * - The same, with the patch nets that the base carries taken from it
     - 242
     - 8

The last is the flow's (``--remap``). Figures in parentheses were measured
against R6's layout with an earlier patch script that could make a copied
net twice, the others against R8's layout. The first, second, third and
fifth were compared on 8,192 patterns, the fourth gave 431 cells there with
one wrong match (``runs/E1.rst``). The full-adder form was mapped by the
base's synthesis settings into more cells than the chain of additions (348
against 284 once mapped again, before the base's nets were taken), so the ECO's RTL keeps the chain. On the layout, the repair rounds add 16 cells
and resize one base cell, for a disturbance of 267 against the limit of 300
(run E4).

Spare cells and the metal-only revision
---------------------------------------

The base is the revision that ships, and once its masks are made a change can
only be made in metal and vias. The base therefore carries spare cells, and a
third revision, ``wdb_meco``, makes one small change with them and with wires
alone. Its RTL is the base RTL with ``meco/rtl.patch`` only, and its layout
starts from the base's final database of the same build. The ECO revision
keeps every spare too, for a later change of its own.

Spares
~~~~~~

``flow/spares.tcl`` runs after global placement and before the scan chains
are stitched. A cluster holds 19 cells from the kinds that the synthesized
netlist uses most:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Cells
     - Masters
     - Connections
   * - two flops
     - ``sg13g2_sdfrbp_1``
     - ungated ``core_clk``, ``scan_en``, core reset, D tied low, scan chain
   * - nine gates
     - ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``,
       ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``buf_1``
     - inputs tied, output open
   * - two inverters
     - ``inv_1``
     - input tied, output open
   * - a delay cell
     - ``dlygate4sd3_1``
     - input tied, output open
   * - two antenna diodes
     - ``antennanp``
     - open
   * - four ties
     - two ``tielo``, two ``tiehi``
     - at most seven loads each

Cluster 00 stands beside the register bridge and also holds two ``reg_clk``
flops on the bridge's ``reg_clk`` reset, which join chain 7. Its 27 tied
inputs fill the four ties. The spare flops are stitched into the chains like
any other flop, so that they are clocked, tested and known after reset before
a change uses them. They take the clock before the tree is built, so that they
join branches that no clock gate controls (review finding R14), and they are
not dont_touch, because a dont_touch flop stops the tree builder. The gates,
ties, diodes and tie nets are dont_touch and FIRM, so that no repair, sweep or
legalization removes, resizes or moves them.

One cluster is placed for each 210 by 210 um of free rows (``spare_pitch``
in ``flow/floorplan_plan.tcl``). A plain grid put most of its points on the
SRAMs and left the bank lanes 600 um from the nearest cluster, so the
clusters are spread as a grid would be over the area that rows cover: the
first beside the register bridge, and each next one on the free place nearest
the logic cell farthest from every cluster so far. No cluster lies in an SRAM
halo, which has no rows, or within 10 um of a vertical routing channel that
the plan keeps free (a gap of at most 101 um between an SRAM side and another
SRAM or the core edge, the notch's edge included). On R10's placement this
gives 35 clusters, 702 cells and 10,489 um2, 2.78% of the placed cell area
against the budget of 2 to 3%, and the farthest logic cell is 252.5 um from a
cluster's centre. ``scripts/check_floorplan.tcl`` judges the count by type, the
share, the reach (at most 300 um), the keep-out, dont_touch, ties, clock, scan
enable, reset, data and chain of every spare.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 11 becomes a sticky drop flag (``interface.rst``, Drop flag).
It needs one flop on the ungated core clock and a few gates on the
write-one-to-clear decode and the read of bit 11. ``dropped`` is an ungated
``core_clk`` register of the capture control, and the read leaves through the
existing register crossing, so no new crossing appears. The base netlist
already carries the register file's decode of ``STATUS`` and its register
write strobe, so the change takes nine spares:

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Net
     - Spare
     - Function
   * - ``status_write``
     - NOR2
     - write strobe and ``STATUS`` address, from the complements that the base
       carries
   * - ``flag_hold``
     - NAND2
     - not (``status_write`` and write data bit 11)
   * - ``flag_next_n``
     - AOI21
     - not (flag and ``flag_hold``, or ``dropped``)
   * - ``flag_next``
     - INV
     - the flag's next state, a drop winning over a clear
   * - ``flag_delayed``
     - delay cell
     - the flag flop's D (see below)
   * - ``read_idle``
     - NOR2
     - neither a write nor a mask access
   * - ``flag_read``
     - AND2
     - the flag on a ``STATUS`` address
   * - ``read_data_11_n``, ``read_data_11``
     - AOI21, INV
     - the read data flop's old input, which is 0 on ``STATUS`` reads, or
       the flag on an idle ``STATUS`` read

``flow/meco/spare_patch.py`` finds the base nets by function (simulated from
random register values as in the cone patch), takes the spares nearest the
read data flop of bit 11, and checks the gates by simulation against the
resynthesized netlist of the metal-only RTL before it writes the patch. The
flag flop is clocked about 0.25 ns after the register file's field registers,
which sit behind a clock gate, and the first route of M1 left 5 ps of hold at
the flow's fast corner on the path from write data bit 11. Its D therefore
passes the cluster's delay cell.

``flow/meco/route.tcl`` reconnects the spares on a copy of the base's final
database, destroys the wires of every net whose pins changed (the new nets,
the base nets that gained a load and the tie nets that lost one), and routes
them again with incremental global routing and the detailed router. It
neither repairs, fills nor inserts cells. An antenna miss would take the free
spare diode nearest the gate, in at most two more rounds. The database is
written as the fill stage of the ``meco`` flow variant, from which the flow's
final report and GDS steps run as for the base.
