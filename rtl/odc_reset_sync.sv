// Reset synchronizer

module odc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_n
);

  logic synced_n;
  logic test_mode_n;

  odc_sync u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synced_n)
  );

  // Pass the port through in test mode so that the tester owns the reset. The
  // multiplexer is built from kit cells so that synthesis keeps it whole, and
  // case analysis on test_mode then cuts the port from the registers.
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (synced_n),
    .Y  (reset_n)
  );

endmodule
