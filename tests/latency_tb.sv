// -----------------------------------------------------------------------------
// latency_tb.sv  Measures butterfly read-to-write-back latency in cycles
// -----------------------------------------------------------------------------

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    LATENCY_LIMIT    = 6;
  localparam int    BEAT_DEPTH       = 8192;
  localparam int    PACKET_BEATS     = 513;
  localparam int    CYCLE_LIMIT      = 40000;
  localparam int    RESET_DDC_CYCLES = 4;
  localparam int    BANKS            = 4;
  localparam        BEAT_FILE        = "tests/cases/workload.beats.hex";
  localparam [1:0]  SOURCE_BUTTERFLY = 2'd0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        clk_core   = 1'b0;
  logic        clk_ddc    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ddc_n  = 1'b0;
  logic        smp_valid  = 1'b0;
  logic [35:0] smp_data   = '0;
  wire         smp_ready;
  wire         res_valid;
  logic        res_ready  = 1'b1;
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #3.75 clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #8.3335 clk_ddc = ~clk_ddc;
  end

  // ---------------------------------------------------------------------------
  // Bank ports (engine U banks 0 and 1, engine D banks 0 and 1)
  // ---------------------------------------------------------------------------
  wire [BANKS-1:0] bank_read;
  wire [BANKS-1:0] bank_write;
  wire [8:0]       bank_read_address  [BANKS];
  wire [8:0]       bank_write_address [BANKS];

  assign bank_read[0]          = dut.u_engine_u.u_bank0.a_read;
  assign bank_read[1]          = dut.u_engine_u.u_bank1.a_read;
  assign bank_read[2]          = dut.u_engine_d.u_bank0.a_read;
  assign bank_read[3]          = dut.u_engine_d.u_bank1.a_read;
  assign bank_write[0]         = dut.u_engine_u.u_bank0.b_write;
  assign bank_write[1]         = dut.u_engine_u.u_bank1.b_write;
  assign bank_write[2]         = dut.u_engine_d.u_bank0.b_write;
  assign bank_write[3]         = dut.u_engine_d.u_bank1.b_write;
  assign bank_read_address[0]  = dut.u_engine_u.u_bank0.a_addr;
  assign bank_read_address[1]  = dut.u_engine_u.u_bank1.a_addr;
  assign bank_read_address[2]  = dut.u_engine_d.u_bank0.a_addr;
  assign bank_read_address[3]  = dut.u_engine_d.u_bank1.a_addr;
  assign bank_write_address[0] = dut.u_engine_u.u_bank0.b_addr;
  assign bank_write_address[1] = dut.u_engine_u.u_bank1.b_addr;
  assign bank_write_address[2] = dut.u_engine_d.u_bank0.b_addr;
  assign bank_write_address[3] = dut.u_engine_d.u_bank1.b_addr;

  // ---------------------------------------------------------------------------
  // Read and write pairing
  // ---------------------------------------------------------------------------
  // Rows are matched without the slot bit, because stage 0 of an inverse or
  // forward-i pass reads one slot and writes the other.
  int          cycle            = 0;
  int          last_read [BANKS][256];
  logic [1:0]  source_previous  = 2'd3;
  int          pairs            = 0;
  int          unpaired         = 0;
  int          latency_max      = -1;
  int          latency_min      = 1 << 30;
  int          latency_count [0:15];

  initial begin
    for (int bank = 0; bank < BANKS; bank++)
      for (int row = 0; row < 256; row++)
        last_read[bank][row] = -1;
    for (int i = 0; i < 16; i++)
      latency_count[i] = 0;
  end

  always @(posedge clk_core) begin
    int distance;

    cycle = cycle + 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_write[bank] === 1'b1 && source_previous == SOURCE_BUTTERFLY) begin
        if (last_read[bank][bank_write_address[bank][7:0]] < 0) begin
          unpaired = unpaired + 1;
          $display("latency_tb: bank %0d row %0d written at cycle %0d was never read", bank,
                   bank_write_address[bank][7:0], cycle);
        end else begin
          distance = cycle - last_read[bank][bank_write_address[bank][7:0]];
          pairs    = pairs + 1;
          if (distance > latency_max)
            latency_max = distance;
          if (distance < latency_min)
            latency_min = distance;
          latency_count[distance > 15 ? 15 : distance] += 1;
        end
      end
      if (bank_read[bank] === 1'b1)
        last_read[bank][bank_read_address[bank][7:0]] = cycle;
    end
    source_previous = dut.write_source;
  end

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------
  logic [35:0] beats [BEAT_DEPTH];
  int          beat_total;

  task automatic find_first_pulse();
    for (int i = 0; i < BEAT_DEPTH; i++)
      beats[i] = 'x;
    $readmemh(BEAT_FILE, beats);
    beat_total = 0;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      if (beats[i][35:32] == 4'h1) begin
        beat_total = i + PACKET_BEATS;
        break;
      end
    end
    if (beat_total == 0 || beat_total > BEAT_DEPTH || ^beats[beat_total - 1] === 1'bx) begin
      $display("LATENCY FAIL no complete pulse in %s", BEAT_FILE);
      $finish;
    end
  endtask

  task automatic send_beats();
    int index = 0;

    while (index < beat_total) begin
      smp_valid <= 1'b1;
      smp_data  <= beats[index];
      @(posedge clk_ddc);
      if (smp_ready)
        index = index + 1;
    end
    smp_valid <= 1'b0;
    smp_data  <= '0;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    find_first_pulse();
    $display("latency_tb: %0d beats from %s", beat_total, BEAT_FILE);

    repeat (RESET_DDC_CYCLES) @(posedge clk_ddc);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;

    fork
      send_beats();
      begin
        wait (res_valid === 1'b1 && res_last === 1'b1 && res_ready === 1'b1);
        @(posedge clk_core);
      end
    join

    $display("latency_tb: %0d butterfly write-backs paired with their reads", pairs);
    for (int i = 0; i < 16; i++)
      if (latency_count[i] != 0)
        $display("latency_tb:   %2d%s cycles  %0d writes", i, i == 15 ? "+" : " ", latency_count[i]);
    if (pairs == 0) begin
      $display("LATENCY FAIL no butterfly write-back was seen");
    end else if (unpaired != 0) begin
      $display("LATENCY FAIL %0d butterfly write-backs had no read of their row", unpaired);
    end else if (latency_max > LATENCY_LIMIT) begin
      $display("LATENCY FAIL read-to-write-back latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT);
    end else begin
      $display("LATENCY PASS read-to-write-back latency %0d cycles (minimum %0d), limit %0d", latency_max,
               latency_min, LATENCY_LIMIT);
    end
    $finish;
  end

  initial begin
    #(CYCLE_LIMIT * 7.5);
    $display("LATENCY FAIL no result packet within %0d cycles", CYCLE_LIMIT);
    $finish;
  end

endmodule
