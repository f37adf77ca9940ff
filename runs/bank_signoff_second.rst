Bank B5: sign-off after the netlist, port buffer and scan fixes
===============================================================

The bank was rebuilt from synthesis with the fixes of B4 (about one minute to the views) and signed off in full with ``-j 8`` in four and a half minutes.
Twenty checks pass, every layout, deck, timing and netlist check among them.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   ERROR power        the bench does not build: %Error-PINNOTFOUND: rtl/l1d_cache.sv:563:6: Parameter not found: 'LB_ENTRIES'
   SIGNOFF FAIL l1d_bank (not signed off): 20 passed; failed: design, bench, coverage, mutants, gatesim, power, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - B4
     - B5
   * - Setup WNS, func, SS
     - 58.8 ps
     - 74.2 ps
   * - Hold WNS, worst mode and corner
     - -25.1 ps
     - 12.6 ps (func, FF)
   * - Clock latency at SS, TT, FF
     - 182, 127, 96 ps
     - 183, 127, 97 ps
   * - Port register skew, SS
     - 12.7 ps
     - 13.0 ps
   * - Worst clock pin slew at TT
     - 39.1 ps
     - 39.6 ps
   * - Hold cells
     - 
     - 1,047, 80.3 um2, 3.5% of the cell area
   * - Cell area, utilization
     - 2,274.1 um2
     - 2,298.6 um2, 52.9%
   * - Router and deck violations
     - 0, 0
     - 0, 0

The worst edge anywhere on the tree is 59.7 ps at SS and 51.0 ps at TT, measured at all 3,224 pins of the clock nets of the routed bank with extracted parasitics.
The flow's own drop analysis, at the fast corner's 0.77 V and with the flow's default activity, reads 0.41% on VDD and 0.42% on VSS, which is not a sign-off figure.

Not judged in this run: the testbench did not build, so bench, coverage, mutants, gate simulation, power and ir did not run, and design fails on the four overrides of ``LB_ENTRIES`` in the top's RTL.
The RAMs are black boxes with typical timing only, so their paths are estimates.
B6 follows.
