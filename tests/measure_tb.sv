// -----------------------------------------------------------------------------
// measure_tb.sv  Pulse period and the first edge that can take a beat after
//                each reset
// -----------------------------------------------------------------------------
// Not a check: the figures go to the specification, sections 3.3 and 5.2.
// +iterations=N  pulse period with N iterations (default)
// +ready         each reset pin released last, 400 resets of each
// +held          rst_ddc_n near the release of a held pulse header, 100 trials
// +replica       rst_ddc_n near the release of a held replica header, 161 trials
// +twice         a second rst_ddc_n reset 0 to 12 periods after the release of
//                a first, 392 trials
// +seed=S        clk_ddc phase and the random draws
// Each reset run also watches smp_ready for 24 edges after the first edge
// that can take a beat, and counts the trials in which it is low again. The
// +twice run offers one beat from the second release and checks that the
// read side hands it to the decoder once.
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
  bit          held_run   = 1'b0;
  bit          replica_run = 1'b0;
  bit          twice_run  = 1'b0;
  int          iterations = 2;
  int unsigned seed       = 1;
  real         phase;
  integer      rng;          // random draws of the reset times

  initial begin
    ready_run = $test$plusargs("ready");
    held_run  = $test$plusargs("held");
    replica_run = $test$plusargs("replica");
    twice_run = $test$plusargs("twice");
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("seed=%d", seed));
    phase = 0.4 + (seed * 1.37) - $floor(seed * 1.37 / 16.0) * 16.0;
    rng   = seed;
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

  // The time of the edge that took A's last beat (held-header measurement)
  realtime a_last_time = 0.0;
  int      a_end       = 0;

  always @(posedge clk_ddc) begin
    if (smp_valid && smp_ready) begin
      if (beat_index == a_end - 1)
        a_last_time = $realtime;
      beat_index = beat_index + 1;
    end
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

  function automatic int unsigned pick(input int unsigned range);
    pick = $unsigned($random(rng)) % (range + 1);
  endfunction

  // smp_ready as the port holds it through the next rising edge of clk_ddc:
  // it changes only after a rising edge, so the value at the falling edge
  // before is the value at the edge, without a race against the design's
  // own update at that edge.
  logic ready_at_edge = 1'b0;
  always @(negedge clk_ddc) ready_at_edge = smp_ready;

  // The count of clk_ddc edges from a release to the first edge at which the
  // port can take a beat, that edge included: 1 is the first edge after the
  // release.
  task automatic edges_to_ready(output int edges);
    edges = 0;
    do begin
      @(posedge clk_ddc);
      edges = edges + 1;
    end while (!ready_at_edge);
  endtask

  // After that edge, with no reset and at most one beat offered, smp_ready is watched
  // for WATCH_EDGES more edges. If it is low at any of them, resume is the
  // count from the same release to the first edge at which it is high again;
  // otherwise 0. smp_ready that does not rise again within 200 edges fails
  // the run.
  localparam int WATCH_EDGES = 24;

  task automatic watch_ready(input int edges, output int resume);
    int count;
    count  = edges;
    resume = 0;
    for (int k = 0; k < WATCH_EDGES && resume == 0; k++) begin
      @(posedge clk_ddc);
      count = count + 1;
      if (!ready_at_edge) begin
        do begin
          @(posedge clk_ddc);
          count = count + 1;
        end while (!ready_at_edge && count < edges + 200);
        if (!ready_at_edge) begin
          $display("MEASURE FAIL smp_ready fell after edge %0d and stayed low to edge %0d", edges, count);
          $finish;
        end
        resume = count;
      end
    end
  endtask

  // Resets of random phase and of lengths from the minimum, one pin at a time.
  task automatic measure_ready();
    int edges;
    int resume;
    int core_worst = 0;
    int ddc_worst  = 0;
    int core_drops = 0;
    int ddc_drops  = 0;
    int core_resume = 0;
    int ddc_resume  = 0;

    #(200);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
    wait (smp_ready);
    #(500);

    for (int i = 0; i < 400; i++) begin
      @(posedge clk_ddc);
      #(0.2 + pick(1600) * 0.01);
      rst_ddc_n = 1'b0;
      #(RESET_MIN + (i % 4 == 0 ? pick(2000) * 0.1 : pick(100) * 0.01));
      rst_ddc_n = 1'b1;
      edges_to_ready(edges);
      if (edges > ddc_worst)
        ddc_worst = edges;
      watch_ready(edges, resume);
      if (resume > 0) begin
        ddc_drops = ddc_drops + 1;
        if (resume > ddc_resume)
          ddc_resume = resume;
      end
      #(pick(500) * 0.1);

      @(posedge clk_ddc);
      #(0.2 + pick(1600) * 0.01);
      rst_core_n = 1'b0;
      #(RESET_MIN + pick(100) * 0.01);
      rst_core_n = 1'b1;
      edges_to_ready(edges);
      if (edges > core_worst)
        core_worst = edges;
      watch_ready(edges, resume);
      if (resume > 0) begin
        core_drops = core_drops + 1;
        if (resume > core_resume)
          core_resume = resume;
      end
      #(pick(500) * 0.1);
    end

    $display("measure_tb: ready phase %.2f ns: first edge that can take a beat after rst_ddc_n rises: at most %0d, after rst_core_n: at most %0d",
             phase, ddc_worst, core_worst);
    $display("measure_tb: ready phase %.2f ns: smp_ready low again within %0d edges after that edge: %0d of 400 after rst_ddc_n (high again from edge %0d at most), %0d of 400 after rst_core_n (from edge %0d at most)",
             phase, WATCH_EDGES, ddc_drops, ddc_resume, core_drops, core_resume);
    $display("MEASURE PASS");
    $finish;
  endtask

  // ===========================================================================
  // smp_ready after a clk_ddc reset near the release of a held header
  // ===========================================================================

  // Pulse header (+held): pulse A (N = 0) is in the engines and pulse B's
  // header waits for them. Replica header (+replica): pulse A (N = 2) is in
  // the engines and a header for replica D waits until no pulse reads the
  // replica memory (interface specification, section 4.1). Either way the
  // decoder holds the header with the FIFO full, so smp_ready is low.
  // A first trial without a reset finds, from the edge that took A's last
  // beat, the first edge at which the port takes a beat behind the header
  // once the header is released. Each later trial sends the beats again and
  // lets rst_ddc_n fall D clk_ddc periods before that edge, holds it for the
  // minimum and counts the edges from the release to the first edge at which
  // the port can take a beat. Each D has a random part.
  // - pulse header: D from 0 to 12.5 in quarter periods, then from 5.5 to 9
  //   in steps of 0.07 period, 100 trials;
  // - replica header: D from 13 down to -2 (a fall after that edge) in
  //   quarter periods, then from 5.5 to 9 in steps of 0.035 period, 161
  //   trials.
  // The reset cuts the item behind the header each time, so each trial adds
  // A's packet only. A cut replica stays invalid, so a replica trial loads
  // replica D in full ahead of A.
  localparam int HELD_TRIALS    = 100;
  localparam int REPLICA_COARSE = 61;
  localparam int REPLICA_TRIALS = 161;

  task automatic send_beats(input int first, input int last);
    beat_total = 0;
    beat_index = first;
    beat_total = last;
  endtask

  int histogram [32];

  task automatic measure_held(input bit replica);
    string   kind;
    int      a_start;
    int      r_start;
    int      first;
    int      b_end;
    int      trials;
    int      edges;
    int      expected;
    int      worst     = 0;
    int      resume;
    int      drops     = 0;
    int      resume_worst = 0;
    real     lead;
    realtime offset;
    realtime fall;
    realtime rise_time;

    kind = replica ? "replica" : "held";
    foreach (beats[i])
      beats[i] = {1'b1, 36'h0};
    $readmemh("tests/cases/workload.beats.hex", beats);
    while (beat_total < 65536 && !beats[beat_total][36])
      beat_total = beat_total + 1;
    // Replicas, thresholds and the control word, then two pulses
    a_start = 0;
    while (a_start < beat_total && beats[a_start][35:32] != 4'h1)
      a_start = a_start + 1;
    a_end = a_start + 513;
    b_end = a_end + 513;
    if (b_end > beat_total || beats[a_end][35:32] != 4'h1) begin
      $display("MEASURE FAIL the workload has no two pulses after its configuration");
      $finish;
    end
    for (int i = 0; i < beat_total; i++)
      if (beats[i][35:32] == 4'h6)
        beats[i][1:0] = replica ? 2'd2 : 2'd0;
    first = a_start;
    trials = HELD_TRIALS;

    if (replica) begin
      // Replica D's load (header and 512 data beats) from the configuration
      r_start = 0;
      while (r_start < a_start && !(beats[r_start][35:32] == 4'h3 && beats[r_start][0]))
        r_start = r_start + 1;
      if (r_start + 513 > a_start || beats[r_start + 1][35:32] != 4'h4 || beats[r_start + 512][35:32] != 4'h4) begin
        $display("MEASURE FAIL the workload's configuration loads no replica D");
        $finish;
      end
      // Behind the workload: replica D, pulse A, replica D
      first = beat_total;
      if (first + 3 * 513 > 65535) begin
        $display("MEASURE FAIL no room for the replica trial's beats");
        $finish;
      end
      for (int i = 0; i < 513; i++) begin
        beats[first + i]        = beats[r_start + i];
        beats[first + 513 + i]  = beats[a_start + i];
        beats[first + 1026 + i] = beats[r_start + i];
      end
      a_end = first + 1026;
      b_end = first + 1539;
      trials = REPLICA_TRIALS;
    end
    foreach (histogram[i])
      histogram[i] = 0;

    // Reference trial: configuration, A and what follows it, without a reset
    beat_total = 0;
    #(200);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
    if (replica) begin
      send_beats(0, a_start);
      wait (beat_index >= a_start);
      @(posedge clk_ddc);
      send_beats(first, b_end);
    end else begin
      send_beats(0, b_end);
    end
    wait (beat_index > a_end);
    wait (!smp_ready);
    repeat (20) @(posedge clk_ddc);
    if (smp_ready) begin
      $display("MEASURE FAIL smp_ready did not stay low behind the held header");
      $finish;
    end
    edges_to_ready(edges);
    rise_time = $realtime;
    offset = rise_time - a_last_time;
    expected = replica ? 1 : 2;
    wait (packets == expected);
    wait (beat_index >= b_end);
    #(2000);

    for (int trial = 0; trial < trials; trial++) begin
      send_beats(first, b_end);
      wait (a_last_time > rise_time);
      if (replica)
        if (trial < REPLICA_COARSE)
          lead = 13.0 - trial * 0.25 - pick(24) * 0.01;
        else
          lead = 5.5 + (trial - REPLICA_COARSE) * 0.035 + pick(3) * 0.01;
      else if (trial < 50)
        lead = trial * 0.25 + pick(24) * 0.01;
      else
        lead = 5.5 + (trial - 50) * 0.07 + pick(6) * 0.01;
      fall = a_last_time + offset - lead * 2.0 * DDC_HALF;
      wait (!smp_ready);
      if (fall < $realtime + 100.0) begin
        $display("MEASURE FAIL trial %0d: the fall time lies behind the simulation", trial);
        $finish;
      end
      #(fall - $realtime);
      rst_ddc_n = 1'b0;
      #(RESET_MIN + pick(100) * 0.01);
      rst_ddc_n = 1'b1;
      beat_total = 0;
      edges_to_ready(edges);
      histogram[edges > 31 ? 31 : edges] = histogram[edges > 31 ? 31 : edges] + 1;
      if (edges > worst)
        worst = edges;
      rise_time = $realtime;
      watch_ready(edges, resume);
      if (resume > 0) begin
        drops = drops + 1;
        if (resume > resume_worst)
          resume_worst = resume;
      end
      $display("measure_tb: %s phase %.2f ns: fall %.2f periods before the reference edge, first edge %0d, low again: %0s",
               kind, phase, lead, edges, resume > 0 ? "yes" : "no");
      expected = expected + 1;
      wait (packets >= expected);
      #(2000);
      if (packets != expected) begin
        $display("MEASURE FAIL %0d packets after trial %0d, %0d expected", packets, trial, expected);
        $finish;
      end
    end

    for (int i = 0; i < 32; i++)
      if (histogram[i] > 0)
        $display("measure_tb: %s phase %.2f ns: first edge %0d in %0d of %0d trials", kind, phase, i, histogram[i],
                 trials);
    $display("measure_tb: %s phase %.2f ns: first edge that can take a beat after rst_ddc_n rises: at most %0d",
             kind, phase, worst);
    $display("measure_tb: %s phase %.2f ns: smp_ready low again within %0d edges after that edge: %0d of %0d trials (high again from edge %0d at most)",
             kind, phase, WATCH_EDGES, drops, trials, resume_worst);
    $display("MEASURE PASS");
    $finish;
  endtask

  // ===========================================================================
  // smp_ready after a second clk_ddc reset soon after a first
  // ===========================================================================

  // The FIFO is empty and the decoder idle. rst_ddc_n falls at a random
  // phase, is held for the minimum and released, falls again G clk_ddc
  // periods after that release and is held for the minimum again. The count
  // runs from the second release. G runs from 0 to 12 in quarter periods,
  // each with a random part, eight times over. A trial counts as "before"
  // when smp_ready had not risen between the two resets.
  // From the second release the source offers one beat of an unknown type
  // (0x7, which the decoder discards) that carries the trial's number. It is
  // taken at the first edge that can take a beat, and the trial checks that
  // the read side hands it to the decoder exactly once.
  localparam int TWICE_SWEEPS = 8;
  localparam int TWICE_GAPS   = 49;

  bit ready_risen = 1'b0;
  always @(posedge smp_ready) ready_risen = 1'b1;

  int          marker_seen = 0;
  logic [31:0] marker_data = '0;
  always @(posedge clk_core)
    if (twice_run && dut.fifo_valid && dut.fifo_ready && dut.fifo_data[35:32] == 4'h7) begin
      marker_seen = marker_seen + 1;
      marker_data = dut.fifo_data[31:0];
    end

  task automatic measure_twice();
    int  edges;
    int  worst_before = 0;
    int  worst_after  = 0;
    int  count_before = 0;
    int  resume;
    int  drops        = 0;
    int  resume_worst = 0;
    int  drop_edge    = 0;
    int  kept         = 0;
    int  drop_kept    = 0;
    real drop_gap_min = 99.0;
    real drop_gap_max = 0.0;
    bit  risen;
    int  by_gap [TWICE_GAPS];
    real gap;

    foreach (by_gap[i])
      by_gap[i] = 0;
    foreach (histogram[i])
      histogram[i] = 0;
    beat_total = 0;
    #(200);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
    wait (smp_ready);
    #(500);

    for (int trial = 0; trial < TWICE_SWEEPS * TWICE_GAPS; trial++) begin
      gap = (trial % TWICE_GAPS) * 0.25 + pick(24) * 0.01;
      @(posedge clk_ddc);
      #(0.2 + pick(1600) * 0.01);
      rst_ddc_n = 1'b0;
      #(RESET_MIN + pick(100) * 0.01);
      rst_ddc_n   = 1'b1;
      ready_risen = 1'b0;
      #(gap * 2.0 * DDC_HALF);
      rst_ddc_n = 1'b0;
      risen = ready_risen;
      #(RESET_MIN + pick(100) * 0.01);
      beats[0]    = {1'b0, 4'h7, 32'(trial)};
      marker_seen = 0;
      send_beats(0, 1);
      rst_ddc_n = 1'b1;
      edges_to_ready(edges);
      histogram[edges > 31 ? 31 : edges] = histogram[edges > 31 ? 31 : edges] + 1;
      if (edges > by_gap[trial % TWICE_GAPS])
        by_gap[trial % TWICE_GAPS] = edges;
      if (risen) begin
        if (edges > worst_after)
          worst_after = edges;
      end else begin
        count_before = count_before + 1;
        if (edges > worst_before)
          worst_before = edges;
      end
      watch_ready(edges, resume);
      repeat (8) @(posedge clk_ddc);
      if (beat_index != 1) begin
        $display("MEASURE FAIL trial %0d: the port did not take the offered beat", trial);
        $finish;
      end
      if (marker_seen > 1 || (marker_seen == 1 && marker_data != 32'(trial))) begin
        $display("MEASURE FAIL trial %0d: the read side handed over %0d marker beats, the last with %0d", trial,
                 marker_seen, marker_data);
        $finish;
      end
      if (marker_seen == 1) begin
        kept = kept + 1;
        if (resume > 0)
          drop_kept = drop_kept + 1;
      end
      if (resume > 0) begin
        drops = drops + 1;
        if (resume > resume_worst)
          resume_worst = resume;
        if (edges > drop_edge)
          drop_edge = edges;
        if (gap < drop_gap_min)
          drop_gap_min = gap;
        if (gap > drop_gap_max)
          drop_gap_max = gap;
      end
      $display("measure_tb: twice phase %.2f ns: second fall %.2f periods after the first release, %0s smp_ready rose, first edge %0d, low again from the next edge: %0s, high again from edge %0d, beat taken there reached the decoder: %0s",
               phase, gap, risen ? "after" : "before", edges, resume > 0 ? "yes" : "no", resume,
               marker_seen == 1 ? "yes" : "no");
      #(pick(500) * 0.1);
    end

    for (int i = 0; i < TWICE_GAPS; i++)
      $display("measure_tb: twice phase %.2f ns: second fall %.2f to %.2f periods after the first release: first edge at most %0d",
               phase, i * 0.25, i * 0.25 + 0.24, by_gap[i]);
    for (int i = 0; i < 32; i++)
      if (histogram[i] > 0)
        $display("measure_tb: twice phase %.2f ns: first edge %0d in %0d of %0d trials", phase, i, histogram[i],
                 TWICE_SWEEPS * TWICE_GAPS);
    $display("measure_tb: twice phase %.2f ns: first edge that can take a beat after the second release: at most %0d with the second fall before smp_ready rose (%0d trials), at most %0d after",
             phase, worst_before, count_before, worst_after);
    if (drops > 0)
      $display("measure_tb: twice phase %.2f ns: smp_ready low again within %0d edges after that edge: %0d of %0d trials (that edge at most %0d, second fall %.2f to %.2f periods after the first release), high again from edge %0d at most",
               phase, WATCH_EDGES, drops, TWICE_SWEEPS * TWICE_GAPS, drop_edge, drop_gap_min, drop_gap_max, resume_worst);
    else
      $display("measure_tb: twice phase %.2f ns: smp_ready low again within %0d edges after that edge: 0 of %0d trials",
               phase, WATCH_EDGES, TWICE_SWEEPS * TWICE_GAPS);
    $display("measure_tb: twice phase %.2f ns: the beat taken at that edge reached the decoder in %0d of %0d trials (%0d of the %0d with smp_ready low again)",
             phase, kept, TWICE_SWEEPS * TWICE_GAPS, drop_kept, drops);
    $display("MEASURE PASS");
    $finish;
  endtask

  initial begin
    #(0.1);
    if (ready_run)
      measure_ready();
    else if (held_run)
      measure_held(1'b0);
    else if (replica_run)
      measure_held(1'b1);
    else if (twice_run)
      measure_twice();
    else
      measure_pulse();
  end

endmodule
