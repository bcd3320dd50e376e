`timescale 1ps / 1fs
// Four-state check that the top's outputs are known and idle after both resets.
module sde_top_reset_tb;

  localparam realtime CORE_HALF_PS = 454.5;
  localparam realtime FABRIC_HALF_PS = 1250.0;
  localparam realtime FABRIC_OFFSET_PS = 317.0;         // the clocks are asynchronous
  localparam int CORE_RESET_CYCLES = 32;                // minimum core reset
  localparam int FABRIC_RESET_CYCLES = 16;              // minimum fabric reset
  localparam int CLEAR_EDGE = 4;                        // outputs are idle from this edge of a reset
  localparam int CORE_AFTER_CYCLES = 96;
  localparam int FABRIC_AFTER_CYCLES = 32;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;
  always #(CORE_HALF_PS) clk_core = ~clk_core;
  initial begin
    #(FABRIC_OFFSET_PS);
    forever #(FABRIC_HALF_PS) clk_fabric = ~clk_fabric;
  end

  // INPUTS HELD IDLE
  logic [1023:0] smp_data = '0;
  logic [7:0]    smp_valid = '0;
  logic [7:0]    smp_sos = '0;
  logic          ahb_hsel = 1'b0;
  logic [15:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;                    // IDLE
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic          trig_in = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [71:0]   scan_in = '0;

  logic [7:0]    smp_ready;
  logic [127:0]  bs_data;
  logic [7:0]    bs_valid;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          ahb_irq;
  logic [71:0]   scan_out;

  sde_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_sos       (smp_sos),
    .smp_ready     (smp_ready),
    .bs_data       (bs_data),
    .bs_valid      (bs_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .trig_in       (trig_in),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKS
  int errors = 0;
  int ready_cycle = -1;                                 // first cycle after the core reset with every lane ready
  bit skip_reset;

  task automatic fail(input string what);
    errors++;
    $error("RESET FAIL at %t: %s (smp_ready=%b bs_valid=%b hreadyout=%b hresp=%b irq=%b bs_data=%h hrdata=%h scan_out=%h)",
           $realtime, what, smp_ready, bs_valid, ahb_hreadyout, ahb_hresp, ahb_irq, bs_data, ahb_hrdata, scan_out);
  endtask

  task automatic check_core(input bit in_reset);
    if ($isunknown({smp_ready, bs_valid})) fail("a core output is X or Z");
    if (in_reset && smp_ready !== '0) fail("smp_ready is not 0 in reset");
    if (bs_valid !== '0) fail("bs_valid is not 0 with no replay armed");
    if (bs_data !== '0) fail("bs_data is not 0 while idle");
  endtask

  task automatic check_fabric();
    if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) fail("a register port output is X or Z");
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("the register port is not idle with OKAY");
    if (ahb_irq !== 1'b0) fail("ahb_irq is not 0");
    if (ahb_hrdata !== '0) fail("ahb_hrdata is not 0 with no transfer");
  endtask

  // SEQUENCES
  // Both resets start together at their minimum lengths. Inputs change and outputs are sampled at
  // the falling edge of their own clock.
  task automatic core_sequence();
    for (int cycle = 1; cycle <= CORE_RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle >= CLEAR_EDGE && !skip_reset) check_core(1'b1);
    end
    rst_core_n = 1'b1;
    for (int cycle = 0; cycle < CORE_AFTER_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_core(1'b0);
      if (ready_cycle < 0 && smp_ready === '1) ready_cycle = cycle;
    end
  endtask

  task automatic fabric_sequence();
    for (int cycle = 1; cycle <= FABRIC_RESET_CYCLES; cycle++) begin
      @(negedge clk_fabric);
      if (cycle >= CLEAR_EDGE && !skip_reset) check_fabric();
    end
    rst_fabric_n = 1'b1;
    for (int cycle = 0; cycle < FABRIC_AFTER_CYCLES; cycle++) begin
      @(negedge clk_fabric);
      check_fabric();
    end
  endtask

  initial begin
    $timeformat(-12, 1, " ps", 0);
    skip_reset = $test$plusargs("skip_reset");
    rst_core_n = skip_reset;
    rst_fabric_n = skip_reset;
    if (skip_reset) $display("deliberate fault: neither reset is applied");

    fork
      core_sequence();
      fabric_sequence();
    join

    if (ready_cycle < 0) fail("smp_ready has not risen on every lane");
    $display("smp_ready on every lane %0d cycles after the core reset ends", ready_cycle);
    if (errors == 0) begin
      $display("RESET PASS sde_top: core %0d and fabric %0d reset cycles, no control output X or Z", CORE_RESET_CYCLES,
               FABRIC_RESET_CYCLES);
    end else begin
      $display("RESET FAIL sde_top: %0d errors", errors);
    end
    $finish;
  end

endmodule
