First placements of the top
===========================

The top was placed on the tile's placed abstract, with the sixteen tiles at fixed places, the nine
SRAMs in three columns west of the array, and the row registers fenced into the channel between tile
columns 1 and 2. Timing is at SS in functional mode with estimated wires and ideal clocks.

The first run used the shared detailed placement stage and read -145 ps (RTL of commit 1f302f7).
The failing paths ended at repair buffers that the placer had put over the tiles' outlines and that
legalizing then moved up to 41 um into the channels. The top's own detailed placement script now
repairs timing once more after legalizing, and the same netlist then read -29 ps. With the RTL of
commit 19e85ec, which registers the late handshake inputs closer to their pins, it read:

.. code-block:: text

   res_tready -> u_sequencer.hold_ok                 +18.8 ps
   rst_n -> u_result_collector.res_tvalid            +26.6 ps
   wgt_tvalid -> u_weight_loader.tail_beats[0..2]    +37.9 ps

======================  ============  ============
                        1f302f7       19e85ec
======================  ============  ============
WNS (ps)                -145          +18.8
TNS (ps)                not kept      0
utilization (core)      73.1%         73.1%
======================  ============  ============

The die is 475.902 x 291.870 um (1.63:1) from the tile outline. Channels were 9.990 um between tile
columns and 10.014 um between rows at this point. They were widened later, when the top's global
route overflowed at 10 um.

Not judged here: clock tree, hold, routing and drop.
