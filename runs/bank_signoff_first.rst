Bank B4: first full sign-off of the routed bank
===============================================

The RAM clock pins stayed on the clock, and the tree was built with no skew on purpose.
The bank was routed on M2 to M6 without violations and signed off in full: 13 checks passed, and every layout, deck and clock check was among them.
Three faults of the layout failed checks.

.. code-block:: text

   ERROR rtl          yosys exited with 1: layout/final.v:67496: ERROR: Cannot add cell `\scan_en_tree_0_0'
                      because a signal with the same name was already created
   FAIL  parasitics   136 of 15670 loaded nets have no or partial parasitics: scan_en_tree_0_0, ...
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: st_cmd[0]
   FAIL  slack        fail hold/shift/SS: -0.02507 ns, scan_in to g_entry[14].entry_data[45]$_DFF_P_/SI

The scan stitching named each ``scan_en`` tree buffer and the net that it drives alike, which a Verilog netlist cannot hold, so the netlist checks (rtl, structure, crossings, equivalence, gate simulation, power, ir) and the extraction of those 136 nets failed.
The nets now take the suffix ``_net``.

Port buffering put a buffer on every input after the first global placement, and setup repair later took the one of ``st_cmd[0]`` out.
Port buffers are now held from the clock tree on, and an input that has lost its buffer gets one again, of the kind that the other ports have (13 inputs).

In the flow the constraints leave ``scan_in`` without an input delay, so hold repair never saw the first stage of the chain, which sign-off times in shift mode from a delay of 0.
The constraints now give ``scan_in`` a minimum input delay of 0 in the flow's own mode, which leaves the functional and shift modes and their budgets as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - B4
   * - Setup WNS, func, SS
     - 58.8 ps
   * - Hold WNS, shift, SS
     - -25.1 ps
   * - Clock latency and skew, SS
     - 182 ps, 23.5 ps
   * - Router and deck violations
     - 0, 0
   * - Cell area
     - 2,274.1 um2

The function checks failed on the testbench, which does not build yet.
