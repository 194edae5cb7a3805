#!/bin/sh
# usage: scripts/four_state.sh [--design FILE] [--out DIR] [RTL_DIR]
set -e
cd "$(dirname "$0")/.."
design=designs/engine.json
out=build/checks/four_state
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) break ;;
  esac
done
rtl=${1:-rtl}
mkdir -p "$out"

# a design whose files lie outside rtl/ is read as listed
for file in $(python3 scripts/design_list.py "$design" files); do
  case $file in
    rtl/*) echo "$rtl/${file#rtl/}" ;;
    *) echo "$file" ;;
  esac
done > "$out/files.f"
echo models/fakeram_256x64.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_L.v models/ICGx4_ASAP7_75t_L.v models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v models/TIEHIx1_ASAP7_75t_L.v models/TIELOx1_ASAP7_75t_L.v \
  tb/checks/enc_power_up_tb.sv | tr ' ' '\n' >> "$out/files.f"

status=0
tools/four_state_sim.sh "$out/files.f" enc_power_up_tb "$out/sim.log" || status=$?
grep -E '^(FAIL|STATUS|literal)' "$out/sim.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
if [ -z "$summary" ]; then
  tail -20 "$out/sim.log"
  echo "no summary in $out/sim.log"
  exit 1
fi
echo "$summary"
[ "$status" -eq 0 ] && [ "${summary#* passed, }" = "0 failed" ]
