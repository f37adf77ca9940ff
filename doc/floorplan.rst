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

.. list-table:: Clock tree of the routed bank (B5, extracted)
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

The static drop inside the bank is limited to 1% and has not been signed off, because the workload that gives the activity does not run yet.
The flow's own analysis, at the fast corner's 0.77 V with its default activity, reads 0.41% on VDD and 0.42% on VSS (B5), which is no sign-off figure.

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
The four banks stand in a row along the north edge, bank 0 at the west, and the top's logic lies in a band along the south edge.
The row of banks sets the width, and the aspect ratio then sets the height and so the band.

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
   * - Width, 4 x 103.788 + 3 x 12, on whole sites
     - 451.170 um
     - P1
   * - Height, half the width on whole rows
     - 225.720 um
     - P1
   * - Band below the banks
     - 80.46 um
     - P1

The channels take the full 12 um, because the band is set by routing and every micrometre of width adds half a micrometre to it.
A bank that the macro placer moves onto the routing grid is stepped back by one M5 track, so that no channel exceeds 12 um.

Band height
~~~~~~~~~~~

The heaviest east-west cut, between banks 1 and 2, carries about 1,400 wires (512 lane bits, 256 fill and 256 evict bits of banks 0 and 1, the store data, and about 230 address and control lines).
The banks obstruct M1 to M6, so the cut has only the band.
Over the band's 80.46 um the horizontal layers offer the tracks below, counted at the share that routing can use.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 20 32

   * - Layer
     - Pitch (um)
     - Tracks
     - Share used
     - Wires
   * - M2
     - 0.036
     - 2,235
     - 20%
     - 447, as M2 serves the cells' pins
   * - M4
     - 0.048
     - 1,676
     - 50%
     - 838
   * - M6
     - 0.064
     - 1,257
     - 50%, less 12% of straps
     - 553

The 1,838 wires exceed the cut by 31%, and the cut needs 61 um of band at this density.
Over a RAM only M6 runs east-west, so the RAMs are kept west of the cut.
The congestion estimate of the top's placement in P1 puts its busiest 5% at 1.11 times the horizontal capacity, and the first global route has to confirm the band.

RAMs
~~~~

The two tag copies and the 256x32 lie turned (``R270``) along the south edge of the band, from the west corner, where the load ports and the tag compare are.
Turned that way, their pins face north into the band, and they take 16.72 um and 8.36 um of its height instead of 84 and 42 um.
They are placed west to east, tag copy 0, tag copy 1 and the 256x32, 2 um apart, and end at 214.0 um.
The cut between banks 1 and 2 lies at 225.56 um, clear of all three.
Their M4 supply stripes then run north-south, and the M6 straps reach them by stacked vias.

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
     - 18.72 to 33.72 um, just north of the RAMs
   * - ``ld0_``, ``ld1_``, ``st_``
     - west
     - 33.72 to 78.46 um
   * - ``fill_``, ``evict_``
     - east
     - 0 to 78.46 um

Pins keep 2 um from the RAMs and from the banks and use M4 and M6.
Signals are routed on M2 to M7, and only M7 crosses the banks.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner, far from most registers, so a trunk carries it to the middle of the band first.
The trunk runs east at the height of the clock pin, just north of the RAMs, then north to half the band's height, with buffers (``BUFx12f``) evenly spaced at most 60 um apart and the last one at its end.
From there a tree is built to the four bank clock pins, the top's registers and the three RAMs, balanced with no skew on purpose.
The bank pins are balanced with the insertion that the bank's timing views give, and the tree is built to the same edges and clock wire estimate as the bank's.
``reg_clk`` gets a tree of its own from its pin.

Insertion is at most 595 ps and skew at most 100 ps, both measured flat from ``clk`` to every register and RAM of both levels.
On a copy of the placed top (C1), with the RAM signal pins cut as described below, the trunk had four buffers over 232.7 um and the flat figures were:

.. list-table:: Flat clock arrival of the top trial (C1, extracted)
   :header-rows: 1
   :widths: 16 28 24 16 16

   * - Corner
     - Bank registers and RAMs
     - Top registers
     - Insertion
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

Power grid
~~~~~~~~~~

The band has the bank's rails and M5 and M6 straps.
M7 straps of 0.544 um at a pitch of 10.8 um run over the whole top, banks included, and are the top's supply pins.
They join the banks' M6 supply pins with V6 cuts at a pitch of 0.078 um, because cuts closer than that break the spacing rule of the deck.
The static drop at the top is limited to 2% and has not been analyzed yet.

Routing
~~~~~~~

The top is routed on M2 to M7, and its GDS is merged with the bank's own.
In C1 every pin of the turned RAMs (563) was left without an access point.
Their pins are on M4, which runs east and west, and after the turn they face north against the macro's own M4 blockage, so neither a wire on M4 nor the M4 enclosure of a via can reach them.
The RAMs therefore have to stand upright, with their pins facing east or west and the band raised to fit them, before the top can be routed.
With the RAM signal pins cut from the copy, global routing used M4 and M6 at 43% and 42%, and left 727 edges over the capacity adjusted for detailed routing but none over the full capacity.
Detailed routing then ended with no violation, and the GDS merge found every cell but the RAMs, which have no layout in the kit.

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

The first stage of a synchronizer is a flip-flop loaded from an asynchronous input or from a register of the other clock.
Its second stage always follows it in the chain, so that no chain ends on a first stage.
``scan_en`` drives its 2,941 pins in the bank, and 3,637 at the top, through a buffer tree of at most 24 loads a buffer, built by halving the sinks by location.
