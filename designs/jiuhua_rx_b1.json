{
 "top": "jiuhua_rx",
 "files": [
  "build/b1/rtl/jiuhua_pkg.sv",
  "build/b1/rtl/clock_gate.sv",
  "build/b1/rtl/reset_sync.sv",
  "build/b1/rtl/sync_2ff.sv",
  "build/b1/rtl/tie_const.sv",
  "build/b1/rtl/sram_1p_512x64.sv",
  "build/b1/rtl/sram_2p_256x32.sv",
  "build/b1/rtl/sram_2p_512x32.sv",
  "build/b1/rtl/jiuhua_sync_fifo.sv",
  "build/b1/rtl/jiuhua_sync_mult.sv",
  "build/b1/rtl/jiuhua_sync_cordic.sv",
  "build/b1/rtl/jiuhua_sync_chan.sv",
  "build/b1/rtl/jiuhua_sync.sv",
  "build/b1/rtl/jiuhua_fft_twiddle.sv",
  "build/b1/rtl/jiuhua_fft_cmul.sv",
  "build/b1/rtl/jiuhua_fft_radix4.sv",
  "build/b1/rtl/jiuhua_fft_sdf.sv",
  "build/b1/rtl/jiuhua_fft_queue.sv",
  "build/b1/rtl/jiuhua_fft_ctrl.sv",
  "build/b1/rtl/jiuhua_fft.sv",
  "build/b1/rtl/jiuhua_eq_cordic.sv",
  "build/b1/rtl/jiuhua_eq_llr.sv",
  "build/b1/rtl/jiuhua_eq_tone.sv",
  "build/b1/rtl/jiuhua_eq.sv",
  "build/b1/rtl/jiuhua_deint_queue.sv",
  "build/b1/rtl/jiuhua_deint_load.sv",
  "build/b1/rtl/jiuhua_deint.sv",
  "build/b1/rtl/jiuhua_dec_schedule.sv",
  "build/b1/rtl/jiuhua_dec_rotator.sv",
  "build/b1/rtl/jiuhua_dec_cnu.sv",
  "build/b1/rtl/jiuhua_dec_update.sv",
  "build/b1/rtl/jiuhua_dec_delay.sv",
  "build/b1/rtl/jiuhua_dec_syndrome.sv",
  "build/b1/rtl/jiuhua_dec.sv",
  "build/b1/rtl/jiuhua_out_buffer.sv",
  "build/b1/rtl/jiuhua_out.sv",
  "build/b1/rtl/jiuhua_regs_counter.sv",
  "build/b1/rtl/jiuhua_regs_apb.sv",
  "build/b1/rtl/jiuhua_regs.sv",
  "build/b1/rtl/jiuhua_rx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.51,
   "target_ns": 8.51
  },
  {
   "port": "pclk",
   "period_ns": 25.0,
   "target_ns": 25.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "jiuhua_rx_tb",
  "files": [
   "tb/jiuhua_tb_pkg.sv",
   "tb/tb_sample_source.sv",
   "tb/tb_apb_master.sv",
   "tb/tb_axis_sink.sv",
   "tb/tb_scoreboard.sv",
   "tb/jiuhua_rx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +revision=B1",
   "+test=rates +revision=B1",
   "+test=aligned +revision=B1",
   "+test=mixed +revision=B1",
   "+test=unaligned +revision=B1",
   "+test=backpressure +revision=B1",
   "+test=reset_core +revision=B1",
   "+test=reset_apb +revision=B1",
   "+test=reset_both +revision=B1",
   "+test=registers +revision=B1",
   "+test=last_layer +revision=B1",
   "+test=dec_cycles +revision=B1"
  ]
 },
 "spec": "doc/spec/revision_b1.rst",
 "model": "model/receiver.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_codeword_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
