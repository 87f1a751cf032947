// ============================================================================
// cursa_sram_2p.sv     Two-port 512x32 SRAM wrapper
// ============================================================================

module cursa_sram_2p (
  input  logic        clk,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_data,
  input  logic        b_read,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_q
);

  logic [31:0] b_dout;

  // Port A writes, port B reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_write),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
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
    .B_MEN       (b_read),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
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

  // Read capture at the macro pins. It loads every cycle with no enable and
  // no reset, because the read leaves no time for a mux in front. The macro
  // holds B_DOUT between reads, so b_q keeps the last word read.
  always_ff @(posedge clk) begin
    b_q <= b_dout;
  end

endmodule
