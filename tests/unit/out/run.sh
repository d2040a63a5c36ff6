#!/usr/bin/env bash
# ============================================================================
# run.sh : output unit testbench in Verilator
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${BUILD:-build/regsout/out}
mkdir -p $build

for channels in 8 6; do
  python3 tests/unit/out/gen_vectors.py --out $build/vectors_$channels --seed $seed --channels $channels

  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
    -GCHANNELS=$channels -f tests/unit/out/files.f \
    -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
    --top-module tb_out -Mdir $build/obj_$channels -o tb_out > $build/build_$channels.log
  $build/obj_$channels/tb_out +seed=$seed +vectors=$build/vectors_$channels +verilator+rand+reset+2 +verilator+seed+$seed
done
