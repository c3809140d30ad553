#!/usr/bin/env bash
# Runs every CI step, prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

run_signoff() {
  # signoff exits 0 on PARTIAL and OPEN too, so the verdict line decides
  signoff run "$@" | tee /dev/stderr | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

signoff_step() {
  local name=$1
  shift
  step "$name" run_signoff "$@"
}

# Each line of a step that ran in the background, written to its own file and counted at the end
background() {
  local name=$1
  shift
  ( step "$name" "$@" > build/ci/$name.result; echo "$failed" > build/ci/$name.failed ) &
}

collect() {
  local name
  for name in "$@"; do
    cat build/ci/$name.result
    if [ "$(cat build/ci/$name.failed)" = 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

# FUNCTION
# The two levels' bench, mutant and coverage runs take most of the time, so they run side by side while the
# steps below take the remaining cores.
background rx_function run_signoff signoff/drx_rx.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_rx_function -j 6
background top_function run_signoff signoff/drx_top.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_top_function -j 6

# MODEL
step model python3 tests/test_model.py
step unit make unit
step rx_unit make rx-unit

# HAND-OFF LEF WRITER
step handoff_check make handoff-check
step correlation_faults make correlation-faults

# PARTITION PLACEMENT
step rx_place make ci-place
step floorplan_check make ci-floorplan-check
step electrical_faults make electrical-faults
step antenna_faults make antenna-faults

# EARLY CONSTRAINT CHECKS
signoff_step rx_early signoff/drx_rx.toml --early build/drx_rx/3_place.odb --out build/ci/signoff_rx_early -j 2
signoff_step top_early signoff/drx_top.toml --early build/drx_top/1_synth.v --out build/ci/signoff_top_early -j 2

wait
collect rx_function top_function

echo
[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
