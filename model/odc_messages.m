-- ODC message model

const
  TILE_COUNT: 2;
  HOME: TILE_COUNT;
  ENTRY_COUNT: 2;
  RESERVED_ENTRIES: 1;
  HOP_LIMIT: 1;
  LSU_LOOKUPS: 2;
  REMOTE_LOOKUPS: 2;
  NET_DEPTH: 2;
  TRANSMIT_DEPTH: 2;

  -- Each rule below, set false, brings back the counterexample that it closes.
  RULE_RESERVED_ENTRIES: true;
  RULE_ACK_AFTER_RESPONSES: true;
  RULE_RESET_NUMBER: true;

  -- False leaves the updates mix without home updates and resets.
  HOME_UPDATES: true;

type
  Tile: 0..TILE_COUNT-1;
  Node: 0..TILE_COUNT;
  Handle: enum { A, B };
  Entry: 0..ENTRY_COUNT-1;
  Version: 0..2;
  Generation: 0..1;
  ResetNumber: 0..1;
  Hops: 0..HOP_LIMIT;
  Channel: 0..1;
  Status: enum { OK, MISS, HOP_FAULT, NO_OBJECT };
  StubKind: enum { NONE, OBJECT, FORWARD };
  Outcome: enum { RESPOND, MISSED };
  Mix: enum { UPDATES, CHANNEL0 };
  HomeOp: enum { MIGRATE_A, RELOCATE_B };

  Stub: record
    kind: StubKind;
    successor: Handle;
    version: Version;
  end;

  -- stub version seen at each handle of a chain (ghost)
  Versions: array [Handle] of Version;

  MessageKind: enum { REMOTE_LOOKUP, INVALIDATE, MIGRATE, STUB_FETCH, FILL, REMOTE_RSP, ACK };

  -- An empty buffer holds a message whose kind is undefined.
  -- A fill carries its stub in stub_kind, successor and version.
  Message: record
    kind: MessageKind;
    source: Node;
    destination: Node;
    handle: Handle;
    successor: Handle;
    entry: Entry;
    generation: Generation;
    reset_number: ResetNumber;
    stub_kind: StubKind;
    status: Status;
    version: Version;
  end;

  -- channel 1 transmit queue item, in commit order
  Reply: record
    kind: MessageKind;
    destination: Node;
    handle: Handle;
    status: Status;
    version: Version;
    wait: 0..1;
    used: Versions;
  end;

  LsuResponse: record
    valid: boolean;
    status: Status;
    used: Versions;
    before_ack: boolean;
  end;

  AccessState: enum { IDLE, FETCH, WAIT_ISSUE };

  Access: record
    state: AccessState;
    original: Handle;
    current: Handle;
    hops: Hops;
    sent: boolean;
    generation: Generation;
    deferred: boolean;
    restarted: boolean;
    used: Versions;
    fetched: array [Handle] of boolean;
  end;

  NetIndex: 0..NET_DEPTH-1;
  TransmitIndex: 0..TRANSMIT_DEPTH-1;

var
  mix: Mix;

  -- blocks
  directory: array [Tile] of array [Handle] of Stub;
  access: array [Tile] of array [Entry] of Access;
  stale: array [Tile] of array [Entry] of array [Generation] of boolean;
  response: array [Tile] of LsuResponse;
  transmit: array [Tile] of array [TransmitIndex] of Reply;
  transmit_count: array [Tile] of 0..TRANSMIT_DEPTH;
  receive: array [Tile] of array [Channel] of Message;
  credit: array [Tile] of array [Channel] of 0..1;
  partner: array [Tile] of array [Channel] of Message;
  reset_number: array [Tile] of ResetNumber;
  resets_left: 0..1;

  -- load-store units and cores
  lsu_left: array [Tile] of 0..LSU_LOOKUPS;
  remote_left: array [Tile] of 0..REMOTE_LOOKUPS;
  remote_waiting: array [Tile] of 0..REMOTE_LOOKUPS;

  -- network, shared by all nodes
  net: array [Channel] of array [NetIndex] of Message;
  net_count: array [Channel] of 0..NET_DEPTH;

  -- home memory
  memory: array [Handle] of Stub;
  home_op: HomeOp;
  migrated: boolean;
  relocated: boolean;
  to_send: array [Tile] of boolean;
  awaiting: array [Tile] of boolean;
  acked: array [Tile] of Versions;

-- Queues

function empty(m: Message): boolean;
begin
  return isundefined(m.kind);
end;

procedure net_push(c: Channel; m: Message);
begin
  assert net_count[c] < NET_DEPTH "network queue overflow";
  net[c][net_count[c]] := m;
  net_count[c] := net_count[c] + 1;
end;

procedure net_pop(c: Channel);
begin
  for i: NetIndex do
    if i < NET_DEPTH - 1 then
      net[c][i] := net[c][i + 1];
    end;
  end;
  undefine net[c][NET_DEPTH - 1];
  net_count[c] := net_count[c] - 1;
end;

procedure transmit_push(t: Tile; kind: MessageKind; destination: Node; h: Handle;
                        status: Status; version: Version; wait: 0..1; used: Versions);
var n: TransmitIndex;
begin
  assert transmit_count[t] < TRANSMIT_DEPTH "transmit queue overflow";
  n := transmit_count[t];
  undefine transmit[t][n];
  transmit[t][n].kind := kind;
  transmit[t][n].destination := destination;
  transmit[t][n].handle := h;
  if kind = REMOTE_RSP then
    transmit[t][n].status := status;
  else
    transmit[t][n].version := version;
  end;
  transmit[t][n].wait := wait;
  transmit[t][n].used := used;
  transmit_count[t] := transmit_count[t] + 1;
end;

procedure transmit_pop(t: Tile);
begin
  for i: TransmitIndex do
    if i < TRANSMIT_DEPTH - 1 then
      transmit[t][i] := transmit[t][i + 1];
    end;
  end;
  undefine transmit[t][TRANSMIT_DEPTH - 1];
  transmit_count[t] := transmit_count[t] - 1;
end;

-- Directory walk

function older(used: Versions; t: Tile): boolean;
begin
  for h: Handle do
    if !isundefined(used[h]) then
      if used[h] < acked[t][h] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The fill pass takes its first stub from the fill.
procedure walk(t: Tile; var a: Access; fill_pass: boolean; fill_stub: Stub;
               var outcome: Outcome; var status: Status);
var d: Stub; first: boolean; done: boolean;
begin
  first := fill_pass;
  done := false;
  while !done do
    if first then
      d := fill_stub;
    else
      d := directory[t][a.current];
    end;
    switch d.kind
    case NONE:
      if first then
        a.used[a.current] := d.version;
        status := NO_OBJECT;
        outcome := RESPOND;
      else
        outcome := MISSED;
      end;
      done := true;
    case OBJECT:
      a.used[a.current] := d.version;
      status := OK;
      outcome := RESPOND;
      done := true;
    case FORWARD:
      if a.hops = HOP_LIMIT then
        a.used[a.current] := d.version;
        status := HOP_FAULT;
        outcome := RESPOND;
        done := true;
      else
        a.used[a.current] := d.version;
        a.hops := a.hops + 1;
        a.current := d.successor;
      end;
    end;
    first := false;
  end;
end;

-- In-flight entries

procedure free_access(t: Tile; e: Entry);
begin
  undefine access[t][e];
  access[t][e].state := IDLE;
end;

function entry_free(t: Tile; e: Entry): boolean;
begin
  return access[t][e].state = IDLE & !stale[t][e][0] & !stale[t][e][1];
end;

function lsu_entry_allowed(e: Entry): boolean;
begin
  return !RULE_RESERVED_ENTRIES | e < ENTRY_COUNT - RESERVED_ENTRIES;
end;

function lsu_entry_ready(t: Tile): boolean;
begin
  return exists e: Entry do lsu_entry_allowed(e) & entry_free(t, e) end;
end;

function first_lsu_entry(t: Tile): Entry;
begin
  for e: Entry do
    if lsu_entry_allowed(e) & entry_free(t, e) then
      return e;
    end;
  end;
  error "no free entry";
end;

procedure commit_response(t: Tile; status: Status; used: Versions);
begin
  assert !response[t].valid "response place taken";
  response[t].valid := true;
  response[t].status := status;
  response[t].used := used;
  response[t].before_ack := false;
end;

-- Act on the end of a walk for the access in entry e.
procedure settle(t: Tile; e: Entry; outcome: Outcome; status: Status);
begin
  alias a: access[t][e] do
    if outcome = RESPOND then
      if response[t].valid then
        a.state := WAIT_ISSUE;
      else
        commit_response(t, status, a.used);
        free_access(t, e);
      end;
    else
      assert !a.fetched[a.current] "stub fetched again without a change";
      a.fetched[a.current] := true;
      a.state := FETCH;
      a.sent := false;
      undefine a.generation;
    end;
  end;
end;

procedure restart(t: Tile; e: Entry);
begin
  alias a: access[t][e] do
    if a.state = FETCH then
      if a.sent then
        stale[t][e][a.generation] := true;
      end;
    end;
    a.current := a.original;
    a.hops := 0;
    undefine a.used;
    for h: Handle do
      a.fetched[h] := false;
    end;
    a.state := WAIT_ISSUE;
    a.deferred := false;
    a.restarted := true;
    undefine a.sent;
    undefine a.generation;
  end;
end;

-- A restarted access holds the next update until it answers or waits on a fetch.
function restart_walking(t: Tile): boolean;
begin
  for e: Entry do
    if access[t][e].state = WAIT_ISSUE then
      if access[t][e].restarted then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Invalidation and migration update at a block

-- An access that waits on a fetch and is marked only for its hop keeps the
-- fetch, and restarts once its fill has been written.
procedure take_update(t: Tile; m: Message);
var none: Versions;
begin
  for e: Entry do
    if access[t][e].state != IDLE then
      if access[t][e].current = m.handle then
        restart(t, e);
      elsif access[t][e].hops > 0 then
        if access[t][e].state = FETCH then
          access[t][e].deferred := true;
        else
          restart(t, e);
        end;
      end;
    end;
  end;

  if m.kind = INVALIDATE then
    undefine directory[t][m.handle];
    directory[t][m.handle].kind := NONE;
  elsif directory[t][m.handle].kind != NONE then
    directory[t][m.handle].kind := FORWARD;
    directory[t][m.handle].successor := m.successor;
    directory[t][m.handle].version := m.version;
  end;

  -- The acknowledgement waits for the LSU response committed before the write.
  undefine none;
  if response[t].valid then
    response[t].before_ack := true;
    transmit_push(t, ACK, HOME, m.handle, OK, m.version, 1, none);
  else
    transmit_push(t, ACK, HOME, m.handle, OK, m.version, 0, none);
  end;
end;

procedure take_remote_lookup(t: Tile; m: Message);
var a: Access; outcome: Outcome; status: Status;
begin
  undefine a;
  a.state := WAIT_ISSUE;
  a.original := m.handle;
  a.current := m.handle;
  a.hops := 0;
  walk(t, a, false, directory[t][m.handle], outcome, status);
  if outcome = MISSED then
    status := MISS;
  end;
  transmit_push(t, REMOTE_RSP, m.source, m.handle, status, 0, 0, a.used);
end;

function channel0_ready(t: Tile): boolean;
begin
  switch receive[t][0].kind
  case REMOTE_LOOKUP:
    return transmit_count[t] < TRANSMIT_DEPTH
         & exists e: Entry do entry_free(t, e) end;
  case INVALIDATE, MIGRATE:
    return transmit_count[t] < TRANSMIT_DEPTH & !restart_walking(t);
  else
    return true;
  end;
end;

-- Clear one tile's clk domain. The sweep and the credit return are taken as one step.
procedure reset_block(t: Tile);
begin
  for h: Handle do
    undefine directory[t][h];
    directory[t][h].kind := NONE;
  end;
  for e: Entry do
    free_access(t, e);
    stale[t][e][0] := false;
    stale[t][e][1] := false;
  end;
  undefine response[t];
  response[t].valid := false;
  undefine transmit[t];
  transmit_count[t] := 0;
  for c: Channel do
    undefine receive[t][c];
    undefine partner[t][c];
    credit[t][c] := 1;
  end;
  remote_waiting[t] := 0;
end;

-- Start

ruleset x: Mix do
  startstate
  begin
    mix := x;
    for t: Tile do
      reset_block(t);
      reset_number[t] := 0;
      if x = CHANNEL0 then
        lsu_left[t] := LSU_LOOKUPS;
        remote_left[t] := t * REMOTE_LOOKUPS;
      elsif t = 0 then
        lsu_left[t] := LSU_LOOKUPS;
        remote_left[t] := 0;
      else
        lsu_left[t] := 0;
        remote_left[t] := 1;
      end;
      for h: Handle do
        acked[t][h] := 0;
      end;
      to_send[t] := false;
      awaiting[t] := false;
    end;
    resets_left := 1;
    undefine net;
    for c: Channel do
      net_count[c] := 0;
    end;
    undefine memory;
    memory[A].kind := OBJECT;
    memory[A].version := 0;
    memory[B].kind := NONE;
    memory[B].version := 0;
    undefine home_op;
    migrated := false;
    relocated := false;
  end;
end;

-- Load-store units

ruleset t: Tile; h: Handle do
  rule "lsu lookup"
    lsu_left[t] > 0 & lsu_entry_ready(t) & !response[t].valid
  ==>
  var e: Entry; outcome: Outcome; status: Status;
  begin
    lsu_left[t] := lsu_left[t] - 1;
    e := first_lsu_entry(t);
    alias a: access[t][e] do
      undefine a;
      a.original := h;
      a.current := h;
      a.hops := 0;
      a.deferred := false;
      a.restarted := false;
      for g: Handle do
        a.fetched[g] := false;
      end;
      walk(t, a, false, directory[t][h], outcome, status);
    end;
    settle(t, e, outcome, status);
  end;
end;

ruleset t: Tile do
  rule "lsu takes response"
    response[t].valid
  ==>
  begin
    assert !older(response[t].used, t) "response older than an acknowledged update";
    for i: TransmitIndex do
      if i < transmit_count[t] then
        if transmit[t][i].wait > 0 then
          transmit[t][i].wait := transmit[t][i].wait - 1;
        end;
      end;
    end;
    undefine response[t];
    response[t].valid := false;
  end;
end;

-- Cores, sending remote lookups to the other tile

ruleset t: Tile; h: Handle do
  rule "core sends remote lookup"
    remote_left[t] > 0 & net_count[0] < NET_DEPTH
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := REMOTE_LOOKUP;
    m.source := t;
    m.destination := (t + 1) % TILE_COUNT;
    m.handle := h;
    net_push(0, m);
    remote_left[t] := remote_left[t] - 1;
    remote_waiting[t] := remote_waiting[t] + 1;
  end;
end;

-- Blocks

ruleset t: Tile; e: Entry do
  rule "reissue waiting access"
    access[t][e].state = WAIT_ISSUE & !response[t].valid
  ==>
  var outcome: Outcome; status: Status;
  begin
    walk(t, access[t][e], false, directory[t][access[t][e].current], outcome, status);
    settle(t, e, outcome, status);
  end;

  rule "send stub fetch"
    access[t][e].state = FETCH & !access[t][e].sent
    & credit[t][0] > 0
    & (!stale[t][e][0] | !stale[t][e][1])
  ==>
  var m: Message; g: Generation;
  begin
    if stale[t][e][0] then g := 1; else g := 0; end;
    undefine m;
    m.kind := STUB_FETCH;
    m.source := t;
    m.destination := HOME;
    m.handle := access[t][e].current;
    m.entry := e;
    m.generation := g;
    m.reset_number := reset_number[t];
    partner[t][0] := m;
    credit[t][0] := credit[t][0] - 1;
    access[t][e].sent := true;
    access[t][e].generation := g;
  end;
end;

ruleset t: Tile do
  rule "accept channel 0"
    !empty(receive[t][0]) & channel0_ready(t)
  ==>
  var m: Message;
  begin
    m := receive[t][0];
    undefine receive[t][0];
    switch m.kind
    case REMOTE_LOOKUP:
      take_remote_lookup(t, m);
    case INVALIDATE, MIGRATE:
      take_update(t, m);
    else
      error "unexpected message on channel 0";
    end;
  end;

  rule "accept fill"
    !empty(receive[t][1])
  ==>
  var m: Message; s: Stub; outcome: Outcome; status: Status; live: boolean;
  begin
    m := receive[t][1];
    undefine receive[t][1];
    if m.kind != FILL then
      error "unexpected message on channel 1";
    end;

    if RULE_RESET_NUMBER & m.reset_number != reset_number[t] then
      -- drop, buffer returned
    else
      alias a: access[t][m.entry] do
        live := false;
        if a.state = FETCH then
          if a.sent then
            live := a.generation = m.generation;
          end;
        end;

        if live then
          assert a.current = m.handle "fill for another handle";
          undefine s;
          s.kind := m.stub_kind;
          s.version := m.version;
          if m.stub_kind = FORWARD then
            s.successor := m.successor;
          end;
          if s.kind = NONE then
            undefine directory[t][m.handle];
            directory[t][m.handle].kind := NONE;
          else
            directory[t][m.handle] := s;
          end;
          if a.deferred then
            a.state := WAIT_ISSUE;
            restart(t, m.entry);
          else
            walk(t, a, true, s, outcome, status);
            settle(t, m.entry, outcome, status);
          end;
        elsif stale[t][m.entry][m.generation] then
          stale[t][m.entry][m.generation] := false;
        elsif RULE_RESET_NUMBER then
          error "fill that no entry waits for";
        end;
      end;
    end;
  end;

  rule "send on channel 1"
    transmit_count[t] > 0 & credit[t][1] > 0
    & (transmit[t][0].kind != ACK | !RULE_ACK_AFTER_RESPONSES | transmit[t][0].wait = 0)
  ==>
  var m: Message;
  begin
    alias r: transmit[t][0] do
      undefine m;
      m.kind := r.kind;
      m.source := t;
      m.destination := r.destination;
      m.handle := r.handle;
      if r.kind = ACK then
        assert !(response[t].valid & response[t].before_ack)
          "acknowledgement ahead of an earlier response";
        acked[t][r.handle] := r.version;
        m.version := r.version;
      else
        assert !older(r.used, t) "remote response older than an acknowledged update";
        m.status := r.status;
      end;
    end;
    partner[t][1] := m;
    credit[t][1] := credit[t][1] - 1;
    transmit_pop(t);
  end;

  -- Requests held by a block are lost in its reset, so none may be outstanding.
  rule "clk reset"
    HOME_UPDATES & mix = UPDATES & t = 0 & resets_left > 0
    & !awaiting[t] & !to_send[t]
    & forall u: Tile do remote_waiting[u] = 0 end
  ==>
  begin
    reset_block(t);
    reset_number[t] := (reset_number[t] + 1) % 2;
    resets_left := resets_left - 1;
  end;
end;

-- Network

ruleset t: Tile; c: Channel do
  rule "partner forwards"
    !empty(partner[t][c]) & net_count[c] < NET_DEPTH
  ==>
  begin
    net_push(c, partner[t][c]);
    undefine partner[t][c];
    credit[t][c] := credit[t][c] + 1;
  end;
end;

function channel0_deliverable(): boolean;
begin
  if net_count[0] = 0 then
    return false;
  elsif net[0][0].destination = HOME then
    return net_count[1] < NET_DEPTH;
  else
    return empty(receive[net[0][0].destination][0]);
  end;
end;

function channel1_deliverable(): boolean;
begin
  if net_count[1] = 0 then
    return false;
  elsif net[1][0].kind = FILL then
    return empty(receive[net[1][0].destination][1]);
  else
    return true;
  end;
end;

rule "deliver channel 0"
  channel0_deliverable()
==>
var m: Message; fill: Message;
begin
  m := net[0][0];
  net_pop(0);
  if m.destination = HOME then
    if m.kind != STUB_FETCH then
      error "unexpected message at the home";
    end;

    -- the home answers from memory as it is now
    undefine fill;
    fill.kind := FILL;
    fill.source := HOME;
    fill.destination := m.source;
    fill.handle := m.handle;
    fill.entry := m.entry;
    fill.generation := m.generation;
    fill.reset_number := m.reset_number;
    fill.stub_kind := memory[m.handle].kind;
    fill.version := memory[m.handle].version;
    if memory[m.handle].kind = FORWARD then
      fill.successor := memory[m.handle].successor;
    end;
    net_push(1, fill);
  else
    receive[m.destination][0] := m;
  end;
end;

rule "deliver channel 1"
  channel1_deliverable()
==>
var m: Message;
begin
  m := net[1][0];
  net_pop(1);
  switch m.kind
  case FILL:
    receive[m.destination][1] := m;
  case REMOTE_RSP:
    assert remote_waiting[m.destination] > 0 "remote response nobody waits for";
    remote_waiting[m.destination] := remote_waiting[m.destination] - 1;
  case ACK:
    assert m.destination = HOME "acknowledgement to a tile";
    assert awaiting[m.source] "acknowledgement nobody waits for";
    awaiting[m.source] := false;
  else
    error "unexpected message on channel 1";
  end;
end;

-- Home memory

function home_idle(): boolean;
begin
  return forall t: Tile do !awaiting[t] & !to_send[t] end;
end;

procedure start_update(op: HomeOp);
begin
  home_op := op;
  for t: Tile do
    to_send[t] := true;
    awaiting[t] := true;
  end;
end;

-- The home changes memory first, then sends the update to every tile.
rule "home migrates A to B"
  HOME_UPDATES & mix = UPDATES & home_idle() & !migrated
==>
begin
  memory[A].kind := FORWARD;
  memory[A].successor := B;
  memory[A].version := 1;
  memory[B].kind := OBJECT;
  memory[B].version := 1;
  migrated := true;
  start_update(MIGRATE_A);
end;

rule "home relocates B"
  home_idle() & migrated & !relocated
==>
begin
  memory[B].version := 2;
  relocated := true;
  start_update(RELOCATE_B);
end;

ruleset t: Tile do
  rule "home sends update"
    to_send[t] & net_count[0] < NET_DEPTH
  ==>
  var m: Message;
  begin
    undefine m;
    m.source := HOME;
    m.destination := t;
    if home_op = MIGRATE_A then
      m.kind := MIGRATE;
      m.handle := A;
      m.successor := B;
      m.version := memory[A].version;
    else
      m.kind := INVALIDATE;
      m.handle := B;
      m.version := memory[B].version;
    end;
    net_push(0, m);
    to_send[t] := false;
  end;
end;

-- Properties

function quiet(): boolean;
begin
  return home_idle()
       & forall t: Tile do
           remote_waiting[t] = 0
           & forall e: Entry do access[t][e].state = IDLE end
         end;
end;

-- Keep finished states from counting as stuck.
rule "quiet"
  quiet()
==>
begin
end;

liveness "every access and update finishes"
  quiet();
