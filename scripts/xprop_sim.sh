#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# xprop_sim.sh : four-state checks of the top level
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/cell_models.sh

usage="usage: scripts/xprop_sim.sh [--rtl | --feed-netlist FEED_NETLIST | --netlist TOP_NETLIST FEED_NETLIST]
       [--bench xprop|ports] [--reset both|core|axil|none] [--swap RTL_FILE COPY] [--out DIR]
       [--timeout SECONDS]

--bench xprop (the default) runs the reset check of tb/xprop, which reads the
top's controls after reset; --bench ports runs tb/ports, which finds output
bits that float and, on the RTL, scan outputs that do not read low."

# A run that cannot be made exits with 2, a failed check with 1.
fail() {
  echo "xprop: FAIL, $*"
  exit 2
}

# ==============================================================================
# Arguments
# ==============================================================================

level=rtl
netlists=()
reset=both
bench=xprop
swap_file=""
swap_copy=""
out=""
time_limit=900
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)          level=rtl; shift ;;
    --feed-netlist) level=feed_netlist; netlists=("${2:-}"); shift 2 || fail "--feed-netlist takes a file" ;;
    --netlist)      level=netlist; netlists=("${2:-}" "${3:-}"); shift 3 || fail "--netlist takes two files" ;;
    --reset)        reset=${2:-}; shift 2 ;;
    --bench)        bench=${2:-}; shift 2 ;;
    --swap)         swap_file=${2:-}; swap_copy=${3:-}; shift 3 || fail "--swap takes two files" ;;
    --out)          out=${2:-}; shift 2 ;;
    --timeout)      time_limit=${2:-}; shift 2 ;;
    *)              echo "$usage"; fail "unknown argument $1" ;;
  esac
done
[[ $reset =~ ^(both|core|axil|none)$ ]] || fail "--reset is both, core, axil or none"
[[ $bench =~ ^(xprop|ports)$ ]] || fail "--bench is xprop or ports"
[ "$bench" = xprop ] || [ "$reset" = both ] || fail "--reset is for the xprop bench"
[[ $time_limit =~ ^[0-9]+$ ]] || fail "--timeout takes a whole number"
if [ "$bench" = xprop ]; then
  out=${out:-build/scan/xprop_${level}_$reset}
else
  out=${out:-build/scan/${bench}_${level}}
fi
# --swap puts a copy in place of one RTL file of the design's list, for the
# run on a damaged design that shows a check failing
if [ -n "$swap_file$swap_copy" ]; then
  [ "$level" != netlist ] || fail "--swap takes the RTL of --rtl or --feed-netlist"
  [ -s "$swap_copy" ] || fail "swap copy $swap_copy is missing or empty"
fi

# ==============================================================================
# Sources
# ==============================================================================

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
rm -rf "$out"
mkdir -p "$out"

# The RTL list is the design's own, and its clock gate and buffer wrappers
# need the kit's cell models. With --feed-netlist the partition's RTL is left
# out and its netlist placed four times under the top's RTL.
design=()
if [ "$level" != netlist ]; then
  [ -s designs/arb_top.json ] || fail "designs/arb_top.json is missing"
  sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
            designs/arb_top.json) || fail "designs/arb_top.json not read"
  [ -n "$sources" ] || fail "no RTL files listed in designs/arb_top.json"
  swapped=0
  for file in $sources; do
    [ -s "$file" ] || fail "RTL file $file is missing"
    [[ $level == feed_netlist && $file == rtl/feed/* ]] && continue
    if [ -n "$swap_file" ] && [ "$file" = "$swap_file" ]; then
      file=$swap_copy
      swapped=1
    fi
    design+=("$file")
  done
  [ -z "$swap_file" ] || [ $swapped -eq 1 ] || fail "--swap: $swap_file is not in the design's list"
fi
if [ "$level" != rtl ]; then
  for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
  done
  grep -qE '^module arb_feed ?\(' "${netlists[@]: -1}" || fail "no module arb_feed in ${netlists[*]: -1}"
  [ "$level" = feed_netlist ] || grep -qE '^module arb_top ?\(' "${netlists[0]}" ||
    fail "no module arb_top in ${netlists[0]}"
  design+=("${netlists[@]}")
fi

# Icarus 13 cannot elaborate host_merge's variable index into a packed array
# of lanes ahead of a part select, so that module goes in as Yosys
# elaborates it, with its processes written as always blocks.
command -v yosys >/dev/null || fail "yosys not found"
for index in "${!design[@]}"; do
  if [ "${design[$index]}" = rtl/top/host_merge.sv ]; then
    yosys -q -l "$out/host_merge.log" -p "read_slang rtl/top/host_merge.sv; hierarchy -top host_merge; proc;
      opt_clean; write_verilog -noattr $out/host_merge.v" >/dev/null 2>&1 ||
      fail "host_merge not elaborated by Yosys, log in $out/host_merge.log"
    design[$index]=$out/host_merge.v
  fi
done

cell_models "$out/models" icarus "${design[@]}" || fail "cell models not prepared"

# ==============================================================================
# Build and run
# ==============================================================================

echo "xprop: arb_top $level, bench $bench, reset $reset"
start=$SECONDS
timeout "$time_limit" iverilog -g2012 -o "$out/xprop.vvp" -s ${bench}_tb \
  tb/$bench/${bench}_tb.sv tb/xprop/sram_models.v "${model_files[@]}" "${design[@]}" \
  >"$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -vE 'sorry: (ifnone|constant selects)' "$out/build.log" | head -n 10
  fail "iverilog exited with $status, log in $out/build.log"
fi
echo "xprop: built in $((SECONDS - start)) s"

start=$SECONDS
# The RTL's scan outputs read low until scan is inserted.
plusargs=(+reset=$reset)
[ "$bench" = ports ] && [ "$level" = rtl ] && plusargs+=(+scan_low)
timeout "$time_limit" vvp -n "$out/xprop.vvp" "${plusargs[@]}" >"$out/xprop.log" 2>&1
status=$?
grep -vE '\$finish called' "$out/xprop.log"
echo "xprop: simulated in $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "simulation exited with $status, log in $out/xprop.log"

grep -q "^$bench: FAIL" "$out/xprop.log" && exit 1
[ "$(grep -c "^$bench: PASS" "$out/xprop.log")" -eq 1 ] || fail "no verdict in $out/xprop.log"
