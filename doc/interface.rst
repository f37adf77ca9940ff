Interface
=========

Kimzeyite-L1D is seen by the core through two load ports, one store port, a fill and an evict port to the L2, and a register port.
All ports but the register port are synchronous to ``clk`` (1.071 ns).
The register port is synchronous to ``reg_clk`` (10 ns), which is asynchronous to ``clk``.
Every handshake completes on the rising edge of its clock at which both valid (or request) and ready are high.

Addresses are 40-bit physical byte addresses.
A line is 64 bytes, so bits 39:6 name the line, bits 39:14 are the tag, bits 13:6 the set and bits 5:0 the byte in the line.
Bits 5:4 name the 16-byte chunk.
The cache is 4-way set-associative with 256 sets (64 KB).
The cache never requests lines from the L2: a load that misses returns a miss, the core requests the line, and the L2 delivers it on the fill port.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 933 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` side, active low, asynchronous to ``clk`` (synchronized inside)
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - reset of the ``reg_clk`` side, active low, asynchronous (synchronized inside)
   * - ``ldN_req_valid``
     - in
     - 1
     - load request on port N (N = 0, 1)
   * - ``ldN_req_ready``
     - out
     - 1
     - port N accepts a load in this cycle; driven from a register
   * - ``ldN_req_addr``
     - in
     - 40
     - byte address of the load
   * - ``ldN_resp_valid``
     - out
     - 1
     - load response
   * - ``ldN_resp_hit``
     - out
     - 1
     - the line was present; low for a miss
   * - ``ldN_resp_data``
     - out
     - 128
     - 16 bytes from the load's byte address, byte 0 in bits 7:0
   * - ``st_req_valid``
     - in
     - 1
     - store request
   * - ``st_req_ready``
     - out
     - 1
     - the store port accepts in this cycle; driven from a register
   * - ``st_req_addr``
     - in
     - 40
     - address of the 16-byte chunk; bits 3:0 are ignored
   * - ``st_req_data``
     - in
     - 128
     - store data, byte 0 in bits 7:0
   * - ``st_req_be``
     - in
     - 16
     - byte enables, bit i for byte i
   * - ``st_resp_valid``
     - out
     - 1
     - store response, one for each accepted store
   * - ``st_resp_hit``
     - out
     - 1
     - the store found its line and was written; low for a miss (nothing written)
   * - ``fill_valid``
     - in
     - 1
     - a line from the L2
   * - ``fill_ready``
     - out
     - 1
     - the fill port accepts in this cycle; driven from a register
   * - ``fill_addr``
     - in
     - 40
     - line address; bits 5:0 are ignored
   * - ``fill_data``
     - in
     - 512
     - the line, byte 0 in bits 7:0
   * - ``evict_valid``
     - out
     - 1
     - a dirty line for the L2
   * - ``evict_ready``
     - in
     - 1
     - the L2 accepts the eviction
   * - ``evict_addr``
     - out
     - 40
     - line address of the evicted line, bits 5:0 zero
   * - ``evict_data``
     - out
     - 512
     - the evicted line, byte 0 in bits 7:0
   * - ``reg_req``
     - in
     - 1
     - register access request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - register access acknowledge, four-phase
   * - ``reg_write``
     - in
     - 1
     - high for a write
   * - ``reg_addr``
     - in
     - 4
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 6
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - scan chain outputs

The outputs are quiet when they carry nothing.
``ldN_resp_data`` is zero unless ``ldN_resp_valid`` and ``ldN_resp_hit`` are both high, and ``ldN_resp_hit`` is low unless ``ldN_resp_valid`` is high.
``st_resp_hit`` is low unless ``st_resp_valid`` is high.
``evict_addr`` and ``evict_data`` are zero while ``evict_valid`` is low.
``reg_rdata`` is zero while ``reg_ack`` is low, and zero for a write.

Loads
-----

A load is accepted in the cycle in which ``ldN_req_valid`` and ``ldN_req_ready`` are both high.
Its response (``ldN_resp_valid`` high for one cycle) comes 5 or 6 cycles later, never earlier and never later.
Responses on each port come in the order in which the loads were accepted.
There is no response back-pressure: the core takes every response.

The response carries ``ldN_resp_hit`` and, for a hit, the 16 bytes that start at the load's byte address.
Byte i of ``ldN_resp_data`` is byte (A + i) of the line, where A is ``ldN_req_addr[5:0]``.
Bytes with A + i above 63 read as zero, since the core splits loads that cross a line.
A load that misses returns ``ldN_resp_hit`` low and zero data.
The core then requests the line from the L2 and replays the load.

Ready is driven from a register, so it never depends on the valid in the same cycle.
It is low while the ``clk`` side is in reset and during the tag initialization that follows (see Resets).
It also drops for single cycles when the arrays are busy: after two loads that both need a line read, only one port is ready in the next cycle.
A fill holds both ports' ready low for four cycles around its write, and a store that cannot reach its array for eight tries holds them low until it is written.

Stores
------

A store is accepted in the cycle in which ``st_req_valid`` and ``st_req_ready`` are both high.
It writes the enabled bytes of its 16-byte chunk if the line is present and otherwise writes nothing.
Each accepted store gets exactly one response (``st_resp_valid`` high for one cycle), in the order of acceptance.
``st_resp_hit`` says whether the line was present and the bytes were written.
A store with all byte enables low still looks up its line and responds. It changes no byte, but a hit marks the line dirty as any store does.
Stores are never merged, and the response has no tag: the core pairs responses with its stores by order.

The store queue holds four stores.
``st_req_ready`` is high while the queue has room, and a store is accepted in every such cycle, except while a fill waits at the fill port (see Fills and evictions).
The queue drains at about one store in two cycles when its loads let it through; the bench measures the rate.
A store that hits a clean line marks it dirty.

Under any traffic on the other ports, a store responds (``st_resp_valid``) at most 61 cycles after its acceptance or after the previous store's response, whichever is later.
Cycles in which ``evict_valid`` is high and ``evict_ready`` is low are not counted, because the store can wait for a fill of its set that waits for the L2.
A store that meets no other request responds 8 cycles after its acceptance with a hit, and 4 cycles after with a miss.
A reset of the ``clk`` side drops the stores in the queue without a response (see Resets).

Fills and evictions
-------------------

A fill is accepted in the cycle in which ``fill_valid`` and ``fill_ready`` are both high.
In any cycle, at most one of ``st_req_ready`` and ``fill_ready`` is high.
``fill_ready`` rises in the cycle after a fill ends, and otherwise only for a fill that was offered and not taken in the cycle before, so a fill offered while no fill ends is accepted at the earliest in the second cycle of its offer. The L2 must therefore raise ``fill_valid`` without waiting for ``fill_ready``, and hold it with ``fill_addr`` and ``fill_data`` until the fill is taken.
While a fill waits and the store queue has room, the two ports take turns: each is high in every other cycle.
Only one fill is in progress at a time, and ``fill_ready`` stays low from acceptance until the fill ends.

A store that has waited eight cycles for its tag lookup closes the fill port until it has looked up, and the port can open again at the latest in the cycle of the store's response.
In that time ``fill_ready`` stays low, ``st_req_ready`` is high whenever the queue has room, and a fill that ends raises ``fill_ready`` up to four cycles later than it would otherwise.
This keeps a stream of fills to the store's set from holding the store back without a bound.

If the fill's line is already present, the fill is discarded: nothing is written, the discard counter counts it and ``STATUS.FILL_DISCARDED`` is set.
The cached copy is kept because it can hold newer stores.

Otherwise the fill chooses a way of its set: the lowest-numbered invalid way, or, if all four are valid, the way that the set's round-robin pointer names.
The pointer then moves to the way after the chosen one.
If the victim is dirty, it is offered on the evict port (``evict_valid`` high, with its address and data) until the L2 takes it with ``evict_ready``.
The new line is written only after that handshake, so until then the victim stays in the cache and loads of it hit.
The new line is written clean.
A fill does not wait for the eviction of an earlier fill, because there is none: an eviction is part of its fill.

The L2 must take an eviction without waiting for a fill, since the fill that made it cannot end before it.
The L2 reads a fill's data when it raises ``fill_valid``, so a fill offered after the L2 has taken the eviction of its line carries the evicted data.
A fill that is still being offered in the cycle in which the L2 takes the eviction of the same line carries an older copy: it is discarded when it is taken, also after a reset of the ``clk`` side, counted and flagged as a fill of a present line is, and nothing is written. So that no fill that met no eviction is discarded in this way, the L2 must hold ``fill_valid`` low in at least one cycle of the first ``rst_n`` after power-up, from its third cycle on.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Two loads on both ports in one cycle, to one line
     - Both are served by one line read (or one buffer hit) and respond in the same cycle.
   * - Two loads on both ports in one cycle, to different lines, both missing the line buffers
     - Port 0 responds after 5 cycles and port 1 after 6, unless a load that waited earlier goes first. This holds whether or not the loads hit the tags.
   * - A load, then a load to the same line one or more cycles later
     - The later load may take its data from a line buffer. It returns the same hit and data as the earlier load unless a store or fill to the line falls between them.
   * - A store, then a load to the same bytes
     - A load accepted after the store's response (hit) sees the store's data. A load accepted between the store's acceptance and its response may see the old or the new data; the core forwards from its own store buffer until the response.
   * - A load, then a store to the same bytes
     - A load accepted before the store sees the old data.
   * - Two stores to one chunk
     - They are written in order of acceptance, and each gets its own response in that order.
   * - A store or fill to a line held in a line buffer
     - A load accepted in the same cycle as the store, or in the cycle after the fill, or later, is not served from that buffer. The buffer entry is invalidated. A fill is compared a cycle later than a store because its port is at the far edge of the block; a line that a fill brings is not in the cache, so a load in the fill's own cycle can only miss.
   * - A fill to a line that is present
     - The fill is discarded and counted. Loads and stores see the cached copy.
   * - A fill of line V offered while the eviction of V is taken
     - The fill is discarded and counted when it is taken, because it was read before the eviction. A fill of V offered after the eviction is taken is installed.
   * - A fill to a set with a store to that set in the queue
     - The fill waits until every store to the set that has looked up its tag has responded. Stores to the set that have not looked up wait until the fill has ended. A store therefore never writes into a victim, and a victim is never evicted without an earlier store's bytes.
   * - A fill that replaces line V, and loads of V
     - A load of V accepted before the fill's write returns V's data (hit). A load of V accepted after it misses. No load returns the new line's bytes as V's.
   * - A load of a line whose fill is in progress
     - It misses until the fill has written the line.
   * - A store to a line whose fill is in progress
     - It misses if it looks up before the fill's write, and hits after it. A store to the fill's set does not look up while the fill is in progress.
   * - A store, and a stream of fills to its set
     - The store looks up between two fills, and responds within the bound given under Stores. Whether it hits depends on whether a fill of the stream replaces its line first, and is free.
   * - Register writes and the counters in one cycle
     - A counter write in access cycle W wins over the event sampled in cycle W-1, which is lost. Events sampled from W on are counted on top of the written value.
   * - A register access during a ``clk`` reset
     - See Resets.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``.
The core sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until ``reg_ack`` is high.
The cache performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read.
The core lowers ``reg_req``, and the cache lowers ``reg_ack``.
The core raises ``reg_req`` again only after ``reg_ack`` is low.
An access takes about four ``reg_clk`` cycles from request to acknowledge.

.. list-table:: Registers (32 bits)
   :header-rows: 1
   :widths: 8 22 10 60

   * - Addr
     - Name
     - Access
     - Meaning
   * - 0
     - ``CONTROL``
     - RW
     - bit 0 ``LB_ENABLE`` (reset 1): loads may be served from line buffers. Bit 1 ``COUNT_FREEZE`` (reset 0, fourth revision only): the event counters hold (see Freezing the counters). In the first three revisions bit 1 reads 0 and writes to it are ignored. Other bits read 0.
   * - 1
     - ``STATUS``
     - RO, W1C
     - bit 0 ``INIT_DONE``: the tag initialization after reset has ended. Bit 1 ``FILL_DISCARDED``: a fill was discarded; writing 1 clears it, unless a fill is discarded in the same cycle. Other bits read 0.
   * - 2
     - ``LOAD0_COUNT``
     - RW
     - loads accepted on port 0
   * - 3
     - ``LOAD1_COUNT``
     - RW
     - loads accepted on port 1
   * - 4
     - ``LB_HIT_COUNT``
     - RW
     - loads served from a line buffer without a line read (both ports)
   * - 5
     - ``LINE_READ_COUNT``
     - RW
     - line reads from the arrays for loads (one for two loads that share a read)
   * - 6
     - ``STORE_COUNT``
     - RW
     - stores accepted
   * - 7
     - ``STORE_MISS_COUNT``
     - RW
     - stores that responded with a miss
   * - 8
     - ``FILL_COUNT``
     - RW
     - fills written into the arrays
   * - 9
     - ``EVICT_COUNT``
     - RW
     - evictions taken by the L2
   * - 10
     - ``ARB_WAIT_COUNT``
     - RW
     - loads that waited one cycle for the arrays
   * - 11
     - ``DISCARD_COUNT``
     - RW
     - fills discarded because their line was present, or because they were offered while their line's eviction was taken
   * - 12
     - ``REVISION``
     - RO
     - bits 3:0: the revision of the layout (see below). Other bits read 0, and writes are ignored.
   * - 13 to 15
     - reserved
     - RO
     - read 0; writes are ignored

Address 12 is reserved in the first and second revisions and reads 0 there, so software can tell the third revision from the earlier ones.

.. list-table:: ``REVISION`` in each revision
   :header-rows: 1
   :widths: 30 70

   * - Revision
     - Value read at address 12
   * - first
     - 0
   * - second
     - 0
   * - third
     - 3
   * - fourth
     - 4

Counters are 32 bits and wrap.
A write sets a counter to the written value.
All registers take their reset values at a reset of the ``clk`` side, not at a reset of the ``reg_clk`` side.
``REVISION`` is a constant, which no reset of either side changes.

The ``clk`` side performs each access in one ``clk`` cycle, the access cycle.
It is the cycle that begins at the third rising edge of ``clk`` after the rising edge of ``reg_clk`` at which the cache takes the request, which is the first rising edge of ``reg_clk`` at which ``reg_req`` is high once ``reg_ack`` is low and, after a reset of the ``reg_clk`` side, once the ``clk`` side has ended the old handshake (see Resets).
A write takes effect from the cycle after the access cycle, and a read returns the registers' values in the access cycle.
The request reaches the synchronizer's first flip-flop within one ``clk`` period of that ``reg_clk`` edge, setup included (the crossing's maximum delay in the constraints, which sign-off checks).
So the access cycle begins at the third rising edge of ``clk`` when the first one comes later than the request's delay and setup, and otherwise, or where that flip-flop does not resolve, at the fourth: never earlier than the third and never later than the fourth.
The request's delay is not given beyond that bound, so software and a bench that need the exact cycle allow for both; the project's bench, in simulation without delays, counts on the third wherever the ``reg_clk`` edge lies at least 0.2 ns from every ``clk`` edge, and otherwise allows a window of cycles around it.

Freezing the counters
~~~~~~~~~~~~~~~~~~~~~

In the fourth revision, ``CONTROL.COUNT_FREEZE`` holds the ten counters at addresses 2 to 11, so that software can read them as one sample.
Each event reaches the register file as a strobe, and it is counted only if ``COUNT_FREEZE`` is 0 in the cycle in which its strobe arrives, the event's sampling cycle.
A counter shows an event from the second cycle after its sampling cycle, so a read returns the events sampled up to two cycles before its access cycle.
``COUNT_FREEZE`` takes a written value from the cycle after the write's access cycle.
So an event whose sampling cycle is the access cycle of the write that sets the bit is counted, and one whose sampling cycle is the access cycle of the write that clears it is not.
A write to a counter still sets it while the counters are frozen.
``COUNT_FREEZE`` is cleared by a reset of the ``clk`` side and not by a reset of the ``reg_clk`` side.
Every write to ``CONTROL`` also loads ``LB_ENABLE`` from bit 0, so software writes bit 0 back with its current value: 3 to freeze and 1 to release, with the line buffers on.

.. list-table:: Sampling cycle of each counted event (cycles of ``clk``)
   :header-rows: 1
   :widths: 22 44 34

   * - Counter
     - Event
     - Sampling cycle
   * - ``LOAD0_COUNT``
     - a load accepted on port 0 in cycle T
     - T + 1
   * - ``LOAD1_COUNT``
     - a load accepted on port 1 in cycle T
     - T + 1
   * - ``LB_HIT_COUNT``
     - a load accepted in cycle T and served from a line buffer (two in one cycle count 2)
     - T + 1
   * - ``LINE_READ_COUNT``
     - the line read of a load accepted in cycle T
     - T + 2, or T + 3 for a load that waited one cycle for the arrays
   * - ``STORE_COUNT``
     - a store accepted in cycle T
     - T + 1
   * - ``STORE_MISS_COUNT``
     - a store response with ``st_resp_hit`` low in cycle R
     - R
   * - ``FILL_COUNT``
     - a fill written into the arrays, in the fill's last cycle: after an eviction taken in cycle H; or accepted in cycle A with no eviction, while no store is in flight
     - H + 6; A + 10
   * - ``EVICT_COUNT``
     - an eviction taken (``evict_valid`` and ``evict_ready`` high) in cycle H
     - H + 1
   * - ``ARB_WAIT_COUNT``
     - a load accepted in cycle T that waits one cycle for the arrays
     - T + 1
   * - ``DISCARD_COUNT``
     - a fill accepted in cycle A and discarded, in the fill's last cycle, while no store is in flight
     - A + 6

A fill's last cycle is the cycle before ``fill_ready`` rises again when the port opens at once.
A load served from a line buffer, or one that misses in the tags, reads no line, so ``LINE_READ_COUNT`` does not count it (from the RTL: the line read's strobe is the registered way enable of the arrays); the bench holds ``LB_HIT_COUNT``, ``LINE_READ_COUNT`` and ``ARB_WAIT_COUNT`` within bounds, not to exact values.
The table does not give the sampling cycle of ``FILL_COUNT`` or ``DISCARD_COUNT`` for a fill that meets a store in flight, since this section does not give how long such a fill lasts; both are open.

Resets
------

Each side has its own active-low reset, taken in through a two-flop synchronizer and applied synchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the load pipelines, line buffers, store queue, fill and evict state, counters and ``CONTROL``. After ``rst_n`` rises, the tags and the replacement and dirty bits of all 256 sets are cleared in 256 cycles. All ready outputs are low from the third cycle after ``rst_n`` falls (the synchronizer's delay) until that initialization ends, and ``STATUS.INIT_DONE`` is then set. Loads, stores and fills that were in flight are dropped without a response. Responses due in the first two cycles after ``rst_n`` falls still come, and none after. An eviction that was offered is withdrawn.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Clears the register port's ``reg_clk`` side: ``reg_ack`` and ``reg_rdata`` are low from the third ``reg_clk`` cycle after ``reg_rst_n`` falls. The ``clk`` side is not reset. An access that was in progress is dropped: a write may or may not take effect. A new request is taken once the ``clk`` side has ended the old handshake, which it does within a few ``clk`` cycles. A request that the core keeps high through the reset is taken again after it, so a write can be made twice.
   * - both
     - 4 ``reg_clk`` cycles
     - Both of the above.

The reset inputs may be asserted at any time, in any phase of any transfer.
A reset of the ``clk`` side never shortens a high ``reg_ack``.
``reg_ack`` does not rise during a ``clk`` reset or the initialization that follows it, except up to three ``reg_clk`` cycles after ``rst_n`` falls, for an access performed before the reset.
A request raised during the reset or the initialization is performed when the initialization ends.
A register access whose request is pending when a ``clk`` reset begins is completed in one of two ways, and which is free: with the values from before the reset (the access was performed before the reset reached it), or after the initialization ends, with the reset values.
A write that was performed before a ``clk`` reset is cleared by that reset.

Scan
----

In shift mode ``scan_en`` is high, both clocks run at 10 ns, and each chain shifts one bit a cycle from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 3 run through banks 0 to 3, chain 4 through the top's ``clk`` registers and chain 5 through the top's ``reg_clk`` registers.
The chains invert, since each scan flip-flop has an inverting output.
While ``scan_en`` is high the memories are disabled.
In functional operation ``scan_en`` must be low; ``scan_in`` is then ignored and ``scan_out`` is don't care.
