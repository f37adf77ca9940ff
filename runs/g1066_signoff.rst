Sign-off of the 1,066 MHz grade: G8, G23, G25 and G26
=====================================================

Each run below is ``make signoff-l1d_cache_1066 SIGNOFF_ARGS=--record`` on 8 threads in the working build, which signs off the bank and then the top. No other make touched the build during G26's run or the checks of G25's that ended it; G23's top was still in its last checks (``mutants``, ``drc``) when G24 was laid out in the same build, so those two readings of G23 may have met G24's files.
G26 is the grade's present state; G23 and G25 are the runs that decided the changes before it (runs/g1066_layout.rst), and G8 the first, with pins of the flow's own choice.
Release 1.3's run S6 (runs/release_fourth.rst) laid out G26 again from a clean checkout of commit 3cfc684 and signed it off with the release bars: the same final DEFs and every figure equal, the bank at SIGNOFF PASS and the top at SIGNOFF FAIL on ``gatesim`` alone, which the release bars count as failed although it stands in ``signoff/pending``.

G26: the released pins, the bank passed, the top open on one item
-----------------------------------------------------------------

The bank and the top were G26's layouts from the committed settings of commit d5c7dcc (the bank's layout is G25's).
The chain took 64 minutes, with a peak resident set of 14.9 GB (``/usr/bin/time``, the top's run).

.. code-block:: text

   SIGNOFF PASS l1d_bank_1066: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2615.2 ... power_mw=21.644 period_ns=0.937 setup_slack_ns=0.037327 hold_slack_ns=0.011933
   OPEN  gatesim      12 of 24 items passed
         fail synth/test=regs,period_ns=0.937: fails from seed1: BENCH FAIL, after: ERROR [regs] cycle 31 (29217):
              reg_rdata 09017122 not zero while reg_ack is low ... [open: locked bench: ...]
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.04414 ns (at most 0.04685), u_load_ctrl.s1_wait[0]$_SDFF_PP0_/CLK at 0.4667, mean 0.4225
   PASS  faults       1 of 1 items passed
         revision_reads_4 caught by bench:run/test=regs,period_ns=0.937: ... REVISION read 00000004, expected 00000005
   figures: ... cell_area_um2=6907.5 ... power_mw=118.76 period_ns=0.937 setup_slack_ns=0.004153 hold_slack_ns=0.012405
   SIGNOFF OPEN l1d_cache_1066 (not signed off): 29 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, record

Bank: setup +37.3 ps at SS (``rd_way_en[2]`` to ``u_way2.u_ram/addr_in[7]``), hold +11.9 ps, worst pin slew 68.0 ps, IR drop 0.30%, coverage 100% of lines and branches, mutants 96.7% and 80% in control, with the same five survivors, by line and condition, as the first grade's bank in release 1.2.
Top: setup +4.2 ps at SS (``fill_data[489]`` to ``u_fill_ctrl.buffer[489]``), hold +12.4 ps, worst pin slew 69.8 ps, IR drop 0.39%, registers on the ports' paths at most 44.1 ps after the mean arrival against 46.85 ps, mutants 96.7% and 90% in control with the same three survivors as the fourth revision's top, ``levels`` passed on the bank's run, and the planted fault (``REVISION`` reading 4) was caught by the bench's register run.
The power figure, 118.8 mW on the workload at TT, counts the top with its four banks.
Standard-cell area is 2,615.2 um2 in the bank (+10.02% over the fourth revision's 2,377 um2) and 6,907.5 um2 at the top (+14.7% over 6,021 um2), both over the 10% budget.

``gatesim`` is open, not passed, so the top is not signed off.
Its twelve failing items are the gate-level runs of the synthesized netlist started from the first random state; the runs of the final netlist passed from every start.
Every one fails at the third ``reg_clk`` edge of the first reset, on the bench's check that ``reg_rdata`` is zero while ``reg_ack`` is low (see "The reset check and random starts" below).

The grade's own checks (``make own-checks-g1066``, 3 minutes) passed on what G26's sign-off left:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, both modes at SS and FF
     - setup +7.5 ps (func SS), hold +9.4 ps (func FF)
   * - Flat insertion and skew at SS
     - 400.7 to 476.8 ps, skew 76.0 ps (the later-clocked registers are the latest sinks)
   * - Clock-pin slew, flat
     - 60.2 ps at SS, 54.3 ps at FF
   * - SLVT share
     - bank 0%, top 6.5% (3,625 of 55,827 cells)
   * - Hold and spare cells
     - bank 6.72%, top 6.83% of cell area
   * - Spare groups
     - 17 and 52 groups, every one whole, at most 20.1 um from a register or port buffer, spare cells 1.14% and 1.32% of cell area
   * - Scan shift
     - every chain shifts: 15,668 flip-flops on six chains, 120 spare flip-flops off them
   * - Four-state reset run
     - 0 of 6,350 control output samples unknown
   * - Floorplan and pins
     - the released outlines, 715 of 715 and 1,728 of 1,728 pins as released, utilization 55.0% in the bank and 49.5% at the top

The hand-off views (``make handoff-g1066``, 6 minutes) were written from G26 and read flat at each corner with their own constraints: 11 of 12 readings agree with sign-off within 2 ps, and the twelfth, setup at FF, is the bank's figure against its own port budget, as in each revision of the first grade:

.. code-block:: text

   handoff_timing: PASS, g1066, 11 of 12 figures agree with sign-off within 2 ps, 1 at a bank's port budget
   func   SS     setup  l1d_cache_func_SS.sdc            4.2      37.3       4.2  agrees
   func   FF     hold   l1d_cache_func_FF.sdc           11.6      11.9      12.4  agrees

G26 from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit 10b0562 in an empty build folder, with the locked limits beside it, ran ``make signoff-1066`` (the grade's chain as ``make signoff`` runs it, on 6 threads) without ``--record``, so that ``record`` compared every figure with those that G26 wrote to ``runs/signoff.csv``.
It took 78 minutes from RTL to both verdicts, with a peak resident set of 14.5 GB, and every figure came out equal:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS l1d_bank_1066: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  gatesim      12 of 24 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF OPEN l1d_cache_1066 (not signed off): 30 passed; open: gatesim; not applicable: frozen, antenna, rebuilt

G25: port skew over the limit
-----------------------------

The bank passed as in G26 (its layout is the same).
At the top, setup (+4.5 ps in the flow) and transition passed, but ``clocks`` failed: 5 of 2,292 registers on the ports' paths came more than 46.85 ps (5% of the period) after the mean arrival, the worst ``u_load_ctrl.s1_alloc[0]`` at 61.4 ps after 422.5 ps, where the ECO stage had taken both of its skew buffers to RVT.
``gatesim`` was open on its pending row as in G26.
The run was stopped after ``gatesim``, since the top could not pass.

G23: the flow read setup 5 ps better than sign-off
--------------------------------------------------

The bank passed (setup +37.9 ps, hold +12.1 ps, IR 0.30%, 2,615.2 um2).
The top missed setup by 3.8 ps at ``ld0_req_addr[7]`` to ``u_tag0.u_ram/addr_in[0]`` (4 endpoints), where its flow had read +1.3 ps: the ports' input delays count from the register nearest the tree's mean arrival, which the flow's routed stages had chosen before they read any parasitics (``u_load_ctrl.s2_hit[0]``, 446.1 ps at SS), while sign-off, on extracted wires, launched them from ``u_store_queue.array_state[1]`` (458.9 ps in its report).
``electrical`` failed only because its pending row for the 15 evict outputs no longer had anything to cover, and ``gatesim`` failed on the final netlist from the third random start, with the same message as in G26.

The reset check and random starts
---------------------------------

The bench (locked for this work) turns its register-port checks on at the third ``reg_clk`` edge at which ``reg_rst_n`` is low, and checks at that edge that ``reg_rdata`` is zero whenever ``reg_ack`` is low.
Inside, ``reg_rst_n`` passes a two-flop synchronizer without asynchronous reset (no ASAP7 scan flip-flop has one), and the register port clears ``reg_ack`` and ``reg_rdata`` by that synchronized reset.
A run whose synchronizer starts with both stages high therefore clears them only at the third edge, after the bench has sampled it, and fails if it also started with ``reg_ack`` low and ``reg_rdata`` not zero.
The same happens in the RTL: the bench's own RTL build, run with Verilator's random start of every register, failed the register run from 1 of 16 random starts (seed 12, ``reg_rdata 808c78f5 not zero while reg_ack is low``) with the same message at the same time, and G23's final netlist from 1 of 12 (seed 3).
The sign-off command runs the RTL bench without a random start, and it passes; its gate-level runs start from random states, so which netlist fails depends on where the draw falls, and the first grade's released netlists passed from the starts that they were given.
This is read from the bench, the RTL and those runs; the cycle-by-cycle trace of a failing start has not been recorded.
The interface specification gives ``reg_rst_n`` a minimum of 4 ``reg_clk`` cycles and says that it clears ``reg_ack`` and ``reg_rdata``, without saying from which cycle; for ``rst_n`` it says the outputs are low from the third cycle after the reset falls.
The item stays in ``signoff/pending`` with this reason; the grade keeps the fourth revision's function and RTL, and no change was made to the bench or the RTL for it.

G8: pins of the flow's own choice
---------------------------------

The sign-off command ran on G8's layouts of both levels in the working build (runs/g1066_layout.rst), the bank first and then the top, each with ``--record``, and the grade's own checks ran on what they left.
The bank passed; the top passed every check but two, and its abstract then showed that G8 had not kept the released pins.
G8 is therefore not the grade, and G9 on lays the grade out with the released pins.

Bank
~~~~

``signoff run signoff/l1d_bank_1066.toml --record`` gave SIGNOFF PASS with 28 checks in 19 minutes on 8 threads, and wrote its 20 figures to ``runs/signoff.csv``.
An earlier run without ``--record`` was stopped, since the record check needs the figures written once.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   figures: bench_load_rate=2 bench_cycles=4000 bench_workload_start_ns=2187.4 bench_workload_end_ns=5935.4
            cell_area_um2=2610.7 power_mw=21.481 period_ns=0.937 setup_slack_ns=0.019941 hold_slack_ns=0.01222
   SIGNOFF PASS l1d_bank_1066: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The workload ran its 4,000 cycles in 3,748 ns, 0.937 ns a cycle.
IR drop was 0.33%, coverage 100% of lines and branches, and 96.7% of the mutants and 80% of those in control were caught.

Top
~~~

``signoff run signoff/l1d_cache_1066.toml --record`` took 50 minutes and failed two checks:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
         fail l1d_bank: no run of its own has judged this GDS
   FAIL  faults       0 of 1 items passed
         fail revision_reads_4: no item of bench:run/test=regs went from pass to fail
         (fail run/test=workload,period_ns=0.937: REVISION read 00000004, expected 00000005)
   figures: cell_area_um2=6929.6 power_mw=32.445 period_ns=0.937 setup_slack_ns=0.011962 hold_slack_ns=0.015776
   SIGNOFF FAIL l1d_cache_1066 (not signed off): 28 passed; failed: levels, faults

- ``levels``: while the top's run went on, a make of the grade's other targets on 4 and then 8 threads keyed the bank's stages afresh and wrote its layout again. The DEF came out the same, but the GDS carries its date, so the bank's GDS was no longer the one that its run had judged. Sign-off runs are since kept apart from other makes of the same build.
- ``faults``: the bench caught the planted fault (``REVISION`` reading 4) in every run that reads the register, but the configuration named the item ``run/test=regs``, while the grade's items carry their period (``run/test=regs,period_ns=0.937``). The configuration now names it so.

Setup at SS was +12.0 ps and hold at FF +15.8 ps, the worst pin slew 68.5 ps, IR drop 0.41%, and the mutants were caught at 96.7% and 90% in control.
The power figure, 32.4 mW, leaves out the banks because ``levels`` failed.

Own checks
~~~~~~~~~~

On these sign-off outputs the grade's own checks passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Flat timing, both modes at SS and FF
     - setup +11.0 ps (func SS), hold +12.0 ps (func FF)
   * - Flat insertion and skew at SS
     - 403.8 to 438.9 ps, skew 35.1 ps
   * - Clock-pin slew, flat
     - 60.5 ps at SS, 54.0 ps at FF
   * - SLVT share
     - bank 0%, top 8.4% (4,869 of 57,649 cells)
   * - Hold and spare cells
     - bank 8.21%, top 6.23% of cell area
   * - Spare groups
     - 16 and 59 groups, every one whole, at most 19.6 um from a register or port buffer, spare cells 1.07% and 1.49% of cell area
   * - Scan shift
     - every chain shifts: 15,668 flip-flops on six chains, 123 spare flip-flops off them
   * - Four-state reset run
     - 0 of 6,350 control output samples unknown
   * - Floorplan
     - the released outlines, utilization 55.0% in the bank and 49.5% at the top

Pins
~~~~

The top's abstract, written with the level's timing views, differed from the first grade's in 8,401 lines, and the bank's in 2,820.
The flow's pin placement had placed the grade's pins for its own netlist: 705 of the bank's 715 signal pins and 1,700 of the top's 1,728 were elsewhere than in the release, some of the top's on M4 in place of M6.
A block that must drop into the first grade's place needs its pins where they were, so the grade now places them by the shapes in ``g1066/flow/l1d_bank/pins.txt`` and ``g1066/flow/l1d_cache/pins.txt``, written by ``make released-pins`` from the first grade's routed DEFs, and its floorplan check holds the layout to them (``scripts/released_pins.py``, which passes on the released layouts and failed on G8's).
The standard-cell area of G8's top, 6,929.6 um2, was 15.1% over the fourth revision's, against a budget of 10%.
