// Scan shift through the eight chains of an lsu netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 128;
  localparam int DEPTH = 4096;
  localparam realtime PERIOD = 40.0;

  logic              clock = 1'b0;
  logic              test_mode;
  logic              scan_en;
  logic              reset_n;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Only clocks, resets and test pins are driven. In shift every scan flop
  // takes its scan input, so the functional inputs may float.
  lsu dut (
    .clk       (clock),
    .pclk      (clock),
    .rst_n     (reset_n),
    .prst_n    (reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int                lengths [CHAINS];
  int                errors [CHAINS];
  logic [CHAINS-1:0] pattern [DEPTH];
  int                length;
  int                cycles;
  int                seed;
  int                bit_index;
  int                failed;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      errors[chain] = 0;
      if (lengths[chain] + CHECKED > cycles)
        cycles = lengths[chain] + CHECKED;
    end
    if (cycles > DEPTH) begin
      $display("SCAN SHIFT FAIL: chains longer than %0d flops", DEPTH - CHECKED);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int cycle = 0; cycle < cycles; cycle++)
      pattern[cycle] = $random(seed);

    // The pins change after time zero, so that every cell model sees them
    #1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    reset_n = 1'b1;
    #(PERIOD / 2);

    // After n edges the last flop of a chain of length L holds bit n - L
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle + 1 - lengths[chain];
        if (bit_index >= 0 && bit_index < CHECKED && scan_out[chain] !== pattern[bit_index][chain]) begin
          if (errors[chain] < 4)
            $display("chain %0d: scan_out is %b after %0d shifts, bit %0d was %b",
                     chain, scan_out[chain], cycle + 1, bit_index, pattern[bit_index][chain]);
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain]) begin
        $display("SCAN SHIFT FAIL chain %0d: %0d of %0d bits wrong after %0d flops",
                 chain, errors[chain], CHECKED, lengths[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d bits through %0d flops", chain, CHECKED, lengths[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
