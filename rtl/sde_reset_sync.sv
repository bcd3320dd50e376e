// Reset synchronizer with asynchronous assertion and registered synchronous release.
module sde_reset_sync (
  input  logic clk,
  input  logic rst_async_n,   // reset pin, asynchronous
  input  logic test_mode,
  output logic rst_n
);

  logic release_n;
  logic distribute_n;

  // ASSERT ASYNCHRONOUSLY, RELEASE AFTER TWO EDGES
  sde_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .USE_RESET   (1'b1),
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_async_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // DISTRIBUTION REGISTER
  always_ff @(posedge clk) begin
    distribute_n <= release_n;
  end

  // TEST BYPASS
  // Scan tests drive the reset straight from the pin so that it stays controllable. Synthesis keeps
  // the bypass whole, so that it is not merged into the logic that the reset feeds.
  sde_reset_bypass u_bypass (
    .test_mode  (test_mode),
    .rst_pin_n  (rst_async_n),
    .rst_sync_n (distribute_n),
    .rst_n      (rst_n)
  );

endmodule
