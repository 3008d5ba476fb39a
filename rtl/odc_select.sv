// Way select, decision and response

module odc_select
  import odc_pkg::*;
#(
  parameter int IFT_ENTRIES = 32
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  // operation in R
  input  logic                             r_valid,
  input  access_t                          r_access,

  // registered way results
  input  logic [WAYS-1:0]                  way_holds,
  input  logic [WAYS-1:0]                  way_hit,
  input  logic [WAYS-1:0]                  way_forward,
  input  logic [WAYS-1:0]                  way_vacant,
  input  logic [WAYS-1:0]                  way_bounds_ok,
  input  logic [WAYS-1:0]                  way_rights_ok,
  input  logic [WAYS-1:0][59:0]            way_location,
  input  logic [WAYS-1:0][SET_BITS-1:0]    way_successor_set,
  input  logic                             hop_allowed,

  // registered match of the last change
  input  logic [IFT_ENTRIES-1:0]           match_q,

  // directory writes, for the stale-read check
  input  logic                             last_write_valid,
  input  logic [SET_BITS-1:0]              last_write_set,
  input  logic                             fill_write_now,
  input  logic [SET_BITS-1:0]              fill_write_set,

  input  logic [HANDLE_BITS-1:0]           migrate_successor,

  // second access of the operation in S
  output logic                             s_take,
  output logic                             s_write,
  output logic [SET_BITS-1:0]              s_address,
  output logic [WAYS-1:0]                  s_tag_write,
  output logic [WAYS-1:0]                  s_location_write,
  output logic [WORD_BITS-1:0]             s_tag_data,
  output logic [WORD_BITS-1:0]             s_location_data,
  output access_t                          hop_access,

  // in-flight table updates
  output logic                             s_change,
  output logic [HANDLE_BITS-1:0]           s_handle,
  output logic                             s_event,
  output logic [ENTRY_BITS-1:0]            s_entry,
  output logic                             s_miss,
  output logic                             s_requeue,
  output logic                             s_pass_miss,
  output logic                             s_fill_holds,
  output logic [WAYS-1:0]                  s_fill_ways,
  output logic [WAYS-1:0]                  s_vacate_ways,
  output logic                             f_free,
  output logic [ENTRY_BITS-1:0]            f_entry,

  // response places
  input  logic                             rsp_reserve,
  output logic                             rsp_place_free,
  output logic [1:0]                       ch1_release,

  // channel 1 messages, in commit order
  output logic                             ch1_push,
  output logic [87:0]                      ch1_payload,
  output logic [3:0]                       ch1_fence,

  // load-store unit responses
  output logic                             lsu_rsp_valid,
  input  logic                             lsu_rsp_ready,
  output logic [RESPONSE_BITS-1:0]         lsu_rsp_data,
  output logic                             rsp_pop,

  // counter events
  output logic                             count_hit,
  output logic                             count_hop,
  output logic                             count_fault
);

  localparam int QUEUE_DEPTH = 7;
  localparam int PLACES = QUEUE_DEPTH + 1;
  localparam int INDEX_BITS = $clog2(IFT_ENTRIES);

  function automatic logic marked(input logic [IFT_ENTRIES-1:0] match, input logic [INDEX_BITS-1:0] entry);
    logic found;
    found = 1'b0;
    for (int index = 0; index < IFT_ENTRIES; index++) begin
      if (entry == INDEX_BITS'(index)) begin
        found = match[index];
      end
    end
    return found;
  endfunction

  function automatic logic is_lookup(input logic [1:0] kind);
    return (kind == KIND_LOOKUP) | (kind == KIND_REMOTE);
  endfunction

  // Kill an access in R that a change has just marked
  logic r_kill;

  assign r_kill = r_valid & is_lookup(r_access.kind) & marked(match_q, r_access.entry[INDEX_BITS-1:0]);

  // S registers
  logic    s_valid_q;
  access_t s_access_q;

  always_ff @(posedge clk) begin
    s_access_q <= r_access;
    if (!reset_n) begin
      s_valid_q <= 1'b0;
    end else begin
      s_valid_q <= r_valid & ~r_kill;
    end
  end

  // Decision in S
  logic                 s_lookup;
  logic                 s_remote;
  logic                 s_from_fill;
  logic                 s_kill;
  logic                 live;
  logic                 any_hit;
  logic                 any_forward;
  logic                 any_holds;
  logic                 stale_last;
  logic                 stale_now;
  logic                 hop;
  logic                 decided;
  logic                 requeue_stale;
  logic                 limit;
  logic                 hit;
  logic                 miss;
  logic                 respond;
  logic                 lsu_miss;
  logic                 pass_miss;
  logic                 wait_place;
  logic                 commit;
  logic                 hit_bounds_ok;
  logic                 hit_rights_ok;
  logic [STATUS_BITS-1:0] status;
  logic [SET_BITS-1:0]  s_set;

  assign s_set = s_access_q.handle[SET_BITS-1:0];
  assign s_lookup = s_valid_q & is_lookup(s_access_q.kind);
  assign s_remote = s_access_q.kind == KIND_REMOTE;
  assign s_change = s_valid_q & ~is_lookup(s_access_q.kind);
  assign s_kill = s_lookup & marked(match_q, s_access_q.entry[INDEX_BITS-1:0]);
  assign live = s_lookup & ~s_kill;

  assign any_hit = way_hit != '0;
  assign any_forward = way_forward != '0;
  assign any_holds = way_holds != '0;
  assign hit_bounds_ok = (way_hit & way_bounds_ok) != '0;
  assign hit_rights_ok = (way_hit & way_rights_ok) != '0;

  // A fill pass carries its own data, and a lookup after a fill that was not
  // valid reads nothing, so only other reads can be stale. A hop decides on
  // the last slot alone, because this slot's owner depends on it.
  assign s_from_fill = s_access_q.fill | s_access_q.none;
  assign stale_last = ~s_from_fill & last_write_valid & (last_write_set == s_set);
  assign stale_now = stale_last | (~s_from_fill & fill_write_now & (fill_write_set == s_set));

  assign hop = live & any_forward & hop_allowed & ~stale_last;
  assign decided = live & ~hop;
  assign requeue_stale = decided & stale_now;
  assign limit = decided & ~stale_now & any_forward;
  assign hit = decided & ~stale_now & ~any_forward & any_hit;
  assign miss = decided & ~stale_now & ~any_forward & ~any_hit;
  assign lsu_miss = miss & ~s_from_fill & ~s_remote & ~s_access_q.pass;

  // A merged lookup's read of the fill's way that finds no entry of its handle
  // there hid the other ways, so it reads the whole set again before it fetches
  assign pass_miss = miss & s_access_q.pass;
  assign respond = limit | hit | (miss & (s_from_fill | s_remote));
  assign wait_place = respond & ~s_access_q.has_place;
  assign commit = respond & s_access_q.has_place;

  // Remote lookups are not checked against bounds or rights
  always_comb begin
    if (limit) begin
      status = STATUS_HOP_LIMIT;
    end else if (hit && !s_remote && !hit_bounds_ok) begin
      status = STATUS_BOUNDS;
    end else if (hit && !s_remote && !hit_rights_ok) begin
      status = STATUS_RIGHTS;
    end else if (hit) begin
      status = STATUS_OK;
    end else if (s_from_fill) begin
      status = STATUS_NO_OBJECT;
    end else begin
      status = STATUS_MISS;
    end
  end

  // Select the way's location
  logic [59:0]            hit_location;
  logic [HANDLE_BITS-1:0] successor;

  always_comb begin
    hit_location = '0;
    successor = '0;
    s_address = s_set;
    for (int way = 0; way < WAYS; way++) begin
      hit_location = hit_location | (way_hit[way] ? way_location[way] : '0);
      successor = successor | (way_forward[way] ? way_location[way][HANDLE_BITS-1:0] : '0);
      if (hop && way_forward[way]) begin
        s_address = way_successor_set[way];
      end
    end
  end

  // Take the slot for a hop, or for the write of a change
  assign s_take = hop | (s_change & any_holds);
  assign s_write = ~hop;
  assign s_tag_write = s_change ? way_holds : '0;
  assign s_location_write = (s_change && s_access_q.kind == KIND_MIGRATE) ? way_holds : '0;
  assign s_location_data = {8'h00, migrate_successor};

  // A migration writes a forwarding entry, and the directory adds the epoch
  always_comb begin
    s_tag_data = '0;
    if (s_access_q.kind == KIND_MIGRATE) begin
      s_tag_data[TAG_BITS-1:0] = s_access_q.handle[HANDLE_BITS-1:SET_BITS];
      s_tag_data[TAG_VALID] = 1'b1;
      s_tag_data[TAG_FORWARD] = 1'b1;
    end
  end

  always_comb begin
    hop_access = s_access_q;
    hop_access.handle = successor;
    hop_access.hops = s_access_q.hops + 1'b1;
    hop_access.fill = 1'b0;
    hop_access.pass = 1'b0;
    hop_access.none = 1'b0;
  end

  assign s_handle = s_access_q.handle;
  assign s_entry = s_access_q.entry;
  assign s_miss = lsu_miss;
  assign s_requeue = requeue_stale | wait_place | pass_miss;
  assign s_pass_miss = pass_miss;
  assign s_event = lsu_miss | requeue_stale | wait_place | pass_miss;

  // Ways that a miss may fill
  assign s_fill_holds = any_holds;
  assign s_fill_ways = any_holds ? way_holds : way_vacant;

  // An invalidation frees the way that holds its handle
  assign s_vacate_ways = (s_change && s_access_q.kind == KIND_INVALIDATE) ? way_holds : '0;

  // F registers
  logic                      f_valid_q;
  logic [1:0]                f_kind_q;
  logic [ENTRY_BITS-1:0]     f_entry_q;
  logic [ID_BITS-1:0]        f_id_q;
  logic [NODE_BITS-1:0]      f_node_q;
  logic [STATUS_BITS-1:0]    f_status_q;
  logic [ADDRESS_BITS-1:0]   f_base_q;
  logic [NODE_BITS-1:0]      f_home_q;
  logic [OFFSET_BITS-1:0]    f_offset_q;
  logic [HANDLE_BITS-1:0]    f_handle_q;

  always_ff @(posedge clk) begin
    f_kind_q <= s_access_q.kind;
    f_entry_q <= s_access_q.entry;
    f_id_q <= s_access_q.id;
    f_node_q <= s_access_q.node;
    f_status_q <= status;
    f_base_q <= hit_location[ADDRESS_BITS-1:0];
    f_home_q <= hit_location[59:48];
    f_offset_q <= s_access_q.offset;
    f_handle_q <= s_access_q.handle;
    if (!reset_n) begin
      f_valid_q <= 1'b0;
    end else begin
      f_valid_q <= commit | s_change;
    end
  end

  // Format in F
  logic                     f_lookup;
  logic                     f_kill;
  logic                     f_commit;
  logic                     f_ok;
  logic [ADDRESS_BITS-1:0]  f_address;
  logic                     lsu_commit;
  logic [RESPONSE_BITS-1:0] lsu_response;

  assign f_lookup = is_lookup(f_kind_q);
  assign f_kill = f_valid_q & f_lookup & marked(match_q, f_entry_q[INDEX_BITS-1:0]);
  assign f_commit = f_valid_q & ~f_kill;
  assign f_ok = f_status_q == STATUS_OK;
  assign f_address = f_base_q + f_offset_q;

  assign lsu_commit = f_commit & (f_kind_q == KIND_LOOKUP);
  assign lsu_response = {f_ok ? f_home_q : '0, f_ok ? f_address : '0, f_status_q, f_id_q};

  assign f_free = f_commit & f_lookup;
  assign f_entry = f_entry_q;

  // Remote responses and acknowledgements
  always_comb begin
    ch1_payload = '0;
    ch1_payload[15:4] = f_node_q;
    if (f_kind_q == KIND_REMOTE) begin
      ch1_payload[3:0] = MESSAGE_REMOTE_RESPONSE;
      ch1_payload[23:16] = f_id_q;
      ch1_payload[27:24] = f_status_q;
      ch1_payload[75:28] = f_ok ? f_base_q : '0;
      ch1_payload[87:76] = f_ok ? f_home_q : '0;
    end else begin
      ch1_payload[3:0] = MESSAGE_ACK;
      ch1_payload[19:16] = (f_kind_q == KIND_MIGRATE) ? MESSAGE_MIGRATE : MESSAGE_INVALIDATE;
      ch1_payload[75:20] = f_handle_q;
    end
  end

  assign ch1_push = f_commit & (f_kind_q != KIND_LOOKUP);

  // Response queue: the output register and a queue behind it
  logic                                     out_valid_q;
  logic [RESPONSE_BITS-1:0]                 out_data_q;
  logic [QUEUE_DEPTH-1:0][RESPONSE_BITS-1:0] queue_q;
  logic [2:0]                               queue_head_q;
  logic [2:0]                               queue_tail_q;
  logic [2:0]                               queue_count_q;
  logic                                     queue_empty;
  logic                                     out_load;
  logic                                     queue_pop;
  logic                                     queue_push;

  logic [RESPONSE_BITS-1:0]                 queue_head;

  assign queue_empty = queue_count_q == '0;

  always_comb begin
    queue_head = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_head_q == 3'(slot)) begin
        queue_head = queue_q[slot];
      end
    end
  end
  assign rsp_pop = out_valid_q & lsu_rsp_ready;
  assign out_load = ~out_valid_q | lsu_rsp_ready;
  assign queue_pop = out_load & ~queue_empty;
  assign queue_push = lsu_commit & ~(out_load & queue_empty);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else if (out_load) begin
      if (!queue_empty) begin
        out_valid_q <= 1'b1;
        out_data_q <= queue_head;
      end else if (lsu_commit) begin
        out_valid_q <= 1'b1;
        out_data_q <= lsu_response;
      end else begin
        out_valid_q <= 1'b0;
        out_data_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_pop) begin
        queue_head_q <= (queue_head_q == 3'(QUEUE_DEPTH - 1)) ? '0 : queue_head_q + 1'b1;
      end
      if (queue_push) begin
        queue_tail_q <= (queue_tail_q == 3'(QUEUE_DEPTH - 1)) ? '0 : queue_tail_q + 1'b1;
      end
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(queue_pop);
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic                     slot_clock;
    logic [RESPONSE_BITS-1:0] slot_q;

    odc_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (queue_push && queue_tail_q == 3'(slot)),
      .SE   (scan_en),
      .GCLK (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q <= lsu_response;
    end

    assign queue_q[slot] = slot_q;
  end

  assign lsu_rsp_valid = out_valid_q;
  assign lsu_rsp_data = out_data_q;

  // An acknowledgement waits for the responses already committed
  assign ch1_fence = {3'b000, out_valid_q} + {1'b0, queue_count_q} - {3'b000, rsp_pop};

  // Response places, reserved at issue and freed when a response leaves or
  // its access gives up its place
  logic [3:0] places_used_q;
  logic [1:0] rsp_release;
  logic       r_release;
  logic       s_release;
  logic       f_release;
  logic       r_remote;
  logic       f_remote;

  assign r_remote = r_access.kind == KIND_REMOTE;
  assign f_remote = f_kind_q == KIND_REMOTE;
  assign r_release = r_kill & r_access.has_place;
  assign s_release = s_lookup & s_access_q.has_place & (s_kill | lsu_miss | requeue_stale | pass_miss);
  assign f_release = f_kill;
  assign rsp_release = {1'b0, r_release & ~r_remote} + {1'b0, s_release & ~s_remote} + {1'b0, f_release & ~f_remote};
  assign ch1_release = {1'b0, r_release & r_remote} + {1'b0, s_release & s_remote} + {1'b0, f_release & f_remote};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      places_used_q <= '0;
    end else begin
      places_used_q <= places_used_q + 4'(rsp_reserve) - 4'(rsp_release) - 4'(rsp_pop);
    end
  end

  assign rsp_place_free = places_used_q < 4'(PLACES);

  // Counter events
  assign count_hit = f_commit & f_lookup & f_ok;
  assign count_fault = f_commit & f_lookup & (f_status_q >= STATUS_BOUNDS);
  assign count_hop = hop;

endmodule
