Continuous integration
======================

CI runs ``make test`` in a clean checkout through ``.ci/run``, which first checks that the programs that the steps need are installed.
``make test`` runs ``scripts/ci.py`` twice: once with ``--self-test`` on planted steps, and then on the project's own steps.
A failed self-test stops ``make test`` before any real step starts.

The runner starts each step as soon as every step that it follows has passed, so steps with no order between them run side by side.
A step that follows a failed step is not run and counts as failed, and the other steps still run.
Each step writes its output to ``build/ci/logs/KEY.log``, and the last 40 lines of a failed step's log are printed (``--tail`` sets the count).
The run ends with the list of failed steps and the number passed, and exits with status 1 when any step failed.
A step may follow only steps listed before it, and the runner stops at once on a step that breaks this rule or is listed twice.

Steps
-----

The function steps run ``signoff run`` on a level's configuration with ``--only`` and the checks named below, on 7 threads.
The early steps run ``signoff run --early`` on the placed DEF or the synthesized netlist, and fail when the early sign-off fails.
Every step's output folder lies under ``build/ci/``.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Key
     - Checks
     - Follows
   * - ``sources``
     - the patched sources of the third and fourth revisions
     -
   * - ``metal-spacing``
     - the M1 to M3 spacing check on small drawn cases, which must fail on each gap under 18 nm and list the tip rows' misses (``tests/metal_spacing_faults.py``)
     -
   * - ``bank-function``
     - lock, design, bench, coverage and mutants of the bank
     -
   * - ``top-function``
     - lock, design, bench, coverage and mutants of the top
     -
   * - ``rev3-function``
     - lock, design and bench of the third revision's top
     - ``sources``
   * - ``rev4-function``
     - lock, design and bench of the fourth revision's top
     - ``sources``
   * - ``bank-flow``
     - the bank through global placement, its placement and floorplan checks with their planted faults, and its equivalence proof (``make ci-flow``)
     - ``sources``
   * - ``bank-early``
     - early sign-off of the placed bank
     - ``bank-flow``
   * - ``top-synthesis``
     - the bank's views and the top's synthesis
     - ``bank-early``
   * - ``top-early``
     - early sign-off of the synthesized top
     - ``top-synthesis``
   * - ``rev3-synthesis``
     - synthesis of the third revision's top
     - ``top-early``
   * - ``rev3-bank``
     - lock and design of the third revision's bank, on 2 threads
     - ``rev3-synthesis``
   * - ``rev3-early``
     - early sign-off of the third revision's synthesized top
     - ``rev3-bank``
   * - ``rev4-synthesis``
     - synthesis of the fourth revision's top
     - ``rev3-early``
   * - ``rev4-early``
     - early sign-off of the fourth revision's synthesized top
     - ``rev4-synthesis``
   * - ``g1066-sources``
     - the patched sources of the 1,066 MHz grade
     - ``sources``
   * - ``g1066-function``
     - lock, design and bench of the grade's top
     - ``g1066-sources``
   * - ``g1066-bank-flow``
     - the grade's bank through global placement, its placement and floorplan checks, and its equivalence proof (``make ci-flow-g1066``)
     - ``g1066-sources``
   * - ``g1066-bank-early``
     - early sign-off of the grade's placed bank
     - ``g1066-bank-flow``
   * - ``g1066-synthesis``
     - the grade's bank views and top synthesis
     - ``g1066-bank-early``
   * - ``g1066-early``
     - early sign-off of the grade's synthesized top
     - ``g1066-synthesis``

Simulator steps
---------------

The function steps build the bench, its coverage and its mutants with the simulator, and one such build of the bank's bench took 6 GB.
The runner therefore starts at most two of them at once (``HEAVY_AT_ONCE``), each on 7 threads (``FUNCTION_THREADS``), and the flow's short steps run beside them.
Five steps are held to this limit: ``bank-function``, ``top-function``, ``rev3-function``, ``rev4-function`` and ``g1066-function``.

The limit was set after a run with the four function steps of the time all at once, on 6, 5, 2 and 2 threads (bank, top, third and fourth revisions), beside a sign-off run.
One build of the bank's bench was then killed for want of memory on the 47 GB machine.

Self-test
---------

The self-test runs seven shell commands as steps, with logs in ``build/ci/self-test/``, and allows two heavy steps at once.

.. list-table::
   :header-rows: 1
   :widths: 10 35 15 40

   * - Key
     - Command
     - Follows
     - Expected verdict
   * - ``a``
     - ``true``
     -
     - passed
   * - ``b``
     - ``echo planted failure; exit 3``
     - ``a``
     - failed
   * - ``c``
     - ``true``
     - ``b``
     - not run, failed
   * - ``d``
     - ``sleep 1``
     - ``a``
     - passed
   * - ``e``, ``f``, ``g``
     - ``sleep 2``, heavy
     -
     - passed, at most two at once

It passes only when every verdict is as listed, the run exits with status 1, and the largest number of heavy steps seen running at once is two.

Run time
--------

A clean clone of commit 893d99c, which had 14 steps, took 17 minutes and passed every step.
It ran at low priority beside a sign-off run, and the CI's processes held at most 23 GB together.
Before steps ran side by side, the 13 steps of the time had taken 35 minutes in a row.
These times predate the 1,066 MHz grade's six steps.
