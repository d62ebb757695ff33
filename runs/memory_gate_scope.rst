Memory gate scope
=================

The memory gate beside the top's checks (``flow/memory_gate.sh``, started by the ``signoff-top``
recipe) found its processes with ``ps -C yosys.bin``. It counted, stopped and continued every yosys
process over 3 GB on the machine, and on exit it continued every stopped one. On a shared machine a
CI run or a second sign-off run beside the gated run would have had its large yosys processes
stopped, and one gate's exit could continue a process that another gate held.

Fix
---

Commit 9896daf limits the gate to its own run:

- The recipe passes the PID of its shell, which runs the sign-off command, as the gate's second
  argument (``flow/memory_gate.sh 2 $$``).
- Each poll reads every process with its parent PID and keeps the yosys processes that descend from
  that PID. A process that the gate stopped stays in its charge even if its parent ends.
- On exit the gate continues only the processes that it stopped and that are still stopped, and it
  ends by itself when the run's shell ends.
- Without the PID of a running process it prints its usage and exits with 2, so a call in the old
  form (``memory_gate.sh 2``) fails instead of gating nothing.

The limit, room and floor, and the log line of each stop and continue, are unchanged, and the recipe
still exits with the sign-off command's status. The sign-off command stays in the foreground of the
recipe, because a command started with ``&`` ignores SIGINT and an interrupt would then not reach
it. The command starts its tools as its own child processes (``prlimit``, ``make``, and the yosys
wrapper, which execs ``yosys.bin``), so they descend from the recipe's shell.

Trial
-----

We ran the ``signoff-top`` recipe of each commit, copied from its ``signoff.mk`` into a scratch
makefile with the limit set to 0 so that the gate acts on a single process:

- The stand-in for a large process is a small C program named ``yosys.bin`` that allocates and
  writes 3.5 GB and then sleeps.
- A stand-in ``signoff`` on ``PATH`` starts one of them as its child, waits for it (25 s) and exits
  with status 3.
- A second one (60 s) is started outside the recipe 2 s after the first.
- The state of both is read from ``/proc`` every 0.5 s while the recipe runs.

Each trial ran in a PID namespace of its own (``unshare --pid --fork --mount-proc``), because the
old gate acts on every yosys process that it can see and other runs had yosys processes on the
machine at the time. The PIDs below are those inside the namespace. The trial's scripts are not
kept in the repository.

Old gate (commit cd21699), inside PID 9, outside PID 15:

.. code-block:: text

   06:22:45 stopped 9
   06:22:50 stopped 15
   06:22:50 continued 9 at 44357008 kB available
   06:22:55 stopped 9
   06:22:55 continued 15 at 41279824 kB available
   ...
   06:23:35 continued 15 on exit

New gate (commit 9896daf), given the recipe shell's PID 6, inside PID 9, outside PID 18:

.. code-block:: text

   06:22:04 gate on the processes under 6, limit 0
   06:22:04 stopped 9
   06:22:09 continued 9 at 42783972 kB available
   06:22:14 stopped 9
   06:22:19 continued 9 at 39354708 kB available
   ...
   06:22:39 continued 9 at 39585656 kB available

.. list-table::
   :header-rows: 1

   * - figure
     - old gate (cd21699)
     - new gate (9896daf)
   * - outside process stopped
     - yes, in 48 of 91 samples
     - never, in 0 of 72 samples
   * - inside process stopped
     - in 45 of 82 samples
     - in 36 of 63 samples
   * - recipe's exit
     - ``Error 3`` (the stand-in's status)
     - ``Error 3`` (the stand-in's status)

A third trial gave the new gate the PID of a stand-in parent directly, killed that parent while the
gate held its child, and left a large process outside the tree. The gate ended with its root and
continued the orphaned child, whose parent was then PID 1. The outside process stayed asleep
(state ``S``) throughout:

.. code-block:: text

   06:23:36 gate on the processes under 2, limit 0
   06:23:36 stopped 4
   06:23:41 continued 4 on exit

In the real runs
----------------

The whole run of release 1.0.1 (``release_1.0.1.rst``) used the new gate on the top's checks. It
logged ``07:26:21 gate on the processes under 30928, limit 2`` and then four stops and four
continues of the rtl check's and the mutant check's processes, with no stop by hand. The tile's
release run ran beside it at the same time, with yosys processes of its own, and none of them
appears in the gate's log. The top's release run was then started from a script that passes the PID
of its own shell (``flow/memory_gate.sh 2 $$``), once a clean CI run had ended, and its gate logged
five stops and five continues of its own processes, again with no stop by hand.

The gate across the whole runs
------------------------------

The top's checks need more memory than the machine has. In the run of commit 24f806d the rtl check's
reader grew to 46 GB, the mutant check's two processes to 26 GB each, and the sign-off command's own
process to 23 GB. Each rule of the gate came from a run that went wrong without it:

.. list-table::
   :header-rows: 1

   * - run
     - gate
     - gate stops
     - stopped by hand
     - top's checks
     - record
   * - whole run, 64904e6
     - none, eight cores
     - n/a
     - two of four large processes, 50 minutes in
     - rtl check timed out
     - ``signoff_24f806d.rst``
   * - whole run, fffee85
     - two at a time, twelve cores
     - the mutant check's two
     - none
     - stopped 50 minutes in, rtl reader still running
     - ``signoff_24f806d.rst``
   * - whole run, 24f806d
     - a second one only with 25 GB free
     - 2
     - one mutant process, 21:16 to 21:39 (23 minutes)
     - 96 minutes
     - ``signoff_24f806d.rst``
   * - whole run, 33d6be9 (release 1.0)
     - the newer of two stopped under 2 GB free for 15 s
     - 4
     - none
     - 81 minutes
     - ``release_1.0.rst``
   * - top's release run, 33d6be9
     - same
     - 4
     - none
     - 85 minutes
     - ``release_1.0.rst``
   * - whole run, 51823c4 (release 1.0.1)
     - bound to its own run
     - 4
     - none
     - 87 minutes
     - ``release_1.0.1.rst``
   * - top's release run, 51823c4
     - same, started from a script
     - 5
     - none
     - 83 minutes
     - ``release_1.0.1.rst``

Release runs from make
----------------------

The release runs of release 1.0.1 were started from two scripts kept outside the repository, and
only the top's run had a gate. Commit f71f267 adds ``make release-runs``. After
``signoff-prerequisites`` it runs the tile's release run and then the top's, each in one recipe line
that starts the gate with that line's shell as its root (``$$$$`` in the recipe), writes the command's
output to ``build/signoff/LEVEL_release.log`` through ``tee``, and kills the gate after the command
ends. A run fails unless the command exits with 0 and the last line of its log starts with
``SIGNOFF PASS``, and a failed tile run stops the target before the top's. The gates log to
``build/signoff/memory_gate_LEVEL_release.log``.

No real release run has used the target. ``make -n release-runs`` gives the top's line as

.. code-block:: text

   flow/memory_gate.sh 2 $$ > build/signoff/memory_gate_galloon_mxu_release.log 2>&1 & gate=$!; status=0; signoff run signoff/galloon_mxu.toml --release -j 12 --out build/signoff/galloon_mxu_release 2>&1 | tee build/signoff/galloon_mxu_release.log || status=$?; kill $gate 2>/dev/null || true; wait $gate || true; tail -n 1 build/signoff/galloon_mxu_release.log | grep -q '^SIGNOFF PASS' || { echo "release run of galloon_mxu did not pass"; status=1; }; exit $status

and the tile's the same without ``-j 12``. We then ran the target with the make variable ``SIGNOFF``
set to stand-in scripts, each on an empty ``build/signoff``. The prerequisite check ran for real and
passed each time.

.. list-table::
   :header-rows: 1

   * - stand-in
     - last line, exit status
     - make
   * - prints its arguments
     - ``SIGNOFF PASS``, 0
     - both runs, exit 0
   * - prints its arguments
     - ``SIGNOFF FAIL``, 1
     - ``release run of mxu_tile did not pass``, stops before the top, ``Error 1``
   * - prints its arguments
     - ``SIGNOFF OPEN``, 0
     - ``release run of mxu_tile did not pass``, stops before the top, ``Error 1``
   * - prints its arguments
     - ``SIGNOFF PASS``, 3
     - stops before the top, ``Error 3``
   * - starts three large processes and waits for them
     - ``SIGNOFF PASS``, 0
     - both runs, exit 0, one process stopped and continued by each gate

The large processes of the last trial were a small C program named ``yosys.bin`` that reserves
3.5 GB of address space without touching it, which the gate's test on virtual size counts, and
sleeps for 24, 24 and 12 s. One more, started outside the recipe a second before it, slept for 75 s.
Each stand-in printed its parent's PID, which is the PID that its gate was given:

.. code-block:: text

   fake signoff run signoff/mxu_tile.toml --release --out build/signoff/mxu_tile_release (pid 5678, parent 5676)
   11:31:39 gate on the processes under 5676, limit 2
   11:31:44 stopped 5758
   11:32:04 continued 5758 at 48571492 kB available

   fake signoff run signoff/galloon_mxu.toml --release -j 12 --out build/signoff/galloon_mxu_release (pid 6455, parent 6453)
   11:32:09 gate on the processes under 6453, limit 2
   11:32:14 stopped 6537
   11:32:34 continued 6537 at 48197488 kB available

Sampled every 0.5 s, the newest process of each run was stopped in 39 of its 45 samples and the
outside process in none of its 144. With the stand-in that ends at once, the tile's gate was killed
before it wrote its first line, so its log was empty. A real run takes minutes. The stand-ins are
not kept in the repository.

Not checked
-----------

- ``make release-runs`` has run only with stand-ins. The top's real release run needs about 60 GB of
  memory and swap and 80 minutes, and it was not run for the target.
- Whether any of the tile release's yosys processes passed the gate's 3 GB while the gate ran was
  not recorded, so the live run does not show the gate passing over a large outside process. The
  stand-in trial above does.
