// -----------------------------------------------------------------------------
// ros_estimator.sv  Threshold and guard of the opposite engine's profile
// -----------------------------------------------------------------------------
module ros_estimator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [7:0]  pair,
  input  logic [15:0] threshold_u,
  input  logic [15:0] threshold_d,
  input  logic [8:0]  guard,
  input  logic [31:0] u_rdata0,
  input  logic [31:0] u_rdata1,
  input  logic [31:0] d_rdata0,
  input  logic [31:0] d_rdata1,
  output logic [31:0] estimate_u_a,
  output logic [31:0] estimate_u_b,
  output logic [31:0] estimate_d_a,
  output logic [31:0] estimate_d_b
);

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value[15] ? (~value + 16'd1) : value;
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse8[i] = value[7 - i];
  endfunction

  function automatic logic passes(input logic [31:0] point, input logic [15:0] threshold);
    passes = (magnitude(point[31:16]) >= threshold) || (magnitude(point[15:0]) >= threshold);
  endfunction

  logic estimate_clk;

  ros_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (estimate_clk)
  );

  // ---------------------------------------------------------------------------
  // Cycle 2: sort by bank, threshold and guard
  // ---------------------------------------------------------------------------
  // Pair j of stage 0 holds addresses 2j and 2j + 1, whose range gates are
  // bitrev8(j) and 256 + bitrev8(j).
  logic [7:0]  pair_q;
  logic        a_bank;
  logic [7:0]  gate_low;
  logic [9:0]  gate_limit;
  logic        a_inside;
  logic        b_inside;
  logic [31:0] u_point_a;
  logic [31:0] u_point_b;
  logic [31:0] d_point_a;
  logic [31:0] d_point_b;

  always_ff @(posedge estimate_clk) begin
    pair_q <= pair;
  end

  assign gate_low   = reverse8(pair_q);

  assign a_bank     = ^pair_q;
  assign gate_limit = 10'd512 - {1'b0, guard};
  assign a_inside   = {2'b00, gate_low} < gate_limit;
  assign b_inside   = {2'b01, gate_low} < gate_limit;
  assign u_point_a  = a_bank ? u_rdata1 : u_rdata0;
  assign u_point_b  = a_bank ? u_rdata0 : u_rdata1;
  assign d_point_a  = a_bank ? d_rdata1 : d_rdata0;
  assign d_point_b  = a_bank ? d_rdata0 : d_rdata1;

  // engine U takes engine D's profile against T_D, and the reverse
  always_ff @(posedge estimate_clk) begin
    estimate_u_a <= (a_inside && passes(d_point_a, threshold_d)) ? d_point_a : 32'd0;
    estimate_u_b <= (b_inside && passes(d_point_b, threshold_d)) ? d_point_b : 32'd0;
    estimate_d_a <= (a_inside && passes(u_point_a, threshold_u)) ? u_point_a : 32'd0;
    estimate_d_b <= (b_inside && passes(u_point_b, threshold_u)) ? u_point_b : 32'd0;
  end

endmodule
