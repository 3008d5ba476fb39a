// ODC top-level testbench

`timescale 1ns / 1ps

module odc_tb;

  import odc_model::*;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         lsu_req_valid;
  logic         lsu_req_ready;
  logic [115:0] lsu_req_data;
  logic         lsu_rsp_valid;
  logic         lsu_rsp_ready;
  logic [71:0]  lsu_rsp_data;
  logic         net_rx_valid;
  logic         net_rx_vc;
  logic [127:0] net_rx_flit;
  logic [1:0]   net_rx_credit;
  logic         net_tx_valid;
  logic         net_tx_vc;
  logic [127:0] net_tx_flit;
  logic [1:0]   net_tx_credit;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  odc dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .lsu_req_valid  (lsu_req_valid),
    .lsu_req_ready  (lsu_req_ready),
    .lsu_req_data   (lsu_req_data),
    .lsu_rsp_valid  (lsu_rsp_valid),
    .lsu_rsp_ready  (lsu_rsp_ready),
    .lsu_rsp_data   (lsu_rsp_data),
    .net_rx_valid   (net_rx_valid),
    .net_rx_vc      (net_rx_vc),
    .net_rx_flit    (net_rx_flit),
    .net_rx_credit  (net_rx_credit),
    .net_tx_valid   (net_tx_valid),
    .net_tx_vc      (net_tx_vc),
    .net_tx_flit    (net_tx_flit),
    .net_tx_credit  (net_tx_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Figures of the specification
  // ------------------------------------------------------------------

  localparam int IFT_ENTRIES        = 48;
  localparam int LSU_ENTRIES        = IFT_ENTRIES - 2;
  localparam int SKID_DEPTH         = 2;
  localparam int RESPONSE_PLACES    = 8;
  localparam int RX_BUFFERS         = 4;
  localparam int TX_CREDIT_MAX      = 15;
  localparam int RST_MIN_CYCLES     = 48;
  localparam int RING_RST_MIN       = 5;
  localparam int READY_AFTER_RESET  = 400;
  localparam int PARTNER_CREDIT_GAP = 16;
  localparam int HIT_LATENCY        = 5;
  localparam int CONFIG_RING_CYCLES = 16;
  localparam int COPY_RING_CYCLES   = 32;

  // bench timing, in ps
  localparam longint CLK_START_PS   = 2000;
  localparam longint RING_PERIOD_PS = 10000;
  localparam longint RING_START_PS  = 3217;
  localparam longint RING_STEP_PS   = 3000;
  localparam longint RING_ACT_PS    = 1000;

  // Wait of a channel 0 message from its arrival to its ACK or REMOTE_RSP
  // while the LSU streams. The head of channel 0 issues within two slots,
  // since it takes turns with the LSU, and a change takes one more for its
  // write. At most three messages are ahead of it in the receive buffers,
  // so it issues within 9 slots. A remote lookup may also wait for a kept
  // entry, which the one ahead frees in F. The ACK then follows at most the
  // 8 LSU responses committed before it, and channel 1 sends one flit a
  // cycle, so about 25 cycles pass in all.
  localparam int CHANNEL0_WAIT_STREAM = 40;

  // Fills and the hops of waiting lookups take slots ahead of channel 0. A
  // fill brings two flits over the one receive port, so fills take at most
  // every other slot, and the wait for an issue slot can double.
  localparam int CHANNEL0_WAIT_FILLS = 60;

  // Lookups of one handle while each fetch is answered 40 cycles after it
  // leaves, a round trip of about 55 cycles with the cycles in the block.
  // A lookup is answered by the fill of the fetch that it waits on, or of
  // the fetch that its own miss sends, so within two round trips. The
  // bound allows three.
  localparam int STREAM_FILL_DELAY = 40;
  localparam int STREAM_WAIT_MOST  = 180;

  // Cycles from the second flit of a fill to its second receive credit. The
  // flit is registered at the port at the end of its cycle and written into
  // the receive buffer at the end of the next. The fill is taken in the
  // cycle after that, since it waits for no slot, neither its own nor those
  // of the lookups merged onto an earlier fill, and its two credit pulses
  // are seen in the two cycles that follow.
  localparam int FILL_CREDIT_WAIT = 4;

  // Cycles from the second flit of a fill to the response of the lookup that
  // fetched it. The fill is taken as above, reads its entry from the
  // in-flight table into the stage register in the next cycle and issues in
  // the cycle after, and the response is valid four cycles after the issue,
  // as for a hit: 8 cycles when nothing competes. Channel 0 takes no change
  // while the fill waits, but a change taken just before may still write,
  // and the fill then waits for the slot after that write, three slots after
  // the change's issue.
  localparam int FILL_ANSWER_WAIT = 11;

  // A lookup of an h-hop chain answers in cycle 5 + 2h. One change can
  // restart it as late as its last hop. The restarted lookup then waits for
  // its mark, the change's write slot and its read from the in-flight table
  // into the stage register, and walks the whole chain again, so it answers
  // within 2 (5 + 2h) + RESTART_REISSUE cycles. Channel 0 takes no further
  // change meanwhile.
  localparam int RESTART_REISSUE = 4;

  // Cycles from a STUB_FETCH leaving to the response of its lookup, beyond
  // the memory's delay, while configuration words keep arriving. The fill's
  // second flit follows its first by a cycle, and its lookup answers within
  // FILL_ANSWER_WAIT of it. A configuration word restarts no lookup.
  localparam int CONFIG_MISS_EXTRA = 1 + FILL_ANSWER_WAIT;

  // Hops of the chain looked up in every in-flight entry beside a stream
  // of INVALIDATE messages
  localparam int WALK_HOPS = 7;

  // Cycles that a remote lookup takes beyond an LSU lookup of the same
  // chain, from its arrival to its REMOTE_RSP. The flit passes the port
  // register, the receive buffer and the channel 0 message register before
  // it issues, and its response leaves through the channel 1 transmit queue.
  localparam int REMOTE_EXTRA = 3;

  // STATUS reads in every ring cycle after back-to-back configuration
  // writes, more than the 16 ring cycles that a write takes to act and
  // the return of its acknowledgement
  localparam int STATUS_READS = 32;

  // STATUS reads in every ring cycle after a ring reset: up to 3 cycles of
  // synchronizer, the word's crossing and its return
  localparam int RESET_STATUS_READS = 40;

  localparam longint NOT_YET = 64'h7fff_ffff_ffff;

  localparam int TRACE_DEPTH = 16384;
  localparam int TRACE_WIDTH = 296;
  localparam string TRACE_FILE = "tests/cases/workload_trace.hex";

  // ------------------------------------------------------------------
  // Run control and reporting
  // ------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  longint clk_period_ps;
  longint clk_high_ps;
  longint clk_edge_ps;
  longint ring_edge_ps_now;
  bit     record_trace;
  bit     debug_ports;
  int     error_count;
  longint cycle;
  longint ring_cycle;
  longint watchdog_limit;
  bit     finished;

  // Pseudo-random numbers of the bench's own, so that a run repeats
  // exactly whatever the simulator does with $urandom.
  logic [63:0] random_state;
  logic [63:0] ring_random_state;

  // ------------------------------------------------------------------
  // Reset state
  // ------------------------------------------------------------------

  bit     rst_previous;
  longint rst_fall_cycle;
  longint rst_rise_cycle;
  bit     ring_reset_overlap;
  int     clk_resets;
  bit     partner_in_reset;
  int     partner_skew;
  longint partner_release_cycle;
  bit     ready_seen_since_reset;
  bit     credits_seen_since_reset;
  bit     ready_bound_applies;
  bit     judge_outputs;
  logic [3:0] reset_number;

  bit     ring_rst_previous;
  longint ring_fall_cycle;
  longint ring_rise_cycle;
  bit     ring_judge;

  // junk driven into ports while they are in reset
  bit     junk_in_reset;

  // test_mode as driven, high only around the test-mode reset
  bit     test_mode_level;

  // ------------------------------------------------------------------
  // Ring registers as this bench expects them
  // ------------------------------------------------------------------

  logic [3:0]  ring_hop_limit;
  logic [11:0] ring_epoch;
  logic [11:0] ring_stub_node;

  // the configuration that the clk domain works from
  logic [3:0]  cfg_hop_limit;
  logic [11:0] cfg_epoch;
  logic [11:0] cfg_stub_node;

  // while a new configuration crosses, fetches may use either stub node
  bit          config_changing;

  // ------------------------------------------------------------------
  // Reference model and counters
  // ------------------------------------------------------------------

  reference_model model;

  longint count_lookups;
  longint count_remote;
  longint count_hits;
  longint count_hops;
  longint count_hops_most;
  longint count_fills;
  longint count_faults;
  longint count_acks;

  // ------------------------------------------------------------------
  // LSU agent
  // ------------------------------------------------------------------

  typedef struct {
    handle_t    handle;
    address_t   offset;
    logic [3:0] mask;
    bit         timed;
    bit         hit;
    bit         expect_no_object;
    bit         limit_probe;
  } lookup_t;

  typedef enum int {READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_LOW} ready_mode_t;

  lookup_t     lsu_queue[$];
  bit          lsu_presenting;
  lookup_t     lsu_current;
  logic [7:0]  lsu_current_id;
  bit          id_busy[256];
  lookup_t     id_lookup[256];
  longint      id_accepted[256];
  int          lsu_in_flight;
  int          next_id;
  int          lsu_gap_percent;
  ready_mode_t rsp_ready_mode;
  int          rsp_ready_percent;
  bit          rsp_toggle;
  bit          garbage_inputs;
  bit          check_r12;
  longint      lsu_accepts;
  longint      lsu_responses;
  longint      last_response_cycle;
  longint      r12_sent;
  int          latency_worst;
  longint      ready_first_cycle;
  longint      response_wait_most;

  // cycle of each id's latest response, and the id of the latest lookup taken
  longint      id_answered[256];
  logic [7:0]  last_taken_id;

  // Lookups that may meet either of two hop limits: the cycle in which each
  // was taken, and whether it answered HOP_LIMIT after probe_old_hops hops
  longint      probe_accepted[$];
  bit          probe_old_limit[$];
  int          probe_old_hops;
  bit          probe_stop;

  // ------------------------------------------------------------------
  // Network partner
  // ------------------------------------------------------------------

  typedef enum int {ITEM_PLAIN, ITEM_LOOKUP, ITEM_CHANGE, ITEM_FILL_FIRST, ITEM_FILL_SECOND} item_kind_t;

  typedef struct {
    logic [127:0] flit;
    item_kind_t   kind;
    int           key;
    handle_t      handle;
    logic [3:0]   reset_number;
    bit           valid_stub;
    longint       not_before;
  } rx_item_t;

  typedef struct {
    handle_t    handle;
    handle_t    tag_handle;
    logic [5:0] entry;
    logic       generation;
    logic [3:0] reset_number;
    stub_t      stub;
    longint     seen;
    longint     due;
    bit         held;
    int         resets;
  } fetch_t;

  typedef struct {
    handle_t handle;
    longint  begun;
    bit      in_block;
  } remote_t;

  typedef struct {
    logic [3:0] kind;
    node_t      source;
    handle_t    handle;
    int         version;
    longint     sent;
    longint     arrived;
  } change_t;

  rx_item_t rx_queue0[$];
  rx_item_t rx_queue1[$];
  int       rx_credit[2];
  int       rx_initial_pulses;
  bit       rx_initial_done;
  int       rx_send_percent;
  int       rx_prefer;
  bit       fill_second_pending;

  int       tx_capacity[2];
  int       tx_block_credit[2];
  int       tx_owed[2];
  longint   tx_return_due0[$];
  longint   tx_return_due1[$];
  bit       tx_withhold[2];
  int       tx_return_min;
  int       tx_return_max;
  bit       tx_initial_pending;
  longint   tx_sent[2];

  fetch_t   fetches[$];
  int       fetches_of_handle[handle_t];
  handle_t  fill_alias[handle_t];
  bit       hold_fills;
  int       fill_delay_min;
  int       fill_delay_max;
  longint   fetch_count;
  longint   last_change_sent;
  longint   last_ack_cycle;
  longint   last_config_cycle;
  bit       entry_range_reported;
  bit       unknown_reported[9];

  remote_t  remote_lookups[int];
  int       remote_serial;
  change_t  changes_in_block[$];
  change_t  change_records[$];
  node_t    home_node;

  // wait of channel 0 messages from arrival to ACK or REMOTE_RSP
  int       channel0_bound;
  longint   channel0_wait_most;

  // wait of the latest remote lookup of each handle
  longint   remote_waited[handle_t];

  // cycles of the second flits of fills and of channel 1 receive credits,
  // kept while log_fills is set
  bit       log_fills;
  longint   fill_arrivals[$];
  longint   fill_credits[$];

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------

  logic [47:0] ring_queue[$];
  logic [47:0] ring_answers[$];
  longint      ring_answer_cycles[$];
  bit          log_answer_cycles;
  bit          ring_previous_valid;
  logic [47:0] ring_previous_word;
  bit          ring_previous_in_reset;
  bit          ring_previous_steady;
  int          ring_gap_percent;

  // ------------------------------------------------------------------
  // Trace
  // ------------------------------------------------------------------

  logic [TRACE_WIDTH-1:0] trace_memory[TRACE_DEPTH];
  int                     trace_lines;
  bit                     trace_compare;
  longint                 trace_start;
  logic [31:0]            input_checksum;
  int                     trace_mismatches;
  bit                     trace_short_reported;

  // ------------------------------------------------------------------
  // Handles and objects
  // ------------------------------------------------------------------

  int handle_serial;
  bit scatter_handles;

  // ------------------------------------------------------------------
  // Clock domain agents, one step a cycle
  // ------------------------------------------------------------------

  logic         s_req_ready;
  logic         s_rsp_valid;
  logic [71:0]  s_rsp_data;
  logic [1:0]   s_rx_credit;
  logic         s_tx_valid;
  logic         s_tx_vc;
  logic [127:0] s_tx_flit;
  logic         s_ring_valid;
  logic [47:0]  s_ring_data;
  logic         r_ring_valid;
  logic [47:0]  r_ring_data;

  // ------------------------------------------------------------------
  // Test helpers
  // ------------------------------------------------------------------

  handle_t pool[$];

  // one set as the block must keep it
  handle_t way_handle[4];
  bit      way_held[4];
  int      way_counter;
  int      way_replacements;

  // cached objects that channel 0 messages name while the LSU streams
  handle_t channel0_changes[$];
  handle_t channel0_remotes[$];

  // The tasks and functions live in one class, so that the simulator
  // compiles each of them once instead of copying it into every caller.
  class odc_bench;

    // ------------------------------------------------------------------
    // Run control and reporting
    // ------------------------------------------------------------------

    function automatic void fail(string text);
      error_count++;
      if (error_count <= 80)
        $display("ERROR cycle %0d ring %0d: %s", cycle, ring_cycle, text);
      if (error_count == 80)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function automatic void phase(string text);
      $display("PHASE %-34s cycle %0d", text, cycle);
    endfunction

    function automatic void note(string text);
      $display("NOTE  %s", text);
    endfunction

    function automatic logic [63:0] random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    // Two draws in a fixed order; simulators order the operands of a
    // concatenation differently.
    function automatic logic [127:0] random128();
      logic [63:0] high;
      logic [63:0] low;
      high = random64();
      low = random64();
      return {high, low};
    endfunction

    // The ring agent draws from a stream of its own.
    function automatic logic [63:0] ring_random64();
      ring_random_state = ring_random_state ^ (ring_random_state << 13);
      ring_random_state = ring_random_state ^ (ring_random_state >> 7);
      ring_random_state = ring_random_state ^ (ring_random_state << 17);
      return ring_random_state;
    endfunction

    function automatic int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random64() % 64'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // ------------------------------------------------------------------
    // Time in ps
    // ------------------------------------------------------------------

    task automatic wait_ps(longint delay);
      if (delay > 0)
        #(real'(delay) / 1000.0);
    endtask

    function automatic bit near_clk_edge(longint time_ps);
      longint offset;
      if (time_ps < CLK_START_PS - 4)
        return 1'b0;
      offset = (time_ps - CLK_START_PS + 4 * clk_period_ps) % clk_period_ps;
      if (offset <= 3 || offset >= clk_period_ps - 3)
        return 1'b1;
      return offset >= clk_high_ps - 3 && offset <= clk_high_ps + 3;
    endfunction

    // Ring edges are moved by a few ps where they would meet a clk edge, so
    // that no simulator has to order two clocks in one time step.
    function automatic longint ring_edge_ps(longint index);
      longint edge_time;
      edge_time = RING_START_PS + index * RING_PERIOD_PS;
      while (near_clk_edge(edge_time) || near_clk_edge(edge_time + RING_PERIOD_PS / 2))
        edge_time += 7;
      return edge_time;
    endfunction

    function automatic bit near_ring_edge(longint time_ps);
      longint index;
      index = (time_ps - RING_START_PS) / RING_PERIOD_PS;
      for (longint candidate = index - 1; candidate <= index + 1; candidate++) begin
        longint edge_time;
        if (candidate < 0)
          continue;
        edge_time = ring_edge_ps(candidate);
        if ((time_ps >= edge_time - 3 && time_ps <= edge_time + 3)
            || (time_ps >= edge_time + RING_PERIOD_PS / 2 - 3 && time_ps <= edge_time + RING_PERIOD_PS / 2 + 3))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function automatic longint clear_of_ring(longint time_ps);
      while (near_ring_edge(time_ps))
        time_ps += 11;
      return time_ps;
    endfunction

    // Ring-domain actions keep clear of clk edges and of the clk-domain
    // action points, so that no two bench processes run in one time step.
    function automatic bit near_clk_action(longint time_ps);
      longint offset;
      if (time_ps < CLK_START_PS)
        return 1'b0;
      offset = (time_ps - CLK_START_PS) % clk_period_ps;
      return (offset >= clk_period_ps / 10 - 3 && offset <= clk_period_ps / 10 + 40)
             || (offset >= (clk_period_ps * 3) / 10 - 3 && offset <= (clk_period_ps * 3) / 10 + 40);
    endfunction

    function automatic longint clear_of_clk(longint time_ps);
      while (near_clk_edge(time_ps) || near_clk_action(time_ps))
        time_ps += 11;
      return time_ps;
    endfunction

    // Test actions happen early in a clk cycle, the bench's agents later in it.
    task automatic next_cycle(int count = 1);
      longint target;
      repeat (count) @(posedge clk);
      target = clear_of_ring(clk_edge_ps + clk_period_ps / 10);
      wait_ps(target - clk_edge_ps);
    endtask

    task automatic next_ring_cycle(int count = 1);
      longint target;
      repeat (count) @(posedge ring_clk);
      target = clear_of_clk(ring_edge_ps_now + RING_ACT_PS);
      wait_ps(target - ring_edge_ps_now);
    endtask

    // ------------------------------------------------------------------
    // Ring registers as this bench expects them
    // ------------------------------------------------------------------

    function automatic int effective_hop_limit(logic [3:0] value);
      return value > 4'd8 ? 8 : int'(value);
    endfunction

    // ------------------------------------------------------------------
    // Handles and objects
    // ------------------------------------------------------------------

    // The serial number keeps handles unique. Every run but the recorded
    // workload scatters it over the tag by an odd multiplier, which keeps
    // it unique and sets high tag bits that a plain count never reaches.
    function automatic handle_t fresh_handle(int set);
      logic [63:0] bits;
      logic [31:0] serial;
      handle_serial++;
      bits = random64();
      serial = 32'(handle_serial);
      if (scatter_handles)
        serial = serial * 32'h9E37_79B1;
      return {bits[15:0], serial, 8'(set)};
    endfunction

    function automatic stub_t random_object(address_t limit, logic [3:0] rights);
      logic [63:0] bits;
      bits = random64();
      return object_stub(bits[47:0], bits[59:48], limit, rights);
    endfunction

    function automatic handle_t new_object(int set, address_t limit = 48'h0000_0100_0000, logic [3:0] rights = 4'hF);
      handle_t handle;
      handle = fresh_handle(set);
      void'(model.write_stub(handle, random_object(limit, rights), cycle));
      return handle;
    endfunction

    // Build a chain of hops forwarding entries ending at an object. Each
    // handle gets its own set, from first_set on.
    function automatic handle_t new_chain(int hops, int first_set);
      handle_t next;
      next = new_object((first_set + hops) % 256);
      for (int hop = hops - 1; hop >= 0; hop--) begin
        handle_t handle;
        handle = fresh_handle((first_set + hop) % 256);
        void'(model.write_stub(handle, forward_stub(next, ring_epoch), cycle));
        next = handle;
      end
      return next;
    endfunction

    // Follow memory to the object that a handle leads to.
    function automatic stub_t final_stub(handle_t handle);
      stub_t stub;
      for (int hop = 0; hop < 16; hop++) begin
        stub = model.current_stub(handle);
        if (!stub.valid || !stub.forward)
          return stub;
        handle = stub.successor;
      end
      return stub;
    endfunction

    function automatic lookup_t good_lookup(handle_t handle, bit timed = 1'b0);
      lookup_t lookup;
      stub_t   stub;
      stub = final_stub(handle);
      lookup.handle = handle;
      lookup.offset = '0;
      if (stub.limit != 0)
        lookup.offset = address_t'(random64() % 64'(stub.limit));
      lookup.mask = stub.rights & random64();
      lookup.timed = timed;
      lookup.hit = timed;
      lookup.expect_no_object = 1'b0;
      lookup.limit_probe = 1'b0;
      return lookup;
    endfunction

    function automatic lookup_t make_lookup(handle_t handle, address_t offset, logic [3:0] mask, bit timed = 1'b0);
      lookup_t lookup;
      lookup.handle = handle;
      lookup.offset = offset;
      lookup.mask = mask;
      lookup.timed = timed;
      lookup.hit = timed;
      lookup.expect_no_object = 1'b0;
      lookup.limit_probe = 1'b0;
      return lookup;
    endfunction

    function automatic void lsu_send(lookup_t lookup);
      lsu_queue.push_back(lookup);
    endfunction

    // ------------------------------------------------------------------
    // Network messages from remote nodes and the home
    // ------------------------------------------------------------------

    function automatic rx_item_t plain_item(logic [127:0] flit, longint not_before = 0);
      rx_item_t item;
      item.flit = flit;
      item.kind = ITEM_PLAIN;
      item.key = 0;
      item.handle = '0;
      item.reset_number = '0;
      item.valid_stub = 1'b0;
      item.not_before = not_before;
      return item;
    endfunction

    // Random values in the unlisted bits first to last, which the block
    // must ignore.
    function automatic logic [127:0] noisy(logic [127:0] flit, int first, int last);
      logic [127:0] noise;
      if (!garbage_inputs)
        return flit;
      noise = random128();
      for (int bit_index = first; bit_index <= last; bit_index++)
        flit[bit_index] = noise[bit_index];
      return flit;
    endfunction

    function automatic void remote_lookup(handle_t handle, longint not_before = 0);
      rx_item_t item;
      node_t    source;
      logic [7:0] id;
      int       key;
      do begin
        remote_serial++;
        source = 12'h100 + 12'(remote_serial % 5);
        id = 8'(remote_serial * 7);
        key = int'({source, id});
      end while (remote_lookups.exists(key));
      remote_lookups[key].handle = handle;
      remote_lookups[key].begun = cycle;
      remote_lookups[key].in_block = 1'b0;
      item = plain_item(noisy(remote_lookup_flit(source, id, handle), 80, 127), not_before);
      item.kind = ITEM_LOOKUP;
      item.key = key;
      item.handle = handle;
      rx_queue0.push_back(item);
    endfunction

    // The home writes the new stub first, then sends the change.
    function automatic void send_change(logic [3:0] kind, handle_t handle, handle_t successor, int version,
                                       longint not_before);
      rx_item_t item;
      change_t  change;
      change.kind = kind;
      change.version = version;
      change.source = home_node;
      change.handle = handle;
      change.sent = cycle;
      change.arrived = NOT_YET;
      change_records.push_back(change);
      item = plain_item(migrate_flit(home_node, handle, successor), not_before);
      if (kind == MSG_INVALIDATE) begin
        model.invalidate_issued(handle, cycle);
        item.flit = noisy(invalidate_flit(home_node, handle), 72, 127);
      end
      item.kind = ITEM_CHANGE;
      item.key = change_records.size() - 1;
      item.handle = handle;
      rx_queue0.push_back(item);
    endfunction

    function automatic void invalidate(handle_t handle, stub_t new_stub, longint not_before = 0);
      send_change(MSG_INVALIDATE, handle, '0, model.write_stub(handle, new_stub, cycle), not_before);
    endfunction

    function automatic void move_object(handle_t handle, longint not_before = 0);
      stub_t stub;
      stub_t moved;
      moved = random_object(48'h0000_0100_0000, 4'hF);
      stub = model.current_stub(handle);
      if (stub.valid && !stub.forward)
        stub.base = moved.base;
      if (!stub.valid || stub.forward)
        stub = moved;
      invalidate(handle, stub, not_before);
    endfunction

    function automatic void migrate(handle_t handle, handle_t successor, longint not_before = 0);
      send_change(MSG_MIGRATE, handle, successor, model.write_stub(handle, forward_stub(successor, ring_epoch), cycle),
                  not_before);
    endfunction

    function automatic int find_fetch(handle_t handle);
      foreach (fetches[index])
        if (fetches[index].handle == handle)
          return index;
      return -1;
    endfunction

    function automatic void release_fetch(int index, longint at_cycle);
      fetches[index].held = 1'b0;
      fetches[index].due = at_cycle;
    endfunction

    function automatic void release_all_fetches();
      foreach (fetches[index])
        if (fetches[index].held)
          release_fetch(index, cycle + random_range(fill_delay_min, fill_delay_max));
    endfunction

    function automatic void queue_fill(fetch_t fetch, bit noise_bits);
      rx_item_t   first;
      rx_item_t   second;
      logic [63:0] location;
      logic [63:0] bounds;
      location = location_word(fetch.stub);
      bounds = bounds_word(fetch.stub);
      if (noise_bits) begin
        logic [63:0] bits;
        bits = random64();
        if (fetch.stub.forward)
          location[63:56] = bits[7:0];
        else
          location[63:60] = bits[3:0];
        bounds[63:52] = bits[19:8];
      end
      first = plain_item(noisy(fill_first_flit(fetch.entry, fetch.generation, fetch.reset_number,
                                               tag_word(fetch.tag_handle, fetch.stub)), 27, 63));
      first.kind = ITEM_FILL_FIRST;
      first.handle = fetch.tag_handle;
      first.reset_number = fetch.reset_number;
      first.valid_stub = fetch.stub.valid;
      second = plain_item({bounds, location});
      second.kind = ITEM_FILL_SECOND;
      second.handle = fetch.handle;
      rx_queue1.push_back(first);
      rx_queue1.push_back(second);
    endfunction

    // A fill that names no waiting fetch, to be dropped by the block.
    function automatic void forged_fill(logic [5:0] entry, logic generation, logic [3:0] number, handle_t handle,
                                        stub_t stub);
      rx_queue1.push_back(plain_item(fill_first_flit(entry, generation, number, tag_word(handle, stub))));
      rx_queue1.push_back(plain_item({bounds_word(stub), location_word(stub)}));
    endfunction

    // ------------------------------------------------------------------
    // Clock domain agents, one step a cycle
    // ------------------------------------------------------------------

    function automatic void sample_outputs();
      s_req_ready = lsu_req_ready;
      s_rsp_valid = lsu_rsp_valid;
      s_rsp_data = lsu_rsp_data;
      s_rx_credit = net_rx_credit;
      s_tx_valid = net_tx_valid;
      s_tx_vc = net_tx_vc;
      s_tx_flit = net_tx_flit;
      s_ring_valid = ring_out_valid;
      s_ring_data = ring_out_data;
    endfunction

    // Reset edges as the clk step sees them.
    function automatic void track_clk_reset();
      if (!rst_n && rst_previous) begin
        rst_fall_cycle = cycle;
        ring_reset_overlap = !ring_rst_n;
        clk_reset_begins();
      end
      if (!rst_n && !ring_rst_n)
        ring_reset_overlap = 1'b1;
      if (rst_n && !rst_previous) begin
        rst_rise_cycle = cycle;
        ready_seen_since_reset = 1'b0;
        credits_seen_since_reset = 1'b0;
        ready_bound_applies = ring_rst_n;
        if (trace_start == NOT_YET)
          trace_start = cycle;
        if (ring_reset_overlap)
          reset_number = 4'd0;
        else
          reset_number = reset_number + 4'd1;
      end
      if (partner_in_reset && cycle >= partner_release_cycle) begin
        partner_in_reset = 1'b0;
        tx_initial_pending = 1'b1;
      end
      rst_previous = rst_n;
    endfunction

    function automatic void clk_reset_begins();
      int      keys[$];
      int      carried[$];
      handle_t invalidating[$];
      clk_resets++;
      partner_in_reset = 1'b1;
      partner_release_cycle = NOT_YET;

      // changes not yet sent reach the block after the reset
      foreach (rx_queue0[index])
        if (rx_queue0[index].kind == ITEM_CHANGE) begin
          if (change_records[rx_queue0[index].key].kind == MSG_MIGRATE)
            carried.push_back(change_records[rx_queue0[index].key].version);
          else
            invalidating.push_back(change_records[rx_queue0[index].key].handle);
        end
      model.clk_reset(cycle, carried, invalidating);

      // drop everything the block held
      foreach (id_busy[id])
        id_busy[id] = 1'b0;
      lsu_in_flight = 0;
      foreach (remote_lookups[key])
        if (remote_lookups[key].in_block)
          keys.push_back(key);
      foreach (keys[index])
        remote_lookups.delete(keys[index]);
      changes_in_block.delete();

      // the partner's counters and buffers
      rx_credit[0] = 0;
      rx_credit[1] = 0;
      rx_initial_pulses = 0;
      rx_initial_done = 1'b0;
      if (fill_second_pending && rx_queue1.size() > 0 && rx_queue1[0].kind == ITEM_FILL_SECOND)
        void'(rx_queue1.pop_front());
      fill_second_pending = 1'b0;
      tx_block_credit[0] = 0;
      tx_block_credit[1] = 0;
      tx_owed[0] = 0;
      tx_owed[1] = 0;
      tx_return_due0.delete();
      tx_return_due1.delete();
      tx_initial_pending = 1'b0;

      count_lookups = 0;
      count_remote = 0;
      count_hits = 0;
      count_hops = 0;
      count_hops_most = 0;
      count_fills = 0;
      count_faults = 0;
      count_acks = 0;
    endfunction

    // An unknown output after reset is reported once for each port.
    function automatic void report_unknown(int port, string name, bit unknown, logic valid);
      if (!unknown || unknown_reported[port])
        return;
      unknown_reported[port] = 1'b1;
      fail($sformatf("unknown value on %s after reset (its valid is %b); reported once", name, valid));
    endfunction

    // The cycles from the fall of rst_n until the outputs are quiet
    function automatic bit reset_settling();
      return !rst_n && cycle < rst_fall_cycle + 3;
    endfunction

    function automatic void check_clk_outputs();
      if (!judge_outputs)
        return;
      report_unknown(0, "lsu_req_ready", $isunknown(s_req_ready), 1'b1);
      report_unknown(1, "lsu_rsp_valid", $isunknown(s_rsp_valid), 1'b1);
      report_unknown(2, "lsu_rsp_data", $isunknown(s_rsp_data), s_rsp_valid);
      report_unknown(3, "net_rx_credit", $isunknown(s_rx_credit), 1'b1);
      report_unknown(4, "net_tx_valid", $isunknown(s_tx_valid), 1'b1);
      report_unknown(5, "net_tx_vc", $isunknown(s_tx_vc), s_tx_valid);
      report_unknown(6, "net_tx_flit", $isunknown(s_tx_flit), s_tx_valid);
      if (!s_rsp_valid && s_rsp_data != '0)
        fail($sformatf("lsu_rsp_data %h while lsu_rsp_valid is low", s_rsp_data));
      if (!s_tx_valid && (s_tx_flit != '0 || s_tx_vc != 1'b0))
        fail($sformatf("net_tx_flit %h net_tx_vc %b while net_tx_valid is low", s_tx_flit, s_tx_vc));

      // nothing is accepted or sent from the third cycle after rst_n falls
      if (!rst_n && cycle >= rst_fall_cycle + 3) begin
        if (s_req_ready)
          fail("lsu_req_ready high while rst_n is low");
        if (s_rsp_valid)
          fail("lsu_rsp_valid high while rst_n is low");
        if (s_tx_valid)
          fail("net_tx_valid high while rst_n is low");
        if (s_rx_credit != 2'b00)
          fail("net_rx_credit pulse while rst_n is low");
      end
      if (rst_n && !ready_seen_since_reset) begin
        if (s_rsp_valid)
          fail("lsu_rsp_valid high after reset before lsu_req_ready rose");
        if (s_tx_valid)
          fail("net_tx_valid high after reset before lsu_req_ready rose");
      end

      // the block is back within the stated time while the ring runs
      if (!ring_rst_n)
        ready_bound_applies = 1'b0;
      if (ready_bound_applies && rst_n && cycle == rst_rise_cycle + READY_AFTER_RESET + 1) begin
        if (!ready_seen_since_reset)
          fail($sformatf("lsu_req_ready not high %0d cycles after rst_n rose", READY_AFTER_RESET));
        if (!credits_seen_since_reset)
          fail($sformatf("no initial receive credits %0d cycles after rst_n rose", READY_AFTER_RESET));
      end
    endfunction

    // Flits from the block
    function automatic void receive_tx_flit();
      int channel;
      if (!s_tx_valid)
        return;
      channel = int'(s_tx_vc);
      tx_sent[channel]++;
      // a partner in reset drops what arrives
      if (partner_in_reset) begin
        if (cycle >= rst_fall_cycle + 3)
          fail("flit sent while the network partner is in reset");
        return;
      end
      if (tx_block_credit[channel] <= 0)
        fail($sformatf("flit on channel %0d without a transmit credit", channel));
      else
        tx_block_credit[channel]--;
      if (channel == 0)
        tx_return_due0.push_back(cycle + random_range(tx_return_min, tx_return_max));
      else
        tx_return_due1.push_back(cycle + random_range(tx_return_min, tx_return_max));

      case (s_tx_flit[3:0])
        MSG_STUB_FETCH: begin
          if (channel != 0)
            fail("STUB_FETCH on channel 1");
          receive_fetch(s_tx_flit);
        end
        MSG_REMOTE_RSP: begin
          if (channel != 1)
            fail("REMOTE_RSP on channel 0");
          receive_remote_response(s_tx_flit);
        end
        MSG_ACK: begin
          if (channel != 1)
            fail("ACK on channel 0");
          receive_ack(s_tx_flit);
        end
        default:
          fail($sformatf("flit of unknown type %0d: %h", s_tx_flit[3:0], s_tx_flit));
      endcase
    endfunction

    function automatic void receive_fetch(logic [127:0] flit);
      fetch_t fetch;
      fetch.handle = flit[83:28];
      fetch.entry = flit[21:16];
      fetch.generation = flit[22];
      fetch.reset_number = flit[26:23];
      fetch.seen = cycle;
      fetch.resets = clk_resets;
      fetch_count++;
      if (flit[127:84] != '0 || flit[27] != 1'b0)
        fail($sformatf("STUB_FETCH with unlisted bits set: %h", flit));
      if (flit[15:4] != cfg_stub_node && !(config_changing && flit[15:4] == ring_stub_node))
        fail($sformatf("STUB_FETCH to node %h, STUB_NODE is %h", flit[15:4], cfg_stub_node));
      if (fetch.reset_number != reset_number)
        fail($sformatf("STUB_FETCH carries reset number %0d, expected %0d", fetch.reset_number, reset_number));
      if (int'(fetch.entry) >= LSU_ENTRIES && !entry_range_reported) begin
        fail($sformatf("STUB_FETCH from entry %0d, but LSU lookups may use only entries 0 to %0d (IFT_ENTRIES %0d); reported once",
                       fetch.entry, LSU_ENTRIES - 1, IFT_ENTRIES));
        entry_range_reported = 1'b1;
      end

      // an entry and generation stay busy until the fill has come back
      foreach (fetches[index])
        if (fetches[index].entry == fetch.entry && fetches[index].generation == fetch.generation
            && fetches[index].reset_number == fetch.reset_number)
          fail($sformatf("STUB_FETCH reuses entry %0d generation %0d before its fill came back",
                         fetch.entry, fetch.generation));
      foreach (rx_queue1[index])
        if (rx_queue1[index].kind == ITEM_FILL_FIRST && rx_queue1[index].flit[21:16] == fetch.entry
            && rx_queue1[index].flit[22] == fetch.generation && rx_queue1[index].reset_number == fetch.reset_number)
          fail($sformatf("STUB_FETCH reuses entry %0d generation %0d before its fill came back",
                         fetch.entry, fetch.generation));

      // one live fetch of a handle at a time, unless a change or new
      // configuration values taken since the first fetch may have made it stale
      foreach (fetches[index])
        if (fetches[index].handle == fetch.handle && fetches[index].resets == clk_resets
            && fetches[index].seen > last_change_sent && fetches[index].seen > last_ack_cycle
            && fetches[index].seen > last_config_cycle && changes_in_block.size() == 0)
          fail($sformatf("second STUB_FETCH of handle %h while the first is outstanding", fetch.handle));

      // the home may answer with another handle's stub and tag
      model.fetch_seen(fetch.handle);
      if (fetches_of_handle.exists(fetch.handle))
        fetches_of_handle[fetch.handle]++;
      else
        fetches_of_handle[fetch.handle] = 1;
      fetch.tag_handle = fill_alias.exists(fetch.handle) ? fill_alias[fetch.handle] : fetch.handle;
      fetch.stub = model.current_stub(fetch.tag_handle);
      fetch.held = hold_fills;
      fetch.due = cycle + random_range(fill_delay_min, fill_delay_max);
      fetches.push_back(fetch);
    endfunction

    function automatic void receive_remote_response(logic [127:0] flit);
      int         key;
      logic [3:0] status;
      address_t   base;
      node_t      home;
      key = int'({flit[15:4], flit[23:16]});
      status = flit[27:24];
      base = flit[75:28];
      home = flit[87:76];
      if (flit[127:88] != '0)
        fail($sformatf("REMOTE_RSP with unlisted bits set: %h", flit));
      if (!remote_lookups.exists(key) || !remote_lookups[key].in_block) begin
        fail($sformatf("REMOTE_RSP to node %h id %h that no lookup is waiting for", flit[15:4], flit[23:16]));
        return;
      end
      channel0_answered(cycle - remote_lookups[key].begun);
      remote_waited[remote_lookups[key].handle] = cycle - remote_lookups[key].begun;
      if (!model.check_answer(remote_lookups[key].handle, '0, 4'h0, 1'b1, remote_lookups[key].begun, cycle,
                              status, base, home))
        fail($sformatf("REMOTE_RSP for handle %h: status %0d base %h home %h, expected %s",
                       remote_lookups[key].handle, status, base, home, model.expected_text));
      else
        count_answer(status);
      remote_lookups.delete(key);
    endfunction

    function automatic void receive_ack(logic [127:0] flit);
      change_t change;
      int      position;
      if (flit[127:76] != '0)
        fail($sformatf("ACK with unlisted bits set: %h", flit));

      // ACKs leave in channel 0 arrival order; an ACK out of order is
      // reported and still retires the change it names
      position = -1;
      foreach (changes_in_block[index])
        if (position < 0 && flit[15:4] == changes_in_block[index].source && flit[19:16] == changes_in_block[index].kind
            && flit[75:20] == changes_in_block[index].handle)
          position = index;
      if (position < 0) begin
        fail($sformatf("ACK to %h type %0d handle %h that no change is waiting for", flit[15:4], flit[19:16],
                       flit[75:20]));
        return;
      end
      if (position > 0)
        fail($sformatf("ACK of type %0d handle %h overtook %0d earlier changes (first: type %0d handle %h)",
                       flit[19:16], flit[75:20], position, changes_in_block[0].kind, changes_in_block[0].handle));
      change = changes_in_block[position];
      changes_in_block.delete(position);
      channel0_answered(cycle - change.arrived);
      model.acknowledged(change.handle, change.kind, change.version, cycle);
      last_ack_cycle = cycle;
      count_acks++;
    endfunction

    function automatic void channel0_answered(longint waited);
      if (waited > channel0_wait_most)
        channel0_wait_most = waited;
    endfunction

    // A message still unanswered when its bound runs out is reported once.
    function automatic void check_channel0_waits();
      if (channel0_bound <= 0)
        return;
      foreach (changes_in_block[index])
        if (cycle - changes_in_block[index].arrived == channel0_bound + 1)
          fail($sformatf("%s of handle %h arrived in cycle %0d and has no ACK after %0d cycles",
                         changes_in_block[index].kind == MSG_MIGRATE ? "MIGRATE" : "INVALIDATE",
                         changes_in_block[index].handle, changes_in_block[index].arrived, channel0_bound));
      foreach (remote_lookups[key])
        if (remote_lookups[key].in_block && cycle - remote_lookups[key].begun == channel0_bound + 1)
          fail($sformatf("REMOTE_LOOKUP of handle %h arrived in cycle %0d and has no REMOTE_RSP after %0d cycles",
                         remote_lookups[key].handle, remote_lookups[key].begun, channel0_bound));
    endfunction

    function automatic void count_answer(logic [3:0] status);
      if (status == STATUS_OK)
        count_hits++;
      if (status >= STATUS_BOUNDS && status <= STATUS_NO_OBJECT)
        count_faults++;
      count_hops += model.matched_hops;
      count_hops_most += model.matched_hops_most;
    endfunction

    // Receive credits from the block
    function automatic void count_rx_credits();
      if (s_rx_credit == 2'b00 || partner_in_reset)
        return;
      if (!credits_seen_since_reset && rst_n)
        credits_seen_since_reset = 1'b1;
      if (!rx_initial_done) begin
        if (s_rx_credit != 2'b11) begin
          fail($sformatf("initial receive credit pulse %b, expected both channels together", s_rx_credit));
          rx_initial_done = 1'b1;
        end
        rx_initial_pulses++;
        if (rx_initial_pulses == RX_BUFFERS)
          rx_initial_done = 1'b1;
      end
      for (int channel = 0; channel < 2; channel++)
        if (s_rx_credit[channel]) begin
          rx_credit[channel]++;
          if (channel == 1 && log_fills)
            fill_credits.push_back(cycle);
          if (rx_credit[channel] > RX_BUFFERS)
            fail($sformatf("receive credits on channel %0d exceed the %0d buffers", channel, RX_BUFFERS));
        end
    endfunction

    function automatic void check_initial_credit_run();
      if (!rx_initial_done && rx_initial_pulses > 0 && s_rx_credit == 2'b00 && !partner_in_reset) begin
        fail($sformatf("initial receive credits stopped after %0d cycles, expected %0d consecutive",
                       rx_initial_pulses, RX_BUFFERS));
        rx_initial_done = 1'b1;
      end
    endfunction

    // LSU responses
    function automatic void answer_lsu_response();
      bit ready;
      ready = 1'b0;
      if (rsp_ready_mode == READY_HIGH)
        ready = 1'b1;
      if (rsp_ready_mode == READY_TOGGLE)
        ready = rsp_toggle;
      if (rsp_ready_mode == READY_RANDOM)
        ready = chance(rsp_ready_percent);
      rsp_toggle = !rsp_toggle;
      if (!rst_n)
        ready = 1'b0;
      lsu_rsp_ready = ready;

      // a waiting response leaves in every cycle in which ready is high
      if (check_r12 && ready && !s_rsp_valid)
        foreach (id_busy[id])
          if (id_busy[id] && id_lookup[id].hit && id_accepted[id] + HIT_LATENCY <= cycle) begin
            fail($sformatf("lsu_rsp_ready high and the response of id %0d (taken in cycle %0d) waits, but no response leaves",
                           id, id_accepted[id]));
            break;
          end

      if (s_rsp_valid && ready)
        take_lsu_response(s_rsp_data);
    endfunction

    function automatic void take_lsu_response(logic [71:0] data);
      logic [7:0] id;
      logic [3:0] status;
      address_t   address;
      node_t      home;
      lookup_t    lookup;
      int         latency;
      id = data[7:0];
      status = data[11:8];
      address = data[59:12];
      home = data[71:60];
      lsu_responses++;
      last_response_cycle = cycle;
      if (check_r12)
        r12_sent++;
      if (!id_busy[id]) begin
        fail($sformatf("LSU response with id %0d that no lookup is waiting for: %h", id, data));
        return;
      end
      lookup = id_lookup[id];
      id_answered[id] = cycle;
      latency = int'(cycle - id_accepted[id]);
      if (latency > response_wait_most)
        response_wait_most = latency;
      if (lookup.expect_no_object) begin
        if (status != STATUS_NO_OBJECT || address != '0 || home != '0)
          fail($sformatf("LSU response id %0d handle %h filled with another handle's tag: status %0d address %h home %h, expected NO_OBJECT",
                         id, lookup.handle, status, address, home));
        else
          count_faults++;
      end else if (lookup.limit_probe && status == STATUS_HOP_LIMIT && address == '0 && home == '0) begin
        probe_accepted.push_back(id_accepted[id]);
        probe_old_limit.push_back(1'b1);
        count_faults++;
        count_hops += probe_old_hops;
        count_hops_most += probe_old_hops;
      end else if (!model.check_answer(lookup.handle, lookup.offset, lookup.mask, 1'b0, id_accepted[id], cycle, status, address,
                              home)) begin
        fail($sformatf("LSU response id %0d handle %h offset %h mask %h: status %0d address %h home %h, expected %s (stub in memory %h)",
                       id, lookup.handle, lookup.offset, lookup.mask, status, address, home, model.expected_text,
                       model.current_stub(lookup.handle)));
        if (debug_ports)
          $display("VERSIONS%s", model.describe_versions(lookup.handle));
      end else begin
        count_answer(status);
        if (lookup.limit_probe) begin
          probe_accepted.push_back(id_accepted[id]);
          probe_old_limit.push_back(1'b0);
        end
        if (lookup.timed && latency != HIT_LATENCY + 2 * model.matched_hops)
          fail($sformatf("lookup id %0d of handle %h with %0d hops answered in cycle %0d, expected cycle %0d",
                         id, lookup.handle, model.matched_hops, latency, HIT_LATENCY + 2 * model.matched_hops));
        if (lookup.timed && latency > latency_worst)
          latency_worst = latency;
      end
      id_busy[id] = 1'b0;
      lsu_in_flight--;
    endfunction

    // LSU requests
    function automatic void present_lsu_request();
      if (s_req_ready && rst_n && !ready_seen_since_reset) begin
        ready_seen_since_reset = 1'b1;
        ready_first_cycle = cycle;
      end

      if (!lsu_presenting && lsu_queue.size() > 0 && !chance(lsu_gap_percent)) begin
        int id;
        id = -1;
        for (int step = 0; step < 256; step++)
          if (!id_busy[(next_id + step) % 256]) begin
            id = (next_id + step) % 256;
            break;
          end
        if (id >= 0) begin
          lsu_current = lsu_queue.pop_front();
          lsu_current_id = 8'(id);
          next_id = (id + 1) % 256;
          lsu_presenting = 1'b1;
        end
      end

      lsu_req_valid = lsu_presenting && !reset_settling();
      lsu_req_data = '0;
      if (garbage_inputs && !lsu_req_valid)
        lsu_req_data = 116'(random128());
      if (lsu_req_valid)
        lsu_req_data = lsu_request(lsu_current.handle, lsu_current.offset, lsu_current_id, lsu_current.mask);

      // a request taken in a cycle that ends in reset is lost
      if (lsu_req_valid && s_req_ready && rst_n) begin
        id_busy[lsu_current_id] = 1'b1;
        id_lookup[lsu_current_id] = lsu_current;
        id_accepted[lsu_current_id] = cycle;
        last_taken_id = lsu_current_id;
        lsu_in_flight++;
        lsu_accepts++;
        count_lookups++;
        lsu_presenting = 1'b0;
      end
    endfunction

    // Fills that are due join channel 1
    function automatic void release_fills();
      int index;
      index = 0;
      while (index < fetches.size()) begin
        if (!fetches[index].held && fetches[index].due <= cycle) begin
          queue_fill(fetches[index], garbage_inputs);
          fetches.delete(index);
        end else begin
          index++;
        end
      end
    endfunction

    function automatic bit can_send(int channel);
      if (channel == 0)
        return rx_queue0.size() > 0 && rx_credit[0] > 0 && rx_queue0[0].not_before <= cycle;
      return rx_queue1.size() > 0 && rx_credit[1] > 0 && rx_queue1[0].not_before <= cycle;
    endfunction

    // Flits into the block
    function automatic void send_rx_flit();
      int       channel;
      rx_item_t item;
      bit       ready0;
      bit       ready1;
      net_rx_valid = 1'b0;
      net_rx_vc = 1'b0;
      net_rx_flit = '0;
      if (garbage_inputs)
        net_rx_flit = random128();

      if (!rst_n && junk_in_reset && !reset_settling()) begin
        net_rx_valid = 1'b1;
        net_rx_vc = cycle[0];
        net_rx_flit = cycle[0] ? fill_first_flit(6'd0, 1'b0, reset_number, '1)
                               : remote_lookup_flit(12'hFFF, 8'hEE, '1);
        return;
      end
      if (partner_in_reset || !rst_n)
        return;

      ready0 = can_send(0);
      ready1 = can_send(1);
      if (!ready0 && !ready1)
        return;
      if (fill_second_pending && ready1) begin
        channel = (ready0 && rx_prefer == 0) ? 0 : 1;
      end else if (ready0 && ready1) begin
        channel = rx_prefer;
        if (rx_prefer > 1)
          channel = random_range(0, 1);
      end else begin
        channel = ready0 ? 0 : 1;
      end
      if (!chance(rx_send_percent))
        return;

      if (channel == 0)
        item = rx_queue0.pop_front();
      if (channel == 1)
        item = rx_queue1.pop_front();
      rx_credit[channel]--;
      net_rx_valid = 1'b1;
      net_rx_vc = channel[0];
      net_rx_flit = item.flit;

      case (item.kind)
        ITEM_LOOKUP: begin
          remote_lookups[item.key].in_block = 1'b1;
          remote_lookups[item.key].begun = cycle;
          count_remote++;
        end
        ITEM_CHANGE: begin
          change_records[item.key].arrived = cycle;
          changes_in_block.push_back(change_records[item.key]);
          last_change_sent = cycle;
        end
        ITEM_FILL_FIRST: begin
          fill_second_pending = 1'b1;
          model.fill_sent(item.handle, cycle);
          if (item.valid_stub && item.reset_number == reset_number)
            count_fills++;
        end
        ITEM_FILL_SECOND: begin
          fill_second_pending = 1'b0;
          if (log_fills)
            fill_arrivals.push_back(cycle);
        end
        default: begin
          if (channel == 1 && item.flit[3:0] == MSG_FILL)
            fill_second_pending = 1'b1;
          else if (channel == 1)
            fill_second_pending = 1'b0;
        end
      endcase
    endfunction

    // Transmit credits to the block
    function automatic void return_tx_credits();
      net_tx_credit = 2'b00;
      if (partner_in_reset || !rst_n)
        return;
      if (tx_initial_pending && cycle >= partner_release_cycle + PARTNER_CREDIT_GAP) begin
        tx_owed[0] += tx_capacity[0];
        tx_owed[1] += tx_capacity[1];
        tx_initial_pending = 1'b0;
      end
      while (tx_return_due0.size() > 0 && tx_return_due0[0] <= cycle) begin
        void'(tx_return_due0.pop_front());
        tx_owed[0]++;
      end
      while (tx_return_due1.size() > 0 && tx_return_due1[0] <= cycle) begin
        void'(tx_return_due1.pop_front());
        tx_owed[1]++;
      end
      for (int channel = 0; channel < 2; channel++)
        if (tx_owed[channel] > 0 && !tx_withhold[channel]) begin
          net_tx_credit[channel] = 1'b1;
          tx_owed[channel]--;
          tx_block_credit[channel]++;
        end
    endfunction

    // One trace line a cycle from the end of the first reset.
    function automatic void trace_cycle();
      logic [TRACE_WIDTH-1:0] line;
      logic [511:0]           inputs;
      logic [31:0]            fold;
      longint                 index;
      if (cycle < trace_start)
        return;
      inputs = {lsu_req_valid, lsu_req_data, lsu_rsp_ready, net_rx_valid, net_rx_vc, net_rx_flit, net_tx_credit,
                rst_n, ring_rst_n, ring_in_valid, ring_in_data};
      fold = '0;
      for (int word = 0; word < 16; word++)
        fold = fold ^ inputs[word*32 +: 32];
      input_checksum = {input_checksum[30:0], input_checksum[31]} ^ fold;
      line = {4'hA, input_checksum, 5'b0, s_req_ready, s_rsp_valid, s_rsp_data, s_rx_credit, s_tx_valid, s_tx_vc,
              s_tx_flit, s_ring_valid, s_ring_data};
      if (record_trace)
        $display("TRACE %h", line);
      if (!trace_compare)
        return;

      index = cycle - trace_start;
      if (index >= trace_lines) begin
        if (!trace_short_reported)
          fail($sformatf("the recorded trace ends after %0d cycles, shorter than the run", trace_lines));
        trace_short_reported = 1'b1;
        return;
      end
      if (line !== trace_memory[index]) begin
        logic [TRACE_WIDTH-1:0] expected;
        expected = trace_memory[index];
        trace_mismatches++;
        if (trace_mismatches <= 8) begin
          if (expected[291:260] != line[291:260])
            fail($sformatf("trace cycle %0d: the bench's inputs differ from the recording (checksum %h, recorded %h)",
                           index, line[291:260], expected[291:260]));
          if (expected[254] != line[254])
            fail($sformatf("trace cycle %0d: lsu_req_ready %b, recorded %b", index, line[254], expected[254]));
          if (expected[253:181] != line[253:181])
            fail($sformatf("trace cycle %0d: lsu_rsp_valid/data %b/%h, recorded %b/%h", index, line[253],
                           line[252:181], expected[253], expected[252:181]));
          if (expected[180:179] != line[180:179])
            fail($sformatf("trace cycle %0d: net_rx_credit %b, recorded %b", index, line[180:179], expected[180:179]));
          if (expected[178:49] != line[178:49])
            fail($sformatf("trace cycle %0d: net_tx_valid/vc/flit %b/%b/%h, recorded %b/%b/%h", index, line[178],
                           line[177], line[176:49], expected[178], expected[177], expected[176:49]));
          if (expected[48:0] != line[48:0])
            fail($sformatf("trace cycle %0d: ring_out_valid/data %b/%h, recorded %b/%h", index, line[48],
                           line[47:0], expected[48], expected[47:0]));
        end
      end
    endfunction

    function automatic void clk_step();
      cycle++;
      sample_outputs();
      if (debug_ports)
        $display("PORTS %0d req %b%b rsp %b%b tx %b%0d:%0d credit_in %b rx %b%0d:%0d credit_out %b rst %b",
                 cycle, lsu_req_valid, s_req_ready, s_rsp_valid, lsu_rsp_ready, s_tx_valid, s_tx_vc, s_tx_flit[3:0],
                 net_tx_credit, net_rx_valid, net_rx_vc, net_rx_flit[3:0], s_rx_credit, rst_n);
      track_clk_reset();
      if (cycle >= 6)
        judge_outputs = 1'b1;

      // outputs before the reset has acted are not looked at
      if (!judge_outputs) begin
        s_req_ready = 1'b0;
        s_rsp_valid = 1'b0;
        s_rx_credit = 2'b00;
        s_tx_valid = 1'b0;
      end
      check_clk_outputs();

      // after an unknown has been reported, the agents read it as 0
      s_req_ready = s_req_ready === 1'b1;
      s_rsp_valid = s_rsp_valid === 1'b1;
      s_rx_credit = {s_rx_credit[1] === 1'b1, s_rx_credit[0] === 1'b1};
      s_tx_valid = s_tx_valid === 1'b1;
      s_tx_vc = s_tx_vc === 1'b1;

      // note the cycles in which new configuration values may take effect
      if (config_changing)
        last_config_cycle = cycle;
      receive_tx_flit();
      check_channel0_waits();
      check_initial_credit_run();
      count_rx_credits();
      answer_lsu_response();
      present_lsu_request();
      release_fills();
      send_rx_flit();
      return_tx_credits();
      scan_en = 1'b0;
      test_mode = test_mode_level;
      scan_in = '0;
      trace_cycle();
      if (cycle >= watchdog_limit && !finished) begin
        fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_limit));
        finish_run();
      end
    endfunction

    task automatic run_clk_agents();
      forever begin
        longint target;
        @(posedge clk);
        target = clear_of_ring(clk_edge_ps + (clk_period_ps * 3) / 10);
        wait_ps(target - clk_edge_ps);
        clk_step();
      end
    endtask

    // ------------------------------------------------------------------
    // Ring domain agent
    // ------------------------------------------------------------------

    function automatic logic [31:0] known_register(logic [5:0] register_address, output bit known);
      known = 1'b1;
      case (register_address)
        REG_ID:        return BLOCK_ID;
        REG_HOP_LIMIT: return {28'h0, ring_hop_limit};
        REG_EPOCH:     return {20'h0, ring_epoch};
        REG_STUB_NODE: return {20'h0, ring_stub_node};
        REG_STATUS, REG_LOOKUPS, REG_REMOTE_LOOKUPS, REG_HITS, REG_HOPS, REG_FILLS, REG_FAULTS, REG_INVALIDATIONS,
        REG_REPLAYS: begin
          known = 1'b0;
          return '0;
        end
        default:       return '0;
      endcase
    endfunction

    function automatic void ring_write_effect(logic [5:0] register_address, logic [31:0] data);
      config_changing = 1'b1;
      case (register_address)
        REG_HOP_LIMIT: ring_hop_limit = data[3:0];
        REG_EPOCH:     ring_epoch = data[11:0];
        REG_STUB_NODE: ring_stub_node = data[11:0];
        default: ;
      endcase
    endfunction

    function automatic void check_ring_word(logic [47:0] word_in, logic [47:0] word_out);
      logic [7:0]  position;
      logic [1:0]  op;
      logic [5:0]  register_address;
      logic [31:0] data;
      logic [47:0] expected;
      bit          known;
      position = word_in[47:40];
      op = word_in[39:38];
      register_address = word_in[37:32];
      data = word_in[31:0];
      expected = word_in;
      if (op == RING_READ || op == RING_WRITE) begin
        if (position != 8'd0) begin
          expected[47:40] = position - 8'd1;
        end else if (op == RING_WRITE) begin
          expected[39:38] = RING_WRITE_DONE;
          ring_write_effect(register_address, data);
        end else begin
          expected[39:38] = RING_READ_DATA;
          expected[31:0] = known_register(register_address, known);
          if (!known)
            expected[31:0] = word_out[31:0];
        end
      end
      if (word_out != expected)
        fail($sformatf("ring word %h left as %h, expected %h", word_in, word_out, expected));
    endfunction

    function automatic void ring_step();
      bit steady;
      bit settling;
      bit gap;
      ring_cycle++;
      r_ring_valid = ring_out_valid;
      r_ring_data = ring_out_data;

      if (!ring_rst_n && ring_rst_previous)
        ring_fall_cycle = ring_cycle;
      if (ring_rst_n && !ring_rst_previous)
        ring_rise_cycle = ring_cycle;
      ring_rst_previous = ring_rst_n;
      if (ring_cycle >= 6)
        ring_judge = 1'b1;
      if (!ring_judge)
        r_ring_valid = 1'b0;
      if (ring_judge)
        report_unknown(7, "ring_out_valid", $isunknown(r_ring_valid), 1'b1);
      r_ring_valid = r_ring_valid === 1'b1;
      steady = ring_rst_n && ring_cycle >= ring_rise_cycle + 4;

      if (ring_judge) begin
        report_unknown(8, "ring_out_data", $isunknown(r_ring_data), r_ring_valid);
        if (!r_ring_valid && r_ring_data != '0)
          fail($sformatf("ring_out_data %h while ring_out_valid is low", r_ring_data));
        if (r_ring_valid && !ring_rst_n && ring_cycle >= ring_fall_cycle + 3)
          fail("ring_out_valid high from the third cycle after ring_rst_n fell");
      end

      // every word leaves one cycle after it entered, changed as specified
      if (ring_judge) begin
        if (ring_previous_valid && !ring_previous_in_reset) begin
          if (r_ring_valid)
            check_ring_word(ring_previous_word, r_ring_data);
          else if (ring_previous_steady)
            fail($sformatf("ring word %h was lost", ring_previous_word));
        end else if (r_ring_valid) begin
          fail($sformatf("ring word %h left, but the word before it entered in reset or none did", r_ring_data));
        end
      end
      if (r_ring_valid)
        ring_answers.push_back(r_ring_data);
      if (r_ring_valid && log_answer_cycles)
        ring_answer_cycles.push_back(cycle);

      // registers return to their reset values once the reset has arrived
      if (!ring_rst_n && ring_cycle >= ring_fall_cycle + 2) begin
        config_changing = 1'b1;
        ring_hop_limit = 4'd8;
        ring_epoch = '0;
        ring_stub_node = '0;
      end

      // next word, none while the reset settles; each draw and pop stands
      // alone, because Verilator merges the arms of an if-else into one
      // expression and evaluates the calls of both
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      settling = !ring_rst_n && ring_cycle < ring_fall_cycle + 3;
      gap = 1'b0;
      if (!settling && ring_queue.size() > 0 && ring_gap_percent > 0)
        gap = ring_random64() % 100 < 64'(ring_gap_percent);
      if (!settling && ring_queue.size() > 0 && !gap)
        ring_in_valid = 1'b1;
      if (ring_in_valid)
        ring_in_data = ring_queue.pop_front();
      if (!ring_in_valid && !settling && garbage_inputs)
        ring_in_data = 48'(ring_random64());
      if (!ring_rst_n && junk_in_reset && ring_cycle >= ring_fall_cycle + 3) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(8'd0, RING_WRITE, REG_HOP_LIMIT, 32'h3);
      end
      ring_previous_valid = ring_in_valid;
      ring_previous_word = ring_in_data;
      ring_previous_in_reset = !ring_rst_n && ring_cycle >= ring_fall_cycle + 2;
      ring_previous_steady = steady;
    endfunction

    task automatic run_ring_agent();
      forever begin
        longint target;
        @(posedge ring_clk);
        target = clear_of_clk(ring_edge_ps_now + RING_STEP_PS);
        wait_ps(target - ring_edge_ps_now);
        ring_step();
      end
    endtask

    // ------------------------------------------------------------------
    // Ring tasks
    // ------------------------------------------------------------------

    task automatic ring_transaction(logic [47:0] word, output logic [47:0] answer, output bit answered);
      int waited;
      next_ring_cycle();
      ring_answers.delete();
      ring_queue.push_back(word);
      answered = 1'b0;
      answer = '0;
      waited = 0;
      while (ring_answers.size() == 0 && waited < 40) begin
        next_ring_cycle();
        waited++;
      end
      if (ring_answers.size() > 0) begin
        answer = ring_answers.pop_front();
        answered = 1'b1;
      end
    endtask

    task automatic ring_read(logic [5:0] register_address, output logic [31:0] data);
      logic [47:0] answer;
      bit          answered;
      ring_transaction(ring_word(8'd0, RING_READ, register_address, 32'h0), answer, answered);
      data = answer[31:0];
      if (!answered)
        fail($sformatf("no answer to a ring read of register %h", register_address));
    endtask

    task automatic ring_write(logic [5:0] register_address, logic [31:0] data);
      logic [47:0] answer;
      bit          answered;
      ring_transaction(ring_word(8'd0, RING_WRITE, register_address, data), answer, answered);
      if (!answered)
        fail($sformatf("no answer to a ring write of register %h", register_address));
    endtask

    // Wait until the clk domain has applied the latest configuration word.
    task automatic wait_configuration(string reason);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        ring_read(REG_STATUS, status);
        polls++;
      end while (!status[0] && polls < 20);
      if (!status[0])
        fail($sformatf("STATUS[0] still 0 after %0s", reason));
      if (status[1])
        fail("STATUS[1] (stale forward) is 1 in the base revision");
      if (status[7:4] != reset_number)
        fail($sformatf("STATUS reset number %0d, expected %0d", status[7:4], reset_number));
      if (status[31:8] != '0 || status[3:2] != '0)
        fail($sformatf("STATUS %h has bits set that are not listed", status));
      cfg_hop_limit = ring_hop_limit;
      cfg_epoch = ring_epoch;
      cfg_stub_node = ring_stub_node;
      config_changing = 1'b0;
      model.hop_limit = effective_hop_limit(cfg_hop_limit);
    endtask

    task automatic configure(logic [5:0] register_address, logic [31:0] data);
      ring_write(register_address, data);
      wait_configuration($sformatf("a write of register %h", register_address));
    endtask

    task automatic check_counters(string label, bit exact_hops, bit exact_fills, int replays_at_least = 0);
      logic [31:0] value;
      next_ring_cycle(COPY_RING_CYCLES + 8);
      ring_read(REG_LOOKUPS, value);
      if (value != 32'(count_lookups))
        fail($sformatf("%s: LOOKUPS reads %0d, expected %0d", label, value, count_lookups));
      ring_read(REG_REMOTE_LOOKUPS, value);
      if (value != 32'(count_remote))
        fail($sformatf("%s: REMOTE_LOOKUPS reads %0d, expected %0d", label, value, count_remote));
      ring_read(REG_HITS, value);
      if (value != 32'(count_hits))
        fail($sformatf("%s: HITS reads %0d, expected %0d", label, value, count_hits));
      ring_read(REG_FAULTS, value);
      if (value != 32'(count_faults))
        fail($sformatf("%s: FAULTS reads %0d, expected %0d", label, value, count_faults));
      ring_read(REG_INVALIDATIONS, value);
      if (value != 32'(count_acks))
        fail($sformatf("%s: INVALIDATIONS reads %0d, expected %0d", label, value, count_acks));
      ring_read(REG_HOPS, value);
      if (exact_hops && (value < 32'(count_hops) || value > 32'(count_hops_most)))
        fail($sformatf("%s: HOPS reads %0d, expected %0d to %0d", label, value, count_hops, count_hops_most));
      if (!exact_hops && value < 32'(count_hops))
        fail($sformatf("%s: HOPS reads %0d, fewer than the %0d hops answered", label, value, count_hops));
      ring_read(REG_FILLS, value);
      if (exact_fills && value != 32'(count_fills))
        fail($sformatf("%s: FILLS reads %0d, expected %0d", label, value, count_fills));
      if (!exact_fills && value > 32'(count_fills))
        fail($sformatf("%s: FILLS reads %0d, more than the %0d fills sent", label, value, count_fills));
      ring_read(REG_REPLAYS, value);
      if (value < 32'(replays_at_least))
        fail($sformatf("%s: REPLAYS reads %0d, expected at least %0d", label, value, replays_at_least));
      if (exact_hops && replays_at_least == 0 && value != 0)
        fail($sformatf("%s: REPLAYS reads %0d where nothing could restart", label, value));
    endtask

    // Read one counter once its copy has caught up with the clk domain.
    task automatic read_counter(logic [5:0] register_address, output logic [31:0] value);
      next_ring_cycle(COPY_RING_CYCLES + 8);
      ring_read(register_address, value);
    endtask

    // ------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------

    function automatic bit network_idle();
      return rx_queue0.size() == 0 && rx_queue1.size() == 0 && fetches.size() == 0 && remote_lookups.size() == 0
             && changes_in_block.size() == 0;
    endfunction

    function automatic bit lsu_idle();
      return lsu_queue.size() == 0 && !lsu_presenting && lsu_in_flight == 0;
    endfunction

    function automatic void report_outstanding(string label);
      int shown;
      shown = 0;
      foreach (id_busy[id])
        if (id_busy[id] && shown < 6) begin
          fail($sformatf("%s: lookup id %0d of handle %h taken in cycle %0d has no response", label, id,
                         id_lookup[id].handle, id_accepted[id]));
          shown++;
        end
      foreach (remote_lookups[key])
        if (shown < 10) begin
          fail($sformatf("%s: remote lookup of handle %h (%s) has no response", label, remote_lookups[key].handle,
                         remote_lookups[key].in_block ? "in the block" : "not yet sent"));
          shown++;
        end
      foreach (changes_in_block[index])
        if (shown < 14) begin
          fail($sformatf("%s: change of type %0d of handle %h has no ACK", label, changes_in_block[index].kind,
                         changes_in_block[index].handle));
          shown++;
        end
      if (lsu_queue.size() > 0 || lsu_presenting)
        fail($sformatf("%s: %0d LSU requests not taken", label, lsu_queue.size() + lsu_presenting));
      if (fetches.size() > 0)
        fail($sformatf("%s: %0d fetches held", label, fetches.size()));
      abandon_outstanding();
      if (rx_queue0.size() + rx_queue1.size() > 0)
        fail($sformatf("%s: %0d flits not sent (credits %0d %0d)", label, rx_queue0.size() + rx_queue1.size(),
                       rx_credit[0], rx_credit[1]));
    endfunction

    // Forget what the block never answered, so that later phases can run.
    function automatic void abandon_outstanding();
      int keys[$];
      foreach (id_busy[id])
        id_busy[id] = 1'b0;
      lsu_in_flight = 0;
      lsu_queue.delete();
      lsu_presenting = 1'b0;
      foreach (remote_lookups[key])
        if (remote_lookups[key].in_block)
          keys.push_back(key);
      foreach (keys[index])
        remote_lookups.delete(keys[index]);
      foreach (changes_in_block[index])
        model.acknowledged(changes_in_block[index].handle, changes_in_block[index].kind,
                           changes_in_block[index].version, cycle);
      changes_in_block.delete();
      hold_fills = 1'b0;
      release_all_fetches();
    endfunction

    task automatic wait_lsu_idle(string label, int limit = 3000);
      int waited;
      waited = 0;
      while (!lsu_idle() && waited < limit) begin
        next_cycle();
        waited++;
      end
      if (!lsu_idle())
        report_outstanding($sformatf("%s, after %0d cycles", label, limit));
    endtask

    task automatic wait_idle(string label, int limit = 4000);
      int waited;
      waited = 0;
      while (!(lsu_idle() && network_idle()) && waited < limit) begin
        next_cycle();
        waited++;
      end
      if (!(lsu_idle() && network_idle()))
        report_outstanding($sformatf("%s, after %0d cycles", label, limit));
      next_cycle(4);
    endtask

    // Wait until every buffer and credit is back home.
    task automatic check_credits_home(string label);
      int waited;
      waited = 0;
      while ((rx_credit[0] != RX_BUFFERS || rx_credit[1] != RX_BUFFERS) && waited < 200) begin
        next_cycle();
        waited++;
      end
      if (rx_credit[0] != RX_BUFFERS || rx_credit[1] != RX_BUFFERS)
        fail($sformatf("%s: receive credits %0d and %0d when idle, expected %0d each", label, rx_credit[0],
                       rx_credit[1], RX_BUFFERS));
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    task automatic wait_lsu_ready(string label);
      int waited;
      waited = 0;
      while (!ready_seen_since_reset && waited < READY_AFTER_RESET + 40) begin
        next_cycle();
        waited++;
      end
      if (!ready_seen_since_reset)
        fail($sformatf("%s: lsu_req_ready never rose after reset", label));
      while (!rx_initial_done && waited < READY_AFTER_RESET + 60) begin
        next_cycle();
        waited++;
      end
      if (!rx_initial_done)
        fail($sformatf("%s: initial receive credits never came", label));
    endtask

    // rst_n alone, asserted early in a clk cycle. The network partner leaves
    // its own reset skew cycles after the block's release.
    task automatic pulse_clk_reset(int length, int skew = 0);
      next_cycle();
      rst_n = 1'b0;
      next_cycle(length - 4);
      partner_skew = skew;
      partner_release_cycle = cycle + 1 + 4 + skew;
      next_cycle(4);
      rst_n = 1'b1;
    endtask

    // ring_rst_n alone; ring words are sent again once the release has
    // passed the synchronizer.
    task automatic pulse_ring_reset(int length);
      next_ring_cycle();
      ring_rst_n = 1'b0;
      next_ring_cycle(length);
      ring_rst_n = 1'b1;
      next_ring_cycle(4);
    endtask

    task automatic clk_reset(string label, int length = RST_MIN_CYCLES, int skew = 0);
      pulse_clk_reset(length, skew);
      wait_lsu_ready(label);
      wait_configuration(label);
    endtask

    task automatic ring_reset(string label, int length = RING_RST_MIN);
      pulse_ring_reset(length);
      wait_configuration(label);
    endtask

    // Both resets together: the network must hold no fill for the block.
    task automatic both_resets(string label, int clk_length = RST_MIN_CYCLES, int ring_length = RING_RST_MIN);
      fork
        pulse_clk_reset(clk_length);
        pulse_ring_reset(ring_length);
      join
      wait_lsu_ready(label);
      wait_configuration(label);
    endtask

    // Power-up: both resets from time 0 at their minimum lengths, with a
    // lookup, a ring write and flits offered while they are asserted.
    task automatic power_up();
      phase("power-up reset");
      junk_in_reset = 1'b1;
      lsu_send(make_lookup(new_object(1), 48'h10, 4'h1));
      fork
        begin
          next_ring_cycle(RING_RST_MIN);
          ring_rst_n = 1'b1;
        end
        begin
          next_cycle(RST_MIN_CYCLES - 4);
          partner_release_cycle = cycle + 1 + 4;
          next_cycle(4);
          rst_n = 1'b1;
        end
      join
      junk_in_reset = 1'b0;
      wait_lsu_ready("power-up");
      if (lsu_presenting || lsu_queue.size() != 0)
        fail("the lookup offered in reset was not taken in the first ready cycle");
      wait_configuration("power-up");
      read_expect(REG_HOP_LIMIT, 32'd8, "after a write offered in reset");
      wait_idle("power-up");
    endtask

    // ------------------------------------------------------------------
    // Finish
    // ------------------------------------------------------------------

    function automatic void finish_run();
      finished = 1'b1;
      $display("SUMMARY test %s: %0d cycles, %0d lookups, %0d fetches, %0d errors", test_name, cycle, lsu_accepts,
               fetch_count, error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    // ------------------------------------------------------------------
    // Test helpers
    // ------------------------------------------------------------------

    // Objects in sets of their own, looked up once so that they are cached.
    task automatic build_pool(int count, int first_set, string label);
      for (int index = 0; index < count; index++) begin
        handle_t handle;
        handle = new_object((first_set + index) % 256);
        pool.push_back(handle);
        lsu_send(good_lookup(handle));
      end
      wait_idle(label);
    endtask

    function automatic handle_t pick(handle_t handles[$]);
      return handles[random_range(0, handles.size() - 1)];
    endfunction

    function automatic bit change_outstanding(handle_t handle);
      foreach (changes_in_block[index])
        if (changes_in_block[index].handle == handle)
          return 1'b1;
      foreach (rx_queue0[index])
        if (rx_queue0[index].kind == ITEM_CHANGE && rx_queue0[index].handle == handle)
          return 1'b1;
      return 1'b0;
    endfunction

    task automatic wait_for_fetch(handle_t handle, output int index);
      int waited;
      waited = 0;
      index = find_fetch(handle);
      while (index < 0 && waited < 300) begin
        next_cycle();
        waited++;
        index = find_fetch(handle);
      end
      if (index < 0)
        fail($sformatf("no STUB_FETCH of handle %h", handle));
    endtask

    task automatic wait_for_ack(int limit = 400);
      int waited;
      waited = 0;
      while ((changes_in_block.size() > 0 || rx_queue0.size() > 0) && waited < limit) begin
        next_cycle();
        waited++;
      end
    endtask

    // Wait for the lookups of one handle, or of its whole set, and for the
    // changes in flight, while the fetches of others stay held. Their own
    // fetches are answered 30 cycles late, to let a second fetch from the
    // same entry show before the fill.
    task automatic finish_lookups(handle_t handle, int others, string label, bit whole_set = 1'b0);
      int waited;
      waited = 0;
      while ((lsu_in_flight > others || lsu_queue.size() > 0 || lsu_presenting || changes_in_block.size() > 0
              || rx_queue0.size() > 0) && waited < 600) begin
        foreach (fetches[index])
          if ((fetches[index].handle == handle || (whole_set && fetches[index].handle[7:0] == handle[7:0]))
              && fetches[index].held && cycle >= fetches[index].seen + 30)
            release_fetch(index, cycle);
        next_cycle();
        waited++;
      end
      if (waited >= 600)
        report_outstanding($sformatf("%s, after 600 cycles", label));
    endtask

    function automatic int fetches_of(handle_t handle);
      int count;
      count = 0;
      foreach (fetches[index])
        if (fetches[index].handle == handle)
          count++;
      return count;
    endfunction

    function automatic int times_fetched(handle_t handle);
      return fetches_of_handle.exists(handle) ? fetches_of_handle[handle] : 0;
    endfunction

    function automatic int fetch_seen_at(handle_t handle, longint seen);
      foreach (fetches[index])
        if (fetches[index].handle == handle && fetches[index].seen == seen)
          return index;
      return -1;
    endfunction

    // Send one held fill that no entry waits on. It must return its two
    // buffers and answer no lookup.
    task automatic expect_fill_dropped(int index, string label);
      longint responses;
      int     waited;
      if (index < 0) begin
        fail($sformatf("%s: the fill to drop is not held", label));
        return;
      end
      responses = lsu_responses;
      release_fetch(index, cycle);
      next_cycle(2);
      waited = 0;
      while ((rx_queue1.size() > 0 || rx_credit[1] != RX_BUFFERS) && waited < 100) begin
        next_cycle();
        waited++;
      end
      next_cycle(10);
      if (rx_credit[1] != RX_BUFFERS)
        fail($sformatf("%s: %0d of %0d channel 1 receive credits back", label, rx_credit[1], RX_BUFFERS));
      if (lsu_responses != responses)
        fail($sformatf("%s: %0d LSU responses left after the dropped fill", label, lsu_responses - responses));
    endtask

    // Wait until only count LSU lookups are left in the block.
    task automatic wait_in_flight(int count, string label, int limit = 300);
      int waited;
      waited = 0;
      while ((lsu_in_flight > count || lsu_queue.size() > 0 || lsu_presenting) && waited < limit) begin
        next_cycle();
        waited++;
      end
      if (lsu_in_flight > count || lsu_queue.size() > 0 || lsu_presenting)
        fail($sformatf("%s: %0d lookups still wait after %0d cycles, expected %0d", label,
                       lsu_in_flight + lsu_queue.size() + lsu_presenting, limit, count));
    endtask

    // The block has work queued for a channel, so it must not sit on a
    // credit for long.
    task automatic check_credits_used(int channel, string label);
      int idle_run;
      next_cycle(20);
      idle_run = 0;
      for (int step = 0; step < 60; step++) begin
        next_cycle();
        idle_run = tx_block_credit[channel] > 0 ? idle_run + 1 : 0;
        if (idle_run == 10) begin
          fail($sformatf("%s: the block holds %0d credits on channel %0d for 10 cycles with messages waiting", label,
                         tx_block_credit[channel], channel));
          break;
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------

    task automatic load_trace();
      for (int index = 0; index < TRACE_DEPTH; index++)
        trace_memory[index] = '0;
      $readmemh(TRACE_FILE, trace_memory);
      trace_lines = 0;
      while (trace_lines < TRACE_DEPTH && trace_memory[trace_lines][TRACE_WIDTH-1 -: 4] == 4'hA)
        trace_lines++;
      if (trace_lines == 0)
        fail($sformatf("%s is missing or empty: record it with tests/record_trace.sh", TRACE_FILE));
      else
        note($sformatf("trace of %0d cycles read from %s", trace_lines, TRACE_FILE));
      trace_compare = 1'b1;
    endtask

    task automatic test_workload();
      handle_t chains[$];
      handle_t hits[$];
      longint  first;
      longint  figure;
      watchdog_limit = 12000;
      if (!record_trace)
        load_trace();
      power_up();

      phase("warm-up: misses and fills");
      fill_delay_min = 6;
      fill_delay_max = 40;
      build_pool(48, 16, "warm-up");
      hits = pool;
      for (int index = 0; index < 8; index++) begin
        chains.push_back(new_chain(1 + index % 3, 80 + index * 4));
        lsu_send(good_lookup(chains[index]));
      end
      wait_idle("warm-up chains");

      phase("back-to-back hits");
      for (int index = 0; index < 1100; index++)
        lsu_send(good_lookup(hits[index % hits.size()], 1'b1));
      next_cycle(40);
      first = lsu_accepts;
      next_cycle(1000);
      figure = lsu_accepts - first;
      $display("FIGURE lookups_per_kcycle %0d", figure);
      if (figure < 1000)
        fail($sformatf("%0d lookups taken in 1000 cycles of back-to-back hits, expected 1000", figure));
      wait_lsu_idle("back-to-back hits");
      if (latency_worst > HIT_LATENCY)
        fail($sformatf("worst hit latency %0d cycles", latency_worst));

      phase("back-to-back hits, lsu_rsp_ready toggling");
      rsp_ready_mode = READY_TOGGLE;
      check_r12 = 1'b1;
      r12_sent = 0;
      for (int index = 0; index < 400; index++) begin
        lookup_t lookup;
        lookup = good_lookup(hits[index % hits.size()]);
        lookup.hit = 1'b1;
        lsu_send(lookup);
      end
      first = cycle;
      wait_lsu_idle("lsu_rsp_ready toggling");
      note($sformatf("%0d responses in %0d cycles with lsu_rsp_ready high every other cycle", r12_sent,
                     cycle - first));
      check_r12 = 1'b0;
      rsp_ready_mode = READY_HIGH;

      phase("mixed traffic");
      garbage_inputs = 1'b1;
      rsp_ready_mode = READY_RANDOM;
      rsp_ready_percent = 80;
      rx_send_percent = 80;
      for (int step = 0; step < 2600; step++) begin
        int choice;
        choice = random_range(0, 999);
        if (choice < 560) begin
          lsu_send(good_lookup(pick(hits)));
        end else if (choice < 640) begin
          lsu_send(good_lookup(pick(chains)));
        end else if (choice < 680) begin
          handle_t handle;
          handle = new_object(random_range(0, 255));
          hits.push_back(handle);
          lsu_send(good_lookup(handle));
        end else if (choice < 700) begin
          lsu_send(make_lookup(pick(hits), 48'hFFFF_FFFF_FFFF, 4'h1));
        end else if (choice < 730) begin
          remote_lookup(pick(hits));
        end else if (choice < 738) begin
          handle_t handle;
          handle = pick(hits);
          if (!change_outstanding(handle))
            move_object(handle);
        end else if (choice < 742) begin
          handle_t handle;
          handle = pick(hits);
          if (!change_outstanding(handle))
            migrate(handle, new_object(random_range(0, 255)));
        end
        if (lsu_queue.size() > 6)
          next_cycle(2);
        else
          next_cycle();
      end
      wait_idle("mixed traffic");
      garbage_inputs = 1'b0;
      rsp_ready_mode = READY_HIGH;
      rx_send_percent = 100;

      phase("hop latency");
      next_cycle(20);
      foreach (chains[index]) begin
        lsu_send(good_lookup(chains[index], 1'b1));
        wait_lsu_idle("hop latency");
        next_cycle(4);
      end

      phase("counters");
      check_counters("workload", 1'b0, 1'b0);
    endtask

    // ------------------------------------------------------------------
    // Forwarding chains and the hop limit
    // ------------------------------------------------------------------

    task automatic lookup_chains(handle_t chains[$], bit timed, string label);
      foreach (chains[index]) begin
        lsu_send(good_lookup(chains[index], timed));
        wait_lsu_idle(label);
        next_cycle(2);
      end
    endtask

    task automatic test_hops();
      handle_t     chains[$];
      handle_t     handle;
      handle_t     other;
      logic [31:0] value;
      int          limits[$];
      watchdog_limit = 30000;
      power_up();

      phase("chains of 0 to 9 hops, first lookup");
      for (int hops = 0; hops <= 9; hops++)
        chains.push_back(new_chain(hops, 10 + hops * 12));
      lookup_chains(chains, 1'b0, "first lookups");

      phase("chains of 0 to 9 hops, cached");
      lookup_chains(chains, 1'b1, "cached lookups");

      phase("remote lookups of chains");
      foreach (chains[index]) begin
        remote_lookup(chains[index]);
        wait_idle("remote lookups");
      end
      remote_lookup(new_chain(3, 200));
      wait_idle("remote lookup of an absent chain");
      check_counters("chains", 1'b1, 1'b1);

      phase("hop limit over the ring");
      limits = '{0, 1, 3, 5, 7, 9, 15, 2, 8};
      foreach (limits[index]) begin
        configure(REG_HOP_LIMIT, 32'(limits[index]));
        ring_read(REG_HOP_LIMIT, value);
        if (value != 32'(limits[index]))
          fail($sformatf("HOP_LIMIT reads %0d after a write of %0d", value, limits[index]));
        lookup_chains(chains, 1'b1, $sformatf("hop limit %0d", limits[index]));
        remote_lookup(chains[limits[index] > 8 ? 9 : limits[index]]);
        remote_lookup(chains[limits[index] > 7 ? 9 : limits[index] + 1]);
        wait_idle("remote lookups at a hop limit");
      end

      phase("hop limit in force 16 ring cycles after its write");
      foreach (limits[index]) begin
        if (index > 3)
          break;
        ring_write(REG_HOP_LIMIT, 32'(limits[index] + 1));
        next_ring_cycle(CONFIG_RING_CYCLES);
        model.hop_limit = effective_hop_limit(4'(limits[index] + 1));
        lsu_send(good_lookup(chains[limits[index] + 2], 1'b1));
        wait_lsu_idle("hop limit 16 ring cycles after its write");
        lsu_send(good_lookup(chains[limits[index] + 1], 1'b1));
        wait_lsu_idle("hop limit 16 ring cycles after its write");
        wait_configuration("a write of HOP_LIMIT");
      end
      configure(REG_HOP_LIMIT, 32'd8);

      phase("loops and dead ends");
      handle = fresh_handle(140);
      other = fresh_handle(141);
      void'(model.write_stub(handle, forward_stub(other, ring_epoch), cycle));
      void'(model.write_stub(other, forward_stub(handle, ring_epoch), cycle));
      lsu_send(good_lookup(handle));
      wait_lsu_idle("two-handle loop");
      lsu_send(good_lookup(handle, 1'b1));
      wait_lsu_idle("two-handle loop, cached");
      handle = fresh_handle(142);
      void'(model.write_stub(handle, forward_stub(handle, ring_epoch), cycle));
      lsu_send(good_lookup(handle));
      wait_lsu_idle("self loop");
      lsu_send(good_lookup(handle, 1'b1));
      remote_lookup(handle);
      wait_idle("self loop, cached");
      handle = fresh_handle(143);
      void'(model.write_stub(handle, forward_stub(fresh_handle(144), ring_epoch), cycle));
      lsu_send(good_lookup(handle));
      wait_lsu_idle("forward to no object");
      remote_lookup(handle);
      wait_idle("remote lookup to no object");

      phase("chain within one set");
      other = new_object(150);
      handle = fresh_handle(150);
      void'(model.write_stub(handle, forward_stub(other, ring_epoch), cycle));
      other = handle;
      handle = fresh_handle(150);
      void'(model.write_stub(handle, forward_stub(other, ring_epoch), cycle));
      lsu_send(good_lookup(handle));
      wait_lsu_idle("chain within one set");
      lsu_send(good_lookup(handle, 1'b1));
      wait_lsu_idle("chain within one set, cached");
      check_counters("loops", 1'b1, 1'b1);

      phase("chains back to back");
      for (int index = 0; index < 120; index++)
        lsu_send(good_lookup(chains[random_range(0, 9)]));
      for (int index = 0; index < 12; index++)
        remote_lookup(chains[random_range(0, 9)]);
      wait_idle("chains back to back");
      rsp_ready_mode = READY_RANDOM;
      rsp_ready_percent = 40;
      for (int index = 0; index < 80; index++)
        lsu_send(good_lookup(chains[random_range(0, 9)]));
      wait_idle("chains with lsu_rsp_ready random");
      rsp_ready_mode = READY_HIGH;
      check_counters("chains back to back", 1'b1, 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Misses and fills
    // ------------------------------------------------------------------

    // A fill of the old stub arrives offset cycles from the change of its
    // handle, while the lookup that fetched it waits.
    task automatic fill_around_change(int offset, bit use_migrate);
      handle_t handle;
      int      index;
      longint  change_cycle;
      handle = new_object(random_range(0, 255));
      hold_fills = 1'b1;
      lsu_send(good_lookup(handle));
      wait_for_fetch(handle, index);
      hold_fills = 1'b0;
      if (index < 0)
        return;
      change_cycle = cycle + 6;
      if (use_migrate)
        migrate(handle, new_object(random_range(0, 255)), change_cycle);
      else
        move_object(handle, change_cycle);
      release_fetch(index, change_cycle + offset);
      wait_idle($sformatf("fill %0d cycles from a change", offset));
      lsu_send(good_lookup(handle));
      remote_lookup(handle);
      wait_idle("lookup after the change");
    endtask

    task automatic test_fills();
      handle_t handle;
      handle_t other;
      handle_t shared;
      handle_t handles[$];
      int      index;
      longint  fetches_before;
      stub_t   stub;
      watchdog_limit = 40000;
      power_up();
      configure(REG_STUB_NODE, 32'h0000_05C3);

      // Misses wait on a set whose other ways are cached, and their fills
      // must leave every handle of the set cached. The fills are answered
      // in reverse order.
      phase("waiting fills into the vacant ways of a set");
      for (int cached = 0; cached < 4; cached++) begin
        handles.delete();
        for (int count = 0; count < 4; count++) begin
          handles.push_back(new_object(176 + cached));
          if (count < cached) begin
            lsu_send(good_lookup(handles[count]));
            wait_idle("cache part of the set");
          end
        end
        hold_fills = 1'b1;
        for (int count = cached; count < 4; count++)
          lsu_send(good_lookup(handles[count]));
        next_cycle(40);
        hold_fills = 1'b0;
        foreach (fetches[position])
          release_fetch(position, cycle + 8 * (fetches.size() - position));
        wait_idle("fills into the vacant ways");
        foreach (handles[position])
          lsu_send(good_lookup(handles[position], 1'b1));
        wait_idle("every handle of the set cached");
      end

      // A miss waits on a full set while an INVALIDATE frees one way. A
      // fill into another set comes first.
      phase("waiting fill into a way that an invalidation freed");
      for (int freed = 3; freed >= 0; freed--) begin
        handles.delete();
        for (int count = 0; count < 4; count++) begin
          handles.push_back(new_object(180 + freed));
          lsu_send(good_lookup(handles[count]));
          wait_idle("fill the set");
        end
        lsu_send(good_lookup(new_object(184 + freed)));
        wait_idle("a fill into another set");
        other = new_object(180 + freed);
        hold_fills = 1'b1;
        lsu_send(good_lookup(other));
        wait_for_fetch(other, index);
        move_object(handles[freed]);
        wait_for_ack();
        hold_fills = 1'b0;
        release_all_fetches();
        wait_idle("fill after a way was freed");
        handles[freed] = other;
        foreach (handles[position])
          lsu_send(good_lookup(handles[position], 1'b1));
        wait_idle("set after a way was freed");
      end

      phase("misses with varied fill delays");
      fill_delay_min = 1;
      fill_delay_max = 80;
      for (int count = 0; count < 24; count++) begin
        handle = new_object(count * 9 % 256);
        lsu_send(good_lookup(handle));
        if (count % 3 == 0)
          lsu_send(good_lookup(handle));
      end
      wait_idle("misses");
      fill_delay_min = 8;
      fill_delay_max = 30;
      check_counters("misses", 1'b1, 1'b1);

      phase("merged misses");
      handle = new_object(33);
      hold_fills = 1'b1;
      for (int count = 0; count < 6; count++)
        lsu_send(good_lookup(handle));
      lsu_send(make_lookup(handle, 48'hFFFF_FFFF_FFFF, 4'h0));
      next_cycle(40);
      if (fetches_of(handle) != 1)
        fail($sformatf("%0d fetches of one handle for seven merged misses", fetches_of(handle)));
      remote_lookup(handle);
      next_cycle(30);
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("merged misses");
      shared = new_object(34);
      handle = fresh_handle(35);
      other = fresh_handle(36);
      void'(model.write_stub(handle, forward_stub(shared, ring_epoch), cycle));
      void'(model.write_stub(other, forward_stub(shared, ring_epoch), cycle));
      hold_fills = 1'b1;
      lsu_send(good_lookup(handle));
      lsu_send(good_lookup(other));
      next_cycle(30);
      release_all_fetches();
      next_cycle(80);
      if (fetches_of(shared) != 1)
        fail($sformatf("%0d fetches of a handle that two chains share, expected 1", fetches_of(shared)));
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("merged misses on a shared successor");

      phase("stub not valid");
      handle = fresh_handle(40);
      lsu_send(good_lookup(handle));
      wait_idle("no object");
      fetches_before = fetch_count;
      lsu_send(good_lookup(handle));
      wait_idle("no object again");
      if (fetch_count != fetches_before + 1)
        fail("a stub that is not valid was written into the directory");
      handle = fresh_handle(41);
      void'(model.write_stub(handle, forward_stub(fresh_handle(42), ring_epoch), cycle));
      lsu_send(good_lookup(handle));
      remote_lookup(handle);
      wait_idle("forward to no object");
      check_counters("no object", 1'b1, 1'b1);

      phase("fill with the tag of another handle");
      handle = new_object(44);
      other = handle ^ (56'h1 << 30);
      void'(model.write_stub(other, random_object(48'h1000_0000, 4'hF), cycle));
      fill_alias[handle] = other;
      begin
        lookup_t lookup;
        lookup = good_lookup(handle);
        lookup.expect_no_object = 1'b1;
        lsu_send(lookup);
      end
      wait_idle("fill with another tag");
      fill_alias.delete(handle);
      lsu_send(good_lookup(other));
      wait_idle("lookup of the handle whose tag came back");
      lsu_send(good_lookup(handle));
      wait_idle("lookup after a fill with another tag");

      phase("fill in each cycle around an invalidation");
      for (int offset = -6; offset <= 8; offset++)
        fill_around_change(offset, 1'b0);
      phase("fill in each cycle around a migration");
      for (int offset = -4; offset <= 6; offset++)
        fill_around_change(offset, 1'b1);

      phase("invalidations during outstanding fetches");
      for (int order = 0; order < 4; order++) begin
        handle = new_object(60 + order);
        hold_fills = 1'b1;
        for (int count = 0; count < 3; count++)
          lsu_send(good_lookup(handle));
        wait_for_fetch(handle, index);
        move_object(handle);
        if (order >= 2)
          move_object(handle);
        wait_for_ack();
        next_cycle(20);
        if (fetches.size() < 2)
          fail("no new fetch after the fetch in flight was made stale");
        foreach (fetches[candidate])
          if ((candidate == index) == (order % 2 == 0))
            release_fetch(candidate, cycle);
          else
            release_fetch(candidate, cycle + 10);
        hold_fills = 1'b0;
        wait_idle("invalidation during a fetch");
        lsu_send(good_lookup(handle));
        wait_idle("lookup after a stale fill");
      end

      // One lookup alone, so that its second fetch comes from its own entry.
      // The stale fill goes first and must answer nothing.
      handle = new_object(64);
      hold_fills = 1'b1;
      lsu_send(good_lookup(handle));
      wait_for_fetch(handle, index);
      if (index >= 0) begin
        fetch_t stale;
        int     waited;
        stale = fetches[index];
        move_object(handle);
        wait_for_ack();
        waited = 0;
        while (fetches_of(handle) < 2 && waited < 100) begin
          next_cycle();
          waited++;
        end
        foreach (fetches[position])
          if (fetches[position].handle == handle && fetches[position].seen != stale.seen
              && fetches[position].generation == stale.generation)
            fail($sformatf("second STUB_FETCH of handle %h carries generation %0d, as the stale first one (entry %0d, then %0d)",
                           handle, stale.generation, stale.entry, fetches[position].entry));
        if (fetches_of(handle) < 2)
          fail($sformatf("no second STUB_FETCH of handle %h after the first was made stale", handle));
        expect_fill_dropped(fetch_seen_at(handle, stale.seen), "stale fill ahead of the live one");
      end
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("live fill after the stale one");

      // A lookup after the change must not wait for the stale fetch. Its
      // fill is held until every lookup has answered. A migration of the
      // chain's first handle leaves the fetch of its successor live, so the
      // last variant answers both lookups from that fetch's fill.
      phase("lookups beside a stale fetch");
      for (int variant = 0; variant < 3; variant++) begin
        handle_t first;
        fetch_t  stale;
        int      waited;
        int      fetched;
        shared = new_object(208 + variant * 2);
        first = shared;
        if (variant > 0) begin
          first = fresh_handle(209 + variant * 2);
          void'(model.write_stub(first, forward_stub(shared, ring_epoch), cycle));
          lsu_send(good_lookup(first));
          wait_idle("cache the forwarding entry");
          move_object(shared);
          wait_idle("drop its successor from the directory");
        end
        hold_fills = 1'b1;
        lsu_send(good_lookup(first));
        wait_for_fetch(shared, index);
        if (index < 0) begin
          hold_fills = 1'b0;
          release_all_fetches();
          wait_idle("lookup without a fetch");
          continue;
        end
        stale = fetches[index];

        // migrate the first handle while its successor's fetch is out
        if (variant == 2) begin
          fetched = times_fetched(shared);
          migrate(first, shared);
          wait_for_ack();
          lsu_send(good_lookup(first));
          next_cycle(40);
          if (times_fetched(shared) != fetched)
            fail($sformatf("handle %h fetched again after a migration of handle %h, whose lookup waits on its live fetch",
                           shared, first));
          if (lsu_in_flight != 2)
            fail($sformatf("%0d lookups of handle %h wait on the live fetch of its successor, expected 2", lsu_in_flight,
                           first));
          hold_fills = 1'b0;
          release_all_fetches();
          wait_idle("lookups after the live fill");
          lsu_send(good_lookup(first, 1'b1));
          wait_idle("hop to the filled successor");
          if (times_fetched(shared) != fetched)
            fail($sformatf("%0d STUB_FETCH messages of handle %h after the migration of handle %h, expected none",
                           times_fetched(shared) - fetched, shared, first));
          continue;
        end

        move_object(shared);
        wait_for_ack();
        lsu_send(good_lookup(first));

        // answer every fetch but the stale one
        waited = 0;
        while (!lsu_idle() && waited < 400) begin
          foreach (fetches[position])
            if (fetches[position].held && fetches[position].seen != stale.seen)
              release_fetch(position, cycle);
          next_cycle();
          waited++;
        end
        if (!lsu_idle())
          fail($sformatf("lookups of handle %h still wait for the fill of a stale fetch (variant %0d)", first, variant));
        expect_fill_dropped(fetch_seen_at(shared, stale.seen), "stale fill returned last");
        hold_fills = 1'b0;
        release_all_fetches();
        wait_idle("stale fill returned last");
      end

      // Exactly one fetch for two lookups, whatever the cycle of the second
      // one against the fill's first flit.
      phase("second lookup in each cycle around a fill");
      for (int offset = -4; offset <= 8; offset++) begin
        handle = new_object(196 + offset);
        hold_fills = 1'b1;
        lsu_send(good_lookup(handle));
        wait_for_fetch(handle, index);
        next_cycle(10);
        if (index >= 0)
          release_fetch(index, cycle + 1 + (offset < 0 ? -offset : 0));
        if (offset > 0)
          next_cycle(offset);
        lsu_send(good_lookup(handle));
        hold_fills = 1'b0;
        wait_idle($sformatf("second lookup %0d cycles from the fill", offset));
        if (times_fetched(handle) != 1)
          fail($sformatf("%0d STUB_FETCH messages of handle %h for a second lookup %0d cycles from the fill",
                         times_fetched(handle), handle, offset));
      end

      // A lookup in each cycle around an INVALIDATE of its cached handle.
      // One that answers after the ACK has missed, and fetches once.
      phase("lookup in each cycle around an invalidation");
      begin
        int missed;
        missed = 0;
        for (int offset = -4; offset <= 8; offset++) begin
          int fetched;
          handle = new_object(228 + offset);
          lsu_send(good_lookup(handle));
          wait_idle("cache the handle");
          fetched = times_fetched(handle);
          if (offset < 0) begin
            lsu_send(good_lookup(handle));
            next_cycle(-offset);
            move_object(handle);
          end else begin
            move_object(handle);
            next_cycle(offset);
            lsu_send(good_lookup(handle));
          end
          wait_idle($sformatf("lookup %0d cycles from an invalidation", offset));
          fetched = times_fetched(handle) - fetched;
          if (fetched > 1 || (last_response_cycle > last_ack_cycle && fetched != 1))
            fail($sformatf("%0d STUB_FETCH messages of handle %h for a lookup %0d cycles from its invalidation, answered in cycle %0d, ACK in cycle %0d",
                           fetched, handle, offset, last_response_cycle, last_ack_cycle));
          if (fetched == 1)
            missed++;
        end
        note($sformatf("%0d of 13 lookups around an invalidation read the changed directory", missed));
      end

      phase("fills that no fetch waits for");
      handle = new_object(70);
      hold_fills = 1'b1;
      lsu_send(good_lookup(handle));
      wait_for_fetch(handle, index);
      if (index >= 0) begin
        stub = random_object(48'h100, 4'hF);
        forged_fill(fetches[index].entry, !fetches[index].generation, fetches[index].reset_number, handle, stub);
        forged_fill(fetches[index].entry, fetches[index].generation, fetches[index].reset_number + 4'd1, handle, stub);
        forged_fill(6'((int'(fetches[index].entry) + 5) % LSU_ENTRIES), 1'b0, reset_number, fresh_handle(71), stub);
        next_cycle(40);
        release_fetch(index, cycle);
      end
      hold_fills = 1'b0;
      wait_idle("forged fills");
      for (int kind = 0; kind < 16; kind++) begin
        if (kind == 6)
          continue;
        if (kind > 3)
          rx_queue0.push_back(plain_item({random64(), 56'h0, 4'h0, 4'(kind)}));
        rx_queue1.push_back(plain_item({random64(), 56'h0, 4'h0, 4'(kind)}));
      end
      wait_idle("unknown flit types");
      check_credits_home("unknown flit types");

      phase("fill flits apart");
      rx_prefer = 0;
      rx_send_percent = 50;
      for (int count = 0; count < 12; count++) begin
        handle = new_object(80 + count);
        lsu_send(good_lookup(handle));
        handles.push_back(handle);
        remote_lookup(handle);
        remote_lookup(pick(handles));
      end
      wait_idle("fill flits apart");
      rx_prefer = 2;
      rx_send_percent = 100;

      phase("misses of two handles in one set");
      for (int round = 0; round < 3; round++) begin
        handles.delete();
        for (int count = 0; count < 2 + round; count++)
          handles.push_back(new_object(170 + round));
        hold_fills = round == 2;
        foreach (handles[position])
          lsu_send(good_lookup(handles[position]));
        next_cycle(40);
        hold_fills = 1'b0;
        release_all_fetches();
        wait_idle("misses in one set");
        foreach (handles[position])
          remote_lookup(handles[position]);
        wait_idle("remote lookups after misses in one set");
      end
      handles.delete();

      phase("fills into the set of streaming hits");
      handle = new_object(190);
      lsu_send(good_lookup(handle));
      wait_idle("cache the streamed handle");
      handles.delete();
      hold_fills = 1'b1;
      for (int count = 0; count < 3; count++) begin
        handles.push_back(new_object(190));
        lsu_send(good_lookup(handles[count]));
      end
      next_cycle(30);
      for (int count = 0; count < 80; count++)
        lsu_send(good_lookup(handle));
      next_cycle(6);
      foreach (fetches[position])
        release_fetch(position, cycle + 4 * position);
      hold_fills = 1'b0;
      wait_idle("fills into the set of streaming hits");
      if (fetches_of_handle[handle] != 1)
        fail($sformatf("handle %h, cached in a set that never held more than 4 handles, was fetched %0d times",
                       handle, fetches_of_handle[handle]));
      handles.delete();

      phase("replacement in one set");
      handles.delete();
      for (int count = 0; count < 7; count++)
        handles.push_back(new_object(119));
      for (int round = 0; round < 3; round++)
        foreach (handles[position]) begin
          lsu_send(good_lookup(handles[position]));
          wait_lsu_idle("replacement");
        end
      for (int count = 0; count < 24; count++)
        lsu_send(good_lookup(handles[random_range(0, 6)]));
      remote_lookup(handles[0]);
      wait_idle("replacement in one set");

      phase("tags that differ in one bit");
      handle = new_object(153);
      lsu_send(good_lookup(handle));
      wait_idle("tag aliases");
      for (int bit_index = 8; bit_index < 56; bit_index += 5) begin
        other = handle ^ (56'h1 << bit_index);
        void'(model.write_stub(other, random_object(48'h1000_0000, 4'hF), cycle));
        lsu_send(good_lookup(other));
        lsu_send(good_lookup(handle));
        wait_idle("tag aliases");
      end
      check_counters("fills", 1'b0, 1'b0, 4);
      merged_lookups();
      fill_way_order();
      replay_after_way_replaced();
      merges_beside_fills();
      fill_credits_beside_merges();
      configuration_writes_beside_misses();
    endtask

    // ------------------------------------------------------------------
    // Fill ways in one set
    // ------------------------------------------------------------------

    // The ways of one set as the block must keep them
    function automatic bit way_holds(handle_t handle);
      foreach (way_held[way])
        if (way_held[way] && way_handle[way] == handle)
          return 1'b1;
      return 1'b0;
    endfunction

    // A fill takes the lowest vacant way, else the counter's way, and the
    // counter advances only when such a fill replaces a valid entry.
    function automatic void way_fill(handle_t handle);
      int way;
      if (way_holds(handle))
        return;
      way = -1;
      for (int candidate = 3; candidate >= 0; candidate--)
        if (!way_held[candidate])
          way = candidate;
      if (way < 0) begin
        way = way_counter;
        way_counter = (way_counter + 1) % 4;
        way_replacements++;
      end
      way_handle[way] = handle;
      way_held[way] = 1'b1;
    endfunction

    function automatic string way_text();
      string text;
      text = "";
      foreach (way_held[way])
        text = {text, way_held[way] ? $sformatf(" %h", way_handle[way]) : " vacant"};
      return $sformatf("ways%s, counter %0d", text, way_counter);
    endfunction

    // Seven objects of one set after a clk reset, which clears the
    // round-robin counter. Each step is a lookup, an INVALIDATE of a held
    // handle, or two or three misses whose fills are sent in a random order,
    // some while lookups of the handles that stay held stream into the set
    // and wait for response places. The block must fetch exactly the handles
    // that the bench's copy of the set does not hold.
    task automatic fill_way_order();
      handle_t handles[$];
      bit      broken;
      int      steps;
      watchdog_limit = cycle + 40000;
      phase("fill ways after a clk reset");
      clk_reset("fill ways after a clk reset");
      for (int count = 0; count < 7; count++)
        handles.push_back(new_object(97));
      foreach (way_held[way])
        way_held[way] = 1'b0;
      way_counter = 0;
      way_replacements = 0;
      broken = 1'b0;

      for (steps = 0; steps < 48 && !broken; steps++) begin
        handle_t batch[$];
        handle_t stable[$];
        handle_t checked[$];
        int      fetched[$];
        int      expected[$];
        handle_t old_handle[4];
        bit      old_held[4];
        int      choice;
        int      held_count;
        bit      stream;

        // an INVALIDATE frees the way of a held handle
        held_count = 0;
        foreach (way_held[way])
          held_count += int'(way_held[way]);
        choice = random_range(0, 99);
        if (choice < 20 && held_count > 0) begin
          int way;
          do
            way = random_range(0, 3);
          while (!way_held[way]);
          move_object(way_handle[way]);
          wait_idle("invalidate a held handle");
          way_held[way] = 1'b0;
          continue;
        end

        // one lookup, or misses of handles that the set does not hold
        if (choice < 55) begin
          batch.push_back(handles[random_range(0, handles.size() - 1)]);
        end else begin
          foreach (handles[index])
            if (!way_holds(handles[index]) && batch.size() < 3 && chance(60))
              batch.push_back(handles[index]);
          if (batch.size() == 0)
            continue;
          for (int position = batch.size() - 1; position > 0; position--) begin
            handle_t swapped;
            int      other;
            other = random_range(0, position);
            swapped = batch[position];
            batch[position] = batch[other];
            batch[other] = swapped;
          end
        end

        // the set after these fills, and the handles held throughout
        old_handle = way_handle;
        old_held = way_held;
        foreach (batch[index]) begin
          checked.push_back(batch[index]);
          expected.push_back(way_holds(batch[index]) ? 0 : 1);
        end
        foreach (batch[index])
          way_fill(batch[index]);
        foreach (old_held[way])
          if (old_held[way] && way_holds(old_handle[way]) && old_handle[way] != batch[0]) begin
            stable.push_back(old_handle[way]);
            checked.push_back(old_handle[way]);
            expected.push_back(0);
          end
        foreach (checked[index])
          fetched.push_back(times_fetched(checked[index]));

        // misses wait until all have fetched, then fill in the drawn order
        stream = batch.size() > 1 && stable.size() > 0 && chance(50);
        hold_fills = batch.size() > 1;
        foreach (batch[index])
          lsu_send(good_lookup(batch[index]));
        if (hold_fills) begin
          int waited;
          waited = 0;
          while (fetches.size() < batch.size() && waited < 300) begin
            next_cycle();
            waited++;
          end
          foreach (batch[position]) begin
            int index;
            index = find_fetch(batch[position]);
            if (index >= 0)
              release_fetch(index, cycle + 6 * position);
          end
          hold_fills = 1'b0;
        end
        if (stream) begin
          rsp_ready_mode = READY_RANDOM;
          rsp_ready_percent = 30;
          for (int count = 0; count < 60; count++) begin
            if (chance(50))
              lsu_send(good_lookup(pick(stable)));
            next_cycle();
          end
          rsp_ready_mode = READY_HIGH;
        end
        wait_idle("lookups in the set");

        foreach (checked[index])
          if (times_fetched(checked[index]) - fetched[index] != expected[index]) begin
            fail($sformatf("step %0d: handle %h fetched %0d times, expected %0d; the set should hold %s", steps,
                           checked[index], times_fetched(checked[index]) - fetched[index], expected[index],
                           way_text()));
            broken = 1'b1;
          end

        // every held handle must hit
        foreach (way_held[way])
          if (way_held[way] && !broken) begin
            int fetched_before;
            fetched_before = times_fetched(way_handle[way]);
            lsu_send(good_lookup(way_handle[way]));
            wait_idle("lookups of the held handles");
            if (times_fetched(way_handle[way]) != fetched_before) begin
              fail($sformatf("step %0d: handle %h of way %0d was fetched again; the set should hold %s", steps,
                             way_handle[way], way, way_text()));
              broken = 1'b1;
            end
          end
      end
      note($sformatf("fill ways: %0d steps, %0d fills replaced a valid entry, %s", steps, way_replacements,
                     way_text()));
    endtask

    // ------------------------------------------------------------------
    // Lookups merged onto a fetch
    // ------------------------------------------------------------------

    // Wait until the fills released so far have left channel 1 and been written.
    task automatic wait_fills_written(string label);
      int waited;
      waited = 0;
      while (rx_queue1.size() > 0 && waited < 300) begin
        next_cycle();
        waited++;
      end
      if (rx_queue1.size() > 0)
        fail($sformatf("%s: %0d fill flits not sent after 300 cycles", label, rx_queue1.size()));
      next_cycle(20);
    endtask

    // Lookup Y merges onto the fetch of A by lookup X, and every response
    // place is taken when the fill writes A into way 0, so Y cannot replay.
    // A fill of C then replaces way 0, and lookup Z of a chain H to A hops
    // from its own fill, misses and fetches A into way 1. Hops and misses
    // need no response place, so all of this happens while Y waits. Y's
    // replay then finds C in way 0 and must read the whole set again, where
    // it finds A. The set starts after a clk reset, which clears the
    // round-robin counter, with D1 to D3 in ways 1 to 3 and way 0 vacant.
    task automatic replay_after_way_replaced();
      handle_t target;
      handle_t replacing;
      handle_t chain;
      handle_t object;
      handle_t vacated;
      handle_t held[$];
      handle_t kept[$];
      int      index;
      int      fetched;
      watchdog_limit = cycle + 20000;
      phase("merged replay after its way was replaced");
      clk_reset("merged replay after its way was replaced");

      // cache D1 to D3 in ways 1 to 3, and an object in another set
      vacated = new_object(99);
      for (int way = 1; way < 4; way++)
        held.push_back(new_object(99));
      lsu_send(good_lookup(vacated));
      wait_idle("fill way 0");
      foreach (held[position]) begin
        lsu_send(good_lookup(held[position]));
        wait_idle("fill ways 1 to 3");
      end
      move_object(vacated);
      wait_idle("vacate way 0");
      object = new_object(101);
      lsu_send(good_lookup(object));
      wait_idle("cache the object in another set");

      // hold the fetches of A, C and H, with Y merged onto the fetch of A
      target = new_object(99);
      replacing = new_object(99);
      chain = fresh_handle(100);
      void'(model.write_stub(chain, forward_stub(target, ring_epoch), cycle));
      fetched = times_fetched(target);
      hold_fills = 1'b1;
      lsu_send(good_lookup(target));
      wait_for_fetch(target, index);
      lsu_send(good_lookup(target));
      next_cycle(20);
      if (fetches_of(target) != 1 || lsu_in_flight != 2)
        fail($sformatf("second lookup of handle %h did not merge: %0d fetches, %0d lookups in flight", target,
                       fetches_of(target), lsu_in_flight));
      lsu_send(good_lookup(replacing));
      wait_for_fetch(replacing, index);
      lsu_send(good_lookup(chain));
      wait_for_fetch(chain, index);

      // take every response place with hits
      rsp_ready_mode = READY_LOW;
      for (int count = 0; count < RESPONSE_PLACES; count++)
        lsu_send(good_lookup(object));
      while (lsu_queue.size() > 0 || lsu_presenting)
        next_cycle();
      next_cycle(20);

      // fill A into way 0, then C over it
      release_fetch(find_fetch(target), cycle);
      wait_fills_written("fill of A");
      release_fetch(find_fetch(replacing), cycle);
      wait_fills_written("fill of C");

      // let Z hop from its fill to A and fetch it into way 1
      release_fetch(find_fetch(chain), cycle);
      wait_for_fetch(target, index);
      if (index >= 0)
        release_fetch(index, cycle);
      wait_fills_written("second fill of A");
      if (lsu_in_flight != RESPONSE_PLACES + 4 || times_fetched(target) - fetched != 2)
        fail($sformatf("case not reached: %0d lookups in flight, expected %0d, and %0d fetches of handle %h, expected 2",
                       lsu_in_flight, RESPONSE_PLACES + 4, times_fetched(target) - fetched, target));

      // let Y replay
      hold_fills = 1'b0;
      rsp_ready_mode = READY_HIGH;
      wait_idle("merged replay after its way was replaced");
      if (times_fetched(target) - fetched != 2)
        fail($sformatf("handle %h fetched %0d times, expected 2: the merged replay fetched it while another way held it",
                       target, times_fetched(target) - fetched));

      // check that C, A, D2 and D3 are still held
      kept = {replacing, target, held[1], held[2]};
      foreach (kept[position]) begin
        fetched = times_fetched(kept[position]);
        lsu_send(good_lookup(kept[position]));
        wait_idle("lookups of the held handles");
        if (times_fetched(kept[position]) != fetched)
          fail($sformatf("handle %h, which the set should still hold, was fetched again", kept[position]));
      end

      // invalidate A, which must leave no copy behind
      move_object(target);
      wait_idle("invalidate A");
      fetched = times_fetched(target);
      lsu_send(good_lookup(target));
      wait_idle("lookup of A after its invalidation");
      if (times_fetched(target) != fetched + 1)
        fail($sformatf("lookup of handle %h after its INVALIDATE fetched it %0d times, expected once", target,
                       times_fetched(target) - fetched));
    endtask

    // A lookup misses in S in the slot of the first pass of another entry's
    // fill and merges onto a fetch of its own handle, so it must wait for
    // that fetch's fill. Its entry has just answered a plain miss, and it is
    // offered at five delays after the other fill so that one of them meets
    // the pass. One more held miss each round moves the merge one entry up
    // the table, from entry 1 to entry 45.
    task automatic merges_beside_fills();
      handle_t held[$];
      watchdog_limit = cycle + 40000;
      phase("merges in the slot of a fill pass");
      hold_fills = 1'b1;
      for (int target = 1; target < LSU_ENTRIES; target++) begin
        for (int delay = 0; delay < 5; delay++) begin
          handle_t first;
          handle_t shared;
          handle_t plain;
          int      index;
          first = new_object(30);
          shared = new_object(31);
          plain = new_object(32);

          // hold the other fetch and the shared one, and one more entry each round
          lsu_send(good_lookup(first));
          wait_for_fetch(first, index);
          if (target > 1) begin
            lsu_send(good_lookup(shared));
            wait_for_fetch(shared, index);
          end
          if (target > 2 && delay == 0) begin
            held.push_back(new_object(40 + held.size()));
            lsu_send(good_lookup(held[held.size() - 1]));
            wait_for_fetch(held[held.size() - 1], index);
          end

          // answer a plain miss in the entry that the merge will take
          lsu_send(good_lookup(plain));
          wait_for_fetch(plain, index);
          if (target == 1) begin
            lsu_send(good_lookup(shared));
            wait_for_fetch(shared, index);
          end
          release_fetch(find_fetch(plain), cycle);
          wait_in_flight(held.size() + 2, "plain miss before a merge");

          // offer the shared handle around the other fill's first pass
          release_fetch(find_fetch(first), cycle);
          next_cycle(delay);
          lsu_send(good_lookup(shared));
          next_cycle(12);
          finish_lookups(shared, held.size(), $sformatf("merge beside a fill pass, entry %0d, delay %0d", target,
                                                        delay));
        end
      end
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("merges in the slot of a fill pass");
    endtask

    // Eight lookups of one object merge onto its fetch while the LSU offers a
    // lookup of one of six cached seven-hop chains in every cycle. The hops
    // take most slots, so the merged lookups wait long for their passes. A
    // lookup of a second object is taken meanwhile, and the buffers of its
    // fill, as of every fill, must come back within FILL_CREDIT_WAIT.
    task automatic fill_credits_beside_merges();
      handle_t chains[$];
      handle_t merged;
      handle_t single;
      int      pending;
      int      wait_most;
      watchdog_limit = cycle + 20000;
      phase("fill credits beside merged lookups");
      for (int index = 0; index < 6; index++) begin
        chains.push_back(new_chain(7, 8 + index * 8));
        lsu_send(good_lookup(chains[index]));
      end
      wait_idle("cache the chains");
      merged = new_object(60);
      single = new_object(61);
      check_credits_home("before the merged lookups");

      // answer every fetch 20 cycles after it leaves
      fill_delay_min = 20;
      fill_delay_max = 20;
      fill_arrivals.delete();
      fill_credits.delete();
      log_fills = 1'b1;
      pending = -1;
      lsu_send(good_lookup(pick(chains)));
      for (int count = 0; count < 8; count++)
        lsu_send(good_lookup(merged));
      lsu_send(good_lookup(pick(chains)));
      lsu_send(good_lookup(single));
      for (int step = 0; step < 800; step++) begin
        while (lsu_queue.size() < 2)
          lsu_send(good_lookup(pick(chains)));
        next_cycle();

        // count the merged lookups left at the second fill
        if (pending < 0 && fill_arrivals.size() >= 2) begin
          pending = 0;
          foreach (id_busy[id])
            if (id_busy[id] && id_lookup[id].handle == merged)
              pending++;
        end
      end
      wait_idle("lookups beside merged lookups");
      log_fills = 1'b0;

      // pair each fill with its two credits, in arrival order
      wait_most = 0;
      foreach (fill_arrivals[index]) begin
        int waited;
        if (2 * index + 1 >= fill_credits.size()) begin
          fail($sformatf("fill %0d of the phase returned %0d receive credits", index + 1,
                         fill_credits.size() - 2 * index));
          break;
        end
        waited = int'(fill_credits[2 * index + 1] - fill_arrivals[index]);
        $display("FIGURE fill_credit_wait_%0d %0d", index + 1, waited);
        if (waited > wait_most)
          wait_most = waited;
        if (waited > FILL_CREDIT_WAIT)
          fail($sformatf("fill %0d of the phase returned its receive credits %0d cycles after its second flit, bound %0d",
                         index + 1, waited, FILL_CREDIT_WAIT));
      end
      if (fill_arrivals.size() != 2)
        fail($sformatf("%0d fills in the phase, expected one for each of the two objects", fill_arrivals.size()));
      note($sformatf("fill credits beside merged lookups: %0d fetches of the merged object, %0d of its lookups waiting at the second fill, longest credit wait %0d cycles (bound %0d)",
                     times_fetched(merged), pending, wait_most, FILL_CREDIT_WAIT));
      fill_delay_min = 8;
      fill_delay_max = 30;
    endtask

    // HOP_LIMIT is written with the value that it holds once every gap ring
    // cycles, and each write sends a configuration word to the clk domain,
    // while one lookup misses and memory answers each fetch delay cycles
    // after it leaves. The writes go on until the lookup has answered or
    // 5000 cycles have passed. The miss must be answered by the fill of a
    // single STUB_FETCH, within delay + CONFIG_MISS_EXTRA of that fetch.
    task automatic miss_beside_configuration_writes(int delay, int gap);
      handle_t    handle;
      string      label;
      bit         writing;
      bit         taken;
      bit         answered;
      logic [7:0] id;
      longint     fetch_seen;
      int         fetched;
      int         writes;
      int         bound;
      int         waited;
      watchdog_limit = cycle + 20000;
      label = $sformatf("HOP_LIMIT written every %0d ring cycles, fetches answered after %0d cycles", gap, delay);
      handle = new_object(124);
      fill_delay_min = delay;
      fill_delay_max = delay;
      fetched = times_fetched(handle);
      fetch_seen = NOT_YET;
      bound = delay + CONFIG_MISS_EXTRA;
      writing = 1'b1;
      taken = 1'b0;
      answered = 1'b0;
      id = '0;
      writes = 0;
      fork
        // rewrite HOP_LIMIT
        while (writing) begin
          ring_queue.push_back(ring_word(8'd0, RING_WRITE, REG_HOP_LIMIT, {28'h0, ring_hop_limit}));
          writes++;
          next_ring_cycle(gap);
        end

        // one lookup of the handle, after the first writes
        begin
          next_cycle(200);
          lsu_send(good_lookup(handle));
          for (int step = 0; step < 5000 && !answered; step++) begin
            next_cycle();
            if (!taken && lsu_queue.size() == 0 && !lsu_presenting) begin
              taken = 1'b1;
              id = last_taken_id;
            end
            if (fetch_seen == NOT_YET && find_fetch(handle) >= 0)
              fetch_seen = fetches[find_fetch(handle)].seen;
            if (taken)
              answered = !id_busy[id];
          end
          writing = 1'b0;
        end
      join
      wait_configuration(label);
      wait_idle(label);
      fetched = times_fetched(handle) - fetched;

      // answered, from one fetch, in time
      if (!taken)
        fail($sformatf("%s: the lookup of handle %h was not taken", label, handle));
      else if (!answered)
        fail($sformatf("%s: no answer to the lookup of handle %h within 5000 cycles, %0d writes, %0d STUB_FETCH messages of it",
                       label, handle, writes, fetched));
      if (fetched != 1)
        fail($sformatf("%s: %0d STUB_FETCH messages of handle %h for one lookup, expected 1", label, fetched, handle));
      if (answered && fetch_seen == NOT_YET) begin
        fail($sformatf("%s: lookup of handle %h answered, but no STUB_FETCH of it was seen", label, handle));
      end else if (answered) begin
        waited = int'(id_answered[id] - fetch_seen);
        $display("FIGURE config_write_miss_wait_%0d_%0d %0d", delay, gap, waited);
        if (waited > bound)
          fail($sformatf("%s: lookup of handle %h answered %0d cycles after its STUB_FETCH left, bound %0d", label,
                         handle, waited, bound));
      end
      note($sformatf("%s: %0d writes, %0d STUB_FETCH messages, lookup %s", label, writes, fetched,
                     answered ? $sformatf("answered %0d cycles after it was taken", id_answered[id] - id_accepted[id])
                              : "not answered"));
      fill_delay_min = 8;
      fill_delay_max = 30;
    endtask

    task automatic configuration_writes_beside_misses();
      phase("miss while the ring writes a configuration register");
      miss_beside_configuration_writes(100, 10);
      miss_beside_configuration_writes(300, 20);
    endtask

    // Offer a lookup of one handle with a chance of percent in each cycle,
    // while every fetch is answered STREAM_FILL_DELAY cycles after it left,
    // and hold the longest wait from acceptance to response to the bound.
    // The handle is never held in a way that answers it, so a lookup that
    // finds no fetch out sends one, and fetches go on through the stream.
    task automatic lookup_stream(handle_t handle, int percent, int steps, string label);
      longint accepted;
      longint oldest;
      int     fetched;
      watchdog_limit = cycle + steps + 20000;
      fill_delay_min = STREAM_FILL_DELAY;
      fill_delay_max = STREAM_FILL_DELAY;
      rsp_ready_mode = READY_HIGH;
      response_wait_most = 0;
      accepted = lsu_accepts;
      fetched = times_fetched(handle);
      for (int step = 0; step < steps; step++) begin
        if (chance(percent))
          lsu_send(good_lookup(handle));
        next_cycle();
      end

      // lookups still waiting when the stream stops count with their wait so far
      oldest = 0;
      foreach (id_busy[id])
        if (id_busy[id] && cycle - id_accepted[id] > oldest)
          oldest = cycle - id_accepted[id];
      wait_idle(label, 12000);
      if (oldest > response_wait_most)
        response_wait_most = oldest;
      fetched = times_fetched(handle) - fetched;
      note($sformatf("%s: %0d lookups taken, %0d fetches, longest wait %0d cycles (bound %0d)", label,
                     lsu_accepts - accepted, fetched, response_wait_most, STREAM_WAIT_MOST));
      if (response_wait_most > STREAM_WAIT_MOST)
        fail($sformatf("%s: a lookup waited %0d cycles for its response, bound %0d", label, response_wait_most,
                       STREAM_WAIT_MOST));
      if (fetched < steps / 200)
        fail($sformatf("%s: %0d fetches in %0d cycles, expected at least one in 200 cycles", label, fetched, steps));
      fill_delay_min = 8;
      fill_delay_max = 30;
    endtask

    // The stub of a freed object is not valid, so no fill is written and
    // every lookup answers NO_OBJECT, whatever fetch it waited on.
    task automatic merged_lookups();
      phase("lookups merged onto fetches of a freed object");
      lookup_stream(fresh_handle(140), 5, 12000, "lookups of a freed object");
    endtask

    // ------------------------------------------------------------------
    // Invalidations and migration updates
    // ------------------------------------------------------------------

    task automatic test_invalidate();
      handle_t target;
      handle_t chain_head;
      handle_t middle;
      handle_t handles[$];
      int      index;
      watchdog_limit = 40000;
      power_up();
      configure(REG_EPOCH, 32'h0000_0123);

      phase("invalidation against every stage");
      for (int offset = -3; offset <= 9; offset++) begin
        target = new_object(random_range(0, 255));
        lsu_send(good_lookup(target));
        wait_idle("cache the target");
        lsu_send(good_lookup(target));
        move_object(target, cycle + 1 + offset);
        wait_idle($sformatf("invalidation %0d cycles after a lookup", offset));
        lsu_send(good_lookup(target));
        wait_idle("lookup after the invalidation");
      end

      phase("migration against every stage");
      for (int offset = -3; offset <= 9; offset++) begin
        target = new_object(random_range(0, 255));
        lsu_send(good_lookup(target));
        wait_idle("cache the target");
        lsu_send(good_lookup(target));
        lsu_send(good_lookup(target));
        migrate(target, new_object(random_range(0, 255)), cycle + 1 + offset);
        wait_idle($sformatf("migration %0d cycles after a lookup", offset));
        lsu_send(good_lookup(target));
        remote_lookup(target);
        wait_idle("lookup after the migration");
      end

      phase("changes against accesses waiting for a fill");
      for (int round = 0; round < 4; round++) begin
        target = new_object(90 + round);
        hold_fills = 1'b1;
        lsu_send(good_lookup(target));
        lsu_send(good_lookup(target));
        wait_for_fetch(target, index);
        if (round == 0)
          move_object(target);
        else if (round == 1)
          migrate(target, new_object(95));
        else if (round == 2)
          invalidate(target, '0);
        else
          move_object(new_object(90 + round));
        wait_for_ack();
        next_cycle(10);
        hold_fills = 1'b0;
        release_all_fetches();
        wait_idle("change while waiting for a fill");
      end

      phase("hopped access, earlier handle changed");
      for (int offset = 0; offset <= 10; offset++) begin
        chain_head = new_chain(3, 100 + offset * 4);
        lsu_send(good_lookup(chain_head));
        wait_idle("cache the chain");
        lsu_send(good_lookup(chain_head));
        if (offset % 2 == 0) begin
          migrate(chain_head, new_chain(1, 150 + offset * 2), cycle + 1 + offset);
        end else begin
          middle = model.current_stub(chain_head).successor;
          move_object(model.current_stub(middle).successor, cycle + 1 + offset);
        end
        wait_idle($sformatf("change %0d cycles after a chain lookup", offset));
        lsu_send(good_lookup(chain_head));
        wait_idle("lookup after the chain change");
      end

      phase("unrelated change restarts a hopped access");
      chain_head = new_chain(8, 180);
      lsu_send(good_lookup(chain_head));
      wait_idle("cache an 8-hop chain");
      target = new_object(200);
      lsu_send(good_lookup(target));
      wait_idle("cache an unrelated object");
      lsu_send(good_lookup(chain_head));
      move_object(target, cycle + 9);
      wait_idle("unrelated change during 8 hops");
      check_counters("restart", 1'b0, 1'b0, 1);

      // The lookup has hopped from A to B and waits for B's fill when A
      // migrates to C. B's fill comes after the ACK. The lookup keeps
      // waiting for it and restarts only then, so C is fetched after B's
      // fill and B is not fetched again.
      phase("fetch after a hop, first handle migrated");
      for (int round = 0; round < 2; round++) begin
        handle_t moved_to;
        int      fetched;
        chain_head = new_chain(1, 248 + round * 3);
        middle = model.current_stub(chain_head).successor;
        lsu_send(good_lookup(chain_head));
        wait_idle("cache the chain");
        move_object(middle);
        wait_idle("drop the successor from the directory");
        hold_fills = 1'b1;
        lsu_send(good_lookup(chain_head));
        wait_for_fetch(middle, index);
        fetched = times_fetched(middle);
        moved_to = new_object(250 + round * 3);
        migrate(chain_head, moved_to);
        wait_for_ack();
        if (changes_in_block.size() != 0 || lsu_in_flight != 1)
          fail("no ACK of the migrated first handle while its hopped lookup waited for a fill");

        // the second round holds B's fill, then answers the fetch of C
        if (round == 1) begin
          int successor_index;
          next_cycle(40);
          if (times_fetched(moved_to) != 0)
            fail($sformatf("STUB_FETCH of the new successor %h while the lookup waits for the fill of %h", moved_to,
                           middle));
          index = find_fetch(middle);
          if (index >= 0)
            release_fetch(index, cycle);
          wait_for_fetch(moved_to, successor_index);
          if (successor_index >= 0)
            release_fetch(successor_index, cycle + 12);
        end
        index = find_fetch(middle);
        if (index >= 0)
          release_fetch(index, cycle);
        hold_fills = 1'b0;
        release_all_fetches();
        wait_idle("lookup after its first handle migrated");
        if (times_fetched(middle) != fetched)
          fail($sformatf("%0d more STUB_FETCH messages of the old successor after the migration",
                         times_fetched(middle) - fetched));
        if (times_fetched(moved_to) != 1)
          fail($sformatf("%0d STUB_FETCH messages of the new successor, expected 1", times_fetched(moved_to)));
      end

      // A lookup of B waits on its own fetch, and a lookup of A, which
      // forwards to B, merges onto that fetch after its hop. A MIGRATE of A
      // to the absent C marks the merged lookup only by its hop count, so it
      // restarts once, when B's fill takes its slot. Its walk then misses on
      // C and fetches it, and C's fill must answer it as a fill answers the
      // lookup that fetched it, with no second restart.
      phase("merged hopped lookup restarted at a fill");
      for (int round = 0; round < 2; round++) begin
        handle_t     moved_to;
        logic [31:0] replays_before;
        logic [31:0] replays_after;
        longint      answered;
        int          fetched;
        chain_head = new_chain(1, 64 + round * 3);
        middle = model.current_stub(chain_head).successor;
        lsu_send(good_lookup(chain_head));
        wait_idle("cache the chain");
        move_object(middle);
        wait_idle("drop the successor from the directory");
        read_counter(REG_REPLAYS, replays_before);
        hold_fills = 1'b1;
        lsu_send(good_lookup(middle));
        wait_for_fetch(middle, index);
        fetched = times_fetched(middle);
        lsu_send(good_lookup(chain_head));
        next_cycle(20);
        moved_to = new_object(66 + round * 3);
        migrate(chain_head, moved_to);
        wait_for_ack();
        if (times_fetched(middle) != fetched || lsu_in_flight != 2)
          fail("the hopped lookup of the chain did not merge onto the fetch of its successor");

        // answer B's fetch at once, and C's as soon as it is sent
        index = find_fetch(middle);
        if (index >= 0)
          release_fetch(index, cycle);
        wait_for_fetch(moved_to, index);
        fill_arrivals.delete();
        log_fills = 1'b1;
        if (index >= 0)
          release_fetch(index, cycle);
        hold_fills = 1'b0;
        wait_idle("merged lookup after its restart");
        log_fills = 1'b0;

        answered = id_answered[last_taken_id];
        if (fill_arrivals.size() != 1) begin
          fail($sformatf("%0d fills after the fetch of the new successor, expected 1", fill_arrivals.size()));
        end else if (answered - fill_arrivals[0] > FILL_ANSWER_WAIT) begin
          fail($sformatf("restarted lookup answered %0d cycles after the fill of the handle that it fetched, bound %0d",
                         answered - fill_arrivals[0], FILL_ANSWER_WAIT));
        end
        if (times_fetched(moved_to) != 1)
          fail($sformatf("%0d STUB_FETCH messages of the new successor, expected 1", times_fetched(moved_to)));
        read_counter(REG_REPLAYS, replays_after);
        if (replays_after - replays_before != 1)
          fail($sformatf("REPLAYS rose by %0d for one merged lookup that one MIGRATE restarted, expected 1",
                         replays_after - replays_before));
        if (fill_arrivals.size() == 1)
          note($sformatf("merged lookup restarted at a fill: answered %0d cycles after the fill that it fetched (bound %0d), REPLAYS rose by %0d",
                         answered - fill_arrivals[0], FILL_ANSWER_WAIT, replays_after - replays_before));
      end

      // Two remote lookups of a 4-hop chain hold both channel 0 entries,
      // and a migration of the chain's first handle meets them after some
      // hops. Both restart from the first handle and answer from the
      // changed directory.
      phase("remote lookups restarted after hops");
      for (int offset = 0; offset <= 8; offset++) begin
        handle_t moved_to;
        chain_head = new_chain(4, 130 + offset * 5);
        moved_to = new_object(190 + offset);
        lsu_send(good_lookup(chain_head));
        lsu_send(good_lookup(moved_to));
        wait_idle("cache the chain and the new successor");
        remote_lookup(chain_head);
        remote_lookup(chain_head);
        migrate(chain_head, moved_to, cycle + 1 + offset);
        wait_idle($sformatf("migration %0d cycles after two remote lookups", offset));
        remote_lookup(chain_head);
        wait_idle("remote lookup after the migration");
      end

      phase("responses backed up across an invalidation");
      for (int round = 0; round < 3; round++) begin
        target = new_object(210 + round);
        lsu_send(good_lookup(target));
        wait_idle("cache the target");
        rsp_ready_mode = READY_LOW;
        for (int count = 0; count < RESPONSE_PLACES + SKID_DEPTH + 2; count++)
          lsu_send(good_lookup(target));
        next_cycle(20);
        if (round == 1)
          migrate(target, new_object(220));
        else
          move_object(target);
        next_cycle(100);
        if (changes_in_block.size() == 0 && rx_queue0.size() == 0)
          fail("ACK left while responses committed before the change still wait at lsu_rsp");
        if (round == 2) begin
          rsp_ready_mode = READY_TOGGLE;
          next_cycle(6);
        end
        rsp_ready_mode = READY_HIGH;
        wait_idle("responses backed up");
        lsu_send(good_lookup(target));
        wait_idle("lookup after backed-up responses");
      end

      // Remote responses wait in the transmit queue for channel 1 credit,
      // and the ACK of a later change must leave behind them.
      for (int round = 0; round < 2; round++) begin
        int remotes;
        int waited;
        target = new_object(214 + round);
        lsu_send(good_lookup(target));
        wait_idle("cache the target");
        tx_withhold[1] = 1'b1;
        remotes = tx_block_credit[1] + 2;
        for (int count = 0; count < remotes; count++)
          remote_lookup(target);
        next_cycle(30);
        if (round == 1)
          migrate(target, new_object(221));
        else
          move_object(target);
        next_cycle(100);
        if (remote_lookups.size() == 0)
          fail("no remote response waits for channel 1 credit behind the change");
        tx_withhold[1] = 1'b0;
        waited = 0;
        while ((changes_in_block.size() > 0 || rx_queue0.size() > 0) && waited < 200) begin
          next_cycle();
          waited++;
        end
        if (remote_lookups.size() != 0)
          fail($sformatf("ACK left channel 1 ahead of %0d remote responses committed before the change",
                         remote_lookups.size()));
        wait_idle("remote responses backed up");
        remote_lookup(target);
        wait_idle("remote lookup after backed-up remote responses");
      end

      phase("acknowledgement order");
      handles.delete();
      for (int count = 0; count < 8; count++) begin
        handles.push_back(new_object(230 + count));
        lsu_send(good_lookup(handles[count]));
      end
      wait_idle("cache for ACK order");
      for (int count = 0; count < 8; count++) begin
        move_object(handles[count]);
        if (count % 3 == 0)
          migrate(handles[count], new_object(240));
        lsu_send(good_lookup(handles[(count + 3) % 8]));
      end
      wait_idle("ACK order");
      foreach (handles[position])
        lsu_send(good_lookup(handles[position]));
      wait_idle("lookups after ACK order");

      phase("changes of absent handles");
      target = new_object(245);
      move_object(target);
      middle = new_object(246);
      migrate(middle, new_object(247));
      wait_idle("changes of absent handles");
      lsu_send(good_lookup(target));
      wait_idle("lookup after a change of an absent handle");

      phase("changes against random traffic");
      handles.delete();
      for (int count = 0; count < 16; count++) begin
        handles.push_back(new_object(count * 16 + 3));
        lsu_send(good_lookup(handles[count]));
      end
      wait_idle("cache for random changes");
      rsp_ready_mode = READY_RANDOM;
      rsp_ready_percent = 60;
      for (int step = 0; step < 1500; step++) begin
        int choice;
        choice = random_range(0, 99);
        if (choice < 60)
          lsu_send(good_lookup(pick(handles)));
        else if (choice < 66)
          remote_lookup(pick(handles));
        else if (choice < 70) begin
          target = pick(handles);
          if (!change_outstanding(target)) begin
            if (chance(50))
              move_object(target);
            else
              migrate(target, new_object(random_range(0, 255)));
          end
        end
        next_cycle(lsu_queue.size() > 4 ? 3 : 1);
      end
      rsp_ready_mode = READY_HIGH;
      wait_idle("changes against random traffic");
      check_counters("invalidate", 1'b0, 1'b0, 1);
      channel0_turns();
      fill_beside_migrations();
      lookups_beside_invalidations();
      restarts_in_every_entry();
      waits_for_places_in_every_entry();
      hopped_fills_beside_invalidations();
    endtask

    // ------------------------------------------------------------------
    // Channel 0 against a streaming LSU
    // ------------------------------------------------------------------

    // One burst of channel 0 messages, queued at once: 0 INVALIDATE,
    // 1 MIGRATE, 2 REMOTE_LOOKUP, 3 a mix of the three. Changes take the
    // handles in turn.
    function automatic void channel0_burst(int kind, int count);
      for (int index = 0; index < count; index++) begin
        handle_t handle;
        int      choice;
        choice = kind;
        if (kind == 3)
          choice = random_range(0, 2);
        handle = channel0_changes.pop_front();
        channel0_changes.push_back(handle);
        if (choice == 2 || change_outstanding(handle))
          remote_lookup(pick(channel0_remotes));
        else if (choice == 0)
          move_object(handle);
        else
          migrate(handle, new_object(random_range(150, 249)));
      end
    endfunction

    // The LSU offers a lookup in every cycle that the agent is free, except
    // for gap_percent of them. A share of miss_percent are lookups that
    // miss: fresh objects, or with hop set, fresh one-hop chains. Channel 0
    // bursts of the given kind start every 200 cycles, and in each window
    // of 200 cycles the LSU must take at least least_taken lookups.
    task automatic channel0_against_lsu(handle_t target, int steps, int gap_low, int gap_high, int miss_percent,
                                        bit hop, int kinds[$], int bound, int least_taken, string label);
      longint first;
      longint taken_least;
      int     bursts;
      channel0_wait_most = 0;
      channel0_bound = bound;
      taken_least = NOT_YET;
      bursts = 0;
      first = lsu_accepts;
      for (int step = 0; step < steps; step++) begin
        if (step % 400 == 0)
          lsu_gap_percent = random_range(gap_low, gap_high);
        while (lsu_queue.size() < 2) begin
          if (miss_percent > 0 && chance(miss_percent))
            lsu_send(good_lookup(hop ? new_chain(1, random_range(150, 248)) : new_object(random_range(150, 249))));
          else
            lsu_send(good_lookup(target));
        end

        // bursts stop well before the stream does, so that every bound
        // runs out while the LSU still offers lookups
        if (step % 200 == 100 && step + 200 < steps) begin
          channel0_burst(kinds[bursts % kinds.size()], 3 + bursts % 4);
          bursts++;
        end
        if (step % 200 == 199) begin
          if (lsu_accepts - first < taken_least)
            taken_least = lsu_accepts - first;
          if (lsu_accepts - first < least_taken)
            fail($sformatf("%s: the LSU took %0d lookups in 200 cycles, expected at least %0d", label,
                           lsu_accepts - first, least_taken));
          first = lsu_accepts;
        end
        next_cycle();
      end
      lsu_gap_percent = 0;
      wait_idle(label);
      channel0_bound = 0;
      note($sformatf("%s: %0d bursts, longest channel 0 wait %0d cycles (bound %0d), fewest LSU lookups in 200 cycles %0d",
                     label, bursts, channel0_wait_most, bound, taken_least));
    endtask

    task automatic channel0_turns();
      handle_t target;
      int      kinds[$];
      watchdog_limit = cycle + 30000;
      tx_capacity[0] = TX_CREDIT_MAX;
      tx_capacity[1] = TX_CREDIT_MAX;
      clk_reset("partner buffers of 15 flits");
      target = new_object(2);
      lsu_send(good_lookup(target));
      wait_idle("cache the streamed handle");
      pool.delete();
      build_pool(40, 100, "cache the handles of channel 0 messages");
      channel0_changes = pool[0:29];
      channel0_remotes = pool[30:39];

      // Taking turns with channel 0, whose changes also take a slot for
      // their write, the LSU keeps at least every third slot.
      phase("channel 0 against a streaming LSU");
      kinds = '{0, 1, 2, 3};
      channel0_against_lsu(target, 2400, 0, 0, 0, 1'b0, kinds, CHANNEL0_WAIT_STREAM, 200 / 3, "LSU streaming");

      // Lookups that hop and miss wait in the table while fills come in, and
      // the LSU offers 0.4 to 0.9 lookups a cycle, of which it must keep at
      // least half of the lowest rate. Changes would restart every hopped
      // lookup, so remote lookups alone come first, and the changes then
      // meet misses without a hop.
      phase("channel 0 with lookups waiting for fills");
      fill_delay_min = 80;
      fill_delay_max = 160;
      kinds = '{2};
      channel0_against_lsu(target, 3000, 10, 60, 12, 1'b1, kinds, CHANNEL0_WAIT_FILLS, 40, "lookups that hop and miss");
      kinds = '{0, 1, 3};
      channel0_against_lsu(target, 3000, 10, 60, 15, 1'b0, kinds, CHANNEL0_WAIT_FILLS, 40, "lookups that miss");
      fill_delay_min = 8;
      fill_delay_max = 30;
    endtask

    // ------------------------------------------------------------------
    // Fills and hopped lookups against steady changes
    // ------------------------------------------------------------------

    // Two MIGRATE messages of cached handles always wait to enter channel 0,
    // and in cycle 200 one lookup misses. Its fill must answer it within
    // FILL_ANSWER_WAIT, and every MIGRATE must still be acknowledged within
    // CHANNEL0_WAIT_STREAM.
    task automatic fill_beside_migrations();
      handle_t handles[$];
      handle_t successor;
      handle_t absent;
      longint  acks;
      longint  arrived;
      longint  answered;
      int      waited;
      watchdog_limit = cycle + 20000;
      phase("fill against a stream of migrations");
      pool.delete();
      build_pool(24, 160, "cache the migrated handles");
      handles = pool;
      successor = new_object(190);
      absent = new_object(200);

      // answer the fetch 40 cycles after it leaves
      fill_delay_min = 40;
      fill_delay_max = 40;
      fill_arrivals.delete();
      log_fills = 1'b1;
      channel0_wait_most = 0;
      channel0_bound = CHANNEL0_WAIT_STREAM;
      acks = count_acks;
      for (int step = 0; step < 1000; step++) begin
        while (rx_queue0.size() < 2) begin
          handle_t handle;
          handle = handles.pop_front();
          handles.push_back(handle);
          migrate(handle, successor);
        end
        if (step == 200)
          lsu_send(good_lookup(absent));
        next_cycle();
      end
      acks = count_acks - acks;
      wait_idle("fill against a stream of migrations");
      channel0_bound = 0;
      log_fills = 1'b0;

      // time the phase's only lookup, the latest one taken
      answered = id_answered[last_taken_id];
      if (answered < id_accepted[last_taken_id]) begin
        fail("no answer to the lookup beside the migrations");
      end else if (fill_arrivals.size() != 1) begin
        fail($sformatf("%0d fills in the phase, expected 1", fill_arrivals.size()));
      end else begin
        arrived = fill_arrivals[0];
        waited = int'(answered - arrived);
        $display("FIGURE fill_answer_wait_beside_migrations %0d", waited);
        if (waited > FILL_ANSWER_WAIT)
          fail($sformatf("lookup answered %0d cycles after its fill arrived, beside a stream of migrations, bound %0d",
                         waited, FILL_ANSWER_WAIT));
      end
      note($sformatf("fill against a stream of migrations: %0d MIGRATE messages acknowledged in 1000 cycles, longest wait %0d cycles (bound %0d)",
                     acks, channel0_wait_most, CHANNEL0_WAIT_STREAM));
      fill_delay_min = 8;
      fill_delay_max = 30;
    endtask

    // One INVALIDATE of a handle that the block does not hold arrives every
    // gap cycles, and in cycle lead the chain is looked up, from the LSU or
    // over channel 0. A lookup of the handle ahead, if one is given, is
    // offered just before it. A change may restart the chain's lookup
    // once, after which channel 0 takes no further change until it has
    // answered. The changes stop once it has answered and least cycles have
    // passed, or after 2000 cycles. waited is its wait from acceptance or
    // arrival to its answer, or -1 without an answer.
    task automatic walk_beside_invalidations(handle_t chain, handle_t ahead, bit remote, int gap, int lead, int least,
                                             output int waited, output int sent);
      bit         taken;
      bit         answered;
      logic [7:0] id;
      taken = 1'b0;
      answered = 1'b0;
      id = '0;
      sent = 0;
      remote_waited.delete(chain);
      for (int step = 0; step < 2000 && !(answered && step >= least); step++) begin
        if (step % gap == 0) begin
          move_object(new_object(240));
          sent++;
        end
        if (step == lead && remote) begin
          if (ahead != '0)
            remote_lookup(ahead);
          remote_lookup(chain);
        end else if (step == lead) begin
          if (ahead != '0)
            lsu_send(good_lookup(ahead));
          lsu_send(good_lookup(chain));
        end
        next_cycle();

        // note the chain's lookup, the last one taken
        if (step >= lead && !remote && !taken && lsu_queue.size() == 0 && !lsu_presenting) begin
          taken = 1'b1;
          id = last_taken_id;
        end
        if (step >= lead && remote)
          answered = remote_lookups.size() == 0;
        if (taken)
          answered = !id_busy[id];
      end

      waited = -1;
      if (remote && remote_waited.exists(chain))
        waited = int'(remote_waited[chain]);
      if (!remote && answered)
        waited = int'(id_answered[id] - id_accepted[id]);
    endtask

    // A change may restart the lookup of a cached chain once, after which
    // channel 0 takes no further change until it has answered.
    task automatic lookup_beside_invalidations(int hops, int gap, string label);
      handle_t chain;
      longint  acks;
      int      sent;
      int      bound;
      int      waited;
      watchdog_limit = cycle + 20000;
      chain = new_chain(hops, 20);
      lsu_send(good_lookup(chain));
      wait_idle("cache the chain");
      bound = 2 * (HIT_LATENCY + 2 * hops) + RESTART_REISSUE;
      channel0_wait_most = 0;
      acks = count_acks;
      walk_beside_invalidations(chain, '0, 1'b0, gap, 100, 300, waited, sent);
      wait_idle(label);

      if (waited < 0)
        fail($sformatf("%s: no answer to the lookup of the chain", label));
      $display("FIGURE restarted_lookup_wait_hops_%0d %0d", hops, waited);
      if (waited > bound)
        fail($sformatf("%s: lookup of a %0d-hop chain answered %0d cycles after it was taken, bound %0d", label, hops,
                       waited, bound));
      if (count_acks - acks != sent)
        fail($sformatf("%s: %0d of %0d INVALIDATE messages acknowledged", label, count_acks - acks, sent));
      note($sformatf("%s: lookup answered after %0d cycles (bound %0d), %0d INVALIDATE messages acknowledged, longest wait %0d cycles",
                     label, waited, bound, count_acks - acks, channel0_wait_most));
    endtask

    task automatic lookups_beside_invalidations();
      phase("hopped lookups against steady invalidations");
      lookup_beside_invalidations(7, 20, "seven hops, an INVALIDATE every 20 cycles");
      lookup_beside_invalidations(1, 6, "one hop, an INVALIDATE every 6 cycles");
    endtask

    // The chain's forwarding entries are held and its object is not, so the
    // lookup hops, misses at the object and waits for its fill, which memory
    // sends 40 cycles after the fetch. One INVALIDATE of an absent handle
    // arrives every gap cycles, and the lookup is offered in cycle lead of
    // the stream. Channel 0 takes no change while the fill waits for its
    // slot, so the fill is written, and the lookup, marked by its hop count,
    // restarts once and walks the whole chain again. It must answer within
    // FILL_ANSWER_WAIT + RESTART_REISSUE + HIT_LATENCY + 2 per hop of the
    // fill's second flit.
    task automatic hopped_fill_beside_invalidations(int hops, int gap, int lead, string label);
      handle_t chain;
      handle_t object;
      longint  acks;
      int      sent;
      int      bound;
      int      waited;
      int      fetched;
      watchdog_limit = cycle + 20000;
      chain = new_chain(hops, 44);
      lsu_send(good_lookup(chain));
      wait_idle("cache the chain");

      // drop the object from the directory
      object = chain;
      for (int hop = 0; hop < hops; hop++)
        object = model.current_stub(object).successor;
      move_object(object);
      wait_idle("drop the chain's object from the directory");

      // walk the chain beside the INVALIDATE stream
      fill_delay_min = 40;
      fill_delay_max = 40;
      fill_arrivals.delete();
      log_fills = 1'b1;
      fetched = times_fetched(object);
      bound = FILL_ANSWER_WAIT + RESTART_REISSUE + HIT_LATENCY + 2 * hops;
      channel0_wait_most = 0;
      acks = count_acks;
      walk_beside_invalidations(chain, '0, 1'b0, gap, lead, 300, waited, sent);
      wait_idle(label);
      log_fills = 1'b0;
      fetched = times_fetched(object) - fetched;

      // answered from one fill, in time, every change acknowledged
      if (waited < 0) begin
        fail($sformatf("%s: no answer to the lookup of a %0d-hop chain whose object misses, within 2000 cycles of INVALIDATE messages",
                       label, hops));
      end else if (fill_arrivals.size() != 1) begin
        fail($sformatf("%s: %0d fills in the phase, %0d STUB_FETCH messages of the object, expected 1", label,
                       fill_arrivals.size(), fetched));
      end else begin
        waited = int'(id_answered[last_taken_id] - fill_arrivals[0]);
        $display("FIGURE hopped_fill_answer_wait_hops_%0d_gap_%0d_shift_%0d %0d", hops, gap, lead % gap, waited);
        if (waited > bound)
          fail($sformatf("%s: lookup of a %0d-hop chain answered %0d cycles after its fill arrived, bound %0d", label,
                         hops, waited, bound));
      end
      if (count_acks - acks != sent)
        fail($sformatf("%s: %0d of %0d INVALIDATE messages acknowledged", label, count_acks - acks, sent));
      note($sformatf("%s: %0d STUB_FETCH messages of the object, %0d INVALIDATE messages acknowledged, longest wait %0d cycles",
                     label, fetched, count_acks - acks, channel0_wait_most));
      fill_delay_min = 8;
      fill_delay_max = 30;
    endtask

    task automatic hopped_fills_beside_invalidations();
      phase("fill of a hopped lookup against a stream of invalidations");

      // offer the lookup in each cycle of the stream's period
      for (int shift = 0; shift < 3; shift++)
        hopped_fill_beside_invalidations(1, 3, 96 + shift,
                                         $sformatf("one hop, an INVALIDATE every 3 cycles, lookup %0d cycles after one", shift));
      for (int shift = 0; shift < 4; shift++)
        hopped_fill_beside_invalidations(1, 4, 96 + shift,
                                         $sformatf("one hop, an INVALIDATE every 4 cycles, lookup %0d cycles after one", shift));
      for (int shift = 0; shift < 3; shift++)
        hopped_fill_beside_invalidations(3, 3, 96 + shift,
                                         $sformatf("three hops, an INVALIDATE every 3 cycles, lookup %0d cycles after one", shift));
    endtask

    // The hold must act in every entry of the in-flight table. LSU lookups
    // take the lowest free entry, so lookups of fresh objects whose fills
    // are held keep the entries below busy. Each round offers one more of
    // them just ahead of the chain's lookup, which then takes the next
    // entry, up to the last one open to the LSU. Remote lookups of the chain
    // then take the two channel 0 entries, the second behind a remote
    // lookup of a cached object that keeps the first one busy. Each lookup
    // of the chain may be restarted once.
    task automatic restarts_in_every_entry();
      handle_t     chain;
      handle_t     object;
      logic [31:0] replays_before;
      logic [31:0] replays_after;
      int          bound;
      int          remote_bound;
      int          waited;
      int          worst;
      int          sent;
      watchdog_limit = cycle + 40000;
      phase("restarted walks in every in-flight entry");
      chain = new_chain(WALK_HOPS, 30);
      object = new_object(60);
      lsu_send(good_lookup(chain));
      lsu_send(good_lookup(object));
      wait_idle("cache the chain and an object");
      read_counter(REG_REPLAYS, replays_before);
      bound = 2 * (HIT_LATENCY + 2 * WALK_HOPS) + RESTART_REISSUE;
      remote_bound = bound + REMOTE_EXTRA;

      // walk in each LSU entry above the held misses
      hold_fills = 1'b1;
      worst = 0;
      for (int entry = 0; entry < LSU_ENTRIES; entry++) begin
        walk_beside_invalidations(chain, entry == 0 ? '0 : new_object(64 + entry), 1'b0, 20, 20, 80, waited, sent);
        wait_for_ack();
        if (waited < 0)
          fail($sformatf("no answer to the chain's lookup in LSU entry %0d", entry));
        else if (waited > bound)
          fail($sformatf("lookup of a %0d-hop chain in LSU entry %0d answered %0d cycles after it was taken, beside an INVALIDATE every 20 cycles, bound %0d",
                         WALK_HOPS, entry, waited, bound));
        if (waited > worst)
          worst = waited;
      end
      note($sformatf("chain lookups in LSU entries 0 to %0d: longest wait %0d cycles (bound %0d)", LSU_ENTRIES - 1,
                     worst, bound));
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("fills of the misses that held the entries");

      // walk in both channel 0 entries
      for (int entry = 0; entry < 2; entry++) begin
        walk_beside_invalidations(chain, entry == 0 ? '0 : object, 1'b1, 20, 10, 80, waited, sent);
        wait_idle("remote lookup of the chain");
        if (waited < 0)
          fail($sformatf("no REMOTE_RSP to the chain's remote lookup in channel 0 entry %0d", entry));
        else if (waited > remote_bound)
          fail($sformatf("remote lookup of a %0d-hop chain in channel 0 entry %0d answered %0d cycles after it arrived, beside an INVALIDATE every 20 cycles, bound %0d",
                         WALK_HOPS, entry, waited, remote_bound));
        note($sformatf("remote chain lookup in channel 0 entry %0d: answered after %0d cycles (bound %0d)", entry,
                       waited, remote_bound));
      end

      read_counter(REG_REPLAYS, replays_after);
      note($sformatf("REPLAYS rose by %0d over %0d lookups of the chain", replays_after - replays_before,
                     LSU_ENTRIES + 2));
      if (replays_after - replays_before > 32'(LSU_ENTRIES + 2))
        fail($sformatf("REPLAYS rose by %0d over %0d lookups of the chain, which may restart once each",
                       replays_after - replays_before, LSU_ENTRIES + 2));
    endtask

    // A restarted lookup that waits for a response place holds nothing, so
    // channel 0 goes on taking changes. The lookup of a fresh one-hop chain
    // is answered by its second fill while all eight response places hold
    // responses that lsu_rsp_ready keeps back, so it waits at the successor
    // with no place. An INVALIDATE restarts it, and two more INVALIDATE
    // messages must then be taken from channel 0, returning every receive
    // buffer. As above, each round holds one more entry below the lookup by
    // a miss whose fill is held, and the miss offered just before the lookup
    // fills the last response place when it is answered.
    task automatic waits_for_places_in_every_entry();
      handle_t     object;
      handle_t     chain;
      handle_t     ahead;
      handle_t     successor;
      logic [31:0] replays_before;
      logic [31:0] replays_after;
      int          index;
      int          waited;
      int          worst;
      watchdog_limit = cycle + 60000;
      phase("restarted lookups waiting for places in every in-flight entry");
      object = new_object(61);
      lsu_send(good_lookup(object));
      wait_idle("cache the object that fills the places");
      read_counter(REG_REPLAYS, replays_before);
      hold_fills = 1'b1;
      worst = 0;
      for (int entry = 0; entry < LSU_ENTRIES; entry++) begin
        rsp_ready_mode = READY_LOW;

        // hold back seven responses, then offer the miss and the lookup
        for (int count = 0; count < RESPONSE_PLACES - 1; count++)
          lsu_send(good_lookup(object));
        while (lsu_queue.size() > 0 || lsu_presenting)
          next_cycle();
        next_cycle(10);
        chain = new_chain(1, 150 + 2 * (entry % 50));
        successor = model.current_stub(chain).successor;
        if (entry > 0) begin
          ahead = new_object(64 + entry);
          lsu_send(good_lookup(ahead));
        end
        lsu_send(good_lookup(chain));
        wait_for_fetch(chain, index);

        // fill the last place with the miss's answer or one more hit
        if (entry == 0) begin
          lsu_send(good_lookup(object));
        end else begin
          wait_for_fetch(ahead, index);
          release_fetch(index, cycle);
        end
        next_cycle(30);

        // answer both fetches of the chain, the second with no place free
        release_fetch(find_fetch(chain), cycle);
        wait_for_fetch(successor, index);
        release_fetch(index, cycle);
        next_cycle(30);

        // restart the lookup, then offer two more changes
        move_object(new_object(240));
        next_cycle(20);
        move_object(new_object(240));
        move_object(new_object(240));
        waited = 0;
        while ((rx_queue0.size() > 0 || rx_credit[0] != RX_BUFFERS) && waited < CHANNEL0_WAIT_STREAM) begin
          next_cycle();
          waited++;
        end
        if (rx_queue0.size() > 0 || rx_credit[0] != RX_BUFFERS)
          fail($sformatf("%0d of %0d channel 0 receive buffers back %0d cycles after two INVALIDATE messages, while the restarted lookup in LSU entry %0d waits for a response place",
                         rx_credit[0], RX_BUFFERS, CHANNEL0_WAIT_STREAM, entry));
        if (waited > worst)
          worst = waited;

        rsp_ready_mode = READY_HIGH;
        wait_for_ack();
        wait_in_flight(entry == 0 ? 0 : entry - 1, "restarted lookup after its place", 200);

        // hold the entry that the miss ahead freed
        if (entry > 0) begin
          ahead = new_object(64 + entry);
          lsu_send(good_lookup(ahead));
          wait_for_fetch(ahead, index);
        end
      end
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("fills of the misses that held the entries");
      note($sformatf("restarted lookups waiting for places in LSU entries 0 to %0d: channel 0 buffers back within %0d cycles",
                     LSU_ENTRIES - 1, worst));

      read_counter(REG_REPLAYS, replays_after);
      note($sformatf("REPLAYS rose by %0d over %0d restarted lookups", replays_after - replays_before, LSU_ENTRIES));
      if (replays_after - replays_before < 32'(LSU_ENTRIES))
        fail($sformatf("REPLAYS rose by %0d, but each of %0d hopped lookups met an INVALIDATE",
                       replays_after - replays_before, LSU_ENTRIES));
    endtask

    // ------------------------------------------------------------------
    // Bounds and rights
    // ------------------------------------------------------------------

    task automatic test_faults();
      handle_t     handle;
      handle_t     chain_head;
      handle_t     handles[$];
      address_t    limits[$];
      address_t    offsets[$];
      logic [3:0]  rights[$];
      stub_t       stub;
      watchdog_limit = 30000;
      power_up();

      phase("bounds");
      limits = '{48'h0, 48'h1, 48'h2, 48'h1000, 48'h8000_0000_0000, 48'hFFFF_FFFF_FFFF};
      foreach (limits[position]) begin
        handle = new_object(position + 3, limits[position], 4'hF);
        lsu_send(make_lookup(handle, 48'h0, 4'h0));
        wait_idle("bounds, first lookup");
        // Each offset is cast to its width: Verilator keeps the carry of an
        // element of an assignment pattern.
        offsets.delete();
        offsets.push_back(48'h0);
        offsets.push_back(address_t'(limits[position] - 48'h1));
        offsets.push_back(limits[position]);
        offsets.push_back(address_t'(limits[position] + 48'h1));
        offsets.push_back(48'hFFFF_FFFF_FFFF);
        offsets.push_back(48'h8000_0000_0000);
        offsets.push_back(address_t'(limits[position] ^ 48'h1));
        foreach (offsets[choice])
          lsu_send(make_lookup(handle, offsets[choice], 4'h0, 1'b1));
        wait_idle("bounds");
        remote_lookup(handle);
        wait_idle("bounds, remote lookup");
      end

      phase("rights");
      rights = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h5, 4'hA, 4'h6, 4'h9, 4'hC, 4'h7, 4'hB, 4'hD, 4'hE, 4'hF};
      foreach (rights[position]) begin
        handle = new_object(20 + position, 48'h1000, rights[position]);
        lsu_send(make_lookup(handle, 48'h0, 4'h0));
        wait_idle("rights, first lookup");
        for (int mask = 0; mask < 16; mask++)
          lsu_send(make_lookup(handle, address_t'(mask * 16), 4'(mask), 1'b1));
        wait_idle("rights");
        remote_lookup(handle);
        wait_idle("rights, remote lookup");
      end

      phase("bounds and rights together");
      handle = new_object(40, 48'h100, 4'h5);
      lsu_send(make_lookup(handle, 48'h0, 4'h0));
      wait_idle("both faults, first lookup");
      lsu_send(make_lookup(handle, 48'h100, 4'h2, 1'b1));
      lsu_send(make_lookup(handle, 48'h1FF, 4'hA, 1'b1));
      lsu_send(make_lookup(handle, 48'hFF, 4'hA, 1'b1));
      lsu_send(make_lookup(handle, 48'hFF, 4'h5, 1'b1));
      wait_idle("both faults");

      phase("faults after hops");
      chain_head = new_chain(3, 50);
      stub = final_stub(chain_head);
      lsu_send(make_lookup(chain_head, 48'h0, 4'h0));
      wait_idle("faults after hops, first lookup");
      lsu_send(make_lookup(chain_head, stub.limit, 4'h0, 1'b1));
      wait_idle("bounds fault after hops");
      lsu_send(make_lookup(chain_head, stub.limit - 48'h1, stub.rights, 1'b1));
      wait_idle("hit after hops");
      lsu_send(make_lookup(chain_head, 48'h0, ~stub.rights | 4'h1, 1'b1));
      wait_idle("rights fault after hops");

      phase("address arithmetic");
      handle = fresh_handle(60);
      void'(model.write_stub(handle, object_stub(48'hFFFF_FFFF_FFF0, 12'hFFF, 48'hFFFF_FFFF_FFFF, 4'hF), cycle));
      lsu_send(make_lookup(handle, 48'h0, 4'h0));
      wait_idle("address arithmetic, first lookup");
      offsets = '{48'h0, 48'hF, 48'h10, 48'h20, 48'h5555_5555_5555, 48'hFFFF_FFFF_FFFE, 48'h8000_0000_0001};
      foreach (offsets[choice])
        lsu_send(make_lookup(handle, offsets[choice], 4'hF, 1'b1));
      wait_idle("address arithmetic");
      for (int bit_index = 0; bit_index < 48; bit_index += 3) begin
        handle = fresh_handle(61 + bit_index);
        void'(model.write_stub(handle, object_stub(48'h1 << bit_index, 12'h1 << (bit_index % 12), 48'hFFFF_FFFF_FFFF, 4'hF),
                         cycle));
        lsu_send(make_lookup(handle, 48'h1 << bit_index, 4'hF));
        lsu_send(make_lookup(handle, (48'h1 << bit_index) - 48'h1, 4'hF));
        remote_lookup(handle);
      end
      wait_idle("address bits");

      // Four objects share each set, so that their fills take all four
      // ways, and every way holds each of the two bit patterns once.
      phase("bounds, rights and location in every way");
      for (int round = 0; round < 2; round++) begin
        handles.delete();
        for (int way = 0; way < 4; way++) begin
          bit odd;
          odd = (way + round) % 2 == 1;
          handle = fresh_handle(240 + round);
          void'(model.write_stub(handle, object_stub(odd ? 48'h5555_5555_5555 : 48'hAAAA_AAAA_AAAA,
                                                     odd ? 12'h555 : 12'hAAA,
                                                     odd ? 48'hAAAA_AAAA_AAAA : 48'h5555_5555_5555,
                                                     odd ? 4'hA : 4'h5), cycle));
          handles.push_back(handle);
          lsu_send(make_lookup(handle, 48'h0, 4'h0));
          wait_idle("fill one way of the set");
        end
        foreach (handles[position]) begin
          stub = model.current_stub(handles[position]);
          lsu_send(make_lookup(handles[position], address_t'(stub.limit - 48'h1), stub.rights, 1'b1));
          lsu_send(make_lookup(handles[position], stub.limit, 4'h0, 1'b1));
          for (int mask = 1; mask < 16; mask++)
            lsu_send(make_lookup(handles[position], address_t'(mask), 4'(mask), 1'b1));
        end
        wait_idle("bounds, rights and location in every way");
        foreach (handles[position])
          remote_lookup(handles[position]);
        wait_idle("remote lookups in every way");
      end

      phase("no object");
      for (int count = 0; count < 4; count++)
        lsu_send(make_lookup(fresh_handle(120 + count), 48'h0, 4'h0));
      wait_idle("no object");
      check_counters("faults", 1'b1, 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------

    task automatic credit_exercise(string label);
      handle_t handles[$];
      for (int count = 0; count < 12; count++) begin
        handles.push_back(new_object(random_range(0, 255)));
        lsu_send(good_lookup(handles[count]));
      end
      for (int count = 0; count < 10; count++)
        remote_lookup(pick(handles));
      wait_idle(label);
      for (int count = 0; count < 4; count++)
        move_object(handles[count]);
      for (int count = 0; count < 30; count++)
        lsu_send(good_lookup(pick(handles)));
      wait_idle(label);
      check_credits_home(label);
    endtask

    task automatic test_credits();
      handle_t hits[$];
      handle_t misses[$];
      handle_t returned[$];
      longint  first;
      watchdog_limit = 40000;
      power_up();
      build_pool(24, 40, "cache for credits");
      hits = pool;

      phase("channel 0 credit withheld, hits stream");
      tx_withhold[0] = 1'b1;
      hold_fills = 1'b1;
      for (int count = 0; count < 7; count++) begin
        misses.push_back(new_object(100 + count));
        lsu_send(good_lookup(misses[count]));
      end
      next_cycle(60);
      if (tx_block_credit[0] != 0)
        fail($sformatf("the block keeps %0d channel 0 credits with fetches waiting", tx_block_credit[0]));
      first = lsu_accepts;
      for (int count = 0; count < 300; count++)
        lsu_send(good_lookup(hits[count % hits.size()], 1'b1));
      next_cycle(300);
      if (lsu_accepts - first < 295)
        fail($sformatf("only %0d hits taken in 300 cycles while channel 0 had no credit", lsu_accepts - first));
      next_cycle(20);
      foreach (id_busy[id])
        if (id_busy[id] && id_lookup[id].timed) begin
          fail($sformatf("hit id %0d not answered while channel 0 had no credit", id));
          break;
        end

      // The fetches that left before the credit ran out are answered while
      // hits go on, and their handles must then hit.
      returned.delete();
      foreach (fetches[index])
        returned.push_back(fetches[index].handle);
      if (returned.size() == 0)
        fail("no STUB_FETCH left before channel 0 credit ran out");
      release_all_fetches();
      for (int count = 0; count < 100; count++)
        lsu_send(good_lookup(hits[count % hits.size()]));
      wait_in_flight(misses.size() - returned.size(), "fills returned while channel 0 is withheld");
      foreach (returned[index])
        lsu_send(good_lookup(returned[index], 1'b1));
      wait_in_flight(misses.size() - returned.size(), "lookups of filled handles while channel 0 is withheld");
      for (int count = 0; count < 6; count++)
        remote_lookup(pick(hits));
      move_object(hits[0]);
      next_cycle(100);
      if (remote_lookups.size() != 0)
        fail("remote lookups not answered while channel 0 transmit credit is withheld");
      tx_withhold[0] = 1'b0;
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("channel 0 credit returned");

      phase("channel 1 credits exhausted");
      tx_withhold[1] = 1'b1;
      for (int count = 0; count < 8; count++)
        remote_lookup(pick(hits));
      move_object(hits[1]);
      move_object(hits[2]);
      check_credits_used(1, "channel 1 withheld");
      first = lsu_accepts;
      for (int count = 0; count < 100; count++)
        lsu_send(good_lookup(hits[3 + count % 20], 1'b1));
      wait_lsu_idle("hits while channel 1 is blocked", 300);
      tx_withhold[1] = 1'b0;
      wait_idle("channel 1 credits returned");
      check_credits_home("after channel 1 exhaustion");

      phase("channel 0 credits exhausted by a fetch storm");
      tx_return_min = 20;
      tx_return_max = 60;
      for (int count = 0; count < 24; count++)
        lsu_send(good_lookup(new_object(150 + count)));
      next_cycle(30);
      check_credits_used(0, "fetch storm");
      wait_idle("fetch storm");
      tx_return_min = 1;
      tx_return_max = 4;

      phase("small and large partner buffers");
      tx_capacity[0] = 1;
      tx_capacity[1] = 1;
      clk_reset("partner buffers of one flit");
      credit_exercise("partner buffers of one flit");
      tx_capacity[0] = TX_CREDIT_MAX;
      tx_capacity[1] = TX_CREDIT_MAX;
      clk_reset("partner buffers of 15 flits");
      credit_exercise("partner buffers of 15 flits");

      // Every credit return is held back. The block must then spend exactly
      // the 15 credits that it holds on each channel.
      phase("all 15 credits spent");
      tx_withhold[0] = 1'b1;
      tx_withhold[1] = 1'b1;
      hold_fills = 1'b1;
      for (int count = 0; count < TX_CREDIT_MAX + 3; count++) begin
        lsu_send(good_lookup(new_object(random_range(0, 255))));
        remote_lookup(pick(hits));
      end
      next_cycle(150);
      if (lsu_in_flight <= fetches.size())
        fail("every miss has fetched with 15 channel 0 credits");
      if (remote_lookups.size() == 0)
        fail("every remote lookup was answered with 15 channel 1 credits");
      check_credits_used(0, "15 credits held, channel 0");
      check_credits_used(1, "15 credits held, channel 1");
      tx_withhold[0] = 1'b0;
      tx_withhold[1] = 1'b0;
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("all 15 credits spent");
      check_credits_home("all 15 credits spent");
      tx_capacity[0] = 3;
      tx_capacity[1] = 5;

      phase("partner reset release skewed");
      for (int skew = -3; skew <= 3; skew++) begin
        for (int count = 0; count < 6; count++)
          lsu_send(good_lookup(new_object(random_range(0, 255))));
        next_cycle(5 + skew + 3);
        clk_reset($sformatf("partner release skewed by %0d cycles", skew), RST_MIN_CYCLES, skew);
        tx_withhold[1] = 1'b1;
        for (int count = 0; count < tx_capacity[1] + 2; count++)
          remote_lookup(new_object(random_range(0, 255)));
        check_credits_used(1, $sformatf("skew %0d, channel 1", skew));
        tx_withhold[1] = 1'b0;
        tx_withhold[0] = 1'b1;
        hold_fills = 1'b1;
        for (int count = 0; count < tx_capacity[0] + 2; count++)
          lsu_send(good_lookup(new_object(random_range(0, 255))));
        check_credits_used(0, $sformatf("skew %0d, channel 0", skew));
        tx_withhold[0] = 1'b0;
        hold_fills = 1'b0;
        release_all_fetches();
        wait_idle($sformatf("skew %0d", skew));
        check_credits_home($sformatf("skew %0d", skew));
      end
      check_counters("credits", 1'b0, 1'b0);
    endtask

    // ------------------------------------------------------------------
    // Full in-flight table
    // ------------------------------------------------------------------

    task automatic test_full();
      handle_t hits[$];
      handle_t misses[$];
      longint  first;
      int      taken;
      int      index;
      int      rank;
      handle_t handles[$];
      watchdog_limit = 60000;
      power_up();
      build_pool(16, 200, "cache for the full table");
      hits = pool;

      phase("in-flight table full");
      hold_fills = 1'b1;
      tx_withhold[0] = 1'b1;
      first = lsu_accepts;
      for (int count = 0; count < LSU_ENTRIES + 10; count++) begin
        misses.push_back(new_object(count));
        lsu_send(good_lookup(misses[count]));
      end
      next_cycle(120);
      taken = int'(lsu_accepts - first);
      note($sformatf("%0d misses taken with their fetches held", taken));
      if (taken < LSU_ENTRIES - 2 || taken > LSU_ENTRIES)
        fail($sformatf("%0d misses taken before lsu_req_ready stayed low, expected %0d to %0d", taken,
                       LSU_ENTRIES - 2, LSU_ENTRIES));
      if (lsu_req_ready)
        fail("lsu_req_ready high with every in-flight entry taken");

      phase("remote lookups and changes under a full table");
      for (int count = 0; count < 10; count++)
        remote_lookup(hits[count]);
      remote_lookup(misses[0]);
      move_object(hits[12]);
      next_cycle(150);
      if (remote_lookups.size() != 0)
        fail($sformatf("%0d remote lookups not answered under a full table", remote_lookups.size()));
      if (changes_in_block.size() != 0)
        fail("INVALIDATE not acknowledged under a full table");
      if (rx_credit[0] != RX_BUFFERS)
        fail($sformatf("%0d of %0d channel 0 receive credits back after the remote lookups under a full table",
                       rx_credit[0], RX_BUFFERS));

      phase("stub fetches under a full table");
      tx_withhold[0] = 1'b0;
      for (int count = 0; count < 8; count++)
        remote_lookup(hits[count]);
      next_cycle(100);
      release_all_fetches();
      hold_fills = 1'b0;
      wait_idle("full table drained");

      phase("response places all reserved");
      rsp_ready_mode = READY_LOW;
      first = lsu_accepts;
      for (int count = 0; count < 20; count++)
        lsu_send(good_lookup(hits[count % 12]));
      next_cycle(60);
      taken = int'(lsu_accepts - first);
      note($sformatf("%0d hits taken with lsu_rsp_ready low", taken));
      if (taken < RESPONSE_PLACES - 2 || taken > RESPONSE_PLACES + SKID_DEPTH)
        fail($sformatf("%0d hits taken with lsu_rsp_ready low, expected %0d to %0d", taken, RESPONSE_PLACES - 2,
                       RESPONSE_PLACES + SKID_DEPTH));
      for (int count = 0; count < 4; count++)
        remote_lookup(hits[count]);
      next_cycle(60);
      if (remote_lookups.size() != 0)
        fail("remote lookups wait behind LSU responses");
      rsp_ready_mode = READY_HIGH;
      wait_idle("response places");

      phase("fills with no response place");
      hold_fills = 1'b1;
      misses.delete();
      for (int count = 0; count < 12; count++) begin
        misses.push_back(new_chain(count % 3, 60 + count * 4));
        lsu_send(good_lookup(misses[count]));
      end
      next_cycle(60);
      rsp_ready_mode = READY_LOW;
      for (int count = 0; count < 12; count++)
        lsu_send(good_lookup(hits[count]));
      next_cycle(30);
      hold_fills = 1'b0;
      release_all_fetches();
      next_cycle(150);
      rsp_ready_mode = READY_RANDOM;
      rsp_ready_percent = 30;
      wait_idle("fills with no response place");
      rsp_ready_mode = READY_HIGH;

      // A cached forwarding entry whose successor misses, after an EPOCH
      // write, with every response place taken when the fill comes. The
      // base revision ignores the epoch, so no fetch of the first handle.
      phase("hop after an epoch write, places taken");
      begin
        handle_t     chain;
        handle_t     successor;
        int          fetched;
        logic [31:0] status;
        chain = new_chain(1, 240);
        successor = model.current_stub(chain).successor;
        lsu_send(good_lookup(chain));
        wait_idle("cache the forwarding entry");
        move_object(successor);
        wait_idle("drop its successor from the directory");
        configure(REG_EPOCH, 32'h1);
        fetched = times_fetched(chain);
        hold_fills = 1'b1;
        lsu_send(good_lookup(chain));
        wait_for_fetch(successor, index);
        rsp_ready_mode = READY_LOW;
        for (int count = 0; count < RESPONSE_PLACES + SKID_DEPTH + 2; count++)
          lsu_send(good_lookup(hits[count % 12]));
        next_cycle(40);
        hold_fills = 1'b0;
        release_all_fetches();
        next_cycle(100);
        rsp_ready_mode = READY_HIGH;
        wait_idle("hop after an epoch write");
        if (times_fetched(chain) != fetched)
          fail("STUB_FETCH of a cached forwarding entry after an EPOCH write in the base revision");
        ring_read(REG_STATUS, status);
        if (status[1])
          fail("STATUS[1] (stale forward) is 1 in the base revision");
      end

      phase("full table with channel 1 blocked");
      hold_fills = 1'b1;
      tx_withhold[1] = 1'b1;
      for (int count = 0; count < LSU_ENTRIES + 4; count++)
        lsu_send(good_lookup(new_object(count + 100)));
      for (int count = 0; count < 8; count++)
        remote_lookup(hits[count]);
      next_cycle(100);
      hold_fills = 1'b0;
      release_all_fetches();
      next_cycle(100);
      tx_withhold[1] = 1'b0;
      wait_idle("full table with channel 1 blocked");

      // The rounds below run at every occupancy of the table. One more entry
      // is held each round, up to the last occupancy at which a request is
      // always taken. First a lookup of an absent handle meets an INVALIDATE
      // of that handle in each cycle around its issue, and then a fill meets
      // one in each cycle around it.
      phase("changes, fills and full sets, table filling");
      hold_fills = 1'b1;
      for (int occupied = 0; occupied <= LSU_ENTRIES - 3; occupied++) begin
        for (int offset = 0; offset < 5; offset++) begin
          handle_t target;
          target = new_object(random_range(0, 149));
          lsu_send(good_lookup(hits[offset]));
          move_object(target);
          next_cycle(offset);
          lsu_send(good_lookup(target));
          finish_lookups(target, occupied, $sformatf("lookup meeting a change, %0d entries held, offset %0d",
                                                     occupied, offset));
        end
        for (int offset = -3; offset <= 3; offset++) begin
          handle_t target;
          longint  change_cycle;
          target = new_object(random_range(0, 149));
          lsu_send(good_lookup(target));
          wait_for_fetch(target, index);
          change_cycle = cycle + 6;
          move_object(target, change_cycle);
          if (index >= 0)
            release_fetch(index, change_cycle + offset);
          finish_lookups(target, occupied, $sformatf("fill meeting a change, %0d entries held, offset %0d",
                                                     occupied, offset));
        end

        // Three misses wait on a set whose fourth way is cached, and their
        // fills must leave all four cached. The fills are answered in
        // reverse order at even occupancies and in order at odd ones, so
        // that the last entry's fill finds one vacant way.
        handles.delete();
        for (int count = 0; count < 4; count++)
          handles.push_back(new_object(150 + occupied));
        lsu_send(good_lookup(handles[0]));
        finish_lookups(handles[0], occupied, "cache one way of the set");
        for (int count = 1; count < 4; count++)
          lsu_send(good_lookup(handles[count]));
        next_cycle(40);
        rank = 0;
        foreach (fetches[position])
          if (fetches[position].handle != handles[0] && fetches[position].handle[7:0] == handles[0][7:0]) begin
            release_fetch(position, cycle + (occupied % 2 == 0 ? 24 - 8 * rank : 8 + 8 * rank));
            rank++;
          end
        finish_lookups(handles[1], occupied, $sformatf("fills into a set, %0d entries held", occupied), 1'b1);
        foreach (handles[position])
          lsu_send(good_lookup(handles[position], 1'b1));
        finish_lookups(handles[0], occupied, $sformatf("lookups of a full set, %0d entries held", occupied), 1'b1);

        // A lookup hops from A to B and waits for B's fill, and a lookup of
        // B waits on that fetch in the next entry. A then migrates to a
        // cached object, so the first lookup restarts and answers with no
        // fill. The lookup of B must fetch again and answer.
        begin
          handle_t head;
          handle_t successor;
          handle_t moved_to;
          int      sets[3];
          for (int position = 0; position < 3; position++) begin
            sets[position] = (occupied * 3 + position) % 38;
            sets[position] += sets[position] < 24 ? 216 : 218;
          end
          successor = new_object(sets[1]);
          head = fresh_handle(sets[0]);
          void'(model.write_stub(head, forward_stub(successor, ring_epoch), cycle));
          moved_to = new_object(sets[2]);
          hold_fills = 1'b0;
          lsu_send(good_lookup(head));
          lsu_send(good_lookup(moved_to));
          wait_in_flight(occupied, "cache a forwarding entry and an object");
          move_object(successor);
          wait_for_ack();
          hold_fills = 1'b1;
          lsu_send(good_lookup(head));
          wait_for_fetch(successor, index);
          lsu_send(good_lookup(successor));
          next_cycle(20);
          if (fetches_of(successor) != 1)
            fail($sformatf("%0d STUB_FETCH messages of a handle whose fetch was outstanding, %0d entries held",
                           fetches_of(successor), occupied));
          migrate(head, moved_to);
          finish_lookups(successor, occupied, $sformatf("lookup waiting on a stale fetch, %0d entries held",
                                                        occupied));

          // let the stale fill return its entry
          for (int waited = 0; waited < 200 && (fetches_of(successor) > 0 || rx_queue1.size() > 0); waited++)
            next_cycle();
          next_cycle(10);
        end

        // A second lookup of an absent handle waits on the first one's
        // fetch in the next entry, and a miss of another handle takes the
        // entry after it before the fill. The fill must still wake the
        // waiting lookup while the other fetch stays held.
        begin
          handle_t shared;
          handle_t other;
          shared = new_object(random_range(0, 74));
          other = new_object(random_range(75, 149));
          lsu_send(good_lookup(shared));
          wait_for_fetch(shared, index);
          lsu_send(good_lookup(shared));
          next_cycle(10);
          lsu_send(good_lookup(other));
          wait_for_fetch(other, index);
          if (fetches_of(shared) != 1)
            fail($sformatf("%0d STUB_FETCH messages of a handle whose fetch was outstanding, %0d entries held",
                           fetches_of(shared), occupied));
          finish_lookups(shared, occupied + 1,
                         $sformatf("lookup waiting on a fetch past another miss, %0d entries held", occupied));
          finish_lookups(other, occupied, $sformatf("miss after a lookup waiting on a fetch, %0d entries held",
                                                    occupied));
        end

        // hold one more entry
        misses.push_back(new_object(random_range(0, 149)));
        lsu_send(good_lookup(misses[misses.size() - 1]));
        wait_for_fetch(misses[misses.size() - 1], index);
      end
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("lookups meeting a change");
      check_counters("full", 1'b0, 1'b0);
      stale_entries_return();
    endtask

    // Every entry open to LSU lookups sends a fetch that an INVALIDATE then
    // makes stale. The lookups answer from their second fetches while the
    // stale fills are held, which must keep every entry out of use. Once the
    // stale fills are dropped, the table must take a lookup into each entry
    // again.
    task automatic stale_entries_return();
      handle_t handles[$];
      longint  changed;
      longint  first;
      int      waited;
      watchdog_limit = cycle + 20000;
      phase("stale fetches in every entry");
      hold_fills = 1'b1;
      for (int count = 0; count < LSU_ENTRIES; count++) begin
        handles.push_back(new_object(count));
        lsu_send(good_lookup(handles[count]));
      end

      // wait for every fetch to leave
      waited = 0;
      while (fetches.size() < LSU_ENTRIES && waited < 400) begin
        next_cycle();
        waited++;
      end
      if (fetches.size() != LSU_ENTRIES)
        fail($sformatf("%0d STUB_FETCH messages for %0d misses", fetches.size(), LSU_ENTRIES));

      // make every fetch stale, then answer only the second fetches
      changed = cycle;
      foreach (handles[index])
        move_object(handles[index]);
      wait_for_ack(1000);
      waited = 0;
      while (fetches.size() < 2 * LSU_ENTRIES && waited < 400) begin
        next_cycle();
        waited++;
      end
      if (fetches.size() != 2 * LSU_ENTRIES)
        fail($sformatf("%0d STUB_FETCH messages after %0d fetches were made stale, expected %0d", fetches.size(),
                       LSU_ENTRIES, 2 * LSU_ENTRIES));
      foreach (fetches[index])
        if (fetches[index].seen > changed)
          release_fetch(index, cycle + random_range(1, 30));
      wait_in_flight(0, "lookups after their fetches were made stale", 1000);

      // offer a hit while every stale fill is out
      first = lsu_accepts;
      lsu_send(good_lookup(handles[0]));
      next_cycle(60);
      if (lsu_accepts != first)
        fail("a lookup was taken while every entry waited for a stale fill");
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("stale fills dropped");

      // take one miss at a time into every entry
      phase("every entry after stale fills");
      hold_fills = 1'b1;
      first = lsu_accepts;
      for (int count = 0; count < LSU_ENTRIES; count++) begin
        lsu_send(good_lookup(new_object(count + 50)));
        waited = 0;
        while (lsu_accepts - first <= count && waited < 40) begin
          next_cycle();
          waited++;
        end
        if (lsu_accepts - first <= count) begin
          fail($sformatf("the table took %0d lookups after its stale fills were dropped, expected %0d",
                         lsu_accepts - first, LSU_ENTRIES));
          break;
        end
      end
      hold_fills = 1'b0;
      release_all_fetches();
      wait_idle("every entry after stale fills");
    endtask

    // ------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------

    task automatic read_expect(logic [5:0] register_address, logic [31:0] expected, string label);
      logic [31:0] value;
      ring_read(register_address, value);
      if (value != expected)
        fail($sformatf("%s: register %h reads %h, expected %h", label, register_address, value, expected));
    endtask

    task automatic pass_word(logic [47:0] word);
      logic [47:0] answer;
      bit          answered;
      ring_transaction(word, answer, answered);
      if (!answered)
        fail($sformatf("ring word %h did not come out", word));
    endtask

    // A ring word offered in the first ring cycle after the reset ends is
    // either acted on and passed, or lost, never half done.
    task automatic ring_reset_then_word(logic [47:0] word);
      next_ring_cycle();
      ring_rst_n = 1'b0;
      next_ring_cycle(RING_RST_MIN);
      ring_queue.push_back(word);
      ring_rst_n = 1'b1;
      next_ring_cycle(3);
      if (ring_answers.size() == 0)
        note($sformatf("ring word %h in the first cycle after ring_rst_n rose was lost", word));
      wait_configuration("ring reset");
    endtask

    // Draws one at a time, in a fixed order.
    function automatic logic [47:0] random_ring_word(int most_position, int most_op, int most_register,
                                                     bit with_data);
      logic [7:0]  position;
      logic [1:0]  op;
      logic [5:0]  register_address;
      logic [31:0] data;
      position = 8'(random_range(0, most_position));
      op = 2'(random_range(0, most_op));
      register_address = 6'(random_range(0, most_register));
      data = '0;
      if (with_data)
        data = 32'(random64());
      return ring_word(position, op, register_address, data);
    endfunction

    task automatic test_ring();
      handle_t     chain_long;
      handle_t     chain_short;
      logic [3:0]  number_before;
      int          registers[$];
      watchdog_limit = 40000;
      power_up();

      phase("identity and reset values");
      read_expect(REG_ID, BLOCK_ID, "reset");
      read_expect(REG_HOP_LIMIT, 32'd8, "reset");
      read_expect(REG_EPOCH, 32'd0, "reset");
      read_expect(REG_STUB_NODE, 32'd0, "reset");
      read_expect(REG_STATUS, 32'h0000_0001, "reset");

      phase("register writes");
      for (int value_index = 0; value_index < 16; value_index++) begin
        ring_write(REG_HOP_LIMIT, {28'hABCDEF0, 4'(value_index)});
        read_expect(REG_HOP_LIMIT, 32'(value_index), "HOP_LIMIT");
      end
      registers = '{REG_EPOCH, REG_STUB_NODE};
      foreach (registers[position]) begin
        ring_write(6'(registers[position]), 32'hFFFF_FFFF);
        read_expect(6'(registers[position]), 32'h0000_0FFF, "all ones");
        ring_write(6'(registers[position]), 32'h5555_5A5A);
        read_expect(6'(registers[position]), 32'h0000_0A5A, "pattern");
        ring_write(6'(registers[position]), 32'h0000_05A5);
        read_expect(6'(registers[position]), 32'h0000_05A5, "pattern");
      end
      configure(REG_HOP_LIMIT, 32'd8);
      configure(REG_EPOCH, 32'd0);
      configure(REG_STUB_NODE, 32'd0);

      phase("read-only and unlisted addresses");
      registers = '{REG_ID, REG_STATUS, REG_LOOKUPS, REG_HITS, REG_REPLAYS};
      foreach (registers[position])
        ring_write(6'(registers[position]), 32'h1234_5678);
      read_expect(REG_ID, BLOCK_ID, "write to ID");
      read_expect(REG_LOOKUPS, 32'(count_lookups), "write to LOOKUPS");
      registers = '{5, 6, 7, 16, 17, 31, 32, 48, 63};
      foreach (registers[position]) begin
        ring_write(6'(registers[position]), 32'hFFFF_FFFF);
        read_expect(6'(registers[position]), 32'h0, "unlisted address");
      end
      read_expect(REG_HOP_LIMIT, 32'd8, "after unlisted writes");

      phase("position field");
      for (int position = 1; position < 256; position = position * 2 + 1) begin
        pass_word(ring_word(8'(position), RING_WRITE, REG_HOP_LIMIT, 32'h2));
        pass_word(ring_word(8'(position), RING_READ, REG_ID, 32'hDEAD_BEEF));
      end
      for (int op = 2; op < 4; op++) begin
        pass_word(ring_word(8'd0, 2'(op), REG_HOP_LIMIT, 32'h3));
        pass_word(ring_word(8'd9, 2'(op), REG_EPOCH, 32'h7));
      end
      read_expect(REG_HOP_LIMIT, 32'd8, "after words for other blocks");

      phase("back-to-back ring words");
      for (int count = 0; count < 60; count++)
        ring_queue.push_back(random_ring_word(3, 3, 15, 1'b1));
      next_ring_cycle(70);
      garbage_inputs = 1'b1;
      ring_gap_percent = 50;
      for (int count = 0; count < 40; count++)
        ring_queue.push_back(random_ring_word(1, 0, 15, 1'b0));
      next_ring_cycle(100);
      ring_gap_percent = 0;
      garbage_inputs = 1'b0;
      configure(REG_HOP_LIMIT, 32'd8);
      configure(REG_EPOCH, 32'd0);
      configure(REG_STUB_NODE, 32'd0);

      phase("counters");
      build_pool(10, 30, "counter traffic");
      for (int count = 0; count < 40; count++)
        lsu_send(good_lookup(pick(pool)));
      lsu_send(make_lookup(pool[0], 48'hFFFF_FFFF_FFFF, 4'h0));
      lsu_send(make_lookup(fresh_handle(50), 48'h0, 4'h0));
      remote_lookup(pool[1]);
      remote_lookup(fresh_handle(51));
      chain_short = new_chain(2, 60);
      lsu_send(good_lookup(chain_short));
      wait_idle("counter traffic");
      check_counters("counters", 1'b1, 1'b1);
      move_object(pool[2]);
      migrate(pool[3], new_object(70));
      wait_idle("counter changes");
      check_counters("counters after changes", 1'b0, 1'b1);

      phase("clk reset after a configuration write");
      configure(REG_HOP_LIMIT, 32'd4);
      configure(REG_EPOCH, 32'd7);
      configure(REG_STUB_NODE, 32'h0AB);
      clk_reset("clk reset after configuration");
      read_expect(REG_HOP_LIMIT, 32'd4, "after clk reset");
      check_counters("after clk reset", 1'b1, 1'b1);
      chain_long = new_chain(5, 80);
      chain_short = new_chain(4, 90);
      lsu_send(good_lookup(chain_long));
      lsu_send(good_lookup(chain_short));
      wait_idle("chain longer than the hop limit after clk reset");

      phase("ring reset after a configuration write");
      configure(REG_HOP_LIMIT, 32'd3);
      configure(REG_STUB_NODE, 32'h0CD);
      ring_reset("ring reset after configuration");
      read_expect(REG_HOP_LIMIT, 32'd8, "after ring reset");
      read_expect(REG_STUB_NODE, 32'd0, "after ring reset");
      read_expect(REG_EPOCH, 32'd0, "after ring reset");
      chain_long = new_chain(9, 100);
      chain_short = new_chain(5, 115);
      lsu_send(good_lookup(chain_long));
      lsu_send(good_lookup(chain_short));
      wait_idle("chains after ring reset");

      phase("ring word in the first cycle after ring reset");
      ring_reset_then_word(ring_word(8'd0, RING_WRITE, REG_HOP_LIMIT, 32'd6));
      read_expect(REG_HOP_LIMIT, 32'(ring_hop_limit), "first word after ring reset");
      ring_reset_then_word(ring_word(8'd0, RING_READ, REG_ID, 32'd0));
      configure(REG_HOP_LIMIT, 32'd8);

      phase("reset number");
      number_before = reset_number;
      for (int count = 1; count <= 3; count++) begin
        clk_reset($sformatf("clk reset %0d", count));
        read_expect(REG_STATUS, {24'h0, number_before + 4'(count), 4'h1}, "reset number");
      end
      ring_reset("ring reset keeps the reset number");
      read_expect(REG_STATUS, {24'h0, number_before + 4'd3, 4'h1}, "reset number after ring reset");
      both_resets("both resets");
      read_expect(REG_STATUS, 32'h0000_0001, "reset number after both resets");
      lsu_send(good_lookup(new_chain(2, 120)));
      wait_idle("lookup after both resets");
      configuration_bursts();
      ring_reset_statuses();
    endtask

    // Configuration writes in consecutive ring cycles, then a STATUS read in
    // every ring cycle. The last word's acknowledgement crosses back through
    // a synchronizer, so the read in the ring cycle after the last write
    // must give STATUS[0] = 0, and once it reads 1 it stays 1.
    task automatic configuration_burst(logic [5:0] registers[$], logic [31:0] values[$]);
      logic [47:0] answers[$];
      string       reads;
      int          first_one;
      int          waited;
      bit          fell;
      next_ring_cycle();
      ring_answers.delete();
      foreach (registers[index])
        ring_queue.push_back(ring_word(8'd0, RING_WRITE, registers[index], values[index]));
      for (int count = 0; count < STATUS_READS; count++)
        ring_queue.push_back(ring_word(8'd0, RING_READ, REG_STATUS, 32'h0));
      waited = 0;
      while (ring_answers.size() < registers.size() + STATUS_READS && waited < registers.size() + STATUS_READS + 10) begin
        next_ring_cycle();
        waited++;
      end
      answers = ring_answers;
      ring_answers.delete();
      if (answers.size() < registers.size() + STATUS_READS) begin
        fail($sformatf("%0d of %0d ring words came back after %0d configuration writes", answers.size(),
                       registers.size() + STATUS_READS, registers.size()));
        return;
      end

      reads = "";
      first_one = -1;
      fell = 1'b0;
      for (int count = 0; count < STATUS_READS; count++) begin
        bit applied;
        applied = answers[registers.size() + count][0];
        reads = {reads, applied ? "1" : "0"};
        if (applied && first_one < 0)
          first_one = count;
        if (!applied && first_one >= 0)
          fell = 1'b1;
      end
      note($sformatf("%0d configuration writes in consecutive ring cycles, then STATUS[0] in each ring cycle: %s",
                     registers.size(), reads));
      if (first_one == 0)
        fail($sformatf("STATUS[0] reads 1 one ring cycle after %0d configuration writes in consecutive ring cycles, before the last word can be acknowledged (reads %s)",
                       registers.size(), reads));
      if (fell)
        fail($sformatf("STATUS[0] reads 1 and then 0 after %0d configuration writes in consecutive ring cycles (reads %s)",
                       registers.size(), reads));
      if (first_one < 0)
        fail($sformatf("STATUS[0] still 0 %0d ring cycles after %0d configuration writes", STATUS_READS,
                       registers.size()));
    endtask

    // Once STATUS[0] reads 1, the last word is in force: a chain of as many
    // hops as the limit answers, one hop more answers HOP_LIMIT, and a miss
    // fetches from STUB_NODE.
    task automatic expect_configuration(handle_t chains[$], string label);
      int limit;
      wait_configuration(label);
      limit = effective_hop_limit(cfg_hop_limit);
      lsu_send(good_lookup(chains[limit]));
      lsu_send(good_lookup(chains[limit + 1]));
      remote_lookup(chains[limit + 1]);
      lsu_send(good_lookup(new_object(random_range(200, 255))));
      wait_idle(label);
    endtask

    task automatic configuration_bursts();
      handle_t     chains[$];
      logic [5:0]  registers[$];
      logic [31:0] values[$];
      watchdog_limit = cycle + 40000;

      phase("configuration writes back to back");
      for (int hops = 0; hops <= 9; hops++)
        chains.push_back(new_chain(hops, 130 + hops * 6));
      foreach (chains[index])
        lsu_send(good_lookup(chains[index]));
      wait_idle("cache chains of 0 to 9 hops");
      registers = '{REG_HOP_LIMIT, REG_HOP_LIMIT};
      values = '{32'd5, 32'd2};
      configuration_burst(registers, values);
      expect_configuration(chains, "hop limit 2 after two writes in consecutive ring cycles");

      // EPOCH stays at the chains' own epoch of 0 or up to 2047 behind it,
      // so that the stale-forward revision still follows them.
      for (int round = 0; round < 15; round++) begin
        registers.delete();
        values.delete();
        for (int count = 0; count < 2 + round % 5; count++) begin
          case (random_range(0, 2))
            0: begin
              registers.push_back(REG_HOP_LIMIT);
              values.push_back(32'(random64()));
            end
            1: begin
              registers.push_back(REG_EPOCH);
              values.push_back({20'(random64()), 12'(random_range(2049, 4096))});
            end
            default: begin
              registers.push_back(REG_STUB_NODE);
              values.push_back(32'(random64()));
            end
          endcase
        end
        configuration_burst(registers, values);
        expect_configuration(chains, $sformatf("%0d configuration writes in consecutive ring cycles",
                                               registers.size()));
      end
      configure(REG_HOP_LIMIT, 32'd8);
      configure(REG_EPOCH, 32'd0);
      configure(REG_STUB_NODE, 32'd0);
    endtask

    // Lookups of a cached chain of three hops, one every third cycle until
    // probe_stop is set. Under a hop limit of 2 each answers HOP_LIMIT, under
    // the reset value of 8 it answers OK.
    task automatic probe_lookups(handle_t chain);
      lookup_t lookup;
      while (!probe_stop) begin
        lookup = good_lookup(chain);
        lookup.limit_probe = 1'b1;
        lsu_send(lookup);
        next_cycle(3);
      end
    endtask

    // After writes of HOP_LIMIT, the last of 2, ring_rst_n alone at its
    // minimum length, then a STATUS read in every ring cycle from the first
    // one after the release. STATUS[0] must read 0 until the clk domain has
    // taken the reset values and 1 from then on. The probe lookups show when
    // it took them: a lookup taken after a read of 1 must not meet the old
    // limit.
    //
    // Reads are dropped until the release has passed the synchronizer, so the
    // first read that comes back is the node's first cycle out of reset, and
    // the word is sent no earlier. Its acknowledgement returns through a
    // two-flop synchronizer, so the two reads after that one must give 0.
    task automatic ring_reset_status(handle_t chain, int writes, string label);
      logic [47:0] answers[$];
      longint      answer_cycles[$];
      string       reads;
      int          first_one;
      bit          fell;
      int          old_after;
      int          new_limit;
      longint      first_old_after;
      longint      last_old;

      for (int count = 1; count <= writes; count++)
        configure(REG_HOP_LIMIT, count == writes ? 32'd2 : 32'd5);
      lsu_send(good_lookup(chain));
      wait_idle($sformatf("%s, hop limit 2", label));

      // answers of OK are checked against the reset value
      model.hop_limit = MAX_HOP_LIMIT;
      probe_old_hops = 2;
      probe_accepted.delete();
      probe_old_limit.delete();
      probe_stop = 1'b0;
      fork
        probe_lookups(chain);
        begin
          next_cycle(30);
          next_ring_cycle();
          ring_rst_n = 1'b0;
          next_ring_cycle(RING_RST_MIN);
          ring_answers.delete();
          ring_answer_cycles.delete();
          log_answer_cycles = 1'b1;
          for (int count = 0; count < RESET_STATUS_READS; count++)
            ring_queue.push_back(ring_word(8'd0, RING_READ, REG_STATUS, 32'h0));
          ring_rst_n = 1'b1;
          next_ring_cycle(RESET_STATUS_READS + 4);
          log_answer_cycles = 1'b0;
          probe_stop = 1'b1;
        end
      join
      wait_lsu_idle(label);
      answers = ring_answers;
      answer_cycles = ring_answer_cycles;
      ring_answers.delete();
      ring_answer_cycles.delete();

      reads = "";
      first_one = -1;
      fell = 1'b0;
      foreach (answers[index]) begin
        reads = {reads, answers[index][0] ? "1" : "0"};
        if (answers[index][0] && first_one < 0)
          first_one = index;
        if (!answers[index][0] && first_one >= 0)
          fell = 1'b1;
      end
      old_after = 0;
      new_limit = 0;
      first_old_after = 0;
      last_old = 0;
      foreach (probe_accepted[index]) begin
        if (!probe_old_limit[index])
          new_limit++;
        if (probe_old_limit[index])
          last_old = probe_accepted[index];
        if (probe_old_limit[index] && first_one >= 0 && probe_accepted[index] >= answer_cycles[first_one] + 2) begin
          if (old_after == 0)
            first_old_after = probe_accepted[index];
          old_after++;
        end
      end
      note($sformatf("%s: STATUS[0] from the first ring cycle after ring_rst_n rose: %s (%0d reads dropped); %0d of %0d lookups met the reset hop limit",
                     label, reads, RESET_STATUS_READS - answers.size(), new_limit, probe_accepted.size()));

      if (first_one < 0)
        fail($sformatf("%s: STATUS[0] still 0 %0d ring cycles after ring_rst_n rose (reads %s)", label,
                       RESET_STATUS_READS, reads));
      if (fell)
        fail($sformatf("%s: STATUS[0] reads 1 in cycle %0d and then 0 after ring_rst_n rose; the last lookup that met the old hop limit of 2 was taken in cycle %0d (reads %s)",
                       label, answer_cycles[first_one], last_old, reads));
      if (answers.size() >= 3 && (answers[1][0] || answers[2][0]))
        fail($sformatf("%s: STATUS[0] reads 1 within two ring cycles of the node's first cycle out of reset, before the word sent after the reset can have been acknowledged (reads %s)",
                       label, reads));
      if (old_after > 0)
        fail($sformatf("%s: STATUS[0] read 1 in cycle %0d, before the clk domain took the reset values: %0d lookups taken later met the old hop limit of 2, the first taken in cycle %0d (reads %s)",
                       label, answer_cycles[first_one], old_after, first_old_after, reads));
      if (new_limit == 0)
        fail($sformatf("%s: no lookup met the reset hop limit of 8 within %0d ring cycles of the ring reset", label,
                       RESET_STATUS_READS));
      wait_configuration(label);
      lsu_send(good_lookup(chain));
      wait_idle($sformatf("%s, reset hop limit", label));
    endtask

    // Rounds with one and with two words before the ring reset, each from
    // both resets and straight after the previous round
    task automatic ring_reset_statuses();
      handle_t chain;
      int      writes[4] = '{1, 2, 2, 1};
      watchdog_limit = cycle + 30000;
      phase("STATUS[0] after a ring reset alone");
      foreach (writes[round]) begin
        string words;
        words = "two words";
        if (writes[round] == 1)
          words = "one word";
        if (round % 2 == 0) begin
          both_resets($sformatf("both resets before round %0d", round));
          chain = new_chain(3, 240 + round);
          lsu_send(good_lookup(chain));
          wait_idle("cache the chain of three hops");
        end
        ring_reset_status(chain, writes[round], $sformatf("round %0d, %s before the ring reset", round, words));
      end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // Mixed traffic queued at once, so that a reset finds it in flight.
    task automatic queue_traffic(handle_t handles[$], int lookups);
      for (int count = 0; count < lookups; count++) begin
        if (chance(15))
          lsu_send(good_lookup(new_object(random_range(0, 255))));
        else
          lsu_send(good_lookup(pick(handles)));
        if (chance(10))
          remote_lookup(pick(handles));
      end
      if (!change_outstanding(handles[0]))
        move_object(handles[0]);
    endtask

    task automatic test_resets();
      handle_t     chains[$];
      handle_t     target;
      handle_t     hits[$];
      int          index;
      int          value;
      watchdog_limit = 50000;
      power_up();
      build_pool(20, 10, "cache for resets");
      hits = pool;

      phase("clk reset in mid-traffic");
      queue_traffic(hits, 60);
      next_cycle(30);
      lsu_send(good_lookup(hits[5]));
      remote_lookup(hits[6]);
      clk_reset("clk reset in mid-traffic");
      wait_idle("traffic after a clk reset");
      check_counters("after a clk reset in mid-traffic", 1'b0, 1'b0);

      phase("ring reset in mid-traffic");
      configure(REG_HOP_LIMIT, 32'd6);
      chains.push_back(new_chain(2, 120));
      chains.push_back(new_chain(3, 130));
      lsu_send(good_lookup(chains[0]));
      lsu_send(good_lookup(chains[1]));
      wait_idle("cache chains");
      for (int count = 0; count < 80; count++)
        if (count % 4 == 0)
          lsu_send(good_lookup(chains[count % 2]));
        else
          lsu_send(good_lookup(pick(hits)));
      for (int count = 0; count < 6; count++)
        remote_lookup(pick(hits));
      next_cycle(10);
      junk_in_reset = 1'b1;
      next_ring_cycle();
      ring_rst_n = 1'b0;
      next_ring_cycle(RING_RST_MIN);
      ring_rst_n = 1'b1;
      lsu_send(good_lookup(pick(hits)));
      junk_in_reset = 1'b0;
      next_ring_cycle(4);
      wait_idle("lookups across a ring reset");
      wait_configuration("ring reset in mid-traffic");
      read_expect(REG_HOP_LIMIT, 32'd8, "after ring reset with junk words");
      ring_reset_then_word(ring_word(8'd0, RING_READ, REG_ID, 32'd0));

      phase("both resets at minimum length");
      wait_idle("before both resets");
      lsu_send(good_lookup(hits[0]));
      both_resets("both resets");
      read_expect(REG_STATUS, 32'h0000_0001, "after both resets");
      wait_idle("after both resets");

      phase("resets from a random state");
      garbage_inputs = 1'b1;
      rsp_ready_mode = READY_RANDOM;
      rsp_ready_percent = 50;
      queue_traffic(hits, 80);
      next_cycle(random_range(10, 60));
      clk_reset("clk reset from a random state", RST_MIN_CYCLES + random_range(0, 20));
      queue_traffic(hits, 80);
      next_cycle(random_range(10, 60));
      ring_reset("ring reset from a random state", RING_RST_MIN + random_range(0, 3));
      wait_idle("before both resets from a random state");
      queue_traffic(hits, 40);
      wait_fetches_done();
      both_resets("both resets from a random state");
      wait_idle("after resets from a random state");
      rsp_ready_mode = READY_HIGH;
      garbage_inputs = 1'b0;
      check_counters("after resets from a random state", 1'b0, 1'b0);

      phase("clk reset across the configuration crossing");
      chains.delete();
      for (int hops = 0; hops <= 6; hops++)
        chains.push_back(new_chain(hops, 150 + hops * 8));
      for (int offset = -6; offset <= 48; offset += 3) begin
        value = 2 + (offset + 6) / 3 % 3;
        fork
          begin
            logic [47:0] answer;
            bit          answered;
            ring_transaction(ring_word(8'd0, RING_WRITE, REG_HOP_LIMIT, 32'(value)), answer, answered);
          end
          begin
            next_cycle(offset + 6);
            pulse_clk_reset(RST_MIN_CYCLES);
          end
        join
        wait_lsu_ready("clk reset across the crossing");
        wait_configuration($sformatf("clk reset %0d cycles into a configuration write", offset));
        if (cfg_hop_limit != 4'(value))
          fail("the ring lost a write during a clk reset");
        lsu_send(good_lookup(chains[value + 1]));
        wait_idle($sformatf("hop limit %0d after a clk reset", value));
      end
      check_counters("after clk resets across the crossing", 1'b0, 1'b0);

      phase("ring reset across the configuration crossing");
      for (int offset = 0; offset <= 8; offset++) begin
        configure(REG_HOP_LIMIT, 32'd3);
        next_ring_cycle();
        ring_queue.push_back(ring_word(8'd0, RING_WRITE, REG_HOP_LIMIT, 32'd5));
        next_ring_cycle(offset);
        ring_rst_n = 1'b0;
        next_ring_cycle(RING_RST_MIN);
        ring_rst_n = 1'b1;
        next_ring_cycle(4);
        wait_configuration($sformatf("ring reset %0d cycles into a configuration write", offset));
        lsu_send(good_lookup(chains[6]));
        wait_idle($sformatf("hop limit after a ring reset at offset %0d", offset));
      end

      phase("reset holding a pending invalidation");
      configure(REG_HOP_LIMIT, 32'd8);
      for (int round = 0; round < 3; round++) begin
        target = new_object(220 + round);
        lsu_send(good_lookup(target));
        wait_idle("cache the target");
        if (round == 0) begin
          tx_withhold[1] = 1'b1;
          for (int count = 0; count < tx_capacity[1] + 1; count++)
            remote_lookup(pick(hits));
          next_cycle(30);
          move_object(target);
        end else begin
          rsp_ready_mode = READY_LOW;
          for (int count = 0; count < 6; count++)
            lsu_send(good_lookup(target));
          next_cycle(20);
          move_object(target);
        end
        next_cycle(round == 2 ? 3 : 40);
        tx_withhold[1] = 1'b0;
        rsp_ready_mode = READY_HIGH;
        clk_reset("reset with a pending invalidation");
        lsu_send(good_lookup(target));
        remote_lookup(target);
        wait_idle("lookup after a reset dropped an invalidation");
      end

      phase("fill requested before a clk reset");
      for (int round = 0; round < 2; round++) begin
        int old_index;
        target = new_object(230 + round);
        hold_fills = 1'b1;
        lsu_send(good_lookup(target));
        wait_for_fetch(target, old_index);
        move_object(target, cycle + 200);
        clk_reset("reset with a fill in the network");
        lsu_send(good_lookup(target));
        next_cycle(40);
        foreach (fetches[candidate])
          if (candidate == old_index)
            release_fetch(candidate, cycle + 2 * round);
          else
            release_fetch(candidate, cycle + 12 - 6 * round);
        hold_fills = 1'b0;
        wait_idle("fill from before the reset");
        lsu_send(good_lookup(target));
        wait_idle("lookup after the old fill");
      end

      // The first lookups after two resets fetch from one entry and
      // generation, so that only the reset number tells their fills apart.
      // Both handles share a set, where a wrongly written old fill shows.
      phase("old fill meets its entry after a clk reset");
      begin
        fetch_t      old_fetch;
        handle_t     second;
        int          fetched;
        logic [31:0] status;
        clk_reset("reset before the first lookup");
        target = new_object(238);
        second = new_object(238);
        hold_fills = 1'b1;
        lsu_send(good_lookup(target));
        wait_for_fetch(target, index);
        if (index >= 0) begin
          old_fetch = fetches[index];
          clk_reset("reset with the first lookup's fetch out");
          lsu_send(good_lookup(second));
          wait_for_fetch(second, index);
        end
        if (index >= 0) begin
          if (fetches[index].entry != old_fetch.entry || fetches[index].generation != old_fetch.generation)
            fail($sformatf("first fetches after two resets came from entry %0d generation %0d and entry %0d generation %0d; the test needs them equal",
                           old_fetch.entry, old_fetch.generation, fetches[index].entry, fetches[index].generation));
          if (fetches[index].reset_number != old_fetch.reset_number + 4'd1)
            fail($sformatf("STUB_FETCH after a clk reset carries reset number %0d, the one before it %0d",
                           fetches[index].reset_number, old_fetch.reset_number));
          ring_read(REG_STATUS, status);
          if (status[7:4] != fetches[index].reset_number)
            fail($sformatf("STATUS reset number %0d, the fetch carries %0d", status[7:4], fetches[index].reset_number));
          expect_fill_dropped(fetch_seen_at(target, old_fetch.seen), "fill from before the reset");
        end
        hold_fills = 1'b0;
        release_all_fetches();
        wait_idle("lookup after an old fill met its entry");
        fetched = times_fetched(target);
        lsu_send(good_lookup(target));
        wait_idle("lookup of the handle whose old fill was dropped");
        if (times_fetched(target) != fetched + 1)
          fail("a fill from before the clk reset was written into the directory");
      end

      // With test_mode high the reset passes no synchronizer, so it acts at
      // the first clk edge. test_mode falls once rst_n has been high for
      // longer than the synchronizer.
      phase("clk reset in test mode");
      begin
        bit ready_before;
        wait_idle("before the reset in test mode");
        test_mode_level = 1'b1;
        next_cycle(4);
        ready_before = s_req_ready;
        rst_n = 1'b0;
        next_cycle(2);
        if (!ready_before)
          fail("lsu_req_ready low before the reset in test mode");
        if (s_req_ready)
          fail("lsu_req_ready high in the cycle after rst_n fell in test mode");
        next_cycle(RST_MIN_CYCLES - 6);
        partner_release_cycle = cycle + 1 + 4;
        next_cycle(4);
        rst_n = 1'b1;
        next_cycle(4);
        test_mode_level = 1'b0;
        wait_lsu_ready("reset in test mode");
        wait_configuration("reset in test mode");
        lsu_send(good_lookup(hits[0]));
        remote_lookup(hits[1]);
        wait_idle("lookups after a reset in test mode");
      end
    endtask

    task automatic wait_fetches_done();
      int waited;
      waited = 0;
      while ((fetches.size() > 0 || rx_queue1.size() > 0) && waited < 2000) begin
        next_cycle();
        waited++;
      end
    endtask

    // ------------------------------------------------------------------
    // Constrained-random traffic
    // ------------------------------------------------------------------

    task automatic test_random();
      handle_t hits[$];
      handle_t chains[$];
      handle_t handle;
      int      reset_step;
      int      ring_reset_step;
      int      set;
      int      hops;
      int      length;
      address_t offset;
      watchdog_limit = 30000;
      power_up();
      configure(REG_STUB_NODE, 32'(random_range(1, 4095)));
      build_pool(32, random_range(0, 255), "cache for random traffic");
      hits = pool;
      for (int count = 0; count < 8; count++) begin
        hops = random_range(1, 4);
        chains.push_back(new_chain(hops, random_range(0, 255)));
        lsu_send(good_lookup(chains[count]));
      end
      wait_idle("cache chains for random traffic");

      phase("constrained-random traffic");
      garbage_inputs = 1'b1;
      reset_step = random_range(2000, 4000);
      ring_reset_step = random_range(4500, 6000);
      for (int step = 0; step < 7000; step++) begin
        int choice;

        // conditions change every few hundred cycles
        if (step % 400 == 0) begin
          rsp_ready_mode = ready_mode_t'(random_range(0, 2));
          rsp_ready_percent = random_range(20, 95);
          rx_send_percent = random_range(40, 100);
          rx_prefer = random_range(0, 2);
          lsu_gap_percent = random_range(0, 40);
          fill_delay_min = random_range(1, 20);
          fill_delay_max = fill_delay_min + random_range(0, 60);
          tx_return_min = random_range(1, 10);
          tx_return_max = tx_return_min + random_range(0, 30);
          hold_fills = chance(20);
          if (!hold_fills)
            release_all_fetches();
        end
        if (step == reset_step) begin
          hold_fills = 1'b0;
          release_all_fetches();
          length = RST_MIN_CYCLES + random_range(0, 30);
          clk_reset("random clk reset", length, random_range(-3, 3));
        end
        if (step == ring_reset_step)
          ring_reset("random ring reset", RING_RST_MIN + random_range(0, 4));

        choice = random_range(0, 999);
        if (choice < 450) begin
          lsu_send(good_lookup(pick(hits)));
        end else if (choice < 530) begin
          lsu_send(good_lookup(pick(chains)));
        end else if (choice < 570) begin
          set = random_range(0, 255);
          if (chance(30))
            set = int'(hits[0][7:0]);
          handle = new_object(set);
          hits.push_back(handle);
          lsu_send(good_lookup(handle));
        end else if (choice < 590) begin
          handle = pick(hits);
          offset = address_t'(random64());
          lsu_send(make_lookup(handle, offset, 4'(random64())));
        end else if (choice < 600) begin
          lsu_send(make_lookup(fresh_handle(random_range(0, 255)), '0, '0));
        end else if (choice < 640) begin
          if (chance(50))
            remote_lookup(pick(hits));
          else
            remote_lookup(pick(chains));
        end else if (choice < 652) begin
          handle = pick(hits);
          if (!change_outstanding(handle))
            move_object(handle);
        end else if (choice < 660) begin
          handle = pick(hits);
          if (!change_outstanding(handle)) begin
            if (chance(50))
              migrate(handle, pick(chains));
            else
              migrate(handle, new_object(random_range(0, 255)));
          end
        end else if (choice < 664) begin
          handle = pick(chains);
          if (!change_outstanding(handle) && chance(50)) begin
            hops = random_range(1, 3);
            migrate(handle, new_chain(hops, random_range(0, 255)));
          end
        end
        if (lsu_queue.size() > 8)
          next_cycle(4);
        else
          next_cycle();
      end
      hold_fills = 1'b0;
      release_all_fetches();
      rsp_ready_mode = READY_HIGH;
      lsu_gap_percent = 0;
      wait_idle("random traffic", 6000);
      garbage_inputs = 1'b0;
      check_counters("random", 1'b0, 1'b0);
    endtask

  endclass

  odc_bench bench;

  // Drive the clocks from module tasks, because the simulator misses writes
  // made by class methods when it orders the logic that reads them. Each
  // generator keeps the time of its latest rising edge, so that no time is
  // read back from the simulator, whose rounding differs.
  task automatic drive_clk();
    clk = 1'b0;
    clk_edge_ps = CLK_START_PS;
    #(real'(CLK_START_PS) / 1000.0);
    forever begin
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(clk_period_ps - clk_high_ps) / 1000.0);
      clk_edge_ps += clk_period_ps;
    end
  endtask

  task automatic drive_ring_clk();
    longint index;
    longint time_ps;
    ring_clk = 1'b0;
    index = 0;
    time_ps = 0;
    forever begin
      ring_edge_ps_now = bench.ring_edge_ps(index);
      if (ring_edge_ps_now > time_ps)
        #(real'(ring_edge_ps_now - time_ps) / 1000.0);
      ring_clk = 1'b1;
      #(real'(RING_PERIOD_PS / 2) / 1000.0);
      ring_clk = 1'b0;
      time_ps = ring_edge_ps_now + RING_PERIOD_PS / 2;
      index++;
    end
  endtask

  // ------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------

  initial begin
    // ports idle, both resets asserted
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lsu_req_valid = 1'b0;
    lsu_req_data = '0;
    lsu_rsp_ready = 1'b0;
    net_rx_valid = 1'b0;
    net_rx_vc = 1'b0;
    net_rx_flit = '0;
    net_tx_credit = 2'b00;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    record_trace = $test$plusargs("record_trace");
    debug_ports = $test$plusargs("debug_ports");
    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_period_ps / 2;
    clk_edge_ps = 0;
    ring_edge_ps_now = 0;

    // bench state
    error_count = 0;
    cycle = 0;
    ring_cycle = 0;
    watchdog_limit = 60000;
    finished = 1'b0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    ring_random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    model = new();
    bench = new();
    void'(bench.random64());
    rst_previous = 1'b0;
    rst_fall_cycle = 0;
    rst_rise_cycle = NOT_YET;
    ring_reset_overlap = 1'b1;
    clk_resets = 0;
    partner_in_reset = 1'b1;
    partner_skew = 0;
    partner_release_cycle = NOT_YET;
    ready_seen_since_reset = 1'b0;
    credits_seen_since_reset = 1'b0;
    ready_bound_applies = 1'b0;
    judge_outputs = 1'b0;
    reset_number = 4'hF;
    ring_rst_previous = 1'b0;
    ring_fall_cycle = 0;
    ring_rise_cycle = NOT_YET;
    ring_judge = 1'b0;
    junk_in_reset = 1'b0;
    test_mode_level = 1'b0;
    ring_hop_limit = 4'd8;
    ring_epoch = '0;
    ring_stub_node = '0;
    cfg_hop_limit = 4'd8;
    cfg_epoch = '0;
    cfg_stub_node = '0;
    config_changing = 1'b0;
    count_lookups = 0;
    count_remote = 0;
    count_hits = 0;
    count_hops = 0;
    count_hops_most = 0;
    count_fills = 0;
    count_faults = 0;
    count_acks = 0;
    lsu_presenting = 1'b0;
    lsu_current = '{default: '0};
    lsu_current_id = '0;
    foreach (id_busy[id]) begin
      id_busy[id] = 1'b0;
      id_accepted[id] = 0;
      id_lookup[id] = '{default: '0};
      id_answered[id] = 0;
    end
    last_taken_id = '0;
    lsu_in_flight = 0;
    next_id = 0;
    lsu_gap_percent = 0;
    rsp_ready_mode = READY_HIGH;
    rsp_ready_percent = 100;
    rsp_toggle = 1'b0;
    garbage_inputs = 1'b0;
    check_r12 = 1'b0;
    lsu_accepts = 0;
    lsu_responses = 0;
    last_response_cycle = 0;
    r12_sent = 0;
    latency_worst = 0;
    ready_first_cycle = 0;
    response_wait_most = 0;
    probe_old_hops = 0;
    probe_stop = 1'b1;
    rx_credit[0] = 0;
    rx_credit[1] = 0;
    rx_initial_pulses = 0;
    rx_initial_done = 1'b0;
    rx_send_percent = 100;
    rx_prefer = 2;
    fill_second_pending = 1'b0;
    tx_capacity[0] = 4;
    tx_capacity[1] = 4;
    tx_block_credit[0] = 0;
    tx_block_credit[1] = 0;
    tx_owed[0] = 0;
    tx_owed[1] = 0;
    tx_withhold[0] = 1'b0;
    tx_withhold[1] = 1'b0;
    tx_return_min = 1;
    tx_return_max = 4;
    tx_initial_pending = 1'b0;
    tx_sent[0] = 0;
    tx_sent[1] = 0;
    hold_fills = 1'b0;
    fill_delay_min = 8;
    fill_delay_max = 30;
    fetch_count = 0;
    last_change_sent = 0;
    last_ack_cycle = 0;
    last_config_cycle = 0;
    entry_range_reported = 1'b0;
    foreach (unknown_reported[port])
      unknown_reported[port] = 1'b0;
    remote_serial = 0;
    home_node = 12'h2A5;
    channel0_bound = 0;
    channel0_wait_most = 0;
    log_fills = 1'b0;
    ring_previous_valid = 1'b0;
    ring_previous_word = '0;
    ring_previous_in_reset = 1'b1;
    ring_previous_steady = 1'b0;
    ring_gap_percent = 0;
    log_answer_cycles = 1'b0;
    trace_lines = 0;
    trace_compare = 1'b0;
    trace_start = NOT_YET;
    input_checksum = '0;
    trace_mismatches = 0;
    trace_short_reported = 1'b0;
    handle_serial = 0;
    scatter_handles = test_name != "workload";

    $display("PHASE start test %s seed %0d clk %0d ps", test_name, seed, clk_period_ps);
    fork
      drive_clk();
      drive_ring_clk();
      bench.run_clk_agents();
      bench.run_ring_agent();
    join_none

    case (test_name)
      "workload":   bench.test_workload();
      "hops":       bench.test_hops();
      "fills":      bench.test_fills();
      "invalidate": bench.test_invalidate();
      "faults":     bench.test_faults();
      "credits":    bench.test_credits();
      "full":       bench.test_full();
      "ring":       bench.test_ring();
      "resets":     bench.test_resets();
      "random":     bench.test_random();
      default:      bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.next_cycle(8);
    bench.finish_run();
  end

endmodule
