// ============================================================================
// jiuhua_fft_sdf.sv : serial radix-2 stage with delay feedback
// ============================================================================
module jiuhua_fft_sdf #(
  parameter int SPAN = 4
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               active,
  input  logic               butterfly,
  input  logic               rotate,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // ==========================================================================
  // Delay line
  // ==========================================================================
  logic signed [15:0] delay_re [SPAN];
  logic signed [15:0] delay_im [SPAN];
  logic signed [15:0] oldest_re;
  logic signed [15:0] oldest_im;
  logic signed [15:0] feed_re;
  logic signed [15:0] feed_im;

  logic delay_clock;

  assign oldest_re = delay_re[SPAN-1];
  assign oldest_im = delay_im[SPAN-1];

  clock_gate u_cg_delay (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay_re[0] <= feed_re;
    delay_im[0] <= feed_im;
    for (int i = 1; i < SPAN; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================
  function automatic logic signed [15:0] half(input logic signed [17:0] value);
    logic signed [17:0] shifted;
    shifted = (value + 18'sd1) >>> 1;
    if (shifted > 18'sd32767) begin
      half = 16'sh7fff;
    end else if (shifted < -18'sd32768) begin
      half = 16'sh8000;
    end else begin
      half = shifted[15:0];
    end
  endfunction

  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] diff_re;
  logic signed [17:0] diff_im;

  assign sum_re  = 18'(oldest_re) + 18'(in_re);
  assign sum_im  = 18'(oldest_im) + 18'(in_im);
  assign diff_re = rotate ? 18'(oldest_im) - 18'(in_im) : 18'(oldest_re) - 18'(in_re);
  assign diff_im = rotate ? 18'(in_re) - 18'(oldest_re) : 18'(oldest_im) - 18'(in_im);

  // The first half of each block waits in the delay line while the
  // differences of the block before leave it.
  assign out_re  = butterfly ? half(sum_re) : oldest_re;
  assign out_im  = butterfly ? half(sum_im) : oldest_im;
  assign feed_re = butterfly ? half(diff_re) : in_re;
  assign feed_im = butterfly ? half(diff_im) : in_im;

endmodule
