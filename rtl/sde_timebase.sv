// 64-bit free-running timebase with segmented increment and high-half snapshot.
module sde_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snap,          // low half is read in this cycle
  output logic [63:0] count,
  output logic [31:0] snapshot_high
);

  logic [15:0] segment [4];
  logic        low_full;             // segment 0 is all ones now
  logic        mid_full [1:2];       // segment k is all ones now
  logic        carry [1:3];

  // SEGMENT CARRIES
  // The all-ones flags are computed a cycle ahead from registered values, so each
  // segment sees at most a three-input AND before its 16-bit increment.
  assign carry[1] = low_full;
  assign carry[2] = low_full && mid_full[1];
  assign carry[3] = low_full && mid_full[1] && mid_full[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        segment[k] <= '0;
      end
      low_full <= 1'b0;
      mid_full[1] <= 1'b0;
      mid_full[2] <= 1'b0;
    end else begin
      segment[0] <= segment[0] + 16'd1;
      for (int k = 1; k < 4; k++) begin
        segment[k] <= segment[k] + {15'd0, carry[k]};
      end
      low_full <= (segment[0] == 16'hfffe);
      for (int k = 1; k < 3; k++) begin
        mid_full[k] <= carry[k] ? (segment[k] == 16'hfffe) : (segment[k] == 16'hffff);
      end
    end
  end

  assign count = {segment[3], segment[2], segment[1], segment[0]};

  // SNAPSHOT
  // The low half is returned straight from the count in the snapshot cycle, so only
  // the high half needs holding for the 64-bit value to stay consistent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_high <= '0;
    end else if (snap) begin
      snapshot_high <= count[63:32];
    end
  end

endmodule
