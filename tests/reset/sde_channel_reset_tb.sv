`timescale 1ps / 1fs
// Four-state check that the channel's outputs are known and idle after its reset.
module sde_channel_reset_tb;

  localparam realtime CORE_HALF_PS = 454.5;
  localparam int RESET_CYCLES = 32;                     // minimum core reset
  localparam int CLEAR_EDGE = 2;                        // outputs are 0 from this edge of the reset
  localparam int READY_CYCLES = 8;                      // smp_ready rises within this after reset
  localparam int AFTER_CYCLES = 24;

  // CLOCK AND RESET
  logic clk_core = 1'b0;
  logic rst_core_n;
  always #(CORE_HALF_PS) clk_core = ~clk_core;

  // INPUTS HELD IDLE
  logic [127:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_sos = 1'b0;
  logic         trig = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         test_mode = 1'b0;

  logic         smp_ready;
  logic [15:0]  bs_data;
  logic         bs_valid;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  sde_channel dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_sos    (smp_sos),
    .smp_ready  (smp_ready),
    .bs_data    (bs_data),
    .bs_valid   (bs_valid),
    .trig       (trig),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .test_mode  (test_mode),
    .scan_out   (scan_out)
  );

  // CHECKS
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("RESET FAIL at %t: %s (smp_ready=%b bs_valid=%b cfg_ack=%b scan_out=%b bs_data=%h cfg_rdata=%h)",
           $realtime, what, smp_ready, bs_valid, cfg_ack, scan_out, bs_data, cfg_rdata);
  endtask

  task automatic check_in_reset();
    if ({smp_ready, bs_valid, cfg_ack} !== 3'b000) fail("a control output is not 0 in reset");
    if (bs_data !== '0) fail("bs_data is not 0 in reset");
    if (cfg_rdata !== '0) fail("cfg_rdata is not 0 in reset");
  endtask

  task automatic check_after_reset(input int cycle);
    if ($isunknown({smp_ready, bs_valid, cfg_ack})) fail("a control output is X or Z after reset");
    if (bs_valid === 1'b1) fail("bs_valid rises with no replay armed");
    if (bs_data !== '0) fail("bs_data is not 0 while idle");
    if (cfg_ack === 1'b1) fail("cfg_ack with no request");
    if (cfg_rdata !== '0) fail("cfg_rdata is not 0 outside an acknowledge");
    if (cycle >= READY_CYCLES && smp_ready !== 1'b1) fail("smp_ready has not risen");
  endtask

  // SEQUENCE
  // Inputs change and outputs are sampled at the falling edge, away from the registers' edge.
  initial begin
    $timeformat(-12, 1, " ps", 0);
    rst_core_n = 1'b0;
    if ($test$plusargs("skip_reset")) begin
      $display("deliberate fault: the reset is never applied");
      rst_core_n = 1'b1;
    end

    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle >= CLEAR_EDGE && !$test$plusargs("skip_reset")) check_in_reset();
    end
    rst_core_n = 1'b1;

    for (int cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_after_reset(cycle);
    end

    if (errors == 0) begin
      $display("RESET PASS sde_channel: %0d reset cycles, %0d cycles after, no control output X or Z", RESET_CYCLES, AFTER_CYCLES);
    end else begin
      $display("RESET FAIL sde_channel: %0d errors", errors);
    end
    $finish;
  end

endmodule
