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

  localparam int DIGITS = 8;
  localparam int ROWS   = 2 * (DIGITS + 1) + 1;
  localparam int WORDS  = 3 * ROWS - 4;

  // Every row carries its sign bit inverted, and one constant (-2^16 at the
  // weight of each of the 16 rows) replaces their sign extensions.
  localparam logic [32:0] SIGN_CORRECTION = 33'h1_5556_0000;

  // ---------------------------------------------------------------------------
  // Booth radix-4 rows
  // ---------------------------------------------------------------------------
  // The coefficient is padded because it comes straight from a register,
  // while the operand arrives late through the bank select. A negative digit
  // inverts the multiplicand and adds its one in the free bit of the next row,
  // or of the ninth word for the last digit.
  function automatic logic [DIGITS:0][32:0] booth_rows(
    input logic [15:0] multiplicand,
    input logic [15:0] multiplier,
    input logic        subtract
  );
    logic [16:0] single_term;
    logic [16:0] double_term;
    logic [16:0] selected;
    logic [16:0] padded;
    logic [2:0]  group;
    logic        single;
    logic        double;
    logic        negative;

    single_term = {multiplicand[15], multiplicand};
    double_term = {multiplicand, 1'b0};
    padded      = {multiplier, 1'b0};
    booth_rows  = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      group    = padded[2*digit +: 3];
      single   = group[1] ^ group[0];
      double   = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      negative = group[2] ^ subtract;
      selected = (({17{single}} & single_term) | ({17{double}} & double_term)) ^ {17{negative}};

      booth_rows[digit]   = booth_rows[digit] | (33'({~selected[16], selected[15:0]}) << (2*digit));
      booth_rows[digit+1] = booth_rows[digit+1] | (33'(negative) << (2*digit));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Carry-save reduction
  // ---------------------------------------------------------------------------
  // Full adders take the words three at a time, which gives six levels for
  // 19 rows. The carry out of bit 32 is dropped, because the result is
  // modulo 2^33.
  function automatic logic [1:0][32:0] carry_save(input logic [ROWS-1:0][32:0] rows);
    logic [WORDS-1:0][32:0] words;
    logic [32:0]            first;
    logic [32:0]            second;
    logic [32:0]            third;

    words           = '0;
    words[ROWS-1:0] = rows;
    for (int adder = 0; adder < ROWS - 2; adder++) begin
      first  = words[3*adder];
      second = words[3*adder+1];
      third  = words[3*adder+2];

      words[ROWS+2*adder]   = first ^ second ^ third;
      words[ROWS+2*adder+1] = {(first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]), 1'b0};
    end
    carry_save = words[WORDS-1:WORDS-2];
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle 1: rows and reduction to sum and carry
  // ---------------------------------------------------------------------------
  logic [15:0]            operand_re;
  logic [15:0]            operand_im;
  logic [15:0]            coef_re;
  logic [15:0]            coef_im;
  logic [ROWS-1:0][32:0]  rows_re;
  logic [ROWS-1:0][32:0]  rows_im;
  logic [1:0][32:0]       reduced_re;
  logic [1:0][32:0]       reduced_im;

  assign operand_re = operand[31:16];
  assign operand_im = operand[15:0];
  assign coef_re    = coefficient[31:16];
  assign coef_im    = coefficient[15:0];

  generate
    if (CONJUGATE) begin : g_conjugate
      assign rows_re = {SIGN_CORRECTION, booth_rows(operand_im, coef_im, 1'b0), booth_rows(operand_re, coef_re, 1'b0)};
      assign rows_im = {SIGN_CORRECTION, booth_rows(operand_re, coef_im, 1'b1), booth_rows(operand_im, coef_re, 1'b0)};
    end else begin : g_direct
      assign rows_re = {SIGN_CORRECTION, booth_rows(operand_im, coef_im, 1'b1), booth_rows(operand_re, coef_re, 1'b0)};
      assign rows_im = {SIGN_CORRECTION, booth_rows(operand_im, coef_re, 1'b0), booth_rows(operand_re, coef_im, 1'b0)};
    end
  endgenerate

  assign reduced_re = carry_save(rows_re);
  assign reduced_im = carry_save(rows_im);

  // Bit 0 of each carry word is always zero and is not registered.
  logic [32:0] sum_re;
  logic [32:1] carry_re;
  logic [32:0] sum_im;
  logic [32:1] carry_im;

  always_ff @(posedge clk) begin
    sum_re   <= reduced_re[0];
    carry_re <= reduced_re[1][32:1];
    sum_im   <= reduced_im[0];
    carry_im <= reduced_im[1][32:1];
  end

  // ---------------------------------------------------------------------------
  // Cycle 2: carry-propagate adds
  // ---------------------------------------------------------------------------
  assign product_re = sum_re + {carry_re, 1'b0};
  assign product_im = sum_im + {carry_im, 1'b0};

endmodule
