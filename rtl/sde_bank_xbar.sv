// Crossbar from the engine write buffers and the replay reader to the eight bitstream banks.
module sde_bank_xbar #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                         clk_core,
  input  logic                         rst_n,

  // ENGINE WRITE REQUESTS
  input  logic [NUM_ENGINES-1:0]       wr_valid,
  input  logic [NUM_ENGINES-1:0][10:0] wr_addr,
  input  logic [NUM_ENGINES-1:0][63:0] wr_data,
  input  logic [NUM_ENGINES-1:0]       wr_seg_last,
  output logic [NUM_ENGINES-1:0]       wr_ready,

  // REPLAY READS
  input  logic                         rd_req,
  input  logic [10:0]                  rd_addr,
  output logic [63:0]                  rd_data,

  // BANK PORTS
  output logic [7:0]                   bank_ce,
  output logic [7:0]                   bank_we,
  output logic [7:0][7:0]              bank_addr,
  output logic [7:0][63:0]             bank_wdata,
  input  logic [7:0][63:0]             bank_rdata,

  // EVENTS
  output logic [7:0]                   word_written,
  output logic [7:0]                   segment_written,
  output logic                         busy
);

  localparam int NUM_BANKS = 8;

  // REQUEST REGISTERS
  logic [NUM_ENGINES-1:0]                req_valid_q;
  logic [NUM_ENGINES-1:0]                req_granted_q;
  logic [NUM_ENGINES-1:0][NUM_BANKS-1:0] req_bank_q;     // one-hot target bank
  logic [NUM_ENGINES-1:0][7:0]           req_row_q;
  logic [NUM_ENGINES-1:0][63:0]          req_data_q;
  logic [NUM_ENGINES-1:0]                req_seg_last_q;

  logic [NUM_ENGINES-1:0] req_taken;
  logic [NUM_ENGINES-1:0] req_grant_set;

  assign wr_ready = ~req_valid_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_valid_q   <= '0;
      req_granted_q <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (wr_valid[e] && !req_valid_q[e]) begin
          req_valid_q[e] <= 1'b1;
        end else if (req_taken[e]) begin
          req_valid_q[e] <= 1'b0;
        end

        if (req_taken[e]) begin
          req_granted_q[e] <= 1'b0;
        end else if (req_grant_set[e]) begin
          req_granted_q[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (wr_valid[e] && !req_valid_q[e]) begin
        req_bank_q[e]     <= NUM_BANKS'(1) << wr_addr[e][2:0];
        req_row_q[e]      <= wr_addr[e][10:3];
        req_data_q[e]     <= wr_data[e];
        req_seg_last_q[e] <= wr_seg_last[e];
      end
    end
  end

  // READ BANK SELECT
  logic [NUM_BANKS-1:0] read_sel;

  assign read_sel = rd_req ? (NUM_BANKS'(1) << rd_addr[2:0]) : '0;

  // ARBITRATION REGISTERS
  logic [NUM_BANKS-1:0]                  arb_valid_q;
  logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] arb_grant_q;
  logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] arb_mask_q;     // engines after the last grant

  logic [NUM_BANKS-1:0]                  write_take;
  logic [NUM_BANKS-1:0]                  arb_load;
  logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] bank_request;
  logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] new_grant;

  // A read wins the bank, so the granted write waits in the arbitration register.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [NUM_ENGINES-1:0] masked;

      write_take[b] = arb_valid_q[b] & ~read_sel[b];
      arb_load[b]   = ~arb_valid_q[b] | write_take[b];

      for (int e = 0; e < NUM_ENGINES; e++) begin
        bank_request[b][e] = req_valid_q[e] & ~req_granted_q[e] & req_bank_q[e][b];
      end

      // round robin, lowest engine above the last grant first
      masked = bank_request[b] & arb_mask_q[b];
      if (masked != '0) begin
        new_grant[b] = masked & (~masked + 1'b1);
      end else begin
        new_grant[b] = bank_request[b] & (~bank_request[b] + 1'b1);
      end
      if (!arb_load[b]) begin
        new_grant[b] = '0;
      end
    end
  end

  always_comb begin
    req_taken     = '0;
    req_grant_set = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      req_taken     = req_taken | (arb_grant_q[b] & {NUM_ENGINES{write_take[b]}});
      req_grant_set = req_grant_set | new_grant[b];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arb_valid_q <= '0;
      arb_grant_q <= '0;
      arb_mask_q  <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (arb_load[b]) begin
          arb_valid_q[b] <= new_grant[b] != '0;
          arb_grant_q[b] <= new_grant[b];
        end
        if (new_grant[b] != '0) begin
          arb_mask_q[b] <= ~((new_grant[b] << 1) - 1'b1);
        end
      end
    end
  end

  // WRITE SELECT
  // Each bank picks its granted engine with a one-hot AND-OR, so the engine data is routed once past the banks.
  logic [NUM_BANKS-1:0][63:0] select_data;
  logic [NUM_BANKS-1:0][7:0]  select_row;
  logic [NUM_BANKS-1:0]       select_seg_last;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      select_data[b]     = '0;
      select_row[b]      = '0;
      select_seg_last[b] = 1'b0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        select_data[b]     = select_data[b] | (req_data_q[e] & {64{arb_grant_q[b][e]}});
        select_row[b]      = select_row[b] | (req_row_q[e] & {8{arb_grant_q[b][e]}});
        select_seg_last[b] = select_seg_last[b] | (req_seg_last_q[e] & arb_grant_q[b][e]);
      end
    end
  end

  // BANK INPUT REGISTERS
  logic [NUM_BANKS-1:0] bank_seg_last_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_sel | write_take;
      bank_we <= write_take;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (read_sel[b]) begin
        bank_addr[b] <= rd_addr[10:3];
      end else if (write_take[b]) begin
        bank_addr[b] <= select_row[b];
      end
      if (write_take[b]) begin
        bank_wdata[b]      <= select_data[b];
        bank_seg_last_q[b] <= select_seg_last[b];
      end
    end
  end

  assign word_written    = bank_ce & bank_we;
  assign segment_written = bank_ce & bank_we & bank_seg_last_q;

  // READ DATA RETURN
  // Fixed latency of three cycles from rd_req to rd_data.
  logic [NUM_BANKS-1:0] read_issued_q;
  logic [NUM_BANKS-1:0] read_done_q;
  logic [63:0]          read_merge;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_issued_q <= '0;
      read_done_q   <= '0;
    end else begin
      read_issued_q <= read_sel;
      read_done_q   <= read_issued_q;
    end
  end

  always_comb begin
    read_merge = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_merge = read_merge | (bank_rdata[b] & {64{read_done_q[b]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_done_q != '0) begin
      rd_data <= read_merge;
    end
  end

  // BUSY
  assign busy = (req_valid_q != '0) | (bank_we != '0);

endmodule
