// Unknown control outputs after reset

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS      = 1.111;
  localparam real RING_PERIOD_NS     = 10.0;
  localparam int  RST_MIN_CYCLES     = 48;
  localparam int  RING_RST_MIN       = 5;
  localparam int  CYCLES_AFTER_RESET = 1000;
  localparam int  LOOKUPS            = 4;
  localparam int  TX_CREDITS         = 4;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         lsu_req_valid = 1'b0;
  logic [115:0] lsu_req_data = '0;
  logic         lsu_rsp_ready = 1'b1;
  logic [1:0]   net_tx_credit = '0;
  wire          lsu_req_ready;
  wire          lsu_rsp_valid;
  wire  [71:0]  lsu_rsp_data;
  wire  [1:0]   net_rx_credit;
  wire          net_tx_valid;
  wire          net_tx_vc;
  wire  [127:0] net_tx_flit;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [7:0]   scan_out;

  // Functional mode, with the network and the ring idle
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
    .net_rx_valid   (1'b0),
    .net_rx_vc      (1'b0),
    .net_rx_flit    (128'd0),
    .net_rx_credit  (net_rx_credit),
    .net_tx_valid   (net_tx_valid),
    .net_tx_vc      (net_tx_vc),
    .net_tx_flit    (net_tx_flit),
    .net_tx_credit  (net_tx_credit),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // Control outputs, one bit each, with the clock that samples them
  localparam int SIGNALS = 15;
  string name [SIGNALS] = '{"lsu_req_ready", "lsu_rsp_valid", "net_tx_valid", "net_tx_vc",
                            "net_rx_credit[0]", "net_rx_credit[1]", "ring_out_valid",
                            "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                            "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  wire [SIGNALS-1:0] value = {scan_out, ring_out_valid, net_rx_credit, net_tx_vc, net_tx_valid,
                              lsu_rsp_valid, lsu_req_ready};
  localparam int RING_SIGNAL = 6;

  int  unknown [SIGNALS];
  int  high [SIGNALS];
  int  sampled [SIGNALS];
  int  first_unknown [SIGNALS];
  bit  checking = 1'b0;
  int  cycle = 0;

  // Sample every output at the falling edge of its clock once both resets have acted
  always @(negedge clk) begin
    if (checking && cycle < CYCLES_AFTER_RESET) begin
      cycle++;
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if (signal != RING_SIGNAL) begin
          sample(signal);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && cycle < CYCLES_AFTER_RESET) begin
      sample(RING_SIGNAL);
    end
  end

  function automatic void sample(input int signal);
    sampled[signal]++;
    if (value[signal] === 1'b1) begin
      high[signal]++;
    end
    if ($isunknown(value[signal])) begin
      if (unknown[signal] == 0) begin
        first_unknown[signal] = cycle;
        $display("ERROR %s is unknown %0d clk cycles after the resets", name[signal], cycle);
      end
      unknown[signal]++;
    end
  endfunction

  // Lookup request: handle, offset, id and an empty mask
  function automatic logic [115:0] request(input int index);
    return {4'd0, 8'(index), 48'(index * 64), 56'h00_0012_3456_7800 + 56'(index)};
  endfunction

  logic ready_at_edge;
  always @(posedge clk) begin
    ready_at_edge <= lsu_req_ready;
  end

  initial begin
    int sent;
    int ready_cycle;
    int failures;

    // Assert both resets together for their minimum lengths
    $display("four_state: rst_n for %0d clk cycles, ring_rst_n for %0d ring_clk cycles", RST_MIN_CYCLES, RING_RST_MIN);
    fork
      begin
        repeat (RST_MIN_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RST_MIN) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    checking = 1'b1;
    $display("four_state: both resets released at %0.1f ns, checking %0d outputs for %0d clk cycles", $realtime, SIGNALS, CYCLES_AFTER_RESET);

    // Give the initial transmit credits, then send a few lookups that miss and fetch
    fork
      begin
        repeat (20) @(negedge clk);
        for (int credit = 0; credit < TX_CREDITS; credit++) begin
          net_tx_credit = 2'b11;
          @(negedge clk);
          net_tx_credit = 2'b00;
          @(negedge clk);
        end
      end
      begin
        sent = 0;
        ready_cycle = -1;
        while (cycle < CYCLES_AFTER_RESET) begin
          @(negedge clk);
          if (lsu_req_ready === 1'b1 && ready_cycle < 0) begin
            ready_cycle = cycle;
            $display("four_state: lsu_req_ready high %0d clk cycles after the resets", cycle);
          end
          if (lsu_req_valid && ready_at_edge === 1'b1) begin
            sent++;
          end
          lsu_req_valid = ready_cycle >= 0 && sent < LOOKUPS;
          lsu_req_data = lsu_req_valid ? request(sent) : '0;
          if (cycle % 250 == 0) begin
            $display("four_state: %0d of %0d cycles, %0d lookups sent", cycle, CYCLES_AFTER_RESET, sent);
          end
        end
      end
    join

    // Report each output
    failures = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] == 0) begin
        $display("four_state: %s known in all %0d samples, high in %0d", name[signal], sampled[signal], high[signal]);
      end else begin
        $display("four_state: %s unknown in %0d of %0d samples, first %0d cycles after the resets",
                 name[signal], unknown[signal], sampled[signal], first_unknown[signal]);
        failures++;
      end
    end
    if (ready_cycle < 0) begin
      $display("ERROR lsu_req_ready never rose, so the lookups were not sent");
      failures++;
    end else begin
      $display("four_state: %0d lookups sent", sent);
    end
    if (failures != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
