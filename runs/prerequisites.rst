Prerequisites of a whole run
============================

A whole ``make signoff`` takes about two hours, and the hand-off at its end tests the reference
model with pytest. A run on another machine failed at the hand-off for want of pytest. The
``signoff`` recipe runs every step even after a failure, and nothing checked what the run needs
before it started.

Commit ed49845 adds ``checks/prerequisites.sh``, which ``signoff`` runs as its prerequisite
(``make signoff-prerequisites``) before the loop over its steps. It looks for the installed
commands (the sign-off command, OpenROAD, Yosys, KLayout, OpenSTA, Verilator, tclsh, python3 and
the four tool commands that ``tools/tools.mk`` names in ``TOOL_COMMANDS``, commit 12adc90), pytest
for the python3 on ``PATH``, the ASAP7 platform under ``$FLOW_HOME``, memory and swap together
(``MemTotal`` plus ``SwapTotal``) against ``SIGNOFF_MEMORY_GB`` (60), and free room for ``build/``
plus what a build already there holds against ``SIGNOFF_DISK_GB`` (15, for a full build of about
13 GB). It prints a ``MISSING`` line for each miss and ends with one PASS or FAIL line.

On this machine (47 GB of memory and 71 GB of swap):

.. code-block:: text

   $ make signoff-prerequisites
   prerequisites PASS: 12 commands, pytest 9.2.0, 119 GB of memory and swap (60 needed), 32 GB of room for build/ (15 needed)

Bad inputs, each given to ``make signoff``, which stopped before its first step:

.. code-block:: text

   $ SIGNOFF_MEMORY_GB=200 make signoff
   MISSING memory: 119 GB of memory and swap, 200 GB needed
   prerequisites FAIL: 1 missing
   make: *** [signoff.mk:19: signoff-prerequisites] Error 1

   $ PATH=/tmp/nopytest:$PATH make signoff          # python3 there is the system's, without pytest
   MISSING pytest for /tmp/nopytest/python3
   prerequisites FAIL: 1 missing
   make: *** [signoff.mk:19: signoff-prerequisites] Error 1

   $ PATH=<PATH without /usr/local/bin> make signoff
   MISSING command signoff
   ...
   prerequisites FAIL: 8 missing

.. list-table::
   :header-rows: 1

   * - input
     - before (cd21699)
     - after (ed49845)
   * - python3 without pytest
     - the run starts, and the hand-off, its last step, fails
     - stops at once, ``MISSING pytest``
   * - memory and swap below the figure
     - the run starts
     - stops at once, ``MISSING memory``
   * - a command not installed
     - the first step that calls it fails
     - stops at once, ``MISSING command``
   * - this machine
     - the run starts
     - ``prerequisites PASS``, the run starts

The figures are 1,048,576 kB to the GB, rounded down, so the machine's 47 and 71 GB add up to 119.
The "before" column was not run again here. ``make ci`` does not run ``make signoff`` or the
hand-off, and ``.ci/run`` already installs pytest for the model tests. After the change, ``make
ci-model`` passed (194 tests). The whole run of release 1.0.1 (``release_1.0.1.rst``) then began
with ``prerequisites PASS: 12 commands, pytest 9.2.0, 119 GB of memory and swap (60 needed), 28 GB
of room for build/ (15 needed)`` and went on to its steps.
