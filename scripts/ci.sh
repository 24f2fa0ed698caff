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

# The frozen releases: their benches, synthesis and gate bench. Their
# layouts are rebuilt by make release, release11 and release12.
frozen_steps() {
  signoff_step function_top_10 signoff/tieq_top.toml --only lock,design,bench
  step synth_part_10 make synth-part
  step synth_top_10 make synth-top
  step eco_src make eco-src
  signoff_step function_top_11 signoff/tieq_top_eco.toml --only lock,design,bench
  step synth_top_11 make eco-synth
  step lp_src make lp-src
  signoff_step function_top_12 signoff/tieq_top_lp.toml --only lock,design,bench
  step synth_part_12 make TIEQ_RELEASE=1.2 synth-part
  step synth_top_12 make TIEQ_RELEASE=1.2 synth-top
  step gates_12 make gate-cycles12
  echo "$passed $failed $listed ${failures[*]:-}" > build/ci/frozen.counts
}
( passed=0 failed=0 listed=0 failures=(); frozen_steps ) > build/ci/frozen.out 2>&1 &
frozen_pid=$!

# Release 2.0 from here on
G14=(make TIEQ_RELEASE=2.0)

# Function
step g14_src make g14-src
signoff_step function_top signoff/tieq_top_g14.toml --only lock,design,bench,coverage,mutants
step gates "${G14[@]}" gate-cycles20
step gates_selftest "${G14[@]}" gate-cycles20-selftest

# Memories
step withdrawn_selftest make check-withdrawn-selftest
step macros make macros

# Reset behaviour of the RTL
step reset_x_rtl "${G14[@]}" reset-x-rtl

# Resets from a random start, and the reset check on bad inputs
step reset_random "${G14[@]}" reset-random
# The reset check's bad inputs are copies of release 1.0's sources
step reset_random_selftest make reset-random-selftest

# Synthesis
step synth_part "${G14[@]}" synth-part
step synth_top "${G14[@]}" synth-top
step reset_x_netlist "${G14[@]}" reset-x-netlist

# Layout at full size, as far as it goes
step place_part "${G14[@]}" place-part
step route_part "${G14[@]}" views-part
signoff_step routed_part signoff/tieq_part_g14.toml --only routing,antenna,slack,clocks,electrical
step place_top "${G14[@]}" place-top
step route_estimate_top "${G14[@]}" route-estimate-top
step route_top "${G14[@]}" final-top
step top_overflow "${G14[@]}" top-overflow20
signoff_step routed_top signoff/tieq_top_g14.toml --only routing,antenna,slack,clocks,electrical
step flat_timing "${G14[@]}" flat-timing
step flat_timing_selftest "${G14[@]}" flat-timing-selftest
step flat_clocks_selftest "${G14[@]}" flat-clocks-selftest
step clear_timing "${G14[@]}" clear-timing
step clear_timing_selftest "${G14[@]}" clear-timing-selftest

# The top's views and pin table, and its timing model against its own timing
step views_top "${G14[@]}" views-top
step abstract_selftest "${G14[@]}" check-abstract-selftest
step pin_table "${G14[@]}" pin-table
step pin_table_selftest "${G14[@]}" pin-table-selftest
step macro_table "${G14[@]}" macro-table20
step macro_table_selftest "${G14[@]}" macro-table-selftest
step model_compare "${G14[@]}" model-compare G14_MODEL_COMPARE_SIGNOFF=build/ci/routed_top
step model_compare_selftest "${G14[@]}" model-compare-selftest G14_MODEL_COMPARE_SIGNOFF=build/ci/routed_top
step placed_def "${G14[@]}" placed-def
step withdrawn "${G14[@]}" check-withdrawn

# Constraints and taps on the placed levels
signoff_step early_part signoff/tieq_part_g14.toml --early build/g14/flow/tieq_part/placed.def
signoff_step early_top signoff/tieq_top_g14.toml --early build/g14/flow/tieq_top/placed.def

# Legal placement, macros, supply connections, structure and crossings of the placed levels
signoff_step layout_part signoff/tieq_part_g14.toml --only placement,macros,grid,structure,crossings -D layout_def=build/g14/flow/tieq_part/placed.def
signoff_step layout_top signoff/tieq_top_g14.toml --only placement,macros,grid,structure,crossings -D layout_def=build/g14/flow/tieq_top/placed.def

# Scan targets. The floorplan check holds release 1.0's starting density
# and bank arrangement, which release 1.2 (the bank) and release 2.0 (290
# more flops a partition) leave, so it stays with release 1.0's layout.
step scan_shift_part "${G14[@]}" scan-shift-part
step scan_shift_top "${G14[@]}" scan-shift-top

# Equivalence of the netlists with the RTL
step equiv_part "${G14[@]}" equiv-part
step equiv_top "${G14[@]}" equiv-top
step equiv_part_routed "${G14[@]}" equiv-part EQUIV_NETLIST_PART=build/g14/backend/tieq_part/views/final.v
step equiv_top_routed "${G14[@]}" equiv-top EQUIV_NETLIST_TOP=build/g14/backend/tieq_top/views/final.v

# The frozen releases' steps, once they end
wait "$frozen_pid"
cat build/ci/frozen.out
if read -r frozen_passed frozen_failed frozen_listed frozen_failures < build/ci/frozen.counts; then
  passed=$((passed + frozen_passed))
  failed=$((failed + frozen_failed))
  listed=$((listed + frozen_listed))
  if [ -n "$frozen_failures" ]; then
    failures+=($frozen_failures)
  fi
else
  failed=$((failed + 1))
  failures+=(frozen_steps)
fi

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $listed known misses, listed in signoff/pending"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
