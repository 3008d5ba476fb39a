// Object location directory cache

module odc
  import odc_pkg::*;
#(
  parameter int IFT_ENTRIES = 48
) (
  // clocks and resets
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,

  // load-store unit
  input  logic                       lsu_req_valid,
  output logic                       lsu_req_ready,
  input  logic [REQUEST_BITS-1:0]    lsu_req_data,
  output logic                       lsu_rsp_valid,
  input  logic                       lsu_rsp_ready,
  output logic [RESPONSE_BITS-1:0]   lsu_rsp_data,

  // network interface
  input  logic                       net_rx_valid,
  input  logic                       net_rx_vc,
  input  logic [FLIT_BITS-1:0]       net_rx_flit,
  output logic [1:0]                 net_rx_credit,
  output logic                       net_tx_valid,
  output logic                       net_tx_vc,
  output logic [FLIT_BITS-1:0]       net_tx_flit,
  input  logic [1:0]                 net_tx_credit,

  // register ring
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,

  // scan
  input  logic                       scan_en,
  input  logic                       test_mode,
  // The scan inputs reach the chains only once they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                 scan_out
);

  // The chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic reset_n;
  logic ring_reset_n;

  odc_reset_sync u_reset_sync (
    .clk        (clk),
    .test_mode  (test_mode),
    .reset_in_n (rst_n),
    .reset_n    (reset_n)
  );

  odc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .test_mode  (test_mode),
    .reset_in_n (ring_rst_n),
    .reset_n    (ring_reset_n)
  );

  // Configuration
  logic                         config_valid;
  logic                         config_change;
  logic [HOP_BITS-1:0]          config_hop_limit;
  logic [EPOCH_BITS-1:0]        config_epoch;
  logic [NODE_BITS-1:0]         config_stub_node;
  logic [RESET_NUMBER_BITS-1:0] config_reset_number;

  // Intake and slot
  logic [2:0]                   ch1_count;
  logic [FLIT_BITS-1:0]         ch1_first;
  logic [FLIT_BITS-1:0]         ch1_second;
  logic                         ch1_pop_one;
  logic                         ch1_pop_two;
  logic                         ch0_pop;
  logic                         dir_chip_enable;
  logic [SET_BITS-1:0]          dir_address;
  logic [WAYS-1:0]              dir_tag_write;
  logic [WAYS-1:0]              dir_location_write;
  logic [WAYS-1:0]              dir_bounds_write;
  logic [WORD_BITS-1:0]         dir_tag_data;
  logic [WORD_BITS-1:0]         dir_location_data;
  logic [WORD_BITS-1:0]         dir_bounds_data;
  logic                         dir_epoch_select;
  logic                         r_valid;
  access_t                      r_access;
  logic                         lsu_alloc_valid;
  logic                         lsu_alloc_issued;
  logic [ENTRY_BITS-1:0]        lsu_alloc_entry;
  logic [REQUEST_BITS-1:0]      lsu_alloc_request;
  logic                         issue_valid;
  logic                         issue_new;
  logic                         issue_staged;
  logic                         issue_fill;
  logic [ENTRY_BITS-1:0]        issue_entry;
  logic [HANDLE_BITS-1:0]       issue_handle;
  logic [HOP_BITS-1:0]          issue_hops;
  logic [ID_BITS-1:0]           issue_id;
  logic [NODE_BITS-1:0]         issue_node;
  logic                         change_issue;
  logic [HANDLE_BITS-1:0]       change_handle;
  logic                         rsp_reserve;
  logic                         ch1_reserve;
  logic                         fill_write;
  logic                         fill_write_now;
  logic [SET_BITS-1:0]          fill_write_set;
  logic                         last_write_valid;
  logic [SET_BITS-1:0]          last_write_set;
  logic [HANDLE_BITS-1:0]       migrate_successor;
  logic                         sweep_done;

  // In-flight table
  logic [IFT_ENTRIES-1:0]       match_q;
  logic [ENTRY_BITS-1:0]        lsu_free_entry;
  logic                         lsu_free_one;
  logic                         lsu_free_two;
  logic                         lsu_free_three;
  logic [ENTRY_BITS-1:0]        remote_free_entry;
  logic                         remote_free;
  logic                         stage_valid;
  access_t                      stage_access;
  logic                         stage_restart;
  logic                         stage_blocked;
  logic                         fetch_valid;
  logic [ENTRY_BITS-1:0]        fetch_entry;
  logic                         fetch_generation;
  logic [HANDLE_BITS-1:0]       fetch_handle;
  logic                         fill_expected;
  logic                         fill_stale;
  logic                         fill_blocked;
  logic                         change_hold;

  // Ways and select
  logic [WAYS-1:0][WORD_BITS-1:0]  tag_read;
  logic [WAYS-1:0][WORD_BITS-1:0]  location_read;
  logic [WAYS-1:0][WORD_BITS-1:0]  bounds_read;
  logic [WAYS-1:0]                 way_holds;
  logic [WAYS-1:0]                 way_hit;
  logic [WAYS-1:0]                 way_forward;
  logic [WAYS-1:0]                 way_vacant;
  logic [WAYS-1:0]                 way_bounds_ok;
  logic [WAYS-1:0]                 way_rights_ok;
  logic [WAYS-1:0][59:0]           way_location;
  logic [WAYS-1:0][SET_BITS-1:0]   way_successor_set;
  logic [WAYS-1:0][EPOCH_BITS-1:0] way_epoch;
  logic                            hop_allowed;
  logic                            s_take;
  logic                            s_write;
  logic [SET_BITS-1:0]             s_address;
  logic [WAYS-1:0]                 s_tag_write;
  logic [WAYS-1:0]                 s_location_write;
  logic [WORD_BITS-1:0]            s_tag_data;
  logic [WORD_BITS-1:0]            s_location_data;
  access_t                         hop_access;
  logic                            s_change;
  logic [HANDLE_BITS-1:0]          s_handle;
  logic                            s_event;
  logic [ENTRY_BITS-1:0]           s_entry;
  logic                            s_miss;
  logic                            s_requeue;
  logic                            s_pass_miss;
  logic                            s_fill_holds;
  logic [WAYS-1:0]                 s_fill_ways;
  logic [WAYS-1:0]                 s_vacate_ways;
  logic                            f_free;
  logic [ENTRY_BITS-1:0]           f_entry;
  logic                            rsp_place_free;
  logic [1:0]                      ch1_release;
  logic                            ch1_push;
  logic [87:0]                     ch1_payload;
  logic [3:0]                      ch1_fence;
  logic                            rsp_pop;

  // Chase and network
  logic                            fill_held;
  logic                            fill_request;
  logic [ENTRY_BITS-1:0]           fill_entry;
  logic                            fill_generation;
  logic [WORD_BITS-1:0]            fill_tag;
  logic [WORD_BITS-1:0]            fill_location;
  logic [WORD_BITS-1:0]            fill_bounds;
  logic                            stale_clear;
  logic                            fetch_request;
  logic                            fetch_send_valid;
  logic [FLIT_BITS-1:0]            fetch_flit;
  logic                            fetch_credit;
  logic                            fetch_sent;
  logic                            ch1_place_free;

  // Counter events
  logic [COUNTERS-1:0]             count_event;

  assign count_event[COUNT_FILLS] = fill_write;

  odc_intake u_intake (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .lsu_req_valid      (lsu_req_valid),
    .lsu_req_ready      (lsu_req_ready),
    .lsu_req_data       (lsu_req_data),
    .net_rx_valid       (net_rx_valid),
    .net_rx_vc          (net_rx_vc),
    .net_rx_flit        (net_rx_flit),
    .config_valid       (config_valid),
    .lsu_free_entry     (lsu_free_entry),
    .lsu_free_one       (lsu_free_one),
    .lsu_free_two       (lsu_free_two),
    .lsu_free_three     (lsu_free_three),
    .remote_free_entry  (remote_free_entry),
    .remote_free        (remote_free),
    .stage_valid        (stage_valid),
    .stage_access       (stage_access),
    .stage_restart      (stage_restart),
    .stage_blocked      (stage_blocked),
    .s_take             (s_take),
    .s_write            (s_write),
    .s_address          (s_address),
    .s_tag_write        (s_tag_write),
    .s_location_write   (s_location_write),
    .s_tag_data         (s_tag_data),
    .s_location_data    (s_location_data),
    .hop_access         (hop_access),
    .rsp_place_free     (rsp_place_free),
    .ch1_place_free     (ch1_place_free),
    .change_hold        (change_hold),
    .fill_tag           (fill_tag),
    .fill_location      (fill_location),
    .fill_bounds        (fill_bounds),
    .ch1_count          (ch1_count),
    .ch1_first          (ch1_first),
    .ch1_second         (ch1_second),
    .ch1_pop_one        (ch1_pop_one),
    .ch1_pop_two        (ch1_pop_two),
    .ch0_pop            (ch0_pop),
    .dir_chip_enable    (dir_chip_enable),
    .dir_address        (dir_address),
    .dir_tag_write      (dir_tag_write),
    .dir_location_write (dir_location_write),
    .dir_bounds_write   (dir_bounds_write),
    .dir_tag_data       (dir_tag_data),
    .dir_location_data  (dir_location_data),
    .dir_bounds_data    (dir_bounds_data),
    .dir_epoch_select   (dir_epoch_select),
    .r_valid            (r_valid),
    .r_access           (r_access),
    .lsu_alloc_valid    (lsu_alloc_valid),
    .lsu_alloc_issued   (lsu_alloc_issued),
    .lsu_alloc_entry    (lsu_alloc_entry),
    .lsu_alloc_request  (lsu_alloc_request),
    .issue_valid        (issue_valid),
    .issue_new          (issue_new),
    .issue_staged       (issue_staged),
    .issue_fill         (issue_fill),
    .issue_entry        (issue_entry),
    .issue_handle       (issue_handle),
    .issue_hops         (issue_hops),
    .issue_id           (issue_id),
    .issue_node         (issue_node),
    .change_issue       (change_issue),
    .change_handle      (change_handle),
    .rsp_reserve        (rsp_reserve),
    .ch1_reserve        (ch1_reserve),
    .fill_write         (fill_write),
    .fill_write_now     (fill_write_now),
    .fill_write_set     (fill_write_set),
    .last_write_valid   (last_write_valid),
    .last_write_set     (last_write_set),
    .migrate_successor  (migrate_successor),
    .sweep_done         (sweep_done),
    .count_lookup       (count_event[COUNT_LOOKUPS]),
    .count_remote       (count_event[COUNT_REMOTE_LOOKUPS]),
    .count_replay       (count_event[COUNT_REPLAYS])
  );

  odc_ift #(
    .IFT_ENTRIES (IFT_ENTRIES)
  ) u_ift (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .lsu_alloc_valid    (lsu_alloc_valid),
    .lsu_alloc_issued   (lsu_alloc_issued),
    .lsu_alloc_entry    (lsu_alloc_entry),
    .lsu_alloc_request  (lsu_alloc_request),
    .issue_valid        (issue_valid),
    .issue_new          (issue_new),
    .issue_staged       (issue_staged),
    .issue_fill         (issue_fill),
    .issue_entry        (issue_entry),
    .issue_handle       (issue_handle),
    .issue_hops         (issue_hops),
    .issue_id           (issue_id),
    .issue_node         (issue_node),
    .change_issue       (change_issue),
    .change_handle      (change_handle),
    .s_change           (s_change),
    .s_handle           (s_handle),
    .s_event            (s_event),
    .s_entry            (s_entry),
    .s_miss             (s_miss),
    .s_requeue          (s_requeue),
    .s_pass_miss        (s_pass_miss),
    .s_fill_holds       (s_fill_holds),
    .s_fill_ways        (s_fill_ways),
    .s_vacate_ways      (s_vacate_ways),
    .f_free             (f_free),
    .f_entry            (f_entry),
    .fill_held          (fill_held),
    .fill_request       (fill_request),
    .fill_write         (fill_write),
    .fill_entry         (fill_entry),
    .fill_generation    (fill_generation),
    .fill_valid         (fill_tag[TAG_VALID]),
    .fetch_request      (fetch_request),
    .stale_clear        (stale_clear),
    .config_change      (config_change),
    .rsp_place_free     (rsp_place_free),
    .ch1_place_free     (ch1_place_free),
    .match_q            (match_q),
    .lsu_free_entry     (lsu_free_entry),
    .lsu_free_one       (lsu_free_one),
    .lsu_free_two       (lsu_free_two),
    .lsu_free_three     (lsu_free_three),
    .remote_free_entry  (remote_free_entry),
    .remote_free        (remote_free),
    .stage_valid        (stage_valid),
    .stage_access       (stage_access),
    .stage_restart      (stage_restart),
    .stage_blocked      (stage_blocked),
    .fetch_valid        (fetch_valid),
    .fetch_entry        (fetch_entry),
    .fetch_generation   (fetch_generation),
    .fetch_handle       (fetch_handle),
    .fill_expected      (fill_expected),
    .fill_stale         (fill_stale),
    .fill_blocked       (fill_blocked),
    .change_hold        (change_hold)
  );

  odc_dir u_dir (
    .clk              (clk),
    .chip_enable      (dir_chip_enable),
    .address          (dir_address),
    .tag_write        (dir_tag_write),
    .location_write   (dir_location_write),
    .bounds_write     (dir_bounds_write),
    .tag_data         (dir_tag_data),
    .location_data    (dir_location_data),
    .bounds_data      (dir_bounds_data),
    .way_epoch_select (dir_epoch_select),
    .way_epoch        (way_epoch),
    .tag_read         (tag_read),
    .location_read    (location_read),
    .bounds_read      (bounds_read)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    odc_way u_way (
      .clk             (clk),
      .tag_read        (tag_read[way]),
      .location_read   (location_read[way]),
      .bounds_read     (bounds_read[way]),
      .fill_tag        (fill_tag),
      .fill_location   (fill_location),
      .fill_bounds     (fill_bounds),
      .read_valid      (r_valid),
      .fill_pass       (r_access.fill || r_access.pass || r_access.none),
      .fill_here       (r_access.fill && r_access.fill_way == 2'(way)),
      .pass_here       (!r_access.none && r_access.fill_way == 2'(way)),
      .tag             (r_access.handle[HANDLE_BITS-1:SET_BITS]),
      .offset          (r_access.offset),
      .mask            (r_access.mask),
      .config_epoch    (config_epoch),
      .holds_q         (way_holds[way]),
      .hit_q           (way_hit[way]),
      .forward_q       (way_forward[way]),
      .vacant_q        (way_vacant[way]),
      .bounds_ok_q     (way_bounds_ok[way]),
      .rights_ok_q     (way_rights_ok[way]),
      .location_q      (way_location[way]),
      .successor_set_q (way_successor_set[way]),
      .epoch_q         (way_epoch[way])
    );
  end

  odc_select #(
    .IFT_ENTRIES (IFT_ENTRIES)
  ) u_select (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .r_valid           (r_valid),
    .r_access          (r_access),
    .way_holds         (way_holds),
    .way_hit           (way_hit),
    .way_forward       (way_forward),
    .way_vacant        (way_vacant),
    .way_bounds_ok     (way_bounds_ok),
    .way_rights_ok     (way_rights_ok),
    .way_location      (way_location),
    .way_successor_set (way_successor_set),
    .hop_allowed       (hop_allowed),
    .match_q           (match_q),
    .last_write_valid  (last_write_valid),
    .last_write_set    (last_write_set),
    .fill_write_now    (fill_write_now),
    .fill_write_set    (fill_write_set),
    .migrate_successor (migrate_successor),
    .s_take            (s_take),
    .s_write           (s_write),
    .s_address         (s_address),
    .s_tag_write       (s_tag_write),
    .s_location_write  (s_location_write),
    .s_tag_data        (s_tag_data),
    .s_location_data   (s_location_data),
    .hop_access        (hop_access),
    .s_change          (s_change),
    .s_handle          (s_handle),
    .s_event           (s_event),
    .s_entry           (s_entry),
    .s_miss            (s_miss),
    .s_requeue         (s_requeue),
    .s_pass_miss       (s_pass_miss),
    .s_fill_holds      (s_fill_holds),
    .s_fill_ways       (s_fill_ways),
    .s_vacate_ways     (s_vacate_ways),
    .f_free            (f_free),
    .f_entry           (f_entry),
    .rsp_reserve       (rsp_reserve),
    .rsp_place_free    (rsp_place_free),
    .ch1_release       (ch1_release),
    .ch1_push          (ch1_push),
    .ch1_payload       (ch1_payload),
    .ch1_fence         (ch1_fence),
    .lsu_rsp_valid     (lsu_rsp_valid),
    .lsu_rsp_ready     (lsu_rsp_ready),
    .lsu_rsp_data      (lsu_rsp_data),
    .rsp_pop           (rsp_pop),
    .count_hit         (count_event[COUNT_HITS]),
    .count_hop         (count_event[COUNT_HOPS]),
    .count_fault       (count_event[COUNT_FAULTS])
  );

  odc_chase u_chase (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .hop_limit        (config_hop_limit),
    .stub_node        (config_stub_node),
    .reset_number     (config_reset_number),
    .r_hops           (r_access.hops),
    .hop_allowed      (hop_allowed),
    .ch1_count        (ch1_count),
    .ch1_first        (ch1_first),
    .ch1_second       (ch1_second),
    .ch1_pop_one      (ch1_pop_one),
    .ch1_pop_two      (ch1_pop_two),
    .fill_held        (fill_held),
    .fill_request     (fill_request),
    .fill_entry       (fill_entry),
    .fill_generation  (fill_generation),
    .fill_tag         (fill_tag),
    .fill_location    (fill_location),
    .fill_bounds      (fill_bounds),
    .fill_expected    (fill_expected),
    .fill_stale       (fill_stale),
    .fill_blocked     (fill_blocked),
    .issue_fill       (issue_fill),
    .stale_clear      (stale_clear),
    .fetch_request    (fetch_request),
    .fetch_valid      (fetch_valid),
    .fetch_entry      (fetch_entry),
    .fetch_generation (fetch_generation),
    .fetch_handle     (fetch_handle),
    .fetch_send_valid (fetch_send_valid),
    .fetch_flit       (fetch_flit),
    .fetch_credit     (fetch_credit),
    .fetch_sent       (fetch_sent)
  );

  odc_netif u_netif (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .net_tx_valid        (net_tx_valid),
    .net_tx_vc           (net_tx_vc),
    .net_tx_flit         (net_tx_flit),
    .net_tx_credit       (net_tx_credit),
    .net_rx_credit       (net_rx_credit),
    .ch0_pop             (ch0_pop),
    .ch1_pop_one         (ch1_pop_one),
    .ch1_pop_two         (ch1_pop_two),
    .initial_credit_open (sweep_done & config_valid),
    .fetch_send_valid    (fetch_send_valid),
    .fetch_flit          (fetch_flit),
    .fetch_credit        (fetch_credit),
    .fetch_sent          (fetch_sent),
    .ch1_reserve         (ch1_reserve),
    .ch1_release         (ch1_release),
    .ch1_push            (ch1_push),
    .ch1_payload         (ch1_payload),
    .ch1_fence           (ch1_fence),
    .rsp_pop             (rsp_pop),
    .ch1_place_free      (ch1_place_free),
    .count_ack           (count_event[COUNT_INVALIDATIONS])
  );

  odc_ring u_ring (
    .clk                 (clk),
    .reset_n             (reset_n),
    .ring_clk            (ring_clk),
    .ring_reset_n        (ring_reset_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .count_event         (count_event),
    .config_valid        (config_valid),
    .config_change       (config_change),
    .config_hop_limit    (config_hop_limit),
    .config_epoch        (config_epoch),
    .config_stub_node    (config_stub_node),
    .config_reset_number (config_reset_number)
  );

endmodule
