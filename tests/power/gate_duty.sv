// Enable duty of every clock gate in the workload, bound into each gate wrapper.
module sde_gate_duty (
  input logic clk,
  input logic enable
);
  longint unsigned cycles;
  longint unsigned enabled;

  initial begin
    cycles = 0;
    enabled = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final $display("GATE_DUTY %m %0d %0d", enabled, cycles);
endmodule

bind sde_clock_gate sde_gate_duty u_duty (
  .clk    (clk),
  .enable (enable)
);
