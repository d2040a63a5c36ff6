../../../rtl/jiuhua_pkg.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_2p_512x32.sv
../../../rtl/sram_2p_256x32.sv
../../../rtl/jiuhua_fft_twiddle.sv
../../../rtl/jiuhua_fft_cmul.sv
../../../rtl/jiuhua_fft_radix4.sv
../../../rtl/jiuhua_fft_sdf.sv
../../../rtl/jiuhua_fft_queue.sv
../../../rtl/jiuhua_fft_ctrl.sv
../../../rtl/jiuhua_fft.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tb_fft.sv
