#!/bin/sh
# usage: scripts/handoff_sdc.sh [--levels LIST] [--modes LIST] [--slice-signoff DIR] [--engine-signoff DIR]
#   [--slice-netlist FILE] [--engine-netlist FILE] [--constraints DIR] --out DIR
cd "$(dirname "$0")/.."

levels="slice engine"
modes="func shift"
slice_signoff=build/signoff/slice
engine_signoff=build/signoff/engine
slice_netlist=build/slice/layout/results/asap7/slice/base/6_final.v
engine_netlist=build/engine/layout/results/asap7/engine/base/6_final.v
constraints=constraints
out=

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "Error: $1 needs a value"; exit 2; }
  case $1 in
    --levels) levels=$2 ;;
    --modes) modes=$2 ;;
    --slice-signoff) slice_signoff=$2 ;;
    --engine-signoff) engine_signoff=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --engine-netlist) engine_netlist=$2 ;;
    --constraints) constraints=$2 ;;
    --out) out=$2 ;;
    *) echo "Error: unknown option $1"; exit 2 ;;
  esac
  shift 2
done
[ -n "$out" ] || { echo "Error: --out is needed"; exit 2; }

failed=0
for level in $levels; do
  case $level in
    slice) signoff=$slice_signoff; netlist=$slice_netlist ;;
    engine) signoff=$engine_signoff; netlist=$engine_netlist ;;
    *) echo "Error: unknown level $level"; exit 2 ;;
  esac
  for mode in $modes; do
    # one file for each corner, SS, TT and FF
    rm -f "$out/$level/enc_${level}_$mode.sdc" "$out/$level/enc_${level}_${mode}_"*.sdc
    if ! tclsh scripts/handoff_sdc.tcl --top enc_$level --sdc "$constraints/${level}_$mode.sdc" --mode $mode \
      --netlist "$netlist" --timing "$signoff/timing" --out "$out/$level"; then
      echo "FAIL $level $mode: writer failed"
      failed=$((failed + 1))
    fi
  done
done
[ $failed -eq 0 ]
