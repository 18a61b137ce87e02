// -----------------------------------------------------------------------------
// ros_butterfly.sv  Radix-2 butterfly with complex multiply
// -----------------------------------------------------------------------------
module ros_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        valid,
  input  logic        b_bank,
  input  logic        a_zero,
  input  logic        a_out_bank,
  input  logic        bypass,
  input  logic        estimate,
  input  logic        shift16,
  input  logic [31:0] coef,
  input  logic [31:0] rdata0,
  input  logic [31:0] rdata1,
  input  logic [31:0] estimate_a,
  input  logic [31:0] estimate_b,
  output logic        result_valid,
  output logic [31:0] result0,
  output logic [31:0] result1,
  output logic        clip0,
  output logic        clip1
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The stage gate is open while any item of a butterfly pass is in flight.
  // The product and b operand gates sit beside it on the free-running clock,
  // and their enables imply it, because valid_2 is only ever set while it is
  // open.
  logic stage_clk;
  logic product_clk;
  logic operand_b_clk;
  logic product_load;
  logic operand_b_load;

  ros_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  ros_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  ros_clock_gate u_gate_operand_b (
    .clk         (clk),
    .enable      (operand_b_load),
    .test_enable (scan_en),
    .gclk        (operand_b_clk)
  );

  // ---------------------------------------------------------------------------
  // Cycle 1: coefficient and control
  // ---------------------------------------------------------------------------
  logic [31:0] coef_q;
  logic        valid_2;
  logic        b_bank_2;
  logic        a_zero_2;
  logic        a_out_bank_2;
  logic        bypass_2;
  logic        estimate_2;
  logic        shift16_2;

  always_ff @(posedge stage_clk) begin
    coef_q       <= coef;
    b_bank_2     <= b_bank;
    a_zero_2     <= a_zero;
    a_out_bank_2 <= a_out_bank;
    bypass_2     <= bypass;
    estimate_2   <= estimate;
    shift16_2    <= shift16;
  end

  // ---------------------------------------------------------------------------
  // Cycle 2: operand select, partial products
  // ---------------------------------------------------------------------------
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic [31:0]        a_3;
  logic [31:0]        b_3;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic               valid_3;
  logic               a_out_bank_3;
  logic               bypass_3;
  logic               estimate_3;
  logic               shift16_3;

  assign operand_b = b_bank_2 ? rdata1 : rdata0;
  assign operand_a = a_zero_2 ? 32'd0 : (b_bank_2 ? rdata0 : rdata1);

  // The product is used outside stage 0, the b operand only in stage 0
  // without an estimate.
  assign product_load   = valid_2 & ~bypass_2;
  assign operand_b_load = valid_2 & bypass_2 & ~estimate_2;

  ros_complex_multiply u_multiply (
    .clk         (product_clk),
    .operand     (operand_b),
    .coefficient (coef_q),
    .product_re  (product_re),
    .product_im  (product_im)
  );

  always_ff @(posedge operand_b_clk) begin
    b_3 <= operand_b;
  end

  always_ff @(posedge stage_clk) begin
    a_3          <= operand_a;
    a_out_bank_3 <= a_out_bank_2;
    bypass_3     <= bypass_2;
    estimate_3   <= estimate_2;
    shift16_3    <= shift16_2;
  end

  // ---------------------------------------------------------------------------
  // Cycle 3: final adds, stage 0 bypass, rounding offset
  // ---------------------------------------------------------------------------
  // In stage 0 W is exactly 1, which the Q1.15 coefficient cannot hold, so
  // b * 2^15 replaces the product. The estimator operands join here.
  logic [31:0]        select_a;
  logic [31:0]        select_b;
  logic signed [33:0] rounding;
  logic signed [33:0] a_term_re;
  logic signed [33:0] a_term_im;
  logic signed [33:0] b_term_re;
  logic signed [33:0] b_term_im;
  logic signed [33:0] a_4_re;
  logic signed [33:0] a_4_im;
  logic signed [33:0] b_4_re;
  logic signed [33:0] b_4_im;
  logic               valid_4;
  logic               a_out_bank_4;
  logic               shift16_4;

  assign select_a  = estimate_3 ? estimate_a : a_3;
  assign select_b  = estimate_3 ? estimate_b : b_3;
  assign rounding  = shift16_3 ? 34'sd32768 : 34'sd16384;
  assign a_term_re = (34'($signed(select_a[31:16])) <<< 15) + rounding;
  assign a_term_im = (34'($signed(select_a[15:0])) <<< 15) + rounding;
  assign b_term_re = bypass_3 ? (34'($signed(select_b[31:16])) <<< 15) : 34'(product_re);
  assign b_term_im = bypass_3 ? (34'($signed(select_b[15:0])) <<< 15) : 34'(product_im);

  always_ff @(posedge stage_clk) begin
    a_4_re       <= a_term_re;
    a_4_im       <= a_term_im;
    b_4_re       <= b_term_re;
    b_4_im       <= b_term_im;
    a_out_bank_4 <= a_out_bank_3;
    shift16_4    <= shift16_3;
  end

  // ---------------------------------------------------------------------------
  // Cycle 4: add and subtract
  // ---------------------------------------------------------------------------
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [33:0] difference_re;
  logic signed [33:0] difference_im;
  logic               valid_5;
  logic               a_out_bank_5;
  logic               shift16_5;

  always_ff @(posedge stage_clk) begin
    sum_re        <= a_4_re + b_4_re;
    sum_im        <= a_4_im + b_4_im;
    difference_re <= a_4_re - b_4_re;
    difference_im <= a_4_im - b_4_im;
    a_out_bank_5  <= a_out_bank_4;
    shift16_5     <= shift16_4;
  end

  // valid chain
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_2 <= valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 5: scale and saturate, into the engine write register
  // ---------------------------------------------------------------------------
  function automatic logic [16:0] scale_saturate(input logic signed [33:0] value, input logic shift_by_16);
    logic signed [33:0] scaled;
    scaled = shift_by_16 ? (value >>> 16) : (value >>> 15);
    if (scaled > 34'sd32767)
      scale_saturate = {1'b1, 16'h7fff};
    else if (scaled < -34'sd32768)
      scale_saturate = {1'b1, 16'h8000};
    else
      scale_saturate = {1'b0, scaled[15:0]};
  endfunction

  logic [16:0] upper_re;
  logic [16:0] upper_im;
  logic [16:0] lower_re;
  logic [16:0] lower_im;
  logic [31:0] upper;
  logic [31:0] lower;
  logic        upper_clip;
  logic        lower_clip;

  assign upper_re   = scale_saturate(sum_re, shift16_5);
  assign upper_im   = scale_saturate(sum_im, shift16_5);
  assign lower_re   = scale_saturate(difference_re, shift16_5);
  assign lower_im   = scale_saturate(difference_im, shift16_5);
  assign upper      = {upper_re[15:0], upper_im[15:0]};
  assign lower      = {lower_re[15:0], lower_im[15:0]};
  assign upper_clip = upper_re[16] | upper_im[16];
  assign lower_clip = lower_re[16] | lower_im[16];

  // a' goes to the bank that held a
  assign result_valid = valid_5;
  assign result0      = a_out_bank_5 ? lower : upper;
  assign result1      = a_out_bank_5 ? upper : lower;
  assign clip0        = a_out_bank_5 ? lower_clip : upper_clip;
  assign clip1        = a_out_bank_5 ? upper_clip : lower_clip;

endmodule
