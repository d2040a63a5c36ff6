// ============================================================================
// jiuhua_sync_mult.sv : two-stage 12x12 signed multiplier
// ============================================================================
module jiuhua_sync_mult (
  input  logic               clk,
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  output logic signed [23:0] product
);

  // Stage 1: partial products of the low and high halves of b
  logic signed [18:0] partial_low;
  logic signed [17:0] partial_high;

  always_ff @(posedge clk) begin
    partial_low  <= a * $signed({1'b0, b[5:0]});
    partial_high <= a * $signed(b[11:6]);
  end

  // Stage 2: sum
  always_ff @(posedge clk) begin
    product <= (24'(partial_high) <<< 6) + 24'(partial_low);
  end

endmodule
