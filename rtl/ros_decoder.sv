// -----------------------------------------------------------------------------
// ros_decoder.sv  Sample stream parser and configuration
// -----------------------------------------------------------------------------

module ros_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [35:0] fifo_data,
  input  logic        ddc_flush,
  output logic        stalled,

  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [15:0] hdr_pulse,
  output logic        hdr_pol,
  output logic        hdr_code,
  output logic [1:0]  hdr_iter,
  output logic [15:0] hdr_thr_u,
  output logic [15:0] hdr_thr_d,
  output logic [8:0]  hdr_guard,
  output logic [2:0]  hdr_gain,
  output logic        hdr_error,

  output logic        smp_write,
  output logic [8:0]  smp_index,
  output logic [31:0] smp_iq,
  output logic        load_abort,

  input  logic        rep_free,
  output logic        rep_write,
  output logic [8:0]  rep_addr,
  output logic        rep_sel,
  output logic [31:0] rep_data
);

  localparam logic [3:0] TYPE_PULSE        = 4'h1;
  localparam logic [3:0] TYPE_SAMPLE       = 4'h2;
  localparam logic [3:0] TYPE_REPLICA      = 4'h3;
  localparam logic [3:0] TYPE_REPLICA_DATA = 4'h4;
  localparam logic [3:0] TYPE_THRESHOLD    = 4'h5;
  localparam logic [3:0] TYPE_CONTROL      = 4'h6;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    LOAD,
    DROP,
    REPLICA_WAIT,
    REPLICA_LOAD
  } state_t;

  state_t      state;
  logic [8:0]  count;
  logic [1:0]  replica_valid;
  logic        error_flag;
  logic [15:0] threshold_u;
  logic [15:0] threshold_d;
  logic [1:0]  iterations;
  logic [8:0]  guard;
  logic [2:0]  gain;
  logic [8:0]  word_index;
  logic [31:0] word_data;

  logic [3:0]  beat_type;
  logic [31:0] payload;
  logic        is_sample;
  logic        is_replica_data;
  logic        last_beat;

  assign beat_type       = fifo_data[35:32];
  assign payload         = fifo_data[31:0];
  assign is_sample       = beat_type == TYPE_SAMPLE;
  assign is_replica_data = beat_type == TYPE_REPLICA_DATA;
  assign last_beat       = &count;

  // Waiting on the sequencer or a free replica
  assign stalled = (state == HEADER) | (state == REPLICA_WAIT);

  // Beat acceptance
  // A beat that ends a pulse or a load early is left in the FIFO, so that it
  // is decoded again from the idle state in the next cycle.
  always_comb begin
    case (state)
      IDLE:         fifo_ready = ~ddc_flush;
      LOAD, DROP:   fifo_ready = ~ddc_flush & is_sample;
      REPLICA_LOAD: fifo_ready = ~ddc_flush & is_replica_data;
      default:      fifo_ready = 1'b0;
    endcase
  end

  // ===========================================================================
  // Parser
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      count         <= '0;
      replica_valid <= '0;
      error_flag    <= 1'b0;
      hdr_valid     <= 1'b0;
      smp_write     <= 1'b0;
      load_abort    <= 1'b0;
      rep_write     <= 1'b0;
      rep_sel       <= 1'b0;
    end else begin
      smp_write  <= 1'b0;
      load_abort <= 1'b0;
      rep_write  <= 1'b0;

      if (ddc_flush) begin
        // A header taken in this cycle has started a load, which is aborted.
        error_flag <= 1'b1;
        load_abort <= (state == LOAD) | (hdr_valid & hdr_ready);
        hdr_valid  <= 1'b0;
        state      <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (fifo_valid) begin
              case (beat_type)
                TYPE_PULSE: begin
                  if (&replica_valid) begin
                    hdr_valid  <= 1'b1;
                    error_flag <= 1'b0;
                    state      <= HEADER;
                  end else begin
                    count <= '0;
                    state <= DROP;
                  end
                end
                TYPE_REPLICA: begin
                  replica_valid[payload[0]] <= 1'b0;
                  rep_sel                   <= payload[0];
                  state                     <= REPLICA_WAIT;
                end
                TYPE_THRESHOLD, TYPE_CONTROL: begin
                  // loaded on their own gated clocks
                end
                default: begin
                  error_flag <= 1'b1;
                end
              endcase
            end
          end

          HEADER: begin
            if (hdr_ready) begin
              hdr_valid <= 1'b0;
              count     <= '0;
              state     <= LOAD;
            end
          end

          LOAD, DROP: begin
            if (fifo_valid) begin
              if (is_sample) begin
                smp_write <= state == LOAD;
                count     <= count + 9'd1;
                if (last_beat) begin
                  state <= IDLE;
                end
              end else begin
                error_flag <= 1'b1;
                load_abort <= state == LOAD;
                state      <= IDLE;
              end
            end
          end

          REPLICA_WAIT: begin
            if (rep_free) begin
              count <= '0;
              state <= REPLICA_LOAD;
            end
          end

          REPLICA_LOAD: begin
            if (fifo_valid) begin
              if (is_replica_data) begin
                rep_write <= 1'b1;
                count     <= count + 9'd1;
                if (last_beat) begin
                  replica_valid[rep_sel] <= 1'b1;
                  state                  <= IDLE;
                end
              end else begin
                error_flag <= 1'b1;
                state      <= IDLE;
              end
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic take_beat;
  logic threshold_load;
  logic control_load;
  logic threshold_clk;
  logic control_clk;

  assign take_beat      = (state == IDLE) & fifo_valid & ~ddc_flush;
  assign threshold_load = take_beat & (beat_type == TYPE_THRESHOLD);
  assign control_load   = take_beat & (beat_type == TYPE_CONTROL);

  ros_clock_gate u_gate_threshold (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gclk        (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_u <= 16'hffff;
      threshold_d <= 16'hffff;
    end else begin
      threshold_u <= payload[31:16];
      threshold_d <= payload[15:0];
    end
  end

  ros_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      iterations <= 2'd2;
      gain       <= '0;
      guard      <= '0;
    end else begin
      iterations <= payload[1:0];
      gain       <= payload[6:4];
      guard      <= payload[24:16];
    end
  end

  // ===========================================================================
  // Header, sample and replica words
  // ===========================================================================

  logic header_load;
  logic word_load;
  logic header_clk;
  logic word_clk;

  assign header_load = take_beat & (beat_type == TYPE_PULSE) & (&replica_valid);
  assign word_load   = fifo_valid & fifo_ready & (state != IDLE);

  // Header fields, latched with an accepted header
  ros_clock_gate u_gate_header (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_pulse <= payload[31:16];
    hdr_code  <= payload[1];
    hdr_pol   <= payload[0];
    hdr_iter  <= iterations;
    hdr_thr_u <= threshold_u;
    hdr_thr_d <= threshold_d;
    hdr_guard <= guard;
    hdr_gain  <= gain;
    hdr_error <= error_flag;
  end

  // Sample and replica words
  ros_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_index <= count;
    word_data  <= payload;
  end

  assign smp_index = word_index;
  assign smp_iq    = word_data;
  assign rep_addr  = word_index;
  assign rep_data  = word_data;

endmodule
