#!/usr/bin/env bash
# ============================================================================
# run.sh : LTF flight bench of the deinterleaver in Verilator
# ============================================================================
# Usage: run.sh. RTL_DIR selects another copy of rtl/ and BUILD_DIR another
# build folder.
set -euo pipefail
cd "$(dirname "$0")"

build=${BUILD_DIR:-../../../build/flight}
export RTL_DIR=$(cd "${RTL_DIR:-../../../rtl}" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
  -f files.f $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
  --top-module tb_flight -Mdir $build/obj -o tb_flight > $build/build.log 2>&1 \
  || { tail -20 $build/build.log; exit 1; }
$build/obj/tb_flight | tee $build/run.log
grep -q "^flight: [1-9][0-9]* passed, 0 failed$" $build/run.log
