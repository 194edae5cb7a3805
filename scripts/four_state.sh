#!/bin/sh
# usage: scripts/four_state.sh [RTL_DIR]
set -e
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=build/checks/four_state
mkdir -p "$out"

for file in $(python3 scripts/design_list.py designs/engine.json files); do
  echo "$rtl/${file#rtl/}"
done > "$out/files.f"
echo models/fakeram_256x64.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_L.v models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v \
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
