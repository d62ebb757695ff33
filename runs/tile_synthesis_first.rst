First synthesis of the tile and the choice of P
===============================================

The first synthesis of ``mxu_tile`` with every unit in place (commit 6a8d667, ``make mxu_tile-synth``)
gave the figures below at the SS corner, before scan and repair.

.. code-block:: text

   cells 15828
   flops 3955
   area_um2 2461.8
   slvt_pct 5.4

The plan estimated about 24,000 cells per tile at P = 32. The tile came out a third smaller, mostly
because the lanes map to fewer cells than the 330 a lane that the plan assumed. P = 16 would halve
the lanes and the tree and leave the accumulator, so it lies further from 24,000 than P = 32 does.
We keep P = 32, the planned value, in ``rtl/mxu_params.vh``.

After the sum tree was rebuilt for timing (commit d7e0ac4) the tile reads 16,202 cells, 4,009 flops
and 2,496.6 um2 with 3.1% SLVT cells (``build/mxu_tile/synth_counts.txt``). The tile outline follows
from this area, so it is 80.946 x 62.370 um where the plan drew 84 x 64 um.

Not run: synthesis at P = 16. Its figure above is an estimate by hand.
