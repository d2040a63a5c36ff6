// ============================================================================
// jiuhua_dec_delay.sv : Q delay line tapped by row weight
// ============================================================================
module jiuhua_dec_delay (
  input  logic        clk,
  input  logic [71:0] data_in,
  input  logic [3:0]  weight,
  output logic [71:0] data_out
);

  // A word leaves 3d + 3 cycles after it enters, for d = 7, 8, 14 and 15. The tap is
  // registered, so weight selects the word that leaves in the next cycle.
  localparam int DEPTH = 47;

  logic [71:0] line [0:DEPTH-1];

  always_ff @(posedge clk) begin
    line[0] <= data_in;
    for (int index = 1; index < DEPTH; index++) begin
      line[index] <= line[index-1];
    end
  end

  always_ff @(posedge clk) begin
    case (weight)
      4'd7:    data_out <= line[22];
      4'd8:    data_out <= line[25];
      4'd14:   data_out <= line[43];
      default: data_out <= line[46];
    endcase
  end

endmodule
