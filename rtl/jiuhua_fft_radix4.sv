// ============================================================================
// jiuhua_fft_radix4.sv : two-stage butterfly of passes 1 and 2
// ============================================================================
module jiuhua_fft_radix4 (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               pair_load,
  input  logic signed [15:0] p_re,
  input  logic signed [15:0] p_im,
  input  logic signed [15:0] q_re,
  input  logic signed [15:0] q_im,
  input  logic               first_ready,
  input  logic               second_ready,
  input  logic               phase_b,
  output logic signed [15:0] out0_re,
  output logic signed [15:0] out0_im,
  output logic signed [15:0] out1_re,
  output logic signed [15:0] out1_im
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================
  logic pair_clock;
  logic first_clock;
  logic second_clock;

  clock_gate u_cg_pair (
    .clk     (clk),
    .enable  (pair_load),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  clock_gate u_cg_first (
    .clk     (clk),
    .enable  (first_ready),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  clock_gate u_cg_second (
    .clk     (clk),
    .enable  (second_ready),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  // ==========================================================================
  // First stage
  // ==========================================================================
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;

  always_ff @(posedge pair_clock) begin
    sum_re  <= 17'(p_re) + 17'(q_re);
    sum_im  <= 17'(p_im) + 17'(q_im);
    diff_re <= 17'(p_re) - 17'(q_re);
    diff_im <= 17'(p_im) - 17'(q_im);
  end

  // ==========================================================================
  // Hold a0, d0 and d1
  // ==========================================================================
  logic signed [16:0] a0_re;
  logic signed [16:0] a0_im;
  logic signed [16:0] d0_re;
  logic signed [16:0] d0_im;
  logic signed [16:0] d1_re;
  logic signed [16:0] d1_im;

  always_ff @(posedge first_clock) begin
    a0_re <= sum_re;
    a0_im <= sum_im;
    d0_re <= diff_re;
    d0_im <= diff_im;
  end

  always_ff @(posedge second_clock) begin
    d1_re <= diff_re;
    d1_im <= diff_im;
  end

  // ==========================================================================
  // Second stage
  // ==========================================================================
  // Phase A forms a0 +- a1, phase B forms d0 +- (-j d1).
  logic signed [17:0] left_re;
  logic signed [17:0] left_im;
  logic signed [17:0] right_re;
  logic signed [17:0] right_im;

  assign left_re  = phase_b ? 18'(d0_re) : 18'(a0_re);
  assign left_im  = phase_b ? 18'(d0_im) : 18'(a0_im);
  assign right_re = phase_b ? 18'(d1_im) : 18'(sum_re);
  assign right_im = phase_b ? -18'(d1_re) : 18'(sum_im);

  function automatic logic signed [15:0] quarter(input logic signed [18:0] value);
    logic signed [18:0] shifted;
    shifted = (value + 19'sd2) >>> 2;
    if (shifted > 19'sd32767) begin
      quarter = 16'sh7fff;
    end else if (shifted < -19'sd32768) begin
      quarter = 16'sh8000;
    end else begin
      quarter = shifted[15:0];
    end
  endfunction

  assign out0_re = quarter(19'(left_re) + 19'(right_re));
  assign out0_im = quarter(19'(left_im) + 19'(right_im));
  assign out1_re = quarter(19'(left_re) - 19'(right_re));
  assign out1_im = quarter(19'(left_im) - 19'(right_im));

endmodule
