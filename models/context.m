-- Context cache pipeline of context_unit, one rule firing per core clock cycle.

const
  CONTEXTS: 3;
  SLOTS: 2;
  ITEMS: 1;
  VALUES: 2;
  SEQUENCE: 2;         -- read sequence numbers, modulo
  REQUESTS: 4;         -- requests of any kind in one run, then idle cycles only
  QUEUE_DEPTH: 1;      -- SRAM request FIFO
  RETURN_DEPTH: 1;     -- SRAM return FIFO
  LATENCY: 1;          -- SRAM pipe stages; the queue pace adds any further latency
  SOURCES: 3;          -- SRAM request sources: miss engine, chunk reader, list writer
  POOL: CONTEXTS * ITEMS;  -- SRAM address of the one pool item
  FILLS: 2;            -- fill table: misses whose fill is outstanding or waiting to install

  -- Switches that remove a rule of the design. Each true value brings back one
  -- of the counterexamples found before the rule was made.
  LIST_WRITE_HELD: false;          -- 1: a list write is taken into a source register and waits there
  CHUNK_EXPECT_AT_REQUEST: false;  -- 2: a chunk read is ordered where it is taken, not where it enters the FIFO
  CLOSE_WRITE_UNGRANTED: false;    -- planted: a close that misses leaves C before its SRAM write is granted
  PARKED_CONTEXT_PASSES: false;    -- 3: a request for a context in the fill table is decided in C
  PARKED_READ_PASSES: false;       -- 4: a read hit leaves ahead of a parked read
  FILL_OVERWRITES_WRITE: false;    -- 5: a fill return overwrites the item that its parked write stored

type
  ctx_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  item_t: 0..ITEMS-1;
  count_t: 0..ITEMS;
  value_t: 0..VALUES-1;
  seq_t: 0..SEQUENCE-1;
  address_t: 0..POOL;
  source_t: 0..SOURCES-1;
  items_t: array [item_t] of value_t;
  op_t: enum { READ, WRITE, OPEN, CLOSE };
  phase_t: enum { LOOKUP, MISS };
  miss_t: enum { IDLE, VICTIM_READ, VICTIM_TAG, VICTIM_CLEAR, WRITE_BACK, FILL, PARK, INSTALL };
  fill_t: 0..FILLS-1;
  fills_t: 0..FILLS;
  tag_kind_t: enum { FILL_DATA, CHUNK_DATA };
  walker_t: enum { W_IDLE, W_REQUEST, W_WAIT, W_HAVE };
  input_t: enum { NONE, CONTEXT, CHUNK_READ, LIST_WRITE };

  request_t: record
    op: op_t;
    seq: seq_t;
    ctx: ctx_t;
    item: item_t;
    value: value_t;
    expect: items_t;
  end;

  entry_t: record
    cached: boolean;
    slot: slot_t;
  end;

  tag_t: record
    ctx: ctx_t;
    dirty: boolean;
  end;

  sram_request_t: record
    write: boolean;
    address: address_t;
    value: value_t;
    kind: tag_kind_t;
  end;

  sram_return_t: record
    valid: boolean;
    value: value_t;
    kind: tag_kind_t;
  end;

  -- a miss from its decision in C to its install; parked once it has left C
  fill_entry_t: record
    parked: boolean;
    slot: slot_t;
    request: request_t;
    returned: count_t;
  end;

var
  -- tables
  index: array [ctx_t] of entry_t;
  data: array [slot_t] of items_t;
  tags: array [slot_t] of tag_t;
  hand: slot_t;
  sram: array [address_t] of value_t;

  -- index read port (always at Q's context) and the last table write
  index_out: entry_t;
  last_write: boolean;
  last_address: ctx_t;
  last_data: entry_t;

  -- pipeline
  q_valid: boolean;
  q: request_t;
  b_valid: boolean;
  b: request_t;
  b_fresh: boolean;
  b_entry: entry_t;
  c_valid: boolean;
  c: request_t;
  c_entry: entry_t;
  c_phase: phase_t;
  rsp_loading: boolean;
  rsp_held: boolean;

  -- miss engine
  miss: miss_t;
  miss_slot: slot_t;
  miss_victim: ctx_t;
  miss_dirty: boolean;
  miss_items: items_t;
  miss_issued: count_t;
  miss_filled: boolean;

  -- fill table, a ring in miss order; fill returns go to the oldest entry not yet filled
  table: array [fill_t] of fill_entry_t;
  table_head: fill_t;
  table_count: fills_t;
  table_filling: fill_t;

  -- SRAM queue, device pipeline and return path
  queue: array [0..QUEUE_DEPTH-1] of sram_request_t;
  queue_count: 0..QUEUE_DEPTH;
  pipe: array [0..LATENCY-1] of sram_return_t;
  returns: array [0..RETURN_DEPTH-1] of sram_return_t;
  return_count: 0..RETURN_DEPTH;
  rr: source_t;

  -- walker chunk reader and command unit list writer
  walker: walker_t;
  walker_expect: value_t;
  walker_value: value_t;
  list_held: boolean;
  list_value: value_t;

  -- ghost copies, response order and the request budget
  ghost: array [ctx_t] of items_t;
  ghost_pool: value_t;
  next_read: seq_t;
  next_response: seq_t;
  issued: 0..REQUESTS;

function full_write(r: request_t): boolean;
begin
  return r.op = OPEN;
end;

function reads_in_pipe(): 0..LATENCY;
var n: 0..LATENCY;
begin
  n := 0;
  for k: 0..LATENCY-1 do
    if pipe[k].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure queue_push(r: sram_request_t);
begin
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for k: 0..QUEUE_DEPTH-1 do
    if k < QUEUE_DEPTH-1 then
      queue[k] := queue[k+1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure return_pop();
begin
  for k: 0..RETURN_DEPTH-1 do
    if k < RETURN_DEPTH-1 then
      returns[k] := returns[k+1];
    endif;
  endfor;
  undefine returns[RETURN_DEPTH-1];
  return_count := return_count - 1;
end;

procedure miss_reset();
begin
  miss := IDLE;
  undefine miss_slot;
  undefine miss_victim;
  undefine miss_dirty;
  undefine miss_items;
  undefine miss_issued;
  undefine miss_filled;
end;

function table_at(k: fills_t): fill_t;
begin
  return (table_head + k) % FILLS;
end;

function parked_context(x: ctx_t): boolean;
begin
  for k: fill_t do
    if k < table_count & table[table_at(k)].parked & table[table_at(k)].request.ctx = x then
      return true;
    endif;
  endfor;
  return false;
end;

function parked_read(): boolean;
begin
  for k: fill_t do
    if k < table_count & table[table_at(k)].parked & table[table_at(k)].request.op = READ then
      return true;
    endif;
  endfor;
  return false;
end;

function slot_in_table(s: slot_t): boolean;
begin
  for k: fill_t do
    if k < table_count & table[table_at(k)].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

-- One core clock cycle. Every read of a table or register sees its value at
-- the start of the cycle, so the writes of this cycle are collected and
-- applied last.
procedure cycle(kind: input_t; r: request_t; list_new: value_t; sram_go: boolean; take: boolean);
var
  index_next: array [ctx_t] of entry_t;
  data_next: array [slot_t] of items_t;
  tags_next: array [slot_t] of tag_t;
  index_write: boolean;
  write_address: ctx_t;
  write_data: entry_t;
  c_done: boolean;
  install: boolean;
  install_due: boolean;
  installed: fill_entry_t;
  fill_written: boolean;
  c_waits: boolean;
  c_phase_next: phase_t;
  load: boolean;
  q_moves: boolean;
  b_moves: boolean;
  accept: boolean;
  b_seen: entry_t;
  b_current: entry_t;
  c_current: entry_t;
  want: array [source_t] of boolean;
  offer: array [source_t] of sram_request_t;
  grant: source_t;
  granted: boolean;
  head: sram_request_t;
  out: sram_return_t;
  issue: sram_return_t;
  s: slot_t;
  e: request_t;
  rsp_busy: boolean;
  q_start: request_t;
  q_valid_start: boolean;
  miss_start: miss_t;
  close_miss: boolean;
  close_granted: boolean;
begin
  miss_start := miss;
  index_next := index;
  data_next := data;
  tags_next := tags;
  index_write := false;
  undefine write_address;
  undefine write_data;
  c_done := false;
  load := false;
  if c_valid then c_phase_next := c_phase; else undefine c_phase_next; endif;
  rsp_busy := rsp_loading | rsp_held;
  q_valid_start := q_valid;
  if q_valid then q_start := q; else undefine q_start; endif;
  -- a close of an uncached context writes item 0 from C and takes no slot
  -- A request for a context in the fill table waits in C for its install, and
  -- so does a read while a parked read waits, so that reads answer in order.
  c_waits := c_valid & c_phase = LOOKUP
             & ((!PARKED_CONTEXT_PASSES & parked_context(c.ctx))
                | (!PARKED_READ_PASSES & c.op = READ & parked_read()));
  close_miss := c_valid & c_phase = LOOKUP & !c_waits & c.op = CLOSE & !c_entry.cached;
  close_granted := false;
  fill_written := false;

  -- INSTALL of the oldest entry once it is parked and filled. The index port
  -- belongs to the victim clear and an open's install, and a parked read needs
  -- the response register, so the install waits for them. Hits wait from the
  -- cycle the entry is due, whether it installs then or not.
  install := false;
  install_due := false;
  if table_count > 0 then
    installed := table[table_head];
    install_due := installed.parked & installed.returned = ITEMS;
    install := install_due & miss != VICTIM_CLEAR & miss != INSTALL
               & (installed.request.op != READ | !rsp_busy);
  else
    undefine installed;
  endif;

  -- RETURN PATH: one item per cycle, every consumer has room reserved
  if return_count > 0 then
    out := returns[0];
    return_pop();
    if out.kind = FILL_DATA then
      assert table_count > 0 & (table_filling + FILLS - table_head) % FILLS < table_count
             & table[table_filling].returned < ITEMS "fill data without a fill";
      -- a write stores its own item as it parks, which the fill must not replace
      if FILL_OVERWRITES_WRITE | !(table[table_filling].request.op = WRITE
                                   & table[table_filling].request.item = table[table_filling].returned) then
        data_next[table[table_filling].slot][table[table_filling].returned] := out.value;
      endif;
      fill_written := true;
      table[table_filling].returned := table[table_filling].returned + 1;
      if table[table_filling].returned = ITEMS then
        table_filling := (table_filling + 1) % FILLS;
      endif;
    else
      assert walker = W_WAIT "chunk data without a reserved buffer";
      walker := W_HAVE;
      walker_value := out.value;
    endif;
  endif;

  -- SRAM DEVICE: read data leaves the pipe into the return FIFO
  out := pipe[LATENCY-1];
  for k: 0..LATENCY-1 do
    if k < LATENCY-1 then
      pipe[LATENCY-1-k] := pipe[LATENCY-2-k];
    endif;
  endfor;
  pipe[0].valid := false;
  undefine pipe[0].value;
  undefine pipe[0].kind;
  if out.valid then
    assert return_count < RETURN_DEPTH "return FIFO overflow";
    returns[return_count] := out;
    return_count := return_count + 1;
  endif;
  if sram_go & queue_count > 0 then
    head := queue[0];
    if head.write then
      sram[head.address] := head.value;
      queue_pop();
    elsif return_count + reads_in_pipe() < RETURN_DEPTH then
      issue.valid := true;
      issue.value := sram[head.address];
      issue.kind := head.kind;
      pipe[0] := issue;
      queue_pop();
    endif;
  endif;

  -- SRAM ARBITER: round robin over the sources, one request per cycle
  for k: source_t do
    want[k] := false;
    undefine offer[k];
  endfor;
  if miss = WRITE_BACK | (miss = VICTIM_CLEAR & miss_dirty) then
    want[0] := true;
    offer[0].write := true;
    offer[0].address := miss_victim * ITEMS + miss_issued;
    offer[0].value := miss_items[miss_issued];
    offer[0].kind := FILL_DATA;
  elsif miss = FILL | ((miss = VICTIM_READ | miss = VICTIM_TAG) & !full_write(c) & !miss_filled) then
    assert table_count > 0 "fill without a table entry";
    -- the fill is offered from the victim read on
    want[0] := true;
    offer[0].write := false;
    offer[0].address := c.ctx * ITEMS + miss_issued;
    offer[0].value := 0;
    offer[0].kind := FILL_DATA;
  elsif close_miss then
    want[0] := true;
    offer[0].write := true;
    offer[0].address := c.ctx * ITEMS;
    offer[0].value := 0;
    offer[0].kind := FILL_DATA;
  endif;
  if walker = W_REQUEST then
    want[1] := true;
    offer[1].write := false;
    offer[1].address := POOL;
    offer[1].value := 0;
    offer[1].kind := CHUNK_DATA;
  endif;
  if LIST_WRITE_HELD then
    if list_held then
      want[2] := true;
      offer[2].write := true;
      offer[2].address := POOL;
      offer[2].value := list_value;
      offer[2].kind := CHUNK_DATA;
    endif;
  elsif kind = LIST_WRITE then
    -- a list write is taken only in the cycle it enters the queue
    want[2] := true;
    offer[2].write := true;
    offer[2].address := POOL;
    offer[2].value := list_new;
    offer[2].kind := CHUNK_DATA;
  endif;
  granted := false;
  if queue_count < QUEUE_DEPTH then
    for k: source_t do
      if !granted & want[(rr + k) % SOURCES] then
        granted := true;
        grant := (rr + k) % SOURCES;
      endif;
    endfor;
  endif;
  if granted then
    queue_push(offer[grant]);
    rr := (grant + 1) % SOURCES;
    if grant = 0 & close_miss then
      close_granted := true;
    elsif grant = 0 then
      miss_issued := miss_issued + 1;
      if miss_issued = ITEMS then
        miss_issued := 0;
        -- the fill goes out ahead of the victim's clear and write-back
        if miss = FILL then
          miss := VICTIM_CLEAR;
        elsif miss = VICTIM_READ | miss = VICTIM_TAG then
          miss_filled := true;
        elsif full_write(c) then
          miss := INSTALL;
        else
          miss := PARK;
        endif;
      endif;
    elsif grant = 1 then
      walker := W_WAIT;
      if !CHUNK_EXPECT_AT_REQUEST then
        walker_expect := ghost_pool;
      endif;
    else
      if LIST_WRITE_HELD then
        list_held := false;
        undefine list_value;
      else
        ghost_pool := list_new;
      endif;
    endif;
  endif;

  -- MISS ENGINE
  switch miss_start
  case VICTIM_READ:
    -- the slot's items and tag are read together
    miss_items := data[miss_slot];
    miss_victim := tags[miss_slot].ctx;
    miss_dirty := tags[miss_slot].dirty;
    miss := VICTIM_TAG;
  case VICTIM_TAG:
    if full_write(c) | miss_filled then
      miss := VICTIM_CLEAR;
    else
      miss := FILL;
    endif;
  case VICTIM_CLEAR:
    assert index[miss_victim].cached & index[miss_victim].slot = miss_slot "victim tag does not own its slot";
    index_write := true;
    write_address := miss_victim;
    write_data.cached := false;
    undefine write_data.slot;
    -- a dirty victim's write-back may be granted in this cycle already
    if miss_dirty then
      if miss = VICTIM_CLEAR then
        miss := WRITE_BACK;
      endif;
    elsif full_write(c) then
      miss := INSTALL;
    else
      miss := PARK;
    endif;
  case PARK:
    -- The request leaves C into its table entry. A write stores its item in
    -- the slot now, unless a fill item takes the store's write port.
    if !fill_written then
      if c.op = WRITE then
        data_next[miss_slot][c.item] := c.value;
      endif;
      table[(table_head + table_count - 1) % FILLS].parked := true;
      c_done := true;
      miss_reset();
    endif;
  case INSTALL:
    -- an open's items take the store's write port, so a fill item goes first
    if !fill_written then
      index_write := true;
      write_address := c.ctx;
      write_data.cached := true;
      write_data.slot := miss_slot;
      tags_next[miss_slot].ctx := c.ctx;
      tags_next[miss_slot].dirty := false;
      c_phase_next := LOOKUP;
      -- an open is stored as it is installed and leaves C
      if full_write(c) then
        for k: item_t do data_next[miss_slot][k] := 0; endfor;
        tags_next[miss_slot].dirty := true;
        c_done := true;
      endif;
      miss_reset();
    endif;
  else
  endswitch;

  if install then
    assert !index_write "two index writes in a cycle";
    index_write := true;
    write_address := installed.request.ctx;
    write_data.cached := true;
    write_data.slot := installed.slot;
    tags_next[installed.slot].ctx := installed.request.ctx;
    tags_next[installed.slot].dirty := installed.request.op = WRITE;
    if installed.request.op = READ then
      assert data[installed.slot] = installed.request.expect "read did not return the last write";
      assert installed.request.seq = next_response "responses out of order";
      next_response := (next_response + 1) % SEQUENCE;
      load := true;
    endif;
    undefine table[table_head];
    table_head := (table_head + 1) % FILLS;
    table_count := table_count - 1;
  endif;

  if index_write then
    index_next[write_address] := write_data;
  endif;

  -- C STAGE: decides on the entry it holds, which must be current
  if c_valid & !c_waits then
    switch c_phase
    case LOOKUP:
      assert c_entry.cached = index[c.ctx].cached "C decided on a stale index entry";
      if c_entry.cached then
        s := c_entry.slot;
        assert index[c.ctx].slot = s "C decided on a stale slot";
        assert miss_start = IDLE "hit while the miss engine holds C";
        assert tags[s].ctx = c.ctx "index entry points at another context's slot";
        switch c.op
        case READ:
          if !rsp_busy & !install_due then
            assert data[s] = c.expect "read did not return the last write";
            assert c.seq = next_response "responses out of order";
            next_response := (next_response + 1) % SEQUENCE;
            load := true;
            c_done := true;
          endif;
        case WRITE:
          if !fill_written & !install_due then
            data_next[s][c.item] := c.value;
            tags_next[s].dirty := true;
            c_done := true;
          endif;
        case OPEN:
          if !fill_written & !install_due then
            for k: item_t do data_next[s][k] := 0; endfor;
            tags_next[s].dirty := true;
            c_done := true;
          endif;
        case CLOSE:
          if !fill_written & !install_due then
            data_next[s][0] := 0;
            tags_next[s].dirty := true;
            c_done := true;
          endif;
        endswitch;
      elsif c.op = CLOSE then
        assert miss_start = IDLE "close miss while the miss engine is busy";
        c_done := close_granted | CLOSE_WRITE_UNGRANTED;
      elsif table_count < FILLS & !slot_in_table(hand) then
        -- The slot cache is full in every run, so a miss always has a victim.
        -- An open needs no fill and takes no table entry.
        assert miss_start = IDLE "miss while the miss engine is busy";
        c_phase_next := MISS;
        miss_slot := hand;
        hand := (hand + 1) % SLOTS;
        miss_issued := 0;
        miss_filled := false;
        miss := VICTIM_READ;
        if !full_write(c) then
          table[(table_head + table_count) % FILLS].parked := false;
          table[(table_head + table_count) % FILLS].slot := miss_slot;
          table[(table_head + table_count) % FILLS].request := c;
          table[(table_head + table_count) % FILLS].returned := 0;
          table_count := table_count + 1;
        endif;
      endif;
    case MISS:
    endswitch;
  endif;

  -- ENTRY FORWARDING: every table write reaches the entries held in B and C
  if b_valid then
    if !b_fresh then
      b_seen := b_entry;
    elsif last_write & last_address = b.ctx then
      b_seen := last_data;
    else
      b_seen := index_out;
    endif;
    if index_write & write_address = b.ctx then
      b_current := write_data;
    else
      b_current := b_seen;
    endif;
  else
    undefine b_current;
  endif;
  if c_valid then
    if index_write & write_address = c.ctx then
      c_current := write_data;
    else
      c_current := c_entry;
    endif;
  endif;

  -- STAGE MOVES: each stage moves only into an empty one
  q_moves := q_valid & !b_valid;
  b_moves := b_valid & !c_valid;
  accept := kind = CONTEXT & !q_valid;

  if b_moves then
    c_valid := true;
    c := b;
    c_entry := b_current;
    c_phase := LOOKUP;
  elsif c_done then
    c_valid := false;
    undefine c;
    undefine c_entry;
    undefine c_phase;
  elsif c_valid then
    c_entry := c_current;
    c_phase := c_phase_next;
  endif;

  if q_moves then
    b_valid := true;
    b := q;
    b_fresh := true;
    undefine b_entry;
  elsif b_moves then
    b_valid := false;
    b_fresh := false;
    undefine b;
    undefine b_entry;
  elsif b_valid then
    b_entry := b_current;
    b_fresh := false;
  endif;

  if accept then
    e := r;
    switch r.op
    case READ:
      e.expect := ghost[r.ctx];
      e.seq := next_read;
      next_read := (next_read + 1) % SEQUENCE;
    case WRITE:
      ghost[r.ctx][r.item] := r.value;
    case OPEN:
      for k: item_t do ghost[r.ctx][k] := 0; endfor;
    case CLOSE:
      ghost[r.ctx][0] := 0;
    endswitch;
    q_valid := true;
    q := e;
  elsif q_moves then
    q_valid := false;
    undefine q;
  endif;

  -- index output register: the entry at Q's context, before this cycle's write
  if q_valid_start then
    index_out := index[q_start.ctx];
  else
    undefine index_out;
  endif;
  last_write := index_write;
  if index_write then
    last_address := write_address;
    last_data := write_data;
  else
    undefine last_address;
    undefine last_data;
  endif;

  -- RESPONSE REGISTER
  if rsp_held & take then
    rsp_held := false;
  endif;
  if rsp_loading then
    rsp_held := true;
  endif;
  rsp_loading := load;

  -- WALKER: chunk reads and list writes
  if kind = CHUNK_READ & walker = W_IDLE then
    walker := W_REQUEST;
    if CHUNK_EXPECT_AT_REQUEST then
      walker_expect := ghost_pool;
    endif;
  endif;
  if kind = LIST_WRITE & LIST_WRITE_HELD then
    list_held := true;
    list_value := list_new;
    ghost_pool := list_new;
  endif;
  if walker = W_HAVE then
    assert walker_value = walker_expect "chunk read did not return the last list write";
    walker := W_IDLE;
    undefine walker_expect;
    undefine walker_value;
  endif;

  if kind != NONE then
    issued := issued + 1;
  endif;

  index := index_next;
  data := data_next;
  tags := tags_next;
end;

function blank(): request_t;
var r: request_t;
begin
  undefine r;
  return r;
end;

function make(op: op_t; x: ctx_t; i: item_t; v: value_t): request_t;
var r: request_t;
begin
  undefine r;
  r.op := op;
  r.ctx := x;
  if op = WRITE then
    r.item := i;
    r.value := v;
  endif;
  return r;
end;

-- The run starts with every slot in use: context k in slot k, clean, and the
-- last context uncached, so the first request to it evicts.
startstate "slots full"
begin
  for x: ctx_t do
    if x < SLOTS then
      index[x].cached := true;
      index[x].slot := x;
      tags[x].ctx := x;
      tags[x].dirty := false;
    else
      index[x].cached := false;
      undefine index[x].slot;
    endif;
    for k: item_t do
      ghost[x][k] := 0;
      sram[x * ITEMS + k] := 0;
    endfor;
  endfor;
  for s: slot_t do
    for k: item_t do data[s][k] := 0; endfor;
  endfor;
  sram[POOL] := 0;
  ghost_pool := 0;
  hand := 0;
  undefine index_out;
  last_write := false;
  undefine last_address;
  undefine last_data;
  q_valid := false;
  undefine q;
  b_valid := false;
  undefine b;
  b_fresh := false;
  undefine b_entry;
  c_valid := false;
  undefine c;
  undefine c_entry;
  undefine c_phase;
  rsp_loading := false;
  rsp_held := false;
  miss_reset();
  undefine table;
  table_head := 0;
  table_count := 0;
  table_filling := 0;
  undefine queue;
  queue_count := 0;
  for k: 0..LATENCY-1 do
    pipe[k].valid := false;
    undefine pipe[k].value;
    undefine pipe[k].kind;
  endfor;
  undefine returns;
  return_count := 0;
  rr := 0;
  walker := W_IDLE;
  undefine walker_expect;
  undefine walker_value;
  list_held := false;
  undefine list_value;
  next_read := 0;
  next_response := 0;
  issued := 0;
end;

-- CYCLES: one new request at most, the SRAM moving or not, the client taking
-- a held response or not. A choice that can change nothing is not offered.
ruleset go: boolean; take: boolean do alias free: (!go | queue_count > 0) & (!take | rsp_held) do

  rule "idle cycle"
    free ==> cycle(NONE, blank(), 0, go, take);
  end;

  ruleset x: ctx_t do
    rule "read"
      free & issued < REQUESTS & !q_valid ==> cycle(CONTEXT, make(READ, x, 0, 0), 0, go, take);
    end;
    rule "open"
      free & issued < REQUESTS & !q_valid ==> cycle(CONTEXT, make(OPEN, x, 0, 0), 0, go, take);
    end;
    rule "close"
      free & issued < REQUESTS & !q_valid ==> cycle(CONTEXT, make(CLOSE, x, 0, 0), 0, go, take);
    end;
  end;

  ruleset x: ctx_t; i: item_t; v: value_t do
    rule "write"
      free & issued < REQUESTS & !q_valid ==> cycle(CONTEXT, make(WRITE, x, i, v), 0, go, take);
    end;
  end;

  rule "chunk read"
    free & issued < REQUESTS & walker = W_IDLE ==> cycle(CHUNK_READ, blank(), 0, go, take);
  end;

  ruleset v: value_t do
    rule "list write"
      free & issued < REQUESTS & !list_held ==> cycle(LIST_WRITE, blank(), v, go, take);
    end;
  end;

end end;

-- OWNERSHIP
invariant "one slot per context, one context per slot"
  forall a: ctx_t do forall b: ctx_t do
    (a != b & index[a].cached & index[b].cached) -> index[a].slot != index[b].slot
  endforall endforall;

invariant "a cached context owns its slot's tag"
  forall a: ctx_t do
    index[a].cached -> tags[index[a].slot].ctx = a
  endforall;

invariant "a slot's tag names a context cached there, or the slot is being refilled"
  forall s: slot_t do
    ((miss = IDLE | miss_slot != s) & !slot_in_table(s))
      -> (index[tags[s].ctx].cached & index[tags[s].ctx].slot = s)
  endforall;

invariant "B holds a current entry once it has one"
  (b_valid & !b_fresh) -> (b_entry.cached = index[b.ctx].cached
                           & (b_entry.cached -> b_entry.slot = index[b.ctx].slot));

-- DEADLOCK
liveness "every request is served"
  !q_valid & !b_valid & !c_valid & !rsp_loading & miss = IDLE & table_count = 0 & queue_count = 0 & return_count = 0
  & walker = W_IDLE & !list_held;
