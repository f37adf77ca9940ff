Trial synthesis T1 and the placed top P1 to P4
==============================================

T1 synthesized both levels at the slow corner (LVT and RVT, no SLVT) from the first complete RTL, with ``LB_ENTRIES`` at 16, the top of the accepted range.
The counts below are from the synthesis reports of the netlists at commit "Open the fill port only for an offered fill", which differ from T1's by the top's timing changes (the top grew from 19,323 to 20,072 cells).
Module boundaries are optimised across, so the split by unit is approximate and the totals are exact.

.. list-table:: Cells by level and unit
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Area (um2)
   * - ``l1d_bank``: slice, way select, merge, fill and evict registers
     - 8,062
     - 1,418.9
   * - ``l1d_bank``: four macro wrappers (macros included)
     - 662
     - 5,577.9
   * - ``l1d_bank``: 16 clock gates
     - 33
     - 5.9
   * - **one bank**
     - **8,757**
     - **7,002.7**
   * - ``l1d_store_queue``
     - 3,291
     - 497.1
   * - ``l1d_line_buffers``
     - 3,182
     - 509.0
   * - ``l1d_fill_ctrl``
     - 2,787
     - 536.0
   * - ``l1d_registers``
     - 1,795
     - 258.8
   * - ``l1d_return``, two copies
     - 2,007
     - 297.0
   * - ``l1d_load_ctrl``
     - 702
     - 115.4
   * - ``l1d_reg_port``
     - 559
     - 87.9
   * - three macro wrappers (macros included), tag control, synchronizers
     - 101
     - 3,108.8
   * - top glue (crossbar lanes, port registers, bank command registers)
     - 5,639
     - 
   * - **top, banks excluded**
     - **20,072**
     - 
   * - **all levels, four banks**
     - **55,100**
     - 

The statement of work planned about 20,000 cells a bank and 96,000 in all.
The bank comes to 8,757 cells at the largest accepted ``LB_ENTRIES``, which confirms the hand count of 7,000 to 8,500, so the planned size is corrected in the specification to these figures.
Nothing was padded or cut.

The first placement of the top (P1) missed setup at SS by 375 ps (TNS -145 ns, 1,168 endpoints).
The misses were RTL paths: the store queue and fill state ran about ten logic levels into bank 3's command inputs, the fill port's address met the load ports' buffer match in the same cycle across the whole die, the evict outputs were gated by the fill state, and the fill buffer's load enable fanned out to 512 flops.
Three rounds of RTL changes followed, each placed with ``make timing-l1d_cache``.

.. list-table:: Placed top at SS
   :header-rows: 1
   :widths: 12 58 15 15

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - P1
     - first complete RTL
     - -375.1
     - -145.3
   * - P2
     - bank commands from prepared registers, fill accepted by its port register alone, registered counter strobes, lookup grant setting one register
     - -219.1
     - -56.0
   * - P3
     - fill and evict ports split into east and west parts, fill compared with buffered lines by set, evict outputs gated by a valid register
     - -104.5
     - -4.4
   * - P4
     - fill buffer behind a clock gate at the east port, a valid copy for each evict chunk, registered fill compare inputs
     - -78.2
     - -2.9

P4's worst groups are ``wait_valid`` to bank 3's ``rd_set`` and ``rd_entry`` (-78 ps), ``evict_ready`` to the evict output gate (-74 ps), the evict address registers placed beside their western source (-68 ps), and cycle-0 load paths from ``ld*_req_addr`` through the buffer match (-54 to -67 ps).
The target for placement was -54 ps, so P4 still misses it; the remaining groups are mostly register placement, which the next floorplan of the top addresses.
The placed figures of P1 to P4 are of the netlist before setup repair, which runs only after the clock tree (see the record of the top's placed and routed setup slack).
