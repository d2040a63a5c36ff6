// ============================================================================
// jiuhua_eq.sv : channel estimate, phase tracking and LLR demapping
// ============================================================================
module jiuhua_eq
  import jiuhua_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst_n,
  input  logic [31:0]                cfg_eq,

  // staging area from the FFT unit
  input  logic                       st_we,
  input  logic [5:0]                 st_addr,
  input  logic [63:0]                st_data,
  input  logic                       st_done,
  input  logic [2:0]                 st_chan,
  input  logic                       st_kind,
  input  logic                       st_last,
  input  logic [FRAME_CFG_WIDTH-1:0] st_cfg,
  output logic                       st_free,

  // column groups to the deinterleaver
  output logic                       grp_valid,
  output logic [2:0]                 grp_chan,
  output logic [FRAME_CFG_WIDTH-1:0] grp_cfg,
  output logic                       grp_last,
  output logic [287:0]               grp_llr,
  output logic                       frm_start
);

  // Bit a is set where the long training value of active tone a is -1
  localparam logic [127:0] LTF_NEGATIVE = 128'h5f_542d_e72b_306d_7464_4093_4f70;

  localparam logic [8:0] STAGING_BASE = 9'd416;
  localparam int         ACCESSES     = 156;
  localparam int         WAIT_CYCLES  = 18;
  localparam int         TONE_LATENCY = 16;

  typedef enum logic [2:0] {
    IDLE,
    LTF,
    LTF_END,
    PILOT,
    WAIT,
    DATA
  } state_t;

  // ==========================================================================
  // Tone tables
  // ==========================================================================
  function automatic logic signed [7:0] data_tone(input logic [6:0] index);
    logic signed [7:0] d;
    d = signed'({1'b0, index});
    if (index < 7'd3) begin
      return d - 8'sd52;
    end else if (index < 7'd16) begin
      return d - 8'sd51;
    end else if (index < 7'd29) begin
      return d - 8'sd50;
    end else if (index < 7'd42) begin
      return d - 8'sd49;
    end else if (index < 7'd48) begin
      return d - 8'sd48;
    end else if (index < 7'd54) begin
      return d - 8'sd47;
    end else if (index < 7'd67) begin
      return d - 8'sd46;
    end else if (index < 7'd80) begin
      return d - 8'sd45;
    end else if (index < 7'd93) begin
      return d - 8'sd44;
    end else begin
      return d - 8'sd43;
    end
  endfunction

  function automatic logic signed [7:0] pilot_tone(input logic [2:0] index);
    case (index)
      3'd0:    return -8'sd49;
      3'd1:    return -8'sd35;
      3'd2:    return -8'sd21;
      3'd3:    return -8'sd7;
      3'd4:    return 8'sd7;
      3'd5:    return 8'sd21;
      3'd6:    return 8'sd35;
      default: return 8'sd49;
    endcase
  endfunction

  // Staging address, upper-half flag and LTF sign of the first (half 0) and
  // second (half 1) tone of every estimate word, indexed by {word, half}
  function automatic logic [2047:0] tone_table();
    logic [2047:0]     entries;
    logic signed [7:0] tone;
    int                word;
    int                half;
    int                active;
    int                staging;
    entries = '0;
    for (int index = 0; index < 104; index++) begin
      word = index / 2;
      half = index % 2;
      if (word >= 48) begin
        tone = pilot_tone(3'((word - 48) * 2 + half));
      end else begin
        tone = data_tone(7'(word / 6 + 16 * (word % 6) + 8 * half));
      end
      active  = (tone < 0) ? int'(tone) + 52 : int'(tone) + 51;
      staging = (tone < 0) ? (int'(tone) + 106) / 2 : int'(tone) / 2;
      entries[16*index +: 16] = {5'd0, LTF_NEGATIVE[active], tone[0], STAGING_BASE + 9'(staging)};
    end
    return entries;
  endfunction

  localparam logic [2047:0] TONE_TABLE = tone_table();

  // Both entries of a word. They are registered together with the word, which
  // keeps the table lookup off the address path.
  function automatic logic [31:0] tone_pair_of(input logic [5:0] index);
    return TONE_TABLE[32*index +: 32];
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7FFF : 16'(-value);
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // ==========================================================================
  // Symbol settings
  // ==========================================================================
  state_t                     state;
  logic [5:0]                 word;
  logic [1:0]                 phase;
  logic [2:0]                 group;
  logic [2:0]                 pair;
  logic [4:0]                 wait_count;
  logic [2:0]                 chan;
  logic                       last;
  logic [FRAME_CFG_WIDTH-1:0] frame_cfg;
  logic [8:0]                 est_base;
  logic signed [3:0]          shift_h;
  logic signed [3:0]          shift_y;
  logic [2:0]                 right_h;
  logic [3:0]                 left_h;
  logic [2:0]                 right_y;
  logic [3:0]                 left_y;
  logic [22:0]                llr_select;
  logic [5:0]                 llr_limit;
  logic signed [22:0]         llr_half;
  logic [1:0]                 mantissa;
  logic                       sums_clear;

  logic signed [3:0]          chan_shift_h [CHANNELS];
  logic signed [3:0]          chan_shift_y [CHANNELS];

  logic [6:0]                 scale_field;
  logic [2:0]                 chan_index;

  assign scale_field = (st_cfg[1:0] == 2'd0) ? cfg_eq[6:0] : (st_cfg[1:0] == 2'd1) ? cfg_eq[13:7] : cfg_eq[20:14];
  assign chan_index  = (int'(st_chan) < CHANNELS) ? st_chan : 3'd0;

  // ==========================================================================
  // Access of this cycle
  // ==========================================================================
  logic              tone_half;
  logic [15:0]       tone_entry;
  logic [31:0]       tone_pair;
  logic              read_estimate;
  logic              read_staging;
  logic              write_estimate;

  always_comb begin
    tone_half  = (state == LTF) ? (phase == 2'd1) : (phase == 2'd2);
    tone_entry = tone_half ? tone_pair[31:16] : tone_pair[15:0];

    read_estimate  = (state == PILOT || state == DATA) && phase == 2'd0;
    read_staging   = ((state == PILOT || state == DATA) && phase != 2'd0) || (state == LTF && phase != 2'd2 && word < 6'd52);
    write_estimate = state == LTF && phase == 2'd2 && word != 6'd0;
  end

  // ==========================================================================
  // Estimate memory
  // ==========================================================================
  logic        mem_ren;
  logic        mem_wen;
  logic [8:0]  mem_addr;
  logic [63:0] mem_rdata;
  logic [63:0] read_word;
  logic [63:0] est_hold;
  logic [63:0] est_word;
  logic [31:0] est_high;
  logic [31:0] est_low;

  sram_1p_512x64 u_est (
    .clk   (clk),
    .ren   (mem_ren),
    .wen   (mem_wen),
    .addr  (mem_addr),
    .wdata (est_word),
    .mask  ({64{1'b1}}),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ren <= 1'b0;
      mem_wen <= 1'b0;
    end else begin
      mem_ren <= read_estimate || read_staging;
      mem_wen <= st_we || write_estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (st_we) begin
      mem_addr <= STAGING_BASE + 9'(st_addr);
    end else if (write_estimate) begin
      mem_addr <= est_base + 9'(word) - 9'd1;
    end else if (read_estimate) begin
      mem_addr <= est_base + 9'(word);
    end else if (read_staging) begin
      mem_addr <= tone_entry[8:0];
    end
  end

  // ==========================================================================
  // Read tags, aligned with the captured word three cycles later
  // ==========================================================================
  typedef struct packed {
    logic estimate;
    logic staging;
    logic ltf;
    logic high;
    logic upper_bin;
    logic negative;
    logic pilot;
    logic last_pilot;
    logic group_end;
    logic last_group;
  } read_tag_t;

  read_tag_t issue_tag;
  read_tag_t read_tag [3];

  always_comb begin
    issue_tag.estimate   = read_estimate;
    issue_tag.staging    = read_staging;
    issue_tag.ltf        = state == LTF;
    issue_tag.high       = tone_half;
    issue_tag.upper_bin  = tone_entry[9];
    issue_tag.negative   = tone_entry[10];
    issue_tag.pilot      = word >= 6'd48;
    issue_tag.last_pilot = word == 6'd51 && tone_half;
    issue_tag.group_end  = pair == 3'd5 && tone_half;
    issue_tag.last_group = group == 3'd7;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        read_tag[s] <= '0;
      end
    end else begin
      read_tag[0] <= issue_tag;
      read_tag[1] <= read_tag[0];
      read_tag[2] <= read_tag[1];
    end
  end

  // Clocked at the edge at which a read tag moves into read_tag[2]
  logic read_word_clock;

  clock_gate u_cg_read_word (
    .clk     (clk),
    .enable  (read_tag[1].estimate || read_tag[1].staging),
    .scan_en (scan_en),
    .gclk    (read_word_clock)
  );

  always_ff @(posedge read_word_clock) begin
    read_word <= mem_rdata;
  end

  // ==========================================================================
  // Captured words
  // ==========================================================================
  read_tag_t   captured;
  logic [31:0] bin;
  logic [31:0] estimate;
  logic [31:0] ltf_estimate;
  logic [22:0] ltf_sum;
  logic [31:0] ltf_word;
  logic        ltf_word_valid;
  logic [16:0] ltf_magnitude;
  logic        ltf_magnitude_valid;

  // LTF sum in two carry-select halves, as a 23-bit ripple add misses the
  // clock once placed
  logic [12:0] ltf_low_sum;
  logic [10:0] ltf_high_zero;
  logic [10:0] ltf_high_one;

  assign ltf_low_sum   = {1'b0, ltf_sum[11:0]} + {1'b0, ltf_magnitude[11:0]};
  assign ltf_high_zero = ltf_sum[22:12] + 11'(ltf_magnitude[16:12]);
  assign ltf_high_one  = ltf_sum[22:12] + 11'(ltf_magnitude[16:12]) + 11'd1;

  assign captured     = read_tag[2];
  assign bin          = captured.upper_bin ? read_word[63:32] : read_word[31:0];
  assign estimate     = captured.high ? est_hold[63:32] : est_hold[31:0];
  assign ltf_estimate = captured.negative ? {negate(bin[31:16]), negate(bin[15:0])} : bin;

  logic ltf_capture;
  logic est_hold_clock;
  logic ltf_word_clock;
  logic est_high_clock;
  logic est_low_clock;

  assign ltf_capture = captured.staging && captured.ltf;

  clock_gate u_cg_est_hold (
    .clk     (clk),
    .enable  (captured.estimate),
    .scan_en (scan_en),
    .gclk    (est_hold_clock)
  );

  clock_gate u_cg_ltf_word (
    .clk     (clk),
    .enable  (ltf_capture),
    .scan_en (scan_en),
    .gclk    (ltf_word_clock)
  );

  clock_gate u_cg_est_high (
    .clk     (clk),
    .enable  (st_we || (ltf_capture && captured.high)),
    .scan_en (scan_en),
    .gclk    (est_high_clock)
  );

  clock_gate u_cg_est_low (
    .clk     (clk),
    .enable  (st_we || (ltf_capture && !captured.high)),
    .scan_en (scan_en),
    .gclk    (est_low_clock)
  );

  always_ff @(posedge est_hold_clock) begin
    est_hold <= read_word;
  end

  always_ff @(posedge ltf_word_clock) begin
    ltf_word <= ltf_estimate;
  end

  // The LTF estimate word also holds the FFT's staging writes, which never
  // fall in an LTF symbol
  always_ff @(posedge est_high_clock) begin
    est_high <= st_we ? st_data[63:32] : ltf_estimate;
  end

  always_ff @(posedge est_low_clock) begin
    est_low <= st_we ? st_data[31:0] : ltf_estimate;
  end

  assign est_word = {est_high, est_low};

  // ==========================================================================
  // LTF shifts
  // ==========================================================================
  logic [4:0]        leading;
  logic              below;
  logic [31:0]       sum_bits;

  assign sum_bits = 32'(ltf_sum);
  logic signed [6:0] level;
  logic signed [6:0] level_limited;
  logic signed [3:0] new_shift_h;
  logic signed [3:0] new_shift_y;

  always_comb begin
    leading = '0;
    for (int b = 0; b < 23; b++) begin
      if (ltf_sum[b]) begin
        leading = 5'(b);
      end
    end
    below = (leading == 5'd0) ? 1'b0 : sum_bits[leading - 5'd1];
    level = signed'(7'({leading, 1'b0})) + signed'(7'(below)) - 7'sd26;

    if (level > 7'sd14) begin
      level_limited = 7'sd14;
    end else if (level < -7'sd16) begin
      level_limited = -7'sd16;
    end else begin
      level_limited = level;
    end
    new_shift_h = 4'(level_limited >>> 1);
    new_shift_y = 4'(level_limited - (level_limited >>> 1));
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic cordic_start;
  logic active;
  logic settings_load;
  logic word_load;

  assign active        = state == LTF || state == PILOT || state == DATA;
  assign settings_load = state == IDLE && st_done;
  assign word_load     = (active && phase == 2'd2) || settings_load || (state == WAIT && wait_count == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      phase               <= '0;
      group               <= '0;
      wait_count          <= '0;
      sums_clear          <= 1'b0;
      st_free             <= 1'b1;
      frm_start           <= 1'b0;
      ltf_word_valid      <= 1'b0;
      ltf_magnitude_valid <= 1'b0;
    end else begin
      frm_start  <= 1'b0;
      sums_clear <= settings_load;

      ltf_word_valid      <= ltf_capture;
      ltf_magnitude_valid <= ltf_word_valid;

      // Triplet and group counters
      if (active) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2 && pair == 3'd5) begin
          group <= group + 3'd1;
        end
      end

      case (state)
        IDLE: begin
          if (st_done) begin
            st_free <= 1'b0;
            phase   <= '0;
            group   <= '0;
            if (st_kind == SYM_LTF) begin
              state <= LTF;
            end else begin
              state <= PILOT;
            end
          end
        end

        LTF: begin
          if (word == 6'd52 && phase == 2'd2) begin
            state      <= LTF_END;
            st_free    <= 1'b1;
            wait_count <= 5'd1;
          end
        end

        // The sum lags the last read, so the shifts are taken a cycle later
        LTF_END: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state     <= IDLE;
            frm_start <= 1'b1;
          end
        end

        PILOT: begin
          if (word == 6'd51 && phase == 2'd2) begin
            state      <= WAIT;
            wait_count <= 5'(WAIT_CYCLES);
          end
        end

        WAIT: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= DATA;
            phase <= '0;
            group <= '0;
          end
        end

        DATA: begin
          if (word == 6'd47 && phase == 2'd2) begin
            state   <= IDLE;
            st_free <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Word, table entry and pair
  logic word_clock;

  clock_gate u_cg_word (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word      <= '0;
      tone_pair <= TONE_TABLE[31:0];
      pair      <= '0;
    end else if (state == IDLE) begin
      pair <= '0;
      if (st_kind == SYM_LTF) begin
        word      <= '0;
        tone_pair <= tone_pair_of(6'd0);
      end else begin
        word      <= 6'd48;
        tone_pair <= tone_pair_of(6'd48);
      end
    end else if (state == WAIT) begin
      word      <= '0;
      tone_pair <= tone_pair_of(6'd0);
      pair      <= '0;
    end else begin
      word      <= word + 6'd1;
      tone_pair <= tone_pair_of(word + 6'd1);
      pair      <= (pair == 3'd5) ? 3'd0 : pair + 3'd1;
    end
  end

  // Symbol settings
  logic settings_clock;

  clock_gate u_cg_settings (
    .clk     (clk),
    .enable  (settings_load),
    .scan_en (scan_en),
    .gclk    (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      chan       <= '0;
      last       <= 1'b0;
      frame_cfg  <= '0;
      est_base   <= '0;
      shift_h    <= '0;
      shift_y    <= '0;
      llr_select <= 23'd1;
      llr_limit  <= 6'd5;
      llr_half   <= '0;
      mantissa   <= '0;
    end else begin
      chan       <= st_chan;
      last       <= st_last;
      frame_cfg  <= st_cfg;
      est_base   <= 9'(st_chan) * 9'd52;
      shift_h    <= chan_shift_h[chan_index];
      shift_y    <= chan_shift_y[chan_index];
      llr_select <= (scale_field[4:0] >= 5'd23) ? 23'd0 : (23'd1 << scale_field[4:0]);
      llr_limit  <= 6'(scale_field[4:0]) + 6'd5;
      llr_half   <= (scale_field[4:0] == 5'd0 || scale_field[4:0] >= 5'd23) ? 23'sd0 : (23'sd1 <<< (scale_field[4:0] - 5'd1));
      mantissa   <= scale_field[6:5];
    end
  end

  // Shifts of each channel, written as the LTF symbol ends
  for (genvar c = 0; c < CHANNELS; c++) begin : g_shift
    logic              shift_clock;
    logic signed [3:0] held_h;
    logic signed [3:0] held_y;

    clock_gate u_cg_shift (
      .clk     (clk),
      .enable  (state == LTF_END && wait_count == 5'd0 && chan == 3'(c)),
      .scan_en (scan_en),
      .gclk    (shift_clock)
    );

    always_ff @(posedge shift_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_h <= '0;
        held_y <= '0;
      end else begin
        held_h <= new_shift_h;
        held_y <= new_shift_y;
      end
    end

    assign chan_shift_h[c] = held_h;
    assign chan_shift_y[c] = held_y;
  end

  // LTF magnitude sum, two stages behind the captured word
  logic magnitude_clock;
  logic ltf_sum_clock;

  clock_gate u_cg_magnitude (
    .clk     (clk),
    .enable  (ltf_word_valid),
    .scan_en (scan_en),
    .gclk    (magnitude_clock)
  );

  clock_gate u_cg_ltf_sum (
    .clk     (clk),
    .enable  (sums_clear || ltf_magnitude_valid),
    .scan_en (scan_en),
    .gclk    (ltf_sum_clock)
  );

  always_ff @(posedge magnitude_clock or negedge rst_n) begin
    if (!rst_n) begin
      ltf_magnitude <= '0;
    end else begin
      ltf_magnitude <= 17'(magnitude(ltf_word[15:0])) + 17'(magnitude(ltf_word[31:16]));
    end
  end

  always_ff @(posedge ltf_sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      ltf_sum <= '0;
    end else if (sums_clear) begin
      ltf_sum <= '0;
    end else begin
      ltf_sum <= {ltf_low_sum[12] ? ltf_high_one : ltf_high_zero, ltf_low_sum[11:0]};
    end
  end

  // ==========================================================================
  // Tone arithmetic and pilot phase
  // ==========================================================================

  // Right and left parts of the shifts, loaded a cycle after the shifts
  // themselves and long before the first tone
  logic parts_clock;

  clock_gate u_cg_parts (
    .clk     (clk),
    .enable  (sums_clear),
    .scan_en (scan_en),
    .gclk    (parts_clock)
  );

  always_ff @(posedge parts_clock or negedge rst_n) begin
    if (!rst_n) begin
      right_h <= '0;
      left_h  <= '0;
      right_y <= '0;
      left_y  <= '0;
    end else begin
      right_h <= shift_h[3] ? 3'd0 : shift_h[2:0];
      left_h  <= shift_h[3] ? 4'(-shift_h) : 4'd0;
      right_y <= shift_y[3] ? 3'd0 : shift_y[2:0];
      left_y  <= shift_y[3] ? 4'(-shift_y) : 4'd0;
    end
  end
  localparam int TAG_WIDTH = 4;

  logic                   z_valid;
  logic [TAG_WIDTH-1:0]   z_tag;
  logic signed [20:0]     z_i;
  logic signed [20:0]     z_q;
  logic                   llr_valid;
  logic [TAG_WIDTH-1:0]   llr_tag;
  logic [23:0]            llr;
  logic signed [22:0]     pilot_sum_i;
  logic signed [22:0]     pilot_sum_q;
  logic signed [10:0]     rot_i;
  logic signed [10:0]     rot_q;
  logic signed [11:0]     rot_sum;
  logic signed [11:0]     rot_diff;

  jiuhua_eq_tone #(.TAG_WIDTH(TAG_WIDTH)) u_tone (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .shift_h    (shift_h),
    .shift_y    (shift_y),
    .right_h    (right_h),
    .left_h     (left_h),
    .right_y    (right_y),
    .left_y     (left_y),
    .rot_i      (rot_i),
    .rot_sum    (rot_sum),
    .rot_diff   (rot_diff),
    .mantissa   (mantissa),
    .modulation (frame_cfg[1:0]),
    .llr_select (llr_select),
    .llr_limit  (llr_limit),
    .llr_half   (llr_half),
    .in_valid   (captured.staging && !captured.ltf),
    .in_pilot   (captured.pilot),
    .in_tag     ({captured.last_pilot, captured.last_group, captured.group_end, captured.high}),
    .in_bin     (bin),
    .in_est     (estimate),
    .z_valid    (z_valid),
    .z_tag      (z_tag),
    .z_i        (z_i),
    .z_q        (z_q),
    .llr_valid  (llr_valid),
    .llr_tag    (llr_tag),
    .llr        (llr)
  );

  // Pilot sums by carry select in three slices, since a plain 23-bit sum was
  // built as a ripple adder that missed the clock in the netlist timing
  function automatic logic [22:0] add_select(input logic [22:0] a, input logic [22:0] b);
    logic [8:0] low;
    logic [8:0] middle_0;
    logic [8:0] middle_1;
    logic [6:0] high_0;
    logic [6:0] high_1;
    logic       carry_high;

    low        = {1'b0, a[7:0]} + {1'b0, b[7:0]};
    middle_0   = {1'b0, a[15:8]} + {1'b0, b[15:8]};
    middle_1   = {1'b0, a[15:8]} + {1'b0, b[15:8]} + 9'd1;
    high_0     = a[22:16] + b[22:16];
    high_1     = a[22:16] + b[22:16] + 7'd1;
    carry_high = low[8] ? middle_1[8] : middle_0[8];
    return {carry_high ? high_1 : high_0, low[8] ? middle_1[7:0] : middle_0[7:0], low[7:0]};
  endfunction

  logic pilot_sum_clock;

  clock_gate u_cg_pilot_sum (
    .clk     (clk),
    .enable  (sums_clear || z_valid),
    .scan_en (scan_en),
    .gclk    (pilot_sum_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_start <= 1'b0;
    end else begin
      cordic_start <= z_valid && z_tag[3];
    end
  end

  always_ff @(posedge pilot_sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      pilot_sum_i <= '0;
      pilot_sum_q <= '0;
    end else if (sums_clear) begin
      pilot_sum_i <= '0;
      pilot_sum_q <= '0;
    end else begin
      pilot_sum_i <= add_select(pilot_sum_i, 23'(z_i));
      pilot_sum_q <= add_select(pilot_sum_q, 23'(z_q));
    end
  end

  jiuhua_eq_cordic u_cordic (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .start    (cordic_start),
    .sum_i    (pilot_sum_i),
    .sum_q    (pilot_sum_q),
    .mantissa (mantissa),
    .rot_i    (rot_i),
    .rot_q    (rot_q),
    .rot_sum  (rot_sum),
    .rot_diff (rot_diff)
  );

  // ==========================================================================
  // Column group assembly
  // ==========================================================================
  logic [5:0]  llr_bit [4];
  logic [5:0]  chain_in [4];
  logic [71:0] chain [4];
  logic        quad;
  logic        odd_tone;

  assign quad     = frame_cfg[1];
  assign odd_tone = llr_tag[0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      llr_bit[b] = llr[6*b +: 6];
    end
    chain_in[0] = (quad && odd_tone) ? llr_bit[1] : llr_bit[0];
    chain_in[1] = (frame_cfg[1:0] == 2'd0) ? 6'd0 : (quad && odd_tone) ? llr_bit[0] : llr_bit[1];
    chain_in[2] = !quad ? 6'd0 : odd_tone ? llr_bit[3] : llr_bit[2];
    chain_in[3] = !quad ? 6'd0 : odd_tone ? llr_bit[2] : llr_bit[3];
  end

  logic chain_clock;

  clock_gate u_cg_chain (
    .clk     (clk),
    .enable  (llr_valid),
    .scan_en (scan_en),
    .gclk    (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    for (int c = 0; c < 4; c++) begin
      chain[c] <= {chain_in[c], chain[c][71:6]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_last  <= 1'b0;
    end else begin
      grp_valid <= llr_valid && llr_tag[1];
      grp_last  <= llr_valid && llr_tag[1] && llr_tag[2] && last;
    end
  end

  assign grp_llr  = {chain[3], chain[2], chain[1], chain[0]};
  assign grp_chan = chan;
  assign grp_cfg  = frame_cfg;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The last tone of a data symbol leaves the pipeline 16 cycles after its
  // read
  logic [7:0] access_count;
  logic [3:0] draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= '0;
    end else if (state == DATA && word == 6'd47 && phase == 2'd2) begin
      draining <= 4'(TONE_LATENCY);
    end else if (draining != 4'd0) begin
      draining <= draining - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_count <= '0;
    end else if (state == IDLE && st_done) begin
      access_count <= '0;
    end else if (read_estimate || read_staging || write_estimate) begin
      access_count <= access_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!st_done || (state == IDLE && draining == 4'd0));
      assert (!st_we || st_free);
      assert (!(st_we && (read_estimate || read_staging || write_estimate)));
      assert (tone_pair == tone_pair_of(word));
      assert (!(state == IDLE && (read_estimate || read_staging || write_estimate)));
      assert (!(state == LTF_END) || access_count == 8'(ACCESSES));
      assert (!(state == DATA && word == 6'd47 && phase == 2'd2) || access_count == 8'(ACCESSES - 1));
    end
  end

endmodule
