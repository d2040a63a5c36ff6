// ============================================================================
// jiuhua_sync.sv : frame detection, CFO correction and symbol windowing
// ============================================================================
module jiuhua_sync
  import jiuhua_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         rst_n,

  // channelizer samples
  input  logic                         smp_valid,
  input  logic [2:0]                   smp_chan,
  input  logic [11:0]                  smp_i,
  input  logic [11:0]                  smp_q,

  // settings
  input  logic [7:0]                   cfg_ch_enable,
  input  logic [8*FRAME_CFG_WIDTH-1:0] cfg_ch_frame,
  input  logic [31:0]                  cfg_sync,

  // FFT input buffers
  output logic                         ib_we,
  output logic                         ib_bank,
  output logic [8:0]                   ib_addr,
  output logic [31:0]                  ib_data,
  output logic                         sym_valid,
  output logic [2:0]                   sym_chan,
  output logic                         sym_kind,
  output logic                         sym_last,
  output logic [FRAME_CFG_WIDTH-1:0]   sym_cfg,

  // events and status
  output logic                         busy,
  output logic                         ev_smp_overflow,
  output logic                         ev_frame,
  output logic [8*16-1:0]              sync_status
);

  localparam logic [1:0] MODE_SEARCH = 2'd0;
  localparam logic [1:0] MODE_WAIT   = 2'd1;
  localparam logic [1:0] MODE_LTF    = 2'd2;
  localparam logic [1:0] MODE_DATA   = 2'd3;

  // ==========================================================================
  // Settings
  // ==========================================================================
  logic [5:0] threshold;
  logic [5:0] end_threshold;
  logic [3:0] power_min;
  logic [5:0] plateau;
  logic [2:0] advance;
  logic [3:0] end_lag;

  // ==========================================================================
  // West-edge register and channel filter
  // ==========================================================================
  logic        in_valid;
  logic [2:0]  in_chan;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        in_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_chan  <= 3'd0;
      in_i     <= 12'd0;
      in_q     <= 12'd0;
    end else begin
      in_valid <= smp_valid;
      in_chan  <= smp_chan;
      in_i     <= smp_i;
      in_q     <= smp_q;
    end
  end

  assign in_accept = in_valid && ({1'b0, in_chan} < 4'(CHANNELS)) && cfg_ch_enable[in_chan];

  // ==========================================================================
  // Sample FIFO and slot sequencer
  // ==========================================================================
  logic        fifo_empty;
  logic        fifo_full;
  logic [26:0] fifo_head;
  logic        pop;
  logic [9:0]  step;

  jiuhua_sync_fifo #(.WIDTH(27)) u_fifo (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (in_accept),
    .push_data ({in_chan, in_q, in_i}),
    .pop       (pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_smp_overflow <= 1'b0;
    end else begin
      ev_smp_overflow <= in_accept && fifo_full;
    end
  end

  // Slot cycles, one-hot. A new slot can start right after cycle 9.
  assign pop = !fifo_empty && (step[8:0] == 9'd0);

  // A sample in the west-edge register, the FIFO or a slot
  assign busy = in_valid || !fifo_empty || (step != 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 10'd0;
    end else begin
      step <= {step[8:0], pop};
    end
  end

  // ==========================================================================
  // Slot bank clocks
  // ==========================================================================
  logic start_clock;
  logic context_clock;
  logic symbol_count_clock;
  logic held_clock;
  logic power_term_clock;
  logic power_clock;
  logic corr_term_clock;
  logic corr_re_clock;
  logic decision_clock;

  clock_gate u_cg_start (
    .clk     (clk),
    .enable  (step[0]),
    .scan_en (scan_en),
    .gclk    (start_clock)
  );

  clock_gate u_cg_context (
    .clk     (clk),
    .enable  (step[1]),
    .scan_en (scan_en),
    .gclk    (context_clock)
  );

  clock_gate u_cg_symbol_count (
    .clk     (clk),
    .enable  (step[2]),
    .scan_en (scan_en),
    .gclk    (symbol_count_clock)
  );

  clock_gate u_cg_held (
    .clk     (clk),
    .enable  (step[2] || step[4] || step[6]),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  clock_gate u_cg_power_term (
    .clk     (clk),
    .enable  (step[3]),
    .scan_en (scan_en),
    .gclk    (power_term_clock)
  );

  clock_gate u_cg_power (
    .clk     (clk),
    .enable  (step[4]),
    .scan_en (scan_en),
    .gclk    (power_clock)
  );

  clock_gate u_cg_corr_term (
    .clk     (clk),
    .enable  (step[5] || step[7]),
    .scan_en (scan_en),
    .gclk    (corr_term_clock)
  );

  clock_gate u_cg_corr_re (
    .clk     (clk),
    .enable  (step[6]),
    .scan_en (scan_en),
    .gclk    (corr_re_clock)
  );

  clock_gate u_cg_decision (
    .clk     (clk),
    .enable  (step[8]),
    .scan_en (scan_en),
    .gclk    (decision_clock)
  );

  // Settings of the slot, taken in cycle 0. The levels are built one bit of
  // cfg_sync per cycle, so a SYNC_CFG write in mid-slot would otherwise mix
  // old and new bits of one threshold.
  always_ff @(posedge start_clock) begin
    threshold     <= cfg_sync[5:0];
    end_threshold <= cfg_sync[11:6];
    power_min     <= cfg_sync[15:12];
    plateau       <= cfg_sync[21:16];
    advance       <= (cfg_sync[24:22] > 3'd4) ? 3'd4 : cfg_sync[24:22];
    end_lag       <= cfg_sync[28:25];
  end

  // Exactly one slot at a time, so a channel's state is never read in
  // cycle 0 while an earlier slot still has to write it back
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((step & (step - 10'd1)) == 10'd0);
    end
  end

  logic        [2:0]  chan;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               head_clock;

  // Pop is three levels from the FIFO level and the slot cycles
  clock_gate u_cg_head (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    {chan, sample_q, sample_i} <= fifo_head;
  end

  // ==========================================================================
  // Channel state
  // ==========================================================================
  logic [4:0]  ch_index   [8];
  logic        ch_primed  [8];
  logic [1:0]  ch_mode    [8];
  logic [7:0]  ch_count   [8];
  logic [21:0] ch_theta   [8];
  logic [22:0] ch_corr_re [8];
  logic [22:0] ch_corr_im [8];
  logic [21:0] ch_power   [8];
  logic [511:0] ch_signs  [8];
  logic [9:0]  ch_peak    [8];
  logic [1:0]  ch_climb   [8];
  logic        ch_timed   [8];

  logic [1:0]  mode_next;
  logic [7:0]  count_next;
  logic [21:0] theta_next;
  logic [22:0] corr_re_next;
  logic [22:0] corr_im_next;
  logic [21:0] power_next;
  logic        sign_i_next;
  logic        sign_q_next;
  logic        size_i_next;
  logic        size_q_next;
  logic [9:0]  peak_next;
  logic [1:0]  climb_next;
  logic        timed_next;

  for (genvar c = 0; c < 8; c++) begin : g_chan
    if (c < CHANNELS) begin : g_used
      jiuhua_sync_chan u_chan (
        .clk          (clk),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .enable       (cfg_ch_enable[c]),
        .advance      (step[0] && (chan == 3'(c))),
        .write        (step[9] && (chan == 3'(c))),
        .mode_next    (mode_next),
        .count_next   (count_next),
        .theta_next   (theta_next),
        .corr_re_next (corr_re_next),
        .corr_im_next (corr_im_next),
        .power_next   (power_next),
        .sign_i_next  (sign_i_next),
        .sign_q_next  (sign_q_next),
        .size_i_next  (size_i_next),
        .size_q_next  (size_q_next),
        .peak_next    (peak_next),
        .climb_next   (climb_next),
        .timed_next   (timed_next),
        .index        (ch_index[c]),
        .primed       (ch_primed[c]),
        .mode         (ch_mode[c]),
        .count        (ch_count[c]),
        .theta        (ch_theta[c]),
        .corr_re      (ch_corr_re[c]),
        .corr_im      (ch_corr_im[c]),
        .power        (ch_power[c]),
        .signs        (ch_signs[c]),
        .peak         (ch_peak[c]),
        .climb        (ch_climb[c]),
        .timed        (ch_timed[c])
      );

      assign sync_status[16*c +: 16] = {ch_theta[c][21:10], ch_primed[c],
                                        (ch_mode[c] == MODE_SEARCH) && (ch_count[c] != 8'd0),
                                        ch_mode[c]};
    end else begin : g_absent
      assign ch_index[c]   = 5'd0;
      assign ch_primed[c]  = 1'b0;
      assign ch_mode[c]    = MODE_SEARCH;
      assign ch_count[c]   = 8'd0;
      assign ch_theta[c]   = 22'd0;
      assign ch_corr_re[c] = 23'd0;
      assign ch_corr_im[c] = 23'd0;
      assign ch_power[c]   = 22'd0;
      assign ch_signs[c]   = 512'd0;
      assign ch_peak[c]    = 10'd0;
      assign ch_climb[c]   = 2'd0;
      assign ch_timed[c]   = 1'b0;

      assign sync_status[16*c +: 16] = 16'd0;
    end
  end

  // ==========================================================================
  // Channel context and history address
  // ==========================================================================
  // No slot writes a channel's registers before its cycle 9, so the slot's
  // channel is read straight from them. Only the primed flag, which moves in
  // cycle 0, is copied.
  logic                ctx_primed;
  logic [1:0]          ctx_mode;
  logic [7:0]          ctx_count;
  logic signed [21:0]  ctx_theta;
  logic signed [22:0]  ctx_corr_re;
  logic signed [22:0]  ctx_corr_im;
  logic [21:0]         ctx_power;
  logic [511:0]        ctx_signs;
  logic [9:0]          ctx_peak;
  logic [1:0]          ctx_climb;
  logic                ctx_timed;
  logic [2:0]          head_chan;
  logic [7:0]          hist_addr;

  assign ctx_mode    = ch_mode[chan];
  assign ctx_count   = ch_count[chan];
  assign ctx_theta   = ch_theta[chan];
  assign ctx_corr_re = ch_corr_re[chan];
  assign ctx_corr_im = ch_corr_im[chan];
  assign ctx_power   = ch_power[chan];
  assign ctx_signs   = ch_signs[chan];
  assign ctx_peak    = ch_peak[chan];
  assign ctx_climb   = ch_climb[chan];
  assign ctx_timed   = ch_timed[chan];
  assign head_chan   = fifo_head[26:24];

  always_ff @(posedge head_clock) begin
    hist_addr <= {head_chan, ch_index[head_chan]};
  end

  always_ff @(posedge start_clock) begin
    ctx_primed <= ch_primed[chan];
  end

  // ==========================================================================
  // History memory
  // ==========================================================================
  logic [31:0]        hist_rdata;
  logic [23:0]        hist_word;
  logic signed [11:0] older_i;
  logic signed [11:0] older_q;

  sram_2p_256x32 u_hist (
    .clk     (clk),
    .a_ren   (step[0]),
    .a_wen   (1'b0),
    .a_addr  (hist_addr),
    .a_wdata (32'd0),
    .a_mask  (32'd0),
    .a_rdata (hist_rdata),
    .b_ren   (1'b0),
    .b_wen   (step[1]),
    .b_addr  (hist_addr),
    .b_wdata ({8'd0, sample_q, sample_i}),
    .b_mask  (32'h00FF_FFFF),
    .b_rdata ()
  );

  // Capture flop at the macro pins. The macro output holds from one read to
  // the next, so a capture only in the cycle after the read is exact.
  always_ff @(posedge context_clock) begin
    hist_word <= hist_rdata[23:0];
  end

  // An unprimed channel reads words it never wrote
  assign older_i = ctx_primed ? $signed(hist_word[11:0]) : 12'sd0;
  assign older_q = ctx_primed ? $signed(hist_word[23:12]) : 12'sd0;

  // ==========================================================================
  // Cycles 0 to 8: products and averages
  // ==========================================================================
  logic signed [11:0] mult_x;
  logic signed [11:0] mult_y;
  logic signed [23:0] product;
  logic signed [23:0] product_held;
  logic signed [24:0] product_sum;
  logic [17:0]        power_term;
  logic signed [18:0] corr_term;
  logic [21:0]        power_new;
  logic signed [22:0] corr_re_new;
  logic signed [22:0] corr_im_new;

  // I I, Q Q, I Ih, Q Qh, Q Ih and I Qh in cycles 0 to 5
  assign mult_x = (step[1] || step[3] || step[4]) ? sample_q : sample_i;

  always_comb begin
    if (step[0]) begin
      mult_y = sample_i;
    end else if (step[1]) begin
      mult_y = sample_q;
    end else if (step[2] || step[4]) begin
      mult_y = older_i;
    end else begin
      mult_y = older_q;
    end
  end

  jiuhua_sync_mult u_mult (.clk(clk), .a(mult_x), .b(mult_y), .product(product));

  // Pairs of products meet in cycles 3, 5 and 7
  assign product_sum = step[7] ? 25'(product_held) - 25'(product) + 25'sd32
                               : 25'(product_held) + 25'(product) + 25'sd32;

  // The leak A - floor((A + 8) / 16) is written A + ~(A >> 4) + !A[3], so
  // that an update is one sum of three terms
  always_ff @(posedge held_clock) begin
    product_held <= product;
  end

  always_ff @(posedge power_term_clock) begin
    power_term <= product_sum[23:6];
  end

  always_ff @(posedge power_clock) begin
    power_new <= ctx_primed ? ctx_power + ~(ctx_power >> 4) + 22'(power_term)
                              + 22'(!ctx_power[3])
                            : 22'd0;
  end

  always_ff @(posedge corr_term_clock) begin
    corr_term <= product_sum[24:6];
  end

  always_ff @(posedge corr_re_clock) begin
    corr_re_new <= ctx_primed ? ctx_corr_re + ~(ctx_corr_re >>> 4) + 23'(corr_term)
                                + $signed(23'(!ctx_corr_re[3]))
                              : 23'sd0;
  end

  always_ff @(posedge decision_clock) begin
    corr_im_new <= ctx_primed ? ctx_corr_im + ~(ctx_corr_im >>> 4) + 23'(corr_term)
                                + $signed(23'(!ctx_corr_im[3]))
                              : 23'sd0;
  end

  // ==========================================================================
  // Cycles 1 to 6: threshold levels
  // ==========================================================================
  // THRESHOLD x P and END_THRESHOLD x P by shift and add, one bit of the
  // setting per cycle from the top
  logic [27:0] pass_level;
  logic [27:0] hold_level;
  logic        pass_bit;
  logic        hold_bit;

  always_comb begin
    pass_bit = 1'b0;
    hold_bit = 1'b0;
    for (int k = 1; k <= 6; k++) begin
      if (step[k]) begin
        pass_bit = threshold[6 - k];
        hold_bit = end_threshold[6 - k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      pass_level <= pass_bit ? 28'(ctx_power) : 28'd0;
      hold_level <= hold_bit ? 28'(ctx_power) : 28'd0;
    end else if (step[2] || step[3] || step[4] || step[5] || step[6]) begin
      pass_level <= (pass_level << 1) + (pass_bit ? 28'(ctx_power) : 28'd0);
      hold_level <= (hold_level << 1) + (hold_bit ? 28'(ctx_power) : 28'd0);
    end
  end

  // ==========================================================================
  // Cycles 0 to 7: CORDIC
  // ==========================================================================
  logic               vector;
  logic signed [23:0] cordic_x_in;
  logic signed [23:0] cordic_y_in;
  logic signed [15:0] cordic_z_in;
  logic signed [23:0] cordic_x;
  logic signed [23:0] cordic_y;
  logic signed [15:0] cordic_z;
  logic signed [20:0] phase_step;
  logic signed [20:0] phase_next;

  // In frame modes the correlation register holds minus the phase of the
  // channel's next sample, so the rotation angle needs no addition here.
  assign vector = (ctx_mode == MODE_SEARCH);

  always_comb begin
    if (vector) begin
      cordic_x_in = 24'(ctx_corr_re);
      cordic_y_in = 24'(ctx_corr_im);
      cordic_z_in = 16'sd0;
    end else begin
      cordic_x_in = 24'($signed({sample_i, 10'd0}));
      cordic_y_in = 24'($signed({sample_q, 10'd0}));
      cordic_z_in = ctx_corr_re[20:5];
    end
  end

  jiuhua_sync_cordic u_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (step[0]),
    .vector (vector),
    .x_in   (cordic_x_in),
    .y_in   (cordic_y_in),
    .z_in   (cordic_z_in),
    .x_out  (cordic_x),
    .y_out  (cordic_y),
    .z_out  (cordic_z)
  );

  // Phase of the sample after this one. A frame starts from zero.
  assign phase_step = 21'($signed(ctx_theta[21:6]));

  always_ff @(posedge context_clock) begin
    phase_next <= ((ctx_mode == MODE_SEARCH) ? 21'sd0 : $signed(ctx_corr_re[20:0])) - phase_step;
  end

  // ==========================================================================
  // Cycles 1 and 8: plateau tests and angle average
  // ==========================================================================
  logic [27:0]        magnitude_scaled;
  logic               power_ok;
  logic               confirmed;
  logic               metric_pass;
  logic               metric_hold;
  logic               metric_floor;
  logic signed [15:0] theta_base;
  logic signed [15:0] theta_step;

  assign magnitude_scaled = {cordic_x[22:0], 5'd0};

  // Theta + floor((64 angle - Theta) / 64) is Theta + (angle - theta_base)
  // taken to 16 bits, with theta_base = Theta[21:6] + (Theta[5:0] != 0)
  always_ff @(posedge context_clock) begin
    power_ok <= 1'b0;
    for (int b = 0; b < 22; b++) begin
      if ((b >= int'(power_min)) && ctx_power[b]) begin
        power_ok <= 1'b1;
      end
    end
    confirmed  <= (ctx_count != 8'd0) && (ctx_count >= {plateau, 2'b00});
    theta_base <= $signed(ctx_theta[21:6]) + 16'(ctx_theta[5:0] != 6'd0);
  end

  always_ff @(posedge decision_clock) begin
    metric_pass <= (magnitude_scaled >= pass_level);
    metric_hold <= (magnitude_scaled >= hold_level);
    // A confirmed plateau also ends below 16 / (32 G), whatever the
    // thresholds, so that it ends before the LTF timing needs it (synchronizer
    // section 3.3)
    metric_floor <= (magnitude_scaled >= {2'd0, ctx_power, 4'd0});
    theta_step  <= cordic_z - theta_base;
  end

  // ==========================================================================
  // Cycles 0 to 7: LTF correlation
  // ==========================================================================
  // The long training symbol rotated by 96 samples, bit k for symbol sample
  // (96 + k) mod 128. A sign bit is set for a negative part, a magnitude bit
  // where the part reaches the RMS of its kind, so each part stands for -3,
  // -1, +1 or +3.
  localparam logic [127:0] REFERENCE_I  = 128'h3991C997_D3271338_790F7B6C_6DBDE13C;
  localparam logic [127:0] REFERENCE_Q  = 128'h1FDB1E24_B70E480F_C133E846_3BD066F8;
  localparam logic [127:0] REFERENCE_MI = 128'h11444D03_81644511_94310788_23C11853;
  localparam logic [127:0] REFERENCE_MQ = 128'h1CB560DA_B60D5A70_104041D2_97040410;
  // Weighted agreement count of a part at zero correlation, 3 (128 + 43 + 46)
  localparam logic [10:0]  REFERENCE_OFFSET = 11'd651;
  // First age of the path search, its last age and the path level. Below
  // PATH_AGE the register still holds samples from before the frame was
  // found, and a path needs the higher EARLY_LEVEL.
  localparam logic [7:0]   SEARCH_START = 8'd116;
  localparam logic [7:0]   SEARCH_LIMIT = 8'd192;
  localparam logic [7:0]   PATH_AGE     = 8'd124;
  localparam logic [9:0]   PATH_LEVEL   = 10'd84;
  localparam logic [9:0]   EARLY_LEVEL  = 10'd125;
  localparam logic [1:0]   CLIMB_LIMIT  = 2'd2;

  logic [4:0]  power_lead;
  logic [21:0] power_normal;
  logic [6:0]  level_scale;
  logic [16:0] level_shifted;
  logic [14:0] part_level;
  logic [14:0] part_level_less;
  logic [31:0] chunk_sign_i;
  logic [31:0] chunk_sign_q;
  logic [31:0] chunk_size_i;
  logic [31:0] chunk_size_q;
  logic [31:0] chunk_reference_i;
  logic [31:0] chunk_reference_q;
  logic [31:0] chunk_reference_mi;
  logic [31:0] chunk_reference_mq;
  logic [31:0] agree_ii;
  logic [31:0] agree_qq;
  logic [31:0] agree_qi;
  logic [31:0] agree_iq;
  logic [63:0] agree_real;
  logic [63:0] agree_imag;
  logic [63:0] match_real;
  logic [63:0] match_imag;
  logic [63:0] weight_real;
  logic [63:0] weight_imag;
  logic [6:0]  ones_agree_real;
  logic [6:0]  ones_match_real;
  logic [6:0]  ones_agree_heavy_real;
  logic [6:0]  ones_match_heavy_real;
  logic [6:0]  ones_agree_imag;
  logic [6:0]  ones_match_imag;
  logic [6:0]  ones_agree_heavy_imag;
  logic [6:0]  ones_match_heavy_imag;
  logic [10:0] chunk_real;
  logic [10:0] chunk_imag;
  logic [10:0] count_real;
  logic [10:0] count_imag;
  logic [9:0]  size_real;
  logic [9:0]  size_imag;
  logic [9:0]  ltf_magnitude;
  logic        path_level;
  logic        ltf_above;
  logic        climb_open;
  logic        search_open;
  logic        search_end;
  logic [6:0]  timing_count;

  function automatic logic [6:0] ones(input logic [63:0] bits);
    ones = 7'd0;
    for (int b = 0; b < 64; b++) begin
      ones = ones + 7'(bits[b]);
    end
  endfunction

  // Part level from P, in cycle 1
  always_comb begin
    power_lead = 5'd0;
    for (int b = 0; b < 22; b++) begin
      if (ctx_power[b]) begin
        power_lead = 5'(b);
      end
    end
    power_normal = ctx_power << (5'd21 - power_lead);
    case ({power_lead[0], power_normal[20:19]})
      3'b000:  level_scale = 7'd40;
      3'b001:  level_scale = 7'd44;
      3'b010:  level_scale = 7'd48;
      3'b011:  level_scale = 7'd51;
      3'b100:  level_scale = 7'd56;
      3'b101:  level_scale = 7'd62;
      3'b110:  level_scale = 7'd67;
      default: level_scale = 7'd72;
    endcase
    level_shifted = 17'(level_scale) << power_lead[4:1];
  end

  // A negative part x is compared as ~x = -x - 1 against the level less one
  always_ff @(posedge context_clock) begin
    part_level      <= (ctx_power == 22'd0) ? 15'd0 : level_shifted[16:2];
    part_level_less <= (ctx_power == 22'd0) ? 15'd0 : level_shifted[16:2] - 15'd1;
  end

  // History positions 32k to 32k + 31 in cycle k
  always_comb begin
    chunk_sign_i       = ctx_signs[31:0];
    chunk_sign_q       = ctx_signs[159:128];
    chunk_size_i       = ctx_signs[287:256];
    chunk_size_q       = ctx_signs[415:384];
    chunk_reference_i  = REFERENCE_I[31:0];
    chunk_reference_q  = REFERENCE_Q[31:0];
    chunk_reference_mi = REFERENCE_MI[31:0];
    chunk_reference_mq = REFERENCE_MQ[31:0];
    for (int k = 1; k < 4; k++) begin
      if (step[k]) begin
        chunk_sign_i       = ctx_signs[32*k +: 32];
        chunk_sign_q       = ctx_signs[128 + 32*k +: 32];
        chunk_size_i       = ctx_signs[256 + 32*k +: 32];
        chunk_size_q       = ctx_signs[384 + 32*k +: 32];
        chunk_reference_i  = REFERENCE_I[32*k +: 32];
        chunk_reference_q  = REFERENCE_Q[32*k +: 32];
        chunk_reference_mi = REFERENCE_MI[32*k +: 32];
        chunk_reference_mq = REFERENCE_MQ[32*k +: 32];
      end
    end
  end

  // A position adds (2a + x)(1 + 2u): a = 1 where the signs agree, x = 1
  // where a equals the received magnitude bit and u is the reference
  // magnitude bit. Less one weight, that is (a + 2am - m) times the weight,
  // which is half the product of the two-bit parts.
  assign agree_ii = ~(chunk_sign_i ^ chunk_reference_i);
  assign agree_qq = ~(chunk_sign_q ^ chunk_reference_q);
  assign agree_qi = ~(chunk_sign_q ^ chunk_reference_i);
  assign agree_iq = chunk_sign_i ^ chunk_reference_q;

  assign agree_real  = {agree_ii, agree_qq};
  assign agree_imag  = {agree_qi, agree_iq};
  assign match_real  = ~(agree_real ^ {chunk_size_i, chunk_size_q});
  assign match_imag  = ~(agree_imag ^ {chunk_size_q, chunk_size_i});
  assign weight_real = {chunk_reference_mi, chunk_reference_mq};
  assign weight_imag = {chunk_reference_mi, chunk_reference_mq};

  // Counts of cycles 0 to 3, summed one cycle later
  always_ff @(posedge clk) begin
    if (step[0] || step[1] || step[2] || step[3]) begin
      ones_agree_real       <= ones(agree_real);
      ones_match_real       <= ones(match_real);
      ones_agree_heavy_real <= ones(agree_real & weight_real);
      ones_match_heavy_real <= ones(match_real & weight_real);
      ones_agree_imag       <= ones(agree_imag);
      ones_match_imag       <= ones(match_imag);
      ones_agree_heavy_imag <= ones(agree_imag & weight_imag);
      ones_match_heavy_imag <= ones(match_imag & weight_imag);
    end
  end

  assign chunk_real = (11'(ones_agree_real) << 1) + 11'(ones_match_real)
                      + (11'(ones_agree_heavy_real) << 2) + (11'(ones_match_heavy_real) << 1);
  assign chunk_imag = (11'(ones_agree_imag) << 1) + 11'(ones_match_imag)
                      + (11'(ones_agree_heavy_imag) << 2) + (11'(ones_match_heavy_imag) << 1);

  always_ff @(posedge clk) begin
    if (step[1]) begin
      count_real <= chunk_real;
      count_imag <= chunk_imag;
    end else if (step[2] || step[3] || step[4]) begin
      count_real <= count_real + chunk_real;
      count_imag <= count_imag + chunk_imag;
    end
  end

  // Part sizes in cycle 5, magnitude as max + 3 min / 8 in cycle 6
  always_ff @(posedge clk) begin
    if (step[5]) begin
      size_real <= (count_real >= REFERENCE_OFFSET) ? 10'(count_real - REFERENCE_OFFSET)
                                                    : 10'(REFERENCE_OFFSET - count_real);
      size_imag <= (count_imag >= REFERENCE_OFFSET) ? 10'(count_imag - REFERENCE_OFFSET)
                                                    : 10'(REFERENCE_OFFSET - count_imag);
    end
  end

  always_ff @(posedge clk) begin
    if (step[6]) begin
      ltf_magnitude <= (size_real >= size_imag)
                       ? size_real + (size_imag >> 2) + (size_imag >> 3)
                       : size_imag + (size_real >> 2) + (size_real >> 3);
    end
  end

  // Path tests in cycle 7
  always_ff @(posedge clk) begin
    if (step[7]) begin
      path_level   <= (ltf_magnitude >= ((ctx_count >= PATH_AGE) ? PATH_LEVEL : EARLY_LEVEL));
      ltf_above    <= (ltf_magnitude > ctx_peak);
      climb_open   <= (ctx_climb < CLIMB_LIMIT);
      search_open  <= (ctx_count >= SEARCH_START);
      search_end   <= (ctx_count >= SEARCH_LIMIT);
      timing_count <= 7'd33 - 7'(end_lag) - 7'(advance);
    end
  end

  // ==========================================================================
  // Cycle 9: decision and next state
  // ==========================================================================
  logic               pass;
  logic               hold;
  logic               frame_start;
  logic [7:0]         position;
  logic               in_window;
  logic               window_end;
  logic [10:0]        remaining;
  logic               last_symbol;
  logic [FRAME_CFG_WIDTH-1:0] frame_cfg;
  logic [7:0]         codewords;
  logic [12:0]        coded_units;
  logic [10:0]        symbols;

  assign pass        = ctx_primed && power_ok && metric_pass;
  assign hold        = power_ok && metric_hold;
  assign frame_start = (ctx_mode == MODE_SEARCH) && confirmed && ((!pass && !hold) || !metric_floor);

  // Frame settings in cycle 1, symbols of the frame ceil(27 N_cw / 2^s) in
  // cycle 2
  assign codewords   = (frame_cfg[10:3] == 8'd0) ? 8'd1 : frame_cfg[10:3];
  assign coded_units = (13'(codewords) << 4) + (13'(codewords) << 3) + (13'(codewords) << 1)
                       + 13'(codewords);

  always_ff @(posedge context_clock) begin
    frame_cfg <= cfg_ch_frame[FRAME_CFG_WIDTH*chan +: FRAME_CFG_WIDTH];
  end

  always_ff @(posedge symbol_count_clock) begin
    case (frame_cfg[1:0])
      MOD_BPSK: symbols <= 11'((coded_units + 13'd3) >> 2);
      MOD_QPSK: symbols <= 11'((coded_units + 13'd7) >> 3);
      default:  symbols <= 11'((coded_units + 13'd15) >> 4);
    endcase
  end

  // Window position in frame modes
  assign position    = ctx_count;
  assign in_window   = !position[7];
  assign window_end  = (position == 8'd127);
  assign remaining   = ctx_corr_im[21:11];
  assign last_symbol = (ctx_mode == MODE_DATA) && (remaining == 11'd1);

  always_comb begin
    mode_next    = ctx_mode;
    count_next   = ctx_count;
    theta_next   = ctx_theta;
    corr_re_next = 23'(unsigned'(phase_next));
    corr_im_next = ctx_corr_im;
    power_next   = power_new;
    peak_next    = ctx_peak;
    climb_next   = ctx_climb;
    timed_next   = ctx_timed;

    case (ctx_mode)
      MODE_SEARCH: begin
        corr_re_next = corr_re_new;
        corr_im_next = corr_im_new;
        if (frame_start) begin
          mode_next    = MODE_WAIT;
          count_next   = 8'd0;
          peak_next    = 10'd0;
          climb_next   = 2'd0;
          timed_next   = 1'b0;
          corr_re_next = 23'(unsigned'(phase_next));
          corr_im_next = {1'b0, symbols, frame_cfg};
        end else if (pass) begin
          count_next = (ctx_count == 8'd255) ? ctx_count : ctx_count + 8'd1;
          theta_next = (ctx_count == 8'd0) ? {cordic_z, 6'd0} : ctx_theta + 22'(theta_step);
        end else if (!confirmed) begin
          count_next = 8'd0;
        end
      end

      MODE_WAIT: begin
        // The first sample from SEARCH_START on that reaches the path level
        // (the early level below PATH_AGE) starts the countdown, and a
        // higher one of the next CLIMB_LIMIT samples starts it again
        if (!ctx_timed) begin
          if (search_open && path_level) begin
            peak_next  = ltf_magnitude;
            climb_next = 2'd0;
            timed_next = 1'b1;
            count_next = 8'(timing_count);
          end else if (search_end) begin
            climb_next = CLIMB_LIMIT;
            timed_next = 1'b1;
            count_next = 8'(timing_count - 7'd1);
          end else begin
            count_next = ctx_count + 8'd1;
          end
        end else if (climb_open && ltf_above) begin
          peak_next  = ltf_magnitude;
          climb_next = ctx_climb + 2'd1;
          count_next = 8'(timing_count);
        end else begin
          if (climb_open) begin
            climb_next = ctx_climb + 2'd1;
          end
          if (ctx_count == 8'd1) begin
            mode_next  = MODE_LTF;
            count_next = 8'd0;
          end else begin
            count_next = ctx_count - 8'd1;
          end
        end
      end

      default: begin
        count_next = (position == 8'd159) ? 8'd0 : position + 8'd1;
        if (window_end) begin
          if (ctx_mode == MODE_LTF) begin
            mode_next = MODE_DATA;
          end else if (last_symbol) begin
            mode_next    = MODE_SEARCH;
            count_next   = 8'd0;
            corr_re_next = 23'd0;
            corr_im_next = 23'd0;
          end else begin
            corr_im_next = {1'b0, remaining - 11'd1, ctx_corr_im[10:0]};
          end
        end
      end
    endcase
  end

  // Rounded rotation output, registered in cycle 8
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  always_ff @(posedge decision_clock) begin
    rotated_i <= 16'((cordic_x + 24'sd128) >>> 8);
    rotated_q <= 16'((cordic_y + 24'sd128) >>> 8);
  end

  // Sign history: raw samples while searching, derotated ones in a frame.
  // Only derotated parts get magnitude bits.
  assign sign_i_next = (ctx_mode == MODE_SEARCH) ? sample_i[11] : rotated_i[15];
  assign sign_q_next = (ctx_mode == MODE_SEARCH) ? sample_q[11] : rotated_q[15];
  assign size_i_next = (ctx_mode != MODE_SEARCH)
                       && (rotated_i[15] ? (~rotated_i >= 16'(part_level_less))
                                         : (rotated_i >= 16'(part_level)));
  assign size_q_next = (ctx_mode != MODE_SEARCH)
                       && (rotated_q[15] ? (~rotated_q >= 16'(part_level_less))
                                         : (rotated_q >= 16'(part_level)));

  // ==========================================================================
  // Cycle 9: outputs
  // ==========================================================================
  logic slot_end;
  logic writing;
  logic closing;
  logic sample_clock;
  logic symbol_clock;

  assign slot_end = step[9] && cfg_ch_enable[chan];
  assign writing  = slot_end && ctx_mode[1] && in_window;

  // Window end seen in cycle 8. The channel's mode and count cannot change
  // before cycle 9 while it stays enabled, and a channel disabled in cycle 8
  // has its mode cleared, so only its enable is taken again in cycle 9. This
  // keeps the compare of the count out of the gate enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else begin
      closing <= step[8] && cfg_ch_enable[chan] && ctx_mode[1] && window_end;
    end
  end

  clock_gate u_cg_sample (
    .clk     (clk),
    .enable  (writing),
    .scan_en (scan_en),
    .gclk    (sample_clock)
  );

  clock_gate u_cg_symbol (
    .clk     (clk),
    .enable  (closing && cfg_ch_enable[chan]),
    .scan_en (scan_en),
    .gclk    (symbol_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_we     <= 1'b0;
      sym_valid <= 1'b0;
      ev_frame  <= 1'b0;
    end else begin
      ib_we     <= writing;
      sym_valid <= writing && window_end;
      ev_frame  <= slot_end && frame_start;
    end
  end

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      ib_bank <= 1'b0;
      ib_addr <= 9'd0;
      ib_data <= 32'd0;
    end else begin
      ib_bank <= position[6];
      ib_addr <= {chan, position[5:0]};
      ib_data <= {rotated_q, rotated_i};
    end
  end

  always_ff @(posedge symbol_clock or negedge rst_n) begin
    if (!rst_n) begin
      sym_chan <= 3'd0;
      sym_kind <= SYM_LTF;
      sym_last <= 1'b0;
      sym_cfg  <= '0;
    end else begin
      sym_chan <= chan;
      sym_kind <= (ctx_mode == MODE_DATA) ? SYM_DATA : SYM_LTF;
      sym_last <= last_symbol;
      sym_cfg  <= ctx_corr_im[10:0];
    end
  end

  // Gated symbol bank against its ungated condition
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((closing && cfg_ch_enable[chan]) == (writing && window_end));
    end
  end

endmodule
