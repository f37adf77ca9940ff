Top E3: a second round on extracted parasitics closes the top
=============================================================

These runs used the same copy of the first revision's final top (C6) and the second revision's bank (E1), under ``build/eco_dev``, with the round of the previous top record changed as it says.
Each took about 80 seconds with the bank's stages, the flow's final report, the GDS and the views, on 8 threads.

With the port buffers free and hold repaired first, one round left 12 pins over 75 ps at SS on freshly extracted parasitics, the worst 78.8 ps.
Slew repair times every net that it changes on an estimate until the net is routed again, so the round now aims 5% under the limit.
That left 4 pins:

.. code-block:: text

   eco: after slow over: input773/A 83.73 ps (net from a buffer)
   eco: after slow over: u_tag0._019_/C2 76.65 ps (net from a buffer)
   eco: after slow over: rebuffer19536/A 75.56 ps (net from a buffer)
   eco: after slow over: load_slew28423/Y 75.10 ps (net from a buffer)

Hold padding had taken the driver of ``input773/A`` from BUFx6f to BUFx4, and the wires of the other two nets came out longer when they were routed again (8.6 fF against 7.7 fF, and 16.1 fF against 14.4 fF).
Where the check still finds a miss, a second round now starts from the first round's database and the parasitics that the check extracted.
It resized or buffered the four nets, rerouted 85 nets, and the check then passed:

.. code-block:: text

   eco: cells added 169, resized 296, moved 0 of 47670 (0.00%)
   eco: cell area added 12.976 um2 by new cells and -8.106 um2 by resizing, 0.08% of the 5754.9 um2 of standard cells
   eco: after slow setup slack 30.49 ps
   eco: after fast hold slack 10.79 ps
   eco: after slow slew: 0 pins over the limit
   eco: every target met

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (C6)
     - After
   * - Pins over 75 ps at SS, by class
     - 22: output ports 12, nets that drive them 6, nets from buffers 3, bank input pin 1
     - 0
   * - Pins over 75 ps at FF
     - 0
     - 0
   * - Worst slew at SS, at FF (sign-off)
     - 91.7 ps, 72.6 ps
     - 71.5 ps, 56.3 ps
   * - Setup slack at SS (sign-off, worst mode)
     - +36.4 ps
     - +33.3 ps
   * - Hold slack at FF (sign-off, worst mode)
     - +13.3 ps with 5 ps of uncertainty, +10.6 ps with 10 ps in the round's timing
     - +10.3 ps with 10 ps of uncertainty
   * - Cells added, resized, moved
     -
     - 169, 296, 0 of 47,670 (limit 3%)
   * - Cell area added
     -
     - +4.87 um2 net (12.98 um2 of new cells), 0.08% of 5,755 um2
   * - Nets rerouted (sign-off's frozen check)
     -
     - 937

``signoff run signoff/l1d_cache_eco.toml --only timing,logic`` with the variables pointed at the copy (8 minutes on 8 threads) passed 13 checks: slack, electrical, clocks, sdc, constrained, exceptions, corners, parasitics, size, structure, crossings, equivalence with C6's final netlist, and frozen with no change in ports, pins, pin order, outline, clock tree or logic.
It failed rtl on five registers of ``u_fill_ctrl`` and ``u_store_queue``, because the RTL in the checkout had changed since C6 was built; the ECO itself is proved equal to C6's netlist.
``--only layout`` passed placement, grid, macros and routing (8 minutes), and the LEF written from the ECO's database equals the one written from C6's.

What failed or went unchecked:

- The top's ECO has not run on the top that the changed RTL will give; this record rests on C6.
- Power and IR drop failed to run, because the testbench in the checkout did not build at that moment.
- DRC and LVS of the top's ECO, and a whole sign-off of the top, were not run.
- Flat timing across the levels with the second revision's bank is the project's own check, and was not run here.
- The RAMs have typical timing only, so the slack figures that rest on them are estimates.
