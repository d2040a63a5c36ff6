// ============================================================================
// jiuhua_regs_apb.sv : APB3 front end in the pclk domain
// ============================================================================
module jiuhua_regs_apb (
  input  logic        pclk,
  input  logic        pclk_rst_n,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        request,
  output logic [9:0]  cap_addr,
  output logic        cap_write,
  output logic [31:0] cap_wdata,
  input  logic        ack,
  input  logic        core_ready,
  input  logic [31:0] read_data,
  input  logic        read_error,
  input  logic        irq_pending
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic ack_seen;
  logic core_ready_seen;

  // The acknowledge resets to 1, so that after presetn no transfer is taken
  // before the true acknowledge has been sampled.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_ready (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_irq (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (irq_pending),
    .q     (irq)
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  logic take;
  logic start;
  logic reject;
  logic finish;
  logic abandon;
  logic complete;

  assign take     = ~request & ~pready & psel & ~ack_seen;
  assign start    = take & core_ready_seen;
  assign reject   = take & ~core_ready_seen;
  assign finish   = request & ack_seen;
  assign abandon  = request & ~ack_seen & ~core_ready_seen;
  assign complete = reject | finish | abandon;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      request <= start | (request & ~finish & ~abandon);
      pready  <= complete;
      pslverr <= reject | abandon | (finish & read_error);
    end
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      prdata <= '0;
    end else if (complete) begin
      prdata <= finish ? read_data : '0;
    end
  end

  // ==========================================================================
  // Captured transfer
  // ==========================================================================
  // No reset here: presetn during an access must not change what the clk
  // domain samples. The flops load only once the handshake is idle.
  always_ff @(posedge pclk) begin
    if (start) begin
      cap_addr  <= paddr[11:2];
      cap_write <= pwrite;
      cap_wdata <= pwdata;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge pclk) begin
    if (pclk_rst_n) begin
      assert (!pready || (psel && penable));
    end
  end

endmodule
