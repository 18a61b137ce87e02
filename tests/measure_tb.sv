// -----------------------------------------------------------------------------
// measure_tb.sv  Pulse period and ready bounds after reset
// -----------------------------------------------------------------------------

module measure_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 3.75;
  localparam real DDC_HALF  = 8.3335;
  localparam real RESET_MIN = 66.7;

  logic        clk_core   = 1'b0;
  logic        clk_ddc    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ddc_n  = 1'b0;
  logic        smp_valid  = 1'b0;
  logic [35:0] smp_data   = '0;
  logic        res_ready  = 1'b1;
  logic  [7:0] scan_in    = '0;
  wire         smp_ready;
  wire         res_valid;
  wire         res_last;
  wire  [63:0] res_data;
  wire   [7:0] scan_out;

  ros dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_ddc    (clk_ddc),
    .rst_ddc_n  (rst_ddc_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Options and clocks
  // ===========================================================================

  bit          ready_run  = 1'b0;
  int          iterations = 2;
  int unsigned seed       = 1;
  real         phase;

  initial begin
    ready_run = $test$plusargs("ready");
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("seed=%d", seed));
    phase = 0.4 + (seed * 1.37) - $floor(seed * 1.37 / 16.0) * 16.0;
  end

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(phase);
    forever #(DDC_HALF) clk_ddc = ~clk_ddc;
  end

  int ddc_edges = 0;
  always @(posedge clk_ddc) ddc_edges = ddc_edges + 1;

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle = core_cycle + 1;

  // ===========================================================================
  // Source: the workload's beats, one a clk_ddc cycle
  // ===========================================================================

  logic [36:0] beats [65536];
  int          beat_total = 0;
  int          beat_index = 0;

  always @(posedge clk_ddc) begin
    if (smp_valid && smp_ready)
      beat_index = beat_index + 1;
    if (rst_ddc_n && rst_core_n && beat_index < beat_total) begin
      smp_valid <= 1'b1;
      smp_data  <= beats[beat_index][35:0];
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Pulse period
  // ===========================================================================

  // The largest interval between successive res_last beats, from the third
  // packet on, with the control words' iteration count set to the option
  longint last_end  = -1;
  longint shortest  = 0;
  longint longest   = 0;
  int     packets   = 0;

  always @(posedge clk_core) begin
    if (res_valid && res_ready && res_last) begin
      packets = packets + 1;
      if (packets > 2) begin
        if (shortest == 0 || core_cycle - last_end < shortest)
          shortest = core_cycle - last_end;
        if (core_cycle - last_end > longest)
          longest = core_cycle - last_end;
      end
      last_end = core_cycle;
    end
  end

  task automatic measure_pulse();
    foreach (beats[i])
      beats[i] = {1'b1, 36'h0};
    $readmemh("tests/cases/workload.beats.hex", beats);
    while (beat_total < 65536 && !beats[beat_total][36])
      beat_total = beat_total + 1;
    for (int i = 0; i < beat_total; i++)
      if (beats[i][35:32] == 4'h6)
        beats[i][1:0] = iterations[1:0];

    #(200);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
    wait (beat_index >= beat_total);
    repeat (30000) @(posedge clk_core);
    if (packets < 5) begin
      $display("MEASURE FAIL %0d packets", packets);
      $finish;
    end
    $display("measure_tb: iterations %0d phase %.2f ns packets %0d interval %0d to %0d cycles", iterations, phase,
             packets, shortest, longest);
    $display("MEASURE PASS");
    $finish;
  endtask

  // ===========================================================================
  // smp_ready after each reset
  // ===========================================================================

  // Edges are counted from the release to the first edge at which the port
  // can take a beat, over resets of random phase and length from the minimum.
  task automatic measure_ready();
    int start;
    int core_worst = 0;
    int ddc_worst  = 0;

    #(200);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
    wait (smp_ready);
    #(500);

    for (int i = 0; i < 400; i++) begin
      @(posedge clk_ddc);
      #(0.2 + $urandom_range(1600) * 0.01);
      rst_ddc_n = 1'b0;
      #(RESET_MIN + (i % 4 == 0 ? $urandom_range(2000) * 0.1 : $urandom_range(100) * 0.01));
      rst_ddc_n = 1'b1;
      start = ddc_edges;
      wait (smp_ready);
      @(posedge clk_ddc);
      if (ddc_edges - start > ddc_worst)
        ddc_worst = ddc_edges - start;
      #($urandom_range(500) * 0.1);

      @(posedge clk_ddc);
      #(0.2 + $urandom_range(1600) * 0.01);
      rst_core_n = 1'b0;
      #(RESET_MIN + $urandom_range(100) * 0.01);
      rst_core_n = 1'b1;
      start = ddc_edges;
      wait (smp_ready);
      @(posedge clk_ddc);
      if (ddc_edges - start > core_worst)
        core_worst = ddc_edges - start;
      #($urandom_range(500) * 0.1);
    end

    $display("measure_tb: first edge that can take a beat after rst_ddc_n rises: at most %0d, after rst_core_n: at most %0d",
             ddc_worst, core_worst);
    $display("MEASURE PASS");
    $finish;
  endtask

  initial begin
    #(0.1);
    if (ready_run)
      measure_ready();
    else
      measure_pulse();
  end

endmodule
