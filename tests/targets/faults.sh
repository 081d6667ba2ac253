#!/bin/bash
# ============================================================================
# faults.sh : every target check must fail on a bad input
# ============================================================================

# Run from the project root. The checks read TARGETS_FINAL like the make
# targets do. A case is caught when its check exits 1 and its last line
# starts with FAIL and names the figure that was made bad.

out=build/targets/faults
final=${TARGETS_FINAL:-build}
rm -rf $out
mkdir -p $out/empty
missed=0

# name, pattern of the last line, then the command with its settings
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  env TARGETS_OUT=$out/$name "$@" > $out/$name.log 2>&1
  local status=$?
  local last
  last=$(tail -n 1 $out/$name.log)
  if [ $status -eq 1 ] && [[ $last == FAIL* ]] && [[ $last =~ $pattern ]]; then
    echo "caught  $name: $last"
  else
    echo "MISSED  $name: exit $status, last line: $last"
    missed=$((missed + 1))
  fi
}

sta="sta -no_init -no_splash -exit"
openroad="openroad -no_init -exit"

# Missing final files
expect_fail flat_missing "did not finish .*cannot read $out/empty/xeng/6_final" \
  TARGETS_FINAL=$out/empty FLAT_MODES=func FLAT_CORNERS=fast $sta scripts/flat_timing.tcl
expect_fail clock_missing "did not finish .*cannot read $out/empty/xeng/6_final" \
  TARGETS_FINAL=$out/empty CLOCK_CORNERS=fast $sta scripts/clock_insertion.tcl
expect_fail design_missing "cannot read $out/empty/xtile/6_final.odb" \
  TARGETS_FINAL=$out/empty $openroad scripts/design_targets.tcl

# Tightened limits
expect_fail flat_slack "setup -?[0-9.]+ ps in shift fast" \
  TARGETS_FINAL=$final FLAT_MIN_SLACK=5000 FLAT_MODES=shift FLAT_CORNERS=fast $sta scripts/flat_timing.tcl
expect_fail clock_skew "rclk skew [0-9.]+ ps at fast" \
  TARGETS_FINAL=$final CLOCK_MAX_SKEW=5 CLOCK_CORNERS=fast $sta scripts/clock_insertion.tcl
expect_fail clock_insertion "rclk insertion [0-9.]+ ps at fast" \
  TARGETS_FINAL=$final CLOCK_MAX_INSERTION=50 CLOCK_CORNERS=fast $sta scripts/clock_insertion.tcl
expect_fail design_slvt "xtile slvt_pct [0-9.]+ > 1.000" \
  TARGETS_FINAL=$final DESIGN_LEVEL=xtile DESIGN_MAX_SLVT=1 $openroad scripts/design_targets.tcl
expect_fail design_channel "channel u_tile2 u_tile3 [0-9.]+ > 11.000" \
  TARGETS_FINAL=$final DESIGN_LEVEL=xeng DESIGN_MAX_CHANNEL=11 $openroad scripts/design_targets.tcl

# Tile 1 moved 1 um east widens its channel to tile 0
if MOVE_DB=$final/xeng/6_final.odb MOVE_OUT=$out/moved.odb MOVE_INSTANCE=u_tile1 MOVE_X_UM=1.0 \
     $openroad tests/targets/move_partition.tcl > $out/move.log 2>&1; then
  expect_fail design_moved "channel u_tile0 u_tile1 1[23][.][0-9]+ > 12.000" \
    DESIGN_LEVEL=xeng DESIGN_ODB=$out/moved.odb $openroad scripts/design_targets.tcl
else
  echo "MISSED  design_moved: the moved database could not be written ($out/move.log)"
  missed=$((missed + 1))
fi

if [ $missed -ne 0 ]; then
  echo "FAIL target faults: $missed cases not caught"
  exit 1
fi
echo "PASS target faults: every case caught"
