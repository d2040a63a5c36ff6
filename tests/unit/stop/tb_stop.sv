// ============================================================================
// tb_stop.sv : datapath stops by CTRL.ENABLE at the top level
// ============================================================================
`timescale 1ns/1ps

module tb_stop;
  parameter int CHANNELS = 8;

  localparam realtime CLK_PERIOD  = 8.51ns;
  localparam realtime PCLK_PERIOD = 25ns;
  localparam int      SLOT        = 88;

  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_INT_STATUS   = 12'h014;
  localparam logic [11:0] ADDR_SMP_OVERFLOW = 12'h030;
  localparam logic [11:0] ADDR_FRAMES       = 12'h034;
  localparam logic [11:0] ADDR_CW_DROPPED   = 12'h040;
  localparam logic [11:0] ADDR_CH_CFG       = 12'h080;
  localparam logic [11:0] ADDR_CH_STATUS    = 12'h0C0;

  // ==========================================================================
  // Clocks, resets and the block
  // ==========================================================================
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  int unsigned seed = 1;
  string       vectors;
  string       test;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
  end

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(real'($urandom_range(0, 2500)) * 0.01ns + 1ps);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  logic        smp_valid = 1'b0;
  logic [2:0]  smp_chan = '0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  jiuhua_rx #(.CHANNELS(CHANNELS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .smp_valid     (smp_valid),
    .smp_chan      (smp_chan),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq)
  );

  // ==========================================================================
  // Cycle count and results
  // ==========================================================================
  longint cycle = 0;
  int     errors = 0;
  int     checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // APB transfers
  // ==========================================================================
  // Inputs are sampled at the falling edge of pclk, outputs change 1 ns after
  // the rising edge
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata);
    @(posedge pclk);
    #1;
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do @(negedge pclk); while (pready !== 1'b1);
    rdata = prdata;
    if (pslverr)
      check(1'b0, $sformatf("PSLVERR at 0x%03x", address));
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    apb(1'b0, address, '0, data);
  endtask

  // ==========================================================================
  // Samples
  // ==========================================================================
  logic [23:0] samples  [8 * 4096];
  logic [31:0] plan     [64];
  logic [31:0] expected [8 * 32];
  int          sent     [8];

  // Channels 0 to 7 in eight consecutive cycles from the next slot cycle
  longint slot_origin = 0;

  task automatic send_burst(input int index);
    while ((cycle - slot_origin) % SLOT != 0)
      @(posedge clk);
    for (int c = 0; c < 8; c++) begin
      #1;
      smp_valid = 1'b1;
      smp_chan = 3'(c);
      smp_i = samples[8 * index + c][11:0];
      smp_q = samples[8 * index + c][23:12];
      sent[c]++;
      @(posedge clk);
    end
    #1;
    smp_valid = 1'b0;
  endtask

  // Slots of the synchronizer, one per sample it takes in
  int popped = 0;

  always @(posedge dut.clk_sync)
    if (dut.u_sync.pop)
      popped++;

  // Cycles in which the unit clocks still run after CTRL.ENABLE was cleared
  int drain = 0;
  int drain_max = 0;

  always @(posedge clk) begin
    if (!dut.u_regs.ctrl_enable && dut.unit_clk_en) begin
      drain <= drain + 1;
    end else begin
      drain <= 0;
      if (drain > drain_max)
        drain_max <= drain;
    end
  end

  function automatic int taken_samples();
    int total = 0;
    for (int c = 0; c < CHANNELS; c++)
      total += sent[c];
    return total;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================
  logic [31:0] beats [8][$];
  int          packets [8];

  always @(posedge clk) begin
    if (m_axis_tvalid) begin
      beats[m_axis_tuser].push_back(m_axis_tdata);
      if (m_axis_tlast)
        packets[m_axis_tuser]++;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic start_block(input logic [31:0] ch_cfg);
    // Reset with a falling edge after the reset synchronizers have left
    // their initial state, as the flops behind stopped unit clocks need
    repeat (5) @(posedge pclk);
    presetn = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    for (int c = 0; c < 8; c++)
      write_reg(ADDR_CH_CFG + 12'(4 * c), ch_cfg);
    write_reg(ADDR_CTRL, 32'h183);
    @(posedge clk);
    slot_origin = cycle;
  endtask

  task automatic restart();
    write_reg(ADDR_CTRL, 32'h183);
    repeat (2) @(posedge clk);
  endtask

  // Noise only, every channel at 16-QAM. CTRL.ENABLE is cleared in the cycle
  // after a burst and set again 100 to 2,000 cycles later.
  task automatic overflow_test();
    logic [31:0] value;
    int          stops;
    int          index = 0;
    int          taken = 0;

    $readmemh({vectors, "/overflow/plan.hex"}, plan);
    stops = plan[0];
    $readmemh({vectors, "/overflow/samples.hex"}, samples);

    start_block(32'h15);
    for (int s = 0; s < stops; s++) begin
      for (int b = 0; b < plan[2 + s]; b++)
        send_burst(index++);
      write_reg(ADDR_CTRL, 32'h182);
      repeat (plan[2 + stops + s]) @(posedge clk);
      check(popped == taken_samples(), $sformatf("stop %0d: %0d samples taken, %0d processed",
                                                 s, taken_samples(), popped));
      restart();
    end
    for (int b = 0; b < plan[1]; b++)
      send_burst(index++);
    repeat (400) @(posedge clk);

    taken = taken_samples();
    check(drain_max <= 83, $sformatf("unit clocks ran %0d cycles after a stop", drain_max));
    read_reg(ADDR_SMP_OVERFLOW, value);
    check(value == 0, $sformatf("SMP_OVERFLOW reads %0d", value));
    read_reg(ADDR_INT_STATUS, value);
    check(value[4] == 1'b0, "INT_STATUS.SMP_OVERFLOW set");
    check(popped == taken, $sformatf("%0d samples sent to enabled channels, %0d processed",
                                     taken, popped));
    $display("FIGURE stops %0d, unit clocks ran at most %0d cycles after a stop", stops,
             drain_max);
  endtask

  // A 16-QAM frame on every channel, stopped in its WAIT state. EN is cleared
  // on every channel and set again with new settings on the even ones while
  // the datapath stands, then on the odd ones after the restart. Only the
  // fresh QPSK rate 3/4 frames may come out, each whole.
  task automatic pulse_test();
    logic [31:0] value;
    int          length;
    int          stop;
    int          beat_count;
    int          index = 0;

    $readmemh({vectors, "/pulse/plan.hex"}, plan);
    length = plan[0];
    stop = plan[1];
    beat_count = plan[3];
    $readmemh({vectors, "/pulse/samples.hex"}, samples);
    $readmemh({vectors, "/pulse/expected.hex"}, expected);

    start_block(32'h15);
    while (index < stop)
      send_burst(index++);
    write_reg(ADDR_CTRL, 32'h182);

    read_reg(ADDR_FRAMES, value);
    check(value == CHANNELS, $sformatf("%0d frames detected before the stop", value));
    for (int c = 0; c < 8; c++)
      write_reg(ADDR_CH_CFG + 12'(4 * c), 32'h14);
    for (int c = 0; c < 8; c += 2)
      write_reg(ADDR_CH_CFG + 12'(4 * c), 32'h1B);
    for (int c = 0; c < CHANNELS; c++) begin
      read_reg(ADDR_CH_STATUS + 12'(4 * c), value);
      check(value[3:0] == 4'd0, $sformatf("channel %0d status 0x%04x while held in reset", c,
                                          value));
    end
    repeat (plan[2]) @(posedge clk);

    restart();
    fork
      for (int c = 1; c < 8; c += 2)
        write_reg(ADDR_CH_CFG + 12'(4 * c), 32'h1B);
      while (index < length)
        send_burst(index++);
    join
    repeat (60000) @(posedge clk);

    for (int c = 0; c < CHANNELS; c++) begin
      check(packets[c] == 1, $sformatf("channel %0d delivered %0d packets", c, packets[c]));
      if (beats[c].size() != beat_count) begin
        check(1'b0, $sformatf("channel %0d delivered %0d beats, %0d expected", c,
                              beats[c].size(), beat_count));
      end else begin
        for (int b = 0; b < beat_count; b++)
          check(beats[c][b] == expected[beat_count * c + b],
                $sformatf("channel %0d beat %0d", c, b));
      end
      read_reg(ADDR_CW_DROPPED + 12'(4 * c), value);
      check(value == 0, $sformatf("channel %0d CW_DROPPED reads %0d", c, value));
    end
    read_reg(ADDR_SMP_OVERFLOW, value);
    check(value == 0, $sformatf("SMP_OVERFLOW reads %0d", value));
    read_reg(ADDR_FRAMES, value);
    check(value == 2 * CHANNELS, $sformatf("FRAMES reads %0d", value));
  endtask

  // A 16-QAM frame on every channel. Ten cycles after the synchronizer has
  // signaled the last channel's LTF window, EN of every channel is cleared
  // and set again by the next write, about 30 cycles later, with QPSK rate
  // 3/4 settings, all with the datapath running. The LTFs are then still on
  // their way to the deinterleaver. The first frames are cut without a
  // count, and only the fresh frames that follow come out, each whole.
  task automatic ghost_test();
    logic [31:0] value;
    int          length;
    int          beat_count;
    int          index = 0;
    int          gap_max = 0;
    longint      window_cycle [8];

    $readmemh({vectors, "/ghost/plan.hex"}, plan);
    length = plan[0];
    beat_count = plan[3];
    $readmemh({vectors, "/ghost/samples.hex"}, samples);
    $readmemh({vectors, "/ghost/expected.hex"}, expected);

    start_block(32'h15);
    fork
      while (index < length)
        send_burst(index++);
      begin
        for (int c = 0; c < CHANNELS; c++)
          window_cycle[c] = -1;
        do begin
          @(posedge clk);
          if (dut.sym_valid && dut.sym_kind == 1'b0)
            window_cycle[dut.sym_chan] = cycle;
        end while (window_cycle[CHANNELS - 1] < 0);
        repeat (10) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++) begin
          write_reg(ADDR_CH_CFG + 12'(4 * c), 32'h14);
          write_reg(ADDR_CH_CFG + 12'(4 * c), 32'h1B);
          gap_max = int'(cycle - window_cycle[c]) > gap_max ? int'(cycle - window_cycle[c])
                                                             : gap_max;
        end
        // Every toggle ended before its LTF could reach the deinterleaver
        check(gap_max < 448, $sformatf("EN set again %0d cycles after an LTF window", gap_max));
      end
    join
    repeat (60000) @(posedge clk);

    for (int c = 0; c < CHANNELS; c++) begin
      check(packets[c] == 1, $sformatf("channel %0d delivered %0d packets", c, packets[c]));
      if (beats[c].size() != beat_count) begin
        check(1'b0, $sformatf("channel %0d delivered %0d beats, %0d expected", c,
                              beats[c].size(), beat_count));
      end else begin
        for (int b = 0; b < beat_count; b++)
          check(beats[c][b] == expected[beat_count * c + b],
                $sformatf("channel %0d beat %0d", c, b));
      end
      read_reg(ADDR_CW_DROPPED + 12'(4 * c), value);
      check(value == 0, $sformatf("channel %0d CW_DROPPED reads %0d", c, value));
    end
    read_reg(ADDR_INT_STATUS, value);
    check(value[1] == 1'b0, "INT_STATUS.CW_DROP set");
    read_reg(ADDR_SMP_OVERFLOW, value);
    check(value == 0, $sformatf("SMP_OVERFLOW reads %0d", value));
    read_reg(ADDR_FRAMES, value);
    check(value == 2 * CHANNELS, $sformatf("FRAMES reads %0d", value));
    $display("FIGURE EN set again at most %0d cycles after an LTF window", gap_max);
  endtask

  initial begin
    if (test == "ghost")
      ghost_test();
    else if (test == "overflow")
      overflow_test();
    else if (test == "pulse")
      pulse_test();
    else
      check(1'b0, {"no test ", test});
    $display("%s %0d channels: %0d passed, %0d failed", test, CHANNELS, checks - errors, errors);
    $finish;
  end

endmodule
