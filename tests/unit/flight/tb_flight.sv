// ============================================================================
// tb_flight.sv : stale LTF marking at the deinterleaver alone
// ============================================================================
module tb_flight;
  import jiuhua_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic grp_valid = 0;
  logic [2:0] grp_chan = 0;
  logic [FRAME_CFG_WIDTH-1:0] grp_cfg = 0;
  logic grp_last = 0;
  logic [287:0] grp_llr = 0;
  logic frm_start = 0;
  logic sym_valid = 0;
  logic [2:0] sym_chan = 0;
  logic sym_kind = 0;
  logic [7:0] enable = 8'hFF;
  logic ld_valid, ld_first, ld_last, ld_rate, ld_pkt_last, ld_drop, ev_cw_drop;
  logic [53:0] ld_data;
  logic [2:0] ld_chan, ev_drop_chan;
  logic [7:0] cut_pending;
  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  jiuhua_deint #(.CHANNELS(8)) dut (
    .clk(clk), .scan_en(1'b0), .rst_n(rst_n),
    .grp_valid(grp_valid), .grp_chan(grp_chan), .grp_cfg(grp_cfg), .grp_last(grp_last),
    .grp_llr(grp_llr), .frm_start(frm_start),
    .sym_valid(sym_valid), .sym_chan(sym_chan), .sym_kind(sym_kind),
    .cfg_ch_enable(enable),
    .ld_valid(ld_valid), .ld_ready(1'b1), .ld_data(ld_data), .ld_first(ld_first),
    .ld_last(ld_last), .ld_chan(ld_chan), .ld_rate(ld_rate), .ld_pkt_last(ld_pkt_last),
    .ld_drop(ld_drop), .ev_cw_drop(ev_cw_drop), .ev_drop_chan(ev_drop_chan),
    .cut_pending(cut_pending)
  );

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic ltf(int c);
    sym_valid = 1; sym_chan = 3'(c); sym_kind = SYM_LTF;
    tick();
    sym_valid = 0;
  endtask

  task automatic start(int c);
    frm_start = 1; grp_chan = 3'(c); grp_cfg = 11'h008;
    tick();
    frm_start = 0;
  endtask

  // Low EN held as the register unit does: until the cut has been served
  task automatic toggle(int c, int low);
    enable[c] = 0;
    tick(low);
    while (cut_pending[c]) tick();
    enable[c] = 1;
  endtask

  // LTF window, EN low k cycles later, frame start 450 cycles after the
  // window. A ghost is an open channel after the start.
  task automatic case_offset(int c, int k, int low, bit expect_open);
    if (k < 0) begin
      fork
        begin tick(-k); ltf(c); end
        toggle(c, low);
      join
    end else begin
      ltf(c);
      if (k > 0) tick(k - 1);
      toggle(c, low);
    end
    tick(450 - k - low - 2 > 1 ? 450 - k - low - 2 : 1);
    start(c);
    tick(3);
    checks++;
    if (dut.chan_open[c] != expect_open) begin
      $display("ERROR chan %0d offset %0d low %0d: open %0d, expected %0d", c, k, low,
               dut.chan_open[c], expect_open);
      errors++;
    end else
      $display("ok chan %0d offset %0d low %0d: open %0d", c, k, low, dut.chan_open[c]);
    // close it again for the next case
    toggle(c, 2);
    tick(30);
  endtask

  initial begin
    tick(3);
    rst_n = 1;
    tick(3);
    // EN falls in the cycle of sym_valid or later: the stale start must not open
    for (int k = 0; k <= 3; k++) case_offset(1, k, 30, 0);
    case_offset(2, 300, 30, 0);
    // EN low across the frame start: not taken either
    case_offset(3, 5, 600, 0);
    // No toggle at all: the frame opens
    ltf(4); tick(450); start(4); tick(3);
    checks++;
    if (!dut.chan_open[4]) begin $display("ERROR plain frame did not open"); errors++; end
    else $display("ok plain frame opens");
    // Frame start in the cycle EN comes back
    ltf(5); tick(5); enable[5] = 0; tick(30); while (cut_pending[5]) tick();
    enable[5] = 1; frm_start = 1; grp_chan = 5; tick(); frm_start = 0; tick(3);
    checks++;
    if (dut.chan_open[5]) begin $display("ERROR start in the cycle of the rise opened"); errors++; end
    else $display("ok start in the cycle of the rise not taken");
    // Lost frame start (LTF dropped on its way), then the next real frame
    ltf(6); tick(5); toggle(6, 30); tick(20000);
    ltf(6); tick(450); start(6); tick(3);
    checks++;
    if (!dut.chan_open[6]) begin $display("ERROR next frame after a lost stale start not opened"); errors++; end
    else $display("ok next frame after a lost stale start opens");
    // Reset with a stale mark: cleared
    ltf(7); tick(5); toggle(7, 30); rst_n = 0; tick(2); rst_n = 1; tick(2);
    ltf(7); tick(450); start(7); tick(3);
    checks++;
    if (!dut.chan_open[7]) begin $display("ERROR frame after reset not opened"); errors++; end
    else $display("ok frame after reset opens");
    $display("flight: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end
endmodule
