Tile views against the tile
===========================

``make check-tile-views`` was run on the routed tile of commit 627932f, whose database is the same
byte for byte as in the earlier build that wrote the saved views, and on the routed top built on the
views of commit 6e7a448. It was run on three sets of views: those written before commit a07115c (saved from
an earlier build, SS and FF only), those of commit 6e7a448 (written on the tile's SPEF), and those of
commit 627932f (written with the router's sign-off aim off and the derates kept). Every figure is the
view's arc less the tile's own, at the top's worst slew and load on each tile pin, with bare
constraints.

Views before commit a07115c
---------------------------

The run over all three corners stopped at once, because the saved views have no TT file. Run again
on SS and FF alone (``VIEW_CORNERS="SS FF"``), every class failed at both corners:

.. code-block:: text

   FIGURE tile_views_SS_output_max_ps -113.6 res_out[181] rise
   FIGURE tile_views_SS_setup_ps 47.8 act_data[24] fall
   FIGURE tile_views_SS_hold_ps 41.8 wgt_load rise
   FIGURE tile_views_SS_tree_max_ps -40.3 clk rise
   FAIL SS output_max: 520 of 520 arcs beyond 3 ps or 2%, on 260 pins from res_out[0] to scan_out[3]
   FIGURE tile_views_FF_output_max_ps -66.3 res_out[171] fall
   FAIL FF tree_min: 2 of 2 arcs beyond 3 ps or 2%, on clk

These views were written on pin loads alone. Their clock tree is about 40 ps short at SS, and every
clock to output arc is 60 to 114 ps short (26% at res_out[181] and res_out[138]), which is the
optimism that flat timing found on the result path.

Later views
-----------

Since commit a07115c the clock to output arcs and the clock tree agree at every corner. Setup and
hold fail on every input:

.. list-table::
   :header-rows: 1

   * - class
     - before a07115c, SS
     - 6e7a448, SS
     - 627932f, SS
     - 627932f, TT
     - 627932f, FF
   * - clock to output, max
     - -113.6 (res_out[181])
     - +0.3
     - +0.3
     - +0.3
     - +0.2
   * - clock to output, min
     - -113.2 (res_out[181])
     - -0.5
     - -0.5
     - -0.3
     - -0.2
   * - setup
     - +47.8 (act_data[24])
     - +15.6 (act_last)
     - +22.7 (act_fmt[1])
     - +16.1 (act_fmt[1])
     - +12.3 (act_fmt[1])
   * - hold
     - +41.8 (wgt_load)
     - +18.2 (act_data[105])
     - +18.2 (act_data[105])
     - +13.2 (act_data[105])
     - +10.1 (act_data[105])
   * - clock tree, max and min
     - -40.3 and -40.8
     - 0.0
     - 0.0
     - 0.0
     - 0.0

Figures are in ps. With the views of commit 627932f all 1,604 setup and 1,604 hold arcs fail at
each corner. The spoiled copy of the SS view failed on res_out[255] alone (2 of 520 arcs, +41.4 ps),
as the target asserts.

Diagnosis
---------

The views' setup and hold requirements are the tile's own read with the functional SDC's 5% derates,
which ``abstract.tcl`` keeps on purpose. The tool that writes the views puts them on the check arcs
but not on the clock to output and clock tree arcs. The views of commit 6e7a448 also had the router's
sign-off share of 0.94 on late data, which took 6% of the path inside the tile off each setup arc.
Paths of the SS views reproduce to 0.05 ps:

.. code-block:: text

   act_fmt[1] fall, setup      bare +88.66   5% derates +111.42   view of 627932f +111.39
   act_data[105] fall, hold    bare +50.87   5% derates  +69.15   view of 627932f  +69.10
   act_last rise, setup        bare -61.27   5% derates  -47.04   with the share -45.71   view of 6e7a448 -45.69

Four SS views written from the same database by a copy of the stage, judged at the slews and loads
of the top built on the earlier views, show each part:

==================================  ===========  ===========  ==============  ===========
view written with                   setup (ps)   hold (ps)    clock to out    verdict
==================================  ===========  ===========  ==============  ===========
derates and share (6e7a448)         +15.6        +18.5        +0.3 / -0.5     FAIL
share alone                         -15.7        +0.5         +0.3 / -0.5     FAIL
derates alone (627932f)             +22.7        +18.5        +0.3 / -0.5     FAIL
neither                             +0.1         +0.5         +0.3 / -0.5     PASS
==================================  ===========  ===========  ==============  ===========

Views written with neither at all three corners, by the same copy of the stage, passed the whole
target on the present top, with the largest difference of any class 0.6 ps (hold at SS,
act_fmt[1]), and the spoiled copy still failed on res_out[255].

The derates inside the check arcs stand for the OCV of the tile's own paths at a top that derates
cell delays but not checks, so writing the views bare moves that margin to the top's constraints.
This is a choice of how the views are used, not of the check's limits, and it stays open in
``signoff/pending``.

Not run: the top's timing on views written bare, and the sign-off command on any of these views.

Check arcs against the derated tile
-----------------------------------

Flat timing derates every cell and wire inside the tiles, and the top derates the views' clock to
output and clock tree arcs as cell delays but leaves their setup and hold arcs as they are. Views
written bare would therefore read the tiles' inputs up to 22.7 ps (setup) and 18.2 ps (hold) more
optimistically at the top than flat timing does. The views keep the derates, and the check holds
their setup and hold arcs to the tile's timing under the derates of its own functional constraints,
the other arcs to its bare timing. The share on late data stays out of the views (commit 627932f).

On the views of commit 627932f and the top of commit 554e0b6, ``make check-tile-views`` passed at
all three corners, and the spoiled copy failed on res_out[255]:

.. code-block:: text

   FIGURE tile_views_SS_output_max_ps 0.3 res_out[53] rise
   FIGURE tile_views_SS_output_min_ps -0.5 res_out[110] rise
   FIGURE tile_views_SS_setup_ps 0.1 act_data[130] fall
   FIGURE tile_views_SS_hold_ps 0.5 act_fmt[1] rise
   FIGURE tile_views_SS_tree_max_ps -0.0 clk rise
   TILE VIEWS PASS SS
   TILE VIEWS PASS TT
   TILE VIEWS PASS FF
   spoiled SS view: FAIL SS output_max: 2 of 520 arcs beyond 3 ps or 2%, on res_out[255]
