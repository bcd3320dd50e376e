// Multi-stage synchronizer for single-bit levels crossing into clk.
module sde_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter bit USE_RESET = 1'b0,      // clear the stages with rst_n
  parameter bit ASYNC_RESET = 1'b0,    // rst_n clears asynchronously (reset synchronizers only)
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q [STAGES];

  // STAGE CHAIN
  generate
    if (USE_RESET && ASYNC_RESET) begin : g_async
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int i = 0; i < STAGES; i++) begin
            stage_q[i] <= RESET_VALUE;
          end
        end else begin
          stage_q[0] <= d;
          for (int i = 1; i < STAGES; i++) begin
            stage_q[i] <= stage_q[i-1];
          end
        end
      end
    end else if (USE_RESET) begin : g_sync
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int i = 0; i < STAGES; i++) begin
            stage_q[i] <= RESET_VALUE;
          end
        end else begin
          stage_q[0] <= d;
          for (int i = 1; i < STAGES; i++) begin
            stage_q[i] <= stage_q[i-1];
          end
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        stage_q[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
          stage_q[i] <= stage_q[i-1];
        end
      end

      // rst_n is not used without USE_RESET
      logic unused_reset;
      assign unused_reset = rst_n;
    end
  endgenerate

  assign q = stage_q[STAGES-1];

endmodule
