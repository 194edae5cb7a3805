#!/bin/sh
# usage: scripts/handoff_views.sh HANDOFF_DIR [LOG_DIR]
cd "$(dirname "$0")/.."
[ $# -ge 1 ] || { echo "usage: scripts/handoff_views.sh HANDOFF_DIR [LOG_DIR]"; exit 2; }
views=$1
logs=${2:-build/checks/handoff_views}
mkdir -p "$logs"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python=${PYTHON_EXE:-python3}
slices=8

libraries=""
for vt in LVT RVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_$file"
  done
done

failed=0
LINK_LEFS="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $views/slice/enc_slice.lef" \
LINK_LIBS="$libraries $views/slice/enc_slice_slow.lib" LINK_NETLIST=$views/engine/enc_engine.v LINK_TOP=enc_engine \
LINK_MACRO=enc_slice LINK_COUNT=$slices \
  timeout 900 openroad -no_init -no_splash -exit scripts/handoff_link.tcl > "$logs/link.log" 2>&1
status=$?
grep -E '^(pass|FAIL|link:)|^\[ERROR|^Error' "$logs/link.log"
if [ $status -ne 0 ] || ! grep -q '^link: 5 passed, 0 failed$' "$logs/link.log"; then
  echo "FAIL link of the engine netlist (exit $status), log $logs/link.log"
  failed=$((failed + 1))
fi

"$python" scripts/handoff_gds.py "$views/engine/enc_engine.gds" "$views/slice/enc_slice.gds" --count $slices || failed=$((failed + 1))

echo "views: $failed failed"
[ $failed -eq 0 ]
