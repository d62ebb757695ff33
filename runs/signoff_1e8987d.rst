Whole run of make signoff, commit 1e8987d
=========================================

``make signoff`` ran from a clean checkout of commit 1e8987d: both levels from RTL to GDS, the sign-off
command on each with ``--record``, the project's checks and the hand-off views. The tile passed every
check. The top failed four:

.. code-block:: text

   SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record
   SIGNOFF FAIL galloon_mxu (not signed off): 25 passed; failed: equiv, rtl, slack, clocks
     equiv, rtl  run error [[inserted]] ports: u_tile_*/scan_in* matches no port of the final netlist
     slack       setup/func/SS: -0.00907 ns, u_tile_0/res_out[146] to
                 u_result_collector.res_tdata[146]$_DFFE_PP_/D; 28 of 36238 endpoints miss
     clocks      slew/func/TT: 69.411 ps (at most 60), u_broadcast.row_slot[2][194]$_DFF_P_/CLK;
                 181 of 11618 pins over
   check-scan-shift   PASS: 4 tile chains and 16 routed top chains shift
   check-reset-x      PASS
   check-flat-timing  FAIL: setup at SS misses by 128.3 ps at 1110 endpoints; output hold at FF
                      -3.4 ps (res_tdata[24])
   check-targets      PASS: idle 8.7%, SLVT 3.1% of the unit, sinks 22 (tile) and 17 (top)
   handoff            passed

The top's routing, DRC, LVS, IR drop (1.40% on VDD against the top's 1.5%), power (284.9 mW at the
workload), electrical limits, the bench on the final netlist, mutants (26 of 30, and 18 of 20 in
control logic) and coverage all passed in this run. The top has 33,274 synthesized and 61,462 placed
cells.

Diagnosis and fixes
-------------------

- equiv and rtl: the configuration named the tiles' scan inputs as inserted ports, which they are
  not. They are now held at 0 for the functional comparison (commit bc6eb7a), where the tiles ignore
  them.
- slack: the router's extraction read the paths from the tiles' shadows into the result port
  register at +28.1 ps, sign-off at -9.1 ps. The ECO stage now repairs setup with a 40 ps margin on
  extracted wires (commit b47bba3). On the same routed layout that gave +5.7 ps at SS and +8.0 ps hold
  at FF in a sign-off run of slack, electrical and routing.
- clocks: the tree aimed at 40 ps still gave 181 leaves over 60 ps at TT on routed wires, the worst on
  the row registers in their narrow bands. The tree now takes leaf clusters of at most 16 registers
  and 30 um (commit b47bba3).
- flat timing: from tile 0's shadow register to the result port register the flat path launches at
  663.7 ps (the tile's own tree adds 211 ps to the 452.6 ps at its clock pin) and reaches the tile's
  ``res_out`` pin at 886.7 ps, 434 ps after the clock pin, where the tile's Liberty view gives 342 ps.
  The capture clock of the collector is 525.6 ps. So the top was placed, repaired and signed off
  against a view 92 ps too fast on these paths, and the collector's row and bypass multiplexers with
  their long wires take 580 ps after the pin. This is open. The fixes that we see are a capture
  register for the shadow chains in the collector, which the RTL and the unload schedule would have
  to take, or a later clock for the collector's buffer registers, which are not port registers, with
  the bypass into the port register removed.

The top of b47bba3 was rebuilt from the placed database of this run, whose inputs these commits do
not change, through the tree, routing, the ECO stage and fill, and signed off whole; see the next
section.

Top of commit bc6eb7a
---------------------

The top was rebuilt from the placed database of the run above with the ECO setup margin, the short
clock leaves and the corrected scan entry, and signed off whole with ``--record``:

.. code-block:: text

   SIGNOFF FAIL galloon_mxu (not signed off): 28 passed; failed: rtl
     rtl    error run: read_verilog: yosys exited with -9 ...; read_slang: yosys exited with -9
   slack    setup/func/SS +0.0086 ns; hold +0.0074 ns (FF)
   clocks   slew/func/TT 36.487 ps (at most 60); port_skew/func/SS 0.0188 ns (at most 0.041665)
   ir       drop/VDD 1.406 % (at most 1.5), 8.86 mV
   mutants  29 of 30, and 18 of 20 in control logic

The rtl check lost its two Yosys processes to the machine's memory (43 GB between them); the project's
flat timing and targets checks were running beside the run at the time. Run alone on the same layout
(``signoff run --only rtl``) it passed 6 of 6. A second whole run lost the same check to memory with nothing else running on the machine, so
the run's own checks beside it are enough to fill the 47 GB, and it was stopped. ``make signoff``
now runs the top on two cores; no whole run has tried that yet.

The project's checks on this top:

.. code-block:: text

   check-flat-timing  FAIL: setup at SS misses by 106.7 ps at 835 endpoints (TNS -25.1 ns);
                      hold +8.2 ps, at the ports +4.8 ps (FF); shift mode passes
   check-targets      PASS: idle 9.7% (28.01 of 287.31 mW), SLVT 3.5% tile, 1.1% top, 3.1% unit,
                      sinks 22 (tile) and 17 (top), utilization 66.5% (tile) and 19.4% (top)
   check-scan-shift   PASS: 4 tile chains and 16 top chains shift; the cut chain fails

.. list-table::
   :header-rows: 1

   * - figure
     - top, 1e8987d
     - top, bc6eb7a
   * - setup at SS (sign-off)
     - -9.1 ps, 28 endpoints
     - +8.6 ps
   * - hold at FF (sign-off)
     - +8.0 ps
     - +7.4 ps
   * - clock slew at TT
     - 69.4 ps, 181 pins over 60
     - 36.5 ps
   * - IR drop, VDD
     - 1.40%
     - 1.41%
   * - flat setup at SS
     - -128.3 ps, 1110 endpoints
     - -106.7 ps, 835 endpoints
   * - placed cells
     - 61,462
     - 62,149
