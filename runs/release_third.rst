S5: four revisions from a clean checkout, with the release bars (release 1.2)
=============================================================================

S5 is a fresh clone of commit 0b45f09 in an empty build folder, with an empty home folder and the locked limits beside the clone from the start, run once as ``make signoff SIGNOFF_ARGS=--release`` on 8 layout threads and 8 sign-off threads.
It started at 06:04 (UTC) and ended at 11:43 with exit status 0, in 5 hours 39 minutes: the seven sign-offs had ended by 10:52, the own checks of the four revisions by 11:10, and the hand-off, about 8 minutes a revision, at 11:43. Nothing was changed or restarted on the way.
Both levels of the first revision were laid out from RTL, the second revision's ECO ran on them, the third revision's ECO on the second's, and the fourth revision's metal-only stage on the third revision's top; the sign-off command ran with the release bars at each of the seven configurations, and then the own checks of the four revisions and the hand-off.

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS l1d_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS l1d_bank_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache_rev3: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS l1d_cache_rev4: 32 passed; not applicable: antenna, rebuilt

``lock`` passed at every level. In release 1.1's run (S4) it was not applicable at the first revision's two levels, because the locked limits were linked beside that clone only after those two runs had started; that is the only difference in the checks between the two runs.

The first three revisions against release 1.1
---------------------------------------------

Each of the six reports of the first three revisions was compared, figure by figure, with S4's report of the same configuration (for the third revision's top, S4's run with ``--release`` after its power figure was recorded).
Every figure is equal: 104 of the first revision's bank, 112 of its top, 109 and 117 of the second revision's, and 109 and 117 of the third revision's, 668 in all.
The only figure left out of the comparison is ``rtl_simulation_s``, the simulator's run time.
So the first three revisions give release 1.1's figures exactly, among them:

.. list-table:: S5 beside S4, the first three revisions
   :header-rows: 1

   * - Figure
     - S4 (release 1.1)
     - S5 (release 1.2)
   * - Bank setup, hold, cell area (first revision)
     - +74.2 ps, +12.6 ps, 2,298.6 um2
     - the same
   * - Top setup, hold, cell area, power (first revision)
     - +22.9 ps, +7.1 ps, 5,895.6 um2, 102.1 mW
     - the same
   * - Bank setup, hold, cell area (second revision)
     - +54.0 ps, +9.7 ps, 2,345.6 um2
     - the same
   * - Top setup, hold, cell area, power (second revision)
     - +18.9 ps, +14.2 ps, 5,910.2 um2, 102.1 mW
     - the same
   * - Bank setup, hold, cell area, cells added (third revision)
     - +54.9 ps, +9.7 ps, 2,377.1 um2, 252
     - the same
   * - Top setup, hold, cell area, cells added, nets rerouted (third revision)
     - +18.8 ps, +14.0 ps, 6,021.3 um2, 966, 593
     - the same
   * - Mutants caught, all and control, top
     - 96.7%, 90% in each revision
     - the same, with the same survivors

The own checks of the first three revisions gave the figures that release 1.1 tabled for them (runs/release_second.rst), among them flat timing:

.. code-block:: text

   flat_timing: PASS, worst setup slack 13.4 ps (func SS), worst hold slack 1.4 ps (func FF)
   flat_timing: PASS, worst setup slack 10.0 ps (func SS), worst hold slack 8.8 ps (func FF)
   flat_timing: PASS, worst setup slack 9.0 ps (func SS), worst hold slack 8.3 ps (func FF)

The three lines are the first, second and third revisions in turn.

The fourth revision
-------------------

The fourth revision's stage wrote the same report as in F1, the working build's run (runs/rev4_first.rst): 33 spare cells used, 36 new nets, 71 nets with changed pins, the same load figures for every new net, and the same slacks on fresh parasitics at its end.

.. code-block:: text

   eco: 33 spare cells used, 36 new nets, 71 nets with changed pins
   eco: after slow setup slack 14.43 ps
   eco: after slow hold slack 44.12 ps
   eco: after fast setup slack 203.19 ps
   eco: after fast hold slack 17.82 ps
   eco: every target met

The final DEF of the fourth revision's top is byte for byte F1's, as is the third revision's final top DEF from which the stage started.
The sign-off report has the same 117 figures as F1's, each equal. F1's ``record`` was not applicable, because that run wrote the figures with ``--record``; here ``record`` passed against them, which gives the fourth revision's top 32 checks against F1's 31.

.. list-table:: The fourth revision in S5
   :header-rows: 1

   * - Figure
     - Third revision (S5)
     - Fourth revision (S5)
   * - Setup, hold at sign-off
     - +18.8 ps, +14.0 ps
     - +18.9 ps, +14.0 ps
   * - Cells added, removed, resized, moved
     - 966, 0, 0, 0
     - 3, 3, 0, 0
   * - Nets rerouted
     - 593
     - 81
   * - Cell area
     - 6,021.3 um2
     - 6,021.3 um2
   * - Power on the workload
     - 102.1 mW
     - 102.2 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 96.7%, 90%
     - 96.7%, 90%, the same three survivors (9, 102, 107)
   * - Load rate on the workload
     - 2.00
     - 2.00

Own checks and hand-off
-----------------------

The placement, floorplan and equivalence checks of both levels passed, and each own check of the four revisions passed.
The fourth revision's own checks, on the third revision's bank and the fourth revision's top:

.. code-block:: text

   flat_timing: PASS, worst setup slack 10.2 ps (func SS), worst hold slack 9.7 ps (func FF)
   clock_tree: PASS, insertion at most 494.6 ps (limit 595), skew at most 54.5 ps (limit 100), nominal delays at SS
   clock_slew: PASS, worst clock-pin slew 72.2 ps at SS (limit 75), 55.2 ps at FF (limit 75)
   slvt_share: PASS, at most 0.0% SLVT cells (l1d_cache), limit 25% per level
   hold_buffers: PASS, at most 6.66% of cell area in hold cells and cells added by the ECO (l1d_bank), limit under 10% per level
   eco_moves: PASS, at most 0.00% of instances moved (l1d_cache), limit 3% per level
   scan_shift: PASS, l1d_cache: 6 of 6 chains shift, 15668 of 15668 flip-flops on them, 15940 cycles
   spare_groups: PASS, ... spare cells used 33, worst distance to a whole group 40.1 um (l1d_cache, clk_trunk_1) ...
   reset_x: PASS, 0 of 6350 control output samples unknown over 572 cycles after reset, ready from cycle 259

The move check reads 0 of 50,674 instances moved, removed, resized or added at the fourth revision's top.
In F1 it had read 4 moved, because the working build's sign-off of the third revision's top predated the last renaming of the revision twins; a clean build has no such gap, as F1's record expected.
The third revision's spare-group check reads 0 spare cells used, as its rule requires.

``make handoff`` wrote the views of each revision in ``build/handoff/rev1`` to ``rev4``, and each revision's flat readings agree with sign-off:

.. code-block:: text

   handoff_timing: PASS, rev1, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget
   handoff_timing: PASS, rev2, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget
   handoff_timing: PASS, rev3, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget
   handoff_timing: PASS, rev4, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget

The figure at a bank's port budget is func FF setup in each revision, as in release 1.1. The fourth revision's table of flat readings is F1's, line for line (func SS setup +18.9 ps, func FF hold +9.7 ps).

Beside the run
--------------

While S5 ran, CI was tried three times in other clones at low priority. The first trial, with the four function steps at once on 4, 5, 3 and 3 threads, passed in 16 minutes. In the second, with 6, 5, 2 and 2 threads, one compiler process was killed for want of memory: the kernel's log names one killed process, that CI's bench build log shows its compiler killed, and S5's log holds no killed process and no failed step (its verdicts and figures above are complete); its only two error lines are the second revision's top ECO stage reporting slew missed after its first and second rounds, which is what starts the next round, and the stage met every target in its third, as in release 1.1. CI now runs at most two of those steps at once, and the third trial passed in 17 minutes.

Unchecked, as in release 1.1: the macros have typical timing only, DRC covers sampled windows, and ASAP7 has no LVS deck (layout traced to pins).
