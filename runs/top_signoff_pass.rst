Top C6: whole sign-off passes
=============================

The top was rebuilt from synthesis after the fill-discard change (``make final-l1d_cache``, about three minutes on the C5 floorplan and scripts) and signed off with ``signoff run signoff/l1d_cache.toml --record`` (-j 10, 28 minutes), after the bank's passing run B7.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS l1d_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - C5
     - C6
   * - Setup and hold slack (worst mode and corner)
     - +33.3 ps, +0.7 ps
     - +36.4 ps, +13.3 ps
   * - Clock latency and skew of the top's registers at TT
     - 
     - 493 ps, 31.6 ps
   * - IR drop (limit 2%)
     - 0.35%
     - 0.35%
   * - Power on the workload
     - 
     - 101.9 mW
   * - Lines and branches covered, mutants (all, control)
     - 
     - 100%, 100%, 86.7%, 70%
   * - Cells of all levels
     - 
     - 55,061
   * - Utilization
     - 48.7%
     - 48.7%

The control mutants sit exactly at their bar of 70%.
The RAMs have typical timing only, so the figures that rest on them are estimates.
Flat timing across the levels is the project's own check and is recorded separately.
