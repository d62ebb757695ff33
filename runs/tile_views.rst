Tile views against the tile
===========================

``make check-tile-views`` was run on the tile's routed database of commit 6e7a448 and the routed top
built on that tile's views, first by hand on the views written before commit a07115c (saved from the
earlier build, SS and FF only) and then on the views that the present ``flow/common/abstract.tcl``
writes. Every figure is the view's arc less the tile's own, at the top's worst slew and load on each
tile pin, with bare constraints.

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

Present views
-------------

The clock to output arcs and the clock tree now agree at every corner. Setup and hold still fail on
every input:

.. list-table::
   :header-rows: 1

   * - class
     - before a07115c, SS
     - present, SS
     - present, TT
     - present, FF
   * - clock to output, max
     - -113.6 ps (res_out[181])
     - +0.3 ps
     - +0.3 ps
     - +0.2 ps
   * - clock to output, min
     - -113.2 ps (res_out[181])
     - -0.5 ps
     - -0.3 ps
     - -0.2 ps
   * - setup
     - +47.8 ps (act_data[24])
     - +15.6 ps (act_last), 1,601 of 1,604 arcs fail
     - +10.9 ps (act_last)
     - +8.5 ps (act_last)
   * - hold
     - +41.8 ps (wgt_load)
     - +18.2 ps (act_data[105]), 1,604 of 1,604 arcs fail
     - +13.2 ps (act_data[105])
     - +10.1 ps (act_data[105])
   * - clock tree, max and min
     - -40.3 and -40.8 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The spoiled copy of the SS view failed on res_out[255] alone (2 of 520 arcs, +41.4 ps), as the
target asserts.

Diagnosis
---------

The view's setup and hold requirements are the tile's own, read with the functional SDC's 5% derates
and with the router's sign-off share on late data (0.94 at 0.63 V), which the router keeps in the
tile's database and applies when ``abstract.tcl`` reads it. The tool that writes the views applies
both to the check arcs but not to the clock to output and clock tree arcs. Two paths of the SS view
reproduce exactly:

.. code-block:: text

   act_last rise, setup      bare -61.27 ps   5% derates -47.04 ps   derates and share -45.71 ps   view -45.69 ps
   act_data[50] fall, hold   bare +41.41 ps   5% derates +60.00 ps                                 view +59.96 ps

Four SS views written from the same database by a copy of the stage, judged at the slews and loads
of the top built on the earlier views, show each part:

==================================  ===========  ===========  ==============  ===========
view written with                   setup (ps)   hold (ps)    clock to out    verdict
==================================  ===========  ===========  ==============  ===========
derates and share (the stage)       +15.6        +18.5        +0.3 / -0.5     FAIL
share alone                         -15.7        +0.5         +0.3 / -0.5     FAIL
derates alone                       +22.7        +18.5        +0.3 / -0.5     FAIL
neither                             +0.1         +0.5         +0.3 / -0.5     PASS
==================================  ===========  ===========  ==============  ===========

So the views agree with the tile only when they are written from an SDC without the derates and with
the share off. Views written that way at all three corners, by the same scratch copy of the stage,
passed the whole target on the present top, with the largest difference of any class 0.6 ps (hold
at SS, act_fmt[1]), and the spoiled copy still failed on res_out[255]. The derates inside the check arcs stand for the tile's own OCV at a top that derates
cell delays but not checks, so removing them moves that margin to the top's constraints. This is a
choice of the view's use, not of the check's limits, and it is left open in ``signoff/pending``.

Not run: the top's timing on views written without derates, and the sign-off command on either.
