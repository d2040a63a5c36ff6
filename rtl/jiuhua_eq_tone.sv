// ============================================================================
// jiuhua_eq_tone.sv : per-tone rotation, equalization and demapping
// ============================================================================
module jiuhua_eq_tone #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst_n,

  // settings, constant over a symbol
  input  logic signed [3:0]           shift_h,
  input  logic signed [3:0]           shift_y,
  input  logic [2:0]                  right_h,
  input  logic [3:0]                  left_h,
  input  logic [2:0]                  right_y,
  input  logic [3:0]                  left_y,
  input  logic signed [10:0]          rot_i,
  input  logic signed [11:0]          rot_sum,
  input  logic signed [11:0]          rot_diff,
  input  logic [1:0]                  mantissa,
  input  logic [1:0]                  modulation,
  input  logic [22:0]                 llr_select,
  input  logic [5:0]                  llr_limit,
  input  logic signed [22:0]          llr_half,

  // tone in
  input  logic                        in_valid,
  input  logic                        in_pilot,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  input  logic [31:0]                 in_bin,
  input  logic [31:0]                 in_est,

  // pilot product
  output logic                        z_valid,
  output logic [TAG_WIDTH-1:0]        z_tag,
  output logic signed [20:0]          z_i,
  output logic signed [20:0]          z_q,

  // LLRs of the tone's bits b0 to b3
  output logic                        llr_valid,
  output logic [TAG_WIDTH-1:0]        llr_tag,
  output logic [23:0]                 llr
);

  localparam int STAGES = 12;

  // Normalization in two steps: the shift and its rounding bit, then the
  // rounding and the saturation to 10 bits
  // Values beyond 10 bits saturate anyway, so the shifted value is held in
  // 12 bits
  function automatic logic signed [11:0] shift_part(input logic signed [15:0] value,
                                                    input logic [2:0] right,
                                                    input logic [3:0] left);
    logic signed [24:0] moved;
    moved = (25'(value) <<< left) >>> right;
    if (moved[24:11] == '0 || moved[24:11] == '1) begin
      return moved[11:0];
    end else begin
      return moved[24] ? -12'sd2047 : 12'sd2047;
    end
  endfunction

  function automatic logic round_part(input logic signed [15:0] value,
                                      input logic [2:0] right);
    return (right == 3'd0) ? 1'b0 : value[4'(right) - 4'd1];
  endfunction

  function automatic logic signed [9:0] saturate(input logic signed [11:0] shifted,
                                                 input logic round);
    logic signed [12:0] moved;
    moved = 13'(shifted) + 13'(round);
    if (moved > 13'sd511) begin
      return 10'sd511;
    end else if (moved < -13'sd511) begin
      return -10'sd511;
    end else begin
      return 10'(moved);
    end
  endfunction

  logic [STAGES-1:0]    valid;
  logic [STAGES-1:0]    pilot;
  logic [TAG_WIDTH-1:0] tag [STAGES];

  // ==========================================================================
  // Stage 0: the tone's bin and estimate shifted to their scale
  // ==========================================================================
  logic signed [11:0] y_shifted [2];
  logic signed [11:0] h_shifted [2];
  logic               y_round [2];
  logic               h_round [2];

  // ==========================================================================
  // Stage 1: 10-bit normalization
  // ==========================================================================
  logic signed [9:0]  yn_i;
  logic signed [9:0]  yn_q;
  logic signed [9:0]  hn_i;
  logic signed [9:0]  hn_q;
  logic signed [9:0]  yn_i_next;
  logic signed [9:0]  yn_q_next;

  assign yn_i_next = saturate(y_shifted[0], y_round[0]);
  assign yn_q_next = saturate(y_shifted[1], y_round[1]);

  // ==========================================================================
  // Stage 1b: sum for the three-product rotation
  // ==========================================================================
  logic signed [10:0] yn_sum;
  logic signed [9:0]  yn_i_1b;
  logic signed [9:0]  yn_q_1b;
  logic signed [9:0]  hn_i_1b;
  logic signed [9:0]  hn_q_1b;

  // ==========================================================================
  // Stages 2a and 2b: rotation products, three per complex product, each
  // split at bit 5 or 6 of the tone operand; pilots pass unrotated (w = 512)
  // ==========================================================================
  logic signed [10:0] w_re;
  logic signed [11:0] w_sum;
  logic signed [11:0] w_diff;

  assign w_re   = pilot[2] ? 11'sd512 : rot_i;
  assign w_sum  = pilot[2] ? 12'sd512 : rot_sum;
  assign w_diff = pilot[2] ? -12'sd512 : rot_diff;

  logic signed [15:0] rot_k1_high;
  logic signed [17:0] rot_k1_low;
  logic signed [16:0] rot_k2_high;
  logic signed [17:0] rot_k2_low;
  logic signed [16:0] rot_k3_high;
  logic signed [17:0] rot_k3_low;
  logic [18:0]        square_i;
  logic [18:0]        square_q;
  logic signed [10:0] hn_sum_2a;
  logic signed [10:0] hn_diff_2a;
  logic signed [9:0]  hn_i_2a;

  logic signed [21:0] rot_k1;
  logic signed [21:0] rot_k2;
  logic signed [21:0] rot_k3;
  logic [19:0]        gain;
  logic signed [10:0] hn_sum_2b;
  logic signed [10:0] hn_diff_2b;
  logic signed [9:0]  hn_i_2b;

  // ==========================================================================
  // Stage 3: rotated bin and scaled channel gain
  // ==========================================================================
  logic signed [22:0] rotated_i;
  logic signed [22:0] rotated_q;
  logic signed [11:0] yr_i;
  logic signed [11:0] yr_q;
  logic signed [12:0] yr_sum;
  logic [22:0]        gain_scaled;
  logic [22:0]        gain_scaled_next;
  logic signed [10:0] hn_sum_3;
  logic signed [10:0] hn_diff_3;
  logic signed [9:0]  hn_i_3;

  assign rotated_i        = (23'(rot_k1) - 23'(rot_k3) + 23'sd256) >>> 9;
  assign rotated_q        = (23'(rot_k1) + 23'(rot_k2) + 23'sd256) >>> 9;
  assign gain_scaled_next = {1'b0, gain, 2'b00} + (mantissa[0] ? 23'(gain) : 23'd0) + (mantissa[1] ? {2'b00, gain, 1'b0} : 23'd0);

  // ==========================================================================
  // Stages 4a and 4b: equalizer products with the conjugate estimate,
  // split at bit 5 of the estimate operand, and the threshold product
  // ==========================================================================
  logic signed [17:0] eq_k1_high;
  logic signed [18:0] eq_k1_low;
  logic signed [17:0] eq_k2_high;
  logic signed [18:0] eq_k2_low;
  logic signed [17:0] eq_k3_high;
  logic signed [18:0] eq_k3_low;
  logic [27:0]        threshold_partial;
  logic [22:0]        gain_held;
  logic [30:0]        threshold_product;

  logic signed [22:0] eq_k1;
  logic signed [22:0] eq_k2;
  logic signed [22:0] eq_k3;
  logic [18:0]        threshold_early;

  // The factor 133 is taken as 33 in stage 4a and times 4 plus 1 in stage
  // 4b, because one three-operand add of 31 bits was too long for a stage
  assign threshold_product = {1'b0, threshold_partial, 2'd0} + 31'(gain_held);

  // ==========================================================================
  // Stage 5: z and the 16-QAM threshold
  // ==========================================================================
  logic signed [21:0] threshold_positive;
  logic signed [21:0] threshold_negative;

  // ==========================================================================
  // Stage 6: every candidate soft value, formed side by side
  // ==========================================================================
  logic signed [21:0] component [2];
  logic signed [21:0] above [2];
  logic signed [21:0] below [2];
  logic signed [21:0] negated [2];
  logic signed [21:0] excess_plus [2];
  logic signed [21:0] excess_minus [2];
  logic               over [2];
  logic               under [2];
  logic               negative [2];
  logic signed [21:0] component_held [2];

  assign component[0] = 22'(z_i);
  assign component[1] = 22'(z_q);

  // Carry-select add or subtract in slices of 7, 7 and 8 bits, because the
  // 22-bit candidates were built as ripple adders that missed the clock
  function automatic logic [21:0] add_select(input logic [21:0] a, input logic [21:0] b, input logic subtract);
    logic [21:0] operand;
    logic [7:0]  low;
    logic [7:0]  middle_0;
    logic [7:0]  middle_1;
    logic [7:0]  high_0;
    logic [7:0]  high_1;
    logic        carry_high;

    operand    = b ^ {22{subtract}};
    low        = {1'b0, a[6:0]} + {1'b0, operand[6:0]} + 8'(subtract);
    middle_0   = {1'b0, a[13:7]} + {1'b0, operand[13:7]};
    middle_1   = {1'b0, a[13:7]} + {1'b0, operand[13:7]} + 8'd1;
    high_0     = a[21:14] + operand[21:14];
    high_1     = a[21:14] + operand[21:14] + 8'd1;
    carry_high = low[7] ? middle_1[7] : middle_0[7];
    return {carry_high ? high_1 : high_0, low[7] ? middle_1[6:0] : middle_0[6:0], low[6:0]};
  endfunction

  // ==========================================================================
  // Stage 7: choice of the soft value, then stage 8 adds the rounding
  // before the shift and saturation into the LLR
  // ==========================================================================
  logic signed [21:0] soft_value_next [4];
  logic signed [21:0] soft_value [4];

  always_comb begin
    soft_value_next[0] = component_held[0];
    soft_value_next[1] = component_held[1];
    soft_value_next[2] = '0;
    soft_value_next[3] = '0;
    if (modulation == 2'd0) begin
      soft_value_next[1] = '0;
    end else if (modulation[1]) begin
      for (int c = 0; c < 2; c++) begin
        if (over[c]) begin
          soft_value_next[2*c] = above[c];
        end else if (under[c]) begin
          soft_value_next[2*c] = below[c];
        end else begin
          soft_value_next[2*c] = negated[c];
        end
        soft_value_next[2*c+1] = negative[c] ? excess_minus[c] : excess_plus[c];
      end
    end
  end

  logic signed [22:0] rounded [4];

  for (genvar b = 0; b < 4; b++) begin : g_llr
    jiuhua_eq_llr u_llr (
      .rounded (rounded[b]),
      .select  (llr_select),
      .limit   (llr_limit),
      .llr     (llr[6*b +: 6])
    );
  end

  assign llr_valid = valid[11] && !pilot[11];
  assign llr_tag   = tag[11];
  assign z_valid   = valid[8] && pilot[8];
  assign z_tag     = tag[8];

  // ==========================================================================
  // Pipeline
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      pilot <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      pilot <= {pilot[STAGES-2:0], in_pilot};
    end
  end

  // Stage clocks
  // Each stage is clocked only when a tone enters it. Stages 6 to 8 feed
  // only the LLRs, so a pilot tone stops there.
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clock;

  assign stage_load = {valid[10:8] & ~pilot[10:8], valid[7:0], in_valid};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    clock_gate u_cg_stage (
      .clk     (clk),
      .enable  (stage_load[s]),
      .scan_en (scan_en),
      .gclk    (stage_clock[s])
    );
  end

  // Tags
  for (genvar s = 0; s < STAGES; s++) begin : g_tag
    logic [TAG_WIDTH-1:0] held;

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock[s]) begin
        held <= in_tag;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[s]) begin
        held <= tag[s-1];
      end
    end

    assign tag[s] = held;
  end

  // Stage 0
  always_ff @(posedge stage_clock[0]) begin
    y_shifted[0] <= shift_part(signed'(in_bin[15:0]), right_y, left_y);
    y_shifted[1] <= shift_part(signed'(in_bin[31:16]), right_y, left_y);
    h_shifted[0] <= shift_part(signed'(in_est[15:0]), right_h, left_h);
    h_shifted[1] <= shift_part(signed'(in_est[31:16]), right_h, left_h);
    y_round[0]   <= round_part(signed'(in_bin[15:0]), right_y);
    y_round[1]   <= round_part(signed'(in_bin[31:16]), right_y);
    h_round[0]   <= round_part(signed'(in_est[15:0]), right_h);
    h_round[1]   <= round_part(signed'(in_est[31:16]), right_h);
  end

  // Stage 1
  always_ff @(posedge stage_clock[1]) begin
    yn_i <= yn_i_next;
    yn_q <= yn_q_next;
    hn_i <= saturate(h_shifted[0], h_round[0]);
    hn_q <= saturate(h_shifted[1], h_round[1]);
  end

  // Stage 1b
  always_ff @(posedge stage_clock[2]) begin
    yn_sum  <= 11'(yn_i) + 11'(yn_q);
    yn_i_1b <= yn_i;
    yn_q_1b <= yn_q;
    hn_i_1b <= hn_i;
    hn_q_1b <= hn_q;
  end

  // Stage 2a
  always_ff @(posedge stage_clock[3]) begin
    rot_k1_high <= signed'(yn_sum[10:6]) * w_re;
    rot_k1_low  <= signed'({1'b0, yn_sum[5:0]}) * w_re;
    rot_k2_high <= signed'(yn_i_1b[9:5]) * w_diff;
    rot_k2_low  <= signed'({1'b0, yn_i_1b[4:0]}) * w_diff;
    rot_k3_high <= signed'(yn_q_1b[9:5]) * w_sum;
    rot_k3_low  <= signed'({1'b0, yn_q_1b[4:0]}) * w_sum;
    square_i    <= 19'(hn_i_1b * hn_i_1b);
    square_q    <= 19'(hn_q_1b * hn_q_1b);
    hn_sum_2a   <= 11'(hn_i_1b) + 11'(hn_q_1b);
    hn_diff_2a  <= 11'(hn_i_1b) - 11'(hn_q_1b);
    hn_i_2a     <= hn_i_1b;
  end

  // Stage 2b
  always_ff @(posedge stage_clock[4]) begin
    rot_k1     <= (22'(rot_k1_high) <<< 6) + 22'(rot_k1_low);
    rot_k2     <= (22'(rot_k2_high) <<< 5) + 22'(rot_k2_low);
    rot_k3     <= (22'(rot_k3_high) <<< 5) + 22'(rot_k3_low);
    gain       <= 20'(square_i) + 20'(square_q);
    hn_sum_2b  <= hn_sum_2a;
    hn_diff_2b <= hn_diff_2a;
    hn_i_2b    <= hn_i_2a;
  end

  // Stage 3
  always_ff @(posedge stage_clock[5]) begin
    yr_i        <= 12'(rotated_i);
    yr_q        <= 12'(rotated_q);
    yr_sum      <= 13'(rotated_i) + 13'(rotated_q);
    gain_scaled <= gain_scaled_next;
    hn_i_3     <= hn_i_2b;
    hn_sum_3   <= hn_sum_2b;
    hn_diff_3  <= hn_diff_2b;
  end

  // Stage 4a
  always_ff @(posedge stage_clock[6]) begin
    eq_k1_high        <= signed'(hn_i_3[9:5]) * yr_sum;
    eq_k1_low         <= signed'({1'b0, hn_i_3[4:0]}) * yr_sum;
    eq_k2_high        <= signed'(hn_sum_3[10:5]) * yr_i;
    eq_k2_low         <= signed'({1'b0, hn_sum_3[4:0]}) * yr_i;
    eq_k3_high        <= signed'(hn_diff_3[10:5]) * yr_q;
    eq_k3_low         <= signed'({1'b0, hn_diff_3[4:0]}) * yr_q;
    threshold_partial <= {gain_scaled, 5'd0} + 28'(gain_scaled);
    gain_held         <= gain_scaled;
  end

  // Stage 4b
  always_ff @(posedge stage_clock[7]) begin
    eq_k1           <= (23'(eq_k1_high) <<< 5) + 23'(eq_k1_low);
    eq_k2           <= (23'(eq_k2_high) <<< 5) + 23'(eq_k2_low);
    eq_k3           <= (23'(eq_k3_high) <<< 5) + 23'(eq_k3_low);
    threshold_early <= 19'(threshold_product >> ((shift_y != shift_h) ? 11 : 10));
  end

  // Stage 5
  always_ff @(posedge stage_clock[8]) begin
    z_i                <= 21'(eq_k1 - eq_k3);
    z_q                <= 21'(eq_k1 - eq_k2);
    threshold_positive <= 22'(signed'({1'b0, threshold_early}));
    threshold_negative <= -22'(signed'({1'b0, threshold_early}));
  end

  // Stage 6
  always_ff @(posedge stage_clock[9]) begin
    for (int c = 0; c < 2; c++) begin
      above[c]          <= add_select(threshold_positive, component[c] <<< 1, 1'b1);
      below[c]          <= add_select(threshold_negative, component[c] <<< 1, 1'b1);
      negated[c]        <= -component[c];
      excess_plus[c]    <= add_select(component[c], threshold_negative, 1'b0);
      excess_minus[c]   <= add_select(threshold_negative, component[c], 1'b1);
      over[c]           <= component[c] > threshold_positive;
      under[c]          <= component[c] < threshold_negative;
      negative[c]       <= component[c] < 0;
      component_held[c] <= component[c];
    end
  end

  // Stage 7
  always_ff @(posedge stage_clock[10]) begin
    soft_value <= soft_value_next;
  end

  // Stage 8
  always_ff @(posedge stage_clock[11]) begin
    for (int b = 0; b < 4; b++) begin
      rounded[b] <= 23'(soft_value[b]) + llr_half;
    end
  end

endmodule
