// ============================================================================
// jiuhua_pkg.sv : shared widths, codes and reset values
// ============================================================================
package jiuhua_pkg;

  // Modulation codes
  localparam logic [1:0] MOD_BPSK  = 2'd0;
  localparam logic [1:0] MOD_QPSK  = 2'd1;
  localparam logic [1:0] MOD_QAM16 = 2'd2;

  // Code rate codes
  localparam logic RATE_1_2 = 1'b0;
  localparam logic RATE_3_4 = 1'b1;

  // Symbol kinds
  localparam logic SYM_LTF  = 1'b0;
  localparam logic SYM_DATA = 1'b1;

  // Frame settings carried with every symbol and codeword
  //   [1:0]  modulation
  //   [2]    code rate
  //   [10:3] codewords per packet
  localparam int FRAME_CFG_WIDTH = 11;

  // Register reset values
  localparam logic [31:0] SYNC_CFG_RESET = 32'h0490_661E;
  localparam logic [31:0] EQ_CFG_RESET   = 32'h0002_048A;

endpackage
