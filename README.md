# Galloon-MXU

Galloon-MXU is the block-scaled (MX) dot-product unit of one compute cluster of an inference NPU.
Sixteen identical tiles each hold the current weight block of one output channel. Every cycle one
activation block of 32 elements and an E8M0 scale is broadcast to all tiles, and each tile adds its
exact block dot product, scaled by both block scales and rounded once, into one of eight FP32
accumulators (512 multiply-accumulates a cycle). Elements are E4M3, E3M2, E2M3 or E2M1, chosen
separately for activations and weights. The unit is hardened on ASAP7 at 1.2 GHz as a tile
(`mxu_tile`, placed 16 times) and a top (`galloon_mxu`) with nine SRAMs.

![Galloon-MXU top layout](runs/galloon_mxu_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and visible behaviour are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the hand-off notes are in
[doc/integration.rst](doc/integration.rst).

## Status

The tile is signed off: the whole sign-off run on the frozen RTL (commit 35f7fe5) and the tile's
back end of commit d077856 gave `SIGNOFF PASS mxu_tile` with every check passed, and its figures are
recorded in [runs/signoff.csv](runs/signoff.csv) (report lines in
[runs/mxu_tile_signoff_excerpt.txt](runs/mxu_tile_signoff_excerpt.txt)).

**The top, and so the unit, is not signed off.** The top is routed to GDS. Its latest route (the
top flow at commit 33bfa93, built at 03:53) reads +16.4 ps setup at SS and +6.3 ps hold at FF on
extracted wires in the flow's own report, and the sign-off command's slack run on it misses setup by
0.36 ps on one path, with clock slew and eight slew pins open. It leaves 145,150 router violations
over the tile edges next to the row register channel. Its last whole sign-off run was made on an
earlier snapshot, older than the tile it merged and the frozen RTL. Every open item is listed
with its figure in [signoff/pending](signoff/pending), and the runs are recorded in
[runs/runs.rst](runs/runs.rst). The
layout picture above is of the top after detailed placement.

The RTL is frozen at commit 35f7fe5 with L = 16 in all sixteen tiles. The tile is
81.918 x 62.910 um and the die 489.834 x 301.590 um (1.62:1), as the frozen RTL gives them. Each
later RTL change needs a reason from a report, a review or a failing test.

Known weaknesses, found by runs or by reasoning:

- The rate below nb = 4 is 8 nb / 28 (28.6% at nb = 1), not the plan's 50%, because a shadow copy is
  committed 15 edges before it lands and waits for five collector credits. The testbench checks the
  derived figure.
- A second configuration packet in one group that switches back to the set in use, after the other
  set's reads have begun, finds that set already released; the group then waits for the next load
  into it. The reference model's run rule does not model this, and no generated case exercises it.
- The shadow copy select drives 25 sink pins against 24 (listed in `signoff/pending`).
- Mutant survivors at both levels change only gate enables that stay open, or `res_tdata` while
  `res_tvalid` is low, which the interface leaves free.
- P = 16 is accepted by the requirements but not implemented: selecting it stops elaboration.

## Targets

Figures name the run that made them. "Tile sign-off" is the whole run on RTL 35f7fe5 (recorded);
"top snapshot" is the top's sign-off slack run of 02:31 on a routed top that is not final;
"targets preview" is `make check-targets` on the detail-routed top of RTL 6b2272e before fill.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| setup at SS, 833.3 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | tile +41.8 ps; top -0.36 ps (res_tready); flat -55.4 ps | tile sign-off; top slack run of 04:17; flat timing check |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +9.9 ps (FF); top +6.1 ps | tile sign-off; top slack run of 04:17 |
| latency, port register to accumulator write | <= 18, same in all tiles | 16 in all 16 tiles | testbench `latency` run |
| sustained rate, FP8 sets of four groups, FP4 sets of two | >= 99.0% | 99.92% | testbench `workload` run |
| SLVT share of cells | <= 25% | tile 7.4% (1,569 of 21,095); top 4.2% | tile final database; targets preview |
| idle standard-cell power against full load, SS | <= 15% | 7.0% (19.33 of 277.30 mW) | targets preview |
| sinks per broadcast and stage-enable driver | <= 24 | tile 25 (open); top 17 | tile final database; targets preview |
| static IR drop, tile share at the M8 landings | <= 0.5% | 0.44% (2.75 mV) | tile sign-off |
| static IR drop, top share | <= 1.5% | not measured (run stopped on the SPEF) | top snapshot |
| tile utilization at the floorplan | 58% | 58.0%; 67.4% when routed | CI floorplan check; tile sign-off |
| die aspect | about 1.6:1 | 489.834 x 301.590 um, 1.62:1 | top final DEF |
| channels between tiles | <= 12 um | 11.9 um | top floorplan check |
| tile routing layers / top routing layers | M1-M5 / M1-M7 | M2-M5 / M1-M7, M8 and M9 power | tile sign-off; top floorplan check |
| cells per tile | about 24,000 | 16,244 logic, 21,095 placed | tile sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile sign-off |
| top sign-off | SIGNOFF PASS | not signed off | `signoff/pending` |

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is:

    make ci

It runs the reference model's tests, checks the committed vectors against their generator, runs
the sign-off command's lock, design, bench and mutant checks at both levels, takes the tile through
global placement and scan stitching with the flow's own checks, proves that netlist equal to the
RTL, runs the floorplan and scan target checks (each also on a deliberately bad input), places the
top, and runs the sign-off command's early checks on both levels. The last line counts the steps.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every testbench run (about 25 s) |
| `make mxu_tile-final` | the tile from RTL to GDS, with its LEF and Liberty views |
| `make galloon_mxu-final` | the top from RTL to GDS, merged with the tile's GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level, and the project's own checks (outside CI) |
| `make check-all` | scan shift through every chain, the four-state reset check, flat timing, and the targets that sign-off does not measure |

Make `build/` a link to a folder with room (a full build takes a few GB).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed off. Its configuration
  is in `signoff/`, with the locked limits in `signoff/*.limits.toml`.
- Synthesis, place and route, simulation and equivalence checking run on the team's tools. Their
  names, versions, commands and the step each one runs are in [tools/README.rst](tools/README.rst),
  and every call to them is in `tools/`.
- OpenROAD and KLayout (pictures, GDS merge), Python 3.11 with pytest (reference model), GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `mxu_params.vh` holds P and L |
| `tb/` | the self-checking top-level testbench and simulation models for the project's own runs |
| `model/` | the bit-exact reference model and its tests; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the flow's SDC |
| `flow/` | one script per stage: `common/` for both levels, `mxu_tile/` and `galloon_mxu/` for each |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
