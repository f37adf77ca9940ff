S4: three revisions from a clean checkout, with the release bars (release 1.1)
==============================================================================

S4 is a fresh clone of commit b2fb402 in an empty build folder, run as ``make signoff SIGNOFF_ARGS=--release`` on 8 layout threads.
Both levels of the first revision were laid out from RTL, the second revision's ECO ran on them, and the sign-off command ran at each of the four levels.
The folder beside the clone that holds the locked limits was linked only after the first two sign-offs had started, so ``lock`` was not applicable in those two runs; ``signoff run --only lock`` then passed for both in the same clone.

The third revision's bank sign-off then failed, because its design and bench files, in the patched copy of the sources, did not exist yet:

.. code-block:: text

   fail files: 6 named files do not exist: build/rev3/src/rtl/l1d_pkg.sv, build/rev3/src/rtl/l1d_clock_gate.sv, ...
   SIGNOFF FAIL l1d_bank_rev3 (not signed off): 20 passed; failed: design, bench, coverage, mutants, gatesim, rtl, macros, power, ir, record

Only the top's synthesis had made the patched copy, and in the working build it had been there from the start.
The bank's sign-off now depends on it (commit 6be5ad6).
The clone was brought to that commit, and the rest of ``make signoff`` ran in the same build, with the four finished sign-offs marked as done (``make -o signoff-l1d_bank -o signoff-l1d_cache -o signoff-l1d_bank_eco -o signoff-l1d_cache_eco signoff SIGNOFF_ARGS=--release``): the third revision's ECO at both levels, its two sign-offs, the own checks of the three revisions and the hand-off.

The sign-off command's verdicts, each with the release bars:

.. code-block:: text

   SIGNOFF PASS l1d_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS l1d_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_cache_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS l1d_bank_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL l1d_cache_rev3 (not signed off): 31 passed; failed: record
   SIGNOFF PASS l1d_cache_rev3: 32 passed; not applicable: antenna, rebuilt   (run again after the record)

The third revision's top failed only its record check, because T1 had recorded no power figure:

.. code-block:: text

   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

``signoff run --only power,levels --record`` on S4's database wrote 102.149 mW, and the whole sign-off of the third revision's top ran again with ``--release`` in the same build, into a folder of its own (``build/signoff/l1d_cache_rev3_release``).
The top's first-revision setup and hold in ``runs/signoff.csv`` were D1's (23.4 and 3.2 ps); ``--only slack --record`` on S4's database wrote S4's (22.9 and 7.1 ps).

The own checks of the three revisions, run by the same ``make signoff``:

.. code-block:: text

   flat_timing: PASS, worst setup slack 13.4 ps (func SS), worst hold slack 1.4 ps (func FF)
   flat_timing: PASS, worst setup slack 10.0 ps (func SS), worst hold slack 8.8 ps (func FF)
   flat_timing: PASS, worst setup slack 9.0 ps (func SS), worst hold slack 8.3 ps (func FF)
   clock_tree: PASS, insertion at most 494.4 ps (limit 595), skew at most 54.5 ps (limit 100), nominal delays at SS
   clock_slew: PASS, worst clock-pin slew 72.2 ps at SS (limit 75), 55.2 ps at FF (limit 75)
   hold_buffers: PASS, at most 6.66% of cell area in hold cells and cells added by the ECO (l1d_bank), limit under 10% per level
   eco_moves: PASS, at most 0.00% of instances moved (l1d_cache), limit 3% per level
   scan_shift: PASS, l1d_cache: 6 of 6 chains shift, 15667 of 15667 flip-flops on them, 15939 cycles
   spare_groups: PASS, worst distance 20.1 um (l1d_cache, u_fill_ctrl.buffer[396]$_DFF_P_), worst spare transition 58.5 ps (NAND2x2_ASAP7_75t_R) at 25 um, AOI22 and OAI22 reach 15.5 um, spares at most 1.60% of cell area (l1d_cache)
   reset_x: PASS, 0 of 6350 control output samples unknown over 572 cycles after reset, ready from cycle 259

The three ``flat_timing`` lines are the first, second and third revisions in turn, and the other lines are the third revision's.
The placement, floorplan and equivalence checks of both levels passed, and ``make handoff`` wrote the views of each revision in ``build/handoff/rev1``, ``rev2`` and ``rev3``. Each hand-off SDC, read flat at its own corner, agreed with sign-off within 2 ps, apart from the recognised bank-port budget at FF; for the third revision, func SS setup read +18.8 ps and func FF hold +9.7 ps.

The first and second revisions gave release 1.0's figures exactly, as the review's finding DR-13 requires:

.. list-table:: S4 beside S3
   :header-rows: 1

   * - Figure
     - S3
     - S4
   * - Bank setup, hold, cell area (first revision)
     - +74.2 ps, +12.6 ps, 2,298.6 um2
     - +74.2 ps, +12.6 ps, 2,298.6 um2
   * - Top setup, hold, cell area, power (first revision)
     - +22.9 ps, +7.1 ps, 5,895.6 um2, 102.1 mW
     - +22.9 ps, +7.1 ps, 5,895.6 um2, 102.1 mW
   * - Bank setup, hold, cell area (second revision)
     - +54.0 ps, +9.7 ps, 2,345.6 um2
     - +54.0 ps, +9.7 ps, 2,345.6 um2
   * - Top setup, hold, cell area, power (second revision)
     - +18.9 ps, +14.2 ps, 5,910.2 um2, 102.1 mW
     - +18.9 ps, +14.2 ps, 5,910.2 um2, 102.1 mW
   * - Flat setup and hold, first and second revisions
     - +13.4/+1.4 ps, +10.0/+8.8 ps
     - +13.4/+1.4 ps, +10.0/+8.8 ps
   * - ECO rounds, second revision
     - bank 1, top 3
     - bank 1, top 3

.. list-table:: The third revision in S4
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - Setup, hold at sign-off
     - +54.9 ps, +9.7 ps
     - +18.8 ps, +14.0 ps
   * - Cell area
     - 2,377.1 um2
     - 6,021.3 um2
   * - Cells added by the ECO stage, of which spare cells
     - 252, 252 (18 groups)
     - 970, 770 (55 groups)
   * - Cells added, as the sign-off command counts them
     - 252
     - 966
   * - Spare area
     - 1.32%
     - 1.60%
   * - Hold and ECO cells
     - 6.66%
     - 4.10%
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Worst pin slew at sign-off
     - 70.3 ps
     - 72.2 ps

The third revision's top in S4 equals, DEF for DEF, the one that the working build laid out after T1's fixes.
The four revision tie cells stand 0.6 to 1.9 um from their twins of the other polarity, beside the read-data registers at the register file's southwest end.

The two counts of cells added at the top differ by those four twins.
The ECO stage's 970 counts every instance that it created, each twin included.
The twins' outputs are left open, so they have no connection, and the sign-off command's ``cells_added`` (966 in S4's report of the top's third revision) leaves out a cell with no connection.
The fourth revision's run shows the same rule: no instance was created or deleted there, and the command reads 3 cells added and 3 removed, the three twins that gained a connection and the three tie cells that lost theirs.
Both counts are right for what they count. An earlier version of this record gave 970 alone, as if the sign-off command had read it.

Unchecked: the macros have typical timing only, DRC covers sampled windows, and ASAP7 has no LVS deck (layout traced to pins).

Figures of the three revisions
------------------------------

Release 1.1's figures of the three revisions, as its README tabled them. Where the late change tightens a limit, the later revisions' limit follows a semicolon. The third revision's own-check figures come from S4's own checks, and the first two revisions' figures are those of release 1.0, which S4 gave again.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - First revision
     - Second revision
     - Third revision
     - Run
   * - Load rate on the streaming workload
     - at least 1.9 a cycle
     - 2.00
     - 2.00
     - 2.00
     - S4, bench workload run
   * - Store drain rate
     - stated, not bound
     - 0.50 a cycle
     - 0.50 a cycle
     - 0.50 a cycle
     - S4, bench drain run
   * - Load-to-use latency
     - at most 6 cycles
     - 5 or 6, checked on every load
     - the same
     - the same
     - S4, all bench runs
   * - Store response after acceptance or the previous response
     - at most 61 cycles
     - longest 31 in the bench
     - the same RTL
     - the same, with the patch
     - bench runs at a63d5df
   * - ``REVISION`` (register 12)
     - 0, 0, 3
     - 0
     - 0
     - 3
     - S4, bench regs and resets runs
   * - Bank setup and hold WNS, worst mode and corner
     - 0 ps (hold uncertainty 5 ps; 10 ps)
     - +74.2 ps, +12.6 ps
     - +54.0 ps, +9.7 ps
     - +54.9 ps, +9.7 ps
     - S4
   * - Top setup and hold WNS at sign-off
     - 0 ps (5 ps; 10 ps)
     - +22.9 ps, +7.1 ps
     - +18.9 ps, +14.2 ps
     - +18.8 ps, +14.0 ps
     - S4
   * - Flat setup and hold across the levels
     - 0 ps (5 ps; 10 ps)
     - +13.4 ps, +1.4 ps
     - +10.0 ps, +8.8 ps
     - +9.0 ps, +8.3 ps
     - S4 own checks
   * - Flat insertion and skew at SS
     - 595 ps, 100 ps
     - 494.1 ps, 54.7 ps (nominal)
     - 494.1 ps, 54.5 ps (nominal)
     - 494.4 ps, 54.5 ps (nominal)
     - S4 own checks
   * - Worst clock-pin slew, flat
     - 75 ps at SS; 75 ps at SS and FF
     - 72.2 ps at SS, 55.3 ps at FF
     - 72.2 ps at SS, 55.2 ps at FF
     - 72.2 ps at SS, 55.2 ps at FF
     - S4 own checks
   * - Worst pin slew at sign-off, every mode and corner
     - 100 ps; 75 ps
     - bank 75.1 ps, top 85.2 ps
     - bank 70.3 ps, top 72.2 ps
     - bank 70.3 ps, top 72.2 ps
     - S4
   * - Hold cells (later revisions: with the ECOs' cells, spares included)
     - under 10% of cell area
     - bank 3.49%, top 1.88%
     - bank 5.41%, top 2.29%
     - bank 6.66%, top 4.10%
     - S4 own checks
   * - Instances moved by the ECO
     - at most 3% a level
     - -
     - bank 0%, top 0.01%
     - bank 0, top 0
     - S4 own checks
   * - Spare cells
     - under 2% of cell area, a group within 25 um of every register and port buffer
     - none
     - none
     - bank 18 groups, 1.32%, top 55 groups, 1.60%; worst reach 20.1 um
     - S4 own checks
   * - Spare gates' transition with 25 um of wire and one D pin at SS
     - 75 ps
     - -
     - -
     - at most 58.5 ps (NAND2x2); AOI22 and OAI22 reach 15.5 um
     - S4 own checks
   * - SLVT cells, each level
     - at most 25%
     - 0%
     - 0%
     - 0%
     - S4 own checks
   * - Bank utilization
     - 52%
     - 52.9%
     - 53.2%
     - 53.4%
     - S4
   * - IR drop, bank and top
     - 1% and 2%
     - 0.55%, 0.35%
     - 0.55%, 0.35%
     - 0.55%, 0.35%
     - S4
   * - Coverage, lines and branches, both levels
     - 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - S4
   * - Mutants caught, bank and top
     - 85% of 30, 70% of 20 in control
     - bank 96.7% and 80%, top 96.7% and 90%
     - the same
     - the same
     - S4
   * - Top power on the workload
     - stated
     - 102.1 mW
     - 102.1 mW
     - 102.1 mW
     - S4
   * - Placed setup WNS after the trial repair, against routed
     - within about 50 ps
     - top +45.3 ps (a layout of the same commit at 4 threads) against +22.9 ps, bank +79.5 ps against +74.2 ps (S1)
     - -
     - -
     - runs/placement_correlation.rst
   * - Cell area, bank and top
     - stated
     - 2,298.6 um2, 5,895.6 um2
     - 2,345.6 um2, 5,910.2 um2
     - 2,377.1 um2, 6,021.3 um2
     - S4
   * - Outline, bank
     - 1.4:1 at 52%, at most 15,080 um2
     - 103.788 x 145.260 um (15,076 um2)
     - unchanged
     - unchanged
     - S4
   * - Outline, top
     - 2:1, at most 142,900 um2
     - 534.6 x 267.3 um (142,899 um2)
     - unchanged
     - unchanged
     - S4
