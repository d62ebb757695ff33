Hand-off views of layout 6e7a448
================================

``make handoff`` ran on the layouts of both levels built at commit 6e7a448, whose top was placed
against the tile views written on the tile's extracted parasitics (commit a07115c). It wrote the
netlists with supply pins and the hand-off SDC of each level from its final database, gathered every
view in ``build/handoff`` and passed its own check:

.. code-block:: text

   handoff_sdc: build/galloon_mxu/handoff/galloon_mxu_func_SS.sdc, 16 port delays against 505.9 ps
   handoff_sdc: build/galloon_mxu/handoff/galloon_mxu_func_FF.sdc, 16 port delays against 307.4 ps
   handoff_sdc: build/mxu_tile/handoff/mxu_tile_func_SS.sdc, 8 port delays against 198.0 ps
   PASS hand-off: 24 views, 8 constraint files load cleanly, model tests pass

The spoiled copy of the folder failed on every fault that was put into it:

.. code-block:: text

   FAIL mxu_tile/mxu_tile.lef is missing
   FAIL galloon_mxu/galloon_mxu.spef is empty
   FAIL galloon_mxu/galloon_mxu_func_SS.sdc names the sign-off installation or its helper
   FAIL mxu_tile/mxu_tile_shift_FF.sdc does not load cleanly (exit 1): read_sdc stopped: Error:
        mxu_tile_shift_FF.sdc, 36 invalid command name "set_max_skew"
   FAIL galloon_mxu/galloon_mxu_shift_FF.sdc does not load cleanly (exit 1): read_sdc stopped: Error:
        galloon_mxu_shift_FF.sdc, 1 couldn't read file "constraints/port_budgets.tcl": no such file or directory
   FAIL hand-off: 5 faults

Stale databases
---------------

The layouts first taken for this run carried stamps of the stage scripts before commits a8f697f and
6e7a448 (the tile's functional SDC, ``flow/common/detail_route.tcl`` and
``flow/galloon_mxu/eco.tcl``), and tile views written before a07115c. Make therefore wanted to redo
both levels from synthesis. The change in those scripts is a comment and the move of two router
commands behind hooks, but the tile views had really changed, so the top was stale. The layouts were
rebuilt at 6e7a448, every stamp then matched, and only the TT view of the tile and the top's LEF were
left to build.

Plain port budgets
------------------

Each hand-off SDC gives the port budgets as delays against the edge at ``clk``, offset by the mean
clock arrival that the project's constraints count from. On the same layouts in ``func`` the plain
delays read more slack than the project's constraints, because these count from a register on the
macro's own tree and the timer credits the clock path that it shares with the port register:

.. list-table::
   :header-rows: 1

   * - worst port slack, ``func``
     - top, SS
     - top, FF
     - tile, SS
     - tile, FF
   * - inputs, setup, project's SDC / hand-off SDC
     - 55.4 / 87.0 ps
     - 210.4 / 229.7 ps
     - 130.2 / 146.9 ps
     - 286.6 / 295.8 ps
   * - inputs, hold
     - 38.6 / 70.8 ps
     - 10.4 / 29.6 ps
     - 32.6 / 49.2 ps
     - 8.3 / 17.5 ps
   * - outputs, setup
     - 97.3 / 95.9 ps
     - 222.1 / 230.8 ps
     - 129.8 / 136.4 ps
     - 243.2 / 247.2 ps
   * - outputs, hold
     - 62.3 / 77.0 ps
     - 30.0 / 32.4 ps
     - 84.2 / 90.9 ps
     - 36.8 / 40.8 ps

The integration notes state the gap. The comparison ran in the router on the final databases with
their SPEF, and is not part of ``make handoff``.

Flat timing
-----------

``make check-flat-timing`` on the same layouts passed in both modes (116 s):

.. code-block:: text

   FIGURE flat_func_SS_setup_ps 2.9
   FIGURE flat_func_SS_setup_ports_ps 24.1
   FIGURE flat_func_FF_hold_ps 8.9
   FIGURE flat_func_FF_hold_ports_ps 11.7
   FLAT TIMING PASS func mode, clocks propagated
   FLAT TIMING PASS shift mode, clocks propagated

.. list-table::
   :header-rows: 1

   * - flat timing
     - top of bc6eb7a, earlier tile views
     - layout 6e7a448
   * - setup at SS, between registers
     - -106.7 ps, 835 endpoints
     - +2.9 ps
   * - hold at FF, between registers
     - +8.2 ps
     - +8.9 ps
   * - hold at FF, port paths
     - +4.8 ps
     - +11.7 ps

Not checked
-----------

- No sign-off run has judged the top of layout 6e7a448, so its IR drop, power and sign-off slack in
  the integration notes are still those of the top of bc6eb7a.
- The tile's Liberty views have no scan arcs, so a top timed by them in ``shift`` leaves the tile scan
  pins unconstrained. OpenSTA's ``check_setup`` counted 3,136 such endpoints with the top's shift SDC
  at SS. Only flat timing covers shift through the tiles.
- The hand-off SDC is checked for loading only. Its timing was compared with the project's in
  ``func`` alone, by the table above.
