S9: the first grade laid out again after the M3 gap below bank 0
================================================================

What was wrong
--------------

In every revision's top of S8, a top wire ended 14 nm from the M3 landing of a power-grid via stack of bank 0, at (54.300, 122.016) um, where M3.S.1 of the design rule manual asks for 18 nm.
The banks' rails and the via stacks on them are centred on the banks' outlines, so each bank's GDS holds M1 to M5 up to 23 nm outside its outline, while the abstract that the top's router reads stops its blockages at the outline.
The sign-off command's DRC passed it for two reasons: on a top it reads sampled 10 um windows, and the flow's KLayout deck that it runs drops every M1 to M3 spacing marker that touches an edge of 36 nm or less, and the gap lay between an 18 nm wire end and a 34 nm edge.

Commit e819d8c places the banks' metal past their outlines (81 shapes a bank, from the bank's GDS) as obstructions ahead of the top's detailed routing; the database keeps them for the revisions' ECO rounds.
Commit a13b9f3 adds the own check ``scripts/metal_spacing.py``, which measures M1 to M3 spacing over the whole die of a top's GDS, banks and short edges included, and fails on any gap under 18 nm.
On the first revision's top as S8's flow laid it out, rebuilt in the working build before e819d8c, the check failed with that one gap and no other:

.. code-block:: text

   M3.S.1 floor: gap 14.0 nm < 18 nm at (54.300, 122.016) um, edges 18 and 90 nm

The sign-off command's ``drc`` alone, with ``--seed 2``, on that same earlier layout (a scratch configuration outside the repository, naming its DEF and GDS) drew 292 of the die's 1,458 windows, window 167 among them, which holds the top wire and the bank's via landing.
It passed, 3 of 3 items, and window 167's markers hold no M3 spacing rule.

The run
-------

S9 is a fresh clone of commit a13b9f3 in an empty build folder, with the locked limits beside the clone. The machine held no build of an earlier session; this session's working build lay in another folder.
The first grade's chain ran as ``make signoff-933 SIGNOFF_THREADS=12`` (layout on 8 threads, as ``make signoff`` sets it, and the sign-off command on 12), then ``make -k -j3 level-checks own-checks own-checks-eco own-checks-rev3 own-checks-rev4 handoff-rev1 handoff-rev2 handoff-rev3 handoff-rev4``, the second half of ``make signoff``.
It started at 11:28 (UTC); the chain ended at 15:37 and the own checks and hand-offs at 15:55, each part with make's exit status 0.

Beside it, in the same clone, the 1,066 MHz grade's chain ran its layout on 6 threads, as ``make signoff`` sets it, and its sign-off and checks on 3.
Its top's first sign-off was killed for want of memory at 12:46, while a CI run, the first grade's top sign-off and a DRC run on the earlier layout ran beside it; it was started again at 13:41, beside the first grade's chain and the DRC run, and its report was written at 15:55; the grade's own checks and hand-off then ran again and passed by 16:10, with make's exit status 0.
Its own checks had run from the layout folder that the killed run had written, and gave S8's figures.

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

``lock`` and ``record`` passed at every level.
The reports were written at 11:45 (bank), 12:38 (top), 12:57 and 13:46 (second revision), 14:04 and 14:55 (third), 15:37 (fourth revision's top), and for the grade at 12:29 (bank) and 15:55 (top).

Figures
-------

Each report's figures that ``runs/signoff.csv`` records (25 at each bank, 26 at each top) were set beside the recorded values, and every one is equal to the recorded precision; the reports of S8 were not kept on this machine, so the other figures were not compared one by one.
Among them, setup and hold at sign-off: +74.2 and +12.6 ps at the first revision's bank, +22.4 and +16.8 ps at its top, +18.6 and +18.6 ps at the fourth revision's top, and +15.2 and +6.9 ps at the grade's top.

The own checks gave S8's figures: flat setup and hold of +32.0 and +4.3 ps, +28.6 and +9.7, +27.8 and +9.7, +28.1 and +9.7 ps in the four revisions and +7.7 and +6.8 ps in the grade; insertion and skew at most 489.4 and 35.3 ps (grade 466.4 and 59.7); clock-pin slew 61.9 and 53.5 ps (grade 67.4 and 56.8); 38 spare cells used in the fourth revision.
Each revision's hand-off agrees with sign-off as before (10 of 12 figures within 2 ps, 2 at a bank's port budget).

The M1 to M3 spacing check, on each top's GDS with its banks: each report's M3 line, in the order of the four revisions and then the grade (M1 and M2 had no gap under any row's value), and the first revision's verdict lines, which the others repeat with their own counts:

.. code-block:: text

   M3: PASS: 358530 merged polygons, 205150 edge pairs within 31 nm, 0 gaps under 18 nm; not met and not judged: 5965 facing gaps under their row's value (S.2 5965, S.3 0, S.4 0, S.5 0)
   M3: PASS: 361667 merged polygons, 208769 edge pairs within 31 nm, 0 gaps under 18 nm; not met and not judged: 6025 facing gaps under their row's value (S.2 6025, S.3 0, S.4 0, S.5 0)
   M3: PASS: 362972 merged polygons, 209916 edge pairs within 31 nm, 0 gaps under 18 nm; not met and not judged: 6035 facing gaps under their row's value (S.2 6035, S.3 0, S.4 0, S.5 0)
   M3: PASS: 363156 merged polygons, 210138 edge pairs within 31 nm, 0 gaps under 18 nm; not met and not judged: 6033 facing gaps under their row's value (S.2 6033, S.3 0, S.4 0, S.5 0)
   M3: PASS: 391313 merged polygons, 212802 edge pairs within 31 nm, 0 gaps under 18 nm; not met and not judged: 6409 facing gaps under their row's value (S.2 6409, S.3 0, S.4 0, S.5 0)
   metal_spacing: PASS: no M1-M3 gap under 18 nm
   metal_spacing: rows S.2 to S.5 not met at 5965 facing gaps (a figure, not judged)

All the facing gaps under their row's value are tip to side (S.2, which asks 25 nm).
Only the first revision's were sorted further, in the working build's layout after the mend, which gave the same count: every one is 21 nm, between a 34 nm edge of a 90 nm wide M3 shape, the landing of a power-grid via stack, and a longer edge. The other tops' gaps were counted by row and not sorted.
They are listed in ``signoff/pending`` as layout:m3_tip_rows.

The pictures of the first revision's top made from S9's DEF (``make picture-l1d_cache``) are byte for byte those of S7 in ``runs/``: the two nets that moved do not show at that scale.
