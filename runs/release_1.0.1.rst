Release 1.0.1: commit 51823c4
=============================

Release 1.0.1 is commit 51823c4, a maintenance release of release 1.0 (commit 33d6be9) with the same
RTL, outlines, limits and targets. At that commit ``make signoff`` ran whole, from a clean checkout
into an empty build folder: its prerequisite check, both levels from RTL to GDS, the sign-off
command on each with ``--record``, then the project's checks and the hand-off. The release runs of
the sign-off command (``signoff run signoff/LEVEL.toml --release``) then ran on the same checkout and
build, each comparing its figures with the record that the whole run had written. The machine has
15 cores, 47 GB of memory and 71 GB of swap.

Against release 1.0 the commit changes:

- the tile's views, which now carry the setup and hold arcs of ``scan_en``, and ``make
  check-tile-views``, which compares the scan arcs in ``shift`` and ``scan_en`` with the enable
  free (``tile_scan_views.rst``)
- one vectors case, ``edge_cancellation``, which catches tile mutant 23, and ``make check-sticky``,
  the proof for tile mutant 17, now part of ``make check-all`` (``mutant_survivors.rst``)
- the memory gate, which acts only on the processes of its own sign-off run
  (``memory_gate_scope.rst``), and the prerequisite check at the start of ``make signoff``
  (``prerequisites.rst``)
- records and documents

The tile's layout is that of release 1.0, byte for byte (equal checksums of ``final.def``). The top
was laid out again, because every stage of its flow reads the tile's views.

Verdicts
--------

The whole run, ``make signoff``, 06:57 to 09:05 (7,658 s): ``4 passed, 0 failed`` (signoff-tile,
signoff-top, check-all, handoff), after

.. code-block:: text

   prerequisites PASS: 12 commands, pytest 9.2.0, 119 GB of memory and swap (60 needed), 28 GB of room for build/ (15 needed)
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS galloon_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs on the same checkout, after the whole run had written its record:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS galloon_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 2,801 s (07:18 to 08:05) on three cores at low priority, beside the
whole run's top layout and checks, and passed its record check (43 of 43). The top's release run took 4,976 s (09:23 to 10:47) on twelve cores beside a memory gate of
its own, which it gave the PID of its shell. It started once a clean CI run had ended, so it had the
machine to itself. Its record check compared 43 figures with the record and passed (``PASS  record
43 of 43 items passed``), its rtl check took 3,637 s, drc 3,881 s and mutants 4,860 s, with the same three
survivors. The check lines of both release runs are in ``mxu_tile_release_1.0.1_excerpt.txt`` and
``galloon_mxu_release_1.0.1_excerpt.txt``.

The record that the whole run wrote differs from that of release 1.0 in the top's figures of the
new layout and in the vectors count of the bench, which the new case raised from 1,536 to 1,616
results at both levels:

.. code-block:: text

   galloon_mxu,cell_area_um2       10099.3   -> 10969.8
   galloon_mxu,hold_slack_ns       0.007978  -> 0.007824
   galloon_mxu,power_mw            289.084   -> 291.767
   galloon_mxu,setup_slack_ns      0.037831  -> 0.036475
   galloon_mxu,wire_length_um      1.71036e6 -> 1.73099e6
   LEVEL,bench_vector_results      1536      -> 1616

Top's checks in the whole run
-----------------------------

The top's checks ran on twelve cores beside the memory gate, from 07:26 to 08:53 (87 minutes). Every
check ran to its end: rtl 6 of 6 at 3,545 s, drc 3 of 3 at 4,059 s (304 windows), mutants 2 of 2
at 5,189 s with the three survivors of release 1.0 (top 23, 94 and 102), each settled in
``mutant_survivors.rst``. The tile's check left six survivors, tile 23 now being caught.

The gate's log (``build/signoff/memory_gate_top.log``), with no stop by hand. Its first line shows it
bound to the recipe's shell:

.. code-block:: text

   07:26:21 gate on the processes under 30928, limit 2
   07:31:35 stopped 32487 at 101092 kB available
   07:34:04 stopped 1523 at 730780 kB available
   07:35:35 stopped 1868 at 710904 kB available
   07:38:11 continued 32487 at 23771284 kB available
   08:12:26 continued 1523 at 24264000 kB available
   08:12:31 continued 1868 at 37765812 kB available
   08:16:27 stopped 1868 at 549600 kB available
   08:29:29 continued 1868 at 26598396 kB available

The tile's release run ran beside these checks and was not touched by the gate. The gate of the
top's release run logged five stops and five continues, again with no stop by hand:

.. code-block:: text

   09:23:49 gate on the processes under 14114, limit 2
   09:29:53 stopped 17372 at 51920 kB available
   09:31:07 stopped 19021
   09:31:17 stopped 19019 at 349352 kB available
   09:38:06 continued 17372 at 14674232 kB available
   09:38:11 continued 19019 at 25172536 kB available
   09:43:30 stopped 19019 at 920628 kB available
   10:09:23 continued 19019 at 20941768 kB available
   10:09:28 continued 19021 at 42711808 kB available
   10:13:50 stopped 19021 at 264836 kB available
   10:25:16 continued 19021 at 23186564 kB available

Project checks and hand-off
---------------------------

``make check-all`` in the whole run: 6 passed, 0 failed.

.. code-block:: text

   check-scan-shift PASS: 4 tile chains and 16 routed top chains shift, the cut chain fails
   check-reset-x PASS: top RTL and tile netlist known after one- and two-cycle pulses, the bad copy fails
   check-flat-timing PASS on the routed top, the missing and the thinned SPEF fail
     flat_func_SS_setup_ps 37.8   flat_func_SS_setup_ports_ps 31.8
     flat_func_FF_hold_ps 8.3     flat_func_FF_hold_ports_ps 10.6
     flat_func_SS_setup_into_tiles_ps 121.9   flat_func_SS_setup_out_of_tiles_ps 53.7
     flat_func_FF_hold_into_tiles_ps 43.2     flat_func_FF_hold_out_of_tiles_ps 78.3
     flat_shift_SS_setup_ps 9204.5   flat_shift_FF_hold_ps 8.3
   check-targets: 8 figures within their limits on the routed top
     idle_ratio_pct 9.8 (28.61 of 291.43 mW), SLVT 3.5% tile, 7.7% top, 4.3% unit, sinks 22 and 17,
     utilization 66.5% tile and 21.3% top (spoiled limits: TARGETS FAIL 8 of 8)
   check-tile-views PASS: the views of build/mxu_tile agree with the tile at SS TT FF, the spoiled view fails
   check-sticky PASS: bit 30 proved without effect, bit 20 changes a result

The largest difference that ``check-tile-views`` found between a view and the tile's own timing was
0.5 ps, on the earliest clock to output at SS (``FIGURE tile_views_SS_output_min_ps -0.5
res_out[202] rise`` in ``build/checks/tile_views/agreement.txt``).

``make handoff``: ``PASS hand-off: 24 views, 8 constraint files load cleanly, model tests pass``.
The hand-off SDC count their port delays against the mean clock arrivals of the release layouts:
tile 198.0 ps at SS and 116.8 ps at FF, as in release 1.0, top 629.2 ps at SS and 382.5 ps at FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top, release 1.0.1
     - top, release 1.0
   * - setup at SS (sign-off)
     - +43.1 ps
     - +36.5 ps
     - +37.8 ps
   * - hold at FF (sign-off)
     - +8.3 ps
     - +7.8 ps
     - +8.0 ps
   * - ``shift`` at the tile scan pins, setup at SS / hold at FF
     - n/a
     - +9,371.8 / +41.3 ps
     - +9,449.6 / +40.8 ps
   * - clock slew at TT, port skew at SS
     - 41.9 ps
     - 34.3 ps, 23.1 ps
     - 34.9 ps, 14.0 ps
   * - IR drop
     - 0.45% (2.84 mV)
     - 1.44% (9.10 mV)
     - 1.43% (8.99 mV)
   * - power, sustained workload at SS
     - 9.33 mW
     - 291.8 mW
     - 289.1 mW
   * - cell area (sign-off)
     - 3,224.4 um2
     - 10,969.8 um2
     - 10,099.3 um2
   * - cells in the final netlist
     - 20,604
     - 75,844
     - 64,209

Every timing figure is TNS 0.

The tile's stages still read late data at the router's default share, 6% faster than the tables,
so the flow's final report of the tile reads more setup slack than sign-off. The tile's setup margin
of 30 ps on extracted wires covers the difference. From ``build/mxu_tile/reports/final_summary.txt``:

.. code-block:: text

   wns_ps 62.7                  (sign-off: +43.1 ps)
   insertion_min_ps 166.0
   insertion_max_ps 226.9

The top's stages read late data by the tables (``top_result_path.rst``).

What grew in the top
--------------------

The top has 11,635 more cells than in release 1.0. Counted by the names that the flow gives them,
11,910 are slew buffers at loads (1,456 in release 1.0), 4,572 hold buffers (3,771) and 15,827
rebuffered cells of timing repair (15,532). About half of the slew buffers drive a single scan-enable pin of a top
flop. SLVT cells rose from 1,215 to 5,812. The growth comes from the global-route stage: its timing
repair ended its steps with one endpoint (``u_tile_7/rst_n``) short of its margin, and the last
pass, which sizes all cells together, then inserted 12,395 buffers and resized 12,019 cells:

.. code-block:: text

      31c |     192 |    3291 |      552 |      0 |   127 |    +0.0% |    5.872 |       -0.8 |      1 | u_tile_7/rst_n
    final |     192 |   12019 |    12395 |      0 |   128 |    +0.9% |   19.885 |        0.0 |      0 | u_weight_loader.tail_beats\[2\]$_SDFFE_PP0P_/D

We did not find why that pass went so far on this placement, and we did not make the layout
again. Every check and target passes on it. The README lists it as a weakness.

What was not run
----------------

- The release runs check the same build again. No second layout of either level was made from the
  release commit.
- The comparison of the hand-off SDC with sign-off's constraints (integration notes, Port budgets)
  was not repeated on this layout.
