Memory of the top's sign-off
============================

``make signoff`` stopped at its prerequisites on machines with 47 GB of memory and no swap, because
the check asked for 60 GB of memory and swap together. That figure came from the top's rtl check,
whose Verilog reader grew to 46 GB in the whole run of commit 24f806d and to 42 GB resident in that
of commit 33d6be9 (``signoff_24f806d.rst``, ``release_1.0.rst``), beside the sign-off command's own
process of up to 23 GB.

Cause
-----

The rtl check reads the top's RTL twice, with the tiles as black boxes, once through the slang
front end and once through Yosys's own Verilog reader, and takes each down to single-bit cells
(``rtl/read_slang-written/read.ys`` and ``rtl/read_verilog-written/read.ys`` in the check's folder).
In a run of the check on commit 5449f23 the slang reader ended within two minutes, while the Verilog
reader grew by about 1 GB every 10 s and held 8.5 GB after 66 s, when we stopped it.

We then ran the same passes through the Verilog reader on each of the top's units alone, on commit
5449f23 (each unit with its default parameters; the collector's 16 entries are the top's):

.. list-table::
   :header-rows: 1

   * - unit
     - time
     - peak memory
   * - ``mxu_act_queue``
     - 10.7 s
     - 0.52 GB
   * - ``mxu_broadcast``, ``mxu_config_decoder``, ``mxu_sequencer``, ``mxu_weight_loader``,
       ``mxu_weight_reader``
     - 3.4 to 3.8 s
     - 0.09 to 0.10 GB
   * - ``mxu_result_collector``
     - 448 s
     - 26.6 GB

The collector chose each of the port's 256 bits from the captured row as
``chain_out[256*row_select[bit_index / 24] + bit_index]``, a bit select with a computed index on the
1,024-bit chain vector. Each one becomes a selector across the whole vector (in the mutant check's
netlist of release 1.1 a ``$bmux`` with a 1,024-bit input, ``mutant_survivors.rst``). The
expression has been in the RTL since commit 1f302f7, so it was there in every run that recorded the
large reader.

Fix
---

Commit ee2d79d chooses the bit among the four rows' bits at fixed indices
(``row[1] ? (row[0] ? chain_out[768 + bit] : chain_out[512 + bit]) : (row[0] ? chain_out[256 + bit] :
chain_out[bit])``). We proved the two forms equal for every value of the chain vector and the row
select with Yosys's ``sat -prove old_bits new_bits -verify`` on a module that holds both, 256 bits
each. The proof finished with ``SAT proof finished - no model found: SUCCESS!`` in 205 s and 9.6 GB,
and the same proof with rows 2 and 3 swapped in the new form ended with ``SAT proof finished - model
found: FAIL!``. The proof's module and script are not kept in the repository.

With the fix the collector alone reads in 4.3 s and 0.10 GB, and the whole top in 16 s and 0.61 GB.
Synthesis maps the top to 25,067 cells against 25,224 in be4df9b (the sign-off command's count),
with the same 11,634 flops, so the top was laid out again. Commit 6cedad2 sets the prerequisite to 40 GB.

Runs
----

Each run sampled ``MemAvailable`` and every process over 1 GB resident each 10 s. The machine has 15
cores and 47 GB of memory (``MemTotal`` 49,490,096 kB), and no swap.

.. list-table::
   :header-rows: 1

   * - run
     - least memory available
     - largest processes
     - result
   * - top's checks on commit ee2d79d, twelve cores, the tile's checks on four cores beside them
     - 10 GB
     - sign-off command 12.5 GB, routing check's router sessions 5.9 to 7.3 GB, mutant check 5.0 and
       5.0 GB
     - every check ran to its end (levels and record failed, since the tile's run ended later and
       without ``--record``)
   * - whole ``make signoff``, clean checkout of commit 6cedad2
     - 14.5 GB, with the 9.1 GB of the SAT proof above, which ran beside it, added back
     - sign-off command 11.9 GB, a simulation of the project's target check 9.5 GB, router sessions
       5.9 to 7.3 GB
     - ``4 passed, 0 failed`` in 4,137 s
   * - ``make release-runs`` on the build of that whole run
     - 15 GB
     - as in the whole run
     - ``SIGNOFF PASS`` at both levels (tile 28, top 30 checks, record 43 of 43 each) in 2,833 s
   * - CI, clean clone of commit ee2d79d
     - 31 GB
     - mutant check 5.0 GB
     - 10 passed, 0 failed, 538 s

The whole run began with

.. code-block:: text

   prerequisites PASS: 12 commands, pytest 9.2.0, 47 GB of memory and swap (40 needed), 110 GB of room for build/ (15 needed)

and signed off both levels (``signoff_6cedad2_excerpt.txt``, and ``release_runs_6cedad2_excerpt.txt``
for the release runs). In the sign-off runs the memory gate logged only its start line, so it
stopped no process. The least free memory of the whole run leaves about 33 GB in use at its peak,
and the prerequisite of 40 GB keeps some room above that.

.. list-table::
   :header-rows: 1

   * - top's checks
     - be4df9b (119 GB of memory and swap)
     - 6cedad2 (47 GB, no swap)
   * - rtl
     - 1,412 s
     - 292 s
   * - mutants
     - 1,208 s
     - 725 s
   * - drc, the last check
     - 1,968 s
     - 2,166 s
   * - whole ``make signoff``
     - 55 min
     - 69 min

The message of commit 6cedad2 compares the top's checks with release 1.0.1's run (80 to 90 minutes)
instead of be4df9b's, whose checks already took about 33 minutes with swap. Against be4df9b the time
is set by the DRC, and the gain is in memory.

Not checked
-----------

- The samples are 10 s apart, so a shorter peak between two of them was not seen.
- The whole top's Verilog read of commit 5449f23 was not run to its end, so its peak on that
  commit is known only from the collector alone and from the earlier runs above.
- No run was made on a machine with less than 47 GB, so the 40 GB figure rests on the peak above.
