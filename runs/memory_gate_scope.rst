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

Not checked
-----------

- The repository has no recipe for a release run. A release run started by hand must give the gate
  the PID of the shell that starts the sign-off command, and a call in the old form stops at the
  usage line.
- Whether any of the tile release's yosys processes passed the gate's 3 GB while the gate ran was
  not recorded, so the live run does not show the gate passing over a large outside process. The
  stand-in trial above does.
