Routed top, first sign-off runs
===============================

The top was taken through its clock tree, routing, fill and GDS on the tile's routed views
(BUFx12 tree balanced against the tiles' own latency, SRAM clock pins hung on the register tree
after the tree, channels widened from 10 to 11.9 um when the global route overflowed at 10 um,
timing-only repair on routed estimates). The flow's own final report read -18.5 ps setup and
+8.4 ps hold at FF. The sign-off command's slack, clocks and electrical run on that layout
(02:31) read:

.. code-block:: text

   slack       output_setup/func/SS -0.063792 ns, u_tile_4/scan_out[0] to scan_out[4];
               16 of 276 endpoints miss
               hold/func/SS -0.040927 ns, wgt_tlast to wgt_port_last; 154 of 29754 endpoints miss
   clocks      slew/func/TT 99.231 ps (at most 60), u_weight_loader.staging[0][56]
   electrical  slew/func/SS u_weight_reader.row_data[226] D 0.3993 ns (at most 0.32)
               port_buffers: wgt_tlast, wgt_tvalid meet logic with no buffer

Diagnosis:

- The scan outputs leave from the tiles' chain ends, whose clock comes through the tiles' own tree
  (about 190 ps) on top of the top's, so the 420 ps output budget is short by the tile latency.
- The input ports' hold misses are the mirror case: the port registers sit on the top's tree at
  about 500 ps of latency, and the input delay's minimum is 0, so each input needs hold buffering
  that later repairs had removed along with the port buffers of wgt_tlast and wgt_tvalid. A hook
  now keeps the port buffers (commit 2214198).
- The slow clock slew sits on the weight loader's staging registers, which the tree reached
  through a long leaf wire.

A whole sign-off run was also started on that snapshot at 02:50. It ran on a layout older than
the tile that the top merged and older than the frozen RTL, so LVS found the tile drawn unlike its
LEF and equivalence found the westmost tiles' scan inputs rewired by stitching (now named under
``[[inserted]]``). Its extracted SPEF held a routed net with no pins, which stopped every timing,
power and drop check. Lock, size, structure, design, placement, grid, crossings, coverage and macros
passed. The open items are in ``signoff/pending``.

The flat timing check on the detail-routed top of 01:55 read -55.4 ps at SS between tile 0's shadow
register and the result port register, with the launch clock 129 ps after the capture clock; hold
was +22.3 ps at SS and +8.4 ps at FF. The fix is a later clock on the collector's capture registers
or a capture register beside the east tiles.

Not run on a final top: the drop analysis, DRC of the merged GDS, gate-level simulation of the top
netlist, and `make signoff` from a clean checkout.
