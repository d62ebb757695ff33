Tile sign-off on the frozen RTL
===============================

RTL of commit 35f7fe5 (the freeze), tile back end of commit d077856: clock tree from the south
edge through the stage gates, repair after the tree and once more on extracted wires after
detailed routing with an 8 ps hold margin, global route cutting 5% of each layer's tracks, timing
without crosstalk as sign-off reads it.

Before the final run, three changes followed from reports:

- The global route after the last RTL change left two gcell edges over capacity beside the middle
  M5 straps with a 10% track cut, and the stage stops on overflow. A 5% cut leaves none, because the
  via stacks from the rails already take tracks in the strap columns.
- The M5 straps went from 0.216 to 0.408 um when the drop with sources at the top's M8 landings
  read 3.11 mV against the tile's 3.15 mV share.
- The sign-off configuration now feeds the tile at those landings.

The whole run (``signoff run signoff/mxu_tile.toml --record``, 6 threads, about 22 minutes) gave
SIGNOFF PASS, with 26 checks passed and frozen, macros, antenna, rebuilt, levels, goals, faults and
record not applicable. The verdict lines are in ``mxu_tile_signoff_excerpt.txt`` and the recorded
figures in ``signoff.csv``.

The earlier column is the whole run on the RTL before the last change (every check passed but
record, with the default supply feeds).

========================================  ================  ================
figure                                    RTL 6b2272e       final run
========================================  ================  ================
setup slack, SS (ps)                      +32.4             +41.8
hold slack, FF (ps)                       +7.3              +9.9
clock latency / skew (ps)                 192 / 19.2        192 / 12.6
static drop, VDD (mV, share 3.15)         1.79 (all M5)     2.75 (landings)
power on the workload, SS (mW)            9.48              9.54
mutants caught, all / control             93% / 75%         93% / 75%
lines / branches covered                  100% / 100%       100% / 100%
logic cells / placed cells                16,275 / 21,461   16,244 / 21,095
utilization                               68.4%             67.4%
router violations, DRC markers judged     0, 0              0, 0
========================================  ================  ================

The earlier run's drop fed the tile over every M5 strap and so left out the strap between landings.
The final figure uses the landings and meets the tile's 0.5% share with 0.4 mV to spare.

Survivors that sign-off noted (the bars are met): seven in the accumulator and tile stage gates, each
a gate enable held on, or a reset of a register that only the valid bit of the same stage reads.
The testbench cannot see them at the ports, because the next group's first block overwrites what
they leave.

Not covered by this run: timing of the tile inside the top (see the flat timing check).

