-- ODC pipeline model

const
  ENTRY_COUNT: 2;
  WAY_COUNT: 2;
  PLACE_COUNT: 1;
  HOP_LIMIT: 1;
  LSU_LOOKUPS: 2;
  FILL_LOOKUPS: 3;
  STUB_DEPTH: 4;
  FILL_BUFFER: 2;

  -- Most cycles that a fill of the stream traffic may wait for its slot
  FILL_WAIT_LIMIT: 3;

  -- Each rule below, set false, brings back the counterexample that it closes.
  RULE_ISSUE_COMPARE: true;
  RULE_MARK_HOPPED: true;
  RULE_GENERATION: true;
  RULE_MERGE_LIVE_ONLY: true;
  RULE_SET_WRITTEN_REPLAY: true;
  RULE_FILL_TAKES_HOP: true;
  RULE_ACK_AFTER_RESPONSES: true;
  RULE_RESET_NUMBER: true;
  RULE_MERGED_TAKE_FILL: true;
  RULE_HOPPED_KEEP_FETCH: true;
  RULE_CONFIGURATION_CLOSES: true;
  RULE_CLOSED_FETCH_REREAD: true;
  RULE_HOLD_FOR_FILL: true;
  RULE_HOPPED_FILL_TAKES_SLOT: true;
  RULE_HOLD_FOR_RESTART: true;
  RULE_WAY_MISS_READS_SET: true;

type
  Handle: enum { A, B, C };
  Way: 0..WAY_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Version: 0..1;
  Epoch: 0..1;
  Generation: 0..1;
  ResetNumber: 0..1;
  Serial: 0..1;
  Hops: 0..HOP_LIMIT;
  Status: enum { OK, HOP_FAULT, NO_OBJECT };
  StubKind: enum { NONE, OBJECT, FORWARD };
  Traffic: enum { CHANGES, STREAM, FILLS, CONFIGURATION };

  Stub: record
    kind: StubKind;
    successor: Handle;
    epoch: Epoch;
    version: Version;
  end;

  Line: record
    tag: Handle;
    stub: Stub;
  end;

  -- stub version seen at each handle of a chain (ghost)
  Versions: array [Handle] of Version;

  Found: record
    hit: boolean;
    way: Way;
    stub: Stub;
  end;

  UpdateKind: enum { INVALIDATE, MIGRATE };
  Update: record
    kind: UpdateKind;
    handle: Handle;
    successor: Handle;
    version: Version;
  end;

  -- What a replay reads: the set, only the way that its fill took, or nothing
  -- after a fill that was not valid.
  Read: enum { READ_SET, READ_FILL_WAY, READ_NOTHING };

  OpKind: enum { EMPTY, LOOKUP, FILL_PASS, UPDATE };
  Op: record
    kind: OpKind;
    entry: Entry;
    read: Read;
    serial: Serial;
    written: boolean;
    older_epoch: boolean;
    found: Found;
    status: Status;
  end;

  AccessState: enum { IDLE, BUSY, READY, FETCH, MERGED };
  FetchState: enum { PENDING, SENT };
  Access: record
    state: AccessState;
    original: Handle;
    current: Handle;
    hops: Hops;
    place: boolean;
    read: Read;
    fetch: FetchState;
    generation: Generation;
    fill_way: Way;
    owner: Entry;
    deferred: boolean;
    restarted: boolean;
    closed: boolean;
    reread: boolean;
    used: Versions;
    fetched: array [Handle] of boolean;

    -- taken or restarted after a raised epoch retired the old stub of A (ghost)
    after_raise: boolean;

    -- stream traffic only (ghost)
    restarts: 0..1;
    restart_serial: Serial;

    -- stream and configuration traffic only (ghost)
    waits: 0..1;
  end;

  StaleFetch: record
    busy: boolean;
    handle: Handle;
  end;

  StubIndex: 0..STUB_DEPTH-1;
  StubRequest: record
    entry: Entry;
    generation: Generation;
    reset_number: ResetNumber;
    handle: Handle;
    stub: Stub;
  end;

  PlaceIndex: 0..PLACE_COUNT-1;
  Response: record
    status: Status;
    used: Versions;
    before_ack: boolean;
  end;

  HomeState: enum { HOME_IDLE, IN_NETWORK, ARRIVED, ISSUED, WRITTEN };

var
  traffic: Traffic;
  ring_epoch: Epoch;
  configuration_arrived: boolean;

  directory: array [Way] of Line;
  stage_r: Op;
  stage_s: Op;
  stage_f: Op;
  ift: array [Entry] of Access;
  stale: array [Entry] of array [Generation] of StaleFetch;
  request: Handle;
  request_taken: boolean;
  lsu_left: 0..FILL_LOOKUPS;
  credit: 0..1;
  reset_number: ResetNumber;
  resets_left: 0..1;
  turn_ch0: boolean;
  change_issued_last: boolean;
  change_written_last: boolean;
  serial: Serial;

  -- entries marked in the last cycle for their hop alone, while they waited
  -- on their own fetch
  hop_marked: array [Entry] of boolean;

  responses: array [PlaceIndex] of Response;
  response_count: 0..PLACE_COUNT;

  -- Stub fetches are kept in order. The first answered ones have their fills on
  -- the way, and the first arrived ones sit in the receive buffer.
  stubs: array [StubIndex] of StubRequest;
  stub_count: 0..STUB_DEPTH;
  answered: 0..STUB_DEPTH;
  arrived: 0..FILL_BUFFER;

  memory: array [Handle] of Stub;
  home: HomeState;
  update: Update;
  ack_wait: 0..PLACE_COUNT;
  updates_left: 0..1;
  acked: Versions;

  -- the old stub of A retired by a raised epoch now in force (ghost)
  retired: boolean;

  -- stream traffic only
  stream_arrived: boolean;
  fill_wait: 0..FILL_WAIT_LIMIT;

-- Directory

function lookup(h: Handle): Found;
var f: Found;
begin
  undefine f;
  f.hit := false;
  for w: Way do
    if directory[w].stub.kind != NONE then
      if directory[w].tag = h then
        f.hit := true;
        f.way := w;
        f.stub := directory[w].stub;
      end;
    end;
  end;
  return f;
end;

function lookup_way(h: Handle; w: Way): Found;
var f: Found;
begin
  undefine f;
  f.hit := false;
  if directory[w].stub.kind != NONE then
    if directory[w].tag = h then
      f.hit := true;
      f.way := w;
      f.stub := directory[w].stub;
    end;
  end;
  return f;
end;

function invalid_way_exists(): boolean;
begin
  return exists w: Way do directory[w].stub.kind = NONE end;
end;

function first_invalid_way(): Way;
begin
  for w: Way do
    if directory[w].stub.kind = NONE then
      return w;
    end;
  end;
  error "no invalid way";
end;

-- In-flight table

function places_free(): 0..PLACE_COUNT;
var n: 0..PLACE_COUNT + ENTRY_COUNT;
begin
  n := response_count;
  for e: Entry do
    if ift[e].state != IDLE then
      if ift[e].place then
        n := n + 1;
      end;
    end;
  end;
  assert n <= PLACE_COUNT "response places overbooked";
  return PLACE_COUNT - n;
end;

function entry_free(e: Entry): boolean;
begin
  return ift[e].state = IDLE & !stale[e][0].busy & !stale[e][1].busy;
end;

procedure free_entry(e: Entry);
begin
  undefine ift[e];
  ift[e].state := IDLE;
end;

procedure clear_stale(e: Entry; g: Generation);
begin
  undefine stale[e][g];
  stale[e][g].busy := false;
end;

function older(used: Versions): boolean;
begin
  for h: Handle do
    if !isundefined(used[h]) then
      if used[h] < acked[h] then
        return true;
      end;
    end;
  end;
  return false;
end;

function empty_op(): Op;
var o: Op;
begin
  undefine o;
  o.kind := EMPTY;
  return o;
end;

function make_lookup(e: Entry; h: Handle): Op;
var o: Op;
begin
  undefine o;
  o.kind := LOOKUP;
  o.entry := e;
  o.read := READ_SET;
  o.written := false;
  o.older_epoch := false;
  o.found := lookup(h);
  return o;
end;

-- Read a replay as its access asks for.
function make_replay(e: Entry): Op;
var o: Op;
begin
  o := make_lookup(e, ift[e].current);
  o.read := ift[e].read;
  switch ift[e].read
  case READ_FILL_WAY:
    o.found := lookup_way(ift[e].current, ift[e].fill_way);
  case READ_NOTHING:
    undefine o.found;
    o.found.hit := true;
    o.found.stub.kind := NONE;
    o.found.stub.version := ift[e].used[ift[e].current];
  else
  end;
  return o;
end;

procedure kill_ops(e: Entry);
begin
  if stage_r.kind != EMPTY & stage_r.kind != UPDATE then
    if stage_r.entry = e then stage_r := empty_op(); end;
  end;
  if stage_s.kind != EMPTY & stage_s.kind != UPDATE then
    if stage_s.entry = e then stage_s := empty_op(); end;
  end;
  if stage_f.kind != EMPTY then
    if stage_f.entry = e then stage_f := empty_op(); end;
  end;
end;

-- Restart an access from its original request.
procedure restart(e: Entry);
begin
  alias a: ift[e] do
    if a.state = BUSY then
      kill_ops(e);
    end;
    if a.state = FETCH then
      if a.fetch = SENT then
        stale[e][a.generation].busy := true;
        stale[e][a.generation].handle := a.current;
      end;
    end;
    a.state := READY;
    a.current := a.original;
    a.hops := 0;
    a.read := READ_SET;
    a.deferred := false;
    a.restarted := true;
    a.after_raise := retired;
    undefine a.closed;
    undefine a.reread;
    undefine a.fetch;
    undefine a.generation;
    undefine a.fill_way;
    undefine a.owner;
    undefine a.used;
    for h: Handle do
      a.fetched[h] := false;
    end;
  end;
end;

-- Traffic in which a lookup of A or B waits on one fetch at most
function one_fetch(): boolean;
begin
  return traffic = STREAM | traffic = CONFIGURATION;
end;

-- Count the restarts of the stream traffic. A change that marks an access
-- twice, at issue and in S, restarts it once.
procedure count_restart(e: Entry; s: Serial);
begin
  if traffic = STREAM then
    alias a: ift[e] do
      if a.restarts = 0 then
        a.restarts := 1;
        a.restart_serial := s;
      elsif a.restart_serial != s then
        error "lookup restarted twice without waiting on a fetch";
      end;
    end;
  end;
end;

-- Restart an access that kept its fetch for a mark, now that the fill has
-- been written.
procedure restart_at_fill(e: Entry);
begin
  ift[e].state := READY;
  restart(e);
  if traffic = STREAM then
    ift[e].restarts := 1;
  end;
end;

function waits_on(e: Entry; owner: Entry): boolean;
begin
  if ift[e].state = MERGED then
    return ift[e].owner = owner;
  end;
  return false;
end;

function waits_on_fetch(e: Entry): boolean;
begin
  return ift[e].state = FETCH | ift[e].state = MERGED;
end;

-- Mark the accesses of the handle and those past their first hop. One that
-- waits on a fetch and is marked only for its hop keeps the fetch, and
-- restarts when the fill has been written.
procedure mark_change(h: Handle; s: Serial);
begin
  for e: Entry do
    if ift[e].state != IDLE then
      if ift[e].current = h then
        count_restart(e, s);
        restart(e);
      elsif RULE_MARK_HOPPED & ift[e].hops > 0 then
        if RULE_HOPPED_KEEP_FETCH & waits_on_fetch(e) then
          ift[e].deferred := true;
          if !RULE_HOPPED_FILL_TAKES_SLOT & ift[e].state = FETCH then
            hop_marked[e] := true;
          end;
          if traffic = STREAM then
            ift[e].restart_serial := s;
          end;
        else
          count_restart(e, s);
          restart(e);
        end;
      end;
    end;
  end;
end;

-- Hold channel 0 while an access that a change restarted walks its chain.
function restart_walking(): boolean;
begin
  for e: Entry do
    if ift[e].state = BUSY | ift[e].state = READY then
      if ift[e].restarted then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Start state

-- Clear the clk domain. The sweep of the directory is taken as one step.
procedure reset_clk_domain();
begin
  for w: Way do
    undefine directory[w];
    directory[w].stub.kind := NONE;
  end;
  stage_r := empty_op();
  stage_s := empty_op();
  stage_f := empty_op();
  for e: Entry do
    free_entry(e);
    clear_stale(e, 0);
    clear_stale(e, 1);
  end;
  undefine request;
  request_taken := false;
  turn_ch0 := false;
  change_issued_last := false;
  change_written_last := false;
  for e: Entry do
    hop_marked[e] := false;
  end;
  credit := 1;
  undefine responses;
  response_count := 0;
end;

ruleset t: Traffic do
  startstate
  begin
    traffic := t;
    ring_epoch := 0;
    configuration_arrived := false;
    reset_clk_domain();
    reset_number := 0;
    serial := 0;
    lsu_left := (t = FILLS) ? FILL_LOOKUPS : LSU_LOOKUPS;
    undefine stubs;
    stub_count := 0;
    answered := 0;
    arrived := 0;

    undefine memory;
    memory[A].kind := FORWARD;
    memory[A].successor := B;
    memory[A].epoch := 0;
    memory[A].version := 0;
    memory[B].kind := OBJECT;
    memory[B].version := 0;
    memory[C].kind := OBJECT;
    memory[C].version := 0;
    home := HOME_IDLE;
    ack_wait := 0;
    for h: Handle do
      acked[h] := 0;
    end;
    retired := false;
    stream_arrived := false;
    fill_wait := 0;

    -- hold A in way 0
    if t = STREAM | t = CONFIGURATION then
      directory[0].tag := A;
      directory[0].stub := memory[A];
    end;

    -- The stream rewrites the entry of A without changing it.
    if t = STREAM then
      update.kind := MIGRATE;
      update.handle := A;
      update.successor := B;
      update.version := 0;
      updates_left := 0;
      resets_left := 0;
    else
      undefine update;
      updates_left := (t = CONFIGURATION) ? 0 : 1;
      resets_left := (t = CHANGES) ? 1 : 0;
    end;
  end;
end;

-- Clock cycle

procedure pop_stub();
begin
  for i: StubIndex do
    if i < STUB_DEPTH - 1 then
      stubs[i] := stubs[i + 1];
    end;
  end;
  undefine stubs[STUB_DEPTH - 1];
  stub_count := stub_count - 1;
  answered := answered - 1;
  arrived := arrived - 1;
end;

function fill_live(f: StubRequest): boolean;
begin
  if RULE_RESET_NUMBER & f.reset_number != reset_number then
    return false;
  end;
  if ift[f.entry].state = FETCH then
    if ift[f.entry].fetch = SENT then
      return !RULE_GENERATION | ift[f.entry].generation = f.generation;
    end;
  end;
  return false;
end;

-- A replay waits for its response place.
function waiting(e: Entry): boolean;
begin
  if ift[e].state = READY then
    return ift[e].place | places_free() > 0;
  end;
  return false;
end;

-- Issue the fill's pass. Without a response place the access still takes its
-- hop, and waits at its handle only when it must respond.
procedure issue_fill_pass(e: Entry; s: Stub; var r: Op);
begin
  if !RULE_FILL_TAKES_HOP & places_free() = 0 then
    ift[e].state := READY;
    ift[e].place := false;
  else
    ift[e].place := places_free() > 0;
    ift[e].state := BUSY;
    undefine r;
    r.kind := FILL_PASS;
    r.entry := e;
    r.read := READ_SET;
    r.written := false;
    r.older_epoch := false;
    r.found.hit := true;
    r.found.stub := s;
  end;
end;

-- Wake an access merged onto the fill's fetch.
procedure wake(e: Entry; w: Way; s: Stub);
begin
  alias a: ift[e] do
    if a.deferred then
      restart_at_fill(e);
    else
      a.state := READY;
      undefine a.owner;
      -- A lookup that merged after a configuration word closed the fetch reads
      -- the set as if it had never merged, and meets the new epoch there.
      if a.reread then
        a.read := READ_SET;
        a.fetched[a.current] := false;
      elsif !RULE_MERGED_TAKE_FILL then
        a.read := READ_SET;
      elsif s.kind = NONE then
        a.read := READ_NOTHING;
        a.used[a.current] := s.version;
      else
        a.read := READ_FILL_WAY;
        a.fill_way := w;
      end;
      undefine a.reread;
    end;
  end;
end;

function change_arrived(): boolean;
begin
  if traffic = STREAM then
    return stream_arrived;
  end;
  return home = ARRIVED;
end;

ruleset victim: Way do
  rule "clock"
    true
  ==>
  var
    registered: array [Entry] of Access;
    hold_for_restart: boolean;
    fill_ready: boolean;
    fill_waiting: boolean;
    fill_taken: boolean;
    fill_held: array [Entry] of boolean;
    configuration_word: boolean;
    s_compare: boolean;
    s_serial: Serial;
    slot_taken: boolean;
    slot_write: boolean;
    s_hop: boolean;
    s_write: boolean;
    s_stale_forward: boolean;
    update_issued: boolean;
    new_r: Op;
    new_s: Op;
    new_f: Op;
    e: Entry;
    f: StubRequest;
    o: Op;
    g: Generation;
    done: boolean;
    staged: Entry;
    replay_ready: boolean;
    request_ready: boolean;
  begin
    registered := ift;
    hold_for_restart := RULE_HOLD_FOR_RESTART & restart_walking();
    configuration_word := configuration_arrived;
    configuration_arrived := false;
    s_compare := false;
    new_r := empty_op();
    new_f := empty_op();
    slot_taken := false;
    slot_write := false;
    s_hop := false;
    s_write := false;
    s_stale_forward := false;
    update_issued := false;
    fill_taken := false;
    fill_held := hop_marked;
    for m: Entry do
      hop_marked[m] := false;
    end;

    -- send the acknowledgement
    if home = WRITTEN & (!RULE_ACK_AFTER_RESPONSES | ack_wait = 0) then
      for i: PlaceIndex do
        if i < response_count then
          assert !responses[i].before_ack "acknowledgement ahead of an earlier response";
        end;
      end;
      acked[update.handle] := update.version;
      home := HOME_IDLE;
      undefine update;
    end;

    -- drop a stale fill without a slot
    if arrived > 0 then
      f := stubs[0];
      if !fill_live(f) then
        if RULE_RESET_NUMBER & f.reset_number != reset_number then
          pop_stub();
        elsif stale[f.entry][f.generation].busy then
          clear_stale(f.entry, f.generation);
          pop_stub();
        elsif RULE_GENERATION & RULE_RESET_NUMBER then
          error "fill that no entry waits for";
        else
          pop_stub();
        end;
      end;
    end;
    fill_ready := false;
    if arrived > 0 then
      fill_ready := fill_live(stubs[0]);
    end;

    -- Without the rule a mark for the hop alone holds the fill for a cycle,
    -- and the held fill holds no change back.
    fill_waiting := fill_ready;
    if fill_ready then
      if fill_held[stubs[0].entry] then
        fill_waiting := false;
      end;
    end;

    -- check whether S takes the slot
    o := stage_s;
    if o.kind = LOOKUP | o.kind = FILL_PASS then
      if !(o.kind = LOOKUP & o.read != READ_NOTHING & RULE_SET_WRITTEN_REPLAY & o.written)
         & o.found.hit then
        if o.found.stub.kind = FORWARD then
          s_stale_forward := o.older_epoch;
          s_hop := !s_stale_forward & ift[o.entry].hops < HOP_LIMIT;
        end;
      end;
    elsif o.kind = UPDATE then
      s_write := o.found.hit;
    end;

    if s_hop | s_write then
      slot_taken := true;
      slot_write := s_write;
    end;

    -- A fill waits for the slot after a change's issue and after its write.
    if !slot_taken & fill_waiting & !change_issued_last & !change_written_last then
      f := stubs[0];
      e := f.entry;
      assert f.handle = ift[e].current "fill for another handle";
      if f.stub.kind != NONE then
        directory[ift[e].fill_way].tag := f.handle;
        directory[ift[e].fill_way].stub := f.stub;
      end;
      slot_taken := true;
      slot_write := true;
      fill_taken := true;
      for m: Entry do
        if waits_on(m, e) then
          assert ift[m].current = f.handle "fill for another handle";
          wake(m, ift[e].fill_way, f.stub);
        end;
      end;

      -- The mark that the owner kept for its fill kills the pass in the next
      -- cycle, so the owner restarts here instead.
      if ift[e].deferred then
        restart_at_fill(e);
      else
        issue_fill_pass(e, f.stub, new_r);
        undefine ift[e].closed;
        undefine ift[e].fetch;
        undefine ift[e].generation;
        undefine ift[e].fill_way;
      end;
      pop_stub();
    end;

    -- stage the waiting replay in the lowest entry
    replay_ready := false;
    for m: Entry do
      if !replay_ready & waiting(m) then
        staged := m;
        replay_ready := true;
      end;
    end;

    -- take channel 0 and the LSU in turn, a replay ahead of a new request
    request_ready := !isundefined(request) & places_free() > 0
                   & exists m: Entry do entry_free(m) end;

    if !slot_taken & change_arrived() & !change_issued_last
       & !(RULE_HOLD_FOR_FILL & fill_waiting) & !hold_for_restart
       & (turn_ch0 | !(replay_ready | request_ready)) then
      if traffic = STREAM then
        serial := 1 - serial;
      end;
      undefine new_r;
      new_r.kind := UPDATE;
      new_r.serial := serial;
      new_r.written := false;
      new_r.found := lookup(update.handle);
      if traffic = STREAM then
        stream_arrived := false;
      else
        home := ISSUED;
      end;
      slot_taken := true;
      update_issued := true;
      turn_ch0 := false;
    end;

    if !slot_taken & replay_ready then
      ift[staged].place := true;
      ift[staged].state := BUSY;
      new_r := make_replay(staged);
      slot_taken := true;
      turn_ch0 := true;
    end;

    request_taken := false;
    if !slot_taken & request_ready then
      done := false;
      for m: Entry do
        if !done & entry_free(m) then
          ift[m].state := BUSY;
          ift[m].original := request;
          ift[m].current := request;
          ift[m].hops := 0;
          ift[m].place := true;
          ift[m].read := READ_SET;
          ift[m].deferred := false;
          ift[m].restarted := false;
          ift[m].after_raise := retired;
          for h: Handle do
            ift[m].fetched[h] := false;
          end;
          if traffic = STREAM then
            ift[m].restarts := 0;
          end;
          if one_fetch() then
            ift[m].waits := 0;
          end;
          new_r := make_lookup(m, request);
          undefine request;
          request_taken := true;
          slot_taken := true;
          turn_ch0 := true;
          done := true;
        end;
      end;
    end;

    -- a write in this slot makes the reads in R and S stale
    if slot_write then
      if stage_r.kind != EMPTY then
        stage_r.written := true;
      end;
      if !s_write & stage_s.kind != EMPTY then
        stage_s.written := true;
      end;
    end;

    -- commit the F stage
    if stage_f.kind != EMPTY then
      e := stage_f.entry;
      assert response_count < PLACE_COUNT "response queue overflow";
      if ift[e].after_raise & !isundefined(ift[e].used[A]) then
        assert ift[e].used[A] = 1 "response from a stub that the epoch retired";
      end;
      responses[response_count].status := stage_f.status;
      responses[response_count].used := ift[e].used;
      responses[response_count].before_ack := false;
      response_count := response_count + 1;
      free_entry(e);
    end;

    -- decide in S
    o := stage_s;
    if o.kind = LOOKUP | o.kind = FILL_PASS then
      e := o.entry;
      alias a: ift[e] do
        if o.kind = LOOKUP & o.read != READ_NOTHING & RULE_SET_WRITTEN_REPLAY & o.written then
          a.state := READY;
        elsif s_hop then
          a.used[a.current] := o.found.stub.version;
          a.current := o.found.stub.successor;
          a.hops := a.hops + 1;
          a.read := READ_SET;
          new_r := make_lookup(e, a.current);
        elsif RULE_WAY_MISS_READS_SET & o.kind = LOOKUP & o.read = READ_FILL_WAY
              & !o.found.hit then
          -- The read of the fill's way saw no other way, so the miss reads the
          -- whole set again before it fetches. It no longer finds its own line.
          a.state := READY;
          a.read := READ_SET;
          a.fetched[a.current] := false;
        elsif o.found.hit & !s_stale_forward then
          -- A fill pass that must answer without a response place reads the
          -- set again later, and may fetch an older entry again.
          if !a.place then
            a.state := READY;
            a.fetched[a.current] := false;
          else
            a.used[a.current] := o.found.stub.version;
            undefine new_f;
            new_f.kind := LOOKUP;
            new_f.entry := e;
            new_f.written := false;
            switch o.found.stub.kind
            case OBJECT:
              new_f.status := OK;
            case FORWARD:
              new_f.status := HOP_FAULT;
            case NONE:
              new_f.status := NO_OBJECT;
            end;
          end;
        else
          -- miss, or a forwarding entry older than the migration epoch
          -- A line that was fetched for this access, by itself or by the fetch
          -- that it merged onto, and that it still finds is never fetched again.
          assert !(o.found.hit & a.fetched[a.current]) "stub fetched again without a change";
          a.fetched[a.current] := true;
          a.read := READ_SET;
          if one_fetch() then
            assert a.waits = 0 "lookup waits on a second fetch";
            a.waits := 1;
          end;
          if traffic = STREAM then
            a.restarts := 0;
          end;

          -- The merge compare reads the table as registered at the start of the cycle.
          a.place := false;
          done := false;
          for m: Entry do
            if !done & m != e & registered[m].state = FETCH then
              if registered[m].current = a.current then
                a.state := MERGED;
                a.owner := m;
                a.reread := RULE_CLOSED_FETCH_REREAD & registered[m].closed;
                done := true;
              end;
            end;
          end;
          if !RULE_MERGE_LIVE_ONLY then
            for m: Entry do
              for k: Generation do
                if !done & stale[m][k].busy then
                  if stale[m][k].handle = a.current then
                    a.state := MERGED;
                    a.owner := m;
                    a.reread := false;
                    done := true;
                  end;
                end;
              end;
            end;
          end;
          if !done then
            a.state := FETCH;
            a.fetch := PENDING;
            a.closed := false;
            -- A read of the fill's way alone finds no vacant way either.
            if o.found.hit then
              a.fill_way := o.found.way;
            elsif o.read = READ_FILL_WAY then
              a.fill_way := victim;
            elsif invalid_way_exists() then
              a.fill_way := first_invalid_way();
            else
              a.fill_way := victim;
            end;
          end;
        end;
      end;
    elsif o.kind = UPDATE then
      -- An update is never replayed. The compare at issue keeps its handle out of
      -- every other way until the write, and the write covers the whole line.
      if s_write then
        if update.kind = INVALIDATE then
          undefine directory[o.found.way];
          directory[o.found.way].stub.kind := NONE;
        else
          directory[o.found.way].tag := update.handle;
          directory[o.found.way].stub.kind := FORWARD;
          directory[o.found.way].stub.successor := update.successor;
          directory[o.found.way].stub.epoch := ring_epoch;
          directory[o.found.way].stub.version := update.version;
        end;
      end;
      s_compare := true;
      s_serial := o.serial;
      if traffic != STREAM then
        home := WRITTEN;
        ack_wait := response_count;
        for i: PlaceIndex do
          if i < response_count then
            responses[i].before_ack := true;
          end;
        end;
      end;
    end;

    -- advance the stages, comparing the epoch in R
    new_s := stage_r;
    if new_s.kind = LOOKUP & new_s.read = READ_SET then
      if new_s.found.hit then
        new_s.older_epoch := new_s.found.stub.kind = FORWARD & new_s.found.stub.epoch < ring_epoch;
      end;
    end;
    stage_f := new_f;
    stage_s := new_s;
    stage_r := new_r;

    -- apply the compares, registered for the next cycle
    if update_issued & RULE_ISSUE_COMPARE then
      mark_change(update.handle, serial);
    end;
    if s_compare then
      mark_change(update.handle, s_serial);
    end;

    -- close the fetches that have left
    if configuration_word & RULE_CONFIGURATION_CLOSES then
      for m: Entry do
        if ift[m].state = FETCH then
          if ift[m].fetch = SENT then
            ift[m].closed := true;
          end;
        end;
      end;
    end;

    -- Without the closed fetches a configuration word restarts every access
    -- and turns every fetch that has left stale.
    if configuration_word & !RULE_CONFIGURATION_CLOSES then
      for m: Entry do
        if ift[m].state != IDLE then
          restart(m);
        end;
      end;
    end;

    change_issued_last := update_issued;
    change_written_last := s_write;

    -- count the cycles that a fill of the stream traffic waits
    if traffic = STREAM then
      if fill_ready & !fill_taken then
        assert fill_wait < FILL_WAIT_LIMIT "fill waits too long for its slot";
        fill_wait := fill_wait + 1;
      else
        fill_wait := 0;
      end;
    end;

    -- send one stub fetch from the table
    done := false;
    for m: Entry do
      if !done & ift[m].state = FETCH & credit > 0 then
        if ift[m].fetch = PENDING & (!stale[m][0].busy | !stale[m][1].busy) then
          if stale[m][0].busy then g := 1; else g := 0; end;
          assert stub_count < STUB_DEPTH "too many stub fetches outstanding";
          stubs[stub_count].entry := m;
          stubs[stub_count].generation := g;
          stubs[stub_count].reset_number := reset_number;
          stubs[stub_count].handle := ift[m].current;
          stub_count := stub_count + 1;
          ift[m].fetch := SENT;
          ift[m].generation := g;
          credit := credit - 1;
          done := true;
        end;
      end;
    end;
  end;
end;

-- Load-store unit

-- The skid register takes a request only after a cycle that began with it empty.
ruleset h: Handle do
  rule "lsu presents a lookup"
    isundefined(request) & !request_taken & lsu_left > 0 & (h != C | !one_fetch())
  ==>
  begin
    request := h;
    lsu_left := lsu_left - 1;
  end;
end;

rule "lsu takes a response"
  response_count > 0
==>
begin
  assert !older(responses[0].used) "response older than an acknowledged update";
  for i: PlaceIndex do
    if i < PLACE_COUNT - 1 then
      responses[i] := responses[i + 1];
    end;
  end;
  undefine responses[PLACE_COUNT - 1];
  response_count := response_count - 1;
  if home = WRITTEN & ack_wait > 0 then
    ack_wait := ack_wait - 1;
  end;
end;

-- Network and home memory

rule "memory answers a stub fetch"
  answered < stub_count
==>
begin
  stubs[answered].stub := memory[stubs[answered].handle];
  answered := answered + 1;
end;

rule "fill reaches the receive buffer"
  arrived < answered & arrived < FILL_BUFFER
==>
begin
  arrived := arrived + 1;
end;

rule "channel 0 credit returns"
  credit = 0
==>
begin
  credit := 1;
end;

rule "home migrates A to C"
  home = HOME_IDLE & updates_left > 0
==>
begin
  memory[A].successor := C;
  memory[A].epoch := ring_epoch;
  memory[A].version := 1;
  updates_left := 0;
  update.kind := MIGRATE;
  update.handle := A;
  update.successor := C;
  update.version := 1;
  home := IN_NETWORK;
end;

rule "home migrates B to C"
  traffic = CHANGES & home = HOME_IDLE & updates_left > 0
==>
begin
  memory[B].kind := FORWARD;
  memory[B].successor := C;
  memory[B].epoch := ring_epoch;
  memory[B].version := 1;
  updates_left := 0;
  update.kind := MIGRATE;
  update.handle := B;
  update.successor := C;
  update.version := 1;
  home := IN_NETWORK;
end;

rule "home relocates B"
  traffic = CHANGES & home = HOME_IDLE & updates_left > 0
==>
begin
  memory[B].version := 1;
  updates_left := 0;
  update.kind := INVALIDATE;
  update.handle := B;
  update.version := 1;
  home := IN_NETWORK;
end;

rule "update reaches the receive buffer"
  home = IN_NETWORK
==>
begin
  home := ARRIVED;
end;

rule "home sends another migration of A"
  traffic = STREAM & !stream_arrived
==>
begin
  stream_arrived := true;
end;

rule "clk reset"
  home = HOME_IDLE & resets_left > 0
==>
begin
  reset_clk_domain();
  configuration_arrived := false;
  reset_number := (reset_number + 1) % 2;
  resets_left := 0;
end;

-- The ring writes HOP_LIMIT again with the value that it holds.
rule "ring writes a configuration register"
  traffic = CONFIGURATION & !configuration_arrived
==>
begin
  configuration_arrived := true;
end;

rule "ring advances migration epoch"
  traffic = CHANGES & ring_epoch = 0
==>
begin
  ring_epoch := 1;
  configuration_arrived := true;
end;

-- The home moves A to C in memory and retires the old forwarding entries by
-- raising the epoch, without sending an update.
rule "home retires A by the epoch"
  traffic = CHANGES & ring_epoch = 0 & home = HOME_IDLE & updates_left > 0
==>
begin
  updates_left := 0;
  memory[A].successor := C;
  memory[A].epoch := 1;
  memory[A].version := 1;
  ring_epoch := 1;
  configuration_arrived := true;
  retired := true;
end;

-- Properties

-- Every line must hold a stub that its handle had in memory at that version.
-- Version 1 is the stub that the one update of a run left in memory.
function genuine(l: Line): boolean;
begin
  if l.stub.version = 1 then
    if l.stub.kind != memory[l.tag].kind | l.stub.version != memory[l.tag].version then
      return false;
    end;
    return l.stub.kind != FORWARD | l.stub.successor = memory[l.tag].successor;
  end;
  switch l.tag
  case A:
    return l.stub.kind = FORWARD & l.stub.successor = B;
  else
    return l.stub.kind = OBJECT;
  end;
end;

invariant "every line holds a stub from memory"
  forall w: Way do
    directory[w].stub.kind != NONE -> genuine(directory[w])
  end;

invariant "a handle is in one way at most"
  forall v: Way do forall w: Way do
    (v < w & directory[v].stub.kind != NONE & directory[w].stub.kind != NONE)
    -> directory[v].tag != directory[w].tag
  end end;

function quiet(): boolean;
begin
  return home = HOME_IDLE
       & !stream_arrived
       & isundefined(request)
       & forall e: Entry do ift[e].state = IDLE end;
end;

liveness "every access and update finishes"
  quiet();
