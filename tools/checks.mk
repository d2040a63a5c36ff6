# ============================================================================
# checks.mk : the simulator behind the scan flush and reset check
# ============================================================================

# Four-state netlist simulation. The cell models run without their specify
# blocks, so every flop and latch starts at x and no timing check fires.
GATE_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --seed 1
