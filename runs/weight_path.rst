Weight path repair and scan-enable timing
=========================================

Three faults in the top's scale writes gave wrong results after release 1.1 with nothing to see at
the ports, and the sign-off timed ``scan_en`` in neither mode. The RTL of the weight loader, the
weight reader and the sequencer changed (commits 1694e19 and 3a31356), and the shift constraints of
both levels and the top's flow constraints changed (commit ebe8644), and the top's clock tree and ECO
stages gained a step each (commit be4df9b). Both levels were laid out again and signed off in the
whole run of ``make signoff`` from a clean checkout of commit be4df9b.

Faults and mends
----------------

- A load that ends inside a scale word wrote the whole word. Its bytes beyond the load's end came
  from the assembly register, which still held an earlier word, and the scale SRAM has no byte
  enables, so the older scales of that word were lost. The loader now marks such a word, reads it
  back through the scale port when it reaches the head of the staging buffer, and merges the bytes
  beyond the load's end from the SRAM's read data in the next cycle before the write.
- A set became readable with its last plane write, while its last scale word was staged one or two
  edges later. Reads take the scale port first, so block 0's first scale read could reach that word
  before it was written. The loader now tells the sequencer, per set, whether a scale word is still
  unwritten after the cycle, and no read of a busy set is launched. A finished word is written
  straight from the assembly when the port and the buffer are free, so with the port free the set
  is readable in the same cycle as before.
- Each restart of block 0's reads takes the scale port at once, so a run of packets could hold the
  port until both staging words were full and a third was dropped. The loader now takes no beat
  that finishes a word unless the buffer is sure to have room for it, so the load stalls instead.

The first mend kept the read-back word in a 64-bit capture register beside the SRAM, behind a clock
gate of its own. The second merges it straight from the SRAM's read data, which removes the register
and its gate and makes a short load readable one cycle sooner.

Tests
-----

The bench has three new runs, each of which fails on the RTL of release 1.1 (commit 88e973c) and
passes on the mended RTL. The bench's reference now takes a beat that a set's last load did not carry
from the set's older loads.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - on release 1.1
   * - ``partial_scale_word``
     - two loads of 1,024 beats, then a load of 11 beats, then 14 loads whose last scale word holds 1
       to 7 scales, with E4M3 and E2M1 weights
     - ``group 2 channel 3: ... token 0 got 43000000 expected 24000000``
   * - ``scale_before_read``
     - loads of 8 down to 1 beats into an emptied set, each with a group waiting for the load and
       with the reads starting at once between groups
     - the reader's assertion four edges after the load's last beat; without assertions ``group 2
       channel 0: ... got b9336cf9 expected bd336cf9``
   * - ``restart_storm``
     - four rounds of 24 packets back to back, alternating E2M1 and E4M3, while the other set loads
       1,024 beats at one a cycle, then a group of 32 blocks that reads that load
     - the loader's assertion after the 22nd packet; without assertions ``group 2 channel 6: ... got
       4e8273c9 expected 4e827ed0``

Every other run passes with the figures of release 1.1: rates 50.00, 98.63, 99.08 and 99.31% at nb =
1 to 4, the workload at 99.92% with no lost slot, and latency 16 in all tiles.

Scan enable
-----------

The shift constraints held ``scan_en`` at 1 and the functional ones at 0, so its tree was timed in
neither mode, and the flow's multicycle path of 12 cycles left it about 9.56 ns against the 7,975 ps
that the 2.0 ns shift budget leaves. Both levels' shift constraints now leave ``scan_en`` free, with
the budget of every port, and the top's flow holds it to ten functional periods (7,888 ps).
``make check-scan-enable`` reports the arrival of ``scan_en`` at every scan flop and clock gate.

In the whole run of commit be4df9b the sign-off times ``scan_en`` in ``shift`` at 4,112 endpoints of
the tile and 11,712 of the top (every scan flop, every clock gate's test enable and the tiles'
``scan_en`` pins):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - ``make check-scan-enable`` at SS
   * - tile
     - +7,517.5 ps (``u_weights.weight_exponent[15]``)
     - +17.4 ps (``u_accumulator.infinite_13``)
     - 4,112 pins at 80.5 to 377.1 ps, 203 buffers on 6 levels
   * - top
     - +5,424.4 ps (``u_result_collector.buffer_entries[14].data[229]``)
     - +27.3 ps (``u_weight_loader.write_data[82]``)
     - 77,488 pins at 177.8 to 2,510.3 ps flat, 1,610 top buffers on 49 levels (4,858 with the tiles')

The latest arrival leaves 5,464.7 ps of the 7,975 ps at the top. The tree is still built by the
repairs rather than on purpose, and it is longer than release 1.1's 38 levels and 1,315 buffers.

Layout
------

The tile's RTL and flow did not change, and its layout is release 1.1's. The top was laid out four
times on the mended RTL. Each line is the flow's final report on extracted wires (setup at SS, hold at
SS and FF) and the clock arrival at the top's registers.

.. list-table::
   :header-rows: 1

   * - top layout
     - setup, hold SS, hold FF
     - registers' clock at SS (mean)
   * - release 1.1 (88e973c), laid out again for comparison
     - +46.7, +24.6, +8.4 ps
     - 556.9 to 648.6 ps (588.0)
   * - first mend, read-back capture, scan_en bound of 12 cycles
     - +23.5, +23.3, +8.5 ps
     - 613.2 to 704.8 ps (649.6)
   * - read-back merged from the SRAM, bound of 10 cycles (ee2c860)
     - +30.9, +16.6, +8.2 ps
     - 614.2 to 711.0 ps (667.7)
   * - port register clocks added to the tree stage
     - +11.3, +11.9, +8.2 ps
     - 617.1 to 711.1 ps (667.4)
   * - surplus hold buffers out in the ECO stage (be4df9b)
     - +28.9, +11.2, +8.1 ps
     - 617.2 to 711.3 ps (667.4)

On the mended RTL the tree builder made every register path two levels deeper than in release 1.1
(depth 11 to 19 against 9 to 17 in the first layout). The tiles' clock pins came 40 to
55 ps later (404 to 457 ps against 362 to 402 ps), and since the tree balances the top's registers to
the tiles' registers behind them, every top register moved later with them. The port budgets count
from the mean arrival, so the longer tree costs the input paths its derate twice, at SS in setup and
at FF in hold, where the hold buffers it asks for cost about three times their FF delay at SS. The worst
paths of the first layout were port paths (``wgt_tlast``, ``scan_out`` of tile 8) behind hold
buffers, not the new logic. Merging the read-back word straight from the SRAM took 64 flops and a gate
out of the tree and, with the tighter bound on ``scan_en``, gave +30.9 ps, but the tree stayed 19
levels deep. We did not find what in the new RTL moved the tree, and the longer tree stays.

The whole run of commit ee2c860 then failed sign-off's port skew check: ``reset_port``, the register
of ``rst_n`` beside the clock pin, was clocked 50.8 ps before the mean at SS, against 41.7 ps (5% of
the period). The tree stage now gives each port register that arrives more than 25 ps before the mean
clock buffers in front of its clock pin until it is within 25 ps (two for ``reset_port``, port skew
18.4 ps in sign-off). That layout's hold repair put three hold buffers on ``wgt_tlast``, which left
setup at +11.3 ps with hold at +47.5 ps at FF on extracted wires, and the routed repair takes no hold
buffer out. The ECO stage now takes out, on each endpoint below the setup margin, the hold buffer
nearest to it on a chain of cells with one load each, where the endpoint's worst hold slack less that
buffer's delay still meets the 8 ps hold margin. It took out 175 buffers, and a port keeps its own
buffer.

The whole run of commit be4df9b signed off both levels:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS galloon_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: 7 passed, 0 failed
   PASS hand-off: 24 views, 8 constraint files load cleanly, model tests pass
   4 passed, 0 failed

The release runs on that build gave ``SIGNOFF PASS mxu_tile: 28 passed`` (``make
release-run-mxu_tile`` beside the top's part of the whole run, 1,629 s) and ``SIGNOFF PASS
galloon_mxu: 30 passed`` (``make release-run-galloon_mxu`` after it, 1,684 s), each with its record
check at 43 of 43. Lines of the whole run are in ``signoff_be4df9b_excerpt.txt`` and those of the
release runs in ``release_runs_be4df9b_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (88e973c)
     - be4df9b
   * - top sign-off setup at SS, hold (worst of SS and FF)
     - +45.9, +7.7 ps
     - +31.0 (``res_tready`` into the collector's read select), +6.7 ps
   * - tile sign-off setup at SS, hold
     - +41.0, +8.2 ps
     - +41.0, +8.2 ps (the same layout)
   * - flat setup at SS between registers (ports, reported only), hold at FF (ports)
     - +33.9 (+41.4), +8.4 (+13.7) ps
     - +33.9 (+29.0), +8.1 (+4.2) ps
   * - port skew in sign-off at SS, limit 41.7 ps
     - within the limit
     - 45.5 ps in ``shift`` (limit 500 ps), 18.4 ps in ``func``
   * - top cells, synthesized and in the final netlist
     - 24,762 and 63,943
     - 25,249 and 63,486
   * - top cell area
     - 9,821.5 um2
     - 9,752.6 um2
   * - top sign-off power, IR drop of the top
     - 261.87 mW, 1.35% (8.49 mV)
     - 261.53 mW, 1.36% (8.56 mV)
   * - unit's standard cells at SS, idle and full load (ratio)
     - 7.29 and 259.98 mW (2.8%)
     - 6.98 and 259.64 mW (2.7%)
   * - SLVT share of tile, top, unit
     - 3.2, 1.3, 2.9%
     - 3.2, 1.7, 2.9%
   * - top utilization of the free rows
     - 19.1%
     - 18.9%

Not done
--------

- The top's clock tree is about 80 ps later than in release 1.1 (mean 667 against 588 ps at SS), and
  its cause was not found. Port setup margin is smaller for it.
- The ECO stage only removes hold buffers. A hold buffer that is larger than the path needs but
  cannot go whole (``wgt_tdata[19]``, two HB4 cells with about 8 ps to spare at FF) is not replaced by
  a smaller one.
- The probe runs of release 1.1's mutant survivors were not repeated on the new draw.
