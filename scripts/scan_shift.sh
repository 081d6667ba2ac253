#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a level's netlist
# ============================================================================
set -uo pipefail

usage="usage: scripts/scan_shift.sh [--stage STAGE] [--fault] xtile|xacc|xeng"
stage=""
fault=0
level=""
while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=${2:?$usage}; shift 2 ;;
    --fault) fault=1; shift ;;
    xtile|xacc|xeng) level=$1; shift ;;
    *) echo "$usage"; echo "FAIL: bad argument $1"; exit 1 ;;
  esac
done
[ -n "$level" ] || { echo "$usage"; echo "FAIL: no level given"; exit 1; }

out=build/netsim/scan_$level
[ -n "$stage" ] && out=${out}_$stage
[ "$fault" = 1 ] && out=${out}_fault
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FAIL: scan shift $level: $*"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# ============================================================================
# Netlists
# ============================================================================

parts=$level
[ "$level" = xeng ] && parts="xtile xacc xeng"
declare -A netlist
for part in $parts; do
  part_stage=""
  [ "$part" = "$level" ] && part_stage=$stage
  netlist[$part]=$(tests/scan/level_netlist.sh $part "$out" $part_stage 2>"$out/netlist_$part.err") ||
    fail "$(cat "$out/netlist_$part.err")"
  echo "netlist $part: ${netlist[$part]}"
done

# ============================================================================
# Chains in the netlist and in the flow reports
# ============================================================================

# Stages and inversions of each chain, walked from scan_out back to scan_in
trace() {
  local part=$1
  shift
  env "$@" SCAN_NETLIST=${netlist[$part]} FLOW_LEVEL=$part \
    openroad -no_init -exit tests/scan/scan_chains.tcl >"$out/trace_$part.log" 2>&1
  grep -E '^(chain|scan flops|fault:|Error)' "$out/trace_$part.log" | sed "s/^/$part: /"
}

fault_chain=0
[ "$level" = xeng ] && fault_chain=6
partition_chains=""
for part in $parts; do
  extra=()
  if [ "$part" = xeng ]; then
    extra+=("SCAN_PARTITION_CHAINS=$partition_chains")
  fi
  if [ "$fault" = 1 ] && [ "$part" = "$level" ]; then
    extra+=(SCAN_FAULT_CHAIN=$fault_chain SCAN_FAULT_NETLIST=$out/${level}_fault.v)
  fi
  trace $part "${extra[@]}" | tee "$out/trace_$part.txt"
  grep -q '^scan flops' "$out/trace_$part.log" || fail "chain trace of $part did not finish, see $out/trace_$part.log"
  if [ "$part" != xeng ]; then
    partition_chains+=" $part {"
    while read -r _ chain _ stages _ inversions _; do
      partition_chains+=" $chain {$stages $inversions}"
    done < <(grep -E '^chain [0-9]+ stages' "$out/trace_$part.log")
    partition_chains+=" }"
  fi
done
if [ "$fault" = 1 ]; then
  [ -s "$out/${level}_fault.v" ] || fail "no faulty netlist written"
  netlist[$level]=$out/${level}_fault.v
  echo "netlist $level with fault: ${netlist[$level]}"
fi

# Flow figure scan_chainN_flops of the stitching stage
report_length() {
  local part=$1
  local chain=$2
  local report=build/$part/reports/3_1_global_place.txt
  awk -v name="scan_chain${chain}_flops" '$1 == name { print $2 }' "$report" 2>/dev/null
}

case $level in
  xtile) chains=1 ;;
  xacc)  chains=2 ;;
  xeng)  chains=8 ;;
esac

verdict=0
crossed=0
plusargs=()
echo
printf "%-6s %-8s %-8s %-11s %s\n" chain report netlist inversions cross-check
for ((chain = 0; chain < chains; chain++)); do
  part=$level
  inner=$chain
  if [ "$level" = xeng ] && [ $chain -lt 4 ]; then
    part=xtile; inner=0
  elif [ "$level" = xeng ] && [ $chain -lt 6 ]; then
    part=xacc; inner=$((chain - 4))
  fi
  expected=$(report_length $part $inner)
  read -r stages inversions < <(awk -v chain=$chain '$1 == "chain" && $2 == chain && $3 == "stages" { print $4, $6 }' "$out/trace_$level.log")
  if [ -z "$expected" ]; then
    result="FAIL (no scan_chain${inner}_flops in build/$part/reports/3_1_global_place.txt)"
  elif [ -z "${stages:-}" ]; then
    result="FAIL (chain not traced)"
  elif [ "$stages" != "$expected" ]; then
    result="FAIL (netlist and report differ)"
  else
    result=PASS
  fi
  printf "%-6s %-8s %-8s %-11s %s\n" $chain "${expected:--}" "${stages:--}" "${inversions:--}" "$result"
  if [ "$result" = PASS ]; then
    crossed=$((crossed + 1))
  else
    verdict=1
  fi

  # The report gives the length; inverters found on the path add to the
  # parity of the stages. An untraced chain is still simulated.
  if [ -n "$expected" ]; then
    plusargs+=(+length$chain=$expected +invert$chain=$(( (expected + ${inversions:-0} - ${stages:-0}) % 2 )))
  else
    plusargs+=(+length$chain=0 +invert$chain=0)
  fi
  unset stages inversions
done
read -r flops traced < <(awk '/^scan flops/ { print $3, $5 }' "$out/trace_$level.log")
if [ "${flops:-x}" != "${traced:-y}" ]; then
  echo "scan flops of $level $flops, on its chains $traced: FAIL"
  verdict=1
fi

# ============================================================================
# Simulation
# ============================================================================

tests/scan/cell_models.sh "$out/asap7_tt.v" || fail "cell models not generated"

sources=("$out/asap7_tt.v" sim/cells/ICGx2_ASAP7_75t.v models/*.sv)
for part in $parts; do
  sources+=("${netlist[$part]}")
done
sources+=(tests/scan/scan_shift_tb.sv)

define=LEVEL_$(echo $level | tr a-z A-Z)
echo
echo "building the simulation ($out/build.log)"
if ! timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --top-module scan_shift_tb -D$define -Mdir "$out/obj" -o scan_shift \
    "${sources[@]}" >"$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "simulation build failed"
fi

timeout 900 "$out/obj/scan_shift" "${plusargs[@]}" +seed=1 >"$out/run.log" 2>&1
grep -E '^chain [0-9]+ ' "$out/run.log"
passed=$(grep -cE '^chain [0-9]+ length .* PASS$' "$out/run.log")
grep -qx PASS "$out/run.log" || verdict=1
[ "$passed" = "$chains" ] || verdict=1

bits=$(awk '/^chain [0-9]+ length/ { total += $8 } END { print total + 0 }' "$out/run.log")
if [ $verdict = 0 ]; then
  echo "PASS: scan shift $level, $chains chains, $bits bits checked"
else
  echo "FAIL: scan shift $level, $passed of $chains chains shift correctly, $crossed of $chains agree with the report"
  exit 1
fi
