S3: both revisions from a clean checkout, with the release bars
===============================================================

S3 is a fresh clone of commit 7b399ef in an empty build folder, run as ``make signoff SIGNOFF_ARGS=--release`` on 8 layout threads.
Both levels of the first revision were laid out from RTL.
The bank gave SIGNOFF PASS, and the top passed every check but record:

.. code-block:: text

   fail cell_area_um2: 5895.6, recorded as 5743.1 (within 115)
   SIGNOFF FAIL l1d_cache (not signed off): 30 passed; failed: record

The recorded area was D1's, before the top's hold margin rose to 25 ps, which added hold cells.
The figure was recorded again from the same database (``--only placement --record``, commit af4733b), the clone was brought to af4733b, and ``make signoff SIGNOFF_ARGS=--release`` ran again in the same build.
Every layout stage was found up to date, so the second invocation ran the sign-off command at all four levels, both ECOs, the own checks of both revisions and the hand-off.

.. code-block:: text

   SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS l1d_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache_eco: 32 passed; not applicable: antenna, rebuilt
   flat_timing: PASS, worst setup slack 13.4 ps (func SS), worst hold slack 1.4 ps (func FF)
   flat_timing: PASS, worst setup slack 10.0 ps (func SS), worst hold slack 8.8 ps (func FF)
   clock_slew: PASS, worst clock-pin slew 72.2 ps at SS (limit 75), 55.2 ps at FF (limit 75)
   hold_buffers: PASS, at most 5.41% of cell area in hold cells and cells added by the ECO (l1d_bank), limit under 10% per level
   eco_moves: PASS, at most 0.01% of instances moved (l1d_cache), limit 3% per level

The ECO took one round at the bank and three at the top, as in E7 and E8.
Each hand-off SDC, read flat at its own corner, agreed with sign-off within 2 ps, apart from the recognised bank-port budget at FF.

.. list-table:: Before and after, against S2
   :header-rows: 1

   * - Figure
     - S2 (first revision)
     - S3 first revision
     - S3 second revision
   * - Top setup, hold at sign-off
     - +36.4 ps, +13.3 ps
     - +22.9 ps, +7.1 ps
     - +18.9 ps, +14.2 ps
   * - Bank setup, hold at sign-off
     - +74.2 ps, +12.6 ps
     - +74.2 ps, +12.6 ps
     - +54.0 ps, +9.7 ps
   * - Flat setup, hold
     - +38.6 ps, +9.3 ps
     - +13.4 ps, +1.4 ps
     - +10.0 ps, +8.8 ps
   * - Flat clock-pin slew at SS, FF
     - 62.3 ps, 54.7 ps
     - 72.2 ps, 55.3 ps
     - 72.2 ps, 55.2 ps
   * - Top cell area
     - 5,750.1 um2
     - 5,895.6 um2
     - 5,910.2 um2
   * - Top power, IR drop
     - 101.9 mW, 0.35%
     - 102.1 mW, 0.35%
     - 102.1 mW, 0.35%

Unchecked: the macros have typical timing only, DRC covers sampled windows, and ASAP7 has no LVS deck (layout traced to pins).
After S3, the working build was laid out again by mistake at 4 threads, which the flow's keys treat as a new setting; that layout is not the signed-off one and served only the placed-timing figure in the README.
