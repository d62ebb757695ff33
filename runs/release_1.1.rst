Release 1.1: commit 88e973c
============================

Release 1.1 is commit 88e973c. It recovers power and area against release 1.0.1 (commit 51823c4)
with the same function, latency, ports, outlines and locked limits, and with the testbench, its
models and its cases as locked. At that commit ``make signoff`` ran whole, from a clean checkout into
an empty build folder: its prerequisite check, both levels from RTL to GDS, the sign-off command on
each with ``--record``, then the project's checks and the hand-off. The release runs of the sign-off
command then ran on the same checkout and build through ``make release-run-mxu_tile`` and ``make
release-run-galloon_mxu``, each comparing its figures with the record that the whole run had
written. The machine has 15 cores, 47 GB of memory and 71 GB of swap, on 8 threads for the layouts.

Against release 1.0.1 the commit changes:

- the top's RTL: 46 clock gates on the top's banks that load on few cycles, each through the
  project's gate wrapper with ``scan_en`` opening it (specification, section Clocking;
  ``top_clock_gating.rst``), after the power breakdown of release 1.0.1
  (``power_breakdown_1.0.1.rst``) and the design review's faults 15 to 18
- the top's global-route repair, whose steps after the setup table now touch only the cells of
  failing paths (``top_growth.rst``), and the top's tree, whose SRAM clock buffer hangs only on
  ungated leaves
- the tile's leakage stage after its ECO, which returns cells with 40 ps of setup slack or more to
  RVT (``tile_leakage.rst``)
- the target check's goals (idle at most 15.0 mW and full load at most 280.0 mW of the unit's
  standard cells, the top's cell area at most 10,100 um2) and the top's sign-off goals on
  ``power_mw`` (280) and ``cell_area_um2`` (10,100)
- ``make release-run-mxu_tile``, ``make release-run-galloon_mxu`` and ``make release-runs``, the
  power breakdown (``make power-breakdown``), the tile's clock tree report (``make
  mxu_tile-clock-tree``) and the port budgets check (``make check-port-budgets``)
- the pending list, now ``tb/pending`` with its locked row, and records and documents

Verdicts
--------

The whole run, ``make signoff``, 13:36 to 15:54 (about 8,280 s): ``4 passed, 0 failed``
(signoff-tile, signoff-top, check-all, handoff), after

.. code-block:: text

   prerequisites PASS: 12 commands, pytest 9.2.0, 119 GB of memory and swap (60 needed), 46 GB of room for build/ (15 needed)
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS galloon_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs on the same checkout, after the whole run had written its record:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS galloon_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run (``make release-run-mxu_tile RELEASE_OPTIONS_mxu_tile="-j 3"``) took 3,381 s
(14:01 to 14:57), beside the whole run's top layout and sign-off, and passed its record check (43
of 43) with the six survivors of release 1.0.1. Its gate logged no stop. The top's release run (``make
release-run-galloon_mxu``, twelve cores) took 3,901 s (15:42 to 16:47), beside the whole run's
project checks and hand-off for its first twelve minutes, and later beside the pictures and the
power breakdown of ``power_breakdown_1.1.rst``, and passed its record check (43 of 43):
rtl 2,514 s, drc 3,895 s (304 windows), mutants 2,304 s with the same six survivors as the whole
run. Its gate, bound to its own shell, stopped two processes and continued them, with no stop by
hand:

.. code-block:: text

   15:42:32 gate on the processes under 26343, limit 2
   15:52:55 stopped 29964 at 695316 kB available
   15:53:11 stopped 30239 at 13636 kB available
   16:05:40 continued 29964 at 36431384 kB available
   16:05:45 continued 30239 at 35062340 kB available

 The check
lines of both release runs are in ``mxu_tile_release_1.1_excerpt.txt`` and
``galloon_mxu_release_1.1_excerpt.txt``.

The record that the whole run wrote (``signoff.csv``) differs from that of release 1.0.1 in:

.. code-block:: text

   galloon_mxu,cell_area_um2       10969.8   -> 9821.54
   galloon_mxu,hold_slack_ns       0.007824  -> 0.007733
   galloon_mxu,power_mw            291.767   -> 261.868
   galloon_mxu,setup_slack_ns      0.036475  -> 0.04587
   galloon_mxu,synth_cells         33179     -> 24737
   galloon_mxu,timed_endpoints     73028     -> 73128
   galloon_mxu,wire_length_um      1.73099e6 -> 1.7051e6
   mxu_tile,hold_slack_ns          0.008267  -> 0.008151
   mxu_tile,power_mw               9.33361   -> 8.84749
   mxu_tile,setup_slack_ns         0.043113  -> 0.040979

Top's checks in the whole run
-----------------------------

The top's sign-off ran on twelve cores beside the memory gate, from 14:12 to about 15:41. Every
check ran to its end: rtl 6 of 6 at 5,106 s, drc 3 of 3 at 4,590 s (304 windows), mutants 2 of 2
at 4,712 s with six survivors (top 2, 3, 17, 23, 95 and 102), each settled in
``mutant_survivors.rst``. The tile's check left the six survivors of release 1.0.1. The gate's log,
with no stop by hand:

.. code-block:: text

   14:12:19 gate on the processes under 12314, limit 2
   14:32:19 stopped 17799
   14:32:56 stopped 17796 at 1562896 kB available
   15:24:58 continued 17796 at 9841512 kB available
   15:25:08 continued 17799 at 31319924 kB available

Project checks and hand-off
---------------------------

``make check-all`` in the whole run: 6 passed, 0 failed.

.. code-block:: text

   check-scan-shift PASS: 4 tile chains and 16 routed top chains shift, the cut chain fails, 10 s
   check-reset-x PASS: top RTL and tile netlist known after one- and two-cycle pulses, the bad copy fails, 2 s
     rtl: RESET PASS 1-cycle pulse, 64 edges watched, 3782 clock gate edges
   check-flat-timing PASS on the routed top, the missing and the thinned SPEF fail, 106 s
     flat_func_SS_setup_ps 33.9   flat_func_SS_setup_ports_ps 41.4
     flat_func_FF_hold_ps 8.4     flat_func_FF_hold_ports_ps 13.7
     flat_func_SS_setup_into_tiles_ps 146.7   flat_func_SS_setup_out_of_tiles_ps 52.8
     flat_func_FF_hold_into_tiles_ps 47.3     flat_func_FF_hold_out_of_tiles_ps 86.0
     flat_shift_SS_setup_ps 9200.6   flat_shift_FF_hold_ps 8.4
   check-targets PASS 11 figures within their limits on the routed top
     idle_ratio_pct 2.8, SLVT 3.2% tile, 1.3% top, 2.9% unit, sinks 22 and 17,
     utilization 66.5% tile and 19.1% top, power_idle_cells_mw 7.29, power_load_cells_mw 259.98,
     galloon_mxu_cell_area_um2 9821.5 (spoiled limits: TARGETS FAIL 11 of 11 figures over their limits)
   check-tile-views PASS: the views of build/mxu_tile agree with the tile at SS TT FF, the spoiled view fails, 39 s
   check-sticky PASS: bit 30 proved without effect, bit 20 changes a result, 103 s

``make handoff``: ``PASS hand-off: 24 views, 8 constraint files load cleanly, model tests pass``.
The hand-off SDC count their port delays from the mean clock arrivals of the release layouts: tile
197.8 ps at SS and 116.6 ps at FF, top 551.1 ps at SS and 344.3 ps at FF.

``make check-port-budgets`` on the release build after the whole run (62 s) gave the table of the
integration notes (section Port budgets): the hand-off SDC read 38.5 ps more slack on the top's
inputs at SS and 22.4 ps at FF, because the project's input delays start at a reference register's
late or early clock pin and the timer gives input paths no reconvergence credit for the tree that
the reference register shares with the capture register.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile 1.0.1
     - top 1.1
     - top 1.0.1
   * - setup at SS (sign-off)
     - +41.0 ps
     - +43.1 ps
     - +45.9 ps
     - +36.5 ps
   * - hold at FF (sign-off)
     - +8.2 ps
     - +8.3 ps
     - +7.7 ps
     - +7.8 ps
   * - IR drop on VDD
     - 0.44% (2.76 mV)
     - 0.45% (2.84 mV)
     - 1.35% (8.49 mV)
     - 1.44% (9.10 mV)
   * - power, sustained workload at SS
     - 8.85 mW
     - 9.33 mW
     - 261.9 mW
     - 291.8 mW
   * - cell area (sign-off)
     - 3,224.4 um2
     - 3,224.4 um2
     - 9,821.5 um2
     - 10,969.8 um2
   * - cells in the final netlist
     - 20,604
     - 20,604
     - 63,943
     - 75,844
   * - flow's final report: WNS, hold SS, hold FF
     - +61.6, +32.2, +9.3 ps
     - +62.7, +27.0, +9.1 ps
     - +46.7, +24.6, +8.4 ps
     - +37.1, n/a, +8.3 ps

Every timing figure is TNS 0. Release 1.0's top had 64,209 cells and 10,099.3 um2.

Standard-cell power of the whole unit at SS from the routed netlists, with the bench's idle and
workload windows (``make check-targets`` in the whole run): idle 7.29 mW (release 1.0.1: 28.61),
full load 259.98 mW (291.43), ratio 2.8% (9.8%).

``make power-breakdown`` on the release build splits both figures by group and unit
(``power_breakdown_1.1.rst``, lines B1 to B89 as in release 1.0.1's). The clock trees:

.. list-table::
   :header-rows: 1

   * - tree
     - idle 1.1
     - idle 1.0.1
     - load 1.1
     - load 1.0.1
     - insertion at SS, 1.1 (late, registers)
   * - top (B21, B36)
     - 2.93 mW
     - 10.64 mW
     - 7.29 mW
     - 10.66 mW
     - 556.9 to 648.6 ps (mean 588.0); FF 344.0 to 408.3 ps
   * - one tile (B46, B52)
     - 0.013 mW
     - 0.013 mW
     - 1.759 mW
     - 1.772 mW
     - 165.6 to 226.6 ps; FF 103.0 to 127.9 ps (view)

What was not run
----------------

- The release runs check the same build again. No second layout of either level was made from the
  release commit.
- The tile's clock tree is release 1.0.1's. The larger clock gates of ``tile_clock_tree.rst``,
  made again on this tile, left sign-off setup at +27.6 ps, below the tile's 30 ps margin, and are
  not in the release.
