#!/usr/bin/env bash
# ============================================================================
# run.sh : build the testbench in Verilator and run its runs
# ============================================================================
# Usage: tb/run.sh [run ...]   (default: every run; extra plusargs in PLUSARGS)
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/bench}
all_runs=(workload rates aligned mixed unaligned backpressure reset_core reset_apb reset_both registers
          last_layer dec_cycles)
runs=("${@:-${all_runs[@]}}")
mkdir -p "$build"

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module jiuhua_rx_tb -Mdir "$build/obj" -f tb/files.f > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs one after another, as the sign-off check runs them
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/Vjiuhua_rx_tb" "+test=$run" ${PLUSARGS:-} +period_ns=8.51 > "$build/$run.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$run.log" | tail -1)
  figure=$(grep "^FIGURE" "$build/$run.log" | tr '\n' ' ')
  printf "%-13s %6.2f s  %s %s\n" "$run" "$seconds" "${verdict:-no verdict}" "$figure"
  if [[ "$verdict" == "BENCH PASS" ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
printf "all runs      %6.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
