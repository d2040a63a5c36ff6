// ============================================================================
// tb_fft.sv : FFT unit bench against the model's staging words
// ============================================================================
module tb_fft;
  import jiuhua_pkg::*;

  localparam int CONTENTS = 64;
  localparam int WORDS    = 53;
  localparam int SPACING  = 88;
  localparam int PERIOD   = 13640;
  localparam int LIMIT    = 2400;
  localparam int DEPTH    = 8;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       ib_we = 1'b0;
  logic                       ib_bank = 1'b0;
  logic [8:0]                 ib_addr = '0;
  logic [31:0]                ib_data = '0;
  logic                       sym_valid = 1'b0;
  logic [2:0]                 sym_chan = '0;
  logic                       sym_kind = 1'b0;
  logic                       sym_last = 1'b0;
  logic [FRAME_CFG_WIDTH-1:0] sym_cfg = '0;
  logic                       st_we;
  logic [5:0]                 st_addr;
  logic [63:0]                st_data;
  logic                       st_done;
  logic [2:0]                 st_chan;
  logic                       st_kind;
  logic                       st_last;
  logic [FRAME_CFG_WIDTH-1:0] st_cfg;
  logic                       st_free = 1'b1;
  logic                       ev_fft_late;

  always #5 clk = !clk;

  jiuhua_fft dut (
    .clk         (clk),
    .scan_en     (1'b0),
    .rst_n       (rst_n),
    .ib_we       (ib_we),
    .ib_bank     (ib_bank),
    .ib_addr     (ib_addr),
    .ib_data     (ib_data),
    .sym_valid   (sym_valid),
    .sym_chan    (sym_chan),
    .sym_kind    (sym_kind),
    .sym_last    (sym_last),
    .sym_cfg     (sym_cfg),
    .st_we       (st_we),
    .st_addr     (st_addr),
    .st_data     (st_data),
    .st_done     (st_done),
    .st_chan     (st_chan),
    .st_kind     (st_kind),
    .st_last     (st_last),
    .st_cfg      (st_cfg),
    .st_free     (st_free),
    .ev_fft_late (ev_fft_late)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [31:0] samples  [CONTENTS*128];
  logic [63:0] expected [CONTENTS*WORDS];
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/fft";
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/expected.hex"}, expected);
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    int                         content;
    logic [2:0]                 chan;
    logic                       kind;
    logic                       last;
    logic [FRAME_CFG_WIDTH-1:0] cfg;
    int                         valid_cycle;
  } symbol_t;

  int          cycle;
  int          errors;
  int          first_write [8];
  int          remaining   [8];
  int          content     [8];
  int          next_content;
  int          announce    [$];
  symbol_t     waiting     [$];
  symbol_t     outputs     [$];
  symbol_t     announced;
  logic        announced_valid;
  logic        late_expected;
  logic [63:0] staging     [WORDS];
  logic [52:0] written;
  int          free_delay_min;
  int          free_delay_max;
  int          free_countdown;
  logic        eq_reading;
  int          stall_until;
  logic        late_allowed;
  logic [12:0] settings    [$];
  logic [8:0]  slot_ones;
  logic [8:0]  slot_zeros;

  // Results
  int          symbols_checked;
  int          late_seen;
  int          drops_seen;
  int          start_delay_max;
  int          period_max;
  int          last_decision;
  logic        measure;
  int          latency;
  logic        latency_armed;

  // ==========================================================================
  // Synchronizer, queue mirror and equalizer
  // ==========================================================================
  always @(posedge clk) begin
    automatic logic    pop = dut.u_ctrl.pass1_go;
    automatic logic    accept;
    automatic symbol_t record;

    cycle = cycle + 1;
    ib_we     <= 1'b0;
    sym_valid <= 1'b0;

    if (cycle > 2 && $isunknown({st_we, st_addr, st_done, st_chan, st_kind, st_last, st_cfg, ev_fft_late})) begin
      $error("cycle %0d: control output unknown", cycle);
      errors++;
    end

    if (rst_n) begin
      // Late and lost symbols, one cycle after the decision
      if (ev_fft_late !== late_expected) begin
        $error("cycle %0d: ev_fft_late %b, expected %b", cycle, ev_fft_late, late_expected);
        errors++;
      end
      late_expected = 1'b0;

      if (pop) begin
        record = waiting.pop_front();
        if (cycle - record.valid_cycle > LIMIT) begin
          late_expected = 1'b1;
          late_seen++;
          if (!late_allowed) begin
            $error("cycle %0d: pass 1 of channel %0d late by %0d", cycle, record.chan, cycle - record.valid_cycle - LIMIT);
            errors++;
          end
        end
        if (measure) begin
          start_delay_max = cycle - record.valid_cycle > start_delay_max ? cycle - record.valid_cycle : start_delay_max;
          if (last_decision >= 0 && record.valid_cycle < last_decision) begin
            period_max = cycle - last_decision > period_max ? cycle - last_decision : period_max;
          end
        end
        last_decision = cycle;
      end

      if (announced_valid) begin
        accept = waiting.size() < DEPTH || pop;
        if (accept) begin
          automatic int slot = int'(dut.u_ctrl.u_queue.tail);
          if ({announced.cfg, announced.last, announced.kind, announced.chan} == '1) begin
            slot_ones[slot] = 1'b1;
          end
          if ({announced.cfg, announced.last, announced.kind, announced.chan} == '0) begin
            slot_zeros[slot] = 1'b1;
          end
          waiting.push_back(announced);
          outputs.push_back(announced);
        end else begin
          late_expected = 1'b1;
          drops_seen++;
        end
      end
    end
    announced_valid = 1'b0;

    // Sample writes, one slot per channel every 88 cycles
    for (int ch = 0; ch < 8; ch++) begin
      if (remaining[ch] > 0 && cycle >= first_write[ch]) begin
        automatic int offset = cycle - first_write[ch];
        automatic int n = offset / SPACING;
        if (offset % SPACING == 0 && n < 128) begin
          if (n == 0) begin
            content[ch]  = next_content;
            next_content = (next_content + 1) % CONTENTS;
          end
          ib_we   <= 1'b1;
          ib_bank <= n >= 64;
          ib_addr <= {3'(ch), 6'(n)};
          ib_data <= samples[content[ch]*128+n];
        end
        if (offset == 127 * SPACING) begin
          announce.push_back(ch);
          remaining[ch]--;
          first_write[ch] += PERIOD;
        end
      end
    end

    // Symbol announcement
    if (announce.size() != 0) begin
      record.chan        = 3'(announce.pop_front());
      record.content     = content[record.chan];
      record.kind        = 1'($urandom);
      record.last        = 1'($urandom);
      record.cfg         = FRAME_CFG_WIDTH'($urandom);
      if (settings.size() != 0) begin
        {record.cfg, record.last, record.kind} = settings.pop_front();
      end
      record.valid_cycle = cycle;
      sym_valid <= 1'b1;
      sym_chan  <= record.chan;
      sym_kind  <= record.kind;
      sym_last  <= record.last;
      sym_cfg   <= record.cfg;
      announced       = record;
      announced_valid = 1'b1;
    end

    // Staging area
    if (rst_n && st_we) begin
      if (!st_free) begin
        $error("cycle %0d: staging written while st_free is low", cycle);
        errors++;
      end
      if (st_addr >= 6'(WORDS) || written[st_addr]) begin
        $error("cycle %0d: staging word %0d written twice or out of range", cycle, st_addr);
        errors++;
      end else begin
        staging[st_addr] = st_data;
        written[st_addr] = 1'b1;
      end
    end

    if (rst_n && st_done) begin
      if (outputs.size() == 0) begin
        $error("cycle %0d: st_done with no symbol outstanding", cycle);
        errors++;
      end else begin
        record  = outputs.pop_front();
        if (latency_armed) begin
          latency       = cycle - 1 - record.valid_cycle;
          latency_armed = 1'b0;
        end
        if (written != '1) begin
          $error("cycle %0d: staging words missing, mask %h", cycle, written);
          errors++;
        end
        if ({st_chan, st_kind, st_last, st_cfg} !== {record.chan, record.kind, record.last, record.cfg}) begin
          $error("cycle %0d: symbol settings %h, expected %h", cycle, {st_chan, st_kind, st_last, st_cfg}, {record.chan, record.kind, record.last, record.cfg});
          errors++;
        end
        for (int j = 0; j < WORDS; j++) begin
          if (staging[j] !== expected[record.content*WORDS+j]) begin
            $error("cycle %0d: channel %0d content %0d word %0d is %h, expected %h", cycle, record.chan, record.content, j, staging[j], expected[record.content*WORDS+j]);
            errors++;
          end
        end
        symbols_checked++;
      end
      written        = '0;
      eq_reading     = 1'b1;
      free_countdown = free_delay_min + int'($urandom_range(free_delay_max - free_delay_min));
    end else if (eq_reading) begin
      if (free_countdown > 0) begin
        free_countdown--;
      end else begin
        eq_reading = 1'b0;
      end
    end
    st_free <= !eq_reading && cycle >= stall_until;
  end

  // ==========================================================================
  // Phases
  // ==========================================================================
  task automatic start_channels(input int spread, input int symbols);
    for (int ch = 0; ch < 8; ch++) begin
      first_write[ch] = cycle + 100 + 11 * ch + SPACING * int'($urandom_range(spread));
      remaining[ch]   = symbols;
    end
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 400) begin
      @(negedge clk);
      quiet++;
      for (int ch = 0; ch < 8; ch++) begin
        if (remaining[ch] != 0) begin
          quiet = 0;
        end
      end
      if (announce.size() != 0 || waiting.size() != 0 || outputs.size() != 0) begin
        quiet = 0;
      end
    end
  endtask

  initial begin
    cycle           = 0;
    errors          = 0;
    next_content    = 0;
    written         = '0;
    late_expected   = 1'b0;
    announced_valid = 1'b0;
    free_delay_min  = 100;
    free_delay_max  = 190;
    free_countdown  = 0;
    eq_reading      = 1'b0;
    stall_until     = 0;
    late_allowed    = 1'b0;
    slot_ones       = '0;
    slot_zeros      = '0;
    last_decision   = -1;
    measure         = 1'b0;
    latency_armed   = 1'b0;
    for (int ch = 0; ch < 8; ch++) begin
      remaining[ch] = 0;
      content[ch]   = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Eight symbol-aligned channels
    @(negedge clk);
    measure = 1'b1;
    start_channels(0, 3);
    wait_idle();
    measure = 1'b0;
    $display("aligned channels: %0d symbols checked, longest start delay %0d, engine period %0d", symbols_checked, start_delay_max, period_max);
    $display("FIGURE fft_symbol_cycles %0d", period_max);
    $display("FIGURE fft_start_delay_max %0d", start_delay_max);
    if (period_max > 300 || period_max == 0) begin
      $error("engine period %0d outside 1 to 300", period_max);
      errors++;
    end

    // Unaligned channels, samples arriving during every pass
    start_channels(150, 3);
    wait_idle();
    $display("unaligned channels: %0d symbols checked", symbols_checked);

    // Equalizer holds the staging area, pass 1 starts late
    late_allowed = 1'b1;
    start_channels(0, 1);
    stall_until = first_write[0] + 127 * SPACING + 4000;
    wait_idle();
    $display("late starts: %0d pass 1 starts after the limit, %0d symbols checked", late_seen, symbols_checked);
    if (late_seen == 0) begin
      $error("the held staging area caused no late start");
      errors++;
    end

    // Twelve symbols while the staging area is held: three are lost
    @(negedge clk);
    stall_until = cycle + 5000;
    for (int i = 0; i < 12; i++) begin
      announce.push_back(i % 8);
    end
    wait_idle();
    $display("queue overflow: %0d symbols lost, %0d symbols checked", drops_seen, symbols_checked);
    if (drops_seen != 3) begin
      $error("%0d symbols lost, expected 3", drops_seen);
      errors++;
    end
    late_allowed = 1'b0;

    // Reset in mid-traffic, then a symbol in the first cycle after it
    start_channels(0, 1);
    while (symbols_checked < 70) begin
      @(negedge clk);
    end
    repeat (150) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    for (int ch = 0; ch < 8; ch++) begin
      remaining[ch] = 0;
    end
    announce.delete();
    waiting.delete();
    outputs.delete();
    written       = '0;
    late_expected = 1'b0;
    eq_reading    = 1'b0;
    latency_armed = 1'b1;
    rst_n         = 1'b1;
    announce.push_back(5);
    repeat (20) @(negedge clk);
    announce.push_back(2);
    wait_idle();
    $display("reset in mid-traffic: %0d symbols checked", symbols_checked);
    $display("FIGURE fft_latency %0d", latency);
    if (latency != 286) begin
      $error("sym_valid to st_done took %0d cycles on an idle unit, expected 286", latency);
      errors++;
    end

    // Every queue slot holds all-ones settings and then all-zeros settings.
    // The symbols are spaced by more than a pass so that none is lost, which
    // would leave the tail where it is.
    for (int i = 0; i < 18; i++) begin
      settings.push_back(i < 9 ? 13'h1fff : 13'h0000);
      announce.push_back(i < 9 ? 7 : 0);
      repeat (300) @(negedge clk);
    end
    wait_idle();
    $display("queue slots: %0d symbols checked, slots with all ones %b, with all zeros %b", symbols_checked, slot_ones, slot_zeros);
    if (slot_ones != '1 || slot_zeros != '1) begin
      $error("settings of all ones and all zeros did not pass through every queue slot");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d symbols checked, %0d late starts and %0d losses as expected", symbols_checked, late_seen, drops_seen);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
