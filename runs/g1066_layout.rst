G1 to G22: the 1,066 MHz grade's layouts
=========================================

The grade's two levels were laid out in the working build, each attempt from the stage that it changed, and judged on the routed layout.
Slacks marked "flow" are the layout flow's own, on its extracted parasitics at SS; the others are the sign-off command's.
The runs were on 8 threads; G8 ran again on 6, the thread count of ``make signoff``, and gave the same figures at both levels.
G1 to G8 let the flow place the pins, and G8's sign-off (runs/g1066_signoff.rst) found them away from the released ones; G9 on place every pin where the release has it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - Result
   * - G1
     - the first grade's settings, with the grade's constraints and LVT flip-flops
     - bank: sign-off setup +3.4 ps and hold +13.2 ps; top: sign-off setup -109.5 ps at ``ld0_req_addr[36]`` to ``u_tag0.u_ram/addr_in[7]``, 126 endpoints, one output at 77.5 ps of transition
   * - G2
     - clock trees of LVT buffers
     - bank tree of 4 levels in place of 7, insertion inside the bank 140 ps in place of 274 ps; top flow setup -102.2 ps at ``ld0_req_addr[22]`` to ``u_load_ctrl.s1_alloc[0]``
   * - G3
     - SLVT allowed in every repair
     - top flow setup -3.5 ps, but 14,873 SLVT cells of 56,309 (26%)
   * - G4
     - SLVT barred but in the setup repair after the tree
     - top flow setup -342.4 ps: global placement read -1.1 ns, and ``ld0_req_addr[7]`` crossed the band through 19 slew buffers
   * - G5
     - G3 and G4 again side by side on copies of the synthesized top
     - the tree's repair starts from -33.6 ps with SLVT ahead of placement and from -554 ps without it: the placement of the port logic follows the slack that the repair ahead of placement leaves
   * - G6
     - SLVT ahead of placement, taken back to LVT before the tree (4,500 cells), and used in the setup repair after the tree
     - top flow setup -20.5 ps after routing, 11,805 SLVT cells after the tree's repair
   * - G7
     - the in-place ECO stage after routing: faster cells of the same footprint on the failing paths
     - setup -20.5 ps to +0.8 ps with 52 cells; the stage stopped on one output, ``evict_data[354]``, at 77.5 ps of transition, which it cannot mend
   * - G8
     - slew repair 10% under the limit ahead of and after routing, at the top
     - top flow setup -8.6 ps after routing, +2.5 ps after the ECO stage (24 cells, 18 of them to SLVT), hold +20.5 ps at FF, no transition miss
   * - G9
     - the released pins at both levels (``scripts/released_pins.py``)
     - bank: flow setup +11.4 ps and hold +11.5 ps at FF after leakage recovery; top: flow setup -23.7 ps after the ECO stage, 15 endpoints at ``u_tag0.u_ram``'s address; the stage's repair also changed connections and left two nets open, and stopped
   * - G10
     - hold repaired again after the SLVT repair, that repair aiming at +30 ps, and the tag copies' RAMs clocked later through one LVT buffer each (70 ps at SS, where 40 ps was meant)
     - top flow setup -20.6 ps at ``ld0_req_addr`` to ``u_load_ctrl.s1_alloc[0]`` after routing, hold +4.4 ps at FF; the tag copies' paths met
   * - G11
     - no buffer at the RAMs; the tree allowed 40 ps of useful skew, the stage's repair held to threshold swaps in place
     - the tree builder spends no useful skew while its skew limit is 0, so the tree came out as before; top flow setup -44.7 ps after routing and -24.0 ps after the ECO stage, two transition misses
   * - G12
     - G10's settings again, with the ECO stage putting back any cell that its repair moved
     - top flow setup -20.6 ps after routing; the stage's threshold swaps gained nothing, since the failing paths were SLVT already, and a hold fix inside its repair left ``net27340`` open, so the stage stopped
   * - G13
     - each pin given the released layer and shape in database units, where the flow's pin command had rounded 651 of the top's pin widths by 1 nm
     - the pins equal the release at both levels and the bank's abstract equals the first grade's; top flow setup -17.2 ps after routing at ``ld0_req_addr[7]`` to ``u_load_ctrl.ld0_req_ready``, -13.0 ps after the ECO stage's 77 swaps, hold -0.7 ps at FF into ``u_tag1.u_ram``; the stage stopped on a net that its repair's hold step left open
   * - G14
     - flip-flops whose inputs still missed 25 ps after the SLVT repair, and whose outputs had 45 ps, clocked later through a buffer beside each (154 of them); taken back after the run
     - top flow setup -30.1 ps after routing at ``ld0_req_addr[9]`` to ``u_load_ctrl.s1_alloc[0]``: the choice made on the estimates after the tree missed the registers that fail after routing
   * - G15
     - G13 with the SLVT repair after the tree aiming at +60 ps in place of +30 ps; taken back after the run
     - 13,911 SLVT cells after the tree's repair against 11,940, and top flow setup -17.3 ps after routing at ``ld0_req_addr`` to ``u_load_ctrl.ld0_req_ready``, as in G13: the stage-1 paths are SLVT already, and hold -8.6 ps at FF into ``u_tag1.u_ram``
   * - G16
     - G13, with the 14 stage-1 registers of the load pipeline that capture the ports' compares (``ld0_req_ready``, ``ld1_req_ready``, ``s1_alloc``, ``s1_wait``) clocked later through a buffer beside each
     - top flow setup +0.4 ps after routing and +4.9 ps after the ECO stage; hold -4.2 ps at FF into ``u_tag1.u_ram``, and six transition misses: the tag RAMs' delay buffers, which the tool had placed far from the RAMs, drove their clock pins at 158 ps, and two ``evict_data`` outputs read 76 ps
   * - G17
     - G16 with two delay buffers at each tag RAM's clock pin and a slew margin of 20%
     - the buffers still came 88.7 ps late and the misses grew to 31 transitions; setup +7.6 ps, hold -3.2 ps at FF
   * - G18
     - G16 with one ``BUFx6f`` for each tag RAM, placed by the tool
     - 24.5 ps of delay only: setup -11.5 ps after the ECO stage, 11 transition misses
   * - G19
     - the stage-1 registers clocked later as in G16, and no delay at the tag RAMs
     - top flow setup -10.6 ps after routing and -2.2 ps after the ECO stage at ``u_load_ctrl.win_new1`` and ``u_tag0.u_ram``'s address, hold +15.0 ps at FF; 15 ``evict_data`` outputs at 76 to 88 ps, whose ``BUFx4f`` drivers are held from the tree on
   * - G20
     - G19 with ``win_new`` among the later-clocked registers, a ``BUFx6f`` at each tag RAM's clock, and every fill and evict output driver made at least ``BUFx6f`` before the tree (543 of them); taken back after the run
     - one transition miss left, but setup -42.1 ps after the ECO stage, at ``fill_addr`` to ``u_fill_ctrl.stale_offer`` and at ``evict_addr[11]``: the larger drivers crowded the east column
   * - G21, G22
     - G19, with a fill or evict output's driver made ``BUFx6f`` before the tree where the port read over 55 ps (G21) or 40 ps (G22) on the placement's wires; taken back
     - no port read over either aim on the placement's wires, so no driver changed and the results were G19's: the misses come from wires that only routing lengthens

Cause and fix
-------------

G1 missed at the load ports because the top's tree balanced its registers with the bank's, whose RVT tree came 274 ps after the bank's clock pin, while the tag copies' RAMs were left on a short branch:

.. code-block:: text

   u_return0.resp_data[16]/CLK   590.3   (the registers' mean arrival, which launches the ports)
   u_tag0.u_ram/clk              412.1
   ld0_req_addr[36] to u_tag0.u_ram/addr_in[7]: 345 ps of logic and wire, 239 ps left

LVT clock buffers (G2) brought the bank's insertion to 140 ps and the RAMs level with the registers (434 to 443 ps against 440 ps), and left the load ports' logic itself short by about 100 ps in LVT.
SLVT closes that, but allowed in every repair it covered a quarter of the top (G3), and barred before the tree it left the port logic scattered (G4, G5).
G6 keeps SLVT for the repair that precedes placement, so that the port logic is placed by it, and then lets only the repair after the tree choose it.
The last 20 ps are mended by the ECO stage (G7, G8), and a 10% slew margin ahead of and after routing removed the one transition miss that the stage cannot mend in place.

With the released pins (G9 on) the load ports' paths are longer than with pins of the flow's own choice, and the top misses by 17 to 45 ps after routing.
The tag copies' RAMs clocked later (G10) appeared to cure the paths into them, whose read paths out had 62 and 73 ps to spare, but the paths from the load address pins to the stage-1 registers of the load pipeline (``s1_alloc``, ``ld1_req_ready``, ``s1_wait``) stayed 20 ps short in SLVT.
The tree builder spends no useful skew under a skew limit of 0 (G11), which the first grade set so that the port registers stay at the mean arrival from which the budgets count.
Clocking the failing flip-flops later on the estimates after the tree (G14) chose the wrong ones, and more SLVT (G15) gained nothing, since the stage-1 paths are SLVT already.
In G13 the stage-1 registers that fail after routing had 38 to 148 ps to spare at their outputs, so G16 on clock those registers (``ld0_req_ready``, ``ld1_req_ready``, ``s1_alloc``, ``s1_wait``) through a buffer beside each.
The tag copies' delayed clocks of G10 to G18 are dropped: the buffers that the tool placed drove the RAMs' clock pins at 158 ps, past the 75 ps limit on clock paths, which the ECO stage had not reached in G10 to G13 because it stopped first, and buffers at the pins or of greater drive gave too little delay or more transition misses.
The committed settings are G19's: setup -2.2 ps after the ECO stage, hold +15.0 ps at FF, and 15 ``evict_data`` outputs over 75 ps.
The next attempts are the output drivers of those 15 ports, chosen on routed timing and made stronger in an ECO with incremental routing, and ``win_new`` and the tag copies' address paths; if the stage-1 paths still miss, their RTL changes, with a proof against the fourth revision's RTL (DR-21).

Leakage recovery
----------------

On G8, leakage recovery took cells with over 60 ps of setup slack to a higher threshold voltage of the same footprint, in place.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Bank, before and after
     - Top, before and after
   * - Cells swapped
     - 3,379 LVT to RVT
     - 7,075 LVT to RVT, 2,176 SLVT to LVT, 1 SLVT to RVT
   * - RVT, LVT and SLVT shares
     - 74.8, 25.2 and 0%; 93.1, 6.9 and 0%
     - 50.2, 37.6 and 12.2%; 62.4, 29.1 and 8.4%
   * - Leakage of the standard cells at TT
     - 12.27 and 4.76 uW
     - 145.15 and 103.05 uW
   * - Leakage of the standard cells at SS
     - 123.90 and 56.54 uW
     - 1,120.36 and 820.09 uW
   * - Leakage with the macros at TT
     - 527.87 and 520.36 uW
     - 531.85 and 489.75 uW
   * - Setup at SS (flow)
     - +12.73 and +13.00 ps
     - +2.50 and +2.47 ps
   * - Hold at FF (flow)
     - +13.74 and +12.99 ps
     - +20.47 and +21.20 ps

The top's third round swapped 9,765 cells and took every one back, because the round as a whole broke a check, and the fourth round then took 7,741.
The leakage at the top counts its standard cells only; each bank's is apart.
