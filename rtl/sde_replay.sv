// Playlist replay reader with its four-word prefetch queue and the 16-bit gearbox.
module sde_replay (
  input  logic        clk_core,
  input  logic        rst_n,

  // CONTROL
  input  logic        trig,
  input  logic        arm,
  input  logic        stop,

  // BITSTREAM
  output logic [15:0] bs_data,
  output logic        bs_valid,

  // BANK READS
  output logic        rd_req,
  output logic [10:0] rd_addr,
  input  logic [63:0] rd_data,

  // PLAYLIST MACRO
  output logic        pl_ce,
  output logic        pl_we,
  output logic [5:0]  pl_addr,
  output logic [27:0] pl_wdata,
  input  logic [27:0] pl_rdata,

  // PLAYLIST REGISTER ACCESS
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [5:0]  acc_index,
  input  logic [27:0] acc_wdata,
  output logic        acc_ack,
  output logic [27:0] acc_rdata,

  // STATUS AND EVENTS
  output logic        armed,
  output logic        playing,
  output logic        prefetching,
  output logic        trig_hit,
  output logic        trig_missed,
  output logic        empty_list
);

  // Bank read data arrives three cycles after rd_req.
  localparam int READ_LATENCY = 3;

  typedef enum logic [1:0] {
    IDLE,
    PREFETCH,
    ARMED,
    PLAYING
  } replay_state_t;

  replay_state_t state_q;
  logic          clear;
  logic          active;

  assign clear  = (state_q == IDLE) | stop;
  assign active = (state_q != IDLE);

  // ENTRY FETCH
  logic [6:0]  fetch_index_q;                           // 64 once entry 63 has been fetched
  logic        entry_read_q1;                           // reader request in the macro input register
  logic        entry_read_q2;                           // reader data on the macro output
  logic        nxt_valid_q;
  logic        nxt_end_q;
  logic [10:0] nxt_start_q;
  logic [10:0] nxt_length_q;
  logic [5:0]  nxt_repeat_q;
  logic        nxt_take;
  logic        fetch_go;

  assign fetch_go = active & ~stop & ~fetch_index_q[6] & ~entry_read_q1 & ~entry_read_q2
                  & (~nxt_valid_q | nxt_take);

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      fetch_index_q <= '0;
      entry_read_q1 <= 1'b0;
      entry_read_q2 <= 1'b0;
      nxt_valid_q   <= 1'b0;
      nxt_end_q     <= 1'b0;
    end else begin
      entry_read_q1 <= fetch_go;
      entry_read_q2 <= entry_read_q1;
      if (fetch_go) begin
        fetch_index_q <= fetch_index_q + 1'b1;
      end

      if (entry_read_q2) begin
        nxt_valid_q <= 1'b1;
        nxt_end_q   <= (pl_rdata[21:11] == '0);
      end else if (fetch_index_q[6] && !nxt_valid_q && !entry_read_q1) begin
        nxt_valid_q <= 1'b1;
        nxt_end_q   <= 1'b1;
      end else if (nxt_take) begin
        nxt_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (entry_read_q2) begin
      nxt_start_q  <= pl_rdata[10:0];
      nxt_length_q <= pl_rdata[21:11];
      nxt_repeat_q <= pl_rdata[27:22];
    end
  end

  // WORD ADDRESS GENERATOR
  logic        cur_valid_q;
  logic        gen_done_q;
  logic [10:0] cur_addr_q;
  logic [10:0] cur_start_q;
  logic [10:0] cur_length_q;
  logic [10:0] cur_left_q;                              // words left in this pass
  logic [5:0]  cur_repeat_q;                            // passes left after this one
  logic [2:0]  credit_q;                                // free queue places not yet requested
  logic        pass_end;
  logic        entry_end;
  logic        issue;
  logic        cur_load;
  logic        pop;

  assign pass_end  = (cur_left_q == 11'd1);
  assign entry_end = pass_end & (cur_repeat_q == '0);

  // The last word of an entry waits for the next entry, which tells whether the list ends there.
  assign issue    = active & cur_valid_q & (credit_q != '0) & (~entry_end | nxt_valid_q);
  assign cur_load = active & nxt_valid_q & ~nxt_end_q & (~cur_valid_q | (issue & entry_end));
  assign nxt_take = cur_load;

  assign empty_list = (state_q == PREFETCH) & ~stop & ~cur_valid_q & ~gen_done_q & nxt_valid_q & nxt_end_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      cur_valid_q <= 1'b0;
      gen_done_q  <= 1'b0;
      credit_q    <= 3'd4;
    end else begin
      credit_q <= credit_q + {2'b00, pop} - {2'b00, issue};
      if (cur_load) begin
        cur_valid_q <= 1'b1;
      end else if (issue && entry_end) begin
        cur_valid_q <= 1'b0;
        gen_done_q  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (cur_load) begin
      cur_addr_q   <= nxt_start_q;
      cur_start_q  <= nxt_start_q;
      cur_length_q <= nxt_length_q;
      cur_left_q   <= nxt_length_q;
      cur_repeat_q <= nxt_repeat_q;
    end else if (issue && pass_end) begin
      cur_addr_q   <= cur_start_q;
      cur_left_q   <= cur_length_q;
      cur_repeat_q <= cur_repeat_q - 1'b1;
    end else if (issue) begin
      cur_addr_q <= cur_addr_q + 1'b1;
      cur_left_q <= cur_left_q - 1'b1;
    end
  end

  // BANK READ REQUEST
  logic                    rd_last_q;
  logic [READ_LATENCY-1:0] return_valid_q;
  logic [READ_LATENCY-1:0] return_last_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      rd_req         <= 1'b0;
      return_valid_q <= '0;
    end else begin
      rd_req         <= issue;
      return_valid_q <= {return_valid_q[READ_LATENCY-2:0], rd_req};
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      rd_addr   <= cur_addr_q;
      rd_last_q <= entry_end & nxt_end_q;
    end
    return_last_q <= {return_last_q[READ_LATENCY-2:0], rd_last_q};
  end

  // PREFETCH QUEUE
  logic [3:0][63:0] queue_data_q;
  logic [3:0]       queue_last_q;
  logic [1:0]       queue_wr_ptr_q;
  logic [1:0]       queue_rd_ptr_q;
  logic [2:0]       queue_count_q;
  logic             queue_has_last_q;
  logic             push;

  assign push = return_valid_q[READ_LATENCY-1];

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      queue_wr_ptr_q   <= '0;
      queue_rd_ptr_q   <= '0;
      queue_count_q    <= '0;
      queue_has_last_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + {2'b00, push} - {2'b00, pop};
      if (push) begin
        queue_wr_ptr_q <= queue_wr_ptr_q + 1'b1;
        if (return_last_q[READ_LATENCY-1]) begin
          queue_has_last_q <= 1'b1;
        end
      end
      if (pop) begin
        queue_rd_ptr_q <= queue_rd_ptr_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      queue_data_q[queue_wr_ptr_q] <= rd_data;
      queue_last_q[queue_wr_ptr_q] <= return_last_q[READ_LATENCY-1];
    end
  end

  // GEARBOX
  logic [1:0]  phase_q;
  logic [63:0] head_data;
  logic [15:0] chunk;
  logic        start;
  logic        emit;
  logic        list_end;

  assign head_data = queue_data_q[queue_rd_ptr_q];
  assign chunk     = head_data[phase_q*16 +: 16];
  assign start     = trig & (state_q == ARMED) & ~stop;
  assign emit      = start | ((state_q == PLAYING) & (queue_count_q != '0) & ~stop);
  assign pop       = emit & (phase_q == 2'd3);
  assign list_end  = pop & queue_last_q[queue_rd_ptr_q];

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      phase_q <= '0;
    end else if (emit) begin
      phase_q <= phase_q + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bs_valid <= 1'b0;
      bs_data  <= '0;
    end else begin
      bs_valid <= emit;
      bs_data  <= emit ? chunk : '0;
    end
  end

  // REPLAY STATE
  always_ff @(posedge clk_core) begin
    if (!rst_n || stop) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (arm) begin
            state_q <= PREFETCH;
          end
        end
        PREFETCH: begin
          if (empty_list) begin
            state_q <= IDLE;
          end else if (queue_count_q[2] || queue_has_last_q) begin
            state_q <= ARMED;
          end
        end
        ARMED: begin
          if (start) begin
            state_q <= PLAYING;
          end
        end
        PLAYING: begin
          if (list_end) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign armed       = (state_q == ARMED);
  assign playing     = (state_q == PLAYING);
  assign prefetching = (state_q == PREFETCH);
  assign trig_hit    = start;
  assign trig_missed = trig & ~start;

  // PLAYLIST MACRO PORT
  // The reader has priority, so a register access waits for a cycle without an entry fetch.
  logic acc_wait_q;
  logic acc_stage_q1;
  logic acc_stage_q2;
  logic acc_go;

  assign acc_go = acc_wait_q & ~fetch_go;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      acc_wait_q  <= 1'b0;
      acc_stage_q1 <= 1'b0;
      acc_stage_q2 <= 1'b0;
      acc_ack     <= 1'b0;
      pl_ce       <= 1'b0;
      pl_we       <= 1'b0;
    end else begin
      if (acc_req) begin
        acc_wait_q <= 1'b1;
      end else if (acc_go) begin
        acc_wait_q <= 1'b0;
      end
      acc_stage_q1 <= acc_go;
      acc_stage_q2 <= acc_stage_q1;
      acc_ack     <= acc_stage_q2;
      pl_ce       <= fetch_go | acc_go;
      pl_we       <= acc_go & acc_write;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_go) begin
      pl_addr <= fetch_index_q[5:0];
    end else if (acc_go) begin
      pl_addr  <= acc_index;
      pl_wdata <= acc_wdata;
    end
    if (acc_stage_q2) begin
      acc_rdata <= pl_rdata;
    end
  end

endmodule
