// Counter crossing of the ring node

`timescale 1ps / 1ps

module odc_ring_tb;

  import odc_pkg::*;

  localparam longint CLK_PERIOD_PS  = 1111;
  localparam longint RING_PERIOD_PS = 10000;

  // The constraints bound the snapshot wires to 1,000 ps, so a copy needs
  // the snapshot still for that long before its ring_clk edge.
  localparam longint SNAPSHOT_STILL_PS = 1000;

  localparam int CLK_RESETS  = 2000;
  localparam int RING_RESETS = 200;
  localparam int BOTH_RESETS = 200;

  // counter values of the latest clk cycles, for matching copies
  localparam int HISTORY = 4096;

  logic                         clk;
  logic                         ring_clk;
  logic                         rst_n;
  logic                         ring_rst_n;
  logic                         reset_n;
  logic                         ring_reset_n;
  logic                         scan_en;
  logic                         test_mode;
  logic                         ring_in_valid;
  logic [RING_BITS-1:0]         ring_in_data;
  logic                         ring_out_valid;
  logic [RING_BITS-1:0]         ring_out_data;
  logic [COUNTERS-1:0]          count_event;
  logic                         stale_forward;
  logic                         config_valid;
  logic                         config_change;
  logic [HOP_BITS-1:0]          config_hop_limit;
  logic [EPOCH_BITS-1:0]        config_epoch;
  logic [NODE_BITS-1:0]         config_stub_node;
  logic [RESET_NUMBER_BITS-1:0] config_reset_number;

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

  // Ports by name, so that the stale-forward revision's extra input is
  // tied off and the same bench builds for both revisions
  odc_ring dut (.*);

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  longint ring_phase_ps;
  int     seed;
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic longint random_range(longint low, longint high);
    return low + longint'(random64() % 64'(high - low + 1));
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  task automatic wait_ps(longint delay);
    if (delay > 0)
      #(delay);
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      wait_ps(CLK_PERIOD_PS / 2);
      clk = 1'b1;
      wait_ps(CLK_PERIOD_PS - CLK_PERIOD_PS / 2);
      clk = 1'b0;
    end
  end

  // The ring period is 9 clk periods and 1 ps, so the phase between the
  // clocks also drifts by 1 ps in every ring cycle.
  initial begin
    ring_clk = 1'b0;
    wait (ring_phase_ps > 0);
    wait_ps(ring_phase_ps);
    forever begin
      ring_clk = 1'b1;
      wait_ps(RING_PERIOD_PS / 2);
      ring_clk = 1'b0;
      wait_ps(RING_PERIOD_PS / 2);
    end
  end

  // ------------------------------------------------------------------
  // Counter events in most clk cycles
  // ------------------------------------------------------------------

  logic [COUNTERS*32-1:0] history[HISTORY];
  int                     history_next;

  // Counts change at the rising edge, so the falling edge sees each one.
  always @(negedge clk) begin
    logic [63:0] draw;
    history[history_next] = dut.counter_q;
    history_next = (history_next + 1) % HISTORY;
    draw = random64();
    for (int index = 0; index < COUNTERS; index++)
      count_event[index] <= draw[index * 4 +: 3] != 3'd0;
  end

  // The copy must equal the counters of one clk cycle, all eight together.
  function automatic bit counted(logic [COUNTERS*32-1:0] value);
    for (int age = 1; age <= HISTORY; age++)
      if (history[(history_next - age + HISTORY) % HISTORY] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Snapshot and copy
  // ------------------------------------------------------------------

  longint snapshot_changed_ps;
  longint copy_ps;
  int     copies;
  int     copies_in_reset;
  int     copies_too_soon;
  int     copies_uncounted;
  int     errors;
  bit     clk_reset_window;
  string  reset_kind;
  longint too_soon_least_ps;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0d ps: %s", now_ps(), text);
  endfunction

  always @(dut.snapshot_q) begin
    snapshot_changed_ps = now_ps();
    if (copy_ps == snapshot_changed_ps)
      copy_too_soon(0);
  end

  function automatic void copy_too_soon(longint still_ps);
    copies_too_soon++;
    if (still_ps < too_soon_least_ps)
      too_soon_least_ps = still_ps;
    fail($sformatf("copy_q loaded %0d ps after snapshot_q changed (%s)", still_ps, reset_kind));
  endfunction

  // A ring edge that loads copy_q from the snapshot; in a ring reset it
  // clears copy_q instead.
  always @(posedge dut.copy_clock) begin
    if (ring_reset_n) begin
      copy_ps = now_ps();
      copies++;
      if (clk_reset_window)
        copies_in_reset++;
      if (copy_ps - snapshot_changed_ps < SNAPSHOT_STILL_PS)
        copy_too_soon(copy_ps - snapshot_changed_ps);
      #1;
      if (!counted(dut.copy_q)) begin
        copies_uncounted++;
        fail($sformatf("copy_q holds counts that the counters never held together (%s)", reset_kind));
      end
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Wait for the snapshot toggle to change, and assert each reset so that
  // it acts at a random point in the window in which the ring side copies
  // the snapshot, two or three ring cycles later. Each reset passes its
  // synchronizer first: the clk reset in two or three clk cycles, so it
  // falls 15 to 30 ns after the toggle, and the ring reset in two or three
  // ring cycles, so it falls within 10 ns of the toggle.
  task automatic reset_in_copy_window(bit clk_side, bit ring_side);
    longint clk_fall;
    longint ring_fall;
    longint clk_length;
    longint ring_length;
    @(dut.snapshot_toggle_q);
    clk_fall = random_range(RING_PERIOD_PS * 3 / 2, RING_PERIOD_PS * 3);
    ring_fall = random_range(0, RING_PERIOD_PS);
    clk_length = random_range(48, 200) * CLK_PERIOD_PS;
    ring_length = random_range(5, 12) * RING_PERIOD_PS;
    fork
      if (clk_side) begin
        wait_ps(clk_fall);
        clk_reset_window = 1'b1;
        rst_n = 1'b0;
        wait_ps(clk_length);
        rst_n = 1'b1;
      end
      if (ring_side) begin
        wait_ps(ring_fall);
        ring_rst_n = 1'b0;
        wait_ps(ring_length);
        ring_rst_n = 1'b1;
      end
    join

    // the crossing settles and copies go on for a while
    wait_ps(random_range(4, 30) * RING_PERIOD_PS);
    clk_reset_window = 1'b0;
    wait_ps(random_range(0, 20) * RING_PERIOD_PS);
  endtask

  task automatic reset_run(string kind, int count, bit clk_side, bit ring_side);
    int copies_before;
    int too_soon_before;
    int uncounted_before;
    reset_kind = kind;
    copies_before = copies;
    too_soon_before = copies_too_soon;
    uncounted_before = copies_uncounted;
    $display("PHASE %s", kind);
    for (int count_done = 0; count_done < count; count_done++)
      reset_in_copy_window(clk_side, ring_side);
    $display("NOTE  %s: %0d resets, %0d copies, %0d less than %0d ps after a snapshot change, %0d with counts never held",
             kind, count, copies - copies_before, copies_too_soon - too_soon_before, SNAPSHOT_STILL_PS,
             copies_uncounted - uncounted_before);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random64());
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    count_event = '0;
    stale_forward = 1'b0;
    history_next = 0;
    foreach (history[index])
      history[index] = '0;
    snapshot_changed_ps = -RING_PERIOD_PS;
    copy_ps = -1;
    copies = 0;
    copies_in_reset = 0;
    copies_too_soon = 0;
    copies_uncounted = 0;
    errors = 0;
    clk_reset_window = 1'b1;
    reset_kind = "power-up";
    too_soon_least_ps = SNAPSHOT_STILL_PS;
    ring_phase_ps = random_range(1, RING_PERIOD_PS - 1);
    $display("PHASE start seed %0d ring phase %0d ps", seed, ring_phase_ps);

    // both resets from the start
    wait_ps(60 * CLK_PERIOD_PS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ps(40 * RING_PERIOD_PS);
    clk_reset_window = 1'b0;

    reset_run("clk resets alone", CLK_RESETS, 1'b1, 1'b0);
    reset_run("ring resets alone", RING_RESETS, 1'b0, 1'b1);
    reset_run("both resets together", BOTH_RESETS, 1'b1, 1'b1);

    $display("NOTE  %0d copies, %0d inside a clk reset's window", copies, copies_in_reset);
    if (copies_too_soon > 0)
      $display("NOTE  %0d copies loaded less than %0d ps after a snapshot change, the closest %0d ps after it",
               copies_too_soon, SNAPSHOT_STILL_PS, too_soon_least_ps);
    if (copies == 0)
      fail("no copy of the counters was made");
    $display("SUMMARY ring bench: %0d copies, %0d too soon, %0d uncounted, %0d errors", copies, copies_too_soon,
             copies_uncounted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    fail("watchdog: the bench did not finish within 5 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
