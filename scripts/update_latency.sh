#!/usr/bin/env bash
# ============================================================================
# update_latency.sh : uncontended accumulator update latency per bank
# ============================================================================
set -uo pipefail

usage="usage: scripts/update_latency.sh [--rtl | --fault | --stage STAGE] [--limit CYCLES]"
source_kind=netlist
stage=""
limit=6
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)   source_kind=rtl; shift ;;
    --fault) source_kind=rtl_fault; shift ;;
    --stage) stage=${2:?$usage}; shift 2 ;;
    --limit) limit=${2:?$usage}; shift 2 ;;
    *) echo "$usage"; echo "FAIL: bad argument $1"; exit 1 ;;
  esac
done

out=build/netsim/latency_$source_kind
[ -n "$stage" ] && out=${out}_$stage
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FAIL: update latency: $*"
  exit 1
}

for tool in verilator yosys openroad; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# ============================================================================
# Sources
# ============================================================================

sources=(sim/cells/ICGx2_ASAP7_75t.v models/*.sv)
options=()
if [ "$source_kind" != netlist ]; then
  mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") ||
    fail "no file list in design.json"
  options+=(--assert)
  if [ "$source_kind" = rtl_fault ]; then
    cp -r rtl "$out/rtl"
    patch -s -p1 -d "$out" <tests/latency/late_offer.patch || fail "fault patch does not apply"
    rtl=("${rtl[@]/#/$out/}")
    echo "design: RTL with tests/latency/late_offer.patch"
  else
    echo "design: RTL (design.json)"
  fi
  sources+=("${rtl[@]}")
else
  netlist=$(tests/scan/level_netlist.sh xacc "$out" $stage 2>"$out/netlist.err") || fail "$(cat "$out/netlist.err")"
  tests/scan/cell_models.sh "$out/asap7_tt.v" || fail "cell models not generated"
  sources+=("$out/asap7_tt.v" "$netlist")
  echo "design: netlist $netlist"
fi
sources+=(tests/latency/update_latency_tb.sv)

# ============================================================================
# Simulation
# ============================================================================

echo "building the simulation ($out/build.log)"
if ! timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 "${options[@]}" \
    --top-module update_latency_tb -Mdir "$out/obj" -o update_latency \
    "${sources[@]}" >"$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "simulation build failed"
fi

timeout 600 "$out/obj/update_latency" +limit=$limit >"$out/run.log" 2>&1
grep -vE '^- |^$' "$out/run.log"
verdict=$(grep -E '^(PASS|FAIL) worst' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict from the testbench, see $out/run.log"
worst=$(echo "$verdict" | awk '{ print $3 }')
if [[ $verdict == PASS* ]]; then
  echo "PASS: update latency xacc $source_kind, worst $worst cycles (limit $limit)"
else
  echo "FAIL: update latency xacc $source_kind, worst $worst cycles (limit $limit)"
  exit 1
fi
