Testbench: the L2's eviction modes, the store bound and the register port's retry
==================================================================================

The testbench's L2 could hold ``evict_ready`` at a level or drop it at random, but it never timed a fill of the victim against the eviction handshake, so review item M-1 rested on a case with fixed cycle numbers.
Review item M-2 had no bound on a store's response that the bench could check, and the mutants 102 and 108 of the top (the register port's retry after a ``clk`` reset) had never made a reset test fail.

L2 modes
--------

Two modes let the L2 answer each offered eviction on its own.
With ``evict_hold N`` it holds ``evict_ready`` low and takes the eviction ``N`` cycles after the offer, while the next fills wait at the fill port.
With ``refetch K`` it raises a fill of the victim ``K`` cycles before the take (after it for a negative ``K``), with the copy it holds when ``fill_valid`` rises, and the fill must be discarded for ``K`` of 0 or more and installed otherwise.
The directed cases set the modes with the case lines described in the cases README, and the random runs add a fourth phase of 6,000 cycles in which every eviction is held for 1 to 60 cycles and seven in ten of them are answered with a refetch 3 cycles after to 8 cycles before the take.
The reference model marks a fill as stale when ``fill_valid`` is high for the victim's line in the cycle of the take, and checks its discard, the discard counter and the data that later loads of the line return.

The cases ``stale_fill_across_eviction`` and ``eviction_held_fills_wait`` pass on the frozen RTL (6974bc8) and with the lookup-limit fix below (a63d5df). These lines are from the sign-off run with the fix, in which the held fill ends three cycles later than on the frozen RTL (cycle 289):

.. code-block:: text

   refetch 0 cycles before the take of 00000043c0 raised in 503, eviction taken in 503, accepted in 510, discarded in 517
   refetch 1 cycle before the take of 0000004400 raised in 903, eviction taken in 904, accepted in 911, discarded in 918
   refetch 3 cycles before the take of 0000004440 raised in 1303, eviction taken in 1306, accepted in 1313, discarded in 1320
   refetch 40 cycles before the take of 0000004480 raised in 1722, eviction taken in 1762, accepted in 1769, discarded in 1776
   refetch 1 cycle after the take of 00000044c0 raised in 2104, eviction taken in 2103, accepted in 2110, ended in 2121
   eviction_held_fills_wait.case:15 accepted in 72, ended in 292
   eviction_held_fills_wait.case:16 accepted in 292, discarded in 304

Each random run raised 56 to 66 refetches in its last phase, and its summary counts 53 to 69 fills that were offered across their line's eviction and discarded.

Store response bound
--------------------

The specification now bounds a store's response at 61 cycles after the later of its acceptance and the previous store's response, not counting cycles in which ``evict_valid`` is high and ``evict_ready`` low (Interface, Stores).
The monitor counts those cycles for the oldest store in the queue and fails in the cycle in which the count passes ``STORE_RESPONSE_BOUND`` of the reference model, with or without a response.

The old case ``store_lookup_fill_stream`` did not starve the store. With the line buffers off the two ports took turns, so a tag copy was free in every other cycle, and the store looked up before the first fill of its set, which then waited for its response in cycle 19.
The case now offers 24 fills of the store's set back to back while each load port alternates between two buffered lines of other sets, so that both tag copies are read in every cycle.
On the frozen RTL, run with the new bench and model, the store waits for the end of the stream and the assertion fires in case cycle 262:

.. code-block:: text

   ERROR [cases] cycle 12376 (13254161): store to 0000004160 accepted in cycle 12314 has no response 61 cycles after cycle 12314, above the bound of 61
   store_lookup_fill_stream.case:40 accepted in 200, miss in 427

With the RTL that closes the fill port at the lookup limit (a63d5df), the store looks up between two fills and every run passes:

.. code-block:: text

   store_lookup_fill_stream.case:21 accepted in 207, ended in 222
   store_lookup_fill_stream.case:40 accepted in 200, miss in 222

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - frozen RTL (6974bc8)
     - lookup-limit fix (a63d5df)
   * - ``store_lookup_fill_stream``: response of the store accepted in cycle 200
     - cycle 427
     - cycle 222
   * - Longest counted store wait in the case run
     - 227 cycles
     - 22 cycles
   * - Longest counted store wait in the other eleven runs
     - 44 cycles (random, seed 1)
     - 31 cycles (random, seed 2)
   * - Bench runs passing
     - 11 of 12 (``test=cases`` fails)
     - 12 of 12

Register port retry
-------------------

Mutant 102 drops ``~retry`` from the register port's take condition, and mutant 108 clears the retry flag whenever no other branch applies.
Both change only when the request is raised again after a ``clk`` reset withdrew it: the take and the retry branch then fire on the same ``reg_clk`` edge, or the retry flag is cleared one edge early, and the flag is clear again before the ``clk`` side can answer through its synchronizers.
The one other difference is that the take latches ``reg_write``, ``reg_addr`` and ``reg_wdata`` again, which the core must hold until ``reg_ack``.
Neither can be caught at the ports by a core that keeps to the handshake.
The resets runs with either mutant print the same lines and the same trace of every output as without it.
A miter of the register port against each mutant was proved equal at every output by ABC's PDR, with any interleaving of the two clocks and any ``clk`` reset, where the core holds its request until the acknowledge, resets its own side only at the start, and the ``clk`` side's up state rises at least four ``clk`` edges after its reset.
The same miter finds a difference within 66 steps for the planted fault below.
When the core may also reset its own side during a retry, the miter finds differences. The one traced comes from inputs that change while the request is still high in the cycle in which the synchronized ``reg_rst_n`` arrives, which a core whose request falls with its own reset does not give, and this case was not proved.

The fault that the reset tests must catch is planted instead as ``tests/faults/reg_retry_kept.patch``: the retry flag is not cleared when the request is raised again, so the access is performed once more after its acknowledge.
``clk_reset_during_counter_write`` alone catches it (LOAD0_COUNT written with 5555 across a clk reset reads 0 after 300 loads, 268 of them after the acknowledge, expected 5661 to 5681), and in the whole resets run the earlier transfer test fails first.
``signoff run signoff/l1d_cache.toml --only bench,faults`` on the working tree gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 61 s
   PASS  faults       1 of 1 items passed, 144 s
   reg_retry_kept: caught by bench:run/test=resets: BENCH FAIL, after: ERROR [resets] cycle 9066 (9709217): reg_rdata 00000001 not zero for a write

Run time and what was not run
-----------------------------

The twelve bench runs took 1.98 s of simulation together in that sign-off run, and 5.12 s in an earlier one on the frozen RTL, against 1.96 s recorded before the changes and a budget of 40 s.
Mutants, coverage and the netlist simulations were not run with the new bench.
The proof of the two mutants was run outside the repository and is not part of sign-off.
