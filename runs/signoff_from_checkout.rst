Sign-off from a clean checkout (S1, S2)
=======================================

``make signoff`` ran in a fresh clone of the repository with an empty build folder and an empty home folder, on 8 threads for the layout (S1 with 6 sign-off threads, S2 with 8).
It synthesized both levels, laid them out to GDS, wrote the bank's views one corner a session, ran the sign-off command on the bank and then on the top, ran the placement, floorplan and equivalence checks of both levels and the own checks, and wrote the hand-off views.
S1 ran at commit 744a57b and took 59 minutes.
S2 ran at commit b83fd4e, after the directed tests for the mutant survivors were added, and found every layout stage up to date, so it repeated the sign-off, the checks and the hand-off alone.
Both runs signed off the frozen RTL (6974bc8). The later change for review item M-2 (a63d5df) has not been through ``make signoff``.

S1 gave the same databases as the stage-by-stage runs B7 and C6: every figure below, and the netlists that the own checks read, came out the same.
In S2 the bank's figures and the own checks' lines were the same again, and the top's control mutants rose to 18 of 20 with the new tests (see the record of the mutants after the first sign-off).

.. code-block:: text

   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS l1d_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: PASS, worst setup slack 38.6 ps (func SS), worst hold slack 9.3 ps (func FF)
   clock_tree: PASS, insertion at most 517.7 ps (limit 595), skew at most 34.1 ps (limit 100), nominal delays at SS
   clock_slew: PASS, worst clock-pin slew 62.3 ps at SS (limit 75), 54.7 ps at FF
   slvt_share: PASS, at most 0.0% SLVT cells (l1d_cache), limit 25% per level
   hold_buffers: PASS, at most 3.49% of cell area in hold cells (l1d_bank), limit under 10% per level
   scan_shift: PASS, l1d_bank: 1 of 1 chains shift, 2920 of 2920 flip-flops on them, 3192 cycles
   scan_shift: PASS, l1d_cache: 6 of 6 chains shift, 15665 of 15665 flip-flops on them, 15937 cycles
   reset_x: PASS, 0 of 6350 control output samples unknown over 572 cycles after reset, ready from cycle 259

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, S1
     - Top, S1
     - Top, S2
   * - Setup and hold slack, worst mode and corner
     - +74.2 ps, +12.6 ps
     - +36.4 ps, +13.3 ps
     - +36.4 ps, +13.3 ps
   * - Cell area, cells synthesized
     - 2,298.6 um2, 8,753
     - 5,750.1 um2, 20,061
     - 5,750.1 um2, 20,061
   * - Power on the workload
     - 18.8 mW
     - 101.9 mW
     - 101.9 mW
   * - Mutants, all and control
     - 96.7%, 80%
     - 86.7%, 70%
     - 96.7%, 90%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Sign-off time
     - 8 minutes
     - 44 minutes
     - 37 minutes

What was not checked in full:

- DRC ran on a sample of 10 um windows, as the sign-off command draws them for ASAP7: 36 of the bank's 165 and 292 of the top's 1,458.
  Further draws on the same layouts with ``signoff run --only drc --seed N`` passed too: seeds 2 to 5 at the bank (36 windows each) and seed 2 at the top (292 windows, 59 minutes on 4 threads).
  Draws can repeat a window, and the windows that no draw reached were not checked.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to every pin and held each cell's layout to its library's, and extracted no device. The macros are black boxes taken as their LEF pins, and the bank inside the top was traced to its pins.
- The RAMs have typical timing and no power beyond the 1.4 mW and 0.5 mW figures given to sign-off, so slack, power and IR drop that rest on them are estimates.
- IR drop was computed with ideal supplies over every supply pin shape of each level (the bank's M6 straps, the top's M7 straps), which is how the specification places the sources.
