// ============================================================================
// jiuhua_dec_delay.sv : Q delay line tapped by row weight
// ============================================================================
module jiuhua_dec_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [71:0] data_in,
  input  logic [3:0]  weight,
  input  logic        tap_enable,
  output logic [71:0] data_out
);

  // A word leaves 3d + 3 cycles after it enters, for d = 7, 8, 14 and 15. The tap is
  // registered, so weight selects the word that leaves in the next cycle.
  localparam int DEPTH = 47;

  // Write pointer
  logic [DEPTH-1:0] write_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
    end else begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // Ring of words, each clocked once per turn of the pointer. A word is written in
  // every cycle, valid or not, so that the delay does not depend on the traffic.
  logic [DEPTH-1:0] read_select;
  logic [71:0]      masked [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [71:0] word;

    clock_gate u_cg_delay_entry (
      .clk     (clk),
      .enable  (write_select[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= data_in;
    end

    assign masked[entry] = word & {72{read_select[entry]}};
  end

  // Tap select
  // The tap edge reads the word written 3d + 2 edges before, which lies as many entries
  // behind the pointer. For d = 15 that is the entry written at the same edge, whose flops
  // still hold the old word.
  always_comb begin
    case (weight)
      4'd7:    read_select = {write_select[22:0], write_select[DEPTH-1:23]};
      4'd8:    read_select = {write_select[25:0], write_select[DEPTH-1:26]};
      4'd14:   read_select = {write_select[43:0], write_select[DEPTH-1:44]};
      default: read_select = write_select;
    endcase
  end

  logic [71:0] tap;

  always_comb begin
    tap = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      tap = tap | masked[entry];
    end
  end

  // Output register
  logic tap_clock;

  clock_gate u_cg_delay_tap (
    .clk     (clk),
    .enable  (tap_enable),
    .scan_en (scan_en),
    .gclk    (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    data_out <= tap;
  end

endmodule
