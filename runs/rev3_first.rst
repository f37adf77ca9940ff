T1: the third revision's first ECO and sign-off
================================================

T1 ran the third revision's ECO stage (``make views-rev3-l1d_cache``) in the working build, on the second revision's databases of release 1.0, which the same build had laid out again from the same commit and found equal to S3's, DEF for DEF.
The sign-off command then ran on both levels with ``--record``.

The changed cones were found by simulating both synthesized netlists with the same random values on every register output, port and revision tie cell.
Exactly the four read-data registers ``u_reg_port.clk_rdata[3:0]`` read other values, and their cones hold 94 gates, the four revision tie cells among them.

.. code-block:: text

   rev3_cone: 4 registers changed (u_reg_port.clk_rdata[0]$_DFFE_PP_, ... clk_rdata[3]$_DFFE_PP_), 94 cells in their cones, leaves pin 52

The first placement of the cones connected the 52 nets that they read straight to the second revision's drivers.
The check on fresh parasitics then found 241 pins over 75 ps at SS, up to 308 ps on flip-flop outputs that had gained a long branch (``u_tag_ctrl.init_done``), and 25 on cone inverters.
Each net of the second revision is now read through a buffer of the ECO's own, placed at its driver, and the new nets alone are repaired for slew with every older cell and net held.
The same check then found no pin over the limit.

A first grid of 28 um squares gave 105 groups and 3.04% of the top's cell area in spares, over the 2% limit.
The count of targets was also wrong: the test for a port buffer took the supply nets for port nets, and 32,743 cells were counted.
A triangular grid whose points lie at most 23 um from any place, with the supply nets left out, gave 55 groups at the top and 18 in the bank.

.. list-table:: Cells of the third revision's ECO
   :header-rows: 1

   * - Level
     - Cone gates
     - Buffers of read nets
     - Repair buffers
     - Old gates tied, and their tie cells
     - Revision tie twins
     - Spare groups, cells
     - Added area, of which spares
   * - Bank
     - 0
     - 0
     - 0
     - 0
     - 0
     - 18, 252
     - 31.5 um2, 31.5 um2 (1.32%)
   * - Top
     - 94
     - 52
     - 16
     - 34, 34
     - 4
     - 55, 770
     - 111.1 um2, 96.2 um2 (1.60%)

No cell of the second revision was moved, removed or resized at either level.

Sign-off
--------

The bank gave SIGNOFF PASS with 29 checks, setup +54.9 ps and hold +9.7 ps, and its figures were recorded.
The top failed four checks, with setup +18.8 ps and hold +14.0 ps:

.. code-block:: text

   fail SS: 4 of 52627 loaded nets have no or partial parasitics (unrouted or open?): rev3__06843_, rev3__06846_, rev3__06869_, rev3__06870_
   fail clock_tree: 55 changes: spare_g001_dff0 (added), spare_g002_dff0 (added), ... and 50 more
   error run: the parasitics do not fit the layout (instance rev3_u_registers.g_revision\[0\].u_tie.g_cell.u_cell:H not found)
   SIGNOFF FAIL l1d_cache_rev3 (not signed off): 27 passed; failed: frozen, power, ir, parasitics

The four nets were routed and extracted, but the timer did not find their drivers, the revision tie cells, whose names held brackets in the middle.
New cells and nets are now named without brackets (``rev3_u_registers.g_revision_0_.u_tie.g_cell.u_cell``).
The clock-tree freeze counts every added flip-flop as a change, so the spare flip-flops, whose clocks are tied low, are excepted by name with that reason.
On the layout with the new names, ``--only parasitics,frozen,power`` passed.
The ECO's tie cells for old gates were first named ``spare_tiedN_tielo``, which the spare-group check took for a malformed group, and are now named ``rev3_tiedN_tielo``.

The third revision's own checks on T1's final netlists and parasitics all passed: flat setup +9.0 ps and hold +8.3 ps, insertion 494.4 ps and skew 54.5 ps, clock-pin slew 72.2 ps at SS and 55.2 ps at FF, hold and ECO cells 6.66% of the bank's cell area and 4.10% of the top's, no instance moved, every chain shifting with 18 spare flip-flops off the bank's chain and 127 off the top's, every register and port buffer within 20.1 um of a group, and no unknown control output after reset on the patched RTL.

The mutants of the patched top survive as in release 1.0: 9 (``rtl/l1d_clock_gate.sv`` line 8), 102 (``rtl/l1d_reg_port.sv`` line 47) and 107 (``rtl/l1d_reg_port.sv`` line 74).
The planted fault that reads bit 1 of ``REVISION`` as 0 was caught by the bench.
Unchecked here: the top's power figure with the banks. A run of ``--only power`` read the top alone (26.85 mW), because the banks' power is added only where the ``levels`` check runs too, so no power figure was recorded from T1; S4 recorded it with ``--only power,levels`` (102.1 mW).
