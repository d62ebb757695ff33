Top routing closure
===================

The routed top of commit 33bfa93 (built at 03:53) left 145,150 router violations on M6, M7 and V6
over the tile edges beside the row register channel, and its global route had 405 congested gcells
after repair. The detailed router gave up after three rounds:

.. code-block:: text

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 152% near
   (274.7, 222.3) um
   [WARNING DRT-9910] 145196 violations are left after 3 rounds; this layout does not close.

Diagnosis
---------

The tightest gcells lay where the row register channel (x 274.7 to 286.6 um) crosses the channel
between tile rows 0 and 1. A census of that database found 30,691 cells named ``rebuffer``, 18,485 of
them in the horizontal channels, against 22,008 synthesized cells. Tracing the buffers near the
crossing back to their sources gave the row registers of both buses (1,270), the mid registers
(548) and scan_en. Timing-driven global placement had added 2,606 um2 of buffers (+76% of the top's
cell area), and the placement repair another 4,755, all for slew, load and the crosstalk aim, not for
setup: a path from a row register to a tile pin had 300 ps of slack with five repeaters on it.
The repairs saw each bus net, up to 280 um long over the tiles, as a long wire to be cut, and the
only rows for the pieces were the channels next to the crossing. The mid registers, left free, had
also been drawn to the crossing.

Fixes
-----

Each was judged at global route (about three minutes a trial) before detailed routing.

.. list-table::
   :header-rows: 1

   * - trial and change
     - global route
     - after routing
   * - repairs in placement without crosstalk
     - 369 gcell edges short, 155% at (273.6, 226.9)
     - not routed
   * - and mid registers in the channel between tile columns 3 and 2, SRAMs on clock buffers of
       their own
     - 1,001 gcell edges short
     - not routed
   * - and the bus inverters made INVx11, kept beside their registers and out of the repairs
       (commit 1b9744d)
     - 0 congested gcells, +22.0 ps, 1,865 slew misses (worst 741 ps at a tile pin)
     - 275 M4 spacing violations between the abutting SRAM columns; sign-off slack passed, 1,162
       pins over the slew limit (worst 887 ps)
   * - and the row bands split north and south, an inverter a side, repeaters for the farther tiles,
       mid buses split by row, bus registers SDFHx3, SRAM columns two halos apart (commit e929a3e)
     - 0 congested gcells, 0 slew misses, +54.4 ps
     - 1 V6 cut spacing violation; +63.4 ps setup, +8.0 ps hold at FF
   * - and the ECO stage (commit 0c9909e)
     - unchanged
     - 0 router violations

The layouts of the trials after the last row were signed off in part (``signoff run --only
slack,clocks,electrical,routing,ir``):

.. code-block:: text

   trial of e929a3e   slack       setup +40.3 ps at SS; hold/func/FF -0.003062 ns,
                                  act_tuser[8] to act_port_beat[264]; 1 of 36238 endpoints
                      electrical  slew/func/SS 5 pins over; worst mid_slot[0][269] D 0.355 ns
                      clocks      slew/func/TT 74.557 ps (at most 60); 570 of 11618 pins over
                      routing     passed; ir passed

- The hold miss is on an input port: the port registers sit about 45 ps after the mean clock
  arrival, and the hold cells they need crowd the 8 um port strip. The kit's delay cells were
  freed for hold repair after the tree, and the ECO stage repairs on extracted wires with an
  8 ps margin.
- The slew misses are on buses from the mid registers, which the placer drew towards the root
  registers at the far end of their tall regions. The ECO stage releases such kept nets to the
  repair, which buffers them.
- The clock slew misses are on leaves in the tall, narrow regions of the west channel. The tree
  now aims at 40 ps.
- Widening the root registers' band from one to three channels' height took it from 94% full,
  with no room for hold cells, and hold at FF after global route from -37.8 to -8.9 ps. The ECO
  stage then ended at +8.2 ps hold at FF and +39.4 ps setup at SS, with no slew miss and no router
  violation in the flow's report.

Not run on these trials: the whole sign-off (the next row of the run table is the whole run).
