Micro-architecture
==================

The cache is built as one top level, ``l1d_cache``, and four copies of one bank partition, ``l1d_bank`` (``u_bank0`` to ``u_bank3``).
Bank b holds chunk b (bytes 16b to 16b+15) of every line in four ``fakeram_256x128`` macros, one per way, and the same chunk of every line buffer.
The top holds the two tag copies (``fakeram_256x128``), the replacement and dirty bits (``fakeram7_256x32``), the line-buffer tags, the load pipelines and their arbitration, the store queue, the fill and evict buffers, the return crossbar, the register port and the reset synchronizers.
Every path between the top and a bank starts at a register.
All but one end at a register on the other side; the exception is the line-read way enable, which goes from a top register to the bank's macro pins in one cycle.

Memories
--------

Each macro sits behind a wrapper (``l1d_sram_256x128``, ``l1d_sram_256x32``) that holds its chip enable low while ``scan_en`` is high.
A macro reads in the cycle after its address is clocked: address, enable and write enable are presented in cycle t and ``rd_out`` is valid in cycle t+1 (240 ps after the edge at the slow corner, with the 10% derate).
The design reads ``rd_out`` only in the cycle after a read.
A tag word holds way w in bits 32w+31 to 32w: bit 31 valid, bits 25:0 the tag (address bits 39:14), the rest zero.
A 256x32 word holds the dirty bit of way w in bit w and the round-robin pointer in bits 5:4, the rest zero.
Both tag copies always hold the same words, because every tag write writes both.

Load pipeline
-------------

Cycle 0 is the cycle of acceptance.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The address is compared with every line-buffer entry. A load that misses the buffers reads its port's tag copy, and allocates a buffer entry. Two loads on both ports to one line share: port 0 owns the read and port 1 follows it. Readiness for cycle 1 is computed. Registers: valid, address, buffer hit, matched entry (one-hot), owner, sharer, allocated entry, and which new owner wins the array slot of cycle 2 if no load waits.
   * - 1
     - An owner compares its tag word and registers hit and way. The allocated entry takes the hit. A buffer-hit load reads its entry's hit bit. The array slot of cycle 2 goes to a load that waited, else to the port-0 owner, else to the port-1 owner. A losing owner waits one cycle with its hit and way. An owner that misses the tags still takes its slot, which then goes unused. The winner's set and allocated entry go to every bank's registers, and its way, as a one-hot enable gated by its hit, to a top register.
   * - 2
     - The way enable from the top selects that way's macro in every bank, which reads the winner's set. Store, fill and evict accesses to the other ways go ahead. The top registers, into each bank, what each port takes in cycle 3.
   * - 3
     - Each bank selects the read way's data, writes it into the allocated line-buffer slice entry, and registers, for each port, the chunk from the read or from a slice entry, or zero. A slice entry that is written in this cycle is forwarded to a read of it.
   * - 4
     - The top merges each port's bank outputs into an even lane (banks 0 and 2) and an odd lane (banks 1 and 3) with AND-OR, and the rotator at the west end forms the 16 bytes. Response register.
   * - 5
     - Response at the port.

A load that waited is one cycle later from cycle 2 on and responds in cycle 6.
A load that misses the tags gets no read and responds with hit low and zero data.
A load that hits a line buffer has no array access and returns through the same cycles from the slice.
For a load at byte address A with chunk c = A[5:4], bank c drives its chunk and bank c+1 (if c < 3) the next, so at most two banks, one on each lane, drive a port.

Array slot and ready
--------------------

Only one line read can happen in a cycle.
Let N(a) be the number of line reads owed by the loads accepted in cycle a (0, 1 or 2, with a shared pair counting once) and w(a) be one when one of them must wait.
The read cycle a+2 has N(a) + w(a-1) candidates, so w(a) = 1 exactly when that sum is 2.
A waiting load always wins its second try, so no load waits twice, provided that at most one new owner is accepted in a cycle that follows a wait.
Ready for cycle a+1 is therefore registered at the end of cycle a from N(a), which depends on the loads being accepted in cycle a:
if w(a) is one, the port of the waiting load is not ready in cycle a+1 and the other port is.
The waiting load responds in cycle a+6, and a load of its port accepted in cycle a+1 could collide with it, which the rule prevents.
Under a stream of two-port misses the ports alternate, and one line read is made in every cycle.
A shared pair is only accepted when both ports are ready, which means w(a-1) = 0, so a pair never waits.

Ready of a port is also dropped for one cycle, decided one cycle ahead, when:

- a fill reads tag copy 0 (port 0),
- a store has waited eight cycles for a tag lookup and no fill of its set holds it back (port 1, so that copy 1 is free). This is decided before the eighth cycle's grant is known, so the ready also drops when that grant comes, and it drops again in every later cycle until the lookup,

and both ports are held low:

- for the four cycles of a fill's write window (see Fills),
- while a store or eviction that has failed eight tries at its macro still waits,
- during reset and the tag initialization.

Line buffers
------------

``LB_ENTRIES`` entries (16) hold recently read lines.
The top keeps, for each entry, ``valid`` (it may be matched), ``hit`` (the result of its allocating load's compare), the line address (34 bits) and an age count.
Each bank keeps the 16-byte slice of each entry, behind one clock gate an entry.

- A load matches entry e when e is valid, its line equals the load's line and ``CONTROL.LB_ENABLE`` is set, unless a store to that line is accepted in the same cycle or was accepted in the cycle before, or a fill to a line of the same set was accepted in the cycle before.
- An allocation made in cycle 0 is written into its entry in cycle 1. During cycle 1 the two allocations of the last cycle are matched as extra entries, so a load in that cycle sees them as if they were written.
- A matching load takes its hit from the entry in its cycle 1, which is after the allocating load's compare, and its data from the slice in cycle 3.
- Port 0 allocates among the even entries and port 1 among the odd ones. Each port has a round-robin pointer and takes the first entry at or after it whose age is at least 5, that is, which no load has matched or allocated in the last five cycles, and which the other port does not match in the same cycle. No load in flight can still read such an entry. If none qualifies, the load reads the arrays without allocating.
- A new entry is valid, unless a store to its line is accepted in the same cycle, in which case it is allocated invalid.
- At the allocating load's compare, ``hit`` takes the result and ``valid`` stays set only on a hit.
- Entries whose line equals a store accepted in the cycle before are invalidated, and so are entries, an allocation of the cycle before among them, whose set equals that of a fill accepted in the cycle before. So are entries whose line equals a store written to the arrays, or the victim of a fill written to the arrays, in this cycle. Entries of a fill's new line need no invalidation at its write, because every one of them missed its compare before it. Invalidation clears ``valid`` only, so loads in flight still read ``hit`` and the slice.

A fill is compared by its set alone. Its set bits are registered on their way from the fill port, which is too far away for a compare of the whole line in the cycle after the acceptance, and the wider match only costs buffer hits.

Store queue
-----------

The queue is a four-entry FIFO of address, data and byte enables, with a lookup state for each entry: new, looking up, or looked up (hit and way).
Stores are not merged.

Lookup
   The oldest new entry reads a tag copy in any cycle in which that copy is free and no fill reads or writes it.
   A copy is free when its port accepts no load, when its load follows the other port's read, or when its load is to the same line as that port's previous load, that line's entry is still valid, no store is accepted in the cycle and no fill was accepted in the cycle before.
   The last rule stands in for a full buffer match, which arrives too late in cycle 0 to steer the tag address. A streaming port leaves its copy free three cycles in four.
   Copy 0 is tried first.
   A copy is read for every accepted load, also for one that leaves it to a store, so that its enable does not wait for the compare.
   A store to a set that has a fill in progress does not look up.
   The compare follows one cycle later.
   After eight cycles without a lookup, port 1's ready drops so that copy 1 becomes free (see Array slot and ready).
   Cycles in which a fill of the entry's set holds it back count towards the eight.
   From the same decision a register in the queue closes the fill port, also when a fill of the set holds the entry back in that cycle, because a stream of fills to the set could otherwise cover every cycle in which the drop frees a copy.
   The register is fed from registers alone, so it is cleared by the compare that follows the lookup rather than by the late grant, and ``fill_ready`` follows it a cycle later. ``fill_ready`` is therefore low from the second cycle after the eighth through the second cycle after the lookup.

Lookup bound
   Counted from the cycle in which an entry becomes the oldest new one (cycle 0), and leaving out the cycles in which the L2 holds off an eviction, the entry looks up within the cycles below.

   .. list-table::
      :header-rows: 1
      :widths: 52 24 24

      * - Part
        - No older store
        - Three older stores
      * - cycle in which the blocking fill ends its wait
        - 8
        - 33
      * - cycles from there to the fill's tag write
        - 25
        - 25
      * - cycles until port 1's drop frees copy 1
        - 2
        - 2
      * - lookup at the latest in cycle
        - 35
        - 60

   Port 1's drop is decided in every cycle from cycle 7 in which no fill of the set holds the entry back, and a fill holds it back only from the second cycle after its acceptance.
   A fill accepted in cycle 7 or 8 therefore comes too late, and the closed port lets no later one in, so only a fill of the set accepted by cycle 6 can block the lookup.
   That fill ends its wait in cycle 8 at the earliest, and not before the older looked-up stores of its set have left the queue.
   A store at the arrays takes at most 9 cycles while it stays below eight failed tries (a read, seven failed writes each tried again in the next cycle, and the write), and at most 13 once the load ports are held (three more failed tries from loads accepted before the hold), after which the next store meets no line read.
   Three older stores, the first reading in cycle 1, take at most 9, 9 and 13 cycles, so the last leaves the queue in cycle 32.
   From the end of its wait the fill needs four cycles to read its tags, compare and issue the evict read, twelve for the evict read (eight failed tries, three more from loads accepted before the hold, and the read), four to load and hand over the victim, and five for the window and the write.
   Port 1's drop is decided in the cycle after the tag write and frees copy 1 in the next.

Array access
   Only the oldest entry reaches the arrays, from the second cycle after its compare.
   A miss responds at once.
   A hit sends a read command for its chunk (bank ``addr[5:4]``, its way and set) to the bank.
   In the next cycle the bank merges the enabled bytes into the read data and writes the chunk back, and keeps the merged chunk in a register.
   A read that collides with a line read, a fill write or an evict read on the same macro is retried in the next cycle.
   A write that collides writes the kept chunk in the next cycle, which a line stream leaves free, or later if a fill's use of the 256x32 and the tags withholds it then.
   The command is prepared a cycle ahead, with the entry's set, way, data and byte enables in registers and a command for each outcome of the collision check, so that the banks get registers and one choice.
   The outcome of a write's collision has its own copy of the set and way, those of the entry being written, because the other outcome may start the next entry's read.
   After eight failed tries both load ports are held until the write is done.
   In the cycle of the write the matching buffer entries are invalidated, and the 256x32 word of the set is read.
   In the next cycle, if the way's dirty bit was clear, the word is written back with it set.
   The store then responds with hit and leaves the queue.
   Only one update of a 256x32 word is in flight, because entries reach the arrays one at a time.
   A store's start and its kept write are withheld in the cycles in which a fill reads or writes the 256x32 and the tags, so the two never meet at the macro.

A store takes about two cycles at the arrays, so the queue drains at about one store in two cycles.

Fills
-----

A fill is held in the fill buffer (address and 512 bits) at the east end of the top.
The buffer takes the port's address and data, behind a clock gate, in every cycle in which the port is open.
The port opens in the cycle after a fill ends and otherwise only for a fill that was offered and not taken in the cycle before, which a register at the port records. The store port is open in every other cycle with room, so it keeps its full rate while no fill waits, and the two take turns while both have work.
While a store's lookup keeps the port closed (see Store queue), the store port is open in every cycle with room, and a fill that ends in that time opens the fill port once the store has looked up, so that its end still shows at the port.
The rest of the top sees the fill from the cycle after its acceptance, by a registered acceptance and a second copy of the line, so step 1 begins in the second cycle after the acceptance.

1. Wait until no store to the fill's set has looked up or is looking up (an older store always makes progress, so this ends).
2. Drop port 0's ready for the next cycle, and in that cycle read tag copy 0 and the 256x32 word of the set. Both words are registered as they leave the macros.
3. Compare, in the cycle after the words are registered. A present line is discarded and the fill ends in the next cycle. Otherwise choose the victim: the lowest invalid way, else the pointer's way.
4. If the victim is valid and dirty, read it from all four banks, load it into the evict buffer with its address, and offer it on the evict port until the L2 takes it. The evict read is held on until it meets no line read, so the banks read the same chunk once more in the next cycle. The port shows the buffer through one AND with a copy of the valid register for each bank's chunk. Step 5 begins in the second cycle after the L2 takes the line.
5. Load each bank's fill register with its chunk and hold both load ports for four cycles (w1 to w4). Loads accepted before w1 have all read the arrays by w3. In w4 the tag word (with the new tag and valid in the victim way) is written to both copies, the chunk to the victim way in every bank, and the 256x32 word with the victim's dirty bit cleared and the pointer moved past the victim. Buffer entries of the victim and of the new line are invalidated. The fill ends.

A fill that was being offered at the port in the cycle in which the L2 took the eviction of the same line is marked at the port, and discarded at its compare, because its data was read before the eviction.
The mark has no reset, since a ``clk`` reset does not end the offer: it clears when the fill is taken or in a cycle with ``fill_valid`` low, and the L2's low cycle in the first reset clears its power-up value (interface, Fills and evictions).

Stores to the fill's set do not look up from step 1 until the fill ends, and the tags and dirty bits of that set do not change in that time, so the words read in step 2 are still current in step 5.

Bank partition
--------------

A bank is ``l1d_bank`` with parameter ``LB_ENTRIES``.
All its inputs but ``rd_way_en`` are registered inside the bank at the clock edge, and used in the following cycle.
All its outputs come straight from registers.
In each cycle a macro serves at most one of, in priority order: a line read, a fill write, an evict read, a store command.

.. list-table:: Bank ports
   :header-rows: 1
   :widths: 22 7 9 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``scan_en``, ``scan_in``
     - in
     - 1
     - scan shift
   * - ``scan_out``
     - out
     - 1
     - scan chain output (tied low in RTL)
   * - ``rd_set``
     - in
     - 8
     - set of the line read in the next cycle
   * - ``rd_alloc``, ``rd_entry``
     - in
     - 1, 4
     - the line read of the next cycle fills slice entry ``rd_entry``; the write happens one cycle after the read
   * - ``rd_way_en``
     - in
     - 4
     - one-hot way of the line read in this cycle, from a top register, straight to the macros
   * - ``outN_en``
     - in
     - 1
     - port N takes this bank's chunk in the next cycle (N = 0, 1)
   * - ``outN_slice``, ``outN_entry``
     - in
     - 1, 4
     - the chunk comes from slice entry ``outN_entry``; else from the line read of this cycle
   * - ``st_cmd``
     - in
     - 2
     - store command for the next cycle: 0 none, 1 read, 2 merge and write, 3 write the kept chunk
   * - ``st_set``, ``st_way``
     - in
     - 8, 2
     - store set and way
   * - ``st_data``, ``st_be``
     - in
     - 128, 16
     - store data and byte enables, taken with a read command
   * - ``fill_load``, ``fill_data``
     - in
     - 1, 128
     - load the fill register with this bank's chunk
   * - ``fill_wr``
     - in
     - 1
     - write the fill register to way ``vic_way`` of set ``vic_set`` in the next cycle
   * - ``ev_rd``
     - in
     - 1
     - read way ``vic_way`` of set ``vic_set`` in the next cycle; the chunk is on ``ev_data`` from the second cycle after the read until the next evict read
   * - ``vic_set``, ``vic_way``
     - in
     - 8, 2
     - the fill's set and victim way
   * - ``outN_data``
     - out
     - 128
     - port N's chunk, zero unless enabled
   * - ``ev_data``
     - out
     - 128
     - the chunk of the last evict read

A store command or evict read that meets a higher-priority access on its macro does nothing, and the top, which sees the same registers, retries it.
The merge command merges the enabled bytes of ``st_data`` into the macro's read data of this cycle and writes the result, and always keeps the merged chunk; command 3 writes the kept chunk.

Register port
-------------

``l1d_reg_port`` holds the ``reg_clk`` side and the ``clk`` side of the handshake.
The ``reg_clk`` side registers ``reg_write``, ``reg_addr`` and ``reg_wdata`` when it takes a request and raises an internal request, which reaches ``clk`` through a two-flop synchronizer (``l1d_sync``).
The ``clk`` side performs the access in the cycle in which it first sees the request and is up (out of reset and initialized), keeps the read data, and raises its acknowledge.
The acknowledge returns through a two-flop synchronizer, and the ``reg_clk`` side registers the read data and raises ``reg_ack`` one cycle later.
The ``clk`` side clears its acknowledge only when the synchronized request is low, whether or not ``rst_n`` is asserted, and raises none while it is down.
Its up state also reaches ``reg_clk`` through a synchronizer. If the ``reg_clk`` side sees the acknowledge while the ``clk`` side is down, it withdraws the request and raises it again once the acknowledge has fallen, so the access is repeated after initialization.
After its request falls, the ``reg_clk`` side keeps ``reg_ack`` high until the ``clk`` side's acknowledge has fallen too, and only then takes a new request.

Resets
------

``rst_n`` and ``reg_rst_n`` each pass through a two-flop synchronizer (``l1d_reset_sync``) in their own domain and are then used as synchronous resets.
The ``clk`` side's synchronized reset also resets the banks, a cycle later, from a register for each bank.
After the ``clk`` reset, a sweep counter writes zero to word i of both tag copies and the 256x32 in cycle i, for i = 0 to 255, with all ready outputs low; ``INIT_DONE`` is set at the end.

Scan
----

Every flip-flop becomes a scan flip-flop after synthesis, and chains are stitched by placement, apart for each clock.
Clock gates (``l1d_clock_gate`` around ICGx1) take ``scan_en`` on their test enable.
