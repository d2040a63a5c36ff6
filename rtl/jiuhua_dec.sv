// ============================================================================
// jiuhua_dec.sv : layered offset min-sum LDPC decoder
// ============================================================================
module jiuhua_dec (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // settings
  input  logic [3:0]  cfg_max_iter,
  input  logic [1:0]  cfg_offset,
  input  logic        cfg_early_stop,

  // load stream
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [53:0] ld_data,
  input  logic        ld_first,
  input  logic        ld_last,
  input  logic [2:0]  ld_chan,
  input  logic        ld_rate,
  input  logic        ld_pkt_last,
  input  logic        ld_drop,

  // drain stream
  output logic        dr_valid,
  input  logic        dr_ready,
  output logic [8:0]  dr_bits,
  output logic        dr_first,
  output logic        dr_last,
  output logic [2:0]  dr_chan,
  output logic        dr_pkt_last,
  output logic        dr_drop,

  // status
  output logic        ev_cw_done,
  output logic        ev_cw_limit,
  output logic        ev_cw_fail,
  output logic [3:0]  cw_iters,
  output logic [2:0]  cw_chan,
  output logic        dec_busy,
  output logic [15:0] dec_cycles_max,
  input  logic        dec_cycles_clear
);

  localparam logic [6:0] LAST_CIRCULANT = 7'd87;

  function automatic logic [7:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0:    return 8'd0;
      2'd1:    return 8'd72;
      default: return 8'd144;
    endcase
  endfunction


  // Rotation from bit order to check-row order for one third of a circulant
  function automatic logic [4:0] lane_shift(input logic [4:0] shift, input logic [1:0] third);
    logic [5:0] value;
    case (third)
      2'd0:    value = 6'(shift) + 6'd27;
      2'd1:    value = 6'(shift) + 6'd18;
      default: value = 6'(shift) + 6'd9;
    endcase
    return (value >= 6'd27) ? 5'(value - 6'd27) : value[4:0];
  endfunction

  // Rotation back from check-row order to bit order, (9 x third - shift) mod 27
  function automatic logic [4:0] back_shift(input logic [4:0] shift, input logic [1:0] third);
    logic [5:0] value;
    case (third)
      2'd0:    value = 6'd27 - 6'(shift);
      2'd1:    value = 6'd36 - 6'(shift);
      default: value = 6'd45 - 6'(shift);
    endcase
    return (value >= 6'd27) ? 5'(value - 6'd27) : value[4:0];
  endfunction

  // ==========================================================================
  // Memories
  // ==========================================================================
  logic        post_ren;
  logic [7:0]  post_raddr;
  logic [63:0] post_rdata;
  logic        post_wen;
  logic [7:0]  post_waddr;
  logic [62:0] post_wdata;
  logic        chk_ren;
  logic [8:0]  chk_raddr;
  logic [63:0] chk_rdata;
  logic        chk_wen;
  logic [8:0]  chk_waddr;
  logic [53:0] chk_wdata;

  sram_2p_256x32 u_post0 (
    .clk     (clk),
    .a_ren   (post_ren),
    .a_wen   (1'b0),
    .a_addr  (post_raddr),
    .a_wdata (32'd0),
    .a_mask  (32'd0),
    .a_rdata (post_rdata[31:0]),
    .b_ren   (1'b0),
    .b_wen   (post_wen),
    .b_addr  (post_waddr),
    .b_wdata (post_wdata[31:0]),
    .b_mask  ({32{1'b1}}),
    .b_rdata ()
  );

  sram_2p_256x32 u_post1 (
    .clk     (clk),
    .a_ren   (post_ren),
    .a_wen   (1'b0),
    .a_addr  (post_raddr),
    .a_wdata (32'd0),
    .a_mask  (32'd0),
    .a_rdata (post_rdata[63:32]),
    .b_ren   (1'b0),
    .b_wen   (post_wen),
    .b_addr  (post_waddr),
    .b_wdata ({1'b0, post_wdata[62:32]}),
    .b_mask  ({32{1'b1}}),
    .b_rdata ()
  );

  sram_2p_512x32 u_chk0 (
    .clk     (clk),
    .a_ren   (chk_ren),
    .a_wen   (1'b0),
    .a_addr  (chk_raddr),
    .a_wdata (32'd0),
    .a_mask  (32'd0),
    .a_rdata (chk_rdata[31:0]),
    .b_ren   (1'b0),
    .b_wen   (chk_wen),
    .b_addr  (chk_waddr),
    .b_wdata (chk_wdata[31:0]),
    .b_mask  ({32{1'b1}}),
    .b_rdata ()
  );

  sram_2p_512x32 u_chk1 (
    .clk     (clk),
    .a_ren   (chk_ren),
    .a_wen   (1'b0),
    .a_addr  (chk_raddr),
    .a_wdata (32'd0),
    .a_mask  (32'd0),
    .a_rdata (chk_rdata[63:32]),
    .b_ren   (1'b0),
    .b_wen   (chk_wen),
    .b_addr  (chk_waddr),
    .b_wdata ({10'd0, chk_wdata[53:32]}),
    .b_mask  ({32{1'b1}}),
    .b_rdata ()
  );

  // Saturated write-back level, kept ties for the B1 change
  logic [5:0] sat_level;

  tie_const #(.WIDTH(6), .VALUE(6'd63)) u_sat_level (
    .value (sat_level)
  );

  // ==========================================================================
  // Order queue
  // ==========================================================================
  logic [3:0]       queue_valid;
  logic [3:0]       queue_drop;
  logic [3:0]       queue_rate;
  logic [2:0]       queue_chan [0:3];
  logic [3:0]       queue_pkt_last;
  logic [1:0]       queue_slot [0:3];
  logic [3:0]       queue_loaded;
  logic [3:0]       queue_started;
  logic [3:0]       queue_decoded;
  logic [3:0]       queue_limit;
  logic [3:0]       queue_iters [0:3];

  logic [1:0]       queue_write;
  logic [1:0]       queue_decode;
  logic [1:0]       queue_head;
  logic [2:0]       queue_count;
  logic [1:0]       slot_count;
  logic [1:0]       next_slot;

  logic             running;
  logic             loading;
  logic [6:0]       load_beat;
  logic [1:0]       load_entry;
  logic [7:0]       load_base;

  logic             load_accept;
  logic             load_alloc;
  logic             load_write;
  logic [7:0]       load_address;
  logic [62:0]      load_posteriors;

  logic             queue_pop;
  logic             marker_skip;
  logic             codeword_start;
  logic             iteration_final;
  logic             final_satisfied;
  logic [1:0]       final_entry;
  logic [3:0]       final_iteration;

  logic             wb3_valid;

  // ld_ready comes from flops only
  assign ld_ready = running && !wb3_valid && (loading || (slot_count != 2'd3 && queue_count != 3'd4));

  assign load_accept = ld_valid && ld_ready;
  assign load_alloc  = load_accept && !loading;
  assign load_write  = load_accept && (loading || !ld_drop);

  for (genvar lane = 0; lane < 9; lane++) begin : g_load_lane
    assign load_posteriors[lane*7 +: 7] = {ld_data[lane*6 + 5], ld_data[lane*6 +: 6]};
  end

  assign load_address = loading ? load_base + 8'(load_beat) : slot_base(next_slot);
  assign marker_skip  = queue_valid[queue_decode] && queue_drop[queue_decode] && !queue_started[queue_decode];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      loading       <= 1'b0;
      load_beat     <= '0;
      load_entry    <= '0;
      load_base     <= '0;
      queue_valid   <= '0;
      queue_drop    <= '0;
      queue_rate    <= '0;
      queue_pkt_last <= '0;
      queue_loaded  <= '0;
      queue_started <= '0;
      queue_decoded <= '0;
      queue_limit   <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        queue_chan[entry]  <= '0;
        queue_slot[entry]  <= '0;
        queue_iters[entry] <= '0;
      end
      queue_write   <= '0;
      queue_decode  <= '0;
      queue_head    <= '0;
      queue_count   <= '0;
      slot_count    <= '0;
      next_slot     <= '0;
    end else begin
      running <= 1'b1;

      // Allocation by a first beat or a marker
      if (load_alloc) begin
        queue_valid[queue_write]    <= 1'b1;
        queue_drop[queue_write]     <= ld_drop;
        queue_rate[queue_write]     <= ld_rate;
        queue_chan[queue_write]     <= ld_chan;
        queue_pkt_last[queue_write] <= ld_pkt_last;
        queue_slot[queue_write]     <= next_slot;
        queue_loaded[queue_write]   <= 1'b0;
        queue_started[queue_write]  <= 1'b0;
        queue_decoded[queue_write]  <= 1'b0;
        queue_limit[queue_write]    <= 1'b0;
        queue_write                 <= queue_write + 2'd1;
        if (!ld_drop) begin
          loading    <= 1'b1;
          load_beat  <= 7'd1;
          load_entry <= queue_write;
          load_base  <= slot_base(next_slot);
          next_slot  <= (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;
        end
      end

      // Remaining beats
      if (load_accept && loading) begin
        load_beat <= load_beat + 7'd1;
        if (ld_last) begin
          loading                  <= 1'b0;
          queue_loaded[load_entry] <= 1'b1;
        end
      end

      // Decode order
      if (marker_skip) begin
        queue_started[queue_decode] <= 1'b1;
        queue_decoded[queue_decode] <= 1'b1;
        queue_decode                <= queue_decode + 2'd1;
      end else if (codeword_start) begin
        queue_started[queue_decode] <= 1'b1;
        queue_decode                <= queue_decode + 2'd1;
      end

      if (iteration_final) begin
        queue_decoded[final_entry] <= 1'b1;
        queue_limit[final_entry]   <= !final_satisfied;
        queue_iters[final_entry]   <= final_iteration;
      end

      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= queue_head + 2'd1;
      end

      // Occupancy
      queue_count <= queue_count + 3'(load_alloc) - 3'(queue_pop);
      slot_count  <= slot_count + 2'(load_alloc && !ld_drop) - 2'(queue_pop && !queue_drop[queue_head]);
    end
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================
  typedef enum logic [2:0] {
    RS_IDLE,
    RS_LAYER,
    RS_GAP,
    RS_DECIDE,
    RS_WAIT
  } read_state_t;

  read_state_t read_state;
  logic [1:0]  read_entry;
  logic [7:0]  read_base;
  logic        read_rate;
  logic [3:0]  read_limit;
  logic [1:0]  read_offset;
  logic        read_early;
  logic [3:0]  read_iteration;
  logic [6:0]  read_circulant;
  logic [1:0]  read_third;
  logic [3:0]  read_position;
  logic [5:0]  read_since;
  logic [3:0]  read_last_weight;

  logic [6:0]  rom_word;
  logic [4:0]  rom_shift;
  logic [3:0]  rom_weight;
  logic        rom_layer_last;
  logic [6:0]  start_word;
  logic [4:0]  start_shift;
  logic [3:0]  start_weight;
  logic        start_layer_last;
  logic [6:0]  read_ahead;
  logic [6:0]  lookup_word;
  logic [4:0]  lookup_shift;
  logic [3:0]  lookup_weight;
  logic        lookup_layer_last;
  logic [6:0]  ahead_word;
  logic [4:0]  ahead_shift;
  logic [3:0]  ahead_weight;
  logic        ahead_layer_last;
  logic [6:0]  entry_word;
  logic [4:0]  entry_shift;
  logic [3:0]  entry_weight;
  logic        entry_layer_last;

  logic        candidate;
  logic        candidate_held;
  logic [5:0]  weight_wait;
  logic [5:0]  wait_required;
  logic        gap_ok;
  logic        possibly_satisfied;
  logic        iteration_event;
  logic        iteration_event_satisfied;
  logic        decoder_issue;
  logic        new_iteration;
  logic [3:0]  issue_iteration;
  logic [7:0]  issue_base;
  logic        issue_last;
  logic        issue_iteration_last;

  logic        accumulated_ok;
  logic        accumulated_changed;
  logic        cnu_layer_ok;

  assign candidate = queue_valid[queue_decode] && !queue_drop[queue_decode]
                  && queue_loaded[queue_decode] && !queue_started[queue_decode];
  // The ROM entry of the current circulant is held in flops. The entry of the following
  // one is looked up from a registered index into flops of its own, because a circulant
  // lasts at least three cycles. This keeps the ROM out of the read-issue path.
  jiuhua_dec_schedule u_start_rom (
    .rate       (queue_rate[queue_decode]),
    .index      (7'd0),
    .word       (start_word),
    .shift      (start_shift),
    .weight     (start_weight),
    .layer_last (start_layer_last)
  );

  jiuhua_dec_schedule u_read_rom (
    .rate       (read_rate),
    .index      (read_ahead),
    .word       (lookup_word),
    .shift      (lookup_shift),
    .weight     (lookup_weight),
    .layer_last (lookup_layer_last)
  );

  assign rom_word       = (read_state == RS_IDLE) ? start_word : entry_word;
  assign rom_shift      = (read_state == RS_IDLE) ? start_shift : entry_shift;
  assign rom_weight     = (read_state == RS_IDLE) ? start_weight : entry_weight;
  assign rom_layer_last = (read_state == RS_IDLE) ? start_layer_last : entry_layer_last;

  always_ff @(posedge clk) begin
    ahead_word       <= lookup_word;
    ahead_shift      <= lookup_shift;
    ahead_weight     <= lookup_weight;
    ahead_layer_last <= lookup_layer_last;
    if (codeword_start) begin
      entry_word       <= start_word;
      entry_shift      <= start_shift;
      entry_weight     <= start_weight;
      entry_layer_last <= start_layer_last;
    end else if (decoder_issue && read_third == 2'd2) begin
      entry_word       <= ahead_word;
      entry_shift      <= ahead_shift;
      entry_weight     <= ahead_weight;
      entry_layer_last <= ahead_layer_last;
    end
  end

  // Next layer may start 8 cycles after the last read, later after a heavier layer.
  // The bound is registered to keep the weight arithmetic out of the issue path, and a
  // codeword starts only once it has been a candidate for a cycle, so the bound is its own.
  assign weight_wait = (read_last_weight > rom_weight) ? 6'(read_last_weight - rom_weight) * 6'd3 : 6'd0;
  assign gap_ok      = (read_since >= wait_required);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_required  <= 6'd7;
      candidate_held <= 1'b0;
    end else begin
      wait_required  <= (weight_wait > 6'd7) ? weight_wait : 6'd7;
      candidate_held <= candidate;
    end
  end

  assign possibly_satisfied = accumulated_ok && !accumulated_changed && cnu_layer_ok;

  always_comb begin
    decoder_issue = 1'b0;
    new_iteration = 1'b0;
    case (read_state)
      RS_IDLE:   decoder_issue = candidate && candidate_held && gap_ok;
      RS_LAYER:  decoder_issue = 1'b1;
      RS_GAP: begin
        decoder_issue = gap_ok;
        new_iteration = (read_circulant == 7'd0);
      end
      RS_DECIDE: begin
        decoder_issue = gap_ok && !possibly_satisfied;
        new_iteration = 1'b1;
      end
      RS_WAIT: begin
        decoder_issue = gap_ok && iteration_event && !iteration_event_satisfied;
        new_iteration = 1'b1;
      end
      default:   decoder_issue = 1'b0;
    endcase
  end

  assign codeword_start       = decoder_issue && (read_state == RS_IDLE);
  assign issue_iteration      = codeword_start ? 4'd1 : (new_iteration ? read_iteration + 4'd1 : read_iteration);
  assign issue_base           = codeword_start ? slot_base(queue_slot[queue_decode]) : read_base;
  assign issue_last           = rom_layer_last && (read_third == 2'd2);
  assign issue_iteration_last = issue_last && (read_circulant == LAST_CIRCULANT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state       <= RS_IDLE;
      read_entry       <= '0;
      read_base        <= '0;
      read_rate        <= 1'b0;
      read_limit       <= 4'd8;
      read_offset      <= '0;
      read_early       <= 1'b0;
      read_iteration   <= '0;
      read_circulant   <= '0;
      read_ahead       <= 7'd1;
      read_third       <= '0;
      read_position    <= '0;
      read_since       <= 6'd63;
      read_last_weight <= '0;
    end else begin
      if (read_since != 6'd63) begin
        read_since <= read_since + 6'd1;
      end

      // Settings are taken at the first read of a codeword
      if (codeword_start) begin
        read_entry  <= queue_decode;
        read_base   <= issue_base;
        read_rate   <= queue_rate[queue_decode];
        read_limit  <= (cfg_max_iter == 4'd0 || cfg_max_iter > 4'd8) ? 4'd8 : cfg_max_iter;
        read_offset <= cfg_offset;
        read_early  <= cfg_early_stop;
      end

      if (decoder_issue) begin
        read_iteration <= issue_iteration;
        if (read_third == 2'd2) begin
          read_third     <= 2'd0;
          read_circulant <= read_ahead;
          read_ahead     <= (read_ahead == LAST_CIRCULANT) ? 7'd0 : read_ahead + 7'd1;
          read_position  <= issue_last ? 4'd0 : read_position + 4'd1;
        end else begin
          read_third <= read_third + 2'd1;
        end

        if (issue_last) begin
          read_since       <= 6'd0;
          read_last_weight <= rom_weight;
          if (!issue_iteration_last) begin
            read_state <= RS_GAP;
          end else if (issue_iteration == read_limit) begin
            read_state <= RS_IDLE;
          end else if (read_early) begin
            read_state <= RS_DECIDE;
          end else begin
            read_state <= RS_GAP;
          end
        end else begin
          read_state <= RS_LAYER;
        end
      end else if (read_state == RS_DECIDE && gap_ok && possibly_satisfied) begin
        read_state <= RS_WAIT;
      end else if (read_state == RS_WAIT && iteration_event && iteration_event_satisfied) begin
        read_state <= RS_IDLE;
      end
    end
  end

  // ==========================================================================
  // Layer context for the write-back
  // ==========================================================================
  logic [7:0]  context_base;
  logic        context_rate;
  logic [6:0]  context_first;
  logic [6:0]  context_first_word;
  logic [4:0]  context_first_shift;
  logic [3:0]  context_weight;
  logic        context_iteration_end;
  logic [3:0]  context_iteration;
  logic        context_limit;
  logic        context_early;
  logic [1:0]  context_entry;
  logic [1:0]  context_offset;

  always_ff @(posedge clk) begin
    if (decoder_issue && issue_last) begin
      context_base          <= issue_base;
      context_rate          <= read_rate;
      context_weight        <= rom_weight;
      context_iteration_end <= issue_iteration_last;
      context_iteration     <= issue_iteration;
      context_limit         <= (issue_iteration == read_limit);
      context_early         <= read_early;
      context_entry         <= read_entry;
      context_offset        <= read_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (decoder_issue && read_position == 4'd0 && read_third == 2'd0) begin
      context_first       <= read_circulant;
      context_first_word  <= rom_word;
      context_first_shift <= rom_shift;
    end
  end

  // ==========================================================================
  // Drain and final-syndrome sequencer
  // ==========================================================================
  typedef enum logic [2:0] {
    DR_IDLE,
    DR_SYNDROME,
    DR_SYNDROME_WAIT,
    DR_EVENT,
    DR_READ
  } drain_state_t;

  drain_state_t drain_state;
  logic [6:0]   drain_word;
  logic [6:0]   syndrome_circulant;
  logic [1:0]   syndrome_third;

  logic [6:0]   syndrome_ahead;
  logic [6:0]   syndrome_lookup_word;
  logic [4:0]   syndrome_lookup_shift;
  logic         syndrome_lookup_last;
  logic [6:0]   syndrome_ahead_word;
  logic [4:0]   syndrome_ahead_shift;
  logic         syndrome_ahead_last;
  logic [6:0]   syndrome_word;
  logic [4:0]   syndrome_shift;
  logic         syndrome_layer_last;
  logic [1:0]   drain_idle_cycles;
  logic         syndrome_done;
  logic         syndrome_nonzero;
  logic         syndrome_clear;

  logic [2:0]   fifo_count;
  logic [2:0]   drain_inflight;
  logic         drain_credit;
  logic         drain_want;
  logic         drain_issue;
  logic         syndrome_issue;
  logic         marker_issue;
  logic [7:0]   head_base;
  logic [6:0]   drain_words;
  logic         drain_last_word;

  logic         drain_valid_a;
  logic         drain_valid_b;
  logic         drain_valid_c;

  // Entries are looked up one circulant ahead, as on the read side. While idle the lookup
  // points at circulant 0 of the head codeword, which is ready after two idle cycles.
  jiuhua_dec_schedule u_syndrome_rom (
    .rate       (queue_rate[queue_head]),
    .index      (syndrome_ahead),
    .word       (syndrome_lookup_word),
    .shift      (syndrome_lookup_shift),
    .weight     (),
    .layer_last (syndrome_lookup_last)
  );

  always_ff @(posedge clk) begin
    syndrome_ahead_word  <= syndrome_lookup_word;
    syndrome_ahead_shift <= syndrome_lookup_shift;
    syndrome_ahead_last  <= syndrome_lookup_last;
    if (drain_state == DR_IDLE || (syndrome_issue && syndrome_third == 2'd2)) begin
      syndrome_word       <= syndrome_ahead_word;
      syndrome_shift      <= syndrome_ahead_shift;
      syndrome_layer_last <= syndrome_ahead_last;
    end
  end

  assign head_base       = slot_base(queue_slot[queue_head]);
  assign drain_words     = queue_rate[queue_head] ? 7'd54 : 7'd36;
  assign drain_last_word = (drain_word == drain_words - 7'd1);
  assign drain_inflight  = 3'(drain_valid_a) + 3'(drain_valid_b) + 3'(drain_valid_c);
  assign drain_credit    = (fifo_count + drain_inflight) < 3'd4;

  assign marker_issue   = (drain_state == DR_IDLE) && queue_valid[queue_head] && queue_decoded[queue_head]
                       && queue_drop[queue_head] && drain_credit;
  assign drain_want     = (drain_state == DR_READ) && drain_credit;
  assign drain_issue    = drain_want && !decoder_issue;
  assign syndrome_issue = (drain_state == DR_SYNDROME) && !decoder_issue;
  assign queue_pop      = marker_issue || (drain_issue && drain_last_word);
  // The syndrome is cleared in the first idle cycle only. No syndrome word arrives while
  // idle, so a longer clear would change nothing and keep the parity bank clocked.
  assign syndrome_clear = (drain_state == DR_IDLE) && (drain_idle_cycles == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state        <= DR_IDLE;
      drain_word         <= '0;
      drain_idle_cycles  <= '0;
      syndrome_circulant <= '0;
      syndrome_ahead     <= '0;
      syndrome_third     <= '0;
      ev_cw_done         <= 1'b0;
      ev_cw_limit        <= 1'b0;
      ev_cw_fail         <= 1'b0;
      cw_iters           <= '0;
      cw_chan            <= '0;
    end else begin
      ev_cw_done <= 1'b0;
      drain_idle_cycles <= (drain_state != DR_IDLE) ? 2'd0
                         : (drain_idle_cycles == 2'd3) ? 2'd3 : drain_idle_cycles + 2'd1;
      case (drain_state)
        DR_IDLE: begin
          drain_word         <= '0;
          syndrome_circulant <= '0;
          syndrome_ahead     <= '0;
          syndrome_third     <= '0;
          if (queue_valid[queue_head] && queue_decoded[queue_head] && !queue_drop[queue_head]
              && drain_idle_cycles == 2'd3) begin
            drain_state    <= queue_limit[queue_head] ? DR_SYNDROME : DR_EVENT;
            syndrome_ahead <= 7'd1;
          end
        end
        DR_SYNDROME: begin
          if (syndrome_issue) begin
            if (syndrome_third == 2'd2) begin
              syndrome_third     <= 2'd0;
              syndrome_circulant <= syndrome_ahead;
              syndrome_ahead     <= syndrome_ahead + 7'd1;
              if (syndrome_circulant == LAST_CIRCULANT) begin
                drain_state <= DR_SYNDROME_WAIT;
              end
            end else begin
              syndrome_third <= syndrome_third + 2'd1;
            end
          end
        end
        DR_SYNDROME_WAIT: begin
          if (syndrome_done) begin
            drain_state <= DR_EVENT;
          end
        end
        DR_EVENT: begin
          ev_cw_done  <= 1'b1;
          ev_cw_limit <= queue_limit[queue_head];
          ev_cw_fail  <= queue_limit[queue_head] && syndrome_nonzero;
          cw_iters    <= queue_iters[queue_head];
          cw_chan     <= queue_chan[queue_head];
          drain_state <= DR_READ;
        end
        default: begin
          if (drain_issue) begin
            drain_word <= drain_word + 7'd1;
            if (drain_last_word) begin
              drain_state <= DR_IDLE;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read port and stage A
  // ==========================================================================
  logic        dec_valid_a;
  logic        dec_first_iteration_a;
  logic        dec_first_a;
  logic        dec_last_a;
  logic [3:0]  dec_position_a;
  logic [4:0]  dec_shift_a;
  logic        syndrome_valid_a;
  logic [1:0]  syndrome_third_a;
  logic [4:0]  syndrome_shift_a;
  logic        syndrome_last_a;
  logic        syndrome_final_a;
  logic        drain_first_a;
  logic        drain_last_a;
  logic        drain_drop_a;
  logic [2:0]  drain_chan_a;
  logic        drain_pkt_last_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_ren         <= 1'b0;
      chk_ren          <= 1'b0;
      dec_valid_a      <= 1'b0;
      syndrome_valid_a <= 1'b0;
      drain_valid_a    <= 1'b0;
    end else begin
      post_ren         <= decoder_issue || syndrome_issue || drain_issue;
      chk_ren          <= decoder_issue && (issue_iteration != 4'd1);
      dec_valid_a      <= decoder_issue;
      syndrome_valid_a <= syndrome_issue;
      drain_valid_a    <= drain_issue || marker_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (decoder_issue) begin
      post_raddr <= issue_base + 8'(rom_word) + 8'(read_third);
    end else if (syndrome_issue) begin
      post_raddr <= head_base + 8'(syndrome_word) + 8'(syndrome_third);
    end else begin
      post_raddr <= head_base + 8'(drain_word);
    end
    chk_raddr             <= {read_circulant, 1'b0} + 9'(read_circulant) + 9'(read_third);
    dec_first_iteration_a <= (issue_iteration == 4'd1);
    dec_first_a           <= (read_position == 4'd0) && (read_third == 2'd0);
    dec_last_a            <= issue_last;
    dec_position_a        <= read_position;
    dec_shift_a           <= lane_shift(rom_shift, read_third);
    syndrome_third_a      <= syndrome_third;
    syndrome_shift_a      <= syndrome_shift;
    syndrome_last_a       <= syndrome_layer_last && (syndrome_third == 2'd2);
    syndrome_final_a      <= (syndrome_circulant == LAST_CIRCULANT) && (syndrome_third == 2'd2);
    drain_first_a         <= marker_issue || (drain_word == 7'd0);
    drain_last_a          <= marker_issue || drain_last_word;
    drain_drop_a          <= marker_issue;
    drain_chan_a          <= queue_chan[queue_head];
    drain_pkt_last_a      <= queue_pkt_last[queue_head];
  end

  // ==========================================================================
  // Stage B, macro access and bypass compare
  // ==========================================================================
  logic        write_by_decoder;
  logic        bypass_b;
  logic [62:0] bypass_data_b;
  logic        dec_valid_b;
  logic        dec_first_iteration_b;
  logic        dec_first_b;
  logic        dec_last_b;
  logic [3:0]  dec_position_b;
  logic [4:0]  dec_shift_b;
  logic        syndrome_valid_b;
  logic [1:0]  syndrome_third_b;
  logic [4:0]  syndrome_shift_b;
  logic        syndrome_last_b;
  logic        syndrome_final_b;
  logic        drain_first_b;
  logic        drain_last_b;
  logic        drain_drop_b;
  logic [2:0]  drain_chan_b;
  logic        drain_pkt_last_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid_b      <= 1'b0;
      syndrome_valid_b <= 1'b0;
      drain_valid_b    <= 1'b0;
      bypass_b         <= 1'b0;
    end else begin
      dec_valid_b      <= dec_valid_a;
      syndrome_valid_b <= syndrome_valid_a;
      drain_valid_b    <= drain_valid_a;
      bypass_b         <= post_ren && post_wen && (post_raddr == post_waddr);
    end
  end

  // Write data for the bypass, needed only when a read meets a write
  logic bypass_b_clock;
  logic bypass_b_enable;

  assign bypass_b_enable = post_ren && post_wen;

  clock_gate u_cg_bypass_b (
    .clk     (clk),
    .enable  (bypass_b_enable),
    .scan_en (scan_en),
    .gclk    (bypass_b_clock)
  );

  always_ff @(posedge bypass_b_clock) begin
    bypass_data_b <= post_wdata;
  end

  // Stage B fields, read only behind their valid bits
  logic stage_b_clock;
  logic stage_b_enable;

  assign stage_b_enable = dec_valid_a || syndrome_valid_a || drain_valid_a;

  clock_gate u_cg_stage_b (
    .clk     (clk),
    .enable  (stage_b_enable),
    .scan_en (scan_en),
    .gclk    (stage_b_clock)
  );

  always_ff @(posedge stage_b_clock) begin
    dec_first_iteration_b <= dec_first_iteration_a;
    dec_first_b           <= dec_first_a;
    dec_last_b            <= dec_last_a;
    dec_position_b        <= dec_position_a;
    dec_shift_b           <= dec_shift_a;
    syndrome_third_b      <= syndrome_third_a;
    syndrome_shift_b      <= syndrome_shift_a;
    syndrome_last_b       <= syndrome_last_a;
    syndrome_final_b      <= syndrome_final_a;
    drain_first_b         <= drain_first_a;
    drain_last_b          <= drain_last_a;
    drain_drop_b          <= drain_drop_a;
    drain_chan_b          <= drain_chan_a;
    drain_pkt_last_b      <= drain_pkt_last_a;
  end

  // ==========================================================================
  // Stage C, capture and Q value
  // ==========================================================================
  logic [62:0] post_capture;
  logic [53:0] chk_capture;
  logic        bypass_c;
  logic [62:0] bypass_data_c;
  logic        dec_valid_c;
  logic        dec_first_iteration_c;
  logic        dec_first_c;
  logic        dec_last_c;
  logic [3:0]  dec_position_c;
  logic [4:0]  dec_shift_c;
  logic        syndrome_valid_c;
  logic [1:0]  syndrome_third_c;
  logic [4:0]  syndrome_shift_c;
  logic        syndrome_last_c;
  logic        syndrome_final_c;
  logic        drain_first_c;
  logic        drain_last_c;
  logic        drain_drop_c;
  logic [2:0]  drain_chan_c;
  logic        drain_pkt_last_c;

  // Capture flops take the macro outputs with no logic in front. Message words are read
  // from the second iteration on.
  logic stage_c_clock;
  logic stage_c_enable;
  logic chk_capture_clock;
  logic chk_capture_enable;
  logic bypass_c_clock;

  assign stage_c_enable     = dec_valid_b || syndrome_valid_b || drain_valid_b;
  assign chk_capture_enable = dec_valid_b && !dec_first_iteration_b;

  clock_gate u_cg_stage_c (
    .clk     (clk),
    .enable  (stage_c_enable),
    .scan_en (scan_en),
    .gclk    (stage_c_clock)
  );

  clock_gate u_cg_chk_capture (
    .clk     (clk),
    .enable  (chk_capture_enable),
    .scan_en (scan_en),
    .gclk    (chk_capture_clock)
  );

  clock_gate u_cg_bypass_c (
    .clk     (clk),
    .enable  (bypass_b),
    .scan_en (scan_en),
    .gclk    (bypass_c_clock)
  );

  always_ff @(posedge chk_capture_clock) begin
    chk_capture <= chk_rdata[53:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid_c      <= 1'b0;
      syndrome_valid_c <= 1'b0;
      drain_valid_c    <= 1'b0;
      bypass_c         <= 1'b0;
    end else begin
      dec_valid_c      <= dec_valid_b;
      syndrome_valid_c <= syndrome_valid_b;
      drain_valid_c    <= drain_valid_b;
      bypass_c         <= bypass_b;
    end
  end

  always_ff @(posedge bypass_c_clock) begin
    bypass_data_c <= bypass_data_b;
  end

  always_ff @(posedge stage_c_clock) begin
    post_capture          <= post_rdata[62:0];
    dec_first_iteration_c <= dec_first_iteration_b;
    dec_first_c           <= dec_first_b;
    dec_last_c            <= dec_last_b;
    dec_position_c        <= dec_position_b;
    dec_shift_c           <= dec_shift_b;
    syndrome_third_c      <= syndrome_third_b;
    syndrome_shift_c      <= syndrome_shift_b;
    syndrome_last_c       <= syndrome_last_b;
    syndrome_final_c      <= syndrome_final_b;
    drain_first_c         <= drain_first_b;
    drain_last_c          <= drain_last_b;
    drain_drop_c          <= drain_drop_b;
    drain_chan_c          <= drain_chan_b;
    drain_pkt_last_c      <= drain_pkt_last_b;
  end

  logic [62:0] read_posteriors;
  logic [53:0] read_messages;
  logic [8:0]  read_hard;
  logic [71:0] read_difference;

  assign read_posteriors = bypass_c ? bypass_data_c : post_capture;
  assign read_messages   = dec_first_iteration_c ? 54'd0 : chk_capture;

  for (genvar lane = 0; lane < 9; lane++) begin : g_difference_lane
    logic [6:0] posterior;
    logic [5:0] message;

    assign posterior                    = read_posteriors[lane*7 +: 7];
    assign message                      = read_messages[lane*6 +: 6];
    assign read_difference[lane*8 +: 8] = {posterior[6], posterior} - {{2{message[5]}}, message};
    assign read_hard[lane]              = posterior[6];
  end

  // ==========================================================================
  // Stage D, Q saturation and forward rotation
  // ==========================================================================
  logic [71:0]   difference_d;
  logic [8:0]    hard_d;
  logic [62:0]   q_d;
  logic [71:0]   q_word_d;
  logic          dec_valid_d;
  logic          dec_first_d;
  logic          dec_last_d;
  logic [3:0]    dec_position_d;
  logic [4:0]    dec_shift_d;
  logic [27*9-1:0] rotate_in;
  logic [27*9-1:0] rotate_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid_d <= 1'b0;
    end else begin
      dec_valid_d <= dec_valid_c;
    end
  end

  // The difference is saturated after the register, to keep stage C to the bypass and subtraction
  logic stage_d_clock;

  clock_gate u_cg_stage_d (
    .clk     (clk),
    .enable  (dec_valid_c),
    .scan_en (scan_en),
    .gclk    (stage_d_clock)
  );

  always_ff @(posedge stage_d_clock) begin
    difference_d   <= read_difference;
    hard_d         <= read_hard;
    dec_first_d    <= dec_first_c;
    dec_last_d     <= dec_last_c;
    dec_position_d <= dec_position_c;
    dec_shift_d    <= dec_shift_c;
  end

  for (genvar lane = 0; lane < 9; lane++) begin : g_q_lane
    logic [7:0] difference;

    assign difference = difference_d[lane*8 +: 8];

    always_comb begin
      if (!difference[7] && difference[6]) begin
        q_d[lane*7 +: 7] = 7'd63;
      end else if (difference[7] && (difference[6:0] <= 7'h40)) begin
        q_d[lane*7 +: 7] = 7'h41;
      end else begin
        q_d[lane*7 +: 7] = difference[6:0];
      end
    end
  end

  assign q_word_d = {hard_d, q_d};

  for (genvar lane = 0; lane < 27; lane++) begin : g_rotate_lane
    if (lane < 9) begin : g_present
      assign rotate_in[lane*9 +: 9] = {1'b1, q_word_d[63 + lane], q_word_d[lane*7 +: 7]};
    end else begin : g_absent
      assign rotate_in[lane*9 +: 9] = 9'd0;
    end
  end

  jiuhua_dec_rotator #(.WIDTH(9)) u_forward (
    .data_in  (rotate_in),
    .amount   (dec_shift_d),
    .data_out (rotate_out)
  );

  logic [71:0] q_word_tap;
  logic [3:0]  wb2_weight;
  logic        wb2_valid;

  jiuhua_dec_delay u_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .data_in    (q_word_d),
    .weight     (wb2_weight),
    .tap_enable (wb2_valid),
    .data_out   (q_word_tap)
  );

  // ==========================================================================
  // Stage E, check-node update
  // ==========================================================================
  logic [27*9-1:0] rows_e;
  logic            dec_valid_e;
  logic            dec_first_e;
  logic            dec_last_e;
  logic [3:0]      dec_position_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid_e <= 1'b0;
    end else begin
      dec_valid_e <= dec_valid_d;
    end
  end

  logic stage_e_clock;

  clock_gate u_cg_stage_e (
    .clk     (clk),
    .enable  (dec_valid_d),
    .scan_en (scan_en),
    .gclk    (stage_e_clock)
  );

  always_ff @(posedge stage_e_clock) begin
    rows_e         <= rotate_out;
    dec_first_e    <= dec_first_d;
    dec_last_e     <= dec_last_d;
    dec_position_e <= dec_position_d;
  end

  logic [3:0]      wb1_position;
  logic [1:0]      wb1_offset;
  logic [27*6-1:0] select_rows;

  jiuhua_dec_cnu u_cnu (
    .clk             (clk),
    .scan_en         (scan_en),
    .in_valid        (dec_valid_e),
    .in_first        (dec_first_e),
    .in_last         (dec_last_e),
    .in_position     (dec_position_e),
    .in_rows         (rows_e),
    .layer_ok        (cnu_layer_ok),
    .select_position (wb1_position),
    .select_offset   (wb1_offset),
    .select_rows     (select_rows)
  );

  // ==========================================================================
  // Write-back stage 1, message selection per check row
  // ==========================================================================
  logic        wb1_active;
  logic [6:0]  wb1_circulant;
  logic [1:0]  wb1_third;
  logic [7:0]  wb1_base;
  logic        wb1_rate;
  logic [3:0]  wb1_weight;
  logic        wb1_iteration_end;
  logic [3:0]  wb1_iteration;
  logic        wb1_limit;
  logic        wb1_early;
  logic [1:0]  wb1_entry;
  logic [6:0]  wb1_word;
  logic [4:0]  wb1_shift;
  logic [6:0]  wb1_ahead;
  logic [6:0]  wb_lookup_word;
  logic [4:0]  wb_lookup_shift;
  logic [6:0]  wb_ahead_word;
  logic [4:0]  wb_ahead_shift;
  logic        wb1_last;
  logic        wb_start;

  // Entries are looked up one circulant ahead, as on the read side
  jiuhua_dec_schedule u_write_rom (
    .rate       (wb1_rate),
    .index      (wb1_ahead),
    .word       (wb_lookup_word),
    .shift      (wb_lookup_shift),
    .weight     (),
    .layer_last ()
  );

  always_ff @(posedge clk) begin
    wb_ahead_word  <= wb_lookup_word;
    wb_ahead_shift <= wb_lookup_shift;
  end

  assign wb_start = dec_valid_e && dec_last_e;
  assign wb1_last = wb1_active && (wb1_position == wb1_weight - 4'd1) && (wb1_third == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb1_active <= 1'b0;
    end else if (wb_start) begin
      wb1_active <= 1'b1;
    end else if (wb1_last) begin
      wb1_active <= 1'b0;
    end
  end

  // Layer fields, taken at the start of a write-back
  logic wb1_layer_clock;

  clock_gate u_cg_wb1_layer (
    .clk     (clk),
    .enable  (wb_start),
    .scan_en (scan_en),
    .gclk    (wb1_layer_clock)
  );

  always_ff @(posedge wb1_layer_clock) begin
    wb1_base          <= context_base;
    wb1_rate          <= context_rate;
    wb1_weight        <= context_weight;
    wb1_iteration_end <= context_iteration_end;
    wb1_iteration     <= context_iteration;
    wb1_limit         <= context_limit;
    wb1_early         <= context_early;
    wb1_entry         <= context_entry;
    wb1_offset        <= context_offset;
  end

  // Circulant fields, stepped after the last third of each circulant
  logic wb1_step_clock;
  logic wb1_step_enable;

  assign wb1_step_enable = wb_start || (wb1_active && wb1_third == 2'd2);

  clock_gate u_cg_wb1_step (
    .clk     (clk),
    .enable  (wb1_step_enable),
    .scan_en (scan_en),
    .gclk    (wb1_step_clock)
  );

  always_ff @(posedge wb1_step_clock) begin
    if (wb_start) begin
      wb1_circulant <= context_first;
      wb1_ahead     <= context_first + 7'd1;
      wb1_word      <= context_first_word;
      wb1_shift     <= context_first_shift;
      wb1_position  <= 4'd0;
    end else begin
      wb1_circulant <= wb1_ahead;
      wb1_ahead     <= wb1_ahead + 7'd1;
      wb1_word      <= wb_ahead_word;
      wb1_shift     <= wb_ahead_shift;
      wb1_position  <= wb1_position + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb1_third <= 2'd0;
    end else if (wb1_active) begin
      wb1_third <= (wb1_third == 2'd2) ? 2'd0 : wb1_third + 2'd1;
    end
  end

  // ==========================================================================
  // Write-back stage 2, backward rotation
  // ==========================================================================
  logic [27*6-1:0] wb2_rows;
  logic [4:0]      wb2_amount;
  logic [7:0]      wb2_address;
  logic [8:0]      wb2_message_address;
  logic            wb2_first;
  logic            wb2_layer_ok;
  logic            wb2_iteration_end;
  logic [3:0]      wb2_iteration;
  logic            wb2_limit;
  logic            wb2_early;
  logic [1:0]      wb2_entry;
  logic [27*6-1:0] back_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb2_valid <= 1'b0;
    end else begin
      wb2_valid <= wb1_active;
    end
  end

  logic wb2_clock;

  clock_gate u_cg_wb2 (
    .clk     (clk),
    .enable  (wb1_active),
    .scan_en (scan_en),
    .gclk    (wb2_clock)
  );

  always_ff @(posedge wb2_clock) begin
    wb2_rows            <= select_rows;
    wb2_amount          <= back_shift(wb1_shift, wb1_third);
    wb2_address         <= wb1_base + 8'(wb1_word) + 8'(wb1_third);
    wb2_message_address <= {wb1_circulant, 1'b0} + 9'(wb1_circulant) + 9'(wb1_third);
    wb2_first           <= (wb1_position == 4'd0) && (wb1_third == 2'd0);
    wb2_layer_ok        <= cnu_layer_ok;
    wb2_iteration_end   <= wb1_iteration_end && wb1_last;
    wb2_iteration       <= wb1_iteration;
    wb2_limit           <= wb1_limit;
    wb2_early           <= wb1_early;
    wb2_entry           <= wb1_entry;
    wb2_weight          <= wb1_weight;
  end

  jiuhua_dec_rotator #(.WIDTH(6)) u_backward (
    .data_in  (wb2_rows),
    .amount   (wb2_amount),
    .data_out (back_rows)
  );

  // ==========================================================================
  // Write-back stage 3, posterior and message update
  // ==========================================================================
  logic [53:0] wb3_messages;
  logic [7:0]  wb3_address;
  logic [8:0]  wb3_message_address;
  logic        wb3_first;
  logic        wb3_layer_ok;
  logic        wb3_iteration_end;
  logic [3:0]  wb3_iteration;
  logic        wb3_limit;
  logic        wb3_early;
  logic [1:0]  wb3_entry;
  logic [62:0] update_posteriors;
  logic [53:0] update_messages;
  logic        update_changed;
  logic        iteration_ok;
  logic        iteration_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb3_valid <= 1'b0;
    end else begin
      wb3_valid <= wb2_valid;
    end
  end

  logic wb3_clock;

  clock_gate u_cg_wb3 (
    .clk     (clk),
    .enable  (wb2_valid),
    .scan_en (scan_en),
    .gclk    (wb3_clock)
  );

  always_ff @(posedge wb3_clock) begin
    wb3_messages        <= back_rows[9*6-1:0];
    wb3_address         <= wb2_address;
    wb3_message_address <= wb2_message_address;
    wb3_first           <= wb2_first;
    wb3_layer_ok        <= wb2_layer_ok;
    wb3_iteration_end   <= wb2_iteration_end;
    wb3_iteration       <= wb2_iteration;
    wb3_limit           <= wb2_limit;
    wb3_early           <= wb2_early;
    wb3_entry           <= wb2_entry;
  end

  jiuhua_dec_update u_update (
    .messages     (wb3_messages),
    .q_word       (q_word_tap),
    .sat_level    (sat_level),
    .posteriors   (update_posteriors),
    .new_messages (update_messages),
    .changed      (update_changed)
  );

  // Iteration status
  assign iteration_ok      = accumulated_ok && (!wb3_first || wb3_layer_ok);
  assign iteration_changed = accumulated_changed || update_changed;
  assign final_satisfied   = iteration_ok && !iteration_changed;
  assign iteration_final   = wb3_valid && wb3_iteration_end && (wb3_limit || (wb3_early && final_satisfied));
  assign final_entry       = wb3_entry;
  assign final_iteration   = wb3_iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated_ok            <= 1'b1;
      accumulated_changed       <= 1'b0;
      iteration_event           <= 1'b0;
      iteration_event_satisfied <= 1'b0;
    end else begin
      iteration_event <= wb3_valid && wb3_iteration_end;
      if (wb3_valid) begin
        if (wb3_iteration_end) begin
          accumulated_ok            <= 1'b1;
          accumulated_changed       <= 1'b0;
          iteration_event_satisfied <= final_satisfied;
        end else begin
          accumulated_ok      <= iteration_ok;
          accumulated_changed <= iteration_changed;
        end
      end
    end
  end

  // ==========================================================================
  // Write ports
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_wen         <= 1'b0;
      chk_wen          <= 1'b0;
      write_by_decoder <= 1'b0;
    end else begin
      post_wen         <= wb3_valid || load_write;
      chk_wen          <= wb3_valid;
      write_by_decoder <= wb3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb3_valid) begin
      post_waddr <= wb3_address;
      post_wdata <= update_posteriors;
    end else begin
      post_waddr <= load_address;
      post_wdata <= load_posteriors;
    end
  end

  // Message writes come from the write-back alone
  logic chk_write_clock;

  clock_gate u_cg_chk_write (
    .clk     (clk),
    .enable  (wb3_valid),
    .scan_en (scan_en),
    .gclk    (chk_write_clock)
  );

  always_ff @(posedge chk_write_clock) begin
    chk_waddr <= wb3_message_address;
    chk_wdata <= update_messages;
  end

  // ==========================================================================
  // Final syndrome
  // ==========================================================================
  logic [8:0] capture_signs;

  for (genvar lane = 0; lane < 9; lane++) begin : g_sign
    assign capture_signs[lane] = read_posteriors[lane*7 + 6];
  end

  jiuhua_dec_syndrome u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (syndrome_clear),
    .in_valid      (syndrome_valid_c),
    .in_hard       (capture_signs),
    .in_third      (syndrome_third_c),
    .in_shift      (syndrome_shift_c),
    .in_layer_last (syndrome_last_c),
    .in_final      (syndrome_final_c),
    .done          (syndrome_done),
    .nonzero       (syndrome_nonzero)
  );

  // ==========================================================================
  // Drain buffer
  // ==========================================================================
  logic [15:0] fifo_data [0:3];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic        fifo_push;
  logic        fifo_pop;
  logic [15:0] fifo_head;

  assign fifo_push = drain_valid_c;
  assign fifo_pop  = dr_valid && dr_ready;
  assign fifo_head = fifo_data[fifo_read];

  for (genvar entry = 0; entry < 4; entry++) begin : g_fifo
    logic        entry_clock;
    logic        entry_enable;
    logic [15:0] data;

    assign entry_enable     = fifo_push && (fifo_write == 2'(entry));
    assign fifo_data[entry] = data;

    clock_gate u_cg_fifo_entry (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= {drain_drop_c, drain_pkt_last_c, drain_chan_c, drain_last_c, drain_first_c,
                 drain_drop_c ? 9'd0 : capture_signs};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  assign dr_valid    = (fifo_count != 3'd0);
  assign dr_bits     = fifo_head[8:0];
  assign dr_first    = fifo_head[9];
  assign dr_last     = fifo_head[10];
  assign dr_chan     = fifo_head[13:11];
  assign dr_pkt_last = fifo_head[14];
  assign dr_drop     = fifo_head[15];

  assign dec_busy = loading || (queue_count != 3'd0) || (fifo_count != 3'd0);

  // ==========================================================================
  // Throughput counter
  // ==========================================================================
  logic [15:0] interval_count;
  logic        interval_armed;
  logic        next_loaded_note;
  logic        next_loaded;
  logic        interval_record;

  always_comb begin
    next_loaded = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      if (queue_valid[entry] && !queue_drop[entry] && queue_loaded[entry] && !queue_started[entry]
          && !(codeword_start && 2'(entry) == queue_decode)) begin
        next_loaded = 1'b1;
      end
    end
  end

  // interval_count already holds the interval to a first read issued in the next cycle
  assign interval_record = codeword_start && interval_armed && next_loaded_note;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count   <= '0;
      interval_armed   <= 1'b0;
      next_loaded_note <= 1'b0;
      dec_cycles_max   <= '0;
    end else begin
      if (codeword_start) begin
        interval_count <= 16'd1;
        interval_armed <= 1'b1;
      end else if (interval_count != 16'hffff) begin
        interval_count <= interval_count + 16'd1;
      end
      if (decoder_issue && (codeword_start || new_iteration) && read_circulant == 7'd0 && read_third == 2'd0) begin
        next_loaded_note <= next_loaded;
      end

      if (dec_cycles_clear) begin
        dec_cycles_max <= interval_record ? interval_count : 16'd0;
      end else if (interval_record && interval_count > dec_cycles_max) begin
        dec_cycles_max <= interval_count;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [215:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (post_wen && write_by_decoder) begin
        pending[post_waddr] <= 1'b0;
      end
      if (dec_valid_a) begin
        pending[post_raddr] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      // Decoder reads never overtake a pending write-back except through the bypass
      assert (!dec_valid_a || !pending[post_raddr] || (post_wen && write_by_decoder && post_waddr == post_raddr));

      // One write-back at a time
      assert (!wb_start || !wb1_active || wb1_last);

      // Load framing
      assert (!load_accept || (ld_first == !loading));
      assert (!load_accept || !loading || (ld_last == (load_beat == 7'd71)));
      assert (!load_accept || !ld_drop || (ld_first && ld_last));

      // Drain buffer never overflows
      assert (!fifo_push || fifo_count != 3'd4 || fifo_pop);
    end
  end

endmodule
