#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with the count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run passes on PASS, OPEN or PARTIAL, which exit 0
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name"
}

# Function
signoff_step function_top signoff/tieq_top.toml --only lock,design,bench,mutants

# Memories
step withdrawn_selftest make check-withdrawn-selftest
step macros make macros

# Synthesis
step synth_part make synth-part
step synth_top make synth-top

# Layout at full size, as far as it goes
step place_part make place-part
step abstract_part make abstract-part
step place_top make place-top
step withdrawn make check-withdrawn

# Constraints and taps on the placed levels
signoff_step early_part signoff/tieq_part.toml --early build/flow/tieq_part/placed.def
signoff_step early_top signoff/tieq_top.toml --early build/flow/tieq_top/placed.def

# Floorplan and scan targets
step floorplan_part make check-floorplan-part
step floorplan_top make check-floorplan-top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
