Floorplan
=========

The cache is laid out at two levels.
The bank partition ``l1d_bank`` is hardened once and placed four times in the top level ``l1d_cache``, which sees it through its abstract and its timing views.
Both outlines are derived below from the trial synthesis and the first placement, and the scripts in the layout flow compute them the same way from the netlist they are given.
Figures are marked with the run that produced them.

.. list-table:: Runs behind the figures
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What it is
   * - T1
     - trial synthesis of both levels at the slow corner from the first complete RTL, with ``LB_ENTRIES`` at 16
   * - P1
     - floorplan, scan and placement of the bank from T1, then of the top with the bank's views
   * - B5
     - clock tree, routing, views and sign-off of the bank, from the RTL of P1 (record in ``runs/``)
   * - C1
     - trial of the top's clock tree, routing and GDS merge on a copy of its placement, with B5's views (record in ``runs/``)
   * - C2
     - the top with upright RAMs and placement regions, routed (record in ``runs/``)
   * - C3
     - the top with the band raised over the RAMs, routed and timed by sign-off (record in ``runs/``)
   * - C5
     - the top's final floorplan and scripts, with the fill buffer's clock gate tapped early and the evict drivers sized, timed and checked by sign-off (record in ``runs/``)
   * - C6
     - C5's floorplan and scripts rebuilt from synthesis on the frozen RTL, whole sign-off passes (record in ``runs/``)
   * - S2
     - ``make signoff`` of both levels, repeated in the build of a clean checkout: the layouts of B7 and C6, signed off at both levels with the project's own checks (record in ``runs/``)

Bank partition
--------------

Outline
~~~~~~~

The bank is a rectangle 1.4 times as tall as it is wide, with a core that fills the outline.
Utilization is the area of standard cells, taps and macros over the core area, and the target is 52% after placement.
Taps, port buffers, the ``scan_en`` tree and placement repair add to the synthesized cells, so the outline is sized from the netlist grown by the allowance that P1 measured.

.. list-table:: Bank outline
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Value
     - Run
   * - Footprints of the netlist's 8,753 standard cells (2,920 flip-flops)
     - 1,498.9 um2
     - T1
   * - Added by scan replacement (``SDFHx1`` over ``DFFHQNx1``)
     - 212.9 um2
     - T1
   * - Growth from the netlist to detailed placement
     - 1.30
     - P1
   * - Four ``fakeram_256x128`` of 16.72 x 84.0 um
     - 5,617.9 um2
     -
   * - Placed area, (1,498.9 + 212.9) x 1.30 + 5,617.9
     - 7,843.2 um2
     -
   * - Core area at 52%
     - 15,083 um2
     -
   * - Outline, on whole sites and rows
     - 103.788 x 145.260 um
     - P1
   * - Utilization after detailed placement, as the floorplan check counts it
     - 51.9%
     - P1

The growth of 1.30 is the placed cells and taps (2,228 um2) over the synthesized cells after scan replacement (1,712 um2).
Placement repair makes up two thirds of it, and taps and port buffers most of the rest.
The floorplan check accepts 1.5 points either side of 52%, because repair moves the cell area by about 5% from one netlist to the next and the cells are a quarter of the placed area.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The four data macros stand upright in one row along the north edge, way 0 at the west.
Two macros stacked would be 168 um, taller than the bank, and only two pin edges can face one channel, so the ways form two mirrored pairs.
Ways 0 and 2 are mirrored (``MY``), which brings their pins, on the macro's west edge, to the east, and each pair's pins face its own channel.
The pairs stand back to back in the middle, and the outer macros are flush with the core edges, because rows beside a macro that are narrower than the tap distance would get no taps.

Each channel takes half of what the macros leave of the width, (103.788 - 4 x 16.72) / 2 = 18.45 um, and holds that pair's way select and address multiplexing.
The flow stops if a channel falls below 15 um.
Rows are cut 2 um around every macro, which leaves 14.45 um of rows in each channel.
The macro row's top edge lies 12 nm below the core edge, where the macro placer puts the pins on their tracks, and the row ends 61.25 um above the south edge.
The line-buffer slice, the store merge and the port registers fill the 61 um between the macros and the pins.

Pins and layers
~~~~~~~~~~~~~~~

All 715 signal pins lie on the south edge, on M5, facing the top's band.
The clock pin is fixed at the middle of that edge, and the pin placer orders the others by the placement.
Signals are routed on M2 to M6, the clock from M4 up.

Clock tree
~~~~~~~~~~

The tree is built from the clock pin after placement.
Its sinks are the 2,920 flip-flops, the 16 clock gates of the line-buffer slice and the clock pins of the four RAMs.
It is balanced with no skew on purpose, so that the port registers stay at the mean arrival from which the boundary budgets count.
Clock wires are estimated on M5, whose resistance of 19 ohm/um is under half the platform's figure for clock nets.
The tree aims at edges of 75 ps at SS on every pin of its nets, and its leaves at about 58 ps at the registers.

The RAM clock pins lie at the north ends of the macros, 45 to 87 um from the nearest leaf of a tree built for the registers alone.
Hung on such leaves after the tree, they saw 325 ps edges and arrived 180 ps late.
They therefore stay on the clock while the tree is built, and the tree builder gives each RAM a leaf of its own, balanced with the registers.

Once the tree stands, the constraints are read again, so that the port delays count from its mean arrival, and setup and hold are repaired at the slow and the fast corner.
Hold is repaired to a margin of 15 ps, because flat timing reads hold a few picoseconds worse inside a block and the second revision adds 5 ps of hold uncertainty.
The port buffers are held from then on, and an input that repair has stripped of its buffer gets one again.

.. list-table:: Clock tree of the routed bank (B5, the layout that B7 and S2 signed off, extracted)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Mean arrival at the registers
     - 183 ps
     - 127 ps
     - 97 ps
   * - Arrival at the registers
     - 171 to 195 ps
     -
     - 89 to 105 ps
   * - Arrival at the RAMs
     - 176 to 191 ps
     -
     - 101 to 111 ps
   * - Port registers from the mean, at most
     - 13.0 ps
     - 10.0 ps
     - 8.3 ps
   * - Worst edge on the clock nets
     - 59.7 ps
     - 51.0 ps
     - 47.8 ps

Hold repair added 1,047 cells of 80.3 um2, 3.5% of the cell area.
The RAM arrivals rest on their typical-only views and are estimates.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - straps, also over the macros, joined to their M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - straps, the bank's supply pins

The static drop inside the bank is limited to 1%.
Sign-off reads 0.55% with the workload's activity (B7, and the same in S2).
It rests on the macros' stated power, so it is an estimate.

The rails at the south and north edges, and the stacked vias that join them to the M5 straps, reach 23 nm past the outline.
The abstract's blockages are cut back to the outline, or they would cover every pin on the edge.
The flow first checks that no such shape on a pin's layer lies within a track of a pin.

Routing
~~~~~~~

Global routing leaves no edge over its capacity (B5).
Four edges exceed the capacity adjusted for detailed routing by one track each, and the busiest layer, M3, is 32% used.
Detailed routing ends with no violation, and 173 mm of signal wire.
Every row is filled after routing, the taps kept.
The database and the DEF are written before extraction.
The GDS is streamed from the DEF with the platform's layer map, with the cells as instances, and the RAMs, which have no layout in the kit, stay black boxes.

The top sees the bank through its abstract and three timing views.
The abstract blocks M1 to M6 over the whole outline, so that only M7 crosses the bank, and carries the 715 signal pins on M5 and the M6 supply straps as pins.
Each timing view, slow, typical and fast, is written in a session of its own, with the corner's libraries alone, from the constraints without driving cells and from extracted parasitics.

Boundary budgets
~~~~~~~~~~~~~~~~

Every path across the bank's edge starts at a register.
All inputs but ``rd_way_en`` are registered at the bank's edge, and all outputs come from bank registers.
The budgets share the 1,071 ps cycle, less 35 ps of setup uncertainty, between the top and the bank.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Bank ports
     - Top's share
     - Constraint at the bank
     - Left to the bank
   * - inputs but ``rd_way_en``
     - 600 ps from a top register
     - input delay 600 ps
     - 436 ps to the input register
   * - ``rd_way_en``
     - 420 ps from a top register, and 156 ps held for OCV and top-to-bank skew
     - input delay 576 ps
     - 405 ps to the macro pins, after their 55 ps setup
   * - outputs
     - 800 ps after the pin
     - output delay 800 ps
     - 236 ps from the clock
   * - ``scan_in``, ``scan_out`` in shift
     - 4 ns
     - 4 ns in and out
     - the rest of the 10 ns cycle

The macros' setup of 50 ps is derated by 10%, as their timing is typical only.

Top level
---------

Outline
~~~~~~~

The top is a rectangle twice as wide as it is tall.
The four banks stand in a row along the north edge, bank 0 at the west edge, and the top's logic lies in a band along the south edge.
The band is set by the upright RAMs and the wiring that passes over them, and the aspect ratio then sets the width.
The row of banks is narrower than that width, and the rest of it is a column east of bank 3, which holds the fill and evict ports.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Value
     - Run
   * - Bank, from its abstract
     - 103.788 x 145.260 um
     - P1
   * - Channels between banks
     - 12 um at most, 11.988 um as placed
     - P1
   * - Row of banks, 4 x 103.788 + 3 x 12
     - 451.152 um
     -
   * - Band, 84.0 (RAM) + 2 (keep-out) + 36 (wiring over the RAMs)
     - 122.0 um
     - C3
   * - Height, 145.26 + 122.0 on whole rows
     - 267.300 um
     - C3
   * - Width, twice the height on whole sites
     - 534.600 um
     - C3
   * - East column, beyond bank 3
     - 83.4 um
     - C3

The channels between banks take the full 12 um, and a bank that the macro placer moves onto the routing grid is stepped back by one M5 track, so that no channel exceeds 12 um.

Band height
~~~~~~~~~~~

A RAM blocks M1 to M4, so over it only M6 runs east and west.
The heaviest east-west cut, between banks 1 and 2, carries about 1,400 wires (512 lane bits, 256 fill and 256 evict bits of banks 0 and 1, the store data, and about 230 address and control lines).
It lies east of all three RAMs and has the whole band.
At the shares of the horizontal tracks that routing can use, listed below, the band gives 22.9 wires per micrometre, so the cut needs 61 um, which the band exceeds by a factor of two.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Layer
     - Pitch (um)
     - Share used
     - Wires per um of band
   * - M2
     - 0.036
     - 20%
     - 5.6, as M2 serves the cells' pins
   * - M4
     - 0.048
     - 50%
     - 10.4
   * - M6
     - 0.064
     - 50%, less 12% of straps
     - 6.9

Over the RAMs the cut west of the store and load logic carries the two ports' lanes into the rotator, the store port and the load addresses, about 780 wires.
M6 over the 84 um of a RAM carries 577 of them, and the rest and the wiring of the line-buffer match, which lies at the RAMs' address pins, run in the band above the RAMs.
The first routed layout (C2) left 24 um there, and global routing overflowed horizontally just above the tag copies, at 25 to 40% over the capacity of the worst cells.
The band above the RAMs was therefore raised by half, to 36 um.

RAMs
~~~~

The two tag copies and the 256x32 stand upright (``R0``) on the south edge of the band, west of the middle, where the load ports and the tag compare are.
Their pins are on M4 along the west edge, with the address, enable and clock pins at the north end, the nearest to the load pins.
Each RAM has a channel of 20 um to the west of it, which holds its pins' wiring and 16 um of rows, enough for the taps.
From the west they are tag copy 0 at 20.0 um, tag copy 1 at 56.72 um and the 256x32 at 93.44 um, and they end at 101.8 um.
The cut between banks 1 and 2 lies at 225.56 um, and the cut between banks 0 and 1, at 109.79 um, also passes east of them.
The M5 straps run on over the RAMs and join their M4 supply stripes.

Placement regions
~~~~~~~~~~~~~~~~~

Global placement is steered by regions, each holding registers found by name and, where given, the gates between them and their pins.
The regions are taken off after global placement, so that repair buffers, which join no region, are not pushed out of them by the legalizer.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Contents
     - Place
   * - east ports
     - registers of the fill port, the evict buffer and its address, valid and show registers, the fill's set register for the line-buffer compare, and every gate from them to the evict outputs
     - the 60 um at the east edge, up to the banks
   * - register port
     - the register port and its reset synchronizer
     - 18 x 18 um at the southwest corner
   * - fill chunk b
     - the 128 bits of the fill buffer for bank b
     - 30 um wide, centred 46% of the way from the east edge to bank b's pins

The fill data has 1,071 - 590 - 35 = 446 ps from the port to the buffer, and the buffer then has about 530 ps to the bank's input register (the bank's input budget of 600 ps less the register's clock-to-output time).
A chunk is therefore placed 446 / (446 + 530) = 46% of the way from the pins to its bank.
The evict outputs have 530 ps of output delay, which leaves 506 ps from the register to the pin, so the evict registers and the gates that show the buffer stand at the pins.

A region for the line-buffer match of cycle 0, with the gates of its fan-in, made the placed WNS worse in the placement trials of C2, because the match then spread over the region away from the tag address pins, and it was left out.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Edge
     - Place (height above the south edge)
   * - ``clk``, ``reg_clk``, resets, register port, scan
     - west
     - 2 to 17 um
   * - ``ld0_``, ``ld1_``, ``st_``
     - west
     - 17 to 120 um
   * - ``fill_``, ``evict_``
     - east
     - 0 to 265.3 um

The pin script gives each group a range of its edge, and the pin placer orders the pins within it by the placement, on M4 and M6.
On the west edge the ranges run from 2 um above the south edge to 2 um below the banks, and the corner group takes the lowest 15 um.
The script would start them above a RAM on that edge, but tag copy 0 stands 20 um in.
On the east edge the range runs from the south edge to 2 um below the lowest bank that reaches that edge.
No bank does, because the east column lies beyond bank 3, so the range is the whole east edge but the last 2 um.

In the signed-off layout (S2) 866 of the 1,108 fill and evict pins lie below 120 um, 236 between 120 and 134 um, and the six address bits that the design does not read (``fill_addr[5:0]``) at about 265 um, the north end of the range.
Signals are routed on M2 to M7, and only M7 crosses the banks.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner, far from most registers, so a trunk carries it to the middle of the band first.
The trunk runs east at the height of the clock pin, then north to half the band's height, with buffers (``BUFx12f``) evenly spaced at most 60 um apart and the last one at its end.
From there a tree is built to the four bank clock pins, the top's registers and the three RAMs, balanced with no skew on purpose.
The bank pins are balanced with the insertion that the bank's timing views give, and the tree is built to the same edges and clock wire estimate as the bank's.
The fill buffer's clock gate drives 512 registers in the four chunk regions, so its output gets a tree of its own.
``reg_clk`` gets a tree of its own from its pin.

Insertion is at most 595 ps and skew at most 100 ps, both measured flat from ``clk`` to every register and RAM of both levels.

The gate of the fill buffer takes its clock from an early net of the tree, through three trunk buffers, so that its branch of 150 ps arrives with the rest.
Hung on a leaf, as the builder left it, its 546 registers came 140 ps after the mean at SS (C3).
The registers on port paths then stay within 22 ps of the mean at SS, against 5% of the period.

.. list-table:: Flat clock arrival of the routed top (C5, extracted)
   :header-rows: 1
   :widths: 16 28 24 16 16

   * - Corner
     - Bank registers and RAMs
     - Top registers and RAMs
     - Insertion
     - Skew
   * - SS
     - 442 to 474 ps
     - 416 to 449 ps
     - 474 ps
     - 58.3 ps
   * - FF
     - 263 to 301 ps
     - 258 to 282 ps
     - 301 ps
     - 42.8 ps

The worst edge on any pin of the tree is 68.7 ps at SS and 58.7 ps at FF, and the trunk has six buffers over 315.3 um, to (267.3, 61.0) um (C5).
The final layout (C6, on C5's floorplan and scripts) reads at most 517.7 ps of insertion and 34.1 ps of skew flat at SS with nominal delays, and 62.3 ps at SS and 54.7 ps at FF on the worst clock pin (S2).

Power grid
~~~~~~~~~~

The band has the bank's rails and M5 and M6 straps.
M7 straps of 0.544 um at a pitch of 10.8 um run over the whole top, banks included, and are the top's supply pins.
They join the banks' M6 supply pins with V6 cuts at a pitch of 0.078 um, because cuts closer than that break the spacing rule of the deck.
Sign-off reads a static drop of 0.35% (2.4 mV) at the top with the workload's power (C5, and 0.35% again in S2), inside the top's share of 2%.
Like the bank's, it rests on the macros' stated power and is an estimate.

Routing
~~~~~~~

The top is routed on M2 to M7, and its GDS is merged with the bank's own.
With the RAMs upright every RAM pin has an access point.
The banks' rails and stacked vias that reach past their outlines (Bank partition, Power grid) are obstructions in the top's detailed routing: 81 shapes a bank on M1 to M5, taken from the bank's GDS and placed at all four banks before detailed routing, and kept in the database for the revisions' ECOs.
Without them the router, which sees only the abstract, ended one wire 14 nm from a via stack's M3 landing below bank 0, where M3 needs 18 nm; with them the detailed route moved two nets, and the rest of the first revision's DEF came out unchanged.
The 1,066 MHz grade's top is routed without these obstructions; its GDS has no M1 to M3 gap under 18 nm.
Global routing of C5 leaves 305 edges over the capacity that is adjusted for detailed routing, by one or two tracks each, all horizontal (M4 226, M2 51, M6 28), and the final layout (C6, S2) leaves 305 as well.
They lie just below the banks' pin rows, under banks 1 and 2, and at the address pins of the tag copies.
Detailed routing ends with no violation and 998 mm of global-route wire length.
In C2, with 24 um over the RAMs, 2,480 edges were over, up to 7 tracks.

Scan
----

Every flip-flop is replaced by ``SDFHx1`` after the floorplan, with ``scan_en`` on its test enable, and keeps its instance name.
After the first global placement the chains are stitched by location, in rows of 5 um from the south and in alternating directions.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Chain
     - Ports
     - Flip-flops (P1)
   * - bank
     - ``scan_in``, ``scan_out``
     - 2,920 on ``clk``
   * - top 0 to 3
     - ``scan_in[b]``, ``scan_out[b]``
     - through bank b
   * - top 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 3,551 on ``clk``
   * - top 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 78 on ``reg_clk``

The final layouts hold 15,665 flip-flops on the six chains, 2,920 in each bank and 3,985 in the top, and every chain shifts (S2).

The first stage of a synchronizer is a flip-flop loaded from an asynchronous input or from a register of the other clock.
Its second stage always follows it in the chain, so that no chain ends on a first stage.
``scan_en`` drives its 2,941 pins in the bank, and 3,637 at the top (P1), through a buffer tree of at most 24 loads a buffer, built by halving the sinks by location.

The 1,066 MHz grade
-------------------

The grade is laid out again from RTL by the first grade's floorplan, macro, pin, power-grid, clock-trunk and scan scripts, in the released outlines and with the released pins, so that it takes the first grade's place in the SoC.
Its own settings stand in ``g1066/flow/``, one file for each stage.

Shared with the first grade:

- the outlines (103.788 x 145.260 um and 534.6 x 267.3 um), now given as numbers instead of being sized from the netlist, and checked against the released ones by the floorplan check;
- the macros' places and orientations, the channels and the band;
- every signal pin, its layer, its place and its size: the grade places its pins by the shapes in ``g1066/flow/l1d_bank/pins.txt`` and ``g1066/flow/l1d_cache/pins.txt``, which ``make released-pins`` writes from the first grade's routed DEFs, and its floorplan check holds its layout to them;
- the power grid of both levels;
- the clock trunk of the top and the tree's balance with no skew on purpose, the bank's RAMs on the tree, and the clock-gate tap of the fill buffer;
- the placement regions of the top and the scan chains.

Different in the grade:

- LVT is the primary threshold voltage: the flip-flops and the clock trees are LVT, where the first grade's were mostly RVT. The bank's tree has 4 levels, and a register's clock comes about 140 ps after the bank's clock pin at SS, against 274 ps for a tree of RVT buffers (G2, runs/g1066_layout.rst).
- SLVT is used on the paths from the load, store and fill ports, which lie between the west ports and the tag copies and in the east column.
- Each level gets its spare groups before detailed placement, 16 in the bank and 59 at the top, at the third revision's spacing and with its composition, and each ``REVISION`` bit's tie cell keeps a twin of the other polarity beside it.
- Slew repair at the top aims 10% under the limit ahead of and after global routing.
- The load pipeline's stage-1 registers that capture the load ports' compares, and the fill control's register that captures the fill address compare, are clocked later than the tree's other sinks, through two LVT buffers beside each, for the ports' paths into them; the ECO stage keeps them within 4.8% of the period of the mean arrival.
- Two stages follow routing and change cells in place, without moving a cell or a wire: the ECO stage and leakage recovery (:doc:`specification`, The 1,066 MHz grade).

With the released pins, the grade's bank holds the four RAMs at 55.0% utilization and the top at 49.5%, counting standard cells, taps and macros after detailed routing (G26), as with pins of the flow's own choice (G8).
