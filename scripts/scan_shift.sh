#!/bin/sh
# usage: scripts/scan_shift.sh [--levels "slice engine"] [--slice-netlist V] [--slice-def DEF]
#                              [--engine-netlist V] [--engine-def DEF] [--out DIR]
set -e
cd "$(dirname "$0")/.."
levels="slice engine"
slice_netlist=build/slice/layout/results/asap7/slice/base/6_final.v
slice_def=build/slice/layout/results/asap7/slice/base/6_final.def
engine_netlist=build/engine/layout/results/asap7/engine/base/6_final.v
engine_def=build/engine/layout/results/asap7/engine/base/6_final.def
out=build/checks/scan_shift
while [ $# -gt 0 ]; do
  case $1 in
    --levels) levels=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --slice-def) slice_def=$2 ;;
    --engine-netlist) engine_netlist=$2 ;;
    --engine-def) engine_def=$2 ;;
    --out) out=$2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  [ $# -ge 2 ] || { echo "$1 needs a value"; exit 2; }
  shift 2
done

for file in "$slice_netlist" "$slice_def"; do
  [ -f "$file" ] || { echo "missing $file"; echo "0 passed, 1 failed"; exit 1; }
done
case $levels in
  *engine*)
    for file in "$engine_netlist" "$engine_def"; do
      [ -f "$file" ] || { echo "missing $file"; echo "0 passed, 1 failed"; exit 1; }
    done
    ;;
esac
mkdir -p "$out"
repo=$(pwd)
absolute() { case $1 in /*) echo "$1" ;; *) echo "$repo/$1" ;; esac; }

# cell models

netlists="$slice_netlist"
case $levels in *engine*) netlists="$netlists $engine_netlist" ;; esac
python3 scripts/scan_chains.py models --out "$out/models" --own models/*.v -- $netlists > "$out/models.txt" \
  || { cat "$out/models.txt"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
: > "$out/lengths.txt"

for level in $levels; do
  dir=$out/$level
  rm -rf "$dir"
  mkdir -p "$dir"

  # expected lengths and polarities from the routed DEF

  python3 scripts/scan_chains.py expect "$level" --slice-def "$slice_def" --engine-def "$engine_def" \
    --out "$dir/expect.txt" > "$dir/trace.log" 2>&1 || true
  trace_failures=$(grep -c '^FAIL' "$dir/trace.log" || true)
  if ! grep -q "^trace $level: " "$dir/trace.log"; then
    tail -20 "$dir/trace.log"
    trace_failures=$((trace_failures + 1))
  fi
  grep -E "^(FAIL|trace $level: )" "$dir/trace.log" || true
  failed=$((failed + trace_failures))

  # build and shift

  {
    [ "$level" = engine ] && absolute "$dir/engine.vlt"
    for file in models/*.v; do absolute "$file"; done
    for file in $(cat "$out/models.txt"); do absolute "$file"; done
    absolute "$slice_netlist"
    [ "$level" = engine ] && absolute "$engine_netlist"
    absolute tb/checks/enc_scan_shift_tb.sv
  } > "$dir/files.f"
  options=

  # the slice is built once as its own block, because the flat engine had not been converted
  # after twenty minutes
  if [ "$level" = engine ]; then
    printf '`verilator_config\nhier_block -module "enc_slice"\n' > "$dir/engine.vlt"
    options="+define+ENGINE --hierarchical"
  fi
  if ! timeout 45m verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $options \
      --top-module enc_scan_shift_tb -Mdir "$dir/obj" -f "$dir/files.f" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "$level: build failed, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  status=0
  timeout 10m "$dir/obj/Venc_scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 \
    +expect="$(absolute "$dir/expect.txt")" > "$dir/sim.log" 2>&1 || status=$?

  # report

  chains=30
  [ "$level" = engine ] && chains=253
  grep -E '^(chain|  chain|FAIL)' "$dir/sim.log" | sed "s/^/$level /" || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -1)
  lines=$(grep -c '^chain [0-9]* ' "$dir/sim.log" || true)
  if [ -z "$summary" ] || [ "$status" -ne 0 ] || [ "$lines" -ne "$chains" ]; then
    tail -20 "$dir/sim.log"
    echo "$level: simulation ended with status $status, $lines of $chains chains reported"
    failed=$((failed + 1))
  fi
  if [ -n "$summary" ]; then
    passed=$((passed + ${summary%% passed*}))
    summary=${summary#* passed, }
    failed=$((failed + ${summary%% failed}))
  fi

  awk -v level="$level" '/^chain [0-9]+ length [0-9]+ / { print level, $2, $4 }' "$dir/sim.log" >> "$out/lengths.txt"
  awk -v level="$level" '$1 == level { n++; if (n == 1 || $3 < low) low = $3; if (n == 1 || $3 > high) high = $3 }
    END {
      if (n == 0) { print level " lengths: none measured"; exit }
      printf "%s lengths: %d chains measured, min %d, max %d, spread %d (%.1f%%)\n", level, n, low, high, high - low, 100 * (high - low) / high
    }' "$out/lengths.txt"

  # plan target, every chain 360 to 400 flops and within 10% of each other

  if awk -v level="$level" -v chains="$chains" '$1 == level { n++; if (n == 1 || $3 < low) low = $3; if (n == 1 || $3 > high) high = $3 }
      END { exit !(n == chains && low >= 360 && high <= 400 && (high - low) <= 0.10 * high) }' "$out/lengths.txt"; then
    echo "$level: plan target holds (every chain 360 to 400 flops, all within 10%)"
    passed=$((passed + 1))
  else
    echo "$level: plan target does not hold (every chain 360 to 400 flops, all within 10%)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
