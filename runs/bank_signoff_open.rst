Bank B6: sign-off with the testbench's RAM models
=================================================

The layout is B5's.
Once the testbench built, the bank's bench still stopped on a missing module:

.. code-block:: text

   error run: the bench does not build: %Error-MODMISSING: rtl/l1d_sram_256x32.sv:16:3: Cannot find file
   containing module: 'fakeram7_256x32' (a macro needs its [[macro]] entry ...

The bank is tested where it stands, in the top's testbench, which builds the top's 256x32 too, so the bank's configuration now names that macro and its model.
The whole sign-off then passed 22 checks.

.. code-block:: text

   PASS  bench        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  gatesim      error final/build: the bench does not build: %Error-PINNOTFOUND: rtl/l1d_cache.sv:572:6:
                      Parameter not found: 'LB_ENTRIES'
   FAIL  record       fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_cycles, ...

.. list-table::
   :header-rows: 1

   * - Check
     - B5
     - B6
   * - bench, load rate
     - did not build
     - pass, 2.0 loads a cycle
   * - coverage
     - did not build
     - pass
   * - design, mutants, gatesim, power, ir
     - fail
     - open, in signoff/pending
   * - record
     - written
     - 4 bench figures missing, then recorded with ``--only bench --record``

The gate-level, mutant and workload builds put the bank's netlist under the top's RTL, which sets ``LB_ENTRIES`` on all four banks, and the netlist has no such parameter.
That override also fails the design check, so the five open checks wait on one RTL change.
The whole sign-off was not run again after the bench figures were recorded, so its verdict, SIGNOFF OPEN once record passes, was not shown by a run.
B7 followed, after the ``LB_ENTRIES`` override was removed, and passed whole.
