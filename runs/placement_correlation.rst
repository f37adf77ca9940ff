Placed and routed setup slack of the top
========================================

The top's placed setup slack with ideal clocks had read -126 to -418 ps in runs P5 and P6, while the routed top met setup by +36.4 ps at sign-off.
P5 and P6 were placed from RTL older than the freeze, so the comparison below uses the placed and routed databases of run S1 (commit 744a57b), one run of the flow.
Both sessions run at SS in the functional mode.
The placed one estimates wires from placement with ideal clocks, and the routed one reads sign-off's extracted parasitics with the built tree.

.. list-table:: The ten worst placed endpoints of S1's top
   :header-rows: 1

   * - Endpoint
     - Placed slack (ps)
     - Routed slack (ps)
   * - ``u_store_queue.compare_valid`` D
     - -76.3
     - 87.7
   * - ``u_store_queue.lookup_wait_q`` D
     - -59.3
     - 79.8
   * - ``u_tag0.u_ram/addr_in[0]``
     - -58.5
     - 50.8
   * - ``u_bank0/st_be[1]``
     - -51.3
     - 163.9
   * - ``u_fill_ctrl.evict_buffer[25]`` D
     - -49.7
     - 291.4
   * - ``u_tag0.u_ram/addr_in[1]``
     - -48.0
     - 67.8
   * - ``u_tag0.u_ram/addr_in[2]``
     - -47.6
     - 54.0
   * - ``u_tag0.u_ram/addr_in[5]``
     - -46.7
     - 45.1
   * - ``u_load_ctrl.s1_alloc[0]`` D
     - -45.9
     - 67.8
   * - ``u_tag0.u_ram/addr_in[3]``
     - -45.5
     - 73.4

Every one of them gains 100 to 340 ps between placement and routing.
The cause is the flow's setup repair, which runs only after the clock tree (and again after global routing).
The placed netlist is the unrepaired one.
On the path from ``ld0_req_addr`` to the tag copy's address, the logic after the 430 ps input budget took 609.5 ps when placed and 432.6 ps when routed, where repair had rebuilt the cone (the ``remap`` cells) and resized it.
Clocks move the other way and by less.
The tag copy's clock arrives 68 ps before the register that the port budgets count from, which costs its address paths 68 ps after the tree, while ideal clocks hide it.
The wire estimate is not the cause: once repaired, the placed paths stand close to the routed ones.

Fix
---

The placement stage's timing report (``make timing-LEVEL``) still writes the unrepaired slack, and now also runs the flow's setup repair on the placed netlist in the same session, without saving it, and reports the slack after it.
That second figure is the placement stage's prediction of routed setup.

.. list-table:: Setup WNS at SS, S1 databases
   :header-rows: 1

   * - Level
     - Placed, unrepaired (ps)
     - Placed, after repair (ps)
     - Routed at sign-off (ps)
   * - l1d_cache
     - -76.3
     - +51.7
     - +36.4
   * - l1d_bank
     - +44.6
     - +79.5
     - +74.2

The prediction lies 15 ps above the routed top and 5 ps above the routed bank, inside the 50 ps aimed for.
The trial repair took 7 s at the top.
What it leaves out is the clock latency of the RAMs and the blocks against the register mean, which the routed figure carries.
The earlier -418 ps of P6 came from RTL that the freeze changed (the record of the RTL freeze lists the changes) and from the same missing repair.
