#!/usr/bin/env bash
# =============================================================================
# run_models.sh    Generate, compile and check the Murphi models
# =============================================================================
set -euo pipefail

out=${1:-build/model}
source_dir=${2:-$(cd "$(dirname "$0")" && pwd)}
threads=2
limit_seconds=600

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$out"

# The message model must stop only in its drained state. The pipeline model
# clocks forever, so a cycle that changes nothing counts as a deadlock.
failed=0
for model in arb_messages arb_pipeline; do
  case $model in
    arb_messages) deadlock=stuck ;;
    arb_pipeline) deadlock=stuttering ;;
  esac

  rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$out/$model.c" "$source_dir/$model.m"
  cc -O2 -mcx16 -pthread -o "$out/$model" "$out/$model.c"

  rc=0
  timeout "$limit_seconds" "$out/$model" > "$out/$model.log" 2>&1 || rc=$?

  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$out/$model.log" | tail -n 1 || true)
  if [ "$rc" -eq 0 ] && grep -q 'No error found\.' "$out/$model.log" && [ -n "$summary" ]; then
    echo "PASS $model: $(echo "$summary" | sed 's/^[[:space:]]*//')"
  else
    if [ "$rc" -eq 124 ]; then
      reason="timed out after $limit_seconds s"
    else
      reason="exit $rc, $(grep -m 1 -A 2 'error trace for the error' "$out/$model.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
    fi
    echo "FAIL $model: $reason (log $out/$model.log)" >&2
    failed=1
  fi
done

exit "$failed"
