rtl/clock_gate.sv
rtl/jiuhua_out_buffer.sv
rtl/jiuhua_out.sv
tests/unit/out/tb_out.sv
