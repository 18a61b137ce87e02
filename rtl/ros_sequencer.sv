// -----------------------------------------------------------------------------
// ros_sequencer.sv  Pass schedule, bank addresses, twiddle fill, copy-out
// -----------------------------------------------------------------------------
module ros_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [15:0] hdr_pulse,
  input  logic        hdr_pol,
  input  logic        hdr_code,
  input  logic [1:0]  hdr_iter,
  input  logic [15:0] hdr_thr_u,
  input  logic [15:0] hdr_thr_d,
  input  logic [8:0]  hdr_guard,
  input  logic [2:0]  hdr_gain,
  input  logic        hdr_error,
  input  logic        smp_write,
  input  logic [8:0]  smp_index,
  input  logic [31:0] smp_iq,
  input  logic        load_abort,
  output logic        rep_free,
  output logic        rep_read,
  output logic [8:0]  rep_read_addr,
  input  logic [63:0] rep_rdata,
  output logic        tw_enable,
  output logic        tw_write,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_wdata,
  input  logic [31:0] tw_rdata,
  output logic [1:0]  a_read,
  output logic [8:0]  a_addr0,
  output logic [8:0]  a_addr1,
  output logic [1:0]  b_read,
  output logic [1:0]  b_write,
  output logic [8:0]  b_addr0,
  output logic [8:0]  b_addr1,
  output logic [1:0]  write_source,
  output logic [31:0] load_data,
  output logic        bf_enable,
  output logic        bf_valid,
  output logic        bf_b_bank,
  output logic        bf_a_zero,
  output logic        bf_a_out_bank,
  output logic        bf_bypass,
  output logic        bf_estimate,
  output logic        bf_shift16,
  output logic [31:0] coef_u,
  output logic [31:0] coef_d,
  input  logic        u_saturated,
  input  logic        d_saturated,
  output logic        est_enable,
  output logic [7:0]  est_pair,
  output logic [15:0] thr_u,
  output logic [15:0] thr_d,
  output logic [8:0]  guard,
  output logic        cn_enable,
  output logic        cn_valid,
  output logic        cn_bank,
  input  logic        cn_saturated,
  input  logic [31:0] u_rdata0,
  input  logic [31:0] u_rdata1,
  input  logic [31:0] d_rdata0,
  input  logic [31:0] d_rdata1,
  input  logic        trip_free,
  output logic        cp_write,
  output logic [8:0]  cp_gate,
  output logic [31:0] cp_first,
  output logic [31:0] cp_second,
  output logic        cp_done,
  output logic [63:0] cp_header
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------
  localparam logic [2:0] PASS_FORWARD0 = 3'd0;
  localparam logic [2:0] PASS_REPLICA  = 3'd1;
  localparam logic [2:0] PASS_INVERSE0 = 3'd2;
  localparam logic [2:0] PASS_FORWARD  = 3'd3;
  localparam logic [2:0] PASS_CANCEL   = 3'd4;
  localparam logic [2:0] PASS_INVERSE  = 3'd5;

  localparam logic [2:0] STATE_FILL  = 3'd0;
  localparam logic [2:0] STATE_IDLE  = 3'd1;
  localparam logic [2:0] STATE_LOAD  = 3'd2;
  localparam logic [2:0] STATE_WAIT  = 3'd3;
  localparam logic [2:0] STATE_RUN   = 3'd4;
  localparam logic [2:0] STATE_FLUSH = 3'd5;

  localparam logic [1:0] SOURCE_BUTTERFLY = 2'd0;
  localparam logic [1:0] SOURCE_CANCEL    = 2'd1;
  localparam logic [1:0] SOURCE_LOAD      = 2'd2;

  // Tap d is cycle d - 5 of its item, where cycle 0 puts the bank read at the
  // macro pins. Every output is registered at the tap one cycle before use.
  localparam int TAP_TWIDDLE         = 2;
  localparam int TAP_BANK_READ       = 3;
  localparam int TAP_CONTROL         = 5;
  localparam int TAP_BUTTERFLY_WRITE = 9;
  localparam int TAP_CANCEL_WRITE    = 12;
  localparam int DEPTH               = 12;

  // ---------------------------------------------------------------------------
  // Address functions
  // ---------------------------------------------------------------------------
  function automatic logic is_transform(input logic [2:0] pass);
    is_transform = (pass == PASS_FORWARD0) || (pass == PASS_INVERSE0) || (pass == PASS_FORWARD) || (pass == PASS_INVERSE);
  endfunction

  function automatic logic is_inverse(input logic [2:0] pass);
    is_inverse = (pass == PASS_INVERSE0) || (pass == PASS_INVERSE);
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse8[i] = value[7 - i];
  endfunction

  // Bank rows of one item: {enable[1:0], row1[7:0], row0[7:0]}
  function automatic logic [17:0] item_rows(input logic [2:0] pass, input logic [11:0] count);
    logic [3:0] span_log;
    logic [8:0] low_mask;
    logic [8:0] first;
    logic [7:0] span_row;
    logic [7:0] second_row;
    logic [8:0] index;
    span_log   = is_inverse(pass) ? (4'd8 - count[11:8]) : count[11:8];
    low_mask   = (9'd1 << span_log) - 9'd1;
    first      = (({1'b0, count[7:0]} & ~low_mask) << 1) | ({1'b0, count[7:0]} & low_mask);
    span_row   = 8'((9'd1 << span_log) >> 1);
    second_row = first[8:1] | span_row;
    index      = count[8:0];
    if (is_transform(pass)) begin
      if (^first)
        item_rows = {2'b11, first[8:1], second_row};
      else
        item_rows = {2'b11, second_row, first[8:1]};
    end else if (pass == PASS_REPLICA) begin
      if (^index)
        item_rows = {2'b10, index[8:1], 8'd0};
      else
        item_rows = {2'b01, 8'd0, index[8:1]};
    end else begin
      if (index[0])
        item_rows = {2'b10, index[8:1], 8'd0};
      else
        item_rows = {2'b01, 8'd0, index[8:1]};
    end
  endfunction

  function automatic logic [7:0] twiddle_exponent(input logic [2:0] pass, input logic [11:0] count);
    logic [3:0] stage;
    logic [7:0] low_mask;
    stage    = count[11:8];
    low_mask = (8'd1 << stage) - 8'd1;
    if (is_inverse(pass))
      twiddle_exponent = reverse8(count[7:0] >> (4'd8 - stage));
    else
      twiddle_exponent = (count[7:0] & low_mask) << (4'd8 - stage);
  endfunction

  // An inverse stage s keeps its exponent for 2^(8 - s) pairs.
  function automatic logic twiddle_changes(input logic [2:0] pass, input logic [11:0] count);
    logic [7:0] low_bits;
    low_bits        = count[7:0] << count[11:8];
    twiddle_changes = !is_inverse(pass) || (low_bits == 8'd0);
  endfunction

  function automatic logic read_slot(input logic [2:0] pass, input logic [3:0] stage);
    read_slot = (pass == PASS_FORWARD) || (pass == PASS_INVERSE) || ((pass == PASS_INVERSE0) && (stage != 4'd0));
  endfunction

  function automatic logic write_slot(input logic [2:0] pass);
    write_slot = (pass != PASS_FORWARD0) && (pass != PASS_REPLICA);
  endfunction

  // ---------------------------------------------------------------------------
  // Twiddle fill after reset
  // ---------------------------------------------------------------------------
  logic        fill_active;
  logic        fill_clk;
  logic [7:0]  fill_index;
  logic [7:0]  re_index;
  logic [7:0]  im_index;
  logic [14:0] re_cosine;
  logic [14:0] im_cosine;
  logic        lower_half;
  logic [15:0] fill_re;
  logic [15:0] fill_im;

  ros_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_active),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n)
      fill_index <= 8'd0;
    else
      fill_index <= fill_index + 8'd1;
  end

  assign lower_half = (fill_index <= 8'd128);
  assign re_index   = lower_half ? fill_index : (8'd0 - fill_index);
  assign im_index   = lower_half ? (8'd128 - fill_index) : (fill_index - 8'd128);

  ros_twiddle_table u_table_re (
    .index  (re_index),
    .cosine (re_cosine)
  );

  ros_twiddle_table u_table_im (
    .index  (im_index),
    .cosine (im_cosine)
  );

  assign fill_re = lower_half ? {1'b0, re_cosine} : (16'd0 - {1'b0, re_cosine});
  assign fill_im = 16'd0 - {1'b0, im_cosine};

  always_ff @(posedge fill_clk) begin
    tw_wdata <= {fill_re, fill_im};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill_active <= 1'b1;
    else if (fill_index == 8'd255)
      fill_active <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Pulse state and pass runner
  // ---------------------------------------------------------------------------
  logic [2:0]  state;
  logic [15:0] pulse_number;
  logic        pulse_pol;
  logic        pulse_code;
  logic [1:0]  pulse_iter;
  logic [2:0]  pulse_gain;
  logic        pulse_error;
  logic        pulse_saturated;
  logic        run_issue;
  logic [2:0]  run_pass;
  logic [11:0] run_count;
  logic [3:0]  run_drain;
  logic [1:0]  iter_left;
  logic        cp_pending;
  logic        cp_active;
  logic        header_taken;
  logic        load_done;
  logic        pipe_empty;
  logic        handoff;
  logic        pass_last_item;
  logic        pass_end;
  logic [DEPTH:1]       pipe_valid;
  logic [DEPTH:1][2:0]  pipe_pass;
  logic [DEPTH:1][11:0] pipe_count;

  assign header_taken   = hdr_valid && hdr_ready;
  assign load_done      = smp_write && (smp_index == 9'd511);
  assign pipe_empty     = (pipe_valid == '0) && !run_issue && (run_drain == 4'd0);
  assign handoff        = (state == STATE_FLUSH) && pipe_empty;
  assign pass_last_item = run_issue && (run_count == (is_transform(run_pass) ? 12'd2303 : 12'd511));
  assign pass_end       = !run_issue && (run_drain == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_FILL;
      hdr_ready       <= 1'b0;
      rep_free        <= 1'b1;
      pulse_saturated <= 1'b0;
      run_issue       <= 1'b0;
      run_pass        <= PASS_FORWARD0;
      run_count       <= 12'd0;
      run_drain       <= 4'd0;
      iter_left       <= 2'd0;
    end else begin
      hdr_ready <= (state == STATE_IDLE) && !header_taken;

      // pulse states
      case (state)
        STATE_FILL: begin
          if (!fill_active)
            state <= STATE_IDLE;
        end
        STATE_IDLE: begin
          if (header_taken) begin
            state           <= STATE_LOAD;
            rep_free        <= 1'b0;
            pulse_saturated <= 1'b0;
          end
        end
        STATE_LOAD: begin
          if (load_abort) begin
            state    <= STATE_IDLE;
            rep_free <= 1'b1;
          end else if (load_done) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          // Copy-out and forward 0 both read on port A, so forward 0 waits
          // for the copy-out of the previous pulse.
          if (!cp_pending && !cp_active) begin
            state     <= STATE_RUN;
            run_issue <= 1'b1;
            run_pass  <= PASS_FORWARD0;
            run_count <= 12'd0;
            iter_left <= pulse_iter;
          end
        end
        STATE_FLUSH: begin
          if (pipe_empty)
            state <= STATE_IDLE;
        end
        default: begin
        end
      endcase

      if (state == STATE_RUN || state == STATE_FLUSH)
        pulse_saturated <= pulse_saturated | u_saturated | d_saturated | cn_saturated;

      // item issue and drain
      if (pass_last_item) begin
        run_issue <= 1'b0;
        run_drain <= (run_pass == PASS_CANCEL) ? 4'd9 : 4'd6;
      end else if (run_issue) begin
        run_count <= run_count + 12'd1;
      end else if (run_drain != 4'd0) begin
        run_drain <= run_drain - 4'd1;
      end

      // next pass
      if (pass_end) begin
        run_count <= 12'd0;
        case (run_pass)
          PASS_FORWARD0: begin
            run_issue <= 1'b1;
            run_pass  <= PASS_REPLICA;
          end
          PASS_REPLICA: begin
            run_issue <= 1'b1;
            run_pass  <= PASS_INVERSE0;
            if (iter_left == 2'd0)
              rep_free <= 1'b1;
          end
          PASS_FORWARD: begin
            run_issue <= 1'b1;
            run_pass  <= PASS_CANCEL;
          end
          PASS_CANCEL: begin
            run_issue <= 1'b1;
            run_pass  <= PASS_INVERSE;
            iter_left <= iter_left - 2'd1;
            if (iter_left == 2'd1)
              rep_free <= 1'b1;
          end
          default: begin
            if (iter_left != 2'd0) begin
              run_issue <= 1'b1;
              run_pass  <= PASS_FORWARD;
            end else begin
              state <= STATE_FLUSH;
            end
          end
        endcase
      end
    end
  end

  // pulse context, latched with the header
  logic pulse_load;
  logic pulse_clk;

  assign pulse_load = (state == STATE_IDLE) && header_taken;

  ros_clock_gate u_gate_pulse (
    .clk         (clk),
    .enable      (pulse_load),
    .test_enable (scan_en),
    .gclk        (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_number <= 16'd0;
      pulse_pol    <= 1'b0;
      pulse_code   <= 1'b0;
      pulse_iter   <= 2'd0;
      pulse_gain   <= 3'd0;
      pulse_error  <= 1'b0;
      thr_u        <= 16'hffff;
      thr_d        <= 16'hffff;
      guard        <= 9'd0;
    end else begin
      pulse_number <= hdr_pulse;
      pulse_pol    <= hdr_pol;
      pulse_code   <= hdr_code;
      pulse_iter   <= hdr_iter;
      pulse_gain   <= hdr_gain;
      pulse_error  <= hdr_error;
      thr_u        <= hdr_thr_u;
      thr_d        <= hdr_thr_d;
      guard        <= hdr_guard;
    end
  end

  // ---------------------------------------------------------------------------
  // Item pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[DEPTH-1:1], run_issue};
  end

  always_ff @(posedge clk) begin
    pipe_pass  <= {pipe_pass[DEPTH-1:1], run_pass};
    pipe_count <= {pipe_count[DEPTH-1:1], run_count};
  end

  // taps
  logic        read_valid;
  logic [2:0]  read_pass;
  logic [11:0] read_count;
  logic [17:0] read_rows;
  logic        read_slot_a;
  logic        write_valid;
  logic [2:0]  write_pass;
  logic [11:0] write_count;
  logic [17:0] write_rows;
  logic        control_valid;
  logic [2:0]  control_pass;
  logic [11:0] control_count;
  logic        coef_read_valid;
  logic [2:0]  coef_read_pass;
  logic [11:0] coef_read_count;

  assign read_valid      = pipe_valid[TAP_BANK_READ];
  assign read_pass       = pipe_pass[TAP_BANK_READ];
  assign read_count      = pipe_count[TAP_BANK_READ];
  assign read_rows       = item_rows(read_pass, read_count);
  assign read_slot_a     = read_slot(read_pass, read_count[11:8]);
  assign control_valid   = pipe_valid[TAP_CONTROL];
  assign control_pass    = pipe_pass[TAP_CONTROL];
  assign control_count   = pipe_count[TAP_CONTROL];
  assign coef_read_valid = pipe_valid[TAP_TWIDDLE];
  assign coef_read_pass  = pipe_pass[TAP_TWIDDLE];
  assign coef_read_count = pipe_count[TAP_TWIDDLE];

  // write taps
  logic cancel_write;
  logic butterfly_write;

  assign cancel_write    = pipe_valid[TAP_CANCEL_WRITE] && (pipe_pass[TAP_CANCEL_WRITE] == PASS_CANCEL);
  assign butterfly_write = pipe_valid[TAP_BUTTERFLY_WRITE] && (pipe_pass[TAP_BUTTERFLY_WRITE] != PASS_CANCEL);
  assign write_valid     = cancel_write || butterfly_write;
  assign write_pass      = cancel_write ? PASS_CANCEL : pipe_pass[TAP_BUTTERFLY_WRITE];
  assign write_count     = cancel_write ? pipe_count[TAP_CANCEL_WRITE] : pipe_count[TAP_BUTTERFLY_WRITE];

  assign write_rows = item_rows(write_pass, write_count);

  // ---------------------------------------------------------------------------
  // Copy-out
  // ---------------------------------------------------------------------------
  logic [8:0]      cp_count;
  logic [7:0]      cp_row;
  logic            cp_bank;
  logic            cp_code;
  logic [4:1]      cp_valid_pipe;
  logic [4:1]      cp_bank_pipe;
  logic [31:0]     cp_u_word;
  logic [31:0]     cp_d_word;
  logic            cp_start;
  logic            header_clk;
  logic            count_clk;
  logic            gate_clk;
  logic            words_clk;

  // gate g sits at storage address bitrev9(g)
  assign cp_row  = reverse8(cp_count[7:0]);
  assign cp_bank = ^cp_count;

  // The streamer lowers trip_free only in the cycle after cp_done, so a
  // start is also blocked while cp_done is high.
  assign cp_start = cp_pending && trip_free && !cp_active && !cp_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_pending <= 1'b0;
      cp_active  <= 1'b0;
    end else begin
      if (handoff)
        cp_pending <= 1'b1;

      if (cp_start) begin
        cp_pending <= 1'b0;
        cp_active  <= 1'b1;
      end else if (cp_active && cp_count == 9'd511) begin
        cp_active <= 1'b0;
      end
    end
  end

  // finished header
  ros_clock_gate u_gate_copy_header (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_code   <= 1'b0;
      cp_header <= 64'd0;
    end else begin
      cp_code   <= pulse_code;
      cp_header <= {pulse_number, pulse_pol, pulse_code, pulse_iter, pulse_saturated, pulse_error, 10'd512 - {1'b0, guard},
                    1'b0, pulse_gain, 28'd0};
    end
  end

  // Read and write gate counters
  // Both count only while their copy-out stage runs and wrap to 0 after
  // gate 511, so every copy-out starts from gate 0 without a clear.
  ros_clock_gate u_gate_copy_count (
    .clk         (clk),
    .enable      (cp_active),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      cp_count <= 9'd0;
    else
      cp_count <= cp_count + 9'd1;
  end

  ros_clock_gate u_gate_copy_gate (
    .clk         (clk),
    .enable      (cp_write),
    .test_enable (scan_en),
    .gclk        (gate_clk)
  );

  always_ff @(posedge gate_clk or negedge rst_n) begin
    if (!rst_n)
      cp_gate <= 9'd0;
    else
      cp_gate <= cp_gate + 9'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_valid_pipe <= 4'b0000;
      cp_write      <= 1'b0;
      cp_done       <= 1'b0;
    end else begin
      cp_valid_pipe <= {cp_valid_pipe[3:1], cp_active};
      cp_write      <= cp_valid_pipe[4];
      cp_done       <= cp_write && (cp_gate == 9'd511);
    end
  end

  assign cp_u_word = cp_bank_pipe[4] ? u_rdata1 : u_rdata0;
  assign cp_d_word = cp_bank_pipe[4] ? d_rdata1 : d_rdata0;

  always_ff @(posedge clk) begin
    cp_bank_pipe <= {cp_bank_pipe[3:1], cp_bank};
  end

  // Copy-out words
  // They load only for the cycle of cp_write, the one cycle in which the
  // streamer takes them. Engine U gives the first trip of an up-chirp pulse.
  ros_clock_gate u_gate_copy_words (
    .clk         (clk),
    .enable      (cp_valid_pipe[4]),
    .test_enable (scan_en),
    .gclk        (words_clk)
  );

  always_ff @(posedge words_clk) begin
    cp_first  <= cp_code ? cp_d_word : cp_u_word;
    cp_second <= cp_code ? cp_u_word : cp_d_word;
  end

  // ---------------------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------------------
  logic       load_write;
  logic [1:0] load_bank;
  logic [7:0] load_row;
  logic [1:0] port_b_write;
  logic [1:0] port_b_read;
  logic [8:0] write_addr0;
  logic [8:0] write_addr1;
  logic [1:0] source_next;

  // samples go to slot A at bitrev9(n)
  assign load_write   = (state == STATE_LOAD) && smp_write;
  assign load_row     = reverse8(smp_index[7:0]);
  assign load_bank    = (^smp_index) ? 2'b10 : 2'b01;
  assign port_b_write = load_write ? load_bank : (write_valid ? write_rows[17:16] : 2'b00);
  assign write_addr0  = load_write ? {1'b0, load_row} : {write_slot(write_pass), write_rows[7:0]};
  assign write_addr1  = load_write ? {1'b0, load_row} : {write_slot(write_pass), write_rows[15:8]};
  assign source_next  = load_write ? SOURCE_LOAD : (cancel_write ? SOURCE_CANCEL : SOURCE_BUTTERFLY);

  assign port_b_read = (read_valid && read_pass == PASS_CANCEL) ? read_rows[17:16] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read  <= 2'b00;
      b_read  <= 2'b00;
      b_write <= 2'b00;
    end else begin
      if (cp_active)
        a_read <= cp_bank ? 2'b10 : 2'b01;
      else if (read_valid)
        a_read <= read_rows[17:16];
      else
        a_read <= 2'b00;
      b_write <= port_b_write;
      b_read  <= port_b_read & ~port_b_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cp_active) begin
      a_addr0 <= {1'b1, cp_row};
      a_addr1 <= {1'b1, cp_row};
    end else begin
      a_addr0 <= {read_slot_a, read_rows[7:0]};
      a_addr1 <= {read_slot_a, read_rows[15:8]};
    end
    b_addr0      <= port_b_write[0] ? write_addr0 : {1'b1, read_rows[7:0]};
    b_addr1      <= port_b_write[1] ? write_addr1 : {1'b1, read_rows[15:8]};
    write_source <= source_next;
  end

  logic load_clk;

  ros_clock_gate u_gate_load_data (
    .clk         (clk),
    .enable      (smp_write),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= smp_iq;
  end

  // one use of port B per bank and cycle
  always @(posedge clk) begin
    if (port_b_read != 2'b00)
      assert ((port_b_write & port_b_read) == 2'b00);
    if (cp_active)
      assert (!read_valid);
  end

  // ---------------------------------------------------------------------------
  // Coefficient reads
  // ---------------------------------------------------------------------------
  logic        twiddle_read;
  logic        twiddle_fetch;
  logic        cancel_replica_read;
  logic        replica_read;
  logic [8:0]  cancel_index;
  logic        twiddle_load;
  logic        replica_load;
  logic        twiddle_clk;
  logic        replica_clk;

  assign twiddle_read        = coef_read_valid && is_transform(coef_read_pass) && (coef_read_count[11:8] != 4'd0);
  assign twiddle_fetch       = twiddle_read && twiddle_changes(coef_read_pass, coef_read_count);
  assign replica_read        = coef_read_valid && (coef_read_pass == PASS_REPLICA);
  assign cancel_replica_read = run_issue && (run_pass == PASS_CANCEL);
  assign cancel_index        = {run_count[8:1], run_count[0] ^ (^run_count[8:1])};

  assign twiddle_load        = fill_active || twiddle_fetch;
  assign replica_load        = cancel_replica_read || replica_read;

  // The twiddle macro is read only when the exponent changes. Its output and
  // capture register hold the word until the next access, and after the fill
  // every access is a read.
  // The cross spectrum needs two cycles more than a twiddle, so replica reads
  // of the cancel pass are issued from the counter itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_enable <= 1'b0;
      tw_write  <= 1'b0;
      rep_read  <= 1'b0;
    end else begin
      tw_enable <= twiddle_load;
      tw_write  <= fill_active;
      rep_read  <= replica_load;
    end
  end

  ros_clock_gate u_gate_twiddle_address (
    .clk         (clk),
    .enable      (twiddle_load),
    .test_enable (scan_en),
    .gclk        (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk or negedge rst_n) begin
    if (!rst_n)
      tw_addr <= 8'd0;
    else if (fill_active)
      tw_addr <= fill_index;
    else
      tw_addr <= twiddle_exponent(coef_read_pass, coef_read_count);
  end

  ros_clock_gate u_gate_replica_address (
    .clk         (clk),
    .enable      (replica_load),
    .test_enable (scan_en),
    .gclk        (replica_clk)
  );

  always_ff @(posedge replica_clk or negedge rst_n) begin
    if (!rst_n)
      rep_read_addr <= 9'd0;
    else if (cancel_replica_read)
      rep_read_addr <= cancel_index;
    else
      rep_read_addr <= coef_read_count[8:0];
  end

  // ---------------------------------------------------------------------------
  // Butterfly, estimator and canceller control
  // ---------------------------------------------------------------------------
  logic             control_parity;
  logic             control_replica;
  logic             control_stage0;
  logic             control_unscaled;
  logic [DEPTH:1]   cancel_items;
  logic [DEPTH:1]   estimate_items;
  logic             butterfly_busy;
  logic             estimate_busy;
  logic             cancel_busy;

  assign control_parity  = ^control_count[8:0];
  assign control_replica = (control_pass == PASS_REPLICA);
  assign control_stage0  = (control_count[11:8] == 4'd0);

  // The last P stages of the pulse's last inverse pass are unscaled. The
  // iteration counter is already zero there and stays so until the next
  // pulse leaves the wait state, long after the pipeline has drained.
  assign control_unscaled = is_inverse(control_pass) && (iter_left == 2'd0) &&
                            ({1'b0, control_count[11:8]} + {2'b00, pulse_gain} >= 5'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_valid <= 1'b0;
      cn_valid <= 1'b0;
    end else begin
      bf_valid <= control_valid && (control_pass != PASS_CANCEL);
      cn_valid <= control_valid && (control_pass == PASS_CANCEL);
    end
  end

  // In a transform a sits in bank parity(j). In the replica pass the point
  // itself is the multiplied operand and a is zero.
  always_ff @(posedge clk) begin
    bf_b_bank     <= control_replica ? control_parity : ~(^control_count[7:0]);
    bf_a_out_bank <= control_replica ? control_parity : (^control_count[7:0]);
    bf_a_zero     <= control_replica;
    bf_bypass     <= !control_replica && control_stage0;
    bf_estimate   <= (control_pass == PASS_FORWARD) && control_stage0;
    bf_shift16    <= (control_pass == PASS_FORWARD0) || (is_inverse(control_pass) && !control_unscaled);
    est_pair      <= control_count[7:0];
    cn_bank       <= control_count[0];
  end

  // Coefficients
  // They load only for an item whose twiddle or replica word was read, which
  // the flag pipe carries from the read tap to the control tap. An inverse
  // item that shares the exponent of the item before finds its coefficient
  // held.
  logic [TAP_CONTROL:TAP_TWIDDLE+1] coef_pipe;
  logic                             coef_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_pipe <= '0;
    else
      coef_pipe <= {coef_pipe[TAP_CONTROL-1:TAP_TWIDDLE+1], twiddle_fetch | replica_read};
  end

  ros_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (coef_pipe[TAP_CONTROL]),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (control_replica) begin
      coef_u <= rep_rdata[63:32];
      coef_d <= rep_rdata[31:0];
    end else if (is_inverse(control_pass)) begin
      coef_u <= {tw_rdata[31:16], 16'd0 - tw_rdata[15:0]};
      coef_d <= {tw_rdata[31:16], 16'd0 - tw_rdata[15:0]};
    end else begin
      coef_u <= tw_rdata;
      coef_d <= tw_rdata;
    end
  end

  // clock gate enables, open while an item of the group is in flight
  generate
    for (genvar d = 1; d <= DEPTH; d++) begin : g_items
      assign cancel_items[d]   = pipe_valid[d] && (pipe_pass[d] == PASS_CANCEL);
      assign estimate_items[d] = pipe_valid[d] && (pipe_pass[d] == PASS_FORWARD) && (pipe_count[d][11:8] == 4'd0);
    end
  endgenerate

  assign butterfly_busy = (run_issue && run_pass != PASS_CANCEL) || ((pipe_valid & ~cancel_items) != '0);
  assign estimate_busy  = (run_issue && run_pass == PASS_FORWARD && run_count[11:8] == 4'd0) || (estimate_items != '0);
  assign cancel_busy    = (run_issue && run_pass == PASS_CANCEL) || (cancel_items != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_enable  <= 1'b0;
      est_enable <= 1'b0;
      cn_enable  <= 1'b0;
    end else begin
      bf_enable  <= butterfly_busy;
      est_enable <= estimate_busy;
      cn_enable  <= cancel_busy;
    end
  end

endmodule
