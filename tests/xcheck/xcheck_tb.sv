// ============================================================================
// xcheck_tb.sv : control outputs known from reset on
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD  = 8.51;
  localparam real PCLK_PERIOD = 25.0;
  localparam real RESET_NS    = 100.0;
  localparam int  CLK_CYCLES  = 500;
  localparam int  PCLK_CYCLES = 170;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  logic        smp_valid = 1'b0;
  logic [2:0]  smp_chan = '0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire  [31:0] m_axis_tdata;
  wire  [2:0]  m_axis_tuser;
  wire         m_axis_tlast;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;

  jiuhua_rx dut (.*);

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // ==========================================================================
  // Output monitors
  // ==========================================================================
  typedef enum int {TVALID, TLAST, TUSER, PREADY, PSLVERR, IRQ, PRDATA, OUTPUTS} output_t;

  string names [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "pready", "pslverr", "irq",
                             "prdata"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic void record(output_t port, logic known, int cycle);
    samples[port]++;
    if (!known) begin
      if (unknown[port] == 0) first_unknown[port] = cycle;
      unknown[port]++;
    end
  endfunction

  // Both resets are asserted at time 0 and act at once, so sampling starts
  // a quarter period later, before the first rising edge, and then a quarter
  // period before every rising edge.
  logic clk_done = 1'b0;
  logic pclk_done = 1'b0;

  initial begin
    #(CLK_PERIOD / 4.0);
    for (int cycle = 0; cycle < CLK_CYCLES; cycle++) begin
      record(TVALID, !$isunknown(m_axis_tvalid), cycle);
      record(TLAST, !$isunknown(m_axis_tlast), cycle);
      record(TUSER, !$isunknown(m_axis_tuser), cycle);
      #(CLK_PERIOD);
    end
    clk_done = 1'b1;
  end

  initial begin
    #(PCLK_PERIOD / 4.0);
    for (int cycle = 0; cycle < PCLK_CYCLES; cycle++) begin
      record(PREADY, !$isunknown(pready), cycle);
      record(PSLVERR, !$isunknown(pslverr), cycle);
      record(IRQ, !$isunknown(irq), cycle);
      #(PCLK_PERIOD);
    end
    pclk_done = 1'b1;
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================
  // Inputs change at the falling edge of pclk and outputs are read a quarter
  // period later, clear of the rising edge.
  int read_errors = 0;

  task automatic apb_read(input logic [11:0] address, input string name, input logic [31:0] expected);
    int waits;
    logic [31:0] data;
    logic error;
    int cycle;

    @(negedge pclk);
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_PERIOD / 4.0);
      if (pready === 1'b1) break;
      waits++;
      if (waits > 20) break;
      @(negedge pclk);
    end
    data = prdata;
    error = pslverr;
    cycle = int'($realtime / PCLK_PERIOD);
    record(PRDATA, !$isunknown(data), cycle);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;

    if (waits > 20) begin
      $display("read  %s  0x%03h  no PREADY after %0d cycles", padded(name, 10), address, waits);
      read_errors++;
    end else if ($isunknown(data) || error !== 1'b0 || data !== expected) begin
      $display("read  %s  0x%03h  0x%08h  expected 0x%08h  pslverr %b", padded(name, 10), address, data,
               expected, error);
      read_errors++;
    end else begin
      $display("read  %s  0x%03h  0x%08h  pslverr %b  %0d wait cycles", padded(name, 10), address, data, error,
               waits);
    end
  endtask

  // ==========================================================================
  // Reset, reads, idle
  // ==========================================================================
  initial begin
    int failed;

    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;

    // The clk domain accepts transfers from the seventh pclk edge on
    repeat (20) @(posedge pclk);
    apb_read(12'h000, "ID", 32'h4A52_5801);
    apb_read(12'h004, "CTRL", 32'h0000_0182);
    apb_read(12'h010, "STATUS", 32'h0000_0000);
    apb_read(12'h014, "INT_STATUS", 32'h0000_0000);
    apb_read(12'h018, "INT_ENABLE", 32'h0000_0000);
    apb_read(12'h01C, "DEC_STATUS", 32'h0000_0000);
    apb_read(12'h080, "CH_CFG[0]", 32'h0000_0010);
    wait (clk_done && pclk_done);

    // Results
    failed = read_errors;
    $display("output         samples  unknown  first unknown cycle");
    for (int port = 0; port < OUTPUTS; port++) begin
      if (unknown[port] == 0) begin
        $display("%s  %7d  %7d  -", padded(names[port], 13), samples[port], unknown[port]);
      end else begin
        $display("%s  %7d  %7d  %0d", padded(names[port], 13), samples[port], unknown[port], first_unknown[port]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d clk and %0d pclk cycles from reset", CLK_CYCLES,
               PCLK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d outputs or reads failed", failed);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
