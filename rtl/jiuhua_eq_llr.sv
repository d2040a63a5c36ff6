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

  // In range when every bit above bit 5 equals the sign; -32 becomes -31
  logic in_range;

  assign in_range = (scaled[22:5] == '0) || (scaled[22:5] == '1);

  always_comb begin
    if (!in_range) begin
      llr = scaled[22] ? -6'sd31 : 6'sd31;
    end else if (scaled[5:0] == 6'b100000) begin
      llr = -6'sd31;
    end else begin
      llr = scaled[5:0];
    end
  end

endmodule
