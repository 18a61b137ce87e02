// -----------------------------------------------------------------------------
// scan_tb.sv  Flushes a pattern through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_tb;

  localparam int  CHAINS       = 8;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  EXTRA_SHIFTS = 64;
  localparam real SHIFT_PERIOD = 40.0;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------
  logic       clk_core  = 1'b0;
  logic       clk_ddc   = 1'b0;
  logic [7:0] scan_in   = '0;
  wire  [7:0] scan_out;
  wire        smp_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire        res_last;

  ros dut (
    .clk_ddc    (clk_ddc),
    .rst_ddc_n  (1'b1),
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .smp_data   (36'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .res_last   (res_last),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The clocks run at the shift rate with clk_ddc a quarter period behind.
  always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(SHIFT_PERIOD / 4.0);
    forever #(SHIFT_PERIOD / 2.0) clk_ddc = ~clk_ddc;
  end

  // ---------------------------------------------------------------------------
  // Chain lengths
  // ---------------------------------------------------------------------------
  int lengths [CHAINS];
  int shifts = 0;

  initial begin
    int length;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1 || length > MAX_LENGTH) begin
        $display("SCAN FAIL no valid length for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] + EXTRA_SHIFTS > shifts)
        shifts = lengths[chain] + EXTRA_SHIFTS;
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // A 16-bit LFSR, seeded per chain, gives no period shorter than the run, so a
  // chain of any other length fails the comparison.
  logic driven   [CHAINS][2 * MAX_LENGTH];
  logic observed [CHAINS][2 * MAX_LENGTH];

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Bit k is driven after edge k of the chain's clock and is expected at
  // scan_out after edge k + length.
  task automatic shift_chain(input int chain);
    logic [15:0] state = 16'hACE1 ^ (16'h1F3 * (chain + 1));

    for (int k = 0; k < shifts; k++) begin
      if (chain == 0)
        @(negedge clk_ddc);
      else
        @(negedge clk_core);
      observed[chain][k] = scan_out[chain];
      state              = lfsr_step(state);
      driven[chain][k]   = state[0];
      scan_in[chain]     = state[0];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------
  function automatic int matching_delay(input int chain);
    for (int delay = 1; delay < shifts - EXTRA_SHIFTS / 2; delay++) begin
      bit same = 1'b1;

      for (int k = 0; k + delay < shifts && same; k++)
        same = observed[chain][k + delay] === driven[chain][k];
      if (same)
        return delay;
    end
    return 0;
  endfunction

  task automatic compare_chain(input int chain, inout int failures);
    int length = lengths[chain];
    int errors = 0;
    int first  = -1;
    int delay;

    for (int k = 0; k + length < shifts; k++) begin
      if (observed[chain][k + length] !== driven[chain][k]) begin
        errors = errors + 1;
        if (first < 0)
          first = k;
      end
    end

    if (errors == 0) begin
      $display("scan_tb: chain %0d  %4d flip-flops  %4d bits out, all match", chain, length, shifts - length);
    end else begin
      failures = failures + 1;
      delay    = matching_delay(chain);
      $display("SCAN FAIL chain %0d: %0d of %0d bits wrong at scan_out[%0d], first bit %0d read %b, expected %b",
               chain, errors, shifts - length, chain, first, observed[chain][first + length], driven[chain][first]);
      if (delay > 0)
        $display("scan_tb: chain %0d shifts through %0d flip-flops, expected %0d", chain, delay, length);
      else
        $display("scan_tb: chain %0d passes no shift of the pattern", chain);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int failures;

    failures = 0;
    #1;
    $display("scan_tb: shifting %0d cycles at %0.1f ns", shifts, SHIFT_PERIOD);
    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join

    for (int chain = 0; chain < CHAINS; chain++)
      compare_chain(chain, failures);
    if (failures == 0)
      $display("SCAN PASS %0d chains flushed", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
