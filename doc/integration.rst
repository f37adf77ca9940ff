Integration notes
=================

Kimzeyite-L1D is delivered as a hard block, ``l1d_cache``, with the four bank partitions inside it.
The hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC) are built by ``make handoff``.

Placement and pins
------------------

The block is a 2:1 rectangle using M1 to M7.
Load and store pins lie on the west edge, next to the load-store unit.
Fill and evict pins lie on the east edge, towards the L2.
The clock, both resets, the register port and the scan pins lie at the southwest corner, where the core's clock spine ends.
The chip grid connects to the block's M7 straps from above.

Clocks and resets
-----------------

``clk`` must arrive with the core's clock, since the port budgets count from the mean clock arrival at the block's registers.
``reg_clk`` is asynchronous to ``clk`` and runs at 100 MHz or less.
Both resets are asynchronous inputs and are synchronized inside.
Each must be held low for at least the minimum length given in :doc:`interface` (Resets).
After ``rst_n`` rises, the block needs about 260 ``clk`` cycles to clear its tags before any ready output rises.

L2 obligations
--------------

The block relies on the L2 for the following.

- An eviction must be taken without waiting for any fill, because the fill that made it cannot end before the eviction is taken.
- The L2 must read a fill's data when it raises ``fill_valid`` and hold it until the fill is taken. A fill offered after the L2 took that line's eviction must carry the evicted data. A fill of the line that is already being offered when the eviction is taken carries an older copy, and the block discards it when it is taken, so the core's replay then misses and requests the line again.
- A fill may carry a line that is already present. The block discards it and keeps its own copy.
- ``fill_data`` and ``fill_addr`` must be held while ``fill_valid`` is high and ``fill_ready`` is low.

Core obligations
----------------

- A load's response comes exactly 5 or 6 cycles after acceptance, and there is no response back-pressure.
- The core must forward from its own store buffer until a store's response, since a load accepted between a store's acceptance and its response may see old or new data.
- Store responses carry no tag and come in order of acceptance, one for each store.
- A load that crosses a line must be split, because bytes past the end of the line read as zero.

Test
----

In shift mode ``scan_en`` is high and both clocks run at 10 ns.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 3 through the banks, chain 4 through the top's ``clk`` registers and chain 5 through its ``reg_clk`` registers.
Each chain inverts an odd or even number of times according to its length, which the scan simulation reports.
The memories are disabled while ``scan_en`` is high, so their contents are not tested by scan.

Power
-----

Each active 256x128 macro draws about 1.4 mW and the 256x32 about 0.5 mW.
The block's own static IR drop is held to 2% at the top and 1% inside each bank, 3% in all, counted from the chip grid's connections to the M7 straps. The drop in the chip grid above M7 is outside that budget.

Hand-off views
--------------

``make handoff`` collects the views of the signed-off block in ``build/handoff``, with a SHA256SUMS file.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``l1d_cache.gds``
     - the merged layout, banks and macros included
   * - ``l1d_cache.lef``
     - abstract of the block, 534.6 x 267.3 um, pins and blockages up to M7
   * - ``l1d_cache_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, each written with one corner loaded and without driving cells on the ports
   * - ``l1d_cache.v``, ``l1d_bank.v``
     - final netlists of the top and of the bank partition, which the top instantiates four times
   * - ``l1d_cache.spef``, ``l1d_bank.spef``
     - extracted parasitics of each level, as sign-off read them. The kit has one RC corner, so they serve every corner.
   * - ``l1d_cache.sdc``
     - the top's constraints, in func mode unless ``SIGNOFF_MODE`` names shift

The constraints take the port budgets from the mean clock arrival at the registers once the tree is built, with the procedures that the sign-off command's SDC support file provides, which the first line sources from the command's install.
The timing views leave out path exceptions given with ``-through`` or ``-to``, so they can be tighter than the block.
The macros have a typical view only, so the figures that rest on them are estimates.
