Clock gates on the top's banks
==============================

In release 1.0.1 every one of the top's 11,618 registers took every clock edge, at idle too, and
none of them changed there (power breakdown of release 1.0.1, lines B73 to B82). Those registers
took 12.96 mW of register internal power at idle (B1) and the top's clock tree another 10.60 mW
(B21), out of 28.61 mW. The result buffer alone took 7.22 mW with its leaf clock (B20, B65). We
gated the top's banks that load on few cycles, as the specification's clocking section lists them,
and laid the top out again on release 1.0.1's tile with the global-route repair of commit 9ed9ba0.

What was gated
--------------

Each bank got one or more gates through the project's clock-gate wrapper, with ``scan_en`` as the
test enable, and an enable formed from registers of the top only. The plan was reviewed from the
specification and the plan alone before the RTL changed. The review found one fault that would have
given wrong results (the broadcast root gated by the queue head, one stage early) and three minor
ones; the design review lists them as rows 15 to 18 with their cases and tests. The plan's enable
for the root fails ``+test=gaps``, ``+test=formats`` and ``+test=workload`` on the design's own
assertions; the built enable passes all twelve bench runs with latency 16 in every tile, D = 18 and
rate 98.63% at nb = 2.

Registers behind each gate, counted through the clock buffers in the routed top:

.. list-table::
   :header-rows: 1

   * - gates
     - bank
     - registers each
     - cited lines of the breakdown
   * - 16
     - result collector entries
     - 257
     - B20, B35, B65, B82
   * - 1
     - result port data
     - 256
     - B19, B64, B81
   * - 1
     - issue register
     - 271
     - B18, B63, B80
   * - 1, 2, 4
     - broadcast root, mid and row slots
     - 271
     - B15, B60, B77
   * - 4
     - activation queue entries
     - 265
     - B14, B59, B76
   * - 4, 1, 2
     - weight loader entries, write stage with scale assembly, staging words
     - 137, 200, 72
     - B16, B61, B78
   * - 2, 1, 3, 4
     - weight reader capture halves, scale capture, half-array registers (middle, north, south),
       rows
     - 256, 64, 69 and 256, 266
     - B17, B62, B79

That is 46 gates on 10,709 registers. The sink rule of 24 holds after routing (most sinks of a
broadcast or stage-enable register: 17 at the top, 22 in the tile, targets check).

Power
-----

Both columns are the targets check and ``make power-breakdown`` on the routed netlists of both
levels at SS, with the bench's idle and workload windows simulated on each. "Gated" is the top of
commit 37d31ab laid out on release 1.0.1's tile.

.. list-table::
   :header-rows: 1

   * - mW
     - 1.0.1 idle
     - gated idle
     - 1.0.1 load
     - gated load
   * - register internal
     - 12.96
     - 1.13
     - 103.91
     - 96.53
   * - register output switching
     - 0
     - 0
     - 20.31
     - 22.91
   * - clock network
     - 10.60
     - 2.74
     - 38.79
     - 35.33
   * - combinational
     - 0
     - 0
     - 124.52
     - 108.64
   * - leakage
     - 5.04
     - 4.63
     - 3.90
     - 3.54
   * - total
     - 28.61
     - 8.50
     - 291.43
     - 266.96

At idle 178 of the top's registers still take edges (sequencer, collector control, port registers),
and leakage is now more than half of the idle power, 3.97 mW of it in the tiles. At full load the
weight reader fell from 29.07 to 19.66 mW and the result buffer from 4.55 to 0.38 mW: the reader's
row registers and bus inverters no longer switch on reads that load no tile. The top's clock tree
fell from 10.66 to 7.26 mW at load.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - gated
   * - cells, cell area
     - 75,844, 10,970 um2
     - 61,820, 9,664 um2
   * - hold buffers
     - 4,572
     - 10,622
   * - SLVT share of the top
     - 7.7%
     - 0.9%
   * - router's final report: setup SS, hold FF
     - +37.1, +8.3 ps
     - +33.4, +8.2 ps
   * - clock insertion at SS, router's final report
     - 646.1 to 720.9 ps
     - 310.6 to 607.8 ps
   * - flat timing: setup SS, ports, hold FF
     - +37.8, +31.8, +8.3 ps
     - +37.8, +30.6, +8.2 ps

The banks whose load multiplexers went (collector and loader entries, staging words, reader
captures) have shorter data paths, while their clock now comes through a gate and its own branch.
Hold repair put 6,500 more hold buffers on them than before. They cost no more area than the
multiplexers saved: synthesis gave 24,681 cells against 33,204.

Checks on the gated top
-----------------------

``make check-all``: scan shift through all 16 top chains (4,814 to 4,819 flops each) and the 4 tile
chains, with the cut chain failing; the four-state reset runs with 3,782 gate edges watched at the
top; flat timing in both modes; targets; tile views at SS, TT and FF; the sticky proof. All six
passed. Sign-off of this top is in the release's record.

Not done
--------

- The collector's read selects, the sequencer's control and the port registers keep the free clock.
  Their enables would come from ``res_tready``, the issue decision or a port.
- The hold buffers on the gated banks were not looked at one by one.
