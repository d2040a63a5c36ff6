// ============================================================================
// sram_1p_512x64.sv : single-port 512x64 SRAM wrapper
// ============================================================================
module sram_1p_512x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata
);

  // BIST ports held inactive and DLY tied high, as the macro's datasheet requires
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ren | wen),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
