#!/bin/sh
# runs each make target as one step, keeps going, and counts
logs=build/ci
rm -rf $logs
mkdir -p $logs
start=$(date +%s)

# beside other lanes a step writes to its own log, which is printed once every lane has ended
case " $* " in
  *" -- "*) apart=1 ;;
  *) apart=0 ;;
esac

run_lane() {
  words=""
  for step in "$@"; do
    case $step in
      *=*)
        words="$words $step"
        continue
        ;;
    esac
    begin=$(date +%s)
    if [ $apart = 1 ]; then
      make --no-print-directory $words "$step" > $logs/$step.log 2>&1
    else
      echo "=== $step"
      make --no-print-directory $words "$step"
    fi
    if [ $? = 0 ]; then
      echo passed > $logs/$step.status
    else
      echo failed > $logs/$step.status
    fi
    echo "=== $step $(cat $logs/$step.status) after $(($(date +%s) - begin)) s"
  done
}

# "--" starts a lane that runs beside the others, and a word with "=" sets a make variable
# for the rest of its lane
steps=""
lane=""
for word in "$@"; do
  if [ "$word" != -- ]; then
    lane="$lane $word"
    case $word in
      *=*) ;;
      *) steps="$steps $word" ;;
    esac
    continue
  fi
  # steps in the background ignore an interrupt, which must still end every lane
  trap 'trap - INT TERM; kill 0' INT TERM
  run_lane $lane &
  lane=""
done
if [ $apart = 1 ]; then
  run_lane $lane &
  wait
else
  run_lane $lane
fi

# logs in the order given, then the count
passed=0
failed=0
for step in $steps; do
  if [ $apart = 1 ]; then
    echo "=== $step"
    cat $logs/$step.log
  fi
  if [ "$(cat $logs/$step.status 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "=== $step failed"
  fi
done
echo "$passed passed, $failed failed in $(($(date +%s) - start)) s"
[ "$failed" -eq 0 ]
