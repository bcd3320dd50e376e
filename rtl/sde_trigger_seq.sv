// Timed trigger queue and trigger issue register for the eight channels.
module sde_trigger_seq #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] time_now,
  input  logic        push,
  input  logic [63:0] push_time,
  input  logic [7:0]  push_mask,
  input  logic        flush,
  input  logic        trig_in,       // top-level pin
  input  logic [7:0]  trig_mask,
  output logic [7:0]  issue,
  output logic [3:0]  depth,
  output logic        late,          // head removed without firing
  output logic        overflow       // push into a full queue
);

  logic [63:0] entry_time [DEPTH];
  logic [7:0]  entry_mask [DEPTH];
  logic        trig_port;
  logic [3:0]  compare_eq;
  logic [3:0]  compare_passed;
  logic        compare_valid;
  logic        head_equal;
  logic        head_passed;
  logic        fire;
  logic        pop;
  logic        push_accept;
  logic [3:0]  write_index;

  // TRIGGER PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_port <= 1'b0;
    end else begin
      trig_port <= trig_in;
    end
  end

  // HEAD COMPARE, STAGE 1
  // The 64-bit compare is split into 16-bit segments registered here and combined
  // in the next cycle, so a fire decision uses the timebase value of the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_eq <= '0;
      compare_passed <= '0;
    end else begin
      compare_valid <= (depth != 4'd0) && !pop && !flush;
      for (int k = 0; k < 4; k++) begin
        compare_eq[k] <= (time_now[16*k +: 16] == entry_time[0][16*k +: 16]);
        compare_passed[k] <= (time_now[16*k +: 16] > entry_time[0][16*k +: 16]);
      end
    end
  end

  // HEAD DECISION, STAGE 2
  assign head_equal = &compare_eq;
  assign head_passed = compare_passed[3]
                    || (compare_eq[3] && compare_passed[2])
                    || (compare_eq[3] && compare_eq[2] && compare_passed[1])
                    || (compare_eq[3] && compare_eq[2] && compare_eq[1] && compare_passed[0]);
  assign fire = compare_valid && head_equal;
  assign pop = compare_valid && (head_equal || head_passed);

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= '0;
      late <= 1'b0;
    end else begin
      issue <= (fire ? entry_mask[0] : 8'd0) | (trig_port ? trig_mask : 8'd0);
      late <= compare_valid && head_passed;
    end
  end

  // QUEUE
  assign push_accept = push && (depth != 4'(DEPTH));
  assign write_index = pop ? depth - 4'd1 : depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= push && !push_accept;
      if (flush) begin
        depth <= '0;
      end else begin
        depth <= depth + {3'd0, push_accept} - {3'd0, pop};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_accept && (write_index == 4'(i))) begin
        entry_time[i] <= push_time;
        entry_mask[i] <= push_mask;
      end else if (pop && (i < DEPTH - 1)) begin
        entry_time[i] <= entry_time[(i + 1) % DEPTH];
        entry_mask[i] <= entry_mask[(i + 1) % DEPTH];
      end
    end
  end

endmodule
