RTL freeze
==========

The RTL of both levels is frozen at commit 6974bc8 ("Discard a fill that was offered while its line's eviction was taken").
The first full pass (bank B7, top C6) signed off this RTL at both levels, and its last runs called for no further change.
From here on an RTL change needs a report line, a review item or a failing test that calls for it, recorded here with the change.

Changes after the first complete RTL
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Change
     - Called for by
   * - 0ab0a3d
     - The top's boundary paths are registered (bank commands, fill acceptance and compare, evict outputs, lookup grant, counter strobes), the fill buffer is clock-gated at the east port, and ``LB_ENTRIES`` comes from the package so that the hardened bank is instantiated without an override.
     - Placed setup WNS of the top at -375 ps (TNS -145 ns) in run P1, recorded in the trial synthesis record. After the change it was -78 ps (P4).
   * - ae46776
     - The fill port opens only after a fill ends or for a fill offered in the cycle before, where the store and fill ports had taken turns in every idle cycle.
     - The bench's drain run failed: four stores to an empty queue were accepted 1, 3, 5 and 7 cycles after the offer, half the specified store rate.
   * - 6974bc8
     - A fill that is held at the port while the L2 takes the eviction of the same line is discarded at its compare.
     - Review item M-1, found by the protocol models (stale_fill_across_eviction), and the directed test stale_fill_held.
   * - a63d5df
     - Cycles in which a fill of its set holds the oldest new store back count towards the lookup limit, and from the decision of port 1's drop a register in the store queue keeps the fill port closed until the store has looked up. A fill that ends in that time raises ``fill_ready`` once the store has looked up.
     - Review item M-2, found by the pipeline model. Without the hold a copy of that model fails the new lookup bound after 23 cycles, and with it the bound holds at 19 cycles, the least for the model's size. In a simulation built for the worst case a store looked up in cycle 35 and responded 61 cycles after its acceptance, which are the derived bounds, and random traffic with up to three older stores reached a lookup in cycle 69 of the 81 allowed. The bench passes with its longest store response at 31 cycles, and the fill and store rates of the drain run are unchanged.

What the freeze leaves open
---------------------------

Review item M-2 (a stream of fills could delay a store's tag lookup with no bound) was open at the freeze and is closed by the change listed above.
The layouts signed off from a clean checkout (S1, S2) were built before that change, and no layout built with it has been signed off yet.
Surviving mutants are answered with better tests and never with RTL changes.
