-- Replay and credit rules of one port's link, both directions, as messages.

-- SIZES
-- Side 0 is the adapter and side 1 the front end. Sequence numbers, windows,
-- credits and buffers are cut down from the interface figures (12-bit bulk
-- and 8-bit priority numbers, priority window 32, 87 of 128 units, frames up
-- to 41 units). What the rules depend on is kept: the unadvertised slack holds
-- exactly one largest frame (4 of 6 units advertised, frames of 1 or 2 units),
-- and each window is at most half its sequence space.
-- The front end sends no frames of its own by default. Its units still carry
-- every acknowledgement, credit and NAK back, and the rules are the same in
-- both directions.
const
  BULK_SEQ:      4;   -- bulk sequence modulus
  PRIO_SEQ:      4;   -- priority sequence modulus
  BULK_WINDOW:   2;   -- unacknowledged bulk frames the retransmit buffer holds
  PRIO_WINDOW:   2;   -- unacknowledged priority frames
  BUFFER_UNITS:  6;   -- receive buffer
  ADVERTISED:    4;   -- credit advertised above the drained units
  CREDIT_MOD:    12;  -- credit limit field modulus (twice the buffer)
  WIRE_DEPTH:    2;   -- units in flight per direction
  FAULTS:        3;   -- drops, corruptions, new false headers and retrains over the whole run
  ADAPTER_BULK:  3;   -- frames each end sends over the run
  ADAPTER_PRIO:  2;
  FRONT_BULK:    0;
  FRONT_PRIO:    0;
  MAX_BULK:      3;
  MAX_PRIO:      2;
  REPLAY_LIMIT:  FAULTS;  -- replays without a frame taken or acknowledged

  -- Switches that bring back release 1.4's hunt rule, for the planted copy.
  HUNT_ASKS_AGAIN: false;          -- a false unit's failed CRC asks for both replays, NAKs outstanding or not
  HUNT_RUNS_OVER_EXPECTED: false;  -- a false unit also runs over a unit with its channel's expected number

type
  Side:        0..1;
  BulkIndex:  0..MAX_BULK;      -- absolute frame index, for checking only
  PrioIndex:  0..MAX_PRIO;
  BulkSeq:    0..BULK_SEQ-1;
  PrioSeq:    0..PRIO_SEQ-1;
  Credit:     0..CREDIT_MOD-1;
  Units:      0..15;
  Kind:       enum { BULK, PRIO, CONTROL };

  Unit: record
    kind:       Kind;
    header_ok:  boolean;
    crc_ok:     boolean;
    seq:        BulkSeq;        -- priority numbers use the low range
    index:      BulkIndex;      -- ghost: absolute frame index
    cost:       0..2;
    bulk_ack:   BulkSeq;
    prio_ack:   PrioSeq;
    credit:     Credit;
    bulk_nak:   boolean;
    prio_nak:   boolean;
  end;

  Wire: record
    count: 0..WIRE_DEPTH;
    units: array [0..WIRE_DEPTH-1] of Unit;
  end;

  Stored: record
    cost: 0..2;
    good: boolean;
  end;

  Port: record
    -- bulk transmitter
    bt_queued:   BulkIndex;     -- frames numbered and held for replay
    bt_base:     BulkIndex;     -- oldest unacknowledged
    bt_next:     BulkIndex;     -- next to send in this pass
    bt_sent:     BulkIndex;     -- highest sent plus one
    bt_limit:    Credit;
    -- priority transmitter
    pt_queued:   PrioIndex;
    pt_base:     PrioIndex;
    pt_next:     PrioIndex;
    pt_sent:     PrioIndex;
    -- bulk receiver
    br_expected: BulkIndex;
    br_nak_out:  boolean;
    br_nak_req:  boolean;
    br_count:    0..4;
    br_frames:   array [0..3] of Stored;
    br_drained:  Units;
    -- priority receiver
    pr_expected: PrioIndex;
    pr_nak_out:  boolean;
    pr_nak_req:  boolean;
    pr_count:    0..PRIO_WINDOW;
    pr_frames:   array [0..PRIO_WINDOW-1] of PrioIndex;
    -- hunt
    in_false_unit: boolean;     -- inside a false unit found by a hunt
  end;

var
  port:      array [Side] of Port;
  wire:      array [Side] of Wire;     -- wire[e] runs from end e to the other
  faults:    0..FAULTS;
  held:      array [PrioIndex] of boolean;   -- responses the front end holds
  completed: PrioIndex;
  replays:   array [Side] of 0..REPLAY_LIMIT;  -- since one of the end's frames was taken or acknowledged
  false_bulk: array [Side] of array [BulkIndex] of boolean;  -- frames whose words hold a false header
  false_prio: array [Side] of array [PrioIndex] of boolean;

-- TRAFFIC
function BulkFrames(e: Side): BulkIndex;
begin
  if e = 0 then return ADAPTER_BULK; else return FRONT_BULK; end;
end;

function PrioFrames(e: Side): PrioIndex;
begin
  if e = 0 then return ADAPTER_PRIO; else return FRONT_PRIO; end;
end;

function Cost(e: Side; k: BulkIndex): Units;
begin
  if e = 0 then
    if k = 1 then return 1; else return 2; end;
  else
    if k = 0 then return 1; else return 2; end;
  end;
end;

function UnitsBefore(e: Side; k: BulkIndex): Units;
var total: Units;
begin
  total := 0;
  for i: BulkIndex do
    if i < k then total := total + Cost(e, i); end;
  end;
  return total;
end;

-- Response j of the adapter names the last data frame of its exchange.
function Named(j: PrioIndex): BulkIndex;
begin
  return j + 1;
end;

function Other(e: Side): Side;
begin
  return 1 - e;
end;

-- SEQUENCE ARITHMETIC
function BulkSeqOf(k: BulkIndex): BulkSeq;
begin
  return k % BULK_SEQ;
end;

function PrioSeqOf(k: PrioIndex): PrioSeq;
begin
  return k % PRIO_SEQ;
end;

-- last in-order frame, as sent in H1 (all ones before the first)
function BulkAckOf(expected: BulkIndex): BulkSeq;
begin
  return (expected + BULK_SEQ - 1) % BULK_SEQ;
end;

function PrioAckOf(expected: PrioIndex): PrioSeq;
begin
  return (expected + PRIO_SEQ - 1) % PRIO_SEQ;
end;

-- s lies in the half of the sequence space behind the expected number
function Behind(s: BulkSeq; expected: BulkSeq; modulus: Units): boolean;
begin
  return (expected + 2 * modulus - s - 1) % modulus < modulus / 2;
end;

-- signed reading of a credit difference
function CreditAllows(limit: Credit; count: Units; cost: Units): boolean;
begin
  return (limit + CREDIT_MOD * 2 - count - cost) % CREDIT_MOD < CREDIT_MOD / 2;
end;

function CreditLimit(e: Side): Credit;
begin
  return (port[e].br_drained + ADVERTISED) % CREDIT_MOD;
end;

function BufferUnits(e: Side): Units;
var total: Units;
begin
  total := 0;
  for i: 0..3 do
    if i < port[e].br_count then total := total + port[e].br_frames[i].cost; end;
  end;
  return total;
end;

function BadFrameHeld(e: Side): boolean;
begin
  for i: 0..3 do
    if i < port[e].br_count then
      if !port[e].br_frames[i].good then return true; end;
    end;
  end;
  return false;
end;

-- front end's read-status rule: frame s accepted if it lies in the half
-- of the sequence space behind the expected number
function FrontEndAccepted(s: BulkSeq): boolean;
begin
  return (BulkAckOf(port[1].br_expected) + BULK_SEQ - s) % BULK_SEQ < BULK_SEQ / 2;
end;

-- TRANSMIT CONDITIONS
function PrioReady(e: Side): boolean;
begin
  return port[e].pt_next < port[e].pt_queued;
end;

function BulkReady(e: Side): boolean;
begin
  return port[e].bt_next < port[e].bt_queued
       & CreditAllows(port[e].bt_limit,
                      UnitsBefore(e, port[e].bt_next) % CREDIT_MOD,
                      Cost(e, port[e].bt_next));
end;

-- The peer's view of this end's H1 is stale. This stands for the periodic
-- link control unit without letting it repeat forever on a quiet link.
function PeerStale(e: Side): boolean;
var p: Side;
begin
  p := Other(e);
  return port[p].bt_base != port[e].br_expected
       | port[p].bt_limit != CreditLimit(e)
       | port[p].pt_base != port[e].pr_expected;
end;

-- Nothing in flight, nothing due to be sent and no false unit running. A
-- timer needs thousands of cycles of this, while a due unit leaves within a
-- few hundred and the longest false unit ends within 647 words.
function Quiet(): boolean;
begin
  return wire[0].count = 0 & wire[1].count = 0
       & forall s: Side do
           !BulkReady(s) & !PrioReady(s) & !port[s].in_false_unit
           & !port[s].br_nak_req & !port[s].pr_nak_req & !PeerStale(s)
         end;
end;

-- WIRE
procedure Send(e: Side; var u: Unit);
begin
  u.bulk_ack := BulkAckOf(port[e].br_expected);
  u.prio_ack := PrioAckOf(port[e].pr_expected);
  u.credit   := CreditLimit(e);
  u.bulk_nak := port[e].br_nak_req;
  u.prio_nak := port[e].pr_nak_req;
  u.header_ok := true;
  u.crc_ok := true;
  port[e].br_nak_req := false;
  port[e].pr_nak_req := false;
  wire[e].units[wire[e].count] := u;
  wire[e].count := wire[e].count + 1;
end;

procedure PopHead(e: Side);
begin
  for i: 0..WIRE_DEPTH-1 do
    if i + 1 < wire[e].count then wire[e].units[i] := wire[e].units[i + 1]; end;
  end;
  wire[e].count := wire[e].count - 1;
  undefine wire[e].units[wire[e].count];
end;

-- REPLAY
-- An end's replays with none of its frames taken or acknowledged in between
-- are bounded, so that a resend loop is an error and not only a cycle from
-- which delivery stays reachable. A replay that resends nothing is not
-- counted, and neither is one while the peer still holds frames for its core
-- side, because a stopped consumer makes the ends replay for as long as it
-- stops.
procedure CountReplay(e: Side);
begin
  if port[Other(e)].br_count = 0 & port[Other(e)].pr_count = 0 then
    if replays[e] = REPLAY_LIMIT then
      error "replays repeat without a frame taken or acknowledged";
    end;
    replays[e] := replays[e] + 1;
  end;
end;

-- Go back N on the channels named. Both channels together count once.
procedure GoBack(e: Side; bulk: boolean; prio: boolean);
var moved: boolean;
begin
  moved := false;
  if bulk & port[e].bt_next != port[e].bt_base then
    port[e].bt_next := port[e].bt_base;
    moved := true;
  end;
  if prio & port[e].pt_next != port[e].pt_base then
    port[e].pt_next := port[e].pt_base;
    moved := true;
  end;
  if moved then CountReplay(e); end;
end;

-- QUEUEING
-- Frames are numbered as soon as the window allows. A response is queued
-- only after the last data frame it names.
procedure Queue(e: Side);
begin
  while port[e].bt_queued < BulkFrames(e)
        & port[e].bt_queued - port[e].bt_base < BULK_WINDOW do
    port[e].bt_queued := port[e].bt_queued + 1;
  end;
  while port[e].pt_queued < PrioFrames(e)
        & port[e].pt_queued - port[e].pt_base < PRIO_WINDOW
        & (e = 1 | port[0].bt_queued > Named(port[e].pt_queued)) do
    port[e].pt_queued := port[e].pt_queued + 1;
  end;
end;

-- RECEIVE: H1
-- e receives a good unit from its peer and applies it to its transmitters.
procedure TakeAcknowledgements(e: Side; u: Unit);
var step: 0..BULK_SEQ;
var pstep: 0..PRIO_SEQ;
begin
  step := (u.bulk_ack + BULK_SEQ - BulkAckOf(port[e].bt_base)) % BULK_SEQ;
  if port[e].bt_base + step > port[e].bt_sent then
    error "bulk ACK for a frame not yet sent";
  end;
  port[e].bt_base := port[e].bt_base + step;
  if port[e].bt_next < port[e].bt_base then port[e].bt_next := port[e].bt_base; end;
  if step > 0 then replays[e] := 0; end;

  pstep := (u.prio_ack + PRIO_SEQ - PrioAckOf(port[e].pt_base)) % PRIO_SEQ;
  if port[e].pt_base + pstep > port[e].pt_sent then
    error "priority ACK for a frame not yet sent";
  end;
  port[e].pt_base := port[e].pt_base + pstep;
  if port[e].pt_next < port[e].pt_base then port[e].pt_next := port[e].pt_base; end;
  if pstep > 0 then replays[e] := 0; end;

  port[e].bt_limit := u.credit;

  -- go back N; the units of the dropped frames leave the count with bt_next
  GoBack(e, u.bulk_nak, u.prio_nak);

  Queue(e);
end;

procedure RequestBulkNak(e: Side);
begin
  if !port[e].br_nak_out then
    port[e].br_nak_out := true;
    port[e].br_nak_req := true;
  end;
end;

procedure RequestPrioNak(e: Side);
begin
  if !port[e].pr_nak_out then
    port[e].pr_nak_out := true;
    port[e].pr_nak_req := true;
  end;
end;

-- RECEIVE: HUNT
-- The first failed header check of a hunt asks for both replays.
procedure StartHunt(e: Side);
begin
  RequestBulkNak(e);
  RequestPrioNak(e);
end;

-- A false header is a property of a frame's words, so once a hunt has found
-- one in a copy of a frame, every copy of that frame can give it again and
-- only the first counts as a fault. A link control unit is not held for
-- replay, so each false header found in one counts as a fault.
function FalseHeaderPossible(s: Side; u: Unit): boolean;
begin
  if u.kind = BULK then
    return false_bulk[s][u.index] | faults < FAULTS;
  elsif u.kind = PRIO then
    return false_prio[s][u.index] | faults < FAULTS;
  else
    return faults < FAULTS;
  end;
end;

procedure TakeFalseHeader(e: Side; u: Unit);
var s: Side;
begin
  s := Other(e);
  if u.kind = BULK then
    if !false_bulk[s][u.index] then
      false_bulk[s][u.index] := true;
      faults := faults + 1;
    end;
  elsif u.kind = PRIO then
    if !false_prio[s][u.index] then
      false_prio[s][u.index] := true;
      faults := faults + 1;
    end;
  else
    faults := faults + 1;
  end;
  port[e].in_false_unit := true;
end;

-- A header that passes its check and carries its channel's expected number
-- ends a false unit and is taken, so that a false length never covers the
-- first frame of the replay that the hunt asked for.
function EndsFalseUnit(e: Side; u: Unit): boolean;
begin
  if HUNT_RUNS_OVER_EXPECTED | !u.header_ok then
    return false;
  elsif u.kind = BULK then
    return u.seq = BulkSeqOf(port[e].br_expected);
  elsif u.kind = PRIO then
    return u.seq = PrioSeqOf(port[e].pr_expected);
  else
    return false;
  end;
end;

-- The false unit fails its frame CRC. Both NAKs have been outstanding since
-- the hunt that found it, so its own verdict asks for nothing more.
procedure EndFalseUnit(e: Side);
begin
  port[e].in_false_unit := false;
  if HUNT_ASKS_AGAIN then
    port[e].br_nak_out := true;
    port[e].br_nak_req := true;
    port[e].pr_nak_out := true;
    port[e].pr_nak_req := true;
  end;
end;

-- RECEIVE: BULK FRAME
-- The header decides whether the payload is written (cut-through), the
-- frame CRC then decides whether it is accepted.
procedure ReceiveBulk(e: Side; u: Unit);
var in_sequence: boolean;
var writable: boolean;
begin
  in_sequence := u.seq = BulkSeqOf(port[e].br_expected);
  writable := in_sequence & !BadFrameHeld(e);

  if in_sequence & u.index != port[e].br_expected then
    error "bulk sequence number aliases another frame";
  elsif !in_sequence & u.index = port[e].br_expected then
    error "expected bulk frame carries another number";
  end;

  if writable then
    if port[e].br_count = 4 then error "receive frame list overflow"; end;
    port[e].br_frames[port[e].br_count].cost := u.cost;
    port[e].br_frames[port[e].br_count].good := u.crc_ok;
    port[e].br_count := port[e].br_count + 1;
    if BufferUnits(e) > BUFFER_UNITS then
      error "receive buffer overflow";
    end;
  end;

  -- a replayed duplicate, behind the expected number, gets no NAK
  if writable & u.crc_ok then
    port[e].br_expected := port[e].br_expected + 1;
    port[e].br_nak_out := false;
    replays[Other(e)] := 0;
  elsif !(u.crc_ok & Behind(u.seq, BulkSeqOf(port[e].br_expected), BULK_SEQ)) then
    RequestBulkNak(e);
  end;
end;

-- RECEIVE: PRIORITY FRAME
-- A frame that finds the store full is treated as out of sequence.
procedure ReceivePrio(e: Side; u: Unit);
var in_sequence: boolean;
begin
  in_sequence := u.seq = PrioSeqOf(port[e].pr_expected);

  if in_sequence & u.index != port[e].pr_expected then
    error "priority sequence number aliases another frame";
  elsif !in_sequence & u.index = port[e].pr_expected then
    error "expected priority frame carries another number";
  end;

  if in_sequence & u.crc_ok & port[e].pr_count < PRIO_WINDOW then
    port[e].pr_frames[port[e].pr_count] := u.index;
    port[e].pr_count := port[e].pr_count + 1;
    port[e].pr_expected := port[e].pr_expected + 1;
    port[e].pr_nak_out := false;
    replays[Other(e)] := 0;
  elsif !(u.crc_ok & Behind(u.seq, PrioSeqOf(port[e].pr_expected), PRIO_SEQ)) then
    RequestPrioNak(e);
  end;
end;

-- RULES: TRANSMITTERS
ruleset e: Side do

  rule "send priority frame"
    wire[e].count < WIRE_DEPTH & PrioReady(e)
  ==>
  var u: Unit;
  begin
    undefine u;
    u.kind := PRIO;
    u.seq := PrioSeqOf(port[e].pt_next);
    u.index := port[e].pt_next;
    u.cost := 0;
    Send(e, u);
    port[e].pt_next := port[e].pt_next + 1;
    if port[e].pt_sent < port[e].pt_next then port[e].pt_sent := port[e].pt_next; end;
  end;

  -- Priority frames go first at every bulk frame boundary.
  rule "send bulk frame"
    wire[e].count < WIRE_DEPTH & BulkReady(e) & !PrioReady(e)
  ==>
  var u: Unit;
  begin
    undefine u;
    u.kind := BULK;
    u.seq := BulkSeqOf(port[e].bt_next);
    u.index := port[e].bt_next;
    u.cost := Cost(e, port[e].bt_next);
    Send(e, u);
    port[e].bt_next := port[e].bt_next + 1;
    if port[e].bt_sent < port[e].bt_next then port[e].bt_sent := port[e].bt_next; end;
  end;

  rule "send link control unit"
    !BulkReady(e) & !PrioReady(e)
    & ((wire[e].count < WIRE_DEPTH & (port[e].br_nak_req | port[e].pr_nak_req))
       | (wire[e].count = 0 & PeerStale(e)))
  ==>
  var u: Unit;
  begin
    undefine u;
    u.kind := CONTROL;
    u.cost := 0;
    Send(e, u);
  end;

  -- The replay timers and the NAK repeat run for thousands of cycles, far
  -- longer than a round trip, so they fire only on a quiet link here.
  rule "bulk replay timer"
    Quiet() & port[e].bt_base < port[e].bt_sent & port[e].bt_next != port[e].bt_base
  ==>
  begin
    GoBack(e, true, false);
  end;

  rule "priority replay timer"
    Quiet() & port[e].pt_base < port[e].pt_sent & port[e].pt_next != port[e].pt_base
  ==>
  begin
    GoBack(e, false, true);
  end;

  rule "repeat bulk NAK"
    Quiet() & port[e].br_nak_out & !port[e].br_nak_req
  ==>
  begin
    port[e].br_nak_req := true;
  end;

  rule "repeat priority NAK"
    Quiet() & port[e].pr_nak_out & !port[e].pr_nak_req
  ==>
  begin
    port[e].pr_nak_req := true;
  end;

endruleset;

-- RULES: WIRE FAULTS
ruleset e: Side do

  rule "drop unit"
    wire[e].count > 0 & faults < FAULTS
  ==>
  begin
    PopHead(e);
    faults := faults + 1;
  end;

  rule "corrupt header"
    wire[e].count > 0 & faults < FAULTS & wire[e].units[0].header_ok
  ==>
  begin
    wire[e].units[0].header_ok := false;
    faults := faults + 1;
  end;

  rule "corrupt frame CRC"
    wire[e].count > 0 & faults < FAULTS
    & wire[e].units[0].header_ok & wire[e].units[0].crc_ok
  ==>
  begin
    wire[e].units[0].crc_ok := false;
    faults := faults + 1;
  end;

endruleset;

-- RULES: RETRAIN
-- Both ends train again. Every unit in flight is lost, because a cut unit fails
-- its frame CRC and a side discards what reaches it before its own ACTIVE.
-- Sequence numbers, ACK state, credits and NAKs requested survive. Back in
-- ACTIVE, once the peer shows that it takes units, each transmitter goes back N
-- on both channels. Both ends are taken to return at once.
rule "retrain"
  faults < FAULTS
==>
begin
  for e: Side do
    while wire[e].count > 0 do PopHead(e); end;
    port[e].in_false_unit := false;
    GoBack(e, true, true);
  end;
  faults := faults + 1;
end;

-- RULES: RECEIVERS
ruleset e: Side do

  rule "receive unit"
    wire[Other(e)].count > 0
    & (!port[e].in_false_unit | EndsFalseUnit(e, wire[Other(e)].units[0]))
  ==>
  var u: Unit;
  begin
    u := wire[Other(e)].units[0];
    PopHead(Other(e));
    if port[e].in_false_unit then EndFalseUnit(e); end;

    -- a failed header check loses the unit, and the hunt ends at the next header
    if !u.header_ok then
      StartHunt(e);
    elsif u.kind = BULK then
      ReceiveBulk(e, u);
    elsif u.kind = PRIO then
      ReceivePrio(e, u);
    end;

    -- H1 is trusted only when the whole unit checks
    if u.header_ok & u.crc_ok then
      TakeAcknowledgements(e, u);
    end;
  end;

  rule "hunt finds a false header"
    wire[Other(e)].count > 0 & !port[e].in_false_unit
    & !wire[Other(e)].units[0].header_ok
    & FalseHeaderPossible(Other(e), wire[Other(e)].units[0])
  ==>
  var u: Unit;
  begin
    u := wire[Other(e)].units[0];
    PopHead(Other(e));
    StartHunt(e);
    TakeFalseHeader(e, u);
  end;

  -- The unit's H1 is lost with it.
  rule "false unit runs over a unit"
    wire[Other(e)].count > 0 & port[e].in_false_unit
    & !EndsFalseUnit(e, wire[Other(e)].units[0])
  ==>
  begin
    PopHead(Other(e));
  end;

  rule "false unit ends inside a unit"
    wire[Other(e)].count > 0 & port[e].in_false_unit
    & !EndsFalseUnit(e, wire[Other(e)].units[0])
  ==>
  begin
    PopHead(Other(e));
    EndFalseUnit(e);
    StartHunt(e);
  end;

  rule "false unit ends inside a unit, and the hunt finds its false header"
    wire[Other(e)].count > 0 & port[e].in_false_unit
    & !EndsFalseUnit(e, wire[Other(e)].units[0])
    & FalseHeaderPossible(Other(e), wire[Other(e)].units[0])
  ==>
  var u: Unit;
  begin
    u := wire[Other(e)].units[0];
    PopHead(Other(e));
    EndFalseUnit(e);
    StartHunt(e);
    TakeFalseHeader(e, u);
  end;

  rule "false unit ends between units"
    port[e].in_false_unit
  ==>
  begin
    EndFalseUnit(e);
  end;

  rule "drain bulk frame"
    port[e].br_count > 0
  ==>
  begin
    if port[e].br_frames[0].good then
      port[e].br_drained := port[e].br_drained + port[e].br_frames[0].cost;
    end;
    for i: 0..2 do
      if i + 1 < port[e].br_count then
        port[e].br_frames[i] := port[e].br_frames[i + 1];
      end;
    end;
    port[e].br_count := port[e].br_count - 1;
    undefine port[e].br_frames[port[e].br_count];
  end;

  rule "drain priority frame"
    port[e].pr_count > 0
  ==>
  begin
    if e = 1 then
      held[port[e].pr_frames[0]] := true;
    end;
    for i: 0..PRIO_WINDOW-2 do
      if i + 1 < port[e].pr_count then
        port[e].pr_frames[i] := port[e].pr_frames[i + 1];
      end;
    end;
    port[e].pr_count := port[e].pr_count - 1;
    undefine port[e].pr_frames[port[e].pr_count];
  end;

endruleset;

-- RULES: FRONT END READ STATUS
ruleset j: PrioIndex do
  rule "front end completes exchange"
    j < PrioFrames(0) & held[j] & FrontEndAccepted(BulkSeqOf(Named(j)))
  ==>
  begin
    if port[1].br_expected <= Named(j) then
      error "response acted on before its last data frame was accepted";
    end;
    held[j] := false;
    completed := completed + 1;
  end;
endruleset;

startstate
begin
  for e: Side do
    port[e].bt_queued := 0;
    port[e].bt_base := 0;
    port[e].bt_next := 0;
    port[e].bt_sent := 0;
    port[e].bt_limit := ADVERTISED;
    port[e].pt_queued := 0;
    port[e].pt_base := 0;
    port[e].pt_next := 0;
    port[e].pt_sent := 0;
    port[e].br_expected := 0;
    port[e].br_nak_out := false;
    port[e].br_nak_req := false;
    port[e].br_count := 0;
    undefine port[e].br_frames;
    port[e].br_drained := 0;
    port[e].pr_expected := 0;
    port[e].pr_nak_out := false;
    port[e].pr_nak_req := false;
    port[e].pr_count := 0;
    undefine port[e].pr_frames;
    port[e].in_false_unit := false;
    wire[e].count := 0;
    undefine wire[e].units;
  end;
  faults := 0;
  for j: PrioIndex do held[j] := false; end;
  for e: Side do Queue(e); end;
  completed := 0;
  for e: Side do
    replays[e] := 0;
    for k: BulkIndex do false_bulk[e][k] := false; end;
    for k: PrioIndex do false_prio[e][k] := false; end;
  end;
end;

-- PROPERTIES
invariant "a false unit runs only while both NAKs are outstanding"
  forall e: Side do
    port[e].in_false_unit -> (port[e].br_nak_out & port[e].pr_nak_out)
  end;

invariant "delivered frames never pass the transmitted ones"
  forall e: Side do
    port[Other(e)].br_expected <= port[e].bt_sent
    & port[Other(e)].pr_expected <= port[e].pt_sent
  end;

liveness "every frame delivered and acknowledged"
  forall e: Side do
    port[e].bt_base = BulkFrames(e) & port[e].pt_base = PrioFrames(e)
    & port[e].br_count = 0 & port[e].pr_count = 0
  end
  & completed = PrioFrames(0);
