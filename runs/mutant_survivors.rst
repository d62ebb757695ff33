Mutant survivors of release 1.0
===============================

The mutant checks of the release runs passed their bars at both levels but left seven survivors in
the tile (28 of 30 drawn mutants caught, 15 of 20 in control logic) and three in the top (29 of 30,
18 of 20). The release reports list them as notes, for example:

.. code-block:: text

   tile:
   PASS  mutants      2 of 2 items passed, 2787 s
           note: survivor 17 (all): rtl/mxu_accumulator.v:49: u_accumulator.mantissa_12[30] stuck at 0 in '!found && value[bit_index]', in the logic of u_accumulator.v_trailing
           note: survivor 23 (all): rtl/mxu_accumulator.v:34: the value after 'if (!found && value[bit_index]) begin' stuck at 1 in '!found', in the logic of u_accumulator.sum_zeros
   top:
   PASS  mutants      2 of 2 items passed, 5007 s
           note: survivor 23 (all): rtl/mxu_accumulator.v:104: '!rst_n' stuck at 0 in 'sum_valid | !rst_n', in the logic of u_tile_1.u_accumulator.u_gate_11.enable

We settled each survivor on its own. One is now caught by a new vectors case. The other nine change
nothing that a legal input sequence can show at the unit's specified outputs, and for the
arithmetic one of them a proof backs the argument. One of those (top 102) does change
``res_tdata`` in cycles where ``res_tvalid`` is low, which the interface leaves open. The RTL and
the draw are unchanged.

To try a test on a mutant we built the bench against the mutated source of the release run (the
flattened level with every drawn mutant behind ``+signoff_mutant=N``), with the sign-off command's
own Verilator options, and repeated the mutant's last run. With no mutant selected the new bench
passes every run.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - release run
     - now
   * - tile 17
     - bit 30 of the block value seen as 0 in its trailing-zero count
     - survived
     - survives, proved without effect (``make check-sticky``)
   * - tile 23
     - leading one of the exact sum missed at sum bit 21
     - survived
     - caught by ``+test=vectors``, case ``edge_cancellation``
   * - tile 96
     - edge-11 clock gate always open
     - survived
     - survives, reaches only reset writes
   * - tile 97
     - edge-14 clock gate always open
     - survived
     - survives, reaches only reset writes
   * - tile 103
     - ``valid_14`` not reset
     - survived
     - survives, one write that block 0 overwrites
   * - tile 106
     - accumulator 2 not written in reset
     - survived
     - survives, reaches only reset writes
   * - tile 108
     - edge-13 clock gate closed in reset
     - survived
     - survives, reaches only reset writes
   * - top 23
     - edge-11 clock gate of tile 1 closed in reset
     - survived
     - survives, reaches only reset writes
   * - top 94
     - clock gate of tile 6 always open
     - survived
     - survives, power only
   * - top 102
     - shadow of tile 3 never shifts
     - survived
     - survives, shows only in ``res_tdata`` while ``res_tvalid`` is low

Tile 23 (cancellation)
----------------------

The mutant sits in the leading-zero count of the exact sum at edge 14. That count runs over the sum
padded to 64 bits, and in the mutated source the iteration for sum bit 21 sees its ``found`` input
stuck at 1, so it never fires. A sum whose leading one is bit 21 is then counted from its next lower
set bit, or taken as zero. The larger operand's leading one is bit 42 of the sum, so this needs a
block and an accumulator of equal exponent that cancel in their top 21 bits. No case had that.

The new case ``edge_cancellation`` in ``model/gen_cases.py`` gives channels 0, 7 and 15 weights
through which an activation block can reach any block sum. Block 0 of each token adds +/-2^36 units
and block 1 takes away the same plus 2^b, for b = 0 to 35 over five groups of nb = 2, with the sign
changing from group to group. The result is -/+2^b units, exact, and the leading one of the add
moves through every position from 6 to 41. The model writes the vectors and the testbench's
``+test=vectors`` run replays them. On the mutant:

.. code-block:: text

   BENCH FAIL [vectors] cycle 7130: group 47 channel 0: tlast 0 expected 0; token 7 got 00000000 expected 3e000000;
   BENCH FAIL [vectors] cycle 7141: group 47 channel 7: tlast 0 expected 0; token 7 got 00000000 expected 3e000000;
   BENCH FAIL [vectors] cycle 7154: group 47 channel 15: tlast 1 expected 1; token 7 got 00000000 expected 3e000000;

Token 7 of the case's second group has b = 15, whose leading one is sum bit 21.

Tile 17 (sticky bit far below the rounding)
-------------------------------------------

The block value's trailing-zero count (``v_trailing``) is used only for the sticky bit, and only
when the block is the smaller operand. The sticky bit is set when the alignment distance D is at
least the trailing-zero count plus 2. With bit 30 taken as zero, the count changes only for a block
whose lowest set bit is bit 30, and the sticky bit changes only for D from 32 to 41.

At D of 32 or more the aligned block lies entirely at or below bit 10 of the 44-bit add. The larger
operand is then the accumulator, whose 24 significant bits end at bit 19 of the add, with bits 18
to 0 zero:

- In an addition the round bit is bit 18, which stays 0, so the sum rounds back to the accumulator
  with or without the sticky bit.
- In a subtraction the block takes away x with 0 < x < 2^11. The remainder below the last kept bit
  is 2^19 - x, above half, so the result rounds back up to the accumulator. When the accumulator's
  fraction is zero the result loses one bit of exponent, the round bit is bit 17 and the remainder
  is again above half. The sticky bit only changes x by one, and x stays above zero because the
  block's top bit is kept.

In every case that the mutant reaches, the result written is the accumulator's own value, so the
mutant cannot move an FP32 rounding. The new project check ``make check-sticky`` proves this with
Yosys on the accumulator RTL. A miter of the design and the mutant, with the accumulator read left
free and the block taken from the module's inputs, compares the result written six steps later.
The check also runs the same proof with bit 20 in place of bit 30, which must find a changed
result:

.. code-block:: text

   bit 30: SAT proof finished - no model found: SUCCESS!
   bit 20: SAT proof finished - model found: FAIL!
   check-sticky PASS: bit 30 proved without effect, bit 20 changes a result, 71 s

We also replayed the vectors run with the new case on mutant 17, and it passed, as the argument
says.

Tile 96 and top 94 (clock gates held open)
------------------------------------------

Mutant 96 holds the tile's edge-11 clock gate open at every edge. The edge-11 registers are read
only by the edge-12 registers, whose gate opens on ``valid_11`` and in reset. After a ``sum_valid``
edge the edge-11 registers hold the same block in both designs, so the extra loads reach only the
edge-12 registers loaded in reset, and through them the reset writes described below.

Mutant 94 makes the sequencer's clock enable of tile 6 always high, so the tile's clock runs at
every edge. The sequencer opens each tile's gate for every slot in flight (17 edges from the issue
register), every weight landing (6 edges) and every shift of its row. Outside those windows the
tile's ``act_valid``, ``act_last``, ``wgt_load`` and ``res_shift`` are low, because they come from
registers that follow their sources at every edge. With the gate open the tile's control registers
sample those idle inputs, which leaves them idle. Every other tile register sits behind a stage gate
that opens only for a valid slot, a weight load or swap, a copy, a shift or a reset, so it holds.

The design relies on those windows covering each slot until its write, which the latency run and
every other run confirm, and the mutant only adds edges in which nothing changes. Both are
power-saving enables. The sign-off command's proof drives the tile with free inputs, which can copy
the accumulators without a block 0 write, so for mutant 96 it found the two designs different, and
at the top it did not finish.

Reset writes into the accumulators
----------------------------------

The Galloon-MXU interface, section Reset, allows a reset of any length N of 1 or more edges, so we
took N = 1 as well as longer resets in each argument below.

At every reset edge every accumulator gate of every tile opens (``write_token_15 | !rst_n``) and all
eight accumulators take the result that edge 16 forms from whatever edge 15 holds. In the design
itself the accumulators therefore hold unspecified values after any reset. Those values are never
seen:

- Block 0 of each token in every group carries ``act_first`` and adds into +0 without reading the
  accumulator (Galloon-MXU interface, section Tile timing).
- The shadows take the accumulators only at a copy strobe. The sequencer issues one only at the end
  of a group, whose 8 x nb beats have written every token, and the copy select is reset, so in reset
  the shadows take ``res_in``.

The first block after a reset is transferred at edge E+N+3 at the earliest and is written 16 edges
after the port register takes it, so no write of a reset can meet it.

Tile 97, 108 and 106, top 23 (stage gates in reset)
---------------------------------------------------

- Tile 97 opens the edge-14 gate at every edge. The edge-14 registers then differ from the design's
  only while ``valid_14`` is low, and in that state they are read only by the edge-15 registers in
  reset, whose result goes only to the reset writes.
- Tile 108 keeps the edge-13 gate closed in reset, and top 23 the edge-11 gate of tile 1. The
  stage keeps its old block instead of taking the one from the stage before. After the reset the
  next valid block loads the stage before anything reads it, and in reset the old block reaches
  only the later stages loaded in reset and the reset writes.
- Tile 106 leaves accumulator 2 out of the reset writes, so it keeps its value from before the
  reset, which block 0 overwrites as it does the reset's value.

Each mutant changes only the values of the reset writes, which are unspecified in the design as
well.

Tile 103 (valid_14 without reset)
---------------------------------

When a valid block is in the edge-13 registers at the first reset edge E, ``valid_14`` is still
high after E in the mutant. For N = 1, ``write_token_15`` marks that block's token at E+1 and the
accumulator takes the block's result at E+2. Nothing else follows. Edge 13 and the stages before it
are reset at E, which drops ``valid_14`` at E+1, and ``last_14`` keeps its reset, which rules out a
copy. The extra write is one more unspecified value in an accumulator, which block 0 of the next
group overwrites. For N of 2 or more the write token register is still in reset at E+1, and nothing
is written.

The bench already has the test of a reset in the edge at which a valid block reaches edge 14 with
the results compared. The reset run resets at every edge from the last data beat of two groups
through their copy and unload, for one to three edges, and checks the next group against the
reference. The mutant passes it.

Top 102 (tile 3 shadow)
-----------------------

Tile 3 is the west end of row 0, whose shadows shift from tile 3 towards tile 0, and the collector
reads only tile 0's shadow. For each group the sequencer shifts a row three times, after channels
0, 1 and 2. Tile 2 takes tile 3's copy at the first shift, and tile 3's shadow is never read again
before the next copy overwrites every shadow. With the mutant tile 3 keeps its copy instead of
taking zero, so tiles 1 and 2 hold that copy after the second and third shifts instead of zero.
Every beat that the collector takes is the same in both designs.

The mutant does show at the port in one place. A reset opens every shadow gate, and the chain of a
row then shifts in zeros from the west. A reset of fewer than four edges leaves one of the mutant's
extra copies in tile 0, which in the design already holds zero. Until the next group's results
arrive, ``res_tdata`` then shows that copy instead of zero, with ``res_tvalid`` low. The Galloon-MXU
interface gives no value for ``res_tdata`` while ``res_tvalid`` is low (the design itself shows the
last beat of a group there), so no test taken from it can tell the two apart. A check that
``res_tdata`` is zero in those cycles would have to be written from the mutant, and we did not add
one.

What was run
------------

The tile's mutant check with the new bench (``signoff run signoff/mxu_tile.toml --only mutants``,
four cores) now catches 29 of 30 drawn mutants and 15 of 20 in control logic, and lists mutant 23
as caught by the vectors run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 204 s
   23,all,caught,test=vectors,"rtl/mxu_accumulator.v:34: the value after 'if (!found && value[bit_index]) begin' stuck at 1 in '!found', in the logic of u_accumulator.sum_zeros"

The six other tile survivors are those above. We did not rerun the top's mutant check, which takes
over an hour and over 25 GB. Instead we built the new bench against the top's mutated source of the
release run and ran all twelve runs on each of mutants 23, 94 and 102, and the vectors run with no
mutant, and every run passed, as the arguments say.

To see every output in every edge, and not only the beats that the bench checks, we also built a
copy of the bench that prints ``act_tready``, ``wgt_tready``, ``res_tvalid``, ``res_tlast``,
``res_tdata`` and ``scan_out`` at each rising edge, against both mutated sources, and compared all
twelve runs of each survivor with the same runs with no mutant. The copy was not committed.

- Tile 17, 96, 97, 103, 106 and 108, top 23 and 94 give the same outputs in every edge of every run.
- Top 102 differs only in ``res_tdata`` while ``res_tvalid`` is low, after the resets of one to
  three edges in the sets, reset and vectors runs (735, 2,813 and 7,109 edges), as described above.
- Tile 23, as a control, differs in the vectors run from the first beat of the new case that it
  gets wrong.

We also ran the tile's lock, design, bench and coverage checks (all pass, every run ends with BENCH
PASS), ``make check-sticky`` (passes), ``make sim`` (12 of 12 runs pass), the model's tests (194
passed) and ``python3 model/gen_cases.py --check`` (37 cases, 0 files differ).

All twelve bench runs took 28.1 s together before the new case and 27.0 s after it, each measured
once, one run after another. The vectors run alone varied from 5.3 to 6.6 s in three repeats of
each, so the 80 result beats of the new case are lost in that spread.

The arguments for the reset writes and the held-open gates are not backed by a proof, because they
depend on how the sequencer drives the tiles. The proofs of the sign-off command, which drive the
tile with free inputs, found tile mutants 96 to 108 observable that way, and those of the top did
not finish.

In release 1.0.1
----------------

The whole run of release 1.0.1 (``release_1.0.1.rst``) ran both levels' mutant checks on the new
bench. The tile's caught 29 of 30 drawn mutants and 15 of 20 in control logic, with tile 23 caught
by the vectors run and survivors 17, 96, 97, 103, 106 and 108 left. The top's caught 29 of 30 and
18 of 20, with the same three survivors as before, 23, 94 and 102. The tile's release run gave the
same six survivors.

In release 1.1
--------------

Release 1.1 changes the top's RTL (the gates of its banks), so the top's mutant check draws from a
new netlist and numbers its mutants anew. The tile's RTL is unchanged. The whole run of release 1.1
(``release_1.1.rst``) left these survivors, and the release runs of both levels left the same
ones:

.. code-block:: text

   tile: 17, 96, 97, 103, 106, 108 (the six of release 1.0.1, argued above)
   top:
   PASS  mutants      2 of 2 items passed, 4712 s
           note: survivor 2 (all): rtl/mxu_tile.v:193: bit 3 of a constant inverted in 'format_copy_5[lane / 2]', in the logic of u_tile_5.lanes[15].u_lane.act_format (Yosys's $memrd_v2, pin ADDR, bit 3 of 4)
           note: survivor 3 (all): rtl/mxu_result_collector.v:148: u_result_collector.chain_out[262] stuck at 1 in 'chain_out[256*row_select[bit_index / 24] + bit_index]', in the logic of u_result_collector.chain_selected (Yosys's $bmux, pin A, bit 262 of 1024)
           note: survivor 17 (all): rtl/mxu_tile.v:193: bit 3 of a constant inverted in 'format_copy_5[lane / 2]', in the logic of u_tile_7.lanes[28].u_lane.act_format (Yosys's $memrd_v2, pin ADDR, bit 3 of 4)
           note: survivor 23 (all): rtl/mxu_accumulator.v:104: '!rst_n' stuck at 0 in 'sum_valid | !rst_n', in the logic of u_tile_1.u_accumulator.u_gate_11.enable
           note: survivor 95 (control): rtl/mxu_sequencer.v:420: '!rst_n' stuck at 1 in '!rst_n || !row_rst_n[row_index]', in the logic of u_sequencer.tile_enable
           note: survivor 102 (control): rtl/mxu_accumulator.v:70: u_tile_3.u_accumulator.shift_16 stuck at 0

Top 23 and 102 are the same changes as before (edge-11 gate of tile 1 closed in reset; shadow of
tile 3 never shifts). Top 23's argument above stands. Top 102 no longer shows at ``res_tdata``: the
collector's port data register now has a gate that opens only for a beat in the buffer or captured
from the chain, so while ``res_tvalid`` is low it keeps the last beat and no longer takes tile 0's
shadow bits, where the mutant's stale copy after a short reset sat. Release 1.0.1's top 94 (tile 6's gate always
open) is not in the new draw. The four new survivors:

- Top 2 and 17 read another copy of the activation format. Each tile registers ``act_fmt`` into 16
  copies, one for each two lanes, all written in the same always block at every edge of the input
  gate, with no reset (``rtl/mxu_tile.v``, edge 5). The mutant inverts bit 3 of the constant copy
  index, so lane 15 of tile 5 reads copy 15 instead of 7 and lane 28 of tile 7 reads copy 6
  instead of 14. All copies take the same value at the same edges and start unknown together, so
  every copy equals every other at every edge, and the mutant is equivalent.
- Top 3 forces bit 262 of ``chain_out`` to 1 at one input of one bit's selector. In the mutated
  netlist of the run (``build/signoff/galloon_mxu/mutants/mutated.v``) that input belongs to the
  selector of ``chain_selected[255]``, whose index is ``{row_select, 8'hff}`` (256 times the row
  plus 255). Its first mux level is steered by the index's bit 0, which is always 1, so the level
  passes bit 263 and never bit 262. Bit 262 is selected only by ``chain_selected[6]``, whose
  selector the mutant does not touch. The mutant is equivalent.
- Top 95 makes the sequencer's reset branch of ``tile_enable`` always taken, so a tile's clock
  enable stays high and its clock runs at every edge. That is the change of release 1.0.1's top 94,
  and its argument above applies: outside the sequencer's windows the tile's inputs are idle, and
  every other tile register sits behind a stage gate of its own. It costs power only.

To see every output at every edge we built the locked bench against the mutated source of the whole
run (``build/signoff/galloon_mxu/mutants/mutated.v``, with the sign-off command's own Verilator
options), with a probe module bound into the top that prints ``act_tready``, ``wgt_tready``,
``res_tvalid``, ``res_tlast``, ``res_tdata`` and ``scan_out`` at each rising edge, and ran all
twelve runs with no mutant and with each of top 2, 3, 17, 23, 95 and 102. The probe was not
committed. Every run passed the bench, and each survivor gave the same outputs as the design at
every edge of every run (257 edges in withheld_load to 11,205 in vectors). As a control, mutants 1,
4 and 50 failed the vectors run and differed at 6,265 to 10,815 edges of it.

The check noted that it tried no survivor for equivalence and none for differences that no output
uses. Its prover's log (``mutants/proofs/proof_model.log`` of the run) stops at "Cannot find the
model for subcircuit $mem_v2": the arrays of wires that the bank gates brought into the top's RTL
(the gated entries of the collector, loader and reader, and the staging words) become memory cells
in the check's netlist. The release runs of releases 1.0 and 1.0.1 made no such note
(``galloon_mxu_release_excerpt.txt``, ``galloon_mxu_release_1.0.1_excerpt.txt``). Whether a
proof would drop top 2, 3 and 17 was not tried. The arguments for
top 2, 17 and 3 were read from the RTL and the mutated netlist and are backed by the probe runs
above, not by a proof.

After the weight-path repair
----------------------------

The weight-path repair changes the top's RTL (loader, reader and sequencer), so the top's mutant
check draws again. Its runs in the whole ``make signoff`` of commits ee2c860 and be4df9b (the same
RTL) left these survivors, and CI on commit f0d9dab left the same ones. The lines are be4df9b's:

.. code-block:: text

   tile: 17, 96, 97, 103, 106, 108 (the tile's RTL is unchanged)
   top:
   PASS  mutants      2 of 2 items passed, 1208 s
           note: survivor 2 (all): rtl/mxu_tile.v:193: bit 3 of a constant inverted in 'format_copy_5[lane / 2]', in the logic of u_tile_5.lanes[15].u_lane.act_format (Yosys's $memrd_v2, pin ADDR, bit 3 of 4)
           note: survivor 3 (all): rtl/mxu_result_collector.v:148: u_result_collector.chain_out[262] stuck at 1 in 'chain_out[256*row_select[bit_index / 24] + bit_index]', in the logic of u_result_collector.chain_selected (Yosys's $bmux, pin A, bit 262 of 1024)
           note: survivor 17 (all): rtl/mxu_tile.v:193: bit 3 of a constant inverted in 'format_copy_5[lane / 2]', in the logic of u_tile_7.lanes[28].u_lane.act_format (Yosys's $memrd_v2, pin ADDR, bit 3 of 4)
           note: survivor 23 (all): rtl/mxu_accumulator.v:104: '!rst_n' stuck at 0 in 'sum_valid | !rst_n', in the logic of u_tile_1.u_accumulator.u_gate_11.enable
           note: survivor 97 (control): rtl/mxu_sequencer.v:423: '!rst_n' stuck at 1 in '!rst_n || !row_rst_n[row_index]', in the logic of u_sequencer.tile_enable
           note: survivor 103 (control): rtl/mxu_accumulator.v:70: u_tile_3.u_accumulator.shift_16 stuck at 0

Top 2, 3, 17 and 23 are the mutants of release 1.1 with the same numbers and text. Top 97 and 103 are
release 1.1's top 95 and 102: the same changes, renumbered by the new draw, and top 97's line moved
by the three lines that the sequencer gained. Their arguments above stand. None of the survivors lies
in the logic that the repair added. The probe runs of release 1.1 (every output at every
edge) were not repeated on this draw, and the check again tried no survivor for equivalence
(``$mem_v2``).

After the collector's row select
--------------------------------

Commit ee2d79d rewrites the collector's row select (``top_memory.rst``), so the top's mutant check
draws again. Its run in the whole ``make signoff`` of commit 6cedad2 left these survivors, and CI on
commit ee2d79d left the same ones:

.. code-block:: text

   tile: 17, 96, 97, 103, 106, 108 (the tile's RTL is unchanged)
   top:
   PASS  mutants      2 of 2 items passed, 725 s
           note: survivor 2 (all): rtl/mxu_tile.v:193: bit 3 of a constant inverted in 'format_copy_5[lane / 2]', in the logic of u_tile_5.lanes[15].u_lane.act_format (Yosys's $memrd_v2, pin ADDR, bit 3 of 4)
           note: survivor 17 (all): rtl/mxu_tile.v:193: bit 3 of a constant inverted in 'format_copy_5[lane / 2]', in the logic of u_tile_7.lanes[28].u_lane.act_format (Yosys's $memrd_v2, pin ADDR, bit 3 of 4)
           note: survivor 22 (all): rtl/mxu_accumulator.v:104: '!rst_n' stuck at 0 in 'sum_valid | !rst_n', in the logic of u_tile_1.u_accumulator.u_gate_11.enable
           note: survivor 97 (control): rtl/mxu_sequencer.v:423: '!rst_n' stuck at 1 in '!rst_n || !row_rst_n[row_index]', in the logic of u_sequencer.tile_enable
           note: survivor 103 (control): rtl/mxu_accumulator.v:70: u_tile_3.u_accumulator.shift_16 stuck at 0

Top 2, 17, 97 and 103 are be4df9b's mutants with the same numbers and text, and top 22 is its top 23
(edge-11 gate of tile 1 closed in reset) with a new number. Their arguments above stand. Top 3 of
be4df9b changed an input of the rewritten selector, which no longer exists, and the new draw's
mutant 3 (a constant of the collector's read select inverted) is caught by ``+test=gaps``. The probe
runs of release 1.1 were not repeated on this draw, and the check again tried no survivor for
equivalence (``$mem_v2``).
