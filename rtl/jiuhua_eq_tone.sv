// ============================================================================
// jiuhua_eq_tone.sv : per-tone rotation, equalization and demapping
// ============================================================================
module jiuhua_eq_tone #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // settings, constant over a symbol
  input  logic signed [3:0]           shift_h,
  input  logic signed [3:0]           shift_y,
  input  logic signed [10:0]          rot_i,
  input  logic signed [11:0]          rot_sum,
  input  logic signed [11:0]          rot_diff,
  input  logic [1:0]                  mantissa,
  input  logic [1:0]                  modulation,
  input  logic [4:0]                  llr_shift,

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

  localparam int STAGES = 6;

  function automatic logic signed [9:0] normalize(input logic signed [15:0] value,
                                                  input logic signed [3:0] shift);
    logic signed [24:0] wide;
    logic signed [24:0] moved;
    wide = 25'(value);
    if (shift > 4'sd0) begin
      moved = (wide + (25'sd1 <<< (shift - 4'sd1))) >>> shift;
    end else begin
      moved = wide <<< (-shift);
    end
    if (moved > 25'sd511) begin
      return 10'sd511;
    end else if (moved < -25'sd511) begin
      return -10'sd511;
    end else begin
      return 10'(moved);
    end
  endfunction

  logic [STAGES-1:0]    valid;
  logic [STAGES-1:0]    pilot;
  logic [TAG_WIDTH-1:0] tag [STAGES];

  // ==========================================================================
  // Rotation vector terms, pilots pass unrotated (w = 512)
  // ==========================================================================
  logic signed [10:0] w_re;
  logic signed [11:0] w_sum;
  logic signed [11:0] w_diff;

  assign w_re   = pilot[0] ? 11'sd512 : rot_i;
  assign w_sum  = pilot[0] ? 12'sd512 : rot_sum;
  assign w_diff = pilot[0] ? -12'sd512 : rot_diff;

  // ==========================================================================
  // Stage 1: 10-bit normalization
  // ==========================================================================
  logic signed [9:0]  yn_i;
  logic signed [9:0]  yn_q;
  logic signed [10:0] yn_sum;
  logic signed [9:0]  hn_i [3];
  logic signed [9:0]  hn_q [3];
  logic signed [9:0]  yn_i_next;
  logic signed [9:0]  yn_q_next;

  assign yn_i_next = normalize(signed'(in_bin[15:0]), shift_y);
  assign yn_q_next = normalize(signed'(in_bin[31:16]), shift_y);

  // ==========================================================================
  // Stage 2: rotation products, three per complex product
  // ==========================================================================
  logic signed [21:0] rot_k1;
  logic signed [21:0] rot_k2;
  logic signed [21:0] rot_k3;
  logic [18:0]        square_i;
  logic [18:0]        square_q;
  logic signed [10:0] hn_sum;
  logic signed [10:0] hn_diff;

  // ==========================================================================
  // Stage 3: rotated bin and channel gain
  // ==========================================================================
  logic signed [22:0] rotated_i;
  logic signed [22:0] rotated_q;
  logic signed [11:0] yr_i;
  logic signed [11:0] yr_q;
  logic signed [12:0] yr_sum;
  logic [19:0]        gain;
  logic signed [10:0] hn_sum_3;
  logic signed [10:0] hn_diff_3;

  assign rotated_i = (23'(rot_k1) - 23'(rot_k3) + 23'sd256) >>> 9;
  assign rotated_q = (23'(rot_k1) + 23'(rot_k2) + 23'sd256) >>> 9;

  // ==========================================================================
  // Stage 4: equalizer products with the conjugate estimate
  // ==========================================================================
  logic signed [22:0] eq_k1;
  logic signed [22:0] eq_k2;
  logic signed [22:0] eq_k3;
  logic [22:0]        gain_scaled;

  // ==========================================================================
  // Stage 5: z and the 16-QAM threshold
  // ==========================================================================
  logic [29:0] threshold_wide;
  logic [18:0] threshold;

  assign threshold_wide = (30'(gain_scaled) * 30'd133) >> (shift_y != shift_h ? 11 : 10);

  // ==========================================================================
  // Stage 6: soft values
  // ==========================================================================
  logic signed [21:0] soft_value_next [4];
  logic signed [21:0] soft_value [4];

  // b1 = |x| - T, and b0 = -x less the excess of |x| over T again
  logic signed [21:0] excess [2];
  logic signed [21:0] component [2];

  always_comb begin
    component[0] = 22'(z_i);
    component[1] = 22'(z_q);
    for (int c = 0; c < 2; c++) begin
      excess[c] = (component[c] < 0 ? -component[c] : component[c]) - 22'(signed'({1'b0, threshold}));
    end

    soft_value_next[0] = component[0];
    soft_value_next[1] = component[1];
    soft_value_next[2] = '0;
    soft_value_next[3] = '0;
    if (modulation == 2'd0) begin
      soft_value_next[1] = '0;
    end else if (modulation[1]) begin
      for (int c = 0; c < 2; c++) begin
        if (excess[c] <= 0) begin
          soft_value_next[2*c] = -component[c];
        end else if (component[c] < 0) begin
          soft_value_next[2*c] = excess[c] - component[c];
        end else begin
          soft_value_next[2*c] = -component[c] - excess[c];
        end
        soft_value_next[2*c+1] = excess[c];
      end
    end
  end

  // ==========================================================================
  // LLR rounding
  // ==========================================================================
  for (genvar b = 0; b < 4; b++) begin : g_llr
    jiuhua_eq_llr u_llr (
      .value (soft_value[b]),
      .shift (llr_shift),
      .llr   (llr[6*b +: 6])
    );
  end

  assign llr_valid = valid[5] && !pilot[5];
  assign llr_tag   = tag[5];
  assign z_valid   = valid[4] && pilot[4];
  assign z_tag     = tag[4];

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

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    for (int s = 1; s < STAGES; s++) begin
      tag[s] <= tag[s-1];
    end

    yn_i    <= yn_i_next;
    yn_q    <= yn_q_next;
    yn_sum  <= 11'(yn_i_next) + 11'(yn_q_next);
    hn_i[0] <= normalize(signed'(in_est[15:0]), shift_h);
    hn_q[0] <= normalize(signed'(in_est[31:16]), shift_h);
    for (int s = 1; s < 3; s++) begin
      hn_i[s] <= hn_i[s-1];
      hn_q[s] <= hn_q[s-1];
    end

    rot_k1   <= yn_sum * w_re;
    rot_k2   <= yn_i * w_diff;
    rot_k3   <= yn_q * w_sum;
    square_i <= 19'(hn_i[0] * hn_i[0]);
    square_q <= 19'(hn_q[0] * hn_q[0]);
    hn_sum   <= 11'(hn_i[0]) + 11'(hn_q[0]);
    hn_diff  <= 11'(hn_i[0]) - 11'(hn_q[0]);

    yr_i      <= 12'(rotated_i);
    yr_q      <= 12'(rotated_q);
    yr_sum    <= 13'(rotated_i) + 13'(rotated_q);
    gain      <= 20'(square_i) + 20'(square_q);
    hn_sum_3  <= hn_sum;
    hn_diff_3 <= hn_diff;

    eq_k1       <= hn_i[2] * yr_sum;
    eq_k2       <= yr_i * hn_sum_3;
    eq_k3       <= yr_q * hn_diff_3;
    gain_scaled <= 23'(gain) * 23'({3'b001, mantissa});

    z_i       <= 21'(eq_k1 - eq_k3);
    z_q       <= 21'(eq_k1 - eq_k2);
    threshold <= 19'(threshold_wide);

    soft_value <= soft_value_next;
  end

endmodule
