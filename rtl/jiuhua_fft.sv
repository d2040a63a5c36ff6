// ============================================================================
// jiuhua_fft.sv : 128-point in-place FFT with input buffers
// ============================================================================
module jiuhua_fft
  import jiuhua_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst_n,

  // samples from the synchronizer
  input  logic                       ib_we,
  input  logic                       ib_bank,
  input  logic [8:0]                 ib_addr,
  input  logic [31:0]                ib_data,
  input  logic                       sym_valid,
  input  logic [2:0]                 sym_chan,
  input  logic                       sym_kind,
  input  logic                       sym_last,
  input  logic [FRAME_CFG_WIDTH-1:0] sym_cfg,

  // staging area of the equalizer
  output logic                       st_we,
  output logic [5:0]                 st_addr,
  output logic [63:0]                st_data,
  output logic                       st_done,
  output logic [2:0]                 st_chan,
  output logic                       st_kind,
  output logic                       st_last,
  output logic [FRAME_CFG_WIDTH-1:0] st_cfg,
  input  logic                       st_free,

  // event
  output logic                       ev_fft_late
);

  // ==========================================================================
  // Control
  // ==========================================================================
  logic       in_ren;
  logic [8:0] in_addr;
  logic       work_a_ren;
  logic       work_a_wen;
  logic [7:0] work_a_addr;
  logic       work_b_ren;
  logic       work_b_wen;
  logic [7:0] work_b_addr;
  logic       from_work;
  logic       first_ready;
  logic       second_ready;
  logic       phase_b;
  logic       lane_to_mul;
  logic       lane_a_butterfly;
  logic       lane_b_butterfly;
  logic       lane_b_rotate;
  logic       lane_c_butterfly;
  logic [6:0] exponent0;
  logic [6:0] exponent1;
  logic       lanes_active;
  logic       pair_load;
  logic       twiddle_load;
  logic       operand_load;
  logic       partial_load;
  logic       result_load;

  jiuhua_fft_ctrl u_ctrl (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .sym_valid        (sym_valid),
    .sym_chan         (sym_chan),
    .sym_kind         (sym_kind),
    .sym_last         (sym_last),
    .sym_cfg          (sym_cfg),
    .ev_fft_late      (ev_fft_late),
    .st_free          (st_free),
    .st_we            (st_we),
    .st_addr          (st_addr),
    .st_done          (st_done),
    .st_chan          (st_chan),
    .st_kind          (st_kind),
    .st_last          (st_last),
    .st_cfg           (st_cfg),
    .in_ren           (in_ren),
    .in_addr          (in_addr),
    .work_a_ren       (work_a_ren),
    .work_a_wen       (work_a_wen),
    .work_a_addr      (work_a_addr),
    .work_b_ren       (work_b_ren),
    .work_b_wen       (work_b_wen),
    .work_b_addr      (work_b_addr),
    .from_work        (from_work),
    .first_ready      (first_ready),
    .second_ready     (second_ready),
    .phase_b          (phase_b),
    .lane_to_mul      (lane_to_mul),
    .lane_a_butterfly (lane_a_butterfly),
    .lane_b_butterfly (lane_b_butterfly),
    .lane_b_rotate    (lane_b_rotate),
    .lane_c_butterfly (lane_c_butterfly),
    .exponent0        (exponent0),
    .exponent1        (exponent1),
    .lanes_active     (lanes_active),
    .pair_load        (pair_load),
    .twiddle_load     (twiddle_load),
    .operand_load     (operand_load),
    .partial_load     (partial_load),
    .result_load      (result_load)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  logic [31:0] in0_rdata;
  logic [31:0] in1_rdata;
  logic [31:0] work_a_rdata;
  logic [31:0] work_b_rdata;
  logic [31:0] work_a_wdata;
  logic [31:0] work_b_wdata;
  logic [31:0] unused_in0_b;
  logic [31:0] unused_in1_b;

  // Port B of each input buffer belongs to the synchronizer
  sram_2p_512x32 u_in0 (
    .clk     (clk),
    .a_ren   (in_ren),
    .a_wen   (1'b0),
    .a_addr  (in_addr),
    .a_wdata ('0),
    .a_mask  ('0),
    .a_rdata (in0_rdata),
    .b_ren   (1'b0),
    .b_wen   (ib_we && !ib_bank),
    .b_addr  (ib_addr),
    .b_wdata (ib_data),
    .b_mask  ('1),
    .b_rdata (unused_in0_b)
  );

  sram_2p_512x32 u_in1 (
    .clk     (clk),
    .a_ren   (in_ren),
    .a_wen   (1'b0),
    .a_addr  (in_addr),
    .a_wdata ('0),
    .a_mask  ('0),
    .a_rdata (in1_rdata),
    .b_ren   (1'b0),
    .b_wen   (ib_we && ib_bank),
    .b_addr  (ib_addr),
    .b_wdata (ib_data),
    .b_mask  ('1),
    .b_rdata (unused_in1_b)
  );

  sram_2p_256x32 u_work (
    .clk     (clk),
    .a_ren   (work_a_ren),
    .a_wen   (work_a_wen),
    .a_addr  (work_a_addr),
    .a_wdata (work_a_wdata),
    .a_mask  ('1),
    .a_rdata (work_a_rdata),
    .b_ren   (work_b_ren),
    .b_wen   (work_b_wen),
    .b_addr  (work_b_addr),
    .b_wdata (work_b_wdata),
    .b_mask  ('1),
    .b_rdata (work_b_rdata)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================
  // A macro output holds from one read to the next, so a capture taken
  // only in the cycle after a read equals one taken every cycle.
  logic [31:0] in0_capture;
  logic [31:0] in1_capture;
  logic [31:0] work_a_capture;
  logic [31:0] work_b_capture;
  logic        in_read;
  logic        work_read;
  logic        in_clock;
  logic        work_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_read   <= 1'b0;
      work_read <= 1'b0;
    end else begin
      in_read   <= in_ren;
      work_read <= work_a_ren;
    end
  end

  clock_gate u_cg_in (
    .clk     (clk),
    .enable  (in_read),
    .scan_en (scan_en),
    .gclk    (in_clock)
  );

  clock_gate u_cg_work (
    .clk     (clk),
    .enable  (work_read),
    .scan_en (scan_en),
    .gclk    (work_clock)
  );

  always_ff @(posedge in_clock) begin
    in0_capture <= in0_rdata;
    in1_capture <= in1_rdata;
  end

  always_ff @(posedge work_clock) begin
    work_a_capture <= work_a_rdata;
    work_b_capture <= work_b_rdata;
  end

  // ==========================================================================
  // Passes 1 and 2
  // ==========================================================================
  logic [31:0]        first_pair;
  logic [31:0]        second_pair;
  logic signed [15:0] radix4_re [2];
  logic signed [15:0] radix4_im [2];

  assign first_pair  = from_work ? work_a_capture : in0_capture;
  assign second_pair = from_work ? work_b_capture : in1_capture;

  jiuhua_fft_radix4 u_radix4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .pair_load    (pair_load),
    .p_re         (first_pair[15:0]),
    .p_im         (first_pair[31:16]),
    .q_re         (second_pair[15:0]),
    .q_im         (second_pair[31:16]),
    .first_ready  (first_ready),
    .second_ready (second_ready),
    .phase_b      (phase_b),
    .out0_re      (radix4_re[0]),
    .out0_im      (radix4_im[0]),
    .out1_re      (radix4_re[1]),
    .out1_im      (radix4_im[1])
  );

  // ==========================================================================
  // Lanes and multipliers
  // ==========================================================================
  // Lane 0 transforms the block in words 0 to 63 and lane 1 the block 64
  // words above it, so that they produce bins 2m and 2m + 1 together.
  logic [31:0]        lane_capture [2];
  logic [6:0]         exponent     [2];
  logic signed [15:0] product_re   [2];
  logic signed [15:0] product_im   [2];
  logic [63:0]        bin_pair;

  assign lane_capture[0] = work_a_capture;
  assign lane_capture[1] = work_b_capture;
  assign exponent[0]     = exponent0;
  assign exponent[1]     = exponent1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] head_re;
    logic signed [15:0] head_im;
    logic signed [15:0] mul_in_re;
    logic signed [15:0] mul_in_im;
    logic signed [11:0] tw_re;
    logic signed [11:0] tw_im;
    logic signed [15:0] middle_re;
    logic signed [15:0] middle_im;
    logic signed [15:0] tail_re;
    logic signed [15:0] tail_im;

    jiuhua_fft_sdf #(.SPAN(4)) u_stage_a (
      .clk       (clk),
      .scan_en   (scan_en),
      .active    (lanes_active),
      .butterfly (lane_a_butterfly),
      .rotate    (1'b0),
      .in_re     (lane_capture[lane][15:0]),
      .in_im     (lane_capture[lane][31:16]),
      .out_re    (head_re),
      .out_im    (head_im)
    );

    assign mul_in_re = lane_to_mul ? head_re : radix4_re[lane];
    assign mul_in_im = lane_to_mul ? head_im : radix4_im[lane];

    jiuhua_fft_twiddle u_twiddle (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (twiddle_load),
      .exponent (exponent[lane]),
      .tw_re    (tw_re),
      .tw_im    (tw_im)
    );

    jiuhua_fft_cmul u_cmul (
      .clk          (clk),
      .scan_en      (scan_en),
      .operand_load (operand_load),
      .partial_load (partial_load),
      .result_load  (result_load),
      .in_re        (mul_in_re),
      .in_im        (mul_in_im),
      .tw_re        (tw_re),
      .tw_im        (tw_im),
      .out_re       (product_re[lane]),
      .out_im       (product_im[lane])
    );

    jiuhua_fft_sdf #(.SPAN(2)) u_stage_b (
      .clk       (clk),
      .scan_en   (scan_en),
      .active    (lanes_active),
      .butterfly (lane_b_butterfly),
      .rotate    (lane_b_rotate),
      .in_re     (product_re[lane]),
      .in_im     (product_im[lane]),
      .out_re    (middle_re),
      .out_im    (middle_im)
    );

    jiuhua_fft_sdf #(.SPAN(1)) u_stage_c (
      .clk       (clk),
      .scan_en   (scan_en),
      .active    (lanes_active),
      .butterfly (lane_c_butterfly),
      .rotate    (1'b0),
      .in_re     (middle_re),
      .in_im     (middle_im),
      .out_re    (tail_re),
      .out_im    (tail_im)
    );

    assign bin_pair[32*lane +: 32] = {tail_im, tail_re};
  end

  assign work_a_wdata = {product_im[0], product_re[0]};
  assign work_b_wdata = {product_im[1], product_re[1]};

  // Bins are taken within the lanes window only
  logic output_clock;

  clock_gate u_cg_output (
    .clk     (clk),
    .enable  (lanes_active),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    st_data <= bin_pair;
  end

endmodule
