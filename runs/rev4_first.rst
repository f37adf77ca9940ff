F1: the fourth revision's first ECO and sign-off
=================================================

F1 ran the fourth revision's metal-only stage (``make rev4-l1d_cache``) in the working build, on the third revision's final top database of the same build, which gave release 1.1's figures.
The sign-off command then ran on the fourth revision's top with ``--record``, and the project's own checks and the hand-off of the fourth revision followed.
Before that, the third revision's bank was signed off again in the same build: a trial of the top's ``levels`` check failed because the build's bank GDS had been written after the bank's last run (a GDS carries its date), and the new run gave the same figures (SIGNOFF PASS, 30 checks, setup +54.9 ps, hold +9.7 ps).

Stage
-----

The stage connects 33 spare cells of eight groups and adds, removes, moves or resizes no cell.
It checks at its end that the list of cells, with masters, places and orientations, is the one it started from.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Group
     - Place
     - Cells used
     - Function
   * - 45
     - beside ``LB_ENABLE``'s register
     - ``dff0``, ``buf0``, ``buf1``, ``inv0``, ``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``oai0``, ``xor0``
     - the freeze register, its next state, the run net of ``FILL_COUNT``, and the start of the trunk
   * - 44
     - beside the read-data registers
     - ``inv0``, ``nand0``, ``nand1``, ``oai0``
     - bit 1 of the read multiplexer, and ``CONTROL``'s address match for the write
   * - 2, 41, 37, 13, 39
     - along the register file
     - ``buf1`` or ``buf0`` of each for the trunk; ``nor0``, ``inv0`` or ``inv1``, and ``nand0`` where registers are served
     - the trunk, and the stop and run nets of ``DISCARD_COUNT``, ``LOAD0_COUNT``, ``LOAD1_COUNT``, ``EVICT_COUNT``, ``STORE_COUNT`` and ``STORE_MISS_COUNT``
   * - 42
     - beside the reset synchronizer
     - ``nor0``, ``inv0``
     - the stop and run nets of ``LB_HIT_COUNT``, ``LINE_READ_COUNT`` and ``ARB_WAIT_COUNT``

By kind: 9 ``INVx2``, 7 ``BUFx2``, 7 ``NOR2x2``, 6 ``NAND2x2``, 2 ``OAI22x1``, 1 ``XOR2x2`` and 1 ``SDFHx1``.
47 of the 55 groups are left whole.
The spare-group check gives 20.1 um as the worst distance from a register or port buffer to any group, as in the third revision, and 40.1 um to a whole group (``clk_trunk_1``, a buffer of the register port's corner), which is stated and not bound.

Nine event register bits have a reset gate of their own, and its reset input moved to a stop or run net.
The reset gates of ``LOAD0_COUNT`` and ``LOAD1_COUNT`` also feed the load pipeline's stage-2 valid bits, so those two registers have their D gated by a NAND2 and an inverter instead.

.. code-block:: text

   eco: event_q[2][0]: D gated by group 41, since _15146_ also feeds other logic
   eco: event_q[4][0]: u_registers._3015_ (OA211x2_ASAP7_75t_R) B from reset_n to rev4_count_run_g042
   eco: event_q[11][0]: u_registers._3021_ (NOR2x1_ASAP7_75t_R) B from reset to rev4_count_stop_g002

The load limits were taken from the SS Liberty with a 75 ps input slew.
They agree with the plan's figures after rounding (``BUFx2`` 9.76 fF against 9.8, ``SDFHx1`` QN 4.08 fF against about 4), so none was mended; ``XOR2x2`` (9.44 fF), ``OAI22x1`` (3.20 fF) and ``AOI22x1`` (3.43 fF) were added.
The fullest new nets before routing:

.. code-block:: text

   eco: net rev4_count_freeze_qn         SDFHx1_ASAP7_75t_R    2 loads   7.5 um  2.34 fF, limit  4.08 fF
   eco: net rev4_count_freeze_n          BUFx2_ASAP7_75t_R     3 loads  27.6 um  8.74 fF, limit  9.76 fF
   eco: net rev4_count_freeze_g002       BUFx2_ASAP7_75t_R     2 loads  39.6 um  9.16 fF, limit  9.76 fF
   eco: net rev4_count_freeze_g045       BUFx2_ASAP7_75t_R     2 loads  38.2 um  8.90 fF, limit  9.76 fF
   eco: net rev4_control_select_n        NAND2x2_ASAP7_75t_R   1 loads  26.8 um  6.43 fF, limit  7.51 fF

With the freeze register's QN also driving a buffer of group 29, ``make check-selftest-rev4-loads`` saw the stage stop before routing:

.. code-block:: text

   eco: net rev4_count_freeze_qn         SDFHx1_ASAP7_75t_R    3 loads 166.1 um 30.45 fF, limit  4.08 fF
   eco: rev4_count_freeze_qn is over its load limit

71 nets changed their pins, 36 of them new.
Their wires were taken out and routed again by the incremental global route and the detailed router, and the router rerouted 10 neighbours besides, so 81 nets differ in their wiring, as the sign-off command's ``nets_rerouted`` also reads.
``scripts/mask_layers.py`` finds changed shapes on M1 to M7 and V1 to V6, 13 masks; M1 changes only in the landings of V1 vias.
The nets that already had wires on M6 and M7 (the reset nets that gained a load, the write decode) had them rerouted, so holding the new nets below M6 would not by itself have kept those masks.
No base layer changed (the ``base_layers`` freeze).

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Failure
     - Fix
   * - The spare gates' tie nets are dont_touch, and the first connection stopped with ODB-0372.
     - The stage lifts dont_touch on the cell and the two nets for the moment of each connection.
   * - Setup -230.3 ps at SS. The stop net was formed in group 45 from a reset net at the far end of the reset tree (arrival about 1,070 ps) and ran through seven buffers to registers beside the reset synchronizer.
     - ``COUNT_FREEZE`` itself runs along the trunk, and each serving group combines it with the reset net that reaches it first (driver arrival plus 2 ps/um). Setup then read +14.4 ps, the design's worst path elsewhere.
   * - 8 pins over 75 ps at SS, up to 86.5 ps on the stop net of group 39 (four loads) and 76.3 ps on the register file's address decode, a drive-1 NAND2 that gained a 12 um branch.
     - Each tap has its own gate, and the write's address match comes from a NAND2 of group 44 on the read multiplexer's pair decode.
   * - 10 pins over 75 ps, up to 92.2 ps: the earliest reset net was the synchronizer's own output, driven by a drive-1 flip-flop.
     - A reset net must be driven by a buffer or inverter, and its present slew, scaled by its capacitance with the new pin and wire, must stay under 60 ps.
   * - A random simulation of the stage's netlist against the patched netlist (2,048 patterns on every register output and port, a development aid that is not committed) found ``u_load_ctrl.s2_valid[1:0]`` changed: the reset gates of ``LOAD0_COUNT`` and ``LOAD1_COUNT`` are shared with them.
     - Those two registers have their D gated instead, and the stage stops on any other shared reset gate. All 3,988 registers then agreed, and the sign-off command's ``equiv`` proved it.
   * - The spare-group check found group 42's ``inv0`` with its input off the ties and its output open, left over from a tap that the shared gates no longer used.
     - The tap is gone, and the stage stops on a new net without a load.
   * - The scan-shift check counted 15,668 flip-flops on the chains and 15,667 in the netlist, because it took every spare flip-flop as off the chains.
     - The fourth revision passes the flip-flops of its list of used spares as chained.

The stage's check on fresh parasitics at the end:

.. code-block:: text

   eco: after slow setup slack 14.43 ps
   eco: after slow hold slack 44.12 ps
   eco: after slow slew: 0 pins over the limit
   eco: after fast setup slack 203.19 ps
   eco: after fast hold slack 17.82 ps
   eco: after fast slew: 0 pins over the limit

Sign-off
--------

``signoff/l1d_cache_rev4.toml`` gave SIGNOFF PASS with 31 checks (antenna, rebuilt and record not applicable, record because the run wrote the figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Third revision (S4)
     - Fourth revision (F1)
   * - Setup, hold at sign-off
     - +18.8 ps, +14.0 ps
     - +18.9 ps, +14.0 ps
   * - Worst pin slew, every mode and corner
     - 72.2 ps
     - 72.2 ps (a clock leaf buffer, as before)
   * - Cells added, removed, resized, moved
     - 966, 0, 0, 0
     - 3, 3, 0, 0
   * - Nets rerouted
     - 593
     - 81
   * - Static IR drop
     - 0.35%
     - 0.35%
   * - Power on the workload
     - 102.1 mW
     - 102.2 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100% (666 lines, 278 branches)
   * - Mutants caught, all and control
     - 96.7%, 90%
     - 96.7%, 90%, the same three survivors (9, 102, 107)
   * - Load rate on the workload
     - 2.00
     - 2.00

No instance was created or deleted. The sign-off command's 3 cells added and 3 removed are the three revision twins that gained a connection and the three revision tie cells that lost theirs.
The ``[frozen]`` table held ports, pins, pin order, outline, placement, base layers and the clock tree, with ``spare_g045_dff0`` excepted from the tree.
Both planted faults were caught by bench run ``regs``: ``FILL_COUNT`` counting while frozen, and ``REVISION`` reading 3.

Own checks
----------

``make own-checks-rev4`` read the third revision's bank and the fourth revision's top as sign-off left them.

.. code-block:: text

   flat_timing: PASS, worst setup slack 10.2 ps (func SS), worst hold slack 9.7 ps (func FF)
   clock_tree: PASS, insertion at most 494.6 ps (limit 595), skew at most 54.5 ps (limit 100), nominal delays at SS
   clock_slew: PASS, worst clock-pin slew 72.2 ps at SS (limit 75), 55.2 ps at FF (limit 75)
   slvt_share: PASS, at most 0.0% SLVT cells (l1d_cache), limit 25% per level
   hold_buffers: PASS, at most 6.66% of cell area in hold cells and cells added by the ECO (l1d_bank), limit under 10% per level
   scan_shift: PASS, l1d_cache: 6 of 6 chains shift, 15668 of 15668 flip-flops on them, 15940 cycles
   spare_groups: PASS, ... spare cells used 33, worst distance to a whole group 40.1 um (l1d_cache, clk_trunk_1) ...
   reset_x: PASS, 0 of 6350 control output samples unknown over 572 cycles after reset, ready from cycle 259

The top's hold and ECO cells stay at 4.10%.
The move check read 4 instances moved at the top, all removed and added: the working build's sign-off of the third revision's top predates T1's last renaming of the four revision twins.
Against the third revision's layout that the stage started from, it reads 0 moved, and a clean-checkout build has the two equal.
``make handoff-rev4`` wrote ``build/handoff/rev4``, whose flat readings agree with sign-off at every mode and corner (func FF setup by the bank's budget, as in the earlier revisions).

Unchecked or open: the macros have typical timing only, DRC covers sampled windows, ASAP7 has no LVS deck, and the random comparison that found the shared gates is not a committed check.
Release 1.2, a clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of the four revisions, had not run when this record was written. It ran later as S5 (runs/release_third.rst), which gave this run's DEF and figures again.
