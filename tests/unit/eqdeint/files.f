../../../rtl/jiuhua_pkg.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_1p_512x64.sv
../../../rtl/jiuhua_eq_llr.sv
../../../rtl/jiuhua_eq_tone.sv
../../../rtl/jiuhua_eq_cordic.sv
../../../rtl/jiuhua_eq.sv
../../../rtl/jiuhua_deint_queue.sv
../../../rtl/jiuhua_deint_load.sv
../../../rtl/jiuhua_deint.sv
tb_eqdeint.sv
