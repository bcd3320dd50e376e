// Top level of the eight-channel sigma-delta bitstream encoder.
module sde_top (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_fabric,
  input  logic          rst_fabric_n,

  // SAMPLE STREAM
  input  logic [1023:0] smp_data,
  input  logic [7:0]    smp_valid,
  input  logic [7:0]    smp_sos,
  output logic [7:0]    smp_ready,

  // BITSTREAM
  output logic [127:0]  bs_data,
  output logic [7:0]    bs_valid,

  // REGISTER PORT
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_irq,

  // TRIGGER
  input  logic          trig_in,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out
);

  logic        rst_core_sync_n;
  logic [7:0]  rst_channel_n;

  logic        f_start;
  logic [11:0] f_addr;
  logic        f_write;
  logic [31:0] f_wdata;
  logic        f_idle;
  logic        f_done;
  logic        f_error;
  logic [31:0] f_rdata;
  logic        f_core_up;

  logic        c_valid;
  logic [11:0] c_addr;
  logic        c_write;
  logic [31:0] c_wdata;
  logic        c_resp;
  logic [31:0] c_rdata;
  logic        core_irq;

  logic [63:0] time_now;
  logic [31:0] snapshot_high;
  logic        time_snap;
  logic        seq_push;
  logic [63:0] seq_time;
  logic [7:0]  seq_mask;
  logic        seq_flush;
  logic [7:0]  trig_mask;
  logic [3:0]  seq_depth;
  logic        seq_late;
  logic        seq_overflow;
  logic [7:0]  trig_issue;

  logic [7:0]  cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0]  cfg_ack;
  logic [31:0] cfg_rdata [8];

  logic [127:0] ch_smp_data [8];
  logic [7:0]   ch_smp_valid;
  logic [7:0]   ch_smp_sos;
  logic [7:0]   ch_smp_ready;
  logic [15:0]  ch_bs_data [8];
  logic [7:0]   ch_bs_valid;
  logic [7:0]   ch_trig;
  logic [7:0]   ch_cfg_req;
  logic [7:0]   ch_cfg_write;
  logic [7:0]   ch_cfg_addr [8];
  logic [31:0]  ch_cfg_wdata [8];
  logic [7:0]   ch_cfg_ack;
  logic [31:0]  ch_cfg_rdata [8];

  // RESETS
  // The fabric reset is the AHB bus reset, released on a clk_fabric edge, so the fabric logic takes
  // it as it stands and leaves reset on the same edge as the bus master.
  sde_reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_sync_n)
  );

  // REGISTER PORT
  sde_ahb_slave u_ahb (
    .clk           (clk_fabric),
    .rst_n         (rst_fabric_n),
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
    .f_start       (f_start),
    .f_addr        (f_addr),
    .f_write       (f_write),
    .f_wdata       (f_wdata),
    .f_idle        (f_idle),
    .f_done        (f_done),
    .f_error       (f_error),
    .f_rdata       (f_rdata),
    .f_core_up     (f_core_up)
  );

  sde_reg_cdc u_cdc (
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .f_start      (f_start),
    .f_addr       (f_addr),
    .f_write      (f_write),
    .f_wdata      (f_wdata),
    .f_idle       (f_idle),
    .f_done       (f_done),
    .f_error      (f_error),
    .f_rdata      (f_rdata),
    .f_core_up    (f_core_up),
    .f_irq        (ahb_irq),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_sync_n),
    .c_valid      (c_valid),
    .c_addr       (c_addr),
    .c_write      (c_write),
    .c_wdata      (c_wdata),
    .c_resp       (c_resp),
    .c_rdata      (c_rdata),
    .c_irq        (core_irq)
  );

  sde_reg_core u_reg (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .c_valid       (c_valid),
    .c_addr        (c_addr),
    .c_write       (c_write),
    .c_wdata       (c_wdata),
    .c_resp        (c_resp),
    .c_rdata       (c_rdata),
    .irq           (core_irq),
    .time_low      (time_now[31:0]),
    .snapshot_high (snapshot_high),
    .time_snap     (time_snap),
    .seq_push      (seq_push),
    .seq_time      (seq_time),
    .seq_mask      (seq_mask),
    .seq_flush     (seq_flush),
    .trig_mask     (trig_mask),
    .seq_depth     (seq_depth),
    .seq_late      (seq_late),
    .seq_overflow  (seq_overflow),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // TIMEBASE AND TRIGGERS
  sde_timebase u_timebase (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .snap          (time_snap),
    .count         (time_now),
    .snapshot_high (snapshot_high)
  );

  sde_trigger_seq u_seq (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .time_now  (time_now),
    .push      (seq_push),
    .push_time (seq_time),
    .push_mask (seq_mask),
    .flush     (seq_flush),
    .trig_in   (trig_in),
    .trig_mask (trig_mask),
    .issue     (trig_issue),
    .depth     (seq_depth),
    .late      (seq_late),
    .overflow  (seq_overflow)
  );

  // CHANNEL LANES
  // Every channel gets the same number of stations on each bus, so the trigger to
  // bitstream latency is equal on all eight.
  for (genvar c = 0; c < 8; c++) begin : g_lane
    logic         rst_stage_n;
    logic         trig_stage;
    logic [41:0]  cfg_stage;
    logic [41:0]  cfg_channel;
    logic [32:0]  ret_stage;
    logic [32:0]  ret_top;
    logic [16:0]  bs_stage_a;
    logic [16:0]  bs_stage_b;
    logic [16:0]  bs_port;
    logic [128:0] smp_west;
    logic         smp_west_valid;
    logic         smp_west_ready;
    logic [128:0] smp_channel;

    // reset stations
    sde_station #(.WIDTH(1), .USE_RESET(1'b0)) u_rst_station_a (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     (rst_core_sync_n),
      .q     (rst_stage_n)
    );

    sde_station #(.WIDTH(1), .USE_RESET(1'b0)) u_rst_station_b (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     (rst_stage_n),
      .q     (rst_channel_n[c])
    );

    // trigger stations
    sde_station #(.WIDTH(1)) u_trig_station_a (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     (trig_issue[c]),
      .q     (trig_stage)
    );

    sde_station #(.WIDTH(1)) u_trig_station_b (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     (trig_stage),
      .q     (ch_trig[c])
    );

    // register bus stations, both directions
    sde_station #(.WIDTH(42)) u_cfg_station_a (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     ({cfg_req[c], cfg_write, cfg_addr, cfg_wdata}),
      .q     (cfg_stage)
    );

    sde_station #(.WIDTH(42)) u_cfg_station_b (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     (cfg_stage),
      .q     (cfg_channel)
    );

    assign {ch_cfg_req[c], ch_cfg_write[c], ch_cfg_addr[c], ch_cfg_wdata[c]} = cfg_channel;

    sde_station #(.WIDTH(33)) u_ret_station_a (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     ({ch_cfg_ack[c], ch_cfg_rdata[c]}),
      .q     (ret_stage)
    );

    sde_station #(.WIDTH(33)) u_ret_station_b (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     (ret_stage),
      .q     (ret_top)
    );

    assign {cfg_ack[c], cfg_rdata[c]} = ret_top;

    // bitstream stations and east port register
    sde_station #(.WIDTH(17)) u_bs_station_a (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     ({ch_bs_valid[c], ch_bs_data[c]}),
      .q     (bs_stage_a)
    );

    sde_station #(.WIDTH(17)) u_bs_station_b (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     (bs_stage_a),
      .q     (bs_stage_b)
    );

    sde_station #(.WIDTH(17)) u_bs_port (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .d     (bs_stage_b),
      .q     (bs_port)
    );

    assign {bs_valid[c], bs_data[16*c +: 16]} = bs_port;

    // sample west port station
    // Sample stations take the channel's own reset, so the west port does not accept
    // beats before the reset has reached the partition.
    sde_skid_station #(.WIDTH(129)) u_smp_port (
      .clk       (clk_core),
      .rst_n     (rst_channel_n[c]),
      .in_data   ({smp_sos[c], smp_data[128*c +: 128]}),
      .in_valid  (smp_valid[c]),
      .in_ready  (smp_ready[c]),
      .out_data  (smp_west),
      .out_valid (smp_west_valid),
      .out_ready (smp_west_ready)
    );

    // extra sample station for columns 2 and 3
    if ((c % 4) >= 2) begin : g_far
      logic smp_far_valid;

      sde_skid_station #(.WIDTH(129)) u_smp_station (
        .clk       (clk_core),
        .rst_n     (rst_channel_n[c]),
        .in_data   (smp_west),
        .in_valid  (smp_west_valid),
        .in_ready  (smp_west_ready),
        .out_data  (smp_channel),
        .out_valid (smp_far_valid),
        .out_ready (ch_smp_ready[c])
      );

      assign ch_smp_valid[c] = smp_far_valid;
    end else begin : g_near
      assign smp_channel = smp_west;
      assign ch_smp_valid[c] = smp_west_valid;
      assign smp_west_ready = ch_smp_ready[c];
    end

    assign {ch_smp_sos[c], ch_smp_data[c]} = smp_channel;
  end

  // CHANNELS
  sde_channel u_ch0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_channel_n[0]),
    .smp_data   (ch_smp_data[0]),
    .smp_valid  (ch_smp_valid[0]),
    .smp_sos    (ch_smp_sos[0]),
    .smp_ready  (ch_smp_ready[0]),
    .bs_data    (ch_bs_data[0]),
    .bs_valid   (ch_bs_valid[0]),
    .trig       (ch_trig[0]),
    .cfg_req    (ch_cfg_req[0]),
    .cfg_write  (ch_cfg_write[0]),
    .cfg_addr   (ch_cfg_addr[0]),
    .cfg_wdata  (ch_cfg_wdata[0]),
    .cfg_ack    (ch_cfg_ack[0]),
    .cfg_rdata  (ch_cfg_rdata[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  sde_channel u_ch1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_channel_n[1]),
    .smp_data   (ch_smp_data[1]),
    .smp_valid  (ch_smp_valid[1]),
    .smp_sos    (ch_smp_sos[1]),
    .smp_ready  (ch_smp_ready[1]),
    .bs_data    (ch_bs_data[1]),
    .bs_valid   (ch_bs_valid[1]),
    .trig       (ch_trig[1]),
    .cfg_req    (ch_cfg_req[1]),
    .cfg_write  (ch_cfg_write[1]),
    .cfg_addr   (ch_cfg_addr[1]),
    .cfg_wdata  (ch_cfg_wdata[1]),
    .cfg_ack    (ch_cfg_ack[1]),
    .cfg_rdata  (ch_cfg_rdata[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  sde_channel u_ch2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_channel_n[2]),
    .smp_data   (ch_smp_data[2]),
    .smp_valid  (ch_smp_valid[2]),
    .smp_sos    (ch_smp_sos[2]),
    .smp_ready  (ch_smp_ready[2]),
    .bs_data    (ch_bs_data[2]),
    .bs_valid   (ch_bs_valid[2]),
    .trig       (ch_trig[2]),
    .cfg_req    (ch_cfg_req[2]),
    .cfg_write  (ch_cfg_write[2]),
    .cfg_addr   (ch_cfg_addr[2]),
    .cfg_wdata  (ch_cfg_wdata[2]),
    .cfg_ack    (ch_cfg_ack[2]),
    .cfg_rdata  (ch_cfg_rdata[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  sde_channel u_ch3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_channel_n[3]),
    .smp_data   (ch_smp_data[3]),
    .smp_valid  (ch_smp_valid[3]),
    .smp_sos    (ch_smp_sos[3]),
    .smp_ready  (ch_smp_ready[3]),
    .bs_data    (ch_bs_data[3]),
    .bs_valid   (ch_bs_valid[3]),
    .trig       (ch_trig[3]),
    .cfg_req    (ch_cfg_req[3]),
    .cfg_write  (ch_cfg_write[3]),
    .cfg_addr   (ch_cfg_addr[3]),
    .cfg_wdata  (ch_cfg_wdata[3]),
    .cfg_ack    (ch_cfg_ack[3]),
    .cfg_rdata  (ch_cfg_rdata[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  sde_channel u_ch4 (
    .clk_core   (clk_core),
    .rst_core_n (rst_channel_n[4]),
    .smp_data   (ch_smp_data[4]),
    .smp_valid  (ch_smp_valid[4]),
    .smp_sos    (ch_smp_sos[4]),
    .smp_ready  (ch_smp_ready[4]),
    .bs_data    (ch_bs_data[4]),
    .bs_valid   (ch_bs_valid[4]),
    .trig       (ch_trig[4]),
    .cfg_req    (ch_cfg_req[4]),
    .cfg_write  (ch_cfg_write[4]),
    .cfg_addr   (ch_cfg_addr[4]),
    .cfg_wdata  (ch_cfg_wdata[4]),
    .cfg_ack    (ch_cfg_ack[4]),
    .cfg_rdata  (ch_cfg_rdata[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  sde_channel u_ch5 (
    .clk_core   (clk_core),
    .rst_core_n (rst_channel_n[5]),
    .smp_data   (ch_smp_data[5]),
    .smp_valid  (ch_smp_valid[5]),
    .smp_sos    (ch_smp_sos[5]),
    .smp_ready  (ch_smp_ready[5]),
    .bs_data    (ch_bs_data[5]),
    .bs_valid   (ch_bs_valid[5]),
    .trig       (ch_trig[5]),
    .cfg_req    (ch_cfg_req[5]),
    .cfg_write  (ch_cfg_write[5]),
    .cfg_addr   (ch_cfg_addr[5]),
    .cfg_wdata  (ch_cfg_wdata[5]),
    .cfg_ack    (ch_cfg_ack[5]),
    .cfg_rdata  (ch_cfg_rdata[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  sde_channel u_ch6 (
    .clk_core   (clk_core),
    .rst_core_n (rst_channel_n[6]),
    .smp_data   (ch_smp_data[6]),
    .smp_valid  (ch_smp_valid[6]),
    .smp_sos    (ch_smp_sos[6]),
    .smp_ready  (ch_smp_ready[6]),
    .bs_data    (ch_bs_data[6]),
    .bs_valid   (ch_bs_valid[6]),
    .trig       (ch_trig[6]),
    .cfg_req    (ch_cfg_req[6]),
    .cfg_write  (ch_cfg_write[6]),
    .cfg_addr   (ch_cfg_addr[6]),
    .cfg_wdata  (ch_cfg_wdata[6]),
    .cfg_ack    (ch_cfg_ack[6]),
    .cfg_rdata  (ch_cfg_rdata[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  sde_channel u_ch7 (
    .clk_core   (clk_core),
    .rst_core_n (rst_channel_n[7]),
    .smp_data   (ch_smp_data[7]),
    .smp_valid  (ch_smp_valid[7]),
    .smp_sos    (ch_smp_sos[7]),
    .smp_ready  (ch_smp_ready[7]),
    .bs_data    (ch_bs_data[7]),
    .bs_valid   (ch_bs_valid[7]),
    .trig       (ch_trig[7]),
    .cfg_req    (ch_cfg_req[7]),
    .cfg_write  (ch_cfg_write[7]),
    .cfg_addr   (ch_cfg_addr[7]),
    .cfg_wdata  (ch_cfg_wdata[7]),
    .cfg_ack    (ch_cfg_ack[7]),
    .cfg_rdata  (ch_cfg_rdata[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in layout, so their outputs are tied here.
  assign scan_out[71:64] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[71:64];

endmodule
