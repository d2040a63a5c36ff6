// ============================================================================
// tb_dec.sv : unit testbench of the LDPC decoder
// ============================================================================
module tb_dec;

  localparam int MAX_CODEWORDS = 192;
  localparam int MAX_PHASES    = 48;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.255 clk = ~clk;

  logic [3:0]  cfg_max_iter = 4'd8;
  logic [1:0]  cfg_offset = 2'd1;
  logic        cfg_early_stop = 1'b1;
  logic        ld_valid = 1'b0;
  logic        ld_ready;
  logic [53:0] ld_data = '0;
  logic        ld_first = 1'b0;
  logic        ld_last = 1'b0;
  logic [2:0]  ld_chan = '0;
  logic        ld_rate = 1'b0;
  logic        ld_pkt_last = 1'b0;
  logic        ld_drop = 1'b0;
  logic        dr_valid;
  logic        dr_ready = 1'b0;
  logic [8:0]  dr_bits;
  logic        dr_first;
  logic        dr_last;
  logic [2:0]  dr_chan;
  logic        dr_pkt_last;
  logic        dr_drop;
  logic        ev_cw_done;
  logic        ev_cw_limit;
  logic        ev_cw_fail;
  logic [3:0]  cw_iters;
  logic [2:0]  cw_chan;
  logic        dec_busy;
  logic [15:0] dec_cycles_max;
  logic        dec_cycles_clear = 1'b0;

  jiuhua_dec u_dut (
    .clk              (clk),
    .scan_en          (1'b0),
    .rst_n            (rst_n),
    .cfg_max_iter     (cfg_max_iter),
    .cfg_offset       (cfg_offset),
    .cfg_early_stop   (cfg_early_stop),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_data          (ld_data),
    .ld_first         (ld_first),
    .ld_last          (ld_last),
    .ld_chan          (ld_chan),
    .ld_rate          (ld_rate),
    .ld_pkt_last      (ld_pkt_last),
    .ld_drop          (ld_drop),
    .dr_valid         (dr_valid),
    .dr_ready         (dr_ready),
    .dr_bits          (dr_bits),
    .dr_first         (dr_first),
    .dr_last          (dr_last),
    .dr_chan          (dr_chan),
    .dr_pkt_last      (dr_pkt_last),
    .dr_drop          (dr_drop),
    .ev_cw_done       (ev_cw_done),
    .ev_cw_limit      (ev_cw_limit),
    .ev_cw_fail       (ev_cw_fail),
    .cw_iters         (cw_iters),
    .cw_chan          (cw_chan),
    .dec_busy         (dec_busy),
    .dec_cycles_max   (dec_cycles_max),
    .dec_cycles_clear (dec_cycles_clear)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  int          phase_count;
  int          phase_first [MAX_PHASES];
  int          phase_end [MAX_PHASES];
  int          phase_max_iter [MAX_PHASES];
  int          phase_offset [MAX_PHASES];
  int          phase_early [MAX_PHASES];
  int          phase_ready [MAX_PHASES];
  int          phase_gaps [MAX_PHASES];
  int          phase_interval [MAX_PHASES];
  int          phase_reset [MAX_PHASES];
  string       phase_name [MAX_PHASES];

  int          codeword_count;
  bit          cw_drop [MAX_CODEWORDS];
  bit          cw_rate [MAX_CODEWORDS];
  bit [2:0]    cw_chan_expected [MAX_CODEWORDS];
  bit          cw_pkt_last [MAX_CODEWORDS];
  int          cw_iters_expected [MAX_CODEWORDS];
  bit          cw_limit_expected [MAX_CODEWORDS];
  bit          cw_fail_expected [MAX_CODEWORDS];
  bit [53:0]   cw_beats [MAX_CODEWORDS*72];
  bit [8:0]    cw_info [MAX_CODEWORDS*54];

  task automatic read_vectors(input string path);
    int    handle;
    int    count;
    string kind;
    string name;
    int    values [8];
    bit [53:0] beat;
    bit [8:0]  bits;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    phase_count    = 0;
    codeword_count = 0;
    forever begin
      count = $fscanf(handle, "%s", kind);
      if (count != 1 || kind == "E") begin
        break;
      end
      if (kind == "P") begin
        count = $fscanf(handle, "%d %d %d %d %d %d %d %s", values[0], values[1], values[2], values[3], values[4],
                        values[5], values[6], name);
        if (phase_count > 0) begin
          phase_end[phase_count-1] = codeword_count;
        end
        phase_first[phase_count]    = codeword_count;
        phase_max_iter[phase_count] = values[0];
        phase_offset[phase_count]   = values[1];
        phase_early[phase_count]    = values[2];
        phase_ready[phase_count]    = values[3];
        phase_gaps[phase_count]     = values[4];
        phase_interval[phase_count] = values[5];
        phase_reset[phase_count]    = values[6];
        phase_name[phase_count]     = name;
        phase_count++;
      end else if (kind == "D") begin
        count = $fscanf(handle, "%d %d", values[0], values[1]);
        cw_drop[codeword_count]          = 1'b1;
        cw_rate[codeword_count]          = 1'b0;
        cw_chan_expected[codeword_count] = 3'(values[0]);
        cw_pkt_last[codeword_count]      = values[1][0];
        codeword_count++;
      end else begin
        count = $fscanf(handle, "%d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                        values[5]);
        cw_drop[codeword_count]           = 1'b0;
        cw_rate[codeword_count]           = values[0][0];
        cw_chan_expected[codeword_count]  = 3'(values[1]);
        cw_pkt_last[codeword_count]       = values[2][0];
        cw_iters_expected[codeword_count] = values[3];
        cw_limit_expected[codeword_count] = values[4][0];
        cw_fail_expected[codeword_count]  = values[5][0];
        for (int index = 0; index < 72; index++) begin
          count = $fscanf(handle, "%h", beat);
          cw_beats[codeword_count*72 + index] = beat;
        end
        for (int index = 0; index < (values[0] != 0 ? 54 : 36); index++) begin
          count = $fscanf(handle, "%h", bits);
          cw_info[codeword_count*54 + index] = bits;
        end
        codeword_count++;
      end
    end
    if (phase_count > 0) begin
      phase_end[phase_count-1] = codeword_count;
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  int drain_index = 0;
  int drain_beat = 0;
  int drain_errors = 0;
  int event_index = 0;
  int current_phase = 0;
  longint cycle = 0;

  function automatic int info_beats(input int index);
    return cw_rate[index] ? 54 : 36;
  endfunction

  task automatic report(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Drained beats
    if (rst_n && dr_valid && dr_ready) begin
      if (drain_index >= codeword_count) begin
        report(1'b0, "beat drained beyond the last codeword");
      end else if (cw_drop[drain_index]) begin
        report(dr_drop && dr_first && dr_last && dr_bits == 9'd0 && dr_chan == cw_chan_expected[drain_index]
               && dr_pkt_last == cw_pkt_last[drain_index], $sformatf("marker %0d", drain_index));
        drain_index++;
      end else begin
        if (dr_drop || dr_first != (drain_beat == 0) || dr_last != (drain_beat == info_beats(drain_index) - 1)
            || dr_chan != cw_chan_expected[drain_index] || dr_pkt_last != cw_pkt_last[drain_index]
            || dr_bits != cw_info[drain_index*54 + drain_beat]) begin
          drain_errors++;
        end
        if (drain_beat == info_beats(drain_index) - 1) begin
          report(drain_errors == 0, $sformatf("codeword %0d: %0d beats differ", drain_index, drain_errors));
          drain_index++;
          drain_beat   = 0;
          drain_errors = 0;
        end else begin
          drain_beat++;
        end
      end
    end

    // Status events in drain order
    if (rst_n && ev_cw_done) begin
      while (event_index < codeword_count && cw_drop[event_index]) begin
        event_index++;
      end
      if (event_index >= codeword_count) begin
        report(1'b0, "event beyond the last codeword");
      end else begin
        report(cw_iters == 4'(cw_iters_expected[event_index]) && ev_cw_limit == cw_limit_expected[event_index]
               && ev_cw_fail == cw_fail_expected[event_index] && cw_chan == cw_chan_expected[event_index]
               && drain_index <= event_index && !(drain_index == event_index && drain_beat != 0),
               $sformatf("event %0d: iterations %0d limit %0d fail %0d, model %0d %0d %0d", event_index,
                         cw_iters, ev_cw_limit, ev_cw_fail, cw_iters_expected[event_index],
                         cw_limit_expected[event_index], cw_fail_expected[event_index]));
        event_index++;
      end
    end

    // Nothing is accepted in reset, and no control output is unknown out of it
    if (!rst_n && ld_ready !== 1'b0) begin
      report(1'b0, "ld_ready not low in reset");
    end
    if (rst_n && $isunknown({ld_ready, dr_valid, ev_cw_done, dec_busy, dec_cycles_max,
                             dr_valid ? {dr_bits, dr_first, dr_last, dr_chan, dr_pkt_last, dr_drop} : 16'd0,
                             ev_cw_done ? {ev_cw_limit, ev_cw_fail, cw_iters, cw_chan} : 9'd0})) begin
      report(1'b0, $sformatf("unknown control output at cycle %0d", cycle));
    end
  end

  // ==========================================================================
  // Reset in mid-traffic
  // ==========================================================================
  longint reset_cycle = -1;
  bit     reset_seen = 1'b0;

  always @(negedge clk) begin
    if (cycle == reset_cycle) begin
      rst_n       = 1'b0;
      reset_seen  = 1'b1;
      ld_valid    = 1'b0;
    end else if (cycle == reset_cycle + 12) begin
      rst_n = 1'b1;
    end
  end

  // ==========================================================================
  // Drain back-pressure
  // ==========================================================================
  always @(posedge clk) begin
    case (phase_ready[current_phase])
      0:       dr_ready <= 1'b1;
      1:       dr_ready <= ($urandom_range(0, 2) != 0);
      default: dr_ready <= ((cycle % 3000) > 2600);
    endcase
  end

  // ==========================================================================
  // Load stream
  // ==========================================================================
  // Load inputs change only at falling edges, so the rising edge sees them stable
  task automatic send_beat(input bit [53:0] data, input bit first, input bit last, input bit drop,
                           input int index, input bit gaps);
    bit accepted;

    if (gaps) begin
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    ld_valid    = 1'b1;
    ld_data     = data;
    ld_first    = first;
    ld_last     = last;
    ld_drop     = drop;
    ld_chan     = cw_chan_expected[index];
    ld_rate     = cw_rate[index];
    ld_pkt_last = cw_pkt_last[index];
    forever begin
      accepted = ld_ready;
      @(negedge clk);
      if (accepted || reset_seen) begin
        break;
      end
    end
    ld_valid = 1'b0;
    ld_drop  = 1'b0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (drain_index < phase_end[current_phase] || dec_busy) begin
      @(negedge clk);
      guard++;
      if (guard > 400000) begin
        $display("FAIL phase %s did not finish", phase_name[current_phase]);
        failed++;
        break;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.txt";
    end
    #1 rst_n = 1'b0;
    read_vectors(path);
    $display("read %0d phases, %0d codewords", phase_count, codeword_count);

    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int phase = 0; phase < phase_count; phase++) begin
      current_phase    = phase;
      cfg_max_iter     = 4'(phase_max_iter[phase]);
      cfg_offset       = 2'(phase_offset[phase]);
      cfg_early_stop   = phase_early[phase][0];
      dec_cycles_clear = 1'b1;
      @(negedge clk);
      dec_cycles_clear = 1'b0;

      reset_seen  = 1'b0;
      reset_cycle = (phase_reset[phase] != 0) ? cycle + phase_reset[phase] : -1;

      for (int index = phase_first[phase]; index < phase_end[phase] && !reset_seen; index++) begin
        if (cw_drop[index]) begin
          send_beat('0, 1'b1, 1'b1, 1'b1, index, phase_gaps[phase][0]);
        end else begin
          for (int beat = 0; beat < 72 && !reset_seen; beat++) begin
            send_beat(cw_beats[index*72 + beat], beat == 0, beat == 71, 1'b0, index, phase_gaps[phase][0]);
          end
        end
      end

      // A reset discards what the phase had not yet delivered
      if (phase_reset[phase] != 0) begin
        while (!reset_seen || !rst_n) begin
          @(negedge clk);
        end
        report(!dec_busy && !dr_valid, $sformatf("phase %s idle after reset", phase_name[phase]));
        $display("phase %s: reset at cycle %0d with %0d of %0d codewords drained", phase_name[phase],
                 reset_cycle, drain_index - phase_first[phase], phase_end[phase] - phase_first[phase]);
        drain_index  = phase_end[phase];
        drain_beat   = 0;
        drain_errors = 0;
        event_index  = phase_end[phase];
      end

      wait_idle();
      while (event_index < phase_end[phase] && cw_drop[event_index]) begin
        event_index++;
      end
      report(event_index == phase_end[phase], $sformatf("phase %s events complete", phase_name[phase]));
      if (phase_interval[phase] != 0) begin
        $display("FIGURE dec_cycles_max %s %0d", phase_name[phase], dec_cycles_max);
        report(dec_cycles_max == 16'(phase_interval[phase]),
               $sformatf("phase %s interval %0d, expected %0d", phase_name[phase], dec_cycles_max,
                         phase_interval[phase]));
      end
      $display("phase %s done at cycle %0d, %0d passed, %0d failed", phase_name[phase], cycle, passed, failed);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
