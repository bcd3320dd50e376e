// Segment scheduler dealing sample beats to the engines' sub-slots and interpolating them by two.
module sde_scheduler #(
  parameter int NUM_ENGINES = 6
) (
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         smp_valid,      // beat accepted at the port one edge earlier
  input  logic                         smp_sos,
  input  logic [127:0]                 smp_data,
  output logic                         smp_ready,      // registered by the channel at its port

  output logic [NUM_ENGINES-1:0]       upd_valid,
  output logic [NUM_ENGINES-1:0]       upd_slot,
  output logic [NUM_ENGINES-1:0]       upd_first,
  output logic [NUM_ENGINES-1:0]       upd_last,
  output logic [NUM_ENGINES-1:0]       upd_seg_last,
  output logic [NUM_ENGINES-1:0][10:0] upd_addr,
  output logic [NUM_ENGINES-1:0][15:0] upd_m0,
  output logic [NUM_ENGINES-1:0][15:0] upd_m1,

  output logic                         framing_error,
  output logic                         dropped_beat,
  output logic                         busy
);

  localparam int NUM_SLOTS = 2 * NUM_ENGINES;
  localparam int SLOT_BITS = $clog2(NUM_SLOTS);

  typedef logic [SLOT_BITS-1:0] slot_index_t;

  function automatic slot_index_t following(input slot_index_t slot);
    return (slot == slot_index_t'(NUM_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // ROUND-ROBIN POINTER AND PHASE
  slot_index_t load_slot;
  logic        phase;                                  // sub-slot that issues in this cycle

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_slot <= '0;
      phase     <= 1'b0;
    end else begin
      if (smp_valid) begin
        load_slot <= following(load_slot);
      end
      phase <= !phase;
    end
  end

  // SLOTS
  logic [NUM_SLOTS-1:0]        slot_active;
  logic [NUM_SLOTS-1:0]        slot_issue;
  logic [NUM_SLOTS-1:0]        slot_first;
  logic [NUM_SLOTS-1:0]        slot_word_end;
  logic [NUM_SLOTS-1:0]        slot_seg_end;
  logic [NUM_SLOTS-1:0]        slot_free;
  logic [NUM_SLOTS-1:0]        slot_framing;
  logic [NUM_SLOTS-1:0]        slot_dropped;
  logic [NUM_SLOTS-1:0][10:0]  slot_addr;
  logic [NUM_SLOTS-1:0][15:0]  slot_held;
  logic [NUM_SLOTS-1:0][15:0]  slot_sample;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    localparam logic SUB_SLOT = 1'(s / NUM_ENGINES);

    logic         active;                              // segment has words left
    logic         pending;                             // beat register holds unissued samples
    logic         first;
    logic [2:0]   sample_index;
    logic [1:0]   beat_in_word;
    logic [10:0]  word_addr;
    logic [10:0]  words_left;
    logic [15:0]  held;
    logic [127:0] beat;
    logic         load;
    logic         still_active;
    logic         clk_beat;

    assign slot_issue[s] = pending && (phase == SUB_SLOT);
    assign slot_word_end[s] = (beat_in_word == 2'd3) && (sample_index == 3'd7);
    assign slot_seg_end[s] = slot_word_end[s] && (words_left == 11'd1);
    assign slot_sample[s] = beat[16 * sample_index +: 16];
    assign load = smp_valid && (load_slot == slot_index_t'(s));
    assign still_active = active && !(slot_issue[s] && slot_seg_end[s]);

    // A beat here must arrive when at most two samples, or one outside this sub-slot's phase, remain.
    assign slot_free[s] = !pending || (sample_index >= ((phase == SUB_SLOT) ? 3'd6 : 3'd7));

    assign slot_framing[s] = load && smp_sos && still_active;
    assign slot_dropped[s] = load && !smp_sos && !still_active;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        active  <= 1'b0;
        pending <= 1'b0;
      end else begin
        if (slot_issue[s]) begin
          sample_index <= sample_index + 3'd1;
          held         <= slot_sample[s];
          first        <= 1'b0;
          if (sample_index == 3'd7) begin
            pending      <= 1'b0;
            beat_in_word <= beat_in_word + 2'd1;
          end
          if (slot_word_end[s]) begin
            word_addr  <= word_addr + 11'd1;
            words_left <= words_left - 11'd1;
          end
          if (slot_seg_end[s]) begin
            active <= 1'b0;
          end
        end

        // descriptor restarts the slot from rest
        if (load && smp_sos) begin
          active       <= (smp_data[21:11] != 11'd0);
          pending      <= 1'b0;
          first        <= 1'b1;
          held         <= '0;
          beat_in_word <= 2'd0;
          word_addr    <= smp_data[10:0];
          words_left   <= smp_data[21:11];
        end else if (load && still_active) begin
          pending      <= 1'b1;
          sample_index <= 3'd0;
        end
      end
    end

    // The beat register is clocked only when a sample beat loads, which saves its hold multiplexers.
    sde_clock_gate u_beat_gate (
      .clk       (clk_core),
      .enable    (load && !smp_sos),
      .test_mode (test_mode),
      .gated_clk (clk_beat)
    );

    always_ff @(posedge clk_beat) begin
      beat <= smp_data;
    end

    assign slot_active[s] = active;
    assign slot_first[s] = first;
    assign slot_addr[s] = word_addr;
    assign slot_held[s] = held;
  end

  // STREAM READY
  // The channel registers this ready at its port, so a beat accepted on that ready reaches its slot
  // three edges after it is computed. The slot must have issued its last sample by then, and the slot
  // after it must too if the beat now under the port's ready may still be accepted.
  logic        ready_q;                                // copy of the port's ready register
  slot_index_t next_load;

  assign next_load = smp_valid ? following(load_slot) : load_slot;
  assign smp_ready = rst_n && slot_free[next_load] && (!ready_q || slot_free[following(next_load)]);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= smp_ready;
    end
  end

  // UPDATE ISSUE PER ENGINE
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_issue
    logic        issue;
    logic [15:0] sample;
    logic [15:0] held;
    logic [15:0] midpoint;

    assign issue = phase ? slot_issue[e + NUM_ENGINES] : slot_issue[e];
    assign sample = phase ? slot_sample[e + NUM_ENGINES] : slot_sample[e];
    assign held = phase ? slot_held[e + NUM_ENGINES] : slot_held[e];
    assign midpoint = 16'(({held[15], held} + {sample[15], sample}) >> 1);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        upd_valid[e] <= 1'b0;
      end else begin
        upd_valid[e] <= issue;
      end
    end

    always_ff @(posedge clk_core) begin
      upd_slot[e]     <= phase;
      upd_first[e]    <= phase ? slot_first[e + NUM_ENGINES] : slot_first[e];
      upd_last[e]     <= phase ? slot_word_end[e + NUM_ENGINES] : slot_word_end[e];
      upd_seg_last[e] <= phase ? slot_seg_end[e + NUM_ENGINES] : slot_seg_end[e];
      upd_addr[e]     <= phase ? slot_addr[e + NUM_ENGINES] : slot_addr[e];
      upd_m0[e]       <= midpoint;
      upd_m1[e]       <= sample;
    end
  end

  // EVENTS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      dropped_beat  <= 1'b0;
    end else begin
      framing_error <= (slot_framing != '0);
      dropped_beat  <= (slot_dropped != '0);
    end
  end

  assign busy = smp_valid || (slot_active != '0);

endmodule
