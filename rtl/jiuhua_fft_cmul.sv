// ============================================================================
// jiuhua_fft_cmul.sv : three-stage complex multiplier with rounding
// ============================================================================
module jiuhua_fft_cmul (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               operand_load,
  input  logic               partial_load,
  input  logic               result_load,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic signed [11:0] tw_re,
  input  logic signed [11:0] tw_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================
  logic operand_clock;
  logic partial_clock;
  logic result_clock;

  clock_gate u_cg_operand (
    .clk     (clk),
    .enable  (operand_load),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  clock_gate u_cg_partial (
    .clk     (clk),
    .enable  (partial_load),
    .scan_en (scan_en),
    .gclk    (partial_clock)
  );

  clock_gate u_cg_result (
    .clk     (clk),
    .enable  (result_load),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  // ==========================================================================
  // Operands
  // ==========================================================================
  // Three products: k1 = wr (a + b), k2 = a (wi - wr), k3 = b (wr + wi)
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [11:0] w_real;
  logic signed [11:0] w_diff;
  logic signed [11:0] w_sum;

  always_ff @(posedge operand_clock) begin
    a      <= in_re;
    b      <= in_im;
    w_real <= tw_re;
    w_diff <= tw_im - tw_re;
    w_sum  <= tw_re + tw_im;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // Each twiddle factor is split into a signed upper and an unsigned lower
  // six bits, so that a stage holds only a 17 x 6 multiplication.
  logic signed [16:0] a_plus_b;
  logic signed [22:0] k1_high;
  logic signed [23:0] k1_low;
  logic signed [21:0] k2_high;
  logic signed [22:0] k2_low;
  logic signed [21:0] k3_high;
  logic signed [22:0] k3_low;

  assign a_plus_b = a + b;

  always_ff @(posedge partial_clock) begin
    k1_high <= a_plus_b * $signed(w_real[11:6]);
    k1_low  <= a_plus_b * $signed({1'b0, w_real[5:0]});
    k2_high <= a * $signed(w_diff[11:6]);
    k2_low  <= a * $signed({1'b0, w_diff[5:0]});
    k3_high <= b * $signed(w_sum[11:6]);
    k3_low  <= b * $signed({1'b0, w_sum[5:0]});
  end

  // ==========================================================================
  // Sum, round and saturate
  // ==========================================================================
  function automatic logic signed [15:0] round_product(input logic signed [31:0] value);
    logic signed [31:0] shifted;
    shifted = (value + 32'sd512) >>> 10;
    if (shifted > 32'sd32767) begin
      round_product = 16'sh7fff;
    end else if (shifted < -32'sd32768) begin
      round_product = 16'sh8000;
    end else begin
      round_product = shifted[15:0];
    end
  endfunction

  logic signed [31:0] k1;
  logic signed [31:0] k2;
  logic signed [31:0] k3;

  assign k1 = (32'(k1_high) <<< 6) + 32'(k1_low);
  assign k2 = (32'(k2_high) <<< 6) + 32'(k2_low);
  assign k3 = (32'(k3_high) <<< 6) + 32'(k3_low);

  always_ff @(posedge result_clock) begin
    out_re <= round_product(k1 - k3);
    out_im <= round_product(k1 + k2);
  end

endmodule
