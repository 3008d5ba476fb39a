// Register ring node and clock crossing

module odc_ring
  import odc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           ring_clk,
  input  logic                           ring_reset_n,
  input  logic                           scan_en,

  // register ring
  input  logic                           ring_in_valid,
  input  logic [RING_BITS-1:0]           ring_in_data,
  output logic                           ring_out_valid,
  output logic [RING_BITS-1:0]           ring_out_data,

  // counter events in the clk domain
  input  logic [COUNTERS-1:0]            count_event,

  // configuration in the clk domain
  output logic                           config_valid,
  output logic                           config_change,
  output logic [HOP_BITS-1:0]            config_hop_limit,
  output logic [EPOCH_BITS-1:0]          config_epoch,
  output logic [NODE_BITS-1:0]           config_stub_node,
  output logic [RESET_NUMBER_BITS-1:0]   config_reset_number
);

  // Levels and toggles crossing between the domains
  logic clk_reset_seen;
  logic ring_reset_seen;
  logic config_toggle_q;
  logic config_toggle_seen;
  logic applied_toggle_q;
  logic applied_toggle_seen;
  logic config_valid_seen;
  logic snapshot_toggle_q;
  logic snapshot_toggle_seen;
  logic copy_toggle_q;
  logic copy_toggle_seen;

  odc_sync u_clk_reset_sync (
    .clk (ring_clk),
    .d   (~reset_n),
    .q   (clk_reset_seen)
  );

  odc_sync u_ring_reset_sync (
    .clk (clk),
    .d   (~ring_reset_n),
    .q   (ring_reset_seen)
  );

  odc_sync u_config_sync (
    .clk (clk),
    .d   (config_toggle_q),
    .q   (config_toggle_seen)
  );

  odc_sync u_applied_sync (
    .clk (ring_clk),
    .d   (applied_toggle_q),
    .q   (applied_toggle_seen)
  );

  odc_sync u_valid_sync (
    .clk (ring_clk),
    .d   (config_valid),
    .q   (config_valid_seen)
  );

  odc_sync u_snapshot_sync (
    .clk (ring_clk),
    .d   (snapshot_toggle_q),
    .q   (snapshot_toggle_seen)
  );

  odc_sync u_copy_sync (
    .clk (clk),
    .d   (copy_toggle_q),
    .q   (copy_toggle_seen)
  );

  // Counters in the clk domain
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [COUNTERS-1:0][31:0] snapshot_q;
  logic                      snapshot_now;
  logic                      snapshot_clock;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count_q;

    odc_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (count_event[index] | ~reset_n),
      .SE   (scan_en),
      .GCLK (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!reset_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign counter_q[index] = count_q;
  end

  // Snapshot the counters each time the ring side has copied the last one.
  // A clk reset keeps the handshake running, so that the snapshot never
  // changes while the ring side may copy it. The toggle clears only while the
  // ring side is in reset, which copies nothing.
  assign snapshot_now = copy_toggle_seen == snapshot_toggle_q;

  always_ff @(posedge clk) begin
    if (ring_reset_seen) begin
      snapshot_toggle_q <= 1'b0;
    end else if (snapshot_now) begin
      snapshot_toggle_q <= ~snapshot_toggle_q;
    end
  end

  odc_clock_gate u_snapshot_gate (
    .CLK  (clk),
    .ENA  (snapshot_now),
    .SE   (scan_en),
    .GCLK (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_q <= counter_q;
  end

  // Copy the held snapshot into the ring domain
  logic [COUNTERS-1:0][31:0] copy_q;
  logic                      copy_now;
  logic                      copy_clock;

  assign copy_now = snapshot_toggle_seen != copy_toggle_q;

  // Return every toggle, in reset too, where the copy is cleared instead
  always_ff @(posedge ring_clk) begin
    copy_toggle_q <= snapshot_toggle_seen;
  end

  odc_clock_gate u_copy_gate (
    .CLK  (ring_clk),
    .ENA  (copy_now | ~ring_reset_n),
    .SE   (scan_en),
    .GCLK (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!ring_reset_n) begin
      copy_q <= '0;
    end else begin
      copy_q <= snapshot_q;
    end
  end

  // Ring node
  logic [7:0]  position;
  logic [1:0]  op;
  logic [5:0]  address;
  logic [31:0] data;
  logic        request;
  logic        here;
  logic        write_here;
  logic [31:0] read_value;

  assign position = ring_in_data[47:40];
  assign op = ring_in_data[39:38];
  assign address = ring_in_data[37:32];
  assign data = ring_in_data[31:0];
  assign request = ring_in_valid & ((op == RING_READ) | (op == RING_WRITE));
  assign here = request & (position == '0);
  assign write_here = here & (op == RING_WRITE);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (!ring_in_valid) begin
        ring_out_data <= '0;
      end else if (here && op == RING_READ) begin
        ring_out_data <= {position, RING_READ_DATA, address, read_value};
      end else if (here) begin
        ring_out_data <= {position, RING_WRITE_DONE, address, data};
      end else if (request) begin
        ring_out_data <= {position - 1'b1, op, address, data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Configuration registers
  logic [HOP_BITS-1:0]          hop_limit_q;
  logic [EPOCH_BITS-1:0]        epoch_q;
  logic [NODE_BITS-1:0]         stub_node_q;
  logic [RESET_NUMBER_BITS-1:0] reset_number_q;
  logic                         word_valid_q;
  logic                         clk_reset_last_q;
  logic                         config_write;
  logic                         config_idle;
  logic                         resend_q;
  logic                         send;

  assign config_write = write_here & ((address == REGISTER_HOP_LIMIT) | (address == REGISTER_EPOCH) | (address == REGISTER_STUB_NODE));

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      hop_limit_q <= MAX_HOP_LIMIT;
      epoch_q <= '0;
      stub_node_q <= '0;
    end else if (write_here) begin
      if (address == REGISTER_HOP_LIMIT) begin
        hop_limit_q <= data[HOP_BITS-1:0];
      end
      if (address == REGISTER_EPOCH) begin
        epoch_q <= data[EPOCH_BITS-1:0];
      end
      if (address == REGISTER_STUB_NODE) begin
        stub_node_q <= data[NODE_BITS-1:0];
      end
    end
  end

  // The reset number has no reset of its own. It advances when a clk reset
  // begins and clears only while both domains are in reset.
  always_ff @(posedge ring_clk) begin
    clk_reset_last_q <= clk_reset_seen;
    if (!ring_reset_n && clk_reset_seen) begin
      reset_number_q <= '0;
    end else if (clk_reset_seen && !clk_reset_last_q) begin
      reset_number_q <= reset_number_q + 1'b1;
    end
  end

  // Send the word after a ring reset and when a clk reset ends. A write sends
  // it only once the last toggle has come back, because a second toggle in
  // flight would return the toggle to the value already acknowledged.
  assign config_idle = applied_toggle_seen == config_toggle_q;
  assign send = ~word_valid_q | (clk_reset_last_q & ~clk_reset_seen) | ((config_write | resend_q) & config_idle);

  // A ring reset leaves the toggle at the acknowledged value, so that the word
  // sent after the reset is not taken as acknowledged before it arrives
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      word_valid_q <= 1'b0;
      config_toggle_q <= applied_toggle_seen;
      resend_q <= 1'b0;
    end else begin
      resend_q <= (config_write | resend_q) & ~send;
      if (send) begin
        word_valid_q <= 1'b1;
        config_toggle_q <= ~config_toggle_q;
      end
    end
  end

  // Register reads
  logic applied;

  assign applied = config_valid_seen & word_valid_q & config_idle & ~resend_q;

  always_comb begin
    read_value = '0;
    if (address == REGISTER_ID) begin
      read_value = BLOCK_ID;
    end else if (address == REGISTER_HOP_LIMIT) begin
      read_value[HOP_BITS-1:0] = hop_limit_q;
    end else if (address == REGISTER_EPOCH) begin
      read_value[EPOCH_BITS-1:0] = epoch_q;
    end else if (address == REGISTER_STUB_NODE) begin
      read_value[NODE_BITS-1:0] = stub_node_q;
    end else if (address == REGISTER_STATUS) begin
      read_value[0] = applied;
      read_value[7:4] = reset_number_q;
    end else if (address[5:3] == REGISTER_COUNTER_BASE[5:3]) begin
      read_value = copy_q[address[2:0]];
    end
  end

  // Take the configuration word into the clk domain. A toggle is ignored
  // while the word is not valid or the ring side is in reset.
  logic config_toggle_last_q;
  logic capture;
  logic config_clock;

  assign capture = reset_n & (config_toggle_seen != config_toggle_last_q) & word_valid_q & ~ring_reset_seen;

  always_ff @(posedge clk) begin
    config_toggle_last_q <= config_toggle_seen;
    if (!reset_n) begin
      config_valid <= 1'b0;
      applied_toggle_q <= 1'b0;
    end else if (capture) begin
      config_valid <= 1'b1;
      applied_toggle_q <= config_toggle_seen;
    end
  end

  // Mark the first cycle of new values, so that the fetches sent before
  // them are not joined
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_change <= 1'b0;
    end else begin
      config_change <= capture;
    end
  end

  odc_clock_gate u_config_gate (
    .CLK  (clk),
    .ENA  (capture),
    .SE   (scan_en),
    .GCLK (config_clock)
  );

  // Limits above the largest act as the largest
  always_ff @(posedge config_clock) begin
    config_hop_limit <= (hop_limit_q > MAX_HOP_LIMIT) ? MAX_HOP_LIMIT : hop_limit_q;
    config_epoch <= epoch_q;
    config_stub_node <= stub_node_q;
    config_reset_number <= reset_number_q;
  end

endmodule
