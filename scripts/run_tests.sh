#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_tests.sh : continuous-integration checks of both levels
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

# Step runner: the result goes to a file, so that steps can run side by side
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$out/$name.result"
  else
    echo "FAIL $((SECONDS - start))" >"$out/$name.result"
  fi
}

# A chain of steps stops at its first failure
chain() {
  local name
  for name in "$@"; do
    step "$name" ${commands[$name]}
    grep -q '^pass' "$out/$name.result" || return 0
  done
}

declare -A commands=(
  [arb_feed_function]="signoff run signoff/arb_feed.toml --only lock,design,bench,coverage,mutants --out $out/arb_feed_function -j 4"
  [arb_top_function]="signoff run signoff/arb_top.toml --only lock,design,bench,coverage,mutants --out $out/arb_top_function -j 4"
  [arb_feed_flow]="make feed-global-place"
  [arb_feed_early]="signoff run signoff/arb_feed.toml --early build/arb_feed/global_place.odb --out $out/arb_feed_early"
  [arb_feed_floorplan]="openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl"
  [arb_top_synth]="make top-synth TOP_FEED_VIEWS=none"
  [arb_top_early]="signoff run signoff/arb_top.toml --early build/arb_top/synth/arb_top.v --out $out/arb_top_early"
  [proof_gates]="make proof-gates"
  [proof_gates_broken]="make proof-gates-broken"
  [ports_rtl]="make ports-rtl"
  [ports_float_broken]="make ports-float-broken"
)
order=(arb_feed_function arb_top_function arb_feed_flow arb_feed_early arb_feed_floorplan arb_top_synth arb_top_early
       proof_gates proof_gates_broken ports_rtl ports_float_broken)
rm -f "$out"/*.result

# Function checks of both levels beside the partition flow and the top
chain arb_feed_function &
chain arb_top_function &
chain arb_feed_flow arb_feed_early arb_feed_floorplan &
chain arb_top_synth arb_top_early &
chain proof_gates proof_gates_broken &
chain ports_rtl ports_float_broken &
wait

# Summary
passed=0
failed=0
for name in "${order[@]}"; do
  if [ ! -f "$out/$name.result" ]; then
    echo "not run  $name (an earlier step of its chain failed)"
    failed=$((failed + 1))
    continue
  fi
  read -r verdict seconds <"$out/$name.result"
  echo "$verdict  $name ($seconds s)"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 30 "$out/$name.log" | sed 's/^/    | /'
  fi
done

echo
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
