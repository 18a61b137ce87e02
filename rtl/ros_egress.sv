// -----------------------------------------------------------------------------
// ros_egress.sv  Trip buffers and result stream output stage
// -----------------------------------------------------------------------------

module ros_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        trip_free,
  input  logic        cp_write,
  input  logic [8:0]  cp_gate,
  input  logic [31:0] cp_first,
  input  logic [31:0] cp_second,
  input  logic        cp_done,
  input  logic [63:0] cp_header,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last
);

  // Beat 0 is the header and beat g + 1 carries range gate g.
  localparam logic [9:0] LAST_BEAT = 10'd512;

  logic [63:0] header;
  logic        draining;
  logic [9:0]  read_beat;
  logic [9:0]  expect_beat;
  logic        issue;
  logic        rewind;
  logic        push;
  logic        arrive_match;

  logic        trip_enable;
  logic        trip_write;
  logic [8:0]  trip_addr;
  logic [31:0] first_wdata;
  logic [31:0] second_wdata;
  logic [31:0] first_rdata;
  logic [31:0] second_rdata;

  logic        request_valid;
  logic [9:0]  request_beat;
  logic        fetch_valid;
  logic [9:0]  fetch_beat;
  logic        arrive_valid;
  logic [9:0]  arrive_beat;
  logic [63:0] arrive_data;

  logic [63:0] skid_data0;
  logic [63:0] skid_data1;
  logic        skid_last0;
  logic        skid_last1;
  logic [1:0]  skid_count;
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic        skid_full;
  logic        skid_valid;
  logic        output_load;
  logic        output_change;
  logic [63:0] output_data;
  logic        output_last;
  logic        data_top;
  logic        pop;

  logic        read_beat_load;
  logic        expect_beat_load;
  logic        skid_load0;
  logic        skid_load1;
  logic        header_clk;
  logic        wdata_clk;
  logic        read_beat_clk;
  logic        expect_beat_clk;
  logic        skid_clk0;
  logic        skid_clk1;
  logic        output_clk;
  logic        beat_pipe_load;
  logic        beat_pipe_clk;

  // ===========================================================================
  // Trip buffers
  // ===========================================================================

  ros_sram_trip u_trip_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (trip_enable),
    .write   (trip_write),
    .addr    (trip_addr),
    .wdata   (first_wdata),
    .rdata   (first_rdata)
  );

  ros_sram_trip u_trip_second (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (trip_enable),
    .write   (trip_write),
    .addr    (trip_addr),
    .wdata   (second_wdata),
    .rdata   (second_rdata)
  );

  // ===========================================================================
  // Drain
  // ===========================================================================

  // Reads are issued at full rate against the registered skid state alone. A
  // beat that meets a full skid buffer is dropped, and the reads restart from
  // it. The trip buffers do not change during a drain, so a repeated read
  // returns the same word.
  assign skid_full    = skid_count[1];
  assign arrive_match = arrive_valid & (arrive_beat == expect_beat);
  assign push         = arrive_match & ~skid_full;
  assign rewind       = arrive_match & skid_full;
  assign issue        = draining & (read_beat <= LAST_BEAT) & ~skid_full & ~rewind;

  assign read_beat_load   = cp_done | rewind | issue;
  assign expect_beat_load = cp_done | push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining      <= 1'b0;
      trip_free     <= 1'b1;
      trip_enable   <= 1'b0;
      trip_write    <= 1'b0;
      request_valid <= 1'b0;
      fetch_valid   <= 1'b0;
      arrive_valid  <= 1'b0;
    end else begin
      if (cp_done) begin
        draining  <= 1'b1;
        trip_free <= 1'b0;
      end else if (push && arrive_beat == LAST_BEAT) begin
        // The last read is final once its beat is in the skid buffer.
        draining  <= 1'b0;
        trip_free <= 1'b1;
      end

      // Single port request, copy-out writes or drain reads
      trip_enable   <= cp_write | (issue & (read_beat != '0));
      trip_write    <= cp_write;
      request_valid <= issue;
      fetch_valid   <= request_valid;
      arrive_valid  <= fetch_valid;
    end
  end

  // Read and expected beat
  ros_clock_gate u_gate_read_beat (
    .clk         (clk),
    .enable      (read_beat_load),
    .test_enable (scan_en),
    .gclk        (read_beat_clk)
  );

  always_ff @(posedge read_beat_clk or negedge rst_n) begin
    if (!rst_n)
      read_beat <= '0;
    else if (cp_done)
      read_beat <= '0;
    else if (rewind)
      read_beat <= expect_beat;
    else
      read_beat <= read_beat + 10'd1;
  end

  ros_clock_gate u_gate_expect_beat (
    .clk         (clk),
    .enable      (expect_beat_load),
    .test_enable (scan_en),
    .gclk        (expect_beat_clk)
  );

  always_ff @(posedge expect_beat_clk or negedge rst_n) begin
    if (!rst_n)
      expect_beat <= '0;
    else if (cp_done)
      expect_beat <= '0;
    else
      expect_beat <= expect_beat + 10'd1;
  end

  // Header and copy-out words
  ros_clock_gate u_gate_header (
    .clk         (clk),
    .enable      (cp_done),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= cp_header;
  end

  ros_clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (cp_write),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    first_wdata  <= cp_first;
    second_wdata <= cp_second;
  end

  // Trip address and beat pipeline
  // Only a copy-out or a drain uses them, so their clock stops in between.
  assign beat_pipe_load = cp_write | draining | request_valid | fetch_valid;

  ros_clock_gate u_gate_beat_pipe (
    .clk         (clk),
    .enable      (beat_pipe_load),
    .test_enable (scan_en),
    .gclk        (beat_pipe_clk)
  );

  always_ff @(posedge beat_pipe_clk) begin
    trip_addr    <= cp_write ? cp_gate : read_beat[8:0] - 9'd1;
    request_beat <= read_beat;
    fetch_beat   <= request_beat;
    arrive_beat  <= fetch_beat;
  end

  assign arrive_data = (arrive_beat == '0) ? header : {first_rdata, second_rdata};

  // ===========================================================================
  // Skid buffer
  // ===========================================================================

  assign skid_valid  = skid_count != '0;
  assign output_load = res_ready | ~res_valid;
  assign pop         = output_load & skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count     <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (pop) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
    end
  end

  // One gate per entry, so a push clocks only the entry it writes
  assign skid_load0 = push & ~skid_write_ptr;
  assign skid_load1 = push & skid_write_ptr;

  ros_clock_gate u_gate_skid0 (
    .clk         (clk),
    .enable      (skid_load0),
    .test_enable (scan_en),
    .gclk        (skid_clk0)
  );

  always_ff @(posedge skid_clk0) begin
    skid_data0 <= arrive_data;
    skid_last0 <= arrive_beat == LAST_BEAT;
  end

  ros_clock_gate u_gate_skid1 (
    .clk         (clk),
    .enable      (skid_load1),
    .test_enable (scan_en),
    .gclk        (skid_clk1)
  );

  always_ff @(posedge skid_clk1) begin
    skid_data1 <= arrive_data;
    skid_last1 <= arrive_beat == LAST_BEAT;
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  // An empty register loads whatever the state of res_ready.
  // The gate also stays shut while the register and the skid buffer are both
  // empty, because a load would only write the zeros that the register holds.
  assign output_change = res_valid ? res_ready : skid_valid;
  assign output_data   = skid_valid ? (skid_read_ptr ? skid_data1 : skid_data0) : '0;
  assign output_last   = skid_valid & (skid_read_ptr ? skid_last1 : skid_last0);

  // The enable comes from res_ready late in the period, so the register is
  // split over ten gates of at most seven loads. Each gate can then sit at
  // the last level of the clock tree and drive its registers directly.
  for (genvar group = 0; group < 9; group++) begin : output_group
    logic       group_clk;
    logic [6:0] group_data;

    ros_clock_gate u_gate (
      .clk         (clk),
      .enable      (output_change),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n)
        group_data <= '0;
      else
        group_data <= output_data[7 * group +: 7];
    end

    assign res_data[7 * group +: 7] = group_data;
  end

  // Valid, last and the top data bit
  ros_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_change),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      data_top  <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      res_valid <= skid_valid;
      data_top  <= output_data[63];
      res_last  <= output_last;
    end
  end

  assign res_data[63] = data_top;

endmodule
