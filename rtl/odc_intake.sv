// Request intake and slot arbiter

module odc_intake
  import odc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // load-store unit requests
  input  logic                         lsu_req_valid,
  output logic                         lsu_req_ready,
  input  logic [REQUEST_BITS-1:0]      lsu_req_data,

  // network receive
  input  logic                         net_rx_valid,
  input  logic                         net_rx_vc,
  input  logic [FLIT_BITS-1:0]         net_rx_flit,

  // clk-side configuration
  input  logic                         config_valid,

  // free in-flight entries
  input  logic [ENTRY_BITS-1:0]        lsu_free_entry,
  input  logic                         lsu_free_one,
  input  logic                         lsu_free_two,
  input  logic                         lsu_free_three,
  input  logic [ENTRY_BITS-1:0]        remote_free_entry,
  input  logic                         remote_free,

  // operation staged from the in-flight table
  input  logic                         stage_valid,
  input  access_t                      stage_access,
  input  logic                         stage_restart,
  input  logic                         stage_blocked,

  // second access of the operation in S
  input  logic                         s_take,
  input  logic                         s_write,
  input  logic [SET_BITS-1:0]          s_address,
  input  logic [WAYS-1:0]              s_tag_write,
  input  logic [WAYS-1:0]              s_location_write,
  input  logic [WORD_BITS-1:0]         s_tag_data,
  input  logic [WORD_BITS-1:0]         s_location_data,
  input  access_t                      hop_access,

  // response places
  input  logic                         rsp_place_free,
  input  logic                         ch1_place_free,

  // lookups restarted by a change are walking
  input  logic                         change_hold,

  // fill held by the chase unit
  input  logic [WORD_BITS-1:0]         fill_tag,
  input  logic [WORD_BITS-1:0]         fill_location,
  input  logic [WORD_BITS-1:0]         fill_bounds,

  // channel 1 receive buffer, emptied by the chase unit
  output logic [2:0]                   ch1_count,
  output logic [FLIT_BITS-1:0]         ch1_first,
  output logic [FLIT_BITS-1:0]         ch1_second,
  input  logic                         ch1_pop_one,
  input  logic                         ch1_pop_two,
  output logic                         ch0_pop,

  // directory slot
  output logic                         dir_chip_enable,
  output logic [SET_BITS-1:0]          dir_address,
  output logic [WAYS-1:0]              dir_tag_write,
  output logic [WAYS-1:0]              dir_location_write,
  output logic [WAYS-1:0]              dir_bounds_write,
  output logic [WORD_BITS-1:0]         dir_tag_data,
  output logic [WORD_BITS-1:0]         dir_location_data,
  output logic [WORD_BITS-1:0]         dir_bounds_data,
  output logic                         dir_epoch_select,

  // operation entering R
  output logic                         r_valid,
  output access_t                      r_access,

  // in-flight table updates
  output logic                         lsu_alloc_valid,
  output logic                         lsu_alloc_issued,
  output logic [ENTRY_BITS-1:0]        lsu_alloc_entry,
  output logic [REQUEST_BITS-1:0]      lsu_alloc_request,
  output logic                         issue_valid,
  output logic                         issue_new,
  output logic                         issue_staged,
  output logic                         issue_fill,
  output logic [ENTRY_BITS-1:0]        issue_entry,
  output logic [HANDLE_BITS-1:0]       issue_handle,
  output logic [HOP_BITS-1:0]          issue_hops,
  output logic [ID_BITS-1:0]           issue_id,
  output logic [NODE_BITS-1:0]         issue_node,
  output logic                         change_issue,
  output logic [HANDLE_BITS-1:0]       change_handle,

  // place reservations
  output logic                         rsp_reserve,
  output logic                         ch1_reserve,

  // directory writes, for the stale-read check in S and the fill ways
  output logic                         fill_write,
  output logic                         fill_write_now,
  output logic [SET_BITS-1:0]          fill_write_set,
  output logic                         last_write_valid,
  output logic [SET_BITS-1:0]          last_write_set,

  // successor of the migration in flight
  output logic [HANDLE_BITS-1:0]       migrate_successor,

  output logic                         sweep_done,

  // counter events
  output logic                         count_lookup,
  output logic                         count_remote,
  output logic                         count_replay
);

  localparam int BUFFER_DEPTH = 4;

  // LSU port registers
  logic                    request_seen_q;
  logic                    ready_last_q;
  logic [REQUEST_BITS-1:0] request_q;
  logic                    ready_q;
  logic                    port_valid;
  logic                    entry_room;

  always_ff @(posedge clk) begin
    request_q <= lsu_req_data;
    if (!reset_n) begin
      request_seen_q <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      request_seen_q <= lsu_req_valid;
      ready_last_q <= ready_q;
    end
  end

  // A request taken in the last cycle gets its entry in this one
  assign port_valid = request_seen_q & ready_last_q;

  // Keep room for the request being allocated and for one taken now
  always_comb begin
    if (port_valid && ready_q) begin
      entry_room = lsu_free_three;
    end else if (port_valid || ready_q) begin
      entry_room = lsu_free_two;
    end else begin
      entry_room = lsu_free_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= sweep_done & config_valid & entry_room & rsp_place_free;
    end
  end

  assign lsu_req_ready = ready_q;

  // Network port registers and receive buffers
  logic                 flit_seen_q;
  logic                 flit_vc_q;
  logic [FLIT_BITS-1:0] flit_q;

  always_ff @(posedge clk) begin
    flit_q <= net_rx_flit;
    flit_vc_q <= net_rx_vc;
    if (!reset_n) begin
      flit_seen_q <= 1'b0;
    end else begin
      flit_seen_q <= net_rx_valid;
    end
  end

  logic [1:0]                          buffer_push;
  logic [1:0][1:0]                     buffer_head_q;
  logic [1:0][2:0]                     buffer_count_q;
  logic [1:0][1:0]                     buffer_pop_count;
  logic [1:0][BUFFER_DEPTH-1:0][FLIT_BITS-1:0] buffer_q;
  logic [FLIT_BITS-1:0]                ch0_head;

  assign buffer_push[0] = flit_seen_q & ~flit_vc_q;
  assign buffer_push[1] = flit_seen_q & flit_vc_q;
  assign buffer_pop_count[0] = {1'b0, ch0_pop};
  assign buffer_pop_count[1] = {ch1_pop_two, ch1_pop_one};

  for (genvar vc = 0; vc < 2; vc++) begin : g_buffer
    logic [1:0] tail;

    assign tail = buffer_head_q[vc] + buffer_count_q[vc][1:0];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        buffer_head_q[vc] <= '0;
        buffer_count_q[vc] <= '0;
      end else begin
        buffer_head_q[vc] <= buffer_head_q[vc] + buffer_pop_count[vc];
        buffer_count_q[vc] <= buffer_count_q[vc] + {2'b00, buffer_push[vc]} - {1'b0, buffer_pop_count[vc]};
      end
    end

    for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
      logic                 slot_clock;
      logic [FLIT_BITS-1:0] slot_q;

      odc_clock_gate u_gate (
        .CLK  (clk),
        .ENA  (buffer_push[vc] && tail == 2'(slot)),
        .SE   (scan_en),
        .GCLK (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_q <= flit_q;
      end

      assign buffer_q[vc][slot] = slot_q;
    end
  end

  assign ch0_head = buffer_q[0][buffer_head_q[0]];
  assign ch1_count = buffer_count_q[1];
  assign ch1_first = buffer_q[1][buffer_head_q[1]];
  assign ch1_second = buffer_q[1][buffer_head_q[1] + 2'd1];

  // Slot grants
  logic change_last_q;
  logic change_write_last_q;
  logic turn_ch0_q;
  logic slot_open;
  logic fill_waiting;
  logic fill_ready;
  logic replay_ready;
  logic replay_remote;
  logic replay_lsu;
  logic ch0_ready;
  logic lsu_ready;
  logic lsu_side;
  logic turns_open;
  logic take_ch0;
  logic take_lsu_side;
  logic grant_fill;
  logic grant_replay;
  logic grant_ch0;
  logic grant_lsu;
  logic fill_writes;

  // Channel 0 message register, so that the slot arbiter sees a decoded
  // message and not the buffer's read multiplexer
  logic [3:0]             ch0_type;
  logic                   ch0_known;
  logic                   ch0_load;
  logic                   ch0_clock;
  logic                   ch0_held_q;
  logic                   ch0_lookup_q;
  logic                   ch0_migrate_q;
  logic [HANDLE_BITS-1:0] ch0_handle_q;
  logic [HANDLE_BITS-1:0] ch0_successor_q;
  logic [NODE_BITS-1:0]   ch0_node_q;
  logic [ID_BITS-1:0]     ch0_id_q;
  logic                   ch0_lookup;
  logic                   ch0_change;

  assign ch0_type = ch0_head[3:0];
  assign ch0_known = (ch0_type == MESSAGE_REMOTE_LOOKUP) | (ch0_type == MESSAGE_INVALIDATE) | (ch0_type == MESSAGE_MIGRATE);
  assign ch0_load = (buffer_count_q[0] != '0) & ch0_known & (~ch0_held_q | grant_ch0);

  // Drop a message of unknown type at once
  assign ch0_pop = ch0_load | ((buffer_count_q[0] != '0) & ~ch0_known);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ch0_held_q <= 1'b0;
    end else if (ch0_load) begin
      ch0_held_q <= 1'b1;
    end else if (grant_ch0) begin
      ch0_held_q <= 1'b0;
    end
  end

  odc_clock_gate u_ch0_gate (
    .CLK  (clk),
    .ENA  (ch0_load),
    .SE   (scan_en),
    .GCLK (ch0_clock)
  );

  always_ff @(posedge ch0_clock) begin
    ch0_lookup_q <= ch0_type == MESSAGE_REMOTE_LOOKUP;
    ch0_migrate_q <= ch0_type == MESSAGE_MIGRATE;
    ch0_handle_q <= (ch0_type == MESSAGE_REMOTE_LOOKUP) ? ch0_head[79:24] : ch0_head[71:16];
    ch0_successor_q <= ch0_head[127:72];
    ch0_node_q <= ch0_head[15:4];
    ch0_id_q <= ch0_head[23:16];
  end

  assign ch0_lookup = ch0_held_q & ch0_lookup_q;
  assign ch0_change = ch0_held_q & ~ch0_lookup_q;

  // Directory sweep after reset
  logic [SET_BITS-1:0] sweep_set_q;
  logic                sweeping_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_set_q <= '0;
      sweeping_q <= 1'b1;
    end else if (sweeping_q) begin
      sweep_set_q <= sweep_set_q + 1'b1;
      sweeping_q <= sweep_set_q != SET_BITS'(SETS - 1);
    end
  end

  assign sweep_done = ~sweeping_q;

  // Slot arbiter

  assign slot_open = sweep_done & ~s_take;

  // A change blocks fills and changes in the next slot, so that nothing
  // writes between its read and its own write two slots later. Its write
  // blocks fills in the next slot too, because the fill way staged in the
  // same cycle does not yet know of the way that an invalidation freed.
  assign fill_waiting = stage_valid & stage_access.fill & ~stage_blocked;
  assign fill_ready = fill_waiting & ~change_last_q & ~change_write_last_q;
  assign replay_ready = stage_valid & ~stage_access.fill & ~stage_blocked & ((stage_access.kind == KIND_REMOTE) ? ch1_place_free : rsp_place_free);

  // Take no change while a fill waits, since the slots that a change blocks
  // would otherwise leave a stream of changes no slot open to the fill. Take
  // none either while lookups that a change restarted walk their chains, so
  // that each of them answers before the next change can restart it.
  assign ch0_ready = config_valid & ((ch0_lookup & remote_free & ch1_place_free) | (ch0_change & ch1_place_free & ~change_last_q & ~fill_waiting & ~change_hold));
  assign lsu_ready = port_valid & rsp_place_free;

  // A staged replay of an LSU lookup waits in the LSU's turn, ahead of a new
  // LSU request. Ranked above channel 0, it would let a streaming LSU keep
  // channel 0 out, since each request that loses a slot becomes a replay.
  assign replay_remote = replay_ready & (stage_access.kind == KIND_REMOTE);
  assign replay_lsu = replay_ready & (stage_access.kind != KIND_REMOTE);
  assign lsu_side = replay_lsu | lsu_ready;

  assign grant_fill = slot_open & fill_ready;
  assign turns_open = slot_open & ~fill_ready & ~replay_remote;
  assign take_ch0 = turns_open & ch0_ready & (turn_ch0_q | ~lsu_side);
  assign take_lsu_side = turns_open & lsu_side & (~turn_ch0_q | ~ch0_ready);
  assign grant_replay = (slot_open & ~fill_ready & replay_remote) | (take_lsu_side & replay_lsu);
  assign grant_ch0 = take_ch0;
  assign grant_lsu = take_lsu_side & ~replay_lsu;

  // A fill that is not valid writes nothing
  assign fill_writes = grant_fill & fill_tag[TAG_VALID];

  // Take channel 0 and the LSU in turn
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn_ch0_q <= 1'b0;
      change_last_q <= 1'b0;
      change_write_last_q <= 1'b0;
    end else begin
      if (take_ch0) begin
        turn_ch0_q <= 1'b0;
      end else if (take_lsu_side) begin
        turn_ch0_q <= 1'b1;
      end
      change_last_q <= grant_ch0 & ch0_change;
      change_write_last_q <= s_take & s_write;
    end
  end


  // Operation issued in this slot

  access_t lsu_access;
  access_t ch0_access;
  access_t staged_access;
  access_t issue_access;

  always_comb begin
    lsu_access = '0;
    lsu_access.kind = KIND_LOOKUP;
    lsu_access.entry = lsu_free_entry;
    lsu_access.handle = request_q[55:0];
    lsu_access.offset = request_q[103:56];
    lsu_access.id = request_q[111:104];
    lsu_access.mask = request_q[115:112];
    lsu_access.has_place = 1'b1;
  end

  always_comb begin
    ch0_access = '0;
    ch0_access.kind = ch0_lookup_q ? KIND_REMOTE : (ch0_migrate_q ? KIND_MIGRATE : KIND_INVALIDATE);
    ch0_access.entry = ch0_lookup_q ? remote_free_entry : '0;
    ch0_access.handle = ch0_handle_q;
    ch0_access.id = ch0_lookup_q ? ch0_id_q : '0;
    ch0_access.node = ch0_node_q;
    ch0_access.has_place = 1'b1;
  end

  // A fill pass takes a response place only if one is free
  always_comb begin
    staged_access = stage_access;
    staged_access.has_place = stage_access.fill ? rsp_place_free : 1'b1;
  end

  always_comb begin
    if (s_take) begin
      issue_access = hop_access;
    end else if (grant_fill || grant_replay) begin
      issue_access = staged_access;
    end else if (grant_ch0) begin
      issue_access = ch0_access;
    end else begin
      issue_access = lsu_access;
    end
  end

  // Register the operation for R
  always_ff @(posedge clk) begin
    r_access <= issue_access;
    if (!reset_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= (s_take & ~s_write) | grant_fill | grant_replay | grant_ch0 | grant_lsu;
    end
  end

  // Hold a migration's successor until its write in S
  always_ff @(posedge clk) begin
    if (grant_ch0 && ch0_migrate_q) begin
      migrate_successor <= ch0_successor_q;
    end
  end

  // Directory slot

  always_comb begin
    dir_chip_enable = sweeping_q | s_take | grant_fill | grant_replay | grant_ch0 | grant_lsu;
    dir_address = issue_access.handle[SET_BITS-1:0];
    dir_tag_write = '0;
    dir_location_write = '0;
    dir_bounds_write = '0;
    dir_tag_data = fill_tag;
    dir_location_data = fill_location;
    dir_bounds_data = fill_bounds;
    dir_epoch_select = 1'b0;
    if (sweeping_q) begin
      dir_address = sweep_set_q;
      dir_tag_write = '1;
      dir_location_write = '1;
      dir_bounds_write = '1;
      dir_tag_data = '0;
      dir_location_data = '0;
      dir_bounds_data = '0;
    end else if (s_take) begin
      dir_address = s_address;
      dir_tag_write = s_tag_write;
      dir_location_write = s_location_write;
      dir_tag_data = s_tag_data;
      dir_location_data = s_location_data;
      dir_epoch_select = s_location_write != '0;
    end else if (fill_writes) begin
      dir_tag_write = WAYS'(1) << stage_access.fill_way;
      dir_location_write = WAYS'(1) << stage_access.fill_way;
      dir_bounds_write = WAYS'(1) << stage_access.fill_way;
    end
  end

  // Track writes for the stale-read check. A fill that writes nothing still
  // ends its fetch, so a miss in S must not merge onto it in the same cycle.
  assign fill_write = fill_writes;
  assign fill_write_now = grant_fill;
  assign fill_write_set = stage_access.handle[SET_BITS-1:0];

  always_ff @(posedge clk) begin
    last_write_set <= dir_address;
    if (!reset_n) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= (dir_tag_write | dir_location_write | dir_bounds_write) != '0;
    end
  end

  // In-flight table updates

  assign lsu_alloc_valid = port_valid;
  assign lsu_alloc_issued = grant_lsu;
  assign lsu_alloc_entry = lsu_free_entry;
  assign lsu_alloc_request = request_q;

  assign issue_valid = (s_take & ~s_write) | grant_fill | grant_replay | (grant_ch0 & ch0_lookup);
  assign issue_new = grant_ch0 & ch0_lookup;
  assign issue_staged = grant_fill | grant_replay;
  assign issue_fill = grant_fill;
  assign issue_entry = issue_access.entry;
  assign issue_handle = issue_access.handle;
  assign issue_hops = issue_access.hops;
  assign issue_id = issue_access.id;
  assign issue_node = issue_access.node;

  assign change_issue = grant_ch0 & ch0_change;
  assign change_handle = ch0_handle_q;

  assign rsp_reserve = grant_lsu | (grant_replay & (stage_access.kind == KIND_LOOKUP)) | (grant_fill & rsp_place_free);
  assign ch1_reserve = grant_ch0 | (grant_replay & (stage_access.kind == KIND_REMOTE));

  // Counter events

  assign count_lookup = port_valid;
  assign count_remote = grant_ch0 & ch0_lookup;
  assign count_replay = grant_replay & stage_restart;

endmodule
