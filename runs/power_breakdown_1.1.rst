Power breakdown of release 1.1
==============================

``make power-breakdown`` (``checks/power_breakdown.tcl``) on the build of release 1.1's whole run
(commit 88e973c, clean checkout), after the top's release run had passed its memory-heavy checks,
on 4 threads, 148 s with its bad input. Its totals equal those of the targets check of the same
run. The lines are numbered as in ``power_breakdown_1.0.1.rst``, so that line Bn of one run
compares with line Bn of the other. The table below is the target's output file
(``build/checks/routed/power_breakdown/breakdown.txt``), copied unchanged but for the path of the
build in its last two lines.

Against release 1.0.1
---------------------

- Idle falls from 28.61 to 7.29 mW (B6): register internal 12.96 to 1.13 (B1), clock network
  10.60 to 2.83 (B3), leakage 5.04 to 3.33 (B5). The top's clock tree at idle falls from 10.64 to
  2.93 mW (B21), because its leaves now end at closed gates. The 16 tiles' idle leakage falls from
  3.96 to 2.65 mW (B24) with the tile's leakage stage.
- Full load falls from 291.43 to 259.99 mW (B6): register internal 103.91 to 91.46 (B1),
  combinational 124.52 to 108.21 (B4), clock network 38.79 to 35.16 (B3). The collector's buffer
  takes 0.40 mW against 4.55 (B35), the top's tree 7.29 against 10.66 (B36), the tiles 198.21
  against 208.59 (B39).
- At idle the top registers that still take a clock edge are the port registers (404), the reset
  registers and the decoder (17), and the control registers of the queue, broadcast, loader, reader,
  sequencer and collector (490 together), none of which changes (B73 to B82); in release 1.0.1 every
  one of the 11,618 top registers took every edge. The 16 tiles take none (B83 to B87).
- The tile's tree: 1.759 mW per tile at load (B52; 1.772 in release 1.0.1), none at idle.

Output
------

.. code-block:: text

   Standard-cell power at SS in mW, from the routed netlists and parasitics of both levels, SRAM macros
   left out. Registers: their internal power. Reg outputs: switching of the nets they drive. Clock:
   internal and switching power of the clock network's cells. Combinational: internal and switching.
   Idle activity: build/checks/routed/targets/idle.saif, 1459702 pins.
   Load activity: build/checks/routed/targets/load.saif, 1459702 pins.
   
   BY GROUP
                                                 idle          load
   B1    register internal                      1.130        91.463
   B2    register output switching              0.000        22.798
   B3    clock network                          2.832        35.157
   B4    combinational                          0.000       108.213
   B5    leakage, all cells                     3.332         2.355
   B6    total                                  7.294       259.987
   B7    targets check                           7.29        259.98
   B8    idle share of full load, %               2.8
   B9    leakage share of total, %               45.7           0.9
   B10   SRAM macros, left out                 30.213        30.798
   
   BY UNIT, IDLE
                                            registers   reg outputs         clock combinational       leakage         total
   B11   port registers                         0.504         0.000         0.000         0.000         0.013         0.516
   B12   reset registers                        0.006         0.000         0.000         0.000         0.001         0.007
   B13   configuration decoder                  0.015         0.000         0.000         0.000         0.000         0.015
   B14   activation queue                       0.053         0.000         0.000         0.000         0.040         0.093
   B15   broadcast                              0.017         0.000         0.000         0.000         0.122         0.140
   B16   weight loader                          0.057         0.000         0.000         0.000         0.040         0.097
   B17   weight reader                          0.069         0.000         0.000         0.000         0.139         0.208
   B18   sequencer                              0.134         0.000         0.000         0.000         0.024         0.158
   B19   result collector control               0.275         0.000         0.000         0.000         0.046         0.321
   B20   result buffer, 16 x 257                0.000         0.000         0.000         0.000         0.162         0.162
   B21   clock tree                             0.000         0.000         2.832         0.000         0.093         2.925
   B22   links between tiles                    0.000         0.000         0.000         0.000         0.000         0.000
   B23   tie cells                              0.000         0.000         0.000         0.000         0.000         0.000
   B24   16 tiles                               0.000         0.000         0.000         0.000         2.652         2.652
   B25   total                                  1.130         0.000         2.832         0.000         3.332         7.294
   
   BY UNIT, LOAD
                                            registers   reg outputs         clock combinational       leakage         total
   B26   port registers                         0.745         0.096         0.000         0.515         0.013         1.370
   B27   reset registers                        0.006         0.000         0.000         0.000         0.001         0.008
   B28   configuration decoder                  0.015         0.000         0.000         0.001         0.000         0.016
   B29   activation queue                       0.771         0.104         0.000         0.993         0.037         1.906
   B30   broadcast                              4.139         2.758         0.000        18.821         0.095        25.813
   B31   weight loader                          0.768         0.067         0.000         2.576         0.035         3.446
   B32   weight reader                          3.630         1.673         0.000        14.164         0.109        19.576
   B33   sequencer                              0.735         0.265         0.000         0.514         0.022         1.536
   B34   result collector control               0.304         0.004         0.000         0.069         0.043         0.420
   B35   result buffer, 16 x 257                0.091         0.003         0.000         0.146         0.154         0.395
   B36   clock tree                             0.000         0.000         7.202         0.013         0.072         7.288
   B37   links between tiles                    0.000         0.000         0.000         0.006         0.000         0.006
   B38   tie cells                              0.000         0.000         0.000         0.000         0.000         0.000
   B39   16 tiles                              80.257        17.829        27.955        70.396         1.773       198.209
   B40   total                                 91.463        22.798        35.157       108.213         2.355       259.987
   
   TILE u_tile_0 BY UNIT, IDLE
                                            registers   reg outputs         clock combinational       leakage         total
   B41   stage registers                        0.000         0.000         0.000         0.000         0.005         0.005
   B42   weight registers                       0.000         0.000         0.000         0.000         0.007         0.007
   B43   32 lanes                               0.000         0.000         0.000         0.000         0.038         0.038
   B44   sum tree                               0.000         0.000         0.000         0.000         0.045         0.045
   B45   accumulator                            0.000         0.000         0.000         0.000         0.060         0.060
   B46   clock tree                             0.000         0.000         0.000         0.000         0.013         0.013
   
   TILE u_tile_0 BY UNIT, LOAD
                                            registers   reg outputs         clock combinational       leakage         total
   B47   stage registers                        0.614         0.122         0.000         0.445         0.003         1.184
   B48   weight registers                       0.155         0.032         0.000         0.209         0.005         0.402
   B49   32 lanes                               3.141         0.756         0.000         1.818         0.031         5.745
   B50   sum tree                               0.279         0.063         0.000         0.994         0.021         1.357
   B51   accumulator                            0.830         0.144         0.000         0.940         0.043         1.957
   B52   clock tree                             0.000         0.000         1.747         0.004         0.007         1.759
   
   TILE TOTALS OVER THE 16 TILES
                                                 idle          load
   B53   lowest (u_tile_7, u_tile_13)           0.164        12.351
   B54   highest (u_tile_13, u_tile_8)          0.167        12.425
   B55   mean                                   0.166        12.388
   
   CLOCK NETWORK BY THE REGISTERS IT CLOCKS
                                                 idle          load
   B56   top, port registers                    0.289         0.289
   B57   top, reset registers                   0.018         0.018
   B58   top, configuration decoder             0.008         0.008
   B59   top, activation queue                  0.041         0.227
   B60   top, broadcast                         0.049         1.491
   B61   top, weight loader                     0.049         0.315
   B62   top, weight reader                     0.119         1.423
   B63   top, sequencer                         0.147         0.324
   B64   top, result collector control          0.182         0.193
   B65   top, result buffer, 16 x 257           0.000         0.014
   B66   top, trunk                             1.930         2.900
   B67   u_tile_0, stage registers              0.000         0.187
   B68   u_tile_0, weight registers             0.000         0.034
   B69   u_tile_0, 32 lanes                     0.000         0.770
   B70   u_tile_0, sum tree                     0.000         0.088
   B71   u_tile_0, accumulator                  0.000         0.278
   B72   u_tile_0, trunk                        0.000         0.390
   
   REGISTERS THAT TAKE CLOCK EDGES AND THAT CHANGE, TILE UNITS OVER THE 16 TILES
                                            registers  idle clocked  idle changed  load clocked  load changed
   B73   port registers                           404           404             0           404           400
   B74   reset registers                            5             5             0             5             0
   B75   configuration decoder                     12            12             0            12             0
   B76   activation queue                        1103            43             0          1103          1082
   B77   broadcast                               1911            14             0          1911          1890
   B78   weight loader                            938            46             0           938           908
   B79   weight reader                           2277            56             0          2277          2206
   B80   sequencer                                379           108             0           379           327
   B81   result collector control                 479           223             0           479           264
   B82   result buffer, 16 x 257                 4112             0             0           257           239
   B83   tiles, stage registers                  6176             0             0          6176          5232
   B84   tiles, weight registers                10000             0             0         10000          8898
   B85   tiles, 32 lanes                        30720             0             0         30720         30392
   B86   tiles, sum tree                         2688             0             0          2688          2483
   B87   tiles, accumulator                     15856             0             0         15856         13450
   
   CLOCK GATES PASSING EDGES
                                                gates          idle          load
   B88   top, tile clock gates                     62             0            47
   B89   tiles, own clock gates                   352             0           352
   
   wrong scope: FAIL the idle activity build/checks/routed/power_breakdown/wrong_scope.saif is not read: [ERROR STA-0169] build/checks/routed/power_breakdown/wrong_scope.saif the file has no instance targets_tb/bench/dut
   POWER BREAKDOWN PASS: idle 7.294 mW and full load 259.987 mW, the targets check 7.29 and 259.98 mW, 148 s
