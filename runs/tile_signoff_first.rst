First whole sign-off of the tile
================================

The first routed tile (back end of commit 33139a9: BUFx12 tree, repair at SS and FF after the
constraints are read again, global route on M2 to M5, detailed route, fill) reached +23 ps setup at
SS and +6 ps hold at FF in the flow's own timing, with no router violations. The whole sign-off
run on it (``signoff run signoff/mxu_tile.toml``, RTL of commit 6a8d667 with later testbench and
constraint commits) gave SIGNOFF FAIL on five checks:

.. code-block:: text

   bench    dut: mxu_tile must stand as galloon_mxu_tb.dut.u_tile_0; found:
            galloon_mxu_tb.dut.tiles[0].u_tile, ... and 11 more
   gatesim  synth/test=formats: fails from seed1, ones: galloon_mxu.v:427:
            Assertion failed in galloon_mxu_tb.dut.load_checks[0]
   power    the workload test=workload fails on the final netlist: it is not in the bench
   ir       (same as power)
   record   runs/signoff.csv has no row for mxu_tile

Every other check passed, slack, DRC and LVS among them.

Causes and fixes:

- The tiles were instances of a generate loop. They are now named instances ``u_tile_0`` to
  ``u_tile_15`` (commit 181394c).
- The top's RTL assertions judged registers before reset had reached them, and the gate-level run
  of the tile keeps the top as RTL and starts it from random and all-ones states. Each check is now
  armed by its module's first reset (commit 406c682). The testbench passes from random and all-ones
  starts with assertions on.
- The design descriptions listed only one bench run. They list all eleven now (commit bd4ad6c).
- The record needs a run with ``--record``, which is made on the final layout.

The whole run took about 25 minutes at 8 threads. Mutants took 23 minutes of it, and the slowest
single check after them was DRC.
