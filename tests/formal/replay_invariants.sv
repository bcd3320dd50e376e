// The reader's invariants are proved on the reader alone, where every input is free. The crossbar
// proof reads this file with ASSUME_REPLAY_INVARIANTS and takes them as assumptions.
`ifdef ASSUME_REPLAY_INVARIANTS
`define REPLAY_HOLDS(expr) assume (expr)
`else
`define REPLAY_HOLDS(expr) assert (expr)
`endif

module replay_invariants (
  input logic        clk_core,
  input logic [1:0]  state_q,
  input logic [2:0]  credit_q,
  input logic        rd_req,
  input logic        rd_last_q,
  input logic [2:0]  return_valid_q,
  input logic [2:0]  return_last_q,
  input logic [2:0]  queue_count_q,
  input logic [1:0]  queue_wr_ptr_q,
  input logic [1:0]  queue_rd_ptr_q,
  input logic [3:0]  queue_last_q,
  input logic        queue_has_last_q,
  input logic [1:0]  phase_q,
  input logic        gen_done_q,
  input logic        cur_valid_q,
  input logic        nxt_valid_q,
  input logic        nxt_end_q
);

  localparam logic [1:0] ARMED = 2'd2;
  localparam logic [1:0] PLAYING = 2'd3;

  // Checked from the second cycle, after the reset that the harness applies in the first.
  logic checked = 1'b0;

  always_ff @(posedge clk_core) begin
    checked <= 1'b1;
  end

  always_comb begin
    if (checked) begin
      // credits
      `REPLAY_HOLDS(int'(credit_q) + int'(rd_req) + $countones(return_valid_q) + int'(queue_count_q) == 4);
      if (state_q == PLAYING && !gen_done_q) begin
        `REPLAY_HOLDS(credit_q <= 3'd1);
      end
      if (state_q == ARMED && !gen_done_q) begin
        `REPLAY_HOLDS(credit_q == 3'd0);
      end

      // gearbox phase
      if (queue_count_q == '0 || state_q != PLAYING) begin
        `REPLAY_HOLDS(phase_q == '0);
      end
      if (state_q == ARMED) begin
        `REPLAY_HOLDS(queue_count_q != '0);
      end

      // last word of the list
      if (gen_done_q) begin
        `REPLAY_HOLDS(!cur_valid_q && nxt_valid_q && nxt_end_q);
      end
      if (rd_req && rd_last_q) begin
        `REPLAY_HOLDS(gen_done_q);
      end
      for (int i = 0; i < 3; i++) begin
        if (return_valid_q[i] && return_last_q[i]) begin
          `REPLAY_HOLDS(gen_done_q);
        end
      end
      if (queue_has_last_q) begin
        `REPLAY_HOLDS(gen_done_q);
      end
      `REPLAY_HOLDS(queue_wr_ptr_q == queue_rd_ptr_q + queue_count_q[1:0]);
      for (int i = 0; i < 4; i++) begin
        if (2'(i - int'(queue_rd_ptr_q)) < queue_count_q && queue_last_q[i]) begin
          `REPLAY_HOLDS(queue_has_last_q);
        end
      end
    end
  end

endmodule

bind sde_replay replay_invariants u_invariants (.state_q (state_q), .*);
