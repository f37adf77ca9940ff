Top E4 to E8: the ECO on the rebuilt top, rounds until the check passes
=======================================================================

The top was laid out again after the RTL change for review item M-2 (D1), then with a hold margin of 25 ps (D2, see the record of the top's hold margin).
The earlier ECO records used a copy of the first revision's top from before that change.
Each round below reads the parasitics of the first revision's sign-off at SS and FF, or, from the second round on, those that the previous round's check extracted.

Rerouted nets come out longer
-----------------------------

E4, on the top of the M-2 RTL's first version, left 38 pins over 75 ps at SS after one round, against 44 before it, and most were not those that the round had repaired.
The worst, ``rebuffer19761/A`` at 138.6 ps, lies on a net that the router had ripped up and routed again in the crowded west part of the band.
Three such nets were read from the database:

.. list-table::
   :header-rows: 1

   * - Net driver
     - Driver to load, Manhattan
     - Routed length
   * - ``rebuffer21357/Y``
     - 24.1 um
     - 102.5 um on M1 to M7
   * - ``rebuffer23044/Y``
     - 35.6 um
     - 75.0 um
   * - ``load_slew35229/Y``
     - 22.4 um
     - 63.7 um

Slew repair can only aim at the estimate of a net that is not yet routed, and the incremental router detours round the congestion.
A margin of 20% instead of 5% under the limit was tried once (E5): it touched four times as many nets, 659 cells were added, setup fell to -14.6 ps and 81 pins were over after the round, so it was dropped.
Rounds are now repeated from the last round's database and freshly extracted parasitics until the check passes, up to six.
On the same top, five rounds went from 38 pins over to 11, 5, 2 and 0.

Clock nets
----------

The electrical check of sign-off then found one clock pin over the new limit on that layout, ``clkbuf_2_2_0_clk_trunk_6_net/A`` at 77.9 ps at SS, which the round's check had not reported.
The round now sizes up in place the driver of any clock net over the limit at SS, and keeps it where it stands while the cells that its new width covers make room.
Two faults of that step were seen and mended.
The first version recorded the cells' starting state after the resize, so the wider buffer was never legalized and the router left nine shorts on M1 beside it.
A version that sized any clock net within 5% of the limit took ``clkbuf_3_1_0_clk_trunk_6_net`` from BUFx16f to BUFx24 at 71.3 ps, and its rerouted net then read 79.1 ps, which no later round could mend (six rounds, target missed).
The step now acts only on nets over the limit, and the final top (D2) has none, so no clock buffer is resized in E8.

E8, the final top
-----------------

.. list-table:: Round check on fresh parasitics, the top of D2
   :header-rows: 1

   * - Round
     - Pins over 75 ps at SS
     - Setup at SS
     - Hold at FF
     - Cells added, resized, moved
   * - before
     - 25: 17 output ports, 3 nets to output ports, 3 input port nets, 2 nets from buffers
     - +19.3 ps
     - +5.0 ps
     -
   * - 1
     - 16: 13 nets from buffers, 2 input port nets, 1 output port
     - +19.9 ps
     - +17.5 ps
     - 168, 346, 0
   * - 2
     - 4, nets from buffers
     - +14.3 ps
     - +17.8 ps
     - 303, 697, 4
   * - 3
     - 0
     - +14.5 ps
     - +17.8 ps
     - 310, 750, 4 of 49,394 (0.01%)

The cells that the ECO added take 23.9 um2, and resizing took 9.3 um2 back, 0.25% of the top's 5,910 um2 of standard cells.
The bank's ECO (E7, with the hold margin of 5 ps) added 596 cells, resized 188 and moved none, which is 2.0% of its cell area, and met every target in one round.
On E7 and E8, sign-off's timing, placement, routing, bench and power groups passed at the top (setup +18.9 ps, hold +14.2 ps), the bank's whole run gave SIGNOFF PASS with 29 checks, and the second revision's own checks all passed (flat setup +10.0 ps, flat hold +8.8 ps, clock-pin slew 72.2 ps at SS and 55.2 ps at FF, 0.01% of the top's instances moved, 5.41% of the bank's cell area in hold cells and ECO cells).
The top's DRC, LVS, frozen, equivalence and mutant checks were left to the run from a clean checkout (S3).
