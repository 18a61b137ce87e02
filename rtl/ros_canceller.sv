// -----------------------------------------------------------------------------
// ros_canceller.sv  Cross spectrum and two cancellation lanes
// -----------------------------------------------------------------------------
module ros_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        valid,
  input  logic        bank,
  input  logic [63:0] rep_rdata,
  input  logic [31:0] u_a_rdata0,
  input  logic [31:0] u_a_rdata1,
  input  logic [31:0] u_b_rdata0,
  input  logic [31:0] u_b_rdata1,
  input  logic [31:0] d_a_rdata0,
  input  logic [31:0] d_a_rdata1,
  input  logic [31:0] d_b_rdata0,
  input  logic [31:0] d_b_rdata1,
  output logic [31:0] result_u,
  output logic [31:0] result_d,
  output logic        saturated
);

  function automatic logic signed [33:0] round15(input logic signed [33:0] value);
    round15 = (value + 34'sd16384) >>> 15;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767)
      saturate = 16'h7fff;
    else if (value < -34'sd32768)
      saturate = 16'h8000;
    else
      saturate = value[15:0];
  endfunction

  function automatic logic clips(input logic signed [33:0] value);
    clips = (value > 34'sd32767) || (value < -34'sd32768);
  endfunction

  logic lane_clk;

  ros_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Cross spectrum K = R_U conj(R_D), cycles -2 to 1
  // ---------------------------------------------------------------------------
  logic [63:0]        replica_q;
  logic signed [32:0] k_product_re;
  logic signed [32:0] k_product_im;
  logic signed [32:0] k_re_q;
  logic signed [32:0] k_im_q;
  logic [15:0]        k_re_rounded;
  logic [15:0]        k_im_rounded;
  logic [31:0]        cross_spectrum;

  always_ff @(posedge lane_clk) begin
    replica_q <= rep_rdata;
  end

  ros_complex_multiply #(
    .CONJUGATE (1'b1)
  ) u_multiply_k (
    .clk         (lane_clk),
    .operand     (replica_q[63:32]),
    .coefficient (replica_q[31:0]),
    .product_re  (k_product_re),
    .product_im  (k_product_im)
  );

  assign k_re_rounded = saturate(round15(34'(k_re_q)));
  assign k_im_rounded = saturate(round15(34'(k_im_q)));

  // a clip of K does not count as saturation
  always_ff @(posedge lane_clk) begin
    k_re_q         <= k_product_re;
    k_im_q         <= k_product_im;
    cross_spectrum <= {k_re_rounded, k_im_rounded};
  end

  // ---------------------------------------------------------------------------
  // Lanes, cycle 2: operand select and partial products
  // ---------------------------------------------------------------------------
  logic               bank_2;
  logic [31:0]        u_spectrum;
  logic [31:0]        d_spectrum;
  logic [31:0]        u_estimate;
  logic [31:0]        d_estimate;
  logic [31:0]        u_spectrum_3;
  logic [31:0]        d_spectrum_3;
  logic [31:0]        u_spectrum_4;
  logic [31:0]        d_spectrum_4;
  logic signed [32:0] u_product_re;
  logic signed [32:0] u_product_im;
  logic signed [32:0] d_product_re;
  logic signed [32:0] d_product_im;

  always_ff @(posedge lane_clk) begin
    bank_2 <= bank;
  end

  assign u_spectrum = bank_2 ? u_a_rdata1 : u_a_rdata0;
  assign d_spectrum = bank_2 ? d_a_rdata1 : d_a_rdata0;
  assign u_estimate = bank_2 ? u_b_rdata1 : u_b_rdata0;
  assign d_estimate = bank_2 ? d_b_rdata1 : d_b_rdata0;

  ros_complex_multiply #(
    .CONJUGATE (1'b0)
  ) u_multiply_u (
    .clk         (lane_clk),
    .operand     (u_estimate),
    .coefficient (cross_spectrum),
    .product_re  (u_product_re),
    .product_im  (u_product_im)
  );

  ros_complex_multiply #(
    .CONJUGATE (1'b1)
  ) u_multiply_d (
    .clk         (lane_clk),
    .operand     (d_estimate),
    .coefficient (cross_spectrum),
    .product_re  (d_product_re),
    .product_im  (d_product_im)
  );

  always_ff @(posedge lane_clk) begin
    u_spectrum_3 <= u_spectrum;
    d_spectrum_3 <= d_spectrum;
    u_spectrum_4 <= u_spectrum_3;
    d_spectrum_4 <= d_spectrum_3;
  end

  // ---------------------------------------------------------------------------
  // Lanes, cycles 3 to 7: final adds, subtract, round, transport
  // ---------------------------------------------------------------------------
  logic signed [32:0] u_product_re_4;
  logic signed [32:0] u_product_im_4;
  logic signed [32:0] d_product_re_4;
  logic signed [32:0] d_product_im_4;
  logic signed [33:0] u_difference_re;
  logic signed [33:0] u_difference_im;
  logic signed [33:0] d_difference_re;
  logic signed [33:0] d_difference_im;
  logic signed [33:0] u_rounded_re;
  logic signed [33:0] u_rounded_im;
  logic signed [33:0] d_rounded_re;
  logic signed [33:0] d_rounded_im;
  logic [31:0]        u_result_6;
  logic [31:0]        d_result_6;
  logic [31:0]        u_result_7;
  logic [31:0]        d_result_7;

  always_ff @(posedge lane_clk) begin
    u_product_re_4 <= u_product_re;
    u_product_im_4 <= u_product_im;
    d_product_re_4 <= d_product_re;
    d_product_im_4 <= d_product_im;
  end

  always_ff @(posedge lane_clk) begin
    u_difference_re <= (34'($signed(u_spectrum_4[31:16])) <<< 15) - 34'(u_product_re_4);
    u_difference_im <= (34'($signed(u_spectrum_4[15:0])) <<< 15) - 34'(u_product_im_4);
    d_difference_re <= (34'($signed(d_spectrum_4[31:16])) <<< 15) - 34'(d_product_re_4);
    d_difference_im <= (34'($signed(d_spectrum_4[15:0])) <<< 15) - 34'(d_product_im_4);
  end

  assign u_rounded_re = round15(u_difference_re);
  assign u_rounded_im = round15(u_difference_im);
  assign d_rounded_re = round15(d_difference_re);
  assign d_rounded_im = round15(d_difference_im);

  always_ff @(posedge lane_clk) begin
    u_result_6 <= {saturate(u_rounded_re), saturate(u_rounded_im)};
    d_result_6 <= {saturate(d_rounded_re), saturate(d_rounded_im)};
    u_result_7 <= u_result_6;
    d_result_7 <= d_result_6;
    result_u   <= u_result_7;
    result_d   <= d_result_7;
  end

  // ---------------------------------------------------------------------------
  // Saturation flag
  // ---------------------------------------------------------------------------
  // The lane gate stays open until the last item of a pass has left the flag
  // stage, so the flag and its valid bits are clear whenever it closes.
  logic [5:2] valid_pipe;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 4'b0000;
      saturated  <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[4:2], valid};
      saturated  <= valid_pipe[5] & (clips(u_rounded_re) | clips(u_rounded_im) | clips(d_rounded_re) | clips(d_rounded_im));
    end
  end

endmodule
