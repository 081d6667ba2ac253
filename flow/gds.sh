#!/bin/bash
# ============================================================================
# gds.sh LEVEL : stream the final DEF of a level into GDS with the cells'
# layouts and those of the hardened blocks that it instantiates
# ============================================================================
#
# The kit's SRAM abstracts have no layout, so their cells stay empty in the
# stream (GDS_ALLOW_EMPTY); every other cell must be found.

set -euo pipefail

level=$1
build=build/$level
platform=$FLOW_HOME/platforms/asap7
settings=flow/$level/settings.tcl

# Macros and hardened blocks named in the level's settings
macros=$(sed -n 's/^set macros *{\(.*\)}/\1/p' "$settings")
blocks=$(sed -n 's/^set blocks *{\(.*\)}/\1/p' "$settings")

lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for macro in $macros; do
  lefs="$lefs $platform/lef/$macro.lef"
done
for block in $blocks; do
  lefs="$lefs build/$block/views/$block.lef"
  gds="$gds build/$block/6_final.gds"
done

# The technology file finds the LEFs from the DEF's folder
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$build/klayout.lyt" \
  --lef-files $lefs --reference-dir "$build"

rm -f "$build/6_final.gds"
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$gds" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

test -s "$build/6_final.gds"
