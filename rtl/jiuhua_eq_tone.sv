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
  input  logic signed [12:0]          rot_i,
  input  logic signed [12:0]          rot_q,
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
  output logic signed [25:0]          z_i,
  output logic signed [25:0]          z_q,

  // LLRs of the tone's bits b0 to b3
  output logic                        llr_valid,
  output logic [TAG_WIDTH-1:0]        llr_tag,
  output logic [23:0]                 llr
);

  localparam int STAGES = 6;

  function automatic logic signed [11:0] normalize(input logic signed [15:0] value,
                                                   input logic signed [3:0] shift);
    logic signed [24:0] wide;
    logic signed [24:0] moved;
    wide = 25'(value);
    if (shift > 4'sd0) begin
      moved = (wide + (25'sd1 <<< (shift - 4'sd1))) >>> shift;
    end else begin
      moved = wide <<< (-shift);
    end
    if (moved > 25'sd2047) begin
      return 12'sd2047;
    end else if (moved < -25'sd2047) begin
      return -12'sd2047;
    end else begin
      return 12'(moved);
    end
  endfunction

  logic [STAGES-1:0]   valid;
  logic [STAGES-1:0]   pilot;
  logic [TAG_WIDTH-1:0] tag [STAGES];

  // ==========================================================================
  // Stage 1: 12-bit normalization
  // ==========================================================================
  logic signed [11:0] yn_i;
  logic signed [11:0] yn_q;
  logic signed [11:0] hn_i [3];
  logic signed [11:0] hn_q [3];

  // ==========================================================================
  // Stage 2: rotation products and estimate squares
  // ==========================================================================
  logic signed [12:0] w_i;
  logic signed [12:0] w_q;
  logic signed [24:0] rot_ii;
  logic signed [24:0] rot_qq;
  logic signed [24:0] rot_iq;
  logic signed [24:0] rot_qi;
  logic [21:0]        square_i;
  logic [21:0]        square_q;

  // Pilots pass unrotated
  assign w_i = pilot[0] ? 13'sd2048 : rot_i;
  assign w_q = pilot[0] ? 13'sd0 : rot_q;

  // ==========================================================================
  // Stage 3: rotated bin and channel gain
  // ==========================================================================
  logic signed [25:0] rotated_i;
  logic signed [25:0] rotated_q;
  logic signed [13:0] yr_i;
  logic signed [13:0] yr_q;
  logic [22:0]        gain;

  assign rotated_i = (26'(rot_ii) - 26'(rot_qq) + 26'sd1024) >>> 11;
  assign rotated_q = (26'(rot_iq) + 26'(rot_qi) + 26'sd1024) >>> 11;

  // ==========================================================================
  // Stage 4: equalizer products and threshold gain
  // ==========================================================================
  logic signed [24:0] eq_ii;
  logic signed [24:0] eq_qq;
  logic signed [24:0] eq_qi;
  logic signed [24:0] eq_iq;
  logic [25:0]        gain_scaled;

  // ==========================================================================
  // Stage 5: z and the 16-QAM threshold
  // ==========================================================================
  logic [32:0]        threshold_wide;
  logic [22:0]        threshold;

  assign threshold_wide = (33'(gain_scaled) * 33'd133) >> (shift_y != shift_h ? 11 : 10);

  // ==========================================================================
  // Stage 6: soft values
  // ==========================================================================
  logic signed [26:0] soft_value_next [4];
  logic signed [26:0] soft_value [4];

  function automatic logic signed [26:0] sign_soft(input logic signed [25:0] x,
                                                   input logic [22:0] limit);
    logic signed [26:0] wide;
    logic signed [26:0] bound;
    wide  = 27'(x);
    bound = 27'(signed'({1'b0, limit}));
    if (wide > bound) begin
      return -((wide <<< 1) - bound);
    end else if (wide < -bound) begin
      return -((wide <<< 1) + bound);
    end else begin
      return -wide;
    end
  endfunction

  function automatic logic signed [26:0] magnitude_soft(input logic signed [25:0] x,
                                                        input logic [22:0] limit);
    logic signed [26:0] wide;
    wide = 27'(x);
    if (wide < 0) begin
      wide = -wide;
    end
    return wide - 27'(signed'({1'b0, limit}));
  endfunction

  always_comb begin
    soft_value_next[0] = 27'(z_i);
    soft_value_next[1] = 27'(z_q);
    soft_value_next[2] = '0;
    soft_value_next[3] = '0;
    if (modulation == 2'd0) begin
      soft_value_next[1] = '0;
    end else if (modulation[1]) begin
      soft_value_next[0] = sign_soft(z_i, threshold);
      soft_value_next[1] = magnitude_soft(z_i, threshold);
      soft_value_next[2] = sign_soft(z_q, threshold);
      soft_value_next[3] = magnitude_soft(z_q, threshold);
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

    yn_i    <= normalize(signed'(in_bin[15:0]), shift_y);
    yn_q    <= normalize(signed'(in_bin[31:16]), shift_y);
    hn_i[0] <= normalize(signed'(in_est[15:0]), shift_h);
    hn_q[0] <= normalize(signed'(in_est[31:16]), shift_h);
    for (int s = 1; s < 3; s++) begin
      hn_i[s] <= hn_i[s-1];
      hn_q[s] <= hn_q[s-1];
    end

    rot_ii   <= yn_i * w_i;
    rot_qq   <= yn_q * w_q;
    rot_iq   <= yn_i * w_q;
    rot_qi   <= yn_q * w_i;
    square_i <= 22'(hn_i[0] * hn_i[0]);
    square_q <= 22'(hn_q[0] * hn_q[0]);

    yr_i <= 14'(rotated_i);
    yr_q <= 14'(rotated_q);
    gain <= 23'(square_i) + 23'(square_q);

    eq_ii       <= yr_i * hn_i[2];
    eq_qq       <= yr_q * hn_q[2];
    eq_qi       <= yr_q * hn_i[2];
    eq_iq       <= yr_i * hn_q[2];
    gain_scaled <= 26'(gain) * 26'({3'b001, mantissa});

    z_i       <= 26'(eq_ii) + 26'(eq_qq);
    z_q       <= 26'(eq_qi) - 26'(eq_iq);
    threshold <= 23'(threshold_wide);

    soft_value <= soft_value_next;
  end

endmodule
