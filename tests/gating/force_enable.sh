#!/usr/bin/env bash
# ============================================================================
# force_enable.sh : testbench runs with each clock gate forced
# ============================================================================
# Usage: tests/gating/force_enable.sh [gate ...]
#   A gate is a path or a path suffix of clock_gate instances (default: all).
#   GATING_RUNS="workload mixed" limits the runs tried (default: every run).
#   Exit 0 when every forced gate fails a run, 2 when some survive, 1 when
#   the build, the gate list or an unforced run fails.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${GATING_BUILD:-build/gating}
verilate=${VERILATE:-verilator}
jobs=${GATING_JOBS:-4}
run_timeout=${GATING_RUN_TIMEOUT:-600}
period_ns=8.51
(( jobs >= 1 && jobs <= 4 )) || jobs=4

harness_error() {
  echo "gate-force: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# ============================================================================
# Runs and build
# ============================================================================
# The runs and their order are those of the top-level run script
runs=($(sed -n '/^all_runs=(/,/)/p' tb/run.sh | sed 's/^all_runs=(//; s/)//'))
[[ " ${runs[*]} " == *" workload "* ]] || harness_error "no run list with workload in tb/run.sh"
runs=(workload $(printf '%s\n' "${runs[@]}" | grep -vx workload))

# GATING_RUNS limits the runs tried after a forced run passes, in their order
if [[ -n ${GATING_RUNS:-} ]]; then
  for run in $GATING_RUNS; do
    [[ " ${runs[*]} " == *" $run "* ]] || harness_error "unknown run $run in GATING_RUNS"
  done
  runs=($GATING_RUNS)
fi

rm -rf "$build/logs" "$build/results"
mkdir -p "$build/logs" "$build/results"

sed 's|^rtl/clock_gate\.sv$|tests/gating/clock_gate_force.sv|' tb/files.f > "$build/files.f"
[[ $(grep -c '^tests/gating/clock_gate_force\.sv$' "$build/files.f") -eq 1 ]] \
  || harness_error "rtl/clock_gate.sv is not listed once in tb/files.f"

start=$SECONDS
if ! $verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module jiuhua_rx_tb -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  harness_error "testbench build failed ($build/build.log)"
fi
bench=$build/obj/Vjiuhua_rx_tb
echo "build         $((SECONDS - start)) s"

# ============================================================================
# Gate list
# ============================================================================
"$bench" +list_gates +test=workload +period_ns=$period_ns > "$build/logs/list_gates.log" 2>&1
sed -n 's/^CLOCK_GATE //p' "$build/logs/list_gates.log" | sort -V > "$build/gates.txt"
all_gates=($(cat "$build/gates.txt"))
(( ${#all_gates[@]} > 0 )) || harness_error "no clock_gate instance listed ($build/logs/list_gates.log)"
[[ -z $(uniq -d "$build/gates.txt") ]] || harness_error "a gate path is listed twice"

# A name selects every listed gate whose path ends with it at a scope boundary
if (( $# == 0 )); then
  gates=("${all_gates[@]}")
else
  gates=()
  for name in "$@"; do
    found=0
    for gate in "${all_gates[@]}"; do
      if [[ $gate == "$name" || $gate == *".$name" ]]; then
        gates+=("$gate")
        found=1
      fi
    done
    (( found )) || harness_error "no clock gate matches $name (see $build/gates.txt)"
  done
  gates=($(printf '%s\n' "${gates[@]}" | sort -uV))
fi
echo "gates         ${#gates[@]} of ${#all_gates[@]}"

# ============================================================================
# Runs
# ============================================================================
# One run of the bench. Prints the run's verdict: pass, fail, timeout, or
# miss when the force did not reach exactly the one named gate.
run_bench() {
  local run=$1 log=$2 gate=${3:-} value=${4:-}
  local force=() status forced verdict
  [[ -n $gate ]] && force=("+force_gate=$gate" "+force_value=$value")
  timeout "$run_timeout" "$bench" "+test=$run" "${force[@]}" +period_ns=$period_ns > "$log" 2>&1
  status=$?

  forced=$(grep -c '^FORCED_GATE ' "$log")
  if [[ -n $gate ]]; then
    if (( forced != 1 )) || ! grep -qxF "FORCED_GATE $gate $value" "$log"; then
      echo miss
      return
    fi
  elif (( forced != 0 )); then
    echo miss
    return
  fi

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [[ $status -eq 124 ]]; then
    echo timeout
  elif [[ $verdict == "BENCH PASS" ]]; then
    echo pass
  else
    echo fail
  fi
}

# Unforced runs, each of which a forced gate may be judged by
baseline() {
  local run=$1 verdict
  mkdir -p "$build/logs/baseline"
  verdict=$(run_bench "$run" "$build/logs/baseline/$run.log")
  echo "$run $verdict" > "$build/results/baseline.$run"
}

# Runs in order with one gate forced, until one ends without BENCH PASS
force_gate() {
  local gate=$1 value=$2 dir outcome=SURVIVED run verdict
  dir=$build/logs/$(echo "$gate" | tr '[]' '()')/$value
  mkdir -p "$dir"
  for run in "${runs[@]}"; do
    verdict=$(run_bench "$run" "$dir/$run.log" "$gate" "$value")
    case $verdict in
      pass)    continue ;;
      fail)    outcome=$run ;;
      timeout) outcome="$run (timeout)" ;;
      *)       outcome="ERROR: force missed in $run" ;;
    esac
    break
  done

  {
    echo "$outcome"
    [[ $outcome == SURVIVED ]] || grep -m 1 '^BENCH FAIL' "$dir/$run.log" || echo "no verdict"
  } > "$build/results/$(echo "$gate" | tr '[]' '()').$value"
}

# At most $jobs runs at a time, each bench single-threaded
pool() {
  local running=0
  while read -r -a task; do
    if (( running >= jobs )); then
      wait -n
      running=$((running - 1))
    fi
    "${task[@]}" &
    running=$((running + 1))
  done
  wait
}

start=$SECONDS
printf 'baseline %s\n' "${runs[@]}" | pool
bad=0
for run in "${runs[@]}"; do
  read -r _ verdict < "$build/results/baseline.$run" || verdict=missing
  if [[ $verdict != pass ]]; then
    echo "baseline      $run: $verdict ($build/logs/baseline/$run.log)"
    bad=1
  fi
done
(( bad == 0 )) || harness_error "an unforced run fails, so no forced run can be judged"
echo "baseline      ${#runs[@]} runs pass unforced, $((SECONDS - start)) s"

start=$SECONDS
for gate in "${gates[@]}"; do
  printf 'force_gate %s 1\nforce_gate %s 0\n' "$gate" "$gate"
done | pool
echo "forced runs   $((SECONDS - start)) s"

# ============================================================================
# Table
# ============================================================================
width=4
for gate in "${gates[@]}"; do
  (( ${#gate} > width )) && width=${#gate}
done

detected=0
survived=0
errors=0
printf "%-${width}s  %-22s  %s\n" gate "forced high" "forced low" > "$build/table.txt"
: > "$build/failures.txt"
for gate in "${gates[@]}"; do
  key=$(echo "$gate" | tr '[]' '()')
  outcomes=()
  for value in 1 0; do
    outcome=$(head -1 "$build/results/$key.$value" 2>/dev/null || echo "ERROR: no result")
    outcomes+=("$outcome")
    case $outcome in
      SURVIVED) survived=$((survived + 1)) ;;
      ERROR*)   errors=$((errors + 1)) ;;
      *)        detected=$((detected + 1))
                echo "$gate $value ${outcome%% *}: $(tail -n +2 "$build/results/$key.$value")" >> "$build/failures.txt" ;;
    esac
  done
  printf "%-${width}s  %-22s  %s\n" "$gate" "${outcomes[0]}" "${outcomes[1]}" >> "$build/table.txt"
done
cat "$build/table.txt"
echo "first failures in $build/failures.txt, logs in $build/logs"

echo "forcings      $detected fail a run, $survived survive, $errors harness errors"
echo "$detected passed, $((survived + errors)) failed"
(( errors == 0 )) || exit 1
(( survived == 0 )) || exit 2
exit 0
