+define+FUNCTIONAL
${RTL_DIR}/jiuhua_pkg.sv
${RTL_DIR}/clock_gate.sv
${RTL_DIR}/reset_sync.sv
${RTL_DIR}/sync_2ff.sv
${RTL_DIR}/tie_const.sv
${RTL_DIR}/sram_1p_512x64.sv
${RTL_DIR}/sram_2p_256x32.sv
${RTL_DIR}/sram_2p_512x32.sv
${RTL_DIR}/jiuhua_sync_fifo.sv
${RTL_DIR}/jiuhua_sync_mult.sv
${RTL_DIR}/jiuhua_sync_cordic.sv
${RTL_DIR}/jiuhua_sync_chan.sv
${RTL_DIR}/jiuhua_sync.sv
${RTL_DIR}/jiuhua_fft_twiddle.sv
${RTL_DIR}/jiuhua_fft_cmul.sv
${RTL_DIR}/jiuhua_fft_radix4.sv
${RTL_DIR}/jiuhua_fft_sdf.sv
${RTL_DIR}/jiuhua_fft_queue.sv
${RTL_DIR}/jiuhua_fft_ctrl.sv
${RTL_DIR}/jiuhua_fft.sv
${RTL_DIR}/jiuhua_eq_cordic.sv
${RTL_DIR}/jiuhua_eq_llr.sv
${RTL_DIR}/jiuhua_eq_tone.sv
${RTL_DIR}/jiuhua_eq.sv
${RTL_DIR}/jiuhua_deint_queue.sv
${RTL_DIR}/jiuhua_deint_load.sv
${RTL_DIR}/jiuhua_deint.sv
${RTL_DIR}/jiuhua_dec_schedule.sv
${RTL_DIR}/jiuhua_dec_rotator.sv
${RTL_DIR}/jiuhua_dec_cnu.sv
${RTL_DIR}/jiuhua_dec_update.sv
${RTL_DIR}/jiuhua_dec_delay.sv
${RTL_DIR}/jiuhua_dec_syndrome.sv
${RTL_DIR}/jiuhua_dec.sv
${RTL_DIR}/jiuhua_out_buffer.sv
${RTL_DIR}/jiuhua_out.sv
${RTL_DIR}/jiuhua_regs_counter.sv
${RTL_DIR}/jiuhua_regs_apb.sv
${RTL_DIR}/jiuhua_regs.sv
${RTL_DIR}/jiuhua_rx.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tests/unit/stop/tb_stop.sv
