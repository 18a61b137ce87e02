// -----------------------------------------------------------------------------
// fourstate_tb.sv  Control outputs and gate enables known after reset
// -----------------------------------------------------------------------------

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD      = 7.5;
  localparam real DDC_PERIOD       = 16.667;
  localparam int  RESET_DDC_CYCLES = 4;
  localparam int  WATCH_CYCLES     = 800;
  localparam int  SINK_WAIT_CYCLES = 200;
  localparam int  BEAT_DEPTH       = 8192;
  localparam      BEAT_FILE        = "tests/cases/workload.beats.hex";

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Every input starts unknown, as at power-up, until the testbench drives it.
  logic        clk_core = 1'b0;
  logic        clk_ddc  = 1'b0;
  logic        rst_core_n;
  logic        rst_ddc_n;
  logic        smp_valid;
  logic [35:0] smp_data;
  logic        res_ready;
  logic        scan_en;
  logic        test_mode;
  logic  [7:0] scan_in;
  wire         smp_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         res_last;
  wire   [7:0] scan_out;

  ros dut (
    .clk_ddc    (clk_ddc),
    .rst_ddc_n  (rst_ddc_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real ddc_phase = 3.1;

  initial begin
    void'($value$plusargs("ddc_phase=%f", ddc_phase));
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.001;
    #(ddc_phase);
    forever #(DDC_PERIOD / 2.0) clk_ddc = ~clk_ddc;
  end

  // ---------------------------------------------------------------------------
  // Output watch
  // ---------------------------------------------------------------------------
  logic watching = 1'b0;
  int   failures = 0;

  task automatic report(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("fourstate_tb: %s is %0h at %0.3f ns", name, value, $realtime);
    end
  endtask

  task automatic check_outputs();
    report("smp_ready", {63'd0, smp_ready});
    report("res_valid", {63'd0, res_valid});
    report("res_last", {63'd0, res_last});
    report("res_data", res_data);
    report("scan_out", {56'd0, scan_out});
  endtask

  always @(smp_ready or res_valid or res_last or res_data or scan_out)
    if (watching)
      #0 check_outputs();

  always @(negedge clk_core)
    if (watching) begin
      check_outputs();
      check_gates();
    end

  always @(negedge clk_ddc)
    if (watching)
      check_outputs();

  // ---------------------------------------------------------------------------
  // Clock gate enables
  // ---------------------------------------------------------------------------
  // scripts/clock_gates.py lists every ros_clock_gate of the RTL in a wrapper
  // that defines ROS_GATE_ENABLES and then includes this file.
  int gate_failures = 0;

  task automatic report_gate(input string name, input logic value);
    if ($isunknown(value)) begin
      gate_failures = gate_failures + 1;
      if (gate_failures <= 10)
        $display("fourstate_tb: enable of %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

`ifdef ROS_GATE_ENABLES
  localparam int GATE_COUNT = `ROS_GATE_COUNT;

  task automatic check_gates();
    `ROS_GATE_ENABLES
  endtask
`else
  localparam int GATE_COUNT = 0;

  task automatic check_gates();
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------
  // The replica loads of the workload keep smp_ready toggling while the
  // outputs are watched.
  logic [35:0] beats [BEAT_DEPTH];

  task automatic send_beats();
    int index = 0;

    while (^beats[index] !== 1'bx && index < BEAT_DEPTH) begin
      smp_valid <= 1'b1;
      smp_data  <= beats[index];
      @(posedge clk_ddc);
      if (smp_ready === 1'b1)
        index = index + 1;
    end
    smp_valid <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    for (int i = 0; i < BEAT_DEPTH; i++)
      beats[i] = 'x;
    $readmemh(BEAT_FILE, beats);
    if (^beats[0] === 1'bx) begin
      $display("FOURSTATE FAIL no beats in %s", BEAT_FILE);
      $finish;
    end
    if (GATE_COUNT == 0) begin
      $display("FOURSTATE FAIL no clock gate list, run the testbench through scripts/clock_gates.py");
      $finish;
    end

    // Both resets fall together after a few clock edges with unknown state.
    #(2.0 * DDC_PERIOD);
    rst_core_n = 1'b0;
    rst_ddc_n  = 1'b0;
    smp_valid  = 1'b0;
    smp_data   = '0;
    res_ready  = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;

    #(RESET_DDC_CYCLES * DDC_PERIOD);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
    watching   = 1'b1;
    check_outputs();
    check_gates();
    $display("fourstate_tb: resets released at %0.3f ns after %0d clk_ddc periods", $realtime, RESET_DDC_CYCLES);

    // The sink waits for valid first, then takes every beat.
    fork
      send_beats();
      begin
        repeat (SINK_WAIT_CYCLES) @(posedge clk_core);
        res_ready <= 1'b1;
      end
    join_none

    repeat (WATCH_CYCLES) @(posedge clk_core);
    if (failures == 0 && gate_failures == 0)
      $display("FOURSTATE PASS control outputs and %0d gate enables known for %0d clk_core cycles after reset",
               GATE_COUNT, WATCH_CYCLES);
    if (failures > 0)
      $display("FOURSTATE FAIL %0d unknown output samples after reset", failures);
    if (gate_failures > 0)
      $display("FOURSTATE FAIL %0d unknown gate enable samples after reset", gate_failures);
    $finish;
  end

endmodule
