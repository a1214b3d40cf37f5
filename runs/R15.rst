R15, E9 and M4: antenna diodes at the SRAM pins
===============================================

R14, E8 and M3 pass sign-off's ``antenna`` check, which is OpenROAD's
``check_antennas``, but their GDS files break the kit's cumulative antenna rule
on two nets into the extrema SRAM: ``A_ADDR[4]`` (``net9692``) at 256 and
``A_ADDR[5]`` (``net9691``) at 241 on Metal2, against the technology LEF's
limit of 200, measured with the metal and gates inside the SRAM and with a
diffusion counted only from the layer that joins it. That measurement was
made on those GDS files outside this checkout and could not be repeated here,
since their builds were gone from this machine. The kit's SRAM input pins
carry up to 41% of the limit in their own wire, which ``check_antennas`` does
not count (``doc/floorplan.rst``, Antenna protection).

This record covers the flow change that puts an antenna diode at each SRAM
signal pin (``flow/sram_diodes.tcl``), the project's strict antenna check of
the GDS (``scripts/antenna_strict.py``), two layouts that did not pass, and
R15, E9 and M4. Every layout here was built in this checkout from an empty
``build/`` on a replaced machine, on 8 threads, with the RTL, constraints and
every other flow input of release 1.4.

The strict check
----------------

``scripts/antenna_strict.py`` writes a copy of the kit's ``antenna.drc`` at
run time, with three edits: the diode flag is always 0, so the limit of 200
applies to every net, and each layer's share of the cumulative ratio counts
only where no diffusion of over 0.16 um2 joins the net up to that layer. It
runs the copy with KLayout on the GDS, reads every marker of the report, and
prints each gate over the limit with its first layer and ratio. A missing GDS,
a KLayout error, a report without the rule ``Ant.b_Metal2`` or a marker
without a readable shape fails it.

On the probe layout of ``make antenna-strict-fails`` (one 256x16 SRAM, 300 um
of Metal2 on ``A_ADDR[4]``, 20 um on ``A_ADDR[5]``, 300 um on ``A_ADDR[6]``
ending on a diode through a Via1) it marks the two gates of ``A_ADDR[4]`` at
450.3 and nothing else:

.. code-block:: text

   GATE at (123.435, 38.890) um: Ant.b_Metal2 ratio 450.3 against 200; marked by Ant.b_Metal2, Ant.b_Metal3, ...
   GATE at (123.435, 40.490) um: Ant.b_Metal2 ratio 450.3 against 200; marked by Ant.b_Metal2, Ant.b_Metal3, ...
   FAIL antenna_strict: 2 gates over the limit, 12 markers

The same probe without the Via1 under the diode, run once by hand and not
kept in the repository, marks the two gates of ``A_ADDR[6]`` too, at 444.1,
so the diode counts only where it is joined.

Trial A: diodes legalized beside the pins
-----------------------------------------

The first version of ``flow/sram_diodes.tcl`` put each diode of an SRAM pin
on the row beyond the keep-out under the pin and let detailed placement
legalize it, and counted a pin as protected with a diode of its net within
30 um. Before global routing it added 1,261 diodes and 54 more in a second
pass; the three rounds of the routed-layout repair added 109, 68 and 68, for
1,560 in the final database, where 68 pins still had their nearest diode 30
to 56 um away in crowded pin rows. The diodes were first set dont_touch,
which stopped the global-route stage's ``repair_design`` (RSZ-3006, a buffer
before a dont_touch load); they are no longer.

``check_antennas`` found no violation on the routed layout. The strict check
marked one net (6 minutes on 4 threads):

.. code-block:: text

   GATE at (940.635, 97.045) um: Ant.b_Metal2 ratio 242.0 against 200; marked by Ant.b_Metal2, ...
   GATE at (940.635, 99.070) um: Ant.b_Metal2 ratio 242.0 against 200; marked by Ant.b_Metal2, ...
   FAIL antenna_strict: 2 gates over the limit, 12 markers

A KLayout net probe of a window of that GDS (Cont to Metal2) puts the two
gates on one net with 48.43 um2 of Metal2 that runs from the extrema SRAM's
``A_ADDR[0]`` pin at (943.2, 130.0) um north to y = 324 um. In the routed
database that net's diode stood at x = 933.6 um, 10 um west of the pin's
track, and the router reached it by a Metal3 jog from the Metal2 trunk, so
the diode joined the net on Metal3 only. Its driver, ``place9697``, lies at
(980, 327) um.

Trial B: diodes under the pins, in the wrong orientation
--------------------------------------------------------

``flow/sram_diodes.tcl`` now puts the diode of an SRAM pin FIRM on the first
free row beyond the keep-out with its input under the pin's Metal2 track,
and detailed placement moves the logic out of its sites. On the tree stage's
database all 684 pin diodes found such a spot, and legalization moved 1,824
other cells by up to 33 um. The first layout built so stopped at the final
report with PSM-0069: 418 of the FIRM diodes stood in the orientation R0 on
rows of orientation MX, so their supply pins lay on the wrong rails. The
diode now takes its row's orientation.
