#!/usr/bin/env bash
# ============================================================================
# unit.sh : every unit testbench, with a pass and fail count
# ============================================================================
# Usage: scripts/unit.sh [bench ...]
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/unit
mkdir -p "$logs"

# Bench, command, and the number of result lines it must print. A bench
# passes when its command exits 0, it prints exactly that many result lines
# ("N passed, 0 failed" with N > 0, or the FFT bench's PASS line) and no
# failure line.
declare -A command=(
  [dec]="bash tests/unit/dec/run.sh"
  [eqdeint]="bash tests/unit/eqdeint/run.sh"
  [fft]="make --no-print-directory -C tests/unit/fft run"
  [flight]="bash tests/unit/flight/run.sh"
  [out]="bash tests/unit/out/run.sh"
  [regs]="bash tests/unit/regs/run.sh"
  [regs_b1]="bash tests/unit/regs_b1/run.sh"
  [stop]="bash tests/unit/stop/run.sh"
  [sync]="bash tests/unit/sync/run.sh"
)
declare -A results=([dec]=1 [eqdeint]=6 [fft]=1 [flight]=1 [out]=2 [regs]=2 [regs_b1]=1 [stop]=6 [sync]=50)
benches=("${@:-dec eqdeint fft flight out regs regs_b1 stop sync}")
benches=(${benches[@]})

# Listed misses: runs that fail and stay in, each in the README's open
# items, with the number of errors each of their patterns prints. The bench
# then passes only when exactly these runs fail, each pattern with a RESULT
# line naming its vectors and exactly that many errors, so a new failure, a
# new error in a listed run or a listed run that starts to pass fails it.
declare -A listed=()

judge() {
  local log=$1 expected=$2 misses=${3:-}
  local good bad missed=0 run
  good=$(grep -cE "(^|: )[1-9][0-9]* passed, 0 failed$|^PASS: " "$log")
  bad=$(grep -cE "passed, [1-9][0-9]* failed|FAILED|^FAIL|%Error|\\\$fatal" "$log")
  # Every RESULT line of a listed run (one a pattern) must be followed by a
  # failing count with the listed number of errors
  local lines fails entry errors
  for entry in $misses; do
    run=${entry%%:*}
    errors=${entry##*:}
    lines=$(grep -cE "^RESULT .*vectors/$run:" "$log")
    fails=$(grep -A1 -E "^RESULT .*vectors/$run:" "$log" \
            | grep -cE "^0 passed, [1-9][0-9]* failed: $errors errors$")
    if [[ $lines -gt 0 && $fails -eq $lines ]]; then
      missed=$((missed + lines))
    else
      return 1
    fi
  done
  [[ $good -eq $((expected - missed)) && $bad -eq $missed ]]
}

passed=0
failed=0
for bench in "${benches[@]}"; do
  if [[ -z "${command[$bench]:-}" ]]; then
    echo "FAIL  $bench: no such bench"
    failed=$((failed + 1))
    continue
  fi
  start=$SECONDS
  ${command[$bench]} > "$logs/$bench.log" 2>&1
  status=$?
  misses=${listed[$bench]:-}
  if [[ ( $status -eq 0 && -z "$misses" ) || ( $status -ne 0 && -n "$misses" ) ]] \
      && judge "$logs/$bench.log" "${results[$bench]}" "$misses"; then
    passed=$((passed + 1))
    printf "PASS  %-8s %4d s%s\n" "$bench" $((SECONDS - start)) "${misses:+  (listed miss: $misses fails)}"
  else
    failed=$((failed + 1))
    printf "FAIL  %-8s %4d s  (exit %d, %s)\n" "$bench" $((SECONDS - start)) $status "$logs/$bench.log"
    grep -E "passed, |FAIL|%Error" "$logs/$bench.log" | tail -5
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
