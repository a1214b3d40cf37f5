Design review
=============

The plan was reviewed on the requirements and the plan alone, by working
concrete cases through it. Each finding below was fixed in the plan and the
specification before the RTL was written, or is marked otherwise. The test
column names the testbench run (``+test=NAME``), RTL assertion or flow run
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every record fails. The accumulator hands the waiting full buffer over
       the moment it finishes the other one, every 1,024 cycles, so a frame
       requested at cycle 1,000 never starts. Starting the frame in the
       handover cycle instead collides with the last column's bank writes.
     - serious
     - A pending frame stops the accumulator from taking a buffer, and the
       frame starts 16 cycles after the accumulator goes idle, when the last
       bank and extrema writes have retired.
     - ``workload`` (frame requested in mid-stream); RTL assertion that no
       bank or extrema SRAM sees two accesses in a cycle
   * - R2
     - Records 0 and 1 fill A and B, record 2 is dropped, and record 3 reuses
       a stale "filling" pointer, overwriting A while it is accumulated.
     - serious
     - A record only ever takes a free buffer. The buffer of a record that is
       not kept is free again at once. Full and accumulating buffers are never
       chosen.
     - ``workload`` and ``keep_all`` against the model; RTL assertion that no
       buffer is written while full or accumulating
   * - R3
     - Keep-all with passing records never fills a buffer, because only a
       failing record turned one full.
     - serious
     - Kept means failing or keep-all, and kept drives the full state, the
       flag and the choice.
     - ``keep_all``
   * - R4
     - A frame-request write is performed, ``reg_rst_n`` cuts its
       acknowledge, and the repeated write starts a second frame. A
       read-modify-write of the control register during a frame re-arms it.
     - serious
     - The frame request is a write-only command with a tag, ignored while a
       frame is pending or running. Every access gives the same state when
       repeated.
     - ``reg_reset``, ``registers``
   * - R5
     - The core raises its acknowledge, the first ``reg_clk`` synchronizer
       flop takes it, then ``core_rst_n`` falls, and ``reg_ack`` pulses while
       the core is in reset.
     - serious
     - The core logic enters reset only after the bridge has blocked
       acknowledges, and ``reg_ack`` is never cleared asynchronously by the
       core reset (see S3 below).
     - ``core_reset``, ``both_resets``; the testbench's acknowledge check
   * - R6
     - Two 784 um macro columns with channels need 1,649 um east of the
       notch, and only about 1,455 um are there.
     - serious
     - The buffer column overhangs the notch and starts above it, and the
       accumulator takes the space under it.
     - floorplan run and the floorplan check in CI
   * - R7
     - Sign-off divides by the bounding box and reads about 45% for an
       outline sized at 52% of the notched core, and 0.45 mm2 of cells is far
       more than the unit estimate.
     - serious
     - 52% is measured over the notched core by the project's own script,
       with sign-off's figure beside it. The outline is derived from the
       measured area.
     - floorplan check at each placement
   * - R8
     - ``core_rst_n`` falls just after an edge during a mask write, the pin
       registers reset inside the SRAM's sampling window, and a different
       word is written.
     - minor
     - Registers that drive SRAM pins have no reset, and their enables are
       cleared at a clock edge by ``core_quiet``.
     - ``core_reset`` (reset during mask writes, then every mask read back)
   * - R9
     - Lanes drawn between banks 0 and 3 face only pinless edges, so 280
       nets a pair detour around the macros.
     - minor
     - The lanes sit in each pair's pin channel, and banks 0 and 3 abut back
       to back.
     - floorplan run
   * - R10
     - The IR limit was taken at 1.2 V (36 mV), while the targets stand at
       the slow corner.
     - minor
     - 32.4 mV, 3% of 1.08 V, with the power corner set to the slow one.
     - sign-off ``ir`` at the slow corner
   * - R11
     - The usable time ignored endpoint setup, so a 5.0 ns base loop left
       2.75 ns, not 3 ns, for the tolerance count.
     - minor
     - The base loop is capped at 4.75 ns of arrival.
     - capture-loop slack reported at placement and at sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``run`` is cleared after column 100 and set again in the middle of
       another record. Read as a gap, the next word becomes column 101, and
       two records compared with the wrong masks join into one.
     - serious
     - Clearing ``run`` abandons the open record at once, counted as short.
       After ``run`` is set, words are ignored until one carries
       ``record_start``.
     - ``run_clear``
   * - S2
     - ``reg_rst_n`` falls just after a mask write's request has crossed,
       the held fields change bit by bit, and the core writes a partly
       cleared address.
     - serious
     - Address, direction and data are held in ``reg_clk`` flops without
       reset, loaded only when a new request starts with the handshake idle.
     - ``reg_reset`` (mask write cut while the master's pins change, every
       other mask word checked)
   * - S3
     - ``core_rst_n`` clears ``reg_ack`` asynchronously inside the master's
       setup window.
     - serious
     - ``reg_ack`` is a ``reg_clk`` flop. The core reset is first synchronized
       into ``reg_clk`` to block acknowledges, and the core logic enters reset
       after that. The minimum reset is 8 ``reg_clk`` cycles.
     - ``core_reset`` swept over every cycle of a transfer; the testbench
       checks that ``reg_ack`` changes only after a ``reg_clk`` edge
   * - S4
     - Reset-tree skew clears ``run`` before the refused write request, and
       the mask pin register takes a write enable for one edge.
     - serious
     - ``core_quiet`` forces the SRAM enables low at a clock edge before
       any core flop is reset.
     - ``core_reset`` (reset during refused mask writes, masks read back)
   * - S5
     - A frame request is cut by a 30 us ``reg_rst_n``, the frame completes
       meanwhile, and the repeated write starts a second, nearly empty frame.
     - serious
     - The command carries a tag. A write starts a frame only if its tag
       differs from the last accepted one; after a core reset either tag
       starts one.
     - ``reg_reset`` (30 us reset)

Review of the ECO revision
--------------------------

The fail tolerance was reviewed before its RTL was written, on the
requirements, the plan and the new sections of the specification and plan
alone. Findings E1 to E3 concern the change on the routed base, E4 to E6 the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new count and tolerance flops need clock pins, but the base tree
       has no spare buffer. A leaf that already drives eight sinks breaks the
       kit's fanout limit when a flop joins it.
     - medium
     - The base tree caps its leaves at six sinks. Each new flop joins the
       nearest leaf of its own clock source that still has a free load, so
       no clock buffer is added.
     - ECO apply report (leaf of each new flop and its loads); sign-off's
       ``frozen`` clock tree and fanout and clock slew in ``slack``
   * - E2
     - The per-sample fail bits are not signals of the base netlist. Synthesis
       keeps the in-band terms of all 16 lanes and merges the rest into the
       record's fail term, so the ECO must rebuild the lane compares and
       cannot reuse them.
     - medium
     - None within the frozen base: the base's RTL and netlist stay as they
       are. The rebuilt compares are mapped for the fewest cells, and patch
       nets that the base carries are taken from it (267 instances in E4).
     - ``disturbance`` goal of ``wdb_eco``; ECO runs in ``runs/``
   * - E3
     - The plan gave the tolerance's logic but not how it reaches the routed
       database, nor where the new cells and flops go.
     - medium
     - The plan's ECO section gives the structure on the capture loop, the
       estimates, the free space around the capture control and register
       file, and the cone patch from the resynthesized netlist.
     - Plan, ECO revision; ECO runs in ``runs/``
   * - E4
     - A 5-bit count that adds up to 16 a word wraps past 31 on a record
       whose every sample fails, and such a record would then pass.
     - low
     - The count saturates at 16. The RTL holds the remaining allowance,
       which counts down and stops, and a sticky fail bit.
     - ``tolerance`` (16 failing samples in one word, every sample failing,
       tolerance 15 with 15 and 16 failing samples)
   * - E5
     - "A tolerance of 0 behaves exactly as the base" leaves open what holds
       for a record when the tolerance changes while records are open.
     - low
     - The text states it per record: a record that took a tolerance of 0 is
       kept exactly when the base would keep it.
     - ``eco-trace-compare`` (tolerance 0 against the base's port trace);
       ``tolerance_control`` (writes in mid-record)
   * - E6
     - "Cycle S + 3" with S given as the cycle in which column 0 is compared
       can be read two ways, three cycles apart.
     - low
     - S is the cycle in which column 0 is on the bus, and S + 3 the cycle in
       which it is compared.
     - ``tolerance_control`` (tolerance raised and lowered in mid-record)

Review of the spare cells and the metal-only revision
------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The metal-only revision starts from the ECO revision's database. The
       base is the revision that ships, so a chip built from the base would
       carry the ECO's 279 added and 44 removed cells, and ``base_layers``
       would still pass, because it compares only with its own start.
     - serious
     - ``wdb_meco`` starts from the base's final database of the same build,
       with the base RTL and its own patch only.
     - ``[frozen]`` of ``signoff/wdb_meco.toml`` (start
       ``build/flow/results/ihp-sg13g2/wdb/base/6_final.odb``, ``base_layers``);
       ``make meco-masks`` (GDS layers against the base's GDS)
   * - R13
     - The cone patch lists every base register that the new netlist lacks
       as removed and sweeps it, so a spare flop whose Q feeds only the next
       scan input is deleted and its chain bridged, and a hold buffer on that
       scan input goes with it.
     - serious
     - The cone patch leaves spares out of its removed registers, its sweep
       and its patch nets, and a check after the patch finds every spare of
       the base with its master, place and nets.
     - ``make eco-spares`` and ``eco-spares-fails`` (one spare removed); the
       ECO's scan shift simulation
   * - R14
     - Most core flops beside the register file sit behind its two clock
       gates. A spare flop on such a leaf is clocked only during register
       accesses, so a record dropped between accesses leaves bit 11 at 0
       while DROPPED counts it.
     - serious
     - Spare flops take the ungated ``core_clk`` before the tree is built, so
       they join only branches that no clock gate controls. Since R11 the tree
       builder does not see them, and each cluster is tapped after the tree
       from a trunk net of the ungated register tree through two buffers.
     - Floorplan check ``spare_clock``; ``drop_flag`` run of the metal-only
       bench (drops with no access open); sign-off's ``equiv`` and ``rtl`` on
       ``wdb_meco``
   * - R15
     - The drop event travels a few hundred um to spare gates, whose inputs
       allow about 180 um of wire at the kit's antenna ratio, and the ECO's
       route scripts mend antennas with new diodes and also refill, buffer
       ports and repair hold, each of which breaks ``base_layers``.
     - serious
     - Two spare antenna diodes in every cluster, and a route script of the
       metal-only revision's own (``flow/meco/route.tcl``) with no repair,
       fill or diode insertion. An antenna miss takes the nearest free spare
       diode.
     - Sign-off's ``antenna``, ``placement`` and ``frozen`` on ``wdb_meco``
   * - R16
     - Only the scan replacement step connects scan enables, and it runs
       before spares exist, so spare flops would keep an open SCE. The
       ``reg_clk`` spares on the core reset would assert and release on
       ``core_clk`` edges.
     - serious
     - The spare step connects SCE to ``scan_en``, and the ``reg_clk`` spares
       take the bridge's ``reg_clk`` reset.
     - Floorplan check ``spare_scan_enable`` and ``spare_reset``; the scan
       shift simulation; sign-off's ``crossings``
   * - R17
     - A cluster is about 290 um2, and a 200 um grid over the standard-cell
       area needs 30 to 40 of them, about 2.4 to 3.2% of the placed cell
       area, above the 1 to 2% first planned.
     - minor
     - The budget is 2 to 3%, within the floorplan check's utilization band.
     - Floorplan check ``spare_share`` and ``utilization``
