#!/bin/sh
# usage: scripts/power_ratios.sh [--engine DIR] [--slice DIR] [--design FILE] [--testbench FILE] [--activity DIR]
#   [--idle-limit PCT] [--two-slice-limit PCT] [--min-annotated PCT] [--threads N] [--out DIR]
set -e
cd "$(dirname "$0")/.."

engine=build/engine/layout/results/asap7/engine/base
slice=build/slice/layout/results/asap7/slice/base
design=designs/engine.json
testbench=tb/enc_engine_tb.sv
activity=
idle_limit=15
two_slice_limit=38
min_annotated=95
threads=4
out=build/checks/power
while [ $# -gt 0 ]; do
  case $1 in
    --engine) engine=$2; shift 2 ;;
    --slice) slice=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --testbench) testbench=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --idle-limit) idle_limit=$2; shift 2 ;;
    --two-slice-limit) two_slice_limit=$2; shift 2 ;;
    --min-annotated) min_annotated=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out/inputs/engine" "$out/inputs/slice" "$out/sim" "$out/runs"

# private copy, since the layout flow may rewrite its results during the run
for level in engine slice; do
  eval folder=\$$level
  for kind in v spef; do
    if [ ! -s "$folder/6_final.$kind" ]; then
      echo "missing $folder/6_final.$kind"
      echo "0 passed, 1 failed"
      exit 1
    fi
    cp "$folder/6_final.$kind" "$out/inputs/$level/6_final.$kind"
  done
done

# clocks by port and period, the core clock first
clocks=$(python3 -c 'import json, sys; print(" ".join("%s %s" % (c["port"], c["period_ns"]) for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
period=$(echo "$clocks" | cut -d' ' -f2)

# runs: name, first cycle of the window
runs="workload:9600 two_slice:7000 idle:4000"
window=6400
lead=400

if [ -z "$activity" ]; then
  python3 scripts/power_cells.py --stdcell "$stdcell" --sequential scripts/power_cells.v --out "$out/cells.v" > "$out/cells.log" \
    || { cat "$out/cells.log"; echo "0 passed, 1 failed"; exit 1; }
  printf "%s\n" "$out/cells.v" models/fakeram_256x64.v models/fakeregfile_64x64.v \
    "$out/inputs/slice/6_final.v" "$out/inputs/engine/6_final.v" "$testbench" tb/checks/enc_power_tb.sv > "$out/sim/files.f"
  flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DPOWER_DUMP --trace-saif --trace-underscore --x-initial unique --x-assign unique"

  # the gate-level build takes about 25 minutes, so it is kept while its sources are unchanged
  stamp=$( (echo "$flags"; cat $(cat "$out/sim/files.f")) | md5sum | cut -d' ' -f1)
  if [ ! -x "$out/sim/obj/Venc_power_tb" ] || [ "$(cat "$out/sim/stamp" 2>/dev/null)" != "$stamp" ]; then
    echo "building the gate-level testbench"
    rm -f "$out/sim/stamp"
    verilator $flags -j "$threads" --top-module enc_power_tb -Mdir "$out/sim/obj" -f "$out/sim/files.f" > "$out/sim/build.log" 2>&1 \
      || { tail -20 "$out/sim/build.log"; echo "0 passed, 1 failed"; exit 1; }
    echo "$stamp" > "$out/sim/stamp"
  fi

  # each run is recorded twice from the same cycle, to the window's start and to its end
  for run in $runs; do
    name=${run%%:*}
    start=${run#*:}
    folder=$out/runs/$name
    mkdir -p "$folder"
    rm -f "$folder"/*.saif "$folder"/*.log
    (
      for part in before:$lead after:$((lead + window)); do
        "$out/sim/obj/Venc_power_tb" +test="$name" +period_ns="$period" +verilator+rand+reset+2 +verilator+seed+1 \
          +window_start=$((start - lead)) +window_cycles="${part#*:}" +activity="$folder/${part%%:*}.saif" \
          > "$folder/${part%%:*}.log" 2>&1 || echo "exit code $?" >> "$folder/${part%%:*}.log"
      done
    ) &
  done
  wait

  for run in $runs; do
    name=${run%%:*}
    folder=$out/runs/$name
    python3 scripts/power_saif.py --before "$folder/before.saif" --after "$folder/after.saif" \
      --scope enc_power_tb/bench/dut --top enc_engine \
      --netlist "$out/inputs/slice/6_final.v" --netlist "$out/inputs/engine/6_final.v" \
      --out "$folder/pins.saif" > "$folder/pins.log" 2>&1 &
  done
  wait

  # the netlists behind each activity file
  for run in $runs; do
    md5sum "$out/inputs/engine/6_final.v" "$out/inputs/slice/6_final.v" | cut -d' ' -f1 > "$out/runs/${run%%:*}/netlists.md5"
  done
else
  for run in $runs; do
    rm -f "$out/runs/${run%%:*}/netlists.md5"
  done
fi

failed=0
passed=0
check() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1 $2"
}

# simulation and power of each run
rm -f "$out/figures.tmp"
for run in $runs; do
  name=${run%%:*}
  folder=$out/runs/$name
  if [ -n "$activity" ]; then
    saif=$activity/$name.saif
  else
    saif=$folder/pins.saif
    line=$(grep '^WINDOW ' "$folder/after.log" || true)
    set -- $line
    frames=${7:-}
    failures=${9:-}
    if [ -z "$line" ] || [ "$failures" != 0 ] || grep -q -e '^exit code' -e 'BENCH FAIL' -e '%Error' "$folder/before.log" "$folder/after.log" \
       || { [ "$name" != idle ] && [ "${frames:-0}" -eq 0 ]; }; then
      check FAIL "$name: gate-level run, see $folder/after.log"
      continue
    fi
    echo "$name: window of $window cycles from cycle $((${run#*:})), $frames frames checked by the testbench"
    sed "s/^/$name: /" "$folder/pins.log"
  fi
  if [ ! -s "$saif" ]; then
    check FAIL "$name: no activity file $saif"
    continue
  fi

  mkdir -p "$folder"
  rm -f "$folder/instances.tsv" "$folder/sram_pins.tsv"
  POWER_LIB_DIR=$lib_dir \
  POWER_ENGINE_NETLIST=$out/inputs/engine/6_final.v POWER_ENGINE_SPEF=$out/inputs/engine/6_final.spef \
  POWER_SLICE_NETLIST=$out/inputs/slice/6_final.v POWER_SLICE_SPEF=$out/inputs/slice/6_final.spef \
  POWER_CLOCKS="$clocks" \
  POWER_ACTIVITY=$saif POWER_SCOPE=enc_engine POWER_RUN=$name \
  POWER_INSTANCES=$folder/instances.tsv POWER_SRAM_PINS=$folder/sram_pins.tsv \
    tools/power_report.sh scripts/power_ratios.tcl "$folder/power.log" "$threads" || true

  result=$(grep "^POWER-RESULT $name " "$folder/power.log" || true)
  annotated=$(awk '$1 == "saif" {print $2}' "$folder/power.log")
  unannotated=$(awk '$1 == "unannotated" {print $2}' "$folder/power.log")
  if [ -z "$result" ] || [ -z "$annotated" ] || [ -z "$unannotated" ]; then
    grep -e ERROR -e Error "$folder/power.log" | head -5
    check FAIL "$name: no power figures, see $folder/power.log"
    continue
  fi
  set -- $result
  echo "$name $annotated $unannotated $4 $6 $8" >> "$out/figures.tmp"
done

# figures and limits
python3 - "$out/figures.tmp" "$runs" "$idle_limit" "$two_slice_limit" "$min_annotated" > "$out/figures.log" <<'PYTHON' || true
import sys
path, runs, idle_limit, two_limit, min_annotated = sys.argv[1:]
names = [run.split(":")[0] for run in runs.split()]
rows = {}
try:
    for line in open(path):
        name, annotated, unannotated, total, macro, engine = line.split()
        rows[name] = dict(annotated=int(annotated), unannotated=int(unannotated),
                          total=float(total), macro=float(macro), engine=float(engine))
except FileNotFoundError:
    pass
print(f"{'run':<10} {'cells mW':>9} {'engine mW':>10} {'slices mW':>10} {'SRAM mW':>8} {'annotated':>10}")
for name in names:
    if name not in rows:
        continue
    row = rows[name]
    row["cells"] = row["total"] - row["macro"]
    row["share"] = 100.0 * row["annotated"] / max(1, row["annotated"] + row["unannotated"])
    print(f"{name:<10} {1e3 * row['cells']:9.3f} {1e3 * row['engine']:10.3f} {1e3 * (row['cells'] - row['engine']):10.3f} "
          f"{1e3 * row['macro']:8.3f} {row['share']:9.2f}%")
for name in names:
    if name in rows:
        row = rows[name]
        state = "pass" if row["share"] >= float(min_annotated) else "FAIL"
        print(f"CHECK {state} {name}: {row['share']:.2f}% of pins annotated, at least {min_annotated}%")
for name, limit in (("idle", idle_limit), ("two_slice", two_limit)):
    if name in rows and "workload" in rows and rows["workload"]["cells"] > 0:
        ratio = 100.0 * rows[name]["cells"] / rows["workload"]["cells"]
        state = "pass" if ratio <= float(limit) else "FAIL"
        print(f"CHECK {state} {name}: {ratio:.2f}% of full load, limit {limit}%")
    else:
        print(f"CHECK FAIL {name}: no ratio against full load")
PYTHON
rm -f "$out/figures.tmp"
grep -v '^CHECK ' "$out/figures.log" || true
while read -r word state text; do
  [ "$word" = CHECK ] && check "$state" "$text"
done < "$out/figures.log"
grep -q '^CHECK ' "$out/figures.log" || check FAIL "no figures computed"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
