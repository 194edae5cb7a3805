#!/bin/sh
# usage: scripts/flat_timing.sh [--engine-netlist FILE] [--slice-netlist FILE]
#   [--engine-parasitics DIR] [--slice-parasitics DIR] [--engine-spef FILE] [--slice-spef FILE]
#   [--constraints DIR] [--slice-timing DIR] [--engine-timing DIR] [--modes LIST] [--corners LIST]
#   [--budgets engine|all] [--timer router|sta] [--timeout SECONDS] [--out DIR]
cd "$(dirname "$0")/.."
root=$PWD

engine_netlist=build/engine/layout/results/asap7/engine/base/6_final.v
slice_netlist=build/slice/layout/results/asap7/slice/base/6_final.v
engine_parasitics=build/signoff/engine/parasitics
slice_parasitics=build/signoff/slice/parasitics
engine_spef=
slice_spef=
constraints=constraints
slice_timing=build/signoff/slice/timing
engine_timing=build/signoff/engine/timing
modes="func shift"
corners="slow fast"
budgets=engine
timer=router
limit=1800
out=build/checks/flat_timing/run
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "Error: $1 needs a value"; exit 2; }
  case $1 in
    --engine-netlist) engine_netlist=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --engine-parasitics) engine_parasitics=$2 ;;
    --slice-parasitics) slice_parasitics=$2 ;;
    --engine-spef) engine_spef=$2 ;;
    --slice-spef) slice_spef=$2 ;;
    --constraints) constraints=$2 ;;
    --slice-timing) slice_timing=$2 ;;
    --engine-timing) engine_timing=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --budgets) budgets=$2 ;;
    --timer) timer=$2 ;;
    --timeout) limit=$2 ;;
    --out) out=$2 ;;
    *) echo "Error: unknown option $1"; exit 2 ;;
  esac
  shift 2
done

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
  esac
}

# sign-off extraction of the corner, else the router's own
parasitics() {
  if [ -n "$1" ]; then
    absolute "$1"
  elif [ -f "$2/$3.spef" ]; then
    absolute "$2/$3.spef"
  else
    absolute "$(dirname "$4")/6_final.spef"
  fi
}

mkdir -p "$out"
passed=0
failed=0
table=""

for mode in $modes; do
  for corner in $corners; do
    case $corner in
      slow) tag=SS ;;
      fast) tag=FF ;;
      *) echo "Error: unknown corner $corner"; exit 2 ;;
    esac
    case $mode in
      func|shift) ;;
      *) echo "Error: unknown mode $mode"; exit 2 ;;
    esac
    run=$out/${mode}_$corner
    rm -f "$run.log" "$run.tsv" "$run.rpt"
    slice_facts=""
    engine_facts=""
    [ -f "$slice_timing/$mode/$tag/sta.tsv" ] && slice_facts=$(absolute "$slice_timing/$mode/$tag/sta.tsv")
    [ -f "$engine_timing/$mode/$tag/sta.tsv" ] && engine_facts=$(absolute "$engine_timing/$mode/$tag/sta.tsv")

    echo "== $mode $corner"
    export FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_ROOT=$root FLAT_PLATFORM=$platform \
      FLAT_ENGINE_NETLIST=$(absolute "$engine_netlist") FLAT_SLICE_NETLIST=$(absolute "$slice_netlist") \
      FLAT_ENGINE_SPEF=$(parasitics "$engine_spef" "$engine_parasitics" $tag "$engine_netlist") \
      FLAT_SLICE_SPEF=$(parasitics "$slice_spef" "$slice_parasitics" $tag "$slice_netlist") \
      FLAT_SDC=$(absolute "$constraints/engine_$mode.sdc") FLAT_SLICE_FACTS=$slice_facts \
      FLAT_ENGINE_FACTS=$engine_facts FLAT_BUDGET_REGISTERS=$budgets \
      FLAT_RESULT=$(absolute "$run.tsv") FLAT_PATHS=$(absolute "$run.rpt")
    echo "netlists:   $FLAT_ENGINE_NETLIST"
    echo "            $FLAT_SLICE_NETLIST"
    echo "parasitics: $FLAT_ENGINE_SPEF"
    echo "            $FLAT_SLICE_SPEF"
    echo "constraints: $FLAT_SDC"

    start=$(date +%s)
    case $timer in
      router) timeout "$limit" tools/flat_timing.sh -threads 4 > "$run.log" 2>&1 ;;
      sta) timeout "$limit" sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$run.log" 2>&1 ;;
      *) echo "Error: unknown timer $timer"; exit 2 ;;
    esac
    status=$?
    echo "$timer took $(($(date +%s) - start)) s, log $run.log"

    # any fault in the run or a warning from the constraints fails the mode and corner
    problems=""
    [ $status -eq 124 ] && problems="$problems timed out after $limit s;"
    [ $status -ne 0 ] && [ $status -ne 124 ] && problems="$problems $timer exited with $status;"
    grep -q '^done$' "$run.tsv" 2>/dev/null || problems="$problems unfinished;"
    grep -E '^Error|\[ERROR' "$run.log" | head -5
    grep -qE '^Error|\[ERROR' "$run.log" && problems="$problems errors in the log;"
    warnings=$(sed -n '/^begin constraints$/,/^end constraints$/p' "$run.log" | grep -ci 'warning')
    if [ "$warnings" -gt 0 ]; then
      sed -n '/^begin constraints$/,/^end constraints$/p' "$run.log" | grep -i warning | head -5
      problems="$problems $warnings warnings from the constraints;"
    fi

    grep -E '^(slices|parasitics:|setup|hold|  flat minus)' "$run.log" | cut -c1-200
    result=$(grep '^result' "$run.tsv" 2>/dev/null)
    if [ -n "$result" ]; then
      set -- $result
      setup=$4; total=$5; hold=$6; failing="$8/$9"
      awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s + 0 >= 0 && h + 0 >= 0) }' || problems="$problems negative slack;"
    else
      setup=-; total=-; hold=-; failing=-
      problems="$problems no result;"
    fi

    if [ -z "$problems" ]; then
      verdict=pass
      passed=$((passed + 1))
    else
      verdict=fail
      failed=$((failed + 1))
      echo "FAIL $mode $corner:$problems"
    fi
    table="$table$(printf '%-6s %-5s %10s %12s %10s %10s  %s' $mode $corner $setup $total $hold $failing $verdict)
"
  done
done

echo
printf '%-6s %-5s %10s %12s %10s %10s  %s\n' mode corner "setup ps" "TNS ps" "hold ps" failing result
printf '%s' "$table"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
