// ============================================================================
// jiuhua_fft_queue.sv : pending symbol queue with deadline check
// ============================================================================
module jiuhua_fft_queue #(
  parameter int WIDTH = 16,
  parameter int LIMIT = 2400
) (
  input  logic             clk,
  input  logic             scan_en,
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
  localparam int SLOTS = DEPTH + 1;

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [WIDTH-1:0] entry_data  [SLOTS];
  logic [11:0]      entry_stamp [SLOTS];
  logic [3:0]       head;
  logic [3:0]       tail;
  logic [3:0]       count;
  logic [3:0]       late_count;
  logic [11:0]      now;
  logic             accept;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    next_slot = (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  assign not_empty = count != 4'd0;
  assign head_data = entry_data[head];
  assign accept    = push && (count != 4'(DEPTH) || pop);
  assign dropped   = push && !accept;

  // The ring has one slot more than the queue holds, so the slot at the
  // tail is always free and takes every push, also one that is dropped.
  // This keeps the pop decision out of the entry gate enables.
  for (genvar k = 0; k < SLOTS; k++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;
    logic [11:0]      stamp;

    clock_gate u_cg_entry (
      .clk     (clk),
      .enable  (push && tail == 4'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data  <= push_data;
      stamp <= now;
    end

    assign entry_data[k]  = data;
    assign entry_stamp[k] = stamp;
  end

  // ==========================================================================
  // Deadline
  // ==========================================================================
  // Deadlines expire in order of arrival, so the late entries are always the
  // oldest ones. Only the first entry not yet known to be late is checked.
  logic [4:0]  check_sum;
  logic [3:0]  check_index;
  logic [11:0] check_age;
  logic        expired;
  logic        late_gone;
  logic        late_added;

  assign check_sum   = 5'(head) + 5'(late_count);
  assign check_index = (check_sum >= 5'(SLOTS)) ? 4'(check_sum - 5'(SLOTS)) : 4'(check_sum);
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
        tail <= next_slot(tail);
      end
      if (pop) begin
        head <= next_slot(head);
      end
      count      <= count + 4'(accept) - 4'(pop);
      late_count <= late_count + 4'(late_added) - 4'(late_gone);
    end
  end

endmodule
