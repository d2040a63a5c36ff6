// ============================================================================
// jiuhua_deint_load.sv : codeword reads and load beats to the decoder
// ============================================================================
module jiuhua_deint_load (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // queue head
  input  logic        entry_valid,
  input  logic        entry_drop,
  input  logic        entry_pkt_last,
  input  logic        entry_rate,
  input  logic [2:0]  entry_chan,
  input  logic [6:0]  entry_head,
  output logic        entry_take,

  // memory port, when the writer leaves it
  input  logic        port_free,
  output logic        read_issue,
  output logic [8:0]  read_addr,
  input  logic        read_valid,
  input  logic [63:0] read_word,

  // chain and pool
  output logic [6:0]  chain_block,
  input  logic [6:0]  chain_next,
  output logic        block_free,

  // load stream
  output logic        ld_valid,
  input  logic        ld_ready,
  output logic [53:0] ld_data,
  output logic        ld_first,
  output logic        ld_last,
  output logic [2:0]  ld_chan,
  output logic        ld_rate,
  output logic        ld_pkt_last,
  output logic        ld_drop
);

  localparam logic [5:0] LAST_WORD = 6'd60;
  localparam logic [6:0] LAST_BEAT = 7'd71;

  logic         loading;
  logic         marker;
  logic [6:0]   block;
  logic [5:0]   word;
  logic         words_left;
  logic [5:0]   taken;
  logic [6:0]   beat;
  logic [1:0]   in_flight;
  logic [63:0]  fifo [3];
  logic [1:0]   fifo_count;
  logic [127:0] bits;
  logic [7:0]   bit_count;
  logic [2:0]   chan;
  logic         rate;
  logic         pkt_last;

  // ==========================================================================
  // Reads, three in flight or waiting, so that the port runs at one word a
  // cycle through the read latency
  // ==========================================================================
  assign read_issue  = loading && words_left && port_free && 3'(in_flight) + 3'(fifo_count) < 3'd3;
  assign read_addr   = {block, word[1:0]};
  assign chain_block = block;
  assign block_free  = read_issue && (word[1:0] == 2'd3 || word == LAST_WORD);

  // ==========================================================================
  // Beats
  // ==========================================================================
  logic         out_free;
  logic         emit;
  logic         emit_marker;
  logic [7:0]   kept_count;
  logic [127:0] merged;
  logic [127:0] filled;
  logic [7:0]   word_bits;
  logic         take;

  assign out_free    = !ld_valid || ld_ready;
  assign emit        = loading && bit_count >= 8'd54 && out_free;
  assign emit_marker = marker && out_free;
  assign entry_take  = !loading && !marker && entry_valid;

  // The word is placed at bit_count before the emitted beat is shifted out,
  // so that emit, which follows ld_ready, only drives the last multiplexer.
  // bit_count is at most 64 for a take, so no bit of the word is lost.
  assign kept_count = emit ? bit_count - 8'd54 : bit_count;
  assign take       = loading && fifo_count != 2'd0 && bit_count <= 8'd64;
  assign word_bits  = (taken == LAST_WORD) ? 8'd48 : 8'd64;
  assign merged     = take ? (bits | (128'(fifo[0]) << bit_count[6:0])) : bits;
  assign filled     = emit ? (merged >> 54) : merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading     <= 1'b0;
      marker      <= 1'b0;
      block       <= '0;
      word        <= '0;
      words_left  <= 1'b0;
      taken       <= '0;
      beat        <= '0;
      in_flight   <= '0;
      fifo_count  <= '0;
      bit_count   <= '0;
      ld_valid    <= 1'b0;
      ld_data     <= '0;
      ld_first    <= 1'b0;
      ld_last     <= 1'b0;
      ld_chan     <= '0;
      ld_rate     <= 1'b0;
      ld_pkt_last <= 1'b0;
      ld_drop     <= 1'b0;
      chan        <= '0;
      rate        <= 1'b0;
      pkt_last    <= 1'b0;
    end else begin
      in_flight <= in_flight + 2'(read_issue) - 2'(read_valid);

      // Next entry
      if (entry_take) begin
        chan     <= entry_chan;
        rate     <= entry_rate;
        pkt_last <= entry_pkt_last;
        if (entry_drop) begin
          marker <= 1'b1;
        end else begin
          loading    <= 1'b1;
          block      <= entry_head;
          word       <= '0;
          words_left <= 1'b1;
          taken      <= '0;
          beat       <= '0;
          bit_count  <= '0;
        end
      end

      // Word reads along the chain
      if (read_issue) begin
        word <= word + 6'd1;
        if (word == LAST_WORD) begin
          words_left <= 1'b0;
        end
        if (word[1:0] == 2'd3) begin
          block <= chain_next;
        end
      end

      // Word FIFO
      fifo_count <= fifo_count + 2'(read_valid) - 2'(take);

      // Words into the bit register and beat emission
      if (loading) begin
        if (take) begin
          bit_count <= kept_count + word_bits;
          taken     <= taken + 6'd1;
        end else begin
          bit_count <= kept_count;
        end
      end

      if (emit || emit_marker) begin
        ld_chan     <= chan;
        ld_rate     <= rate;
        ld_pkt_last <= pkt_last;
      end

      if (emit) begin
        ld_valid <= 1'b1;
        ld_data  <= bits[53:0];
        ld_first <= beat == 7'd0;
        ld_last  <= beat == LAST_BEAT;
        ld_drop  <= 1'b0;
        beat     <= beat + 7'd1;
        if (beat == LAST_BEAT) begin
          loading <= 1'b0;
        end
      end else if (emit_marker) begin
        ld_valid <= 1'b1;
        ld_data  <= '0;
        ld_first <= 1'b1;
        ld_last  <= 1'b1;
        ld_drop  <= 1'b1;
        marker   <= 1'b0;
      end else if (ld_ready) begin
        ld_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bit register and word FIFO
  // ==========================================================================
  // The bit register is cleared at every entry taken, also at a marker,
  // since it is not read again before the next codeword clears it.
  logic bits_clock;

  clock_gate u_cg_bits (
    .clk     (clk),
    .enable  (loading || entry_take),
    .scan_en (scan_en),
    .gclk    (bits_clock)
  );

  always_ff @(posedge bits_clock or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
    end else if (loading) begin
      bits <= filled;
    end else begin
      bits <= '0;
    end
  end

  // A word arriving for a slot at or above fifo_count goes to its own slot.
  // The third slot also takes a word that a take moves down to the second,
  // which leaves it free.
  logic [2:0] fifo_clock;

  clock_gate u_cg_fifo_first (
    .clk     (clk),
    .enable  (take || (read_valid && fifo_count == 2'd0)),
    .scan_en (scan_en),
    .gclk    (fifo_clock[0])
  );

  clock_gate u_cg_fifo_second (
    .clk     (clk),
    .enable  (take || (read_valid && fifo_count == 2'd1)),
    .scan_en (scan_en),
    .gclk    (fifo_clock[1])
  );

  clock_gate u_cg_fifo_third (
    .clk     (clk),
    .enable  (read_valid && fifo_count[1]),
    .scan_en (scan_en),
    .gclk    (fifo_clock[2])
  );

  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic [63:0] held;

    if (i < 2) begin : g_shift
      always_ff @(posedge fifo_clock[i]) begin
        held <= (take && !(read_valid && fifo_count == 2'(i + 1))) ? fifo[i+1] : read_word;
      end
    end else begin : g_last
      always_ff @(posedge fifo_clock[i]) begin
        held <= read_word;
      end
    end

    assign fifo[i] = held;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!read_valid || loading);
      assert (!read_valid || fifo_count != 2'd3 || take);
    end
  end

endmodule
