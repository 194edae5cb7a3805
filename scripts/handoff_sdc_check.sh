#!/bin/sh
# usage: scripts/handoff_sdc_check.sh [--levels LIST] [--modes LIST] [--corners LIST] [--slice-signoff DIR]
#   [--engine-signoff DIR] [--slice-netlist FILE] [--engine-netlist FILE] [--sdc DIR] [--tolerance PS]
#   [--work DIR] [--timeout SECONDS]
cd "$(dirname "$0")/.."

levels="slice engine"
modes="func shift"
corners="SS TT FF"
slice_signoff=build/signoff/slice
engine_signoff=build/signoff/engine
slice_netlist=build/slice/layout/results/asap7/slice/base/6_final.v
engine_netlist=build/engine/layout/results/asap7/engine/base/6_final.v
sdc_dir=build/handoff
tolerance=1
work=build/checks/handoff_sdc_check
limit=1800

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "Error: $1 needs a value"; exit 2; }
  case $1 in
    --levels) levels=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --slice-signoff) slice_signoff=$2 ;;
    --engine-signoff) engine_signoff=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --engine-netlist) engine_netlist=$2 ;;
    --sdc) sdc_dir=$2 ;;
    --tolerance) tolerance=$2 ;;
    --work) work=$2 ;;
    --timeout) limit=$2 ;;
    *) echo "Error: unknown option $1"; exit 2 ;;
  esac
  shift 2
done

# the figure of sign-off's report, in ps, or nothing
signoff_figure() {
  python3 -c '
import json, sys
try:
    value = json.load(open(sys.argv[1]))["figures"][sys.argv[2]]
    print("%.3f" % (float(value) * 1000))
except Exception:
    pass
' "$1" "$2"
}

mkdir -p "$work"
passed=0
failed=0
skipped=0
table=""

for level in $levels; do
  case $level in
    slice) signoff=$slice_signoff; netlist=$slice_netlist ;;
    engine) signoff=$engine_signoff; netlist=$engine_netlist ;;
    *) echo "Error: unknown level $level"; exit 2 ;;
  esac
  for mode in $modes; do
    # SS and FF always, another corner where the report gives its figures
    timed=""
    for corner in $corners; do
      case $corner in
        SS|FF) timed="$timed $corner" ;;
        *)
          if [ -n "$(signoff_figure "$signoff/report.json" setup_slack_${mode}_${corner}_ns)$(signoff_figure "$signoff/report.json" hold_slack_${mode}_${corner}_ns)" ]; then
            timed="$timed $corner"
          else
            echo "SKIP $level $mode $corner: $signoff/report.json has no slack of $mode at $corner"
            skipped=$((skipped + 1))
          fi
          ;;
      esac
    done

    # one timer session per corner, side by side
    for corner in $timed; do
      log=$work/${level}_${mode}_$corner.log
      rm -f "$log"
      HANDOFF_TOP=enc_$level HANDOFF_NETLIST=$netlist \
        HANDOFF_SDC=$sdc_dir/$level/enc_${level}_${mode}_$corner.sdc \
        HANDOFF_SIGNOFF_SCRIPT=$signoff/timing/$mode/$corner/sta.tcl HANDOFF_SPEF=$signoff/parasitics/$corner.spef \
        timeout "$limit" sta -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl > "$log" 2>&1 &
    done
    wait

    for corner in $corners; do
      case " $timed " in
        *" $corner "*) ;;
        *)
          table="$table$(printf '%-6s %-5s %-6s %-5s %12s %12s %9s  %s' $level $mode $corner - - - - "not in the report")
"
          continue
          ;;
      esac
      log=$work/${level}_${mode}_$corner.log
      problems=""
      grep -q '^done$' "$log" || problems="$problems unfinished;"
      grep -E '^Error' "$log" | head -3
      if sed -n '/^begin constraints$/,/^end constraints$/p' "$log" | grep -qi warning; then
        sed -n '/^begin constraints$/,/^end constraints$/p' "$log" | grep -i warning | head -3
        problems="$problems warnings from the SDC;"
      fi
      for side in setup hold; do
        case $side in
          setup) word=max ;;
          hold) word=min ;;
        esac
        here=$(sed -n "s/^worst slack $word \([-0-9.e]*\)$/\1/p" "$log" | awk '{ printf "%.3f", $1 * 1000 }')
        there=$(signoff_figure "$signoff/report.json" ${side}_slack_${mode}_${corner}_ns)
        verdict=fail
        if [ -z "$here" ]; then
          problems="$problems no $side slack in the log;"
          here=-
        fi
        if [ -z "$there" ]; then
          problems="$problems no $side slack of $mode at $corner in $signoff/report.json;"
          there=-
        fi
        difference=-
        if [ "$here" != - ] && [ "$there" != - ]; then
          difference=$(awk -v a="$here" -v b="$there" 'BEGIN { printf "%.3f", a - b }')
          if awk -v d="$difference" -v t="$tolerance" 'BEGIN { exit !(d <= t && d >= -t) }'; then
            verdict=pass
          else
            problems="$problems $side differs by $difference ps;"
          fi
        fi
        table="$table$(printf '%-6s %-5s %-6s %-5s %12s %12s %9s  %s' $level $mode $corner $side "$there" "$here" "$difference" $verdict)
"
      done
      if [ -z "$problems" ]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        echo "FAIL $level $mode $corner:$problems log $log"
      fi
    done
  done
done

echo
printf '%-6s %-5s %-6s %-5s %12s %12s %9s  %s\n' level mode corner check "sign-off ps" "SDC ps" "diff ps" result
printf '%s' "$table"
echo "$passed passed, $failed failed, $skipped not in the sign-off's report"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
