// ============================================================================
// tb_eqdeint.sv : equalizer and deinterleaver bench against the models
// ============================================================================
module tb_eqdeint;
  import jiuhua_pkg::*;

  localparam int MAX_SYMBOLS = 256;
  localparam int MAX_GROUPS  = 2048;
  localparam int MAX_BEATS   = 8192;
  localparam int WORDS       = 53;
  localparam int LTF_FREE    = 160;
  localparam int DATA_FREE   = 176;
  localparam int LTF_START   = 162;
  localparam int GROUP_FIRST = 65;
  localparam int GROUP_STEP  = 18;
  localparam int TIMEOUT     = 2000000;

  // ==========================================================================
  // Devices
  // ==========================================================================
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b1;
  logic [31:0]                cfg_eq = '0;
  logic                       st_we = 1'b0;
  logic [5:0]                 st_addr = '0;
  logic [63:0]                st_data = '0;
  logic                       st_done = 1'b0;
  logic [2:0]                 st_chan = '0;
  logic                       st_kind = 1'b0;
  logic                       st_last = 1'b0;
  logic [FRAME_CFG_WIDTH-1:0] st_cfg = '0;
  logic                       st_free;
  logic                       grp_valid;
  logic [2:0]                 grp_chan;
  logic [FRAME_CFG_WIDTH-1:0] grp_cfg;
  logic                       grp_last;
  logic [287:0]               grp_llr;
  logic                       frm_start;
  logic [7:0]                 cfg_ch_enable = '1;
  logic                       ld_valid;
  logic                       ld_ready = 1'b0;
  logic [53:0]                ld_data;
  logic                       ld_first;
  logic                       ld_last;
  logic [2:0]                 ld_chan;
  logic                       ld_rate;
  logic                       ld_pkt_last;
  logic                       ld_drop;
  logic                       ev_cw_drop;
  logic [2:0]                 ev_drop_chan;

  always #5 clk = !clk;

  jiuhua_eq u_eq (
    .clk       (clk),
    .scan_en   (1'b0),
    .rst_n     (rst_n),
    .cfg_eq    (cfg_eq),
    .st_we     (st_we),
    .st_addr   (st_addr),
    .st_data   (st_data),
    .st_done   (st_done),
    .st_chan   (st_chan),
    .st_kind   (st_kind),
    .st_last   (st_last),
    .st_cfg    (st_cfg),
    .st_free   (st_free),
    .grp_valid (grp_valid),
    .grp_chan  (grp_chan),
    .grp_cfg   (grp_cfg),
    .grp_last  (grp_last),
    .grp_llr   (grp_llr),
    .frm_start (frm_start)
  );

  jiuhua_deint u_deint (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .grp_valid     (grp_valid),
    .grp_chan      (grp_chan),
    .grp_cfg       (grp_cfg),
    .grp_last      (grp_last),
    .grp_llr       (grp_llr),
    .frm_start     (frm_start),
    // No symbol leaves a synchronizer here, so no LTF is ever in flight
    .sym_valid     (1'b0),
    .sym_chan      (3'd0),
    .sym_kind      (1'b0),
    .cfg_ch_enable (cfg_ch_enable),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .ld_first      (ld_first),
    .ld_last       (ld_last),
    .ld_chan       (ld_chan),
    .ld_rate       (ld_rate),
    .ld_pkt_last   (ld_pkt_last),
    .ld_drop       (ld_drop),
    .ev_cw_drop    (ev_cw_drop),
    .ev_drop_chan  (ev_drop_chan)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [19:0]  info   [MAX_SYMBOLS];
  logic [63:0]  words  [MAX_SYMBOLS * WORDS];
  logic [291:0] groups [MAX_GROUPS];
  logic [63:0]  beats  [MAX_BEATS];
  logic [31:0]  counts [6];
  int           symbol_count;
  int           group_count;
  int           beat_count;
  int           marker_count;
  int           ltf_count;
  int           reset_symbol;
  int           reset_group;
  int           seed;
  int           ready_percent;
  int           stall;
  int           received;
  string        path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/eqdeint";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 75;
    end

    // With a stall, ld_ready stays low for so many cycles and the beats are
    // written out for the drop checker instead of compared here
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (stall != 0) begin
      received = $fopen({path, "/received.hex"}, "w");
    end
    $readmemh({path, "/info.hex"}, info);
    $readmemh({path, "/words.hex"}, words);
    $readmemh({path, "/groups.hex"}, groups);
    $readmemh({path, "/beats.hex"}, beats);
    $readmemh({path, "/counts.hex"}, counts);
    symbol_count = int'(counts[0]);
    group_count  = int'(counts[1]);
    beat_count   = int'(counts[2]);
    cfg_eq       = counts[3];
    reset_symbol = int'(counts[4]);
    reset_group  = int'(counts[5]);

    // A frame cut by a cleared EN leaves a marker without a drop event
    marker_count = 0;
    for (int b = 0; b < beat_count; b++) begin
      marker_count += int'(beats[b][62] && !beats[b][63]);
    end
    ltf_count = 0;
    for (int s = reset_symbol; s < symbol_count; s++) begin
      ltf_count += int'(!info[s][12]);
    end
  end

  // ==========================================================================
  // Cycle count and results
  // ==========================================================================
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int done_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (st_done) begin
      done_cycle <= cycle;
    end
  end

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // ==========================================================================
  // FFT side: stage every symbol and wait for the staging area
  // ==========================================================================
  int  symbols_sent = 0;
  bit  symbol_is_ltf;
  bit  live = 1'b0;
  int  groups_seen = 0;
  int  frames_seen = 0;
  int  beats_seen = 0;
  int  drops_seen = 0;

  // rst_n in mid-symbol, with codewords in the pool and a load in progress;
  // the caller stages the next symbol from the first cycle after it
  task automatic reset_in_traffic();
    while (groups_seen < reset_group - 5) begin
      @(posedge clk);
    end
    check(groups_seen < reset_group, "rst_n falls while a symbol is equalized");
    check(u_deint.u_load.loading, "rst_n falls during a codeword load");
    check(!(&u_deint.free_map), "rst_n falls with blocks in use");
    $display("rst_n at cycle %0d, %0d blocks in use, %0d codewords queued", cycle,
             128 - $countones(u_deint.free_map), u_deint.u_queue.count);
    rst_n <= #1 1'b0;
    repeat (12) begin
      @(posedge clk);
      check(!ld_valid && !grp_valid && !frm_start && !ev_cw_drop && st_free, "outputs idle in reset");
      check(&u_deint.free_map && u_deint.pending_count == 8'd0 && u_deint.u_queue.count == 5'd0,
            "every block free and the queue empty in reset");
    end
    groups_seen = reset_group;
    frames_seen = 0;
    beats_seen  = 0;
    drops_seen  = 0;
    live        = 1'b1;
    rst_n      <= #1 1'b1;
  endtask

  // Inputs change 1 ns after the clock edge, because the simulator lets a
  // change made at the edge by this process reach flops on a gated clock in
  // the same edge. rst_n falls at the start, as flops behind a closed clock
  // gate are reset only by its edge.
  initial begin
    rst_n <= #1 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= #1 1'b1;
    live   = reset_symbol == 0;
    repeat (3) @(posedge clk);
    for (int s = 0; s < symbol_count; s++) begin
      while (!st_free) begin
        @(posedge clk);
      end
      for (int j = 0; j < WORDS; j++) begin
        st_we   <= #1 1'b1;
        st_addr <= #1 6'(j);
        st_data <= #1 words[s * WORDS + j];
        @(posedge clk);
      end
      st_we         <= #1 1'b0;
      st_done       <= #1 1'b1;
      st_chan       <= #1 info[s][15:13];
      st_kind       <= #1 info[s][12];
      st_last       <= #1 info[s][11];
      st_cfg        <= #1 info[s][10:0];
      symbol_is_ltf  = !info[s][12];
      if (info[s][16]) begin
        cfg_ch_enable[info[s][15:13]] <= #1 info[s][17];
      end
      @(posedge clk);
      st_done <= #1 1'b0;
      symbols_sent++;
      if (s == reset_symbol - 1) begin
        reset_in_traffic();
        continue;
      end
      @(posedge clk);
      check(!st_free, "st_free low in the cycle after st_done");
      while (!st_free) begin
        @(posedge clk);
      end
      check(cycle - done_cycle == (symbol_is_ltf ? LTF_FREE : DATA_FREE),
            $sformatf("st_free rose %0d cycles after st_done", cycle - done_cycle));
    end
  end

  // ==========================================================================
  // Groups against model/eq.py
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n && grp_valid) begin
      if (groups_seen < group_count) begin
        check(grp_llr == groups[groups_seen][287:0],
              $sformatf("group %0d LLRs %h, expected %h", groups_seen, grp_llr, groups[groups_seen][287:0]));
        check(grp_chan == groups[groups_seen][290:288] && grp_last == groups[groups_seen][291],
              $sformatf("group %0d channel %0d last %0d", groups_seen, grp_chan, grp_last));
        check(cycle - done_cycle == GROUP_FIRST + GROUP_STEP * (groups_seen % 8),
              $sformatf("group %0d at cycle %0d after st_done", groups_seen, cycle - done_cycle));
      end else begin
        check(1'b0, "group beyond the expected ones");
      end
      groups_seen++;
    end
    if (rst_n && live && frm_start) begin
      check(cycle - done_cycle == LTF_START, $sformatf("frm_start %0d cycles after st_done", cycle - done_cycle));
      frames_seen++;
    end
  end

  // ==========================================================================
  // Load stream against model/deint.py, with a random ld_ready
  // ==========================================================================
  logic [62:0] got;

  int first_beat_cycle;
  int load_cycles_max = 0;

  always @(posedge clk) begin
    ld_ready <= cycle >= stall && ($urandom % 100) < ready_percent;
  end

  assign got = {ld_drop, ld_pkt_last, ld_rate, ld_chan, ld_first, ld_last, 1'b0, ld_data};

  always @(posedge clk) begin
    if (rst_n && ld_valid && ld_ready && stall != 0) begin
      $fdisplay(received, "%h", got);
    end
    if (rst_n && live && ld_valid && ld_ready && stall == 0) begin
      if (beats_seen < beat_count) begin
        check(got == beats[beats_seen][62:0],
              $sformatf("beat %0d is %h, expected %h", beats_seen, got, beats[beats_seen][62:0]));
      end else begin
        check(1'b0, "beat beyond the expected ones");
      end
    end
    if (rst_n && live && ld_valid && ld_ready) begin
      beats_seen++;
      if (ld_first) begin
        first_beat_cycle = cycle;
      end
      if (ld_last && !ld_drop && cycle - first_beat_cycle > load_cycles_max) begin
        load_cycles_max = cycle - first_beat_cycle;
      end
    end
    if (rst_n && live && ev_cw_drop) begin
      drops_seen++;
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================
  initial begin
    void'($urandom(seed));
    wait (symbols_sent == symbol_count && symbol_count > 0);
    while (((beats_seen < beat_count && stall == 0) || groups_seen < group_count || cycle < stall) && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (stall != 0 ? 20000 : 400) @(posedge clk);
    check(groups_seen == group_count, $sformatf("%0d of %0d groups", groups_seen, group_count));
    check(&u_deint.free_map && u_deint.pending_count == 8'd0, "every block back in the pool");
    check(!ld_valid && u_deint.u_queue.count == 5'd0, "load stream and completed queue empty");
    check(frames_seen == ltf_count, $sformatf("%0d frame starts for %0d LTF symbols", frames_seen, ltf_count));
    if (stall == 0) begin
      check(beats_seen == beat_count, $sformatf("%0d of %0d beats", beats_seen, beat_count));
      check(drops_seen == marker_count, $sformatf("%0d drop events for %0d markers", drops_seen, marker_count));
    end else begin
      $fclose(received);
      $display("DROPS %0d", drops_seen);
    end
    $display("%0d symbols, %0d groups, %0d beats, %0d markers in %0d cycles", symbol_count, groups_seen,
             beats_seen, marker_count, cycle);
    $display("longest codeword load %0d cycles at ld_ready %0d%%", load_cycles_max, ready_percent);
    $display("eqdeint: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "eqdeint bench failed");
    end
    $finish;
  end

endmodule
