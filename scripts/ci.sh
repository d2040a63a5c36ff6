#!/usr/bin/env bash
# ============================================================================
# ci.sh : the checks of every landing, with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf "PASS  %-16s %5d s\n" "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf "FAIL  %-16s %5d s  (build/ci/%s.log)\n" "$name" $((SECONDS - start)) "$name"
    tail -15 "build/ci/$name.log"
  fi
}

# A sign-off verdict of FAIL or ERROR fails the step; OPEN and PARTIAL pass
verdict() {
  "$@"
  local status=$?
  [[ $status -eq 0 ]]
}

# Models and generated cases
for model in ldpc decoder schedule fft sync eq deint out transmitter receiver; do
  step "model-$model" bash -c "cd model && python3 $model.py"
done
step cases bash -c "rm -rf build/ci/cases && python3 tests/gen_cases.py --check --out build/ci/cases && diff -r -q build/ci/cases tests/cases"
step schedule-rom bash -c "python3 model/schedule.py --check"

# Documents
step documents bash -c 'for file in doc/*.rst doc/spec/*.rst runs/*.rst README.rst tools/README.rst; do python3 -m docutils --halt=warning "$file" /dev/null || exit 1; done'

# Sign-off of the sources: lock, design, bench, coverage, mutants
step signoff-sources verdict signoff run signoff/jiuhua_rx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The bench of revision B1 on its patched RTL
step signoff-b1-bench verdict bash -c "make --no-print-directory b1-rtl && signoff run signoff/jiuhua_rx_b1.toml --only lock,design,bench --out build/signoff/ci_b1"

# Unit testbenches
step unit make --no-print-directory unit

# Every testbench run of both revisions in the four-state simulator
step bench-four-state make --no-print-directory bench-four-state
step b1-bench-4state make --no-print-directory b1-bench-four-state

# Flow through global placement, its checks, equivalence and the early sign-off
step flow make ci-flow

# The flow's constraint checks on faulty copies of the SDC
step ci-checks-faults make --no-print-directory ci-checks-faults

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
