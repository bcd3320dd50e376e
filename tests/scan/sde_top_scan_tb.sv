`timescale 1ns / 1ps
// Scan shift through the top's 72 chains in shift mode.
module sde_top_scan_tb;

  localparam realtime SHIFT_HALF_NS = 5.0;              // 100 MHz shift clock on both clocks

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  always #(SHIFT_HALF_NS) clk_core = ~clk_core;
  always #(SHIFT_HALF_NS) clk_fabric = ~clk_fabric;

  // SHIFT MODE, FUNCTIONAL INPUTS HELD
  logic          rst_core_n = 1'b1;
  logic          rst_fabric_n = 1'b1;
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
  logic          scan_en = 1'b1;
  logic          test_mode = 1'b1;
  logic [71:0]   scan_in;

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

  scan_shift #(.CHAINS(72)) u_shift (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
