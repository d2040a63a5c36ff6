// ============================================================================
// jiuhua_out_buffer.sv : two-entry AXI4-Stream output buffer
// ============================================================================
module jiuhua_out_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        offer,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic [2:0]  push_user,
  input  logic        push_last,
  output logic        full,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast
);

  logic        spare_valid;
  logic [31:0] spare_data;
  logic [2:0]  spare_user;
  logic        spare_last;
  logic        load_output;

  // m_axis_tready reaches only the output register's load enable and the two
  // valid flags, because the MAC drives it from combinational logic.
  assign load_output = ~m_axis_tvalid | m_axis_tready;
  assign full        = spare_valid;

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tuser  <= '0;
      m_axis_tlast  <= 1'b0;
    end else if (load_output) begin
      m_axis_tvalid <= spare_valid | push;
      m_axis_tdata  <= spare_valid ? spare_data : push_data;
      m_axis_tuser  <= spare_valid ? spare_user : push_user;
      m_axis_tlast  <= spare_valid ? spare_last : push_last;
    end
  end

  // ==========================================================================
  // Spare register
  // ==========================================================================
  // Loaded in every cycle in which it is free and a push may come, so that
  // push only steers the two valid flags. offer covers every push.
  logic spare_clock;

  clock_gate u_cg_spare (
    .clk     (clk),
    .enable  (offer & ~spare_valid),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  always_ff @(posedge spare_clock or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= '0;
      spare_user <= '0;
      spare_last <= 1'b0;
    end else begin
      spare_data <= push_data;
      spare_user <= push_user;
      spare_last <= push_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= m_axis_tvalid & ~m_axis_tready & (spare_valid | push);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !spare_valid);
      assert (!push || offer);
    end
  end

endmodule
