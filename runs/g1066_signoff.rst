G8 sign-off: the 1,066 MHz grade with pins of its own
======================================================

The sign-off command ran on G8's layouts of both levels in the working build (runs/g1066_layout.rst), the bank first and then the top, each with ``--record``, and the grade's own checks ran on what they left.
The bank passed; the top passed every check but two, and its abstract then showed that G8 had not kept the released pins.
G8 is therefore not the grade, and G9 on lays the grade out with the released pins.

Bank
----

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
---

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
----------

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
----

The top's abstract, written with the level's timing views, differed from the first grade's in 8,401 lines, and the bank's in 2,820.
The flow's pin placement had placed the grade's pins for its own netlist: 705 of the bank's 715 signal pins and 1,700 of the top's 1,728 were elsewhere than in the release, some of the top's on M4 in place of M6.
A block that must drop into the first grade's place needs its pins where they were, so the grade now places them by the shapes in ``g1066/flow/l1d_bank/pins.txt`` and ``g1066/flow/l1d_cache/pins.txt``, written by ``make released-pins`` from the first grade's routed DEFs, and its floorplan check holds the layout to them (``scripts/released_pins.py``, which passes on the released layouts and failed on G8's).
The standard-cell area of G8's top, 6,929.6 um2, was 15.1% over the fourth revision's, against a budget of 10%.
