// -----------------------------------------------------------------------------
// ros.sv  Range-overlay separator top level
// -----------------------------------------------------------------------------

module ros (
  input  logic        clk_ddc,
  input  logic        rst_ddc_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [35:0] smp_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ===========================================================================
  // Signals
  // ===========================================================================

  // Reset and sample FIFO
  logic        core_rst_n;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [35:0] fifo_data;
  logic        ddc_flush;
  logic        decoder_stalled;

  // Decoder to sequencer
  logic        hdr_valid;
  logic        hdr_ready;
  logic [15:0] hdr_pulse;
  logic        hdr_pol;
  logic        hdr_code;
  logic [1:0]  hdr_iter;
  logic [15:0] hdr_thr_u;
  logic [15:0] hdr_thr_d;
  logic [8:0]  hdr_guard;
  logic [2:0]  hdr_gain;
  logic        hdr_error;
  logic        smp_write;
  logic [8:0]  smp_index;
  logic [31:0] smp_iq;
  logic        load_abort;
  logic        rep_free;

  // Replica memory
  logic        rep_write;
  logic [8:0]  rep_addr;
  logic        rep_sel;
  logic [31:0] rep_data;
  logic        rep_read;
  logic [8:0]  rep_read_addr;
  logic [63:0] rep_rdata;

  // Twiddle memory
  logic        tw_enable;
  logic        tw_write;
  logic [7:0]  tw_addr;
  logic [31:0] tw_wdata;
  logic [31:0] tw_rdata;

  // Bank commands, shared by both engines
  logic [1:0]  a_read;
  logic [8:0]  a_addr0;
  logic [8:0]  a_addr1;
  logic [1:0]  b_read;
  logic [1:0]  b_write;
  logic [8:0]  b_addr0;
  logic [8:0]  b_addr1;
  logic [1:0]  write_source;
  logic [31:0] load_data;

  // Butterfly control
  logic        bf_enable;
  logic        bf_valid;
  logic        bf_b_bank;
  logic        bf_a_zero;
  logic        bf_a_out_bank;
  logic        bf_bypass;
  logic        bf_estimate;
  logic        bf_shift16;
  logic [31:0] coef_u;
  logic [31:0] coef_d;
  logic        u_saturated;
  logic        d_saturated;

  // Engine read data
  logic [31:0] u_a_rdata0;
  logic [31:0] u_a_rdata1;
  logic [31:0] u_b_rdata0;
  logic [31:0] u_b_rdata1;
  logic [31:0] d_a_rdata0;
  logic [31:0] d_a_rdata1;
  logic [31:0] d_b_rdata0;
  logic [31:0] d_b_rdata1;

  // Estimator
  logic        est_enable;
  logic [7:0]  est_pair;
  logic [15:0] thr_u;
  logic [15:0] thr_d;
  logic [8:0]  guard;
  logic [31:0] estimate_u_a;
  logic [31:0] estimate_u_b;
  logic [31:0] estimate_d_a;
  logic [31:0] estimate_d_b;

  // Canceller
  logic        cn_enable;
  logic        cn_valid;
  logic        cn_bank;
  logic        cn_saturated;
  logic [31:0] result_u;
  logic [31:0] result_d;

  // Sequencer to result streamer
  logic        trip_free;
  logic        cp_write;
  logic [8:0]  cp_gate;
  logic [31:0] cp_first;
  logic [31:0] cp_second;
  logic        cp_done;
  logic [63:0] cp_header;

  // ===========================================================================
  // Reset and sample input
  // ===========================================================================

  ros_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ros_ingress u_ingress (
    .clk_ddc         (clk_ddc),
    .rst_ddc_n       (rst_ddc_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .fifo_valid      (fifo_valid),
    .fifo_ready      (fifo_ready),
    .fifo_data       (fifo_data),
    .decoder_stalled (decoder_stalled),
    .ddc_flush       (ddc_flush)
  );

  ros_decoder u_decoder (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fifo_valid (fifo_valid),
    .fifo_ready (fifo_ready),
    .fifo_data  (fifo_data),
    .ddc_flush  (ddc_flush),
    .stalled    (decoder_stalled),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_pulse  (hdr_pulse),
    .hdr_pol    (hdr_pol),
    .hdr_code   (hdr_code),
    .hdr_iter   (hdr_iter),
    .hdr_thr_u  (hdr_thr_u),
    .hdr_thr_d  (hdr_thr_d),
    .hdr_guard  (hdr_guard),
    .hdr_gain   (hdr_gain),
    .hdr_error  (hdr_error),
    .smp_write  (smp_write),
    .smp_index  (smp_index),
    .smp_iq     (smp_iq),
    .load_abort (load_abort),
    .rep_free   (rep_free),
    .rep_write  (rep_write),
    .rep_addr   (rep_addr),
    .rep_sel    (rep_sel),
    .rep_data   (rep_data)
  );

  // ===========================================================================
  // Replica and twiddle memories
  // ===========================================================================

  // Replica port, decoder writes or sequencer reads
  // The decoder writes only while rep_free is high and the sequencer reads
  // only while a pulse is in flight, so the two never meet.
  ros_sram_replica u_replica (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (rep_write | rep_read),
    .write   (rep_write),
    .addr    (rep_write ? rep_addr : rep_read_addr),
    .wdata   ({rep_data, rep_data}),
    .wmask   (rep_sel ? {32'd0, {32{1'b1}}} : {{32{1'b1}}, 32'd0}),
    .rdata   (rep_rdata)
  );

  ros_sram_twiddle u_twiddle (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (tw_enable),
    .write   (tw_write),
    .addr    (tw_addr),
    .wdata   (tw_wdata),
    .rdata   (tw_rdata)
  );

  // ===========================================================================
  // Pass sequencer
  // ===========================================================================

  ros_sequencer u_sequencer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_pulse     (hdr_pulse),
    .hdr_pol       (hdr_pol),
    .hdr_code      (hdr_code),
    .hdr_iter      (hdr_iter),
    .hdr_thr_u     (hdr_thr_u),
    .hdr_thr_d     (hdr_thr_d),
    .hdr_guard     (hdr_guard),
    .hdr_gain      (hdr_gain),
    .hdr_error     (hdr_error),
    .smp_write     (smp_write),
    .smp_index     (smp_index),
    .smp_iq        (smp_iq),
    .load_abort    (load_abort),
    .rep_free      (rep_free),
    .rep_read      (rep_read),
    .rep_read_addr (rep_read_addr),
    .rep_rdata     (rep_rdata),
    .tw_enable     (tw_enable),
    .tw_write      (tw_write),
    .tw_addr       (tw_addr),
    .tw_wdata      (tw_wdata),
    .tw_rdata      (tw_rdata),
    .a_read        (a_read),
    .a_addr0       (a_addr0),
    .a_addr1       (a_addr1),
    .b_read        (b_read),
    .b_write       (b_write),
    .b_addr0       (b_addr0),
    .b_addr1       (b_addr1),
    .write_source  (write_source),
    .load_data     (load_data),
    .bf_enable     (bf_enable),
    .bf_valid      (bf_valid),
    .bf_b_bank     (bf_b_bank),
    .bf_a_zero     (bf_a_zero),
    .bf_a_out_bank (bf_a_out_bank),
    .bf_bypass     (bf_bypass),
    .bf_estimate   (bf_estimate),
    .bf_shift16    (bf_shift16),
    .coef_u        (coef_u),
    .coef_d        (coef_d),
    .u_saturated   (u_saturated),
    .d_saturated   (d_saturated),
    .est_enable    (est_enable),
    .est_pair      (est_pair),
    .thr_u         (thr_u),
    .thr_d         (thr_d),
    .guard         (guard),
    .cn_enable     (cn_enable),
    .cn_valid      (cn_valid),
    .cn_bank       (cn_bank),
    .cn_saturated  (cn_saturated),
    .u_rdata0      (u_a_rdata0),
    .u_rdata1      (u_a_rdata1),
    .d_rdata0      (d_a_rdata0),
    .d_rdata1      (d_a_rdata1),
    .trip_free     (trip_free),
    .cp_write      (cp_write),
    .cp_gate       (cp_gate),
    .cp_first      (cp_first),
    .cp_second     (cp_second),
    .cp_done       (cp_done),
    .cp_header     (cp_header)
  );

  // ===========================================================================
  // Engines
  // ===========================================================================

  ros_engine u_engine_u (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .a_read        (a_read),
    .a_addr0       (a_addr0),
    .a_addr1       (a_addr1),
    .b_read        (b_read),
    .b_write       (b_write),
    .b_addr0       (b_addr0),
    .b_addr1       (b_addr1),
    .write_source  (write_source),
    .load_data     (load_data),
    .cancel_data   (result_u),
    .bf_enable     (bf_enable),
    .bf_valid      (bf_valid),
    .bf_b_bank     (bf_b_bank),
    .bf_a_zero     (bf_a_zero),
    .bf_a_out_bank (bf_a_out_bank),
    .bf_bypass     (bf_bypass),
    .bf_estimate   (bf_estimate),
    .bf_shift16    (bf_shift16),
    .coef          (coef_u),
    .estimate_a    (estimate_u_a),
    .estimate_b    (estimate_u_b),
    .a_rdata0      (u_a_rdata0),
    .a_rdata1      (u_a_rdata1),
    .b_rdata0      (u_b_rdata0),
    .b_rdata1      (u_b_rdata1),
    .saturated     (u_saturated)
  );

  ros_engine u_engine_d (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .a_read        (a_read),
    .a_addr0       (a_addr0),
    .a_addr1       (a_addr1),
    .b_read        (b_read),
    .b_write       (b_write),
    .b_addr0       (b_addr0),
    .b_addr1       (b_addr1),
    .write_source  (write_source),
    .load_data     (load_data),
    .cancel_data   (result_d),
    .bf_enable     (bf_enable),
    .bf_valid      (bf_valid),
    .bf_b_bank     (bf_b_bank),
    .bf_a_zero     (bf_a_zero),
    .bf_a_out_bank (bf_a_out_bank),
    .bf_bypass     (bf_bypass),
    .bf_estimate   (bf_estimate),
    .bf_shift16    (bf_shift16),
    .coef          (coef_d),
    .estimate_a    (estimate_d_a),
    .estimate_b    (estimate_d_b),
    .a_rdata0      (d_a_rdata0),
    .a_rdata1      (d_a_rdata1),
    .b_rdata0      (d_b_rdata0),
    .b_rdata1      (d_b_rdata1),
    .saturated     (d_saturated)
  );

  // ===========================================================================
  // Estimator and canceller
  // ===========================================================================

  ros_estimator u_estimator (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .enable       (est_enable),
    .pair         (est_pair),
    .threshold_u  (thr_u),
    .threshold_d  (thr_d),
    .guard        (guard),
    .u_rdata0     (u_a_rdata0),
    .u_rdata1     (u_a_rdata1),
    .d_rdata0     (d_a_rdata0),
    .d_rdata1     (d_a_rdata1),
    .estimate_u_a (estimate_u_a),
    .estimate_u_b (estimate_u_b),
    .estimate_d_a (estimate_d_a),
    .estimate_d_b (estimate_d_b)
  );

  ros_canceller u_canceller (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (cn_enable),
    .valid      (cn_valid),
    .bank       (cn_bank),
    .rep_rdata  (rep_rdata),
    .u_a_rdata0 (u_a_rdata0),
    .u_a_rdata1 (u_a_rdata1),
    .u_b_rdata0 (u_b_rdata0),
    .u_b_rdata1 (u_b_rdata1),
    .d_a_rdata0 (d_a_rdata0),
    .d_a_rdata1 (d_a_rdata1),
    .d_b_rdata0 (d_b_rdata0),
    .d_b_rdata1 (d_b_rdata1),
    .result_u   (result_u),
    .result_d   (result_d),
    .saturated  (cn_saturated)
  );

  // ===========================================================================
  // Result stream
  // ===========================================================================

  ros_egress u_egress (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .trip_free (trip_free),
    .cp_write  (cp_write),
    .cp_gate   (cp_gate),
    .cp_first  (cp_first),
    .cp_second (cp_second),
    .cp_done   (cp_done),
    .cp_header (cp_header),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
