// ============================================================================
// jiuhua_sync_chan.sv : state registers of one synchronizer channel
// ============================================================================
module jiuhua_sync_chan (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        advance,
  input  logic        write,
  input  logic [1:0]  mode_next,
  input  logic [7:0]  count_next,
  input  logic [21:0] theta_next,
  input  logic [22:0] corr_re_next,
  input  logic [22:0] corr_im_next,
  input  logic [21:0] power_next,
  input  logic        sign_i_next,
  input  logic        sign_q_next,
  input  logic        size_i_next,
  input  logic        size_q_next,
  input  logic [9:0]  peak_next,
  input  logic [1:0]  climb_next,
  input  logic        timed_next,
  output logic [4:0]  index,
  output logic        primed,
  output logic [1:0]  mode,
  output logic [7:0]  count,
  output logic [21:0] theta,
  output logic [22:0] corr_re,
  output logic [22:0] corr_im,
  output logic [21:0] power,
  output logic [511:0] signs,
  output logic [9:0]  peak,
  output logic [1:0]  climb,
  output logic        timed
);

  // ==========================================================================
  // Bank clocks
  // ==========================================================================
  logic state_clock;
  logic average_clock;

  clock_gate u_cg_state (
    .clk     (clk),
    .enable  (write || !enable),
    .scan_en (scan_en),
    .gclk    (state_clock)
  );

  clock_gate u_cg_average (
    .clk     (clk),
    .enable  (write && enable),
    .scan_en (scan_en),
    .gclk    (average_clock)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  // History position, advanced in cycle 0 of every slot of the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index  <= 5'd0;
      primed <= 1'b0;
    end else if (!enable) begin
      index  <= 5'd0;
      primed <= 1'b0;
    end else if (advance) begin
      index <= index + 5'd1;
      if (index == 5'd31) begin
        primed <= 1'b1;
      end
    end
  end

  // Search and frame state, written in cycle 9
  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      mode  <= 2'd0;
      count <= 8'd0;
    end else if (!enable) begin
      mode  <= 2'd0;
      count <= 8'd0;
    end else begin
      mode  <= mode_next;
      count <= count_next;
    end
  end

  // LTF timing state, written in cycle 9 and cleared like the mode. The
  // sign register holds, for the last 128 samples, the I signs in bits
  // 127:0, the Q signs in 255:128, the I magnitude bits in 383:256 and the
  // Q magnitude bits in 511:384, the newest at the top of each quarter.
  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      signs <= 512'd0;
      peak  <= 10'd0;
      climb <= 2'd0;
      timed <= 1'b0;
    end else if (!enable) begin
      signs <= 512'd0;
      peak  <= 10'd0;
      climb <= 2'd0;
      timed <= 1'b0;
    end else begin
      signs <= {size_q_next, signs[511:385], size_i_next, signs[383:257],
                sign_q_next, signs[255:129], sign_i_next, signs[127:1]};
      peak  <= peak_next;
      climb <= climb_next;
      timed <= timed_next;
    end
  end

  // A disabled channel keeps its averages, which restart from zero once it
  // is enabled again because an unprimed channel writes zeros.
  always_ff @(posedge average_clock or negedge rst_n) begin
    if (!rst_n) begin
      theta   <= 22'd0;
      corr_re <= 23'd0;
      corr_im <= 23'd0;
      power   <= 22'd0;
    end else begin
      theta   <= theta_next;
      corr_re <= corr_re_next;
      corr_im <= corr_im_next;
      power   <= power_next;
    end
  end

endmodule
