// -----------------------------------------------------------------------------
// ros_complex_multiply.sv  Two-cycle exact 16-bit complex multiplier
// -----------------------------------------------------------------------------
module ros_complex_multiply #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic               clk,
  input  logic        [31:0] operand,
  input  logic        [31:0] coefficient,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [7:0]  coef_re_high;
  logic signed [7:0]  coef_im_high;
  logic signed [8:0]  coef_re_low;
  logic signed [8:0]  coef_im_low;

  assign operand_re   = operand[31:16];
  assign operand_im   = operand[15:0];
  assign coef_re_high = coefficient[31:24];
  assign coef_im_high = coefficient[15:8];
  assign coef_re_low  = {1'b0, coefficient[23:16]};
  assign coef_im_low  = {1'b0, coefficient[7:0]};

  // partial products
  // The coefficient is split into a signed high byte and an unsigned low
  // byte, so each real product is two 16x8 products in the first cycle and
  // one add in the second.
  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;

  always_ff @(posedge clk) begin
    re_re_high <= 24'(operand_re) * 24'(coef_re_high);
    re_re_low  <= 24'(operand_re) * 24'(coef_re_low);
    im_im_high <= 24'(operand_im) * 24'(coef_im_high);
    im_im_low  <= 24'(operand_im) * 24'(coef_im_low);
    re_im_high <= 24'(operand_re) * 24'(coef_im_high);
    re_im_low  <= 24'(operand_re) * 24'(coef_im_low);
    im_re_high <= 24'(operand_im) * 24'(coef_re_high);
    im_re_low  <= 24'(operand_im) * 24'(coef_re_low);
  end

  // final adds
  logic signed [32:0] re_re;
  logic signed [32:0] im_im;
  logic signed [32:0] re_im;
  logic signed [32:0] im_re;

  assign re_re = (33'(re_re_high) <<< 8) + 33'(re_re_low);
  assign im_im = (33'(im_im_high) <<< 8) + 33'(im_im_low);
  assign re_im = (33'(re_im_high) <<< 8) + 33'(re_im_low);
  assign im_re = (33'(im_re_high) <<< 8) + 33'(im_re_low);

  generate
    if (CONJUGATE) begin : g_conjugate
      assign product_re = re_re + im_im;
      assign product_im = im_re - re_im;
    end else begin : g_direct
      assign product_re = re_re - im_im;
      assign product_im = re_im + im_re;
    end
  endgenerate

endmodule
