// ============================================================================
// tie_const.sv : constant from kept tie cells
// ============================================================================
module tie_const #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // One tie cell per bit, so that a metal-only change can flip any bit
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      sg13g2_tiehi u_tie (.L_HI(value[bit_index]));
    end else begin : g_low
      sg13g2_tielo u_tie (.L_LO(value[bit_index]));
    end
  end

endmodule
