#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh : four-state reset check of the top in Icarus
# ============================================================================
set -euo pipefail

out=${1:?output folder}
shift
mkdir -p "$out"

# Compile
if ! iverilog -g2012 -gsupported-assertions -o "$out/reset_x.vvp" -s xeng_reset_x_tb "$@" \
    tests/reset_x/xeng_reset_x_tb.sv >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "RESET-X FAIL: compile"
  exit 1
fi

# Run and judge the verdict line; a missing line is a failure
timeout 300 vvp -n "$out/reset_x.vvp" >"$out/run.log" 2>&1 || true
verdict=$(grep -E '^RESET-X (PASS|FAIL)' "$out/run.log" | tail -n 1 || true)
grep -E '^unknown|^no acknowledge' "$out/run.log" | head -n 20 || true
echo "${verdict:-RESET-X FAIL: no verdict}"
if [ "$verdict" != "RESET-X PASS" ]; then
  echo "RESET-X FAIL: see $out/run.log"
  exit 1
fi
