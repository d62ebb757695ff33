Result path across the tile boundary
====================================

Flat timing of the top of commit bc6eb7a missed setup at SS by 106.7 ps on 835 endpoints, every one
a path from a tile's shadow register into the result collector. The same layout, rebuilt at commit
9e79394 with no flow change, gave the same figures, so the runs below start from it. Four causes were
found, one behind the other. Each run rebuilt both levels from synthesis.

Failing path
------------

From the flat report of the rebuilt top (``func_SS_setup.txt``):

.. code-block:: text

   583.5  583.5   clock network delay (propagated)
          583.5 ^ u_tile_0/u_accumulator.shadow[146]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   39.5   809.7 v u_tile_0/output2011/Y (BUFx2_ASAP7_75t_R)
   84.4  1000.9 v _46371_/Y (AO32x1_ASAP7_75t_R)
   96.3  1207.4 v _46372_/Y (AO221x2_ASAP7_75t_R)
   66.4  1328.8 v _46373_/Y (AO332x1_ASAP7_75t_R)
   31.6  1360.4 v hold29169/Y (HB1xp67_ASAP7_75t_R)
   31.8  1392.2 v hold29567/Y (HB1xp67_ASAP7_75t_R)
         1392.2   data arrival time
   468.3 1301.6   clock network delay (propagated)
         -106.7   slack (VIOLATED)

The shadow register is clocked 115 ps after the collector's register, and the top's own timing of
this path, through the tile's Liberty view, read it as met.

Causes and fixes
----------------

- **Tile views on pin loads alone** (fixed in commit a07115c). ``abstract.tcl`` extracted the tile's
  wires without handing them to the timer, so the views were written without parasitics. At the
  top's slew and load, clk to res_out[179] read 333.1 ps from the view against 418.1 ps from the
  tile's routed netlist and SPEF, and the clock tree 40 ps short at SS. The views now read the tile's
  SPEF. The top's repair then saw the result paths as they are and made them 86 ps faster (808.7 to
  722.4 ps from the shadow register's clock pin to the collector), the tree clocked the tiles' pins
  about 20 ps earlier, and flat setup rose to +2.9 ps.
- **Share on the views' check arcs** (fixed in commit 627932f). The router keeps its sign-off aim in
  the database, with late data read at 0.94 of the tables, and applied it to the setup arcs when the
  views were written, up to 15.7 ps short. The views are now written with that aim off
  (``runs/tile_views.rst``).
- **The top read late data 6% fast** (fixed in commit 554e0b6). On the top of the first fix the
  router's final timing read +55.2 ps where sign-off read +2.0 ps, on the same paths. The difference
  is the same 0.94 share on some 850 ps of late data. The ECO's 40 ps margin had been set to cover
  it, but repair never saw the paths as near the margin. The top's stages now read late data at the
  tables' own figure (``late_data_share`` in ``flow/galloon_mxu/settings.tcl``). The ECO stage then
  repaired the paths to +37.1 ps, and sign-off's slack check on that layout read +37.8 ps.
- **The collector's row multiplexers** were left as they are. With the three fixes the result path
  has 50.3 ps of flat setup slack out of the tiles, so no capture register was needed and the result
  path's schedule is unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - figure
     - 9e79394 (views without parasitics)
     - 6e7a448 (views on SPEF)
     - 627932f (views without the share)
     - 554e0b6 (top reads the tables)
   * - tile clock pins at SS
     - 363.3 to 391.4 ps
     - 322.4 to 354.7 ps
     - not recorded
     - 460.2 to 484.9 ps
   * - top registers at SS, final
     - 511.5 to 580.3 ps
     - 513.6 to 574.7 ps
     - 658.0 to 708.3 ps (ECO)
     - 651.3 to 712.6 ps (ECO)
   * - router's final setup at SS
     - +46.0 ps
     - +55.2 ps
     - +41.0 ps
     - +37.1 ps (ECO)
   * - sign-off setup at SS (slack check)
     - not run
     - +2.0 ps
     - not run
     - +37.8 ps
   * - flat setup at SS
     - -106.7 ps, 835 endpoints
     - +2.9 ps
     - -7.2 ps, 28 endpoints
     - +37.8 ps
   * - flat setup out of / into the tiles, SS
     - -106.7 / +172.1 ps
     - +2.9 / +113.2 ps
     - -7.2 / +102.4 ps
     - +50.3 / +143.9 ps
   * - flat hold out of / into the tiles, FF
     - +122.6 / +24.4 ps
     - +96.6 / +51.5 ps
     - +67.4 / +29.0 ps
     - +77.4 / +44.3 ps
   * - flat hold at FF (all, ports)
     - +8.2, +4.8 ps
     - +8.9, +11.7 ps
     - +8.3, +12.9 ps
     - +8.7, +13.6 ps

The views of 627932f changed the top's synthesis and placement a little, and its clock tree came out
six levels deeper (13 to 21 against 8 to 15) and 140 ps later. Nothing in that change asks for a
later tree, and the next run kept the deeper tree, so it is taken as the tree builder's answer to a
slightly different placement. It costs OCV on both sides of every path, which the fourth fix more
than makes up.

The tile's clock tree
---------------------

The tile's tree reaches its 4,090 sinks through 150 BUFx12 cells in five or six levels, 166 to 227 ps
at SS with the derates. Most of the depth comes from the 40 clock gates of the accumulator and lanes.
Above them the root drives one buffer, then two levels reach the gates, about 115 ps. Below each gate
the tree builder puts a root buffer and a level of leaf buffers, about 75 ps, because ICGx1 cannot
drive a leaf cluster. Two builds of the tile tried to shorten it, each judged on the tree builder's
own report:

.. list-table::
   :header-rows: 1

   * - tile tree built with
     - levels
     - latency at SS
   * - BUFx12 alone, default clusters (kept)
     - 6
     - 200.4 to 225.1 ps
   * - BUFx12, BUFx16f and BUFx24, BUFx16f at the root
     - 7
     - 204.6 to 217.4 ps
   * - BUFx12, clusters of up to 64 sinks and 80 um
     - 6
     - 189.6 to 219.2 ps

Neither shortened the latest branch by more than 8 ps, so the tree stays as it was. A shorter tree
would need stronger gates and no root buffer behind them, which the tree builder does not offer; this
is open. The top now balances the tiles' registers against its own at SS and FF (the
``final_SS_tile_clocks.txt`` and ``final_FF_tile_clocks.txt`` reports of the top).

Not run: sign-off's other checks on the layouts of 6e7a448, 627932f and 554e0b6, apart from the
slack, clocks and electrical checks named above; the closing run of ``make signoff`` is recorded
separately.
