// ============================================================================
// jiuhua_deint_queue.sv : completed codeword queue with marker merging
// ============================================================================
module jiuhua_deint_queue #(
  parameter int DEPTH    = 24,
  parameter int CHANNELS = 8
) (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_n,

  // append from the writer
  input  logic       push,
  input  logic       push_drop,
  input  logic       push_pkt_last,
  input  logic       push_rate,
  input  logic [2:0] push_chan,
  input  logic [6:0] push_head,

  // head to the load engine
  output logic       head_valid,
  output logic       head_drop,
  output logic       head_pkt_last,
  output logic       head_rate,
  output logic [2:0] head_chan,
  output logic [6:0] head_block,
  input  logic       pop
);

  typedef struct packed {
    logic       drop;
    logic       pkt_last;
    logic       rate;
    logic [2:0] chan;
    logic [6:0] head;
  } entry_t;

  entry_t     entries [DEPTH];
  logic [4:0] read_ptr;
  logic [4:0] write_ptr;
  logic [4:0] count;

  // Newest entry of each channel while it is a marker not yet taken
  logic       marker_open [CHANNELS];
  logic [4:0] marker_ptr [CHANNELS];

  function automatic logic [4:0] advance(input logic [4:0] ptr);
    return (ptr == 5'(DEPTH - 1)) ? 5'd0 : ptr + 5'd1;
  endfunction

  // Appends are registered first, which keeps the writer's channel muxes
  // off the entry write path
  logic   pushed;
  entry_t incoming;
  logic   merge;
  logic   append;
  logic   chan_ok;
  entry_t head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= 1'b0;
    end else begin
      pushed <= push;
    end
  end

  always_ff @(posedge clk) begin
    incoming <= '{drop: push_drop, pkt_last: push_pkt_last, rate: push_rate, chan: push_chan, head: push_head};
  end

  assign chan_ok = int'(incoming.chan) < CHANNELS;
  assign merge   = pushed && incoming.drop && chan_ok && marker_open[incoming.chan] && !(pop && marker_ptr[incoming.chan] == read_ptr);
  assign append  = pushed && !merge;

  // The pointers never pass DEPTH - 1, but a 5-bit index reaches 31, so the
  // read and the marker write are defined for every index value. Otherwise
  // synthesis and the equivalence check each fill the undefined read their
  // own way.
  assign head          = entries[(read_ptr < 5'(DEPTH)) ? read_ptr : 5'd0];
  assign head_valid    = count != 5'd0;
  assign head_drop     = head.drop;
  assign head_pkt_last = head.pkt_last;
  assign head_rate     = head.rate;
  assign head_chan     = head.chan;
  assign head_block    = head.head;

  // Every push writes the entry at write_ptr, also a push that merges, as
  // that entry is free. Only a full queue that does not pop keeps it, since
  // write_ptr then points at the head.
  logic full;
  logic mark_last;

  assign full      = count == 5'(DEPTH);
  assign mark_last = merge && incoming.pkt_last;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [11:0] held;
    logic        pkt_last;

    clock_gate u_cg_entry (
      .clk     (clk),
      .enable  (pushed && write_ptr == 5'(e) && (!full || pop)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held <= {incoming.drop, incoming.rate, incoming.chan, incoming.head};
    end

    // The packet-end flag is also set by a merge, so it stays on the unit clock
    always_ff @(posedge clk) begin
      if (append && write_ptr == 5'(e)) begin
        pkt_last <= incoming.pkt_last;
      end
      if (mark_last && marker_ptr[incoming.chan] == 5'(e)) begin
        pkt_last <= 1'b1;
      end
    end

    assign entries[e] = '{drop: held[11], pkt_last: pkt_last, rate: held[10], chan: held[9:7], head: held[6:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        marker_open[c] <= 1'b0;
        marker_ptr[c]  <= '0;
      end
    end else begin
      if (append) begin
        write_ptr <= advance(write_ptr);
      end
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      count <= count + 5'(append) - 5'(pop);

      // Popping a channel's open marker closes it before a new one opens
      for (int c = 0; c < CHANNELS; c++) begin
        if (pop && marker_open[c] && marker_ptr[c] == read_ptr) begin
          marker_open[c] <= 1'b0;
        end
      end
      if (append && chan_ok) begin
        marker_open[incoming.chan] <= incoming.drop;
        marker_ptr[incoming.chan]  <= write_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!append || count != 5'(DEPTH) || pop);
      assert (!pop || count != 5'd0);
    end
  end

endmodule
