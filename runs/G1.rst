G1 and G2: the channel between the buffer and bank columns
==========================================================

The first placement of the full RTL (P1) used the plan's 40 um routing channel
between the buffer column and the bank column. Its global route, with layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, overflowed:

.. code-block:: text

   channel 40 um:   total overflow 4274, wire length 2.55 m
   channel 100 um:  total overflow  110, wire length 2.21 m

94% of the overflow at 40 um lay in gcells over the buffer and bank SRAMs,
where the vertical capacity is zero. The nets that had to cross were those
between the buffer pin channels and the accumulator under the buffer column,
and between the bank lanes and the readout above the bank column. They could
only pass through the one channel, and 40 um holds too few vertical tracks on
Metal2 and Metal4 for them.

The channel was widened to 100 um by moving the bank column east, which the
outline had room for, and the floorplan check now holds that channel to at
least 100 um. The remaining overflow of 110 was not located in this run; the
routed runs that followed (with the clock tree and timing repair) reached
global route without overflow.
