Top P5 and C2: upright RAMs, placement regions and the first full route
=======================================================================

The turned RAMs of C1 left their 563 pins without access, so the tag copies and the 256x32 now stand upright (``R0``) on the south edge, 20 um apart, with their pins facing west.
The band was raised from 80.46 um to 110.16 um (84 um of RAM, 2 um of keep-out and 24 um over the RAMs), and the outline grew with it to 510.84 x 255.42 um.
The row of banks stays at the west edge, and the 59.7 um east of bank 3 became a column for the fill and evict ports.

Placement
---------

The top was placed from the RTL of commit "Open the fill port only for an offered fill" with regions that steer global placement and are taken off before repair.
The first try kept the regions through legalization, and the repair buffers that global placement had put inside them were pushed out by up to 100 um, some into the channels between the banks, which gave a placed WNS of -601.6 ps.
The variants below were each placed once.

.. list-table:: Placed setup at SS, ideal clocks
   :header-rows: 1
   :widths: 52 16 16 16

   * - Regions
     - WNS (ps)
     - TNS (ns)
     - Worst endpoint
   * - east ports with the whole fill buffer, register port with both reset synchronizers, line-buffer match of cycle 0
     - -377.3
     - -20.2
     - ``s1_buffer_match``
   * - as above without the line-buffer match
     - -126.2
     - -5.1
     - fill buffer to bank 0
   * - east ports without the fill buffer, register port alone
     - -208.4
     - -18.0
     - ``fill_data`` to the buffer
   * - and the fill buffer in four chunk regions
     - -215.4
     - -8.2
     - ``ld1_req_addr`` to ``s1_alloc``
   * - and every register that the fill inputs reach in one cycle at the east ports
     - -320.1
     - -9.4
     - ``victim_drop`` to ``entry_valid``
   * - instead, only the fill's set register at the east ports (P5)
     - -190.3
     - -5.8
     - store queue head to ``entry_valid``
   * - P5 with the RAMs 20 um further east, for a wider west column
     - -301.6
     - -11.8
     - ``ld0_req_addr`` to ``lookup_wait_q``

The region for cycle 0 spread the match over the west column and the space over the RAMs, so that its registers lay 50 to 90 um from their gates, and it was dropped.
Each chunk of the fill buffer sits 46% of the way from the east pins to its bank, the share of the 446 ps that the port leaves to the buffer in the 976 ps from pin to bank register.

The placed WNS stays far from the -54 ps aimed for, and the worst endpoint changes from one variant to the next.
The remaining misses have RTL causes, all of them logic or wire within one cycle:

- ``u_store_queue.head`` to ``u_line_buffers.entry_valid``: the invalidation of buffer entries by the store written to the arrays passes 24 cells, all within 50 um.
- ``ld0_req_addr`` to ``u_store_queue.compare_valid`` and ``lookup_wait_q``: the same-line check that frees a tag copy for the store queue follows the 430 ps input delay with 16 cells.
- ``u_fill_ctrl.accepted`` to ``u_fill_ctrl.fill_ready``: the fill port's ready depends on the store queue's room in the west, so the path runs from the east port to the west and back.
- ``u_load_ctrl.rd_way_en`` to ``u_bank3``: gates after the way-enable register and 380 um of wire to bank 3.

These placed figures are of the netlist before setup repair, which the flow runs only after the clock tree. The record of the top's placed and routed setup slack sets them beside the routed top, and adds a placed figure after a trial repair.

Route
-----

The first clock tree gave the fill buffer's gated clock no tree, since the builder only builds the nets it is given.
Its 546 sinks, spread over the east half of the band, saw 6.4 ns edges, the tree's latency rose to 2.2 to 3.1 ns, and repair added 25,000 hold buffers, so the run was stopped.
With the gated net named to the builder, its branch has 8 ps of skew and adds 152 to 159 ps behind the gate.

.. code-block:: text

   clock_trunk: 5 buffers over 295.8 um to (255.4, 55.1) um, 3367 sinks
   [INFO CTS-0901]  Latency 112.8 - 307.8 ps, skew 195.0 ps, largest slew at a register 57.7 ps, wire 6818 um
   [INFO CTS-0901]  Latency 152.0 - 158.7 ps, skew 6.7 ps, largest slew at a register 56.3 ps, wire 1197 um
   Total         10834751       1681738           15.52%             7 /  7 / 2480
   [INFO DRT-0199]   Number of violations = 0.

Every RAM pin now has an access point, and detailed routing ends with no violation.
Global routing leaves 2,480 edges over the capacity adjusted for detailed routing, by up to 7 tracks, most of them horizontal just over the tag copies (x 55 to 75 um, y 84 to 101 um), where the line-buffer match meets the wires that cross the RAMs.
The 24 um over the RAMs were too few, and C3 raises them to 36 um.
The flow's timing after global routing reads -63.6 ps of setup (``ld0_req_addr[19]`` to ``s1_alloc[1]``), and hold repair added 7,050 buffers over both repairs.

Not checked: sign-off of any kind and flat clock figures.
