=====================
Galloon-MXU interface
=====================

The unit has three AXI4-Stream interfaces on one clock: activations and
configuration in, weights in, and results out. Every output comes straight from
a port register. Every input goes straight into one, except ``act_tvalid``,
``wgt_tvalid``, ``wgt_tlast``, ``res_tready`` and ``rst_n``, which pass through
logic first (see the specification, section Port budgets). The arithmetic, the
element formats and the pipeline are specified in *Galloon-MXU specification*.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``act_tdata``
     - in
     - 256
     - 32 elements of one block, or a configuration packet
   * - ``act_tuser``
     - in
     - 9
     - bits 7:0 block scale (E8M0), bit 8 marks a configuration packet
   * - ``act_tvalid``
     - in
     - 1
     -
   * - ``act_tready``
     - out
     - 1
     -
   * - ``wgt_tdata``
     - in
     - 128
     - one nibble plane of one block
   * - ``wgt_tuser``
     - in
     - 8
     - the scale of that block (E8M0)
   * - ``wgt_tvalid``
     - in
     - 1
     -
   * - ``wgt_tlast``
     - in
     - 1
     - ends a set load
   * - ``wgt_tready``
     - out
     - 1
     -
   * - ``res_tdata``
     - out
     - 256
     - eight FP32 results of one channel
   * - ``res_tvalid``
     - out
     - 1
     -
   * - ``res_tlast``
     - out
     - 1
     - marks the last beat of a group
   * - ``res_tready``
     - in
     - 1
     -
   * - ``scan_en``
     - in
     - 1
     - scan shift, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - chain inputs, west edge
   * - ``scan_out``
     - out
     - 16
     - chain outputs, east edge

A transfer takes place at every edge at which ``tvalid`` and ``tready`` are both
sampled high. The sender must hold ``tvalid`` and its data until the transfer,
as AXI4-Stream requires. The unit may lower ``act_tready`` and ``wgt_tready`` at
any time. With nothing in flight, ``act_tready`` is high, and ``wgt_tready`` is
high exactly when the set that the next load goes to is empty.

Activation stream
=================

Data beats
----------

A beat with ``act_tuser[8]`` low carries one block. Element i is in
``act_tdata[8i+7:8i]``. An element of k bits uses bits k-1 to 0 of its byte, and
the upper bits of the byte are ignored. ``act_tuser[7:0]`` is the block's scale.

A token group is 8 x nb data beats, sent as block 0 of tokens 0 to 7, then block
1 of tokens 0 to 7, and so on. The unit counts data beats to find the groups, so
the stream has no ``tlast``. Accumulator t of each tile belongs to token t.

Configuration packets
---------------------

A beat with ``act_tuser[8]`` high is a configuration packet. It carries no
block, and its ``act_tuser[7:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits of ``act_tdata``
     - Field
     - Outcome of each value
   * - 1:0
     - activation format
     - 0 E4M3, 1 E3M2, 2 E2M3, 3 E2M1
   * - 3:2
     - weight format
     - 0 E4M3, 1 E3M2, 2 E2M3, 3 E2M1
   * - 13:8
     - nb - 1
     - 0 to 63 give nb = 1 to 64. With weight format 0, 1 or 2, every nb above
       32 is taken as 32.
   * - 16
     - weight set
     - 0 or 1
   * - all others
     - none
     - ignored

After reset the configuration is activation E4M3, weight E4M3, nb = 1 and set 0.

- A packet applies to the first token group that begins after it. A packet sent
  inside a group takes effect at the end of that group.
- When two or more packets arrive before the next group begins, the last one
  wins.
- A packet takes one issue slot, whatever its content.
- The reads of the next group's first block start with token 0 of the current
  group's last block, or at once between groups. A packet that reaches the
  queue head after that start and changes the weight set or the weight format
  restarts those reads. The next group's first block is then issued no earlier
  than eight cycles after the packet's slot (four with E2M1 weights). A packet
  placed before the last block of the preceding group costs only its own slot,
  provided the set it selects is full or in use by then and, for a set switch
  with eight-bit or six-bit weights, the packet comes before token 6 of the
  second last block. A later set-switch packet can delay the next load into the
  released set by up to two cycles.

Weight stream
=============

A load is a packet of beats ending with ``wgt_tlast``. Loads go to set 0, set 1,
set 0 and so on, starting with set 0 after reset. Beat k of a load (counting
from 0) is written to SRAM k mod 4 of its set at word k/4. Its ``wgt_tuser`` is
stored as scale k of the set, and the scales that a load does not carry keep
their older values. Beats from 1,024 on are accepted and discarded, and the
load still ends at ``wgt_tlast``.

Beat order
----------

Nibble i of a plane is in ``wgt_tdata[4i+3:4i]``. The low plane holds bits 3:0
of each element and the high plane bits 7:4. E3M2 and E2M3 use only the low two
bits of the high plane.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Weight format
     - Beat
     - Contents
   * - E4M3, E3M2, E2M3
     - 32j + 4s
     - block j of channel s, low plane (s = 0 to 7, j = 0 to 31)
   * -
     - 32j + 4s + 1
     - block j of channel s, high plane
   * -
     - 32j + 4s + 2
     - block j of channel s+8, low plane
   * -
     - 32j + 4s + 3
     - block j of channel s+8, high plane
   * - E2M1
     - 16j + 4s + u
     - block j of channel s + 4u, its only plane (s and u = 0 to 3,
       j = 0 to 63)

Every beat carries one scale. A block uses the scale of its low-plane beat (or
of its only beat), and the scale carried by a high-plane beat is stored but never
read.

Weight sets
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning and exit
   * - empty
     - After reset, and from the launch of the first read for a following group
       on the other set, which always comes after the set's own last read. A
       load may write it from the next cycle.
   * - loading
     - From the first write of a load to its last write, which is the later of
       the ``wgt_tlast`` beat's plane write and the write of the load's last
       scale word (see the specification, section Memories).
   * - full
     - From the last write of a load until a group starts on the set.
   * - in use
     - While groups that select the set are issued. The set stays in use across
       consecutive groups on it.

A group reads exactly the weights of the last complete load of its set. Each
run of consecutive groups on one set consumes one load, because the set is
emptied when the unit switches away from it.

Orders of loads and group selections
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - activations before any weights
     - The first group waits, with no block issued, until set 0 is full and its
       block 0 reads have been launched. The queue fills and ``act_tready``
       falls.
   * - first group selects set 1
     - It waits until the second load (set 1) is complete.
   * - a group selects a set that is loading
     - It waits until the load's last write. Its block 0 reads start in the
       cycle after that write, and its first block is issued once they have all
       been launched.
   * - a group selects an empty set
     - It waits until a load into that set is complete.
   * - a load targets a full set or the set in use
     - It waits. After the last beat of the previous load ``wgt_tready`` stays
       low until the set is about to be released (see the specification, section
       Weight sets). Up to four beats are then accepted ahead of the set's
       first free cycle.
   * - a load and a group switch start in the same cycle
     - Each follows its own rule. The load writes only an empty set and the group
       reads only a full one, so they never share an SRAM.
   * - a second packet switches back to a set that has just been released
     - The group waits for the next load into the set and reads it (see
       Reversed set switch below).
   * - a group selects a set that no pending load can fill
     - The unit waits until reset. For example, set 0 is full and unused, the
       next load targets set 0, and the groups select set 1. The sender must
       avoid this order.
   * - a group needs a block that its set's last load did not carry
     - The tile reads the set's older contents, which are unspecified after
       reset.

Reversed set switch
-------------------

The reads of the next group's block 0 begin on the set that the pending
configuration selects, from token 0 of the current group's last block on (or
at once between groups), in the first cycle in which that set is full or in
use. When that set is not the set in use, the set in use is empty from the
cycle after the first of these reads is launched. Later packets do not undo
this. A packet that then selects the set in use again wins as usual, but the
group that follows finds its set empty:

- It waits until the next load into that set is complete and reads that load.
  With no such load the unit waits until reset.
- The other set is left full, and its load serves the next group that selects
  it.
- Loads still alternate, so after this group the loads are one behind the
  sets. The next switch to the other set reads the load that the set already
  holds, and the switch after it waits until reset, because the load that it
  needs is queued behind a load into the set in use.

In the order below, loads 0, 2 and 4 go to set 0 and loads 1 and 3 to set 1,
and groups 0 and 1 run on set 0 with nb = 4. The first five rows are the
generated case ``config_switch_back``, and the testbench's ``+test=sets`` run
adds the last.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Event
     - Set 0
     - Set 1
     - Group reads
   * - group 1 starts, a packet in block 0 selects set 1
     - in use (load 0)
     - full (load 1)
     - load 0
   * - token 0 of block 3 issued, group 2's block 0 read from set 1
     - empty, load 2 writes
     - full (load 1)
     -
   * - a packet in block 3 selects set 0
     - loading
     - full (load 1)
     -
   * - group 2 on set 0 starts after load 2 is complete
     - in use (load 2)
     - full (load 1)
     - load 2
   * - group 3 on set 1
     - empty
     - in use (load 1)
     - load 1
   * - a group on set 0
     - empty
     - in use
     - waits until reset, because load 4 queues behind load 3, which waits
       for set 1

The stager must not send this order. After token 0 of the current group's last
block, and between groups, a packet that changes the weight set must select
the set that the next group is to use, and no later packet may change it back
before that group begins. Packets that change the set before that point cost
nothing beyond their slots when placed as stated under Configuration packets.

If the order is sent all the same, the stager must send the next load into the
released set with the weights that the waiting group is to read (usually that
set's last load again). That load is the next one of the weight stream when
the other set was loaded after the set in use, which is the normal order.
Otherwise (for example when the first group ran on set 1) the next load goes
to the other set, which is full, and the unit waits until reset. After the
waiting group the stager must let the results leave and reset the unit before
the second set switch that follows.

If the other set is still loading when the reads could begin, they begin after
its last write, and a packet that selects the set in use again before that
releases nothing. The group then continues on the set in use with its load.
The reference model and the testbench take every load as complete as soon as
its set is empty, so their outcome is that of a weight stream kept ahead of the
activations.

Results
=======

Each group gives 16 beats, one per channel, channel 0 first. Beat c carries
channel c, with the FP32 accumulator of token t in ``res_tdata[32t+31:32t]``.
``res_tlast`` is high on beat 15. Groups leave in the order in which they were
sent.

``res_tvalid``, ``res_tdata`` and ``res_tlast`` stay unchanged while
``res_tvalid`` is high and ``res_tready`` is low. No result is lost or
reordered, whatever ``res_tready`` does.

A group's results never wait for later traffic. Once its last block has been
issued, its 16 beats are offered at the port even when the next group waits for
a weight set that is still empty, whatever the activation stream holds. A sender
may therefore start the next set's load after it has received the results of
the groups before.

The port sends at most one beat per cycle, so with ``res_tready`` high groups
start at least 16 cycles apart. The result path therefore lets groups of nb = 2
or more issue at full rate and groups of nb = 1 at half rate (see the
specification, section Throughput).

Result timing
-------------

We define D with the unit idle, ``res_tready`` high and the result path empty.
A group whose last data beat is transferred at edge T, followed by no activation
beats, gives beat c with ``res_tvalid`` high in the cycle after edge T + D + c.
D = 18, so the fixed copy and unload delay D - L is 2 edges. The testbench's
``+test=latency`` run (seed 1, commit 16e6e04) measured D = 18 for groups of
nb = 1 and 4, and L = 16 in all sixteen tiles.

Reset
=====

``rst_n`` is sampled at every edge. When it is sampled low at edges E to E+N-1
(N of 1 or more):

- ``act_tready``, ``wgt_tready`` and ``res_tvalid`` are low after every edge
  from E through E+N+1.
- ``act_tready`` and ``wgt_tready`` are high after edge E+N+2, so the first
  transfer can take place at edge E+N+3.
- The configuration returns to its defaults, and both sets are empty. The
  activation queue, the loader, the collector and every block and result in
  flight are cleared.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - weight SRAM reads and load writes
     - They never meet. A load writes only an empty set and reads touch only a
       full set or the set in use, and the two sets are separate SRAMs.
   * - scale SRAM reads and scale writes
     - Reads take the port first, and finished words wait in the loader's
       two-word staging buffer. The loader takes no beat that finishes a word
       unless the buffer is sure to have room for it, so the buffer never
       overflows and a load stalls while reads hold the port (see the
       specification, section Memories). A set is not read while one of its
       words waits, so every read finds its word written.
   * - a set selected while it is loading
     - The group waits for the load's last write (see the table above).
   * - a second packet in one group
     - The later packet wins. If the reads of the next group's first block have
       already begun with other settings, they are restarted as stated under
       Configuration packets. A set released by those reads stays empty (see
       Reversed set switch).
   * - the shadow copy and the unload
     - The sequencer issues a copy strobe only when the previous group's beats
       that have not yet been sent fit into the collector's free entries and
       will all have left the shadows when the copy lands, so a copy never
       overwrites an unsent beat. The next group's first block waits for that
       strobe. A copy and a shift never happen in one edge, but a copy may land
       in the edge in which the collector takes the previous group's last beat.
   * - reset and traffic
     - A transfer at the first reset edge E completes on the port, but an
       accepted input beat is discarded. Results of groups not fully sent are
       lost.

Tile
====

The tile ``mxu_tile`` is placed 16 times. Its ports are driven and received by
top registers or by the neighbouring tiles.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 9 64

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset from the row register, used directly
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift, and test enable of every clock gate
   * - ``act_data``
     - in
     - 256
     - north
     - 32 elements, one byte each
   * - ``act_scale``
     - in
     - 8
     - north
     - E8M0 scale of the block
   * - ``act_valid``
     - in
     - 1
     - north
     - the slot carries a block
   * - ``act_token``
     - in
     - 3
     - north
     - accumulator index
   * - ``act_first``
     - in
     - 1
     - north
     - the block adds into +0 (block 0 of its group)
   * - ``act_last``
     - in
     - 1
     - north
     - copy strobe, with or without ``act_valid``
   * - ``act_wswap``
     - in
     - 1
     - north
     - swap the current weights for the next ones (token 0 of each block)
   * - ``act_fmt``
     - in
     - 2
     - north
     - activation format of the block
   * - ``wgt_data``
     - in
     - 256
     - south
     - next weight block, one byte per element
   * - ``wgt_scale``
     - in
     - 8
     - south
     - E8M0 scale of that block
   * - ``wgt_fmt``
     - in
     - 2
     - south
     - weight format of that block
   * - ``wgt_load``
     - in
     - 1
     - south
     - the next weight register takes ``wgt_data``, ``wgt_scale`` and
       ``wgt_fmt``
   * - ``res_in``
     - in
     - 256
     - west
     - shadow chain input
   * - ``res_out``
     - out
     - 256
     - east
     - the shadow register, token t in bits 32t+31:32t
   * - ``res_shift``
     - in
     - 1
     - north
     - shadow chain shift
   * - ``scan_in``
     - in
     - 4
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - east
     - chain outputs

``rst_n`` drops every slot, copy and shift in flight. The weight registers,
accumulators and shadows have no reset, and they hold unspecified values until a
swap, a first block or a copy writes them.

Tile timing
-----------

Edges are counted as in the pipeline table of the specification, where the tile
input register is edge 5.

- At edge 5 the input register takes every ``act_*`` port. A slot with
  ``act_valid`` low still carries ``act_last``.
- At edge 6 the next weight register takes ``wgt_data``, ``wgt_scale`` and
  ``wgt_fmt`` whenever ``wgt_load`` is high. They come straight from the top's
  row register, so the weights have no tile input register.
- At edge 6 the decode register also takes the slot held in the input register.
  When that slot has ``act_valid`` and ``act_wswap``, the current weight
  register takes the decoded next register in the same edge. If ``wgt_load``
  writes the next register in that edge, the current register takes its value
  from before the edge, so token 0 of block b already multiplies with block b.
- At edge 16 a valid slot writes accumulator ``act_token``. With ``act_first``
  it adds into +0 and clears the accumulator's NaN state. ``act_token`` may
  follow any order in which one accumulator is written at most once in eight
  consecutive slots.
- At edge 16 of a slot with ``act_last``, every shadow takes its accumulator's
  value from before that edge's write.
- ``res_shift`` is registered inside the tile, so the shadow chain shifts
  (shadow takes ``res_in``) at the edge after the one at which the pin is
  sampled high. The top never lets a copy and a shift meet. If they did, the
  copy would win.
