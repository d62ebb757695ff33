Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5% derates and
25 ps setup uncertainty; hold is the worst of SS and FF with 8 ps. Placement rows use estimated
wires and ideal clocks. Area is standard-cell area. The record of each run is in the file named.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first tile synthesis
     - tile, 6a8d667
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,462
     - ``tile_synthesis_first.rst``
   * - first tile placement
     - tile, 6a8d667
     - detailed placement
     - +30.8
     - 0
     - not timed
     - n/a
     - n/a
     - 2,750 (with scan)
     - ``tile_placement_first.rst``
   * - first top synthesis
     - top, 1f302f7
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,238 placed
     - ``top_synthesis_first.rst``
   * - first top placement
     - top, 1f302f7
     - detailed placement
     - -145
     - not kept
     - not timed
     - n/a
     - n/a
     - 7,238
     - ``top_placement_first.rst``
   * - top placement, repair after legalizing
     - top, 19e85ec
     - detailed placement
     - +18.8
     - 0
     - not timed
     - n/a
     - n/a
     - 7,238
     - ``top_placement_first.rst``
   * - first tile sign-off
     - tile, 6a8d667
     - GDS, whole sign-off
     - +32.4
     - 0
     - +7.3
     - 0
     - 0
     - 3,293
     - ``tile_signoff_first.rst``
   * - tile sign-off, frozen RTL
     - tile, 35f7fe5 and d077856
     - GDS, SIGNOFF PASS
     - +41.8
     - 0
     - +9.9
     - 0
     - 0
     - 3,242
     - ``tile_signoff_final.rst``
   * - top routed snapshot
     - top, flow of 02:10
     - GDS, sign-off slack run
     - -63.8
     - not kept
     - -40.9
     - 0
     - not run
     - not kept
     - ``top_routed_snapshot.rst``
