#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_tests.sh : continuous-integration checks of both levels
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Step runner
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    | /'
  fi
}


# Function checks of both levels
for level in arb_feed arb_top; do
  step "${level}_function" signoff run signoff/$level.toml --only lock,design,bench,mutants --out $out/${level}_function -j 4
done

# Partition flow through global placement
step arb_feed_flow make feed-global-place

# Constraints and taps on the placed partition and the synthesized top
step arb_feed_early signoff run signoff/arb_feed.toml --early build/arb_feed/global_place.odb --out $out/arb_feed_early
step arb_top_synth make top-synth THREADS=4
step arb_top_early signoff run signoff/arb_top.toml --early build/arb_top/synth/arb_top.v --out $out/arb_top_early

# Floorplan and scan targets of the placed partition
step arb_feed_floorplan openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
