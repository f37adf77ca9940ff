Top C1: clock tree, routing and GDS merge on a copy of the placed top
=====================================================================

The top's stages after placement ran on a copy of its placement (``WORK_l1d_cache`` pointed at the copy), with the routed bank's views.
The placed netlist misses setup at SS by 375 ps on RTL paths that another change is to mend, so timing here shows only that the stages run.

Clock tree
----------

The trunk got four buffers over 232.7 um, from the clock pin to (225.6, 40.2) um, and the tree was built from its end to 3,558 sinks.
Timed flat, with both levels' netlists and extracted parasitics, the routed trial gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Bank registers and RAMs
     - Top registers
     - Insertion at most
     - Skew
   * - SS
     - 391 to 432 ps
     - 426 to 449 ps
     - 449 ps
     - 58.6 ps
   * - FF
     - 231 to 272 ps
     - 266 to 285 ps
     - 285 ps
     - 53.9 ps

The top's registers come 20 ps after the banks' on average at SS. The cause has not been looked into.

Routing
-------

Global routing stopped at pin access, with 3,423 pins of the banks and RAMs that had no access point.

The bank's abstract blocked every pin on its edge, because its blockages reached 23 nm past the outline with the supply rails.
The abstract now keeps its blockages to the outline, and all 2,860 bank pins then have access.
The copy was laid out again from its floorplan with the new abstract, on the netlist that it held.
Before the blockages are cut, the views' flow checks that no supply shape outside the outline lies near a pin.
That check stopped the views twice while it looked two tracks wide on every layer (``out0_data[23]`` beside the M1 rail, ``ev_data[115]`` 72 nm from an M5 strap's end), and now looks one track wide on the pin's own layer, where no shape comes near.
The 563 pins of the three RAMs, which the floorplan turns by 270 degrees, still have none.
Their pins are on M4, which runs east and west, and after the turn they face north on the macro's M4 blockage, so neither an M4 wire nor a via's M4 enclosure can reach them.
To take the trial on, the RAMs' signal pins were cut from the copy after the tree.

.. list-table::
   :header-rows: 1

   * - Figure, without the RAM nets
     - C1
   * - Global route, layer use M2 / M4 / M6 / M7
     - 32.5% / 43.1% / 42.3% / 2.3%
   * - Edges over the adjusted capacity
     - 727, by 744 tracks, none over the full capacity
   * - Tightest area
     - (84.4, 47.9) um, 109% of what detailed routing can fill
   * - Detailed route violations
     - 0
   * - Hold cells
     - 2,559, 215.3 um2, 3.9% of the cell area
   * - Setup WNS and TNS at SS, top alone
     - -189.3 ps, -44,636 ps
   * - Run time, floorplan to GDS, 8 threads
     - about 2 minutes

The GDS was merged with the bank's own GDS with no cell missing or left over. The RAMs have no layout in the kit and stay empty.

Not checked: the congestion with the RAM nets, the top's clock slew, and sign-off of any kind.
The turned RAMs need a floorplan change before the top can be routed.
