// ============================================================================
// jiuhua_fft_ctrl.sv : FFT pass scheduler and memory sequencer
// ============================================================================
module jiuhua_fft_ctrl
  import jiuhua_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst_n,

  // symbols
  input  logic                       sym_valid,
  input  logic [2:0]                 sym_chan,
  input  logic                       sym_kind,
  input  logic                       sym_last,
  input  logic [FRAME_CFG_WIDTH-1:0] sym_cfg,
  output logic                       ev_fft_late,

  // staging handshake
  input  logic                       st_free,
  output logic                       st_we,
  output logic [5:0]                 st_addr,
  output logic                       st_done,
  output logic [2:0]                 st_chan,
  output logic                       st_kind,
  output logic                       st_last,
  output logic [FRAME_CFG_WIDTH-1:0] st_cfg,

  // memories
  output logic                       in_ren,
  output logic [8:0]                 in_addr,
  output logic                       work_a_ren,
  output logic                       work_a_wen,
  output logic [7:0]                 work_a_addr,
  output logic                       work_b_ren,
  output logic                       work_b_wen,
  output logic [7:0]                 work_b_addr,

  // datapath
  output logic                       from_work,
  output logic                       first_ready,
  output logic                       second_ready,
  output logic                       phase_b,
  output logic                       lane_to_mul,
  output logic                       lane_a_butterfly,
  output logic                       lane_b_butterfly,
  output logic                       lane_b_rotate,
  output logic                       lane_c_butterfly,
  output logic [6:0]                 exponent0,
  output logic [6:0]                 exponent1,

  // datapath bank enables
  output logic                       lanes_active,
  output logic                       pair_load,
  output logic                       twiddle_load,
  output logic                       operand_load,
  output logic                       partial_load,
  output logic                       result_load
);

  localparam int META_WIDTH = FRAME_CFG_WIDTH + 5;

  // Lane windows in cycles from the first pass-3 read, each 64 long
  localparam int LANE_A_FIRST   = 3;
  localparam int LANE_MUL_FIRST = LANE_A_FIRST + 4;
  localparam int LANE_B_FIRST   = LANE_MUL_FIRST + 3;
  localparam int LANE_C_FIRST   = LANE_B_FIRST + 2;
  localparam int LANE_OUT_FIRST = LANE_C_FIRST + 1;
  localparam int LANE_LAST      = LANE_OUT_FIRST + 65;

  // The radix-4 path loads the multipliers 5 cycles after its first read,
  // which follows the decision by one cycle.
  localparam int PASS1_AFTER_LANES = LANE_MUL_FIRST + 64 - 6;

  typedef enum logic [2:0] {
    IDLE,
    PASS1,
    WAIT2,
    PASS2,
    PASS3
  } state_t;

  typedef enum logic [1:0] {
    FRAME_FREE,
    FRAME_BUSY,
    FRAME_READY
  } frame_t;

  // ==========================================================================
  // Symbol queue
  // ==========================================================================
  logic                  queue_pop;
  logic                  queue_not_empty;
  logic [META_WIDTH-1:0] queue_head;
  logic                  queue_late;
  logic                  queue_dropped;

  jiuhua_fft_queue #(
    .WIDTH (META_WIDTH),
    .LIMIT (2400)
  ) u_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (sym_valid),
    .push_data ({sym_cfg, sym_last, sym_kind, sym_chan}),
    .pop       (queue_pop),
    .not_empty (queue_not_empty),
    .head_data (queue_head),
    .head_late (queue_late),
    .dropped   (queue_dropped)
  );

  // ==========================================================================
  // Pass decision
  // ==========================================================================
  state_t                state;
  logic [6:0]            count;
  frame_t                frame_state [2];
  logic [META_WIDTH-1:0] frame_meta  [2];
  logic                  write_frame;
  logic                  read_frame;
  logic                  pass_frame;
  logic [2:0]            pass_chan;
  logic [2:0]            write_wait;
  logic [6:0]            lanes_count;
  logic                  staging_blocked;
  logic                  done_delayed;
  logic                  pass3_allowed;
  logic                  pass3_go;
  logic                  pass1_go;

  // Pass 3 takes precedence and waits for the last writes of its frame.
  assign staging_blocked = lanes_active || done_delayed;
  assign pass3_allowed   = state == IDLE && frame_state[read_frame] == FRAME_READY && st_free && !staging_blocked;
  assign pass3_go        = pass3_allowed && write_wait <= 3'd1;
  assign pass1_go        = state == IDLE && !pass3_allowed && queue_not_empty && frame_state[write_frame] == FRAME_FREE && !(lanes_active && lanes_count < 7'(PASS1_AFTER_LANES));
  assign queue_pop       = pass1_go;

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================
  logic issue_first;
  logic issue_second;
  logic issue_pass2;
  logic last_read;

  assign issue_pass2 = state == PASS2 && (count[1:0] == 2'd0 || count[1:0] == 2'd3);
  assign issue_first   = (state == PASS1 && !count[0]) || (state == PASS2 && count[1:0] == 2'd0);
  assign issue_second   = (state == PASS1 && count[0]) || (state == PASS2 && count[1:0] == 2'd3);
  assign last_read   = (state == PASS1 && count == 7'd63) || (state == PASS2 && count == 7'd127) || (state == PASS3 && count == 7'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      count       <= '0;
      write_frame <= 1'b0;
      read_frame  <= 1'b0;
      pass_frame  <= 1'b0;
      pass_chan   <= '0;
      frame_state <= '{FRAME_FREE, FRAME_FREE};
      write_wait  <= '0;
    end else begin
      count <= count + 7'd1;

      if (issue_second) begin
        write_wait <= 3'd7;
      end else if (write_wait != 3'd0) begin
        write_wait <= write_wait - 3'd1;
      end

      case (state)
        IDLE: begin
          count <= '0;
          if (pass3_go) begin
            state      <= PASS3;
            pass_frame <= read_frame;
          end else if (pass1_go) begin
            state                    <= PASS1;
            pass_frame               <= write_frame;
            pass_chan                <= queue_head[2:0];
            write_frame              <= !write_frame;
            frame_state[write_frame] <= FRAME_BUSY;
          end
        end
        PASS1: begin
          if (last_read) begin
            state <= WAIT2;
          end
        end
        WAIT2: begin
          count <= '0;
          if (write_wait <= 3'd1) begin
            state <= PASS2;
          end
        end
        PASS2: begin
          if (last_read) begin
            state                   <= IDLE;
            frame_state[pass_frame] <= FRAME_READY;
          end
        end
        default: begin
          if (last_read) begin
            state                   <= IDLE;
            read_frame              <= !read_frame;
            frame_state[pass_frame] <= FRAME_FREE;
          end
        end
      endcase
    end
  end

  // A free frame's settings are read by no one, so each is loaded from the
  // queue head in every idle cycle that could start a pass on it. The last
  // load is the one of pass1_go, and the frame is busy from then on.
  logic meta_ready;

  assign meta_ready = state == IDLE && queue_not_empty && frame_state[write_frame] == FRAME_FREE;

  for (genvar f = 0; f < 2; f++) begin : g_meta
    logic                  meta_clock;
    logic [META_WIDTH-1:0] meta;

    clock_gate u_cg_meta (
      .clk     (clk),
      .enable  (meta_ready && write_frame == 1'(f)),
      .scan_en (scan_en),
      .gclk    (meta_clock)
    );

    always_ff @(posedge meta_clock) begin
      meta <= queue_head;
    end

    assign frame_meta[f] = meta;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_fft_late <= 1'b0;
    end else begin
      ev_fft_late <= (pass1_go && queue_late) || queue_dropped;
    end
  end

  // ==========================================================================
  // Read addresses
  // ==========================================================================
  // Pass 2 reads x0, x2 at count 0 and x1, x3 at count 3 of each group of
  // four cycles, so that its writes fall in counts 1 and 2.
  logic [7:0] read_addr_a;
  logic [7:0] read_addr_b;
  logic       read_work;

  always_comb begin
    if (state == PASS3) begin
      read_addr_a = {pass_frame, 1'b0, count[5:0]};
      read_addr_b = {pass_frame, 1'b1, count[5:0]};
    end else begin
      read_addr_a = {pass_frame, count[6:5], 1'b0, count[1], count[4:2]};
      read_addr_b = {pass_frame, count[6:5], 1'b1, count[1], count[4:2]};
    end
  end

  assign read_work = issue_pass2 || state == PASS3;

  // ==========================================================================
  // Group tags
  // ==========================================================================
  // A tag follows the second read of every group to its writes: bit 6
  // pass 2, bit 5 frame, bits 4:0 group. Its contents count only while its
  // valid bit is set.
  logic       tag_valid [1:7];
  logic [6:0] tag       [1:7];
  logic [3:0] first_delay;
  logic [3:1] work_delay;
  logic [4:0] group;
  logic       tag_clock;

  assign group = state == PASS1 ? count[5:1] : count[6:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 7; i++) begin
        tag_valid[i] <= 1'b0;
      end
      first_delay  <= '0;
      work_delay <= '0;
    end else begin
      tag_valid[1] <= issue_second;
      for (int i = 2; i <= 7; i++) begin
        tag_valid[i] <= tag_valid[i-1];
      end
      first_delay  <= {first_delay[2:0], issue_first};
      work_delay <= {work_delay[2:1], issue_pass2};
    end
  end

  clock_gate u_cg_tag (
    .clk     (clk),
    .enable  (issue_second || tag_valid[1] || tag_valid[2] || tag_valid[3] || tag_valid[4]
              || tag_valid[5] || tag_valid[6]),
    .scan_en (scan_en),
    .gclk    (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 7; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[1] <= {state == PASS2, pass_frame, group};
      for (int i = 2; i <= 7; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  assign from_work    = work_delay[3];
  assign first_ready  = first_delay[3];
  assign second_ready = tag_valid[4];
  assign phase_b      = tag_valid[5];

  // ==========================================================================
  // Write addresses
  // ==========================================================================
  logic [6:0] write_tag;
  logic       write_valid;
  logic [1:0] slot_a;
  logic [1:0] slot_b;
  logic [7:0] write_addr_a;
  logic [7:0] write_addr_b;

  assign write_valid = tag_valid[6] || tag_valid[7];
  assign write_tag   = tag_valid[6] ? tag[6] : tag[7];
  assign slot_a      = tag_valid[6] ? 2'd0 : 2'd2;
  assign slot_b      = tag_valid[6] ? 2'd1 : 2'd3;

  always_comb begin
    if (write_tag[6]) begin
      write_addr_a = {write_tag[5], write_tag[4:3], slot_a, write_tag[2:0]};
      write_addr_b = {write_tag[5], write_tag[4:3], slot_b, write_tag[2:0]};
    end else begin
      write_addr_a = {write_tag[5], slot_a, write_tag[4:0]};
      write_addr_b = {write_tag[5], slot_b, write_tag[4:0]};
    end
  end

  // ==========================================================================
  // Memory control flops
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ren      <= 1'b0;
      in_addr     <= '0;
      work_a_ren  <= 1'b0;
      work_a_wen  <= 1'b0;
      work_a_addr <= '0;
      work_b_ren  <= 1'b0;
      work_b_wen  <= 1'b0;
      work_b_addr <= '0;
    end else begin
      in_ren      <= state == PASS1;
      in_addr     <= {pass_chan, count[0], count[5:1]};
      work_a_ren  <= read_work;
      work_a_wen  <= write_valid;
      work_a_addr <= read_work ? read_addr_a : write_addr_a;
      work_b_ren  <= read_work;
      work_b_wen  <= write_valid;
      work_b_addr <= read_work ? read_addr_b : write_addr_b;
    end
  end

  // ==========================================================================
  // Twiddle exponents
  // ==========================================================================
  // Exponents are looked up one cycle ahead of the multiplier input.
  logic [4:0] step_base;
  logic [6:0] step;
  logic [6:0] lanes_offset;
  logic       lanes_twiddle;

  assign step_base     = tag_valid[3] ? tag[3][4:0] : tag[4][4:0];
  assign step          = (tag_valid[3] ? tag[3][6] : tag[4][6]) ? {2'b00, step_base[2:0], 2'b00} : {2'b00, step_base};
  assign lanes_offset  = lanes_count + 7'd1 - 7'(LANE_A_FIRST);
  assign lanes_twiddle = lanes_active && lanes_count >= 7'(LANE_MUL_FIRST - 1) && lanes_count < 7'(LANE_MUL_FIRST + 63);

  always_comb begin
    if (lanes_twiddle) begin
      exponent0 = lanes_offset[2] ? 7'd0 : {1'b0, lanes_offset[1:0], 4'd0};
      exponent1 = exponent0;
    end else if (tag_valid[3]) begin
      exponent0 = 7'd0;
      exponent1 = step << 1;
    end else begin
      exponent0 = step;
      exponent1 = (step << 1) + step;
    end
  end

  // ==========================================================================
  // Datapath bank enables
  // ==========================================================================
  // A group's sum and difference are formed from its captures in the cycle
  // before each pair is ready. Its twiddle, operands, partial products and
  // result follow the tag one stage apart, each over both outputs of the
  // group. The lanes window covers every pass 3 stage.
  assign pair_load    = first_delay[2] || tag_valid[3];
  assign twiddle_load = lanes_active || tag_valid[3] || tag_valid[4];
  assign operand_load = lanes_active || tag_valid[4] || tag_valid[5];
  assign partial_load = lanes_active || tag_valid[5] || tag_valid[6];
  assign result_load  = lanes_active || tag_valid[6] || tag_valid[7];

  // ==========================================================================
  // Pass 3 lanes
  // ==========================================================================
  logic [6:0] stage_a_index;
  logic [6:0] stage_b_index;
  logic [6:0] stage_c_index;
  logic [6:0] output_index;
  logic [5:0] pair;
  logic       output_valid;

  assign stage_a_index    = lanes_count - 7'(LANE_A_FIRST);
  assign stage_b_index    = lanes_count - 7'(LANE_B_FIRST);
  assign stage_c_index    = lanes_count - 7'(LANE_C_FIRST);
  assign output_index     = lanes_count - 7'(LANE_OUT_FIRST);
  assign lane_a_butterfly = lanes_active && lanes_count >= 7'(LANE_A_FIRST) && lanes_count < 7'(LANE_A_FIRST + 64) && stage_a_index[2];
  assign lane_to_mul      = lanes_active && lanes_count >= 7'(LANE_MUL_FIRST) && lanes_count < 7'(LANE_MUL_FIRST + 64);
  assign lane_b_butterfly = lanes_active && lanes_count >= 7'(LANE_B_FIRST) && lanes_count < 7'(LANE_B_FIRST + 64) && stage_b_index[1];
  assign lane_b_rotate    = stage_b_index[0];
  assign lane_c_butterfly = lanes_active && lanes_count >= 7'(LANE_C_FIRST) && lanes_count < 7'(LANE_C_FIRST + 64) && stage_c_index[0];
  assign output_valid     = lanes_active && lanes_count >= 7'(LANE_OUT_FIRST) && lanes_count < 7'(LANE_OUT_FIRST + 64);

  // Output position p of block b holds bins 16 r(p) + r(b) and the next one
  assign pair = {output_index[0], output_index[1], output_index[2], output_index[3], output_index[4], output_index[5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_active <= 1'b0;
      lanes_count  <= '0;
      st_we        <= 1'b0;
      st_addr      <= '0;
      st_done      <= 1'b0;
      done_delayed <= 1'b0;
    end else begin
      if (pass3_go) begin
        lanes_active <= 1'b1;
        lanes_count  <= '0;
      end else if (lanes_active) begin
        lanes_count <= lanes_count + 7'd1;
        if (lanes_count == 7'(LANE_LAST)) begin
          lanes_active <= 1'b0;
        end
      end
      st_we        <= output_valid && (pair <= 6'd26 || pair >= 6'd38);
      st_addr      <= pair <= 6'd26 ? pair : pair - 6'd11;
      st_done      <= lanes_active && lanes_count == 7'(LANE_LAST - 1);
      done_delayed <= st_done;
    end
  end

  // Frame settings for the staging area
  logic staging_clock;

  clock_gate u_cg_staging (
    .clk     (clk),
    .enable  (pass3_go),
    .scan_en (scan_en),
    .gclk    (staging_clock)
  );

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      st_chan <= '0;
      st_kind <= 1'b0;
      st_last <= 1'b0;
      st_cfg  <= '0;
    end else begin
      st_chan <= frame_meta[read_frame][2:0];
      st_kind <= frame_meta[read_frame][3];
      st_last <= frame_meta[read_frame][4];
      st_cfg  <= frame_meta[read_frame][META_WIDTH-1:5];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!rst_n) !(work_a_ren && work_a_wen));
  assert property (@(posedge clk) disable iff (!rst_n) !(work_b_ren && work_b_wen));
  assert property (@(posedge clk) disable iff (!rst_n) !(lane_to_mul && (second_ready || phase_b)));
  assert property (@(posedge clk) disable iff (!rst_n) !st_we || st_free);
  assert property (@(posedge clk) disable iff (!rst_n) !(pass3_go && (st_done || done_delayed)));

endmodule
