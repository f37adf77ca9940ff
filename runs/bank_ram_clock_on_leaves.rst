Bank B1: RAM clock pins hung on the register tree's leaves
==========================================================

The four RAM clock pins were taken off the clock before the tree was built and connected afterwards to the nearest leaf net of the register tree.
Each clock pin lies at the north end of its macro, at 144.8 um, while the nearest leaf buffers stand in the channels and the logic below, 45 to 87 um away.
The leaves, sized for about 40 register pins, drove the long wire and the 25 fF pin as well.

.. code-block:: text

   46   92.4  124.4   79.0  200.7 ^ clkbuf_leaf_25_clk/Y (BUFx10_ASAP7_75t_R)
               325.5  138.9  339.6 ^ u_way3.u_ram/clk (fakeram_256x128)

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement estimate
     - B1
   * - Edge at the RAM clock pins
     - 325 ps
   * - RAM clock arrival against the register mean
     - 180 ps later
   * - Hold buffers after the tree
     - 2,886 (12% of the cell area)

The RAM clock then arrived so late that every RAM input needed up to eight hold buffers, and the edge was four times the 75 ps limit.
The hookup was dropped (B2 and B4 follow).
The run was not routed.
