rtl/jiuhua_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/tie_const.sv
rtl/clock_gate.sv
rtl/jiuhua_regs_counter.sv
rtl/jiuhua_regs_apb.sv
rtl/jiuhua_regs.sv
tests/unit/regs/tb_regs.sv
