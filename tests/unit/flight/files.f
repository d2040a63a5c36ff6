${RTL_DIR}/jiuhua_pkg.sv
${RTL_DIR}/clock_gate.sv
${RTL_DIR}/sram_1p_512x64.sv
${RTL_DIR}/jiuhua_deint_queue.sv
${RTL_DIR}/jiuhua_deint_load.sv
${RTL_DIR}/jiuhua_deint.sv
tb_flight.sv
