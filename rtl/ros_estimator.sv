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

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse8[i] = value[7 - i];
  endfunction

  // Four (greater, equal) pairs, most significant at index 3, merged as a tree
  function automatic logic [1:0] merge4(input logic [3:0] greater, input logic [3:0] equal);
    logic upper_greater;
    logic lower_greater;

    upper_greater = greater[3] | (equal[3] & greater[2]);
    lower_greater = greater[1] | (equal[1] & greater[0]);
    merge4        = {upper_greater | (equal[3] & equal[2] & lower_greater), &equal};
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
  logic [7:0]   pair_q;
  logic         a_bank;
  logic [7:0]   gate_low;
  logic [9:0]   gate_limit;
  logic         a_inside;
  logic         b_inside;
  logic [31:0]  u_point_a;
  logic [31:0]  u_point_b;
  logic [31:0]  d_point_a;
  logic [31:0]  d_point_b;
  logic [127:0] half_words;
  logic [127:0] half_thresholds;
  logic [7:0]   half_pass;
  logic [3:0]   word_pass;
  logic         u_pass_a;
  logic         u_pass_b;
  logic         d_pass_a;
  logic         d_pass_b;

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

  // Threshold compare
  // The words are compared as they leave the capture registers, and only the
  // pass bits follow the bank swap.
  assign half_words      = {d_rdata1, d_rdata0, u_rdata1, u_rdata0};
  assign half_thresholds = {{4{threshold_d}}, {4{threshold_u}}};

  for (genvar h = 0; h < 8; h++) begin : half
    logic [15:0] value;
    logic [15:0] threshold;
    logic [15:0] ones;
    logic [15:0] bit_greater;
    logic [15:0] bit_equal;
    logic        word_greater;
    logic        word_equal;
    logic [15:0] carry;
    logic        sums_to_zero;

    // Synthesis keeps the 4-bit groups, because its area mapping would
    // otherwise fold the tree back into a chain.
    (* keep *) logic [3:0] group_greater;
    (* keep *) logic [3:0] group_equal;

    assign value     = half_words[16 * h +: 16];
    assign threshold = half_thresholds[16 * h +: 16];

    // Ones' complement magnitude, |value| - 1 for a negative value
    assign ones = value ^ {16{value[15]}};

    // ones >= threshold over 4-bit groups
    assign bit_greater = ones & ~threshold;
    assign bit_equal   = ones ~^ threshold;

    for (genvar g = 0; g < 4; g++) begin : group
      assign {group_greater[g], group_equal[g]} = merge4(bit_greater[4 * g +: 4], bit_equal[4 * g +: 4]);
    end

    assign {word_greater, word_equal} = merge4(group_greater, group_equal);

    // A negative value also passes when |value| equals the threshold, that is
    // when value + threshold = 0 (mod 2^16). With every lower bit of that sum
    // zero, the carry into bit i is value[i-1] | threshold[i-1], so each bit
    // is tested on its own and no carry chain is needed.
    assign carry        = {value[14:0] | threshold[14:0], 1'b0};
    assign sums_to_zero = &((value ^ threshold) ~^ carry);
    assign half_pass[h] = word_greater | word_equal | (value[15] & sums_to_zero);
  end

  assign word_pass = {half_pass[7] | half_pass[6], half_pass[5] | half_pass[4],
                      half_pass[3] | half_pass[2], half_pass[1] | half_pass[0]};

  assign u_pass_a = a_bank ? word_pass[1] : word_pass[0];
  assign u_pass_b = a_bank ? word_pass[0] : word_pass[1];
  assign d_pass_a = a_bank ? word_pass[3] : word_pass[2];
  assign d_pass_b = a_bank ? word_pass[2] : word_pass[3];

  // engine U takes engine D's profile against T_D, and the reverse
  always_ff @(posedge estimate_clk) begin
    estimate_u_a <= (a_inside && d_pass_a) ? d_point_a : 32'd0;
    estimate_u_b <= (b_inside && d_pass_b) ? d_point_b : 32'd0;
    estimate_d_a <= (a_inside && u_pass_a) ? u_point_a : 32'd0;
    estimate_d_b <= (b_inside && u_pass_b) ? u_point_b : 32'd0;
  end

endmodule
