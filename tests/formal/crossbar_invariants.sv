module crossbar_invariants #(
  parameter int NUM_ENGINES = 8,
  parameter int NUM_BANKS = 8
) (
  input logic                                  clk_core,
  input logic [NUM_BANKS-1:0]                  arb_valid_q,
  input logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] arb_grant_q,
  input logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] arb_mask_q,
  input logic [NUM_ENGINES-1:0]                req_valid_q,
  input logic [NUM_ENGINES-1:0]                req_granted_q,
  input logic [NUM_ENGINES-1:0][NUM_BANKS-1:0] req_bank_q
);

  // Checked from the second cycle, after the reset that the harness applies in the first.
  logic checked = 1'b0;

  always_ff @(posedge clk_core) begin
    checked <= 1'b1;
  end

  always_comb begin
    if (checked) begin
      // one grant per bank, held by a waiting request to that bank
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic mask_legal;

        assert (arb_valid_q[b] == (arb_grant_q[b] != '0));
        assert ($countones(arb_grant_q[b]) <= 1);
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (arb_grant_q[b][e]) begin
            assert (req_valid_q[e] && req_granted_q[e] && req_bank_q[e][b]);
          end
        end

        // The mask covers the engines above the last grant, so it is a run of ones ending at the top.
        mask_legal = (arb_mask_q[b] == '0);
        for (int k = 1; k < NUM_ENGINES; k++) begin
          mask_legal = mask_legal | (arb_mask_q[b] == ~NUM_ENGINES'((1 << k) - 1));
        end
        assert (mask_legal);
        if (arb_valid_q[b]) begin
          assert (arb_mask_q[b] == ~((arb_grant_q[b] << 1) - 1'b1));
        end
      end

      // a granted request sits in the arbitration register of its bank
      for (int e = 0; e < NUM_ENGINES; e++) begin
        logic held;

        held = 1'b0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          held = held | arb_grant_q[b][e];
        end
        if (req_granted_q[e]) begin
          assert (req_valid_q[e] && held);
        end
        if (req_valid_q[e]) begin
          assert ($countones(req_bank_q[e]) == 1);
        end
      end
    end
  end

endmodule

bind sde_bank_xbar crossbar_invariants #(.NUM_ENGINES (NUM_ENGINES)) u_invariants (.*);
