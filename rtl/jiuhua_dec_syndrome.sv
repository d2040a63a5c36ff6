// ============================================================================
// jiuhua_dec_syndrome.sv : final syndrome by one parity rotator
// ============================================================================
module jiuhua_dec_syndrome (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       in_valid,
  input  logic [8:0] in_hard,
  input  logic [1:0] in_third,
  input  logic [4:0] in_shift,
  input  logic       in_layer_last,
  input  logic       in_final,
  output logic       done,
  output logic       nonzero
);

  logic [17:0] gathered;
  logic [26:0] column_bits;
  logic [26:0] rotated;
  logic [26:0] parity;
  logic [26:0] parity_next;

  assign column_bits = {in_hard, gathered};
  assign parity_next = parity ^ rotated;

  jiuhua_dec_rotator #(.WIDTH(1)) u_rotator (
    .data_in  (column_bits),
    .amount   (in_shift),
    .data_out (rotated)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered <= '0;
      parity   <= '0;
      nonzero  <= 1'b0;
      done     <= 1'b0;
    end else if (clear) begin
      parity  <= '0;
      nonzero <= 1'b0;
      done    <= 1'b0;
    end else if (in_valid) begin
      case (in_third)
        2'd0:    gathered[8:0]  <= in_hard;
        2'd1:    gathered[17:9] <= in_hard;
        default: begin
          if (in_layer_last) begin
            parity  <= '0;
            nonzero <= nonzero | (|parity_next);
          end else begin
            parity <= parity_next;
          end
          done <= in_final;
        end
      endcase
    end
  end

endmodule
