=============================
Galloon-MXU integration notes
=============================

Galloon-MXU is delivered as one hard macro, ``galloon_mxu``, which contains 16
placed copies of the hard tile ``mxu_tile``. The cluster places one macro per
cluster, fed by the operand stager and the weight fabric on its west edge and
returning results to the vector register file on its east edge.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - ``galloon_mxu``
     - ``mxu_tile``
   * - layout (GDS), routed netlist and parasitics (SPEF)
     - ``make galloon_mxu-final``
     - ``make mxu_tile-final``
   * - abstract (LEF)
     - ``make galloon_mxu-abstract``
     - ``make mxu_tile-abstract``
   * - timing model (Liberty) at SS, TT and FF
     - none: the top is timed from its netlist, SPEF and SDC
     - ``make mxu_tile-abstract``
   * - constraints (SDC) for ``func`` and ``shift``
     - ``constraints/``
     - ``constraints/``

Each target writes its views under ``build/`` with the level's name, and
``make handoff`` gathers all of them in ``build/handoff`` once
``make check-tile-views`` has compared each Liberty view with the tile's own
timing. The views' clock to output arcs and clock tree agree with the tile
within 0.5 ps. Their setup and hold arcs include the tile's 5% OCV derate, so
they read up to 23 ps longer at SS than the tile's bare timing, and a top that
derates timing checks would count it twice. The check fails on these arcs, and
the item is open in ``signoff/pending``.

The reference model in ``model/`` is handed over with the views, so that the
cluster's own tests can predict every result bit. The SRAM timing views of the
kit are typical-only abstract models, so every timing figure that depends on
them is an estimate.

Clock
=====

The macro has one clock pin, ``clk``. The cluster delivers it at 833.3 ps in
``func`` and 10 ns in ``shift``, from the same source as the memory-side fabric.
Every port register of the macro is on ``clk``, so there is no crossing at the
boundary. The port budgets in *Galloon-MXU specification* are stated at the mean
clock arrival at the port registers, and the cluster balances its own clock to
that point.

Reset
=====

``rst_n`` is synchronous and active low, and the cluster must drive it from a
register on ``clk``. The specification gives the shortest pulse, and
*Galloon-MXU interface* gives the cycles for which the ports stay closed and
what a reset drops.

Ports
=====

- The activation pins take about 64 um of the west edge above its middle and
  the weight pins the same below it, with ``clk``, ``rst_n`` and ``scan_en``
  between them. Results leave the middle of the east edge over about 64 um.
  These pins are on M4.
- Each ``scan_in`` pin stands on the west edge and each ``scan_out`` pin on the
  east edge at the height of its tile row's chain, on M6.
- Every port is one register from its pin, and the budgets assume an input
  driver of the strength of ``BUFx2_ASAP7_75t_L`` and a 4 fF output load.
- At full rate with the fewest groups per set, the weight fabric must keep
  ``wgt_tvalid`` high on every load cycle (see the specification, section
  Throughput).
- The stager must not select a set that no pending load can fill, because the
  unit then waits until reset.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The macro's supply pins are its M9
straps, and the cluster's grid connects to them from above. The whole static IR
drop limit of the requirements is spent inside the macro, as the specification
shares it between the tiles and the top, so the cluster's own drop to the M9
pins must be budgeted by the cluster on top of it. The planned full-load power
at SS is about 160 mW in the tiles and 43 mW in the SRAMs, plus the top's
logic.

Test
====

The macro has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
shifted at 100 MHz with ``scan_en`` high. ``scan_en`` is also the test enable of
every clock gate. It must be low in functional operation.

The kit's scan flop has only an inverted output, so every flop passes its data
on inverted. A chain of n flops delivers its input inverted when n is odd, and
the chain lists written by the flow give each n.
