CI time
=======

Every run here is ``.ci/run`` on a fresh clone of the commit named, with an empty build folder and an
empty HOME, timed with ``time env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run`` on the 15-core,
47 GB machine. In the first four runs other layout and sign-off runs shared the machine (a top built
to GDS with ``THREADS=8``, and in the third and fourth a whole sign-off of the top), with a one-minute
load average between 3 and 20.

Cause
-----

At commit 6e7a448 the steps ran one after another in 1,795 s. The top's bench, coverage and mutant
check alone took 1,170 s of it, and the nine other steps about 620 s:

.. code-block:: text

   ci-bench-top            1,170 s     ci-early-top (tile views, top placement, early checks)  341 s
   ci-bench-tile             134 s     ci-early-tile          76 s
   ci-equivalence             25 s     ci-flow (with the tile's placement)                   23 s

The mutant check of the top is the long step, and most of it waits on one process. The whole unit is
read into two Yosys processes at its start. One of them runs for about 13 minutes on one core, and
the survivor proofs that follow it take another four. The other steps need neither its results nor
its cores.

Fix
---

``make ci`` now runs three lanes side by side, each step into a log of its own in ``build/ci``:

- the top's bench check alone, from the start, on four cores
- the layout chain: the tile through scan stitching, the tile to its views, the top's placement and
  its early checks, on the flow's eight threads
- the model, the vectors, the tile's bench check and the checks on the placed tile and top, on the
  three cores left

The shares come from ``nproc`` and add up to it (4, 8 and 3 on 15 cores). The two other lanes run
at nice 10, and their sign-off runs take two cores. The tile's placement, its views and the top's
placement are built once as jobs of their own, and a step whose build failed fails without building
it again. Content stamps now hash into a temporary file of their own, because
two lanes can hash the same stamp at once.

Results
-------

=====================================  ========  ==========  ==========  ===================
run                                    commit    wall time   top bench   top bench process
                                                                         stopped for memory
=====================================  ========  ==========  ==========  ===================
steps one after another                6e7a448   1,795 s     1,170 s     the proof
three lanes                            c9cf8a4   1,285 s     1,285 s     the proof
three lanes, two at nice 10            788d80e   1,368 s     1,367 s     the other
same, sign-off beside it on two cores  39a0813   1,389 s     1,388 s     the other
beside the closing ``make signoff``    43d8ebf   2,622 s     2,616 s     none
machine to itself                      242ba89   1,655 s     1,655 s     none
machine to itself                      3af71bb   1,871 s     1,863 s     none
ten minutes beside release 1.0.1       7372b20   1,737 s     1,731 s     none
=====================================  ========  ==========  ==========  ===================

Every run passed all ten steps. Where their end was noted (every run but that of 43d8ebf), the other
lanes ended between 524 s and 822 s into the run, so the wall time is that of the top's bench check.
The aim of 20 minutes is met only where that check itself stays under it. In the run of 39a0813 the
one-minute load average stood between 5 and 17 and up to 46 GB of memory was in use. The last four
runs are described below.

In each of the first four runs the kernel stopped one of the two large Yosys processes of the top's
mutant check when the machine ran out of memory:

.. code-block:: text

   Out of memory: Killed process 12478 (yosys.bin) ... anon-rss:22892292kB     (first run)
   Out of memory: Killed process 29351 (yosys.bin) ... anon-rss:19162236kB     (second run)
   Out of memory: Killed process 9487 (yosys.bin) ... anon-rss:15618976kB      (third run)
   Out of memory: Killed process 16407 (yosys.bin) ... anon-rss:15846988kB     (fourth run)

Where the survivor proof was stopped, the check noted that survivors were not tried for equivalence
and left three. Where the other process was stopped, about four minutes in while both stood near
16 GB, the proof ran to its end (24 GB at its peak), the survivor proofs took longer and the check
noted that survivors were not tried for differences that no output uses, and left six. The check
passed both ways. The lanes beside it add some GB to the machine in those minutes, so the second way
is more likely than with the steps one after another.

Not checked: a machine with fewer cores, where the thread shares shrink. Two runs with the machine to
themselves are described below.

A later run of commit 43d8ebf, from a clean clone with an empty HOME, passed all ten steps in
2,622 s. It shared the machine with the tile's flow and sign-off of the closing ``make signoff`` run
and the top's flow, so its time says little about CI's own. The machine had 47 GB of swap by then,
and no process was stopped for memory. The top's mutant check took 2,616 s and left three survivors.

A run of commit 242ba89, from a clean clone with an empty HOME and the machine to itself (71 GB of
swap, nothing else running), passed all ten steps in 1,655 s (27 min 35 s). The
top's bench, coverage and mutant check took 1,655 s and left three survivors with no process stopped
for memory; the other lanes had ended at 667 s. The aim of 20 minutes is not met: the top's mutant
check alone exceeds it.

A run of commit 3af71bb (release 1.0's records), from a clean clone with an empty HOME and the
machine to itself, passed all ten steps in 1,871 s (31 min 11 s). The top's mutant check took
1,863 s and left the same three survivors, with no process stopped for memory; the other lanes had
ended at 822 s. The aim of 20 minutes is still not met.

A run of commit 7372b20 (release 1.0.1's design, flow and tests, before its records), from a clean
clone with an empty HOME, passed all ten steps in 1,737 s (29 min). For its first ten minutes it
shared the machine with the project's checks and hand-off at the end of release 1.0.1's whole run.
The top's mutant check took 1,731 s and left the same three survivors, with no process stopped for
memory; the other lanes had ended at 771 s. The aim of 20 minutes is still not met.

A run of commit ecf70ab (release 1.1's records), from a clean clone with an empty HOME and the
machine to itself, passed all ten steps in 937 s (15 min 37 s). The top's bench, coverage and mutant
check took 858 s, its mutant check 849 s with six survivors (top 2, 3, 17, 23, 95 and 102, as in
release 1.1's whole run); the other lanes had ended by 937 s. The
run is within the aim of 20 minutes, but not because CI got faster: on the gated top the mutant
check notes that it tried no survivor for equivalence and none for differences that no output uses,
because its prover cannot model a memory cell (``$mem_v2``) that the top's new arrays of wires
become in its netlist. In the runs above, when it still tried its survivors, the check took 1,170 to 1,863 s. An earlier start
of the same run, from a clean clone, failed in the top's bench with invalid precompiled headers; a
first start of CI in the same folder, with a stripped environment, had been left running beside it,
and both compiled into the same folder. That start was stopped and the folder cleaned before the run
above.

A run of commit f0d9dab (the mended weight path and scan-enable constraints), from a clean clone with
an empty HOME, passed all ten steps in 703 s while the first whole run of ``make signoff`` shared the
machine. A run of commit d2615a4 (the records of be4df9b), from a clean clone with an empty HOME and
the machine to itself, passed all ten steps in 384 s. The top's bench, coverage and mutant check
took 309 s and left the six survivors of the whole runs (top 2, 3, 17, 23, 97 and 103); it again
tried no survivor for equivalence (``$mem_v2``).
