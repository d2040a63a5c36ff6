// ============================================================================
// jiuhua_regs.sv : APB3 bridge, register file and interrupt
// ============================================================================
module jiuhua_regs
  import jiuhua_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         clk_rst_n,
  input  logic                         pclk,
  input  logic                         pclk_rst_n,

  input  logic [11:0]                  paddr,
  input  logic                         psel,
  input  logic                         penable,
  input  logic                         pwrite,
  input  logic [31:0]                  pwdata,
  output logic [31:0]                  prdata,
  output logic                         pready,
  output logic                         pslverr,
  output logic                         irq,

  output logic                         unit_clk_en,
  output logic                         smp_enable,
  output logic [7:0]                   cfg_ch_enable,
  output logic [7:0]                   deint_ch_enable,
  output logic [8*FRAME_CFG_WIDTH-1:0] cfg_ch_frame,
  output logic [31:0]                  cfg_sync,
  output logic [31:0]                  cfg_eq,
  output logic [3:0]                   cfg_max_iter,
  output logic [1:0]                   cfg_offset,
  output logic                         cfg_early_stop,

  input  logic                         sync_busy,
  input  logic [7:0]                   cut_pending,
  input  logic                         ev_smp_overflow,
  input  logic                         ev_frame,
  input  logic [8*16-1:0]              sync_status,
  input  logic                         ev_fft_late,
  input  logic                         ev_cw_drop,
  input  logic [2:0]                   ev_drop_chan,
  input  logic                         ev_cw_done,
  input  logic                         ev_cw_limit,
  input  logic                         ev_cw_fail,
  input  logic [3:0]                   cw_iters,
  input  logic [2:0]                   cw_chan,
  input  logic                         dec_busy,
  input  logic [15:0]                  dec_cycles_max,
  output logic                         dec_cycles_clear
);

  // ==========================================================================
  // Word addresses
  // ==========================================================================
  localparam logic [5:0] ADDR_ID           = 6'h00;
  localparam logic [5:0] ADDR_CTRL         = 6'h01;
  localparam logic [5:0] ADDR_SYNC_CFG     = 6'h02;
  localparam logic [5:0] ADDR_EQ_CFG       = 6'h03;
  localparam logic [5:0] ADDR_STATUS       = 6'h04;
  localparam logic [5:0] ADDR_INT_STATUS   = 6'h05;
  localparam logic [5:0] ADDR_INT_ENABLE   = 6'h06;
  localparam logic [5:0] ADDR_DEC_STATUS   = 6'h07;
  localparam logic [5:0] ADDR_DEC_CYCLES   = 6'h08;
  localparam logic [5:0] ADDR_CW_DECODED   = 6'h09;
  localparam logic [5:0] ADDR_CW_LIMIT     = 6'h0A;
  localparam logic [5:0] ADDR_FFT_LATE     = 6'h0B;
  localparam logic [5:0] ADDR_SMP_OVERFLOW = 6'h0C;
  localparam logic [5:0] ADDR_FRAMES       = 6'h0D;
  localparam logic [2:0] PAGE_CW_DROPPED   = 3'd2;
  localparam logic [2:0] PAGE_CH_CFG       = 3'd4;
  localparam logic [2:0] PAGE_CH_STATUS    = 3'd6;

  localparam logic [31:0] ID_VALUE = 32'h4A52_5801;

  // Defined bits of SYNC_CFG and EQ_CFG, the others read zero
  localparam logic [31:0] SYNC_CFG_BITS = 32'h1FFF_FFFF;
  localparam logic [31:0] EQ_CFG_BITS   = 32'h001F_FFFF;

  // ==========================================================================
  // APB front end (pclk)
  // ==========================================================================
  logic        request;
  logic [9:0]  cap_addr;
  logic        cap_write;
  logic [31:0] cap_wdata;
  logic        ack;
  logic        core_ready;
  logic [31:0] read_data;
  logic        read_error;
  logic        irq_pending;

  jiuhua_regs_apb u_apb (
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .request     (request),
    .cap_addr    (cap_addr),
    .cap_write   (cap_write),
    .cap_wdata   (cap_wdata),
    .ack         (ack),
    .core_ready  (core_ready),
    .read_data   (read_data),
    .read_error  (read_error),
    .irq_pending (irq_pending)
  );

  // ==========================================================================
  // Request and acknowledge (clk)
  // ==========================================================================
  logic request_seen;
  logic access;

  // The request resets to 1, so that a request left high across a clk reset
  // is never executed. core_ready rises only once the request is seen low.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign access = core_ready & request_seen & ~ack;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      core_ready <= 1'b0;
      ack        <= 1'b0;
    end else begin
      core_ready <= core_ready | ~request_seen;
      ack        <= core_ready & request_seen;
    end
  end

  // ==========================================================================
  // Access stage
  // ==========================================================================
  logic        mapped;
  logic [31:0] read_value;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        dec_status_clear;

  // Read data and error flag hold their value through a clk reset, so that
  // a read acknowledged just before it returns intact.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data  <= read_value;
      read_error <= ~mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      reg_addr  <= cap_addr[5:0];
      reg_wdata <= cap_wdata;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      reg_write        <= 1'b0;
      dec_status_clear <= 1'b0;
    end else begin
      reg_write        <= access & cap_write & mapped;
      dec_status_clear <= access & cap_write & (cap_addr == {4'd0, ADDR_DEC_STATUS});
    end
  end

  // ==========================================================================
  // Write strobes
  // ==========================================================================
  logic write_ctrl;
  logic write_sync_cfg;
  logic write_eq_cfg;
  logic write_int_status;
  logic write_int_enable;
  logic write_dec_cycles;

  assign write_ctrl       = reg_write & (reg_addr == ADDR_CTRL);
  assign write_sync_cfg   = reg_write & (reg_addr == ADDR_SYNC_CFG);
  assign write_eq_cfg     = reg_write & (reg_addr == ADDR_EQ_CFG);
  assign write_int_status = reg_write & (reg_addr == ADDR_INT_STATUS);
  assign write_int_enable = reg_write & (reg_addr == ADDR_INT_ENABLE);
  assign write_dec_cycles = reg_write & (reg_addr == ADDR_DEC_CYCLES);

  // ==========================================================================
  // Control and settings
  // ==========================================================================
  logic       ctrl_enable;
  logic       ctrl_early_stop;
  logic [3:0] ctrl_max_iter;
  logic [1:0] ctrl_offset;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ctrl_enable     <= 1'b0;
      ctrl_early_stop <= 1'b1;
      ctrl_max_iter   <= 4'd8;
      ctrl_offset     <= 2'd1;
    end else if (write_ctrl) begin
      ctrl_enable     <= reg_wdata[0];
      ctrl_early_stop <= reg_wdata[1];
      ctrl_max_iter   <= reg_wdata[7:4];
      ctrl_offset     <= reg_wdata[9:8];
    end
  end

  logic sync_cfg_clock;
  logic eq_cfg_clock;

  clock_gate u_cg_sync_cfg (
    .clk     (clk),
    .enable  (write_sync_cfg),
    .scan_en (scan_en),
    .gclk    (sync_cfg_clock)
  );

  clock_gate u_cg_eq_cfg (
    .clk     (clk),
    .enable  (write_eq_cfg),
    .scan_en (scan_en),
    .gclk    (eq_cfg_clock)
  );

  for (genvar index = 0; index < 32; index++) begin : g_cfg_bit
    if (SYNC_CFG_BITS[index]) begin : g_sync
      logic sync_q;

      always_ff @(posedge sync_cfg_clock or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
          sync_q <= SYNC_CFG_RESET[index];
        end else begin
          sync_q <= reg_wdata[index];
        end
      end

      assign cfg_sync[index] = sync_q;
    end else begin : g_sync_none
      assign cfg_sync[index] = 1'b0;
    end

    if (EQ_CFG_BITS[index]) begin : g_eq
      logic eq_q;

      always_ff @(posedge eq_cfg_clock or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
          eq_q <= EQ_CFG_RESET[index];
        end else begin
          eq_q <= reg_wdata[index];
        end
      end

      assign cfg_eq[index] = eq_q;
    end else begin : g_eq_none
      assign cfg_eq[index] = 1'b0;
    end
  end

  assign smp_enable     = ctrl_enable;
  assign cfg_early_stop = ctrl_early_stop;
  assign cfg_offset     = ctrl_offset;
  assign cfg_max_iter   = (ctrl_max_iter == 4'd0 || ctrl_max_iter > 4'd8) ? 4'd8 : ctrl_max_iter;

  // ==========================================================================
  // Unit clock enable
  // ==========================================================================
  // A cleared CTRL.ENABLE stops the unit clocks only once the synchronizer
  // holds no sample, so that no sample waits across the stop. Every unit
  // clock runs until then to keep the units in step. ctrl_enable itself is
  // kept in for one more cycle, which covers the sample taken in the last
  // enabled cycle before the synchronizer shows it as busy.
  logic ctrl_enable_next;

  assign ctrl_enable_next = write_ctrl ? reg_wdata[0] : ctrl_enable;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      unit_clk_en <= 1'b0;
    end else begin
      unit_clk_en <= ctrl_enable_next | ctrl_enable | sync_busy;
    end
  end

  // ==========================================================================
  // Event qualification
  // ==========================================================================
  // A unit whose clock stops holds its event output, so an event counts only
  // in the cycle after an edge at which the unit clocks ticked. A latch clock
  // gate ticks exactly where its enable was high before the edge, which this
  // copy of unit_clk_en shows one cycle later.
  logic units_ticked;
  logic done_event;
  logic drop_event;
  logic late_event;
  logic overflow_event;
  logic frame_event;
  logic limit_event;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      units_ticked <= 1'b0;
    end else begin
      units_ticked <= unit_clk_en;
    end
  end

  assign done_event     = ev_cw_done & units_ticked;
  assign drop_event     = ev_cw_drop & units_ticked;
  assign late_event     = ev_fft_late & units_ticked;
  assign overflow_event = ev_smp_overflow & units_ticked;
  assign frame_event    = ev_frame & units_ticked;
  assign limit_event    = done_event & ev_cw_limit;

  // ==========================================================================
  // Interrupt status and enable
  // ==========================================================================
  logic [5:0] int_status;
  logic [5:0] int_enable;
  logic [5:0] int_event;
  logic [5:0] int_clear;

  assign int_event = {frame_event, overflow_event, late_event, limit_event, drop_event, done_event};
  assign int_clear = write_int_status ? reg_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      int_status <= '0;
    end else begin
      int_status <= int_event | (int_status & ~int_clear);
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      int_enable <= '0;
    end else if (write_int_enable) begin
      int_enable <= reg_wdata[5:0];
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      irq_pending <= 1'b0;
    end else begin
      irq_pending <= |(int_status & int_enable);
    end
  end

  // ==========================================================================
  // Decoder status
  // ==========================================================================
  // The decoder holds cw_iters, cw_chan, ev_cw_limit and ev_cw_fail from one
  // ev_cw_done to the next, so they are read as they are and take effect as
  // events only with ev_cw_done.
  logic limit_seen;
  logic b1_status;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      limit_seen <= 1'b0;
    end else begin
      limit_seen <= limit_event | (limit_seen & ~(dec_status_clear & reg_wdata[1]));
    end
  end

  // Revision B1 replaces this tie by a sticky flop on the same read path
  tie_const #(.WIDTH(1), .VALUE(1'b0)) u_b1_status_tie (
    .value (b1_status)
  );

  // Held until the decoder's gated clock has run one edge with it
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      dec_cycles_clear <= 1'b0;
    end else begin
      dec_cycles_clear <= write_dec_cycles | (dec_cycles_clear & ~unit_clk_en);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [15:0] count_decoded;
  logic [15:0] count_limit;
  logic [15:0] count_fft_late;
  logic [15:0] count_overflow;
  logic [15:0] count_frames;

  jiuhua_regs_counter u_cnt_decoded (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (clk_rst_n),
    .event_in (done_event),
    .clear    (reg_write & (reg_addr == ADDR_CW_DECODED)),
    .value    (count_decoded)
  );

  jiuhua_regs_counter u_cnt_limit (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (clk_rst_n),
    .event_in (limit_event),
    .clear    (reg_write & (reg_addr == ADDR_CW_LIMIT)),
    .value    (count_limit)
  );

  jiuhua_regs_counter u_cnt_fft_late (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (clk_rst_n),
    .event_in (late_event),
    .clear    (reg_write & (reg_addr == ADDR_FFT_LATE)),
    .value    (count_fft_late)
  );

  jiuhua_regs_counter u_cnt_overflow (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (clk_rst_n),
    .event_in (overflow_event),
    .clear    (reg_write & (reg_addr == ADDR_SMP_OVERFLOW)),
    .value    (count_overflow)
  );

  jiuhua_regs_counter u_cnt_frames (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (clk_rst_n),
    .event_in (frame_event),
    .clear    (reg_write & (reg_addr == ADDR_FRAMES)),
    .value    (count_frames)
  );

  // ==========================================================================
  // Channel registers
  // ==========================================================================
  logic [15:0] count_dropped [8];
  logic [11:0] ch_cfg        [8];
  logic [15:0] ch_status     [8];

  for (genvar chan = 0; chan < 8; chan++) begin : g_chan
    if (chan < CHANNELS) begin : g_used
      logic [11:0] cfg_q;
      logic        cfg_clock;

      jiuhua_regs_counter u_cnt_dropped (
        .clk      (clk),
        .scan_en  (scan_en),
        .rst_n    (clk_rst_n),
        .event_in (drop_event & (ev_drop_chan == chan)),
        .clear    (reg_write & (reg_addr == {PAGE_CW_DROPPED, 3'(chan)})),
        .value    (count_dropped[chan])
      );

      clock_gate u_cg_cfg (
        .clk     (clk),
        .enable  (reg_write && reg_addr == {PAGE_CH_CFG, 3'(chan)}),
        .scan_en (scan_en),
        .gclk    (cfg_clock)
      );

      always_ff @(posedge cfg_clock or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
          cfg_q <= 12'h010;
        end else begin
          cfg_q <= reg_wdata[11:0];
        end
      end

      // Effective enables. A low EN is held towards the synchronizer until
      // its clock has ticked once with it, and towards the deinterleaver
      // until that has also served the cut it requested, so that a low pulse
      // of EN made while the unit clocks stand still is never lost.
      logic sync_live;
      logic sync_taken;
      logic deint_live;
      logic deint_taken;

      always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
          sync_live   <= 1'b0;
          sync_taken  <= 1'b1;
          deint_live  <= 1'b0;
          deint_taken <= 1'b1;
        end else begin
          sync_live   <= cfg_q[0] & (sync_live | sync_taken);
          sync_taken  <= ~sync_live & (sync_taken | unit_clk_en);
          deint_live  <= cfg_q[0] & (deint_live | (deint_taken & ~cut_pending[chan]));
          deint_taken <= ~deint_live & (deint_taken | unit_clk_en);
        end
      end

      // A channel held in reset reads SEARCH, not primed and no run
      assign ch_cfg[chan]          = cfg_q;
      assign ch_status[chan]       = sync_status[16*chan +: 16] & {12'hFFF, {4{sync_live}}};
      assign cfg_ch_enable[chan]   = sync_live;
      assign deint_ch_enable[chan] = deint_live;
    end else begin : g_unused
      assign count_dropped[chan]   = '0;
      assign ch_cfg[chan]          = '0;
      assign ch_status[chan]       = '0;
      assign cfg_ch_enable[chan]   = 1'b0;
      assign deint_ch_enable[chan] = 1'b0;
    end

    assign cfg_ch_frame[FRAME_CFG_WIDTH*chan +: FRAME_CFG_WIDTH] = ch_cfg[chan][11:1];
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================
  // Addressed by the captured address, which is steady from two clk cycles
  // before the access until the handshake is idle again.
  logic [2:0] page;
  logic [2:0] slot;

  assign page = cap_addr[5:3];
  assign slot = cap_addr[2:0];

  always_comb begin
    mapped     = 1'b0;
    read_value = '0;

    if (cap_addr[9:6] == 4'd0) begin
      case (page)
        3'd0,
        3'd1: begin
          mapped = cap_addr[5:0] <= ADDR_FRAMES;
          case (cap_addr[5:0])
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_CTRL:         read_value = {22'd0, ctrl_offset, ctrl_max_iter, 2'd0, ctrl_early_stop, ctrl_enable};
            ADDR_SYNC_CFG:     read_value = cfg_sync;
            ADDR_EQ_CFG:       read_value = cfg_eq;
            ADDR_STATUS:       read_value = {31'd0, dec_busy};
            ADDR_INT_STATUS:   read_value = {26'd0, int_status};
            ADDR_INT_ENABLE:   read_value = {26'd0, int_enable};
            ADDR_DEC_STATUS:   read_value = {19'd0, ev_cw_fail, ev_cw_limit, cw_chan, cw_iters, 2'd0, limit_seen, b1_status};
            ADDR_DEC_CYCLES:   read_value = {16'd0, dec_cycles_max};
            ADDR_CW_DECODED:   read_value = {16'd0, count_decoded};
            ADDR_CW_LIMIT:     read_value = {16'd0, count_limit};
            ADDR_FFT_LATE:     read_value = {16'd0, count_fft_late};
            ADDR_SMP_OVERFLOW: read_value = {16'd0, count_overflow};
            ADDR_FRAMES:       read_value = {16'd0, count_frames};
            default:           read_value = '0;
          endcase
        end
        PAGE_CW_DROPPED: begin
          mapped     = 1'b1;
          read_value = {16'd0, count_dropped[slot]};
        end
        PAGE_CH_CFG: begin
          mapped     = 1'b1;
          read_value = {20'd0, ch_cfg[slot]};
        end
        PAGE_CH_STATUS: begin
          mapped     = 1'b1;
          read_value = {16'd0, ch_status[slot]};
        end
        default: begin
          mapped     = 1'b0;
          read_value = '0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (clk_rst_n) begin
      // The handshake runs one step at a time
      assert (!ack || core_ready);
      assert (!(reg_write && access));
    end
  end

endmodule
