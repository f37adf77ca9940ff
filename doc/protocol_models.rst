Protocol models
===============

The ordering and replay rules of the cache are checked in two Murphi models before and beside the control RTL.
The message model (``model/murphi/l1d_messages.m``) holds the core, the cache and the L2 as agents that exchange requests, responses, fills and evictions.
The pipeline model (``model/murphi/l1d_pipeline.m``) steps the top's pipeline one ``clk`` cycle per rule, with its tables, and only the stalls and bypasses that :doc:`microarchitecture` states.
Both are explicit-state models at the smallest sizes at which requests collide.

``make model`` builds each model with Rumur (Debian package ``rumur``), compiles the generated verifier with ``cc -O2 -mcx16`` and runs it on 4 threads.
It fails when a verifier reports an error, exits with an error or runs past 600 s, and it fails at once if ``rumur`` is not installed.
The target is not part of CI.
Logs are written to ``build/model``.

Message model
-------------

The cache has one set with one way and two lines, so that a fill of either line evicts the other.
Each load port has one load in flight, which reads the cache when it is accepted and responds later.
A load that misses is replayed by the core, which requests the line from the L2 after the miss, with at most one request per line outstanding from the request until the fill's handshake.
The store queue holds two stores, looks them up oldest first, writes a hit at the head and responds in order.
A fill waits until no store has looked up, reads the tags, is discarded if its line is present, offers a dirty victim on the evict port until the L2 takes it, and then writes the line.
The L2 keeps one request flag per line, serves requests in any order, reads its copy of a line when it raises ``fill_valid`` and holds the fill until the cache takes it.
It takes an offered eviction in any step, never waiting for a fill.

Data is abstracted to one flag per copy of a line (the cache, the fill port, the fill buffer, the evict port and the L2), which is set when the copy holds the last store that responded hit.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - ownership
     - The cached copy is current. A clean cached copy matches the L2. An offered eviction carries the current dirty copy. Every line that the cache does not hold is current in the L2.
   * - data
     - A load that hits returns a current copy. A fill writes only a current copy (no stale refetch of an evicted dirty line).
   * - order
     - Store responses come in order of acceptance, checked by a tag on each store.
   * - unexpected messages
     - An error is raised when the L2 receives a request for a line it is already delivering, when the core receives a store response without a store, or when an eviction is taken outside a fill.
   * - progress
     - From every state, the fill can end, the store queue can drain, each port's replay can complete and the whole system can become idle (Rumur ``liveness``).

Pipeline model
--------------

One firing of the rule ``clock`` is one cycle.
Its parameters are the inputs of that cycle: a load or none on each port, a store or a fill or none, and ``evict_ready``.
A load is only presented while its port's registered ready is high, a store while the queue has room and a fill while no fill is in progress.

The model holds these tables and registers:

- the tag array, dirty bits and round-robin pointer of each set, and one data bit per line;
- the line buffers with ``valid``, ``pending``, ``hit``, line, age (0 to 5, saturating) and the slice;
- each port's loads in flight, with their kind (buffer hit, owner, follower), allocated or matched entry, hit and way, wait flag and line-read cycle;
- the store queue with the phases new, looking up, looked up, read, merge, kept and dirty-bit write, and its try and lookup-wait counters;
- the fill states (wait, tag read, compare, evict read, evict data, offer, window w1 to w4), the 256x32 word read in the tag read and written in w4, and the evict buffer;
- the registered ready of each port and the wait owed from the last cycle.

Each tag copy and the 256x32 is single-ported, and every access to them in a cycle is counted.
Each way is one macro, and a line read, a fill write, an evict read and a store access to one macro are served in that order of priority.
Each store writes the complement of its line's latest value, so a lost store always changes what a later load sees, and after each store response every copy of its line is flipped so that the last stored value is zero.
Fields that no later cycle reads are undefined, which keeps idle loads, entries and fill registers out of the state count.

.. list-table:: Checks of the pipeline model
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - data
     - A hit returns the value of the last store that responded hit before the load was accepted, or of a store still in the queue at that time. A store accepted in the same cycle as the load is not seen.
   * - hit
     - A load returns hit exactly when its line was present in the cycle of its acceptance.
   * - latency
     - A load responds 5 cycles after acceptance, or 6 if it waited, never waits twice, and no load is owed a third line read.
   * - order
     - On each port a response is never overtaken by a younger load, and two loads never respond in one cycle.
   * - line buffers
     - A buffer hit never reads an entry whose allocating load has not compared, two valid entries never hold one line, and no entry is reallocated while a load still reads or writes it.
   * - memories
     - No tag copy or 256x32 access collides in a cycle, a fill write never meets a line read, and a store never writes into a replaced line.
   * - stores and dirty bits
     - A cached line that differs from the L2's copy is dirty, or its dirty bit is written in that cycle. An absent line is current in the L2. A clean victim matches the L2.
   * - starvation
     - Neither the store queue nor the fill goes 16 cycles without a step, not counting cycles in which the L2 holds off an eviction.
   * - lookup bound
     - The oldest new store waits at most ``LOOKUP_BOUND`` cycles for its tag lookup, not counting cycles in which the L2 holds off an eviction.

The design's limit of eight cycles or tries before a port hold is reduced in the model, because only a few loads can be in flight and the holds would otherwise be unreachable.
The pipeline model is run in three sizes, which ``make model`` derives from the constants at the top of the file.

The lookup bound of each size is the least that holds: one cycle less fails with a counterexample.
It is made of the same parts as the design's bound (:doc:`microarchitecture`, Store queue). Once the store has waited the lookup limit the fill port is closed, so one fill of its set at most holds it back. That fill first waits for the older looked-up stores of its set, each of which reaches the arrays within its try limit, then reads its tags, reads its victim within its try limit and writes. The store then looks up after port 1's next drop.
In the ``pipeline`` size the counterexample to a bound of 18 has one older store that keeps the fill waiting for 6 cycles, the fill's 12 cycles from its tag read to its write, and 2 more cycles to the drop. One of these 20 cycles is an offer that the L2 holds off, which is not counted.
The design has up to three older stores, a limit of eight tries and its own cycle timing, which make the parts 33, 25 and 2 cycles (60 in all, or 35 without an older store).

.. list-table:: Sizes of the pipeline model
   :header-rows: 1
   :widths: 20 8 8 12 12 10 12 18

   * - Size
     - Sets
     - Lines
     - Loads in flight
     - Store queue
     - Limits
     - Lookup bound
     - Covers
   * - ``pipeline``
     - 1
     - 2
     - 2
     - 2
     - 2
     - 19
     - stores, fills and holds in one set
   * - ``pipeline_three_loads``
     - 1
     - 2
     - 3
     - 1
     - 1
     - 12
     - waits and the ready rules
   * - ``pipeline_two_sets``
     - 2
     - 3
     - 1
     - 2
     - 2
     - 15
     - stores and fills in different sets

Every size has one way, one chunk per line (a single bank), two line-buffer entries (one per port) and one data bit.

What the models leave out
-------------------------

The message model has one load in flight per port, and a load reads the cache at its acceptance, so per-port load order is checked in the pipeline model only.
A store that misses is not replayed as such, because the core's replay is a new store, which the model already issues in any state.
Neither model has resets, the register port, byte enables, the return crossbar or ``CONTROL.LB_ENABLE`` cleared.

The pipeline model gives the L2's current copy to every fill it accepts, as the message model shows the L2 must once its rule is changed (see Findings).
It leaves the choice between a store and a fill in a cycle to its inputs, so it covers every order of the two ports.

The pipeline model follows the timing of :doc:`microarchitecture` in its first form.
These later changes are not modelled:

- the fill port's opening rule and its turns with the store port, and a fill that is seen by the top from the cycle after its acceptance;
- line-buffer blocking and invalidation by a store in the cycle after its acceptance, and by a fill for its whole set in the cycle after its acceptance;
- the store lookup's free-copy rule by the same line as the port's previous load;
- a store at the arrays from the second cycle after its compare, with its command prepared a cycle ahead, and the next entry's read in the cycle of the head's write;
- the fill's compare in the cycle after the registered tag words, the discard ending a cycle later, the held evict read and step 5 starting in the second cycle after the eviction handshake;
- the lookup-wait drop of port 1 decided before the eighth cycle's grant, and repeated in every later cycle until the lookup, where the model drops the ready once in every limit;
- the fill port closed from the second cycle after the lookup limit and opened again in the third cycle after the lookup, because the hold and ``fill_ready`` are registers, where the model refuses fills from the cycle after the limit until the lookup, and a fill end that the closed port shows late.

An allocation written in cycle 1, with the last cycle's allocations matched as extra entries, behaves as the model's entry that is written at the end of cycle 0, and the model's ``pending`` bit is a check only.

Results
-------

The figures below were produced by ``make model`` with ``MODEL_THREADS=3``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Model
     - States
     - Rules fired
     - Time (s)
   * - ``messages``
     - 1,766,781
     - 8,630,288
     - 17
   * - ``pipeline``
     - 3,861,853
     - 10,419,461
     - 84
   * - ``pipeline_three_loads``
     - 1,808,754
     - 5,943,846
     - 51
   * - ``pipeline_two_sets``
     - 5,366,384
     - 13,262,193
     - 141

With the rules that the models contain, no check fails.
Each of those rules was first found missing by a counterexample, listed below, and each counterexample was seen again when its rule was taken out of a copy of the model.
Each is written as a directed case in ``tests/cases``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Finding
     - Counterexample
     - Rule in the model
   * - Stale fill after an eviction (message model)
     - Port 0 loads A and port 1 loads B, and both miss. The core requests A and B. The cache accepts the fill of A, and port 0's replay of A misses before A is written, so the core requests A again. The L2 offers B and holds it, A is written, and a store to A hits and makes A dirty. The cache accepts B, and the L2 offers A again with its own copy, which lacks the store. B evicts A and the L2 takes the eviction. Then the second fill of A is accepted, A is absent, and the old data is written clean. The store is lost.
     - The cache discards a fill whose line equals an eviction that the L2 takes while the fill is offered. The L2 reads a fill's data when it raises ``fill_valid``.
   * - Store lookup in the fill's tag write (two sets)
     - A fill of set 0 reaches w4 with both ports held. A store to set 1, accepted in w3, finds copy 0 free and looks it up in w4, in which the fill writes both tag copies.
     - A store does not look up in a fill's w4.
   * - Store and fill share the 256x32 (two sets)
     - A store to a clean line of set 0 does its bank read in cycle t. A fill of set 1 passes step 1 in t, so its tag and 256x32 read falls in t+1, the cycle in which the store merges, writes and reads the 256x32 word of set 0. The fill's write in w4 meets a store's read or dirty-bit write in the same way.
     - A store's write waits, and is retried from the kept chunk, in a cycle in which the fill reads or writes the 256x32 and in the cycle before one.
   * - Entry matched and reallocated in one cycle
     - Port 1 allocates entry 1 for line 0, which hits. Six cycles later (age 5) port 0 loads line 0 and matches entry 1, while port 1 misses the buffers on line 1 and reallocates entry 1. Port 0's load then reads the hit bit of line 1's pending allocation, and would return line 1's miss, or its bytes, for line 0.
     - An entry that either port matches in a cycle is not allocated in that cycle.
   * - Store lookup starved by a stream of fills
     - A store to line 0 waits while a fill of its set is in progress. In the cycle after the fill's w4, both ports accept loads that miss the buffers, so neither tag copy is free, and the L2's next fill of the set is accepted. Port 1's drop at the lookup limit falls inside a fill each time, where it does not help. With fills of lines 0 and 1 in turn, the store never looks up.
     - When the lookup limit is reached, ``fill_ready`` stays low until the oldest new store has looked up.

The specification now states each rule in the design's own timing.
The first is in :doc:`interface` (Fills and evictions) and :doc:`microarchitecture` (Fills), the fourth in :doc:`microarchitecture` (Line buffers), and the second, third and fifth in :doc:`microarchitecture` (Store queue).

With the fifth rule taken out of a copy of the ``pipeline`` size, the starvation check fails after 20 cycles, and with that check's limit raised to 40 the lookup bound fails after 23 cycles. The store to line 0 waits through fills of lines 1 and 0, each accepted in the cycle after the last one's w4.

Decisions
---------

These points were not fixed by the specification when the models were written, and the models take them as follows.
The specification has since taken the first (:doc:`microarchitecture`, Load pipeline) and the fifth (:doc:`microarchitecture`, Store queue).

- An owner that misses the tags still takes the array slot of its cycle 2, so the ready rule's count of owed reads is exact.
- A load accepted in the same cycle as a store to its bytes sees the old data.
- At an allocating load's compare, an invalidation in the same cycle keeps the entry invalid.
- A new entry allocated in the cycle in which a store to its line is written stays valid, because its line read follows the write. The model shows this is safe.
- Cycles in which a fill of its set blocks the oldest new store count towards the lookup limit.
- The core requests a line only after a miss, keeps one request per line from the request until the fill's handshake, and may replay in any cycle.
- The L2 may serve requests out of order.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Finding
   * - ``stale_fill_across_eviction.case``
     - stale fill after an eviction. The case needs an L2 that offers the fill while the eviction is held, as the interface allows.
   * - ``store_lookup_fill_write.case``
     - store lookup in the fill's tag write
   * - ``dirty_word_store_and_fill.case``
     - store and fill share the 256x32
   * - ``lb_match_and_reallocate.case``
     - entry matched and reallocated in one cycle
   * - ``store_lookup_fill_stream.case``
     - store lookup starved by a stream of fills, checked against the store response bound (:doc:`interface`, Stores)
