// ============================================================================
// jiuhua_fft_twiddle.sv : registered twiddle W(e) from an octant table
// ============================================================================
module jiuhua_fft_twiddle (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic [6:0]         exponent,
  output logic signed [11:0] tw_re,
  output logic signed [11:0] tw_im
);

  // ==========================================================================
  // Octant table: 1024 cos and 1024 sin of 2 pi r / 128
  // ==========================================================================
  function automatic logic [21:0] octant(input logic [4:0] index);
    case (index)
      5'd0:    octant = {11'd1024, 11'd0};
      5'd1:    octant = {11'd1023, 11'd50};
      5'd2:    octant = {11'd1019, 11'd100};
      5'd3:    octant = {11'd1013, 11'd150};
      5'd4:    octant = {11'd1004, 11'd200};
      5'd5:    octant = {11'd993, 11'd249};
      5'd6:    octant = {11'd980, 11'd297};
      5'd7:    octant = {11'd964, 11'd345};
      5'd8:    octant = {11'd946, 11'd392};
      5'd9:    octant = {11'd926, 11'd438};
      5'd10:   octant = {11'd903, 11'd483};
      5'd11:   octant = {11'd878, 11'd526};
      5'd12:   octant = {11'd851, 11'd569};
      5'd13:   octant = {11'd822, 11'd610};
      5'd14:   octant = {11'd792, 11'd650};
      5'd15:   octant = {11'd759, 11'd688};
      default: octant = {11'd724, 11'd724};
    endcase
  endfunction

  // ==========================================================================
  // Symmetry
  // ==========================================================================
  logic [4:0]         residue;
  logic               upper_octant;
  logic [21:0]        entry;
  logic [10:0]        cos_value;
  logic [10:0]        sin_value;
  logic signed [11:0] base_re;
  logic signed [11:0] base_im;

  assign residue      = exponent[4:0];
  assign upper_octant = residue > 5'd16;
  assign entry        = octant(upper_octant ? 5'd0 - residue : residue);
  assign cos_value    = upper_octant ? entry[10:0] : entry[21:11];
  assign sin_value    = upper_octant ? entry[21:11] : entry[10:0];
  assign base_re      = $signed({1'b0, cos_value});
  assign base_im      = -$signed({1'b0, sin_value});

  logic twiddle_clock;

  clock_gate u_cg_twiddle (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (twiddle_clock)
  );

  // Each quadrant multiplies by -j
  always_ff @(posedge twiddle_clock) begin
    case (exponent[6:5])
      2'd0: begin
        tw_re <= base_re;
        tw_im <= base_im;
      end
      2'd1: begin
        tw_re <= base_im;
        tw_im <= -base_re;
      end
      2'd2: begin
        tw_re <= -base_re;
        tw_im <= -base_im;
      end
      default: begin
        tw_re <= -base_im;
        tw_im <= base_re;
      end
    endcase
  end

endmodule
