# Galloon-MXU

Galloon-MXU is the block-scaled (MX) dot-product unit of one compute cluster of an inference NPU.
Sixteen identical tiles each hold the current weight block of one output channel. Every cycle one
activation block of 32 elements and an E8M0 scale is broadcast to all tiles, and each tile adds its
exact block dot product, scaled by both block scales and rounded once, into one of eight FP32
accumulators (512 multiply-accumulates a cycle). Elements are E4M3, E3M2, E2M3 or E2M1, chosen
separately for activations and weights. The unit is hardened on ASAP7 at 1.2 GHz as a tile
(`mxu_tile`, placed 16 times) and a top (`galloon_mxu`) with nine SRAMs.

![Galloon-MXU routed top](runs/galloon_mxu_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and visible behaviour are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the hand-off notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.0.1 is commit 51823c4, and both levels are signed off in it. One whole run of
`make signoff` from a clean checkout of that commit, into an empty build folder, gave

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS galloon_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and in the same run the project's checks (scan shift, four-state reset, flat timing, targets, the
tile's views, the sticky-bit proof, 6 of 6) and `make handoff` passed. The release runs on that
checkout, which compare every figure with the record that the run wrote to `runs/signoff.csv`, gave

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS galloon_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

([runs/release_1.0.1.rst](runs/release_1.0.1.rst)). Release 1.0.1 is a maintenance release of the
same RTL, outlines, limits and targets. Its tile views carry the arcs of `scan_en` beside those of
the scan chains, and `make check-tile-views` compares the scan arcs in `shift`
([runs/tile_scan_views.rst](runs/tile_scan_views.rst)). The mutant survivors of both levels are settled
one by one, and tile mutant 23 is now caught by a new vectors case
([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). The memory gate acts only on its
own sign-off run, and `make signoff` checks its prerequisites before the first step
([runs/memory_gate_scope.rst](runs/memory_gate_scope.rst),
[runs/prerequisites.rst](runs/prerequisites.rst)). The tile's layout is that of release 1.0, byte
for byte. The top was laid out again on the new views and is larger (75,844 cells against 64,209),
which the weaknesses below list.

The earlier release, 1.0, is commit 33d6be9 ([runs/release_1.0.rst](runs/release_1.0.rst)).

Flat timing of the whole unit passes: +37.8 ps setup at SS and +8.3 ps hold at FF between
registers, in `func` and `shift` (release 1.0.1), where the top of commit bc6eb7a had missed setup by 106.7 ps. The
causes were tile views written without parasitics, the router's share on late data in the views'
check arcs, and the top's stages reading late data 6% faster than sign-off
([runs/top_result_path.rst](runs/top_result_path.rst)). The tile's Liberty views now agree with the
tile's own timing within 0.5 ps on every arc at SS, TT and FF, in `func`, in `shift` and for
`scan_en` (`make check-tile-views`, release 1.0.1).

The RTL is frozen at commit 35f7fe5 with L = 16 in all sixteen tiles. The tile is
81.918 x 62.910 um and the die 489.402 x 301.590 um (1.62:1). Two RTL changes came after the freeze,
each with its reason: the tile's shadow copy select in 64 copies (commit ae69020, the placed-sink
check counted 25 against 24) and a result buffer of 16 entries (commit d2bf5ad, a second review of
the result path found nb = 2 and 3 short of full rate). Neither moved L, a port or the outlines.

Known weaknesses, found by runs or by reasoning:

- A set switch that a second packet reverses after the other set's reads began leaves the loads one
  behind the sets, so the second switch after it waits until reset. The stager must avoid that order
  ([doc/interface.rst](doc/interface.rst), section Reversed set switch), and the model, the testbench
  and the `config_switch_back` case follow the RTL. Changing it would need a review of the set
  arbiter.
- The result collector's 4,112 buffer flops (16 entries of 257 bits) have no clock gate, so they
  take clock power at idle.
- The tile's clock tree takes 166 to 227 ps at SS, most of it in the two levels that the tree builder
  puts behind each clock gate. Two builds with other buffers and larger clusters did not shorten it
  by more than 8 ps ([runs/top_result_path.rst](runs/top_result_path.rst)).
- The tile's stages still read late data at the router's default share, 6% faster than the tables,
  which the tile's 30 ps setup margin on extracted wires covers (sign-off +43.1 ps against the
  router's +62.7 ps). The top reads late data by the tables.
- The hand-off SDC's plain port delays read up to 32 ps more input slack than sign-off's
  constraints ([doc/integration.rst](doc/integration.rst)).
- Mutant survivors stay at both levels, each settled by a proof or an argument from the RTL and the
  interface ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). In the tile, mutant 17 (bit 30
  of the block value missed in its trailing-zero count) changes a sticky bit only where it cannot
  move a rounding, which `make check-sticky` proves. Tile mutants 96, 97, 106 and 108 and top
  mutant 23 change only the accumulator writes made in reset, which block 0 of every group
  overwrites without reading and no copy reaches. Tile mutant 103 (`valid_14` without reset) adds
  one such write after a reset of one edge. Top mutant 94 runs tile 6's clock at every edge, which
  costs power only. Top mutant 102 (tile 3's shadow never shifts) shows only in `res_tdata` while
  `res_tvalid` is low after a short reset, which the interface leaves free, so no test from the
  interface can catch it. Tile mutant 23 is now caught by the vectors case `edge_cancellation`.
  At the top, the mutant check's two largest processes need about 40 GB together, and on the shared
  47 GB machine the kernel stops one of them in CI, which has no swap of its own. Where it stops the
  equivalence proof, the survivors are not tried for equivalence. Where it stops the other, which
  happened in two of the three CI runs in lanes, the check leaves six survivors instead of three
  ([runs/ci_time.rst](runs/ci_time.rst)).
- The top's sign-off needs more memory than the machine has: the rtl check's reader grows to 46 GB,
  the mutant check's two processes to 26 GB each, and the sign-off command's own process to 23 GB.
  `make signoff` runs it beside `flow/memory_gate.sh`, which acts only on the processes of that run
  and leaves other runs on the machine alone. It stops the newest large process past two, lets a
  second run only with 25 GB free, and stops the newer of two once under 2 GB has stayed free for
  15 s. In the run of commit 24f806d, before the last
  rule, one mutant process was stopped by hand for 23 minutes while the pair swapped. In release 1.0
  the gate alone held them, in the whole run and in the top's release run (four stops in each, none
  by hand), and the top's checks took 81 and 85 minutes against 96
  ([runs/release_1.0.rst](runs/release_1.0.rst)). In the whole run of release 1.0.1 the gate, now
  bound to its own run, again held them alone (four stops), and the top's checks took 87 minutes.
  The repository has no recipe for the release runs: a release run started by hand must give the
  gate the PID of the shell that runs the sign-off command.
- The top of release 1.0.1 has 75,844 cells against 64,209 in release 1.0 (cell area 10,970 um2
  against 10,099 um2, power 291.8 mW against 289.1 mW, SLVT 7.7% of the top's cells against 1.9%).
  In its global-route stage the repair ended its steps with one endpoint (the reset pin of tile 7)
  short of its margin, and its last pass, which sizes all cells together, then inserted 12,395
  buffers. The final netlist has 11,910 slew buffers at loads, about half of them in front of single
  scan-enable pins of the top's flops, against 1,456 in release 1.0. We did not find why that pass
  went so far on this placement, and the layout was not made again. Every sign-off check and target
  passes on it, and the top's setup margin is +36.5 ps against +37.8 ps.
- P = 16 is accepted by the requirements but not implemented: selecting it stops elaboration.

## Targets

Figures name the run that made them. "release 1.0.1" is the whole run of `make signoff` from a clean
checkout of commit 51823c4, whose figures are recorded in `runs/signoff.csv` and which the release
runs compared with that record; "project checks" is `make check-all` in that run.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| setup at SS, 833.3 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | tile +43.1 ps; top +36.5 ps; flat +37.8 ps | release 1.0.1; project checks |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +8.3 ps; top +7.8 ps (FF); flat +8.3 ps inside, +10.6 ps at the ports (FF) | release 1.0.1; project checks |
| latency, port register to accumulator write | <= 18, same in all tiles | 16 in all 16 tiles | release 1.0.1 (bench) |
| sustained rate, FP8 sets of four groups, FP4 sets of two | >= 99.0% | 99.92% | release 1.0.1 (bench) |
| rate at nb = 1, 2, 3, 4 | full rate from nb = 2 (port limit 50% at nb = 1) | 50.00%, 98.63%, 99.08%, 99.31% | release 1.0.1 (bench) |
| SLVT share of cells | <= 25% | tile 3.5%, top 7.7%, unit 4.3% | project checks |
| idle standard-cell power against full load, SS | <= 15% | 9.8% (28.61 of 291.43 mW) | project checks |
| sinks per broadcast and stage-enable driver | <= 24 | tile 22, top 17 | project checks |
| static IR drop, tile share at the M8 landings | <= 0.5% | 0.45% (2.84 mV) | release 1.0.1 |
| static IR drop, top share | <= 1.5% | 1.44% (9.10 mV on VDD) | release 1.0.1 |
| utilization | tile 58% at the floorplan | tile 58.2% at the floorplan, 66.5% routed; top 21.3% of the free rows | release 1.0.1 (floorplan stage); project checks |
| die area | tile <= 5,154 um2, top <= 147,600 um2 | 5,153.5 um2 (81.918 x 62.910 um); 147,598.3 um2 (489.402 x 301.590 um, 1.62:1) | release 1.0.1; top outline |
| channels between tiles | <= 12 um | 11.934 and 11.922 um | top floorplan stage |
| tile routing layers / top routing layers | M1-M5 / M1-M7 | M2-M5 / M1-M7, M8 and M9 power | release 1.0.1 |
| cells | about 24,000 a tile | tile 16,229 synthesized, 20,604 in the final netlist; top 33,204 synthesized, 75,844 in the final netlist | release 1.0.1 |
| tile Liberty views against the tile | every arc within 3 ps or 2% | largest difference 0.5 ps (clock to res_out[202] at SS, earliest) | project checks |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | release 1.0.1 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | release 1.0.1 |

## Building and testing

A whole `make signoff` takes about two hours. It needs the tools listed below, pytest for the
python3 on `PATH` (the hand-off at the end tests the reference model), about 60 GB of memory and
swap together for the top's checks, and about 15 GB of room for `build/`, since a full build takes
about 13 GB. `checks/prerequisites.sh` checks all of these before the first step and stops the run,
naming each one that is missing. `make signoff-prerequisites` runs the check alone, and
`SIGNOFF_MEMORY_GB` and `SIGNOFF_DISK_GB` set its figures.

The test command, which CI runs on a clean checkout through `.ci/run`, is:

    make ci

It runs the reference model's tests, checks the committed vectors against their generator, runs
the sign-off command's lock, design, bench, coverage and mutant checks at both levels, takes the tile through
global placement and scan stitching with the flow's own checks, proves that netlist equal to the
RTL, runs the floorplan and scan target checks (each also on a deliberately bad input), places the
top, and runs the sign-off command's early checks on both levels. The last line counts the steps.

The steps run in three lanes, each into a log of its own in `build/ci`: the top's bench and mutant
check alone from the start, the layout chain from the tile's placement to the top's early checks,
and the other steps beside them. A line is printed as each step ends, and the logs of failed steps
are printed before the count. Thread counts are taken from `nproc` and add up to it (4, 8 and 3 on
15 cores).

A clean run of commit 39a0813 (a fresh clone, an empty build folder and an empty HOME, timed with
`time env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run`) took 1,389 s (23.2 minutes) on the
15-core, 47 GB machine, while other layout and sign-off runs shared it (one-minute load average 5 to
17, up to 46 GB in use). The same run of commit 6e7a448, with the steps one after another, took
1,795 s (29.9 minutes). The top's mutant check alone sets the time, at 1,170 to 1,388 s in these
runs, so the aim of 20 minutes is not met. The other lanes end after 9 to 14 minutes. A run of
commit 43d8ebf passed all ten steps in 2,622 s beside the closing `make signoff` run, which says
little about CI's own time. A run of commit 242ba89 with the machine to itself passed all ten steps
in 1,655 s; the top's mutant check took all of it and left three survivors, no process stopped. A
run of commit 3af71bb, also with the machine to itself, passed all ten steps in 1,871 s, the top's
mutant check again taking all but 8 s of it. A run of commit 7372b20 (release 1.0.1's design,
flow and tests) passed all ten steps in 1,737 s, the first ten minutes beside the end of release
1.0.1's whole run. The runs are recorded in [runs/ci_time.rst](runs/ci_time.rst).

Other targets:

| target | what it does |
|---|---|
| `make sim` | every testbench run (about 30 s) |
| `make mxu_tile-final` | the tile from RTL to GDS, with its LEF and Liberty views |
| `make galloon_mxu-final` | the top from RTL to GDS, merged with the tile's GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level with its figures recorded, the project's own checks and the hand-off views (outside CI) |
| `make handoff` | the GDS, LEF, netlists with and without supply pins, SPEF and SDC of both levels, the tile's Liberty at SS, TT and FF and the reference model, gathered and checked in `build/handoff` once `make check-tile-views` passes ([doc/integration.rst](doc/integration.rst)) |
| `make check-all` | scan shift through every chain, the four-state reset check, flat timing, the tile's Liberty views against the tile, the targets that sign-off does not measure, and `make check-sticky`, the proof that the tile's mutant 17 changes no result ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)) |
| `make check-tile-views` | each corner's Liberty view of the tile against the tile's own timing on its routed netlist and SPEF, at the routed top's worst slew and load on each tile pin: every clock to output and clock tree arc against the bare timing and every setup and hold arc against the timing under the tile's own derates, within 3 ps or 2%, in `func`, in `shift` for the scan ports and with `scan_en` free for its own arcs (a copy of the SS view with the arcs of `res_out[255]`, `scan_out[0]` and `scan_en` 10% slow must fail) |

Make `build/` a link to a folder with room.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed off. Its configuration
  is in `signoff/`, with the locked limits in `signoff/*.limits.toml`.
- Synthesis, place and route, simulation and equivalence checking run on the team's tools. Their
  names, versions, commands and the step each one runs are in [tools/README.rst](tools/README.rst),
  and every call to them is in `tools/`.
- OpenROAD, OpenSTA, Yosys, KLayout, Verilator and tclsh (pictures, the GDS merge, the project's
  checks and those of the sign-off command), Python 3.11 with pytest (reference model and
  hand-off), GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `mxu_params.vh` holds P and L |
| `tb/` | the self-checking top-level testbench, its simulation models and the pending list (locked as the specification gives them), and the project's own benches |
| `model/` | the bit-exact reference model and its tests; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the flow's SDC |
| `flow/` | one script per stage: `common/` for both levels, `mxu_tile/` and `galloon_mxu/` for each |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
