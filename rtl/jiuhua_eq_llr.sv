// ============================================================================
// jiuhua_eq_llr.sv : value value to saturated 6-bit LLR
// ============================================================================
module jiuhua_eq_llr (
  input  logic signed [26:0] value,
  input  logic [4:0]         shift,
  output logic signed [5:0]  llr
);

  logic signed [32:0] half;
  logic signed [32:0] rounded;
  logic signed [32:0] scaled;

  assign half    = (shift == 5'd0) ? 33'sd0 : (33'sd1 <<< (shift - 5'd1));
  assign rounded = 33'(value) + half;
  assign scaled  = rounded >>> shift;

  always_comb begin
    if (scaled > 33'sd31) begin
      llr = 6'sd31;
    end else if (scaled < -33'sd31) begin
      llr = -6'sd31;
    end else begin
      llr = 6'(scaled);
    end
  end

endmodule
