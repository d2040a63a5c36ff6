// ============================================================================
// jiuhua_dec_cnu.sv : 27 offset min-sum check-node units
// ============================================================================
module jiuhua_dec_cnu (
  input  logic          clk,
  input  logic          scan_en,

  // check-row order input, one Q value per present row
  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [3:0]    in_position,
  input  logic [27*9-1:0] in_rows,

  // layer result
  output logic          layer_ok,
  input  logic [3:0]    select_position,
  input  logic [1:0]    select_offset,
  output logic [27*6-1:0] select_rows
);

  localparam logic [5:0] MAGNITUDE_INIT = 6'd63;
  localparam logic [4:0] MESSAGE_MAX    = 5'd16;

  logic [26:0] parity_next;

  // Bank clocks, running minimum per valid word and output set per layer
  logic minimum_clock;
  logic message_clock;
  logic message_enable;

  assign message_enable = in_valid && in_last;

  clock_gate u_cg_minimum (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (minimum_clock)
  );

  clock_gate u_cg_message (
    .clk     (clk),
    .enable  (message_enable),
    .scan_en (scan_en),
    .gclk    (message_clock)
  );

  function automatic logic [4:0] offset_message(input logic [5:0] value, input logic [1:0] subtract);
    logic [5:0] reduced;
    reduced = (value > 6'(subtract)) ? value - 6'(subtract) : 6'd0;
    return (reduced > 6'(MESSAGE_MAX)) ? MESSAGE_MAX : reduced[4:0];
  endfunction

  for (genvar row = 0; row < 27; row++) begin : g_row

    logic [6:0] q;
    logic       hard;
    logic       present;
    logic [5:0] magnitude;

    assign q         = in_rows[row*9 +: 7];
    assign hard      = in_rows[row*9 + 7];
    assign present   = in_rows[row*9 + 8];
    assign magnitude = q[6] ? 6'(-q) : q[5:0];

    // Running minimum
    logic [5:0] min1;
    logic [5:0] min2;
    logic [3:0] index;
    logic       sign;
    logic       parity;

    logic [5:0] min1_base;
    logic [5:0] min2_base;
    logic [3:0] index_base;
    logic       sign_base;
    logic       parity_base;

    logic [5:0] min1_next;
    logic [5:0] min2_next;
    logic [3:0] index_next;
    logic       sign_next;

    assign min1_base   = in_first ? MAGNITUDE_INIT : min1;
    assign min2_base   = in_first ? MAGNITUDE_INIT : min2;
    assign index_base  = in_first ? 4'd0 : index;
    assign sign_base   = in_first ? 1'b0 : sign;
    assign parity_base = in_first ? 1'b0 : parity;

    always_comb begin
      min1_next  = min1_base;
      min2_next  = min2_base;
      index_next = index_base;
      if (present && magnitude < min1_base) begin
        min1_next  = magnitude;
        min2_next  = min1_base;
        index_next = in_position;
      end else if (present && magnitude < min2_base) begin
        min2_next = magnitude;
      end
    end

    assign sign_next        = sign_base ^ (present & q[6]);
    assign parity_next[row] = parity_base ^ (present & hard);

    always_ff @(posedge minimum_clock) begin
      min1   <= min1_next;
      min2   <= min2_next;
      index  <= index_next;
      sign   <= sign_next;
      parity <= parity_next[row];
    end

    // Output set
    logic [5:0] message1;
    logic [5:0] message2;
    logic [3:0] message_index;
    logic       message_sign;

    always_ff @(posedge message_clock) begin
      message1      <= min1_next;
      message2      <= min2_next;
      message_index <= index_next;
      message_sign  <= sign_next;
    end

    // Message of the edge at select_position, offset applied after the selection
    assign select_rows[row*6 +: 5] = offset_message((message_index == select_position) ? message2 : message1,
                                                    select_offset);
    assign select_rows[row*6 + 5]  = message_sign;

  end

  always_ff @(posedge message_clock) begin
    layer_ok <= ~|parity_next;
  end

endmodule
