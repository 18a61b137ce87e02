// -----------------------------------------------------------------------------
// ros_sram_bank.sv  Two-port 512x32 spectrum bank with read capture
// -----------------------------------------------------------------------------
module ros_sram_bank (
  input  logic        clk,
  input  logic        a_read,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_read,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_read),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_read | b_write),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture beside the pins
  // The macro outputs hold between reads of their port, so the registers
  // load every cycle and need no enable.
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // The macro has no collision logic, so a read of the row being written
  // returns undefined data.
  always @(posedge clk) begin
    if (a_read && b_write)
      assert (a_addr != b_addr);
  end

endmodule
