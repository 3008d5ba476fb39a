// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  EXTRA_SHIFTS = 256;
  localparam real PERIOD_NS    = 10.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = 'x;
  wire  [7:0]   scan_out;
  wire          lsu_req_ready;
  wire          lsu_rsp_valid;
  wire  [71:0]  lsu_rsp_data;
  wire  [1:0]   net_rx_credit;
  wire          net_tx_valid;
  wire          net_tx_vc;
  wire  [127:0] net_tx_flit;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  odc dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .lsu_req_valid  (1'b0),
    .lsu_req_ready  (lsu_req_ready),
    .lsu_req_data   (116'd0),
    .lsu_rsp_valid  (lsu_rsp_valid),
    .lsu_rsp_ready  (1'b0),
    .lsu_rsp_data   (lsu_rsp_data),
    .net_rx_valid   (1'b0),
    .net_rx_vc      (1'b0),
    .net_rx_flit    (128'd0),
    .net_rx_credit  (net_rx_credit),
    .net_tx_valid   (net_tx_valid),
    .net_tx_vc      (net_tx_vc),
    .net_tx_flit    (net_tx_flit),
    .net_tx_credit  (2'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock both domains at the tester's shift period, in phase. The scan
  // inputs stay unknown until the pattern starts, so that no edge before it
  // can put a known bit into a chain.
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int first_known [CHAINS];
  int early [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int failures;

  // Judge each scan output after a number of shift edges. Before the
  // chain's length it must still be unknown, and from then on it must
  // carry the pattern, inverted where the chain inverts.
  task automatic judge(input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic value;
      value = scan_out[chain];
      if (!$isunknown(value) && first_known[chain] < 0) begin
        first_known[chain] = edges;
      end
      if (edges < length[chain]) begin
        if (!$isunknown(value)) begin
          early[chain]++;
        end
      end else begin
        logic expected;
        expected = pattern[chain][edges - length[chain]] ^ invert[chain];
        compared[chain]++;
        if (value !== expected) begin
          if (wrong[chain] < 5) begin
            $display("ERROR chain %0d after %0d shifts: scan_out %b, expected %b", chain, edges, value, expected);
          end
          wrong[chain]++;
        end
      end
    end
  endtask

  initial begin
    int longest;
    int shifts;
    logic [31:0] state;

    // Read the traced lengths and inversions
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value) || length[chain] <= 0) begin
        $display("ERROR no length or inversion for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      invert[chain] = value[0];
      first_known[chain] = -1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = longest + EXTRA_SHIFTS;
    $display("scan_shift: %0d shifts at %0.1f ns, test_mode and scan_en high", shifts, PERIOD_NS);

    // Draw a pattern for each chain from its own generator
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain].push_back(state[0]);
      end
    end

    // Shift, with inputs changed and outputs read at the falling edge
    for (int edges = 0; edges < shifts; edges++) begin
      @(negedge clk);
      if (edges > 0) begin
        judge(edges);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edges];
      end
      if (edges % 500 == 0) begin
        $display("scan_shift: %0d of %0d shifts", edges, shifts);
      end
    end
    @(negedge clk);
    judge(shifts);

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ok;
      ok = first_known[chain] == length[chain] && early[chain] == 0 && wrong[chain] == 0 &&
           compared[chain] > EXTRA_SHIFTS;
      $display("scan_shift: chain %0d length %0d, %s, first pattern bit out after %0d shifts, %0d of %0d bits wrong, %s",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting", first_known[chain],
               wrong[chain], compared[chain], ok ? "pass" : "FAIL");
      if (!ok) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("ERROR %0d of %0d chains failed", failures, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("scan_shift: all %0d chains shift", CHAINS);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
