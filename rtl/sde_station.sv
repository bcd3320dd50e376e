// Pipeline register stage for buses crossing the top level.
module sde_station #(
  parameter int WIDTH = 1,
  parameter bit USE_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  generate
    if (USE_RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          q <= '0;
        end else begin
          q <= d;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        q <= d;
      end

      // rst_n is not used without USE_RESET
      logic unused_reset;
      assign unused_reset = rst_n;
    end
  endgenerate

endmodule
