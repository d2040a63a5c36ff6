// ============================================================================
// scan_flush_tb.sv : shift a pseudo-random flush through every chain
// ============================================================================
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS     = 17;
  localparam int  CLK_CHAINS = 16;
  localparam real PERIOD     = 40.0;
  localparam int  MAX_BITS   = 4096;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  logic        smp_valid = 1'b0;
  logic [2:0]  smp_chan = '0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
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

  // pclk runs a quarter period behind clk to keep the two domains apart
  initial forever #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Chain table and patterns
  // ==========================================================================
  logic [31:0] chain_table [2 * CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  int          pattern_bits;
  int          cycles;
  logic        pattern [CHAINS][MAX_BITS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  logic        first_seen [CHAINS];

  // PRBS31 from a different state on each chain, so a swap between chains shows
  function automatic void make_pattern(int chain);
    logic [30:0] state;
    state = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0137_5D1B);
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      pattern[chain][bit_index] = state[30];
      state = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Cycle k is sampled at the falling edge after the kth rising edge, so a
  // chain of L flops returns bit j of its pattern in cycle L + j. The netlist
  // runs without delays, so the simulator must let every flop sample before
  // any flop's output moves, however deep its clock buffers are. Otherwise a
  // flop on a deeper leaf takes its neighbour's new bit and the chain looks
  // one flop short. Shift hold timing is left to the shift mode's STA.
  task automatic shift_domain(int first, int last);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (first == CLK_CHAINS) @(negedge pclk);
      else @(negedge clk);
      for (int chain = first; chain <= last; chain++) begin
        int index;
        logic expected;
        logic seen;
        index = cycle - length[chain];
        if (index >= 0 && index < pattern_bits) begin
          seen = scan_out[chain];
          expected = pattern[chain][index] ^ inverted[chain];
          checked[chain]++;
          if (seen !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              first_seen[chain] = seen;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
    end
  endtask

  initial begin
    string chains_file;
    int    longest;
    int    failed;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan_flush_tb: no +chains=FILE");
    end
    $readmemh(chains_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_table[2 * chain];
      inverted[chain] = chain_table[2 * chain + 1][0];
      if (length[chain] > longest) longest = length[chain];
    end

    // The flush is longer than the longest chain, so every flop holds
    // pattern bits before the first bit leaves.
    pattern_bits = longest + 64;
    cycles = longest + pattern_bits;
    if (pattern_bits > MAX_BITS) begin
      $fatal(1, "scan_flush_tb: chain of %0d flops beyond the pattern store", longest);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      scan_in[chain] = pattern[chain][0];
      checked[chain] = 0;
      errors[chain] = 0;
    end

    fork
      shift_domain(0, CLK_CHAINS - 1);
      shift_domain(CLK_CHAINS, CHAINS - 1);
    join

    // Results
    failed = 0;
    $display("chain  clock  length  bits checked  errors  first error");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("%5d  %s   %6d  %12d  %6d  -", chain, chain < CLK_CHAINS ? "clk " : "pclk",
                 length[chain], checked[chain], errors[chain]);
      end else begin
        $display("%5d  %s   %6d  %12d  %6d  cycle %0d, bit %0d, scan_out %b", chain,
                 chain < CLK_CHAINS ? "clk " : "pclk", length[chain], checked[chain], errors[chain],
                 first_error[chain], first_error[chain] - length[chain], first_seen[chain]);
      end
      if (errors[chain] != 0 || checked[chain] != pattern_bits) failed++;
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d bits each, %0d shift cycles at %0.0f ns",
               CHAINS, pattern_bits, cycles, PERIOD);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
