// -----------------------------------------------------------------------------
// ros_sram_replica.sv  512x64 replica spectrum memory with read capture
// -----------------------------------------------------------------------------
module ros_sram_replica (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Capture beside the pins
  // The macro output holds between reads, so the register is clocked only in
  // the cycle after a read and captures the same words.
  logic capture_load;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      capture_load <= 1'b0;
    else
      capture_load <= enable & ~write;
  end

  ros_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
