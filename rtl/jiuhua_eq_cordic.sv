// ============================================================================
// jiuhua_eq_cordic.sv : pilot phase to rotation vector
// ============================================================================
module jiuhua_eq_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [26:0] sum_i,
  input  logic signed [26:0] sum_q,
  input  logic [1:0]         mantissa,
  output logic signed [12:0] rot_i,
  output logic signed [12:0] rot_q
);

  localparam int STEPS = 12;

  logic signed [28:0] x;
  logic signed [28:0] y;
  logic signed [14:0] u;
  logic signed [14:0] v;
  logic [3:0]         step;
  logic               running;
  logic               finish;

  // Start vector
  logic signed [14:0] start_length;
  assign start_length = signed'({3'b001, mantissa, 10'd0});

  // One micro-rotation, direction from the sign of y
  logic signed [28:0] x_shift;
  logic signed [28:0] y_shift;
  logic signed [14:0] u_shift;
  logic signed [14:0] v_shift;
  logic               clockwise;

  assign x_shift   = x >>> step;
  assign y_shift   = y >>> step;
  assign u_shift   = u >>> step;
  assign v_shift   = v >>> step;
  assign clockwise = !y[28];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x       <= '0;
      y       <= '0;
      u       <= '0;
      v       <= '0;
      step    <= '0;
      running <= 1'b0;
      finish  <= 1'b0;
      rot_i   <= 13'sd2048;
      rot_q   <= '0;
    end else begin
      finish <= running && step == 4'(STEPS - 1);

      if (start) begin
        running <= 1'b1;
        step    <= '0;
        v       <= '0;
        if (!sum_i[26]) begin
          x <= 29'(sum_i);
          y <= 29'(sum_q);
          u <= start_length;
        end else begin
          x <= -29'(sum_i);
          y <= -29'(sum_q);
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
        rot_i <= 13'((u + 15'sd2) >>> 2);
        rot_q <= 13'((v + 15'sd2) >>> 2);
      end
    end
  end

endmodule
