// Shifts a random pattern through every scan chain and compares each scan output with its input.
module scan_shift #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 16384;

  // CHAIN TABLE
  // One line a chain from the netlist trace: index, flops, and 1 where the path inverts an odd
  // number of times (every SDFH stage inverts, since the cell has QN only).
  int length [CHAINS];
  bit inverts [CHAINS];
  int check_bits = 1024;
  int cycles;

  task automatic read_table();
    string path;
    int file;
    int chain;
    int flops;
    int parity;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: cannot read %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, flops, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "SCAN FAIL: chain %0d in %s is out of range", chain, path);
      length[chain] = flops;
      inverts[chain] = parity[0];
      seen[chain] = 1'b1;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!seen[k]) $fatal(1, "SCAN FAIL: chain %0d has no line in %s", k, path);
    end
  endtask

  // PATTERN
  bit pattern [CHAINS][MAX_CYCLES];

  initial begin
    int longest;
    read_table();
    longest = 0;
    void'($value$plusargs("check_bits=%d", check_bits));
    foreach (length[k]) longest = length[k] > longest ? length[k] : longest;
    cycles = longest + check_bits;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL: %0d shift cycles exceed %0d", cycles, MAX_CYCLES);
    for (int k = 0; k < CHAINS; k++)
      for (int t = 0; t < cycles; t++)
        pattern[k][t] = 1'($urandom);
  end

  // SHIFT AND COMPARE
  // Bit t is on scan_in[k] before rising edge t + 1, so after edge n the chain's last flop holds
  // bit n - length, which is on scan_out[k] until the next edge. Every flop starts unknown, so the
  // output must stay X up to edge length - 1 and be known from edge length on.
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int errors = 0;

  initial begin
    logic expected;
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      first_mismatch[k] = -1;
    end
    scan_in = '0;
    #1;
    for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][0];
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) first_known[k] = n;
        if (length[k] >= 1 && n >= length[k]) begin
          expected = pattern[k][n - length[k]] ^ inverts[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) first_mismatch[k] = n;
          end
        end
        if (n < cycles) scan_in[k] = pattern[k][n];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1) begin
        errors++;
        $display("SCAN FAIL chain %0d: no path from scan_in to scan_out in the netlist trace", k);
      end else if (first_known[k] != length[k] || mismatches[k] != 0) begin
        errors++;
        $display("SCAN FAIL chain %0d: expected %0d flops, output known from edge %0d, %0d of %0d bits wrong (first at edge %0d)",
                 k, length[k], first_known[k], mismatches[k], compared[k], first_mismatch[k]);
      end else begin
        $display("chain %0d: %0d flops, output known from edge %0d, %0d bits compared, %s", k, length[k],
                 first_known[k], compared[k], inverts[k] ? "inverted" : "not inverted");
      end
    end
    if (errors != 0) $error("SCAN FAIL: %0d of %0d chains wrong", errors, CHAINS);
    else $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
