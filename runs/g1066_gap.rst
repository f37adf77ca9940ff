G0: the 1,066 MHz grade's gap study
====================================

G0 timed the released layouts flat with the grade's constraints, before any layout of the grade: the third revision's routed bank and the fourth revision's routed top, with the parasitics that their sign-off extracted, at 0.937 ns with 35 ps of setup and 10 ps of hold uncertainty and the statement of work's port budgets.
It ran ``make gap-study-g1066`` (``scripts/gap_study.py``), which takes each endpoint's worst path, sorts it into a path class by its start and end, and tables the worst slack, the total negative slack and the failing endpoints of each class.
Setup was timed at SS and hold at FF, in functional mode, and hold again in shift mode.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - TNS (ps)
     - Failing endpoints
     - Worst path
   * - Fill and evict
     - -123.8
     - -1,486.2
     - 143
     - ``fill_addr[30]`` to ``u_fill_ctrl.stale_offer``
   * - Load and store ports to other registers
     - -121.2
     - -2,981.9
     - 66
     - ``ld0_req_addr[11]`` to ``u_load_ctrl.ld1_req_ready``
   * - Load ports to the tag copies
     - -97.4
     - -1,321.4
     - 16
     - ``ld1_req_addr[24]`` to ``u_tag1.u_ram/addr_in[5]``
   * - Store queue
     - -32.7
     - -452.4
     - 35
     - ``u_store_queue.head[0]`` to ``u_line_buffers.entry_valid[4]``
   * - Return crossbar to the west ports
     - -22.1
     - -22.1
     - 1
     - ``u_return1.resp_data[58]`` to ``ld1_resp_data[58]``
   * - Bank outputs to the return crossbar
     - -13.8
     - -76.8
     - 10
     - ``u_bank3/out1_data[15]`` to ``u_return1.resp_data[127]``
   * - Inside a bank, but its read
     - -10.4
     - -249.7
     - 36
     - ``u_bank2/out1_entry_q[3]`` to ``u_bank2/out1_data[103]``
   * - Top registers to bank registers
     - -8.4
     - -12.2
     - 3
     - ``u_load_ctrl.rd_way_en[3]`` to ``u_bank3/st_data_q[62]``
   * - Tag compare to the registered hit way
     - 0.0
     - 0
     - 0
     - ``u_load_ctrl.s1_tag[0][22]`` to ``u_load_ctrl.s2_hit[0]``
   * - Register file
     - +1.4
     - 0
     - 0
     - ``u_registers.event_q[5][0]`` to ``u_registers.count[5][31]``
   * - Hit way and set to bank 3's macro pins
     - +9.1
     - 0
     - 0
     - ``u_load_ctrl.rd_way_en[1]`` to ``u_bank3/u_way1.u_ram/addr_in[1]``
   * - Hit way and set to banks 0 to 2
     - +126.2 or more
     - 0
     - 0
     - ``u_load_ctrl.rd_way_en[1]`` to ``u_bank2/u_way1.u_ram/addr_in[1]``
   * - A bank's read through way select to its register
     - +300.8
     - 0
     - 0
     - ``u_bank1/u_way3.u_ram/rd_out[124]`` to ``u_bank1/g_entry[1].entry_data[124]``

Hold at FF was met in every class, by 9.7 ps at least in both modes (a bank's scan link ``out0_data[2]`` to ``out1_data[37]``), and by 9.8 ps at a store data port.

Findings
--------

The port inputs are the gap, not the bank.
A load or fill address passes a same-cycle compare of 34 address bits (the repeat compare ahead of the tag copies' address select, the compare of the two load ports, and the fill's stale-offer compare) before its register or a tag copy's pins.
Those paths were already in LVT and had 457 ps from the port after their 430 ps budget, and took about 500 ps.
The bank's own paths miss by 10 ps and its read has 300 ps in hand; the hit way reaches the far bank with 9 ps.

Each failing path starts at or ends in a flip-flop or a RAM, and the released layouts use RVT flip-flops (2,548 of the bank's 2,938 are ``SDFHx1_ASAP7_75t_R``) and RVT clock buffers in the bank.
LVT is therefore the grade's primary threshold voltage: its flip-flops save about 15 ps of clock-to-output on every register path, and its clock buffers shorten insertion, which the later layouts confirmed (G2, runs/g1066_layout.rst).
SLVT is kept for the port paths, where the logic itself is short of time.
No class needed a change of RTL at this stage.

What this study does not show: the released layouts were repaired against 1.071 ns, so their slack is that of a netlist built for the longer cycle, and only the grade's own layout shows what is left.
