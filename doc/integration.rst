=============================
Galloon-MXU integration notes
=============================

Galloon-MXU is delivered as one hard macro, ``galloon_mxu``, which contains 16
placed copies of the hard tile ``mxu_tile`` and nine SRAMs. The chip places one
macro per cluster, 32 in all. Each macro is fed by its cluster's operand stager
and weight fabric on its west edge and returns results to the vector register
file on its east edge. Its ports, beat formats and ordering rules are specified
in *Galloon-MXU interface*, and its architecture and budgets in *Galloon-MXU
specification*.

These notes are for the engineer who places the macro. Figures name the run
that made them:

- *6cedad2*: the whole ``make signoff`` run from a clean checkout of commit
  6cedad2, and the release runs of the sign-off command at both levels on that
  checkout. It signed off both levels, and the project's checks and
  ``make handoff`` passed in it. Against be4df9b it rewrites one expression of
  the top's result collector as an equivalent four-way choice, which lets the
  top's sign-off run in about 40 GB of memory and gives a slightly different
  netlist, so the top was laid out again with the same ports, outline, pins
  and latency. The tile's layout is release 1.1's. The
  macro delivered from it is this one.
- *be4df9b*: the whole ``make signoff`` run from a clean checkout of commit
  be4df9b, after release 1.1, and the release runs of the sign-off command at
  both levels on that checkout. It signed off both levels, and the project's
  checks and ``make handoff`` passed in it. Against release 1.1 it
  mends the weight path's scale writes, times ``scan_en`` in ``shift``, keeps
  the top's port register clocks near the mean and takes surplus hold buffers
  out of the top's setup paths. The tile's layout is release 1.1's.
- *release 1.1*: the whole ``make signoff`` run from a clean checkout of
  commit 88e973c, the released commit, and the release runs of the sign-off
  command at both levels on that checkout. It gates the top's banks, limits
  the top's global-route repair to failing paths, and returns the tile's cells
  with slack to RVT after routing, with the same ports, outlines and latency.
- *release 1.0.1*: the earlier release, the whole ``make signoff`` run from a
  clean checkout of commit 51823c4, and the release runs of the sign-off
  command at both levels on that checkout. It signed off both levels, and the
  project's checks and ``make handoff`` passed in it. Its tile's layout is that
  of release 1.0, byte for byte (equal ``final.def``), and its views differ
  from release 1.0's only by the arcs of ``scan_en``. Its top was laid out
  again on those views.
- *release 1.0*: the first release, the whole ``make signoff`` run from a
  clean checkout of commit 33d6be9, and the release runs of the sign-off
  command at both levels on that checkout. It signed off both levels, and the
  project's checks and ``make handoff`` passed in it. Its layouts are the same,
  byte for byte, as those of the earlier whole runs of commits 24f806d and
  315ac70, and its report files (the 141 text reports of the levels and of the
  project's checks) equal those of the run of commit 24f806d but for
  the run times that three of them give.

Hand-off views
==============

``make handoff`` gathers every view in ``build/handoff``, one folder per level,
and checks the folder before it ends. It fails when a view is missing or empty,
when an SDC names a file of the sign-off installation, when OpenSTA reads an
SDC on the level's netlist with a warning or an error, or when the copied
reference model fails its own tests. It then spoils a copy of the folder and
must see each of these faults reported.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - View
     - File in ``build/handoff``
     - Target that builds it
   * - layout (GDS), top with the tile merged
     - ``galloon_mxu/galloon_mxu.gds``
     - ``make galloon_mxu-final``
   * - layout (GDS) of the tile
     - ``mxu_tile/mxu_tile.gds``
     - ``make mxu_tile-final``
   * - abstract (LEF)
     - ``LEVEL/LEVEL.lef``
     - ``make LEVEL-abstract``
   * - gate netlist without supply pins
     - ``LEVEL/LEVEL.v``
     - ``make LEVEL-final``
   * - gate netlist with ``VDD`` and ``VSS``
     - ``LEVEL/LEVEL_powered.v``
     - ``make LEVEL-handoff``
   * - parasitics (SPEF)
     - ``LEVEL/LEVEL.spef``
     - ``make LEVEL-final``
   * - tile timing model (Liberty) at SS, TT and FF
     - ``mxu_tile/mxu_tile_CORNER.lib``
     - ``make mxu_tile-abstract``
   * - constraints (SDC), ``func`` and ``shift`` at SS and FF
     - ``LEVEL/LEVEL_MODE_CORNER.sdc``
     - ``make LEVEL-handoff``
   * - reference model, its tests and the vectors they read
     - ``model/``, ``tests/cases/``
     - ``make handoff``

The tile's Liberty views carry their clock to output arcs and clock tree latency
without derates, so a top that derates cell delays puts its own OCV on them, as
ours does at 5%. Their setup and hold arcs keep the tile's own 5% derates,
because a top does not derate timing checks; a top that does would count the
derate twice. The views carry the scan arcs beside the functional ones (see
Test). ``make check-tile-views`` compares every arc of each view with the tile's
own timing at the routed top's worst slew and load on each tile pin, in
``func`` and again for the scan ports in ``shift``, where ``scan_en`` is left
free as in the shift constraints. ``make handoff`` runs only after it passes. Each corner's view is written
in a session of its own with only that corner's libraries loaded
(``flow/common/abstract.tcl``, one make rule a corner), since a session with
several corners loaded gives the fast view the slow corner's clock to output,
which hides hold misses at the top. Such a view would differ from the tile's
own FF timing by far more than the comparison's 3 ps; that case was not tried.

LEVEL is ``galloon_mxu`` or ``mxu_tile``. Every view comes from the level's
final database. Both netlists hold the same cells, without tap and filler cells.
The kit's platform has one set of extraction rules (``rcx_patterns.rules``), so
each level has one SPEF, extracted from the final layout with those rules and
used at every corner.

The copied model runs from the hand-off folder with ``python3 -m pytest
model/tests``. Its tests read ``tests/cases`` beside it.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Signal pin layers
     - Supply pins
   * - ``galloon_mxu``
     - 489.402 x 301.590 um
     - M4, scan pins M6
     - M9
   * - ``mxu_tile``
     - 81.918 x 62.910 um
     - M3 (north, south), M4 (west, east)
     - M5

The macro routes signals on M1 to M7 and keeps M8 and M9 for its supply grid.
Its LEF obstructs M1 to M9 over the whole outline, so no wire of the chip
crosses it. Pins stand on the macro edge, 0.084 um deep on M4 and 0.070 um deep
on M6. Heights are from the macro's lower edge (release 1.1, the same as in
release 1.0).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Height
   * - ``act_tdata``, ``act_tuser``, ``act_tvalid``, ``act_tready``
     - west
     - M4
     - 156.720 to 220.728 um
   * - ``clk``
     - west
     - M4
     - 153.696 um
   * - ``rst_n``
     - west
     - M4
     - 150.720 um
   * - ``scan_en``
     - west
     - M4
     - 147.696 um
   * - ``wgt_tdata``, ``wgt_tuser``, ``wgt_tvalid``, ``wgt_tlast``, ``wgt_tready``
     - west
     - M4
     - 80.688 to 144.744 um
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - east
     - M4
     - 118.704 to 182.712 um
   * - ``scan_in[15:0]``
     - west
     - M6
     - 16.256 to 285.152 um, one beside each tile row's chain
   * - ``scan_out[15:0]``
     - east
     - M6
     - the same heights as ``scan_in``

The exact pin shapes are in the LEF. Every output comes straight from a
register, and every input goes straight into one except ``act_tvalid``,
``wgt_tvalid``, ``wgt_tlast``, ``res_tready`` and ``rst_n``, which pass through
logic first (*Galloon-MXU specification*, section Port budgets). Their slacks
are in the top inputs' rows of the worst port slacks under Port budgets.
The budgets below assume an input driver of the strength of
``BUFx2_ASAP7_75t_L`` and a 4 fF output load.

Clock
=====

The macro has one clock pin, ``clk``, on the west edge between the activation
and the weight pins. The chip delivers it at 833.3 ps in ``func`` and at 10 ns
in ``shift``, from the same source as the memory-side fabric. Every port
register is on ``clk``, so nothing crosses a clock domain at the boundary. The
top's tree drives the clock pins of the 16 tiles (tile ``clk`` is at the middle
of the tile's south edge) through one clock gate per tile, and each tile has a
tree of its own.

Insertion delays are late arrivals with the 5% derate, from the ``clk`` pin of
the level, on its final layout with its extracted parasitics (6cedad2).

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS
     - FF
   * - top flops, range (mean)
     - 595.5 to 657.0 ps (625.8)
     - 360.3 to 404.6 ps (379.6)
   * - SRAM clock pins
     - 621.7 to 639.2 ps
     - 377.7 to 394.5 ps
   * - tile ``clk`` pins
     - 395.8 to 431.0 ps
     - 241.1 to 263.8 ps
   * - flops inside a tile, from the tile's ``clk``, range (mean)
     - 199.0 to 226.6 ps (214.5)
     - 116.9 to 135.4 ps (125.8)
   * - port budget reference, top
     - 587.7 ps
     - 357.0 ps
   * - port budget reference, tile
     - 197.8 ps
     - 116.6 ps

The port budgets count from the mean clock arrival at the level's registers.
The reference in the table is that mean as the project's constraints compute
it. It lies between the early and the late arrival of the register at the mean,
which is why it is lower than the late mean above. From the tiles' views, the
tiles' flops are clocked 570.1 to 645.9 ps after the macro's ``clk`` pin at SS
and 344.1 to 391.7 ps at FF (6cedad2), so the latest tile flop is at most
20.0 ps (SS) and 12.1 ps (FF) after the top's mean. The top's registers behind the bank gates are among the top flops in
the table. The top's clock
reports ``final_SS_tile_clocks.txt`` and ``final_FF_tile_clocks.txt`` list
every tile.

Flat timing of the whole unit, the top's netlist with the sixteen tile netlists
and both levels' parasitics, passes at the frozen latency: setup +33.9 ps at SS
between registers and +35.9 ps on port paths, hold +8.4 ps at FF and
+6.9 ps on port paths, and ``shift`` passes (6cedad2,
``make check-flat-timing``). The port paths are reported only, because the
flat netlist's mean arrival, which places the port delays, takes in the tiles'
flops.

Port budgets
============

The budgets are the specification's, in *Galloon-MXU specification*, section
Port budgets. Minimum delays are 0. Each interface's handshake signal that flows
the other way takes the interface's budget.

The hand-off SDC gives each budget as a plain delay against the edge at the
``clk`` pin, with the clock propagated through the macro: an input delay is the
budget plus the reference of the corner, and an output delay is the budget less
it. There is one file for each mode and corner, written by
``flow/common/handoff_sdc.tcl`` from the project's own constraints and the
reference of that corner.

.. list-table::
   :header-rows: 1

   * - Ports of ``galloon_mxu``
     - Mode
     - Budget, in and out
     - Input delay, SS / FF
     - Output delay, SS / FF
   * - ``act_*``
     - ``func``
     - 330 ps
     - 917.7 / 687.0 ps
     - -257.7 / -27.0 ps
   * - ``wgt_*``
     - ``func``
     - 420 ps
     - 1007.7 / 777.0 ps
     - -167.7 / 63.0 ps
   * - ``res_*``
     - ``func``
     - 375 ps
     - 962.7 / 732.0 ps
     - -212.7 / 18.0 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``
     - 420 ps
     - 1007.7 / 777.0 ps
     - -167.7 / 63.0 ps
   * - every port but ``clk``
     - ``shift``
     - 2.0 ns
     - 2587.7 / 2357.0 ps
     - 1412.3 / 1643.0 ps
   * - every port, minimum
     - both
     - 0
     - 587.7 / 357.0 ps
     - -587.7 / -357.0 ps

The tile's files follow the same rule from 197.8 ps at SS and 116.6 ps at FF,
with 300 ps on the north and south inputs and 430 ps on the west inputs and
east outputs in ``func``, and 2.0 ns in ``shift``.

The project's own constraints count each budget from one register near the
mean, on the macro's own tree, read late for setup and early for hold. The
plain delays count from the fixed mean, so the macro's tree then carries its
full 5% derate against the chip's clock, which the chip must model on its own
side. ``make check-port-budgets`` times both on the final netlists with their
parasitics, one corner a session. In 6cedad2 the worst port slacks are:

.. list-table::
   :header-rows: 1

   * - Port paths
     - Project's SDC, SS
     - Hand-off SDC, SS
     - Project's SDC, FF
     - Hand-off SDC, FF
   * - top inputs, setup
     - 34.2 ps
     - 72.5 ps
     - 169.6 ps
     - 192.3 ps
   * - top inputs, hold
     - 27.5 ps
     - 65.9 ps
     - 11.1 ps
     - 33.7 ps
   * - top outputs, setup
     - 69.8 ps
     - 77.8 ps
     - 241.1 ps
     - 245.0 ps
   * - top outputs, hold
     - 101.1 ps
     - 79.6 ps
     - 44.0 ps
     - 33.3 ps
   * - tile inputs, setup
     - 117.2 ps
     - 134.2 ps
     - 278.9 ps
     - 287.7 ps
   * - tile inputs, hold
     - 31.9 ps
     - 48.9 ps
     - 8.5 ps
     - 17.3 ps
   * - tile outputs, setup
     - 55.1 ps
     - 62.1 ps
     - 224.6 ps
     - 228.2 ps
   * - tile outputs, hold
     - 109.5 ps
     - 116.5 ps
     - 46.3 ps
     - 49.9 ps

On the top's inputs the hand-off files read 38.3 ps more slack at SS and
22.7 ps at FF than the project's constraints in setup, and 38.4 ps and 22.6 ps
in hold. The difference comes from the reference alone. On the worst input path
of release 1.0.1 (``res_tready`` into the collector's read select) both files
give the same data delay and the same capture clock. The project's input delay
starts at its reference register's clock pin, read late for setup and early for
hold, while the hand-off delay starts at the mean between them. The timer gives
an input path no credit for the clock tree that the reference register shares
with the capture register, so the project's figure keeps half the spread of
that register's late and early arrival on each side. Output paths get the
credit, so their gap is smaller and varies by path. Sign-off judges the
project's constraints, so the signed-off margins are the smaller ones.
The run record *Port budgets of release 1.0.1* gives the reports of that path.

Reset
=====

``rst_n`` is synchronous and active low, timed as a port with the 420 ps
budget, so the chip must drive it from a register on ``clk``. One cycle is the
shortest pulse. When ``rst_n`` is sampled low at edges E to E+N-1,
``act_tready``, ``wgt_tready`` and ``res_tvalid`` stay low after every edge
from E through E+N+1, and the first transfer can take place at edge E+N+3.
Reset clears the configuration, both weight sets, the queues and every block
and result in flight. *Galloon-MXU interface*, section Reset, gives the full
rule, including what happens to a transfer at edge E.

The tiles leave reset one edge after the top, and the tile clock gates stay
open until they have, so a one-cycle pulse reaches every register.

Streams
=======

- At full rate with the fewest groups per set, the weight fabric must keep
  ``wgt_tvalid`` high on every load cycle (*Galloon-MXU specification*,
  section Throughput).
- The stager must not select a set that no pending load can fill, because the
  unit then waits until reset.
- While ``res_tvalid`` is low, ``res_tdata`` holds the last beat that the port
  register took, since its clock gate opens only for a beat. The interface
  leaves it open there, so the receiver must not read it.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The macro's supply pins are its M9
straps, which run nearly the full height of the macro: 31 straps per net,
1.6 um wide, one net every 15.642 um (a sixth of the tile column pitch) with the
two nets interleaved. The chip's supply reaches them from above, through V9 from
the pad layer, because the LEF obstructs M9 around them. Below them the macro has an M8 mesh, four VDD and VSS pairs of
0.48 um straps per tile row pitch (18.7 um apart) over the tiles, and via
stacks from M8 to the M5 straps of the tiles and the SRAMs (release 1.1).

The static IR drop limit of 2% per rail at SS (12.6 mV of 0.63 V) is shared between the
levels, and the drops add. The SRAMs are counted at 5 mW per
``fakeram_256x128`` and 3 mW per ``fakeram_256x64``, 43 mW for the nine.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Fed at
     - Measured (VDD)
     - Run
   * - ``mxu_tile``
     - 0.5% (3.15 mV)
     - the M8 landings on its M5 straps
     - 0.44% (2.76 mV)
     - 6cedad2
   * - ``galloon_mxu``
     - 1.5% (9.45 mV)
     - every M9 strap of the macro
     - 1.34% (8.47 mV)
     - 6cedad2

The whole 2% is spent inside the macro. The chip's drop from its bumps to the
macro's M9 straps is not in either share, and the chip must budget it on top.
The macro took 262.3 mW at SS in the sustained workload, 215.2 mW of it in the
nine SRAMs and the sixteen tiles (6cedad2; 261.9 mW in release 1.1),
which the chip's grid must carry for each of the 32 macros. With the unit
idle its standard cells take 7.67 mW (6cedad2, ``make check-targets``).

Test
====

The macro has full scan with 16 chains from ``scan_in[15:0]`` on the west edge
to ``scan_out[15:0]`` on the east edge. ``scan_en`` selects shift, at 10 ns
(100 MHz), and is also the test enable of every clock gate. It must be low in
``func`` and may change only while ``clk`` runs at 10 ns, with the 2.0 ns budget
of every port in ``shift``. Our sign-off times its tree from the pin to every
scan flop and clock gate in ``shift``. Chain 4r+q passes about 727 of the top's own flops and then tile chain
q of the four tiles of tile row r, from west to east.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops (6cedad2)
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - 4,815
   * - 1, 5, 7, 9, 13, 15
     - 4,819
   * - 3, 11
     - 4,820

The longest chain takes 4,820 shift cycles, 48.2 us at 100 MHz. The kit's scan
flop has only an inverted output, so every flop passes its data on inverted,
and a chain with an odd number of flops delivers its input inverted. The chain
lists are written by the flow in ``build/LEVEL/scan_chains.txt``.

Each of the tile's Liberty views holds setup and hold arcs at ``scan_in[3:0]``
and ``scan_en`` and clock to output arcs at ``scan_out[3:0]``, beside the
functional arcs. The views are written from the functional constraints with
``scan_en`` left free. That adds the arcs of ``scan_en`` and leaves every other
arc as it was with the enable held low, table for table. The scan flop's check
at its scan input does not depend on the enable, so the chains' arcs were
already in the views of release 1.0, and only ``scan_en`` had none. A top that
times the tiles by these views in ``shift`` therefore times every path into
and out of the tile scan pins, as our sign-off does. In 6cedad2 the flat
timing of the whole unit in ``shift``, with ``scan_en`` free
(``make check-flat-timing``), gives +9,321.4 ps setup at SS and +60.9 ps hold
at FF on the paths into the tiles, and +9,211.6 ps and +75.9 ps on the paths
out of them.

Estimates
=========

The kit's SRAM views are typical-only abstract models, with no layout. These
figures rest on them and are therefore estimates:

- every timing figure of the top on paths into or out of an SRAM, which take
  10% derates instead of 5%, and the SRAM clock arrivals above
- the top's power and its IR drop, in which the SRAMs count at their fixed
  figures
- the flat timing, which takes the same SRAM views

The top's GDS holds the SRAMs as empty cells named ``fakeram_256x128`` and
``fakeram_256x64``, and the chip must merge the memories' own layouts into them.

Not provided
============

- A timing model of the top. The chip times the macro from its netlist, SPEF and
  SDC, with the tiles by their Liberty views or flat by their netlists and SPEF.
- A build at P = 16 products per tile per cycle. The requirements accept it, but
  the RTL stops elaboration when it is selected.
- SPEF at more than one extraction corner, because the kit has one set of rules.
