module scan_tb;

  import scan_level::*;

  localparam int WALK_PERIOD = 29;  // prime above the chain count: no two chains walk in step

  logic clk = 0;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.*);

  // CHAIN TABLE
  int length [CHAINS];
  int out_port [CHAINS];
  bit inverted [CHAINS];
  int alternating = 256;
  int walking = 384;

  function automatic void read_chains(string path);
    int file, chain, port, bits, invert;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: no chain table %s", path);
    foreach (length[index]) length[index] = -1;
    while ($fscanf(file, "%d %d %d %d", chain, port, bits, invert) == 4) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "SCAN FAIL: chain %0d is not a scan input", chain);
      length[chain] = bits;
      out_port[chain] = port;
      inverted[chain] = invert != 0;
    end
    $fclose(file);
    foreach (length[index])
      if (length[index] <= 0) $fatal(1, "SCAN FAIL: chain %0d is missing from %s", index, path);
  endfunction

  // PATTERN
  // Alternating bits, then a walking one and a walking zero, each chain at its own offset.
  function automatic logic pattern(int chain, int position);
    int walk;
    if (position < alternating) return 1'((position + chain) % 2);
    walk = position - alternating;
    if (walk < walking) return walk % WALK_PERIOD == chain % WALK_PERIOD;
    return (walk - walking) % WALK_PERIOD != chain % WALK_PERIOD;
  endfunction

  // SHIFT
  // scan_out is sampled and scan_in driven with the clock low, so the bit driven before edge n is
  // expected at scan_out before edge n + length.
  initial begin
    string path;
    int cycles, longest, errors, checked;
    int mismatches [CHAINS];
    int first_bad [CHAINS];
    logic expected;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: give +chains=FILE");
    void'($value$plusargs("alternating=%d", alternating));
    void'($value$plusargs("walking=%d", walking));
    read_chains(path);

    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + alternating + 2 * walking;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    scan_en = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (length[chain]) begin
        automatic int position = cycle - length[chain];
        if (position >= 0 && position < alternating + 2 * walking) begin
          expected = pattern(chain, position) ^ inverted[chain];
          if (scan_out[out_port[chain]] !== expected) begin
            if (mismatches[chain] < 3)
              $display("scan: chain %0d cycle %0d: scan_out[%0d] is %b, expected %b", chain, cycle,
                       out_port[chain], scan_out[out_port[chain]], expected);
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #5 clk = 1;
      #5 clk = 0;
    end

    // RESULTS
    errors = 0;
    checked = alternating + 2 * walking;
    foreach (length[chain]) begin
      $display("scan: chain %0d to scan_out[%0d]: %0d flops, %s, %0d of %0d bits wrong", chain,
               out_port[chain], length[chain], inverted[chain] ? "inverted" : "not inverted",
               mismatches[chain], checked);
      if (mismatches[chain] > 0) errors++;
    end
    if (errors > 0) begin
      $error("SCAN FAIL: %0d of %0d chains wrong", errors, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
