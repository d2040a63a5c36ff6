// ============================================================================
// jiuhua_regs_counter.sv : 16-bit saturating event counter
// ============================================================================
module jiuhua_regs_counter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        event_in,
  input  logic        clear,
  output logic [15:0] value
);

  // Clocked at every event and clear. A full count adds zero, so it stays.
  logic count_clock;

  clock_gate u_cg_count (
    .clk     (clk),
    .enable  (event_in | clear),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  // A clear in the cycle of an event leaves the count at 1
  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {15'd0, event_in};
    end else begin
      value <= value + 16'(value != 16'hFFFF);
    end
  end

endmodule
