Whole run of make signoff, commit 24f806d
=========================================

``make signoff`` ran from a clean checkout of commit 24f806d into an empty build folder: both levels
from RTL to GDS, the sign-off command on each with ``--record``, then the project's checks and the
hand-off. The top's checks ran on twelve cores beside ``flow/memory_gate.sh`` (two large processes
at a time, a second only with 25 GB free), with patience 12 in the top's configuration. The machine
has 15 cores, 47 GB of memory and 71 GB of swap.

The layouts of both levels are the same, byte for byte, as those of the closing run of commit
315ac70 (equal checksums of ``final.def`` at both levels), since no input of the flow changed and
the flow repeats exactly at eight threads. The figures below are therefore those of that run's
records, now measured again in one whole run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS galloon_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` ended with ``4 passed, 0 failed`` (signoff-tile, signoff-top, check-all, handoff)
after 2 h 10 min, 96 minutes of it in the top's checks. Every check of the top ran to its end: rtl 6 of 6 at 4,599 s, drc 3 of 3 at 4,804 s
(304 windows), mutants 2 of 2 at 5,756 s with three survivors and their proofs finished, levels
and goals at the end. ``runs/galloon_mxu_signoff_excerpt.txt``
holds the top's check lines and its main figures from ``report.json``. Both levels wrote their
figures to ``runs/signoff.csv`` (``--record``).

The tile's release run on the same checkout, after its record was written:
``SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
faults``. The top's release run was not run.

The memory gate's log (``build/signoff/memory_gate_top.log``):

.. code-block:: text

   20:26:40 stopped 9786      (the mutant check's proof process)
   20:26:45 stopped 9805      (its spread process)
   21:03:29 continued 9786    (the rtl check's read_verilog reader had ended)
   21:03:39 continued 9805
   21:39:17 continued 9805

At 21:16 the two mutant processes had grown to 26 GB each beside the sign-off command's own process
(15 to 23 GB in those minutes), and both swapped at about 20% of a core. Process 9805 was stopped by
hand then, and the gate continued it at 21:39 once 9786 had ended. The gate does not yet count the
sign-off command's own memory; that is open.

Project checks and hand-off
---------------------------

``make check-all`` in the same run: 5 passed, 0 failed.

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
     utilization 66.5% tile and 19.6% top
   check-tile-views PASS: the views of build/mxu_tile agree with the tile at SS TT FF, the spoiled view fails

``make handoff`` in the same run: ``PASS hand-off: 24 views, 8 constraint files load cleanly, model
tests pass``, and its spoiled copy failed on all five kinds of fault (``FAIL hand-off: 5 faults``).

Figures
-------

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

Every timing figure is TNS 0. The flat timing, clock arrivals and targets equal those of the closing
run of commit 315ac70 (``signoff_315ac70.rst``), on the same layouts.

Runs before it
--------------

Two whole runs before it, from clean checkouts, did not give the top a verdict. In both the tile
signed off again with the same figures (``SIGNOFF PASS mxu_tile: 27 passed``), and its release run
passed (``SIGNOFF PASS mxu_tile: 28 passed``).

Commit 64904e6, the top's checks on eight cores. The rtl check's two readers (about 25 and 46 GB at
their peaks) and the mutant check's two processes (about 24 and 26 GB) started within two minutes of
each other. With about 85 GB asked of 47 GB of memory, the machine spent most of its time swapping
(2% user time, 150 MB/s in and out of swap), and DRC had done 7 of its 304 windows after 50 minutes.
Two of the four were stopped by hand 50 minutes in to let the others finish, too late for the rtl
check:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 4005 s
           error run: read_verilog: yosys had not finished after 60 minutes ...; read_slang: yosys had
           not finished after 60 minutes ...
   PASS  mutants      2 of 2 items passed, 4598 s
           note: survivors were not tried for equivalence: yosys had not finished after 60 minutes ...

The run was stopped once the rtl check had failed. Fix: flow/memory_gate.sh, started by the top's
sign-off step, holds the large processes to two at a time; twelve cores for the top (commit fffee85).

Commit fffee85, twelve cores with the gate at two. The gate stopped the mutant check's two processes
while the rtl check's readers ran. The read_verilog reader grew to 46 GB (43 GB resident) and was
still running 42 minutes in; the closing run of commit 315ac70 had also taken 42 minutes for it. The
mutant check's processes had then waited 40 of their 60 minutes, so the run was stopped 50 minutes
into the top's checks, after 23 of them had passed. Fix: the gate lets a second large process run
only while 25 GB of memory is free, and the top's configuration sets patience 12, which multiplies
every tool's time-out by twelve (commit 24f806d).
