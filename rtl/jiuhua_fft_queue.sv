// ============================================================================
// jiuhua_fft_queue.sv : pending symbol queue with deadline check
// ============================================================================
module jiuhua_fft_queue #(
  parameter int WIDTH = 16,
  parameter int LIMIT = 2400
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data,
  output logic             head_late,
  output logic             dropped
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [WIDTH-1:0] entry_data  [DEPTH];
  logic [11:0]      entry_stamp [DEPTH];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic [3:0]       late_count;
  logic [11:0]      now;
  logic             accept;

  assign not_empty = count != 4'd0;
  assign head_data = entry_data[head];
  assign accept    = push && (count != 4'(DEPTH) || pop);
  assign dropped   = push && !accept;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_data[tail]  <= push_data;
      entry_stamp[tail] <= now;
    end
  end

  // ==========================================================================
  // Deadline
  // ==========================================================================
  // Deadlines expire in order of arrival, so the late entries are always the
  // oldest ones. Only the first entry not yet known to be late is checked.
  logic [2:0]  check_index;
  logic [11:0] check_age;
  logic        expired;
  logic        late_gone;
  logic        late_added;

  assign check_index = head + late_count[2:0];
  assign check_age   = now - entry_stamp[check_index];
  assign expired     = late_count < count && check_age >= 12'(LIMIT);
  assign head_late   = late_count != 4'd0 || expired;
  assign late_gone   = pop && late_count != 4'd0;
  assign late_added  = expired && !(pop && late_count == 4'd0);

  // ==========================================================================
  // Pointers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      late_count <= '0;
      now        <= '0;
    end else begin
      now <= now + 12'd1;
      if (accept) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count      <= count + 4'(accept) - 4'(pop);
      late_count <= late_count + 4'(late_added) - 4'(late_gone);
    end
  end

endmodule
