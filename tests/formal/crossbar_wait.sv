module crossbar_wait #(
  parameter int NUM_ENGINES = 6,
  parameter int WAIT_LIMIT = 11                         // longest wait, reached by the cover
) (
  input  logic                         clk_core,
  input  logic                         rst_n,

  // engine heads, free in every cycle
  input  logic [NUM_ENGINES-1:0]       wr_valid,
  input  logic [NUM_ENGINES-1:0][10:0] wr_addr,
  input  logic [NUM_ENGINES-1:0]       wr_seg_last,

  // replay control, trigger and playlist macro, free in every cycle
  input  logic                         trig,
  input  logic                         arm,
  input  logic                         stop,
  input  logic [27:0]                  pl_rdata,
  input  logic                         acc_req,
  input  logic                         acc_write,
  input  logic [5:0]                   acc_index,
  input  logic [27:0]                  acc_wdata
);

  // The data buses play no part in the wait, so they are held at zero to keep the model small.
  logic [NUM_ENGINES-1:0]       wr_ready;
  logic                         rd_req;
  logic [10:0]                  rd_addr;
  logic [63:0]                  rd_data;
  logic [7:0]                   bank_ce;
  logic [7:0]                   bank_we;
  logic [7:0][7:0]              bank_addr;
  logic [7:0][63:0]             bank_wdata;
  logic [7:0]                   word_written;
  logic [7:0]                   segment_written;
  logic                         xbar_busy;

  sde_bank_xbar #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_xbar (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         ('0),
    .wr_seg_last     (wr_seg_last),
    .wr_ready        (wr_ready),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      ('0),
    .word_written    (word_written),
    .segment_written (segment_written),
    .busy            (xbar_busy)
  );

  logic [15:0] bs_data;
  logic        bs_valid;
  logic        pl_ce;
  logic        pl_we;
  logic [5:0]  pl_addr;
  logic [27:0] pl_wdata;
  logic        acc_ack;
  logic [27:0] acc_rdata;
  logic        armed;
  logic        playing;
  logic        prefetching;
  logic        trig_hit;
  logic        trig_missed;
  logic        empty_list;

  sde_replay u_replay (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .trig        (trig),
    .arm         (arm),
    .stop        (stop),
    .bs_data     (bs_data),
    .bs_valid    (bs_valid),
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

  // START FROM RESET
  // In the channel the reset registers of the crossbar and of the replay reader load from one
  // source, so one free reset serves both here. It must be low in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // WAIT PER ENGINE
  // Counts the cycles in a row with the request register full, so with wr_ready low.
  logic [NUM_ENGINES-1:0] at_limit;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_wait
    logic [5:0] cycles = '0;

    always_ff @(posedge clk_core) begin
      if (wr_ready[e]) begin
        cycles <= '0;
      end else if (cycles != '1) begin
        cycles <= cycles + 1'b1;
      end
    end

    assign at_limit[e] = (cycles == 6'(WAIT_LIMIT));

    always_comb begin
      if (started) begin
        assert (cycles <= 6'(WAIT_LIMIT));
      end
    end
  end

  always_comb begin
    cover (at_limit != '0);
  end

endmodule
