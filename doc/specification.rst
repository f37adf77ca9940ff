Kimzeyite-L1D specification
===========================

Kimzeyite-L1D is the 64 KB level-one data cache of a mobile out-of-order core, built in ASAP7 for a 933 MHz clock (1.071 ns).
It is 4-way set-associative and physically addressed, with 256 sets of 64-byte lines.
It serves two loads and one store or fill in every cycle, and keeps recently read lines in 16 line buffers, so that a load stream needs the arrays for only one chunk in four.

The external behaviour is in :doc:`interface`, the internal structure in :doc:`microarchitecture`, the layout in :doc:`floorplan`, and the protocol models in :doc:`protocol_models`.
The review of the plan and its findings are in :doc:`design_review`, and notes for chip integration in :doc:`integration`.

.. toctree::
   :maxdepth: 1

   interface
   microarchitecture
   floorplan
   protocol_models
   design_review
   integration
   ci

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Level
     - Module
     - Holds
     - Layers
   * - Bank partition
     - ``l1d_bank``, four copies ``u_bank0`` to ``u_bank3``
     - four 256x128 data macros (one per way), the line-buffer slice, way select, read-merge-write, fill and evict registers
     - M1 to M6, pins on the south edge
   * - Top
     - ``l1d_cache``
     - two 256x128 tag copies, one 256x32 of replacement and dirty bits, line-buffer match, arbitration, store queue, fill and evict buffers, return crossbar, register port
     - M1 to M7

Bank b holds bytes 16b to 16b+15 of every line.
The line-buffer count ``LB_ENTRIES`` is the sizing parameter of the design. It is set to 16, the top of the accepted range of 8 to 16, because the trial synthesis came out far below the planned 96,000 cells at any setting (see Size).

Size
----

The statement of work planned about 20,000 cells per partition and 16,000 at the top, 96,000 in all.
A count of the bank's units gave 7,000 to 8,500 cells, and the trial synthesis confirms the shortfall.
The planned size is therefore corrected to the synthesized figures, and the design is neither padded nor cut.

.. list-table:: Planned size, corrected by the trial synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Planned by the statement of work
     - Synthesized (run T1, ``LB_ENTRIES`` 16)
   * - Bank partition, each
     - 20,000 cells
     - 8,757 cells
   * - Top
     - 16,000 cells
     - 20,072 cells
   * - All levels
     - 96,000 cells
     - 55,100 cells

Placement adds taps, port buffers, repair and hold cells, so the placed bank holds about 13,700 cells.
The locked cell limits (40,000 for the bank and 32,000 for the top) are upper bounds on the synthesized netlist and stand.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``clk``
     - ``clk``
     - 1.071 ns in func, 10 ns in shift
     - every register and macro but the register port's ``reg_clk`` side
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - the register port's ``reg_clk`` side

The 933 MHz clock is one eighth of the 7,467 MT/s LPDDR5X rate that the cluster tracks in its efficiency bin.
The clock enters at the southwest corner of the top, where the core's clock spine ends.
A buffered trunk carries it to the middle of the top's logic band, and a balanced tree reaches the four bank clock pins (at the middle of each bank's south edge), the top's registers and the macros' clock pins, which hang on the register tree.
Insertion delay is at most 595 ps and skew at most 100 ps, both measured flat from the ``clk`` port to every register and macro pin.
About 300 ps of the insertion delay is given to the top and 250 ps to each bank.
The tree is built to a 75 ps transition at the slow corner, although the first revision's limit is 100 ps, because the late change tightens the limit to 75 ps and allows only in-place resizing of clock buffers.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF
   * - Uncertainty
     - setup 35 ps, hold 5 ps (10 ps in the second revision)
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the macros, which have a typical view only
   * - Load and store ports
     - input 430 ps, output 480 ps
   * - Fill and evict ports
     - input 590 ps, output 530 ps
   * - Register port and scan ports
     - 4 ns on ``reg_clk`` (scan on ``clk`` in shift)
   * - Maximum transition
     - 100 ps (75 ps in the second revision)
   * - SLVT cells
     - at most 25% of the cells of each level
   * - Hold buffers
     - under 10% of the cell area
   * - Load-to-use latency
     - at most 6 cycles from acceptance
   * - Throughput
     - at least 1.9 loads a cycle on the line-streaming workload with one store every four cycles

The line-streaming workload reads consecutive 16-byte chunks of consecutive lines, two a cycle, whether both ports share one stream or each port has its own, and offers a 16-byte store in every fourth cycle, to the streamed lines or to others, in any way.
The stores must be taken at that rate.

Port budgets count from the mean clock arrival at the registers.
The budgets at the bank boundary are derived in :doc:`floorplan`.

Resets
------

Each clock has its own active-low reset, ``rst_n`` and ``reg_rst_n``, taken in through a two-flop synchronizer and used synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
Their effects and minimum lengths are in :doc:`interface` (Resets).
A ``clk`` reset is followed by a 256-cycle initialization of the tags and the replacement and dirty bits, so the ports are ready about 260 cycles (280 ns) after ``rst_n`` rises.

Test
----

The design is fully scanned, with two modes, func and shift.
In shift, ``scan_en`` is high and both clocks run at 10 ns.
Every flip-flop becomes an SDFHx1 scan flip-flop after synthesis, and the chains are stitched by placement, apart for each clock.
Clock gates take ``scan_en`` on their test enable, and the macros' chip enables are held off while ``scan_en`` is high.

Power
-----

Static IR drop is at most 3% of the supply on each rail in all, shared as 1% inside a bank (from the bank's M6 supply pins) and 2% at the top (from the chip grid above M7 to the bank pins and the top's cells), since the drops of the two levels add.
Each active 256x128 macro is counted at 1.4 mW and the 256x32 at 0.5 mW.
A bank has M1 and M2 rails with M5 and M6 straps, which also cross its macros.
The top adds M7 straps, which also cross the banks.

RTL freeze
----------

The RTL of both levels is frozen at commit 6974bc8, after the first full pass signed off both levels.
A later RTL change must name the report line, review item or failing test that calls for it, and is recorded with it among the run records (RTL freeze).
One such change has been made, the bound on a store's tag lookup under a stream of fills (review item M-2, commit a63d5df).

Second revision
---------------

Each stepping of the core gets a revision of its own.
The first stepping tapes out with the first revision, which is the design as frozen.
The second stepping adopts two tighter targets, because characterization of the previous core's first stepping showed min-delay fails and slow-edge aging at the low-voltage bin.
The hold uncertainty of both clocks rises to 10 ps, and the maximum transition falls to 75 ps on the clock paths as well as on the data paths (Timing targets).
All other targets stay as they are.

The second revision is an ECO on the routed databases of the first, made level by level.
The bank is done first, and the top then reads the second revision's bank views.
The first revision's RTL, constraints and layout scripts are left as they are, so that make still builds its databases.
The late change needs no RTL or test change, and the ECO has no patch.

The ECO may:

- resize cells, and size a clock buffer up in place where its net is over the transition limit
- add data-path cells, such as hold and slew buffers
- move at most 3% of the instances of a level
- reroute the nets of the cells that it adds, resizes or moves

It keeps:

- the clock tree's structure: every cell that drives a clock net keeps its place and its sinks, and no clock net gets a buffer
- the macros, the ports, the pins and their order, and the outlines, and the abstract written from the ECO's database must equal the first revision's
- the logic, and the result must be equivalent to the first revision's final netlist

The result must meet setup at SS, and hold at SS and FF with the new uncertainty, with no pin over 75 ps at either corner, on parasitics extracted afresh.
A round that misses is followed by another, which starts from the last round's database and parasitics, up to six rounds.
The cells that the ECO adds count against the hold-cell limit together with the hold cells.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Place
   * - ECO round and its check
     - ``eco/eco.tcl`` (the round), ``eco/check.tcl`` (timing and slew on fresh parasitics), ``eco/load.tcl``, and the make rules in ``eco/eco.mk`` (``make eco-LEVEL``, ``make views-eco-LEVEL``)
   * - Constraints
     - ``eco/constraints/l1d_bank.sdc`` and ``eco/constraints/l1d_cache.sdc``, which read the first revision's constraints and add the late change
   * - Sign-off configurations
     - ``signoff/l1d_bank_eco.toml`` and ``signoff/l1d_cache_eco.toml``, with the same locked limits, the ECO's constraints in both modes, and a ``[frozen]`` table that holds the ports, pins, pin order, outline, clock tree and logic to the first revision's final layout
   * - Own checks
     - ``make own-checks-eco``: flat timing, flat insertion and skew, clock-pin slew at SS and FF, SLVT share, hold cells with the cells that the ECO added, moved instances, and scan shift. ``make check-selftest-eco`` plants faults for the checks that only the second revision has.
   * - Results
     - ``build/eco/LEVEL``, and sign-off in ``build/signoff/LEVEL_eco``

``make signoff`` builds and signs off every level of both revisions, runs the own checks of both and writes the hand-off views of each revision.
``make release`` then runs the release bars at every level of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 16 20 26 38

   * - Stepping
     - Revision
     - Hand-off folder
     - Written by
   * - first
     - first (rev1)
     - ``build/handoff/rev1``
     - ``make handoff-rev1``
   * - second
     - second (rev2)
     - ``build/handoff/rev2``
     - ``make handoff-rev2``, once the second revision's sign-off has run

The contents of each folder are listed in :doc:`integration` (Hand-off views).

Third revision
--------------

Neither released revision has spare cells, so a later fix to either could not be made in metal alone.
The third revision adds a revision register and spare cells, so that any later respin of it can be metal-only.
It is a functional ECO on the routed databases of the second revision, made level by level.
The first and second revisions stay exactly as released, so make still rebuilds their databases and they keep their sign-off figures.

Register address 12, reserved until now, becomes ``REVISION`` and reads 3 (:doc:`interface`, Register port).
The new case lies in the read multiplexer of the register file on the ``clk`` side (``acc_rdata``), before the read-data register ``u_reg_port.clk_rdata`` from which the qualified crossing starts, and nothing is added between the crossing's registers.
Each of the four bits is driven by its own tie cell behind the ``l1d_tie`` wrapper, ``u_registers.g_revision[N].u_tie.g_cell.u_cell`` for bit N in the RTL and ``rev3_u_registers.g_revision_N_.u_tie.g_cell.u_cell`` in the layout.
The tie cells are held dont_touch beside the register file, each with a tie cell of the other polarity beside it (``rev3_revisionN_tiehi`` or ``rev3_revisionN_tielo``), so a later respin can change the value by moving one connection per bit.

The RTL in ``rtl/`` is not changed.
The RTL change and the bench's expected value stand as patches in ``eco/rev3/``, which ``make rev3-src`` applies to a copy of the sources in ``build/rev3/src``.
The testbench and the reference model serve every revision, and the bench's patch changes only the value that it expects at address 12.
The patched RTL is synthesized, with the first revision's script and settings, to give the netlist that the third revision is proved equal to.
The changed registers are found by simulating both synthesized netlists, from the unchanged and the changed RTL, with the same random values on every register output, port and revision tie cell (``eco/rev3_cone.py``).
They are the four read-data registers ``u_reg_port.clk_rdata[3:0]``, and their fan-in cones hold 94 gates.
These gates are taken from the changed netlist into the top's database, with their names prefixed ``rev3_``, and placed on free sites beside the register file (``eco/rev3.tcl``).
A cone reads each net of the second revision through a buffer of its own beside the net's driver, so that the net keeps its load and slew.
The new nets alone are then repaired for slew, with every cell and net of the second revision held.
Gates of the old cones that are left without loads stay in place, their inputs tied low, and count as spares.

Spare cells
~~~~~~~~~~~

Spare groups are placed on free sites of each level on a triangular grid whose points lie at most 23 um from any place, so that every register and port buffer is within 25 um of a group.
A grid point with no register or port buffer within 25 um gets no group, and a register still over 21 um from every point gets a group of its own.
Two extra groups each are placed in the register-port region and in the area of the register file.
The cells of a group are named ``spare_gNNN_`` followed by the cell's role (``inv0``, ``nand1``, ``dff0``, ``tielo`` and so on).

.. list-table:: Contents of a spare group
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Serves
   * - ``INVx2``
     - 2
     - any load within reach
   * - ``NAND2x2``
     - 2
     - any load within reach
   * - ``NOR2x2``
     - 2
     - any load within reach
   * - ``XOR2x2``
     - 1
     - any load within reach
   * - ``BUFx2``
     - 2
     - any load within reach
   * - ``AOI22x1``
     - 1
     - loads beside the group
   * - ``OAI22x1``
     - 1
     - loads beside the group
   * - ``SDFHx1``
     - 1
     - a register, with its clock pin tied

Every input of a group is tied through the group's own tie cells, and every output is left open.
The gates are of drive 2, because a metal-only change can neither resize a driver nor add a buffer, and a drive-1 gate with 30 um of new wire reads 85 to 93 ps at SS, over the 75 ps limit.
AOI22 and OAI22 exist only at drive 1 in ASAP7, so they serve only loads beside their group.
The spare flip-flop is a scan flip-flop whose clock pin is tied, so it is no sink of the clock tree.
A fix that uses it connects its clock to a leaf net, lists it as an exception in that revision's clock-tree freeze with the reason, and stitches it into a scan chain in metal.
The spare gates are held dont_touch, and the spare flip-flops are not, because a dont_touch flip-flop stops the tree builder.
The scan, hold-cell and structure checks name spare cells as spares.
The spare cells take under 2% of the standard-cell area of each level.

What stays frozen
~~~~~~~~~~~~~~~~~

- No cell of the second revision is moved, removed or resized.
- The clock tree is untouched.
- A gate that the new cones leave without loads stays in place with its inputs tied, and counts as a spare.
- The bank's third revision differs from its second only by spare cells.
- The ports, pins, pin order and outlines are those of the second revision.

Each level has its own sign-off configuration, which includes the same locked limits and reads the second revision's constraints.
Its ``[frozen]`` table holds the ports, pins, pin order, outline, clock tree and the placement of every cell of the second revision's final database, and at the bank also the logic, with the spare cells excepted by name and reason.
Flat timing of the third revision reads the third-revision netlists and extracted parasitics of both levels, not the bank's timing views, which leave out the paths inside the bank.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Setup
     - 0 ps or better at SS
   * - Hold
     - 0 ps or better at SS and FF, with a hold uncertainty of 10 ps
   * - Maximum transition
     - no pin over 75 ps at SS or FF, in func and in shift
   * - Sign-off
     - SIGNOFF PASS at the bank and at the top
   * - Clock insertion delay and skew, measured flat
     - at most 595 ps and 100 ps
   * - Slew at clock pins
     - at most 75 ps
   * - Moved instances
     - at most 3% of each level
   * - Cells added by the ECOs, spare cells included, with the hold cells
     - under 10% of the cell area of each level
   * - Spare cells
     - under 2% of the standard-cell area of each level

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Place
   * - RTL and bench changes
     - ``eco/rev3/rtl.patch`` (``rtl/l1d_tie.sv``, the new case in ``rtl/l1d_registers.sv``, and the wrapper in the file lists) and ``eco/rev3/bench.patch`` (the value expected at address 12)
   * - Design descriptions
     - ``eco/rev3/l1d_cache.json`` and ``eco/rev3/l1d_bank.json``, which name the files of the patched copy
   * - Sign-off configurations
     - ``signoff/l1d_bank_rev3.toml`` and ``signoff/l1d_cache_rev3.toml``
   * - Spare-group check
     - ``scripts/spare_groups.py``
   * - Own checks
     - ``make own-checks-rev3``

``make signoff`` also builds the third revision and signs off both of its levels.

Fourth revision
---------------

The fourth revision is a respin of the third revision's top in metal alone, made with its spare groups.
Bit 1 of ``CONTROL`` becomes ``COUNT_FREEZE``, which holds the ten event counters so that software can read them as one sample (:doc:`interface`, Freezing the counters), and ``REVISION`` reads 4.
The first three revisions stay exactly as released, and in them bit 1 of ``CONTROL`` reads 0 and ignores writes.
The fourth revision's bank is the third revision's bank as released, with its GDS, views and sign-off.

The RTL change and the bench's revision constant stand as patches in ``eco/rev4/``, which ``make rev4-src`` applies after the third revision's to a copy of the sources in ``build/rev4/src``.
The copy has a folder of its own, because the top's levels check compares the top's RTL with the files that the bank's run recorded.
In the RTL, ``COUNT_FREEZE`` is a register of the register file, cleared by the ``clk`` side's reset and loaded from bit 1 by every write to ``CONTROL``, and an event register takes no strobe while it is set.
The patched RTL is synthesized, with the first revision's script and settings, to give the netlist that the fourth revision is proved equal to.

ECO in metal
~~~~~~~~~~~~

The ECO stage (``eco/rev4.tcl``) starts from the third revision's final top database and changes connections and wires only.
Every cell, filler, tap and tie keeps its master, orientation and place, and the stage stops if the list of cells differs at its end.
It connects spare cells in these groups of connections.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Function
     - Connections
   * - Freeze register
     - The spare flip-flop of group 55, the group nearest to ``LB_ENABLE``'s register, takes that register's clock leaf net, scan enable and scan input, and ``LB_ENABLE``'s register takes its output as scan input, so it joins the chain just ahead of it. Its QN drives only that scan input and one spare buffer of its own group, which carries the other loads.
   * - Next state
     - A NOR2 decodes a write to ``CONTROL`` from the read multiplexer's address-pair decode and the register file's write decode, a NAND2 adds the reset, and an OAI22 with an inverter chooses between bit 1 of the write data and the held value. A NOR2 with a reset net gives D.
   * - Counter stop
     - ``COUNT_FREEZE`` runs through spare buffers of groups 55, 2, 33, 12, 40 and 13 to group 43, with a branch from group 12 to group 39. Each stretch between groups ends on buffers alone. Each group that serves event registers combines it, behind a buffer of its own, with the nearest reset net that can take a load and arrives early, into a net high in reset or while frozen (stop) and its inverse (run).
   * - Event registers
     - Eight of the eleven event register bits have a reset gate of their own, whose reset input moves to the stop or run net of a nearby group after its polarity. The reset gates of ``LOAD0_COUNT``, ``LOAD1_COUNT`` and ``DISCARD_COUNT`` are shared with other logic, so those three event registers have their D gated instead, by a NAND2 with the run net and an inverter.
   * - Read multiplexer
     - An OAI22 with two inverting inputs, in group 53 beside the read-data register, adds ``COUNT_FREEZE`` for address 0 to bit 1 of the read data ahead of ``u_reg_port.clk_rdata[1]``.
   * - Revision
     - Bits 0 and 1 of ``REVISION`` move to their low twins, and bit 2 to its high twin.

Each new net is held to a load limit before routing: pins and wire together at 0.174 fF/um, with the wire taken as the rectilinear spanning tree of the pins.
The limit is the load at which the driver's output transition reaches 75 ps at SS with a 75 ps input slew, from the SS Liberty.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Driver
     - Load limit at SS
   * - ``INVx2``
     - 8.53 fF
   * - ``BUFx2``
     - 9.76 fF
   * - ``NOR2x2``
     - 7.98 fF
   * - ``NAND2x2``
     - 7.51 fF
   * - ``XOR2x2``
     - 9.44 fF
   * - ``OAI22x1``
     - 3.20 fF
   * - ``AOI22x1``
     - 3.43 fF
   * - ``SDFHx1`` (QN)
     - 4.08 fF

The stage stops on a net over its limit before routing, and ``make check-selftest-rev4-loads`` plants such a net (the freeze register's QN also driving a buffer at the far end of the register file) and expects the stop.
The changed nets are then routed incrementally, with every other net held, and by detailed routing, and the stage's check on parasitics extracted afresh must find setup, hold and transition met at SS and FF.
The stage lists the spare cells that it used (``build/rev4/l1d_cache/reports/spares_used.txt``), and ``scripts/mask_layers.py`` compares the wiring of the third and fourth revisions' DEFs, layer by layer.

Targets
~~~~~~~

The targets are those of the third revision (Third revision, Targets), with these for the metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Cells
     - none added, removed, resized or moved, and fill and taps unchanged (the ``placement`` and ``base_layers`` freeze)
   * - Clock tree
     - unchanged but for the freeze register, which becomes a sink of a leaf net
   * - Scan
     - the freeze register on a chain, and every chain shifts
   * - Spare cells
     - every unused spare cell with each input on its group's tie nets and its output open; the used cells equal the stage's list
   * - Changed masks and nets
     - stated, not bound

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Place
   * - RTL and bench changes
     - ``eco/rev4/rtl.patch`` and ``eco/rev4/bench.patch``
   * - Design description
     - ``eco/rev4/l1d_cache.json``
   * - ECO stage
     - ``eco/rev4.tcl``, rules in ``eco/rev4.mk``
   * - Sign-off configuration
     - ``signoff/l1d_cache_rev4.toml``
   * - Own checks
     - ``make own-checks-rev4``

``make signoff`` also builds the fourth revision and signs off its top.

The 1,066 MHz grade
-------------------

The 1,066 MHz grade serves the cluster's performance bin, which tracks LPDDR5X at 8,533 MT/s.
Its clock is the eighth of that rate, 0.9375 ns, rounded down to 0.937 ns as 1.071 ns was.
It is the fourth revision's function laid out again from RTL, with a full mask set, in the released outlines and with the released pins, so that it takes the same place in the floorplan of the SoC.
The 933 MHz grade's four revisions stay as released.

``REVISION`` numbers layouts in one sequence for both grades, so the grade reads 5.
That is its only change of function, a patch in ``g1066/rtl.patch`` that applies after the fourth revision's, with ``g1066/bench.patch`` setting the value that the bench expects.
``make g1066-src`` writes the patched copy of the sources to ``build/g1066/src``.
The bench runs every test of the grade with ``+period_ns=0.937``, so that the activity behind its power and IR-drop figures has the grade's time base.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Target
   * - Clock
     - ``clk`` 0.937 ns in functional mode and 10 ns in shift mode, ``reg_clk`` 10 ns
   * - Uncertainty
     - setup 35 ps, hold 10 ps, on every clock and in both modes
   * - Setup and hold
     - 0 ps or better, setup at SS and hold at SS and FF, with 5% on-chip variation, at each level and flat across the levels
   * - Port budgets
     - the first grade's: loads and stores 430 ps in and 480 ps out, fill and evict 590 ps in and 530 ps out, register port 4 ns, scan ports 4 ns in shift
   * - Maximum transition
     - 75 ps at every pin, data and clock, in every mode and corner, and clock-pin slew at most 75 ps at SS and FF measured flat
   * - Clock tree
     - insertion at most 595 ps and skew within 100 ps, measured flat
   * - SLVT cells
     - at most 25% of the cells of each level, held under 20% in the implementation
   * - Hold and spare cells
     - under 10% of the cell area of each level, spare cells under 2%
   * - Static IR drop
     - 1% in a bank and 2% at the top, with the macros at 1.61 mW per active 256x128 and 0.58 mW per 256x32
   * - Standard-cell area
     - within 10% of the fourth revision's, 2,377 um2 in the bank and 6,021 um2 at the top, as a budget
   * - Outlines and pins
     - the released ones, 103.788 x 145.260 um and 534.6 x 267.3 um, pins unchanged
   * - Load rate and load-to-use latency
     - at least 1.9 loads a cycle and at most 6 cycles, as in the first grade

The grade sits where the first grade sits, and the wire across the core to its neighbours keeps its delay, so the port budgets stay those of the statement of work.
The block's own share of each port path therefore shrinks by the whole 134 ps between the two periods.
The register and scan ports keep 4 ns on their 100 MHz clocks.
The macros' power is the first grade's scaled by frequency: 1.4 mW x 1.071/0.937 = 1.600 mW and 0.5 mW x 1.071/0.937 = 0.572 mW, rounded up to 1.61 mW and 0.58 mW.
The area budget counts the spare cells, and 10% more cell area raises a bank's utilization by under two points, since the macros fill most of its core.
Every cycle-level figure of the first grade holds, because the RTL is the fourth revision's but for ``REVISION``.

Bank boundary
~~~~~~~~~~~~~

The top's share of each path across the bank's edge is the first grade's share of its 1,036 ps (the period less setup uncertainty), applied to the grade's 902 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Bank ports
     - First grade
     - Grade's input or output delay
     - Left to the bank
   * - inputs but ``rd_way_en``
     - 600 ps
     - 522 ps
     - 380 ps to the input register
   * - ``rd_way_en``
     - 576 ps
     - 501 ps
     - 346 ps to the macro pins, after their 55 ps setup
   * - outputs
     - 800 ps
     - 697 ps
     - 205 ps from the clock

Implementation
~~~~~~~~~~~~~~

The grade uses the first grade's floorplan, power-grid and clock-trunk scripts, and its own settings stand apart, by stage, in ``g1066/flow/``.
Its pins take the first grade's layers and shapes, from the lists that ``make released-pins`` writes from the first grade's routed DEFs (``scripts/released_pins.py``, ``g1066/flow/released_pins.tcl``).
LVT is its primary threshold voltage, that of its flip-flops, its clock buffers and the ties that the flow adds, and synthesis and repair use LVT and RVT.
SLVT is used only where setup needs it: it serves the repair ahead of placement, is taken back to LVT before the clock tree, and comes back only in the setup repair after the tree, which hold repair follows again, and in the ECO stage.
The stage-1 registers of the load pipeline that capture the load ports' compares, and the fill control's register that captures the fill address compare, take their clock through two buffers beside each after the tree, so that the paths into them gain the time that the paths out of them have to spare; being on the ports' paths, they must stay within 5% of the period of the mean clock arrival at sign-off.
Spare groups of the third revision's composition, drive and reach are placed before detailed placement, with gates held dont_touch and flip-flops with their clocks tied, and each ``REVISION`` bit keeps its own tie cell with a twin of the other polarity beside it.
Two stages then change the routed level in place, each checking setup, hold and transition again on parasitics extracted afresh: the ECO stage (``g1066/flow/eco.tcl``) mends the last setup and transition misses with faster cells of the same footprint, takes the clock buffers that serve a single failing endpoint slower, and keeps each later-clocked register within 4.8% of the period of the mean arrival, and leakage recovery (``g1066/flow/leakage.tcl``) takes cells with over 60 ps of setup slack to a higher threshold voltage of the same footprint.
Neither moves a cell or changes a wire, and the final report and GDS are written from the result.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Place
   * - RTL and bench changes
     - ``g1066/rtl.patch`` and ``g1066/bench.patch``
   * - Design descriptions
     - ``g1066/l1d_bank.json`` and ``g1066/l1d_cache.json``
   * - Constraints
     - ``g1066/constraints/``
   * - Flow settings, ECO and leakage stages
     - ``g1066/flow/``, rules in ``g1066/g1066.mk``
   * - Sign-off configurations
     - ``signoff/l1d_bank_1066.toml`` and ``signoff/l1d_cache_1066.toml``
   * - Own checks
     - ``make own-checks-g1066``

``make signoff`` builds the grade beside the first grade's four revisions and signs off its two levels.
