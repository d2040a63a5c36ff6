// ============================================================================
// jiuhua_dec_update.sv : posterior and message update of nine lanes
// ============================================================================
module jiuhua_dec_update (
  input  logic [53:0] messages,
  input  logic [71:0] q_word,
  input  logic [5:0]  sat_level,
  output logic [62:0] posteriors,
  output logic [53:0] new_messages,
  output logic        changed
);

  // Both saturation values come from the one tie constant, so that B1 can move them together
  logic [6:0] sat_positive;
  logic [6:0] sat_negative;

  assign sat_positive = {1'b0, sat_level};
  assign sat_negative = 7'(-sat_positive);

  logic [8:0] lane_changed;

  for (genvar lane = 0; lane < 9; lane++) begin : g_lane

    logic [6:0] q;
    logic       hard;
    logic [4:0] magnitude;
    logic       sign;
    logic [5:0] message;
    logic [7:0] total;
    logic [6:0] posterior;

    assign q         = q_word[lane*7 +: 7];
    assign hard      = q_word[63 + lane];
    assign magnitude = messages[lane*6 +: 5];
    assign sign      = messages[lane*6 + 5] ^ q[6];
    assign message   = sign ? 6'(-{1'b0, magnitude}) : {1'b0, magnitude};
    assign total     = {q[6], q} + {{2{message[5]}}, message};

    always_comb begin
      if (!total[7] && total[6]) begin
        posterior = sat_positive;
      end else if (total[7] && (total[6:0] <= 7'h40)) begin
        posterior = sat_negative;
      end else begin
        posterior = total[6:0];
      end
    end

    assign posteriors[lane*7 +: 7]   = posterior;
    assign new_messages[lane*6 +: 6] = message;
    assign lane_changed[lane]        = posterior[6] ^ hard;

  end

  assign changed = |lane_changed;

endmodule
