Own checks on the signed-off layouts (after C6 and B7)
======================================================

``make -k own-checks`` ran on the final netlists and parasitics that the sign-off runs B7 and C6 left under build/signoff, with every level flat.
All passed:

.. code-block:: text

   flat_timing: PASS, worst setup slack 38.6 ps (func SS), worst hold slack 9.3 ps (func FF)
   clock_tree: PASS, insertion at most 517.7 ps (limit 595), skew at most 34.1 ps (limit 100), nominal delays at SS
   clock_slew: PASS, worst clock-pin slew 62.3 ps at SS (limit 75), 54.7 ps at FF
   slvt_share: PASS, at most 0.0% SLVT cells (l1d_cache), limit 25% per level
   hold_buffers: PASS, at most 3.49% of cell area in hold cells (l1d_bank), limit under 10% per level
   scan_shift: PASS, l1d_bank: 1 of 1 chains shift, 2920 of 2920 flip-flops on them, 3192 cycles
   scan_shift: PASS, l1d_cache: 6 of 6 chains shift, 15665 of 15665 flip-flops on them, 15937 cycles
   reset_x: PASS, 0 of 6350 control output samples unknown over 572 cycles after reset, ready from cycle 259

Insertion delay is measured without the on-chip-variation derates, so it is a nominal figure.
Each check was seen to fail on planted faults in ``make check-selftest``, run earlier on development inputs, not on these layouts.
