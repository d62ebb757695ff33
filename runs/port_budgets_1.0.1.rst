Port budgets of release 1.0.1
=============================

The hand-off SDC of each level gives every port budget as a plain delay against the edge at ``clk``,
offset by the mean clock arrival at the registers. The project's functional SDC counts the same
budgets from the clock pin of one register near that mean. We compared the two on the layouts of
release 1.0.1 (commit 51823c4) with ``make check-port-budgets`` (``checks/port_budgets.tcl``, commit
cd33e7a), which repeats the comparison that was made by hand on layout 6e7a448
(*Hand-off views of layout 6e7a448*, section Plain port budgets).

Run
---

The target read the build of release 1.0.1's whole run in place, with ``PORT_BUILD`` naming that
folder, and wrote nothing into it:

.. code-block:: text

   make check-port-budgets PORT_BUILD=/var/cache/galloon/build_r101 THREADS=8

Each level is linked from its final netlist and read with its SPEF, at one corner a session. The top
takes the tile's Liberty view of the same corner, and both SDCs run with propagated clocks. Input
paths run from every input but ``clk`` to whatever they reach, and output paths from every register
to the outputs. Eight sessions and the bad inputs took 24 s.

Results
-------

Slack is in ps. The difference is the hand-off figure less the project's.

.. list-table::
   :header-rows: 1

   * - level, corner
     - port paths
     - project's SDC
     - hand-off SDC
     - difference
     - worst path (project's SDC)
   * - top, SS
     - inputs, setup
     - 38.6
     - 77.9
     - +39.3
     - ``res_tready`` to ``u_result_collector.read_select[1][13]``
   * - top, SS
     - inputs, hold
     - 35.2
     - 74.5
     - +39.3
     - ``wgt_tlast`` to ``u_weight_loader.pin_set``
   * - top, SS
     - outputs, setup
     - 70.9
     - 83.7
     - +12.8
     - ``u_result_collector.res_tlast`` to ``res_tlast``
   * - top, SS
     - outputs, hold
     - 29.9
     - 51.9
     - +22.0
     - ``u_result_collector.res_tdata[4]`` to ``res_tdata[4]``
   * - top, FF
     - inputs, setup
     - 168.3
     - 191.6
     - +23.3
     - ``scan_in[13]`` to ``u_broadcast.mid_slot[1][75]``
   * - top, FF
     - inputs, hold
     - 12.2
     - 35.6
     - +23.4
     - ``scan_in[2]`` to ``u_weight_reader.capture_plane[119]``
   * - top, FF
     - outputs, setup
     - 215.7
     - 226.0
     - +10.3
     - ``u_weight_loader.wgt_tready`` to ``wgt_tready``
   * - top, FF
     - outputs, hold
     - 8.1
     - 21.0
     - +12.9
     - ``u_result_collector.res_tdata[75]`` to ``res_tdata[75]``
   * - tile, SS
     - inputs, setup
     - 117.3
     - 134.0
     - +16.7
     - ``rst_n`` to the enable of ``u_weights.u_gate_next``
   * - tile, SS
     - inputs, hold
     - 32.6
     - 49.2
     - +16.6
     - ``wgt_scale[1]`` to ``u_weights.next_scale[1]``
   * - tile, SS
     - outputs, setup
     - 115.7
     - 122.3
     - +6.6
     - ``u_accumulator.shadow[171]`` to ``res_out[171]``
   * - tile, SS
     - outputs, hold
     - 84.2
     - 90.9
     - +6.7
     - ``data_5[254]`` to ``scan_out[3]``
   * - tile, FF
     - inputs, setup
     - 282.5
     - 291.7
     - +9.2
     - ``res_in[147]`` to ``u_accumulator.shadow[147]``
   * - tile, FF
     - inputs, hold
     - 8.3
     - 17.5
     - +9.2
     - ``wgt_scale[1]`` to ``u_weights.next_scale[1]``
   * - tile, FF
     - outputs, setup
     - 235.5
     - 239.6
     - +4.1
     - ``u_accumulator.shadow[171]`` to ``res_out[171]``
   * - tile, FF
     - outputs, hold
     - 36.8
     - 40.8
     - +4.0
     - ``data_5[254]`` to ``scan_out[3]``

The mean arrival that each project session measured equals the offset in the hand-off SDC of the
same corner (top 629.2 ps at SS and 382.5 ps at FF, tile 198.0 and 116.8 ps), although the hand-off
figures were measured on the databases and ours on the netlists.

Where the difference comes from
-------------------------------

On the inputs the hand-off SDC reads 39.3 ps more slack at the top at SS. The worst input path is
the same path under both SDCs, with the same data delay and the same capture clock:

.. code-block:: text

   project's SDC
     0.5  668.5 ^ u_weight_reader.capture_plane[416]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   375.0 1043.5 ^ input external delay
         1324.1   data arrival time
     0.6 1407.2 ^ u_result_collector.read_select[1][13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0 1382.2   clock reconvergence pessimism
           38.6   slack (MET)

   hand-off SDC
     0.0    0.0   clock network delay (propagated)
  1004.2 1004.2 ^ input external delay
         1284.8   data arrival time
     0.6 1407.2 ^ u_result_collector.read_select[1][13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0 1382.2   clock reconvergence pessimism
           77.9   slack (MET)

The term that differs is the port delay's reference. Under the project's SDC the budget starts at
the reference register's clock pin, which the timer reads late for setup (668.5 ps) and early for
hold (590.0 ps, on the path from ``wgt_tlast``). The hand-off SDC starts it at the fixed mean of
629.2 ps, which lies exactly midway. The gap is therefore half the early to late spread of the
reference register's 20 clock buffers, 39.3 ps or 6.2% of the arrival, in setup and in hold alike.
The capture latency, the derates and the reconvergence credit are the same under both SDCs.

Note that the timer gives an input path no reconvergence credit for the reference's clock path,
even where it shares buffers with the capture register. On the setup path above the two share the
tree from ``clk`` to ``clkbuf_3_0_0_clk``, read late at 149.9 ps on the launch side and early at
132.6 ps on the capture side, so 17.3 ps of pessimism stays in the project's figure. On the hold
path they share it to ``clkbuf_12_0_0_clk``, which leaves 47.1 ps. We read the same setup path in
OpenROAD with the same files and the project's SDC. There the budgets count from another register,
read late at 668.7 ps, and the path came out at 38.5 ps with a credit of 0.0 as well.
Sign-off's own setup report of release 1.0.1 (``func`` at SS) shows 0.0 on its worst path, which is
also an input path (``scan_in[13]``, 36.5 ps).

The outputs differ by less, because there the reference pin stands on the capture side, where the
timer does credit the shared tree (21.9 ps on the setup path from ``res_tlast``'s register and
17.3 ps on the hold path to ``res_tdata[4]``). Their gap therefore depends on each path.

Against layout 6e7a448
----------------------

.. list-table::
   :header-rows: 1

   * - difference, hand-off less project
     - layout 6e7a448
     - release 1.0.1
   * - top, SS, inputs setup / hold
     - +31.6 / +32.2 ps
     - +39.3 / +39.3 ps
   * - top, FF, inputs setup / hold
     - +19.3 / +19.2 ps
     - +23.3 / +23.4 ps
   * - top, SS, outputs setup / hold
     - -1.4 / +14.7 ps
     - +12.8 / +22.0 ps
   * - tile, SS, inputs setup / hold
     - +16.7 / +16.6 ps
     - +16.7 / +16.6 ps
   * - tile, FF, inputs setup / hold
     - +9.2 / +9.2 ps
     - +9.2 / +9.2 ps
   * - mean clock arrival of the top, SS / FF
     - 505.9 / 307.4 ps
     - 629.2 / 382.5 ps

The top was laid out again for release 1.0.1, and its mean arrival grew by 123 ps at SS. The input
gap grew with it and is 6.2% of the arrival at both layouts, so the hand-off SDC now reads up to
39.3 ps more input slack than the project's constraints, not 32 ps.

The tile's gaps and hold figures are unchanged, but its setup figures are lower than in the old
table by 4.1 to 14.1 ps. The old comparison timed the final databases, which keep the router's
reading of late data at 0.94 of the tables for the tile. Timed from the release tile's database, the
setup figures come out exactly as in the old table (130.2 and 129.8 ps at SS, 286.6 and 243.2 ps at
FF). The check links the netlists instead, so that it reads the tables as sign-off does. The top's
database keeps a factor of 1, and its input setup figure from the database differs from ours by
1.0 ps.

Bad inputs
----------

The target fails when a session cannot read a file, when an SDC does not load or leaves ports
without a delay, and when the table lacks a figure. It runs three bad inputs each time and must see
each fail:

.. code-block:: text

   missing SDC: FAIL cannot read build/checks/port_budgets/build_r101/missing.sdc
   cut hand-off SDC: FAIL Warning: There are 275 input ports missing set_input_delay.;
     FAIL build/checks/port_budgets/build_r101/cut_handoff_SS.sdc leaves ports without a delay
   table without figures: PORT BUDGETS FAIL 4 figures missing

The cut SDC is the tile's SS hand-off file without the maximum delay of its north inputs. We also
ran the whole target on a copy of the release build whose top FF hand-off SDC lacks the line
``set_output_delay -clock clk -min -382.5 $res_outputs``. It printed the table without that session
and failed:

.. code-block:: text

   FAIL Warning: There are 258 output ports missing set_output_delay.
   FAIL no input_setup figure in build/checks/port_budgets/bad_r101/galloon_mxu_FF_handoff.txt
   check-port-budgets FAIL on build/bad_r101, 33 s

Not checked
-----------

- Only ``func`` was compared. The ``shift`` files and the TT corner were not.
- The check ran on the release build and on the spoiled copy only, not on a build of this commit,
  and it is not part of ``make check-all``.
- The sessions time the router's own extraction. Sign-off extracts again, so its figures differ by
  a few ps (its worst setup path of the top at SS is ``scan_in[13]`` at 36.5 ps, ours
  ``res_tready`` at 38.6 ps).
- Input paths include clock gate enables. The tile's worst input setup path at SS ends at one.
- *Galloon-MXU integration notes*, section Port budgets, says that the timer credits the clock path
  that the reference register shares with the port register. That holds for the outputs only, and
  the notes still give the figures of layout 6e7a448.
