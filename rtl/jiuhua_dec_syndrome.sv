// ============================================================================
// jiuhua_dec_syndrome.sv : final syndrome by one parity rotator
// ============================================================================
module jiuhua_dec_syndrome (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       in_valid,
  input  logic [8:0] in_hard,
  input  logic [1:0] in_third,
  input  logic [4:0] in_shift,
  input  logic       in_layer_last,
  input  logic       in_final,
  output logic       done,
  output logic       nonzero
);

  logic [8:0]  gathered_low;
  logic [8:0]  gathered_high;
  logic [26:0] column_bits;
  logic [26:0] rotated;
  logic [26:0] parity;
  logic [26:0] parity_next;

  assign column_bits = {in_hard, gathered_high, gathered_low};
  assign parity_next = parity ^ rotated;

  jiuhua_dec_rotator #(.WIDTH(1)) u_rotator (
    .data_in  (column_bits),
    .amount   (in_shift),
    .data_out (rotated)
  );

  // Bank clocks, one per third of a circulant
  logic low_clock;
  logic high_clock;
  logic parity_clock;
  logic low_enable;
  logic high_enable;
  logic parity_enable;

  assign low_enable    = in_valid && !clear && (in_third == 2'd0);
  assign high_enable   = in_valid && !clear && (in_third == 2'd1);
  assign parity_enable = clear || (in_valid && in_third >= 2'd2);

  clock_gate u_cg_gathered_low (
    .clk     (clk),
    .enable  (low_enable),
    .scan_en (scan_en),
    .gclk    (low_clock)
  );

  clock_gate u_cg_gathered_high (
    .clk     (clk),
    .enable  (high_enable),
    .scan_en (scan_en),
    .gclk    (high_clock)
  );

  clock_gate u_cg_parity (
    .clk     (clk),
    .enable  (parity_enable),
    .scan_en (scan_en),
    .gclk    (parity_clock)
  );

  always_ff @(posedge low_clock or negedge rst_n) begin
    if (!rst_n) begin
      gathered_low <= '0;
    end else begin
      gathered_low <= in_hard;
    end
  end

  always_ff @(posedge high_clock or negedge rst_n) begin
    if (!rst_n) begin
      gathered_high <= '0;
    end else begin
      gathered_high <= in_hard;
    end
  end

  always_ff @(posedge parity_clock or negedge rst_n) begin
    if (!rst_n) begin
      parity <= '0;
    end else if (clear || in_layer_last) begin
      parity <= '0;
    end else begin
      parity <= parity_next;
    end
  end

  // Result flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonzero <= 1'b0;
      done    <= 1'b0;
    end else if (clear) begin
      nonzero <= 1'b0;
      done    <= 1'b0;
    end else if (in_valid && in_third >= 2'd2) begin
      if (in_layer_last) begin
        nonzero <= nonzero | (|parity_next);
      end
      done <= in_final;
    end
  end

endmodule
