Tile clock tree
===============

The tile's clock reaches 4,090 registers, 3,996 of them through its 22 clock gates and 94 directly.
In release 1.0.1 the latest register was clocked 226.9 ps after the clock port at SS (routed, late
derate). We measured the tree gate by gate with ``make mxu_tile-clock-tree``, tried nine structures
on the placed tile. The best, larger clock gates, clocks the latest register 15.6 ps earlier but takes
10.9 ps of the tile's setup margin at sign-off, so it is not taken into the layout (see Decision).

The tree in release 1.0.1
-------------------------

Figures are late arrivals at SS on the routed tile with its SPEF. "Above" counts the buffers from the
port to the gate, "below" the levels and buffers behind it. The span is the half perimeter of the
gate's registers, the offset the distance from the gate to their centroid.

.. list-table::
   :header-rows: 1

   * - gates
     - registers
     - above
     - below
     - port to gate (ps)
     - gate to registers (ps)
     - span, offset (um)
   * - input, decode, product, aligned, current weights
     - 297 to 1,199
     - 2
     - 3 levels, 13 to 23 buffers
     - 73 to 79
     - 128 to 142
     - 103 to 124, 3 to 10
   * - next weights
     - 328
     - 3
     - 2 levels, 8
     - 106
     - 105 to 110
     - 118, 3
   * - shadow, accumulator 11, tree
     - 97 to 256
     - 3
     - 2 levels, 5 to 9
     - 117 to 127
     - 94 to 102
     - 63 to 87, 2 to 5
   * - accumulator 12 to 15, add
     - 39 to 101
     - 3
     - 1 or 2 levels, 1 to 6
     - 126 to 132
     - 67 to 95
     - 20 to 49, 1 to 2
   * - accumulator words 0 to 7
     - 32 each
     - 4
     - 1 level, 1
     - 160 to 162
     - 62 to 66
     - 22 to 33, 0 to 2
   * - no gate
     - 94
     - 6 levels, 19 buffers
     -
     -
     - 201 to 222 from the port
     - 101

At FF the lane gates are reached in 43 to 48 ps and their registers 73 to 83 ps later. The tree
held 150 BUFx12 (35.0 um2) and 22 ICGx1 (5.8 um2) on 6,243 um of routed clock wire.

The clock path to a lane register at the tree stage shows where the time goes:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    2.7   21.1    8.0    8.0 ^ clk (in)
        1    4.8   14.1   29.3   37.3 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   27.7   39.9   39.1   76.4 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2   19.6   30.3  106.7 ^ u_gate_aligned.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        3    7.7   17.3   30.1  136.8 ^ clkbuf_0__04107_/Y (BUFx12_ASAP7_75t_L)
        7   14.5   24.9   33.4  170.1 ^ clkbuf_2_1__f__04107_/Y (BUFx12_ASAP7_75t_L)
       63   37.3   48.9   49.6  219.7 ^ clkbuf_leaf_7__04107_/Y (BUFx12_ASAP7_75t_L)

The largest contributors are:

- The gate and the three levels behind each lane gate, about 140 ps. The registers of every lane gate
  are spread over the whole tile, so each gated branch distributes the clock across the tile once
  more, after the trunk has already brought it to the middle. ICGx1 drives only one buffer.
- The trunk from the port to the lane gates, 73 to 79 ps, of which 29 ps is a buffer of fanout one
  at the port.
- The tree builder balances by levels, so every register sees five or six cells. The accumulator
  gates and the free registers get extra buffers above them to match the lane gates. These never set the
  latest arrival, but they fill the tree.

Trials
------

Each trial started from the placed tile of the same commit and was judged on the tree stage and the
global route stage. Trials 6 and 7 ran on 4 threads, the others on 8.

.. list-table::
   :header-rows: 1

   * - trial and reason
     - tree stage: insertion, WNS (ps)
     - global route: WNS (ps)
     - result
   * - 1: ICGx8DC for every gate, because ICGx1 drives one buffer
     - 172.2 to 220.6, +52.4
     - +46.1
     - kept, routed
   * - 2: the trees behind the gates built first and the trunk after, so that the trunk balances by
       delay and not by levels
     - 186.1 to 238.0, +47.8
     - not run
     - three levels behind each large gate again, 108 to 125 ps
   * - 3: a leaf buffer for every 36 registers of a gate, cut by location and placed at the
       centroid, the gate at the leaves' centroid, the trunk by the tree builder
     - 166.2 to 238.3, +45.4
     - not run
     - an ICGx8DC driving 34 leaves over 557 um took 130 to 141 ps
   * - 4: a tree of our own with no tree builder: port buffer, one root for the lane gates and one
       for the rest, gate, branch of up to six leaves, leaf
     - 148.3 to 215.6, +45.7
     - +20.0
     - routed 142.2 to 205.4 ps at +33.8 ps; rejected
   * - 5: trial 4 with branch buffers sized down until their registers came within 5 ps of the
       latest
     - 151.4 to 228.8, +46.2
     - not run
     - did not settle in ten rounds
   * - 6: trial 4 with a smaller root for the later stages (BUFx10, BUFx6f, BUFx4f), to clock
       them no earlier than the lanes
     - 217.5 to 259.1 (latest), +17.3 to +48.1
     - +11.7 to +38.9
     - rejected
   * - 7: ICGx5, which loads the trunk as ICGx1 does, with four times its drive; then also a
       BUFx24 root
     - 180.3 to 226.4, +58.2
     - +12.1, +11.2
     - routed 174.4 to 219.2 ps at +32.5 ps; rejected
   * - 8: ICGx8DC only on gates of more than 200 registers
     - 179.2 to 231.9, +44.5
     - +14.1
     - routed 167.6 to 222.7 ps at +30.9 ps; rejected
   * - 9: trial 1 with the 14 accumulator gates under one buffer at their centroid, for a longer
       common path on the accumulator's recurrence
     - 172.9 to 222.3, +51.8
     - +18.6
     - the tree builder built through the buffer; rejected

Our own trees (trials 4 to 6) were the shortest, but they clocked the lane gates' large branches up
to 20 ps after the tree and add gates' small ones. The paths from ``aligned_product`` into
``u_sum_tree.partial_first`` then lost their setup margin. Global route WNS also scattered from
+11 to +46 ps between trees whose latest registers lay within about 10 ps of each other, with the
worst path moving between that stage boundary and the accumulator's recurrence. One layout per
trial therefore says less than the figures suggest.

A larger cut would need the gating near the registers, with one gate for each region and enable.
The lane gates have one enable each in the RTL, so that is left open.

Best trial
----------

In the trial the tile's settings name ``clock_gate_cell`` (ICGx8DC), and the tree stage swaps every gate to it
before the tree is built. The tree builder then puts two levels behind each lane gate and none
behind the accumulator's word gates. The masters are swapped in the database, because the same
swap by ``replace_cell`` gave a tree 11 ps later (cts_tree 184.1 to 231.1 ps, global route +14.1 ps).
The project's netlist runs take the gate's simulation model under the new cell's name.

.. code-block:: text

   cts_tree timing: WNS -59.4 ps, TNS -11514.0 ps, hold SS -209.7 ps, hold FF -135.1 ps, insertion 172.2 to 220.3 ps, area 3077 um2 (64%)
   global_route timing: WNS 46.1 ps, TNS 0.0 ps, hold SS 29.5 ps, hold FF 8.4 ps, insertion 176.0 to 229.1 ps, area 3251 um2 (67%)
   final timing: WNS 52.9 ps, TNS 0.0 ps, hold SS 26.5 ps, hold FF 9.0 ps, insertion 166.3 to 211.3 ps, area 3251 um2 (67%)
   SIGNOFF PARTIAL mxu_tile (not signed off): 8 passed

Before and after
----------------

"Before" is the tile of release 1.0.1 (commit 51823c4). "After" is ``make mxu_tile-final
THREADS=8`` of the trial in an empty build folder, with ``make mxu_tile-clock-tree`` and
``signoff run signoff/mxu_tile.toml --only timing`` on it. Arrivals are derated and routed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - ICGx8DC
   * - insertion at SS, late, earliest to latest (mean)
     - 199.3 to 226.9 ps (214.7)
     - 195.6 to 211.3 ps (204.9)
   * - insertion at SS, early
     - 166.0 to 190.0 ps
     - 166.3 to 179.8 ps
   * - insertion at FF, late (mean)
     - 117.1 to 135.5 ps (126.0)
     - 115.8 to 125.4 ps (121.1)
   * - insertion at FF, early
     - 98.8 to 114.2 ps
     - 99.4 to 107.9 ps
   * - spread of late arrivals, SS and FF
     - 27.6 ps, 18.4 ps
     - 15.7 ps, 9.6 ps
   * - sign-off clock figures at SS: mean arrival, skew, port skew, slew
     - 196.4, 25.8, 12.4, 41.9 ps
     - 188.2, 14.1, 7.0, 41.3 ps
   * - clock cells
     - 150 BUFx12, 22 ICGx1, 40.8 um2
     - 141 BUFx12, 22 ICGx8DC, 48.3 um2
   * - clock wire, routed
     - 6,243 um
     - 6,282 um
   * - tree stage: WNS, hold SS, hold FF
     - +61.1, +23.6, +8.0 ps
     - +52.4, +19.3, +8.0 ps
   * - global route: WNS, hold SS, hold FF
     - +55.0, +26.8, +9.4 ps
     - +46.1, +29.5, +8.4 ps
   * - final report: WNS, hold SS, hold FF
     - +62.7, +27.0, +9.1 ps
     - +52.9, +26.5, +9.0 ps
   * - sign-off setup at SS, hold at SS and FF
     - +43.1, +26.5, +8.3 ps
     - +32.2, +26.6, +7.1 ps
   * - cells, cell area, utilization
     - 20,604, 3,247 um2, 66.5%
     - 20,751, 3,251 um2, 66.6%
   * - most sinks of a broadcast or stage-enable register
     - 22
     - 22

The worst setup path at sign-off is the accumulator's recurrence in both
(``accumulator_12[23]`` to ``small_13``). With the shorter tree it keeps less of its common clock
path, and sign-off's margin falls by 10.9 ps, to 2.2 ps above the 30 ps that the tile keeps.

Decision
--------

The trial is not taken into the layout. It shortens the latest arrival by 7% and halves the spread,
but it leaves the tile 2.2 ps above its setup margin, adds 18% of clock cell area, and nearly triples
each gate's load on the trunk, while its clock power was not measured. The tile keeps release
1.0.1's tree, and the item stays open in ``tb/pending``. The measurement shows where a real cut lies:
each lane gate's registers span the whole tile, so one gate for each region and enable (the same
enable driving, for example, one gate for each group of eight lanes) would let each branch stay
local. That is an RTL change in the tile and is left for a later release.

On release 1.1's tile
---------------------

The trial was made again on the tile of release 1.1, whose flow adds the leakage stage after the
ECO: commit 88e973c with the trial's two changes (the gate cell in the tile's settings and its swap
before the tree, and the gate's simulation model for the project's netlist runs), ``make
mxu_tile-final THREADS=8`` in an empty build folder, then ``make mxu_tile-clock-tree`` and
``signoff run signoff/mxu_tile.toml --only timing -j 4``. The tile of release 1.1 is from its whole
run (Release 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1 with ICGx8DC
   * - final report: WNS, hold SS, hold FF
     - +61.6, +32.2, +9.3 ps
     - +51.7, +29.2, +6.9 ps
   * - insertion at SS, late, final report
     - 165.6 to 226.6 ps
     - 166.1 to 211.0 ps (mean of registers 204.7)
   * - clock cells
     - 150 BUFx12, 22 ICGx1
     - 141 BUFx12 (32.9 um2), 22 ICGx8DC (15.4 um2)
   * - sign-off setup at SS, hold
     - +41.0, +8.2 ps
     - +27.6, +6.7 ps

With the leakage stage the trial's sign-off setup falls to +27.6 ps, below the 30 ps that the tile
keeps, on the accumulator's recurrence (``u_accumulator.subtract_13`` to
``u_accumulator.zeros_shift_14[1]``). The trial stays out of the layout, and release 1.1 keeps
release 1.0.1's tree.

Not run or not checked
----------------------

- The top was not laid out again. The tile's views change with the tree (mean arrival 8.2 ps
  earlier at SS), so the top, flat timing, ``make check-tile-views`` and the hand-off wait for it.
- Sign-off ran only its timing group. Its DRC, LVS, power, IR drop, equivalence and netlist checks
  were not run on this layout.
- Of the project's checks only the tile's scan shift (with its cut chain, which failed as it
  should) and the tile's reset runs were made. Both passed with the new gate model. Without it the
  scan run stops on ``ICGx8DC_ASAP7_75t_L``, an unknown module.
- Clock power was not measured. Each ICGx8DC loads the trunk with 5.7 fF against 2.1 fF.
- Each trial is one layout. No other placement was tried.
