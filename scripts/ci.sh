#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail

out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

# Waits for a step started in the background and records its verdict
finish() {
  local name=$1
  local pid=$2
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# A signoff run passes only with exit 0 and a PARTIAL verdict line
signoff_step() {
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) ' "$log" || true
  tail -n 1 "$log"
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

# ============================================================================
# Function: testbench, design rules and the reference model
# ============================================================================

# Mutants are drawn over every module from the top, where the bench stands.
signoff_step "$out/bench-xeng.log" signoff/xeng.toml -j 4 \
  --only lock,design,bench,mutants,coverage --out "$out/signoff-xeng" >"$out/bench-xeng.summary" 2>&1 &
pid_bench_xeng=$!
for level in xtile xacc; do
  signoff_step "$out/bench-$level.log" signoff/$level.toml -j 2 \
    --only lock,design,bench --out "$out/signoff-$level" >"$out/bench-$level.summary" 2>&1 &
  eval "pid_bench_$level=$!"
done

python3 model/xeng_model.py check >"$out/model.log" 2>&1 &
pid_model=$!

make --no-print-directory check-reset-x >"$out/reset-x.log" 2>&1 &
pid_reset=$!

# ============================================================================
# Flow: the accumulator through global placement, the others synthesized
# ============================================================================

make --no-print-directory xacc-global-place >"$out/flow-xacc.log" 2>&1 &
pid_flow_xacc=$!
make --no-print-directory xtile-synth >"$out/flow-xtile.log" 2>&1 &
pid_flow_xtile=$!
make --no-print-directory xeng-synth >"$out/flow-xeng.log" 2>&1 &
pid_flow_xeng=$!

finish model "$pid_model"
finish reset-x "$pid_reset"
for level in xeng xtile xacc; do
  eval "pid=\$pid_bench_$level"
  finish "bench-$level" "$pid"
  cat "$out/bench-$level.summary"
done

finish flow-xacc "$pid_flow_xacc"
finish flow-xtile "$pid_flow_xtile"
finish flow-xeng "$pid_flow_xeng"

# ============================================================================
# Constraints and floorplan on what the flow placed or synthesized
# ============================================================================

early() {
  local level=$1
  local database=$2
  if [ ! -f "$database" ]; then
    echo "missing $database"
    return 1
  fi
  signoff_step "$out/early-$level.log" signoff/$level.toml -j 2 --early "$database" \
    --out "$out/signoff-early-$level"
}

early xacc build/xacc/3_1_global_place.odb >"$out/early-xacc.summary" 2>&1 &
pid_early_xacc=$!
early xtile build/xtile/1_synth.v >"$out/early-xtile.summary" 2>&1 &
pid_early_xtile=$!
early xeng build/xeng/1_synth.v >"$out/early-xeng.summary" 2>&1 &
pid_early_xeng=$!
make --no-print-directory xacc-check-floorplan >"$out/floorplan-xacc.log" 2>&1 &
pid_floorplan=$!

for level in xacc xtile xeng; do
  eval "pid=\$pid_early_$level"
  finish "early-$level" "$pid"
  cat "$out/early-$level.summary"
done
finish floorplan-xacc "$pid_floorplan"

# ============================================================================
# Verdict
# ============================================================================

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
