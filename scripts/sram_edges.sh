#!/bin/sh
# usage: scripts/sram_edges.sh [--design FILE] [--out DIR] [--threads N] [RTL_DIR]
set -e
cd "$(dirname "$0")/.."
design=designs/engine.json
out=
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) break ;;
  esac
done
rtl=${1:-rtl}
out=${out:-build/checks/sram_edges}
mkdir -p "$out"

# a design whose files lie outside rtl/ is read as listed
for file in $(python3 scripts/design_list.py "$design" files); do
  case $file in
    rtl/*) echo "$rtl/${file#rtl/}" ;;
    *) echo "$file" ;;
  esac
done > "$out/files.f"

# the engine bench with the counting models in place of its own
echo models/ICGx1_ASAP7_75t_L.v models/ICGx4_ASAP7_75t_L.v models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v models/TIEHIx1_ASAP7_75t_L.v models/TIELOx1_ASAP7_75t_L.v \
  tb/enc_engine_tb.sv tb/checks/enc_sram_edge_models.sv | tr ' ' '\n' >> "$out/files.f"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j "$threads" --top-module enc_engine_tb \
  -Mdir "$out/obj" -o bench -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "bench build failed, see $out/build.log"; exit 1; }

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

passed=0
failed=0
for run in workload idle; do
  status=0
  timeout 600 "$out/obj/bench" +test=$run +period_ns="$period" > "$out/$run.log" 2>&1 || status=$?

  # the bench's own verdict is its last line ahead of the edge report
  bench=$(grep -v -e '^EDGES ' -e '^- ' -e '^[[:space:]]*$' "$out/$run.log" | tail -1)
  summary=$(grep -E '^EDGES [0-9]+ passed, [0-9]+ failed$' "$out/$run.log" | tail -1)

  echo "$run:"
  grep -E '^EDGES (kind |input |table |output |histogram |[a-z_]+: )' "$out/$run.log" | sed 's/^EDGES /  /' || true
  grep -E '^EDGES FAIL' "$out/$run.log" | head -20 | sed 's/^EDGES /  /' || true

  if [ "$status" -ne 0 ] || [ "$bench" != "BENCH PASS" ]; then
    echo "FAIL $run: bench exit $status, last line '$bench', see $out/$run.log"
    failed=$((failed + 1))
  elif [ -z "$summary" ]; then
    echo "FAIL $run: no edge summary in $out/$run.log"
    failed=$((failed + 1))
  elif [ "${summary#* passed, }" != "0 failed" ]; then
    echo "FAIL $run: ${summary#EDGES }"
    failed=$((failed + 1))
  else
    echo "pass $run: ${summary#EDGES }"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
