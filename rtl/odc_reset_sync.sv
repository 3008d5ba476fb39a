// Reset synchronizer

module odc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_n
);

  logic synced_n;

  odc_sync u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synced_n)
  );

  // Pass the port through in test mode so that the tester owns the reset
  assign reset_n = test_mode ? reset_in_n : synced_n;

endmodule
