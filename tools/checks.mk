# ============================================================================
# checks.mk : the simulator behind the scan flush and reset check
# ============================================================================

# Four-state netlist simulation from x. The cell models' specify blocks are
# off, so no timing check fires and every cell switches without delay.
GATE_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --seed 1

# poppy lets every flop sample before any output moves, whatever the depth
# of its clock buffers, so the zero-delay scan flush is free of clock races.
# Icarus 13 orders those events differently. The same netlist and testbench
# lose a bit on 4 of the 17 chains there, and agree on the reset check.
