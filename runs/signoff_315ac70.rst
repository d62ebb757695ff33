Closing run of make signoff, commit 315ac70
===========================================

``make signoff`` ran from a clean checkout of commit 315ac70: both levels from RTL to GDS, the
sign-off command on each with ``--record``, then the project's checks and the hand-off. The top's
checks ran two at a time (``-j 2``). The machine had 47 GB of memory and 47 GB of swap, which the
top's rtl and mutant checks reached into (about 30 GB of swap at the most); no process was stopped.

The tile signed off:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top passed every check that ended in the run. Its DRC check cuts the top into 304 windows and
ran them two at a time, about three minutes each, so about 2 h 30 min into the top's checks it had
done 95 of them, and the mutant check was in its survivor proofs. The run had to stop there, so it
gave no verdict for the top and did not reach ``check-all`` or the hand-off.

.. code-block:: text

   PASS  lock, size, structure, design, crossings, placement, lvs, grid, parasitics, electrical,
         slack, corners, equiv, rtl, power, ir, routing, bench, macros, coverage, exceptions,
         clocks, constrained, sdc, gatesim
   N/A   rebuilt, frozen, antenna
   not ended: drc, mutants; not started: levels, goals, faults

   setup/func/SS +37.8 ps; hold/func/FF +8.0 ps
   ir VDD 1.43% (8.99 mV), VSS 1.19% (7.49 mV)
   rtl 6 of 6 items passed

Checks on the same layout outside that run
------------------------------------------

Every one of these ran on the checkout and build folder of the run above, while its sign-off of the
top went on beside them.

- ``signoff run signoff/galloon_mxu.toml -j 12 --only drc,levels,goals,faults``, 45 minutes with
  twelve DRC windows at a time: drc and levels passed (``PASS drc 3 of 3 items passed``); goals
  stopped with an error, because the figures it judges come from the bench and size checks, which
  that run left out.
- ``make check-all``: 5 passed, 0 failed.

.. code-block:: text

   check-scan-shift PASS: 4 tile chains and 16 routed top chains shift, the cut chain fails
   check-reset-x PASS: top RTL and tile netlist known after one- and two-cycle pulses, the bad copy fails
   check-flat-timing PASS on the routed top, the missing and the thinned SPEF fail
     flat_func_SS_setup_ps 37.8   flat_func_SS_setup_ports_ps 32.2
     flat_func_FF_hold_ps 8.7     flat_func_FF_hold_ports_ps 13.6
     flat_func_SS_setup_out_of_tiles_ps 50.3   flat_func_SS_setup_into_tiles_ps 143.9
     flat_func_FF_hold_out_of_tiles_ps 77.4    flat_func_FF_hold_into_tiles_ps 44.3
   check-targets PASS 8 figures within their limits on the routed top
     idle_ratio_pct 9.8, SLVT 3.5% tile, 1.9% top, 3.2% unit, sinks 22 and 17,
     utilization 66.5% tile and 19.6% top
   check-tile-views PASS: the views of build/mxu_tile agree with the tile at SS TT FF, the spoiled view fails

- ``signoff run signoff/mxu_tile.toml --release``, after the tile's record was written:
  ``SIGNOFF PASS mxu_tile: 28 passed``.
- The top's mutant check, in a run of ``.ci/run`` at commit 43d8ebf (the same RTL, bench and sign-off
  configuration), passed with three survivors.
- ``make handoff`` on a build of commit 554e0b6, whose layouts match those of this run in every
  figure above, passed its check and failed its spoiled copy.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS (sign-off)
     - +43.1 ps
     - +37.8 ps
   * - hold at FF (sign-off)
     - +8.3 ps
     - +8.0 ps
   * - IR drop
     - 0.45% (2.84 mV)
     - 1.43% (8.99 mV)
   * - clock arrival at the registers, SS
     - 166.0 to 226.9 ps
     - 651.5 to 712.7 ps
   * - clock arrival at the registers, FF
     - 103.3 to 127.9 ps (view)
     - 396.5 to 439.0 ps
   * - latest tile register against the top's mean, SS and FF
     - n/a
     - +23.4 and +13.3 ps
   * - cells after synthesis, in the final netlist
     - 16,229, 20,604
     - 33,204, 64,209

The tile's figures in ``runs/signoff.csv`` are those of the run at commit 1e8987d, apart from the
bench's count of vector results (1,536 against 1,472, from the case added for the reversed set
switch). The top's figures were not recorded, because its run did not end.

Next run
--------

At two checks at a time the top's DRC check alone needs about 7 h (304 windows of about three
minutes, two at a time), which no session leaves room for. The next whole run needs more slots for
the top, which the swap on the machine now allows for memory, or DRC's windows side by side.
