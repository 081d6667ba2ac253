#!/usr/bin/env bash
# ============================================================================
# signoff.sh : sign-off command and own checks on every level
# ============================================================================
set -uo pipefail

out=build/signoff-run
mkdir -p "$out"
failed=()

# Sign-off command, partitions before the top
for level in "$@"; do
  signoff run "signoff/$level.toml" -j 8 --record --out "build/signoff/$level" >"$out/$level.log" 2>&1
  # The verdict is the log's last line: "SIGNOFF PASS NAME: ..." and so on
  verdict=$(tail -n 1 "$out/$level.log")
  echo "$level: $verdict"
  [[ "$verdict" == "SIGNOFF PASS $level:"* ]] || failed+=("signoff:$level")
done

# Own checks
for check in check-reset-x scan-shift update-latency design-targets clock-insertion flat-timing; do
  if make --no-print-directory "$check" >"$out/$check.log" 2>&1; then
    echo "$check: $(tail -n 1 "$out/$check.log")"
  else
    echo "$check: FAIL, see $out/$check.log"
    failed+=("$check")
  fi
done

if [ "${#failed[@]}" -gt 0 ]; then
  echo "FAIL: ${failed[*]}"
  exit 1
fi
echo "PASS: every level signed off and every own check passed"
