../../../rtl/jiuhua_pkg.sv
../../../rtl/sram_2p_512x32.sv
../../../rtl/sram_2p_256x32.sv
../../../rtl/jiuhua_fft_twiddle.sv
../../../rtl/jiuhua_fft_cmul.sv
../../../rtl/jiuhua_fft_radix4.sv
../../../rtl/jiuhua_fft_sdf.sv
../../../rtl/jiuhua_fft_queue.sv
../../../rtl/jiuhua_fft_ctrl.sv
../../../rtl/jiuhua_fft.sv
tb_fft.sv
