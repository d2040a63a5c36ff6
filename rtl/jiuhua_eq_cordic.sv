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
  logic [3:0]         step;
  logic               running;
  logic               finish;

  // Start vector
  logic signed [12:0] start_length;
  assign start_length = signed'({3'b001, mantissa, 8'd0});

  // One micro-rotation, direction from the sign of y
  logic signed [17:0] x_shift;
  logic signed [17:0] y_shift;
  logic signed [12:0] u_shift;
  logic signed [12:0] v_shift;
  logic               clockwise;

  assign x_shift   = x >>> step;
  assign y_shift   = y >>> step;
  assign u_shift   = u >>> step;
  assign v_shift   = v >>> step;
  assign clockwise = !y[17];

  // Rounded result
  logic signed [10:0] rounded_u;
  logic signed [10:0] rounded_v;

  assign rounded_u = 11'((u + 13'sd2) >>> 2);
  assign rounded_v = 11'((v + 13'sd2) >>> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x       <= '0;
      y       <= '0;
      u       <= '0;
      v       <= '0;
      step    <= '0;
      running <= 1'b0;
      finish  <= 1'b0;
      rot_i    <= 11'sd512;
      rot_q    <= '0;
      rot_sum  <= 12'sd512;
      rot_diff <= -12'sd512;
    end else begin
      finish <= running && step == 4'(STEPS - 1);

      if (start) begin
        running <= 1'b1;
        step    <= '0;
        v       <= '0;
        if (!sum_i[22]) begin
          x <= 18'(sum_i >>> 6);
          y <= 18'(sum_q >>> 6);
          u <= start_length;
        end else begin
          x <= -18'(sum_i >>> 6);
          y <= -18'(sum_q >>> 6);
          u <= -start_length;
        end
      end else if (running) begin
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          running <= 1'b0;
        end
        if (clockwise) begin
          x <= x + y_shift;
          y <= y - x_shift;
          u <= u + v_shift;
          v <= v - u_shift;
        end else begin
          x <= x - y_shift;
          y <= y + x_shift;
          u <= u - v_shift;
          v <= v + u_shift;
        end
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
