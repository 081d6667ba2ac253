#!/usr/bin/env bash
# ============================================================================
# level_netlist.sh : netlist of a level for simulation
# ============================================================================
set -uo pipefail

# Prints the final netlist, else one written from the detail-placed
# database into build/netsim. A stage, when given, names the database.
level=${1:?level}
log_dir=${2:?log folder}
stage=${3:-}

database=build/$level/${stage:-3_3_detail_place}.odb
if [ -z "$stage" ] && [ -f build/$level/6_final.v ]; then
  echo build/$level/6_final.v
  exit 0
fi
if [ ! -f "$database" ]; then
  if [ -z "$stage" ]; then
    echo "missing netlist build/$level/6_final.v (and no $database)" >&2
  else
    echo "missing netlist: no $database" >&2
  fi
  exit 1
fi

# Written once per database; the move keeps a parallel reader from seeing
# half a file.
netlist=build/netsim/${level}_$(basename "$database" .odb).v
if [ ! -f "$netlist" ] || [ "$database" -nt "$netlist" ]; then
  mkdir -p build/netsim
  if ! NETLIST_DATABASE=$database NETLIST_OUT=$netlist.$$ FLOW_LEVEL=$level \
      openroad -no_init -exit tests/scan/write_netlist.tcl >"$log_dir/write_$level.log" 2>&1 ||
      [ ! -s "$netlist.$$" ]; then
    rm -f "$netlist.$$"
    echo "cannot write a netlist from $database, see $log_dir/write_$level.log" >&2
    exit 1
  fi
  mv "$netlist.$$" "$netlist"
fi
echo "$netlist"
