# ============================================================================
# full_load.mk : the simulator behind the full-load power run
# ============================================================================

# Gate-level testbench with the project's own C++ main, built by the
# simulator's Verilator-compatible front end. Its SAIF tracing gives the
# toggle count and high time of every net. Names that start with an
# underscore are traced only with --trace-underscore, and the kit's own cell
# models would drop the build to the simulator's slower program form, so the
# cells are modelled from Liberty.
FULL_LOAD_VERILATE = poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore -j 3 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module jiuhua_rx_tb

# Plusargs of every run: the sign-off run's seed, random start values
FULL_LOAD_PLUSARGS = +verilator+seed+1 +verilator+rand+reset+2
