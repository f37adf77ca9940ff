S7: the store queue's kept write and the stale-fill mark, in every revision
============================================================================

Two defects of the top's RTL, which every revision of the 933 MHz grade and the 1,066 MHz grade shared, were mended at commit 0675a0d.
Each has a test of its own in the bench that failed before the change and passes after it.
Both grades were then laid out again from RTL in the working build, the later revisions by their own ECO stages, and S7 ran the sign-off command at the nine configurations with ``--record``, followed by the own checks and hand-offs.

The kept write
--------------

A store's read starts only in a cycle without a line read on its way, so its merge write falls in the next cycle.
On a stream that both load ports read together, a line is read in every other cycle, so that write met the next line read.
The store queue then waited a cycle in ``ARRAY_KEEP`` and wrote the kept chunk two cycles after the failed try, which met the next line read of the same parity again, until eight failed tries held both load ports.

The kept write is now the collision outcome of the write cycle itself, so it goes in the next cycle, which the stream leaves free.
The other outcome of that cycle may start the next entry's read, so the kept outcome has its own registers for the set and way (10 flip-flops) and its own chunk decode, chosen by the collision check that already chose the command.
Where a fill withholds writes in the next cycle, the wait in ``ARRAY_KEEP`` remains.

The throughput run now measures two workloads over the same 4,000-cycle window, each with a store offered in every fourth cycle and held until it is taken: each port on its own stream, and both ports on one stream with the stores in the streamed lines' way.
Before the change (bench at commit 8079870 on the RTL of f42d223) and after it (0675a0d):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Workload
     - Before
     - After
     - Target
   * - own streams, loads and stores a cycle
     - 2.000, 0.250
     - 2.000, 0.250
     - 1.9, 0.25
   * - shared stream, loads and stores a cycle
     - 1.661, 0.111 (443 of 1,000 stores)
     - 2.000, 0.250 (1,000 of 1,000)
     - 1.9, 0.25

Before the change both checks failed on the shared stream, the store check with 443 of the 1,000 stores offered in the window taken, where at most one may be left.

The stale-fill mark
-------------------

A fill that is still offered when the L2 takes the eviction of its line carries an older copy and is discarded when it is taken.
``l1d_fill_ctrl`` marks such an offer (``stale_offer``), and ``rst_n`` cleared the mark although the L2 holds the offer through the reset, so the older copy was installed after the initialization.
The mark now lasts as long as the offer: it clears at the acceptance or in a cycle in which ``fill_valid`` is low, and the reset leaves it.
The reference model keeps its mark across its reset in the same way.

The resets run holds such an offer through a 4-cycle ``rst_n`` that falls in each cycle from three before the take to three after it.
Before the change, the first placement already failed:

.. code-block:: text

   ERROR [resets] DISCARD_COUNT read 00000000, expected 00000001
   ERROR [resets] FILL_COUNT read 00000001, expected 00000000
   ERROR [resets] STATUS read 00000001, expected 00000003
   ERROR [resets] ld0 load of 03c4003000 (V after the discard) returned  hit, expected miss

After it, all seven placements discard the copy, the loads of V miss, and a new fill of V returns the stored bytes.
With the mended RTL and the model's old clear put back, both resets runs fail, so the model's change is checked too.

Layout
------

The first revision's levels were laid out again from RTL; the bank's RTL is unchanged, and its layout came out as before.
The second and third revisions' ECO stages ran unchanged on the new first revision: the second revision's top met its targets in the fourth round (98 to 132 cells added, 272 to 461 resized, 1 moved), and the third revision's stage added its 55 spare groups and cones (958 cells, 110.4 um2) with every target met.

The fourth revision's metal-only stage named instances, spare groups and reset-gate kinds of the earlier third revision, and stopped at its first lookup.
It now takes the nets and groups of the new layout (commit d29eecf): the freeze register from group 55, the read multiplexer's OAI22 from group 53, the address-pair and write decodes and bit 1 of the write data from the nets that now carry them, and a trunk through groups 55, 2, 33, 12, 40 and 13 to 43 with a branch to 39.
The new netlist shares the reset gates of ``LOAD0_COUNT``, ``LOAD1_COUNT`` and ``DISCARD_COUNT`` with other logic, so those three event registers have their D gated, and the other eight have their reset gates moved to a stop or run net.
A first layout with NOR2 inputs on the trunk's stretches read 77.8 to 81.6 ps at SS on ten pins after routing, against the 75 ps limit, because the slews added up along the trunk; with each stretch ending on buffers alone and each NOR2 behind a buffer of its group, the stage's own check met every target (setup +13.7 ps at SS, no pin over 75 ps).
It uses 38 spare cells in 9 groups, so 46 of the 55 groups are whole, and ``scripts/mask_layers.py`` finds 93 nets changed on M1 to M7 and V1 to V6, 13 masks, as before.
The earlier stage is in the tree at commit 3cfc684, where release 1.3 (S6) ran it on the earlier layout.

The 1,066 MHz grade was laid out from its RTL with its own flow, which took the mended RTL unchanged.

S7
--

S7 ran the sign-off command with ``--record`` at each configuration of the working build at commit 678d9db, with nothing changed between the runs.
The four banks ran side by side on 4 threads each (3 for the third revision's), and then the tops two at a time on 7 threads each, each as soon as its bank had passed.
A first start of the first bank's sign-off lost its coverage build to the kernel's out-of-memory killer while a CI run and two trial runs shared the machine; those were stopped and the bank's sign-off ran again from the start, alone with the other sign-offs.

.. code-block:: text

   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_cache: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS l1d_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_cache_eco: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS l1d_bank_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_cache_rev3: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS l1d_cache_rev4: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS l1d_bank_1066: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_cache_1066: 30 passed; not applicable: frozen, antenna, rebuilt, record

``record`` is not applicable under ``--record``, which wrote each configuration's figures to ``runs/signoff.csv``.
The grade's ``gatesim`` passed all 24 runs, from the random starts and from all ones, on the locked bench that judges the register port from the fourth ``reg_clk`` edge of a reset, so its row left ``signoff/pending``.

.. list-table:: Sign-off figures before (S6, release 1.3) and after (S7)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Setup and hold WNS, S6
     - Setup and hold WNS, S7
     - Cell area and power, S7
   * - first bank
     - +74.2 ps, +12.6 ps
     - +74.2 ps, +12.6 ps
     - 2,298.6 um2, 19.0 mW
   * - first top
     - +22.9 ps, +7.1 ps
     - +22.4 ps, +16.8 ps
     - 5,848.5 um2, 103.4 mW
   * - second revision's top
     - +18.9 ps, +14.2 ps
     - +19.6 ps, +18.2 ps
     - 5,847.1 um2, 103.4 mW
   * - third revision's bank
     - +54.9 ps, +9.7 ps
     - +54.9 ps, +9.7 ps
     - 2,377.1 um2, 19.0 mW
   * - third revision's top
     - +18.8 ps, +14.0 ps
     - +18.7 ps, +18.6 ps
     - 5,957.5 um2, 103.4 mW
   * - fourth revision's top
     - +18.9 ps, +14.0 ps
     - +18.6 ps, +18.6 ps
     - 5,957.5 um2, 103.4 mW
   * - grade's bank
     - +37.3 ps, +11.9 ps
     - +37.3 ps, +11.9 ps
     - 2,615.2 um2, 21.9 mW
   * - grade's top
     - +4.2 ps, +12.4 ps
     - +15.2 ps, +6.9 ps
     - 6,781.2 um2, 119.7 mW

The banks' RTL and layouts are unchanged, so their slacks and areas are S6's; their power moved by about 1% with the longer workload run.
The tops' power covers the top with its banks over the whole workload run, which now holds both workloads.
The grade's port skew reads 41.3 ps (S6: 44.1 ps) against 46.85 ps.

Own checks and hand-off
-----------------------

Every own check passed on what S7's sign-offs left. Flat timing, insertion and skew, and clock-pin slew:

.. code-block:: text

   rev1:  flat_timing: PASS, worst setup slack 32.0 ps (func SS), worst hold slack 4.3 ps (func FF)
   rev2:  flat_timing: PASS, worst setup slack 28.6 ps (func SS), worst hold slack 9.7 ps (func FF)
   rev3:  flat_timing: PASS, worst setup slack 27.8 ps (func SS), worst hold slack 9.7 ps (func FF)
   rev4:  flat_timing: PASS, worst setup slack 28.1 ps (func SS), worst hold slack 9.7 ps (func FF)
   g1066: flat_timing: PASS, worst setup slack 7.7 ps (func SS), worst hold slack 6.8 ps (func FF)
   g1066: clock_tree: PASS, insertion at most 466.4 ps (limit 595), skew at most 59.7 ps (limit 100), nominal delays at SS
   g1066: clock_slew: PASS, worst clock-pin slew 67.4 ps at SS (limit 75), 56.8 ps at FF (limit 75)

The first grade's tree reads 489.4 ps of insertion and 35.3 ps of skew, and 61.9 ps and 53.5 ps of clock-pin slew, in each revision; the grade's top has 8.2% SLVT cells, and the first grade none.
The fourth revision's frozen check passed against the new third revision's DEF, its spare-group check counts the 38 cells that its stage lists, and its scan chains shift with the freeze register on one (15,678 flip-flops on the top's six chains).
Each hand-off agrees with sign-off: 10 of 12 figures within 2 ps and 2 at a bank's port budget, for each revision and for the grade (S6: 11 and 1).

Time and memory
---------------

The banks' sign-offs took 33 to 41 minutes on 4 threads, and the tops' 51 to 57 minutes on 7, the largest process of each top holding 14.5 to 16.2 GB.
With two tops at once, the memory in use on the machine peaked at 45.8 (of 47), at 16:30 while the second and third revisions' tops ran beside the first revision's and the grade's own checks and hand-offs GB.
The fourth revision's top ran alone from 17:16 to 18:11, while the second and third revisions' own checks and hand-offs and a CI run of commit 678d9db (20 of 20 steps passed in 21.9 minutes) shared the machine.

Unchecked
---------

S7 is not a clean-checkout run and did not use the release bars; ``make signoff`` has not run from a clean checkout since the mend.
The bench never lowers ``fill_valid`` before a fill is taken, as the interface forbids, so the mark's clear on a low ``fill_valid`` is never exercised; the resets run's traffic test drops an offered fill three cycles into a ``clk`` reset, which breaks the same rule.
The interface keeps its bound of 61 cycles on a store's response, although the store's shorter time at the arrays would allow a tighter one.
As before, the macros have typical timing only, DRC covers sampled windows, and ASAP7 has no LVS deck (layout traced to pins).
