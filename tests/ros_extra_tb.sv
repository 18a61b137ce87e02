// -----------------------------------------------------------------------------
// ros_extra_tb.sv  Second testbench: drain rate, held header, cases, clk_ddc cuts
// -----------------------------------------------------------------------------

module ros_extra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int BEAT_DEPTH        = 65536;
  localparam int PACKET_BEATS      = 513;
  localparam int BLOCK_BEATS       = 513;
  localparam int RESULT_DEPTH      = 64 * PACKET_BEATS;
  localparam int HEADER_DEPTH      = 256;
  localparam int PULSES            = 3;
  localparam int PULSE_CYCLE_LIMIT = 17500;
  localparam int DDC_PERIOD_PS     = 16667;
  localparam int RESET_DDC_PERIODS = 4;
  localparam int ERROR_LIMIT       = 20;
  localparam int TAIL_CYCLES       = 2000;
  localparam int WATCHDOG_CYCLES   = 200000;
  localparam int IDLE_CYCLES       = 200;
  localparam int FALL_MIN_PS       = 200;
  localparam int FALL_MAX_PS       = 4000;
  localparam int OFFER_LEAD_PS     = 2000;
  localparam int TWICE_TRIALS      = 29;
  localparam int RELEASE_CLEAR_PS  = 300;

  // first edge at which smp_ready is high after a clk_ddc reset that counts,
  // and after one that falls before smp_ready has risen from the reset before
  localparam int READY_BOUND       = 14;
  localparam int READY_BOUND_TWICE = 19;

  // A cut control word that wrongly takes effect sets N = 3, and its pulse
  // then needs about 21,600 cycles from the last sample to the last beat.
  // The wait for a packet covers that, so the log shows the wrong header.
  localparam int CUT_PACKET_CYCLES = 25000;

  // Once res_ready has been high for this many cycles inside a packet, a beat
  // must leave in every cycle. The interface gives no restart time after
  // backpressure, so the limit is twice the drain path of one read: read
  // issue, macro access, capture at the macro pins and the skid buffer.
  localparam int RESTART_CYCLES    = 8;

  localparam string CASE_DIR = "tests/cases/";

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

  string       test_name      = "drain_rate";
  string       case_name      = "workload";
  string       twice_kind     = "pulse";
  int unsigned seed           = 1;
  real         period_ns      = 7.5;
  int          core_period_ps = 7500;
  int          ddc_phase_ps   = 0;
  int unsigned sink_random    = 1;
  int          error_count    = 0;
  longint      core_cycle     = 0;

  task automatic read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("kind=%s", twice_kind));
    if (test_name == "ddc_cut" || test_name == "ddc_kept")
      case_name = test_name;
    if (test_name == "ddc_twice")
      case_name = {"ddc_twice_", twice_kind};
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = int'(period_ns * 1000.0);

    // clk_ddc edges kept 0.4 ns clear of clk_core edges
    ddc_phase_ps = 1000 + (seed * 7919) % (DDC_PERIOD_PS - 2000);
    while ((ddc_phase_ps % (core_period_ps / 2)) < 400 || (ddc_phase_ps % (core_period_ps / 2)) > core_period_ps / 2 - 400)
      ddc_phase_ps = ddc_phase_ps + 500;

    sink_random = 32'hC2B2AE35 ^ (seed * 32'h27D4EB2F);
    if (sink_random == 0)
      sink_random = 1;
    $display("ros_extra_tb: test %s case %s seed %0d clk_core %0d ps phase %0d ps", test_name, case_name, seed,
             core_period_ps, ddc_phase_ps);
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
      #(high);
      clk_core = 1'b0;
    end
  endtask

  task automatic drive_ddc_clock();
    real high = (DDC_PERIOD_PS / 2) / 1000.0;
    real low  = (DDC_PERIOD_PS - DDC_PERIOD_PS / 2) / 1000.0;

    #(ddc_phase_ps / 1000.0);
    forever begin
      clk_ddc = 1'b1;
      #(high);
      clk_ddc = 1'b0;
      #(low);
    end
  endtask

  function automatic int random_between(input int low, input int high);
    sink_random = sink_random ^ (sink_random << 13);
    sink_random = sink_random ^ (sink_random >> 17);
    sink_random = sink_random ^ (sink_random << 5);
    return low + int'(sink_random % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Errors and the end of a run
  // ---------------------------------------------------------------------------

  task automatic report_error(input string message);
    error_count = error_count + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("ros_extra_tb: stopped after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic end_run();
    if (error_count == 0) begin
      $display("ros_extra_tb: %s passed, %0d packets, %0d core cycles", test_name, packets_received, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("ros_extra_tb: %s failed with %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // A run that sets watchdog_start restarts the count.
  longint watchdog_start = 0;

  task automatic watchdog();
    do
      @(posedge clk_core);
    while (core_cycle < watchdog_start + WATCHDOG_CYCLES);
    $display("ERROR at %0.3f ns: watchdog expired after %0d cycles, %0d of %0d packets received", $realtime,
             WATCHDOG_CYCLES, packets_received, packets_expected);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Vector files
  // ---------------------------------------------------------------------------

  // Bit 36 of a beat and bit 64 of a result mark entries that the file did not fill.
  logic [36:0] beats   [BEAT_DEPTH];
  logic [64:0] results [RESULT_DEPTH];
  int          beat_total    = 0;
  int          result_total  = 0;
  int          header_total  = 0;
  int          header_index  [HEADER_DEPTH];

  task automatic load_case(input string name);
    string beat_path   = {CASE_DIR, name, ".beats.hex"};
    string result_path = {CASE_DIR, name, ".results.hex"};
    int    handle;

    foreach (beats[i])
      beats[i] = {1'b1, 36'h0};
    foreach (results[i])
      results[i] = {1'b1, 64'h0};

    handle = $fopen(beat_path, "r");
    if (handle == 0) begin
      $display("ERROR: %s not found", beat_path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    handle = $fopen(result_path, "r");
    if (handle == 0) begin
      $display("ERROR: %s not found", result_path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);

    $readmemh(beat_path, beats);
    $readmemh(result_path, results);
    while (beat_total < BEAT_DEPTH && !beats[beat_total][36])
      beat_total = beat_total + 1;
    while (result_total < RESULT_DEPTH && !results[result_total][64])
      result_total = result_total + 1;
    for (int i = 0; i < beat_total; i++)
      if (beats[i][35:32] == 4'h1 && header_total < HEADER_DEPTH) begin
        header_index[header_total] = i;
        header_total = header_total + 1;
      end

    if (beat_total == 0 || result_total % PACKET_BEATS != 0 || result_total / PACKET_BEATS != header_total)
      report_error($sformatf("case %s: %0d beats, %0d pulse headers and %0d result beats do not match", name,
                             beat_total, header_total, result_total));
    $display("ros_extra_tb: case %s, %0d beats, %0d pulse headers", name, beat_total, header_total);
  endtask

  // ---------------------------------------------------------------------------
  // Sample source
  // ---------------------------------------------------------------------------

  int source_index = 0;
  int source_end   = 0;

  // one beat in every clk_ddc cycle, held until taken
  always @(posedge clk_ddc) begin : source
    if (smp_valid && smp_ready)
      source_index = source_index + 1;

    if (!rst_ddc_n || !rst_core_n) begin
      smp_valid <= 1'b0;
      smp_data  <= '0;
    end else if (source_index < source_end) begin
      smp_valid <= 1'b1;
      smp_data  <= beats[source_index][35:0];
    end else begin
      smp_valid <= 1'b0;
      smp_data  <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Result sink
  // ---------------------------------------------------------------------------

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_BURSTS = 1;

  int sink_mode      = SINK_ALWAYS;
  int sink_transfers = 0;
  int sink_countdown = 0;
  int sink_stop_at   = -1;
  bit sink_stopped   = 1'b0;
  bit sink_held      = 1'b0;

  // Bursts: stalls of 2 to 48 cycles, each followed by ready for 16 to 200 cycles.
  always @(posedge clk_core) begin : sink
    if (res_valid && res_ready)
      sink_transfers = sink_transfers + 1;

    // a stop takes effect at the edge of the given transfer
    if (sink_transfers == sink_stop_at) begin
      sink_held    = 1'b1;
      sink_stop_at = -1;
    end

    if (sink_held) begin
      res_ready <= 1'b0;
    end else if (sink_mode == SINK_BURSTS) begin
      if (sink_countdown == 0) begin
        sink_stopped   = !sink_stopped;
        sink_countdown = sink_stopped ? random_between(2, 48) : random_between(16, 200);
      end
      sink_countdown = sink_countdown - 1;
      res_ready <= !sink_stopped;
    end else begin
      res_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Result port checks
  // ---------------------------------------------------------------------------

  int          result_beat      = 0;
  int          packets_received = 0;
  int          packets_expected = 0;
  int          packets_missed   = 0;
  bit          packet_summary   = 1'b0;
  int          differing_beats  = 0;
  logic [63:0] packet_header    = '0;
  int          ready_cycles     = 0;
  int          longest_restart  = 0;
  int          restart_gap      = 0;
  logic        held_valid       = 1'b0;
  logic [63:0] held_data        = '0;
  logic        held_last        = 1'b0;

  function automatic string header_text(input logic [63:0] header);
    return $sformatf("pulse %0d pol %0d code %0d N %0d P %0d sat %0d err %0d gates %0d", header[63:48], header[47],
                     header[46], header[45:44], header[30:28], header[43], header[42], header[41:32]);
  endfunction

  // With packet_summary set, differing beats are only counted, and the run
  // reports each packet as a whole. A missed packet keeps its results entry.
  task automatic check_transfer();
    logic [63:0] expected;
    int          packet = packets_received + packets_missed;

    if (res_last !== (result_beat == PACKET_BEATS - 1))
      report_error($sformatf("res_last %b on beat %0d of packet %0d", res_last, result_beat, packet));
    if (result_beat == 0) begin
      packet_header   = res_data;
      differing_beats = 0;
    end
    if (packet >= packets_expected) begin
      if (result_beat == 0)
        report_error($sformatf("unexpected packet: %s", header_text(res_data)));
    end else begin
      expected = results[packet * PACKET_BEATS + result_beat][63:0];
      if (res_data !== expected) begin
        differing_beats = differing_beats + 1;
        if (!packet_summary) begin
          if (result_beat == 0)
            report_error($sformatf("packet %0d header: got %s, expected %s", packet, header_text(res_data),
                                   header_text(expected)));
          else
            report_error($sformatf("packet %0d gate %0d: got %h, expected %h", packet, result_beat - 1, res_data,
                                   expected));
        end
      end
    end

    if (result_beat == PACKET_BEATS - 1) begin
      result_beat      = 0;
      packets_received = packets_received + 1;
    end else begin
      result_beat = result_beat + 1;
    end
  endtask

  always @(posedge clk_core) begin : result_monitor
    core_cycle = core_cycle + 1;

    if (rst_core_n && core_cycle > 2) begin
      if ($isunknown(res_valid) || $isunknown(res_last))
        report_error("res_valid or res_last is unknown");
      if (!res_valid && (res_data != '0 || res_last))
        report_error($sformatf("res_data %h or res_last %b while res_valid is low", res_data, res_last));
      if (held_valid && (!res_valid || res_data !== held_data || res_last !== held_last))
        report_error("result beat withdrawn or changed before its transfer");

      // drain rate inside a packet
      ready_cycles = res_ready ? ready_cycles + 1 : 0;
      if (result_beat != 0 && res_ready && !res_valid) begin
        restart_gap = restart_gap + 1;
        if (ready_cycles > RESTART_CYCLES)
          report_error($sformatf("no beat %0d cycles after res_ready rose, beat %0d of packet %0d", ready_cycles,
                                 result_beat, packets_received));
      end else if (res_valid) begin
        if (restart_gap > longest_restart)
          longest_restart = restart_gap;
        restart_gap = 0;
      end

      if (res_valid && res_ready)
        check_transfer();

      held_valid = res_valid && !res_ready;
      held_data  = res_data;
      held_last  = res_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic reset_and_start(input int last_plus_one);
    #(0.1);
    rst_core_n = 1'b0;
    rst_ddc_n  = 1'b0;
    #((RESET_DDC_PERIODS + 1) * DDC_PERIOD_PS / 1000.0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
    source_end = last_plus_one;
  endtask

  task automatic finish_test();
    wait (packets_received + packets_missed >= packets_expected);
    repeat (TAIL_CYCLES) @(posedge clk_core);
    if (result_beat != 0)
      report_error($sformatf("packet ended after %0d beats without res_last", result_beat));
  endtask

  // The first pulses of the case, and one packet for each
  task automatic start_pulses(input int count);
    load_case(case_name);
    if (header_total < count + 1)
      report_error($sformatf("case %s needs more than %0d pulses", case_name, count));
    packets_expected = count;
    reset_and_start(header_index[count]);
  endtask

  // ---------------------------------------------------------------------------
  // clk_ddc resets around a transfer
  // ---------------------------------------------------------------------------

  // Called at a clk_ddc edge (edge 0)
  task automatic pulse_ddc_reset(input int fall_ps);
    #(fall_ps / 1000.0);
    rst_ddc_n = 1'b0;
    #(RESET_DDC_PERIODS * DDC_PERIOD_PS / 1000.0);
    rst_ddc_n = 1'b1;
  endtask

  task automatic wait_port_open();
    wait (rst_ddc_n);
    wait (smp_ready);
  endtask

  // The beat at index cut is driven here, 2 ns before clk_ddc edge k and after
  // rst_ddc_n has fallen, and only while smp_ready is high. It is therefore
  // taken at edge k or never sent, and no beat is left waiting for the end of
  // the reset.
  task automatic cut_beat(input int cut, input int edge_number, input int fall_ps, output bit taken);
    taken = 1'b0;
    @(posedge clk_ddc);
    fork
      pulse_ddc_reset(fall_ps);
      begin
        repeat (edge_number - 1) @(posedge clk_ddc);
        #((DDC_PERIOD_PS - OFFER_LEAD_PS) / 1000.0);
        if (smp_ready) begin
          source_end = cut + 1;
          smp_valid = 1'b1;
          smp_data  = beats[cut][35:0];
          @(posedge clk_ddc);
          #(0.1);
          taken = (source_index == cut + 1);
          if (!taken)
            report_error($sformatf("beat %0d offered with smp_ready high was not taken at edge %0d", cut,
                                   edge_number));
        end
      end
    join

    // a beat not offered is not sent later
    source_index = cut + 1;
    source_end   = cut + 1;
  endtask

  // The last beat before source_end transfers at edge 0.
  task automatic reset_after_last_beat(output int fall_ps);
    fall_ps = random_between(FALL_MIN_PS, FALL_MAX_PS);
    wait (source_index >= source_end);
    pulse_ddc_reset(fall_ps);
    wait_port_open();
  endtask

  // Waits for the next packet, or counts it as missed once no packet has
  // begun for the given number of cycles, and prints one line for it.
  task automatic check_next_packet(input string subcase, input int wait_cycles);
    int          packet   = packets_received + packets_missed;
    logic [63:0] expected = results[packet * PACKET_BEATS][63:0];
    int          idle     = 0;

    while (packets_received + packets_missed == packet && idle < wait_cycles) begin
      @(posedge clk_core);
      idle = (result_beat == 0) ? idle + 1 : 0;
    end

    if (packets_received + packets_missed == packet) begin
      packets_missed = packets_missed + 1;
      $display("ros_extra_tb: %s: no packet within %0d cycles: FAIL", subcase, wait_cycles);
      report_error($sformatf("%s: no packet, expected %s", subcase, header_text(expected)));
    end else if (differing_beats != 0) begin
      $display("ros_extra_tb: %s: packet %s, %0d of %0d beats differ: FAIL", subcase, header_text(packet_header),
               differing_beats, PACKET_BEATS);
      report_error($sformatf("%s: expected %s", subcase, header_text(expected)));
    end else begin
      $display("ros_extra_tb: %s: packet %s: pass", subcase, header_text(packet_header));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Short stalls with ready in between. After each stall the read side must
  // restart at the beat that the skid buffer waits for.
  task automatic run_drain_rate();
    sink_mode = SINK_BURSTS;
    start_pulses(PULSES);
    finish_test();
    $display("ros_extra_tb: longest gap inside a packet after res_ready rose: %0d cycles", longest_restart);
  endtask

  // The first stop, 100 beats into packet 0, lasts until pulse 2 has been
  // sent, so pulse 1 has finished and waits for the trip buffers. The second
  // stop leaves beats 510 to 512 of packet 0 in the output stage, so the
  // copy-out of pulse 1 runs and its header waits for a free skid entry. That
  // stop lasts one pulse limit and the copy-out, in which pulse 2 finishes
  // and its header is handed to copy-out. Packet 1 must still carry pulse 1's
  // header.
  task automatic run_header_hold();
    sink_mode = SINK_ALWAYS;
    start_pulses(PULSES);

    sink_stop_at = 100;
    wait (sink_held);
    wait (source_index >= source_end);
    repeat (1000) @(posedge clk_core);
    sink_held = 1'b0;
    $display("ros_extra_tb: sink stopped 100 beats into packet 0 until pulse %0d was sent", PULSES - 1);

    sink_stop_at = PACKET_BEATS - 3;
    wait (sink_held);
    repeat (PULSE_CYCLE_LIMIT + 1000) @(posedge clk_core);
    sink_held = 1'b0;
    if (packets_received != 0)
      report_error("packet 0 ended during the second stop");
    $display("ros_extra_tb: sink stopped with three beats of packet 0 left for %0d cycles", PULSE_CYCLE_LIMIT + 1000);
    finish_test();
  endtask

  // Every beat of the case, one packet per pulse header, sink always ready
  task automatic run_whole_case();
    sink_mode = SINK_ALWAYS;
    load_case(case_name);
    if (header_total == 0)
      report_error($sformatf("case %s has no pulse", case_name));
    packets_expected = header_total;
    reset_and_start(beat_total);
    finish_test();
  endtask

  // A setup pulse, then six beats cut by rst_ddc_n, each followed by a pulse
  // that must show the configuration and replicas from before the cut. The
  // cut beats are three control words, then three replica headers, taken at
  // clk_ddc edge 1, 2 and 3 in turn.
  task automatic run_ddc_cut();
    int    cut;
    int    last_plus_one;
    int    edge_number;
    int    fall_ps;
    bit    taken;
    string kind;
    string subcase;

    sink_mode      = SINK_ALWAYS;
    packet_summary = 1'b1;
    load_case(case_name);
    if (header_total != 7)
      report_error($sformatf("case %s has %0d pulses, expected 7", case_name, header_total));
    packets_expected = header_total;
    reset_and_start(header_index[1] - 1);
    wait (source_index >= header_index[0] + BLOCK_BEATS);
    check_next_packet("setup pulse", CUT_PACKET_CYCLES);

    for (int pulse = 1; pulse < header_total; pulse++) begin
      cut           = header_index[pulse] - 1;
      last_plus_one = (pulse + 1 < header_total) ? header_index[pulse + 1] - 1 : beat_total;
      edge_number   = 1 + (pulse - 1) % 3;
      case (beats[cut][35:32])
        4'h6:    kind = "control word";
        4'h3:    kind = beats[cut][0] ? "replica header R_D" : "replica header R_U";
        default: kind = "unknown beat";
      endcase
      if (kind == "unknown beat")
        report_error($sformatf("case %s: beat %0d before pulse %0d is neither a control word nor a replica header",
                               case_name, cut, pulse));

      // previous packet drained, decoder idle, FIFO empty
      wait (source_index >= source_end && packets_received + packets_missed == pulse);
      repeat (IDLE_CYCLES) @(posedge clk_core);

      fall_ps = random_between(FALL_MIN_PS, FALL_MAX_PS);
      cut_beat(cut, edge_number, fall_ps, taken);
      wait_port_open();
      source_end = last_plus_one;

      if (taken)
        subcase = $sformatf("k %0d, %s taken at edge %0d, rst_ddc_n %0.3f ns after edge 0", edge_number, kind,
                            edge_number, fall_ps / 1000.0);
      else
        subcase = $sformatf("k %0d, %s not offered (smp_ready low at edge %0d), rst_ddc_n %0.3f ns after edge 0",
                            edge_number, kind, edge_number, fall_ps / 1000.0);
      wait (source_index >= header_index[pulse] + BLOCK_BEATS);
      check_next_packet(subcase, CUT_PACKET_CYCLES);
    end
    finish_test();
  endtask

  // A pulse, a replica load of R_U and a control word, each with its last
  // beat taken at the clk_ddc edge just before rst_ddc_n falls. The first
  // packet and the pulse after all three must come out as the model gives.
  task automatic run_ddc_kept();
    int          load_start;
    int          fall_ps;
    logic [35:0] control;

    sink_mode      = SINK_ALWAYS;
    packet_summary = 1'b1;
    load_case(case_name);
    load_start = header_index[0] + BLOCK_BEATS;
    if (header_total != 2 || beats[load_start][35:32] != 4'h3 || beats[load_start + BLOCK_BEATS][35:32] != 4'h6
        || header_index[1] != load_start + BLOCK_BEATS + 1)
      report_error($sformatf("case %s needs a pulse, a replica load, a control word and a pulse, in that order",
                             case_name));
    packets_expected = header_total;

    reset_and_start(load_start);
    reset_after_last_beat(fall_ps);
    check_next_packet($sformatf("pulse with its last sample at edge 0, rst_ddc_n %0.3f ns later", fall_ps / 1000.0),
                      CUT_PACKET_CYCLES);

    // decoder idle before the load
    repeat (IDLE_CYCLES) @(posedge clk_core);
    source_end = load_start + BLOCK_BEATS;
    reset_after_last_beat(fall_ps);
    $display("ros_extra_tb: replica load of R_U with its last beat at edge 0, rst_ddc_n %0.3f ns later",
             fall_ps / 1000.0);

    source_end = header_index[1];
    control    = beats[header_index[1] - 1][35:0];
    reset_after_last_beat(fall_ps);
    $display("ros_extra_tb: control word N %0d P %0d G %0d at edge 0, rst_ddc_n %0.3f ns later", control[1:0],
             control[6:4], control[24:16], fall_ps / 1000.0);

    source_end = beat_total;
    wait (source_index >= beat_total);
    check_next_packet("pulse after the replica load and the control word", CUT_PACKET_CYCLES);
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Two clk_ddc resets in quick succession
  // ---------------------------------------------------------------------------

  bit twice_watch    = 1'b0;
  bit ready_risen    = 1'b0;
  int twice_edge     = 0;
  int ready_edge     = 0;
  int ready_low_edge = 0;

  always @(posedge smp_ready) ready_risen = 1'b1;

  // smp_ready comes from a register, so its value at the falling edge of
  // clk_ddc is its value at the next rising edge, without a race against the
  // port's own update there.
  logic ready_at_edge = 1'b0;
  bit   offer_pending = 1'b0;
  int   offer_index   = 0;

  always @(negedge clk_ddc) begin : offer_check
    if (twice_watch && offer_pending && source_index == offer_index)
      report_error($sformatf("beat %0d offered with smp_ready high was not taken at edge %0d", offer_index,
                             twice_edge));
    offer_pending = twice_watch && smp_valid && smp_ready;
    offer_index   = source_index;
    ready_at_edge = smp_ready;
  end

  // Edge 1 is the first clk_ddc edge after the second release.
  always @(posedge clk_ddc) begin : ready_edges
    if (twice_watch) begin
      twice_edge = twice_edge + 1;
      if (ready_at_edge && ready_edge == 0)
        ready_edge = twice_edge;
      if (!ready_at_edge && ready_edge != 0 && ready_low_edge == 0)
        ready_low_edge = twice_edge;
    end
  end

  // Gap from the first release to the second fall, in hundredths of a
  // clk_ddc period: 0.25 to 2.95 in tenths, then 3.00.
  function automatic int twice_gap(input int trial);
    return (trial == TWICE_TRIALS - 1) ? 300 : 25 + 10 * trial;
  endfunction

  // A setup pulse, then one trial for each gap. Each trial lets rst_ddc_n
  // fall and hold for the minimum twice, the second fall the gap after the
  // first release, and offers its item from the second release: a pulse, a
  // control word and a pulse, or a load of R_U and a pulse. The pulse must
  // show the item and carry the decode-error flag.
  task automatic run_ddc_twice();
    logic [3:0] first_type;
    int         start;
    int         last_plus_one;
    int         gap;
    int         gap_ps;
    int         fall_ps;
    int         bound;
    bit         risen;
    string      subcase;

    sink_mode      = SINK_ALWAYS;
    packet_summary = 1'b1;
    load_case(case_name);
    case (twice_kind)
      "pulse":   first_type = 4'h1;
      "control": first_type = 4'h6;
      "replica": first_type = 4'h3;
      default: begin
        first_type = 4'h0;
        report_error($sformatf("unknown kind %s", twice_kind));
      end
    endcase
    if (header_total != TWICE_TRIALS + 1)
      report_error($sformatf("case %s has %0d pulses, expected %0d", case_name, header_total, TWICE_TRIALS + 1));
    for (int trial = 1; trial < header_total; trial++)
      if (beats[header_index[trial - 1] + BLOCK_BEATS][35:32] != first_type)
        report_error($sformatf("case %s: item %0d does not begin with a %s beat", case_name, trial, twice_kind));
    packets_expected = header_total;

    reset_and_start(header_index[0] + BLOCK_BEATS);
    wait (source_index >= source_end);
    check_next_packet("setup pulse", CUT_PACKET_CYCLES);

    for (int trial = 1; trial < header_total; trial++) begin
      start         = header_index[trial - 1] + BLOCK_BEATS;
      last_plus_one = header_index[trial] + BLOCK_BEATS;
      gap           = twice_gap(trial - 1);
      gap_ps        = gap * DDC_PERIOD_PS / 100;

      // previous packet drained, decoder idle, FIFO empty
      wait (source_index >= source_end && packets_received + packets_missed == trial);
      repeat (IDLE_CYCLES) @(posedge clk_core);
      watchdog_start = core_cycle;

      // Move the first fall until the second release keeps clear of a clk_ddc
      // edge, so that the edge count does not rest on the order of two events
      // at one time.
      fall_ps = random_between(FALL_MIN_PS, FALL_MAX_PS);
      while ((fall_ps + gap_ps) % DDC_PERIOD_PS < RELEASE_CLEAR_PS
             || (fall_ps + gap_ps) % DDC_PERIOD_PS > DDC_PERIOD_PS - RELEASE_CLEAR_PS)
        fall_ps = fall_ps + 2 * RELEASE_CLEAR_PS;

      // two resets
      @(posedge clk_ddc);
      pulse_ddc_reset(fall_ps);
      ready_risen = 1'b0;
      #(gap_ps / 1000.0);
      risen = ready_risen;
      pulse_ddc_reset(0);

      // item offered from the second release
      twice_edge     = 0;
      ready_edge     = 0;
      ready_low_edge = 0;
      twice_watch    = 1'b1;
      source_end     = last_plus_one;
      smp_valid      = 1'b1;
      smp_data       = beats[start][35:0];
      wait (source_index >= last_plus_one);
      twice_watch = 1'b0;

      bound = risen ? READY_BOUND : READY_BOUND_TWICE;
      if (ready_edge > bound)
        report_error($sformatf("gap %0d.%02d: smp_ready first high at edge %0d, bound %0d", gap / 100, gap % 100,
                               ready_edge, bound));
      subcase = $sformatf("gap %0d.%02d, rst_ddc_n %0.3f ns after edge 0, %s, smp_ready high from edge %0d", gap / 100,
                          gap % 100, fall_ps / 1000.0, twice_kind, ready_edge);
      if (ready_low_edge != 0)
        subcase = $sformatf("%s, low again at edge %0d", subcase, ready_low_edge);
      check_next_packet(subcase, CUT_PACKET_CYCLES);
    end
    finish_test();
  endtask

  initial begin : main
    read_options();
    fork
      drive_core_clock();
      drive_ddc_clock();
      watchdog();
    join_none

    case (test_name)
      "drain_rate":  run_drain_rate();
      "header_hold": run_header_hold();
      "whole_case":  run_whole_case();
      "ddc_cut":     run_ddc_cut();
      "ddc_kept":    run_ddc_kept();
      "ddc_twice":   run_ddc_twice();
      default:       report_error($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
