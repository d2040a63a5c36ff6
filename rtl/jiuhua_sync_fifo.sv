// ============================================================================
// jiuhua_sync_fifo.sv : eight-entry sample FIFO of the synchronizer
// ============================================================================
module jiuhua_sync_fifo #(
  parameter int WIDTH = 27
) (
  input  logic             clk,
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

  assign head  = entry[read_ptr];
  assign empty = (level == 4'd0);
  assign full  = level[3];

  // Entries hold no reset value, since only pushed entries are read
  always_ff @(posedge clk) begin
    if (push && !full) begin
      entry[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      level     <= 4'd0;
    end else begin
      if (push && !full) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop && !empty) begin
        read_ptr <= read_ptr + 3'd1;
      end
      level <= level + 4'((push && !full) ? 1 : 0) - 4'((pop && !empty) ? 1 : 0);
    end
  end

endmodule
