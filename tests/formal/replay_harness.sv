module replay_harness (
  input  logic        clk_core,
  input  logic        rst_n,

  // replay control, trigger, bank data and playlist macro, free in every cycle
  input  logic        trig,
  input  logic        arm,
  input  logic        stop,
  input  logic [63:0] rd_data,
  input  logic [27:0] pl_rdata,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [5:0]  acc_index,
  input  logic [27:0] acc_wdata
);

  logic [15:0] bs_data;
  logic        bs_valid;
  logic        rd_req;
  logic [10:0] rd_addr;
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

  sde_replay u_replay (.*);

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule
