=========================
Galloon-MXU design review
=========================

The first plan was reviewed against the requirements before any design work.
Each fault below was shown with a concrete failing case worked by hand, and no
tools were run for the review. The plan was corrected for every fault except
where a reason is given. The specification states the corrected design.
Rows 13 and 14 come from a second review of the result path at RTL freeze, and
row 14 replaces the decline in row 4. Rows 15 to 18 come from a review of the
clock-gating plan for the top's banks, made from the specification and the plan
alone before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With eight-bit weights the weight path was two edges longer than the
       issue-to-swap path, so reads started two cycles before token 0 of their
       block was issued. A one-cycle gap in ``act_tvalid`` before token 0 let
       block b+1 overwrite block b in the next registers of tiles 0 and 1, and
       channels 0 and 1 were wrong.
     - serious
     - Reads of block b+1 start in the issue edge of token 0 of block b. The
       issue-to-swap path was lengthened by two broadcast stages to equal the
       weight path (L = 16).
     - ``+test=gaps`` (a gap before every token position, with E4M3, E3M2 and
       E2M3 weights, and a hold at a group start), ``+test=config`` (a packet
       just before token 0), and the top's assertion that a next weight
       register is loaded once between swaps
   * - 2
     - At eight-bit weights, nb = 32 and four groups per set, a load could start
       only after its set stopped being active and after the registered
       ``wgt_tready``. Every set switch slipped by 10 to 15 cycles (99.0% at
       nb = 32, 93% at nb = 4).
     - serious
     - A set is released when the reads for the other set begin, which follows
       its own last read launch. The loader accepts beats ahead so that its
       first write lands in the first free cycle, and a load is complete with
       its last write.
     - ``+test=workload`` (four groups per set at nb = 32 and two E2M1 groups
       at nb = 64, failing on any lost slot or any fall of ``wgt_tready``
       inside a load) and ``+test=rates`` at nb = 4 and 5
   * - 3
     - The rule "a group waits until its set's latest load is complete" passed
       right after reset, so the first group read unwritten SRAM. At a layer
       change a group read the previous layer's weights, a per-set loaded flag
       could deadlock both streams, and a packet and a load starting in one
       cycle mixed planes in one SRAM.
     - serious
     - One arbiter keeps each set empty, loading, full or in use. Reset empties
       both sets, a group waits until its set is full or in use, and a load
       waits only while its set is full or in use.
     - ``+test=sets`` (a first group on set 1, late weights, an overlong load,
       a packet and a load starting in one edge, and the stated deadlock
       cleared by reset), with the testbench's watchdog
   * - 4
     - The first plan claimed full rate from nb = 3. The shadow copy is
       committed about 15 edges before it happens and ``res_tready`` can fall
       in between. At nb = 3 the resulting hold stopped issue for 12 of every
       24 cycles.
     - serious
     - The sequencer commits a copy only when the previous group's beats that
       have not left the shadows fit into the collector's free entries (a
       four-beat buffer and the port register). Full rate at nb = 2 and 3 would
       need a much larger buffer or a second shadow copy. This is declined, because the requirements give each tile one
       shadow copy, and the specification states the lower rates.
     - ``+test=rates`` (nb = 1, 3, 4 and 5) and ``+test=backpressure`` (a
       stall on every beat position, drops around the hold decision and holds
       at every group start)
   * - 5
     - The idle ratio and the static IR drop were judged at TT, while the
       requirements give SS, 0.63 V and 100 C. Leakage at SS is about ten times
       that at TT, so 11% idle at TT is about 17% at SS.
     - serious
     - Power and IR drop are judged at SS at both levels, and the idle-ratio
       script uses SS.
     - the power and IR checks of both sign-off configurations, whose locked
       limits set the SS corner, and ``make check-targets``, which takes the
       idle ratio at SS from the idle and workload windows of the testbench run
       on the netlists
   * - 6
     - The sequencer leaves reset two edges before the tiles, so a one-cycle
       reset pulse turned the tile clocks off before any tile register was
       reset.
     - moderate
     - The tile clock gates stay enabled until reset has left every tile
       register, and the specification states the shortest pulse.
     - ``make check-reset-x`` (the top RTL and the tile netlist in four-state
       simulation after one- and two-cycle pulses), and ``+test=reset``
       (pulses of 1, 2 and 7 cycles in mid-traffic and at each edge of an
       unload, each followed by an access in the first allowed cycle)
   * - 7
     - E4M3 blocks with both scales 61 and S = 2^24 - 1 give 2^-126 - 2^-150.
       Rounded with an unbounded exponent it stays below 2^-126 and flushes to
       0x00000000, while rounding on the subnormal grid gives 0x00800000. The
       sign of S = 0 after a flushed -0 was also open.
     - moderate
     - Tininess is judged after rounding with a 24-bit significand and an
       unbounded exponent, S = 0 is +0, and zero sums take their sign from IEEE
       754.
     - ``model/tests/test_result.py`` (minimum-normal and zero-sign classes)
       and ``+test=vectors`` (cases ``review_vectors`` and
       ``edge_min_normal``)
   * - 8
     - A second packet in one group could change the set after the next
       group's first block had been read, and a change from eight-bit to
       four-bit weights between groups gave the tile one format for two blocks
       that needed different ones.
     - moderate
     - The later packet wins and reads already begun are redone. Each tile
       keeps the weight format with its next register. A packet that switches
       back after the other set's reads began still finds the set in use
       released, and the interface states that outcome and the order that the
       stager must avoid.
     - ``+test=config`` (a second packet to set 1, two packets of which the
       last wins, E2M1 then E4M3 weights on one set), ``+test=sets`` (a switch
       reversed after the reads began) and ``+test=vectors`` (cases
       ``config_set_change_in_group``, ``config_switch_back`` and
       ``format_switch_back_to_back``)
   * - 9
     - At P = 16 with the accumulator at 64.0 and a block of two 2^-18
       products in different halves, one rounding gives 0x42800001 and a
       rounding per half gives 0x42800000.
     - moderate
     - The two half sums form one exact S before scaling. P is set once in an
       include read by the tile, the sequencer and the testbench.
     - ``model/tests/test_result.py`` (block sum class) and ``+test=vectors``
       (case ``review_vectors``), at P = 32 because P = 16 is not built
   * - 10
     - Every set switch needs a configuration packet, and its beat carries no
       block, so no workload reaches exactly full rate.
     - moderate
     - None. Configuration is in-band and per packet by requirement, and the
       loss is one slot per set. The rate figure counts these beats as lost
       slots.
     - the rate figure of ``+test=workload``
   * - 11
     - A tile fed along all of its M5 pins sees no drop along its straps, and
       the top's analysis ends at the via landings, so the strap between two
       landings counted in neither level. At a 32 um M8 pitch it alone exceeds
       the tile's share.
     - moderate
     - The specification fixes the M8 pitch over the tiles, and the tile's IR
       check places its sources at the landing points.
     - a static analysis of the routed tile with its sources at the landings
       (commit ea06b25). The tile's sign-off configuration does not yet place
       its sources there, so its IR check does not yet cover this case.
   * - 12
     - The registers named for the top added up to about 6,000 flops against
       the 4,700 stated, before loader staging, the sequencer and the duplicates
       for the 24-sink limit.
     - moderate
     - The top budget was restated from a register list per unit (about 6,500
       flops, near 20,000 cells), and the row registers' share of the channel
       between tile columns 1 and 2 was checked.
     - flops per top module from the top's synthesis, against the list in the
       specification
   * - 13
     - Group A ends on set 0 while the packet of group B, which selects the
       still empty set 1, and B's first blocks wait at the queue head. Had the
       copy strobe been sent only with B's first token or when no group
       follows, A's 16 results would stay in the shadows until set 1 is
       loaded, and a cluster that loads set 1 only after it has A's results
       would hang.
     - serious
     - No change. The sequencer issues the strobe as soon as the hold allows,
       whatever the next group does, and the specification and interface now
       state that results never wait for later traffic.
     - ``+test=withheld_load``, which keeps set 1's load back until all 16
       beats of A have arrived and fails if they are not there 42 cycles after
       A's last beat, then checks B's results. It passed on the RTL before
       and after row 14's change.
   * - 14
     - The requirements give full rate from four groups per set with no
       minimum nb, but with a four-beat buffer (five credits) groups started
       at least 28 cycles apart, so nb = 2 and 3 ran at 57.14% and 85.71% and
       nb = 1 at 28.57%, where the port allows 50%. The copy decision is made
       16 edges before the copy lands, and it must reserve room for every beat
       still behind ``res_tready``.
     - serious
     - The buffer has 16 entries (17 credits), which gives full rate from
       nb = 2 and 50% at nb = 1. The strobe also waits until the group ahead
       has at most 14 beats left to move, so that its shadows are empty when
       the copy lands. The specification derives the depth.
     - ``+test=rates`` (nb = 1 to 5, failing on any slot lost beyond the
       configuration beats and the port's 16 cycles per group),
       ``+test=backpressure`` (nb = 2 at full issue rate with ``res_tready``
       random and low for 20 to 60 cycles), and the sequencer's assertion that
       the shadows are empty when a copy lands
   * - 15
     - The plan gated the broadcast's root slot with the queue's head valid.
       The root loads the issue register's slot one edge after the issue, so
       after a burst A, B followed by a gap the head was empty at B's root
       edge. The root kept A while ``root_valid`` rose for B, and the tiles
       took A's data, token and flags as B.
     - serious
     - The root's gate takes ``issue_valid``, exactly like the mid and row
       slots take the valid beside them. The issue register, which loads in
       the issue edge itself, is the one gated by the head valid.
     - ``+test=gaps``, ``+test=formats`` and ``+test=workload``: with the
       plan's enable they stop on the top's weight-load assertion and on the
       accumulator's assertion (RTL of the plan, simulated once); with the fix
       all twelve runs pass
   * - 16
     - The capture registers of the weight reader and its half-array
       registers stand beside the north and south SRAM pairs and in the
       middle, so one gate each would drive clock branches across most of the
       array height from one place.
     - minor
     - Separate gates for the north and south capture halves and for the
       north, south and middle half-array registers, each from the same
       valid register.
     - the layout's clock report and sign-off's clock and timing checks
   * - 17
     - The plan said that each enable register drives at most four new gate
       inputs. The collector's ``capture_valid`` and write pointer feed all
       sixteen entry enables, which synthesis shares with the decode that the
       entries' load multiplexers had.
     - minor
     - The specification states the counts. The sink rule of 24 applies to the
       broadcast and stage-enable registers, and the targets check counts
       them after placement.
     - ``make check-targets``
   * - 18
     - The plan said that every gate is closed from the first edge after
       reset. The enables fall one edge after the port register has sampled
       the reset, and ``access_scale`` is not itself reset, so a gate may pass
       up to two edges at the start of a reset.
     - minor
     - Text corrected. No gated bank has a reset or is read before a new valid
       after reset, so the extra edges load only unread values.
     - ``+test=reset`` (resets of one to three edges at every edge through
       the unload) and ``make check-reset-x``

The review also recomputed these items and found them sound: the exactness of
the 42-bit sum for every pair of formats, the scaling exponent and NaN rules,
the tile outline at 58%, the die ratio, the SRAM columns and their pin edges, the
pin counts per edge, M6 use over the tiles, the scale SRAM's port use, the sink
count of the broadcast registers, and the SRAM read path with a 1.40 slow-corner
derate.
