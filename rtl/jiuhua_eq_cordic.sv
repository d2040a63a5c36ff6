// ============================================================================
// jiuhua_eq_cordic.sv : pilot phase to rotation vector
// ============================================================================
module jiuhua_eq_cordic (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [22:0] sum_i,
  input  logic signed [22:0] sum_q,
  input  logic [1:0]         mantissa,
  output logic signed [10:0] rot_i,
  output logic signed [10:0] rot_q,
  output logic signed [11:0] rot_sum,
  output logic signed [11:0] rot_diff
);

  localparam int STEPS = 12;

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [12:0] u;
  logic signed [12:0] v;
  logic [STEPS-1:0]   step;
  logic               finish;

  // Start vector
  logic signed [12:0] start_length;
  assign start_length = signed'({3'b001, mantissa, 8'd0});

  // One micro-rotation: the shift is selected by the one-hot step
  logic signed [17:0] x_shift;
  logic signed [17:0] y_shift;
  logic signed [12:0] u_shift;
  logic signed [12:0] v_shift;

  // The direction is a register of its own, loaded with the sign of the new
  // y, because y[17] also feeds the shifters and adders and its fanout set
  // the step's longest path
  logic               clockwise;

  always_comb begin
    x_shift = '0;
    y_shift = '0;
    u_shift = '0;
    v_shift = '0;
    for (int i = 0; i < STEPS; i++) begin
      if (step[i]) begin
        x_shift = x_shift | (x >>> i);
        y_shift = y_shift | (y >>> i);
        u_shift = u_shift | (u >>> i);
        v_shift = v_shift | (v >>> i);
      end
    end
  end

  // Carry-select add or subtract in three 6-bit slices. Each step must finish
  // in one cycle, and a ripple adder across 18 bits misses the clock once
  // placed, so the upper slices are formed for both carries in parallel.
  function automatic logic [17:0] add_select(input logic [17:0] a, input logic [17:0] b, input logic subtract);
    logic [17:0] operand;
    logic [6:0]  low;
    logic [6:0]  middle_0;
    logic [6:0]  middle_1;
    logic [5:0]  high_0;
    logic [5:0]  high_1;
    logic        carry_middle;
    logic        carry_high;

    operand      = b ^ {18{subtract}};
    low          = {1'b0, a[5:0]} + {1'b0, operand[5:0]} + 7'(subtract);
    middle_0     = {1'b0, a[11:6]} + {1'b0, operand[11:6]};
    middle_1     = {1'b0, a[11:6]} + {1'b0, operand[11:6]} + 7'd1;
    high_0       = a[17:12] + operand[17:12];
    high_1       = a[17:12] + operand[17:12] + 6'd1;
    carry_middle = low[6];
    carry_high   = carry_middle ? middle_1[6] : middle_0[6];
    return {carry_high ? high_1 : high_0, carry_middle ? middle_1[5:0] : middle_0[5:0], low[5:0]};
  endfunction

  // Next vector. Both directions are formed before the sign of y picks one,
  // which keeps the sign's fanout out of the adders.
  logic signed [17:0] x_plus;
  logic signed [17:0] x_minus;
  logic signed [17:0] y_plus;
  logic signed [17:0] y_minus;
  logic signed [12:0] u_plus;
  logic signed [12:0] u_minus;
  logic signed [12:0] v_plus;
  logic signed [12:0] v_minus;

  assign x_plus  = add_select(x, y_shift, 1'b0);
  assign x_minus = add_select(x, y_shift, 1'b1);
  assign y_plus  = add_select(y, x_shift, 1'b0);
  assign y_minus = add_select(y, x_shift, 1'b1);
  assign u_plus  = 13'(add_select(18'(u), 18'(v_shift), 1'b0));
  assign u_minus = 13'(add_select(18'(u), 18'(v_shift), 1'b1));
  assign v_plus  = 13'(add_select(18'(v), 18'(u_shift), 1'b0));
  assign v_minus = 13'(add_select(18'(v), 18'(u_shift), 1'b1));

  // Start values of y, for the direction of the first step
  logic signed [17:0] y_start;
  logic signed [17:0] y_start_negated;

  assign y_start         = 18'(sum_q >>> 6);
  assign y_start_negated = -18'(sum_q >>> 6);

  // Rounded result
  logic signed [10:0] rounded_u;
  logic signed [10:0] rounded_v;

  assign rounded_u = 11'((u + 13'sd2) >>> 2);
  assign rounded_v = 11'((v + 13'sd2) >>> 2);

  // Bank clocks
  logic vector_load;
  logic vector_clock;
  logic result_clock;

  assign vector_load = start || step != '0;

  clock_gate u_cg_vector (
    .clk     (clk),
    .enable  (vector_load),
    .scan_en (scan_en),
    .gclk    (vector_clock)
  );

  clock_gate u_cg_result (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= step[STEPS-1];
    end
  end

  // Micro-rotations
  always_ff @(posedge vector_clock or negedge rst_n) begin
    if (!rst_n) begin
      x         <= '0;
      y         <= '0;
      u         <= '0;
      v         <= '0;
      step      <= '0;
      clockwise <= 1'b1;
    end else if (start) begin
      step <= STEPS'(1);
      v    <= '0;
      if (!sum_i[22]) begin
        x         <= 18'(sum_i >>> 6);
        y         <= y_start;
        u         <= start_length;
        clockwise <= !y_start[17];
      end else begin
        x         <= -18'(sum_i >>> 6);
        y         <= y_start_negated;
        u         <= -start_length;
        clockwise <= !y_start_negated[17];
      end
    end else begin
      step      <= step << 1;
      x         <= clockwise ? x_plus : x_minus;
      y         <= clockwise ? y_minus : y_plus;
      u         <= clockwise ? u_plus : u_minus;
      v         <= clockwise ? v_minus : v_plus;
      clockwise <= clockwise ? !y_minus[17] : !y_plus[17];
    end
  end

  // Rounded rotation vector
  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      rot_i    <= 11'sd512;
      rot_q    <= '0;
      rot_sum  <= 12'sd512;
      rot_diff <= -12'sd512;
    end else begin
      rot_i    <= rounded_u;
      rot_q    <= rounded_v;
      rot_sum  <= 12'(rounded_u) + 12'(rounded_v);
      rot_diff <= 12'(rounded_v) - 12'(rounded_u);
    end
  end

endmodule
