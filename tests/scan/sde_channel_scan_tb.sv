`timescale 1ns / 1ps
// Scan shift through the channel's eight chains in shift mode.
module sde_channel_scan_tb;

  localparam realtime SHIFT_HALF_NS = 5.0;              // 100 MHz shift clock

  // CLOCK
  logic clk_core = 1'b0;
  always #(SHIFT_HALF_NS) clk_core = ~clk_core;

  // SHIFT MODE, FUNCTIONAL INPUTS HELD
  logic         rst_core_n = 1'b1;
  logic [127:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_sos = 1'b0;
  logic         trig = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in;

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

  scan_shift #(.CHAINS(8)) u_shift (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
