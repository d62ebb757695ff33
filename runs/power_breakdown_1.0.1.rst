Power breakdown of release 1.0.1
================================

The targets check gives one figure a window for the standard cells of the whole unit at SS: 28.61 mW
at idle and 291.43 mW at full load in release 1.0.1, an idle ratio of 9.8%. We split both figures by
group of cells and by unit with ``make power-breakdown`` (``checks/power_breakdown.tcl``, commit
2d2cb9a). Its lines are numbered B1 to B89 below, so that later work can cite a line of this run.

Run
---

The run read the build of release 1.0.1's whole run (commit 51823c4, clean checkout) in place, with
``make power-breakdown POWER_BUILD=FOLDER`` naming that build folder, and wrote nothing into it. The
session is that of the power step of the targets check: SS Liberty of the LVT, RVT and SLVT cells
and the two SRAMs, the functional constraints with propagated clocks, and 8 threads.

.. list-table::
   :header-rows: 1

   * - input
     - file in the release build
   * - tile netlist, parasitics read for each of the 16 instances by its path
     - ``mxu_tile/final.v``, ``mxu_tile/final.spef``
   * - top netlist and parasitics
     - ``galloon_mxu/final.v``, ``galloon_mxu/final.spef``
   * - idle window, 218.5 to 552.1 ns of the bench's idle test
     - ``checks/routed/targets/idle.saif``
   * - full-load window, 919.5 to 1,132.2 ns of the workload test
     - ``checks/routed/targets/load.saif``
   * - figures of the targets check
     - ``checks/routed/targets/power.txt``

Both activity files are read under ``targets_tb/bench/dut`` and annotate 1,502,954 pins each. The
whole target, with its bad input, took 107 s.

How the power is split
----------------------

The power report is taken cell by cell for all 405,517 leaf cells in each window. The nine SRAM
macros (30.21 mW at idle and 30.79 mW at load, B10) are left out of every sum, as in the targets
check. They rest on the kit's abstract SRAM model, so those two figures are estimates.

- **Register internal** is the internal power of the sequential cells outside the clock network. It
  holds the energy that each flop draws on a clock edge, which is the internal power of its clock pin
  in the Liberty tables.
- **Register output switching** is the switching power of the nets that the registers drive. It is a
  line of its own, so that register internal stays internal power alone.
- **Clock network** is the internal and switching power of the cells whose every output carries the
  clock: clock buffers and inverters, the clock gates (16 at the top, 22 in each tile) and the nine
  SRAM clock buffers. A register's clock pin capacitance is part of the load of its clock net, so its
  switching power is counted here, with the buffer or gate that drives the net.
- **Combinational** is the internal and switching power of every other cell.
- **Leakage** is that of all cells.

The groups, added up cell by cell, must equal the report's own Sequential, Clock and Combinational
groups within 0.005 mW, and their total the targets figure within 0.05 mW, or the script fails.

Registers keep their RTL names, so each unit is a list of name patterns. Synthesis is flat, and the
cells that it and the router made carry no unit name. Each of those goes to the unit of the nearest
named or clock cell that it feeds, counted in cells, and a cell that feeds none goes to the nearest
one that feeds it. A clock gate's enable logic therefore counts with the clock tree. At the top, 49
cells fed only from tile pins form the links between tiles, and 1,024 tie cells hold the empty
shadow inputs of the four west-end tiles. A cell that matches two units, a register that matches
none and a cell that reaches no named cell each stop the script, and the unit lines must add up to
the total.

A register is counted as clocked in a window when the switching density of its clock pin is above
zero, and as changed when an output switches. The ungated clock pins take the clock's own activity
and the gated ones that of the file. The file agrees on both kinds. In the idle file, a flop of the
result buffer toggles its clock 799 times in the 333.6 ns window and an input register of a tile
never does:

.. code-block:: text

   (INSTANCE u_result_collector\.entries\[0\]\[0\]\$_DFFE_PP_
   (NET
   (CLK (T0 166800) (T1 166800) (TX 0) (TC 799))

   (INSTANCE data_5\[0\]\$_DFF_P_
   (NET
   (CLK (T0 333600) (T1 0) (TX 0) (TC 0))

By group
--------

.. code-block:: text

                                                 idle          load
   B1    register internal                     12.964       103.911
   B2    register output switching              0.000        20.309
   B3    clock network                         10.604        38.791
   B4    combinational                          0.000       124.518
   B5    leakage, all cells                     5.038         3.904
   B6    total                                 28.606       291.433
   B7    targets check                          28.61        291.43
   B8    idle share of full load, %               9.8
   B9    leakage share of total, %               17.6           1.3
   B10   SRAM macros, left out                 30.213        30.787

By unit
-------

Columns are in mW: register internal, register output switching, clock network, combinational,
leakage and total.

.. code-block:: text

   IDLE                                     registers   reg outputs         clock combinational       leakage         total
   B11   port registers                         0.503         0.000         0.000         0.000         0.030         0.533
   B12   reset registers                        0.006         0.000         0.000         0.000         0.002         0.009
   B13   configuration decoder                  0.015         0.000         0.000         0.000         0.001         0.016
   B14   activation queue                       1.376         0.000         0.000         0.000         0.077         1.452
   B15   broadcast                              2.420         0.000         0.000         0.000         0.155         2.575
   B16   weight loader                          1.168         0.000         0.000         0.000         0.076         1.244
   B17   weight reader                          2.311         0.000         0.000         0.000         0.225         2.536
   B18   sequencer                              0.474         0.000         0.000         0.000         0.041         0.515
   B19   result collector control               0.593         0.000         0.000         0.000         0.095         0.688
   B20   result buffer, 16 x 257                4.098         0.000         0.000         0.000         0.340         4.438
   B21   clock tree                             0.000         0.000        10.604         0.000         0.033        10.637
   B22   links between tiles                    0.000         0.000         0.000         0.000         0.000         0.000
   B23   tie cells                              0.000         0.000         0.000         0.000         0.000         0.000
   B24   16 tiles                               0.000         0.000         0.000         0.000         3.964         3.964
   B25   total                                 12.964         0.000        10.604         0.000         5.038        28.606

   FULL LOAD                                registers   reg outputs         clock combinational       leakage         total
   B26   port registers                         0.746         0.079         0.000         0.507         0.022         1.354
   B27   reset registers                        0.006         0.000         0.000         0.000         0.002         0.009
   B28   configuration decoder                  0.015         0.000         0.000         0.004         0.001         0.019
   B29   activation queue                       1.460         0.110         0.000         1.446         0.060         3.077
   B30   broadcast                              4.341         0.982         0.000        21.815         0.128        27.265
   B31   weight loader                          1.274         0.088         0.000         3.025         0.057         4.445
   B32   weight reader                          4.838         0.987         0.000        23.063         0.177        29.066
   B33   sequencer                              0.751         0.139         0.000         0.607         0.037         1.534
   B34   result collector control               0.590         0.003         0.000         0.158         0.090         0.842
   B35   result buffer, 16 x 257                4.051         0.004         0.000         0.175         0.322         4.552
   B36   clock tree                             0.000         0.000        10.630         0.000         0.032        10.663
   B37   links between tiles                    0.000         0.000         0.000         0.013         0.000         0.013
   B38   tie cells                              0.000         0.000         0.000         0.000         0.000         0.000
   B39   16 tiles                              85.837        17.915        28.161        73.705         2.976       208.594
   B40   total                                103.911        20.309        38.791       124.518         3.904       291.433

The top's clock tree (B21, B36) holds its clock buffers, the 16 tile clock gates with their enable
logic and the SRAM clock buffers. The combinational power of the broadcast and the weight reader at
load (B30, B32) includes the repeaters of the buses to the tiles, which the rule gives to the unit
whose registers drive them.

One tile
--------

We take ``u_tile_0``. The 16 tiles lie within 0.6% of one another at load (B53, B54), whose names
are those of the idle and the load window in turn.

.. code-block:: text

   IDLE                                     registers   reg outputs         clock combinational       leakage         total
   B41   stage registers                        0.000         0.000         0.000         0.000         0.013         0.013
   B42   weight registers                       0.000         0.000         0.000         0.000         0.021         0.021
   B43   32 lanes                               0.000         0.000         0.000         0.000         0.064         0.064
   B44   sum tree                               0.000         0.000         0.000         0.000         0.049         0.049
   B45   accumulator                            0.000         0.000         0.000         0.000         0.088         0.088
   B46   clock tree                             0.000         0.000         0.000         0.000         0.013         0.013

   FULL LOAD                                registers   reg outputs         clock combinational       leakage         total
   B47   stage registers                        0.672         0.123         0.000         0.446         0.011         1.252
   B48   weight registers                       0.202         0.033         0.000         0.388         0.020         0.642
   B49   32 lanes                               3.313         0.759         0.000         1.831         0.055         5.958
   B50   sum tree                               0.288         0.063         0.000         0.998         0.024         1.373
   B51   accumulator                            0.892         0.145         0.000         0.949         0.068         2.054
   B52   clock tree                             0.000         0.000         1.760         0.004         0.007         1.772

   TILE TOTALS                                    idle          load
   B53   lowest (u_tile_7, u_tile_13)           0.246        12.999
   B54   highest (u_tile_13, u_tile_8)          0.249        13.076
   B55   mean                                   0.248        13.037

Clock network by the registers it clocks
----------------------------------------

Each clock cell's internal and switching power is divided among the load pins of its nets, one
share a pin. Shares at registers go to their unit and the rest to the trunk, which holds the upper
levels of the tree, the clock gates and the SRAM clock buffers. A leaf buffer usually drives
registers of one unit, but the split is by pin count, not by capacitance.

.. code-block:: text

                                                 idle          load
   B56   top, port registers                    0.276         0.276
   B57   top, reset registers                   0.010         0.010
   B58   top, configuration decoder             0.008         0.008
   B59   top, activation queue                  0.746         0.746
   B60   top, broadcast                         1.514         1.514
   B61   top, weight loader                     0.653         0.653
   B62   top, weight reader                     1.808         1.808
   B63   top, sequencer                         0.328         0.328
   B64   top, result collector control          0.344         0.344
   B65   top, result buffer, 16 x 257           2.784         2.784
   B66   top, trunk                             2.134         2.160
   B67   u_tile_0, stage registers              0.000         0.189
   B68   u_tile_0, weight registers             0.000         0.035
   B69   u_tile_0, 32 lanes                     0.000         0.777
   B70   u_tile_0, sum tree                     0.000         0.088
   B71   u_tile_0, accumulator                  0.000         0.280
   B72   u_tile_0, trunk                        0.000         0.390

Registers and clock gates taking edges
--------------------------------------

The tile lines count all 16 tiles.

.. code-block:: text

                                            registers  idle clocked  idle changed  load clocked  load changed
   B73   port registers                           404           404             0           404           400
   B74   reset registers                            5             5             0             5             0
   B75   configuration decoder                     12            12             0            12             0
   B76   activation queue                        1103          1103             0          1103          1082
   B77   broadcast                               1911          1911             0          1911          1890
   B78   weight loader                            938           938             0           938           908
   B79   weight reader                           2275          2275             0          2275          2204
   B80   sequencer                                379           379             0           379           327
   B81   result collector control                 479           479             0           479           273
   B82   result buffer, 16 x 257                 4112          4112             0          4112           239
   B83   tiles, stage registers                  6176             0             0          6176          5232
   B84   tiles, weight registers                10000             0             0         10000          8898
   B85   tiles, 32 lanes                        30720             0             0         30720         30392
   B86   tiles, sum tree                         2688             0             0          2688          2483
   B87   tiles, accumulator                     15856             0             0         15856         13450

                                                gates          idle          load
   B88   top, tile clock gates                     16             0            16
   B89   tiles, own clock gates                   352             0           352

What the idle power is made of
------------------------------

- Nothing switches at idle but the clock. Register output switching and combinational power are zero
  (B2, B4), and the idle power is register internal 12.96 mW (45.3%), the top's clock network
  10.60 mW (37.1%) and leakage 5.04 mW (17.6%).
- The top has no clock gate but the 16 tile gates, so all 11,618 of its registers take every edge at
  idle and none changes (B73 to B82). They draw the whole 12.96 mW of register internal power,
  1.12 uW a flop on average. Two flops and a leaf buffer in the idle cell report (internal, switching,
  leakage and total, in W):

  .. code-block:: text

     1.270725e-06 0.000000e+00 2.668990e-08 1.297415e-06 u_weight_loader.entries\[0\]\[33\]$_DFFE_PP_
     1.269589e-06 0.000000e+00 2.668990e-08 1.297212e-06 u_result_collector.entries\[0\]\[169\]$_DFFE_PP_
     5.681919e-06 9.067856e-06 3.384267e-08 1.478362e-05 clkbuf_leaf_777_clk

- The result buffer's 4,112 flops (16 entries of 257 bits) take 4.44 mW at idle (B20) and
  2.78 mW of the top's clock network (B65), 7.22 mW together, a quarter of the idle power. At full
  load they take 4.55 mW (B35) and the same 2.78 mW, 7.34 mW, while only 239 of them change (B82).
- The top's clock tree takes 10.64 mW at idle and 10.66 mW at load (B21, B36). Its trunk is
  2.13 mW (B66), and the rest is the leaf share of the top's units.
- No tile takes a clock edge at idle. The 16 tile gates and the tiles' own 352 gates pass none
  (B88, B89), and the tiles draw only their leakage, 3.96 mW for the 16 (B24). A tile's clock tree
  takes 0.013 mW at idle, all leakage (B46), and 1.77 mW at load (B52), 28.16 mW of clock network
  power for the 16 tiles (B39).
- Leakage is 17.6% of the idle power and 1.3% of the full-load power (B9). It is larger at idle
  (5.04 mW) than at load (3.90 mW), most of the difference in the tiles (B24, B39), because the
  kit's leakage tables depend on the pin states that each window holds.

Bad inputs
----------

``make power-breakdown`` runs a wrong-scope activity before the real one on every call: the first 40
lines of the idle file with the bench instance renamed, closed to a valid file. The reader refuses it,
and the target passes only when the script ends with that FAIL line. We also ran the other failure
paths once by hand, each with one input changed. Those marked as a copy of the script were changed
copies outside the repository.

.. list-table::
   :header-rows: 1

   * - bad input
     - result (exit 1)
   * - bench instance renamed in the idle file (the target's own bad input)
     - ``FAIL the idle activity .../wrong_scope.saif is not read``, with the reader's message that the
       file has no instance ``targets_tb/bench/dut``
   * - idle file missing
     - ``FAIL the idle activity .../missing.saif cannot be read``
   * - right scope, no name that matches a pin
     - ``FAIL the idle activity .../no_pins.saif annotates no pin``
   * - targets figure at idle changed to 28.71
     - ``FAIL the total at idle is 28.606 mW, the targets check 28.71 mW``
   * - copy of the script, a tile pattern also in a second unit
     - ``FAIL tile cell u_accumulator.valid_11$_SDFF_PP0_ falls in the units weight_registers and accumulator``
   * - copy of the script without the result buffer's pattern
     - ``FAIL top register u_result_collector.entries[0][0]$_DFFE_PP_ falls in no unit``
   * - copy of the script adding a line to the cell report
     - ``FAIL unparsed line in the idle cell report:  1.0e-06 garbled line``
   * - copy of the script without the result buffer's table line
     - ``FAIL the unit lines add up to 24.1685 mW at idle, the total is 28.6063 mW``

What was not checked
--------------------

- The default inputs, the files of this checkout's own build, were not used, because there is no
  build of this commit. Only the release build was read, through ``POWER_BUILD``.
- Units are assigned by the nearest named cell, not by the RTL's modules, which flat synthesis does
  not keep. Buffers that serve several units, such as those of the reset and scan enable, go to
  whichever unit is nearest.
- The clock network's split by sinks (B56 to B72) counts pins, not capacitance.
- One corner (SS) and the two windows of the targets bench only. Power at TT or FF, and of other
  workloads, was not computed.
