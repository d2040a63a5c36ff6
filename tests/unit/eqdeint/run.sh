#!/usr/bin/env bash
# ============================================================================
# run.sh : equalizer and deinterleaver bench in Verilator
# ============================================================================
# Usage: run.sh [seed]
# RTL_DIR selects another copy of rtl/ and BUILD_DIR another build folder.
set -euo pipefail
cd "$(dirname "$0")"

seed=${1:-1}
build=${BUILD_DIR:-../../../build/eqdeint}
export RTL_DIR=$(cd "${RTL_DIR:-../../../rtl}" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

python3 gen_vectors.py $build $seed

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal --x-assign unique --x-initial unique \
  -f files.f $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
  --top-module tb_eqdeint -Mdir $build/obj -o tb_eqdeint > $build/build.log 2>&1 || { tail -20 $build/build.log; exit 1; }
$build/obj/tb_eqdeint +seed=$seed +vectors=$build +ready=${READY:-75} +verilator+rand+reset+2 +verilator+seed+$seed

# Drop run: eight 16-QAM channels with ld_ready held low for the first
# 12,000 to 22,000 cycles, by seed
stall=$build/stall
stall_cycles=$((12000 + 2000 * (seed % 6)))
mkdir -p $stall
python3 gen_vectors.py $stall $seed stall
$build/obj/tb_eqdeint +seed=$seed +vectors=$stall +stall=$stall_cycles +verilator+rand+reset+2 +verilator+seed+$seed | tee $stall/run.log
python3 check_stall.py $stall "$(sed -n 's/^DROPS //p' $stall/run.log)"

# Starved run: the drop run's symbols with ld_ready high in 6% of the cycles
# from the start, under twelve fixed ld_ready patterns. The pool stays nearly
# full, so channels keep losing codewords while the blocks they last held go
# straight to other channels' chains. A link entry written outside its own
# link cycle then breaks a chain that is still to be loaded or freed.
starved=$build/starved
failures=0
for pattern in $(seq 1 12); do
  run=$starved/$pattern
  mkdir -p $run
  cp $stall/{info,words,groups,beats,counts}.hex $run/
  status=0
  $build/obj/tb_eqdeint +seed=$pattern +vectors=$run +ready=6 +stall=1 +verilator+rand+reset+2 \
    +verilator+seed+$pattern > $run/run.log 2>&1 || status=1
  python3 check_stall.py $run "$(sed -n 's/^DROPS //p' $run/run.log)" > $run/check.log 2>&1 || status=1
  if [[ $status -ne 0 ]]; then
    failures=$((failures + 1))
    echo "starved pattern $pattern failed:"
    grep -h "FAIL\|Error\|passed," $run/run.log $run/check.log | head -6
  fi
done
echo "starved: $((12 - failures)) passed, $failures failed"
[[ $failures -eq 0 ]]

# Reset run: rst_n in mid-traffic with a slow ld_ready, so that loads are
# under way, and new traffic from the first cycle after it
reset=$build/reset
mkdir -p $reset
python3 gen_vectors.py $reset $seed reset
$build/obj/tb_eqdeint +seed=$seed +vectors=$reset +ready=10 +verilator+rand+reset+2 +verilator+seed+$seed

# Close run: a frame of every channel ends between its first and last
# codeword, by a cut or by the next LTF. Each close must queue a marker,
# which only the channel's held frame total tells, with the frame's own rate.
close=$build/close
mkdir -p $close
python3 gen_vectors.py $close $seed close
$build/obj/tb_eqdeint +seed=$seed +vectors=$close +ready=75 +verilator+rand+reset+2 +verilator+seed+$seed
