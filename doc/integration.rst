Integration notes
=================

Kimzeyite-L1D is delivered as a hard block, ``l1d_cache``, with the four bank partitions inside it.
The hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC) are built by ``make handoff``.

Placement and pins
------------------

The block is a 2:1 rectangle using M1 to M7.
Load and store pins lie on the west edge, next to the load-store unit.
Fill and evict pins lie on the east edge, towards the L2, and may take the whole of it (:doc:`floorplan`, Top level, Pins and layers).
The clock, both resets, the register port and the scan pins lie at the southwest corner, where the core's clock spine ends.
The chip grid connects to the block's M7 straps from above.
Along the south and north edges the block's rails and the stacked vias on them reach past the 534.6 x 267.3 um outline (measured in the GDS of the first revision and of the grade: M1 and M2 9 nm, M3 17 nm, M4 12 nm, M5 23 nm, M7 9 nm), while the abstract's blockages stop at the outline, as they do for the banks inside it.
The level above keeps its own metal that far clear of those edges, as the block's flow does around its banks.

Clocks and resets
-----------------

``clk`` must arrive with the core's clock, since the port budgets count from the mean clock arrival at the block's registers.
``reg_clk`` is asynchronous to ``clk``, runs at 100 MHz or less, and may stop at any time. An access then waits for it.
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

Each stepping is delivered from its own revision of the block.
The first revision serves the first stepping and the second serves the second stepping, which adopts the 10 ps hold uncertainty and the 75 ps transition limit.
The second revision is an ECO of the first's routed databases.
The third revision serves the stepping after the second, under the second's constraints.
It is a functional ECO of the second's routed databases that adds the ``REVISION`` register (:doc:`interface`, Register port) and spare cells for later metal-only changes (:doc:`specification`, Third revision).
Software tells it from the earlier revisions by ``REVISION``, which reads 3 there and 0 in the first two.
The fourth revision is a respin of the third revision's top in metal alone, which adds ``CONTROL.COUNT_FREEZE`` and reads 4 in ``REVISION`` (:doc:`specification`, Fourth revision).
Its bank is the third revision's bank, so its hand-off has the third revision's bank netlist and parasitics with the fourth revision's top.
``make handoff`` writes the views of each revision in a folder of its own with a SHA256SUMS file, ``build/handoff/rev1`` to ``build/handoff/rev4``.
``make handoff-rev1`` to ``make handoff-rev4`` write one revision alone, and the later revisions are written only once their sign-off has run.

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
   * - ``l1d_cache_func_SS.sdc`` to ``l1d_cache_shift_FF.sdc``
     - the top's constraints, self-contained, one file for each mode (func, shift) and corner (SS, TT, FF)
   * - ``timing.txt``
     - worst setup and hold slack of each mode and corner, read flat with that corner's constraints, the netlists and the parasitics, beside sign-off's figures

The revisions differ as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Item
     - rev1
     - rev2
     - rev3
     - rev4
   * - Hold uncertainty on ``clk`` and ``reg_clk``
     - 5 ps
     - 10 ps
     - 10 ps
     - 10 ps
   * - Maximum transition
     - 100 ps on the design
     - 75 ps on the design and on the clock paths
     - 75 ps on the design and on the clock paths
     - 75 ps on the design and on the clock paths
   * - ``REVISION`` (register 12)
     - 0 (reserved)
     - 0 (reserved)
     - 3
     - 4
   * - ``CONTROL`` bit 1
     - reads 0
     - reads 0
     - reads 0
     - ``COUNT_FREEZE``
   * - Cells
     - those of the layout flow
     - the first revision's, with cells resized and data-path cells added by the ECO, and at most 3% of the instances moved
     - the second revision's, none moved, removed or resized, with the new read cones, their buffers and the spare groups added on free sites
     - the third revision's, each in its place, with some spare cells connected in metal
   * - Spare cells
     - none
     - none
     - groups of 14 cells within 25 um of every register and port buffer, in the bank and at the top
     - the third revision's, less those that the change uses at the top (listed in the fourth revision's record)

The ECOs keep the clock tree's structure, the macros, the pins and the outlines, so the abstract is the same in all four revisions.
The views of S9, the run from a clean checkout after the banks' metal past their outlines became obstructions in the top's routing, are those to hand off for the four revisions (runs/checkout_s9.rst); their layouts differ from S8's in two nets below bank 0, which moved away from a bank's via stack, and their sign-off figures equal S8's.

The constraints are written by ``scripts/handoff_sdc.py`` from the top's constraints of the revision.
The project's constraints count the port delays from the mean clock arrival at the registers, through procedures of the sign-off command's support file.
For the hand-off they are read on the final database and parasitics once for each mode and corner, with that corner's libraries and bank view.
Each such delay is then written to count from the clock edge at the port, with the arrival at a reference register near the mean added to an input delay and taken off an output delay, so no support file is sourced.
The late arrival goes into the ``-max`` delays and the early arrival into the ``-min`` delays.
The reference registers and their arrivals stand in each file's first lines.
A derate that the constraints put on every instance of a RAM is given on its library cell, so that the banks' RAMs take it too where the netlists are read flat.

The clock tree is faster at the fast corner, so the same budget gives different numbers at each corner, and each file must be read at its own corner only.

.. list-table::
   :header-rows: 1
   :widths: 10 34 20 18 18

   * - Corner
     - Constraints
     - Timing view
     - ``clk`` arrival in rev1, late and early
     - ``reg_clk`` arrival in rev1, late and early
   * - SS
     - ``l1d_cache_func_SS.sdc``, ``l1d_cache_shift_SS.sdc``
     - ``l1d_cache_slow.lib``
     - 528.9 and 457.8 ps
     - 94.0 and 78.4 ps
   * - TT
     - ``l1d_cache_func_TT.sdc``, ``l1d_cache_shift_TT.sdc``
     - ``l1d_cache_typical.lib``
     - 390.0 and 339.6 ps
     - 65.2 and 54.8 ps
   * - FF
     - ``l1d_cache_func_FF.sdc``, ``l1d_cache_shift_FF.sdc``
     - ``l1d_cache_fast.lib``
     - 310.4 and 271.0 ps
     - 48.9 and 41.3 ps

The 430 ps input budget of the load and store ports, for example, is written as 958.9 ps at SS and 740.4 ps at FF.
A file read at another corner is off by the difference in arrival, and is too tight on input setup and output hold where the tree is faster than the file assumes.
Read flat at FF, the SS files of rev1 give -5.4 ps setup and -113.2 ps hold (819 endpoints), against 213.1 ps and 12.6 ps from the FF files.

``timing.txt`` must agree with sign-off within 2 ps for every mode and corner, against the lower of the two levels' figures, since sign-off times each level alone.
Where the bank's figure is that of a path at one of its ports, sign-off times it against the bank's own port budget.
Read flat, that path runs through the top's logic instead, so the reading is held to the top's figure.
In rev1 this applies to setup in func mode at TT and FF.

The timing views leave out path exceptions given with ``-through`` or ``-to``, so they can be tighter than the block.
The macros have a typical view only, so the figures that rest on them are estimates.

The 1,066 MHz grade
-------------------

The grade drops into the first grade's place: its outline, pins, pin layers, abstract and supply straps are the released ones, and its ports keep the statement of work's budgets, counted from the mean clock arrival at the block's registers as before.
Its clock is 0.937 ns, with 35 ps of setup and 10 ps of hold uncertainty, and its transition limit is 75 ps on data and clock paths.
Software tells it from the first grade's revisions by ``REVISION``, which reads 5 (:doc:`specification`, The 1,066 MHz grade).
Its macros draw 1.61 mW for each active 256x128 and 0.58 mW for the 256x32.

``make handoff-g1066`` writes its views to ``build/handoff/g1066``, with the same files as a revision of the first grade, once the grade's sign-off has run.
The netlists, parasitics and bank are the grade's own, and its constraints are written from ``g1066/constraints/l1d_cache.sdc``.
The views' cells are of three threshold voltages, so a reader of its netlist needs the LVT, RVT and SLVT libraries of each corner.

Leakage recovery after routing leaves each level's standard cells mostly RVT, and the grade's leakage differs from the first grade's mainly at the top, where the load ports' paths use SLVT.
In G26 the standard cells leak 5.62 uW at TT and 64.29 uW at SS in each bank, and 76.23 uW and 634.94 uW at the top (runs/g1066_layout.rst, Leakage recovery).
Some registers on the load and fill ports' paths are clocked up to 44 ps after the mean arrival from which the port budgets count (runs/g1066_signoff.rst); the budgets hold as stated, since sign-off times those registers with their own clock.
The views of S8, the run from a clean checkout in which both of the grade's levels signed off, are those to hand off; they equal S7's (runs/checkout_s8.rst).

Spare connections
~~~~~~~~~~~~~~~~~

Each level of the grade carries spare groups within 25 um of every register and port buffer, for a later change in metal.
A respin pays for each mask that changes, and a connection touches the layers that the router gives it.
In the fourth revision, a net between cells of one group or to a neighbouring register lay on M1 to M3 with V1 and V2, a net across 20 to 50 um reached M4 or M5, and a net along the register file reached M7.
Where an existing net gains a load, the router lays that whole net again, so its change touches every layer that the net already used: in the fourth revision those nets took the change to M7 and V6, and 13 masks changed in all, in its first layout and again on the third revision laid out anew (runs/rev4_first.rst, runs/store_retry_stale_fill.rst).
A change that keeps to M1 to M3 needs new connections within a group or to a pin nearby, and either new nets only or a router that keeps the existing nets' wires.
