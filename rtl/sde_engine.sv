// Sigma-delta encoder engine deciding two bits per update for two interleaved sub-slots.
module sde_engine (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        upd_valid,
  input  logic        upd_slot,
  input  logic        upd_first,
  input  logic        upd_last,
  input  logic        upd_seg_last,
  input  logic [10:0] upd_addr,
  // The loop scaling drops bit 0 of both samples.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] upd_m0,
  input  logic [15:0] upd_m1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        wr_valid,
  output logic [10:0] wr_addr,
  output logic [63:0] wr_data,
  output logic        wr_seg_last,
  input  logic        wr_ready,

  output logic        overload,
  output logic        busy
);

  // LOOP CONSTANTS
  localparam logic signed [21:0] K1 = 22'sd32768;
  localparam logic signed [23:0] K2 = 24'sd262144;
  localparam logic signed [24:0] K3 = 25'sd1310720;
  localparam logic signed [25:0] K4 = 26'sd3670016;
  localparam logic signed [23:0] FULL_SCALE = 24'sd4194304;

  typedef struct packed {
    logic signed [24:0] x4;
    logic signed [23:0] x3;
    logic signed [22:0] x2;
    logic signed [20:0] x1;
  } loop_state_t;

  typedef struct packed {
    logic        clipped;
    loop_state_t state;
  } step_result_t;

  typedef struct packed {
    logic        seg_last;
    logic [10:0] addr;
    logic [63:0] data;
  } queue_entry_t;

  // One filter step, v set feeds back +1 (output bit 1)
  function automatic step_result_t filter_step(
    input loop_state_t        x,
    input logic signed [14:0] u,
    input logic               v
  );
    logic signed [21:0] sum1;
    logic signed [23:0] sum2;
    logic signed [24:0] sum3;
    logic signed [25:0] sum4;
    step_result_t       result;

    sum1 = 22'(x.x1) + 22'(u) + (v ? -K1 : K1);
    sum2 = 24'(x.x2) + 24'(x.x1) + (v ? -K2 : K2);
    sum3 = 25'(x.x3) + 25'(x.x2) + (v ? -K3 : K3);
    sum4 = 26'(x.x4) + 26'(x.x3) + (v ? -K4 : K4);

    // saturate where the two top bits differ
    result.state.x1 = (sum1[21] != sum1[20]) ? {sum1[21], {20{~sum1[21]}}} : sum1[20:0];
    result.state.x2 = (sum2[23] != sum2[22]) ? {sum2[23], {22{~sum2[23]}}} : sum2[22:0];
    result.state.x3 = (sum3[24] != sum3[23]) ? {sum3[24], {23{~sum3[24]}}} : sum3[23:0];
    result.state.x4 = (sum4[25] != sum4[24]) ? {sum4[25], {24{~sum4[25]}}} : sum4[24:0];
    result.clipped = (sum1[21] ^ sum1[20]) | (sum2[23] ^ sum2[22]) | (sum3[24] ^ sum3[23]) | (sum4[25] ^ sum4[24]);
    return result;
  endfunction

  // CLOCK GATING
  logic clk_engine;
  logic engine_enable;

  // The enable also holds during reset so that the synchronous reset reaches every flop.
  assign engine_enable = !rst_n || busy || overload;

  sde_clock_gate u_engine_gate (
    .clk       (clk_core),
    .enable    (engine_enable),
    .test_mode (test_mode),
    .gated_clk (clk_engine)
  );

  // STAGE 1: STATE READ
  loop_state_t        state_bank [2];
  loop_state_t        read_state;
  logic signed [14:0] u0;

  assign read_state = upd_first ? '0 : state_bank[upd_slot];
  assign u0 = upd_m0[15:1];

  // STAGE 1: FIRST STEP FOR BOTH CANDIDATES
  step_result_t       first_step [2];
  logic [1:0]         second_bit;
  logic signed [23:0] y0_clamped;

  assign first_step[0] = filter_step(read_state, u0, 1'b0);
  assign first_step[1] = filter_step(read_state, u0, 1'b1);

  // Given the first bit, the second bit with the lower cost follows the sign of the first step's x4.
  assign second_bit[0] = !first_step[0].state.x4[24] && (first_step[0].state.x4[23:0] != '0);
  assign second_bit[1] = !first_step[1].state.x4[24] && (first_step[1].state.x4[23:0] != '0);

  // The first-bit cost difference |y0 - F| - |y0 + F| equals -2 clamp(y0, -F, F).
  always_comb begin
    if (!read_state.x4[24] && read_state.x4[23:22] != 2'b00) begin
      y0_clamped = FULL_SCALE;
    end else if (read_state.x4[24] && read_state.x4[23:22] != 2'b11) begin
      y0_clamped = -FULL_SCALE;
    end else begin
      y0_clamped = read_state.x4[23:0];
    end
  end

  // PIPELINE REGISTER
  logic               calc_valid;
  logic               calc_slot;
  logic               calc_last;
  logic               calc_seg_last;
  logic [10:0]        calc_addr;
  logic signed [14:0] calc_u1;
  step_result_t       calc_first_step [2];
  logic [1:0]         calc_second_bit;
  logic signed [23:0] calc_y0_clamped;

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      calc_valid <= 1'b0;
    end else begin
      calc_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk_engine) begin
    calc_slot       <= upd_slot;
    calc_last       <= upd_last;
    calc_seg_last   <= upd_seg_last;
    calc_addr       <= upd_addr;
    calc_u1         <= upd_m1[15:1];
    calc_first_step <= first_step;
    calc_second_bit <= second_bit;
    calc_y0_clamped <= y0_clamped;
  end

  // STAGE 2: COST COMPARE
  logic signed [24:0] residue [2];
  logic        [23:0] magnitude [2];
  logic signed [26:0] cost_diff;
  logic               pick;

  // residue = x4 - F for x4 >= 0, x4 + F otherwise, touching only bits 24:22
  for (genvar b = 0; b < 2; b++) begin : g_residue
    logic signed [24:0] z;
    assign z = calc_first_step[b].state.x4;
    assign residue[b] = {z[24:22] + (z[24] ? 3'b001 : 3'b111), z[21:0]};
    assign magnitude[b] = residue[b][24] ? 24'(-residue[b]) : residue[b][23:0];
  end

  // cost(first bit 1) - cost(first bit 0), lower index wins a tie
  assign cost_diff = 27'(magnitude[1]) - 27'(magnitude[0]) - (27'(calc_y0_clamped) <<< 1);
  assign pick = (cost_diff < 0);

  // STAGE 2: SECOND STEP FOR BOTH CANDIDATES
  step_result_t second_step [2];
  loop_state_t  next_state;
  logic [1:0]   decision;
  logic         clipped;

  assign second_step[0] = filter_step(calc_first_step[0].state, calc_u1, calc_second_bit[0]);
  assign second_step[1] = filter_step(calc_first_step[1].state, calc_u1, calc_second_bit[1]);

  assign next_state = second_step[pick].state;
  assign decision = {calc_second_bit[pick], pick};
  assign clipped = calc_first_step[pick].clipped || second_step[pick].clipped;

  // STATE AND WORD PACKING PER SUB-SLOT
  // Each sub-slot's state and word sit behind their own gate, opened only in the cycle that writes them.
  logic [63:0] word_bank [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        clk_slot;
    loop_state_t state;
    logic [63:0] word;

    sde_clock_gate u_slot_gate (
      .clk       (clk_core),
      .enable    (calc_valid && calc_slot == s),
      .test_mode (test_mode),
      .gated_clk (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      state <= next_state;
      word  <= {decision, word[63:2]};
    end

    assign state_bank[s] = state;
    assign word_bank[s] = word;
  end

  // OVERLOAD PULSE
  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      overload <= 1'b0;
    end else begin
      overload <= calc_valid && clipped;
    end
  end

  // COMPLETED WORD
  logic        done_valid;
  logic        done_slot;
  logic        done_seg_last;
  logic [10:0] done_addr;

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= calc_valid && calc_last;
    end
  end

  always_ff @(posedge clk_engine) begin
    done_slot     <= calc_slot;
    done_seg_last <= calc_seg_last;
    done_addr     <= calc_addr;
  end

  // WRITE BUFFER
  queue_entry_t incoming;
  queue_entry_t head;
  queue_entry_t tail;
  logic [1:0]   queue_valid;
  logic         pop;

  assign incoming = '{seg_last: done_seg_last, addr: done_addr, data: word_bank[done_slot]};
  assign pop = queue_valid[0] && wr_ready;

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else if (done_valid && !pop) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end else if (pop && !done_valid) begin
      queue_valid <= {1'b0, queue_valid[1]};
    end
  end

  always_ff @(posedge clk_engine) begin
    if (pop && queue_valid[1]) begin
      head <= tail;
    end else if (pop || !queue_valid[0]) begin
      head <= incoming;
    end
    if (done_valid) begin
      tail <= incoming;
    end
  end

  assign wr_valid = queue_valid[0];
  assign wr_addr = head.addr;
  assign wr_data = head.data;
  assign wr_seg_last = head.seg_last;

  assign busy = upd_valid || calc_valid || done_valid || queue_valid[0];

endmodule
