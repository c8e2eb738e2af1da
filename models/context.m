-- Context cache pipeline of context_unit, one rule firing per core clock cycle.

const
  CONTEXTS: 3;
  SLOTS: 2;
  ITEMS: 1;
  VALUES: 2;
  SEQUENCE: 2;         -- read sequence numbers, modulo
  QUEUE_DEPTH: 1;      -- SRAM request FIFO
  RETURN_DEPTH: 1;     -- SRAM return FIFO
  LATENCY: 1;          -- SRAM pipe stages; the queue pace adds any further latency
  SOURCES: 3;          -- SRAM request sources: miss engine, chunk reader, list writer
  POOL: CONTEXTS * ITEMS;  -- SRAM address of the one pool item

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
  phase_t: enum { LOOKUP, MISS, RETRY, MODIFY };
  miss_t: enum { IDLE, VICTIM_DATA, VICTIM_INDEX, VICTIM_CLEAR, WRITE_BACK, FILL_ISSUE, FILL_WAIT, INSTALL };
  tag_t: enum { FILL, CHUNK };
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
    dirty: boolean;
  end;

  line_t: record
    items: items_t;
    tag: ctx_t;          -- kept in reserved bits of item 2 in the RTL
  end;

  sram_request_t: record
    write: boolean;
    address: address_t;
    value: value_t;
    tag: tag_t;
  end;

  sram_return_t: record
    valid: boolean;
    value: value_t;
    tag: tag_t;
  end;

var
  -- tables
  index: array [ctx_t] of entry_t;
  data: array [slot_t] of line_t;
  slots_used: 0..SLOTS;
  hand: slot_t;
  sram: array [address_t] of value_t;

  -- index table read port: output register and the address it belongs to
  index_out: entry_t;
  index_out_ctx: ctx_t;

  -- pipeline
  q_valid: boolean;
  q: request_t;
  l_valid: boolean;
  l: request_t;
  l_phase: phase_t;

  -- miss engine
  miss: miss_t;
  miss_slot: slot_t;
  miss_victim: ctx_t;
  miss_dirty: boolean;
  miss_items: items_t;
  miss_issued: count_t;
  miss_returned: count_t;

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

  -- response order and ghost copies
  next_read: seq_t;
  next_response: seq_t;
  ghost: array [ctx_t] of items_t;
  ghost_pool: value_t;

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
  undefine miss_returned;
end;

procedure l_clear();
begin
  l_valid := false;
  undefine l;
  undefine l_phase;
end;

-- One core clock cycle. Every read of a table sees its value at the start of
-- the cycle, so the writes of this cycle are collected and applied last.
procedure cycle(kind: input_t; r: request_t; list_new: value_t; sram_go: boolean);
var
  index_next: array [ctx_t] of entry_t;
  data_next: array [slot_t] of line_t;
  index_address_valid: boolean;
  index_address: ctx_t;
  e: entry_t;
  l_done: boolean;
  q_moves: boolean;
  want: array [source_t] of boolean;
  offer: array [source_t] of sram_request_t;
  grant: source_t;
  granted: boolean;
  head: sram_request_t;
  out: sram_return_t;
  issue: sram_return_t;
  s: slot_t;
  accept: request_t;
  phase: phase_t;
begin
  if l_valid then phase := l_phase; else undefine phase; endif;
  index_next := index;
  data_next := data;
  l_done := false;

  -- INDEX READ PORT
  index_address_valid := true;
  if miss = VICTIM_INDEX then
    index_address := miss_victim;
  elsif l_valid then
    index_address := l.ctx;
  elsif q_valid then
    index_address := q.ctx;
  else
    index_address_valid := false;
  endif;

  -- RETURN PATH: one item per cycle, every consumer has room reserved
  if return_count > 0 then
    out := returns[0];
    return_pop();
    if out.tag = FILL then
      assert miss = FILL_ISSUE | miss = FILL_WAIT "fill data without a fill";
      data_next[miss_slot].items[miss_returned] := out.value;
      miss_returned := miss_returned + 1;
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
  undefine pipe[0].tag;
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
      issue.tag := head.tag;
      pipe[0] := issue;
      queue_pop();
    endif;
  endif;

  -- SRAM ARBITER: round robin over the sources, one request per cycle
  for k: source_t do
    want[k] := false;
    undefine offer[k];
  endfor;
  if miss = WRITE_BACK & miss_issued < ITEMS then
    want[0] := true;
    offer[0].write := true;
    offer[0].address := miss_victim * ITEMS + miss_issued;
    offer[0].value := miss_items[miss_issued];
    offer[0].tag := FILL;
  elsif miss = FILL_ISSUE & miss_issued < ITEMS then
    want[0] := true;
    offer[0].write := false;
    offer[0].address := l.ctx * ITEMS + miss_issued;
    offer[0].value := 0;
    offer[0].tag := FILL;
  endif;
  if walker = W_REQUEST then
    want[1] := true;
    offer[1].write := false;
    offer[1].address := POOL;
    offer[1].value := 0;
    offer[1].tag := CHUNK;
  endif;
  -- a list write is accepted only in the cycle it enters the queue
  if kind = LIST_WRITE then
    want[2] := true;
    offer[2].write := true;
    offer[2].address := POOL;
    offer[2].value := list_new;
    offer[2].tag := CHUNK;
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
    if grant = 0 then
      miss_issued := miss_issued + 1;
    elsif grant = 1 then
      walker := W_WAIT;
      walker_expect := ghost_pool;
    else
      ghost_pool := list_new;
    endif;
  endif;

  -- MISS ENGINE
  switch miss
  case VICTIM_DATA:
    miss_items := data[miss_slot].items;
    miss_victim := data[miss_slot].tag;
    miss := VICTIM_INDEX;
  case VICTIM_INDEX:
    miss := VICTIM_CLEAR;
  case VICTIM_CLEAR:
    assert index_out_ctx = miss_victim "victim index read lost";
    assert index_out.cached & index_out.slot = miss_slot "victim tag does not own its slot";
    miss_dirty := index_out.dirty;
    index_next[miss_victim].cached := false;
    index_next[miss_victim].dirty := false;
    undefine index_next[miss_victim].slot;
    miss_issued := 0;
    if miss_dirty then
      miss := WRITE_BACK;
    elsif full_write(l) then
      miss := INSTALL;
    else
      miss := FILL_ISSUE;
      miss_returned := 0;
    endif;
  case WRITE_BACK:
    if miss_issued = ITEMS then
      miss_issued := 0;
      if full_write(l) then
        miss := INSTALL;
      else
        miss := FILL_ISSUE;
        miss_returned := 0;
      endif;
    endif;
  case FILL_ISSUE:
    if miss_issued = ITEMS then
      miss := FILL_WAIT;
    endif;
  case FILL_WAIT:
    if miss_returned = ITEMS then
      miss := INSTALL;
    endif;
  case INSTALL:
    index_next[l.ctx].cached := true;
    index_next[l.ctx].slot := miss_slot;
    index_next[l.ctx].dirty := false;
    data_next[miss_slot].tag := l.ctx;
    l_phase := RETRY;
    miss_reset();
  endswitch;

  -- LOOKUP STAGE
  if l_valid then
    switch phase
    case LOOKUP:
      assert index_out_ctx = l.ctx "lookup used another request's index entry";
      e := index_out;
      if e.cached then
        s := e.slot;
        assert miss = IDLE "hit during a miss";
        assert data[s].tag = l.ctx "index entry points at another context's slot";
        switch l.op
        case READ:
          assert data[s].items = l.expect "read did not return the last write";
          assert l.seq = next_response "responses out of order";
          next_response := (next_response + 1) % SEQUENCE;
          l_done := true;
        case WRITE:
          data_next[s].items[l.item] := l.value;
          index_next[l.ctx].dirty := true;
          l_done := true;
        case OPEN:
          for k: item_t do data_next[s].items[k] := 0; endfor;
          index_next[l.ctx].dirty := true;
          l_done := true;
        case CLOSE:
          l_phase := MODIFY;
        endswitch;
      else
        -- miss: the miss engine takes the request, L holds it
        l_phase := MISS;
        miss_items := data[0].items;  -- placeholder, overwritten below
        undefine miss_items;
        miss_issued := 0;
        miss_returned := 0;
        if slots_used < SLOTS then
          miss_slot := slots_used;
          slots_used := slots_used + 1;
          if full_write(l) then
            miss := INSTALL;
          else
            miss := FILL_ISSUE;
          endif;
        else
          miss_slot := hand;
          hand := (hand + 1) % SLOTS;
          miss := VICTIM_DATA;
        endif;
      endif;
    case RETRY:
      l_phase := LOOKUP;
    case MODIFY:
      -- close: the slot was read last cycle, item 0 is written back cleared
      s := index[l.ctx].slot;
      assert index[l.ctx].cached "closed context lost its slot";
      data_next[s].items[0] := 0;
      index_next[l.ctx].dirty := true;
      l_done := true;
    case MISS:
    endswitch;
  endif;

  -- REQUEST STAGE: moves on only from a cycle where L was empty, so that
  -- its index entry was read with no write to the table in that cycle
  q_moves := q_valid & !l_valid;
  if q_moves then
    assert index_address_valid & index_address = q.ctx "request moved without its index entry";
  endif;
  if l_done then
    l_clear();
  endif;
  if q_moves then
    l_valid := true;
    l := q;
    l_phase := LOOKUP;
    q_valid := false;
    undefine q;
  endif;

  -- index output register: old contents at the address presented
  if index_address_valid then
    index_out := index[index_address];
    index_out_ctx := index_address;
  else
    undefine index_out;
    undefine index_out_ctx;
  endif;

  -- ARBITER: a new request is accepted into Q, the ghost copy is updated
  if kind = CONTEXT & !q_valid then
    accept := r;
    switch r.op
    case READ:
      accept.expect := ghost[r.ctx];
      accept.seq := next_read;
      next_read := (next_read + 1) % SEQUENCE;
    case WRITE:
      ghost[r.ctx][r.item] := r.value;
    case OPEN:
      for k: item_t do ghost[r.ctx][k] := 0; endfor;
    case CLOSE:
      ghost[r.ctx][0] := 0;
    endswitch;
    q_valid := true;
    q := accept;
  elsif kind = CHUNK_READ & walker = W_IDLE then
    walker := W_REQUEST;
  endif;

  -- walker takes its chunk from its reserved buffer
  if walker = W_HAVE then
    assert walker_value = walker_expect "chunk read did not return the last list write";
    walker := W_IDLE;
    undefine walker_expect;
    undefine walker_value;
  endif;

  index := index_next;
  data := data_next;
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

startstate "reset"
begin
  for x: ctx_t do
    index[x].cached := false;
    undefine index[x].slot;
    index[x].dirty := false;
    for k: item_t do
      ghost[x][k] := 0;
      sram[x * ITEMS + k] := 0;
    endfor;
  endfor;
  sram[POOL] := 0;
  ghost_pool := 0;
  undefine data;
  slots_used := 0;
  hand := 0;
  undefine index_out;
  undefine index_out_ctx;
  q_valid := false;
  undefine q;
  l_clear();
  miss_reset();
  undefine queue;
  queue_count := 0;
  for k: 0..LATENCY-1 do
    pipe[k].valid := false;
    undefine pipe[k].value;
    undefine pipe[k].tag;
  endfor;
  undefine returns;
  return_count := 0;
  rr := 0;
  walker := W_IDLE;
  undefine walker_expect;
  undefine walker_value;
  next_read := 0;
  next_response := 0;
end;

-- CYCLES: every new request, with the SRAM either moving or not
ruleset go: boolean do

  rule "idle cycle"
    true ==> cycle(NONE, blank(), 0, go);
  end;

  ruleset x: ctx_t do
    rule "read"
      !q_valid ==> cycle(CONTEXT, make(READ, x, 0, 0), 0, go);
    end;
  end;

  ruleset x: ctx_t; i: item_t; v: value_t do
    rule "write"
      !q_valid ==> cycle(CONTEXT, make(WRITE, x, i, v), 0, go);
    end;
  end;

  ruleset x: ctx_t do
    rule "open"
      !q_valid ==> cycle(CONTEXT, make(OPEN, x, 0, 0), 0, go);
    end;
    rule "close"
      !q_valid ==> cycle(CONTEXT, make(CLOSE, x, 0, 0), 0, go);
    end;
  end;

  rule "chunk read"
    walker = W_IDLE ==> cycle(CHUNK_READ, blank(), 0, go);
  end;

  ruleset v: value_t do
    rule "list write"
      true ==> cycle(LIST_WRITE, blank(), v, go);
    end;
  end;

end;

-- OWNERSHIP
invariant "one slot per context, one context per slot"
  forall a: ctx_t do forall b: ctx_t do
    (a != b & index[a].cached & index[b].cached) -> index[a].slot != index[b].slot
  endforall endforall;

invariant "a cached context owns its slot's tag"
  forall a: ctx_t do
    index[a].cached -> (index[a].slot < slots_used & data[index[a].slot].tag = a)
  endforall;

-- DEADLOCK
liveness "every request is served"
  !q_valid & !l_valid & miss = IDLE & queue_count = 0 & return_count = 0
  & walker = W_IDLE;
