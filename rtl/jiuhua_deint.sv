// ============================================================================
// jiuhua_deint.sv : codeword assembly in a pool of LLR blocks
// ============================================================================
module jiuhua_deint
  import jiuhua_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst_n,

  // column groups from the equalizer
  input  logic                       grp_valid,
  input  logic [2:0]                 grp_chan,
  input  logic [FRAME_CFG_WIDTH-1:0] grp_cfg,
  input  logic                       grp_last,
  input  logic [287:0]               grp_llr,
  input  logic                       frm_start,

  // symbols leaving the synchronizer
  input  logic                       sym_valid,
  input  logic [2:0]                 sym_chan,
  input  logic                       sym_kind,

  // channel enables from CH_CFG
  input  logic [7:0]                 cfg_ch_enable,

  // load stream to the decoder
  output logic                       ld_valid,
  input  logic                       ld_ready,
  output logic [53:0]                ld_data,
  output logic                       ld_first,
  output logic                       ld_last,
  output logic [2:0]                 ld_chan,
  output logic                       ld_rate,
  output logic                       ld_pkt_last,
  output logic                       ld_drop,

  // drop event and cuts not yet served
  output logic                       ev_cw_drop,
  output logic [2:0]                 ev_drop_chan,
  output logic [7:0]                 cut_pending
);

  localparam int         BLOCKS         = 128;
  localparam logic [9:0] CODEWORD_LLRS  = 10'd648;
  localparam int         GROUP_WORDS    = 8;
  localparam int         SYMBOL_WORDS   = 48;

  typedef enum logic [2:0] {
    W_IDLE,
    W_SETUP,
    W_PLAN,
    W_ALIGN,
    W_WRITE,
    W_SEGEND,
    W_CLOSE
  } writer_state_t;

  // ==========================================================================
  // Channel state
  // ==========================================================================
  logic       chan_open    [CHANNELS];
  logic       chan_discard [CHANNELS];
  logic [7:0] chan_index   [CHANNELS];
  logic [9:0] chan_fill    [CHANNELS];
  logic [4:0] chan_held    [CHANNELS];
  logic [6:0] chan_head    [CHANNELS];
  logic [6:0] chan_tail    [CHANNELS];
  logic [7:0] chan_total   [CHANNELS];
  logic       chan_rate    [CHANNELS];

  // ==========================================================================
  // Channel enables and cuts
  // ==========================================================================
  logic [7:0] enabled;
  logic [7:0] cut_request;
  logic [2:0] cut_chan;

  // An LTF that the synchronizer has sent and whose frame start has not yet
  // arrived is in flight. A cut while it is in flight makes it stale, and
  // its frame start is then not taken, even when EN is set again before it
  // arrives. A channel has at most one LTF in flight, since its next symbol
  // leaves the synchronizer 160 samples later (14,080 cycles at one sample
  // per 88 cycles). Its first data symbol also ends the flight, and its next
  // LTF the stale mark, should a frame start never come.
  logic [7:0] ltf_flight;
  logic [7:0] ltf_stale;
  logic [7:0] ltf_sent;
  logic [7:0] data_sent;
  logic [7:0] start_seen;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      ltf_sent[c]   = sym_valid && sym_kind == SYM_LTF && sym_chan == 3'(c);
      data_sent[c]  = sym_valid && sym_kind == SYM_DATA && sym_chan == 3'(c);
      start_seen[c] = frm_start && grp_chan == 3'(c);
    end
  end

  assign cut_pending = cut_request;

  always_comb begin
    cut_chan = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (cut_request[c]) begin
        cut_chan = 3'(c);
      end
    end
  end

  // ==========================================================================
  // Pool
  // ==========================================================================
  logic [BLOCKS-1:0] free_map;
  logic [6:0]        next_table [BLOCKS];
  logic [6:0]        first_free;
  logic              any_free;
  logic [6:0]        pending_head;
  logic [7:0]        pending_count;

  // Lowest free block, registered, so a block freed at the end of cycle t is
  // seen from cycle t + 2. It is found in groups of 8 and then of 4 and 4, as
  // a single priority chain over 128 bits is too slow.
  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    lowest_of_8 = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_8 = 3'(i);
      end
    end
  endfunction

  function automatic logic [1:0] lowest_of_4(input logic [3:0] bits);
    lowest_of_4 = '0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_4 = 2'(i);
      end
    end
  endfunction

  logic [15:0] octet_free;
  logic [2:0]  octet_lowest [16];
  logic [3:0]  quarter_free;
  logic [1:0]  quarter_octet [4];
  logic [4:0]  quarter_lowest [4];
  logic [1:0]  lowest_quarter;
  logic [6:0]  lowest_free;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      octet_free[g]   = |free_map[8 * g +: 8];
      octet_lowest[g] = lowest_of_8(free_map[8 * g +: 8]);
    end
    for (int q = 0; q < 4; q++) begin
      quarter_free[q]   = |octet_free[4 * q +: 4];
      quarter_octet[q]  = lowest_of_4(octet_free[4 * q +: 4]);
      quarter_lowest[q] = {quarter_octet[q], octet_lowest[4 * q + int'(quarter_octet[q])]};
    end
    lowest_quarter = lowest_of_4(quarter_free);
    lowest_free    = {lowest_quarter, quarter_lowest[lowest_quarter]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_free <= '0;
      any_free   <= 1'b0;
    end else begin
      first_free <= lowest_free;
      any_free   <= |free_map;
    end
  end

  // ==========================================================================
  // Writer registers
  // ==========================================================================
  writer_state_t              wstate;
  logic [319:0]               group_bits;
  logic [63:0]                previous;
  logic [2:0]                 shifted;
  logic [2:0]                 chan;
  logic [FRAME_CFG_WIDTH-1:0] cfg;
  logic                       close_after;
  logic                       reopen;
  logic                       cut;
  logic [5:0]                 left;
  logic [5:0]                 position;
  logic [5:0]                 seg_len;
  logic                       seg_write;
  logic                       seg_dropped;
  logic                       seg_counts;
  logic                       seg_fills;
  logic [5:0]                 word;
  logic [5:0]                 first_word;
  logic [5:0]                 last_word;
  logic [11:0]                seg_start;
  logic [5:0]                 first_bit;
  logic [5:0]                 end_bit;
  logic [6:0]                 funnel_right;
  logic [2:0]                 aligned_at;
  logic [3:0]                 group_writes;
  logic [5:0]                 symbol_writes;
  logic [2:0]                 group_count;
  logic                       block_due;
  logic                       at_last;

  // ==========================================================================
  // Group, frame start and cut intake
  // ==========================================================================
  logic intake;
  logic take_group;
  logic take_start;
  logic take_cut;

  assign intake     = wstate == W_IDLE || wstate == W_CLOSE;
  assign take_group = intake && grp_valid && int'(grp_chan) < CHANNELS && cfg_ch_enable[grp_chan];
  assign take_start = intake && frm_start && int'(grp_chan) < CHANNELS && cfg_ch_enable[grp_chan]
                      && !ltf_stale[grp_chan];
  assign take_cut   = intake && !grp_valid && !frm_start && cut_request != '0;

  // ==========================================================================
  // Segment set-up
  // ==========================================================================
  logic [7:0]  total;
  logic [9:0]  room;
  logic [5:0]  length;
  logic [11:0] start_bit;
  logic [11:0] stop_bit;
  logic [8:0]  group_bit;
  logic        writable;

  assign total     = (cfg[10:3] == 8'd0) ? 8'd1 : cfg[10:3];
  assign room      = CODEWORD_LLRS - chan_fill[chan];
  assign length    = (10'(left) < room) ? left : 6'(room);
  assign start_bit = 12'(chan_fill[chan]) * 12'd6;
  assign stop_bit  = seg_start + 12'(seg_len) * 12'd6 - 12'd1;
  assign group_bit = 9'(position) * 9'd6;
  assign writable  = chan_open[chan] && chan_index[chan] < total && !chan_discard[chan];

  // ==========================================================================
  // Word write
  // ==========================================================================
  logic [3:0]   block_index;
  logic         need_block;
  logic         drop_now;
  logic         write_word;
  logic [6:0]   write_block;
  logic [127:0] window;
  logic [63:0]  write_data;
  logic [5:0]   mask_low;
  logic [5:0]   mask_high;
  logic [63:0]  write_mask;
  logic         pkt_last_now;

  assign block_index  = word[5:2];
  assign need_block   = block_due;
  assign drop_now     = wstate == W_WRITE && need_block && !any_free;
  assign write_word   = wstate == W_WRITE && !drop_now;
  assign write_block  = need_block ? first_free : chan_tail[chan];
  assign window       = {group_bits[63:0], previous};
  assign write_data   = 64'(window >> funnel_right);
  assign mask_low     = (word == first_word) ? first_bit : 6'd0;
  assign mask_high    = (word == last_word) ? end_bit : 6'd63;
  assign write_mask   = ({64{1'b1}} << mask_low) & ({64{1'b1}} >> (6'd63 - mask_high));
  assign pkt_last_now = chan_index[chan] == total - 8'd1;

  // ==========================================================================
  // Frame close
  // ==========================================================================
  logic close_drop;

  assign close_drop = chan_open[chan] && chan_index[chan] < chan_total[chan]
                      && !(chan_discard[chan] && chan_index[chan] == chan_total[chan] - 8'd1);

  // ==========================================================================
  // Queue
  // ==========================================================================
  logic       push;
  logic       push_drop;
  logic       push_pkt_last;
  logic       push_rate;
  logic       head_valid;
  logic       head_drop;
  logic       head_pkt_last;
  logic       head_rate;
  logic [2:0] head_chan;
  logic [6:0] head_block;
  logic       pop;
  logic       complete;

  assign complete      = wstate == W_SEGEND && seg_write && !seg_dropped && seg_fills;
  assign push          = complete || drop_now || (wstate == W_CLOSE && close_drop);
  assign push_drop     = !complete;
  assign push_pkt_last = (wstate == W_CLOSE) ? 1'b1 : pkt_last_now;
  assign push_rate     = (wstate == W_CLOSE) ? chan_rate[chan] : cfg[2];

  jiuhua_deint_queue #(.DEPTH(24), .CHANNELS(CHANNELS)) u_queue (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .push          (push),
    .push_drop     (push_drop),
    .push_pkt_last (push_pkt_last),
    .push_rate     (push_rate),
    .push_chan     (chan),
    .push_head     (chan_head[chan]),
    .head_valid    (head_valid),
    .head_drop     (head_drop),
    .head_pkt_last (head_pkt_last),
    .head_rate     (head_rate),
    .head_chan     (head_chan),
    .head_block    (head_block),
    .pop           (pop)
  );

  // ==========================================================================
  // Load engine
  // ==========================================================================
  logic        read_issue;
  logic [8:0]  read_addr;
  logic [6:0]  chain_next;
  logic [2:0]  read_pending;
  logic [63:0] read_word;
  logic [6:0]  chain_block;
  logic        load_free;

  jiuhua_deint_load u_load (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .entry_valid    (head_valid),
    .entry_drop     (head_drop),
    .entry_pkt_last (head_pkt_last),
    .entry_rate     (head_rate),
    .entry_chan     (head_chan),
    .entry_head     (head_block),
    .entry_take     (pop),
    .port_free      (wstate != W_WRITE),
    .read_issue     (read_issue),
    .read_addr      (read_addr),
    .read_valid     (read_pending[2]),
    .read_word      (read_word),
    .chain_block    (chain_block),
    .chain_next     (chain_next),
    .block_free     (load_free),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_data        (ld_data),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_chan        (ld_chan),
    .ld_rate        (ld_rate),
    .ld_pkt_last    (ld_pkt_last),
    .ld_drop        (ld_drop)
  );

  // ==========================================================================
  // LLR memory
  // ==========================================================================
  logic        mem_ren;
  logic        mem_wen;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_mask;
  logic [63:0] mem_rdata;

  sram_1p_512x64 u_llr (
    .clk   (clk),
    .ren   (mem_ren),
    .wen   (mem_wen),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .mask  (mem_mask),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ren      <= 1'b0;
      mem_wen      <= 1'b0;
      read_pending <= '0;
    end else begin
      mem_ren      <= read_issue;
      mem_wen      <= write_word;
      read_pending <= {read_pending[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      mem_addr <= {write_block, word[1:0]};
    end else if (read_issue) begin
      mem_addr <= read_addr;
    end
  end

  logic write_clock;
  logic read_word_clock;

  clock_gate u_cg_write (
    .clk     (clk),
    .enable  (write_word),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  // The macro's read word appears a cycle after its read
  clock_gate u_cg_read_word (
    .clk     (clk),
    .enable  (read_pending[1]),
    .scan_en (scan_en),
    .gclk    (read_word_clock)
  );

  always_ff @(posedge write_clock) begin
    mem_wdata <= write_data;
    mem_mask  <= write_mask;
  end

  always_ff @(posedge read_word_clock) begin
    read_word <= mem_rdata;
  end

  // ==========================================================================
  // Pool update: allocation, splicing and the walker
  // ==========================================================================
  logic       allocate;
  logic       splice;
  logic       walk;
  logic [6:0] walk_next;
  logic       load_chain;
  logic [6:0] chain_addr;

  assign allocate   = write_word && need_block;
  assign splice     = (drop_now || (wstate == W_CLOSE && close_drop)) && chan_held[chan] != 5'd0;
  assign load_chain = read_issue && read_addr[1:0] == 2'd3;
  assign walk       = pending_count != 8'd0 && !splice && !load_chain;
  assign chain_addr = load_chain ? chain_block : pending_head;
  assign walk_next  = chain_next;

  // Link writes land in the table a cycle late, through a register, so that
  // each entry's clock gate sees a registered enable. A read of the entry in
  // that cycle takes the registered link instead.
  logic       link_write;
  logic [6:0] link_block;
  logic [6:0] link_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_write <= 1'b0;
    end else begin
      link_write <= (allocate && chan_held[chan] != 5'd0) || splice;
    end
  end

  always_ff @(posedge clk) begin
    link_block <= chan_tail[chan];
    link_next  <= splice ? pending_head : first_free;
  end

  assign chain_next = (link_write && link_block == chain_addr) ? link_next : next_table[chain_addr];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_link
    logic       link_clock;
    logic [6:0] held;

    clock_gate u_cg_link (
      .clk     (clk),
      .enable  (link_write && link_block == 7'(b)),
      .scan_en (scan_en),
      .gclk    (link_clock)
    );

    always_ff @(posedge link_clock) begin
      held <= link_next;
    end

    assign next_table[b] = held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map      <= '1;
      pending_head  <= '0;
      pending_count <= '0;
    end else begin
      if (allocate) begin
        free_map[first_free] <= 1'b0;
      end
      if (load_free) begin
        free_map[chain_block] <= 1'b1;
      end
      if (walk) begin
        free_map[pending_head] <= 1'b1;
        pending_head           <= walk_next;
        pending_count          <= pending_count - 8'd1;
      end
      if (splice) begin
        pending_head  <= chan_head[chan];
        pending_count <= pending_count + 8'(chan_held[chan]);
      end
    end
  end

  // ==========================================================================
  // Writer
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wstate        <= W_IDLE;
      chan          <= '0;
      reopen        <= 1'b0;
      cut           <= 1'b0;
      enabled       <= '0;
      cut_request   <= '0;
      ltf_flight    <= '0;
      ltf_stale     <= '0;
      left          <= '0;
      position      <= '0;
      seg_dropped   <= 1'b0;
      word          <= '0;
      ev_cw_drop    <= 1'b0;
      ev_drop_chan  <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        chan_open[c]    <= 1'b0;
        chan_discard[c] <= 1'b0;
        chan_held[c]    <= '0;
      end
    end else begin
      ev_cw_drop <= drop_now || (wstate == W_CLOSE && close_drop && !cut);
      if (drop_now || wstate == W_CLOSE) begin
        ev_drop_chan <= chan;
      end

      case (wstate)
        W_SETUP: begin
          seg_dropped <= 1'b0;
          wstate      <= W_PLAN;
        end

        W_PLAN: begin
          word <= seg_start[11:6];
          if (!seg_write) begin
            wstate <= W_SEGEND;
          end else if (shifted == group_bit[8:6] + 3'(group_bit[5:0] > seg_start[5:0])) begin
            wstate <= W_WRITE;
          end else begin
            wstate <= W_ALIGN;
          end
        end

        W_ALIGN: begin
          if (shifted + 3'd1 == aligned_at) begin
            wstate <= W_WRITE;
          end
        end

        W_WRITE: begin
          if (drop_now) begin
            chan_discard[chan] <= 1'b1;
            chan_held[chan]    <= '0;
            seg_dropped        <= 1'b1;
            wstate             <= W_SEGEND;
          end else begin
            if (need_block) begin
              chan_held[chan] <= chan_held[chan] + 5'd1;
            end
            if (at_last) begin
              wstate <= W_SEGEND;
            end else begin
              word <= word + 6'd1;
            end
          end
        end

        W_SEGEND: begin
          left     <= left - seg_len;
          position <= position + seg_len;
          if (seg_counts && seg_fills) begin
            chan_held[chan]    <= '0;
            chan_discard[chan] <= 1'b0;
          end
          if (left != seg_len) begin
            wstate <= W_SETUP;
          end else if (close_after) begin
            wstate <= W_CLOSE;
          end else begin
            wstate <= W_IDLE;
          end
        end

        W_CLOSE: begin
          chan_open[chan]    <= reopen;
          chan_discard[chan] <= 1'b0;
          chan_held[chan]    <= '0;
          wstate             <= W_IDLE;
        end

        default: begin
          wstate <= W_IDLE;
        end
      endcase

      // Intake, also in W_CLOSE, because a cut can start in the cycle before
      // a group and must not delay it
      if (take_group) begin
        wstate      <= W_SETUP;
        chan        <= grp_chan;
        reopen      <= 1'b0;
        cut         <= 1'b0;
        position    <= '0;
        left        <= grp_cfg[1] ? 6'd48 : (grp_cfg[0] ? 6'd24 : 6'd12);
      end else if (take_start) begin
        wstate <= W_CLOSE;
        chan   <= grp_chan;
        reopen <= 1'b1;
        cut    <= 1'b0;
      end else if (take_cut) begin
        wstate <= W_CLOSE;
        chan   <= cut_chan;
        reopen <= 1'b0;
        cut    <= 1'b1;
      end

      // A falling enable cuts the channel's frame at the next intake. Groups
      // and frame starts of a disabled channel are ignored meanwhile.
      enabled <= cfg_ch_enable & 8'((1 << CHANNELS) - 1);
      for (int c = 0; c < CHANNELS; c++) begin
        if (take_cut && cut_chan == 3'(c)) begin
          cut_request[c] <= 1'b0;
        end
        if (enabled[c] && !cfg_ch_enable[c]) begin
          cut_request[c] <= 1'b1;
        end
        ltf_flight[c] <= (ltf_sent[c] || ltf_flight[c]) && !start_seen[c] && !data_sent[c];
        if (enabled[c] && !cfg_ch_enable[c]) begin
          ltf_stale[c] <= (ltf_sent[c] || ltf_flight[c]) && !start_seen[c];
        end else if (start_seen[c] || ltf_sent[c]) begin
          ltf_stale[c] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Group register
  // ==========================================================================
  // Loaded with every group offered at intake, taken or not, as these
  // registers are not read again before the next group taken.
  logic group_load;
  logic group_clock;
  logic offer_clock;

  assign group_load = (intake && grp_valid) || wstate == W_ALIGN || (wstate == W_WRITE && !drop_now && !at_last);

  clock_gate u_cg_group (
    .clk     (clk),
    .enable  (group_load),
    .scan_en (scan_en),
    .gclk    (group_clock)
  );

  clock_gate u_cg_offer (
    .clk     (clk),
    .enable  (intake && grp_valid),
    .scan_en (scan_en),
    .gclk    (offer_clock)
  );

  always_ff @(posedge offer_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg         <= '0;
      close_after <= 1'b0;
    end else begin
      cfg         <= grp_cfg;
      close_after <= grp_last;
    end
  end

  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_bits <= '0;
      previous   <= '0;
      shifted    <= '0;
    end else if (intake) begin
      group_bits <= {32'd0, grp_llr};
      previous   <= '0;
      shifted    <= '0;
    end else begin
      previous   <= group_bits[63:0];
      group_bits <= group_bits >> 64;
      shifted    <= shifted + 3'd1;
    end
  end

  // Segment set-up and plan
  logic setup_clock;
  logic plan_clock;

  clock_gate u_cg_setup (
    .clk     (clk),
    .enable  (wstate == W_SETUP),
    .scan_en (scan_en),
    .gclk    (setup_clock)
  );

  clock_gate u_cg_plan (
    .clk     (clk),
    .enable  (wstate == W_PLAN),
    .scan_en (scan_en),
    .gclk    (plan_clock)
  );

  always_ff @(posedge setup_clock or negedge rst_n) begin
    if (!rst_n) begin
      seg_len    <= '0;
      seg_write  <= 1'b0;
      seg_counts <= 1'b0;
      seg_fills  <= 1'b0;
      seg_start  <= '0;
    end else begin
      seg_len    <= length;
      seg_write  <= writable;
      seg_counts <= chan_open[chan] && chan_index[chan] < total;
      seg_fills  <= !(10'(left) < room);
      seg_start  <= start_bit;
    end
  end

  always_ff @(posedge plan_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_word   <= '0;
      last_word    <= '0;
      first_bit    <= '0;
      end_bit      <= '0;
      funnel_right <= 7'd64;
      aligned_at   <= '0;
    end else begin
      first_word   <= seg_start[11:6];
      last_word    <= stop_bit[11:6];
      first_bit    <= seg_start[5:0];
      end_bit      <= stop_bit[5:0];
      funnel_right <= 7'd64 - 7'(6'(seg_start[5:0] - group_bit[5:0]));
      aligned_at   <= group_bit[8:6] + 3'(group_bit[5:0] > seg_start[5:0]);
    end
  end

  // Block and last-word flags of the next write, set up a cycle ahead
  logic [5:0] word_next;

  assign word_next = word + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_due <= 1'b0;
      at_last   <= 1'b0;
    end else if (wstate == W_PLAN) begin
      block_due <= 5'(seg_start[11:8]) == chan_held[chan];
      at_last   <= seg_start[11:6] == stop_bit[11:6];
    end else if (wstate == W_WRITE) begin
      block_due <= 5'(word_next[5:2]) == chan_held[chan] + 5'(need_block);
      at_last   <= word_next == last_word;
    end
  end

  // ==========================================================================
  // Channel counts
  // ==========================================================================
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    logic       selected;
    logic       total_clock;
    logic       fill_clock;
    logic       index_clock;
    logic       tail_clock;
    logic       head_clock;
    logic [6:0] tail_held;
    logic [6:0] head_held;
    logic [7:0] total_held;
    logic       rate_held;
    logic [9:0] fill_held;
    logic [7:0] index_held;

    assign selected = chan == 3'(c);

    clock_gate u_cg_total (
      .clk     (clk),
      .enable  (selected && wstate == W_SETUP),
      .scan_en (scan_en),
      .gclk    (total_clock)
    );

    clock_gate u_cg_fill (
      .clk     (clk),
      .enable  (selected && ((wstate == W_SEGEND && seg_counts) || wstate == W_CLOSE)),
      .scan_en (scan_en),
      .gclk    (fill_clock)
    );

    clock_gate u_cg_index (
      .clk     (clk),
      .enable  (selected && ((wstate == W_SEGEND && seg_counts && seg_fills) || wstate == W_CLOSE)),
      .scan_en (scan_en),
      .gclk    (index_clock)
    );

    // A new block becomes the tail, and also the head of an empty chain
    clock_gate u_cg_tail (
      .clk     (clk),
      .enable  (selected && allocate),
      .scan_en (scan_en),
      .gclk    (tail_clock)
    );

    clock_gate u_cg_head (
      .clk     (clk),
      .enable  (selected && allocate && chan_held[c] == 5'd0),
      .scan_en (scan_en),
      .gclk    (head_clock)
    );

    always_ff @(posedge tail_clock or negedge rst_n) begin
      if (!rst_n) begin
        tail_held <= '0;
      end else begin
        tail_held <= first_free;
      end
    end

    always_ff @(posedge head_clock or negedge rst_n) begin
      if (!rst_n) begin
        head_held <= '0;
      end else begin
        head_held <= first_free;
      end
    end

    always_ff @(posedge total_clock or negedge rst_n) begin
      if (!rst_n) begin
        total_held <= 8'd1;
        rate_held  <= 1'b0;
      end else begin
        total_held <= total;
        rate_held  <= cfg[2];
      end
    end

    always_ff @(posedge fill_clock or negedge rst_n) begin
      if (!rst_n) begin
        fill_held <= '0;
      end else if (wstate == W_CLOSE || seg_fills) begin
        fill_held <= '0;
      end else begin
        fill_held <= fill_held + 10'(seg_len);
      end
    end

    always_ff @(posedge index_clock or negedge rst_n) begin
      if (!rst_n) begin
        index_held <= '0;
      end else if (wstate == W_CLOSE) begin
        index_held <= '0;
      end else begin
        index_held <= index_held + 8'd1;
      end
    end

    assign chan_head[c]  = head_held;
    assign chan_tail[c]  = tail_held;
    assign chan_total[c] = total_held;
    assign chan_rate[c]  = rate_held;
    assign chan_fill[c]  = fill_held;
    assign chan_index[c] = index_held;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic group_taken;

  assign group_taken = intake && grp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_writes  <= '0;
      symbol_writes <= '0;
      group_count   <= '0;
    end else begin
      if (group_taken) begin
        group_count <= group_count + 3'd1;
      end
      if (group_taken) begin
        group_writes <= '0;
      end else if (write_word) begin
        group_writes <= group_writes + 4'd1;
      end
      if (group_taken && group_count == 3'd0) begin
        symbol_writes <= '0;
      end else if (write_word) begin
        symbol_writes <= symbol_writes + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grp_valid || frm_start) || intake);
      assert (!allocate || free_map[first_free]);
      assert (group_writes <= 4'(GROUP_WORDS));
      assert (symbol_writes <= 6'(SYMBOL_WORDS));
      assert (!(wstate == W_PLAN) || shifted <= group_bit[8:6] + 3'(group_bit[5:0] > seg_start[5:0]));
      assert (!(wstate == W_WRITE) || block_due == (5'(block_index) == chan_held[chan]));
      assert (!(wstate == W_WRITE) || at_last == (word == last_word));
    end
  end

endmodule
