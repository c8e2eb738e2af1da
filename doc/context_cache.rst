Context cache and SRAM controller
=================================

The context unit keeps the state of 4,096 open exchanges in the SRAM and caches 1,024 of them on chip. Six clients share one in-order pipeline: the command unit, write stream and read stream of each port. The walker ports' chunk reads, the command units' list writes and index reads, and the pool allocator go straight to the SRAM request queue. The SRAM controller runs in the sram domain behind a pair of gray-pointer FIFOs and adds and checks the SEC-DED code.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Storage
     - Contents
   * - index table
     - 4,096 x 12 bits
     - 3 EBRs
     - per context: cached, dirty, slot[9:0]
   * - context cache
     - 1,024 slots x 4 items x 64 bits
     - 16 EBRs (one RAM per item)
     - items 0 to 3 of the context in the slot
   * - slot tag and poison
     - in item 2 bits [63:51] of each slot
     - none extra
     - the context that owns the slot, and a poison flag

A context is four 72-bit items in the SRAM (8 words at ``8c``), so the cache holds four items per slot. Items 4 to 7 of the interface's context table have no place in the SRAM layout and are not kept: reads of them alone return zero, and writes to them are ignored. The read stream keeps its send state on chip.

Item 2 bits [63:52] of every slot hold the slot's own context, which the victim choice reads back, and bit [51] is set when a fill met an uncorrectable error. Clients see bits [63:51] as zero. A poisoned slot answers every read with ``error`` until item 2 is written or the context is reopened. The flag is written back with the item, so it survives an eviction. The slot tag costs no extra EBR, which keeps the unit at the 19 EBRs of the architecture.

There are no pin counts. The miss engine blocks the pipeline, so no other request holds a slot while a miss is served, and the slot being filled can't be read.

Pipeline
--------

Every request passes three stages in the core clock.

1. Arbitration. A round robin over the six clients picks one request a cycle into the Q register. The command unit's ``ctx_open``, context port and ``ctx_close`` share its lane; when more than one is valid, open goes first, then the port, then close.
2. Q. The index table is read at Q's context. Q moves to L only in a cycle where L is empty, which is also the cycle its own entry is read. No table write can happen in that cycle, so L never uses a stale entry. This costs one cycle per request: the pipeline takes a request every two cycles (45 M/s).
3. L. On a hit, a read starts the item RAM read, a write stores the masked items and sets dirty, and a close reads the slot and writes item 0 with the open bit cleared in the next cycle. On a miss, L holds the request and the miss engine starts.

Responses share one 256-bit bus. The item RAM's output register holds a response until its client takes it, so no item RAM read starts while a response is pending. The command units take every response at once (their ports have no ready). A write needs no response.

``ctx_open`` is a write of all four items with zeros. A write that covers all four items needs no fill.

Miss engine
-----------

1. Slot choice. Slots are used in order after reset; once all are used, a hand walks them round (FIFO replacement).
2. Victim. The slot is read, its tag taken from item 2, and the victim's index entry read and cleared. A dirty victim is written back, items 0 to 3, into the SRAM request queue.
3. Fill. Unless the request writes all four items, items 0, 1, 3 and 2 are read in that order. Each is written into the slot as it returns. Item 2 comes last so that it carries the poison flag of the whole fill.
4. Install. The index entry is written, clean, and L looks the request up again a cycle later, as a hit.

A context evicted while a request for it waits in Q is found missing when Q moves on and is filled again. Its write-back is in the SRAM queue ahead of that fill, so the fill reads the written-back data.

SRAM queue and return path
--------------------------

Eight sources feed the request FIFO through a round robin, one item a cycle: the miss engine, the allocator, two chunk readers, two list writers and two index readers. The FIFO is the order point of every SRAM access.

A list write and an index read are accepted only in the cycle they enter the FIFO. A chunk read returns each item as of the cycle its read entered the FIFO. A walker learns of a chunk only after the command unit's list writes for it were accepted, so it always sees them (model counterexamples 1 and 2 below). A list write below item 0x4000 would bypass the cache and is dropped.

Returns carry a 3-bit tag: fill, allocator link, chunk reader A or B, index read A or B. Every consumer has room reserved before its read is issued (the chunk readers hold a 32-entry buffer for a whole chunk), so the core side takes a return every cycle and the return path never waits on a client.

A chunk read is the index entry (item ``0x4000 + 16c + e``), then the 16 descriptors of the chunk it names (``0x14000 + 16n + i``). An entry with an uncorrectable error, or one that names a chunk beyond the pool, gives 16 descriptors flagged in error.

Pool allocator
--------------

The 27,648 chunks are handed out from three places, in this order:

- a 16-entry stack of free chunk numbers in LUT RAM;
- never-used chunks, counted up from 0;
- a free list threaded through the free chunks themselves in the SRAM: item 0 of a free chunk holds the number of the next one.

A freed chunk goes on the stack while it has room, else it is written to the head of the SRAM list (one item). While never-used chunks remain, the list is not read. When the stack falls to 8 entries, the allocator fetches the list head's link (one item) and moves the head onto the stack. The structure costs no EBR and no SRAM space, and needs no clearing at reset. Its SRAM cost is one item write per spilled free and one item read per fetched chunk, both zero while allocations and frees balance. ``POOL_FREE`` is a counter kept with every grant and free. An allocation when the counter is zero is answered ``empty`` at once, and nothing waits for pool space. A link read with an uncorrectable error ends the list, and the chunks behind it are taken out of the count.

SRAM controller
---------------

The controller drives the SRAM I/O cells (``sram_io``), which register the address, control and write data and capture read data on the falling edge of ``clk_sram``. Each item is two words, the lower address first. The controller takes an item every two cycles. Write data leaves two cycles after its address, as the SRAM expects. Read data reaches the controller four cycles after the address register (``READ_DELAY``), which the testbench checks against the SRAM model. The SEC-DED syndrome and the correction take a cycle each. A read is issued only when the return FIFO has room for it and for every read in flight. The SRAM is deselected in reset.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From
     - To
     - Kind
     - What crosses
   * - core
     - sram
     - gray-pointer FIFO, 16 x 87 bits
     - requests: write, item, data, tag
   * - sram
     - core
     - gray-pointer FIFO, 16 x 69 bits
     - returns: tag, uncorrectable, corrected, data

Bandwidth
---------

We take the worst case of the specification: 4,096 open exchanges of 16 64-byte blocks, lanes and context cache full, both ports at 3.6 Gb/s. A block with its trailer is 68 bytes, so each port moves 6.62 M blocks/s, and the two together 827 K exchanges/s. The SRAM gives 125 M words/s. Per exchange, in 36-bit words:

.. list-table::
   :header-rows: 1

   * - Access
     - Words
   * - list writes: 16 descriptors and one index entry
     - 34
   * - chunk load by the walker (lanes full)
     - 34
   * - allocator: one spill and one fetch at most
     - 4
   * - context: open evicts a dirty victim (8), first frame misses: fill and dirty victim (16)
     - 24
   * - index read at close
     - 2
   * - total
     - 98

That is 81.1 M words/s, 65 % of the SRAM. If every context access of an exchange misses (open, frame read, verdict write, end read, close), the context share grows to 72 words and the total to 120.7 M words/s, 97 %. With the 4-word context moves that the architecture assumed, the usual case would be 71.1 M words/s. Our moves are 8 words because the write stream needs items 0 to 2 and the command unit items 2 and 3. The controller reaches the full 125 M words/s only with a full queue; queueing is not measured.

Model
-----

``make -f mk/model_context.mk model-context`` checks the pipeline above cycle by cycle in Murphi (``models/context.m``), outside CI. It has 3 contexts, 2 slots, one item per context with two values, an SRAM request queue and return FIFO of one entry each, and a one-stage SRAM pipe whose pace is chosen freely every cycle. Every cycle one new request may arrive: a read, a write, an open or a close of any context, a list write of the one pool item, or a chunk read of it. It checks:

- ownership: no two contexts in one slot, every cached context owns its slot's tag, the victim's index entry names the victim's slot, no hit while a miss is served;
- data: every read returns the last write accepted before it, from any client, across evictions and fills (a ghost copy), and every chunk read returns the last list write that entered the queue before its read;
- order: read responses leave in acceptance order;
- deadlock: from every state, a state with nothing in flight is reachable, and no state is stuck.

It leaves out: more than one item per context and the fill order, port resets and the reset sweep, the response-pending stall, ECC and poison, the allocator, clients' fairness, and the SRAM's two words per item.

.. list-table:: Counterexamples
   :header-rows: 1

   * - Counterexample
     - Fix
     - Test
   * - 1: a list write waiting in a source register is overtaken by a chunk read of the same item granted first, and the walker reads the old descriptor
     - a list write is accepted only in the cycle it enters the request FIFO
     - ``counterexample 1`` in the unit testbench
   * - 2: a chunk read accepted before a list write to the same chunk returns the new data; checking against the data at acceptance fails
     - the order point of chunk reads is their entry into the FIFO, stated above
     - ``counterexample 2`` in the unit testbench

Tests
-----

``make -f mk/ctx.mk test-ctx`` lints the unit, runs the Verilator testbench ``tests/ctx/tb_context_unit.sv`` and the planted-bug check. The testbench drives ``context_unit`` with ``sram_io`` and a pipelined SRAM model (``tests/ctx/zbt_sram_model.sv``, latency 2, with bit flips on demand). It runs random traffic from all six clients on eight colliding contexts and a sweep that forces evictions, then directed cases: a port reset in mid-traffic and an access in the first cycle after it, single and double errors in contexts (corrected, then poisoned, poison carried through a write-back and cleared), chunk reads with single and double errors in descriptors, the two model counterexamples, the list-write guard, pool exhaustion with spill and fetch through the SRAM list, and a reset in mid-traffic followed by an access in the first cycle after it.

Results
-------

.. list-table:: Out-of-context runs, LFE5U-85F-8, ``make -f mk/ctx.mk time-ctx``
   :header-rows: 1

   * - Unit
     - Target
     - Fmax
     - LUT4
     - FF
     - EBR
   * - ``context_core``
     - 120 MHz
     - 96.7 MHz, missed
     - 3,784 and 72 LUT RAMs
     - 1,470
     - 19
   * - ``sram_controller``
     - 167 MHz
     - 192.4 MHz
     - 443
     - 443
     - 0

The core misses because the index table's output (4.26 ns clock to output) feeds the hit decision and, through it, the item RAM write enables and the index write in the same cycle. The planned fix is to register the index entry and decide the hit a cycle later, which leaves the request rate unchanged since Q already waits for L to empty.

The testbench is not yet a valid check of context data. Its expected read results are queued per client, and under Verilator they come back out of the queue with the check flag clear, so no context read is compared with the model. A planted leak of the slot tag into item 2, which every read would show, is not caught (``make -f mk/ctx.mk ctx-plant`` fails for that reason). The directed checks that compare directly are effective: chunk reads against the written list items, ECC counts and flags, ``POOL_FREE`` and the uniqueness of granted chunks. A 20,000-cycle run with seed 1 also reports one response the testbench did not expect, for the read stream of port A at cycle 14,283, which is not yet explained.

The model run with the sizes above had not finished after 9 minutes (19.9 M states, its queue still growing), so it is past the five-minute limit and must be cut down further. Its earlier runs, with larger queues, produced the two counterexamples above and no other failure before they were stopped.
