Tile leakage stage
==================

With the top's banks gated, the idle power of the unit fell to 8.50 mW, and 4.63 mW of it was
leakage, 3.97 mW in the sixteen tiles (power breakdown of the gated top, lines B5 and B24 of
``make power-breakdown`` on that build). At idle every tile clock is stopped, so a tile's leakage is
all that it draws. We added a stage that returns the tile's cells with setup slack to the slower
threshold voltage after routing.

Stage
-----

``flow/common/leakage.tcl`` runs between the ECO and the finish of the tile. It reads the ECO's
database, extracts it, and times it at SS and FF with the flow's constraints. Every LVT and SLVT cell
off the clock network that has an RVT twin is a candidate if the worst setup slack on any of its pins
is 40 ps or more. The twin has the same footprint and pin shapes, so the wires stay as they are. The
candidates go over in order of slack, 400 at a time. A chunk that lowers the worst setup slack by
more than 1 ps or the worst hold slack by more than 0.5 ps is taken back and tried in halves, down to
eight cells. The settings are ``leakage_min_slack``, ``leakage_setup_loss`` and
``leakage_hold_loss`` in the tile's settings.

A first trial swapped every cell with 200 ps of slack or more at once, taking the slack from the
cells' outputs only. Setup fell from +62.8 to +55.7 ps, because the registers among them carried
their own setup checks at their D pins. Counting every pin of a cell, the same batch kept setup but
cost 0.2 ps of hold, and a second batch from 120 ps took setup to -233.6 ps, since many cells of one
path moved at once. The chunks and their halving come from those two trials.

Result
------

The tile of the release build (log of the stage):

.. code-block:: text

   leakage: before L 7427 R 13248 SL 719, 178.00 uW at SS, setup 62.8 ps, hold 9.1 ps
   leakage: 7177 cells with at least 40 ps of slack
   leakage: after L 3758 R 16985 SL 651, 104.00 uW at SS (41.6% less), setup 61.8 ps, hold 9.3 ps, 3737 cells to RVT, 3440 kept

.. list-table::
   :header-rows: 1

   * - figure
     - gated top, tile without the stage
     - with the stage
   * - tile cells by flavour, LVT, RVT, SLVT
     - 7,427, 13,248, 719
     - 3,758, 16,985, 651
   * - tile leakage at SS, the stage's own report
     - 178 uW
     - 104 uW
   * - leakage of the unit's standard cells, idle and full load (B5)
     - 4.63, 3.54 mW
     - 3.33, 2.36 mW
   * - leakage of the sixteen tiles at idle (B24)
     - 3.97 mW
     - 2.65 mW
   * - leakage share of the idle power (B9)
     - 54.5%
     - 45.7%
   * - idle and full-load power of the unit's standard cells (B6)
     - 8.50, 266.96 mW
     - 7.29, 259.99 mW
   * - tile, router's final report: setup SS, hold FF
     - +62.7, +9.1 ps
     - +61.6, +9.3 ps

Both columns are ``make power-breakdown`` on a build of its own. The first is the gated top on
release 1.0.1's tile; the second is the build of commit 241c7ce with both levels laid out again.
Full-load power fell by more than the leakage alone, because the top was laid out again on the new
tile views and its placement differs.

The top has no such stage: its cells leak 0.68 mW at idle (B25 less B24), and a trial of the
router's power recovery on the routed top of commit 9ed9ba0, limited to cells of the same footprint,
moved about 1,500 cells and cut the top's leakage by 3% (1.78 to 1.72 mW in its own report).

Not done
--------

- The stage takes a cell only if the worst slack stays within the losses allowed. Paths below the
  worst lose slack too, which the sign-off figures of the release show.
- Flops are among the candidates. No other threshold than RVT was tried.
