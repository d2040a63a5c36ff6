// ============================================================================
// jiuhua_dec_rotator.sv : 27-lane cyclic rotator
// ============================================================================
module jiuhua_dec_rotator #(
  parameter int WIDTH = 8
) (
  input  logic [27*WIDTH-1:0] data_in,
  input  logic [4:0]          amount,
  output logic [27*WIDTH-1:0] data_out
);

  // Lane r of the output takes lane (r + amount) mod 27 of the input.
  // Five stages of 1, 2, 4, 8 and 16 lanes; amount never exceeds 26.
  logic [27*WIDTH-1:0] stage [0:5];

  assign stage[0] = data_in;

  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int STEP = 1 << level;
    for (genvar lane = 0; lane < 27; lane++) begin : g_lane
      localparam int SOURCE = (lane + STEP) % 27;
      assign stage[level+1][lane*WIDTH +: WIDTH] = amount[level] ? stage[level][SOURCE*WIDTH +: WIDTH]
                                                                 : stage[level][lane*WIDTH +: WIDTH];
    end
  end

  assign data_out = stage[5];

endmodule
