// ============================================================================
// tb_regs_b1.sv : register unit testbench of the B1 status bit
// ============================================================================
module tb_regs_b1;
  import jiuhua_pkg::*;

  localparam realtime CLK_PERIOD  = 8.51ns;
  localparam realtime PCLK_PERIOD = 25ns;

  localparam int W_CTRL       = 1;
  localparam int W_DEC_STATUS = 7;
  localparam int W_CW_DECODED = 9;
  localparam int W_CW_LIMIT   = 10;

  // CTRL at reset with ENABLE set, and with it cleared
  localparam logic [31:0] CTRL_ON  = 32'h0000_0183;
  localparam logic [31:0] CTRL_OFF = 32'h0000_0182;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic clk_rst_n;
  logic pclk_rst_n;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (pclk_rst_n)
  );

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic [11:0]                  paddr = '0;
  logic                         psel = 1'b0;
  logic                         penable = 1'b0;
  logic                         pwrite = 1'b0;
  logic [31:0]                  pwdata = '0;
  logic [31:0]                  prdata;
  logic                         pready;
  logic                         pslverr;
  logic                         irq;
  logic                         unit_clk_en;
  logic [7:0]                   cfg_ch_enable;
  logic [8*FRAME_CFG_WIDTH-1:0] cfg_ch_frame;
  logic [31:0]                  cfg_sync;
  logic [31:0]                  cfg_eq;
  logic [3:0]                   cfg_max_iter;
  logic [1:0]                   cfg_offset;
  logic                         cfg_early_stop;
  logic                         ev_cw_done;
  logic                         ev_cw_limit;
  logic                         ev_cw_fail;
  logic                         dec_cycles_clear;

  jiuhua_regs #(.CHANNELS(8)) dut (
    .smp_enable      (),
    .deint_ch_enable (),
    .sync_busy       (1'b0),
    .cut_pending     (8'd0),
    .ev_smp_overflow (1'b0),
    .ev_frame        (1'b0),
    .sync_status     ('0),
    .ev_fft_late     (1'b0),
    .ev_cw_drop      (1'b0),
    .ev_drop_chan    (3'd0),
    .cw_iters        (4'd8),
    .cw_chan         (3'd0),
    .dec_busy        (1'b0),
    .dec_cycles_max  (16'd0),
    .*
  );

  // ==========================================================================
  // Decoder status outputs
  // ==========================================================================
  // Flops on the decoder's gated clock, as in jiuhua_dec: ev_cw_done pulses
  // for one cycle and the limit and fail flags hold until the next codeword.
  logic dec_clk;
  logic finish = 1'b0;
  logic finish_limit = 1'b0;
  logic finish_fail = 1'b0;
  int   dec_edges = 0;

  clock_gate u_cg_dec (.clk(clk), .enable(unit_clk_en), .scan_en(1'b0), .gclk(dec_clk));

  always @(posedge dec_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ev_cw_done  <= 1'b0;
      ev_cw_limit <= 1'b0;
      ev_cw_fail  <= 1'b0;
    end else begin
      ev_cw_done <= finish;
      if (finish) begin
        ev_cw_limit <= finish_limit;
        ev_cw_fail  <= finish_fail;
      end
    end
  end

  always @(posedge dec_clk) begin
    dec_edges++;
  end

  // Edges at which a clear of DEC_STATUS and a codeword's end meet
  int met = 0;

  always @(posedge clk) begin
    if (dut.dec_status_clear && ev_cw_done) begin
      met++;
    end
  end

  // ==========================================================================
  // Checking
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ns: %s", $realtime / 1ns, what);
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb(input bit write, input int word, input logic [31:0] data, output logic [31:0] rdata);
    int cycles = 0;
    @(posedge pclk);
    #1ns;
    psel   = 1'b1;
    pwrite = write;
    paddr  = 12'(word * 4);
    pwdata = data;
    @(posedge pclk);
    #1ns;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (!pready && cycles < 40);
    check(pready && !pslverr, $sformatf("transfer to word %0d completed without error", word));
    rdata = prdata;
    #1ns;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_word(input int word, input logic [31:0] data);
    logic [31:0] ignored;
    apb(1'b1, word, data, ignored);
  endtask

  task automatic expect_status(input logic [1:0] expected, input string what);
    logic [31:0] data;
    apb(1'b0, W_DEC_STATUS, '0, data);
    check(data[1:0] === expected, $sformatf("%s: DEC_STATUS bits 1:0 read %b, expected %b", what, data[1:0], expected));
  endtask

  task automatic expect_word(input int word, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb(1'b0, word, '0, data);
    check(data === expected, $sformatf("%s: word %0d read %h, expected %h", what, word, data, expected));
  endtask

  // One codeword's end, given while the decoder clock runs
  task automatic codeword(input bit limit, input bit fail);
    @(posedge clk);
    #1ns;
    finish       = 1'b1;
    finish_limit = limit;
    finish_fail  = fail;
    @(posedge clk);
    #1ns;
    finish = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int edges_before;

    #(10 * PCLK_PERIOD);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (12) @(posedge pclk);

    expect_status(2'b00, "after reset");
    write_word(W_CTRL, CTRL_ON);

    // Only a codeword at the limit with a nonzero syndrome sets the bit
    codeword(1'b0, 1'b0);
    expect_status(2'b00, "good codeword");
    codeword(1'b1, 1'b0);
    expect_status(2'b10, "codeword at the limit with a zero syndrome");
    codeword(1'b1, 1'b1);
    expect_status(2'b11, "failed codeword");

    // Sticky through later good codewords and writes of 0
    codeword(1'b0, 1'b0);
    expect_status(2'b11, "good codeword after a failed one");
    write_word(W_DEC_STATUS, 32'hFFFF_FFFC);
    expect_status(2'b11, "write of 0 to bits 1:0");
    write_word(W_DEC_STATUS, 32'h0000_0002);
    expect_status(2'b01, "LIMIT_SEEN cleared alone");

    // Cleared while the decoder idles with its clock stopped (R8)
    write_word(W_CTRL, CTRL_OFF);
    repeat (3) @(posedge clk);
    edges_before = dec_edges;
    write_word(W_DEC_STATUS, 32'h0000_0001);
    expect_status(2'b00, "clear with CTRL.ENABLE at 0");
    check(dec_edges == edges_before && !unit_clk_en, "decoder clock stopped during the clear");

    // Set again by the next failing codeword
    write_word(W_CTRL, CTRL_ON);
    codeword(1'b1, 1'b1);
    expect_status(2'b11, "failed codeword after the clear");

    // A codeword that fails in the cycle of the clear leaves the bit set.
    // The access edge follows a falling edge at which dut.access is high, and
    // the decoder flop then pulses ev_cw_done with dec_status_clear.
    met = 0;
    fork
      write_word(W_DEC_STATUS, 32'h0000_0003);
      begin
        do begin
          @(negedge clk);
        end while (!dut.access);
        finish       = 1'b1;
        finish_limit = 1'b1;
        finish_fail  = 1'b1;
        @(posedge clk);
        #1ns;
        finish = 1'b0;
      end
    join
    check(met == 1, $sformatf("clear and codeword end met at %0d edges, expected 1", met));
    expect_status(2'b11, "clear in the cycle of a failed codeword");

    // A clear in the cycle of a good codeword still clears
    met = 0;
    fork
      write_word(W_DEC_STATUS, 32'h0000_0001);
      begin
        do begin
          @(negedge clk);
        end while (!dut.access);
        finish       = 1'b1;
        finish_limit = 1'b0;
        finish_fail  = 1'b0;
        @(posedge clk);
        #1ns;
        finish = 1'b0;
      end
    join
    check(met == 1, $sformatf("clear and good codeword met at %0d edges, expected 1", met));
    expect_status(2'b10, "clear in the cycle of a good codeword");

    // Failed codewords in consecutive decoder cycles run CW_DECODED and
    // CW_LIMIT to 65,535 and past it, and the bit stays set
    write_word(W_CW_DECODED, 0);
    write_word(W_CW_LIMIT, 0);
    @(posedge clk);
    #1ns;
    finish       = 1'b1;
    finish_limit = 1'b1;
    finish_fail  = 1'b1;
    repeat (65534) @(posedge clk);
    #1ns;
    finish = 1'b0;
    repeat (3) @(posedge clk);
    expect_word(W_CW_DECODED, 32'd65534, "CW_DECODED one below saturation");
    expect_word(W_CW_LIMIT, 32'd65534, "CW_LIMIT one below saturation");
    @(posedge clk);
    #1ns;
    finish = 1'b1;
    repeat (20) @(posedge clk);
    #1ns;
    finish = 1'b0;
    repeat (3) @(posedge clk);
    expect_word(W_CW_DECODED, 32'd65535, "CW_DECODED holds at saturation");
    expect_word(W_CW_LIMIT, 32'd65535, "CW_LIMIT holds at saturation");
    expect_status(2'b11, "failed codewords up to saturation");
    write_word(W_CW_LIMIT, 32'hFFFF_FFFF);
    expect_word(W_CW_LIMIT, 32'd0, "CW_LIMIT cleared at saturation");
    expect_word(W_CW_DECODED, 32'd65535, "CW_DECODED kept by the clear of CW_LIMIT");
    expect_status(2'b11, "clear of CW_LIMIT");
    write_word(W_CW_DECODED, 32'd0);
    expect_word(W_CW_DECODED, 32'd0, "CW_DECODED cleared at saturation");

    // The clk reset clears the bit
    codeword(1'b1, 1'b1);
    expect_status(2'b11, "failed codeword before rst_n");
    rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;
    repeat (12) @(posedge pclk);
    expect_status(2'b00, "after rst_n");

    $display("regs_b1: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "B1 register testbench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "B1 register testbench timed out");
  end

endmodule
