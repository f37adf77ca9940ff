Bank B2: a leaf of its own for each RAM
=======================================

After B1, each RAM clock pin got a copy of the nearest leaf buffer, placed at the pin and driven from that leaf's input net.
The bank was routed and timed with extracted parasitics.

The copies of three RAMs hang on ``clknet_3_2__f_clk``, whose driver stands at (41.6, 34.4) um while the copies stand at the north edge, up to 110 um away.
That net already fed four leaves in the west channel, and the long branches slowed the edge on all of them.

.. code-block:: text

   clkbuf_ram_2/A          100.0  162.0  -62.0 (VIOLATED)
   clkbuf_leaf_14_clk/A    100.0  142.1  -42.1 (VIOLATED)
   register clock arrival: min 161.3 max 215.7 mean 173.4 (2920)
     u_way2.u_ram/clk 229.4

The RAMs came 26 to 56 ps after the register mean at SS, and eight pins of the tree broke the 100 ps slew limit of the design.
A repeater pass (``repair_clock_nets``) changed nothing.

.. list-table::
   :header-rows: 1

   * - Figure at SS, routed and extracted
     - B1
     - B2
   * - Worst edge on the clock tree
     - 325 ps
     - 162 ps
   * - RAM arrival after the register mean
     - 180 ps
     - 26 to 56 ps
   * - Setup WNS
     - 1.1 ps (estimate)
     - 26.1 ps

A tree built with the RAM clock pins left on the clock was then tried before routing.
The tree builder gave each RAM a leaf of its own, balanced with the registers (RAMs 206 to 224 ps, registers 204 to 225 ps, estimate), with no edge over 58 ps.
The RAMs have stayed on the clock since (B4).
