// Test-mode bypass of a reset synchronizer, kept as its own cell so case analysis can cut it.
module sde_reset_bypass (
  input  logic test_mode,
  input  logic rst_pin_n,
  input  logic rst_sync_n,
  output logic rst_n
);

  assign rst_n = test_mode ? rst_pin_n : rst_sync_n;

endmodule
