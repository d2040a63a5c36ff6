// ============================================================================
// jiuhua_sync_cordic.sv : folded CORDIC, two steps per cycle
// ============================================================================
module jiuhua_sync_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic               vector,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  input  logic signed [15:0] z_in,
  output logic signed [23:0] x_out,
  output logic signed [23:0] y_out,
  output logic signed [15:0] z_out
);

  localparam logic signed [15:0] QUARTER_TURN = 16'sd16384;

  // atan(2^-i) in units of 2^-16 turn
  function automatic logic [13:0] step_angle(input logic [3:0] step);
    case (step)
      4'd0:    step_angle = 14'd8192;
      4'd1:    step_angle = 14'd4836;
      4'd2:    step_angle = 14'd2555;
      4'd3:    step_angle = 14'd1297;
      4'd4:    step_angle = 14'd651;
      4'd5:    step_angle = 14'd326;
      4'd6:    step_angle = 14'd163;
      4'd7:    step_angle = 14'd81;
      4'd8:    step_angle = 14'd41;
      4'd9:    step_angle = 14'd20;
      4'd10:   step_angle = 14'd10;
      4'd11:   step_angle = 14'd5;
      4'd12:   step_angle = 14'd3;
      default: step_angle = 14'd1;
    endcase
  endfunction

  logic               vectoring;
  logic [2:0]         pair;
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [15:0] z;

  // ==========================================================================
  // Quarter turn at load
  // ==========================================================================
  logic signed [23:0] x_start;
  logic signed [23:0] y_start;
  logic signed [15:0] z_start;

  always_comb begin
    x_start = x_in;
    y_start = y_in;
    z_start = z_in;
    if (vector) begin
      if (x_in < 0) begin
        if (y_in >= 0) begin
          x_start = y_in;
          y_start = -x_in;
          z_start = z_in + QUARTER_TURN;
        end else begin
          x_start = -y_in;
          y_start = x_in;
          z_start = z_in - QUARTER_TURN;
        end
      end
    end else begin
      if (z_in[15:14] == 2'b01) begin
        x_start = -y_in;
        y_start = x_in;
        z_start = z_in - QUARTER_TURN;
      end else if (z_in[15:14] == 2'b10) begin
        x_start = y_in;
        y_start = -x_in;
        z_start = z_in + QUARTER_TURN;
      end
    end
  end

  // ==========================================================================
  // Two steps
  // ==========================================================================
  logic [3:0]         first_step;
  logic [3:0]         second_step;
  logic               first_up;
  logic               second_up;
  logic signed [23:0] x_mid;
  logic signed [23:0] y_mid;
  logic signed [15:0] z_mid;
  logic signed [23:0] x_next;
  logic signed [23:0] y_next;
  logic signed [15:0] z_next;

  assign first_step  = {pair, 1'b0};
  assign second_step = {pair, 1'b1};

  // Direction +1 turns the vector counterclockwise
  assign first_up  = vectoring ? y[23] : !z[15];
  assign second_up = vectoring ? y_mid[23] : !z_mid[15];

  always_comb begin
    if (first_up) begin
      x_mid = x - (y >>> first_step);
      y_mid = y + (x >>> first_step);
      z_mid = z - $signed({2'b00, step_angle(first_step)});
    end else begin
      x_mid = x + (y >>> first_step);
      y_mid = y - (x >>> first_step);
      z_mid = z + $signed({2'b00, step_angle(first_step)});
    end
  end

  always_comb begin
    if (second_up) begin
      x_next = x_mid - (y_mid >>> second_step);
      y_next = y_mid + (x_mid >>> second_step);
      z_next = z_mid - $signed({2'b00, step_angle(second_step)});
    end else begin
      x_next = x_mid + (y_mid >>> second_step);
      y_next = y_mid - (x_mid >>> second_step);
      z_next = z_mid + $signed({2'b00, step_angle(second_step)});
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair      <= 3'd7;
      vectoring <= 1'b0;
    end else if (load) begin
      pair      <= 3'd0;
      vectoring <= vector;
    end else if (pair != 3'd7) begin
      pair <= pair + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x <= x_start;
      y <= y_start;
      z <= z_start;
    end else if (pair != 3'd7) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  assign x_out = x;
  assign y_out = y;
  assign z_out = z;

endmodule
