=========================
Galloon-MXU specification
=========================

Galloon-MXU is the block-scaled (MX) dot-product unit of one compute cluster.
Sixteen identical tiles each hold the current weight block of one output channel.
Every cycle the top broadcasts one activation block (32 elements and one E8M0
scale) to all tiles, and each tile adds its exact block dot product, scaled by
both block scales, into one of eight FP32 accumulators. At full rate the unit
does 512 multiply-accumulates per cycle.

The unit is hardened on ASAP7 at 1.2 GHz as two levels: the tile ``mxu_tile``,
placed 16 times, and the top ``galloon_mxu``, which holds the streams, the
sequencer, the nine SRAMs and the result collector. The ports, beat formats and
every visible ordering rule are specified in *Galloon-MXU interface*. This
document covers the architecture, its timing and the floorplan, and derives the
budgets.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Level
     - Module
     - Contents
   * - top
     - ``galloon_mxu``
     - port registers, tile instances, one clock gate per tile, reset registers
   * - top
     - ``mxu_act_queue``
     - four-entry activation queue behind a registered ``act_tready``
   * - top
     - ``mxu_config_decoder``
     - decodes configuration beats and holds the pending configuration
   * - top
     - ``mxu_sequencer``
     - block and token issue, weight read schedule, set arbiter, stalls,
       shadow copy and unload counts, tile clock enables
   * - top
     - ``mxu_broadcast``
     - root, mid and row registers of the activation broadcast
   * - top
     - ``mxu_weight_loader``
     - writes weight beats and scales into the set that is not being read
   * - top
     - ``mxu_weight_reader``
     - reads the active set and drives the row weight buses
   * - top
     - ``mxu_result_collector``
     - takes the row shadow chains into a four-beat buffer and the result port
       register
   * - tile
     - ``mxu_tile``
     - input registers, stage enables, clock gates
   * - tile
     - ``mxu_weight_regs``
     - next and current weight block, decoded at the swap
   * - tile
     - ``mxu_lane`` (P copies)
     - element decode, significand product, alignment to the 2^-18 grid
   * - tile
     - ``mxu_sum_tree``
     - exact 42-bit sum of the P aligned products
   * - tile
     - ``mxu_accumulator``
     - scaling, FP32 addition with one rounding, flush, eight accumulators and
       their shadows
   * - both
     - ``mxu_sram_256x128``, ``mxu_sram_256x64``, ``mxu_clock_gate``
     - wrappers of the kit's ``fakeram_256x128``, ``fakeram_256x64`` and
       ``ICGx1_ASAP7_75t_L``

The products per tile per cycle (P, ``MXU_PRODUCTS``) are set once in
``rtl/mxu_params.vh``, which the tile, the sequencer and the testbench include.
No instance overrides it. P = 32 is built. P = 16 is accepted by the
requirements but not implemented, and selecting it stops elaboration with a
message.

Arithmetic
==========

Element formats
---------------

Activations and weights each use one of four element formats, chosen separately.
Every element is an integer significand of at most four bits times a power of
two.

.. list-table::
   :header-rows: 1

   * - Code
     - Format
     - Normal value (e > 0)
     - Subnormal value (e = 0)
     - NaN
   * - 0
     - E4M3 (s.eeee.mmm)
     - (8 + m) 2^(e-10)
     - m 2^-9
     - s.1111.111
   * - 1
     - E3M2 (s.eee.mm)
     - (4 + m) 2^(e-5)
     - m 2^-4
     - none
   * - 2
     - E2M3 (s.ee.mmm)
     - (8 + m) 2^(e-4)
     - m 2^-3
     - none
   * - 3
     - E2M1 (s.ee.m)
     - (2 + m) 2^(e-2)
     - m 2^-1
     - none

No format has an infinity, and both signed zeros are zero. A block scale is
E8M0 with the value 2^(X-127) for X from 0 to 254. X = 255 is NaN.

Block sum
---------

Every product of two elements is an integer on the grid of 2^-18 with a
magnitude below 2^18. A tile therefore sums the 32 products of a block exactly
as the integer S in units of 2^-18. The largest magnitude is 32 x 448 x 448 x
2^18, about 1.7e12, which is below 2^41, so S is held as a 42-bit two's
complement number for every pair of formats. The block value is
S x 2^(Xa + Xw - 254 - 18), where Xa and Xw are the activation and weight scales.

Accumulation
------------

The block value is added to the accumulator of its token as one exact addition
followed by one round to nearest even. The following rules complete it.

- Tininess is judged after rounding, with a 24-bit significand and an unbounded
  exponent. A result whose rounded magnitude is below 2^-126 becomes a zero with
  the sign of the exact sum. FP32 subnormals are never produced.
- A result whose rounded magnitude is 2^128 or more becomes an infinity of its
  sign. An infinite accumulator stays infinite, because every block value is
  finite. Infinity minus infinity cannot occur.
- S = 0 gives the value +0. An exact zero sum of nonzero operands is +0, and
  (-0) + (+0) is +0, as IEEE 754 defines for this rounding.
- The first block of a token group adds into +0.
- A NaN element in either block (possible only where that block's format is
  E4M3), or a scale of 0xFF on either side, makes the accumulator 0x7FC00000.
  It stays so until the group ends, whatever the later blocks hold. Every NaN
  result is 0x7FC00000.

Because the requirements allow P = 16, the rounding count is fixed for it too.
Its two half sums of a block must form one exact S before scaling, so a block is
rounded once at either P.

Pipeline
========

The latency L counts clock edges from the activation port register (edge 0) to
the accumulator write. L is the same in every tile and is fixed at RTL freeze.
We plan L = 16 against the limit of 18. The two stages in reserve are spent
before freeze only where placed timing shows a need.

The RTL is frozen at commit 35f7fe5 with L = 16. The testbench's latency run
measures 16 in all sixteen tiles, and neither reserve stage was spent. After the
freeze every RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Register that captures
     - Place
   * - 0
     - activation port register
     - top, west edge
   * - 1
     - issue register (configuration beats leave at the queue head)
     - top, feeder
   * - 2, 3
     - broadcast root and mid registers
     - top, west of the array
   * - 4
     - row register, one set per tile row, fan-out of four tiles
     - top, channel between tile columns 1 and 2
   * - 5
     - tile input register
     - tile
   * - 6
     - decode register, and the current weight register at a swap
     - tile
   * - 7
     - significand product, and the block exponent from Xa + Xw
     - tile
   * - 8
     - product aligned to the 2^-18 grid, with its sign
     - tile
   * - 9, 10
     - carry-save tree, then the 42-bit carry-propagate add
     - tile
   * - 11
     - magnitude of S and its leading-one position
     - tile
   * - 12
     - normalized block value, and the accumulator read
     - tile
   * - 13
     - operand swap and alignment
     - tile
   * - 14
     - exact add
     - tile
   * - 15
     - normalize
     - tile
   * - 16
     - round, flush and accumulator write
     - tile

Each accumulator is updated every eighth issue, so its read, add, round and
write must fit eight cycles. The recurrence takes 5 of them. The widest shifter,
which aligns the 42-bit sum to the accumulator, sits inside it.

At P = 16 the two half sums would be added in one more stage, so the planned L
is 17 there. That value is not built.

Weight path
-----------

The weight path is part of the frozen pipeline. The reads of block b+1 start in
the edge at which token 0 of block b is issued, never earlier, because a stream
gap or a hold can delay that issue. One read is launched per cycle after that,
eight for E4M3, E3M2 and E2M3 weights and four for E2M1.

The reads of the next group's block 0 start with token 0 of the current group's
last block, or at once when no group is running and the selected set is full.
The sequencer tags them with the set and weight format they used. A group starts
only when its set and weight format match the tag and all of its block 0 reads
have been launched. A later packet that changes either one restarts the reads.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Weight path register
   * - 1
     - read address register, in the issue edge of token 0 of the previous
       block
   * - 2
     - SRAM read
   * - 3
     - capture register beside each SRAM
   * - 4
     - half-array register (north: SRAMs 0 and 1, south: SRAMs 2 and 3)
   * - 5
     - row register, one 256-bit bus per tile row with scale, format and one
       load strobe per tile
   * - 6
     - the tile's next weight register, in the same edge as the swap

Read slot 0 therefore lands in the swap's own edge, and the current register
takes the next register's value from before that edge. Slot 7 lands one edge
before the earliest next swap. The next register of a tile is free for exactly
eight cycles between two swaps, and the eight slots of an eight-bit or six-bit
block fill it with none to spare. The tile keeps the weight format with the
next register and decodes with it at the swap, so consecutive blocks may use
different weight formats. The swap strobe travels with token 0 of each block in
the broadcast.

A read slot reads one word across the four SRAMs of the set and serves tiles in
two rows (six-bit and eight-bit weights) or in all four rows (four-bit weights).
The row register builds one byte per element from a low and a high nibble
plane.

.. list-table::
   :header-rows: 1

   * - Weight format
     - Slots per block
     - Word read in slot s of block j
     - Channels served
     - Rows
   * - E4M3, E3M2, E2M3
     - 8
     - 8j + s
     - s and s+8
     - s/4 and 2 + s/4
   * - E2M1
     - 4
     - 4j + s
     - s, s+4, s+8 and s+12
     - 0 to 3

Row 0 takes its low nibble from SRAM 0 and its high nibble from SRAM 1. Row 1
takes its low nibble from SRAM 0 for eight-bit and six-bit weights and from
SRAM 1 for E2M1, and its high nibble from SRAM 1. Rows 2 and 3 do the same with
SRAMs 2 and 3. The tile ignores the high nibble of an E2M1 element.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - W0 to W3
     - ``fakeram_256x128``
     - weight set 0, one 128-bit nibble plane per word
   * - W4 to W7
     - ``fakeram_256x128``
     - weight set 1
   * - S
     - ``fakeram_256x64``
     - weight scales, words 0 to 127 for set 0 and 128 to 255 for set 1, eight
       scales per word

A set holds 1,024 planes. An eight-bit or six-bit block takes two planes (low
nibble, then high nibble) and a four-bit block one. All SRAMs are single-ported.
Read data is valid only in the cycle after a read with ``ce_in`` high, and
``ce_in`` is low in every cycle without an access.

Loads and reads never share a weight SRAM, because a load writes only an empty
set and reads touch only a full set or the set in use. The scale SRAM is shared
by both, and its port use is as follows.

- An eight-bit or six-bit block needs four scale reads in its eight slots (one
  word covers two slots). A four-bit block needs two in its four slots.
- The loader packs the scales of eight beats into one word and writes it once,
  so a load at one beat per cycle needs one write in eight cycles. A load that
  ends inside a word leaves the word's later scales to the set's older
  contents, so that word is first read back and merged, one read per load.
- Each restart of block 0's reads launches a scale read at once, so a run of
  packets can take the port in every cycle. Without restarts the reads use at
  most 4 of every 8 cycles, and each finished word one more (two for a word
  that is merged).

Reads take priority. Finished words wait in a two-word staging buffer, and the
loader takes no beat that finishes a word unless the buffer is sure to have room
for it. The buffer therefore never overflows, and while reads hold the port the
load stalls and ``wgt_tready`` falls. A set is read only after its last scale
word is written.

Sequencing
==========

Token groups
------------

A token group is eight interleaved tokens over nb blocks. The stager sends block
0 of tokens 0 to 7, then block 1 of tokens 0 to 7, and so on, so each
accumulator is updated every eighth issue. The configuration in force (formats,
nb and weight set) is taken at the group's first block and holds for the whole
group.

Weight sets
-----------

Each set is empty, loading, full or in use, as kept by one arbiter in the
sequencer. Loads alternate between the sets, starting with set 0 after reset.

- A set in use becomes empty when the first read of the next group's block 0 on
  the other set is launched. This launch always follows the set's own last
  read, and the next load may write the set from the following cycle.
- The loader raises ``wgt_tready`` for a load only while its set is empty or
  loading, or while the set is in use and about to be released. A set is about
  to be released when the running group is in its last block (or in the last
  two tokens of the block before), the pending configuration selects the other
  set, and the other set is full or loading. The loader's four-beat queue then
  lets the first write land in the set's first empty cycle, so a load streams
  without a gap.
- A load is complete with its last write, and a group whose set is full may
  read it from the next cycle. The last write is the later of the ``wgt_tlast``
  beat's plane write and the write of the load's last scale word. With the scale
  port free both come in the same cycle, and a load that ends inside a scale
  word adds at least three cycles for the read-back and merge.
- A group waits until its set is full or in use, so stale or unwritten weights
  are never read.

Results and the shadow copy
---------------------------

The sequencer issues a copy strobe in the slot after a group's last token. The
strobe rides on the next group's first token or on an empty slot. It reaches
the accumulators one edge after the group's last write, and every shadow takes
its accumulator from before that edge's write, so a first token in the same
slot is harmless. The 16 shadows form four row chains that shift east into the
collector, and the result port sends one beat per channel.

The copy is committed at the issue register, 15 edges before it happens, and
``res_tready`` may fall in between. The sequencer therefore issues the strobe
only when both of these hold:

- The previous group's beats that have not yet been sent fit into the
  collector's free room. The collector has a 16-beat buffer and the port
  register, and the sequencer counts them as 17 credits.
- The previous group's unload has begun and at most 14 of its beats are still
  to be moved, so that its last beat has left the shadows by the edge in which
  the copy lands.

The next group's first token waits for the strobe, but the strobe never waits
for the next group. A group's results therefore leave even while the next group
waits for its weights. No result is lost whatever ``res_tready`` does.

The unload of a group starts 14 cycles after its strobe is issued. The sequencer
then moves one beat per cycle while a credit is free, and each beat holds its
credit for three cycles until the port sends it. A beat leaves its shadow two
edges after it is moved. The last beat of a row needs no shift, so the next copy
may land in the edge in which the collector takes the group's last beat.

The collector writes every beat that it takes at its write pointer, whether the
beat goes on to the port register or stays, so ``res_tready`` never reaches the
entries' load enables. It only picks between values formed from registers: the
pointers, the count and the port register's load enable in the collector, and
the credits and the hold flag in the sequencer. The read pointer is kept as
eleven one-hot copies, each of which selects the 24 port bits that it serves.

Throughput
----------

Full rate is one block per cycle. Three limits apply below it.

Weight stream
   A full eight-bit set is 1,024 beats (16 channels, 32 blocks, two planes).
   Serving four groups of nb = 32 takes 4 x 8 x 32 = 1,024 issue cycles, so at
   four groups per set the weight stream must be valid on every load cycle and
   carries nothing but planes and scales. A four-bit set holds 64 blocks per
   channel and needs only two groups. Fewer groups per set make the weight
   stream the limit.

Configuration beats
   A set switch needs a configuration packet, and its beat takes one issue
   slot. At four groups of nb = 32 per set this is 1 cycle in 1,025 (99.90%).
   The sustained workload counts these beats as lost slots.

Result port
   The port sends one beat per cycle, so a group takes at least 16 cycles. At
   nb = 1 this limits the rate to 50%.

The rule that the unit meets is therefore full rate, less the configuration
beats, whenever each loaded set serves four groups or more (two with four-bit
weights), nb is 2 or more, and each set-switch packet comes before token 6 of
the second last block of the group before the switch (eight-bit and six-bit
weights). A later packet can start the next load into the released set up to
two cycles late, because the loader opens ``wgt_tready`` early only once the
pending configuration selects the other set, and the following switch waits
for that load. At nb = 1 the rate is 50%.

The collector is sized from the copy decision. The hold register that allows a
strobe is set 16 edges before the copy lands. With groups starting T cycles
apart, the group ahead then still has 30 - T beats to move and three moved beats
not yet sent. If ``res_tready`` falls at once, all of them must find room, and
the port register holds one, so the buffer needs 32 - T entries. That is 16 at
T = 16 (nb = 1 and 2) and 8 at T = 24 (nb = 3). From nb = 4 the group ahead has
been moved before the decision. We keep 16 entries, the depth at which nb = 2
reaches full rate.

The testbench's ``+test=rates`` run measures whole group periods, from the
first beat of the third group to the first beat of the last, with a set switch
and its packet every four groups. It fails when the run takes more cycles than
the larger of the issue slots (blocks and configuration beats) and 16 per
group. We ran it with seed 1 on commit d2bf5ad, and on the RTL before it.

.. list-table::
   :header-rows: 1

   * - nb
     - Group period
     - Expected
     - Measured
     - Before (4 entries)
   * - 1
     - 16
     - 50.00%
     - 50.00%
     - 28.57%
   * - 2
     - 16
     - 98.63%
     - 98.63%
     - 57.14%
   * - 3
     - 24
     - 99.08%
     - 99.08%
     - 85.71%
   * - 4
     - 32
     - 99.31%
     - 99.31%
     - 99.31%
   * - 5
     - 40
     - 99.45%
     - 99.45%
     - 99.45%

From nb = 2 the shortfall is the two configuration beats inside the window, and
the run found no other lost slot. The ``+test=workload`` run (four groups per
set at nb = 32, two E2M1 groups at nb = 64) gave 99.92% with no lost slot on the
same commit.

To find the smallest depth we also ran ``+test=rates`` on copies of commit
d2bf5ad that differ only in the top's ``RESULT_ENTRIES``. The measured rates
were:

.. list-table::
   :header-rows: 1

   * - Entries
     - nb = 1
     - nb = 2
     - nb = 3
   * - 7
     - 32.00%
     - 64.00%
     - 96.00%
   * - 8
     - 33.33%
     - 66.67%
     - 99.08%
   * - 14
     - 44.44%
     - 88.89%
     - 99.08%
   * - 15
     - 48.65%
     - 96.64%
     - 99.08%
   * - 16
     - 50.00%
     - 98.63%
     - 99.08%

Reset
=====

``rst_n`` is synchronous and active low. It is registered at the port and
reaches the tiles through one register per tile row. One cycle is the shortest
pulse. The unit has one clock domain, so a reset always reaches all of it. The
ports stay closed until reset has left every register, and *Galloon-MXU
interface* gives the counts and what is dropped.

The top's registers are reset by the port register of ``rst_n`` and the tiles by
the row registers, so the tiles leave reset one edge after the sequencer. The
tile clock gates are therefore held enabled from the edge after reset is first
sampled until the row registers are released. Without this a one-cycle pulse
could stop a tile clock before any tile register was reset.

Clocking
========

There is one clock, ``clk``, at 1.2 GHz (833.3 ps), an eighth of the 9.6 Gb/s
HBM3E pin rate. The tile's clock pin is at the middle of its south edge, and the
top's tree reaches the 16 tile pins through the top's per-tile gates.

Clock gating
------------

- The top gates each tile's clock with its own gate. The sequencer enables it
  while slots or a copy strobe are in flight (17 edges after the issue), while
  weight slots are landing (6 edges after a read launch), while its row's chain
  shifts, and during reset.
- Inside the tile each pipeline stage, the weight registers, each accumulator
  and the shadows have their own gate and enable.
- The top's banks that load on few cycles have their own gates (see below).
- Every gate takes ``scan_en`` as its test enable.
- Every broadcast and stage-enable register may drive at most 24 sinks after
  placement. The RTL duplicates such registers where one copy would drive more
  (for example one activation format copy per two lanes).

At idle (clock running, no valid input) every tile clock is stopped at the top,
so the remaining power is the top's own tree and registers and the leakage.
Idle standard-cell power must be at most 15% of full load at SS. The targets
check on the placed top (commit 7f14069) gave 6.4%.

In release 1.0.1 every one of the top's 11,618 registers took every edge, and
they and the top's tree made up most of the idle power. The top's data banks
are therefore gated as in the table below. Each enable is formed from registers
of the top, never from a port or from a handshake such as ``res_tready`` or the
issue decision, so that it can be timed at the gate. A gate marked exact opens
exactly when its bank loads, and the bank's load multiplexer is gone. A gate
marked superset opens at least whenever its bank loads, and the load condition
stays inside as a multiplexer, so the bank's contents are the same at every
edge. Where a bank is read only together with a valid, it now keeps its last
value between valids instead of taking one at every edge.

.. list-table::
   :header-rows: 1
   :widths: 28 12 34 10

   * - Bank
     - Gates
     - Enable
     - Kind
   * - collector entry e (257 bits)
     - 16
     - ``capture_valid`` and write pointer = e
     - exact
   * - collector port data (256)
     - 1
     - buffer not empty or ``capture_valid``; ``port_free`` inside
     - superset
   * - issue register fields (271)
     - 1
     - queue head valid; read only with ``issue_valid``
     - superset
   * - broadcast root, mid h, row r slots (271 each)
     - 1, 2, 4
     - ``issue_valid``, ``root_valid``, ``mid_valid[r/2]``
     - exact
   * - activation queue entry k (265)
     - 4
     - port valid and write pointer = k; push inside
     - superset
   * - weight loader entry k (137)
     - 4
     - port valid and write pointer = k
     - exact
   * - weight loader write data and address, scale assembly (200)
     - 1
     - queue head valid; per-byte loads inside
     - superset
   * - weight loader staging word k (76)
     - 2
     - a finished word is staged and write select = k, or a read-back word
       merges and read select = k
     - exact
   * - weight reader capture, north and south halves (256 each)
     - 2
     - ``access_valid``
     - exact
   * - weight reader scale capture (64)
     - 1
     - ``access_scale``
     - exact
   * - weight reader north, south, middle half registers
     - 3
     - ``capture_valid``
     - exact
   * - weight reader row r data, scale, format (266)
     - 4
     - ``half_row_load[r]``, a reset register that is high when the slot
       loads a tile of row r
     - exact

That is 46 gates. The port registers, the sequencer's control, the collector's
read selects and every reset register keep the free clock. No gated bank has a
reset. Its enable comes from reset registers (``access_scale`` clears itself
two edges into a reset), so after a reset the gates stay closed until the first
beat arrives, and the few edges that a gate may pass at the start of a reset
load only values that are never read. While ``scan_en`` is high every gate is
open, so every chain shifts through every bank.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock period
     - Condition
   * - ``func``
     - 833.3 ps
     - ``scan_en`` low
   * - ``shift``
     - 10 ns
     - ``scan_en`` free, high while the chains shift

The design has full scan. A tile has four chains (``scan_in[3:0]`` on its west
edge, ``scan_out[3:0]`` on its east edge). The top has 16 chains from
``scan_in[15:0]`` on the west edge to ``scan_out[15:0]`` on the east edge. Top
chain k runs through a share of the top's own registers and then through tile
chain k mod 4 of each tile in row k/4, from the westernmost tile to the
easternmost. With the synthesized counts (see Size) a top chain holds a quarter
of each of four tiles' flops and a sixteenth of the top's, about 4,500 flops.

``scan_en`` changes only while ``clk`` runs at 10 ns, and in ``shift`` it takes
the 2.0 ns budget of every port. Its tree must therefore reach every scan flop
and clock gate within 7,975 ps (10 ns less 2.0 ns and the 25 ps setup
uncertainty). The top's layout flow holds it to ten functional periods, 7,888 ps
after the 420 ps functional input delay and the uncertainty, and the tile's flow
to one functional period.

Floorplan
=========

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - west
     - 86 um
     - an 8 um strip of port registers at the west edge, nine SRAMs in three
       columns of three, and the feeder logic (queue, decoder, sequencer,
       loader, reader, broadcast root) between the SRAMs and the array
   * - array
     - 4 tiles and 3 channels of 11.9 um
     - tiles placed R0, and the row registers of both buses in the channel
       between tile columns 1 and 2
   * - east
     - 14 um
     - result collector and result port registers

The array keeps a full channel from the west and east regions and half a
channel from the north and south core edges, for the pins of the outer tiles.
We first planned 10 um channels. At 10 um the global route overflowed where the
vertical channel of the row registers meets the channels beside tile row 1, so
the channels now take 11.9 um, just under the 12 um allowed once the tile
pitch is snapped to the routing tracks.

- Tile N (output channel N) sits in row N/4, with row 0 in the north. Within a
  row the lowest channel is easternmost, because the row's shadow chain unloads
  east first.
- Activations and weights enter the west edge in the middle of its height,
  activations above weights. Results leave the middle of the east edge. Scan
  chain 4r+q enters beside tile row r and leaves at the height of tile chain q
  of the row's easternmost tile.
- The SRAMs have their signal pins on one edge (M4). Columns A (mirrored) and B
  face each other across a 14 um channel, and column C stands back to back with
  B, two halos (2.16 um) from it, and is mirrored to face the feeder. Abutting,
  the two columns had M4 spacing violations where the vias from the M5 straps
  to one column's supply stripes met the other column's obstruction.

.. list-table::
   :header-rows: 1

   * - Position
     - Column A
     - Column B
     - Column C
   * - north
     - W0
     - W4
     - S (scale)
   * - middle
     - W1
     - W5
     - W3
   * - south
     - W2
     - W6
     - W7

- Each weight SRAM of set 0 faces its twin of set 1 across the channel, because
  the twins share a capture register. SRAMs 0 and 1 of a set feed tile rows 0
  and 1 and sit to the north, SRAMs 2 and 3 feed rows 2 and 3 and sit to the
  south.
- The activation broadcast and the row weight buses run over the tiles on M6
  and M7 and drop to the tile pins. Shadow chains cross each vertical channel as
  straight M4 wires, because every tile has ``res_in`` and ``res_out`` at the
  same heights.
- Tiles route on M2 to M5 above their M1 rails. The top routes to M7. M8 and M9
  carry power.

Buses over the array
--------------------

The broadcast and the row weight buses cross the array on M6 and M7, where no
cell can stand, so every repeater of a bus must sit in a channel. We place the
bus registers and their drivers by region and leave the tile buses out of the
repairs, because the repairs otherwise cut the 2,200 row bus nets into chains
of small buffers, which crowded the crossing of the row register channel with
the channels beside tile row 1 until the global route overflowed (run
*Top routing closure*).

.. list-table::
   :header-rows: 1

   * - Registers
     - Region
   * - root of the broadcast, half-array format, slot and valid
     - channel between tile columns 3 and 2, eastern two thirds, between the
       channels beside tile rows 1 and 2
   * - mid of the broadcast, half-array planes and scales, for rows 0 and 1
     - the same columns, from a channel's height below tile row 1 to the core's
       north edge
   * - the same for rows 2 and 3
     - the same columns, from the core's south edge to a channel's height above
       tile row 2
   * - row registers of the broadcast and the row reset
     - channel between tile columns 1 and 2, north half of the row's band
   * - row registers of the weight bus
     - the same channel, south half of the row's band
   * - repeaters to tile columns 3 and 0
     - western third of the channel between columns 3 and 2, and the channel
       between columns 1 and 0, in the row's band

- Each row register drives its tiles through the inverter after its QN (the
  scan flop has QN only), made INVx11. A second inverter drives the two eastern
  tiles, and each inverter reaches the farther of its two tiles through a
  BUFx6f repeater in the next channel out, so no run is longer than about
  95 um. With one inverter for four tiles a bus net carried 90 to 100 fF and
  the far pins saw up to 900 ps of slew at SS, against the limit of 320 ps.
- A root or mid register drives each region of its sinks through an inverter
  of its own, placed beside the register. The registers that drive buses are
  SDFHx3.
- The row band of a tile row reaches from the middle of the channel above it
  to the middle of the channel below. The activation pins are on the tiles'
  north edges and the weight pins on their south edges, so each half of the
  band sits beside its own pins.

Tile outline
------------

We plan about 24,000 cells per tile at P = 32: about 3,500 scan flops, 32 lanes
of about 330 cells, a tree of about 1,300 adders and an accumulator of about
2,000 cells. With the scan flop at 0.36 um2 this is about 3,100 to 3,500 um2 of
cells. At the required starting utilization of 58% the outline is 5,350 to
6,000 um2, and we plan 84 x 64 um (5,376 um2).

The floorplan script sets the core from the synthesized cell area, with every
flop counted at the area of its scan twin, divided by 0.58 at a width to height
ratio of 84 to 64. A 1.08 um margin surrounds the core. The tile synthesized
smaller than planned (see Size), and the run *First placement of the tile* gave
an outline of 80.946 x 62.370 um. The outline is frozen with the die.

Die outline
-----------

The width is the west region, a channel, four tiles and three channels, a
channel and the east strip, 86 + 11.9 + (4 x 84 + 3 x 11.9) + 11.9 + 14 =
495.5 um for the planned tile. The height is the array and one channel,
4 x 64 + 4 x 11.9 = 303.6 um. With the 1.08 um margin on every side the planned
die is about 498 x 306 um, a ratio of 1.63. A column of three
``fakeram_256x128`` (16.72 x 84 um each) is 252 um high and fits the array
height. The die is fixed at RTL freeze from the placed tile. At the freeze the
tile is 81.918 x 62.910 um and the die 489.402 x 301.590 um (1.62:1), as the
tile's sign-off run and the top's routed DEF (its DIEAREA) give them. An earlier
version of this paragraph gave the die width as 489.834 um, which no layout
had.

The floorplan script derives the tile outline from the cell area and prints
it, and then uses the frozen outline. The copy select in 64 copies (a change
after the freeze, see Size) would have widened the tile to 82.242 um, so it
shows only as a higher utilization.

The channel between tile columns 1 and 2 (11.9 x 286 um, about 3,400 um2) holds
the row registers of both buses, about 2,160 flops or 790 um2 (planned).

The east strip (14 x 300 um, about 4,200 um2) holds the collector and the result
port registers. With the 16-entry buffer the collector has 4,112 buffer flops,
256 data port flops and about 200 select and pointer flops. Yosys (``synth``
with ``stat``, then mapped to the LVT cells at SS) gives the module alone about
2,650 um2 on commit d2bf5ad, so the strip is about 63% full before buffering.
The four-entry collector before it gave about 860 um2 in the same way.

Size
====

The planned figures come from the register lists and lane estimates. The
synthesized figures come from the flow's synthesis at SS with registers kept by
name, on the tile RTL of commit 504be21 and the top RTL of commit 1f302f7. We
counted the top's flops per unit by their instance names in that netlist.

.. list-table::
   :header-rows: 1

   * - Level and unit
     - Planned flops
     - Synthesized flops
   * - top port and reset registers
     - 400
     - 409
   * - ``mxu_act_queue``
     - 1,060
     - 1,103
   * - ``mxu_broadcast``
     - 1,900
     - 1,911
   * - ``mxu_weight_reader`` (capture, half-array and row registers)
     - 2,180
     - 2,255
   * - ``mxu_result_collector``
     - 1,300
     - 1,351
   * - ``mxu_weight_loader``
     - not listed
     - 938
   * - ``mxu_sequencer`` and ``mxu_config_decoder``
     - not listed
     - 389
   * - top, all
     - about 6,500
     - 8,356
   * - tile
     - about 3,500
     - 4,009

The top synthesized to 22,008 cells against about 20,000 planned, and the tile
to 16,202 cells and 2,497 um2 against about 24,000 cells planned. The loader's
queue, staging buffer and write registers and the sequencer were missing from
the planned list. Every listed unit came within 5% of its line.

The table predates the 16-entry result buffer. Yosys counts 4,561 flops in the
collector alone on commit d2bf5ad against 1,301 before (it merges the duplicated
row and empty selects, which the flow keeps, so add 31 and 50), which brings the
top to about 11,600 flops.

Two RTL changes came after the freeze, each with its reason. The tile's shadow
copy select went from 32 to 64 copies because the placed-sink check counted 25
sinks on one copy against the limit of 24 (commit ae69020). The result buffer
went from 4 to 16 entries for the full rate from nb = 2 (commit d2bf5ad, see
Throughput). The flow's synthesis then gives the tile 16,229 cells and the top
33,299 cells with 11,618 flops (the run of ``make signoff`` at commit 1e8987d).
L stays 16 and every port is unchanged. The top's count moves a little with the
tile's timing views, which synthesis reads (see Built design).

A third change gated the top's banks (commit a5f14ca, see Clock gating). The
power breakdown of release 1.0.1 showed every top register clocked at idle
without loading. The gated banks lost their load multiplexers where the gate is
exact, so synthesis gives the top 24,762 cells with 11,620 flops in release 1.1
(24,681 on release 1.0.1's tile views; four row load copies added, two scale
selects merged). L, the ports and the outlines are
unchanged.

A fourth change mended the scale writes of the weight path (commits 1694e19 and
3a31356, see Memories and Weight sets). A load that ended inside a scale word
lost the older scales of that word, a set could be read before its last scale
word was written, and a run of packets that restart the reads could overflow
the staging buffer. Synthesis then gives the top 25,249 cells with 11,634 flops
(the run of ``make signoff`` at commit be4df9b). L, the ports and the outlines
are unchanged.

A fifth change rewrote one expression of the result collector (commit
ee2d79d). The port's bit of the captured row was a bit select with a computed
index, ``chain_out[256*row + bit]``, on the 1,024-bit chain vector. The
sign-off command's rtl check reads the top's RTL through a Verilog reader that
makes each of those 256 selects a selector across the whole vector. That reader
took 26.6 GB for the collector alone, and the top's sign-off needed about 60 GB
of memory and swap. The bit is now chosen among the four rows' bits at fixed indices, which a SAT proof shows
equal for every select value. Synthesis gives the top 25,092 cells with the
same 11,634 flops (the run of ``make signoff`` at commit 6cedad2). L, the
ports and the outlines are unchanged.

Built design
============

These are the figures of release 1.1: the whole run of ``make signoff`` from a
clean checkout of commit 88e973c, which signed off both levels and whose release
runs of the sign-off command passed at both levels. Against release 1.0.1 the
top's banks are gated, the top's global-route repair is kept to the cells of
failing paths, and the tile's cells with slack return to RVT after routing.
Clock arrivals are late, with the 5% derate, at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - outline
     - 81.918 x 62.910 um
     - 489.402 x 301.590 um
   * - cells after synthesis
     - 16,229 (4,090 flops)
     - 24,762 (11,620 flops)
   * - standard cells in the final netlist, without taps and fill
     - 20,604
     - 63,943
   * - cell area (sign-off)
     - 3,224.4 um2
     - 9,821.5 um2
   * - utilization
     - 58.2% at the floorplan, 66.5% routed (the flow's own report, which counts 23 um2 more cell area, rounds to 67%)
     - 19.1% of the free rows
   * - clock insertion at SS, registers
     - 165.6 to 226.6 ps
     - 556.9 to 648.6 ps (mean 588.0 ps)
   * - clock insertion at FF, registers
     - 103.0 to 127.9 ps (view)
     - 344.0 to 408.3 ps (mean 366.9 ps)
   * - tile registers against the top's mean, SS
     - n/a
     - -51.9 to +28.1 ps
   * - tile registers against the top's mean, FF
     - n/a
     - -35.9 to +17.0 ps
   * - setup, sign-off at SS
     - +41.0 ps
     - +45.9 ps
   * - hold, sign-off (FF)
     - +8.2 ps
     - +7.7 ps
   * - power in the sign-off's workload at SS
     - 8.85 mW
     - 261.9 mW, tiles and SRAMs included
   * - static IR drop, share of the supply
     - 0.44% (2.76 mV on VDD), at most 0.5%
     - 1.35% (8.49 mV on VDD), at most 1.5%

Flat timing of the whole unit (``make check-flat-timing``) reads setup +33.9 ps
at SS and hold +8.4 ps at FF between registers.

Port budgets
============

Top
---

The budgets are stated at the mean clock arrival, as the external share of the
cycle. Each interface's handshake signal that flows the other way takes the same
budget. Minimum delays are 0, every input is driven by ``BUFx2_ASAP7_75t_L`` and
every output is loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Mode
   * - ``act_*``
     - 330 ps
     - 330 ps
     - ``func``
   * - ``wgt_*``
     - 420 ps
     - 420 ps
     - ``func``
   * - ``res_*``
     - 375 ps
     - 375 ps
     - ``func``
   * - ``rst_n`` and scan ports
     - 420 ps
     - 420 ps
     - ``func``
   * - all
     - 2.0 ns
     - 2.0 ns
     - ``shift``

Every output comes straight from a register, and every input goes straight into
one except these five inputs:

- ``res_tready`` selects the collector's next count, empty flag, pointers and
  port register load, and the sequencer's credits and hold flag.
- ``wgt_tvalid`` and ``wgt_tlast`` steer the loader's ``wgt_tready``, pin set
  and tail count.
- ``act_tvalid`` and ``wgt_tvalid`` are ANDed with their ready registers before
  the port valid registers.
- ``rst_n`` clears the ``act_tready``, ``wgt_tready``, ``res_tvalid`` and
  ``res_tlast`` registers directly, so that they fall at the first reset edge.

Their slacks are among those of the top inputs in *Galloon-MXU integration
notes*, section Port budgets.

Tile
----

The tile's budgets follow from where its ports are driven and received in the
top floorplan. Every tile output comes straight from a register. Every input
goes straight into one, except that ``act_valid`` and ``wgt_load`` also open the
clock gates of the input and next weight registers, and ``rst_n`` opens every
stage's gate and resets the control registers.

- The north and south inputs come from the row registers in the channel between
  tile columns 1 and 2. The longest route runs from that channel to the far
  corner of a tile in column 0 or 3, about 6 + 84 + 84 um across and up to
  about 32 um along, so about 205 um on M6 and M7. With the kit's M6 figures
  (11.9 ohm and 0.18 fF per um) the wire is 2.4 kohm and 36 fF. Split by one
  repeater, each half has an Elmore delay of about 11 ps. A register's
  clock-to-output (about 75 ps at SS) and two buffers of about 50 ps give about
  210 ps with the 5% derate. We give the top 300 ps, and the tile keeps 508 ps
  after the setup uncertainty for the pin to reach its register.
- The east outputs must leave the tile within 403 ps, and the 12 um channel to
  the neighbour's west inputs adds at most 27 ps with skew. The west inputs
  therefore arrive by 430 ps.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Edge and layer
     - Input delay
     - Output delay
   * - ``act_*``, ``res_shift``, ``rst_n``, ``scan_en``
     - north, M3
     - 300 ps
     -
   * - ``wgt_*``
     - south, M3
     - 300 ps
     -
   * - ``res_in``, ``scan_in``
     - west, M4
     - 430 ps
     -
   * - ``res_out``, ``scan_out``
     - east, M4
     -
     - 430 ps

These budgets apply in ``func``, where ``scan_en`` is held low and not timed.
In ``shift`` every tile port takes the top's 2.0 ns, and ``scan_en`` is timed
there like the other inputs. Flat timing of the whole
unit checks that the two sides add up.

Within a tile, lane i has its ``act_data`` and ``wgt_data`` bits at the same x
on the north and south edges, and the controls sit between lanes 15 and 16, with
``clk`` at the middle of the south edge. The ``res_in`` and ``res_out`` bits and
the scan pins stand at the same heights on the west and east edges.

Power grid
==========

- Tiles have M1 and M2 rails and M5 straps, and their supply pins are on M5.
- The top has rails and M5 straps in its own regions and over the SRAMs, whose
  supply pins are M4 stripes. A mesh on M8 and M9 covers the die, with via
  stacks from M8 to the M5 straps of the tiles and SRAMs.

The static IR drop of 2% per rail at SS (12.6 mV of 0.63 V) is shared as 0.5%
(3.15 mV) in the tile and 1.5% (9.45 mV) at the top. The SRAMs count 5 mW per
``fakeram_256x128`` and 3 mW per ``fakeram_256x64``. The tile is judged with its
sources at the points where the top's M8 straps land on its M5 straps, so the
strap between two landings counts in the tile's share and the via stacks count
in the top's.

M8 pitch over the tiles
-----------------------

We plan about 10 mW per tile at full load, which is 15.9 mA at 0.63 V over
5,376 um2, or 2.95 uA per um2. The tile's M5 straps repeat at 5.4 um per net,
so each strap feeds a 5.4 um wide column and draws 15.9 uA per um. A strap fed
from landings p apart drops i r p^2 / 8 at the midpoint between them, where r
is its resistance per um (the kit's M5 figure scaled to the strap width). The
rest of the tile's drop lies along the rails between straps and in the via
stacks from the rails to the straps.

- The M8 straps must repeat with the tile row pitch (64 + 10 = 74 um when
  first planned), so that every tile sees its landings at the same heights and
  is signed off once.
- Each net's strap must land within p/2 of the tile's upper and lower edges. A
  strap end beyond its last landing drops i r x^2 / 2 over a length x, which is
  four times the midpoint drop at x = p/2.

With straps of 0.216 um (2.1 ohm per um) the strap drop is 4.3 uV x p^2 with p
in um. Three pairs per row pitch (24.7 um) would then use the whole share of
3.15 mV. We therefore place the M8 straps in VDD and VSS pairs, four per row
pitch, at 74 / 4 = 18.5 um, centred on the tile rows, so the first pair is
4.25 um above each tile's lower edge. The straps are 0.48 um wide and 0.08 um
apart, so a pair costs about 17 of the M6 tracks under it where it lands, or
about 60 of the 1,000 M6 tracks over a tile row. With the two buses (273 and
267 tracks), M6 over the tiles is about 60% used. The pitch is always the tile
row pitch over four, so it follows the tile outline and the channels. For the
current tile and channels (row pitch 74.544 um) the top's grid stage places the
pairs every 18.636 um, the first 3.366 um above each tile's lower edge.

Our estimate for that tile was about 2.1 mV. The first static analysis of the
routed tile with its sources at the M8 landings found 3.11 mV, 2 mV of it along
the straps midway between landings. The straps were therefore widened to
0.408 um and the rail stacks given two cuts across, and the analysis then found
2.65 mV on VDD and 2.83 mV on VSS (commit ea06b25), within the share.

The M9 straps (1.6 um wide) repeat at a sixth of the tile column pitch
(15.606 um now), which keeps the drop along M8 between two M9 feeds near 1 mV
over a tile. They are
the top's supply pins.

Verification
============

The reference model (``model/``) is bit-exact and comes before the RTL, as
*Design for Verification in System-level Models and RTL*, section 3.1, advises
for arithmetic whose widths and floating-point corner cases differ between a
model and the RTL. Its tests are split into normal, subnormal, minimum-normal
and NaN cases for the elements and for the FP32 result, following the case
split of *End-to-End Framework for Novel Datatype Arithmetic Verification*,
section V.B.

The self-checking testbench carries its own bit-exact reference, written from
this specification, and drives both input streams with their own gaps and
stalls. It compares the result stream beat by beat and in order. Its vectors
run also replays the cases that the model generated in ``tests/cases``. Only the
latency and rate runs count cycles, because stalls make the stream timing of
the RTL differ from the model's (section 3.2 of the first reference).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run or check
     - What it shows
   * - ``+test=formats``, ``+test=vectors``
     - every format pair, the edge values and the model's cases
   * - ``+test=config``, ``+test=sets``
     - packet timing, every order of loads and set selections, the stated
       deadlock
   * - ``+test=gaps``, ``+test=backpressure``
     - stream gaps before every token position, result stalls and drops, and
       nb = 2 at full issue rate with ``res_tready`` random and low for long
       stretches
   * - ``+test=withheld_load``
     - a group's results leave within a bound while the next group's packet
       and blocks wait for a set that is loaded only after those results
   * - ``+test=reset``
     - reset pulses in mid-traffic and during an unload, and the first access
       after each
   * - ``+test=latency``, ``+test=rates``, ``+test=workload``
     - D and L in every tile, the rates below and at full rate, the activity
       for power
   * - ``+test=idle``
     - the idle window for the idle ratio
   * - ``make check-reset-x``
     - no unknown control output after a short reset, in four-state simulation
   * - ``make check-scan-shift``
     - a shift through every tile and top chain of the stitched netlists
   * - ``make check-flat-timing``
     - timing of the top with sixteen tile netlists and their parasitics
   * - ``make check-scan-enable``
     - the arrival of ``scan_en`` at every scan flop and clock gate of the tile
       and of the flat top at SS, against the 7,975 ps of its shift budget
   * - ``make check-tile-views``
     - the tile's Liberty view of each corner against the tile's own timing,
       arc by arc, at the slews and loads of the routed top
   * - ``make check-targets``
     - SLVT share, utilization, sink counts and the idle ratio
   * - ``make check-sticky``
     - a proof that bit 30 of the block value, dropped from its trailing-zero
       count, changes no written result (the tile's mutant 17)

The findings of the design review and the runs that cover them are listed in
*Galloon-MXU design review*.
