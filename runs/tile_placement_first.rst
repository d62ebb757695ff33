First placement of the tile
===========================

The tile was placed at 58% utilization (80.946 x 62.370 um, core 78.786 x 60.210 um) with its scan
flops swapped in and four chains of 988 to 989 flops stitched by location. Timing is at SS with
5% derates, 25 ps setup uncertainty and ideal clocks.

========================  =========  ===========
stage                     WNS (ps)   TNS (ps)
========================  =========  ===========
global placement          -44.5      -1,032.8
detailed placement        +30.8      0
========================  =========  ===========

At global placement every failing path ran from a shadow register to ``res_out``, before the port
buffers and repair. The worst register-to-register path had +15.9 ps. After repair and detailed
placement the worst stages were inside the tile pipeline::

   accumulator read to align (edges 12-13)     +30.8 ps
   product to carry-save tree (edges 8-9)       +43.2 ps
   42-bit sum to leading-zero count (10-11)     +45.5 ps

These margins left the pipeline as planned (L = 16, no stage spent from the reserve). The sum tree
was rebuilt afterwards (commit d7e0ac4): its last 3:2 level moved behind the tree register, in front
of a prefix adder, where synthesis had built a ripple adder that missed by 145 ps.
