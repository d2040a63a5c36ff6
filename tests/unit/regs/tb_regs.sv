// ============================================================================
// tb_regs.sv : unit testbench of the register unit
// ============================================================================
module tb_regs;
  import jiuhua_pkg::*;

  parameter int CHANNELS = 8;

  localparam realtime CLK_PERIOD   = 8.51ns;
  localparam realtime PCLK_PERIOD  = 25ns;
  localparam realtime RESET_LENGTH = 100ns;

  // Transfer lengths in pclk cycles, setup cycle to PREADY cycle
  localparam int SINGLE_MIN    = 5;
  localparam int SINGLE_MAX    = 7;
  localparam int FOLLOW_MAX    = 10;
  localparam int AFTER_PRESETN = 12;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic clk_rst_n;
  logic pclk_rst_n;

  int unsigned seed = 1;
  realtime pclk_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pclk_phase = real'($urandom_range(0, 2500)) * 0.01ns;
  end

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(pclk_phase + 1ps);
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
  logic                         smp_enable;
  logic [7:0]                   cfg_ch_enable;
  logic [7:0]                   deint_ch_enable;
  logic [8*FRAME_CFG_WIDTH-1:0] cfg_ch_frame;
  logic [31:0]                  cfg_sync;
  logic [31:0]                  cfg_eq;
  logic [3:0]                   cfg_max_iter;
  logic [1:0]                   cfg_offset;
  logic                         cfg_early_stop;
  logic                         sync_busy = 1'b0;
  logic [7:0]                   cut_pending = '0;
  logic                         ev_smp_overflow = 1'b0;
  logic                         ev_frame = 1'b0;
  logic [8*16-1:0]              sync_status = '0;
  logic                         ev_fft_late = 1'b0;
  logic                         ev_cw_drop = 1'b0;
  logic [2:0]                   ev_drop_chan = '0;
  logic                         ev_cw_done = 1'b0;
  logic                         ev_cw_limit = 1'b0;
  logic                         ev_cw_fail = 1'b0;
  logic [3:0]                   cw_iters = '0;
  logic [2:0]                   cw_chan = '0;
  logic                         dec_busy = 1'b0;
  logic [15:0]                  dec_cycles_max = '0;
  logic                         dec_cycles_clear;

  // A datapath unit on its gated clock. Its event flop fires in every cycle
  // of that clock while fire is set, and holds while the clock is stopped.
  logic gated_clk;
  logic fire = 1'b0;
  logic gated_event;
  int   fired = 0;

  clock_gate u_cg_unit (.clk(clk), .enable(unit_clk_en), .scan_en(1'b0), .gclk(gated_clk));

  always @(posedge gated_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      gated_event <= 1'b0;
    end else begin
      gated_event <= fire;
      if (fire) begin
        fired++;
      end
    end
  end

  jiuhua_regs #(.CHANNELS(CHANNELS)) dut (
    .ev_smp_overflow (ev_smp_overflow | gated_event),
    .ev_frame        (ev_frame | gated_event),
    .ev_fft_late     (ev_fft_late | gated_event),
    .ev_cw_drop      (ev_cw_drop | gated_event),
    .ev_cw_done      (ev_cw_done | gated_event),
    .*
  );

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
  // Register map
  // ==========================================================================
  localparam int W_ID         = 0;
  localparam int W_CTRL       = 1;
  localparam int W_SYNC_CFG   = 2;
  localparam int W_EQ_CFG     = 3;
  localparam int W_STATUS     = 4;
  localparam int W_INT_STATUS = 5;
  localparam int W_INT_ENABLE = 6;
  localparam int W_DEC_STATUS = 7;
  localparam int W_DEC_CYCLES = 8;
  localparam int W_CW_DECODED = 9;
  localparam int W_CW_LIMIT   = 10;
  localparam int W_FFT_LATE   = 11;
  localparam int W_SMP_OVERFL = 12;
  localparam int W_FRAMES     = 13;
  localparam int W_CW_DROPPED = 16;
  localparam int W_CH_CFG     = 32;
  localparam int W_CH_STATUS  = 48;

  function automatic bit is_mapped(int word);
    return word <= W_FRAMES || (word >= W_CW_DROPPED && word < W_CW_DROPPED + 8)
        || (word >= W_CH_CFG && word < W_CH_CFG + 8) || (word >= W_CH_STATUS && word < W_CH_STATUS + 8);
  endfunction

  // Writable bits of the read-write registers, zero for any other word
  function automatic logic [31:0] rw_mask(int word);
    case (word)
      W_CTRL:       return 32'h0000_03F3;
      W_SYNC_CFG:   return 32'h1FFF_FFFF;
      W_EQ_CFG:     return 32'h001F_FFFF;
      W_INT_ENABLE: return 32'h0000_003F;
      default:      return (word >= W_CH_CFG && word < W_CH_CFG + CHANNELS) ? 32'h0000_0FFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int word);
    case (word)
      W_ID:       return 32'h4A52_5801;
      W_CTRL:     return 32'h0000_0182;
      W_SYNC_CFG: return SYNC_CFG_RESET & 32'h1FFF_FFFF;
      W_EQ_CFG:   return EQ_CFG_RESET & 32'h001F_FFFF;
      default:    return (word >= W_CH_CFG && word < W_CH_CFG + CHANNELS) ? 32'h0000_0010 : 32'h0;
    endcase
  endfunction

  int rw_words[$];
  logic [31:0] shadow [64];

  initial begin
    rw_words = '{W_CTRL, W_SYNC_CFG, W_EQ_CFG, W_INT_ENABLE};
    for (int chan = 0; chan < CHANNELS; chan++) begin
      rw_words.push_back(W_CH_CFG + chan);
    end
  end

  function automatic void shadow_reset();
    for (int word = 0; word < 64; word++) begin
      shadow[word] = reset_value(word);
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  bit abort_on_presetn = 1'b0;
  event setup_started;

  // Drives one transfer from the next pclk edge, or at once when not aligned.
  // Inputs change 1 ns after an edge and PREADY is sampled at the edge.
  task automatic apb(input bit write, input int word, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error, output int cycles, output bit aborted,
                     input bit aligned = 1'b1);
    aborted = 1'b0;
    error   = 1'b0;
    rdata   = '0;

    if (aligned) begin
      @(posedge pclk);
      #1ns;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = 12'(word * 4);
    pwdata  = data;
    cycles  = 1;
    -> setup_started;

    @(posedge pclk);
    forever begin
      if (abort_on_presetn && !presetn) begin
        aborted = 1'b1;
        break;
      end
      #1ns;
      penable = 1'b1;
      cycles++;
      @(posedge pclk);
      if (abort_on_presetn && !presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      if (cycles > 40) begin
        check(1'b0, $sformatf("transfer to word %0d never completed", word));
        break;
      end
    end

    #1ns;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_word(input int word, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    int cycles;
    bit aborted;
    apb(1'b1, word, data, ignored, error, cycles, aborted);
  endtask

  task automatic read_word(input int word, output logic [31:0] data, output bit error);
    int cycles;
    bit aborted;
    apb(1'b0, word, '0, data, error, cycles, aborted);
  endtask

  task automatic write_ok(input int word, input logic [31:0] data);
    bit error;
    write_word(word, data, error);
    check(!error, $sformatf("write to word %0d completed with PSLVERR", word));
    shadow[word] = (shadow[word] & ~rw_mask(word)) | (data & rw_mask(word));
  endtask

  task automatic expect_read(input int word, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    read_word(word, data, error);
    check(!error && data === expected,
          $sformatf("%s: word %0d read %h err %0d, expected %h", what, word, data, error, expected));
  endtask

  task automatic expect_all_rw(input string what);
    foreach (rw_words[index]) begin
      expect_read(rw_words[index], shadow[rw_words[index]], what);
    end
  endtask

  task automatic idle_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Waits until the clk domain is ready and the bridge idle
  task automatic settle();
    idle_pclk(10);
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================
  task automatic pulse(input int which, input int chan);
    @(posedge clk);
    #1ns;
    case (which)
      0: begin
        ev_cw_done  = 1'b1;
        ev_cw_limit = 1'b0;
        ev_cw_fail  = 1'b0;
      end
      1: begin
        ev_cw_drop   = 1'b1;
        ev_drop_chan = 3'(chan);
      end
      2: ev_fft_late = 1'b1;
      3: ev_smp_overflow = 1'b1;
      4: ev_frame = 1'b1;
      default: ;
    endcase
    @(posedge clk);
    #1ns;
    ev_cw_done      = 1'b0;
    ev_cw_drop      = 1'b0;
    ev_fft_late     = 1'b0;
    ev_smp_overflow = 1'b0;
    ev_frame        = 1'b0;
  endtask

  // A decoded codeword with its held status fields
  task automatic codeword_done(input int iters, input int chan, input bit limit, input bit fail);
    @(posedge clk);
    #1ns;
    ev_cw_done  = 1'b1;
    cw_iters    = 4'(iters);
    cw_chan     = 3'(chan);
    ev_cw_limit = limit;
    ev_cw_fail  = fail;
    @(posedge clk);
    #1ns;
    ev_cw_done = 1'b0;
  endtask

  // Waits for the edge at which the clk side runs an access
  task automatic wait_access();
    do begin
      @(posedge clk);
    end while (!dut.access);
  endtask

  // ==========================================================================
  // Tests: map, reset values, access types
  // ==========================================================================
  task automatic test_reset_values();
    logic [31:0] data;
    bit error;

    for (int word = 0; word < 1024; word++) begin
      if (word >= 64 && word % 61 != 0) begin
        continue;
      end
      read_word(word, data, error);
      if (is_mapped(word)) begin
        check(!error && data === reset_value(word),
              $sformatf("reset value of word %0d: %h err %0d", word, data, error));
      end else begin
        check(error && data === '0, $sformatf("unmapped word %0d: %h err %0d", word, data, error));
      end
    end
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    bit error;
    int read_only [4];

    // Read-write registers and their outputs
    repeat (4) begin
      foreach (rw_words[index]) begin
        write_ok(rw_words[index], $urandom());
      end
      expect_all_rw("read back");
      check(unit_clk_en == shadow[W_CTRL][0], "unit_clk_en");
      check(cfg_early_stop == shadow[W_CTRL][1], "cfg_early_stop");
      check(cfg_offset == shadow[W_CTRL][9:8], "cfg_offset");
      check(cfg_sync == shadow[W_SYNC_CFG], "cfg_sync");
      check(cfg_eq == shadow[W_EQ_CFG], "cfg_eq");
      // An EN cleared and set again while the unit clock stands stays low
      // towards the units (test_enable_hold)
      check(smp_enable == shadow[W_CTRL][0], "smp_enable");
      for (int chan = 0; chan < 8; chan++) begin
        if (shadow[W_CTRL][0]) begin
          check(cfg_ch_enable[chan] == shadow[W_CH_CFG + chan][0], $sformatf("cfg_ch_enable[%0d]", chan));
        end else begin
          check(!cfg_ch_enable[chan] || shadow[W_CH_CFG + chan][0], $sformatf("cfg_ch_enable[%0d]", chan));
        end
        check(deint_ch_enable[chan] == cfg_ch_enable[chan], $sformatf("deint_ch_enable[%0d]", chan));
        check(cfg_ch_frame[11*chan +: 11] == shadow[W_CH_CFG + chan][11:1], $sformatf("cfg_ch_frame[%0d]", chan));
      end
    end

    // Iteration limit: 0 and values above 8 mean 8
    for (int limit = 0; limit < 16; limit++) begin
      write_ok(W_CTRL, 32'h0000_0002 | (limit << 4));
      check(cfg_max_iter == ((limit == 0 || limit > 8) ? 4'd8 : 4'(limit)),
            $sformatf("cfg_max_iter for MAX_ITER %0d is %0d", limit, cfg_max_iter));
      expect_read(W_CTRL, shadow[W_CTRL], "CTRL keeps MAX_ITER as written");
    end

    // Read-only registers ignore writes without error
    sync_status = {$urandom(), $urandom(), $urandom(), $urandom()};
    dec_busy = 1'b1;
    read_only = '{W_ID, W_STATUS, W_CH_STATUS, W_CH_STATUS + 5};
    foreach (read_only[index]) begin
      write_word(read_only[index], 32'hFFFF_FFFF, error);
      check(!error, "write to a read-only register completed without error");
    end
    expect_read(W_ID, 32'h4A52_5801, "ID after write");
    expect_read(W_STATUS, 32'h1, "STATUS.DEC_BUSY");
    dec_busy = 1'b0;
    expect_read(W_STATUS, 32'h0, "STATUS.DEC_BUSY clear");
    for (int chan = 0; chan < 8; chan++) begin
      value = chan < CHANNELS ? {16'd0, sync_status[16*chan +: 16]} : 32'd0;
      if (!cfg_ch_enable[chan]) begin
        value[3:0] = 4'd0;
      end
      expect_read(W_CH_STATUS + chan, value, "CH_STATUS");
    end

    // Unmapped writes have no effect
    for (int word = 14; word < 64; word++) begin
      if (!is_mapped(word)) begin
        write_word(word, 32'hFFFF_FFFF, error);
        check(error, $sformatf("unmapped write to word %0d without PSLVERR", word));
      end
    end
    expect_all_rw("after unmapped writes");
  endtask

  // ==========================================================================
  // Tests: counters, status, interrupt
  // ==========================================================================
  task automatic test_counters();
    int expected [5];
    int dropped [8];
    int words [5];
    logic [31:0] data;
    bit error;

    words = '{W_CW_DECODED, W_CW_DROPPED, W_FFT_LATE, W_SMP_OVERFL, W_FRAMES};

    // Events count only while the unit clocks run
    write_ok(W_CTRL, 32'h0000_0183);

    for (int index = 0; index < 5; index++) begin
      expected[index] = 0;
    end
    for (int chan = 0; chan < 8; chan++) begin
      dropped[chan] = 0;
    end

    repeat (300) begin
      int which;
      int chan;
      which = $urandom_range(0, 4);
      chan  = $urandom_range(0, 7);
      pulse(which, chan);
      expected[which]++;
      if (which == 1 && chan < CHANNELS) begin
        dropped[chan]++;
      end
    end

    expect_read(W_CW_DECODED, expected[0], "CW_DECODED");
    expect_read(W_FFT_LATE, expected[2], "FFT_LATE");
    expect_read(W_SMP_OVERFL, expected[3], "SMP_OVERFLOW");
    expect_read(W_FRAMES, expected[4], "FRAMES");
    for (int chan = 0; chan < 8; chan++) begin
      expect_read(W_CW_DROPPED + chan, dropped[chan], "CW_DROPPED");
    end

    // Any write clears
    foreach (words[index]) begin
      write_ok(words[index], $urandom());
      expect_read(words[index], 0, "counter after clear");
    end
    for (int chan = 0; chan < 8; chan++) begin
      write_ok(W_CW_DROPPED + chan, 0);
      expect_read(W_CW_DROPPED + chan, 0, "CW_DROPPED after clear");
    end
  endtask

  // ==========================================================================
  // Tests: clearing writes against events, saturation
  // ==========================================================================
  // Event kinds: 0 CW_DECODED, 1 CW_LIMIT, 2 FFT_LATE, 3 SMP_OVERFLOW,
  // 4 FRAMES, 5 CW_DROPPED[chan]. Kinds 0 and 1 are codewords below and at
  // the limit, so both count in CW_DECODED. The limit flag is set with each
  // codeword and then held, as the decoder holds it.
  localparam int KINDS = 6;
  localparam int COUNTER_WORD [KINDS] = '{W_CW_DECODED, W_CW_LIMIT, W_FFT_LATE, W_SMP_OVERFL,
                                          W_FRAMES, W_CW_DROPPED};
  localparam int STATUS_BIT [KINDS] = '{0, 2, 3, 4, 5, 1};
  localparam int SATURATED = 65535;

  task automatic set_event(input int kind, input int chan, input logic level);
    case (kind)
      0, 1: begin
        ev_cw_done = level;
        if (level) begin
          ev_cw_limit = kind == 1;
        end
      end
      2: ev_fft_late = level;
      3: ev_smp_overflow = level;
      4: ev_frame = level;
      default: begin
        ev_cw_drop   = level;
        ev_drop_chan = 3'(chan);
      end
    endcase
  endtask

  function automatic int counter_word(input int kind, input int chan);
    return kind == 5 ? W_CW_DROPPED + chan : COUNTER_WORD[kind];
  endfunction

  // A write whose event is high in the clk cycle in which the write takes
  // effect (same), or in the cycle before (not same). The access is the edge
  // after the one at which dut.access rises, and the write acts one edge
  // later still.
  task automatic write_with_event(input int word, input logic [31:0] data, input int kind,
                                  input int chan, input bit same);
    fork
      write_ok(word, data);
      begin
        if (same) begin
          wait_access();
        end else begin
          @(posedge dut.access);
        end
        #1ns;
        set_event(kind, chan, 1'b1);
        @(posedge clk);
        #1ns;
        set_event(kind, chan, 1'b0);
      end
    join
  endtask

  // Events in n consecutive cycles, of all kinds but drops at once
  task automatic burst_events(input logic [4:0] kinds_mask, input int count, input bit rotate_drops);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1ns;
      for (int kind = 0; kind < 5; kind++) begin
        if (kinds_mask[kind]) begin
          set_event(kind, 0, 1'b1);
        end
      end
      if (rotate_drops) begin
        set_event(5, n % 8, 1'b1);
      end
    end
    @(posedge clk);
    #1ns;
    for (int kind = 0; kind < KINDS; kind++) begin
      set_event(kind, 0, 1'b0);
    end
  endtask

  // Every counter, INT_STATUS bit and LIMIT_SEEN, with its event in the
  // cycle of the clearing write and in the cycle before
  task automatic test_clear_with_event();
    logic [31:0] expected;

    write_ok(W_CTRL, 32'h0000_0183);
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int chan = 0; chan < (kind == 5 ? CHANNELS : 1); chan++) begin
        int word = counter_word(kind, chan);
        repeat (3) begin
          @(posedge clk);
          #1ns;
          set_event(kind, chan, 1'b1);
          @(posedge clk);
          #1ns;
          set_event(kind, chan, 1'b0);
        end
        write_with_event(word, $urandom(), kind, chan, 1'b0);
        expect_read(word, 0, $sformatf("counter word %0d cleared after an event in the cycle before", word));
        write_with_event(word, $urandom(), kind, chan, 1'b1);
        expect_read(word, 1, $sformatf("counter word %0d cleared with an event in the same cycle", word));
      end
    end

    // INT_STATUS, one bit at a time, the others stay set
    for (int kind = 0; kind < KINDS; kind++) begin
      expected = 32'h3F & ~(32'd1 << STATUS_BIT[kind]);
      for (int other = 0; other < KINDS; other++) begin
        set_event(other, 0, 1'b1);
      end
      @(posedge clk);
      #1ns;
      for (int other = 0; other < KINDS; other++) begin
        set_event(other, 0, 1'b0);
      end
      write_with_event(W_INT_STATUS, 32'd1 << STATUS_BIT[kind], kind, 0, 1'b0);
      expect_read(W_INT_STATUS, expected, $sformatf("INT_STATUS bit %0d cleared after its event in the cycle before", STATUS_BIT[kind]));
      write_with_event(W_INT_STATUS, 32'h3F, kind, 0, 1'b1);
      expect_read(W_INT_STATUS, kind == 1 ? 32'h5 : 32'd1 << STATUS_BIT[kind], $sformatf("INT_STATUS bit %0d kept by its event in the cycle of the clear", STATUS_BIT[kind]));
      write_ok(W_INT_STATUS, 32'h3F);
    end

    // LIMIT_SEEN
    codeword_done(8, 0, 1'b1, 1'b0);
    write_with_event(W_DEC_STATUS, 32'h2, 1, 0, 1'b0);
    expect_read(W_DEC_STATUS, (32'd8 << 4) | (32'd1 << 11), "LIMIT_SEEN cleared after a codeword at the limit in the cycle before");
    write_with_event(W_DEC_STATUS, 32'h2, 1, 0, 1'b1);
    expect_read(W_DEC_STATUS, (32'd8 << 4) | (32'd1 << 11) | 32'h2, "LIMIT_SEEN kept by a codeword at the limit in the cycle of the clear");
    write_ok(W_DEC_STATUS, 32'h2);
    write_ok(W_INT_STATUS, 32'h3F);
  endtask

  // Every counter runs to 65,535 and holds there under further events, and
  // a write clears it from there
  task automatic test_saturation();

    write_ok(W_CTRL, 32'h0000_0183);
    foreach (COUNTER_WORD[kind]) begin
      write_ok(COUNTER_WORD[kind], 0);
    end
    for (int chan = 0; chan < 8; chan++) begin
      write_ok(W_CW_DROPPED + chan, 0);
    end

    // Counters of single events, one below the limit, at it and past it
    burst_events(5'h1F, SATURATED - 1, 1'b0);
    for (int kind = 0; kind < 5; kind++) begin
      expect_read(COUNTER_WORD[kind], SATURATED - 1, $sformatf("counter word %0d one below saturation", COUNTER_WORD[kind]));
    end
    burst_events(5'h1F, 1, 1'b0);
    for (int kind = 0; kind < 5; kind++) begin
      expect_read(COUNTER_WORD[kind], SATURATED, $sformatf("counter word %0d at saturation", COUNTER_WORD[kind]));
    end
    burst_events(5'h1F, 40, 1'b0);
    for (int kind = 0; kind < 5; kind++) begin
      expect_read(COUNTER_WORD[kind], SATURATED, $sformatf("counter word %0d holds at saturation", COUNTER_WORD[kind]));
    end

    // Cleared from saturation with an event in the same cycle, then counting again
    for (int kind = 0; kind < 5; kind++) begin
      write_with_event(COUNTER_WORD[kind], 32'hFFFF_FFFF, kind, 0, 1'b1);
      expect_read(COUNTER_WORD[kind], 1, $sformatf("counter word %0d cleared at saturation with an event", COUNTER_WORD[kind]));
    end
    burst_events(5'h1F, 1, 1'b0);
    for (int kind = 0; kind < 5; kind++) begin
      expect_read(COUNTER_WORD[kind], kind == 0 ? 3 : 2, $sformatf("counter word %0d counts after the clear", COUNTER_WORD[kind]));
    end

    // Saturated again, then cleared after an event in the cycle before
    burst_events(5'h1F, SATURATED, 1'b0);
    for (int kind = 0; kind < 5; kind++) begin
      write_with_event(COUNTER_WORD[kind], 0, kind, 0, 1'b0);
      expect_read(COUNTER_WORD[kind], 0, $sformatf("counter word %0d cleared at saturation", COUNTER_WORD[kind]));
    end

    // CW_DROPPED of every channel, one drop per cycle in turn
    foreach (COUNTER_WORD[kind]) begin
      write_ok(COUNTER_WORD[kind], 0);
    end
    burst_events(5'h00, 8 * (SATURATED - 1), 1'b1);
    for (int chan = 0; chan < 8; chan++) begin
      expect_read(W_CW_DROPPED + chan, chan < CHANNELS ? SATURATED - 1 : 0, $sformatf("CW_DROPPED[%0d] one below saturation", chan));
    end
    burst_events(5'h00, 8 * 41, 1'b1);
    for (int chan = 0; chan < 8; chan++) begin
      expect_read(W_CW_DROPPED + chan, chan < CHANNELS ? SATURATED : 0, $sformatf("CW_DROPPED[%0d] holds at saturation", chan));
    end
    expect_read(W_CW_DECODED, 0, "CW_DECODED untouched by drops");

    // Even channels cleared with a drop in the same cycle, odd ones after a
    // drop in the cycle before
    for (int chan = 0; chan < CHANNELS; chan++) begin
      write_with_event(W_CW_DROPPED + chan, 0, 5, chan, chan % 2 == 0);
      expect_read(W_CW_DROPPED + chan, chan % 2 == 0 ? 1 : 0, $sformatf("CW_DROPPED[%0d] cleared at saturation", chan));
    end
    write_ok(W_INT_STATUS, 32'h3F);
  endtask

  task automatic test_decoder_status();
    logic [31:0] data;
    bit error;

    // Fields follow the decoder's held outputs
    codeword_done(5, 6, 1'b1, 1'b1);
    expect_read(W_DEC_STATUS, (32'd1 << 12) | (32'd1 << 11) | (32'd6 << 8) | (32'd5 << 4) | 32'h2,
                "DEC_STATUS after a failed codeword");
    expect_read(W_CW_LIMIT, 1, "CW_LIMIT");
    codeword_done(2, 1, 1'b0, 1'b0);
    expect_read(W_DEC_STATUS, (32'd1 << 8) | (32'd2 << 4) | 32'h2, "DEC_STATUS keeps LIMIT_SEEN");
    expect_read(W_CW_LIMIT, 1, "CW_LIMIT counts only with a codeword");

    // LIMIT_SEEN is write-one-to-clear, bit 0 reads zero in this revision
    write_ok(W_DEC_STATUS, 32'hFFFF_FFFD);
    expect_read(W_DEC_STATUS, (32'd1 << 8) | (32'd2 << 4) | 32'h2, "write 0 to LIMIT_SEEN");
    write_ok(W_DEC_STATUS, 32'h0000_0003);
    expect_read(W_DEC_STATUS, (32'd1 << 8) | (32'd2 << 4), "LIMIT_SEEN cleared");

    // An event in the cycle of the clear leaves the bit set
    fork
      write_ok(W_DEC_STATUS, 32'h0000_0002);
      begin
        wait_access();
        #1ns;
        ev_cw_done  = 1'b1;
        ev_cw_limit = 1'b1;
        cw_iters    = 4'd8;
        @(posedge clk);
        #1ns;
        ev_cw_done = 1'b0;
      end
    join
    read_word(W_DEC_STATUS, data, error);
    check(!error && data[1] == 1'b1 && data[0] == 1'b0, $sformatf("LIMIT_SEEN after clear with event: %h", data));
    check(dut.dec_status_clear == 1'b0, "dec_status_clear is a single-cycle strobe");

    // DEC_CYCLES reads the decoder's maximum
    dec_cycles_max = 16'd2784;
    expect_read(W_DEC_CYCLES, 2784, "DEC_CYCLES");
  endtask

  // dec_cycles_clear lasts one cycle of the decoder's clock
  int clear_edges = 0;
  int clear_held = 0;

  always @(posedge clk) begin
    if (dec_cycles_clear && unit_clk_en) begin
      clear_edges++;
    end
    if (dec_cycles_clear && !unit_clk_en) begin
      clear_held++;
    end
  end

  task automatic test_cycles_clear();
    clear_edges = 0;
    clear_held = 0;
    write_ok(W_CTRL, 32'h0000_0183);
    write_ok(W_DEC_CYCLES, 0);
    idle_pclk(3);
    check(clear_edges == 1 && clear_held == 0, $sformatf("clear while enabled: %0d edges", clear_edges));

    write_ok(W_CTRL, 32'h0000_0182);
    clear_edges = 0;
    write_ok(W_DEC_CYCLES, 0);
    idle_pclk(5);
    check(clear_edges == 0 && clear_held > 20 && dec_cycles_clear, "clear held while disabled");
    write_ok(W_CTRL, 32'h0000_0183);
    idle_pclk(3);
    check(clear_edges == 1 && !dec_cycles_clear, $sformatf("held clear released: %0d edges", clear_edges));
  endtask

  // ==========================================================================
  // Tests: stop of the unit clocks and held channel enables
  // ==========================================================================
  task automatic test_enable_hold();
    logic [7:0] used;
    int         cycles;

    used = 8'((1 << CHANNELS) - 1);
    sync_status = {8{16'h5A5B}};
    write_ok(W_CTRL, 32'h0000_0183);
    for (int chan = 0; chan < 8; chan++) begin
      write_ok(W_CH_CFG + chan, 32'h15);
    end
    check(cfg_ch_enable == used && deint_ch_enable == used, "enables with the clock running");

    // The stop waits for the synchronizer
    sync_busy = 1'b1;
    write_ok(W_CTRL, 32'h0000_0182);
    idle_pclk(4);
    check(unit_clk_en && !smp_enable, "unit clock runs while the synchronizer is busy");
    @(negedge clk);
    sync_busy = 1'b0;
    cycles = 0;
    while (unit_clk_en && cycles < 10) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles == 1, $sformatf("unit clock stopped %0d cycles after the synchronizer", cycles));

    // EN cleared and set again while the clock stands
    for (int chan = 0; chan < 8; chan++) begin
      write_ok(W_CH_CFG + chan, 32'h14);
    end
    for (int chan = 0; chan < 8; chan++) begin
      write_ok(W_CH_CFG + chan, 32'h1B);
    end
    idle_pclk(4);
    check(cfg_ch_enable == 8'd0 && deint_ch_enable == 8'd0,
          $sformatf("enables %b %b after a pulse while stopped", cfg_ch_enable, deint_ch_enable));
    for (int chan = 0; chan < 8; chan++) begin
      expect_read(W_CH_STATUS + chan, chan < CHANNELS ? 32'h5A50 : 32'h0, "CH_STATUS held in reset");
    end

    // The first edge releases the synchronizer, the served cuts the
    // deinterleaver
    cut_pending = 8'h55 & used;
    write_ok(W_CTRL, 32'h0000_0183);
    idle_pclk(2);
    check(cfg_ch_enable == used && deint_ch_enable == (8'hAA & used),
          $sformatf("enables %b %b while cuts are pending", cfg_ch_enable, deint_ch_enable));
    cut_pending = '0;
    idle_pclk(2);
    check(deint_ch_enable == used, "deinterleaver enables after the cuts");
    for (int chan = 0; chan < 8; chan++) begin
      expect_read(W_CH_STATUS + chan, chan < CHANNELS ? 32'h5A5B : 32'h0, "CH_STATUS enabled");
    end
    sync_status = '0;
  endtask

  task automatic fire_interrupt_event(input int bit_index);
    if (bit_index == 2) begin
      codeword_done(8, 0, 1'b1, 1'b0);
    end else begin
      pulse(bit_index < 2 ? bit_index : bit_index - 1, 0);
    end
  endtask

  task automatic test_interrupt();
    realtime event_time;
    realtime latency;
    logic [31:0] data;
    bit error;

    write_ok(W_INT_STATUS, 32'h3F);
    write_ok(W_INT_ENABLE, 0);

    // Each event sets its bit
    pulse(0, 0);
    pulse(1, 2);
    pulse(2, 0);
    pulse(3, 0);
    pulse(4, 0);
    codeword_done(8, 0, 1'b1, 1'b0);
    expect_read(W_INT_STATUS, 32'h3F, "INT_STATUS all events");
    check(irq == 1'b0, "irq low while masked");

    // irq follows its enabled bit within five pclk cycles
    write_ok(W_INT_STATUS, 32'h3F);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_ok(W_INT_ENABLE, 32'd1 << bit_index);
      // A codeword at the limit also counts as decoded, so it sets bit 0 too
      for (int other = 0; other < 6; other++) begin
        if (other != bit_index && !(bit_index == 0 && other == 2)) begin
          fire_interrupt_event(other);
        end
      end
      idle_pclk(6);
      check(irq == 1'b0, $sformatf("irq raised by events other than bit %0d", bit_index));

      fire_interrupt_event(bit_index);
      event_time = $realtime;
      wait (irq == 1'b1);
      latency = $realtime - event_time;
      check(latency <= 5 * PCLK_PERIOD, $sformatf("irq rise took %0.1f ns", latency / 1ns));

      write_ok(W_INT_STATUS, 32'd1 << bit_index);
      idle_pclk(5);
      check(irq == 1'b0, $sformatf("irq still high after clearing bit %0d", bit_index));
      write_ok(W_INT_STATUS, 32'h3F);
    end
    write_ok(W_INT_ENABLE, 0);

    // W1C with an event in the same cycle keeps the bit
    write_ok(W_INT_STATUS, 32'h3F);
    fork
      write_ok(W_INT_STATUS, 32'h20);
      begin
        wait_access();
        #1ns;
        ev_frame = 1'b1;
        @(posedge clk);
        #1ns;
        ev_frame = 1'b0;
      end
    join
    read_word(W_INT_STATUS, data, error);
    check(!error && data == 32'h20, $sformatf("INT_STATUS after clear with event: %h", data));
    write_ok(W_INT_STATUS, 32'h3F);
  endtask

  // An event held high by a stopped unit clock counts once
  task automatic test_frozen_events();
    int words [6];

    words = '{W_CW_DECODED, W_CW_LIMIT, W_FFT_LATE, W_SMP_OVERFL, W_FRAMES, W_CW_DROPPED + 3};

    write_ok(W_CTRL, 32'h0000_0183);
    foreach (words[index]) begin
      write_ok(words[index], 0);
    end
    write_ok(W_INT_STATUS, 32'h3F);
    write_ok(W_INT_ENABLE, 0);
    ev_drop_chan = 3'd3;
    ev_cw_limit  = 1'b1;

    // Events in every unit cycle until CTRL.ENABLE stops the clock
    @(negedge clk);
    fired = 0;
    fire = 1'b1;
    idle_pclk(2);
    write_ok(W_CTRL, 32'h0000_0182);
    @(negedge clk);
    fire = 1'b0;
    check(gated_event === 1'b1, "event held by the stopped unit clock");

    idle_pclk(10);
    foreach (words[index]) begin
      expect_read(words[index], fired, "held event counted once");
    end
    write_ok(W_INT_STATUS, 32'h3F);
    expect_read(W_INT_STATUS, 0, "INT_STATUS cleared while an event is held");

    // The clock runs again and ends the held pulse
    write_ok(W_CTRL, 32'h0000_0183);
    idle_pclk(4);
    check(gated_event === 1'b0, "held event ended by the unit clock");
    foreach (words[index]) begin
      expect_read(words[index], fired, "held event after the clock runs again");
    end
    expect_read(W_INT_STATUS, 0, "INT_STATUS after the clock runs again");
    $display("regs: %0d events from the gated unit", fired);
    ev_cw_limit = 1'b0;
  endtask

  // ==========================================================================
  // Tests: transfer lengths
  // ==========================================================================
  int single_min = 99;
  int single_max = 0;
  int follow_max = 0;

  task automatic test_lengths();
    logic [31:0] data;
    bit error;
    int cycles;
    bit aborted;

    repeat (200) begin
      idle_pclk($urandom_range(5, 8));
      apb(1'($urandom_range(0, 1)), W_INT_ENABLE, 0, data, error, cycles, aborted);
      single_min = cycles < single_min ? cycles : single_min;
      single_max = cycles > single_max ? cycles : single_max;
      check(cycles >= SINGLE_MIN && cycles <= SINGLE_MAX, $sformatf("single transfer of %0d cycles", cycles));
      apb(1'b0, W_ID, 0, data, error, cycles, aborted);
      follow_max = cycles > follow_max ? cycles : follow_max;
      check(cycles <= FOLLOW_MAX && data == 32'h4A52_5801, $sformatf("following transfer of %0d cycles", cycles));
    end
    shadow[W_INT_ENABLE] = 0;
  endtask

  // ==========================================================================
  // Tests: resets
  // ==========================================================================
  // A write or read cut by presetn at a given offset from its setup cycle
  task automatic cut_by_presetn(input bit write, input realtime offset);
    int word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] got;
    bit error;
    int cycles;
    bit aborted;

    word      = 1'($urandom_range(0, 1)) ? W_SYNC_CFG : W_CH_CFG + $urandom_range(0, CHANNELS - 1);
    old_value = shadow[word];
    new_value = (old_value ^ $urandom()) & rw_mask(word);

    abort_on_presetn = 1'b1;
    fork
      apb(write, word, new_value, data, error, cycles, aborted);
      begin
        @(setup_started);
        #(offset);
        presetn = 1'b0;
        #(RESET_LENGTH);
        presetn = 1'b1;
      end
    join
    abort_on_presetn = 1'b0;
    settle();

    read_word(word, got, error);
    if (write) begin
      check(!error && (got === old_value || got === new_value),
            $sformatf("presetn at %0t cut a write: word %0d holds %h, old %h new %h", offset, word, got, old_value, new_value));
      shadow[word] = got;
    end else begin
      check(!error && got === old_value, $sformatf("presetn at %0t cut a read: word %0d changed", offset, word));
      if (!aborted) begin
        check(!error && data === old_value, $sformatf("read before presetn at %0t returned %h", offset, data));
      end
    end
    expect_all_rw("no other register touched by a cut transfer");
  endtask

  // A write or read in progress while rst_n is asserted alone
  task automatic cut_by_rst_n(input bit write, input realtime offset, input realtime length = RESET_LENGTH);
    int word;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    int cycles;
    bit aborted;

    word  = W_SYNC_CFG;
    value = $urandom() & rw_mask(word);
    if (!write) begin
      write_ok(word, value);
    end

    fork
      apb(write, word, write ? value : 0, data, error, cycles, aborted);
      begin
        @(setup_started);
        #(offset);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
      end
    join
    check(cycles <= FOLLOW_MAX, $sformatf("transfer during rst_n took %0d cycles", cycles));
    if (!write) begin
      check(error ? data === '0 : data === value,
            $sformatf("read cut by rst_n at %0t returned %h err %0d, value %h", offset, data, error, value));
    end
    if (rst_n == 1'b0) begin
      @(posedge rst_n);
    end
    shadow_reset();
    idle_pclk(8);

    // A short reset can end before the request is raised, and the write then
    // takes effect after it; a write ended with PSLVERR never does.
    if (write && !error && length < RESET_LENGTH) begin
      logic [31:0] got;
      bit read_error;
      read_word(word, got, read_error);
      check(!read_error && (got === shadow[word] || got === value),
            $sformatf("short rst_n at %0.1f ns: word %0d holds %h", offset / 1ns, word, got));
      shadow[word] = got;
    end
    expect_all_rw("clk registers after rst_n");
    expect_read(W_CW_DECODED, 0, "counter after rst_n");
  endtask

  // Both resets, each at the minimum length, in any order and overlap
  task automatic both_resets(input realtime offset_p, input realtime offset_c);
    logic [31:0] data;
    bit error;
    int cycles;
    bit aborted;

    abort_on_presetn = 1'b1;
    fork
      apb(1'($urandom_range(0, 1)), W_CH_CFG, $urandom(), data, error, cycles, aborted);
      begin
        @(setup_started);
        #(offset_p);
        presetn = 1'b0;
        #(RESET_LENGTH);
        presetn = 1'b1;
      end
      begin
        @(setup_started);
        #(offset_c);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
    join
    abort_on_presetn = 1'b0;
    shadow_reset();
    idle_pclk(10);
    expect_all_rw("both resets");
    write_ok(W_CH_CFG, 32'h0000_0FFF);
    expect_read(W_CH_CFG, 32'h0000_0FFF, "write after both resets");
  endtask

  // A transfer set up in the first cycle after presetn, and one set up
  // during presetn
  task automatic access_after_presetn(input bit during);
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    int cycles;
    bit aborted;

    value = $urandom() & rw_mask(W_EQ_CFG);
    presetn = 1'b0;
    if (during) begin
      fork
        begin
          #(RESET_LENGTH);
          presetn = 1'b1;
        end
        apb(1'b1, W_EQ_CFG, value, data, error, cycles, aborted);
      join
    end else begin
      #(RESET_LENGTH + real'($urandom_range(0, 2500)) * 0.01ns);
      presetn = 1'b1;
      apb(1'b1, W_EQ_CFG, value, data, error, cycles, aborted, 1'b0);
      check(cycles <= AFTER_PRESETN, $sformatf("first transfer after presetn took %0d cycles", cycles));
    end
    check(!error, "transfer after presetn completed with PSLVERR");
    shadow[W_EQ_CFG] = value;
    expect_read(W_EQ_CFG, value, "write after presetn");
  endtask

  // Transfers whose setup cycle ends at the k-th pclk edge after rst_n rises
  int error_edge_max = 0;
  int ok_edge_min = 99;

  task automatic access_after_rst_n(input int edge_count);
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    int cycles;
    bit aborted;
    realtime phase;

    value = ($urandom() & rw_mask(W_EQ_CFG)) | 32'h1;
    phase = real'($urandom_range(150, 2350)) * 0.01ns;
    rst_n = 1'b0;
    #(RESET_LENGTH);

    // The release falls between edge 0 and edge 1
    fork
      begin
        @(posedge pclk);
        #(phase);
        rst_n = 1'b1;
      end
      begin
        repeat (edge_count - 1) @(posedge pclk);
        apb(1'b1, W_EQ_CFG, value, data, error, cycles, aborted);
      end
    join

    idle_pclk(10);
    shadow_reset();
    if (error) begin
      error_edge_max = edge_count > error_edge_max ? edge_count : error_edge_max;
      expect_read(W_EQ_CFG, reset_value(W_EQ_CFG), "rejected write had no effect");
    end else begin
      ok_edge_min = edge_count < ok_edge_min ? edge_count : ok_edge_min;
      shadow[W_EQ_CFG] = value;
      expect_read(W_EQ_CFG, value, "accepted write after rst_n");
    end
    if (edge_count <= 2) begin
      check(error, $sformatf("setup ending at edge %0d after rst_n completed without PSLVERR", edge_count));
    end
    if (edge_count >= 7) begin
      check(!error, $sformatf("setup ending at edge %0d after rst_n completed with PSLVERR", edge_count));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // Random start state under both resets, released in either order
    #0.1ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(RESET_LENGTH + real'($urandom_range(0, 5000)) * 0.01ns);
        presetn = 1'b1;
      end
      begin
        #(RESET_LENGTH + real'($urandom_range(0, 5000)) * 0.01ns);
        rst_n = 1'b1;
      end
    join
    shadow_reset();
    settle();
    check(irq == 1'b0 && unit_clk_en == 1'b0 && dec_cycles_clear == 1'b0, "outputs after the first reset");

    $display("regs: %0.1f us %s", $realtime / 1us, "test_reset_values");
    test_reset_values();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_read_write");
    test_read_write();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_counters");
    test_counters();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_clear_with_event");
    test_clear_with_event();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_saturation");
    test_saturation();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_decoder_status");
    test_decoder_status();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_cycles_clear");
    test_cycles_clear();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_interrupt");
    test_interrupt();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_frozen_events");
    test_frozen_events();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_enable_hold");
    test_enable_hold();
    $display("regs: %0.1f us %s", $realtime / 1us, "test_lengths");
    test_lengths();
    $display("regs: transfer lengths %0d to %0d cycles, %0d when following another", single_min, single_max, follow_max);

    for (realtime offset = 0ns; offset < 320ns; offset += 1.7ns) begin
      cut_by_presetn(1'b1, offset);
      cut_by_presetn(1'b0, offset + 0.85ns);
    end
    for (realtime offset = 0ns; offset < 320ns; offset += 1.7ns) begin
      cut_by_rst_n(1'b1, offset);
      cut_by_rst_n(1'b0, offset + 0.85ns);
    end
    // Between the bridge's own bound of 66.5 ns and the specified minimum
    for (realtime offset = 0ns; offset < 320ns; offset += 3.3ns) begin
      cut_by_rst_n(1'b1, offset, real'($urandom_range(7000, 10000)) * 0.01ns);
    end
    repeat (200) begin
      both_resets(real'($urandom_range(0, 30000)) * 0.01ns, real'($urandom_range(0, 30000)) * 0.01ns);
    end
    repeat (20) begin
      access_after_presetn(1'b0);
      access_after_presetn(1'b1);
    end
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      repeat (25) begin
        access_after_rst_n(edge_count);
      end
    end
    $display("regs: after rst_n, PSLVERR up to edge %0d, normal completion from edge %0d", error_edge_max, ok_edge_min);

    $display("regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register unit testbench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100ms;
    $fatal(1, "register unit testbench timed out");
  end

endmodule
