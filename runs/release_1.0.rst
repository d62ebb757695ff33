Release 1.0: commit 33d6be9
===========================

Release 1.0 is commit 33d6be9. At that commit ``make signoff`` ran whole, from a clean checkout into
an empty build folder: both levels from RTL to GDS, the sign-off command on each with ``--record``,
then the project's checks and the hand-off. The release runs of the sign-off command
(``signoff run signoff/LEVEL.toml --release``) then ran on the same checkout and build, each
comparing its figures with the record that the whole run had written. The machine has 15 cores,
47 GB of memory and 71 GB of swap.

Against the run of commit 24f806d (``signoff_24f806d.rst``), commit 33d6be9 changes only the
memory gate beside the top's checks (``flow/memory_gate.sh``: it now also stops the newer of two
large processes once under 2 GB has stayed free for 15 s) and records and documents. The layouts of
both levels are the same, byte for byte, as those of that run (equal checksums of ``final.def`` at
both levels), and the 141 text reports of the levels' stages and of the project's checks are equal
file by file but for the run times in three of them. The whole run wrote the same record: after it,
``runs/signoff.csv`` was unchanged against the committed file.

Verdicts
--------

The whole run, ``make signoff``, 23:09 to 01:10 (2 h 01 min): ``4 passed, 0 failed``
(signoff-tile, signoff-top, check-all, handoff).

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS galloon_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs on the same checkout, after the whole run had written its record:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS galloon_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 47 minutes on three cores at low priority, beside the top's layout and
checks. The top's release run took 85 minutes (01:01 to 02:26) on twelve
cores beside a memory gate of its own; the whole run's check-all and hand-off ran beside it for its
first nine minutes. Its record check compared 43 figures with the record and passed (``PASS  record
43 of 43 items passed``), its rtl check took 3,506 s, drc 3,954 s and mutants 5,007 s, with the same
three survivors. The check lines of both release runs are in
``mxu_tile_release_excerpt.txt`` and ``galloon_mxu_release_excerpt.txt``; the whole run's check
lines for the top are in ``galloon_mxu_signoff_excerpt.txt`` (of the run of 24f806d, with the same
results; the times of this run are below).

Top's checks in the whole run
-----------------------------

The top's checks ran on twelve cores beside the memory gate, from 23:41 to 01:01 (81 minutes,
against 96 in the run of 24f806d). Every check ran to its end: rtl 6 of 6 at 3,543 s, drc 3 of 3 at
4,313 s (304 windows), mutants 2 of 2 at 4,821 s with three survivors and their proofs finished:

.. code-block:: text

   survivor 23 (all): rtl/mxu_accumulator.v:104: '!rst_n' stuck at 0 in 'sum_valid | !rst_n', in the logic of u_tile_1.u_accumulator.u_gate_11.enable
   survivor 94 (control): rtl/mxu_sequencer.v:408: '!rst_n' stuck at 1 in '!rst_n || !row_rst_n[row_index]', in the logic of u_sequencer.tile_enable
   survivor 102 (control): rtl/mxu_accumulator.v:70: u_tile_3.u_accumulator.shift_16 stuck at 0

The survivors are those of the run of 24f806d, and the README's weaknesses say why each stands.

The memory gate's log of the whole run (``build/signoff/memory_gate_top.log``); the gate alone held
the large processes, none was stopped by hand:

.. code-block:: text

   23:47:25 stopped 910 at 878028 kB available       (the rtl check's read_verilog reader)
   23:52:37 stopped 2278 at 73044 kB available       (the mutant check's proof process)
   23:53:14 stopped 2304 at 867480 kB available      (its spread process)
   23:57:16 continued 910 at 25187644 kB available
   00:23:34 continued 2278 at 10330936 kB available
   00:23:39 continued 2304 at 25259096 kB available
   00:27:01 stopped 2304 at 144136 kB available
   00:42:27 continued 2304 at 16034472 kB available

The first three stops came from the new rule (under 2 GB free while two ran). While the rtl reader
ran alone it grew to 42 GB of resident memory; swap in use reached 36 GB (read by hand at 00:15 and
00:41) and swapped in at under 10 MB/s, where the run of 24f806d had swapped two proofs at about 20%
of a core each.

The memory gate's log of the top's release run (``build/signoff/memory_gate_top_release.log``),
again with no stop by hand:

.. code-block:: text

   01:07:42 stopped 9855 at 1300232 kB available     (the rtl check's read_verilog reader)
   01:08:23 stopped 10791                            (the mutant check's proof process, a third large one)
   01:08:23 stopped 10757 at 99512 kB available      (its spread process)
   01:13:04 continued 9855 at 12074964 kB available
   01:43:48 continued 10757 at 12439936 kB available
   01:43:53 continued 10791 at 32151424 kB available
   01:48:05 stopped 10791 at 550164 kB available
   02:03:25 continued 10791 at 26436932 kB available

Project checks and hand-off
---------------------------

``make check-all`` in the whole run: 5 passed, 0 failed.

.. code-block:: text

   check-scan-shift PASS: 4 tile chains and 16 routed top chains shift, the cut chain fails
   check-reset-x PASS: top RTL and tile netlist known after one- and two-cycle pulses, the bad copy fails
   check-flat-timing PASS on the routed top, the missing and the thinned SPEF fail
     flat_func_SS_setup_ps 37.8   flat_func_SS_setup_ports_ps 32.2
     flat_func_FF_hold_ps 8.7     flat_func_FF_hold_ports_ps 13.6
     flat_func_SS_setup_into_tiles_ps 143.9   flat_func_SS_setup_out_of_tiles_ps 50.3
     flat_func_FF_hold_into_tiles_ps 44.3     flat_func_FF_hold_out_of_tiles_ps 77.4
     flat_shift_SS_setup_ps 9204.5   flat_shift_FF_hold_ps 8.7
   check-targets PASS 8 figures within their limits on the routed top
     idle_ratio_pct 9.8, SLVT 3.5% tile, 1.9% top, 3.2% unit, sinks 22 and 17,
     utilization 66.5% tile and 19.6% top (spoiled limits: TARGETS FAIL 8 of 8)
   check-tile-views PASS: the views of build/mxu_tile agree with the tile at SS TT FF, the spoiled view fails

``make handoff`` in the whole run: ``PASS hand-off: 24 views, 8 constraint files load cleanly,
model tests pass``; its spoiled copy gave ``FAIL hand-off: 5 faults``. The hand-off SDC count their
port delays against the mean clock arrivals of the release layouts: tile 198.0 ps at SS and 116.8 ps
at FF, top 636.2 ps at SS and 387.4 ps at FF.

Figures
-------

The figures are those of the run of 24f806d, on the same layouts, and the release runs compared
each recorded one with this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS / FF (sign-off)
     - +43.1 / +250.5 ps
     - +37.8 / +176.4 ps
   * - hold at FF / SS (sign-off)
     - +8.3 / +26.5 ps
     - +8.0 / +28.9 ps
   * - shift mode, setup at SS / hold at FF
     - +7,589.3 / +8.3 ps
     - +7,575.0 / +8.0 ps
   * - clock slew at TT, clock skew, port skew
     - 41.9 ps
     - 34.9 ps, 59.6 ps, 14.0 ps
   * - IR drop
     - 0.45% (2.84 mV)
     - 1.43% (8.99 mV)
   * - power, sustained workload at SS
     - 9.33 mW
     - 289.08 mW (222.95 mW of it in the nine SRAMs and the sixteen tiles)
   * - cells after synthesis (sign-off's count), placed
     - 16,229, 20,604
     - 33,179, 64,209 (292,762 with the 16 tiles)

Every timing figure is TNS 0.
