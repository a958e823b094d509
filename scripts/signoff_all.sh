#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff_all.sh : both levels to GDS, sign-off and own checks
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# Extra words for both sign-off runs (--release, --record)
flags=${SIGNOFF_FLAGS:-}
logs=build/logs/signoff_all
mkdir -p "$logs"

failed=()
pids=()
names=()

# Steps beside each other
start() {
  local name=$1
  shift
  echo "== $name started $(date -u +%H:%M:%S), log in $logs/$name.log: $*"
  "$@" > "$logs/$name.log" 2>&1 &
  pids+=($!)
  names+=("$name")
}

finish() {
  local index
  for index in "${!pids[@]}"; do
    if wait "${pids[$index]}"; then
      echo "== ${names[$index]} ended $(date -u +%H:%M:%S)"
    else
      echo "== ${names[$index]} failed $(date -u +%H:%M:%S)"
      failed+=("${names[$index]}")
    fi
  done
  pids=()
  names=()
}

run() {
  echo "== $* ($(date -u +%H:%M:%S))"
  "$@" || failed+=("$*")
}

# Partition
# A layout stage that fails stops the run, because every later check would
# read a missing or stale database.
make feed-views || exit 1

# Top layout, with the partition's sign-off run beside it
start feed_signoff signoff run signoff/arb_feed.toml -j 4 $flags
if ! make top-gds top-final-picture TOP_FEED_VIEWS=real; then
  finish
  exit 1
fi

# Top sign-off, hand-off set, scan and idle power
# Idle power takes its window from the RTL run of the top's testbench, so it
# starts on a run of the bench alone and needs no sign-off report.
rm -f build/metrics/*.status build/metrics/*.pending
start top_signoff signoff run signoff/arb_top.toml -j 6 $flags
start handoff make handoff handoff-check
start scan_checks make scan-checks
start idle_power bash -c "signoff run signoff/arb_top.toml --only design,bench -j 2 --out build/signoff/arb_top_bench && \
  make metrics-idle-power METRICS_BENCH_RUN=build/signoff/arb_top_bench"
finish

# Remaining own checks, once both sign-off reports stand
run make metrics METRICS_SKIP=metrics-idle-power

echo
if [ ${#failed[@]} -gt 0 ]; then
  printf 'failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "every step ran; verdicts are in build/signoff/*/report.json and build/metrics"
