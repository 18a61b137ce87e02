// -----------------------------------------------------------------------------
// ros_reset_sync.sv  Reset synchronizer with test-mode bypass
// -----------------------------------------------------------------------------

module ros_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  // Asynchronous assertion, release after two edges
  ros_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan controls the reset from the pin
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
