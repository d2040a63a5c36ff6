rtl/jiuhua_pkg.sv
rtl/clock_gate.sv
rtl/sram_2p_256x32.sv
rtl/jiuhua_sync_fifo.sv
rtl/jiuhua_sync_mult.sv
rtl/jiuhua_sync_cordic.sv
rtl/jiuhua_sync_chan.sv
rtl/jiuhua_sync.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tests/unit/sync/tb_sync.sv
