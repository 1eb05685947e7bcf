// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS = 24;
  parameter int FLOPS = 0;
  parameter int MAX_LENGTH = 1000;

  localparam int PATTERN = 64;
  localparam int WINDOW = MAX_LENGTH + 100;
  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic pattern [CHAINS][PATTERN];
  logic observed [CHAINS][WINDOW + PATTERN];

  // Both clocks run at the shift period, and the reset pins stay released because test mode
  // passes them straight to the logic.
  fex dut (
    .clk_core     (clock),
    .clk_fabric   (clock),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int failures = 0;
  int total_length = 0;
  int expected_length [CHAINS];

  initial begin
    string lengths_file;

    // read the length of each chain as the stitch made it
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $error("FAIL check-scan: no +lengths= file");
      $finish;
    end
    $readmemh(lengths_file, expected_length);

    // draw a pattern per chain that starts with a one
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = (bit_index == 0) ? 1'b1 : 1'($urandom_range(0, 1));
      end
    end

    // flush every chain with zeros
    $display("check-scan: %0d chains, flushing %0d cycles", CHAINS, WINDOW);
    repeat (WINDOW) begin
      @(negedge clock);
      scan_in = '0;
    end

    // shift the patterns and record every output
    $display("check-scan: shifting %0d bits", PATTERN);
    for (int cycle = 0; cycle < WINDOW + PATTERN; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
    end

    // judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic polarity;
      int length;
      int errors;
      string verdict;
      polarity = observed[chain][0];
      length = 0;
      errors = 0;
      if ($isunknown(polarity)) begin
        $display("FAIL chain %0d: output unknown after the flush", chain);
        failures++;
        continue;
      end
      for (int cycle = 1; cycle < WINDOW; cycle++) begin
        if (observed[chain][cycle] !== polarity) begin
          length = cycle;
          break;
        end
      end
      if (length == 0) begin
        $display("FAIL chain %0d: pattern not seen within %0d cycles", chain, WINDOW);
        failures++;
        continue;
      end

      // compare the whole pattern, taken as true or inverted from the flushed level
      for (int cycle = 0; cycle < length + PATTERN; cycle++) begin
        logic expected;
        expected = polarity;
        if (cycle >= length) begin
          expected = pattern[chain][cycle - length] ^ polarity;
        end
        if (observed[chain][cycle] !== expected) begin
          errors++;
        end
      end
      total_length += length;
      // Every scan flop drives the next through QN, so a chain of odd length shows the complement.
      verdict = (errors == 0 && length <= MAX_LENGTH && length == expected_length[chain] &&
                 polarity == 1'(length % 2)) ? "PASS" : "FAIL";
      $display("%s chain %0d: length %0d of %0d stitched, %s, %0d bit errors", verdict, chain, length,
               expected_length[chain], polarity ? "inverted" : "true", errors);
      if (verdict == "FAIL") begin
        failures++;
      end
    end

    // check that the chains hold every scan flop
    $display("check-scan: chains hold %0d flops, the netlist has %0d scan flops", total_length, FLOPS);
    if (total_length != FLOPS) begin
      $display("FAIL check-scan: chain lengths do not add up to the scan flops");
      failures++;
    end
    if (failures == 0) begin
      $display("PASS check-scan: %0d chains", CHAINS);
    end else begin
      $error("FAIL check-scan: %0d faults", failures);
    end
    $finish;
  end

endmodule
