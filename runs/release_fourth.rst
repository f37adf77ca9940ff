S6: both grades from a clean checkout, with the release bars (release 1.3)
==========================================================================

S6 is a fresh clone of commit 3cfc684 in an empty build folder, with an empty home folder and the locked limits beside the clone from the start, run once as ``make signoff SIGNOFF_ARGS=--release``.
The 933 MHz grade's chain ran on 8 layout threads and 8 sign-off threads, one step at a time, and beside it the 1,066 MHz grade's chain on 6 and 6, followed by that grade's own checks and hand-off on 6 threads; the first grade's own checks and hand-offs then ran three at a time, each on 4 threads.
It started at 23:42:50 (UTC) and ended at 04:16:57, in 4 hours 34 minutes, with make's exit status 2, which the grade's top verdict gives (below): the first grade's seven sign-offs had ended by 04:04, the grade's chain with its own checks and hand-off by 01:31, and the first grade's own checks and hand-offs at 04:16.
Nothing was changed or restarted on the way.
The memory in use on the whole machine (``free``, sampled every 30 seconds) peaked at 33.3 GB while only S6 ran, at 00:16 with both chains in their tops' sign-off, and at 37.6 GB in the first 22 minutes, when a CI run of the same commit ran in another clone at the lowest priority (its largest process 6.7 GB; it passed 20 of 20 steps in 20.5 minutes). The largest single process of S6 held 16.4 GB (``/usr/bin/time``).

An earlier start of the same command at commit 181323b, which had let the first grade's chain run two steps at once, stopped in its first minutes: the layout flow's power-grid stage of the first bank and the stage that copies its result ran side by side, and the copy found no file.
It was stopped, and 3cfc684 runs the first grade's chain one step at a time, as release 1.2 did, and the flow's stages of one call one at a time under ``make -j`` too (``make -j2 floorplan-l1d_bank`` failed so before the change and passed after it, on a clean checkout).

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
   SIGNOFF FAIL l1d_cache_1066 (not signed off): 30 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt

``lock`` passed at every level.
Eight configurations signed off; the grade's top did not, on ``gatesim`` alone, which the release bars count as failed although it stands in ``signoff/pending`` (below).
``make`` therefore ended with an error, after the other chain, the own checks and the hand-offs had all run, as the Makefile intends.

The 933 MHz grade against release 1.2
-------------------------------------

Each of the seven reports was compared, figure by figure, with S5's report of the same configuration.
Every figure is equal: 103 of the first revision's bank, 111 of its top, 108 and 116 of the second revision's, 108 and 116 of the third revision's, and 116 of the fourth revision's top, 778 in all.
So the first grade's four revisions give release 1.2's figures exactly, among them setup and hold at sign-off of +74.2 and +12.6 ps (first bank), +22.9 and +7.1 ps (first top), +54.0 and +9.7 ps, +18.9 and +14.2 ps (second revision), +54.9 and +9.7 ps, +18.8 and +14.0 ps (third revision) and +18.9 and +14.0 ps (fourth revision's top), and power of 102.2 mW for the fourth revision's top with its banks.
The final DEFs of the third revision's two levels and of the fourth revision's top, and of both levels of the grade, are byte for byte those of the working build.
The only figure left out of the comparison is ``rtl_simulation_s``, the simulator's run time.

The first grade's own checks and hand-off
-----------------------------------------

The placement, floorplan and equivalence checks of both levels passed, and each own check of the four revisions passed with the figures of release 1.2 (runs/release_third.rst).
Flat timing, insertion and skew, in the order of the four revisions:

.. code-block:: text

   flat_timing: PASS, worst setup slack 13.4 ps (func SS), worst hold slack 1.4 ps (func FF)
   flat_timing: PASS, worst setup slack 10.0 ps (func SS), worst hold slack 8.8 ps (func FF)
   flat_timing: PASS, worst setup slack 9.0 ps (func SS), worst hold slack 8.3 ps (func FF)
   flat_timing: PASS, worst setup slack 10.2 ps (func SS), worst hold slack 9.7 ps (func FF)
   clock_tree: PASS, insertion at most 494.6 ps (limit 595), skew at most 54.5 ps (limit 100), nominal delays at SS

The last line is the fourth revision's; its clock-pin slew is 72.2 ps at SS and 55.2 ps at FF, its hold and ECO cells 6.66% of the bank's cell area, its moved instances 0.00%, and its spare-group check reads 33 spare cells used, as in S5.
``make handoff`` wrote the views of each revision in ``build/handoff/rev1`` to ``rev4``, and each agrees with sign-off:

.. code-block:: text

   handoff_timing: PASS, rev1, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget
   handoff_timing: PASS, rev2, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget
   handoff_timing: PASS, rev3, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget
   handoff_timing: PASS, rev4, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget

The 1,066 MHz grade
-------------------

Both levels were laid out from RTL in the clone, and ``record`` passed at both: the 22 figures of the bank and the 23 of the top that ``runs/signoff.csv`` holds from G26 came out equal.
Every figure of both reports, 103 of the bank and 111 of the top, equals that of G26's reports in the working build (runs/g1066_signoff.rst), so S6 gave G26's layout and figures again:

.. code-block:: text

   bank: setup +37.3 ps, hold +11.9 ps, cell area 2,615.2 um2, IR drop 0.30%, power 21.6 mW
   top:  setup +4.2 ps, hold +12.4 ps, cell area 6,907.5 um2, power 118.8 mW with its banks
   FAIL  gatesim      12 of 24 items passed, 2026 s
         fail synth/test=workload,period_ns=0.937: fails from seed1: BENCH FAIL, after: ERROR [workload] cycle 31 (29217):
              reg_rdata 09017122 not zero while reg_ack is low ... [open: locked bench: ...]

``gatesim`` fails as in G26: the runs of the synthesized netlist, from the first random start, stop at the third ``reg_clk`` edge of the first reset on the locked bench's check that ``reg_rdata`` is zero while ``reg_ack`` is low, and the runs of the final netlist pass.
The cause is the one that runs/g1066_signoff.rst gives (The reset check and random starts); the item stays in ``signoff/pending``, and the grade is not signed off.

The grade's own checks passed on what S6's sign-off left:

.. code-block:: text

   reset_x: PASS, 0 of 6350 control output samples unknown over 572 cycles after reset, ready from cycle 259
   flat_timing: PASS, worst setup slack 7.5 ps (func SS), worst hold slack 9.4 ps (func FF)
   clock_tree: PASS, insertion at most 476.8 ps (limit 595), skew at most 76.0 ps (limit 100), nominal delays at SS
   clock_slew: PASS, worst clock-pin slew 60.2 ps at SS (limit 75), 54.3 ps at FF (limit 75)
   slvt_share: PASS, at most 6.5% SLVT cells (l1d_cache), limit 25% per level
   hold_buffers: PASS, at most 6.83% of cell area in hold and spare cells (l1d_cache), limit under 10% per level
   spare_groups: PASS, worst distance 20.1 um (l1d_bank, fill_q[93]$_DFFE_PP_), spare cells used 0, ...
   scan_shift: PASS, l1d_bank: 1 of 1 chains shift, 2920 of 2920 flip-flops on them, 3192 cycles
   scan_shift: PASS, l1d_cache: 6 of 6 chains shift, 15668 of 15668 flip-flops on them, 15940 cycles
   released_pins: PASS, 715 of 715 pins as the release has them
   released_pins: PASS, 1728 of 1728 pins as the release has them
   handoff_timing: PASS, g1066, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget

The grade's chain, from RTL to its hand-off, took 1 hour 49 minutes beside the first grade's chain (23:42 to 01:31); its bank's sign-off ran from 23:44 to 00:04 and its top's from 00:08 to 01:16, of which ``drc`` took 57 minutes and ``gatesim`` 34.

Time and memory
---------------

Both chains ran side by side as ``make signoff`` sets them: the first grade's on 8 threads from 23:42 to 04:04 (its first revision's sign-offs ended at 00:56, the second's at 02:09, the third's at 03:17 and the fourth's at 04:04), and the grade's on 6 threads until 01:31, after which 7 of the machine's 15 cores stood idle until the first grade's own checks began.
The first grade's chain is the critical path, and within it the sign-offs: its tops' took 46 to 54 minutes each and its banks' 16 to 18, while each layout or ECO stage took a few minutes.
S5 had taken 5 hours 39 minutes for the first grade alone, with the own checks and hand-offs one at a time after the sign-offs (51 minutes); in S6 they took 12 minutes, three at a time.

Unchecked, as in release 1.2: the macros have typical timing only, DRC covers sampled windows, and ASAP7 has no LVS deck (layout traced to pins).
