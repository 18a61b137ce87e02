// -----------------------------------------------------------------------------
// scan_tb.sv  Scan flush of every chain and a capture case
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_tb;

  localparam int  CHAINS       = 8;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  EXTRA_SHIFTS = 64;
  localparam real SHIFT_PERIOD = 40.0;

  // ---------------------------------------------------------------------------
  // Design in test mode
  // ---------------------------------------------------------------------------
  logic       clk_core  = 1'b0;
  logic       clk_ddc   = 1'b0;
  logic       scan_en   = 1'b1;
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
    .scan_en    (scan_en),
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
  // Capture case
  // ---------------------------------------------------------------------------
  // The tables come from scripts/scan_capture.py: every clock gate, its
  // registers and a sample of ungated clk_core registers with their chain
  // positions, and the value that holds each register-driven enable low.
  `include "scan_capture.svh"

  logic loaded   [CHAINS][MAX_LENGTH];
  logic unloaded [CHAINS][MAX_LENGTH];

  // Every chain shifts between two falling clk_core edges here (clk_ddc keeps
  // its quarter-period lag), so the load and the unload take as many cycles as
  // the longest chain. Position 0 is the flip-flop next to scan_in.
  task automatic load_chains(input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (count - 1 - k < lengths[chain]) ? loaded[chain][count - 1 - k] : 1'b0;
    end
  endtask

  task automatic unload_chains(input int count);
    for (int k = 0; k < count; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (k < lengths[chain])
          unloaded[chain][lengths[chain] - 1 - k] = scan_out[chain];
      @(negedge clk_core);
      #1;
    end
  endtask

  task automatic capture_case(inout int failures);
    logic [15:0] state      = 16'h5EED;
    int          longest    = 0;
    int          closed     = 0;
    int          seen       = 0;
    int          captured   = 0;
    int          missed     = 0;
    int          held       [CAPTURE_GATES];
    int          moved      [CAPTURE_GATES];
    int          would_move [CAPTURE_GATES];

    load_capture_tables();

    // Pattern, with every register-driven enable set low
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > longest)
        longest = lengths[chain];
      for (int position = 0; position < lengths[chain]; position++) begin
        state = lfsr_step(state);
        loaded[chain][position] = state[0];
      end
    end
    for (int i = 0; i < CAPTURE_SETTINGS; i++)
      loaded[setting_chain[i]][setting_position[i]] = setting_value[i];

    // Load, one capture cycle, unload
    load_chains(longest);
    @(negedge clk_core);
    scan_en = 1'b0;
    #1;
    sample_capture_inputs();
    @(negedge clk_core);
    scan_en = 1'b1;
    #1;
    unload_chains(longest);

    // Groups behind a gate whose enable was low must hold their pattern.
    for (int gate = 0; gate < CAPTURE_GATES; gate++) begin
      held[gate]       = 0;
      moved[gate]      = 0;
      would_move[gate] = 0;
    end
    for (int i = 0; i < CAPTURE_FLOPS; i++) begin
      int   gate     = flop_group[i];
      logic expected = loaded[flop_chain[i]][flop_position[i]];
      logic observed = unloaded[flop_chain[i]][flop_position[i]];

      if (gate >= 0) begin
        if (gate_enable[gate] !== 1'b0)
          continue;
        if (flop_data[i] !== expected)
          would_move[gate] = would_move[gate] + 1;
        if (observed === expected)
          held[gate] = held[gate] + 1;
        else
          moved[gate] = moved[gate] + 1;
      end else if (flop_data[i] !== expected && (flop_data[i] === 1'b0 || flop_data[i] === 1'b1)) begin
        if (observed === flop_data[i])
          captured = captured + 1;
        else
          missed = missed + 1;
      end
    end

    for (int gate = 0; gate < CAPTURE_GATES; gate++) begin
      if (gate_enable[gate] !== 1'b0) begin
        $display("scan_tb: capture  %s enable %b, not checked", gate_name[gate], gate_enable[gate]);
        continue;
      end
      closed = closed + 1;
      if (would_move[gate] > 0)
        seen = seen + 1;
      $display("scan_tb: capture  %s enable 0 test enable %b: %0d flip-flops held, %0d captured, %0d had new data",
               gate_name[gate], gate_test[gate], held[gate], moved[gate], would_move[gate]);
      if (moved[gate] > 0) begin
        failures = failures + 1;
        $display("SCAN FAIL capture: %s with its enable low let %0d of %0d flip-flops capture (test enable %b)",
                 gate_name[gate], moved[gate], held[gate] + moved[gate], gate_test[gate]);
      end
    end
    $display("scan_tb: capture  ungated flip-flops with new data: %0d captured, %0d missed", captured, missed);

    if (closed == 0) begin
      failures = failures + 1;
      $display("SCAN FAIL capture: no clock gate had its enable low in the capture cycle");
    end else if (seen == 0) begin
      failures = failures + 1;
      $display("SCAN FAIL capture: no register behind a closed gate had new data, so a hold can't be told from a load");
    end
    if (missed > 0 || captured == 0) begin
      failures = failures + 1;
      $display("SCAN FAIL capture: %0d ungated flip-flops captured their new data, %0d did not", captured, missed);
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
    if (failures > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $display("scan_tb: no capture case, because the flush failed");
      $finish;
    end
    $display("scan_tb: %0d chains flushed", CHAINS);

    capture_case(failures);
    if (failures == 0)
      $display("SCAN PASS %0d chains flushed, every closed gate held its registers in capture", CHAINS);
    $finish;
  end

endmodule
