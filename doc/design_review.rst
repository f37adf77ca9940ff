Design review
=============

The plan was reviewed against the statement of work before design work began, and again later by reading the plan for collisions of requests.
Each finding below has the case that fails, its severity, the fix taken (or the reason for none), and the test or run that covers it.
Test names are runs and directed tests of the top-level testbench (``tb/``) or case files in ``tests/cases/``.
Findings R-1 to R-6 come from the second reading, and M-1 to M-2 from the protocol models (:doc:`protocol_models`).
Findings DR-12 to DR-15 come from the review of the plan for the third revision (:doc:`specification`, Third revision), DR-16 to DR-19 from the review of the plan for the fourth revision (:doc:`specification`, Fourth revision), and DR-20 to DR-23 from the review of the plan for the 1,066 MHz grade (:doc:`specification`, The 1,066 MHz grade), each made before any work on its revision or grade.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Both ports miss the buffers on different lines in every cycle, and ready, registered before any match, accepts two more loads. The fourth load reaches the arrays in cycle 4 and responds 7 cycles after acceptance.
     - serious
     - The buffer match and tag read move into the accept cycle, ready for the next cycle is set from the loads being accepted, only the non-waiting port is ready after a wait, and fills reserve their tag cycles one cycle ahead (:doc:`microarchitecture`, Array slot and ready).
     - directed test ``two_port_miss_stream`` (with fills and a latency assertion on every load), pipeline model
   * - DR-2
     - A load misses the buffers and allocates entry E, a load to the same line one cycle later matches E, and the first load's tag compare misses. E's slice is never written and the second load returns hit with stale bytes.
     - serious
     - E is pending until the allocating load's compare, a matching load takes its hit from E after that compare, and a miss frees E.
     - directed test ``miss_then_same_line``, pipeline model
   * - DR-3
     - A store to line V in way 2 is delayed by line reads while a fill to the set picks way 2, evicts V without the store's bytes and writes line L, and the store then merges into L. In a variant, a store and a fill both read the set's 256x32 word and the fill writes back the older copy, clearing the store's dirty bit.
     - serious
     - A fill waits while a looked-up store to its set is queued, stores to the set do not look up during a fill, and 256x32 updates are made one at a time from a fresh read.
     - directed tests ``store_fill_one_set`` and ``dirty_bit_race``, both models
   * - DR-4
     - A way enable taken combinationally from the tag compare into the banks needs 0.98 ns against 0.981 ns available and drives all 16 macros, with no margin for on-chip variation or skew.
     - serious
     - The hit way is registered next to the tag copies and crosses to the banks in its own cycle, so every boundary path starts at a register.
     - placed timing at SS (runs/), flat timing at sign-off
   * - DR-5
     - With a 200 um top and 126 um banks the band is 74 um high, too low for an upright 84 um tag macro, and the heaviest east-west cut (about 1,400 wires) runs over the macros, where only M6 runs east-west.
     - serious
     - The tag copies and the 256x32 lie rotated along the band's south edge, and the band height is derived from the macros and the cut (:doc:`floorplan`).
     - congestion map of the top's first global route (runs/)
   * - DR-6
     - One store a cycle to clean lines in different sets needs a read and a write of the single-port 256x32 each, so the queue fills after about eight cycles.
     - serious
     - Loads never write the 256x32, replacement state changes only at fills, the word is written only when a dirty bit changes, and the specification states the sustained rates. Moving the dirty bits into flip-flops was not taken, because the statement of work places them in the 256x32.
     - drain run (``FIGURE store_rate``, ``FIGURE fill_rate``) and the workload run
   * - DR-7
     - The ``clk`` side raises its acknowledge and ``rst_n`` clears it about 3 ns later. A ``reg_clk`` edge in that window captures a short pulse, so a read can return old data, reset data or run twice.
     - serious
     - The ``clk`` side clears its acknowledge only while the synchronized request is low, raises none while it is down, and its up state is synchronized into ``reg_clk``. An access seen acknowledged while the ``clk`` side is down is repeated after initialization.
     - reset run, with a ``clk`` reset and a ``reg_clk`` reset in each phase of the handshake
   * - DR-8
     - The bank's units need about 7,000 to 8,500 cells, far below the planned 20,000, and utilization taken as cell area over the core less macros squeezed the macro channels to 5 um.
     - serious
     - Utilization counts cells, taps and macros over the core, the outline follows the trial synthesis, and the planned size is corrected in the specification with ``LB_ENTRIES`` at 16.
     - trial synthesis cell count and the floorplan derivation (runs/, :doc:`floorplan`)
   * - DR-9
     - Under the DR-1 traffic neither tag copy is ever free, so the store queue fills and ``st_req_ready`` stays low for as long as the loads continue.
     - minor
     - A store that has waited eight cycles for a lookup drops port 1's ready for a cycle.
     - directed test ``store_under_miss_stream``
   * - DR-10
     - Two macros stacked are 168 um, more than a bank's height, so all four stand in one row, and only two pin edges can face any channel.
     - minor
     - One channel per mirrored pair.
     - bank floorplan and its global route (runs/)
   * - DR-11
     - After the freeze clock buffers may only be resized in place, so a trunk edge above 75 ps with its driver at full size could not be mended.
     - minor
     - The tree is built to 75 ps at SS from the first revision. Where a clock net is still over the limit in the second revision, the ECO sizes its buffer up in place.
     - the project's clock-slew measurement on the first revision's layout at SS, and on the second revision's at SS and FF
   * - R-1
     - A fill replaces V in way 2 and writes tags and data in cycle W, with ready low only in W. A load of V accepted in W-1 compares against the old tags, hits way 2, and reads it after W, returning the new line's bytes as a hit of V.
     - serious
     - A fill holds both load ports for four cycles and writes tags and data in the last of them, after every earlier load has read the arrays.
     - directed test ``fill_victim_in_flight``, pipeline model
   * - R-2
     - A fill finds no looked-up store, picks dirty V and copies it to the evict buffer, and a queued store to V then looks up through a free tag copy and hits. Its bytes are lost whether or not the fill waits.
     - serious
     - Stores to the fill's set do not look up from the start of the fill to its end.
     - directed test ``store_to_victim``, both models
   * - R-3
     - A dirty victim waits in the evict buffer while the L2 holds ``evict_ready`` low, and its tag is already replaced. A load of V misses, the L2 returns its old copy as a fill, and the stale line is installed.
     - serious
     - The victim stays valid until the evict handshake, the new line is written only after it, and the L2 must return the evicted data for reads requested after the handshake (:doc:`integration`).
     - directed test ``evict_held``, message model
   * - R-4
     - Stores X, Y, X: merging the third into the first gives two responses, or answers the third before the second, and the core mispairs responses with stores.
     - serious
     - Stores are not merged. Each store gets exactly one response, in order of acceptance.
     - directed test ``store_order``, message model
   * - R-5
     - The hit-way deadline of 0.98 ns at the macro pins leaves 6 ps, since the latest arrival is 1.071 - 0.035 - 0.050 = 0.986 ns, while 5% OCV on the path alone costs about 49 ps. Both levels can pass alone and fail flat by up to 140 ps.
     - serious
     - The macro-pin deadline is 0.83 ns and the bank pins 0.42 ns, held by both levels' constraints from the first synthesis (:doc:`floorplan`, Boundary budgets).
     - bank and top placed timing (runs/), flat timing at sign-off
   * - R-6
     - A loop of loads misses the buffers and reads way 0 in every cycle. A store to another line in way 0 looks up at once but loses its array access to a line read in every cycle, for as long as the loop runs.
     - serious
     - A store or evict read that fails eight tries at its macro holds both load ports until it is done.
     - directed test ``store_starved_by_reads``, pipeline model
   * - M-1
     - The core's replay of line A misses before A's fill is written, so it requests A twice. A is written and a store makes it dirty. The L2 offers A again with its old copy and holds the offer. The fill of B evicts A and the L2 takes the eviction, then the held fill of A is taken and installs the old data clean, and the store is lost.
     - serious
     - A fill that is being offered while the eviction of its line is taken is marked at the port and discarded when taken. The L2 reads a fill's data when it raises ``fill_valid``.
     - message model; directed test ``stale_fill_held``, and cases ``stale_fill_across_eviction`` and ``eviction_held_fills_wait``, in which the testbench's L2 raises the victim's fill before, in and after the cycle of the take, and holds the eviction for up to 200 cycles while fills wait
   * - M-2
     - A stream of fills leaves no free tag copy in the gap cycles between them, and port 1's lookup drop always lands inside a fill, so a store's lookup waits for as long as fills keep arriving.
     - minor
     - Cycles in which a fill of its set holds the store back count towards the lookup limit, and once the limit is reached the fill port stays closed until the store has looked up. The lookup then comes within 60 cycles, and the store responds within 61 cycles of the later of its acceptance and the previous store's response (:doc:`microarchitecture`, Store queue; :doc:`interface`, Stores).
     - pipeline model (lookup bound); bench assertion of the store response bound; case ``store_lookup_fill_stream``
   * - DR-12
     - A metal-only fix cuts the net into ``clk_rdata[1:0]`` and runs it to a spare group 30 um away and back. The spare's output with 30 um of wire and one D pin (5.7 fF) reads 85 to 93 ps at SS for INV, NAND2, NOR2, XOR2 and AOI22 of drive 1, over the 75 ps limit, and a metal-only change can neither resize the driver nor add a buffer.
     - serious
     - Inverters, NAND2, NOR2, XOR2 and buffers are of drive 2 (43 to 51 ps at 5.76 fF), and AOI22 and OAI22, which ASAP7 has only at drive 1, serve only loads beside their group. Groups lie within 25 um of every register and port buffer, with extra groups in the register-port region and the register file.
     - the spare-group check (``scripts/spare_groups.py``), which measures the distance from every register and port buffer to the nearest group, and the transition check of the third revision's sign-off at SS and FF
   * - DR-13
     - Spares created after the first revision's global placement change the netlist of every later step of both levels. The first revision that make builds is then no longer the one signed off in release 1.0, and the second revision, an ECO on that database, changes with it.
     - serious
     - Both released revisions stay exactly as released. The third revision is a functional ECO on the second revision's routed databases, which adds the revision register and the spare cells on free sites without moving, removing or resizing any cell.
     - ``make signoff`` from a clean checkout, whose first and second revisions must give release 1.0's figures within the record check's tolerance, and the placement and clock-tree freeze of the third revision's sign-off
   * - DR-14
     - A later fix that needs a register connects a spare flip-flop's clock pin to a leaf net. This adds a sink that the clock-tree freeze rejects, and the flip-flop stays off every scan chain against the full-scan target.
     - minor
     - Spare flip-flops are scan flip-flops with a tied clock. A revision that uses one lists it as an exception in its clock-tree freeze, with the reason, and stitches it into a chain in metal.
     - the clock-tree freeze of the third revision's sign-off, in which the spare flip-flops add no sink, and the scan shift simulation of the revision that first uses one
   * - DR-15
     - The plan timed the third revision flat against the second revision's bank timing views. A view leaves out the paths inside the bank and can read hold better than flat timing, while the second revision's flat hold margin at FF is small.
     - minor
     - Flat timing of the third revision reads the netlists and extracted parasitics of both levels, as for the first two revisions.
     - the flat timing check of the third revision, in both modes at SS and FF
   * - DR-16
     - The spare ``SDFHx1`` has drive 1, and its QN reaches 75 ps at SS at about 4.1 fF. Sent to its own hold input, the event gating, the read multiplexer and the next scan input, whose pins alone come to about 5.5 fF, it reads about 94 ps with no wire.
     - serious
     - QN drives only the next scan input and one spare ``BUFx2`` of its own group, which carries the other loads.
     - the ECO stage's load check (``rev4_count_freeze_qn``, 2.34 of 4.08 fF), its check on fresh parasitics, and the transition check of the fourth revision's sign-off at SS and FF
   * - DR-17
     - The plan allowed 40 um of new wire on a drive-2 spare from figures taken at a smaller input slew. With a 75 ps input slew, 40 um and one gate input read 77 to 84 ps for ``INVx2``, ``NOR2x2`` and ``NAND2x2``, and the net into the eleven event registers' gates spans the register file.
     - serious
     - Each new net is held to a load limit on pins and wire together, taken from the SS Liberty (``INVx2`` 8.53 fF, ``BUFx2`` 9.76 fF, ``NOR2x2`` 7.98 fF, ``NAND2x2`` 7.51 fF), and ``COUNT_FREEZE`` runs along the register file through spare buffers.
     - the ECO stage's load check before routing, seen to stop on a planted net (``make check-selftest-rev4-loads``), and the transition check of the fourth revision's sign-off on its extracted parasitics
   * - DR-18
     - A load accepted on port 0 in the access cycle of the write that sets ``COUNT_FREEZE`` strobes its counter a cycle later, when the bit reads 1, so it is dropped although the plan's rule counted it. The same holds for other strobes that come a cycle after their port transfer.
     - minor
     - The rule is stated at the register file: an event counts when the bit is 0 in the cycle in which its strobe arrives. The specification gives each counter's sampling cycle against its port transfer, and the access cycle of a write against ``reg_clk`` (:doc:`interface`, Freezing the counters).
     - bench run ``regs``, which places each of the eleven kinds of event with its sampling cycle one cycle before, in and one cycle after the access cycle of the setting and of the clearing write (66 cases)
   * - DR-19
     - Every write to ``CONTROL`` loads ``LB_ENABLE`` from bit 0, so software that writes 2 and then 0 turns the line buffers off during the sample and leaves them off.
     - minor
     - The specification says that software writes bit 0 back with its current value, 3 to freeze and 1 to release.
     - bench run ``regs``, which freezes with 3, releases with 1 and checks that ``LB_HIT_COUNT`` goes on rising
   * - DR-20
     - The plan scaled the neighbours' port budgets by 0.937/1.071 (evict 464 ps out, fill 517 ps in). The grade sits in the same place, so the wire to the L2 across the core keeps its delay, and an evict path that uses 438 ps inside the block would need 1,003 ps in the SoC while both levels pass sign-off. Fill inputs would be 73 ps short in the same way, and loads and stores 53 to 60 ps.
     - serious
     - The grade's locked limits carry the statement of work's budgets (430 and 480 ps, 590 and 530 ps), and the block's own share of each port path shrinks by the whole 134 ps.
     - the grade's port budgets at sign-off and in flat timing, and the port classes of the gap study (G0, runs/g1066_gap.rst)
   * - DR-21
     - An RTL change made for the grade, such as a copied hit-way register, would be proved by sign-off's equivalence only against the grade's own patched RTL, so a copy that drops a hold term of the original could steer two banks to another way and still pass.
     - serious
     - Each RTL change of the grade also needs a proof against the fourth revision's RTL. The grade has no RTL change besides ``REVISION``'s value: with the released pins the load ports' paths into the stage-1 registers were closed in the layout, by clocking those registers later within sign-off's bound on port skew and by threshold swaps in the ECO stage (G26, runs/g1066_layout.rst), so no proof was needed.
     - the grade's RTL patch, which changes one constant, and the locked bench on the grade; the proof of any later change
   * - DR-22
     - A new layout that reads ``REVISION`` 4 breaks the register's definition as the revision of the layout, and 5 could later name two layouts.
     - minor
     - ``REVISION`` numbers layouts in one sequence for both grades, so the grade reads 5, by a patch after the fourth revision's, and its bench patch expects 5.
     - bench run ``regs`` on the grade, and the planted fault ``revision_reads_4`` of the grade's top sign-off, which the bench catches
   * - DR-23
     - The bench drives ``clk`` at 1.071 ns unless told otherwise, so the grade's cell switching read per unit of time would come out 12.5% low while only the macros were scaled by frequency.
     - minor
     - Every bench run of the grade takes ``+period_ns=0.937``.
     - the grade's workload, which runs 4,000 cycles from 2,187.4 ns to 5,935.4 ns, 3,748 ns or 0.937 ns a cycle, and its power figure at sign-off (118.8 mW for the top with its banks in G26 and in release 1.3's run S6, runs/g1066_signoff.rst, runs/release_fourth.rst)

