Bank E1: the second stepping's ECO closes in one round
======================================================

The ECO ran on the first revision's final bank database (B7's layout) with ``make eco-l1d_bank views-eco-l1d_bank``, on 8 threads, in about 25 seconds with the views.
The round read the parasitics of the first revision's sign-off at SS and FF and the constraints in ``eco/constraints``, which add 10 ps of hold uncertainty and the 75 ps transition limit to the first revision's.

Before the round, one net broke the new limit at SS: the scan flip-flop ``g_entry[13].entry_data[11]`` drives four inputs of two gates and the next flip-flop's scan input over a long wire, which reached 75.1 ps.
It is a weak driver on a long net, so slew repair put one buffer on it.
Hold met at both corners, but narrowly at FF (+5.7 ps), and flat timing loses 4 to 6 ps of hold inside a block.
Hold repair therefore ran with its usual padding of narrow ends, which gave 190 of them 117 buffers and resized 31 cells.
It runs before slew repair, because it can take a driver down a size.
An earlier round in the other order added 149 cells and resized 8, and passed the timing, logic, layout and decks groups too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first revision)
     - After
   * - Pins over 75 ps at SS, class
     - 6, all on one net from a register
     - 0
   * - Pins over 75 ps at FF
     - 0
     - 0
   * - Setup slack at SS (sign-off, worst mode)
     - +74.2 ps
     - +56.4 ps
   * - Hold slack at FF (sign-off, worst mode)
     - +12.6 ps with 5 ps of uncertainty, +5.7 ps with 10 ps in the round's timing
     - +9.7 ps with 10 ps of uncertainty
   * - Worst slew at SS, at FF (sign-off)
     - 75.1 ps, 50.9 ps
     - 70.3 ps, 50.9 ps
   * - Cells added, resized, moved
     -
     - 118, 31, 0 of 14,974 (limit 3%)
   * - Cell area added
     -
     - 8.56 um2, 0.37% of 2,307 um2
   * - Nets rerouted
     -
     - 293

The round's own check, on parasitics extracted afresh:

.. code-block:: text

   eco: after slow setup slack 57.23 ps
   eco: after fast hold slack 8.10 ps
   eco: after slow slew: 0 pins over the limit
   eco: every target met

``signoff run signoff/l1d_bank_eco.toml --only timing,logic`` passed all 14 checks, with frozen at 0 changes in ports, pins, pin order, outline, clock tree and logic, and equivalence with the first revision's final netlist proved.
The LEF written from the ECO's database equals the first revision's byte for byte.

The one whole run (``signoff run signoff/l1d_bank_eco.toml``, 4 minutes on 8 threads) passed 23 checks, DRC on 36 of 165 windows, LVS, routing, placement, grid and the die-area goal among them.
It failed the bench, coverage, mutants, gate simulation, power and IR drop, because the testbench in the checkout did not build at that moment (``STORE_RESPONSE_BOUND`` undefined in the monitor), and record, because ``runs/signoff.csv`` has no row for ``l1d_bank_eco`` yet.
Power and IR drop passed on the earlier round's layout (18.8 mW, 0.55% drop against the limit of 1%) and are unchecked on this one, and the whole run must be repeated with ``--record`` once the bench builds.
The RAMs have typical timing only, so the slack figures that rest on them are estimates.
