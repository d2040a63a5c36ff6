{
  "top": "jiuhua_rx",
  "files": [
    "rtl/jiuhua_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/tie_const.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/jiuhua_sync_fifo.sv",
    "rtl/jiuhua_sync_mult.sv",
    "rtl/jiuhua_sync_cordic.sv",
    "rtl/jiuhua_sync_chan.sv",
    "rtl/jiuhua_sync.sv",
    "rtl/jiuhua_fft_twiddle.sv",
    "rtl/jiuhua_fft_cmul.sv",
    "rtl/jiuhua_fft_radix4.sv",
    "rtl/jiuhua_fft_sdf.sv",
    "rtl/jiuhua_fft_queue.sv",
    "rtl/jiuhua_fft_ctrl.sv",
    "rtl/jiuhua_fft.sv",
    "rtl/jiuhua_eq_cordic.sv",
    "rtl/jiuhua_eq_llr.sv",
    "rtl/jiuhua_eq_tone.sv",
    "rtl/jiuhua_eq.sv",
    "rtl/jiuhua_deint_queue.sv",
    "rtl/jiuhua_deint_load.sv",
    "rtl/jiuhua_deint.sv",
    "rtl/jiuhua_dec_schedule.sv",
    "rtl/jiuhua_dec_rotator.sv",
    "rtl/jiuhua_dec_cnu.sv",
    "rtl/jiuhua_dec_update.sv",
    "rtl/jiuhua_dec_delay.sv",
    "rtl/jiuhua_dec_syndrome.sv",
    "rtl/jiuhua_dec.sv",
    "rtl/jiuhua_out_buffer.sv",
    "rtl/jiuhua_out.sv",
    "rtl/jiuhua_regs_counter.sv",
    "rtl/jiuhua_regs_apb.sv",
    "rtl/jiuhua_regs.sv",
    "rtl/jiuhua_rx.sv"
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
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=aligned",
      "+test=mixed",
      "+test=unaligned",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=registers",
      "+test=last_layer",
      "+test=dec_cycles"
    ]
  },
  "spec": "doc/specification.rst",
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
