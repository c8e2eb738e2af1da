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

A context is two 72-bit items in the SRAM, words ``8c`` to ``8c+3``. Words ``8c+4`` to ``8c+7`` are reserved and never accessed. Every fill and every write-back moves exactly those four words. A close of a context that is not cached writes item 0 alone (see Close). The client ports keep their four 64-bit data slots and 8-bit item masks. Only items 0 and 1 exist, so a read returns the items its mask selects in slots 0 and 1 and zero everywhere else, and a write to items 2 to 7 is ignored.

An item's poison bit is set when its fill met an uncorrectable error. A read whose mask selects a poisoned item is answered with ``error``. Writing the item clears the bit. A poisoned item is written back with two of its check bits inverted, so the SRAM copy reads back uncorrectable and the next fill poisons it again. No reserved bit is needed for the flag.

The item store is 130 bits wide, which fills the same 8 EBRs as a 144-bit slot of data and check bits. The check bits are made and checked in the SRAM controller only, so an upset in a cached item is not detected. A check on chip would fit the same 8 EBRs (72 bits per item, the poison flag kept as two inverted check bits), but the read response and the victim write-back would each need a decode. By our count that costs every read hit a cycle (one every four cycles instead of three), so it does not fit with a single stage and was not attempted.

The index table is written only by the miss engine and the reset sweep. The dirty bit lives in the slot tag store, which a write hit writes without reading it first. The cache takes 12 EBRs and the two chunk reader buffers 4 more, so the unit's 16 stay inside the 19 of the architecture.

There are no pin counts. A slot being filled is in the fill table (see Miss engine) and has no index entry until its install, so no request can hit it.

Pipeline
--------

Every request is first taken into a request register of its own, then passes three stages in the core clock. Each stage moves on only into an empty stage, so every stage enable comes from a register and the pipeline takes a request every two cycles (45 M/s).

0. Intake. Each of the ten request sources (six context ports, two ``ctx_open`` and two ``ctx_close``) has one register and a ready flop, which is high while the register will be empty in the next cycle. A request is taken when its valid meets that ready, and it is served later, so no ready at the unit's boundary depends on a valid. The registers are handed to Q oldest first, from an age matrix, so C decides requests in the order they were taken. A miss that parks (see Miss engine) finishes after later requests of other contexts, but never after a later request of its own context or a later read of its own client. Requests taken in the same cycle go in the order context ports (client number), opens, closes. A source can take a new request one cycle after its register is handed on.
1. Q. Q takes the oldest waiting request when Q is empty. The index table is read at Q's context in the cycle Q moves to B.
2. B. The index entry is registered here. The table read misses a write made in its own cycle, and B can wait while the miss engine installs and evicts. Every index write is therefore also applied to the entry B holds and to the one C holds (the only bypass).
3. C. The hit is decided from the registered entry. On a hit, a read starts the item store read, and a write or a close stores its items and sets the slot dirty. On a miss, C holds the request and the miss engine starts, except for a close (see Close).

Responses share one 256-bit bus. A read hit loads the response register a cycle after the item store read, and the response is held there until its client takes it. ``ctx_rsp_valid`` is that register's flag. No read hit is decided while a response is loading or held, and C waits meanwhile. The command units take every response at once (their ports have no ready). A write needs no response.

``ctx_open`` is a write of both items with zeros. A write that covers both items needs no fill.

A port reset holds the port's write stream and read stream not-ready and their responses not-valid. Their requests already taken are finished, writes included, but a read of theirs gets no response, not even after the reset ends. This covers a request that waits in its intake register through the reset: it is marked there and its read is dropped in Q. The command unit is not stopped, because it finishes its own work during the reset.

``port_rst`` comes from the reset sequencer in another unit, so it is registered once on entry (``port_reset``), and the port's stream logic inside the unit follows that copy. Only the streams' intake ready flops, their response flags and the chunk readers' handshake flops take ``port_rst`` itself, as the next value of the copy, so that each of them changes in the same cycle as the copy. The streams' ready and response valid therefore fall in the cycle after ``port_rst`` rises and come back in the cycle after it falls.

Miss engine
-----------

1. Slot choice. Slots are used in order after reset. Once all are used, a hand walks them round (FIFO replacement).
2. Victim read. The slot's items and tag are read into registers.
3. Fill. Unless the request writes both items, items 0 and 1 are offered to the SRAM request queue from the cycle the victim is read, and written into the slot as they return, each with its poison bit.
4. Victim clear. The victim's index entry is cleared, and a dirty victim is written back, items 0 and 1, into the SRAM request queue behind the fill. Its first item can be granted in the cycle the index entry is cleared.
5. Park. Once the fill and any write-back have been granted, the request leaves C into its fill table entry, and C takes the next request. A write stores its items in the slot as it parks.
6. Install. The oldest table entry is installed once it has parked and both fill items are in its slot. The index entry and the slot tag are written, the tag dirty for a write, and a read is answered from the slot like a read hit.

A write of both items (an open) needs no fill and takes no table entry. It is stored in its slot as it is installed, with the slot dirty, at the end of the miss engine's steps, and leaves C.

The fill table holds two misses, so two fills can be in flight while C serves hits. Each entry keeps the slot, context, client, mask, op, a drop flag and a count of fill items returned. Fill items return in the order the fills were granted, which is the table order, so each goes to the oldest entry not yet filled. A miss waits in C while the table is full. C holds a request while the table has an entry of its context, and a read while the table has a read of its client, so that a context's requests and a client's responses keep their order. A fill item of an item that its parked write has stored is dropped. The tag store, the item store's read port and the response register are shared by the install and C's hits, so a hit waits while the oldest entry is parked and filled, whether it installs in that cycle or not, and a write hit waits while a fill item is written. The store addresses are then chosen by flops only. The install waits while the victim read, the victim clear or an open's install has the ports.

The miss engine's steps up to the park still hold C, because C holds the missing request. No hit can therefore touch the victim's slot between the victim read and the clear. The hand moves one slot a miss over 1,024 slots, so it never reaches a slot still in the table. A simulation check in the pipeline stops if it does.

The fill goes out before the victim's clear and write-back, so that the victim's steps and the write-back's SRAM cycles fall inside the fill's round trip. The two accesses are to different contexts, because the victim is cached and the filled context is not. The victim's items are held in registers one cycle after the victim read, while the fill's first return comes several cycles after its grant, because every SRAM access crosses to the sram clock and back through the two FIFOs. A simulation check in the pipeline stops on a fill return of its own miss during the victim read. An open needs no fill and keeps the order victim read, clear, write-back, install.

A context evicted while a request for it waits in Q or B is found missing in C and is filled again. A miss parks only after the victim's write-back has been granted and holds C until then, so that write-back is in the SRAM queue ahead of the later fill, which reads the written-back data.

Close
-----

A close writes item 0 as zero, which clears the open bit and every other field, and leaves item 1 alone. The intake gives it mask 01 and zero data. A closed context is read only to find it closed, and its next open writes both items, so the close needs no copy of the old item 0. It therefore needs no slot either.

- A close that hits is a write hit of item 0.
- A close that misses takes no slot and starts no miss. C offers item 0, all zero, to the SRAM request queue as one item write from the cache's source, and the close leaves C in the cycle that write is granted. The miss engine is idle whenever C decides, so the two never compete for the source.

The order of the SRAM accesses of the context is kept as follows:

- a write-back of the context made before the close entered the request FIFO before it, because the miss that evicted the context held C until its write-back was granted;
- a close of a context in the fill table waits in C for the install (model counterexample 3);
- a request for the context taken after the close reaches C only when the close has left it, so the fill it needs enters the FIFO behind the write and reads the zero item;
- the context is not cached, so no write-back of it can enter the FIFO before its next fill.

A close that misses costs C one cycle and a grant, and the SRAM two words, where it used to cost a victim read, a write-back of a dirty victim and a fill of both items. The release after a port reset closes up to 2,048 exchanges in tag order while the cache holds the last 1,024 contexts opened, so its first closes all miss. Before the change each of them took about 29 core cycles at the top level.

SRAM queue and return path
--------------------------

Eight sources feed the request FIFO through a round robin and a request register, up to one item a cycle: the miss engine, the allocator, two chunk readers, two list writers and two index readers. The grant is the order point of every SRAM access, because the register passes the granted items to the FIFO in grant order. In the text below, entering the FIFO means being granted. The round robin chooses a source a cycle ahead and registers the choice. A chosen source that is no longer valid gets no grant, and the cycle is lost. The source just granted is left out of the next choice unless it is the only one valid, so a chunk reader alone still issues an item every cycle.

A list write and an index read are each taken into a register of their own, with a ready flop, and enter the FIFO from there. A list write has a spare register behind its own, and the spare moves up when the first is granted, so the source stays valid while the command unit sends its next item. With the single register a port's list writes entered the FIFO at one every three cycles at best (take, choice a cycle ahead, grant), below the SRAM's item rate, and the command unit's list issue stalled behind them (``command.list_write`` stalled 17.5 % of the window in ``r1_rate_64``). No chunk read and no index read is granted while a list write waits in either register, so a read sees every list write taken before it entered the FIFO. A chunk read returns each item as of the cycle its read entered the FIFO, and an index read returns the entry as of its own entry into the FIFO, which can include list writes taken after the index read. A walker learns of a chunk only after the command unit's list writes for it were taken, so it always sees them (model counterexamples 1 and 2 below). A list write below item 0x4000 would bypass the cache and is dropped from its register.

The returns are registered once on the core side, with the consumer decoded from the tag, before any consumer uses them. ``index_data_valid``, ``index_data``, ``ecc_corrected`` and ``ecc_uncorrectable`` come from these flops.

Returns carry a 3-bit tag: fill, allocator link, chunk reader A or B, index read A or B. Every consumer has room reserved before its read is issued (the chunk readers hold a 32-entry buffer for a whole chunk), so the core side takes a return every cycle and the return path never waits on a client.

A chunk reader takes the next chunk read while the items of the last one still wait for the walker, as long as the buffer has room for 17 more items beside those stored and those still due. Its entry read may go out behind descriptors of the last chunk still due. Returns come in issue order, so the entry is the return that leaves nothing outstanding. Descriptors past the entry's count are not read, and the zero items that stand in for them are made as the head is loaded, so they take no buffer room and no cycle of the reader. The index entry is stored with the number of descriptors that follow it for this.

Each chunk reader's buffer (32 x 70 bits, the item, its error flag and that count) is a block RAM of two EBRs. Its output is registered once more in the fabric as the queue head, so that the walker's check-bit logic does not start at the block RAM's clock-to-out. The first item of a chunk therefore reaches the walker two cycles later than from LUT RAM, and the rate is still one item a cycle. The walker takes chunk items through a handshake, and nothing else depends on that latency.

A chunk reader's ``chunk_read_ready`` and ``chunk_data_valid`` are flops, loaded from the next values of the reader's state, head and the port reset and from a count of the items stored or still due.

A chunk read is the index entry (item ``0x4000 + 16c + e``), then the 16 descriptors of the chunk it names (``0x14000 + 16n + i``). An entry with an uncorrectable error, or one that names a chunk beyond the pool, gives 16 descriptors flagged in error.

A port reset discards the reader's returns while any read is outstanding. The reader is back in ``IDLE`` once the last descriptor read has entered the FIFO, and the walker may by then have taken every item returned, so the outstanding count, not the buffer count, says whether returns are still due.

Pool allocator
--------------

The 27,648 chunks are handed out from three places, in this order:

- a 16-entry stack of free chunk numbers in LUT RAM;
- never-used chunks, counted up from 0;
- a free list threaded through the free chunks themselves in the SRAM: item 0 of a free chunk holds the number of the next one.

A freed chunk goes on the stack while it has room, else it is written to the head of the SRAM list (one item). While never-used chunks remain, the list is not read. When the stack falls to 8 entries, the allocator fetches the list head's link (one item) and moves the head onto the stack. The structure costs no EBR and no SRAM space, and needs no clearing at reset. Its SRAM cost is one item write per spilled free and one item read per fetched chunk, both zero while allocations and frees balance. Each port's allocation and free wait in a register of their own, with a ready flop, so a grant comes at the earliest two cycles after the allocation was taken. ``POOL_FREE`` is a counter kept with every grant and free. An allocation when the counter is zero is answered ``empty`` at once, and nothing waits for pool space. A link read with an uncorrectable error ends the list, and the chunks behind it are taken out of the count.

SRAM controller
---------------

The controller drives the SRAM I/O cells (``sram_io``), which register the address, control and write data and capture read data on the rising edge of ``clk_sram``, three cycles after the address leaves. Each item is two words, the lower address first. The controller takes an item every two cycles, except that a read never starts in the cycle after a write's second word. That idle cycle (``WRITE_READ_IDLE``) is the bus turnaround of the I/O timing budgets (SRAM), and the testbench checks at the SRAM pins that no read follows a write at once. Write data leaves two cycles after its address, as the SRAM expects. Read data reaches the controller four cycles after the address register (``READ_DELAY``), which the testbench checks against the SRAM model. The check bits of a write are made from the hold register, not from the request FIFO's output. The SEC-DED decode takes three cycles: the syndrome, then the flip mask with the error class, then the corrected item. A write whose tag field has bit 0 set is a poisoned context item, and its check bits 0 and 1 are inverted. A read is issued only when the return FIFO has room for it and for every read in flight. The FIFO's count is registered in the controller, so an item stays counted in flight until the cycle after its push. The credit is registered with one place in hand, because the sum of the count and the items in flight grows by at most one in a cycle, so at most 15 items are queued or in flight. The SRAM is deselected in reset.

Both crossing FIFOs decode the far side's gray pointer as a parity tree into a register. The request FIFO's ``write_ready`` is registered with one entry in hand, so it holds 15 items, not 16.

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

The figure holds while each exchange's context misses at most at its open and its first frame. A close that misses adds two words, a quarter of the eight a write-back and a fill would cost. If every context access of an exchange missed (open, frame read, verdict write, end read, close), the context share would be 36 words and the total 157 M, beyond the SRAM. The controller reaches 125 M words/s only with a full queue and no read item right behind a write item, since each such read waits an idle cycle (specification, SRAM bandwidth and pool). Neither the hit rate nor the queueing is measured here.

Model
-----

``make -f mk/model_context.mk model-context`` checks the pipeline above cycle by cycle in Murphi (``models/context.m``), outside CI. It fails if the verifier reports an error or runs past five minutes. The model has the Q, B and C stages, the index read port and its forwarding, the item and tag stores, the response register with a client that takes a response or not in any cycle, the miss engine with its fill offered from the victim read on, ahead of the victim's clear, its write-back offered from the cycle the victim's entry is cleared, the park into a fill table of two entries and an open stored at its install, the install of the oldest parked and filled entry with its read answered, the waits in C for the table, the close that misses with its item write from C, an SRAM request queue and return FIFO of one entry each, and a one-stage SRAM pipe whose pace is chosen freely every cycle. It checks:

- ownership: no two contexts in one slot, every cached context owns its slot's tag, every slot's tag names a context cached there unless the slot is being refilled or is in the fill table, the victim's index entry names the victim's slot, no hit while the miss engine holds C, every fill item returns to a table entry still waiting for it;
- the bypass: the entry C decides on, and the entry B holds after its first cycle, equal the table;
- data: every read returns the last write or close accepted before it, from any client, across evictions, fills and closes written straight to the SRAM (a ghost copy), and every chunk read returns the last list write that entered the queue before its read;
- order: read responses leave in acceptance order;
- deadlock: from every state, a state with nothing in flight is reachable.

To finish within five minutes the model is cut down as follows, and it leaves out what is listed:

- 3 contexts, 2 slots, one item per context with two values. A run starts with both slots in use (contexts 0 and 1, clean) and context 2 uncached, so two contexts collide on the slot the hand points at and the third sits in the other. With two slots the hand comes back to a slot in the table after two misses, which 1,024 slots never allow, so the model's miss also waits while the hand's slot is in the table.
- At most 4 requests per run, of any kind, one per cycle: read, write, open or close of any context, a chunk read of the one pool item, or a list write to it. After that only idle cycles follow, in which the pipeline must drain.
- Left out: that a close leaves item 1 alone (the model's one item stands for item 0), the intake registers (the model takes each request into Q in the cycle it is accepted, which the age order reproduces), more than one item and the fill order, masks other than all items (a parked write stores its one item, so the fill item it drops is the only one), the store ports that make a hit wait for a fill item or an install (the model keeps those waits but has no port to check them against), the slot ramp after reset and the reset sweep, port resets and dropped requests, ECC and poison, the allocator, more than one client per kind and the clients' fairness (every read is of one client, so a read waits for any parked read), the SRAM's two words per item, and queues deeper than one. The spare list-write register is one of those deeper queues. It passes list writes on in the order taken, and the read gate counts it, but the model has not been run with it.

The cut run explores 1,595,697 states in 111 s (two threads) and finds no error. It explored 956,648 before the fill table, 784,751 before the fill went out ahead of the write-back, and 946,848 before the close stopped taking a slot on a miss and an open was stored as it is installed. A copy with an invariant that the table never holds two entries fails after 44,545 states, so runs with two fills in flight are explored.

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
   * - 3: a write of context 2 misses and parks, a close of context 2 is decided in C meanwhile and goes to the SRAM, then the install makes the written context cached again, and a read returns the write instead of the closed item
     - a request for a context in the fill table waits in C for the install
     - ``counterexample 3`` in the unit testbench, plant ``parkedctx``
   * - 4: a read of context 2 misses and parks, a read of context 1 hits and is answered first
     - a read waits in C while the table has a read of its client
     - ``counterexample 4`` in the unit testbench, plant ``parkedread``
   * - 5: a write of context 0 misses and stores its item as it parks, then the fill item of the same item returns and replaces it
     - a fill item of an item its parked write has stored is dropped
     - ``counterexample 5`` in the unit testbench, plant ``fillskip``

Each fix can be removed by a switch at the top of the model (``LIST_WRITE_HELD``, ``CHUNK_EXPECT_AT_REQUEST``, ``PARKED_CONTEXT_PASSES``, ``PARKED_READ_PASSES``, ``FILL_OVERWRITES_WRITE``). Another switch, ``CLOSE_WRITE_UNGRANTED``, plants a fault in the close: a close that misses leaves C before its SRAM write is granted, so the write is lost. ``make -f mk/model_context.mk model-context-counterexamples`` sets each in turn and passes only if the verifier then fails on the check named with the switch: the chunk-read check for counterexamples 1 and 2, the response order for counterexample 4, and the context read check for the others. Each fails within 12 s.

We had to decide the following for the fill table, and the model holds each decision:

- The table is two entries. A third fill would need another slot, victim and return count, and two already cover the two ports' misses in this design.
- The miss engine still holds C for the victim's steps, so hits never meet a victim that has been read but not cleared.
- A parked read is answered at its install from the slot, not sent back through C, so the install never waits for C and a request waiting in C for that install can't block it.
- A parked write stores its items as it parks and drops the fill items they replace, so the table holds no write data.

Tests
-----

``make -f mk/ctx.mk test-ctx`` lints the unit, runs the Verilator testbench ``tests/ctx/tb_context_unit.sv`` for 300,000 cycles of random traffic, and runs the planted-bug check. The testbench drives ``context_unit`` with ``sram_io`` and a pipelined SRAM model (``tests/ctx/zbt_sram_model.sv``, latency 2, with bit flips on demand). The model delays sram_clk and the read data by the late figures of the SRAM budget in the I/O timing note, so a capture half a cycle too early fails the testbench.

Every request is serialized in a model when it is accepted, and every read response is compared with the model's result for the oldest read of its client. The expected results are kept per client in plain arrays, because under Verilator 5.046 a push onto one queue of an array of queues can replace its contents instead of appending. That fault made the earlier testbench compare almost nothing and report a response nobody had asked for.

The random phase runs all six clients on eight colliding contexts and a sweep that forces evictions, with port B reset in the middle. The directed cases are:

- a port reset with the streams' requests in flight: port A's streams have a read and a write taken, and port B's write stream a read, when port A's reset starts 0 to 11 cycles later, with the context cached or evicted. Each stream must be neither ready nor valid from the cycle after ``port_rst`` rises to the cycle after it falls, port B's read must be answered, and when the reset ends both of port A's streams present a read in the first cycle. One of them must be taken in the first cycle after the unit's copy of the reset ends, and both must be answered with the written data;
- single and double errors in a context item: corrected, then poisoned, an error only for a mask that selects the poisoned item, poison carried through a write-back and cleared by a write;
- chunk reads with single and double errors in descriptors, the two model counterexamples, the list-write guard, each with the walker side holding ready low in one cycle of three;
- the list write rate: 16 descriptors and their index entry offered back to back from port A must all be taken within 30 cycles and read back by a chunk read. The unit takes them in 18 cycles, and took 34 with a single register. Then both ports write four chunks each back to back, which fills the request FIFO, and every chunk must read back. A first version of the spare register, which let a waiting spare go when the first register was not granted, lost list writes there and in the top-level rate runs, and passed every other case;
- closes without a fill: context 450 is written and evicted, 2,048 contexts are opened so that the cache holds the last 1,024, and all 2,048 are closed in open order from port A with the request held valid. No context word may be read at the SRAM pins during the closes, and context 450, closed after them, and two closed contexts, one cached and one not, must read back with item 0 zero and item 1 as written;
- a read miss whose victim is dirty: context 302 is written and evicted, and when it is read again with the cache full of opened contexts, no context word may be written at the SRAM pins between the read's start and the first read of context 302. The unit answers that read in 27 cycles in the 300,000-cycle run. With the write-back first it took 32 to 34 in shorter runs, and the check fails;
- two chunk reads back to back, a chunk of one descriptor and one of five, with the walker side taking nothing until the second read has been taken. The second must be taken within 40 cycles, and both must read back. The reader takes it after 19 cycles in the 300,000-cycle run, and before the change it took none until the walker had taken the first chunk;
- the three fill table counterexamples: a close of a context whose write is parked, a read hit of the client of a parked read, and a parked write of item 0 whose fill item comes back after it. Each case fails unless a probe sees the request held in C or the fill item dropped;
- pool exhaustion with spill and fetch through the SRAM list, each allocation waiting for its grant;
- an adapter reset in mid-traffic followed by an access in the first cycle after the sweep.

The testbench also fails on any access to a reserved context word at the SRAM pins.

``make -f mk/ctx.mk ctx-plant`` runs the testbench (20,000 cycles of random traffic, then the directed cases) on nine copies of the unit, each with one bug planted, and passes only if all nine fail. The plants are listed in ``mk/ctx.mk``:

- ``tag``: the slot tag leaks into item 1 bits [63:52] of every response;
- ``writeback``: a write hit leaves its slot clean, so an eviction drops the write;
- ``head``: a chunk reader refills its buffer head while the walker holds it;
- ``closefill``: a close that misses goes through the miss engine;
- ``listspare`` and ``sparehold``: the list-write register takes a write only when it will be empty, or loses a waiting spare;
- ``parkedctx``, ``parkedread`` and ``fillskip``: each removes one of the fill table rules of counterexamples 3 to 5.

Each is also a target of its own, ``sim-ctx-plant-NAME``, which must fail.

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

Paths of the first full-size run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first full-size run of the adapter the sram clock reached 109 to 123 MHz against 125, on a path of 20 levels whose cells were named after ``syndrome_valid``, although ``sram_controller`` alone met 167 MHz. The controller alone does not hold the crossing FIFOs, so we added ``make -f mk/ctx.mk time-ctx-unit SEED=n``, which places and routes the whole ``context_unit`` out of context with each clock at its own target (``tests/ctx/clocks_context_unit.py``: core 120 MHz, sram 167 MHz). At the base commit it shows the same path at 133.2 MHz: the return FIFO's count (a serial gray decode and a subtract), the credit add and compare, the start of an item, and the in-flight update, all in one cycle. We cut it as follows:

- the FIFO decodes the far pointer as a parity tree into a register, and the controller registers the FIFO's count again, with each item kept in flight until the registered count holds it;
- the check bits of a write are made from the hold register, so the request FIFO's LUT RAM output goes only into flops;
- the read credit is registered with one place in hand, so that the start of an item depends on flops only;
- the decode has a third stage, so the flip mask and the error class are registered before the correction.

The core side had two paths of the same kind in the full run: the port reset through the handshake logic of several units, and ready paths across unit boundaries. We register ``port_rst`` once on entry, and give every request source a register with a ready flop (see Pipeline, SRAM queue and Pool allocator). The returns from the crossing are registered once before any consumer. The SRAM source round robin now picks its lowest source by masks rather than an increment, which had left a carry chain between the source flags and the new ready flops, makes its choice a cycle ahead, and registers the granted request before the request FIFO's LUT RAM. We also set ``no_rw_check`` on the index table, the item store and the slot tag store, which are never read at an address in the cycle it is written (the index table's collision is covered by the forwarding), so yosys drops its read-first logic for them.

The figures are for base commit 0c6d0d1, before and with the changes described here, after packing (nextpnr report), seeds 1 and 2.

.. list-table:: Out of context, grade 8
   :header-rows: 1

   * - Run
     - Before, seed 1
     - Before, seed 2
     - After, seed 1
     - After, seed 2
   * - ``context_unit``, core (120 MHz)
     - 120.7
     - 115.8
     - 128.5
     - 123.5
   * - ``context_unit``, sram (167 MHz)
     - 133.2
     - 138.6
     - 213.0
     - 216.0
   * - ``context_core`` (120 MHz)
     - 124.6
     - 123.7
     - 131.5
     - 129.1
   * - ``sram_controller`` (167 MHz)
     - 177.5
     - 181.0
     - 242.7
     - 233.9

.. list-table:: Size after packing
   :header-rows: 1

   * - Module
     - Resource
     - Before
     - After
   * - ``context_unit``
     - logic cells (TRELLIS_COMB)
     - 3,585
     - 3,469
   * - 
     - flip-flops (TRELLIS_FF)
     - 2,091
     - 3,364
   * - 
     - LUT RAM (TRELLIS_RAMW)
     - 44
     - 44
   * - 
     - EBR (DP16KD)
     - 16
     - 16
   * - ``context_core``
     - logic cells
     - 2,856
     - 2,702
   * - 
     - flip-flops
     - 1,572
     - 2,690
   * - ``sram_controller``
     - logic cells
     - 379
     - 421
   * - 
     - flip-flops
     - 443
     - 586

The new registers add about 1,300 flip-flops, most of them the write data of the six context ports' request registers (768), and the read-first logic that ``no_rw_check`` removed was about 190 logic cells and 330 flip-flops. With the changes the unit's testbench makes 34,425 checks in 300,000 cycles with seed 1, and all three planted bugs are caught. Fewer checks than before are made in the same cycles because each client now waits a cycle in its request register. The crossing itself is bounded by the crossing check on the routed seeds, and the paths in the full design are in the full-size run records.

Close without a fill and shorter opens
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A close that missed used to take a slot like any other request: a victim read, a write-back of the dirty victim, a fill of both items and a pass through C to clear the open bit. The release after a port reset misses on its first 1,024 closes or more, so in ``r11_clock_loss_2048`` it spent about 29 core cycles a close in the context unit. A close now writes item 0 as zero (see Close). We also took two cycles out of every open that misses: the first item of a dirty victim can be granted while the victim's entry is cleared, and an open is stored in its slot as it is installed instead of deciding again in C.

The figures are for base commit 31359d0, before and with the changes of this note. The close figures are the unit testbench's closes without a fill, seed 1. The timing runs are ``make -f mk/ctx.mk time-ctx-unit SEED=n``, and the cells are from ``nextpnr-ecp5 --pack-only`` on the same netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - 2,048 closes in open order, 1,024 of them not cached
     - 57,126 cycles (27.9 a close)
     - 4,116 cycles (2.0 a close)
   * - context words read at the SRAM pins during those closes
     - 8,176
     - 0
   * - core clock, seed 1 and seed 2 (120 MHz)
     - 136.6 and 128.3 MHz
     - 131.5 and 135.0 MHz
   * - sram clock, seed 1 and seed 2 (167 MHz)
     - 211.1 and 200.6 MHz
     - 211.6 and 214.2 MHz
   * - logic cells (TRELLIS_COMB)
     - 3,502
     - 3,474
   * - flip-flops, LUT RAM, EBR
     - 3,372, 44, 16
     - 3,371, 44, 16

The close change alone reached 117.6 MHz on seed 2, on a path from the allocation registers through the pool allocator's stack room check, an add and compare behind the pop decision, into the stack's LUT RAM write address. The check now picks one of two sums made from flops, and on both seeds the worst path is again the index table's output into the entry of C.

With the changes, the 300,000-cycle run with seed 1 makes 37,280 checks with no error, seeds 2, 3 and 7 pass at 100,000 cycles, and all four planted bugs are caught. Seed 2 first failed on a response the testbench had not asked for: a stream's response was taken in the cycle ``port_rst`` rose, which the unit allows, but the testbench had already cleared its expectations at that edge. It now clears them from the next edge. At the top level we profiled ``small_io_writes`` in a scratch copy that had a 64-entry FIFO in front of the read stream's start input (not kept). The write stream's wait for its context reads fell from 70.9 % to 25.5 % of the window, its context requests stopped stalling (23.5 % before), and the miss engine's busy share fell from 32.0 % to 27.7 %. The exchange rate stayed at 32.1 core cycles, since the loop is now set by the tracker (see the command unit note, Rate).

Spare list-write register
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``r1_rate_64`` port A's profile showed the command unit's list writes stalled 17.5 % of the window (``command.list_write``) against 5.7 % for its lane fills, and the open engine writing lists (``RUN``) 43 %. The single list-write register took a write only when it would be empty in the next cycle, and the source round robin chooses a cycle ahead, so a port wrote one item every three cycles at best. The spare register (see SRAM queue and return path) lets a port write an item every cycle until the request FIFO fills. Two paths that the new placement brought up were cut at the same time: the pool allocator's stack room sums are kept to the count's width plus one bit, and a chunk reader's ready flop no longer waits for the SRAM grant, since no read is issued in ``IDLE``.

The figures are for base commit 4dc3e68 and with these changes, ``make -f mk/ctx.mk time-ctx-unit SEED=n``, and ``make test-top-long`` with seed 1 (the walker's lane room changes are in both top-level columns of the second table).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base commit 4dc3e68
     - With the spare register
   * - core clock, seed 1 and seed 2 (120 MHz)
     - 131.5 and 135.0 MHz
     - 135.2 and 134.9 MHz
   * - sram clock, seed 1 and seed 2 (167 MHz)
     - 211.6 and 214.2 MHz
     - 214.7 and 214.5 MHz
   * - logic cells, flip-flops (``TRELLIS_COMB``, ``TRELLIS_FF``)
     - 3,474 and 3,371
     - 3,638 and 3,541

.. list-table::
   :header-rows: 1

   * - Run (port A / port B)
     - Walker changes only
     - With the spare register
   * - ``r1_rate_64`` in
     - 422.5 / 422.5 MB/s
     - 458.5 / 466.4 MB/s
   * - ``r1_rate_64`` out, output bus
     - 313.4 / 311.8 MB/s, 69.7 %
     - 335.9 / 349.2 MB/s, 76.3 %
   * - ``sram_corner`` in and out
     - 365.3 and 343.8 / 365.3 and 337.5 MB/s
     - 384.3 and 348.3 / 384.3 and 351.3 MB/s
   * - ``small_io_writes``
     - 3.202 / 3.231 M/s
     - 3.319 / 3.306 M/s

The spare register adds 170 flip-flops and about 160 logic cells, the two 83-bit registers and the multiplexer in front of the first. Seed 2's core clock is 0.1 MHz below the base figure, on a path from the hit decision in C through the SRAM source's grant into the round robin's turn register, whose logic this change does not alter. The model was not run again (see Model). The first version of the spare register lost a waiting list write when the first register was not granted in that cycle. It passed the unit testbench as it then stood and made good exchanges fail with ``DESCRIPTOR_ECC`` and reads outside their lists in ``sram_corner``, ``small_io_rate`` and ``r1_rate_64``. The testbench's case with both ports writing four chunks back to back now catches it, and ``ctx-plant`` keeps that fault as ``sparehold``.


Fill ahead of the write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``one_block_writes_opened_ahead`` every data frame finds its context in the SRAM, so each frame of each port costs one miss with a dirty victim. We traced port A cycle by cycle in a scratch build with the write stream, the pipeline stages, the miss engine, the chunk reader and the walkers' park state printed at every change. The write stream's context read of a frame goes out as soon as the frame before it has sent its map, so a frame's chunk read and mapping already overlap the next frame's context read. What serializes the frames is the miss engine, which serves the fills of both ports one at a time. A miss took 27 core cycles from the decision in C to the install: the victim's read, tag, clear and write-back (6 cycles), then the fill (2 grants and 18 cycles of round trip behind the write-back in the SRAM queue), then the install. With a write hit and a close of each port between the misses, a port's context responses came every 67 cycles.

The fill is now offered from the victim read on (see Miss engine), so the victim's steps fall inside its round trip, and it no longer waits behind the write-back's SRAM cycles. A miss takes 19 to 21 cycles, 11 to 14 of them the fill's round trip, and a port's context responses come every 52 cycles on average. The chunk reader, at about 48 cycles a frame and busy 86 % of the window, is close to becoming the limit.

The figures are for base commit 245645a (the RTL of release 1.2) and with the change, seed 1. The timing runs are ``make -f mk/ctx.mk time-ctx-unit SEED=n``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base commit 245645a
     - Fill ahead of the write-back
   * - ``one_block_writes_opened_ahead``, worst response, port A / port B
     - 30.56 / 29.41 us
     - 23.32 / 22.45 us
   * - the same, measuring window (64 frames a port)
     - 4,437 core cycles
     - 3,555 core cycles
   * - port A's context responses, mean interval
     - 66.9 core cycles
     - 52.4 core cycles
   * - ``sram_corner`` in and out, port A / port B
     - 360.8 and 308.1 / 359.1 and 306.4 MB/s
     - 362.7 and 316.4 / 362.7 and 309.2 MB/s
   * - ``small_io_writes``, ``one_block_writes_3_92``
     - 3.145 / 3.211 and 3.165 / 3.212 M/s
     - the same
   * - core clock, seeds 1, 2 and 3 (120 MHz)
     - 142.8, 123.4 and 140.4 MHz
     - 141.5, 135.3 and 138.0 MHz
   * - sram clock, seeds 1, 2 and 3 (167 MHz)
     - 214.9, 214.2 and 212.9 MHz
     - 229.2, 188.9 and 207.3 MHz
   * - logic cells and flip-flops of ``context_unit`` (``TRELLIS_COMB``, ``TRELLIS_FF``)
     - 3,634 and 3,542
     - 3,651 and 3,544

The opens of the one-block runs write both items and need no fill, so ``small_io_writes`` and ``one_block_writes_3_92`` give the same figures. The early offer is a flop set with the miss decision and cleared after the victim read. A first version decoded it from the miss state and the request's mask, which put a LUT level between the hit decision and the SRAM source round robin and took seed 1's core clock to 130.4 MHz. With the flop, the worst core paths of the three seeds lie in the chunk reader's handshake and the intake, and the sram clock's seed 2 path is the SEC-DED decode in the controller, none of which this change touches. The bound of 4 us is still missed. The two ports' frames need two misses in about 20 core cycles of link time, and a blocking miss engine whose fill alone takes 11 to 14 cycles of round trip can't serve them. The hits between the misses (each frame's item 1 write and its exchange's close) wait behind the misses as well. Meeting the bound needs a second fill in flight, with its own slot, victim and return count, and hits that pass a waiting miss, which the model would have to cover first.

Two fills in flight and overlapped chunk reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``one_block_writes_cold`` and ``one_block_writes_opened_ahead`` each port opens one-block writes with their data held, so that contexts and lists go to the SRAM, and then sends the data of 64 exchanges, one frame each, back to back. Every frame needs a context fill and a chunk read. We first worked out what the link and the SRAM allow per frame:

- A frame carries 64 to 128 data bytes (96 on average), a 4-byte CRC trailer, a 12-byte data header and 12 bytes of link overhead. At 500 MB/s that is 16.6 to 28.1 core cycles a frame at 90 MHz, 22.3 on average, on each port.
- A frame costs the SRAM 12 words: a fill of 4, the write-back of a dirty victim of 4 (every open wrote its context), and a chunk read of 4 (the index entry and the one descriptor). Both ports together need 24 words every 22.3 core cycles, which is 17.3 core cycles of the SRAM's 125 M words/s, or 78 % of it before the idle cycles after writes.
- A chunk read needs two SRAM round trips in turn (the index entry, then the descriptor it names), about 28 core cycles, and the reader used to take the next read only after it had pushed 15 zero items and the walker had taken all 17 beats.

The profile of ``one_block_writes_cold`` at the base commit (``make test-top-profile``, seed 1, port A) showed the chunk reader as the first limit. It sat in ``FILL`` 54.7 % of the window and in ``ENTRY_WAIT`` 25.7 %, the walker's ``chunk_read`` was refused 48 % of the window, and a frame took 53.6 core cycles. The miss engine was busy 57.5 % of the window. We made two changes:

- The chunk reader takes the next read while the last chunk's items wait, makes the zero items at the head, and lets the next entry read go out behind descriptors still due (see SRAM queue and return path).
- The miss engine parks a miss in a fill table of two entries once its fill and write-back are granted, and C goes on with hits and a second miss (see Miss engine). The model was extended and run before the RTL (see Model), and its three counterexamples set the waits in C and the dropped fill item.

The figures are for base commit 988d6d8 and with the changes, seed 1 (``make test-top-seeds``, which also draws the clock phases, and ``make test-top-profile``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base commit 988d6d8
     - Chunk reader only
     - With the fill table
   * - ``one_block_writes_cold``, worst response, port A / port B
     - 22.77 / 22.79 us
     - 10.89 / 10.96 us
     - 9.67 / 10.12 us
   * - ``one_block_writes_opened_ahead``, worst response, port A / port B
     - 23.32 / 22.45 us
     - 21.99 / 22.87 us
     - 9.87 / 9.76 us
   * - ``one_block_writes_opened_ahead``, measuring window
     - 3,555 core cycles
     - not profiled
     - 2,340 core cycles
   * - the same, port A's context responses, mean interval
     - 52.4 core cycles
     - not profiled
     - 36.6 core cycles
   * - ``sram_corner`` in and out, port A / port B
     - 359.8 and 300.8 / 361.5 and 313.4 MB/s
     - the same
     - 354.6 and 313.8 / 354.6 and 309.6 MB/s
   * - ``small_io_writes``, exchanges and worst response, port A / port B
     - 3.183 / 3.160 M/s, 15.83 / 15.76 us
     - not run
     - 3.177 / 3.169 M/s, 16.46 / 15.42 us

The base figures of the window and the interval are those of the previous run record, whose RTL of the unit is the base commit's. The profile with the fill table was taken at 7dc24b8, before the timing changes below, which leave every top-level figure of the table the same. With the chunk reader change alone ``one_block_writes_opened_ahead`` hardly moved, because there every frame's victim is dirty and the blocking miss engine was the limit. With both changes, in ``one_block_writes_opened_ahead`` the chunk reader is idle half the window and the walker's chunk reads are never refused. The SRAM took 878 items in the 2,340 cycles, 54 % of its item rate. In the unit testbench's 300,000-cycle run with seed 1 both table entries are in use in 39,458 cycles, and the run makes 55,184 checks with no error, with 33,166 context write-backs and 11,231 fills.

The bound of 4 us is still missed, and the limit now lies outside the unit. The write stream of a port sends the context read of a frame only after the frame before it has sent its map, so each port has one context read outstanding. Port A's write stream waited for its context response 72.3 % of the window (``write.front`` in ``READ``), 26.4 core cycles a frame. That is about the latency of a read miss, which the unit testbench answers in 25 cycles with a dirty victim, 11 to 14 of them the fill's round trip. With the stream's other 10 cycles a frame, a port takes 36.6 core cycles a frame against 22.3 of link time, and the 64 frames queue. To meet the bound, a port's frame must cost at most about 25.6 core cycles on average, so that 64 frames queue less than the 360 core cycles of 4 us less the latency of a frame. A write stream that read the next frame's context ahead left the interval at 36.3 cycles, because the walkers' chunk reads pace the frames at the same rate (port streams note, One-block writes).

The unit's timing and size, ``make -f mk/ctx.mk time-ctx-unit SEED=n`` and the packing figures of the same runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base commit 988d6d8
     - With both changes
   * - core clock, seeds 1, 2 and 3 (120 MHz)
     - 141.5, 135.3 and 138.0 MHz
     - 136.8, 135.5 and 135.1 MHz
   * - sram clock, seeds 1, 2 and 3 (167 MHz)
     - 229.2, 188.9 and 207.3 MHz
     - 212.6, 227.2 and 198.2 MHz
   * - logic cells (``TRELLIS_COMB``), LUT4 before packing
     - 3,651 and 2,969
     - 4,049 and 3,279
   * - flip-flops, EBR
     - 3,544 and 16
     - 3,643 and 16

The first complete version met only 96.8 to 109.9 MHz. The table compares of the wait in C, the install's decision and the response register's busy flag lay in front of the hit decision, the entry forwarding and the item store's addresses. The wait, C's decision flag and the busy flag are now flops loaded from next values, each with a simulation check against the value it stands for, the forwarding compares each writer on its own, and a hit waits while the oldest entry is due, so that no store address depends on the install's decision. The fill table and its waits cost about 310 LUT4s, and the logic cells grow by 398. We found no saving elsewhere in the unit that would make up for it.

