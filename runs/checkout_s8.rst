S8: both grades from a clean checkout, after the mend
=====================================================

S8 is a fresh clone of commit 9127b7a in an empty build folder, with the locked limits beside the clone, run once as ``make signoff`` without ``--record`` and without the release bars.
The home folder was the machine's usual one, not an empty one as in S6.
Commit 9127b7a holds the RTL of the mend (0675a0d), the interface's rule on ``fill_valid`` at power-up and the bench's check of that rule (79fd2b6), so the bench that every ``bench``, ``coverage``, ``mutants`` and ``faults`` check ran is the one that checks the rule.
The 933 MHz grade's chain ran on 8 layout threads and 8 sign-off threads, one step at a time, and beside it the 1,066 MHz grade's chain on 6 and 6, followed by that grade's own checks and hand-off on 6 threads; the first grade's own checks and hand-offs then ran three at a time, as the Makefile sets them.
It started at 19:39:29 (UTC) and ended at 00:17:32, in 4 hours 38 minutes, with make's exit status 0.
Nothing was changed or restarted on the way.

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS l1d_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS l1d_bank_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache_rev3: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS l1d_cache_rev4: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS l1d_bank_1066: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache_1066: 31 passed; not applicable: frozen, antenna, rebuilt

``lock`` passed at every level, and ``record`` passed at every level: the figures that ``runs/signoff.csv`` holds from S7 came out equal.

Against S7
----------

Each of the nine reports was compared, figure by figure, with S7's report of the same configuration, kept from the working build before it was cleared.
Of the 1,136 figures (119 at each of the first revision's and the grade's banks, 124 at the later banks, 127 at the first revision's and the grade's tops and 132 at each later top), every one is equal but one in each report.
The only figure that differs is ``rtl_simulation_s``, the simulator's run time.
So S8 gave S7's layouts and figures again, among them setup and hold at sign-off of +22.4 and +16.8 ps at the first revision's top, +18.6 and +18.6 ps at the fourth revision's top, and +15.2 and +6.9 ps at the grade's top, whose port skew is 41.3 of 46.85 ps.

The own checks and hand-offs
----------------------------

Every own check and hand-off passed. Each figure of theirs that the README gives from S7 came out equal, and the hand-offs' timing tables are byte for byte those of S7; the other lines of S7's own checks were not kept, so they were not compared.
Flat timing, insertion and skew, and clock-pin slew, in the order of the four revisions and then the grade:

.. code-block:: text

   flat_timing: PASS, worst setup slack 32.0 ps (func SS), worst hold slack 4.3 ps (func FF)
   flat_timing: PASS, worst setup slack 28.6 ps (func SS), worst hold slack 9.7 ps (func FF)
   flat_timing: PASS, worst setup slack 27.8 ps (func SS), worst hold slack 9.7 ps (func FF)
   flat_timing: PASS, worst setup slack 28.1 ps (func SS), worst hold slack 9.7 ps (func FF)
   clock_tree: PASS, insertion at most 489.4 ps (limit 595), skew at most 35.3 ps (limit 100), nominal delays at SS
   clock_slew: PASS, worst clock-pin slew 61.9 ps at SS (limit 75), 53.5 ps at FF (limit 75)
   flat_timing: PASS, worst setup slack 7.7 ps (func SS), worst hold slack 6.8 ps (func FF)
   clock_tree: PASS, insertion at most 466.4 ps (limit 595), skew at most 59.7 ps (limit 100), nominal delays at SS
   clock_slew: PASS, worst clock-pin slew 67.4 ps at SS (limit 75), 56.8 ps at FF (limit 75)
   slvt_share: PASS, at most 8.2% SLVT cells (l1d_cache), limit 25% per level
   hold_buffers: PASS, at most 6.72% of cell area in hold and spare cells (l1d_bank), limit under 10% per level
   released_pins: PASS, 715 of 715 pins as the release has them
   released_pins: PASS, 1728 of 1728 pins as the release has them

The fourth revision's hold and ECO cells are 6.66% of the bank's cell area, its moved instances 0.00%, and its spare-group check reads 38 spare cells used; the scan chains shift at every level, and the four-state reset run leaves no control output unknown.
Each revision's hand-off and the grade's agree with sign-off:

.. code-block:: text

   handoff_timing: PASS, rev1, 10 of 12 figures agree with sign-off within 2 ps, 2 at a bank's port budget
   handoff_timing: PASS, rev2, 10 of 12 figures agree with sign-off within 2 ps, 2 at a bank's port budget
   handoff_timing: PASS, rev3, 10 of 12 figures agree with sign-off within 2 ps, 2 at a bank's port budget
   handoff_timing: PASS, rev4, 10 of 12 figures agree with sign-off within 2 ps, 2 at a bank's port budget
   handoff_timing: PASS, g1066, 10 of 12 figures agree with sign-off within 2 ps, 2 at a bank's port budget

Time and memory
---------------

The grade's chain, from RTL to its own checks and hand-off, ended at about 21:35; its bank's sign-off report was written at 20:01 and its top's at 21:07.
The first grade's sign-off reports were written at 19:57 (bank), 20:47 (top), 21:05 and 21:55 (second revision), 22:14 and 23:05 (third) and 00:01 (fourth revision's top), and its own checks and hand-offs ended at 00:17.
The first grade's chain is the critical path, as in S6: each layout or ECO stage took a few minutes, and each top's sign-off about 50 minutes.
The memory in use on the whole machine (``free``, sampled every 30 seconds from 20:15 on, so not in the first 36 minutes) peaked at 30.5 GB at 20:26, with both chains in their tops' sign-off. The largest single process held 16.2 GB (``/usr/bin/time``).

A CI run of commit 5cd9ee0, which differs from 9127b7a in one paragraph of the microarchitecture notes, ran in another clone at the lowest priority from 21:35, once the grade's chain had ended, and passed 20 of 20 steps in 18.7 minutes.

Unchecked, as in release 1.3: the macros have typical timing only, DRC covers sampled windows, and ASAP7 has no LVS deck (layout traced to pins).
The release bars were not run. They count an item in ``signoff/pending`` as failed (S6), and the grade's missed area budget stands there as ``g1066:area_budget``.
