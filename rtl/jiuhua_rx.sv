// ============================================================================
// jiuhua_rx.sv : eight-channel MR-OFDM receiver with LDPC decoding
// ============================================================================
module jiuhua_rx
  import jiuhua_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  // clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,

  // channelizer samples
  input  logic        smp_valid,
  input  logic [2:0]  smp_chan,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  // AXI4-Stream to the MAC
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq
);

  // ==========================================================================
  // Resets and unit clocks
  // ==========================================================================
  logic clk_rst_n;
  logic pclk_rst_n;

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  logic unit_clk_en;
  logic clk_sync;
  logic clk_fft;
  logic clk_eq;
  logic clk_deint;
  logic clk_dec;

  clock_gate u_cg_sync  (.clk(clk), .enable(unit_clk_en), .scan_en(scan_en), .gclk(clk_sync));
  clock_gate u_cg_fft   (.clk(clk), .enable(unit_clk_en), .scan_en(scan_en), .gclk(clk_fft));
  clock_gate u_cg_eq    (.clk(clk), .enable(unit_clk_en), .scan_en(scan_en), .gclk(clk_eq));
  clock_gate u_cg_deint (.clk(clk), .enable(unit_clk_en), .scan_en(scan_en), .gclk(clk_deint));
  clock_gate u_cg_dec   (.clk(clk), .enable(unit_clk_en), .scan_en(scan_en), .gclk(clk_dec));

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Settings and events
  // ==========================================================================
  logic                         smp_enable;
  logic [7:0]                   cfg_ch_enable;
  logic [7:0]                   deint_ch_enable;
  logic [8*FRAME_CFG_WIDTH-1:0] cfg_ch_frame;
  logic [31:0]                  cfg_sync;
  logic [31:0]                  cfg_eq;
  logic [3:0]                   cfg_max_iter;
  logic [1:0]                   cfg_offset;
  logic                         cfg_early_stop;

  logic                         sync_busy;
  logic [7:0]                   cut_pending;
  logic                         ev_smp_overflow;
  logic                         ev_frame;
  logic [8*16-1:0]              sync_status;
  logic                         ev_fft_late;
  logic                         ev_cw_drop;
  logic [2:0]                   ev_drop_chan;
  logic                         ev_cw_done;
  logic                         ev_cw_limit;
  logic                         ev_cw_fail;
  logic [3:0]                   cw_iters;
  logic [2:0]                   cw_chan;
  logic                         dec_busy;
  logic [15:0]                  dec_cycles_max;
  logic                         dec_cycles_clear;

  // ==========================================================================
  // Sync to FFT
  // ==========================================================================
  logic                       ib_we;
  logic                       ib_bank;
  logic [8:0]                 ib_addr;
  logic [31:0]                ib_data;
  logic                       sym_valid;
  logic [2:0]                 sym_chan;
  logic                       sym_kind;
  logic                       sym_last;
  logic [FRAME_CFG_WIDTH-1:0] sym_cfg;

  // ==========================================================================
  // FFT to equalizer
  // ==========================================================================
  logic                       st_we;
  logic [5:0]                 st_addr;
  logic [63:0]                st_data;
  logic                       st_done;
  logic [2:0]                 st_chan;
  logic                       st_kind;
  logic                       st_last;
  logic [FRAME_CFG_WIDTH-1:0] st_cfg;
  logic                       st_free;

  // ==========================================================================
  // Deinterleaver to decoder
  // ==========================================================================
  logic        ld_valid;
  logic        ld_ready;
  logic [53:0] ld_data;
  logic        ld_first;
  logic        ld_last;
  logic [2:0]  ld_chan;
  logic        ld_rate;
  logic        ld_pkt_last;
  logic        ld_drop;

  // ==========================================================================
  // Decoder to output
  // ==========================================================================
  logic        dr_valid;
  logic        dr_ready;
  logic [8:0]  dr_bits;
  logic        dr_first;
  logic        dr_last;
  logic [2:0]  dr_chan;
  logic        dr_pkt_last;
  logic        dr_drop;

  // ==========================================================================
  // Units
  // ==========================================================================
  jiuhua_sync #(.CHANNELS(CHANNELS)) u_sync (
    .clk             (clk_sync),
    .scan_en         (scan_en),
    .rst_n           (clk_rst_n),
    .smp_valid       (smp_valid & smp_enable),
    .smp_chan        (smp_chan),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .cfg_ch_enable   (cfg_ch_enable),
    .cfg_ch_frame    (cfg_ch_frame),
    .cfg_sync        (cfg_sync),
    .ib_we           (ib_we),
    .ib_bank         (ib_bank),
    .ib_addr         (ib_addr),
    .ib_data         (ib_data),
    .sym_valid       (sym_valid),
    .sym_chan        (sym_chan),
    .sym_kind        (sym_kind),
    .sym_last        (sym_last),
    .sym_cfg         (sym_cfg),
    .busy            (sync_busy),
    .ev_smp_overflow (ev_smp_overflow),
    .ev_frame        (ev_frame),
    .sync_status     (sync_status)
  );

  jiuhua_fft u_fft (
    .clk         (clk_fft),
    .scan_en     (scan_en),
    .rst_n       (clk_rst_n),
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

  // --- equalizer to deinterleaver: begin ---
  logic                       grp_valid;
  logic [2:0]                 grp_chan;
  logic [FRAME_CFG_WIDTH-1:0] grp_cfg;
  logic                       grp_last;
  logic [287:0]               grp_llr;
  logic                       frm_start;

  jiuhua_eq #(.CHANNELS(CHANNELS)) u_eq (
    .clk       (clk_eq),
    .scan_en   (scan_en),
    .rst_n     (clk_rst_n),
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

  jiuhua_deint #(.CHANNELS(CHANNELS)) u_deint (
    .clk           (clk_deint),
    .scan_en       (scan_en),
    .rst_n         (clk_rst_n),
    .grp_valid     (grp_valid),
    .grp_chan      (grp_chan),
    .grp_cfg       (grp_cfg),
    .grp_last      (grp_last),
    .grp_llr       (grp_llr),
    .frm_start     (frm_start),
    .sym_valid     (sym_valid),
    .sym_chan      (sym_chan),
    .sym_kind      (sym_kind),
    .cfg_ch_enable (deint_ch_enable),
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
    .ev_drop_chan  (ev_drop_chan),
    .cut_pending   (cut_pending)
  );
  // --- equalizer to deinterleaver: end ---

  jiuhua_dec u_dec (
    .clk              (clk_dec),
    .scan_en          (scan_en),
    .rst_n            (clk_rst_n),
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

  // The output unit runs on the free clock, so that the AXI4-Stream port
  // finishes the beats it holds while CTRL.ENABLE is clear
  jiuhua_out #(.CHANNELS(CHANNELS)) u_out (
    .clk           (clk),
    .scan_en       (scan_en),
    .clk_en        (unit_clk_en),
    .rst_n         (clk_rst_n),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_bits       (dr_bits),
    .dr_first      (dr_first),
    .dr_last       (dr_last),
    .dr_chan       (dr_chan),
    .dr_pkt_last   (dr_pkt_last),
    .dr_drop       (dr_drop),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  jiuhua_regs #(.CHANNELS(CHANNELS)) u_regs (
    .clk              (clk),
    .scan_en          (scan_en),
    .clk_rst_n        (clk_rst_n),
    .pclk             (pclk),
    .pclk_rst_n       (pclk_rst_n),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .unit_clk_en      (unit_clk_en),
    .smp_enable       (smp_enable),
    .cfg_ch_enable    (cfg_ch_enable),
    .deint_ch_enable  (deint_ch_enable),
    .cfg_ch_frame     (cfg_ch_frame),
    .cfg_sync         (cfg_sync),
    .cfg_eq           (cfg_eq),
    .cfg_max_iter     (cfg_max_iter),
    .cfg_offset       (cfg_offset),
    .cfg_early_stop   (cfg_early_stop),
    .sync_busy        (sync_busy),
    .cut_pending      (cut_pending),
    .ev_smp_overflow  (ev_smp_overflow),
    .ev_frame         (ev_frame),
    .sync_status      (sync_status),
    .ev_fft_late      (ev_fft_late),
    .ev_cw_drop       (ev_cw_drop),
    .ev_drop_chan     (ev_drop_chan),
    .ev_cw_done       (ev_cw_done),
    .ev_cw_limit      (ev_cw_limit),
    .ev_cw_fail       (ev_cw_fail),
    .cw_iters         (cw_iters),
    .cw_chan          (cw_chan),
    .dec_busy         (dec_busy),
    .dec_cycles_max   (dec_cycles_max),
    .dec_cycles_clear (dec_cycles_clear)
  );

endmodule
