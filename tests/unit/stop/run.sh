#!/usr/bin/env bash
# ============================================================================
# run.sh : datapath stop testbench of the top level in Verilator
# ============================================================================
# Usage: run.sh [seed]. RTL_DIR selects another copy of rtl/ and BUILD
# another build folder.
set -uo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
build=${BUILD:-build/stop}
export RTL_DIR=$(cd "${RTL_DIR:-rtl}" && pwd)
mkdir -p $build

python3 tests/unit/stop/gen_vectors.py $build/vectors $seed || exit 1

for channels in 8 6; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module tb_stop -GCHANNELS=$channels -f tests/unit/stop/files.f \
    -Mdir $build/obj_$channels -o tb_stop > $build/build_$channels.log 2>&1 \
    || { tail -20 $build/build_$channels.log; exit 1; }
done

status=0
for run in "8 overflow" "6 overflow" "8 pulse" "6 pulse" "8 ghost" "6 ghost"; do
  set -- $run
  $build/obj_$1/tb_stop +seed=$seed +vectors=$build/vectors +test=$2 > $build/run_$1_$2.log 2>&1 \
    || status=1
  grep -E "ERROR|FIGURE|passed" $build/run_$1_$2.log | tail -12
done
exit $status
