First synthesis of the top
==========================

The first synthesis of ``galloon_mxu`` with the tiles and SRAMs as black boxes (commit 1f302f7,
``make galloon_mxu-synth``) gave 22,008 cells and 8,356 flops. The current RTL gives 21,871 cells,
8,356 flops and 0.2% SLVT cells.

The plan's register list expected about 6,500 flops. The difference sits in three places:

- the weight loader's beat queue and scale staging (938 flops), which let the first write of a
  load land in the cycle its set becomes empty,
- copies of broadcast, select and enable registers that keep each driver to 24 sinks,
- the collector's five entries and the result port register.

The cell count is above the requirement's 16,000 and near the plan's corrected 20,000. The sign-off
size check allows 1.5 times the 32,000 cells planned for the top, so it is not at risk.
