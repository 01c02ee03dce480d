`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 32;
  localparam int MAXIMUM_CYCLES = 4096;
  localparam int WINDOW = 64;           // fewest bits compared for a seen shift

  // PORTS
  logic         clk = 0;
  logic         axi_clk = 0;
  logic         rst_n = 1;
  logic         axi_rst_n = 1;
  logic         scan_en = 1;
  logic         scan_mode = 1;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [4:0]   out_exponent;
  logic [4:0]   out_subband;
  logic         out_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;

  kerria_prc dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      ('0),
    .in_exponent  ('0),
    .in_subband   ('0),
    .in_last      (1'b0),
    .out_valid    (out_valid),
    .out_ready    (1'b0),
    .out_data     (out_data),
    .out_exponent (out_exponent),
    .out_subband  (out_subband),
    .out_last     (out_last),
    .s_axi_awaddr ('0),
    .s_axi_awprot ('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  ('0),
    .s_axi_wstrb  ('0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b0),
    .s_axi_araddr ('0),
    .s_axi_arprot ('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b0),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks run the shift at 10 ns, in phase.
  always #5 clk = !clk;
  always #5 axi_clk = !axi_clk;

  // PATTERN
  // Each chain gets its own stretch of one 31-bit PRBS, so that a shift by a wrong number of
  // cycles or a crossed chain cannot match by accident.
  logic [30:0] prbs [CHAINS];
  logic [CHAINS-1:0] pattern [MAXIMUM_CYCLES];
  logic [CHAINS-1:0] observed [MAXIMUM_CYCLES];
  int lengths [CHAINS];

  function automatic logic [30:0] prbs_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    string length_file;
    int longest;
    int cycles;
    int failures;

    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN FLUSH FAIL: no +lengths file");
      $finish;
    end
    foreach (lengths[chain])
      lengths[chain] = -1;
    $readmemh(length_file, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] <= 0) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d in %s", chain, length_file);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = 2 * longest + WINDOW;
    if (cycles > MAXIMUM_CYCLES) begin
      $display("SCAN FLUSH FAIL: chains of %0d flops need more than %0d cycles", longest, MAXIMUM_CYCLES);
      $finish;
    end

    foreach (prbs[chain]) begin
      prbs[chain] = 31'h2AAA_5555 ^ 31'(chain * 32'h0137_1F2D);
      repeat (97 * chain)
        prbs[chain] = prbs_step(prbs[chain]);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = prbs[chain][30];
        prbs[chain] = prbs_step(prbs[chain]);
      end
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period from the
    // capturing edge, so a bit driven at falling edge n reaches scan_out at falling edge
    // n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    // COMPARE
    // Each stage of SDFH inverts, and nothing else on a chain may, so a chain of odd length
    // returns the pattern inverted.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic inverted;
      int errors;
      int seen_length;
      logic seen_inverted;

      length = lengths[chain];
      inverted = length % 2 == 1;
      errors = 0;
      for (int cycle = length; cycle < cycles; cycle++)
        if (observed[cycle][chain] !== (pattern[cycle - length][chain] ^ inverted))
          errors++;

      // On a miss, look for the shift and polarity that the chain does give.
      seen_length = -1;
      seen_inverted = 0;
      if (errors != 0) begin
        for (int shift = 0; shift <= cycles - WINDOW && seen_length < 0; shift++) begin
          for (int polarity = 0; polarity < 2 && seen_length < 0; polarity++) begin
            int mismatches;
            mismatches = 0;
            for (int cycle = shift; cycle < cycles; cycle++)
              if (observed[cycle][chain] !== (pattern[cycle - shift][chain] ^ polarity[0]))
                mismatches++;
            if (mismatches == 0) begin
              seen_length = shift;
              seen_inverted = polarity[0];
            end
          end
        end
      end

      if (errors == 0)
        $display("PASS chain %0d: %0d flops, pattern at scan_out[%0d] after %0d cycles, %0s, %0d bits compared",
          chain, length, chain, length, inverted ? "inverted" : "true", cycles - length);
      else if (seen_length >= 0)
        $display("FAIL chain %0d: %0d flops listed, %0d of %0d bits wrong, pattern seen after %0d cycles %0s",
          chain, length, errors, cycles - length, seen_length, seen_inverted ? "inverted" : "true");
      else
        $display("FAIL chain %0d: %0d flops listed, %0d of %0d bits wrong, pattern not seen at any shift",
          chain, length, errors, cycles - length);
      if (errors != 0)
        failures++;
    end

    $display("%0d cycles shifted, longest chain %0d flops", cycles, longest);
    if (failures == 0)
      $display("SCAN FLUSH PASS: %0d of %0d chains", CHAINS, CHAINS);
    else
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
