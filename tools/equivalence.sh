#!/bin/sh
# equivalence.sh FOLDER TOP NETLIST HINTS [--scan] SOURCES..
# libraries come from EQCHECK_LIBS; the checker refuses linked paths and inputs in its own folder
set -e
folder=$1
top=$2
netlist=$3
hints=$4
shift 4
scan=0
if [ "$1" = --scan ]; then
  scan=1
  shift
fi

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

# reference from the RTL
lib_words=""
lib_list=""
for lib in $EQCHECK_LIBS; do
  lib_words="$lib_words --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done
remove=""
if [ $scan = 1 ]; then
  remove="--remove-port scan_out"
fi
gatesyn ref --top "$top" $lib_words $remove --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1

# scan outputs are tied low in the RTL and carry the chains in the netlist
if [ $scan = 1 ]; then
  python3 scripts/netlist_drop_ports.py --top "$top" scan_out < "$netlist" > "$folder/in/net.v"
else
  cp "$netlist" "$folder/in/net.v"
fi
if [ -d "$hints" ]; then
  cp -r "$hints" "$folder/in/hints"
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$lib_list]"
  echo "mode: replace"
  # the RTL's own x (reads past an end, undriven bits) may take any value in the netlist
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 8"
  if [ -d "$folder/in/hints" ]; then
    echo "hints: ['in/hints']"
  fi
  if [ $scan = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "threads: ${SYNTH_THREADS:-3}"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|ERROR|error' eqcheck.log | tail -5
exit $status
