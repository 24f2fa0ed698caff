#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with the count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
failures=()
mkdir -p build/ci

# Steps whose failure is a known miss: keys without a colon in signoff/pending
is_listed() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  elif is_listed "$name"; then
    listed=$((listed + 1))
    echo "MISS  $name ($((SECONDS - start)) s), listed in signoff/pending"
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

# Release 1.2 through detailed routing, beside release 1.0's line, in its own
# build folder under build/lp
lp_steps() {
  step lp_src make lp-src
  signoff_step lp_function_top signoff/tieq_top_lp.toml --only lock,design,bench
  step lp_gates make gate-cycles12
  step lp_route_part make TIEQ_RELEASE=1.2 FLOW_CORES=4 BACKEND_CORES=4 views-part
  signoff_step lp_routed_part signoff/tieq_part_lp.toml --only routing,antenna,slack,clocks,electrical
  step lp_route_top make TIEQ_RELEASE=1.2 FLOW_CORES=4 BACKEND_CORES=4 final-top
  step lp_top_overflow make top-overflow12
  signoff_step lp_routed_top signoff/tieq_top_lp.toml --only routing,antenna,slack,clocks,electrical
  echo "$passed $failed $listed ${failures[*]:-}" > build/ci/lp.counts
}
( passed=0 failed=0 listed=0 failures=(); lp_steps ) > build/ci/lp.out 2>&1 &
lp_pid=$!

# Function
signoff_step function_top signoff/tieq_top.toml --only lock,design,bench,coverage,mutants

# Memories
step withdrawn_selftest make check-withdrawn-selftest
step macros make macros

# Reset behaviour of the RTL
step reset_x_rtl make reset-x-rtl

# Resets from a random start, and the reset check on bad inputs
step reset_random make reset-random
step reset_random_selftest make reset-random-selftest

# Synthesis
step synth_part make synth-part
step synth_top make synth-top
step reset_x_netlist make reset-x-netlist

# Layout at full size, as far as it goes
step place_part make place-part
step route_part make views-part
signoff_step routed_part signoff/tieq_part.toml --only routing,antenna,slack,clocks,electrical
step place_top make place-top
step route_estimate_top make route-estimate-top
step route_top make final-top
signoff_step routed_top signoff/tieq_top.toml --only routing,antenna,slack,clocks,electrical

# Release 1.1's ECO on the routed top, beside the top's other checks. Its
# make calls leave release 1.0's stages alone, which the main line remakes.
eco_steps() {
  local frozen_stages=(-o build/backend/tieq_top/final.done -o build/backend/tieq_part/views.done
    -o build/synth/tieq_top/synth.v -o build/macros/macros.mk)
  step eco_top make eco-top "${frozen_stages[@]}"
  step eco_frozen_table make eco-frozen "${frozen_stages[@]}"
  step eco_overflow make eco-overflow "${frozen_stages[@]}"
  signoff_step frozen_eco signoff/tieq_top_eco.toml --only frozen
  step equiv_eco make equiv-eco "${frozen_stages[@]}"
  echo "$passed $failed $listed ${failures[*]:-}" > build/ci/eco.counts
}
( passed=0 failed=0 listed=0 failures=(); eco_steps ) > build/ci/eco.out 2>&1 &
eco_pid=$!
step flat_timing make flat-timing
step flat_timing_selftest make flat-timing-selftest
step flat_clocks_selftest make flat-clocks-selftest

# The top's views and pin table, and its timing model against its own timing
step views_top make views-top
step abstract_selftest make check-abstract-selftest
step pin_table make pin-table
step pin_table_selftest make pin-table-selftest
step macro_table make macro-table
step macro_table_selftest make macro-table-selftest
step cell_counts make cell-counts
step cell_counts_selftest make cell-counts-selftest
step model_compare make model-compare MODEL_COMPARE_SIGNOFF=build/ci/routed_top
step model_compare_selftest make model-compare-selftest MODEL_COMPARE_SIGNOFF=build/ci/routed_top
step placed_def make placed-def
step withdrawn make check-withdrawn

# Constraints and taps on the placed levels
signoff_step early_part signoff/tieq_part.toml --early build/flow/tieq_part/placed.def
signoff_step early_top signoff/tieq_top.toml --early build/flow/tieq_top/placed.def

# Legal placement, macros, supply connections, structure and crossings of the placed levels
signoff_step layout_part signoff/tieq_part.toml --only placement,macros,grid,structure,crossings -D layout_def=build/flow/tieq_part/placed.def
signoff_step layout_top signoff/tieq_top.toml --only placement,macros,grid,structure,crossings -D layout_def=build/flow/tieq_top/placed.def

# Floorplan and scan targets
step floorplan_part make check-floorplan-part
step floorplan_top make check-floorplan-top
step scan_shift_part make scan-shift-part
step scan_shift_top make scan-shift-top

# Equivalence of the netlists with the RTL
step equiv_part make equiv-part
step equiv_top make equiv-top
step equiv_part_routed make equiv-part EQUIV_NETLIST_PART=build/backend/tieq_part/views/final.v
step equiv_top_routed make equiv-top EQUIV_NETLIST_TOP=build/backend/tieq_top/views/final.v

# The ECO's steps, once they end
wait "$eco_pid"
cat build/ci/eco.out
if read -r eco_passed eco_failed eco_listed eco_failures < build/ci/eco.counts; then
  passed=$((passed + eco_passed))
  failed=$((failed + eco_failed))
  listed=$((listed + eco_listed))
  if [ -n "$eco_failures" ]; then
    failures+=($eco_failures)
  fi
else
  failed=$((failed + 1))
  failures+=(eco_steps)
fi

# Release 1.2's steps, once they end
wait "$lp_pid"
cat build/ci/lp.out
if read -r lp_passed lp_failed lp_listed lp_failures < build/ci/lp.counts; then
  passed=$((passed + lp_passed))
  failed=$((failed + lp_failed))
  listed=$((listed + lp_listed))
  if [ -n "$lp_failures" ]; then
    failures+=($lp_failures)
  fi
else
  failed=$((failed + 1))
  failures+=(lp_steps)
fi

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $listed known misses, listed in signoff/pending"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
