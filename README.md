# Galloon-MXU

Galloon-MXU is the block-scaled (MX) dot-product unit of one compute cluster of an inference NPU.
Sixteen identical tiles each hold the current weight block of one output channel. Every cycle an
activation block of 32 elements and its E8M0 scale is broadcast to all tiles, and each tile adds its
exact block dot product, scaled by both block scales and rounded once, into one of eight FP32
accumulators (512 multiply-accumulates a cycle). Elements are E4M3, E3M2, E2M3 or E2M1, chosen
separately for activations and weights. The unit is hardened on ASAP7 at 1.2 GHz as a tile
(`mxu_tile`, placed 16 times) and a top (`galloon_mxu`) with nine SRAMs.

<img src="runs/galloon_mxu_routed.png" alt="Routed top of commit 6cedad2" height="260"> <img src="runs/mxu_tile_routed.png" alt="Routed tile" height="260">

The routed top of commit 6cedad2 (M1, M8 and M9 hidden) and its tile (M5 straps hidden), whose layout
is release 1.1's.

The design is specified in the [Galloon-MXU specification](doc/plan.rst), its ports and visible
behaviour in the [Galloon-MXU interface](doc/interface.rst), and its hand-off in the
[Galloon-MXU integration notes](doc/integration.rst). The [design review](doc/design_review.rst)
keeps the faults found in the plan, and [runs](runs/runs.rst) has the table of runs and their records.

## Status

Commit 6cedad2 is signed off at both levels, and the commits after it change only records, documents
and one comment of `signoff.mk`. A whole `make signoff` from a clean checkout of commit 6cedad2, on a
machine of 47 GB of memory without swap, gave

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS galloon_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the project's checks (7 of 7) and `make handoff` passing, and `make release-runs` on that build
gave

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS galloon_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

([Memory of the top's sign-off](runs/top_memory.rst)). Against commit be4df9b only the result
collector's row select differs, written as an equivalent four-way choice, and the top was laid out
again on the new netlist.
The top's sign-off needs about 40 GB of memory and swap. The tile's layout, the latency, ports,
outlines and limits are unchanged. One item stands open in `tb/pending`: the tile's clock
tree was not shortened (see the first weakness below).

Commit be4df9b was signed off at both levels with the release runs of the sign-off command passing
([Weight path repair and scan-enable timing](runs/weight_path.rst)). Against release 1.1 it mends
three faults in the top's scale writes (a load that ended inside a scale word lost the older scales
of that word, a set could be read before its last scale word was written, and a run of packets could
overflow the loader's staging buffer), times `scan_en` against its 2.0 ns budget in `shift` at both
levels, keeps the top's port register clocks near the mean, and takes surplus hold buffers out of the
top's setup paths. The bench has a run for each fault, and each fails on release 1.1.

Release 1.1, commit 88e973c, is the latest release, and both levels were signed off in it with its
release runs passing ([Release 1.1](runs/release_1.1.rst)). Against release 1.0.1 (commit 51823c4) it
gates the top's banks (46 gates, [Clock gates on the top's banks](runs/top_clock_gating.rst)), keeps
the global-route repair of the top to the cells of failing paths ([Growth of the top in release
1.0.1](runs/top_growth.rst)), and returns the tile's cells with slack to RVT after routing ([Tile
leakage stage](runs/tile_leakage.rst)). Release 1.0 is commit 33d6be9.

The RTL was frozen at commit 35f7fe5 with a latency of 16 cycles in all sixteen tiles. The five
changes made after the freeze, each with its reason, are listed in the specification, section Size.

Standard-cell power of the whole unit at SS in mW, from the routed netlists of both levels with the
bench's idle and workload windows (`make power-breakdown`; release 1.0.1 and release 1.1 from their
release builds). The build of commit 6cedad2 gives 7.67 mW idle and 260.38 mW at full load
(`make check-targets`); its breakdown was not run.

| group | idle 1.0.1 | idle 1.1 | load 1.0.1 | load 1.1 |
|---|---|---|---|---|
| register internal | 12.96 | 1.13 | 103.91 | 91.46 |
| register output switching | 0 | 0 | 20.31 | 22.80 |
| clock network | 10.60 | 2.83 | 38.79 | 35.16 |
| combinational | 0 | 0 | 124.52 | 108.21 |
| leakage | 5.04 | 3.33 | 3.90 | 2.36 |
| total | 28.61 | 7.29 | 291.43 | 259.99 |

| unit | idle 1.0.1 | idle 1.1 | load 1.0.1 | load 1.1 |
|---|---|---|---|---|
| port and reset registers, configuration decoder | 0.56 | 0.54 | 1.38 | 1.39 |
| activation queue | 1.45 | 0.09 | 3.08 | 1.91 |
| broadcast | 2.58 | 0.14 | 27.27 | 25.81 |
| weight loader | 1.24 | 0.10 | 4.45 | 3.45 |
| weight reader | 2.54 | 0.21 | 29.07 | 19.58 |
| sequencer | 0.52 | 0.16 | 1.53 | 1.54 |
| result collector control | 0.69 | 0.32 | 0.84 | 0.42 |
| result buffer, 16 x 257 | 4.44 | 0.16 | 4.55 | 0.40 |
| top clock tree | 10.64 | 2.93 | 10.66 | 7.29 |
| 16 tiles | 3.96 | 2.65 | 208.59 | 198.21 |

Known weaknesses:

- The tile's clock tree was not shortened and takes 166 to 227 ps at SS. The best of nine designed trees (larger clock gates) takes 15.6 ps off the latest register, but on release 1.1's tile it leaves sign-off setup at +27.6 ps, below the tile's 30 ps margin, so it is not taken; a real cut needs one gate per region and enable in the tile's RTL. It stands open in `tb/pending` ([Tile clock tree](runs/tile_clock_tree.rst)).
- The scan-enable net has no buffer tree built on purpose: the repairs build it, 33 levels and 1,308 buffers at the top in commit 6cedad2. It is timed in `shift` against its 2.0 ns budget, with +6,289.2 ps at the top and +7,597.9 ps at the tile in the project's check, and reaches its last pin 1,686 ps after the top's pin ([Weight path repair and scan-enable timing](runs/weight_path.rst)).
- Since the weight-path repair the top's clock tree is two levels deeper than in release 1.1 (path depth 11 to 19), and every top register is clocked about 38 ps later (mean 625.8 ps against 588.0 ps at SS in commit 6cedad2). The cause was not found. The port paths pay the tree's derate, so the top's setup margin is +37.9 ps against +45.9 ps in release 1.1, and the flat port paths read +35.9 ps against a reference that includes the tiles' flops (reported, not judged). `make check-port-budgets` reads +34.2 ps on the top's input paths with the project's SDC, whose reference register is picked on the check's own reading of the wires ([Weight path repair and scan-enable timing](runs/weight_path.rst)).
- The top's ECO stage takes surplus hold buffers out of setup paths but does not swap one for a smaller one, so a port path behind two large hold buffers with a few ps to spare keeps both.
- Hold repair put about 6,500 more hold buffers on the gated banks that lost their load multiplexers; they were not looked at one by one ([Clock gates on the top's banks](runs/top_clock_gating.rst)).
- A set switch that a second packet reverses after the other set's reads began leaves the loads one set behind until reset, so the stager must avoid that order (interface, section Reversed set switch).
- The tile's stages read late data 6% faster than the tables, which its 30 ps setup margin covers (router +61.6 ps, sign-off +41.0 ps, [Release 1.1](runs/release_1.1.rst)).
- The hand-off SDC's plain port delays read 38.3 ps more input slack at SS than the project's constraints, because the timer gives input paths no credit for the clock tree that they share with the reference register (integration notes, section Port budgets).
- Mutant survivors stay at both levels, each settled by a proof or an argument from the RTL and the interface ([Mutant survivors](runs/mutant_survivors.rst)). Tile 17 (bit 30 of the sticky count) is proved without effect by `make check-sticky`; tile 96, 97, 106 and 108 and top 22 change only the accumulator writes made in reset; tile 103 adds one such write after a reset of one edge; top 97 keeps a tile's clock enable high, which costs power only; top 2 and 17 read another of the activation format's equal copies (argued from the RTL, not proved); top 103 (tile 3's shadow never shifts) no longer shows at any output, since the gated port register keeps its last beat while `res_tvalid` is low. In all twelve bench runs each of release 1.1's top survivors gave the same outputs as the design at every edge (an uncommitted probe on the mutated source of release 1.1); the later draws renumbered top 95, 102 and 23 as 97, 103 and 22 and added none, and the probe was not repeated.
- The top's RTL since the bank gates holds arrays of wires (the gated entries of the collector, loader and reader, the staging words) that the sign-off command's mutant check keeps as memories, which its prover cannot model, so it no longer tries the top's survivors for equivalence ("Cannot find the model for subcircuit $mem_v2"). Equivalent mutants such as top 2 and 17 therefore stay as survivors and are argued by hand ([Mutant survivors](runs/mutant_survivors.rst)).
- CI passed 10 of 10 in 538 s on a clean clone of commit ee2d79d with the machine to itself, within its aim of 20 minutes, but partly because the top's mutant check no longer runs the survivor proofs above; release 1.0.1's took 26 to 29 minutes ([CI time](runs/ci_time.rst), [Memory of the top's sign-off](runs/top_memory.rst)).
- The top's sign-off needs about 40 GB of memory and swap, a figure taken from the peak of one whole run on one machine, sampled every 10 s ([Memory of the top's sign-off](runs/top_memory.rst)).
- P = 16, which the specification accepts, is not implemented, and selecting it stops elaboration (integration notes, section Not provided).

## Targets

Figures name the run that made them. "6cedad2" is the whole run of `make signoff` from a clean
checkout of commit 6cedad2, whose figures are recorded in `runs/signoff.csv`, and "project checks" is
`make check-all` in that run. "bench" is the sign-off command's bench check in that run.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 833.3 ps, 25 ps uncertainty, 5% OCV | slack >= 0, and +30 ps kept | tile +41.0 ps; top +37.9 ps; flat +33.9 ps (ports +35.9 ps, reported only) | 6cedad2; project checks |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +8.2 ps; top +7.9 ps (FF); flat +8.4 ps at FF (ports +6.9) | 6cedad2; project checks |
| `scan_en` in `shift`, 2.0 ns budget | slack >= 0 | tile +7,517.5 ps; top +6,214.5 ps (setup at SS); every hold path of `shift` at FF, those of `scan_en` among them, +8.2 and +7.9 ps | 6cedad2 |
| latency, port register to accumulator write | <= 18, same in all tiles | 16 in all 16 tiles | 6cedad2 (bench) |
| sustained rate, FP8 sets of four groups, FP4 sets of two | >= 99.0% | 99.92% | 6cedad2 (bench) |
| rate at nb = 1, 2, 3, 4 | full rate from nb = 2 (port limit 50% at nb = 1), with set-switch packets placed as the interface states | 50.00%, 98.63%, 99.08%, 99.31% | 6cedad2 (bench) |
| idle standard-cell power of the unit, SS (release 1.1's goal) | <= 15.0 mW | 7.67 mW | project checks |
| full-load standard-cell power of the unit, SS (release 1.1's goal) | <= 280.0 mW | 260.38 mW | project checks |
| idle against full load | <= 15% | 2.9% | project checks |
| top power in sign-off, SRAMs and tiles included (release 1.1's goal) | <= 280 mW | 262.3 mW | 6cedad2 |
| top cell area (release 1.1's goal, release 1.0's) | <= 10,100 um2 | 9,706.0 um2 | 6cedad2 |
| SLVT share of cells | <= 25% | tile 3.2%, top 2.9%, unit 3.1% | project checks |
| sinks per broadcast and stage-enable driver | <= 24 | tile 22, top 17 | project checks |
| static IR drop, tile share at the M8 landings | <= 0.5% | 0.44% (2.76 mV on VDD, 2.78 mV on VSS) | 6cedad2 |
| static IR drop, top share | <= 1.5% | 1.34% (8.47 mV on VDD) | 6cedad2 |
| utilization | tile 58% at the floorplan | tile 58.2% at the floorplan, 66.5% routed; top 18.8% of the free rows | 6cedad2; project checks |
| die area | tile <= 5,154 um2, top <= 147,600 um2 | 5,153.5 um2 (81.918 x 62.910 um); 147,598.7 um2 (489.402 x 301.590 um, 1.62:1) | 6cedad2; top outline |
| channels between tiles | <= 12 um | 11.934 and 11.922 um | top floorplan stage |
| tile routing layers / top routing layers | M1-M5 / M1-M7 | M2-M5 / M1-M7, M8 and M9 power | 6cedad2 |
| cells | about 24,000 a tile | tile 16,229 synthesized, 20,604 in the final netlist; top 25,092 synthesized, 61,813 in the final netlist | 6cedad2 |
| tile Liberty views against the tile | every arc within 3 ps or 2% | every arc within 3 ps or 2% at SS, TT and FF | project checks |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | 6cedad2 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | 6cedad2 |

The top's power and IR drop, its timing into and out of the SRAMs and the flat timing rest on the
kit's typical-only abstract SRAM models, so they are estimates (integration notes, section Estimates).

## Building and testing

A whole `make signoff` takes about 70 minutes on 15 cores. It needs the tools below, pytest for the python3 on
`PATH` (the hand-off tests the reference model), about 40 GB of memory and swap together for the
top's checks, and about 15 GB of room for `build/`, since a full build takes about 13 GB. Make
`build/` a link to a folder with room. `make signoff-prerequisites` checks all of these, and
`make signoff` and `make release-runs` run it first and stop, naming each one that is missing.
`SIGNOFF_MEMORY_GB` and `SIGNOFF_DISK_GB` set its figures.

The test command, which CI runs on a clean checkout through `.ci/run`, is:

    make ci

It runs the reference model's tests, checks the committed vectors against their generator, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels, takes the tile
through global placement and scan stitching with the flow's own checks, proves that netlist equal to
the RTL, runs the floorplan and scan target checks (each also on a deliberately bad input), places
the top, and runs the sign-off command's early checks on both levels. The steps run in three lanes,
each into a log of its own in `build/ci`, and the last line counts them.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every testbench run, fifteen of them (about 30 s) |
| `make mxu_tile-final` | the tile from RTL to GDS, with its LEF and Liberty views |
| `make galloon_mxu-final` | the top from RTL to GDS, merged with the tile's GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level with its figures recorded in `runs/signoff.csv`, then `make check-all` and `make handoff` (outside CI) |
| `make release-runs` | the sign-off command's release runs of the tile and then the top on the build and record of the last `make signoff`, each beside a memory gate of its own, with logs in `build/signoff`. It fails unless each run ends in `SIGNOFF PASS` |
| `make check-all` | scan shift through every chain, the four-state reset check, flat timing, the scan-enable insertion delay, `make check-tile-views`, the targets that sign-off does not measure, and `make check-sticky`, the proof that tile mutant 17 changes no result |
| `make check-tile-views` | each corner's Liberty view of the tile against the tile's own timing on its routed netlist and SPEF, every arc within 3 ps or 2% in `func` and in `shift`, where `scan_en` is free (a spoiled view must fail) |
| `make check-scan-enable` | the arrival of `scan_en` at every scan flop and clock gate of the tile and of the flat top at SS against the 7,975 ps that its 2.0 ns shift budget leaves (a missing SPEF and a budget 1 ps below the tile's latest arrival must fail). `SCAN_ENABLE_LEVELS=mxu_tile` takes the tile alone |
| `make handoff` | the GDS, LEF, netlists, SPEF and SDC of both levels, the tile's Liberty at SS, TT and FF and the reference model, gathered and checked in `build/handoff` ([integration notes](doc/integration.rst)) |
| `make signoff-prerequisites` | the prerequisite check alone |

## Tools

- `signoff`, the installed sign-off command, is needed to sign off, and only its `SIGNOFF PASS`
  counts as signed off. Its configuration is in `signoff/`, with the locked limits in
  `signoff/*.limits.toml`.
- Synthesis, place and route, simulation and equivalence checking run on the team's tools. Their
  versions and the step that each one runs are in [Tools](tools/README.rst), and every call to them
  is in `tools/`.
- OpenROAD, OpenSTA, Yosys, KLayout, Verilator and tclsh (pictures, the GDS merge, the project's
  checks and those of the sign-off command), Python 3.11 with pytest (reference model and hand-off), and GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file. `mxu_params.vh` holds P and L |
| `tb/` | the self-checking top-level testbench and its simulation models (locked copies of the specification's), the pending list `tb/pending` with its locked row, and the project's own benches |
| `tests/cases/` | the vector cases, locked copies of the specification's, which `model/gen_cases.py` reproduces |
| `model/` | the bit-exact reference model and its tests |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the flow's SDC |
| `flow/` | one script per stage: `common/` for both levels, `mxu_tile/` and `galloon_mxu/` for each, and the memory gate |
| `checks/` | the project's own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, the locked limits and the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `tools/` | the make include, synthesis script and hooks of the team's tools |
