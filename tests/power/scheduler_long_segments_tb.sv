// Scheduler testbench with segments of up to the longest length a descriptor can give.
`timescale 1ns/1ps

module scheduler_long_segments_tb;

  localparam int NUM_ENGINES = 6;
  localparam int NUM_SLOTS = 2 * NUM_ENGINES;
  localparam int WORDS = 2048;
  localparam int NUM_LENGTHS = 10;
  localparam int TIMEOUT_CYCLES = 600000;

  // SEGMENT PLAN
  // Every slot runs every length, rotated by slot so long and short segments overlap. Lengths
  // above 64 words reach bit 6 of the word count, which the locked workload (32 words) never does.
  localparam int LENGTHS [NUM_LENGTHS] = '{65, 1, 100, 64, 200, 127, 1000, 128, 2047, 129};

  function automatic int seg_length(input int slot, input int index);
    return LENGTHS[(index + slot) % NUM_LENGTHS];
  endfunction

  function automatic int seg_start(input int slot, input int index);
    return (slot * 173 + index * 641 + 1900) % WORDS;
  endfunction

  function automatic logic [15:0] sample_value(input int slot, input int index, input int sample);
    return 16'(sample * 40503 + slot * 4099 + index * 911);
  endfunction

  // CLOCK AND RESET
  real  period_ns;
  logic clk_core;
  logic rst_n;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0) clk_core = !clk_core;
    end
  end

  // SCHEDULER
  logic                         smp_valid;
  logic                         smp_sos;
  logic [127:0]                 smp_data;
  logic                         smp_ready;
  logic [NUM_ENGINES-1:0]       upd_valid;
  logic [NUM_ENGINES-1:0]       upd_slot;
  logic [NUM_ENGINES-1:0]       upd_first;
  logic [NUM_ENGINES-1:0]       upd_last;
  logic [NUM_ENGINES-1:0]       upd_seg_last;
  logic [NUM_ENGINES-1:0][10:0] upd_addr;
  logic [NUM_ENGINES-1:0][15:0] upd_m0;
  logic [NUM_ENGINES-1:0][15:0] upd_m1;
  logic                         framing_error;
  logic                         dropped_beat;
  logic                         busy;

  sde_scheduler #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .smp_valid     (smp_valid),
    .smp_sos       (smp_sos),
    .smp_data      (smp_data),
    .smp_ready     (smp_ready),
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
    .busy          (busy)
  );

  // SOURCE
  // Each slot sends its segments in turn, one stray sample beat after its first segment, and
  // length-0 descriptors once its plan is done. Beats go to the slots round robin from slot 0.
  int src_index [NUM_SLOTS];
  int src_beat [NUM_SLOTS];                            // 0 for the descriptor
  bit src_stray [NUM_SLOTS];
  int deal_slot;

  function automatic bit source_done();
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (src_index[s] < NUM_LENGTHS || src_stray[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void next_beat(input int s, output logic sos, output logic [127:0] data);
    int length;
    data = '0;
    if (src_stray[s]) begin
      sos = 1'b0;
      data = {8{16'h5a5a}};
      src_stray[s] = 1'b0;
    end else if (src_index[s] >= NUM_LENGTHS) begin
      sos = 1'b1;
    end else begin
      length = seg_length(s, src_index[s]);
      if (src_beat[s] == 0) begin
        sos = 1'b1;
        data[10:0] = 11'(seg_start(s, src_index[s]));
        data[21:11] = 11'(length);
      end else begin
        sos = 1'b0;
        for (int j = 0; j < 8; j++) begin
          data[16 * j +: 16] = sample_value(s, src_index[s], 8 * (src_beat[s] - 1) + j);
        end
      end
      src_beat[s]++;
      if (src_beat[s] > 4 * length) begin
        src_beat[s] = 0;
        src_index[s]++;
        src_stray[s] = (src_index[s] == 1);
      end
    end
  endfunction

  // PORT REGISTERS
  // The channel registers the stream at its port, both the transfer and the scheduler's ready.
  logic         offer_valid;
  logic         offer_sos;
  logic [127:0] offer_data;
  logic         port_ready;
  longint       cycles;

  always @(posedge clk_core) begin
    logic         sos;
    logic [127:0] data;
    smp_valid <= offer_valid && port_ready;
    smp_sos   <= offer_sos;
    smp_data  <= offer_data;
    port_ready <= rst_n && smp_ready;
    cycles <= cycles + 1;
    if (offer_valid && port_ready) begin
      deal_slot = (deal_slot + 1) % NUM_SLOTS;
      if (source_done()) begin
        offer_valid <= 1'b0;
      end else begin
        next_beat(deal_slot, sos, data);
        offer_sos  <= sos;
        offer_data <= data;
      end
    end
  end

  // EXPECTED UPDATES
  // One update per raw sample of a segment, in order. The address is the start plus the word
  // count modulo 2,048, and the segment's last update is sample 32 L - 1.
  int          exp_index [NUM_SLOTS];
  int          exp_sample [NUM_SLOTS];
  logic [15:0] exp_held [NUM_SLOTS];
  int          errors;
  int          slot_errors [NUM_SLOTS];
  int          seg_ends;
  int          drops;
  int          framings;

  task automatic check_update(input int e);
    int          s;
    int          length;
    int          k;
    logic [15:0] sample;
    logic [15:0] midpoint;
    logic [10:0] address;
    s = upd_slot[e] ? e + NUM_ENGINES : e;
    if (exp_index[s] >= NUM_LENGTHS) begin
      errors++;
      slot_errors[s]++;
      if (errors <= 20) $display("ERROR slot %0d: update after its last segment", s);
      return;
    end

    length = seg_length(s, exp_index[s]);
    k = exp_sample[s];
    sample = sample_value(s, exp_index[s], k);
    midpoint = 16'(({exp_held[s][15], exp_held[s]} + {sample[15], sample}) >> 1);
    address = 11'((seg_start(s, exp_index[s]) + k / 32) % WORDS);
    if (upd_addr[e] !== address || upd_first[e] !== (k == 0) || upd_last[e] !== (k % 32 == 31)
        || upd_seg_last[e] !== (k == 32 * length - 1) || upd_m1[e] !== sample || upd_m0[e] !== midpoint) begin
      errors++;
      slot_errors[s]++;
      if (errors <= 20) begin
        $display("ERROR slot %0d segment %0d (%0d words) word %0d sample %0d: addr %0d first %b last %b seg_last %b m0 %h m1 %h, expected addr %0d first %b last %b seg_last %b m0 %h m1 %h",
                 s, exp_index[s], length, k / 32, k % 32, upd_addr[e], upd_first[e], upd_last[e], upd_seg_last[e],
                 upd_m0[e], upd_m1[e], address, k == 0, k % 32 == 31, k == 32 * length - 1, midpoint, sample);
      end
    end
    seg_ends += upd_seg_last[e];

    exp_held[s] = sample;
    exp_sample[s]++;
    if (exp_sample[s] == 32 * length) begin
      exp_sample[s] = 0;
      exp_held[s] = '0;
      exp_index[s]++;
    end
  endtask

  function automatic bit expect_done();
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (exp_index[s] < NUM_LENGTHS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge clk_core) begin
    if (rst_n) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (upd_valid[e] === 1'b1) begin
          check_update(e);
        end
      end
      drops += (dropped_beat === 1'b1);
      framings += (framing_error === 1'b1);
    end
  end

  // SEQUENCE
  initial begin
    logic         sos;
    logic [127:0] data;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      src_index[s] = 0;
      src_beat[s] = 0;
      src_stray[s] = 1'b0;
      exp_index[s] = 0;
      exp_sample[s] = 0;
      exp_held[s] = '0;
      slot_errors[s] = 0;
    end
    errors = 0;
    seg_ends = 0;
    drops = 0;
    framings = 0;
    cycles = 0;
    deal_slot = 0;
    rst_n = 1'b0;
    port_ready = 1'b0;
    smp_valid = 1'b0;
    smp_sos = 1'b0;
    smp_data = '0;
    next_beat(0, sos, data);
    offer_valid = 1'b1;
    offer_sos = sos;
    offer_data = data;
    repeat (8) @(posedge clk_core);
    rst_n <= 1'b1;

    // run to the last update
    while (!expect_done() && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_core);
    end
    repeat (64) @(posedge clk_core);

    // One stray beat per slot is dropped, and every descriptor follows a finished segment.
    if (!expect_done()) begin
      errors++;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (exp_index[s] < NUM_LENGTHS) begin
          slot_errors[s]++;
          $display("ERROR slot %0d: stopped in segment %0d at sample %0d", s, exp_index[s], exp_sample[s]);
        end
      end
    end
    if (seg_ends != NUM_SLOTS * NUM_LENGTHS) begin
      errors++;
      $display("ERROR %0d segment ends, expected %0d", seg_ends, NUM_SLOTS * NUM_LENGTHS);
    end
    if (drops != NUM_SLOTS || framings != 0) begin
      errors++;
      $display("ERROR %0d dropped beats and %0d framing errors, expected %0d and 0", drops, framings, NUM_SLOTS);
    end
    if (busy !== 1'b0) begin
      errors++;
      $display("ERROR scheduler still busy at the end");
    end

    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (slot_errors[s] != 0) begin
        $display("SLOT %0d: %0d errors", s, slot_errors[s]);
      end
    end
    $display("LONG SEGMENTS: %0d segments, %0d segment ends, %0d dropped, %0d framing, %0d cycles, %0d errors",
             NUM_SLOTS * NUM_LENGTHS, seg_ends, drops, framings, cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
