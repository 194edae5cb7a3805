#!/bin/sh
# usage: scripts/worst_paths.sh [--levels LIST] [--modes LIST] [--corners LIST] [--count N]
#   [--slice-signoff DIR] [--engine-signoff DIR] [--slice-def FILE] [--engine-def FILE]
#   [--threads N] [--timeout SECONDS] [--out DIR]
cd "$(dirname "$0")/.."
root=$PWD

levels="slice engine"
modes="func shift"
corners="SS TT FF"
count=5
slice_signoff=build/signoff/slice
engine_signoff=build/signoff/engine
slice_def=build/slice/layout/results/asap7/slice/base/6_final.def
engine_def=build/engine/layout/results/asap7/engine/base/6_final.def
threads=2
limit=1800
out=build/checks/worst_paths
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
abstract=build/slice/layout/abstract

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "Error: $1 needs a value"; exit 2; }
  case $1 in
    --levels) levels=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --count) count=$2 ;;
    --slice-signoff) slice_signoff=$2 ;;
    --engine-signoff) engine_signoff=$2 ;;
    --slice-def) slice_def=$2 ;;
    --engine-def) engine_def=$2 ;;
    --threads) threads=$2 ;;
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

# a figure of the sign-off's report, or nothing
figure() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' "$1" "$2" 2>/dev/null
}

# the digest that the sign-off's report holds for an input, or nothing
digest() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' "$1" "$2" 2>/dev/null
}

# a simple reStructuredText table of tab-separated rows, the first of them the header
rst_table() {
  awk -F'\t' '
    { rows[NR] = $0; for (i = 1; i <= NF; i++) if (length($i) > width[i]) width[i] = length($i); if (NF > columns) columns = NF }
    function rule(   i, line) { line = ""; for (i = 1; i <= columns; i++) line = line (i > 1 ? "  " : "") bar(width[i]); print line }
    function bar(n,   text) { text = ""; while (length(text) < n) text = text "="; return text }
    function row(text,   fields, i, line, n) {
      n = split(text, fields, "\t"); line = ""
      for (i = 1; i <= columns; i++) line = line (i > 1 ? "  " : "") sprintf(i < columns ? "%-" width[i] "s" : "%s", fields[i])
      sub(/ +$/, "", line); print line
    }
    END { if (NR < 2) exit 1; rule(); row(rows[1]); rule(); for (r = 2; r <= NR; r++) row(rows[r]); rule() }'
}

# both tables of a level
level_tables() {
  echo "Worst slack of the $1 against the sign-off's, in ps:"
  echo
  { printf 'Mode\tCorner\tSetup\tSign-off\tHold\tSign-off\n'
    awk -F'\t' '$3 == "setup" { setup[$1 FS $2] = $4 FS $5 } $3 == "hold" { print $1 FS $2 FS setup[$1 FS $2] FS $4 FS $5 }' "$2/$1.tsv"
  } | rst_table || return 1
  echo
  echo "The $count worst setup and hold paths of each mode and corner, one for each endpoint:"
  echo
  { printf 'Mode\tCorner\tCheck\t#\tSlack ps\tDepth\tData ps\tCell %%\tWire %%\tSkew ps\tStart\tEnd\n'
    for mode in $modes; do
      for corner in $corners; do
        awk -F'\t' -v m=$mode -v c=$corner '$1 == "path" {
          cell = $6 > 0 ? sprintf("%.0f", 100 * $7 / $6) : "-"
          wire = $6 > 0 ? sprintf("%.0f", 100 * $8 / $6) : "-"
          print m FS c FS $2 FS $3 FS $4 FS $5 FS $6 FS cell FS wire FS $10 FS $12 FS $13 }' "$2/${1}_${mode}_$corner.tsv"
      done
    done
  } | rst_table
}

lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_64x64.lef"
macro_libs="$platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib"

mkdir -p "$out"
passed=0
failed=0

for level in $levels; do
  case $level in
    slice) top=enc_slice; signoff=$slice_signoff; def=$slice_def; level_lefs=$lefs ;;
    engine) top=enc_engine; signoff=$engine_signoff; def=$engine_def; level_lefs="$lefs $(absolute $abstract/enc_slice.lef)" ;;
    *) echo "Error: unknown level $level"; exit 2 ;;
  esac
  report=$signoff/report.json
  summary=$out/$level.tsv
  : > "$summary"

  # the sign-off's figures hold only for the layout that it judged
  problems=""
  [ -f "$report" ] || problems="$problems no $report;"
  if [ -f "$report" ] && [ -f "$def" ]; then
    judged=$(digest "$report" "$def")
    [ -n "$judged" ] || problems="$problems $report lists no $def;"
    [ -n "$judged" ] && [ "$judged" != "$(sha256sum "$def" | cut -d' ' -f1)" ] && problems="$problems $def differs from the one that the sign-off judged;"
  fi
  if [ -n "$problems" ]; then
    echo "FAIL $level:$problems"
    failed=$((failed + 1))
    continue
  fi

  for mode in $modes; do
    for corner in $corners; do
      case $corner in
        SS) role=slow ;;
        TT) role=typical ;;
        FF) role=fast ;;
        *) echo "Error: unknown corner $corner"; exit 2 ;;
      esac
      case $mode in
        func|shift) ;;
        *) echo "Error: unknown mode $mode"; exit 2 ;;
      esac
      libs=$macro_libs
      [ $level = engine ] && libs="$(absolute $abstract/enc_slice_$role.lib) $libs"
      run=$out/${level}_${mode}_$corner
      rm -f "$run.log" "$run.tsv" "$run.rpt"

      echo "== $level $mode $corner"
      export WORST_TOP=$top WORST_MODE=$mode WORST_CORNER=$corner WORST_ROLE=$role WORST_ROOT=$root \
        WORST_PLATFORM=$platform WORST_COPIES=$(absolute "$signoff/liberty") WORST_DEF=$(absolute "$def") WORST_LEFS="$level_lefs" WORST_LIBS="$libs" \
        WORST_SPEF=$(absolute "$signoff/parasitics/$corner.spef") WORST_SDC=$(absolute "constraints/${level}_$mode.sdc") \
        WORST_COUNT=$count WORST_RESULT=$(absolute "$run.tsv") WORST_PATHS=$(absolute "$run.rpt")
      start=$(date +%s)
      timeout "$limit" openroad -no_init -no_splash -threads "$threads" -exit scripts/worst_paths.tcl > "$run.log" 2>&1
      status=$?
      echo "timer took $(($(date +%s) - start)) s, log $run.log"

      problems=""
      [ $status -eq 124 ] && problems="$problems timed out after $limit s;"
      [ $status -ne 0 ] && [ $status -ne 124 ] && problems="$problems timer exited with $status;"
      grep -q '^done$' "$run.tsv" 2>/dev/null || problems="$problems unfinished;"
      grep -E '^Error|\[ERROR' "$run.log" | head -5
      grep -qE '^Error|\[ERROR' "$run.log" && problems="$problems errors in the log;"

      # worst slack against the sign-off's, within 1 ps
      for word in setup hold; do
        ours=$(awk -F'\t' -v w=$word '$1 == "worst" && $2 == w { print $3 }' "$run.tsv" 2>/dev/null)
        theirs=$(figure "$report" ${word}_slack_${mode}_${corner}_ns)
        if [ -z "$ours" ]; then
          problems="$problems no $word slack;"
          ours=-
        fi
        if [ -z "$theirs" ]; then
          problems="$problems no ${word}_slack_${mode}_${corner}_ns in $report;"
          theirs=-
        else
          theirs=$(awk -v v="$theirs" 'BEGIN { printf "%.2f", v * 1000 }')
        fi
        if [ "$ours" != - ] && [ "$theirs" != - ]; then
          awk -v a="$ours" -v b="$theirs" 'BEGIN { d = a - b; exit !(d <= 1 && d >= -1) }' \
            || problems="$problems $word slack $ours ps against the sign-off's $theirs ps;"
        fi
        printf '%s\t%s\t%s\t%s\t%s\n' "$mode" "$corner" "$word" "$ours" "$theirs" >> "$summary"
        echo "$word: worst $ours ps, sign-off $theirs ps"
      done
      awk -F'\t' '$1 == "path" { printf "  %-5s %s %9s ps  depth %3s  cell %8s  wire %7s  skew %8s  %s -> %s\n", $2, $3, $4, $5, $7, $8, $10, $12, $13 }' \
        "$run.tsv" 2>/dev/null
      paths=$(awk -F'\t' '$1 == "path"' "$run.tsv" 2>/dev/null | wc -l)
      [ "$paths" -eq $((2 * count)) ] || problems="$problems $paths paths instead of $((2 * count));"

      if [ -z "$problems" ]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        echo "FAIL $level $mode $corner:$problems"
      fi
    done
  done
  level_tables $level "$out" > "$out/$level.rst" || { echo "FAIL $level: no table"; failed=$((failed + 1)); }
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
