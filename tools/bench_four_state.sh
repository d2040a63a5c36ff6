#!/usr/bin/env bash
# ============================================================================
# bench_four_state.sh : testbench runs in Poppy, four-state
# ============================================================================
# Usage: bench_four_state.sh REVISION RTL_DIR OUT [run ...]
set -uo pipefail

revision=$1
rtl=$2
out=$3
shift 3
runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  runs=($(python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in
    json.load(open("design.json"))["bench"]["plusargs"] if arg.startswith("+test=")))'))
fi
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "no runs in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$out"
sed "s|^rtl/|$rtl/|" tb/files.f > "$out/files.f"
if ! grep -q "^$rtl/jiuhua_rx.sv$" "$out/files.f"; then
  echo "no jiuhua_rx.sv under $rtl"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Each run compiles on its own. A run passes on BENCH PASS with exit 0 and
# no error or failed assertion in its log.
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$out/$run.log"
  timeout 1800 poppy sim -f "$out/files.f" --top jiuhua_rx_tb --timescale 1ns/1ps --threads 4 \
    --build-threads 4 --seed 1 "+test=$run" "+revision=$revision" +period_ns=8.51 > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  errors=$(grep -ciE "error|assertion" "$log")
  if [[ $status -eq 0 && "$verdict" == "BENCH PASS" && $errors -eq 0 ]]; then
    passed=$((passed + 1))
    printf "%-13s BENCH PASS\n" "$run"
  else
    failed=$((failed + 1))
    printf "%-13s FAILED (exit %d, %s, %d error lines)\n" "$run" "$status" "${verdict:-no verdict}" "$errors"
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
