// One sigma-delta encoder channel with its bitstream memory and replay path.
module sde_channel #(
  parameter int NUM_ENGINES = 6
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // SAMPLE STREAM
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_sos,
  output logic         smp_ready,

  // BITSTREAM
  output logic [15:0]  bs_data,
  output logic         bs_valid,

  // TRIGGER
  input  logic         trig,

  // REGISTER BUS
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // TEST
  // The scan ports are used by the chains stitched in layout, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  localparam int NUM_BANKS = 8;

  assign scan_out = '0;

  // RESET DISTRIBUTION
  // The port register feeds one register per unit, so each unit leaves reset two edges after the port.
  // The register block takes the port register itself, so that a request in the first cycle after
  // the reset, which reaches it one edge later, is served.
  logic                   rst_port_q;
  logic                   rst_scheduler_q;
  logic [NUM_ENGINES-1:0] rst_engine_q;
  logic                   rst_xbar_q;
  logic                   rst_replay_q;
  logic                   rst_ports_q;
  logic                   port_rst_n;

  always_ff @(posedge clk_core) begin
    rst_port_q      <= rst_core_n;
    rst_scheduler_q <= rst_port_q;
    rst_engine_q    <= {NUM_ENGINES{rst_port_q}};
    rst_xbar_q      <= rst_port_q;
    rst_replay_q    <= rst_port_q;
    rst_ports_q     <= rst_port_q;
  end

  // Output registers clear from the first edge after the port register sees reset.
  assign port_rst_n = rst_port_q & rst_ports_q;

  // INPUT PORT REGISTERS
  logic [127:0] smp_data_q;
  logic         smp_accept_q;                           // beat transferred at the port
  logic         smp_sos_q;
  logic         trig_q;
  logic         cfg_req_q;
  logic         cfg_write_q;
  logic [7:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;

  always_ff @(posedge clk_core) begin
    smp_data_q   <= smp_data;
    smp_sos_q    <= smp_sos;
    smp_accept_q <= smp_valid & smp_ready;
    trig_q       <= trig;
    cfg_req_q    <= cfg_req;
    cfg_write_q  <= cfg_write;
    cfg_addr_q   <= cfg_addr;
    cfg_wdata_q  <= cfg_wdata;
  end

  // SCHEDULER
  logic                         sched_ready;
  logic                         framing_error;
  logic                         dropped_beat;
  logic                         sched_busy;
  logic [NUM_ENGINES-1:0]       upd_valid;
  logic [NUM_ENGINES-1:0]       upd_slot;
  logic [NUM_ENGINES-1:0]       upd_first;
  logic [NUM_ENGINES-1:0]       upd_last;
  logic [NUM_ENGINES-1:0]       upd_seg_last;
  logic [NUM_ENGINES-1:0][10:0] upd_addr;
  logic [NUM_ENGINES-1:0][15:0] upd_m0;
  logic [NUM_ENGINES-1:0][15:0] upd_m1;

  sde_scheduler #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_scheduler (
    .clk_core      (clk_core),
    .rst_n         (rst_scheduler_q),
    .test_mode     (test_mode),
    .smp_valid     (smp_accept_q),
    .smp_sos       (smp_sos_q),
    .smp_data      (smp_data_q),
    .smp_ready     (sched_ready),
    .upd_valid     (upd_valid),
    .upd_slot      (upd_slot),
    .upd_first     (upd_first),
    .upd_last      (upd_last),
    .upd_seg_last  (upd_seg_last),
    .upd_addr      (upd_addr),
    .upd_m0        (upd_m0),
    .upd_m1        (upd_m1),
    .framing_error (framing_error),
    .dropped_beat  (dropped_beat),
    .busy          (sched_busy)
  );

  // ENGINES
  logic [NUM_ENGINES-1:0]       wr_valid;
  logic [NUM_ENGINES-1:0][10:0] wr_addr;
  logic [NUM_ENGINES-1:0][63:0] wr_data;
  logic [NUM_ENGINES-1:0]       wr_seg_last;
  logic [NUM_ENGINES-1:0]       wr_ready;
  logic [NUM_ENGINES-1:0]       overload;
  logic [NUM_ENGINES-1:0]       engine_busy;

  for (genvar i = 0; i < NUM_ENGINES; i++) begin : g_engine
    sde_engine u_engine (
      .clk_core     (clk_core),
      .rst_n        (rst_engine_q[i]),
      .test_mode    (test_mode),
      .upd_valid    (upd_valid[i]),
      .upd_slot     (upd_slot[i]),
      .upd_first    (upd_first[i]),
      .upd_last     (upd_last[i]),
      .upd_seg_last (upd_seg_last[i]),
      .upd_addr     (upd_addr[i]),
      .upd_m0       (upd_m0[i]),
      .upd_m1       (upd_m1[i]),
      .wr_valid     (wr_valid[i]),
      .wr_addr      (wr_addr[i]),
      .wr_data      (wr_data[i]),
      .wr_seg_last  (wr_seg_last[i]),
      .wr_ready     (wr_ready[i]),
      .overload     (overload[i]),
      .busy         (engine_busy[i])
    );
  end

  // CROSSBAR AND BANKS
  logic                       rd_req;
  logic [10:0]                rd_addr;
  logic [63:0]                rd_data;
  logic [NUM_BANKS-1:0]       bank_ce;
  logic [NUM_BANKS-1:0]       bank_we;
  logic [NUM_BANKS-1:0][7:0]  bank_addr;
  logic [NUM_BANKS-1:0][63:0] bank_wdata;
  logic [NUM_BANKS-1:0][63:0] bank_rdata;
  logic [NUM_BANKS-1:0]       word_written;
  logic [NUM_BANKS-1:0]       segment_written;
  logic                       xbar_busy;

  sde_bank_xbar #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_xbar (
    .clk_core        (clk_core),
    .rst_n           (rst_xbar_q),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_seg_last     (wr_seg_last),
    .wr_ready        (wr_ready),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .word_written    (word_written),
    .segment_written (segment_written),
    .busy            (xbar_busy)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sde_bank_ram u_bank (
      .clk_core (clk_core),
      .ce       (bank_ce[b]),
      .we       (bank_we[b]),
      .addr     (bank_addr[b]),
      .wdata    (bank_wdata[b]),
      .rdata    (bank_rdata[b])
    );
  end

  // PLAYLIST AND REPLAY
  logic        pl_ce;
  logic        pl_we;
  logic [5:0]  pl_addr;
  logic [27:0] pl_wdata;
  logic [27:0] pl_rdata;
  logic        arm;
  logic        stop;
  logic        acc_req;
  logic        acc_write;
  logic [5:0]  acc_index;
  logic [27:0] acc_wdata;
  logic        acc_ack;
  logic [27:0] acc_rdata;
  logic        armed;
  logic        playing;
  logic        prefetching;
  logic        trig_hit;
  logic        trig_missed;
  logic        empty_list;
  logic [15:0] replay_data;
  logic        replay_valid;

  sde_playlist_ram u_playlist (
    .clk_core (clk_core),
    .ce       (pl_ce),
    .we       (pl_we),
    .addr     (pl_addr),
    .wdata    (pl_wdata),
    .rdata    (pl_rdata)
  );

  sde_replay u_replay (
    .clk_core    (clk_core),
    .rst_n       (rst_replay_q),
    .trig        (trig_q),
    .arm         (arm),
    .stop        (stop),
    .bs_data     (replay_data),
    .bs_valid    (replay_valid),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .pl_ce       (pl_ce),
    .pl_we       (pl_we),
    .pl_addr     (pl_addr),
    .pl_wdata    (pl_wdata),
    .pl_rdata    (pl_rdata),
    .acc_req     (acc_req),
    .acc_write   (acc_write),
    .acc_index   (acc_index),
    .acc_wdata   (acc_wdata),
    .acc_ack     (acc_ack),
    .acc_rdata   (acc_rdata),
    .armed       (armed),
    .playing     (playing),
    .prefetching (prefetching),
    .trig_hit    (trig_hit),
    .trig_missed (trig_missed),
    .empty_list  (empty_list)
  );

  // CHANNEL REGISTERS
  logic        encode_busy_q;
  logic        regs_ack;
  logic [31:0] regs_rdata;

  always_ff @(posedge clk_core) begin
    encode_busy_q <= sched_busy | (engine_busy != '0) | xbar_busy;
  end

  sde_channel_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regs (
    .clk_core        (clk_core),
    .rst_n           (rst_port_q),
    .cfg_req         (cfg_req_q),
    .cfg_write       (cfg_write_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_wdata       (cfg_wdata_q),
    .cfg_ack         (regs_ack),
    .cfg_rdata       (regs_rdata),
    .arm             (arm),
    .stop            (stop),
    .acc_req         (acc_req),
    .acc_write       (acc_write),
    .acc_index       (acc_index),
    .acc_wdata       (acc_wdata),
    .acc_ack         (acc_ack),
    .acc_rdata       (acc_rdata),
    .armed           (armed),
    .playing         (playing),
    .prefetching     (prefetching),
    .encode_busy     (encode_busy_q),
    .overload        (overload),
    .framing_error   (framing_error),
    .dropped_beat    (dropped_beat),
    .word_written    (word_written),
    .segment_written (segment_written),
    .trig_hit        (trig_hit),
    .trig_missed     (trig_missed),
    .empty_list      (empty_list)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      smp_ready <= 1'b0;
      bs_data   <= '0;
      bs_valid  <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      smp_ready <= sched_ready;
      bs_data   <= replay_data;
      bs_valid  <= replay_valid;
      cfg_ack   <= regs_ack;
      cfg_rdata <= regs_rdata;
    end
  end

endmodule
