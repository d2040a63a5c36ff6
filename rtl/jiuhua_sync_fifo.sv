// ============================================================================
// jiuhua_sync_fifo.sv : eight-entry sample FIFO of the synchronizer
// ============================================================================
module jiuhua_sync_fifo #(
  parameter int WIDTH = 27
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] entry [8];
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       level;
  logic             write;

  assign head  = entry[read_ptr];
  assign empty = (level == 4'd0);
  assign full  = level[3];
  assign write = push && !full;

  // Entries hold no reset value, since only pushed entries are read
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    clock_gate u_cg_entry (
      .clk     (clk),
      .enable  (write && (write_ptr == 3'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entry[k] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      level     <= 4'd0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop && !empty) begin
        read_ptr <= read_ptr + 3'd1;
      end
      level <= level + 4'(write ? 1 : 0) - 4'((pop && !empty) ? 1 : 0);
    end
  end

endmodule
