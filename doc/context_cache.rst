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
     - 4,096 x 11 bits
     - 3 EBRs
     - per context: cached, slot[9:0]
   * - item store
     - 1,024 slots x 2 items x 65 bits
     - 8 EBRs (one RAM per item)
     - items 0 and 1 of the context in the slot, each with a poison bit
   * - slot tag store
     - 1,024 x 13 bits
     - 1 EBR
     - dirty, and the context that owns the slot

A context is two 72-bit items in the SRAM, words ``8c`` to ``8c+3``. Words ``8c+4`` to ``8c+7`` are reserved and never accessed. Every fill and every write-back moves exactly those four words. The client ports keep their four 64-bit data slots and 8-bit item masks. Only items 0 and 1 exist, so a read returns the items its mask selects in slots 0 and 1 and zero everywhere else, and a write to items 2 to 7 is ignored.

An item's poison bit is set when its fill met an uncorrectable error. A read whose mask selects a poisoned item is answered with ``error``. Writing the item clears the bit. A poisoned item is written back with two of its check bits inverted, so the SRAM copy reads back uncorrectable and the next fill poisons it again. No reserved bit is needed for the flag.

The item store is 130 bits wide, which fills the same 8 EBRs as a 144-bit slot of data and check bits. The check bits are made and checked in the SRAM controller only, so an upset in a cached item is not detected.

The index table is written only by the miss engine and the reset sweep. The dirty bit lives in the slot tag store, which a write hit writes without reading it first. The cache takes 12 EBRs and the two chunk reader buffers 4 more, so the unit's 16 stay inside the 19 of the architecture.

There are no pin counts. The miss engine blocks the pipeline, so no other request holds a slot while a miss is served, and the slot being filled can't be read.

Pipeline
--------

Every request passes three stages in the core clock. Each stage moves on only into an empty stage, so every stage enable comes from a register and the pipeline takes a request every two cycles (45 M/s).

1. Q. A round robin over the six clients takes one request into Q when Q is empty. The command unit's ``ctx_open``, context port and ``ctx_close`` share its lane. When more than one is valid, open goes first, then the port, then close. The index table is read at Q's context in the cycle Q moves to B.
2. B. The index entry is registered here. The table read misses a write made in its own cycle, and B can wait while the miss engine installs and evicts. Every index write is therefore also applied to the entry B holds and to the one C holds (the only bypass).
3. C. The hit is decided from the registered entry. On a hit, a read starts the item store read, a write stores the masked items and sets the slot dirty, and a close reads the slot and writes item 0 with the open bit cleared in the next cycle. On a miss, C holds the request and the miss engine starts.

Responses share one 256-bit bus. A read hit loads the response register a cycle after the item store read, and the response is held there until its client takes it. No read hit is decided while a response is loading or held, and C waits meanwhile. The command units take every response at once (their ports have no ready). A write needs no response.

``ctx_open`` is a write of both items with zeros. A write that covers both items needs no fill.

A port reset holds the port's write stream and read stream not-ready and their responses not-valid. Their requests already taken are finished, writes included, but a read of theirs gets no response, not even after the reset ends. The command unit is not stopped, because it finishes its own work during the reset.

Miss engine
-----------

1. Slot choice. Slots are used in order after reset. Once all are used, a hand walks them round (FIFO replacement).
2. Victim. The slot's items and tag are read, and the victim's index entry is cleared. A dirty victim is written back, items 0 and 1, into the SRAM request queue.
3. Fill. Unless the request writes both items, items 0 and 1 are read and written into the slot as they return, each with its poison bit.
4. Install. The index entry and the slot tag are written, clean. The entry in C is updated by the same write, so C decides again in the next cycle, as a hit.

A context evicted while a request for it waits in Q or B is found missing in C and is filled again. Its write-back is in the SRAM queue ahead of that fill, so the fill reads the written-back data.

SRAM queue and return path
--------------------------

Eight sources feed the request FIFO through a round robin, one item a cycle: the miss engine, the allocator, two chunk readers, two list writers and two index readers. The FIFO is the order point of every SRAM access.

A list write and an index read are accepted only in the cycle they enter the FIFO. A chunk read returns each item as of the cycle its read entered the FIFO. A walker learns of a chunk only after the command unit's list writes for it were accepted, so it always sees them (model counterexamples 1 and 2 below). A list write below item 0x4000 would bypass the cache and is dropped.

Returns carry a 3-bit tag: fill, allocator link, chunk reader A or B, index read A or B. Every consumer has room reserved before its read is issued (the chunk readers hold a 32-entry buffer for a whole chunk), so the core side takes a return every cycle and the return path never waits on a client.

Each chunk reader's buffer (32 x 65 bits, the item and its error flag) is a block RAM of two EBRs. Its output is registered once more in the fabric as the queue head, so that the walker's check-bit logic does not start at the block RAM's clock-to-out. The first item of a chunk therefore reaches the walker two cycles later than from LUT RAM, and the rate is still one item a cycle. The walker takes chunk items through a handshake, and nothing else depends on that latency.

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

The controller drives the SRAM I/O cells (``sram_io``), which register the address, control and write data and capture read data on the falling edge of ``clk_sram``. Each item is two words, the lower address first. The controller takes an item every two cycles. Write data leaves two cycles after its address, as the SRAM expects. Read data reaches the controller four cycles after the address register (``READ_DELAY``), which the testbench checks against the SRAM model. The SEC-DED syndrome and the correction take a cycle each. A write whose tag field has bit 0 set is a poisoned context item, and its check bits 0 and 1 are inverted. A read is issued only when the return FIFO has room for it and for every read in flight. The SRAM is deselected in reset.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From
     - To
     - Kind
     - What crosses
   * - core
     - sram
     - gray-pointer FIFO, 16 x 87 bits
     - requests: write, item, data, tag (poison flag for a write)
   * - sram
     - core
     - gray-pointer FIFO, 16 x 69 bits
     - returns: tag, uncorrectable, corrected, data

Bandwidth
---------

We take the specification's worst case: 4,096 open exchanges of 16 blocks of 64 bytes, lanes and context cache full, both ports in both directions at line rate. That is 23.3 M descriptors/s and 1.46 M exchanges/s. The SRAM gives 125 M words/s. Per exchange, in 36-bit words, with this design's accesses:

.. list-table::
   :header-rows: 1

   * - Access
     - Words
     - Rate
   * - list writes: 16 descriptors and one index entry
     - 34
     - 49.5 M
   * - chunk read by the walker: the index entry and 16 descriptors
     - 34
     - 49.5 M
   * - index read at close
     - 2
     - 2.9 M
   * - context: open evicts a dirty victim, the first frame fills and evicts another, 4 words each
     - 12
     - 17.5 M
   * - allocator: one spilled or fetched free-list link at most
     - 2
     - 2.9 M
   * - total
     - 84
     - 122.3 M (97.8 %)

The specification's table comes to 120.9 M (96.7 %). The difference is the allocator line: a free-list link is a whole 72-bit item, two words, where the table counts one. While allocations and frees balance the stack absorbs both and that line is zero, which gives 119.4 M. The context moves are four words, as the table assumes, so the context share drops from 24 to 12 words per exchange.

The figure holds while each exchange's context misses at most at its open and its first frame. If every context access of an exchange missed (open, frame read, verdict write, end read, close), the context share would be 36 words and the total 157 M, beyond the SRAM. The controller reaches 125 M words/s only with a full queue. Neither the hit rate nor the queueing is measured here.

Model
-----

``make -f mk/model_context.mk model-context`` checks the pipeline above cycle by cycle in Murphi (``models/context.m``), outside CI. It fails if the verifier reports an error or runs past five minutes. The model has the Q, B and C stages, the index read port and its forwarding, the item and tag stores, the response register with a client that takes a response or not in any cycle, the miss engine, an SRAM request queue and return FIFO of one entry each, and a one-stage SRAM pipe whose pace is chosen freely every cycle. It checks:

- ownership: no two contexts in one slot, every cached context owns its slot's tag, every slot's tag names a context cached there unless the slot is being refilled, the victim's index entry names the victim's slot, no hit while a miss is served;
- the bypass: the entry C decides on, and the entry B holds after its first cycle, equal the table;
- data: every read returns the last write accepted before it, from any client, across evictions and fills (a ghost copy), and every chunk read returns the last list write that entered the queue before its read;
- order: read responses leave in acceptance order;
- deadlock: from every state, a state with nothing in flight is reachable.

To finish within five minutes the model is cut down as follows, and it leaves out what is listed:

- 3 contexts, 2 slots, one item per context with two values. A run starts with both slots in use (contexts 0 and 1, clean) and context 2 uncached, so two contexts collide on the slot the hand points at and the third sits in the other.
- At most 4 requests per run, of any kind, one per cycle: read, write, open or close of any context, a chunk read of the one pool item, or a list write to it. After that only idle cycles follow, in which the pipeline must drain.
- Left out: more than one item and the fill order, masks other than all items, the slot ramp after reset and the reset sweep, port resets and dropped requests, ECC and poison, the allocator, more than one client per kind and the clients' fairness, the SRAM's two words per item, and queues deeper than one.

The cut run explores 946,848 states in about 2 minutes (two threads) and finds no error.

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

Each fix can be removed by a switch at the top of the model (``LIST_WRITE_HELD``, ``CHUNK_EXPECT_AT_REQUEST``). ``make -f mk/model_context.mk model-context-counterexamples`` sets each in turn and passes only if the verifier then fails on the chunk-read data check. Both fail within a second.

Tests
-----

``make -f mk/ctx.mk test-ctx`` lints the unit, runs the Verilator testbench ``tests/ctx/tb_context_unit.sv`` for 300,000 cycles of random traffic, and runs the planted-bug check. The testbench drives ``context_unit`` with ``sram_io`` and a pipelined SRAM model (``tests/ctx/zbt_sram_model.sv``, latency 2, with bit flips on demand).

Every request is serialized in a model when it is accepted, and every read response is compared with the model's result for the oldest read of its client. The expected results are kept per client in plain arrays, because under Verilator 5.046 a push onto one queue of an array of queues can replace its contents instead of appending. That fault made the earlier testbench compare almost nothing and report a response nobody had asked for.

The random phase runs all six clients on eight colliding contexts and a sweep that forces evictions, with port B reset in the middle. The directed cases are:

- a port reset with the streams' requests in flight: port A's streams have a read and a write taken, and port B's write stream a read, when port A's reset starts 0 to 11 cycles later, with the context cached or evicted. Each stream must be neither ready nor valid during the reset, port B's read must be answered, and when the reset ends both of port A's streams present a read in the first cycle. One of them must be taken in that cycle, and both must be answered with the written data;
- single and double errors in a context item: corrected, then poisoned, an error only for a mask that selects the poisoned item, poison carried through a write-back and cleared by a write;
- chunk reads with single and double errors in descriptors, the two model counterexamples, the list-write guard, each with the walker side holding ready low in one cycle of three;
- pool exhaustion with spill and fetch through the SRAM list;
- an adapter reset in mid-traffic followed by an access in the first cycle after the sweep.

The testbench also fails on any access to a reserved context word at the SRAM pins.

``make -f mk/ctx.mk ctx-plant`` runs the testbench (20,000 cycles) on three copies of the unit, each with one bug planted, and passes only if all three fail. One lets the slot tag leak into item 1 bits [63:52] of every response. Another leaves a slot clean on a write hit, so an eviction drops the write. The third lets a chunk reader refill its buffer head while the walker holds it, so a descriptor is lost under back-pressure. Each is also a target of its own, ``sim-ctx-plant-tag``, ``sim-ctx-plant-writeback`` and ``sim-ctx-plant-head``, which must fail.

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
     - 125.4 MHz
     - 2,454 and 4 LUT RAMs
     - 1,572
     - 16
   * - ``sram_controller``
     - 167 MHz
     - 182.6 MHz
     - 357
     - 443
     - 0

The core had reached 96.7 MHz. The index table's output (4.26 ns clock to output) fed the hit decision and, through it, the item store write enables and the index write in the same cycle. Registering the entry in B moved that path out. The next two paths were both round robins, the clients' and the SRAM sources', whose turn arithmetic (an add and a modulo) lay between the turn register and the request registers (89.5 MHz, then 119.96 MHz). Both now keep the turn as a mask and pick the lowest set bit. The request rate is unchanged at one every two cycles, and a read hit's response comes two cycles later than before.

Moving the two chunk reader buffers from LUT RAM to block RAM took ``context_core`` from 3,378 to 2,856 logic cells after packing (``TRELLIS_COMB``) and from 12 to 16 EBRs, and the whole ``context_unit`` from 4,115 to 3,585. Before the move the core reached 127.3 MHz. The worst path after it is unchanged in kind (the index table's block RAM output into the hit decision) and 1.9 MHz slower, which we take as placement spread on the one seed run.

The 300,000-cycle run with seed 1 makes 40,049 checks with no error, answering 39,935 reads, with 19,850 context write-backs and 6,016 fills. Seeds 2, 3 and 7 pass at 100,000 cycles. All three planted bugs are caught. The 20,000-cycle random phase evicts few hot contexts, so the write-back plant is caught by the directed port-reset case, not by the random traffic. The nextpnr runs use one seed each, and only the core domain and the sram domain are timed alone, not the crossing.
