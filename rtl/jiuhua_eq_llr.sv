// ============================================================================
// jiuhua_eq_llr.sv : soft value to saturated 6-bit LLR
// ============================================================================
module jiuhua_eq_llr (
  input  logic signed [22:0] rounded,
  input  logic [22:0]        select,
  input  logic [5:0]         limit,
  output logic signed [5:0]  llr
);

  // The shift s arrives decoded: select is one-hot at s (zero for s of 23 and
  // more, which leaves 0) and limit is s + 5. A plain barrel shifter put every
  // shift bit on about 90 loads across the four lanes.

  // Six bits at the shift, with the sign above bit 22
  logic [27:0] extended;
  logic [5:0]  window;

  assign extended = {{5{rounded[22]}}, rounded};

  always_comb begin
    window = '0;
    for (int k = 0; k < 23; k++) begin
      window = window | (extended[k +: 6] & {6{select[k]}});
    end
  end

  // In range when no bit from s + 5 up differs from the sign
  logic [21:0] differs;
  logic [4:0]  highest;
  logic        in_range;

  assign differs = rounded[21:0] ^ {22{rounded[22]}};

  always_comb begin
    highest = '0;
    for (int b = 0; b < 22; b++) begin
      if (differs[b]) begin
        highest = 5'(b);
      end
    end
  end

  assign in_range = (differs == '0) || (6'(highest) < limit);

  // -32 becomes -31
  always_comb begin
    if (!in_range) begin
      llr = rounded[22] ? -6'sd31 : 6'sd31;
    end else if (window == 6'b100000) begin
      llr = -6'sd31;
    end else begin
      llr = window;
    end
  end

endmodule
