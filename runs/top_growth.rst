Growth of the top in release 1.0.1
==================================

Release 1.0.1's top came out with 75,844 cells and 10,970 um2 of cell area, against 64,209 cells
and 10,099 um2 in release 1.0, although only the tile views' scan-enable arcs had changed between
them. We read the repair logs of the global-route and final stages of release 1.0.1's whole run
(build of commit 51823c4) and counted the buffers of its databases by the names that the flow gives
them and by the pins that they serve.

Cause
-----

The global-route stage repairs setup and hold on the routed estimates. In release 1.0.1 its setup
steps ended with one endpoint, ``u_tile_7/rst_n``, 0.8 ps inside the margin that the repair keeps in
hand. The router's repair then runs a last pass that sizes and buffers every cell together, for
slack and area, and its log says so:

.. code-block:: text

      31c |     192 |    3291 |      552 |      0 |   127 |    +0.0% |    5.872 |       -0.8 |      1 | u_tile_7/rst_n
    final |     192 |   12019 |    12395 |      0 |   128 |    +0.9% |   19.885 |        0.0 |      0 | u_weight_loader.tail_beats\[2\]$_SDFFE_PP0P_/D
    [INFO RSZ-0040] Inserted 12395 buffers.
    [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: most of these are on paths that met.

That pass put 11,885 load buffers into the global-route database (42 before it), and 11,910 are in
the final netlist. The earlier count of about half of them in front of single scan-enable pins was
wrong. Followed through any chain of buffers to the first other cell, the final netlist's load
buffers serve:

.. list-table::
   :header-rows: 1

   * - what the buffer serves
     - buffers
   * - register D pins only
     - 3,835
   * - logic inputs only
     - 3,260
   * - tile input pins
     - 2,037
   * - scan-enable pins only
     - 1,238
   * - scan-in pins only, or scan-in and a tile pin
     - 818
   * - other mixes (D and logic, D and scan-in, ports, gates)
     - 722

They split the loads of nets that met timing. The pass runs only when the setup steps end short of
their margin. Release 1.0's top had 1,456 load buffers, so the pass cannot have gone as far there, but
its logs are no longer at hand to show whether it ran.

Scan enable
-----------

The scan-enable net reaches 11,650 pins (top registers, clock gates and the 16 tile pins). The
constraints hold it by case analysis in ``func`` and give it 12 cycles in the flow's own constraints,
and the tile views give its pin 0.75 fF and a 320 ps transition limit. It has no buffer tree of its
own: the repairs build it as they go. In release 1.0.1 that tree had 2,586 buffers and inverters on 55
levels. It is not the cause of the growth, but it is listed as a weakness below.

Fix
---

The global-route repair takes its options from a hook of the router (commits b14dcb4 and 9ed9ba0),
which limits the steps after the setup table to the cells of the paths that still fail. Every stage
and the constraints are otherwise unchanged.

Before and after
----------------

Both layouts below were made from the same RTL and tile views as release 1.0.1, with the flow's
final report and the targets check on each. Cells and cell area leave out fillers, decaps and taps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.0.1
     - fix alone (9ed9ba0)
   * - cells in the final netlist
     - 64,209
     - 75,844
     - 64,544
   * - cell area (um2)
     - 10,099
     - 10,970
     - 10,098
   * - load buffers
     - 1,456
     - 11,910
     - 1,425
   * - hold buffers
     - 3,771
     - 4,572
     - 4,122
   * - cells added by the global-route stage's repair (um2)
     - n/a
     - 1,115
     - 126
   * - SLVT share of the top
     - 1.9%
     - 7.7%
     - 2.9%
   * - scan-enable tree, buffers and levels
     - n/a
     - 2,586 on 55
     - 1,315 on 38
   * - setup WNS at SS, router's final report (ps)
     - n/a
     - +37.1
     - +44.3
   * - hold WNS at FF, router's final report (ps)
     - n/a
     - +8.3
     - +8.2
   * - standard-cell power, idle and full load (mW)
     - 28.20, 287.91
     - 28.61, 291.43
     - 28.24, 287.97

The last column is a layout of commit 9ed9ba0 in a build folder of its own; it was not signed off, as
the clock gates followed at once. The gated top of release 1.1 is laid out with the same fix (see the
release's record).

Not done
--------

- The scan-enable net still has no tree built on purpose. The repairs leave it 38 levels deep, which
  costs about 1,300 buffers but no timing in either mode (shift has 12 cycles). A designed tree is
  left for later.
- Release 1.0's figures are taken from its run records; its build folder no longer exists.
