#!/usr/bin/env bash
# ============================================================================
# run.sh : register unit testbench in Verilator
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${BUILD:-build/regsout/regs}
mkdir -p $build

# Functions are kept whole because Verilator 5.046 otherwise splits the
# bench's sequence so that one fork loses its sync variable (six channels).
for channels in 8 6; do
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps --output-split-cfuncs 0 \
    -Wno-fatal -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
    -GCHANNELS=$channels -f tests/unit/regs/files.f \
    -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
    --top-module tb_regs -Mdir $build/obj_$channels -o tb_regs > $build/build_$channels.log
  $build/obj_$channels/tb_regs +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
done
