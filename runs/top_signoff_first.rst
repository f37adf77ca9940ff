Top C3 to C5: band over the RAMs, the gated fill clock, and the first sign-off
==============================================================================

C3 raised the band over the RAMs from 24 to 36 um after C2's congestion, which made the band 122.04 um and the outline 534.6 x 267.3 um.
Placement (P6) used C2's regions and reads -417.9 ps of setup at SS (TNS -7.8 ns), with the worst endpoint ``ld0_req_addr[7]`` to ``ld1_req_ready``.
After the tree and global routing, the flow's own timing read -33.6 ps with 16 endpoints, and sign-off's timing of the routed layout met setup and hold at every corner.
C4 and C5 changed only the stages from the clock tree on, and their placement is P6's.

Sign-off timing of C3
---------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 38 pins over; worst evict_data[153] 0.1193 ns (at most 0.1), load_slew29018/Y 0.1178 ns (at most 0.1)
   PASS  slack        36 of 36 items passed
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.14024 ns (at most 0.05355), u_fill_ctrl.buffer[80]$_DFF_P_/CLK at 0.5119, mean 0.3716; 546 of 2290 port registers over

The 546 late registers are those behind the fill buffer's clock gate.
The tree builder balances no gated branch with the rest, and the gate hung on a leaf of the tree, so its branch arrived 140 ps after the mean at SS.
The slews over the limit were at the evict outputs, which carry 10 fF, and on the buffers before them.

Fixes
-----

After the tree, the gate now takes its clock from the net of the tree whose arrival, with the wire to the gate, makes up for its own branch.
In C4 the gate was wired straight to that net (``clknet_1_1_0_clk_trunk_6``), which brought its registers to within 1 ps of the mean in the flow's estimate, but its clock pin then saw a 118.5 ps edge at SS.
In C5 a chain of three trunk buffers (``BUFx12f``), one per 60 um, drives the gate, and its registers arrive 36 ps after the mean in the flow's estimate and 14.5 ps at sign-off.

The drivers of the fill and evict outputs are held from the tree on and can no longer be sized, so they are made at least ``BUFx4f`` before they are held.
The repair after global routing aims 20% under the slew limit, because extracted slews came out up to 19% over the estimate from global routing.

.. list-table:: Sign-off timing (slack, electrical, clocks) of the routed top
   :header-rows: 1

   * - Figure
     - C3
     - C4
     - C5
   * - Setup WNS, func, SS
     - 35.8 ps
     - 50.3 ps
     - 47.4 ps
   * - Hold WNS, FF
     - 5.5 ps
     - 15.8 ps
     - 10.3 ps
   * - Port register skew, SS
     - 140.2 ps
     - 22.4 ps
     - 14.5 ps
   * - Top registers' mean clock arrival, SS
     - 372 ps
     - 351 ps
     - 349 ps
   * - Pins over the 100 ps slew limit, SS
     - 38
     - 18
     - 0
   * - Global-route edges over the adjusted capacity
     - 190
     - 328
     - 305
   * - Detailed-route violations
     - 0
     - 0
     - 0

The first whole sign-off of C5 stopped at ``equiv``, because the trunk's buffers and nets shared their names (``clk_gate_tap_1`` was both), which a netlist cannot hold.
The nets now take a suffix, and the layout was rebuilt with the same figures.

Sign-off of C5
--------------

The whole sign-off of C5 took 32 minutes with ``-j 8``.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 34 s
         fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": fill_addr[0], fill_addr[1], fill_addr[2], fill_addr[3], fill_addr[4] and 5 more
   FAIL  crossings    3 of 5 items passed, 68 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tag_ctrl.init_done (clk) to u_reg_port.u_up_sync.stage[0] (reg_clk).
   PASS  slack        36 of 36 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 584 s
   PASS  drc          3 of 3 items passed, 1894 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail l1d_bank: build/signoff/l1d_bank/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL l1d_cache (not signed off): 26 passed; failed: structure, crossings, levels, record

The unread inputs are the address bits that the interface ignores (``fill_addr[5:0]``, ``st_req_addr[3:0]``), now listed under ``[[allow]]``.
The up state that the register port synchronizes is the tag sweep's done register, which synthesis keeps in place of the port's own net, and the crossing entry now names it.
Both checks then pass in a run of their own (``--only structure,crossings``).
The bank's run says FAIL only on its three pending rows under which nothing fails any more and on five figures missing from ``runs/signoff.csv``, so ``levels`` stays on the pending list with ``record``.

.. list-table:: C5 at sign-off and in the project's flat checks
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS (top with the bank views; flat)
     - 33.3 ps; 6.2 ps (``ld0_req_addr`` to ``ld1_req_ready``)
   * - Hold WNS, FF (top; flat)
     - 0.7 ps; 1.0 ps (``fill_data[267]`` to the fill buffer)
   * - Flat insertion and skew, SS
     - 474.2 ps, 58.3 ps
   * - Worst clock-pin edge, SS and FF
     - 68.7 ps, 58.7 ps
   * - Port register skew, SS
     - 21.5 ps
   * - Hold cells
     - 1,465, 123.4 um2, 2.2% of the cell area
   * - SLVT cells
     - none
   * - Static drop
     - 0.35% (2.4 mV)
   * - Power, workload
     - 101.6 mW, 86.5 mW of it in the RAMs and banks
   * - Cell area, utilization
     - 5,716.3 um2, 48.7%
   * - Router and deck violations
     - 0, 0

The hold slack at FF is thin at the fill inputs, whose registers sit behind the clock gate and arrive a little after the mean.
It passes the first revision. With the second revision's 10 ps of hold uncertainty the ECO's hold repair covers them, and after the top's second ECO round (E3) the worst hold slack at FF is +10.3 ps.

The run of C5 with slack, electrical and clocks alone read 47.4 ps of setup and 10.3 ps of hold, and the whole run 33.3 and 0.7 ps on the same layout, with a mean clock arrival of 416 ps against 349 ps; the cause has not been looked into.
The 305 edges over the adjusted capacity of global routing are no sign-off check and remain.
The RAMs have typical timing only, so every path through them is an estimate.
