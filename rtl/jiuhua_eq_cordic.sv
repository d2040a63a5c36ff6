// ============================================================================
// jiuhua_eq_cordic.sv : pilot phase to rotation vector
// ============================================================================
module jiuhua_eq_cordic (
  input  logic               clk,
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

  // One micro-rotation: the shift is selected by the one-hot step, and both
  // directions are formed before the sign of y picks one
  logic signed [17:0] x_shift;
  logic signed [17:0] y_shift;
  logic signed [12:0] u_shift;
  logic signed [12:0] v_shift;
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

  assign clockwise = !y[17];

  // Rounded result
  logic signed [10:0] rounded_u;
  logic signed [10:0] rounded_v;

  assign rounded_u = 11'((u + 13'sd2) >>> 2);
  assign rounded_v = 11'((v + 13'sd2) >>> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x        <= '0;
      y        <= '0;
      u        <= '0;
      v        <= '0;
      step     <= '0;
      finish   <= 1'b0;
      rot_i    <= 11'sd512;
      rot_q    <= '0;
      rot_sum  <= 12'sd512;
      rot_diff <= -12'sd512;
    end else begin
      finish <= step[STEPS-1];

      if (start) begin
        step <= STEPS'(1);
        v    <= '0;
        if (!sum_i[22]) begin
          x <= 18'(sum_i >>> 6);
          y <= 18'(sum_q >>> 6);
          u <= start_length;
        end else begin
          x <= -18'(sum_i >>> 6);
          y <= -18'(sum_q >>> 6);
          u <= -start_length;
        end
      end else if (step != '0) begin
        step <= step << 1;
        x    <= clockwise ? x + y_shift : x - y_shift;
        y    <= clockwise ? y - x_shift : y + x_shift;
        u    <= clockwise ? u + v_shift : u - v_shift;
        v    <= clockwise ? v - u_shift : v + u_shift;
      end

      if (finish) begin
        rot_i    <= rounded_u;
        rot_q    <= rounded_v;
        rot_sum  <= 12'(rounded_u) + 12'(rounded_v);
        rot_diff <= 12'(rounded_v) - 12'(rounded_u);
      end
    end
  end

endmodule
