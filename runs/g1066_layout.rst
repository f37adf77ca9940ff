G1 to G26: the 1,066 MHz grade's layouts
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
   * - G23
     - G19's layout, with the ECO stage also taking to a faster threshold voltage the held port buffers that start a failing path and the drivers of pins over the transition limit
     - top flow setup -10.6 ps after routing, +1.5 ps after the ECO stage (99 cells, among them 7 held input buffers on failing paths, and 16 swaps of the drivers of the 15 ``evict_data`` outputs, one driver twice) and +1.3 ps after leakage recovery; hold +14.9 ps at FF; no transition or capacitance miss. Bank: flow setup +11.4 ps, hold +11.5 ps at FF after leakage recovery. Sign-off (runs/g1066_signoff.rst): bank SIGNOFF PASS; top setup -3.8 ps at ``ld0_req_addr[7]`` to ``u_tag0.u_ram/addr_in[0]`` (4 endpoints), no transition miss, and the gate-level runs failed with the third random start
   * - G24
     - G23, with the routed stages reading the constraints after the first extraction, an own setup loop in the ECO stage in place of the library's repair, the tag copies' and skewed registers' own clock buffers taken to RVT where that gains setup, and ``win_new`` and ``stale_offer`` among the later-clocked registers
     - read on the same constraints as sign-off, G23's layout was -16.3 ps before the ECO stage and -8.7 ps after it, at ``u_load_ctrl.win_new1``; G24 started at -37.0 ps after routing and ended at -6.7 ps at ``u_fill_ctrl.stale_offer`` and ``u_load_ctrl.s1_alloc[0]``: one buffer of skew, even in RVT, was too little
   * - G25
     - G24 with two buffers of skew beside each later-clocked register
     - top flow setup -11.5 ps after routing and +4.5 ps after the ECO stage (64 cells on failing paths, 3 held input buffers, 2 output drivers faster; 8 clock buffers slower), +4.2 ps after leakage recovery, hold +13.2 ps at FF, no transition miss; SLVT 7,066 cells after the tree's repair against 11,281 in G24, and 6.4% of the top's cells at the end. Sign-off: bank SIGNOFF PASS; at the top setup and transition passed, but ``clocks`` failed: 5 of 2,292 registers on the ports' paths came more than 5% of the period (46.85 ps) after the mean arrival, the worst ``u_load_ctrl.s1_alloc[0]`` at 61.4 ps, where the ECO stage had taken both of its skew buffers to RVT; the run was stopped after that
   * - G26
     - G25's layout; the ECO stage first takes a register's own clock buffers faster until it comes at most 4.8% of the period (45.0 ps) after the mean arrival, measured midway between early and late at each corner over all registers, and its slower swaps keep to that bound; its setup rounds may swap held port buffers and the capturing register, and run up to 40 rounds
     - top flow setup +5.0 ps after the ECO stage (136 cells faster, 122 of them to SLVT; 11 swaps brought skew buffers within the bound), +4.8 ps after leakage recovery, hold +13.2 ps at FF, no transition miss, SLVT 6.5%. Sign-off (runs/g1066_signoff.rst): bank SIGNOFF PASS; top SIGNOFF OPEN with 29 checks passed and ``gatesim`` open on its pending row (the locked bench's reset check); setup +4.2 ps, hold +12.4 ps, port skew 44.1 ps against 46.85 ps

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
G19 missed setup by 2.2 ps after the ECO stage, and 15 ``evict_data`` outputs read 76 to 88 ps.
Both misses sat behind port buffers that the flow holds (dont_touch) from the tree on, so that repair cannot take out a port's own buffer; the hold also kept the ECO stage's repair from swapping them.
On the two paths left, ``ld0_req_addr[20]`` to ``u_tag0.u_ram/addr_in[0]`` and ``ld0_req_addr[9]`` to ``u_load_ctrl.win_new1``, every cell after the input buffer was SLVT already, and the input buffer itself (``BUFx2``, LVT, 23 to 26 ps) was the one cell left.
The five of the 15 outputs that were read one by one hang on 32 to 47 um of routed wire from ``BUFx4f`` and ``BUFx5`` drivers in RVT, placed by the repair ahead of the tree; the same drivers in LVT met 75 ps at 14 ports, and in SLVT at all 15 (read in a scratch session on G19's routed database before the change).
G23 therefore lets the ECO stage take a held port buffer that starts a failing path, and the driver of any pin over the transition limit, to a faster threshold voltage of the same footprint, in place, with the hold set again afterwards; the result is checked on parasitics extracted afresh, as before.
G23's sign-off then read setup 5 ps worse than the flow had: the constraints launch the ports from the register nearest the tree's mean arrival, and the routed stages had read them before any parasitics, so that they chose ``u_load_ctrl.s2_hit[0]`` (446.1 ps at SS) where the extracted wires put the mean at ``u_store_queue.array_state[1]`` (452.0 ps; sign-off chose the same register).
From G24 on, the routed stages read the constraints after the first extraction, and on them G23's layout read -8.7 ps after its ECO stage, as sign-off did within 1 ps on the paths that it named.
The same change moved the bank's flow setup from +11.5 ps to +21.7 ps, which sign-off's +37.9 ps on G23 bears out.
G24 replaced the library's repair in the ECO stage, whose hold step had left nets open in G12, G13 and G24's first run, with the stage's own rounds of threshold swaps, and added a pass that takes a failing endpoint's own clock buffers (those that clock it alone, such as a tag copy's RAM's) to a slower threshold voltage while setup gains and hold stays met.
With ``win_new`` and ``stale_offer`` also clocked later, one skew buffer left them short; two (G25) let the ECO stage close the top at +4.5 ps with fewer SLVT cells.
Sign-off also holds every register on the ports' paths within 5% of the period of the mean arrival (``clocks``), which G25's slower skew buffers broke; G26 keeps the useful skew under that bound in the ECO stage, at 4.8% of the period by its own measure (the mean over all rising-edge registers of the top, 415.1 ps at SS, where sign-off reported 422.5 ps for G25); sign-off then read the latest such register, ``u_load_ctrl.s1_wait[0]``, 44.1 ps after its mean, within the 46.85 ps allowed but with only 2.7 ps to spare, so the two measures do not agree closely and the stage's bound is no guarantee. The bound was seen to stop the stage when set to 1% of the period (9.4 ps), with ``u_fill_ctrl.stale_offer`` 23.5 ps after the mean and its own clock buffers at their fastest.
The committed settings are G26's. No RTL change was made (DR-21).

Leakage recovery
----------------

On G25, leakage recovery took cells with over 60 ps of setup slack to a higher threshold voltage of the same footprint, in place (figures from the stage's log, read on the constraints after extraction).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Bank, before and after
     - Top, before and after
   * - Cells swapped
     - 4,356 LVT to RVT
     - 8,969 LVT to RVT, 1,105 SLVT to LVT
   * - RVT, LVT and SLVT shares
     - 66.0, 34.0 and 0%; 89.4, 10.6 and 0%
     - 50.5, 41.2 and 8.3%; 66.5, 27.1 and 6.4%
   * - Leakage of the standard cells at TT
     - 14.40 and 5.62 uW
     - 108.14 and 76.23 uW
   * - Leakage of the standard cells at SS
     - 142.80 and 64.29 uW
     - 890.42 and 634.94 uW
   * - Leakage with the macros at TT
     - 530.00 and 521.22 uW
     - 494.84 and 462.93 uW
   * - Setup at SS (flow)
     - +21.71 and +21.51 ps
     - +4.48 and +4.15 ps
   * - Hold at FF (flow)
     - +13.31 and +12.07 ps
     - +10.84 and +13.21 ps

The top's third round swapped 8,389 cells and took every one back, because the round as a whole broke a check, and the fourth round then took 8,363.
On G8 the stage had taken the top's standard-cell leakage at TT from 145.15 to 103.05 uW and its SLVT share from 12.2% to 8.4%.
The leakage at the top counts its standard cells only; each bank's is apart.
