${RTL_DIR}/jiuhua_pkg.sv
${RTL_DIR}/clock_gate.sv
${RTL_DIR}/sram_2p_512x32.sv
${RTL_DIR}/sram_2p_256x32.sv
${RTL_DIR}/jiuhua_fft_twiddle.sv
${RTL_DIR}/jiuhua_fft_cmul.sv
${RTL_DIR}/jiuhua_fft_radix4.sv
${RTL_DIR}/jiuhua_fft_sdf.sv
${RTL_DIR}/jiuhua_fft_queue.sv
${RTL_DIR}/jiuhua_fft_ctrl.sv
${RTL_DIR}/jiuhua_fft.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tb_fft.sv
