#!/usr/bin/env bash
# ============================================================================
# run.sh : output unit testbench in Verilator
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
build=build/regsout/out
mkdir -p $build

python3 tests/unit/out/gen_vectors.py --out $build --seed $seed

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-ZERODLY --x-assign unique --x-initial unique \
  -f tests/unit/out/files.f --top-module tb_out -Mdir $build/obj -o tb_out > $build/build.log
$build/obj/tb_out +seed=$seed +vectors=$build +verilator+rand+reset+2 +verilator+seed+$seed
