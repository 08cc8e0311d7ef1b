-- Mispredict loop, kill and replay

const
  VCS: 2;
  DEPTH: 4;
  MAX_LENGTH: 3;
  OUTPUTS: 2;
  OUTPUT_CREDITS: 3;
  PACKETS: 2;
  SEQUENCES: 2;
  AVAIL_MAX: 3;
  -- VC 1 carries only clean packets of full length and never speculates. It
  -- keeps the races between VCs and leaves the state space small enough.
  PLAIN_VC: 1;
  -- Upstream actions: 0 idle, then for each VC the next phit, a KILL, and a
  -- new packet of each length, H1 state and route.
  NEW_PACKETS: 2 * 2 * OUTPUTS;
  ACTIONS: 1 + VCS * (2 + NEW_PACKETS);

type
  vc_t: 0..VCS-1;
  position_t: 0..DEPTH;
  first_t: -MAX_LENGTH..DEPTH;
  length_t: 2..MAX_LENGTH;
  index_t: 0..MAX_LENGTH-1;
  output_t: 0..OUTPUTS-1;
  sequence_t: 0..SEQUENCES-1;
  packet_t: 0..PACKETS-1;
  connection_t: 0..1;

  -- What a phit is, for the checks only
  label_t: record
    vc: vc_t;
    sequence: sequence_t;
    index: index_t;
    length: length_t;
    route: output_t;
  end;

  incoming_kind_t: enum { IN_DATA, IN_KILL };
  incoming_t: record
    valid: boolean;
    kind: incoming_kind_t;
    bad: boolean;
    label: label_t;
  end;

  upstream_t: record
    active: boolean;
    sequence: sequence_t;
    length: length_t;
    sent: 0..MAX_LENGTH;
    bad: boolean;
    route: output_t;
    credits: 0..DEPTH;
    next_sequence: sequence_t;
  end;

  descriptor_state_t: enum { WAITING, REQUESTED, CONNECTED };
  descriptor_t: record
    sequence: sequence_t;
    first: first_t;
    length: length_t;
    arrived: 0..MAX_LENGTH;
    routed: boolean;
    route: output_t;
    true_route: output_t;
    state: descriptor_state_t;
  end;

  -- Pointers are kept as offsets from free, which is the oldest slot not
  -- yet given back upstream.
  vc_state_t: record
    wr: position_t;
    rd: position_t;
    count: 0..PACKETS;
    packet: array [packet_t] of descriptor_t;
    dropping: boolean;
    avail: 0..AVAIL_MAX;
  end;

  request_t: record
    valid: boolean;
    vc: vc_t;
    port: output_t;
    length: length_t;
    spec: boolean;
  end;

  connection_state_t: record
    valid: boolean;
    vc: vc_t;
    sequence: sequence_t;
    port: output_t;
    length: length_t;
    issued: 0..MAX_LENGTH;
    spec: boolean;
  end;

  permit_t: record
    valid: boolean;
    vc: vc_t;
    sequence: sequence_t;
    index: index_t;
    port: output_t;
  end;

  read_t: record
    valid: boolean;
    label: label_t;
  end;

  select_kind_t: enum { SELECT_NONE, SELECT_PHIT, SELECT_KILL };
  kill_cause_t: enum { MISPREDICT, WITHDRAWN, DROP };

  downstream_t: record
    credits: 0..OUTPUT_CREDITS;
    occupied: 0..OUTPUT_CREDITS;
    select: array [0..2] of select_kind_t;
    open: boolean;
    vc: vc_t;
    sequence: sequence_t;
    index: index_t;
  end;

var
  -- Upstream router and the receive FIFO output register
  upstream: array [vc_t] of upstream_t;
  incoming: incoming_t;

  -- Input partition
  buffer: array [vc_t] of vc_state_t;
  request: request_t;
  turn: vc_t;
  withdrawn: record
    valid: boolean;
    vc: vc_t;
    granted: boolean;
  end;
  spec: record
    valid: boolean;
    vc: vc_t;
    port: output_t;
    connected: boolean;
  end;
  address: read_t;
  xb_out: read_t;

  -- Allocator and crossbar slices
  connection: array [connection_t] of connection_state_t;
  grant: boolean;
  permit: permit_t;
  output: array [output_t] of downstream_t;

  -- Delivery check
  expected: array [vc_t] of sequence_t;

-- Positions and packets

function packet_at(v: vc_t; p: position_t): 0..PACKETS;
begin
  for i: packet_t do
    if i < buffer[v].count then
      if buffer[v].packet[i].first <= p & p < buffer[v].packet[i].first + buffer[v].packet[i].arrived then
        return i;
      end;
    end;
  end;
  return PACKETS;
end;

function youngest(v: vc_t): 0..PACKETS;
begin
  if buffer[v].count = 0 then
    return PACKETS;
  end;
  return buffer[v].count - 1;
end;

function start(v: vc_t): position_t;
begin
  if spec.valid & spec.vc = v then
    return buffer[v].packet[0].first;
  end;
  return buffer[v].rd;
end;

procedure RemovePacket(v: vc_t; i: packet_t);
begin
  for j: packet_t do
    if j >= i & j + 1 < buffer[v].count then
      buffer[v].packet[j] := buffer[v].packet[j + 1];
    end;
  end;
  buffer[v].count := buffer[v].count - 1;
  undefine buffer[v].packet[buffer[v].count];
end;

-- Allocator lookups

function youngest_connection(v: vc_t): 0..2;
begin
  if connection[1].valid & connection[1].vc = v then
    return 1;
  end;
  if connection[0].valid & connection[0].vc = v then
    return 0;
  end;
  return 2;
end;

procedure ClearConnection(c: connection_t);
begin
  connection[c].valid := false;
  undefine connection[c].vc;
  undefine connection[c].sequence;
  undefine connection[c].port;
  undefine connection[c].length;
  undefine connection[c].issued;
  undefine connection[c].spec;
end;

-- End a connection. The next one, if any, becomes the current one.
procedure EndConnection(c: connection_t);
begin
  if c = 0 & connection[1].valid then
    connection[0] := connection[1];
    ClearConnection(1);
  else
    ClearConnection(c);
  end;
end;

procedure ClearRequest();
begin
  request.valid := false;
  undefine request.vc;
  undefine request.port;
  undefine request.length;
  undefine request.spec;
end;

procedure ClearSpec();
begin
  spec.valid := false;
  undefine spec.vc;
  undefine spec.port;
  undefine spec.connected;
end;

-- Drop the youngest packet of a VC. Unread phits are given back at once and
-- what has been read stays read, so wr never falls behind rd.
procedure DropYoungest(v: vc_t);
var i: packet_t;
var new_wr: position_t;
begin
  i := buffer[v].count - 1;
  if spec.valid & spec.vc = v & i = 0 then
    buffer[v].rd := buffer[v].packet[i].first;
    ClearSpec();
  end;
  if buffer[v].rd > buffer[v].packet[i].first then
    new_wr := buffer[v].rd;
  else
    new_wr := buffer[v].packet[i].first;
  end;
  upstream[v].credits := upstream[v].credits + buffer[v].wr - new_wr;
  buffer[v].wr := new_wr;
  if incoming.kind = IN_DATA & incoming.label.index < incoming.label.length - 1 then
    buffer[v].dropping := true;
  end;
  upstream[v].next_sequence := buffer[v].packet[i].sequence;
  if request.valid & request.vc = v & buffer[v].packet[i].state = REQUESTED then
    ClearRequest();
    withdrawn.valid := true;
    withdrawn.vc := v;
    withdrawn.granted := false;
  end;
  RemovePacket(v, i);
end;

startstate "idle"
begin
  for v: vc_t do
    upstream[v].active := false;
    undefine upstream[v].sequence;
    undefine upstream[v].length;
    undefine upstream[v].sent;
    undefine upstream[v].bad;
    undefine upstream[v].route;
    upstream[v].credits := DEPTH;
    upstream[v].next_sequence := 0;

    buffer[v].wr := 0;
    buffer[v].rd := 0;
    buffer[v].count := 0;
    undefine buffer[v].packet;
    buffer[v].dropping := false;
    buffer[v].avail := 0;

    expected[v] := 0;
  end;
  incoming.valid := false;
  undefine incoming.kind;
  undefine incoming.bad;
  undefine incoming.label;

  ClearRequest();
  turn := 0;
  withdrawn.valid := false;
  undefine withdrawn.vc;
  undefine withdrawn.granted;
  ClearSpec();
  address.valid := false;
  undefine address.label;
  xb_out.valid := false;
  undefine xb_out.label;

  for c: connection_t do
    ClearConnection(c);
  end;
  grant := false;
  permit.valid := false;
  undefine permit.vc;
  undefine permit.sequence;
  undefine permit.index;
  undefine permit.port;
  for o: output_t do
    output[o].credits := OUTPUT_CREDITS;
    output[o].occupied := 0;
    for k: 0..2 do
      output[o].select[k] := SELECT_NONE;
    end;
    output[o].open := false;
    undefine output[o].vc;
    undefine output[o].sequence;
    undefine output[o].index;
  end;
end;

-- Delivery at the output

procedure Deliver(o: output_t; label: label_t);
begin
  output[o].occupied := output[o].occupied + 1;
  if label.index = 0 then
    assert !output[o].open "fragment without KILL";
    output[o].open := true;
    output[o].vc := label.vc;
    output[o].sequence := label.sequence;
  else
    assert output[o].open & output[o].vc = label.vc & output[o].sequence = label.sequence
      & output[o].index + 1 = label.index "phit out of place";
  end;
  output[o].index := label.index;
  if label.index = label.length - 1 then
    assert label.route = o "packet delivered whole to a wrong port";
    assert label.sequence = expected[label.vc] "packet repeated, lost or out of order";
    expected[label.vc] := (expected[label.vc] + 1) % SEQUENCES;
    output[o].open := false;
    undefine output[o].vc;
    undefine output[o].sequence;
    undefine output[o].index;
  end;
end;

procedure DeliverKill(o: output_t);
begin
  assert output[o].open "KILL without a fragment";
  output[o].open := false;
  undefine output[o].vc;
  undefine output[o].sequence;
  undefine output[o].index;
end;

-- Inputs

function action_valid(action: 0..ACTIONS-1): boolean;
var v: vc_t;
var k: 0..ACTIONS-1;
var length: length_t;
begin
  if action = 0 then
    return true;
  end;
  v := (action - 1) / (2 + NEW_PACKETS);
  k := (action - 1) % (2 + NEW_PACKETS);
  if k < 2 then
    return upstream[v].active;
  end;
  length := 2 + (k - 2) / (2 * OUTPUTS);
  if v = PLAIN_VC & (length != MAX_LENGTH | ((k - 2) / OUTPUTS) % 2 = 1) then
    return false;
  end;
  return !upstream[v].active & upstream[v].credits >= length;
end;

procedure Upstream(action: 0..ACTIONS-1);
var v: vc_t;
var k: 0..ACTIONS-1;
begin
  if action > 0 then
    v := (action - 1) / (2 + NEW_PACKETS);
    k := (action - 1) % (2 + NEW_PACKETS);
    incoming.valid := true;
    incoming.label.vc := v;
    if k >= 2 then
      upstream[v].active := true;
      upstream[v].sequence := upstream[v].next_sequence;
      upstream[v].next_sequence := (upstream[v].next_sequence + 1) % SEQUENCES;
      upstream[v].length := 2 + (k - 2) / (2 * OUTPUTS);
      upstream[v].bad := ((k - 2) / OUTPUTS) % 2 = 1;
      upstream[v].route := (k - 2) % OUTPUTS;
      upstream[v].sent := 0;
    end;
    incoming.label.sequence := upstream[v].sequence;
    incoming.label.index := upstream[v].sent;
    incoming.label.length := upstream[v].length;
    incoming.label.route := upstream[v].route;
    if k = 1 then
      incoming.kind := IN_KILL;
      incoming.bad := false;
      upstream[v].active := false;
    else
      incoming.kind := IN_DATA;
      incoming.bad := upstream[v].bad & upstream[v].sent = 1;
      upstream[v].credits := upstream[v].credits - 1;
      upstream[v].sent := upstream[v].sent + 1;
      if upstream[v].sent = upstream[v].length then
        upstream[v].active := false;
      end;
    end;
    if !upstream[v].active then
      undefine upstream[v].sequence;
      undefine upstream[v].length;
      undefine upstream[v].sent;
      undefine upstream[v].bad;
      undefine upstream[v].route;
    end;
  end;
end;

function route_valid(v: 0..VCS): boolean;
begin
  if v = VCS then
    return true;
  end;
  return exists j: packet_t do
    j < buffer[v].count & buffer[v].packet[j].arrived >= 2 & !buffer[v].packet[j].routed
  end;
end;

function prediction_useful(p: 0..OUTPUTS): boolean;
begin
  if p = OUTPUTS then
    return true;
  end;
  return !spec.valid & buffer[0].count > 0 & buffer[0].packet[0].state = WAITING
    & !buffer[0].packet[0].routed;
end;

procedure ComputeRoute(v: vc_t);
var done: boolean;
begin
  done := false;
  for j: packet_t do
    if !done & j < buffer[v].count then
      if buffer[v].packet[j].arrived >= 2 & !buffer[v].packet[j].routed then
        buffer[v].packet[j].routed := true;
        buffer[v].packet[j].route := buffer[v].packet[j].true_route;
        done := true;
      end;
    end;
  end;
end;

-- One core cycle

ruleset action: 0..ACTIONS-1; predicted: 0..OUTPUTS; routed_vc: 0..VCS do
  rule "core cycle"
    action_valid(action) & route_valid(routed_vc) & prediction_useful(predicted)
  ==>
  var seen: request_t;
  var granted_request: boolean;
  var kill_valid: boolean;
  var kill_vc: vc_t;
  var kill_sequence: sequence_t;
  var kill_cause: kill_cause_t;
  var confirm: boolean;
  var stall: boolean;
  var v: vc_t;
  var i: 0..PACKETS;
  var c: 0..2;
  var used: 0..MAX_LENGTH;
  var kill_port_valid: boolean;
  var kill_port: output_t;
  var new_grant: boolean;
  var new_permit: permit_t;
  var new_select: array [output_t] of select_kind_t;
  var new_address: read_t;
  var ignore: boolean;
  var new_free: position_t;
  var candidate: vc_t;
  var done: boolean;
  begin
    seen := request;
    new_permit.valid := false;
    new_address.valid := false;
    for o: output_t do
      new_select[o] := SELECT_NONE;
    end;

    -- Crossbar slices take the read phit
    for o: output_t do
      if output[o].select[2] = SELECT_PHIT then
        assert xb_out.valid "slice took an empty crossbar input";
        Deliver(o, xb_out.label);
      elsif output[o].select[2] = SELECT_KILL then
        DeliverKill(o);
      end;
    end;

    -- Grant from the previous cycle
    granted_request := false;
    if withdrawn.valid then
      if grant then
        withdrawn.granted := true;
      elsif !withdrawn.granted then
        withdrawn.valid := false;
        undefine withdrawn.vc;
        undefine withdrawn.granted;
      end;
    elsif grant then
      assert request.valid "grant without a request";
      granted_request := true;
      for j: packet_t do
        if j < buffer[request.vc].count then
          if buffer[request.vc].packet[j].state = REQUESTED then
            buffer[request.vc].packet[j].state := CONNECTED;
          end;
        end;
      end;
      if request.spec then
        spec.connected := true;
      end;
      ClearRequest();
    end;

    -- Compare of computed and predicted port
    kill_valid := false;
    confirm := false;
    if spec.valid then
      if spec.connected & buffer[spec.vc].packet[0].routed then
        if buffer[spec.vc].packet[0].route = spec.port then
          confirm := true;
        else
          kill_valid := true;
          kill_vc := spec.vc;
          kill_sequence := buffer[spec.vc].packet[0].sequence;
          kill_cause := MISPREDICT;
        end;
      end;
    end;

    -- Kill a grant that arrived for a withdrawn request
    if withdrawn.valid & !kill_valid then
      if withdrawn.granted then
        kill_valid := true;
        kill_vc := withdrawn.vc;
        undefine kill_sequence;
        kill_cause := WITHDRAWN;
        withdrawn.valid := false;
        undefine withdrawn.vc;
        undefine withdrawn.granted;
      end;
    end;

    -- Drops by the arriving phit need the kill port when connected
    stall := false;
    if incoming.valid & !buffer[incoming.label.vc].dropping then
      v := incoming.label.vc;
      if (incoming.kind = IN_KILL) | (incoming.bad & incoming.label.index = 1) then
        i := youngest(v);
        assert i < PACKETS "drop without a packet";
        if buffer[v].packet[i].state = CONNECTED then
          if !kill_valid then
            kill_valid := true;
            kill_vc := v;
            kill_sequence := buffer[v].packet[i].sequence;
            kill_cause := DROP;
          elsif kill_vc = v & kill_cause = MISPREDICT & i = 0 then
            kill_cause := DROP;
          else
            -- sa_kill names one VC. Hold the phit in the receive FIFO output
            -- register for a cycle while the compare or a withdrawn grant uses it.
            stall := true;
          end;
          -- The kill wins over a confirm of the same packet.
          if !stall & spec.valid & spec.vc = v & i = 0 then
            confirm := false;
          end;
        end;
      end;
    end;

    -- Allocator: kill
    kill_port_valid := false;
    if kill_valid then
      c := youngest_connection(kill_vc);
      assert c < 2 "kill without a connection";
      used := connection[c].issued;
      if permit.valid & permit.vc = kill_vc & permit.sequence = connection[c].sequence then
        output[permit.port].credits := output[permit.port].credits + 1;
        output[permit.port].select[0] := SELECT_NONE;
        used := used - 1;
      end;
      if used > 0 then
        kill_port_valid := true;
        kill_port := connection[c].port;
        new_select[kill_port] := SELECT_KILL;
      end;
      EndConnection(c);
    end;

    -- Allocator: confirm
    if confirm then
      for k: connection_t do
        if connection[k].valid then
          if connection[k].spec then
            connection[k].spec := false;
          end;
        end;
      end;
    end;

    -- Allocator: permit for the current connection
    if connection[0].valid then
      v := connection[0].vc;
      if connection[0].issued < connection[0].length
        & buffer[v].avail > (permit.valid & permit.vc = v ? 1 : 0)
        & output[connection[0].port].credits > 0
        & !(connection[0].spec & connection[0].issued = connection[0].length - 1)
        & !(kill_port_valid & kill_port = connection[0].port)
      then
        new_permit.valid := true;
        new_permit.vc := v;
        new_permit.sequence := connection[0].sequence;
        new_permit.index := connection[0].issued;
        new_permit.port := connection[0].port;
        new_select[connection[0].port] := SELECT_PHIT;
        output[connection[0].port].credits := output[connection[0].port].credits - 1;
        connection[0].issued := connection[0].issued + 1;
        if connection[0].issued = connection[0].length then
          EndConnection(0);
        end;
      end;
    end;

    -- Allocator: grant
    new_grant := false;
    if seen.valid & !grant & !connection[1].valid then
      if output[seen.port].credits >= seen.length then
        c := (connection[0].valid ? 1 : 0);
        connection[c].valid := true;
        connection[c].vc := seen.vc;
        for j: packet_t do
          if j < buffer[seen.vc].count then
            if buffer[seen.vc].packet[j].state = REQUESTED then
              connection[c].sequence := buffer[seen.vc].packet[j].sequence;
            end;
          end;
        end;
        connection[c].port := seen.port;
        connection[c].length := seen.length;
        connection[c].issued := 0;
        connection[c].spec := seen.spec;
        new_grant := true;
      end;
    end;

    -- Partition: permit arrival and the read pipeline
    xb_out := address;
    if permit.valid then
      v := permit.vc;
      ignore := kill_valid & kill_vc = v & kill_cause != WITHDRAWN & permit.sequence = kill_sequence;
      if !ignore then
        assert buffer[v].rd < buffer[v].wr "permit read beyond the write pointer";
        i := packet_at(v, buffer[v].rd);
        assert i < PACKETS "permit read a free slot";
        assert buffer[v].packet[i].sequence = permit.sequence
          & buffer[v].rd - buffer[v].packet[i].first = permit.index "permit read the wrong phit";
        new_address.valid := true;
        new_address.label.vc := v;
        new_address.label.sequence := permit.sequence;
        new_address.label.index := permit.index;
        new_address.label.length := buffer[v].packet[i].length;
        new_address.label.route := buffer[v].packet[i].true_route;
        buffer[v].rd := buffer[v].rd + 1;
      end;
    end;
    address := new_address;

    -- Partition: kill and confirm
    if kill_valid then
      if kill_cause = MISPREDICT then
        buffer[kill_vc].rd := buffer[kill_vc].packet[0].first;
        buffer[kill_vc].packet[0].state := WAITING;
        ClearSpec();
      end;
    end;
    if confirm then
      ClearSpec();
    end;

    -- Partition: write or drop the arriving phit
    if incoming.valid & !stall then
      v := incoming.label.vc;
      if buffer[v].dropping then
        if incoming.kind = IN_DATA then
          upstream[v].credits := upstream[v].credits + 1;
        end;
        if incoming.kind = IN_KILL | incoming.label.index = incoming.label.length - 1 then
          buffer[v].dropping := false;
        end;
      elsif incoming.kind = IN_KILL | (incoming.bad & incoming.label.index = 1) then
        if incoming.kind = IN_DATA then
          upstream[v].credits := upstream[v].credits + 1;
        end;
        DropYoungest(v);
      else
        assert buffer[v].wr < DEPTH "VC buffer overflow";
        if incoming.label.index = 0 then
          assert buffer[v].count < PACKETS "descriptor queue overflow";
          i := buffer[v].count;
          buffer[v].packet[i].sequence := incoming.label.sequence;
          buffer[v].packet[i].first := buffer[v].wr;
          buffer[v].packet[i].length := incoming.label.length;
          buffer[v].packet[i].arrived := 0;
          buffer[v].packet[i].routed := false;
          undefine buffer[v].packet[i].route;
          buffer[v].packet[i].true_route := incoming.label.route;
          buffer[v].packet[i].state := WAITING;
          buffer[v].count := i + 1;
        end;
        i := youngest(v);
        buffer[v].packet[i].arrived := buffer[v].packet[i].arrived + 1;
        buffer[v].wr := buffer[v].wr + 1;
      end;
      incoming.valid := false;
      undefine incoming.kind;
      undefine incoming.bad;
      undefine incoming.label;
    end;

    -- Partition: withdraw a speculative request that the route contradicts
    if request.valid & request.spec then
      if buffer[request.vc].packet[0].routed & buffer[request.vc].packet[0].route != request.port then
        buffer[request.vc].packet[0].state := WAITING;
        withdrawn.valid := true;
        withdrawn.vc := request.vc;
        withdrawn.granted := false;
        ClearRequest();
        ClearSpec();
      end;
    end;

    -- Partition: next request, oldest waiting packet of a VC in turn
    if !request.valid then
      done := false;
      for k: vc_t do
        candidate := (turn + k) % VCS;
        if !done & !(spec.valid & spec.vc = candidate) then
          for j: packet_t do
            if !done & j < buffer[candidate].count then
              if buffer[candidate].packet[j].state = WAITING then
                if buffer[candidate].packet[j].routed then
                  request.valid := true;
                  request.vc := candidate;
                  request.port := buffer[candidate].packet[j].route;
                  request.length := buffer[candidate].packet[j].length;
                  request.spec := false;
                  buffer[candidate].packet[j].state := REQUESTED;
                  turn := (candidate + 1) % VCS;
                elsif j = 0 & !spec.valid & predicted < OUTPUTS & candidate != PLAIN_VC then
                  request.valid := true;
                  request.vc := candidate;
                  request.port := predicted;
                  request.length := buffer[candidate].packet[j].length;
                  request.spec := true;
                  buffer[candidate].packet[j].state := REQUESTED;
                  spec.valid := true;
                  spec.vc := candidate;
                  spec.port := predicted;
                  spec.connected := false;
                  turn := (candidate + 1) % VCS;
                end;
                done := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Partition: free confirmed slots and return their credits
    for w: vc_t do
      new_free := start(w);
      for x: position_t do
        if x < new_free then
          i := packet_at(w, x);
          if i < PACKETS then
            assert buffer[w].packet[i].state = CONNECTED & !(spec.valid & spec.vc = w & i = 0)
              "slot freed before its packet is confirmed";
          end;
        end;
      end;
      if new_free > 0 then
        upstream[w].credits := upstream[w].credits + new_free;
        buffer[w].wr := buffer[w].wr - new_free;
        buffer[w].rd := buffer[w].rd - new_free;
        for j: packet_t do
          if j < buffer[w].count then
            buffer[w].packet[j].first := buffer[w].packet[j].first - new_free;
          end;
        end;
        if buffer[w].count > 0 then
          if buffer[w].packet[0].first + buffer[w].packet[0].length <= 0 then
            RemovePacket(w, 0);
          end;
        end;
      end;
      if buffer[w].wr - buffer[w].rd > AVAIL_MAX then
        buffer[w].avail := AVAIL_MAX;
      else
        buffer[w].avail := buffer[w].wr - buffer[w].rd;
      end;
    end;

    -- Inputs for the next cycle
    if !incoming.valid then
      Upstream(action);
    end;
    if routed_vc < VCS then
      ComputeRoute(routed_vc);
    end;
    for o: output_t do
      if output[o].occupied > 0 then
        output[o].occupied := output[o].occupied - 1;
        output[o].credits := output[o].credits + 1;
      end;
    end;

    -- Registers toward the spine
    grant := new_grant;
    permit := new_permit;
    for o: output_t do
      output[o].select[2] := output[o].select[1];
      output[o].select[1] := output[o].select[0];
      output[o].select[0] := new_select[o];
    end;
  end;
end;

-- Properties

invariant "input credits match the slots in use"
  forall v: vc_t do
    upstream[v].credits + buffer[v].wr
      + (incoming.valid & incoming.kind = IN_DATA & incoming.label.vc = v ? 1 : 0) = DEPTH
  end;

invariant "output credits match the slots in use"
  forall o: output_t do
    output[o].credits + output[o].occupied
      + (output[o].select[0] = SELECT_PHIT ? 1 : 0)
      + (output[o].select[1] = SELECT_PHIT ? 1 : 0)
      + (output[o].select[2] = SELECT_PHIT ? 1 : 0) = OUTPUT_CREDITS
  end;

invariant "pointers in order"
  forall v: vc_t do
    start(v) <= buffer[v].rd & buffer[v].rd <= buffer[v].wr
  end;
