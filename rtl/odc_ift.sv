// In-flight table

module odc_ift
  import odc_pkg::*;
#(
  parameter int IFT_ENTRIES = 32
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // LSU request taken into an entry
  input  logic                            lsu_alloc_valid,
  input  logic                            lsu_alloc_issued,
  input  logic [ENTRY_BITS-1:0]           lsu_alloc_entry,
  input  logic [REQUEST_BITS-1:0]         lsu_alloc_request,

  // lookup issued in this slot
  input  logic                            issue_valid,
  input  logic                            issue_new,
  input  logic                            issue_staged,
  input  logic                            issue_fill,
  input  logic [ENTRY_BITS-1:0]           issue_entry,
  input  logic [HANDLE_BITS-1:0]          issue_handle,
  input  logic [HOP_BITS-1:0]             issue_hops,
  input  logic [ID_BITS-1:0]              issue_id,
  input  logic [NODE_BITS-1:0]            issue_node,

  // invalidation or migration issued in this slot
  input  logic                            change_issue,
  input  logic [HANDLE_BITS-1:0]          change_handle,

  // decision in S
  input  logic                            s_change,
  input  logic [HANDLE_BITS-1:0]          s_handle,
  input  logic                            s_event,
  input  logic [ENTRY_BITS-1:0]           s_entry,
  input  logic                            s_miss,
  input  logic                            s_requeue,
  input  logic                            s_pass_miss,
  input  logic                            s_fill_holds,
  input  logic [WAYS-1:0]                 s_fill_ways,
  input  logic [WAYS-1:0]                 s_vacate_ways,

  // response committed in F
  input  logic                            f_free,
  input  logic [ENTRY_BITS-1:0]           f_entry,

  // chase unit
  input  logic                            fill_held,
  input  logic                            fill_request,
  input  logic                            fill_write,
  input  logic [ENTRY_BITS-1:0]           fill_entry,
  input  logic                            fill_generation,
  input  logic                            fill_valid,
  input  logic                            fetch_request,
  input  logic                            stale_clear,

  // new configuration values in force
  input  logic                            config_change,

  // response places
  input  logic                            rsp_place_free,
  input  logic                            ch1_place_free,

  // registered match of the last change
  output logic [IFT_ENTRIES-1:0]          match_q,

  // free entries
  output logic [ENTRY_BITS-1:0]           lsu_free_entry,
  output logic                            lsu_free_one,
  output logic                            lsu_free_two,
  output logic                            lsu_free_three,
  output logic [ENTRY_BITS-1:0]           remote_free_entry,
  output logic                            remote_free,

  // operation staged for the slot arbiter
  output logic                            stage_valid,
  output access_t                         stage_access,
  output logic                            stage_restart,
  output logic                            stage_blocked,

  // stub fetch read for the chase unit
  output logic                            fetch_valid,
  output logic [ENTRY_BITS-1:0]           fetch_entry,
  output logic                            fetch_generation,
  output logic [HANDLE_BITS-1:0]          fetch_handle,

  // what the held fill answers
  output logic                            fill_expected,
  output logic                            fill_stale,
  output logic                            fill_blocked,

  // lookups that a change restarted are walking their chains
  output logic                            change_hold
);

  localparam int LSU_ENTRIES = IFT_ENTRIES - 2;
  localparam int INDEX_BITS = $clog2(IFT_ENTRIES);
  localparam int REMOTE_ENTRIES = 2;

  localparam logic [1:0] STATE_ACTIVE = 2'd0;
  localparam logic [1:0] STATE_READY = 2'd1;
  localparam logic [1:0] STATE_FETCH = 2'd2;
  localparam logic [1:0] STATE_MERGE = 2'd3;

  // Entry state
  logic [IFT_ENTRIES-1:0]                   busy_q;
  logic [IFT_ENTRIES-1:0][1:0]              state_q;
  logic [IFT_ENTRIES-1:0]                   restart_q;
  logic [IFT_ENTRIES-1:0]                   sent_q;
  logic [IFT_ENTRIES-1:0]                   generation_q;
  logic [IFT_ENTRIES-1:0][1:0]              stale_q;
  logic [IFT_ENTRIES-1:0]                   fill_holds_q;
  logic [IFT_ENTRIES-1:0]                   pass_q;
  logic [IFT_ENTRIES-1:0]                   none_q;
  logic [IFT_ENTRIES-1:0]                   defer_q;
  logic [IFT_ENTRIES-1:0]                   restarted_q;
  logic [IFT_ENTRIES-1:0]                   closed_q;
  logic [IFT_ENTRIES-1:0]                   reread_q;
  logic [IFT_ENTRIES-1:0]                   match_handle_q;
  logic [IFT_ENTRIES-1:0][WAYS-1:0]         fill_ways_q;
  logic [IFT_ENTRIES-1:0][ENTRY_BITS-1:0]   wait_q;

  // Current handle and hop count, in the centre
  logic [IFT_ENTRIES-1:0][HANDLE_BITS-1:0]  handle_q;
  logic [IFT_ENTRIES-1:0][HOP_BITS-1:0]     hops_q;

  // Stored original requests, placed apart and read only through stage_access
  logic [LSU_ENTRIES-1:0][REQUEST_BITS-1:0] lsu_request_q;
  logic [REMOTE_ENTRIES-1:0][HANDLE_BITS-1:0] remote_handle_q;
  logic [REMOTE_ENTRIES-1:0][ID_BITS-1:0]     remote_id_q;
  logic [REMOTE_ENTRIES-1:0][NODE_BITS-1:0]   remote_node_q;

  // Pick the first requesting entry after the last one picked
  function automatic logic [ENTRY_BITS:0] pick_after(input logic [IFT_ENTRIES-1:0] request, input logic [ENTRY_BITS-1:0] last);
    logic                  found;
    logic [ENTRY_BITS-1:0] index;
    found = 1'b0;
    index = '0;
    for (int entry = 0; entry < IFT_ENTRIES; entry++) begin
      if (!found && request[entry] && ENTRY_BITS'(entry) > last) begin
        found = 1'b1;
        index = ENTRY_BITS'(entry);
      end
    end
    for (int entry = 0; entry < IFT_ENTRIES; entry++) begin
      if (!found && request[entry]) begin
        found = 1'b1;
        index = ENTRY_BITS'(entry);
      end
    end
    return {found, index};
  endfunction

  // Entry decode of this cycle's events
  logic [IFT_ENTRIES-1:0] lsu_alloc_here;
  logic [IFT_ENTRIES-1:0] issue_here;
  logic [IFT_ENTRIES-1:0] s_here;
  logic [IFT_ENTRIES-1:0] f_here;
  logic [IFT_ENTRIES-1:0] fetch_here;
  logic [IFT_ENTRIES-1:0] stale_clear_here;
  logic [IFT_ENTRIES-1:0] waiting;
  logic [IFT_ENTRIES-1:0] wake_fill;
  logic [IFT_ENTRIES-1:0] defer_fill;
  logic [IFT_ENTRIES-1:0] restart_now;
  logic [IFT_ENTRIES-1:0] defer_now;
  logic                   fetch_load;

  for (genvar entry = 0; entry < IFT_ENTRIES; entry++) begin : g_decode
    assign lsu_alloc_here[entry] = lsu_alloc_valid & (lsu_alloc_entry == ENTRY_BITS'(entry));
    assign issue_here[entry] = issue_valid & (issue_entry == ENTRY_BITS'(entry));
    assign s_here[entry] = s_event & (s_entry == ENTRY_BITS'(entry));
    assign f_here[entry] = f_free & (f_entry == ENTRY_BITS'(entry));
    assign fetch_here[entry] = fetch_load & (fetch_entry == ENTRY_BITS'(entry));
    assign stale_clear_here[entry] = stale_clear & (fill_entry == ENTRY_BITS'(entry));

    // Wake the entries merged onto a fetch when its fill takes its slot
    assign waiting[entry] = (state_q[entry] == STATE_FETCH) | (state_q[entry] == STATE_MERGE);
    assign wake_fill[entry] = (state_q[entry] == STATE_MERGE) & issue_fill & (wait_q[entry] == issue_entry);

    // A change that may act on an earlier handle of an access's chain
    // restarts the access. An access that waits on a fetch of its own
    // handle keeps the fetch and restarts at the fill instead, so that the
    // fill is written and the restarted walk finds it.
    assign defer_fill[entry] = (defer_q[entry] | defer_now[entry]) & issue_here[entry] & issue_fill;
    assign restart_now[entry] = match_q[entry] & busy_q[entry] & (~waiting[entry] | match_handle_q[entry]);
    assign defer_now[entry] = match_q[entry] & busy_q[entry] & waiting[entry] & ~match_handle_q[entry];
  end

  // Compare ports
  logic [IFT_ENTRIES-1:0] issue_equal;
  logic [IFT_ENTRIES-1:0] select_equal;
  logic [IFT_ENTRIES-1:0] hopped;
  logic [IFT_ENTRIES-1:0] match_handle;
  logic [IFT_ENTRIES-1:0] match_d;
  logic [IFT_ENTRIES-1:0] merge_candidate;
  logic [ENTRY_BITS:0]    merge_pick;
  logic                   merge_closed;

  for (genvar entry = 0; entry < IFT_ENTRIES; entry++) begin : g_compare
    assign issue_equal[entry] = handle_q[entry] == change_handle;
    assign select_equal[entry] = handle_q[entry] == s_handle;
    assign hopped[entry] = hops_q[entry] != '0;
    assign merge_candidate[entry] = busy_q[entry] & (state_q[entry] == STATE_FETCH) & ~match_q[entry] & select_equal[entry];
  end

  // A change marks its handle's accesses and every access that has hopped,
  // once at issue and again in S for those that issued or hopped between.
  assign match_handle = ({IFT_ENTRIES{change_issue}} & issue_equal) | ({IFT_ENTRIES{s_change}} & select_equal) | defer_fill;
  assign match_d = busy_q & ~f_here & (match_handle | ({IFT_ENTRIES{change_issue | s_change}} & hopped));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_q <= '0;
      match_handle_q <= '0;
    end else begin
      match_q <= match_d;
      match_handle_q <= match_handle;
    end
  end

  // Hold changes while accesses that a change restarted walk their chains,
  // or wait to replay with their response place free. One that waits for a
  // place holds nothing, so that the LSU's response rate does not set
  // channel 0's.
  logic [IFT_ENTRIES-1:0] place_free;
  logic [IFT_ENTRIES-1:0] walking;

  for (genvar entry = 0; entry < IFT_ENTRIES; entry++) begin : g_walk
    assign place_free[entry] = (entry >= LSU_ENTRIES) ? ch1_place_free : rsp_place_free;
    assign walking[entry] = (state_q[entry] == STATE_ACTIVE) | ((state_q[entry] == STATE_READY) & place_free[entry]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      change_hold <= 1'b0;
    end else begin
      change_hold <= (restarted_q & busy_q & walking) != '0;
    end
  end

  assign merge_pick = pick_after(merge_candidate, '0);

  // A fetch that has left before a configuration word is closed: a miss
  // that merges onto it keeps it, but reads the directory again at the fill
  assign merge_closed = (merge_candidate & closed_q) != '0;

  // Entry state
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < IFT_ENTRIES; entry++) begin
      if (!reset_n) begin
        busy_q[entry] <= 1'b0;
        state_q[entry] <= STATE_ACTIVE;
        restart_q[entry] <= 1'b0;
        sent_q[entry] <= 1'b0;
        generation_q[entry] <= 1'b0;
        stale_q[entry] <= '0;
        pass_q[entry] <= 1'b0;
        none_q[entry] <= 1'b0;
        defer_q[entry] <= 1'b0;
        restarted_q[entry] <= 1'b0;
        reread_q[entry] <= 1'b0;
      end else begin
        if (stale_clear_here[entry]) begin
          stale_q[entry][fill_generation] <= 1'b0;
        end
        if (restart_now[entry]) begin
          state_q[entry] <= STATE_READY;
          restart_q[entry] <= 1'b1;
          restarted_q[entry] <= 1'b1;
          pass_q[entry] <= 1'b0;
          none_q[entry] <= 1'b0;
          defer_q[entry] <= 1'b0;
          if (state_q[entry] == STATE_FETCH && sent_q[entry]) begin
            stale_q[entry][generation_q[entry]] <= 1'b1;
            generation_q[entry] <= ~generation_q[entry];
          end
        end else begin
          if (defer_now[entry]) begin
            defer_q[entry] <= 1'b1;
          end
          if (lsu_alloc_here[entry]) begin
            busy_q[entry] <= 1'b1;
            state_q[entry] <= lsu_alloc_issued ? STATE_ACTIVE : STATE_READY;
            restart_q[entry] <= 1'b0;
            restarted_q[entry] <= 1'b0;
            defer_q[entry] <= 1'b0;
          end
          if (issue_here[entry] && (issue_new || issue_staged)) begin
            busy_q[entry] <= 1'b1;
            state_q[entry] <= STATE_ACTIVE;
            restart_q[entry] <= 1'b0;
          end
          if (issue_here[entry] && issue_new) begin
            restarted_q[entry] <= 1'b0;
            defer_q[entry] <= 1'b0;
          end

          // A hop leaves the fill's way behind
          if (lsu_alloc_here[entry] || (issue_here[entry] && !issue_staged)) begin
            pass_q[entry] <= 1'b0;
            none_q[entry] <= 1'b0;
          end
          if (s_here[entry] && s_miss) begin
            pass_q[entry] <= 1'b0;
            none_q[entry] <= 1'b0;
            reread_q[entry] <= merge_closed;
            if (merge_pick[ENTRY_BITS]) begin
              state_q[entry] <= STATE_MERGE;
            end else begin
              state_q[entry] <= STATE_FETCH;
              sent_q[entry] <= 1'b0;
            end
          end
          if (s_here[entry] && s_requeue) begin
            state_q[entry] <= STATE_READY;
          end
          if (s_here[entry] && s_pass_miss) begin
            pass_q[entry] <= 1'b0;
          end
          if (f_here[entry]) begin
            busy_q[entry] <= 1'b0;
            restarted_q[entry] <= 1'b0;
            pass_q[entry] <= 1'b0;
            none_q[entry] <= 1'b0;
            defer_q[entry] <= 1'b0;
          end

          // A merged entry reads the way that its fill took, or answers
          // NO_OBJECT after a fill that was not valid. One that a change
          // marked while it waited restarts from its request.
          if (wake_fill[entry]) begin
            state_q[entry] <= STATE_READY;
            if (defer_q[entry] || defer_now[entry]) begin
              restart_q[entry] <= 1'b1;
              restarted_q[entry] <= 1'b1;
              defer_q[entry] <= 1'b0;
            end else begin
              pass_q[entry] <= fill_valid & ~reread_q[entry];
              none_q[entry] <= ~fill_valid & ~reread_q[entry];
            end
          end
          if (fetch_here[entry]) begin
            sent_q[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Close each fetch that has left when new configuration values arrive
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < IFT_ENTRIES; entry++) begin
      if (!reset_n || lsu_alloc_here[entry] || s_here[entry]) begin
        closed_q[entry] <= 1'b0;
      end else if (config_change && busy_q[entry] && state_q[entry] == STATE_FETCH && sent_q[entry]) begin
        closed_q[entry] <= 1'b1;
      end
    end
  end

  // Tag writes that change which ways of a set are vacant
  logic                  vacate_write;
  logic                  way_write;
  logic [SET_BITS-1:0]   way_write_set;
  logic [WAYS-1:0]       fill_way_one_hot;
  logic [WAYS-1:0]       way_write_ways;

  assign vacate_write = s_vacate_ways != '0;
  assign way_write = vacate_write | fill_write;
  assign fill_way_one_hot = WAYS'(1) << stage_access.fill_way;
  assign way_write_set = vacate_write ? s_handle[SET_BITS-1:0] : stage_access.handle[SET_BITS-1:0];
  assign way_write_ways = vacate_write ? s_vacate_ways : fill_way_one_hot;

  // Merge target and fill ways of a miss. The vacant ways follow every
  // later tag write to the set, so that two fills into one set never take
  // the same way. A miss that found its handle keeps that way.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < IFT_ENTRIES; entry++) begin
      if (s_here[entry] && s_miss) begin
        wait_q[entry] <= merge_pick[ENTRY_BITS-1:0];
        fill_holds_q[entry] <= s_fill_holds;
        fill_ways_q[entry] <= s_fill_ways;
      end else if (wake_fill[entry]) begin
        fill_holds_q[entry] <= 1'b1;
        fill_ways_q[entry] <= fill_way_one_hot;
      end else if (way_write && !fill_holds_q[entry] && handle_q[entry][SET_BITS-1:0] == way_write_set) begin
        if (vacate_write) begin
          fill_ways_q[entry] <= fill_ways_q[entry] | way_write_ways;
        end else begin
          fill_ways_q[entry] <= fill_ways_q[entry] & ~way_write_ways;
        end
      end
    end
  end

  // Form each entry's fill way beside the entry, so that the read port
  // only selects it
  logic [1:0]                  replace_q;
  logic [IFT_ENTRIES-1:0][1:0] fill_way;
  logic [IFT_ENTRIES-1:0]      fill_replace;

  always_comb begin
    for (int entry = 0; entry < IFT_ENTRIES; entry++) begin
      fill_replace[entry] = fill_ways_q[entry] == '0;
      fill_way[entry] = replace_q;
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (fill_ways_q[entry][way]) begin
          fill_way[entry] = 2'(way);
        end
      end
    end
  end

  // Current handle and hop count
  for (genvar entry = 0; entry < IFT_ENTRIES; entry++) begin : g_handle
    logic                   handle_clock;
    logic [HANDLE_BITS-1:0] entry_handle_q;
    logic [HOP_BITS-1:0]    entry_hops_q;

    odc_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (issue_here[entry] | lsu_alloc_here[entry]),
      .SE   (scan_en),
      .GCLK (handle_clock)
    );

    always_ff @(posedge handle_clock) begin
      if (lsu_alloc_here[entry]) begin
        entry_handle_q <= lsu_alloc_request[HANDLE_BITS-1:0];
        entry_hops_q <= '0;
      end else begin
        entry_handle_q <= issue_handle;
        entry_hops_q <= issue_hops;
      end
    end

    assign handle_q[entry] = entry_handle_q;
    assign hops_q[entry] = entry_hops_q;
  end

  // Original requests of LSU entries
  for (genvar entry = 0; entry < LSU_ENTRIES; entry++) begin : g_lsu_request
    logic request_clock;

    odc_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (lsu_alloc_here[entry]),
      .SE   (scan_en),
      .GCLK (request_clock)
    );

    logic [REQUEST_BITS-1:0] entry_request_q;

    always_ff @(posedge request_clock) begin
      entry_request_q <= lsu_alloc_request;
    end

    assign lsu_request_q[entry] = entry_request_q;
  end

  // Original requests of the channel 0 entries
  for (genvar entry = 0; entry < REMOTE_ENTRIES; entry++) begin : g_remote_request
    logic request_clock;

    odc_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (issue_here[LSU_ENTRIES+entry] & issue_new),
      .SE   (scan_en),
      .GCLK (request_clock)
    );

    logic [HANDLE_BITS-1:0] entry_handle_q;
    logic [ID_BITS-1:0]     entry_id_q;
    logic [NODE_BITS-1:0]   entry_node_q;

    always_ff @(posedge request_clock) begin
      entry_handle_q <= issue_handle;
      entry_id_q <= issue_id;
      entry_node_q <= issue_node;
    end

    assign remote_handle_q[entry] = entry_handle_q;
    assign remote_id_q[entry] = entry_id_q;
    assign remote_node_q[entry] = entry_node_q;
  end

  // Free entries, counted up to three
  logic [LSU_ENTRIES-1:0]    lsu_free;
  logic [REMOTE_ENTRIES-1:0] remote_open;

  always_comb begin
    lsu_free_entry = '0;
    lsu_free_one = 1'b0;
    lsu_free_two = 1'b0;
    lsu_free_three = 1'b0;
    for (int entry = LSU_ENTRIES - 1; entry >= 0; entry--) begin
      lsu_free[entry] = ~busy_q[entry] & (stale_q[entry] == '0);
      if (lsu_free[entry]) begin
        lsu_free_entry = ENTRY_BITS'(entry);
      end
      lsu_free_three = lsu_free_three | (lsu_free[entry] & lsu_free_two);
      lsu_free_two = lsu_free_two | (lsu_free[entry] & lsu_free_one);
      lsu_free_one = lsu_free_one | lsu_free[entry];
    end
  end

  for (genvar entry = 0; entry < REMOTE_ENTRIES; entry++) begin : g_remote_open
    assign remote_open[entry] = ~busy_q[LSU_ENTRIES+entry] & (stale_q[LSU_ENTRIES+entry] == '0);
  end

  assign remote_free = remote_open != '0;
  assign remote_free_entry = remote_open[0] ? ENTRY_BITS'(LSU_ENTRIES) : ENTRY_BITS'(LSU_ENTRIES + 1);

  // Fetches waiting for channel 0
  logic [IFT_ENTRIES-1:0] fetch_candidate;
  logic [ENTRY_BITS:0]    fetch_pick;
  logic [ENTRY_BITS-1:0]  fetch_last_q;

  for (genvar entry = 0; entry < IFT_ENTRIES; entry++) begin : g_fetch
    assign fetch_candidate[entry] = busy_q[entry] & (state_q[entry] == STATE_FETCH) & ~sent_q[entry] & ~stale_q[entry][generation_q[entry]] & ~match_q[entry];
  end

  assign fetch_pick = pick_after(fetch_candidate, fetch_last_q);

  // Replays waiting for the slot
  logic [IFT_ENTRIES-1:0] replay_candidate;
  logic [ENTRY_BITS:0]    replay_pick;
  logic [ENTRY_BITS-1:0]  replay_last_q;

  for (genvar entry = 0; entry < IFT_ENTRIES; entry++) begin : g_replay
    logic staged;

    assign staged = stage_valid & (stage_access.entry == ENTRY_BITS'(entry));
    assign replay_candidate[entry] = busy_q[entry] & (state_q[entry] == STATE_READY) & ~match_q[entry] & ~staged & place_free[entry];
  end

  assign replay_pick = pick_after(replay_candidate, replay_last_q);

  // Share one read port: fill, then fetch, then replay
  logic                  read_fill;
  logic                  read_fetch;
  logic                  read_replay;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  read_remote;
  logic                  read_remote_slot;
  request_t              read_request;
  access_t               read_access;

  assign read_fill = fill_request;
  assign read_fetch = ~read_fill & fetch_request & fetch_pick[ENTRY_BITS];
  assign read_replay = ~read_fill & ~read_fetch & replay_pick[ENTRY_BITS];
  assign fetch_load = read_fetch;

  always_comb begin
    if (read_fill) begin
      read_entry = fill_entry;
    end else if (read_fetch) begin
      read_entry = fetch_pick[ENTRY_BITS-1:0];
    end else begin
      read_entry = replay_pick[ENTRY_BITS-1:0];
    end
  end

  assign read_remote = read_entry >= ENTRY_BITS'(LSU_ENTRIES);

  // Read the entry's fields by decoding, so that no read passes the table's end
  logic [REQUEST_BITS-1:0] read_stored;
  logic                    read_restart;
  logic [HANDLE_BITS-1:0]  read_handle;
  logic [HOP_BITS-1:0]     read_hops;
  logic [1:0]              read_fill_way;
  logic                    read_replace;
  logic                    read_generation;
  logic                    read_pass;
  logic                    read_none;

  always_comb begin
    read_stored = '0;
    read_restart = 1'b0;
    read_handle = '0;
    read_hops = '0;
    read_fill_way = '0;
    read_replace = 1'b0;
    read_generation = 1'b0;
    read_pass = 1'b0;
    read_none = 1'b0;
    for (int entry = 0; entry < LSU_ENTRIES; entry++) begin
      if (read_entry == ENTRY_BITS'(entry)) begin
        read_stored = lsu_request_q[entry];
      end
    end
    for (int entry = 0; entry < IFT_ENTRIES; entry++) begin
      if (read_entry == ENTRY_BITS'(entry)) begin
        read_restart = restart_q[entry];
        read_handle = handle_q[entry];
        read_hops = hops_q[entry];
        read_fill_way = fill_way[entry];
        read_replace = fill_replace[entry];
        read_generation = generation_q[entry];
        read_pass = pass_q[entry];
        read_none = none_q[entry];
      end
    end
  end

  assign read_remote_slot = read_entry != ENTRY_BITS'(LSU_ENTRIES);

  always_comb begin
    read_request = '0;
    if (read_remote) begin
      read_request.handle = remote_handle_q[read_remote_slot];
      read_request.id = remote_id_q[read_remote_slot];
      read_request.node = remote_node_q[read_remote_slot];
    end else begin
      read_request.handle = read_stored[55:0];
      read_request.offset = read_stored[103:56];
      read_request.id = read_stored[111:104];
      read_request.mask = read_stored[115:112];
    end
  end

  always_comb begin
    read_access = '0;
    read_access.kind = read_remote ? KIND_REMOTE : KIND_LOOKUP;
    read_access.entry = read_entry;
    read_access.handle = read_restart ? read_request.handle : read_handle;
    read_access.hops = read_restart ? '0 : read_hops;
    read_access.offset = read_request.offset;
    read_access.mask = read_request.mask;
    read_access.id = read_request.id;
    read_access.node = read_request.node;
    read_access.fill = read_fill;
    read_access.pass = read_replay & read_pass;
    read_access.none = read_replay & read_none;
    read_access.fill_way = read_fill_way;
  end

  assign fetch_valid = read_fetch;
  assign fetch_entry = fetch_pick[ENTRY_BITS-1:0];
  assign fetch_generation = read_generation;
  assign fetch_handle = read_handle;

  // Stage register, loaded in every cycle in which the read port serves it
  logic stage_clock;

  odc_clock_gate u_stage_gate (
    .CLK  (clk),
    .ENA  (read_fill | read_replay),
    .SE   (scan_en),
    .GCLK (stage_clock)
  );

  logic stage_replace_q;

  always_ff @(posedge stage_clock) begin
    stage_access <= read_access;
    stage_restart <= read_restart & read_replay;
    stage_replace_q <= read_replace & read_fill;
  end

  // Advance the replacement counter when a fill replaces a valid entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replace_q <= '0;
    end else if (fill_write && stage_replace_q) begin
      replace_q <= replace_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      fetch_last_q <= '0;
      replay_last_q <= '0;
    end else begin
      stage_valid <= read_fill | read_replay;
      if (read_fetch) begin
        fetch_last_q <= fetch_pick[ENTRY_BITS-1:0];
      end
      if (read_replay) begin
        replay_last_q <= replay_pick[ENTRY_BITS-1:0];
      end
    end
  end

  // A change marks a waiting fill's entry for an earlier handle of its
  // chain only. The fill is written, and the entry restarts at it.
  always_comb begin
    stage_blocked = 1'b0;
    for (int entry = 0; entry < IFT_ENTRIES; entry++) begin
      if (stage_access.entry == ENTRY_BITS'(entry)) begin
        stage_blocked = match_q[entry] & (~stage_access.fill | match_handle_q[entry]);
      end
    end
  end

  // Judge the fill held by the chase unit
  logic                  fill_in_range;
  logic [INDEX_BITS-1:0] fill_index;

  assign fill_index = fill_entry[INDEX_BITS-1:0];

  assign fill_in_range = fill_entry < ENTRY_BITS'(IFT_ENTRIES);
  // Select the entry's flags by decoding, so that no read passes the table's end
  logic fill_busy;
  logic fill_waiting;
  logic fill_sent;
  logic fill_same_generation;
  logic fill_stale_generation;
  logic fill_match;
  logic fill_marked;

  always_comb begin
    fill_busy = 1'b0;
    fill_waiting = 1'b0;
    fill_sent = 1'b0;
    fill_same_generation = 1'b0;
    fill_stale_generation = 1'b0;
    fill_match = 1'b0;
    fill_marked = 1'b0;
    for (int entry = 0; entry < IFT_ENTRIES; entry++) begin
      if (fill_index == INDEX_BITS'(entry)) begin
        fill_busy = busy_q[entry];
        fill_waiting = state_q[entry] == STATE_FETCH;
        fill_sent = sent_q[entry];
        fill_same_generation = generation_q[entry] == fill_generation;
        fill_stale_generation = stale_q[entry][fill_generation];
        fill_match = match_q[entry] & match_handle_q[entry];
        fill_marked = match_q[entry];
      end
    end
  end

  assign fill_expected = fill_held & fill_in_range & fill_busy & fill_waiting & fill_sent & fill_same_generation & ~fill_match;
  assign fill_stale = fill_held & fill_in_range & fill_stale_generation;
  assign fill_blocked = fill_held & fill_in_range & fill_marked;

endmodule
