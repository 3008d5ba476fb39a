// ODC reference model

package odc_model;

  typedef logic [55:0] handle_t;
  typedef logic [47:0] address_t;
  typedef logic [11:0] node_t;

  // response status
  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_MISS      = 4'd1;
  localparam logic [3:0] STATUS_BOUNDS    = 4'd2;
  localparam logic [3:0] STATUS_RIGHTS    = 4'd3;
  localparam logic [3:0] STATUS_HOP_LIMIT = 4'd4;
  localparam logic [3:0] STATUS_NO_OBJECT = 4'd5;

  // message types
  localparam logic [3:0] MSG_REMOTE_LOOKUP = 4'd1;
  localparam logic [3:0] MSG_INVALIDATE    = 4'd2;
  localparam logic [3:0] MSG_MIGRATE       = 4'd3;
  localparam logic [3:0] MSG_STUB_FETCH    = 4'd5;
  localparam logic [3:0] MSG_FILL          = 4'd6;
  localparam logic [3:0] MSG_REMOTE_RSP    = 4'd7;
  localparam logic [3:0] MSG_ACK           = 4'd8;

  // ring registers
  localparam logic [5:0] REG_ID             = 6'h00;
  localparam logic [5:0] REG_HOP_LIMIT      = 6'h01;
  localparam logic [5:0] REG_EPOCH          = 6'h02;
  localparam logic [5:0] REG_STUB_NODE      = 6'h03;
  localparam logic [5:0] REG_STATUS         = 6'h04;
  localparam logic [5:0] REG_LOOKUPS        = 6'h08;
  localparam logic [5:0] REG_REMOTE_LOOKUPS = 6'h09;
  localparam logic [5:0] REG_HITS           = 6'h0A;
  localparam logic [5:0] REG_HOPS           = 6'h0B;
  localparam logic [5:0] REG_FILLS          = 6'h0C;
  localparam logic [5:0] REG_FAULTS         = 6'h0D;
  localparam logic [5:0] REG_INVALIDATIONS  = 6'h0E;
  localparam logic [5:0] REG_REPLAYS        = 6'h0F;
  localparam logic [31:0] BLOCK_ID          = 32'h0DC0_0001;

  localparam logic [1:0] RING_READ       = 2'd0;
  localparam logic [1:0] RING_WRITE      = 2'd1;
  localparam logic [1:0] RING_READ_DATA  = 2'd2;
  localparam logic [1:0] RING_WRITE_DONE = 2'd3;

  localparam int     MAX_HOP_LIMIT = 8;
  localparam longint NEVER         = 64'h3fff_ffff_ffff_ffff;

  typedef struct packed {
    logic        valid;
    logic        forward;
    logic [11:0] epoch;
    address_t    base;
    node_t       home;
    handle_t     successor;
    address_t    limit;
    logic [3:0]  rights;
  } stub_t;

  // Directory entry words

  function automatic logic [63:0] tag_word(handle_t handle, stub_t stub);
    return {stub.epoch, 2'b00, stub.forward, stub.valid, handle[55:8]};
  endfunction

  function automatic logic [63:0] location_word(stub_t stub);
    if (stub.forward)
      return {8'h00, stub.successor};
    return {4'h0, stub.home, stub.base};
  endfunction

  function automatic logic [63:0] bounds_word(stub_t stub);
    return {12'h000, stub.rights, stub.limit};
  endfunction

  function automatic stub_t object_stub(address_t base, node_t home, address_t limit, logic [3:0] rights);
    stub_t stub;
    stub = '0;
    stub.valid = 1'b1;
    stub.base = base;
    stub.home = home;
    stub.limit = limit;
    stub.rights = rights;
    return stub;
  endfunction

  function automatic stub_t forward_stub(handle_t successor, logic [11:0] epoch);
    stub_t stub;
    stub = '0;
    stub.valid = 1'b1;
    stub.forward = 1'b1;
    stub.epoch = epoch;
    stub.successor = successor;
    return stub;
  endfunction

  // Port words

  function automatic logic [115:0] lsu_request(handle_t handle, address_t offset, logic [7:0] id, logic [3:0] mask);
    return {mask, id, offset, handle};
  endfunction

  function automatic logic [127:0] remote_lookup_flit(node_t source, logic [7:0] id, handle_t handle);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = MSG_REMOTE_LOOKUP;
    flit[15:4] = source;
    flit[23:16] = id;
    flit[79:24] = handle;
    return flit;
  endfunction

  function automatic logic [127:0] invalidate_flit(node_t source, handle_t handle);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = MSG_INVALIDATE;
    flit[15:4] = source;
    flit[71:16] = handle;
    return flit;
  endfunction

  function automatic logic [127:0] migrate_flit(node_t source, handle_t handle, handle_t successor);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = MSG_MIGRATE;
    flit[15:4] = source;
    flit[71:16] = handle;
    flit[127:72] = successor;
    return flit;
  endfunction

  function automatic logic [127:0] fill_first_flit(logic [5:0] entry, logic generation, logic [3:0] reset_number,
                                                   logic [63:0] tag);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = MSG_FILL;
    flit[21:16] = entry;
    flit[22] = generation;
    flit[26:23] = reset_number;
    flit[127:64] = tag;
    return flit;
  endfunction

  function automatic logic [47:0] ring_word(logic [7:0] position, logic [1:0] op, logic [5:0] register_address,
                                            logic [31:0] data);
    return {position, op, register_address, data};
  endfunction

  // One stored version of a stub. A version is usable from the cycle the
  // home wrote it until the ACK of the change that replaced it has left.
  class stub_version;
    stub_t  stub;
    longint written;
    longint removed;
    int     older;
  endclass

  typedef struct {
    handle_t handle;
    int      hops;
    int      parent;
  } walk_state_t;

  typedef struct {
    logic [3:0] status;
    address_t   address;
    node_t      home;
    int         hops;
    int         last_state;
  } outcome_t;

  class reference_model;

    stub_version versions[$];
    int          newest[handle_t];

    // clk-domain configuration
    int          hop_limit;

    // directory knowledge for remote lookups
    longint      reset_cycle;
    longint      last_fill_sent[handle_t];
    longint      invalidate_sent[handle_t];
    longint      invalidate_done[handle_t];
    longint      invalidate_acked[handle_t];
    bit          invalidate_pending[handle_t];
    longint      cached_at[handle_t];
    int          fetched_in_set[256];
    bit          fetched_since_reset[handle_t];

    // answers of the last check, for messages
    walk_state_t states[$];
    outcome_t    outcomes[$];
    string       expected_text;
    int          matched_hops;
    int          matched_hops_most;

    function new();
      hop_limit = MAX_HOP_LIMIT;
      reset_cycle = 0;
      expected_text = "";
      matched_hops = 0;
      matched_hops_most = 0;
      foreach (fetched_in_set[set])
        fetched_in_set[set] = 0;
    endfunction

    // Home memory

    function stub_t current_stub(handle_t handle);
      if (!newest.exists(handle))
        return '0;
      return versions[newest[handle]].stub;
    endfunction

    function int write_stub(handle_t handle, stub_t stub, longint now);
      stub_version version;
      version = new();
      version.stub = stub;
      version.written = now;
      version.removed = NEVER;
      version.older = newest.exists(handle) ? newest[handle] : -1;
      versions.push_back(version);
      newest[handle] = versions.size() - 1;
      return versions.size() - 1;
    endfunction

    // Remove the versions that a change replaced, as its ACK leaves.
    function void retire_versions_before(int version_index, longint now);
      int index;
      index = versions[version_index].older;
      while (index >= 0) begin
        if (versions[index].removed == NEVER)
          versions[index].removed = now;
        index = versions[index].older;
      end
    endfunction

    function void invalidate_issued(handle_t handle, longint now);
      invalidate_sent[handle] = now;
      invalidate_pending[handle] = 1'b1;
      cached_at.delete(handle);
    endfunction

    function void acknowledged(handle_t handle, logic [3:0] kind, int version_index, longint now);
      retire_versions_before(version_index, now);
      if (kind == MSG_INVALIDATE && invalidate_pending.exists(handle) && invalidate_pending[handle]) begin
        invalidate_pending[handle] = 1'b0;
        invalidate_done[handle] = invalidate_sent[handle];
        invalidate_acked[handle] = now;
      end
    endfunction

    // A clk reset sweeps the directory and drops every older fill. After it
    // the block can show the newest version of each stub, and the versions
    // that MIGRATE messages still queued toward it carry, since they write
    // their successors when they arrive. INVALIDATE messages still queued
    // stay pending until their ACKs.
    function void clk_reset(longint now, int carried[$], handle_t invalidating[$]);
      bit kept[int];
      foreach (carried[index])
        kept[carried[index]] = 1'b1;
      foreach (newest[handle]) begin
        int index;
        index = versions[newest[handle]].older;
        while (index >= 0) begin
          if (!kept.exists(index) && versions[index].removed == NEVER)
            versions[index].removed = now;
          index = versions[index].older;
        end
      end
      foreach (invalidate_pending[handle])
        invalidate_pending[handle] = 1'b0;
      foreach (invalidating[index])
        invalidate_pending[invalidating[index]] = 1'b1;
      cached_at.delete();
      fetched_since_reset.delete();
      foreach (fetched_in_set[set])
        fetched_in_set[set] = 0;
      reset_cycle = now;
    endfunction

    function void fetch_seen(handle_t handle);
      if (!fetched_since_reset.exists(handle)) begin
        fetched_since_reset[handle] = 1'b1;
        fetched_in_set[handle[7:0]]++;
      end
    endfunction

    function void fill_sent(handle_t handle, longint now);
      last_fill_sent[handle] = now;
    endfunction

    // No fill of the handle has been sent since the reset or since the
    // latest INVALIDATE of it that has been acknowledged.
    function bit surely_absent(handle_t handle);
      longint since;
      since = reset_cycle;
      if (invalidate_done.exists(handle) && invalidate_done[handle] > since)
        since = invalidate_done[handle];
      if (!last_fill_sent.exists(handle))
        return 1'b1;
      return last_fill_sent[handle] < since;
    endfunction

    // A lookup that began after every change of the handle was acknowledged
    // saw it in the directory before since, and no way of its set has been
    // replaced.
    function bit surely_cached(handle_t handle, longint since);
      if (!cached_at.exists(handle) || cached_at[handle] >= since)
        return 1'b0;
      return fetched_in_set[handle[7:0]] <= 4;
    endfunction

    function bit change_pending(handle_t handle, longint since);
      if (invalidate_pending.exists(handle) && invalidate_pending[handle])
        return 1'b1;
      if (invalidate_acked.exists(handle) && invalidate_acked[handle] >= since)
        return 1'b1;
      return 1'b0;
    endfunction

    // Lookup outcomes

    local function void add_outcome(logic [3:0] status, address_t address, node_t home, int hops, int state);
      outcome_t outcome;
      outcome.status = status;
      outcome.address = address;
      outcome.home = home;
      outcome.hops = hops;
      outcome.last_state = state;
      outcomes.push_back(outcome);
    endfunction

    // List every answer that a lookup may get when its response leaves in
    // cycle now, taking any version of each handle on the chain that was
    // written by then and not yet removed by an acknowledged change.
    function void list_outcomes(handle_t handle, address_t offset, logic [3:0] mask, bit remote, longint begun,
                                longint now);
      walk_state_t start;
      states.delete();
      outcomes.delete();
      start.handle = handle;
      start.hops = 0;
      start.parent = -1;
      states.push_back(start);

      for (int index = 0; index < states.size() && index < 4096; index++) begin
        walk_state_t state;
        int          version_index;
        state = states[index];

        // remote lookups answer MISS at an absent handle
        if (remote) begin
          if (surely_absent(state.handle)) begin
            add_outcome(STATUS_MISS, '0, '0, state.hops, index);
            continue;
          end
          if (!surely_cached(state.handle, begun))
            add_outcome(STATUS_MISS, '0, '0, state.hops, index);
        end

        version_index = newest.exists(state.handle) ? newest[state.handle] : -1;
        if (version_index < 0 && !remote)
          add_outcome(STATUS_NO_OBJECT, '0, '0, state.hops, index);
        while (version_index >= 0) begin
          stub_version version;
          stub_t       stub;
          version = versions[version_index];
          version_index = version.older;
          if (version.written > now || version.removed <= now)
            continue;
          stub = version.stub;

          // take one step of the chain with this version
          if (!stub.valid) begin
            if (!remote)
              add_outcome(STATUS_NO_OBJECT, '0, '0, state.hops, index);
          end else if (stub.forward) begin
            if (state.hops >= hop_limit) begin
              add_outcome(STATUS_HOP_LIMIT, '0, '0, state.hops, index);
            end else begin
              walk_state_t next;
              next.handle = stub.successor;
              next.hops = state.hops + 1;
              next.parent = index;
              states.push_back(next);
            end
          end else if (remote) begin
            add_outcome(STATUS_OK, stub.base, stub.home, state.hops, index);
          end else if (offset >= stub.limit) begin
            add_outcome(STATUS_BOUNDS, '0, '0, state.hops, index);
          end else if ((mask & ~stub.rights) != 4'h0) begin
            add_outcome(STATUS_RIGHTS, '0, '0, state.hops, index);
          end else begin
            add_outcome(STATUS_OK, stub.base + offset, stub.home, state.hops, index);
          end
        end
      end
    endfunction

    function string describe_versions(handle_t handle);
      string text;
      int    index;
      text = "";
      index = newest.exists(handle) ? newest[handle] : -1;
      while (index >= 0) begin
        text = {text, $sformatf(" [written %0d removed %0d valid %0d forward %0d limit %h]", versions[index].written,
                                versions[index].removed, versions[index].stub.valid, versions[index].stub.forward,
                                versions[index].stub.limit)};
        index = versions[index].older;
      end
      return text;
    endfunction

    function string describe_outcomes();
      string text;
      text = "";
      foreach (outcomes[index]) begin
        if (index > 0)
          text = {text, " or "};
        text = {text, $sformatf("status %0d address %h home %h (%0d hops)", outcomes[index].status,
                                outcomes[index].address, outcomes[index].home, outcomes[index].hops)};
      end
      if (outcomes.size() == 0)
        text = "no possible answer";
      return text;
    endfunction

    // Check one answer. LSU answers carry base plus offset, remote answers
    // carry the base (offset 0). Returns 1 when the answer is allowed.
    function bit check_answer(handle_t handle, address_t offset, logic [3:0] mask, bit remote, longint begun,
                              longint now, logic [3:0] status, address_t address, node_t home);
      int match_count;
      int best_match;
      list_outcomes(handle, remote ? '0 : offset, remote ? 4'h0 : mask, remote, begun, now);
      expected_text = describe_outcomes();
      match_count = 0;
      best_match = -1;
      matched_hops_most = 0;
      foreach (outcomes[index]) begin
        if (outcomes[index].status == status && outcomes[index].address == address
            && outcomes[index].home == home) begin
          if (best_match < 0 || outcomes[index].hops < outcomes[best_match].hops)
            best_match = index;
          if (outcomes[index].hops > matched_hops_most)
            matched_hops_most = outcomes[index].hops;
          match_count++;
        end
      end
      if (best_match < 0)
        return 1'b0;
      matched_hops = outcomes[best_match].hops;

      // note the handles that this lookup found in the directory; a stub
      // that is not valid is never written
      if (match_count == 1 && outcomes.size() == 1 && status != STATUS_MISS && begun > reset_cycle) begin
        int state;
        state = outcomes[best_match].last_state;
        if (status == STATUS_NO_OBJECT)
          state = states[state].parent;
        while (state >= 0) begin
          if (!change_pending(states[state].handle, begun) && !cached_at.exists(states[state].handle))
            cached_at[states[state].handle] = now;
          state = states[state].parent;
        end
      end
      return 1'b1;
    endfunction

  endclass

endpackage
