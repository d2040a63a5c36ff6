// ============================================================================
// jiuhua_regs_counter.sv : 16-bit saturating event counter
// ============================================================================
module jiuhua_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_in,
  input  logic        clear,
  output logic [15:0] value
);

  // A clear in the cycle of an event leaves the count at 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {15'd0, event_in};
    end else if (event_in && value != 16'hFFFF) begin
      value <= value + 16'd1;
    end
  end

endmodule
