#!/usr/bin/env bash
# ============================================================================
# rate_probe.sh : rated input on full slot-major tables
# ============================================================================
set -uo pipefail
out=build/rate_probe
mkdir -p "$out"
files=$(python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "RATE PROBE FAIL: design.json unreadable"; exit 1; }

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 3 \
    --Mdir "$out/obj" --top-module xeng_tb -o bench -Irtl -Itb \
    models/fakeregfile_64x64.sv models/fakeram7_64x28.sv models/fakeram_256x64.sv \
    models/fakeregfile_128x64.sv sim/cells/ICGx2_ASAP7_75t.v $files \
    tb/xeng_tb_pkg.sv tb/xeng_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "RATE PROBE FAIL: the bench did not build"
  exit 1
fi

# Offsets into bank 0 at which the table starts
failed=0
for offset in 4 6 16; do
  log=$out/offset_$offset.log
  timeout 600 "$out/obj/bench" +test=rate_probe +probe_offset=$offset +period_ns=0.941 > "$log" 2>&1
  rate=$(grep -oE 'probe_cycles_per_vector[^0-9]*[0-9.]+' "$log" | grep -oE '[0-9.]+$' | tail -1)
  if tail -1 "$log" | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    echo "offset $offset: ${rate:-no figure} cycles per vector, pass"
  else
    echo "offset $offset: ${rate:-no figure} cycles per vector, FAIL (see $log)"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "RATE PROBE FAIL: $failed of 3 tables below the rated input"
  exit 1
fi
echo "RATE PROBE PASS: 3 tables at the rated input"
