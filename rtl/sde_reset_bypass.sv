// Test-mode bypass of a reset synchronizer, built from kit cells so case analysis can cut it.
module sde_reset_bypass (
  input  logic test_mode,
  input  logic rst_pin_n,
  input  logic rst_sync_n,
  output logic rst_n
);

  logic functional;

  // SELECT
  // A synthesized mux may carry the consensus term of the two data inputs, and with test_mode held
  // at 0 the pin then still reaches the output through it. Each data input here has its own AND term.
  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (functional),
    .B2 (rst_sync_n),
    .Y  (rst_n)
  );

endmodule
