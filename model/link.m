-- Link credit exchange

const
  VCS: 2;
  DEPTH: 2;
  DATA_SLOTS: 3;
  CREDIT_SLOTS: 3;
  -- Answers that can still arrive after a core reset of A: one for each
  -- request the data channel can hold, and one already on its way back.
  STALE_ANSWERS: DATA_SLOTS + CREDIT_SLOTS / (VCS + 1);
  RECOVERY_STEPS: 48;

type
  vc_t: 0..VCS-1;
  count_t: 0..DEPTH;
  id_t: 0..1;
  tag_t: 0..1;

  phit_kind_t: enum { PHIT_DATA, PHIT_KILL, PHIT_RESYNC };
  phit_t: record
    kind: phit_kind_t;
    vc: vc_t;
    tail: boolean;
    id: id_t;
    tag: tag_t;
  end;

  message_kind_t: enum { MSG_RETURN, MSG_HEADER, MSG_ANSWER, MSG_WANT };
  message_t: record
    kind: message_kind_t;
    vc: vc_t;
    count: count_t;
    tag: tag_t;
  end;

  sender_state_t: enum { RUN, HOLD, WAIT };
  receiver_state_t: enum { SYNCED, WANTING };

  entry_t: record
    id: id_t;
    tail: boolean;
  end;

  buffer_t: record
    length: 0..DEPTH;
    entry: array [0..DEPTH-1] of entry_t;
  end;

-- Router A transmits, router B receives. Credit messages flow from B to A.
-- The opposite direction is the mirror image and shares only the reset
-- events and bit errors, which are applied here at any time.
var
  phits: record
    length: 0..DATA_SLOTS;
    slot: array [0..DATA_SLOTS-1] of phit_t;
  end;

  messages: record
    length: 0..CREDIT_SLOTS;
    slot: array [0..CREDIT_SLOTS-1] of message_t;
  end;

  sender: record
    state: sender_state_t;
    tag: tag_t;
    stale: 0..STALE_ANSWERS;
    collected: 0..VCS+1;
    credits: array [vc_t] of count_t;
    active: boolean;
    vc: vc_t;
    sent: 0..1;
    next_id: array [vc_t] of id_t;
  end;

  receiver: record
    state: receiver_state_t;
    buffer: array [vc_t] of buffer_t;
    open: array [vc_t] of boolean;
    open_id: array [vc_t] of id_t;
    pending: array [vc_t] of count_t;
  end;

  -- What B has forwarded downstream, for the delivery checks
  delivery: record
    forwarding: array [vc_t] of boolean;
    forward_id: array [vc_t] of id_t;
  end;

-- Channels

procedure PushData(v: vc_t; tail: boolean; id: id_t);
begin
  phits.slot[phits.length].kind := PHIT_DATA;
  phits.slot[phits.length].vc := v;
  phits.slot[phits.length].tail := tail;
  phits.slot[phits.length].id := id;
  phits.length := phits.length + 1;
end;

procedure PushKill(v: vc_t);
begin
  phits.slot[phits.length].kind := PHIT_KILL;
  phits.slot[phits.length].vc := v;
  phits.slot[phits.length].tail := true;
  phits.length := phits.length + 1;
end;

procedure PushResync(tag: tag_t);
begin
  phits.slot[phits.length].kind := PHIT_RESYNC;
  phits.slot[phits.length].tag := tag;
  phits.length := phits.length + 1;
end;

procedure PopPhit();
begin
  for i: 0..DATA_SLOTS-2 do
    if i + 1 < phits.length then
      phits.slot[i] := phits.slot[i + 1];
    end;
  end;
  phits.length := phits.length - 1;
  undefine phits.slot[phits.length];
end;

procedure DropNewestPhit();
begin
  phits.length := phits.length - 1;
  undefine phits.slot[phits.length];
end;

procedure PushMessage(kind: message_kind_t; v: vc_t; count: count_t; tag: tag_t);
begin
  messages.slot[messages.length].kind := kind;
  if kind = MSG_RETURN | kind = MSG_ANSWER then
    messages.slot[messages.length].vc := v;
    messages.slot[messages.length].count := count;
  end;
  if kind = MSG_HEADER then
    messages.slot[messages.length].tag := tag;
  end;
  messages.length := messages.length + 1;
end;

procedure PopMessage();
begin
  for i: 0..CREDIT_SLOTS-2 do
    if i + 1 < messages.length then
      messages.slot[i] := messages.slot[i + 1];
    end;
  end;
  messages.length := messages.length - 1;
  undefine messages.slot[messages.length];
end;

procedure DropNewestMessage();
begin
  messages.length := messages.length - 1;
  undefine messages.slot[messages.length];
end;

function want_in_flight(): boolean;
begin
  for i: 0..CREDIT_SLOTS-1 do
    if i < messages.length then
      if messages.slot[i].kind = MSG_WANT then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Transmitter

procedure EndPacket(v: vc_t);
begin
  sender.next_id[v] := (sender.next_id[v] + 1) % 2;
  sender.active := false;
  undefine sender.vc;
  undefine sender.sent;
end;

-- A trigger in RUN opens a new exchange under the other tag and cuts a
-- packet that has phits on the link. A packet that has sent nothing waits.
-- A trigger during an exchange only repeats the request.
procedure StartExchange();
begin
  if sender.state = RUN then
    if sender.active then
      if sender.sent > 0 then
        EndPacket(sender.vc);
      end;
    end;
    sender.tag := 1 - sender.tag;
    undefine sender.credits;
  end;
  sender.state := HOLD;
  sender.collected := 0;
end;

procedure TakeMessage();
var m: message_t;
begin
  m := messages.slot[0];
  PopMessage();

  switch m.kind
  case MSG_RETURN:
    if sender.state = RUN then
      assert sender.credits[m.vc] + m.count <= DEPTH "credits above free space";
      sender.credits[m.vc] := sender.credits[m.vc] + m.count;
    else
      sender.collected := 0;
    end;

  -- An answer while running follows a repeated request. The request may
  -- have taken the receiver out of WANT after a reset that its returns did
  -- not survive, so it starts a new exchange.
  case MSG_HEADER:
    if sender.stale > 0 then
      sender.stale := sender.stale - 1;
      sender.collected := 0;
    elsif sender.state = RUN then
      StartExchange();
    elsif sender.state = WAIT & m.tag = sender.tag then
      sender.collected := 1;
    else
      sender.collected := 0;
    end;

  case MSG_ANSWER:
    if sender.state = WAIT & sender.collected = m.vc + 1 then
      sender.credits[m.vc] := m.count;
      sender.collected := m.vc + 2;
      if m.vc = VCS - 1 then
        sender.collected := 0;
        sender.state := RUN;
      end;
    else
      sender.collected := 0;
    end;

  case MSG_WANT:
    StartExchange();
  end;
end;

-- Receiver

procedure Discard(v: vc_t);
var last: 0..DEPTH;
begin
  last := receiver.buffer[v].length;
  if last > 0 then
    assert !receiver.buffer[v].entry[last - 1].tail "open packet has its tail";
    receiver.buffer[v].length := last - 1;
    undefine receiver.buffer[v].entry[last - 1];
    receiver.pending[v] := receiver.pending[v] + 1;
  else
    -- The head has left already, so the fragment is closed downstream.
    assert delivery.forwarding[v] & delivery.forward_id[v] = receiver.open_id[v] "open packet lost";
    delivery.forwarding[v] := false;
    undefine delivery.forward_id[v];
  end;
  receiver.open[v] := false;
  undefine receiver.open_id[v];
end;

procedure Write(v: vc_t; tail: boolean; id: id_t);
var last: 0..DEPTH;
begin
  last := receiver.buffer[v].length;
  assert last < DEPTH "VC buffer overflow";
  if tail then
    assert receiver.open[v] & receiver.open_id[v] = id "tail without its head";
    receiver.open[v] := false;
    undefine receiver.open_id[v];
  else
    assert !receiver.open[v] "head joined to an open packet";
    receiver.open[v] := true;
    receiver.open_id[v] := id;
  end;
  receiver.buffer[v].entry[last].id := id;
  receiver.buffer[v].entry[last].tail := tail;
  receiver.buffer[v].length := last + 1;
end;

procedure Answer(tag: tag_t);
begin
  for v: vc_t do
    if receiver.open[v] then
      Discard(v);
    end;
  end;

  -- Answer the space that pending returns do not cover yet, and leave them
  -- pending, so that a repeated answer needs nothing undone.
  PushMessage(MSG_HEADER, 0, 0, tag);
  for v: vc_t do
    PushMessage(MSG_ANSWER, v, DEPTH - receiver.buffer[v].length - receiver.pending[v], 0);
  end;
  receiver.state := SYNCED;
end;

procedure TakePhit();
var p: phit_t;
begin
  p := phits.slot[0];
  PopPhit();

  switch p.kind
  case PHIT_DATA:
    if receiver.state = WANTING then
    else
      Write(p.vc, p.tail, p.id);
    end;

  case PHIT_KILL:
    if receiver.state = SYNCED then
      assert receiver.open[p.vc] "KILL without an open packet";
      Discard(p.vc);
    end;

  case PHIT_RESYNC:
    Answer(p.tag);
  end;
end;

-- Resets

procedure DropOldest(phit_count: 0..DATA_SLOTS; message_count: 0..CREDIT_SLOTS);
begin
  for i: 1..DATA_SLOTS do
    if i <= phit_count then
      PopPhit();
    end;
  end;
  for i: 1..CREDIT_SLOTS do
    if i <= message_count then
      PopMessage();
    end;
  end;
end;

procedure DropNewest(phit_count: 0..DATA_SLOTS; message_count: 0..CREDIT_SLOTS);
begin
  for i: 1..DATA_SLOTS do
    if i <= phit_count then
      DropNewestPhit();
    end;
  end;
  for i: 1..CREDIT_SLOTS do
    if i <= message_count then
      DropNewestMessage();
    end;
  end;
end;

procedure ClearSender();
begin
  sender.state := HOLD;
  sender.tag := 0;
  sender.stale := STALE_ANSWERS;
  sender.collected := 0;
  undefine sender.credits;
  if sender.active then
    if sender.sent > 0 then
    end;
  end;
  sender.active := false;
  undefine sender.vc;
  undefine sender.sent;
end;

procedure ClearReceiver();
begin
  receiver.state := WANTING;
  for v: vc_t do
    receiver.buffer[v].length := 0;
    undefine receiver.buffer[v].entry;
    receiver.open[v] := false;
    undefine receiver.open_id[v];
    receiver.pending[v] := 0;
    delivery.forwarding[v] := false;
    undefine delivery.forward_id[v];
  end;
end;

startstate "quiet link"
begin
  phits.length := 0;
  undefine phits.slot;
  messages.length := 0;
  undefine messages.slot;

  sender.state := RUN;
  sender.tag := 0;
  sender.stale := 0;
  sender.collected := 0;
  sender.active := false;
  undefine sender.vc;
  undefine sender.sent;
  for v: vc_t do
    sender.credits[v] := DEPTH;
    sender.next_id[v] := 0;
  end;

  ClearReceiver();
  receiver.state := SYNCED;
end;

-- Steps

procedure SendPhit();
begin
  sender.credits[sender.vc] := sender.credits[sender.vc] - 1;
  if sender.sent = 0 then
    PushData(sender.vc, false, sender.next_id[sender.vc]);
    sender.sent := 1;
  else
    PushData(sender.vc, true, sender.next_id[sender.vc]);
    EndPacket(sender.vc);
  end;
end;

procedure KillPacket();
begin
  if sender.sent > 0 then
    PushKill(sender.vc);
    EndPacket(sender.vc);
  else
    sender.active := false;
    undefine sender.vc;
    undefine sender.sent;
  end;
end;

procedure SendResync();
begin
  PushResync(sender.tag);
  sender.state := WAIT;
  sender.collected := 0;
end;

procedure Forward(v: vc_t);
var e: entry_t;
begin
  e := receiver.buffer[v].entry[0];
  for i: 0..DEPTH-2 do
    if i + 1 < receiver.buffer[v].length then
      receiver.buffer[v].entry[i] := receiver.buffer[v].entry[i + 1];
    end;
  end;
  receiver.buffer[v].length := receiver.buffer[v].length - 1;
  undefine receiver.buffer[v].entry[receiver.buffer[v].length];
  receiver.pending[v] := receiver.pending[v] + 1;

  if e.tail then
    assert delivery.forwarding[v] & delivery.forward_id[v] = e.id "tail forwarded without its head";
    delivery.forwarding[v] := false;
    undefine delivery.forward_id[v];
  else
    assert !delivery.forwarding[v] "fragment forwarded without KILL";
    delivery.forwarding[v] := true;
    delivery.forward_id[v] := e.id;
  end;
end;

procedure ReturnCredits(v: vc_t);
begin
  PushMessage(MSG_RETURN, v, receiver.pending[v], 0);
  receiver.pending[v] := 0;
end;

-- Guards of the rules and the recovery run

function can_send_phit(): boolean;
begin
  return sender.state = RUN & sender.active & phits.length < DATA_SLOTS
    & sender.credits[sender.vc] > 0;
end;

function can_kill_packet(): boolean;
begin
  return sender.state = RUN & sender.active & phits.length < DATA_SLOTS;
end;

function can_send_resync(): boolean;
begin
  return sender.state = HOLD & phits.length < DATA_SLOTS;
end;

function can_take_phit(): boolean;
begin
  return phits.length > 0
    & (phits.slot[0].kind != PHIT_RESYNC | messages.length + VCS + 1 <= CREDIT_SLOTS);
end;

function can_return_credits(v: vc_t): boolean;
begin
  return receiver.pending[v] > 0 & messages.length < CREDIT_SLOTS;
end;

function can_ask(): boolean;
begin
  return receiver.state = WANTING & !want_in_flight() & messages.length < CREDIT_SLOTS;
end;

function restored(): boolean;
begin
  if sender.state != RUN | receiver.state != SYNCED | sender.active then
    return false;
  end;
  if phits.length > 0 | messages.length > 0 then
    return false;
  end;
  for v: vc_t do
    if receiver.pending[v] > 0 | receiver.buffer[v].length > 0 | sender.credits[v] != DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- Take one enabled step of a fault-free recovery. The receiver moves first,
-- asks again only when the transmitter cannot move, and the time-out comes
-- last.
function recovery_step(): boolean;
begin
  if can_take_phit() then
    TakePhit();
    return true;
  end;
  for v: vc_t do
    if receiver.buffer[v].length > 0 then
      Forward(v);
      return true;
    end;
  end;
  for v: vc_t do
    if can_return_credits(v) then
      ReturnCredits(v);
      return true;
    end;
  end;
  if messages.length > 0 then
    TakeMessage();
    return true;
  end;
  if can_kill_packet() then
    KillPacket();
    return true;
  end;
  if can_send_resync() then
    SendResync();
    return true;
  end;
  if can_ask() then
    PushMessage(MSG_WANT, 0, 0, 0);
    return true;
  end;
  if sender.state = WAIT then
    sender.state := HOLD;
    return true;
  end;
  return false;
end;

-- Transmitter of A

ruleset v: vc_t do
  rule "grant packet"
    sender.state = RUN & !sender.active & sender.credits[v] = DEPTH
  ==>
  begin
    sender.active := true;
    sender.vc := v;
    sender.sent := 0;
  end;
end;

rule "send phit"
  can_send_phit()
==>
begin
  SendPhit();
end;

rule "kill packet"
  can_kill_packet()
==>
begin
  KillPacket();
end;

rule "send resynchronization request"
  can_send_resync()
==>
begin
  SendResync();
end;

rule "answer time-out"
  sender.state = WAIT
==>
begin
  sender.state := HOLD;
end;

rule "take credit message"
  messages.length > 0
==>
begin
  TakeMessage();
end;

rule "credit message with bit error"
  messages.length > 0
==>
begin
  PopMessage();
  StartExchange();
end;

-- A bit error in an otherwise idle cycle, or in a phit of the opposite
-- direction, triggers the exchange as well.
rule "bit error on the link into A"
  true
==>
begin
  StartExchange();
end;

-- Receiver of B

rule "take phit"
  can_take_phit()
==>
begin
  TakePhit();
end;

-- A control phit with a bit error is taken as KILL when its tail flag is set
-- and dropped otherwise, so only the time-out repeats a lost request.
rule "phit with bit error"
  phits.length > 0
==>
begin
  if phits.slot[0].kind = PHIT_RESYNC then
    PopPhit();
  else
    TakePhit();
  end;
end;

ruleset v: vc_t do
  rule "forward phit"
    receiver.buffer[v].length > 0
  ==>
  begin
    Forward(v);
  end;

  rule "return credits"
    can_return_credits(v)
  ==>
  begin
    ReturnCredits(v);
  end;
end;

rule "ask for resynchronization"
  can_ask()
==>
begin
  PushMessage(MSG_WANT, 0, 0, 0);
end;

-- Recovery

-- From every state, run a fault-free recovery made of the steps above and
-- require the link back in service with all credits. Each step is a rule of
-- its own, so this shows that the link can always come back once resets and
-- errors stop, without a liveness pass over the whole state space.
rule "recover"
  !restored()
==>
var moving: boolean;
begin
  moving := true;
  for step: 1..RECOVERY_STEPS do
    if moving & !restored() then
      moving := recovery_step();
    end;
  end;
  assert restored() "link does not come back";
end;

-- Resets

-- A reset empties the FIFOs of its domain. Any number of phits and messages
-- may already have left a transmit FIFO or not yet reached a receive FIFO,
-- so any suffix of an outgoing channel and any prefix of an incoming one is
-- lost.
ruleset phit_count: 0..DATA_SLOTS; message_count: 0..CREDIT_SLOTS do
  rule "core reset of A"
    phit_count <= phits.length & message_count <= messages.length
  ==>
  begin
    DropNewest(phit_count, 0);
    DropOldest(0, message_count);
    ClearSender();
  end;

  rule "core reset of B"
    phit_count <= phits.length & message_count <= messages.length
  ==>
  begin
    DropOldest(phit_count, 0);
    DropNewest(0, message_count);
    ClearReceiver();
  end;
end;

ruleset phit_count: 0..DATA_SLOTS do
  rule "tx reset of A"
    phit_count <= phits.length
  ==>
  begin
    DropNewest(phit_count, 0);
    StartExchange();
  end;

  rule "rx reset of B"
    phit_count <= phits.length
  ==>
  begin
    DropOldest(phit_count, 0);
    receiver.state := WANTING;
  end;
end;

ruleset message_count: 0..CREDIT_SLOTS do
  rule "rx reset of A"
    message_count <= messages.length
  ==>
  begin
    DropOldest(0, message_count);
    StartExchange();
  end;

  rule "tx reset of B"
    message_count <= messages.length
  ==>
  begin
    DropNewest(0, message_count);
    receiver.state := WANTING;
  end;
end;

-- Properties

function quiet(): boolean;
begin
  if sender.state != RUN | receiver.state != SYNCED then
    return false;
  end;
  if phits.length > 0 | messages.length > 0 then
    return false;
  end;
  for v: vc_t do
    if receiver.pending[v] > 0 then
      return false;
    end;
  end;
  return true;
end;

invariant "credits equal free space on a quiet link"
  quiet() -> forall v: vc_t do
    sender.credits[v] = DEPTH - receiver.buffer[v].length
  end;
