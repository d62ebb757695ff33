Scan arcs in the tile's views
=============================

The tile's Liberty views of release 1.0 were written from the functional constraints, in which
``scan_en`` is held at 0. The integration notes said that they therefore had no scan arcs. Reading
the views showed that this was wrong for the scan chains. The scan flop's check at its scan input
and the last flop's output do not depend on the enable, so every view already had setup and hold
arcs at ``scan_in[3:0]`` and clock to output arcs at ``scan_out[3:0]``. Only ``scan_en`` had none,
just its capacitance:

.. code-block:: text

   pin("scan_in[0]") {            (mxu_tile_SS.lib, release 1.0)
     timing() { related_pin : "clk"; timing_type : hold_rising;  ... values("120.67,118.86,...
     timing() { related_pin : "clk"; timing_type : setup_rising; ... values("-62.93,-60.93,...
   pin("scan_en") {
     direction : input; capacitance : 0.7468; ... max_transition : 319.85294; }

The top's sign-off in ``shift`` did time the tile scan pins through these arcs. In its release run
there were 64 endpoints at the tiles' ``scan_in`` pins and 64 paths from the tiles' ``scan_out``
pins (``timing/shift/CORNER/sta.tsv``):

.. code-block:: text

   SS max into tile scan pins: 64 endpoints, worst 9449.6 ps at u_tile_3/scan_in[3]
   FF min into tile scan pins: 64 endpoints, worst 40.8 ps at u_tile_7/scan_in[0]
   SS max from tile scan_out: 64 paths, worst 7746.2 ps at scan_out[9] from u_tile_8/scan_out[1]
   FF min from tile scan_out: 64 paths, worst 41.5 ps at u_tile_8/scan_in[0] from u_tile_9/scan_out[0]

Fix
---

- ``flow/common/abstract.tcl`` now drops the ``scan_en`` case analysis from the model constraints,
  as it already dropped the driving cells. Each view then has setup and hold arcs at ``scan_en``
  as well. Every other pin of the new views has the same tables as in release 1.0, number for number,
  at SS, TT and FF (1,063 of 1,064 pins compared, with the table templates matched by their indices).
  The functional arcs did not move.
- ``make check-tile-views`` times each step in three modes: ``func`` with ``scan_en`` at 0 on every
  port, as before, ``shift`` with ``scan_en`` at 1 on the scan ports, and ``free`` for the arcs of
  ``scan_en`` itself. Both modes' constraints must give the same derates, or the check fails. The
  spoiled SS view now also has the clock to output tables of ``scan_out[0]`` and the check tables of
  ``scan_en`` scaled by 1.1, and the check looks for all four failures in it.

Check results
-------------

.. list-table::
   :header-rows: 1

   * - views
     - result of ``make check-tile-views``
   * - release 1.0
     - FAIL at SS, TT and FF, on ``free:scan_en`` alone (for example ``free:scan_en setup_rise
       cannot be timed: tile 203.131, view none`` at SS). The scan ports pass in ``shift``.
   * - new, on the routed top of release 1.0
     - PASS. Every ``shift`` arc within 0.2 ps and every ``scan_en`` arc within 0.1 ps
   * - spoiled SS copy of the new view
     - FAIL: ``SS output_max: 4 of 520 arcs ... from res_out[255] to scan_out[0]``,
       ``SS shift output_max: 2 of 8 arcs ... on shift:scan_out[0]``, ``SS free setup`` and
       ``SS free hold: 2 of 2 arcs`` on ``free:scan_en``

The ``scan_en`` arcs are 205.7 ps setup and 122.2 ps hold at SS and 95.8 ps and 77.0 ps at FF
(rising edge, fastest slew).

The top on the new views
------------------------

The top's flow reads the tile's views at every stage, so its layout was made again on the new
views. The top of release 1.0.1 is that of its whole run from a clean checkout. Its sign-off in
``shift`` times the same 64 endpoints at the tiles' ``scan_in`` pins and 64 paths from their
``scan_out`` pins. ``scan_en`` is held at 1 in ``shift`` and at 0 in ``func``, so no mode of the
sign-off times its new arcs. They serve a chip that times the change of the enable.

.. list-table::
   :header-rows: 1

   * - paths at the tile scan pins, ``shift``
     - release 1.0, sign-off
     - release 1.0.1, sign-off
   * - setup into ``scan_in``, SS
     - +9,449.6 ps (``u_tile_3/scan_in[3]``)
     - +9,371.8 ps (``u_tile_3/scan_in[1]``)
   * - hold into ``scan_in``, FF
     - +40.8 ps (``u_tile_7/scan_in[0]``)
     - +41.3 ps (``u_tile_15/scan_in[1]``)
   * - setup from ``scan_out``, SS
     - +7,746.2 ps (to ``scan_out[9]``)
     - +7,735.9 ps (to ``scan_out[8]``)
   * - hold from ``scan_out``, FF
     - +41.5 ps (to ``u_tile_8/scan_in[0]``)
     - +50.1 ps (to ``u_tile_0/scan_in[0]``)

Flat timing of release 1.0 in ``shift``, for comparison, gave +9,204.5 ps setup at SS and +8.7 ps
hold at FF over every path, the tiles' inner paths included. The figures are read from
``timing/shift/CORNER/sta.tsv`` of each sign-off run, taking the endpoints at ``u_tile_*/scan_in*``
and the paths that start at ``u_tile_*/scan_out*``.

A first build of the top on the new views was incremental. It redid synthesis, the floorplan and
the stages from the clock tree on, but kept the placement made on the old views, because the
floorplan's database came out the same and the stages between did not hash the views. Its sign-off
slack check read +15.0 ps setup at SS (``wgt_tdata[65]`` into its port register through three hold
buffers) and +7.2 ps hold at FF, and its global route put the top registers' clock at 717.9 to
804.0 ps against 732.0 to 858.1 ps in the clean build. The stages from scan swap to detailed
placement now hash the tile's views as well. The release's top comes from the clean build alone.
