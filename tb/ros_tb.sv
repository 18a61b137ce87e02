// -----------------------------------------------------------------------------
// ros_tb.sv  Self-checking top-level testbench
// -----------------------------------------------------------------------------

module ros_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int BEAT_DEPTH        = 65536;
  localparam int PACKET_BEATS      = 513;
  localparam int PACKET_DEPTH      = 64;
  localparam int RESULT_DEPTH      = PACKET_DEPTH * PACKET_BEATS;
  localparam int HEADER_DEPTH      = 256;
  localparam int EXPECT_DEPTH      = 512;
  localparam int PULSE_CYCLE_LIMIT = 17500;
  localparam int STALL_LIMIT       = 40000;
  localparam int LONG_STALL_CYCLES = 30000;
  localparam int ERROR_LIMIT       = 20;
  localparam int DDC_PERIOD_PS     = 16667;
  localparam int RESET_DDC_PERIODS = 4;
  localparam int DECODE_ERROR_BIT  = 42;
  localparam int CONTROL_WATCH     = 8;
  localparam int TIMING_STALL      = 6000;

  // The bench runs from the project root on the patched copy of the sources.
  localparam string CASE_DIR = "tests/cases/";

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LAZY   = 2;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        clk_ddc    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ddc_n  = 1'b1;
  logic        smp_valid  = 1'b0;
  logic [35:0] smp_data   = '0;
  wire         smp_ready;
  wire         res_valid;
  logic        res_ready  = 1'b0;
  wire  [63:0] res_data;
  wire         res_last;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic  [7:0] scan_in    = '0;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string       test_name      = "workload";
  string       then_name      = "";
  string       run_label      = "";
  string       stalled_case   = "mixed";
  int unsigned seed           = 1;
  real         period_ns      = 8.333;
  int          core_period_ps = 8333;
  int          ddc_phase_ps   = 0;
  real         core_period    = 8.333;
  real         ddc_period     = 16.667;
  real         reset_length   = 66.668;

  int          error_count    = 0;
  longint      core_cycle     = 0;
  realtime     last_core_rise = 0.0;
  realtime     last_ddc_rise  = 0.0;

  task automatic read_options();
    int phase_plusarg;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", stalled_case));
    void'($value$plusargs("then=%s", then_name));

    core_period_ps = int'(period_ns * 1000.0);
    core_period    = core_period_ps / 1000.0;
    ddc_period     = DDC_PERIOD_PS / 1000.0;
    reset_length   = RESET_DDC_PERIODS * ddc_period;

    // The clk_ddc phase follows the seed and is kept 0.4 ns clear of every clk_core edge.
    ddc_phase_ps = 1000 + (seed * 7919) % (DDC_PERIOD_PS - 2000);
    if ($value$plusargs("ddc_phase_ps=%d", phase_plusarg))
      ddc_phase_ps = phase_plusarg;
    while ((ddc_phase_ps % (core_period_ps / 2)) < 400 || (ddc_phase_ps % (core_period_ps / 2)) > core_period_ps / 2 - 400)
      ddc_phase_ps = ddc_phase_ps + 500;

    source_random = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    sink_random   = 32'hC2B2AE35 ^ (seed * 32'h27D4EB2F);
    test_random   = 32'h165667B1 ^ (seed * 32'h61C88647);
    if (source_random == 0) source_random = 1;
    if (sink_random == 0) sink_random = 1;
    if (test_random == 0) test_random = 1;

    run_label = (then_name == "") ? test_name : {test_name, " then ", then_name};
    $display("ros_tb: test %s seed %0d clk_core %0d ps clk_ddc %0d ps phase %0d ps", run_label, seed, core_period_ps,
             DDC_PERIOD_PS, ddc_phase_ps);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  task automatic drive_core_clock();
    real high = (core_period_ps / 2) / 1000.0;
    real low  = (core_period_ps - core_period_ps / 2) / 1000.0;

    forever begin
      #(low);
      clk_core = 1'b1;
      last_core_rise = $realtime;
      #(high);
      clk_core = 1'b0;
    end
  endtask

  // The halves are 8.333 ns and 8.334 ns, so clk_ddc slips 1 ps per cycle against an 8.333 ns clk_core.
  task automatic drive_ddc_clock();
    real high = (DDC_PERIOD_PS / 2) / 1000.0;
    real low  = (DDC_PERIOD_PS - DDC_PERIOD_PS / 2) / 1000.0;

    #(ddc_phase_ps / 1000.0);
    forever begin
      clk_ddc = 1'b1;
      last_ddc_rise = $realtime;
      #(high);
      clk_ddc = 1'b0;
      #(low);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  int unsigned source_random;
  int unsigned sink_random;
  int unsigned test_random;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    int unsigned value;

    value = next_random(state);
    return int'(value % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Errors and the end of a run
  // ---------------------------------------------------------------------------

  task automatic report_error(input string message);
    error_count = error_count + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("ros_tb: stopped after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic end_run();
    if (error_count == 0) begin
      $display("ros_tb: %s passed, %0d packets, %0d core cycles", run_label, packets_received, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("ros_tb: %s failed with %0d errors", run_label, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    $display("ERROR at %0.3f ns: watchdog expired, %0d packets still expected, beat %0d of %0d offered", $realtime,
             expect_tail - expect_head, source_index, source_end);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Vector files
  // ---------------------------------------------------------------------------

  // Bit 36 of a beat and bit 64 of a result mark entries that the file did not fill.
  logic [36:0] beats_main     [BEAT_DEPTH];
  logic [36:0] beats_next     [BEAT_DEPTH];
  logic [64:0] results_main   [RESULT_DEPTH];
  logic [64:0] results_next   [RESULT_DEPTH];
  int          beat_total     [2];
  int          packet_total   [2];
  int          header_total   [2];
  int          header_index   [2][HEADER_DEPTH];
  string       case_name      [2];

  function automatic logic [35:0] beat_at(input int bank, input int index);
    if (bank == 0)
      return beats_main[index][35:0];
    return beats_next[index][35:0];
  endfunction

  function automatic logic [63:0] result_at(input int bank, input int index);
    if (bank == 0)
      return results_main[index][63:0];
    return results_next[index][63:0];
  endfunction

  function automatic bit file_exists(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input int bank, input string name);
    string beat_path   = {CASE_DIR, name, ".beats.hex"};
    string result_path = {CASE_DIR, name, ".results.hex"};
    int    entries;

    case_name[bank] = name;
    if (!file_exists(beat_path) || !file_exists(result_path)) begin
      $display("ERROR: vector files of case %s not found under %s", name, CASE_DIR);
      $display("BENCH FAIL");
      $finish;
    end

    // beats
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      if (bank == 0)
        beats_main[i] = {1'b1, 36'h0};
      else
        beats_next[i] = {1'b1, 36'h0};
    end
    if (bank == 0)
      $readmemh(beat_path, beats_main);
    else
      $readmemh(beat_path, beats_next);
    beat_total[bank] = 0;
    while (beat_total[bank] < BEAT_DEPTH && ((bank == 0) ? !beats_main[beat_total[bank]][36] : !beats_next[beat_total[bank]][36]))
      beat_total[bank] = beat_total[bank] + 1;

    // pulse headers
    header_total[bank] = 0;
    for (int i = 0; i < beat_total[bank]; i++) begin
      if (beat_at(bank, i) >> 32 == 36'h1 && header_total[bank] < HEADER_DEPTH) begin
        header_index[bank][header_total[bank]] = i;
        header_total[bank] = header_total[bank] + 1;
      end
    end

    // results
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (bank == 0)
        results_main[i] = {1'b1, 64'h0};
      else
        results_next[i] = {1'b1, 64'h0};
    end
    if (bank == 0)
      $readmemh(result_path, results_main);
    else
      $readmemh(result_path, results_next);
    entries = 0;
    while (entries < RESULT_DEPTH && ((bank == 0) ? !results_main[entries][64] : !results_next[entries][64]))
      entries = entries + 1;
    packet_total[bank] = entries / PACKET_BEATS;

    if (beat_total[bank] == 0 || beat_total[bank] == BEAT_DEPTH)
      report_error($sformatf("case %s: %0d beats read, expected 1 to %0d", name, beat_total[bank], BEAT_DEPTH - 1));
    if (entries % PACKET_BEATS != 0 || entries == RESULT_DEPTH)
      report_error($sformatf("case %s: %0d result beats is not a whole number of packets", name, entries));
    $display("ros_tb: case %s, %0d beats, %0d pulse headers, %0d packets", name, beat_total[bank], header_total[bank],
             packet_total[bank]);
  endtask

  // ---------------------------------------------------------------------------
  // Expected packets
  // ---------------------------------------------------------------------------

  int expect_bank   [EXPECT_DEPTH];
  int expect_packet [EXPECT_DEPTH];
  bit expect_mask   [EXPECT_DEPTH];
  int expect_head   = 0;
  int expect_tail   = 0;

  task automatic expect_packets(input int bank, input int first, input int count, input bit mask_decode_error);
    for (int p = first; p < first + count; p++) begin
      if (expect_tail - expect_head >= EXPECT_DEPTH) begin
        report_error("expected packet queue overflow");
        return;
      end
      expect_bank[expect_tail % EXPECT_DEPTH]   = bank;
      expect_packet[expect_tail % EXPECT_DEPTH] = p;
      expect_mask[expect_tail % EXPECT_DEPTH]   = mask_decode_error;
      expect_tail = expect_tail + 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sample source
  // ---------------------------------------------------------------------------

  int      source_bank         = 0;
  int      source_index        = 0;
  int      source_end          = 0;
  int      source_gap_percent  = 0;
  int      source_accepted     = 0;
  int      core_reset_accepted = 0;
  realtime last_accept_time    = 0.0;

  // A program changed during a reset takes effect once the source sees both resets released. Its
  // second part, if any, follows the last beat of the first.
  bit      next_program       = 1'b0;
  int      next_bank          = 0;
  int      next_first         = 0;
  int      next_end           = 0;
  bit      next_then          = 1'b0;
  int      next_then_bank     = 0;
  int      next_then_first    = 0;
  int      next_then_end      = 0;
  bit      then_program       = 1'b0;
  int      then_bank          = 0;
  int      then_first         = 0;
  int      then_end           = 0;

  task automatic start_source(input int bank, input int first, input int last_plus_one);
    source_bank  = bank;
    source_index = first;
    source_end   = last_plus_one;
  endtask

  always @(posedge clk_ddc) begin : source
    if (smp_valid && smp_ready) begin
      source_index     = source_index + 1;
      source_accepted  = source_accepted + 1;
      last_accept_time = $realtime;
    end

    if (!rst_ddc_n || !rst_core_n) begin
      smp_valid <= 1'b0;
      smp_data  <= '0;
    end else begin
      if (next_program) begin
        start_source(next_bank, next_first, next_end);
        then_program = next_then;
        then_bank    = next_then_bank;
        then_first   = next_then_first;
        then_end     = next_then_end;
        next_program = 1'b0;
        next_then    = 1'b0;
      end
      if (then_program && source_index >= source_end) begin
        start_source(then_bank, then_first, then_end);
        then_program = 1'b0;
      end
      if (smp_valid && !smp_ready) begin
        smp_valid <= 1'b1;
      end else if (source_index < source_end && random_below(source_random, 100) >= source_gap_percent) begin
        smp_valid <= 1'b1;
        smp_data  <= beat_at(source_bank, source_index);
      end else begin
        smp_valid <= 1'b0;
        smp_data  <= {next_random(source_random), 4'h0} ^ {4'h0, next_random(source_random)};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample port checks
  // ---------------------------------------------------------------------------

  // Edge counts start at the first clk_ddc edge after a reset pin changes.
  int          ddc_low_edges   = 0;
  int          ddc_high_edges  = 0;
  int          core_low_edges  = 0;
  int          core_high_edges = 0;
  int          ddc_edges       = 0;
  logic        offered_held    = 1'b0;
  logic [35:0] offered_data    = '0;

  always @(posedge clk_ddc) begin : sample_monitor
    bit blocked;

    ddc_edges = ddc_edges + 1;
    if (!rst_ddc_n) begin
      if (ddc_high_edges > 0)
        ddc_low_edges = 0;
      ddc_low_edges  = ddc_low_edges + 1;
      ddc_high_edges = 0;
    end else if (ddc_high_edges < 1000) begin
      ddc_high_edges = ddc_high_edges + 1;
    end
    if (!rst_core_n) begin
      if (core_high_edges > 0)
        core_low_edges = 0;
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges = core_high_edges + 1;
    end

    // blocked cycles of the port
    blocked = (!rst_ddc_n && ddc_low_edges >= 4) || (rst_ddc_n && ddc_high_edges <= 2)
           || (!rst_core_n && core_low_edges >= 3) || (rst_core_n && core_high_edges <= 2);

    if (ddc_edges >= 3) begin
      if ($isunknown(smp_ready))
        report_error("smp_ready is unknown");
      else if (blocked && smp_ready)
        report_error($sformatf("smp_ready high while the port is blocked by reset (rst_ddc_n %b, rst_core_n %b)",
                               rst_ddc_n, rst_core_n));
    end

    // source rule: valid and data held until the transfer
    if (rst_ddc_n && rst_core_n && offered_held && (!smp_valid || smp_data != offered_data))
      report_error("bench source withdrew or changed a beat before the transfer");
    offered_held = smp_valid && !smp_ready && rst_ddc_n && rst_core_n;
    offered_data = smp_data;
  end

  // ---------------------------------------------------------------------------
  // Result sink
  // ---------------------------------------------------------------------------

  int sink_mode          = SINK_ALWAYS;
  int sink_ready_percent = 100;
  int sink_segment       = 0;
  int sink_transfers     = 0;
  int sink_stall_after   = -1;
  int sink_stall_cycles  = 0;

  always @(posedge clk_core) begin : sink
    if (res_valid && res_ready)
      sink_transfers = sink_transfers + 1;

    // one long stall after a given number of transfers
    if (sink_transfers == sink_stall_after && sink_stall_cycles > 0) begin
      sink_stall_cycles = sink_stall_cycles - 1;
      res_ready <= 1'b0;
    end else begin
      case (sink_mode)
        SINK_RANDOM: begin
          if (sink_segment == 0) begin
            case (random_below(sink_random, 8))
              0:       sink_ready_percent = 0;
              1:       sink_ready_percent = 25;
              2:       sink_ready_percent = 50;
              3, 4:    sink_ready_percent = 90;
              default: sink_ready_percent = 100;
            endcase
            sink_segment = 1 + random_below(sink_random, (sink_ready_percent == 0) ? 64 : 400);
          end
          sink_segment = sink_segment - 1;
          res_ready <= random_below(sink_random, 100) < sink_ready_percent;
        end

        // ready only after valid was seen, dropped after every transfer
        SINK_LAZY: res_ready <= res_valid && !res_ready;

        default: res_ready <= 1'b1;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Result port checks
  // ---------------------------------------------------------------------------

  logic [63:0] held_data           = '0;
  logic        held_last           = 1'b0;
  logic        held_valid          = 1'b0;
  int          result_beat         = 0;
  int          packets_received    = 0;
  int          core_edges_in_reset = 0;
  longint      last_packet_end     = -1;
  longint      pulse_cycles        = 0;
  int          pulse_intervals     = 0;
  int          stall_cycles        = 0;

  function automatic string header_text(input logic [63:0] header);
    return $sformatf("pulse %0d pol %0d code %0d N %0d P %0d sat %0d err %0d gates %0d (raw %h)", header[63:48],
                     header[47], header[46], header[45:44], header[30:28], header[43], header[42], header[41:32], header);
  endfunction

  task automatic check_result_beat();
    int          slot;
    int          bank;
    int          packet;
    logic [63:0] expected;
    logic [63:0] received;

    if (res_last !== (result_beat == PACKET_BEATS - 1))
      report_error($sformatf("res_last %b on beat %0d of a packet", res_last, result_beat));

    if (expect_head == expect_tail) begin
      if (result_beat == 0)
        report_error($sformatf("unexpected packet: %s", header_text(res_data)));
    end else begin
      slot     = expect_head % EXPECT_DEPTH;
      bank     = expect_bank[slot];
      packet   = expect_packet[slot];
      expected = result_at(bank, packet * PACKET_BEATS + result_beat);
      received = res_data;
      if (result_beat == 0 && expect_mask[slot]) begin
        expected[DECODE_ERROR_BIT] = 1'b0;
        received[DECODE_ERROR_BIT] = 1'b0;
      end
      if (received !== expected) begin
        if (result_beat == 0)
          report_error($sformatf("case %s packet %0d header: got %s, expected %s", case_name[bank], packet,
                                 header_text(res_data), header_text(result_at(bank, packet * PACKET_BEATS))));
        else
          report_error($sformatf("case %s packet %0d gate %0d: got %h, expected %h", case_name[bank], packet,
                                 result_beat - 1, res_data, expected));
      end
    end

    if (result_beat == PACKET_BEATS - 1) begin
      result_beat      = 0;
      packets_received = packets_received + 1;
      if (expect_head != expect_tail)
        expect_head = expect_head + 1;
      if (last_packet_end >= 0) begin
        pulse_intervals = pulse_intervals + 1;
        if (core_cycle - last_packet_end > pulse_cycles)
          pulse_cycles = core_cycle - last_packet_end;
      end
      last_packet_end = core_cycle;
    end else begin
      result_beat = result_beat + 1;
    end
  endtask

  always @(posedge clk_core) begin : result_monitor
    core_cycle = core_cycle + 1;

    if (!rst_core_n) begin
      core_edges_in_reset = core_edges_in_reset + 1;
      if ((core_edges_in_reset >= 2 || core_cycle > 8) && (res_valid !== 1'b0 || res_last !== 1'b0 || res_data !== '0))
        report_error("res_valid, res_last or res_data not 0 during rst_core_n");
      held_valid      = 1'b0;
      result_beat     = 0;
      last_packet_end = -1;
    end else if (core_cycle > 2) begin
      core_edges_in_reset = 0;

      if ($isunknown(res_valid) || $isunknown(res_last))
        report_error("res_valid or res_last is unknown");
      if (!res_valid && (res_data != '0 || res_last))
        report_error($sformatf("res_data %h or res_last %b not 0 while res_valid is low", res_data, res_last));
      if (held_valid && (!res_valid || res_data !== held_data || res_last !== held_last))
        report_error("result beat withdrawn or changed before its transfer");

      if (res_valid && res_ready)
        check_result_beat();

      held_valid = res_valid && !res_ready;
      held_data  = res_data;
      held_last  = res_last;
    end

    // progress
    if ((res_valid && res_ready) || (smp_valid && smp_ready) || expect_head == expect_tail)
      stall_cycles = 0;
    else
      stall_cycles = stall_cycles + 1;
    if (stall_cycles == STALL_LIMIT) begin
      report_error($sformatf("no progress for %0d core cycles, %0d packets still expected, beat %0d of %0d offered",
                             STALL_LIMIT, expect_tail - expect_head, source_index, source_end));
      end_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Moves a reset edge at least 30 ps away from both clock edges to avoid a race in zero-delay simulation.
  task automatic clear_of_clock_edges();
    real core_phase;
    real ddc_phase;

    core_phase = $realtime - last_core_rise;
    ddc_phase  = $realtime - last_ddc_rise;
    while (core_phase < 0.03 || core_phase > core_period - 0.03 || ddc_phase < 0.03 || ddc_phase > ddc_period - 0.03) begin
      #(0.05);
      core_phase = $realtime - last_core_rise;
      ddc_phase  = $realtime - last_ddc_rise;
    end
  endtask

  task automatic pulse_core_reset(input real delay_ns);
    #(delay_ns > 0.05 ? delay_ns : 0.05);
    clear_of_clock_edges();
    rst_core_n          = 1'b0;
    expect_head         = expect_tail;
    core_reset_accepted = source_accepted;
    #(0.1);
    if (res_valid !== 1'b0)
      report_error("res_valid did not fall at once with rst_core_n");
    #(reset_length - 0.1);
    clear_of_clock_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ddc_reset(input real delay_ns);
    #(delay_ns > 0.05 ? delay_ns : 0.05);
    clear_of_clock_edges();
    rst_ddc_n = 1'b0;
    #(reset_length);
    clear_of_clock_edges();
    rst_ddc_n = 1'b1;
  endtask

  // Each pin is asserted after its own delay and held for the minimum length. The source takes the
  // given program 2.5 clk_ddc periods into the reset, once its last beat can no longer be accepted,
  // and offers its first beat in the first clk_ddc cycle after the last release.
  task automatic pulse_resets(input bit use_core, input real core_delay, input bit use_ddc, input real ddc_delay,
                              input int bank, input int first, input int last_plus_one);
    fork
      if (use_core) pulse_core_reset(core_delay);
      if (use_ddc) pulse_ddc_reset(ddc_delay);
      begin
        wait (!rst_core_n || !rst_ddc_n);
        #(2.5 * ddc_period);
        next_bank    = bank;
        next_first   = first;
        next_end     = last_plus_one;
        next_program = 1'b1;
      end
    join
  endtask

  bit tests_started = 1'b0;

  task automatic initial_reset();
    tests_started = 1'b1;
    #(0.1);
    rst_core_n = 1'b0;
    rst_ddc_n  = 1'b0;
    #(reset_length + ddc_period);
    clear_of_clock_edges();
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
  endtask

  // Waits for the next beat accepted after the given count, or for the timeout, and returns the
  // time of that transfer. It polls because a disable fork here would also stop the clock processes.
  task automatic next_transfer(input int after_count, input real timeout_ns, output realtime transfer_time);
    realtime deadline;

    deadline = $realtime + timeout_ns;
    while (source_accepted <= after_count && $realtime < deadline)
      #(0.1);
    if (source_accepted > after_count)
      transfer_time = last_accept_time;
    else
      transfer_time = $realtime;
  endtask

  function automatic real random_fraction_ns(input real span);
    return (1 + random_below(test_random, 998)) * span / 1000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic finish_test(input int tail_cycles);
    wait (source_index >= source_end && !next_program && !then_program);
    wait (expect_head == expect_tail);
    wait_core_cycles(tail_cycles);
    if (result_beat != 0)
      report_error($sformatf("packet ended after %0d beats without res_last", result_beat));
  endtask

  // A test that follows another in the same run pulses both resets together, which leaves no decode
  // error behind. Its packets must be expected only after that reset, which clears the queue.
  task automatic start_traffic(input int bank, input int first, input int last_plus_one);
    real offset;

    if (tests_started) begin
      offset = random_fraction_ns(core_period);
      pulse_resets(1'b1, offset, 1'b1, offset, bank, first, last_plus_one);
    end else begin
      initial_reset();
      start_source(bank, first, last_plus_one);
    end
  endtask

  task automatic play_case(input string name, input int gap_percent, input int mode, input int tail_cycles);
    load_case(0, name);
    source_gap_percent = gap_percent;
    sink_mode          = mode;
    expect_packets(0, 0, packet_total[0], 1'b0);
    initial_reset();
    start_source(0, 0, beat_total[0]);
    finish_test(tail_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    load_case(0, "workload");
    if (packet_total[0] < 4)
      report_error("the workload case needs at least four packets");
    expect_packets(0, 0, packet_total[0], 1'b0);
    initial_reset();
    start_source(0, 0, beat_total[0]);

    wait (source_index >= source_end);
    wait (expect_head == expect_tail);
    wait_core_cycles(200);
    $display("FIGURE pulse_cycles %0d", pulse_cycles);
    if (pulse_intervals < 3)
      report_error($sformatf("only %0d intervals between packets measured", pulse_intervals));
    if (pulse_cycles > longint'(PULSE_CYCLE_LIMIT))
      report_error($sformatf("%0d cycles between packets, limit %0d", pulse_cycles, PULSE_CYCLE_LIMIT));
    finish_test(0);
  endtask

  // The sink stops in the middle of packet 0 until the copy-out of pulse 1 waits behind that drain and
  // pulse 2 has loaded, so forward 0 of pulse 2 has to wait for the copy-out.
  task automatic run_lazy_sink();
    sink_stall_after  = 100;
    sink_stall_cycles = LONG_STALL_CYCLES;
    fork
      begin
        wait (sink_transfers == sink_stall_after);
        wait (sink_stall_cycles == 0);
        if (source_index < source_end)
          report_error("the last pulse did not load while the sink was stopped");
      end
    join_none
    play_case("mixed", 0, SINK_LAZY, 2000);
  endtask

  // rst_core_n during the processing of pulse 0, then during the drain of packet 0 of a second pass,
  // then swept over the FIFO write pointer and the cycles of a crossing during replica loads
  task automatic run_reset_core();
    localparam int SWEEP = 10;
    realtime       transfer_time;
    int            drain_beat;
    int            prefix_end;
    int            pointer;

    load_case(0, "workload");
    load_case(1, "restart");
    if (header_total[0] < 2 || packet_total[0] != header_total[0])
      report_error("the workload case needs two or more pulses and one packet for each");
    expect_packets(0, 0, packet_total[0], 1'b0);
    initial_reset();
    start_source(0, 0, beat_total[0]);

    // during processing
    wait (source_index > header_index[0][0] + 512);
    wait_core_cycles(2000 + random_below(test_random, 10000));
    pulse_resets(1'b1, random_fraction_ns(core_period), 1'b0, 0.0, 0, 0, beat_total[0]);
    expect_packets(0, 0, packet_total[0], 1'b0);
    $display("ros_tb: rst_core_n pulsed during processing, %0d packets received", packets_received);

    // during the drain of packet 1, timed from a beat in transfer
    drain_beat = 64 + random_below(test_random, 300);
    wait (packets_received >= 1 && result_beat >= drain_beat);
    next_transfer(source_accepted, 4 * ddc_period, transfer_time);

    // A workload pulse ahead of the restart case finds both replicas invalid and must leave no trace.
    next_then_bank  = 1;
    next_then_first = 0;
    next_then_end   = beat_total[1];
    next_then       = 1'b1;
    pulse_resets(1'b1, transfer_time + random_below(test_random, 8) * core_period + random_fraction_ns(core_period)
                 - $realtime, 1'b0, 0.0, 0, header_index[0][1], header_index[0][1] + 513);
    $display("ros_tb: rst_core_n pulsed during a drain, %0d packets received", packets_received);
    expect_packets(1, 0, packet_total[1], 1'b0);
    wait (source_index >= source_end && !next_program && !then_program);
    wait (expect_head == expect_tail);

    // Each reset finds the write pointer at another value. No beat written before it may reach the
    // decoder afterwards, so the first pulse of the configuration case comes out without an error.
    load_case(1, "config");
    prefix_end = header_index[1][1];
    for (int step = 0; step < SWEEP; step++) begin
      pointer = (5 * step + 1) % 16;
      start_source(1, 0, prefix_end);
      wait (source_index >= 300 && (source_accepted - core_reset_accepted) % 16 == pointer);
      transfer_time = last_accept_time;
      pulse_resets(1'b1, transfer_time + (step % 5) * core_period + random_fraction_ns(core_period) - $realtime, 1'b0,
                   0.0, 1, 0, prefix_end);
      expect_packets(1, 0, 1, 1'b0);
      wait (source_index >= source_end && !next_program);
      wait (expect_head == expect_tail);
      $display("ros_tb: rst_core_n pulsed %0d clk_core cycles after write %0d of the FIFO", step % 5, pointer);
    end
    finish_test(2000);
  endtask

  // rst_ddc_n swept over the clk_core cycles of a beat's crossing, each time during the load of one
  // pulse. The step before the last starts the resume case, so the last step cuts its first pulse
  // after its configuration beats. One more reset follows while the stream is idle.
  task automatic run_reset_ddc();
    localparam int SWEEP = 10;
    realtime       transfer_time;
    int            pulse;
    int            sample;
    int            cut_bank;
    int            cut_header;

    load_case(0, "workload");
    load_case(1, "resume");
    if (header_total[0] < 2 || packet_total[0] != header_total[0])
      report_error("the workload case needs two or more pulses and one packet for each");
    if (header_total[1] != 3 || packet_total[1] != 2)
      report_error("the resume case needs three pulses, of which the first is cut");
    pulse = 1;
    expect_packets(0, 0, pulse, 1'b1);
    initial_reset();
    start_source(0, 0, header_index[0][pulse] + 513);

    for (int step = 0; step < SWEEP; step++) begin
      cut_bank   = (step == SWEEP - 1) ? 1 : 0;
      cut_header = (step == SWEEP - 1) ? header_index[1][0] : header_index[0][pulse];
      sample     = 16 + random_below(test_random, 240);
      wait (!next_program);
      wait (source_bank == cut_bank && source_index > cut_header + 1 + sample);
      transfer_time = last_accept_time;
      if (step == SWEEP - 2)
        pulse_resets(1'b0, 0.0, 1'b1, transfer_time + step * core_period + random_fraction_ns(core_period) - $realtime,
                     1, 0, header_index[1][1]);
      else if (step == SWEEP - 1)
        pulse_resets(1'b0, 0.0, 1'b1, transfer_time + step * core_period + random_fraction_ns(core_period) - $realtime,
                     1, header_index[1][1], header_index[1][2]);
      else
        pulse_resets(1'b0, 0.0, 1'b1, transfer_time + step * core_period + random_fraction_ns(core_period) - $realtime,
                     0, header_index[0][pulse], header_index[0][pulse] + 513);
      $display("ros_tb: rst_ddc_n pulsed %0d clk_core cycles after the transfer of sample %0d", step, sample);
    end
    expect_packets(1, 0, packet_total[1], 1'b0);

    // idle stream: the FIFO has emptied into the decoder
    wait (!next_program && source_index >= source_end);
    wait_core_cycles(100);
    pulse_resets(1'b0, 0.0, 1'b1, random_fraction_ns(ddc_period), 1, header_index[1][2], beat_total[1]);
    $display("ros_tb: rst_ddc_n pulsed while the stream was idle");
    finish_test(2000);
  endtask

  // Both resets, together or overlapping, after random traffic of random length
  task automatic run_reset_both();
    localparam int EPISODES = 10;
    realtime       transfer_time;
    real           offset;
    real           overlap;
    int            traffic_cycles;

    load_case(0, "workload");
    load_case(1, "restart");
    source_gap_percent = 10;
    sink_mode          = SINK_RANDOM;
    expect_packets(0, 0, packet_total[0], 1'b1);
    initial_reset();
    start_source(0, 0, beat_total[0]);

    for (int episode = 0; episode < EPISODES; episode++) begin
      if (episode == 3 || episode == 7)
        traffic_cycles = 17000 + random_below(test_random, 5000);
      else
        traffic_cycles = 200 + random_below(test_random, 5000);
      wait_core_cycles(traffic_cycles);
      next_transfer(source_accepted, 2000 * core_period, transfer_time);
      offset  = transfer_time + episode * core_period + random_fraction_ns(core_period) - $realtime;
      overlap = (0.2 + random_below(test_random, 600) / 1000.0) * reset_length;

      // the last episode asserts and releases both pins together
      if (episode == EPISODES - 1)
        pulse_resets(1'b1, offset, 1'b1, offset, 1, 0, beat_total[1]);
      else if (episode % 3 == 0)
        pulse_resets(1'b1, offset, 1'b1, offset, 0, 0, beat_total[0]);
      else if (episode % 3 == 1)
        pulse_resets(1'b1, offset, 1'b1, offset + overlap, 0, 0, beat_total[0]);
      else
        pulse_resets(1'b1, offset + overlap, 1'b1, offset, 0, 0, beat_total[0]);
      $display("ros_tb: both resets pulsed after %0d cycles of traffic, pattern %0d, %0d packets received",
               traffic_cycles, episode % 3, packets_received);
      if (episode == EPISODES - 1)
        expect_packets(1, 0, packet_total[1], 1'b0);
      else
        expect_packets(0, 0, packet_total[0], 1'b1);
    end

    finish_test(2000);
  endtask

  // ---------------------------------------------------------------------------
  // Profile gain
  // ---------------------------------------------------------------------------

  task automatic play_gain_case(input string name);
    load_case(0, name);
    source_gap_percent = 0;
    sink_mode          = SINK_ALWAYS;
    sink_stall_cycles  = 0;
    start_traffic(0, 0, beat_total[0]);
    expect_packets(0, 0, packet_total[0], 1'b0);
    finish_test(2000);
  endtask

  // packets and beats taken by the sink at each accepted control word
  int control_seen = 0;
  int control_packets [CONTROL_WATCH];
  int control_beats   [CONTROL_WATCH];

  always @(posedge clk_ddc) begin : control_monitor
    if (rst_ddc_n && rst_core_n && smp_valid && smp_ready && smp_data[35:32] == 4'h6 && control_seen < CONTROL_WATCH) begin
      control_packets[control_seen] = packets_received;
      control_beats[control_seen]   = result_beat;
      control_seen                  = control_seen + 1;
    end
  end

  // The sink stops 100 beats into the second packet. The control word after the third pulse then
  // arrives while that pulse is in flight and the second packet is still being drained. The one
  // between the first two pulses arrives while the first is in flight.
  task automatic run_gain_timing();
    int packets_before;
    int control_first;

    load_case(0, "gain_timing");
    if (header_total[0] != 4 || packet_total[0] != 4)
      report_error("the gain_timing case needs four pulses and one packet for each");
    source_gap_percent = 0;
    sink_mode          = SINK_ALWAYS;
    packets_before     = packets_received;
    control_first      = control_seen;
    sink_stall_after   = sink_transfers + PACKET_BEATS + 100;
    sink_stall_cycles  = TIMING_STALL;
    start_traffic(0, 0, beat_total[0]);
    expect_packets(0, 0, packet_total[0], 1'b0);
    finish_test(2000);

    // setup, between the pair, during the drain
    if (control_seen - control_first != 3) begin
      report_error($sformatf("%0d control words accepted, expected 3", control_seen - control_first));
    end else begin
      if (control_packets[control_first + 1] != packets_before || control_beats[control_first + 1] != 0)
        report_error("the control word between the pair did not arrive while the first pulse was in flight");
      else
        $display("ros_tb: control word accepted while pulse 0 was in flight, before its packet");
      if (control_packets[control_first + 2] != packets_before + 1 || control_beats[control_first + 2] == 0)
        report_error($sformatf("the last control word arrived after %0d packets and %0d beats, not in the drain of packet 1",
                               control_packets[control_first + 2] - packets_before, control_beats[control_first + 2]));
      else
        $display("ros_tb: control word accepted in the drain of packet 1 at beat %0d, pulse 2 in flight",
                 control_beats[control_first + 2]);
    end
  endtask

  // rst_ddc_n alone, with P set and the stream idle, keeps P. A later rst_core_n during a pulse at
  // that P returns it to 0 for the next pulse, which has no control word.
  task automatic run_gain_reset();
    load_case(0, "gain_keep");
    load_case(1, "gain_restart");
    if (header_total[0] != 2 || packet_total[0] != 2 || packet_total[1] != 1)
      report_error("the gain_keep case needs two pulses and gain_restart one packet");
    source_gap_percent = 0;
    sink_mode          = SINK_ALWAYS;
    sink_stall_cycles  = 0;
    start_traffic(0, 0, header_index[0][1]);
    expect_packets(0, 0, packet_total[0], 1'b0);

    wait (!next_program && source_index >= source_end);
    wait_core_cycles(100);
    pulse_resets(1'b0, 0.0, 1'b1, random_fraction_ns(ddc_period), 0, header_index[0][1], beat_total[0]);
    $display("ros_tb: rst_ddc_n pulsed with P set and the stream idle");
    wait (!next_program && source_index >= source_end);
    wait (expect_head == expect_tail);

    // The case is replayed and cut while its first pulse is processed and the second header waits.
    // Both are lost, long before the first packet could leave.
    start_source(0, 0, beat_total[0]);
    wait (source_index >= header_index[0][0] + 513);
    wait_core_cycles(1000 + random_below(test_random, 4000));
    pulse_resets(1'b1, random_fraction_ns(core_period), 1'b0, 0.0, 1, 0, beat_total[1]);
    expect_packets(1, 0, packet_total[1], 1'b0);
    $display("ros_tb: rst_core_n pulsed during a pulse at P set, %0d packets received", packets_received);
    finish_test(2000);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "backpressure": play_case(stalled_case, 25, SINK_RANDOM, 2000);
      "lazy_sink":    run_lazy_sink();
      "config":       play_case("config", 0, SINK_ALWAYS, 2000);
      "errors":       play_case("errors", 0, SINK_ALWAYS, 18000);
      "fullscale":    play_case("fullscale", 0, SINK_ALWAYS, 2000);
      "replica":      play_case("replica", 0, SINK_ALWAYS, 2000);
      "guard":        play_case("guard", 0, SINK_ALWAYS, 2000);
      "reset_core":   run_reset_core();
      "reset_ddc":    run_reset_ddc();
      "reset_both":   run_reset_both();
      "gain_control": play_gain_case("gain_control");
      "gain_timing":  run_gain_timing();
      "gain_reset":   run_gain_reset();
      "gain_scale": begin
        play_gain_case("gain_scale");
        play_gain_case("gain_headroom");
      end
      "gain_clip": begin
        play_gain_case("gain_clip");
        play_gain_case("gain_last");
      end
      default: begin
        report_error($sformatf("unknown test %s", name));
        end_run();
      end
    endcase
  endtask

  initial begin : main
    read_options();
    fork
      drive_core_clock();
      drive_ddc_clock();
      watchdog(4.0e6);
    join_none

    // first test, then the optional second
    run_test(test_name);
    if (then_name != "")
      run_test(then_name);
    end_run();
  end

endmodule
