// -----------------------------------------------------------------------------
// ros_engine.sv  Fast-convolution engine: two banks and one butterfly
// -----------------------------------------------------------------------------
module ros_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  a_read,
  input  logic [8:0]  a_addr0,
  input  logic [8:0]  a_addr1,
  input  logic [1:0]  b_read,
  input  logic [1:0]  b_write,
  input  logic [8:0]  b_addr0,
  input  logic [8:0]  b_addr1,
  input  logic [1:0]  write_source,
  input  logic [31:0] load_data,
  input  logic [31:0] cancel_data,
  input  logic        bf_enable,
  input  logic        bf_valid,
  input  logic        bf_b_bank,
  input  logic        bf_a_zero,
  input  logic        bf_a_out_bank,
  input  logic        bf_bypass,
  input  logic        bf_estimate,
  input  logic        bf_shift16,
  input  logic [31:0] coef,
  input  logic [31:0] estimate_a,
  input  logic [31:0] estimate_b,
  output logic [31:0] a_rdata0,
  output logic [31:0] a_rdata1,
  output logic [31:0] b_rdata0,
  output logic [31:0] b_rdata1,
  output logic        saturated
);

  localparam logic [1:0] SOURCE_BUTTERFLY = 2'd0;
  localparam logic [1:0] SOURCE_CANCEL    = 2'd1;
  localparam logic [1:0] SOURCE_LOAD      = 2'd2;

  // ---------------------------------------------------------------------------
  // Bank request registers
  // ---------------------------------------------------------------------------
  logic [1:0]  a_read_q;
  logic [1:0]  b_read_q;
  logic [1:0]  b_write_q;
  logic [8:0]  a_addr0_q;
  logic [8:0]  a_addr1_q;
  logic [8:0]  b_addr0_q;
  logic [8:0]  b_addr1_q;
  logic [31:0] wdata0;
  logic [31:0] wdata1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q  <= 2'b00;
      b_read_q  <= 2'b00;
      b_write_q <= 2'b00;
    end else begin
      a_read_q  <= a_read;
      b_read_q  <= b_read;
      b_write_q <= b_write;
    end
  end

  always_ff @(posedge clk) begin
    a_addr0_q <= a_addr0;
    a_addr1_q <= a_addr1;
    b_addr0_q <= b_addr0;
    b_addr1_q <= b_addr1;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  ros_sram_bank u_bank0 (
    .clk     (clk),
    .a_read  (a_read_q[0]),
    .a_addr  (a_addr0_q),
    .a_rdata (a_rdata0),
    .b_read  (b_read_q[0]),
    .b_write (b_write_q[0]),
    .b_addr  (b_addr0_q),
    .b_wdata (wdata0),
    .b_rdata (b_rdata0)
  );

  ros_sram_bank u_bank1 (
    .clk     (clk),
    .a_read  (a_read_q[1]),
    .a_addr  (a_addr1_q),
    .a_rdata (a_rdata1),
    .b_read  (b_read_q[1]),
    .b_write (b_write_q[1]),
    .b_addr  (b_addr1_q),
    .b_wdata (wdata1),
    .b_rdata (b_rdata1)
  );

  // ---------------------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------------------
  logic        result_valid;
  logic [31:0] result0;
  logic [31:0] result1;
  logic        clip0;
  logic        clip1;

  ros_butterfly u_butterfly (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (bf_enable),
    .valid        (bf_valid),
    .b_bank       (bf_b_bank),
    .a_zero       (bf_a_zero),
    .a_out_bank   (bf_a_out_bank),
    .bypass       (bf_bypass),
    .estimate     (bf_estimate),
    .shift16      (bf_shift16),
    .coef         (coef),
    .rdata0       (a_rdata0),
    .rdata1       (a_rdata1),
    .estimate_a   (estimate_a),
    .estimate_b   (estimate_b),
    .result_valid (result_valid),
    .result0      (result0),
    .result1      (result1),
    .clip0        (clip0),
    .clip1        (clip1)
  );

  // ---------------------------------------------------------------------------
  // Write data registers
  // ---------------------------------------------------------------------------
  logic [31:0] source0;
  logic [31:0] source1;

  always_comb begin
    case (write_source)
      SOURCE_CANCEL: begin
        source0 = cancel_data;
        source1 = cancel_data;
      end
      SOURCE_LOAD: begin
        source0 = load_data;
        source1 = load_data;
      end
      default: begin
        source0 = result0;
        source1 = result1;
      end
    endcase
  end

  // Each write register loads only in the cycle before its bank writes.
  logic wdata0_clk;
  logic wdata1_clk;

  ros_clock_gate u_gate_wdata0 (
    .clk         (clk),
    .enable      (b_write[0]),
    .test_enable (scan_en),
    .gclk        (wdata0_clk)
  );

  ros_clock_gate u_gate_wdata1 (
    .clk         (clk),
    .enable      (b_write[1]),
    .test_enable (scan_en),
    .gclk        (wdata1_clk)
  );

  always_ff @(posedge wdata0_clk) begin
    wdata0 <= source0;
  end

  always_ff @(posedge wdata1_clk) begin
    wdata1 <= source1;
  end

  // saturation of a written butterfly result
  logic butterfly_write;

  assign butterfly_write = (write_source == SOURCE_BUTTERFLY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      saturated <= 1'b0;
    else
      saturated <= butterfly_write & ((b_write[0] & clip0) | (b_write[1] & clip1));
  end

  // ---------------------------------------------------------------------------
  // Latency check
  // ---------------------------------------------------------------------------
  // Every butterfly write-back must land on the row that was read exactly
  // six cycles before, with the result of that read.
  logic [5:0][1:0] read_history;
  logic [5:0][7:0] row0_history;
  logic [5:0][7:0] row1_history;
  logic [1:0]      source_q;
  logic            result_valid_q;

  always_ff @(posedge clk) begin
    read_history   <= {read_history[4:0], a_read_q};
    row0_history   <= {row0_history[4:0], a_addr0_q[7:0]};
    row1_history   <= {row1_history[4:0], a_addr1_q[7:0]};
    source_q       <= write_source;
    result_valid_q <= result_valid;
  end

  always @(posedge clk) begin
    if (b_write_q[0] && source_q == SOURCE_BUTTERFLY)
      assert (result_valid_q && read_history[5][0] && row0_history[5] == b_addr0_q[7:0]);
    if (b_write_q[1] && source_q == SOURCE_BUTTERFLY)
      assert (result_valid_q && read_history[5][1] && row1_history[5] == b_addr1_q[7:0]);
  end

endmodule
