// ============================================================================
// jiuhua_eq_llr.sv : soft value to saturated 6-bit LLR
// ============================================================================
module jiuhua_eq_llr (
  input  logic signed [22:0] rounded,
  input  logic [4:0]         shift,
  output logic signed [5:0]  llr
);

  // Shifts of 23 and more leave only the rounding, which gives 0
  logic signed [22:0] scaled;

  assign scaled = (shift >= 5'd23) ? 23'sd0 : (rounded >>> shift);

  always_comb begin
    if (scaled > 23'sd31) begin
      llr = 6'sd31;
    end else if (scaled < -23'sd31) begin
      llr = -6'sd31;
    end else begin
      llr = 6'(scaled);
    end
  end

endmodule
