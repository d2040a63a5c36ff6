// ============================================================================
// clock_gate_force.sv : clock gate wrapper with a forceable enable
// ============================================================================
// Test copy of the clock_gate wrapper. +force_gate=SUFFIX with
// +force_value=0|1 drives the cell's GATE from the forced value in every
// instance whose path ends with SUFFIX at a scope boundary. +list_gates
// prints each instance's path and ends the run at 1 ns.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic  forced      = 1'b0;
  logic  force_value = 1'b0;
  logic  gate;
  string path;
  string suffix;
  int    value;

  function automatic bit ends_at_scope(string path, string suffix);
    int start;
    start = path.len() - suffix.len();
    if (suffix.len() == 0 || start < 0)
      return 1'b0;
    if (path.substr(start, path.len() - 1) != suffix)
      return 1'b0;
    return start == 0 || path.substr(start - 1, start - 1) == ".";
  endfunction

  // Locals of the initial block would make Verilator add an unnamed scope to %m
  initial begin
    path = $sformatf("%m");

    if ($value$plusargs("force_gate=%s", suffix) && ends_at_scope(path, suffix)) begin
      if (!$value$plusargs("force_value=%d", value) || (value != 0 && value != 1))
        $fatal(1, "%s: +force_value must be 0 or 1", path);
      forced      = 1'b1;
      force_value = value[0];
      $display("FORCED_GATE %s %0d", path, value);
    end

    if ($test$plusargs("list_gates")) begin
      $display("CLOCK_GATE %s", path);
      #1 $finish;
    end
  end

  assign gate = forced ? force_value : enable;

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (gate),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
