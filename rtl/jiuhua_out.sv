// ============================================================================
// jiuhua_out.sv : decoded bits to AXI4-Stream packets
// ============================================================================
module jiuhua_out #(
  parameter int CHANNELS = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clk_en,
  input  logic        rst_n,

  input  logic        dr_valid,
  output logic        dr_ready,
  input  logic [8:0]  dr_bits,
  input  logic        dr_first,
  input  logic        dr_last,
  input  logic [2:0]  dr_chan,
  input  logic        dr_pkt_last,
  input  logic        dr_drop,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic       in_valid;
  logic [8:0] in_bits;
  logic       in_first;
  logic       in_last;
  logic [2:0] in_chan;
  logic       in_pkt_last;
  logic       in_drop;

  logic       take;
  logic       flush;
  logic       buffer_full;

  assign take     = in_valid & ~flush & ~buffer_full;
  assign dr_ready = ~in_valid | take;

  // The unit runs on the free clock and the decoder on a gated one, so a beat
  // is taken only at an edge at which clk_en was high before it. The
  // decoder's clock gate ticks at exactly those edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (dr_ready) begin
      in_valid <= dr_valid & clk_en;
    end
  end

  // The beat's fields and its store are loaded only with a valid beat, as
  // they are read only while in_valid is set
  logic beat_clock;

  clock_gate u_cg_beat (
    .clk     (clk),
    .enable  (dr_ready & dr_valid),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_bits     <= '0;
      in_first    <= 1'b0;
      in_last     <= 1'b0;
      in_chan     <= '0;
      in_pkt_last <= 1'b0;
      in_drop     <= 1'b0;
    end else begin
      in_bits     <= dr_bits;
      in_first    <= dr_first;
      in_last     <= dr_last;
      in_chan     <= dr_chan;
      in_pkt_last <= dr_pkt_last;
      in_drop     <= dr_drop;
    end
  end

  // ==========================================================================
  // Channel bit stores
  // ==========================================================================
  // A store keeps up to one full beat back, so that a packet whose last
  // codeword is dropped can still end with TLAST on its last delivered beat.
  // It is written from the working register in the cycle after a codeword's
  // last beat, which keeps the packing logic off its 38 enables.
  logic [31:0] store_bits  [8];
  logic [5:0]  store_count [8];

  logic [31:0] work_bits;
  logic [5:0]  work_count;
  logic [2:0]  work_chan;
  logic        store_pending;
  logic        store_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_pending <= 1'b0;
      store_clear   <= 1'b0;
    end else begin
      store_pending <= take & in_last;
      store_clear   <= in_pkt_last;
    end
  end

  for (genvar chan = 0; chan < 8; chan++) begin : g_store
    if (chan < CHANNELS) begin : g_used
      logic        load;
      logic        store_clock;
      logic [31:0] bits_q;
      logic [5:0]  count_q;

      assign load = store_pending & (work_chan == chan);

      clock_gate u_cg_store (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (store_clock)
      );

      always_ff @(posedge store_clock or negedge rst_n) begin
        if (!rst_n) begin
          bits_q  <= '0;
          count_q <= '0;
        end else begin
          bits_q  <= store_clear ? '0 : work_bits;
          count_q <= store_clear ? '0 : work_count;
        end
      end

      assign store_bits[chan]  = bits_q;
      assign store_count[chan] = count_q;
    end else begin : g_unused
      assign store_bits[chan]  = '0;
      assign store_count[chan] = '0;
    end
  end

  // ==========================================================================
  // Store read ahead
  // ==========================================================================
  // The store of the arriving beat's channel is read as the beat enters the
  // input register, to keep the 8:1 multiplexer out of the packing path.
  // A store write still on its way is forwarded. It leaves the remainder in
  // the working register, or an empty store after a packet end, because the
  // working register then holds the TLAST bits still to be sent.
  logic [31:0] fetch_bits;
  logic [5:0]  fetch_count;
  logic        fetch_from_work;
  logic        same_channel_end;
  logic        same_channel_pending;

  assign same_channel_end     = take & in_last & (dr_chan == in_chan);
  assign same_channel_pending = store_pending & (dr_chan == work_chan);

  always_ff @(posedge beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bits      <= '0;
      fetch_count     <= '0;
      fetch_from_work <= 1'b0;
    end else if (same_channel_end) begin
      fetch_bits      <= '0;
      fetch_count     <= '0;
      fetch_from_work <= ~in_pkt_last;
    end else if (same_channel_pending) begin
      fetch_bits      <= store_clear ? '0 : work_bits;
      fetch_count     <= store_clear ? '0 : work_count;
      fetch_from_work <= 1'b0;
    end else begin
      fetch_bits      <= store_bits[dr_chan];
      fetch_count     <= store_count[dr_chan];
      fetch_from_work <= 1'b0;
    end
  end

  // ==========================================================================
  // Packing
  // ==========================================================================
  logic        use_fetch;
  logic [31:0] base_bits;
  logic [5:0]  base_count;
  logic [8:0]  new_bits;
  logic [5:0]  joined_count;
  logic [40:0] joined_bits;
  logic        spill;
  logic [31:0] rest_bits;
  logic [5:0]  rest_count;

  assign use_fetch    = in_first & ~fetch_from_work;
  assign base_bits    = use_fetch ? fetch_bits : work_bits;
  assign base_count   = use_fetch ? fetch_count : work_count;
  assign new_bits     = in_drop ? 9'd0 : in_bits;
  assign joined_count = base_count + (in_drop ? 6'd0 : 6'd9);
  assign joined_bits  = {9'd0, base_bits} | ({32'd0, new_bits} << base_count);
  assign spill        = joined_count > 6'd32;
  assign rest_bits    = spill ? {23'd0, joined_bits[40:32]} : joined_bits[31:0];
  assign rest_count   = spill ? joined_count - 6'd32 : joined_count;

  logic work_clock;

  clock_gate u_cg_work (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (work_clock)
  );

  always_ff @(posedge work_clock or negedge rst_n) begin
    if (!rst_n) begin
      work_bits  <= '0;
      work_count <= '0;
      work_chan  <= '0;
    end else begin
      work_bits  <= rest_bits;
      work_count <= rest_count;
      work_chan  <= in_chan;
    end
  end

  // Packet end, sent in the cycle after its last drain beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (flush) begin
      flush <= buffer_full;
    end else begin
      flush <= take & in_last & in_pkt_last & (rest_count != 6'd0);
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  logic        push;
  logic [31:0] push_data;
  logic [2:0]  push_user;

  assign push      = (take & spill) | (flush & ~buffer_full);
  assign push_data = flush ? work_bits : joined_bits[31:0];
  assign push_user = flush ? work_chan : in_chan;

  jiuhua_out_buffer u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .offer         (in_valid | flush),
    .push          (push),
    .push_data     (push_data),
    .push_user     (push_user),
    .push_last     (flush),
    .full          (buffer_full),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // Beats of one codeword are contiguous
      assert (!take || in_first || in_chan == work_chan);

      assert (!in_valid || int'(in_chan) < CHANNELS);
    end
  end

endmodule
