// ============================================================================
// tb_sync.sv : unit testbench of the synchronizer
// ============================================================================
`timescale 1ns / 1ps

module tb_sync;
  import jiuhua_pkg::*;

  parameter int CHANNELS = 8;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_WORDS   = 32768;
  localparam int WINDOW_GAP  = 2400;
  localparam int TIMING_SLACK = 2;

  // ==========================================================================
  // Clock, reset and unit
  // ==========================================================================
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                         smp_valid = 1'b0;
  logic [2:0]                   smp_chan = '0;
  logic [11:0]                  smp_i = '0;
  logic [11:0]                  smp_q = '0;
  logic [7:0]                   cfg_ch_enable;
  logic [8*FRAME_CFG_WIDTH-1:0] cfg_ch_frame;
  logic [31:0]                  cfg_sync;
  logic                         ib_we;
  logic                         ib_bank;
  logic [8:0]                   ib_addr;
  logic [31:0]                  ib_data;
  logic                         sym_valid;
  logic [2:0]                   sym_chan;
  logic                         sym_kind;
  logic                         sym_last;
  logic [FRAME_CFG_WIDTH-1:0]   sym_cfg;
  logic                         busy;
  logic                         ev_smp_overflow;
  logic                         ev_frame;
  logic [8*16-1:0]              sync_status;

  jiuhua_sync #(.CHANNELS(CHANNELS)) dut (.*);

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [26:0] samples [MAX_SAMPLES];
  logic [31:0] symbols [MAX_WORDS];
  logic [19:0] frames  [256];
  logic [31:0] setup   [16];
  logic [31:0]  events [16];
  logic [127:0] status [16];
  logic [31:0]  timing [129];

  string directory;
  string pattern;
  int    sample_count;
  int    symbol_count;
  int    frame_count;
  int    event_count;
  int    queue [8][$];
  int    timing_queue [8][$];
  int    advance;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/sync/vectors/main";
    end
    if (!$value$plusargs("pattern=%s", pattern)) begin
      pattern = "even";
    end
    $readmemh({directory, "/setup.hex"}, setup);
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/symbols.hex"}, symbols);
    $readmemh({directory, "/frames.hex"}, frames);
    $readmemh({directory, "/events.hex"}, events);
    $readmemh({directory, "/status.hex"}, status);
    $readmemh({directory, "/timing.hex"}, timing);
    if ($isunknown(setup[10]) || setup[10] == 0 || setup[11] == 0) begin
      $fatal(1, "no vectors in %s", directory);
    end
    cfg_sync      = setup[0];
    cfg_ch_enable = setup[1][7:0];
    for (int c = 0; c < 8; c++) begin
      cfg_ch_frame[FRAME_CFG_WIDTH*c +: FRAME_CFG_WIDTH] = setup[2 + c][FRAME_CFG_WIDTH-1:0];
    end
    sample_count = setup[10];
    symbol_count = setup[11];
    frame_count  = setup[12];
    event_count  = setup[14];
    if (setup[13] != CHANNELS) begin
      $fatal(1, "vectors are for %0d channels, the unit has %0d", setup[13], CHANNELS);
    end
    for (int s = 0; s < symbol_count; s++) begin
      queue[symbols[129*s][15:13]].push_back(s);
    end
    for (int t = 1; t < 2 * int'(timing[0]); t += 2) begin
      timing_queue[timing[t][31:29]].push_back(t);
    end
    advance = (setup[0][24:22] > 3'd4) ? 4 : int'(setup[0][24:22]);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  longint     cycle = 0;
  logic [31:0] window [8][128];
  logic [127:0] written [8];
  longint     last_window_end [8];
  longint     min_gap = 0;
  int         errors = 0;
  int         late_windows = 0;
  int         symbols_seen = 0;
  int         frames_seen = 0;
  int         overflows = 0;
  int         last_sample [8];
  int         window_first [8];
  logic       checking = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    for (int c = 0; c < 8; c++) begin
      written[c] = '0;
      last_window_end[c] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && ib_we) begin
      automatic int c = ib_addr[8:6];
      automatic int k = {ib_bank, ib_addr[5:0]};
      if (written[c] == '0 && last_window_end[c] >= 0) begin
        if (min_gap == 0 || cycle - last_window_end[c] < min_gap) begin
          min_gap = cycle - last_window_end[c];
        end
        if (cycle - last_window_end[c] < WINDOW_GAP) begin
          fail($sformatf("channel %0d window write %0d cycles after the last", c,
                         cycle - last_window_end[c]));
        end
      end
      window[c][k] = ib_data;
      written[c][k] = 1'b1;
      if (k == 0) begin
        window_first[c] = last_sample[c] / 8;
      end
    end
    if (rst_n && sym_valid) begin
      automatic int c = sym_chan;
      symbols_seen++;
      last_window_end[c] = cycle;
      if (queue[c].size() == 0) begin
        fail($sformatf("unexpected symbol on channel %0d", c));
      end else begin
        automatic int s = queue[c].pop_front();
        automatic logic [31:0] header = symbols[129*s];
        if (written[c] != '1) begin
          fail($sformatf("channel %0d symbol %0d signaled with samples missing", c, s));
        end
        if (sym_kind != header[12] || sym_last != header[11] || sym_cfg != header[10:0]) begin
          fail($sformatf("channel %0d symbol %0d kind/last/cfg %0d/%0d/%03x, expected %0d/%0d/%03x",
                         c, s, sym_kind, sym_last, sym_cfg, header[12], header[11], header[10:0]));
        end
        for (int k = 0; k < 128; k++) begin
          if (window[c][k] !== symbols[129*s + 1 + k]) begin
            fail($sformatf("channel %0d symbol %0d sample %0d is %08x, expected %08x",
                           c, s, k, window[c][k], symbols[129*s + 1 + k]));
          end
        end
      end
      written[c] = '0;
      if (sym_kind == SYM_LTF && timing_queue[c].size() != 0) begin
        automatic int t = timing_queue[c].pop_front();
        automatic int expected = int'(timing[t][28:14]);
        automatic int second_ltf = int'(timing[t][13:0]);
        automatic int delay = int'(timing[t + 1][7:0]);
        $display("TIMING channel %0d: LTF window from sample %0d, second LTF symbol at %0d",
                 c, window_first[c], second_ltf);
        if (window_first[c] != expected) begin
          fail($sformatf("channel %0d LTF window starts at sample %0d, model %0d", c,
                         window_first[c], expected));
        end
        if (timing[t + 1][8] && (window_first[c] > second_ltf
            || window_first[c] < second_ltf - advance - TIMING_SLACK)) begin
          fail($sformatf("channel %0d LTF window starts %0d samples from the second LTF symbol",
                         c, window_first[c] - second_ltf));
        end

        // Interference-free span, from the echo's prefix to the first path's
        // symbol. With bit 9 set (later paths 3 to 4 times the first) one
        // window a run may lie late, up to the later path's own place.
        if (timing[t + 1][9] && late_windows == 0 && window_first[c] > second_ltf
            && window_first[c] <= second_ltf + delay - advance) begin
          late_windows++;
          $display("TIMING channel %0d: LTF window late, on the later path (one allowed)", c);
        end else if (window_first[c] > second_ltf || window_first[c] < second_ltf + delay - 32) begin
          fail($sformatf("channel %0d LTF window starts %0d samples from the second LTF symbol, outside %0d to 0 for an echo of %0d",
                         c, window_first[c] - second_ltf, delay - 32, delay));
        end
      end
    end
    if (rst_n && ev_frame) begin
      if (frames_seen >= frame_count) begin
        fail("unexpected frame event");
      end else begin
        automatic int c = frames[frames_seen][18:16];
        if (sync_status[16*c +: 16] !== frames[frames_seen][15:0]) begin
          fail($sformatf("frame %0d: channel %0d status %04x, expected %04x", frames_seen, c,
                         sync_status[16*c +: 16], frames[frames_seen][15:0]));
        end
      end
      frames_seen++;
    end
    if (rst_n && ev_smp_overflow) begin
      overflows++;
    end
  end

  // ==========================================================================
  // Sample patterns
  // ==========================================================================
  longint arrival [MAX_SAMPLES];

  // Arrival cycles: eight in eight cycles every 88 (burst), one every 11
  // (even), or a random pattern with at most eight in any 88 cycles
  task automatic plan_arrivals();
    for (int n = 0; n < sample_count; n++) begin
      if (pattern == "burst") begin
        arrival[n] = 88 * (n / 8) + (n % 8);
      end else if (pattern == "even") begin
        arrival[n] = 11 * n;
      end else begin
        automatic longint earliest = 11 * n - 30 + $urandom_range(0, 60);
        if (n > 0 && arrival[n-1] + 1 > earliest) begin
          earliest = arrival[n-1] + 1;
        end
        if (n >= 8 && arrival[n-8] + 88 > earliest) begin
          earliest = arrival[n-8] + 88;
        end
        if (earliest < 0) begin
          earliest = 0;
        end
        arrival[n] = earliest;
      end
    end
  endtask

  // A SYNC_CFG write that lands between cycles 1 and 2 of the slot of the
  // channel's next sample
  task automatic write_cfg(input logic [2:0] c);
    do begin
      @(negedge clk);
    end while (!(dut.step[2] && dut.chan == c));
    cfg_sync = setup[15];
  endtask

  // An enable change in mid-traffic is made at the falling edge after its
  // sample is captured, which is before that sample is filtered. A SYNC_CFG
  // write waits for that sample's slot.
  task automatic take_change(inout int next, input int n);
    if (next < event_count && events[next][11:8] == 4'd4 && events[next][31:12] == n) begin
      fork
        write_cfg(samples[n][26:24]);
      join_none
      next++;
    end
    if (next < event_count && events[next][11:8] == 4'd3 && events[next][31:12] == n) begin
      cfg_ch_enable = events[next][7:0];
      for (int c = 0; c < 8; c++) begin
        if (!cfg_ch_enable[c]) begin
          written[c] = '0;
          last_window_end[c] = -1;
        end
      end
      next++;
    end
  endtask

  // A sample is held for one cycle. With now set, the first one is driven
  // at once, without waiting for the next falling edge.
  task automatic drive(input int first, input int last, input longint offset, input bit now,
                       inout int next);
    longint start = cycle;
    for (int n = first; n < last; n++) begin
      if (!(now && n == first)) begin
        @(negedge clk);
        take_change(next, n - 1);
      end
      while (cycle - start < arrival[n] - offset) begin
        smp_valid = 1'b0;
        @(negedge clk);
      end
      smp_valid = 1'b1;
      {smp_chan, smp_q, smp_i} = samples[n];
      last_sample[samples[n][26:24]] = n;
    end
    @(negedge clk);
    take_change(next, last - 1);
    smp_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int expected_overflows;
    idle(1);
    plan_arrivals();
    idle(4);
    rst_n = 1'b1;

    // Resets and enable changes of kinds 1 and 2 are taken with the unit
    // idle. After a reset the next sample comes in the first cycle after the
    // release. Changes of kinds 3 and 4 are made in mid-traffic by drive.
    begin
      int first = 0;
      int next = 0;
      bit now = 0;
      for (int e = 0; e < event_count; e++) begin
        automatic int number = events[e][31:12];
        if (events[e][11:8] >= 4'd3) begin
          continue;
        end
        drive(first, number, first == 0 ? 0 : arrival[first], now, next);
        next = e + 1;
        idle(300);
        now = 0;
        if (events[e][11:8] == 4'd1) begin
          rst_n = 1'b0;
          idle(2);
          for (int c = 0; c < 8; c++) begin
            written[c] = '0;
            last_window_end[c] = -1;
          end
          @(negedge clk);
          rst_n = 1'b1;
          now = 1;
        end else begin
          cfg_ch_enable = events[e][7:0];
          for (int c = 0; c < 8; c++) begin
            if (!cfg_ch_enable[c]) begin
              written[c] = '0;
              last_window_end[c] = -1;
            end
          end
          idle(20);
        end
        if (sync_status !== status[e]) begin
          fail($sformatf("status after event %0d is %032x, expected %032x", e, sync_status,
                         status[e]));
        end
        first = number;
      end
      drive(first, sample_count, first == 0 ? 0 : arrival[first], now, next);
    end
    idle(400);

    for (int c = 0; c < 8; c++) begin
      if (queue[c].size() != 0) begin
        fail($sformatf("channel %0d: %0d symbols never came", c, queue[c].size()));
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (timing_queue[c].size() != 0) begin
        fail($sformatf("channel %0d: %0d LTF windows never came", c, timing_queue[c].size()));
      end
    end
    if (frames_seen != frame_count) begin
      fail($sformatf("%0d frame events, expected %0d", frames_seen, frame_count));
    end
    if (overflows != 0) begin
      fail($sformatf("%0d overflow events under the port rule", overflows));
    end

    // Twenty samples in twenty cycles into an idle unit: the FIFO takes eight
    // while two slots start, so ten are dropped
    expected_overflows = 0;
    if (cfg_ch_enable[0]) begin
      expected_overflows = 10;
      for (int n = 0; n < 20; n++) begin
        arrival[n] = n;
        samples[n][26:24] = 3'd0;
      end
      begin
        int none = event_count;
        drive(0, 20, 0, 0, none);
      end
      idle(300);
    end
    if (overflows != expected_overflows) begin
      fail($sformatf("%0d overflow events in the burst test, expected %0d", overflows,
                     expected_overflows));
    end

    $display("RESULT pattern %s vectors %s: %0d samples, %0d symbols, %0d frames, min window gap %0d cycles",
             pattern, directory, sample_count, symbols_seen, frames_seen, min_gap);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
      $error("synchronizer unit test failed");
    end
    $finish;
  end

endmodule
