#!/usr/bin/env bash
# ============================================================================
# run.sh : B1 status bit testbench on the patched RTL
# ============================================================================
# Usage: run.sh [seed]. RTL_DIR is the B1 copy that make b1-rtl writes.
# When FOUR_STATE_SIM holds a four-state simulator command that takes -f,
# --top and plusargs, the bench also runs there.
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
rtl=${RTL_DIR:-build/b1/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${BUILD:-build/b1/regs}
mkdir -p $build

cat > $build/files.f <<FILES
$rtl/jiuhua_pkg.sv
$rtl/sync_2ff.sv
$rtl/reset_sync.sv
$rtl/tie_const.sv
$rtl/clock_gate.sv
$rtl/jiuhua_regs_counter.sv
$rtl/jiuhua_regs_apb.sv
$rtl/jiuhua_regs.sv
tests/unit/regs_b1/tb_regs_b1.sv
FILES

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
  -f $build/files.f -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
  --top-module tb_regs_b1 -Mdir $build/obj -o tb_regs_b1 > $build/build.log
$build/obj/tb_regs_b1 +verilator+rand+reset+2 +verilator+seed+$seed

if [[ -n "${FOUR_STATE_SIM:-}" ]]; then
  $FOUR_STATE_SIM -f $build/files.f $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    --timescale 1ns/1ps --top tb_regs_b1 --seed $seed
fi
