// ============================================================================
// jiuhua_fft_twiddle.sv : registered twiddle W(e) from an octant table
// ============================================================================
module jiuhua_fft_twiddle (
  input  logic               clk,
  input  logic [6:0]         exponent,
  output logic signed [13:0] tw_re,
  output logic signed [13:0] tw_im
);

  // ==========================================================================
  // Octant table: 4096 cos and 4096 sin of 2 pi r / 128
  // ==========================================================================
  function automatic logic [25:0] octant(input logic [4:0] index);
    case (index)
      5'd0:    octant = {13'd4096, 13'd0};
      5'd1:    octant = {13'd4091, 13'd201};
      5'd2:    octant = {13'd4076, 13'd401};
      5'd3:    octant = {13'd4052, 13'd601};
      5'd4:    octant = {13'd4017, 13'd799};
      5'd5:    octant = {13'd3973, 13'd995};
      5'd6:    octant = {13'd3920, 13'd1189};
      5'd7:    octant = {13'd3857, 13'd1380};
      5'd8:    octant = {13'd3784, 13'd1567};
      5'd9:    octant = {13'd3703, 13'd1751};
      5'd10:   octant = {13'd3612, 13'd1931};
      5'd11:   octant = {13'd3513, 13'd2106};
      5'd12:   octant = {13'd3406, 13'd2276};
      5'd13:   octant = {13'd3290, 13'd2440};
      5'd14:   octant = {13'd3166, 13'd2598};
      5'd15:   octant = {13'd3035, 13'd2751};
      default: octant = {13'd2896, 13'd2896};
    endcase
  endfunction

  // ==========================================================================
  // Symmetry
  // ==========================================================================
  logic [4:0]         residue;
  logic               upper_octant;
  logic [25:0]        entry;
  logic [12:0]        cos_value;
  logic [12:0]        sin_value;
  logic signed [13:0] base_re;
  logic signed [13:0] base_im;

  assign residue      = exponent[4:0];
  assign upper_octant = residue > 5'd16;
  assign entry        = octant(upper_octant ? 5'd0 - residue : residue);
  assign cos_value    = upper_octant ? entry[12:0] : entry[25:13];
  assign sin_value    = upper_octant ? entry[25:13] : entry[12:0];
  assign base_re      = $signed({1'b0, cos_value});
  assign base_im      = -$signed({1'b0, sin_value});

  // Each quadrant multiplies by -j
  always_ff @(posedge clk) begin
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
