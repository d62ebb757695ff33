Tile after the copy select change
=================================

The targets check counted 25 sinks on one of the 32 copies of the tile's shadow copy select against
the specification's 24 (8 multiplexers, 16 pins through their inverted select and one scan input).
The RTL change after the freeze (commit ae69020) makes 64 copies of four shadow bits each.

First layout and sign-off of the new RTL, with the tile flow of that commit:

.. code-block:: text

   final timing: WNS 18.2 ps, TNS 0.0 ps, hold SS 31.4 ps, hold FF 11.2 ps
   FAIL  slack  setup/func/SS: -0.004642 ns (at least 0),
                u_accumulator.accumulator_12[23]$_DFF_P_/QN to u_accumulator.small_13[16]$_DFF_P_/D;
                5 of 8195 endpoints miss, by 0.009986 ns in all

Sign-off read the accumulator recurrence 23 ps slower than the router's extraction. The repair on
extracted wires now keeps 30 ps of setup in hand (commit b03f49e). The flow then ended at +30.5 ps,
and sign-off passed setup at +9.5 ps on the same outline.

The new cell area also widened the outline, which the floorplan script derived from it, from 81.918
to 82.242 um, and the die with it. The outline is frozen, so the script now uses the frozen
81.918 x 62.910 um and prints the derived one (commit 3bf18a1).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (35f7fe5)
     - 64 copies, first layout
     - 64 copies, whole run of make signoff
   * - setup at SS
     - +41.8 ps
     - -4.6 ps
     - +43.1 ps
   * - hold
     - +9.9 ps
     - +10.5 ps
     - +8.3 ps
   * - placed cells / logic cells
     - 21,095 / 16,244
     - not kept
     - 20,604 / 16,224
   * - utilization
     - 67.4%
     - not kept
     - 67.0%
   * - IR drop at the M8 landings
     - 0.44%
     - not kept
     - 0.45%
   * - verdict
     - SIGNOFF PASS
     - FAIL (slack, record)
     - SIGNOFF PASS

The whole run is the tile step of ``make signoff`` on commit 1e8987d, from a clean checkout, with
its figures recorded in ``runs/signoff.csv``.
